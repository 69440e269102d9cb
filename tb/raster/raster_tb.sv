// ----------------------------------------------------------------------------
// raster_tb.sv  Development testbench of the curve rasterizer
// ----------------------------------------------------------------------------
module raster_tb;
  import smt_pkg::*;

  localparam int CYCLE_LIMIT = 2_000_000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                 rst = 1'b0;
  logic                 ready, hit_ready, maxima_valid;
  logic                 road_start = 1'b0, road_end = 1'b0, hit_valid = 1'b0;
  road_hit_t            hit = '0;
  column_max_t [31:0]   maxima;
  logic [31:0][7:0]     neighbours;

  rasterizer dut (
    .clk          (clk),
    .rst          (rst),
    .ready        (ready),
    .road_start   (road_start),
    .hit_valid    (hit_valid),
    .hit          (hit),
    .hit_ready    (hit_ready),
    .road_end     (road_end),
    .maxima_valid (maxima_valid),
    .maxima       (maxima),
    .neighbours   (neighbours)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  int          road_total, empty_road;
  int          road_first [$];
  int          road_size [$];
  logic [47:0] hit_list [$];
  logic [13:0] expect_list [$];

  task automatic load(string path);
    int          file, count, size;
    logic [47:0] word;
    logic [15:0] column;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    if ($fscanf(file, "%h", count) != 1)
      $fatal(1, "%s: no record count", path);
    for (int r = 0; r < count; r++) begin
      if ($fscanf(file, "%h", size) != 1)
        $fatal(1, "%s: record %0d has no hit count", path, r);
      road_first.push_back(hit_list.size());
      road_size.push_back(size);
      for (int i = 0; i < size; i++) begin
        if ($fscanf(file, "%h", word) != 1)
          $fatal(1, "%s: record %0d hit %0d unreadable", path, r, i);
        hit_list.push_back(word);
      end
      for (int k = 0; k < 128; k++) begin
        if ($fscanf(file, "%h", column) != 1)
          $fatal(1, "%s: record %0d column %0d unreadable", path, r, k);
        expect_list.push_back(column[13:0]);
      end
    end
    if ($fscanf(file, "%h", word) == 1)
      $fatal(1, "%s: data after %0d records", path, count);
    $fclose(file);
    road_total = count;

    // an empty road closes the list
    empty_road = count;
    road_first.push_back(hit_list.size());
    road_size.push_back(0);
    for (int k = 0; k < 128; k++)
      expect_list.push_back('0);
  endtask

  function automatic int peak_count(int road);
    int          peak = 0;
    column_max_t column;
    for (int k = 0; k < 128; k++) begin
      column = expect_list[128 * road + k];
      if (int'(column.count) > peak)
        peak = int'(column.count);
    end
    return peak;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  int                  pending [$];
  int                  cycle, errors, delivered, started;
  int                  last_accept = -8;
  column_max_t [31:0]  held;
  logic                held_valid = 1'b0;
  column_max_t [127:0] delivery;
  logic [7:0]          delivered_sum [128];
  int                  beat = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("%0d: ERROR %s", cycle, message);
  endtask

  always @(negedge clk) begin
    int          road, wrong;
    column_max_t column;

    cycle++;
    if (cycle > CYCLE_LIMIT)
      $fatal(1, "time-out after %0d cycles, %0d roads pending", cycle, pending.size());

    if (!rst && ($isunknown(ready) || $isunknown(hit_ready) || $isunknown(maxima_valid) ||
                 $isunknown(maxima) || $isunknown(neighbours)))
      fail("unknown output after reset");
    if (!rst && !ready && hit_ready)
      fail("hit_ready before ready");
    if (!rst && hit_valid && hit_ready) begin
      if (cycle - last_accept < 8)
        fail($sformatf("hits accepted %0d cycles apart", cycle - last_accept));
      last_accept = cycle;
    end

    // Lane b carries column 4b + t in beat t, or 4b + 3 - t for b of 16 and up.
    if (!rst && maxima_valid) begin
      if (beat >= 4)
        fail("delivery of more than 4 beats");
      else
        for (int b = 0; b < 32; b++) begin
          delivery[(b < 16) ? 4 * b + beat : 4 * b + 3 - beat]      = maxima[b];
          delivered_sum[(b < 16) ? 4 * b + beat : 4 * b + 3 - beat] = neighbours[b];
        end
      beat++;
      if (beat == 4 && pending.size() == 0)
        fail("maxima_valid without an open road");
      else if (beat == 4) begin
        road  = pending.pop_front();
        wrong = 0;
        for (int k = 0; k < 128; k++) begin
          column = expect_list[128 * road + k];
          if (delivery[k] !== column) begin
            wrong++;
            if (wrong <= 3)
              fail($sformatf("road %0d column %0d: count %0d bin %0d, expected %0d %0d",
                             road, k, delivery[k].count, delivery[k].bin, column.count, column.bin));
          end
        end

        // neighbour sums against the delivered counts
        for (int k = 0; k < 128; k++) begin
          logic [7:0] sum;
          sum = ((k > 0) ? 8'(delivery[k-1].count) : 8'd0) + ((k < 127) ? 8'(delivery[k+1].count) : 8'd0);
          if (delivered_sum[k] !== sum) begin
            wrong++;
            if (wrong <= 3)
              fail($sformatf("road %0d column %0d: neighbour sum %0d, expected %0d",
                             road, k, delivered_sum[k], sum));
          end
        end
        delivered++;
      end
      held       = maxima;
      held_valid = 1'b1;
    end else begin
      if (!rst && beat != 0 && beat != 4)
        fail($sformatf("delivery of %0d beats", beat));
      beat = 0;
      if (!rst && held_valid && maxima !== held)
        fail("maxima changed between deliveries");
    end
  end

  // ==========================================================================
  // Driver
  // ==========================================================================
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // A road start waits for the maxima of the road two before it.
  task automatic start_road(int road);
    while (pending.size() >= 2)
      @(negedge clk);
    road_start = 1'b1;
    pending.push_back(road);
    started++;
    @(negedge clk);
    road_start = 1'b0;
  endtask

  task automatic end_road();
    road_end = 1'b1;
    @(negedge clk);
    road_end = 1'b0;
  endtask

  task automatic send_hits(int road, int first, int last, int gap);
    for (int i = first; i < last; i++) begin
      if (gap > 0)
        idle($urandom_range(gap));
      hit_valid = 1'b1;
      hit       = hit_list[road_first[road] + i];
      while (!hit_ready)
        @(negedge clk);
      @(negedge clk);
      hit_valid = 1'b0;
      hit       = '0;
    end
  endtask

  task automatic run_road(int road, int gap, int end_gap);
    start_road(road);
    send_hits(road, 0, road_size[road], gap);
    idle(end_gap);
    end_road();
  endtask

  task automatic wait_drained();
    while (pending.size() != 0)
      @(negedge clk);
  endtask

  // Release reset with a road start and a hit offered in the first cycle,
  // and count the cycles to ready.
  task automatic release_with_start(int road);
    int wait_cycles = 0;

    rst        = 1'b0;
    road_start = 1'b1;
    hit_valid  = road_size[road] > 0;
    hit        = hit_list[road_first[road]];
    pending.push_back(road);
    started++;
    @(negedge clk);
    road_start = 1'b0;
    while (!ready) begin
      wait_cycles++;
      @(negedge clk);
    end
    if (wait_cycles < 128)
      fail($sformatf("ready after %0d cycles", wait_cycles));
    if (hit_valid) begin
      while (!hit_ready)
        @(negedge clk);
      @(negedge clk);
      hit_valid = 1'b0;
      hit       = '0;
    end
  endtask

  task automatic reset_now(int cycles);
    rst        = 1'b1;
    hit_valid  = 1'b0;
    road_start = 1'b0;
    road_end   = 1'b0;
    started   -= pending.size();
    pending.delete();
    held_valid = 1'b0;
    idle(cycles);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string path;
    int    big;

    // an edge on rst, so that the asynchronous resets act in four-state runs
    #1 rst = 1'b1;

    if (!$value$plusargs("roads=%s", path))
      $fatal(1, "no +roads=FILE given");
    load(path);

    // The reset and tag cases repeat a road over its own stale words, so its
    // counts must stay far from saturation for a leak to show.
    big = -1;
    for (int r = 0; r < road_total; r++)
      if (road_size[r] >= 16 && peak_count(r) < 60 && (big < 0 || road_size[r] > road_size[big]))
        big = r;
    if (big < 0)
      $fatal(1, "no road with 16 hits and unsaturated counts for the reset cases");
    $display("road %0d with %0d hits repeats in the reset and tag cases", big, road_size[big]);

    // reset, first-cycle access, reset during votes, then the same road
    idle(4);
    release_with_start(big);
    send_hits(big, 1, road_size[big] / 2, 0);
    idle(3);
    reset_now(5);
    release_with_start(big);
    send_hits(big, 1, road_size[big], 0);
    end_road();
    wait_drained();
    $display("%0d: reset cases done, %0d roads delivered", cycle, delivered);

    // every road, at full rate and with gaps, some back to back
    for (int r = 0; r < road_total; r++)
      case (r % 4)
        0: run_road(r, 0, 0);
        1: run_road(r, 12, $urandom_range(6));
        2: begin run_road(r, 0, 0); wait_drained(); idle($urandom_range(30)); end
        default: run_road(r, 3, 0);
      endcase
    wait_drained();
    $display("%0d: %0d roads delivered", cycle, delivered);

    // tag wrap, one road repeated 256 roads later over its own stale words
    run_road(big, 0, 0);
    for (int r = 0; r < 255; r++)
      run_road(empty_road, 0, 0);
    run_road(big, 0, 0);
    wait_drained();
    $display("%0d: tag wrap done, %0d roads delivered", cycle, delivered);

    // reset while a road drains, then a full pass at full rate
    run_road(big, 0, 0);
    idle(6);
    reset_now(3);
    release_with_start(0);
    send_hits(0, 1, road_size[0], 0);
    end_road();
    for (int r = 1; r < road_total; r++)
      run_road(r, 0, 0);
    wait_drained();
    idle(20);

    if (delivered != started)
      fail($sformatf("%0d roads started, %0d delivered", started, delivered));
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors, %0d roads delivered", errors, delivered);
    $display("PASS: %0d roads delivered in %0d cycles", delivered, cycle);
    $finish;
  end

endmodule
