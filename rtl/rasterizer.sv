// ----------------------------------------------------------------------------
// rasterizer.sv  Curve rasterizer with 32 accumulator banks
// ----------------------------------------------------------------------------
module rasterizer (
  input  logic                          clk,
  input  logic                          rst,
  output logic                          ready,
  input  logic                          road_start,
  input  logic                          hit_valid,
  input  smt_pkg::road_hit_t            hit,
  output logic                          hit_ready,
  input  logic                          road_end,
  output logic                          maxima_valid,
  output smt_pkg::column_max_t [31:0]   maxima,
  output logic [31:0][7:0]              neighbours
);

  localparam int BANKS  = smt_pkg::BANKS;
  localparam int PAIRS  = BANKS / 2;
  localparam int GROUPS = 4;
  localparam int SPACING = 8;
  localparam int TAKE_COPIES = 8;

  // ==========================================================================
  // Reset copy
  // ==========================================================================
  // The sequencer and the delivery take the reset from a kept register of
  // their own, to avoid one reset net across the whole engine. The road
  // control stays on the port reset, so that a road start in the first cycle
  // after reset is still taken.
  logic local_rst;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) local_rst <= 1'b1;
    else     local_rst <= 1'b0;

  // ==========================================================================
  // Road control
  // ==========================================================================
  // A road started while the previous one drains waits for its maxima, and
  // hit_ready stays low meanwhile. A road start must not come before the
  // maxima of the road two before it, so at most one road waits.
  logic       banks_ready;
  logic       port_open, road_open, road_closing;
  logic [1:0] waiting;
  logic       start_issue, hit_accept, drained, unloaded;
  logic [2:0] spacing;

  assign hit_accept  = hit_valid && hit_ready;
  assign start_issue = waiting != '0 && banks_ready && !road_open && !road_closing;
  assign hit_ready   = road_open && spacing == 3'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      port_open    <= 1'b0;
      road_open    <= 1'b0;
      road_closing <= 1'b0;
      waiting      <= '0;
      spacing      <= '0;
    end else begin
      if (road_start)
        port_open <= 1'b1;
      else if (road_end)
        port_open <= 1'b0;

      waiting <= waiting + 2'(road_start) - 2'(start_issue);

      if (start_issue) begin
        road_open    <= waiting == 2'd1 && port_open && !road_end;
        road_closing <= !(waiting == 2'd1 && port_open && !road_end);
      end else if (road_open && road_end) begin
        road_open    <= 1'b0;
        road_closing <= 1'b1;
      end else if (unloaded)
        road_closing <= 1'b0;

      if (hit_accept)
        spacing <= 3'(SPACING - 1);
      else if (spacing != 3'd0)
        spacing <= spacing - 3'd1;
    end

  // ==========================================================================
  // Sequencer and fan-out
  // ==========================================================================
  // One sequencer serves all banks. Its step goes through one register level
  // with a copy per bank pair, kept so that synthesis does not merge the
  // copies back into one high-fanout register. A pair shares its multiplier,
  // so each copy sits beside the two banks it drives, and the long wires are
  // the register-to-register paths from the sequencer. The copies have no
  // reset because they follow the sequencer, which is held in reset for
  // several cycles before its first step.
  logic                              sequencer_ready, sequencer_busy, busy_late;
  raster_pkg::operand_t              operand;
  raster_pkg::step_t                 step, unload_step;
  raster_pkg::operand_t [PAIRS-1:0]  pair_operand;
  raster_pkg::step_t [PAIRS-1:0]     pair_step;
  smt_pkg::column_max_t [BANKS-1:0]  ring_head;
  logic [6:0]                        ring_next     [BANKS];
  logic [6:0]                        ring_previous [BANKS];

  raster_sequencer sequencer (
    .clk        (clk),
    .rst        (local_rst),
    .ready      (sequencer_ready),
    .road_start (start_issue),
    .hit_valid  (hit_accept),
    .hit        (hit),
    .busy       (sequencer_busy),
    .operand    (operand),
    .step       (step)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    // bank B and its mirror
    for (genvar i = 0; i < PAIRS / GROUPS; i++) begin : g_pair
      localparam int B = g * (PAIRS / GROUPS) + i;

      logic signed [31:0] product, product_last;
      logic               product_odd;

      (* keep *)
      always_ff @(posedge clk) begin
        pair_operand[B] <= operand;
        pair_step[B]    <= unload_step;
      end

      raster_products #(.BANK(B)) products (
        .clk          (clk),
        .next_operand (pair_operand[B]),
        .product      (product),
        .product_last (product_last),
        .product_odd  (product_odd)
      );

      raster_columns #(.MIRROR(1'b0)) bank (
        .clk          (clk),
        .step         (pair_step[B]),
        .product      (product),
        .product_last (product_last),
        .product_odd  (product_odd),
        .maxima        (),
        .ring_head     (ring_head[B]),
        .ring_next     (ring_next[B]),
        .ring_previous (ring_previous[B])
      );

      raster_columns #(.MIRROR(1'b1)) mirror (
        .clk          (clk),
        .step         (pair_step[B]),
        .product      (product),
        .product_last (product_last),
        .product_odd  (product_odd),
        .maxima        (),
        .ring_head     (ring_head[BANKS - 1 - B]),
        .ring_next     (ring_next[BANKS - 1 - B]),
        .ring_previous (ring_previous[BANKS - 1 - B])
      );
    end
  end

  // ==========================================================================
  // Drain and delivery
  // ==========================================================================
  // The banks run one cycle behind the sequencer, so its busy is held for
  // one more cycle before the maxima are taken. After the drain the rings of
  // all banks turn four times, and the head of every ring is taken at each
  // turn. The next road is started only after the last turn, because its
  // start clears the rings.
  logic [3:0]             unload;
  logic [TAKE_COPIES-1:0] take, clear;

  always_ff @(posedge clk or posedge local_rst)
    if (local_rst) begin
      banks_ready  <= 1'b0;
      busy_late    <= 1'b0;
      unload       <= '0;
      maxima_valid <= 1'b0;
    end else begin
      banks_ready  <= sequencer_ready;
      busy_late    <= sequencer_busy;
      unload       <= {unload[2:0], drained};
      maxima_valid <= take[0];
    end

  assign drained  = road_closing && !sequencer_busy && !busy_late && unload == '0;
  assign unloaded = unload[3];

  always_comb begin
    unload_step            = step;
    unload_step.tally_turn = step.tally_turn || unload != '0;
  end

  // The take enable and a synchronous clear are registered in kept copies,
  // one for every four lanes, so that neither net spans the station. Lane b
  // holds column 4b + t in beat t, or 4b + 3 - t for a mirrored bank.
  //
  // Every column goes out with the sum of the counts of the two columns
  // beside it, which the peak unit ranks equal counts by. Within a lane they
  // are the next and previous ring entries. The edge columns of a lane, in
  // beats 3 and 0, take their outer neighbour from the next lane's ring, and
  // lanes 15 and 16 meet at columns 63 and 64, both in beat 3.
  localparam int LANES_PER_COPY = BANKS / TAKE_COPIES;

  logic [6:0] newer [BANKS];
  logic [6:0] older [BANKS];
  logic [TAKE_COPIES-1:0] first_beat, last_beat;

  for (genvar c = 0; c < TAKE_COPIES; c++) begin : g_take
    (* keep *)
    always_ff @(posedge clk or posedge local_rst)
      if (local_rst) begin
        take[c]       <= 1'b0;
        clear[c]      <= 1'b1;
        first_beat[c] <= 1'b0;
        last_beat[c]  <= 1'b0;
      end else begin
        take[c]       <= unload != '0;
        clear[c]      <= 1'b0;
        first_beat[c] <= unload[0];
        last_beat[c]  <= unload[3];
      end

    for (genvar l = c * LANES_PER_COPY; l < (c + 1) * LANES_PER_COPY; l++) begin : g_lane
      always_comb begin
        newer[l] = ring_next[l];
        older[l] = ring_previous[l];
        if (last_beat[c]) begin
          if (l == 15)
            newer[l] = ring_head[16].count;
          else if (l == 16)
            newer[l] = ring_head[15].count;
          else if (l < 15)
            newer[l] = ring_next[(l + 1) % BANKS];
          else
            newer[l] = ring_next[(l + BANKS - 1) % BANKS];
        end
        if (first_beat[c]) begin
          if (l == 0 || l == BANKS - 1)
            older[l] = '0;
          else if (l < 16)
            older[l] = ring_previous[(l + BANKS - 1) % BANKS];
          else
            older[l] = ring_previous[(l + 1) % BANKS];
        end
      end

      always_ff @(posedge clk)
        if (clear[c]) begin
          maxima[l]     <= '0;
          neighbours[l] <= '0;
        end else if (take[c]) begin
          maxima[l]     <= ring_head[l];
          neighbours[l] <= 8'(newer[l]) + 8'(older[l]);
        end
    end
  end

  assign ready = banks_ready;

endmodule
