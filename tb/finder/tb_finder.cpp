#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vcluster_finder.h"
#include "verilated.h"

namespace {

// INPUT FILES
struct Item {
  char kind;
  uint64_t field[3];
  int words;  // link words the item stands for, for the paced arrival
};

struct Output {
  char kind;
  int line;
  uint64_t field[14];
};

[[noreturn]] void fail(const std::string& message) {
  std::fprintf(stderr, "tb_finder: FAIL %s\n", message.c_str());
  std::exit(1);
}

std::vector<std::string> read_lines(const std::string& path) {
  std::ifstream in(path);
  if (!in) fail("cannot read " + path);
  std::vector<std::string> lines;
  std::string line;
  while (std::getline(in, line)) lines.push_back(line);
  return lines;
}

std::vector<Item> read_items(const std::string& path) {
  std::vector<Item> items;
  int line_number = 0;
  bool in_pad = false;
  uint64_t last_time = 0;
  for (const std::string& line : read_lines(path)) {
    ++line_number;
    std::istringstream in(line);
    Item item{};
    std::string tag;
    in >> tag;
    if (tag == "S") {
      in >> item.field[0] >> item.field[1] >> item.field[2];
      item.words = (in_pad && item.field[0] == last_time + 1) ? 1 : 2;
      last_time = item.field[0];
      in_pad = true;
    } else if (tag == "P") {
      in >> item.field[0] >> item.field[1] >> item.field[2];
      item.words = 1;
      in_pad = false;
    } else if (tag == "B") {
      in >> item.field[0];
      item.words = 3;
    } else if (tag == "X") {
      in >> std::hex >> item.field[0];
      item.words = 1;
    } else {
      fail(path + ":" + std::to_string(line_number) + ": unparsed line '" + line + "'");
    }
    if (in.fail()) fail(path + ":" + std::to_string(line_number) + ": unparsed line '" + line + "'");
    item.kind = tag[0];
    items.push_back(item);
  }
  return items;
}

std::vector<Output> read_sums(const std::string& path) {
  std::vector<Output> sums;
  int line_number = 0;
  for (const std::string& line : read_lines(path)) {
    ++line_number;
    std::istringstream in(line);
    Output out{};
    std::string tag;
    in >> tag;
    out.line = line_number;
    if (tag == "C") {
      for (int i = 0; i < 14; ++i) in >> out.field[i];
    } else if (tag == "B") {
      in >> out.field[0];
    } else if (tag == "X") {
      in >> std::hex >> out.field[0] >> std::dec >> out.field[1] >> out.field[2];
    } else {
      fail(path + ":" + std::to_string(line_number) + ": unparsed line '" + line + "'");
    }
    if (in.fail()) fail(path + ":" + std::to_string(line_number) + ": unparsed line '" + line + "'");
    out.kind = tag[0];
    sums.push_back(out);
  }
  return sums;
}

// PACKED FIELDS
const int CLUSTER_WIDTHS[14] = {6, 8, 10, 19, 29, 39, 27, 35, 10, 9, 6, 1, 1, 1};

uint64_t bits(const VlWide<7>& word, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; ++i) {
    int bit = lsb + i;
    value |= uint64_t((word[bit / 32] >> (bit % 32)) & 1u) << i;
  }
  return value;
}

Output unpack(int kind, const VlWide<7>& data) {
  Output out{};
  out.line = 0;
  if (kind == 0) {
    out.kind = 'C';
    int lsb = 0;
    for (int i = 13; i >= 0; --i) {
      out.field[i] = bits(data, lsb, CLUSTER_WIDTHS[i]);
      lsb += CLUSTER_WIDTHS[i];
    }
  } else if (kind == 1) {
    out.kind = 'B';
    out.field[0] = bits(data, 0, 24);
  } else if (kind == 2) {
    out.kind = 'X';
    out.field[0] = bits(data, 0, 16);
    out.field[1] = bits(data, 16, 32);
    out.field[2] = bits(data, 48, 32);
  } else {
    out.kind = '?';
  }
  return out;
}

// Bits above a marker's payload must be zero.
bool marker_padding_clear(int kind, const VlWide<7>& data) {
  int payload = kind == 1 ? 24 : kind == 2 ? 80 : 201;
  for (int bit = payload; bit < 201; ++bit)
    if ((data[bit / 32] >> (bit % 32)) & 1u) return false;
  return true;
}

std::string show(const Output& out) {
  std::ostringstream text;
  text << out.kind;
  int count = out.kind == 'C' ? 14 : out.kind == 'X' ? 3 : 1;
  for (int i = 0; i < count; ++i) {
    if (out.kind == 'X' && i == 0)
      text << ' ' << std::hex << out.field[i] << std::dec;
    else
      text << ' ' << out.field[i];
  }
  return text.str();
}

bool same(const Output& a, const Output& b) {
  if (a.kind != b.kind) return false;
  int count = a.kind == 'C' ? 14 : a.kind == 'X' ? 3 : 1;
  for (int i = 0; i < count; ++i)
    if (a.field[i] != b.field[i]) return false;
  return true;
}

uint64_t rng_state = 0x9E3779B97F4A7C15ull;

uint64_t random_next() {
  rng_state ^= rng_state << 13;
  rng_state ^= rng_state >> 7;
  rng_state ^= rng_state << 17;
  return rng_state;
}

bool chance(double probability) { return double(random_next() % 1000000) < probability * 1e6; }

struct Options {
  std::string items, sums, counters;
  int link = 0;
  int peak_threshold = 20;
  int split_fraction = 8;
  double ready = 1.0;
  int ready_every = 1;  // sums_ready offered in one cycle of this many
  bool no_drops = false;
  bool paced = false;
  uint64_t max_backlog = 0;  // 0: not checked
  uint64_t seed = 1;
  uint64_t stall_start = 0;  // output held from this cycle
  uint64_t stall_cycles = 0;  // for this many cycles
};

Options parse(int argc, char** argv) {
  Options o;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) fail("missing value for " + arg);
      return argv[++i];
    };
    if (arg == "--items") o.items = value();
    else if (arg == "--sums") o.sums = value();
    else if (arg == "--counters") o.counters = value();
    else if (arg == "--link") o.link = std::stoi(value());
    else if (arg == "--peak-threshold") o.peak_threshold = std::stoi(value());
    else if (arg == "--split-fraction") o.split_fraction = std::stoi(value());
    else if (arg == "--ready") o.ready = std::stod(value());
    else if (arg == "--ready-every") o.ready_every = std::stoi(value());
    else if (arg == "--no-drops") o.no_drops = true;
    else if (arg == "--seed") o.seed = std::stoull(value());
    else if (arg == "--paced") o.paced = true;
    else if (arg == "--max-backlog") o.max_backlog = std::stoull(value());
    else if (arg == "--stall-start") o.stall_start = std::stoull(value());
    else if (arg == "--stall-cycles") o.stall_cycles = std::stoull(value());
    else if (arg[0] == '+') continue;
    else fail("unknown option " + arg);
  }
  if (o.ready_every < 1) fail("--ready-every needs a count of at least 1");
  if (o.items.empty() || o.sums.empty() || o.counters.empty())
    fail("usage: tb_finder --items F --sums F --counters F [--link K] [--ready P] [--paced]");
  return o;
}

uint64_t counter_value(const std::string& path, const std::string& name, int link) {
  for (const std::string& line : read_lines(path)) {
    std::istringstream in(line);
    std::string key;
    int k;
    uint64_t value;
    if (in >> key >> k >> value && key == name && k == link) return value;
  }
  fail("counter " + name + " of link " + std::to_string(link) + " missing in " + path);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Options options = parse(argc, argv);
  rng_state ^= options.seed * 0x2545F4914F6CDD1Dull;
  for (int i = 0; i < 8; ++i) random_next();

  std::vector<Item> items = read_items(options.items);
  std::vector<Output> expected = read_sums(options.sums);
  uint64_t expected_noise = counter_value(options.counters, "noise_clusters", options.link);

  size_t expected_ends = 0;
  for (const Output& out : expected) expected_ends += out.kind == 'X';

  auto top = std::make_unique<Vcluster_finder>();
  top->peak_threshold = options.peak_threshold;
  top->split_fraction = options.split_fraction;
  top->item_valid = 0;
  top->sums_ready = 0;
  top->rst_n = 0;
  for (int i = 0; i < 4; ++i) {
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
  }
  top->rst_n = 1;

  // Arrival of items when words come at 60 M/s into a 75 MHz core.
  std::vector<uint64_t> arrival(items.size(), 0);
  uint64_t words = 0;
  for (size_t i = 0; i < items.size(); ++i) {
    words += items[i].words;
    arrival[i] = options.paced ? (words * 5 + 3) / 4 : 0;
  }

  std::vector<Output> received;
  std::vector<std::pair<uint64_t, uint64_t>> hist;
  size_t next_item = 0;
  uint64_t consumed_words = 0;
  uint64_t max_backlog = 0;
  uint64_t stall_cycles = 0;
  size_t received_ends = 0;
  uint64_t cycle = 0;
  uint64_t last_activity = 0;
  uint64_t last_item_cycle = 0;
  uint64_t padding_errors = 0;
  const uint64_t limit = 200 * items.size() + 100000 + options.stall_cycles;

  while (true) {
    top->clk = 0;
    bool offer = next_item < items.size() && arrival[next_item] <= cycle;
    if (offer) {
      const Item& item = items[next_item];
      uint32_t data = 0;
      int kind = 0;
      switch (item.kind) {
        case 'S':
          kind = 0;
          data = uint32_t(item.field[0] << 17 | item.field[1] << 7 | item.field[2] << 6);
          break;
        case 'P':
          kind = 1;
          data = uint32_t(item.field[0] << 17 | item.field[1] << 9 | item.field[2]);
          break;
        case 'B':
          kind = 2;
          data = uint32_t(item.field[0] & 0xFFFFFF);
          break;
        default:
          kind = 3;
          data = uint32_t(item.field[0] & 0xFFFF);
          break;
      }
      top->item_kind = kind;
      top->item_data = data;
    }
    top->item_valid = offer;
    bool stalled = cycle >= options.stall_start && cycle - options.stall_start < options.stall_cycles;
    top->sums_ready = chance(options.ready) && !stalled && cycle % options.ready_every == 0;
    top->eval();

    bool item_taken = offer && top->item_ready;
    if (offer && !top->item_ready) ++stall_cycles;
    bool sums_taken = top->sums_valid && top->sums_ready;
    if (sums_taken) {
      received.push_back(unpack(top->sums_kind, top->sums_data));
      if (!marker_padding_clear(top->sums_kind, top->sums_data)) ++padding_errors;
    }
    if (top->hist_valid) hist.emplace_back(top->hist_channel, top->hist_charge);

    top->clk = 1;
    top->eval();
    ++cycle;

    if (item_taken) {
      consumed_words += items[next_item].words;
      ++next_item;
      last_activity = cycle;
      last_item_cycle = cycle;
    }
    if (options.paced) {
      uint64_t arrived = cycle * 4 / 5;
      if (arrived > words) arrived = words;
      if (arrived > consumed_words) max_backlog = std::max(max_backlog, arrived - consumed_words);
    }
    if (sums_taken) {
      last_activity = cycle;
      if (received.back().kind == 'X') ++received_ends;
    }
    if (next_item == items.size() && received_ends >= expected_ends && cycle > last_activity + 200) break;
    if (cycle > limit) fail("time-out after " + std::to_string(cycle) + " cycles");
  }

  // Clusters may be missing only where the finder counted an output drop.
  int errors = 0;
  size_t r = 0;
  uint64_t missing = 0, missing_charge = 0;
  std::vector<uint64_t> expected_hist;
  for (const Output& want : expected) {
    if (errors >= 5) break;
    if (want.kind == 'C') expected_hist.push_back(want.field[9] << 20 | want.field[3]);
    if (r < received.size() && same(want, received[r])) {
      ++r;
      continue;
    }
    if (want.kind == 'C' && top->clusters_dropped && r < received.size() && received[r].kind != 'B') {
      ++missing;
      missing_charge += want.field[3];
      continue;
    }
    if (want.kind == 'X' && r < received.size() && received[r].kind == 'X') {
      Output adjusted = want;
      if (missing) adjusted.field[0] |= 1u << 5;
      adjusted.field[1] += missing;
      adjusted.field[2] = std::min<uint64_t>(0xFFFFFFFFu, adjusted.field[2] + missing_charge);
      if (same(adjusted, received[r])) {
        ++r;
        missing = missing_charge = 0;
        continue;
      }
    }
    ++errors;
    std::fprintf(stderr, "tb_finder: mismatch at %s line %d\n  expected %s\n  received %s\n", options.sums.c_str(),
                 want.line, show(want).c_str(), r < received.size() ? show(received[r]).c_str() : "nothing");
    if (r < received.size()) ++r;
  }
  if (!errors && r != received.size()) {
    ++errors;
    std::fprintf(stderr, "tb_finder: %zu extra outputs, first %s\n", received.size() - r, show(received[r]).c_str());
  }

  if (padding_errors) {
    ++errors;
    std::fprintf(stderr, "tb_finder: %llu event markers with bits set above their payload\n",
                 (unsigned long long)padding_errors);
  }

  // Histogram tap sees every cluster, dropped or not.
  bool hist_ok = hist.size() == expected_hist.size();
  for (size_t i = 0; hist_ok && i < hist.size(); ++i)
    hist_ok = (hist[i].first << 20 | hist[i].second) == expected_hist[i];
  if (!hist_ok) {
    ++errors;
    std::fprintf(stderr, "tb_finder: histogram tap differs (%zu pulses, %zu expected)\n", hist.size(),
                 expected_hist.size());
  }

  // A backlog above the elastic FIFO's high-water mark would truncate the fragment.
  if (options.paced && options.max_backlog && max_backlog > options.max_backlog) {
    ++errors;
    std::fprintf(stderr, "tb_finder: backlog of %llu words exceeds %llu\n", (unsigned long long)max_backlog,
                 (unsigned long long)options.max_backlog);
  }

  if (options.no_drops && top->clusters_dropped) {
    ++errors;
    std::fprintf(stderr, "tb_finder: %u clusters dropped where none may be\n", top->clusters_dropped);
  }

  size_t clusters_received = 0;
  for (const Output& out : received) clusters_received += out.kind == 'C';
  if (top->clusters_out != clusters_received || top->clusters_out + top->clusters_dropped != expected_hist.size() ||
      top->noise_clusters != expected_noise) {
    ++errors;
    std::fprintf(stderr, "tb_finder: counters out %u dropped %u noise %u, expected out+dropped %zu noise %llu\n",
                 top->clusters_out, top->clusters_dropped, top->noise_clusters, expected_hist.size(),
                 (unsigned long long)expected_noise);
  }

  std::printf("tb_finder: %s link %d items %zu words %llu input_cycles %llu (%.3f per word) stalls %llu clusters %zu dropped %u",
              errors ? "FAIL" : "PASS", options.link, items.size(), (unsigned long long)words,
              (unsigned long long)last_item_cycle, words ? double(last_item_cycle) / double(words) : 0.0,
              (unsigned long long)stall_cycles, expected_hist.size(), top->clusters_dropped);
  if (options.paced) std::printf(" max_backlog_words %llu", (unsigned long long)max_backlog);
  std::printf("\n");
  top->final();
  return errors ? 1 : 0;
}
