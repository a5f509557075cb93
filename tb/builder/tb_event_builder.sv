// Self-checking testbench of the event builder: blocks, summaries, exclusion, rejoin and timeouts.
`timescale 1ns / 1ps
module tb_event_builder;

  // +test=normal|limit|exclusion|rejoin|timeout|mismatch|reset|rate, +seed=N
  string test = "normal";
  int    seed = 1;

  localparam int LINKS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.667 clk = ~clk;

  // DUT
  logic [7:0]        rec_valid = '0;
  logic [7:0]        rec_ready;
  logic [7:0][1:0]   rec_kind = '0;
  logic [7:0][95:0]  rec_data = '0;
  logic [7:0]        link_flush;
  logic              trigger_valid = 1'b0;
  logic [23:0]       trigger_event = '0;
  logic [31:0]       trigger_time = '0;
  logic [7:0]        link_included = '1;
  logic              blk_valid;
  logic              blk_ready = 1'b1;
  logic [31:0]       blk_data;
  logic              blk_last;
  logic [7:0]        open_events;
  logic [23:0]       free_words = 24'h800000;
  logic              reserve_busy;
  logic              reg_req = 1'b0;
  logic [23:0]       reg_addr = '0;
  logic              reg_write = 1'b0;
  logic [31:0]       reg_wdata = '0;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              reg_error;

  event_builder dut (.*);

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 30) $fatal(1, "too many errors");
  endtask

  function automatic logic [31:0] tag(input int link, input int number, input int serial);
    logic [31:0] x;
    x = 32'(link) * 32'h27D4EB2F + 32'(number) * 32'h165667B1 + 32'(serial) * 32'h9E3779B1;
    return x ^ (x >> 13);
  endfunction

  // LINK SOURCES
  // Each link plays its items in order with random gaps, as a formatter would.
  typedef struct packed {
    logic [1:0]  kind;
    logic [95:0] data;
  } item_t;

  item_t items [LINKS][$];
  int    gap_percent = 20;
  int    link_gap [LINKS];
  int    pass_count [LINKS];         // items still let through, -1 for no limit
  bit    hold_link [LINKS];
  int    records_offered = 0;

  task automatic fragment(input int link, input int number, input int records,
                          input logic [15:0] flags = '0, input bit finish = 1'b1);
    items[link].push_back({2'd1, 72'd0, 24'(number)});
    for (int i = 0; i < records; i++)
      items[link].push_back({2'd0, 4'hA, 1'b0, 3'(link), 24'(number), 16'(i), 16'h5A5A,
                             tag(link, number, i)});
    if (finish) items[link].push_back({2'd2, 16'd0, 32'd7, 32'd3, flags});
  endtask

  task automatic fragment_end(input int link, input logic [15:0] flags = '0);
    items[link].push_back({2'd2, 16'd0, 32'd0, 32'd0, flags});
  endtask

  for (genvar link = 0; link < LINKS; link++) begin : g_source
    always @(posedge clk) begin
      if (rec_valid[link] && rec_ready[link]) begin
        if (rec_kind[link] == 2'd0) records_offered++;
        rec_valid[link] <= 1'b0;
      end
      if ((!rec_valid[link] || rec_ready[link]) && items[link].size() != 0 && !hold_link[link]
          && pass_count[link] != 0 && ($urandom % 100) >= (link_gap[link] > 0 ? link_gap[link] : gap_percent)) begin
        item_t item;
        item = items[link].pop_front();
        if (pass_count[link] > 0) pass_count[link]--;
        rec_valid[link] <= 1'b1;
        rec_kind[link] <= item.kind;
        rec_data[link] <= item.data;
      end
    end
  end

  // No transfer may be accepted while the builder is in reset
  always @(posedge clk) begin
    if (!rst_n && (|(rec_valid & rec_ready) || blk_valid)) fail("transfer during reset");
  end

  // TRIGGERS
  int unsigned trigger_times [int];
  int next_number = 0;

  // Inputs are driven on the falling edge, away from the sampling edge
  // The trigger unit offers no trigger while busy is asserted
  task automatic trigger();
    @(negedge clk);
    while (reserve_busy) @(negedge clk);
    trigger_valid = 1'b1;
    trigger_event = 24'(next_number);
    trigger_time = 32'($urandom);
    trigger_times[next_number] = trigger_time;
    @(negedge clk);
    trigger_valid = 1'b0;
    next_number++;
    // A trigger message to the front-ends takes 26 control clocks (39 core clocks)
    repeat (40) @(negedge clk);
  endtask

  // REGISTER ACCESS
  task automatic register_raw(input bit write, input int offset, input int data, output int value, output bit error);
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = 24'h001800 + 24'(offset);
    reg_wdata = 32'(data);
    @(negedge clk);
    reg_req = 1'b0;
    // Entry register and two read stages, so the acknowledge follows three cycles after the request
    @(negedge clk);
    if (reg_ack) fail($sformatf("register %s %h acknowledged early", write ? "write" : "read", offset));
    @(negedge clk);
    if (!reg_ack) fail($sformatf("register %s %h not acknowledged", write ? "write" : "read", offset));
    value = int'(reg_rdata);
    error = reg_error;
  endtask

  task automatic register_access(input bit write, input int offset, input int data, output int value);
    bit error;
    register_raw(write, offset, data, value, error);
    if (error) fail($sformatf("register %s %h answered an error", write ? "write" : "read", offset));
  endtask

  task automatic register_write(input int offset, input int data);
    int unused;
    register_access(1'b1, offset, data, unused);
  endtask

  task automatic register_read(input int offset, output int value);
    register_access(1'b0, offset, 0, value);
  endtask

  // BLOCK CHECKER
  // Every record must sit in a block of its own link and front-end event, in
  // order. Summaries must follow every block of their event and agree with them.
  int blocks_seen [int];
  int records_seen [int];
  bit last_seen [int];
  bit lost_seen [int];
  int flags_seen [int];
  int summary_state [int];
  int summary_blocks [int];
  int summary_records [int];
  bit summarized [int];
  int last_summary = -1;
  int summaries = 0;
  int blocks_total = 0;
  int records_total = 0;
  int output_percent = 100;

  int word_index = 0;
  int block_words = 0;
  bit is_summary = 1'b0;
  int block_link = 0;
  int block_event = 0;
  int block_count = 0;
  int block_position = 0;
  logic [31:0] record_words [3];

  function automatic int key(input int number, input int link);
    return number * 8 + link;
  endfunction

  always @(posedge clk) begin
    blk_ready <= ($urandom % 100) < output_percent;
    if (blk_valid && blk_ready) begin
      if (word_index == 0) begin
        is_summary = blk_data[31:28] == 4'h2;
        if (blk_data[31:28] == 4'h1) begin
          block_link = int'(blk_data[26:24]);
          block_event = int'(blk_data[23:0]);
        end else if (is_summary) begin
          block_event = int'(blk_data[23:0]);
          block_words = 10;
        end else begin
          fail($sformatf("word %h does not start a block", blk_data));
        end
      end else if (is_summary) begin
        if (word_index == 1) begin
          if (trigger_times.exists(block_event) && blk_data != trigger_times[block_event])
            fail($sformatf("summary %0d time %h, trigger had %h", block_event, blk_data,
                           trigger_times[block_event]));
        end else begin
          int link;
          int k;
          link = int'(blk_data[26:24]);
          k = key(block_event, link);
          if (link != word_index - 2) fail($sformatf("summary %0d word %0d names link %0d",
                                                    block_event, word_index, link));
          summary_state[k] = int'(blk_data[31:28]);
          summary_blocks[k] = int'(blk_data[23:16]);
          summary_records[k] = int'(blk_data[15:0]);
          if (summary_blocks[k] != (blocks_seen.exists(k) ? blocks_seen[k] : 0)
              || summary_records[k] != (records_seen.exists(k) ? records_seen[k] : 0))
            fail($sformatf("summary %0d link %0d: %0d blocks %0d records, blocks carried %0d and %0d",
                           block_event, link, summary_blocks[k], summary_records[k],
                           blocks_seen.exists(k) ? blocks_seen[k] : 0,
                           records_seen.exists(k) ? records_seen[k] : 0));
          if (blocks_seen.exists(k) && !last_seen[k])
            fail($sformatf("summary %0d before the last block of link %0d", block_event, link));
        end
      end else if (word_index == 1) begin
        int k;
        k = key(block_event, block_link);
        block_count = int'(blk_data[6:0]);
        block_words = 2 + 3 * block_count;
        if (summarized.exists(block_event))
          fail($sformatf("block of link %0d after the summary of event %0d", block_link, block_event));
        if (int'(blk_data[14:7]) != (blocks_seen.exists(k) ? blocks_seen[k] : 0))
          fail($sformatf("block index %0d of link %0d event %0d", blk_data[14:7], block_link, block_event));
        if (block_count > 64) fail("more than 64 records in a block");
        if (last_seen.exists(k) && last_seen[k])
          fail($sformatf("block after the last one, link %0d event %0d", block_link, block_event));
        blocks_seen[k] = (blocks_seen.exists(k) ? blocks_seen[k] : 0) + 1;
        last_seen[k] = blk_data[15];
        lost_seen[k] = blk_data[16 + 7];
        flags_seen[k] = int'(blk_data[31:16]);
        blocks_total++;
      end else begin
        record_words[(word_index - 2) % 3] = blk_data;
        if ((word_index - 2) % 3 == 2) begin
          int k;
          int serial;
          k = key(block_event, block_link);
          serial = records_seen.exists(k) ? records_seen[k] : 0;
          if (record_words[0] != {4'hA, 1'b0, 3'(block_link), 24'(block_event)})
            fail($sformatf("record %h booked as link %0d event %0d", record_words[0], block_link,
                           block_event));
          else if (record_words[1] != {16'(serial), 16'h5A5A}
                   || record_words[2] != tag(block_link, block_event, serial))
            fail($sformatf("record %0d of link %0d event %0d out of order or corrupt",
                           serial, block_link, block_event));
          records_seen[k] = serial + 1;
          records_total++;
        end
      end
      if (word_index == block_words - 1 || (word_index == 1 && !is_summary && block_words == 2)) begin
        if (!blk_last) fail("block end without blk_last");
        if (is_summary) begin
          if (last_summary >= 0 && block_event != last_summary + 1)
            fail($sformatf("summary %0d after summary %0d", block_event, last_summary));
          last_summary = block_event;
          summarized[block_event] = 1'b1;
          summaries++;
        end
        word_index = 0;
      end else begin
        if (blk_last) fail("blk_last inside a block");
        word_index++;
      end
    end
  end

  // EXPECTATIONS
  task automatic expect_fragment(input int number, input int link, input int state, input int records);
    int k;
    k = key(number, link);
    if (!summarized.exists(number)) begin
      fail($sformatf("event %0d has no summary", number));
    end else if (summary_state[k] != state || (records >= 0 && summary_records[k] != records)) begin
      fail($sformatf("event %0d link %0d: state %0d with %0d records, expected state %0d with %0d",
                     number, link, summary_state[k], summary_records[k], state, records));
    end
  endtask

  task automatic wait_summary(input int number, input int timeout_us);
    int waited;
    waited = 0;
    while (!summarized.exists(number) && waited < timeout_us) begin
      #1000;
      waited++;
    end
    if (!summarized.exists(number)) fail($sformatf("no summary of event %0d after %0d us", number, timeout_us));
  endtask

  task automatic wait_records(input int number, input int link, input int records);
    while (!records_seen.exists(key(number, link)) || records_seen[key(number, link)] < records)
      @(posedge clk);
  endtask

  task automatic wait_items(input int timeout_us);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 1'b0;
      for (int l = 0; l < LINKS; l++) if (items[l].size() != 0 && !hold_link[l]) busy = 1'b1;
      if (busy) #1000;
      waited++;
    end while (busy && waited < timeout_us);
  endtask

  int limit = 1024;

  function automatic int capped(input int records);
    return records < limit ? records : limit;
  endfunction

  // SCENARIOS
  int count [LINKS];
  int value;
  int flush_seen [LINKS];

  for (genvar link = 0; link < LINKS; link++) begin : g_flush
    always @(posedge clk) if (link_flush[link]) flush_seen[link]++;
  end

  // EVENT WINDOW
  // The builder compares six bits of event numbers for a link that is active
  // or has an entry waiting. That holds only while such a link expects an
  // event from the oldest open one to next_event, at most 32 apart, and one
  // with a block or result waiting expects an open event.
  logic [23:0] window_span;

  assign window_span = dut.next_event - dut.oldest_event;

  for (genvar link = 0; link < LINKS; link++) begin : g_window
    logic [23:0] offset;
    logic        active;
    logic        waiting;

    assign offset = dut.g_link[link].unit.expected - dut.oldest_event;
    assign active = dut.g_link[link].unit.mode == 2'd0 && !dut.g_link[link].unit.pend;
    assign waiting = dut.g_link[link].unit.pend
                     && (dut.g_link[link].unit.pend_block || dut.g_link[link].unit.pend_result
                         || dut.g_link[link].unit.pend_advance);

    always @(posedge clk) if (rst_n) begin
      if (window_span > 24'd32) fail($sformatf("%0d events open", window_span));
      if ((active && offset > window_span) || (waiting && offset >= window_span))
        fail($sformatf("link %0d expects event %0d outside the window %0d to %0d", link,
                       dut.g_link[link].unit.expected, dut.oldest_event, dut.next_event));
    end
  end

  // LINK INVARIANTS
  // A link raises rec_ready a cycle ahead, so the item it holds must leave in
  // every cycle that ready is high. A granted link applies its entry two
  // cycles later and must not be granted again before. The link reads a
  // booked fragment from the fragment state alone. The block queue and the
  // summary FIFO and the output FIFO have room for every entry or word in flight.
  always @(posedge clk) if (rst_n) begin
    if (dut.entry_block_q && !dut.queue_in_ready) fail("block queue overflow");
    if (dut.join_valid && !dut.out_fifo.in_ready) fail("output FIFO overflow");
    if (dut.summary_word_valid && dut.summary_fill == 5'd16) fail("summary FIFO overflow");
    // The event table's read of an entry written in the same cycle is undefined
    if (dut.table_read && dut.table_write && dut.table_read_address == dut.table_write_address)
      fail($sformatf("event table entry %h read and written in one cycle", dut.table_read_address));
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_input
    always @(posedge clk) if (rst_n) begin
      if (rec_ready[link] && dut.g_link[link].unit.item_valid && !dut.g_link[link].unit.take_item)
        fail($sformatf("link %0d takes an item while it still holds one", link));
      if (dut.g_link[link].unit.push_grant
          && (dut.g_link[link].unit.granted_wait || dut.g_link[link].unit.applying))
        fail($sformatf("link %0d granted again before it applied its entry", link));
      if (dut.g_link[link].unit.booked && dut.g_link[link].unit.mode != 2'd0)
        fail($sformatf("link %0d holds a booked fragment outside active mode", link));
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int l = 0; l < LINKS; l++) begin
      hold_link[l] = 1'b0;
      link_gap[l] = 0;
      pass_count[l] = -1;
    end
    #100;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Register defaults
    begin
      int value;
      bit error;
      int defaults [4] = '{1024, 20000, 100, 2};
      for (int offset = 0; offset < 4; offset++) begin
        register_read(offset, value);
        if (value != defaults[offset])
          fail($sformatf("register %0h resets to %0d, expected %0d", offset, value, defaults[offset]));
      end
      for (int offset = 8'h10; offset <= 8'h18; offset++) begin
        register_read(offset, value);
        if (value != 0) fail($sformatf("counter %0h reads %0d after reset", offset, value));
      end
      for (int link = 0; link < LINKS; link++) begin
        register_read(8 + link, value);
        if (value != 0) fail($sformatf("link %0d state reads %0h after reset", link, value));
      end
      register_raw(1'b0, 8'h19, 0, value, error);
      if (!error || value != 0) fail($sformatf("unknown offset 19 answers error %0b, data %0h", error, value));
      register_raw(1'b1, 8'h10, 5, value, error);
      if (!error) fail("a write to a counter answers no error");
      register_write(2, 37);
      register_read(2, value);
      if (value != 37) fail($sformatf("rejoin time reads %0d after writing 37", value));
      register_write(2, 100);
    end

    // Output-bound scenarios run longer than the default event timeout
    if (test != "timeout") register_write(1, 50000);

    case (test)

      // Fragments of 0 to 200 records on every link, stalls on both sides
      "normal": begin
        int sizes [int];
        output_percent = 70;
        for (int e = 0; e < 30; e++) begin
          trigger();
          for (int l = 0; l < LINKS; l++) begin
            int n;
            n = (e % 7 == 3) ? 64 * (l % 3) : int'($urandom % 201);
            sizes[key(e, l)] = n;
            fragment(l, e, n, 16'(l == 4 ? 16'h0201 : 16'h0));
          end
          #2000;
        end
        wait_summary(29, 2000);
        for (int e = 0; e < 30; e++)
          for (int l = 0; l < LINKS; l++) expect_fragment(e, l, 0, sizes[key(e, l)]);
        if (flags_seen[key(5, 4)] != 16'h0201) fail("fragment flags not carried to the last block");
        for (int l = 0; l < LINKS; l++) begin
          register_read(8 + l, value);
          if (value != 30) fail($sformatf("link %0d state reads %0h after 30 events", l, value));
        end
      end

      // Record limit 64: 64 records fill one block exactly, more are counted and flagged
      "limit": begin
        limit = 64;
        register_write(0, 64);
        for (int e = 0; e < 8; e++) begin
          trigger();
          for (int l = 0; l < LINKS; l++) fragment(l, e, 60 + 2 * l + e);
        end
        wait_summary(7, 2000);
        value = 0;
        for (int e = 0; e < 8; e++)
          for (int l = 0; l < LINKS; l++) begin
            int n;
            n = 60 + 2 * l + e;
            expect_fragment(e, l, 0, capped(n));
            if (summary_blocks[key(e, l)] != 1) fail($sformatf("event %0d link %0d in %0d blocks",
                                                               e, l, summary_blocks[key(e, l)]));
            if ((flags_seen[key(e, l)] >> 6 & 1) != (n > 64 ? 1 : 0))
              fail($sformatf("record-limit flag wrong for %0d records", n));
            if (n > 64) value += n - 64;
          end
        register_read(8'h11, count[0]);
        if (count[0] != value) fail($sformatf("%0d records over the limit counted, %0d sent", count[0], value));
      end

      // Link 2 excluded inside a fragment, events close without it, it rejoins
      "exclusion": begin
        register_write(2, 5);
        trigger();
        for (int l = 0; l < LINKS; l++) fragment(l, 0, 40);
        wait_summary(0, 500);
        trigger();
        for (int l = 0; l < LINKS; l++) if (l != 2) fragment(l, 1, 30);
        fragment(2, 1, 150, '0, 1'b0);
        wait_records(1, 2, 64);
        link_included[2] = 1'b0;
        #3000;
        fragment_end(2, 16'h0002);
        for (int e = 2; e < 5; e++) begin
          trigger();
          for (int l = 0; l < LINKS; l++) if (l != 2) fragment(l, e, 10);
        end
        wait_summary(4, 500);
        link_included[2] = 1'b1;
        #8000;
        for (int e = 5; e < 8; e++) begin
          trigger();
          for (int l = 0; l < LINKS; l++) fragment(l, e, 12);
        end
        wait_summary(7, 500);
        expect_fragment(0, 2, 0, 40);
        expect_fragment(1, 2, 3, -1);
        if (!lost_seen[key(1, 2)] || !last_seen[key(1, 2)]) fail("lost fragment not closed with the lost flag");
        for (int e = 2; e < 5; e++) expect_fragment(e, 2, 2, 0);
        for (int e = 5; e < 8; e++) expect_fragment(e, 2, 0, 12);
        expect_fragment(1, 3, 0, 30);
        if (flush_seen[2] != 1) fail($sformatf("link 2 flushed %0d times", flush_seen[2]));
      end

      // Link 3 drops during event 100 while its front-end queues 101 to 140,
      // then comes back: older fragments are discarded, none is booked wrongly
      "rejoin": begin
        int first_booked;
        next_number = 90;
        register_write(2, 10);
        for (int e = 90; e < 100; e++) begin
          trigger();
          for (int l = 0; l < LINKS; l++) fragment(l, e, 8);
        end
        trigger();
        for (int l = 0; l < LINKS; l++) fragment(l, 100, 50, '0, l != 3);
        while (items[3].size() > 30) @(posedge clk);
        hold_link[3] = 1'b1;
        link_included[3] = 1'b0;
        items[3].delete();
        for (int e = 101; e <= 140; e++) begin
          trigger();
          for (int l = 0; l < LINKS; l++) fragment(l, e, 5 + e % 4);
          #1000;
        end
        for (int l = 2; l <= 4; l++) begin
          register_read(8 + l, value);
          if (value[25:24] != (l == 3 ? 2'd1 : 2'd0))
            fail($sformatf("link %0d state reads mode %0d while link 3 is excluded", l, value[25:24]));
        end
        link_included[3] = 1'b1;
        link_gap[3] = 95;
        hold_link[3] = 1'b0;
        for (int e = 141; e <= 170; e++) begin
          #1000;
          trigger();
          for (int l = 0; l < LINKS; l++) fragment(l, e, 5 + e % 4);
        end
        wait_summary(170, 1000);
        expect_fragment(100, 3, 3, -1);
        first_booked = -1;
        for (int e = 101; e <= 170; e++) begin
          if (summary_state[key(e, 3)] == 0 && first_booked < 0) first_booked = e;
          if (first_booked < 0) expect_fragment(e, 3, 2, 0);
          else expect_fragment(e, 3, 0, 5 + e % 4);
        end
        if (first_booked < 141) fail($sformatf("link 3 booked again from event %0d", first_booked));
        register_read(8'h14, count[0]);
        $display("rejoin: link 3 booked again from event %0d, %0d fragments discarded",
                 first_booked, count[0]);
        if (count[0] < first_booked - 101) fail("discarded fragments not counted");
      end

      // Link 5 silent: timeouts, exclusion after eight, return on a header.
      // Link 6 stops inside a fragment and is cut by the timeout.
      "timeout": begin
        register_write(1, 20);
        for (int e = 0; e < 14; e++) begin
          trigger();
          for (int l = 0; l < LINKS; l++) begin
            if (l == 5 && e >= 2) continue;
            if (l == 6 && e == 3) pass_count[6] = items[6].size() + 65;
            fragment(l, e, l == 6 && e == 3 ? 70 : 6);
          end
          if (e == 3) fork
            begin
              #22000;
              pass_count[6] = -1;
            end
          join_none
          #5000;
        end
        wait_summary(13, 2000);
        fragment(5, 13, 4);
        #3000;
        for (int e = 14; e < 17; e++) begin
          trigger();
          for (int l = 0; l < LINKS; l++) fragment(l, e, 3);
        end
        wait_summary(16, 2000);
        for (int e = 2; e < 10; e++) expect_fragment(e, 5, 1, 0);
        for (int e = 10; e < 14; e++) expect_fragment(e, 5, 2, 0);
        for (int e = 14; e < 17; e++) expect_fragment(e, 5, 0, 3);
        expect_fragment(3, 6, 1, 64);
        if (!lost_seen[key(3, 6)]) fail("timed-out fragment not flagged lost");
        for (int e = 4; e < 17; e++) expect_fragment(e, 6, 0, e < 14 ? 6 : 3);
        if (flush_seen[5] != 1) fail($sformatf("link 5 flushed %0d times", flush_seen[5]));
      end

      // Link 1 sends a wrong event number, is excluded and returns on a valid header
      "mismatch": begin
        for (int e = 0; e < 3; e++) begin
          trigger();
          for (int l = 0; l < LINKS; l++) fragment(l, (l == 1 && e == 1) ? 6 : e, 9);
        end
        wait_summary(2, 500);
        for (int e = 3; e < 6; e++) begin
          trigger();
          for (int l = 0; l < LINKS; l++) fragment(l, e, 9);
          #2000;
        end
        wait_summary(5, 500);
        for (int e = 6; e < 9; e++) begin
          trigger();
          for (int l = 0; l < LINKS; l++) fragment(l, e, 9);
        end
        wait_summary(8, 500);
        expect_fragment(0, 1, 0, 9);
        expect_fragment(1, 1, 4, 0);
        if ((flags_seen[key(1, 1)] & 16'h0180) != 16'h0180) fail("mismatch block flags");
        expect_fragment(2, 1, 2, 0);
        register_read(8'h15, count[0]);
        if (count[0] != 1) fail($sformatf("%0d mismatches counted", count[0]));
        for (int e = 3; e < 9; e++) expect_fragment(e, 1, 0, 9);
      end

      // Builder reset inside traffic, with sources holding a transfer into the first cycle after it
      "reset": begin
        for (int e = 0; e < 4; e++) begin
          trigger();
          for (int l = 0; l < LINKS; l++) fragment(l, e, 100);
        end
        #3000;
        @(negedge clk);
        rst_n = 1'b0;
        #40;
        @(negedge clk);
        rst_n = 1'b1;
        register_write(1, 50000);
        word_index = 0;
        last_summary = -1;
        for (int e = 4; e < 10; e++) begin
          trigger();
          for (int l = 0; l < LINKS; l++) fragment(l, e, 20);
          #1000;
        end
        wait_summary(9, 1000);
        for (int e = 5; e < 10; e++)
          for (int l = 0; l < LINKS; l++) expect_fragment(e, l, 0, 20);
      end

      // All links offering records back to back
      "rate": begin
        int start_records;
        int start_time;
        gap_percent = 0;
        register_write(0, 16320);
        trigger();
        for (int l = 0; l < LINKS; l++) fragment(l, 0, 3000);
        @(posedge clk);
        start_records = records_offered;
        repeat (300) @(posedge clk);
        $display("RATE burst: %.2f records per core cycle accepted over 300 cycles",
                 real'(records_offered - start_records) / 300.0);
        repeat (3000) @(posedge clk);
        start_records = records_offered;
        repeat (6000) @(posedge clk);
        $display("RATE sustained: %.3f records per core cycle accepted, output %.3f words per cycle",
                 real'(records_offered - start_records) / 6000.0,
                 real'(records_offered - start_records) * 3.0 / 6000.0);
        if (records_offered - start_records < 6000 * 3 / 10) fail("sustained rate below 0.3 records per cycle");
        wait_summary(0, 3000);
        for (int l = 0; l < LINKS; l++) expect_fragment(0, l, 0, 3000);
      end

      default: $fatal(1, "unknown test %s", test);
    endcase

    wait_items(100);
    $display("%s: %0d blocks, %0d records, %0d summaries, %0d errors", test, blocks_total,
             records_total, summaries, errors);
    if (errors != 0) $fatal(1, "FAIL %s", test);
    $display("PASS %s", test);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL %s: time limit", test);
  end

endmodule
