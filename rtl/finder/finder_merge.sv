// Merge walk of each pad's candidates against the previous pad's stored clusters.
module finder_merge
  import tpc_pkg::*;
  import finder_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [9:0]            peak_threshold,
  input  logic                  pace_output,      // finishing steps wait for output room

  input  logic                  token_valid,
  input  token_t                token,
  input  logic [29:0]           token_key,        // qmax, lo and hi
  input  logic                  token_key_valid,
  input  logic [29:0]           token_key_next,   // token key after a pop, or with no token
  output logic                  token_pop,
  input  token_entry_sums_t     token_sums,       // of the token at the head in the cycle before
  input  logic                  peak_valid,
  input  logic                  peak,
  output logic                  peak_pop,

  output logic                  sums_valid,
  input  logic                  sums_ready,
  output logic [1:0]            sums_kind,
  output logic [SUMS_WIDTH-1:0] sums_data,
  output logic                  hist_valid,
  output logic [8:0]            hist_channel,
  output logic [18:0]           hist_charge,
  output logic [31:0]           clusters_out,
  output logic [31:0]           clusters_dropped,
  output logic [31:0]           noise_clusters
);

  localparam int OUTPUT_DEPTH = 16;
  localparam int END_WIDTH = $bits(event_end_t);
  localparam int EVENT_WIDTH = 24;
  localparam int FLAGS_WIDTH = 16;

  // STORED LIST
  logic    list_push;
  stored_t list_push_data;
  logic [9:0] list_write;              // entries written, also the address of their body
  logic    list_valid;
  stored_head_t list_head;
  stored_t stored;                      // sums not valid here
  logic    list_pop;

  logic [29:0] stored_key;              // qmax_last, lo and hi of the head cluster, registered
  logic [29:0] stored_key_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) list_write <= '0;
    else if (list_push) list_write <= list_write + 10'd1;
  end

  finder_list #(.WIDTH($bits(stored_head_t)), .DEPTH(2 * CANDIDATES_PER_PAD), .KEY_WIDTH(30)) list (
    .clk(clk),
    .rst_n(rst_n),
    .push(list_push),
    .push_data(list_push_data.head),
    .write_ptr(list_write),
    .head_valid(list_valid),
    .head_data(list_head),
    .head_key(stored_key),
    .key_next(stored_key_next),
    .pop(list_pop)
  );

  assign stored = '{body: '0, head: list_head};

  // The sums of the head are read beside the list every cycle, so those of a
  // popped cluster arrive with the step's action register. A push reaches the
  // head's address only when the list is empty, so no read of a word in use
  // can collide with a write. The pad moments are written a cycle after the
  // rest, into their own memory, and the list hides an entry that went
  // straight to its head for that cycle, so no read meets their write either.
  // The peak charge goes with the moments, so that the two memories fill
  // three and two block RAMs (108 and 72 bits).
  typedef struct packed {
    logic [5:0]  row;
    logic [18:0] q;
    logic [28:0] t1;
    logic [38:0] t2;
    logic [8:0]  peak_channel;
    logic [5:0]  saturated;
  } body_sums_t;

  typedef struct packed {
    logic [26:0] p1;
    logic [34:0] p2;
    logic [9:0]  qpeak;
  } body_moments_t;

  logic [8:0]    body_read;
  logic [8:0]    moments_write;         // the list's write address a cycle late
  logic          moments_push;
  body_sums_t    sums_write_data, sums_read_data;
  body_moments_t moments_write_data, moments_read_data;
  stored_body_t  body;

  assign sums_write_data = '{row: list_push_data.body.row, q: list_push_data.body.q,
                             t1: list_push_data.body.t1, t2: list_push_data.body.t2,
                             peak_channel: list_push_data.body.peak_channel,
                             saturated: list_push_data.body.saturated};

  ram_sdp #(.WIDTH($bits(body_sums_t)), .DEPTH(2 * CANDIDATES_PER_PAD), .COLLISION_FREE(1)) list_body (
    .wclk(clk), .wen(list_push), .waddr(list_write[8:0]), .wdata(sums_write_data),
    .rclk(clk), .ren(1'b1), .raddr(body_read), .rdata(sums_read_data)
  );

  ram_sdp #(.WIDTH($bits(body_moments_t)), .DEPTH(2 * CANDIDATES_PER_PAD), .COLLISION_FREE(1)) list_moments (
    .wclk(clk), .wen(moments_push), .waddr(moments_write), .wdata(moments_write_data),
    .rclk(clk), .ren(1'b1), .raddr(body_read), .rdata(moments_read_data)
  );

  always_comb begin
    body.row = sums_read_data.row;
    body.q = sums_read_data.q;
    body.t1 = sums_read_data.t1;
    body.t2 = sums_read_data.t2;
    body.p1 = moments_read_data.p1;
    body.p2 = moments_read_data.p2;
    body.qpeak = moments_read_data.qpeak;
    body.peak_channel = sums_read_data.peak_channel;
    body.saturated = sums_read_data.saturated;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moments_write <= '0;
      body_read <= '0;
    end else begin
      moments_write <= list_write[8:0];
      if (list_pop) body_read <= body_read + 9'd1;
    end
  end

  // KEY COMPARES
  // The walk compares are made a cycle ahead against the next keys of both
  // heads, and the heads' moves pick one result in the next cycle (a head
  // moves when it is popped or not yet shown). So no carry chain sits between
  // the pops and the keys they select, and the stored list's block-RAM word
  // reaches only a carry chain and a register. Each compare is the borrow of
  // one subtraction, which keeps it on the carry chain, and the two
  // later-than results are inverted where they are read.
  typedef struct packed {
    logic ends_before;                 // stored hi below token lo
    logic starts_after;                // token hi below stored lo
    logic ends_after;                  // token hi below stored hi
    logic higher;                      // stored qmax_last below token qmax
  } compares_t;

  compares_t  compares;                // of the current keys while both heads are shown
  compares_t  compares_held;
  compares_t  compares_token;          // the stored head with the next token key
  compares_t  compares_stored;         // the next stored key with the token head
  compares_t  compares_both;
  logic [1:0] moved;                   // stored and token head moved in the last cycle

  function automatic compares_t key_compare(input logic [29:0] stored_next, input logic [29:0] token_next);
    return '{ends_before: below(stored_next[9:0], token_next[19:10]),
             starts_after: below(token_next[9:0], stored_next[19:10]),
             ends_after: below(token_next[9:0], stored_next[9:0]),
             higher: below(stored_next[29:20], token_next[29:20])};
  endfunction

  always_ff @(posedge clk) begin
    moved <= {list_pop || !list_valid, token_pop || !token_key_valid};
    compares_held <= compares;
    compares_token <= key_compare(stored_key, token_key_next);
    compares_stored <= key_compare(stored_key_next, token_key);
    compares_both <= key_compare(stored_key_next, token_key_next);
  end

  always_comb begin
    case (moved)
      2'b00: compares = compares_held;
      2'b01: compares = compares_token;
      2'b10: compares = compares_stored;
      default: compares = compares_both;
    endcase
  end

  // WALK STATE
  logic [8:0] remaining;               // stored clusters of the previous pad left
  logic       have_stored;             // remaining is not zero
  logic [8:0] current_count;           // entries made on this pad
  logic [5:0] row;
  logic [7:0] pad;
  logic [15:0] pad_square;
  logic [8:0] channel;
  logic       placed;                  // candidate has its entry
  logic       s_overlapped;            // head stored cluster overlapped the last candidate
  logic       s_cancelled;
  logic       s_continued;
  logic       s_time_cap;
  logic       s_pad_cap;
  logic [10:0] flush_added_total;      // unvisited clusters handed to the flush
  logic [10:0] flush_done_total;       // and finished beside the walk
  logic        flush_open;             // the two totals differ
  logic [10:0] flush_added_pad;
  logic [10:0] flush_done_next;        // flush_done_total + 1, registered
  // Packed, so synthesis keeps the two places in flip-flops
  logic [1:0][1:0]  marker_kind;       // event markers held until the flush reaches them
  logic [1:0][47:0] marker_data;
  logic [1:0][10:0] marker_position;   // flush count at which each marker leaves
  logic [1:0]  marker_write;
  logic [1:0]  marker_read;
  logic [1:0]  marker_at;              // each place's position equals flush_done_total
  logic        marker_held;            // marker_write != marker_read, registered
  logic        marker_full;
  logic [4:0] output_total;
  logic       output_room;             // a step may finish a cluster
  logic       finish_allowed;
  logic       marker_room;             // output_total is 14 or less, registered
  logic [9:0] list_total;              // entries placed and not yet popped
  logic [9:0] list_total_up;
  logic [9:0] list_total_down;
  logic       list_room;               // a whole pad more still fits the list

  candidate_t candidate;
  pad_info_t  pad_info;
  logic is_candidate;
  logic ends_before;
  logic overlap;
  logic adjacent;
  logic flushing;
  logic flush_step;
  logic stored_usable;
  logic case_finish_early;             // head ends before the candidate, or no candidate is left
  logic case_no_overlap;               // candidate has seen all its overlaps
  logic case_overlap;
  logic pad_step;
  logic gap_step;                      // hand-over of a full list ahead of a pad after a gap
  logic gap_held;                      // a pad after a gap met a full list and no backlog
  logic event_step;
  logic marker_emit;
  logic [10:0] flush_after_event;
  logic       marker_due;
  logic marker_step;

  assign candidate = token.data;
  assign pad_info = token.data[$bits(pad_info_t)-1:0];
  assign is_candidate = token_valid && token.kind == TOKEN_CANDIDATE;
  assign ends_before = compares.ends_before;
  assign overlap = !compares.starts_after;
  assign adjacent = pad_info.adjacent;

  // Clusters that no candidate can reach any more are finished one per cycle
  // beside the walk, so a pad gap or a pad's tail costs no walk steps. They
  // sit at the head of the list, ahead of the clusters the walk compares.
  assign marker_full = marker_write == {~marker_read[1], marker_read[0]};
  assign marker_due = marker_held && marker_at[marker_read[0]];
  assign marker_emit = marker_due && marker_room;
  assign flushing = flush_open || marker_held;
  assign finish_allowed = output_room || !pace_output;
  assign flush_step = flush_open && list_valid && !marker_due && finish_allowed;
  assign stored_usable = !flushing && have_stored && list_valid && finish_allowed;

  assign case_finish_early = token_valid && stored_usable
                          && (is_candidate ? ends_before : s_overlapped);
  assign case_no_overlap = is_candidate && peak_valid
                        && (!have_stored || (stored_usable && !ends_before && !overlap));
  assign case_overlap = is_candidate && peak_valid && stored_usable && !ends_before && overlap;
  assign pad_step = token_valid && token.kind == TOKEN_PAD && !s_overlapped
                 && (list_room || (adjacent && current_count != 9'd0));

  // A pad after a gap or a row change that finds the list too full for its
  // candidates hands the stored and current entries to the flush first, on a
  // step that does not take the pad, because only the flush can free their
  // places. The step waits for the flush backlog to drain, so it comes only
  // where the room check would otherwise hold the pad for good. Nothing moves
  // while the pad is held there, so the step is taken a cycle later from a
  // register, which keeps the token decode out of the flush totals' enables.
  assign gap_step = gap_held && !flush_open;

  // An event marker turns everything left into flush and waits behind it, so
  // the next fragment's candidates can go ahead.
  assign event_step = token_valid && (token.kind == TOKEN_EVENT_START || token.kind == TOKEN_EVENT_END)
                   && !s_overlapped && !marker_full;
  assign flush_after_event = flush_added_total + 11'(remaining) + 11'(current_count);
  assign list_total_up = list_total + 10'd1;
  assign list_total_down = list_total - 10'd1;

  // The compares of a new flush total with flush_done_total and
  // flush_done_next are made without its adders. An event step, a gap step
  // and a pad step after a gap hand the flush backlog, the unvisited tail and
  // the current pad's entries to the flush, and an adjacent pad step the
  // first two. None of them is negative and their sum stays far below 2,048,
  // so the sum is zero only when all its terms are. The compare with
  // flush_done_next is read only in a flush step, which needs a backlog, so
  // the sum is one only when the backlog is one and the other terms are zero.
  logic flush_ahead_none;              // flush_after_event equals flush_done_total
  logic flush_ahead_one;               // and flush_done_next
  logic pad_ahead_none;                // flush_added_pad equals flush_done_total
  logic pad_ahead_one;                 // and flush_done_next
  logic backlog_one;

  assign backlog_one = flush_added_total == flush_done_next;
  assign pad_ahead_none = !flush_open && !have_stored;
  assign pad_ahead_one = backlog_one && !have_stored;
  assign flush_ahead_none = !flush_open && !have_stored && current_count == 9'd0;
  assign flush_ahead_one = backlog_one && !have_stored && current_count == 9'd0;
  assign flush_added_pad = flush_added_total + 11'(remaining);
  assign marker_step = pad_step || event_step;

  // PLACEMENT
  logic        cancel;
  logic        target;
  logic        pad_break;
  logic        time_break;
  logic [9:0]  time_span_late;
  logic [9:0]  time_span_early;
  logic [19:0] q_last_scaled;
  logic        pad_split;
  logic        continue_target;
  logic        finish_now;

  assign cancel = s_cancelled || compares.higher;
  assign target = !placed && !s_continued;
  // A stored cluster keeps its caps, so it starts 1 to 8 pads behind the
  // walk, and the pad cap is broken exactly when its first pad and the walk's
  // pad agree in the low three bits. An overlapping candidate of at most 64
  // samples reaches at most 127 bins past the box, and both time differences
  // are never negative for such a pair, so each time cap test is the single
  // bit of its difference at the cap.
  assign time_span_late = candidate.hi - stored.head.tmin;
  assign time_span_early = stored.head.tmax - candidate.lo;
  assign pad_break = stored.head.first_pad[2:0] == pad[2:0];
  assign time_break = time_span_late[6] || time_span_early[6];
  assign q_last_scaled = {stored.head.q_last, 4'b0};
  assign pad_split = peak && stored.head.pad_low && q_last_scaled < candidate.fq;
  assign continue_target = target && !pad_break && !time_break && !pad_split;
  assign finish_now = !compares.ends_after;

  // ACTION REGISTER
  action_t a;                          // walk step, seen by the merge decision
  action_t b;                          // the same step a cycle later, applied to the entries
  logic    b_merge_fits;
  logic    b_merge_now;                // a peakless head merges into an open entry
  logic    b_peak_fresh;               // head qpeak at or above the candidate's
  logic    b_peak_above_fresh;         // and above it
  logic    absorb;
  logic    b_absorb;                   // the entry update adds the head cluster
  logic [18:0] addend_q;               // its sums, zero otherwise
  logic [28:0] addend_t1;
  logic [38:0] addend_t2;
  logic [5:0]  addend_saturated;
  logic        addend_time_cap;

  logic candidate_done;
  logic finish_step;

  assign candidate_done = case_no_overlap || (case_overlap && !finish_now);
  assign finish_step = case_finish_early || (case_overlap && finish_now);
  assign list_pop = finish_step || flush_step;
  assign token_pop = candidate_done || marker_step;

  assign peak_pop = candidate_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a <= '0;
    end else begin
      a.valid <= finish_step || flush_step || candidate_done || marker_step || marker_emit;
      a.place <= (case_overlap && !placed && (!s_continued || !finish_now))
              || (case_no_overlap && !placed);
      a.finish <= finish_step || flush_step;
      a.merge_pending <= case_finish_early && s_overlapped;
      a.merge_current <= case_overlap && finish_now;
      a.release_now <= case_overlap && s_overlapped;
      a.release_next <= (case_finish_early && s_overlapped) || case_no_overlap;
      a.current_to_pending <= candidate_done;
      a.marker <= marker_emit;
      a.extend <= case_overlap && continue_target;
      a.continued <= s_continued;
      a.peaked <= stored.head.peaked
               || (stored.head.peak_test && !(case_overlap ? cancel : s_cancelled));
      a.cancel <= cancel;
      a.marker_kind <= marker_kind[marker_read[0]];
      a.marker_data <= marker_data[marker_read[0]];
      a.stored <= stored;
      a.stored.head.time_cap <= stored.head.time_cap || s_time_cap
                        || (case_overlap && target && time_break);
      a.stored.head.pad_cap <= stored.head.pad_cap || s_pad_cap
                       || (case_overlap && target && pad_break);
      a.candidate <= candidate;
      a.peak <= peak;
      a.row <= row;
      a.pad <= pad;
      a.channel <= channel;
      a.fits_pads <= !pad_break;
      a.fits_time <= !time_break;
      a.tmin_bound <= 11'(stored.head.tmin) + 11'(CLUSTER_MAX_TIME);
      a.tmax_bound <= 12'(stored.head.tmax) - 12'(CLUSTER_MAX_TIME - 1);
    end
  end

  // WALK UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      have_stored <= 1'b0;
      current_count <= '0;
      flush_added_total <= '0;
      flush_done_total <= '0;
      flush_done_next <= 11'd1;
      flush_open <= 1'b0;
      marker_write <= '0;
      marker_read <= '0;
      marker_held <= 1'b0;
      marker_at <= '0;
      list_total <= '0;
      list_room <= 1'b1;
      gap_held <= 1'b0;
      placed <= 1'b0;
      s_overlapped <= 1'b0;
      s_cancelled <= 1'b0;
      s_continued <= 1'b0;
      s_time_cap <= 1'b0;
      s_pad_cap <= 1'b0;
    end else begin
      if (finish_step || flush_step) begin
        s_overlapped <= 1'b0;
        s_cancelled <= 1'b0;
        s_continued <= 1'b0;
        s_time_cap <= 1'b0;
        s_pad_cap <= 1'b0;
      end else if (case_overlap) begin
        s_overlapped <= 1'b1;
        s_cancelled <= cancel;
        s_continued <= s_continued || continue_target;
        if (target && time_break) s_time_cap <= 1'b1;
        if (target && pad_break) s_pad_cap <= 1'b1;
      end

      if (candidate_done) begin
        current_count <= current_count + 9'd1;
        placed <= 1'b0;
      end else if (case_overlap && target) begin
        placed <= 1'b1;
      end

      // The unvisited tail of the previous pad, and this pad's clusters at a
      // pad gap or an event boundary, join the flush.
      if (finish_step) begin
        remaining <= remaining - 9'd1;
        have_stored <= remaining != 9'd1;
      end
      // The sums and their compares are formed from flip-flops, and the step
      // only selects one
      if (pad_step && adjacent) flush_added_total <= flush_added_pad;
      else if (marker_step || gap_step) flush_added_total <= flush_after_event;
      if (flush_step) begin
        flush_done_total <= flush_done_next;
        flush_done_next <= flush_done_next + 11'd1;
      end

      if (pad_step && adjacent) flush_open <= flush_step ? !pad_ahead_one : !pad_ahead_none;
      else if (marker_step || gap_step) flush_open <= flush_step ? !flush_ahead_one : !flush_ahead_none;
      else if (flush_step) flush_open <= !backlog_one;
      if (pad_step) begin
        remaining <= adjacent ? current_count : 9'd0;
        have_stored <= adjacent && current_count != 9'd0;
        current_count <= '0;
        row <= pad_info.row;
        pad <= pad_info.pad;
        pad_square <= pad_info.pad_square;
        channel <= pad_info.channel;
      end
      if (event_step || gap_step) begin
        remaining <= '0;
        have_stored <= 1'b0;
        current_count <= '0;
      end
      gap_held <= token_valid && token.kind == TOKEN_PAD && !s_overlapped && !adjacent
               && !list_room && !flush_open;

      // A held event marker stops the flush, while pads without stored
      // clusters keep placing entries. A pad is started only while the list
      // can take all of its candidates, so the list never overruns its head.
      // An adjacent pad with stored clusters is started regardless, because
      // its candidates place nothing until the flush has drained, and the
      // unvisited tail it hands to the flush would otherwise block it. Any
      // other pad that finds the list full waits behind a gap step.
      case ({candidate_done, list_pop})
        2'b10: begin
          list_total <= list_total_up;
          list_room <= list_total <= 10'(CANDIDATES_PER_PAD - 1);
        end
        2'b01: begin
          list_total <= list_total_down;
          list_room <= list_total <= 10'(CANDIDATES_PER_PAD + 1);
        end
        default: list_room <= list_total <= 10'(CANDIDATES_PER_PAD);
      endcase

      // HELD MARKERS
      if (marker_emit) marker_read <= marker_read + 2'd1;
      if (event_step) marker_write <= marker_write + 2'd1;
      marker_held <= event_step || (marker_emit ? marker_full : marker_held);

      // Whether a place has come due is kept as a flag, so the flush step sees
      // no compare. A new marker is due when nothing is left to flush before
      // it, or only the one cluster that this cycle's flush step finishes.
      for (int place = 0; place < 2; place++) begin
        if (event_step && marker_write[0] == 1'(place))
          marker_at[place] <= flush_step ? flush_ahead_one : flush_ahead_none;
        else if (flush_step)
          marker_at[place] <= marker_position[place] == flush_done_next;
      end
    end
  end

  // The markers stay in their places and the emit only moves the read index,
  // so it reaches none of the wide enables.
  always_ff @(posedge clk) begin
    if (event_step) begin
      marker_kind[marker_write[0]] <= token.kind;
      marker_data[marker_write[0]] <= token.data[47:0];
      marker_position[marker_write[0]] <= flush_after_event;
    end
  end

  // MERGE DECISION
  // The time box of the open entries is tracked a cycle ahead of their sums,
  // so the cap test of a peakless merge does not steer the wide registers.
  logic [9:0]  current_tmin, current_tmax;
  logic [9:0]  pending_tmin, pending_tmax;
  logic [9:0]  base_tmin, base_tmax;
  logic [9:0]  placed_tmin, placed_tmax;
  logic [9:0]  merged_tmin, merged_tmax;
  logic [9:0]  current_tmin_after, current_tmax_after;
  logic [1:0]  fits_time_after;         // pending and current box with the head keep 64 bins
  logic        decide_fits;
  logic        decide_peakless;
  logic [9:0]  b_tmin, b_tmax;

  // The fit and peak compares are made against each base entry, and the base
  // select then picks a result, so no compare waits for the select.
  function automatic logic base_pick(input logic merge_pending, input logic place,
                                     input logic pending_result, input logic fresh_result,
                                     input logic current_result);
    return merge_pending ? pending_result : place ? fresh_result : current_result;
  endfunction

  function automatic logic box_fits(input logic [9:0] tmin, input logic [9:0] tmax,
                                    input logic [10:0] tmin_bound, input logic [11:0] tmax_bound);
    return 11'(tmax) < tmin_bound && $signed({2'b0, tmin}) >= $signed(tmax_bound);
  endfunction

  always_comb begin
    base_tmin = a.merge_pending ? pending_tmin : a.place ? a.candidate.lo : current_tmin;
    base_tmax = a.merge_pending ? pending_tmax : a.place ? a.candidate.hi : current_tmax;
    merged_tmin = a.stored.head.tmin < base_tmin ? a.stored.head.tmin : base_tmin;
    merged_tmax = a.stored.head.tmax > base_tmax ? a.stored.head.tmax : base_tmax;
    placed_tmin = a.extend ? merged_tmin : a.candidate.lo;
    placed_tmax = a.extend ? merged_tmax : a.candidate.hi;

    // Both boxes are within the caps, so only the cross terms can break them.
    // A merge into a fresh entry overlaps the candidate, so its fit is the
    // walk's own time test.
    fits_time_after = {box_fits(current_tmin, current_tmax, a.tmin_bound, a.tmax_bound),
                       box_fits(pending_tmin, pending_tmax, a.tmin_bound, a.tmax_bound)};
    decide_fits = a.fits_pads && base_pick(a.merge_pending, a.place, fits_time_after[0], a.fits_time,
                                           fits_time_after[1]);
    decide_peakless = a.valid && a.finish && !a.continued && !a.extend && !a.peaked;

    current_tmin_after = a.place ? placed_tmin : current_tmin;
    current_tmax_after = a.place ? placed_tmax : current_tmax;
    if (decide_peakless && a.merge_current && decide_fits) begin
      current_tmin_after = merged_tmin;
      current_tmax_after = merged_tmax;
    end
  end

  // The entry update takes its time box from here as well
  always_ff @(posedge clk) begin
    b_tmin <= absorb ? merged_tmin : base_tmin;
    b_tmax <= absorb ? merged_tmax : base_tmax;
    if (a.valid && (a.place || a.merge_current)) begin
      current_tmin <= current_tmin_after;
      current_tmax <= current_tmax_after;
    end
    if (a.valid && a.current_to_pending) begin
      pending_tmin <= current_tmin_after;
      pending_tmax <= current_tmax_after;
    end else if (decide_peakless && a.merge_pending && decide_fits) begin
      pending_tmin <= merged_tmin;
      pending_tmax <= merged_tmax;
    end
  end

  // APPLY REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b <= '0;
    end else begin
      b <= a;
      b.stored.body <= body;
      b.candidate.t1 <= token_sums.t1;
      b.candidate.t2 <= token_sums.t2;
      b.candidate.saturated <= token_sums.saturated;
      b.candidate.time_cap <= token_sums.time_cap;
    end
  end

  // The addend is cleared through the flip-flops' reset input instead of a
  // gate per adder bit, so the reset must come from flip-flops. A merge into
  // an open entry loads it even when it does not fit, and the fit then gates
  // the entry's write.
  assign absorb = (a.place && a.extend)
               || (decide_peakless && (a.merge_pending
                                       || (a.merge_current && (!a.place || (a.fits_pads && a.fits_time)))));

  always_ff @(posedge clk) begin
    if (!absorb) begin
      {addend_q, addend_t1, addend_t2, addend_saturated, addend_time_cap} <= '0;
    end else begin
      addend_q <= body.q;
      addend_t1 <= body.t1;
      addend_t2 <= body.t2;
      addend_saturated <= body.saturated;
      addend_time_cap <= a.stored.head.time_cap;
    end
  end

  // The pad moments are formed here from the charge, so the candidate queue
  // and the walk carry only q. The multipliers take their operands beside the
  // action register and give their products beside the apply register.
  logic [23:0] b_p1;
  logic [31:0] b_p2;

  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(8)) pad_moment (
    .clk(clk), .input_enable(1'b1), .output_enable(1'b1),
    .a(candidate.q), .b(pad), .product(b_p1)
  );

  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(16)) pad_square_moment (
    .clk(clk), .input_enable(1'b1), .output_enable(1'b1),
    .a(candidate.q), .b(pad_square), .product(b_p2)
  );

  always_ff @(posedge clk) begin
    b_merge_fits <= decide_fits;
    b_merge_now <= decide_peakless && (a.merge_current || a.merge_pending) && decide_fits;
    b_peak_fresh <= !below(body.qpeak, a.candidate.qmax);
    b_peak_above_fresh <= below(a.candidate.qmax, body.qpeak);
    b_absorb <= absorb;
  end

  // ENTRY ARITHMETIC
  stored_t current, pending;
  logic    pending_valid;
  logic    pending_release;
  stored_t fresh;
  stored_t direct;                     // the candidate's entry without the head cluster
  stored_t base;
  stored_t entry;                      // loaded by whichever of current and pending is written
  logic    outputs_cluster;
  logic    peakless;
  logic    left_over;                  // peakless and merged nowhere
  logic    b_above;                    // the head cluster's qpeak exceeds the threshold
  logic    withdraw;
  logic    is_noise;
  logic    merge_current_now;
  logic    merge_pending_now;
  logic    take_peak;
  logic    write_now;
  logic    write_direct;
  logic [1:0] head_first_pad;          // head first_pad below that of pending and current
  logic [1:0] head_peak_above;         // head qpeak above current and pending
  logic    take_first_pad;

  function automatic logic [5:0] saturated_add(input logic [5:0] x, input logic [6:0] y);
    logic [7:0] total;
    total = 8'(x) + 8'(y);
    return total > 8'd63 ? 6'd63 : total[5:0];
  endfunction

  always_comb begin
    fresh = '0;
    fresh.body.q = 19'(b.candidate.q);
    fresh.body.t1 = 29'(b.candidate.t1);
    fresh.body.t2 = 39'(b.candidate.t2);
    fresh.body.row = b.row;
    fresh.head.first_pad = b.pad;
    fresh.head.tmin = b.candidate.lo;
    fresh.head.tmax = b.candidate.hi;
    fresh.body.qpeak = b.candidate.qmax;
    fresh.body.peak_channel = b.channel;
    fresh.body.saturated = saturated_add(6'd0, b.candidate.saturated);
    fresh.head.time_cap = b.candidate.time_cap;
    fresh.head.lo = b.candidate.lo;
    fresh.head.hi = b.candidate.hi;
    fresh.head.q_last = b.candidate.q;
    fresh.head.qmax_last = b.candidate.qmax;
    fresh.head.fq_max_pad = b.candidate.fq;
    fresh.head.peak_test = b.peak;
  end

  // Continuation, both merges and the hand-over to the pending entry all
  // produce the same value, so current and pending load it under their own
  // enables with no select in front. The steps that write one or the other
  // never place a candidate and merge into the pending entry at once.
  assign merge_current_now = peakless && b.merge_current && b_merge_fits;
  assign merge_pending_now = peakless && b.merge_pending && b_merge_fits;

  always_comb begin
    direct = b.place ? fresh : current;
    // The candidate stays in the action register for every step it takes, so
    // its own fields need no copy in the current entry.
    direct.body.row = fresh.body.row;
    direct.head.q_last = fresh.head.q_last;
    direct.head.qmax_last = fresh.head.qmax_last;
    direct.head.peak_test = fresh.head.peak_test;
    direct.head.lo = fresh.head.lo;
    direct.head.hi = fresh.head.hi;
    base = b.merge_pending ? pending : direct;

    head_peak_above = {below(current.body.qpeak, b.stored.body.qpeak),
                       below(pending.body.qpeak, b.stored.body.qpeak)};

    head_first_pad = {b.stored.head.first_pad < current.head.first_pad,
                      b.stored.head.first_pad < pending.head.first_pad};

    entry = base;
    entry.body.q = base.body.q + addend_q;
    entry.body.t1 = base.body.t1 + addend_t1;
    entry.body.t2 = base.body.t2 + addend_t2;
    // A stored cluster starts on an earlier pad than the candidate's
    take_first_pad = b_absorb && base_pick(b.merge_pending, b.place, head_first_pad[0], 1'b1, head_first_pad[1]);
    if (take_first_pad) entry.head.first_pad = b.stored.head.first_pad;
    entry.head.tmin = b_tmin;
    entry.head.tmax = b_tmax;
    entry.body.saturated = saturated_add(base.body.saturated, 7'(addend_saturated));
    entry.head.time_cap = base.head.time_cap || addend_time_cap;

    // A continuation keeps the head's peak on a tie, a merge keeps the entry's.
    // A continuation always places the candidate, so its base is the fresh entry.
    take_peak = (b.extend && b_peak_fresh)
             || (b_merge_now && base_pick(b.merge_pending, b.place, head_peak_above[0], b_peak_above_fresh,
                                          head_peak_above[1]));
    if (take_peak) begin
      entry.body.qpeak = b.stored.body.qpeak;
      entry.body.peak_channel = b.stored.body.peak_channel;
    end

    if (b.extend) begin
      entry.head.merged = b.stored.head.merged;
      entry.head.pad_cap = b.stored.head.pad_cap;
      entry.head.fq_max_pad = b.stored.head.fq_max_pad > b.candidate.fq ? b.stored.head.fq_max_pad : b.candidate.fq;
      entry.head.peaked = b.peaked;
    end else if (merge_current_now || merge_pending_now) begin
      entry.head.merged = 1'b1;
      entry.head.pad_cap = base.head.pad_cap || b.stored.head.pad_cap;
    end
  end

  // FINISHING
  // A left-over cluster with a sample above the threshold is output as a
  // peakless record, so only clusters below it are noise.
  always_ff @(posedge clk) begin
    b_above <= body.qpeak > peak_threshold;
  end

  assign peakless = b.valid && b.finish && !b.continued && !b.extend && !b.peaked;
  assign left_over = peakless && (!(b.merge_current || b.merge_pending) || !b_merge_fits);
  assign outputs_cluster = (b.valid && b.finish && !b.continued && !b.extend && b.peaked) || (left_over && b_above);
  assign is_noise = left_over && !b_above;
  // An entry that no merge can reach any more is written at once when the
  // pending entry is not being written in the same cycle. Such a candidate
  // saw no overlap in its last step, so its entry needs no adder here.
  assign write_now = pending_valid && (pending_release || (b.valid && b.release_now));
  assign write_direct = b.valid && b.current_to_pending && b.release_next && !write_now;
  assign list_push = write_now || write_direct;

  // The pending entry is written when the next candidate first meets the head
  // cluster, and that is the last step in which a cancel of the head can
  // still withdraw the peak its continuation took from it provisionally.
  assign withdraw = b.valid && b.release_now && b.cancel && b.continued && !b.extend && !b.stored.head.peaked;

  always_comb begin
    list_push_data = write_now ? pending : direct;
    if (write_now && withdraw) list_push_data.head.peaked = 1'b0;
    list_push_data.head.pad_low = {list_push_data.head.q_last, 4'b0} < list_push_data.head.fq_max_pad;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_release <= 1'b0;
    end else if (b.valid && b.current_to_pending && !write_direct) begin
      pending_valid <= 1'b1;
      pending_release <= b.release_next;
    end else if (write_now) begin
      pending_valid <= 1'b0;
      pending_release <= 1'b0;
    end else if (b.valid && b.release_next && pending_valid) begin
      pending_release <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((b.valid && b.current_to_pending) || merge_pending_now) pending <= entry;
    if ((b.valid && b.place) || merge_current_now) current <= entry;
  end

  // MOMENT STAGE
  // The pad moments leave their multipliers into flip-flops, so they are
  // summed a cycle after the rest of the entry. They decide nothing, and
  // their current and pending values follow the same writes a cycle later.
  logic        c_place;
  logic        c_merge_pending;
  logic        c_write_current;
  logic        c_write_pending;
  logic        c_write_now;
  logic [23:0] c_p1;
  logic [31:0] c_p2;
  logic [9:0]  c_qpeak;
  logic [26:0] c_addend_p1;
  logic [34:0] c_addend_p2;
  logic [26:0] current_p1, pending_p1, direct_p1, base_p1, entry_p1;
  logic [34:0] current_p2, pending_p2, direct_p2, base_p2, entry_p2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) moments_push <= 1'b0;
    else moments_push <= list_push;
  end

  always_ff @(posedge clk) begin
    c_place <= b.place;
    c_merge_pending <= b.merge_pending;
    c_write_current <= (b.valid && b.place) || merge_current_now;
    c_write_pending <= (b.valid && b.current_to_pending) || merge_pending_now;
    c_write_now <= write_now;
    c_p1 <= b_p1;
    c_p2 <= b_p2;
    c_qpeak <= list_push_data.body.qpeak;
  end

  // Cleared through the reset input, as the other addends
  always_ff @(posedge clk) begin
    if (!b_absorb) begin
      c_addend_p1 <= '0;
      c_addend_p2 <= '0;
    end else begin
      c_addend_p1 <= b.stored.body.p1;
      c_addend_p2 <= b.stored.body.p2;
    end
  end

  always_comb begin
    direct_p1 = c_place ? 27'(c_p1) : current_p1;
    direct_p2 = c_place ? 35'(c_p2) : current_p2;
    base_p1 = c_merge_pending ? pending_p1 : direct_p1;
    base_p2 = c_merge_pending ? pending_p2 : direct_p2;
    entry_p1 = base_p1 + c_addend_p1;
    entry_p2 = base_p2 + c_addend_p2;
    moments_write_data.p1 = c_write_now ? pending_p1 : direct_p1;
    moments_write_data.p2 = c_write_now ? pending_p2 : direct_p2;
    moments_write_data.qpeak = c_qpeak;
  end

  always_ff @(posedge clk) begin
    if (c_write_pending) begin
      pending_p1 <= entry_p1;
      pending_p2 <= entry_p2;
    end
    if (c_write_current) begin
      current_p1 <= entry_p1;
      current_p2 <= entry_p2;
    end
  end

  // OUTPUT QUEUE
  logic                  queue_write;
  logic [SUMS_WIDTH+1:0] queue_data;
  logic                  queue_valid;
  logic                  queue_ready;
  logic [SUMS_WIDTH+1:0] queue_head;
  logic                  head_valid;
  cluster_sums_t         cluster;
  event_end_t            event_end;
  end_info_t             end_info;
  logic                  fits_queue;
  logic [31:0]           lost_charge;
  logic [31:0]           dropped_before;       // clusters_dropped at the last event marker
  logic                  dropped;
  logic [31:0]           lost_addend;
  logic [32:0]           lost_sum;
  logic [31:0]           lost_saturated;

  sync_fifo #(.WIDTH(SUMS_WIDTH + 2), .DEPTH(OUTPUT_DEPTH)) output_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(queue_write),
    .in_ready(),
    .in_data(queue_data),
    .out_valid(queue_valid),
    .out_ready(queue_ready),
    .out_data(queue_head),
    .fill()
  );

  // Clusters take the first 16 places, event markers may take the 17th.
  // An event marker leaves the walk only while two more clusters, the actions
  // still in flight, would leave its place free. That test is registered from
  // the next count, so the emit reads no count.
  logic [4:0] output_total_next;

  assign fits_queue = output_total < 5'(OUTPUT_DEPTH);
  assign output_total_next = output_total + 5'(queue_write) - 5'(sums_valid && sums_ready);

  // A step is paced from the count of the cycle before, so three more steps
  // may be on their way to the queue when it is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_total <= '0;
      output_room <= 1'b1;
      marker_room <= 1'b1;
    end else begin
      output_total <= output_total_next;
      output_room <= output_total <= 5'(OUTPUT_DEPTH - 4);
      marker_room <= below(10'(output_total_next), 10'(OUTPUT_DEPTH - 1));
    end
  end
  assign queue_ready = !head_valid || sums_ready;

  always_comb begin
    cluster.row = b.stored.body.row;
    cluster.first_pad = b.stored.head.first_pad;
    cluster.tmin = b.stored.head.tmin;
    cluster.q = b.stored.body.q;
    cluster.t1 = b.stored.body.t1;
    cluster.t2 = b.stored.body.t2;
    cluster.p1 = b.stored.body.p1;
    cluster.p2 = b.stored.body.p2;
    cluster.qpeak = b.peaked ? b.stored.body.qpeak : '0;
    cluster.peak_channel = b.stored.body.peak_channel;
    cluster.saturated = b.stored.body.saturated;
    cluster.merged = b.stored.head.merged;
    cluster.time_cap = b.stored.head.time_cap;
    cluster.pad_cap = b.stored.head.pad_cap;

    end_info = b.marker_data;
    event_end.flags = end_info.flags;
    event_end.flags[FLAG_OUTPUT_DROP] = end_info.flags[FLAG_OUTPUT_DROP]
                                     || (dropped && b.marker_kind == TOKEN_EVENT_END);
    event_end.drop_count = clusters_dropped - dropped_before;
    event_end.lost_charge = lost_saturated;

    // A marker leaves the cluster bits above its payload in the queue, and
    // the output register clears them.
    queue_write = 1'b0;
    queue_data = {SUMS_CLUSTER, SUMS_WIDTH'(cluster)};
    if (outputs_cluster && fits_queue) queue_write = 1'b1;
    if (b.valid && b.marker) begin
      queue_write = 1'b1;
      queue_data[SUMS_WIDTH+1:SUMS_WIDTH] = SUMS_EVENT_END;
      queue_data[END_WIDTH-1:0] = event_end;
      // The event number shares its low bits with the flags
      if (b.marker_kind == TOKEN_EVENT_START) begin
        queue_data[SUMS_WIDTH+1:SUMS_WIDTH] = SUMS_EVENT_START;
        queue_data[EVENT_WIDTH-1:FLAGS_WIDTH] = b.marker_data[EVENT_WIDTH-1:FLAGS_WIDTH];
      end
    end
  end

  // A marker never finishes a cluster in the same step, so the fragment's
  // overflow charge and a lost cluster's charge share one adder.
  assign lost_addend = b.marker ? end_info.overflow_charge : 32'(b.stored.body.q);
  assign lost_sum = {1'b0, lost_charge} + {1'b0, lost_addend};
  assign lost_saturated = lost_sum[32] ? '1 : lost_sum[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_charge <= '0;
      dropped_before <= '0;
      dropped <= 1'b0;
      clusters_out <= '0;
      clusters_dropped <= '0;
      noise_clusters <= '0;
      hist_valid <= 1'b0;
    end else begin
      hist_valid <= outputs_cluster;
      if (outputs_cluster && fits_queue) clusters_out <= clusters_out + 32'd1;
      if (outputs_cluster && !fits_queue) begin
        clusters_dropped <= clusters_dropped + 32'd1;
        dropped <= 1'b1;
      end
      if (is_noise) noise_clusters <= noise_clusters + 32'd1;
      if ((outputs_cluster && !fits_queue) || is_noise)
        lost_charge <= lost_saturated;
      if (b.valid && b.marker) begin
        lost_charge <= '0;
        dropped_before <= clusters_dropped;
        dropped <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    hist_channel <= b.stored.body.peak_channel;
    hist_charge <= b.stored.body.q;
  end

  // REGISTERED HEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) head_valid <= 1'b0;
    else if (queue_ready) head_valid <= queue_valid;
  end

  always_ff @(posedge clk) begin
    if (queue_ready && queue_valid) begin
      {sums_kind, sums_data} <= queue_head;
      if (queue_head[SUMS_WIDTH+1:SUMS_WIDTH] != SUMS_CLUSTER)
        sums_data[SUMS_WIDTH-1:END_WIDTH] <= '0;
      if (queue_head[SUMS_WIDTH+1:SUMS_WIDTH] == SUMS_EVENT_START)
        sums_data[END_WIDTH-1:EVENT_WIDTH] <= '0;
    end
  end

  assign sums_valid = head_valid;

endmodule
