// ----------------------------------------------------------------------------
// net_readout.sv  Readout record framing and status records
// ----------------------------------------------------------------------------
module net_readout #(
  parameter int STATUS_PERIOD = 125000
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        record_valid,
  input  logic [31:0] record_data,
  input  logic        record_last,
  output logic        record_ready,

  input  logic        bunch_lost,
  input  logic        lock_late,
  input  logic        engines_ready,
  input  logic [31:0] readout_ip,

  output logic        frame_valid,
  output logic [10:0] frame_length,
  input  logic        frame_done,
  input  logic [10:0] read_address,
  output logic [7:0]  frame_data
);

  // ==========================================================================
  // Status inputs
  // ==========================================================================
  // The bunch status comes from the hold-over supervisor beside the bunch
  // clock pin at the far edge, so it is registered where it arrives. The
  // status then reaches the records one system cycle later.
  logic status_lost, status_late, status_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      status_lost  <= 1'b0;
      status_late  <= 1'b0;
      status_ready <= 1'b0;
    end else begin
      status_lost  <= bunch_lost;
      status_late  <= lock_late;
      status_ready <= engines_ready;
    end


  // a UDP payload of 1,472 bytes
  localparam int MAX_WORDS = 368;

  typedef enum logic [2:0] {IDLE, STATUS, COPY, FINISH, SEND} state_t;

  state_t     state;
  logic [1:0] status_word;

  // ==========================================================================
  // Bunch clock loss
  // ==========================================================================

  logic        lost_q, ready_q;
  logic        lost_since_sent, lost_since_capture;
  logic        late_since_sent, late_since_capture;
  logic        awaiting_resume;
  logic        status_pending;
  logic [16:0] status_timer;
  logic [15:0] loss_count;
  logic        capture;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lost_q             <= 1'b0;
      ready_q            <= 1'b0;
      lost_since_sent    <= 1'b0;
      lost_since_capture <= 1'b0;
      late_since_sent    <= 1'b0;
      late_since_capture <= 1'b0;
      awaiting_resume    <= 1'b0;
      status_pending     <= 1'b0;
      status_timer       <= '0;
      loss_count         <= '0;
    end else begin
      lost_q  <= status_lost;
      ready_q <= status_ready;

      if (state == STATUS && status_word == 2'd0)
        status_pending <= 1'b0;

      // status record on the loss, every period while lost, and on resume
      if (status_lost) begin
        status_timer <= status_timer + 17'd1;
        if (status_timer == 17'(STATUS_PERIOD - 1)) begin
          status_timer   <= '0;
          status_pending <= 1'b1;
        end
      end
      if (status_lost && !lost_q) begin
        status_timer    <= '0;
        status_pending  <= 1'b1;
        awaiting_resume <= 1'b1;
        if (loss_count != '1)
          loss_count <= loss_count + 16'd1;
      end
      if (status_ready && !ready_q && awaiting_resume) begin
        status_pending  <= 1'b1;
        awaiting_resume <= 1'b0;
      end

      // flag 7 covers every loss since the last record that was sent
      if (capture)
        lost_since_capture <= status_lost;
      else if (status_lost)
        lost_since_capture <= 1'b1;
      if (frame_done)
        lost_since_sent <= lost_since_capture || status_lost;
      else if (status_lost)
        lost_since_sent <= 1'b1;

      // flag 0 likewise for a late lock
      if (capture)
        late_since_capture <= status_late;
      else if (status_late)
        late_since_capture <= 1'b1;
      if (frame_done)
        late_since_sent <= late_since_capture || status_late;
      else if (status_late)
        late_since_sent <= 1'b1;
    end
  end

  // ==========================================================================
  // Record buffer
  // ==========================================================================

  logic [31:0] buffer [512];
  logic        write_enable, write_enable_q;
  logic [8:0]  write_address, write_address_q;
  logic [31:0] write_data, write_data_q;
  logic [31:0] buffer_out, buffer_out_q;
  logic [1:0]  byte_select, byte_select_q;

  // The write port is registered once, so the header fill ends in flops and
  // not at the block RAM inputs. The last word is written in the cycle that
  // raises frame_valid, and the transmitter reads no payload word before
  // it has sent the frame headers.
  always_ff @(posedge clk or posedge rst)
    if (rst) write_enable_q <= 1'b0;
    else     write_enable_q <= write_enable;

  always_ff @(posedge clk) begin
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  always_ff @(posedge clk) begin
    if (write_enable_q)
      buffer[write_address_q] <= write_data_q;
    buffer_out <= buffer[read_address[10:2]];
  end

  always_ff @(posedge clk)
    buffer_out_q <= buffer_out;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      byte_select   <= '0;
      byte_select_q <= '0;
      frame_data    <= '0;
    end else begin
      byte_select   <= read_address[1:0];
      byte_select_q <= byte_select;
      case (byte_select_q)
        2'd0:    frame_data <= buffer_out_q[31:24];
        2'd1:    frame_data <= buffer_out_q[23:16];
        2'd2:    frame_data <= buffer_out_q[15:8];
        default: frame_data <= buffer_out_q[7:0];
      endcase
    end
  end

  // ==========================================================================
  // Header fill
  // ==========================================================================

  logic        word_valid, word_last;
  logic [31:0] word;
  logic [8:0]  word_index;
  logic [9:0]  word_count;
  logic [15:0] sequence_number;
  logic [15:0] queue_full_sum;
  logic [16:0] queue_full_next;
  logic        flag_lost, flag_late;

  // The header words and the buffer limit are decoded one word ahead, so the
  // fill starts at flops. at_word is one-hot for words 0 to 3, and in_range
  // is word_index below MAX_WORDS.
  logic [3:0]  at_word;
  logic        in_range;

  assign record_ready    = state == COPY;
  assign flag_lost       = status_lost || lost_since_sent;
  assign flag_late       = status_late || late_since_sent;
  assign queue_full_next = {1'b0, queue_full_sum} + {5'd0, word[23:12]};
  assign capture         = (word_valid && at_word[1]) || (state == STATUS && status_word == 2'd1);

  always_comb begin
    write_enable  = 1'b0;
    write_address = word_index;
    write_data    = word;
    if (state == STATUS) begin
      write_enable  = 1'b1;
      write_address = {7'd0, status_word};
      case (status_word)
        2'd0:    write_data = 32'h20FFFFFF;
        2'd1:    write_data = {flag_lost, 6'd0, flag_late, 24'd0};
        2'd2:    write_data = {sequence_number, 16'd4};
        default: write_data = {loss_count, queue_full_sum};
      endcase
    end else if (word_valid && in_range) begin
      write_enable = 1'b1;
      if (at_word[1])      write_data = {flag_lost, word[30:25], flag_late, word[23:0]};
      else if (at_word[2]) write_data = {sequence_number, word[15:0]};
      else if (at_word[3]) write_data = {loss_count, queue_full_sum};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      word_valid     <= 1'b0;
      word_last      <= 1'b0;
      word           <= '0;
      word_index     <= '0;
      at_word        <= 4'b0001;
      in_range       <= 1'b1;
      word_count     <= '0;
      sequence_number       <= '0;
      queue_full_sum <= '0;
      status_word    <= '0;
      frame_valid    <= 1'b0;
      frame_length   <= '0;
    end else begin
      // taken words are registered before the fill
      word_valid <= record_valid && record_ready;
      if (record_valid && record_ready) begin
        word       <= record_data;
        word_last  <= record_last;
        if (word_count != '1)
          word_count <= word_count + 10'd1;
      end
      if (word_valid && word_index != '1) begin
        word_index <= word_index + 9'd1;
        at_word    <= {at_word[2:0], 1'b0};
        in_range   <= word_index < 9'(MAX_WORDS - 1);
      end

      // bit 30 of word 1 is flag 6, bit 29 flag 5 (queue full)
      if (word_valid && at_word[1] && word[29])
        queue_full_sum <= queue_full_next[16] ? 16'hFFFF : queue_full_next[15:0];

      case (state)
        IDLE: begin
          word_index  <= '0;
          at_word     <= 4'b0001;
          in_range    <= 1'b1;
          word_count  <= '0;
          status_word <= '0;
          if (status_pending)
            state <= STATUS;
          else if (record_valid)
            state <= COPY;
        end

        STATUS: begin
          status_word <= status_word + 2'd1;
          if (status_word == 2'd3) begin
            sequence_number     <= sequence_number + 16'd1;
            frame_length <= 11'd16;
            if (readout_ip != '0) begin
              state       <= SEND;
              frame_valid <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end

        COPY: begin
          if (record_valid && record_last)
            state <= FINISH;
        end

        FINISH: begin
          if (word_valid && word_last) begin
            sequence_number     <= sequence_number + 16'd1;
            frame_length <= 11'({word_count, 2'b00});
            if (readout_ip != '0 && word_count >= 10'd4 && word_count <= 10'(MAX_WORDS)) begin
              state       <= SEND;
              frame_valid <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end

        SEND: begin
          if (frame_done) begin
            state       <= IDLE;
            frame_valid <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
