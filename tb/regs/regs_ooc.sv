// ----------------------------------------------------------------------------
// regs_ooc.sv  Register access and control registers for timing
// ----------------------------------------------------------------------------
module regs_ooc
  import smt_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              req_valid,
  input  logic [7:0]        req_data,
  input  logic              req_last,
  output logic              req_ready,
  input  logic [47:0]       req_mac,
  input  logic [31:0]       req_ip,
  input  logic [15:0]       req_port,
  output logic              rsp_valid,
  output logic [7:0]        rsp_data,
  output logic              rsp_last,
  input  logic              rsp_ready,
  output logic [15:0]       rsp_length,
  output logic [47:0]       rsp_mac,
  output logic [31:0]       rsp_ip,
  output logic [15:0]       rsp_port,
  input  logic              first_frame,
  output logic              response_sent,

  input  logic              engine_clk,
  input  logic              engine_rst,
  output logic              local_valid,
  output logic              local_write,
  output logic [15:0]       local_address,
  output logic [31:0]       local_wdata,
  input  logic              local_done,
  input  logic [31:0]       local_rdata,
  output logic              system_reset_request,

  input  logic              bunch_locked,
  input  logic              bunch_lock_late,
  input  logic              seed_clock_present,
  input  logic              rgmii_clock_present,
  input  logic              reference_locked,
  input  logic              timing_aligned,
  input  logic              seed_aligned,
  input  logic              orbit_valid,
  input  logic              engines_ready,
  input  logic              bank_clear,
  input  logic [2:0]        link_aligned,
  input  logic [2:0]        link_lost,
  input  logic [5:0]        domain_reset,
  input  logic [7:0][22:0]  lane_eye,
  input  logic              bunch_clk,
  input  logic [9:0]        bunch_events,
  input  logic [11:0]       engine_events,
  input  logic [2:0]        link_clk,
  input  logic [2:0][4:0]   link_events,
  input  logic              rgmii_clk,
  input  logic [4:0]        rgmii_events,
  input  logic [2:0]        system_events,
  input  logic [1:0]        flash_events,
  input  logic [31:0]       image_word,
  input  logic [31:0]       build_word,
  input  logic              identity_load,
  input  logic [47:0]       identity_board_mac,
  input  logic [31:0]       identity_board_ip,
  input  logic [47:0]       identity_readout_mac,
  input  logic [31:0]       identity_readout_ip,
  input  logic [31:0]       identity_readout_port,
  output logic              orbit_write,
  input  logic [2:0][1:0]   link_lock_events,
  input  logic [1:0]        bunch_lock_events,
  output logic              engine_reset_request,
  output logic              bunch_reset_request,
  output logic [2:0]        link_reset_request,
  output logic              rgmii_reset_request,
  output engine_regs_t      engine_regs,
  output combination_regs_t combination_regs,
  output logic [11:0]       seed_latency,
  output logic [8:0]        accept_latency,
  output logic [47:0]       board_mac,
  output logic [31:0]       board_ip,
  output logic [47:0]       readout_mac,
  output logic [31:0]       readout_ip,
  output logic [31:0]       readout_port,
  output logic              phy_reset,
  output logic              mdio_start,
  output logic [31:0]       mdio_command,
  input  logic              mdio_busy,
  input  logic [15:0]       mdio_read_data,
  output logic              bunch_lost,
  output logic              engines_running,
  output logic [3:0]        led
);

  logic        reg_valid, reg_write, check_mapped, check_writable, system_reset_write;
  logic [15:0] reg_address, check_address;
  logic [31:0] reg_wdata, reg_rdata;
  logic [5:0]  reset_pulse;
  logic        request_dropped;

  reg_access access (
    .clk, .rst, .req_valid, .req_data, .req_last, .req_ready, .req_mac, .req_ip, .req_port,
    .rsp_valid, .rsp_data, .rsp_last, .rsp_ready, .rsp_length, .rsp_mac, .rsp_ip, .rsp_port,
    .first_frame, .request_dropped, .response_sent, .reg_valid, .reg_write, .reg_address, .reg_wdata, .reg_rdata,
    .check_address, .check_mapped, .check_writable, .system_reset_write, .engine_clk, .engine_rst,
    .local_valid, .local_write, .local_address, .local_wdata, .local_done, .local_rdata,
    .reset_pulse, .system_reset_request
  );

  control_regs registers (
    .clk, .rst, .reg_valid, .reg_write, .reg_address, .reg_wdata, .reg_rdata, .check_address,
    .check_mapped, .check_writable, .system_reset_write, .orbit_write, .image_word, .build_word,
    .identity_load, .identity_board_mac, .identity_board_ip, .identity_readout_mac, .identity_readout_ip,
    .identity_readout_port, .bunch_locked, .bunch_lock_late, .seed_clock_present,
    .rgmii_clock_present, .reference_locked, .timing_aligned, .seed_aligned, .orbit_valid, .engines_ready, .bank_clear,
    .link_aligned, .link_lost, .domain_reset, .lane_eye, .bunch_clk, .bunch_events, .engine_clk, .engine_events,
    .link_clk, .link_events, .rgmii_clk, .rgmii_events,
    .system_events ({system_events[2:1], request_dropped, system_events[0]}),
    .flash_events, .link_lock_events, .bunch_lock_events,
    .reset_pulse, .engine_reset_request, .bunch_reset_request, .link_reset_request,
    .rgmii_reset_request, .engine_regs, .combination_regs, .seed_latency, .accept_latency, .board_mac,
    .board_ip, .readout_mac, .readout_ip, .readout_port, .phy_reset, .mdio_start, .mdio_command,
    .mdio_busy, .mdio_read_data, .bunch_lost, .engines_running, .led
  );

endmodule
