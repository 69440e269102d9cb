// ----------------------------------------------------------------------------
// tb_xcheck.sv  Four-state check of control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_xcheck;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam realtime SLOT_PS = 25000.0;
  localparam realtime BIT_PS  = 2500.0;
  localparam realtime OSC_PS  = 8000.0;
  localparam realtime T0      = 100000.0;

  // serial lines: timing, seed, then hit link n lane m at 2 + 2n + m
  localparam int LINES  = 8;
  localparam int TIMING = 0;
  localparam int SEED   = 1;

  // ==========================================================================
  // Case
  // ==========================================================================

  string       case_dir;
  integer      crossings;
  integer      limit;
  integer      seed_phase_bits;
  real         hit_ppm [0:2];
  real         hit_offset_ps [0:2];

  function automatic bit blank(input string line);
    return line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == "\r";
  endfunction

  task read_config(input string path);
    integer fd, index, value, fields;
    string  key, line;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    crossings       = -1;
    seed_phase_bits = -1;
    for (int n = 0; n < 3; n++) begin
      hit_ppm[n]       = 0.0;
      hit_offset_ps[n] = 0.0;
    end

    while ($fgets(line, fd) != 0) begin
      if (blank(line))
        continue;
      fields = $sscanf(line, "%s %d %d", key, index, value);
      if (key == "crossings" && fields == 2)
        crossings = index;
      else if (key == "seed_phase_bits" && fields == 2)
        seed_phase_bits = index;
      else if (key == "hit_ppm" && fields == 3 && index >= 0 && index < 3)
        hit_ppm[index] = value;
      else if (key == "hit_offset_ps" && fields == 3 && index >= 0 && index < 3)
        hit_offset_ps[index] = value;
      else
        $fatal(1, "%s: line not supported by this run: %s", path, line);
    end
    $fclose(fd);

    if (crossings <= 0 || seed_phase_bits < 0 || seed_phase_bits > 9)
      $fatal(1, "%s: crossings or seed_phase_bits missing", path);
  endtask

  // ==========================================================================
  // Device
  // ==========================================================================

  reg         osc_125   = 1'b0;
  wire        bunch_clk;
  wire        seed_clk;
  wire  [2:0] hit_clk;
  reg         rgmii_rxc = 1'b0;
  wire  [LINES-1:0] line_out;
  wire        cand_clk, cand_data;
  wire        rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  wire  [3:0] rgmii_txd, led;
  wire        mdio;
  wire        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, program_n;

  // The board leaves MDIO to the pull-up on the PHY side.
  pullup (mdio);

  smt_top #(
    .DWELL                (8),
    .TAP_STEP             (32),
    .INITIAL_TAP          (24),
    .HOLDOVER_WINDOW      (256),
    .HOLDOVER_EDGES_LOW   (80),
    .HOLDOVER_EDGES_HIGH  (84),
    .HOLDOVER_RELOCK_WAIT (128),
    .HOLDOVER_LOCK_STEADY (64)
  ) dut (
    .osc_125      (osc_125),
    .bunch_clk    (bunch_clk),
    .timing_data  (line_out[TIMING]),
    .seed_clk     (seed_clk),
    .seed_data    (line_out[SEED]),
    .cand_clk     (cand_clk),
    .cand_data    (cand_data),
    .hit_clk      (hit_clk),
    .hit_data     (line_out[7:2]),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (4'd0),
    .rgmii_rx_ctl (1'b0),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .mdc          (mdc),
    .mdio         (mdio),
    // a flash that answers zeros, never busy and without an identity record
    .phy_reset_n  (phy_reset_n),
    .led          (led),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (1'b0),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n),
    .program_n    (program_n)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  always #(OSC_PS / 2) osc_125 = !osc_125;
  always #(OSC_PS / 2) rgmii_rxc = !rgmii_rxc;

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  bunch_clock_driver #(.PERIOD_PS (SLOT_PS)) bunch_source (.clk (bunch_clk));

  link_driver #(.LANES (1), .CLOCKED (1'b0)) timing_link (.clk (), .data (line_out[TIMING]));
  link_driver #(.LANES (1)) seed_link (.clk (seed_clk), .data (line_out[SEED]));
  link_driver #(.LANES (2)) hit_link0 (.clk (hit_clk[0]), .data (line_out[3:2]));
  link_driver #(.LANES (2)) hit_link1 (.clk (hit_clk[1]), .data (line_out[5:4]));
  link_driver #(.LANES (2)) hit_link2 (.clk (hit_clk[2]), .data (line_out[7:6]));

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A domain is armed at the first edge of its own clock on which its reset
  // is seen low after having been seen high, and every signal below must be
  // known from then on. Data paths are left out because registers without
  // reset hold unknowns until they are first written.
  integer unknowns = 0;
  integer reported = 0;

  task unknown(input string name, input string domain);
    unknowns = unknowns + 1;
    if (reported < 40) begin
      $display("FAIL %s unknown at %0t ps (%s)", name, $time, domain);
      reported = reported + 1;
    end
  endtask

  `define CHECK(signal, domain) if ($isunknown(signal)) unknown(`"signal`", domain);

  // ---- system domain --------------------------------------------------------
  reg     system_seen_reset = 1'b0, system_armed = 1'b0;
  integer system_edges = 0;

  always @(posedge dut.system_clk) begin
    if (dut.system_rst === 1'b1)
      system_seen_reset = 1'b1;
    else if (dut.system_rst === 1'b0 && system_seen_reset && !system_armed) begin
      system_armed = 1'b1;
      $display("system domain armed at %0t ps", $time);
    end
    if (system_armed) begin
      system_edges = system_edges + 1;
      `CHECK(dut.system_rst, "system")
      `CHECK(dut.bunch_locked, "system")
      `CHECK(dut.seed_clock_present, "system")
      `CHECK(dut.rgmii_clock_present, "system")
      `CHECK(dut.clocks.hit_clock_present, "system")
      `CHECK(dut.engine_reset_request, "system")
      `CHECK(dut.bunch_reset_request, "system")
      `CHECK(dut.link_reset_request, "system")
      `CHECK(dut.rgmii_reset_request, "system")
      `CHECK(dut.status_led, "system")
      `CHECK(dut.network.phy_release, "system")
      `CHECK(dut.req_valid, "system")
      `CHECK(dut.req_ready, "system")
      `CHECK(dut.rsp_valid, "system")
      `CHECK(dut.rsp_ready, "system")
      `CHECK(dut.record_valid, "system")
      `CHECK(dut.record_ready, "system")
      `CHECK(dut.reset_pulse, "system")
      `CHECK(dut.system_reset_request, "system")
      `CHECK(dut.mdio_busy, "system")
      `CHECK(dut.system_events, "system")
      `CHECK(dut.reference_locked, "system")
      `CHECK(dut.lane_eye, "system")
    end
  end

  // pins of the system and RGMII transmit clocks, on both edges
  always @(dut.system_clk or dut.system_clk_90)
    if (system_armed) begin
      `CHECK(rgmii_txc, "pins")
      `CHECK(rgmii_txd, "pins")
      `CHECK(rgmii_tx_ctl, "pins")
      `CHECK(mdc, "pins")
      `CHECK(mdio, "pins")
      `CHECK(phy_reset_n, "pins")
      `CHECK(led, "pins")
      `CHECK(flash_cs_n, "pins")
      `CHECK(flash_mosi, "pins")
      `CHECK(flash_wp_n, "pins")
      `CHECK(flash_hold_n, "pins")
      `CHECK(program_n, "pins")
    end

  // ---- bunch gearing domain -------------------------------------------------
  reg     bunch_seen_reset = 1'b0, bunch_armed = 1'b0;
  integer bunch_edges = 0;
  reg     timing_was_aligned = 1'b0, seed_was_aligned = 1'b0;

  always @(posedge dut.bunch_gear_clk) begin
    if (dut.bunch_rst === 1'b1)
      bunch_seen_reset = 1'b1;
    else if (dut.bunch_rst === 1'b0 && bunch_seen_reset && !bunch_armed) begin
      bunch_armed = 1'b1;
      $display("bunch domain armed at %0t ps", $time);
    end
    if (bunch_armed) begin
      bunch_edges = bunch_edges + 1;
      `CHECK(dut.bunch_rst, "bunch")
      `CHECK(dut.timing.timing_aligned, "bunch")
      `CHECK(dut.timing.seed_aligned, "bunch")
      `CHECK(dut.timing.accept, "bunch")
      `CHECK(dut.timing.event_counter_reset, "bunch")
      `CHECK(dut.timing.launch_valid, "bunch")
      `CHECK(dut.timing.launch_take, "bunch")
      `CHECK(dut.seed_clock_toggle, "bunch")
      `CHECK(dut.bunch_pulse, "bunch")
      `CHECK(dut.bunch_lock_events, "bunch")
      `CHECK(dut.accept_valid, "bunch")
      if (dut.timing.timing_aligned === 1'b1 && !timing_was_aligned) begin
        timing_was_aligned = 1'b1;
        $display("timing link aligned at %0t ps", $time);
      end
      if (dut.timing.seed_aligned === 1'b1 && !seed_was_aligned) begin
        seed_was_aligned = 1'b1;
        $display("seed link aligned at %0t ps", $time);
      end
    end
  end

  // candidate pins, on both edges of the bunch edge clock
  always @(dut.bunch_edge_clk)
    if (bunch_armed) begin
      `CHECK(cand_clk, "pins")
      `CHECK(cand_data, "pins")
    end

  // ---- candidate frames -----------------------------------------------------
  // The line is sampled on the crossing grid and decoded by a copy of the
  // receive decoder. Every frame must be SOF, eight data characters, their
  // CRC and EOF.
  reg   [9:0]  cand_symbol = 10'h17c;
  reg          cand_tick = 1'b0;
  reg          cand_rst = 1'b1;
  wire         cand_valid, cand_k, cand_code_error, cand_disparity_error;
  wire  [7:0]  cand_char;
  integer      frames_good = 0, frames_bad = 0;

  decoder_8b10b candidate_decoder (
    .clk             (cand_tick),
    .rst             (cand_rst),
    .in_valid        (1'b1),
    .in_symbol       (cand_symbol),
    .resync          (1'b0),
    .out_valid       (cand_valid),
    .out_data        (cand_char),
    .out_k           (cand_k),
    .out_comma       (),
    .code_error      (cand_code_error),
    .disparity_error (cand_disparity_error)
  );

  function automatic integer slot_now();
    return $rtoi(($realtime - T0) / SLOT_PS);
  endfunction

  task automatic sample_candidates();
    for (int k = 0; k < limit; k++) begin
      for (int j = 0; j < 10; j++) begin
        wait_until(T0 + k * SLOT_PS + (j + 0.5) * BIT_PS);
        cand_symbol[j] = cand_data;
      end
      if (bunch_armed && !$isunknown(cand_symbol))
        cand_rst = 1'b0;
      #1 cand_tick = 1'b1;
      #1 cand_tick = 1'b0;
    end
  endtask

  function automatic [15:0] crc_step(input [15:0] crc, input [7:0] data);
    crc_step = crc;
    for (int i = 7; i >= 0; i--)
      crc_step = {crc_step[14:0], 1'b0} ^ ((crc_step[15] ^ data[i]) ? 16'h1021 : 16'h0000);
  endfunction

  integer      frame_length = -1;
  integer      frame_start = 0;
  reg   [15:0] frame_crc;

  task frame_bad(input string reason);
    frames_bad = frames_bad + 1;
    $display("FAIL candidate frame from slot %0d %s", frame_start, reason);
    frame_length = -1;
  endtask

  always @(posedge cand_tick)
    if (!cand_rst && cand_valid === 1'b1) begin
      if (cand_code_error !== 1'b0 || cand_disparity_error !== 1'b0 || $isunknown({cand_k, cand_char})) begin
        if (frame_length >= 0)
          frame_bad("broken by a bad character");
      end else if (cand_k && cand_char == 8'hFB) begin
        if (frame_length >= 0)
          frame_bad("cut by a new SOF");
        frame_length = 0;
        frame_start  = slot_now() - 2;
        frame_crc    = 16'hFFFF;
      end else if (frame_length >= 0 && frame_length < 10 && !cand_k) begin
        frame_crc    = crc_step(frame_crc, cand_char);
        frame_length = frame_length + 1;
      end else if (frame_length == 10 && cand_k && cand_char == 8'hFD) begin
        if (frame_crc != 16'h0000) begin
          frame_bad("with a bad CRC");
        end else begin
          frames_good  = frames_good + 1;
          frame_length = -1;
        end
      end else if (frame_length >= 0) begin
        frame_bad($sformatf("broken by %s%02h after %0d characters", cand_k ? "K" : "D", cand_char,
                            frame_length + 1));
      end
    end

  // ---- engine domain --------------------------------------------------------
  reg     engine_seen_reset = 1'b0, engine_armed = 1'b0;
  integer engine_edges = 0;
  integer seeds = 0, segments = 0, candidates = 0;

  always @(posedge dut.engine_clk) begin
    if (dut.engine_rst === 1'b1)
      engine_seen_reset = 1'b1;
    else if (dut.engine_rst === 1'b0 && engine_seen_reset && !engine_armed) begin
      engine_armed = 1'b1;
      $display("engine domain armed at %0t ps", $time);
    end
    if (engine_armed) begin
      engine_edges = engine_edges + 1;
      `CHECK(dut.engine_rst, "engine")
      `CHECK(dut.seed_valid, "engine")
      `CHECK(dut.geometry_valid, "engine")
      `CHECK(dut.xing_tick, "engine")
      `CHECK(dut.hit_valid, "engine")
      `CHECK(dut.link_lost, "engine")
      `CHECK(dut.segment_valid, "engine")
      `CHECK(dut.candidate_valid, "engine")
      `CHECK(dut.engine_events, "engine")
      `CHECK(dut.local_done, "engine")
      seeds      = seeds + (dut.seed_valid === 1'b1);
      segments   = segments + (dut.segment_valid[0] === 1'b1);
      candidates = candidates + (dut.candidate_valid === 1'b1);
    end
  end

  for (genvar n = 0; n < 3; n++) begin : station
    always @(posedge dut.engine_clk)
      if (engine_armed) begin
        `CHECK(dut.station[n].engine.raster_ready, "engine")
        `CHECK(dut.station[n].engine.refit_start_ready, "engine")
        `CHECK(dut.station[n].engine.refit_end_ready, "engine")
        `CHECK(dut.station[n].engine.road_start, "engine")
        `CHECK(dut.station[n].engine.road_end, "engine")
        `CHECK(dut.station[n].engine.road_overflow, "engine")
        `CHECK(dut.station[n].engine.road_usable, "engine")
        `CHECK(dut.station[n].engine.road_hit_valid, "engine")
        `CHECK(dut.station[n].engine.road_hit_ready, "engine")
        `CHECK(dut.station[n].engine.maxima_valid, "engine")
        `CHECK(dut.station[n].engine.voting.hit_ready, "engine")
      end
  end

  // ---- hit link domains -----------------------------------------------------
  reg     [2:0] hit_seen_reset = 3'b000, hit_armed = 3'b000, hit_was_aligned = 3'b000;
  integer       hit_edges [0:2];

  initial
    for (int n = 0; n < 3; n++)
      hit_edges[n] = 0;

  for (genvar n = 0; n < 3; n++) begin : link
    always @(posedge dut.hit_gear_clk[n]) begin
      if (dut.hit_rst[n] === 1'b1)
        hit_seen_reset[n] = 1'b1;
      else if (dut.hit_rst[n] === 1'b0 && hit_seen_reset[n] && !hit_armed[n]) begin
        hit_armed[n] = 1'b1;
        $display("hit link %0d domain armed at %0t ps", n, $time);
      end
      if (hit_armed[n]) begin
        hit_edges[n] = hit_edges[n] + 1;
        `CHECK(dut.hit_rst[n], "hit link")
        `CHECK(dut.link_aligned[n], "hit link")
        `CHECK(dut.link[n].receiver.lane_valid, "hit link")
        `CHECK(dut.link[n].receiver.lane_aligned, "hit link")
        `CHECK(dut.link[n].receiver.lane_loss, "hit link")
        `CHECK(dut.link[n].receiver.word_valid, "hit link")
        `CHECK(dut.link[n].receiver.fifo_valid, "hit link")
        if (dut.link_aligned[n] === 1'b1 && !hit_was_aligned[n]) begin
          hit_was_aligned[n] = 1'b1;
          $display("hit link %0d aligned at %0t ps", n, $time);
        end
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  integer problems = -1;

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=<folder>");
    read_config({case_dir, "/case.cfg"});
    limit = crossings;
    if ($value$plusargs("crossings=%d", limit) && (limit <= 0 || limit > crossings))
      $fatal(1, "+crossings=%0d outside 1 to %0d", limit, crossings);

    timing_link.load(0, {case_dir, "/timing.sym"}, limit);
    seed_link.load(0, {case_dir, "/seed.sym"}, limit);
    hit_link0.load(0, {case_dir, "/hit0_lane0.sym"}, limit);
    hit_link0.load(1, {case_dir, "/hit0_lane1.sym"}, limit);
    hit_link1.load(0, {case_dir, "/hit1_lane0.sym"}, limit);
    hit_link1.load(1, {case_dir, "/hit1_lane1.sym"}, limit);
    hit_link2.load(0, {case_dir, "/hit2_lane0.sym"}, limit);
    hit_link2.load(1, {case_dir, "/hit2_lane1.sym"}, limit);
    $display("%0d of %0d crossings of %s", limit, crossings, case_dir);

    bunch_source.start(T0, limit);
    timing_link.start(T0, BIT_PS, limit);
    seed_link.start(T0 + seed_phase_bits * BIT_PS, BIT_PS, limit);
    hit_link0.start(T0 + hit_offset_ps[0], BIT_PS * (1.0 - hit_ppm[0] * 1.0e-6), limit);
    hit_link1.start(T0 + hit_offset_ps[1], BIT_PS * (1.0 - hit_ppm[1] * 1.0e-6), limit);
    hit_link2.start(T0 + hit_offset_ps[2], BIT_PS * (1.0 - hit_ppm[2] * 1.0e-6), limit);
    fork
      sample_candidates();
    join_none

    wait_until(T0 + limit * SLOT_PS);

    // A run that never reached the locked and aligned state checked nothing
    // of interest, so it fails like an unknown value.
    problems = 0;
    if (!system_armed || !bunch_armed || !engine_armed || hit_armed != 3'b111) begin
      $display("FAIL a clock domain never left reset");
      problems = problems + 1;
    end
    if (!timing_was_aligned || !seed_was_aligned || hit_was_aligned != 3'b111) begin
      $display("FAIL a link never aligned");
      problems = problems + 1;
    end
    if (candidates == 0) begin
      $display("FAIL no candidate reached the launch queue");
      problems = problems + 1;
    end
    if (frames_good == 0 || frames_bad != 0) begin
      $display("FAIL %0d candidate frames with a good CRC, %0d broken", frames_good, frames_bad);
      problems = problems + 1;
    end
    $display("edges checked: system %0d, bunch %0d, engine %0d, hit links %0d %0d %0d",
             system_edges, bunch_edges, engine_edges, hit_edges[0], hit_edges[1], hit_edges[2]);
    $display("seeds %0d, station 0 segments %0d, candidates %0d, candidate frames %0d",
             seeds, segments, candidates, frames_good);
    $finish;
  end

  // The simulator reports the $finish itself, so the summary comes from the
  // final block to stay the last line.
  final
    $display("%0d unknown, %0d other failures", unknowns, problems);

endmodule
