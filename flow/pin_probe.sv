// ----------------------------------------------------------------------------
// pin_probe.sv  Clock structure of the pin plan, for placement
// ----------------------------------------------------------------------------
module pin_probe (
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
  output logic       program_n,
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso,
  output logic       flash_wp_n,
  output logic       flash_hold_n
);

  // ---- bunch edge and gearing clocks ----
  logic bunch_pll_clk, bunch_edge_clk, bunch_gear_clk, bunch_lock;

  (* FREQUENCY_PIN_CLKI = "40" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .CLKOP_DIV    (3),
    .CLKOP_CPHASE (1),
    .CLKOP_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) bunch_pll (
    .CLKI (bunch_clk), .CLKFB (bunch_pll_clk), .CLKOP (bunch_pll_clk), .LOCK (bunch_lock),
    .CLKOS (), .CLKOS2 (), .CLKOS3 (), .INTLOCK (), .REFCLK (), .CLKINTFB (),
    .RST (1'b0), .STDBY (1'b0), .PHASESEL0 (1'b0), .PHASESEL1 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0),
    .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0)
  );

  ECLKSYNCB bunch_sync (.ECLKI (bunch_pll_clk), .STOP (1'b0), .ECLKO (bunch_edge_clk));
  CLKDIVF #(.DIV ("2.0")) bunch_divider (
    .CLKI (bunch_edge_clk), .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (bunch_gear_clk)
  );

  // ---- bunch group lanes ----
  logic [3:0] timing_word, seed_word, seed_clock_word;
  logic [3:0] bunch_out;

  IDDRX2F timing_iddr (
    .D (timing_data), .ECLK (bunch_edge_clk), .SCLK (bunch_gear_clk), .RST (1'b0), .ALIGNWD (1'b0),
    .Q0 (timing_word[0]), .Q1 (timing_word[1]), .Q2 (timing_word[2]), .Q3 (timing_word[3])
  );
  IDDRX2F seed_iddr (
    .D (seed_data), .ECLK (bunch_edge_clk), .SCLK (bunch_gear_clk), .RST (1'b0), .ALIGNWD (1'b0),
    .Q0 (seed_word[0]), .Q1 (seed_word[1]), .Q2 (seed_word[2]), .Q3 (seed_word[3])
  );
  IDDRX2F seed_clock_iddr (
    .D (seed_clk), .ECLK (bunch_edge_clk), .SCLK (bunch_gear_clk), .RST (1'b0), .ALIGNWD (1'b0),
    .Q0 (seed_clock_word[0]), .Q1 (seed_clock_word[1]), .Q2 (seed_clock_word[2]),
    .Q3 (seed_clock_word[3])
  );

  always_ff @(posedge bunch_gear_clk)
    bunch_out <= timing_word ^ seed_word ^ seed_clock_word ^ {3'b0, bunch_lock};

  ODDRX2F cand_data_oddr (
    .D0 (bunch_out[0]), .D1 (bunch_out[1]), .D2 (bunch_out[2]), .D3 (bunch_out[3]),
    .ECLK (bunch_edge_clk), .SCLK (bunch_gear_clk), .RST (1'b0), .Q (cand_data)
  );
  ODDRX2F cand_clk_oddr (
    .D0 (1'b0), .D1 (1'b1), .D2 (1'b0), .D3 (1'b1),
    .ECLK (bunch_edge_clk), .SCLK (bunch_gear_clk), .RST (1'b0), .Q (cand_clk)
  );

  // ---- hit links ----
  logic [2:0] hit_edge_clk, hit_gear_clk;
  logic [2:0] hit_parity;

  for (genvar link = 0; link < 3; link++) begin : g_link
    logic [7:0] word;
    logic       parity;

    ECLKSYNCB sync (.ECLKI (hit_clk[link]), .STOP (1'b0), .ECLKO (hit_edge_clk[link]));
    CLKDIVF #(.DIV ("2.0")) divider (
      .CLKI (hit_edge_clk[link]), .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (hit_gear_clk[link])
    );

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      IDDRX2F iddr (
        .D (hit_data[2 * link + lane]), .ECLK (hit_edge_clk[link]), .SCLK (hit_gear_clk[link]),
        .RST (1'b0), .ALIGNWD (1'b0),
        .Q0 (word[4 * lane]), .Q1 (word[4 * lane + 1]), .Q2 (word[4 * lane + 2]),
        .Q3 (word[4 * lane + 3])
      );
    end

    always_ff @(posedge hit_gear_clk[link])
      parity <= ^word;

    assign hit_parity[link] = parity;
  end

  // ---- RGMII and management ----
  logic [5:0] rx_word;
  logic [7:0] system_count;

  always_ff @(posedge rgmii_rxc)
    rx_word <= {rgmii_rx_ctl, rgmii_rxd, ^hit_parity};

  always_ff @(posedge osc_125) begin
    system_count <= system_count + 8'd1;
    rgmii_txd    <= rx_word[3:0];
    rgmii_tx_ctl <= rx_word[4] ^ mdio;
    rgmii_txc    <= system_count[0];
    mdc          <= system_count[3];
    phy_reset_n  <= rx_word[5];
    led          <= system_count[7:4];
  end

  assign mdio = system_count[2] ? system_count[1] : 1'bz;

  // ---- configuration flash and identity ROM ----
  logic [31:0] image_word, build_word;
  logic [5:0]  flash_count;

  image_identity identity (.clk (osc_125), .image_word, .build_word);

  always_ff @(posedge osc_125) begin
    flash_count  <= flash_count + 6'd1;
    flash_cs_n   <= flash_count[5];
    flash_mosi   <= image_word[flash_count[4:0]] ^ build_word[flash_count[4:0]] ^ flash_miso;
    flash_wp_n   <= 1'b1;
    flash_hold_n <= 1'b1;
    program_n    <= ~&flash_count;
  end

  USRMCLK configuration_clock (.USRMCLKI (flash_count[0]), .USRMCLKTS (1'b0));

endmodule
