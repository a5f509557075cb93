// Cluster finder of one link: time split, peak test and merge walk.
module cluster_finder
  import tpc_pkg::*;
  import finder_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [9:0]            peak_threshold,
  input  logic [4:0]            split_fraction,

  input  logic                  item_valid,
  output logic                  item_ready,
  input  logic [2:0]            item_kind,
  input  logic [26:0]           item_data,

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

  localparam int QUEUE_DEPTH = 512;
  localparam int FORWARD_DEPTH = 16;
  localparam int MARKER_HIGH = 40;      // marker bits above the probe's lo and hi and the walk's fq

  // TIME SPLIT
  logic        split_valid;
  logic        split_ready;
  logic        split_push;
  token_t      split_token;
  candidate_t  split_candidate;
  pad_info_t   split_pad;
  token_walk_sums_t  split_walk_sums;
  token_entry_sums_t split_entry_sums;
  probe_t      split_probe;
  logic [$clog2(QUEUE_DEPTH):0] sums_fill;
  logic        split_ready_next;

  finder_split time_split (
    .clk(clk),
    .rst_n(rst_n),
    .split_fraction(split_fraction),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_kind(item_kind),
    .item_data(item_data),
    .token_valid(split_valid),
    .token_ready(split_ready),
    .token_ready_next(split_ready_next),
    .token(split_token)
  );

  // SPACE CHECK
  // The split stage runs on a registered ready, so the queue fill does not
  // reach its stall fan-out in the same cycle. The ready is loaded with
  // whether both memories will have a free place in the next cycle. A memory
  // within one word of its capacity held a word in the cycle before too, so
  // its output register is loaded and it is read in this cycle exactly when a
  // head slot is free. The terms are kept as nets, so that synthesis cannot
  // fold them into a deeper tree and the ready stays three LUTs behind
  // flip-flops.
  (* keep *) logic sums_full, sums_nearly_full;
  (* keep *) logic probe_full, probe_nearly_full;
  (* keep *) logic sums_slots_full, probe_slots_full;
  (* keep *) logic sums_filled, probe_filled;  // full in the next cycle unless read

  assign sums_filled = sums_full || (sums_nearly_full && split_push);
  assign probe_filled = probe_full || (probe_nearly_full && split_push);
  assign split_ready_next = !(sums_slots_full && sums_filled) && !(probe_slots_full && probe_filled);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) split_ready <= 1'b0;
    else split_ready <= split_ready_next;
  end
  assign split_push = split_valid && split_ready;
  assign split_candidate = split_token.data;
  assign split_pad = split_token.data[$bits(pad_info_t)-1:0];

  // A marker's payload bits from MARKER_HIGH up (the top of an event end's
  // overflow charge) ride in the low bits of q, which a marker does not use,
  // because the other candidate fields in their place skip the sums FIFO.
  always_comb begin
    split_walk_sums.q = split_candidate.q;
    if (split_token.kind != TOKEN_CANDIDATE)
      split_walk_sums.q[MARKER_WIDTH-MARKER_HIGH-1:0] = split_token.data[MARKER_WIDTH-1:MARKER_HIGH];
    split_walk_sums.fq = split_candidate.fq;
    split_entry_sums.t1 = split_candidate.t1;
    split_entry_sums.t2 = split_candidate.t2;
    split_entry_sums.saturated = split_candidate.saturated;
    split_entry_sums.time_cap = split_candidate.time_cap;
    split_probe.kind = split_token.kind;
    split_probe.qmax = split_candidate.qmax;
    split_probe.lo = split_candidate.lo;
    split_probe.hi = split_candidate.hi;
  end

  // CANDIDATE QUEUES
  // Both hold every token and are written together at one write pointer. The
  // sums wait for the merge walk, the probe for the peak test, which runs
  // ahead. The sums FIFO stops three words short of its memory, so that no
  // more than 512 tokens are ever in flight and the entry sums below stay in
  // place until used.
  logic [$clog2(QUEUE_DEPTH):0] token_write;
  logic        sums_valid_head;
  token_walk_sums_t sums_head;
  logic        token_pop;
  logic        probe_valid;
  logic        probe_adjacent;
  probe_t      probe;
  probe_t      probe_next;
  logic [PROBE_WIDTH:0] probe_head_next;
  logic        probe_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) token_write <= '0;
    else if (split_push) token_write <= token_write + 1'b1;
  end

  finder_fifo #(.WIDTH($bits(token_walk_sums_t)), .DEPTH(QUEUE_DEPTH), .CAPACITY(QUEUE_DEPTH - 3)) sums_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(split_push),
    .push_data(split_walk_sums),
    .write_ptr(token_write),
    .head_valid(sums_valid_head),
    .head_data(sums_head),
    .head_next(),
    .pop(token_pop),
    .fill(sums_fill),
    .full(sums_full),
    .nearly_full(sums_nearly_full),
    .slots_full(sums_slots_full)
  );

  finder_fifo #(.WIDTH(PROBE_WIDTH + 1), .DEPTH(QUEUE_DEPTH)) probe_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(split_push),
    .push_data({split_pad.adjacent, split_probe}),
    .write_ptr(token_write),
    .head_valid(probe_valid),
    .head_data({probe_adjacent, probe}),
    .head_next(probe_head_next),
    .pop(probe_pop),
    .fill(),
    .full(probe_full),
    .nearly_full(probe_nearly_full),
    .slots_full(probe_slots_full)
  );

  assign probe_next = probe_head_next[PROBE_WIDTH-1:0];

  // ENTRY SUMS
  // The sums that only the entry update reads are read in place at the merge
  // walk's head token every cycle, so they arrive with the action register, as
  // the stored list's body does. A token reaches the walk at least three
  // cycles after its push, so no read of a word in use meets its write.
  token_entry_sums_t entry_sums;
  logic [$clog2(QUEUE_DEPTH)-1:0] entry_sums_read;

  ram_sdp #(.WIDTH($bits(token_entry_sums_t)), .DEPTH(QUEUE_DEPTH), .COLLISION_FREE(1)) entry_sums_memory (
    .wclk(clk), .wen(split_push), .waddr(token_write[$clog2(QUEUE_DEPTH)-1:0]), .wdata(split_entry_sums),
    .rclk(clk), .ren(1'b1), .raddr(entry_sums_read), .rdata(entry_sums)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) entry_sums_read <= '0;
    else if (token_pop) entry_sums_read <= entry_sums_read + 1'b1;
  end

  // HAND-OVER TO THE MERGE WALK
  // The probe head is copied to the merge walk's queue as soon as the peak
  // test sees it, so the merge walk can finish stored clusters ahead of the
  // candidate while the peak test is still walking. The room check is
  // registered and keeps one place for a copy made while it is in flight.
  logic forwarded;
  logic forward;
  logic forward_room;
  logic probe_seen;
  logic [$clog2(FORWARD_DEPTH):0] forward_fill;

  assign forward = probe_valid && !forwarded && forward_room;
  assign probe_seen = probe_valid && (forwarded || forward_room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forwarded <= 1'b0;
      forward_room <= 1'b0;
    end else begin
      forwarded <= (forwarded || forward) && !probe_pop;
      forward_room <= forward_fill <= ($clog2(FORWARD_DEPTH)+1)'(FORWARD_DEPTH - 2);
    end
  end

  // PEAK TEST
  logic peak_in_valid;
  logic peak_in_ready;
  logic peak_in;
  logic peak_valid;
  logic peak;
  logic peak_pop;

  finder_peak peak_test (
    .clk(clk),
    .rst_n(rst_n),
    .peak_threshold(peak_threshold),
    .probe_valid(probe_seen),
    .probe(probe),
    .probe_next(probe_next),
    .probe_adjacent(probe_adjacent),
    .probe_pop(probe_pop),
    .peak_valid(peak_in_valid),
    .peak_ready(peak_in_ready),
    .peak(peak_in)
  );

  finder_queue #(.WIDTH(1), .DEPTH(FORWARD_DEPTH)) peak_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(peak_in_valid),
    .in_ready(peak_in_ready),
    .in_data(peak_in),
    .head_valid(peak_valid),
    .head_data(peak),
    .head_key(),
    .key_next(),
    .pop(peak_pop),
    .fill()
  );

  // OUTPUT PACING
  // A finished cluster waits for room in the output queue while the candidate
  // queue is less than half full. Beyond that the merge walk runs at its own
  // pace again and drops what finds the queue full, so the output never holds
  // the finder's input.
  logic pace_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pace_output <= 1'b0;
    else pace_output <= sums_fill < ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH / 2);
  end

  // TOKEN TO THE MERGE WALK
  logic        token_valid;
  logic        walk_valid;
  probe_t      walk_probe;
  token_t      token;
  candidate_t  token_candidate;
  logic [PROBE_WIDTH-1:0] walk_key;    // the whole probe of the head
  logic [PROBE_WIDTH-1:0] walk_key_next;
  logic [29:0] token_key;              // qmax, lo and hi
  logic [29:0] token_key_next;

  // The whole head comes from the key register, so the walk decision and the
  // qmax compare start from flip-flops and not from a distributed-RAM read.
  finder_queue #(.WIDTH(PROBE_WIDTH), .DEPTH(FORWARD_DEPTH), .KEY_WIDTH(PROBE_WIDTH), .KEY_ONLY(1'b1)) walk_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(forward),
    .in_ready(),
    .in_data(probe),
    .head_valid(walk_valid),
    .head_data(walk_probe),
    .head_key(walk_key),
    .key_next(walk_key_next),
    .pop(token_pop),
    .fill(forward_fill)
  );

  assign token_key = {walk_key[PROBE_WIDTH-1 -: 10], walk_key[19:0]};
  assign token_key_next = {walk_key_next[PROBE_WIDTH-1 -: 10], walk_key_next[19:0]};
  assign token_valid = walk_valid && sums_valid_head;

  // t1, t2, the saturated count and the time cap come a cycle later as
  // entry_sums. The last two sit in the marker bits from MARKER_HIGH up, so
  // those bits are taken from q for every token and no select on the kind
  // is needed.
  always_comb begin
    token_candidate.q = sums_head.q;
    token_candidate.t1 = '0;
    token_candidate.t2 = '0;
    token_candidate.qmax = walk_probe.qmax;
    {token_candidate.saturated, token_candidate.time_cap} = sums_head.q[MARKER_WIDTH-MARKER_HIGH-1:0];
    token_candidate.fq = sums_head.fq;
    token_candidate.lo = walk_probe.lo;
    token_candidate.hi = walk_probe.hi;
  end
  assign token = '{kind: walk_probe.kind, data: token_candidate};

  // MERGE WALK
  finder_merge merge_walk (
    .clk(clk),
    .rst_n(rst_n),
    .peak_threshold(peak_threshold),
    .pace_output(pace_output),
    .token_valid(token_valid),
    .token(token),
    .token_key(token_key),
    .token_key_valid(walk_valid),
    .token_key_next(token_key_next),
    .token_pop(token_pop),
    .token_sums(entry_sums),
    .peak_valid(peak_valid),
    .peak(peak),
    .peak_pop(peak_pop),
    .sums_valid(sums_valid),
    .sums_ready(sums_ready),
    .sums_kind(sums_kind),
    .sums_data(sums_data),
    .hist_valid(hist_valid),
    .hist_channel(hist_channel),
    .hist_charge(hist_charge),
    .clusters_out(clusters_out),
    .clusters_dropped(clusters_dropped),
    .noise_clusters(noise_clusters)
  );

endmodule
