// Backward peak test of each candidate against the previous pad's candidates.
module finder_peak
  import finder_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] peak_threshold,

  input  logic       probe_valid,
  input  probe_t     probe,
  input  logic       probe_adjacent,
  output logic       probe_pop,

  output logic       peak_valid,
  input  logic       peak_ready,
  output logic       peak
);

  // PREVIOUS PAD EXTENTS
  logic    list_push;
  extent_t list_push_data;
  logic    list_valid;
  extent_t stored;
  logic    list_pop;

  finder_fifo #(.WIDTH(EXTENT_WIDTH), .DEPTH(512)) list (
    .clk(clk),
    .rst_n(rst_n),
    .push(list_push),
    .push_data(list_push_data),
    .head_valid(list_valid),
    .head_data(stored),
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

  logic is_candidate;
  logic stored_usable;
  logic flush_pop;
  logic overlap;
  logic higher;
  logic candidate_done;
  logic adjacent;
  logic pad_step;
  logic event_step;

  // Extents that no candidate can reach are dropped one per cycle beside the walk.
  assign is_candidate = probe_valid && probe.kind == TOKEN_CANDIDATE;
  assign stored_usable = flush_remaining == 10'd0 && have_stored && list_valid;
  assign flush_pop = flush_remaining != 10'd0 && list_valid;
  assign overlap = stored.lo <= probe.hi && probe.lo <= stored.hi;
  assign higher = probe.qmax > stored.qmax;
  assign adjacent = probe_adjacent;
  assign pad_step = probe_valid && probe.kind == TOKEN_PAD;
  assign event_step = probe_valid && !is_candidate && !pad_step;

  always_comb begin
    list_pop = flush_pop;
    candidate_done = 1'b0;
    if (is_candidate) begin
      if (stored_usable && stored.hi < probe.lo) begin
        list_pop = 1'b1;
      end else if (stored_usable && overlap) begin
        if (stored.hi <= probe.hi) list_pop = 1'b1;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      have_stored <= 1'b0;
      current_count <= '0;
      flush_remaining <= '0;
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
      if (pad_step || event_step) begin
        remaining <= pad_step && adjacent ? current_count : 9'd0;
        have_stored <= pad_step && adjacent && current_count != 9'd0;
        current_count <= '0;
      end
    end
  end

endmodule
