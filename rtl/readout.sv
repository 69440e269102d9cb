// ----------------------------------------------------------------------------
// readout.sv  Readout history, accept queue and event builder
// ----------------------------------------------------------------------------
module readout
  import smt_pkg::*;
(
  // engine domain
  input  logic                     clk,
  input  logic                     rst,
  input  logic [STATIONS-1:0]      hit_valid,
  input  hit_word_t [STATIONS-1:0] hit,
  input  logic [STATIONS-1:0]      link_lost,
  input  logic [11:0]              xing_free,
  input  logic                     seed_valid,
  input  seed_t                    seed,
  input  logic [STATIONS-1:0]      segment_valid,
  input  segment_t [STATIONS-1:0]  segment,

  // registers, quasi-static engine copies
  input  logic [11:0]              orbit,
  input  logic [8:0]               accept_latency,
  input  logic [11:0]              seed_latency,

  // bunch gearing domain
  input  logic                     sclk,
  input  logic                     sclk_rst,
  input  logic                     accept_valid,
  input  accept_t                  accept_word,

  // system domain
  input  logic                     system_clk,
  input  logic                     system_rst,
  output logic                     record_valid,
  output logic [31:0]              record_data,
  output logic                     record_last,
  input  logic                     record_ready,

  // counter events, at most one per cycle of their own clock
  output logic                     accepts_received,
  output logic                     accepts_queue_full,
  output logic                     events_overwritten,
  output logic                     accepts_lost_reset,
  output logic                     record_fifo_dropped
);

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [8:0]  LATENCY_MAX  = 9'd400;
  localparam logic [18:0] BUILD_WAIT   = 19'd369;    // 31 + 330 + 8
  localparam logic [18:0] SPAN_AFTER   = 19'd199;    // 31 + 160 + 8
  localparam logic [15:0] STALE_BLOCKS = 16'd1000;
  localparam int          CLEAR_CYCLES = 128;

  logic [11:0] orbit_copy;
  logic [8:0]  latency;
  logic [11:0] orbit_less_latency;
  logic [18:0] build_wait;

  always_ff @(posedge clk) begin
    orbit_copy         <= orbit;
    latency            <= (accept_latency > LATENCY_MAX) ? LATENCY_MAX : accept_latency;
    orbit_less_latency <= orbit_copy - 12'(latency);
    build_wait         <= 19'(seed_latency) + BUILD_WAIT;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The bunch gearing reset clears the engine copy of the free-running count
  // through three flops, and the input stage below takes the count one
  // cycle later. A fourth flop here clears the readout count, so both
  // restart in one cycle.
  logic [3:0] bunch_reset_sync;
  logic       count_rst;
  logic       readout_rst;

  always_ff @(posedge clk or posedge sclk_rst)
    if (sclk_rst) bunch_reset_sync <= '1;
    else          bunch_reset_sync <= {bunch_reset_sync[2:0], 1'b0};

  assign count_rst = bunch_reset_sync[3];

  // ==========================================================================
  // Input stage
  // ==========================================================================

  // The crossing count, hit, link, seed and segment inputs are registered on
  // entry, all in the same cycle, so the readout sees the same sequence one
  // cycle later. The crossing count comes from the bunch timing unit at the
  // far side of the device and feeds the index logic directly.
  logic [STATIONS-1:0]      in_hit_valid, in_link_lost, in_segment_valid;
  hit_word_t [STATIONS-1:0] in_hit;
  logic [11:0]              in_xing_free;
  logic                     in_seed_valid;
  seed_t                    in_seed;
  segment_t [STATIONS-1:0]  in_segment;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_hit_valid     <= '0;
      in_seed_valid    <= 1'b0;
      in_segment_valid <= '0;
    end else begin
      in_hit_valid     <= hit_valid;
      in_seed_valid    <= seed_valid;
      in_segment_valid <= segment_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_hit       <= hit;
    in_link_lost <= link_lost;
    in_xing_free <= xing_free;
    in_seed      <= seed;
    in_segment   <= segment;
  end

  // Both inputs are released by engine clock flops, so the OR releases
  // cleanly. An engine reset and a bunch gearing reset empty the readout
  // alike.
  assign readout_rst = rst || count_rst;

  // bank clear after an engine reset
  logic [7:0] clear_count;
  logic       engine_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clear_count  <= '0;
      engine_ready <= 1'b0;
    end else if (!engine_ready) begin
      clear_count <= clear_count + 8'd1;
      if (clear_count == 8'(CLEAR_CYCLES - 1))
        engine_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Readout count
  // ==========================================================================

  // The copy is extended to 19 bits. A wrap is a step from the upper to the
  // lower half, so a realignment by one crossing around 0 is not taken for
  // one. The block of the current cycle comes straight from the copy, and
  // the registered count serves everything else. The upper part after a wrap
  // is kept ready in a register, so a wrap only selects it.
  logic [6:0]  count_high, count_high_step, count_high_next;
  logic        xing_upper;
  logic        xing_wrap;
  logic [15:0] block_now;
  logic [18:0] now;

  assign xing_wrap       = xing_upper && !in_xing_free[11];
  assign count_high_next = xing_wrap ? count_high_step : count_high;
  assign block_now       = {count_high_next, in_xing_free[11:3]};

  always_ff @(posedge clk or posedge count_rst) begin
    if (count_rst) begin
      count_high      <= '0;
      count_high_step <= 7'd1;
      xing_upper      <= 1'b0;
      now             <= '0;
    end else begin
      xing_upper      <= in_xing_free[11];
      count_high      <= count_high_next;
      count_high_step <= count_high_next + 7'd1;
      now             <= {count_high_next, in_xing_free};
    end
  end

  // ==========================================================================
  // History and index
  // ==========================================================================

  // In the cycle in which a reset ends, the entry of the current block is
  // written with address 0 and that block becomes the first valid block.
  // The blocks written since are counted up to 32,768, so that a first block
  // before the valid one is still told apart from one half a count ahead.
  logic [8:0]  block_before;
  logic        index_fresh;
  logic        index_write;
  logic [15:0] valid_block;
  logic [15:0] blocks_written;
  logic        index_recent;

  // Outside the first cycle after a reset the upper part of the block moves
  // only on a wrap, and a wrap also clears the top bit of the lower part, so
  // only the lower part of the last cycle's block is kept for the comparison.
  assign index_write = index_fresh || block_now[8:0] != block_before;

  always_ff @(posedge clk or posedge readout_rst) begin
    if (readout_rst) begin
      block_before   <= '0;
      index_fresh    <= 1'b1;
      valid_block    <= '0;
      blocks_written <= '0;
      index_recent   <= 1'b1;
    end else begin
      block_before <= block_now[8:0];
      index_fresh  <= 1'b0;
      index_recent <= !blocks_written[15];
      if (index_fresh)
        valid_block <= block_now;
      if (index_write && !blocks_written[15])
        blocks_written <= blocks_written + 16'd1;
    end
  end

  logic [STATIONS-1:0][11:0] write_address;
  logic [9:0]                index_address;
  logic [STATIONS-1:0][16:0] index_entry;
  logic [10:0]               history_address;
  logic [STATIONS-1:0][31:0] history_word;

  for (genvar n = 0; n < STATIONS; n++) begin : station
    readout_station store (
      .clk             (clk),
      .rst             (readout_rst),
      .hit_valid       (in_hit_valid[n]),
      .hit             (in_hit[n]),
      .link_lost       (in_link_lost[n]),
      .index_write     (index_write),
      .index_block     (block_now[9:0]),
      .write_address   (write_address[n]),
      .index_address   (index_address),
      .index_entry     (index_entry[n]),
      .history_address (history_address),
      .history_word    (history_word[n])
    );
  end

  // ==========================================================================
  // Segment store
  // ==========================================================================

  logic [4:0]  segment_first;
  logic [5:0]  segment_stored;
  logic [4:0]  crossing_slot;
  logic [11:0] seed_crossing;
  logic [7:0]  segment_address;
  logic [31:0] segment_word;

  readout_segments segments (
    .clk           (clk),
    .rst           (rst),
    .clear         (readout_rst),
    .seed_valid    (in_seed_valid),
    .seed          (in_seed),
    .segment_valid (in_segment_valid),
    .segment       (in_segment),
    .first_slot    (segment_first),
    .stored        (segment_stored),
    .crossing_slot (crossing_slot),
    .crossing      (seed_crossing),
    .word_address  (segment_address),
    .word          (segment_word)
  );

  // ==========================================================================
  // Accepts into the engine domain
  // ==========================================================================

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) accepts_received <= 1'b0;
    else          accepts_received <= accept_valid;

  logic    fifo_valid;
  accept_t fifo_word;
  logic    accept_drop;

  dcfifo #(
    .WIDTH      ($bits(accept_t)),
    .DEPTH_LOG2 (2)
  ) accept_fifo (
    .wr_clk        (sclk),
    .wr_rst        (sclk_rst),
    .wr_valid      (accept_valid),
    .wr_data       (accept_word),
    .wr_ready      (),
    .wr_drop       (accept_drop),
    .wr_drop_count (),
    .rd_clk        (clk),
    .rd_rst        (rst),
    .rd_valid      (fifo_valid),
    .rd_data       (fifo_word),
    .rd_ready      (1'b1),
    .rd_held       ()
  );

  // Accepts dropped at the FIFO while the engine side is in reset are
  // counted here. The count crosses as a Gray code on flops that no reset
  // clears, so neither reset can lose or repeat an event.
  logic [3:0] drop_binary;
  logic [3:0] drop_gray;
  logic [3:0] drop_gray_meta, drop_gray_sync;
  logic [3:0] drop_taken;
  logic [3:0] drop_seen;
  logic       drop_step;

  initial begin
    drop_binary    = '0;
    drop_gray      = '0;
    drop_gray_meta = '0;
    drop_gray_sync = '0;
    drop_taken     = '0;
  end

  always_ff @(posedge sclk) begin
    if (accept_drop)
      drop_binary <= drop_binary + 4'd1;
    drop_gray <= drop_binary ^ (drop_binary >> 1);
  end

  always_ff @(posedge clk) begin
    drop_gray_meta <= drop_gray;
    drop_gray_sync <= drop_gray_meta;
    if (drop_step)
      drop_taken <= drop_taken + 4'd1;
  end

  always_comb begin
    drop_seen = drop_gray_sync;
    for (int i = 2; i >= 0; i--)
      drop_seen[i] = drop_seen[i + 1] ^ drop_gray_sync[i];
  end

  assign drop_step = drop_seen != drop_taken;

  // entry of the accept queue
  typedef struct packed {
    logic        run;               // queue-full entry
    logic [23:0] event_number;
    logic [11:0] field;             // first crossing F of the window, or run count
    logic [11:0] crossing;          // accept crossing (orbit)
    logic        counter_invalid;
    logic [18:0] start;             // first crossing f on the readout count
    logic [18:0] ready;             // readout count from which it may be taken
  } entry_t;

  // Four stages. The first crossing is placed on the readout count at the
  // value that matches it modulo 4,096 and lies from 4,031 crossings before
  // to 64 after the count.
  logic        accept_stage1, accept_stage2, accept_stage3, accept_in;
  logic [23:0] accept1_event;
  logic [11:0] accept1_crossing;
  logic        accept1_invalid;
  logic [18:0] now1;
  logic [11:0] first_free;
  logic [12:0] first_low;
  logic [11:0] first_wrap;
  entry_t      accept_fields, accept2, accept3, accept_entry;
  logic [18:0] now2;
  logic [11:0] first_behind;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      accept_stage1 <= 1'b0;
      accept_stage2 <= 1'b0;
      accept_stage3 <= 1'b0;
      accept_in     <= 1'b0;
    end else begin
      accept_stage1 <= fifo_valid;
      accept_stage2 <= accept_stage1;
      accept_stage3 <= accept_stage2;
      accept_in     <= accept_stage3;
    end
  end

  always_ff @(posedge clk) begin
    accept1_event    <= fifo_word.event_number;
    accept1_crossing <= fifo_word.crossing;
    accept1_invalid  <= fifo_word.counter_invalid;
    now1             <= now;
    first_free       <= fifo_word.crossing_free - 12'(latency);
    first_low        <= {1'b0, fifo_word.crossing} - {4'd0, latency};
    first_wrap       <= fifo_word.crossing + orbit_less_latency;
  end

  always_comb begin
    accept_fields                 = '0;
    accept_fields.event_number    = accept1_event;
    accept_fields.field           = first_low[12] ? first_wrap : first_low[11:0];
    accept_fields.crossing        = accept1_crossing;
    accept_fields.counter_invalid = accept1_invalid;
  end

  always_ff @(posedge clk) begin
    accept2      <= accept_fields;
    now2         <= now1;
    first_behind <= now1[11:0] - first_free;
  end

  always_comb begin
    accept3       = accept2;
    accept3.start = now2 - 19'(first_behind);
    if (first_behind > 12'd4031)
      accept3.start = now2 - 19'(first_behind) + 19'd4096;
  end

  entry_t accept_placed;

  always_ff @(posedge clk)
    accept_placed <= accept3;

  always_comb begin
    accept_entry       = accept_placed;
    accept_entry.ready = accept_placed.start + build_wait;
  end

  entry_t accept_queued;

  always_ff @(posedge clk)
    accept_queued <= accept_entry;

  // ==========================================================================
  // Accept queue
  // ==========================================================================

  // high through a readout reset and the first cycle after it
  logic reset_hold;

  always_ff @(posedge clk or posedge readout_rst)
    if (readout_rst) reset_hold <= 1'b1;
    else             reset_hold <= 1'b0;

  entry_t      queue [16];
  logic [3:0]  queue_write, queue_read;
  logic [4:0]  queue_level, queue_level_next;
  logic        pop;
  logic        accept_full, accept_take, accept_lost;
  logic        run_push;

  // run of accepts that found the queue full
  logic        run_pending, run_pending_next;
  logic [23:0] run_event;
  logic [11:0] run_count;
  logic [11:0] run_crossing;
  logic        run_invalid;
  entry_t      run_entry;

  // A pending run implies a full queue, so the run takes the entry that a
  // pop frees and an accept of the same cycle still finds the queue full.
  // An accept still in the stages when a bunch gearing reset starts counts
  // as lost, like one that meets the bank clear.
  logic accept_open;

  assign accept_open = engine_ready && !reset_hold;
  assign run_push    = pop && run_pending;
  assign accept_full = queue_level[4] && !(pop && !run_pending);
  assign accept_lost = accept_in && !accept_open;
  assign accept_take = accept_in && accept_open && !accept_full;

  always_comb begin
    run_entry                 = '0;
    run_entry.run             = 1'b1;
    run_entry.event_number    = run_event;
    run_entry.field           = run_count;
    run_entry.crossing        = run_crossing;
    run_entry.counter_invalid = run_invalid;
  end

  always_ff @(posedge clk)
    if (run_push || accept_take)
      queue[queue_write] <= run_push ? run_entry : accept_queued;

  assign queue_level_next = queue_level + 5'(run_push || accept_take) - 5'(pop);

  always_comb begin
    run_pending_next = run_pending;
    if (run_push)
      run_pending_next = 1'b0;
    if (accept_in && accept_open && accept_full)
      run_pending_next = 1'b1;
  end

  always_ff @(posedge clk or posedge readout_rst) begin
    if (readout_rst) begin
      queue_write        <= '0;
      queue_read         <= '0;
      queue_level        <= '0;
      run_pending        <= 1'b0;
      run_event          <= '0;
      run_count          <= '0;
      run_crossing       <= '0;
      run_invalid        <= 1'b0;
      accepts_queue_full <= 1'b0;
    end else begin
      if (run_push || accept_take)
        queue_write <= queue_write + 4'd1;
      if (pop)
        queue_read <= queue_read + 4'd1;
      queue_level <= queue_level_next;
      run_pending <= run_pending_next;

      accepts_queue_full <= accept_in && accept_open && accept_full;
      if (accept_in && accept_open && accept_full) begin
        if (!run_pending || run_push) begin
          run_event    <= accept_queued.event_number;
          run_count    <= 12'd1;
          run_crossing <= accept_queued.crossing;
          run_invalid  <= accept_queued.counter_invalid;
        end else begin
          if (run_count != 12'hFFF)
            run_count <= run_count + 12'd1;
          run_invalid <= run_invalid || accept_queued.counter_invalid;
        end
      end
    end
  end

  // head, registered behind the queue
  entry_t head;
  logic   head_valid;

  always_ff @(posedge clk or posedge readout_rst) begin
    if (readout_rst) begin
      head       <= '0;
      head_valid <= 1'b0;
    end else begin
      head       <= queue[queue_read];
      head_valid <= queue_level != 0;
    end
  end

  // ==========================================================================
  // Accepts lost at a reset
  // ==========================================================================

  // The queued entries and the pending run are counted when a reset empties
  // them. The counts live on flops that no reset clears, because the reset
  // itself empties the queue.
  logic       hold_before;
  logic [4:0] entries_next;
  logic [4:0] held_entries;
  logic [6:0] lost_pending;
  logic [6:0] lost_add;

  initial begin
    hold_before  = 1'b0;
    held_entries = '0;
    lost_pending = '0;
  end

  assign entries_next = queue_level_next + 5'(run_pending_next);

  always_comb begin
    lost_add = 7'(accept_lost) + 7'(drop_step);
    if (hold_before && !reset_hold)
      lost_add = lost_add + 7'(held_entries);
  end

  always_ff @(posedge clk) begin
    hold_before <= reset_hold;
    if (!reset_hold)
      held_entries <= entries_next;
    lost_pending <= lost_pending + lost_add - 7'(lost_pending != 0);
  end

  assign accepts_lost_reset = lost_pending != 0;

  // ==========================================================================
  // Event builder
  // ==========================================================================

  typedef enum logic [3:0] {
    IDLE,
    SPAN,
    CLIP,
    LOOKUP,
    SCAN_START,
    SCAN,
    SCAN_END,
    HEADER,
    SEND
  } state_t;

  state_t      state;
  logic        head_due;
  logic        send_done;

  // event under construction
  entry_t      event_entry;
  logic [15:0] span_first, span_after, span_age;
  logic        span_before_valid, span_after_valid, span_stale;
  logic        flag_reset, flag_overwritten, flag_truncated, flag_lost;
  logic [11:0] orbit_less_first;
  logic [2:0]  lookup_step;

  assign head_due = head_valid && (head.run || 19'(now - head.ready) < 19'h40000);
  assign pop      = (state == SPAN && !event_entry.run) || (state == HEADER && event_entry.run);

  // scan of one station
  logic [1:0]                scan_station;
  logic [STATIONS-1:0][11:0] scan_first;
  logic [STATIONS-1:0][11:0] scan_after;
  logic [STATIONS-1:0][4:0]  lost_first;
  logic [STATIONS-1:0]       scan_lost;
  logic [11:0]               scan_address;
  logic [11:0]               scan_left;
  logic                      scan_nonempty;
  logic [11:0]               scan_written;
  logic [7:0]                found;
  logic [6:0]                kept;
  logic                      truncated;
  logic [4:0]                scan_pipe;
  logic [8:0]                station_slot;

  // staging buffer, the station blocks of the record
  logic [31:0] staging [512];
  logic [8:0]  staged;
  logic        stage_write;
  logic [8:0]  stage_address;
  logic [31:0] stage_data;

  // hit selection, two stages behind the history read
  logic [31:0] scan_word, select_word;
  logic [12:0] select_low, select_wrap;
  logic        in_window;

  always_ff @(posedge clk) begin
    scan_word   <= history_word[scan_station];
    select_word <= scan_word;
    select_low  <= {1'b0, scan_word[21:10]} - {1'b0, event_entry.field};
    select_wrap <= {1'b0, scan_word[21:10]} + {1'b0, orbit_less_first};
  end

  assign in_window = select_low < 13'd32 || select_wrap < 13'd32;

  // segment selection, run alongside the scans
  logic        select_running;
  logic [4:0]  select_first;
  logic [5:0]  select_count;
  logic [5:0]  select_index;
  logic [1:0]  select_pipe;
  logic        select_check;
  logic [4:0]  select_slot1, select_slot2;
  logic [12:0] seed_low, seed_wrap;
  logic [4:0]  chosen [32];
  logic [5:0]  chosen_count;
  logic        select_done;

  assign select_done = !select_running && select_pipe == '0 && !select_check;

  // record header
  logic [7:0]  flags;
  logic [9:0]  length;
  logic        send_start;
  logic        unused_ready;

  assign unused_ready = ^event_entry.ready;

  assign flags = event_entry.run
               ? {1'b0, event_entry.counter_invalid, 1'b1, 5'd0}
               : {1'b0, event_entry.counter_invalid, 1'b0, flag_reset, flag_overwritten,
                  flag_truncated, flag_lost, 1'b0};

  // ---- staging write port --------------------------------------------------
  always_comb begin
    stage_write   = 1'b0;
    stage_address = staged;
    stage_data    = select_word;
    if (state == SCAN_END && scan_pipe == '0) begin
      stage_write   = 1'b1;
      stage_address = station_slot;
      stage_data    = {scan_station, scan_lost[scan_station], truncated, 12'd0, found, 1'b0, kept};
    end else if (scan_pipe[4] && in_window && !kept[6]) begin
      stage_write = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (stage_write)
      staging[stage_address] <= stage_data;

  // ---- segment selection ---------------------------------------------------
  always_ff @(posedge clk) begin
    select_slot1 <= crossing_slot;
    select_slot2 <= select_slot1;
    seed_low     <= {1'b0, seed_crossing} - {1'b0, event_entry.field};
    seed_wrap    <= {1'b0, seed_crossing} + {1'b0, orbit_less_first};
    if (select_check && (seed_low < 13'd32 || seed_wrap < 13'd32))
      chosen[chosen_count[4:0]] <= select_slot2;
  end

  always_ff @(posedge clk or posedge readout_rst) begin
    if (readout_rst) begin
      select_running <= 1'b0;
      select_first   <= '0;
      select_count   <= '0;
      select_index   <= '0;
      select_pipe    <= '0;
      select_check   <= 1'b0;
      chosen_count   <= '0;
      crossing_slot  <= '0;
    end else begin
      select_pipe  <= {select_pipe[0], 1'b0};
      select_check <= select_pipe[1];
      if (state == CLIP) begin
        select_running <= 1'b1;
        select_first   <= segment_first;
        select_count   <= segment_stored;
        select_index   <= '0;
        chosen_count   <= '0;
      end else if (select_running) begin
        if (select_index == select_count) begin
          select_running <= 1'b0;
        end else begin
          crossing_slot  <= select_first + select_index[4:0];
          select_index   <= select_index + 6'd1;
          select_pipe[0] <= 1'b1;
        end
      end
      if (select_check && (seed_low < 13'd32 || seed_wrap < 13'd32))
        chosen_count <= chosen_count + 6'd1;
    end
  end

  // ---- index entries -------------------------------------------------------
  // Generate loops keep the station index constant for Icarus. An event
  // whose entries have been rewritten scans nothing.
  for (genvar n = 0; n < STATIONS; n++) begin : entry_latch
    always_ff @(posedge clk or posedge readout_rst) begin
      if (readout_rst) begin
        scan_first[n] <= '0;
        lost_first[n] <= '0;
        scan_after[n] <= '0;
        scan_lost[n]  <= 1'b0;
      end else if (state == LOOKUP && lookup_step == 3'd4) begin
        scan_first[n] <= index_entry[n][11:0];
        lost_first[n] <= index_entry[n][16:12];
      end else if (state == LOOKUP && lookup_step == 3'd5) begin
        scan_after[n] <= span_stale ? scan_first[n] : index_entry[n][11:0];
        scan_lost[n]  <= !span_stale && index_entry[n][16:12] != lost_first[n];
      end
    end
  end

  // ---- sequence ------------------------------------------------------------
  always_ff @(posedge clk or posedge readout_rst) begin
    if (readout_rst) begin
      state             <= IDLE;
      event_entry       <= '0;
      span_first        <= '0;
      span_after        <= '0;
      span_age          <= '0;
      span_before_valid <= 1'b0;
      span_after_valid  <= 1'b0;
      span_stale        <= 1'b0;
      flag_reset        <= 1'b0;
      flag_overwritten  <= 1'b0;
      flag_truncated    <= 1'b0;
      flag_lost         <= 1'b0;
      orbit_less_first  <= '0;
      lookup_step       <= '0;
      index_address     <= '0;
      history_address   <= '0;
      scan_station      <= '0;
      scan_address      <= '0;
      scan_left         <= '0;
      scan_nonempty     <= 1'b0;
      scan_written      <= '0;
      found             <= '0;
      kept              <= '0;
      truncated         <= 1'b0;
      scan_pipe         <= '0;
      station_slot      <= '0;
      staged            <= '0;
      length            <= '0;
      send_start        <= 1'b0;
    end else begin
      send_start <= 1'b0;
      scan_pipe  <= {scan_pipe[3:0], 1'b0};

      // hits of the window, the first 64 sent
      if (scan_pipe[4] && in_window) begin
        if (found != 8'hFF)
          found <= found + 8'd1;
        if (!kept[6]) begin
          kept   <= kept + 7'd1;
          staged <= staged + 9'd1;
        end else begin
          truncated <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (head_due) begin
            event_entry <= head;
            if (head.run) state <= HEADER;
            else          state <= SPAN;
          end
        end

        // blocks of 8 crossings, the block after the last included
        SPAN: begin
          span_first       <= event_entry.start[18:3];
          span_after       <= 16'((event_entry.start + SPAN_AFTER) >> 3);
          orbit_less_first <= orbit_copy - event_entry.field;
          flag_reset       <= 1'b0;
          flag_overwritten <= 1'b0;
          flag_truncated   <= 1'b0;
          flag_lost        <= 1'b0;
          staged           <= '0;
          state            <= CLIP;
        end

        CLIP: begin
          span_before_valid <= index_recent && span_first - valid_block >= 16'h8000;
          span_after_valid  <= index_recent && span_after - valid_block >= 16'h8000;
          span_age          <= now[18:3] - span_first;
          lookup_step       <= '0;
          state             <= LOOKUP;
        end

        // Entries follow two cycles behind the index address.
        LOOKUP: begin
          lookup_step <= lookup_step + 3'd1;
          case (lookup_step)
            3'd0: begin
              if (span_before_valid) begin
                span_first <= valid_block;
                flag_reset <= 1'b1;
              end
              if (span_after_valid)
                span_after <= valid_block;
              span_stale <= span_age >= STALE_BLOCKS;
              if (span_age >= STALE_BLOCKS)
                flag_overwritten <= 1'b1;
            end
            3'd1: index_address <= span_first[9:0];
            3'd2: index_address <= span_after[9:0];
            3'd5: begin
              scan_station <= '0;
              state        <= SCAN_START;
            end
            default: ;
          endcase
        end

        // A span longer than the history is cut to 2,048 words.
        SCAN_START: begin
          scan_address  <= scan_first[scan_station];
          scan_left     <= scan_after[scan_station] - scan_first[scan_station];
          scan_nonempty <= scan_after[scan_station] != scan_first[scan_station];
          station_slot  <= staged;
          staged        <= staged + 9'd1;
          found         <= '0;
          kept          <= '0;
          truncated     <= 1'b0;
          state         <= SCAN;
        end

        SCAN: begin
          if (scan_left > 12'd2048) begin
            scan_left <= 12'd2048;
          end else if (scan_left != '0) begin
            history_address <= scan_address[10:0];
            scan_address    <= scan_address + 12'd1;
            scan_left       <= scan_left - 12'd1;
            scan_pipe[0]    <= 1'b1;
            if (scan_left == 12'd1)
              scan_written <= write_address[scan_station] - scan_first[scan_station];
          end else begin
            state <= SCAN_END;
          end
        end

        // The station word takes the slot kept in front of its hits.
        SCAN_END: begin
          if (scan_pipe == '0) begin
            if (scan_nonempty && scan_written >= 12'd2048)
              flag_overwritten <= 1'b1;
            if (truncated)
              flag_truncated <= 1'b1;
            if (scan_lost[scan_station])
              flag_lost <= 1'b1;
            if (scan_station == 2'd2) begin
              state <= HEADER;
            end else begin
              scan_station <= scan_station + 2'd1;
              state        <= SCAN_START;
            end
          end
        end

        HEADER: begin
          if (event_entry.run) begin
            length     <= 10'd4;
            send_start <= 1'b1;
            state      <= SEND;
          end else if (select_done) begin
            length     <= 10'(staged) + {1'b0, chosen_count, 3'd0} - 10'(chosen_count) + 10'd4;
            send_start <= 1'b1;
            state      <= SEND;
          end
        end

        SEND: begin
          if (send_done)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Record output
  // ==========================================================================

  // The system reset reaches the FIFO's write side through two flops. The
  // same two flops here tell a FIFO held by that reset from a full one, so
  // the record in progress is dropped rather than left waiting.
  logic [1:0] system_reset_sync;
  logic       record_held;

  // The attribute names both flops for the crossing table, because synthesis
  // can name them after an unrelated net.
  (* crossing = "readout.system_reset_sync" *)
  always_ff @(posedge clk or posedge system_rst)
    if (system_rst) system_reset_sync <= 2'b11;
    else            system_reset_sync <= {system_reset_sync[0], 1'b0};

  assign record_held = system_reset_sync[1];

  // Words are read two cycles after their index: the header from registers,
  // the station blocks from the staging buffer and the segment blocks from
  // the segment store.
  logic        sending;
  logic [9:0]  send_index;
  logic [9:0]  station_end;
  logic [1:0]  send_pipe;
  logic [1:0]  source, source1, source2;
  logic [9:0]  send_index1, send_index2;
  logic [8:0]  send_address;
  logic [31:0] send_read, send_word;
  logic [32:0] out_word;
  logic [31:0] header_word;
  logic [4:0]  segment_slot;
  logic [2:0]  segment_part;
  logic [5:0]  segment_next;

  always_comb begin
    source = 2'd0;
    if (send_index >= 10'd4)
      source = 2'd1;
    if (send_index >= station_end)
      source = 2'd2;
  end

  assign send_address    = 9'(send_index - 10'd4);
  assign segment_address = {segment_slot, segment_part};

  always_ff @(posedge clk) begin
    send_read   <= staging[send_address];
    send_word   <= send_read;
    send_index1 <= send_index;
    send_index2 <= send_index1;
    source1     <= source;
    source2     <= source1;
  end

  always_comb begin
    case (send_index2[1:0])
      2'd0:    header_word = {4'd1, 4'd0, event_entry.event_number};
      2'd1:    header_word = {flags, event_entry.field, event_entry.crossing};
      2'd2:    header_word = {22'd0, length};
      default: header_word = '0;
    endcase
  end

  always_comb begin
    out_word[32] = send_index2 == length - 10'd1;
    case (source2)
      2'd0:    out_word[31:0] = header_word;
      2'd1:    out_word[31:0] = send_word;
      default: out_word[31:0] = segment_word;
    endcase
  end

  // skid buffer in front of the record FIFO
  logic [32:0] skid [8];
  logic [2:0]  skid_write, skid_read;
  logic [3:0]  skid_level;
  logic        skid_push, skid_pop;
  logic        fifo_ready;

  assign skid_push = send_pipe[1];
  assign skid_pop  = skid_level != 0 && fifo_ready && !record_held;

  always_ff @(posedge clk)
    if (skid_push)
      skid[skid_write] <= out_word;

  always_ff @(posedge clk or posedge readout_rst) begin
    if (readout_rst) begin
      sending             <= 1'b0;
      send_index          <= '0;
      station_end         <= '0;
      send_pipe           <= '0;
      segment_slot        <= '0;
      segment_part        <= '0;
      segment_next        <= '0;
      skid_write          <= '0;
      skid_read           <= '0;
      skid_level          <= '0;
      send_done           <= 1'b0;
      record_fifo_dropped <= 1'b0;
      events_overwritten  <= 1'b0;
    end else begin
      send_done           <= 1'b0;
      record_fifo_dropped <= 1'b0;
      events_overwritten  <= 1'b0;
      send_pipe           <= {send_pipe[0], 1'b0};

      if (skid_push)
        skid_write <= skid_write + 3'd1;
      if (skid_pop)
        skid_read <= skid_read + 3'd1;
      skid_level <= skid_level + 4'(skid_push) - 4'(skid_pop);

      if (send_start) begin
        sending      <= 1'b1;
        send_index   <= '0;
        station_end  <= event_entry.run ? 10'd4 : 10'(staged) + 10'd4;
        segment_slot <= chosen[0];
        segment_part <= '0;
        segment_next <= 6'd1;
      end else if (sending && record_held) begin
        sending             <= 1'b0;
        send_pipe           <= '0;
        skid_write          <= '0;
        skid_read           <= '0;
        skid_level          <= '0;
        send_done           <= 1'b1;
        record_fifo_dropped <= 1'b1;
      end else if (sending) begin
        if (send_index != length && !skid_level[3] && !skid_level[2]) begin
          send_index   <= send_index + 10'd1;
          send_pipe[0] <= 1'b1;
          if (source == 2'd2) begin
            segment_part <= segment_part + 3'd1;
            if (segment_part == 3'd6) begin
              segment_part <= '0;
              segment_slot <= chosen[segment_next[4:0]];
              segment_next <= segment_next + 6'd1;
            end
          end
        end
        if (send_index == length && send_pipe == '0 && skid_level == '0) begin
          sending            <= 1'b0;
          send_done          <= 1'b1;
          events_overwritten <= flags[3];
        end
      end
    end
  end

  logic        fifo_record_valid, fifo_record_ready, fifo_record_held;
  logic [32:0] fifo_record;

  dcfifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (9)
  ) record_fifo (
    .wr_clk        (clk),
    .wr_rst        (readout_rst),
    .wr_valid      (skid_level != 0 && !record_held),
    .wr_data       (skid[skid_read]),
    .wr_ready      (fifo_ready),
    .wr_drop       (),
    .wr_drop_count (),
    .rd_clk        (system_clk),
    .rd_rst        (system_rst),
    .rd_valid      (fifo_record_valid),
    .rd_data       (fifo_record),
    .rd_ready      (fifo_record_ready),
    .rd_held       (fifo_record_held)
  );

  // The block RAM output passes a register slice here, beside the RAM, so
  // that the framer's decisions across the device start at flops and not at
  // the RAM's clock-to-out. The slice is held with the FIFO's read side,
  // which takes the system reset too, so a word in it is dropped with the
  // FIFO's.
  assign fifo_record_ready = record_ready || !record_valid;

  (* crossing = "readout.record_slice" *)
  always_ff @(posedge system_clk or posedge fifo_record_held)
    if (fifo_record_held)       record_valid <= 1'b0;
    else if (fifo_record_ready) record_valid <= fifo_record_valid;

  always_ff @(posedge system_clk)
    if (fifo_record_ready && fifo_record_valid)
      {record_last, record_data} <= fifo_record;

endmodule
