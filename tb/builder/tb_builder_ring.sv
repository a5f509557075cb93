// Event builder into the SDRAM ring: back-to-back events at the record limit with acknowledges held off.
`timescale 1ns / 1ps
module tb_builder_ring #(
  parameter int RING_LOG2 = 15
);

  localparam int LINKS = 8;
  localparam int PTR = RING_LOG2 + 1;
  localparam int RING_WORDS = 1 << RING_LOG2;
  localparam int LIMIT = 64;
  localparam int EVENTS = 30;

  logic core_clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.667 core_clk = ~core_clk;
  always #5.0 sdram_clk = ~sdram_clk;
  always #4.0 tx_clk = ~tx_clk;

  // BUILDER
  logic [7:0]        rec_valid = '0;
  logic [7:0]        rec_ready;
  logic [7:0][1:0]   rec_kind = '0;
  logic [7:0][95:0]  rec_data = '0;
  logic [7:0]        link_flush;
  logic              trigger_valid = 1'b0;
  logic [23:0]       trigger_event = '0;
  logic [31:0]       trigger_time = '0;
  logic              blk_valid;
  logic              blk_ready;
  logic [31:0]       blk_data;
  logic              blk_last;
  logic [7:0]        open_events;
  logic [23:0]       free_words;
  logic              reserve_busy;
  logic              reg_req = 1'b0;
  logic [23:0]       reg_addr = '0;
  logic              reg_write = 1'b0;
  logic [31:0]       reg_wdata = '0;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              reg_error;

  event_builder builder (
    .clk(core_clk), .rst_n, .rec_valid, .rec_ready, .rec_kind, .rec_data, .link_flush,
    .trigger_valid, .trigger_event, .trigger_time, .link_included(8'hFF),
    .blk_valid, .blk_ready, .blk_data, .blk_last, .open_events, .free_words, .reserve_busy,
    .reg_req, .reg_addr, .reg_write, .reg_wdata, .reg_ack, .reg_rdata, .reg_error
  );

  // BUFFER AND SDRAM
  logic        rd_req_valid = 1'b0;
  logic        rd_req_ready;
  logic [22:0] rd_req_addr = '0;
  logic [9:0]  rd_req_len = '0;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic [23:0] wr_ptr;
  logic [23:0] ack_ptr = '0;
  logic [23:0] ack_held;
  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [1:0]  sd_ba;
  logic [11:0] sd_a;
  logic [3:0]  sd_dqm;
  logic [31:0] sd_dq_out;
  logic        sd_dq_oe;
  logic [31:0] sd_dq_in;
  logic [31:0] dq_capture;
  wire  [31:0] dq;

  sdram_buffer #(.RING_LOG2(RING_LOG2), .INIT_CYCLES(200)) buffer (
    .sdram_clk, .sdram_rst_n(rst_n), .core_clk, .core_rst_n(rst_n),
    .blk_valid, .blk_ready, .blk_data, .blk_last,
    .tx_clk, .tx_rst_n(rst_n), .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_req_len,
    .rd_valid, .rd_ready(1'b1), .rd_data, .wr_ptr, .ack_ptr, .free_words,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in, .ack_held, .ring_ready(),
    .reg_req(1'b0), .reg_addr(8'd0), .reg_write(1'b0), .reg_wdata(32'd0),
    .reg_ack(), .reg_rdata(), .reg_error(), .reserve_busy(1'b0), .refused_reserve_toggle(1'b0)
  );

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

  // LINK SOURCES: every fragment carries exactly the record limit
  typedef struct packed {
    logic [1:0]  kind;
    logic [95:0] data;
  } item_t;

  item_t items [LINKS][$];

  for (genvar link = 0; link < LINKS; link++) begin : g_source
    always @(posedge core_clk) begin
      if (rec_valid[link] && rec_ready[link]) rec_valid[link] <= 1'b0;
      if ((!rec_valid[link] || rec_ready[link]) && items[link].size() != 0) begin
        item_t item;
        item = items[link].pop_front();
        rec_valid[link] <= 1'b1;
        rec_kind[link] <= item.kind;
        rec_data[link] <= item.data;
      end
    end
  end

  // RING CONTENTS EXPECTED: every word the builder hands to the buffer
  logic [31:0] stream [$];
  int          summaries = 0;
  int          word_index = 0;
  int          block_words = 0;
  bit          in_summary = 1'b0;

  always @(posedge core_clk) begin
    if (blk_valid && blk_ready) begin
      stream.push_back(blk_data);
      if (word_index == 0) begin
        in_summary = blk_data[31:28] == 4'h2;
        block_words = in_summary ? 10 : 2;
      end else if (word_index == 1 && !in_summary) begin
        block_words = 2 + 3 * int'(blk_data[6:0]);
      end else if (in_summary && word_index >= 2) begin
        if (blk_data[31:28] != 4'd0 || blk_data[15:0] != 16'(LIMIT))
          fail($sformatf("summary word %h: fragment not closed with %0d records", blk_data, LIMIT));
      end
      if (word_index == block_words - 1) begin
        if (in_summary) summaries++;
        word_index = 0;
      end else begin
        word_index++;
      end
    end
  end

  // Stalls of the builder output longer than a refresh mean a full ring
  int stall = 0;
  int longest_stall = 0;
  always @(posedge core_clk) begin
    if (blk_valid && !blk_ready) stall++;
    else stall = 0;
    if (stall > longest_stall) longest_stall = stall;
  end

  // SENDER: reads everything written, checks it, acknowledges unless held off
  logic [PTR-1:0] send_pointer = '0;
  logic [PTR-1:0] checked = '0;
  bit             hold_acks = 1'b1;
  int             outstanding = 0;
  longint         words_checked = 0;

  always @(posedge tx_clk) begin
    if (rd_req_valid && rd_req_ready) rd_req_valid <= 1'b0;
    if (rst_n && !rd_req_valid && outstanding == 0) begin
      int available;
      available = int'(PTR'(wr_ptr[PTR-1:0] - send_pointer));
      if (available > 364) available = 364;
      if (available > 0) begin
        rd_req_valid <= 1'b1;
        rd_req_addr <= 23'(send_pointer[RING_LOG2-1:0]);
        rd_req_len <= 10'(available);
        send_pointer <= send_pointer + PTR'(available);
        outstanding = available;
      end
    end
    if (rd_valid) begin
      logic [31:0] want;
      want = stream.size() != 0 ? stream.pop_front() : 32'hDEADBEEF;
      if (rd_data != want) fail($sformatf("ring word %0d reads %h, written %h", checked, rd_data, want));
      checked <= checked + 1'b1;
      words_checked++;
      outstanding--;
    end
    if (!hold_acks) ack_ptr <= 24'(checked);
  end

  // Writes on the SDRAM bus never reach the unacknowledged part of the ring
  logic [PTR-1:0] ack_in_sdram;
  always @(posedge sdram_clk) begin
    ack_in_sdram <= ack_ptr[PTR-1:0];
    if (buffer.block_pop
        && PTR'(buffer.data_base_now + PTR'(buffer.data_now)) - ack_in_sdram >= PTR'(RING_WORDS))
      fail($sformatf("write to ring word %0d with the acknowledge pointer at %0d",
                     buffer.data_base_now + PTR'(buffer.data_now), ack_in_sdram));
  end

  // TRIGGERS, back to back whenever busy is low
  int triggered = 0;
  int busy_cycles = 0;
  always @(posedge core_clk) if (reserve_busy && rst_n) busy_cycles++;

  task automatic register_write(input int offset, input int value);
    @(negedge core_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 24'h001800 + 24'(offset);
    reg_wdata = 32'(value);
    @(negedge core_clk);
    reg_req = 1'b0;
    repeat (2) @(negedge core_clk);
    if (!reg_ack || reg_error) fail("register write");
  endtask

  task automatic trigger_events(input int count, input real deadline);
    repeat (count) begin
      @(negedge core_clk);
      while (reserve_busy && $realtime < deadline) @(negedge core_clk);
      if (reserve_busy) return;
      trigger_valid = 1'b1;
      trigger_event = 24'(triggered);
      trigger_time = 32'(triggered);
      @(negedge core_clk);
      trigger_valid = 1'b0;
      for (int l = 0; l < LINKS; l++) begin
        items[l].push_back({2'd1, 72'd0, 24'(triggered)});
        for (int r = 0; r < LIMIT; r++)
          items[l].push_back({2'd0, 8'(l), 24'(triggered), 32'(r), 32'(r * 7 + l)});
        items[l].push_back({2'd2, 80'd0, 16'd0});
      end
      triggered++;
      repeat (40) @(negedge core_clk);
    end
  endtask

  initial begin
    #100;
    rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    register_write(0, LIMIT);
    register_write(1, 60000);
    #3000;

    // Acknowledges held off: busy must stop the triggers before the ring fills
    trigger_events(EVENTS, $realtime + 300000.0);
    $display("held: %0d events triggered, %0d summaries, %0d words free, busy %0d, longest output stall %0d",
             triggered, summaries, free_words, reserve_busy, longest_stall);
    if (!reserve_busy) fail("busy not asserted with the ring held");
    if (triggered >= EVENTS) fail("every trigger accepted with acknowledges held");

    // Acknowledges released: the rest goes through
    hold_acks = 1'b0;
    trigger_events(EVENTS - triggered, $realtime + 3000000.0);
    for (int waited = 0; waited < 2000 && (summaries < EVENTS || stream.size() != 0); waited++) #1000;
    $display("released: %0d events, %0d summaries, %0d words checked, %0d busy cycles, longest output stall %0d",
             triggered, summaries, words_checked, busy_cycles, longest_stall);
    if (summaries != EVENTS) fail($sformatf("%0d of %0d events summarised", summaries, EVENTS));
    if (stream.size() != 0) fail($sformatf("%0d words written but not read back", stream.size()));
    if (longest_stall > 2000) fail("builder output stalled by a full ring");
    if (errors != 0 || memory.errors != 0) $fatal(1, "FAIL ring");
    $display("PASS ring");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL ring: time limit");
  end

endmodule
