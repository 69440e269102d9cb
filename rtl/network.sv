// ----------------------------------------------------------------------------
// network.sv  Gigabit Ethernet MAC, UDP readout and management
// ----------------------------------------------------------------------------
module network #(
  parameter int STATUS_PERIOD = 125000
) (
  input  logic        system_clk,
  input  logic        system_clk_90,
  input  logic        system_rst,
  input  logic        rgmii_rx_clk,
  input  logic        rgmii_rx_rst,

  // pins
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  // registers, system domain
  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  input  logic [47:0] readout_mac,
  input  logic [31:0] readout_ip,
  input  logic [31:0] readout_port,
  input  logic        phy_reset,
  input  logic        mdio_start,
  input  logic [31:0] mdio_command,
  output logic        mdio_busy,
  output logic [15:0] mdio_read_data,

  // status for status records
  input  logic        bunch_lost,
  input  logic        lock_late,
  input  logic        engines_ready,

  // readout records
  input  logic        record_valid,
  input  logic [31:0] record_data,
  input  logic        record_last,
  output logic        record_ready,

  // register requests and responses
  output logic        req_valid,
  output logic [7:0]  req_data,
  output logic        req_last,
  input  logic        req_ready,
  output logic [47:0] req_mac,
  output logic [31:0] req_ip,
  output logic [15:0] req_port,
  input  logic        rsp_valid,
  input  logic [7:0]  rsp_data,
  input  logic        rsp_last,
  output logic        rsp_ready,
  input  logic [15:0] rsp_length,
  input  logic [47:0] rsp_mac,
  input  logic [31:0] rsp_ip,
  input  logic [15:0] rsp_port,

  // counter events, RGMII receive domain
  output logic        rx_frames,
  output logic        rx_fcs_errors,
  output logic        rx_length_errors,
  output logic        rx_foreign,
  output logic        rx_fifo_dropped,

  // counter events, system domain
  output logic        rx_unsupported,
  output logic        requests_dropped,
  output logic        tx_frames,
  output logic        records_sent,
  output logic        frame_received
);

  localparam logic [15:0] REGISTER_PORT = 16'd50010;

  // ==========================================================================
  // Board MAC copy for the receive filter
  // ==========================================================================

  logic [47:0] rx_board_mac;

  quasi_static #(
    .WIDTH   (48),
    .INITIAL (48'h020000000001)
  ) board_mac_copy (
    .clk      (system_clk),
    .rst      (system_rst),
    .value    (board_mac),
    .dest_clk (rgmii_rx_clk),
    .dest_rst (rgmii_rx_rst),
    .copy     (rx_board_mac)
  );

  // ==========================================================================
  // Receive
  // ==========================================================================

  logic       rx_fifo_valid, rx_fifo_ready;
  logic [8:0] rx_fifo_data;
  logic       sys_fifo_valid, sys_fifo_ready;
  logic [8:0] sys_fifo_data;

  rgmii_rx receiver (
    .clk          (rgmii_rx_clk),
    .rst          (rgmii_rx_rst),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .board_mac    (rx_board_mac),
    .fifo_valid   (rx_fifo_valid),
    .fifo_data    (rx_fifo_data),
    .fifo_ready   (rx_fifo_ready),
    .frame_good   (rx_frames),
    .fcs_error    (rx_fcs_errors),
    .length_error (rx_length_errors),
    .foreign      (rx_foreign),
    .fifo_dropped (rx_fifo_dropped)
  );

  dcfifo #(
    .WIDTH      (9),
    .DEPTH_LOG2 (11)
  ) receive_fifo (
    .wr_clk        (rgmii_rx_clk),
    .wr_rst        (rgmii_rx_rst),
    .wr_valid      (rx_fifo_valid),
    .wr_data       (rx_fifo_data),
    .wr_ready      (rx_fifo_ready),
    .wr_drop       (),
    .wr_drop_count (),
    .rd_clk        (system_clk),
    .rd_rst        (system_rst),
    .rd_valid      (sys_fifo_valid),
    .rd_data       (sys_fifo_data),
    .rd_ready      (sys_fifo_ready),
    .rd_held       ()
  );

  logic        reply_valid, reply_arp, reply_done;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [10:0] reply_length;
  logic [7:0]  reply_data;
  logic [10:0] read_address;

  net_rx dispatch (
    .clk             (system_clk),
    .rst             (system_rst),
    .fifo_valid      (sys_fifo_valid),
    .fifo_data       (sys_fifo_data),
    .fifo_ready      (sys_fifo_ready),
    .board_mac       (board_mac),
    .board_ip        (board_ip),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_last        (req_last),
    .req_ready       (req_ready),
    .req_mac         (req_mac),
    .req_ip          (req_ip),
    .req_port        (req_port),
    .reply_valid     (reply_valid),
    .reply_arp       (reply_arp),
    .reply_mac       (reply_mac),
    .reply_ip        (reply_ip),
    .reply_length    (reply_length),
    .reply_done      (reply_done),
    .reply_address   (read_address),
    .reply_data      (reply_data),
    .frame_received  (frame_received),
    .unsupported     (rx_unsupported),
    .request_dropped (requests_dropped)
  );

  // ==========================================================================
  // Transmit sources
  // ==========================================================================

  logic        readout_valid, readout_done;
  logic [10:0] readout_length;
  logic [7:0]  readout_data;

  net_readout #(
    .STATUS_PERIOD (STATUS_PERIOD)
  ) framer (
    .clk           (system_clk),
    .rst           (system_rst),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_last   (record_last),
    .record_ready  (record_ready),
    .bunch_lost    (bunch_lost),
    .lock_late     (lock_late),
    .engines_ready (engines_ready),
    .readout_ip    (readout_ip),
    .frame_valid   (readout_valid),
    .frame_length  (readout_length),
    .frame_done    (readout_done),
    .read_address  (read_address),
    .frame_data    (readout_data)
  );

  logic        response_valid, response_done;
  logic [10:0] response_length;
  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic [7:0]  response_data;

  net_response responses (
    .clk          (system_clk),
    .rst          (system_rst),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_last     (rsp_last),
    .rsp_ready    (rsp_ready),
    .rsp_mac      (rsp_mac),
    .rsp_ip       (rsp_ip),
    .rsp_port     (rsp_port),
    .frame_valid  (response_valid),
    .frame_length (response_length),
    .frame_mac    (response_mac),
    .frame_ip     (response_ip),
    .frame_port   (response_port),
    .frame_done   (response_done),
    .read_address (read_address),
    .frame_data   (response_data)
  );

  // ==========================================================================
  // Transmit
  // ==========================================================================

  logic [2:0] source_done;

  net_tx transmitter (
    .clk              (system_clk),
    .clk_90           (system_clk_90),
    .rst              (system_rst),
    .board_mac        (board_mac),
    .board_ip         (board_ip),
    .source_valid     ({reply_valid, response_valid, readout_valid}),
    .source_arp       ({reply_arp, 1'b0, 1'b0}),
    .source_udp       (3'b011),
    .source_mac       ({reply_mac, response_mac, readout_mac}),
    .source_ip        ({reply_ip, response_ip, readout_ip}),
    .source_port_from ({16'd0, REGISTER_PORT, readout_port[31:16]}),
    .source_port_to   ({16'd0, response_port, readout_port[15:0]}),
    .source_length    ({reply_length, response_length, readout_length}),
    .source_data      ({reply_data, response_data, readout_data}),
    .read_address     (read_address),
    .source_done      (source_done),
    .frame_sent       (tx_frames),
    .rgmii_txc        (rgmii_txc),
    .rgmii_txd        (rgmii_txd),
    .rgmii_tx_ctl     (rgmii_tx_ctl)
  );

  assign readout_done  = source_done[0];
  assign response_done = source_done[1];
  assign reply_done    = source_done[2];
  assign records_sent  = source_done[0];

  // ==========================================================================
  // Management
  // ==========================================================================

  mdio_master management (
    .clk       (system_clk),
    .rst       (system_rst),
    .start     (mdio_start),
    .command   (mdio_command),
    .busy      (mdio_busy),
    .read_data (mdio_read_data),
    .mdc       (mdc),
    .mdio      (mdio)
  );

  // PHY reset held for 2^21 system cycles (16.8 ms) after a system reset
  logic [21:0] phy_reset_count;
  logic        phy_release;

  always_ff @(posedge system_clk or posedge system_rst)
    if (system_rst)                phy_reset_count <= '0;
    else if (!phy_reset_count[21]) phy_reset_count <= phy_reset_count + 22'd1;

  assign phy_release = phy_reset_count[21];

  (* keep *)
  ODDRX1F phy_reset_out (
    .D0(phy_release && !phy_reset), .D1(phy_release && !phy_reset),
    .SCLK(system_clk), .RST(system_rst), .Q(phy_reset_n)
  );

  // the response length is taken from the stream itself
  logic unused;
  assign unused = ^rsp_length;

endmodule
