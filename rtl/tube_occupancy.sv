// ----------------------------------------------------------------------------
// tube_occupancy.sv  Hit counts per tube over orbit intervals
// ----------------------------------------------------------------------------
module tube_occupancy (
  input  logic        clk,
  input  logic        rst,

  input  logic        hit_valid,
  input  logic [9:0]  hit_entry,
  input  logic        xing_tick,
  input  logic [11:0] orbit,
  input  logic [23:0] interval,

  input  logic        read,
  input  logic        read_status,
  input  logic [9:0]  read_address,
  output logic        read_done,
  output logic [31:0] read_data
);
  localparam int WORDS = 1024;

  // ==========================================================================
  // Reset
  // ==========================================================================
  // The unit takes the engine reset through two flops and clears its state
  // synchronously. The banks, tags and scrub run through a reset, and an
  // asynchronous assertion between two edges could update only some bits of
  // a scrub address.
  logic [1:0] reset_sync;
  logic       reset;

  initial reset_sync = '1;

  always_ff @(posedge clk) reset_sync <= {reset_sync[0], rst};

  assign reset = reset_sync[1];

  // ==========================================================================
  // Interval timer
  // ==========================================================================
  logic [11:0] crossing;
  logic [23:0] orbit_count;
  logic        orbit_last, interval_last;
  logic        interval_end;

  assign orbit_last    = {1'b0, crossing} + 13'd1 >= {1'b0, orbit};
  assign interval_last = {1'b0, orbit_count} + 25'd1 >= {1'b0, interval};

  always_ff @(posedge clk) begin
    if (reset) begin
      crossing     <= '0;
      orbit_count  <= '0;
      interval_end <= 1'b0;
    end else begin
      interval_end <= xing_tick && orbit_last && interval_last;
      if (xing_tick) begin
        crossing <= orbit_last ? 12'd0 : crossing + 12'd1;
        if (orbit_last) orbit_count <= interval_last ? 24'd0 : orbit_count + 24'd1;
      end
    end
  end

  // ==========================================================================
  // Bank state
  // ==========================================================================
  // The banks, their tags, the scrub and the interval number have no reset.
  // A scrub cut by an engine reset then finishes, and no bank starts a new
  // interval before all its words carry its current tag.
  logic        count_bank;
  logic [1:0]  tag;
  logic [1:0]  scrubbed;
  logic [9:0]  scrub_address [2];
  logic [23:0] number;

  initial begin
    count_bank       = 1'b1;
    tag              = '0;
    scrubbed         = '1;
    scrub_address[0] = '0;
    scrub_address[1] = '0;
    number           = '0;
  end

  logic        counting, start, swap;
  logic        first, held_empty, held_incomplete, held_bank;
  logic [23:0] held_number;
  logic        next_bank;
  logic [1:0]  scrub_issue;

  assign swap      = interval_end && counting;
  assign next_bank = (start && !scrubbed[!count_bank]) ? count_bank : !count_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      counting        <= 1'b0;
      start           <= 1'b0;
      first           <= 1'b1;
      held_empty      <= 1'b1;
      held_incomplete <= 1'b0;
      held_bank       <= 1'b0;
      held_number     <= '0;
    end else begin
      start <= !counting && !start && |scrubbed;
      if (start) counting <= 1'b1;
      if (swap) begin
        first           <= 1'b0;
        held_empty      <= 1'b0;
        held_incomplete <= first;
        held_bank       <= count_bank;
        held_number     <= number;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (scrub_issue[b]) begin
        scrub_address[b] <= scrub_address[b] + 10'd1;
        if (scrub_address[b] == 10'(WORDS - 1)) scrubbed[b] <= 1'b1;
      end
    end

    if (start || swap) begin
      count_bank               <= next_bank;
      tag[next_bank]           <= !tag[next_bank];
      scrubbed[next_bank]      <= 1'b0;
      scrub_address[next_bank] <= '0;
    end

    if (swap) number <= number + 24'd1;
  end

  // ==========================================================================
  // Requests
  // ==========================================================================
  logic       hit_held;
  logic [9:0] hit_held_entry;
  logic       read_held, read_held_status;
  logic [9:0] read_held_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_held  <= 1'b0;
      read_held <= 1'b0;
    end else begin
      hit_held  <= hit_valid;
      read_held <= read;
    end
  end

  always_ff @(posedge clk) begin
    hit_held_entry    <= hit_entry;
    read_held_status  <= read_status;
    read_held_address <= read_address;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  // Each bank is a read-modify-write pipeline: read, fabric register, add and
  // register, write. A word is written three cycles after its read, so the
  // three newer writes are compared with every read address and the newest
  // match is taken in place of the bank's word. Register reads of the held
  // bank pass the same compare, because its last hits may still be in flight.
  logic [1:0][16:0] bank_word;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    (* ram_style = "block", no_rw_check *) logic [16:0] words [WORDS];

    initial for (int k = 0; k < WORDS; k++) words[k] = '0;

    logic        hit_op, host_op, op_valid;
    logic [9:0]  op_address, ram_address;
    logic [16:0] ram_word;

    logic        stage1_valid, stage1_increment, stage1_tag;
    logic [9:0]  stage1_address;
    logic        stage2_valid, stage2_increment, stage2_tag;
    logic [9:0]  stage2_address;
    logic [16:0] stage2_word;
    logic [2:0]       write_valid;
    logic [2:0][9:0]  write_address;
    logic [2:0][16:0] write_word;

    logic [16:0] base;
    logic [15:0] count, counted;

    // ---- issue --------------------------------------------------------------
    assign hit_op         = hit_held && counting && count_bank == 1'(b);
    assign host_op        = read_held && !read_held_status && !held_empty && held_bank == 1'(b);
    assign scrub_issue[b] = !scrubbed[b] && !hit_op && !host_op;
    assign op_valid       = hit_op || scrub_issue[b];
    assign op_address     = hit_op ? hit_held_entry : scrub_address[b];
    assign ram_address    = host_op ? read_held_address : op_address;

    always_ff @(posedge clk) begin
      ram_word <= words[ram_address];
      if (write_valid[0]) words[write_address[0]] <= write_word[0];
    end

    // ---- merge with words in flight ---------------------------------------
    always_comb begin
      base = stage2_word;
      for (int d = 2; d >= 0; d--)
        if (write_valid[d] && write_address[d] == stage2_address) base = write_word[d];
      count   = (base[16] == stage2_tag) ? base[15:0] : 16'd0;
      counted = (count == 16'hFFFF) ? count : count + 16'(stage2_increment);
    end

    // The pipeline flops have no reset, so that a scrub write in flight at an
    // engine reset still lands.
    initial begin
      stage1_valid = 1'b0;
      stage2_valid = 1'b0;
      write_valid  = '0;
    end

    always_ff @(posedge clk) begin
      stage1_valid     <= op_valid;
      stage1_increment <= hit_op;
      stage1_tag       <= tag[b];
      stage1_address   <= ram_address;

      stage2_valid     <= stage1_valid;
      stage2_increment <= stage1_increment;
      stage2_tag       <= stage1_tag;
      stage2_address   <= stage1_address;
      stage2_word      <= ram_word;

      write_valid   <= {write_valid[1:0], stage2_valid};
      write_address <= {write_address[1:0], stage2_address};
      write_word    <= {write_word[1:0], {stage2_tag, counted}};
    end

    assign bank_word[b] = base;
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================
  // The bank, its tag and the held state are taken with the request, so an
  // interval end during a read cannot mix two intervals.
  logic [1:0]  read_pending;
  logic        read_bank, read_tag, read_empty, read_from_status;
  logic [31:0] status_word;
  logic [16:0] read_word;

  assign status_word = held_empty ? 32'h0200_0000 : {6'd0, 1'b0, held_incomplete, held_number};
  assign read_word   = bank_word[read_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= '0;
      read_done    <= 1'b0;
      read_data    <= '0;
    end else begin
      read_pending <= {read_pending[0], read_held};
      read_done    <= read_pending[1];
      if (read_pending[1]) begin
        if (read_from_status)                             read_data <= status_word;
        else if (read_empty || read_word[16] != read_tag) read_data <= '0;
        else                                              read_data <= 32'(read_word[15:0]);
      end
    end
  end

  logic [1:0] pending_bank, pending_tag, pending_empty, pending_status;

  always_ff @(posedge clk) begin
    pending_bank   <= {pending_bank[0], held_bank};
    pending_tag    <= {pending_tag[0], tag[held_bank]};
    pending_empty  <= {pending_empty[0], held_empty};
    pending_status <= {pending_status[0], read_held_status};
  end

  assign read_bank        = pending_bank[1];
  assign read_tag         = pending_tag[1];
  assign read_empty       = pending_empty[1];
  assign read_from_status = pending_status[1];

endmodule
