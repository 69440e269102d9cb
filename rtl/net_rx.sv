// ----------------------------------------------------------------------------
// net_rx.sv  Frame buffer, protocol checks and dispatch
// ----------------------------------------------------------------------------
module net_rx (
  input  logic        clk,
  input  logic        rst,

  // receive FIFO
  input  logic        fifo_valid,
  input  logic [8:0]  fifo_data,
  output logic        fifo_ready,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,

  // request stream to register access
  output logic        req_valid,
  output logic [7:0]  req_data,
  output logic        req_last,
  input  logic        req_ready,
  output logic [47:0] req_mac,
  output logic [31:0] req_ip,
  output logic [15:0] req_port,

  // ARP and ICMP reply to the transmitter
  output logic        reply_valid,
  output logic        reply_arp,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [10:0] reply_length,
  input  logic        reply_done,
  input  logic [10:0] reply_address,
  output logic [7:0]  reply_data,

  output logic        frame_received,
  output logic        unsupported,
  output logic        request_dropped
);

  localparam logic [15:0] REGISTER_PORT = 16'd50010;
  localparam int          POSITIONS     = 43;

  typedef enum logic [2:0] {RECEIVE, CHECK, FOLD, DECIDE, REPLY, REQUEST} state_t;

  state_t state;

  // ==========================================================================
  // FIFO input
  // ==========================================================================

  // The ready is registered, so one more word can arrive in the cycle that
  // stops reception. That word waits in word_q until reception resumes.
  logic       word_valid;
  logic [8:0] word_q;
  logic       take;
  logic       receiving;

  assign take = word_valid && state == RECEIVE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fifo_ready <= 1'b0;
      word_valid <= 1'b0;
      word_q     <= '0;
    end else begin
      fifo_ready <= state == RECEIVE && !(take && word_q[8] && word_q[1] && word_q[0] && receiving);
      if (fifo_valid && fifo_ready) begin
        word_valid <= 1'b1;
        word_q     <= fifo_data;
      end else if (take) begin
        word_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Frame buffer
  // ==========================================================================

  // Byte n of a frame is stored at word n - 34 (modulo 2,048), so the reply
  // payload, which starts at byte 34, is read at the transmitter's own
  // address without an adder between its flops and the block RAM.
  localparam logic [10:0] BUFFER_OFFSET = 11'd34;

  logic [7:0]  buffer [2048];
  logic [10:0] index;
  logic [10:0] write_address;
  logic [10:0] read_address;
  logic [10:0] stream_address;
  logic [7:0]  buffer_out, buffer_out_q;
  logic        buffer_write;

  assign buffer_write = take && !word_q[8] && receiving;
  assign read_address = (state == REQUEST) ? stream_address : reply_address;

  always_ff @(posedge clk) begin
    if (buffer_write)
      buffer[write_address] <= word_q[7:0];
    buffer_out <= buffer[read_address];
  end

  // nothing but a flop after the block RAM output
  always_ff @(posedge clk)
    buffer_out_q <= buffer_out;

  // ==========================================================================
  // Header fields
  // ==========================================================================

  logic [POSITIONS-1:0] at;
  logic [7:0]           byte_q, last_byte;
  logic [15:0]          ethertype;
  logic                 arp_ok, ip_ok;
  logic [15:0]          total_length;
  logic [7:0]           protocol;
  logic [15:0]          dest_port;
  logic [15:0]          udp_length;
  logic [7:0]           version;
  logic [7:0]           icmp_type, icmp_code;
  logic [15:0]          icmp_checksum;
  logic [19:0]          header_sum;
  logic [47:0]          peer_mac;
  logic [31:0]          peer_ip;
  logic [15:0]          peer_port;
  logic [7:0]           ip_byte;
  logic                 is_arp, is_ipv4;
  logic                 type_arp;

  assign byte_q  = word_q[7:0];
  assign is_arp  = ethertype == 16'h0806;
  assign is_ipv4 = ethertype == 16'h0800;

  // position and receive state, at the speed of the FIFO words
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      receiving     <= 1'b0;
      index         <= '0;
      write_address <= -BUFFER_OFFSET;
      at            <= '0;
    end else if (take) begin
      if (word_q[8]) begin
        // start word, or end word
        receiving <= !word_q[1];
        if (!word_q[1]) begin
          index         <= '0;
          write_address <= -BUFFER_OFFSET;
          at            <= POSITIONS'(1);
        end
      end else if (receiving) begin
        index         <= index + 11'd1;
        write_address <= write_address + 11'd1;
        at            <= at << 1;
      end
    end
  end

  // The fields are taken one cycle after their byte, so the byte compares
  // start at flops. The last byte is taken by the end of the end word's
  // cycle, before the checks that follow it read any field.
  logic                 field_start, field_byte_valid;
  logic [7:0]           field_byte;
  logic                 field_ip_match;
  logic [POSITIONS-1:6] field_at;

  // The board address byte that a target address byte at this position is
  // compared with. The compare is registered with the byte, so the ARP and
  // IPv4 checks read one flop.
  always_comb begin
    if (at[30] || at[38])      ip_byte = board_ip[31:24];
    else if (at[31] || at[39]) ip_byte = board_ip[23:16];
    else if (at[32] || at[40]) ip_byte = board_ip[15:8];
    else                       ip_byte = board_ip[7:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      field_start      <= 1'b0;
      field_byte_valid <= 1'b0;
      field_byte       <= '0;
      field_ip_match   <= 1'b0;
      field_at         <= '0;
    end else begin
      field_start      <= take && word_q[8] && !word_q[1];
      field_byte_valid <= take && !word_q[8] && receiving;
      field_byte       <= byte_q;
      field_ip_match   <= byte_q == ip_byte;
      field_at         <= at[POSITIONS-1:6];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last_byte     <= '0;
      ethertype     <= '0;
      type_arp      <= 1'b0;
      arp_ok        <= 1'b0;
      ip_ok         <= 1'b0;
      total_length  <= '0;
      protocol      <= '0;
      dest_port     <= '0;
      udp_length    <= '0;
      version       <= '0;
      icmp_type     <= '0;
      icmp_code     <= '0;
      icmp_checksum <= '0;
      header_sum    <= '0;
      peer_mac      <= '0;
      peer_ip       <= '0;
      peer_port     <= '0;
    end else if (field_start) begin
      arp_ok     <= 1'b1;
      ip_ok      <= 1'b1;
      header_sum <= '0;
    end else if (field_byte_valid) begin
      last_byte <= field_byte;

      // Ethernet
      if (|field_at[11:6])  peer_mac  <= {peer_mac[39:0], field_byte};
      if (|field_at[13:12]) ethertype <= {ethertype[7:0], field_byte};
      // The frame type is registered with the second type byte, so the
      // address field enables from byte 22 on read a flop, not the compare.
      if (field_at[13])     type_arp  <= {ethertype[7:0], field_byte} == 16'h0806;

      // ARP request
      if (field_at[14] && field_byte != 8'h00) arp_ok <= 1'b0;
      if (field_at[15] && field_byte != 8'h01) arp_ok <= 1'b0;
      if (field_at[16] && field_byte != 8'h08) arp_ok <= 1'b0;
      if (field_at[17] && field_byte != 8'h00) arp_ok <= 1'b0;
      if (field_at[18] && field_byte != 8'h06) arp_ok <= 1'b0;
      if (field_at[19] && field_byte != 8'h04) arp_ok <= 1'b0;
      if (field_at[20] && field_byte != 8'h00) arp_ok <= 1'b0;
      if (field_at[21] && field_byte != 8'h01) arp_ok <= 1'b0;
      if (|field_at[41:38] && !field_ip_match) arp_ok <= 1'b0;
      if (type_arp && |field_at[27:22]) peer_mac <= {peer_mac[39:0], field_byte};
      if (type_arp && |field_at[31:28]) peer_ip  <= {peer_ip[23:0], field_byte};

      // IPv4 header, summed a 16-bit word at a time
      if (field_at[14] && field_byte != 8'h45) ip_ok <= 1'b0;
      if (field_at[20] && field_byte[5:0] != 6'd0) ip_ok <= 1'b0;
      if (field_at[21] && field_byte != 8'h00) ip_ok <= 1'b0;
      if (|field_at[33:30] && !field_ip_match) ip_ok <= 1'b0;
      if (|field_at[17:16]) total_length <= {total_length[7:0], field_byte};
      if (field_at[23])     protocol     <= field_byte;
      if (!type_arp && |field_at[29:26]) peer_ip <= {peer_ip[23:0], field_byte};
      if (field_at[15] || field_at[17] || field_at[19] || field_at[21] || field_at[23] || field_at[25]
          || field_at[27] || field_at[29] || field_at[31] || field_at[33])
        header_sum <= header_sum + {4'd0, last_byte, field_byte};

      // UDP or ICMP
      if (|field_at[35:34]) peer_port     <= {peer_port[7:0], field_byte};
      if (|field_at[37:36]) dest_port     <= {dest_port[7:0], field_byte};
      if (|field_at[39:38]) udp_length    <= {udp_length[7:0], field_byte};
      if (|field_at[37:36]) icmp_checksum <= {icmp_checksum[7:0], field_byte};
      if (field_at[34])     icmp_type     <= field_byte;
      if (field_at[35])     icmp_code     <= field_byte;
      if (field_at[42])     version       <= field_byte;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The length checks are an addition followed by a comparison. The check
  // stage registers the sums, and the fold stage compares them, so the
  // decision stage reads only flops.
  logic [16:0] sum_folded;
  logic        sum_ok;
  logic [15:0] ip_end, udp_end;
  logic        ip_min, udp_min;
  logic        frame_arp, frame_ipv4;
  logic        ip_fits, udp_fits, request_fits, icmp_fits;
  logic        is_icmp, is_register;
  logic [10:0] icmp_length, request_length;
  logic [16:0] reply_sum;
  logic [15:0] reply_checksum;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sum_folded     <= '0;
      sum_ok         <= 1'b0;
      ip_end         <= '0;
      udp_end        <= '0;
      ip_min         <= 1'b0;
      udp_min        <= 1'b0;
      frame_arp      <= 1'b0;
      frame_ipv4     <= 1'b0;
      ip_fits        <= 1'b0;
      udp_fits       <= 1'b0;
      request_fits   <= 1'b0;
      icmp_fits      <= 1'b0;
      is_icmp        <= 1'b0;
      is_register    <= 1'b0;
      icmp_length    <= '0;
      request_length <= '0;
      reply_sum      <= '0;
      reply_checksum <= '0;
    end else begin
      if (state == CHECK) begin
        sum_folded     <= {1'b0, header_sum[15:0]} + {13'd0, header_sum[19:16]};
        ip_end         <= total_length + 16'd18;
        ip_min         <= total_length >= 16'd28;
        udp_end        <= udp_length + 16'd20;
        udp_min        <= udp_length >= 16'd8;
        frame_arp      <= is_arp;
        frame_ipv4     <= is_ipv4;
        request_fits   <= udp_length >= 16'd24 && version == 8'h01;
        icmp_fits      <= icmp_type == 8'd8 && icmp_code == 8'd0;
        is_icmp        <= protocol == 8'd1;
        is_register    <= protocol == 8'd17 && dest_port == REGISTER_PORT;
        icmp_length    <= 11'(total_length - 16'd20);
        request_length <= 11'(udp_length - 16'd8);
        reply_sum      <= {1'b0, icmp_checksum} + 17'h00800;
      end
      if (state == FOLD) begin
        sum_ok         <= sum_folded[15:0] + {15'd0, sum_folded[16]} == 16'hFFFF;
        ip_fits        <= ip_min && {5'd0, index} >= ip_end;
        udp_fits       <= udp_min && udp_end <= total_length;
        reply_checksum <= reply_sum[15:0] + {15'd0, reply_sum[16]};
      end
    end
  end

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  logic [10:0] stream_remaining;
  logic [1:0]  issued, issued_last;
  logic [7:0]  queue_data [8];
  logic [7:0]  queue_last;
  logic [2:0]  queue_write, queue_read;
  logic [3:0]  queue_count;
  logic        issue, pop, push;

  // reads in flight are counted, so the queue never overflows
  assign issue = state == REQUEST && stream_remaining != '0
              && queue_count + 4'(issued[0]) + 4'(issued[1]) < 4'd8;
  assign push  = issued[1];
  assign pop   = req_valid && req_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state            <= RECEIVE;
      reply_valid      <= 1'b0;
      reply_arp        <= 1'b0;
      reply_mac        <= '0;
      reply_ip         <= '0;
      reply_length     <= '0;
      frame_received   <= 1'b0;
      unsupported      <= 1'b0;
      request_dropped  <= 1'b0;
      stream_address   <= '0;
      stream_remaining <= '0;
    end else begin
      frame_received  <= 1'b0;
      unsupported     <= 1'b0;
      request_dropped <= 1'b0;

      case (state)
        RECEIVE: begin
          if (take && word_q[8] && word_q[1] && word_q[0] && receiving) begin
            state          <= CHECK;
            frame_received <= 1'b1;
          end
        end

        CHECK: state <= FOLD;
        FOLD:  state <= DECIDE;

        DECIDE: begin
          state <= RECEIVE;
          if (frame_arp) begin
            if (arp_ok) begin
              state        <= REPLY;
              reply_valid  <= 1'b1;
              reply_arp    <= 1'b1;
              reply_length <= 11'd28;
            end else begin
              unsupported <= 1'b1;
            end
          end else if (frame_ipv4 && ip_ok && sum_ok && ip_fits) begin
            if (is_icmp && icmp_fits) begin
              state        <= REPLY;
              reply_valid  <= 1'b1;
              reply_arp    <= 1'b0;
              reply_length <= icmp_length;
            end else if (is_register && udp_fits) begin
              if (request_fits) begin
                state            <= REQUEST;
                stream_address   <= 11'd42 - BUFFER_OFFSET;
                stream_remaining <= request_length;
              end else begin
                request_dropped <= 1'b1;
              end
            end else begin
              unsupported <= 1'b1;
            end
          end else begin
            unsupported <= 1'b1;
          end
          reply_mac <= peer_mac;
          reply_ip  <= peer_ip;
        end

        REPLY: begin
          if (reply_done) begin
            state       <= RECEIVE;
            reply_valid <= 1'b0;
          end
        end

        REQUEST: begin
          if (issue) begin
            stream_address   <= stream_address + 11'd1;
            stream_remaining <= stream_remaining - 11'd1;
          end
          if (pop && req_last)
            state <= RECEIVE;
        end

        default: state <= RECEIVE;
      endcase
    end
  end

  // ==========================================================================
  // Request stream
  // ==========================================================================

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      issued      <= '0;
      issued_last <= '0;
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      queue_last  <= '0;
    end else begin
      issued      <= {issued[0], issue};
      issued_last <= {issued_last[0], issue && stream_remaining == 11'd1};
      if (push) begin
        queue_last[queue_write] <= issued_last[1];
        queue_write             <= queue_write + 3'd1;
      end
      if (pop)
        queue_read <= queue_read + 3'd1;
      queue_count <= queue_count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk)
    if (push)
      queue_data[queue_write] <= buffer_out_q;

  assign req_valid = queue_count != '0;
  assign req_data  = queue_data[queue_read];
  assign req_last  = queue_last[queue_read];
  assign req_mac   = peer_mac;
  assign req_ip    = peer_ip;
  assign req_port  = peer_port;

  // ==========================================================================
  // Reply payload
  // ==========================================================================

  // ARP packet of the reply, the requester becomes the target
  logic [223:0] arp_packet;
  logic [7:0]   arp_bytes [32];
  logic [10:0]  reply_index, reply_index_q;

  assign arp_packet = {16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0002,
                       board_mac, board_ip, reply_mac, reply_ip};

  always_comb begin
    for (int i = 0; i < 32; i++)
      arp_bytes[i] = (i < 28) ? arp_packet[223 - 8 * i -: 8] : 8'h00;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reply_index   <= '0;
      reply_index_q <= '0;
      reply_data    <= '0;
    end else begin
      reply_index   <= reply_address;
      reply_index_q <= reply_index;
      if (reply_arp)
        reply_data <= arp_bytes[reply_index_q[4:0]];
      else if (reply_index_q == 11'd0)
        reply_data <= 8'h00;
      else if (reply_index_q == 11'd2)
        reply_data <= reply_checksum[15:8];
      else if (reply_index_q == 11'd3)
        reply_data <= reply_checksum[7:0];
      else
        reply_data <= buffer_out_q;
    end
  end

endmodule
