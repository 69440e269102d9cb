// ----------------------------------------------------------------------------
// seed_loss.sv  Seeds lost at an engine reset
// ----------------------------------------------------------------------------
module seed_loss (
  // bunch gearing domain
  input  logic sclk,
  input  logic sclk_rst,
  input  logic seed_done,
  input  logic seed_refused,
  input  logic candidate_taken,

  // engine domain
  input  logic engine_clk,
  input  logic engine_rst,
  input  logic seed_valid,
  input  logic candidate_valid,
  input  logic candidate_refused,
  input  logic discard_toggle,
  input  logic stale_toggle,
  input  logic gate_event,
  output logic lost_event
);

  // The counts below live in flops that no reset clears, so that they still
  // hold what the domains held when a reset has cleared the domains. Each
  // count wraps at 16, far above the few seeds that can be in flight.

  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    return gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3);
  endfunction

  // ==========================================================================
  // Bunch gearing side
  // ==========================================================================

  // A refusal by the seed FIFO is reported one cycle after its seed.
  logic       done_held;
  logic [3:0] written, written_gray;
  logic [3:0] taken, taken_gray;
  logic [3:0] written_next, taken_next;

  initial begin
    done_held    = 1'b0;
    written      = '0;
    written_gray = '0;
    taken        = '0;
    taken_gray   = '0;
  end

  assign written_next = written + 4'(done_held && !seed_refused);
  assign taken_next   = taken + 4'(candidate_taken);

  always_ff @(posedge sclk) begin
    done_held    <= seed_done;
    written      <= written_next;
    written_gray <= written_next ^ (written_next >> 1);
    taken        <= taken_next;
    taken_gray   <= taken_next ^ (taken_next >> 1);
  end

  // ==========================================================================
  // Engine side
  // ==========================================================================

  // gearing counts
  logic [3:0] written_meta, written_sync;
  logic [3:0] taken_meta, taken_sync;
  logic [3:0] written_seen, taken_seen;

  initial begin
    written_meta = '0;
    written_sync = '0;
    taken_meta   = '0;
    taken_sync   = '0;
  end

  always_ff @(posedge engine_clk) begin
    written_meta <= written_gray;
    written_sync <= written_meta;
    taken_meta   <= taken_gray;
    taken_sync   <= taken_meta;
  end

  assign written_seen = to_binary(written_sync);
  assign taken_seen   = to_binary(taken_sync);

  // Discards and stale candidates come as toggles one cycle late, and so
  // does a refusal by the launch FIFO, so the candidate is held to match.
  logic discard_last, stale_last;
  logic discard, stale;

  always_ff @(posedge engine_clk or posedge engine_rst) begin
    if (engine_rst) begin
      discard_last <= 1'b0;
      stale_last   <= 1'b0;
    end else begin
      discard_last <= discard_toggle;
      stale_last   <= stale_toggle;
    end
  end

  assign discard = discard_toggle != discard_last;
  assign stale   = stale_toggle != stale_last;

  // Reset markers stay set for four cycles after the release. At that point
  // every write and launch before the reset has crossed, and no seed or
  // candidate after it can have.
  logic [4:0] engine_hold, bunch_hold;
  logic       engine_capture, bunch_capture;

  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst) engine_hold <= '1;
    else            engine_hold <= {engine_hold[3:0], 1'b0};

  (* crossing = "seed_loss.bunch_hold" *)
  always_ff @(posedge engine_clk or posedge sclk_rst)
    if (sclk_rst) bunch_hold <= '1;
    else          bunch_hold <= {bunch_hold[3:0], 1'b0};

  assign engine_capture = engine_hold[4] && !engine_hold[3];
  assign bunch_capture  = bunch_hold[4] && !bunch_hold[3];

  // seeds in the seed FIFO, the engines and the launch FIFO
  logic       candidate_held;
  logic [3:0] read_count, entered, held;
  logic [3:0] fifo_seeds, launch_seeds;
  logic [3:0] pending;
  logic       emit;

  initial begin
    candidate_held = 1'b0;
    read_count     = '0;
    entered        = '0;
    held           = '0;
    pending        = '0;
  end

  assign fifo_seeds   = written_seen - read_count;
  assign launch_seeds = entered - taken_seen;
  assign emit         = pending != '0 && !gate_event;

  // A bunch gearing reset counts the seed FIFO and the launch FIFO itself,
  // so they are dropped here without a count when that reset is seen, and
  // also at an engine reset that it overlaps.
  always_ff @(posedge engine_clk) begin
    candidate_held <= candidate_valid;

    if (engine_capture) begin
      held       <= '0;
      read_count <= written_seen;
      entered    <= taken_seen;
      pending    <= pending - 4'(emit) + held
                  + (bunch_hold[4] ? 4'd0 : fifo_seeds + launch_seeds);
    end else begin
      held       <= held + 4'(seed_valid) - 4'(candidate_valid);
      read_count <= read_count + 4'(seed_valid) + 4'(discard);
      entered    <= entered + 4'(candidate_held && !stale && !candidate_refused);
      pending    <= pending - 4'(emit);
      if (bunch_capture) begin
        read_count <= written_seen;
        entered    <= taken_seen;
      end
    end
  end

  // one event a cycle, beside the events of the seed gate
  assign lost_event = gate_event || emit;

endmodule
