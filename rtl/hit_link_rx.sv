// ----------------------------------------------------------------------------
// hit_link_rx.sv  Two-lane hit link receiver to the engine clock
// ----------------------------------------------------------------------------
module hit_link_rx
  import smt_pkg::*;
#(
  parameter int DWELL       = 128,
  parameter int TAP_STEP    = 8,
  parameter int MIN_EYE     = 32,
  parameter int INITIAL_TAP = -1,
  parameter int DEPTH_LOG2  = 4
) (
  input  logic        eclk,
  input  logic        sclk,
  input  logic        sclk_rst,
  input  logic        ddr_rst,
  input  logic [1:0]  pad,

  input  logic        clk,
  input  logic        rst,
  output logic        hit_valid,
  output hit_word_t   hit,
  output logic        lost,

  output logic        aligned,
  output logic [15:0] word_count,
  output logic [15:0] partial_count,
  output logic [15:0] violation_count,
  output logic [15:0] loss_count,
  output logic [15:0] drop_count,

  // counter events, sclk domain: violations of lanes 0 and 1, broken or
  // dropped words of lanes 0 and 1, FIFO write dropped
  output logic [4:0]  events,

  // lane reports and lock pulses, sclk domain
  output logic [1:0][22:0] lane_eye,
  output logic [1:0]       lane_lock
);

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0] word_index;

  always_ff @(posedge sclk or posedge sclk_rst) begin
    if (sclk_rst)                 word_index <= '0;
    else if (word_index == 4'd9)  word_index <= '0;
    else                          word_index <= word_index + 1'b1;
  end

  logic [1:0]  lane_valid;
  logic [7:0]  lane_data [2];
  logic [1:0]  lane_k;
  logic [1:0]  lane_error;
  logic [1:0]  lane_comma;
  logic [1:0]  lane_aligned;
  logic [1:0]  lane_loss;
  logic [1:0]  word_valid;
  logic [31:0] word_data [2];
  logic [1:0]  word_partial;
  logic [1:0]  word_violation;

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    lvds_rx_lane #(
      .DWELL       (DWELL),
      .TAP_STEP    (TAP_STEP),
      .MIN_EYE     (MIN_EYE),
      .INITIAL_TAP (INITIAL_TAP)
    ) receiver (
      .eclk          (eclk),
      .sclk          (sclk),
      .rst           (sclk_rst),
      .ddr_rst       (ddr_rst),
      .pad           (pad[lane]),
      .word_index    (word_index),
      .realign       (1'b0),
      .char_valid    (lane_valid[lane]),
      .char_data     (lane_data[lane]),
      .char_k        (lane_k[lane]),
      .char_error    (lane_error[lane]),
      .char_comma    (lane_comma[lane]),
      .char_position (),
      .aligned       (lane_aligned[lane]),
      .delay_tap     (),
      .loss_event    (lane_loss[lane]),
      .eye           (lane_eye[lane]),
      .lock_event    (lane_lock[lane]),
      .edge_reached  ()
    );

    // ---- word formation ---------------------------------------------------
    logic        framed;
    logic        dropping;
    logic        in_broken;
    logic [1:0]  byte_count;
    logic        is_comma;
    logic        is_bad;
    logic        start_broken;

    // the decoder registers the comma class, so framing starts at flops
    assign is_comma = lane_comma[lane];
    assign is_bad   = lane_error[lane] || (lane_k[lane] && !is_comma);

    // Framing is dropped at a bad character until the next comma, because
    // the bad character may have been the comma itself. A bad character
    // where a word could start breaks a word only if data follows it, so
    // that decision waits one character.
    //
    // Until that comma the lane keeps counting characters in its old word
    // grid, with the bad character standing for one data character, and
    // counts each group of four after the broken word as a dropped word. A
    // broken comma directly before a word then still gives the number of
    // words lost, because the broken word it is taken for stands in for the
    // group left short at the next comma.
    always_ff @(posedge sclk or posedge sclk_rst) begin
      if (sclk_rst) begin
        framed               <= 1'b0;
        dropping             <= 1'b0;
        in_broken            <= 1'b0;
        byte_count           <= '0;
        start_broken         <= 1'b0;
        word_valid[lane]     <= 1'b0;
        word_data[lane]      <= '0;
        word_partial[lane]   <= 1'b0;
        word_violation[lane] <= 1'b0;
      end else begin
        word_valid[lane]     <= 1'b0;
        word_partial[lane]   <= 1'b0;
        word_violation[lane] <= 1'b0;

        if (!lane_aligned[lane]) begin
          framed       <= 1'b0;
          dropping     <= 1'b0;
          in_broken    <= 1'b0;
          byte_count   <= '0;
          start_broken <= 1'b0;
        end else if (lane_valid[lane]) begin
          word_violation[lane] <= is_bad;
          start_broken         <= framed && byte_count == 2'd0 && is_bad;

          if (is_comma) begin
            word_partial[lane] <= framed && (byte_count != 2'd0);
            framed             <= 1'b1;
            dropping           <= 1'b0;
            in_broken          <= 1'b0;
            byte_count         <= '0;
          end else if (framed && is_bad) begin
            word_partial[lane] <= byte_count != 2'd0;
            framed             <= 1'b0;
            dropping           <= 1'b1;
            in_broken          <= byte_count != 2'd3;
            byte_count         <= byte_count + 1'b1;
          end else if (dropping) begin
            word_partial[lane] <= start_broken && !is_bad;
            byte_count         <= byte_count + 1'b1;
            if (byte_count == 2'd3) begin
              in_broken <= 1'b0;
              if (!in_broken)
                word_partial[lane] <= 1'b1;
            end
          end else if (framed) begin
            byte_count       <= byte_count + 1'b1;
            word_data[lane]  <= {word_data[lane][23:0], lane_data[lane]};
            word_valid[lane] <= (byte_count == 2'd3);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Lane merge
  // ==========================================================================

  // Each lane gives at most one word in ten cycles, so a single holding
  // register for lane 1 covers a collision. A word stays in its shift
  // register for at least two cycles after word_valid.
  logic        held_valid;
  logic [31:0] held_data;
  logic        fifo_valid;
  logic [31:0] fifo_data;

  always_comb begin
    if (word_valid[0]) begin
      fifo_valid = 1'b1;
      fifo_data  = word_data[0];
    end else if (held_valid) begin
      fifo_valid = 1'b1;
      fifo_data  = held_data;
    end else begin
      fifo_valid = word_valid[1];
      fifo_data  = word_data[1];
    end
  end

  always_ff @(posedge sclk or posedge sclk_rst) begin
    if (sclk_rst) begin
      held_valid <= 1'b0;
      held_data  <= '0;
    end else begin
      if (word_valid[1] && (word_valid[0] || held_valid)) begin
        held_valid <= 1'b1;
        held_data  <= word_data[1];
      end else if (!word_valid[0]) begin
        held_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Crossing to the engine clock
  // ==========================================================================

  logic [31:0] hit_bits;

  logic fifo_drop;

  dcfifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) crossing (
    .wr_clk        (sclk),
    .wr_rst        (sclk_rst),
    .wr_valid      (fifo_valid),
    .wr_data       (fifo_data),
    .wr_ready      (),
    .wr_drop       (fifo_drop),
    .wr_drop_count (drop_count),
    .rd_clk        (clk),
    .rd_rst        (rst),
    .rd_valid      (hit_valid),
    .rd_data       (hit_bits),
    .rd_ready      (1'b1),
    .rd_held       ()
  );

  assign hit = hit_word_t'(hit_bits);

  // ==========================================================================
  // Status
  // ==========================================================================

  assign events  = {fifo_drop, word_partial, word_violation};

  // aligned crosses to the engine and system clocks, so it leaves from one
  // flop and no decode of the lane states can glitch into a synchronizer.
  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) aligned <= 1'b0;
    else          aligned <= &lane_aligned;

  always_ff @(posedge sclk or posedge sclk_rst) begin
    if (sclk_rst) begin
      word_count      <= '0;
      partial_count   <= '0;
      violation_count <= '0;
      loss_count      <= '0;
    end else begin
      word_count      <= word_count + 16'(word_valid[0]) + 16'(word_valid[1]);
      partial_count   <= partial_count + 16'(word_partial[0]) + 16'(word_partial[1]);
      violation_count <= violation_count + 16'(word_violation[0]) + 16'(word_violation[1]);
      loss_count      <= loss_count + 16'(lane_loss[0]) + 16'(lane_loss[1]);
    end
  end

  // A stopped forwarded clock freezes the lanes, so the engine side also
  // watches a slow toggle from the gearing clock.
  logic [2:0] toggle_divider;
  logic       clock_toggle;

  always_ff @(posedge sclk or posedge sclk_rst) begin
    if (sclk_rst) begin
      toggle_divider <= '0;
      clock_toggle   <= 1'b0;
    end else begin
      toggle_divider <= toggle_divider + 1'b1;
      if (toggle_divider == 3'd7)
        clock_toggle <= !clock_toggle;
    end
  end

  logic [2:0] toggle_sync;
  logic [1:0] lost_sync;
  logic [6:0] quiet_cycles;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      toggle_sync  <= '0;
      lost_sync    <= 2'b11;
      quiet_cycles <= '0;
    end else begin
      toggle_sync <= {toggle_sync[1:0], clock_toggle};
      lost_sync   <= {lost_sync[0], !aligned};
      if (toggle_sync[2] != toggle_sync[1])
        quiet_cycles <= '0;
      else if (quiet_cycles != 7'd127)
        quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

  // lost is held through a reset of either side
  assign lost = lost_sync[1] || quiet_cycles == 7'd127;

endmodule
