// Self-checking testbench of the SDRAM ring buffer against the SDR SDRAM model.
`timescale 1ns / 1ps
module tb_sdram_buffer #(
  parameter int RING_LOG2 = 23,
  parameter real CORE_PERIOD = 13.333
);

  // +test=basic|holdoff|rate|resets|stale, +seed=N
  string test = "basic";
  int    seed = 1;

  localparam int PTR = RING_LOG2 + 1;
  localparam int RING_WORDS = 1 << RING_LOG2;
  localparam int MAX_BLOCK = 194;

  // CLOCKS AND RESETS
  logic sdram_clk = 1'b0;
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic sdram_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;

  always #5.0 sdram_clk = ~sdram_clk;
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #4.0 tx_clk = ~tx_clk;

  // DUT
  logic        blk_valid = 1'b0;
  logic        blk_ready;
  logic [31:0] blk_data = '0;
  logic        blk_last = 1'b0;
  logic        rd_req_valid = 1'b0;
  logic        rd_req_ready;
  logic [22:0] rd_req_addr = '0;
  logic [9:0]  rd_req_len = '0;
  logic        rd_valid;
  logic        rd_ready = 1'b1;
  logic [31:0] rd_data;
  logic [23:0] wr_ptr;
  logic [23:0] ack_ptr = '0;
  logic [23:0] ack_held;
  logic        ring_ready;
  logic [23:0] free_words;
  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [1:0]  sd_ba;
  logic [11:0] sd_a;
  logic [3:0]  sd_dqm;
  logic [31:0] sd_dq_out;
  logic        sd_dq_oe;
  logic [31:0] sd_dq_in;
  wire  [31:0] dq;

  sdram_buffer #(.RING_LOG2(RING_LOG2), .INIT_CYCLES(200)) dut (
    .sdram_clk, .sdram_rst_n, .core_clk, .core_rst_n,
    .blk_valid, .blk_ready, .blk_data, .blk_last,
    .tx_clk, .tx_rst_n, .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_req_len,
    .rd_valid, .rd_ready, .rd_data, .wr_ptr, .ack_ptr, .free_words,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in, .ack_held, .ring_ready,
    .reg_req(1'b0), .reg_addr(8'd0), .reg_write(1'b0), .reg_wdata(32'd0),
    .reg_ack(), .reg_rdata(), .reg_error(), .reserve_busy(1'b0), .refused_reserve_toggle(1'b0)
  );

  // I/O RING STAND-IN: tristate pins, capture flop and one retiming flop
  logic [31:0] dq_capture;
  assign dq = sd_dq_oe ? sd_dq_out : 'z;
  always @(posedge sdram_clk) begin
    dq_capture <= dq;
    sd_dq_in <= dq_capture;
  end

  sdram_model #(.T_INIT(1500.0)) memory (
    .clk(sdram_clk), .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n),
    .we_n(sd_we_n), .ba(sd_ba), .a(sd_a), .dqm(sd_dqm), .dq(dq)
  );

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  function automatic logic [31:0] word_of(input int id, input int index);
    logic [31:0] x;
    x = 32'(id) * 32'h9E3779B1 + 32'(index) * 32'h85EBCA6B;
    return x ^ (x >> 15);
  endfunction

  // BLOCK SOURCE, CORE DOMAIN
  // Blocks are headed {8'hB0, length, id} and numbered in order; the source
  // restarts its current block after a core reset, as the builder would.
  int  blocks_sent = 0;
  int  words_sent = 0;
  int  source_gap_percent = 30;
  bit  source_run = 1'b0;
  int  block_id = 0;
  int  block_length = 0;
  int  next_index = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      blk_valid <= 1'b0;
      blk_last <= 1'b0;
      next_index = 0;
    end else begin
      if (blk_valid && blk_ready) begin
        words_sent++;
        if (blk_last) begin
          blocks_sent++;
          block_id++;
        end
      end
      if (!blk_valid || blk_ready) begin
        blk_valid <= 1'b0;
        if (next_index != 0 || (source_run && ($urandom % 100) >= source_gap_percent)) begin
          if (next_index == 0) block_length = 2 + 3 * ($urandom % 65);
          blk_valid <= 1'b1;
          blk_data <= next_index == 0 ? {8'hB0, 8'(block_length), 16'(block_id)}
                                      : word_of(block_id, next_index);
          blk_last <= next_index == block_length - 1;
          next_index = next_index == block_length - 1 ? 0 : next_index + 1;
        end
      end
    end
  end

  // RECORD SENDER, TX DOMAIN
  // Reads the ring from the send pointer, checks every block it completes and
  // acknowledges what it has checked, unless acknowledges are held off.
  longint send_count = 0;           // words requested since the reader's start
  logic [PTR-1:0] send_pointer = '0;
  logic [PTR-1:0] ack_pointer_tx = '0;
  int  window_words = 1 << 30;
  bit  hold_acks = 1'b0;
  bit  ack_forced = 1'b0;           // offer the reset value instead of the checked pointer
  bit  reader_run = 1'b0;
  int  request_words = 0;
  int  outstanding = 0;             // words requested and not yet received
  int  max_request = 364;
  int  blocks_read = 0;
  logic [PTR-1:0] saved_ack;
  int  words_read = 0;
  int  last_id = -1;
  int  gaps_allowed = 0;
  int  parse_index = 0;
  int  parse_length = 0;
  int  parse_id = 0;
  logic [PTR-1:0] parse_start;
  logic [PTR-1:0] parse_pointer = '0;     // ring position of the next word received
  logic [PTR-1:0] checked_pointer = '0;   // end of the last whole block checked

  logic [PTR-1:0] written;
  assign written = wr_ptr[PTR-1:0];

  always @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      rd_req_valid <= 1'b0;
      outstanding = 0;
      parse_index = 0;
      if (ack_forced) ack_ptr <= '0;
    end else begin
      if (rd_req_valid && rd_req_ready) rd_req_valid <= 1'b0;
      if (reader_run && !rd_req_valid && outstanding == 0) begin
        int available;
        int length;
        available = int'(PTR'(written - send_pointer));
        length = available;
        if (length > max_request) length = max_request;
        if (int'(PTR'(send_pointer - ack_pointer_tx)) + length > window_words)
          length = window_words - int'(PTR'(send_pointer - ack_pointer_tx));
        if (length > 0) begin
          rd_req_valid <= 1'b1;
          rd_req_addr <= 23'(send_pointer[RING_LOG2-1:0]);
          rd_req_len <= 10'(length);
          send_pointer <= send_pointer + PTR'(length);
          outstanding = length;
        end
      end

      if (rd_valid && rd_ready) begin
        words_read++;
        outstanding--;
        if (parse_index == 0) begin
          parse_start = parse_pointer;
          parse_id = int'(rd_data[15:0]);
          parse_length = int'(rd_data[23:16]);
          if (rd_data[31:24] != 8'hB0 || parse_length < 2 || parse_length > MAX_BLOCK)
            fail($sformatf("bad block header %h at ring word %0d", rd_data, parse_pointer));
          if (parse_id != ((last_id + 1) & 16'hFFFF)) begin
            if (gaps_allowed > 0) gaps_allowed--;
            else fail($sformatf("block %0d follows block %0d", parse_id, last_id));
          end
        end else if (rd_data != word_of(parse_id, parse_index)) begin
          fail($sformatf("block %0d word %0d reads %h, expected %h", parse_id, parse_index,
                         rd_data, word_of(parse_id, parse_index)));
        end
        parse_pointer <= parse_pointer + 1'b1;
        if (parse_index == parse_length - 1) begin
          parse_index = 0;
          last_id = parse_id;
          blocks_read++;
          checked_pointer <= parse_pointer + 1'b1;
        end else begin
          parse_index++;
        end
      end
      if (!hold_acks) ack_pointer_tx <= checked_pointer;
      ack_ptr <= ack_forced ? '0 : 24'(ack_pointer_tx);
    end
  end

  // RING CHECK ON THE SDRAM BUS
  // Every word written to the SDRAM must lie outside the unacknowledged part
  // of the ring as the sender holds it (the buffer's copy only lags that one).
  logic [PTR-1:0] ack_seen_sdram;
  logic [PTR-1:0] bus_written = '0;
  longint         bus_words = 0;
  longint         bus_reads = 0;
  int             overwrite_errors = 0;

  always @(posedge sdram_clk) ack_seen_sdram <= ack_pointer_tx;

  always @(posedge sdram_clk) begin
    if (sd_dq_oe && sd_dqm == 4'h0) bus_words++;
    if (dut.block_pop
        && PTR'(dut.data_base_now + PTR'(dut.data_now)) - ack_seen_sdram >= PTR'(RING_WORDS)) begin
      overwrite_errors++;
      fail($sformatf("write to ring word %0d with the acknowledge pointer at %0d (buffer's %0d)",
                     dut.data_base_now + PTR'(dut.data_now), ack_seen_sdram, dut.ack_pointer));
    end
    if (dut.return_push) bus_reads++;
  end

  // RING RESET INDICATION
  // Every low phase of ring_ready must end with both pointers at zero
  int ring_resets_seen = 0;
  logic ring_ready_q = 1'b0;

  always @(posedge tx_clk) begin
    ring_ready_q <= ring_ready;
    if (ring_ready && !ring_ready_q && tx_rst_n) begin
      ring_resets_seen++;
      if (wr_ptr != '0 || ack_held != '0)
        fail($sformatf("ring_ready rises with wr_ptr %0d and ack_held %0d", wr_ptr, ack_held));
    end
  end

  // SCENARIO TASKS
  // Transmit domain reset: the sender restarts at its own acknowledge pointer,
  // offering its reset value first if asked to. An acknowledge still crossing
  // when the reset hits is lost, so the buffer may keep an older pointer, and
  // the sender then takes that one from ack_held as the real sender does.
  int acks_lost = 0;

  task automatic sender_reset(input bit offer_zero, input int settle_ns);
    logic [PTR-1:0] kept_ack;
    logic [PTR-1:0] held;
    @(posedge tx_clk);
    tx_rst_n = 1'b0;
    kept_ack = dut.ack_pointer;
    ack_forced = offer_zero;
    saved_ack = ack_pointer_tx;
    hold_acks = 1'b1;
    send_pointer = saved_ack;
    parse_pointer = saved_ack;
    checked_pointer = saved_ack;
    last_id = -1;
    gaps_allowed += 1;
    #50;
    tx_rst_n = 1'b1;
    #(settle_ns);
    held = ack_held[PTR-1:0];
    if (PTR'(held - kept_ack) > PTR'(saved_ack - kept_ack)) begin
      fail($sformatf("buffer holds acknowledge %0d after the reset, sender had %0d, buffer had %0d",
                     ack_held, saved_ack, kept_ack));
    end else if (held != saved_ack) begin
      acks_lost++;
      $display("%0t acknowledge %0d lost in the reset, sender restarts from %0d", $time, saved_ack, held);
      ack_pointer_tx = held;
      ack_forced = 1'b0;
      repeat (100) @(posedge tx_clk);
      if (!dut.ack_synced) fail($sformatf("buffer does not take the restarted acknowledge %0d", held));
    end
    ack_forced = 1'b0;
    hold_acks = 1'b0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain(input int timeout_us);
    int waited;
    waited = 0;
    source_run = 1'b0;
    while ((blk_valid || last_id + 1 < blocks_sent) && waited < timeout_us) begin
      #1000;
      waited++;
    end
    if (waited >= timeout_us) begin
      fail($sformatf("drain timed out: %0d blocks sent, %0d read", blocks_sent, blocks_read));
      $display("  fill %0d reserved %0d write %0d published %0d ack %0d read_active %0d remaining %0d in flight %0d",
               dut.block_fill, dut.reserved_q, dut.write_address, dut.write_published, dut.ack_pointer,
               dut.read_active, dut.read_remaining, dut.in_flight_q);
      $display("  phase %0d since %0d gap %0d refresh %0d wp %0d rp %0d return_fill %0d words %0d",
               dut.phase, dut.since_active, dut.gap, dut.refresh_due, dut.write_possible,
               dut.read_possible, dut.return_fill, dut.read_words);
      $display("  sender: send %0d written %0d outstanding %0d request %0d parse %0d/%0d",
               send_pointer, written, outstanding, rd_req_valid, parse_index, parse_length);
    end
  endtask

  task automatic release_all();
    #100;
    sdram_rst_n = 1'b1;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
  endtask

  task automatic report_rate(input string what, input real window_ns);
    longint w0, r0, b0;
    real gbps_write;
    real gbps_read;
    w0 = bus_words;
    r0 = bus_reads;
    #(window_ns);
    gbps_write = real'(bus_words - w0) * 32.0 / window_ns;
    gbps_read = real'(bus_reads - r0) * 32.0 / window_ns;
    $display("RATE %s: write %.3f Gb/s, read %.3f Gb/s over %.0f us", what, gbps_write, gbps_read,
             window_ns / 1000.0);
  endtask

  // SCENARIOS
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    release_all();
    #3000;

    case (test)

      "basic": begin
        reader_run = 1'b1;
        source_run = 1'b1;
        #400000;
        drain(1000);
      end

      "holdoff": begin
        // Acknowledges held off: the ring fills, the writer stalls, data stays intact
        reader_run = 1'b1;
        hold_acks = 1'b1;
        source_gap_percent = 0;
        source_run = 1'b1;
        #(real'(RING_WORDS) * 40.0);
        if (blk_ready && blk_valid && free_words > 24'(MAX_BLOCK))
          fail($sformatf("source not stalled with acknowledges held, free %0d", free_words));
        if (free_words > 24'(2 * MAX_BLOCK))
          fail($sformatf("ring not full with acknowledges held, free %0d", free_words));
        $display("holdoff: stalled with %0d words free, %0d blocks sent, %0d read",
                 free_words, blocks_sent, blocks_read);
        // Go back to the acknowledge pointer and read the whole held part again
        reader_run = 1'b0;
        wait (outstanding == 0 && !rd_req_valid);
        #100;
        send_pointer = ack_pointer_tx;
        parse_pointer = ack_pointer_tx;
        last_id = -1;
        gaps_allowed += 1;
        reader_run = 1'b1;
        #(real'(RING_WORDS) * 12.0);
        hold_acks = 1'b0;
        #(real'(RING_WORDS) * 60.0);
        drain(1000);
      end

      "rate": begin
        // Writes at the full offered rate with the sender reading, then writes alone
        source_gap_percent = 0;
        window_words = RING_WORDS / 2;
        reader_run = 1'b1;
        source_run = 1'b1;
        #20000;
        report_rate("writes and reads", 200000.0);
        reader_run = 1'b0;
        #20000;
        report_rate("writes, reads stopped", 50000.0);
        source_run = 1'b0;
        reader_run = 1'b1;
        #30000;
        report_rate("reads, writes stopped", 50000.0);
        drain(2000);
      end

      "resets": begin
        reader_run = 1'b1;
        source_run = 1'b1;
        #100000;

        // Core domain alone: the block under way and unwritten blocks are lost
        core_rst_n = 1'b0;
        #97;
        core_rst_n = 1'b1;
        gaps_allowed += 1;
        #100000;

        // Transmit domain alone: the sender restarts at its own acknowledge
        // pointer with a request in the first cycle after the reset
        sender_reset(1'b0, 1000);
        #100000;

        // SDRAM domain alone: the ring restarts empty
        ring_resets_seen = 0;
        sdram_rst_n = 1'b0;
        #30;
        reader_run = 1'b0;
        rd_req_valid = 1'b0;
        outstanding = 0;
        parse_index = 0;
        sdram_rst_n = 1'b1;
        @(posedge tx_clk);
        wait (wr_ptr == '0);
        #200;
        if (ring_resets_seen != 1) fail($sformatf("%0d ring reset indications, expected 1", ring_resets_seen));
        send_pointer = '0;
        parse_pointer = '0;
        checked_pointer = '0;
        ack_pointer_tx = '0;
        last_id = -1;
        gaps_allowed += 1;
        reader_run = 1'b1;
        #150000;
        source_run = 1'b0;
        #100000;
        if (blocks_read < 100) fail($sformatf("only %0d blocks read after the resets", blocks_read));
      end

      "stale": begin
        // Transmit domain reset while the written part of the ring runs past
        // word 0: the sender offers its reset value first, which lies inside
        // that part and must not be taken as an acknowledge
        reader_run = 1'b1;
        source_run = 1'b1;
        wait (ack_pointer_tx >= PTR'(3 * RING_WORDS / 2));
        hold_acks = 1'b1;
        wait (ack_held[PTR-1:0] == ack_pointer_tx);
        wait (written < ack_pointer_tx && written != '0);
        sender_reset(1'b1, 3000);
        #100000;
        drain(1000);
      end

      default: $fatal(1, "unknown test %s", test);
    endcase

    $display("%s: %0d blocks sent, %0d read, %0d words written on the bus, %0d errors",
             test, blocks_sent, blocks_read, bus_words, errors + memory.errors);
    if (errors != 0 || memory.errors != 0) $fatal(1, "FAIL %s", test);
    $display("PASS %s", test);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL %s: time limit", test);
  end

endmodule
