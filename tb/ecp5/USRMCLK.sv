// ----------------------------------------------------------------------------
// USRMCLK.sv  USRMCLK model for simulation
// ----------------------------------------------------------------------------
`timescale 1ps/1ps
module USRMCLK (
  input  wire USRMCLKI,
  input  wire USRMCLKTS
);

  // the configuration clock pin, released while USRMCLKTS is high
  wire MCLK = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
