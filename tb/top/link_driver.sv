// ----------------------------------------------------------------------------
// link_driver.sv  Serial lanes, forwarded clock and bunch clock
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

// ============================================================================
// One link
// ============================================================================

module link_driver #(
  parameter int LANES   = 2,
  parameter bit CLOCKED = 1'b1
) (
  output logic             clk,
  output logic [LANES-1:0] data
);

  // K28.5 of either disparity, sent past the end of the loaded symbols
  localparam logic [9:0] COMMA_NEGATIVE = 10'h17c;
  localparam logic [9:0] COMMA_POSITIVE = 10'h283;

  // Symbol k of lane m is entry LANES * k + m, because Icarus has no arrays
  // of queues.
  logic [9:0] symbols [$];
  int         mute_first [$];
  int         mute_length [$];
  int         stop_first [$];
  int         stop_length [$];

  bit      running  = 1'b0;
  realtime start_ps = 0.0;
  realtime bit_ps   = 2500.0;
  longint  slots    = 0;

  initial begin
    clk  = 1'b0;
    data = '0;
  end

  // ==========================================================================
  // Set-up, called by the testbench
  // ==========================================================================

  task automatic load(input int lane, input string path, input int count);
    int    fd, value, k, last;
    string line;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    k = 0;
    while (k < count && $fgets(line, fd) != 0) begin
      last = line.len() - 1;
      while (last >= 0 && (line[last] == 8'd10 || line[last] == 8'd13 || line[last] == 8'd32))
        last--;
      if (last < 0 || line[0] == "#")
        continue;
      if (last != 2 || $sscanf(line, "%h", value) != 1 || $isunknown(value))
        $fatal(1, "%s: line not understood: %s", path, line);
      while (symbols.size() <= LANES * k + lane)
        symbols.push_back(10'd0);
      symbols[LANES * k + lane] = 10'(value);
      k++;
    end
    $fclose(fd);
    if (k < count)
      $fatal(1, "%s: %0d symbols for %0d crossings", path, k, count);
  endtask

  function automatic void mute(input int first, input int length);
    mute_first.push_back(first);
    mute_length.push_back(length);
  endfunction

  function automatic void stop(input int first, input int length);
    stop_first.push_back(first);
    stop_length.push_back(length);
  endfunction

  // bit j of slot k at start + (10k + j) bit periods
  function automatic void start(input realtime first_bit_ps, input realtime period_ps,
                                input longint count);
    start_ps = first_bit_ps;
    bit_ps   = period_ps;
    slots    = count;
    running  = 1'b1;
  endfunction

  // ==========================================================================
  // Slot contents
  // ==========================================================================

  function automatic logic [9:0] symbol(input int lane, input longint slot);
    if (LANES * slot + lane < symbols.size())
      return symbols[LANES * slot + lane];
    return (slot % 2 == 0) ? COMMA_NEGATIVE : COMMA_POSITIVE;
  endfunction

  function automatic bit muted(input longint slot);
    foreach (mute_first[i])
      if (slot >= mute_first[i] && slot < mute_first[i] + mute_length[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit stopped(input longint slot);
    foreach (stop_first[i])
      if (slot >= stop_first[i] && slot < stop_first[i] + stop_length[i])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // ==========================================================================
  // Lanes and clock
  // ==========================================================================

  // A muted lane sends zeros. A stopped link keeps its last bit on every lane
  // and its clock low, as a pulled cable does.
  for (genvar m = 0; m < LANES; m++) begin : lane
    initial begin
      logic [9:0] value;
      bit         quiet, held;

      wait (running);
      for (longint k = 0; k < slots; k++) begin
        value = symbol(m, k);
        quiet = muted(k);
        held  = stopped(k);
        for (int j = 0; j < 10; j++) begin
          wait_until(start_ps + real'(10*k + j) * bit_ps);
          if (!held)
            data[m] = quiet ? 1'b0 : value[j];
        end
      end
    end
  end

  // an edge in the centre of every bit, low at every slot boundary
  if (CLOCKED) begin : forwarded
    initial begin
      wait (running);
      for (longint i = 0; i < 10 * slots; i++) begin
        wait_until(start_ps + (real'(i) + 0.5) * bit_ps);
        clk = (i % 2 == 0) && !stopped(i / 10);
      end
    end
  end

endmodule

// ============================================================================
// Bunch clock
// ============================================================================

module bunch_clock_driver #(
  parameter realtime PERIOD_PS = 25000.0
) (
  output logic clk
);

  int      stop_first [$];
  int      stop_length [$];
  bit      running  = 1'b0;
  realtime start_ps = 0.0;
  int      slots    = 0;
  realtime return_shift_ps = 0.0;

  initial
    clk = 1'b0;

  function automatic void stop(input int first, input int length);
    stop_first.push_back(first);
    stop_length.push_back(length);
  endfunction

  // The clock comes back from every stop this much later, or earlier when
  // negative, as after a change of the timing cable. The data pairs keep
  // their own timing.
  function automatic void shift_returns(input realtime shift_ps);
    return_shift_ps = shift_ps;
  endfunction

  function automatic realtime shift(input int slot);
    realtime total;
    total = 0.0;
    foreach (stop_first[i])
      if (slot >= stop_first[i] + stop_length[i])
        total = total + return_shift_ps;
    return total;
  endfunction

  function automatic void start(input realtime first_edge_ps, input int count);
    start_ps = first_edge_ps;
    slots    = count;
    running  = 1'b1;
  endfunction

  function automatic bit stopped(input int slot);
    foreach (stop_first[i])
      if (slot >= stop_first[i] && slot < stop_first[i] + stop_length[i])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // A stopped bunch clock stays low while the links keep running.
  initial begin
    wait (running);
    for (int k = 0; k < slots; k++) begin
      wait_until(start_ps + real'(k) * PERIOD_PS + shift(k));
      clk = !stopped(k);
      wait_until(start_ps + (real'(k) + 0.5) * PERIOD_PS + shift(k));
      clk = 1'b0;
    end
  end

endmodule
