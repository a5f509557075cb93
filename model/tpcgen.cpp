#include <algorithm>
#include <cmath>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "random.h"
#include "tpc.h"

using namespace tpc;

namespace {

// CASE FILE
struct Range {
  double lo, hi;
};

struct ExplicitCluster {
  int link, event, row, pad;
  double time, amplitude, sigma_pad, sigma_time, slope;
};

struct ExplicitSignal {
  int link, event, row, pad, time;
  std::vector<int> values;
};

struct Case {
  uint64_t seed = 1;
  Config config;
  int first_event = 0;

  // pad plane of one link
  int rows = 2, pads = 32, time_bins = 128;
  double pad_gaps = 0.0;
  bool shuffle_channels = true;
  Range pedestal{40, 80}, gain{0.9, 1.1};

  // front-end
  double noise = 1.0;
  int fe_threshold = 4;
  int max_sequence = 0;
  double fe_status = 0.0;
  double empty_pads = 0.0;

  // signal
  std::string pattern = "random";
  int clusters = 4;
  double overlap = 0.2;
  Range amplitude{50, 400}, sigma_pad{0.5, 1.2}, sigma_time{0.6, 1.8};
  double slope = 2.0;
  int noise_hits = 0;
  int long_samples = 1000;
  int pad_step = 3, time_step = 5;
  std::vector<ExplicitCluster> explicit_clusters;
  std::vector<ExplicitSignal> signals;

  // framing and errors
  Range frame_length{1, 62}, idle_gap{0, 2};
  int fragment_gap = 8;
  double crc_errors = 0.0, lock_losses = 0.0;
  int format_errors = 0;
};

std::vector<double> numbers(const std::string& key, const std::string& text, size_t minimum, size_t maximum) {
  std::istringstream fields(text);
  std::vector<double> values;
  std::string token;
  while (fields >> token) {
    size_t used = 0;
    double value = 0;
    try {
      value = token.compare(0, 2, "0x") == 0 ? double(std::stoll(token, &used, 16)) : std::stod(token, &used);
    } catch (const std::exception&) {
      used = 0;
    }
    if (used != token.size()) throw std::runtime_error(key + ": not a number: " + token);
    values.push_back(value);
  }
  if (values.size() < minimum || values.size() > maximum)
    throw std::runtime_error(key + ": wrong number of values");
  return values;
}

Case read_case(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open " + path);
  Case c;
  std::map<std::string, int> seen;
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    line = line.substr(0, line.find('#'));
    size_t equals = line.find('=');
    if (line.find_first_not_of(" \t\r") == std::string::npos) continue;
    std::string where = path + ":" + std::to_string(number);
    if (equals == std::string::npos) throw std::runtime_error(where + ": expected 'key = value'");
    std::istringstream key_stream(line.substr(0, equals));
    std::string key, extra;
    key_stream >> key;
    if (key.empty() || (key_stream >> extra)) throw std::runtime_error(where + ": bad key");
    std::string value = line.substr(equals + 1);
    if (key != "cluster" && key != "signal" && seen[key]++) throw std::runtime_error(where + ": repeated key " + key);

    auto one = [&]() { return numbers(where + " " + key, value, 1, 1)[0]; };
    auto range = [&]() {
      std::vector<double> v = numbers(where + " " + key, value, 1, 2);
      return Range{v[0], v.back()};
    };
    if (key == "seed") c.seed = uint64_t(one());
    else if (key == "events") c.config.events = int(one());
    else if (key == "links") c.config.links = int(one());
    else if (key == "peak_threshold") c.config.peak_threshold = int(one());
    else if (key == "split_fraction") c.config.split_fraction = int(one());
    else if (key == "record_limit") c.config.record_limit = int(one());
    else if (key == "hist_shift") c.config.hist_shift = int(one());
    else if (key == "first_event") c.first_event = int(one());
    else if (key == "rows") c.rows = int(one());
    else if (key == "pads") c.pads = int(one());
    else if (key == "time_bins") c.time_bins = int(one());
    else if (key == "pad_gaps") c.pad_gaps = one();
    else if (key == "shuffle_channels") c.shuffle_channels = one() != 0;
    else if (key == "pedestal") c.pedestal = range();
    else if (key == "gain") c.gain = range();
    else if (key == "noise") c.noise = one();
    else if (key == "fe_threshold") c.fe_threshold = int(one());
    else if (key == "max_sequence") c.max_sequence = int(one());
    else if (key == "fe_status") c.fe_status = one();
    else if (key == "empty_pads") c.empty_pads = one();
    else if (key == "pattern") {
      std::istringstream text(value);
      text >> c.pattern;
    } else if (key == "clusters") c.clusters = int(one());
    else if (key == "overlap") c.overlap = one();
    else if (key == "amplitude") c.amplitude = range();
    else if (key == "sigma_pad") c.sigma_pad = range();
    else if (key == "sigma_time") c.sigma_time = range();
    else if (key == "slope") c.slope = one();
    else if (key == "noise_hits") c.noise_hits = int(one());
    else if (key == "long_samples") c.long_samples = int(one());
    else if (key == "pad_step") c.pad_step = int(one());
    else if (key == "time_step") c.time_step = int(one());
    else if (key == "frame_length") c.frame_length = range();
    else if (key == "idle_gap") c.idle_gap = range();
    else if (key == "fragment_gap") c.fragment_gap = int(one());
    else if (key == "crc_errors") c.crc_errors = one();
    else if (key == "lock_losses") c.lock_losses = one();
    else if (key == "format_errors") c.format_errors = int(one());
    else if (key == "cluster") {
      std::vector<double> v = numbers(where + " cluster", value, 9, 9);
      c.explicit_clusters.push_back({int(v[0]), int(v[1]), int(v[2]), int(v[3]), v[4], v[5], v[6], v[7], v[8]});
    } else if (key == "signal") {
      std::vector<double> v = numbers(where + " signal", value, 6, 1029);
      ExplicitSignal s{int(v[0]), int(v[1]), int(v[2]), int(v[3]), int(v[4]), {}};
      for (size_t i = 5; i < v.size(); ++i) s.values.push_back(int(v[i]));
      c.signals.push_back(s);
    } else {
      throw std::runtime_error(where + ": unknown key " + key);
    }
  }

  const std::vector<std::string> patterns = {"random", "none", "dense", "long_short", "pads_1000_1000_1_1",
                                             "zigzag", "lost_last_sample"};
  if (std::find(patterns.begin(), patterns.end(), c.pattern) == patterns.end())
    throw std::runtime_error(path + ": unknown pattern " + c.pattern);
  if (!seen["seed"] || !seen["events"] || !seen["links"]) throw std::runtime_error(path + ": seed, events and links are required");
  if (c.config.links < 1 || c.config.links > 8 || c.config.events < 1 || c.rows < 1 || c.pads < 1 || c.pads > 256 ||
      c.rows * c.pads > 512 || c.time_bins < 1 || c.time_bins > 1024 || c.frame_length.lo < 1 ||
      c.frame_length.hi > 62 || c.frame_length.lo > c.frame_length.hi || c.idle_gap.lo < 0 || c.fragment_gap < 4 ||
      c.slope < 0 || c.slope > 2 || c.pedestal.lo < 2 || c.pedestal.hi > 200)
    throw std::runtime_error(path + ": value out of range");
  return c;
}

// PAD PLANE
struct Position {
  int row_index, row, pad, channel;
  int pedestal, gain;
};

using Grid = std::vector<std::vector<double>>;
using RawGrid = std::vector<std::vector<int>>;  // -1 where the front-end sends nothing

class LinkGenerator {
 public:
  LinkGenerator(const Case& c, int link) : case_(c), link_(link), random_(c.seed * 0x9E3779B97F4A7C15ull + link + 1) {}

  void run(const std::string& dir);

 private:
  int position_of(int row_index, int pad) const {
    auto found = index_.find({row_index, pad});
    return found == index_.end() ? -1 : found->second;
  }
  void build_table(const std::string& path);
  void add_cluster(Grid& signal, int row_index, double pad, double time, double amplitude, double sigma_pad,
                   double sigma_time, double slope);
  void fill_signal(Grid& signal, int event);
  RawGrid digitize(const Grid& signal);
  void modify_raw(RawGrid& raw, int event);
  std::vector<std::vector<uint16_t>> pad_blocks(const RawGrid& raw);
  void inject_format_error(std::vector<std::vector<uint16_t>>& pads);
  void write_frames(FILE* file, const std::vector<uint16_t>& words);

  const Case& case_;
  int link_;
  Random random_;
  std::vector<Position> positions_;
  std::map<std::pair<int, int>, int> index_;
  RawGrid previous_raw_;
  int lock_loss_kind_ = 0, format_error_kind_ = 0;
  int crc_burst_ = 0;
};

void LinkGenerator::build_table(const std::string& path) {
  for (int r = 0; r < case_.rows; ++r)
    for (int p = 0; p < case_.pads; ++p)
      if (!random_.chance(case_.pad_gaps)) positions_.push_back({r, (link_ * case_.rows + r) % 64, p, 0, 0, 0});

  std::vector<int> channels(512);
  for (int i = 0; i < 512; ++i) channels[i] = i;
  if (case_.shuffle_channels)
    for (int i = 511; i > 0; --i) std::swap(channels[i], channels[random_.integer(0, i)]);

  Table table;
  for (TableEntry& e : table) e = {0, 0x400, 63, 255};
  for (size_t i = 0; i < positions_.size(); ++i) {
    Position& p = positions_[i];
    p.channel = channels[i];
    p.pedestal = random_.integer(int(case_.pedestal.lo), int(case_.pedestal.hi));
    p.gain = std::clamp(int(std::floor(1024.0 * random_.uniform(case_.gain.lo, case_.gain.hi) + 0.5)), 1, 4095);
    table[p.channel] = {p.pedestal, p.gain, p.row, p.pad};
    index_[{p.row_index, p.pad}] = int(i);
  }
  write_table(path, table);
}

// SIGNAL
void LinkGenerator::add_cluster(Grid& signal, int row_index, double pad, double time, double amplitude,
                                double sigma_pad, double sigma_time, double slope) {
  int pad_reach = int(std::ceil(3.0 * sigma_pad));
  int time_reach = int(std::ceil(3.5 * sigma_time));
  int centre = int(std::floor(pad + 0.5));
  for (int p = centre - pad_reach; p <= centre + pad_reach; ++p) {
    int position = position_of(row_index, p);
    if (position < 0) continue;
    double dp = p - pad;
    double tc = time + slope * dp;
    int first = std::max(0, int(std::floor(tc)) - time_reach);
    int last = std::min(case_.time_bins - 1, int(std::ceil(tc)) + time_reach);
    for (int t = first; t <= last; ++t) {
      double dt = t - tc;
      double exponent = -dp * dp / (2 * sigma_pad * sigma_pad) - dt * dt / (2 * sigma_time * sigma_time);
      signal[position][t] += amplitude * exp_negative(exponent);
    }
  }
}

static double triangle(int t, int period) {
  double phase = double(t % period) / period;
  return 1.0 - std::fabs(2.0 * phase - 1.0);
}

void LinkGenerator::fill_signal(Grid& signal, int event) {
  const Case& c = case_;
  int bins = c.time_bins;
  const std::string& pattern = c.pattern;

  // random clusters, some of them piled onto the previous one
  if (pattern == "random" || pattern == "lost_last_sample") {
    double last_pad = 0, last_time = 0;
    int last_row = 0;
    for (int i = 0; i < c.clusters; ++i) {
      int row = random_.integer(0, c.rows - 1);
      double pad = random_.uniform(0, c.pads - 1);
      double time = random_.uniform(2, std::max(2.0, bins - 3.0));
      if (i > 0 && random_.chance(c.overlap)) {
        row = last_row;
        pad = std::clamp(last_pad + random_.uniform(-2.5, 2.5), 0.0, c.pads - 1.0);
        time = std::clamp(last_time + random_.uniform(-6, 6), 0.0, bins - 1.0);
      }
      add_cluster(signal, row, pad, time, random_.uniform(c.amplitude.lo, c.amplitude.hi),
                  random_.uniform(c.sigma_pad.lo, c.sigma_pad.hi), random_.uniform(c.sigma_time.lo, c.sigma_time.hi),
                  random_.uniform(-c.slope, c.slope));
      last_row = row;
      last_pad = pad;
      last_time = time;
    }
  }

  // grid of small clusters
  if (pattern == "dense") {
    for (int row = 0; row < c.rows; ++row)
      for (int pad = 1; pad < c.pads; pad += c.pad_step)
        for (int time = 2; time < bins - 2; time += c.time_step)
          add_cluster(signal, row, pad + random_.uniform(-0.3, 0.3), time + random_.uniform(-0.3, 0.3),
                      random_.uniform(c.amplitude.lo, c.amplitude.hi), random_.uniform(c.sigma_pad.lo, c.sigma_pad.hi),
                      random_.uniform(c.sigma_time.lo, c.sigma_time.hi), 0.0);
  }

  // long and short pads
  bool long_short = pattern == "long_short";
  bool four_pads = pattern == "pads_1000_1000_1_1";
  if (long_short || four_pads) {
    for (size_t i = 0; i < positions_.size(); ++i) {
      bool is_long = long_short ? i % 2 == 0 : i % 4 < 2;
      if (is_long) {
        double height = random_.uniform(80, 160);
        int period = random_.integer(30, 50);
        for (int t = 0; t < std::min(bins, c.long_samples); ++t) signal[i][t] = 30 + height * triangle(t, period);
      } else {
        signal[i][random_.integer(0, bins - 1)] = 50;
      }
    }
  }

  // high and low samples in turn on every other pad
  if (pattern == "zigzag") {
    for (size_t i = 0; i < positions_.size(); ++i) {
      if (positions_[i].pad % 2) continue;
      for (int t = 0; t < std::min(bins, c.long_samples); ++t)
        signal[i][t] = t % 2 ? 5 : random_.uniform(c.amplitude.lo, c.amplitude.hi);
    }
  }

  // clusters and samples from the case file
  for (const ExplicitCluster& e : c.explicit_clusters)
    if (e.link == link_ && e.event == event)
      add_cluster(signal, e.row, e.pad, e.time, e.amplitude, e.sigma_pad, e.sigma_time, e.slope);
  for (const ExplicitSignal& s : c.signals) {
    if (s.link != link_ || s.event != event) continue;
    int position = position_of(s.row, s.pad);
    if (position < 0) throw std::runtime_error("signal on a pad that is not in the table");
    for (size_t i = 0; i < s.values.size(); ++i)
      if (s.time + int(i) < bins) signal[position][s.time + i] += s.values[i];
  }
}

// FRONT-END
RawGrid LinkGenerator::digitize(const Grid& signal) {
  RawGrid raw(positions_.size(), std::vector<int>(case_.time_bins, -1));
  for (size_t i = 0; i < positions_.size(); ++i) {
    const Position& p = positions_[i];
    double scale = 1024.0 / p.gain;
    for (int t = 0; t < case_.time_bins; ++t) {
      double value = signal[i][t] * scale;
      if (case_.noise > 0) value += case_.noise * random_.normal();
      int adc = std::clamp(p.pedestal + int(std::floor(value + 0.5)), 0, 1023);
      if (adc > p.pedestal + case_.fe_threshold) raw[i][t] = adc;
    }
  }
  for (int hit = 0; hit < case_.noise_hits; ++hit) {
    int i = random_.integer(0, int(positions_.size()) - 1);
    int t = random_.integer(0, case_.time_bins - 1);
    int height = random_.integer(case_.fe_threshold + 1, std::max(case_.fe_threshold + 1, 2 * case_.config.peak_threshold));
    if (raw[i][t] < 0) raw[i][t] = std::min(1023, positions_[i].pedestal + height);
  }
  return raw;
}

void LinkGenerator::modify_raw(RawGrid& raw, int event) {
  // the second event of a pair repeats the first, less the last sample of half the pads
  if (case_.pattern == "lost_last_sample" && event % 2 == 1) {
    raw = previous_raw_;
    for (auto& pad : raw) {
      auto last = std::find_if(pad.rbegin(), pad.rend(), [](int v) { return v >= 0; });
      if (last != pad.rend() && random_.chance(0.5)) *last = -1;
    }
  }
  previous_raw_ = raw;

  // pads that send only samples at or below the pedestal
  for (size_t i = 0; i < raw.size(); ++i) {
    if (!random_.chance(case_.empty_pads)) continue;
    if (std::any_of(raw[i].begin(), raw[i].end(), [](int v) { return v >= 0; })) continue;
    int length = random_.integer(1, 3);
    int start = random_.integer(0, case_.time_bins - length);
    for (int t = start; t < start + length; ++t) raw[i][t] = positions_[i].pedestal - random_.integer(0, 2);
  }
}

std::vector<std::vector<uint16_t>> LinkGenerator::pad_blocks(const RawGrid& raw) {
  std::vector<std::vector<uint16_t>> pads;
  for (size_t i = 0; i < positions_.size(); ++i) {
    std::vector<uint16_t> words;
    int length = 0;
    for (int t = 0; t < case_.time_bins; ++t) {
      if (raw[i][t] < 0) {
        length = 0;
        continue;
      }
      if (length == 0 || (case_.max_sequence > 0 && length == case_.max_sequence)) {
        words.push_back(uint16_t(0xC00 | t));
        length = 0;
      }
      words.push_back(uint16_t(0x400 | raw[i][t]));
      ++length;
    }
    if (words.empty()) continue;
    words.insert(words.begin(), uint16_t(0xA00 | positions_[i].channel));
    pads.push_back(words);
  }
  return pads;
}

void LinkGenerator::inject_format_error(std::vector<std::vector<uint16_t>>& pads) {
  if (pads.size() < 2) return;
  size_t i = size_t(random_.integer(0, int(pads.size()) - 2));
  std::vector<uint16_t>& pad = pads[i];
  uint16_t sample = uint16_t(0x400 | 100);
  uint16_t first_sequence = *std::find_if(pad.begin(), pad.end(), [](uint16_t w) { return (w >> 10) == 3; });
  int last = -1;
  for (uint16_t w : pad) {
    if ((w >> 10) == 3) last = (w & 0x3FF) - 1;
    if ((w >> 10) == 1) ++last;
  }

  // pads out of order, overlapping sequence, sample past bin 1023, sample outside a sequence
  int kind = format_error_kind_++ % 4;
  if (kind == 2 && last >= 1019) kind = 1;
  if (kind == 0) {
    std::swap(pads[i], pads[i + 1]);
  } else if (kind == 1) {
    pad.push_back(first_sequence);
    pad.push_back(sample);
  } else if (kind == 2) {
    pad.push_back(uint16_t(0xC00 | 1020));
    for (int k = 0; k < 6; ++k) pad.push_back(sample);
  } else {
    pad.insert(pad.begin() + 1, sample);
  }
}

// FRAMES
void LinkGenerator::write_frames(FILE* file, const std::vector<uint16_t>& words) {
  enum { NONE = -1, FRAMING = 0, OVERLONG = 1, CRC_BURST = 2 };
  size_t next = 0;
  while (next < words.size()) {
    size_t remaining = words.size() - next;
    size_t length = std::min<size_t>(remaining, random_.integer(int(case_.frame_length.lo), int(case_.frame_length.hi)));
    int lock_loss = random_.chance(case_.lock_losses) ? lock_loss_kind_++ % 3 : NONE;
    if (lock_loss == OVERLONG && remaining < 63) lock_loss = FRAMING;
    if (lock_loss == OVERLONG) length = 63;
    if (lock_loss == CRC_BURST) crc_burst_ = 4;

    std::vector<uint16_t> frame = {WORD_SOF};
    frame.insert(frame.end(), words.begin() + next, words.begin() + next + length);
    uint8_t crc = 0xFF;
    for (uint16_t w : frame) crc = crc8_word(crc, w);
    frame.push_back(uint16_t(0x200 | crc));

    bool relock = lock_loss != NONE && lock_loss != CRC_BURST;
    if (crc_burst_ > 0 || random_.chance(case_.crc_errors)) {
      size_t at = size_t(random_.integer(1, int(length) + 1));
      frame[at] ^= uint16_t(1u << random_.integer(0, at <= length ? 9 : 7));
      if (crc_burst_ > 0 && --crc_burst_ == 0) relock = true;
    }
    if (lock_loss == FRAMING) frame[random_.integer(1, int(length))] = uint16_t(0x300 | random_.integer(0, 255));

    for (uint16_t w : frame) std::fprintf(file, "%03x\n", w);
    int idles = random_.integer(int(case_.idle_gap.lo), int(case_.idle_gap.hi));
    if (relock) idles = std::max(idles, LOCK_IDLES + 2);
    for (int k = 0; k < idles; ++k) std::fprintf(file, "%03x\n", WORD_IDLE);
    next += length;
  }
}

void LinkGenerator::run(const std::string& dir) {
  std::string k = std::to_string(link_);
  build_table(dir + "/table" + k + ".hex");

  std::vector<int> format_errors(case_.config.events, 0);
  for (int i = 0; i < case_.format_errors; ++i) ++format_errors[random_.integer(0, case_.config.events - 1)];

  FILE* file = std::fopen((dir + "/link" + k + ".txt").c_str(), "w");
  if (!file) throw std::runtime_error("cannot write " + dir + "/link" + k + ".txt");
  for (int i = 0; i < 2 * LOCK_IDLES; ++i) std::fprintf(file, "%03x\n", WORD_IDLE);

  for (int event = 0; event < case_.config.events; ++event) {
    uint32_t number = uint32_t(case_.first_event + event) & 0xFFFFFF;
    Grid signal(positions_.size(), std::vector<double>(case_.time_bins, 0.0));
    fill_signal(signal, event);
    RawGrid raw = digitize(signal);
    modify_raw(raw, event);
    std::vector<std::vector<uint16_t>> pads = pad_blocks(raw);
    for (int i = 0; i < format_errors[event]; ++i) inject_format_error(pads);

    std::vector<uint16_t> words = {uint16_t(0x800 | (number >> 16)), uint16_t(0x800 | ((number >> 8) & 0xFF)),
                                   uint16_t(0x800 | (number & 0xFF))};
    for (const auto& pad : pads) words.insert(words.end(), pad.begin(), pad.end());
    int status = random_.chance(case_.fe_status) ? 1 : 0;
    words.push_back(uint16_t(0x900 | status));

    std::fprintf(file, "E %06x\n", number);
    write_frames(file, words);
    for (int i = 0; i < case_.fragment_gap; ++i) std::fprintf(file, "%03x\n", WORD_IDLE);
  }
  std::fclose(file);
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: tpcgen CASE_FILE OUT_DIR\n");
    return 1;
  }
  try {
    Case c = read_case(argv[1]);
    std::string dir = argv[2];
    std::filesystem::create_directories(dir);

    FILE* config = std::fopen((dir + "/config.txt").c_str(), "w");
    if (!config) throw std::runtime_error("cannot write " + dir + "/config.txt");
    std::fprintf(config, "peak_threshold %d\nsplit_fraction %d\nrecord_limit %d\nhist_shift %d\nevents %d\nlinks %d\n",
                 c.config.peak_threshold, c.config.split_fraction, c.config.record_limit, c.config.hist_shift,
                 c.config.events, c.config.links);
    std::fclose(config);

    for (int link = 0; link < c.config.links; ++link) LinkGenerator(c, link).run(dir);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "tpcgen: %s\n", error.what());
    return 1;
  }
  return 0;
}
