// ----------------------------------------------------------------------------
// long_monitor.sv  Queue depths, drops and recovery times
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

package long_monitor_pkg;

  // Crossing slots of tb_top, whose start and slot length are repeated
  // here. tb_long hands LINK_LEAD_PS to tb_top, so both see the same T0.
  // The links start 30 us after the oscillator, as in the top-level cases.
  localparam realtime LINK_LEAD_PS = 30.0e6;
  localparam realtime SLOT_PS      = 25000.0;
  localparam realtime T0           = 100000.0 + LINK_LEAD_PS;

  function automatic int slot_now();
    return int'(($realtime - T0) / SLOT_PS);
  endfunction

  // A run given +no_drops fails on the first drop or overflow.
  function automatic bit drops_fail();
    return $test$plusargs("no_drops");
  endfunction

endpackage

// ============================================================================
// Largest level of a queue
// ============================================================================

module queue_watch #(
  parameter string NAME  = "",
  parameter int    DEPTH = 16,
  parameter int    WIDTH = 5
) (
  input logic             clk,
  input logic [WIDTH-1:0] level
);
  import long_monitor_pkg::*;

  int highest = 0;
  int at_slot = 0;

  always @(posedge clk)
    if (int'(level) > highest) begin
      highest = int'(level);
      at_slot = slot_now();
    end

  final
    $display("depth  %-30s %4d of %4d  (slot %0d)", NAME, highest, DEPTH, at_slot);

endmodule

// ============================================================================
// Count of one-cycle drop or overflow pulses
// ============================================================================

module drop_watch #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic pulse
);
  import long_monitor_pkg::*;

  int count = 0;

  always @(posedge clk)
    if (pulse) begin
      if (count == 0)
        $display("%s slot %0d: first %s", drops_fail() ? "FAIL" : "NOTE", slot_now(), NAME);
      count++;
    end

  final
    $display("drops  %-30s %6d", NAME, count);

endmodule

// ============================================================================
// Changes of a status level
// ============================================================================

module level_watch #(
  parameter string NAME = ""
) (
  input logic level
);
  import long_monitor_pkg::*;

  string state;

  always @(level)
    if ($realtime > 0 && !$isunknown(level)) begin
      state = level ? "high" : "low";
      $display("NOTE slot %0d: %s %s", slot_now(), NAME, state);
    end

endmodule

// ============================================================================
// Hits resuming after a gap
// ============================================================================

// Only gaps of at least GAP crossings are reported, so the spacing of the
// hit stream itself never shows.
module gap_watch #(
  parameter string NAME = "",
  parameter int    GAP  = 40
) (
  input logic clk,
  input logic valid
);
  import long_monitor_pkg::*;

  int last_slot = -1;
  int words     = 0;

  always @(posedge clk)
    if (valid) begin
      if (last_slot < 0)
        $display("NOTE slot %0d: %s first word", slot_now(), NAME);
      else if (slot_now() - last_slot >= GAP)
        $display("NOTE slot %0d: %s words resume after %0d crossings", slot_now(), NAME,
                 slot_now() - last_slot);
      last_slot = slot_now();
      words++;
    end

  final
    $display("words  %-30s %6d", NAME, words);

endmodule
