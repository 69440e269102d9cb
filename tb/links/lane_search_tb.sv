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
  localparam logic [63:0] RANDOM_SEED = 64'h2545F4914F6CDD1D;
  localparam longint SEGMENT_LIMIT_PS = 64'd2_000_000_000;

  // The line starts 1,663 ps after the edge clock. The sampling window of the
  // IDDRX2F model then falls on the bit edges only at taps 28 to 33, where the
  // framing also slips by one bit, so every eye below avoids those taps.
  localparam int LINE_START_PS = 1663;

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic eclk, sclk, rst, ddr_rst, pad, realign;
  logic [3:0] word_index;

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

  `include "lane_line.svh"

  // ==========================================================================
  // Steps and locks
  // ==========================================================================

  realtime step_time [$];

  always @(negedge lane.input_delay.MOVE or negedge lane.input_delay.LOADN) begin
    if (lane.input_delay.LOADN && lane.input_delay.DIRECTION)
      fail($sformatf("MOVE with DIRECTION high at tap %0d", lane.input_delay.tap));
    step_time.push_back($realtime);
  end

  int      stored = -1;
  int      locks = 0;
  int      lock_pulses = 0;

  always @(posedge aligned)
    locks++;

  always @(posedge sclk)
    if (lock_event)
      lock_pulses++;

  // ==========================================================================
  // Expected search
  // ==========================================================================

  // One search on the present eye, from the stored tap if one is given. It
  // stops after the first scan whose eye is rejected, with centre -1.
  task automatic plan(input int from_tap);
    centre = -1;
    if (from_tap >= 0) begin
      expected.push_back(from_tap);
      if (eye[from_tap]) begin
        centre = from_tap;
        return;
      end
    end

    plan_scans();
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // trials that started after since and ended before the lock
  task automatic check_search(input string label, input realtime since);
    bit stale;
    wait_lock(label, since);
    observed = {};
    foreach (trial_tap[i])
      if (trial_start[i] >= since && trial_end[i] <= lock_time)
        observed.push_back(trial_tap[i]);
    compare_trials(label);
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
