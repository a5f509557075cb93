// One link of the event builder: event number check, block buffer and link state.
module builder_link (
  input  logic        clk,
  input  logic        rst_n,

  // Formatter stream
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [1:0]  rec_kind,
  input  logic [95:0] rec_data,

  // Event window and settings
  input  logic [23:0] next_event,
  input  logic        numbered,        // a trigger has been seen since reset
  input  logic        opening,         // a triggered event is being entered
  input  logic        opening_soon,    // opening in the next cycle
  input  logic        renumber,        // trigger numbering restarted, next_event holds the new number
  input  logic [13:0] record_last,     // record limit less one
  input  logic        included,
  input  logic [15:0] now,              // microseconds
  input  logic [15:0] rejoin_deadline,  // now after the rejoin time, counted from the next cycle
  input  logic        timeout_valid,

  // Block and result entry
  output logic        push_request,
  input  logic        push_grant,
  input  logic [23:0] grant_event,      // expected event of the granted link plus one, two cycles after the grant
  input  logic [7:0]  grant_index,      // block index of the granted link plus one, two cycles after the grant
  output logic        push_block,
  output logic        push_result,
  output logic [15:0] push_flags,
  output logic [23:0] push_event,
  output logic [7:0]  push_index,
  output logic [6:0]  push_count,
  output logic [2:0]  push_state,

  // Block buffer read port
  input  logic        read_enable,
  output logic [10:0] read_pointer,
  output logic [31:0] read_data,          // zero unless read two cycles before

  // Status
  output logic [23:0] expected,
  output logic        pending,
  output logic        skip,
  output logic [1:0]  mode_status,
  output logic [3:0]  timeout_status,
  output logic        flush,
  output logic        count_discard,
  output logic        count_mismatch,
  output logic        count_timeout,
  output logic        count_exclusion,
  output logic        count_over_limit
);

  import tpc_pkg::*;

  localparam logic [1:0] MODE_ACTIVE = 2'd0;
  localparam logic [1:0] MODE_DEAD = 2'd1;     // excluded by the link monitor
  localparam logic [1:0] MODE_SILENT = 2'd2;   // excluded by timeouts or a mismatch

  localparam logic [1:0] FRAG_IDLE = 2'd0;
  localparam logic [1:0] FRAG_BOOKED = 2'd1;
  localparam logic [1:0] FRAG_DISCARD = 2'd2;

  localparam logic [2:0] STATE_CLOSED = 3'd0;
  localparam logic [2:0] STATE_TIMED_OUT = 3'd1;
  localparam logic [2:0] STATE_LOST = 3'd3;
  localparam logic [2:0] STATE_MISMATCH = 3'd4;

  localparam int TIMEOUT_LIMIT = 8;
  localparam int BUFFER_WORDS = 1024;

  logic [1:0]  mode;
  logic [1:0]  fragment;
  logic [3:0]  timeouts;
  logic [15:0] rejoin_at;          // rejoin time stamp, latched while the link is out
  logic        rejoin_due;

  // Open block
  logic [6:0]  block_count;
  logic [7:0]  block_index;
  logic [15:0] fragment_flags;    // also the flags of a pending entry

  // Pending entry, applied two cycles after the grant
  logic        pend;
  logic        granted_wait;      // granted in the previous cycle
  logic        applying;          // granted two cycles before
  logic        pend_block;
  logic        pend_result;
  logic [2:0]  pend_state;
  logic        pend_advance;      // expected moves on at the grant
  logic        pend_silent;       // link leaves to silent exclusion at the grant

  // INPUT REGISTER
  // The stream is registered on entry and rec_ready is a register. Ready is
  // raised a cycle ahead when the item held is sure to leave, at the third
  // word of a record or when an item is committed, so records still arrive
  // every third cycle and other items every second, the pair buffer's own
  // rate.
  logic        item_valid;
  logic [1:0]  item_kind;
  logic [95:0] item_data;
  logic        take_item;
  logic        item_next;
  logic        commit;
  logic [1:0]  word;              // record word being written

  assign item_next = (rec_valid && rec_ready) || (item_valid && !take_item);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      rec_ready <= 1'b0;
    end else begin
      item_valid <= item_next;
      rec_ready <= !item_next || word == 2'd1 || commit;
    end
  end

  // Loaded whenever ready, so the input valid drives no enable
  always_ff @(posedge clk) begin
    if (rec_ready) {item_kind, item_data} <= {rec_kind, rec_data};
  end

  // BUFFER
  logic [10:0] write_pointer;
  logic        buffer_write;
  logic [31:0] buffer_data;

  // Blocks leave in the order they were written, so the read pointer is the
  // start of the next block to stream. The EBR output is registered once
  // more and cleared unless this link was read, so the builder combines the
  // links with an OR instead of a multiplexer.
  logic [31:0] buffer_read;
  logic        read_taken;

  ram_sdp #(.WIDTH(32), .DEPTH(BUFFER_WORDS), .COLLISION_FREE(1)) buffer (
    .wclk(clk), .wen(buffer_write), .waddr(write_pointer[9:0]), .wdata(buffer_data),
    .rclk(clk), .ren(read_enable), .raddr(read_pointer[9:0]), .rdata(buffer_read)
  );

  always_ff @(posedge clk) begin
    read_taken <= read_enable;
    read_data <= read_taken ? buffer_read : '0;
  end

  // Registered, so one cycle stale: the margin covers the word written meanwhile
  logic        room;
  // Set when the record that reaches the limit is written
  logic [13:0] fragment_last;
  logic        limit_reached;

  // EVENT WINDOW
  logic [23:0] start_number;
  logic [23:0] start_offset;
  logic        expected_open;
  logic        start_ahead;
  logic        start_book_ready;      // outcomes of the start compare
  logic        start_mismatch_ready;
  logic        start_silent_ready;
  logic        timeout_hit;

  assign start_number = item_data[23:0];
  assign start_offset = start_number - expected;

  // A timeout names the expected number the scan read four cycles earlier.
  // It is dropped if expected may have moved since, and the scan offers it
  // again eight cycles later.
  logic       timeout_match;
  logic [2:0] expected_moved;
  assign timeout_hit = timeout_match && !expected_moved[0] && mode == MODE_ACTIVE;

  // ACTIONS
  logic exclude_now;
  logic rejoin_now;
  logic is_start;
  logic is_record;
  logic is_end;

  assign is_start = item_kind == REC_FRAGMENT_START;
  assign is_record = item_kind == REC_RECORD;
  assign is_end = item_kind == REC_FRAGMENT_END;

  assign exclude_now = !included && mode != MODE_DEAD;
  assign rejoin_now = mode == MODE_DEAD && included && rejoin_due;

  // A start is compared with the expected number in the cycle it is
  // committed and its outcome is registered whole, because nothing it
  // depends on changes in a commit cycle.
  logic start_equal;
  logic ahead;
  logic fresh;

  assign start_equal = start_offset == '0;
  assign ahead = !start_offset[23] && !start_equal;
  assign fresh = mode == MODE_ACTIVE && numbered && fragment != FRAG_BOOKED;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ahead <= 1'b0;
      expected_open <= 1'b0;
      start_book_ready <= 1'b0;
      start_mismatch_ready <= 1'b0;
      start_silent_ready <= 1'b0;
    end else begin
      start_ahead <= ahead;
      // An active link expects an event from the oldest open one to
      // next_event, at most 32 apart, so the low six bits decide
      expected_open <= expected[5:0] != next_event[5:0];
      start_book_ready <= fresh && start_equal && expected[5:0] != next_event[5:0];
      start_mismatch_ready <= fresh && ahead;
      start_silent_ready <= mode == MODE_SILENT && numbered && !start_offset[23];
    end
  end

  // A record is written in three cycles straight from the stream and taken
  // with its last word. Any other item is committed in one cycle and taken
  // in the next, when nothing else may act, so the actions it drives start
  // at registers. A start waits while an event is being opened, so a
  // fragment that follows its trigger closely is never taken for an unknown
  // event.
  logic quiet;
  logic committed;            // the item held is taken in this cycle
  logic take_start;
  logic take_other;
  logic booked;

  // Only an active link books a fragment, and every way out of active mode
  // leaves the fragment discarded, so the fragment state alone tells
  assign booked = fragment == FRAG_BOOKED;
  assign quiet = !pend && !exclude_now && !rejoin_now && !timeout_hit;
  assign commit = item_valid && word == 0 && !committed && quiet
                  && (is_start ? !opening && !opening_soon : !booked || !is_record || limit_reached);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) committed <= 1'b0;
    else committed <= commit;
  end

  assign take_start = committed && is_start;
  assign take_other = committed && !is_start;
  assign take_item = (item_valid && word == 2'd2) || committed;

  // A booked link is active, so only an exclusion or a timeout can stop the
  // first word of a record, and a block count never passes 64, so its top
  // bit tells a full block
  logic block_full;
  logic record_start;

  assign block_full = block_count[6];
  assign record_start = item_valid && word == 0 && !committed && is_record && booked && !limit_reached
                        && !pend && included && !(timeout_match && !expected_moved[0]);
  assign buffer_write = (item_valid && word != 0) || (record_start && !block_full && room);

  // The actions exclude each other: a taken item, a timeout and an
  // exclusion need no pending entry and no record under way, and rejoin
  // and timeout need different modes. A committed item goes first, and a
  // timeout that meets it is offered again by the scan.
  logic act_exclude;
  logic act_rejoin;
  logic act_timeout;
  logic take_end;
  logic silent_return;        // a header at or above the expected number, at the next trigger
  logic start_book;
  logic entry_mismatch;

  assign act_exclude = exclude_now && !pend && word == 0 && !committed;
  assign act_rejoin = rejoin_now && !pend && !committed;
  assign act_timeout = timeout_hit && !pend && word == 0 && !exclude_now && !committed;
  assign take_end = take_other && is_end;
  assign silent_return = take_start && start_silent_ready;
  assign start_book = take_start && start_book_ready;
  assign entry_mismatch = take_start && start_mismatch_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_ACTIVE;
      fragment <= FRAG_IDLE;
      expected <= '0;
      timeouts <= '0;
      rejoin_at <= '0;
      rejoin_due <= 1'b0;
      timeout_match <= 1'b0;
      expected_moved <= '0;
      block_count <= '0;
      block_index <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      word <= '0;
      room <= 1'b1;
      fragment_last <= '0;
      limit_reached <= 1'b1;
      flush <= 1'b0;
      count_discard <= 1'b0;
      count_mismatch <= 1'b0;
      count_timeout <= 1'b0;
      count_exclusion <= 1'b0;
      count_over_limit <= 1'b0;
    end else begin
      if (read_enable) read_pointer <= read_pointer + 1'b1;
      if (buffer_write) write_pointer <= write_pointer + 1'b1;

      // Rejoin timer. The time stamp counts in steps of one, so it is met
      // exactly once and the result is held while the link stays included.
      if (!included) rejoin_at <= rejoin_deadline;
      rejoin_due <= included && (rejoin_due || now == rejoin_at);

      timeout_match <= timeout_valid && expected_moved == '0;
      expected_moved <= {expected_moved[1:0], (applying && pend_advance) || renumber || rejoin_now
                         || (take_start && mode == MODE_SILENT)};

      room <= (write_pointer - read_pointer) <= 11'(BUFFER_WORDS - 4);

      // Record words
      if (buffer_write) word <= word == 2'd2 ? 2'd0 : word + 1'b1;
      if (buffer_write && word == 2'd2) begin
        block_count <= block_count + 1'b1;
        limit_reached <= {block_index, block_count[5:0]} == fragment_last;
      end

      // Grant
      if (applying && pend_block) begin
        block_index <= grant_index;
        block_count <= '0;
      end

      if (act_exclude) mode <= MODE_DEAD;
      else if (act_rejoin || silent_return) mode <= MODE_ACTIVE;
      else if (applying && pend_silent) mode <= MODE_SILENT;

      if (act_exclude || (act_timeout && booked) || (take_start && !start_book)) fragment <= FRAG_DISCARD;
      else if (act_rejoin || take_end) fragment <= FRAG_IDLE;
      else if (start_book) fragment <= FRAG_BOOKED;

      if (applying && pend_advance) expected <= grant_event;
      else if ((renumber && mode == MODE_ACTIVE && !pend) || act_rejoin || silent_return) expected <= next_event;

      if (act_rejoin || silent_return || start_book || (act_timeout && timeouts == 4'(TIMEOUT_LIMIT - 1)))
        timeouts <= '0;
      else if (act_timeout) timeouts <= timeouts + 1'b1;

      if (entry_mismatch || start_book) begin
        block_count <= '0;
        block_index <= '0;
      end

      if (start_book) begin
        fragment_last <= record_last;
        limit_reached <= 1'b0;
      end

      // Link monitor exclusion, eighth timeout or a mismatch
      flush <= act_exclude || (act_timeout && timeouts == 4'(TIMEOUT_LIMIT - 1)) || entry_mismatch;
      count_exclusion <= act_exclude || (act_timeout && timeouts == 4'(TIMEOUT_LIMIT - 1)) || entry_mismatch;
      count_timeout <= act_timeout;
      count_mismatch <= entry_mismatch;
      count_discard <= take_start && !entry_mismatch && !start_book;
      count_over_limit <= take_other && is_record && booked && limit_reached;
    end
  end

  // FRAGMENT FLAGS
  // Flags matter only while a fragment is booked, and every booking clears
  // them, so the lost flag is set on any exclusion or timeout and a start
  // outside a fragment clears them, leaving the mismatch pair if it was ahead.
  logic flags_clear;
  logic flags_merge;
  logic flags_lost;
  logic flags_limit;

  assign flags_clear = take_start && !booked;
  assign flags_merge = take_end && booked;
  assign flags_lost = act_exclude || act_timeout || (take_start && booked);
  assign flags_limit = take_other && is_record && booked && limit_reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fragment_flags <= '0;
    else if (flags_clear) fragment_flags <= 16'({start_ahead, start_ahead} << FLAG_LOST);
    else fragment_flags <= fragment_flags | (flags_merge ? item_data[15:0] : '0)
                           | 16'(16'(flags_lost) << FLAG_LOST) | 16'(16'(flags_limit) << FLAG_RECORD_LIMIT);
  end

  // PENDING ENTRY
  // The conditions exclude each other, so the entry fields are loaded
  // without a priority chain. A full block is closed when the next record
  // arrives, so a fragment of exactly 64 n records ends on a full block
  // that carries the last bit.
  logic entry_exclusion;
  logic entry_inside;
  logic entry_end;
  logic entry_full;

  assign entry_exclusion = act_exclude && booked;
  assign entry_inside = take_start && booked;
  assign entry_end = take_end && booked;
  assign entry_full = record_start && block_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend <= 1'b0;
      pend_block <= 1'b0;
      pend_result <= 1'b0;
      pend_state <= '0;
      pend_advance <= 1'b0;
      pend_silent <= 1'b0;
    end else if (entry_exclusion || act_timeout || entry_inside || entry_mismatch || entry_end || entry_full) begin
      pend <= 1'b1;
      pend_block <= entry_exclusion || (act_timeout && booked) || entry_inside
                    || (entry_mismatch && expected_open) || entry_end || entry_full;
      pend_result <= entry_exclusion || act_timeout || entry_inside || (entry_mismatch && expected_open)
                     || entry_end;
      pend_state <= entry_mismatch ? STATE_MISMATCH
                  : entry_exclusion || entry_inside ? STATE_LOST
                  : act_timeout ? STATE_TIMED_OUT : STATE_CLOSED;
      pend_advance <= act_timeout || entry_inside || (entry_mismatch && expected_open) || entry_end;
      pend_silent <= (act_timeout && timeouts == 4'(TIMEOUT_LIMIT - 1)) || entry_mismatch;
    end else if (applying) begin
      pend <= 1'b0;
    end
  end

  // The granted values arrive registered, so the entry is applied and
  // cleared two cycles after the grant and the link asks for no second
  // grant meanwhile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_wait <= 1'b0;
      applying <= 1'b0;
    end else begin
      granted_wait <= push_grant;
      applying <= granted_wait;
    end
  end

  assign buffer_data = word == 2'd0 ? item_data[95:64] : word == 2'd1 ? item_data[63:32] : item_data[31:0];

  // OUTPUTS
  assign push_request = pend && !granted_wait && !applying;
  assign push_block = pend_block;
  assign push_result = pend_result;
  assign push_flags = fragment_flags;
  assign push_event = expected;
  assign push_index = block_index;
  assign push_count = block_count;
  assign push_state = pend_state;

  assign pending = pend;
  assign skip = mode != MODE_ACTIVE;
  assign mode_status = mode;
  assign timeout_status = timeouts;

endmodule
