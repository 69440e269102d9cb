// ----------------------------------------------------------------------------
// tb_long.sv  Board testbench with the production eye search
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_long;
  import long_monitor_pkg::*;

  // Eye search and bunch clock supervisor at their production values. The
  // links start LINK_LEAD_PS of long_monitor_pkg after the oscillator.
  tb_top #(
    .DWELL                  (128),
    .TAP_STEP               (8),
    .INITIAL_TAP            (-1),
    .HOLDOVER_WINDOW        (1024),
    .HOLDOVER_EDGES_LOW     (320),
    .HOLDOVER_EDGES_HIGH    (336),
    .HOLDOVER_RELOCK_WAIT   (2048),
    .HOLDOVER_LOCK_STEADY   (1024),
    .HOLDOVER_PULL_IN_LIMIT (90500),
    .STORED_TAP_RETURN      (1'b0),
    .LINK_LEAD_PS           (LINK_LEAD_PS)
  ) bench ();

  // The eye models, the absent lines and every slot number are timed from
  // the package's T0. Stop at once if it differs from the bench's, because
  // the eye model would then frame the line off its characters and bits.
  initial
    if (T0 != bench.T0)
      $fatal(1, "FAIL T0 of long_monitor_pkg is %0.1f ps, tb_top starts the links at %0.1f ps", T0, bench.T0);

  // ==========================================================================
  // Hit links and station engines
  // ==========================================================================

  for (genvar n = 0; n < 3; n++) begin : station
    queue_watch #(
      .NAME  ($sformatf("hit FIFO %0d", n)),
      .DEPTH (16),
      .WIDTH (5)
    ) hit_fifo (
      .clk   (bench.dut.engine_clk),
      .level (bench.dut.link[n].receiver.crossing.wr_pointer - bench.dut.link[n].receiver.crossing.rd_pointer)
    );

    queue_watch #(
      .NAME  ($sformatf("calibration seed queue %0d", n)),
      .DEPTH (2),
      .WIDTH (2)
    ) seed_queue (
      .clk   (bench.dut.engine_clk),
      .level (bench.dut.station[n].engine.calibration.queue_count)
    );

    queue_watch #(
      .NAME  ($sformatf("combination segments %0d", n)),
      .DEPTH (4),
      .WIDTH (3)
    ) segment_queue (
      .clk   (bench.dut.engine_clk),
      .level (bench.dut.combine.segment_level[n])
    );

    drop_watch #(
      .NAME ($sformatf("hit FIFO %0d write dropped", n))
    ) fifo_drop (
      .clk   (bench.dut.hit_gear_clk[n]),
      .pulse (bench.dut.link[n].receiver.crossing.wr_drop)
    );

    drop_watch #(
      .NAME ($sformatf("station %0d hit dropped", n))
    ) hit_drop (
      .clk   (bench.dut.engine_clk),
      .pulse (bench.dut.station[n].engine.hit_dropped)
    );

    drop_watch #(
      .NAME ($sformatf("station %0d road overflow", n))
    ) overflow (
      .clk   (bench.dut.engine_clk),
      .pulse (bench.dut.station[n].engine.road_overflowed)
    );

    // words the engine takes, which excludes those of a lost link
    gap_watch #(
      .NAME ($sformatf("hit link %0d", n))
    ) words (
      .clk   (bench.dut.engine_clk),
      .valid (bench.dut.hit_valid[n] && !bench.dut.link_lost[n])
    );

    level_watch #(
      .NAME ($sformatf("hit link %0d aligned", n))
    ) aligned (
      .level (bench.dut.link_aligned[n])
    );

    level_watch #(
      .NAME ($sformatf("hit link %0d lost", n))
    ) lost (
      .level (bench.dut.link_lost[n])
    );
  end

  // ==========================================================================
  // Seeds and candidates
  // ==========================================================================

  queue_watch #(
    .NAME  ("seed FIFO"),
    .DEPTH (4),
    .WIDTH (3)
  ) seed_fifo (
    .clk   (bench.dut.engine_clk),
    .level (bench.dut.timing.seed_fifo.wr_pointer - bench.dut.timing.seed_fifo.rd_pointer)
  );

  queue_watch #(
    .NAME  ("combination seeds"),
    .DEPTH (4),
    .WIDTH (3)
  ) combination_seeds (
    .clk   (bench.dut.engine_clk),
    .level (bench.dut.combine.seed_level)
  );

  queue_watch #(
    .NAME  ("launch FIFO"),
    .DEPTH (4),
    .WIDTH (3)
  ) launch_fifo (
    .clk   (bench.dut.engine_clk),
    .level (bench.dut.timing.candidate_fifo.wr_pointer - bench.dut.timing.candidate_fifo.rd_pointer)
  );

  drop_watch #(
    .NAME ("seed frame dropped")
  ) seed_drop (
    .clk   (bench.dut.bunch_gear_clk),
    .pulse (bench.dut.timing.seed_drop)
  );

  drop_watch #(
    .NAME ("seed FIFO write dropped")
  ) seed_fifo_drop (
    .clk   (bench.dut.bunch_gear_clk),
    .pulse (bench.dut.timing.seed_fifo_drop)
  );

  drop_watch #(
    .NAME ("launch FIFO write dropped")
  ) launch_drop (
    .clk   (bench.dut.engine_clk),
    .pulse (bench.dut.timing.candidate_fifo_drop)
  );

  drop_watch #(
    .NAME ("candidate late")
  ) late (
    .clk   (bench.dut.bunch_gear_clk),
    .pulse (bench.dut.timing.candidate_late)
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  queue_watch #(
    .NAME  ("accept FIFO"),
    .DEPTH (4),
    .WIDTH (3)
  ) accept_fifo (
    .clk   (bench.dut.engine_clk),
    .level (bench.dut.readout.accept_fifo.wr_pointer - bench.dut.readout.accept_fifo.rd_pointer)
  );

  queue_watch #(
    .NAME  ("accept queue"),
    .DEPTH (16),
    .WIDTH (5)
  ) accept_queue (
    .clk   (bench.dut.engine_clk),
    .level (bench.dut.readout.queue_level)
  );

  queue_watch #(
    .NAME  ("record FIFO"),
    .DEPTH (512),
    .WIDTH (10)
  ) record_fifo (
    .clk   (bench.dut.engine_clk),
    .level (bench.dut.readout.record_fifo.wr_pointer - bench.dut.readout.record_fifo.rd_pointer)
  );

  drop_watch #(
    .NAME ("accept FIFO write dropped")
  ) accept_drop (
    .clk   (bench.dut.bunch_gear_clk),
    .pulse (bench.dut.readout.accept_drop)
  );

  drop_watch #(
    .NAME ("accept found the queue full")
  ) queue_full (
    .clk   (bench.dut.engine_clk),
    .pulse (bench.dut.readout.accepts_queue_full)
  );

  drop_watch #(
    .NAME ("event overwritten")
  ) overwritten (
    .clk   (bench.dut.engine_clk),
    .pulse (bench.dut.readout.events_overwritten)
  );

  drop_watch #(
    .NAME ("record dropped")
  ) record_drop (
    .clk   (bench.dut.engine_clk),
    .pulse (bench.dut.readout.record_fifo_dropped)
  );

  // ==========================================================================
  // Clocks, resets and alignment
  // ==========================================================================

  level_watch #(.NAME ("bunch clock lost"))      bunch_lost     (.level (bench.dut.clocks.holdover.bunch_lost));
  level_watch #(.NAME ("bunch PLL lock"))        lock           (.level (bench.dut.bunch_locked));
  level_watch #(.NAME ("bunch gearing reset"))   bunch_reset    (.level (bench.dut.bunch_rst));
  level_watch #(.NAME ("engine reset"))          engine_reset   (.level (bench.dut.engine_rst));
  level_watch #(.NAME ("timing lane aligned"))   timing_aligned (.level (bench.dut.timing.timing_aligned));
  level_watch #(.NAME ("seed lane aligned"))     seed_aligned   (.level (bench.dut.timing.seed_aligned));
  level_watch #(.NAME ("orbit count valid"))     orbit_valid    (.level (bench.dut.timing.orbit_valid));
  level_watch #(.NAME ("host script done"))      script_done    (.level (bench.host_done));

  // first candidate on a valid count after every engine reset
  bit exact_seen = 1'b0;

  always @(posedge bench.dut.engine_clk or posedge bench.dut.engine_rst)
    if (bench.dut.engine_rst)
      exact_seen <= 1'b0;
    else if (bench.dut.candidate_valid && !bench.dut.candidate.counter_invalid && !exact_seen) begin
      exact_seen <= 1'b1;
      $display("NOTE slot %0d: first candidate on a valid count, seed %0d", slot_now(),
               bench.dut.candidate.id);
    end

  // ==========================================================================
  // Narrow eyes and the absent link
  // ==========================================================================

  // A case with an eye.cfg gives every hit lane the eye it lists, and may
  // hold links absent with random bits on their lines. The other cases keep
  // the ideal line.
  bit eye_ready        = 1'b0;
  bit eye_on           = 1'b0;
  int eye_low          = 0;
  int eye_high         = 127;
  int eye_late         = 2;
  bit absent_link  [3] = '{3{1'b0}};
  int absent_slot  [3] = '{3{0}};
  int return_first [3] = '{3{0}};
  int return_last  [3] = '{3{0}};

  initial begin
    string dir, line, word;
    int    fd, first, second, third, fourth;
    #10;
    if (!$value$plusargs("case=%s", dir))
      $fatal(1, "FAIL no +case=<folder>");
    fd = $fopen({dir, "/eye.cfg"}, "r");
    if (fd == 0 && $test$plusargs("eye_required"))
      $fatal(1, "FAIL %s/eye.cfg is missing", dir);
    if (fd != 0) begin
      eye_on = 1'b1;
      while ($fgets(line, fd) != 0) begin
        if (line.len() < 2 || line[0] == "#")
          continue;
        if ($sscanf(line, "eye %d %d", first, second) == 2) begin
          eye_low  = first;
          eye_high = second;
        end else if ($sscanf(line, "late %d", first) == 1) begin
          eye_late = first;
        end else if ($sscanf(line, "absent %d %d %d %d", first, second, third, fourth) == 4
                     && first >= 0 && first < 3) begin
          absent_link[first]  = 1'b1;
          absent_slot[first]  = second;
          return_first[first] = third;
          return_last[first]  = fourth;
        end else begin
          $fatal(1, "FAIL %s/eye.cfg: line not understood: %s", dir, line);
        end
      end
      $fclose(fd);
      $display("NOTE eye of every hit lane at taps %0d to %0d, late %0d", eye_low, eye_high, eye_late);
    end
    eye_ready = 1'b1;
  end

  for (genvar n = 0; n < 3; n++) begin : eye_link
    for (genvar m = 0; m < 2; m++) begin : eye_lane
      lane_eye #(
        .NAME        ($sformatf("hit link %0d lane %0d", n, m)),
        .DWELL       (128),
        .TAP_STEP    (8)
      ) eye (
        .line        (bench.line_out[2 + 2*n + m]),
        .tap         (bench.dut.link[n].receiver.lanes[m].receiver.input_delay.tap),
        .move        (bench.dut.link[n].receiver.lanes[m].receiver.input_delay.MOVE),
        .loadn       (bench.dut.link[n].receiver.lanes[m].receiver.input_delay.LOADN),
        .reset       (bench.dut.link[n].receiver.lanes[m].receiver.rst),
        .aligned     (bench.dut.link[n].receiver.lanes[m].receiver.aligned),
        .z           (),
        .sclk        (bench.dut.hit_gear_clk[n]),
        .checking    (bench.dut.link[n].receiver.lanes[m].receiver.state.name() == "CHECK"),
        .violation   (bench.dut.link[n].receiver.lanes[m].receiver.violation),
        .dwell_count (int'(bench.dut.link[n].receiver.lanes[m].receiver.char_count))
      );

      initial begin
        wait (eye_ready);
        if (eye_on) begin
          eye.eye_low  = eye_low;
          eye.eye_high = eye_high;
          eye.late     = eye_late;
          eye.start_ps = T0 + bench.hit_offset_ps[n];
          eye.bit_ps   = 2500.0 * (1.0 - bench.hit_ppm[n] * 1.0e-6);
          eye.enabled  = 1'b1;
          force bench.dut.link[n].receiver.lanes[m].receiver.input_delay.Z = eye.z;
        end
      end
    end

    // The absent link returns as soon as both its lanes have moved past the
    // last coarse tap of the eye, so the scan under way has failed every tap
    // of the eye.
    realtime returned_at = -1.0;
    realtime clock_back  = -1.0;
    bit      resumed     = 1'b0;
    int      limit_us    = 1000;

    initial
      void'($value$plusargs("realign_limit_us=%d", limit_us));

    // A stopped forwarded clock returns with the line still absent. The
    // gearing domain leaves reset after the presence windows and the edge
    // clock start, and that time is reported on its own.
    initial begin
      wait (bench.links_started);
      foreach (bench.events[i])
        if (bench.events[i].kind == "stop" && bench.events[i].target == $sformatf("link%0d", n))
          clock_back = T0 + real'(bench.events[i].slot + bench.events[i].length) * SLOT_PS;
      if (clock_back >= 0.0) begin
        #(clock_back - $realtime);
        $display("NOTE slot %0d: forwarded clock of hit link %0d returns", slot_now(), n);
        wait (bench.dut.hit_rst[n] === 1'b0);
        $display("realign hit link %0d: gearing reset released %0.1f us after the clock returned",
                 n, ($realtime - clock_back) / 1.0e6);
      end
    end

    initial begin
      wait (eye_ready);
      if (eye_on && absent_link[n]) begin
        #(T0 + real'(absent_slot[n]) * SLOT_PS - $realtime);
        eye_lane[0].eye.absent = 1'b1;
        eye_lane[1].eye.absent = 1'b1;
        $display("NOTE slot %0d: hit link %0d absent, random bits on its line", slot_now(), n);
        while (slot_now() < return_first[n] || !eye_lane[0].eye.past_eye || !eye_lane[1].eye.past_eye) begin
          if (slot_now() > return_last[n]) begin
            $display("FAIL slot %0d: hit link %0d never passed the eye while absent", slot_now(), n);
            break;
          end
          #(SLOT_PS);
        end
        eye_lane[0].eye.absent = 1'b0;
        eye_lane[1].eye.absent = 1'b0;
        returned_at = $realtime;
        $display("NOTE slot %0d: hit link %0d returns, lanes at taps %0d and %0d", slot_now(), n,
                 eye_lane[0].eye.tap, eye_lane[1].eye.tap);
      end
    end

    always @(posedge bench.dut.engine_clk)
      if (returned_at >= 0.0 && !resumed && bench.dut.hit_valid[n] && !bench.dut.link_lost[n]) begin
        resumed = 1'b1;
        $display("realign hit link %0d: first word taken %0.1f us after the return, limit %0d us",
                 n, ($realtime - returned_at) / 1.0e6, limit_us);
        if (clock_back >= 0.0)
          $display("realign hit link %0d: first word taken %0.1f us after the forwarded clock returned",
                   n, ($realtime - clock_back) / 1.0e6);
        else
          $display("realign hit link %0d: with two clock windows of 16.4 us, %0.1f us against the 800 us target",
                   n, ($realtime - returned_at) / 1.0e6 + 16.4);
        if ($realtime - returned_at >= real'(limit_us) * 1.0e6)
          $display("FAIL slot %0d: hit link %0d realigned %0d us or more after its return", slot_now(), n,
                   limit_us);
      end

    final
      if (eye_on && absent_link[n] && !resumed)
        $display("FAIL hit link %0d: no word taken after its return", n);
  end

  final
    if (drops_fail())
      $display("monitor: drops fail the run");
    else
      $display("monitor: drops reported only");

endmodule
