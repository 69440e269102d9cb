// ----------------------------------------------------------------------------
// bunch_timing.sv  Crossing counts, seed stamping and candidate launch
// ----------------------------------------------------------------------------
module bunch_timing
  import smt_pkg::*;
#(
  parameter int DWELL       = 128,
  parameter int TAP_STEP    = 8,
  parameter int MIN_EYE     = 32,
  parameter int INITIAL_TAP = -1
) (
  // bunch edge and gearing clocks
  input  logic        eclk,
  input  logic        sclk,
  input  logic        rst,
  input  logic        ddr_rst,

  input  logic        engine_clk,
  input  logic        engine_rst,

  input  logic        timing_pad,
  input  logic        seed_pad,
  input  logic        seed_clock_pad,
  output logic        candidate_pad,
  output logic        candidate_clock_pad,

  // registers, quasi-static
  input  logic [11:0] orbit,
  input  logic        orbit_write,     // toggles at every write of ORBIT
  input  logic [11:0] seed_latency,

  // engine domain
  output logic        seed_valid,
  output seed_t       seed,
  input  logic        candidate_valid,
  input  candidate_t  candidate,
  output logic [11:0] xing_free,
  output logic        xing_tick,

  // gearing domain
  output logic        accept,
  output logic        accept_valid,
  output accept_t     accept_word,
  output logic        event_counter_reset,
  output logic        timing_aligned,
  output logic        seed_aligned,
  output logic        seed_clock_toggle,

  // event toggles: seed, seed dropped, candidate sent, candidate late,
  // accept, seed FIFO drop, candidate FIFO drop, timing lane loss, seed
  // discarded after an engine reset, stale candidate
  output logic [9:0]  event_toggle,

  // counter events: seeds received, malformed, stamped with the count
  // invalid, lost at a reset of this domain, candidates sent, launches
  // missed, accepts, timing and seed violations, seed FIFO drops, invalid
  // timing characters, seed CRC errors (sclk); seeds lost to an engine reset
  // and launch FIFO drops (engine clock)
  output logic [11:0] bunch_pulse,
  output logic [1:0]  engine_pulse,

  // status: orbit count valid (sclk), engines ready after the bank clear
  // (engine clock)
  output logic        count_valid,
  output logic        engines_ready,

  // seed and timing lane reports and lock pulses (sclk)
  output logic [1:0][22:0] lane_eye,
  output logic [1:0]       lane_lock
);

  // ==========================================================================
  // Word grid
  // ==========================================================================

  // Both lanes report the first bit of a character as a position in the
  // 40-bit frame of ten gearing words.
  logic [3:0] word_index;

  always_ff @(posedge sclk or posedge rst)
    if (rst)                     word_index <= '0;
    else if (word_index == 4'd9) word_index <= '0;
    else                         word_index <= word_index + 4'd1;

  // A lookup keeps synthesis from building a divider for a 6-bit value.
  function automatic logic [3:0] mod10(input logic [5:0] value);
    for (int i = 0; i < 64; i++)
      if (value == 6'(i))
        return 4'(i % 10);
    return 4'd0;
  endfunction

  // bits from a frame position to the start of the current cycle, for a
  // position reported less than one frame after it
  function automatic logic [5:0] bits_since(input logic [3:0] index_now,
                                            input logic [5:0] position);
    if (position > {index_now, 2'b11})
      return {index_now, 2'b00} + 6'd40 - position;
    return {index_now, 2'b00} - position;
  endfunction

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic       timing_valid, timing_k, timing_error, timing_loss;
  logic [7:0] timing_data;
  logic [5:0] timing_position;
  logic       seed_char_valid, seed_k, seed_error;
  logic [7:0] seed_data;
  logic [5:0] seed_position;
  logic       seed_is_sof, seed_is_eof;
  logic [6:0] timing_tap, seed_tap;
  logic       timing_edge_reached;

  // high edge of the timing eye below which the launch moves (see below)
  localparam int HIGH_EDGE_LIMIT = 94;

  lvds_rx_lane #(
    .DWELL       (DWELL),
    .TAP_STEP    (TAP_STEP),
    .MIN_EYE     (MIN_EYE),
    .INITIAL_TAP (INITIAL_TAP),
    .EDGE_TAP    (HIGH_EDGE_LIMIT)
  ) timing_lane (
    .eclk          (eclk),
    .sclk          (sclk),
    .rst           (rst),
    .ddr_rst       (ddr_rst),
    .pad           (timing_pad),
    .word_index    (word_index),
    .realign       (1'b0),
    .char_valid    (timing_valid),
    .char_data     (timing_data),
    .char_k        (timing_k),
    .char_error    (timing_error),
    .char_comma    (),
    .char_position (timing_position),
    .aligned       (timing_aligned),
    .delay_tap     (timing_tap),
    .loss_event    (timing_loss),
    .eye           (lane_eye[1]),
    .lock_event    (lane_lock[1]),
    .edge_reached  (timing_edge_reached)
  );

  lvds_rx_lane #(
    .DWELL       (DWELL),
    .TAP_STEP    (TAP_STEP),
    .MIN_EYE     (MIN_EYE),
    .INITIAL_TAP (INITIAL_TAP)
  ) seed_lane (
    .eclk          (eclk),
    .sclk          (sclk),
    .rst           (rst),
    .ddr_rst       (ddr_rst),
    .pad           (seed_pad),
    .word_index    (word_index),
    .realign       (1'b0),
    .char_valid    (seed_char_valid),
    .char_data     (seed_data),
    .char_k        (seed_k),
    .char_error    (seed_error),
    .char_comma    (),
    .char_position (seed_position),
    .aligned       (seed_aligned),
    .delay_tap     (seed_tap),
    .loss_event    (),
    .eye           (lane_eye[0]),
    .lock_event    (lane_lock[0]),
    .edge_reached  ()
  );

  assign seed_is_sof = seed_char_valid && seed_k && !seed_error && seed_data == K_SOF;
  assign seed_is_eof = seed_char_valid && seed_k && !seed_error && seed_data == K_EOF;

  // ==========================================================================
  // Crossing grid
  // ==========================================================================

  // Ten gearing cycles carry exactly four crossings, so the crossings are
  // counted from the clock on boundaries at the timing characters' phase, and
  // a character lost while the lane searches costs no count.
  function automatic logic has_boundary(input logic [3:0] index, input logic [3:0] phase);
    for (int j = 0; j < 4; j++)
      if (mod10({index, 2'(j)}) == phase)
        return 1'b1;
    return 1'b0;
  endfunction

  // grid boundaries counted after one that lies d bits before this cycle
  function automatic logic [2:0] boundaries_after(input logic [6:0] distance);
    if (distance > 7'd60) return 3'd6;
    if (distance > 7'd50) return 3'd5;
    if (distance > 7'd40) return 3'd4;
    if (distance > 7'd30) return 3'd3;
    if (distance > 7'd20) return 3'd2;
    if (distance > 7'd10) return 3'd1;
    return 3'd0;
  endfunction

  logic        command_valid;
  logic        command_form;
  logic        command_invalid;
  logic        timing_violation;
  logic        char_good;
  logic [3:0]  phase;
  logic [3:0]  timing_phase;
  logic        phase_known;
  logic        tick;
  logic [2:0]  command_lag;
  logic [11:0] free_count;
  logic [11:0] orbit_count;
  logic [11:0] orbit_step;
  logic        orbit_valid;
  logic [11:0] orbit_active;
  logic        orbit_write_last;

  // A command is sent in both sub-blocks, so that one line error in either
  // sub-block gives an invalid character and never another command.
  assign command_form        = timing_data[4:3] == 2'b00 && timing_data[7:5] == timing_data[2:0] && timing_data[2:0] != 3'b000;
  assign char_good           = timing_valid && !timing_error;
  // Characters decoded during a trial come from an unchecked eye, so a
  // command is taken only while the timing lane is aligned.
  assign command_valid       = char_good && !timing_k && command_form && timing_aligned;
  assign command_invalid     = char_good && !timing_k && !command_form && timing_aligned;
  assign timing_violation    = timing_aligned && (timing_error || (char_good && timing_k && timing_data != K_COMMA));
  assign timing_phase        = mod10(timing_position);
  assign tick                = has_boundary(word_index, phase);
  assign command_lag         = boundaries_after({1'b0, bits_since(word_index, timing_position)});
  assign orbit_step          = (orbit_count == orbit_active - 12'd1) ? '0 : orbit_count + 12'd1;

  // The orbit count belongs to the last boundary counted. A BCR sets it to
  // the boundaries counted since that character started. It is invalid from
  // a reset or a move of the grid until the next BCR. A new ORBIT value is
  // taken at the next BCR, and the count is invalid from the write until
  // then.
  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      phase        <= '0;
      phase_known  <= 1'b0;
      free_count   <= '0;
      orbit_count  <= '0;
      orbit_valid  <= 1'b0;
      orbit_active     <= 12'(smt_pkg::ORBIT_DEFAULT);
      orbit_write_last <= 1'b0;
    end else begin
      orbit_write_last <= orbit_write;
      if (orbit != orbit_active || orbit_write != orbit_write_last)
        orbit_valid <= 1'b0;
      if (tick) begin
        free_count  <= free_count + 12'd1;
        orbit_count <= orbit_step;
      end
      if (char_good) begin
        phase       <= timing_phase;
        phase_known <= 1'b1;
        if (phase_known && timing_phase != phase)
          orbit_valid <= 1'b0;
      end
      if (command_valid && timing_data[0] && (!phase_known || timing_phase == phase)) begin
        orbit_count  <= 12'(command_lag) + 12'(tick);
        orbit_valid  <= 1'b1;
        orbit_active <= orbit;
      end
    end
  end

  // commands
  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      accept              <= 1'b0;
      event_counter_reset <= 1'b0;
    end else begin
      accept              <= command_valid && timing_data[1];
      event_counter_reset <= command_valid && timing_data[2];
    end
  end

  // ==========================================================================
  // Accepts
  // ==========================================================================

  // The accept takes the crossing of its own character, which started
  // command_lag boundaries before the last one counted. A BCR or an
  // event-counter reset in the same character applies first.
  logic        bcr_now, ecr_now, accept_now;
  logic [23:0] event_count;

  assign bcr_now    = command_valid && timing_data[0] && (!phase_known || timing_phase == phase);
  assign ecr_now    = command_valid && timing_data[2];
  assign accept_now = command_valid && timing_data[1];

  // The counts of the character's own cycle are held with its lag and
  // subtracted one cycle later, which keeps the carry chains of the
  // subtraction off the command decode. The crossing numbers are unchanged.
  logic        held_accept;
  logic        held_bcr;
  logic        held_invalid;
  logic [23:0] held_event;
  logic [2:0]  held_lag;
  logic [11:0] held_orbit;
  logic [11:0] held_free;

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      held_accept  <= 1'b0;
      held_bcr     <= 1'b0;
      held_invalid <= 1'b0;
      held_event   <= '0;
      held_lag     <= '0;
      held_orbit   <= '0;
      held_free    <= '0;
      event_count  <= '0;
    end else begin
      held_accept <= accept_now;
      if (accept_now) begin
        held_bcr     <= bcr_now;
        held_invalid <= !(orbit_valid || bcr_now);
        held_event   <= ecr_now ? '0 : event_count;
        held_lag     <= command_lag;
        held_orbit   <= orbit_count;
        held_free    <= free_count;
      end
      if (ecr_now || accept_now)
        event_count <= (ecr_now ? 24'd0 : event_count) + 24'(accept_now);
    end
  end

  // Characters are at least two cycles apart, so orbit_active cannot change
  // between the two stages of one accept.
  logic [11:0] accept_orbit;

  assign accept_orbit = (held_orbit >= 12'(held_lag)) ? held_orbit - 12'(held_lag)
                                                     : held_orbit + orbit_active - 12'(held_lag);

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      accept_valid <= 1'b0;
      accept_word  <= '0;
    end else begin
      accept_valid <= held_accept;
      if (held_accept) begin
        accept_word.event_number    <= held_event;
        accept_word.crossing        <= held_bcr ? '0 : accept_orbit;
        accept_word.crossing_free   <= held_free - 12'(held_lag);
        accept_word.counter_invalid <= held_invalid;
      end
    end
  end

  // ==========================================================================
  // Seed frames
  // ==========================================================================

  // Stamp rule: the seed takes the crossing of the timing character that
  // starts 0 to 9 bits before the first bit of its SOF, which is the last
  // grid boundary at or before that bit.
  typedef struct packed {
    logic [11:0] orbit;
    logic        orbit_valid;
    logic [11:0] free;
  } stamp_t;

  logic [3:0]  seed_offset;
  logic [2:0]  sof_lag;
  logic        sof_pending;
  logic [11:0] sof_free, sof_orbit;
  logic        sof_valid;
  stamp_t      stamp;

  // tap correction

  // A lane reports the bit that its IDDRX2F sampled, which left the pin
  // 25 ps per tap earlier. The seed position is moved by the tap difference
  // rounded to whole bits, so that both lanes compare bits as they were at
  // the pins, and seed_phase is the timing phase moved the same way.
  localparam logic signed [7:0] HALF_BIT_TAPS = 8'sd50;

  logic signed [7:0] tap_difference;
  logic [6:0]        seed_slip;
  logic [3:0]        seed_phase;

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      tap_difference <= '0;
      seed_slip      <= '0;
      seed_phase     <= '0;
    end else begin
      tap_difference <= $signed({1'b0, seed_tap}) - $signed({1'b0, timing_tap});
      if (tap_difference >= HALF_BIT_TAPS)
        seed_slip <= 7'd1;
      else if (tap_difference <= -HALF_BIT_TAPS)
        seed_slip <= 7'h7F;
      else
        seed_slip <= 7'd0;
      if (seed_slip == 7'd1)
        seed_phase <= (phase == 4'd9) ? 4'd0 : phase + 4'd1;
      else if (seed_slip == 7'h7F)
        seed_phase <= (phase == 4'd0) ? 4'd9 : phase - 4'd1;
      else
        seed_phase <= phase;
    end
  end

  always_comb begin
    seed_offset = mod10(seed_position);
    seed_offset = (seed_offset >= seed_phase) ? seed_offset - seed_phase
                                              : seed_offset + 4'd10 - seed_phase;
  end

  // Two stages: the distance and the counts of the SOF cycle, then the lag.
  // A BCR decoded in the SOF cycle has not reached the orbit count yet, so
  // its count is taken directly, as for an accept.
  logic [6:0] sof_distance;
  logic       sof_seen;

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      sof_seen     <= 1'b0;
      sof_distance <= '0;
      sof_pending  <= 1'b0;
      sof_lag      <= '0;
      sof_free     <= '0;
      sof_orbit    <= '0;
      sof_valid    <= 1'b0;
    end else begin
      sof_seen     <= seed_is_sof;
      sof_distance <= {1'b0, bits_since(word_index, seed_position)} + 7'(seed_offset) + seed_slip;
      sof_pending  <= sof_seen;
      sof_lag      <= boundaries_after(sof_distance);
      if (!sof_seen) begin
        sof_free  <= free_count;
        sof_orbit <= bcr_now ? 12'(command_lag) : orbit_count;
        sof_valid <= bcr_now || (orbit_valid && phase_known);
      end
    end
  end

  always_comb begin
    stamp.free        = sof_free - 12'(sof_lag);
    stamp.orbit       = (sof_orbit >= 12'(sof_lag)) ? sof_orbit - 12'(sof_lag)
                                                     : sof_orbit + orbit_active - 12'(sof_lag);
    stamp.orbit_valid = sof_valid;
  end

  // frames, taken only while both lanes are aligned
  localparam logic [4:0] SEED_DATA   = 5'd14;
  localparam logic [4:0] SEED_LENGTH = 5'd16;

  logic        in_frame;
  logic [4:0]  byte_count;
  logic [7:0]  frame_bytes [14];
  stamp_t      frame_stamp;
  logic [15:0] seed_crc, seed_crc_next;
  logic        seed_crc_good;
  logic        seed_done, seed_drop, seed_crc_error;

  crc16 seed_check (.crc(seed_crc), .data(seed_data), .next(seed_crc_next));

  // The CRC runs over the data and its own two characters, which leaves 0 in
  // the register for a good frame.
  assign seed_crc_good = seed_crc == 16'h0000;

  always_ff @(posedge sclk) begin
    if (seed_char_valid && in_frame && !seed_k && !seed_error && byte_count < SEED_DATA)
      frame_bytes[byte_count[3:0]] <= seed_data;
    if (sof_pending)
      frame_stamp <= stamp;
  end

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      in_frame       <= 1'b0;
      byte_count     <= '0;
      seed_crc       <= '1;
      seed_done      <= 1'b0;
      seed_drop      <= 1'b0;
      seed_crc_error <= 1'b0;
    end else begin
      seed_done      <= 1'b0;
      seed_drop      <= 1'b0;
      seed_crc_error <= 1'b0;
      if (!seed_aligned || !timing_aligned) begin
        in_frame  <= 1'b0;
        seed_drop <= in_frame;
      end else if (seed_is_sof) begin
        in_frame   <= 1'b1;
        byte_count <= '0;
        seed_crc   <= '1;
        seed_drop  <= in_frame;
      end else if (seed_char_valid && in_frame) begin
        if (seed_is_eof) begin
          in_frame <= 1'b0;
          if (byte_count != SEED_LENGTH)
            seed_drop <= 1'b1;
          else if (!seed_crc_good)
            seed_crc_error <= 1'b1;
          else
            seed_done <= 1'b1;
        end else if (seed_k || seed_error || byte_count == SEED_LENGTH) begin
          in_frame  <= 1'b0;
          seed_drop <= 1'b1;
        end else begin
          byte_count <= byte_count + 5'd1;
          seed_crc   <= seed_crc_next;
        end
      end
    end
  end

  // seed word
  seed_t       new_seed;
  logic [11:0] muon_crossing;

  // SEED_LATENCY can hold up to three orbits of 1,024 crossings, so it is
  // reduced modulo the orbit in three registered steps. The steps settle
  // three cycles after either quasi-static operand changes.
  logic [2:0][11:0] latency_step;

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      latency_step <= '0;
    end else begin
      latency_step[0] <= (seed_latency >= orbit_active) ? seed_latency - orbit_active : seed_latency;
      for (int k = 1; k < 3; k++)
        latency_step[k] <= (latency_step[k-1] >= orbit_active) ? latency_step[k-1] - orbit_active
                                                               : latency_step[k-1];
    end
  end

  always_comb begin
    if (frame_stamp.orbit >= latency_step[2])
      muon_crossing = frame_stamp.orbit - latency_step[2];
    else
      muon_crossing = frame_stamp.orbit + orbit_active - latency_step[2];
  end

  always_comb begin
    new_seed.id              = frame_bytes[0];
    new_seed.region          = frame_bytes[1][2:0];
    new_seed.station         = {frame_bytes[10], frame_bytes[11], frame_bytes[12], frame_bytes[13],
                                frame_bytes[6],  frame_bytes[7],  frame_bytes[8],  frame_bytes[9],
                                frame_bytes[2],  frame_bytes[3],  frame_bytes[4],  frame_bytes[5]};
    new_seed.stamp           = frame_stamp.orbit;
    new_seed.muon_crossing   = frame_stamp.orbit_valid ? muon_crossing : '0;
    new_seed.stamp_free      = frame_stamp.free;
    new_seed.counter_invalid = !frame_stamp.orbit_valid;
  end

  logic  seed_fifo_drop;
  logic  seed_fifo_ready;
  logic  seed_out_valid;
  seed_t seed_out;

  dcfifo #(
    .WIDTH      ($bits(seed_t)),
    .DEPTH_LOG2 (2)
  ) seed_fifo (
    .wr_clk        (sclk),
    .wr_rst        (rst),
    .wr_valid      (seed_done),
    .wr_data       (new_seed),
    .wr_ready      (seed_fifo_ready),
    .wr_drop       (seed_fifo_drop),
    .wr_drop_count (),
    .rd_clk        (engine_clk),
    .rd_rst        (engine_rst),
    .rd_valid      (seed_out_valid),
    .rd_data       (seed_out),
    .rd_ready      (1'b1),
    .rd_held       ()
  );

  // ==========================================================================
  // Crossing count to the engine domain
  // ==========================================================================

  // The toggle changes at every crossing and the marker is high for the
  // crossing in which the free count is 0. Both leave flops on the same edge.
  logic crossing_toggle, zero_marker;

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      crossing_toggle <= 1'b0;
      zero_marker     <= 1'b0;
    end else if (tick) begin
      crossing_toggle <= !crossing_toggle;
      zero_marker     <= free_count == 12'd4095;
    end
  end

  // The copy is cleared by the bunch gearing reset, not by an engine reset,
  // so an engine reset alone leaves it aligned.
  logic [2:0] copy_reset_sync;
  logic       copy_rst;

  always_ff @(posedge engine_clk or posedge rst)
    if (rst) copy_reset_sync <= '1;
    else     copy_reset_sync <= {copy_reset_sync[1:0], 1'b0};

  assign copy_rst = copy_reset_sync[2];

  // The two synchronizers can resolve one cycle apart, so a marker seen in
  // the cycle of a toggle edge or the next sets the copy to 0, once per
  // marker.
  logic [2:0] toggle_sync;
  logic [1:0] marker_sync;
  logic       engine_tick, tick_before, marker_used;

  assign engine_tick = toggle_sync[1] != toggle_sync[2];

  always_ff @(posedge engine_clk or posedge copy_rst) begin
    if (copy_rst) begin
      toggle_sync <= '0;
      marker_sync <= '0;
      tick_before <= 1'b0;
      marker_used <= 1'b0;
      xing_free   <= '0;
      xing_tick   <= 1'b0;
    end else begin
      toggle_sync <= {toggle_sync[1:0], crossing_toggle};
      marker_sync <= {marker_sync[0], zero_marker};
      tick_before <= engine_tick;
      xing_tick   <= engine_tick;
      if (engine_tick)
        xing_free <= xing_free + 12'd1;
      if ((engine_tick || tick_before) && marker_sync[1] && !marker_used) begin
        xing_free   <= '0;
        marker_used <= 1'b1;
      end
      if (!marker_sync[1])
        marker_used <= 1'b0;
    end
  end

  // ==========================================================================
  // Seed gate and stale candidates
  // ==========================================================================

  // After an engine reset the banks are cleared for 128 cycles. The crossing
  // at the end of the clear is the ready crossing, and a seed stamped before
  // it plus 20 is discarded before it reaches any engine, so the engines and
  // the combination stay in step. A seed reaches this point within 20
  // crossings of its stamp, so the check ends 64 crossings after the ready
  // crossing, before modulo comparisons could wrap.
  localparam int          CLEAR_CYCLES = 128;
  localparam logic [11:0] READY_MARGIN = 12'd20;
  localparam logic [11:0] GATE_LENGTH  = 12'd64;

  logic [7:0]  clear_count;
  logic        engine_ready;
  logic        gate_active;
  logic [11:0] ready_crossing;
  logic [11:0] stamp_margin;
  logic        seed_early;

  assign stamp_margin = seed_out.stamp_free - ready_crossing - READY_MARGIN;
  assign seed_early   = !engine_ready || (gate_active && stamp_margin >= 12'd2048);

  always_ff @(posedge engine_clk or posedge engine_rst) begin
    if (engine_rst) begin
      clear_count    <= '0;
      engine_ready   <= 1'b0;
      gate_active    <= 1'b0;
      ready_crossing <= '0;
    end else if (!engine_ready) begin
      clear_count <= clear_count + 8'd1;
      if (clear_count == 8'(CLEAR_CYCLES - 1)) begin
        engine_ready   <= 1'b1;
        gate_active    <= 1'b1;
        ready_crossing <= xing_free;
      end
    end else if (xing_free - ready_crossing == GATE_LENGTH) begin
      gate_active <= 1'b0;
    end
  end

  assign seed_valid = seed_out_valid && !seed_early;
  assign seed       = seed_out;

  // Candidates of seeds sent before a bunch gearing reset would launch on the
  // restarted count. The seeds outstanding at that reset are counted, and as
  // many candidates are dropped.
  logic [2:0] outstanding;
  logic [2:0] stale;
  logic       candidate_stale;
  logic [2:0] bunch_reset_seen;

  assign candidate_stale = candidate_valid && stale != '0;

  always_ff @(posedge engine_clk or posedge engine_rst) begin
    if (engine_rst) begin
      outstanding      <= '0;
      stale            <= '0;
      bunch_reset_seen <= '0;
    end else begin
      bunch_reset_seen <= {bunch_reset_seen[1:0], copy_reset_sync[0]};
      outstanding      <= outstanding + 3'(seed_valid) - 3'(candidate_valid);
      if (candidate_stale)
        stale <= stale - 3'd1;
      if (bunch_reset_seen[1] && !bunch_reset_seen[2])
        stale <= outstanding - 3'(candidate_valid);
    end
  end

  // ==========================================================================
  // Launch queue
  // ==========================================================================

  logic       launch_valid;
  candidate_t launch;
  logic       launch_take;
  logic       candidate_fifo_drop;

  dcfifo #(
    .WIDTH      ($bits(candidate_t)),
    .DEPTH_LOG2 (2)
  ) candidate_fifo (
    .wr_clk        (engine_clk),
    .wr_rst        (engine_rst),
    .wr_valid      (candidate_valid && !candidate_stale),
    .wr_data       (candidate),
    .wr_ready      (),
    .wr_drop       (candidate_fifo_drop),
    .wr_drop_count (),
    .rd_clk        (sclk),
    .rd_rst        (rst),
    .rd_valid      (launch_valid),
    .rd_data       (launch),
    .rd_ready      (launch_take),
    .rd_held       ()
  );

  // Output latency, in bits of 2.5 ns. The timing character of the boundary
  // at grid position G reached the input pins at G - 9, because the IDDRX2F
  // word appears two SCLK periods after its first sample. Output boundaries
  // sit 5 bits after the grid, or 6 (launch_late below), and the transmitter
  // adds 16 bits to the pad (output register and ODDRX2F), so a character
  // loaded for crossing X leaves in the first bit of crossing X + 4.
  localparam logic [11:0] LAUNCH_AHEAD = 12'd4;
  localparam logic [4:0]  PHASE_OFFSET = 5'd5;

  // Target and readiness are registered and follow the FIFO head one cycle
  // late. Crossings are at least two cycles apart, so a decision never sees
  // a stale head.
  logic [11:0] launch_target;
  logic        launch_ready;
  logic [11:0] launch_distance;
  logic        sending;

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      launch_target <= '0;
      launch_ready  <= 1'b0;
    end else begin
      launch_target <= launch.stamp_free + 12'(LATENCY) - LAUNCH_AHEAD - 12'd1;
      launch_ready  <= launch_valid && !launch_take;
    end
  end

  assign launch_distance = free_count - launch_target;
  assign launch_take     = tick && !sending && launch_ready && !launch_distance[11];

  // frame characters
  logic [7:0][7:0] frame_data;
  logic [7:0][7:0] sent_data;

  always_comb begin
    frame_data[0] = launch.id;
    frame_data[1] = {launch.muon_crossing[11:8], launch.counter_invalid, launch.overflow,
                     launch.station_lost, 1'b0};
    frame_data[2] = launch.muon_crossing[7:0];
    frame_data[3] = launch.momentum;
    frame_data[4] = {launch.thresholds, launch.pair, launch.measured, 1'b0};
    frame_data[5] = {launch.stations_used, launch.region, 2'b00};
    frame_data[6] = launch.measurement[15:8];
    frame_data[7] = launch.measurement[7:0];
  end

  logic [3:0]  send_index;
  logic        char_load;
  logic [7:0]  char_data;
  logic        char_k;
  logic        candidate_sent, candidate_late;
  logic [2:0]  tail_count;
  logic [7:0]  send_byte;
  logic [15:0] candidate_crc, candidate_crc_next;

  always_ff @(posedge sclk)
    if (launch_take && launch_distance == 12'd0)
      sent_data <= frame_data;

  assign send_byte = sent_data[send_index[2:0]];

  crc16 candidate_check (.crc(candidate_crc), .data(send_byte), .next(candidate_crc_next));

  // An engine reset cuts a frame on the wire, which then has no EOF.
  logic [2:0] engine_reset_sync;
  logic       engine_in_reset;

  (* crossing = "bunch_timing.engine_reset_sync" *)
  always_ff @(posedge sclk or posedge engine_rst)
    if (engine_rst) engine_reset_sync <= '1;
    else            engine_reset_sync <= {engine_reset_sync[1:0], 1'b0};

  assign engine_in_reset = engine_reset_sync[2];

  // One character per crossing: the frame from its launch crossing, K28.5
  // otherwise. A candidate found past its crossing is dropped. The CRC of
  // the eight data characters follows them, high byte first. A frame counts
  // as sent five crossings after its EOF is loaded, once the EOF has left
  // the pins, so the seed of a frame that a reset cuts is counted as lost.
  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      sending        <= 1'b0;
      send_index     <= '0;
      candidate_crc  <= '1;
      char_load      <= 1'b0;
      char_data      <= K_COMMA;
      char_k         <= 1'b1;
      candidate_sent <= 1'b0;
      candidate_late <= 1'b0;
      tail_count     <= '0;
    end else begin
      char_load      <= tick;
      candidate_sent <= 1'b0;
      candidate_late <= 1'b0;
      if (tick) begin
        char_data      <= K_COMMA;
        char_k         <= 1'b1;
        candidate_sent <= tail_count == 3'd1;
        if (tail_count != '0)
          tail_count <= tail_count - 3'd1;
        if (sending && engine_in_reset) begin
          sending <= 1'b0;
        end else if (sending) begin
          send_index <= send_index + 4'd1;
          if (send_index < 4'd8)
            candidate_crc <= candidate_crc_next;
          case (send_index)
            4'd8:    begin char_data <= candidate_crc[15:8]; char_k <= 1'b0; end
            4'd9:    begin char_data <= candidate_crc[7:0];  char_k <= 1'b0; end
            4'd10:   begin char_data <= K_EOF; sending <= 1'b0; tail_count <= 3'd5; end
            default: begin char_data <= send_byte;           char_k <= 1'b0; end
          endcase
        end else if (launch_take && launch_distance == 12'd0) begin
          char_data      <= K_SOF;
          sending        <= 1'b1;
          send_index     <= '0;
          candidate_crc  <= '1;
        end else if (launch_take) begin
          candidate_late <= 1'b1;
        end
      end
    end
  end

  // Character boundaries on the crossing grid. The timing lane samples a bit
  // on the ECLK edge at or after the bit's own start at the pins plus its
  // delay, so with the boundaries at a fixed distance from the sampled phase
  // the SOF leaves in the last bit of the crossing before for every bit edge
  // that reaches its sampling edge more than 150 ps early, the lumped setup
  // and hold window of the sampling cell. That is the case when the high
  // edge of the timing lane's present lock lies below 94 taps, and the
  // boundaries then move one bit later. A lock on a stored tap below 94
  // tries tap 94 to find out.

  logic       launch_late;
  logic [4:0] bit_phase;

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      launch_late <= 1'b0;
      bit_phase   <= '0;
    end else begin
      launch_late <= !timing_edge_reached;
      bit_phase   <= 5'(phase) + PHASE_OFFSET + 5'(launch_late);
    end
  end

  candidate_tx transmitter (
    .eclk       (eclk),
    .sclk       (sclk),
    .rst        (rst),
    .ddr_rst    (ddr_rst),
    .word_index (word_index),
    .bit_phase  (bit_phase),
    .char_load  (char_load),
    .char_data  (char_data),
    .char_k     (char_k),
    .char_slot  (),
    .pad_data   (candidate_pad),
    .pad_clock  (candidate_clock_pad)
  );

  // ==========================================================================
  // Seed clock presence
  // ==========================================================================

  // a toggle every 16 cycles in which the sampled clock moves
  logic [3:0] seed_clock_bits;
  logic [4:0] seed_clock_count;

  IDDRX2F seed_clock_sample (
    .D       (seed_clock_pad),
    .SCLK    (sclk),
    .ECLK    (eclk),
    .RST     (ddr_rst),
    .ALIGNWD (1'b0),
    .Q0      (seed_clock_bits[0]),
    .Q1      (seed_clock_bits[1]),
    .Q2      (seed_clock_bits[2]),
    .Q3      (seed_clock_bits[3])
  );

  always_ff @(posedge sclk or posedge rst) begin
    if (rst)
      seed_clock_count <= '0;
    else if (seed_clock_bits != 4'b0000 && seed_clock_bits != 4'b1111)
      seed_clock_count <= seed_clock_count + 5'd1;
  end

  assign seed_clock_toggle = seed_clock_count[4];

  // ==========================================================================
  // Seeds lost at a bunch gearing reset
  // ==========================================================================

  // A seed leaves the seed FIFO at most one gearing and three engine cycles
  // after its write, which five gearing cycles cover. The launch queue holds
  // one candidate at most, because a candidate enters it no earlier than 160
  // crossings after its stamp and seeds are 200 crossings apart. A frame on
  // the wire is held too, until its EOF has left the pins.
  localparam int HANDOVER_CYCLES = 5;

  logic [HANDOVER_CYCLES-1:0] handover;
  logic [2:0]                 seeds_held;

  always_ff @(posedge sclk or posedge rst)
    if (rst) handover <= '0;
    else     handover <= {handover[HANDOVER_CYCLES-2:0], seed_done && seed_fifo_ready};

  assign seeds_held = 3'(in_frame) + 3'(|handover) + 3'(launch_valid) + 3'(sending || tail_count != '0);

  // The count survives the reset in flops that no reset clears. It is frozen
  // from the assertion, which may stop the gearing clock, until the first
  // cycle after the release, and is then sent out one event a cycle.
  logic       lost_armed, lost_released;
  logic [2:0] lost_held;
  logic [3:0] lost_count;
  logic       lost_event;

  initial begin
    lost_released = 1'b0;
    lost_held     = '0;
    lost_count    = '0;
    lost_event    = 1'b0;
  end

  always_ff @(posedge sclk or posedge rst)
    if (rst) lost_armed <= 1'b1;
    else     lost_armed <= 1'b0;

  always_ff @(posedge sclk) begin
    lost_released <= lost_armed;
    lost_event    <= 1'b0;
    if (!lost_armed)
      lost_held <= seeds_held;
    if (lost_released && !lost_armed) begin
      lost_count <= lost_count + 4'(lost_held);
    end else if (lost_count != '0) begin
      lost_count <= lost_count - 4'd1;
      lost_event <= 1'b1;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  logic [6:0] bunch_events, bunch_toggle;
  logic [2:0] engine_events, engine_toggle;

  assign bunch_events = {timing_loss, seed_fifo_drop, accept, candidate_late,
                         candidate_sent, seed_drop, seed_done};

  always_ff @(posedge sclk or posedge rst)
    if (rst) bunch_toggle <= '0;
    else     bunch_toggle <= bunch_toggle ^ bunch_events;

  assign engine_events = {candidate_stale, seed_out_valid && seed_early, candidate_fifo_drop};

  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst) engine_toggle <= '0;
    else            engine_toggle <= engine_toggle ^ engine_events;

  assign event_toggle = {engine_toggle[2:1], bunch_toggle[6], engine_toggle[0], bunch_toggle[5:0]};

  // Violations count on an aligned lane only, because the tap search sees
  // them on every rejected tap.
  assign bunch_pulse  = {seed_crc_error, command_invalid,
                         seed_fifo_drop, seed_error && seed_aligned, timing_violation,
                         accept, candidate_late, candidate_sent, lost_event, seed_done && new_seed.counter_invalid,
                         seed_drop, seed_done};
  assign count_valid   = orbit_valid;
  assign engines_ready = engine_ready;

  assign engine_pulse = {candidate_fifo_drop, (seed_out_valid && seed_early) || candidate_stale};

endmodule
