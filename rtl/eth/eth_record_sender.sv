// Record sender: session, datagram planning over whole blocks, prefetch, acknowledges and go-back-N.
module eth_record_sender
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        session_rst_n,     // power-up only, synchronised to clk

  input  logic [21:0] window_words,
  input  logic [15:0] resend_us,

  input  logic        ack_valid,
  input  logic        open_valid,
  input  logic [31:0] message_session,
  input  logic [63:0] message_offset,
  input  logic [47:0] peer_mac,
  input  logic [31:0] peer_ip,
  input  logic [15:0] peer_port,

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

  output logic        record_pending,
  output logic [47:0] record_mac,
  output logic [31:0] record_ip,
  output logic [15:0] record_host_port,
  output logic [9:0]  record_base,
  output logic [8:0]  record_words,
  output logic [31:0] record_session,
  output logic [47:0] record_offset,
  output logic        record_resend,
  input  logic        record_done,
  input  logic        record_busy,
  input  logic [9:0]  record_read_address,
  output logic [31:0] record_read_data,

  output logic        session_open,
  output logic [23:0] send_ptr,
  output logic        count_ack_taken,
  output logic        count_ack_dropped,
  output logic        count_open_taken,
  output logic        count_open_refused,
  output logic        count_timeout,
  output logic        count_resent,
  output logic        count_format_error,

  input  logic [23:0] ack_held,          // acknowledge pointer kept by the ring
  input  logic        ring_up            // synchronised, low after every ring reset
);

  typedef enum logic [3:0] {
    IDLE, APPLY, MEASURE, LIMIT, CHOOSE, TRIM, DECIDE, SPLIT, FETCH, PLAN, RAISE, COMMIT
  } state_t;

  // SESSION AND POINTERS
  // Offsets are kept in words relative to base_ptr, the ring pointer at
  // which the session opened. 46 bits of words give 48 bits of byte offset.
  logic [31:0] session;
  logic [23:0] base_ptr;
  logic [45:0] ack_words;
  logic [45:0] send_words;
  logic [45:0] high_words;              // never below send_words
  logic [45:0] sent_words;              // end of the highest datagram started on the wire
  logic [24:0] outstanding_words;
  logic        outstanding;             // two cycles after its pointers
  logic        outstanding_differs;     // send_words != ack_words
  logic        open_seen;               // session_open a cycle late
  logic        open_pending;
  logic        apply_open;              // state == APPLY && open_pending
  logic        open_check;
  logic        open_higher;
  logic [5:0]  held_wait;
  logic        goback_pending;          // go-back after a timeout or an acknowledge past send_words
  logic        timeout_seen;            // the pending go-back is a timeout
  logic        slots_hidden;
  logic        apply_ready;             // slots hidden, and for a go-back no datagram on the wire

  assign record_session = session;

  // LAST SESSION ACCEPTED
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] session_difference;      // borrow set for message_session > session
  logic [32:0] session_excess;          // borrow set for session > message_session
  /* verilator lint_on UNUSEDSIGNAL */

  assign session_difference = {1'b0, session} - {1'b0, message_session};
  assign session_excess = {1'b0, message_session} - {1'b0, session};

  // Only a power-up clears the number, so a delayed or repeated open of an
  // earlier session is refused after a transport reset. The header takes the
  // new number at once, which is safe because the slots stay hidden until
  // the open is applied. The compare is registered, so an open is checked a
  // cycle after it arrives, while the parser still holds its fields.
  always_ff @(posedge clk or negedge session_rst_n) begin
    if (!session_rst_n) session <= '0;
    else if (open_check && open_higher) session <= message_session;
  end

  // ACKNOWLEDGE PIPELINE
  // An acknowledge is compared in one cycle, the flags are registered again
  // in the next, the result is checked in the third and applied in the
  // fourth. Session opens and go-back wait until it has settled into
  // ack_ptr. The compares run on every cycle against the parser's held
  // fields, so an acknowledge that arrives while an open or go-back changes
  // the pointers is simply checked a cycle later.
  //
  // An acknowledge is taken up to high_words, so after a go-back the host
  // can still acknowledge what it holds while the resend runs behind it.
  // One taken past send_words drops the prepared datagrams through the
  // go-back path, without counting a timeout, and sending restarts from it.
  // A fill under way may still read the words it acknowledges, so ack_ahead
  // tells the ring to free none of them until then. ack_ptr itself moves at
  // once, because an open, the ring's kept pointer and ACK_POINTER must all
  // see the acknowledge.
  logic        ack_check;
  logic        ack_stale;               // pointers changed under the compare
  logic        ack_compared;            // range flags registered
  logic        ack_take;
  logic        ack_load;                // ack_take && session_open
  logic        ack_restart;             // ack_take && ack_advances
  logic        ack_skip;                // ack_load of an offset past send_words
  logic        ack_refuse;
  logic        ack_advances;
  logic        ack_advancing;           // offered > acknowledged
  logic        ack_settle;
  logic        ack_busy;                // an acknowledge in the pipeline, registered
  logic [45:0] ack_offered;
  logic [45:0] offered_words;
  logic        ack_format_ok;
  logic        ack_above;
  logic        ack_below;
  logic        ack_above_first;         // offered >= acknowledged, a cycle before ack_above
  logic        ack_below_first;         // offered <= high_words
  logic        ack_past_send;
  logic        ack_past_send_first;     // offered > send_words
  logic        acked_past_sent;         // ack_words > sent_words
  logic        acked_past_first;
  logic        ack_session_ok;
  logic        ack_ok;

  // Offsets and pointers are compared by the borrow of a subtraction, one
  // carry chain and a single LUT level, and unequal values by a borrow in
  // either direction. Compare cells would map to LUT trees of four to six
  // levels, which area recovery deepens further.
  function automatic logic offset_below(input logic [45:0] a, input logic [45:0] b);
    return 1'(({1'b0, a} - {1'b0, b}) >> 46);
  endfunction

  assign offered_words = message_offset[47:2];
  assign ack_ok = session_open && !open_pending && ack_session_ok && ack_format_ok && ack_above && ack_below;

  // RESEND TIMER
  // The tick and the saturation flag are registered a cycle ahead, so the
  // clear and count enables of elapsed_us take only registers.
  logic [6:0]  prescale;
  logic        tick;                    // prescale == 124
  logic [15:0] elapsed_us;
  logic        elapsed_full;            // elapsed_us == '1
  logic        elapsed_clear;

  assign elapsed_clear = !outstanding || ack_restart || goback_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      tick <= 1'b0;
      elapsed_us <= '0;
      elapsed_full <= 1'b0;
    end else begin
      prescale <= tick ? '0 : prescale + 1'b1;
      tick <= prescale == 7'd123;
      if (elapsed_clear) elapsed_us <= '0;
      else if (tick && !elapsed_full) elapsed_us <= elapsed_us + 1'b1;
      elapsed_full <= !elapsed_clear && (elapsed_full || (tick && elapsed_us == 16'hfffe));
    end
  end

  // DATAGRAM SLOTS
  // Four slots describe the datagrams on the wire and prepared, in order.
  // Their words lie in the prefetch buffer one after the other, followed by
  // the words already fetched for the next datagram. A fill starts while
  // the buffer in use spans less than 660 words, so the next 364 fit, and
  // the prefetch runs up to three datagrams ahead of the wire. The words of
  // the datagram on the wire are in use only from the builder's read
  // address on, which only moves forward during a fill, so a fill behind a
  // long datagram can start while that datagram is being sent.
  logic [3:0]  slot_full;
  logic [9:0]  slot_base [4];
  logic [8:0]  slot_words [4];
  logic [45:0] slot_offset [4];
  logic [3:0]  slot_resend;
  logic [45:0] slot_end [4];
  logic [3:0]  slot_raise;              // the datagram raised high_words
  logic [1:0]  fill_slot;
  logic [1:0]  send_slot;
  logic        oldest_full;             // slot_full[send_slot] a cycle late
  logic [9:0]  oldest_base;             // first word in use, a cycle late
  logic [9:0]  buffer_span;             // buffer words from the oldest slot to fill_base
  logic        buffer_room;             // two cycles behind fill_base, see IDLE

  // A pending session open or go-back hides the prepared datagrams from the
  // frame builder, so by the time it is applied record_busy only reflects a
  // datagram that is already on its way. A go-back also waits for that
  // datagram to end, so the offsets that acknowledges are compared with
  // keep covering it. record_pending is registered to keep the slot select
  // off the builder's start decision. It looks past a done pulse to the next
  // slot, so the builder keeps its start cycle. A slot filled, or an open or
  // go-back raised, shows a cycle later, which is safe because apply_ready
  // follows slots_hidden by a cycle and sees record_busy of a frame taken in
  // that cycle.
  logic [1:0]  next_send_slot;

  assign next_send_slot = record_done ? send_slot + 1'b1 : send_slot;
  assign record_base = slot_base[send_slot];
  assign record_words = slot_words[send_slot];
  assign record_offset = {slot_offset[send_slot], 2'b00};
  assign record_resend = slot_resend[send_slot];

  // PREFETCH
  state_t      state;
  logic [23:0] available;
  logic [24:0] room;
  logic [8:0]  reach;                   // datagram words from send_ptr the ring and window allow
  logic [8:0]  carried;                 // words of a partial block already in the buffer
  logic [22:0] fetch_address;           // send_ptr + carried, without the wrap bit
  logic [9:0]  fill_base;               // buffer address of the next datagram
  logic [9:0]  fill_address;            // fill_base + received
  logic [8:0]  fetch_length;
  logic        fetch_empty;             // fetch_length == 0
  logic [8:0]  available_capped;
  logic        room_short;
  logic [9:0]  request_left;
  logic [22:0] request_addr;
  logic [22:0] to_ring_end;             // 0 stands for the whole ring
  logic [9:0]  piece;
  logic        piece_short;             // piece stops at the ring end, before request_left
  logic        ring_end_near;           // to_ring_end within 1 to 1,023 words
  logic        ring_end_first;
  logic [8:0]  received;
  logic [8:0]  received_next;           // received + 1
  logic [8:0]  complete_words;
  logic        any_complete;
  logic [45:0] send_end;
  logic        send_end_higher;
  logic        commit_raise;            // COMMIT raises high_words
  logic [3:0]  commit_slot;             // COMMIT writes this slot's end, one-hot
  /* verilator lint_off UNUSEDSIGNAL */
  logic [46:0] raise_difference;        // borrow set for send_end > high_words
  /* verilator lint_on UNUSEDSIGNAL */
  logic        behind;                  // two cycles after its pointers
  logic        behind_first;            // send_words < high_words
  logic [7:0]  block_left;
  logic        block_ending;            // block_left == 1
  logic        block_start;
  logic        need_count;
  logic        waiting;
  logic        waiting_fresh;
  logic        changed;
  logic [23:0] waiting_wr_ptr;
  logic [23:0] waiting_ack;
  logic [23:0] ack_seen;        // the acknowledge behind outstanding_words
  logic        receiving;               // from the first request until the last word
  logic        word_valid;
  logic [8:0]  accept_left;
  logic        accept_one;              // accept_left == 1
  logic        request_more;            // request_left != 0
  logic        word_last;
  logic [31:0] word;
  logic        word_summary;            // flags of word, decoded from rd_data
  logic        word_record;
  logic        word_count_bad;
  logic        word_count_zero;
  logic [7:0]  word_count_words;        // three words per record


  function automatic logic pointer_below(input logic [23:0] a, input logic [23:0] b);
    return 1'(({1'b0, a} - {1'b0, b}) >> 24);
  endfunction

  assign rd_req_valid = state == FETCH && request_more;
  assign rd_req_addr = request_addr;
  assign rd_req_len = piece;
  assign ring_end_first = ring_end_near && 1'(({1'b0, to_ring_end[9:0]} - {1'b0, request_left}) >> 10);

  // Datagram size limits
  logic        available_short;         // available < DATAGRAM_MAX_WORDS
  logic        room_below;              // room[23:0] < DATAGRAM_MAX_WORDS
  logic        room_under_available;    // room[8:0] < available_capped
  logic [9:0]  trim_difference;         // reach - carried, borrow in bit 9
  logic        reach_covered;           // reach <= carried

  assign available_short = pointer_below(available, 24'(DATAGRAM_MAX_WORDS));
  assign room_below = pointer_below(room[23:0], 24'(DATAGRAM_MAX_WORDS));
  assign room_under_available = 1'(({1'b0, room[8:0]} - {1'b0, available_capped}) >> 9);
  assign trim_difference = {1'b0, reach} - {1'b0, carried};
  assign reach_covered = !1'(({1'b0, carried} - {1'b0, reach}) >> 9);
  assign raise_difference = {1'b0, high_words} - {1'b0, send_end};

  // The ring returns words only for requests of the fetch under way, the
  // parser takes one on every clock, and a ring reset empties the return
  // FIFO, so the sender is always ready. Tied high, the FIFO's pop reduces to
  // its own valid flag, which keeps this unit's registers and wires off the
  // FIFO's pointer enables. The FIFO's read side is reset with this unit and
  // released after it, so no word is offered while the sender is in reset.
  assign rd_ready = 1'b1;

  // The builder reads only a full slot, and the ring writes past the last
  // full slot, at most 1,023 words after the start of the oldest, so a used
  // read never meets a write. The block's output register holds the word two
  // cycles after its address, so the builder reads it without a register of
  // its own.
  ram_sdp_outreg #(.WIDTH(32), .DEPTH(1024)) prefetch (
    .wclk(clk), .wen(word_valid), .waddr(fill_address), .wdata(word),
    .rclk(clk), .ren(1'b1), .raddr(record_read_address), .oce(1'b1), .rdata(record_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      session_open <= 1'b0;
      base_ptr <= '0;
      ack_words <= '0;
      send_words <= '0;
      high_words <= '0;
      sent_words <= '0;
      outstanding_words <= '0;
      outstanding <= 1'b0;
      outstanding_differs <= 1'b0;
      open_seen <= 1'b0;
      ack_ptr <= '0;
      send_ptr <= '0;
      ack_check <= 1'b0;
      ack_busy <= 1'b0;
      ack_stale <= 1'b0;
      ack_compared <= 1'b0;
      ack_take <= 1'b0;
      ack_load <= 1'b0;
      ack_restart <= 1'b0;
      ack_skip <= 1'b0;
      ack_refuse <= 1'b0;
      ack_format_ok <= 1'b0;
      ack_above <= 1'b0;
      ack_below <= 1'b0;
      ack_above_first <= 1'b0;
      ack_below_first <= 1'b0;
      ack_past_send <= 1'b0;
      ack_past_send_first <= 1'b0;
      acked_past_sent <= 1'b0;
      acked_past_first <= 1'b0;
      ack_advancing <= 1'b0;
      ack_session_ok <= 1'b0;
      ack_advances <= 1'b0;
      ack_settle <= 1'b0;
      ack_offered <= '0;
      open_pending <= 1'b0;
      apply_open <= 1'b0;
      open_check <= 1'b0;
      open_higher <= 1'b0;
      held_wait <= '0;
      goback_pending <= 1'b0;
      timeout_seen <= 1'b0;
      ack_ahead <= 1'b0;
      slots_hidden <= 1'b0;
      apply_ready <= 1'b0;
      record_pending <= 1'b0;
      record_mac <= '0;
      record_ip <= '0;
      record_host_port <= '0;
      slot_full <= '0;
      for (int i = 0; i < 4; i++) begin
        slot_base[i] <= '0;
        slot_words[i] <= '0;
        slot_offset[i] <= '0;
        slot_end[i] <= '0;
      end
      slot_resend <= '0;
      slot_raise <= '0;
      fill_slot <= '0;
      send_slot <= '0;
      oldest_full <= 1'b0;
      oldest_base <= '0;
      buffer_span <= '0;
      buffer_room <= 1'b1;
      available <= '0;
      room <= '0;
      available_capped <= '0;
      room_short <= 1'b0;
      reach <= '0;
      carried <= '0;
      fetch_address <= '0;
      fill_base <= '0;
      fill_address <= '0;
      fetch_length <= '0;
      fetch_empty <= 1'b1;
      word_valid <= 1'b0;
      receiving <= 1'b0;
      word <= '0;
      word_summary <= 1'b0;
      word_record <= 1'b0;
      word_count_bad <= 1'b0;
      word_count_zero <= 1'b1;
      word_count_words <= '0;
      accept_left <= '0;
      accept_one <= 1'b0;
      request_more <= 1'b0;
      word_last <= 1'b0;
      request_left <= '0;
      request_addr <= '0;
      to_ring_end <= '0;
      piece <= '0;
      piece_short <= 1'b0;
      ring_end_near <= 1'b0;
      received <= '0;
      received_next <= 9'd1;
      complete_words <= '0;
      any_complete <= 1'b0;
      send_end <= '0;
      send_end_higher <= 1'b0;
      commit_raise <= 1'b0;
      commit_slot <= '0;
      behind <= 1'b0;
      behind_first <= 1'b0;
      block_left <= '0;
      block_ending <= 1'b0;
      block_start <= 1'b1;
      need_count <= 1'b0;
      waiting <= 1'b0;
      waiting_fresh <= 1'b0;
      changed <= 1'b0;
      waiting_wr_ptr <= '0;
      waiting_ack <= '0;
      ack_seen <= '0;
      count_ack_taken <= 1'b0;
      count_ack_dropped <= 1'b0;
      count_open_taken <= 1'b0;
      count_open_refused <= 1'b0;
      count_timeout <= 1'b0;
      count_resent <= 1'b0;
      count_format_error <= 1'b0;
    end else begin
      count_ack_taken <= ack_take;
      count_ack_dropped <= ack_refuse;
      count_open_taken <= 1'b0;
      count_open_refused <= 1'b0;
      count_timeout <= 1'b0;
      count_resent <= record_done && slot_resend[send_slot];
      count_format_error <= 1'b0;

      // Registered views used a cycle or more after their sources change
      outstanding_words <= 25'(send_words - ack_words);
      ack_seen <= ack_words[23:0];
      outstanding_differs <= offset_below(send_words, ack_words) || offset_below(ack_words, send_words);
      open_seen <= session_open;
      outstanding <= open_seen && outstanding_differs;
      ack_ptr <= base_ptr + ack_words[23:0];
      behind_first <= offset_below(send_words, high_words);
      behind <= behind_first;
      slots_hidden <= open_pending || goback_pending;
      apply_ready <= slots_hidden && (open_pending || !record_busy);
      record_pending <= slot_full[next_send_slot] && !open_pending && !goback_pending
                        && (ring_up || !session_open);
      send_ptr <= base_ptr + send_words[23:0];
      oldest_full <= slot_full[send_slot];
      oldest_base <= record_busy ? record_read_address : slot_base[send_slot];
      buffer_span <= oldest_full ? fill_base - oldest_base : '0;
      buffer_room <= buffer_span < 10'd660;
      fetch_address <= send_ptr[22:0] + 23'(carried);
      changed <= pointer_below(wr_ptr, waiting_wr_ptr) || pointer_below(waiting_wr_ptr, wr_ptr)
                 || pointer_below(ack_words[23:0], waiting_ack) || pointer_below(waiting_ack, ack_words[23:0]);
      waiting_fresh <= 1'b0;

      // Acknowledges
      ack_check <= ack_valid || (ack_check && ack_stale);
      ack_stale <= state == APPLY;
      ack_offered <= offered_words;
      ack_format_ok <= message_offset[63:48] == '0 && message_offset[1:0] == '0;
      ack_above_first <= !offset_below(offered_words, ack_words);
      ack_advancing <= offset_below(ack_words, offered_words);
      ack_below_first <= !offset_below(high_words, offered_words);
      ack_past_send_first <= offset_below(send_words, offered_words);
      ack_above <= ack_above_first;
      ack_below <= ack_below_first;
      ack_past_send <= ack_past_send_first;
      acked_past_first <= offset_below(sent_words, ack_words);
      acked_past_sent <= acked_past_first;
      ack_advances <= ack_advancing;
      ack_session_ok <= !session_difference[32] && !session_excess[32];
      ack_compared <= ack_check && !ack_stale;
      ack_take <= ack_compared && ack_ok;
      ack_refuse <= ack_compared && !ack_ok;
      ack_settle <= ack_take;
      ack_busy <= ack_valid || ack_check || (ack_compared && ack_ok) || ack_take;
      if (ack_load) ack_words <= ack_offered;
      if (apply_open) ack_words <= '0;

      // The ack_words load and the timer clear are formed a cycle ahead from
      // the registers behind ack_take, to keep these wide enables within two
      // LUT levels. A session stays open into the next cycle unless the ring
      // goes down.
      ack_load <= ack_compared && ack_ok && ring_up;
      ack_restart <= ack_compared && ack_ok && ack_advancing;
      ack_skip <= ack_compared && ack_ok && ring_up && ack_past_send;
      if (ack_skip) begin
        goback_pending <= 1'b1;
        ack_ahead <= 1'b1;
      end

      // Pointers follow the ring's kept acknowledge pointer until a session
      // opens. The kept value needs about ten cycles to arrive after a reset,
      // so an open is applied only after 64.
      if (!held_wait[5]) held_wait <= held_wait + 1'b1;
      if (!session_open) base_ptr <= ack_held;


      // Session opens and timeouts are applied between prefetches.
      open_check <= open_valid;
      open_higher <= session_difference[32];
      apply_open <= 1'b0;
      if (open_check) begin
        if (open_higher) begin
          open_pending <= 1'b1;
          record_mac <= peer_mac;
          record_ip <= peer_ip;
          record_host_port <= peer_port;
        end else begin
          count_open_refused <= 1'b1;
        end
      end
      if (outstanding && tick && elapsed_us >= resend_us) begin
        goback_pending <= 1'b1;
        timeout_seen <= 1'b1;
      end

      if (record_done) begin
        slot_full[send_slot] <= 1'b0;
        send_slot <= send_slot + 1'b1;
        if (slot_raise[send_slot]) sent_words <= slot_end[send_slot];
      end

      // A frame of the old session may still end in the cycle of an open,
      // so the clear comes after it. A ring reset leaves both to the open.
      if (apply_open) begin
        sent_words <= '0;
        slot_raise <= '0;
      end

      if (word_valid) fill_address <= fill_address + 1'b1;

      // The commit of a datagram's end is enabled by flags set in RAISE, so
      // the wide loads of COMMIT take no state decode.
      commit_raise <= 1'b0;
      commit_slot <= '0;
      if (commit_raise) high_words <= send_end;
      for (int i = 0; i < 4; i++) begin
        if (commit_slot[i]) begin
          slot_end[i] <= send_end;
          slot_raise[i] <= send_end_higher;
        end
      end

      case (state)
        // The open or go-back is decided here and applied in the next cycle,
        // which keeps the decision off the wide pointer loads. An
        // acknowledge arriving now would be compared with the old pointers
        // and taken after them, so it holds the decision back by a cycle.
        // The room flag lags fill_base by two cycles and the slots by three.
        // A finished frame only adds room, and after APPLY, PLAN or a ring
        // reset the room is there or the flag is fresh before it is used.
        IDLE: begin
          if ((open_pending || goback_pending) && apply_ready && !ack_busy && !ack_valid && held_wait[5]) begin
            state <= APPLY;
            apply_open <= open_pending || (open_check && open_higher);
          end else if (session_open && !open_pending && !goback_pending && !slot_full[fill_slot] && buffer_room
                       && (!waiting || (changed && !waiting_fresh))) begin
            state <= MEASURE;
          end
        end

        APPLY: begin
          // Slots not yet taken by the frame builder are dropped, and so are
          // the words fetched for the next datagram. A datagram on the wire
          // keeps its words, and the fill restarts half the buffer away.
          for (int i = 0; i < 4; i++) if (!record_busy || 2'(i) != send_slot) slot_full[i] <= 1'b0;
          fill_slot <= record_busy ? send_slot + 1'b1 : send_slot;
          fill_base <= record_busy ? slot_base[send_slot] ^ 10'h200 : fill_base;
          fill_address <= record_busy ? slot_base[send_slot] ^ 10'h200 : fill_base;
          carried <= '0;
          received <= '0;
          received_next <= 9'd1;
          block_start <= 1'b1;
          need_count <= 1'b0;
          waiting <= 1'b0;
          goback_pending <= 1'b0;
          timeout_seen <= 1'b0;
          ack_ahead <= 1'b0;
          if (open_pending) begin
            open_pending <= 1'b0;
            count_open_taken <= 1'b1;
            session_open <= 1'b1;
            base_ptr <= session_open ? ack_ptr : ack_held;
            send_words <= '0;
            high_words <= '0;
          end else begin
            // No datagram is on the wire here, so the dropped ones never
            // count as sent. An acknowledge of a dropped datagram, which a
            // host following the rules never sends, still bounds the offsets.
            count_timeout <= timeout_seen;
            send_words <= ack_words;
            high_words <= acked_past_sent ? ack_words : sent_words;
          end
          state <= IDLE;
        end

        // The wait snapshot holds the pointers that this measurement used,
        // so an acknowledge or a write taken during the fetch wakes the
        // sender. Taken later, it would hide them and the sender could wait
        // for good with nothing outstanding.
        MEASURE: begin
          available <= wr_ptr - send_ptr;
          room <= {3'd0, window_words} - outstanding_words;
          waiting_wr_ptr <= wr_ptr;
          waiting_ack <= ack_seen;
          state <= LIMIT;
        end

        LIMIT: begin
          available_capped <= available_short ? available[8:0] : 9'(DATAGRAM_MAX_WORDS);
          room_short <= room[24] || room_below;
          if (room[24]) room <= '0;
          state <= CHOOSE;
        end

        CHOOSE: begin
          reach <= room_short && room_under_available ? room[8:0] : available_capped;
          state <= TRIM;
        end

        // Only the words past those carried are fetched. The carried words
        // lie below the write pointer and inside the window as they were
        // when fetched, so only a window written smaller leaves the reach
        // below them. The empty flag is a register, so DECIDE and the 48-bit
        // wait snapshot are enabled from it.
        TRIM: begin
          fetch_length <= trim_difference[9] ? '0 : trim_difference[8:0];
          fetch_empty <= reach_covered;
          state <= DECIDE;
        end

        // The block parser and the buffer position continue from the
        // carried words, so they are set only when a stream starts. Only an
        // empty fetch waits for a pointer change. A fetch with words ends the
        // wait, so the fills behind it can run ahead of the wire.
        DECIDE: begin
          request_left <= {1'b0, fetch_length};
          request_more <= !fetch_empty;
          request_addr <= fetch_address;
          to_ring_end <= -fetch_address;
          ring_end_near <= &fetch_address[22:10] && fetch_address[9:0] != '0;
          accept_left <= fetch_length;
          accept_one <= fetch_length == 9'd1;
          complete_words <= '0;
          any_complete <= 1'b0;
          waiting <= fetch_empty;
          if (fetch_empty) begin
            waiting_fresh <= 1'b1;
            state <= IDLE;
          end else begin
            receiving <= 1'b1;
            state <= SPLIT;
          end
        end

        // A request never crosses the end of the ring. The distance to the
        // end is kept beside the address, so this compare is the only carry
        // chain in front of the piece length. Whether the end lies within
        // 1,023 words is decided from fetch_address in DECIDE. After a
        // request it is false, because a short piece ends exactly at the ring
        // end and a full piece leaves nothing to request. A short piece
        // leaves more to request, kept as a flag so that the request
        // acknowledge does not wait on a 10-bit compare.
        SPLIT: begin
          piece_short <= ring_end_first;
          piece <= ring_end_first ? to_ring_end[9:0] : request_left;
          state <= FETCH;
        end

        FETCH: begin
          if (rd_req_valid && rd_req_ready) begin
            request_left <= request_left - piece;
            request_more <= piece_short;
            request_addr <= request_addr + 23'(piece);
            to_ring_end <= to_ring_end - 23'(piece);
            ring_end_near <= 1'b0;
            state <= SPLIT;
          end
        end

        // The words past the last whole block stay in the buffer as the
        // start of the next datagram, which begins with that block.
        PLAN: begin
          send_end <= send_words + 46'(complete_words);
          carried <= received - complete_words;
          received <= received - complete_words;
          received_next <= received_next - complete_words;
          if (any_complete) state <= RAISE;
          else state <= IDLE;
          if (!any_complete) begin
            waiting <= 1'b1;
            waiting_fresh <= 1'b1;
          end else begin
            slot_full[fill_slot] <= 1'b1;
            slot_base[fill_slot] <= fill_base;
            slot_words[fill_slot] <= complete_words;
            slot_offset[fill_slot] <= send_words;
            slot_resend[fill_slot] <= behind;
            fill_slot <= fill_slot + 1'b1;
            fill_base <= fill_base + 10'(complete_words);
          end
        end

        RAISE: begin
          send_end_higher <= raise_difference[46];
          commit_raise <= raise_difference[46];
          commit_slot <= 4'd1 << (fill_slot - 1'b1);
          state <= COMMIT;
        end

        default: begin
          send_words <= send_end;
          state <= IDLE;
        end
      endcase

      // Block parser over the words coming back from the ring, one cycle
      // behind the ring interface. Each word's type and count are decoded as
      // it is registered, so the parser decides on flags.
      word_valid <= receiving && rd_valid;
      word <= rd_data;
      word_summary <= rd_data[31:28] == 4'h2;
      word_record <= rd_data[31:28] == 4'h1;
      word_count_bad <= rd_data[6:0] > 7'd64;
      word_count_zero <= rd_data[6:0] == '0;
      word_count_words <= {rd_data[6:0], 1'b0} + {1'b0, rd_data[6:0]};
      if (receiving && rd_valid) begin
        accept_left <= accept_left - 1'b1;
        accept_one <= accept_left == 9'd2;
        word_last <= accept_one;
        if (accept_one) receiving <= 1'b0;
      end
      if (word_valid) begin
        received <= received_next;
        received_next <= received_next + 1'b1;
        if (block_start) begin
          block_start <= 1'b0;
          if (word_summary) begin
            block_left <= 8'd9;
            block_ending <= 1'b0;
          end else if (word_record) begin
            need_count <= 1'b1;
          end else begin
            count_format_error <= 1'b1;
            block_start <= 1'b1;
            complete_words <= received_next;
            any_complete <= 1'b1;
          end
        end else if (need_count) begin
          need_count <= 1'b0;
          if (word_count_bad) begin
            count_format_error <= 1'b1;
            block_start <= 1'b1;
            complete_words <= received_next;
            any_complete <= 1'b1;
          end else if (word_count_zero) begin
            block_start <= 1'b1;
            complete_words <= received_next;
            any_complete <= 1'b1;
          end else begin
            block_left <= word_count_words;
            block_ending <= 1'b0;
          end
        end else begin
          block_left <= block_left - 1'b1;
          block_ending <= block_left == 8'd2;
          if (block_ending) begin
            block_start <= 1'b1;
            complete_words <= received_next;
            any_complete <= 1'b1;
          end
        end
        if (word_last) begin
          state <= PLAN;
          apply_open <= 1'b0;
        end
      end

      // A ring reset empties the ring and ends any read in flight, so the
      // session closes and the prefetch restarts.
      if (!ring_up && session_open) begin
        state <= IDLE;
        receiving <= 1'b0;
        session_open <= 1'b0;
        slot_full <= '0;
        waiting <= 1'b0;
        goback_pending <= 1'b0;
        timeout_seen <= 1'b0;
        ack_ahead <= 1'b0;
        apply_open <= 1'b0;
        ack_words <= '0;
        send_words <= '0;
        high_words <= '0;
      end
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) !rd_valid || (rst_n && receiving))
    else $error("sender offered a ring word outside a fetch");
  assert property (@(posedge clk) disable iff (!rst_n)
                   state != SPLIT || !request_more
                   || ring_end_near == (to_ring_end[22:10] == '0 && to_ring_end[9:0] != '0))
    else $error("sender ring end flag differs from the distance to the end");
  assert property (@(posedge clk) disable iff (!rst_n) fetch_empty == (fetch_length == '0))
    else $error("sender empty flag differs from the fetch length");
  assert property (@(posedge clk) disable iff (!rst_n) fill_address == fill_base + 10'(received))
    else $error("sender buffer address differs from the datagram start and its words");
  assert property (@(posedge clk) disable iff (!rst_n)
                   state != MEASURE || !slot_full[send_slot]
                   || 10'(fill_base - (record_busy ? record_read_address : slot_base[send_slot])) < 10'd660)
    else $error("sender fill started with less than a datagram of room in the buffer");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !word_valid || !slot_full[send_slot]
                   || 11'(10'(fill_base - (record_busy ? record_read_address : slot_base[send_slot])))
                      + 11'(received) <= 11'd1023)
    else $error("sender fill wrote over a buffer word still in use");
  assert property (@(posedge clk) disable iff (!rst_n)
                   received_next == received + 1'b1
                   && word_summary == (word[31:28] == 4'h2) && word_record == (word[31:28] == 4'h1)
                   && word_count_bad == (word[6:0] > 7'd64) && word_count_zero == (word[6:0] == '0)
                   && word_count_words == 8'(3 * word[6:0])
                   && (block_start || need_count || block_ending == (block_left == 8'd1)))
    else $error("sender block parser flags differ from the word or the block count");
  assert property (@(posedge clk) disable iff (!rst_n)
                   ack_load == (ack_take && session_open) && ack_restart == (ack_take && ack_advances))
    else $error("sender registered acknowledge enables differ from ack_take");
  assert property (@(posedge clk) disable iff (!rst_n) ack_busy == (ack_check || ack_compared || ack_take || ack_settle))
    else $error("sender acknowledge busy flag differs from the pipeline");
  assert property (@(posedge clk) disable iff (!rst_n) apply_open == (state == APPLY && open_pending))
    else $error("sender open flag differs from the APPLY state and the pending open");
  assert property (@(posedge clk) disable iff (!rst_n)
                   commit_slot == (state == COMMIT ? 4'd1 << (fill_slot - 1'b1) : 4'd0)
                   && commit_raise == (state == COMMIT && send_end_higher))
    else $error("sender commit flags differ from the COMMIT state and its slot");
  assert property (@(posedge clk) disable iff (!rst_n)
                   apply_ready == $past(slots_hidden && (open_pending || !record_busy)))
    else $error("sender apply flag differs from the hidden slots and the frame on the wire");
  assert property (@(posedge clk) disable iff (!rst_n) state != APPLY || open_pending || !record_busy)
    else $error("sender go-back applied under a datagram on the wire");
  assert property (@(posedge clk) disable iff (!rst_n)
                   state != APPLY || acked_past_sent == (ack_words > sent_words))
    else $error("sender acknowledge flag at APPLY differs from the pointers");
  assert property (@(posedge clk) disable iff (!rst_n)
                   (!ack_skip || ack_load) && (!ack_ahead || goback_pending) && (!session_open || sent_words <= high_words)
                   && send_words <= high_words)
    else $error("sender skip flags or the highest offset on the wire out of order");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !apply_open || !session_open || ack_ptr == base_ptr + ack_words[23:0])
    else $error("sender open applied at a ring word other than the acknowledged one");
  assert property (@(posedge clk) disable iff (!rst_n)
                   tick == (prescale == 7'd124) && elapsed_full == (elapsed_us == '1))
    else $error("sender resend timer flags differ from the prescaler or the elapsed time");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
