// ----------------------------------------------------------------------------
// boot_control.sv  Identity load, boot decision and reboot
// ----------------------------------------------------------------------------
module boot_control #(
  parameter int HOLD_CYCLES = 1_250_000_000
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        golden,
  input  logic        request_arrived,
  input  logic        response_sent,
  input  logic        boot_write,
  input  logic [31:0] boot_wdata,

  input  logic        unit_idle,
  output logic        request,
  output logic [3:0]  request_op,
  output logic [23:0] request_address,
  output logic [24:0] request_length,
  input  logic        request_taken,
  input  logic        operation_end,
  input  logic        operation_timed_out,
  input  logic        read_valid,
  input  logic [7:0]  read_index,
  input  logic [31:0] read_word,
  input  logic [31:0] read_crc,
  input  logic        flash_busy,

  output logic        identity_load,
  output logic [47:0] identity_board_mac,
  output logic [31:0] identity_board_ip,
  output logic [47:0] identity_readout_mac,
  output logic [31:0] identity_readout_ip,
  output logic [31:0] identity_readout_port,
  output logic        identity_done,
  output logic [7:0]  boot_status,
  output logic        reboot_pending,
  output logic        reboot_refused,
  output logic        program_n
);

  localparam logic [31:0] IDENTITY_MAGIC      = 32'h53494431;
  localparam logic [31:0] CONFIRMATION_MAGIC  = 32'h53434631;
  localparam logic [23:0] IDENTITY_SECTOR     = 24'hFFD000;
  localparam logic [23:0] CONFIRMATION_SECTOR = 24'hFFE000;
  localparam logic [23:0] IMAGE_ADDRESS       = 24'h400000;
  localparam logic [31:0] IMAGE_LIMIT         = 32'h00400000;
  localparam logic [31:0] REBOOT_CODE         = 32'h52454254;
  localparam logic [31:0] TRIAL_CODE          = 32'h54524941;

  localparam logic [3:0]  OP_READ_STATUS = 4'd2;
  localparam logic [3:0]  OP_CRC         = 4'd7;

  localparam int DRAIN_CYCLES   = 4096;
  localparam int PROGRAM_CYCLES = 16384;

  // ==========================================================================
  // Boot decision
  // ==========================================================================

  // These flops have no reset, because the decision is taken once after
  // configuration and a system reset must not start it again.
  logic        started, hold_elapsed;
  logic [30:0] hold_count;
  logic        confirmation_valid, image_matched, held, decision_done;

  initial begin
    started            = 1'b0;
    hold_count         = '0;
    hold_elapsed       = 1'b0;
    confirmation_valid = 1'b0;
    image_matched      = 1'b0;
    held               = 1'b0;
    decision_done      = 1'b0;
  end

  logic        confirmation_pass, image_pass, checks_ended, checks_settled, boot_now;
  logic        deciding;

  assign deciding = golden && started && !decision_done;

  // the reset as a flop, so the decision flops can sample it
  logic reset_sample;

  initial reset_sample = 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) reset_sample <= 1'b1;
    else     reset_sample <= 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_sample)
      started <= 1'b1;

    if (started && !hold_elapsed) begin
      hold_count   <= hold_count + 31'd1;
      hold_elapsed <= hold_count == 31'(HOLD_CYCLES - 1);
    end

    // a system reset before the decision holds the golden image
    if (deciding) begin
      if (reset_sample) begin
        held          <= 1'b1;
        decision_done <= 1'b1;
      end else begin
        if (request_arrived)   held               <= 1'b1;
        if (confirmation_pass) confirmation_valid <= 1'b1;
        if (image_pass)        image_matched      <= 1'b1;
        if (checks_settled && hold_elapsed)
          decision_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    B_START, B_IDENTITY, B_CONFIRM, B_IMAGE, B_IDLE, B_CHECK, B_RESPONSE, B_PROGRAM
  } state_t;

  state_t      state;
  logic        magic_ok, address_ok;
  logic [31:0] record_length, record_crc;
  logic [31:0] crc_snapshot, stored_crc;
  logic        identity_loaded, last_refused;
  logic        draining;
  logic [14:0] pulse_count;
  logic        boot_code;
  logic        record_fits, record_crc_ok, image_crc_ok;
  logic        reboot_write, trial_write;

  assign boot_code   = reboot_write || (golden && trial_write);
  assign boot_now    = deciding && !reset_sample && checks_settled && hold_elapsed && state == B_IDLE
                       && confirmation_valid && image_matched && !held && !request_arrived;

  // ---- sector checks ----
  // The compares are registered. Every operation ends at least 16 cycles
  // after its last byte, so they are settled by then.
  always_ff @(posedge clk) begin
    record_fits   <= record_length != 32'd0 && record_length <= IMAGE_LIMIT;
    record_crc_ok <= stored_crc == crc_snapshot;
    image_crc_ok  <= read_crc == record_crc;
  end

  // ---- request codes ----
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reboot_write <= 1'b0;
      trial_write  <= 1'b0;
    end else begin
      reboot_write <= boot_write && boot_wdata == REBOOT_CODE;
      trial_write  <= boot_write && boot_wdata == TRIAL_CODE;
    end

  // ---- sector words ----
  always_ff @(posedge clk)
    if (read_valid && state == B_IDENTITY)
      case (read_index)
        8'd3:  magic_ok                     <= read_word == IDENTITY_MAGIC;
        8'd7:  identity_board_mac[47:32]    <= read_word[15:0];
        8'd11: identity_board_mac[31:0]     <= read_word;
        8'd15: identity_board_ip            <= read_word;
        8'd19: identity_readout_mac[47:32]  <= read_word[15:0];
        8'd23: identity_readout_mac[31:0]   <= read_word;
        8'd27: identity_readout_ip          <= read_word;
        8'd31: identity_readout_port        <= read_word;
        8'd32: crc_snapshot                 <= read_crc;
        8'd35: stored_crc                   <= read_word;
        default: ;
      endcase
    else if (read_valid && state == B_CONFIRM)
      case (read_index)
        8'd3:  magic_ok      <= read_word == CONFIRMATION_MAGIC;
        8'd7:  address_ok    <= read_word == {8'd0, IMAGE_ADDRESS};
        8'd11: record_length <= read_word;
        8'd15: record_crc    <= read_word;
        8'd16: crc_snapshot  <= read_crc;
        8'd19: stored_crc    <= read_word;
        default: ;
      endcase

  // ---- state machine ----
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state             <= B_START;
      request           <= 1'b0;
      request_op        <= '0;
      request_address   <= '0;
      request_length    <= '0;
      identity_load     <= 1'b0;
      identity_done     <= 1'b0;
      identity_loaded   <= 1'b0;
      confirmation_pass <= 1'b0;
      image_pass        <= 1'b0;
      checks_ended      <= 1'b0;
      checks_settled    <= 1'b0;
      reboot_pending    <= 1'b0;
      reboot_refused    <= 1'b0;
      last_refused      <= 1'b0;
      draining          <= 1'b0;
      pulse_count       <= '0;
      program_n         <= 1'b1;
    end else begin
      identity_load     <= 1'b0;
      confirmation_pass <= 1'b0;
      image_pass        <= 1'b0;
      reboot_refused    <= 1'b0;
      if (request_taken)
        request <= 1'b0;

      // The image check sets its pass flag in the cycle after it ends, so
      // the decision waits one more cycle for it.
      checks_settled <= checks_ended;

      case (state)
        B_START: begin
          request         <= 1'b1;
          request_op      <= OP_CRC;
          request_address <= IDENTITY_SECTOR;
          request_length  <= 25'd36;
          state           <= B_IDENTITY;
        end

        B_IDENTITY: begin
          if (operation_end) begin
            identity_done <= 1'b1;
            if (!operation_timed_out && magic_ok && record_crc_ok) begin
              identity_load   <= 1'b1;
              identity_loaded <= 1'b1;
            end
            if (deciding) begin
              request         <= 1'b1;
              request_address <= CONFIRMATION_SECTOR;
              request_length  <= 25'd20;
              state           <= B_CONFIRM;
            end else begin
              state <= B_IDLE;
            end
          end
        end

        B_CONFIRM: begin
          if (operation_end) begin
            if (!operation_timed_out && magic_ok && address_ok && record_fits
                && record_crc_ok) begin
              confirmation_pass <= 1'b1;
              request           <= 1'b1;
              request_address   <= IMAGE_ADDRESS;
              request_length    <= record_length[24:0];
              state             <= B_IMAGE;
            end else begin
              checks_ended <= 1'b1;
              state        <= B_IDLE;
            end
          end
        end

        B_IMAGE: begin
          if (operation_end) begin
            image_pass   <= !operation_timed_out && image_crc_ok;
            checks_ended <= 1'b1;
            state        <= B_IDLE;
          end
        end

        B_IDLE: begin
          if (boot_now) begin
            reboot_pending <= 1'b1;
            program_n      <= 1'b0;
            pulse_count    <= 15'(PROGRAM_CYCLES - 1);
            state          <= B_PROGRAM;
          end else if (boot_code && !unit_idle) begin
            reboot_refused <= 1'b1;
            last_refused   <= 1'b1;
          end else if (boot_code) begin
            request    <= 1'b1;
            request_op <= OP_READ_STATUS;
            draining   <= 1'b0;
            state      <= B_CHECK;
          end
        end

        // The flash is asked once whether it is busy. The response to the
        // request can leave during the status read, so the drain starts here.
        B_CHECK: begin
          if (response_sent) begin
            draining    <= 1'b1;
            pulse_count <= 15'(DRAIN_CYCLES - 1);
          end
          if (operation_end) begin
            if (flash_busy || operation_timed_out) begin
              reboot_refused <= 1'b1;
              last_refused   <= 1'b1;
              draining       <= 1'b0;
              state          <= B_IDLE;
            end else begin
              reboot_pending <= 1'b1;
              last_refused   <= 1'b0;
              state          <= B_RESPONSE;
            end
          end
        end

        // Every response restarts the drain, so the response to the request
        // itself has left before PROGRAMN falls, even if an older one was
        // still in the network when the request was taken.
        B_RESPONSE: begin
          if (response_sent) begin
            draining    <= 1'b1;
            pulse_count <= 15'(DRAIN_CYCLES - 1);
          end else if (draining) begin
            pulse_count <= pulse_count - 15'd1;
            if (pulse_count == 15'd0) begin
              program_n   <= 1'b0;
              pulse_count <= 15'(PROGRAM_CYCLES - 1);
              state       <= B_PROGRAM;
            end
          end
        end

        B_PROGRAM: begin
          pulse_count <= pulse_count - 15'd1;
          if (pulse_count == 15'd0) begin
            program_n      <= 1'b1;
            reboot_pending <= 1'b0;
            state          <= B_IDLE;
          end
        end

        default: state <= B_IDLE;
      endcase

      // a refusal while the boot reads are running
      if (boot_code && state != B_IDLE && state != B_RESPONSE && state != B_PROGRAM) begin
        reboot_refused <= 1'b1;
        last_refused   <= 1'b1;
      end
    end
  end

  assign boot_status = {last_refused, reboot_pending, decision_done, held, image_matched,
                        confirmation_valid, identity_done, identity_loaded};

endmodule
