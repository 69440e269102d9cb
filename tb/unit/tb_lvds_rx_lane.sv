// ----------------------------------------------------------------------------
// tb_lvds_rx_lane.sv  Unit testbench of one link receive lane
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_lvds_rx_lane;

  localparam int DWELL         = 32;
  localparam int TAP_STEP      = 4;
  localparam int COMMA_TIMEOUT = 160;
  localparam int ERROR_LIMIT   = 4;
  localparam int ERROR_WINDOW  = 128;
  localparam int BIT_PS        = 2500;
  localparam int LOG_SIZE      = 1 << 16;
  localparam int MATCH_LENGTH  = 8;
  localparam longint LOCK_LIMIT_PS = 64'd3_000_000_000;
  localparam longint RELOCK_LIMIT_PS = 64'd10_000_000;
  localparam int START_PS      = 700;
  localparam int TAP_PS        = 25;
  localparam int CENTRE_SLACK  = 8;

  // ==========================================================================
  // Clocks and unit under test
  // ==========================================================================
  // The gearing clock rises with the edge clock, as CLKDIVF gives it. Both
  // stay low for two gearing cycles around the release of rst, as ECLKSYNCB
  // STOP holds them, because the IDDRX2F model fails a start with ECLK running.
  logic eclk, sclk, rst, pad, realign;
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

  task automatic release_reset();
    @(negedge sclk);
    clocks_stopped = 1'b1;
    #10000 rst = 1'b0;
    #10000 clocks_stopped = 1'b0;
  endtask

  always @(posedge sclk or posedge rst)
    if (rst)
      word_index <= 4'd0;
    else
      word_index <= (word_index == 4'd9) ? 4'd0 : word_index + 4'd1;

  logic       char_valid, char_k, char_error, char_comma, aligned, loss_event;
  logic [7:0] char_data;
  logic [5:0] char_position;
  logic [6:0] delay_tap;

  lvds_rx_lane #(
    .DWELL         (DWELL),
    .TAP_STEP      (TAP_STEP),
    .COMMA_TIMEOUT (COMMA_TIMEOUT),
    .ERROR_LIMIT   (ERROR_LIMIT),
    .ERROR_WINDOW  (ERROR_WINDOW)
  ) lane (
    .eclk          (eclk),
    .sclk          (sclk),
    .rst           (rst),
    .ddr_rst       (rst),
    .pad           (pad),
    .word_index    (word_index),
    .realign       (realign),
    .char_valid    (char_valid),
    .char_data     (char_data),
    .char_k        (char_k),
    .char_error    (char_error),
    .char_comma    (char_comma),
    .char_position (char_position),
    .aligned       (aligned),
    .delay_tap     (delay_tap),
    .loss_event    (loss_event),
    .eye           (),
    .lock_event    (),
    .edge_reached  ()
  );

  // ==========================================================================
  // 8b/10b encoder
  // ==========================================================================
  // Codes are written abcdei and fghj with a as the most significant bit,
  // for a negative running disparity.
  function automatic logic [5:0] code6(int x);
    case (x)
      0: code6 = 6'b100111;  1: code6 = 6'b011101;  2: code6 = 6'b101101;  3: code6 = 6'b110001;
      4: code6 = 6'b110101;  5: code6 = 6'b101001;  6: code6 = 6'b011001;  7: code6 = 6'b111000;
      8: code6 = 6'b111001;  9: code6 = 6'b100101; 10: code6 = 6'b010101; 11: code6 = 6'b110100;
     12: code6 = 6'b001101; 13: code6 = 6'b101100; 14: code6 = 6'b011100; 15: code6 = 6'b010111;
     16: code6 = 6'b011011; 17: code6 = 6'b100011; 18: code6 = 6'b010011; 19: code6 = 6'b110010;
     20: code6 = 6'b001011; 21: code6 = 6'b101010; 22: code6 = 6'b011010; 23: code6 = 6'b111010;
     24: code6 = 6'b110011; 25: code6 = 6'b100110; 26: code6 = 6'b010110; 27: code6 = 6'b110110;
     28: code6 = 6'b001110; 29: code6 = 6'b101110; 30: code6 = 6'b011110; default: code6 = 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code4(int y, logic k);
    if (k)
      case (y)
        0: code4 = 4'b1011; 1: code4 = 4'b0110; 2: code4 = 4'b1010; 3: code4 = 4'b1100;
        4: code4 = 4'b1101; 5: code4 = 4'b0101; 6: code4 = 4'b1001; default: code4 = 4'b0111;
      endcase
    else
      case (y)
        0: code4 = 4'b1011; 1: code4 = 4'b1001; 2: code4 = 4'b0101; 3: code4 = 4'b1100;
        4: code4 = 4'b1101; 5: code4 = 4'b1010; 6: code4 = 4'b0110; default: code4 = 4'b1110;
      endcase
  endfunction

  function automatic int ones(logic [9:0] value, int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++)
      count += int'(value[i]);
    return count;
  endfunction

  logic running_disparity = 1'b0;

  // Returns the code group with bit 0 as code bit a, and updates the running
  // disparity (1 for positive).
  function automatic logic [9:0] encode(logic [7:0] value, logic k);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] symbol;
    int         x, y;
    x = int'(value[4:0]);
    y = int'(value[7:5]);

    six = (k && x == 28) ? 6'b001111 : code6(x);
    if (running_disparity && (ones({4'b0, six}, 6) != 3 || six == 6'b111000))
      six = ~six;
    if (ones({4'b0, six}, 6) != 3)
      running_disparity = ones({4'b0, six}, 6) > 3;

    four = code4(y, k);
    if (!k && y == 7 && ((!running_disparity && (x == 17 || x == 18 || x == 20))
                         || (running_disparity && (x == 11 || x == 13 || x == 14))))
      four = 4'b0111;
    if (running_disparity && (k || ones({6'b0, four}, 4) != 2 || four == 4'b1100))
      four = ~four;
    if (ones({6'b0, four}, 4) != 2)
      running_disparity = ones({6'b0, four}, 4) > 2;

    for (int i = 0; i < 6; i++)
      symbol[i] = six[5 - i];
    for (int i = 0; i < 4; i++)
      symbol[6 + i] = four[3 - i];
    return symbol;
  endfunction

  // ==========================================================================
  // Transmitter
  // ==========================================================================
  // Every character sent is logged as {tolerate, expect error, k, data}.
  localparam int LOG_ERROR    = 1 << 9;
  localparam int LOG_TOLERATE = 1 << 10;

  int          sent_log [LOG_SIZE];
  int          sent_count = 0;
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  // knobs set by the sequence
  int  pending_shift_ps = 0;
  int  pending_slips = 0;
  int  pending_violations = 0;
  int  pending_disparity = 0;
  int  pending_other_k = 0;
  int  pending_lost_comma = 0;
  int  quiet_characters = 0;
  bit  tolerate_next = 1'b0;

  // K28.0 placed at chosen positions of the sent stream
  localparam int PLACED_SIZE = 16;
  int  placed_index [PLACED_SIZE];
  int  placed_count = 0;
  int  placed_next = 0;

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return low + int'(longint'(random_state[62:31]) % (longint'(high) - longint'(low) + 1));
  endfunction

  function automatic void log_character(int entry);
    sent_log[sent_count % LOG_SIZE] = entry;
    sent_count++;
  endfunction

  int frame_left = 0;

  function automatic logic [9:0] next_symbol();
    logic [7:0] value;
    logic [9:0] symbol;
    logic       k;
    int         tolerate;
    tolerate = tolerate_next ? LOG_TOLERATE : 0;
    tolerate_next = 1'b0;

    // A placed K28.0 goes in ahead of whatever was due, so frames and
    // commas keep their own count.
    if (placed_next < placed_count && sent_count == placed_index[placed_next]) begin
      placed_next++;
      symbol = encode(8'h1C, 1'b1);
      log_character(tolerate | (1 << 8) | 32'h1C);
      return symbol;
    end

    // An invalid group whose last block leaves the running disparity where
    // the encoder has it. The decoder may still flag the next character while
    // it recovers, so that one is allowed an error.
    if (pending_violations > 0 && frame_left > 0) begin
      pending_violations--;
      frame_left--;
      tolerate_next = 1'b1;
      log_character(LOG_ERROR);
      return running_disparity ? 10'b1111100000 : 10'b0000011111;
    end
    if (pending_disparity > 0 && frame_left > 0) begin
      pending_disparity--;
      frame_left--;
      tolerate_next = 1'b1;
      value = 8'h00;
      symbol = encode(value, 1'b0);
      running_disparity = ~running_disparity;
      log_character(LOG_ERROR);
      return ~symbol;
    end

    // A lost comma is sent as a data character between two blocks of 16
    // words, which leaves 129 characters from one comma to the next.
    if (frame_left == 0 && quiet_characters == 0 && pending_lost_comma == 1) begin
      pending_lost_comma = 0;
      value = 8'(random_range(0, 255));
      k = 1'b0;
      frame_left = 64;
    end else if (frame_left == 0 && quiet_characters == 0) begin
      value = 8'hBC;
      k = 1'b1;
      frame_left = 4 * random_range(1, 16);
      if (pending_lost_comma == 2) begin
        pending_lost_comma = 1;
        frame_left = 64;
      end
    end else if (pending_other_k > 0) begin
      pending_other_k--;
      value = 8'h1C;
      k = 1'b1;
      if (frame_left > 0)
        frame_left--;
    end else begin
      value = 8'(random_range(0, 255));
      k = 1'b0;
      if (frame_left > 0)
        frame_left--;
      if (quiet_characters > 0)
        quiet_characters--;
    end
    symbol = encode(value, k);
    log_character(tolerate | (int'(k) << 8) | int'(value));
    return symbol;
  endfunction

  initial begin : transmitter
    logic [9:0] symbol;
    pad = 1'b0;
    #(START_PS);
    forever begin
      if (pending_shift_ps > 0) begin
        #(pending_shift_ps);
        pending_shift_ps = 0;
      end
      if (pending_slips > 0) begin
        pending_slips--;
        #(BIT_PS);
      end
      symbol = next_symbol();
      for (int i = 0; i < 10; i++) begin
        pad = symbol[i];
        #(BIT_PS);
      end
    end
  end

  // ==========================================================================
  // Receive scoreboard
  // ==========================================================================
  // After every lock the received stream is matched once against the log,
  // then compared character by character.
  int  errors = 0;
  int  compared = 0;
  int  flagged = 0;
  int  losses = 0;
  int  locks = 0;
  bit  synced = 1'b0;
  bit  slipping = 1'b0;
  int  next_index = 0;
  int  held_count = 0;
  int  held [MATCH_LENGTH];
  int  held_error [MATCH_LENGTH];
  int  lock_comma_index = -1;

  function automatic bit entry_matches(int entry, int received, int received_error);
    if ((entry & LOG_ERROR) != 0)
      return received_error != 0;
    if (received_error != 0 && (entry & LOG_TOLERATE) == 0)
      return 1'b0;
    return (entry & 32'h1FF) == received;
  endfunction

  function automatic void try_sync();
    bit fits;
    for (int start = sent_count - 400; start < sent_count - MATCH_LENGTH + 1; start++) begin
      if (start < 0)
        continue;
      fits = 1'b1;
      for (int i = 0; i < MATCH_LENGTH; i++)
        if (!entry_matches(sent_log[(start + i) % LOG_SIZE], held[i], held_error[i]))
          fits = 1'b0;
      if (fits) begin
        synced = 1'b1;
        next_index = start + MATCH_LENGTH;
        lock_comma_index = start - 1;
        return;
      end
    end
    errors++;
    $display("ERROR %0t: received characters match nothing that was sent", $time);
  endfunction

  // The registered comma class is a K28.5 without error on a valid character.
  int comma_mismatches = 0;
  int commas_seen = 0;

  always @(posedge sclk) begin
    if (!rst) begin
      if (char_comma)
        commas_seen++;
      if (char_comma !== (char_valid && char_k && char_data == 8'hBC && !char_error)) begin
        comma_mismatches++;
        errors++;
        if (comma_mismatches <= 5)
          $display("ERROR %0t: comma flag %0d for valid %0d k %0d data %02x error %0d",
                   $time, char_comma, char_valid, char_k, char_data, char_error);
      end
    end
    if (loss_event)
      losses++;
    if (!aligned || rst || slipping) begin
      synced = 1'b0;
      held_count = 0;
    end else if (char_valid) begin
      if (char_error)
        flagged++;
      if (!synced) begin
        held[held_count] = (int'(char_k) << 8) | int'(char_data);
        held_error[held_count] = int'(char_error);
        held_count++;
        if (held_count == MATCH_LENGTH)
          try_sync();
      end else begin
        compared++;
        if (!entry_matches(sent_log[next_index % LOG_SIZE], (int'(char_k) << 8) | int'(char_data),
                           int'(char_error))) begin
          errors++;
          if (errors <= 20)
            $display("ERROR %0t: character %0d got k %0d data %02x error %0d, log entry %03x",
                     $time, next_index, char_k, char_data, char_error,
                     sent_log[next_index % LOG_SIZE]);
        end
        next_index++;
      end
    end
  end

  always @(posedge aligned) locks++;

  // ==========================================================================
  // Error blocks seen from the outputs
  // ==========================================================================
  // The lock comma is the last character given before aligned rises, and it
  // is character 0 of the first block.
  int         since_lock = 0;
  int         loss_character = -1;
  int         violation_character [PLACED_SIZE];
  int         violations_seen = 0;
  logic       last_k;
  logic [7:0] last_data;

  always @(posedge sclk) begin
    if (loss_event && loss_character < 0)
      loss_character = since_lock;
    if (!aligned) begin
      if (char_valid) begin
        since_lock = 0;
        last_k     = char_k;
        last_data  = char_data;
      end
    end else if (char_valid) begin
      since_lock++;
      if (char_k && char_data == 8'h1C && violations_seen < PLACED_SIZE) begin
        violation_character[violations_seen] = since_lock;
        violations_seen++;
      end
    end
  end

  // characters while in reset
  always @(posedge sclk)
    if (rst && (char_valid || aligned)) begin
      errors++;
      $display("ERROR %0t: output active during reset", $time);
    end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic wait_lock(string label);
    longint start;
    start = $time;
    while (!aligned) begin
      @(posedge sclk);
      if ($time - start > LOCK_LIMIT_PS) begin
        $display("ERROR %s: no lock within %0d ns", label, LOCK_LIMIT_PS / 1000);
        $fatal(1, "FAIL tb_lvds_rx_lane");
      end
    end
    $display("lock %0d (%s) at %0t ps, tap %0d, position %0d", locks, label, $time, delay_tap,
             char_position);
    if (lane.input_delay.tap != int'(delay_tap)) begin
      $display("ERROR %s: the DELAYF is at tap %0d", label, lane.input_delay.tap);
      $fatal(1, "FAIL tb_lvds_rx_lane");
    end
  endtask

  // ---- eye centre -----------------------------------------------------------
  // A tap fails when the delayed data edge lands in the IDDRX2F model's
  // sample window before an ECLK edge, and ECLK edges fall on whole bits.
  // The search must settle in the middle of the widest run of good taps.
  function automatic bit tap_in_eye(int tap, int line_phase_ps);
    int before_edge;
    before_edge = ((BIT_PS - (line_phase_ps + tap * TAP_PS) % BIT_PS) % BIT_PS);
    return before_edge >= lane.input_ddr.SAMPLE_WINDOW_PS;
  endfunction

  function automatic int eye_centre(int line_phase_ps);
    int best_low, best_length, run_low, run_length;
    best_low = 0;
    best_length = 0;
    run_length = 0;
    for (int tap = 0; tap <= 127; tap++) begin
      if (tap_in_eye(tap, line_phase_ps)) begin
        if (run_length == 0)
          run_low = tap;
        run_length++;
        if (run_length > best_length) begin
          best_low = run_low;
          best_length = run_length;
        end
      end else begin
        run_length = 0;
      end
    end
    return best_low + (best_length - 1) / 2;
  endfunction

  task automatic expect_centre(string label, int line_phase_ps);
    int centre;
    centre = eye_centre(line_phase_ps);
    if (int'(delay_tap) > centre + CENTRE_SLACK || int'(delay_tap) + CENTRE_SLACK < centre) begin
      errors++;
      $display("ERROR %s: locked on tap %0d, the widest eye is centred on tap %0d", label, delay_tap, centre);
    end
  endtask

  // a character takes 2.5 gearing clock cycles
  task automatic run_characters(int count);
    repeat ((count * 5) / 2) @(posedge sclk);
  endtask

  task automatic expect_loss(string label, int previous);
    int cycles;
    cycles = 0;
    while (losses == previous) begin
      @(posedge sclk);
      cycles++;
      if (cycles > 4 * ERROR_WINDOW * 3) begin
        errors++;
        $display("ERROR %s: no loss event", label);
        return;
      end
    end
  endtask

  task automatic expect_kept(string label, int previous);
    if (losses != previous || !aligned) begin
      errors++;
      $display("ERROR %s: lock lost", label);
    end
  endtask

  int compared_before, flagged_before, losses_before;

  initial begin
    rst = 1'b1;
    realign = 1'b0;
    pending_slips = random_range(0, 9);
    #100_000;
    release_reset();

    // ---- first lock and clean traffic ----------------------------------------
    wait_lock("after reset");
    expect_centre("first search", START_PS);
    losses_before = losses;
    run_characters(4000);
    expect_kept("clean traffic", losses_before);
    if (compared < 3000) begin
      errors++;
      $display("ERROR only %0d characters compared", compared);
    end

    // ---- single violations stay below the limit -------------------------------
    losses_before  = losses;
    flagged_before = flagged;
    pending_violations = 1;
    run_characters(600);
    pending_disparity = 1;
    run_characters(600);
    pending_other_k = 1;
    run_characters(600);
    expect_kept("single violations", losses_before);
    if (flagged - flagged_before < 2) begin
      errors++;
      $display("ERROR single violations: %0d flagged", flagged - flagged_before);
    end

    // ---- one comma lost between full blocks ----------------------------------
    losses_before = losses;
    pending_lost_comma = 2;
    run_characters(600);
    expect_kept("comma lost between full blocks", losses_before);
    if (pending_lost_comma != 0) begin
      errors++;
      $display("ERROR comma lost between full blocks: not sent");
    end

    // ---- a burst of violations drops the lock --------------------------------
    losses_before = losses;
    pending_violations = 2 * ERROR_LIMIT;
    expect_loss("violation burst", losses_before);
    wait_lock("after violation burst");

    // ---- commas missing ------------------------------------------------------
    run_characters(400);
    losses_before = losses;
    quiet_characters = 3 * COMMA_TIMEOUT;
    expect_loss("no commas", losses_before);
    wait_lock("after missing commas");

    // ---- realign request -----------------------------------------------------
    run_characters(400);
    losses_before = losses;
    @(negedge sclk);
    realign = 1'b1;
    @(negedge sclk);
    realign = 1'b0;
    expect_loss("realign", losses_before);
    wait_lock("after realign");

    // ---- violations on the block boundaries ----------------------------------
    // Three before and one after the boundary of blocks 1 and 2, one before and
    // three after that of blocks 3 and 4, then four in block 6 on its first
    // and last characters.
    begin
      int plan [12];
      int waited;

      plan = '{253, 254, 255, 256, 511, 512, 513, 514, 768, 800, 850, 895};

      if (last_k !== 1'b1 || last_data !== 8'hBC) begin
        errors++;
        $display("ERROR block boundaries: lock on k %b data %02x, not on a comma", last_k, last_data);
      end
      loss_character  = -1;
      violations_seen = 0;
      losses_before   = losses;
      waited = 0;
      while (!synced && waited < 400) begin
        @(posedge sclk);
        waited++;
      end
      if (!synced || (sent_log[lock_comma_index % LOG_SIZE] & 32'h1FF) != 32'h1BC
          || lock_comma_index + plan[0] <= sent_count) begin
        $display("ERROR block boundaries: lock comma not found in the sent stream");
        $fatal(1, "FAIL tb_lvds_rx_lane");
      end
      foreach (plan[i])
        placed_index[i] = lock_comma_index + plan[i];
      placed_next  = 0;
      placed_count = 12;

      waited = 0;
      while (losses == losses_before && waited < (plan[11] + 64) * 3) begin
        @(posedge sclk);
        waited++;
      end
      if (loss_character < 0) begin
        errors++;
        $display("ERROR block boundaries: lock kept, expected a loss on character %0d", plan[11]);
      end else if (loss_character != plan[11]) begin
        errors++;
        $display("ERROR block boundaries: lock lost on character %0d of the lock, expected %0d",
                 loss_character, plan[11]);
      end
      if (violations_seen != 12) begin
        errors++;
        $display("ERROR block boundaries: %0d of 12 placed violations received", violations_seen);
      end
      for (int i = 0; i < violations_seen && i < 12; i++)
        if (violation_character[i] != plan[i]) begin
          errors++;
          $display("ERROR block boundaries: violation %0d on character %0d, placed on %0d",
                   i, violation_character[i], plan[i]);
        end
      placed_count = 0;
      $display("block boundaries: %0d violations received, lock lost on character %0d of the lock",
               violations_seen, loss_character);
    end
    wait_lock("after violations on block boundaries");

    // ---- relock on the stored tap at every word offset -----------------------
    // Each one-bit slip moves the commas to the next bit of the word. The
    // stored tap stays in the eye, so the first trial must lock whatever the
    // offset, and a full search (about 40 us here) means the comma phase was
    // taken from the wrong candidate.
    for (int offset = 0; offset < 4; offset++) begin
      longint lost_at;
      run_characters(400);
      losses_before = losses;
      slipping = 1'b1;
      pending_slips = 1;
      expect_loss($sformatf("slip %0d", offset), losses_before);
      lost_at = $time;
      slipping = 1'b0;
      wait_lock($sformatf("after slip %0d", offset));
      $display("slip %0d: relock in %0d ns", offset, ($time - lost_at) / 1000);
      if ($time - lost_at > RELOCK_LIMIT_PS) begin
        errors++;
        $display("ERROR slip %0d: relock took %0d ns, more than one stored-tap trial (%0d ns)",
                 offset, ($time - lost_at) / 1000, RELOCK_LIMIT_PS / 1000);
      end
    end

    // ---- reset in mid-traffic, new phase and boundary ------------------------
    run_characters(400);
    #3_333;
    rst = 1'b1;
    pending_shift_ps = 1200;
    pending_slips = random_range(1, 9);
    #1_400;
    run_characters(20);
    release_reset();
    wait_lock("after reset in mid-traffic");
    compared_before = compared;
    losses_before = losses;
    run_characters(4000);
    expect_kept("traffic after reset", losses_before);
    if (compared - compared_before < 3000) begin
      errors++;
      $display("ERROR after reset only %0d characters compared", compared - compared_before);
    end

    if (losses != 8) begin
      errors++;
      $display("ERROR %0d loss events, expected 8", losses);
    end
    if (commas_seen == 0) begin
      errors++;
      $display("ERROR the comma flag was never set");
    end
    if (errors != 0)
      $fatal(1, "FAIL tb_lvds_rx_lane: %0d errors, %0d characters compared", errors, compared);
    $display("PASS tb_lvds_rx_lane: %0d characters compared, %0d flagged, %0d locks, %0d losses, %0d commas",
             compared, flagged, locks, losses, commas_seen);
    $finish;
  end

  initial begin
    #(64'd40_000_000_000);
    $fatal(1, "FAIL tb_lvds_rx_lane: time-out");
  end

endmodule
