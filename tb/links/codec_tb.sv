// ----------------------------------------------------------------------------
// codec_tb.sv  8b/10b encoder and decoder against a reference
// ----------------------------------------------------------------------------
`timescale 1ps/1ps
module codec_tb;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ps FAIL %s", $time, message);
  endtask

  // ==========================================================================
  // Reference 8b/10b, written from the code tables independently of the RTL
  // ==========================================================================

  // The tables are flat vectors with entry 0 on the left, because Icarus
  // takes no array parameter.

  // abcdei for RD-, a in bit 5
  localparam logic [32*6-1:0] TABLE6 = {
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  // fghj for RD-, f in bit 3, entry 7 is P7
  localparam logic [8*4-1:0] TABLE4 = {
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};

  // returns {running disparity after the group, group}
  function automatic logic [10:0] reference_encode(input logic [7:0] value, input logic k,
                                                   input logic rd_in);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] x;
    logic [2:0] y;
    logic [9:0] symbol;
    logic       rd;
    rd = rd_in;
    x = value[4:0];
    y = value[7:5];
    six = (k && x == 28) ? 6'b001111 : TABLE6[6*(31 - x) +: 6];
    if (rd && ($countones(six) != 3 || six == 6'b111000))
      six = ~six;
    if ($countones(six) != 3)
      rd = ($countones(six) > 3);
    if (y == 7 && (k || (!rd && (x == 17 || x == 18 || x == 20))
                     || (rd && (x == 11 || x == 13 || x == 14))))
      four = 4'b0111;
    else
      four = TABLE4[4*(7 - y) +: 4];
    if (rd && ($countones(four) != 2 || four == 4'b1100))
      four = ~four;
    else if (!rd && k && x == 28 && $countones(four) == 2 && four != 4'b1100)
      four = ~four;
    if ($countones(four) != 2)
      rd = ($countones(four) > 2);
    for (int i = 0; i < 6; i++) symbol[i] = six[5 - i];
    for (int i = 0; i < 4; i++) symbol[6 + i] = four[3 - i];
    return {rd, symbol};
  endfunction

  // ==========================================================================
  // Encoder and decoder
  // ==========================================================================

  logic [7:0] codec_data;
  logic       codec_k;
  logic       codec_rd;
  logic [9:0] codec_symbol;
  logic       codec_rd_out;

  encoder_8b10b codec_encoder (
    .data   (codec_data),
    .k      (codec_k),
    .rd_in  (codec_rd),
    .symbol (codec_symbol),
    .rd_out (codec_rd_out)
  );

  logic       codec_clk = 1'b0;
  logic       codec_rst = 1'b1;
  logic       codec_valid = 1'b0;
  logic [9:0] codec_in;
  logic       codec_resync = 1'b0;
  logic       codec_out_valid;
  logic [7:0] codec_out_data;
  logic       codec_out_k;
  logic       codec_out_comma;
  logic       codec_code_error;
  logic       codec_disparity_error;

  decoder_8b10b codec_decoder (
    .clk             (codec_clk),
    .rst             (codec_rst),
    .in_valid        (codec_valid),
    .in_symbol       (codec_in),
    .resync          (codec_resync),
    .out_valid       (codec_out_valid),
    .out_data        (codec_out_data),
    .out_k           (codec_out_k),
    .out_comma       (codec_out_comma),
    .code_error      (codec_code_error),
    .disparity_error (codec_disparity_error)
  );

  int commas_flagged = 0;

  task automatic codec_step();
    #5000 codec_clk = 1'b1;
    #5000 codec_clk = 1'b0;
  endtask

  // one symbol through the decoder after a known disparity is set up
  task automatic decode_one(input logic rd_before, input logic [9:0] symbol,
                            output logic [7:0] data, output logic k,
                            output logic code_error, output logic disparity_error);
    logic [9:0] primer;
    logic       rd;
    // K28.5 leaves the disparity inverted, so pick the form that ends in rd_before
    rd     = !rd_before;
    {rd, primer} = reference_encode(8'hBC, 1'b1, rd);
    codec_valid  = 1'b1;
    codec_resync = 1'b1;
    codec_in     = primer;
    codec_step();
    codec_resync = 1'b0;
    codec_in     = symbol;
    codec_step();
    codec_valid  = 1'b0;
    codec_step();
    // the comma flag is a K28.5 without either error while the output is valid
    if (codec_out_comma !== (codec_out_valid && codec_out_k && codec_out_data == 8'hBC
                             && !codec_code_error && !codec_disparity_error))
      fail($sformatf("comma flag %0d for %b: %h k%0d errors %0d%0d", codec_out_comma, symbol,
                     codec_out_data, codec_out_k, codec_code_error, codec_disparity_error));
    if (codec_out_comma)
      commas_flagged++;
    codec_step();
    data            = codec_out_data;
    k               = codec_out_k;
    code_error      = codec_code_error;
    disparity_error = codec_disparity_error;
  endtask

  localparam logic [12*8-1:0] K_CODES = {8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC,
                                          8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};

  task automatic test_codec();
    logic [9:0] symbol;
    logic       rd;
    logic [7:0] data;
    logic       k, code_error, disparity_error;
    int         legal [2][1024];
    int         accepted;
    int         produced;

    // published code groups, abcdei fghj written with a first
    codec_data = 8'h00; codec_k = 1'b0; codec_rd = 1'b0; #1;
    if (codec_symbol != 10'b0010111001) fail($sformatf("D0.0- %b", codec_symbol));
    codec_data = 8'hB5; codec_k = 1'b0; codec_rd = 1'b1; #1;
    if (codec_symbol != 10'b0101010101) fail($sformatf("D21.5+ %b", codec_symbol));
    codec_data = 8'hBC; codec_k = 1'b1; codec_rd = 1'b0; #1;
    if (codec_symbol != 10'b0101111100) fail($sformatf("K28.5- %b", codec_symbol));
    codec_data = 8'hFB; codec_k = 1'b1; codec_rd = 1'b0; #1;
    if (codec_symbol != 10'b0001011011) fail($sformatf("K27.7- %b", codec_symbol));
    codec_data = 8'h70; codec_k = 1'b0; codec_rd = 1'b0; #1;
    if (codec_symbol != 10'b1100110110) fail($sformatf("D16.3- %b", codec_symbol));

    // encoder against the reference for every character and disparity
    foreach (legal[r, i]) legal[r][i] = 0;
    produced = 0;
    for (int value = 0; value < 256 + 12; value++) begin
      for (int start = 0; start < 2; start++) begin
        codec_k    = value >= 256;
        codec_data = codec_k ? K_CODES[8*(267 - value) +: 8] : 8'(value);
        codec_rd   = start[0];
        rd         = start[0];
        #1;
        {rd, symbol} = reference_encode(codec_data, codec_k, rd);
        if (codec_symbol != symbol || codec_rd_out != rd)
          fail($sformatf("encode %h k%0d rd%0d: %b, expected %b", codec_data, codec_k,
                         start, codec_symbol, symbol));
        if (legal[start][symbol] == 0) produced++;
        legal[start][symbol] = 1;
      end
    end

    // decoder: every produced group decodes back, every other group is an error
    codec_rst = 1'b0;
    accepted  = 0;
    for (int value = 0; value < 256 + 12; value++) begin
      for (int start = 0; start < 2; start++) begin
        logic kk;
        logic [7:0] dd;
        kk = value >= 256;
        dd = kk ? K_CODES[8*(267 - value) +: 8] : 8'(value);
        rd = start[0];
        {rd, symbol} = reference_encode(dd, kk, rd);
        decode_one(start[0], symbol, data, k, code_error, disparity_error);
        if (data != dd || k != kk || code_error || disparity_error)
          fail($sformatf("decode %b: %h k%0d errors %0d%0d, expected %h k%0d",
                         symbol, data, k, code_error, disparity_error, dd, kk));
      end
    end
    for (int s = 0; s < 1024; s++) begin
      for (int start = 0; start < 2; start++) begin
        decode_one(start[0], 10'(s), data, k, code_error, disparity_error);
        if (!code_error && !disparity_error) begin
          accepted++;
          if (legal[start][s] == 0) fail($sformatf("group %b accepted at RD%0d", 10'(s), start));
        end else if (legal[start][s] != 0) begin
          fail($sformatf("group %b rejected at RD%0d", 10'(s), start));
        end
      end
    end
    if (accepted != produced)
      fail($sformatf("decoder accepts %0d groups, encoder makes %0d", accepted, produced));

    // wrong running disparity is flagged: K28.5+ after a negative disparity
    decode_one(1'b0, 10'b1010000011, data, k, code_error, disparity_error);
    if (!disparity_error) fail("K28.5+ at RD- not flagged");
    // K28.5 at both disparities in each of the two loops, and no other group
    if (commas_flagged != 4)
      fail($sformatf("comma flag set on %0d groups, expected 4", commas_flagged));
    $display("codec: %0d groups and disparities produced, %0d accepted, %0d commas flagged",
             produced, accepted, commas_flagged);
  endtask

  initial begin
    test_codec();
    if (errors == 0) $display("PASS codec_tb");
    else             $fatal(1, "FAIL codec_tb: %0d errors", errors);
    $finish;
  end

endmodule
