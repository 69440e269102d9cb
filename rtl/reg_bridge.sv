// ----------------------------------------------------------------------------
// reg_bridge.sv  Register access into another clock domain
// ----------------------------------------------------------------------------
module reg_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        cancel,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,

  input  logic        local_clk,
  input  logic        local_rst,
  output logic        local_valid,
  output logic        local_write,
  output logic [15:0] local_address,
  output logic [31:0] local_wdata,
  input  logic        local_done,
  input  logic [31:0] local_rdata
);

  // ==========================================================================
  // Reset as a unit
  // ==========================================================================

  // Either reset is set into the other side asynchronously and released
  // there after two edges, so both toggles clear together and no acknowledge
  // from before a reset can be seen after it.
  logic [1:0] local_reset_sync;
  logic [1:0] system_reset_sync;
  logic       local_hold;
  logic       system_hold;

  always_ff @(posedge clk or posedge local_rst)
    if (local_rst) local_reset_sync <= 2'b11;
    else           local_reset_sync <= {local_reset_sync[0], 1'b0};

  always_ff @(posedge local_clk or posedge rst)
    if (rst) system_reset_sync <= 2'b11;
    else     system_reset_sync <= {system_reset_sync[0], 1'b0};

  assign local_hold  = local_reset_sync[1];
  assign system_hold = system_reset_sync[1];

  // ==========================================================================
  // System side
  // ==========================================================================

  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_address;
  logic [31:0] req_data;
  logic        pending;
  logic        loaded;
  logic        waiting;
  logic        reporting;
  logic [1:0]  ack_sync;
  logic        ack_toggle;
  logic [31:0] ack_data;

  // An access that has timed out still waits for its acknowledge, so that a
  // late one is never taken for the next access.
  (* crossing = "reg_bridge.system_side" *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      req_toggle  <= 1'b0;
      req_write   <= 1'b0;
      req_address <= '0;
      req_data    <= '0;
      pending     <= 1'b0;
      loaded      <= 1'b0;
      waiting     <= 1'b0;
      reporting   <= 1'b0;
      ack_sync    <= '0;
      done        <= 1'b0;
      rdata       <= '0;
    end else begin
      done     <= 1'b0;
      ack_sync <= {ack_sync[0], ack_toggle};

      // The bus is loaded once the previous access has ended and is held for
      // a cycle before the toggle. The requester keeps its inputs stable
      // until done or cancel.
      if (start) begin
        pending <= 1'b1;
        loaded  <= 1'b0;
      end else if (pending && !waiting && !loaded) begin
        loaded      <= 1'b1;
        req_write   <= write;
        req_address <= address;
        req_data    <= wdata;
      end else if (pending && loaded && !local_hold) begin
        pending    <= 1'b0;
        loaded     <= 1'b0;
        waiting    <= 1'b1;
        reporting  <= 1'b1;
        req_toggle <= !req_toggle;
      end

      if (waiting && ack_sync[1] == req_toggle) begin
        waiting <= 1'b0;
        done    <= reporting;
        rdata   <= ack_data;
      end

      if (cancel) begin
        pending   <= 1'b0;
        loaded    <= 1'b0;
        reporting <= 1'b0;
      end

      if (local_hold) begin
        req_toggle <= 1'b0;
        waiting    <= 1'b0;
        ack_sync   <= '0;
      end
    end
  end

  // ==========================================================================
  // Domain side
  // ==========================================================================

  logic [1:0] req_sync;
  logic       busy;

  (* crossing = "reg_bridge.local_side" *)
  always_ff @(posedge local_clk or posedge local_rst) begin
    if (local_rst) begin
      req_sync      <= '0;
      ack_toggle    <= 1'b0;
      ack_data      <= '0;
      busy          <= 1'b0;
      local_valid   <= 1'b0;
      local_write   <= 1'b0;
      local_address <= '0;
      local_wdata   <= '0;
    end else begin
      req_sync    <= {req_sync[0], req_toggle};
      local_valid <= 1'b0;

      if (!busy && req_sync[1] != ack_toggle) begin
        busy          <= 1'b1;
        local_valid   <= 1'b1;
        local_write   <= req_write;
        local_address <= req_address;
        local_wdata   <= req_data;
      end

      if (busy && local_done) begin
        busy       <= 1'b0;
        ack_toggle <= req_sync[1];
        ack_data   <= local_rdata;
      end

      if (system_hold) begin
        req_sync    <= '0;
        ack_toggle  <= 1'b0;
        busy        <= 1'b0;
        local_valid <= 1'b0;
      end
    end
  end

endmodule
