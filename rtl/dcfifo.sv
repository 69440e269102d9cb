// ----------------------------------------------------------------------------
// dcfifo.sv  Dual-clock FIFO reset as a unit
// ----------------------------------------------------------------------------
module dcfifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_drop,
  output logic [15:0]      wr_drop_count,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_held
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // ==========================================================================
  // Reset as a unit
  // ==========================================================================

  // Each side is held while either reset is asserted and for two edges of its
  // own clock after the other side's reset is released. Assertion is
  // asynchronous on both sides, so neither pointer can move after the other
  // has cleared.
  logic [1:0] rd_reset_at_wr;
  logic [1:0] wr_reset_at_rd;
  logic       wr_hold;
  logic       rd_hold;

  always_ff @(posedge wr_clk or posedge rd_rst) begin
    if (rd_rst) rd_reset_at_wr <= 2'b11;
    else        rd_reset_at_wr <= {rd_reset_at_wr[0], 1'b0};
  end

  always_ff @(posedge rd_clk or posedge wr_rst) begin
    if (wr_rst) wr_reset_at_rd <= 2'b11;
    else        wr_reset_at_rd <= {wr_reset_at_rd[0], 1'b0};
  end

  assign wr_hold = wr_rst || rd_reset_at_wr[1];
  assign rd_hold = rd_rst || wr_reset_at_rd[1];
  assign rd_held = rd_hold;

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [WIDTH-1:0] memory [DEPTH];
  logic             write_enable;
  logic             read_enable;
  pointer_t         wr_pointer, rd_pointer;

  always_ff @(posedge wr_clk) begin
    if (write_enable)
      memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (read_enable)
      rd_data <= memory[rd_pointer[DEPTH_LOG2-1:0]];
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  pointer_t wr_gray;
  pointer_t wr_gray_export;
  pointer_t rd_gray_export;
  pointer_t rd_gray_meta, rd_gray_sync;

  always_ff @(posedge wr_clk or posedge wr_hold) begin
    if (wr_hold) begin
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
    end else begin
      rd_gray_meta <= rd_gray_export;
      rd_gray_sync <= rd_gray_meta;
    end
  end

  // The ready is registered and loaded from the second synchronizer stages,
  // because the first stages must not feed logic. It can therefore stay low
  // one write clock longer than a full FIFO or the end of a read reset
  // needs, but it never rises early. Either reset clears it at once.
  pointer_t wr_pointer_step;
  pointer_t full_gray;
  logic     full_after_step, full_after_stay;
  logic     ready_clear;

  assign wr_gray         = to_gray(wr_pointer);
  assign full_gray       = {~rd_gray_sync[DEPTH_LOG2 -: 2], rd_gray_sync[DEPTH_LOG2-2:0]};
  assign full_after_step = to_gray(wr_pointer_step) == full_gray;
  assign full_after_stay = wr_gray == full_gray;
  assign write_enable    = wr_valid && wr_ready;
  assign ready_clear     = wr_rst || rd_rst;

  (* crossing = "dcfifo.wr_ready" *)
  always_ff @(posedge wr_clk or posedge ready_clear)
    if (ready_clear) wr_ready <= 1'b0;
    else             wr_ready <= !rd_reset_at_wr[1] && !(write_enable ? full_after_step : full_after_stay);

  always_ff @(posedge wr_clk or posedge wr_hold) begin
    if (wr_hold) begin
      wr_pointer      <= '0;
      wr_pointer_step <= pointer_t'(1);
      wr_gray_export  <= '0;
    end else begin
      if (write_enable) begin
        wr_pointer      <= wr_pointer_step;
        wr_pointer_step <= wr_pointer_step + 1'b1;
      end
      wr_gray_export <= wr_gray;
    end
  end

  // drops are counted while the other side alone holds this one
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_drop       <= 1'b0;
      wr_drop_count <= '0;
    end else begin
      wr_drop <= wr_valid && !wr_ready;
      if (wr_valid && !wr_ready)
        wr_drop_count <= wr_drop_count + 1'b1;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  pointer_t wr_gray_meta, wr_gray_sync;
  logic     empty;

  always_ff @(posedge rd_clk or posedge rd_hold) begin
    if (rd_hold) begin
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
    end else begin
      wr_gray_meta <= wr_gray_export;
      wr_gray_sync <= wr_gray_meta;
    end
  end

  // While the read side is held, both the pointer and the synchronized write
  // pointer are cleared, so the FIFO reads as empty and the hold needs no
  // term of its own here.
  assign empty       = (to_gray(rd_pointer) == wr_gray_sync);
  assign read_enable = !empty && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk or posedge rd_hold) begin
    if (rd_hold) begin
      rd_pointer     <= '0;
      rd_gray_export <= '0;
      rd_valid       <= 1'b0;
    end else begin
      rd_gray_export <= to_gray(rd_pointer);
      if (read_enable)
        rd_pointer <= rd_pointer + 1'b1;
      if (read_enable)
        rd_valid <= 1'b1;
      else if (rd_ready)
        rd_valid <= 1'b0;
    end
  end

endmodule
