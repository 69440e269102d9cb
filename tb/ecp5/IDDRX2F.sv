// ----------------------------------------------------------------------------
// IDDRX2F.sv  Behavioural IDDRX2F model for simulation
// ----------------------------------------------------------------------------
`timescale 1ps/1ps
module IDDRX2F (
  input  wire D,
  input  wire ECLK,
  input  wire SCLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q0,
  output reg  Q1,
  output reg  Q2,
  output reg  Q3
);

  // Accepted for netlists written by the synthesis flow, not modelled.
  parameter GSR = "ENABLED";

  // A sample is random when D moved less than this long before the edge.
  // Setup and hold are lumped ahead of the edge, so the eye centre found by
  // a delay search sits this far early.
  parameter integer SAMPLE_WINDOW_PS = 150;

  // A testbench may widen the window of one lane to close its eye.
  integer sample_window_ps = SAMPLE_WINDOW_PS;

  realtime last_change;

  initial last_change = -1.0e9;

  // The change time is taken on D edges, because an always @(D) here never
  // ran under Verilator in the board top level and every tap passed there.
  always @(posedge D or negedge D) last_change = $realtime;

  // A change in the time step of the edge itself is left to the order of
  // the simulator, as before, because the DDR start testbench loops an
  // ODDRX2F into this cell on the same edges.
  function automatic reg sample(input reg value);
    if ($realtime - last_change < sample_window_ps && $realtime != last_change)
      sample = $urandom_range(1, 0) == 1;
    else
      sample = value;
  endfunction

  // ==========================================================================
  // Sampling and shift on ECLK
  // ==========================================================================

  // Structure and timing follow the IDDRX2F cell of the Lattice ECP5
  // simulation library. Each ECLK edge samples one bit, and every rising edge
  // shifts the last two ECLK periods along, so that Q0 is the bit of the
  // earliest edge and Q3 the bit of the latest one.
  reg rising_bit, falling_bit;
  reg [3:0] shift;

  always @(posedge ECLK or posedge RST)
    if (RST) rising_bit <= 1'b0;
    else     rising_bit <= sample(D);

  always @(negedge ECLK or posedge RST)
    if (RST) falling_bit <= 1'b0;
    else     falling_bit <= sample(D);

  always @(posedge ECLK or posedge RST)
    if (RST) shift <= 4'b0000;
    else     shift <= {falling_bit, rising_bit, shift[3], shift[2]};

  // ==========================================================================
  // Word transfer
  // ==========================================================================

  // The cell leaves reset on the first ECLK rising edge after RST falls, and
  // from then on moves the shift register into the transfer register on every
  // second rising edge. That edge must be the one on which SCLK falls, which
  // holds only when ECLK is stopped while RST and the CLKDIVF reset are
  // released.
  reg       running;
  reg [1:0] transfer_phase;
  reg [3:0] transfer;

  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      running        <= 1'b0;
      transfer_phase <= 2'b00;
      transfer       <= 4'b0000;
    end else begin
      running <= 1'b1;
      if (running)
        transfer_phase <= {transfer_phase[0], !transfer_phase[0]};
      if (transfer_phase[1])
        transfer <= shift;
    end
  end

  always @(posedge SCLK or posedge RST)
    if (RST) {Q3, Q2, Q1, Q0} <= 4'b0000;
    else     {Q3, Q2, Q1, Q0} <= transfer;

  // ALIGNWD is tied low in this design
  always @(posedge ALIGNWD)
    $display("%m: ALIGNWD is not modelled");

  // ==========================================================================
  // Start checks
  // ==========================================================================

  // A start that breaks the rules below ends the simulation with $fatal, so
  // that every testbench and both simulators fail the run. RST must fall at
  // least one ECLK period after the last ECLK edge, and ECLK must not rise
  // again within one period of it. The period is the shortest one seen.
  realtime last_edge;
  realtime last_rise;
  realtime period;
  realtime release_time;
  reg      release_pending;

  initial begin
    last_edge       = -1.0;
    last_rise       = -1.0;
    period          = 0.0;
    release_time    = 0.0;
    release_pending = 1'b0;
  end

  always @(ECLK) begin
    if (ECLK === 1'b1) begin
      if (release_pending && $realtime - release_time < period)
        $fatal(1, "%m: ECLK rose %0.0f ps after RST fell, it must stay stopped for %0.0f ps",
               $realtime - release_time, period);
      release_pending = 1'b0;
      if (last_rise >= 0.0 && (period == 0.0 || $realtime - last_rise < period))
        period = $realtime - last_rise;
      last_rise = $realtime;
    end
    last_edge = $realtime;
  end

  always @(negedge RST) begin
    if (period > 0.0 && $realtime - last_edge < period)
      $fatal(1, "%m: RST fell %0.0f ps after an ECLK edge, ECLK must be stopped for the start",
             $realtime - last_edge);
    release_time    = $realtime;
    release_pending = 1'b1;
  end

  // SCLK is looked at 1 ps after the transfer edge, when a gearing clock
  // made in the same time step has settled. It must have fallen there.
  always @(posedge ECLK)
    if (!RST && transfer_phase[1]) begin
      #1;
      if (SCLK !== 1'b0)
        $fatal(1, "%m: word transfer on a rising SCLK edge, the cell and its CLKDIVF were not started together");
    end

endmodule
