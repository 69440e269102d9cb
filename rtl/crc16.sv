// ----------------------------------------------------------------------------
// crc16.sv  Link frame CRC-16, one byte per cycle
// ----------------------------------------------------------------------------
module crc16 (
  input  logic [15:0] crc,
  input  logic [7:0]  data,
  output logic [15:0] next
);

  // polynomial 0x1021, bit 7 of the byte first
  always_comb begin
    next = crc;
    for (int i = 7; i >= 0; i--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[i]) ? 16'h1021 : 16'h0000);
  end

endmodule
