// Queue and walk invariants of the cluster finder, bound into its submodules.
module finder_merge_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [8:0] remaining,
  input logic [8:0] current_count,
  input logic [9:0] list_total,
  input logic [10:0] flush_added_total,
  input logic [10:0] flush_done_total,
  input logic [10:0] flush_done_next,
  input logic [4:0] output_total,
  input logic       output_room,
  input logic       marker_room,
  input logic       queue_write,
  input logic       outputs_cluster,
  input logic       fits_queue,
  input finder_pkg::action_t b,
  input logic       pending_valid,
  input logic       write_now,
  input logic       token_pop,
  input logic       token_valid,
  input logic       peak_pop,
  input logic       peak_valid,
  input logic       sums_valid,
  input logic       sums_ready,
  input logic [1:0] sums_kind,
  input logic       have_stored,
  input logic       list_valid,
  input logic       is_candidate,
  input logic       finish_step,
  input logic       candidate_done,
  input logic       marker_step,
  input logic       flush_step,
  input logic [1:0] marker_write,
  input logic [1:0] marker_read,
  input logic       marker_held,
  input logic [1:0] marker_at,
  input logic [1:0][10:0] marker_position,
  input logic       flush_open,
  input finder_pkg::action_t a,
  input logic [9:0] base_tmin,
  input logic [9:0] base_tmax,
  input logic       decide_fits,
  input finder_pkg::stored_t base,
  input logic       b_absorb,
  input logic       merge_current_now,
  input logic       merge_pending_now,
  input logic       take_first_pad,
  input logic       take_peak,
  input logic [29:0] stored_key,
  input logic [29:0] token_key,
  input logic       token_key_valid,
  input logic       ends_before,
  input logic       overlap,
  input logic       finish_now,
  input logic       cancel,
  input logic       s_cancelled,
  input logic       stored_usable,
  input logic       case_overlap,
  input logic [7:0] pad,
  input finder_pkg::stored_t stored,
  input logic [9:0] time_span_late,
  input logic [9:0] time_span_early
);

  // LIST SIZES
  assert property (@(posedge clk) disable iff (!rst_n) remaining <= 9'd256);
  assert property (@(posedge clk) disable iff (!rst_n) current_count <= 9'd256);
  assert property (@(posedge clk) disable iff (!rst_n) list_total <= 10'd512);
  assert property (@(posedge clk) disable iff (!rst_n) have_stored == (remaining != 9'd0));
  assert property (@(posedge clk) disable iff (!rst_n) flush_open == (flush_added_total != flush_done_total));
  assert property (@(posedge clk) disable iff (!rst_n)
    32'(list_total) == 32'(remaining) + 32'(current_count) + 32'(11'(flush_added_total - flush_done_total)));

  // OUTPUT QUEUE
  assert property (@(posedge clk) disable iff (!rst_n) output_total <= 5'd17);
  assert property (@(posedge clk) disable iff (!rst_n) queue_write |-> output_total < 5'd17);
  assert property (@(posedge clk) disable iff (!rst_n)
    (queue_write && outputs_cluster) |-> fits_queue);
  assert property (@(posedge clk) disable iff (!rst_n)
    (sums_valid && !sums_ready) |=> (sums_valid && $stable(sums_kind)));

  // A step taken with output room reaches the apply register two cycles later
  // and must find a place in the queue there.
  logic [1:0] roomy_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) roomy_finish <= '0;
    else roomy_finish <= {roomy_finish[0], (finish_step || flush_step) && output_room};
  end

  assert property (@(posedge clk) disable iff (!rst_n) roomy_finish[1] |-> fits_queue);
  assert property (@(posedge clk) disable iff (!rst_n) output_room == $past(output_total <= 5'd12));
  assert property (@(posedge clk) disable iff (!rst_n) marker_room == (output_total <= 5'd14));

  // HELD MARKERS
  // The registered flags follow the places and the flush count. A place that
  // holds no marker is not checked, because its position is never cleared.
  assert property (@(posedge clk) disable iff (!rst_n) 2'(marker_write - marker_read) <= 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) marker_held == (marker_write != marker_read));
  assert property (@(posedge clk) disable iff (!rst_n) flush_done_next == flush_done_total + 11'd1);
  assert property (@(posedge clk) disable iff (!rst_n) marker_held
    |-> marker_at[marker_read[0]] == (marker_position[marker_read[0]] == flush_done_total));
  assert property (@(posedge clk) disable iff (!rst_n) 2'(marker_write - marker_read) == 2'd2
    |-> marker_at[~marker_read[0]] == (marker_position[~marker_read[0]] == flush_done_total));

  // PENDING ENTRY
  // A new pending entry may only replace one that is written in the same cycle.
  assert property (@(posedge clk) disable iff (!rst_n)
    (b.valid && b.current_to_pending && pending_valid) |-> write_now);

  // COMPARES AGAINST EACH BASE
  // The result picked by the base select equals the compare against the base.
  logic [10:0] peak_difference;

  assign peak_difference = {1'b0, b.stored.body.qpeak} - {1'b0, base.body.qpeak};

  // The fit is read only for a peakless merge, where a fresh base overlaps the
  // head cluster and the walk's time test gives the same answer.
  assert property (@(posedge clk) disable iff (!rst_n)
    (a.valid && a.finish && !a.continued && !a.extend && !a.peaked && (a.merge_current || a.merge_pending))
    |-> decide_fits == (a.fits_pads && 11'(base_tmax) < a.tmin_bound
                        && $signed({2'b0, base_tmin}) >= $signed(a.tmax_bound)));
  assert property (@(posedge clk) disable iff (!rst_n)
    take_first_pad == (b_absorb && b.stored.head.first_pad < base.head.first_pad));
  assert property (@(posedge clk) disable iff (!rst_n)
    take_peak == (!peak_difference[10] && (b.extend || ((merge_current_now || merge_pending_now)
                                                        && peak_difference[9:0] != 10'd0))));

  // KEY COMPARES
  // The registered compares equal those of the current keys whenever both
  // heads are shown, which every step that reads them needs.
  assert property (@(posedge clk) disable iff (!rst_n) (list_valid && token_key_valid)
    |-> ends_before == (stored_key[9:0] < token_key[19:10])
        && overlap == (stored_key[19:10] <= token_key[9:0])
        && finish_now == (stored_key[9:0] <= token_key[9:0])
        && cancel == (s_cancelled || stored_key[29:20] < token_key[29:20]));
  assert property (@(posedge clk) disable iff (!rst_n) token_valid |-> token_key_valid);

  // CAP TESTS
  // The cap tests read one bit of each difference, which holds while every
  // stored cluster and candidate keeps its caps.
  logic [7:0] pad_span;

  assign pad_span = pad - stored.head.first_pad;

  assert property (@(posedge clk) disable iff (!rst_n) stored_usable |-> pad_span >= 8'd1 && pad_span <= 8'd8);
  assert property (@(posedge clk) disable iff (!rst_n)
    case_overlap |-> time_span_late < 10'd128 && time_span_early < 10'd128);

  // CANDIDATE AND PEAK QUEUES
  assert property (@(posedge clk) disable iff (!rst_n) token_pop |-> token_valid);
  assert property (@(posedge clk) disable iff (!rst_n) peak_pop |-> peak_valid);

  // WALK PROFILE
  longint steps, waits_list, waits_token, waits_peak, others;

  always @(posedge clk) begin
    if (rst_n) begin
      if (finish_step || flush_step || candidate_done || marker_step) steps++;
      else if (token_valid && have_stored && !list_valid) waits_list++;
      else if (!token_valid) waits_token++;
      else if (is_candidate && !peak_valid) waits_peak++;
      else others++;
    end
  end

  final begin
    if ($test$plusargs("profile"))
      $display("walk profile: steps %0d list %0d token %0d peak %0d other %0d",
               steps, waits_list, waits_token, waits_peak, others);
  end

endmodule

module finder_list_checks #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int KEY_WIDTH = 1,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input logic                clk,
  input logic                rst_n,
  input logic                push,
  input logic                pop,
  input logic                head_valid,
  input logic [ADDR_WIDTH:0] write_ptr,
  input logic [ADDR_WIDTH:0] read_ptr,
  input logic [2:0]          count,
  input logic                read_pending,
  input logic                nonempty,
  input logic                bypassed,
  input logic [WIDTH-1:0]    head_data,
  input logic [KEY_WIDTH-1:0] head_key,
  input logic [2:0]          slot_read,
  input logic [1:0]          slot_after
);

  logic [ADDR_WIDTH:0]   stored;
  logic [ADDR_WIDTH+1:0] held;

  assign stored = write_ptr - read_ptr;
  assign held = (ADDR_WIDTH+2)'(stored) + (ADDR_WIDTH+2)'(count) + (ADDR_WIDTH+2)'(read_pending);

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    write_ptr == $past(write_ptr) + (ADDR_WIDTH+1)'($past(push)));
  assert property (@(posedge clk) disable iff (!rst_n) held <= (ADDR_WIDTH+2)'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) push |-> held < (ADDR_WIDTH+2)'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) count <= 3'd4);
  // The registered flags follow the slot count, and a word bypassed into
  // an empty head shows a cycle later.
  assert property (@(posedge clk) disable iff (!rst_n) nonempty == (count != 3'd0));
  assert property (@(posedge clk) disable iff (!rst_n)
    head_valid == (count != 3'd0 && !(count == 3'd1 && bypassed)));
  // The registered key is the low bits of the head, and the next head's slot
  // is kept beside the head's.
  assert property (@(posedge clk) disable iff (!rst_n) head_valid |-> head_key == head_data[KEY_WIDTH-1:0]);
  assert property (@(posedge clk) disable iff (!rst_n) slot_after == 2'(slot_read + 3'd1));

endmodule

module finder_queue_checks #(
  parameter int DEPTH = 16,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input logic                clk,
  input logic                rst_n,
  input logic                in_valid,
  input logic                in_ready,
  input logic                pop,
  input logic                head_valid,
  input logic [ADDR_WIDTH:0] fill,
  input logic [ADDR_WIDTH:0] read_ptr,
  input logic [ADDR_WIDTH:0] read_next,
  input logic                several
);

  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> in_ready);
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);
  // The registered flags follow the pointers.
  assert property (@(posedge clk) disable iff (!rst_n) head_valid == (fill != '0));
  assert property (@(posedge clk) disable iff (!rst_n) in_ready == (fill != (ADDR_WIDTH+1)'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) several == (fill >= (ADDR_WIDTH+1)'(2)));
  assert property (@(posedge clk) disable iff (!rst_n) read_next == read_ptr + 1'b1);

endmodule

module finder_fifo_checks #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int CAPACITY = DEPTH,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input logic                clk,
  input logic                rst_n,
  input logic                push,
  input logic                pop,
  input logic                head_valid,
  input logic [WIDTH-1:0]    head_data,
  input logic [WIDTH-1:0]    head_next,
  input logic                read_issue,
  input logic [ADDR_WIDTH:0] write_ptr,
  input logic [ADDR_WIDTH:0] read_ptr,
  input logic [ADDR_WIDTH:0] read_next,
  input logic                unread,
  input logic [ADDR_WIDTH:0] fill,
  input logic                full,
  input logic                nearly_full,
  input logic                slots_full,
  input logic                read_valid,
  input logic [1:0]          slot_write,
  input logic [1:0]          slot_read,
  input logic [1:0]          top_last,
  input logic                push_last,
  input logic                read_last
);

  // The writer's pointer counts its pushes.
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    write_ptr == $past(write_ptr) + (ADDR_WIDTH+1)'($past(push)));
  assert property (@(posedge clk) disable iff (!rst_n) fill <= (ADDR_WIDTH+1)'(CAPACITY));
  assert property (@(posedge clk) disable iff (!rst_n) push |-> fill < (ADDR_WIDTH+1)'(CAPACITY));
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) head_valid == (slot_write != slot_read));
  assert property (@(posedge clk) disable iff (!rst_n) unread == (read_ptr != write_ptr) && read_next == read_ptr + 1'b1);
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> head_data == $past(head_next));
  // The memory is built without a read-during-write guard.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(push && read_issue && write_ptr[ADDR_WIDTH-1:0] == read_ptr[ADDR_WIDTH-1:0]));

  // FILL FLAGS
  // The fill of the cycle before plus the word written less the word read is
  // the fill from CAPACITY - 2 up, and the flags follow the fill itself.
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    top_last == (32'($past(fill)) >= CAPACITY - 2 ? 2'(32'($past(fill)) - (CAPACITY - 3)) : 2'd0)
    && push_last == $past(push));
  assert property (@(posedge clk) disable iff (!rst_n) top_last != 2'd0 |->
    read_last == $past(read_issue) && 32'(top_last) + (CAPACITY - 3) + 32'(push_last) - 32'(read_last) == 32'(fill));
  assert property (@(posedge clk) disable iff (!rst_n) full == (32'(fill) == CAPACITY));
  assert property (@(posedge clk) disable iff (!rst_n) nearly_full == (32'(fill) >= CAPACITY - 1));
  assert property (@(posedge clk) disable iff (!rst_n) nearly_full |-> read_valid && read_issue == !slots_full);

endmodule

module finder_split_checks (
  input logic               clk,
  input logic               rst_n,
  input logic               rising,
  input logic               run_open,
  input logic               hold,
  input logic               item_ready,
  input logic               token_ready,
  input logic               m2_valid,
  input logic [2:0]         m2_kind,
  input logic               m1_valid,
  input logic [2:0]         m1_kind,
  input logic [9:0]         m1_q,
  input logic [14:0]        m1_fq,
  input logic [4:0]         split_fraction,
  input finder_pkg::piece_t piece_a,
  input finder_pkg::piece_t piece_r,
  input finder_pkg::piece_t piece_run,
  input logic               is_sample,
  input logic               valley,
  input logic [9:0]         sample_q,
  input logic [14:0]        m2_fq,
  input logic [9:0]         valley_q,
  input logic [9:0]         max_a,
  input logic [14:0]        fmax_a,
  input logic [9:0]         max_r,
  input logic [14:0]        fmax_r,
  input logic               m2_below_valley,
  input logic               m2_below_max,
  input logic               m2_above_max,
  input logic               m2_above_max_r,
  input logic               m2_above_fmax_r,
  input logic               m2_valley_below_fq,
  input logic               valley_below_fmax,
  input logic               valley_below_fmax_r
);

  // The registered hold is exactly a marker in m2 behind an open run.
  assert property (@(posedge clk) disable iff (!rst_n)
    hold == (m2_valid && m2_kind != tpc_pkg::ITEM_SAMPLE && run_open));
  // The registered item_ready is exactly the pipeline enable.
  assert property (@(posedge clk) disable iff (!rst_n) item_ready == (token_ready && !hold));
  // The sample flag of m2 and the f*q read in m1 follow their items.
  assert property (@(posedge clk) disable iff (!rst_n)
    is_sample == (m2_valid && m2_kind == tpc_pkg::ITEM_SAMPLE));
  assert property (@(posedge clk) disable iff (!rst_n)
    (m1_valid && m1_kind == tpc_pkg::ITEM_SAMPLE) |-> 32'(m1_fq) == 32'(m1_q) * 32'(split_fraction));
  // The compares made a stage ahead equal those on the current state.
  assert property (@(posedge clk) disable iff (!rst_n)
    is_sample |-> m2_below_valley == (sample_q < valley_q)
               && m2_below_max == (sample_q < max_a) && m2_above_max == (sample_q > max_a)
               && m2_above_max_r == (sample_q > max_r) && m2_above_fmax_r == (m2_fq > fmax_r)
               && m2_valley_below_fq == ({1'b0, valley_q, 4'b0} < m2_fq));
  assert property (@(posedge clk) disable iff (!rst_n)
    (is_sample && valley) |-> valley_below_fmax == ({1'b0, valley_q, 4'b0} < fmax_a)
                           && valley_below_fmax_r == ({1'b0, valley_q, 4'b0} < fmax_r));

  // A rising sample shares the adder of a sample that closes the valley.
  assert property (@(posedge clk) disable iff (!rst_n) rising |-> piece_r == '0);
  // An emitted candidate takes the run sums in place of an adder.
  assert property (@(posedge clk) disable iff (!rst_n)
    run_open |-> piece_run == finder_pkg::piece_add(piece_a, piece_r));

endmodule

module cluster_finder_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] split_fraction,
  input logic [9:0] sums_fill,
  input logic       sums_read_valid,
  input logic [1:0] sums_slot_write,
  input logic [1:0] sums_slot_read,
  input logic       sums_valid_head,
  input logic [8:0] sums_write_address,
  input logic [8:0] entry_sums_read,
  input logic [9:0] probe_fill,
  input logic       split_ready,
  input logic       split_push
);

  // The candidate's f*q is kept in 20 bits.
  assert property (@(posedge clk) disable iff (!rst_n) split_fraction <= 5'd16);

  // The split stage's space check covers the probe memory through the sums memory.
  assert property (@(posedge clk) disable iff (!rst_n) 11'(probe_fill) <= 11'(sums_fill) + 11'd3);

  // The split stage's ready is exactly a free place in both memories, so the
  // sums memory fills to its 509 words, the probe memory to 512 at most, and
  // neither overflows.
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    split_ready == (sums_fill < 10'd509 && probe_fill < 10'd512));
  assert property (@(posedge clk) disable iff (!rst_n) split_push |-> sums_fill < 10'd509 && probe_fill < 10'd512);

  // ENTRY SUMS IN PLACE
  // Every token pushed and not yet popped holds its word of the entry sums
  // memory, at most 512 of them, from the head token's word at the read
  // address up to the write address. A push beside a head token therefore
  // never writes the word read for it.
  logic [10:0] in_flight;

  assign in_flight = 11'(sums_fill) + 11'(sums_read_valid) + 11'(2'(sums_slot_write - sums_slot_read));

  assert property (@(posedge clk) disable iff (!rst_n) in_flight <= 11'd512);
  assert property (@(posedge clk) disable iff (!rst_n) 9'(sums_write_address - entry_sums_read) == in_flight[8:0]);
  assert property (@(posedge clk) disable iff (!rst_n)
    (split_push && sums_valid_head) |-> sums_write_address != entry_sums_read);

endmodule

bind cluster_finder cluster_finder_checks finder_checks (.clk, .rst_n, .split_fraction, .sums_fill,
  .sums_read_valid(sums_queue.read_valid), .sums_slot_write(sums_queue.slot_write), .sums_slot_read(sums_queue.slot_read),
  .sums_valid_head, .sums_write_address(token_write[8:0]), .entry_sums_read, .probe_fill(probe_queue.fill), .split_ready, .split_push);
bind finder_merge finder_merge_checks merge_checks (.*);
bind finder_split finder_split_checks split_checks (.*);
bind finder_fifo finder_fifo_checks #(.WIDTH(WIDTH), .DEPTH(DEPTH), .CAPACITY(CAPACITY)) fifo_checks (.*);
bind finder_list finder_list_checks #(.WIDTH(WIDTH), .DEPTH(DEPTH), .KEY_WIDTH(KEY_WIDTH)) list_checks (.*);
bind finder_queue finder_queue_checks #(.DEPTH(DEPTH)) queue_checks (.*);

module finder_peak_profile (
  input logic clk,
  input logic rst_n,
  input logic probe_valid,
  input logic probe_pop,
  input logic list_pop,
  input logic candidate_done,
  input logic have_stored,
  input logic list_valid,
  input logic peak_ready,
  input logic is_candidate,
  input logic [8:0] remaining
);

  assert property (@(posedge clk) disable iff (!rst_n) have_stored == (remaining != 9'd0));

  longint steps, waits_list, waits_probe, waits_ready, others;

  always @(posedge clk) begin
    if (rst_n) begin
      if (list_pop || probe_pop) steps++;
      else if (!probe_valid) waits_probe++;
      else if (have_stored && !list_valid) waits_list++;
      else if (is_candidate && !peak_ready) waits_ready++;
      else others++;
    end
  end

  final begin
    if ($test$plusargs("profile"))
      $display("peak profile: steps %0d list %0d probe %0d ready %0d other %0d",
               steps, waits_list, waits_probe, waits_ready, others);
  end

endmodule

bind finder_peak finder_peak_profile peak_profile (.*);

module finder_peak_checks (
  input logic                 clk,
  input logic                 rst_n,
  input finder_pkg::probe_t   probe,
  input finder_pkg::extent_t  stored,
  input logic                 candidate_head,
  input logic                 pad_head,
  input logic                 ends_before,
  input logic                 starts_after,
  input logic                 ends_after,
  input logic                 flush_zero,
  input logic [9:0]           flush_remaining
);

  // The registered flags follow the two heads and the flush count.
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    candidate_head == (probe.kind == finder_pkg::TOKEN_CANDIDATE) && pad_head == (probe.kind == finder_pkg::TOKEN_PAD));
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> ends_before == (stored.hi < probe.lo));
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> starts_after == (probe.hi < stored.lo));
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> ends_after == (probe.hi < stored.hi));
  assert property (@(posedge clk) disable iff (!rst_n) flush_zero == (flush_remaining == 10'd0));

endmodule

bind finder_peak finder_peak_checks peak_checks (.*);
