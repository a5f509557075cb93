// Unit testbench of the Ethernet unit with an RGMII host, a behavioural ring and a register bus.
`timescale 1ps / 1ps

module tb_ethernet_unit;

  `include "eth_host.svh"

  localparam logic [47:0] HOST_MAC = 48'h02_11_22_33_44_01;
  localparam logic [31:0] HOST_IP = 32'hC0A80101;
  localparam logic [47:0] OTHER_MAC = 48'h02_11_22_33_44_02;
  localparam logic [31:0] OTHER_IP = 32'hC0A80102;
  localparam int HOST_PORT = 40000;
  localparam int TX_HALF = 4000;

  // CLOCKS AND RESETS
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic control_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic control_rst_n = 1'b0;
  logic session_rst_n = 1'b0;

  always #3998 rx_clk = ~rx_clk;
  always #(TX_HALF) tx_clk = ~tx_clk;
  always #10000 control_clk = ~control_clk;

  // DEVICE UNDER TEST
  logic [3:0]  rxd_rise = '0;
  logic [3:0]  rxd_fall = '0;
  logic        rx_ctl_rise = 1'b0;
  logic        rx_ctl_fall = 1'b0;
  logic [3:0]  txd_rise;
  logic [3:0]  txd_fall;
  logic        tx_ctl_rise;
  logic        tx_ctl_fall;
  logic        rd_req_valid;
  logic        rd_req_ready;
  logic [22:0] rd_req_addr;
  logic [9:0]  rd_req_len;
  logic        rd_valid;
  logic        rd_ready;
  logic [31:0] rd_data;
  logic [23:0] wr_ptr;
  logic [23:0] ack_ptr;
  logic        ack_ahead;
  logic        master_req;
  logic [23:0] master_addr;
  logic        master_write;
  logic [31:0] master_wdata;
  logic        master_ack;
  logic [31:0] master_rdata;
  logic        master_error;
  logic        reg_req = 1'b0;
  logic [23:0] reg_addr = '0;
  logic        reg_write = 1'b0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [23:0] ack_held;
  logic        ring_ready = 1'b1;

  ethernet_unit dut (.*);

  // CHECK BOOKKEEPING
  int passes = 0;
  int failures = 0;

  function automatic void check(bit condition, string name);
    if (condition) passes++;
    else begin
      failures++;
      $display("FAIL %0t ns: %s", $time / 1000, name);
    end
  endfunction

  // SENDER INVARIANT
  // The highest offset sent never lies below the send offset, so the resend
  // flag is a plain inequality.
  always @(negedge tx_clk)
    if (tx_rst_n && dut.sender.send_words > dut.sender.high_words)
      check(1'b0, "sender send offset above the highest offset sent");

  // Fills that start while the slot on the wire still holds 660 or more
  // words before the fill position, which only the builder's read address
  // allows. The throughput run's datagrams of 364 words need them.
  int early_fills = 0;

  always @(posedge tx_clk)
    if (tx_rst_n && dut.sender.state == dut.sender.MEASURE && dut.sender.slot_full[dut.sender.send_slot]
        && 10'(dut.sender.fill_base - dut.sender.slot_base[dut.sender.send_slot]) >= 10'd660)
      early_fills++;

  // HOST TRANSMIT
  bit abort_send = 1'b0;

  task automatic host_send(bytes_t frame, bit bad_fcs = 1'b0);
    bytes_t line_bytes;
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = fcs_of(frame);
    if (bad_fcs) fcs = fcs ^ 32'h1;
    repeat (7) line_bytes.push_back(8'h55);
    line_bytes.push_back(8'hD5);
    foreach (frame[i]) line_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) line_bytes.push_back(fcs[8*i +: 8]);
    foreach (line_bytes[i]) begin
      if (abort_send) break;
      rxd_rise <= line_bytes[i][3:0];
      rxd_fall <= line_bytes[i][7:4];
      rx_ctl_rise <= 1'b1;
      rx_ctl_fall <= 1'b1;
      @(negedge rx_clk);
    end
    rx_ctl_rise <= 1'b0;
    rx_ctl_fall <= 1'b0;
    rxd_rise <= '0;
    rxd_fall <= '0;
    repeat (12) @(negedge rx_clk);
  endtask

  // HOST RECEIVE
  bytes_t rx_frames[$];
  bytes_t wire_bytes;
  int     bad_frames = 0;
  bit     allow_bad = 1'b0;
  int     idle_cycles = 100;
  int     shortest_gap = 100;
  int     gap_counts [int];             // frames by idle cycles before them, below 40
  longint frame_start = 0;              // tx_clk cycle of the first preamble byte
  longint record_starts [longint];      // first start of each record datagram, by offset

  function automatic void finish_frame(bytes_t w);
    bytes_t f;
    logic [31:0] fcs;
    bit ok = w.size() >= 72;
    if (ok) for (int i = 0; i < 7; i++) ok &= w[i] == 8'h55;
    if (ok) ok &= w[7] == 8'hD5;
    if (ok) begin
      for (int i = 8; i < w.size() - 4; i++) f.push_back(w[i]);
      fcs = {w[w.size() - 1], w[w.size() - 2], w[w.size() - 3], w[w.size() - 4]};
      ok &= fcs == fcs_of(f);
    end
    if (ok) begin
      rx_frames.push_back(f);
      if (is_udp_from(f, RECORD_PORT) && f.size() >= 58) begin
        longint offset = longint'({get32(f, 50), get32(f, 54)});
        if (!record_starts.exists(offset)) record_starts[offset] = frame_start;
      end
    end else begin
      bad_frames++;
      if (!allow_bad) check(1'b0, "transmitted frame has a good preamble, length and FCS");
    end
  endfunction

  always @(posedge tx_clk) begin
    if (tx_ctl_rise) begin
      if (wire_bytes.size() == 0) frame_start = tx_cycle;
      if (wire_bytes.size() == 0 && idle_cycles < shortest_gap) shortest_gap = idle_cycles;
      if (wire_bytes.size() == 0 && idle_cycles < 40)
        gap_counts[idle_cycles] = gap_counts.exists(idle_cycles) ? gap_counts[idle_cycles] + 1 : 1;
      if (tx_ctl_fall != tx_ctl_rise && !allow_bad) check(1'b0, "no TX_ER on the wire");
      wire_bytes.push_back({txd_fall, txd_rise});
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (wire_bytes.size() > 0) begin
        finish_frame(wire_bytes);
        wire_bytes.delete();
      end
    end
  end

  task automatic wait_frame(output bytes_t f, output bit got, input int timeout_us);
    got = 1'b0;
    for (int i = 0; i < timeout_us * 125; i++) begin
      if (rx_frames.size() > 0) begin
        f = rx_frames.pop_front();
        got = 1'b1;
        return;
      end
      @(posedge tx_clk);
    end
  endtask

  function automatic bit is_udp_from(bytes_t f, int port);
    return f.size() >= 42 && get16(f, 12) == 16'h0800 && f[23] == 8'd17 && get16(f, 34) == 16'(port);
  endfunction

  function automatic bit udp_headers_ok(bytes_t f);
    return ones_sum(f, 14, 20, 0) == 16'hFFFF && get32(f, 26) == BOARD_IP
           && get16(f, 16) + 14 <= f.size() && get16(f, 38) == get16(f, 16) - 20
           && {f[6], f[7], f[8], f[9], f[10], f[11]} == BOARD_MAC;
  endfunction

  // REGISTER BUS (control unit side)
  typedef struct {
    logic [23:0] addr;
    logic        write;
    logic [31:0] data;
  } access_t;

  access_t     bus_log[$];
  access_t     bus_current;
  logic [31:0] bus_regs [int];
  int          bus_wait = 0;
  int          bus_delay = 0;          // control cycles added to every access

  // The control unit's side: one access at a time, answered after 1 to 6
  // cycles plus bus_delay, and dropped by a control reset like the real bus.
  always @(posedge control_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      master_ack <= 1'b0;
      master_rdata <= '0;
      master_error <= 1'b0;
      bus_wait = 0;
    end else begin
      master_ack <= 1'b0;
      if (bus_wait > 0) begin
        if (master_req) check(1'b0, "one bus access at a time");
        bus_wait--;
        if (bus_wait == 0) begin
          master_ack <= 1'b1;
          master_error <= bus_current.addr >= 24'h800000;
          master_rdata <= bus_regs.exists(int'(bus_current.addr)) ? bus_regs[int'(bus_current.addr)]
                                                                  : {8'hA5, bus_current.addr};
          if (bus_current.write && bus_current.addr < 24'h800000)
            bus_regs[int'(bus_current.addr)] = bus_current.data;
        end
      end else if (master_req) begin
        bus_current = '{master_addr, master_write, master_wdata};
        bus_log.push_back(bus_current);
        bus_wait = $urandom_range(1, 6) + bus_delay;
      end
    end
  end

  // REGISTER SLAVE ACCESS
  int reg_open = 0;

  always @(posedge control_clk) begin
    if (reg_req) reg_open++;
    if (reg_ack) begin
      if (reg_open == 0) check(1'b0, "reg_ack only after reg_req");
      else reg_open--;
    end
  end

  task automatic reg_access(input logic [23:0] addr, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit now = 1'b0);
    if (!now) @(negedge control_clk);
    reg_req <= 1'b1;
    reg_addr <= addr;
    reg_write <= write;
    reg_wdata <= wdata;
    @(negedge control_clk);
    reg_req <= 1'b0;
    error = 1'b1;
    rdata = '0;
    for (int i = 0; i < 200; i++) begin
      if (reg_ack) begin
        rdata = reg_rdata;
        error = reg_error;
        @(negedge control_clk);
        check(!reg_ack, "reg_ack is a single pulse");
        return;
      end
      @(negedge control_clk);
    end
    check(1'b0, "reg_ack within 200 control cycles");
  endtask

  function automatic logic [31:0] counter_address(int index);
    return 32'h000310 + 32'(index);
  endfunction

  task automatic read_counter(int index, output logic [31:0] value);
    bit error;
    reg_access(24'(counter_address(index)), 1'b0, '0, value, error);
    check(!error, $sformatf("counter %0d reads without error", index));
  endtask

  // BEHAVIOURAL RING
  // The ring stands for the buffer manager's read side: words appear at
  // wr_ptr, requests are served in order after a fixed latency.
  logic [31:0] ring [int];
  logic [23:0] ring_wr = '0;
  int          ring_blocks = 0;
  int          ring_reads = 0;
  longint      ring_words_read = 0;
  int          ring_violations = 0;
  int          ring_end_reads = 0;
  bit          ring_enable = 1'b0;
  int          ring_words_limit = 0;
  longint      tx_cycle = 0;

  typedef struct {
    logic [22:0] addr;
    int          len;
    longint      due;
  } read_t;

  read_t       read_queue[$];
  logic [22:0] stream_addr;
  int          stream_left = 0;
  bit          ring_restart = 1'b0;
  bit          ring_busy = 1'b0;
  logic [23:0] ring_ack = '0;
  logic [23:0] ring_free = '0;          // words behind it may be written again
  int          held_delay = 0;

  assign wr_ptr = ring_wr;

  function automatic logic [31:0] ring_word(logic [22:0] addr);
    return ring.exists(int'(addr)) ? ring[int'(addr)] : 32'hDEAD0000 | 32'(addr[15:0]);
  endfunction

  always @(posedge tx_clk) tx_cycle++;

  // KEPT ACKNOWLEDGE POINTER
  // The ring takes ack_ptr a few cycles late when it lies between its own
  // pointer and the write pointer, keeps it through an eth_tx reset, and
  // shows 0 on ack_held for the first cycles after one, as its crossing does.
  // It frees words only up to a pointer that came without ack_ahead.
  logic [23:0] ack_delayed [4];
  logic        ahead_delayed [4];

  always @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      held_delay = 12;
      ack_held <= '0;
      ring_free = ring_ack;
      for (int i = 0; i < 4; i++) begin
        ack_delayed[i] <= '0;
        ahead_delayed[i] <= 1'b0;
      end
    end else if (held_delay > 0) begin
      held_delay--;
      ack_held <= '0;
      ring_free = ring_ack;
      for (int i = 0; i < 4; i++) begin
        ack_delayed[i] <= ring_ack;
        ahead_delayed[i] <= 1'b0;
      end
    end else begin
      ack_delayed[0] <= ack_ptr;
      ahead_delayed[0] <= ack_ahead;
      for (int i = 1; i < 4; i++) begin
        ack_delayed[i] <= ack_delayed[i - 1];
        ahead_delayed[i] <= ahead_delayed[i - 1];
      end
      if (ack_delayed[3] - ring_ack <= ring_wr - ring_ack) ring_ack = ack_delayed[3];
      if (!ahead_delayed[3]) ring_free = ring_ack;
      ack_held <= ring_ack;
    end
  end

  always @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
      rd_req_ready <= 1'b0;
      read_queue.delete();
      stream_left = 0;
    end else begin
      if (rd_req_valid && rd_req_ready) begin
        logic [23:0] start_distance;
        logic [23:0] filled;
        start_distance = ({1'b0, rd_req_addr} - ring_free) & 24'h7FFFFF;
        filled = ring_wr - ring_free;
        ring_reads++;
        ring_words_read += longint'(rd_req_len);
        if (int'(start_distance) + int'(rd_req_len) > int'(filled) || rd_req_len == 0) begin
          ring_violations++;
          $display("ring read %0h+%0d outside free %0h and write %0h pointers",
                   rd_req_addr, rd_req_len, ring_free, ring_wr);
        end
        if (int'(rd_req_addr) + int'(rd_req_len) > 32'h800000) begin
          ring_violations++;
          $display("ring read %0h+%0d crosses the end of the ring", rd_req_addr, rd_req_len);
        end
        if (int'(rd_req_addr) + int'(rd_req_len) == 32'h800000) ring_end_reads++;
        read_queue.push_back('{rd_req_addr, int'(rd_req_len), tx_cycle + 24});
      end
      if (ring_restart) begin
        read_queue.delete();
        stream_left = 0;
      end
      if (rd_valid && rd_ready && !ring_restart) begin
        stream_addr = stream_addr + 1'b1;
        stream_left--;
      end
      if (stream_left == 0 && read_queue.size() > 0 && read_queue[0].due <= tx_cycle) begin
        stream_addr = read_queue[0].addr;
        stream_left = read_queue[0].len;
        void'(read_queue.pop_front());
      end
      if (ring_restart) begin
        rd_valid <= 1'b0;
      end else if (rd_valid && !rd_ready) begin
        // hold the offered word
      end else if (stream_left > 0 && $urandom_range(0, 4) != 0) begin
        rd_valid <= 1'b1;
        rd_data <= ring_word(stream_addr);
      end else begin
        rd_valid <= 1'b0;
      end
      rd_req_ready <= $urandom_range(0, 2) != 0;
    end
  end

  task automatic ring_append(int words_wanted);
    while (words_wanted > 0) begin
      logic [31:0] block[$];
      int count = $urandom_range(0, 5) == 0 ? 64 : $urandom_range(0, 20);
      if ($urandom_range(0, 7) == 0) begin
        block.push_back({4'h2, 4'h0, 24'(ring_blocks)});
        for (int i = 0; i < 9; i++) block.push_back($urandom);
      end else begin
        block.push_back({4'h1, 4'(ring_blocks % 8), 24'(ring_blocks)});
        block.push_back({16'h0000, 1'b1, 8'(ring_blocks), 7'(count)});
        for (int i = 0; i < 3 * count; i++) block.push_back($urandom);
      end
      foreach (block[i]) ring[int'((ring_wr + 24'(i)) & 24'h7FFFFF)] = block[i];
      // Publish a block in two steps now and then, so a partial block is seen.
      if ($urandom_range(0, 3) == 0 && block.size() > 2) begin
        @(negedge tx_clk);
        ring_wr = ring_wr + 24'(block.size() / 2);
        repeat ($urandom_range(1, 300)) @(negedge tx_clk);
        ring_wr = ring_wr + 24'(block.size() - block.size() / 2);
      end else begin
        @(negedge tx_clk);
        ring_wr = ring_wr + 24'(block.size());
      end
      ring_blocks++;
      words_wanted -= block.size();
    end
  endtask

  initial begin
    forever begin
      @(negedge tx_clk);
      if (ring_enable && int'(ring_wr) < ring_words_limit) begin
        ring_busy = 1'b1;
        ring_append(200);
        ring_busy = 1'b0;
      end
    end
  end

  // HOST RECORD SESSION
  logic [31:0] session = 32'd5;
  longint      base_word = 0;
  longint      expected = 0;
  longint      highest = 0;
  int          datagrams = 0;
  int          resent_seen = 0;
  int          stale_datagrams = 0;
  longint      last_offset = 0;
  int          last_bytes = 0;
  logic [31:0] last_first_word = '0;
  bit          last_resend = 1'b0;
  bit          content_ok = 1'b1;

  function automatic bit datagram_ok(bytes_t f, output longint offset, output int bytes, output bit resend);
    int words;
    int at;
    bit ok;
    offset = longint'({get32(f, 50), get32(f, 54)});
    bytes = int'(get16(f, 38)) - 8 - 16;
    resend = f[45][0];
    ok = udp_headers_ok(f) && get16(f, 42) == 16'h5450 && f[44] == 8'h01
         && get32(f, 46) == session && bytes > 0 && bytes <= 1456 && bytes % 4 == 0
         && get16(f, 40) == 16'h0000 && offset % 4 == 0;
    if (!ok) return 1'b0;
    words = bytes / 4;
    at = 0;
    for (int i = 0; i < words; i++) begin
      logic [31:0] w = get32(f, 58 + 4 * i);
      if (w != ring_word(23'(base_word + offset / 4 + i))) ok = 1'b0;
    end
    while (ok && at < words) begin
      logic [31:0] h0 = get32(f, 58 + 4 * at);
      if (h0[31:28] == 4'h2) at += 10;
      else if (h0[31:28] == 4'h1 && at + 1 < words) at += 2 + 3 * int'(get32(f, 62 + 4 * at) & 32'h7F);
      else ok = 1'b0;
    end
    return ok && at == words;
  endfunction

  task automatic send_ack(longint offset, logic [31:0] with_session = session, bit lost = 1'b0);
    host_send(udp_frame(HOST_MAC, HOST_IP, HOST_PORT, RECORD_PORT,
                        transport_message(8'h02, with_session, 64'(offset)), 1), lost);
  endtask

  task automatic open_session(logic [31:0] number);
    host_send(udp_frame(HOST_MAC, HOST_IP, HOST_PORT, RECORD_PORT,
                        transport_message(8'h03, number, 64'd0), 1));
  endtask

  // Receive one record datagram and update the in-order position.
  task automatic next_datagram(output bit got, input bit lose = 1'b0, input int timeout_us = 400);
    bytes_t f;
    got = 1'b0;
    forever begin
      wait_frame(f, got, timeout_us);
      if (!got) return;
      if (is_udp_from(f, RECORD_PORT) && get16(f, 36) == 16'(HOST_PORT)) begin
        if (get32(f, 46) == session) break;
        stale_datagrams++;
      end
    end
    last_first_word = get32(f, 58);
    if (!datagram_ok(f, last_offset, last_bytes, last_resend)) begin
      content_ok = 1'b0;
      $display("bad datagram at offset %0d, %0d bytes", last_offset, last_bytes);
    end
    datagrams++;
    if (last_resend) resent_seen++;
    if (lose) return;
    if (last_offset == expected) expected += last_bytes;
    if (last_offset + last_bytes > highest) highest = last_offset + last_bytes;
  endtask

  task automatic stream(longint bytes_wanted);
    bit got;
    while (expected < bytes_wanted) begin
      next_datagram(got);
      check(got, "record datagram arrives");
      if (!got) return;
      send_ack(expected);
    end
  endtask

  task automatic settle_acks(longint offset);
    for (int i = 0; i < 200; i++) begin
      if (longint'(ack_ptr) == (base_word + offset / 4) % (1 << 24)) break;
      @(posedge tx_clk);
    end
  endtask

  // REGISTER REQUESTS
  function automatic bytes_t request(logic [31:0] sequence_number, logic [7:0] ops[$],
                                     logic [23:0] addrs[$], logic [31:0] data[$]);
    bytes_t p;
    put16(p, 16'h5450);
    p.push_back(8'h10);
    p.push_back(8'(ops.size()));
    put32(p, sequence_number);
    foreach (ops[i]) begin
      p.push_back(ops[i]);
      p.push_back(addrs[i][23:16]);
      p.push_back(addrs[i][15:8]);
      p.push_back(addrs[i][7:0]);
      put32(p, data[i]);
    end
    return p;
  endfunction

  task automatic wait_reply(input int port, output bytes_t payload, output bit got, input int timeout_us = 200);
    bytes_t f;
    got = 1'b0;
    forever begin
      wait_frame(f, got, timeout_us);
      if (!got) return;
      if (is_udp_from(f, REGISTER_PORT) && get16(f, 36) == 16'(port)) break;
    end
    check(udp_headers_ok(f), "reply IP and UDP headers");
    payload.delete();
    for (int i = 42; i < 42 + int'(get16(f, 38)) - 8; i++) payload.push_back(f[i]);
  endtask

  `include "eth_tests.svh"

  // WATCHDOG
  initial begin
    #(20_000_000_000);
    check(1'b0, "testbench finishes within 20 ms");
    $display("%0d passed, %0d failed", passes, failures);
    $fatal(1, "simulation time limit");
  end

endmodule
