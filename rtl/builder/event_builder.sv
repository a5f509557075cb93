// Event builder: per-link blocks, event summaries, exclusion and rejoin, busy reserve.
module event_builder #(
  parameter int CORE_MHZ = 75
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0]        rec_valid,
  output logic [7:0]        rec_ready,
  input  logic [7:0][1:0]   rec_kind,
  input  logic [7:0][95:0]  rec_data,
  output logic [7:0]        link_flush,

  input  logic              trigger_valid,
  input  logic [23:0]       trigger_event,
  input  logic [31:0]       trigger_time,
  input  logic [7:0]        link_included,

  output logic              blk_valid,
  input  logic              blk_ready,
  output logic [31:0]       blk_data,
  output logic              blk_last,

  output logic [7:0]        open_events,
  input  logic [23:0]       free_words,
  output logic              reserve_busy,

  input  logic              reg_req,
  input  logic [23:0]       reg_addr,
  input  logic              reg_write,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              reg_error
);

  // RESET COPIES
  logic own_rst_n;

  reset_copy own_reset (.clk, .rst_n, .unit_rst_n(own_rst_n));

  // INPUT REGISTERS
  // Every input from another unit lands in a register first. The trigger
  // record is sampled a cycle after its pulse, which the control unit
  // allows because it holds the record for a whole trigger message. The
  // included flags reset high, so the register alone never excludes a link
  // and the links see the input a cycle late, as they would without a reset.
  logic        trigger_arrived;
  logic [7:0]  included;
  logic [23:0] free_now;
  logic        request;
  logic [7:0]  request_offset;
  logic        request_write;
  logic [31:0] request_data;

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      trigger_arrived <= 1'b0;
      included <= '1;
      free_now <= '0;
      request <= 1'b0;
    end else begin
      trigger_arrived <= trigger_valid;
      included <= link_included;
      free_now <= free_words;
      request <= reg_req;
    end
  end

  // The offset is also decoded on entry, which keeps the decode out of the
  // read and write paths behind the request registers.
  localparam int GROUPS = 6;                // read groups of the register slave

  logic              request_known;
  logic              request_writable;
  logic [GROUPS-1:0] request_group;         // one-hot, the read group of the offset

  always_ff @(posedge clk) begin
    request_offset <= reg_addr[7:0];
    request_write <= reg_write;
    request_data <= reg_wdata;
    request_known <= reg_addr[7:0] <= 8'h18;
    request_writable <= reg_addr[7:2] == 6'h00;
    request_group[0] <= reg_addr[7:2] == 6'h00;
    request_group[1] <= reg_addr[7:2] == 6'h01;
    request_group[2] <= reg_addr[7:3] == 5'h01;
    request_group[3] <= reg_addr[7:2] == 6'h04;
    request_group[4] <= reg_addr[7:2] == 6'h05;
    request_group[5] <= reg_addr[7:0] == 8'h18;
  end

  localparam int LINKS = 8;
  localparam int SLOTS = 32;                // open events held in the event table
  localparam int QUEUE_DEPTH = 16;          // a block from every link and a summary
  localparam int SUMMARY_DEPTH = 16;        // one summary and most of the next
  localparam int OUT_DEPTH = 16;
  localparam int MAX_RECORD_LIMIT = 16320;
  // Words that can sit between the builder input and the ring without being
  // counted in free_words: eight block buffers, queue-side FIFOs and the
  // block FIFO of the buffer manager. Added to the busy reserve.
  localparam int IN_FLIGHT_WORDS = LINKS * 1024 + 1024;

  // REGISTERS
  logic [14:0] record_limit;
  logic [13:0] record_last;                 // record_limit - 1, registered
  logic [15:0] event_timeout;               // microseconds
  logic [15:0] rejoin_time;                 // microseconds
  logic [7:0]  busy_reserve;                // k, triggers within the busy latency

  // TIME BASE
  logic [$clog2(CORE_MHZ)-1:0] tick_count;
  logic        microsecond;
  logic [15:0] now;

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      tick_count <= '0;
      microsecond <= 1'b0;
      now <= '0;
    end else begin
      microsecond <= tick_count == ($clog2(CORE_MHZ))'(CORE_MHZ - 1);
      tick_count <= tick_count == ($clog2(CORE_MHZ))'(CORE_MHZ - 1) ? '0 : tick_count + 1'b1;
      if (microsecond) now <= now + 1'b1;
    end
  end

  // EVENT TABLE
  // Trigger time stamps and per-link fragment results share one EBR. A
  // trigger takes its write port for nine cycles: the time stamp, then the
  // eight result entries of its slot are cleared before the event opens.
  logic [23:0] oldest_event;
  logic [23:0] next_event;
  logic [5:0]  open_count;                  // at most 32
  logic [5:0]  slots_used;
  logic        summary_active;
  logic [15:0] stamp_table [SLOTS];
  logic        trigger_pending;
  logic        pending_renumber;
  logic [23:0] pending_event;
  logic [31:0] pending_time;
  logic [3:0]  clear_step;
  logic        renumber;
  logic        numbered;
  logic        trigger_accept;
  logic        trigger_error;
  logic        table_write;
  logic [8:0]  table_write_address;
  logic [31:0] table_write_data;
  logic        table_read;
  logic [8:0]  table_read_address;
  logic [31:0] table_read_data;

  assign open_count = next_event[5:0] - oldest_event[5:0];
  assign slots_used = open_count + 6'(summary_active) + 6'(trigger_pending);
  // A trigger is held in one register while an earlier one is being entered.
  // The trigger unit sends at most one per 26 control clocks (39 core
  // clocks) and entering takes ten, so a third trigger in flight can only
  // come from a fault and is counted as an error.
  logic        trigger_queued;
  logic        trigger_take;
  logic        trigger_queue_ready;
  logic [23:0] queued_event;
  logic [31:0] queued_time;

  assign trigger_queue_ready = own_rst_n && (!trigger_queued || trigger_take);

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) trigger_queued <= 1'b0;
    else if (trigger_arrived && trigger_queue_ready) trigger_queued <= 1'b1;
    else if (trigger_take) trigger_queued <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (trigger_arrived && trigger_queue_ready) begin
      queued_event <= trigger_event;
      queued_time <= trigger_time;
    end
  end

  // The decision is registered: the table is checked in the first cycle a
  // queued trigger finds it free, and the trigger is taken in the next. The
  // check stays true meanwhile, because without a trigger being entered the
  // next event holds and the slots in use can only fall.
  logic trigger_check;
  logic trigger_fits;

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      trigger_check <= 1'b0;
      trigger_fits <= 1'b0;
    end else begin
      trigger_check <= trigger_queued && !trigger_pending && !trigger_take;
      trigger_fits <= (open_count == '0 && !summary_active)
                      || (queued_event == next_event && slots_used < 6'(SLOTS));
    end
  end

  assign trigger_take = trigger_check;
  assign trigger_accept = trigger_check && trigger_fits;
  assign trigger_error = (trigger_arrived && !trigger_queue_ready) || (trigger_take && !trigger_accept);

  // The first trigger after reset sets the numbering of every active link
  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) numbered <= 1'b0;
    else if (renumber) numbered <= 1'b1;
  end

  // Registered from the step before, so the wide net into every link
  // starts at a flip-flop
  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) renumber <= 1'b0;
    else renumber <= trigger_pending && clear_step == 4'd7 && pending_renumber;
  end
  assign open_events = 8'(open_count);

  ram_sdp_outreg #(.WIDTH(32), .DEPTH(512), .ONE_CLOCK(1)) event_table (
    .wclk(clk), .wen(table_write), .waddr(table_write_address), .wdata(table_write_data),
    .rclk(clk), .ren(table_read), .raddr(table_read_address), .oce(1'b1), .rdata(table_read_data)
  );

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      trigger_pending <= 1'b0;
      pending_renumber <= 1'b0;
      pending_event <= '0;
      pending_time <= '0;
      clear_step <= '0;
    end else if (trigger_accept) begin
      trigger_pending <= 1'b1;
      pending_renumber <= queued_event != next_event || !numbered;
      pending_event <= queued_event;
      pending_time <= queued_time;
      clear_step <= '0;
    end else if (trigger_pending) begin
      clear_step <= clear_step + 1'b1;
      if (clear_step == 4'd8) trigger_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger_pending && clear_step == 4'd8) stamp_table[pending_event[4:0]] <= now;
  end

  // Registered from the trigger input on, so it rises with the queued trigger
  // as before and falls a cycle after the event opens, which only makes a
  // start wait one cycle longer
  logic opening;
  logic opening_soon;

  assign opening_soon = trigger_arrived || trigger_queued || trigger_pending;

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) opening <= 1'b0;
    else opening <= opening_soon;
  end

  // LINKS
  logic [LINKS-1:0]       push_request;
  logic [LINKS-1:0]       push_grant;
  logic [23:0]            grant_event;
  logic [7:0]             grant_index;
  logic [LINKS-1:0]       push_block;
  logic [LINKS-1:0]       push_result;
  logic [LINKS-1:0][15:0] push_flags;
  logic [LINKS-1:0][23:0] push_event;
  logic [LINKS-1:0][7:0]  push_index;
  logic [LINKS-1:0][6:0]  push_count;
  logic [LINKS-1:0][2:0]  push_state;
  logic [LINKS-1:0][31:0] link_read_data;
  logic [LINKS-1:0]       link_read_enable;
  logic [LINKS-1:0][10:0] link_read_pointer;
  logic [LINKS-1:0][23:0] expected;
  logic [LINKS-1:0]       pending;
  logic [LINKS-1:0]       skip;
  logic [LINKS-1:0][1:0]  mode_status;
  logic [LINKS-1:0][3:0]  timeout_status;
  logic [LINKS-1:0]       count_discard;
  logic [LINKS-1:0]       count_mismatch;
  logic [LINKS-1:0]       count_timeout;
  logic [LINKS-1:0]       count_exclusion;
  logic [LINKS-1:0]       count_over_limit;
  logic                   timeout_valid;
  logic [2:0]             timeout_link;

  // A renumbered link takes the new number through its next event input
  logic [23:0] window_event;
  logic [15:0] rejoin_deadline;

  // Registered for its eight links: the sum takes the step of now one cycle
  // ahead, so it still equals now, plus the pending microsecond, plus the
  // rejoin time
  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) rejoin_deadline <= 16'd100;
    else rejoin_deadline <= now + 16'(microsecond)
                            + 16'(tick_count == ($clog2(CORE_MHZ))'(CORE_MHZ - 1)) + rejoin_time;
  end

  assign window_event = renumber ? pending_event : next_event;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic link_rst_n;

    reset_copy link_reset (.clk, .rst_n, .unit_rst_n(link_rst_n));

    builder_link unit (
      .clk, .rst_n(link_rst_n),
      .rec_valid(rec_valid[link]), .rec_ready(rec_ready[link]),
      .rec_kind(rec_kind[link]), .rec_data(rec_data[link]),
      .next_event(window_event), .numbered, .opening, .opening_soon, .renumber,
      .record_last, .included(included[link]), .now, .rejoin_deadline,
      .timeout_valid(timeout_valid && timeout_link == 3'(link)),
      .push_request(push_request[link]), .push_grant(push_grant[link]),
      .grant_event, .grant_index,
      .push_block(push_block[link]), .push_result(push_result[link]),
      .push_flags(push_flags[link]),
      .push_event(push_event[link]), .push_index(push_index[link]),
      .push_count(push_count[link]),
      .push_state(push_state[link]),
      .read_enable(link_read_enable[link]),
      .read_pointer(link_read_pointer[link]), .read_data(link_read_data[link]),
      .expected(expected[link]), .pending(pending[link]), .skip(skip[link]),
      .mode_status(mode_status[link]), .timeout_status(timeout_status[link]),
      .flush(link_flush[link]),
      .count_discard(count_discard[link]), .count_mismatch(count_mismatch[link]),
      .count_timeout(count_timeout[link]), .count_exclusion(count_exclusion[link]),
      .count_over_limit(count_over_limit[link])
    );
  end

  // TIMEOUT SCAN
  // One link per cycle. The link applies a timeout only if it still expects
  // that event, so the lag of the scan is harmless. A register read of a
  // link's state borrows the scan's link multiplexer for one cycle, and the
  // link it names is scanned in that cycle instead. The link is chosen
  // straight from the request inputs, so the read data is ready in the
  // cycle after the request is registered.
  logic [2:0]  scan_link;
  logic [2:0]  scan_link_q;
  logic [2:0]  scan_link_qq;
  logic [5:0]  scan_low_q;
  logic        scan_skip_q;
  logic        scan_open_q;
  logic [15:0] scan_stamp_q;
  logic [23:0] scan_event;
  logic [2:0]  probe_link;

  assign scan_event = expected[probe_link];

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      scan_link <= '0;
      probe_link <= '0;
      scan_link_q <= '0;
      scan_link_qq <= '0;
      scan_low_q <= '0;
      scan_skip_q <= 1'b1;
      scan_open_q <= 1'b0;
      scan_stamp_q <= '0;
      timeout_valid <= 1'b0;
      timeout_link <= '0;
    end else begin
      scan_link <= scan_link + 1'b1;
      probe_link <= reg_req && reg_addr[7:3] == 5'b00001 ? reg_addr[2:0] : scan_link;
      scan_link_q <= probe_link;
      scan_low_q <= scan_event[5:0];
      scan_skip_q <= skip[probe_link];

      scan_link_qq <= scan_link_q;
      scan_open_q <= 6'(scan_low_q - oldest_event[5:0]) < open_count && !scan_skip_q;
      scan_stamp_q <= stamp_table[scan_low_q[4:0]];

      timeout_valid <= scan_open_q && (now - scan_stamp_q) >= event_timeout;
      timeout_link <= scan_link_qq;
    end
  end

  // SUMMARY DECISION
  // A link is done with the oldest event when it has moved past it, or when
  // it is excluded and its last entry has been granted. An entry still
  // waiting always belongs to the link's expected event, so entries for
  // later events never hold up a summary. A link that is active or still
  // has an entry waiting expects an event of the open window, so six bits
  // of the event numbers are compared.
  logic [LINKS-1:0] finished;
  logic             summary_ready;
  logic             summary_start;
  logic [$clog2(SUMMARY_DEPTH):0] summary_fill;

  for (genvar link = 0; link < LINKS; link++) begin : g_finished
    assign finished[link] = expected[link][5:0] != oldest_event[5:0] || (skip[link] && !pending[link]);
  end

  typedef enum logic [1:0] {SUMMARY_IDLE, SUMMARY_PUSH, SUMMARY_WORDS} summary_state_t;
  summary_state_t summary_state;
  logic [23:0] summary_event;
  logic [3:0]  summary_step;
  logic        summary_word_valid;
  logic [31:0] summary_word;
  logic [2:0]  summary_link;

  assign summary_active = summary_state != SUMMARY_IDLE;
  // Registered, and set only from an idle cycle. Only a summary start moves
  // the oldest event, a renumbering trigger needs an empty table, and the
  // summary FIFO only drains while idle, so a flag a cycle old never starts
  // a summary early or without room for its words.
  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) summary_ready <= 1'b0;
    else summary_ready <= summary_state == SUMMARY_IDLE && open_count != '0 && &finished
                          && 32'(summary_fill) <= SUMMARY_DEPTH - 10;
  end

  assign summary_start = summary_state == SUMMARY_IDLE && summary_ready;

  // QUEUE ARBITER
  // Grants are registered: a link chosen in one cycle is granted in the next,
  // when its entry is taken into a register. The queue and event table are
  // written two cycles after the grant, and the granted link applies the
  // new event and block index in that cycle and asks for nothing until then.
  // Entry: summary, link, event, flags, last, index, count
  localparam int ENTRY_WIDTH = 1 + 3 + 24 + 16 + 1 + 8 + 7;
  logic                   queue_in_ready;
  logic                   queue_out_valid;
  logic                   queue_out_ready;
  logic [ENTRY_WIDTH-1:0] queue_out_data;
  logic [$clog2(QUEUE_DEPTH):0] queue_fill;
  logic                   queue_space;
  logic                   table_busy;
  logic [LINKS-1:0]       eligible;
  logic [2:0]             round_robin;
  logic                   link_choice;
  logic [2:0]             choice;
  logic                   summary_choice;
  logic [LINKS-1:0]       grant_q;
  logic [2:0]             grant_link_q;
  logic [2:0]             grant_link_qq;
  logic                   summary_grant_q;
  logic                   summary_grant_qq;
  logic                   summary_entry_q;
  logic                   entry_block_q;
  logic [ENTRY_WIDTH-1:0] entry_q;
  logic                   result_q;
  logic [7:0]             result_address_q;
  logic [26:0]            result_data_q;

  // Registered, so it trails the fill by a cycle. An entry reaches the fill
  // four cycles after its choice, so the bound leaves room for the four
  // choices the fill does not show yet and the one made with it.
  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) queue_space <= 1'b0;
    else queue_space <= queue_fill <= ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH - 5);
  end
  assign table_busy = trigger_pending || trigger_queued || trigger_arrived;

  for (genvar link = 0; link < LINKS; link++) begin : g_eligible
    assign eligible[link] = push_request[link] && !grant_q[link] && !table_busy
                            && (!push_block[link] || queue_space);
  end

  assign summary_choice = summary_state == SUMMARY_PUSH && !summary_grant_q && queue_space;

  // Round robin as two priority encoders: links at or above the pointer
  // first, then all links
  logic [LINKS-1:0] upper;
  logic [LINKS-1:0] upper_mask;      // links at or above the pointer, a cycle late
  logic             upper_any;
  logic [2:0]       upper_first;
  logic [2:0]       any_first;

  assign upper = eligible & upper_mask;
  assign upper_any = |upper;

  always_comb begin
    upper_first = '0;
    any_first = '0;
    for (int link = LINKS - 1; link >= 0; link--) begin
      if (upper[link]) upper_first = 3'(link);
      if (eligible[link]) any_first = 3'(link);
    end
  end

  assign choice = upper_any ? upper_first : any_first;
  assign link_choice = |eligible && !summary_choice;

  // Granted entry, an OR of link entries under the one-hot grant
  typedef struct packed {
    logic        block;
    logic        result;               // also the last block of the fragment
    logic [2:0]  state;
    logic [5:0]  event_low;
    logic [15:0] flags;
    logic [7:0]  index;
    logic [6:0]  count;
  } link_entry_t;

  link_entry_t granted;
  link_entry_t granted_q;

  always_comb begin
    granted = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (grant_q[link])
        granted |= {push_block[link], push_result[link], push_state[link],
                    push_event[link][5:0], push_flags[link], push_index[link], push_count[link]};
    end
  end

  // A waiting entry belongs to an open event, at most 31 above the oldest,
  // so the granted event is rebuilt from its low six bits and the oldest
  // event's upper bits, plus one where the low bits wrapped. Its successor
  // and the next block index are formed here once for all links and reach
  // the granted link registered, in the cycle it applies them.
  logic [17:0] oldest_upper_next;
  logic        grant_wrapped;
  logic [23:0] grant_number;
  logic [7:0]  index_next;

  assign oldest_upper_next = oldest_event[23:6] + 1'b1;
  assign grant_wrapped = granted_q.event_low < oldest_event[5:0];
  assign grant_number = {grant_wrapped ? oldest_upper_next : oldest_event[23:6], granted_q.event_low};
  assign index_next = granted_q.index + 1'b1;

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      round_robin <= '0;
      upper_mask <= '1;
      grant_q <= '0;
      grant_link_q <= '0;
      grant_link_qq <= '0;
      summary_grant_q <= 1'b0;
      summary_grant_qq <= 1'b0;
      granted_q <= '0;
      summary_entry_q <= 1'b0;
      entry_block_q <= 1'b0;
      entry_q <= '0;
      grant_event <= '0;
      grant_index <= '0;
      result_q <= 1'b0;
      result_address_q <= '0;
      result_data_q <= '0;
    end else begin
      // Choice
      grant_q <= link_choice ? 8'(1 << choice) : '0;
      grant_link_q <= choice;
      summary_grant_q <= summary_choice;
      if (link_choice) round_robin <= choice + 1'b1;
      upper_mask <= ~((8'd1 << round_robin) - 8'd1);

      // Entry of the granted link, still stable during its grant cycle
      granted_q <= granted;
      grant_link_qq <= grant_link_q;
      summary_grant_qq <= summary_grant_q;

      // Queue entry, table result and the values the link applies
      summary_entry_q <= summary_grant_qq;
      entry_block_q <= summary_grant_qq || granted_q.block;
      // No link holds the grant while the summary does, so the granted
      // fields are zero then and the streamer ignores the event and link
      entry_q <= {summary_grant_qq, grant_link_qq, grant_number, granted_q.flags, granted_q.result,
                  granted_q.index, granted_q.count};
      grant_event <= {grant_wrapped || &granted_q.event_low ? oldest_upper_next : oldest_event[23:6],
                      granted_q.event_low + 1'b1};
      grant_index <= index_next;
      result_q <= granted_q.result;
      result_address_q <= {granted_q.event_low[4:0], grant_link_qq};
      // Every block but the last holds 64 records
      result_data_q <= {granted_q.state, granted_q.block ? index_next : 8'd0,
                        granted_q.block ? 16'({9'(granted_q.index) + 9'(granted_q.count[6]), granted_q.count[5:0]})
                                        : 16'd0};
    end
  end

  assign push_grant = grant_q;

  sync_fifo #(.WIDTH(ENTRY_WIDTH), .DEPTH(QUEUE_DEPTH)) block_queue (
    .clk, .rst_n(own_rst_n),
    .in_valid(entry_block_q), .in_ready(queue_in_ready), .in_data(entry_q),
    .out_valid(queue_out_valid), .out_ready(queue_out_ready), .out_data(queue_out_data),
    .fill(queue_fill)
  );

  // EVENT TABLE PORTS
  // Results at {0, slot, link}, time stamps at {1, 000, slot}. A result entry
  // is the summary word without its link, and a cleared one reads as
  // excluded with nothing written.
  always_comb begin
    table_write = 1'b0;
    table_write_address = '0;
    table_write_data = '0;
    if (trigger_pending) begin
      table_write = clear_step <= 4'd8;
      if (clear_step == 4'd0) begin
        table_write_address = {4'b1000, pending_event[4:0]};
        table_write_data = pending_time;
      end else begin
        table_write_address = {1'b0, pending_event[4:0], 3'(clear_step - 4'd1)};
        table_write_data = {4'd2, 28'd0};
      end
    end else if (result_q) begin
      table_write = 1'b1;
      table_write_address = {1'b0, result_address_q};
      table_write_data = {1'b0, result_data_q[26:24], 4'b0000, result_data_q[23:0]};
    end
  end

  // The block RAM's output register is on, so the table is read two steps
  // ahead of the word that uses it: the time stamp in every cycle of
  // SUMMARY_PUSH, which lasts at least two cycles, and result k in step k.
  assign table_read = summary_state == SUMMARY_PUSH || (summary_state == SUMMARY_WORDS && !summary_step[3]);
  assign table_read_address = summary_state == SUMMARY_PUSH ? {4'b1000, summary_event[4:0]}
                                                            : {1'b0, summary_event[4:0], summary_step[2:0]};

  // SUMMARY WORDS
  assign summary_link = 3'(summary_step - 4'd2);
  assign summary_word_valid = summary_state == SUMMARY_WORDS;

  always_comb begin
    if (summary_step == 4'd0) summary_word = {4'h2, 4'h0, summary_event};
    else if (summary_step == 4'd1) summary_word = table_read_data;
    else summary_word = table_read_data | {5'd0, summary_link, 24'd0};
  end

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      summary_state <= SUMMARY_IDLE;
      summary_event <= '0;
      summary_step <= '0;
      oldest_event <= '0;
      next_event <= '0;
    end else begin
      if (renumber) begin
        oldest_event <= pending_event;
        next_event <= pending_event + 1'b1;
      end else if (trigger_pending && clear_step == 4'd8) begin
        next_event <= next_event + 1'b1;
      end

      unique case (summary_state)
        SUMMARY_IDLE: if (summary_start) begin
          summary_event <= oldest_event;
          oldest_event <= oldest_event + 1'b1;
          summary_state <= SUMMARY_PUSH;
        end
        SUMMARY_PUSH: if (summary_grant_q) begin
          summary_step <= '0;
          summary_state <= SUMMARY_WORDS;
        end
        SUMMARY_WORDS: begin
          summary_step <= summary_step + 1'b1;
          if (summary_step == 4'd9) summary_state <= SUMMARY_IDLE;
        end
        default: summary_state <= SUMMARY_IDLE;
      endcase
    end
  end

  logic        summary_out_valid;
  logic        summary_out_ready;
  logic [31:0] summary_out_data;

  sync_fifo #(.WIDTH(32), .DEPTH(SUMMARY_DEPTH)) summary_fifo (
    .clk, .rst_n(own_rst_n),
    .in_valid(summary_word_valid), .in_ready(), .in_data(summary_word),
    .out_valid(summary_out_valid), .out_ready(summary_out_ready), .out_data(summary_out_data),
    .fill(summary_fill)
  );

  // BLOCK STREAMER
  logic                   stream_active;
  logic                   stream_summary;
  logic [2:0]             stream_link;
  logic [23:0]            stream_event;
  logic [15:0]            stream_flags;
  logic                   stream_last_block;
  logic [7:0]             stream_index;
  logic [6:0]             stream_count;
  logic [7:0]             stream_position;
  logic [7:0]             stream_final;      // position of the last word
  logic                   issue;
  logic                   issue_last;
  logic [31:0]            issue_data;
  logic                   stage_valid;       // RAM read under way
  logic                   stage_last;
  logic [31:0]            stage_data;
  logic                   late_valid;        // RAM word in the link output register
  logic                   late_last;
  logic [31:0]            late_data;
  logic                   join_valid;        // link words ORed in two groups
  logic                   join_last;
  logic [31:0]            join_data;
  logic [1:0][31:0]       join_links;
  logic [$clog2(OUT_DEPTH):0] out_fill;
  logic                   credit;
  logic                   stream_ram;        // past the header of a record block
  logic [LINKS-1:0]       stream_select;

  // The read enables of eight block buffers come straight from registers.
  // The credit is a cycle old, so it keeps room for this word, the three in
  // the read pipeline and one issued meanwhile.
  assign queue_out_ready = own_rst_n && !stream_active;
  assign issue = stream_active && credit && (!stream_summary || summary_out_valid);
  assign issue_last = stream_position == stream_final;
  assign summary_out_ready = issue && stream_summary;

  always_comb begin
    if (stream_summary) issue_data = summary_out_data;
    else if (stream_position == 8'd0) issue_data = {4'h1, 1'b0, stream_link, stream_event};
    else if (stream_position == 8'd1) issue_data = {stream_flags, stream_last_block, stream_index, stream_count};
    else issue_data = '0;
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_read
    assign link_read_enable[link] = stream_active && credit && stream_ram && stream_select[link];
  end

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      stream_active <= 1'b0;
      stream_summary <= 1'b0;
      stream_link <= '0;
      stream_event <= '0;
      stream_flags <= '0;
      stream_last_block <= 1'b0;
      stream_index <= '0;
      stream_count <= '0;
      stream_position <= '0;
      stream_final <= '0;
      stream_ram <= 1'b0;
      stream_select <= '0;
      credit <= 1'b0;
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      stage_data <= '0;
      late_valid <= 1'b0;
      late_last <= 1'b0;
      late_data <= '0;
      join_valid <= 1'b0;
      join_last <= 1'b0;
      join_data <= '0;
    end else begin
      if (!stream_active && queue_out_valid) begin
        stream_active <= 1'b1;
        {stream_summary, stream_link, stream_event, stream_flags, stream_last_block,
         stream_index, stream_count} <= queue_out_data;
        stream_final <= queue_out_data[ENTRY_WIDTH-1] ? 8'd9
                        : 8'd1 + 8'(queue_out_data[6:0]) + 8'({queue_out_data[6:0], 1'b0});
        stream_position <= '0;
        stream_ram <= 1'b0;
        stream_select <= LINKS'(1) << queue_out_data[ENTRY_WIDTH-2 -: 3];
      end else if (issue) begin
        stream_position <= stream_position + 1'b1;
        if (stream_position == 8'd1 && !stream_summary) stream_ram <= 1'b1;
        if (issue_last) stream_active <= 1'b0;
      end
      credit <= out_fill <= ($clog2(OUT_DEPTH)+1)'(OUT_DEPTH - 5);

      stage_valid <= issue;
      stage_last <= issue_last;
      stage_data <= issue_data;
      late_valid <= stage_valid;
      late_last <= stage_last;
      late_data <= stage_data;
      join_valid <= late_valid;
      join_last <= late_last;
      join_data <= late_data;
    end
  end

  // The eight link buffers sit far apart, so their words are ORed in two
  // registered groups of four before the output FIFO.
  logic [1:0][31:0] link_groups;

  always_comb begin
    link_groups = '0;
    for (int link = 0; link < LINKS; link++) link_groups[link / 4] |= link_read_data[link];
  end

  always_ff @(posedge clk) join_links <= link_groups;

  logic        out_valid;
  logic        out_ready;
  logic [32:0] out_data;

  sync_fifo #(.WIDTH(33), .DEPTH(OUT_DEPTH)) out_fifo (
    .clk, .rst_n(own_rst_n),
    .in_valid(join_valid), .in_ready(),
    .in_data({join_last, join_data | join_links[0] | join_links[1]}),
    .out_valid, .out_ready, .out_data,
    .fill(out_fill)
  );

  // OUTPUT REGISTER
  // blk_ready reaches only this register's enable and the FIFO's read
  // pointer, one gate deep
  assign out_ready = !blk_valid || blk_ready;

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) blk_valid <= 1'b0;
    else if (out_ready) blk_valid <= out_valid;
  end

  always_ff @(posedge clk) begin
    if (out_ready) {blk_last, blk_data} <= out_data;
  end

  // BUSY RESERVE
  // With S = 8 X + 10 and the factor f = n + 1 + k, f S = 8 f (X + 1) + 2 f.
  // One multiplier forms f (X + 1) from values latched at the start of a
  // round, and 2 f is below 1,024, so it shares no bit with the in-flight
  // words. The result is taken every 11 cycles.
  logic [8:0]  limit_blocks;                // ceil(L / 64)
  logic [15:0] limit_span;                  // X + 1 = 3 L + 2 ceil(L / 64) + 1
  logic [15:0] span_next;
  logic [15:0] span_q;
  logic [8:0]  reserve_factor;                // at most 63 + 1 + 255
  logic [3:0]  multiply_step;
  logic [25:0] reserve_product;
  logic [28:0] reserve_sum;
  logic [28:0] reserve_words;
  logic [5:0]  slots_q;                     // slots in use, a cycle old

  assign limit_blocks = record_limit[14:6] + 9'(record_limit[5:0] != '0);
  assign limit_span = 16'(record_limit) + 16'({record_limit, 1'b0}) + 16'({limit_blocks, 1'b1});

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      span_next <= '0;
      span_q <= '0;
      reserve_factor <= '0;
      multiply_step <= '0;
      reserve_product <= '0;
      reserve_sum <= '0;
      reserve_words <= '1;
      slots_q <= '0;
      reserve_busy <= 1'b1;
    end else begin
      span_next <= limit_span;
      reserve_product <= 26'(reserve_factor) * 26'(span_q);
      reserve_sum <= {reserve_product + (26'(IN_FLIGHT_WORDS / 8) | 26'(reserve_factor[8:2])),
                      reserve_factor[1:0], 1'b0};
      if (multiply_step == 4'd10) begin
        reserve_words <= reserve_sum;
        span_q <= span_next;
        multiply_step <= '0;
        reserve_factor <= 9'(open_count) + 9'd1 + 9'(busy_reserve);
      end else begin
        multiply_step <= multiply_step + 1'b1;
      end
      slots_q <= slots_used;
      reserve_busy <= reserve_words[28:24] != '0 || free_now < reserve_words[23:0]
                      || 9'(slots_q) + 9'(busy_reserve) >= 9'(SLOTS);
    end
  end

  // COUNTERS
  logic [31:0] records_written;
  logic [31:0] blocks_written;
  logic [31:0] summaries_written;
  logic [31:0] records_over_limit;
  logic [31:0] fragments_discarded;
  logic [31:0] mismatches;
  logic [31:0] timeouts;
  logic [31:0] exclusions;
  logic [31:0] trigger_errors;

  function automatic logic [3:0] ones(input logic [LINKS-1:0] bits);
    ones = '0;
    for (int i = 0; i < LINKS; i++) ones = ones + 4'(bits[i]);
  endfunction

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      records_written <= '0;
      blocks_written <= '0;
      summaries_written <= '0;
      records_over_limit <= '0;
      fragments_discarded <= '0;
      mismatches <= '0;
      timeouts <= '0;
      exclusions <= '0;
      trigger_errors <= '0;
    end else begin
      if (entry_block_q && !summary_entry_q) begin
        records_written <= records_written + 32'(entry_q[6:0]);
        blocks_written <= blocks_written + 1'b1;
      end
      if (summary_entry_q) summaries_written <= summaries_written + 1'b1;
      records_over_limit <= records_over_limit + 32'(ones(count_over_limit));
      fragments_discarded <= fragments_discarded + 32'(ones(count_discard));
      mismatches <= mismatches + 32'(ones(count_mismatch));
      timeouts <= timeouts + 32'(ones(count_timeout));
      exclusions <= exclusions + 32'(ones(count_exclusion));
      if (trigger_error) trigger_errors <= trigger_errors + 1'b1;
    end
  end

  // REGISTER SLAVE
  // A read takes two stages, so the offset stays shallow although the
  // counters sit all over the builder. The first picks one register in each
  // group of four offsets and the second picks the group, with the
  // acknowledge and error a cycle later to match. The link status is taken
  // through probe_link, which holds the requested link in the request cycle.
  logic [7:0]  reg_offset;
  logic        read_request;
  logic [GROUPS-1:0][31:0] group_value;   // one register of each group
  logic [GROUPS-1:0]       group_read;    // one-hot, the group being read
  logic        ack_stage;
  logic        error_stage;
  logic [31:0] read_value;

  assign reg_offset = request_offset;
  assign read_request = request && !request_write;

  function automatic logic [31:0] pick(input logic [31:0] first, input logic [31:0] second,
                                       input logic [31:0] third, input logic [31:0] fourth,
                                       input logic [1:0] index);
    unique case (index)
      2'd0: return first;
      2'd1: return second;
      2'd2: return third;
      default: return fourth;
    endcase
  endfunction

  // Within the groups
  always_ff @(posedge clk) begin
    group_value[0] <= pick(32'(record_limit), 32'(event_timeout), 32'(rejoin_time), 32'(busy_reserve),
                           reg_offset[1:0]);
    group_value[1] <= pick({22'd0, slots_used, reserve_busy, 3'd0}, 32'(reserve_words), 32'(oldest_event),
                           32'(next_event), reg_offset[1:0]);
    group_value[2] <= {timeout_status[probe_link], 2'd0, mode_status[probe_link], scan_event};
    group_value[3] <= pick(records_written, records_over_limit, blocks_written, summaries_written,
                           reg_offset[1:0]);
    group_value[4] <= pick(fragments_discarded, mismatches, timeouts, exclusions, reg_offset[1:0]);
    group_value[5] <= trigger_errors;
  end

  // Group select
  always_comb begin
    read_value = '0;
    for (int g = 0; g < GROUPS; g++) read_value |= group_read[g] ? group_value[g] : '0;
  end

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      group_read <= '0;
      ack_stage <= 1'b0;
      error_stage <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      group_read <= read_request ? request_group : '0;
      ack_stage <= request;
      error_stage <= request && (!request_known || (request_write && !request_writable));

      reg_ack <= ack_stage;
      reg_rdata <= read_value;
      reg_error <= error_stage;
    end
  end

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      record_limit <= 15'd1024;
      record_last <= 14'd1023;
      event_timeout <= 16'd20000;
      rejoin_time <= 16'd100;
      busy_reserve <= 8'd2;
    end else begin
      record_last <= 14'(record_limit - 1'b1);
      if (request && request_write && request_writable) begin
        unique case (reg_offset[1:0])
          2'd0: begin
            if (request_data == '0) record_limit <= 15'd1;
            else if (request_data > 32'(MAX_RECORD_LIMIT)) record_limit <= 15'(MAX_RECORD_LIMIT);
            else record_limit <= request_data[14:0];
          end
          2'd1: event_timeout <= request_data[15:0];
          2'd2: rejoin_time <= request_data[15:0];
          default: busy_reserve <= request_data[7:0];
        endcase
      end
    end
  end

endmodule
