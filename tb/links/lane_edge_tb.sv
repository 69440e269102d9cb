// ----------------------------------------------------------------------------
// lane_edge_tb.sv  Edge tap check of one receive lane
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module lane_edge_tb;

  localparam int DWELL         = 16;
  localparam int TAP_STEP      = 8;
  localparam int COMMA_TIMEOUT = 100;
  localparam int MIN_EYE       = 40;
  localparam int SETTLE_CYCLES = 20;
  localparam int EDGE_TAP      = 94;
  localparam int INITIAL_TAP   = 24;
  localparam int TAPS          = 128;
  localparam int BIT_PS        = 2500;
  localparam int CYCLE_PS      = 10000;
  localparam int COMMA_EVERY   = 8;
  localparam int SCANS_LIMIT   = 4;
  localparam longint SEGMENT_LIMIT_PS = 64'd2_000_000_000;

  // The line starts 1,663 ps after the edge clock, so the sampling window of
  // the IDDRX2F model meets the bit edges at taps 28 to 33. Taps 0 to 27 lie
  // in one bit period and taps 34 to 127 in the next, which frames the
  // characters one bit later. The stored tap 24 and the edge tap 94 are
  // therefore in different eyes even when the eye model passes every tap.
  localparam int LINE_START_PS = 1663;

  // ==========================================================================
  // Clocks and lane
  // ==========================================================================

  // Both clocks stay low for two gearing cycles around the release of the
  // DDR cell reset, because the IDDRX2F model fails a start with ECLK running.
  logic eclk, sclk, rst, ddr_rst, pad;
  logic clocks_stopped = 1'b0;
  logic [3:0] word_index;

  initial begin
    {eclk, sclk} = 2'b00;
    #2500;
    forever begin
      if (clocks_stopped) begin
        #10000;
      end else begin
        {eclk, sclk} = 2'b11;
        #2500 eclk = 1'b0;
        #2500 {eclk, sclk} = 2'b10;
        #2500 eclk = 1'b0;
        #2500;
      end
    end
  end

  initial begin
    ddr_rst = 1'b1;
    #50_000;
    @(negedge sclk);
    clocks_stopped = 1'b1;
    #10000 ddr_rst = 1'b0;
    #10000 clocks_stopped = 1'b0;
  end

  always @(posedge sclk or posedge rst)
    if (rst)
      word_index <= 4'd0;
    else
      word_index <= (word_index == 4'd9) ? 4'd0 : word_index + 4'd1;

  logic        aligned, edge_reached, lock_event;
  logic [6:0]  delay_tap;
  logic [22:0] eye_report;

  lvds_rx_lane #(
    .DWELL         (DWELL),
    .TAP_STEP      (TAP_STEP),
    .MIN_EYE       (MIN_EYE),
    .COMMA_TIMEOUT (COMMA_TIMEOUT),
    .INITIAL_TAP   (INITIAL_TAP),
    .EDGE_TAP      (EDGE_TAP)
  ) lane (
    .eclk          (eclk),
    .sclk          (sclk),
    .rst           (rst),
    .ddr_rst       (ddr_rst),
    .pad           (pad),
    .word_index    (word_index),
    .realign       (1'b0),
    .char_valid    (),
    .char_data     (),
    .char_k        (),
    .char_error    (),
    .char_comma    (),
    .char_position (),
    .aligned       (aligned),
    .delay_tap     (delay_tap),
    .loss_event    (),
    .eye           (eye_report),
    .lock_event    (lock_event),
    .edge_reached  (edge_reached)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t ps: %s", $time, message);
  endfunction

  // ==========================================================================
  // 8b/10b encoder
  // ==========================================================================

  // abcdei and fghj for a negative running disparity, a in the top bit
  function automatic logic [5:0] code6(input logic [4:0] x);
    case (x)
       0: return 6'b100111;  1: return 6'b011101;  2: return 6'b101101;  3: return 6'b110001;
       4: return 6'b110101;  5: return 6'b101001;  6: return 6'b011001;  7: return 6'b111000;
       8: return 6'b111001;  9: return 6'b100101; 10: return 6'b010101; 11: return 6'b110100;
      12: return 6'b001101; 13: return 6'b101100; 14: return 6'b011100; 15: return 6'b010111;
      16: return 6'b011011; 17: return 6'b100011; 18: return 6'b010011; 19: return 6'b110010;
      20: return 6'b001011; 21: return 6'b101010; 22: return 6'b011010; 23: return 6'b111010;
      24: return 6'b110011; 25: return 6'b100110; 26: return 6'b010110; 27: return 6'b110110;
      28: return 6'b001110; 29: return 6'b101110; 30: return 6'b011110; default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code4(input logic [2:0] y);
    case (y)
      0: return 4'b1011; 1: return 4'b1001; 2: return 4'b0101; 3: return 4'b1100;
      4: return 4'b1101; 5: return 4'b1010; 6: return 4'b0110; default: return 4'b1110;
    endcase
  endfunction

  logic running_disparity = 1'b0;

  // bit 0 of the result is sent first
  function automatic logic [9:0] encode(input logic [7:0] value, input logic k);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] x;
    logic [2:0] y;
    logic [9:0] symbol;
    x = value[4:0];
    y = value[7:5];

    six = (k && x == 28) ? 6'b001111 : code6(x);
    if (running_disparity && ($countones(six) != 3 || six == 6'b111000))
      six = ~six;
    if ($countones(six) != 3)
      running_disparity = ($countones(six) > 3);

    if (y == 7 && (k || (!running_disparity && (x == 17 || x == 18 || x == 20))
                     || (running_disparity && (x == 11 || x == 13 || x == 14))))
      four = 4'b0111;
    else
      four = code4(y);
    if (running_disparity && ($countones(four) != 2 || four == 4'b1100))
      four = ~four;
    else if (!running_disparity && k && x == 28 && $countones(four) == 2 && four != 4'b1100)
      four = ~four;
    if ($countones(four) != 2)
      running_disparity = ($countones(four) > 2);

    for (int i = 0; i < 6; i++) symbol[i] = six[5 - i];
    for (int i = 0; i < 4; i++) symbol[6 + i] = four[3 - i];
    return symbol;
  endfunction

  // ==========================================================================
  // Line with an eye
  // ==========================================================================

  // A tap outside the eye turns every data character into K28.0, as in the
  // eye search testbench. The tap is read when a character starts at the pad.
  bit          eye [TAPS];
  bit          quiet = 1'b0;
  int          burst = 0;
  int          since_comma = 0;
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [7:0] random_byte();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[39:32];
  endfunction

  function automatic void set_eye(input int low, input int high);
    foreach (eye[t])
      eye[t] = (t >= low && t <= high);
  endfunction

  function automatic logic [9:0] next_symbol();
    if (burst > 0) begin
      burst--;
      return 10'b0010111101;
    end
    if (since_comma >= COMMA_EVERY) begin
      since_comma = 0;
      return encode(8'hBC, 1'b1);
    end
    since_comma++;
    if (!eye[lane.input_delay.tap])
      return encode(8'h1C, 1'b1);
    return encode(random_byte(), 1'b0);
  endfunction

  initial begin : line
    logic [9:0] symbol;
    pad = 1'b0;
    #(LINE_START_PS);
    forever begin
      symbol = next_symbol();
      for (int i = 0; i < 10; i++) begin
        pad = quiet ? 1'b0 : symbol[i];
        #(BIT_PS);
      end
    end
  end

  // ==========================================================================
  // Delay cell pins
  // ==========================================================================

  // A trial is any stay on one tap of at least the settle time, read before
  // the falling edge of MOVE or LOADN takes effect.
  int      trial_tap [$];
  realtime trial_start [$];
  realtime trial_end [$];
  realtime rest_start = 0.0;

  always @(negedge lane.input_delay.MOVE or negedge lane.input_delay.LOADN) begin
    if (!rst && $realtime - rest_start >= real'(SETTLE_CYCLES * CYCLE_PS)) begin
      trial_tap.push_back(lane.input_delay.tap);
      trial_start.push_back(rest_start);
      trial_end.push_back($realtime);
    end
    rest_start = $realtime;
  end

  always @(negedge rst)
    rest_start = $realtime;

  int      lock_tap = -1;
  realtime lock_time;

  always @(posedge aligned) begin
    lock_tap  = lane.input_delay.tap;
    lock_time = $realtime;
  end

  always @(posedge sclk)
    if (aligned && int'(delay_tap) != lane.input_delay.tap)
      fail($sformatf("delay_tap %0d while the DELAYF is at tap %0d", delay_tap, lane.input_delay.tap));

  // ==========================================================================
  // Edge flag
  // ==========================================================================

  // The flag is written only in the step between the last trial and the
  // climb to the lock tap, so it must hold while aligned and be 0 in reset.
  realtime edge_change_time = -1.0;

  always @(edge_reached)
    if (!rst) begin
      edge_change_time = $realtime;
      if (aligned)
        fail($sformatf("edge_reached changed to %b while aligned", edge_reached));
    end

  always @(posedge sclk)
    if (rst && edge_reached !== 1'b0)
      fail($sformatf("edge_reached is %b in reset", edge_reached));
    else if (edge_reached !== 1'b0 && edge_reached !== 1'b1)
      fail($sformatf("edge_reached is %b", edge_reached));

  // ==========================================================================
  // Expected search
  // ==========================================================================

  // One full search on the present eye, from a stored tap that fails. It
  // stops after the first scan whose eye is rejected, with centre -1.
  int expected [$];
  int observed [$];
  int centre;
  int search_low, search_high;
  int report_low = 0, report_high = 0;
  bit stored_lock;

  always @(posedge rst) begin
    report_low  = 0;
    report_high = 0;
  end

  task automatic plan(input int from_tap);
    int a, b, lo, hi, top, run_start, run_length, best_start, best_length;
    centre      = -1;
    stored_lock = 1'b0;
    expected    = {};
    if (from_tap >= 0) begin
      expected.push_back(from_tap);
      if (eye[from_tap])
        $fatal(1, "FAIL lane_edge_tb: the stored tap %0d lies in the eye of a full search", from_tap);
    end

    for (int scan = 0; scan < SCANS_LIMIT; scan++) begin
      run_length  = 0;
      best_length = 0;
      for (int t = 0; t < TAPS; t += TAP_STEP) begin
        expected.push_back(t);
        if (eye[t]) begin
          if (run_length == 0)
            run_start = t;
          run_length++;
          if (run_length > best_length) begin
            best_length = run_length;
            best_start  = run_start;
          end
        end else begin
          run_length = 0;
        end
      end
      if (best_length == 0)
        continue;

      a  = best_start;
      b  = best_start + (best_length - 1) * TAP_STEP;
      lo = a;
      if (a > 0)
        for (int t = a - TAP_STEP + 1; t < a; t++) begin
          expected.push_back(t);
          if (eye[t]) begin
            lo = t;
            break;
          end
        end

      top = (b + TAP_STEP - 1 > TAPS - 1) ? TAPS - 1 : b + TAP_STEP - 1;
      hi  = top;
      for (int t = b + 1; t <= top; t++) begin
        expected.push_back(t);
        if (!eye[t]) begin
          hi = t - 1;
          break;
        end
      end

      if (hi - lo + 1 >= MIN_EYE) begin
        centre      = (lo + hi) / 2;
        search_low  = lo;
        search_high = hi;
      end
      return;
    end
  endtask

  // A stored tap below the edge tap is followed by one trial at the edge tap.
  task automatic plan_stored(input int tap);
    centre      = tap;
    stored_lock = 1'b1;
    expected    = {tap};
    if (tap < EDGE_TAP)
      expected.push_back(EDGE_TAP);
  endtask

  function automatic string listed(input bit use_observed);
    string text;
    int    size, value;
    text = "";
    size = use_observed ? observed.size() : expected.size();
    for (int i = 0; i < size; i++) begin
      value = use_observed ? observed[i] : expected[i];
      text  = {text, (i == 0) ? "" : " ", $sformatf("%0d", value)};
    end
    return text;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic wait_lock(input string label, input realtime since);
    while (!(aligned && lock_time >= since)) begin
      @(posedge sclk);
      if ($realtime - since > real'(SEGMENT_LIMIT_PS)) begin
        fail($sformatf("%s: no lock within %0d us", label, SEGMENT_LIMIT_PS / 1_000_000));
        return;
      end
    end
  endtask

  // Trials that started after since and ended before the lock, the lock tap,
  // the eye report and the edge flag. A lock on the stored tap also bounds
  // every trial to one dwell, because a second trial on the same tap shows
  // no step of the DELAYF.
  task automatic check_lock(input string label, input realtime since, input bit edge_expected);
    bit      same;
    realtime last_end, longest;
    wait_lock(label, since);

    observed = {};
    last_end = since;
    longest  = 0.0;
    foreach (trial_tap[i])
      if (trial_start[i] >= since && trial_end[i] <= lock_time) begin
        observed.push_back(trial_tap[i]);
        last_end = trial_end[i];
        if (trial_end[i] - trial_start[i] > longest)
          longest = trial_end[i] - trial_start[i];
      end
    same = observed.size() == expected.size();
    foreach (observed[i])
      if (same && observed[i] != expected[i])
        same = 1'b0;
    if (!same) begin
      fail($sformatf("%s: trials at taps %s", label, listed(1'b1)));
      fail($sformatf("%s: expected taps  %s", label, listed(1'b0)));
    end

    if (lock_tap != centre || int'(delay_tap) != centre)
      fail($sformatf("%s: locked at tap %0d (delay_tap %0d), expected %0d", label, lock_tap, delay_tap, centre));

    if (stored_lock && longest > real'(SETTLE_CYCLES * CYCLE_PS + (COMMA_EVERY + DWELL + 8) * 10 * BIT_PS))
      fail($sformatf("%s: a trial took %0.2f us, longer than one dwell", label, longest / 1.0e6));

    if (!stored_lock) begin
      report_low  = search_low;
      report_high = search_high;
    end
    if (eye_report !== {1'b1, stored_lock, 7'(report_high), 7'(report_low), 7'(centre)})
      fail($sformatf("%s: report tap %0d, edges %0d to %0d, stale %b, expected %0d, %0d to %0d, %b",
                     label, eye_report[6:0], eye_report[13:7], eye_report[20:14], eye_report[21],
                     centre, report_low, report_high, stored_lock));

    if (edge_reached !== edge_expected)
      fail($sformatf("%s: edge_reached %b, expected %b", label, edge_reached, edge_expected));
    if (edge_change_time >= since && (edge_change_time < last_end || edge_change_time > lock_time))
      fail($sformatf("%s: edge_reached changed at %0.3f us, outside the step from the last trial (%0.3f us) to the lock",
                     label, edge_change_time / 1.0e6, last_end / 1.0e6));

    $display("%s: trials %s, locked at tap %0d at %0.1f us, edge_reached %b", label, listed(1'b1),
             lock_tap, lock_time / 1.0e6, edge_reached);
  endtask

  task automatic run_characters(input int count);
    repeat ((count * 5) / 2) @(posedge sclk);
  endtask

  // A new eye that leaves the lock tap out ends the lock within a few
  // characters, so since is taken when the eye changes.
  task automatic full_search(input string label, input int low, input int high, input int from_tap);
    realtime since;
    run_characters(200);
    since = $realtime;
    set_eye(low, high);
    plan(from_tap);
    if (centre < 0)
      $fatal(1, "FAIL lane_edge_tb: %s: the plan rejects the eye", label);
    check_lock(label, since, search_high >= EDGE_TAP);
  endtask

  task automatic stored_after_loss(input string label, input int low, input int high, input bit edge_expected);
    realtime since;
    set_eye(low, high);
    run_characters(200);
    since = $realtime;
    burst = 8;
    plan_stored(lock_tap);
    check_lock(label, since, edge_expected);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  realtime since;

  initial begin
    rst = 1'b1;

    // ---- stored tap at configuration, edge tap in the next bit period --------
    set_eye(0, TAPS - 1);
    plan_stored(INITIAL_TAP);
    #100_000;
    @(negedge sclk);
    since = $realtime;
    rst = 1'b0;
    check_lock("stored tap 24, tap 94 one bit later", since, 1'b0);

    // ---- full searches and losses on the stored tap -----------------------------
    full_search("full search, high edge 94", 40, 94, 24);
    stored_after_loss("loss, stored tap 67, high edge 93", 40, 93, 1'b0);

    // The line goes quiet for 20 us, which ends the lock on missing commas.
    set_eye(40, 94);
    run_characters(200);
    quiet = 1'b1;
    #(64'd20_000_000);
    since = $realtime;
    quiet = 1'b0;
    plan_stored(lock_tap);
    check_lock("quiet line, stored tap 67, high edge 94", since, 1'b1);

    full_search("full search, high edge 120", 68, 120, 67);
    stored_after_loss("loss, stored tap 94", 68, 120, 1'b1);
    full_search("full search, high edge 93", 40, 93, 94);
    full_search("full search, high edge 127", 68, 127, 66);
    stored_after_loss("loss, stored tap 97", 68, 127, 1'b1);

    // ---- lane reset ---------------------------------------------------------------
    run_characters(200);
    @(negedge sclk);
    rst = 1'b1;
    run_characters(20);
    @(negedge sclk);
    since = $realtime;
    rst = 1'b0;
    plan_stored(lock_tap);
    check_lock("lane reset, stored tap 97", since, 1'b1);

    repeat (2) @(posedge sclk);
    if (errors != 0)
      $fatal(1, "FAIL lane_edge_tb: %0d errors", errors);
    $display("PASS lane_edge_tb: %0d trials in all", trial_tap.size());
    $finish;
  end

  initial begin
    #(64'd10_000_000_000);
    $fatal(1, "FAIL lane_edge_tb: time-out");
  end

endmodule
