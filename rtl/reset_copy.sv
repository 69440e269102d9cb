// ----------------------------------------------------------------------------
// reset_copy.sv  Local copy of a domain reset
// ----------------------------------------------------------------------------
module reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  // Kept, so that synthesis does not merge the copies of one reset.
  (* keep *)
  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) rst <= 1'b1;
    else        rst <= 1'b0;

endmodule
