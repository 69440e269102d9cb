// ----------------------------------------------------------------------------
// hit_calib.sv  Hit history, road matching, calibration and rotation
// ----------------------------------------------------------------------------
module hit_calib #(
  parameter string T0_INIT  = "rtl/gen/t0_default.mem",
  parameter string POS_INIT = "rtl/gen/pos_default.mem",
  parameter string RT_INIT  = "rtl/gen/rt_default.mem"
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   hit_valid,
  input  logic [2:0]             hit_layer,
  input  logic [6:0]             hit_tube,
  input  logic [11:0]            hit_crossing,
  input  logic [4:0]             hit_fine,
  input  logic [11:0]            xing_free,

  input  logic                   seed_valid,
  input  smt_pkg::seed_station_t seed_station,
  input  logic [17:0]            seed_cos,
  input  logic signed [17:0]     seed_sin,
  input  logic [11:0]            muon_crossing,
  input  logic [11:0]            stamp_free,

  input  logic [11:0]            orbit,
  input  logic [7:0]             window_pre,
  input  logic [8:0]             window_post,
  input  logic [15:0]            road_width,
  input  logic [7:0][16:0]       road_y,
  input  logic                   table_we,
  input  logic                   table_re,
  input  logic [1:0]             table_select,
  input  logic [9:0]             table_address,
  input  logic [35:0]            table_data,
  output logic                   table_done,
  output logic [35:0]            table_rdata,
  output logic                   hit_dropped,

  input  logic                   start_ready,
  input  logic                   end_ready,
  output logic                   road_start,
  output logic                   road_hit_valid,
  output smt_pkg::road_hit_t     road_hit,
  input  logic                   road_hit_ready,
  output logic                   road_end,
  output logic                   road_overflow,
  output logic                   road_usable
);
  localparam int HISTORY_LOG2 = 9;
  localparam int ROAD_HITS    = smt_pkg::ROAD_HITS;

  typedef enum logic [1:0] {SLOT_IDLE, SLOT_SETUP, SLOT_MATCH, SLOT_CLOSED} slot_state_t;

  // ==========================================================================
  // Hit history
  // ==========================================================================
  // Each entry holds the hit without its width and the low nine bits of its
  // arrival crossing. The full arrival crossing is rebuilt from the current
  // count when the entry is read, which is exact while the entry is younger
  // than 512 crossings.
  (* ram_style = "block" *) logic [35:0] history [2**HISTORY_LOG2];
  logic [HISTORY_LOG2:0]   write_pointer;
  logic [HISTORY_LOG2:0]   block_pointer [16];
  logic [3:0]              last_block;
  logic                    history_we;

  assign history_we = hit_valid && hit_tube < 7'd72;

  always_ff @(posedge clk or posedge rst)
    if (rst) hit_dropped <= 1'b0;
    else     hit_dropped <= hit_valid && !history_we;

  always_ff @(posedge clk) begin
    if (history_we)
      history[write_pointer[HISTORY_LOG2-1:0]] <= {hit_layer, hit_tube, hit_crossing, hit_fine, xing_free[8:0]};
  end

  // Write pointer at the start of every 32-crossing block, so that a scan can
  // begin at most 31 crossings ahead of its window.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= '0;
      last_block    <= '0;
      for (int q = 0; q < 16; q++) block_pointer[q] <= '0;
    end else begin
      if (history_we) write_pointer <= write_pointer + 1'b1;
      last_block <= xing_free[8:5];
      if (xing_free[8:5] != last_block) block_pointer[xing_free[8:5]] <= write_pointer;
    end
  end

  // ==========================================================================
  // Calibration tables
  // ==========================================================================
  // Port A of each table serves the register access and port B the matcher.
  // A read on B of the word that A writes in the same edge is undefined in the
  // EBR, so the matcher then takes the written word from a register instead.
  (* ram_style = "block", no_rw_check *) logic [9:0]  t0_table  [1024];
  (* ram_style = "block", no_rw_check *) logic [35:0] pos_table [1024];
  (* ram_style = "block", no_rw_check *) logic [11:0] rt_table  [1024];
  initial $readmemh(T0_INIT, t0_table);
  initial $readmemh(POS_INIT, pos_table);
  initial $readmemh(RT_INIT, rt_table);

  // Tube masks, eight tubes to a word at {layer, tube[6:3]}, clear at
  // configuration
  (* ram_style = "block", no_rw_check *) logic [7:0] mask_table [128];
  initial for (int k = 0; k < 128; k++) mask_table[k] = '0;

  logic [9:0]  table_read_address;
  logic [9:0]  rt_read_address;
  logic [9:0]  t0_value;
  logic [35:0] pos_value;
  logic [11:0] rt_value;
  logic [7:0]  mask_value;

  // ---- register access ------------------------------------------------------
  logic        t0_we, pos_we, rt_we, mask_we;
  logic [9:0]  t0_access;
  logic [35:0] pos_access;
  logic [11:0] rt_access;
  logic [7:0]  mask_access;
  logic [1:0]  access_select;
  logic        access_pending;

  assign t0_we  = table_we && table_select == 2'd0;
  assign pos_we = table_we && table_select == 2'd1;
  assign rt_we  = table_we && table_select == 2'd2;
  assign mask_we = table_we && table_select == 2'd3;

  always_ff @(posedge clk) begin
    if (t0_we)  t0_table[table_address]  <= table_data[9:0];
    if (pos_we) pos_table[table_address] <= table_data;
    if (rt_we)  rt_table[table_address]  <= table_data[11:0];
    if (mask_we) mask_table[table_address[6:0]] <= table_data[7:0];
    if (table_re) begin
      t0_access   <= t0_table[table_address];
      pos_access  <= pos_table[table_address];
      rt_access   <= rt_table[table_address];
      mask_access <= mask_table[table_address[6:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (table_re) access_select <= table_select;
    if (access_pending) begin
      case (access_select)
        2'd0:    table_rdata <= 36'(t0_access);
        2'd1:    table_rdata <= pos_access;
        2'd2:    table_rdata <= 36'(rt_access);
        default: table_rdata <= 36'(mask_access);
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      access_pending <= 1'b0;
      table_done     <= 1'b0;
    end else begin
      access_pending <= table_we || table_re;
      table_done     <= access_pending;
    end
  end

  // ---- matcher lookups ------------------------------------------------------
  logic        t0_collision, pos_collision, rt_collision, mask_collision;
  logic [35:0] written;

  always_ff @(posedge clk) begin
    t0_value   <= t0_table[table_read_address];
    mask_value <= mask_table[table_read_address[9:3]];
    pos_value  <= pos_table[table_read_address];
    rt_value   <= rt_table[rt_read_address];
    if (table_we) written <= table_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      t0_collision   <= 1'b0;
      pos_collision  <= 1'b0;
      rt_collision   <= 1'b0;
      mask_collision <= 1'b0;
    end else begin
      t0_collision   <= t0_we && table_address == table_read_address;
      pos_collision  <= pos_we && table_address == table_read_address;
      rt_collision   <= rt_we && table_address == rt_read_address;
      mask_collision <= mask_we && table_address[6:0] == table_read_address[9:3];
    end
  end

  // ==========================================================================
  // Seed queue
  // ==========================================================================
  typedef struct packed {
    smt_pkg::seed_station_t station;
    logic [17:0]            cos;
    logic signed [17:0]     sin;
    logic [11:0]            muon_crossing;
    logic [11:0]            window_start;
  } road_seed_t;

  road_seed_t queue [2];
  logic [1:0] queue_count;
  logic       queue_pop;
  road_seed_t queue_head;

  assign queue_head = queue[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_count <= '0;
      queue[0]    <= '0;
      queue[1]    <= '0;
    end else begin
      if (queue_pop) queue[0] <= queue[1];
      if (seed_valid && (queue_count != 2'd2 || queue_pop)) begin
        queue[queue_pop ? 1'b0 : queue_count[0]] <=
          '{seed_station, seed_cos, seed_sin, muon_crossing, stamp_free - 12'(window_pre)};
      end
      queue_count <= queue_count + 2'(seed_valid && (queue_count != 2'd2 || queue_pop)) - 2'(queue_pop);
    end
  end

  // ==========================================================================
  // Road slots
  // ==========================================================================
  slot_state_t          slot_state   [2];
  logic [HISTORY_LOG2:0] slot_pointer [2];
  logic [HISTORY_LOG2:0] slot_end     [2];
  logic                  slot_ended   [2];
  logic [18:0]          slot_xs      [2];
  logic signed [10:0]   slot_slope   [2];
  logic [17:0]          slot_cos     [2];
  logic signed [17:0]   slot_sin     [2];
  logic [11:0]          slot_mc      [2];
  logic [11:0]          slot_start   [2];
  logic                 slot_usable  [2];
  logic [5:0]           slot_kept    [2];
  logic                 slot_over    [2];
  logic signed [19:0]   slot_centre  [16];   // road centre by slot and layer, distributed RAM
  logic                 centre_we;
  logic [1:0]           slot_busy;   // entries of the slot inside the matcher

  logic                 alloc_slot;
  logic                 send_slot;

  // shared multiplier
  logic [2:0]           phase;
  logic signed [17:0]   mul_x, mul_y, mul_x_q, mul_y_q;
  logic signed [35:0]   product;

  // set-up
  logic                 setup_active;
  logic                 setup_slot;
  logic [3:0]           setup_issue;
  logic [3:0]           setup_done;
  logic                 setup_now;
  logic [1:0]           setup_flight;      // set-up product in flight
  logic [2:0]           setup_layer [2];   // its layer

  // matcher
  logic                 pick_valid;
  logic                 pick_slot;
  logic                 last_pick;

  // sender
  logic                 send_started;
  logic [5:0]           send_index;
  logic                 rotate_active;
  logic                 rotate_done;
  logic signed [17:0]   rotate_dx;
  logic signed [16:0]   rotate_dy;
  logic [11:0]          rotate_rd;
  logic signed [36:0]   rotate_sum, rotate_total;
  logic signed [17:0]   rotate_a, rotate_b;
  logic [2:0]           send_gap;
  logic                 send_ready_slot;
  logic                 rotate_issue;
  logic                 road_hit_accept;
  logic                 send_finish;

  // window arithmetic
  logic [12:0] window_length;
  assign window_length = 13'(window_pre) + 13'(window_post);

  function automatic logic window_passed(input logic [11:0] now, input logic [11:0] start,
                                         input logic [12:0] length);
    logic [11:0] age;
    age = now - start;
    return {1'b0, age} > length;
  endfunction

  // ---- allocation -----------------------------------------------------------
  // The scan start of the queue head is registered, so a head is taken only
  // from its second cycle on.
  logic                  alloc;
  logic                  head_settled;
  logic [HISTORY_LOG2:0] scan_start;
  logic [HISTORY_LOG2:0] scan_depth;
  logic [HISTORY_LOG2:0] scan_first;
  logic [1:0]            window_over;

  assign alloc     = head_settled && queue_count != 2'd0 && slot_state[alloc_slot] == SLOT_IDLE && !setup_active;
  assign queue_pop = alloc;

  always_comb begin
    scan_first = block_pointer[queue_head.window_start[8:5]];
    scan_depth = write_pointer - scan_first;
    if (scan_depth > 10'd448) scan_first = write_pointer - 10'd448;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_settled <= 1'b0;
      scan_start   <= '0;
      window_over  <= '0;
    end else begin
      head_settled <= queue_count != 2'd0 && !queue_pop;
      scan_start   <= scan_first;
      for (int r = 0; r < 2; r++) window_over[r] <= window_passed(xing_free, slot_start[r], window_length);
    end
  end

  // ==========================================================================
  // Matcher pipeline
  // ==========================================================================
  // Every EBR output is registered in the fabric before it is used, because
  // the block RAM clock-to-output time takes a third of the cycle.
  logic                    m0_valid, m0_slot;
  logic                    m1_valid, m1_slot;
  logic [35:0]             history_value;
  logic                    m2_valid, m2_slot;
  logic [35:0]             m2_entry;
  logic                    m3_valid, m3_slot;
  logic [11:0]             m3_arrival;
  logic signed [12:0]      m3_diff;
  logic [4:0]              m3_fine;
  logic signed [19:0]      m3_centre;
  logic [2:0]              m3_bit;
  logic                    m4_valid, m4_slot, m4_pass;
  logic [5:0]              m4_dc;
  logic [4:0]              m4_fine;
  logic signed [19:0]      m4_centre;
  logic [9:0]              m4_t0;
  logic [35:0]             m4_pos;
  logic                    m4_masked;
  logic                    m5_valid, m5_slot, m5_pass;
  logic signed [17:0]      m5_dx;
  logic signed [16:0]      m5_dy;
  logic                    m6_valid, m6_slot, m6_pass;
  logic signed [17:0]      m6_dx;
  logic signed [16:0]      m6_dy;
  logic [11:0]             m6_rd;

  logic [HISTORY_LOG2-1:0] read_pointer;

  always_comb begin
    logic ready0, ready1;
    ready0 = slot_state[0] == SLOT_MATCH && slot_pointer[0] != (slot_ended[0] ? slot_end[0] : write_pointer);
    ready1 = slot_state[1] == SLOT_MATCH && slot_pointer[1] != (slot_ended[1] ? slot_end[1] : write_pointer);
    pick_valid = ready0 || ready1;
    pick_slot  = ready1 && (!ready0 || !last_pick);
  end

  // The pick is registered before it addresses the history, because the
  // pointer compare, the pick and the address mux with the block RAM's write
  // collision check came to 12.39 ns at full size, 10.19 ns of it routing.
  always_ff @(posedge clk) begin
    read_pointer  <= slot_pointer[pick_slot][HISTORY_LOG2-1:0];
    history_value <= history[read_pointer];
  end

  // ---- window and crossing checks -------------------------------------------
  logic [2:0]         m2_layer;
  logic [6:0]         m2_tube;
  logic [11:0]        m2_crossing;
  logic [4:0]         m2_fine;
  logic [11:0]        m2_arrival;
  logic signed [12:0] m2_diff;
  logic [12:0]        m3_dc;
  logic               m3_in_window;

  always_comb begin
    logic [8:0] age;
    {m2_layer, m2_tube, m2_crossing, m2_fine} = m2_entry[35:9];
    age        = xing_free[8:0] - m2_entry[8:0];
    m2_arrival = xing_free - {3'd0, age};
    m2_diff    = $signed({1'b0, m2_crossing}) - $signed({1'b0, slot_mc[m2_slot]});
    table_read_address = {m2_layer, m2_tube};
  end

  // crossing difference modulo the orbit
  always_comb begin
    m3_in_window = {1'b0, m3_arrival - slot_start[m3_slot]} <= window_length;
    if (m3_diff < 0)
      m3_dc = 13'(m3_diff) + {1'b0, orbit};
    else if (m3_diff >= $signed({1'b0, orbit}))
      m3_dc = 13'(m3_diff) - {1'b0, orbit};
    else
      m3_dc = 13'(m3_diff);
  end

  // ---- drift time and road position -----------------------------------------
  logic signed [11:0] m4_time;
  logic [18:0]        m4_xt;
  logic signed [16:0] m4_yt;
  logic signed [20:0] m4_offset;
  logic signed [17:0] m4_dx;
  logic               m4_inside;

  always_comb begin
    m4_time = $signed({1'b0, m4_dc, m4_fine}) - $signed({2'b0, m4_t0});
    {m4_xt, m4_yt} = m4_pos;
    m4_offset = $signed({2'b0, m4_xt}) - 21'(m4_centre);
    m4_inside = m4_offset <= $signed({5'd0, road_width}) && m4_offset >= -$signed({5'd0, road_width});
    m4_dx     = 18'(m4_xt) - 18'(slot_xs[m4_slot]);
    rt_read_address = m4_time[9:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      m0_valid  <= 1'b0;
      m0_slot   <= 1'b0;
      m1_valid  <= 1'b0;
      m1_slot   <= 1'b0;
      m2_valid  <= 1'b0;
      m2_slot   <= 1'b0;
      m2_entry  <= '0;
      m3_valid  <= 1'b0;
      m3_slot   <= 1'b0;
      m3_arrival <= '0;
      m3_diff   <= '0;
      m3_fine   <= '0;
      m3_centre <= '0;
      m3_bit    <= '0;
      m4_valid  <= 1'b0;
      m4_slot   <= 1'b0;
      m4_pass   <= 1'b0;
      m4_dc     <= '0;
      m4_fine   <= '0;
      m4_centre <= '0;
      m4_t0     <= '0;
      m4_pos    <= '0;
      m4_masked <= 1'b0;
      m5_valid  <= 1'b0;
      m5_slot   <= 1'b0;
      m5_pass   <= 1'b0;
      m5_dx     <= '0;
      m5_dy     <= '0;
      m6_valid  <= 1'b0;
      m6_slot   <= 1'b0;
      m6_pass   <= 1'b0;
      m6_dx     <= '0;
      m6_dy     <= '0;
      m6_rd     <= '0;
      last_pick <= 1'b0;
    end else begin
      m0_valid <= pick_valid;
      m0_slot  <= pick_slot;
      if (pick_valid) last_pick <= pick_slot;

      m1_valid <= m0_valid;
      m1_slot  <= m0_slot;

      m2_valid <= m1_valid;
      m2_slot  <= m1_slot;
      m2_entry <= history_value;

      m3_valid   <= m2_valid;
      m3_slot    <= m2_slot;
      m3_arrival <= m2_arrival;
      m3_diff    <= m2_diff;
      m3_fine    <= m2_fine;
      m3_centre <= slot_centre[{m2_slot, m2_layer}];
      m3_bit    <= m2_tube[2:0];

      m4_valid  <= m3_valid;
      m4_slot   <= m3_slot;
      m4_pass   <= m3_in_window && m3_dc < 13'd64;
      m4_dc     <= m3_dc[5:0];
      m4_fine   <= m3_fine;
      m4_centre <= m3_centre;
      m4_t0     <= t0_collision ? written[9:0] : t0_value;
      m4_pos    <= pos_collision ? written : pos_value;
      m4_masked <= mask_collision ? written[{3'd0, m3_bit}] : mask_value[m3_bit];

      m5_valid <= m4_valid;
      m5_slot  <= m4_slot;
      m5_pass  <= m4_pass && !m4_masked && m4_time >= 0 && m4_time <= 12'sd1023 && m4_inside;
      m5_dx    <= m4_dx;
      m5_dy    <= m4_yt;

      m6_valid <= m5_valid;
      m6_slot  <= m5_slot;
      m6_pass  <= m5_pass;
      m6_dx    <= m5_dx;
      m6_dy    <= m5_dy;
      m6_rd    <= rt_collision ? written[11:0] : rt_value;
    end
  end

  always_comb begin
    slot_busy = '0;
    if (m0_valid) slot_busy[m0_slot] = 1'b1;
    if (m1_valid) slot_busy[m1_slot] = 1'b1;
    if (m2_valid) slot_busy[m2_slot] = 1'b1;
    if (m3_valid) slot_busy[m3_slot] = 1'b1;
    if (m4_valid) slot_busy[m4_slot] = 1'b1;
    if (m5_valid) slot_busy[m5_slot] = 1'b1;
    if (m6_valid) slot_busy[m6_slot] = 1'b1;
  end

  // ==========================================================================
  // Road buffers
  // ==========================================================================
  (* ram_style = "block" *) logic [46:0] road_buffer [128];
  logic        buffer_we;
  logic [6:0]  buffer_write_address;
  logic [6:0]  buffer_read_address;
  logic [46:0] buffer_value;

  assign buffer_we            = m6_valid && m6_pass && slot_kept[m6_slot] != 6'(ROAD_HITS);
  assign buffer_write_address = {m6_slot, slot_kept[m6_slot]};
  assign buffer_read_address  = {send_slot, send_index};

  always_ff @(posedge clk) begin
    if (buffer_we) road_buffer[buffer_write_address] <= {m6_dx, m6_dy, m6_rd};
    if (rotate_issue) buffer_value <= road_buffer[buffer_read_address];
  end

  // ==========================================================================
  // Slot control
  // ==========================================================================
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      alloc_slot   <= 1'b0;
      setup_active <= 1'b0;
      setup_slot   <= 1'b0;
      setup_issue  <= '0;
      setup_done   <= '0;
      for (int r = 0; r < 2; r++) begin
        slot_state[r]   <= SLOT_IDLE;
        slot_pointer[r] <= '0;
        slot_end[r]     <= '0;
        slot_ended[r]   <= 1'b0;
        slot_xs[r]      <= '0;
        slot_slope[r]   <= '0;
        slot_cos[r]     <= '0;
        slot_sin[r]     <= '0;
        slot_mc[r]      <= '0;
        slot_start[r]   <= '0;
        slot_usable[r]  <= 1'b0;
        slot_kept[r]    <= '0;
        slot_over[r]    <= 1'b0;
      end
    end else begin
      // seed taken into a free slot
      if (alloc) begin
        slot_pointer[alloc_slot] <= scan_start;
        slot_ended[alloc_slot]   <= 1'b0;
        slot_xs[alloc_slot]      <= queue_head.station.xs;
        slot_slope[alloc_slot]   <= (queue_head.station.slope == -11'sd1024) ? -11'sd1023
                                                                             : queue_head.station.slope;
        slot_cos[alloc_slot]     <= queue_head.cos;
        slot_sin[alloc_slot]     <= queue_head.sin;
        slot_mc[alloc_slot]      <= queue_head.muon_crossing;
        slot_start[alloc_slot]   <= queue_head.window_start;
        slot_usable[alloc_slot]  <= queue_head.station.valid;
        slot_kept[alloc_slot]    <= '0;
        slot_over[alloc_slot]    <= 1'b0;
        alloc_slot               <= !alloc_slot;
        if (queue_head.station.valid) begin
          slot_state[alloc_slot] <= SLOT_SETUP;
          setup_active           <= 1'b1;
          setup_slot             <= alloc_slot;
          setup_issue            <= '0;
          setup_done             <= '0;
        end else begin
          slot_state[alloc_slot] <= SLOT_CLOSED;
        end
      end

      // layer centres, one product in each of the phases 4 to 7
      if (setup_active) begin
        if (setup_now) setup_issue <= setup_issue + 1'b1;
        if (setup_flight[1]) begin
          setup_done <= setup_done + 1'b1;
          if (setup_done == 4'd7) begin
            setup_active             <= 1'b0;
            slot_state[setup_slot]   <= SLOT_MATCH;
          end
        end
      end

      // history scan, each pointer with its own incrementer so that the
      // pick only selects
      for (int r = 0; r < 2; r++)
        if (pick_valid && pick_slot == 1'(r)) slot_pointer[r] <= slot_pointer[r] + 1'b1;

      // kept hits and overflow
      if (m6_valid && m6_pass) begin
        if (slot_kept[m6_slot] != 6'(ROAD_HITS)) slot_kept[m6_slot] <= slot_kept[m6_slot] + 1'b1;
        else slot_over[m6_slot] <= 1'b1;
      end

      // window closed and every entry of the road checked
      for (int r = 0; r < 2; r++) begin
        if (slot_state[r] == SLOT_MATCH && window_over[r] && !slot_ended[r]) begin
          slot_end[r]   <= write_pointer;
          slot_ended[r] <= 1'b1;
        end
        if (slot_state[r] == SLOT_MATCH && slot_ended[r]
            && slot_pointer[r] == slot_end[r] && !slot_busy[r] && !(pick_valid && pick_slot == 1'(r)))
          slot_state[r] <= SLOT_CLOSED;
      end

      if (send_finish) slot_state[send_slot] <= SLOT_IDLE;
    end
  end

  assign centre_we = setup_active && setup_flight[1];

  always_ff @(posedge clk) begin
    if (centre_we)
      slot_centre[{setup_slot, setup_layer[1]}] <= $signed({1'b0, slot_xs[setup_slot]}) + 20'(product >>> 10);
  end

  // product issue order of the set-up, tracked to its result
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      setup_flight <= '0;
      setup_layer[0] <= '0;
      setup_layer[1] <= '0;
    end else begin
      setup_flight   <= {setup_flight[0], setup_now};
      setup_layer[0] <= setup_issue[2:0];
      setup_layer[1] <= setup_layer[0];
    end
  end

  assign setup_now = setup_active && phase[2] && !setup_issue[3];

  // ==========================================================================
  // Rotation multiplier
  // ==========================================================================
  // The phase counter runs freely. Rotation products are issued in phases 0
  // to 3 and set-up products in phases 4 to 7, so the two never collide and a
  // hit leaves at most once every eight cycles.
  always_comb begin
    mul_x = '0;
    mul_y = '0;
    case (phase)
      3'd0: begin mul_x = rotate_dx;          mul_y = $signed(slot_cos[send_slot]); end
      3'd1: begin mul_x = 18'(rotate_dy);     mul_y = slot_sin[send_slot]; end
      3'd2: begin mul_x = rotate_dx;          mul_y = slot_sin[send_slot]; end
      3'd3: begin mul_x = 18'(rotate_dy);     mul_y = $signed(slot_cos[send_slot]); end
      default: begin
        mul_x = 18'($signed(road_y[setup_issue[2:0]]));
        mul_y = 18'(slot_slope[setup_slot]);
      end
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase   <= '0;
      mul_x_q <= '0;
      mul_y_q <= '0;
      product <= '0;
    end else begin
      phase   <= phase + 1'b1;
      mul_x_q <= mul_x;
      mul_y_q <= mul_y;
      product <= mul_x_q * mul_y_q;
    end
  end

  assign {rotate_dx, rotate_dy, rotate_rd} = buffer_value;
  assign rotate_total = (phase == 3'd3) ? rotate_sum - 37'(product) : rotate_sum + 37'(product);

  // ==========================================================================
  // Sender
  // ==========================================================================
  assign send_ready_slot = slot_state[send_slot] == SLOT_MATCH || slot_state[send_slot] == SLOT_CLOSED;
  assign rotate_issue    = phase == 3'd7 && send_started && !rotate_active && !rotate_done
                           && send_index != slot_kept[send_slot];
  assign road_hit_accept = road_hit_valid && road_hit_ready;
  assign send_finish     = send_started && slot_state[send_slot] == SLOT_CLOSED
                           && send_index == slot_kept[send_slot] && !rotate_active && !rotate_done
                           && !road_hit_valid && end_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      send_slot      <= 1'b0;
      send_started   <= 1'b0;
      send_index     <= '0;
      rotate_active  <= 1'b0;
      rotate_done    <= 1'b0;
      rotate_sum     <= '0;
      rotate_a       <= '0;
      rotate_b       <= '0;
      road_start     <= 1'b0;
      road_end       <= 1'b0;
      road_overflow  <= 1'b0;
      road_usable    <= 1'b0;
      road_hit_valid <= 1'b0;
      road_hit       <= '0;
      send_gap       <= '0;
    end else begin
      road_start <= 1'b0;
      road_end   <= 1'b0;

      if (!send_started && send_ready_slot && start_ready && !road_start) begin
        road_start   <= 1'b1;
        send_started <= 1'b1;
        send_index   <= '0;
      end

      // rotation of one kept hit, products back in phases 2 to 5
      if (rotate_issue) begin
        rotate_active <= 1'b1;
        send_index    <= send_index + 1'b1;
      end
      // A and B share one adder, with the rounding constant added to the
      // first product of each
      if (rotate_active) begin
        case (phase)
          3'd2, 3'd4: rotate_sum <= 37'(product) + 37'sd65536;
          3'd3: rotate_a <= 18'(rotate_total >>> 17);
          3'd5: begin
            rotate_b      <= 18'(rotate_total >>> 17);
            rotate_active <= 1'b0;
            rotate_done   <= 1'b1;
          end
          default: ;
        endcase
      end

      // hand-over, at least eight cycles between accepted hits
      if (send_gap != 3'd0) send_gap <= send_gap - 1'b1;
      if (road_hit_accept) begin
        road_hit_valid <= 1'b0;
        send_gap       <= 3'd6;
      end
      if (rotate_done && !road_hit_valid && send_gap == 3'd0 && !road_hit_accept) begin
        road_hit       <= '{rotate_a, rotate_b, rotate_rd};
        road_hit_valid <= 1'b1;
        rotate_done    <= 1'b0;
      end

      if (send_finish) begin
        road_end      <= 1'b1;
        road_overflow <= slot_over[send_slot];
        road_usable   <= slot_usable[send_slot];
        send_started  <= 1'b0;
        send_slot     <= !send_slot;
      end
    end
  end

endmodule
