// Self-checking testbench of the buffer manager registers on the memory-domain register port.
`timescale 1ns / 1ps
module tb_buffer_registers #(
  parameter int RING_LOG2 = 12
);

  localparam int PTR = RING_LOG2 + 1;
  localparam int RING_WORDS = 1 << RING_LOG2;
  localparam int MAX_BLOCK = 194;
  localparam int ACK_LIMIT = 64;                // memory cycles from request to acknowledge

  // REGISTER OFFSETS
  localparam logic [7:0] BUFFER_STATUS = 8'h00;
  localparam logic [7:0] WRITE_POINTER = 8'h01;
  localparam logic [7:0] SEND_POINTER = 8'h02;
  localparam logic [7:0] ACK_POINTER = 8'h03;
  localparam logic [7:0] RING_FILL = 8'h04;
  localparam logic [7:0] RING_PEAK = 8'h05;
  localparam logic [7:0] BUSY_TIME = 8'h06;
  localparam logic [7:0] WAIT_TIME = 8'h07;
  localparam logic [7:0] BLOCKS_WRITTEN = 8'h08;
  localparam logic [7:0] READ_REQUESTS = 8'h09;
  localparam logic [7:0] REFUSED_TRIGGERS = 8'h0A;
  localparam logic [7:0] BUFFER_CLEAR = 8'h0F;

  // CLOCKS AND RESETS
  logic sdram_clk = 1'b0;
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic control_clk = 1'b0;
  logic sdram_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;

  always #5.0 sdram_clk = ~sdram_clk;
  always #6.667 core_clk = ~core_clk;
  always #4.0 tx_clk = ~tx_clk;
  always #10.0 control_clk = ~control_clk;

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
  logic        reg_req = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic        reg_write = 1'b0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        reserve_busy = 1'b0;
  logic        refused_reserve_toggle = 1'b0;

  sdram_buffer #(.RING_LOG2(RING_LOG2), .INIT_CYCLES(200)) dut (
    .sdram_clk, .sdram_rst_n, .core_clk, .core_rst_n,
    .blk_valid, .blk_ready, .blk_data, .blk_last,
    .tx_clk, .tx_rst_n, .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_req_len,
    .rd_valid, .rd_ready(1'b1), .rd_data, .wr_ptr, .ack_ptr, .free_words,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in, .ack_held, .ring_ready,
    .reg_req, .reg_addr, .reg_write, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
    .reserve_busy, .refused_reserve_toggle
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
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // BLOCK SOURCE, CORE DOMAIN
  // Blocks of queued lengths, headed {8'hB0, length, number}. The time a
  // block word waits on blk_ready is summed.
  int     lengths [$];
  int     blocks_done = 0;
  longint words_done = 0;
  int     block_number = 0;
  int     index = 0;
  int     length = 0;
  real    stalled_ns = 0.0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      blk_valid <= 1'b0;
      blk_last <= 1'b0;
      index = 0;
    end else begin
      if (blk_valid && !blk_ready) stalled_ns += 13.334;
      if (blk_valid && blk_ready) begin
        words_done++;
        if (blk_last) begin
          blocks_done++;
          block_number++;
        end
      end
      if (!blk_valid || blk_ready) begin
        blk_valid <= 1'b0;
        blk_last <= 1'b0;
        if (index != 0 || lengths.size() != 0) begin
          if (index == 0) length = lengths.pop_front();
          blk_valid <= 1'b1;
          blk_data <= index == 0 ? {8'hB0, 8'(length), 16'(block_number)} : 32'(block_number * 977 + index);
          blk_last <= index == length - 1;
          index = index == length - 1 ? 0 : index + 1;
        end
      end
    end
  end

  // RECORD SENDER, TX DOMAIN
  // Reads whatever the write pointer offers, in requests of at most 256
  // words, and acknowledges up to ack_target.
  bit             reader_run = 1'b1;
  logic [PTR-1:0] send_end = '0;
  logic [PTR-1:0] ack_target = '0;
  int             requests_taken = 0;
  int             outstanding = 0;
  longint         words_read = 0;

  always @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      rd_req_valid <= 1'b0;
      outstanding = 0;
    end else begin
      if (rd_req_valid && rd_req_ready) begin
        rd_req_valid <= 1'b0;
        requests_taken++;
      end
      if (reader_run && !rd_req_valid && outstanding == 0) begin
        int available;
        available = int'(PTR'(wr_ptr[PTR-1:0] - send_end));
        if (available > 256) available = 256;
        if (available > 0) begin
          rd_req_valid <= 1'b1;
          rd_req_addr <= 23'(send_end[RING_LOG2-1:0]);
          rd_req_len <= 10'(available);
          send_end <= send_end + PTR'(available);
          outstanding = available;
        end
      end
      if (rd_valid) begin
        words_read++;
        outstanding--;
      end
      ack_ptr <= 24'(ack_target);
    end
  end

  // REGISTER PORT, MEMORY DOMAIN
  // One-cycle request, held address and data, one-cycle acknowledge. Driven
  // and sampled on the falling edge.
  int requests = 0;
  int acks = 0;
  int longest_wait = 0;

  always @(posedge sdram_clk) begin
    if (reg_req) requests++;
    if (reg_ack) acks++;
  end

  always @(negedge sdram_clk) check(acks <= requests, "reg_ack without a request");

  task automatic access(input logic [7:0] offset, input logic write, input logic [31:0] wdata,
                        output logic [31:0] data, output logic failed);
    int cycles;
    @(negedge sdram_clk);
    reg_req = 1'b1;
    reg_addr = offset;
    reg_write = write;
    reg_wdata = wdata;
    @(negedge sdram_clk);
    reg_req = 1'b0;
    cycles = 1;
    while (!reg_ack && cycles < ACK_LIMIT) begin
      @(negedge sdram_clk);
      cycles++;
    end
    check(reg_ack, $sformatf("no reg_ack within %0d cycles for offset %02h", ACK_LIMIT, offset));
    if (cycles > longest_wait) longest_wait = cycles;
    data = reg_rdata;
    failed = reg_error;
    @(negedge sdram_clk);
    check(!reg_ack, $sformatf("reg_ack longer than one cycle for offset %02h", offset));
  endtask

  logic [31:0] rdata;
  logic        error;

  task automatic expect_read(input logic [7:0] offset, input logic [31:0] value, input string name);
    access(offset, 1'b0, '0, rdata, error);
    check(!error && rdata == value,
          $sformatf("%s reads %0d (%08h) error %0b, expected %0d (%08h)", name, rdata, rdata, error,
                    value, value));
  endtask

  task automatic read_register(input logic [7:0] offset, output logic [31:0] value);
    access(offset, 1'b0, '0, value, error);
    check(!error, $sformatf("read of offset %02h answered an error", offset));
  endtask

  // Pointers are compared in the ring's own pointer width, and the send
  // pointer within the ring, because a read request carries no wrap bit
  task automatic expect_pointer(input logic [7:0] offset, input logic [PTR-1:0] value,
                                input string name, input bit ring_only = 1'b0);
    logic [31:0] data;
    read_register(offset, data);
    if (ring_only)
      check(data[RING_LOG2-1:0] == value[RING_LOG2-1:0],
            $sformatf("%s reads %0d, expected %0d within the ring", name, data, value));
    else
      check(data[PTR-1:0] == value && data[31:24] == '0,
            $sformatf("%s reads %0d, expected %0d", name, data, value));
  endtask

  task automatic clear_counters();
    access(BUFFER_CLEAR, 1'b1, 32'h0, rdata, error);
    check(!error, "BUFFER_CLEAR write answered an error");
  endtask

  // Blocks queued from the core side, and a wait until the ring and the sender are idle
  longint words_queued = 0;
  int     blocks_queued = 0;
  longint block_ends [$];

  task automatic queue_blocks(input int count, input int first_length);
    for (int i = 0; i < count; i++) begin
      int words = 2 + 3 * ((first_length + 7 * i) % 65);
      lengths.push_back(words);
      words_queued += words;
      blocks_queued++;
      block_ends.push_back(words_queued);
    end
  endtask

  task automatic settle();
    int waited = 0;
    while ((blocks_done != blocks_queued || words_read != words_done || rd_req_valid
            || wr_ptr[PTR-1:0] != PTR'(words_done)) && waited < 2000) begin
      #100;
      waited++;
    end
    check(waited < 2000, $sformatf("not idle: %0d of %0d blocks taken, %0d of %0d words read",
                                   blocks_done, blocks_queued, words_read, words_done));
    #2000;
  endtask

  task automatic set_ack(input longint words);
    ack_target = PTR'(words);
    #2000;
  endtask

  task automatic expect_state(input string label, input logic [PTR-1:0] acknowledged,
                              input longint peak, input int blocks, input int reads);
    $display("%s: %0d words written, %0d acknowledged, %0d blocks, %0d read requests", label,
             words_done, acknowledged, blocks, reads);
    expect_pointer(WRITE_POINTER, PTR'(words_done), {label, ": WRITE_POINTER"});
    expect_pointer(SEND_POINTER, send_end, {label, ": SEND_POINTER"}, 1'b1);
    expect_pointer(ACK_POINTER, acknowledged, {label, ": ACK_POINTER"});
    expect_read(RING_FILL, 32'(PTR'(PTR'(words_done) - acknowledged)), {label, ": RING_FILL"});
    if (peak >= 0) expect_read(RING_PEAK, 32'(peak), {label, ": RING_PEAK"});
    expect_read(BLOCKS_WRITTEN, 32'(blocks), {label, ": BLOCKS_WRITTEN"});
    expect_read(READ_REQUESTS, 32'(reads), {label, ": READ_REQUESTS"});
    access(BUFFER_STATUS, 1'b0, '0, rdata, error);
    check(!error && rdata == {29'h0, reserve_busy, PTR'(words_done) == acknowledged, 1'b1},
          $sformatf("%s: BUFFER_STATUS reads %08h error %0b", label, rdata, error));
  endtask

  // Reserve busy held for a number of core cycles
  task automatic hold_reserve(input int cycles);
    @(posedge core_clk);
    reserve_busy <= 1'b1;
    repeat (cycles) @(posedge core_clk);
    reserve_busy <= 1'b0;
  endtask

  task automatic toggle_refused(input int count);
    for (int i = 0; i < count; i++) begin
      repeat (4 + (i * 5) % 9) @(posedge control_clk);
      refused_reserve_toggle <= !refused_reserve_toggle;
    end
    #1000;
  endtask

  // SCENARIO
  logic [31:0] value;
  longint acknowledged;
  longint peak;
  int reads_base;

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // RELEASE, AND AN ACCESS IN THE FIRST CYCLE AFTER THE MEMORY RESET
    #100;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    @(posedge sdram_clk);
    #1 sdram_rst_n = 1'b1;
    access(BUFFER_STATUS, 1'b0, '0, rdata, error);
    check(!error && rdata[0] == 1'b0 && rdata[31:3] == '0,
          $sformatf("BUFFER_STATUS in the first cycle after the reset reads %08h error %0b", rdata, error));

    // INITIALISATION
    do read_register(BUFFER_STATUS, value); while (!value[0] && $realtime < 50000.0);
    check(value == 32'h3, $sformatf("BUFFER_STATUS after initialisation reads %08h, expected 3", value));
    expect_state("after reset", '0, 0, 0, 0);
    expect_read(BUSY_TIME, 0, "BUSY_TIME");
    expect_read(WAIT_TIME, 0, "WAIT_TIME");
    expect_read(REFUSED_TRIGGERS, 0, "REFUSED_TRIGGERS");

    // ERRORS
    // Unknown offsets answer an error on reads and writes, and so does a
    // write to a read-only register, which changes nothing
    for (int offset = 0; offset < 256; offset++) begin
      if (offset <= 8'h0A || offset == BUFFER_CLEAR) continue;
      access(8'(offset), 1'b0, '0, rdata, error);
      check(error, $sformatf("read of unknown offset %02h answered without an error", offset));
      access(8'(offset), 1'b1, 32'hFFFF_FFFF, rdata, error);
      check(error, $sformatf("write of unknown offset %02h answered without an error", offset));
    end
    for (int offset = 0; offset <= 8'h0A; offset++) begin
      access(8'(offset), 1'b1, 32'h00A5_5A00, rdata, error);
      check(error, $sformatf("write of read-only offset %02h answered without an error", offset));
    end
    expect_state("after refused writes", '0, 0, 0, 0);
    access(BUFFER_CLEAR, 1'b0, '0, rdata, error);
    check(error, $sformatf("BUFFER_CLEAR read gave %08h without an error", rdata));

    // FILL AND PEAK AGAINST BLOCKS WRITTEN AND ACKNOWLEDGES
    queue_blocks(7, 3);
    settle();
    expect_state("7 blocks, none acknowledged", '0, words_done, 7, requests_taken);
    peak = words_done;

    acknowledged = block_ends[5];
    set_ack(acknowledged);
    expect_state("part acknowledged", PTR'(acknowledged), peak, 7, requests_taken);

    queue_blocks(2, 0);
    settle();
    check(peak > words_done - acknowledged, "the case does not leave the peak above the fill");
    expect_state("2 more blocks", PTR'(acknowledged), peak, 9, requests_taken);

    // BUFFER_CLEAR: the peak restarts at the fill and the counters at 0
    hold_reserve(300);
    toggle_refused(3);
    #2000;
    read_register(BUSY_TIME, value);
    check(value >= 3 && value <= 5, $sformatf("BUSY_TIME %0d after 4.0 us of reserve busy", value));
    expect_read(REFUSED_TRIGGERS, 3, "REFUSED_TRIGGERS after 3 toggles");
    clear_counters();
    peak = words_done - acknowledged;
    expect_state("after BUFFER_CLEAR", PTR'(acknowledged), peak, 0, 0);
    expect_read(BUSY_TIME, 0, "BUSY_TIME after BUFFER_CLEAR");
    expect_read(WAIT_TIME, 0, "WAIT_TIME after BUFFER_CLEAR");
    expect_read(REFUSED_TRIGGERS, 0, "REFUSED_TRIGGERS after BUFFER_CLEAR");

    acknowledged = words_done;
    set_ack(acknowledged);
    expect_state("all acknowledged", PTR'(acknowledged), peak, 0, 0);

    // BUSY_TIME AGAINST A RESERVE BUSY HELD FOR A KNOWN TIME
    // 2,775 core cycles are 37.0 us, 975 are 13.0 us
    fork
      hold_reserve(2775);
      begin
        #10000;
        read_register(BUFFER_STATUS, value);
        check(value[2], $sformatf("BUFFER_STATUS %08h while reserve busy is high", value));
      end
    join
    #1000;
    read_register(BUSY_TIME, value);
    $display("BUSY_TIME %0d us after 37.0 us of reserve busy", value);
    check(value >= 36 && value <= 38, $sformatf("BUSY_TIME %0d after 37.0 us of reserve busy", value));
    hold_reserve(975);
    #1000;
    read_register(BUSY_TIME, value);
    $display("BUSY_TIME %0d us after 50.0 us of reserve busy", value);
    check(value >= 49 && value <= 51, $sformatf("BUSY_TIME %0d after 50.0 us of reserve busy", value));
    read_register(BUFFER_STATUS, value);
    check(!value[2], "BUFFER_STATUS shows reserve busy after it fell");

    // REFUSED_TRIGGERS AGAINST TOGGLES
    toggle_refused(23);
    expect_read(REFUSED_TRIGGERS, 23, "REFUSED_TRIGGERS after 23 toggles");
    toggle_refused(1);
    expect_read(REFUSED_TRIGGERS, 24, "REFUSED_TRIGGERS after 24 toggles");

    // RING FULL: WAIT_TIME AND THE PEAK
    // Acknowledges held while blocks keep coming, so the writer waits for
    // ring space for at least 60 us, then the acknowledges follow the reads
    clear_counters();
    reads_base = requests_taken;
    stalled_ns = 0.0;
    begin
      realtime held_from;
      realtime drained_at;
      held_from = $realtime;
      queue_blocks(2 * RING_WORDS / 50, 11);
      wait (stalled_ns > 1000.0);
      #60000;
      read_register(RING_FILL, value);
      check(value <= RING_WORDS && value > RING_WORDS - MAX_BLOCK,
            $sformatf("RING_FILL %0d with the ring full (%0d words)", value, RING_WORDS));
      read_register(RING_PEAK, value);
      check(value <= RING_WORDS && value > RING_WORDS - MAX_BLOCK,
            $sformatf("RING_PEAK %0d with the ring full (%0d words)", value, RING_WORDS));
      peak = value;
      while (blocks_done != blocks_queued || words_read != words_done) begin
        ack_target = PTR'(words_read);
        #500;
      end
      settle();
      acknowledged = words_done;
      set_ack(acknowledged);
      drained_at = $realtime;
      read_register(WAIT_TIME, value);
      $display("WAIT_TIME %0d us, source stalled %.1f us in %.1f us from the first block to the drained ring",
               value, stalled_ns / 1000.0, (drained_at - held_from) / 1000.0);
      check(value >= 58 && value <= 32'(int'((drained_at - held_from) / 1000.0)) + 2,
            $sformatf("WAIT_TIME %0d us after 60 us with the ring full, %.1f us from the first block",
                      value, (drained_at - held_from) / 1000.0));
      read_register(RING_PEAK, value);
      check(value >= peak && value <= RING_WORDS,
            $sformatf("RING_PEAK %0d after the drain, %0d with the ring full", value, peak));
      expect_state("ring drained", PTR'(acknowledged), -1, 2 * RING_WORDS / 50,
                   requests_taken - reads_base);
    end

    // MEMORY RESET ALONE: the ring restarts empty and the registers at 0
    reader_run = 1'b0;
    #2000;
    @(posedge sdram_clk);
    #1 sdram_rst_n = 1'b0;
    #200;
    @(posedge sdram_clk);
    #1 sdram_rst_n = 1'b1;
    tx_rst_n = 1'b0;
    #100;
    send_end = '0;
    ack_target = '0;
    words_done = 0;
    words_read = 0;
    tx_rst_n = 1'b1;
    reader_run = 1'b1;
    do read_register(BUFFER_STATUS, value); while (!value[0] && $realtime < 2.0e7);
    requests_taken = 0;
    expect_state("after a memory reset", '0, 0, 0, 0);
    expect_read(BUSY_TIME, 0, "BUSY_TIME after a memory reset");
    expect_read(WAIT_TIME, 0, "WAIT_TIME after a memory reset");
    expect_read(REFUSED_TRIGGERS, 0, "REFUSED_TRIGGERS after a memory reset");

    $display("longest register access %0d memory cycles, %0d SDRAM model errors", longest_wait,
             memory.errors);
    check(memory.errors == 0, "SDRAM timing violations");
    if (errors == 0) $display("PASS registers");
    else $display("FAIL registers: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL registers: time limit");
    $finish;
  end

endmodule
