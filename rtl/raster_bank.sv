// ----------------------------------------------------------------------------
// raster_bank.sv  Accumulator bank, sequencer and products of the rasterizer
// ----------------------------------------------------------------------------
// The rasterizer drives 32 column datapaths from one sequencer. All modules of
// a bank sit in this file so that the bank testbench compiles it alone.
/* verilator lint_off DECLFILENAME */
package raster_pkg;

  // Multiplier operand and its product index, the same for every bank
  typedef struct packed {
    logic signed [17:0] value;
    logic [2:0]         phase;
  } operand_t;

  // Controls of one cycle, the same for every bank. Each field applies to
  // the datapath stage named in its comment.
  typedef struct packed {
    logic               vote;           // issue, vote slot
    logic signed [12:0] addend;         // issue, +rd or -rd
    logic [6:0]         sweep_address;  // issue, word to clear or scrub
    logic               forward_open;   // issue
    logic               read_current;   // read
    logic               take_open;      // read
    logic               modify_valid;   // modify
    logic [1:0]         modify_column;  // modify
    logic [7:0]         tag;            // read and modify
    logic               tally_turn;     // tally
    logic               ring_clear;     // tally
  } step_t;

endpackage

module raster_bank #(
  parameter int BANK = 0                        // serves columns 4*BANK to 4*BANK+3
) (
  input  logic                       clk,
  input  logic                       rst,
  output logic                       ready,       // 128 words cleared after reset
  input  logic                       road_start,  // only while busy is low
  input  logic                       hit_valid,   // after ready, at most once every 8 cycles
  input  smt_pkg::road_hit_t         hit,
  output logic                       busy,        // a road start, hit or vote in flight
  output smt_pkg::column_max_t [3:0] maxima       // final once busy is low
);

  // Banks 16 to 31 take their products from the bank that mirrors them, as
  // in the rasterizer.
  localparam bit MIRROR = BANK >= smt_pkg::BANKS / 2;

  raster_pkg::operand_t operand;
  raster_pkg::step_t    step;
  logic signed [31:0]   product, product_last;
  logic                 product_odd;

  raster_sequencer sequencer (
    .clk        (clk),
    .rst        (rst),
    .ready      (ready),
    .road_start (road_start),
    .hit_valid  (hit_valid),
    .hit        (hit),
    .busy       (busy),
    .operand    (operand),
    .step       (step)
  );

  raster_products #(.BANK(MIRROR ? smt_pkg::BANKS - 1 - BANK : BANK)) products (
    .clk          (clk),
    .next_operand (operand),
    .product      (product),
    .product_last (product_last),
    .product_odd  (product_odd)
  );

  raster_columns #(.MIRROR(MIRROR)) columns (
    .clk          (clk),
    .step         (step),
    .product      (product),
    .product_last (product_last),
    .product_odd  (product_odd),
    .maxima        (maxima),
    .ring_head     (),
    .ring_next     (),
    .ring_previous ()
  );

endmodule

// ============================================================================
// Sequencer
// ============================================================================
module raster_sequencer (
  input  logic                 clk,
  input  logic                 rst,
  output logic                 ready,
  input  logic                 road_start,
  input  logic                 hit_valid,
  input  smt_pkg::road_hit_t   hit,
  output logic                 busy,
  output raster_pkg::operand_t operand,
  output raster_pkg::step_t    step
);

  // ---- hit and product sequence --------------------------------------------
  // A hit with |A| of 16383 or more casts no vote in any column, so A is
  // saturated to 15 bits, which keeps the products within 32 bits.
  logic signed [14:0] hit_a;
  logic signed [17:0] hit_b;
  logic [11:0]        hit_rd;
  logic               phase_active;
  logic [2:0]         phase;

  always_ff @(posedge clk)
    if (hit_valid) begin
      if (hit.a[17:14] == {4{hit.a[14]}})
        hit_a <= hit.a[14:0];
      else
        hit_a <= {hit.a[17], {14{~hit.a[17]}}};
      hit_b  <= hit.b;
      hit_rd <= hit.rd;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase_active <= 1'b0;
      phase        <= '0;
    end else if (hit_valid) begin
      phase_active <= 1'b1;
      phase        <= '0;
    end else if (phase_active) begin
      phase_active <= (phase != 3'd7);
      phase        <= phase + 3'd1;
    end

  // operand, product and radius stages
  logic        operand_valid, product_valid;
  logic [2:0]  operand_phase, product_phase;
  logic        radius_fresh, radius_second;
  logic [1:0]  radius_column;
  logic [11:0] vote_rd;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      radius_fresh  <= 1'b0;
      radius_second <= 1'b0;
    end else begin
      operand_valid <= phase_active;
      product_valid <= operand_valid;
      radius_fresh  <= product_valid && product_phase[0];
      radius_second <= radius_fresh;
    end

  always_ff @(posedge clk) begin
    operand_phase <= phase;
    product_phase <= operand_phase;
    if (product_valid && product_phase[0])
      radius_column <= product_phase[2:1];
    if (product_valid && product_phase == 3'd1)
      vote_rd <= hit_rd;
  end

  // ---- read-modify-write controls ------------------------------------------
  // The road start takes effect one cycle late, so that the forwarding
  // selects can be registered in the issue stage.
  logic [7:0] tag;
  logic       road_start_late;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      road_start_late <= 1'b0;
      tag             <= '0;
    end else begin
      road_start_late <= road_start;
      if (road_start_late)
        tag <= tag + 8'd1;
    end

  // issue
  // Every cycle without a vote slot scrubs one word. Roads start at least 400
  // cycles apart and vote for at most 384, so a pass of the sweep takes at
  // most 8 roads and no stale tag can come round again.
  logic       vote_valid;
  logic       clearing;
  logic [6:0] sweep_address;

  assign vote_valid = radius_fresh || radius_second;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clearing      <= 1'b1;
      ready         <= 1'b0;
      sweep_address <= '0;
    end else begin
      if (clearing || !vote_valid)
        sweep_address <= sweep_address + 7'd1;
      if (clearing && sweep_address == 7'd127) begin
        clearing <= 1'b0;
        ready    <= 1'b1;
      end
    end

  // read and modify
  logic       read_valid, read_turn, read_current;
  logic       modify_valid, modify_turn, tally_turn;
  logic [1:0] read_column, modify_column;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_valid   <= 1'b0;
      read_turn    <= 1'b0;
      modify_valid <= 1'b0;
      modify_turn  <= 1'b0;
      tally_turn   <= 1'b0;
    end else begin
      read_valid   <= 1'b1;
      read_turn    <= radius_second;
      modify_valid <= read_valid;
      modify_turn  <= read_turn;
      tally_turn   <= modify_turn;
    end

  always_ff @(posedge clk) begin
    read_column   <= radius_column;
    modify_column <= read_column;
    read_current  <= !clearing && !road_start;
  end

  // ---- step out ------------------------------------------------------------
  always_comb begin
    operand.value      = phase[0] ? hit_b : 18'(hit_a);
    operand.phase      = phase;
    step.vote          = vote_valid;
    step.addend        = radius_second ? -13'(vote_rd) : 13'(vote_rd);
    step.sweep_address = sweep_address;
    step.forward_open  = !road_start_late && !road_start;
    step.read_current  = read_current;
    step.take_open     = !road_start_late;
    step.modify_valid  = modify_valid;
    step.modify_column = modify_column;
    step.tag           = tag;
    step.tally_turn    = tally_turn;
    step.ring_clear    = road_start_late || !ready;
  end

  // The ring of every bank turns after the second vote slot of a column
  // whether or not the vote lands, so the turns alone mark the last update.
  assign busy = phase_active || operand_valid || product_valid || radius_fresh ||
                radius_second || read_turn || modify_turn || tally_turn ||
                road_start_late;

endmodule

// ============================================================================
// Products
// ============================================================================
// Column 127-k has the cosine of column k and the negated sine, so the two
// products of bank b also serve bank 31-b.
module raster_products #(
  parameter int BANK = 0
) (
  input  logic                     clk,
  input  raster_pkg::operand_t     next_operand,
  output logic signed [31:0]       product,
  output logic signed [31:0]       product_last,
  output logic                     product_odd
);

  `include "gen/column_const.svh"

  // ---- column constants ----------------------------------------------------
  // Entry p is the factor of product p: Ck for even p, Sk for odd p, with
  // k = 4*BANK + p/2.
  function automatic logic [8*18-1:0] bank_factors(int index);
    logic [8*18-1:0] factors;
    logic [35:0]     entry;
    for (int p = 0; p < 8; p++) begin
      entry = COLUMN_CONST[36 * (4 * index + p / 2) +: 36];
      factors[18 * p +: 18] = (p % 2 == 1) ? entry[35:18] : entry[17:0];
    end
    return factors;
  endfunction

  function automatic bit mirrored(int index);
    logic [35:0] entry, partner;
    bit          same = 1'b1;
    for (int f = 0; f < 4; f++) begin
      entry   = COLUMN_CONST[36 * (4 * index + f) +: 36];
      partner = COLUMN_CONST[36 * (127 - 4 * index - f) +: 36];
      same    = same && entry[17:0] == partner[17:0] && entry[35:18] == -partner[35:18];
    end
    return same;
  endfunction

  localparam logic [8*18-1:0] FACTORS = bank_factors(BANK);

  if (!mirrored(BANK)) begin : g_check
    $error("column constants are not mirrored");
  end

  // ---- products ------------------------------------------------------------
  // Kept as the leaves of the fan-out tree, because identical registers of
  // all banks would otherwise be merged into one.
  logic signed [17:0] operand, factor;
  logic [2:0]         operand_phase;

  (* keep *)
  always_ff @(posedge clk) begin
    operand       <= next_operand.value;
    operand_phase <= next_operand.phase;
  end

  assign factor = FACTORS[18 * operand_phase +: 18];

  // With |A| < 2^14, Ck < 2^17 and |Sk| <= 4161, either product fits 32 bits
  // and their sum or difference 33 bits.
  always_ff @(posedge clk) begin
    product      <= 32'(operand * factor);
    product_last <= product;
    product_odd  <= operand_phase[0];
  end

endmodule

// ============================================================================
// Column datapath
// ============================================================================
// A mirrored bank takes the difference of the products and sees its columns
// in reverse order.
module raster_columns #(
  parameter bit MIRROR = 1'b0
) (
  input  logic                       clk,
  input  raster_pkg::step_t          step,
  input  logic signed [31:0]         product,
  input  logic signed [31:0]         product_last,
  input  logic                       product_odd,
  output smt_pkg::column_max_t [3:0] maxima,
  output smt_pkg::column_max_t       ring_head,
  output logic [6:0]                 ring_next,
  output logic [6:0]                 ring_previous
);

  localparam int SATURATE = 127;

  // rk and its two votes
  // Only rk within +-8191 can vote, so the radius keeps 14 bits and a range
  // flag. rk = S_hi + S[16], and the S[16] term enters the vote adder as a
  // carry so that the product sum needs one carry chain only.
  logic signed [16:0] product_sum;
  logic signed [13:0] radius;
  logic               radius_round, radius_inside;

  assign product_sum = 17'((MIRROR ? 33'(product_last) - 33'(product)
                                   : 33'(product_last) + 33'(product)) >>> 16);

  always_ff @(posedge clk)
    if (product_odd) begin
      radius        <= product_sum[14:1];
      radius_round  <= product_sum[0];
      radius_inside <= product_sum[16:14] == {3{product_sum[14]}};
    end

  // offset bin
  logic signed [9:0] vote_offset;
  logic              vote_valid;
  logic [6:0]        vote_bin;

  assign vote_offset = 10'(({15'(radius), 1'b1} + {15'($signed(step.addend)), radius_round})
                           >> 6);
  assign vote_valid  = step.vote && radius_inside && (vote_offset[9:6] == {4{vote_offset[6]}});
  assign vote_bin    = {~vote_offset[6], vote_offset[5:0]};

  // ==========================================================================
  // Read-modify-write pipeline
  // ==========================================================================
  // Stages: issue (EBR address, with the vote), read (EBR output), modify
  // (EBR write). One operation enters every cycle: a vote, or else a sweep
  // that clears the word after reset and scrubs it afterwards.
  localparam int WORD_BITS = 36;

  logic       modify_valid;
  logic [7:0] tag;

  assign modify_valid = step.modify_valid;
  assign tag          = step.tag;

  // issue
  logic [6:0] issue_bin;

  assign issue_bin = vote_valid ? vote_bin : step.sweep_address;

  // EBR, 512 x 36 with 128 words used
  // The modify stage writes the EBR directly, so only a word written in the
  // same edge as it is read needs forwarding. That case is left undefined in
  // the EBR and the read stage takes the word from the write register.
  (* no_rw_check *)
  logic [WORD_BITS-1:0] words [0:511];
  logic [WORD_BITS-1:0] read_word;
  logic [27:0]          new_counts;
  logic [6:0]           modify_bin;

  always_ff @(posedge clk)
    if (modify_valid)
      words[{2'b00, modify_bin}] <= {tag, new_counts};

  always_ff @(posedge clk)
    read_word <= words[{2'b00, issue_bin}];

  // read
  // A forwarded word is current only if no road start comes between, because
  // the tag moves on. The same holds for the EBR word through its tag.
  logic        read_vote;
  logic [6:0]  read_bin;
  logic        read_from_write, read_current;
  logic        modify_vote;
  logic [27:0] write_counts;
  logic        take_write;
  logic [27:0] early_counts;

  assign read_current = step.read_current;

  always_ff @(posedge clk) begin
    read_vote       <= vote_valid;
    read_bin        <= issue_bin;
    read_from_write <= modify_valid && modify_bin == issue_bin && step.forward_open;
    modify_vote     <= read_vote;
    modify_bin      <= read_bin;
    take_write      <= modify_valid && modify_bin == read_bin && step.take_open;
    write_counts    <= new_counts;
  end

  // The clear for a stale read is written as a synchronous reset so that it
  // maps to the flip-flop reset and stays off the EBR output path.
  always_ff @(posedge clk)
    if (!read_from_write && !read_current)
      early_counts <= '0;
    else if (read_from_write)
      early_counts <= write_counts;
    else if (read_word[35:28] == tag)
      early_counts <= read_word[27:0];
    else
      early_counts <= '0;

  // modify
  logic [27:0] base_counts;
  logic [6:0]  old_count, new_count;
  logic [1:0]  column;

  assign column = step.modify_column ^ {2{MIRROR}};

  always_comb begin
    base_counts = take_write ? write_counts : early_counts;

    case (column)
      2'd0:    old_count = base_counts[6:0];
      2'd1:    old_count = base_counts[13:7];
      2'd2:    old_count = base_counts[20:14];
      default: old_count = base_counts[27:21];
    endcase
    new_count = old_count + 7'(modify_vote && old_count != 7'(SATURATE));

    new_counts = base_counts;
    case (column)
      2'd0:    new_counts[6:0]   = new_count;
      2'd1:    new_counts[13:7]  = new_count;
      2'd2:    new_counts[20:14] = new_count;
      default: new_counts[27:21] = new_count;
    endcase
  end

  // ==========================================================================
  // Column maxima
  // ==========================================================================
  // The maxima sit in a ring that turns after the second vote slot of every
  // column, whether or not the vote lands, so the head always holds the
  // column being voted and the ring is back in column order after each hit.
  logic       tally_valid;
  logic [6:0] tally_bin, tally_count;

  always_ff @(posedge clk) begin
    tally_valid <= modify_valid && modify_vote;
    tally_bin   <= modify_bin;
    tally_count <= new_count;
  end

  // Comparing {count, held bin} against {held count, bin} ranks the lower bin
  // first on equal counts. The maxima are cleared while the words are, so they
  // are defined before any road.
  smt_pkg::column_max_t [3:0] ring;
  smt_pkg::column_max_t       head;
  logic                       better;

  assign better = tally_valid && {tally_count, ring[0].bin} > {ring[0].count, tally_bin};
  assign head   = better ? {tally_count, tally_bin} : ring[0];

  always_ff @(posedge clk)
    if (step.ring_clear)
      ring <= '0;
    else if (step.tally_turn)
      ring <= {head, ring[3:1]};
    else if (better)
      ring[0] <= {tally_count, tally_bin};

  for (genvar f = 0; f < 4; f++) begin : g_maxima
    assign maxima[f] = ring[MIRROR ? 3 - f : f];
  end

  assign ring_head     = ring[0];
  assign ring_next     = ring[1].count;
  assign ring_previous = ring[3].count;

endmodule
/* verilator lint_on DECLFILENAME */
