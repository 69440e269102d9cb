// ----------------------------------------------------------------------------
// spi_flash_tb.sv  Commands, busy times and starts of the flash model
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module spi_flash_tb;

  localparam int      TIME_SCALE   = 1024;
  localparam realtime HALF_PERIOD  = 16000.0;
  localparam realtime PROGRAM_TIME = 0.7e9 / TIME_SCALE;
  localparam realtime SECTOR_TIME  = 45.0e9 / TIME_SCALE;
  localparam realtime BLOCK_TIME   = 150.0e9 / TIME_SCALE;
  localparam realtime MARGIN       = 1000.0;
  localparam realtime PULSE        = 200000.0;
  localparam realtime SHORT_PULSE  = 50000.0;

  localparam logic [7:0] READ_ID       = 8'h9F;
  localparam logic [7:0] READ_STATUS   = 8'h05;
  localparam logic [7:0] WRITE_ENABLE  = 8'h06;
  localparam logic [7:0] WRITE_DISABLE = 8'h04;
  localparam logic [7:0] READ_DATA     = 8'h03;
  localparam logic [7:0] PAGE_PROGRAM  = 8'h02;
  localparam logic [7:0] SECTOR_ERASE  = 8'h20;
  localparam logic [7:0] BLOCK_ERASE   = 8'hD8;

  // reasons of an ignored command
  localparam int TAKEN   = 0;
  localparam int BUSY    = 1;
  localparam int ENABLE  = 2;
  localparam int FRAMING = 3;
  localparam int UNKNOWN = 4;

  logic sclk = 1'b0, cs_n = 1'b1, mosi = 1'b0, wp_n = 1'b1, hold_n = 1'b1;
  logic programn = 1'b1;
  wire  miso;

  spi_flash #(.TIME_SCALE(TIME_SCALE)) flash (.*);

  config_model configuration (.programn);

  // ==========================================================================
  // Checks
  // ==========================================================================

  int checks   = 0;
  int failures = 0;

  task automatic check(input logic good, input string what);
    checks++;
    if (good !== 1'b1) begin
      failures++;
      $display("FAIL %s at %0t ps", what, $time);
    end
  endtask

  int unsigned sent [256];
  int unsigned refused [256];
  int unsigned reasons [5];

  int reconfigure_events = 0;
  int started_image      = -2;

  always @(configuration.reconfigure) begin
    reconfigure_events++;
    started_image = configuration.running_image;
  end

  // ==========================================================================
  // SPI master, mode 0 at 31.25 MHz
  // ==========================================================================

  logic [7:0] outgoing [300];
  logic [7:0] incoming [300];
  realtime    last_rise = 0.0;

  task automatic clock_bit(input logic value, output logic sample);
    mosi = value;
    #(HALF_PERIOD);
    sclk   = 1'b1;
    sample = miso;
    #(HALF_PERIOD);
    sclk = 1'b0;
  endtask

  // outgoing[0] is the opcode
  task automatic send(input int count, input int extra_bits, input int reason);
    logic sample;

    sent[outgoing[0]]++;
    refused[outgoing[0]] += (reason != TAKEN);
    reasons[reason]++;

    cs_n = 1'b0;
    #(HALF_PERIOD);
    for (int i = 0; i < count; i++)
      for (int b = 7; b >= 0; b--) begin
        clock_bit(outgoing[i][b], sample);
        incoming[i][b] = sample;
      end
    for (int b = 0; b < extra_bits; b++)
      clock_bit(1'b0, sample);
    #(HALF_PERIOD);
    cs_n      = 1'b1;
    last_rise = $realtime;
    #(4 * HALF_PERIOD);
  endtask

  task automatic header(input logic [7:0] opcode, input logic [23:0] address);
    outgoing[0] = opcode;
    outgoing[1] = address[23:16];
    outgoing[2] = address[15:8];
    outgoing[3] = address[7:0];
  endtask

  task automatic simple(input logic [7:0] opcode, input int reason);
    outgoing[0] = opcode;
    send(1, 0, reason);
  endtask

  task automatic read_status(output logic [7:0] value);
    outgoing[0] = READ_STATUS;
    outgoing[1] = 8'h00;
    send(2, 0, TAKEN);
    value = incoming[1];
  endtask

  // data in incoming[4] on
  task automatic read_data(input logic [23:0] address, input int count, input int reason);
    header(READ_DATA, address);
    for (int i = 4; i < 4 + count; i++)
      outgoing[i] = 8'h00;
    send(4 + count, 0, reason);
  endtask

  // data from outgoing[4] on
  task automatic program_page(input logic [23:0] address, input int count, input int reason);
    header(PAGE_PROGRAM, address);
    send(4 + count, 0, reason);
  endtask

  task automatic erase(input logic [7:0] opcode, input logic [23:0] address, input int reason);
    header(opcode, address);
    send(4, 0, reason);
  endtask

  task automatic check_busy_time(input realtime start, input realtime length, input string what);
    #(start + length - MARGIN - $realtime);
    check(flash.busy() === 1'b1, {what, " busy until its time"});
    #(2 * MARGIN);
    check(flash.busy() === 1'b0, {what, " done after its time"});
  endtask

  task automatic pulse_programn(input realtime length);
    programn = 1'b0;
    #(length);
    programn = 1'b1;
    #(HALF_PERIOD);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    logic [7:0] value;
    logic [7:0] list [];
    string      scratch;
    int         starts;
    realtime    started;
    logic       same;

    foreach (sent[i]) begin
      sent[i]    = 0;
      refused[i] = 0;
    end
    foreach (reasons[i])
      reasons[i] = 0;
    foreach (outgoing[i])
      outgoing[i] = 8'h00;
    if (!$value$plusargs("scratch=%s", scratch))
      scratch = ".";
    #(4 * HALF_PERIOD);

    // ---- initial load -------------------------------------------------------
    check($test$plusargs("flash_hex") != 0, "run with +flash_hex");
    check(flash.read_byte('h000100) == 8'hDE && flash.read_byte('h000103) == 8'hEF,
          "bytes of +flash_hex at 0x000100");
    check(flash.read_byte('hFFFFFE) == 8'h5A && flash.read_byte('hFFFFFF) == 8'hA5,
          "bytes of +flash_hex at 0xFFFFFE");
    check(flash.read_byte('h0000FF) == 8'hFF && flash.read_byte('h000104) == 8'hFF
          && flash.read_byte('h800000) == 8'hFF, "erased elsewhere");

    // ---- identification and status -----------------------------------------
    outgoing[0] = READ_ID;
    send(5, 0, TAKEN);
    check({incoming[1], incoming[2], incoming[3]} == 24'hEF4018, "JEDEC ID");
    check(incoming[4] == 8'hEF, "JEDEC ID repeats");

    read_status(value);
    check(value == 8'h00, "status after power-up");
    simple(WRITE_ENABLE, TAKEN);
    read_status(value);
    check(value == 8'h02, "WEL after write enable");
    simple(WRITE_DISABLE, TAKEN);
    read_status(value);
    check(value == 8'h00, "WEL cleared by write disable");

    outgoing[0] = WRITE_ENABLE;
    send(1, 1, FRAMING);
    outgoing[1] = 8'h00;
    send(2, 0, FRAMING);
    read_status(value);
    check(value == 8'h00, "write enable off its byte ignored");

    // ---- read ---------------------------------------------------------------
    flash.write_byte(0, 8'h11);
    flash.write_byte(1, 8'h22);
    read_data(24'hFFFFFE, 4, TAKEN);
    check({incoming[4], incoming[5], incoming[6], incoming[7]} == 32'h5AA51122,
          "read wraps at the end of the device");

    read_data(24'h000100, 290, TAKEN);
    same = 1'b1;
    for (int i = 4; i < 294; i++)
      same &= (incoming[i] == ((i < 8) ? 8'(32'hDEADBEEF >> (8 * (7 - i))) : 8'hFF));
    check(same, "long read");

    // ---- page program -------------------------------------------------------
    flash.write_byte('h010010, 8'hF0);
    simple(WRITE_ENABLE, TAKEN);
    outgoing[4] = 8'h3C;
    outgoing[5] = 8'hAA;
    program_page(24'h010010, 2, TAKEN);
    started = last_rise;
    check(flash.status_register() == 8'h03, "WIP and WEL while programming");
    check(flash.read_byte('h010010) == 8'hF0, "program lands at the end of its time");
    check_busy_time(started, PROGRAM_TIME, "page program");
    check(flash.status_register() == 8'h00, "WEL cleared by the program");
    read_data(24'h01000F, 4, TAKEN);
    check({incoming[4], incoming[5], incoming[6], incoming[7]} == 32'hFF30AAFF,
          "program clears bits only");

    simple(WRITE_ENABLE, TAKEN);
    outgoing[4] = 8'h0F;
    program_page(24'h010010, 1, TAKEN);
    #(PROGRAM_TIME);
    check(flash.read_byte('h010010) == 8'h00, "second program ANDs");

    simple(WRITE_ENABLE, TAKEN);
    {outgoing[4], outgoing[5], outgoing[6], outgoing[7]} = 32'h01020304;
    program_page(24'h0100FE, 4, TAKEN);
    #(PROGRAM_TIME);
    check(flash.read_byte('h0100FE) == 8'h01 && flash.read_byte('h0100FF) == 8'h02
          && flash.read_byte('h010000) == 8'h03 && flash.read_byte('h010001) == 8'h04,
          "program wraps within its page");
    check(flash.read_byte('h010100) == 8'hFF && flash.read_byte('h010002) == 8'hFF,
          "program stays in its page");

    simple(WRITE_ENABLE, TAKEN);
    for (int i = 0; i < 256; i++)
      outgoing[4 + i] = 8'(i) ^ 8'h80;
    outgoing[260] = 8'h0F;
    outgoing[261] = 8'h0E;
    program_page(24'h020000, 258, TAKEN);
    #(PROGRAM_TIME);
    check(flash.read_byte('h020000) == 8'h0F && flash.read_byte('h020001) == 8'h0E,
          "bytes past 256 replace earlier ones");
    check(flash.read_byte('h020002) == 8'h82 && flash.read_byte('h0200FF) == 8'h7F,
          "rest of a 258-byte program");
    check(flash.read_byte('h020100) == 8'hFF && flash.read_byte('h01FFFF) == 8'hFF,
          "258-byte program stays in its page");

    // ---- ignored program and erase -------------------------------------------
    outgoing[4] = 8'h00;
    program_page(24'h030000, 1, ENABLE);
    check(flash.busy() === 1'b0, "program without WEL starts nothing");
    erase(SECTOR_ERASE, 24'h020000, ENABLE);
    erase(BLOCK_ERASE, 24'h020000, ENABLE);
    check(flash.busy() === 1'b0, "erase without WEL starts nothing");

    simple(WRITE_ENABLE, TAKEN);
    header(PAGE_PROGRAM, 24'h030000);
    outgoing[4] = 8'h00;
    send(5, 3, FRAMING);
    program_page(24'h030000, 0, FRAMING);
    header(SECTOR_ERASE, 24'h020000);
    send(5, 0, FRAMING);
    send(4, 5, FRAMING);
    send(3, 0, FRAMING);
    check(flash.busy() === 1'b0, "commands off their bytes start nothing");
    read_status(value);
    check(value == 8'h02, "WEL kept by ignored commands");
    simple(WRITE_DISABLE, TAKEN);
    simple(8'hAB, UNKNOWN);
    #(BLOCK_TIME);
    check(flash.read_byte('h030000) == 8'hFF && flash.read_byte('h020000) == 8'h0F,
          "ignored program and erase leave the array");

    // ---- sector erase -------------------------------------------------------
    flash.write_byte('h040FFF, 8'h00);
    flash.write_byte('h041000, 8'h00);
    flash.write_byte('h041ABC, 8'h00);
    flash.write_byte('h041FFF, 8'h00);
    flash.write_byte('h042000, 8'h00);
    simple(WRITE_ENABLE, TAKEN);
    erase(SECTOR_ERASE, 24'h041800, TAKEN);
    started = last_rise;

    outgoing[0] = READ_STATUS;
    send(3, 0, TAKEN);
    check(incoming[1] == 8'h03 && incoming[2] == 8'h03, "status polled in one select while erasing");
    read_data(24'h040FFF, 2, BUSY);
    check(incoming[4] == 8'hFF && incoming[5] == 8'hFF, "read while busy gives 0xFF");
    outgoing[0] = READ_ID;
    send(4, 0, BUSY);
    check({incoming[1], incoming[2], incoming[3]} == 24'hFFFFFF, "read ID while busy gives 0xFF");
    simple(WRITE_DISABLE, BUSY);
    simple(WRITE_ENABLE, BUSY);
    program_page(24'h042001, 1, BUSY);
    erase(BLOCK_ERASE, 24'h040000, BUSY);
    read_status(value);
    check(value == 8'h03, "write disable while busy ignored");
    check(flash.read_byte('h041000) == 8'h00, "erase lands at the end of its time");

    check_busy_time(started, SECTOR_TIME, "sector erase");
    check(flash.status_register() == 8'h00, "WEL cleared by the erase");
    same = 1'b1;
    for (int unsigned a = 'h041000; a < 'h042000; a++)
      same &= (flash.read_byte(a) == 8'hFF);
    check(same, "aligned 4 KB erased");
    check(flash.read_byte('h040FFF) == 8'h00 && flash.read_byte('h042000) == 8'h00,
          "sector neighbours kept");
    check(flash.read_byte('h042001) == 8'hFF, "program while busy ignored");

    // ---- block erase --------------------------------------------------------
    flash.write_byte('h04FFFF, 8'h00);
    flash.write_byte('h050000, 8'h00);
    flash.write_byte('h05ABCD, 8'h00);
    flash.write_byte('h05FFFF, 8'h00);
    flash.write_byte('h060000, 8'h00);
    simple(WRITE_ENABLE, TAKEN);
    erase(BLOCK_ERASE, 24'h05ABCD, TAKEN);
    started = last_rise;
    check_busy_time(started, BLOCK_TIME, "block erase");
    check(flash.status_register() == 8'h00, "WEL cleared by the block erase");
    same = 1'b1;
    for (int unsigned a = 'h050000; a < 'h060000; a++)
      same &= (flash.read_byte(a) == 8'hFF);
    check(same, "aligned 64 KB erased");
    check(flash.read_byte('h04FFFF) == 8'h00 && flash.read_byte('h060000) == 8'h00,
          "block neighbours kept");

    // ---- stuck busy ---------------------------------------------------------
    flash.set_stuck_busy(1'b1);
    read_status(value);
    check(value == 8'h01, "stuck busy sets WIP");
    #(2 * BLOCK_TIME);
    read_status(value);
    check(value == 8'h01, "stuck busy holds WIP");
    simple(WRITE_ENABLE, BUSY);
    flash.set_stuck_busy(1'b0);
    read_status(value);
    check(value == 8'h00, "WIP falls when released");

    flash.write_byte('h070000, 8'h00);
    flash.stick_next_operation();
    simple(WRITE_ENABLE, TAKEN);
    erase(SECTOR_ERASE, 24'h070123, TAKEN);
    #(2 * SECTOR_TIME);
    read_status(value);
    check(value == 8'h03, "stuck erase holds WIP past its time");
    check(flash.read_byte('h070000) == 8'h00, "stuck erase leaves the array");
    flash.set_stuck_busy(1'b0);
    #1;
    check(flash.status_register() == 8'h00 && flash.read_byte('h070000) == 8'hFF,
          "stuck erase ends when released");

    // ---- WP# and HOLD# ------------------------------------------------------
    check(flash.wp_low_cycles == 0 && flash.hold_low_cycles == 0, "no pin low so far");
    wp_n = 1'b0;
    read_status(value);
    wp_n = 1'b1;
    check(flash.wp_low_cycles == 16 && flash.hold_low_cycles == 0, "WP# low counted");
    hold_n = 1'b0;
    read_status(value);
    hold_n = 1'b1;
    check(flash.wp_low_cycles == 16 && flash.hold_low_cycles == 16, "HOLD# low counted");

    // ---- storage tasks ------------------------------------------------------
    flash.corrupt_byte('h020002);
    read_data(24'h020002, 1, TAKEN);
    check(incoming[4] == 8'h7D, "corrupted byte");
    flash.corrupt_byte('h020002);

    flash.dump_hex({scratch, "/dump.hex"}, 'h020000, 300);
    flash.load_hex({scratch, "/dump.hex"}, 'h0A0000);
    same = 1'b1;
    for (int unsigned i = 0; i < 300; i++)
      same &= (flash.read_byte('h0A0000 + i) == flash.read_byte('h020000 + i));
    check(same && flash.read_byte('h0A0000 + 300) == 8'hFF, "dump and load of a region");

    list = new[3];
    list[0] = 8'h31;
    list[1] = 8'h32;
    list[2] = 8'h33;
    flash.load_bytes('hFFFFFF, list);
    check(flash.read_byte('hFFFFFF) == 8'h31 && flash.read_byte(0) == 8'h32
          && flash.read_byte(1) == 8'h33, "byte list load wraps");

    // ---- counters -----------------------------------------------------------
    same = 1'b1;
    for (int i = 0; i < 256; i++)
      same &= (flash.command_count[i] == sent[i] && flash.ignored_count[i] == refused[i]);
    check(same, "command and ignored counts of every opcode");
    check(flash.accepted(PAGE_PROGRAM) == 4, "four programs taken");
    check(flash.ignored_while_busy == reasons[BUSY] && flash.ignored_without_enable == reasons[ENABLE]
          && flash.ignored_framing == reasons[FRAMING] && flash.ignored_unknown == reasons[UNKNOWN],
          "ignored commands by reason");

    // ---- images -------------------------------------------------------------
    configuration.write_image('h000000, 0, 'h400000, 1000);
    configuration.write_image('h400000, 1, 'h000000, 2000);
    check(configuration.image_for_boot('h000000) == 0, "golden image at 0");
    check(configuration.image_for_boot('h400000) == 1, "updatable image at 0x400000");
    check(configuration.image_for_boot('h500000) == 0, "blank boot address falls back");

    configuration.write_image('h500000, 2, 'h000000, 100);
    check(configuration.image_kind('h500000) == -1, "image kind 2 rejected");
    configuration.write_image('h500000, 1, 'h000000, 0);
    check(configuration.image_kind('h500000) == -1, "empty image rejected");
    configuration.write_image('h500000, 1, 'h000000, 'h400000 - 20);
    check(configuration.image_kind('h500000) == 1, "largest image taken");
    configuration.write_image('h500000, 1, 'h000000, 'h400000 - 19);
    check(configuration.image_kind('h500000) == -1, "image past its region rejected");
    flash.write_byte('h400007, 8'h00);
    check(configuration.image_kind('h400000) == -1, "header change caught by the CRC");
    flash.write_byte('h400007, 8'h01);

    // ---- starts -------------------------------------------------------------
    configuration.power_up();
    #1;
    check(configuration.running_image == 0 && started_image == 0 && reconfigure_events == 1,
          "power-up loads the golden image");

    pulse_programn(PULSE);
    check(configuration.running_image == 1 && configuration.boot_address == 'h400000
          && reconfigure_events == 2, "golden image boots the updatable image");
    pulse_programn(PULSE);
    check(configuration.running_image == 0 && configuration.boot_address == 'h000000
          && reconfigure_events == 3, "updatable image boots the golden image");

    starts = configuration.starts;
    pulse_programn(SHORT_PULSE);
    check(configuration.starts == starts && configuration.short_pulses == 1, "short PROGRAMN pulse ignored");

    flash.corrupt_byte('h400000 + 20 + 1500);
    pulse_programn(PULSE);
    check(configuration.running_image == 0 && configuration.boot_address == 'h400000
          && configuration.fallbacks == 1, "corrupt updatable image falls back");
    flash.corrupt_byte('h400000 + 20 + 1500);

    flash.set_stuck_busy(1'b1);
    pulse_programn(PULSE);
    check(configuration.running_image == -1 && configuration.failed_starts == 1, "busy flash loads nothing");
    flash.set_stuck_busy(1'b0);
    pulse_programn(PULSE);
    check(configuration.running_image == 0 && configuration.boot_address == 'h000000,
          "unconfigured device starts from 0");

    simple(WRITE_ENABLE, TAKEN);
    erase(BLOCK_ERASE, 24'h400000, TAKEN);
    #(BLOCK_TIME);
    pulse_programn(PULSE);
    check(configuration.running_image == 0 && configuration.fallbacks == 2, "erased updatable image falls back");

    flash.corrupt_byte('h000000);
    configuration.power_up();
    #1;
    check(configuration.running_image == -1 && started_image == -1, "no golden image loads nothing");
    check(reconfigure_events == configuration.starts, "one event a start");
    check(flash.mosi_unknown_cycles == 0, "MOSI known in every transfer");

    // ---- result -------------------------------------------------------------
    if (failures == 0) begin
      $display("PASSED spi_flash_tb: %0d checks", checks);
      $finish;
    end else begin
      $display("FAILED spi_flash_tb: %0d of %0d checks", failures, checks);
      $fatal(1, "spi_flash_tb failed");
    end
  end

endmodule
