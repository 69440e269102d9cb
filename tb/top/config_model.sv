// ----------------------------------------------------------------------------
// config_model.sv  Assumed device configuration from the flash
// ----------------------------------------------------------------------------
// The start behaviour below is an assumption about the vendor's
// configuration and a bring-up item. The device loads the image at address 0
// at power-up. A PROGRAMN pulse loads from the boot address of the running
// image, and an image without a valid header there gives the golden image
// at 0. A testbench image is a header and a payload, not a bitstream.
`timescale 1ps/1ps

module config_model #(
  parameter real         PROGRAMN_MIN_PS = 110000.0,
  parameter int unsigned IMAGE_LIMIT     = 'h400000
) (
  input logic programn
);

  // ==========================================================================
  // Image header
  // ==========================================================================

  localparam logic [31:0] IMAGE_MAGIC    = 32'h534D5442;
  localparam int unsigned HEADER_BYTES   = 20;
  localparam int unsigned GOLDEN_ADDRESS = 'h000000;
  localparam int unsigned FLASH_BYTES    = 1 << 24;

  // The flash is reached by its instance name in the scope above.
  function automatic logic [31:0] flash_word(input int unsigned address);
    return {flash.read_byte(address), flash.read_byte(address + 1),
            flash.read_byte(address + 2), flash.read_byte(address + 3)};
  endfunction

  // Reflected CRC-32 (Ethernet, zlib), one table step a byte
  logic [31:0] crc_table [256];
  logic        crc_table_ready = 1'b0;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    if (!crc_table_ready) begin
      for (int i = 0; i < 256; i++) begin
        logic [31:0] entry = 32'(i);
        for (int k = 0; k < 8; k++)
          entry = entry[0] ? (entry >> 1) ^ 32'hEDB88320 : entry >> 1;
        crc_table[i] = entry;
      end
      crc_table_ready = 1'b1;
    end
    return (crc >> 8) ^ crc_table[crc[7:0] ^ value];
  endfunction

  // Covers the first 16 header bytes and the payload.
  function automatic logic [31:0] image_crc(input int unsigned address, input int unsigned length);
    logic [31:0] crc = 32'hFFFFFFFF;

    for (int unsigned i = 0; i < 16; i++)
      crc = crc32_byte(crc, flash.read_byte(address + i));
    for (int unsigned i = 0; i < length; i++)
      crc = crc32_byte(crc, flash.read_byte(address + HEADER_BYTES + i));
    return ~crc;
  endfunction

  function automatic logic image_valid(input int unsigned address);
    logic [31:0] kind         = flash_word(address + 4);
    logic [31:0] boot_address = flash_word(address + 8);
    logic [31:0] length       = flash_word(address + 12);

    if (address >= FLASH_BYTES || flash_word(address) != IMAGE_MAGIC)
      return 1'b0;
    if (kind > 1 || boot_address >= FLASH_BYTES)
      return 1'b0;
    if (length == 0 || length > IMAGE_LIMIT - HEADER_BYTES || address + HEADER_BYTES + length > FLASH_BYTES)
      return 1'b0;
    return image_crc(address, length) == flash_word(address + 16);
  endfunction

  // 0 golden, 1 updatable, -1 nothing loads
  function automatic int image_kind(input int unsigned address);
    return image_valid(address) ? int'(flash_word(address + 4)) : -1;
  endfunction

  function automatic int unsigned load_address(input int unsigned boot_address);
    return image_valid(boot_address) ? boot_address : GOLDEN_ADDRESS;
  endfunction

  function automatic int image_for_boot(input int unsigned boot_address);
    return image_kind(load_address(boot_address));
  endfunction

  task automatic write_image(input int unsigned address, input int unsigned kind,
                             input int unsigned boot_address, input int unsigned length);
    logic [31:0] fields [4];

    fields = '{IMAGE_MAGIC, kind, boot_address, length};
    for (int unsigned i = 0; i < 16; i++)
      flash.write_byte(address + i, fields[i / 4][31 - 8 * (i % 4) -: 8]);
    for (int unsigned i = 0; i < length; i++)
      flash.write_byte(address + HEADER_BYTES + i, 8'(i * 151 + kind * 89 + (address >> 16)));
    fields[0] = image_crc(address, length);
    for (int unsigned i = 0; i < 4; i++)
      flash.write_byte(address + 16 + i, fields[0][31 - 8 * i -: 8]);
  endtask

  // ==========================================================================
  // Starts
  // ==========================================================================

  event        reconfigure;
  int          running_image   = -1;
  int unsigned running_address = GOLDEN_ADDRESS;
  int unsigned boot_address    = GOLDEN_ADDRESS;
  int unsigned starts          = 0;
  int unsigned fallbacks       = 0;
  int unsigned failed_starts   = 0;
  int unsigned short_pulses    = 0;

  // A busy flash ignores the configuration reads, so nothing loads.
  task automatic start(input int unsigned from_address);
    starts++;
    boot_address = from_address;
    if (flash.busy()) begin
      running_image = -1;
      failed_starts++;
    end else begin
      running_address = load_address(from_address);
      running_image   = image_kind(running_address);
      fallbacks      += (running_address != from_address);
      failed_starts  += (running_image < 0);
    end
    -> reconfigure;
  endtask

  task automatic power_up();
    start(GOLDEN_ADDRESS);
  endtask

  // ---- PROGRAMN ---------------------------------------------------------------
  // Only a fall from a seen 1 counts, so the unknown or low pin before the
  // design leaves reset starts nothing. The load begins when the pin rises.
  logic    programn_last;
  logic    programn_low = 1'b0;
  realtime fall_time    = 0.0;

  initial
    programn_last = programn;

  always @(programn) begin
    if (programn === 1'b0 && programn_last === 1'b1) begin
      programn_low = 1'b1;
      fall_time    = $realtime;
    end else if (programn === 1'b1 && programn_low) begin
      programn_low = 1'b0;
      if ($realtime - fall_time < PROGRAMN_MIN_PS)
        short_pulses++;
      else if (running_image < 0)
        start(GOLDEN_ADDRESS);
      else
        start(flash_word(running_address + 8));
    end
    programn_last = programn;
  end

endmodule
