// ----------------------------------------------------------------------------
// quasi_static.sv  Held register bus with an update toggle
// ----------------------------------------------------------------------------
module quasi_static #(
  parameter int               WIDTH   = 32,
  parameter logic [WIDTH-1:0] INITIAL = '0,
  parameter int               COPIES  = 1,    // identical copies for distant users
  parameter bit               FOLLOW  = 1'b0  // reload whenever the handshake is free
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] value,

  input  logic             dest_clk,
  input  logic             dest_rst,
  output logic [COPIES-1:0][WIDTH-1:0] copy
);

  // ==========================================================================
  // Reset as a unit
  // ==========================================================================

  // A reset of the destination clears its acknowledge, so the system side
  // holds its toggle cleared as well and sends the value again after the
  // release.
  logic [1:0] dest_reset_sync;
  logic       dest_hold;

  always_ff @(posedge clk or posedge dest_rst)
    if (dest_rst) dest_reset_sync <= 2'b11;
    else          dest_reset_sync <= {dest_reset_sync[0], 1'b0};

  assign dest_hold = dest_reset_sync[1];

  // ==========================================================================
  // System side
  // ==========================================================================

  // The held bus keeps its value through a system reset, so the copy never
  // sees a torn word, and the defaults follow in one update after release.
  logic [WIDTH-1:0] held;
  logic             update_toggle;
  logic             pending;
  logic [1:0]       ack_sync;
  logic             ack_toggle;
  logic             busy;
  logic             active;
  logic             load;

  // The register bus is sampled before it is compared with the held bus,
  // and the comparison is registered in two stages, 16-bit slices and then
  // their OR. The bus comes from across the die, and the route from the
  // register file into the slice compare took 5.81 of 7.31 ns at full size.
  // The comparison is three cycles old when it is used, and it is fresh again
  // before the next load can start: after a load, busy holds while the toggle
  // goes through two destination flops and the acknowledge through one
  // destination and two system flops, more than three cycles.
  localparam int SLICES = (WIDTH + 15) / 16;

  logic [WIDTH-1:0]     sample;
  logic [SLICES*16-1:0] held_wide, sample_wide;
  logic [SLICES-1:0]    slice_differs;
  logic                 differs;

  assign held_wide   = (SLICES*16)'(held);
  assign sample_wide = (SLICES*16)'(sample);

  always_ff @(posedge clk) begin
    sample <= value;
    for (int k = 0; k < SLICES; k++)
      slice_differs[k] <= held_wide[16*k +: 16] != sample_wide[16*k +: 16];
    differs <= |slice_differs;
  end

  // A bus that changes often follows without the compare, which saves its
  // LUTs, and the copy then lags the value by at most two handshakes.
  assign busy = update_toggle != ack_sync[1];
  assign load = active && !dest_hold && !busy && (FOLLOW || pending || differs);

  // The acknowledge synchronizer has no reset, so that after a system reset
  // the first update waits until the destination has really followed the
  // cleared toggle.
  always_ff @(posedge clk)
    ack_sync <= {ack_sync[0], ack_toggle};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active        <= 1'b0;
      update_toggle <= 1'b0;
      pending       <= 1'b1;
    end else begin
      active <= 1'b1;
      if (dest_hold) begin
        update_toggle <= 1'b0;
        pending       <= 1'b1;
      end else if (load) begin
        update_toggle <= !update_toggle;
        pending       <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    if (load)
      held <= sample;

  // ==========================================================================
  // Destination side
  // ==========================================================================

  logic [1:0]       update_sync;
  logic             dest_active;
  logic             copy_load;

  initial begin
    held          = INITIAL;
    sample        = INITIAL;
    ack_sync      = '0;
    slice_differs = '0;
    differs       = 1'b0;
  end

  always_ff @(posedge dest_clk or posedge dest_rst) begin
    if (dest_rst) begin
      dest_active <= 1'b0;
      update_sync <= '0;
      ack_toggle  <= 1'b0;
    end else begin
      dest_active <= 1'b1;
      update_sync <= {update_sync[0], update_toggle};
      ack_toggle  <= update_sync[1];
    end
  end

  assign copy_load = dest_active && update_sync[1] != ack_toggle;

  // Every copy loads in the same cycle from the held bus, so the copies are
  // equal in every cycle. Each is kept, so that synthesis does not merge them
  // and the placer can put each beside its users.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    (* keep *) logic [WIDTH-1:0] copy_register;

    initial copy_register = INITIAL;

    always_ff @(posedge dest_clk)
      if (copy_load)
        copy_register <= held;

    assign copy[k] = copy_register;
  end

endmodule
