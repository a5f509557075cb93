// Gigabit Ethernet unit: RGMII MAC, ARP, UDP record transport and register requests.
module ethernet_unit
  import eth_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [3:0]  txd_rise,
  output logic [3:0]  txd_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall,

  output logic        rd_req_valid,
  input  logic        rd_req_ready,
  output logic [22:0] rd_req_addr,
  output logic [9:0]  rd_req_len,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [31:0] rd_data,
  input  logic [23:0] wr_ptr,
  output logic [23:0] ack_ptr,
  output logic        ack_ahead,         // ack_ptr frees no ring word yet

  input  logic        control_clk,
  input  logic        control_rst_n,
  output logic        master_req,
  output logic [23:0] master_addr,
  output logic        master_write,
  output logic [31:0] master_wdata,
  input  logic        master_ack,
  input  logic [31:0] master_rdata,
  input  logic        master_error,

  input  logic        reg_req,
  input  logic [23:0] reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  logic        session_rst_n,     // power-up reset, asynchronous
  input  logic [23:0] ack_held,          // tx domain, acknowledge pointer kept by the ring
  input  logic        ring_ready         // low from every ring reset until the ring is back
);

  // RECEIVE MAC (eth_rx)
  logic       rx_fifo_valid;
  logic       rx_fifo_ready;
  logic [8:0] rx_fifo_data;
  logic       rx_fifo_commit;
  logic       rx_fifo_rewind;
  logic       rx_bad;
  logic       rx_overflow;

  // TRANSMIT-SIDE RESETS
  // One registered copy for each unit on the transmit clock, all released in
  // the same cycle, so no single reset net spans the Ethernet and buffer logic.
  logic tx_shared_rst_n;
  logic engine_rst_n;
  logic sender_rst_n;
  logic builder_rst_n;
  logic mac_rst_n;

  reset_copy shared_reset (.clk(tx_clk), .rst_n(tx_rst_n), .unit_rst_n(tx_shared_rst_n));
  reset_copy engine_reset (.clk(tx_clk), .rst_n(tx_rst_n), .unit_rst_n(engine_rst_n));
  reset_copy sender_reset (.clk(tx_clk), .rst_n(tx_rst_n), .unit_rst_n(sender_rst_n));
  reset_copy builder_reset (.clk(tx_clk), .rst_n(tx_rst_n), .unit_rst_n(builder_rst_n));
  reset_copy mac_reset (.clk(tx_clk), .rst_n(tx_rst_n), .unit_rst_n(mac_rst_n));

  eth_rx_mac receive_mac (
    .clk(rx_clk), .rst_n(rx_rst_n),
    .rxd_rise(rxd_rise), .rxd_fall(rxd_fall), .rx_ctl_rise(rx_ctl_rise), .rx_ctl_fall(rx_ctl_fall),
    .fifo_valid(rx_fifo_valid), .fifo_ready(rx_fifo_ready), .fifo_data(rx_fifo_data),
    .fifo_commit(rx_fifo_commit), .fifo_rewind(rx_fifo_rewind),
    .frame_bad(rx_bad), .frame_overflow(rx_overflow)
  );

  // RECEIVE CROSSING
  logic       frame_valid;
  logic       frame_ready;
  logic [8:0] frame_data;
  logic       parser_rst_n;
  logic       rx_bad_tx;
  logic       rx_overflow_tx;

  // The block's output register takes its 5 ns clock to output off the slots
  async_fifo #(.WIDTH(9), .DEPTH_LOG2(11), .COMMIT(1'b1), .OUTPUT_REGISTER(1'b1)) receive_fifo (
    .wclk(rx_clk), .wrst_n(rx_rst_n), .wvalid(rx_fifo_valid), .wready(rx_fifo_ready), .wheld(),
    .wdata(rx_fifo_data), .wcommit(rx_fifo_commit), .wrewind(rx_fifo_rewind), .wfill(),
    .rclk(tx_clk), .rrst_n(tx_shared_rst_n), .rvalid(frame_valid), .rready(frame_ready),
    .rdata(frame_data), .rfill()
  );

  // The parser restarts with the FIFO's read side, so a frame cut short by a
  // receive reset is never joined to the next one.
  reset_sync parser_reset (.clk(tx_clk), .arst_n(rx_rst_n & tx_rst_n), .rst_n(parser_rst_n));

  // Block RAM outputs arrive late in the cycle, so the FIFO's read data goes
  // straight into a small distributed-RAM FIFO. Its read enable is a
  // registered fill flag, two entries below full because the flag lags a cycle.
  logic       slice_valid;
  logic       slice_ready;
  logic [8:0] slice_data;
  logic [2:0] slice_fill;
  logic       slice_room;

  assign frame_ready = slice_room;

  always_ff @(posedge tx_clk or negedge parser_rst_n) begin
    if (!parser_rst_n) slice_room <= 1'b0;
    else slice_room <= slice_fill < 3'd2;
  end

  sync_fifo #(.WIDTH(9), .DEPTH(4)) slice (
    .clk(tx_clk), .rst_n(parser_rst_n),
    .in_valid(frame_valid && frame_ready), .in_ready(), .in_data(frame_data),
    .out_valid(slice_valid), .out_ready(slice_ready), .out_data(slice_data), .fill(slice_fill)
  );

  // Both sides of the error crossings restart on either reset, so a toggle
  // left behind by one side is never counted as a frame. The parser reset
  // is the same combined reset on the transmit clock.
  logic       error_rx_rst_n;

  reset_sync error_reset (.clk(rx_clk), .arst_n(rx_rst_n & tx_rst_n), .rst_n(error_rx_rst_n));

  pulse_sync bad_crossing (
    .src_clk(rx_clk), .src_rst_n(error_rx_rst_n), .src_pulse(rx_bad),
    .dst_clk(tx_clk), .dst_rst_n(parser_rst_n), .dst_pulse(rx_bad_tx)
  );
  pulse_sync overflow_crossing (
    .src_clk(rx_clk), .src_rst_n(error_rx_rst_n), .src_pulse(rx_overflow),
    .dst_clk(tx_clk), .dst_rst_n(parser_rst_n), .dst_pulse(rx_overflow_tx)
  );

  // CONFIGURATION (eth_tx)
  logic [47:0] board_mac;
  logic [31:0] board_ip;
  logic [15:0] record_port;
  logic [15:0] register_port;
  logic [15:0] resend_us;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] window_bytes;            // bytes, used in whole words
  /* verilator lint_on UNUSEDSIGNAL */

  // PARSER
  logic        hold;
  logic        arp_valid;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic        ack_valid;
  logic        open_valid;
  logic [31:0] message_session;
  logic [63:0] message_offset;
  logic        request_valid;
  logic [31:0] request_sequence;
  logic [5:0]  request_count;
  logic        request_write;
  logic [8:0]  request_address;
  logic [7:0]  request_data;
  logic        frame_accepted;
  logic        frame_ignored;

  eth_rx_parser parser (
    .clk(tx_clk), .rst_n(parser_rst_n),
    .board_mac(board_mac), .board_ip(board_ip), .record_port(record_port),
    .register_port(register_port), .hold(hold),
    .in_valid(slice_valid), .in_ready(slice_ready), .in_data(slice_data),
    .arp_valid(arp_valid), .peer_mac(peer_mac), .peer_ip(peer_ip), .peer_port(peer_port),
    .ack_valid(ack_valid), .open_valid(open_valid),
    .message_session(message_session), .message_offset(message_offset),
    .request_valid(request_valid), .request_sequence(request_sequence),
    .request_count(request_count), .request_write(request_write),
    .request_address(request_address), .request_data(request_data),
    .frame_accepted(frame_accepted), .frame_ignored(frame_ignored)
  );

  // ARP REPLY
  // The reply goes to the parser's sender address, which the pending reply
  // holds by stopping the parser.
  logic        arp_pending;
  logic        arp_done;

  always_ff @(posedge tx_clk or negedge tx_shared_rst_n) begin
    if (!tx_shared_rst_n) begin
      arp_pending <= 1'b0;
    end else if (arp_valid) begin
      arp_pending <= 1'b1;
    end else if (arp_done) begin
      arp_pending <= 1'b0;
    end
  end

  // REGISTER REQUESTS
  logic        engine_busy;
  logic        bus_up;
  logic        bus_start;
  logic [56:0] bus_request;
  logic        bus_busy;
  logic        bus_done;
  logic [32:0] bus_response;
  logic        reply_pending;
  logic [15:0] reply_port;
  logic [8:0]  reply_base;
  logic [8:0]  reply_bytes;
  logic        reply_done;
  logic [8:0]  reply_read_address;
  logic [31:0] reply_read_data;
  logic        count_executed;
  logic        count_replayed;

  always_ff @(posedge tx_clk or negedge tx_shared_rst_n) begin
    if (!tx_shared_rst_n) hold <= 1'b0;
    else hold <= engine_busy || arp_pending;
  end

  eth_register_engine engine (
    .clk(tx_clk), .rst_n(engine_rst_n),
    .request_valid(request_valid), .peer_ip(peer_ip), .peer_port(peer_port),
    .request_sequence(request_sequence), .request_count(request_count),
    .request_write(request_write), .request_address(request_address), .request_data(request_data),
    .busy(engine_busy),
    .bus_up(bus_up), .bus_start(bus_start), .bus_request(bus_request), .bus_busy(bus_busy),
    .bus_done(bus_done), .bus_response(bus_response),
    .reply_pending(reply_pending),
    .reply_port(reply_port), .reply_base(reply_base), .reply_bytes(reply_bytes),
    .reply_done(reply_done), .reply_read_address(reply_read_address),
    .reply_read_data(reply_read_data),
    .count_executed(count_executed), .count_replayed(count_replayed)
  );

  // BUS MASTER (control)
  logic        master_valid;
  logic [56:0] master_request;
  logic        master_outstanding;
  logic        master_stale;

  eth_handshake #(.REQUEST_WIDTH(57), .RESPONSE_WIDTH(33)) master_crossing (
    .src_clk(tx_clk), .src_rst_n(tx_shared_rst_n), .dst_clk(control_clk), .dst_rst_n(control_rst_n),
    .src_up(bus_up), .src_start(bus_start), .src_request(bus_request), .src_busy(bus_busy),
    .src_done(bus_done), .src_response(bus_response),
    .dst_valid(master_valid), .dst_request(master_request),
    .dst_done(master_outstanding && master_ack && !master_stale),
    .dst_response({master_error, master_rdata})
  );

  // A bus access is always completed, even when the crossing restarts under
  // it. Its answer is then dropped instead of being given to a new request.
  always_ff @(posedge control_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      master_req <= 1'b0;
      master_addr <= '0;
      master_write <= 1'b0;
      master_wdata <= '0;
      master_outstanding <= 1'b0;
      master_stale <= 1'b0;
    end else begin
      master_req <= 1'b0;
      if (!master_outstanding && master_valid && !master_req) begin
        master_req <= 1'b1;
        {master_addr, master_write, master_wdata} <= master_request;
        master_outstanding <= 1'b1;
        master_stale <= 1'b0;
      end else if (master_outstanding && master_ack) begin
        master_outstanding <= 1'b0;
      end else if (master_outstanding && !master_valid) begin
        master_stale <= 1'b1;
      end
    end
  end

  // RECORD SENDER
  logic        record_pending;
  logic [47:0] record_mac;
  logic [31:0] record_ip;
  logic [15:0] record_host_port;
  logic [9:0]  record_base;
  logic [8:0]  record_words;
  logic [31:0] record_session;
  logic [47:0] record_offset;
  logic        record_resend;
  logic        record_done;
  logic        record_busy;
  logic [9:0]  record_read_address;
  logic [31:0] record_read_data;
  logic        session_open;
  logic [23:0] send_ptr;
  logic [6:0]  sender_events;

  logic        session_tx_rst_n;

  reset_sync session_reset (.clk(tx_clk), .arst_n(session_rst_n), .rst_n(session_tx_rst_n));

  // The ring's flag falls asynchronously with the sdram reset.
  logic        ring_up;

  sync_bits #(.WIDTH(1)) ring_sync (.clk(tx_clk), .rst_n(tx_shared_rst_n), .d(ring_ready), .q(ring_up));

  eth_record_sender sender (
    .clk(tx_clk), .rst_n(sender_rst_n), .session_rst_n(session_tx_rst_n),

    .window_words(window_bytes[23:2]), .resend_us(resend_us),
    .ack_valid(ack_valid), .open_valid(open_valid), .message_session(message_session),
    .message_offset(message_offset), .peer_mac(peer_mac), .peer_ip(peer_ip), .peer_port(peer_port),
    .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_addr(rd_req_addr),
    .rd_req_len(rd_req_len), .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
    .wr_ptr(wr_ptr), .ack_ptr(ack_ptr), .ack_ahead(ack_ahead),
    .record_pending(record_pending), .record_mac(record_mac), .record_ip(record_ip),
    .record_host_port(record_host_port), .record_base(record_base), .record_words(record_words),
    .record_session(record_session), .record_offset(record_offset), .record_resend(record_resend),
    .record_done(record_done), .record_busy(record_busy),
    .record_read_address(record_read_address), .record_read_data(record_read_data),
    .session_open(session_open), .send_ptr(send_ptr),
    .count_ack_taken(sender_events[0]), .count_ack_dropped(sender_events[1]),
    .count_open_taken(sender_events[2]), .count_open_refused(sender_events[3]),
    .count_timeout(sender_events[4]), .count_resent(sender_events[5]),
    .count_format_error(sender_events[6]),
    .ack_held(ack_held), .ring_up(ring_up)
  );

  // TRANSMIT
  logic       tx_byte_valid;
  logic [8:0] tx_byte_data;
  logic [4:0] tx_fill;
  logic       tx_underrun;

  eth_tx_frame builder (
    .clk(tx_clk), .rst_n(builder_rst_n),
    .board_mac(board_mac), .board_ip(board_ip), .record_port(record_port),
    .register_port(register_port),
    .peer_mac(peer_mac), .peer_ip(peer_ip),
    .arp_pending(arp_pending), .arp_done(arp_done),
    .reply_pending(reply_pending),
    .reply_port(reply_port), .reply_base(reply_base), .reply_bytes(reply_bytes),
    .reply_done(reply_done), .reply_read_address(reply_read_address),
    .reply_read_data(reply_read_data),
    .record_pending(record_pending), .record_mac(record_mac), .record_ip(record_ip),
    .record_host_port(record_host_port), .record_base(record_base), .record_words(record_words),
    .record_session(record_session), .record_offset(record_offset), .record_resend(record_resend),
    .record_done(record_done), .record_busy(record_busy),
    .record_read_address(record_read_address), .record_read_data(record_read_data),
    .out_valid(tx_byte_valid), .out_data(tx_byte_data), .out_fill(tx_fill)
  );

  eth_tx_mac transmit_mac (
    .clk(tx_clk), .rst_n(mac_rst_n),
    .in_valid(tx_byte_valid), .in_ready(), .in_data(tx_byte_data), .in_fill(tx_fill),
    .txd_rise(txd_rise), .txd_fall(txd_fall), .tx_ctl_rise(tx_ctl_rise), .tx_ctl_fall(tx_ctl_fall),
    .frame_sent(), .underrun(tx_underrun)
  );

  // REGISTER WINDOW
  eth_registers registers (
    .control_clk(control_clk), .control_rst_n(control_rst_n),
    .reg_req(reg_req), .reg_addr(reg_addr), .reg_write(reg_write), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .tx_clk(tx_clk), .tx_rst_n(tx_shared_rst_n),
    .board_mac(board_mac), .board_ip(board_ip), .record_port(record_port),
    .register_port(register_port), .resend_us(resend_us), .window_bytes(window_bytes),
    .session(record_session), .session_open(session_open), .ack_ptr(ack_ptr),
    .send_ptr(send_ptr), .wr_ptr(wr_ptr), .host_ip(record_ip), .host_port(record_host_port),
    .events({tx_underrun, sender_events, record_done, count_replayed, count_executed, arp_done,
             rx_overflow_tx, rx_bad_tx, frame_ignored, frame_accepted})
  );

endmodule
