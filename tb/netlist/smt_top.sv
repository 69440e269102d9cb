// ----------------------------------------------------------------------------
// smt_top.sv  Synthesized netlist in place of the RTL top
// ----------------------------------------------------------------------------
module smt_top #(
  parameter int DWELL    = 128,
  parameter int TAP_STEP = 1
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

  // The eye search constants are fixed when the netlist is synthesized, so a
  // testbench asking for others would run a different design.
  initial
    if (DWELL != `NETLIST_DWELL || TAP_STEP != `NETLIST_TAP_STEP)
      $fatal(1, "netlist built with DWELL %0d and TAP_STEP %0d, testbench asks for %0d and %0d",
             `NETLIST_DWELL, `NETLIST_TAP_STEP, DWELL, TAP_STEP);

  smt_top_netlist netlist (
    .osc_125      (osc_125),
    .bunch_clk    (bunch_clk),
    .timing_data  (timing_data),
    .seed_clk     (seed_clk),
    .seed_data    (seed_data),
    .cand_clk     (cand_clk),
    .cand_data    (cand_data),
    .hit_clk      (hit_clk),
    .hit_data     (hit_data),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .led          (led),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n),
    .program_n    (program_n)
  );

  // Reset events force nets inside the clock unit, which flattening removes.
  // The names are kept so the testbench compiles, and a case that uses them
  // stops here instead of passing without its resets.
  netlist_reset_requests clocks ();

  always @(posedge clocks.engine_reset_in or posedge clocks.bunch_reset_in
           or posedge clocks.system_reset_in or posedge clocks.hit_reset_in[0]
           or posedge clocks.hit_reset_in[1] or posedge clocks.hit_reset_in[2])
    $fatal(1, "reset events are not supported on the netlist");

endmodule

module netlist_reset_requests;
  logic       engine_reset_in = 1'b0;
  logic       bunch_reset_in  = 1'b0;
  logic       system_reset_in = 1'b0;
  logic [2:0] hit_reset_in    = 3'b000;
endmodule
