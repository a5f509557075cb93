// Test sequence of the Ethernet unit testbench.

  bytes_t reply_a;

  task automatic expect_silence(int microseconds, string name);
    bytes_t f;
    bit got;
    int records = 0;
    for (int i = 0; i < microseconds; i++) begin
      wait_frame(f, got, 1);
      if (got && is_udp_from(f, RECORD_PORT)) records++;
    end
    check(records == 0, name);
  endtask

  task automatic test_arp();
    bytes_t f;
    bit got;
    host_send(arp_request(HOST_MAC, HOST_IP, BOARD_IP));
    wait_frame(f, got, 50);
    check(got && get16(f, 12) == 16'h0806 && get16(f, 20) == 16'd2 && get48(f, 0) == HOST_MAC
          && get48(f, 22) == BOARD_MAC && get32(f, 28) == BOARD_IP && get48(f, 32) == HOST_MAC
          && get32(f, 38) == HOST_IP, "ARP reply for the board address");
    check(f.size() == 60, "ARP reply padded to the minimum frame");
    host_send(arp_request(HOST_MAC, HOST_IP, 32'hC0A80199));
    wait_frame(f, got, 30);
    check(!got, "no ARP reply for another address");
    host_send(arp_request(HOST_MAC, HOST_IP, BOARD_IP), 1'b1);
    wait_frame(f, got, 30);
    check(!got, "no reply to a frame with a bad FCS");
  endtask

  task automatic test_requests();
    bytes_t p;
    bytes_t f;
    bit got;
    int log_start = bus_log.size();
    logic [7:0] ops[$];
    logic [23:0] addrs[$];
    logic [31:0] data[$];

    host_send(udp_frame(HOST_MAC, HOST_IP, 5000, REGISTER_PORT,
                        request(7, '{8'h02, 8'h01, 8'h01}, '{24'h10, 24'h10, 24'h900000},
                                '{32'h1234, 0, 0}), 1));
    wait_reply(5000, p, got);
    reply_a = p;
    check(got && p.size() == 32, "reply of host A has three operations");
    if (p.size() == 32) begin
      check(get16(p, 0) == 16'h5450 && p[2] == 8'h11 && p[3] == 8'd3 && get32(p, 4) == 32'd7,
            "reply header");
      check(p[8] == 8'h02 && get32(p, 12) == 32'h1234, "write echoed");
      check(p[16] == 8'h01 && get32(p, 20) == 32'h1234, "read returns the written value");
      check(p[24] == 8'h81, "failed read has bit 7 set");
    end
    check(bus_log.size() == log_start + 3, "three bus accesses for host A");

    host_send(udp_frame(OTHER_MAC, OTHER_IP, 5000, REGISTER_PORT,
                        request(7, '{8'h02}, '{24'h20}, '{32'hBEEF}), 0));
    wait_reply(5000, p, got);
    check(got && p.size() == 16 && bus_regs.exists(32'h20) && bus_regs[32'h20] == 32'hBEEF,
          "host B with the same sequence number is executed");
    check(bus_log.size() == log_start + 4, "one bus access for host B");

    host_send(udp_frame(HOST_MAC, HOST_IP, 5000, REGISTER_PORT,
                        request(7, '{8'h02, 8'h01, 8'h01}, '{24'h10, 24'h10, 24'h900000},
                                '{32'h1234, 0, 0}), 1));
    wait_reply(5000, p, got);
    check(got && p == reply_a, "repeated request of host A answered from the cache");
    check(bus_log.size() == log_start + 4, "repeated request not executed");

    host_send(udp_frame(HOST_MAC, HOST_IP, 5000, REGISTER_PORT,
                        request(8, '{8'h02}, '{24'h30}, '{32'h5}), 2));
    wait_reply(5000, p, got, 30);
    check(!got && bus_log.size() == log_start + 4, "request with a wrong UDP checksum ignored");

    // Without a UDP checksum, so that only the IP checks can refuse these
    f = udp_frame(HOST_MAC, HOST_IP, 5000, REGISTER_PORT, request(8, '{8'h02}, '{24'h30}, '{32'h5}), 0);
    f[33] = f[33] ^ 8'h01;
    ip_checksum(f);
    host_send(f);
    wait_reply(5000, p, got, 30);
    check(!got && bus_log.size() == log_start + 4, "request to another IP address ignored");

    // Three operations, so the frame is not padded to the minimum
    f = udp_frame(HOST_MAC, HOST_IP, 5000, REGISTER_PORT,
                  request(8, '{8'h02, 8'h02, 8'h02}, '{24'h30, 24'h31, 24'h32}, '{32'h5, 32'h6, 32'h7}), 0);
    void'(f.pop_back());
    void'(f.pop_back());
    host_send(f);
    wait_reply(5000, p, got, 30);
    check(!got && bus_log.size() == log_start + 4, "request cut short of its IP length ignored");

    f = udp_frame(HOST_MAC, HOST_IP, 5000, REGISTER_PORT, request(8, '{8'h02}, '{24'h30}, '{32'h5}), 0);
    f.push_back(8'h00);
    f.push_back(8'h00);
    {f[16], f[17]} = get16(f, 16) + 16'd2;
    ip_checksum(f);
    host_send(f);
    wait_reply(5000, p, got, 30);
    check(!got && bus_log.size() == log_start + 4, "request whose UDP length disagrees with its IP length ignored");

    host_send(udp_frame(HOST_MAC, HOST_IP, 5000, REGISTER_PORT,
                        request(8, '{8'h07}, '{24'h30}, '{32'h5}), 1));
    wait_reply(5000, p, got);
    check(got && p.size() == 16 && p[8] == 8'h87 && bus_log.size() == log_start + 4,
          "unknown operation answered with an error and not run");

    for (int i = 0; i < 32; i++) begin
      ops.push_back(i % 2 == 0 ? 8'h02 : 8'h01);
      addrs.push_back(24'h40 + 24'(i / 2));
      data.push_back(32'hC0DE0000 + 32'(i));
    end
    host_send(udp_frame(HOST_MAC, HOST_IP, 5001, REGISTER_PORT, request(9, ops, addrs, data), 1));
    wait_reply(5001, p, got);
    check(got && p.size() == 264, "32 operations answered");
    if (p.size() == 264) begin
      bit ok = 1'b1;
      for (int i = 0; i < 32; i++) begin
        ok &= p[8 + 8 * i] == ops[i] && get32(p, 12 + 8 * i) == data[i - i % 2];
      end
      check(ok, "32 operations run in order");
    end
    check(bus_log.size() == log_start + 36, "32 bus accesses");
  endtask

  task automatic test_records();
    bit got;
    bit error;
    logic [31:0] value;
    longint stop_at;
    longint lost_at;
    longint ends[$];
    realtime advanced;
    realtime elapsed;
    logic [31:0] taken_before;
    logic [31:0] dropped_before;
    logic [31:0] taken_after;
    logic [31:0] dropped_after;

    ring_words_limit = 400000;
    ring_enable = 1'b1;
    expect_silence(100, "no records log_start a session is opened");
    check(ack_ptr == '0, "acknowledge pointer at 0 after reset");

    reg_access(24'h000305, 1'b1, 32'd100, value, error);
    check(!error, "resend timeout written");

    // Normal flow
    open_session(session);
    stream(120000);
    check(content_ok, "datagrams carry whole blocks and the ring contents");
    settle_acks(expected);
    check(longint'(ack_ptr) == expected / 4, "acknowledge pointer follows the host");

    // Open with the current session number
    read_counter(11, value);
    open_session(session);
    stream(expected + 10000);
    read_counter(11, taken_after);
    check(taken_after == value + 1 && content_ok, "open with the current session number refused");

    // Lost datagram with repeated non-advancing acknowledges
    next_datagram(got);
    send_ack(expected);
    advanced = $realtime;
    lost_at = expected;
    next_datagram(got, 1'b1);
    forever begin
      next_datagram(got);
      if (!got) break;
      if (last_offset == lost_at) break;
      send_ack(expected);
    end
    elapsed = ($realtime - advanced) / 1.0e6;
    check(got && last_resend, "datagram after the timeout is flagged as a resend");
    $display("go-back-N %0.1f us after the last advancing acknowledge", elapsed);
    check(elapsed >= 100.0 && elapsed <= 150.0,
          $sformatf("go-back-N after the resend timeout, %0.1f us", elapsed));
    send_ack(expected);
    stream(expected + 40000);
    check(content_ok, "stream complete after a loss");

    // Window
    reg_access(24'h000306, 1'b1, 32'd8192, value, error);
    reg_access(24'h000305, 1'b1, 32'd1000, value, error);
    stream(expected + 20000);
    stop_at = expected;
    repeat (3) begin
      next_datagram(got, 1'b0, 200);
    end
    forever begin
      next_datagram(got, 1'b0, 150);
      if (!got) break;
    end
    check(highest - stop_at <= 8192 && highest - stop_at > 8192 - 1460,
          $sformatf("window keeps %0d bytes outstanding", highest - stop_at));

    // Window below the outstanding data. The small acknowledge makes the
    // sender measure again and find no room at all.
    reg_access(24'h000306, 1'b1, 32'd4096, value, error);
    send_ack(stop_at + 4);
    next_datagram(got, 1'b0, 150);
    check(!got, "no datagram while more than the window is outstanding");
    send_ack(expected);
    stream(expected + 20000);
    reg_access(24'h000306, 1'b1, 32'd262144, value, error);
    reg_access(24'h000305, 1'b1, 32'd100, value, error);

    // Duplicated, reordered and bad acknowledges
    stream(expected + 4000);
    repeat (200) @(posedge tx_clk);
    read_counter(8, taken_before);
    read_counter(9, dropped_before);
    repeat (5) begin
      next_datagram(got);
      ends.push_back(expected);
    end
    send_ack(ends[2]);
    send_ack(ends[0]);
    send_ack(ends[2]);
    send_ack(ends[4] + 1048576);
    send_ack(ends[1] + 2);
    send_ack(ends[4], session + 1);
    send_ack(ends[4]);
    settle_acks(ends[4]);
    check(longint'(ack_ptr) == ends[4] / 4, "acknowledge pointer after mixed acknowledges");
    repeat (200) @(posedge tx_clk);
    read_counter(8, taken_after);
    read_counter(9, dropped_after);
    check(taken_after - taken_before == 3 && dropped_after - dropped_before == 4,
          $sformatf("acknowledges taken %0d and dropped %0d", taken_after - taken_before,
                    dropped_after - dropped_before));
    stream(expected + 20000);
    check(content_ok, "stream complete after mixed acknowledges");
  endtask

  task automatic test_tx_reset();
    bit got;
    bit error;
    logic [31:0] value;
    longint old_expected;
    logic [23:0] kept;
    bytes_t f;

    old_expected = expected;
    allow_bad = 1'b1;
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    repeat (20) @(negedge control_clk);
    tx_rst_n = 1'b1;
    fork
      reg_access(24'h000302, 1'b0, '0, value, error, 1'b1);
      host_send(arp_request(HOST_MAC, HOST_IP, BOARD_IP));
    join
    check(error || value == BOARD_IP, "register access in the first control cycle after an eth_tx reset");
    reg_access(24'h000302, 1'b0, '0, value, error);
    check(!error && value == BOARD_IP, "register window answers after an eth_tx reset");
    got = 1'b0;
    for (int i = 0; i < 40 && !got; i++) begin
      wait_frame(f, got, 1);
      if (got && get16(f, 12) != 16'h0806) got = 1'b0;
    end
    check(got, "ARP request arriving at the end of an eth_tx reset answered");
    rx_frames.delete();
    allow_bad = 1'b0;
    kept = ring_ack;
    check(kept != '0, "the ring keeps a non-zero acknowledge pointer through the eth_tx reset");
    check(ack_ptr == kept, "acknowledge pointer taken from the kept value after the eth_tx reset");
    check(dut.send_ptr == kept, "send pointer taken from the kept value after the eth_tx reset");

    send_ack(old_expected);
    expect_silence(50, "no records after a reset until a session is opened");
    check(ack_ptr == kept && ring_ack == kept, "old acknowledge frees nothing after the reset");

    // Opens with the last accepted number and a lower one are refused.
    open_session(session);
    open_session(session - 1);
    expect_silence(50, "no records after opens with an old session number");
    read_counter(11, value);
    check(value == 32'd2, $sformatf("two opens with old numbers refused after the reset (%0d)", value));
    read_counter(10, value);
    check(value == 32'd0, "no session opened with an old number after the reset");
    reg_access(24'h000308, 1'b0, '0, value, error);
    check(!error && value == session, "last accepted session number kept through the eth_tx reset");

    session = session + 1;
    base_word = longint'(kept);
    expected = 0;
    highest = 0;
    reg_access(24'h000305, 1'b1, 32'd100, value, error);
    open_session(session);
    stream(30000);
    check(content_ok, "new session restarts at offset 0 of the kept acknowledge pointer");
    repeat (4) next_datagram(got);
    send_ack(old_expected, session - 1);
    repeat (50) @(posedge tx_clk);
    check(longint'(ack_ptr - kept) <= expected / 4, "acknowledge of the old session frees nothing in the new one");
    stream(expected + 10000);
    check(content_ok, "stream complete in the new session");
  endtask

  // A ring reset empties the ring under an open session. The sender must
  // close the session and start the next one at the ring's new pointers.
  task automatic test_ring_restart();
    bit got;
    int idle_for;

    ring_enable = 1'b0;
    repeat (3) next_datagram(got);
    wait (!ring_busy);
    @(negedge tx_clk);
    ring_restart = 1'b1;
    ring_ready = 1'b0;
    ring.delete();
    ring_wr = '0;
    ring_ack = '0;
    ring_words_limit = 60000;
    @(negedge tx_clk);
    ring_restart = 1'b0;
    repeat (20) @(negedge tx_clk);
    ring_ready = 1'b1;
    repeat (2000) @(negedge tx_clk);
    rx_frames.delete();
    ring_enable = 1'b1;
    expect_silence(60, "no records after a ring reset until a new session is opened");
    check(ack_ptr == '0 && dut.send_ptr == '0, "sender pointers follow the ring to 0 after a ring reset");

    session = session + 1;
    base_word = 0;
    expected = 0;
    highest = 0;
    open_session(session);
    stream(30000);
    check(content_ok, "session after a ring reset starts at ring word 0");
  endtask

  // A session that starts just below the end of the ring reads across it in
  // two pieces, the first ending exactly at the end.
  task automatic test_ring_wrap();
    bit got;

    ring_enable = 1'b0;
    wait (!ring_busy);
    @(negedge tx_clk);
    ring_restart = 1'b1;
    ring_ready = 1'b0;
    ring.delete();
    ring_wr = 24'h7FF000;
    ring_ack = 24'h7FF000;
    ring_words_limit = 32'h7FF000 + 20000;
    @(negedge tx_clk);
    ring_restart = 1'b0;
    repeat (20) @(negedge tx_clk);
    ring_ready = 1'b1;
    repeat (2000) @(negedge tx_clk);
    rx_frames.delete();
    ring_enable = 1'b1;

    session = session + 1;
    base_word = 24'h7FF000;
    expected = 0;
    highest = 0;
    open_session(session);
    stream(60000);
    check(content_ok, "stream across the end of the ring complete");
    check(ring_end_reads > 0, $sformatf("%0d ring reads end exactly at the end of the ring", ring_end_reads));
  endtask

  // Record throughput at the port. The ring holds record blocks of 64 and
  // 56 records in turn (194 and 170 words), so every datagram carries exactly
  // 1,456 bytes of blocks. The rate is taken from the first preamble byte of
  // the tenth datagram to that of the last, against the line's limit for
  // this frame: 8 bytes of preamble and SFD, 14 of Ethernet header, 20 of
  // IPv4, 8 of UDP, 16 of datagram header, the blocks, 4 of FCS and a gap of
  // 12, 1,538 byte times of 8 ns in all.
  task automatic measure_throughput();
    localparam int DATAGRAMS = 60;
    localparam int FIRST = 10;
    bit in_order;
    longint cycles;
    real measured;
    real limit;

    ring_enable = 1'b0;
    wait (!ring_busy);
    @(negedge tx_clk);
    ring_restart = 1'b1;
    ring_ready = 1'b0;
    ring.delete();
    ring_wr = '0;
    ring_ack = '0;
    for (int d = 0; d < 2 * DATAGRAMS; d++) begin
      int count = d % 2 == 0 ? 64 : 56;
      ring[int'(ring_wr)] = {4'h1, 4'(d % 8), 24'(d)};
      ring[int'(ring_wr) + 1] = {16'h0000, 1'b1, 8'(d), 7'(count)};
      for (int i = 0; i < 3 * count; i++) ring[int'(ring_wr) + 2 + i] = $urandom;
      ring_wr = ring_wr + 24'(2 + 3 * count);
    end
    ring_words_limit = int'(ring_wr) + 20000;
    @(negedge tx_clk);
    ring_restart = 1'b0;
    repeat (20) @(negedge tx_clk);
    ring_ready = 1'b1;
    repeat (2000) @(negedge tx_clk);
    rx_frames.delete();
    record_starts.delete();

    session = session + 1;
    base_word = 0;
    expected = 0;
    highest = 0;
    open_session(session);
    stream(longint'(DATAGRAMS) * 1456);
    check(content_ok, "records complete in the throughput run");
    in_order = 1'b1;
    for (int d = FIRST; d <= DATAGRAMS - 1; d++) begin
      in_order &= record_starts.exists(longint'(d) * 1456);
      if (d > FIRST && in_order)
        in_order &= record_starts[longint'(d) * 1456] > record_starts[longint'(d - 1) * 1456];
    end
    check(in_order && record_starts.size() == DATAGRAMS,
          $sformatf("throughput run sends %0d datagrams of 1,456 bytes of blocks in order (%0d)",
                    DATAGRAMS, record_starts.size()));
    if (in_order) begin
      cycles = record_starts[longint'(DATAGRAMS - 1) * 1456] - record_starts[longint'(FIRST) * 1456];
      measured = real'(DATAGRAMS - 1 - FIRST) * 1456.0 * 8.0 / (real'(cycles) * 8.0e-9) / 1.0e6;
      limit = 1456.0 * 8.0 / (1538.0 * 8.0e-9) / 1.0e6;
      $display("record throughput %.2f Mb/s over %0d datagrams (%0d byte times each), line limit %.2f Mb/s",
               measured, DATAGRAMS - 1 - FIRST, cycles / (DATAGRAMS - 1 - FIRST), limit);
    end
    ring_enable = 1'b1;
  endtask

  // Words read from the ring per word sent. The ring holds full blocks of 64
  // records (194 words), one of which fits a datagram, with a summary after
  // every eighth, so a sender that fetches a whole datagram and keeps only
  // the blocks that fit reads nearly twice what it sends. Without a loss
  // every ring word is read exactly once.
  task automatic test_fetch_once();
    localparam int BLOCKS = 80;
    longint read_before;
    longint read_words;
    longint sent_words;
    int resent_before;

    ring_enable = 1'b0;
    wait (!ring_busy);
    @(negedge tx_clk);
    ring_restart = 1'b1;
    ring_ready = 1'b0;
    ring.delete();
    ring_wr = '0;
    ring_ack = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      ring[int'(ring_wr)] = {4'h1, 4'(b % 8), 24'(b / 8)};
      ring[int'(ring_wr) + 1] = {16'h0000, b % 8 == 7, 8'(b / 8), 7'd64};
      for (int i = 0; i < 192; i++) ring[int'(ring_wr) + 2 + i] = $urandom;
      ring_wr = ring_wr + 24'd194;
      if (b % 8 == 7) begin
        ring[int'(ring_wr)] = {4'h2, 4'h0, 24'(b / 8)};
        for (int i = 1; i < 10; i++) ring[int'(ring_wr) + i] = $urandom;
        ring_wr = ring_wr + 24'd10;
      end
    end
    @(negedge tx_clk);
    ring_restart = 1'b0;
    repeat (20) @(negedge tx_clk);
    ring_ready = 1'b1;
    repeat (2000) @(negedge tx_clk);
    rx_frames.delete();

    session = session + 1;
    base_word = 0;
    expected = 0;
    highest = 0;
    resent_before = resent_seen;
    read_before = ring_words_read;
    open_session(session);
    stream(longint'(ring_wr) * 4);
    repeat (2000) @(posedge tx_clk);
    read_words = ring_words_read - read_before;
    sent_words = expected / 4;
    check(content_ok && sent_words == longint'(ring_wr) && resent_seen == resent_before,
          "full blocks sent once each in order");
    $display("fetch of full blocks: %0d ring words read for %0d sent (%.3f)",
             read_words, sent_words, real'(read_words) / real'(sent_words));
    check(read_words == sent_words,
          $sformatf("every ring word read once (%0d read for %0d sent)", read_words, sent_words));
    ring_words_limit = int'(ring_wr) + 20000;
    ring_enable = 1'b1;
  endtask

  // Prefetch after a wait. The session opens on an empty ring, so the sender
  // waits for the write pointer. Full blocks are then published in one step
  // and the host holds its acknowledges, so neither pointer moves again. Each
  // datagram carries one block and must follow the one before it after the
  // 12-byte gap, which needs the slots filled ahead without a pointer change.
  task automatic test_prefetch_ahead();
    localparam int BLOCKS = 10;
    localparam int SPACING = 8 + 14 + 20 + 8 + 16 + 776 + 4 + 12;
    bit got;
    bit spaced;
    longint apart;

    ring_enable = 1'b0;
    wait (!ring_busy);
    @(negedge tx_clk);
    ring_restart = 1'b1;
    ring_ready = 1'b0;
    ring.delete();
    ring_wr = '0;
    ring_ack = '0;
    @(negedge tx_clk);
    ring_restart = 1'b0;
    repeat (20) @(negedge tx_clk);
    ring_ready = 1'b1;
    repeat (2000) @(negedge tx_clk);
    rx_frames.delete();
    record_starts.delete();

    session = session + 1;
    base_word = 0;
    expected = 0;
    highest = 0;
    open_session(session);
    repeat (5000) @(negedge tx_clk);
    check(rx_frames.size() == 0, "no datagram from an empty ring");

    for (int b = 0; b < BLOCKS; b++) begin
      ring[int'(ring_wr) + 194 * b] = {4'h1, 4'(b % 8), 24'(b)};
      ring[int'(ring_wr) + 194 * b + 1] = {16'h0000, 1'b1, 8'(b), 7'd64};
      for (int i = 0; i < 192; i++) ring[int'(ring_wr) + 194 * b + 2 + i] = $urandom;
    end
    ring_wr = ring_wr + 24'(194 * BLOCKS);

    for (int d = 0; d < BLOCKS; d++) begin
      next_datagram(got, 1'b0, 60);
      if (!got) break;
    end
    check(content_ok && expected == longint'(BLOCKS) * 776,
          $sformatf("%0d blocks sent without acknowledges (%0d bytes)", BLOCKS, expected));
    spaced = record_starts.size() == BLOCKS;
    for (int d = 1; d < BLOCKS && spaced; d++) begin
      apart = record_starts[longint'(d) * 776] - record_starts[longint'(d - 1) * 776];
      if (apart != SPACING) begin
        spaced = 1'b0;
        $display("datagram %0d starts %0d byte times after the one before", d, apart);
      end
    end
    check(spaced, $sformatf("datagrams after a wait leave %0d byte times apart", SPACING));
    send_ack(expected);
    settle_acks(expected);
    ring_words_limit = int'(ring_wr) + 20000;
    ring_enable = 1'b1;
  endtask

  // Power-up clears the last session number, so a low number opens again.
  task automatic test_power_up();
    bit got;

    allow_bad = 1'b1;
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    session_rst_n = 1'b0;
    repeat (20) @(negedge control_clk);
    tx_rst_n = 1'b1;
    session_rst_n = 1'b1;
    repeat (200) @(negedge tx_clk);
    rx_frames.delete();
    allow_bad = 1'b0;
    session = 32'd1;
    base_word = longint'(ring_ack);
    expected = 0;
    highest = 0;
    open_session(session);
    next_datagram(got);
    check(got && last_offset == 0, "session 1 opens after a power-up reset");
  endtask

  task automatic test_rx_reset();
    bytes_t p;
    bit got;
    bytes_t f;
    int log_start = bus_log.size();
    logic [7:0] ops[$];
    logic [23:0] addrs[$];
    logic [31:0] data[$];

    for (int i = 0; i < 32; i++) begin
      ops.push_back(8'h02);
      addrs.push_back(24'h200 + 24'(i));
      data.push_back(32'(i));
    end
    ring_enable = 1'b0;
    repeat (200) @(negedge rx_clk);
    rx_frames.delete();
    fork
      host_send(udp_frame(HOST_MAC, HOST_IP, 5002, REGISTER_PORT, request(50, ops, addrs, data), 1));
      begin
        repeat (150) @(negedge rx_clk);
        rx_rst_n = 1'b0;
        abort_send = 1'b1;
      end
    join
    abort_send = 1'b0;
    repeat (8) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    host_send(arp_request(HOST_MAC, HOST_IP, BOARD_IP));
    got = 1'b0;
    for (int i = 0; i < 40 && !got; i++) begin
      wait_frame(f, got, 1);
      if (got && get16(f, 12) != 16'h0806) got = 1'b0;
    end
    check(got, "frame starting in the first cycle after an eth_rx reset answered");
    check(bus_log.size() == log_start, "request cut by the eth_rx reset not executed");
    host_send(udp_frame(HOST_MAC, HOST_IP, 5002, REGISTER_PORT, request(51, '{8'h01}, '{24'h200}, '{0}), 1));
    wait_reply(5002, p, got);
    check(got && p.size() == 16, "register request after an eth_rx reset");
    ring_enable = 1'b1;
  endtask

  task automatic test_control_reset();
    bytes_t p;
    bit got;
    bit error;
    logic [31:0] value;
    int log_start = bus_log.size();
    int executed;
    bit ok;
    logic [7:0] ops[$];
    logic [23:0] addrs[$];
    logic [31:0] data[$];

    for (int i = 0; i < 32; i++) begin
      ops.push_back(8'h02);
      addrs.push_back(24'h400 + 24'(i));
      data.push_back(32'h7000 + 32'(i));
    end
    fork
      host_send(udp_frame(HOST_MAC, HOST_IP, 5003, REGISTER_PORT, request(60, ops, addrs, data), 1));
      begin
        wait (bus_log.size() >= log_start + 6);
        @(negedge control_clk);
        control_rst_n = 1'b0;
        repeat (4) @(negedge control_clk);
        control_rst_n = 1'b1;
        reg_access(24'h000302, 1'b0, '0, value, error, 1'b1);
        check(!error && value == BOARD_IP, "register access in the first cycle after a control reset");
      end
    join
    wait_reply(5003, p, got);
    check(got && p.size() == 264, "request interrupted by a control reset still answered");
    ok = 1'b1;
    executed = 0;
    if (p.size() == 264) begin
      for (int i = 0; i < 32; i++) begin
        int seen = 0;
        for (int j = log_start; j < bus_log.size(); j++) seen += int'(bus_log[j].addr == addrs[i]);
        if (p[8 + 8 * i] == 8'h02) begin
          ok &= seen == 1;
          executed++;
        end else begin
          ok &= p[8 + 8 * i] == 8'h82 && seen <= 1;
        end
      end
    end
    check(ok && executed >= 24 && executed < 32,
          $sformatf("operations run once or answered with an error (%0d run)", executed));
    stream(expected + 20000);
    check(content_ok, "records continue across a control reset");
  endtask

  // GO-BACK TESTS
  // Each starts on an empty ring with a new session and writes its own
  // blocks, so the datagrams end where the test expects them. A pair of
  // blocks of 64 and 56 records fills a datagram of 1,456 bytes.
  task automatic empty_ring();
    ring_enable = 1'b0;
    wait (!ring_busy);
    @(negedge tx_clk);
    ring_restart = 1'b1;
    ring_ready = 1'b0;
    ring.delete();
    ring_wr = '0;
    ring_ack = '0;
    @(negedge tx_clk);
    ring_restart = 1'b0;
    repeat (20) @(negedge tx_clk);
    ring_ready = 1'b1;
    repeat (2000) @(negedge tx_clk);
    rx_frames.delete();
    record_starts.delete();
  endtask

  task automatic write_blocks(int counts[$]);
    int at = int'(ring_wr);
    foreach (counts[b]) begin
      ring[at] = {4'h1, 4'(ring_blocks % 8), 24'(ring_blocks)};
      ring[at + 1] = {16'h0000, 1'b1, 8'(ring_blocks), 7'(counts[b])};
      for (int i = 0; i < 3 * counts[b]; i++) ring[at + 2 + i] = $urandom;
      at += 2 + 3 * counts[b];
      ring_blocks++;
    end
    @(negedge tx_clk);
    ring_wr = 24'(at);
  endtask

  task automatic write_datagrams(int count);
    repeat (count) write_blocks('{64, 56});
  endtask

  task automatic open_next_session();
    session = session + 1;
    base_word = longint'(ring_ack);
    expected = 0;
    highest = 0;
    open_session(session);
  endtask

  // The host acknowledges every datagram until it holds all bytes up to
  // total, giving up after a number of datagrams.
  task automatic drain(longint total, int limit = 100);
    bit got = 1'b1;
    for (int i = 0; i < limit && got && expected < total; i++) begin
      next_datagram(got, 1'b0, 200);
      if (got) send_ack(expected);
    end
  endtask

  task automatic read_acks(output logic [31:0] taken, output logic [31:0] dropped);
    repeat (200) @(posedge tx_clk);
    read_counter(8, taken);
    read_counter(9, dropped);
  endtask

  task automatic read_ack_pointer(output longint offset);
    logic [31:0] value;
    bit error;
    repeat (200) @(posedge tx_clk);
    reg_access(24'h00030A, 1'b0, '0, value, error);
    offset = 4 * longint'(24'(value[23:0] - 24'(base_word)));
  endtask

  // The resend timeout of 25 us ends early in the fourth datagram after the
  // acknowledge of the first. The host acknowledges the end of the third
  // datagram 5 us into the fourth, after the time-out and before that frame
  // ends, so the acknowledge must be taken and the go-back must start there.
  task automatic test_ack_in_goback_wait();
    localparam int DATAGRAMS = 12;
    bit got;
    bit error;
    logic [31:0] value;
    logic [31:0] taken_before;
    logic [31:0] dropped_before;
    logic [31:0] taken_after;
    logic [31:0] dropped_after;
    longint held;
    longint pointer;

    empty_ring();
    write_datagrams(DATAGRAMS);
    reg_access(24'h000305, 1'b1, 32'd25, value, error);
    read_acks(taken_before, dropped_before);
    open_next_session();
    next_datagram(got);
    send_ack(expected);
    repeat (2) next_datagram(got);
    held = expected;
    repeat (5 * 125) @(posedge tx_clk);
    send_ack(held);
    next_datagram(got);
    next_datagram(got);
    check(got && last_offset == held && last_resend,
          $sformatf("go-back starts at the acknowledge taken while the frame on the wire ends (%0d, wanted %0d)",
                    last_offset, held));
    read_acks(taken_after, dropped_after);
    read_ack_pointer(pointer);
    check(taken_after - taken_before == 2 && dropped_after - dropped_before == 0 && pointer == held,
          $sformatf("acknowledge during the go-back's wait taken (%0d taken, %0d dropped, pointer %0d)",
                    taken_after - taken_before, dropped_after - dropped_before, pointer));
    drain(longint'(DATAGRAMS) * 1456);
    check(content_ok && expected == longint'(DATAGRAMS) * 1456,
          $sformatf("stream complete after an acknowledge during the go-back's wait (%0d bytes)", expected));
  endtask

  // Two datagrams to resend (1,452 and 1,288 bytes) against a resend timeout of
  // 15 us. Their first transmission is lost, and on every resend the host
  // acknowledges each datagram as it ends, while the next is on the wire.
  // Every such acknowledge must be taken and the stream must go on.
  task automatic test_short_timeout_goback();
    bit got;
    bit error;
    bit moved_on;
    logic [31:0] value;
    logic [31:0] taken_before;
    logic [31:0] dropped_before;
    logic [31:0] taken_after;
    logic [31:0] dropped_after;
    longint pointer;

    empty_ring();
    write_blocks('{13});
    reg_access(24'h000305, 1'b1, 32'd15, value, error);
    read_acks(taken_before, dropped_before);
    open_next_session();
    next_datagram(got);
    send_ack(expected);
    write_blocks('{64, 50, 5, 64, 42});
    repeat (2) next_datagram(got, 1'b1);
    for (int i = 0; i < 40 && got && expected < 2904; i++) begin
      next_datagram(got, 1'b0, 200);
      if (got) send_ack(expected);
    end
    write_datagrams(1);
    moved_on = 1'b0;
    for (int i = 0; i < 40 && got && !moved_on; i++) begin
      next_datagram(got, 1'b0, 200);
      if (got) send_ack(expected);
      moved_on = got && last_offset == 2904 && !last_resend;
    end
    read_acks(taken_after, dropped_after);
    read_ack_pointer(pointer);
    check(moved_on && pointer == 2904 + 1456,
          $sformatf("stream moves on after go-backs with a 15 us resend timeout (pointer %0d)", pointer));
    check(dropped_after == dropped_before,
          $sformatf("acknowledges of resent datagrams taken (%0d taken, %0d dropped)",
                    taken_after - taken_before, dropped_after - dropped_before));
  endtask

  // The acknowledges of three datagrams are lost. In order of offsets the
  // host can then only repeat the end of the third, which it does at the end
  // of each datagram that reaches it. Resending the three takes longer than
  // the resend timeout, so the repeated acknowledge arrives after the next
  // time-out. New blocks are written after the first go-back.
  task automatic test_lost_acks();
    localparam longint HELD = 3 * 1456;
    bit got;
    bit error;
    bit new_bytes;
    bit new_flag;
    logic [31:0] value;
    logic [31:0] taken_before;
    logic [31:0] dropped_before;
    logic [31:0] taken_after;
    logic [31:0] dropped_after;
    longint pointer;

    empty_ring();
    write_datagrams(3);
    reg_access(24'h000305, 1'b1, 32'd30, value, error);
    read_acks(taken_before, dropped_before);
    open_next_session();
    repeat (3) begin
      next_datagram(got);
      send_ack(expected, session, 1'b1);
    end
    new_bytes = 1'b0;
    new_flag = 1'b1;
    for (int i = 0; i < 40 && got && !new_bytes; i++) begin
      next_datagram(got, 1'b0, 200);
      if (got && i == 0) write_datagrams(3);
      new_bytes = got && last_offset >= HELD;
      if (new_bytes) new_flag = last_resend;
      if (got && last_offset + last_bytes >= expected) send_ack(expected);
    end
    read_ack_pointer(pointer);
    check(new_bytes && !new_flag && pointer >= HELD,
          $sformatf("new bytes sent after the acknowledges of three datagrams were lost (pointer %0d)", pointer));
    drain(2 * HELD);
    read_acks(taken_after, dropped_after);
    read_ack_pointer(pointer);
    check(dropped_after == dropped_before && pointer == 2 * HELD,
          $sformatf("repeated acknowledges of the held offset taken (%0d taken, %0d dropped, pointer %0d)",
                    taken_after - taken_before, dropped_after - dropped_before, pointer));
  endtask

  // The host acknowledges the first datagram and then holds its
  // acknowledges, so the go-back drops the datagrams prepared behind the
  // frame on the wire. The first datagram of bytes that never went on the
  // wire must not carry the resend flag, and only the datagrams below the
  // highest offset sent are counted as resent.
  task automatic test_resend_flag_new_bytes();
    localparam int DATAGRAMS = 10;
    bit got;
    bit error;
    bit back;
    bit found;
    bit first_flag;
    int flagged;
    int below;
    longint sent_end;
    longint held;
    logic [31:0] value;
    logic [31:0] resent_before;
    logic [31:0] resent_after;

    empty_ring();
    write_datagrams(DATAGRAMS);
    reg_access(24'h000305, 1'b1, 32'd40, value, error);
    read_counter(13, resent_before);
    open_next_session();
    next_datagram(got);
    send_ack(expected);
    back = 1'b0;
    for (int i = 0; i < DATAGRAMS && got && !back; i++) begin
      sent_end = highest;
      next_datagram(got, 1'b0, 200);
      back = got && last_offset < sent_end;
    end
    held = sent_end;
    found = 1'b0;
    first_flag = 1'b1;
    flagged = 0;
    below = 0;
    for (int i = 0; i < 40 && back && got && expected < longint'(DATAGRAMS) * 1456; i++) begin
      if (i > 0) next_datagram(got, 1'b0, 200);
      if (!got) break;
      flagged += int'(last_resend);
      below += int'(last_offset < held);
      if (!found && last_offset >= held) begin
        found = 1'b1;
        first_flag = last_resend;
      end
      send_ack(expected);
    end
    repeat (2000) @(posedge tx_clk);
    read_counter(13, resent_after);
    check(back && found && !first_flag,
          $sformatf("first datagram after a go-back of bytes never sent has no resend flag (offset %0d)", held));
    check(resent_after - resent_before == flagged && flagged == below,
          $sformatf("datagrams resent counts those below the highest offset sent (%0d counted, %0d flagged, %0d below)",
                    resent_after - resent_before, flagged, below));
    check(content_ok && expected == longint'(DATAGRAMS) * 1456, "stream complete after the go-back");
  endtask

  // The host holds six datagrams until the resend timeout and, while the
  // second resent datagram is on the wire, acknowledges all it holds, which
  // lies above the send offset. After the delay it opens the next session,
  // or resets eth_tx first. The acknowledge is taken, so the new session
  // must start at the acknowledged word and send each later word once.
  task automatic test_open_after_ack_ahead(int delay_ns, bit reset_first);
    localparam int HELD = 6;
    bit got;
    bit error;
    bit ack_on_wire;
    bit placed_on_wire;
    int follow_cycles;
    string step;
    string what;
    logic [31:0] value;
    logic [31:0] pointer_read;
    logic [31:0] taken_before;
    logic [31:0] dropped_before;
    logic [31:0] taken_after;
    logic [31:0] dropped_after;
    logic [23:0] old_pointer;
    logic [23:0] acknowledged;
    longint held;
    longint resent_frame;
    longint total;

    step = "open";
    if (reset_first) step = "eth_tx reset";
    what = $sformatf("%s %0d ns after an acknowledge above the send offset", step, delay_ns);
    empty_ring();
    write_datagrams(HELD);
    reg_access(24'h000305, 1'b1, 32'd100, value, error);
    content_ok = 1'b1;
    open_next_session();
    old_pointer = 24'(base_word);
    repeat (HELD) next_datagram(got);
    held = expected;
    acknowledged = 24'(base_word + held / 4);
    read_acks(taken_before, dropped_before);

    // Go-back, then the acknowledge under the second resent datagram
    next_datagram(got, 1'b0, 200);
    check(got && last_offset == 0 && last_resend, $sformatf("%s: go-back to offset 0 at the resend timeout", what));
    send_ack(held);
    resent_frame = frame_start;
    ack_on_wire = wire_bytes.size() > 0;

    fork
      begin
        #(longint'(delay_ns) * 1000);
        if (reset_first) begin
          placed_on_wire = wire_bytes.size() > 0 && frame_start == resent_frame;
          allow_bad = 1'b1;
          @(negedge tx_clk);
          tx_rst_n = 1'b0;
          repeat (20) @(negedge control_clk);
          tx_rst_n = 1'b1;
          repeat (200) @(negedge tx_clk);
          rx_frames.delete();
          allow_bad = 1'b0;
        end
        session = session + 1;
        base_word = longint'(acknowledged);
        expected = 0;
        highest = 0;
        open_session(session);
        if (!reset_first) placed_on_wire = wire_bytes.size() > 0 && frame_start == resent_frame;
        write_datagrams(3);
      end
      begin
        follow_cycles = 0;
        while (ack_ptr != acknowledged && follow_cycles < 250) begin
          @(posedge tx_clk);
          follow_cycles++;
        end
        repeat (20) @(posedge tx_clk);
        read_counter(8, taken_after);
        read_counter(9, dropped_after);
        reg_access(24'h00030A, 1'b0, '0, pointer_read, error);
      end
    join

    check(ack_on_wire && placed_on_wire,
          $sformatf("%s: acknowledge and %s fall inside the second resent datagram", what, step));
    check(taken_after - taken_before == 1 && dropped_after == dropped_before,
          $sformatf("%s: acknowledge taken (%0d taken, %0d dropped)", what, taken_after - taken_before,
                    dropped_after - dropped_before));
    check(follow_cycles < 250 && pointer_read[23:0] == acknowledged,
          $sformatf("%s: acknowledge pointer at word %06x once the acknowledge is taken (port %06x after %0d cycles, ACK_POINTER %06x)",
                    what, acknowledged, ack_ptr, follow_cycles, pointer_read[23:0]));

    // New session
    next_datagram(got, 1'b0, 200);
    check(got && last_offset == 0 && last_first_word == ring_word(23'(acknowledged)),
          $sformatf("%s: new session starts at word %06x, the first not acknowledged (first word %08x, %08x wanted, %08x at the old pointer %06x)",
                    what, acknowledged, last_first_word, ring_word(23'(acknowledged)), ring_word(23'(old_pointer)),
                    old_pointer));
    reg_access(24'h00030A, 1'b0, '0, pointer_read, error);
    check(pointer_read[23:0] == acknowledged,
          $sformatf("%s: ACK_POINTER %06x before the new session's first acknowledge, %06x wanted", what,
                    pointer_read[23:0], acknowledged));
    total = 4 * longint'(24'(ring_wr - acknowledged));
    send_ack(expected);
    drain(total);
    expect_silence(60, $sformatf("%s: nothing sent after the last ring word", what));
    check(content_ok && expected == total,
          $sformatf("%s: the new session sends the words after the acknowledged one, each once (%0d of %0d bytes, content_ok %0d)",
                    what, expected, total, content_ok));
  endtask

  // RECEIVE ERROR CROSSINGS
  // A slow bus holds the parser on a register request while three large
  // frames arrive, so the last finds the receive FIFO full and is lost.
  task automatic lose_frame(logic [31:0] sequence_number);
    bytes_t p;
    bytes_t filler;
    bit got;
    logic [7:0] ops[$];
    logic [23:0] addrs[$];
    logic [31:0] data[$];

    for (int i = 0; i < 32; i++) begin
      ops.push_back(8'h02);
      addrs.push_back(24'h600 + 24'(i));
      data.push_back(32'(i));
    end
    repeat (960) filler.push_back(8'h5A);
    bus_delay = 100;
    host_send(udp_frame(HOST_MAC, HOST_IP, 5004, REGISTER_PORT, request(sequence_number, ops, addrs, data), 1));
    repeat (3) host_send(udp_frame(HOST_MAC, HOST_IP, 5005, 40001, filler, 1));
    wait_reply(5004, p, got, 400);
    bus_delay = 0;
  endtask

  task automatic receive_errors(logic [31:0] sequence_number);
    logic [31:0] bad_before;
    logic [31:0] lost_before;
    logic [31:0] bad_after;
    logic [31:0] lost_after;

    read_counter(2, bad_before);
    read_counter(3, lost_before);
    repeat (3) host_send(arp_request(HOST_MAC, HOST_IP, BOARD_IP), 1'b1);
    lose_frame(sequence_number);
    repeat (200) @(posedge tx_clk);
    read_counter(2, bad_after);
    read_counter(3, lost_after);
    check(bad_after - bad_before == 3 && lost_after - lost_before == 1,
          $sformatf("three bad frames and one lost frame counted (%0d and %0d)",
                    bad_after - bad_before, lost_after - lost_before));
  endtask

  // Three bad frames and one lost frame leave both toggles of the crossings
  // at 1. A receive-only reset must not count them again, and a
  // transmit-only reset, which clears the counters, must leave them at 0.
  task automatic test_error_crossing_resets();
    logic [31:0] bad_value;
    logic [31:0] lost_value;
    logic [31:0] bad_later;
    logic [31:0] lost_later;

    // A first eth_rx reset clears the toggles, whatever came before.
    ring_enable = 1'b0;
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (8) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (200) @(posedge tx_clk);
    receive_errors(70);
    read_counter(2, bad_value);
    read_counter(3, lost_value);

    // Receive side alone
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (8) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (200) @(posedge tx_clk);
    read_counter(2, bad_later);
    read_counter(3, lost_later);
    check(bad_later == bad_value && lost_later == lost_value,
          $sformatf("eth_rx reset after odd counts adds no bad or lost frame (%0d and %0d more)",
                    bad_later - bad_value, lost_later - lost_value));

    // Transmit side alone
    receive_errors(71);
    allow_bad = 1'b1;
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    repeat (20) @(negedge control_clk);
    tx_rst_n = 1'b1;
    repeat (200) @(negedge tx_clk);
    allow_bad = 1'b0;
    read_counter(2, bad_value);
    read_counter(3, lost_value);
    repeat (20 * 125) @(posedge tx_clk);
    read_counter(2, bad_later);
    read_counter(3, lost_later);
    check(bad_value == 0 && lost_value == 0 && bad_later == 0 && lost_later == 0,
          $sformatf("eth_tx reset after odd counts leaves bad and lost frames at 0 (%0d %0d, then %0d %0d)",
                    bad_value, lost_value, bad_later, lost_later));
    rx_frames.delete();
  endtask

  initial begin
    logic [31:0] value;
    int usual_gap;
    bit error;
    int ack_open_delays[] = '{300, 1000, 2240, 4000, 6000};
    int ack_reset_delays[] = '{3500, 6000};

    repeat (4) @(negedge control_clk);
    control_rst_n = 1'b1;
    session_rst_n = 1'b1;
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (20) @(negedge tx_clk);

    reg_access(24'h000301, 1'b0, '0, value, error);
    check(!error && value == BOARD_MAC[31:0], "board MAC default");
    reg_access(24'h000303, 1'b0, '0, value, error);
    check(!error && value == 32'd31000, "record port default");
    reg_access(24'h0003F0, 1'b0, '0, value, error);
    check(error, "unused address in the window answers an error");
    reg_access(24'h000308, 1'b1, 32'd1, value, error);
    check(error, "write to a read-only register answers an error");

    test_arp();
    test_requests();
    test_records();
    read_counter(2, value);
    check(value == 32'd1, "one receive frame with a bad FCS counted");
    test_rx_reset();
    test_control_reset();
    test_tx_reset();
    test_ring_restart();
    test_ring_wrap();
    measure_throughput();
    test_fetch_once();
    test_prefetch_ahead();
    test_ack_in_goback_wait();
    test_short_timeout_goback();
    test_lost_acks();
    test_resend_flag_new_bytes();
    foreach (ack_open_delays[i]) test_open_after_ack_ahead(ack_open_delays[i], 1'b0);
    foreach (ack_reset_delays[i]) test_open_after_ack_ahead(ack_reset_delays[i], 1'b1);
    test_error_crossing_resets();
    ring_words_limit = int'(ring_wr) + 20000;
    ring_enable = 1'b1;
    test_power_up();
    check(ring_reads > 100 && ring_violations == 0,
          $sformatf("%0d ring reads, all between the free and write pointers", ring_reads));
    read_counter(15, value);
    check(value == '0, "no transmit underrun");
    check(early_fills > 0, $sformatf("%0d fills started behind a datagram being sent", early_fills));
    check(shortest_gap >= 12, $sformatf("inter-frame gap at least 12 bytes (%0d)", shortest_gap));
    // Datagrams prefetched while the previous one is on the wire follow it
    // after the builder's fixed setup, 22 idle cycles at most.
    usual_gap = 0;
    foreach (gap_counts[g]) if (gap_counts[g] > gap_counts[usual_gap] || !gap_counts.exists(usual_gap)) usual_gap = g;
    check(usual_gap <= 22 && gap_counts[usual_gap] > 100,
          $sformatf("back-to-back datagrams mostly %0d idle cycles apart (%0d of them)", usual_gap, gap_counts[usual_gap]));
    $display("%0d datagrams, %0d resent, %0d bad frames while allowed, usually %0d idle cycles between frames",
             datagrams, resent_seen, bad_frames, usual_gap);
    $display("%0d fills started behind a datagram being sent", early_fills);
    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) $fatal(1, "ethernet_unit testbench failed");
    $finish;
  end
