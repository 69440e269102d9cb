// ----------------------------------------------------------------------------
// lane_search_tb.sv  Eye search of one receive lane
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module lane_search_tb;

  localparam int DWELL         = 16;
  localparam int TAP_STEP      = 8;
  localparam int COMMA_TIMEOUT = 100;
  localparam int MIN_EYE       = 40;
  localparam int SETTLE_CYCLES = 20;
  localparam int TAPS          = 128;
  localparam int BIT_PS        = 2500;
  localparam int CYCLE_PS      = 10000;
  localparam int COMMA_EVERY   = 8;
  localparam int SCANS_LIMIT   = 4;
  localparam longint SEGMENT_LIMIT_PS = 64'd2_000_000_000;

  // The line starts 1,663 ps after the edge clock. The sampling window of the
  // IDDRX2F model then falls on the bit edges only at taps 28 to 33, where the
  // framing also slips by one bit, so every eye below avoids those taps.
  localparam int LINE_START_PS = 1663;

  // ==========================================================================
  // Clocks and lane
  // ==========================================================================

  // Both clocks stay low for two gearing cycles around the release of the
  // DDR cell reset, as ECLKSYNCB STOP holds them, because the IDDRX2F model
  // fails a start with ECLK running.
  logic eclk, sclk, rst, ddr_rst, pad, realign;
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

  logic       char_valid, char_k, char_error, aligned, loss_event;
  logic [7:0] char_data;
  logic [5:0] char_position;
  logic [6:0] delay_tap;
  logic [22:0] eye_report;
  logic       lock_event;

  lvds_rx_lane #(
    .DWELL         (DWELL),
    .TAP_STEP      (TAP_STEP),
    .MIN_EYE       (MIN_EYE),
    .COMMA_TIMEOUT (COMMA_TIMEOUT)
  ) lane (
    .eclk          (eclk),
    .sclk          (sclk),
    .rst           (rst),
    .ddr_rst       (ddr_rst),
    .pad           (pad),
    .word_index    (word_index),
    .realign       (realign),
    .char_valid    (char_valid),
    .char_data     (char_data),
    .char_k        (char_k),
    .char_error    (char_error),
    .char_comma    (),
    .char_position (char_position),
    .aligned       (aligned),
    .delay_tap     (delay_tap),
    .loss_event    (loss_event),
    .eye           (eye_report),
    .lock_event    (lock_event),
    .edge_reached  ()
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

  // A tap outside the eye turns every data character into K28.0, a legal
  // code group of a forbidden class, so that the running disparity stays
  // right and commas are still found. The tap is read when a character
  // starts at the pad.
  bit          eye [TAPS];
  bit          quiet = 1'b0;
  int          burst = 0;
  int          since_comma = 0;
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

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

  // A trial is any stay on one tap of at least the settle time. The tap is
  // read before the falling edge of MOVE or LOADN takes effect.
  int      trial_tap [$];
  realtime trial_start [$];
  realtime trial_end [$];
  realtime step_time [$];
  realtime rest_start = 0.0;

  always @(negedge lane.input_delay.MOVE or negedge lane.input_delay.LOADN) begin
    if (!rst && $realtime - rest_start >= real'(SETTLE_CYCLES * CYCLE_PS)) begin
      trial_tap.push_back(lane.input_delay.tap);
      trial_start.push_back(rest_start);
      trial_end.push_back($realtime);
    end
    if (lane.input_delay.LOADN && lane.input_delay.DIRECTION)
      fail($sformatf("MOVE with DIRECTION high at tap %0d", lane.input_delay.tap));
    rest_start = $realtime;
    step_time.push_back($realtime);
  end

  always @(negedge rst)
    rest_start = $realtime;

  int      lock_tap = -1;
  int      stored = -1;
  realtime lock_time;

  int      locks = 0;
  int      lock_pulses = 0;

  always @(posedge aligned) begin
    lock_tap  = lane.input_delay.tap;
    lock_time = $realtime;
    locks++;
  end

  always @(posedge sclk)
    if (lock_event)
      lock_pulses++;

  always @(posedge sclk)
    if (aligned && int'(delay_tap) != lane.input_delay.tap)
      fail($sformatf("delay_tap %0d while the DELAYF is at tap %0d", delay_tap, lane.input_delay.tap));

  // ==========================================================================
  // Expected search
  // ==========================================================================

  // One search on the present eye, from the stored tap if one is given. It
  // stops after the first scan whose eye is rejected, with centre -1.
  int expected [$];
  int observed [$];
  int centre;
  int search_low, search_high;
  int report_low = 0, report_high = 0;

  always @(posedge rst) begin
    report_low  = 0;
    report_high = 0;
  end

  task automatic plan(input int from_tap);
    int a, b, lo, hi, top, run_start, run_length, best_start, best_length;
    centre = -1;
    if (from_tap >= 0) begin
      expected.push_back(from_tap);
      if (eye[from_tap]) begin
        centre = from_tap;
        return;
      end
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

  // trials that started after since and ended before the lock
  task automatic check_search(input string label, input realtime since);
    bit same, stale;
    wait_lock(label, since);
    observed = {};
    foreach (trial_tap[i])
      if (trial_start[i] >= since && trial_end[i] <= lock_time)
        observed.push_back(trial_tap[i]);
    same = observed.size() == expected.size();
    foreach (observed[i])
      if (same && observed[i] != expected[i])
        same = 1'b0;
    if (!same) begin
      fail($sformatf("%s: trials at taps %s", label, listed(1'b1)));
      fail($sformatf("%s: expected taps  %s", label, listed(1'b0)));
    end
    if (lock_tap != centre)
      fail($sformatf("%s: locked at tap %0d, expected %0d", label, lock_tap, centre));

    // A lock on the stored tap keeps the edges of the last full search.
    stale = expected.size() == 1 && expected[0] == centre;
    if (!stale) begin
      report_low  = search_low;
      report_high = search_high;
    end
    if (eye_report !== {1'b1, stale, 7'(report_high), 7'(report_low), 7'(centre)})
      fail($sformatf("%s: report tap %0d, edges %0d to %0d, stale %b, aligned %b, expected %0d, %0d to %0d, %b",
                     label, eye_report[6:0], eye_report[13:7], eye_report[20:14], eye_report[21],
                     eye_report[22], centre, report_low, report_high, stale));
    $display("%s: %0d trials, locked at tap %0d at %0.1f us", label, observed.size(), lock_tap,
             lock_time / 1.0e6);
    stored = lock_tap;
  endtask

  task automatic wait_trial(input int tap, input realtime since);
    while (trial_tap.size() == 0 || trial_tap[trial_tap.size() - 1] != tap
           || trial_start[trial_tap.size() - 1] < since) begin
      @(posedge sclk);
      if ($realtime - since > real'(SEGMENT_LIMIT_PS)) begin
        fail($sformatf("no trial at tap %0d within %0d us", tap, SEGMENT_LIMIT_PS / 1_000_000));
        return;
      end
    end
  endtask

  function automatic int steps_between(input realtime first, input realtime last);
    int count;
    count = 0;
    foreach (step_time[i])
      if (step_time[i] >= first && step_time[i] < last)
        count++;
    return count;
  endfunction

  task automatic run_characters(input int count);
    repeat ((count * 5) / 2) @(posedge sclk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  realtime since, quiet_start, grace;
  int      rejected_trials;

  initial begin
    rst     = 1'b1;
    realign = 1'b0;

    // ---- first search, fine edges and centre ----------------------------------
    // The second eye is narrower and must lose to the first.
    set_eye(35, 98);
    for (int t = 112; t < TAPS; t++)
      eye[t] = 1'b1;
    expected = {};
    plan(-1);
    #100_000;
    @(negedge sclk);
    since = $realtime;
    rst = 1'b0;
    check_search("first search", since);

    // ---- failing stored tap, then an eye of 39 taps ----------------------------
    run_characters(200);
    since = $realtime;
    set_eye(76, 114);
    expected = {};
    plan(stored);
    if (centre >= 0)
      $fatal(1, "FAIL lane_search_tb: the narrow eye is accepted by the plan");
    rejected_trials = expected.size();

    // The wider eye is set once the rejected scan has made its last trial.
    fork
      begin : widen
        int done;
        done = 0;
        while (done < rejected_trials) begin
          @(negedge lane.input_delay.MOVE or negedge lane.input_delay.LOADN);
          done = 0;
          foreach (trial_start[i])
            if (trial_start[i] >= since)
              done++;
        end
      end
      begin : guard
        #(SEGMENT_LIMIT_PS);
        fail("failing stored tap and narrow eye: the rejected scan never ended");
      end
    join_any
    disable fork;
    set_eye(37, 127);
    plan(-1);
    check_search("failing stored tap and narrow eye", since);

    // ---- loss, stored tap passes -----------------------------------------------
    run_characters(200);
    since    = $realtime;
    expected = {stored};
    centre   = stored;
    burst    = 8;
    check_search("stored tap after a loss", since);
    foreach (trial_tap[i])
      if (trial_start[i] >= since && trial_end[i] <= lock_time
          && trial_end[i] - trial_start[i]
             > real'(SETTLE_CYCLES * CYCLE_PS + (COMMA_EVERY + DWELL + 8) * 10 * BIT_PS))
        fail($sformatf("stored tap trial took %0.2f us, longer than one dwell",
                       (trial_end[i] - trial_start[i]) / 1.0e6));

    // ---- quiet line while locked -------------------------------------------------
    // Moves are allowed until the lock is lost for want of commas.
    run_characters(200);
    quiet_start = $realtime;
    quiet = 1'b1;
    #(64'd60_000_000);
    grace = real'(COMMA_TIMEOUT * 10 * BIT_PS) + 2.0e6;
    if (steps_between(quiet_start + grace, $realtime) != 0)
      fail($sformatf("quiet line while locked: %0d delay steps while quiet",
                     steps_between(quiet_start + grace, $realtime)));
    since = $realtime;
    quiet = 1'b0;
    expected = {stored};
    centre   = stored;
    check_search("quiet line while locked", since);

    // ---- quiet line in a scan, eye of exactly MIN_EYE -----------------------------
    run_characters(200);
    since = $realtime;
    set_eye(88, 127);
    burst = 8;
    wait_trial(8, since);
    quiet_start = $realtime;
    quiet = 1'b1;
    #(64'd40_000_000);
    if (steps_between(quiet_start + 2.0e6, $realtime) != 0)
      fail($sformatf("quiet line in a scan: %0d delay steps while quiet",
                     steps_between(quiet_start + 2.0e6, $realtime)));
    since = $realtime;
    quiet = 1'b0;
    expected = {};
    plan(stored);
    check_search("quiet line in a scan", since);

    // ---- lane reset keeps the stored tap ---------------------------------------------
    run_characters(200);
    @(negedge sclk);
    rst = 1'b1;
    run_characters(20);
    @(negedge sclk);
    since = $realtime;
    rst = 1'b0;
    expected = {stored};
    centre   = stored;
    check_search("lane reset", since);

    repeat (2) @(posedge sclk);
    if (lock_pulses != locks)
      fail($sformatf("%0d lock pulses for %0d locks", lock_pulses, locks));
    if (errors != 0)
      $fatal(1, "FAIL lane_search_tb: %0d errors", errors);
    $display("PASS lane_search_tb: %0d trials in all", trial_tap.size());
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $fatal(1, "FAIL lane_search_tb: time-out");
  end

endmodule
