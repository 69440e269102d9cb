// ----------------------------------------------------------------------------
// tb_netlist.sv  Pin capture of the synthesized netlist
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_netlist;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam realtime SLOT_PS = 25000.0;
  localparam realtime BIT_PS  = 2500.0;
  localparam realtime OSC_PS  = 8000.0;
  // The links start 30 us after the oscillator, as in the top-level
  // testbench, so the network identity is loaded before the host starts.
  localparam realtime T0      = 30100000.0;

  // register access through the RGMII pins
  localparam realtime     HOST_START_PS = T0 + 2.4e6;
  localparam realtime     REPLY_PS      = 10.0e6;
  localparam realtime     POLL_PS       = 8000.0;
  localparam int          RETRIES       = 4;
  localparam int          MIN_GAP       = 12;
  localparam logic [47:0] BOARD_MAC     = 48'h0200_0000_0001;
  localparam logic [31:0] BOARD_IP      = 32'h0A00_0002;
  localparam logic [31:0] OWN_IP        = 32'h0A00_0001;
  localparam logic [15:0] OWN_PORT      = 16'd50000;
  localparam logic [15:0] REGISTER_PORT = 16'd50010;
  localparam int          REGISTERS     = 16;
  localparam int          READS         = 16;
  localparam int          RESETS        = 4;
  localparam int          RESET_SLOTS   = 4;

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
  real         rxc_ppm;
  integer      register_count;
  reg   [31:0] register_address [0:REGISTERS-1];
  reg   [31:0] register_value [0:REGISTERS-1];

  // host script reads and engine resets
  integer      read_count;
  integer      read_slot [0:READS-1];
  reg   [15:0] read_id [0:READS-1];
  reg   [31:0] read_address [0:READS-1];
  integer      reset_count;
  integer      reset_slot [0:RESETS-1];

  // Icarus reads "\r" as a plain r, so line ends are compared by code.
  function automatic bit blank(input string line);
    return line.len() == 0 || line[0] == "#" || line[0] == 8'd10 || line[0] == 8'd13;
  endfunction

  // value of a 0x number, bit 32 set when the text is one
  function automatic reg [32:0] hex_word(input string text);
    reg [31:0] value;
    if (text.len() < 3 || text[0] != "0" || (text[1] != "x" && text[1] != "X"))
      return 33'd0;
    if ($sscanf(text.substr(2, text.len() - 1), "%h", value) != 1 || $isunknown(value))
      return 33'd0;
    return {1'b1, value};
  endfunction

  // Only the session query and reads are run. The expected replies stay in
  // the script for the frame checker.
  task read_script(input string path);
    integer    fd, slot, id, count;
    string     line, word, host, kind, session;
    reg [32:0] address;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    slot = 0;
    while ($fgets(line, fd) != 0) begin
      if (blank(line))
        continue;
      void'($sscanf(line, "%s", word));
      if (word == "at" && $sscanf(line, "%s %d", word, slot) == 2)
        ;
      else if (word == "send" && $sscanf(line, "%s %s %s %d %s %s %d", word, host, kind, id, session,
                                         word, count) == 7 && kind == "read" && read_count < READS) begin
        address = hex_word(word);
        if (!address[32] || count != 1)
          $fatal(1, "%s: read not supported by this run: %s", path, line);
        read_slot[read_count]    = slot;
        read_id[read_count]      = 16'(id);
        read_address[read_count] = address[31:0];
        read_count               = read_count + 1;
      end else if (!(word == "host" || word == "expect"
                     || (word == "send" && $sscanf(line, "%s %s %s", word, host, kind) == 3 && kind == "query")))
        $fatal(1, "%s: line not supported by this run: %s", path, line);
    end
    $fclose(fd);
  endtask

  task read_config(input string path);
    integer    fd, index, value, fields;
    string     key, line, first, second, third;
    real       number;
    reg [32:0] address, data;
    integer    slot, length;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    crossings       = -1;
    seed_phase_bits = -1;
    rxc_ppm         = 0.0;
    register_count  = 0;
    read_count      = 0;
    reset_count     = 0;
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
      else if (key == "rxc_ppm" && $sscanf(line, "%s %f", first, number) == 2
               && number >= -100.0 && number <= 100.0)
        rxc_ppm = number;
      else if (key == "register" && register_count < REGISTERS
               && $sscanf(line, "%s %s %s", key, first, second) == 3
               && hex_word(first) >> 32 && hex_word(second) >> 32) begin
        address = hex_word(first);
        data    = hex_word(second);
        register_address[register_count] = address[31:0];
        register_value[register_count]   = data[31:0];
        register_count                   = register_count + 1;
      end else if (key == "event" && $sscanf(line, "%s %d %s %s %d", key, slot, first, second, length) == 5
                   && first == "mute" && (second == "link0" || second == "link1" || second == "link2")) begin
        if (second == "link0")
          hit_link0.mute(slot, length);
        else if (second == "link1")
          hit_link1.mute(slot, length);
        else
          hit_link2.mute(slot, length);
      end else if (key == "event" && $sscanf(line, "%s %d %s %s", key, slot, first, second) == 4
                   && first == "reset" && second == "engine" && reset_count < RESETS) begin
        reset_slot[reset_count] = slot;
        reset_count             = reset_count + 1;
      end else if (key == "host" && $sscanf(line, "%s %s", key, first) == 2) begin
        read_script({case_dir, "/", first});
      end else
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
  reg   [3:0] rgmii_rxd = 4'h0;
  reg         rgmii_rx_ctl = 1'b0;
  wire  [LINES-1:0] line_out;
  wire        cand_clk, cand_data;
  wire        rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  wire  [3:0] rgmii_txd, led;
  wire        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, program_n;
  wire        mdio;

  pullup (mdio);

  smt_top #(
    .DWELL    (`NETLIST_DWELL),
    .TAP_STEP (`NETLIST_TAP_STEP)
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
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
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
  // Capture file
  // ==========================================================================

  integer capture;
  integer slots_written = 0;

  function automatic integer slot_now();
    return $rtoi(($realtime - T0) / SLOT_PS);
  endfunction

  // ==========================================================================
  // Candidate link at the pins
  // ==========================================================================

  // One 10-bit group per crossing slot, sampled in the centre of every bit.
  task automatic capture_candidates(input integer slots);
    reg [9:0] symbol;
    for (int k = 0; k < slots; k++) begin
      for (int j = 0; j < 10; j++) begin
        wait_until(T0 + k * SLOT_PS + (j + 0.5) * BIT_PS);
        symbol[j] = cand_data;
      end
      $fwrite(capture, "slot %0d %03h\n", k, symbol);
      $fflush(capture);
      slots_written = slots_written + 1;
    end
  endtask

  // The release of the transmitter reset is written, so that an unknown slot
  // can be placed against it. The net name comes from the flattened netlist.
  initial begin
    wait (capture != 0);
    @(negedge dut.netlist.\timing.transmitter.rst );
    $fwrite(capture, "reset %0d\n", slot_now());
  end

  // ==========================================================================
  // RGMII receive pins
  // ==========================================================================

  // Bytes wait in a queue with their control bit and leave one per RXC
  // cycle. Data changes a quarter period before each RXC edge, as from a PHY
  // with its receive delay on.
  localparam int WIRE_DEPTH = 1024;

  reg   [7:0] wire_data [0:WIRE_DEPTH-1];
  reg         wire_valid [0:WIRE_DEPTH-1];
  integer     wire_head = 0;
  integer     wire_tail = 0;
  realtime    rxc_ps;
  reg   [7:0] wire_byte;
  reg         wire_ctl;

  initial begin
    rxc_ps = OSC_PS;
    wait (capture != 0);
    rxc_ps = OSC_PS / (1.0 + rxc_ppm * 1.0e-6);
    forever begin
      if (wire_head != wire_tail) begin
        wire_byte = wire_data[wire_head % WIRE_DEPTH];
        wire_ctl  = wire_valid[wire_head % WIRE_DEPTH];
        wire_head = wire_head + 1;
      end else begin
        wire_byte = 8'h00;
        wire_ctl  = 1'b0;
      end
      rgmii_rxd    = wire_byte[3:0];
      rgmii_rx_ctl = wire_ctl;
      #(0.25 * rxc_ps);
      rgmii_rxc    = 1'b1;
      #(0.25 * rxc_ps);
      rgmii_rxd    = wire_byte[7:4];
      #(0.25 * rxc_ps);
      rgmii_rxc    = 1'b0;
      #(0.25 * rxc_ps);
    end
  end

  task automatic queue_byte(input reg [7:0] value, input reg valid);
    wire_data[wire_tail % WIRE_DEPTH]  = value;
    wire_valid[wire_tail % WIRE_DEPTH] = valid;
    wire_tail = wire_tail + 1;
  endtask

  // ==========================================================================
  // Register requests
  // ==========================================================================

  reg [7:0] request [0:127];
  integer   request_length;

  task automatic put_byte(input reg [7:0] value);
    request[request_length] = value;
    request_length = request_length + 1;
  endtask

  task automatic put_word(input reg [47:0] value, input integer bytes);
    for (int i = bytes - 1; i >= 0; i--)
      put_byte(value[8 * i +: 8]);
  endtask

  function automatic reg [15:0] ones_sum(input integer first, input integer length,
                                         input reg [31:0] start);
    reg [31:0] sum;
    sum = start;
    for (int i = first; i < first + length; i += 2)
      sum = sum + {request[i], (i + 1 < first + length) ? request[i + 1] : 8'h00};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic reg [31:0] frame_crc(input integer length);
    reg [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc ^ {24'h0, request[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Ethernet II, IPv4 with DF set, UDP with its checksum, padded, with FCS
  task automatic send_request(input reg [7:0] opcode, input reg [15:0] id,
                              input reg [31:0] session, input reg [31:0] address,
                              input integer count, input reg [31:0] value);
    reg [15:0] sum;
    reg [31:0] crc;
    integer    udp_length;

    udp_length     = 8 + 16 + 4 * ((opcode == 8'h02) ? count : 0);
    request_length = 0;
    put_word(BOARD_MAC, 6);
    put_word({16'h0200, OWN_IP}, 6);
    put_word(16'h0800, 2);

    put_word(16'h4500, 2);
    put_word(20 + udp_length, 2);
    put_word(32'h0000_4000, 4);
    put_word(16'h4011, 2);
    put_word(16'h0000, 2);
    put_word(OWN_IP, 4);
    put_word(BOARD_IP, 4);
    sum = ~ones_sum(14, 20, 0);
    request[24] = sum[15:8];
    request[25] = sum[7:0];

    put_word(OWN_PORT, 2);
    put_word(REGISTER_PORT, 2);
    put_word(udp_length, 2);
    put_word(16'h0000, 2);
    put_word({8'h01, opcode, id}, 4);
    put_word(session, 4);
    put_word(address, 4);
    put_word({count[15:0], 16'h0000}, 4);
    if (opcode == 8'h02 && count > 0)
      put_word(value, 4);
    sum = ~ones_sum(34, udp_length, OWN_IP[31:16] + OWN_IP[15:0] + BOARD_IP[31:16]
                                    + BOARD_IP[15:0] + 32'd17 + udp_length);
    if (sum == 16'h0000)
      sum = 16'hFFFF;
    request[40] = sum[15:8];
    request[41] = sum[7:0];

    while (request_length < 60)
      put_byte(8'h00);
    crc = frame_crc(request_length);
    put_word({crc[7:0], crc[15:8], crc[23:16], crc[31:24]}, 4);

    repeat (7)
      queue_byte(8'h55, 1'b1);
    queue_byte(8'hD5, 1'b1);
    for (int i = 0; i < request_length; i++)
      queue_byte(request[i], 1'b1);
    repeat (MIN_GAP)
      queue_byte(8'h00, 1'b0);
  endtask

  // ==========================================================================
  // RGMII transmit pins
  // ==========================================================================

  // Every frame is written whole, preamble to FCS, for the frame checker.
  // A response to this testbench is also kept for the register host.
  localparam int FRAME_BYTES = 2048;

  reg   [7:0] frame [0:FRAME_BYTES-1];
  integer     frame_length = 0;
  reg         in_frame = 1'b0;
  reg         frame_error;
  integer     frame_slot;
  reg   [3:0] rise_data;
  reg         rise_ctl;
  reg         rise_seen = 1'b0;
  reg         response_ready = 1'b0;
  reg   [7:0] response_opcode;
  reg  [15:0] response_id;
  reg  [31:0] response_session;
  reg   [7:0] response_status;
  reg  [31:0] response_value;
  reg         control_unknown = 1'b0;

  task automatic finish_frame();
    integer start;

    $fwrite(capture, "frame %0d ", frame_slot);
    for (int i = 0; i < frame_length && i < FRAME_BYTES; i++)
      $fwrite(capture, "%02h", frame[i]);
    if (frame_error)
      $fwrite(capture, " error");
    $fwrite(capture, "\n");

    // from the SFD on, a UDP response from the register port to this host
    start = 0;
    while (start < frame_length && frame[start] == 8'h55)
      start = start + 1;
    start = start + 1;
    if (start + 56 <= frame_length && {frame[start + 34], frame[start + 35]} == REGISTER_PORT
        && {frame[start + 30], frame[start + 31], frame[start + 32], frame[start + 33]} == OWN_IP
        && {frame[start + 36], frame[start + 37]} == OWN_PORT) begin
      response_opcode  = frame[start + 43];
      response_id      = {frame[start + 44], frame[start + 45]};
      response_session = {frame[start + 50], frame[start + 51], frame[start + 52], frame[start + 53]};
      response_status  = frame[start + 54];
      response_value   = (start + 62 <= frame_length)
                       ? {frame[start + 58], frame[start + 59], frame[start + 60], frame[start + 61]} : 32'hx;
      response_ready   = 1'b1;
    end
    in_frame = 1'b0;
  endtask

  always @(posedge rgmii_txc) begin
    rise_data = rgmii_txd;
    rise_ctl  = rgmii_tx_ctl;
    rise_seen = 1'b1;
  end

  // TX_CTL is TX_EN on the rising edge and TX_EN xor TX_ER on the falling
  // one. The step of TXC from unknown to low at time zero is not a cycle.
  always @(negedge rgmii_txc)
    if (rise_seen) begin
      if ($isunknown(rise_ctl) || $isunknown(rgmii_tx_ctl)) begin
        if (!control_unknown)
          $fwrite(capture, "control %0d unknown\n", slot_now());
        control_unknown = 1'b1;
      end else if (rise_ctl) begin
        if (!in_frame) begin
          in_frame     = 1'b1;
          frame_error  = 1'b0;
          frame_length = 0;
          frame_slot   = slot_now();
        end
        frame_error = frame_error || (rgmii_tx_ctl != rise_ctl);
        if (frame_length < FRAME_BYTES)
          frame[frame_length] = {rgmii_txd, rise_data};
        frame_length = frame_length + 1;
      end else if (in_frame) begin
        finish_frame();
      end
    end

  // ==========================================================================
  // Register host
  // ==========================================================================

  // The request is repeated with the same packet id until its response
  // comes, as a host of the protocol does.
  task automatic request_reply(input reg [7:0] opcode, input reg [15:0] id,
                               input reg [31:0] session, input reg [31:0] address,
                               input integer count, input reg [31:0] value,
                               output reg answered);
    realtime deadline;

    answered = 1'b0;
    for (int attempt = 0; attempt < RETRIES && !answered; attempt++) begin
      response_ready = 1'b0;
      send_request(opcode, id, session, address, count, value);
      deadline = $realtime + REPLY_PS;
      while (!answered && $realtime < deadline) begin
        #(POLL_PS);
        answered = response_ready && response_opcode == (opcode | 8'h80) && response_id == id;
      end
    end
  endtask

  // session query, then the register lines of the case in file order
  task automatic configure_board();
    reg [31:0] session;
    reg        answered;
    string     status;

    wait_until(HOST_START_PS);
    request_reply(8'h04, 16'd1, 32'd0, 32'd0, 0, 32'd0, answered);
    if (!answered || response_status != 8'h00) begin
      $fwrite(capture, "session none\n");
      return;
    end
    session = response_session;
    $fwrite(capture, "session %08h\n", session);

    for (int i = 0; i < register_count; i++) begin
      request_reply(8'h02, 16'(i + 2), session, register_address[i], 1, register_value[i], answered);
      status = !answered ? "none" : response_status == 8'h00 ? "ok" : "refused";
      $fwrite(capture, "register %08h %08h %s\n", register_address[i], register_value[i], status);
    end

    for (int i = 0; i < read_count; i++) begin
      wait_until(T0 + read_slot[i] * SLOT_PS);
      request_reply(8'h01, read_id[i], session, read_address[i], 1, 32'd0, answered);
      status = !answered ? "none" : response_status == 8'h00 ? "ok" : "refused";
      $fwrite(capture, "read %0d %08h %s %08h\n", read_id[i], read_address[i], status,
              answered ? response_value : 32'd0);
    end
  endtask

  // The request net of the engine reset synchronizer keeps its name in the
  // flattened netlist, and a netlist without it does not compile. Resets are
  // applied in file order.
  task automatic apply_engine_reset(input integer slot);
    wait_until(T0 + slot * SLOT_PS);
    force dut.netlist.\clocks.engine_reset_in  = 1'b1;
    wait_until(T0 + (slot + RESET_SLOTS) * SLOT_PS);
    release dut.netlist.\clocks.engine_reset_in ;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string  capture_path;
  integer tail_slots;

  initial begin
    capture = 0;
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=<folder>");
    if (!$value$plusargs("capture=%s", capture_path))
      $fatal(1, "no +capture=<file>");
    read_config({case_dir, "/case.cfg"});
    limit = crossings;
    timing_link.load(0, {case_dir, "/timing.sym"}, limit);
    seed_link.load(0, {case_dir, "/seed.sym"}, limit);
    hit_link0.load(0, {case_dir, "/hit0_lane0.sym"}, limit);
    hit_link0.load(1, {case_dir, "/hit0_lane1.sym"}, limit);
    hit_link1.load(0, {case_dir, "/hit1_lane0.sym"}, limit);
    hit_link1.load(1, {case_dir, "/hit1_lane1.sym"}, limit);
    hit_link2.load(0, {case_dir, "/hit2_lane0.sym"}, limit);
    hit_link2.load(1, {case_dir, "/hit2_lane1.sym"}, limit);
    capture = $fopen(capture_path, "w");
    if (capture == 0)
      $fatal(1, "cannot write %s", capture_path);

    // The frame of the last crossings may still be on the line at the end.
    tail_slots = 30;

    bunch_source.start(T0, limit + tail_slots);
    timing_link.start(T0, BIT_PS, limit);
    seed_link.start(T0 + seed_phase_bits * BIT_PS, BIT_PS, limit);
    hit_link0.start(T0 + hit_offset_ps[0], BIT_PS * (1.0 - hit_ppm[0] * 1.0e-6), limit);
    hit_link1.start(T0 + hit_offset_ps[1], BIT_PS * (1.0 - hit_ppm[1] * 1.0e-6), limit);
    hit_link2.start(T0 + hit_offset_ps[2], BIT_PS * (1.0 - hit_ppm[2] * 1.0e-6), limit);
    fork
      if (register_count > 0 || read_count > 0)
        configure_board();
    join_none
    fork
      for (int i = 0; i < reset_count; i++)
        apply_engine_reset(reset_slot[i]);
    join_none

    capture_candidates(limit + tail_slots);
    $fwrite(capture, "end %0d\n", slots_written);
    $fclose(capture);
    $finish;
  end

  final
    $display("%0d slots captured", slots_written);

endmodule
