// ----------------------------------------------------------------------------
// tb_timing_commands.sv  Timing characters and seed frames through the decode
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_timing_commands;

  localparam int BIT_PS       = 2500;
  localparam int DATA_GAP     = 15;
  localparam int CONTROL_GAP  = 140;
  localparam int ALIGN_LIMIT  = 4000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // The gearing clock rises with the edge clock, and both stay low around
  // the release of the DDR reset, because the DDR cell models fail a start
  // with the edge clock running.
  logic eclk, sclk, rst, ddr_rst;
  logic engine_clk = 1'b0;
  logic engine_rst = 1'b1;
  logic clocks_stopped = 1'b0;

  initial begin
    {eclk, sclk} = 2'b00;
    #2500;
    forever begin
      if (clocks_stopped) begin
        #10000;
      end else begin
        {eclk, sclk} = 2'b11;
        #2500 eclk = 1'b0;
        #2500 {eclk, sclk} = 2'b10;
        #2500 eclk = 1'b0;
        #2500;
      end
    end
  end

  always #6250 engine_clk = !engine_clk;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        timing_pad = 1'b0;
  logic        seed_pad = 1'b0;
  logic        accept, event_counter_reset, timing_aligned, seed_aligned;
  logic [11:0] bunch_pulse;

  bunch_timing #(
    .DWELL       (8),
    .TAP_STEP    (32),
    .INITIAL_TAP (24)
  ) dut (
    .eclk                (eclk),
    .sclk                (sclk),
    .rst                 (rst),
    .ddr_rst             (ddr_rst),
    .engine_clk          (engine_clk),
    .engine_rst          (engine_rst),
    .timing_pad          (timing_pad),
    .seed_pad            (seed_pad),
    .seed_clock_pad      (1'b0),
    .candidate_pad       (),
    .candidate_clock_pad (),
    .orbit               (12'd3564),
    .orbit_write         (1'b0),
    .seed_latency        (12'd40),
    .seed_valid          (),
    .seed                (),
    .candidate_valid     (1'b0),
    .candidate           ('0),
    .xing_free           (),
    .xing_tick           (),
    .accept              (accept),
    .accept_valid        (),
    .accept_word         (),
    .event_counter_reset (event_counter_reset),
    .timing_aligned      (timing_aligned),
    .seed_aligned        (seed_aligned),
    .seed_clock_toggle   (),
    .event_toggle        (),
    .bunch_pulse         (bunch_pulse),
    .engine_pulse        (),
    .count_valid         (),
    .engines_ready       (),
    .lane_eye            (),
    .lane_lock           ()
  );

  // ==========================================================================
  // Timing lane transmitter
  // ==========================================================================

  logic [7:0] send_data = 8'hBC;
  logic       send_k = 1'b1;
  logic       disparity = 1'b0;
  logic [9:0] symbol;
  logic       disparity_after;

  encoder_8b10b encoder (
    .data   (send_data),
    .k      (send_k),
    .rd_in  (disparity),
    .symbol (symbol),
    .rd_out (disparity_after)
  );

  task automatic send(input logic [7:0] data, input logic k);
    logic [9:0] code;
    // The encoder settles in the first picosecond, which the last bit gives
    // back, so the line keeps exactly 10 bits per 25 ns.
    send_data = data;
    send_k    = k;
    #1;
    code      = symbol;
    disparity = disparity_after;
    for (int i = 0; i < 10; i++) begin
      timing_pad = code[i];
      #(i == 9 ? BIT_PS - 1 : BIT_PS);
    end
    send_data = 8'hBC;
    send_k    = 1'b1;
  endtask

  task automatic send_idles(input int count);
    repeat (count) send(8'hBC, 1'b1);
  endtask

  // ==========================================================================
  // Seed lane transmitter
  // ==========================================================================

  // Characters queued by the sequence go out first, idles otherwise.
  logic [8:0] seed_queue [$];
  logic [7:0] seed_send_data = 8'hBC;
  logic       seed_send_k = 1'b1;
  logic       seed_disparity = 1'b0;
  logic [9:0] seed_symbol;
  logic       seed_disparity_after;

  encoder_8b10b seed_encoder (
    .data   (seed_send_data),
    .k      (seed_send_k),
    .rd_in  (seed_disparity),
    .symbol (seed_symbol),
    .rd_out (seed_disparity_after)
  );

  initial begin : seed_transmitter
    logic [8:0] next;
    logic [9:0] code;
    forever begin
      next = (seed_queue.size() > 0) ? seed_queue.pop_front() : {1'b1, 8'hBC};
      {seed_send_k, seed_send_data} = next;
      #1;
      code           = seed_symbol;
      seed_disparity = seed_disparity_after;
      for (int i = 0; i < 10; i++) begin
        seed_pad = code[i];
        #(i == 9 ? BIT_PS - 1 : BIT_PS);
      end
    end
  end

  function automatic logic [15:0] crc16(input logic [8*14-1:0] data, input int length);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = 0; n < length; n++)
      for (int i = 7; i >= 0; i--)
        crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[8*n + i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  // A frame of the given number of characters between SOF and EOF, taken
  // from the 14 data characters and their CRC, with one character changed
  // by an XOR mask.
  task automatic queue_seed(input int length, input int changed, input logic [7:0] mask);
    logic [8*14-1:0] data;
    logic [15:0]     crc;
    logic [7:0]      value;
    for (int n = 0; n < 14; n++)
      data[8*n +: 8] = 8'(8'h31 + 8'(7 * n));
    crc = crc16(data, 14);
    seed_queue.push_back({1'b1, 8'hFB});
    for (int n = 0; n < length; n++) begin
      value = (n < 14) ? data[8*n +: 8] : (n == 14) ? crc[15:8] : (n == 15) ? crc[7:0] : 8'h55;
      seed_queue.push_back({1'b0, value ^ ((n == changed) ? mask : 8'h00)});
    end
    seed_queue.push_back({1'b1, 8'hFD});
  endtask

  // ==========================================================================
  // Decode outputs
  // ==========================================================================

  int bcr_count = 0, accept_count = 0, ecr_count = 0, invalid_count = 0, violation_count = 0;
  int received_count = 0, malformed_count = 0, crc_count = 0;

  always @(posedge sclk) begin
    bcr_count       += int'(dut.bcr_now);
    accept_count    += int'(accept);
    ecr_count       += int'(event_counter_reset);
    invalid_count   += int'(bunch_pulse[10]);
    violation_count += int'(bunch_pulse[7]);
    received_count  += int'(bunch_pulse[0]);
    malformed_count += int'(bunch_pulse[1]);
    crc_count       += int'(bunch_pulse[11]);
  end

  task automatic clear_counts();
    bcr_count       = 0;
    accept_count    = 0;
    ecr_count       = 0;
    invalid_count   = 0;
    violation_count = 0;
    received_count  = 0;
    malformed_count = 0;
    crc_count       = 0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int errors = 0;
  int checked = 0;

  task automatic expect_counts(input string label, input int bcr, input int accepts, input int ecr,
                               input int invalid, input int violations);
    checked++;
    if (bcr_count != bcr || accept_count != accepts || ecr_count != ecr || invalid_count != invalid
        || violation_count != violations || !timing_aligned) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %s: BCR %0d, accept %0d, ECR %0d, invalid %0d, violations %0d, aligned %b",
                 label, bcr_count, accept_count, ecr_count, invalid_count, violation_count, timing_aligned);
    end
  endtask

  task automatic expect_seed(input string label, input int length, input int changed, input logic [7:0] mask,
                             input int received, input int malformed, input int crc_errors);
    clear_counts();
    queue_seed(length, changed, mask);
    send_idles(length + 2 + DATA_GAP);
    checked++;
    if (received_count != received || malformed_count != malformed || crc_count != crc_errors
        || !seed_aligned || !timing_aligned) begin
      errors++;
      $display("ERROR seed %s: received %0d, malformed %0d, CRC errors %0d, aligned %b%b", label,
               received_count, malformed_count, crc_count, seed_aligned, timing_aligned);
    end
  endtask

  // Control characters other than the idle and the frame delimiters. K28.7
  // is left out because it forms a comma with the idle behind it.
  localparam int CONTROLS = 8;
  localparam logic [8*CONTROLS-1:0] CONTROL = {8'hFE, 8'hF7, 8'hDC, 8'h9C, 8'h7C, 8'h5C, 8'h3C, 8'h1C};

  initial begin
    logic [2:0] command;
    logic       valid;
    int         waited;

    rst     = 1'b1;
    ddr_rst = 1'b1;
    fork
      begin
        #100_000;
        @(negedge sclk);
        clocks_stopped = 1'b1;
        #10000 {rst, ddr_rst} = 2'b00;
        #10000 clocks_stopped = 1'b0;
        #100_000 engine_rst = 1'b0;
      end
    join_none

    // ---- alignment on idles --------------------------------------------------
    waited = 0;
    while (!timing_aligned || !seed_aligned) begin
      send_idles(1);
      waited++;
      if (waited > ALIGN_LIMIT)
        $fatal(1, "FAIL tb_timing_commands: the lanes did not align in %0d characters", ALIGN_LIMIT);
    end
    send_idles(2 * DATA_GAP);
    clear_counts();
    send_idles(CONTROL_GAP);
    expect_counts("idles", 0, 0, 0, 0, 0);

    // ---- every data character ------------------------------------------------
    for (int value = 0; value < 256; value++) begin
      command = 3'(value);
      valid   = 8'(value) == {command, 2'b00, command} && command != 3'b000;
      clear_counts();
      send(8'(value), 1'b0);
      send_idles(DATA_GAP);
      expect_counts($sformatf("data %02h", value), int'(valid && command[0]), int'(valid && command[1]),
                    int'(valid && command[2]), int'(!valid), 0);
    end

    // ---- control characters --------------------------------------------------
    // They are spaced so that no error block of the lane holds two of them.
    for (int i = 0; i < CONTROLS; i++) begin
      clear_counts();
      send(CONTROL[8*i +: 8], 1'b1);
      send_idles(CONTROL_GAP);
      expect_counts($sformatf("K %02h", CONTROL[8*i +: 8]), 0, 0, 0, 0, 1);
    end

    // ---- seed frames -----------------------------------------------------------
    expect_seed("good",                 16, -1, 8'h00, 1, 0, 0);
    expect_seed("data character 5",     16,  5, 8'h24, 0, 0, 1);
    expect_seed("CRC low byte",         16, 15, 8'h01, 0, 0, 1);
    expect_seed("CRC low byte missing", 15, -1, 8'h00, 0, 1, 0);
    expect_seed("one character extra",  17, -1, 8'h00, 0, 1, 0);
    expect_seed("release 1.0 frame",    14, -1, 8'h00, 0, 1, 0);
    expect_seed("good after errors",    16, -1, 8'h00, 1, 0, 0);

    if (errors == 0 && checked == 256 + CONTROLS + 1 + 7)
      $display("PASS tb_timing_commands: %0d characters and frames checked", checked);
    else
      $fatal(1, "FAIL tb_timing_commands: %0d errors in %0d characters and frames", errors, checked);
    $finish;
  end

endmodule
