// ----------------------------------------------------------------------------
// flash_unit.sv  Configuration flash access and its registers
// ----------------------------------------------------------------------------
module flash_unit #(
  // timeouts are divided by this factor, the testbench shortens them
  parameter int FLASH_TIMEOUT_SCALE = 1,
  parameter int HOLD_CYCLES         = 1_250_000_000
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic [15:0] check_address,
  output logic        check_mapped,
  output logic        check_writable,

  input  logic        golden,
  input  logic        request_arrived,
  input  logic        response_sent,
  output logic        identity_load,
  output logic [47:0] identity_board_mac,
  output logic [31:0] identity_board_ip,
  output logic [47:0] identity_readout_mac,
  output logic [31:0] identity_readout_ip,
  output logic [31:0] identity_readout_port,
  output logic        identity_done,
  output logic [1:0]  events,
  output logic        program_n,

  output logic        spi_select_n,
  output logic        spi_data_out,
  input  logic        spi_data_in
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [3:0] OP_READ_ID      = 4'd1;
  localparam logic [3:0] OP_READ_STATUS  = 4'd2;
  localparam logic [3:0] OP_READ_PAGE    = 4'd3;
  localparam logic [3:0] OP_PROGRAM      = 4'd4;
  localparam logic [3:0] OP_SECTOR_ERASE = 4'd5;
  localparam logic [3:0] OP_BLOCK_ERASE  = 4'd6;
  localparam logic [3:0] OP_CRC          = 4'd7;

  localparam logic [7:0] CMD_READ_ID      = 8'h9F;
  localparam logic [7:0] CMD_READ_STATUS  = 8'h05;
  localparam logic [7:0] CMD_WRITE_ENABLE = 8'h06;
  localparam logic [7:0] CMD_READ         = 8'h03;
  localparam logic [7:0] CMD_PROGRAM      = 8'h02;
  localparam logic [7:0] CMD_SECTOR_ERASE = 8'h20;
  localparam logic [7:0] CMD_BLOCK_ERASE  = 8'hD8;

  // system cycles at 125 MHz
  localparam int WAIT_TIMEOUT    = 375_000_000 / FLASH_TIMEOUT_SCALE;
  localparam int PROGRAM_TIMEOUT = 625_000     / FLASH_TIMEOUT_SCALE;
  localparam int SECTOR_TIMEOUT  = 62_500_000  / FLASH_TIMEOUT_SCALE;
  localparam int BLOCK_TIMEOUT   = 375_000_000 / FLASH_TIMEOUT_SCALE;

  // ==========================================================================
  // Register bus input stage
  // ==========================================================================

  logic        bus_valid;
  logic [5:0]  bus_address;
  logic [31:0] bus_wdata;

  always_ff @(posedge clk or posedge rst)
    if (rst) bus_valid <= 1'b0;
    else     bus_valid <= reg_valid;

  always_ff @(posedge clk) begin
    bus_address <= reg_address[5:0];
    bus_wdata   <= reg_wdata;
  end

  // ---- decode ----
  // Every strobe is decoded from the bus inputs into a flop of this stage,
  // so the sequencer, the boot control and the registers start at flops.
  logic       buffer_hit_in, register_hit_in;
  logic [2:0] register_index;
  logic       command_write, boot_write, register_write, register_read;
  logic       buffer_write_bus, buffer_read_bus;

  assign buffer_hit_in   = reg_address[15:6] == 10'h008;
  assign register_hit_in = reg_address[15:3] == 13'h000A;
  assign register_index  = bus_address[2:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command_write    <= 1'b0;
      boot_write       <= 1'b0;
      register_write   <= 1'b0;
      register_read    <= 1'b0;
      buffer_write_bus <= 1'b0;
      buffer_read_bus  <= 1'b0;
    end else begin
      command_write    <= reg_valid && reg_write && register_hit_in && reg_address[2:0] == 3'd0;
      boot_write       <= reg_valid && reg_write && register_hit_in && reg_address[2:0] == 3'd6;
      register_write   <= reg_valid && reg_write && register_hit_in;
      register_read    <= reg_valid && !reg_write && register_hit_in;
      buffer_write_bus <= reg_valid && reg_write && buffer_hit_in;
      buffer_read_bus  <= reg_valid && !reg_write && buffer_hit_in;
    end

  // ---- request checks ----
  // The answer is registered: it belongs to the address of the previous cycle.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      check_mapped   <= 1'b0;
      check_writable <= 1'b0;
    end else begin
      check_mapped   <= 1'b0;
      check_writable <= 1'b0;
      if (check_address[15:6] == 10'h008) begin
        check_mapped   <= 1'b1;
        check_writable <= 1'b1;
      end else if (check_address[15:3] == 13'h000A) begin
        check_mapped   <= check_address[2:0] != 3'd5;
        check_writable <= check_address[2:0] <= 3'd2 || check_address[2:0] == 3'd6;
      end
    end

  // ---- writable registers ----
  logic [3:0]  command_value;
  logic [23:0] address_value;
  logic [24:0] length_value;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command_value <= '0;
      address_value <= '0;
      length_value  <= '0;
    end else if (register_write) begin
      case (register_index)
        3'd0:    command_value <= bus_wdata[3:0];
        3'd1:    address_value <= bus_wdata[23:0];
        3'd2:    length_value  <= bus_wdata[24:0];
        default: ;
      endcase
    end

  // ==========================================================================
  // Page buffer
  // ==========================================================================

  // Register accesses take the ports first. The engine waits a cycle at most,
  // which it can afford with 32 cycles per byte. Writes pass one register
  // on their way to the block RAM, so no decode is in front of its inputs.
  logic        store_pending, fetch_pending;
  logic [5:0]  store_index, fetch_index;
  logic [31:0] store_word;
  logic        store_grant, fetch_grant, fetch_landing;

  logic        buffer_write;
  logic [5:0]  buffer_write_index;
  logic [31:0] buffer_write_data, buffer_rdata;

  assign store_grant = store_pending && !buffer_write_bus;
  assign fetch_grant = fetch_pending && !bus_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) buffer_write <= 1'b0;
    else     buffer_write <= buffer_write_bus || store_pending;

  always_ff @(posedge clk) begin
    buffer_write_index <= buffer_write_bus ? bus_address[5:0] : store_index;
    buffer_write_data  <= buffer_write_bus ? bus_wdata : store_word;
  end

  // A register read of the word that the engine writes in the same cycle is
  // left undefined, so no bypass logic is built beside the block RAM.
  (* no_rw_check *)
  logic [31:0] buffer [64];

  always_ff @(posedge clk)
    if (buffer_write)
      buffer[buffer_write_index] <= buffer_write_data;

  always_ff @(posedge clk)
    buffer_rdata <= buffer[fetch_grant ? fetch_index : bus_address[5:0]];

  // ==========================================================================
  // SPI transfer engine
  // ==========================================================================

  typedef enum logic [1:0] {T_IDLE, T_SHIFT, T_TAIL, T_GAP} transfer_state_t;

  localparam int TAIL_CYCLES = 2;
  localparam int GAP_CYCLES  = 16;

  logic        launch, launch_last, launch_program;
  logic [31:0] launch_header;
  logic [2:0]  launch_header_bytes;
  logic [24:0] launch_bytes;

  transfer_state_t transfer_state;
  logic [1:0]  phase;
  logic [2:0]  bit_index;
  logic [24:0] bytes_left;
  logic        last_byte;
  logic [2:0]  header_left;
  logic [1:0]  byte_number;
  logic        program_transfer;
  logic [31:0] shift_out;
  logic [4:0]  wait_count;
  logic        transfer_done;
  logic [31:0] next_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      transfer_state   <= T_IDLE;
      phase            <= '0;
      bit_index        <= '0;
      bytes_left       <= '0;
      last_byte        <= 1'b0;
      header_left      <= '0;
      byte_number      <= '0;
      program_transfer <= 1'b0;
      shift_out        <= '0;
      wait_count       <= '0;
      transfer_done    <= 1'b0;
      spi_select_n     <= 1'b1;
      fetch_pending    <= 1'b0;
      fetch_index      <= '0;
    end else begin
      transfer_done <= 1'b0;
      if (fetch_grant)
        fetch_pending <= 1'b0;

      case (transfer_state)
        T_IDLE: begin
          if (launch) begin
            transfer_state   <= T_SHIFT;
            spi_select_n     <= 1'b0;
            phase            <= '0;
            bit_index        <= 3'd7;
            bytes_left       <= launch_bytes;
            last_byte        <= launch_last;
            header_left      <= launch_header_bytes;
            byte_number      <= '0;
            program_transfer <= launch_program;
            shift_out        <= launch_header;
            fetch_pending    <= launch_program;
            fetch_index      <= '0;
          end
        end

        T_SHIFT: begin
          phase <= phase + 2'd1;
          if (phase == 2'd3) begin
            shift_out <= {shift_out[30:0], 1'b0};
            bit_index <= bit_index - 3'd1;

            // end of a byte
            if (bit_index == 3'd0) begin
              bytes_left  <= bytes_left - 25'd1;
              last_byte   <= bytes_left == 25'd2;
              byte_number <= byte_number + 2'd1;
              if (header_left != 3'd0)
                header_left <= header_left - 3'd1;

              if (last_byte) begin
                transfer_state <= T_TAIL;
                wait_count     <= 5'(TAIL_CYCLES - 1);
              end else if (program_transfer && byte_number == 2'd3) begin
                shift_out     <= next_word;
                fetch_pending <= 1'b1;
                fetch_index   <= fetch_index + 6'd1;
              end
            end
          end
        end

        // select held after the last falling clock edge, then released
        T_TAIL: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            transfer_state <= T_GAP;
            spi_select_n   <= 1'b1;
            wait_count     <= 5'(GAP_CYCLES - 1);
          end
        end

        T_GAP: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            transfer_state <= T_IDLE;
            transfer_done  <= 1'b1;
          end
        end

        default: transfer_state <= T_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    fetch_landing <= fetch_grant;
    if (fetch_landing)
      next_word <= buffer_rdata;
  end

  assign spi_data_out = shift_out[31];

  // ---- clock pin ----
  // The select and data outputs pass one more register in their I/O cells,
  // so the clock takes the same one-cycle delay here.
  logic spi_clock;

  always_ff @(posedge clk or posedge rst)
    if (rst) spi_clock <= 1'b0;
    else     spi_clock <= transfer_state == T_SHIFT && phase[1];

  (* keep *)
  USRMCLK spi_clock_pad (.USRMCLKI(spi_clock), .USRMCLKTS(1'b0));

  // ---- receive ----
  // The pins lag the engine by one cycle, and the input register of the I/O
  // cell samples MISO on the edge that ends the second clock-high cycle at
  // the pins, 24 ns after the falling edge. That sample is taken here in
  // the cycle after phase 3.
  logic        capture, capture_end, capture_data;
  logic [31:0] shift_in;
  logic        read_valid;
  logic [7:0]  read_index;
  logic [31:0] crc, crc_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      capture      <= 1'b0;
      capture_end  <= 1'b0;
      capture_data <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      capture      <= transfer_state == T_SHIFT && phase == 2'd3;
      capture_end  <= bit_index == 3'd0;
      capture_data <= header_left == 3'd0;
      read_valid   <= capture && capture_end && capture_data;
    end

  always_ff @(posedge clk) begin
    if (capture)
      shift_in <= {shift_in[30:0], spi_data_in};

    if (launch)
      read_index <= '0;
    else if (read_valid)
      read_index <= read_index + 8'd1;

    if (launch)
      crc <= '1;
    else if (read_valid)
      crc <= crc_next;
  end

  crc32 crc_step (.crc(crc), .data(shift_in[7:0]), .next(crc_next));

  // ==========================================================================
  // Operation sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    S_RESET, S_IDLE, S_CHECK, S_START, S_POLL, S_ENABLE, S_COMMAND, S_END
  } state_t;

  state_t      state;
  logic [3:0]  op;
  logic        internal;
  logic [23:0] op_address;
  logic [24:0] op_length;
  logic [25:0] range_end;
  logic        polling_after, reset_poll;
  logic        timed_out_now;
  logic        timeout_start, timeout_expired;
  logic [28:0] timeout_limit, wait_cycles;
  logic [7:0]  status_byte;

  logic        done, refused, timed_out;
  logic [3:0]  result_op;
  logic [31:0] result;
  logic        refusal;

  logic        boot_request, boot_taken, operation_end;
  logic [3:0]  boot_op;
  logic [23:0] boot_address;
  logic [24:0] boot_length;
  logic        reboot_pending;

  logic        op_invalid, op_protected, op_range_bad, op_writes;
  logic        start_refused;
  logic [24:0] op_bytes;

  // ---- start checks ----
  // An erase or program is refused if its aligned page, sector or block
  // touches the golden image slot below 0x400000 or the multiboot jump data in
  // the last sector. A block erase there would clear the whole last block.
  always_comb begin
    op_invalid   = op == 4'd0 || op > OP_CRC;
    op_writes    = op == OP_PROGRAM || op == OP_SECTOR_ERASE || op == OP_BLOCK_ERASE;
    op_protected = op_writes && (op_address[23:22] == 2'd0 ||
                   (op == OP_BLOCK_ERASE ? op_address[23:16] == 8'hFF : op_address[23:12] == 12'hFFF));
    op_range_bad = op == OP_CRC && (op_length == 25'd0 ||
                   range_end[25] || (range_end[24] && range_end[23:0] != 24'd0));
  end

  // ---- transfer descriptors ----
  task automatic send_status();
    launch              <= 1'b1;
    launch_header       <= {CMD_READ_STATUS, 24'd0};
    launch_header_bytes <= 3'd1;
    launch_bytes        <= 25'd2;
    launch_last         <= 1'b0;
    launch_program      <= 1'b0;
  endtask

  task automatic send_write_enable();
    launch              <= 1'b1;
    launch_header       <= {CMD_WRITE_ENABLE, 24'd0};
    launch_header_bytes <= 3'd1;
    launch_bytes        <= 25'd1;
    launch_last         <= 1'b1;
    launch_program      <= 1'b0;
  endtask

  task automatic send_command();
    launch         <= 1'b1;
    launch_last    <= 1'b0;
    launch_program <= op == OP_PROGRAM;
    case (op)
      OP_READ_ID: begin
        launch_header       <= {CMD_READ_ID, 24'd0};
        launch_header_bytes <= 3'd1;
        launch_bytes        <= 25'd4;
      end
      OP_READ_STATUS: begin
        launch_header       <= {CMD_READ_STATUS, 24'd0};
        launch_header_bytes <= 3'd1;
        launch_bytes        <= 25'd2;
      end
      OP_READ_PAGE: begin
        launch_header       <= {CMD_READ, op_address[23:8], 8'd0};
        launch_header_bytes <= 3'd4;
        launch_bytes        <= 25'd260;
      end
      OP_PROGRAM: begin
        launch_header       <= {CMD_PROGRAM, op_address[23:8], 8'd0};
        launch_header_bytes <= 3'd4;
        launch_bytes        <= 25'd260;
      end
      OP_SECTOR_ERASE: begin
        launch_header       <= {CMD_SECTOR_ERASE, op_address[23:12], 12'd0};
        launch_header_bytes <= 3'd4;
        launch_bytes        <= 25'd4;
      end
      OP_BLOCK_ERASE: begin
        launch_header       <= {CMD_BLOCK_ERASE, op_address[23:16], 16'd0};
        launch_header_bytes <= 3'd4;
        launch_bytes        <= 25'd4;
      end
      default: begin
        launch_header       <= {CMD_READ, op_address};
        launch_header_bytes <= 3'd4;
        launch_bytes        <= op_bytes;
      end
    endcase
  endtask

  task automatic start_timeout(input logic [28:0] cycles);
    timeout_start <= 1'b1;
    timeout_limit <= cycles;
  endtask

  // ---- wait timer ----
  // The timer starts one cycle after the wait, which the timeouts allow for.
  // It cannot wrap within the longest wait, 3 s of 4.3 s.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wait_cycles     <= '0;
      timeout_expired <= 1'b0;
    end else begin
      wait_cycles     <= timeout_start ? 29'd0 : wait_cycles + 29'd1;
      timeout_expired <= !timeout_start && wait_cycles >= timeout_limit;
    end

  // ---- sequencer ----
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state               <= S_RESET;
      op                  <= '0;
      internal            <= 1'b0;
      op_address          <= '0;
      op_length           <= '0;
      range_end           <= '0;
      start_refused       <= 1'b0;
      op_bytes            <= '0;
      polling_after       <= 1'b0;
      reset_poll          <= 1'b1;
      timed_out_now       <= 1'b0;
      timeout_start       <= 1'b0;
      timeout_limit       <= '0;
      status_byte         <= '0;
      done                <= 1'b0;
      refused             <= 1'b0;
      timed_out           <= 1'b0;
      result_op           <= '0;
      result              <= '0;
      refusal             <= 1'b0;
      boot_taken          <= 1'b0;
      operation_end       <= 1'b0;
      launch              <= 1'b0;
      launch_header       <= '0;
      launch_header_bytes <= '0;
      launch_bytes        <= '0;
      launch_last         <= 1'b0;
      launch_program      <= 1'b0;
      store_pending       <= 1'b0;
      store_index         <= '0;
      store_word          <= '0;
    end else begin
      launch        <= 1'b0;
      refusal       <= 1'b0;
      boot_taken    <= 1'b0;
      operation_end <= 1'b0;
      timeout_start <= 1'b0;

      // page words read from the flash
      if (store_grant)
        store_pending <= 1'b0;
      if (read_valid && op == OP_READ_PAGE && read_index[1:0] == 2'd3) begin
        store_pending <= 1'b1;
        store_index   <= read_index[7:2];
        store_word    <= shift_in;
      end

      // a command written while the unit is occupied is only counted
      if (command_write && (state != S_IDLE || boot_request || reboot_pending))
        refusal <= 1'b1;

      case (state)
        S_RESET: begin
          send_status();
          start_timeout(29'(WAIT_TIMEOUT));
          polling_after <= 1'b0;
          internal      <= 1'b1;
          state         <= S_POLL;
        end

        S_IDLE: begin
          if (boot_request) begin
            op         <= boot_op;
            internal   <= 1'b1;
            op_address <= boot_address;
            op_length  <= boot_length;
            range_end  <= {2'b0, boot_address} + {1'b0, boot_length};
            boot_taken <= 1'b1;
            state      <= S_CHECK;
          end else if (command_write && !reboot_pending) begin
            op         <= bus_wdata[3:0];
            internal   <= 1'b0;
            op_address <= address_value;
            op_length  <= length_value;
            range_end  <= {2'b0, address_value} + {1'b0, length_value};
            done       <= 1'b0;
            refused    <= 1'b0;
            timed_out  <= 1'b0;
            result_op  <= bus_wdata[3:0];
            result     <= '0;
            state      <= S_CHECK;
          end
        end

        // The start checks and the read length are registered here, so the
        // start decision and the transfer descriptor begin at flops.
        S_CHECK: begin
          start_refused <= op_invalid || op_protected || op_range_bad;
          op_bytes      <= op_length + 25'd4;
          state         <= S_START;
        end

        S_START: begin
          if (start_refused) begin
            refused <= 1'b1;
            refusal <= 1'b1;
            state   <= S_IDLE;
          end else if (op == OP_READ_STATUS) begin
            send_command();
            state <= S_COMMAND;
          end else begin
            send_status();
            start_timeout(29'(WAIT_TIMEOUT));
            polling_after <= 1'b0;
            state         <= S_POLL;
          end
        end

        // status reads until WIP is 0 or the timeout has passed
        S_POLL: begin
          if (transfer_done) begin
            status_byte <= shift_in[7:0];
            if (!shift_in[0]) begin
              timed_out_now <= 1'b0;
              if (reset_poll) begin
                reset_poll <= 1'b0;
                state      <= S_IDLE;
              end else if (polling_after) begin
                state <= S_END;
              end else if (op_writes) begin
                send_write_enable();
                state <= S_ENABLE;
              end else begin
                send_command();
                state <= S_COMMAND;
              end
            end else if (timeout_expired) begin
              timed_out_now <= 1'b1;
              reset_poll    <= 1'b0;
              if (reset_poll) state <= S_IDLE;
              else            state <= S_END;
            end else begin
              send_status();
            end
          end
        end

        S_ENABLE: begin
          if (transfer_done) begin
            send_command();
            state <= S_COMMAND;
          end
        end

        S_COMMAND: begin
          if (transfer_done) begin
            if (op == OP_READ_STATUS)
              status_byte <= shift_in[7:0];
            if (op_writes) begin
              send_status();
              polling_after <= 1'b1;
              case (op)
                OP_PROGRAM:      start_timeout(29'(PROGRAM_TIMEOUT));
                OP_SECTOR_ERASE: start_timeout(29'(SECTOR_TIMEOUT));
                default:         start_timeout(29'(BLOCK_TIMEOUT));
              endcase
              state <= S_POLL;
            end else begin
              timed_out_now <= 1'b0;
              state         <= S_END;
            end
          end
        end

        // the last page word must be in the buffer before the result
        S_END: begin
          if (!store_pending) begin
            operation_end <= 1'b1;
            state         <= S_IDLE;
            if (!internal) begin
              done      <= !timed_out_now;
              timed_out <= timed_out_now;
              if (!timed_out_now)
                case (op)
                  OP_READ_ID:     result <= {8'd0, shift_in[23:0]};
                  OP_READ_STATUS: result <= {24'd0, status_byte};
                  OP_CRC:         result <= ~crc;
                  default:        ;
                endcase
            end
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Boot control
  // ==========================================================================

  logic [7:0] boot_status;
  logic       reboot_refused;

  // The image flag and the request strobes from the network come to the
  // boot control through flops here. A request is seen one cycle after it
  // arrives, so one that arrives in the cycle in which the holding time
  // ends lets the trial boot start. The image flag has no reset, so that a
  // system reset before the decision still holds the golden image.
  logic golden_held, arrived_held, sent_held;

  always_ff @(posedge clk)
    golden_held <= golden;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      arrived_held <= 1'b0;
      sent_held    <= 1'b0;
    end else begin
      arrived_held <= request_arrived;
      sent_held    <= response_sent;
    end

  boot_control #(
    .HOLD_CYCLES (HOLD_CYCLES)
  ) boot (
    .clk                   (clk),
    .rst                   (rst),
    .golden                (golden_held),
    .request_arrived       (arrived_held),
    .response_sent         (sent_held),
    .boot_write            (boot_write),
    .boot_wdata            (bus_wdata),
    .unit_idle             (state == S_IDLE),
    .request               (boot_request),
    .request_op            (boot_op),
    .request_address       (boot_address),
    .request_length        (boot_length),
    .request_taken         (boot_taken),
    .operation_end         (operation_end),
    .operation_timed_out   (timed_out_now),
    .read_valid            (read_valid),
    .read_index            (read_index),
    .read_word             (shift_in),
    .read_crc              (~crc),
    .flash_busy            (status_byte[0]),
    .identity_load         (identity_load),
    .identity_board_mac    (identity_board_mac),
    .identity_board_ip     (identity_board_ip),
    .identity_readout_mac  (identity_readout_mac),
    .identity_readout_ip   (identity_readout_ip),
    .identity_readout_port (identity_readout_port),
    .identity_done         (identity_done),
    .boot_status           (boot_status),
    .reboot_pending        (reboot_pending),
    .reboot_refused        (reboot_refused),
    .program_n             (program_n)
  );

  assign events = {reboot_refused, refusal};

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] register_word;
  logic        read_buffer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      register_word <= '0;
      read_buffer   <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      register_word <= '0;
      if (register_read)
        case (register_index)
          3'd0:    register_word <= {28'd0, command_value};
          3'd1:    register_word <= {8'd0, address_value};
          3'd2:    register_word <= {7'd0, length_value};
          3'd3:    register_word <= {12'd0, result_op, status_byte, 3'd0, status_byte[0],
                                     timed_out, refused, done, state != S_IDLE};
          3'd4:    register_word <= result;
          3'd7:    register_word <= {24'd0, boot_status};
          default: ;
        endcase
      read_buffer <= buffer_read_bus;
      reg_rdata   <= read_buffer ? buffer_rdata : register_word;
    end

endmodule
