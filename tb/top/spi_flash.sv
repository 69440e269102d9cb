// ----------------------------------------------------------------------------
// spi_flash.sv  Behavioural 128 Mbit single-SPI configuration flash
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module spi_flash #(
  parameter logic [23:0] JEDEC_ID        = 24'hEF4018,
  // Data-sheet busy times in microseconds, divided by TIME_SCALE in the run
  parameter int          TIME_SCALE      = 1024,
  parameter real         PAGE_PROGRAM_US = 700.0,
  parameter real         SECTOR_ERASE_US = 45000.0,
  parameter real         BLOCK_ERASE_US  = 150000.0,
  parameter real         OUTPUT_DELAY_PS = 6000.0
) (
  input  logic sclk,
  input  logic cs_n,
  input  logic mosi,
  output logic miso,
  input  logic wp_n,
  input  logic hold_n
);

  // ==========================================================================
  // Device
  // ==========================================================================

  localparam int unsigned SIZE         = 1 << 24;
  localparam int unsigned PAGE_BYTES   = 256;
  localparam int unsigned SECTOR_BYTES = 4096;
  localparam int unsigned BLOCK_BYTES  = 65536;

  localparam realtime PAGE_PROGRAM_TIME = PAGE_PROGRAM_US * 1.0e6 / TIME_SCALE;
  localparam realtime SECTOR_ERASE_TIME = SECTOR_ERASE_US * 1.0e6 / TIME_SCALE;
  localparam realtime BLOCK_ERASE_TIME  = BLOCK_ERASE_US * 1.0e6 / TIME_SCALE;

  localparam logic [7:0] READ_ID       = 8'h9F;
  localparam logic [7:0] READ_STATUS   = 8'h05;
  localparam logic [7:0] WRITE_ENABLE  = 8'h06;
  localparam logic [7:0] WRITE_DISABLE = 8'h04;
  localparam logic [7:0] READ_DATA     = 8'h03;
  localparam logic [7:0] PAGE_PROGRAM  = 8'h02;
  localparam logic [7:0] SECTOR_ERASE  = 8'h20;
  localparam logic [7:0] BLOCK_ERASE   = 8'hD8;

  // Every byte is held inverted in a 2-state array, whose zero default then
  // reads as erased. A fill at time 0 could overwrite a testbench load made
  // in the same step, and a filled declaration takes Verilator minutes.
  bit [7:0] inverted [0:SIZE-1];

  logic write_enable = 1'b0;
  logic in_progress  = 1'b0;
  logic stuck_busy   = 1'b0;
  logic stuck_next   = 1'b0;

  // ---- counters -------------------------------------------------------------
  int unsigned command_count [256];
  int unsigned ignored_count [256];
  int unsigned ignored_while_busy     = 0;
  int unsigned ignored_without_enable = 0;
  int unsigned ignored_framing        = 0;
  int unsigned ignored_unknown        = 0;
  int unsigned wp_low_cycles          = 0;
  int unsigned hold_low_cycles        = 0;
  int unsigned mosi_unknown_cycles    = 0;

  initial
    for (int i = 0; i < 256; i++) begin
      command_count[i] = 0;
      ignored_count[i] = 0;
    end

  // ==========================================================================
  // Testbench access
  // ==========================================================================

  function automatic logic busy();
    return in_progress || stuck_busy;
  endfunction

  function automatic logic [7:0] status_register();
    return {6'b0, write_enable, busy()};
  endfunction

  function automatic int unsigned accepted(input logic [7:0] opcode);
    return command_count[opcode] - ignored_count[opcode];
  endfunction

  function automatic logic [7:0] read_byte(input int unsigned address);
    return ~inverted[address % SIZE];
  endfunction

  task automatic write_byte(input int unsigned address, input logic [7:0] value);
    inverted[address % SIZE] = ~value;
  endtask

  task automatic corrupt_byte(input int unsigned address);
    inverted[address % SIZE] = ~inverted[address % SIZE];
  endtask

  task automatic load_bytes(input int unsigned address, input logic [7:0] data []);
    foreach (data[i])
      write_byte(address + i, data[i]);
  endtask

  // Hex bytes separated by white space. "@N" moves the load point to address
  // plus N, as in $readmemh, which is not used because Icarus warns on every
  // file shorter than the rest of the array.
  task automatic load_hex(input string path, input int unsigned address);
    int          file;
    string       token;
    int unsigned offset = 0;
    int unsigned value;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "spi_flash: cannot open %s", path);
    while ($fscanf(file, "%s", token) == 1) begin
      if (token[0] == 8'h40) begin
        if ($sscanf(token.substr(1, token.len() - 1), "%h", offset) != 1)
          $fatal(1, "spi_flash: bad address %s in %s", token, path);
      end else begin
        if ($sscanf(token, "%h", value) != 1 || value > 255)
          $fatal(1, "spi_flash: bad byte %s in %s", token, path);
        write_byte(address + offset, 8'(value));
        offset++;
      end
    end
    $fclose(file);
  endtask

  task automatic dump_hex(input string path, input int unsigned address, input int unsigned length);
    int file;

    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "spi_flash: cannot write %s", path);
    for (int unsigned i = 0; i < length; i++)
      $fwrite(file, "%h%s", read_byte(address + i), (i % 16 == 15 || i == length - 1) ? "\n" : " ");
    $fclose(file);
  endtask

  // While set, WIP reads 1 and a running program or erase does not end.
  task automatic set_stuck_busy(input logic stuck);
    stuck_busy = stuck;
  endtask

  task automatic stick_next_operation();
    stuck_next = 1'b1;
  endtask

  // ---- plusargs -------------------------------------------------------------
  initial begin
    string path;

    if ($value$plusargs("flash_hex=%s", path))
      load_hex(path, 0);
    if ($test$plusargs("flash_stuck_busy"))
      stuck_busy = 1'b1;
    if ($test$plusargs("flash_stuck_next"))
      stuck_next = 1'b1;
  end

  // ==========================================================================
  // Serial interface
  // ==========================================================================

  logic                  selected      = 1'b0;
  int unsigned           bits          = 0;
  logic [7:0]            shift_in      = '0;
  logic [7:0]            opcode        = '0;
  logic [23:0]           address       = '0;
  logic                  ignored       = 1'b0;
  logic [7:0]            next_out      = 8'hFF;
  logic [7:0]            shift_out     = 8'hFF;
  logic                  out_bit       = 1'b1;
  logic                  pins_reported = 1'b0;
  int unsigned           data_bytes    = 0;
  logic [7:0]            page_data [PAGE_BYTES];
  logic [PAGE_BYTES-1:0] page_loaded   = '0;

  assign miso = (cs_n === 1'b0) ? out_bit : 1'bz;

  task automatic ignore(inout int unsigned reason);
    ignored = 1'b1;
    ignored_count[opcode]++;
    reason++;
  endtask

  // ---- opcode and address bytes ----------------------------------------------
  task automatic take_byte(input logic [7:0] value);
    int unsigned index = bits / 8 - 1;

    next_out = 8'hFF;
    if (index == 0) begin
      opcode = value;
      command_count[opcode]++;
      if (busy() && opcode != READ_STATUS)
        ignore(ignored_while_busy);
      else
        case (opcode)
          READ_ID, READ_STATUS, WRITE_ENABLE, WRITE_DISABLE, READ_DATA: ;
          PAGE_PROGRAM, SECTOR_ERASE, BLOCK_ERASE:
            if (!write_enable)
              ignore(ignored_without_enable);
          default:
            ignore(ignored_unknown);
        endcase
    end else if (index <= 3) begin
      address = {address[15:0], value};
    end else if (opcode == PAGE_PROGRAM) begin
      page_data[address[7:0] + 8'(data_bytes)]   = value;
      page_loaded[address[7:0] + 8'(data_bytes)] = 1'b1;
      data_bytes++;
    end

    if (!ignored)
      case (opcode)
        READ_ID:     next_out = JEDEC_ID[23 - 8 * (index % 3) -: 8];
        READ_STATUS: next_out = status_register();
        READ_DATA:
          if (index >= 3) begin
            next_out = read_byte(32'(address));
            address  = address + 24'd1;
          end
        default: ;
      endcase
  endtask

  // ---- end of a command ------------------------------------------------------
  task automatic finish_command();
    logic framed = (bits % 8 == 0);

    if (bits < 8)
      ignored_framing += (bits != 0);
    else if (!ignored)
      case (opcode)
        WRITE_ENABLE, WRITE_DISABLE:
          if (bits == 8)
            write_enable = (opcode == WRITE_ENABLE);
          else
            ignore(ignored_framing);
        PAGE_PROGRAM:
          if (framed && bits >= 40)
            start_operation();
          else
            ignore(ignored_framing);
        SECTOR_ERASE, BLOCK_ERASE:
          if (bits == 32)
            start_operation();
          else
            ignore(ignored_framing);
        default: ;
      endcase
  endtask

  // ---- pins held high by the board --------------------------------------------
  // An unknown data bit would be stored as 0 by the 2-state array.
  task automatic check_pins();
    logic bad = (wp_n !== 1'b1 || hold_n !== 1'b1 || (mosi !== 1'b0 && mosi !== 1'b1));

    wp_low_cycles       += (wp_n !== 1'b1);
    hold_low_cycles     += (hold_n !== 1'b1);
    mosi_unknown_cycles += (mosi !== 1'b0 && mosi !== 1'b1);
    if (bad && !pins_reported) begin
      $display("ERROR spi_flash: WP# %b HOLD# %b MOSI %b in a transfer at %0t ps", wp_n, hold_n, mosi, $time);
      pins_reported = 1'b1;
    end
  endtask

  always @(cs_n)
    if (cs_n === 1'b0 && !selected) begin
      selected      = 1'b1;
      bits          = 0;
      ignored       = 1'b0;
      data_bytes    = 0;
      page_loaded   = '0;
      pins_reported = 1'b0;
      out_bit       = 1'b1;
    end else if (cs_n !== 1'b0 && selected) begin
      selected = 1'b0;
      finish_command();
    end

  always @(posedge sclk)
    if (selected) begin
      check_pins();
      shift_in = {shift_in[6:0], mosi};
      bits++;
      if (bits % 8 == 0)
        take_byte(shift_in);
    end

  // Mode 0: the first bit of every output byte leaves on the falling edge
  // after the last bit of the byte before it.
  always @(negedge sclk)
    if (selected && bits > 0) begin
      shift_out = (bits % 8 == 0) ? next_out : {shift_out[6:0], 1'b1};
      out_bit <= #(OUTPUT_DELAY_PS) shift_out[7];
    end

  // ==========================================================================
  // Program and erase
  // ==========================================================================

  event                  operation_start;
  logic [7:0]            operation         = '0;
  logic [23:0]           operation_address = '0;
  logic [7:0]            program_data [PAGE_BYTES];
  logic [PAGE_BYTES-1:0] program_loaded    = '0;

  task automatic start_operation();
    operation         = opcode;
    operation_address = address;
    program_loaded    = page_loaded;
    foreach (page_data[i])
      program_data[i] = page_data[i];
    in_progress = 1'b1;
    if (stuck_next) begin
      stuck_busy = 1'b1;
      stuck_next = 1'b0;
    end
    -> operation_start;
  endtask

  // The array changes when the busy time ends, so a stuck operation never
  // reaches it.
  always @(operation_start) begin
    case (operation)
      PAGE_PROGRAM: #(PAGE_PROGRAM_TIME);
      SECTOR_ERASE: #(SECTOR_ERASE_TIME);
      default:      #(BLOCK_ERASE_TIME);
    endcase
    wait (!stuck_busy);

    case (operation)
      PAGE_PROGRAM:
        for (int unsigned i = 0; i < PAGE_BYTES; i++)
          if (program_loaded[i])
            inverted[{operation_address[23:8], 8'(i)}] |= ~program_data[i];
      SECTOR_ERASE:
        for (int unsigned i = 0; i < SECTOR_BYTES; i++)
          inverted[{operation_address[23:12], 12'(i)}] = 8'h00;
      default:
        for (int unsigned i = 0; i < BLOCK_BYTES; i++)
          inverted[{operation_address[23:16], 16'(i)}] = 8'h00;
    endcase
    in_progress  = 1'b0;
    write_enable = 1'b0;
  end

endmodule
