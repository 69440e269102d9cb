// ----------------------------------------------------------------------------
// tb_dcfifo.sv  Registered ready and word order of the FIFO
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_dcfifo;

  localparam int WIDTH      = 9;
  localparam int DEPTH_LOG2 = 3;

  logic             wr_clk = 1'b0, rd_clk = 1'b0;
  logic             wr_rst = 1'b1, rd_rst = 1'b1;
  logic             wr_valid = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_ready, wr_drop;
  logic [15:0]      wr_drop_count;
  logic             rd_valid, rd_ready = 1'b0, rd_held;
  logic [WIDTH-1:0] rd_data;

  dcfifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // ---- clocks ---------------------------------------------------------------
  // The read clock drifts against the write clock, so every phase is met.
  real rd_half = 4.1;

  always #4.0 wr_clk = !wr_clk;
  always #(rd_half) rd_clk = !rd_clk;

  always @(posedge rd_clk) rd_half = 3.3 + 1.6 * ($urandom_range(0, 1000) / 1000.0);

  // ---- reference ready ------------------------------------------------------
  // The ready of a plain comparison: low while the write reset has not seen
  // an edge since it ended, while the read reset is still held on the write
  // side, and while the FIFO is full against the synchronized read pointer.
  // The registered ready must never be high when this one is low. It must
  // equal it in every cycle in which the synchronized read pointer and read
  // reset did not change at the last edge, so it lags by one cycle at most.
  logic                wr_rst_seen;
  logic [DEPTH_LOG2:0] full_gray;
  logic [DEPTH_LOG2:0] sync_before;
  logic                reset_before;
  logic                reference, read_side_moved;
  int                  errors = 0, lag_cycles = 0;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) wr_rst_seen <= 1'b1;
    else        wr_rst_seen <= 1'b0;

  always_ff @(posedge wr_clk) begin
    sync_before  <= dut.rd_gray_sync;
    reset_before <= dut.rd_reset_at_wr[1];
  end

  assign full_gray       = {~dut.rd_gray_sync[DEPTH_LOG2 -: 2], dut.rd_gray_sync[DEPTH_LOG2-2:0]};
  assign reference       = !wr_rst_seen && !dut.rd_reset_at_wr[1]
                        && ((dut.wr_pointer ^ (dut.wr_pointer >> 1)) != full_gray);
  assign read_side_moved = sync_before != dut.rd_gray_sync || reset_before != dut.rd_reset_at_wr[1];

  task automatic compare_ready(input string when);
    if (wr_ready === 1'b1 && reference !== 1'b1 || wr_ready !== reference && !read_side_moved) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %0t: ready %b, reference %b, read side moved %b (%s)", $time, wr_ready,
                 reference, read_side_moved, when);
    end
  endtask

  always @(negedge wr_clk) begin
    compare_ready("mid-cycle");
    if (wr_ready !== reference) lag_cycles++;
  end

  always @(posedge wr_rst or posedge rd_rst) #0.1 compare_ready("reset asserted");

  // ---- writer and reader ----------------------------------------------------
  // Words written since the last reset of either side must come out in order.
  // A reset empties both sides, so the expected queue is cleared with it.
  logic [WIDTH-1:0] sent [$];
  int               written = 0, read = 0, full_cycles = 0;
  int               write_percent = 70, read_percent = 50;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      sent.push_back(wr_data);
      written++;
    end
    if (wr_valid && !wr_ready && !wr_rst_seen && !dut.rd_reset_at_wr[1])
      full_cycles++;
    wr_valid <= $urandom_range(1, 100) <= write_percent;
    wr_data  <= WIDTH'($urandom);
  end

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (sent.size() == 0) begin
        errors++;
        $display("ERROR %0t: word %h read from an empty FIFO", $time, rd_data);
      end else begin
        if (rd_data !== sent[0]) begin
          errors++;
          $display("ERROR %0t: read %h, expected %h", $time, rd_data, sent[0]);
        end
        void'(sent.pop_front());
      end
      read++;
    end
    rd_ready <= $urandom_range(1, 100) <= read_percent;
  end

  always @(posedge wr_rst or posedge rd_rst) sent.delete();

  // ---- resets ---------------------------------------------------------------
  // Each side is reset alone at random times, asserted off its clock edge.
  task automatic pulse_write_reset();
    #($urandom_range(1, 7) + 0.3) wr_rst = 1'b1;
    repeat ($urandom_range(1, 4)) @(posedge wr_clk);
    #0.5 wr_rst = 1'b0;
  endtask

  task automatic pulse_read_reset();
    #($urandom_range(1, 7) + 0.6) rd_rst = 1'b1;
    repeat ($urandom_range(1, 4)) @(posedge rd_clk);
    #0.5 rd_rst = 1'b0;
  endtask

  initial begin
    repeat (3) @(posedge wr_clk);
    #0.5 wr_rst = 1'b0;
    @(posedge rd_clk);
    #0.5 rd_rst = 1'b0;

    for (int round = 0; round < 60; round++) begin
      write_percent = (round % 3 == 0) ? 95 : 60;
      read_percent  = (round % 3 == 0) ? 20 : 70;
      repeat ($urandom_range(20, 400)) @(posedge wr_clk);
      case ($urandom_range(0, 2))
        0: pulse_write_reset();
        1: pulse_read_reset();
        default: fork pulse_write_reset(); pulse_read_reset(); join
      endcase
    end
    repeat (2000) @(posedge wr_clk);

    if (full_cycles == 0) begin
      errors++;
      $display("ERROR: the FIFO was never full");
    end
    if (read < 1000) begin
      errors++;
      $display("ERROR: only %0d words read", read);
    end
    if (errors == 0)
      $display("PASS tb_dcfifo: %0d words written, %0d read, %0d full cycles, %0d lag cycles",
               written, read, full_cycles, lag_cycles);
    else
      $display("FAIL tb_dcfifo: %0d errors", errors);
    $finish;
  end

endmodule
