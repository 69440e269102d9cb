// ----------------------------------------------------------------------------
// image_identity.sv  Image and build words from a patched ROM
// ----------------------------------------------------------------------------
module image_identity #(
  parameter string IDENTITY_INIT = "rtl/gen/image_identity.mem"
) (
  input  logic        clk,
  output logic [31:0] image_word,
  output logic [31:0] build_word
);

  // The flow rewrites these contents in the routed configuration with
  // ecpbram, which finds the block by the random fill of words 2 to 511. The
  // memory must therefore stay one full 512 by 32 block RAM.
  (* ram_style = "block" *) logic [31:0] rom [512];

  initial $readmemh(IDENTITY_INIT, rom);

  // ---- alternate reads of words 0 and 1 ----
  logic [8:0]  address;
  logic [31:0] word;
  logic        word_is_build;

  initial begin
    address       = '0;
    word_is_build = 1'b0;
  end

  always_ff @(posedge clk) begin
    address       <= {8'd0, ~address[0]};
    word          <= rom[address];
    word_is_build <= address[0];
  end

  // The read word passes one more register, which can sit beside the block
  // RAM, so no route across the device starts at the RAM's clock-to-out.
  logic [31:0] word_held;
  logic        held_is_build;

  always_ff @(posedge clk) begin
    word_held     <= word;
    held_is_build <= word_is_build;
  end

  always_ff @(posedge clk)
    if (held_is_build)
      build_word <= word_held;
    else
      image_word <= word_held;

endmodule
