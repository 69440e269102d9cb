// ----------------------------------------------------------------------------
// tb_top.sv  Board-level testbench against model-generated cases
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_top #(
  parameter int LEASE_TICK_LOG2        = 16,
  parameter int DWELL                  = 8,
  parameter int TAP_STEP               = 16,
  parameter int INITIAL_TAP            = 24,
  parameter int HOLDOVER_WINDOW        = 256,
  parameter int HOLDOVER_EDGES_LOW     = 80,
  parameter int HOLDOVER_EDGES_HIGH    = 84,
  parameter int HOLDOVER_RELOCK_WAIT   = 128,
  parameter int HOLDOVER_LOCK_STEADY   = 64,
  parameter int HOLDOVER_PULL_IN_LIMIT = 256,
  parameter bit STORED_TAP_RETURN      = 1'b1,
  parameter int FLASH_TIMEOUT_SCALE    = 1024,
  parameter int HOLD_CYCLES            = 12_500,
  parameter realtime LINK_LEAD_PS      = 30.0e6,
  // bit of crossing stamp + 320 at timing_data in which the candidate SOF starts
  parameter int SOF_BIT_OFFSET         = 0
);
  import code_group_pkg::*;
  import ethernet_pkg::*;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam realtime SLOT_PS = 25000.0;
  localparam realtime BIT_PS  = 2500.0;
  localparam realtime OSC_PS  = 8000.0;
  // The links start LINK_LEAD_PS after the oscillator, so the flash unit has
  // loaded the network identity and the receiver takes frames from about
  // slot 0.
  localparam realtime T0      = 100000.0 + LINK_LEAD_PS;
  localparam int      TAIL    = 20;

  // serial lines: timing, seed, then hit link n lane m at 2 + 2n + m
  localparam int LINES  = 8;
  localparam int TIMING = 0;
  localparam int SEED   = 1;

  // A run without a case sends K28.5 on every line.
  localparam int IDLE_CROSSINGS = 1 << 30;

  // eye search and hold-over of the board, as tb_long sets them
  localparam bit PRODUCTION_PARAMETERS = DWELL == 128 && TAP_STEP == 8 && INITIAL_TAP == -1
                                         && HOLDOVER_WINDOW == 1024 && HOLDOVER_EDGES_LOW == 320
                                         && HOLDOVER_EDGES_HIGH == 336 && HOLDOVER_RELOCK_WAIT == 2048
                                         && HOLDOVER_LOCK_STEADY == 1024 && HOLDOVER_PULL_IN_LIMIT == 90500;

  // register access through the RGMII pins
  localparam realtime     HOST_START_PS   = T0 + 2.4e6;
  localparam realtime     RETRY_PS        = 10.0e6;
  localparam int          RETRIES         = 4;
  localparam realtime     REPLY_LIMIT_PS  = 100.0e6;
  localparam realtime     QUIET_PS        = 20.0e6;
  localparam realtime     RESET_HOLD_PS   = 1.0e6;
  localparam realtime     SETTLE_PS       = 2.0e6;
  localparam realtime     DRAIN_PS        = 40.0e6;
  localparam realtime     READOUT_TAIL_PS = 50.0e6;
  localparam realtime     POLL_PS         = 8000.0;
  localparam logic [31:0] OWN_IP          = 32'h0A00_0001;
  localparam logic [15:0] OWN_PORT        = 16'd50000;
  localparam logic [31:0] LOOPBACK_S1     = 32'h5A5A_0001;

  // The board's lease tick is shortened to 2^LEASE_TICK_LOG2 system cycles,
  // so a script millisecond is shortened by the same factor.
  localparam realtime SCRIPT_MS_PS = 1.0e9 * (2.0 ** (LEASE_TICK_LOG2 - 26));

  // ==========================================================================
  // Case
  // ==========================================================================

  string   case_dir;
  string   script_path;
  bit      idle_links;
  bit      loopback;
  int      crossings;
  real     hit_ppm [3];
  real     hit_offset_ps [3];
  int      seed_phase_bits;
  real     seed_skew_ps;
  real     bunch_data_delay_ps;
  real     bunch_return_shift_ps;
  real     rxc_ppm;
  int      last_slot;
  bit      production_case;
  int      first_lock [3];
  bit      first_lock_given;
  int      stored_lock_from;

  typedef struct {
    int    slot;
    string kind;
    string target;
    int    length;
  } case_event_t;

  typedef struct {
    int          slot;
    logic [63:0] bytes;
    bit          cut;
    bit          seen;
  } frame_t;

  typedef struct {
    logic [31:0] address;
    logic [31:0] value;
  } register_line_t;

  typedef struct {
    int    number;
    string words [$];
  } script_line_t;

  case_event_t    events [$];
  frame_t         expected [$];
  register_line_t register_lines [$];
  script_line_t   script [$];
  bytes_t         readout_expected [$];

  function automatic string trimmed(input string line);
    int last;
    last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r" || line[last] == " "))
      last--;
    return line.substr(0, last);
  endfunction

  // words of a line, without its comment
  function automatic void split(input string line, ref string words [$]);
    string word;
    words = {};
    word  = "";
    foreach (line[i]) begin
      if (line[i] == "#")
        break;
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic bit domain_known(input string name);
    return name inside {"engine", "bunch", "system", "link0", "link1", "link2", "rgmii"};
  endfunction

  task automatic read_config(input string path);
    int          fd, index, value, slot, length;
    real         ppm;
    string       line, key, word, kind, target;
    string       words [$];
    logic [31:0] address, data;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    crossings       = -1;
    seed_phase_bits = -1;
    seed_skew_ps    = 0.0;
    bunch_data_delay_ps = 0.0;
    bunch_return_shift_ps = 0.0;
    production_case  = 1'b0;
    first_lock_given = 1'b0;
    stored_lock_from = -1;
    for (int n = 0; n < 3; n++) begin
      hit_ppm[n]       = 0.0;
      hit_offset_ps[n] = 0.0;
    end

    while ($fgets(line, fd) != 0) begin
      line = trimmed(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", key));
      split(line, words);
      if (key == "crossings" && $sscanf(line, "%s %d", word, value) == 2)
        crossings = value;
      else if (key == "hit_ppm" && $sscanf(line, "%s %d %d", word, index, value) == 3
               && index >= 0 && index < 3)
        hit_ppm[index] = real'(value);
      else if (key == "hit_offset_ps" && $sscanf(line, "%s %d %d", word, index, value) == 3
               && index >= 0 && index < 3)
        hit_offset_ps[index] = real'(value);
      else if (key == "seed_phase_bits" && $sscanf(line, "%s %d", word, value) == 2
               && value >= 0 && value <= 9)
        seed_phase_bits = value;
      else if (key == "seed_skew_ps" && $sscanf(line, "%s %d", word, value) == 2
               && value >= -5000 && value <= 5000)
        seed_skew_ps = real'(value);
      else if (key == "bunch_data_delay_ps" && $sscanf(line, "%s %d", word, value) == 2
               && value >= 0 && value < 25000)
        bunch_data_delay_ps = real'(value);
      // the tap that both bunch lanes try first, as if configured with it
      else if (key == "bunch_stored_tap" && $sscanf(line, "%s %d", word, value) == 2
               && value >= 0 && value <= 127) begin
        dut.timing.timing_lane.stored_tap = 7'(value);
        dut.timing.seed_lane.stored_tap   = 7'(value);
      end
      else if (key == "rxc_ppm" && words.size() == 2 && $sscanf(words[1], "%f", ppm) == 1
               && ppm >= -100.0 && ppm <= 100.0)
        rxc_ppm = ppm;
      else if (key == "register" && words.size() == 3 && parse_number(words[1], address)
               && parse_number(words[2], data))
        register_lines.push_back('{address: address, value: data});
      else if (key == "host" && words.size() == 2)
        script_path = {case_dir, "/", words[1]};
      else if (key == "bunch_relock_ps" && $sscanf(line, "%s %d", word, value) == 2 && value > 0)
        bunch_relock_ps = value;
      else if (key == "bunch_return_shift_ps" && $sscanf(line, "%s %d", word, value) == 2
               && value > -12500 && value < 12500)
        bunch_return_shift_ps = real'(value);
      else if (key == "parameters" && words.size() == 2 && words[1] == "production")
        production_case = 1'b1;
      else if (key == "timing_first_lock" && words.size() == 4
               && $sscanf(line, "%s %d %d %d", word, first_lock[0], first_lock[1], first_lock[2]) == 4)
        first_lock_given = 1'b1;
      else if (key == "bunch_stored_lock" && $sscanf(line, "%s %d", word, value) == 2 && value >= 0)
        stored_lock_from = value;
      else if (key == "sample_window_ps" && $sscanf(line, "%s %s %d", word, target, value) == 3
               && target inside {"timing", "seed"} && value > 0 && value < 2500) begin
        if (target == "timing")
          dut.timing.timing_lane.input_ddr.sample_window_ps = value;
        else
          dut.timing.seed_lane.input_ddr.sample_window_ps = value;
      end
      else if (key == "event" && $sscanf(line, "%s %d %s %s %d", word, slot, kind, target, length) == 5
               && ((kind == "mute" && target inside {"timing", "seed", "link0", "link1", "link2"})
                   || (kind == "stop" && target inside {"bunch", "link0", "link1", "link2"})))
        events.push_back('{slot: slot, kind: kind, target: target, length: length});
      else if (key == "event" && $sscanf(line, "%s %d %s %s %d", word, slot, kind, target, length) == 5
               && kind == "drop" && target == "reference" && length > 0)
        events.push_back('{slot: slot, kind: kind, target: target, length: length});
      else if (key == "event" && $sscanf(line, "%s %d %s %s", word, slot, kind, target) == 4
               && kind == "reset" && domain_known(target))
        events.push_back('{slot: slot, kind: kind, target: target, length: 4});
      else
        $fatal(1, "%s: line not understood: %s", path, line);
    end
    $fclose(fd);

    if (crossings <= 0 || seed_phase_bits < 0)
      $fatal(1, "%s: crossings or seed_phase_bits missing", path);
    if (production_case && !PRODUCTION_PARAMETERS)
      $fatal(1, "%s: the case needs the production eye search and hold-over, this build has DWELL %0d, TAP_STEP %0d, INITIAL_TAP %0d, HOLDOVER_WINDOW %0d",
             path, DWELL, TAP_STEP, INITIAL_TAP, HOLDOVER_WINDOW);
  endtask

  // A line ending in "cut" expects the frame to start in its slot and to
  // stop before its EOF, with the characters sent until then as listed.
  task automatic read_expected(input string path);
    int          fd, slot;
    int          b [8];
    string       line;
    string       words [$];
    logic [63:0] bytes;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    while ($fgets(line, fd) != 0) begin
      line = trimmed(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      split(line, words);
      if ($sscanf(line, "%d %h %h %h %h %h %h %h %h", slot, b[0], b[1], b[2], b[3], b[4], b[5],
                  b[6], b[7]) != 9 || !(words.size() == 9 || (words.size() == 10 && words[9] == "cut")))
        $fatal(1, "%s: line not understood: %s", path, line);
      for (int i = 0; i < 8; i++)
        bytes[63 - 8*i -: 8] = 8'(b[i]);
      expected.push_back('{slot: slot, bytes: bytes, cut: words.size() == 10, seen: 1'b0});
    end
    $fclose(fd);
  endtask

  // A missing readout.exp expects no readout frame.
  task automatic read_readout(input string path);
    int     fd;
    string  line;
    string  words [$];
    bytes_t data;
    bit     half;

    fd = $fopen(path, "r");
    if (fd == 0)
      return;
    while ($fgets(line, fd) != 0) begin
      split(line, words);
      if (words.size() == 0)
        continue;
      if (words.size() != 1 || !parse_hex(words[0], data, half) || half)
        $fatal(1, "%s: line not understood: %s", path, trimmed(line));
      readout_expected.push_back(data);
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Host script
  // ==========================================================================

  function automatic bit parse_ip(input string text, output logic [31:0] ip);
    int part [4];
    int dots;

    ip   = '0;
    dots = 0;
    foreach (text[i])
      if (text[i] == ".")
        dots++;
    if (dots != 3 || $sscanf(text, "%d.%d.%d.%d", part[0], part[1], part[2], part[3]) != 4)
      return 1'b0;
    foreach (part[i]) begin
      if (part[i] < 0 || part[i] > 255)
        return 1'b0;
      ip = {ip[23:0], 8'(part[i])};
    end
    return 1'b1;
  endfunction

  function automatic bit session_token(input string text);
    logic [31:0] index;
    return text.len() > 1 && text[0] == "S" && parse_number(text.substr(1, text.len() - 1), index);
  endfunction

  // words from first up to the end, or count words
  function automatic bit numbers(input string words [$], input int first, input int count = -1);
    logic [31:0] value;
    for (int i = first; i < words.size() && (count < 0 || i < first + count); i++)
      if (!parse_number(words[i], value))
        return 1'b0;
    return 1'b1;
  endfunction

  // Every line is checked before the run starts, so a bad script never
  // passes for lack of a step.
  task automatic read_script(input string path);
    int          fd, number, arguments;
    string       line, verb;
    string       words [$];
    bit          declared [string];
    bit          good;
    logic [31:0] ip;
    bytes_t      data;
    bit          half;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    number = 0;
    while ($fgets(line, fd) != 0) begin
      number++;
      split(line, words);
      if (words.size() == 0)
        continue;
      verb      = words[0];
      arguments = words.size() - 1;

      case (verb)
        "host": begin
          good = arguments == 3 && parse_ip(words[2], ip) && numbers(words, 3);
          if (good)
            declared[words[1]] = 1'b1;
        end
        "send":
          good = arguments >= 4 && declared.exists(words[1]) && session_token(words[4])
                 && numbers(words, 3, 1) && numbers(words, 5)
                 && ((words[2] == "read" && arguments == 6)
                     || (words[2] inside {"write", "table"} && arguments >= 5)
                     || (words[2] == "reset" && arguments == 5)
                     || (words[2] == "query" && arguments == 4));
        "expect":
          good = arguments >= 6 && declared.exists(words[1]) && opcode_of(words[2]) >= 0
                 && status_of(words[3]) >= 0 && numbers(words, 4, 1) && session_token(words[5])
                 && session_token(words[6]) && numbers(words, 7);
        "quiet", "reset":
          good = arguments == 0;
        "cycles", "wait", "at":
          good = arguments == 1 && numbers(words, 1);
        "hold", "release":
          good = arguments == 1 && domain_known(words[1]);
        "frame", "frame_badfcs", "expect_frame":
          good = arguments == 1 && parse_hex(words[1], data, half) && !half;
        "frame_raw":
          good = arguments == 1 && parse_hex(words[1], data, half);
        default:
          good = flash_line_known(words);
      endcase
      if (!good)
        $fatal(1, "%s:%0d: line not understood: %s", path, number, trimmed(line));
      if (script.size() != 0 && script[script.size() - 1].words[0] == "expect_reboot")
        $fatal(1, "%s:%0d: a line after expect_reboot", path, number);

      if (verb == "quiet_start") begin
        if (script.size() != 0 && !(script.size() == 1 && script[0].words[0] == "board"))
          $fatal(1, "%s:%0d: quiet_start after the first line", path, number);
        quiet_start = 1'b1;
      end

      // A board line at the top gives the address of the session query.
      if (verb == "board" && script.size() == 0) begin
        void'(parse_mac(words[1], board_mac));
        void'(parse_ip(words[2], board_ip));
      end
      script.push_back('{number: number, words: words});
    end
    $fclose(fd);
    if (script.size() == 0)
      $fatal(1, "%s: no steps", path);
  endtask

  // ==========================================================================
  // Device
  // ==========================================================================

  logic       osc_125 = 1'b0;
  wire        bunch_clk;
  wire        seed_clk;
  wire  [2:0] hit_clk;
  wire  [LINES-1:0] line_out;
  logic       cand_clk, cand_data;
  logic       rgmii_rxc, rgmii_rx_ctl;
  logic [3:0] rgmii_rxd;
  logic       rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  logic [3:0] rgmii_txd, led;
  wire        mdio;
  wire        flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n, program_n;

  assign mdio = 1'bz;

  smt_top #(
    .DWELL                  (DWELL),
    .TAP_STEP               (TAP_STEP),
    .INITIAL_TAP            (INITIAL_TAP),
    .LEASE_TICK_LOG2        (LEASE_TICK_LOG2),
    .HOLDOVER_WINDOW        (HOLDOVER_WINDOW),
    .HOLDOVER_EDGES_LOW     (HOLDOVER_EDGES_LOW),
    .HOLDOVER_EDGES_HIGH    (HOLDOVER_EDGES_HIGH),
    .HOLDOVER_RELOCK_WAIT   (HOLDOVER_RELOCK_WAIT),
    .HOLDOVER_LOCK_STEADY   (HOLDOVER_LOCK_STEADY),
    .HOLDOVER_PULL_IN_LIMIT (HOLDOVER_PULL_IN_LIMIT),
    .FLASH_TIMEOUT_SCALE    (FLASH_TIMEOUT_SCALE),
    .HOLD_CYCLES            (HOLD_CYCLES)
  ) dut (
    .osc_125      (osc_125),
    .bunch_clk    (bunch_clk),
    .timing_data  (line_out[TIMING]),
    .seed_clk     (seed_clk),
    .seed_data    (line_out[SEED]),
    .cand_clk     (cand_clk),
    .cand_data    (cand_data),
    .hit_clk      (hit_clk),
    .hit_data     (line_out[7:2]),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n),
    .program_n    (program_n),
    .led          (led)
  );

  // ==========================================================================
  // Edge clock starts
  // ==========================================================================

  // The pins of the clock and DDR cells are watched, so a wrong connection
  // in the RTL is caught as well as a wrong sequence.
  edge_start_check #(.NAME ("bunch edge clock"), .CELLS (5)) bunch_start (
    .stop          (dut.clocks.bunch_edge_sync.STOP),
    .divider_reset (dut.clocks.bunch_divider.RST),
    .cell_reset    ({dut.timing.transmitter.clock_ddr.RST,
                     dut.timing.transmitter.data_ddr.RST,
                     dut.timing.seed_clock_sample.RST,
                     dut.timing.seed_lane.input_ddr.RST,
                     dut.timing.timing_lane.input_ddr.RST})
  );

  edge_start_check #(.NAME ("hit edge clock 0"), .CELLS (2)) link0_start (
    .stop          (dut.clocks.hit0_edge_sync.STOP),
    .divider_reset (dut.clocks.hit0_divider.RST),
    .cell_reset    ({dut.link[0].receiver.lanes[1].receiver.input_ddr.RST,
                     dut.link[0].receiver.lanes[0].receiver.input_ddr.RST})
  );

  edge_start_check #(.NAME ("hit edge clock 1"), .CELLS (2)) link1_start (
    .stop          (dut.clocks.hit1_edge_sync.STOP),
    .divider_reset (dut.clocks.hit1_divider.RST),
    .cell_reset    ({dut.link[1].receiver.lanes[1].receiver.input_ddr.RST,
                     dut.link[1].receiver.lanes[0].receiver.input_ddr.RST})
  );

  edge_start_check #(.NAME ("hit edge clock 2"), .CELLS (2)) link2_start (
    .stop          (dut.clocks.hit2_edge_sync.STOP),
    .divider_reset (dut.clocks.hit2_divider.RST),
    .cell_reset    ({dut.link[2].receiver.lanes[1].receiver.input_ddr.RST,
                     dut.link[2].receiver.lanes[0].receiver.input_ddr.RST})
  );

  // With +rgmii_loopback the host's own frames stand in for the board's,
  // which checks the frame checkers without a network unit.
  wire       monitor_txc    = loopback ? rgmii_rxc : rgmii_txc;
  wire [3:0] monitor_txd    = loopback ? rgmii_rxd : rgmii_txd;
  wire       monitor_tx_ctl = loopback ? rgmii_rx_ctl : rgmii_tx_ctl;
  wire       monitor_reset  = loopback ? 1'b0 : dut.clocks.system_rst;

  rgmii_host host (
    .rxc      (rgmii_rxc),
    .rxd      (rgmii_rxd),
    .rx_ctl   (rgmii_rx_ctl),
    .txc      (monitor_txc),
    .txd      (monitor_txd),
    .tx_ctl   (monitor_tx_ctl),
    .tx_reset (monitor_reset)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  always #(OSC_PS / 2) osc_125 = !osc_125;

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  bunch_clock_driver #(.PERIOD_PS (SLOT_PS)) bunch_source (.clk (bunch_clk));

  link_driver #(.LANES (1), .CLOCKED (1'b0)) timing_link (.clk (), .data (line_out[TIMING]));
  link_driver #(.LANES (1)) seed_link (.clk (seed_clk), .data (line_out[SEED]));
  link_driver #(.LANES (2)) hit_link0 (.clk (hit_clk[0]), .data (line_out[3:2]));
  link_driver #(.LANES (2)) hit_link1 (.clk (hit_clk[1]), .data (line_out[5:4]));
  link_driver #(.LANES (2)) hit_link2 (.clk (hit_clk[2]), .data (line_out[7:6]));

  bit links_started = 1'b0;

  task automatic load_links();
    timing_link.load(0, {case_dir, "/timing.sym"}, crossings);
    seed_link.load(0, {case_dir, "/seed.sym"}, crossings);
    hit_link0.load(0, {case_dir, "/hit0_lane0.sym"}, crossings);
    hit_link0.load(1, {case_dir, "/hit0_lane1.sym"}, crossings);
    hit_link1.load(0, {case_dir, "/hit1_lane0.sym"}, crossings);
    hit_link1.load(1, {case_dir, "/hit1_lane1.sym"}, crossings);
    hit_link2.load(0, {case_dir, "/hit2_lane0.sym"}, crossings);
    hit_link2.load(1, {case_dir, "/hit2_lane1.sym"}, crossings);
  endtask

  function automatic void add_link_event(input case_event_t item);
    case ({item.kind, " ", item.target})
      "mute timing": timing_link.mute(item.slot, item.length);
      "mute seed":   seed_link.mute(item.slot, item.length);
      "mute link0":  hit_link0.mute(item.slot, item.length);
      "mute link1":  hit_link1.mute(item.slot, item.length);
      "mute link2":  hit_link2.mute(item.slot, item.length);
      "stop link0":  hit_link0.stop(item.slot, item.length);
      "stop link1":  hit_link1.stop(item.slot, item.length);
      "stop link2":  hit_link2.stop(item.slot, item.length);
      "stop bunch": begin
        bunch_source.stop(item.slot, item.length);
        bunch_stopped = 1'b1;
      end
      default:       ;
    endcase
  endfunction

  function automatic realtime hit_bit_ps(input int link);
    return BIT_PS * (1.0 - hit_ppm[link] * 1.0e-6);
  endfunction

  function automatic void start_links();
    realtime seed_start;

    seed_start = T0 + bunch_data_delay_ps + real'(seed_phase_bits) * BIT_PS + seed_skew_ps;
    bunch_source.shift_returns(bunch_return_shift_ps);
    bunch_source.start(T0, last_slot);
    timing_link.start(T0 + bunch_data_delay_ps, BIT_PS, crossings);
    seed_link.start(seed_start, BIT_PS, crossings);
    hit_link0.start(T0 + hit_offset_ps[0], hit_bit_ps(0), crossings);
    hit_link1.start(T0 + hit_offset_ps[1], hit_bit_ps(1), crossings);
    hit_link2.start(T0 + hit_offset_ps[2], hit_bit_ps(2), crossings);
    links_started = 1'b1;
  endfunction

  // Resets go through the request nets of the reset synchronizers, which no
  // port of the board reaches.
  task automatic force_reset(input string target);
    case (target)
      "engine": force dut.clocks.engine_reset_in = 1'b1;
      "bunch":  force dut.clocks.bunch_reset_in = 1'b1;
      "system": force dut.clocks.system_reset_in = 1'b1;
      "link0":  force dut.clocks.hit_reset_in[0] = 1'b1;
      "link1":  force dut.clocks.hit_reset_in[1] = 1'b1;
      "link2":  force dut.clocks.hit_reset_in[2] = 1'b1;
      "rgmii":  force dut.clocks.rgmii_reset_in = 1'b1;
      default:  $fatal(1, "reset of unknown domain %s", target);
    endcase
  endtask

  task automatic release_reset(input string target);
    case (target)
      "engine": release dut.clocks.engine_reset_in;
      "bunch":  release dut.clocks.bunch_reset_in;
      "system": release dut.clocks.system_reset_in;
      "link0":  release dut.clocks.hit_reset_in[0];
      "link1":  release dut.clocks.hit_reset_in[1];
      "link2":  release dut.clocks.hit_reset_in[2];
      "rgmii":  release dut.clocks.rgmii_reset_in;
      default:  ;
    endcase
    if (target == "system")
      board_defaults();
  endtask

  // The lock output of the local reference PLL model falls while its loop
  // runs on, which is how a lock glitch looks to the board.
  task automatic drop_reference(input case_event_t item);
    wait_until(T0 + real'(item.slot) * SLOT_PS);
    dut.clocks.local_pll.lock_drop = 1'b1;
    wait_until(T0 + real'(item.slot + item.length) * SLOT_PS);
    dut.clocks.local_pll.lock_drop = 1'b0;
  endtask

  // The slow pull-in of a case applies from its bunch clock stop on, so the
  // switch from the local reference to the first bunch clock after the
  // oscillator has started keeps the ordinary pull-in.
  int bunch_relock_ps = 0;
  bit bunch_stopped   = 1'b0;

  task automatic slow_bunch_relock(input case_event_t item);
    wait_until(T0 + real'(item.slot) * SLOT_PS);
    dut.clocks.bunch_pll.relock_delay_ps = bunch_relock_ps;
  endtask

  task automatic apply_reset(input case_event_t item);
    wait_until(T0 + real'(item.slot) * SLOT_PS);
    force_reset(item.target);
    wait_until(T0 + real'(item.slot + item.length) * SLOT_PS);
    release_reset(item.target);
  endtask

  // ==========================================================================
  // Reset requests of the registers
  // ==========================================================================

  // A write of RESET_CONTROL reaches the request flops through the RGMII
  // receiver and register access, so each change is noted in fractional
  // slots for the cases that time a reset from the host.
  function automatic void note_request(input string domain, input logic level);
    string change;
    change = level ? "set" : "cleared";
    $display("NOTE slot %0.2f: %s reset request %s", ($realtime - T0) / SLOT_PS, domain, change);
  endfunction

  always @(dut.engine_reset_request)
    if ($realtime > T0)
      note_request("engine", dut.engine_reset_request);

  always @(dut.bunch_reset_request)
    if ($realtime > T0)
      note_request("bunch gearing", dut.bunch_reset_request);

  // ==========================================================================
  // Candidate link at the pins
  // ==========================================================================

  // Passed counts the expected frames received exactly: candidates 320
  // crossings after a seed SOF at the expected bit offset, readout frames,
  // responses and other frames of the host. Failed counts every frame
  // missing, different, early, late, extra or broken, every SOF outside its
  // bit, and every failed script step.
  int passed = 0;
  int failed = 0;
  int seed_sof [int];

  function automatic void check_frame(input int slot, input logic [63:0] bytes);
    int match;

    if (!seed_sof.exists(slot - 320)) begin
      $display("FAIL frame in slot %0d: no seed SOF in slot %0d", slot, slot - 320);
      failed++;
      return;
    end

    match = -1;
    foreach (expected[i])
      if (expected[i].slot == slot && !expected[i].seen)
        match = i;
    if (match < 0) begin
      $display("FAIL extra, early or late frame in slot %0d: %016h", slot, bytes);
      failed++;
      return;
    end

    expected[match].seen = 1'b1;
    if (expected[match].cut) begin
      $display("FAIL frame in slot %0d sent complete, expected cut: %016h", slot, bytes);
      failed++;
    end else if (expected[match].bytes !== bytes) begin
      $display("FAIL frame in slot %0d: %016h, expected %016h", slot, bytes, expected[match].bytes);
      failed++;
    end else begin
      passed++;
    end
  endfunction

  // CRC-16 of the link frames, polynomial 0x1021 from 0xFFFF, MSB first
  function automatic logic [15:0] frame_crc(input logic [63:0] bytes);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 63; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ bytes[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  // A reset can stop a frame on the wire, so a frame that a K28.5 or a held
  // line ends before its EOF passes against a cut entry of its slot, with
  // every character sent until then as expected.
  function automatic void check_cut(input int slot, input logic [63:0] bytes, input logic [15:0] check,
                                    input int count, input string cause);
    int          match;
    logic [63:0] data_mask;
    logic [15:0] check_mask;

    match = -1;
    foreach (expected[i])
      if (expected[i].slot == slot && expected[i].cut && !expected[i].seen)
        match = i;
    if (match < 0 || !seed_sof.exists(slot - 320)) begin
      $display("FAIL frame from slot %0d broken by %s", slot, cause);
      failed++;
      return;
    end

    expected[match].seen = 1'b1;
    data_mask  = (count >= 8) ? '1 : ~({64{1'b1}} >> (8 * count));
    check_mask = (count >= 10) ? 16'hFFFF : (count == 9) ? 16'hFF00 : 16'h0000;
    if ((bytes & data_mask) !== (expected[match].bytes & data_mask)
        || (check & check_mask) !== (frame_crc(expected[match].bytes) & check_mask)) begin
      $display("FAIL frame from slot %0d cut after %0d characters: %016h, expected %016h", slot, count,
               bytes & data_mask, expected[match].bytes & data_mask);
      failed++;
    end else begin
      $display("NOTE frame from slot %0d cut by %s after %0d characters", slot, cause, count);
      passed++;
    end
  endfunction

  // start of crossing n at the timing_data pin
  function automatic realtime timing_boundary(input int n);
    return timing_link.start_ps + real'(10 * n) * timing_link.bit_ps;
  endfunction

  function automatic realtime magnitude(input realtime value);
    return (value < 0.0) ? -value : value;
  endfunction

  // The SOF belongs to the seed whose crossing stamp + 320 starts nearest
  // to it at timing_data. Its crossing is returned, or the crossing it
  // starts in when no seed is that near.
  function automatic int sof_crossing(input realtime start);
    int          nearest, stamp;
    realtime     offset, low, high;
    bit          found;
    logic [22:0] eye;
    string       stale;

    nearest = int'($floor((start - timing_link.start_ps) / SLOT_PS + 0.5));
    found   = 1'b0;
    for (int n = nearest - 1; n <= nearest + 1; n++)
      if (seed_sof.exists(n - 320) && (!found || magnitude(start - timing_boundary(n)) < magnitude(offset))) begin
        found  = 1'b1;
        stamp  = n - 320;
        offset = start - timing_boundary(n);
      end
    if (!found)
      return int'($floor((start - timing_link.start_ps) / SLOT_PS));

    // Both ends of the bit are accepted. A SOF starts exactly on a bit edge
    // of the timing link only where the two bit grids coincide, and there
    // the bit it starts in is not defined.
    low  = real'(SOF_BIT_OFFSET) * BIT_PS;
    high = low + BIT_PS;
    eye   = dut.timing.timing_lane.eye;
    stale = eye[21] ? ", stale" : "";
    $display("NOTE %s: SOF %0.0f ps after the start of crossing %0d (stamp %0d + 320) at timing_data, timing tap %0d (eye %0d to %0d%s), seed tap %0d",
             slot_now(), offset, stamp + 320, stamp, eye[6:0], eye[13:7], eye[20:14], stale, dut.timing.seed_tap);
    if (offset < low || offset > high) begin
      $display("FAIL candidate SOF of seed stamp %0d starts %0.0f ps after the start of crossing %0d at timing_data, expected %0.0f to %0.0f ps",
               stamp, offset, stamp + 320, low, high);
      failed++;
    end
    return stamp + 320;
  endfunction

  // ==========================================================================
  // Candidate receiver
  // ==========================================================================

  // Bits are taken on both edges of cand_clk, which change at the bit
  // boundaries of cand_data, and characters are aligned on every comma as
  // at the far end. A frame is SOF, eight data characters, their CRC and
  // EOF, and any other length breaks it.
  localparam int HISTORY = 3;

  typedef struct {
    logic [9:0] symbol;
    realtime    start;
  } character_t;

  logic [9:0]  cand_window;
  realtime     cand_window_time [10];
  int          cand_count   = 0;
  bit          cand_aligned = 1'b0;
  character_t  cand_history [$];
  int          cand_trace   = 0;

  logic [63:0] frame_bytes;
  logic [15:0] frame_check;
  int          in_frame   = -1;
  int          frame_slot;
  logic        synced     = 1'b0;
  logic        positive   = 1'b0;

  function automatic string symbol_text(input logic [9:0] symbol, input int first = 0, input int last = 9);
    string text;
    code_t code;

    text = "";
    for (int j = first; j <= last; j++)
      text = {text, symbol[j] ? "1" : "0"};
    if (first != 0 || last != 9)
      return text;
    code = decode(symbol);
    if (!code.valid)
      return {text, " (code violation)"};
    return {text, $sformatf(" (%s%0d.%0d)", code.k ? "K" : "D", code.data[4:0], code.data[7:5])};
  endfunction

  // A move of the character boundaries is shown as the far end sees it:
  // the last characters on the old boundaries, the bits sent between the
  // last old boundary and the comma, and the first characters on the new
  // boundaries.
  function automatic void note_realignment();
    string short_bits;

    if (cand_count >= 7)
      short_bits = symbol_text(cand_window, 10 - cand_count, 2);
    else
      short_bits = symbol_text(cand_history[cand_history.size() - 1].symbol, 0, cand_count + 2);
    $display("NOTE %s: candidate character boundaries moved, %0d bits %s sent before a comma at the new boundaries",
             slot_now(), short_bits.len(), short_bits);
    foreach (cand_history[i])
      $display("NOTE   old boundaries at %0.0f ps: %s", cand_history[i].start, symbol_text(cand_history[i].symbol));
    cand_trace = 2;
  endfunction

  function automatic void take_candidate_character(input logic [9:0] symbol, input realtime start);
    code_t code;
    logic  positive_after;

    cand_history.push_back('{symbol: symbol, start: start});
    if (cand_history.size() > HISTORY)
      void'(cand_history.pop_front());
    if (cand_trace > 0) begin
      $display("NOTE   new boundaries at %0.0f ps: %s", start, symbol_text(symbol));
      cand_trace--;
    end

    code = decode(symbol);
    if (code.valid && code.k && code.data == 8'hBC && !synced) begin
      synced   = 1'b1;
      positive = symbol == 10'h17c;
      return;
    end
    if (!synced)
      return;
    if (disparity_error(symbol, positive, positive_after) || !code.valid) begin
      if (in_frame >= 0)
        check_cut(frame_slot, frame_bytes, frame_check, in_frame, $sformatf("symbol %03h", symbol));
      in_frame = -1;
      synced   = 1'b0;
      return;
    end
    positive = positive_after;

    if (code.k && code.data == 8'hFB) begin
      if (in_frame >= 0) begin
        $display("FAIL frame from slot %0d cut by a new SOF", frame_slot);
        failed++;
      end
      in_frame   = 0;
      frame_slot = sof_crossing(start);
    end else if (in_frame >= 0 && in_frame < 8 && !code.k) begin
      frame_bytes[63 - 8*in_frame -: 8] = code.data;
      in_frame++;
    end else if (in_frame >= 8 && in_frame < 10 && !code.k) begin
      frame_check[15 - 8*(in_frame - 8) -: 8] = code.data;
      in_frame++;
    end else if (in_frame == 10 && code.k && code.data == 8'hFD) begin
      if (frame_check !== frame_crc(frame_bytes)) begin
        $display("FAIL frame in slot %0d: %016h with CRC %04h, expected %04h", frame_slot, frame_bytes,
                 frame_check, frame_crc(frame_bytes));
        failed++;
      end else begin
        check_frame(frame_slot, frame_bytes);
      end
      in_frame = -1;
    end else if (in_frame >= 0 && code.k && code.data == 8'hBC) begin
      check_cut(frame_slot, frame_bytes, frame_check, in_frame, "Kbc");
      in_frame = -1;
    end else if (in_frame >= 0) begin
      $display("FAIL frame from slot %0d broken by %s%02h", frame_slot, code.k ? "K" : "D", code.data);
      failed++;
      in_frame = -1;
    end
  endfunction

  function automatic void take_candidate_bit(input logic value, input realtime start);
    cand_window = {value, cand_window[9:1]};
    for (int j = 0; j < 9; j++)
      cand_window_time[j] = cand_window_time[j + 1];
    cand_window_time[9] = start;
    if (cand_aligned)
      cand_count++;

    // comma in bits a to f of a character that started six bits ago
    if (cand_window[9:3] inside {7'b1111100, 7'b0000011}) begin
      if (cand_aligned && cand_count != 7) begin
        note_realignment();
        if (in_frame >= 0) begin
          check_cut(frame_slot, frame_bytes, frame_check, in_frame, "a comma off its character boundaries");
          in_frame = -1;
        end
      end
      cand_aligned = 1'b1;
      cand_count   = 7;
    end

    if (cand_aligned && cand_count == 10) begin
      take_candidate_character(cand_window, cand_window_time[0]);
      cand_count = 0;
    end
  endfunction

  always @(cand_clk) begin
    realtime edge_time;
    edge_time = $realtime;
    #(BIT_PS / 2.0);
    take_candidate_bit(cand_data, edge_time);
  end

  // ==========================================================================
  // Stopped hit links
  // ==========================================================================

  // A link whose forwarded clock stopped must come back on the trial of its
  // stored tap, because the eye of the testbench lines never moves. A coarse
  // scan of either lane before the link is aligned again fails the case. The
  // long runs turn this off, because their lines carry noise at the return.
  for (genvar n = 0; n < 3; n++) begin : stop_return
    bit watching = 1'b0;
    int scans    = 0;

    always @(posedge dut.hit_gear_clk[n])
      if (watching && (dut.link[n].receiver.lanes[0].receiver.state.name() == "COARSE_START"
                       || dut.link[n].receiver.lanes[1].receiver.state.name() == "COARSE_START"))
        scans++;

    task automatic follow(input int first, input int length);
      wait_until(T0 + real'(first) * SLOT_PS);
      watching = 1'b1;
      scans    = 0;
      wait (dut.link_aligned[n] === 1'b0);
      wait (dut.link_aligned[n] === 1'b1);
      watching = 1'b0;
      $display("NOTE %s: hit link %0d aligned %0.1f us after its clock returned", slot_now(), n,
               ($realtime - T0 - real'(first + length) * SLOT_PS) / 1.0e6);
      if (STORED_TAP_RETURN && scans != 0) begin
        $display("FAIL %s: hit link %0d scanned after its clock stop", slot_now(), n);
        failed++;
      end
    endtask

    initial begin
      wait (links_started);
      foreach (events[i])
        if (events[i].kind == "stop" && events[i].target == $sformatf("link%0d", n))
          follow(events[i].slot, events[i].length);
    end
  end

  // ==========================================================================
  // Bunch lane locks
  // ==========================================================================

  // Lane 0 is the timing lane and lane 1 the seed lane. The trials since a
  // lane last left START are kept, so that each lock shows how it was
  // reached, including any trial above the stored tap that the launch
  // depends on. From the slot of bunch_stored_lock on, both lanes must lock
  // on their stored taps, and a coarse scan of either fails the case.
  typedef struct {
    string       state;
    int          tap;
    bit          passed;
    bit          lock;
    logic [22:0] eye;
  } lane_view_t;

  int    lane_locks [2]  = '{0, 0};
  string lane_trials [2] = '{"", ""};
  bit    first_lock_seen = 1'b0;

  function automatic string bunch_lane_name(input int lane);
    return (lane == 0) ? "timing" : "seed";
  endfunction

  function automatic lane_view_t bunch_lane_view(input int lane);
    lane_view_t view;
    if (lane == 0) begin
      view.state  = dut.timing.timing_lane.state.name();
      view.tap    = int'(dut.timing.timing_lane.tap);
      view.passed = dut.timing.timing_lane.trial_passed;
      view.lock   = dut.timing.timing_lane.lock_event;
      view.eye    = dut.timing.timing_lane.eye;
    end else begin
      view.state  = dut.timing.seed_lane.state.name();
      view.tap    = int'(dut.timing.seed_lane.tap);
      view.passed = dut.timing.seed_lane.trial_passed;
      view.lock   = dut.timing.seed_lane.lock_event;
      view.eye    = dut.timing.seed_lane.eye;
    end
    return view;
  endfunction

  function automatic bit stored_watch();
    return stored_lock_from >= 0 && links_started && $realtime >= T0 + real'(stored_lock_from) * SLOT_PS;
  endfunction

  // The eye of the first lock of the timing lane, which must come from a
  // full search since its edges are compared.
  function automatic void check_first_lock(input lane_view_t view);
    string stale;

    first_lock_seen = 1'b1;
    stale = view.eye[21] ? " (stale)" : "";
    if (view.eye[21] || view.tap != first_lock[0] || int'(view.eye[13:7]) != first_lock[1]
        || int'(view.eye[20:14]) != first_lock[2]) begin
      $display("FAIL %s: first lock of the timing lane on tap %0d, eye %0d to %0d%s, expected a full search to tap %0d, eye %0d to %0d",
               slot_now(), view.tap, view.eye[13:7], view.eye[20:14], stale, first_lock[0], first_lock[1],
               first_lock[2]);
      failed++;
    end
  endfunction

  function automatic void note_bunch_lock(input int lane, input lane_view_t view);
    if (!view.eye[21])
      $display("NOTE %s: %s lane locked on tap %0d after a full search, eye %0d to %0d", slot_now(),
               bunch_lane_name(lane), view.tap, view.eye[13:7], view.eye[20:14]);
    else
      $display("NOTE %s: %s lane locked on its stored tap %0d, trials%s", slot_now(), bunch_lane_name(lane),
               view.tap, lane_trials[lane]);
  endfunction

  function automatic void watch_bunch_lane(input int lane, input lane_view_t view);
    case (view.state)
      "START":
        lane_trials[lane] = "";
      "COARSE_START":
        if (stored_watch()) begin
          $display("FAIL %s: %s lane started a coarse scan after slot %0d", slot_now(), bunch_lane_name(lane),
                   stored_lock_from);
          failed++;
        end
      "TRIAL_END":
        lane_trials[lane] = {lane_trials[lane], $sformatf(" %0d%s", view.tap, view.passed ? "+" : "-")};
      default: ;
    endcase

    if (!view.lock)
      return;
    if (first_lock_given || stored_lock_from >= 0)
      note_bunch_lock(lane, view);
    if (lane == 0 && first_lock_given && !first_lock_seen)
      check_first_lock(view);
    if (stored_watch()) begin
      lane_locks[lane]++;
      if (!view.eye[21]) begin
        $display("FAIL %s: %s lane locked after a full search, expected its stored tap", slot_now(),
                 bunch_lane_name(lane));
        failed++;
      end
    end
  endfunction

  always @(posedge dut.bunch_gear_clk)
    for (int lane = 0; lane < 2; lane++)
      watch_bunch_lane(lane, bunch_lane_view(lane));

  function automatic void finish_bunch_lanes();
    if (first_lock_given && !first_lock_seen) begin
      $display("FAIL the timing lane never locked");
      failed++;
    end
    for (int lane = 0; lane < 2 && stored_lock_from >= 0; lane++)
      if (lane_locks[lane] == 0) begin
        $display("FAIL the %s lane did not lock after slot %0d", bunch_lane_name(lane), stored_lock_from);
        failed++;
      end
  endfunction

  // ==========================================================================
  // RGMII frames from the board
  // ==========================================================================

  // addresses as the host has configured them
  logic [47:0] board_mac;
  logic [31:0] board_ip;
  logic [31:0] readout_ip;
  logic [31:0] readout_port;

  function automatic void board_defaults();
    board_mac    = 48'h0200_0000_0001;
    board_ip     = 32'h0A00_0002;
    readout_ip   = 32'h0000_0000;
    readout_port = 32'hC350_C350;
  endfunction

  function automatic void note_write(input logic [31:0] address, input logic [31:0] words [$]);
    foreach (words[i])
      case (address + i)
        32'h0030: board_mac[47:32] = words[i][15:0];
        32'h0031: board_mac[31:0]  = words[i];
        32'h0032: board_ip         = words[i];
        32'h0035: readout_ip       = words[i];
        32'h0036: readout_port     = words[i];
        default:  ;
      endcase
  endfunction

  function automatic string slot_now();
    return $sformatf("slot %0d", int'(($realtime - T0) / SLOT_PS));
  endfunction

  function automatic string first_difference(input bytes_t got, input bytes_t want);
    int length;
    length = got.size() < want.size() ? got.size() : want.size();
    for (int i = 0; i < length; i++)
      if (got[i] != want[i])
        return $sformatf("byte %0d is %02x, expected %02x", i, got[i], want[i]);
    return $sformatf("%0d bytes, expected %0d", got.size(), want.size());
  endfunction

  function automatic string shortened(input bytes_t data);
    bytes_t head;
    if (data.size() <= 64)
      return hex(data);
    head = data[0:63];
    return {hex(head), "..."};
  endfunction

  // non-readout frames in order of arrival, for the host
  bytes_t replies [$];
  int     readout_next = 0;

  function automatic bit is_readout(input packet_t packet);
    return packet.udp && readout_ip != 0 && packet.destination_ip == readout_ip
           && packet.source_port == readout_port[31:16]
           && packet.destination_port == readout_port[15:0];
  endfunction

  function automatic void take_frame(input received_t frame);
    packet_t packet;
    string   fault;

    if (frame.cut) begin
      $display("NOTE %s: frame cut by a system reset after %0d bytes, not checked: %s", slot_now(),
               frame.data.size(), shortened(frame.data));
      return;
    end
    if (frame.fault != "") begin
      $display("FAIL %s: %s in frame %s", slot_now(), frame.fault, shortened(frame.data));
      failed++;
    end

    packet = parse_frame(frame.data);
    fault  = source_fault(frame.data, packet);
    if (fault != "") begin
      $display("FAIL %s: %s in frame %s", slot_now(), fault, shortened(frame.data));
      failed++;
    end

    if (!is_readout(packet)) begin
      replies.push_back(frame.data);
      return;
    end

    if (readout_next >= readout_expected.size()) begin
      $display("FAIL %s: extra readout frame %s", slot_now(), shortened(frame.data));
      failed++;
    end else if (frame.data != readout_expected[readout_next]) begin
      $display("FAIL %s: readout frame %0d differs, %s", slot_now(), readout_next + 1,
               first_difference(frame.data, readout_expected[readout_next]));
      failed++;
    end else begin
      passed++;
    end
    readout_next++;
  endfunction

  // Every frame carries the board's own addresses as its source. In a
  // loopback run the host's requests come back as well, and a frame from a
  // host MAC (02:00 and its own IPv4 address) is taken as one of them.
  function automatic string source_fault(input bytes_t data, input packet_t packet);
    if (data.size() < 14)
      return "";
    if (loopback && packet.ethertype == ETHERTYPE_IPV4 && data.size() >= 34
        && packet.source_mac == host_mac(packet.source_ip) && packet.source_ip != board_ip)
      return "";
    if (packet.source_mac != board_mac)
      return $sformatf("source MAC %012x, expected %012x", packet.source_mac, board_mac);
    if (packet.ethertype == ETHERTYPE_IPV4 && data.size() >= 34 && packet.source_ip != board_ip)
      return $sformatf("source IP %08x, expected %08x", packet.source_ip, board_ip);
    if (packet.ethertype == ETHERTYPE_ARP && data.size() >= 42
        && (get48(data, 22) != board_mac || get32(data, 28) != board_ip))
      return $sformatf("ARP sender %012x %08x, expected %012x %08x", get48(data, 22),
                       get32(data, 28), board_mac, board_ip);
    return "";
  endfunction

  task automatic watch_frames();
    forever begin
      wait (host.received.size() != 0);
      take_frame(host.received.pop_front());
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  typedef struct {
    logic [31:0] ip;
    logic [15:0] port;
  } key_t;

  typedef struct {
    logic [7:0]  opcode;
    logic [31:0] address;
    logic [31:0] words [$];
  } sent_t;

  key_t        hosts [string];
  sent_t       sent [string];
  logic [31:0] session_one;
  int          next_gap = MIN_GAP;
  bit          host_done = 1'b0;

  function automatic logic [31:0] session_value(input string token);
    logic [31:0] index;
    void'(parse_number(token.substr(1, token.len() - 1), index));
    return (index == 0) ? 32'd0 : session_one + index - 32'd1;
  endfunction

  function automatic string session_name(input logic [31:0] value);
    if (value == 0)
      return "S0";
    if (value - session_one < 32'd65535)
      return $sformatf("S%0d", value - session_one + 32'd1);
    return $sformatf("0x%08x", value);
  endfunction

  function automatic string host_name(input logic [31:0] ip, input logic [15:0] port);
    foreach (hosts[name])
      if (hosts[name].ip == ip && hosts[name].port == port)
        return name;
    if (ip == OWN_IP && port == OWN_PORT)
      return "testbench";
    return $sformatf("%0d.%0d.%0d.%0d:%0d", ip[31:24], ip[23:16], ip[15:8], ip[7:0], port);
  endfunction

  function automatic void send_request(input key_t key, input bytes_t payload);
    bytes_t frame;
    frame = padded(udp_frame(board_mac, host_mac(key.ip), key.ip, board_ip, key.port,
                             REGISTER_PORT, payload));
    host.transmit(with_fcs(frame, 1'b0), 1'b0, next_gap);
    next_gap = MIN_GAP;
  endfunction

  // next non-readout frame, or an empty one after the limit
  task automatic next_reply(input realtime limit, output bytes_t frame);
    realtime deadline;

    host.wait_sent();
    deadline = $realtime + limit;
    while (replies.size() == 0 && $realtime < deadline)
      #(POLL_PS);
    frame = {};
    if (replies.size() != 0)
      frame = replies.pop_front();
  endtask

  // A response as a script line, or the reason it is not one.
  function automatic string response_text(input bytes_t frame, output response_t response);
    packet_t packet;
    string   text, opcode, status;

    packet = parse_frame(frame);
    if (!packet.udp || packet.source_port != REGISTER_PORT)
      return {"not a response: ", shortened(frame)};
    if (packet.fault != "")
      return {"response with ", packet.fault};
    if (packet.destination_mac != host_mac(packet.destination_ip))
      return $sformatf("response to MAC %012x", packet.destination_mac);
    response = parse_response(packet.payload);
    if (response.fault != "")
      return {"response with ", response.fault};

    opcode = $sformatf("0x%02x", response.opcode);
    case (response.opcode)
      8'h81:   opcode = "read";
      8'h82:   opcode = "write";
      8'h83:   opcode = "table";
      8'h84:   opcode = "query";
      8'h85:   opcode = "reset";
      default: ;
    endcase
    status = $sformatf("0x%02x", response.status);
    case (response.status)
      8'h00:   status = "ok";
      8'h01:   status = "no_session";
      8'h02:   status = "stale";
      8'h03:   status = "busy";
      8'h04:   status = "timeout";
      8'h05:   status = "bad_request";
      8'h06:   status = "bad_address";
      default: ;
    endcase
    text = $sformatf("%s %s %s %0d %s %s", host_name(packet.destination_ip,
                     packet.destination_port), opcode, status, response.packet_id,
                     session_name(response.echo), session_name(response.board));
    foreach (response.words[i])
      text = {text, $sformatf(" 0x%0x", response.words[i])};
    return text;
  endfunction

  // One request of the testbench's own key, repeated with the same packet
  // id until its response comes, as a host of the protocol does.
  task automatic own_request(input string what, input logic [7:0] opcode, input logic [15:0] id,
                             input logic [31:0] session, input logic [31:0] address,
                             input logic [31:0] words [$], output response_t response,
                             output bit good);
    key_t   key;
    bytes_t frame;
    string  text;

    key  = '{ip: OWN_IP, port: OWN_PORT};
    good = 1'b0;
    for (int attempt = 0; attempt < RETRIES && !good; attempt++) begin
      send_request(key, request(opcode, id, session, address, 16'(words.size()), words));
      next_reply(RETRY_PS, frame);
      if (frame.size() == 0)
        continue;
      text = response_text(frame, response);
      if (text.substr(0, 9) == "testbench " && response.opcode == (opcode | 8'h80)
          && response.packet_id == id && response.echo == session) begin
        good = 1'b1;
      end else begin
        $display("FAIL %s: %s answered by %s", slot_now(), what, text);
        failed++;
        return;
      end
    end
    if (!good) begin
      $display("FAIL %s: %s not answered after %0d attempts", slot_now(), what, RETRIES);
      failed++;
    end
  endtask

  // session query, then the register lines of the case in file order
  task automatic configure_board();
    response_t   response;
    bit          good;
    logic [31:0] no_words [$];

    wait_until(HOST_START_PS);
    own_request("session query", 8'h04, 16'd1, 32'd0, 32'd0, no_words, response, good);
    if (!good)
      return;
    session_one = response.board;
    $display("NOTE %s: session S1 = 0x%08x", slot_now(), session_one);

    foreach (register_lines[i]) begin
      own_request($sformatf("register line %0d (0x%04x)", i + 1, register_lines[i].address),
                  8'h02, 16'(i + 2), session_one, register_lines[i].address,
                  '{register_lines[i].value}, response, good);
      if (!good)
        continue;
      if (response.status != 8'h00 || response.board != session_one || response.count != 0) begin
        $display("FAIL %s: register line %0d (0x%04x) got status %0d", slot_now(), i + 1,
                 register_lines[i].address, response.status);
        failed++;
      end else begin
        note_write(register_lines[i].address, '{register_lines[i].value});
        passed++;
      end
    end
    if (register_lines.size() != 0)
      $display("NOTE %s: register lines done", slot_now());
  endtask

  // ==========================================================================
  // Script steps
  // ==========================================================================

  function automatic logic [31:0] number_of(input string text);
    logic [31:0] value;
    void'(parse_number(text, value));
    return value;
  endfunction

  function automatic void script_fail(input int number, input string what);
    $display("FAIL %s, line %0d: %s", slot_now(), number, what);
    failed++;
  endfunction

  function automatic void send_step(input script_line_t line);
    string       name, opcode;
    logic [31:0] address, count;
    logic [31:0] words [$];
    logic [15:0] id;

    name    = line.words[1];
    opcode  = line.words[2];
    id      = 16'(number_of(line.words[3]));
    address = 32'd0;
    count   = 32'd0;
    if (opcode != "query")
      address = number_of(line.words[5]);
    if (opcode == "read")
      count = number_of(line.words[6]);
    if (opcode inside {"write", "table"}) begin
      for (int i = 6; i < line.words.size(); i++)
        words.push_back(number_of(line.words[i]));
      count = words.size();
    end

    send_request(hosts[name], request(8'(opcode_of(opcode)), id, session_value(line.words[4]),
                                      address, 16'(count), words));
    sent[$sformatf("%s %0d", name, id)] = '{opcode: 8'(opcode_of(opcode)), address: address,
                                            words: words};
  endfunction

  task automatic expect_step(input script_line_t line);
    bytes_t      frame;
    packet_t     packet;
    response_t   response;
    string       got, want, name;
    logic [15:0] id;

    want = line.words[1];
    for (int i = 2; i < line.words.size(); i++)
      want = {want, " ", line.words[i]};
    name = line.words[1];
    id   = 16'(number_of(line.words[4]));

    next_reply(REPLY_LIMIT_PS, frame);
    if (frame.size() == 0) begin
      script_fail(line.number, {"no response, expected ", want});
      return;
    end
    got    = response_text(frame, response);
    packet = parse_frame(frame);
    if (quiet_start && !session_known) begin
      session_one   = response.board;
      session_known = 1'b1;
    end

    // compared as values, so hex and decimal spellings both match
    if (got.substr(0, 8) == "response " || got.substr(0, 3) == "not "
        || packet.destination_ip != hosts[name].ip
        || packet.destination_port != hosts[name].port
        || response.opcode != (8'(opcode_of(line.words[2])) | 8'h80)
        || response.status != 8'(status_of(line.words[3])) || response.packet_id != id
        || response.echo != session_value(line.words[5])
        || response.board != session_value(line.words[6])
        || response.words.size() != line.words.size() - 7) begin
      script_fail(line.number, {"got ", got, ", expected ", want});
      return;
    end
    foreach (response.words[i])
      if (response.words[i] != number_of(line.words[7 + i])) begin
        script_fail(line.number, {"got ", got, ", expected ", want});
        return;
      end
    passed++;

    if (response.status == 8'h00 && sent.exists($sformatf("%s %0d", name, id))) begin
      if (response.opcode == 8'h82)
        note_write(sent[$sformatf("%s %0d", name, id)].address,
                   sent[$sformatf("%s %0d", name, id)].words);
      // The board applies a requested system reset 4,096 cycles after its
      // response and the model at once, so the host waits until it is over.
      if (response.opcode == 8'h85 && sent[$sformatf("%s %0d", name, id)].address[7]) begin
        board_defaults();
        wait_until($realtime + DRAIN_PS);
        wait (dut.identity_done);
        host.restart_gap();
      end
    end
  endtask

  task automatic expect_frame_step(input script_line_t line);
    bytes_t frame, want;
    bit     half;

    void'(parse_hex(line.words[1], want, half));
    next_reply(REPLY_LIMIT_PS, frame);
    if (frame.size() == 0)
      script_fail(line.number, "no frame");
    else if (frame != want)
      script_fail(line.number, {"frame differs, ", first_difference(frame, want), ", got ",
                         shortened(frame)});
    else
      passed++;
  endtask

  task automatic quiet_step(input int number, input string what);
    host.wait_sent();
    wait_until($realtime + QUIET_PS);
    while (replies.size() != 0) begin
      response_t response;
      script_fail(number, {what, " ", response_text(replies.pop_front(), response)});
    end
  endtask

  task automatic run_script();
    realtime      script_clock;
    script_line_t line;
    bytes_t       data;
    bit           half;
    logic [31:0]  ip;

    script_clock = $realtime;
    foreach (script[i]) begin
      line = script[i];
      case (line.words[0])
        "host": begin
          void'(parse_ip(line.words[2], ip));
          hosts[line.words[1]] = '{ip: ip, port: 16'(number_of(line.words[3]))};
        end
        "send":
          send_step(line);
        "expect":
          expect_step(line);
        "expect_frame":
          expect_frame_step(line);
        "quiet":
          quiet_step(line.number, "unexpected");

        // Only a gap longer than the minimum on the wire can be kept, and
        // the preamble and SFD count towards it.
        "cycles":
          next_gap = (int'(number_of(line.words[1])) - 8 > MIN_GAP)
                   ? int'(number_of(line.words[1])) - 8 : MIN_GAP;

        // Waits count from the end of the previous wait, so the time frames
        // take on the wire is not added to the script's time.
        "wait": begin
          host.wait_sent();
          script_clock += real'(number_of(line.words[1])) * SCRIPT_MS_PS;
          wait_until(script_clock);
          script_clock = $realtime;
        end

        "reset": begin
          host.wait_sent();
          force_reset("system");
          wait_until($realtime + RESET_HOLD_PS);
          release_reset("system");
          wait_until($realtime + SETTLE_PS);
          // the receiver takes frames once the network identity is loaded
          wait (dut.identity_done);
          host.restart_gap();
        end
        "hold": begin
          host.wait_sent();
          force_reset(line.words[1]);
          host.restart_gap();
        end
        "release": begin
          host.wait_sent();
          release_reset(line.words[1]);
          host.restart_gap();
        end
        "at":
          wait_until(T0 + real'(number_of(line.words[1])) * SLOT_PS);
        "frame", "frame_badfcs": begin
          void'(parse_hex(line.words[1], data, half));
          host.transmit(with_fcs(padded(data), line.words[0] == "frame_badfcs"), 1'b0, next_gap);
          next_gap = MIN_GAP;
        end
        "frame_raw": begin
          void'(parse_hex(line.words[1], data, half));
          host.transmit(data, half, next_gap);
          next_gap = MIN_GAP;
        end
        default:
          if (flash_line_known(line.words))
            flash_step(line);
          else
            $fatal(1, "script line %0d not understood", line.number);
      endcase
    end
    quiet_step(script[script.size() - 1].number, "unchecked");
  endtask

  // Pin timing of the host, a budget setting with optional overrides in ps.
  // A loopback samples its own frames at the edges, because their data is
  // placed for the board's receiver and not for the host's sampling point.
  task automatic set_host_timing();
    string setting;
    int    value;

    setting = "setup";
    void'($value$plusargs("rgmii_timing=%s", setting));
    host.set_timing(setting);
    if ($value$plusargs("rgmii_tx_sample_ps=%d", value))
      host.tx_sample_ps = real'(value);
    if ($value$plusargs("rgmii_rx_delay_ps=%d", value))
      host.rx_delay_ps = real'(value);
    if (loopback)
      host.tx_sample_ps = 0.0;
    $display("NOTE RGMII timing %s: TXD taken at TXC edge %0.0f ps, RXD at centre %0.0f ps",
             setting, host.tx_sample_ps, host.rx_delay_ps);
  endtask

  task automatic run_host();
    string requests_path, responses_path;

    if ($value$plusargs("live_requests=%s", requests_path)
        && $value$plusargs("live_responses=%s", responses_path)) begin
      run_live(requests_path, responses_path);
      return;
    end
    if (register_lines.size() != 0 || script.size() != 0) begin
      if (loopback) begin
        session_one = LOOPBACK_S1;
        if (register_lines.size() != 0)
          $fatal(1, "register lines need the board, not a loopback");
      end else if (quiet_start) begin
        wait_until(HOST_START_PS);
      end else begin
        configure_board();
      end
      if (script.size() != 0)
        run_script();
    end
    host_done = 1'b1;
  endtask

  // ==========================================================================
  // Configuration flash and restarts
  // ==========================================================================

  // The design drives the flash clock through USRMCLK, which has no port.
  wire flash_sclk = dut.flash.spi_clock_pad.USRMCLKTS ? 1'b0 : dut.flash.spi_clock_pad.USRMCLKI;

  spi_flash flash (
    .sclk   (flash_sclk),
    .cs_n   (flash_cs_n),
    .mosi   (flash_mosi),
    .miso   (flash_miso),
    .wp_n   (flash_wp_n),
    .hold_n (flash_hold_n)
  );

  config_model configuration (.programn (program_n));

  localparam logic [31:0] IMAGE_GOLDEN_START = 32'h0000_0000;
  localparam logic [31:0] IMAGE_UPDATE_START = 32'h0040_0000;
  localparam int          GOLDEN_PAYLOAD     = 236;

  // A simulation cannot reconfigure. A PROGRAMN pulse therefore ends the run
  // with the flash contents saved, and the next run starts from them as the
  // image that the configuration model chose.
  string flash_save_path = "";
  string boot_save_path  = "";
  bit    rebooted        = 1'b0;
  bit    reboot_expected = 1'b0;

  function automatic logic [31:0] image_word_of(input int image);
    return {16'h5349, 8'h01, 8'(image)};
  endfunction

  task automatic save_flash();
    int          file;
    logic [7:0]  page [256];
    bit          blank;

    if (flash_save_path != "") begin
      file = $fopen(flash_save_path, "w");
      if (file == 0)
        $fatal(1, "cannot write %s", flash_save_path);
      for (int unsigned first = 0; first < 32'h0100_0000; first += 256) begin
        blank = 1'b1;
        for (int i = 0; i < 256; i++) begin
          page[i] = flash.read_byte(first + i);
          blank   = blank && page[i] == 8'hFF;
        end
        if (blank)
          continue;
        $fwrite(file, "@%06x\n", first);
        for (int i = 0; i < 256; i++)
          $fwrite(file, "%02x%s", page[i], (i % 32 == 31) ? "\n" : " ");
      end
      $fclose(file);
    end
    if (boot_save_path != "") begin
      file = $fopen(boot_save_path, "w");
      $fwrite(file, "%06x %0d %0.0f\n", configuration.boot_address, configuration.running_image, $realtime);
      $fclose(file);
    end
  endtask

  // The identity ROM holds what the flow patches into each image. The
  // testbench gives the running image its IMAGE word and, as BUILD, the CRC
  // of its testbench header.
  task automatic start_image();
    int unsigned address;
    string       path;

    if ($value$plusargs("boot_from=%h", address)) begin
      configuration.start(address);
    end else begin
      if (!$value$plusargs("flash_hex=%s", path))
        configuration.write_image(IMAGE_GOLDEN_START, 0, IMAGE_UPDATE_START, GOLDEN_PAYLOAD);
      configuration.power_up();
    end
    if (configuration.running_image < 0)
      $fatal(1, "no image loads from the flash (boot address 0x%06x)", configuration.boot_address);
    dut.image.rom[0] = image_word_of(configuration.running_image);
    dut.image.rom[1] = configuration.flash_word(configuration.running_address + 16);
    $display("NOTE image %0d from 0x%06x, boot address 0x%06x", configuration.running_image,
             configuration.running_address, configuration.boot_address);
  endtask

  task automatic watch_restarts();
    @(configuration.reconfigure);
    rebooted = 1'b1;
    save_flash();
    $display("NOTE %s: PROGRAMN, the next start loads image %0d from 0x%06x", slot_now(),
             configuration.running_image, configuration.running_address);
    if (live_responses != 0) begin
      live_answer("reboot", $sformatf(" %06x %0d", configuration.boot_address, configuration.running_image));
      $finish;
    end
    if (!reboot_expected) begin
      $display("FAIL %s: PROGRAMN pulse that the script does not expect", slot_now());
      failed++;
    end
  endtask

  initial begin
    void'($value$plusargs("flash_save=%s", flash_save_path));
    void'($value$plusargs("boot_save=%s", boot_save_path));
    #1;
    start_image();
    watch_restarts();
  end

  // The board holds WP# and HOLD# high and never leaves MOSI unknown.
  function automatic void check_flash_pins();
    if (flash.wp_low_cycles != 0 || flash.hold_low_cycles != 0 || flash.mosi_unknown_cycles != 0) begin
      $display("FAIL flash pins: %0d clocks with WP# low, %0d with HOLD# low, %0d with MOSI unknown",
               flash.wp_low_cycles, flash.hold_low_cycles, flash.mosi_unknown_cycles);
      failed++;
    end
  endfunction

  // ==========================================================================
  // Flash script lines
  // ==========================================================================

  function automatic bit parse_mac(input string text, output logic [47:0] mac);
    int part [6];
    if ($sscanf(text, "%h:%h:%h:%h:%h:%h", part[0], part[1], part[2], part[3], part[4], part[5]) != 6)
      return 1'b0;
    foreach (part[i])
      mac = {mac[39:0], 8'(part[i])};
    return 1'b1;
  endfunction

  function automatic bit flash_line_known(input string words [$]);
    logic [47:0] mac;
    logic [31:0] ip;
    bytes_t      data;
    bit          half;
    int          arguments = words.size() - 1;

    case (words[0])
      "board":          return arguments == 2 && parse_mac(words[1], mac) && parse_ip(words[2], ip);
      "poll":           return arguments == 5 && session_token(words[1]) && numbers(words, 2);
      "flash_count":    return arguments == 2 && numbers(words, 1);
      "flash_corrupt":  return arguments == 1 && numbers(words, 1);
      "flash_busy":     return arguments == 1 && words[1] inside {"0", "1"};
      "flash_stick":    return arguments == 0;
      "flash_ignored":  return arguments == 1 && numbers(words, 1);
      "quiet_start":    return arguments == 0;
      "flash_expect":   return arguments == 2 && numbers(words, 1, 1) && parse_hex(words[2], data, half) && !half;
      "expect_reboot":  return arguments == 1 && numbers(words, 1);
      default:          return 1'b0;
    endcase
  endfunction

  int own_poll_id = 1000;

  // A start that must see no request in its holding time sends no session
  // query of its own and takes S1 from the first response.
  bit quiet_start   = 1'b0;
  bit session_known = 1'b0;

  // Repeats a read from the testbench's own key until the masked word
  // matches. A request without a response is sent again with its id.
  task automatic poll_step(input script_line_t line);
    logic [31:0] session, address, mask, value, no_words [$];
    realtime     deadline;
    bytes_t      frame;
    response_t   response;
    string       text;
    logic [31:0] last;
    bit          answered;

    session  = session_value(line.words[1]);
    address  = number_of(line.words[2]);
    mask     = number_of(line.words[3]);
    value    = number_of(line.words[4]);
    deadline = $realtime + real'(number_of(line.words[5])) * SCRIPT_MS_PS;
    last     = 'x;
    forever begin
      own_poll_id++;
      answered = 1'b0;
      for (int attempt = 0; attempt < RETRIES && !answered; attempt++) begin
        send_request('{ip: OWN_IP, port: OWN_PORT}, request(8'h01, 16'(own_poll_id), session, address, 16'd1,
                                                            no_words));
        next_reply(RETRY_PS, frame);
        if (frame.size() == 0)
          continue;
        text = response_text(frame, response);
        if (text.substr(0, 9) != "testbench " || response.status != 8'h00 || response.words.size() != 1
            || response.packet_id != 16'(own_poll_id)) begin
          script_fail(line.number, {"poll answered by ", text});
          return;
        end
        answered = 1'b1;
        last     = response.words[0];
      end
      if (!answered) begin
        script_fail(line.number, "poll not answered");
        return;
      end
      if ((last & mask) == value) begin
        passed++;
        return;
      end
      if ($realtime > deadline) begin
        script_fail(line.number, $sformatf("0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x", address,
                                           last, value, mask));
        return;
      end
      wait_until($realtime + POLL_GAP_PS);
    end
  endtask

  localparam realtime POLL_GAP_PS = 2.0e6;

  task automatic flash_step(input script_line_t line);
    bytes_t      data;
    bit          half;
    logic [31:0] address, count;
    realtime     deadline;

    case (line.words[0])
      "board": begin
        void'(parse_mac(line.words[1], board_mac));
        void'(parse_ip(line.words[2], board_ip));
      end
      "poll":
        poll_step(line);
      "flash_count": begin
        count = flash.accepted(8'(number_of(line.words[1])));
        if (count != number_of(line.words[2]))
          script_fail(line.number, $sformatf("flash took command 0x%02x %0d times, expected %0d",
                                             number_of(line.words[1]), count, number_of(line.words[2])));
        else
          passed++;
      end
      "flash_corrupt":
        flash.corrupt_byte(number_of(line.words[1]));
      "flash_busy":
        flash.set_stuck_busy(line.words[1] == "1");
      "flash_stick":
        flash.stick_next_operation();
      "flash_ignored":
        if (flash.ignored_while_busy != number_of(line.words[1]))
          script_fail(line.number, $sformatf("flash ignored %0d commands while busy, expected %0d",
                                             flash.ignored_while_busy, number_of(line.words[1])));
        else
          passed++;
      "flash_expect": begin
        address = number_of(line.words[1]);
        void'(parse_hex(line.words[2], data, half));
        foreach (data[i])
          if (flash.read_byte(address + i) != data[i]) begin
            script_fail(line.number, $sformatf("flash byte 0x%06x is %02x, expected %02x", address + i,
                                               flash.read_byte(address + i), data[i]));
            return;
          end
        passed++;
      end
      "expect_reboot": begin
        host.wait_sent();
        reboot_expected = 1'b1;
        deadline = $realtime + real'(number_of(line.words[1])) * SCRIPT_MS_PS;
        while (!rebooted && $realtime < deadline)
          #(POLL_PS);
        if (rebooted)
          passed++;
        else
          script_fail(line.number, "no PROGRAMN pulse");
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Live host
  // ==========================================================================

  // A host program drives the board through two named pipes, one command
  // line in and one answer line out, each answer starting with the time.
  // The simulation stands still while the host program thinks.
  localparam logic [31:0] LIVE_IP       = 32'h0A00_0064;
  localparam logic [15:0] LIVE_PORT     = 16'd50100;
  localparam realtime     ARP_WAIT_PS   = 20.0e6;
  localparam int          ARP_ATTEMPTS  = 5;

  int          live_requests  = 0;
  int          live_responses = 0;
  logic [47:0] arp_cache [logic [31:0]];

  function automatic void live_answer(input string verb, input string rest = "");
    $fwrite(live_responses, "%s %0.0f%s\n", verb, $realtime, rest);
    $fflush(live_responses);
  endfunction

  function automatic bytes_t arp_request(input logic [31:0] ip);
    bytes_t frame;
    put48(frame, 48'hFFFF_FFFF_FFFF);
    put48(frame, host_mac(LIVE_IP));
    put16(frame, ETHERTYPE_ARP);
    put32(frame, 32'h0001_0800);
    put32(frame, 32'h0604_0001);
    put48(frame, host_mac(LIVE_IP));
    put32(frame, LIVE_IP);
    put48(frame, 48'h0);
    put32(frame, ip);
    return frame;
  endfunction

  task automatic resolve(input logic [31:0] ip, output bit found);
    bytes_t  frame;
    realtime deadline;

    found = arp_cache.exists(ip);
    for (int attempt = 0; attempt < ARP_ATTEMPTS && !found; attempt++) begin
      host.transmit(with_fcs(padded(arp_request(ip)), 1'b0), 1'b0, MIN_GAP);
      host.wait_sent();
      deadline = $realtime + ARP_WAIT_PS;
      while (!found && $realtime < deadline) begin
        while (replies.size() != 0 && !found) begin
          frame = replies.pop_front();
          if (frame.size() >= 42 && get16(frame, 12) == ETHERTYPE_ARP && get16(frame, 20) == 16'd2
              && get32(frame, 28) == ip) begin
            arp_cache[ip] = get48(frame, 22);
            found = 1'b1;
          end
        end
        #(POLL_PS);
      end
    end
  endtask

  task automatic live_send(input logic [31:0] ip, input bytes_t payload);
    bit found;

    resolve(ip, found);
    if (!found)
      return;
    board_mac = arp_cache[ip];
    board_ip  = ip;
    host.transmit(with_fcs(padded(udp_frame(board_mac, host_mac(LIVE_IP), LIVE_IP, board_ip, LIVE_PORT,
                                            REGISTER_PORT, payload)), 1'b0), 1'b0, MIN_GAP);
    host.wait_sent();
  endtask

  task automatic live_receive(input realtime limit);
    realtime deadline;
    bytes_t  frame;
    packet_t packet;

    deadline = $realtime + limit;
    while ($realtime < deadline) begin
      while (replies.size() != 0) begin
        frame  = replies.pop_front();
        packet = parse_frame(frame);
        if (packet.udp && packet.source_port == REGISTER_PORT && packet.destination_ip == LIVE_IP
            && packet.destination_port == LIVE_PORT) begin
          live_answer("frame", {" ", hex(packet.payload)});
          return;
        end
      end
      #(POLL_PS);
    end
    live_answer("none");
  endtask

  task automatic run_live(input string requests_path, input string responses_path);
    string       line;
    string       words [$];
    logic [31:0] ip;
    bytes_t      payload;
    bit          half;
    real         length;

    live_requests = $fopen(requests_path, "r");
    if (live_requests == 0)
      $fatal(1, "cannot open %s", requests_path);
    live_responses = $fopen(responses_path, "w");
    if (live_responses == 0)
      $fatal(1, "cannot open %s", responses_path);
    wait_until(HOST_START_PS);

    while ($fgets(line, live_requests) != 0) begin
      split(line, words);
      if (words.size() == 3 && words[0] == "send" && parse_ip(words[1], ip) && parse_hex(words[2], payload, half)
          && !half) begin
        live_send(ip, payload);
        live_answer("sent");
      end else if (words.size() == 2 && words[0] == "receive" && $sscanf(words[1], "%f", length) == 1) begin
        live_receive(length);
      end else if (words.size() == 2 && words[0] == "wait" && $sscanf(words[1], "%f", length) == 1) begin
        wait_until($realtime + length);
        live_answer("time");
      end else if (words.size() == 1 && words[0] == "end") begin
        live_answer("end");
        break;
      end else begin
        live_answer("error");
        $fatal(1, "live host line not understood: %s", trimmed(line));
      end
    end
    host_done = 1'b1;
  endtask

  // page corrupted behind the flash unit
  initial begin
    int          count;
    logic [23:0] page;

    if ($value$plusargs("corrupt_program=%d", count)) begin
      while (flash.accepted(8'h02) < count)
        #(POLL_PS);

      // The address is latched when chip select rises after the page data.
      while (!flash.busy())
        #(POLL_PS);
      page = flash.operation_address;
      while (flash.busy())
        #(POLL_PS);
      flash.corrupt_byte(32'({page[23:8], 8'h11}));
      $display("NOTE %s: flash byte 0x%06x corrupted after page program %0d", slot_now(), {page[23:8], 8'h11},
               count);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    real   ppm;
    string readout_path;
    string missing;
    int    sof_shift;

    board_defaults();
    rxc_ppm     = 0.0;
    script_path = "";
    loopback    = $test$plusargs("rgmii_loopback");
    if ($value$plusargs("case=%s", case_dir)) begin
      idle_links = 1'b0;
      read_config({case_dir, "/case.cfg"});
      load_links();
      read_expected({case_dir, "/candidates.exp"});
      read_readout({case_dir, "/readout.exp"});
    end else if ($value$plusargs("script=%s", script_path) || $test$plusargs("live_requests=")) begin
      idle_links      = 1'b1;
      crossings       = IDLE_CROSSINGS;
      seed_phase_bits = 0;
      seed_skew_ps    = 0.0;
      bunch_data_delay_ps = 0.0;
      bunch_return_shift_ps = 0.0;
      production_case  = 1'b0;
      first_lock_given = 1'b0;
      stored_lock_from = -1;
      foreach (hit_ppm[n]) begin
        hit_ppm[n]       = 0.0;
        hit_offset_ps[n] = 0.0;
      end
    end else begin
      $fatal(1, "no +case=<folder>, +script=<file> or +live_requests=<pipe>");
    end
    if ($value$plusargs("readout=%s", readout_path))
      read_readout(readout_path);
    if ($value$plusargs("rxc_ppm=%f", ppm))
      rxc_ppm = ppm;
    if (script_path != "")
      read_script(script_path);

    // run past the stimulus until the last expected frame has ended
    last_slot = crossings;
    foreach (expected[i])
      if (expected[i].slot + 10 > last_slot)
        last_slot = expected[i].slot + 10;
    if (!idle_links)
      last_slot += TAIL;

    // K27.7 in either disparity, kept under the crossing in which its first
    // bit reaches the pins
    sof_shift = int'($floor((real'(seed_phase_bits) * BIT_PS + seed_skew_ps) / SLOT_PS));
    for (int k = 0; k < crossings && !idle_links; k++)
      if (seed_link.symbol(0, k) inside {10'h05b, 10'h3a4})
        seed_sof[k + sof_shift] = 1;

    set_host_timing();
    host.start(rxc_ppm);
    foreach (events[i])
      add_link_event(events[i]);
    start_links();
    fork
      watch_frames();
      run_host();
    join_none

    foreach (events[i]) begin
      automatic case_event_t item = events[i];
      if (item.kind == "reset")
        fork
          apply_reset(item);
        join_none
      else if (item.kind == "drop")
        fork
          drop_reference(item);
        join_none
      else if (item.kind == "stop" && item.target == "bunch" && bunch_relock_ps > 0)
        fork
          slow_bunch_relock(item);
        join_none
    end
    // without a stop the slow pull-in is that of the first bunch clock
    if (bunch_relock_ps > 0 && !bunch_stopped)
      dut.clocks.bunch_pll.relock_delay_ps = bunch_relock_ps;

    if (!idle_links)
      wait_until(T0 + real'(last_slot) * SLOT_PS + BIT_PS);
    wait (host_done);

    // readout frames still on their way
    begin
      realtime deadline;
      deadline = $realtime + READOUT_TAIL_PS;
      while (readout_next < readout_expected.size() && $realtime < deadline)
        #(POLL_PS);
    end

    foreach (expected[i])
      if (!expected[i].seen) begin
        missing = expected[i].cut ? "cut frame" : "frame";
        $display("FAIL missing %s in slot %0d: %016h", missing, expected[i].slot, expected[i].bytes);
        failed++;
      end
    for (int i = readout_next; i < readout_expected.size(); i++) begin
      $display("FAIL missing readout frame %0d: %s", i + 1, shortened(readout_expected[i]));
      failed++;
    end
    while (replies.size() != 0) begin
      $display("FAIL unexpected frame: %s", shortened(replies.pop_front()));
      failed++;
    end

    check_flash_pins();
    failed += bunch_start.finish() + link0_start.finish() + link1_start.finish()
            + link2_start.finish();
    if (stop_return[0].watching || stop_return[1].watching || stop_return[2].watching) begin
      $display("FAIL a hit link never aligned again after its clock stop");
      failed++;
    end
    finish_bunch_lanes();

    $finish;
  end

  // The simulator reports the $finish itself, so the summary comes from the
  // final block to stay the last line.
  final
    $display("%0d passed, %0d failed", passed, failed);

endmodule
