// ----------------------------------------------------------------------------
// station_engine.sv  Hit calibration, voting and refit for one station
// ----------------------------------------------------------------------------
module station_engine (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   hit_valid,
  input  smt_pkg::hit_word_t     hit,
  input  logic                   link_lost,
  input  logic [11:0]            xing_free,
  input  logic                   xing_tick,
  input  logic                   seed_valid,
  input  smt_pkg::seed_station_t seed_station,
  input  smt_pkg::seed_geom_t    seed_geom,
  input  logic [11:0]            muon_crossing,
  input  logic [11:0]            stamp_free,
  input  smt_pkg::engine_regs_t  regs,
  input  logic                   table_we,
  input  logic                   table_re,
  input  logic [2:0]             table_select,   // 0 t0, 1 position, 2 r(t), 3 mask, 4 occupancy, 5 status
  input  logic [9:0]             table_address,
  input  logic [35:0]            table_data,
  output logic                   table_done,
  output logic [35:0]            table_rdata,
  output logic                   segment_valid,
  output smt_pkg::segment_t      segment,
  output logic                   hit_dropped,
  output logic                   road_overflowed
);
  logic                          raster_ready;
  logic                          refit_start_ready, refit_end_ready;
  logic                          road_start, road_end, road_overflow, road_usable;
  logic                          road_hit_valid, road_hit_ready;
  smt_pkg::road_hit_t            road_hit;
  logic                          maxima_valid;
  smt_pkg::column_max_t [31:0]   maxima;
  logic [31:0][7:0]              neighbours;

  // ---- reset copies ---------------------------------------------------------
  // The calibration and refit units take the reset from kept registers of
  // their own, released in the same cycle as the copies inside the
  // rasterizer.
  logic calib_rst, refit_rst;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) calib_rst <= 1'b1;
    else     calib_rst <= 1'b0;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) refit_rst <= 1'b1;
    else     refit_rst <= 1'b0;

  // The occupancy unit samples its reset as data, so it has a copy of its own.
  logic occupancy_rst;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) occupancy_rst <= 1'b1;
    else     occupancy_rst <= 1'b0;

  // ---- input stage ----------------------------------------------------------
  // The hit, link state, crossing count and seed inputs are registered on
  // entry, all in the same cycle, so the engine sees the same sequence one
  // cycle later and the wires from the shared sources to the three engines
  // are flop to flop hops. The registers and the table bus have stages of
  // their own.
  //
  // The stages are kept. Synthesis otherwise merges the equal stages of the
  // three engines, and the seed queue logic behind them, into one copy that
  // all three stations share.
  logic                   in_hit_valid, in_link_lost, in_seed_valid, in_xing_tick;
  smt_pkg::hit_word_t     in_hit;
  logic [11:0]            in_xing_free, in_muon_crossing, in_stamp_free;
  smt_pkg::seed_station_t in_seed_station;
  smt_pkg::seed_geom_t    in_seed_geom;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_hit_valid  <= 1'b0;
      in_seed_valid <= 1'b0;
    end else begin
      in_hit_valid  <= hit_valid;
      in_seed_valid <= seed_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    in_hit           <= hit;
    in_link_lost     <= link_lost;
    in_xing_free     <= xing_free;
    in_xing_tick     <= xing_tick;
    in_seed_station  <= seed_station;
    in_seed_geom     <= seed_geom;
    in_muon_crossing <= muon_crossing;
    in_stamp_free    <= stamp_free;
  end

  // ---- table access ---------------------------------------------------------
  // The table bus is registered on entry, because the table port is placed
  // apart from the three engines.
  logic        access_we, access_re;
  logic [2:0]  access_select;
  logic [9:0]  access_address;
  logic [35:0] access_data;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      access_we <= 1'b0;
      access_re <= 1'b0;
    end else begin
      access_we <= table_we;
      access_re <= table_re;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    access_select  <= table_select;
    access_address <= table_address;
    access_data    <= table_data;
  end

  // ---- count pulses ---------------------------------------------------------
  logic calib_dropped, lost_dropped;

  always_ff @(posedge clk or posedge rst)
    if (rst) lost_dropped <= 1'b0;
    else     lost_dropped <= in_hit_valid && in_link_lost;

  assign hit_dropped     = calib_dropped || lost_dropped;
  assign road_overflowed = road_end && road_overflow;

  // ---- table reads ----------------------------------------------------------
  logic        calib_done, occupancy_done;
  logic [35:0] calib_rdata;
  logic [31:0] occupancy_rdata;

  assign table_done  = calib_done || occupancy_done;
  assign table_rdata = occupancy_done ? 36'(occupancy_rdata) : calib_rdata;

  // ---- calibration and matching ---------------------------------------------
  // Words from a lost link are not written into the history, because the
  // receiver may pass partial words while it realigns.
  hit_calib calibration (
    .clk,
    .rst            (calib_rst),
    .hit_valid      (in_hit_valid && !in_link_lost),
    .hit_layer      (in_hit.layer),
    .hit_tube       (in_hit.tube),
    .hit_crossing   (in_hit.crossing),
    .hit_fine       (in_hit.fine),
    .xing_free      (in_xing_free),
    .seed_valid     (in_seed_valid),
    .seed_station   (in_seed_station),
    .seed_cos       (in_seed_geom.cos),
    .seed_sin       (in_seed_geom.sin),
    .muon_crossing  (in_muon_crossing),
    .stamp_free     (in_stamp_free),
    .orbit          (regs.orbit),
    .window_pre     (regs.window_pre),
    .window_post    (regs.window_post),
    .road_width     (regs.road_width),
    .road_y         (regs.road_y),
    .table_we       (access_we && !access_select[2]),
    .table_re       (access_re && !access_select[2]),
    .table_select   (access_select[1:0]),
    .table_address  (access_address),
    .table_data     (access_data),
    .table_done     (calib_done),
    .table_rdata    (calib_rdata),
    .hit_dropped    (calib_dropped),
    .start_ready    (raster_ready && refit_start_ready),
    .end_ready      (refit_end_ready),
    .road_start,
    .road_hit_valid,
    .road_hit,
    .road_hit_ready,
    .road_end,
    .road_overflow,
    .road_usable
  );

  // ---- tube occupancy -------------------------------------------------------
  // Counts exactly the words that the calibration writes into its history.
  tube_occupancy occupancy (
    .clk,
    .rst          (occupancy_rst),
    .hit_valid    (in_hit_valid && !in_link_lost && in_hit.tube < 7'd72),
    .hit_entry    ({in_hit.layer, in_hit.tube}),
    .xing_tick    (in_xing_tick),
    .orbit        (regs.orbit),
    .interval     (regs.occupancy_interval),
    .read         (access_re && access_select[2]),
    .read_status  (access_select[0]),
    .read_address (access_address),
    .read_done    (occupancy_done),
    .read_data    (occupancy_rdata)
  );

  // ---- voting ---------------------------------------------------------------
  rasterizer voting (
    .clk, .rst,
    .ready        (raster_ready),
    .road_start,
    .hit_valid    (road_hit_valid),
    .hit          (road_hit),
    .hit_ready    (road_hit_ready),
    .road_end,
    .maxima_valid,
    .maxima,
    .neighbours
  );

  // ---- peak and refit -------------------------------------------------------
  peak_refit refit (
    .clk,
    .rst           (refit_rst),
    .road_start,
    .hit_valid     (road_hit_valid && road_hit_ready),
    .hit           (road_hit),
    .road_end,
    .road_overflow,
    .road_usable,
    .start_ready   (refit_start_ready),
    .end_ready     (refit_end_ready),
    .maxima_valid,
    .maxima,
    .neighbours,
    .peak_min      (regs.peak_min),
    .fit_window    (regs.fit_window),
    .segment_valid,
    .segment
  );

endmodule
