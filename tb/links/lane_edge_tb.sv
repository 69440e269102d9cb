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
  localparam logic [63:0] RANDOM_SEED = 64'h9E3779B97F4A7C15;
  localparam longint SEGMENT_LIMIT_PS = 64'd2_000_000_000;

  // The line starts 1,663 ps after the edge clock, so the sampling window of
  // the IDDRX2F model meets the bit edges at taps 28 to 33. Taps 0 to 27 lie
  // in one bit period and taps 34 to 127 in the next, which frames the
  // characters one bit later. The stored tap 24 and the edge tap 94 are
  // therefore in different eyes even when the eye model passes every tap.
  localparam int LINE_START_PS = 1663;

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic eclk, sclk, rst, ddr_rst, pad;
  logic [3:0] word_index;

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

  `include "lane_line.svh"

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
  bit stored_lock;

  task automatic plan(input int from_tap);
    centre      = -1;
    stored_lock = 1'b0;
    expected    = {};
    if (from_tap >= 0) begin
      expected.push_back(from_tap);
      if (eye[from_tap])
        $fatal(1, "FAIL lane_edge_tb: the stored tap %0d lies in the eye of a full search", from_tap);
    end

    plan_scans();
  endtask

  // A stored tap below the edge tap is followed by one trial at the edge tap.
  task automatic plan_stored(input int tap);
    centre      = tap;
    stored_lock = 1'b1;
    expected    = {tap};
    if (tap < EDGE_TAP)
      expected.push_back(EDGE_TAP);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Trials that started after since and ended before the lock, the lock tap,
  // the eye report and the edge flag. A lock on the stored tap also bounds
  // every trial to one dwell, because a second trial on the same tap shows
  // no step of the DELAYF.
  task automatic check_lock(input string label, input realtime since, input bit edge_expected);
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
    compare_trials(label);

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
