// ----------------------------------------------------------------------------
// station_engine_tb.sv  Whole station engine against model segments
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module station_engine_tb;
  localparam int MAX_EVENTS = 40000;
  localparam int MAX_ROADS  = 1000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // ---- device under test ----------------------------------------------------
  logic                   hit_valid;
  smt_pkg::hit_word_t     hit;
  logic [11:0]            xing_free;
  logic                   seed_valid;
  smt_pkg::seed_station_t seed_station;
  smt_pkg::seed_geom_t    seed_geom;
  logic [11:0]            muon_crossing, stamp_free;
  smt_pkg::engine_regs_t  regs;
  logic                   segment_valid;
  smt_pkg::segment_t      segment;

  initial begin
    regs.orbit       = 12'd3564;
    regs.window_pre  = 8'd32;
    regs.window_post = 9'd160;
    regs.road_width  = 16'd5760;
    regs.peak_min    = 7'd3;
    regs.fit_window  = 9'd160;
    regs.occupancy_interval = 24'd11223;
    for (int l = 0; l < 8; l++)
      regs.road_y[l] = (l <= 3) ? 17'(-(16000 + (3 - l) * 4157)) : 17'(16000 + (l - 4) * 4157);
  end

  station_engine dut (
    .clk, .rst,
    .hit_valid, .hit, .link_lost(1'b0), .xing_free, .xing_tick(1'b0),
    .seed_valid, .seed_station, .seed_geom, .muon_crossing, .stamp_free,
    .regs,
    .table_we, .table_re(1'b0), .table_select, .table_address, .table_data,
    .table_done(), .table_rdata(),
    .segment_valid, .segment, .hit_dropped(), .road_overflowed()
  );

  logic        table_we = 1'b0;
  logic [1:0]  table_select = '0;
  logic [9:0]  table_address = '0;
  logic [35:0] table_data = '0;

  // ---- stream ---------------------------------------------------------------
  int          events, length, roads;
  int          event_cycle [MAX_EVENTS];
  logic [1:0]  event_kind  [MAX_EVENTS];   // 0 hit, 1 seed, 2 table write
  logic [31:0] event_word  [MAX_EVENTS];
  logic [11:0] event_mc    [MAX_EVENTS];
  logic [17:0] event_cos   [MAX_EVENTS], event_sin [MAX_EVENTS];
  logic [11:0] event_stamp [MAX_EVENTS];
  logic        road_valid    [MAX_ROADS];
  logic        road_over     [MAX_ROADS];
  int          road_length   [MAX_ROADS];
  logic [47:0] road_expected [MAX_ROADS][48];
  logic [59:0] segment_expected [MAX_ROADS];
  int          seed_cycle [MAX_ROADS];

  initial begin
    string path;
    int    file, corrupt;
    if (!$value$plusargs("stream=%s", path)) path = "calib_stream.hex";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    if ($fscanf(file, "%h %h", events, length) != 2 || events > MAX_EVENTS) $fatal(1, "bad header in %s", path);
    for (int e = 0; e < events; e++) begin
      if ($fscanf(file, "%h %h %h %h %h %h %h", event_cycle[e], event_kind[e], event_word[e],
                  event_mc[e], event_cos[e], event_sin[e], event_stamp[e]) != 7)
        $fatal(1, "bad event %0d", e);
    end
    if ($fscanf(file, "%h", roads) != 1 || roads > MAX_ROADS) $fatal(1, "bad road count");
    for (int r = 0; r < roads; r++) begin
      if ($fscanf(file, "%h %h %h", road_valid[r], road_over[r], road_length[r]) != 3) $fatal(1, "bad road %0d", r);
      for (int i = 0; i < road_length[r]; i++)
        if ($fscanf(file, "%h", road_expected[r][i]) != 1) $fatal(1, "short road %0d", r);
    end
    $fclose(file);
    if (!$value$plusargs("segments=%s", path)) path = "segments.hex";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    if ($fscanf(file, "%h", corrupt) != 1 || corrupt != roads) $fatal(1, "segment count differs from %0d", roads);
    for (int r = 0; r < roads; r++)
      if ($fscanf(file, "%h", segment_expected[r]) != 1) $fatal(1, "missing segment %0d", r);
    $fclose(file);
    if ($value$plusargs("corrupt=%d", corrupt) && corrupt < roads)
      segment_expected[corrupt][52] = !segment_expected[corrupt][52];
  end

  // ---- stimulus -------------------------------------------------------------
  int cycle, seeds_given = 0;
  initial begin
    int next;
    hit_valid    = 1'b0;
    hit          = '0;
    seed_valid   = 1'b0;
    seed_station = '0;
    seed_geom    = '0;
    muon_crossing = '0;
    stamp_free   = '0;
    xing_free    = '0;
    cycle        = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    next = 0;
    for (cycle = 0; cycle < length + 4000; cycle++) begin
      hit_valid = 1'b0;
      seed_valid = 1'b0;
      table_we = 1'b0;
      xing_free = 12'(cycle / 2);
      while (next < events && event_cycle[next] == cycle) begin
        if (event_kind[next] == 2'd2) begin
          table_we = 1'b1;
          table_select = event_word[next][11:10];
          table_address = event_word[next][9:0];
          table_data = {event_sin[next], event_cos[next]};
        end else if (event_kind[next] == 2'd1) begin
          seed_valid = 1'b1;
          seed_station = event_word[next];
          seed_geom.cos = event_cos[next];
          seed_geom.sin = event_sin[next];
          seed_cycle[seeds_given++] = cycle;
          muon_crossing = event_mc[next];
          stamp_free = event_stamp[next];
        end else begin
          hit_valid = 1'b1;
          hit = event_word[next];
        end
        next++;
      end
      @(negedge clk);
    end
    $fatal(1, "station_engine_tb: time-out, %0d of %0d segments", received, roads);
  end

  // ---- checker --------------------------------------------------------------
  int received, errors, latest;
  initial begin
    received = 0;
    errors   = 0;
    latest   = 0;
    forever begin
      @(negedge clk);
      if (segment_valid) begin
        if (cycle - seed_cycle[received] > latest) latest = cycle - seed_cycle[received];
        if (received >= roads || segment !== segment_expected[received]) begin
          errors++;
          if (errors <= 10) $display("seed %0d: segment %015h, expected %015h", received, segment,
                                     received < roads ? segment_expected[received] : 60'h0);
        end
        received++;
        if (received == roads) begin
          $display("station_engine_tb: %0d seeds, %0d mismatches, at most %0d cycles from seed to segment",
                   roads, errors, latest);
          if (errors != 0) $fatal(1, "station_engine_tb: FAILED");
          $display("station_engine_tb: PASSED");
          $finish;
        end
      end
    end
  end

endmodule
