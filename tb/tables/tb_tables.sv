// ----------------------------------------------------------------------------
// tb_tables.sv  Unit testbench of the table port and table users
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_tables;
  import smt_pkg::*;

  localparam int ACCESS_LIMIT  = 13;     // engine cycles from local_valid to local_done
  localparam int TRAFFIC_SEEDS = 80;
  localparam int SEED_SPACING  = 400;    // engine cycles, 200 crossings
  localparam int BUSY_TUBE     = 20;
  localparam int ROAD_TUBE     = 40;
  localparam logic [18:0] ROAD_X = 19'd192000;

  // ==========================================================================
  // Clock, reset and registers
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  int          cycle = 0;
  logic [11:0] xing_free;

  always @(posedge clk) cycle <= cycle + 1;
  assign xing_free = 12'(cycle / 2);

  engine_regs_t      regs;
  combination_regs_t combination_regs;

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic             local_valid = 1'b0;
  logic             local_write = 1'b0;
  logic [15:0]      local_address = '0;
  logic [31:0]      local_wdata = '0;
  logic             local_done;
  logic [31:0]      local_rdata;

  logic [2:0]       station_we, station_re, station_done;
  logic [2:0]       station_select;
  logic [9:0]       station_address;
  logic [35:0]      station_data;
  logic [2:0][35:0] station_rdata;
  logic             geometry_we, geometry_re, geometry_done;
  logic [9:0]       geometry_address;
  logic [73:0]      geometry_data, geometry_rdata;
  logic             momentum_we, momentum_re, momentum_done;
  logic [11:0]      momentum_address, momentum_data, momentum_rdata;

  table_port tables (
    .clk, .rst,
    .local_valid, .local_write, .local_address, .local_wdata, .local_done, .local_rdata,
    .station_we, .station_re, .station_select, .station_address, .station_data,
    .station_done, .station_rdata,
    .geometry_we, .geometry_re, .geometry_address, .geometry_data, .geometry_done, .geometry_rdata,
    .momentum_we, .momentum_re, .momentum_address, .momentum_data, .momentum_done, .momentum_rdata
  );

  logic             seed_valid = 1'b0;
  seed_t            seed = '0;
  logic             geometry_valid;
  seed_t            geometry_seed;
  seed_geom_t [2:0] geometry;

  seed_geometry seed_lookup (
    .clk, .rst,
    .seed_valid_in  (seed_valid),
    .seed_in        (seed),
    .seed_valid_out (geometry_valid),
    .seed_out       (geometry_seed),
    .geom_out       (geometry),
    .table_we       (geometry_we),
    .table_re       (geometry_re),
    .table_address  (geometry_address),
    .table_data     (geometry_data),
    .table_done     (geometry_done),
    .table_rdata    (geometry_rdata)
  );

  logic [2:0]     hit_valid = '0;
  hit_word_t      hit [3];
  logic [2:0]     link_lost = '0;
  logic [2:0]     segment_valid, hit_dropped, road_overflowed;
  segment_t [2:0] segment;

  logic           candidate_valid;
  candidate_t     candidate;

  combination combine (
    .clk, .rst,
    .regs            (combination_regs),
    .seed_valid      (geometry_valid),
    .seed            (geometry_seed),
    .seed_geom       (geometry),
    .segment_valid, .segment, .link_lost,
    .table_write     (momentum_we),
    .table_re        (momentum_re),
    .table_address   (momentum_address),
    .table_data      (momentum_data),
    .table_done      (momentum_done),
    .table_rdata     (momentum_rdata),
    .candidate_valid, .candidate
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // ---- table writes expected by the host ------------------------------------
  // Every strobe that writes a table must carry a whole entry that the host has
  // finished, at the address and in the unit that the host addressed.
  typedef enum {TARGET_NONE, TARGET_STATION, TARGET_GEOMETRY, TARGET_MOMENTUM} target_t;

  target_t     expect_target = TARGET_NONE;
  int          expect_station;
  logic [2:0]  expect_select;
  logic [11:0] expect_address;
  logic [73:0] expect_entry;
  int          strobes_seen;

  always @(negedge clk) begin
    for (int n = 0; n < 3; n++) begin
      if (station_we[n]) begin
        strobes_seen++;
        if (expect_target != TARGET_STATION || expect_station != n || expect_select != station_select
            || expect_address[9:0] != station_address || expect_entry[35:0] != station_data)
          fail($sformatf("station %0d write of table %0d entry %0d with %09h, not expected", n,
                         station_select, station_address, station_data));
      end
    end
    if (geometry_we) begin
      strobes_seen++;
      if (expect_target != TARGET_GEOMETRY || expect_address[9:0] != geometry_address
          || expect_entry != geometry_data)
        fail($sformatf("geometry write of entry %0d with %019h, not expected", geometry_address, geometry_data));
    end
    if (momentum_we) begin
      strobes_seen++;
      if (expect_target != TARGET_MOMENTUM || expect_address != momentum_address
          || expect_entry[11:0] != momentum_data)
        fail($sformatf("momentum write of entry %0d with %03h, not expected", momentum_address, momentum_data));
    end
  end

  // ---- engine counts --------------------------------------------------------
  int drops_sent [3];
  int drops_seen [3];
  int overflows_seen [3];
  int overflow_segments [3];
  int segments_seen [3];
  int candidates_seen;
  logic [7:0] overflow_flags [3];

  always @(negedge clk) begin
    if (!rst) begin
      for (int n = 0; n < 3; n++) begin
        if (hit_dropped[n]) drops_seen[n]++;
        if (road_overflowed[n]) overflows_seen[n]++;
        if (segment_valid[n]) begin
          segments_seen[n]++;
          if (segment[n].overflow) overflow_segments[n]++;
          overflow_flags[n] = {overflow_flags[n][6:0], segment[n].overflow};
        end
      end
      if (candidate_valid) candidates_seen++;
    end
  end

  // ==========================================================================
  // Station engines and their lookup checks
  // ==========================================================================
  // The models follow the writes that reach each RAM. A lookup must return the
  // model entry as it is after the writes of its own read edge, which holds
  // only if the matcher takes the written word on a port collision.
  int collisions [3];
  int table_collisions [3];   // t0, position, r(t), on a checked lookup that the write changes

  for (genvar n = 0; n < 3; n++) begin : station
    station_engine engine (
      .clk, .rst,
      .hit_valid       (hit_valid[n]),
      .hit             (hit[n]),
      .link_lost       (link_lost[n]),
      .xing_free,
      .xing_tick       (1'b0),
      .seed_valid      (geometry_valid),
      .seed_station    (geometry_seed.station[n]),
      .seed_geom       (geometry[n]),
      .muon_crossing   (geometry_seed.muon_crossing),
      .stamp_free      (geometry_seed.stamp_free),
      .regs,
      .table_we        (station_we[n]),
      .table_re        (station_re[n]),
      .table_select    (station_select),
      .table_address   (station_address),
      .table_data      (station_data),
      .table_done      (station_done[n]),
      .table_rdata     (station_rdata[n]),
      .segment_valid   (segment_valid[n]),
      .segment         (segment[n]),
      .hit_dropped     (hit_dropped[n]),
      .road_overflowed (road_overflowed[n])
    );

    logic [9:0]  t0_model  [1024];
    logic [35:0] pos_model [1024];
    logic [11:0] rt_model  [1024];
    initial begin
      $readmemh("rtl/gen/t0_default.mem", t0_model);
      $readmemh("rtl/gen/pos_default.mem", pos_model);
      $readmemh("rtl/gen/rt_default.mem", rt_model);
    end

    logic        lookup_valid [3];
    logic [9:0]  lookup_t0    [3];
    logic [35:0] lookup_pos   [3];
    logic        radius_valid [3];
    logic [11:0] lookup_rt    [3];

    initial
      for (int s = 0; s < 3; s++) begin
        lookup_valid[s] = 1'b0;
        radius_valid[s] = 1'b0;
      end

    always @(negedge clk) begin
      if (engine.calibration.rst) begin
        for (int s = 0; s < 3; s++) begin
          lookup_valid[s] = 1'b0;
          radius_valid[s] = 1'b0;
        end
      end

      // collisions that change the entry of a checked lookup
      if (engine.calibration.m2_valid && engine.calibration.table_address == engine.calibration.table_read_address) begin
        if (engine.calibration.t0_we && t0_model[engine.calibration.table_address] !== engine.calibration.table_data[9:0])
          table_collisions[0]++;
        if (engine.calibration.pos_we && pos_model[engine.calibration.table_address] !== engine.calibration.table_data)
          table_collisions[1]++;
      end
      if (engine.calibration.m4_valid && engine.calibration.rt_we
          && engine.calibration.table_address == engine.calibration.rt_read_address
          && rt_model[engine.calibration.table_address] !== engine.calibration.table_data[11:0])
        table_collisions[2]++;

      // writes of this cycle
      if (engine.calibration.t0_we)
        t0_model[engine.calibration.table_address] = engine.calibration.table_data[9:0];
      if (engine.calibration.pos_we)
        pos_model[engine.calibration.table_address] = engine.calibration.table_data;
      if (engine.calibration.rt_we)
        rt_model[engine.calibration.table_address] = engine.calibration.table_data[11:0];
      if (engine.calibration.t0_collision || engine.calibration.pos_collision
          || engine.calibration.rt_collision)
        collisions[n]++;

      // reads of this cycle, checked two stages on
      for (int s = 2; s > 0; s--) begin
        lookup_valid[s] = lookup_valid[s-1];
        lookup_t0[s]    = lookup_t0[s-1];
        lookup_pos[s]   = lookup_pos[s-1];
        radius_valid[s] = radius_valid[s-1];
        lookup_rt[s]    = lookup_rt[s-1];
      end
      lookup_valid[0] = engine.calibration.m2_valid;
      lookup_t0[0]    = t0_model[engine.calibration.table_read_address];
      lookup_pos[0]   = pos_model[engine.calibration.table_read_address];
      radius_valid[0] = engine.calibration.m4_valid;
      lookup_rt[0]    = rt_model[engine.calibration.rt_read_address];

      if (engine.calibration.m4_valid && lookup_valid[2]) begin
        if (engine.calibration.m4_t0 !== lookup_t0[2])
          fail($sformatf("station %0d t0 lookup %03h, table holds %03h", n, engine.calibration.m4_t0, lookup_t0[2]));
        if (engine.calibration.m4_pos !== lookup_pos[2])
          fail($sformatf("station %0d position lookup %09h, table holds %09h", n,
                         engine.calibration.m4_pos, lookup_pos[2]));
      end
      if (engine.calibration.m6_valid && radius_valid[2] && engine.calibration.m6_rd !== lookup_rt[2])
        fail($sformatf("station %0d r(t) lookup %03h, table holds %03h", n, engine.calibration.m6_rd, lookup_rt[2]));
      if (engine.calibration.m4_valid != lookup_valid[2])
        fail($sformatf("station %0d lookup pipeline out of step", n));
    end
  end

  // ---- seed geometry and momentum lookups -----------------------------------
  logic [73:0] geometry_model [1024];
  logic [11:0] momentum_model [4096];
  logic        geometry_lookup, momentum_lookup;
  logic [73:0] geometry_expected;
  logic [11:0] momentum_expected;
  int          geometry_lookups, momentum_lookups, geometry_waits, momentum_waits;

  initial begin
    $readmemh("rtl/gen/seed_geom.mem", geometry_model);
    $readmemh("rtl/gen/momentum_default.mem", momentum_model);
    geometry_lookup = 1'b0;
    momentum_lookup = 1'b0;
  end

  always @(negedge clk) begin
    if (geometry_lookup && seed_lookup.entry_valid) begin
      geometry_lookups++;
      if (seed_lookup.entry !== geometry_expected)
        fail($sformatf("geometry lookup %019h, table holds %019h", seed_lookup.entry, geometry_expected));
    end
    if (momentum_lookup && combine.s5_valid && combine.table_word !== momentum_expected)
      fail($sformatf("momentum lookup %03h, table holds %03h", combine.table_word, momentum_expected));

    if (seed_lookup.write_waiting) geometry_waits++;
    if (combine.write_waiting) momentum_waits++;

    if (seed_lookup.write_now) begin
      if (seed_lookup.step[2:0] != '0) fail("geometry written in a lookup cycle");
      geometry_model[seed_lookup.table_address] = seed_lookup.table_data;
    end
    if (combine.write_now) begin
      if (combine.s4_valid) fail("momentum written in a lookup cycle");
      momentum_model[combine.table_address] = combine.table_data;
    end

    geometry_lookup   = seed_lookup.step[2:0] != '0;
    geometry_expected = geometry_model[seed_lookup.address];
    momentum_lookup   = combine.s4_valid;
    momentum_expected = momentum_model[combine.s4_index];
    if (momentum_lookup) momentum_lookups++;
  end

  // ==========================================================================
  // Host side
  // ==========================================================================
  // The host models hold the entries as the host has written them.
  logic [9:0]  host_t0  [3][1024];
  logic [11:0] host_rt  [3][1024];
  logic [35:0] host_pos [3][1024];
  logic [73:0] host_geometry [1024];
  logic [11:0] host_momentum [4096];
  int          slowest_access = 0;
  int          accesses = 0;

  initial begin
    logic [9:0]  t0_file  [1024];
    logic [11:0] rt_file  [1024];
    logic [35:0] pos_file [1024];
    $readmemh("rtl/gen/t0_default.mem", t0_file);
    $readmemh("rtl/gen/rt_default.mem", rt_file);
    $readmemh("rtl/gen/pos_default.mem", pos_file);
    $readmemh("rtl/gen/seed_geom.mem", host_geometry);
    $readmemh("rtl/gen/momentum_default.mem", host_momentum);
    for (int n = 0; n < 3; n++)
      for (int e = 0; e < 1024; e++) begin
        host_t0[n][e]  = t0_file[e];
        host_rt[n][e]  = rt_file[e];
        host_pos[n][e] = pos_file[e];
      end
  end

  // one access on the local bus, from a falling edge
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    strobes_seen  = 0;
    local_valid   = 1'b1;
    local_write   = write;
    local_address = address;
    local_wdata   = data;
    @(negedge clk);
    local_valid = 1'b0;
    waited = 1;
    while (!local_done && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    accesses++;
    if (!local_done) fail($sformatf("no local_done for address %04h", address));
    if (waited > slowest_access) slowest_access = waited;
    if (waited > ACCESS_LIMIT) fail($sformatf("access to %04h took %0d cycles", address, waited));
    rdata = local_rdata;
    @(negedge clk);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input logic strobe);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
    if (strobes_seen != int'(strobe))
      fail($sformatf("write of %04h gave %0d table writes, expected %0d", address, strobes_seen, strobe));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, address, '0, rdata);
    if (strobes_seen != 0) fail($sformatf("read of %04h wrote a table", address));
    if (rdata !== expected) fail($sformatf("read of %04h gave %08h, expected %08h", address, rdata, expected));
  endtask

  function automatic logic [15:0] station_base(input int n);
    return 16'(32'h1000 * (n + 1));
  endfunction

  // ---- writes of whole entries ----------------------------------------------
  task automatic write_t0(input int n, input int e, input logic [9:0] value);
    expect_target = TARGET_STATION; expect_station = n; expect_select = 3'd0;
    expect_address = 12'(e); expect_entry = 74'(value);
    write_word(station_base(n) + 16'(e), {22'h3FFFFF, value}, 1'b1);
    host_t0[n][e] = value;
    expect_target = TARGET_NONE;
  endtask

  task automatic write_rt(input int n, input int t, input logic [11:0] value);
    expect_target = TARGET_STATION; expect_station = n; expect_select = 3'd2;
    expect_address = 12'(t); expect_entry = 74'(value);
    write_word(station_base(n) + 16'h400 + 16'(t), {20'hFFFFF, value}, 1'b1);
    host_rt[n][t] = value;
    expect_target = TARGET_NONE;
  endtask

  task automatic write_pos(input int n, input int e, input logic [18:0] x, input logic [16:0] y);
    expect_target = TARGET_STATION; expect_station = n; expect_select = 3'd1;
    expect_address = 12'(e); expect_entry = 74'({x, y});
    write_word(station_base(n) + 16'h800 + 16'(2 * e), {13'h1FFF, x}, 1'b0);
    write_word(station_base(n) + 16'h800 + 16'(2 * e + 1), {15'h7FFF, y}, 1'b1);
    host_pos[n][e] = {x, y};
    expect_target = TARGET_NONE;
  endtask

  // A timed write waits for a lookup before its last word, so that the table
  // write meets the lookup.
  task automatic wait_for(ref logic condition);
    for (int i = 0; i < 1000 && !condition; i++) @(negedge clk);
  endtask

  task automatic write_geometry(input int m, input logic [73:0] entry, input logic timed = 1'b0);
    expect_target = TARGET_GEOMETRY; expect_address = 12'(m); expect_entry = entry;
    write_word(16'h4000 + 16'(4 * m),     {14'h3FFF, entry[17:0]},  1'b0);
    write_word(16'h4000 + 16'(4 * m + 1), {14'h3FFF, entry[35:18]}, 1'b0);
    write_word(16'h4000 + 16'(4 * m + 2), {14'h3FFF, entry[53:36]}, 1'b0);
    if (timed) wait_for(seed_valid);
    write_word(16'h4000 + 16'(4 * m + 3), {12'hFFF, entry[73:54]},  1'b1);
    host_geometry[m] = entry;
    expect_target = TARGET_NONE;
  endtask

  task automatic write_momentum(input int index, input logic [11:0] value, input logic timed = 1'b0);
    expect_target = TARGET_MOMENTUM; expect_address = 12'(index); expect_entry = 74'(value);
    if (timed) wait_for(combine.s3_valid);
    write_word(16'h5000 + 16'(index), {20'hFFFFF, value}, 1'b1);
    host_momentum[index] = value;
    expect_target = TARGET_NONE;
  endtask

  // ---- reads of every word of an entry --------------------------------------
  task automatic check_station(input int n, input int e);
    read_check(station_base(n) + 16'(e), 32'(host_t0[n][e]));
    read_check(station_base(n) + 16'h400 + 16'(e), 32'(host_rt[n][e]));
    read_check(station_base(n) + 16'h800 + 16'(2 * e), 32'(host_pos[n][e][35:17]));
    read_check(station_base(n) + 16'h800 + 16'(2 * e + 1), 32'(host_pos[n][e][16:0]));
  endtask

  task automatic check_geometry(input int m);
    read_check(16'h4000 + 16'(4 * m),     32'(host_geometry[m][17:0]));
    read_check(16'h4000 + 16'(4 * m + 1), 32'(host_geometry[m][35:18]));
    read_check(16'h4000 + 16'(4 * m + 2), 32'(host_geometry[m][53:36]));
    read_check(16'h4000 + 16'(4 * m + 3), 32'(host_geometry[m][73:54]));
  endtask

  task automatic check_momentum(input int index);
    read_check(16'h5000 + 16'(index), 32'(host_momentum[index]));
  endtask

  // ---- random host traffic --------------------------------------------------
  task automatic random_access();
    int kind, n, layer;
    kind  = $urandom_range(0, 13);
    n     = $urandom_range(0, 2);
    layer = $urandom_range(0, 3);
    case (kind)
      0, 1:      write_t0(n, 128 * layer + BUSY_TUBE, 10'($urandom_range(0, 3)));
      2, 3:      write_pos(n, 128 * layer + BUSY_TUBE, 19'($urandom), 17'($urandom));
      4, 12, 13: write_rt(n, $urandom_range(157, 163), 12'($urandom));
      5:         write_geometry($urandom_range(0, 3), 74'({$urandom, $urandom, $urandom}));
      6:         write_momentum(int'({2'($urandom_range(0, 3)), 3'($urandom_range(0, 7)), 7'd64}), 12'($urandom));
      7:         check_station(n, 128 * layer + BUSY_TUBE);
      8:         check_geometry($urandom_range(0, 3));
      9:         check_momentum(int'({2'($urandom_range(0, 3)), 3'($urandom_range(0, 7)), 7'd64}));
      10:        write_geometry($urandom_range(0, 3), 74'({$urandom, $urandom, $urandom}), 1'b1);
      11:        write_momentum($urandom_range(0, 4095), 12'($urandom), 1'b1);
    endcase
  endtask

  // ==========================================================================
  // Hits and seeds
  // ==========================================================================
  logic [11:0] traffic_crossing = '0;
  logic [2:0]  traffic_stations = '0;
  int          seeds_sent = 0;
  int          road_left = 0;
  int          road_index = 0;
  logic [11:0] road_crossing = '0;

  initial
    for (int n = 0; n < 3; n++) hit[n] = '0;

  // background of busy-tube hits, one in ten on a tube above 71, and the
  // hits of a directed road on station 0 every second cycle
  always @(negedge clk) begin
    for (int n = 0; n < 3; n++) begin
      hit_valid[n] = 1'b0;
      if (!rst && traffic_stations[n] && $urandom_range(0, 3) == 0) begin
        hit_valid[n]    = 1'b1;
        hit[n].layer    = 3'($urandom_range(0, 3));
        hit[n].tube     = ($urandom_range(0, 9) == 0) ? 7'($urandom_range(72, 127)) : 7'(BUSY_TUBE);
        hit[n].crossing = traffic_crossing + 12'd5;
        hit[n].fine     = 5'($urandom_range(0, 3));
        hit[n].width    = 5'($urandom);
        if (hit[n].tube >= 7'd72 || link_lost[n]) drops_sent[n]++;
      end
    end
    if (road_left != 0 && cycle % 2 == 0) begin
      hit_valid[0]    = 1'b1;
      hit[0].layer    = 3'(road_index % 8);
      hit[0].tube     = 7'(ROAD_TUBE);
      hit[0].crossing = road_crossing;
      hit[0].fine     = 5'(road_index % 32);
      hit[0].width    = '0;
      road_index++;
      road_left--;
    end
  end

  task automatic send_seed(input logic [2:0] valid, input logic [18:0] xs, input logic [11:0] mc,
                           input logic random_slope);
    seed.id              = 8'(seeds_sent);
    seed.region          = 3'($urandom_range(0, 7));
    seed.stamp           = xing_free;
    seed.muon_crossing   = mc;
    seed.stamp_free      = xing_free;
    seed.counter_invalid = 1'b0;
    for (int n = 0; n < 3; n++) begin
      seed.station[n].valid = valid[n];
      seed.station[n].xs    = xs;
      seed.station[n].zero  = 1'b0;
      seed.station[n].slope = random_slope ? 11'($signed($urandom_range(0, 6)) - 3) : 11'sd0;
    end
    seed_valid = 1'b1;
    @(negedge clk);
    seed_valid = 1'b0;
    seeds_sent++;
  endtask

  // one road on station 0 with a given number of matched hits
  task automatic road_hits(input int count, input logic [11:0] mc);
    road_crossing = mc + 12'd5;
    road_index    = 0;
    road_left     = count;
    wait (road_left == 0);
    @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int checked_drops [3];

    regs.orbit       = 12'd3564;
    regs.window_pre  = 8'd32;
    regs.window_post = 9'd160;
    regs.road_width  = 16'd5760;
    regs.peak_min    = 7'd3;
    regs.fit_window  = 9'd160;
    regs.occupancy_interval = 24'd11223;
    for (int l = 0; l < 8; l++)
      regs.road_y[l] = (l <= 3) ? 17'(-(16000 + (3 - l) * 4157)) : 17'(16000 + (l - 4) * 4157);
    combination_regs.z0    = {21'd320000, 21'd240000, 21'd160000};
    combination_regs.shift = {4'd7, 4'd9, 4'd10, 4'd9};

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // ---- every window, idle engines -----------------------------------------
    for (int n = 0; n < 3; n++) begin
      for (int e = 0; e < 1024; e += 97) check_station(n, e);
      write_t0(n, 0, 10'h3FF);
      write_t0(n, 1023, 10'(n + 1));
      write_rt(n, 0, 12'hFFF);
      write_rt(n, 1023, 12'(n + 7));
      write_pos(n, 0, 19'h7FFFF, 17'h10000);
      write_pos(n, 1023, 19'(n * 1000 + 3), 17'h0FFFF);
      for (int e = 0; e < 1024; e += 341) begin
        write_t0(n, e, 10'($urandom));
        write_rt(n, e, 12'($urandom));
        write_pos(n, e, 19'($urandom), 17'($urandom));
      end
      check_station(n, 0);
      check_station(n, 1023);
      for (int e = 0; e < 1024; e += 341) check_station(n, e);
    end
    for (int m = 0; m < 1024; m += 73) check_geometry(m);
    write_geometry(0, {20'hFFFFF, 18'h3FFFF, 18'h20000, 18'h1});
    write_geometry(1023, 74'({$urandom, $urandom, $urandom}));
    check_geometry(0);
    check_geometry(1023);
    for (int i = 0; i < 4096; i += 511) check_momentum(i);
    write_momentum(0, 12'hFFF);
    write_momentum(4095, 12'h5A5);
    check_momentum(0);
    check_momentum(4095);

    // staged words leave the entry as it was
    expect_target = TARGET_NONE;
    write_word(station_base(1) + 16'h800 + 16'(2 * 5), 32'h12345, 1'b0);
    check_station(1, 5);
    write_word(16'h4000 + 16'(4 * 9), 32'h1, 1'b0);
    write_word(16'h4000 + 16'(4 * 9 + 1), 32'h2, 1'b0);
    write_word(16'h4000 + 16'(4 * 9 + 2), 32'h3, 1'b0);
    check_geometry(9);
    write_pos(1, 5, 19'h12345, 17'h1ABCD);
    check_station(1, 5);
    write_geometry(9, {20'h4, 18'h3, 18'h2, 18'h1});
    check_geometry(9);

    // addresses outside the windows
    read_check(16'h0000, '0);
    read_check(16'h0FFF, '0);
    read_check(16'hFFFF, '0);
    write_word(16'h0FFF, 32'hFFFFFFFF, 1'b0);

    // masks, occupancy and status, the last two read only and empty without ticks
    for (int n = 0; n < 3; n++) begin
      expect_target = TARGET_STATION; expect_station = n; expect_select = 3'd3;
      expect_address = 12'(16 * 7 + 8); expect_entry = 74'h5A;
      write_word(16'h6E00 + 16'(128 * n + 16 * 7 + 8), 32'hFFFF_FF5A, 1'b1);
      expect_address = 12'(16 * 7 + 8); expect_entry = 74'(8'h80 + n);
      write_word(16'h6E00 + 16'(128 * n + 16 * 7 + 8), 32'(8'h80 + n), 1'b1);
      expect_target = TARGET_NONE;
      read_check(16'h6E00 + 16'(128 * n + 16 * 7 + 8), 32'(8'h80 + n));
      read_check(16'h6E00 + 16'(128 * n), '0);
      read_check(16'h6C00 + 16'(n), 32'h0200_0000);
      read_check(16'h6000 + 16'(1024 * n + 128 * 3 + 17), '0);
      write_word(16'h6000 + 16'(1024 * n + 5), 32'hFFFFFFFF, 1'b0);
      write_word(16'h6C00 + 16'(n), 32'hFFFFFFFF, 1'b0);
    end
    read_check(16'h6C03, '0);
    read_check(16'h6F80, '0);
    write_word(16'h6C03, 32'hFFFFFFFF, 1'b0);
    write_word(16'h6F80, 32'hFFFFFFFF, 1'b0);
    for (int n = 0; n < 3; n++) begin
      expect_target = TARGET_STATION; expect_station = n; expect_select = 3'd3;
      expect_address = 12'(16 * 7 + 8); expect_entry = '0;
      write_word(16'h6E00 + 16'(128 * n + 16 * 7 + 8), '0, 1'b1);
    end
    expect_target = TARGET_NONE;

    // ---- engine reset, then an access in the first cycle after it -------------
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    check_station(2, 1023);
    write_t0(0, 7, 10'h155);
    check_station(0, 7);
    check_geometry(0);
    check_momentum(4095);

    // ---- known entries for the directed roads and the busy tube ---------------
    for (int layer = 0; layer < 8; layer++) begin
      write_t0(0, 128 * layer + ROAD_TUBE, 10'd0);
      write_pos(0, 128 * layer + ROAD_TUBE, ROAD_X, 17'(regs.road_y[layer]));
    end
    for (int n = 0; n < 3; n++)
      for (int layer = 0; layer < 4; layer++) begin
        write_t0(n, 128 * layer + BUSY_TUBE, 10'd0);
        write_pos(n, 128 * layer + BUSY_TUBE, ROAD_X + 19'(2000 * n), 17'd0);
      end
    for (int m = 0; m < 4; m++) check_geometry(m);
    repeat (200) @(negedge clk);

    // ---- writes while the engines use the tables -----------------------------
    checked_drops = drops_sent;
    fork
      begin
        traffic_stations = 3'b111;
        for (int s = 0; s < TRAFFIC_SEEDS; s++) begin
          traffic_crossing = 12'($urandom_range(0, 3563));
          send_seed(3'b111, ROAD_X, traffic_crossing, 1'b1);
          if (s == 10) link_lost[2] = 1'b1;
          if (s == 12) link_lost[2] = 1'b0;
          // quasi-static registers change in one cycle
          if (s % 5 == 4) begin
            regs.road_width  = (regs.road_width == 16'd5760) ? 16'd6400 : 16'd5760;
            regs.window_post = (regs.window_post == 9'd160) ? 9'd150 : 9'd160;
            combination_regs.z0[1] = combination_regs.z0[1] ^ 21'h100;
          end
          repeat (SEED_SPACING - 1) @(negedge clk);
        end
        traffic_stations = '0;
      end
      begin
        repeat (50) @(negedge clk);
        while (seeds_sent < TRAFFIC_SEEDS) random_access();
      end
    join
    regs.road_width  = 16'd5760;
    regs.window_post = 9'd160;
    repeat (1200) @(negedge clk);

    for (int n = 0; n < 3; n++)
      for (int layer = 0; layer < 4; layer++) check_station(n, 128 * layer + BUSY_TUBE);
    for (int m = 0; m < 4; m++) check_geometry(m);

    // ---- count pulses ---------------------------------------------------------
    for (int n = 0; n < 3; n++) begin
      if (drops_seen[n] != drops_sent[n] || drops_sent[n] - checked_drops[n] < 50)
        fail($sformatf("station %0d: %0d drop pulses for %0d dropped hits", n, drops_seen[n], drops_sent[n]));
      if (overflows_seen[n] != overflow_segments[n])
        fail($sformatf("station %0d: %0d overflow pulses for %0d overflow segments", n,
                       overflows_seen[n], overflow_segments[n]));
      overflows_seen[n] = 0;
      overflow_flags[n] = '0;
    end

    // 48, 49 and 56 matched hits on station 0, none on station 1
    for (int r = 0; r < 3; r++) begin
      logic [11:0] mc;
      mc = 12'(100 + 600 * r);
      send_seed(3'b011, ROAD_X, mc, 1'b0);
      road_hits(r == 0 ? 48 : (r == 1 ? 49 : 56), mc);
      repeat (SEED_SPACING) @(negedge clk);
    end
    repeat (1200) @(negedge clk);

    if (overflows_seen[0] != 2 || overflows_seen[1] != 0 || overflows_seen[2] != 0)
      fail($sformatf("overflow pulses %0d %0d %0d, expected 2 0 0", overflows_seen[0], overflows_seen[1],
                     overflows_seen[2]));
    if (overflow_flags[0][2:0] != 3'b011 || overflow_flags[1][2:0] != 3'b000)
      fail("segment overflow flags of the directed roads differ from 0 1 1");
    for (int n = 0; n < 3; n++)
      if (segments_seen[n] != seeds_sent)
        fail($sformatf("station %0d: %0d segments for %0d seeds", n, segments_seen[n], seeds_sent));
    if (candidates_seen != seeds_sent)
      fail($sformatf("%0d candidates for %0d seeds", candidates_seen, seeds_sent));

    // 56 road hits with the road tube masked on layers 0 to 3 leave 28 matched,
    // so the road does not overflow
    expect_target = TARGET_STATION; expect_station = 0; expect_select = 3'd3;
    expect_entry = 74'h1;
    for (int layer = 0; layer < 4; layer++) begin
      expect_address = 12'(16 * layer + ROAD_TUBE / 8);
      write_word(16'h6E00 + 16'(16 * layer + ROAD_TUBE / 8), 32'h1, 1'b1);
    end
    expect_target = TARGET_NONE;
    overflow_flags[0] = '0;
    send_seed(3'b001, ROAD_X, 12'd2000, 1'b0);
    road_hits(56, 12'd2000);
    repeat (SEED_SPACING + 1200) @(negedge clk);
    if (overflow_flags[0][0] != 1'b0 || overflows_seen[0] != 2)
      fail("a road of 56 hits with half of them masked overflowed");

    // ---- coverage of the checks -----------------------------------------------
    if (table_collisions[0] == 0 || table_collisions[1] == 0 || table_collisions[2] == 0)
      fail($sformatf("port collisions %0d %0d %0d on the t0, position and r(t) tables, one of them none",
                     table_collisions[0], table_collisions[1], table_collisions[2]));
    if (geometry_waits == 0 || momentum_waits == 0) fail("no write waited for a lookup");
    if (geometry_lookups == 0 || momentum_lookups == 0) fail("no geometry or momentum lookup");

    $display("accesses %0d, slowest %0d cycles, collisions %0d %0d %0d (changing %0d %0d %0d), waits %0d %0d, drops %0d %0d %0d",
             accesses, slowest_access, collisions[0], collisions[1], collisions[2],
             table_collisions[0], table_collisions[1], table_collisions[2], geometry_waits,
             momentum_waits, drops_seen[0], drops_seen[1], drops_seen[2]);
    if (errors != 0) begin
      $display("FAIL tb_tables: %0d errors", errors);
      $fatal(1, "tb_tables failed");
    end
    $display("PASS tb_tables");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_tables: time-out");
    $fatal(1, "time-out");
  end

endmodule
