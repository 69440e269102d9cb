// ----------------------------------------------------------------------------
// reg_access.sv  Register request pipeline and response store
// ----------------------------------------------------------------------------
module reg_access #(
  parameter int LEASE_TICK_LOG2 = 26
) (
  input  logic        clk,
  input  logic        rst,

  // request stream from the network
  input  logic        req_valid,
  input  logic [7:0]  req_data,
  input  logic        req_last,
  output logic        req_ready,
  input  logic [47:0] req_mac,
  input  logic [31:0] req_ip,
  input  logic [15:0] req_port,

  // response stream to the network
  output logic        rsp_valid,
  output logic [7:0]  rsp_data,
  output logic        rsp_last,
  input  logic        rsp_ready,
  output logic [15:0] rsp_length,
  output logic [47:0] rsp_mac,
  output logic [31:0] rsp_ip,
  output logic [15:0] rsp_port,

  input  logic        first_frame,
  output logic        request_dropped,
  output logic        response_sent,

  // system registers
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic [15:0] check_address,
  input  logic        check_mapped,
  input  logic        check_writable,
  input  logic        system_reset_write,

  // engine domain tables
  input  logic        engine_clk,
  input  logic        engine_rst,
  output logic        local_valid,
  output logic        local_write,
  output logic [15:0] local_address,
  output logic [31:0] local_wdata,
  input  logic        local_done,
  input  logic [31:0] local_rdata,

  // resets
  output logic [5:0]  reset_pulse,
  output logic        system_reset_request
);

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [7:0] VERSION = 8'h01;

  localparam logic [7:0] OP_READ  = 8'h01;
  localparam logic [7:0] OP_TABLE = 8'h03;
  localparam logic [7:0] OP_QUERY = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;

  localparam logic [2:0] ST_OK          = 3'd0;
  localparam logic [2:0] ST_NO_SESSION  = 3'd1;
  localparam logic [2:0] ST_STALE       = 3'd2;
  localparam logic [2:0] ST_BUSY        = 3'd3;
  localparam logic [2:0] ST_TIMEOUT     = 3'd4;
  localparam logic [2:0] ST_BAD_REQUEST = 3'd5;
  localparam logic [2:0] ST_BAD_ADDRESS = 3'd6;

  typedef enum logic [1:0] {
    ACT_QUERY,
    ACT_REFUSE,
    ACT_EXECUTE,
    ACT_REPLAY
  } action_t;

  localparam int ENTRIES      = 8;
  localparam int PULSE_CYCLES = 64;
  localparam int TIMEOUT      = 256;

  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    logic [7:0]  opcode;
    logic [15:0] id;
    logic [31:0] session;
    logic [31:0] address;
    logic [6:0]  count;
    logic [1:0]  tag;
    logic        session_ok;
    action_t     action;
    logic [2:0]  status;
    logic [2:0]  entry;
    logic [6:0]  words;
    logic        system_reset;
  } request_t;

  // ==========================================================================
  // Session
  // ==========================================================================

  // These flops have no reset, because the session must change across a
  // system reset. Bits 15:0 count the releases of the system reset, the first
  // one at configuration included, and skip 0 when they wrap.
  logic [15:0] free_count;
  logic [15:0] nonce;
  logic        nonce_taken;
  logic [15:0] reset_count;
  logic        released;
  logic        released_last;
  logic [31:0] session;
  logic [31:0] next_session;
  logic [15:0] next_count;

  initial begin
    free_count    = '0;
    nonce         = '0;
    nonce_taken   = 1'b0;
    reset_count   = '0;
    released_last = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) released <= 1'b0;
    else     released <= 1'b1;

  always_ff @(posedge clk) begin
    free_count    <= free_count + 16'd1;
    released_last <= released;

    if (first_frame && !nonce_taken) begin
      nonce       <= free_count;
      nonce_taken <= 1'b1;
    end

    if (released && !released_last)
      reset_count <= next_count;
  end

  assign next_count   = (reset_count == 16'hFFFF) ? 16'd1 : reset_count + 16'd1;
  assign session      = {nonce, reset_count};
  assign next_session = {nonce, next_count};

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  request_t   rx, lk, ex, st, tx;
  logic       lk_valid, ex_valid, st_valid, tx_valid;
  logic [1:0] lk_wait;
  logic       lk_move;
  logic       ex_done;
  logic [8:0] st_left;
  logic       tx_done;
  logic       flush;
  logic       armed;

  // ==========================================================================
  // Receive
  // ==========================================================================

  typedef enum logic [1:0] {
    RX_DATA,
    RX_CHECK,
    RX_FULL
  } rx_state_t;

  rx_state_t    rx_state;
  logic         running;
  logic [10:0]  rx_bytes;
  logic [127:0] rx_header;
  logic [23:0]  rx_word;
  logic [1:0]   rx_tag;
  logic         buffer_write;
  logic [7:0]   buffer_write_address;
  logic [31:0]  buffer_write_data;

  logic [7:0]   header_version, header_opcode;
  logic [15:0]  header_count;
  logic         count_ok, length_ok;

  assign req_ready = running && rx_state == RX_DATA;

  assign header_version = rx_header[127:120];
  assign header_opcode  = rx_header[119:112];
  assign header_count   = rx_header[31:16];
  assign count_ok       = header_count >= 16'd1 && header_count <= 16'd64;

  always_comb begin
    case (header_opcode)
      OP_READ, OP_RESET: length_ok = rx_bytes == 11'd16;
      default:           length_ok = rx_bytes == 11'd16 + {header_count[8:0], 2'b00};
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running              <= 1'b0;
      rx_state             <= RX_DATA;
      rx_bytes             <= '0;
      rx_header            <= '0;
      rx_word              <= '0;
      rx_tag               <= '0;
      rx                   <= '0;
      buffer_write         <= 1'b0;
      buffer_write_address <= '0;
      buffer_write_data    <= '0;
      request_dropped      <= 1'b0;
    end else begin
      running         <= 1'b1;
      buffer_write    <= 1'b0;
      request_dropped <= 1'b0;

      case (rx_state)
        RX_DATA: begin
          if (req_valid && req_ready) begin
            if (rx_bytes == 11'd0) begin
              rx.mac  <= req_mac;
              rx.ip   <= req_ip;
              rx.port <= req_port;
            end
            if (rx_bytes < 11'd16)
              rx_header <= {rx_header[119:0], req_data};

            // data words to the request buffer, 64 at most
            rx_word <= {rx_word[15:0], req_data};
            if (rx_bytes >= 11'd16 && rx_bytes < 11'd272 && rx_bytes[1:0] == 2'd3) begin
              buffer_write         <= 1'b1;
              buffer_write_address <= {rx_tag, 6'(rx_bytes[7:2] - 6'd4)};
              buffer_write_data    <= {rx_word, req_data};
            end

            if (rx_bytes != 11'h7FF)
              rx_bytes <= rx_bytes + 11'd1;
            if (req_last && armed)
              rx_bytes <= '0;
            else if (req_last)
              rx_state <= RX_CHECK;
          end
        end

        RX_CHECK: begin
          rx_bytes        <= '0;
          rx.opcode       <= header_opcode;
          rx.id           <= rx_header[111:96];
          rx.session      <= rx_header[95:64];
          rx.address      <= rx_header[63:32];
          rx.count        <= header_count[6:0];
          rx.tag          <= rx_tag;
          rx.session_ok   <= rx_header[95:64] == session;
          rx.status       <= ST_OK;
          rx.action       <= ACT_EXECUTE;
          rx.entry        <= '0;
          rx.words        <= '0;
          rx.system_reset <= 1'b0;

          if (armed) begin
            rx_state <= RX_DATA;
          end else if (rx_bytes < 11'd16 || header_version != VERSION) begin
            request_dropped <= 1'b1;
            rx_state        <= RX_DATA;
          end else begin
            rx_state <= RX_FULL;
            rx_tag   <= rx_tag + 2'd1;
            if (header_opcode == OP_QUERY) begin
              rx.action <= ACT_QUERY;
            end else if (header_opcode < OP_READ || header_opcode > OP_RESET
                         || !length_ok || (header_opcode != OP_RESET && !count_ok)) begin
              rx.action <= ACT_REFUSE;
              rx.status <= ST_BAD_REQUEST;
            end
          end
        end

        RX_FULL: begin
          if (!lk_valid || lk_move)
            rx_state <= RX_DATA;
        end

        default: rx_state <= RX_DATA;
      endcase

      if (flush && rx_state != RX_DATA)
        rx_state <= RX_DATA;
    end
  end

  // request buffer, four requests of 64 words
  logic [31:0] buffer_memory [256];
  logic [7:0]  buffer_read_address;
  logic [31:0] buffer_read_data;

  logic [31:0] buffer_held;

  always_ff @(posedge clk) begin
    if (buffer_write)
      buffer_memory[buffer_write_address] <= buffer_write_data;
    buffer_read_data <= buffer_memory[buffer_read_address];
    buffer_held      <= buffer_read_data;
  end

  // ==========================================================================
  // Response store entries
  // ==========================================================================

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_held;
  logic [ENTRIES-1:0][47:0] entry_key;
  logic [ENTRIES-1:0][15:0] entry_id;
  logic [ENTRIES-1:0][7:0]  entry_opcode;
  logic [ENTRIES-1:0][2:0]  entry_status;
  logic [ENTRIES-1:0][6:0]  entry_words;
  logic [ENTRIES-1:0][8:0]  entry_left;
  logic [ENTRIES-1:0][1:0]  entry_age;
  logic [ENTRIES-1:0][2:0]  entry_rank;

  // lease ticks
  logic [LEASE_TICK_LOG2-1:0] tick_count;
  logic                       tick;

  always_ff @(posedge clk or posedge rst)
    if (rst) tick_count <= '0;
    else     tick_count <= tick_count + 1'b1;

  assign tick = &tick_count;

  // Lookup inputs are registered from the state of earlier cycles. Only the
  // lookup itself claims or uses an entry, so a late value can only be more
  // cautious. A request waits three cycles in lookup, so that every input
  // reflects the entry update of the request before it.
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] match_r;
  logic [2:0]         match_entry;
  logic [ENTRIES-1:0] match_top;
  logic [ENTRIES-1:0] id_same, id_older;
  logic               id_same_r, id_older_r;
  logic               interlock_r;
  logic [2:0]         claim_entry_r;
  logic               claim_any_r;

  // The id comparison is registered with the entry it compares against, so
  // the lookup decision starts at flops. Every entry compares its own id, and
  // the registered match selects one result, so no entry multiplexer lies
  // before the subtract.
  always_comb begin
    match_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_valid[e] && entry_key[e] == {lk.ip, lk.port};
      if (match_r[e])
        match_entry = 3'(e);
    end
  end

  logic [ENTRIES-1:0][15:0] id_distance;
  logic                     unused_distance;

  assign unused_distance = ^id_distance;

  // the highest registered match, as match_entry takes it
  logic match_above [ENTRIES+1];

  always_comb begin
    match_above[ENTRIES] = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      match_top[e]   = match_r[e] && !match_above[e+1];
      match_above[e] = match_above[e+1] || match_r[e];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_id_compare
    assign id_distance[e] = lk.id - entry_id[e];
    assign id_same[e]     = lk.id == entry_id[e];
    assign id_older[e]    = id_distance[e][15];
  end

  // Entry to claim
  // An entry is never emptied except by a reset, and every use moves it to
  // the top rank, so the unused entries keep the lowest ranks in index order.
  // The lowest-ranked entry that is unused or free is therefore the first
  // unused one, otherwise the least recently used free one. The rank compares
  // are registered with the candidates, so the claim register sees only an
  // 8-input AND and the encoder.
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] candidate_r;
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [ENTRIES-1:0] oldest;
  logic [2:0]         claim_entry;

  always_comb
    for (int e = 0; e < ENTRIES; e++)
      candidate[e] = !entry_valid[e] || !entry_held[e] && entry_age[e] == 2'd3;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      candidate_r <= '1;
      for (int e = 0; e < ENTRIES; e++)
        for (int f = 0; f < ENTRIES; f++)
          older[e][f] <= f < e;
    end else begin
      candidate_r <= candidate;
      for (int e = 0; e < ENTRIES; e++)
        for (int f = 0; f < ENTRIES; f++)
          older[e][f] <= f != e && entry_rank[f] < entry_rank[e] && candidate[f];
    end
  end

  always_comb
    for (int e = 0; e < ENTRIES; e++)
      oldest[e] = candidate_r[e] && older[e] == '0;

  // ranks are distinct, so oldest is one-hot
  always_comb begin
    claim_entry = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (oldest[e])
        claim_entry = claim_entry | 3'(e);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      match_r       <= '0;
      id_same_r     <= 1'b0;
      id_older_r    <= 1'b0;
      interlock_r   <= 1'b0;
      claim_entry_r <= '0;
      claim_any_r   <= 1'b0;
    end else begin
      match_r       <= match;
      id_same_r     <= |(match_top & id_same);
      id_older_r    <= |(match_top & id_older);
      interlock_r   <= (ex_valid && {ex.ip, ex.port} == {lk.ip, lk.port})
                       || (st_valid && {st.ip, st.port} == {lk.ip, lk.port})
                       || (tx_valid && {tx.ip, tx.port} == {lk.ip, lk.port});
      claim_entry_r <= claim_entry;
      claim_any_r   <= |candidate_r;
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  request_t    decided;
  logic        use_entry;
  logic        claim;

  assign lk_move     = lk_valid && lk_wait == 2'd0 && !ex_valid && !interlock_r && !flush;

  always_comb begin
    decided   = lk;
    use_entry = 1'b0;
    claim     = 1'b0;
    if (lk.action == ACT_EXECUTE) begin
      if (!lk.session_ok) begin
        decided.action = ACT_REFUSE;
        decided.status = ST_NO_SESSION;
      end else if (|match_r) begin
        decided.entry = match_entry;
        use_entry     = 1'b1;
        if (id_same_r) begin
          decided.action = ACT_REPLAY;
        end else if (!id_older_r) begin
          decided.action = ACT_EXECUTE;
        end else begin
          decided.action = ACT_REFUSE;
          decided.status = ST_STALE;
          use_entry      = 1'b0;
        end
      end else if (claim_any_r) begin
        decided.entry = claim_entry_r;
        use_entry     = 1'b1;
        claim         = 1'b1;
      end else begin
        decided.action = ACT_REFUSE;
        decided.status = ST_BUSY;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lk_valid <= 1'b0;
      lk_wait  <= '0;
      lk       <= '0;
    end else begin
      if (lk_wait != 2'd0)
        lk_wait <= lk_wait - 2'd1;
      if (lk_move)
        lk_valid <= 1'b0;
      if (rx_state == RX_FULL && (!lk_valid || lk_move)) begin
        lk_valid <= 1'b1;
        lk_wait  <= 2'd3;
        lk       <= rx;
      end
      if (flush)
        lk_valid <= 1'b0;
    end
  end

  // The entry update of a lookup is applied one cycle late, which the waiting
  // cycles of the next request cover.
  logic        store_write;
  logic        update_valid;
  logic        update_claim;
  logic [2:0]  update_entry;
  logic [47:0] update_key;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_claim <= 1'b0;
      update_entry <= '0;
      update_key   <= '0;
    end else begin
      update_valid <= lk_move && use_entry;
      update_claim <= claim;
      update_entry <= decided.entry;
      update_key   <= {lk.ip, lk.port};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      entry_valid  <= '0;
      entry_held   <= '0;
      entry_key    <= '0;
      entry_id     <= '0;
      entry_opcode <= '0;
      entry_status <= '0;
      entry_words  <= '0;
      entry_left   <= {ENTRIES{9'd15}};
      entry_age    <= '0;
      for (int e = 0; e < ENTRIES; e++)
        entry_rank[e] <= 3'(e);
    end else begin
      if (tick)
        for (int e = 0; e < ENTRIES; e++)
          if (entry_age[e] != 2'd3)
            entry_age[e] <= entry_age[e] + 2'd1;

      if (update_valid) begin
        entry_held[update_entry] <= 1'b1;
        entry_age[update_entry]  <= '0;
        for (int e = 0; e < ENTRIES; e++)
          if (entry_rank[e] > entry_rank[update_entry])
            entry_rank[e] <= entry_rank[e] - 3'd1;
        entry_rank[update_entry] <= 3'(ENTRIES - 1);
        if (update_claim) begin
          entry_valid[update_entry] <= 1'b1;
          entry_key[update_entry]   <= update_key;
        end
      end

      if (store_write) begin
        entry_id[st.entry]     <= st.id;
        entry_opcode[st.entry] <= st.opcode;
        entry_status[st.entry] <= st.status;
        entry_words[st.entry]  <= st.words;
        entry_left[st.entry]   <= st_left;
      end

      if (tx_done && (tx.action == ACT_EXECUTE || tx.action == ACT_REPLAY))
        entry_held[tx.entry] <= 1'b0;
    end
  end

  // ==========================================================================
  // Execute
  // ==========================================================================

  typedef enum logic [3:0] {
    EX_START,
    EX_CHECK,
    EX_SETTLE,
    EX_VERDICT,
    EX_FETCH,
    EX_HOLD,
    EX_ISSUE,
    EX_WAIT,
    EX_DONE
  } ex_state_t;

  typedef enum logic [1:0] {
    DOMAIN_NONE,
    DOMAIN_SYSTEM,
    DOMAIN_ENGINE
  } domain_t;

  function automatic domain_t domain_of(input logic [15:0] address);
    if (address < 16'h0240)
      return DOMAIN_SYSTEM;
    if (address >= 16'h1000 && address < 16'h7000)
      return DOMAIN_ENGINE;
    return DOMAIN_NONE;
  endfunction

  // table window: T0, RT or POS of a station, seed geometry, momentum
  function automatic logic [4:0] window_of(input logic [15:0] address);
    if (address < 16'h4000)
      return {1'b0, address[13:12], address[11], address[11] ? 1'b0 : address[10]};
    return {1'b1, address[15:12]};
  endfunction

  ex_state_t   ex_state;
  logic [5:0]  ex_index;
  logic [16:0] ex_word_address;
  logic        ex_last;
  logic        ex_writes;
  logic        ex_high_address;
  logic        wait_third, wait_limit;
  logic        ex_table;
  logic [5:0]  ex_final;
  domain_t     ex_domain;
  logic        check_fail;
  logic        check_bad;
  logic [4:0]  ex_window;
  logic [8:0]  wait_count;
  logic        bridge_start;
  logic        bridge_cancel;
  logic        bridge_done;
  logic [31:0] bridge_rdata;
  logic        slot_write;
  logic [8:0]  slot_write_address;
  logic [31:0] slot_write_data;
  logic [5:0]  pulse_mask;
  logic [6:0]  pulse_count;

  assign ex_last         = ex_index == ex_final;
  assign check_address   = ex_word_address[15:0];

  // The checks take two stages. The system units answer check_address from
  // flops, one cycle later, and the domain and window compares here are
  // registered beside them, so no path runs from the word address through
  // the units' decode to the verdict. EX_SETTLE takes the last word's answer.
  logic local_fail, local_fail_held, check_stage;

  always_comb begin
    local_fail = ex_word_address[16] || domain_of(ex_word_address[15:0]) != ex_domain;
    if (ex_domain == DOMAIN_NONE)
      local_fail = 1'b1;
    if (ex_table && (ex_domain != DOMAIN_ENGINE
                     || window_of(ex_word_address[15:0]) != ex_window))
      local_fail = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      check_stage     <= 1'b0;
      local_fail_held <= 1'b0;
    end else begin
      check_stage     <= ex_state == EX_CHECK;
      local_fail_held <= local_fail;
    end

  assign check_fail = check_stage && (local_fail_held || (ex_domain == DOMAIN_SYSTEM
                      && (!check_mapped || (ex_writes && !check_writable))));

  // The wait compares are registered one cycle ahead: wait_third is set in
  // the fourth cycle of EX_WAIT (wait_count 3), wait_limit when wait_count
  // reaches TIMEOUT.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wait_third <= 1'b0;
      wait_limit <= 1'b0;
    end else begin
      wait_third <= ex_state == EX_WAIT && wait_count == 9'd2;
      wait_limit <= ex_state == EX_WAIT && wait_count == 9'(TIMEOUT - 1);
    end

  assign buffer_read_address = {ex.tag, ex_index};
  assign ex_done             = ex_valid && ex_state == EX_DONE && !st_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ex_valid           <= 1'b0;
      ex_state           <= EX_START;
      ex                 <= '0;
      ex_writes          <= 1'b1;
      ex_high_address    <= 1'b0;
      ex_table           <= 1'b0;
      ex_final           <= 6'h3F;
      ex_index           <= '0;
      ex_word_address    <= '0;
      ex_domain          <= DOMAIN_NONE;
      ex_window          <= '0;
      check_bad          <= 1'b0;
      wait_count         <= '0;
      reg_valid          <= 1'b0;
      reg_write          <= 1'b0;
      reg_address        <= '0;
      reg_wdata          <= '0;
      bridge_start       <= 1'b0;
      bridge_cancel      <= 1'b0;
      slot_write         <= 1'b0;
      slot_write_address <= '0;
      slot_write_data    <= '0;
      pulse_mask         <= '0;
      pulse_count        <= '0;
    end else begin
      reg_valid     <= 1'b0;
      bridge_start  <= 1'b0;
      bridge_cancel <= 1'b0;
      slot_write    <= 1'b0;

      if (pulse_count != 7'd0)
        pulse_count <= pulse_count - 7'd1;
      else
        pulse_mask <= '0;

      if (ex_valid && system_reset_write)
        ex.system_reset <= 1'b1;

      case (ex_state)
        EX_START: begin
          ex_index        <= '0;
          ex_word_address <= {1'b0, ex.address[15:0]};
          ex_domain       <= domain_of(ex.address[15:0]);
          ex_window       <= window_of(ex.address[15:0]);
          check_bad       <= 1'b0;
          if (!ex_valid) begin
            ex_state <= EX_START;
          end else if (ex.action != ACT_EXECUTE) begin
            ex_state <= EX_DONE;
          end else if (ex.opcode == OP_RESET) begin
            if (|ex.address[5:0]) begin
              pulse_mask  <= pulse_mask | ex.address[5:0];
              pulse_count <= 7'(PULSE_CYCLES);
            end
            ex.system_reset <= ex.address[7];
            ex_state        <= EX_DONE;
          end else if (ex_high_address) begin
            ex.status <= ST_BAD_ADDRESS;
            ex_state  <= EX_DONE;
          end else begin
            ex_state <= EX_CHECK;
          end
        end

        // every word is checked before the first one is accessed, and each
        // word's answer arrives in the next cycle
        EX_CHECK: begin
          check_bad <= check_bad || check_fail;
          if (ex_last) begin
            ex_index        <= '0;
            ex_word_address <= {1'b0, ex.address[15:0]};
            ex_state        <= EX_SETTLE;
          end else begin
            ex_index        <= ex_index + 6'd1;
            ex_word_address <= ex_word_address + 17'd1;
          end
        end

        EX_SETTLE: begin
          check_bad <= check_bad || check_fail;
          ex_state  <= EX_VERDICT;
        end

        EX_VERDICT: begin
          if (check_bad) begin
            ex.status <= ST_BAD_ADDRESS;
            ex_state  <= EX_DONE;
          end else begin
            ex_state <= EX_FETCH;
          end
        end

        // the request buffer word is registered after the block RAM output
        EX_FETCH: ex_state <= EX_HOLD;
        EX_HOLD:  ex_state <= EX_ISSUE;

        EX_ISSUE: begin
          wait_count <= '0;
          if (ex_domain == DOMAIN_SYSTEM) begin
            reg_valid   <= 1'b1;
            reg_write   <= ex_writes;
            reg_address <= ex_word_address[15:0];
            reg_wdata   <= buffer_held;
          end else begin
            bridge_start <= 1'b1;
          end
          ex_state <= EX_WAIT;
        end

        EX_WAIT: begin
          wait_count <= wait_count + 9'd1;
          if (ex_domain == DOMAIN_SYSTEM ? wait_third : bridge_done) begin
            slot_write         <= !ex_writes;
            slot_write_address <= {ex.entry, ex_index};
            slot_write_data    <= ex_domain == DOMAIN_SYSTEM ? reg_rdata : bridge_rdata;
            if (ex_last) begin
              ex.words <= ex_writes ? 7'd0 : ex.count;
              ex_state <= EX_DONE;
            end else begin
              ex_index        <= ex_index + 6'd1;
              ex_word_address <= ex_word_address + 17'd1;
              ex_state        <= EX_FETCH;
            end
          end else if (wait_limit) begin
            bridge_cancel <= 1'b1;
            ex.status    <= ST_TIMEOUT;
            ex_state     <= EX_DONE;
          end
        end

        EX_DONE: begin
          if (!st_valid) begin
            ex_valid <= 1'b0;
            ex_state <= EX_START;
          end
        end

        default: ex_state <= EX_START;
      endcase

      // The opcode classes and the last word index are decoded as the
      // request is taken, so the bridge, check and wait decisions start at
      // flops and not at compares.
      if (lk_move) begin
        ex_valid  <= 1'b1;
        ex        <= decided;
        ex_writes <= decided.opcode != OP_READ;
        ex_high_address <= decided.address[31:16] != 16'd0;
        ex_table  <= decided.opcode == OP_TABLE;
        ex_final  <= 6'(decided.count - 7'd1);
        ex_state  <= EX_START;
      end
    end
  end

  // domain reset pulses
  assign reset_pulse = pulse_mask;

  // ==========================================================================
  // Engine bridge
  // ==========================================================================

  reg_bridge bridge (
    .clk           (clk),
    .rst           (rst),
    .start         (bridge_start),
    .cancel        (bridge_cancel),
    .write         (ex_writes),
    .address       (ex_word_address[15:0]),
    .wdata         (buffer_held),
    .done          (bridge_done),
    .rdata         (bridge_rdata),
    .local_clk     (engine_clk),
    .local_rst     (engine_rst),
    .local_valid   (local_valid),
    .local_write   (local_write),
    .local_address (local_address),
    .local_wdata   (local_wdata),
    .local_done    (local_done),
    .local_rdata   (local_rdata)
  );

  // ==========================================================================
  // Store
  // ==========================================================================

  // An executed request ends here with its id, status and word count. A
  // system reset request still executes, but everything behind it in the
  // pipeline is dropped, because its response could not leave before the
  // reset.
  assign flush       = ex_done && ex.system_reset;
  assign store_write = st_valid && !tx_valid && st.action == ACT_EXECUTE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      st_valid <= 1'b0;
      st       <= '0;
      st_left  <= '0;
      armed    <= 1'b0;
    end else begin
      if (st_valid && !tx_valid)
        st_valid <= 1'b0;
      if (ex_done) begin
        st_valid <= 1'b1;
        st       <= ex;
        st_left  <= 9'd15 + {ex.words, 2'b00};
      end
      if (flush)
        armed <= 1'b1;
    end
  end

  // ==========================================================================
  // Transmit
  // ==========================================================================

  logic [31:0] slot_memory [512];
  logic [5:0]  slot_read_index;
  logic [31:0] slot_read_data;
  logic [8:0]  tx_bytes;
  logic [8:0]  tx_length;
  logic [8:0]  tx_left;
  logic        tx_last;
  logic [31:0] tx_word;
  logic [31:0] header_word;
  logic [1:0]  header_index;
  logic [31:0] board_session;

  // The slot word is registered once more after the block RAM output, and the
  // read index runs four bytes ahead, so the extra cycle costs nothing.
  logic [31:0] slot_read_held;

  always_ff @(posedge clk) begin
    if (slot_write)
      slot_memory[slot_write_address] <= slot_write_data;
    slot_read_data <= slot_memory[{tx.entry, slot_read_index}];
    slot_read_held <= slot_read_data;
  end

  assign board_session = tx.system_reset ? next_session : session;
  assign header_index  = tx_bytes[3:2] + 2'd1;

  always_comb begin
    case (header_index)
      2'd1:    header_word = tx.session;
      2'd2:    header_word = board_session;
      2'd3:    header_word = {5'd0, tx.status, 8'd0, 9'd0, tx.words};
      default: header_word = {VERSION, tx.opcode | 8'h80, tx.id};
    endcase
  end

  logic unused_fields;

  assign unused_fields = ^{tx.address, tx.count, tx.tag, tx.session_ok};

  assign rsp_valid  = tx_valid;
  assign rsp_data   = tx_word[31:24];
  assign rsp_last   = tx_last;
  assign rsp_length = {7'd0, tx_length};
  assign rsp_mac    = tx.mac;
  assign rsp_ip     = tx.ip;
  assign rsp_port   = tx.port;
  assign tx_done    = tx_valid && rsp_ready && rsp_last;

  assign response_sent = tx_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tx_valid        <= 1'b0;
      tx              <= '0;
      tx_bytes        <= '0;
      tx_length       <= '0;
      tx_left         <= '0;
      tx_last         <= 1'b1;
      tx_word         <= '0;
      slot_read_index <= '0;
    end else begin
      if (tx_valid && rsp_ready) begin
        tx_bytes <= tx_bytes + 9'd1;
        tx_left  <= tx_left - 9'd1;
        tx_last  <= tx_left == 9'd1;
        tx_word  <= {tx_word[23:0], 8'd0};
        if (tx_bytes[1:0] == 2'd3) begin
          if (tx_bytes < 9'd12) begin
            tx_word <= header_word;
          end else begin
            tx_word         <= slot_read_held;
            slot_read_index <= slot_read_index + 6'd1;
          end
        end
        if (rsp_last)
          tx_valid <= 1'b0;
      end

      if (st_valid && !tx_valid) begin
        tx_valid        <= 1'b1;
        tx              <= st;
        tx_bytes        <= '0;
        slot_read_index <= '0;
        tx_word         <= {VERSION, st.opcode | 8'h80, st.id};
        tx_length       <= 9'd16 + {st.words, 2'b00};
        tx_left         <= st_left;
        tx_last         <= st_left == 9'd0;
        if (st.action == ACT_REPLAY) begin
          tx.opcode <= entry_opcode[st.entry];
          tx.status <= entry_status[st.entry];
          tx.words  <= entry_words[st.entry];
          tx_word   <= {VERSION, entry_opcode[st.entry] | 8'h80, st.id};
          tx_length <= 9'd16 + {entry_words[st.entry], 2'b00};
          tx_left   <= entry_left[st.entry];
          tx_last   <= entry_left[st.entry] == 9'd0;
        end
      end
    end
  end

  // ==========================================================================
  // System reset request
  // ==========================================================================

  // The network takes the whole response into its buffer before sending it,
  // and may first have to finish a readout frame of up to 1,538 byte times,
  // so the reset waits 4,096 cycles after the last byte is taken. The pulse
  // counter has no reset, because the reset it requests clears everything
  // else here.
  localparam int DRAIN_CYCLES = 4096;

  logic [12:0] drain_count;
  logic        drain_start;
  logic [6:0]  system_pulse;

  initial system_pulse = '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      drain_count <= '0;
      drain_start <= 1'b0;
    end else begin
      drain_start <= 1'b0;
      if (tx_done && tx.system_reset)
        drain_count <= 13'(DRAIN_CYCLES);
      else if (drain_count != 13'd0)
        drain_count <= drain_count - 13'd1;
      if (drain_count == 13'd1)
        drain_start <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start)
      system_pulse <= 7'(PULSE_CYCLES);
    else if (system_pulse != 7'd0)
      system_pulse <= system_pulse - 7'd1;
  end

  assign system_reset_request = system_pulse != 7'd0;

endmodule
