// ----------------------------------------------------------------------------
// peak_refit.sv  Peak column search and least-squares segment refit
// ----------------------------------------------------------------------------
module peak_refit #(
  parameter string COLUMN_INIT = "rtl/gen/column_const.mem"
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          road_start,
  input  logic                          hit_valid,
  input  smt_pkg::road_hit_t            hit,
  input  logic                          road_end,
  input  logic                          road_overflow,
  input  logic                          road_usable,
  output logic                          start_ready,
  output logic                          end_ready,

  input  logic                          maxima_valid,
  input  smt_pkg::column_max_t [31:0]   maxima,
  input  logic [31:0][7:0]              neighbours,

  input  logic [6:0]                    peak_min,
  input  logic [8:0]                    fit_window,

  output logic                          segment_valid,
  output smt_pkg::segment_t             segment
);
  typedef enum logic [1:0] {
    REFIT_IDLE, REFIT_COLUMN, REFIT_PASS, REFIT_FINAL
  } refit_state_t;

  // ==========================================================================
  // Road capture
  // ==========================================================================
  // Two banks of 64 hits, so that the next road can be captured while the
  // previous one is refitted.
  (* ram_style = "block" *) logic [35:0] copy_ab [128];

  logic       capture_bank;
  logic [5:0] capture_index;
  logic [1:0] bank_busy;
  logic [5:0] bank_count    [2];
  logic [1:0] bank_overflow;
  logic [1:0] bank_usable;
  logic       pending_peak;   // road ended, peak not yet taken
  logic       peak_taken;
  logic       bank_release;

  logic       refit_bank;
  logic [5:0] read_index;
  logic [35:0] copy_ab_value;

  always_ff @(posedge clk) begin
    if (hit_valid) copy_ab[{capture_bank, capture_index}] <= {hit.a, hit.b};
    copy_ab_value <= copy_ab[{refit_bank, read_index}];
  end

  assign start_ready = !bank_busy[capture_bank];
  assign end_ready   = !pending_peak;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      capture_bank   <= 1'b0;
      capture_index  <= '0;
      bank_busy      <= '0;
      bank_count[0]  <= '0;
      bank_count[1]  <= '0;
      bank_overflow  <= '0;
      bank_usable    <= '0;
      pending_peak   <= 1'b0;
    end else begin
      if (road_start) begin
        bank_busy[capture_bank] <= 1'b1;
        capture_index           <= '0;
      end
      if (hit_valid && capture_index != 6'd48) capture_index <= capture_index + 1'b1;
      if (road_end) begin
        bank_count[capture_bank]    <= capture_index;
        bank_overflow[capture_bank] <= road_overflow;
        bank_usable[capture_bank]   <= road_usable;
        capture_bank                <= !capture_bank;
      end
      if (bank_release) bank_busy[refit_bank] <= 1'b0;

      if (road_end) pending_peak <= 1'b1;
      else if (peak_taken) pending_peak <= 1'b0;
    end
  end

  // ==========================================================================
  // Peak search
  // ==========================================================================
  // The maxima arrive in four beats of one column per bank, each with the
  // sum of its two neighbouring counts. Lane b carries column 4b + t in beat
  // t, or 4b + 3 - t for b of 16 and up.
  //
  // A registered tree of pairwise compares keeps the larger count of each
  // beat, then the larger neighbour sum, then the lower lane, which is also
  // the lower column within a beat. The beat winners are merged with the
  // lower column first on equal keys, and the result is held until the
  // refit takes it.
  typedef struct packed {
    logic [6:0] count;
    logic [7:0] neighbours;
    logic [4:0] lane;
    logic [6:0] bin;
  } lane_entry_t;

  typedef struct packed {
    logic [6:0] count;
    logic [7:0] neighbours;
    logic [6:0] column;
    logic [6:0] bin;
  } peak_entry_t;

  function automatic lane_entry_t better(input lane_entry_t low, input lane_entry_t high);
    return ({high.count, high.neighbours} > {low.count, low.neighbours}) ? high : low;
  endfunction

  refit_state_t         state;
  logic                 search_go;
  logic [1:0]           beat;
  lane_entry_t          lane_entry  [32];
  lane_entry_t          node        [1:31];
  lane_entry_t          root;
  logic [4:0]           tree_valid;
  logic [1:0]           tree_beat   [5];
  peak_entry_t          beat_best, found;
  logic                 found_valid;
  logic [6:0]           peak_count;
  logic [6:0]           peak_column;
  logic [6:0]           peak_bin;

  assign search_go = state == REFIT_IDLE && found_valid;

  // beat number, counted from the first beat of a delivery
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      beat <= '0;
    else
      beat <= maxima_valid ? beat + 2'd1 : 2'd0;
  end

  for (genvar l = 0; l < 32; l++) begin : g_lane
    assign lane_entry[l] = {maxima[l].count, neighbours[l], 5'(l), maxima[l].bin};
  end

  for (genvar i = 1; i < 32; i++) begin : g_node
    if (i >= 16) begin : g_leaf
      always_ff @(posedge clk) node[i] <= better(lane_entry[2*i - 32], lane_entry[2*i - 31]);
    end else begin : g_inner
      always_ff @(posedge clk) node[i] <= better(node[2*i], node[2*i + 1]);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      tree_valid <= '0;
    else
      tree_valid <= {tree_valid[3:0], maxima_valid};
  end

  always_ff @(posedge clk) begin
    tree_beat[0] <= beat;
    for (int d = 1; d < 5; d++) tree_beat[d] <= tree_beat[d-1];
  end

  assign root      = node[1];
  assign beat_best = {root.count, root.neighbours, root.lane,
                      root.lane[4] ? ~tree_beat[4] : tree_beat[4], root.bin};

  always_ff @(posedge clk)
    if (tree_valid[4] && (tree_beat[4] == 2'd0 ||
        {beat_best.count, beat_best.neighbours, ~beat_best.column} > {found.count, found.neighbours, ~found.column}))
      found <= beat_best;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      found_valid <= 1'b0;
    else if (tree_valid[4] && tree_beat[4] == 2'd3)
      found_valid <= 1'b1;
    else if (search_go)
      found_valid <= 1'b0;

  // ==========================================================================
  // Column constants
  // ==========================================================================
  // Only Ck's distance below 2^17 (at most 67) and Sk are kept. Ck·A is then
  // A·2^17 minus a 7-bit gap product, which leaves the four wide multipliers
  // free for the other products of a hit.
  //
  // The constants share one EBR with the hit radii (bits 17:6), in its upper
  // half. They are read in the column step, and every radius is read a cycle
  // after the rest of its hit, so the two never meet on the read port.
  (* ram_style = "block" *) logic [35:0] copy_rd [256];
  initial $readmemh(COLUMN_INIT, copy_rd, 128);

  logic [5:0]         rd_index;
  logic [35:0]        copy_rd_value;
  logic               column_load;
  logic [6:0]         column_cos_gap;
  logic signed [17:0] column_sin;
  logic signed [12:0] peak_offset;   // rp
  logic signed [16:0] column_angle;  // (2kp - 127)·250

  always_ff @(posedge clk) begin
    if (hit_valid) copy_rd[{1'b0, capture_bank, capture_index}] <= {18'd0, hit.rd, 6'd0};
    copy_rd_value <= copy_rd[(state == REFIT_COLUMN) ? {1'b1, found.column} : {1'b0, refit_bank, rd_index}];
    rd_index      <= read_index;
    column_load   <= state == REFIT_COLUMN;
    if (column_load) begin
      column_cos_gap <= 7'(-copy_rd_value[6:0]);
      column_sin     <= $signed(copy_rd_value[35:18]);
    end
  end

  assign peak_offset    = 13'($signed({peak_bin - 7'd64, 5'b10000}));
  assign column_angle   = $signed({1'b0, peak_column, 9'd0}) - $signed({7'd0, peak_column, 3'd0})
                          - $signed({8'd0, peak_column, 2'd0}) - 17'sd31750;

  // ==========================================================================
  // Multipliers
  // ==========================================================================
  logic signed [17:0] mul_x [4];
  logic signed [17:0] mul_y [4];
  logic signed [35:0] mul_p [4];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) mul_p[m] <= mul_x[m] * mul_y[m];
  end

  // gap products A·gap and B·gap, fed like the others from their own registers
  logic signed [17:0] gap_x [2];
  logic [6:0]         gap_y [2];
  logic signed [25:0] gap_p [2];

  always_ff @(posedge clk) begin
    gap_x[0] <= $signed(copy_ab_value[35:18]);
    gap_x[1] <= $signed(copy_ab_value[17:0]);
    for (int m = 0; m < 2; m++) begin
      gap_y[m] <= column_cos_gap;
      gap_p[m] <= gap_x[m] * $signed({1'b0, gap_y[m]});
    end
  end

  // ==========================================================================
  // Residual pass
  // ==========================================================================
  logic        issue_active;
  logic [5:0]  issue_left;
  logic [5:0]  stage_valid;

  logic signed [17:0] s2_a, s2_b;
  logic signed [17:0] s3_b;
  logic signed [18:0] s3_a_rel;
  logic [11:0]        s3_rd;
  logic signed [16:0] s4_c_high, s4_u_high;
  logic signed [17:0] s4_b;
  logic signed [18:0] s4_a_rel;
  logic [11:0]        s4_rd;
  logic signed [20:0] s5_distance;
  logic signed [14:0] s5_uq;
  logic [11:0]        s5_rd;
  logic signed [14:0] s6_uq;
  logic signed [9:0]  s6_e;
  logic               s6_used;
  logic               s7_used;

  logic [5:0]         sum_n;
  logic signed [20:0] sum_u;
  logic [32:0]        sum_uu;
  logic signed [15:0] sum_e;
  logic signed [28:0] sum_ue;

  logic signed [21:0] s5_e;
  logic               s5_used;
  logic signed [33:0] s3_c_low, s3_u_low;
  logic signed [19:0] s4_distance;
  logic signed [18:0] s4_u;

  always_comb begin
    s3_c_low    = 34'(mul_p[1]) - 34'(gap_p[0]) + 34'sd65536;   // B·S - A·gap + 2^16
    s3_u_low    = 34'sd65536 - 34'(gap_p[1]) - 34'(mul_p[0]);   // 2^16 - B·gap - A·S
    s4_distance = 20'(s4_a_rel) + 20'(s4_c_high);
    s4_u        = 19'(s4_b) + 19'(s4_u_high);
    s5_e        = 22'(s5_distance) + (22'($signed({1'b0, s5_rd})) ^ {22{!s5_distance[20]}})
                  + 22'(!s5_distance[20]);
    s5_used     = s5_e >= -$signed({13'd0, fit_window}) && s5_e <= $signed({13'd0, fit_window});
  end

  // ==========================================================================
  // Final products and division
  // ==========================================================================
  // Widths follow from N <= 48, |u'| <= 8452 (A and B of 18 bits) and
  // |e| <= 511, which give D < 2^38, |bn| < 2^35 and |an| < 2^48.
  logic [4:0]         final_step;
  logic signed [46:0] final_bn;
  logic [46:0]        bn_magnitude;             // not registered
  logic [37:0]        final_d;
  logic signed [32:0] final_high_ue;            // S1high·Sue
  logic signed [51:0] final_an;
  logic [50:0]        b_product;                // 62500·|bn|, not registered
  logic [47:0]        a_magnitude;
  logic signed [36:0] upper01, upper23;

  logic [16:0]        s1_low;
  logic signed [3:0]  s1_high;
  logic [16:0]        sue_low;
  logic signed [11:0] sue_high;
  logic [16:0]        bn_low, bn_mid;
  logic [12:0]        bn_high;

  assign s1_low       = sum_u[16:0];
  assign s1_high      = 4'(sum_u >>> 17);
  assign sue_low      = sum_ue[16:0];
  assign sue_high     = 12'(sum_ue >>> 17);
  assign bn_magnitude = final_bn[46] ? 47'(-final_bn) : final_bn;
  assign bn_low       = bn_magnitude[16:0];
  assign bn_mid       = bn_magnitude[33:17];
  assign bn_high      = bn_magnitude[46:34];
  assign b_product    = 51'({upper01, mul_p[0][16:0]});
  assign a_magnitude  = 48'(final_an[51] ? -final_an : final_an);

  function automatic logic signed [32:0] high_product(input logic signed [3:0] factor,
                                                      input logic signed [28:0] value);
    logic signed [32:0] term [4];
    for (int i = 0; i < 4; i++) term[i] = factor[i] ? (33'(value) <<< i) : 33'sd0;
    return (term[0] + term[1]) + (term[2] - term[3]);
  endfunction

  function automatic logic [6:0] high_square(input logic signed [3:0] factor);
    logic [3:0] magnitude;
    logic [6:0] sum;
    magnitude = factor[3] ? 4'(-factor) : 4'(factor);
    sum = '0;
    for (int i = 0; i < 4; i++) if (magnitude[i]) sum = sum + (7'(magnitude) << i);
    return sum;
  endfunction

  // Non-restoring division on magnitudes, two digits a cycle. The remainder
  // stays in [-D, D), so 40 bits hold it for every D below 2^38. The leading
  // digits only decide saturation, one for the slope and two for the
  // intercept, and the digits after a saturating one are not used.
  logic signed [39:0] slope_rest, intercept_rest;
  logic [15:0]        slope_bits;       // dividend bits out, quotient digits in
  logic [13:0]        intercept_bits;
  logic               slope_negative, intercept_negative;

  function automatic logic [40:0] divide_step(input logic signed [39:0] rest, input logic next,
                                              input logic [37:0] divisor);
    logic signed [39:0] shifted, result;
    shifted = {rest[38:0], next};
    result  = shifted + ($signed({2'b00, divisor}) ^ {40{!rest[39]}}) + 40'(!rest[39]);
    return {!result[39], result};
  endfunction

  // Partial products are joined above bit 17 only, in one adder per pair of
  // multipliers that every step of the final products shares. The steps that
  // change a term are decoded a cycle early to keep the joins short.
  logic join_square, join_top;

  always_ff @(posedge clk) begin
    join_square <= state == REFIT_FINAL && final_step == 5'd2;
    join_top    <= state == REFIT_FINAL && final_step == 5'd4;
  end

  always_comb begin
    upper01 = 37'(mul_p[0] >>> 17) + 37'(mul_p[1])
              + (join_top ? (37'(mul_p[2]) <<< 17) : 37'sd0);
    upper23 = 37'(mul_p[2] >>> 17) + (join_square ? (37'(mul_p[3]) <<< 1) : 37'(mul_p[3]));
  end

  // ==========================================================================
  // Multiplier operands
  // ==========================================================================
  // Each DSP is fed straight from its own operand registers, and the choice
  // between residual and final operands is made ahead of them, because the
  // DSP columns lie far from the logic in a full engine.
  logic               mul_finals;
  logic signed [17:0] next_x [4];
  logic signed [17:0] next_y [4];

  assign mul_finals = state == REFIT_FINAL && final_step < 5'd4;

  // The squares and cross products of unused hits are formed too, and left
  // out of the sums by s7_used, which keeps the window compare off the DSP
  // operand path.
  always_comb begin
    // residual pass, from the inputs of the stage registers
    next_x[0] = $signed(copy_ab_value[35:18]);
    next_x[1] = $signed(copy_ab_value[17:0]);
    next_x[2] = 18'(s5_uq);
    next_x[3] = 18'(s5_uq);
    next_y[0] = column_sin;
    next_y[1] = column_sin;
    next_y[2] = 18'(s5_uq);
    next_y[3] = 18'(10'(s5_e));

    if (mul_finals) begin
      case (final_step)
        5'd0: begin   // N·Sue and S1·Se
          next_x[0] = 18'(sum_n);
          next_x[1] = 18'(sum_n);
          next_x[2] = $signed({1'b0, s1_low});
          next_x[3] = 18'(s1_high);
          next_y[0] = $signed({1'b0, sue_low});
          next_y[1] = 18'(sue_high);
          next_y[2] = 18'(sum_e);
          next_y[3] = 18'(sum_e);
        end
        5'd1: begin   // N·S2 and S1²
          next_x[0] = 18'(sum_n);
          next_x[1] = 18'(sum_n);
          next_x[2] = $signed({1'b0, s1_low});
          next_x[3] = 18'(s1_high);
          next_y[0] = $signed({1'b0, sum_uu[16:0]});
          next_y[1] = $signed({2'b0, sum_uu[32:17]});
          next_y[2] = $signed({1'b0, s1_low});
          next_y[3] = $signed({1'b0, s1_low});
        end
        5'd2: begin   // S2·Se and S1low·Sue
          next_x[0] = 18'(sum_e);
          next_x[1] = 18'(sum_e);
          next_x[2] = $signed({1'b0, s1_low});
          next_x[3] = 18'(sue_high);
          next_y[0] = $signed({1'b0, sum_uu[16:0]});
          next_y[1] = $signed({2'b0, sum_uu[32:17]});
          next_y[2] = $signed({1'b0, sue_low});
          next_y[3] = $signed({1'b0, s1_low});
        end
        default: begin   // 62500·|bn|
          next_x[0] = $signed({1'b0, bn_low});
          next_x[1] = $signed({1'b0, bn_mid});
          next_x[2] = $signed({5'b0, bn_high});
          next_x[3] = 18'sd0;
          next_y[0] = 18'sd62500;
          next_y[1] = 18'sd62500;
          next_y[2] = 18'sd62500;
          next_y[3] = 18'sd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      mul_x[m] <= next_x[m];
      mul_y[m] <= next_y[m];
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic        fit_needed;
  logic        road_kept_usable;
  logic        road_kept_overflow;
  logic        fit_ok;
  logic [14:0] slope_value;
  logic [11:0] intercept_value;

  assign fit_ok          = sum_n >= 6'd3 && final_d != '0;
  assign slope_value     = slope_bits[15] ? 15'd32767 : slope_bits[14:0];
  assign intercept_value = (intercept_bits[13:12] != '0) ? 12'd4095 : intercept_bits[11:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= REFIT_IDLE;
      peak_count     <= '0;
      peak_column    <= '0;
      peak_bin       <= '0;
      peak_taken     <= 1'b0;
      bank_release   <= 1'b0;
      refit_bank     <= 1'b0;
      read_index     <= '0;
      issue_active   <= 1'b0;
      issue_left     <= '0;
      stage_valid    <= '0;
      final_step     <= '0;
      fit_needed     <= 1'b0;
      road_kept_usable   <= 1'b0;
      road_kept_overflow <= 1'b0;
      segment_valid  <= 1'b0;
      segment        <= '0;
    end else begin
      peak_taken    <= 1'b0;
      bank_release  <= 1'b0;
      segment_valid <= 1'b0;

      // hit reads, one a cycle
      if (issue_active) begin
        read_index <= read_index + 1'b1;
        issue_left <= issue_left - 1'b1;
        if (issue_left == 6'd1) begin
          issue_active <= 1'b0;
          bank_release <= 1'b1;
        end
      end
      stage_valid <= {stage_valid[4:0], issue_active};
      if (bank_release) refit_bank <= !refit_bank;

      case (state)
        REFIT_IDLE: begin
          if (search_go) state <= REFIT_COLUMN;
        end

        REFIT_COLUMN: begin
          peak_count         <= found.count;
          peak_column        <= found.column;
          peak_bin           <= found.bin;
          fit_needed         <= bank_usable[refit_bank] && found.count >= peak_min;
          road_kept_usable   <= bank_usable[refit_bank];
          road_kept_overflow <= bank_overflow[refit_bank];
          read_index         <= '0;
          issue_left         <= bank_count[refit_bank];
          if (bank_usable[refit_bank] && found.count >= peak_min && bank_count[refit_bank] != 6'd0)
            issue_active <= 1'b1;
          else
            bank_release <= 1'b1;
          final_step <= '0;
          state      <= REFIT_PASS;
        end

        REFIT_PASS: begin
          // peak taken in the first cycle, after which the next road may end
          if (final_step == 5'd0) begin
            peak_taken <= 1'b1;
            final_step <= 5'd1;
          end else if (!fit_needed) begin
            segment_valid <= 1'b1;
            segment       <= '0;
            if (road_kept_usable) begin
              segment.peak_count <= peak_count;
              segment.column     <= peak_column;
              segment.bin        <= peak_bin;
              segment.overflow   <= road_kept_overflow;
            end
            state <= REFIT_IDLE;
          end else if (!issue_active && stage_valid == '0) begin
            final_step <= '0;
            state      <= REFIT_FINAL;
          end
        end

        REFIT_FINAL: begin
          final_step <= final_step + 1'b1;
          if (final_step == 5'd14) begin
            segment_valid      <= 1'b1;
            segment.valid      <= fit_ok;
            segment.angle      <= '0;
            segment.offset     <= '0;
            segment.fit_hits   <= sum_n;
            segment.peak_count <= peak_count;
            segment.column     <= peak_column;
            segment.bin        <= peak_bin;
            segment.overflow   <= road_kept_overflow;
            if (fit_ok) begin
              segment.angle  <= column_angle + (17'(slope_value) ^ {17{!slope_negative}}) + 17'(!slope_negative);
              segment.offset <= 14'(peak_offset) + (14'(intercept_value) ^ {14{intercept_negative}})
                                + 14'(intercept_negative);
            end
            state <= REFIT_IDLE;
          end
        end

        default: state <= REFIT_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Residual pipeline
  // ==========================================================================
  always_ff @(posedge clk) begin
    // stage 2: hit in fabric registers
    {s2_a, s2_b} <= copy_ab_value;

    // stage 3: A·S, B·S and the gap products in the DSPs
    s3_a_rel  <= 19'(s2_a) - 19'(peak_offset);
    s3_b      <= s2_b;
    s3_rd     <= copy_rd_value[17:6];

    // stage 4: rounded high parts of c and u
    s4_c_high <= 17'(s3_c_low >>> 17);
    s4_u_high <= 17'(s3_u_low >>> 17);
    s4_a_rel  <= s3_a_rel;
    s4_b      <= s3_b;
    s4_rd     <= s3_rd;

    // stage 5: c - rp and u'
    s5_distance <= 21'(s4_distance);
    s5_uq       <= 15'(s4_u >>> 4);
    s5_rd       <= s4_rd;

    // stage 6: residual and window
    s6_used <= s5_used && stage_valid[4];
    s6_uq   <= s5_uq;
    s6_e    <= 10'(s5_e);

    // stage 7: squares and cross products in the DSPs
    s7_used <= s6_used;
  end

  // The sums have no reset, so that their clear in the column step, ahead of
  // every pass, maps to the flip-flop reset.
  always_ff @(posedge clk) begin
    if (state == REFIT_COLUMN) begin
      sum_n  <= '0;
      sum_u  <= '0;
      sum_uu <= '0;
      sum_e  <= '0;
      sum_ue <= '0;
    end else begin
      if (s6_used) begin
        sum_n <= sum_n + 1'b1;
        sum_u <= sum_u + 21'(s6_uq);
        sum_e <= sum_e + 16'(s6_e);
      end
      if (s7_used) begin
        sum_uu <= sum_uu + 33'(mul_p[2]);
        sum_ue <= sum_ue + 29'(mul_p[3]);
      end
    end
  end

  // Final products, one group of four a cycle. The terms of S1high are added
  // a step after their join, S1high² into D and S1high·Sue into an, on the
  // upper bits only.
  always_ff @(posedge clk) begin
    if (state == REFIT_FINAL) begin
      case (final_step)
        5'd2: begin
          final_bn      <= 47'({upper01, mul_p[0][16:0]}) - 47'({upper23, mul_p[2][16:0]});
          final_high_ue <= high_product(s1_high, sum_ue);
        end
        5'd3: begin
          final_d        <= 38'({upper01, mul_p[0][16:0]}) - 38'({upper23, mul_p[2][16:0]});
          slope_negative <= final_bn[46];
        end
        5'd4: begin
          final_d  <= {final_d[37:34] - 4'(high_square(s1_high)), final_d[33:0]};
          final_an <= 52'({upper01, mul_p[0][16:0]}) - 52'({upper23, mul_p[2][16:0]});
        end
        5'd5: final_an <= {final_an[51:17] - 35'(final_high_ue), final_an[16:0]};
        default: ;
      endcase
    end
  end

  // dividers, slope from step 5 and intercept from step 6, both done by 13
  always_ff @(posedge clk) begin
    logic [40:0] first, second;
    if (state == REFIT_FINAL && final_step == 5'd5) begin
      slope_rest <= 40'(b_product[50:16]);
      slope_bits <= b_product[15:0];
    end else begin
      first      = divide_step(slope_rest, slope_bits[15], final_d);
      second     = divide_step(first[39:0], slope_bits[14], final_d);
      slope_rest <= second[39:0];
      slope_bits <= {slope_bits[13:0], first[40], second[40]};
    end

    if (state == REFIT_FINAL && final_step == 5'd6) begin
      intercept_rest     <= 40'(a_magnitude[47:14]);
      intercept_bits     <= a_magnitude[13:0];
      intercept_negative <= final_an[51];
    end else begin
      first          = divide_step(intercept_rest, intercept_bits[13], final_d);
      second         = divide_step(first[39:0], intercept_bits[12], final_d);
      intercept_rest <= second[39:0];
      intercept_bits <= {intercept_bits[11:0], first[40], second[40]};
    end
  end

endmodule
