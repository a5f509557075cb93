#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vcluster_finder.h"
#include "Vcluster_finder___024root.h"
#include "verilated.h"

namespace {

const int HALF_QUEUE = 256;
const int SUMS_CAPACITY = 509;  // words of the sums memory, 512 tokens with its three head places

// The walk sees the candidate queue of the cycle before and up to three steps
// are on their way to the output queue, and the drop counter is registered, so
// a drop shows at most this many cycles after the fill it was decided on.
const uint64_t DROP_LATENCY = 5;

[[noreturn]] void fail(const std::string& message) {
  std::fprintf(stderr, "tb_finder_pace: FAIL %s\n", message.c_str());
  std::exit(1);
}

// INPUT FILES
struct Item {
  char kind;
  uint64_t field[3];
  int words;
};

struct Output {
  char kind;
  uint64_t field[14];
};

std::vector<std::string> read_lines(const std::string& path) {
  std::ifstream in(path);
  if (!in) fail("cannot read " + path);
  std::vector<std::string> lines;
  std::string line;
  while (std::getline(in, line)) lines.push_back(line);
  if (lines.empty()) fail(path + " is empty");
  return lines;
}

std::vector<Item> read_items(const std::string& path) {
  std::vector<Item> items;
  int number = 0;
  bool in_pad = false;
  uint64_t last_time = 0;
  for (const std::string& line : read_lines(path)) {
    ++number;
    std::istringstream in(line);
    std::string tag;
    Item item{};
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
      fail(path + ":" + std::to_string(number) + ": unparsed line '" + line + "'");
    }
    if (in.fail()) fail(path + ":" + std::to_string(number) + ": unparsed line '" + line + "'");
    item.kind = tag[0];
    items.push_back(item);
  }
  return items;
}

std::vector<Output> read_sums(const std::string& path) {
  std::vector<Output> sums;
  int number = 0;
  for (const std::string& line : read_lines(path)) {
    ++number;
    std::istringstream in(line);
    std::string tag;
    Output out{};
    in >> tag;
    if (tag == "C") {
      for (int i = 0; i < 14; ++i) in >> out.field[i];
    } else if (tag == "B") {
      in >> out.field[0];
    } else if (tag == "X") {
      in >> std::hex >> out.field[0] >> std::dec >> out.field[1] >> out.field[2];
    } else {
      fail(path + ":" + std::to_string(number) + ": unparsed line '" + line + "'");
    }
    if (in.fail()) fail(path + ":" + std::to_string(number) + ": unparsed line '" + line + "'");
    out.kind = tag[0];
    sums.push_back(out);
  }
  return sums;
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

// OUTPUT WORDS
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

int field_count(char kind) { return kind == 'C' ? 14 : kind == 'X' ? 3 : 1; }

bool same(const Output& a, const Output& b) {
  if (a.kind != b.kind) return false;
  for (int i = 0; i < field_count(a.kind); ++i)
    if (a.field[i] != b.field[i]) return false;
  return true;
}

std::string show(const Output& out) {
  std::ostringstream text;
  text << out.kind;
  for (int i = 0; i < field_count(out.kind); ++i) {
    if (out.kind == 'X' && i == 0)
      text << ' ' << std::hex << out.field[i] << std::dec;
    else
      text << ' ' << out.field[i];
  }
  return text.str();
}

// READINESS PATTERNS
// A pattern is a comma-separated list: every=N (ready in one cycle of N),
// ready=P (random share), seed=S, burst=STALL/PERIOD (held for the first STALL
// cycles of each PERIOD), stall=START+CYCLES (one long hold), and
// expect=none|drops|any for the output drops the run must show.
struct Pattern {
  std::string text;
  int every = 1;
  double ready = 1.0;
  uint64_t seed = 1;
  uint64_t burst_stall = 0, burst_period = 0;
  uint64_t stall_start = 0, stall_cycles = 0;
  std::string expect = "any";
};

Pattern parse_pattern(const std::string& text) {
  Pattern p;
  p.text = text;
  std::istringstream list(text);
  std::string term;
  while (std::getline(list, term, ',')) {
    size_t equal = term.find('=');
    if (equal == std::string::npos) fail("pattern term '" + term + "' has no value");
    std::string key = term.substr(0, equal), value = term.substr(equal + 1);
    try {
      if (key == "every") p.every = std::stoi(value);
      else if (key == "ready") p.ready = std::stod(value);
      else if (key == "seed") p.seed = std::stoull(value);
      else if (key == "burst") {
        size_t slash = value.find('/');
        if (slash == std::string::npos) fail("burst needs STALL/PERIOD");
        p.burst_stall = std::stoull(value.substr(0, slash));
        p.burst_period = std::stoull(value.substr(slash + 1));
        if (p.burst_period == 0 || p.burst_stall >= p.burst_period) fail("burst stall must be shorter than its period");
      } else if (key == "stall") {
        size_t plus = value.find('+');
        if (plus == std::string::npos) fail("stall needs START+CYCLES");
        p.stall_start = std::stoull(value.substr(0, plus));
        p.stall_cycles = std::stoull(value.substr(plus + 1));
      } else if (key == "expect") {
        if (value != "none" && value != "drops" && value != "any") fail("expect is none, drops or any");
        p.expect = value;
      } else {
        fail("unknown pattern key '" + key + "'");
      }
    } catch (const std::logic_error&) {
      fail("pattern term '" + term + "' has no number");
    }
  }
  if (p.every < 1) fail("every needs a count of at least 1");
  return p;
}

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(0x9E3779B97F4A7C15ull ^ (seed * 0x2545F4914F6CDD1Dull)) {
    for (int i = 0; i < 8; ++i) next();
  }
  uint64_t next() {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  }
  bool chance(double probability) { return double(next() % 1000000) < probability * 1e6; }
};

// SIMULATION
struct Run {
  std::vector<Output> received;
  std::vector<uint64_t> taken;  // cycle in which each item was taken
  std::vector<uint16_t> fill;   // candidate queue fill in each cycle
  std::vector<uint64_t> drops;  // cycles in which the drop counter stepped
  uint32_t clusters_out = 0, clusters_dropped = 0, noise_clusters = 0;
  uint64_t cycles = 0;
};

struct Setup {
  int argc = 0;
  char** argv = nullptr;
  std::vector<Item> items;
  std::vector<uint64_t> arrival;
  size_t expected_ends = 0;
  int peak_threshold = 20, split_fraction = 8;
};

Run simulate(const Setup& setup, const Pattern& pattern) {
  Run run;
  auto context = std::make_unique<VerilatedContext>();
  // Each run has its own context, which the assertion checkers ask for plusargs.
  context->commandArgs(setup.argc, setup.argv);
  auto top = std::make_unique<Vcluster_finder>(context.get());
  Random random(pattern.seed);
  const std::vector<Item>& items = setup.items;

  top->peak_threshold = setup.peak_threshold;
  top->split_fraction = setup.split_fraction;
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

  size_t next = 0, ends = 0;
  uint64_t cycle = 0, last_activity = 0;
  uint32_t dropped_before = 0;
  const uint64_t limit = 200 * items.size() + 100000 + pattern.stall_cycles;
  run.taken.assign(items.size(), 0);

  while (true) {
    top->clk = 0;
    bool offer = next < items.size() && setup.arrival[next] <= cycle;
    if (offer) {
      const Item& item = items[next];
      switch (item.kind) {
        case 'S':
          top->item_kind = 0;
          top->item_data = uint32_t(item.field[0] << 17 | item.field[1] << 7 | item.field[2] << 6);
          break;
        case 'P':
          top->item_kind = 1;
          top->item_data = uint32_t(item.field[0] << 17 | item.field[1] << 9 | item.field[2]);
          break;
        case 'B':
          top->item_kind = 2;
          top->item_data = uint32_t(item.field[0] & 0xFFFFFF);
          break;
        default:
          top->item_kind = 3;
          top->item_data = uint32_t(item.field[0] & 0xFFFF);
          break;
      }
    }
    top->item_valid = offer;

    bool held = pattern.stall_cycles && cycle >= pattern.stall_start && cycle - pattern.stall_start < pattern.stall_cycles;
    if (pattern.burst_period && cycle % pattern.burst_period < pattern.burst_stall) held = true;
    bool ready = !held && cycle % pattern.every == 0;
    if (pattern.ready < 1.0 && !random.chance(pattern.ready)) ready = false;
    top->sums_ready = ready;
    top->eval();

    run.fill.push_back(uint16_t(top->rootp->cluster_finder__DOT__sums_fill));
    bool item_taken = offer && top->item_ready;
    bool sums_taken = top->sums_valid && top->sums_ready;
    if (sums_taken) run.received.push_back(unpack(top->sums_kind, top->sums_data));

    top->clk = 1;
    top->eval();

    if (item_taken) {
      run.taken[next++] = cycle;
      last_activity = cycle;
    }
    if (sums_taken) {
      last_activity = cycle;
      if (run.received.back().kind == 'X') ++ends;
    }
    if (top->clusters_dropped != dropped_before) {
      if (top->clusters_dropped != dropped_before + 1) fail("drop counter stepped by more than one in a cycle");
      run.drops.push_back(cycle);
      dropped_before = top->clusters_dropped;
    }
    ++cycle;
    if (next == items.size() && ends >= setup.expected_ends && cycle > last_activity + 200) break;
    if (cycle > limit) fail(pattern.text + ": time-out after " + std::to_string(cycle) + " cycles");
  }

  run.clusters_out = top->clusters_out;
  run.clusters_dropped = top->clusters_dropped;
  run.noise_clusters = top->noise_clusters;
  run.cycles = cycle;
  top->final();
  return run;
}

// CHECKS
struct Checker {
  std::string label;
  int errors = 0;

  void error(const std::string& message) {
    if (++errors <= 8) std::fprintf(stderr, "tb_finder_pace: %s: %s\n", label.c_str(), message.c_str());
  }
};

// Records in model order, a missing record only where a drop was counted,
// every marker present, and each fragment end carrying its drops.
void check_records(Checker& check, const std::vector<Output>& expected, const Run& run) {
  size_t r = 0;
  uint64_t missing = 0, missing_charge = 0, missing_total = 0;
  size_t markers_expected = 0, markers_received = 0;
  for (const Output& out : run.received) markers_received += out.kind != 'C';

  for (const Output& want : expected) {
    if (check.errors) break;
    const Output* got = r < run.received.size() ? &run.received[r] : nullptr;
    if (want.kind == 'C') {
      if (got && same(want, *got)) {
        ++r;
      } else {
        ++missing;
        missing_charge += want.field[3];
      }
      continue;
    }

    ++markers_expected;
    if (!got || got->kind != want.kind) {
      check.error("expected " + show(want) + ", received " + (got ? show(*got) : std::string("nothing")));
      break;
    }
    if (want.kind == 'B') {
      if (!same(want, *got)) check.error("event start " + show(*got) + " where " + show(want) + " was due");
      if (missing) check.error(std::to_string(missing) + " records missing before " + show(want));
      ++r;
      continue;
    }

    Output adjusted = want;
    if (missing) adjusted.field[0] |= 1u << 5;
    adjusted.field[1] += missing;
    adjusted.field[2] += missing_charge;
    if (!same(adjusted, *got))
      check.error("event end " + show(*got) + " where " + show(adjusted) + " was due (" + std::to_string(missing) +
                  " records missing, " + std::to_string(missing_charge) + " charge)");
    missing_total += missing;
    missing = missing_charge = 0;
    ++r;
  }
  if (!check.errors && r != run.received.size())
    check.error(std::to_string(run.received.size() - r) + " outputs beyond the model's, first " + show(run.received[r]));
  if (!check.errors && markers_received != markers_expected)
    check.error(std::to_string(markers_received) + " event markers received, " + std::to_string(markers_expected) +
                " expected");
  if (!check.errors && missing_total != run.clusters_dropped)
    check.error(std::to_string(missing_total) + " records missing against a drop counter of " +
                std::to_string(run.clusters_dropped));
}

// Output charge plus noise and dropped charge equals the fragment's sample
// charge, and the output-drop flag is set exactly when a drop was counted.
void check_fragments(Checker& check, const std::vector<Item>& items, const Run& run) {
  std::vector<uint64_t> sample_charge;
  bool open = false;
  for (const Item& item : items) {
    if (item.kind == 'B') {
      sample_charge.push_back(0);
      open = true;
    } else if (item.kind == 'X') {
      open = false;
    } else if (item.kind == 'S') {
      if (!open) check.error("sample outside a fragment in the items file");
      else sample_charge.back() += item.field[1];
    }
  }

  size_t fragment = 0;
  uint64_t record_charge = 0;
  for (const Output& out : run.received) {
    if (out.kind == 'B') record_charge = 0;
    if (out.kind == 'C') record_charge += out.field[3];
    if (out.kind != 'X') continue;
    if (fragment >= sample_charge.size()) {
      check.error("more event ends than fragments");
      return;
    }
    std::string name = "fragment " + std::to_string(fragment);
    if (out.field[2] == 0xFFFFFFFFull) check.error(name + ": lost charge saturated, balance cannot be checked");
    if (record_charge + out.field[2] != sample_charge[fragment])
      check.error(name + ": records " + std::to_string(record_charge) + " + noise and dropped " +
                  std::to_string(out.field[2]) + " != samples " + std::to_string(sample_charge[fragment]));
    bool flagged = (out.field[0] >> 5) & 1u;
    if (flagged != (out.field[1] != 0))
      check.error(name + ": output-drop flag " + std::to_string(flagged) + " with " + std::to_string(out.field[1]) +
                  " drops counted");
    ++fragment;
  }
  if (fragment != sample_charge.size())
    check.error(std::to_string(fragment) + " event ends for " + std::to_string(sample_charge.size()) + " fragments");
}

// A drop needs the candidate queue at half full or more within the latency.
void check_drop_level(Checker& check, const Run& run) {
  for (uint64_t cycle : run.drops) {
    uint64_t first = cycle > DROP_LATENCY ? cycle - DROP_LATENCY : 0;
    uint16_t level = *std::max_element(run.fill.begin() + first, run.fill.begin() + cycle + 1);
    if (level < HALF_QUEUE) {
      check.error("drop in cycle " + std::to_string(cycle) + " with the candidate queue at most " +
                  std::to_string(level) + " tokens over the " + std::to_string(DROP_LATENCY) + " cycles before");
      return;
    }
  }
}

// The output may delay an item only once the candidate queue has reached the
// stop level, so until then every item is taken in the same cycle as with the
// output always ready.
void check_input(Checker& check, const Run& reference, const Run& run, int stop_level) {
  auto first_at = [&](const Run& r) {
    for (size_t c = 0; c < r.fill.size(); ++c)
      if (r.fill[c] >= stop_level) return uint64_t(c);
    return UINT64_MAX;
  };
  uint64_t stop = std::min(first_at(reference), first_at(run));
  for (size_t i = 0; i < run.taken.size(); ++i) {
    if (run.taken[i] == reference.taken[i]) continue;
    uint64_t due = reference.taken[i];
    if (stop <= due) return;
    uint16_t level = *std::max_element(run.fill.begin(), run.fill.begin() + std::min<size_t>(due + 1, run.fill.size()));
    check.error("item " + std::to_string(i) + " taken in cycle " + std::to_string(run.taken[i]) + " instead of " +
                std::to_string(due) + ", candidate queue at most " + std::to_string(level) + " tokens by then");
    return;
  }
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string items_path, sums_path, counters_path;
  int link = 0;
  int stop_level = SUMS_CAPACITY;
  bool paced = false;
  Setup setup;
  setup.argc = argc;
  setup.argv = argv;
  std::vector<Pattern> patterns;

  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) fail("missing value for " + arg);
      return argv[++i];
    };
    if (arg == "--items") items_path = value();
    else if (arg == "--sums") sums_path = value();
    else if (arg == "--counters") counters_path = value();
    else if (arg == "--link") link = std::stoi(value());
    else if (arg == "--peak-threshold") setup.peak_threshold = std::stoi(value());
    else if (arg == "--split-fraction") setup.split_fraction = std::stoi(value());
    else if (arg == "--stop-level") stop_level = std::stoi(value());
    else if (arg == "--paced") paced = true;
    else if (arg == "--pattern") patterns.push_back(parse_pattern(value()));
    else if (arg[0] == '+') continue;
    else fail("unknown option " + arg);
  }
  if (items_path.empty() || sums_path.empty() || counters_path.empty() || patterns.empty())
    fail("usage: tb_finder_pace --items F --sums F --counters F [--link K] [--paced] [--stop-level N] --pattern P...");

  setup.items = read_items(items_path);
  std::vector<Output> expected = read_sums(sums_path);
  uint64_t expected_noise = counter_value(counters_path, "noise_clusters", link);
  uint64_t expected_clusters = 0;
  for (const Output& out : expected) {
    setup.expected_ends += out.kind == 'X';
    expected_clusters += out.kind == 'C';
  }

  // Items come at once, or as the link words arrive at 60 M/s into 75 MHz.
  uint64_t words = 0;
  for (const Item& item : setup.items) {
    words += item.words;
    setup.arrival.push_back(paced ? (words * 5 + 3) / 4 : 0);
  }

  Run reference = simulate(setup, parse_pattern("every=1"));

  int failed = 0;
  for (const Pattern& pattern : patterns) {
    Run run = simulate(setup, pattern);
    Checker check{"link " + std::to_string(link) + " " + pattern.text};

    check_records(check, expected, run);
    check_fragments(check, setup.items, run);
    check_drop_level(check, run);
    check_input(check, reference, run, stop_level);

    if (run.clusters_out + run.clusters_dropped != expected_clusters || run.noise_clusters != expected_noise)
      check.error("counters out " + std::to_string(run.clusters_out) + " dropped " +
                  std::to_string(run.clusters_dropped) + " noise " + std::to_string(run.noise_clusters) +
                  ", expected out+dropped " + std::to_string(expected_clusters) + " noise " +
                  std::to_string(expected_noise));

    uint16_t peak = *std::max_element(run.fill.begin(), run.fill.end());
    if (pattern.expect == "none" && peak >= HALF_QUEUE)
      check.error("the pattern let the candidate queue reach " + std::to_string(peak) +
                  " tokens, so it cannot show the no-drop rule");
    else if (pattern.expect == "none" && run.clusters_dropped)
      check.error(std::to_string(run.clusters_dropped) + " clusters dropped below the pacing limit");
    if (pattern.expect == "drops" && !run.clusters_dropped)
      check.error("no cluster dropped, so the run does not show the drop accounting");

    std::printf("tb_finder_pace: %s link %d %s%s cycles %llu peak_fill %u clusters %llu dropped %u\n",
                check.errors ? "FAIL" : "PASS", link, paced ? "paced " : "", pattern.text.c_str(),
                (unsigned long long)run.cycles, peak, (unsigned long long)expected_clusters, run.clusters_dropped);
    failed += check.errors != 0;
  }
  return failed ? 1 : 0;
}
