#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

namespace tpc {

// LINK WORDS AND FIFO ENTRIES
constexpr uint16_t WORD_IDLE = 0x0BC;
constexpr uint16_t WORD_SOF = 0x15A;
constexpr int FRAME_MAX_WORDS = 64;
constexpr int LOCK_IDLES = 4;
constexpr int LOCK_CRC_FAILURES = 4;

enum Marker : uint16_t {
  MARKER_FRAME_DROPPED = 1,
  MARKER_LOCK_LOST = 2,
  MARKER_TRUNCATED = 3,
  MARKER_LOCK_ACQUIRED = 4,
};

struct Entry {
  bool marker;
  uint16_t value;  // 12-bit word or marker code
};

// FRAGMENT FLAGS
enum Flag : int {
  FLAG_CRC = 0,
  FLAG_LOCK_LOST = 1,
  FLAG_HIGH_WATER = 2,
  FLAG_FORMAT = 3,
  FLAG_CANDIDATE_OVERFLOW = 4,
  FLAG_OUTPUT_DROP = 5,
  FLAG_RECORD_LIMIT = 6,
  FLAG_LOST = 7,
  FLAG_MISMATCH = 8,
  FLAG_FRONT_END = 9,
};

// FINDER CAPS
constexpr int CANDIDATE_MAX_SAMPLES = 64;
constexpr int CANDIDATES_PER_PAD = 256;
constexpr int CLUSTER_MAX_PADS = 8;
constexpr int CLUSTER_MAX_TIME = 64;
constexpr int SATURATED_MAX = 63;

// HISTOGRAM
constexpr int HIST_CHANNELS = 512;
constexpr int HIST_BINS = 16;
constexpr int HIST_COUNT_MAX = 8191;

struct Config {
  int peak_threshold = 20;
  int split_fraction = 8;
  int record_limit = 1024;
  int hist_shift = 6;
  int events = 0;
  int links = 1;
};

struct TableEntry {
  int pedestal = 0;
  int gain = 0x400;
  int row = 0;
  int pad = 0;
};

using Table = std::array<TableEntry, 512>;

uint8_t crc8_word(uint8_t crc, uint16_t word);
uint64_t table_pack(const TableEntry& entry);
TableEntry table_unpack(uint64_t value);

// LINK RECEIVER
struct ReceiverCounters {
  uint64_t frames = 0;
  uint64_t crc_errors = 0;
  uint64_t lock_losses = 0;
};

class LinkReceiver {
 public:
  void push(uint16_t word, std::vector<Entry>& out);
  ReceiverCounters counters;

 private:
  void lose_lock(std::vector<Entry>& out);

  bool locked_ = false;
  int idle_run_ = 0;
  bool in_frame_ = false;
  int frame_words_ = 0;
  uint8_t crc_ = 0;
  int crc_failures_ = 0;
  std::vector<uint16_t> frame_;
};

// DECODER ITEMS
enum ItemKind : int { ITEM_SAMPLE = 0, ITEM_PAD = 1, ITEM_EVENT_START = 2, ITEM_EVENT_END = 3 };

struct Item {
  int kind;
  int time = 0, charge = 0, saturated = 0;
  int row = 0, pad = 0, channel = 0;
  uint32_t event = 0;
  uint16_t flags = 0;
};

class Decoder {
 public:
  explicit Decoder(const Table& table) : table_(table) {}
  void push(const Entry& entry, std::vector<Item>& out);
  uint64_t format_errors = 0;

 private:
  enum State { IDLE, STRAY, HEADER, FRAGMENT, RESYNC };
  void format_error();
  void close_fragment(std::vector<Item>& out);

  const Table& table_;
  State state_ = IDLE;
  int header_words_ = 0;
  uint32_t event_ = 0;
  uint16_t flags_ = 0;
  int previous_key_ = -1;
  bool in_pad_ = false;
  bool in_sequence_ = false;
  int next_time_ = 0;
  int last_bin_ = -1;
  TableEntry pad_entry_;
};

// FINDER
struct ClusterSums {
  int row = 0, first_pad = 0, tmin = 0;
  int64_t q = 0, t1 = 0, t2 = 0, p1 = 0, p2 = 0;
  int qpeak = 0, peak_channel = 0, saturated = 0;
  bool merged = false, time_cap = false, pad_cap = false;
};

enum SumsKind : int { SUMS_CLUSTER = 0, SUMS_EVENT_START = 1, SUMS_EVENT_END = 2 };

struct SumsItem {
  int kind;
  ClusterSums cluster{};
  uint32_t event = 0;
  uint16_t flags = 0;
  uint32_t drop_count = 0;
  uint32_t lost_charge = 0;
};

struct FinderStats {
  uint64_t clusters_out = 0, charge_out = 0;
  uint64_t candidates = 0, sample_charge = 0;
  uint64_t time_splits = 0, time_split_charge = 0;
  uint64_t time_caps = 0, time_cap_charge = 0;
  uint64_t pad_splits = 0, pad_split_charge = 0;
  uint64_t cap_splits = 0, cap_split_charge = 0;
  uint64_t peakless_merges = 0, peakless_merge_charge = 0;
  uint64_t noise_drops = 0, noise_charge = 0;
  uint64_t peaked_noise_drops = 0, peaked_noise_charge = 0;  // qpeak above the threshold
  uint64_t peakless_records = 0, peakless_charge = 0;
  uint64_t peakless_by_origin[4] = {};
  uint64_t withdrawn_peaks = 0;
  uint64_t late_cancels = 0;  // provisional peaks cancelled after their entry was written
  uint64_t overflow_candidates = 0, overflow_charge = 0;
  uint64_t fragments = 0;

  void add(const FinderStats& other);
};

using Histogram = std::vector<std::array<int, HIST_BINS>>;

class Finder {
 public:
  Finder(const Config& config);
  void push(const Item& item, std::vector<SumsItem>& out);
  FinderStats stats;
  Histogram histogram;
  FILE* trace = nullptr;  // decision log, off when null

 private:
  struct Sample {
    int time, charge, saturated;
  };
  struct Candidate {
    int lo, hi;
    int64_t q, t1, t2;
    int qmax, saturated;
    bool time_cap, after_split;
  };
  // How a cluster without a confirmed peak began, for the statistics only
  enum Origin : int { ORIGIN_FRESH, ORIGIN_TAKEN, ORIGIN_CAP, ORIGIN_WITHDRAWN };

  struct Cluster {
    ClusterSums sums;
    int pad_count = 1, tmax = 0;
    int lo = 0, hi = 0;
    int64_t q_last = 0, q_max_pad = 0;
    int qmax_last = 0;
    bool backward_peak = false, peaked = false;
    bool provisional = false;  // peaked only through the previous pad's backward peak
    bool continued = false, cancelled = false;
    int last_entry = -1;
    int continuation = -1;
    Origin origin = ORIGIN_FRESH;
  };

  void note(const char* format, ...) __attribute__((format(printf, 2, 3)));
  void sample(const Sample& sample);
  void end_run();
  void emit(const std::vector<Sample>& samples, bool time_cap);
  void end_pad();
  void walk(std::vector<Cluster>& next);
  void finish(Cluster& stored, std::vector<Cluster>& next);
  void finish_all();
  void leave(const Cluster& cluster);
  void output(const Cluster& cluster, bool peakless);
  void drop_noise(const Cluster& cluster);
  void end_fragment(uint16_t decoder_flags, std::vector<SumsItem>& out);

  const Config& config_;
  std::vector<SumsItem>* out_ = nullptr;

  // fragment
  bool open_ = false;
  uint16_t flags_ = 0;
  uint64_t fragment_charge_ = 0, fragment_output_ = 0, fragment_lost_ = 0;

  // pad
  bool have_pad_ = false;
  int row_ = 0, pad_ = 0, channel_ = 0;
  std::vector<Candidate> candidates_;
  std::vector<Cluster> stored_;
  bool have_stored_pad_ = false;
  int stored_row_ = 0, stored_pad_ = 0;

  // run
  bool in_run_ = false;
  int last_time_ = 0;
  std::vector<Sample> piece_, tail_;
  int piece_max_ = 0, valley_min_ = 0, valley_time_ = 0, tail_max_ = 0;
  bool valley_ = false, after_split_ = false;
};

// NORMALIZER AND RECORD
struct Record {
  uint32_t word[3];
};

Record make_record(const ClusterSums& sums);
uint64_t isqrt(uint64_t value);

// FILES
Config read_config(const std::string& path);
Table read_table(const std::string& path);
void write_table(const std::string& path, const Table& table);

}  // namespace tpc
