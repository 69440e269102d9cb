// ----------------------------------------------------------------------------
// smt_top.sv  Sector muon trigger board top level
// ----------------------------------------------------------------------------
module smt_top
  import smt_pkg::*;
#(
  // eye search of every link lane, shortened by the testbench
  parameter int DWELL       = 128,
  parameter int TAP_STEP    = 8,
  parameter int MIN_EYE     = 32,
  parameter int INITIAL_TAP = -1,

  // bunch clock supervisor, shortened by the testbench
  parameter int HOLDOVER_WINDOW        = 1024,
  parameter int HOLDOVER_EDGES_LOW     = 320,
  parameter int HOLDOVER_EDGES_HIGH    = 336,
  parameter int HOLDOVER_RELOCK_WAIT   = 2048,
  parameter int HOLDOVER_LOCK_STEADY   = 1024,
  parameter int HOLDOVER_PULL_IN_LIMIT = 90500,

  // lease tick of the register access store, shortened by the testbench
  parameter int LEASE_TICK_LOG2 = 26,

  // flash timeouts and boot holding time, shortened by the testbench
  parameter int FLASH_TIMEOUT_SCALE = 1,
  parameter int HOLD_CYCLES         = 1_250_000_000
) (
  input  logic       osc_125,
  input  logic       bunch_clk,
  input  logic       timing_data,
  input  logic       seed_clk,
  input  logic       seed_data,
  output logic       cand_clk,
  output logic       cand_data,
  input  logic [2:0] hit_clk,
  input  logic [5:0] hit_data,
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       mdc,
  inout  wire        mdio,
  output logic       phy_reset_n,
  output logic [3:0] led,
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso,
  output logic       flash_wp_n,
  output logic       flash_hold_n,
  output logic       program_n
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       bunch_edge_clk, bunch_gear_clk, engine_clk;
  logic [2:0] hit_edge_clk, hit_gear_clk;
  logic       system_clk, system_clk_90, rgmii_rx_clk;
  logic       bunch_rst, engine_rst, system_rst, rgmii_rx_rst;
  logic [2:0] hit_rst;
  logic       bunch_ddr_rst;
  logic [2:0] hit_ddr_rst;

  logic       engine_reset_request, bunch_reset_request, rgmii_reset_request;
  logic       system_reset_request;
  logic [2:0] link_reset_request;
  logic       seed_clock_toggle;
  logic       bunch_locked, bunch_lock_late, seed_clock_present, rgmii_clock_present;
  logic       reference_locked;

  clock_reset #(
    .HOLDOVER_WINDOW        (HOLDOVER_WINDOW),
    .HOLDOVER_EDGES_LOW     (HOLDOVER_EDGES_LOW),
    .HOLDOVER_EDGES_HIGH    (HOLDOVER_EDGES_HIGH),
    .HOLDOVER_RELOCK_WAIT   (HOLDOVER_RELOCK_WAIT),
    .HOLDOVER_LOCK_STEADY   (HOLDOVER_LOCK_STEADY),
    .HOLDOVER_PULL_IN_LIMIT (HOLDOVER_PULL_IN_LIMIT)
  ) clocks (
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
    .engine_reset_request (engine_reset_request),
    .bunch_reset_request  (bunch_reset_request),
    .link_reset_request   (link_reset_request),
    .rgmii_reset_request  (rgmii_reset_request),
    .system_reset_request (system_reset_request),
    .seed_clock_toggle    (seed_clock_toggle),
    .bunch_locked         (bunch_locked),
    .bunch_lock_late      (bunch_lock_late),
    .reference_locked     (reference_locked),
    .hit_clock_present    (),
    .seed_clock_present   (seed_clock_present),
    .rgmii_clock_present  (rgmii_clock_present)
  );

  // ---- system reset copies ---------------------------------------------------
  // The system reset reaches about 5,500 flops across the device, and its
  // release alone took 7.92 ns of the 8 ns system cycle in run 17. Every
  // system unit takes a local copy, set with the reset and released one cycle
  // after it, so the units still leave reset together.
  logic registers_rst, engine_copy_rst, bunch_copy_rst, access_rst;
  logic readout_system_rst, network_rst, board_rst, flash_rst;
  logic identity_done;

  reset_copy registers_reset   (.clk(system_clk), .rst_in(system_rst), .rst(registers_rst));
  reset_copy engine_copy_reset (.clk(system_clk), .rst_in(system_rst), .rst(engine_copy_rst));
  reset_copy bunch_copy_reset  (.clk(system_clk), .rst_in(system_rst), .rst(bunch_copy_rst));
  reset_copy access_reset      (.clk(system_clk), .rst_in(system_rst), .rst(access_rst));
  reset_copy readout_reset     (.clk(system_clk), .rst_in(system_rst), .rst(readout_system_rst));
  reset_copy board_reset       (.clk(system_clk), .rst_in(system_rst), .rst(board_rst));
  reset_copy flash_reset       (.clk(system_clk), .rst_in(system_rst), .rst(flash_rst));

  // The network stays in reset until the identity has been loaded from the
  // flash, so the receiver never answers at the default address first.
  // identity_done is a flop cleared by the system reset, so the OR cannot
  // glitch low.
  reset_copy network_reset     (.clk(system_clk), .rst_in(system_rst || !identity_done), .rst(network_rst));

  // ==========================================================================
  // Registers
  // ==========================================================================

  engine_regs_t      system_engine_regs;
  engine_regs_t      [2:0] station_regs;
  // The readout takes only the orbit length of its copy of the engine fields.
  /* verilator lint_off UNUSEDSIGNAL */
  engine_regs_t      engine_regs;
  /* verilator lint_on UNUSEDSIGNAL */
  combination_regs_t system_combination_regs, combination_regs;
  logic [11:0]       system_seed_latency, seed_latency, bunch_seed_latency;
  logic [8:0]        system_accept_latency, accept_latency;
  logic [11:0]       bunch_orbit;
  logic [3:0]        status_led;
  logic [2:0]        link_aligned;
  logic [2:0]        link_lost, link_lost_status;

  logic              reg_valid, reg_write;
  logic [15:0]       reg_address, check_address;
  logic [31:0]       reg_wdata, reg_rdata;
  logic              check_mapped, check_writable, system_reset_write;
  logic [5:0]        reset_pulse;

  logic [47:0]       board_mac, readout_mac;
  logic [31:0]       board_ip, readout_ip, readout_port;
  logic              phy_reset, mdio_start, mdio_busy;
  logic [31:0]       mdio_command;
  logic [15:0]       mdio_read_data;
  logic              bunch_lost, engines_running;

  logic              timing_aligned, seed_aligned, count_valid, engines_ready, bank_clear;
  logic [11:0]       bunch_pulse;
  logic [1:0]        engine_pulse;
  logic [11:0]       engine_events;
  logic [2:0][4:0]   link_events;
  logic [4:0]        rgmii_events;
  logic [3:0]        system_events;
  logic [7:0][22:0]  lane_eye;
  logic [2:0][1:0]   link_lock_events;
  logic [1:0]        bunch_lock_events;

  // flash unit and image identity
  logic [31:0]       image_word, build_word;
  logic              identity_load;
  logic [47:0]       identity_board_mac, identity_readout_mac;
  logic [31:0]       identity_board_ip, identity_readout_ip, identity_readout_port;
  logic [1:0]        flash_events;
  logic [31:0]       control_rdata, flash_rdata;
  logic              control_mapped, control_writable, flash_mapped, flash_writable;
  logic              response_sent;

  logic              orbit_write;

  control_regs registers (
    .clk                  (system_clk),
    .rst                  (registers_rst),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (control_rdata),
    .check_address        (check_address),
    .check_mapped         (control_mapped),
    .check_writable       (control_writable),
    .system_reset_write   (system_reset_write),
    .orbit_write          (orbit_write),
    .image_word           (image_word),
    .build_word           (build_word),
    .identity_load        (identity_load),
    .identity_board_mac   (identity_board_mac),
    .identity_board_ip    (identity_board_ip),
    .identity_readout_mac (identity_readout_mac),
    .identity_readout_ip  (identity_readout_ip),
    .identity_readout_port(identity_readout_port),
    .bunch_locked         (bunch_locked),
    .bunch_lock_late      (bunch_lock_late),
    .seed_clock_present   (seed_clock_present),
    .rgmii_clock_present  (rgmii_clock_present),
    .reference_locked     (reference_locked),
    .timing_aligned       (timing_aligned),
    .seed_aligned         (seed_aligned),
    .orbit_valid          (count_valid),
    .engines_ready        (engines_ready),
    .bank_clear           (bank_clear),
    .link_aligned         (link_aligned),
    .link_lost            (link_lost_status),
    .domain_reset         ({rgmii_rx_rst, hit_rst, bunch_rst, engine_rst}),
    .lane_eye             (lane_eye),
    .bunch_clk            (bunch_gear_clk),
    .bunch_events         (bunch_pulse),
    .engine_clk           (engine_clk),
    .engine_events        (engine_events),
    .link_clk             (hit_gear_clk),
    .link_events          (link_events),
    .rgmii_clk            (rgmii_rx_clk),
    .rgmii_events         (rgmii_events),
    .system_events        (system_events),
    .flash_events         (flash_events),
    .link_lock_events     (link_lock_events),
    .bunch_lock_events    (bunch_lock_events),
    .reset_pulse          (reset_pulse),
    .engine_reset_request (engine_reset_request),
    .bunch_reset_request  (bunch_reset_request),
    .link_reset_request   (link_reset_request),
    .rgmii_reset_request  (rgmii_reset_request),
    .engine_regs          (system_engine_regs),
    .combination_regs     (system_combination_regs),
    .seed_latency         (system_seed_latency),
    .accept_latency       (system_accept_latency),
    .board_mac            (board_mac),
    .board_ip             (board_ip),
    .readout_mac          (readout_mac),
    .readout_ip           (readout_ip),
    .readout_port         (readout_port),
    .phy_reset            (phy_reset),
    .mdio_start           (mdio_start),
    .mdio_command         (mdio_command),
    .mdio_busy            (mdio_busy),
    .mdio_read_data       (mdio_read_data),
    .bunch_lost           (bunch_lost),
    .engines_running      (engines_running),
    .led                  (status_led)
  );

  // Quasi-static copies
  // Each domain takes its registers as one held bus with an update toggle, so
  // all fields of a register change in the same cycle. The initial values are
  // the reset values of "Board Interface".
  // fields in declaration order, road_y from layer 7 down
  localparam logic [$bits(engine_regs_t)-1:0] ENGINE_REGS_DEFAULT = {
    12'(ORBIT_DEFAULT), 8'd32, 9'd160, 16'd5760,
    17'sd28471, 17'sd24314, 17'sd20157, 17'sd16000,
    -17'sd16000, -17'sd20157, -17'sd24314, -17'sd28471,
    7'd3, 9'd160, 24'd11223
  };
  localparam logic [$bits(combination_regs_t)-1:0] COMBINATION_REGS_DEFAULT = {
    21'd320000, 21'd240000, 21'd160000, 4'd7, 4'd9, 4'd10, 4'd9
  };
  localparam int ENGINE_COPY_BITS = $bits(engine_regs_t) + $bits(combination_regs_t) + 12 + 9;
  localparam logic [ENGINE_COPY_BITS-1:0] ENGINE_COPY_DEFAULT =
    {ENGINE_REGS_DEFAULT, COMBINATION_REGS_DEFAULT, 12'd40, 9'd400};

  // Copies 0 to 2 serve the station engines, each in its own band of the
  // floorplan, and copy 3 the readout and the combination.
  logic [3:0][ENGINE_COPY_BITS-1:0] engine_copies;

  quasi_static #(
    .WIDTH   (ENGINE_COPY_BITS),
    .INITIAL (ENGINE_COPY_DEFAULT),
    .COPIES  (4)
  ) engine_copy (
    .clk      (system_clk),
    .rst      (engine_copy_rst),
    .value    ({system_engine_regs, system_combination_regs, system_seed_latency,
                system_accept_latency}),
    .dest_clk (engine_clk),
    .dest_rst (engine_rst),
    .copy     (engine_copies)
  );

  assign {engine_regs, combination_regs, seed_latency, accept_latency} = engine_copies[3];
  for (genvar n = 0; n < STATIONS; n++) begin : g_station_regs
    assign station_regs[n] = engine_copies[n][ENGINE_COPY_BITS-1 -: $bits(engine_regs_t)];
  end

  // The ORBIT write toggle comes from the control registers.
  logic bunch_orbit_write;

  quasi_static #(
    .WIDTH   (25),
    .INITIAL ({12'(ORBIT_DEFAULT), 12'd40, 1'b0})
  ) bunch_copy (
    .clk      (system_clk),
    .rst      (bunch_copy_rst),
    .value    ({system_engine_regs.orbit, system_seed_latency, orbit_write}),
    .dest_clk (bunch_gear_clk),
    .dest_rst (bunch_rst),
    .copy     ({bunch_orbit, bunch_seed_latency, bunch_orbit_write})
  );

  // Register access
  logic        req_valid, req_last, req_ready;
  logic [7:0]  req_data;
  logic [47:0] req_mac;
  logic [31:0] req_ip;
  logic [15:0] req_port;
  logic        rsp_valid, rsp_last, rsp_ready;
  logic [7:0]  rsp_data;
  logic [15:0] rsp_length, rsp_port;
  logic [47:0] rsp_mac;
  logic [31:0] rsp_ip;
  logic        frame_received, request_dropped;

  logic        local_valid, local_write, local_done;
  logic [15:0] local_address;
  logic [31:0] local_wdata, local_rdata;

  reg_access #(
    .LEASE_TICK_LOG2 (LEASE_TICK_LOG2)
  ) register_access (
    .clk                  (system_clk),
    .rst                  (access_rst),
    .req_valid            (req_valid),
    .req_data             (req_data),
    .req_last             (req_last),
    .req_ready            (req_ready),
    .req_mac              (req_mac),
    .req_ip               (req_ip),
    .req_port             (req_port),
    .rsp_valid            (rsp_valid),
    .rsp_data             (rsp_data),
    .rsp_last             (rsp_last),
    .rsp_ready            (rsp_ready),
    .rsp_length           (rsp_length),
    .rsp_mac              (rsp_mac),
    .rsp_ip               (rsp_ip),
    .rsp_port             (rsp_port),
    .first_frame          (frame_received),
    .request_dropped      (request_dropped),
    .response_sent        (response_sent),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .check_address        (check_address),
    .check_mapped         (check_mapped),
    .check_writable       (check_writable),
    .system_reset_write   (system_reset_write),
    .engine_clk           (engine_clk),
    .engine_rst           (engine_rst),
    .local_valid          (local_valid),
    .local_write          (local_write),
    .local_address        (local_address),
    .local_wdata          (local_wdata),
    .local_done           (local_done),
    .local_rdata          (local_rdata),
    .reset_pulse          (reset_pulse),
    .system_reset_request (system_reset_request)
  );

  // ==========================================================================
  // Bunch timing, seeds and candidate link
  // ==========================================================================

  // lane report after a reset of its gearing domain: edges stale, all else 0
  localparam logic [22:0] EYE_RESET = 23'h200000;

  logic        seed_valid;
  seed_t       seed;
  logic        candidate_valid;
  candidate_t  candidate;
  logic [11:0] xing_free;
  logic        xing_tick;
  logic        accept_valid;
  accept_t     accept_word;
  // Only the discard and stale toggles of the engine domain are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  timing_toggle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][22:0] bunch_lane_eye;

  bunch_timing #(
    .DWELL       (DWELL),
    .TAP_STEP    (TAP_STEP),
    .MIN_EYE     (MIN_EYE),
    .INITIAL_TAP (INITIAL_TAP)
  ) timing (
    .eclk                (bunch_edge_clk),
    .sclk                (bunch_gear_clk),
    .rst                 (bunch_rst),
    .ddr_rst             (bunch_ddr_rst),
    .engine_clk          (engine_clk),
    .engine_rst          (engine_rst),
    .timing_pad          (timing_data),
    .seed_pad            (seed_data),
    .seed_clock_pad      (seed_clk),
    .candidate_pad       (cand_data),
    .candidate_clock_pad (cand_clk),
    .orbit               (bunch_orbit),
    .orbit_write         (bunch_orbit_write),
    .seed_latency        (bunch_seed_latency),
    .seed_valid          (seed_valid),
    .seed                (seed),
    .candidate_valid     (candidate_valid),
    .candidate           (candidate),
    .xing_free           (xing_free),
    .xing_tick           (xing_tick),
    .accept              (),
    .accept_valid        (accept_valid),
    .accept_word         (accept_word),
    .event_counter_reset (),
    .timing_aligned      (timing_aligned),
    .seed_aligned        (seed_aligned),
    .seed_clock_toggle   (seed_clock_toggle),
    .event_toggle        (timing_toggle),
    .bunch_pulse         (bunch_pulse),
    .engine_pulse        (engine_pulse),
    .count_valid         (count_valid),
    .engines_ready       (engines_ready),
    .lane_eye            (bunch_lane_eye),
    .lane_lock           (bunch_lock_events)
  );

  // Lane reports
  // Each gearing domain sends its lane reports as one held bus, so the tap
  // and the edges of a lane are always read from the same search.
  logic [0:0][45:0] bunch_eye_copy;

  quasi_static #(
    .WIDTH   (46),
    .INITIAL ({2{EYE_RESET}}),
    .FOLLOW  (1'b1)
  ) bunch_eye (
    .clk      (bunch_gear_clk),
    .rst      (bunch_rst),
    .value    (bunch_lane_eye),
    .dest_clk (system_clk),
    .dest_rst (registers_rst),
    .copy     (bunch_eye_copy)
  );

  assign lane_eye[7:6] = bunch_eye_copy[0];

  // The status copies cross to the system clock, so each leaves from one
  // engine flop and no decode can glitch into a synchronizer.
  // A link is reported lost only after it was aligned since the last engine
  // reset, so the search after configuration and an engine reset count no
  // loss. The control registers count every rising edge of this flag.
  logic [2:0] link_was_aligned;

  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst) begin
      bank_clear       <= 1'b0;
      link_was_aligned <= '0;
      link_lost_status <= '0;
    end else begin
      bank_clear       <= !engines_ready;
      link_was_aligned <= link_was_aligned | ~link_lost;
      link_lost_status <= link_lost & link_was_aligned;
    end

  logic seeds_lost_reset;

  seed_loss loss (
    .sclk              (bunch_gear_clk),
    .sclk_rst          (bunch_rst),
    .seed_done         (bunch_pulse[0]),
    .seed_refused      (bunch_pulse[9]),
    .candidate_taken   (bunch_pulse[4] || bunch_pulse[5]),
    .engine_clk        (engine_clk),
    .engine_rst        (engine_rst),
    .seed_valid        (seed_valid),
    .candidate_valid   (candidate_valid),
    .candidate_refused (engine_pulse[1]),
    .discard_toggle    (timing_toggle[8]),
    .stale_toggle      (timing_toggle[9]),
    .gate_event        (engine_pulse[0]),
    .lost_event        (seeds_lost_reset)
  );

  // ==========================================================================
  // Hit links
  // ==========================================================================

  logic [2:0]  hit_valid;
  hit_word_t   hit [3];

  for (genvar n = 0; n < 3; n++) begin : link
    logic [1:0][22:0] link_lane_eye;
    logic [0:0][45:0] link_eye_copy;

    hit_link_rx #(
      .DWELL       (DWELL),
      .TAP_STEP    (TAP_STEP),
      .MIN_EYE     (MIN_EYE),
      .INITIAL_TAP (INITIAL_TAP)
    ) receiver (
      .eclk            (hit_edge_clk[n]),
      .sclk            (hit_gear_clk[n]),
      .sclk_rst        (hit_rst[n]),
      .ddr_rst         (hit_ddr_rst[n]),
      .pad             (hit_data[2*n+1:2*n]),
      .clk             (engine_clk),
      .rst             (engine_rst),
      .hit_valid       (hit_valid[n]),
      .hit             (hit[n]),
      .lost            (link_lost[n]),
      .aligned         (link_aligned[n]),
      .word_count      (),
      .partial_count   (),
      .violation_count (),
      .loss_count      (),
      .drop_count      (),
      .events          (link_events[n]),
      .lane_eye        (link_lane_eye),
      .lane_lock       (link_lock_events[n])
    );

    quasi_static #(
      .WIDTH   (46),
      .INITIAL ({2{EYE_RESET}}),
      .FOLLOW  (1'b1)
    ) eye_copy (
      .clk      (hit_gear_clk[n]),
      .rst      (hit_rst[n]),
      .value    (link_lane_eye),
      .dest_clk (system_clk),
      .dest_rst (registers_rst),
      .copy     (link_eye_copy)
    );

    assign lane_eye[2*n +: 2] = link_eye_copy[0];
  end

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [2:0]       station_table_we, station_table_re, station_table_done;
  logic [2:0]       station_table_select;
  logic [9:0]       station_table_address;
  logic [35:0]      station_table_data;
  logic [2:0][35:0] station_table_rdata;
  logic             geometry_table_we, geometry_table_re, geometry_table_done;
  logic [9:0]       geometry_table_address;
  logic [73:0]      geometry_table_data, geometry_table_rdata;
  logic             momentum_table_we, momentum_table_re, momentum_table_done;
  logic [11:0]      momentum_table_address, momentum_table_data, momentum_table_rdata;
  logic [2:0]       hits_dropped, road_overflows;

  table_port tables (
    .clk              (engine_clk),
    .rst              (engine_rst),
    .local_valid      (local_valid),
    .local_write      (local_write),
    .local_address    (local_address),
    .local_wdata      (local_wdata),
    .local_done       (local_done),
    .local_rdata      (local_rdata),
    .station_we       (station_table_we),
    .station_re       (station_table_re),
    .station_select   (station_table_select),
    .station_address  (station_table_address),
    .station_data     (station_table_data),
    .station_done     (station_table_done),
    .station_rdata    (station_table_rdata),
    .geometry_we      (geometry_table_we),
    .geometry_re      (geometry_table_re),
    .geometry_address (geometry_table_address),
    .geometry_data    (geometry_table_data),
    .geometry_done    (geometry_table_done),
    .geometry_rdata   (geometry_table_rdata),
    .momentum_we      (momentum_table_we),
    .momentum_re      (momentum_table_re),
    .momentum_address (momentum_table_address),
    .momentum_data    (momentum_table_data),
    .momentum_done    (momentum_table_done),
    .momentum_rdata   (momentum_table_rdata)
  );

  // ==========================================================================
  // Station engines
  // ==========================================================================

  logic                 geometry_valid;
  seed_t                geometry_seed;
  seed_geom_t [2:0]     geometry;

  seed_geometry seed_lookup (
    .clk            (engine_clk),
    .rst            (engine_rst),
    .seed_valid_in  (seed_valid),
    .seed_in        (seed),
    .seed_valid_out (geometry_valid),
    .seed_out       (geometry_seed),
    .geom_out       (geometry),
    .table_we       (geometry_table_we),
    .table_re       (geometry_table_re),
    .table_address  (geometry_table_address),
    .table_data     (geometry_table_data),
    .table_done     (geometry_table_done),
    .table_rdata    (geometry_table_rdata)
  );

  logic [2:0]      segment_valid;
  segment_t [2:0]  segment;


  for (genvar n = 0; n < STATIONS; n++) begin : station
    station_engine engine (
      .clk           (engine_clk),
      .rst           (engine_rst),
      .hit_valid     (hit_valid[n]),
      .hit           (hit[n]),
      .link_lost     (link_lost[n]),
      .xing_free     (xing_free),
      .xing_tick     (xing_tick),
      .seed_valid    (geometry_valid),
      .seed_station  (geometry_seed.station[n]),
      .seed_geom     (geometry[n]),
      .muon_crossing (geometry_seed.muon_crossing),
      .stamp_free    (geometry_seed.stamp_free),
      .regs          (station_regs[n]),
      .table_we        (station_table_we[n]),
      .table_re        (station_table_re[n]),
      .table_select    (station_table_select),
      .table_address   (station_table_address),
      .table_data      (station_table_data),
      .table_done      (station_table_done[n]),
      .table_rdata     (station_table_rdata[n]),
      .segment_valid   (segment_valid[n]),
      .segment         (segment[n]),
      .hit_dropped     (hits_dropped[n]),
      .road_overflowed (road_overflows[n])
    );
  end

  combination combine (
    .clk             (engine_clk),
    .rst             (engine_rst),
    .regs            (combination_regs),
    .seed_valid      (geometry_valid),
    .seed            (geometry_seed),
    .seed_geom       (geometry),
    .segment_valid   (segment_valid),
    .segment         (segment),
    .link_lost       (link_lost),
    .table_write     (momentum_table_we),
    .table_re        (momentum_table_re),
    .table_address   (momentum_table_address),
    .table_data      (momentum_table_data),
    .table_done      (momentum_table_done),
    .table_rdata     (momentum_table_rdata),
    .candidate_valid (candidate_valid),
    .candidate       (candidate)
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  logic        record_valid, record_last, record_ready;
  logic [31:0] record_data;
  logic        accepts_queue_full, events_overwritten, accepts_lost_reset, record_fifo_dropped;

  readout readout (
    .clk                 (engine_clk),
    .rst                 (engine_rst),
    .hit_valid           (hit_valid),
    .hit                 ({hit[2], hit[1], hit[0]}),
    .link_lost           (link_lost),
    .xing_free           (xing_free),
    .seed_valid          (geometry_valid),
    .seed                (geometry_seed),
    .segment_valid       (segment_valid),
    .segment             (segment),
    .orbit               (engine_regs.orbit),
    .accept_latency      (accept_latency),
    .seed_latency        (seed_latency),
    .sclk                (bunch_gear_clk),
    .sclk_rst            (bunch_rst),
    .accept_valid        (accept_valid),
    .accept_word         (accept_word),
    .system_clk          (system_clk),
    .system_rst          (readout_system_rst),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .record_last         (record_last),
    .record_ready        (record_ready),
    .accepts_received    (),
    .accepts_queue_full  (accepts_queue_full),
    .events_overwritten  (events_overwritten),
    .accepts_lost_reset  (accepts_lost_reset),
    .record_fifo_dropped (record_fifo_dropped)
  );

  assign engine_events = {road_overflows, hits_dropped, record_fifo_dropped, engine_pulse[1],
                          accepts_lost_reset, events_overwritten, accepts_queue_full,
                          seeds_lost_reset};

  // ==========================================================================
  // Network
  // ==========================================================================

  logic rx_unsupported, network_requests_dropped, tx_frames, records_sent;
  logic bunch_seen, readout_bunch_lost;

  // The bunch clock is absent until the bunch PLL first locks, which is not
  // a loss, so the status records and their flag wait for the first lock.
  always_ff @(posedge system_clk or posedge board_rst)
    if (board_rst)         bunch_seen <= 1'b0;
    else if (!bunch_lost)  bunch_seen <= 1'b1;

  assign readout_bunch_lost = bunch_lost && bunch_seen;

  network network (
    .system_clk       (system_clk),
    .system_clk_90    (system_clk_90),
    .system_rst       (network_rst),
    .rgmii_rx_clk     (rgmii_rx_clk),
    .rgmii_rx_rst     (rgmii_rx_rst),
    .rgmii_rxd        (rgmii_rxd),
    .rgmii_rx_ctl     (rgmii_rx_ctl),
    .rgmii_txc        (rgmii_txc),
    .rgmii_txd        (rgmii_txd),
    .rgmii_tx_ctl     (rgmii_tx_ctl),
    .mdc              (mdc),
    .mdio             (mdio),
    .phy_reset_n      (phy_reset_n),
    .board_mac        (board_mac),
    .board_ip         (board_ip),
    .readout_mac      (readout_mac),
    .readout_ip       (readout_ip),
    .readout_port     (readout_port),
    .phy_reset        (phy_reset),
    .mdio_start       (mdio_start),
    .mdio_command     (mdio_command),
    .mdio_busy        (mdio_busy),
    .mdio_read_data   (mdio_read_data),
    .bunch_lost       (readout_bunch_lost),
    .lock_late        (bunch_lock_late),
    .engines_ready    (engines_running),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_last      (record_last),
    .record_ready     (record_ready),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_last         (req_last),
    .req_ready        (req_ready),
    .req_mac          (req_mac),
    .req_ip           (req_ip),
    .req_port         (req_port),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_last         (rsp_last),
    .rsp_ready        (rsp_ready),
    .rsp_length       (rsp_length),
    .rsp_mac          (rsp_mac),
    .rsp_ip           (rsp_ip),
    .rsp_port         (rsp_port),
    .rx_frames        (rgmii_events[0]),
    .rx_fcs_errors    (rgmii_events[1]),
    .rx_length_errors (rgmii_events[2]),
    .rx_foreign       (rgmii_events[3]),
    .rx_fifo_dropped  (rgmii_events[4]),
    .rx_unsupported   (rx_unsupported),
    .requests_dropped (network_requests_dropped),
    .tx_frames        (tx_frames),
    .records_sent     (records_sent),
    .frame_received   (frame_received)
  );

  assign system_events = {records_sent, tx_frames, network_requests_dropped || request_dropped,
                          rx_unsupported};

  // ==========================================================================
  // Configuration flash and boot
  // ==========================================================================

  image_identity image (
    .clk        (system_clk),
    .image_word (image_word),
    .build_word (build_word)
  );

  logic request_arrived;
  logic flash_select_n, flash_data_out, flash_data_in, boot_program_n;

  assign request_arrived = req_valid && req_ready && req_last;

  flash_unit #(
    .FLASH_TIMEOUT_SCALE (FLASH_TIMEOUT_SCALE),
    .HOLD_CYCLES         (HOLD_CYCLES)
  ) flash (
    .clk                   (system_clk),
    .rst                   (flash_rst),
    .reg_valid             (reg_valid),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (flash_rdata),
    .check_address         (check_address),
    .check_mapped          (flash_mapped),
    .check_writable        (flash_writable),
    .golden                (image_word[7:0] == 8'd0),
    .request_arrived       (request_arrived),
    .response_sent         (response_sent),
    .identity_load         (identity_load),
    .identity_board_mac    (identity_board_mac),
    .identity_board_ip     (identity_board_ip),
    .identity_readout_mac  (identity_readout_mac),
    .identity_readout_ip   (identity_readout_ip),
    .identity_readout_port (identity_readout_port),
    .identity_done         (identity_done),
    .events                (flash_events),
    .program_n             (boot_program_n),
    .spi_select_n          (flash_select_n),
    .spi_data_out          (flash_data_out),
    .spi_data_in           (flash_data_in)
  );

  assign reg_rdata      = control_rdata | flash_rdata;
  assign check_mapped   = control_mapped | flash_mapped;
  assign check_writable = control_writable | flash_writable;

  // ---- flash and PROGRAMN pins ----
  // The pin registers are placed here, outside the flash unit, so that the
  // unit can be timed out of context. The flash unit delays its SPI clock by
  // one register to match them. Select and PROGRAMN are preset, so neither
  // pin is low between configuration and the first clock edge.
  (* syn_useioff *) logic flash_select_pin, program_pin;
  (* syn_useioff *) logic flash_data_pin, flash_sample;

  initial begin
    flash_select_pin = 1'b1;
    program_pin      = 1'b1;
    flash_data_pin   = 1'b0;
    flash_sample     = 1'b0;
  end

  always_ff @(posedge system_clk or posedge flash_rst)
    if (flash_rst) begin
      flash_select_pin <= 1'b1;
      program_pin      <= 1'b1;
    end else begin
      flash_select_pin <= flash_select_n;
      program_pin      <= boot_program_n;
    end

  always_ff @(posedge system_clk or posedge flash_rst)
    if (flash_rst) begin
      flash_data_pin <= 1'b0;
      flash_sample   <= 1'b0;
    end else begin
      flash_data_pin <= flash_data_out;
      flash_sample   <= flash_miso;
    end

  assign flash_cs_n    = flash_select_pin;
  assign flash_mosi    = flash_data_pin;
  assign flash_data_in = flash_sample;
  assign program_n     = program_pin;

  // WP# and HOLD# held inactive
  (* keep *)
  ODDRX1F write_protect_out (.D0(1'b1), .D1(1'b1), .SCLK(system_clk), .RST(1'b0), .Q(flash_wp_n));
  (* keep *)
  ODDRX1F hold_out (.D0(1'b1), .D1(1'b1), .SCLK(system_clk), .RST(1'b0), .Q(flash_hold_n));

  // ==========================================================================
  // LEDs
  // ==========================================================================

  for (genvar i = 0; i < 4; i++) begin : led_out
    (* keep *)
    ODDRX1F out (.D0(status_led[i]), .D1(status_led[i]), .SCLK(system_clk), .RST(board_rst), .Q(led[i]));
  end

endmodule
