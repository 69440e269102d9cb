// ----------------------------------------------------------------------------
// tube_occupancy_tb.sv  Tube occupancy counts against a cycle model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tube_occupancy_tb;
  localparam int WORDS     = 1024;
  localparam int COUNT_MAX = 65535;
  localparam int BURST     = 18;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic        hit_valid = 1'b0;
  logic [9:0]  hit_entry = '0;
  logic        xing_tick = 1'b0;
  logic [11:0] orbit     = 12'd1024;
  logic [23:0] interval  = 24'd2;
  logic        read = 1'b0, read_status = 1'b0;
  logic [9:0]  read_address = '0;
  logic        read_done;
  logic [31:0] read_data;

  tube_occupancy dut (.clk, .rst, .hit_valid, .hit_entry, .xing_tick, .orbit, .interval,
                      .read, .read_status, .read_address, .read_done, .read_data);

  int errors = 0;
  logic [9:0] busy, quiet;

  function automatic logic [9:0] entry(input int layer, input int tube);
    return 10'(layer * 128 + tube);
  endfunction

  // ==========================================================================
  // Cycle model
  // ==========================================================================
  int unsigned counts [WORDS];
  int unsigned held   [WORDS];
  bit          held_empty, held_incomplete, first, end_pending;
  int unsigned number = 0, held_number;
  int unsigned crossing, orbit_count, since_release;
  longint      cycle = 0;
  logic [31:0] status_history [8];
  int          interval_ends = 0, scrub_checks = 0;

  function automatic logic [31:0] model_status();
    if (held_empty) return 32'h0200_0000;
    return {6'd0, 1'b0, held_incomplete, held_number[23:0]};
  endfunction

  // read requests in flight: kind, expected count, request cycle
  bit          pending_status [$];
  int unsigned pending_count  [$];
  int unsigned pending_entry  [$];

  // The unit clears its state from the reset two edges late.
  bit reset_pipe [2] = '{1'b1, 1'b1};
  bit model_reset;

  always @(posedge clk) begin
    cycle++;
    model_reset   = reset_pipe[1];
    reset_pipe[1] = reset_pipe[0];
    reset_pipe[0] = rst;
    if (model_reset) begin
      for (int k = 0; k < WORDS; k++) counts[k] = 0;
      held_empty    = 1'b1;
      first         = 1'b1;
      end_pending   = 1'b0;
      crossing      = 0;
      orbit_count   = 0;
      since_release = 0;
    end else begin
      // interval end, one cycle after its tick
      if (end_pending && since_release >= 1) begin
        held            = counts;
        held_number     = number;
        held_incomplete = first;
        held_empty      = 1'b0;
        first           = 1'b0;
        number          = (number + 1) % (1 << 24);
        interval_ends++;
        for (int k = 0; k < WORDS; k++) counts[k] = 0;
      end

      if (hit_valid && since_release >= 1 && counts[hit_entry] < COUNT_MAX) counts[hit_entry]++;

      end_pending = 1'b0;
      if (xing_tick) begin
        if (crossing + 1 >= orbit) begin
          crossing = 0;
          if (orbit_count + 1 >= interval) begin
            orbit_count = 0;
            end_pending = 1'b1;
          end else begin
            orbit_count++;
          end
        end else begin
          crossing++;
        end
      end
      if (since_release < 2) since_release++;

      if (read) begin
        pending_status.push_back(read_status);
        pending_entry.push_back(read_address);
        pending_count.push_back(held_empty ? 0 : held[read_address]);
      end
    end
    status_history[cycle % 8] = model_status();
  end

  // A counting bank must be scrubbed before it is held, and the bank that
  // takes over must have ended its own scrub.
  always @(posedge clk) begin
    if (!rst && dut.swap) begin
      scrub_checks++;
      if (dut.scrubbed != 2'b11) begin
        errors++;
        $display("ERROR scrub not finished at interval end %0d (scrubbed %b, address %0d %0d)",
                 interval_ends, dut.scrubbed, dut.scrub_address[0], dut.scrub_address[1]);
      end
    end
  end

  // ---- read results ---------------------------------------------------------
  logic [31:0] last_status;
  int          reads_checked = 0;

  always @(negedge clk) begin
    if (read_done) begin
      logic [31:0] expected;
      bit          is_status;
      int unsigned address;
      is_status = pending_status.pop_front();
      address   = pending_entry.pop_front();
      expected  = pending_count.pop_front();
      if (is_status) expected = status_history[(cycle - 1) % 8];
      reads_checked++;
      if (is_status) last_status = read_data;
      if (read_data !== expected) begin
        errors++;
        if (errors < 20)
          $display("ERROR %s %0d read 0x%08h, expected 0x%08h (cycle %0d)",
                   is_status ? "status" : "entry", address, read_data, expected, cycle);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Crossing ticks every second cycle. The hits pass a token bucket of the
  // hit link's bound (one word per 4 engine cycles, BURST words of FIFO).
  bit flood = 1'b0;
  int tokens = BURST;
  int divider = 0;

  always @(negedge clk) begin
    xing_tick <= !xing_tick && !rst;
    divider = (divider + 1) % 4;
    if (divider == 0 && tokens < BURST) tokens++;
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic offer(input logic [9:0] address);
    while (tokens == 0 && !flood) @(negedge clk);
    hit_valid = 1'b1;
    hit_entry = address;
    tokens--;
    @(negedge clk);
    hit_valid = 1'b0;
  endtask

  // random hits, most on a few busy tubes
  task automatic traffic(input int cycles, input int busy_entry);
    repeat (cycles) begin
      int pick;
      pick = $urandom % 100;
      if (flood || (pick < 30 && tokens > 0)) begin
        offer(pick < 15 ? 10'(busy_entry) : entry($urandom % 8, $urandom % 72));
      end else begin
        @(negedge clk);
      end
    end
  endtask

  // one burst of back-to-back hits on one tube
  task automatic burst(input logic [9:0] address, input int hits);
    wait_until_tokens(hits);
    for (int h = 0; h < hits; h++) begin
      hit_valid = 1'b1;
      hit_entry = address;
      tokens--;
      @(negedge clk);
    end
    hit_valid = 1'b0;
  endtask

  task automatic wait_until_tokens(input int needed);
    while (tokens < needed && !flood) @(negedge clk);
  endtask

  task automatic read_entries(input bit all);
    read_status = 1'b1;
    read        = 1'b1;
    @(negedge clk);
    read_status = 1'b0;
    for (int layer = 0; layer < 8; layer++)
      for (int tube = 0; tube < 128; tube++)
        if (all || tube < 4 || tube == 71 || tube == 72 || entry(layer, tube) == busy
            || entry(layer, tube) == quiet || $urandom % 16 == 0) begin
          read_address = entry(layer, tube);
          @(negedge clk);
        end
    read_status = 1'b1;
    @(negedge clk);
    read        = 1'b0;
    read_status = 1'b0;
    wait_cycles(6);
  endtask

  task automatic wait_interval_end();
    int seen;
    seen = interval_ends;
    while (interval_ends == seen) @(negedge clk);
    wait_cycles(2);
  endtask

  task automatic engine_reset(input int cycles);
    hit_valid = 1'b0;
    rst = 1'b1;
    wait_cycles(cycles);
    rst = 1'b0;
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    if (last_status !== expected) begin
      errors++;
      $display("ERROR %s: status 0x%08h, expected 0x%08h", what, last_status, expected);
    end
  endtask

  task automatic expect_held(input logic [9:0] address, input int unsigned expected, input string what);
    if (held_empty || held[address] != expected) begin
      errors++;
      $display("ERROR %s: held count of entry %0d is %0d, expected %0d", what, address,
               held_empty ? 0 : held[address], expected);
    end
  endtask

  initial begin
    int     start_number;
    longint reset_start, wait_cycles_seen;
    busy  = entry(3, 17);
    quiet = entry(6, 70);
    if ($test$plusargs("flood")) flood = 1'b1;

    // ---- empty after configuration -----------------------------------------
    wait_cycles(4);
    rst = 1'b0;
    wait_cycles(20);
    read_entries(1'b0);
    expect_status(32'h0200_0000, "empty after configuration");

    // ---- back-to-back hits and random traffic over several intervals -------
    for (int k = 0; k < 6; k++) begin
      burst(busy, BURST);
      burst(entry(0, 0), 5);
      traffic(3000, busy);
      wait_interval_end();
      read_entries(k == 0);
    end
    expect_status({8'd0, 24'(number - 1)}, "numbering");

    // ---- busy in one interval, quiet two intervals later -------------------
    wait_interval_end();
    for (int h = 0; h < 600; h++) offer(quiet);
    wait_interval_end();
    read_entries(1'b0);
    expect_held(quiet, 600, "busy interval");
    traffic(2000, busy);
    wait_interval_end();
    for (int h = 0; h < 3; h++) offer(quiet);
    wait_interval_end();
    read_entries(1'b0);
    expect_held(quiet, 3, "quiet two intervals later");

    // ---- engine reset while counting and while scrubbing --------------------
    traffic(1500, busy);
    start_number = number;
    engine_reset(3);
    wait_cycles(4);
    read_entries(1'b0);
    expect_status(32'h0200_0000, "empty after engine reset");
    burst(busy, 10);
    traffic(2000, busy);
    wait_interval_end();
    read_entries(1'b1);
    expect_status({7'd0, 1'b1, 24'(start_number)}, "first interval after reset");
    traffic(300, busy);
    engine_reset(1);
    traffic(1200, busy);
    engine_reset(40);
    traffic(3000, quiet);
    wait_interval_end();
    read_entries(1'b1);
    wait_interval_end();
    read_entries(1'b0);

    // ---- two engine resets while both banks are scrubbed ---------------------
    // Counting waits for a scrubbed bank, at most 1,028 cycles after the start
    // of the first reset.
    traffic(100, busy);
    reset_start = cycle;
    engine_reset(3);
    wait_cycles(200);
    engine_reset(3);
    while (!dut.counting) @(negedge clk);
    wait_cycles_seen = cycle - reset_start;
    if (wait_cycles_seen > 1028 || wait_cycles_seen < 800) begin
      errors++;
      $display("ERROR counting resumed %0d cycles after the first of two close resets", wait_cycles_seen);
    end
    traffic(2000, busy);
    wait_interval_end();
    read_entries(1'b1);
    expect_status({7'd0, 1'b1, 24'(number - 1)}, "first interval after two close resets");

    // ---- interval of zero acts as one orbit ---------------------------------
    interval = 24'd0;
    for (int k = 0; k < 3; k++) begin
      traffic(1500, busy);
      wait_interval_end();
      read_entries(1'b0);
    end

    // ---- saturation ---------------------------------------------------------
    // 4,000 crossings by 40 orbits give 320,000 cycles, room for 80,000 hits.
    orbit    = 12'd4000;
    interval = 24'd40;
    wait_interval_end();
    wait_interval_end();
    while (counts[busy] < COUNT_MAX) offer(busy);
    for (int h = 0; h < 100; h++) offer(busy);
    for (int h = 0; h < 200; h++) offer(quiet);
    wait_interval_end();
    read_entries(1'b0);
    expect_held(busy, COUNT_MAX, "saturation");

    // ---- short intervals again, then finish ---------------------------------
    orbit    = 12'd1024;
    interval = 24'd1;
    wait_interval_end();
    traffic(1500, busy);
    wait_interval_end();
    read_entries(1'b1);

    wait_cycles(10);
    $display("tube_occupancy_tb: %0d interval ends, %0d scrub checks, %0d reads checked, counting after %0d cycles, %0d errors",
             interval_ends, scrub_checks, reads_checked, wait_cycles_seen, errors);
    if (errors != 0 || scrub_checks < 20 || reads_checked < 2000) $fatal(1, "tube_occupancy_tb: FAILED");
    $display("tube_occupancy_tb: PASSED");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tube_occupancy_tb: FAILED (timeout)");
  end

endmodule
