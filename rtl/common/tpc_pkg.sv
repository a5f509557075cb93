// Shared types and constants of the readout data path.
package tpc_pkg;

  // FIFO ENTRY
  localparam int FIFO_WIDTH = 16;
  localparam logic [1:0] ENTRY_DATA = 2'b00;
  localparam logic [1:0] ENTRY_MARKER = 2'b01;
  localparam logic [11:0] MARKER_FRAME_DROPPED = 12'd1;
  localparam logic [11:0] MARKER_LOCK_LOST = 12'd2;
  localparam logic [11:0] MARKER_TRUNCATED = 12'd3;
  localparam logic [11:0] MARKER_LOCK_ACQUIRED = 12'd4;

  // LINK WORDS
  localparam logic [11:0] WORD_IDLE = 12'h0BC;
  localparam logic [11:0] WORD_SOF = 12'h15A;
  localparam int FRAME_MAX_WORDS = 64;

  // DECODER ITEMS
  localparam logic [2:0] ITEM_SAMPLE = 3'd0;
  localparam logic [2:0] ITEM_PAD = 3'd1;
  localparam logic [2:0] ITEM_EVENT_START = 3'd2;
  localparam logic [2:0] ITEM_EVENT_END = 3'd3;
  localparam int ITEM_WIDTH = 27;

  // FRAGMENT FLAGS
  localparam int FLAG_CRC = 0;
  localparam int FLAG_LOCK_LOST = 1;
  localparam int FLAG_HIGH_WATER = 2;
  localparam int FLAG_FORMAT = 3;
  localparam int FLAG_CANDIDATE_OVERFLOW = 4;
  localparam int FLAG_OUTPUT_DROP = 5;
  localparam int FLAG_RECORD_LIMIT = 6;
  localparam int FLAG_LOST = 7;
  localparam int FLAG_MISMATCH = 8;
  localparam int FLAG_FRONT_END = 9;

  // FINDER CAPS
  localparam int CANDIDATE_MAX_SAMPLES = 64;
  localparam int CANDIDATES_PER_PAD = 256;
  localparam int CLUSTER_MAX_PADS = 8;
  localparam int CLUSTER_MAX_TIME = 64;

  // FINDER OUTPUT
  localparam logic [1:0] SUMS_CLUSTER = 2'd0;
  localparam logic [1:0] SUMS_EVENT_START = 2'd1;
  localparam logic [1:0] SUMS_EVENT_END = 2'd2;

  typedef struct packed {
    logic [5:0]  row;
    logic [7:0]  first_pad;
    logic [9:0]  tmin;
    logic [18:0] q;             // sum q
    logic [28:0] t1;            // sum q*t
    logic [38:0] t2;            // sum q*t*t
    logic [26:0] p1;            // sum Qc*pad
    logic [34:0] p2;            // sum Qc*pad*pad
    logic [9:0]  qpeak;
    logic [8:0]  peak_channel;
    logic [5:0]  saturated;     // saturating at 63
    logic        merged;
    logic        time_cap;
    logic        pad_cap;
  } cluster_sums_t;

  localparam int SUMS_WIDTH = $bits(cluster_sums_t);

  // Event end as carried in the low bits of sums_data
  typedef struct packed {
    logic [31:0] lost_charge;   // noise, dropped and overflow charge, saturating
    logic [31:0] drop_count;    // clusters dropped at the finder output
    logic [15:0] flags;
  } event_end_t;

  // FORMATTER TO EVENT BUILDER
  localparam logic [1:0] REC_RECORD = 2'd0;
  localparam logic [1:0] REC_FRAGMENT_START = 2'd1;
  localparam logic [1:0] REC_FRAGMENT_END = 2'd2;

  // VARIANTS
  localparam int VARIANT_PHYSICS = 0;
  localparam int VARIANT_CALIBRATION = 1;
  localparam int VARIANT_GOLDEN = 2;       // physics build, loaded at power-up
  localparam logic [15:0] ID_MAGIC = 16'h7C50;
  localparam logic [7:0] ID_VERSION = 8'h01;

endpackage
