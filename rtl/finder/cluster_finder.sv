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

  localparam int QUEUE_DEPTH = 32;

  // TIME SPLIT
  logic       split_valid;
  logic       split_ready;
  token_t     split_token;
  candidate_t split_candidate;
  probe_t     split_probe;
  logic [$clog2(QUEUE_DEPTH):0] token_fill;
  logic [$clog2(QUEUE_DEPTH):0] probe_fill;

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
    .token(split_token)
  );

  // The split stage runs on a registered space check, so the queue fill does
  // not reach its stall fan-out in the same cycle. One place is kept for the
  // token that may be written while the check is in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) split_ready <= 1'b0;
    else split_ready <= token_fill <= ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH - 2)
                     && probe_fill <= ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH - 2);
  end
  assign split_candidate = split_token.data;

  always_comb begin
    split_probe.kind = split_token.kind;
    split_probe.lo = split_candidate.lo;
    split_probe.hi = split_candidate.hi;
    split_probe.qmax = split_candidate.qmax;
    if (split_token.kind == TOKEN_PAD) split_probe.qmax = 10'(split_token.data[23]);
  end

  // CANDIDATE QUEUES
  logic   token_valid;
  token_t token;
  logic [19:0] token_key;
  logic   token_pop;
  logic   probe_valid;
  probe_t probe;
  logic   probe_pop;

  finder_queue #(.WIDTH(TOKEN_WIDTH), .DEPTH(QUEUE_DEPTH), .KEY_WIDTH(20), .KEY_ONLY(1'b1)) token_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(split_valid && split_ready),
    .in_ready(),
    .in_data(split_token),
    .head_valid(token_valid),
    .head_data(token),
    .head_key(token_key),
    .pop(token_pop),
    .fill(token_fill)
  );

  finder_queue #(.WIDTH(PROBE_WIDTH), .DEPTH(QUEUE_DEPTH)) probe_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(split_valid && split_ready),
    .in_ready(),
    .in_data(split_probe),
    .head_valid(probe_valid),
    .head_data(probe),
    .head_key(),
    .pop(probe_pop),
    .fill(probe_fill)
  );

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
    .probe_valid(probe_valid),
    .probe(probe),
    .probe_pop(probe_pop),
    .peak_valid(peak_in_valid),
    .peak_ready(peak_in_ready),
    .peak(peak_in)
  );

  finder_queue #(.WIDTH(1), .DEPTH(QUEUE_DEPTH)) peak_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(peak_in_valid),
    .in_ready(peak_in_ready),
    .in_data(peak_in),
    .head_valid(peak_valid),
    .head_data(peak),
    .head_key(),
    .pop(peak_pop),
    .fill()
  );

  // MERGE WALK
  finder_merge merge_walk (
    .clk(clk),
    .rst_n(rst_n),
    .token_valid(token_valid),
    .token(token),
    .token_key(token_key),
    .token_pop(token_pop),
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
