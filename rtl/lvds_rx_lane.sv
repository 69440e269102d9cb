// ----------------------------------------------------------------------------
// lvds_rx_lane.sv  One 400 Mb/s receive lane with eye search
// ----------------------------------------------------------------------------
module lvds_rx_lane #(
  parameter int DWELL          = 128,   // characters checked per trial
  parameter int TAP_STEP       = 8,     // taps between coarse trials
  parameter int MIN_EYE        = 32,    // taps
  parameter int COMMA_TIMEOUT  = 160,   // characters without a comma
  parameter int ERROR_LIMIT    = 4,     // violations per error window
  parameter int ERROR_WINDOW   = 128,   // characters
  parameter int INITIAL_TAP    = -1,    // stored tap at configuration, -1 none
  parameter int EDGE_TAP       = -1     // tap checked against the eye, -1 none
) (
  input  logic       eclk,
  input  logic       sclk,
  input  logic       rst,
  input  logic       ddr_rst,
  input  logic       pad,
  input  logic [3:0] word_index,
  input  logic       realign,

  output logic       char_valid,
  output logic [7:0] char_data,
  output logic       char_k,
  output logic       char_error,
  output logic       char_comma,      // a K28.5 without error, with char_valid
  output logic [5:0] char_position,
  output logic       aligned,
  output logic [6:0] delay_tap,
  output logic       loss_event,

  // aligned, edges stale, high edge, low edge, tap
  output logic [22:0] eye,
  output logic        lock_event,

  // the eye of the present lock reaches EDGE_TAP (its high edge is at or
  // above it)
  output logic        edge_reached
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'b0101111100;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1010000011;
  localparam int         LAST_TAP       = 127 - (127 % TAP_STEP);
  localparam int         SETTLE_CYCLES  = 20;
  localparam int         QUIET_CYCLES   = 32;
  // a character takes 2.5 gearing cycles
  localparam int         COMMA_CYCLES   = (COMMA_TIMEOUT * 5) / 2;
  localparam int         COUNT_LIMIT    = (DWELL > COMMA_CYCLES)
                                        ? ((DWELL > ERROR_WINDOW) ? DWELL : ERROR_WINDOW)
                                        : ((COMMA_CYCLES > ERROR_WINDOW) ? COMMA_CYCLES : ERROR_WINDOW);
  localparam int         COUNT_WIDTH    = $clog2(COUNT_LIMIT + 1);

  // ==========================================================================
  // Delay and DDR input cells
  // ==========================================================================

  logic       delay_loadn;
  logic       delay_move;
  logic       delay_direction;
  logic       pad_delayed;
  logic [3:0] iddr_word;

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) input_delay (
    .A         (pad),
    .LOADN     (delay_loadn),
    .MOVE      (delay_move),
    .DIRECTION (delay_direction),
    .Z         (pad_delayed),
    .CFLAG     ()
  );

  IDDRX2F input_ddr (
    .D       (pad_delayed),
    .ECLK    (eclk),
    .SCLK    (sclk),
    .RST     (ddr_rst),
    .ALIGNWD (1'b0),
    .Q0      (iddr_word[0]),
    .Q1      (iddr_word[1]),
    .Q2      (iddr_word[2]),
    .Q3      (iddr_word[3])
  );

  // ==========================================================================
  // Gearbox window
  // ==========================================================================

  // Bit n of the window is stream bit 4*index + n - 12, with the newest word
  // in bits 15:12 and Q0 the earliest bit of a word.
  // The four characters that end in the newest word start at window bits 3
  // to 6, and their first bits sit at 4*index - 9 + o modulo 40. Those
  // positions are registered with the window to keep adders off the path.
  function automatic logic [5:0] start_position(input logic [3:0] index, input logic [1:0] o);
    logic [5:0] base;
    logic [6:0] sum;
    case (index)
      4'd0:    base = 6'd31;
      4'd1:    base = 6'd35;
      4'd2:    base = 6'd39;
      4'd3:    base = 6'd3;
      4'd4:    base = 6'd7;
      4'd5:    base = 6'd11;
      4'd6:    base = 6'd15;
      4'd7:    base = 6'd19;
      4'd8:    base = 6'd23;
      default: base = 6'd27;
    endcase
    sum = 7'(base) + 7'(o);
    return (sum >= 7'd40) ? 6'(sum - 7'd40) : sum[5:0];
  endfunction

  function automatic logic [3:0] start_phase(input logic [3:0] index, input logic [1:0] o);
    logic [3:0] base;
    logic [4:0] sum;
    case (index)
      4'd0, 4'd5: base = 4'd1;
      4'd1, 4'd6: base = 4'd5;
      4'd2, 4'd7: base = 4'd9;
      4'd3, 4'd8: base = 4'd3;
      default:    base = 4'd7;
    endcase
    sum = 5'(base) + 5'(o);
    return (sum >= 5'd10) ? 4'(sum - 5'd10) : sum[3:0];
  endfunction

  logic [15:0] window;
  logic [5:0]  candidate_start [4];
  logic [3:0]  candidate_phase [4];

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      window <= '0;
      for (int o = 0; o < 4; o++) begin
        candidate_start[o] <= '0;
        candidate_phase[o] <= '0;
      end
    end else begin
      window <= {iddr_word, window[15:4]};
      for (int o = 0; o < 4; o++) begin
        candidate_start[o] <= start_position(word_index, 2'(o));
        candidate_phase[o] <= start_phase(word_index, 2'(o));
      end
    end
  end

  // ==========================================================================
  // Comma search and bit slip
  // ==========================================================================

  logic [9:0]  candidate [4];
  logic [15:0] window_next;
  logic [3:0]  comma_hits;

  always_comb
    for (int o = 0; o < 4; o++)
      candidate[o] = window[3 + o +: 10];

  // The comma flags of each window are found from the word before it and
  // registered beside it, so the slip and misalignment decisions start at
  // flops. window shifts in every cycle, so the flags always match it.
  assign window_next = {iddr_word, window[15:4]};

  always_ff @(posedge sclk or posedge rst)
    if (rst)
      comma_hits <= '0;
    else
      for (int o = 0; o < 4; o++)
        comma_hits[o] <= (window_next[3 + o +: 10] == COMMA_NEGATIVE)
                      || (window_next[3 + o +: 10] == COMMA_POSITIVE);

  logic       hunt;
  logic       have_phase;
  logic [3:0] phase;
  logic       pick_valid;
  logic [1:0] pick;
  logic       comma_found;
  logic [1:0] comma_pick;

  always_comb begin
    comma_found = |comma_hits;
    comma_pick  = 2'd0;
    for (int o = 3; o >= 0; o--)
      if (comma_hits[o])
        comma_pick = 2'(o);

    pick_valid = 1'b0;
    pick       = 2'd0;
    for (int o = 0; o < 4; o++)
      if (candidate_phase[o] == phase) begin
        pick_valid = 1'b1;
        pick       = 2'(o);
      end
  end

  // Slipping moves the character boundary to the comma at once, so a new
  // alignment costs one comma instead of ten.
  logic       symbol_valid;
  logic [9:0] symbol;
  logic [5:0] symbol_start;
  logic       symbol_resync;
  logic       misaligned_comma;

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      have_phase       <= 1'b0;
      phase            <= '0;
      symbol_valid     <= 1'b0;
      symbol           <= '0;
      symbol_start     <= '0;
      symbol_resync    <= 1'b0;
      misaligned_comma <= 1'b0;
    end else begin
      symbol_resync    <= 1'b0;
      misaligned_comma <= 1'b0;
      if (hunt) begin
        have_phase   <= 1'b0;
        symbol_valid <= 1'b0;
      end else if (!have_phase) begin
        symbol_valid <= comma_found;
        if (comma_found) begin
          have_phase    <= 1'b1;
          phase         <= candidate_phase[comma_pick];
          symbol        <= candidate[comma_pick];
          symbol_start  <= candidate_start[comma_pick];
          symbol_resync <= 1'b1;
        end
      end else begin
        symbol_valid     <= pick_valid;
        symbol           <= candidate[pick];
        symbol_start     <= candidate_start[pick];
        misaligned_comma <= comma_found && candidate_phase[comma_pick] != phase;
      end
    end
  end

  // ==========================================================================
  // Decoder
  // ==========================================================================

  logic       decoded_valid;
  logic [7:0] decoded_data;
  logic       decoded_k;
  logic       decoded_comma;
  logic       decoded_code_error;
  logic       decoded_disparity_error;
  logic [5:0] start_delay [2];
  logic [1:0] misaligned_delay;

  decoder_8b10b decoder (
    .clk             (sclk),
    .rst             (rst),
    .in_valid        (symbol_valid),
    .in_symbol       (symbol),
    .resync          (symbol_resync),
    .out_valid       (decoded_valid),
    .out_data        (decoded_data),
    .out_k           (decoded_k),
    .out_comma       (decoded_comma),
    .code_error      (decoded_code_error),
    .disparity_error (decoded_disparity_error)
  );

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      start_delay[0]   <= '0;
      start_delay[1]   <= '0;
      misaligned_delay <= '0;
    end else begin
      start_delay[0]   <= symbol_start;
      start_delay[1]   <= start_delay[0];
      misaligned_delay <= {misaligned_delay[0], misaligned_comma};
    end
  end

  // Characters are given during the search too. Only those that arrive while
  // aligned is asserted belong to a centred, checked eye.
  assign char_valid    = decoded_valid;
  assign char_data     = decoded_data;
  assign char_k        = decoded_k;
  assign char_error    = decoded_valid && (decoded_code_error || decoded_disparity_error);
  assign char_comma    = decoded_comma;
  assign char_position = start_delay[1];

  // ==========================================================================
  // Character classes for the search and the loss monitor
  // ==========================================================================

  logic comma_seen;
  logic violation;

  assign comma_seen = decoded_comma;
  assign violation  = misaligned_delay[1]
                   || char_error
                   || (decoded_valid && decoded_k && decoded_data != 8'hBC
                       && decoded_data != 8'hFB && decoded_data != 8'hFD);

  // ==========================================================================
  // Quiet line
  // ==========================================================================

  // window[11] is the last bit of the previous word
  logic       quiet;
  logic [5:0] quiet_count;

  assign quiet = (quiet_count == 6'(QUIET_CYCLES));

  always_ff @(posedge sclk or posedge rst) begin
    if (rst)
      quiet_count <= '0;
    else if (window[15:12] != {4{window[11]}})
      quiet_count <= '0;
    else if (!quiet)
      quiet_count <= quiet_count + 1'b1;
  end

  // ==========================================================================
  // Eye search and lock
  // ==========================================================================

  typedef enum logic [3:0] {
    START,
    COARSE_START,
    LOW_START,
    HIGH_START,
    WIDTH,
    CENTRE,
    MOVE_HIGH,
    MOVE_LOW,
    SETTLE,
    WAIT_COMMA,
    CHECK,
    TRIAL_END,
    LOCK_COMMA,
    LOCKED,
    QUIET
  } search_state_t;

  typedef enum logic [2:0] {
    STORED_TRIAL,
    COARSE_TRIAL,
    LOW_TRIAL,
    HIGH_TRIAL,
    CENTRE_MOVE,
    EDGE_TRIAL
  } search_step_t;

  typedef logic [COUNT_WIDTH-1:0] count_t;
  typedef logic [$clog2(ERROR_LIMIT + 1):0] error_count_t;

  search_state_t state;
  search_step_t  step;
  logic [4:0]    settle_count;
  count_t        char_count;
  count_t        comma_gap;
  count_t        window_count;
  error_count_t  error_count;
  logic [6:0]    tap;
  logic [6:0]    target;
  logic          trial_passed;
  logic [6:0]    run_start;
  logic [7:0]    run_length;
  logic [7:0]    best_length;
  logic [6:0]    best_low;
  logic [6:0]    best_high;
  logic [6:0]    eye_low;
  logic [6:0]    eye_high;
  logic [7:0]    high_limit;
  logic [7:0]    eye_width;
  logic [6:0]    edge_low;
  logic [6:0]    edge_high;
  logic          edges_stale;
  logic          stored_lock;
  logic          edge_passed;

  // The stored tap has no reset and takes its value at configuration, so
  // that it survives every reset of the gearing domain.
  /* verilator lint_off PROCASSINIT */
  logic          stored_valid = (INITIAL_TAP >= 0);
  logic [6:0]    stored_tap   = (INITIAL_TAP >= 0) ? 7'(INITIAL_TAP) : 7'd0;
  /* verilator lint_on PROCASSINIT */

  assign high_limit = (8'(best_high) + 8'(TAP_STEP) - 8'd1 > 8'd127)
                    ? 8'd127 : 8'(best_high) + 8'(TAP_STEP) - 8'd1;
  assign eye_width  = 8'(eye_high) - 8'(eye_low) + 8'd1;
  assign delay_tap  = tap;
  assign aligned    = (state == LOCKED);
  assign eye        = {aligned, edges_stale, edge_high, edge_low, tap};

  always_ff @(posedge sclk)
    if (state == LOCK_COMMA && comma_seen) begin
      stored_valid <= 1'b1;
      stored_tap   <= tap;
    end

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      state           <= START;
      step            <= COARSE_TRIAL;
      hunt            <= 1'b1;
      delay_loadn     <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      settle_count    <= '0;
      char_count      <= '0;
      comma_gap       <= '0;
      window_count    <= '0;
      error_count     <= '0;
      tap             <= '0;
      target          <= '0;
      trial_passed    <= 1'b0;
      run_start       <= '0;
      run_length      <= '0;
      best_length     <= '0;
      best_low        <= '0;
      best_high       <= '0;
      eye_low         <= '0;
      eye_high        <= '0;
      edge_low        <= '0;
      edge_high       <= '0;
      edges_stale     <= 1'b1;
      stored_lock     <= 1'b0;
      edge_passed     <= 1'b0;
      edge_reached    <= 1'b0;
      loss_event      <= 1'b0;
      lock_event      <= 1'b0;
    end else begin
      loss_event      <= 1'b0;
      lock_event      <= 1'b0;
      delay_loadn     <= 1'b1;
      delay_direction <= 1'b0;

      case (state)
        // ---- stored tap -------------------------------------------------
        START: begin
          stored_lock <= 1'b0;
          if (stored_valid) begin
            delay_loadn <= 1'b0;
            tap         <= '0;
            hunt        <= 1'b1;
            target      <= stored_tap;
            step        <= STORED_TRIAL;
            state       <= MOVE_HIGH;
          end else begin
            state <= COARSE_START;
          end
        end

        // ---- coarse scan ------------------------------------------------
        COARSE_START: begin
          stored_lock <= 1'b0;
          delay_loadn <= 1'b0;
          tap         <= '0;
          hunt        <= 1'b1;
          target      <= '0;
          run_length  <= '0;
          best_length <= '0;
          step        <= COARSE_TRIAL;
          state       <= MOVE_HIGH;
        end

        // ---- low edge ---------------------------------------------------
        LOW_START: begin
          if (best_low == 7'd0) begin
            eye_low <= '0;
            state   <= HIGH_START;
          end else begin
            delay_loadn <= 1'b0;
            tap         <= '0;
            hunt        <= 1'b1;
            target      <= best_low - 7'(TAP_STEP) + 7'd1;
            step        <= LOW_TRIAL;
            state       <= MOVE_HIGH;
          end
        end

        // ---- high edge --------------------------------------------------
        // The delay only moves up, so a start above b + 1 goes back
        // through LOADN.
        HIGH_START: begin
          if (high_limit == 8'(best_high)) begin
            eye_high <= best_high;
            state    <= WIDTH;
          end else begin
            if (tap > best_high + 7'd1) begin
              delay_loadn <= 1'b0;
              tap         <= '0;
              hunt        <= 1'b1;
            end
            target <= best_high + 7'd1;
            step   <= HIGH_TRIAL;
            state  <= MOVE_HIGH;
          end
        end

        // ---- width and centre -------------------------------------------
        WIDTH: begin
          if (eye_width < 8'(MIN_EYE))
            state <= COARSE_START;
          else
            state <= CENTRE;
        end

        // A lock on the stored tap keeps the edges of the last full search
        // in the report and returns to the stored tap, which eye_low holds.
        CENTRE: begin
          edges_stale <= stored_lock;
          if (!stored_lock) begin
            edge_low  <= eye_low;
            edge_high <= eye_high;
          end
          edge_reached <= stored_lock ? edge_passed : 8'(eye_high) >= 8'(EDGE_TAP);
          delay_loadn <= 1'b0;
          tap         <= '0;
          hunt        <= 1'b1;
          target      <= stored_lock ? eye_low
                                     : 7'((8'(eye_low) + 8'(eye_high)) >> 1);
          step        <= CENTRE_MOVE;
          state       <= MOVE_HIGH;
        end

        // ---- one MOVE pulse per tap -------------------------------------
        MOVE_HIGH: begin
          settle_count <= '0;
          if (tap == target) begin
            state <= SETTLE;
          end else begin
            delay_move <= 1'b1;
            state      <= MOVE_LOW;
          end
        end

        MOVE_LOW: begin
          delay_move <= 1'b0;
          tap        <= tap + 1'b1;
          state      <= MOVE_HIGH;
        end

        // ---- one trial: settle, find a comma, check DWELL characters ----
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          char_count   <= '0;
          comma_gap    <= '0;
          if (settle_count == 5'(SETTLE_CYCLES - 1)) begin
            hunt <= 1'b0;
            if (step == CENTRE_MOVE) state <= LOCK_COMMA;
            else if (hunt)           state <= WAIT_COMMA;
            else                     state <= CHECK;
          end
        end

        // counted in cycles, because no character is framed before a comma
        WAIT_COMMA: begin
          char_count <= char_count + 1'b1;
          if (comma_seen) begin
            char_count <= '0;
            comma_gap  <= '0;
            state      <= CHECK;
          end else if (char_count == count_t'(COMMA_CYCLES - 1)) begin
            hunt         <= 1'b1;
            trial_passed <= 1'b0;
            state        <= TRIAL_END;
          end
        end

        CHECK: begin
          if (violation) begin
            hunt         <= 1'b1;
            trial_passed <= 1'b0;
            state        <= TRIAL_END;
          end else if (decoded_valid) begin
            char_count <= char_count + 1'b1;
            comma_gap  <= comma_seen ? count_t'(0) : comma_gap + 1'b1;
            if (!comma_seen && comma_gap == count_t'(COMMA_TIMEOUT - 1)) begin
              hunt         <= 1'b1;
              trial_passed <= 1'b0;
              state        <= TRIAL_END;
            end else if (char_count == count_t'(DWELL - 1)) begin
              trial_passed <= 1'b1;
              state        <= TRIAL_END;
            end
          end
        end

        // ---- trial outcome ----------------------------------------------
        TRIAL_END: begin
          case (step)
            // A stored tap below EDGE_TAP is followed by a trial of
            // EDGE_TAP on the same character framing. It passes only inside
            // the eye of the stored tap, because the next eye frames the
            // characters one bit off and the gap between fails.
            STORED_TRIAL: begin
              eye_low     <= tap;
              eye_high    <= tap;
              stored_lock <= trial_passed;
              edge_passed <= EDGE_TAP >= 0 && int'(tap) >= EDGE_TAP;
              if (!trial_passed) begin
                state <= COARSE_START;
              end else if (EDGE_TAP >= 0 && int'(tap) < EDGE_TAP) begin
                target <= 7'(EDGE_TAP);
                step   <= EDGE_TRIAL;
                state  <= MOVE_HIGH;
              end else begin
                state <= CENTRE;
              end
            end

            EDGE_TRIAL: begin
              edge_passed <= trial_passed;
              state       <= CENTRE;
            end

            // Ties keep the lower run because only a longer run replaces it.
            COARSE_TRIAL: begin
              if (trial_passed) begin
                if (run_length == 8'd0)
                  run_start <= tap;
                run_length <= run_length + 1'b1;
                if (run_length + 8'd1 > best_length) begin
                  best_length <= run_length + 1'b1;
                  best_low    <= (run_length == 8'd0) ? tap : run_start;
                  best_high   <= tap;
                end
              end else begin
                run_length <= '0;
              end

              if (int'(tap) + TAP_STEP <= LAST_TAP) begin
                target <= tap + 7'(TAP_STEP);
                state  <= MOVE_HIGH;
              end else if (best_length == 8'd0 && !trial_passed) begin
                state <= COARSE_START;
              end else begin
                state <= LOW_START;
              end
            end

            LOW_TRIAL: begin
              if (trial_passed || tap == best_low - 7'd1) begin
                eye_low <= trial_passed ? tap : best_low;
                state   <= HIGH_START;
              end else begin
                target <= tap + 1'b1;
                state  <= MOVE_HIGH;
              end
            end

            HIGH_TRIAL: begin
              if (!trial_passed || 8'(tap) == high_limit) begin
                eye_high <= trial_passed ? tap : tap - 1'b1;
                state    <= WIDTH;
              end else begin
                target <= tap + 1'b1;
                state  <= MOVE_HIGH;
              end
            end

            default: state <= COARSE_START;
          endcase
        end

        // ---- centred: one comma, then track -----------------------------
        LOCK_COMMA: begin
          window_count <= '0;
          error_count  <= '0;
          char_count   <= char_count + 1'b1;
          if (comma_seen) begin
            comma_gap  <= '0;
            lock_event <= 1'b1;
            state      <= LOCKED;
          end else if (char_count == count_t'(COMMA_CYCLES - 1)) begin
            state <= COARSE_START;
          end
        end

        LOCKED: begin
          if (decoded_valid) begin
            comma_gap    <= comma_seen ? count_t'(0) : comma_gap + 1'b1;
            window_count <= (window_count == count_t'(ERROR_WINDOW - 1)) ? count_t'(0) : window_count + 1'b1;
          end
          if (decoded_valid && window_count == count_t'(ERROR_WINDOW - 1))
            error_count <= error_count_t'(violation);
          else if (violation)
            error_count <= error_count + 1'b1;
          if (realign
              || error_count >= error_count_t'(ERROR_LIMIT)
              || comma_gap >= count_t'(COMMA_TIMEOUT)) begin
            loss_event <= 1'b1;
            hunt       <= 1'b1;
            state      <= START;
          end
        end

        QUIET: begin
          if (!quiet)
            state <= START;
        end

        default: state <= START;
      endcase

      // ---- quiet line ---------------------------------------------------
      // A MOVE pulse under way is finished so that tap follows the DELAYF.
      if (quiet && state != LOCKED) begin
        hunt       <= 1'b1;
        delay_move <= 1'b0;
        if (delay_move)
          tap <= tap + 1'b1;
        state <= QUIET;
      end
    end
  end

endmodule
