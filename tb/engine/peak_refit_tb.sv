// ----------------------------------------------------------------------------
// peak_refit_tb.sv  Peak search and refit against model vectors
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module peak_refit_tb;
  localparam int MAX_ROADS = 2000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // ---- device under test ----------------------------------------------------
  logic                          road_start, hit_valid, road_end;
  smt_pkg::road_hit_t            hit;
  logic                          start_ready, end_ready;
  logic                          maxima_valid;
  smt_pkg::column_max_t [31:0]   maxima;
  logic [31:0][7:0]              neighbours;
  logic                          segment_valid;
  smt_pkg::segment_t             segment;

  peak_refit dut (
    .clk, .rst,
    .road_start, .hit_valid, .hit, .road_end,
    .road_overflow(1'b0), .road_usable(1'b1),
    .start_ready, .end_ready,
    .maxima_valid, .maxima, .neighbours,
    .peak_min(7'd3), .fit_window(9'd160),
    .segment_valid, .segment
  );

  // ---- vectors --------------------------------------------------------------
  int          roads;
  int          hit_count [MAX_ROADS];
  logic [47:0] road_hits [MAX_ROADS][48];
  logic [13:0] road_maxima [MAX_ROADS][128];
  logic [59:0] expected [MAX_ROADS];

  initial begin
    string path;
    int    file, count;
    if (!$value$plusargs("vectors=%s", path)) path = "peak.hex";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    if ($fscanf(file, "%h", roads) != 1 || roads < 1 || roads > MAX_ROADS) $fatal(1, "bad record count in %s", path);
    for (int r = 0; r < roads; r++) begin
      if ($fscanf(file, "%h", count) != 1 || count > 48) $fatal(1, "bad hit count in road %0d", r);
      hit_count[r] = count;
      for (int i = 0; i < count; i++)
        if ($fscanf(file, "%h", road_hits[r][i]) != 1) $fatal(1, "short road %0d", r);
      for (int k = 0; k < 128; k++)
        if ($fscanf(file, "%h", road_maxima[r][k]) != 1) $fatal(1, "short maxima in road %0d", r);
      if ($fscanf(file, "%h", expected[r]) != 1) $fatal(1, "missing segment of road %0d", r);
    end
    $fclose(file);

    // a planted difference must be reported
    if ($value$plusargs("corrupt=%d", count) && count < roads) expected[count][0] = !expected[count][0];
  end

  // ---- road producer --------------------------------------------------------
  int ended;
  int cycle;
  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    road_start = 1'b0;
    hit_valid  = 1'b0;
    road_end   = 1'b0;
    hit        = '0;
    ended      = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    for (int r = 0; r < roads; r++) begin
      while (!start_ready) @(negedge clk);
      road_start = 1'b1;
      @(negedge clk);
      road_start = 1'b0;
      for (int i = 0; i < hit_count[r]; i++) begin
        hit_valid = 1'b1;
        hit = road_hits[r][i];
        @(negedge clk);
        hit_valid = 1'b0;
        repeat (r % 3) @(negedge clk);
      end
      while (!end_ready) @(negedge clk);
      road_end = 1'b1;
      @(negedge clk);
      road_end = 1'b0;
      ended = r + 1;
    end
  end

  // ---- maxima after every road end --------------------------------------------
  // Four beats of one column per bank, lane b with column 4b + t in beat t,
  // or 4b + 3 - t for b of 16 and up, each with the sum of the counts of the
  // columns beside it.
  int maxima_cycle [MAX_ROADS];
  initial begin
    maxima_valid = 1'b0;
    maxima       = '0;
    neighbours   = '0;
    for (int r = 0; r < MAX_ROADS; r++) begin
      while (ended <= r) @(negedge clk);
      repeat (3 + r % 5) @(negedge clk);
      for (int t = 0; t < 4; t++) begin
        for (int b = 0; b < 32; b++) begin
          int k;
          k = (b < 16) ? 4 * b + t : 4 * b + 3 - t;
          maxima[b]     = road_maxima[r][k];
          neighbours[b] = ((k > 0) ? 8'(road_maxima[r][k-1][13:7]) : 8'd0)
                        + ((k < 127) ? 8'(road_maxima[r][k+1][13:7]) : 8'd0);
        end
        maxima_valid = 1'b1;
        @(negedge clk);
      end
      maxima_valid = 1'b0;
      maxima_cycle[r] = cycle;
    end
  end

  // ---- checker --------------------------------------------------------------
  // Latency counts from the end of the last beat, or from the previous
  // segment when the unit was still busy with it.
  int received, errors, worst_full, worst_any, last_segment;
  initial begin
    last_segment = 0;
    received   = 0;
    errors     = 0;
    worst_full = 0;
    worst_any  = 0;
    forever begin
      @(negedge clk);
      if (segment_valid) begin
        int latency;
        latency = cycle - ((maxima_cycle[received] > last_segment) ? maxima_cycle[received] : last_segment);
        last_segment = cycle;
        if (latency > worst_any) worst_any = latency;
        if (hit_count[received] == 48 && latency > worst_full) worst_full = latency;
        if (segment !== expected[received]) begin
          errors++;
          if (errors <= 10)
            $display("road %0d: segment %015h, expected %015h (%0d hits)",
                     received, segment, expected[received], hit_count[received]);
        end
        received++;
        if (received == roads) begin
          $display("peak_refit_tb: %0d roads, %0d mismatches, latency %0d cycles for 48 hits, %0d at most",
                   roads, errors, worst_full, worst_any);
          if (errors != 0) $fatal(1, "peak_refit_tb: FAILED");
          $display("peak_refit_tb: PASSED");
          $finish;
        end
      end
    end
  end

  initial begin
    #50ms;
    $fatal(1, "peak_refit_tb: time-out after %0d of %0d segments", received, roads);
  end

endmodule
