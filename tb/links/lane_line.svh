// ----------------------------------------------------------------------------
// lane_line.svh  Clocks, eye line and DELAYF trials of the lane testbenches
// ----------------------------------------------------------------------------

  // Included inside a lane testbench after its lane instance, because it
  // uses the testbench's localparams, lane ports and instance names.

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t ps: %s", $time, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks stay low for two gearing cycles around the release of the
  // DDR cell reset, as ECLKSYNCB STOP holds them, because the IDDRX2F model
  // fails a start with ECLK running.
  logic clocks_stopped = 1'b0;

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
  logic [63:0] random_state = RANDOM_SEED;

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
  // Expected and observed trials
  // ==========================================================================

  int expected [$];
  int observed [$];
  int centre;
  int search_low, search_high;
  int report_low = 0, report_high = 0;

  always @(posedge rst) begin
    report_low  = 0;
    report_high = 0;
  end

  // Every scan of a full search, until one finds an eye. The last scan sets
  // centre only when its eye is at least MIN_EYE taps wide.
  task automatic plan_scans();
    int a, b, lo, hi, top, run_start, run_length, best_start, best_length;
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

  function automatic void compare_trials(input string label);
    bit same;
    same = observed.size() == expected.size();
    foreach (observed[i])
      if (same && observed[i] != expected[i])
        same = 1'b0;
    if (!same) begin
      fail($sformatf("%s: trials at taps %s", label, listed(1'b1)));
      fail($sformatf("%s: expected taps  %s", label, listed(1'b0)));
    end
  endfunction

  task automatic wait_lock(input string label, input realtime since);
    while (!(aligned && lock_time >= since)) begin
      @(posedge sclk);
      if ($realtime - since > real'(SEGMENT_LIMIT_PS)) begin
        fail($sformatf("%s: no lock within %0d us", label, SEGMENT_LIMIT_PS / 1_000_000));
        return;
      end
    end
  endtask

  task automatic run_characters(input int count);
    repeat ((count * 5) / 2) @(posedge sclk);
  endtask
