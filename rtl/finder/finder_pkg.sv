// Token and stored-entry formats inside the cluster finder.
package finder_pkg;

  // TOKEN KINDS
  localparam logic [1:0] TOKEN_CANDIDATE = 2'd0;
  localparam logic [1:0] TOKEN_PAD = 2'd1;
  localparam logic [1:0] TOKEN_EVENT_START = 2'd2;
  localparam logic [1:0] TOKEN_EVENT_END = 2'd3;

  typedef struct packed {
    logic [15:0] q;             // sum q, at most 64 samples
    logic [25:0] t1;            // sum q*t
    logic [35:0] t2;            // sum q*t*t
    logic [9:0]  qmax;
    logic [6:0]  saturated;
    logic        time_cap;
    logic [19:0] fq;            // split_fraction * q, split_fraction at most 16
    logic [9:0]  lo;            // extent at the bottom, where the queue keeps
    logic [9:0]  hi;            // a registered copy for the walk
  } candidate_t;

  localparam int CANDIDATE_WIDTH = $bits(candidate_t);

  // Marker payloads share the candidate bits from the bottom up
  typedef struct packed {
    logic [15:0] pad_square;
    logic       adjacent;       // previous pad is in the same row, one lower
    logic [5:0] row;
    logic [7:0] pad;
    logic [8:0] channel;
  } pad_info_t;

  typedef struct packed {
    logic [31:0] overflow_charge;
    logic [15:0] flags;
  } end_info_t;

  localparam int MARKER_WIDTH = $bits(end_info_t);

  typedef struct packed {
    logic [1:0]                 kind;
    logic [CANDIDATE_WIDTH-1:0] data;
  } token_t;

  localparam int TOKEN_WIDTH = $bits(token_t);

  // Token bits that only the merge walk reads, kept in their own block RAMs.
  // The walk compares fq and multiplies q at its head, the entry update reads
  // the rest a cycle later.
  typedef struct packed {
    logic [15:0] q;
    logic [19:0] fq;
  } token_walk_sums_t;

  typedef struct packed {
    logic [25:0] t1;
    logic [35:0] t2;
    logic [6:0]  saturated;
    logic        time_cap;
  } token_entry_sums_t;

  // Narrow copy of a token for the peak test and the merge walk
  // Kind, lo and hi sit at the bottom, where the walk queue keeps its key.
  typedef struct packed {
    logic [9:0] qmax;
    logic [1:0] kind;
    logic [9:0] lo;             // marker payload bits on a marker
    logic [9:0] hi;
  } probe_t;

  localparam int PROBE_WIDTH = $bits(probe_t);

  typedef struct packed {
    logic [9:0] lo;
    logic [9:0] hi;
    logic [9:0] qmax;
  } extent_t;

  localparam int EXTENT_WIDTH = $bits(extent_t);
  // STORED CLUSTER
  // The head holds what the walk compares and stays in the list, the body
  // holds the sums, read only by the entry update and the output.
  typedef struct packed {
    logic [7:0]  first_pad;
    logic [9:0]  tmin;
    logic [9:0]  tmax;
    logic        merged;
    logic        time_cap;
    logic        pad_cap;
    logic [15:0] q_last;        // charge of the last pad's candidate
    logic [19:0] fq_max_pad;    // split_fraction times the largest pad charge
    logic        peak_test;     // backward peak test of the last candidate
    logic        peaked;
    logic        pad_low;       // 16 * q_last < fq_max_pad, set as the entry is written
    logic [9:0]  qmax_last;     // largest sample of the last pad's candidate,
    logic [9:0]  lo;            // and its extent, at the bottom for the
    logic [9:0]  hi;            // registered copy in the list
  } stored_head_t;

  typedef struct packed {
    logic [5:0]  row;
    logic [18:0] q;
    logic [28:0] t1;
    logic [38:0] t2;
    logic [26:0] p1;
    logic [34:0] p2;
    logic [9:0]  qpeak;
    logic [8:0]  peak_channel;
    logic [5:0]  saturated;
  } stored_body_t;

  typedef struct packed {
    stored_body_t body;
    stored_head_t head;
  } stored_t;

  // One step of the merge walk, as handed to the entry update
  typedef struct packed {
    logic        valid;
    logic        place;             // the candidate gets its entry
    logic        extend;            // by continuing the head cluster
    logic        finish;            // the head cluster is finished
    logic        continued;         // before this step, which continues it too when extend is set
    logic        peaked;
    logic        cancel;            // the head cluster is cancelled so far
    logic        merge_current;     // a peakless head merges into the candidate's entry
    logic        merge_pending;     // or into the previous candidate's entry
    logic        release_now;
    logic        release_next;
    logic        current_to_pending;
    logic        marker;
    logic [1:0]  marker_kind;
    logic [47:0] marker_data;
    stored_t     stored;
    candidate_t  candidate;
    logic        peak;
    logic [5:0]  row;
    logic [7:0]  pad;
    logic [8:0]  channel;
    logic        fits_pads;         // merging the head cluster keeps 8 pads
    logic        fits_time;         // and the candidate's box keeps 64 bins with it
    logic [10:0] tmin_bound;        // and 64 bins if tmax stays below this
    logic [11:0] tmax_bound;        // and tmin at or above this
  } action_t;

  // Running sums of a piece in the time split
  typedef struct packed {
    logic [15:0] q;
    logic [25:0] t1;
    logic [35:0] t2;
    logic [6:0]  saturated;
  } piece_t;

  function automatic piece_t piece_add(input piece_t a, input piece_t b);
    piece_add.q = a.q + b.q;
    piece_add.t1 = a.t1 + b.t1;
    piece_add.t2 = a.t2 + b.t2;
    piece_add.saturated = a.saturated + b.saturated;
  endfunction

  // Compare as the borrow of one subtraction, which keeps it on a carry chain
  function automatic logic below(input logic [9:0] x, input logic [9:0] y);
    logic [10:0] difference;
    difference = {1'b0, x} - {1'b0, y};
    return difference[10];
  endfunction

  // The same for charges scaled by the split fraction
  function automatic logic below_scaled(input logic [19:0] x, input logic [19:0] y);
    logic [20:0] difference;
    difference = {1'b0, x} - {1'b0, y};
    return difference[20];
  endfunction

endpackage
