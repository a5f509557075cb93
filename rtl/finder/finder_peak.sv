// Backward peak test of each candidate against the previous pad's candidates.
module finder_peak
  import finder_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] peak_threshold,

  input  logic       probe_valid,
  input  probe_t     probe,
  input  probe_t     probe_next,       // probe of the next cycle
  input  logic       probe_adjacent,
  output logic       probe_pop,

  output logic       peak_valid,
  input  logic       peak_ready,
  output logic       peak
);

  // PREVIOUS PAD EXTENTS
  logic    list_push;
  extent_t list_push_data;
  logic [9:0] list_write;
  logic    list_valid;
  extent_t stored;
  extent_t stored_next;
  logic    list_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) list_write <= '0;
    else if (list_push) list_write <= list_write + 10'd1;
  end

  finder_fifo #(.WIDTH(EXTENT_WIDTH), .DEPTH(512)) list (
    .clk(clk),
    .rst_n(rst_n),
    .push(list_push),
    .push_data(list_push_data),
    .write_ptr(list_write),
    .head_valid(list_valid),
    .head_data(stored),
    .head_next(stored_next),
    .pop(list_pop),
    .fill(),
    .full(),
    .nearly_full(),
    .slots_full()
  );

  // WALK
  logic [8:0] remaining;
  logic [8:0] current_count;
  logic [9:0] flush_remaining;
  logic       higher_so_far;
  logic       have_stored;             // remaining is not zero
  logic       flush_zero;              // flush_remaining is zero

  logic is_candidate;
  logic stored_usable;
  logic flush_pop;
  logic overlap;
  logic higher;
  logic candidate_done;
  logic adjacent;
  logic pad_step;
  logic event_step;

  // HEAD FLAGS
  // The kind of the probe head and the compares of the two heads are
  // registered from the next heads that both FIFOs prepare, so the step is
  // decided from flip-flops and passes no mux or carry chain.
  logic candidate_head;
  logic pad_head;
  logic ends_before;                   // stored hi below probe lo
  logic starts_after;                  // probe hi below stored lo
  logic ends_after;                    // probe hi below stored hi

  always_ff @(posedge clk) begin
    candidate_head <= probe_next.kind == TOKEN_CANDIDATE;
    pad_head <= probe_next.kind == TOKEN_PAD;
    ends_before <= below(stored_next.hi, probe_next.lo);
    starts_after <= below(probe_next.hi, stored_next.lo);
    ends_after <= below(probe_next.hi, stored_next.hi);
  end

  // Extents that no candidate can reach are dropped one per cycle beside the walk.
  assign is_candidate = probe_valid && candidate_head;
  assign stored_usable = flush_zero && have_stored && list_valid;
  assign flush_pop = !flush_zero && list_valid;
  assign overlap = !starts_after && !ends_before;
  assign higher = probe.qmax > stored.qmax;
  assign adjacent = probe_adjacent;
  assign pad_step = probe_valid && pad_head;
  assign event_step = probe_valid && !candidate_head && !pad_head;

  always_comb begin
    list_pop = flush_pop;
    candidate_done = 1'b0;
    if (is_candidate) begin
      if (stored_usable && ends_before) begin
        list_pop = 1'b1;
      end else if (stored_usable && overlap) begin
        if (!ends_after) list_pop = 1'b1;
        else candidate_done = peak_ready;
      end else if (!have_stored || stored_usable) begin
        candidate_done = peak_ready;
      end
    end
  end

  assign peak_valid = candidate_done;
  assign peak = probe.qmax > peak_threshold
             && higher_so_far && !(stored_usable && overlap && !higher);
  assign list_push = candidate_done;
  assign list_push_data = '{lo: probe.lo, hi: probe.hi, qmax: probe.qmax};
  assign probe_pop = candidate_done || pad_step || event_step;

  // The flush counts for each kind of step are summed from flip-flops, and
  // the step only selects one of them.
  logic [9:0] flush_left;
  logic [9:0] flush_with_remaining;
  logic [9:0] flush_with_all;

  assign flush_left = flush_remaining - 10'(flush_pop);
  assign flush_with_remaining = flush_remaining + 10'(remaining) - 10'(flush_pop);
  assign flush_with_all = flush_remaining + 10'(remaining) + 10'(current_count) - 10'(flush_pop);

  // None of the terms is negative, so a new flush count is zero only when
  // each of them is.
  logic left_zero;
  logic count_zero;

  assign left_zero = flush_zero || (flush_remaining == 10'd1 && list_valid);
  assign count_zero = current_count == 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      have_stored <= 1'b0;
      current_count <= '0;
      flush_remaining <= '0;
      flush_zero <= 1'b1;
      higher_so_far <= 1'b1;
    end else begin
      if (list_pop && !flush_pop) begin
        remaining <= remaining - 9'd1;
        have_stored <= remaining != 9'd1;
        if (overlap && !higher) higher_so_far <= 1'b0;
      end

      if (candidate_done) begin
        current_count <= current_count + 9'd1;
        higher_so_far <= 1'b1;
      end

      if (pad_step && adjacent) flush_remaining <= flush_with_remaining;
      else if (pad_step || event_step) flush_remaining <= flush_with_all;
      else flush_remaining <= flush_left;
      if (pad_step && adjacent) flush_zero <= left_zero && !have_stored;
      else if (pad_step || event_step) flush_zero <= left_zero && !have_stored && count_zero;
      else flush_zero <= left_zero;
      if (pad_step || event_step) begin
        remaining <= pad_step && adjacent ? current_count : 9'd0;
        have_stored <= pad_step && adjacent && current_count != 9'd0;
        current_count <= '0;
      end
    end
  end

endmodule
