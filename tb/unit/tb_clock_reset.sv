// ----------------------------------------------------------------------------
// tb_clock_reset.sv  Edge clock starts and configuration reset release
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

// ============================================================================
// Start timing in system cycles
// ============================================================================

module start_timing #(
  parameter          NAME          = "edge clock",
  parameter realtime EDGE_PERIOD   = 5100.0,   // 5 ns and 2% for the slowest forwarded clock
  parameter int      RELEASE_CYCLE = 63
) (
  input wire system_clk,
  input wire request,
  input wire stop,
  input wire divider_reset,
  input wire ddr_reset,
  input wire edge_clk,
  input wire gear_clk,
  input wire gear_reset
);

  bit      armed        = 1'b0;
  bit      running      = 1'b0;
  int      cycle        = -1;
  int      timed        = 0;
  int      stopped_high = 0;
  int      errors       = 0;
  int      gear_edges;
  bit      restarted;
  bit      held_high;
  realtime cycle_start [0:RELEASE_CYCLE];

  function automatic void arm();
    armed = 1'b1;
  endfunction

  // Cycle 0 begins at the first system edge that samples the request low.
  always @(posedge system_clk) begin
    if (armed && request) begin
      running = 1'b1;
      cycle   = -1;
    end else if (running && cycle < RELEASE_CYCLE + 8) begin
      cycle++;
      if (cycle <= RELEASE_CYCLE)
        cycle_start[cycle] = $realtime;
      if (cycle == 0) begin
        gear_edges = 0;
        restarted  = 1'b0;
      end
      if (cycle == RELEASE_CYCLE + 8) begin
        $display("ERROR %s: gearing reset still asserted in cycle %0d", NAME, cycle);
        errors++;
        running = 1'b0;
        armed   = 1'b0;
      end
    end
  end

  // ---- levels in the middle of each cycle ------------------------------------
  task automatic expect_levels(input bit stop_level, input bit divider_level, input bit ddr_level);
    if (stop !== stop_level || divider_reset !== divider_level || ddr_reset !== ddr_level
        || gear_reset !== 1'b1) begin
      $display("ERROR %s cycle %0d: STOP %b CLKDIVF RST %b DDR RST %b gearing reset %b, expected %b %b %b 1",
               NAME, cycle, stop, divider_reset, ddr_reset, gear_reset,
               stop_level, divider_level, ddr_level);
      errors++;
    end
  endtask

  always @(negedge system_clk) begin
    if (running && cycle < 0)
      expect_levels(1'b0, 1'b0, 1'b1);
    else if (running && cycle < 8)
      expect_levels(1'b1, 1'b0, 1'b1);
    else if (running && cycle < 16)
      expect_levels(1'b1, 1'b1, 1'b1);
    else if (running && cycle < 32)
      expect_levels(1'b1, 1'b0, 1'b0);
    else if (running && cycle <= RELEASE_CYCLE)
      expect_levels(1'b0, 1'b0, 1'b0);

    // A gearing clock stopped high is pulled low by CLKDIVF RST, which shows
    // the divider reset at the gearing clock port too.
    if (running && cycle == 7)
      held_high = gear_clk;
    if (running && cycle == 8 && held_high)
      stopped_high++;
    if (running && cycle >= 8 && cycle < 32 && gear_clk !== 1'b0) begin
      $display("ERROR %s cycle %0d: gearing clock high under CLKDIVF RST", NAME, cycle);
      errors++;
    end

    if (running && cycle == 34 && !restarted) begin
      $display("ERROR %s: edge clock not running again by cycle 34", NAME);
      errors++;
    end
  end

  // ---- edge clock at its port --------------------------------------------------
  always @(posedge edge_clk) begin
    if (running && cycle >= 0 && cycle < 32 && $realtime > cycle_start[0] + EDGE_PERIOD) begin
      $display("ERROR %s: edge clock rose in cycle %0d", NAME, cycle);
      errors++;
    end
    if (running && cycle >= 32 && !restarted) begin
      restarted = 1'b1;
      if ($realtime > cycle_start[32] + 2.0 * EDGE_PERIOD) begin
        $display("ERROR %s: edge clock restarted %0.0f ps after cycle 32 began", NAME,
                 $realtime - cycle_start[32]);
        errors++;
      end
    end
  end

  // ---- gearing domain release --------------------------------------------------
  // The sequencer ends its hold on the gearing reset as cycle 63 begins, so
  // the three gearing edges of the release are counted from there.
  always @(posedge gear_clk)
    if (running && cycle >= RELEASE_CYCLE && $realtime > cycle_start[RELEASE_CYCLE])
      gear_edges++;

  always @(negedge gear_reset) begin
    if (running) begin
      if (cycle < RELEASE_CYCLE || gear_edges != 3) begin
        $display("ERROR %s: gearing reset fell in cycle %0d on gearing edge %0d after cycle %0d began",
                 NAME, cycle, gear_edges, RELEASE_CYCLE);
        errors++;
      end
      timed++;
      running = 1'b0;
      armed   = 1'b0;
    end
  end

  function automatic int finish();
    $display("timed starts on %s: %0d, %0d stopped high, %0d errors", NAME, timed, stopped_high, errors);
    if (timed == 0) begin
      $display("FAIL %s: no timed start", NAME);
      return errors + 1;
    end
    return errors;
  endfunction

endmodule

// ============================================================================
// Configuration reset release
// ============================================================================

module configuration_release #(
  parameter int RELEASE_EDGE = 2
) (
  input wire system_clk,
  input wire lock,
  input wire reset
);

  int      releases  = 0;
  int      tied      = 0;
  int      errors    = 0;
  int      edges     = 0;
  bit      lock_on_edge;
  realtime lock_rise = 0.0;
  realtime last_edge = -1.0;
  realtime low_since = 0.0;
  logic    low_level;

  // ---- set while unlocked ------------------------------------------------------
  // The lock starts low and gives no fall to set the reset, so both simulators
  // leave it unknown or low until the first system clock edge sets it. The
  // check starts at that edge. The lock and the set may change in either
  // order within one time step, so only a reset that stays low or unknown
  // past its time step is counted.
  initial begin
    @(posedge system_clk);
    forever begin
      wait (lock === 1'b0 && reset !== 1'b1);
      low_since = $realtime;
      low_level = reset;
      wait (lock !== 1'b0 || reset === 1'b1);
      if ($realtime > low_since) begin
        $display("ERROR configuration reset %b from %0.0f ps to %0.0f ps with the system PLL unlocked",
                 low_level, low_since, $realtime);
        errors++;
      end
    end
  end

  // ---- system edges after the lock rise ---------------------------------------
  // The PLL model raises LOCK in the time step of an aligned output edge, and
  // whether the first flop takes the lock on that edge is a zero-time race.
  // Such an edge may count as the first one, so the fall may come one edge
  // early. A lock rise between edges leaves no choice.
  always @(posedge lock) begin
    lock_rise    = $realtime;
    lock_on_edge = (last_edge == $realtime);
    edges        = 0;
  end

  always @(posedge system_clk) begin
    if ($realtime == lock_rise)
      lock_on_edge = 1'b1;
    else if (lock === 1'b1)
      edges++;
    last_edge = $realtime;
  end

  // ---- release -----------------------------------------------------------------
  always @(negedge reset) begin
    if (lock !== 1'b1) begin
      $display("ERROR configuration reset fell at %0.0f ps with the system PLL unlocked", $realtime);
      errors++;
    end else if ($realtime != last_edge) begin
      $display("ERROR configuration reset fell at %0.0f ps, %0.0f ps after a rising system clock edge",
               $realtime, $realtime - last_edge);
      errors++;
    end else if (edges != RELEASE_EDGE && !(lock_on_edge && edges == RELEASE_EDGE - 1)) begin
      if (lock_on_edge)
        $display("ERROR configuration reset fell on system clock edge %0d after a lock rise on an edge, expected %0d or %0d",
                 edges, RELEASE_EDGE - 1, RELEASE_EDGE);
      else
        $display("ERROR configuration reset fell on system clock edge %0d after the lock rose, expected %0d",
                 edges, RELEASE_EDGE);
      errors++;
    end
    releases++;
    if (lock_on_edge)
      tied++;
  end

  function automatic int finish();
    if (lock === 1'b0 && reset !== 1'b1 && $realtime > low_since) begin
      $display("ERROR configuration reset %b at the end with the system PLL unlocked", reset);
      errors++;
    end
    $display("configuration reset releases: %0d, %0d with the lock on a system clock edge, %0d errors",
             releases, tied, errors);
    if (releases == 0) begin
      $display("FAIL configuration reset never released");
      return errors + 1;
    end
    return errors;
  endfunction

endmodule

module tb_clock_reset;

  localparam realtime OSC_HALF_PS   = 4000.0;
  localparam realtime BUNCH_HALF_PS = 12500.0;
  localparam realtime RXC_HALF_PS   = 4001.0;
  localparam realtime START_LIMIT   = 60.0e6;
  localparam realtime LOSS_LIMIT    = 30.0e6;
  localparam realtime RETURN_LIMIT  = 40.0e6;

  logic       osc_125   = 1'b0;
  logic       osc_on    = 1'b1;
  logic       bunch_clk = 1'b0;
  logic       rgmii_rxc = 1'b0;
  logic [2:0] hit_clk   = '0;
  logic [2:0] hit_on    = 3'b111;
  logic [2:0] link_reset_request = '0;
  logic       bunch_reset_request = 1'b0;

  logic       bunch_edge_clk, bunch_gear_clk, engine_clk;
  logic [2:0] hit_edge_clk, hit_gear_clk;
  logic       system_clk, system_clk_90, rgmii_rx_clk;
  logic       bunch_rst, engine_rst, system_rst, rgmii_rx_rst;
  logic [2:0] hit_rst;
  logic       bunch_ddr_rst;
  logic [2:0] hit_ddr_rst;
  logic       bunch_locked, seed_clock_present, rgmii_clock_present;
  logic [2:0] hit_clock_present;

  int errors = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime osc_half_ps = OSC_HALF_PS;

  always #(osc_half_ps)   osc_125   = osc_on && !osc_125;
  always #(BUNCH_HALF_PS) bunch_clk = !bunch_clk;
  always #(RXC_HALF_PS)   rgmii_rxc = !rgmii_rxc;

  // forwarded clocks a few ppm apart, held low while switched off
  always #(2500.0) hit_clk[0] = hit_on[0] && !hit_clk[0];
  always #(2500.2) hit_clk[1] = hit_on[1] && !hit_clk[1];
  always #(2499.8) hit_clk[2] = hit_on[2] && !hit_clk[2];

  // ==========================================================================
  // Unit and order checks
  // ==========================================================================

  clock_reset #(
    .HOLDOVER_WINDOW      (256),
    .HOLDOVER_EDGES_LOW   (80),
    .HOLDOVER_EDGES_HIGH  (84),
    .HOLDOVER_RELOCK_WAIT   (128),
    .HOLDOVER_LOCK_STEADY   (64),
    .HOLDOVER_PULL_IN_LIMIT (256)
  ) dut (
    .osc_125              (osc_125),
    .bunch_clk            (bunch_clk),
    .hit_clk              (hit_clk),
    .rgmii_rxc            (rgmii_rxc),
    .bunch_edge_clk       (bunch_edge_clk),
    .bunch_gear_clk       (bunch_gear_clk),
    .engine_clk           (engine_clk),
    .hit_edge_clk         (hit_edge_clk),
    .hit_gear_clk         (hit_gear_clk),
    .system_clk           (system_clk),
    .system_clk_90        (system_clk_90),
    .rgmii_rx_clk         (rgmii_rx_clk),
    .bunch_rst            (bunch_rst),
    .engine_rst           (engine_rst),
    .system_rst           (system_rst),
    .hit_rst              (hit_rst),
    .rgmii_rx_rst         (rgmii_rx_rst),
    .bunch_ddr_rst        (bunch_ddr_rst),
    .hit_ddr_rst          (hit_ddr_rst),
    .bunch_lock_late      (),
    .reference_locked     (),
    .engine_reset_request (1'b0),
    .bunch_reset_request  (bunch_reset_request),
    .link_reset_request   (link_reset_request),
    .rgmii_reset_request  (1'b0),
    .system_reset_request (1'b0),
    .seed_clock_toggle    (1'b0),
    .bunch_locked         (bunch_locked),
    .hit_clock_present    (hit_clock_present),
    .seed_clock_present   (seed_clock_present),
    .rgmii_clock_present  (rgmii_clock_present)
  );

  edge_start_check #(.NAME ("bunch edge clock")) bunch_start (
    .stop (dut.bunch_edge_sync.STOP), .divider_reset (dut.bunch_divider.RST), .cell_reset (bunch_ddr_rst)
  );

  edge_start_check #(.NAME ("hit edge clock 0")) link0_start (
    .stop (dut.hit0_edge_sync.STOP), .divider_reset (dut.hit0_divider.RST), .cell_reset (hit_ddr_rst[0])
  );

  edge_start_check #(.NAME ("hit edge clock 1")) link1_start (
    .stop (dut.hit1_edge_sync.STOP), .divider_reset (dut.hit1_divider.RST), .cell_reset (hit_ddr_rst[1])
  );

  edge_start_check #(.NAME ("hit edge clock 2")) link2_start (
    .stop (dut.hit2_edge_sync.STOP), .divider_reset (dut.hit2_divider.RST), .cell_reset (hit_ddr_rst[2])
  );

  configuration_release configuration (
    .system_clk (system_clk),
    .lock       (dut.system_pll_lock),
    .reset      (dut.configuration_reset)
  );

  // ==========================================================================
  // Start timing
  // ==========================================================================

  // STOP and CLKDIVF RST are no ports of clock_reset, so they are taken at
  // the pins of the ECLKSYNCB and CLKDIVF cells.
  start_timing #(.NAME ("bunch edge clock")) bunch_timing (
    .system_clk    (system_clk),
    .request       (bunch_reset_request),
    .stop          (dut.bunch_edge_sync.STOP),
    .divider_reset (dut.bunch_divider.RST),
    .ddr_reset     (bunch_ddr_rst),
    .edge_clk      (bunch_edge_clk),
    .gear_clk      (bunch_gear_clk),
    .gear_reset    (bunch_rst)
  );

  start_timing #(.NAME ("hit edge clock 0")) link0_timing (
    .system_clk    (system_clk),
    .request       (link_reset_request[0] || !hit_clock_present[0]),
    .stop          (dut.hit0_edge_sync.STOP),
    .divider_reset (dut.hit0_divider.RST),
    .ddr_reset     (hit_ddr_rst[0]),
    .edge_clk      (hit_edge_clk[0]),
    .gear_clk      (hit_gear_clk[0]),
    .gear_reset    (hit_rst[0])
  );

  start_timing #(.NAME ("hit edge clock 1")) link1_timing (
    .system_clk    (system_clk),
    .request       (link_reset_request[1] || !hit_clock_present[1]),
    .stop          (dut.hit1_edge_sync.STOP),
    .divider_reset (dut.hit1_divider.RST),
    .ddr_reset     (hit_ddr_rst[1]),
    .edge_clk      (hit_edge_clk[1]),
    .gear_clk      (hit_gear_clk[1]),
    .gear_reset    (hit_rst[1])
  );

  start_timing #(.NAME ("hit edge clock 2")) link2_timing (
    .system_clk    (system_clk),
    .request       (link_reset_request[2] || !hit_clock_present[2]),
    .stop          (dut.hit2_edge_sync.STOP),
    .divider_reset (dut.hit2_divider.RST),
    .ddr_reset     (hit_ddr_rst[2]),
    .edge_clk      (hit_edge_clk[2]),
    .gear_clk      (hit_gear_clk[2]),
    .gear_reset    (hit_rst[2])
  );

  // The gearing domain leaves reset only on a running clock, after STOP.
  for (genvar n = 0; n < 3; n++) begin : gearing_release
    always @(negedge hit_rst[n])
      if (hit_ddr_rst[n] || dut.hit_edge_stop[n]) begin
        $display("ERROR hit gearing reset %0d released before its edge clock start ended", n);
        errors++;
      end
  end

  always @(negedge bunch_rst)
    if (bunch_ddr_rst || dut.bunch_edge_stop) begin
      $display("ERROR bunch gearing reset released before its edge clock start ended");
      errors++;
    end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  `define WAIT_FOR(what, limit, condition) \
    fork \
      wait (condition); \
      #(limit); \
    join_any \
    disable fork; \
    if (!(condition)) begin \
      $display("ERROR time-out waiting for %s", what); \
      errors++; \
    end

  int starts_before [4];

  function automatic void note_starts();
    starts_before[0] = bunch_start.starts;
    starts_before[1] = link0_start.starts;
    starts_before[2] = link1_start.starts;
    starts_before[3] = link2_start.starts;
  endfunction

  function automatic void expect_starts(input string label, input int bunch, input int link0,
                                        input int link1, input int link2);
    if (bunch_start.starts - starts_before[0] != bunch
        || link0_start.starts - starts_before[1] != link0
        || link1_start.starts - starts_before[2] != link1
        || link2_start.starts - starts_before[3] != link2) begin
      $display("ERROR %s: starts %0d %0d %0d %0d, expected %0d %0d %0d %0d", label,
               bunch_start.starts - starts_before[0], link0_start.starts - starts_before[1],
               link1_start.starts - starts_before[2], link2_start.starts - starts_before[3],
               bunch, link0, link1, link2);
      errors++;
    end
  endfunction

  initial begin
    // ---- power-up -------------------------------------------------------------
    note_starts();
    wait (bunch_rst && engine_rst && hit_rst == 3'b111);
    `WAIT_FOR("every domain out of reset", START_LIMIT, !bunch_rst && !engine_rst && hit_rst == 3'b000)
    expect_starts("power-up", 1, 1, 1, 1);

    // ---- forwarded clock 1 lost and back ---------------------------------------
    // The edge clock must keep running through the loss, or the monitor would
    // never see the clock return.
    note_starts();
    link1_timing.arm();
    hit_on[1] = 1'b0;
    `WAIT_FOR("link 1 clock absent", LOSS_LIMIT, !hit_clock_present[1])
    repeat (2) @(posedge system_clk);
    if (!hit_rst[1] || !hit_ddr_rst[1] || dut.hit_edge_stop[1]) begin
      $display("ERROR link 1 not held in reset with its edge clock running while the clock is absent");
      errors++;
    end
    #(5.0e6);
    hit_on[1] = 1'b1;
    `WAIT_FOR("link 1 clock present", RETURN_LIMIT, hit_clock_present[1])
    if (dut.hit_edge_stop[1]) begin
      $display("ERROR link 1 edge clock stopped before its request ended");
      errors++;
    end
    `WAIT_FOR("link 1 out of reset", RETURN_LIMIT, !hit_rst[1])
    expect_starts("link 1 clock return", 0, 0, 1, 0);

    // ---- link reset request ----------------------------------------------------
    note_starts();
    link2_timing.arm();
    @(negedge system_clk);
    link_reset_request[2] = 1'b1;
    #(1.0e6);
    @(negedge system_clk);
    link_reset_request[2] = 1'b0;
    `WAIT_FOR("link 2 out of reset", RETURN_LIMIT, !hit_rst[2])
    expect_starts("link 2 reset request", 0, 0, 0, 1);

    // short request, ending a quarter cycle after a system edge
    note_starts();
    link0_timing.arm();
    @(posedge system_clk);
    #(2000.0);
    link_reset_request[0] = 1'b1;
    repeat (3) @(posedge system_clk);
    #(2000.0);
    link_reset_request[0] = 1'b0;
    `WAIT_FOR("link 0 out of reset", RETURN_LIMIT, !hit_rst[0])
    expect_starts("link 0 reset request", 0, 1, 0, 0);

    // ---- bunch gearing reset request -------------------------------------------
    note_starts();
    bunch_timing.arm();
    @(negedge system_clk);
    bunch_reset_request = 1'b1;
    #(0.2e6);
    @(negedge system_clk);
    bunch_reset_request = 1'b0;
    `WAIT_FOR("bunch gearing out of reset", RETURN_LIMIT, !bunch_rst)
    expect_starts("bunch gearing reset request", 1, 0, 0, 0);

    // ---- system PLL lock lost and regained -------------------------------------
    // The oscillator returns 250 ppm slow. The VCO steps of the PLL model are
    // rounded to the picosecond, so the new lock rises apart from a system
    // clock edge and only one release edge is allowed.
    note_starts();
    osc_on = 1'b0;
    `WAIT_FOR("system PLL lock lost", LOSS_LIMIT, !dut.system_pll_lock)
    `WAIT_FOR("every domain in reset", LOSS_LIMIT, bunch_rst && engine_rst && hit_rst == 3'b111)
    #(0.1e6);
    osc_half_ps = OSC_HALF_PS + 1.0;
    osc_on      = 1'b1;
    `WAIT_FOR("system PLL lock regained", RETURN_LIMIT, dut.system_pll_lock)
    `WAIT_FOR("every domain out of reset after the relock", START_LIMIT,
              !bunch_rst && !engine_rst && hit_rst == 3'b000)
    expect_starts("system PLL relock", 1, 1, 1, 1);
    repeat (4) @(posedge system_clk);

    // ---- result -------------------------------------------------------------------
    errors += bunch_start.finish() + link0_start.finish() + link1_start.finish() + link2_start.finish();
    errors += bunch_timing.finish() + link0_timing.finish() + link1_timing.finish() + link2_timing.finish();
    errors += configuration.finish();
    if (errors != 0)
      $fatal(1, "FAIL tb_clock_reset: %0d errors", errors);
    $display("PASS tb_clock_reset: %0d, %0d, %0d and %0d edge clock starts in order, %0d timed to the cycle, %0d configuration reset releases on system edge %0d after the lock (%0d with the lock on an edge)",
             bunch_start.starts, link0_start.starts, link1_start.starts, link2_start.starts,
             bunch_timing.timed + link0_timing.timed + link1_timing.timed + link2_timing.timed,
             configuration.releases, configuration.RELEASE_EDGE, configuration.tied);
    $finish;
  end

endmodule
