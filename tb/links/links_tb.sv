// ----------------------------------------------------------------------------
// links_tb.sv  Development testbench of the link layer
// ----------------------------------------------------------------------------
`timescale 1ps/1ps
module links_tb;

  localparam int DWELL       = 8;
  localparam int TAP_STEP    = 16;
  localparam int BIT_PS      = 2500;
  localparam int ENGINE_PS   = 12500;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ps FAIL %s", $time, message);
  endtask

  // ==========================================================================
  // Reference 8b/10b, written from the code tables independently of the RTL
  // ==========================================================================

  // abcdei for RD-, a in bit 5
  localparam logic [5:0] TABLE6 [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  // fghj for RD-, f in bit 3, entry 7 is P7
  localparam logic [3:0] TABLE4 [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};

  function automatic logic [9:0] reference_encode(input logic [7:0] value, input logic k,
                                                  inout logic rd);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] x;
    logic [2:0] y;
    logic [9:0] symbol;
    x = value[4:0];
    y = value[7:5];
    six = (k && x == 28) ? 6'b001111 : TABLE6[x];
    if (rd && ($countones(six) != 3 || six == 6'b111000))
      six = ~six;
    if ($countones(six) != 3)
      rd = ($countones(six) > 3);
    if (y == 7 && (k || (!rd && (x == 17 || x == 18 || x == 20))
                     || (rd && (x == 11 || x == 13 || x == 14))))
      four = 4'b0111;
    else
      four = TABLE4[y];
    if (rd && ($countones(four) != 2 || four == 4'b1100))
      four = ~four;
    else if (!rd && k && x == 28 && $countones(four) == 2 && four != 4'b1100)
      four = ~four;
    if ($countones(four) != 2)
      rd = ($countones(four) > 2);
    for (int i = 0; i < 6; i++) symbol[i] = six[5 - i];
    for (int i = 0; i < 4; i++) symbol[6 + i] = four[3 - i];
    return symbol;
  endfunction

  // ==========================================================================
  // Part 1: codec tables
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
    .code_error      (codec_code_error),
    .disparity_error (codec_disparity_error)
  );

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
    primer = reference_encode(8'hBC, 1'b1, rd);
    codec_valid  = 1'b1;
    codec_resync = 1'b1;
    codec_in     = primer;
    codec_step();
    codec_resync = 1'b0;
    codec_in     = symbol;
    codec_step();
    codec_valid  = 1'b0;
    codec_step();
    codec_step();
    data            = codec_out_data;
    k               = codec_out_k;
    code_error      = codec_code_error;
    disparity_error = codec_disparity_error;
  endtask

  localparam logic [7:0] K_CODES [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC,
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
        codec_data = codec_k ? K_CODES[value - 256] : 8'(value);
        codec_rd   = start[0];
        rd         = start[0];
        #1;
        symbol = reference_encode(codec_data, codec_k, rd);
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
        dd = kk ? K_CODES[value - 256] : 8'(value);
        rd = start[0];
        symbol = reference_encode(dd, kk, rd);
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
    $display("codec: %0d groups and disparities produced, %0d accepted", produced, accepted);
  endtask

  // ==========================================================================
  // Part 2: hit link
  // ==========================================================================

  logic [1:0] hit_pad = 2'b00;
  logic       hit_forwarded = 1'b0;
  logic       hit_eclk;
  logic       hit_sclk;
  logic       hit_sclk_rst = 1'b1;
  logic       engine_clk = 1'b0;
  logic       engine_rst = 1'b1;
  logic       hit_valid;
  logic [31:0] hit_bits;
  logic       hit_lost;
  logic       hit_aligned;
  logic [15:0] word_count, partial_count, violation_count, loss_count, drop_count;

  ECLKSYNCB hit_edge_sync (.ECLKI(hit_forwarded), .STOP(1'b0), .ECLKO(hit_eclk));
  CLKDIVF #(.DIV("2.0")) hit_divider (.CLKI(hit_eclk), .RST(1'b0), .ALIGNWD(1'b0),
                                      .CDIVX(hit_sclk));

  hit_link_rx #(
    .DWELL    (DWELL),
    .TAP_STEP (TAP_STEP)
  ) hit_link (
    .eclk            (hit_eclk),
    .sclk            (hit_sclk),
    .sclk_rst        (hit_sclk_rst),
    .pad             (hit_pad),
    .clk             (engine_clk),
    .rst             (engine_rst),
    .hit_valid       (hit_valid),
    .hit             (hit_bits),
    .lost            (hit_lost),
    .aligned         (hit_aligned),
    .word_count      (word_count),
    .partial_count   (partial_count),
    .violation_count (violation_count),
    .loss_count      (loss_count),
    .drop_count      (drop_count)
  );

  always #(ENGINE_PS / 2) engine_clk = !engine_clk;

  // ---- transmitter --------------------------------------------------------
  // Both lanes and the clock come from one time base whose bit period drifts
  // by a few hundred ppm. The clock has an edge in the centre of every bit.
  real    link_ppm = 0.0;
  int     lane_skew_ps [2];
  int     jitter_ps = 40;
  logic   mute = 1'b0;
  int     error_rate = 0;          // one bit error per this many characters
  int     injected = 0;
  logic   disturbed = 1'b0;
  realtime last_disturbance = 0;

  typedef struct {
    logic [31:0] value;
    logic        required;
  } sent_word_t;

  sent_word_t sent [2][$];
  logic [9:0] lane_symbols [2][$];
  logic       lane_rd [2] = '{1'b0, 1'b0};
  int unsigned sequence_number [2] = '{0, 0};

  task automatic queue_character(input int lane, input logic [7:0] value, input logic k);
    lane_symbols[lane].push_back(reference_encode(value, k, lane_rd[lane]));
  endtask

  // a comma and one to sixteen words
  task automatic queue_block(input int lane);
    int words;
    logic required;
    words = $urandom_range(16, 1);
    queue_character(lane, 8'hBC, 1'b1);
    if ($urandom_range(3, 0) == 0)
      queue_character(lane, 8'hBC, 1'b1);
    required = hit_link.lanes[0].receiver.aligned && hit_link.lanes[1].receiver.aligned
            && !disturbed && ($realtime - last_disturbance > 3_000_000);
    for (int w = 0; w < words; w++) begin
      logic [31:0] value;
      sent_word_t entry;
      value = {1'(lane), 31'(sequence_number[lane])};
      sequence_number[lane]++;
      entry.value    = value;
      entry.required = required;
      sent[lane].push_back(entry);
      for (int b = 3; b >= 0; b--)
        queue_character(lane, value[8*b +: 8], 1'b0);
    end
  endtask

  logic link_running = 1'b0;
  logic [1:0] hit_raw = 2'b00;

  for (genvar lane = 0; lane < 2; lane++) begin : skew
    transport_delay lane_delay (
      .in        (hit_raw[lane]),
      .delay_ps  (lane_skew_ps[lane]),
      .jitter_ps (jitter_ps),
      .out       (hit_pad[lane])
    );
  end

  initial begin
    realtime next_edge;
    int      bit_index;
    int      flip;
    logic [9:0] current [2];
    wait (link_running);
    next_edge = $realtime;
    bit_index = 0;
    forever begin
      if (bit_index == 0) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (lane_symbols[lane].size() == 0)
            queue_block(lane);
          current[lane] = lane_symbols[lane].pop_front();
          if (error_rate != 0 && $urandom_range(error_rate - 1, 0) == 0) begin
            flip = $urandom_range(9, 0);
            current[lane][flip] = !current[lane][flip];
            injected++;
          end
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        hit_raw[lane] = mute ? 1'b0 : current[lane][bit_index];
      end
      next_edge = next_edge + BIT_PS * (1.0 + link_ppm * 1.0e-6);
      #((next_edge - $realtime) / 2);
      hit_forwarded = !hit_forwarded;
      #(next_edge - $realtime);
      bit_index = (bit_index == 9) ? 0 : bit_index + 1;
    end
  end

  task automatic run_link(input realtime length);
    #(length);
  endtask

  // ---- receiver check -------------------------------------------------------
  int received = 0;
  int corrupt  = 0;
  int missed_required = 0;
  int missed_allowed  = 0;

  always @(posedge engine_clk) begin
    if (hit_valid) begin
      int lane;
      int position;
      lane     = int'(hit_bits[31]);
      position = -1;
      foreach (sent[lane][i])
        if (sent[lane][i].value == hit_bits) begin
          position = i;
          break;
        end
      if (position < 0) begin
        corrupt++;
        if ($realtime - last_disturbance > 3_000_000 && !disturbed)
          fail($sformatf("word %h not sent, duplicated or out of order", hit_bits));
      end else begin
        for (int i = 0; i < position; i++) begin
          sent_word_t skipped;
          skipped = sent[lane].pop_front();
          if (skipped.required) begin
            missed_required++;
            fail($sformatf("word %h lost", skipped.value));
          end else begin
            missed_allowed++;
          end
        end
        void'(sent[lane].pop_front());
        received++;
      end
    end
  end

  // words in flight when a disturbance starts may be lost
  task automatic disturb(input logic on);
    disturbed = on;
    last_disturbance = $realtime;
    if (on)
      for (int lane = 0; lane < 2; lane++)
        foreach (sent[lane][i])
          sent[lane][i].required = 1'b0;
  endtask

  task automatic test_hit_link();
    realtime start;
    lane_skew_ps[0] = $urandom_range(400, 0);
    lane_skew_ps[1] = $urandom_range(400, 0);
    link_ppm = 150.0;
    disturb(1'b1);
    #20ns hit_sclk_rst = 1'b0;
    engine_rst = 1'b0;
    start = $realtime;

    // alignment
    link_running = 1'b1;
    while (!hit_aligned && $realtime < start + 12_000_000) #10ns;
    if (!hit_aligned) fail("hit link did not align");
    else $display("hit link aligned after %0d crossings, taps %0d and %0d",
                  int'(($realtime - start) / 25000),
                  hit_link.lanes[0].receiver.delay_tap, hit_link.lanes[1].receiver.delay_tap);
    run_link(1_000_000);
    disturb(1'b0);

    // clean traffic with a slow drift
    link_ppm = -200.0;
    run_link(20_000_000);

    // bit errors
    disturb(1'b1);
    error_rate = 100;
    run_link(10_000_000);
    error_rate = 0;
    run_link(8_000_000);
    disturb(1'b0);
    $display("bit errors: %0d injected, %0d partial words, %0d violations, %0d losses",
             injected, partial_count, violation_count, loss_count);
    if (partial_count == 0 || violation_count == 0)
      fail("injected errors were not counted");
    run_link(10_000_000);

    // muted link: loss in the engine domain, then realignment
    disturb(1'b1);
    mute  = 1'b1;
    start = $realtime;
    while (!hit_lost && $realtime < start + 4_000_000) #10ns;
    if (!hit_lost) fail("muted link not reported lost");
    else $display("muted link reported lost after %0d ns", int'(($realtime - start) / 1000));
    run_link(1_000_000);
    mute  = 1'b0;
    start = $realtime;
    while (hit_lost && $realtime < start + 12_000_000) #10ns;
    if (hit_lost) fail("link did not realign after mute");
    else $display("realigned after %0d crossings", int'(($realtime - start) / 25000));
    run_link(1_000_000);
    disturb(1'b0);
    run_link(10_000_000);

    // engine reset alone in mid-traffic, then link reset alone
    disturb(1'b1);
    run_link(1_000_000);
    engine_rst = 1'b1;
    run_link(100_000);
    @(posedge engine_clk) engine_rst <= 1'b0;
    run_link(2_000_000);
    disturb(1'b0);
    run_link(8_000_000);
    disturb(1'b1);
    run_link(500_000);
    hit_sclk_rst = 1'b1;
    run_link(100_000);
    @(posedge hit_sclk) hit_sclk_rst <= 1'b0;
    start = $realtime;
    while (!hit_aligned && $realtime < start + 12_000_000) #10ns;
    if (!hit_aligned) fail("link did not realign after its reset");
    run_link(1_000_000);
    disturb(1'b0);
    run_link(10_000_000);
    disturb(1'b1);
    run_link(2_000_000);

    $display("hit link: %0d words received, %0d corrupt, %0d lost while disturbed, %0d drops",
             received, corrupt, missed_allowed, drop_count);
    if (received < 1000) fail("too few words");
    if (corrupt > injected) fail("more corrupt words than injected errors");
  endtask

  // ==========================================================================
  // Part 3: candidate transmitter looped into two receive lanes
  // ==========================================================================

  logic       bunch_eclk_in = 1'b0;
  logic       bunch_eclk;
  logic       bunch_sclk;
  logic       bunch_rst = 1'b1;
  logic [3:0] bunch_index = 4'd0;
  logic [4:0] bit_phase;
  logic       char_load = 1'b0;
  logic [7:0] char_data = 8'hBC;
  logic       char_k = 1'b1;
  logic       char_slot;
  logic       pad_data;
  logic       pad_clock;
  logic       pad_late;
  int         late_bits;

  ECLKSYNCB bunch_edge_sync (.ECLKI(bunch_eclk_in), .STOP(1'b0), .ECLKO(bunch_eclk));
  CLKDIVF #(.DIV("2.0")) bunch_divider (.CLKI(bunch_eclk), .RST(1'b0), .ALIGNWD(1'b0),
                                        .CDIVX(bunch_sclk));

  always @(posedge bunch_sclk) bunch_index <= (bunch_index == 4'd9) ? 4'd0 : bunch_index + 1'b1;

  candidate_tx transmitter (
    .eclk       (bunch_eclk),
    .sclk       (bunch_sclk),
    .rst        (bunch_rst),
    .word_index (bunch_index),
    .bit_phase  (bit_phase),
    .char_load  (char_load),
    .char_data  (char_data),
    .char_k     (char_k),
    .char_slot  (char_slot),
    .pad_data   (pad_data),
    .pad_clock  (pad_clock)
  );

  transport_delay late_delay (
    .in        (pad_data),
    .delay_ps  (late_bits * BIT_PS),
    .jitter_ps (0),
    .out       (pad_late)
  );

  logic [1:0] loop_valid, loop_k, loop_error, loop_aligned;
  logic [7:0] loop_data [2];
  logic [5:0] loop_position [2];
  logic       loop_pad [2];

  assign loop_pad[0] = pad_data;
  assign loop_pad[1] = pad_late;

  for (genvar lane = 0; lane < 2; lane++) begin : loop_lanes
    lvds_rx_lane #(
      .DWELL    (DWELL),
      .TAP_STEP (TAP_STEP)
    ) receiver (
      .eclk          (bunch_eclk),
      .sclk          (bunch_sclk),
      .rst           (bunch_rst),
      .pad           (loop_pad[lane]),
      .word_index    (bunch_index),
      .realign       (1'b0),
      .char_valid    (loop_valid[lane]),
      .char_data     (loop_data[lane]),
      .char_k        (loop_k[lane]),
      .char_error    (loop_error[lane]),
      .char_position (loop_position[lane]),
      .aligned       (loop_aligned[lane]),
      .delay_tap     (),
      .loss_event    (),
      .eye           (),
      .lock_event    ()
    );
  end

  // loaded characters and the time their first bit must leave the pad
  typedef struct {
    logic [7:0] value;
    logic       k;
    realtime    due;
  } launch_t;

  launch_t launches [$];
  realtime cycle_start;
  int      pad_checked = 0;
  int      loop_checked [2] = '{0, 0};
  logic [7:0] loop_sent [2][$];

  logic bunch_running = 1'b0;

  always @(posedge bunch_sclk) cycle_start = $realtime;

  always #(BIT_PS) if (bunch_running) bunch_eclk_in = !bunch_eclk_in;

  initial forever begin
    wait (launches.size() > 0);
    check_launch(launches.pop_front());
  end

  task automatic check_launch(input launch_t launch);
    logic [9:0] seen;
    logic [9:0] negative_form, positive_form;
    logic       rd;
    if (launch.due < $realtime) begin
      fail($sformatf("character %h due in the past", launch.value));
      return;
    end
    #(launch.due - $realtime + BIT_PS / 2);
    for (int i = 0; i < 10; i++) begin
      seen[i] = pad_data;
      if (i < 9) #(BIT_PS);
    end
    rd = 1'b0; negative_form = reference_encode(launch.value, launch.k, rd);
    rd = 1'b1; positive_form = reference_encode(launch.value, launch.k, rd);
    if (seen != negative_form && seen != positive_form)
      fail($sformatf("pad shows %b for %h k%0d", seen, launch.value, launch.k));
    pad_checked++;
  endtask

  task automatic test_candidate_tx();
    int loads;
    bit_phase = 5'($urandom_range(19, 0));
    late_bits = $urandom_range(9, 1);
    bunch_running = 1'b1;
    repeat (4) @(posedge bunch_sclk);
    bunch_rst <= 1'b0;

    // load one character in every slot, frames between idles
    loads = 0;
    while (loads < 2400) begin
      @(posedge bunch_sclk);
      #1;
      char_load = 1'b0;
      if (char_slot) begin
        launch_t launch;
        int w;
        int phase_now;
        int distance;
        w = int'(bunch_index);
        if (loads % 16 == 0)       begin launch.value = 8'hFB; launch.k = 1'b1; end
        else if (loads % 16 == 9)  begin launch.value = 8'hFD; launch.k = 1'b1; end
        else if (loads % 16 < 9)   begin launch.value = 8'($urandom); launch.k = 1'b0; end
        else                       begin launch.value = 8'hBC; launch.k = 1'b1; end
        phase_now  = bit_phase;
        distance   = (phase_now - 4 * (w + 2)) % 10;
        if (distance < 0) distance += 10;
        launch.due = cycle_start + 1.0 * BIT_PS * (26 + distance);
        char_load = 1'b1;
        char_data = launch.value;
        char_k    = launch.k;
        loads++;
        launches.push_back(launch);
        if (loop_aligned == 2'b11) begin
          loop_sent[0].push_back(launch.value);
          loop_sent[1].push_back(launch.value);
        end
      end
    end
    @(posedge bunch_sclk);
    #1 char_load = 1'b0;
    #200ns;
    $display("candidate tx: %0d characters checked at the pad, bit_phase %0d", pad_checked,
             bit_phase);
    $display("loop lanes: %0d and %0d characters compared, delay %0d bits, taps %0d and %0d",
             loop_checked[0], loop_checked[1], late_bits,
             loop_lanes[0].receiver.delay_tap, loop_lanes[1].receiver.delay_tap);
    if (pad_checked < 2000) fail("too few characters at the pad");
    $display("SOF positions compared: %0d", sof_compared);
    if (loop_checked[0] < 1000 || loop_checked[1] < 1000) fail("loop lanes did not lock");
    if (loop_skipped[0] + loop_skipped[1] > 0)
      fail($sformatf("loop lanes skipped %0d and %0d characters", loop_skipped[0], loop_skipped[1]));
    if (sof_compared < 50) fail("too few SOF positions compared");
  endtask

  // Both loop lanes must decode the sent characters. Frames repeat every 160
  // bits, so every SOF on the late lane starts late_bits after one on the
  // other lane, modulo 40.
  int sof_position [2][$];
  int sof_compared = 0;
  int loop_skipped [2] = '{0, 0};

  for (genvar lane = 0; lane < 2; lane++) begin : loop_check
    always @(posedge bunch_sclk) begin
      if (loop_aligned == 2'b11 && loop_valid[lane]) begin
        if (loop_error[lane])
          fail($sformatf("loop lane %0d code error", lane));
        if (loop_k[lane] && loop_data[lane] == 8'hFB)
          sof_position[lane].push_back(int'(loop_position[lane]));
        // characters loaded before both lanes locked are still in flight
        for (int i = 0; i < 8 && i < loop_sent[lane].size(); i++) begin
          if (loop_sent[lane][i] == loop_data[lane]) begin
            loop_skipped[lane] += i;
            repeat (i + 1) void'(loop_sent[lane].pop_front());
            loop_checked[lane]++;
            break;
          end
        end
      end
    end
  end

  always @(posedge bunch_sclk) begin
    if (sof_position[0].size() > 0 && sof_position[1].size() > 0) begin
      int early, late;
      early = sof_position[0].pop_front();
      late  = sof_position[1].pop_front();
      sof_compared++;
      if ((late - early + 40) % 40 != late_bits)
        fail($sformatf("SOF positions %0d and %0d, delay %0d bits", early, late, late_bits));
    end
  end

  // ==========================================================================
  // Part 4: dual-clock FIFO with back pressure and resets of either side
  // ==========================================================================

  logic        fifo_wclk = 1'b0;
  logic        fifo_rclk = 1'b0;
  logic        fifo_wrst = 1'b1;
  logic        fifo_rrst = 1'b1;
  logic        fifo_wvalid = 1'b0;
  logic [15:0] fifo_wdata = '0;
  logic        fifo_wready;
  logic        fifo_wdrop;
  logic [15:0] fifo_drop_count;
  logic        fifo_rvalid;
  logic [15:0] fifo_rdata;
  logic        fifo_rready = 1'b0;
  logic        fifo_running = 1'b0;
  logic        fifo_done = 1'b0;

  dcfifo #(
    .WIDTH      (16),
    .DEPTH_LOG2 (3)
  ) fifo (
    .wr_clk        (fifo_wclk),
    .wr_rst        (fifo_wrst),
    .wr_valid      (fifo_wvalid),
    .wr_data       (fifo_wdata),
    .wr_ready      (fifo_wready),
    .wr_drop       (fifo_wdrop),
    .wr_drop_count (fifo_drop_count),
    .rd_clk        (fifo_rclk),
    .rd_rst        (fifo_rrst),
    .rd_valid      (fifo_rvalid),
    .rd_data       (fifo_rdata),
    .rd_ready      (fifo_rready)
  );

  always #5000 fifo_wclk = !fifo_wclk;
  always #6250 fifo_rclk = !fifo_rclk;

  logic [15:0] fifo_expected [$];
  int          fifo_offered_blocked = 0;
  int          fifo_reads = 0;
  int          fifo_first_cycle_writes = 0;
  logic        fifo_wrst_seen = 1'b0;

  // writer: random offers, sequence numbers count every offer
  always @(posedge fifo_wclk) begin
    if (fifo_wvalid && fifo_wready)
      fifo_expected.push_back(fifo_wdata);
    if (fifo_wvalid && !fifo_wready && !fifo_wrst)
      fifo_offered_blocked++;
    if (fifo_wrst_seen && !fifo_wrst && fifo_wvalid)
      fifo_first_cycle_writes++;
    fifo_wrst_seen <= fifo_wrst;
    // offers continue through a reset, so one lands in the first cycle after it
    fifo_wvalid <= fifo_running && (fifo_wrst || $urandom_range(9, 0) < 8);
    if (fifo_wvalid)
      fifo_wdata <= fifo_wdata + 1'b1;
  end

  // reader: random back pressure, every word in order and none twice
  always @(posedge fifo_rclk) begin
    if (fifo_rvalid && fifo_rready) begin
      fifo_reads++;
      if (fifo_expected.size() == 0 || fifo_expected[0] != fifo_rdata)
        fail($sformatf("FIFO read %h, expected %h", fifo_rdata,
                       fifo_expected.size() ? fifo_expected[0] : 16'hxxxx));
      else
        void'(fifo_expected.pop_front());
    end
    if (fifo_rrst && fifo_rvalid)
      fail("FIFO valid in reset");
    fifo_rready <= fifo_running && (fifo_rrst || $urandom_range(1, 0) == 1);
  end

  always @(posedge fifo_wrst or posedge fifo_rrst) begin
    if (fifo_running) fifo_expected.delete();
  end

  always @(posedge fifo_wclk) begin
    if ((fifo_wrst || fifo_rrst) && fifo_wready)
      fail("FIFO ready in reset");
  end

  task automatic test_fifo();
    int drops_before;
    #20ns;
    fifo_wrst = 1'b0;
    fifo_rrst = 1'b0;
    fifo_running = 1'b1;
    #4us;

    // read side reset alone, mid-traffic
    #3333;
    fifo_rrst = 1'b1;
    #40ns;
    @(posedge fifo_rclk) fifo_rrst <= 1'b0;
    #4us;

    // write side reset alone, mid-traffic; the drop count restarts with it
    #1717;
    fifo_wrst = 1'b1;
    fifo_offered_blocked = 0;
    #40ns;
    @(posedge fifo_wclk) fifo_wrst <= 1'b0;
    #4us;

    // both at once, released apart
    #2121;
    fifo_wrst = 1'b1;
    fifo_rrst = 1'b1;
    fifo_offered_blocked = 0;
    #30ns;
    @(posedge fifo_wclk) fifo_wrst <= 1'b0;
    #100ns;
    @(posedge fifo_rclk) fifo_rrst <= 1'b0;
    #4us;

    fifo_running = 1'b0;
    #1us;
    $display("FIFO: %0d reads, %0d drops counted, %0d offers refused, %0d left, %0d first-cycle writes",
             fifo_reads, fifo_drop_count, fifo_offered_blocked, fifo_expected.size(),
             fifo_first_cycle_writes);
    if (int'(fifo_drop_count) != fifo_offered_blocked)
      fail("FIFO drop count differs from refused offers");
    if (fifo_drop_count == 0) fail("FIFO never refused a write");
    if (fifo_reads < 600) fail("too few FIFO reads");
    if (fifo_first_cycle_writes < 2) fail("no write offered in the first cycle after a reset");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic codec_done     = 1'b0;
  logic candidate_done = 1'b0;

  // the candidate part runs beside the hit link part
  initial begin
    wait (codec_done);
    test_candidate_tx();
    candidate_done = 1'b1;
  end

  initial begin
    wait (codec_done);
    test_fifo();
    fifo_done = 1'b1;
  end

  initial begin
    int seed;
    seed = 7;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d", seed);
    test_codec();
    codec_done = 1'b1;
    test_hit_link();
    wait (candidate_done && fifo_done);
    if (errors == 0) $display("PASS links_tb");
    else             $display("FAIL links_tb: %0d errors", errors);
    $finish;
  end

endmodule

// ============================================================================
// Transport delay with random jitter on every edge
// ============================================================================
module transport_delay (
  input  logic in,
  input  int   delay_ps,
  input  int   jitter_ps,
  output logic out
);

  realtime change_time [$];
  logic    change_value [$];

  initial out = 1'b0;

  always @(in) begin
    int offset;
    offset = delay_ps;
    if (jitter_ps > 0)
      offset = offset + int'($urandom_range(2 * jitter_ps, 0)) - jitter_ps;
    if (offset < 0)
      offset = 0;
    change_time.push_back($realtime + offset);
    change_value.push_back(in);
  end

  initial forever begin
    wait (change_time.size() > 0);
    if (change_time[0] > $realtime)
      #(change_time[0] - $realtime);
    out = change_value[0];
    void'(change_time.pop_front());
    void'(change_value.pop_front());
  end

endmodule
