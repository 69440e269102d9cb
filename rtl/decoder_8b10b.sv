// ----------------------------------------------------------------------------
// decoder_8b10b.sv  8b/10b decoder with disparity check
// ----------------------------------------------------------------------------
module decoder_8b10b (
  input  logic       clk,
  input  logic       rst,
  input  logic       in_valid,
  input  logic [9:0] in_symbol,       // bit 0 is code bit a
  input  logic       resync,          // running disparity unknown

  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       out_k,
  output logic       out_comma,       // K28.5 without a code or disparity error
  output logic       code_error,
  output logic       disparity_error
);

  // Block classes. A block either needs a running disparity of one sign or
  // accepts both, and either sets the disparity or leaves it.
  typedef struct packed {
    logic needs_negative;
    logic needs_positive;
    logic sets_positive;
    logic sets_negative;
  } block_class_t;

  function automatic block_class_t classify(input int ones, input logic alternate_negative,
                                            input logic alternate_positive, input int half);
    block_class_t c;
    c.needs_negative = (ones > half) || alternate_negative;
    c.needs_positive = (ones < half) || alternate_positive;
    c.sets_positive  = (ones > half);
    c.sets_negative  = (ones < half);
    return c;
  endfunction

  // ==========================================================================
  // Stage 1: table look-up
  // ==========================================================================

  logic [5:0] code6;
  logic [3:0] code4;
  logic [3:0] code4_k28;
  logic [4:0] x;
  logic [2:0] y;
  logic       valid6;
  logic       valid4;
  logic       k28;
  logic       k_other;
  logic       bad_combination;
  logic       is_alternate7;
  logic       is_primary7;
  block_class_t class6, class4;

  always_comb begin
    for (int i = 0; i < 6; i++)
      code6[5 - i] = in_symbol[i];
    for (int i = 0; i < 4; i++)
      code4[3 - i] = in_symbol[6 + i];
  end

  // ---- 6b -> 5b ----------------------------------------------------------
  always_comb begin
    valid6 = 1'b1;
    k28    = 1'b0;
    case (code6)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110:            x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      6'b001111, 6'b110000: begin x = 5'd28; k28 = 1'b1; end
      default: begin x = 5'd0; valid6 = 1'b0; end
    endcase
    class6 = classify($countones(code6), code6 == 6'b111000, code6 == 6'b000111, 3);
  end

  // ---- 4b -> 3b ----------------------------------------------------------
  always_comb begin
    // K28 after a negative 6b block sends its balanced codes inverted
    if (k28 && code6 == 6'b110000 && $countones(code4) == 2
        && code4 != 4'b1100 && code4 != 4'b0011)
      code4_k28 = ~code4;
    else
      code4_k28 = code4;

    valid4        = 1'b1;
    is_alternate7 = 1'b0;
    is_primary7   = 1'b0;
    case (code4_k28)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      4'b1110, 4'b0001: begin y = 3'd7; is_primary7 = 1'b1; end
      4'b0111, 4'b1000: begin y = 3'd7; is_alternate7 = 1'b1; end
      default: begin y = 3'd0; valid4 = 1'b0; end
    endcase
    class4 = classify($countones(code4), code4 == 4'b1100, code4 == 4'b0011, 2);

    // K23.7, K27.7, K29.7 and K30.7 are the only alternate forms outside the
    // data codes that need them
    k_other = is_alternate7 && !k28
           && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30);

    bad_combination =
         (is_alternate7 && !k28 && !k_other
          && !(code4 == 4'b0111 && (x == 5'd17 || x == 5'd18 || x == 5'd20))
          && !(code4 == 4'b1000 && (x == 5'd11 || x == 5'd13 || x == 5'd14)))
      || (is_primary7 && k28)
      || (code4 == 4'b1110 && (x == 5'd17 || x == 5'd18 || x == 5'd20))
      || (code4 == 4'b0001 && (x == 5'd11 || x == 5'd13 || x == 5'd14));
  end

  logic         stage_valid;
  logic         stage_resync;
  logic [7:0]   stage_data;
  logic         stage_k;
  logic         stage_comma;
  logic         stage_code_error;
  block_class_t stage_class6, stage_class4;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_valid      <= 1'b0;
      stage_resync     <= 1'b0;
      stage_data       <= '0;
      stage_k          <= 1'b0;
      stage_comma      <= 1'b0;
      stage_code_error <= 1'b0;
      stage_class6     <= '0;
      stage_class4     <= '0;
    end else begin
      stage_valid      <= in_valid;
      stage_resync     <= resync;
      stage_data       <= {y, x};
      stage_k          <= k28 || k_other;
      // K28.5 is the only K character with x = 28 and y = 5
      stage_comma      <= k28 && y == 3'd5;
      stage_code_error <= !valid6 || !valid4 || bad_combination;
      stage_class6     <= class6;
      stage_class4     <= class4;
    end
  end

  // ==========================================================================
  // Stage 2: running disparity
  // ==========================================================================

  logic rd;
  logic rd_known;
  logic rd_start;
  logic rd_middle;
  logic rd_next;
  logic mismatch;

  always_comb begin
    // an unknown disparity takes the value the first block needs
    if (stage_resync || !rd_known)
      rd_start = stage_class6.needs_positive;
    else
      rd_start = rd;

    if (stage_class6.sets_positive)
      rd_middle = 1'b1;
    else if (stage_class6.sets_negative)
      rd_middle = 1'b0;
    else
      rd_middle = rd_start;

    if (stage_class4.sets_positive)
      rd_next = 1'b1;
    else if (stage_class4.sets_negative)
      rd_next = 1'b0;
    else
      rd_next = rd_middle;

    mismatch = ( rd_start && stage_class6.needs_negative)
            || (!rd_start && stage_class6.needs_positive)
            || ( rd_middle && stage_class4.needs_negative)
            || (!rd_middle && stage_class4.needs_positive);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rd              <= 1'b0;
      rd_known        <= 1'b0;
      out_valid       <= 1'b0;
      out_data        <= '0;
      out_k           <= 1'b0;
      out_comma       <= 1'b0;
      code_error      <= 1'b0;
      disparity_error <= 1'b0;
    end else begin
      out_valid <= stage_valid;
      // The comma class is registered here, so the framing logic after the
      // decoder starts at a flop and not at an 8-bit compare.
      out_comma <= stage_valid && stage_comma && !stage_code_error && !mismatch;
      if (stage_valid) begin
        rd              <= rd_next;
        rd_known        <= 1'b1;
        out_data        <= stage_data;
        out_k           <= stage_k;
        code_error      <= stage_code_error;
        disparity_error <= mismatch && !stage_code_error;
      end else if (stage_resync) begin
        rd_known <= 1'b0;
      end
    end
  end

endmodule
