// ----------------------------------------------------------------------------
// tb_regs.sv  Unit testbench of register access and control registers
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_regs;
  import smt_pkg::*;

  localparam int LEASE_TICK_LOG2 = 12;
  localparam int TICK            = 1 << LEASE_TICK_LOG2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk = 1'b0;
  logic engine_clk = 1'b0;
  logic rgmii_clk = 1'b0;

  always #4.0    clk = !clk;
  always #6.25   engine_clk = !engine_clk;
  always #4.0004 rgmii_clk = !rgmii_clk;

  // resets as in the clock and reset unit: asynchronous, released by three
  // edges of the domain clock
  logic       power_on = 1'b1;
  logic       engine_hold = 1'b0;
  logic       system_reset_request;
  logic       engine_reset_request;
  logic       rst, engine_rst;
  logic [2:0] system_sync, engine_sync;

  always_ff @(posedge clk or posedge power_on or posedge system_reset_request)
    if (power_on || system_reset_request) system_sync <= '1;
    else                                  system_sync <= {system_sync[1:0], 1'b0};

  always_ff @(posedge engine_clk or posedge engine_hold or posedge engine_reset_request)
    if (engine_hold || engine_reset_request) engine_sync <= '1;
    else                                     engine_sync <= {engine_sync[1:0], 1'b0};

  assign rst        = system_sync[2];
  assign engine_rst = engine_sync[2];

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        req_valid = 1'b0;
  logic [7:0]  req_data = '0;
  logic        req_last = 1'b0;
  logic        req_ready;
  logic [47:0] req_mac = '0;
  logic [31:0] req_ip = '0;
  logic [15:0] req_port = '0;
  logic        rsp_valid;
  logic [7:0]  rsp_data;
  logic        rsp_last;
  logic        rsp_ready = 1'b1;
  logic [15:0] rsp_length;
  logic [47:0] rsp_mac;
  logic [31:0] rsp_ip;
  logic [15:0] rsp_port;
  logic        first_frame = 1'b0;
  logic        request_dropped;
  logic        response_sent;

  logic        reg_valid, reg_write, check_mapped, check_writable, system_reset_write;
  logic [15:0] reg_address, check_address;
  logic [31:0] reg_wdata, reg_rdata;
  logic        local_valid, local_write, local_done;
  logic [15:0] local_address;
  logic [31:0] local_wdata, local_rdata;
  logic [5:0]  reset_pulse;

  reg_access #(
    .LEASE_TICK_LOG2 (LEASE_TICK_LOG2)
  ) dut (
    .clk                  (clk),
    .rst                  (rst),
    .req_valid            (req_valid),
    .req_data             (req_data),
    .req_last             (req_last),
    .req_ready            (req_ready),
    .req_mac              (req_mac),
    .req_ip               (req_ip),
    .req_port             (req_port),
    .rsp_valid            (rsp_valid),
    .rsp_data             (rsp_data),
    .rsp_last             (rsp_last),
    .rsp_ready            (rsp_ready),
    .rsp_length           (rsp_length),
    .rsp_mac              (rsp_mac),
    .rsp_ip               (rsp_ip),
    .rsp_port             (rsp_port),
    .first_frame          (first_frame),
    .request_dropped      (request_dropped),
    .response_sent        (response_sent),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .check_address        (check_address),
    .check_mapped         (check_mapped),
    .check_writable       (check_writable),
    .system_reset_write   (system_reset_write),
    .engine_clk           (engine_clk),
    .engine_rst           (engine_rst),
    .local_valid          (local_valid),
    .local_write          (local_write),
    .local_address        (local_address),
    .local_wdata          (local_wdata),
    .local_done           (local_done),
    .local_rdata          (local_rdata),
    .reset_pulse          (reset_pulse),
    .system_reset_request (system_reset_request)
  );

  logic        bunch_locked = 1'b1;
  logic        bunch_lock_late = 1'b0;
  logic        seed_clock_present = 1'b1;
  logic        reference_locked = 1'b0;
  logic [7:0][22:0] lane_eye = '0;
  logic [2:0][1:0]  link_lock_events = '0;
  logic [1:0]       bunch_lock_events = '0;
  logic [4:0]  rgmii_events = '0;
  logic [3:0]  system_events = '0;
  logic [1:0]  flash_events = '0;
  logic        identity_load = 1'b0;
  logic        orbit_write;
  logic        bunch_reset_request, rgmii_reset_request;
  logic [2:0]  link_reset_request;
  engine_regs_t      engine_regs;
  combination_regs_t combination_regs;
  logic [11:0] seed_latency;
  logic [8:0]  accept_latency;
  logic [47:0] board_mac, readout_mac;
  logic [31:0] board_ip, readout_ip, readout_port, mdio_command;
  logic        phy_reset, mdio_start, bunch_lost, engines_running;
  logic [3:0]  led;

  control_regs registers (
    .clk                  (clk),
    .rst                  (rst),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .check_address        (check_address),
    .check_mapped         (check_mapped),
    .check_writable       (check_writable),
    .system_reset_write   (system_reset_write),
    .orbit_write          (orbit_write),
    .image_word           (32'h5349_0101),
    .build_word           (32'h966F_1330),
    .identity_load        (identity_load),
    .identity_board_mac   (48'h0200_0A00_000B),
    .identity_board_ip    (32'h0A00_000B),
    .identity_readout_mac (48'h0200_0A00_0063),
    .identity_readout_ip  (32'h0A00_0063),
    .identity_readout_port(32'hC351_C352),
    .bunch_locked         (bunch_locked),
    .bunch_lock_late      (bunch_lock_late),
    .seed_clock_present   (seed_clock_present),
    .rgmii_clock_present  (1'b1),
    .reference_locked     (reference_locked),
    .timing_aligned       (1'b1),
    .seed_aligned         (1'b1),
    .orbit_valid          (1'b1),
    .engines_ready        (!engine_rst),
    .bank_clear           (1'b0),
    .link_aligned         (3'b111),
    .link_lost            (3'b000),
    .domain_reset         ({5'd0, engine_rst}),
    .lane_eye             (lane_eye),
    .bunch_clk            (engine_clk),
    .bunch_events         ('0),
    .engine_clk           (engine_clk),
    .engine_events        ('0),
    .link_clk             ({3{engine_clk}}),
    .link_events          ('0),
    .rgmii_clk            (rgmii_clk),
    .rgmii_events         (rgmii_events),
    .system_events        (system_events),
    .flash_events         (flash_events),
    .link_lock_events     (link_lock_events),
    .bunch_lock_events    (bunch_lock_events),
    .reset_pulse          (reset_pulse),
    .engine_reset_request (engine_reset_request),
    .bunch_reset_request  (bunch_reset_request),
    .link_reset_request   (link_reset_request),
    .rgmii_reset_request  (rgmii_reset_request),
    .engine_regs          (engine_regs),
    .combination_regs     (combination_regs),
    .seed_latency         (seed_latency),
    .accept_latency       (accept_latency),
    .board_mac            (board_mac),
    .board_ip             (board_ip),
    .readout_mac          (readout_mac),
    .readout_ip           (readout_ip),
    .readout_port         (readout_port),
    .phy_reset            (phy_reset),
    .mdio_start           (mdio_start),
    .mdio_command         (mdio_command),
    .mdio_busy            (1'b0),
    .mdio_read_data       (16'hBEEF),
    .bunch_lost           (bunch_lost),
    .engines_running      (engines_running),
    .led                  (led)
  );

  // engine copy of the engine registers
  engine_regs_t engine_copy;

  quasi_static #(
    .WIDTH ($bits(engine_regs_t))
  ) engine_crossing (
    .clk      (clk),
    .rst      (rst),
    .value    (engine_regs),
    .dest_clk (engine_clk),
    .dest_rst (engine_rst),
    .copy     (engine_copy)
  );

  // ==========================================================================
  // Table model in the engine domain
  // ==========================================================================

  // Answers three engine cycles after each access and counts the writes of
  // every address, so a request executed twice shows.
  logic [31:0] table_words [logic [15:0]];
  int          table_writes [logic [15:0]];
  int          table_accesses = 0;
  logic [1:0]  table_wait;
  logic        table_busy;

  always @(posedge engine_clk or posedge engine_rst) begin
    if (engine_rst) begin
      table_busy  <= 1'b0;
      table_wait  <= '0;
      local_done  <= 1'b0;
      local_rdata <= '0;
    end else begin
      local_done <= 1'b0;
      if (local_valid) begin
        if (table_busy) begin
          $display("ERROR local_valid while an access is open");
          $fatal(1);
        end
        table_busy     <= 1'b1;
        table_wait     <= 2'd2;
        table_accesses <= table_accesses + 1;
        if (local_write) begin
          table_words[local_address] = local_wdata;
          table_writes[local_address] = writes_of(local_address) + 1;
        end
        local_rdata <= table_words.exists(local_address) ? table_words[local_address] : 32'h0;
      end else if (table_busy) begin
        if (table_wait == 2'd0) begin
          table_busy <= 1'b0;
          local_done <= 1'b1;
        end else begin
          table_wait <= table_wait - 2'd1;
        end
      end
    end
  end

  function automatic int writes_of(input int address);
    return table_writes.exists(16'(address)) ? table_writes[16'(address)] : 0;
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  localparam byte OP_READ  = 8'h01;
  localparam byte OP_WRITE = 8'h02;
  localparam byte OP_TABLE = 8'h03;
  localparam byte OP_QUERY = 8'h04;
  localparam byte OP_RESET = 8'h05;

  localparam byte OK          = 8'h00;
  localparam byte NO_SESSION  = 8'h01;
  localparam byte STALE       = 8'h02;
  localparam byte BUSY        = 8'h03;
  localparam byte TIMEOUT     = 8'h04;
  localparam byte BAD_REQUEST = 8'h05;
  localparam byte BAD_ADDRESS = 8'h06;

  typedef byte unsigned bytes_t[$];
  typedef int unsigned  words_t[$];

  typedef struct {
    int     host;
    bytes_t payload;
    int     gap;
  } datagram_t;

  datagram_t outgoing[$];
  words_t    NONE;
  int        errors = 0;
  int        stall_percent = 0;

  function automatic logic [31:0] host_ip(input int host);
    return {8'd10, 8'd0, 8'd0, 8'(10 + host)};
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    for (int i = 3; i >= 0; i--)
      data.push_back(value[8*i +: 8]);
  endfunction

  function automatic bytes_t encode(input byte opcode, input int id, input logic [31:0] session,
                                    input logic [31:0] address, input int count, input words_t words);
    bytes_t data;
    data.push_back(8'h01);
    data.push_back(opcode);
    data.push_back(8'(id >> 8));
    data.push_back(8'(id));
    put32(data, session);
    put32(data, address);
    data.push_back(8'(count >> 8));
    data.push_back(8'(count));
    data.push_back(8'h00);
    data.push_back(8'h00);
    foreach (words[i])
      put32(data, words[i]);
    return data;
  endfunction

  task automatic send_raw(input int host, input bytes_t payload, input int gap = 0);
    datagram_t datagram;
    datagram.host    = host;
    datagram.payload = payload;
    datagram.gap     = gap;
    outgoing.push_back(datagram);
  endtask

  task automatic send(input int host, input byte opcode, input int id, input logic [31:0] session,
                      input logic [31:0] address, input words_t words, input int count = -1,
                      input int gap = 0);
    send_raw(host, encode(opcode, id, session, address, count < 0 ? words.size() : count, words), gap);
  endtask

  // The stream driver keeps the gap in cycles between the last byte of one
  // datagram and the first byte of the next, as a "cycles" line does. Inputs
  // change at the falling edge, where req_ready already holds its value for
  // the next rising edge.
  initial begin
    forever begin
      datagram_t datagram;
      wait (outgoing.size() != 0);
      datagram = outgoing.pop_front();
      repeat (datagram.gap) @(negedge clk);
      foreach (datagram.payload[i]) begin
        @(negedge clk);
        while (stall_percent != 0 && $urandom_range(99) < stall_percent) begin
          req_valid = 1'b0;
          @(negedge clk);
        end
        req_mac   = {8'h02, 8'h00, host_ip(datagram.host)};
        req_ip    = host_ip(datagram.host);
        req_port  = 16'd50001;
        req_valid = 1'b1;
        req_data  = datagram.payload[i];
        req_last  = i == datagram.payload.size() - 1;
        while (!req_ready) @(negedge clk);
      end
      @(negedge clk);
      req_valid = 1'b0;
      req_last  = 1'b0;
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  typedef struct {
    bytes_t      payload;
    logic [15:0] length;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    longint      cycle;
  } response_t;

  response_t incoming[$];
  response_t building;

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      if (building.payload.size() == 0) begin
        building.length = rsp_length;
        building.mac    = rsp_mac;
        building.ip     = rsp_ip;
        building.port   = rsp_port;
      end
      building.payload.push_back(rsp_data);
      if (rsp_last) begin
        building.cycle = cycle;
        incoming.push_back(building);
        building.payload = {};
      end
    end
  end

  always @(posedge clk)
    rsp_ready <= stall_percent == 0 || $urandom_range(99) >= stall_percent;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  task automatic take(output response_t response, input int limit = 20000);
    int waited = 0;
    while (incoming.size() == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (incoming.size() == 0) begin
      fail("no response");
      response.payload = {};
    end else begin
      response = incoming.pop_front();
    end
  endtask

  // The response must equal the expected bytes one for one.
  task automatic expect_response(input string name, input int host, input byte opcode, input byte status,
                                 input int id, input logic [31:0] echo, input logic [31:0] board,
                                 input words_t words = {});
    response_t response;
    bytes_t    expected;
    expected.push_back(8'h01);
    expected.push_back(opcode | 8'h80);
    expected.push_back(8'(id >> 8));
    expected.push_back(8'(id));
    put32(expected, echo);
    put32(expected, board);
    expected.push_back(status);
    expected.push_back(8'h00);
    expected.push_back(8'(words.size() >> 8));
    expected.push_back(8'(words.size()));
    foreach (words[i])
      put32(expected, words[i]);

    take(response);
    if (response.payload.size() != expected.size()) begin
      fail($sformatf("%s: %0d bytes, expected %0d", name, response.payload.size(), expected.size()));
    end else begin
      foreach (expected[i])
        if (response.payload[i] != expected[i]) begin
          fail($sformatf("%s: byte %0d is 0x%02x, expected 0x%02x", name, i, response.payload[i],
                         expected[i]));
          break;
        end
    end
    if (response.payload.size() != 0
        && (response.length != 16'(expected.size()) || response.ip != host_ip(host)
            || response.port != 16'd50001 || response.mac != {8'h02, 8'h00, host_ip(host)}))
      fail($sformatf("%s: sideband length %0d ip %08x port %0d", name, response.length, response.ip,
                     response.port));
  endtask

  task automatic expect_quiet(input string name, input int span);
    repeat (span) @(posedge clk);
    if (incoming.size() != 0) begin
      fail($sformatf("%s: %0d unexpected responses", name, incoming.size()));
      incoming = {};
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [31:0] nonce;
  logic [31:0] s1, s2, s3;
  int          tally;
  int          pulse_cycles;
  longint      reset_cycle, response_cycle;

  function automatic logic [31:0] session_of(input int k);
    return {nonce[15:0], 16'(k)};
  endfunction

  // engine reset request pulse length, in system cycles
  always @(posedge clk)
    if (reset_pulse[0]) pulse_cycles++;

  initial begin
    response_t response;
    words_t    block;

    repeat (5) @(posedge clk);
    power_on = 1'b0;
    repeat (20) @(posedge clk);

    // The session takes the free-running count at the first good frame.
    tally = int'(cycle);
    first_frame <= 1'b1;
    @(posedge clk);
    first_frame <= 1'b0;
    repeat (10) @(posedge clk);

    // ---- session query -------------------------------------------------------
    send(0, OP_QUERY, 1, 0, 0, NONE);
    take(response);
    s1    = {response.payload[8], response.payload[9], response.payload[10], response.payload[11]};
    nonce = 32'(s1[31:16]);
    incoming.push_front(response);
    if (s1[15:0] != 16'd1 || int'(nonce) < tally || int'(nonce) > tally + 2)
      fail($sformatf("first session %08x, count at the first frame %0d", s1, tally));
    expect_response("query", 0, OP_QUERY, OK, 1, 0, s1);
    s2 = session_of(2);
    s3 = session_of(3);

    // ---- read, write, table write --------------------------------------------
    send(0, OP_READ, 2, s1, 16'h0000, NONE, 1);
    expect_response("board id", 0, OP_READ, OK, 2, s1, s1, {32'h534D5431});
    send(0, OP_WRITE, 3, s1, 16'h0013, {32'h0000_1680, 32'h00AB_0007});
    expect_response("write", 0, OP_WRITE, OK, 3, s1, s1);
    send(0, OP_READ, 4, s1, 16'h0012, NONE, 3);
    expect_response("read back", 0, OP_READ, OK, 4, s1, s1, {32'h00A0_0020, 32'h1680, 32'h00AB_0007});
    if (engine_regs.road_width != 16'h1680 || engine_regs.peak_min != 7'd7 || engine_regs.fit_window != 9'hAB)
      fail("engine register outputs");
    repeat (100) @(posedge clk);
    if (engine_copy != engine_regs)
      fail("engine copy not updated within 100 cycles");
    send(0, OP_READ, 5, s1, 16'h0018, NONE, 8);
    expect_response("road defaults", 0, OP_READ, OK, 5, s1, s1,
                    {32'h1_90C9, 32'h1_A106, 32'h1_B143, 32'h1_C180, 32'h3E80, 32'h4EBD, 32'h5EFA, 32'h6F37});
    send(0, OP_TABLE, 6, s1, 16'h1010, {32'h5, 32'h6, 32'h7});
    expect_response("table write", 0, OP_TABLE, OK, 6, s1, s1);
    send(0, OP_READ, 7, s1, 16'h1010, NONE, 3);
    expect_response("table read", 0, OP_READ, OK, 7, s1, s1, {32'h5, 32'h6, 32'h7});
    send(0, OP_WRITE, 8, s1, 16'h0040, {32'hC420_0000});
    expect_response("mdio command", 0, OP_WRITE, OK, 8, s1, s1);
    if (mdio_command != 32'hC420_0000)
      fail("mdio command output");
    send(0, OP_READ, 9, s1, 16'h0040, NONE, 2);
    expect_response("mdio read", 0, OP_READ, OK, 9, s1, s1, {32'h4420_0000, 32'h0000_BEEF});

    // ---- refused and dropped ---------------------------------------------------
    send(0, 8'h07, 10, s1, 0, NONE, 1);
    expect_response("unknown opcode", 0, 8'h07, BAD_REQUEST, 10, s1, s1);
    send(0, OP_READ, 10, s1, 0, NONE, 0);
    expect_response("count 0", 0, OP_READ, BAD_REQUEST, 10, s1, s1);
    send(0, OP_READ, 10, s1, 0, NONE, 65);
    expect_response("count 65", 0, OP_READ, BAD_REQUEST, 10, s1, s1);
    send(0, OP_WRITE, 10, s1, 16'h0013, {32'h1}, 2);
    expect_response("short write", 0, OP_WRITE, BAD_REQUEST, 10, s1, s1);
    send(0, OP_READ, 10, s1, 16'h0013, {32'h1}, 1);
    expect_response("read with data", 0, OP_READ, BAD_REQUEST, 10, s1, s1);
    send(0, OP_READ, 10, 32'h1234_0001, 16'h0013, NONE, 1);
    expect_response("no session", 0, OP_READ, NO_SESSION, 10, 32'h1234_0001, s1);
    send_raw(0, {8'h01, OP_READ, 8'h00, 8'h0A});
    send_raw(0, {8'h02, OP_QUERY, 8'h00, 8'h0A, 8'h0, 8'h0, 8'h0, 8'h0, 8'h0, 8'h0, 8'h0, 8'h0,
                 8'h0, 8'h0, 8'h0, 8'h0});
    tally = 0;
    fork
      begin
        repeat (200) begin
          @(posedge clk);
          tally += int'(request_dropped);
        end
      end
    join
    if (tally != 2)
      fail($sformatf("%0d dropped pulses, expected 2", tally));
    expect_quiet("dropped datagrams", 10);

    // ---- bad addresses, stored -------------------------------------------------
    send(0, OP_WRITE, 11, s1, 16'h0000, {32'h1});
    expect_response("write of a read-only register", 0, OP_WRITE, BAD_ADDRESS, 11, s1, s1);
    send(0, OP_WRITE, 11, s1, 16'h0000, {32'h1});
    expect_response("bad address replayed", 0, OP_WRITE, BAD_ADDRESS, 11, s1, s1);
    send(0, OP_WRITE, 12, s1, 16'h0013, {32'h55, 32'h66, 32'h77, 32'h88, 32'h99});
    expect_response("write across a read-only hole", 0, OP_WRITE, BAD_ADDRESS, 12, s1, s1);
    send(0, OP_READ, 13, s1, 16'h0013, NONE, 1);
    expect_response("nothing written", 0, OP_READ, OK, 13, s1, s1, {32'h1680});
    send(0, OP_READ, 14, s1, 16'h0009, NONE, 1);
    expect_response("unmapped", 0, OP_READ, BAD_ADDRESS, 14, s1, s1);
    send(0, OP_READ, 15, s1, 16'h0132, NONE, 2);
    expect_response("past the counters", 0, OP_READ, BAD_ADDRESS, 15, s1, s1);
    send(0, OP_READ, 16, s1, 16'h6FFF, NONE, 2);
    expect_response("past the tables", 0, OP_READ, BAD_ADDRESS, 16, s1, s1);
    send(0, OP_READ, 17, s1, 32'h0001_0000, NONE, 1);
    expect_response("address above 16 bits", 0, OP_READ, BAD_ADDRESS, 17, s1, s1);
    send(0, OP_TABLE, 18, s1, 16'h0013, {32'h1});
    expect_response("table write to the system domain", 0, OP_TABLE, BAD_ADDRESS, 18, s1, s1);
    send(0, OP_TABLE, 19, s1, 16'h13FF, {32'h1, 32'h2});
    expect_response("table write across windows", 0, OP_TABLE, BAD_ADDRESS, 19, s1, s1);
    send(0, OP_WRITE, 20, s1, 16'h13FF, {32'h1, 32'h2});
    expect_response("write across windows", 0, OP_WRITE, OK, 20, s1, s1);

    // ---- stale and packet id wrap -------------------------------------------------
    send(0, OP_READ, 19, s1, 16'h0013, NONE, 1);
    expect_response("stale", 0, OP_READ, STALE, 19, s1, s1);
    send(0, OP_WRITE, 16'h7F00, s1, 16'h0035, {32'h0A00_0062});
    expect_response("id 0x7f00", 0, OP_WRITE, OK, 16'h7F00, s1, s1);
    send(0, OP_WRITE, 16'hFE00, s1, 16'h0035, {32'h0A00_0062});
    expect_response("id 0xfe00", 0, OP_WRITE, OK, 16'hFE00, s1, s1);
    send(0, OP_WRITE, 16'hFFFF, s1, 16'h0035, {32'h0A00_0063});
    expect_response("id 0xffff", 0, OP_WRITE, OK, 16'hFFFF, s1, s1);
    send(0, OP_READ, 16'h0000, s1, 16'h0035, NONE, 1);
    expect_response("id wraps to 0", 0, OP_READ, OK, 0, s1, s1, {32'h0A00_0063});
    send(0, OP_READ, 16'h8000, s1, 16'h0035, NONE, 1);
    expect_response("id half a range ahead", 0, OP_READ, STALE, 16'h8000, s1, s1);

    // ---- replay without execution ---------------------------------------------------
    repeat (5) begin
      @(posedge rgmii_clk) rgmii_events[0] <= 1'b1;
      @(posedge rgmii_clk) rgmii_events[0] <= 1'b0;
    end
    repeat (100) @(posedge clk);
    send(0, OP_READ, 21, s1, 16'h0128, NONE, 1);
    expect_response("counter", 0, OP_READ, OK, 21, s1, s1, {32'd5});
    send(0, OP_WRITE, 22, s1, 16'h0005, {32'h1});
    expect_response("counter clear", 0, OP_WRITE, OK, 22, s1, s1);
    repeat (3) begin
      @(posedge rgmii_clk) rgmii_events[0] <= 1'b1;
      @(posedge rgmii_clk) rgmii_events[0] <= 1'b0;
    end
    system_events[2] <= 1'b1;
    @(posedge clk);
    system_events[2] <= 1'b0;
    repeat (100) @(posedge clk);
    send(0, OP_WRITE, 22, s1, 16'h0005, {32'h1});
    expect_response("counter clear replayed", 0, OP_WRITE, OK, 22, s1, s1);
    send(0, OP_READ, 23, s1, 16'h0128, NONE, 7);
    expect_response("clear not executed twice", 0, OP_READ, OK, 23, s1, s1,
                    {32'd3, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd1});

    // a read right behind a clear finds counters the sweep has not reached
    send(5, OP_WRITE, 1, s1, 16'h0005, {32'h1});
    send(5, OP_READ, 2, s1, 16'h0128, NONE, 8, 0);
    expect_response("second clear", 5, OP_WRITE, OK, 1, s1, s1);
    expect_response("read during the sweep", 5, OP_READ, OK, 2, s1, s1,
                    {32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0});

    // ---- version and late lock ------------------------------------------------------
    send(5, OP_READ, 3, s1, 16'h0006, NONE, 1);
    expect_response("version", 5, OP_READ, OK, 3, s1, s1, {32'h0001_0002});
    bunch_lock_late <= 1'b1;
    repeat (100) @(posedge clk);
    send(5, OP_READ, 4, s1, 16'h0001, NONE, 2);
    expect_response("late lock live and latched", 5, OP_READ, OK, 4, s1, s1, {32'h0000_083D, 32'h0000_0800});
    bunch_lock_late <= 1'b0;
    repeat (100) @(posedge clk);
    send(5, OP_READ, 5, s1, 16'h010D, NONE, 1);
    expect_response("late lock counted", 5, OP_READ, OK, 5, s1, s1, {32'd1});
    send(5, OP_WRITE, 6, s1, 16'h0002, {32'h0000_0800});
    expect_response("late lock cleared", 5, OP_WRITE, OK, 6, s1, s1);
    send(5, OP_READ, 7, s1, 16'h0001, NONE, 2);
    expect_response("late lock gone", 5, OP_READ, OK, 7, s1, s1, {32'h0000_003D, 32'h0000_0000});

    // ---- reference lock, lane reports and lock counts -----------------------------
    reference_locked <= 1'b1;
    repeat (100) @(posedge clk);
    send(5, OP_READ, 8, s1, 16'h0001, NONE, 2);
    expect_response("reference locked", 5, OP_READ, OK, 8, s1, s1, {32'h0000_103D, 32'h0000_0000});
    reference_locked <= 1'b0;
    repeat (100) @(posedge clk);
    send(5, OP_READ, 9, s1, 16'h0001, NONE, 2);
    expect_response("reference lock lost", 5, OP_READ, OK, 9, s1, s1, {32'h0000_003D, 32'h0000_1000});
    send(5, OP_READ, 10, s1, 16'h0130, NONE, 1);
    expect_response("reference loss counted", 5, OP_READ, OK, 10, s1, s1, {32'd1});

    for (int k = 0; k < 8; k++)
      lane_eye[k] <= {k[0], !k[0], 7'(70 + k), 7'(10 + k), 7'(40 + k)};
    repeat (10) @(posedge clk);
    send(5, OP_READ, 11, s1, 16'h0140, NONE, 8);
    expect_response("lane reports", 5, OP_READ, OK, 11, s1, s1,
                    {32'h0146_0A28, 32'h0247_0B29, 32'h0148_0C2A, 32'h0249_0D2B,
                     32'h014A_0E2C, 32'h024B_0F2D, 32'h014C_102E, 32'h024D_112F});
    send(5, OP_WRITE, 12, s1, 16'h0143, {32'h0});
    expect_response("lane report read only", 5, OP_WRITE, BAD_ADDRESS, 12, s1, s1);
    send(5, OP_READ, 13, s1, 16'h0138, NONE, 1);
    expect_response("hole below the lane locks", 5, OP_READ, BAD_ADDRESS, 13, s1, s1);

    @(posedge engine_clk) link_lock_events[1][0] <= 1'b1;
    @(posedge engine_clk) link_lock_events[1][0] <= 1'b0;
    repeat (3) begin
      @(posedge engine_clk) bunch_lock_events[1] <= 1'b1;
      @(posedge engine_clk) bunch_lock_events[1] <= 1'b0;
    end
    repeat (200) @(posedge clk);
    send(5, OP_READ, 14, s1, 16'h0148, NONE, 8);
    expect_response("lane locks", 5, OP_READ, OK, 14, s1, s1,
                    {32'd0, 32'd0, 32'd1, 32'd0, 32'd0, 32'd0, 32'd0, 32'd3});

    // ---- image words, occupancy interval, flash counters ---------------------------
    send(5, OP_READ, 15, s1, 16'h0006, NONE, 3);
    expect_response("version, image and build", 5, OP_READ, OK, 15, s1, s1,
                    {32'h0001_0002, 32'h5349_0101, 32'h966F_1330});
    send(5, OP_WRITE, 16, s1, 16'h0007, {32'h0});
    expect_response("image read only", 5, OP_WRITE, BAD_ADDRESS, 16, s1, s1);
    send(5, OP_READ, 17, s1, 16'h0016, NONE, 1);
    expect_response("occupancy interval default", 5, OP_READ, OK, 17, s1, s1, {32'd11223});
    if (engine_regs.occupancy_interval != 24'd11223)
      fail("occupancy interval output");
    send(5, OP_WRITE, 18, s1, 16'h0016, {32'hFF12_3456});
    expect_response("occupancy interval write", 5, OP_WRITE, OK, 18, s1, s1);
    send(5, OP_READ, 19, s1, 16'h0016, NONE, 1);
    expect_response("occupancy interval read back", 5, OP_READ, OK, 19, s1, s1, {32'h0012_3456});
    if (engine_regs.occupancy_interval != 24'h12_3456)
      fail("occupancy interval output after the write");
    send(5, OP_READ, 20, s1, 16'h0017, NONE, 1);
    expect_response("hole above the occupancy interval", 5, OP_READ, BAD_ADDRESS, 20, s1, s1);

    @(posedge clk) flash_events <= 2'b01;
    @(posedge clk) flash_events <= 2'b11;
    @(posedge clk) flash_events <= 2'b01;
    @(posedge clk) flash_events <= 2'b00;
    repeat (200) @(posedge clk);
    send(5, OP_READ, 21, s1, 16'h0130, NONE, 3);
    expect_response("flash counters", 5, OP_READ, OK, 21, s1, s1, {32'd1, 32'd3, 32'd1});
    send(5, OP_READ, 22, s1, 16'h0133, NONE, 1);
    expect_response("hole above the flash counters", 5, OP_READ, BAD_ADDRESS, 22, s1, s1);
    send(5, OP_READ, 23, s1, 16'h0050, NONE, 1);
    expect_response("flash registers not in the control registers", 5, OP_READ, BAD_ADDRESS, 23, s1, s1);
    send(5, OP_READ, 24, s1, 16'h0240, NONE, 1);
    expect_response("beyond the system domain", 5, OP_READ, BAD_ADDRESS, 24, s1, s1);

    // ---- ORBIT write toggle ------------------------------------------------------------
    begin
      logic toggle_before;
      toggle_before = orbit_write;
      send(5, OP_WRITE, 25, s1, 16'h0010, {32'd3564, 32'd40});
      expect_response("orbit rewritten with its value", 5, OP_WRITE, OK, 25, s1, s1);
      if (orbit_write == toggle_before)
        fail("ORBIT write did not flip the toggle");
      toggle_before = orbit_write;
      send(5, OP_WRITE, 26, s1, 16'h0011, {32'd40});
      expect_response("seed latency write", 5, OP_WRITE, OK, 26, s1, s1);
      if (orbit_write != toggle_before)
        fail("a write of another register flipped the ORBIT toggle");
    end

    // ---- identity load ------------------------------------------------------------------
    @(posedge clk) identity_load <= 1'b1;
    @(posedge clk) identity_load <= 1'b0;
    send(5, OP_READ, 27, s1, 16'h0030, NONE, 7);
    expect_response("identity loaded", 5, OP_READ, OK, 27, s1, s1,
                    {32'h0200, 32'h0A00_000B, 32'h0A00_000B, 32'h0200, 32'h0A00_0063, 32'h0A00_0063,
                     32'hC351_C352});
    if (board_mac != 48'h0200_0A00_000B || board_ip != 32'h0A00_000B || readout_mac != 48'h0200_0A00_0063
        || readout_ip != 32'h0A00_0063 || readout_port != 32'hC351_C352)
      fail("network outputs after the identity load");
    send(5, OP_WRITE, 28, s1, 16'h0032, {32'h0A00_0002});
    expect_response("write after the load", 5, OP_WRITE, OK, 28, s1, s1);
    send(5, OP_READ, 29, s1, 16'h0032, NONE, 1);
    expect_response("write wins over the load", 5, OP_READ, OK, 29, s1, s1, {32'h0A00_0002});

    // ---- lookup stall, copies one to four cycles behind ------------------------------
    block = {};
    for (int i = 0; i < 64; i++)
      block.push_back(32'h100 + i);
    send(1, OP_TABLE, 1, s1, 16'h2000, block);
    send(1, OP_TABLE, 1, s1, 16'h2000, block, 64, 1);
    expect_response("long table write", 1, OP_TABLE, OK, 1, s1, s1);
    expect_response("copy one cycle behind", 1, OP_TABLE, OK, 1, s1, s1);
    for (int i = 0; i < 64; i++)
      if (writes_of(16'h2000 + i) != 1) begin
        fail($sformatf("table address %04x written %0d times", 16'h2000 + i, writes_of(16'h2000 + i)));
        break;
      end

    send(1, OP_TABLE, 2, s1, 16'h1030, {32'h5});
    send(2, OP_WRITE, 1, s1, 16'h1030, {32'h6}, 1, 0);
    for (int spacing = 1; spacing <= 4; spacing++)
      send(1, OP_TABLE, 2, s1, 16'h1030, {32'h5}, 1, spacing);
    expect_response("original", 1, OP_TABLE, OK, 2, s1, s1);
    expect_response("other key", 2, OP_WRITE, OK, 1, s1, s1);
    for (int spacing = 1; spacing <= 4; spacing++)
      expect_response($sformatf("copy %0d cycles behind", spacing), 1, OP_TABLE, OK, 2, s1, s1);
    send(1, OP_READ, 3, s1, 16'h1030, NONE, 1);
    expect_response("last writer stays", 1, OP_READ, OK, 3, s1, s1, {32'h6});

    // ---- timeout with the engine held in reset ---------------------------------------
    engine_hold = 1'b1;
    repeat (20) @(posedge clk);
    send(0, OP_WRITE, 24, s1, 16'h1020, {32'h88});
    send(0, OP_WRITE, 24, s1, 16'h1020, {32'h88}, 1, 10);
    expect_response("timeout", 0, OP_WRITE, TIMEOUT, 24, s1, s1);
    expect_response("copy during the wait", 0, OP_WRITE, TIMEOUT, 24, s1, s1);
    if (writes_of(16'h1020) != 0)
      fail("write applied in reset");
    send(0, OP_READ, 25, s1, 16'h0003, NONE, 2);
    expect_response("system answers", 0, OP_READ, OK, 25, s1, s1, {32'h0, 32'h1});

    // an access that waits for the release is served
    send(0, OP_READ, 26, s1, 16'h1010, NONE, 1);
    repeat (100) @(posedge clk);
    engine_hold = 1'b0;
    expect_response("released during the wait", 0, OP_READ, OK, 26, s1, s1, {32'h5});

    // first access after the release
    engine_hold = 1'b1;
    repeat (20) @(posedge clk);
    send(0, OP_WRITE, 27, s1, 16'h1020, {32'h99});
    wait (dut.bridge_start);
    @(posedge clk);
    engine_hold = 1'b0;
    expect_response("first access after release", 0, OP_WRITE, OK, 27, s1, s1);
    if (writes_of(16'h1020) != 1)
      fail("first access after release not written once");

    // ---- engine reset request ----------------------------------------------------------
    pulse_cycles = 0;
    send(0, OP_RESET, 28, s1, 32'h01, NONE);
    expect_response("engine reset request", 0, OP_RESET, OK, 28, s1, s1);
    repeat (200) @(posedge clk);
    if (pulse_cycles < 64)
      fail($sformatf("engine reset pulse of %0d cycles", pulse_cycles));
    send(0, OP_READ, 29, s1, 16'h1010, NONE, 1);
    expect_response("tables kept", 0, OP_READ, OK, 29, s1, s1, {32'h5});
    if (engine_copy != engine_regs)
      fail("engine copy lost over an engine reset");
    send(0, OP_RESET, 30, s1, 32'h0, NONE);
    expect_response("empty reset mask", 0, OP_RESET, OK, 30, s1, s1);

    // ---- busy, lease and least recently used -------------------------------------------
    // Hosts 0 to 2 hold entries. Hosts 3 to 7 fill the store and host 8
    // finds no free entry.
    repeat (4 * TICK) @(posedge clk);
    for (int host = 0; host < 8; host++) begin
      send(host, OP_WRITE, 100, s1, 16'h3000 + host, {32'(host)});
      expect_response($sformatf("host %0d", host), host, OP_WRITE, OK, 100, s1, s1);
    end
    send(8, OP_WRITE, 100, s1, 16'h3008, {32'h8});
    expect_response("busy", 8, OP_WRITE, BUSY, 100, s1, s1);
    send(8, OP_QUERY, 100, 0, 0, NONE);
    expect_response("query while full", 8, OP_QUERY, OK, 100, 0, s1);
    if (writes_of(16'h3008) != 0)
      fail("busy request executed");

    // Host 0 is used again, so host 1 is the least recently used when the
    // lease has passed.
    send(0, OP_WRITE, 100, s1, 16'h3000, {32'h0});
    expect_response("replay renews the lease", 0, OP_WRITE, OK, 100, s1, s1);
    repeat (3 * TICK + 16) @(posedge clk);
    send(8, OP_WRITE, 100, s1, 16'h3008, {32'h8});
    expect_response("entry after the lease", 8, OP_WRITE, OK, 100, s1, s1);
    send(0, OP_WRITE, 100, s1, 16'h3000, {32'h0});
    expect_response("kept entry replays", 0, OP_WRITE, OK, 100, s1, s1);
    if (writes_of(16'h3000) != 1)
      fail("host 0 executed again, its entry was replaced instead of host 1");
    send(1, OP_WRITE, 100, s1, 16'h3001, {32'h1});
    expect_response("replaced entry executes", 1, OP_WRITE, OK, 100, s1, s1);
    if (writes_of(16'h3001) != 2)
      fail("host 1 was not the least recently used entry");

    // ---- system reset request ---------------------------------------------------------
    send(0, OP_WRITE, 101, s1, 16'h0013, {32'h1234});
    expect_response("before reset", 0, OP_WRITE, OK, 101, s1, s1);
    send(0, OP_RESET, 102, s1, 32'h80, NONE);
    send(1, OP_READ, 101, s1, 16'h0000, NONE, 1, 0);
    send(2, OP_READ, 101, s1, 16'h0000, NONE, 1, 30);
    take(response);
    response_cycle = response.cycle;
    incoming.push_front(response);
    expect_response("reset response", 0, OP_RESET, OK, 102, s1, s2);
    wait (rst);
    reset_cycle = cycle;
    repeat (3) @(posedge clk);
    if (engine_copy.road_width != 16'h1234)
      fail("engine copy changed during the system reset");
    if (reset_cycle - response_cycle < 64)
      fail($sformatf("reset %0d cycles after the response", reset_cycle - response_cycle));
    expect_quiet("requests behind the reset", 400);
    send(0, OP_RESET, 102, s1, 32'h80, NONE);
    expect_response("retry of the reset", 0, OP_RESET, NO_SESSION, 102, s1, s2);
    send(0, OP_READ, 1, s2, 16'h0013, NONE, 1);
    expect_response("defaults after reset", 0, OP_READ, OK, 1, s2, s2, {32'd5760});
    if (engine_copy != engine_regs || engine_copy.road_width != 16'd5760)
      fail("engine copy without the defaults after the system reset");
    send(0, OP_READ, 2, s2, 16'h0128, NONE, 1);
    expect_response("counters after reset", 0, OP_READ, OK, 2, s2, s2, {32'd0});

    // ---- system reset through RESET_CONTROL ---------------------------------------------
    send(3, OP_WRITE, 1, s2, 16'h0003, {32'h40});
    expect_response("reset by register", 3, OP_WRITE, OK, 1, s2, s3);
    wait (rst);
    wait (!rst);
    send(3, OP_QUERY, 2, 0, 0, NONE);
    expect_response("third session", 3, OP_QUERY, OK, 2, 0, s3);

    // ---- with stalls on both streams -----------------------------------------------------
    stall_percent = 30;
    send(4, OP_WRITE, 1, s3, 16'h0031, {32'hA5A5_0001, 32'h0A00_0007});
    expect_response("stalled write", 4, OP_WRITE, OK, 1, s3, s3);
    send(4, OP_READ, 2, s3, 16'h0030, NONE, 3);
    expect_response("stalled read", 4, OP_READ, OK, 2, s3, s3, {32'h0200, 32'hA5A5_0001, 32'h0A00_0007});
    if (board_mac != 48'h0200_A5A5_0001 || board_ip != 32'h0A00_0007)
      fail("network register outputs");
    stall_percent = 0;

    repeat (100) @(posedge clk);
    if (incoming.size() != 0)
      fail($sformatf("%0d responses left unchecked", incoming.size()));
    if (errors == 0)
      $display("PASS tb_regs");
    else
      $display("FAIL tb_regs: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR timeout of the testbench");
    $display("FAIL tb_regs");
    $finish;
  end

endmodule
