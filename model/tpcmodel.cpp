#include <cstdio>
#include <cstring>
#include <filesystem>
#include <fstream>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "tpc.h"

using namespace tpc;

namespace {

struct LinkCounters {
  ReceiverCounters receiver;
  uint64_t format_errors = 0;
  uint64_t clusters_out = 0, clusters_dropped = 0, noise_clusters = 0;
  uint64_t records = 0, records_over_limit = 0;
};

class Output {
 public:
  explicit Output(const std::string& path) : file_(std::fopen(path.c_str(), "w")) {
    if (!file_) throw std::runtime_error("cannot write " + path);
  }
  ~Output() { std::fclose(file_); }
  FILE* get() { return file_; }

 private:
  FILE* file_;
};

// LINK FILE
std::vector<uint16_t> read_link(const std::string& path, int& fragments) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open " + path);
  std::vector<uint16_t> words;
  std::string line;
  int number = 0;
  fragments = 0;
  while (std::getline(file, line)) {
    ++number;
    if (!line.empty() && line.back() == '\r') line.pop_back();
    bool hex_word = line.size() == 3 && line.find_first_not_of("0123456789abcdefABCDEF") == std::string::npos;
    bool event = line.size() == 8 && line.compare(0, 2, "E ") == 0 &&
                 line.find_first_not_of("0123456789abcdefABCDEF", 2) == std::string::npos;
    if (hex_word)
      words.push_back(uint16_t(std::stoul(line, nullptr, 16)));
    else if (event)
      ++fragments;
    else
      throw std::runtime_error(path + ":" + std::to_string(number) + ": expected a 3-digit word or 'E' and 6 digits");
  }
  return words;
}

void print_fraction(const char* name, uint64_t count, uint64_t charge, const FinderStats& s) {
  std::printf("%-18s %9llu %9.4f %12llu %9.4f\n", name, (unsigned long long)count,
              s.clusters_out ? double(count) / double(s.clusters_out) : 0.0, (unsigned long long)charge,
              s.sample_charge ? double(charge) / double(s.sample_charge) : 0.0);
}

void print_stats(const FinderStats& s, uint64_t link_words) {
  std::printf("fragments          %9llu\n", (unsigned long long)s.fragments);
  std::printf("link words         %9llu\n", (unsigned long long)link_words);
  std::printf("sample charge      %9llu\n", (unsigned long long)s.sample_charge);
  std::printf("candidates         %9llu\n", (unsigned long long)s.candidates);
  std::printf("clusters out       %9llu\n", (unsigned long long)s.clusters_out);
  if (s.clusters_out)
    std::printf("link words/cluster %9.2f\n", double(link_words) / double(s.clusters_out));
  std::printf("\n%-18s %9s %9s %12s %9s\n", "", "count", "/cluster", "charge", "/charge");
  print_fraction("output", s.clusters_out, s.charge_out, s);
  print_fraction("time splits", s.time_splits, s.time_split_charge, s);
  print_fraction("time caps", s.time_caps, s.time_cap_charge, s);
  print_fraction("pad splits", s.pad_splits, s.pad_split_charge, s);
  print_fraction("cap splits", s.cap_splits, s.cap_split_charge, s);
  print_fraction("peakless merges", s.peakless_merges, s.peakless_merge_charge, s);
  print_fraction("noise drops", s.noise_drops, s.noise_charge, s);
  print_fraction("  above threshold", s.peaked_noise_drops, s.peaked_noise_charge, s);
  print_fraction("overflow", s.overflow_candidates, s.overflow_charge, s);
  print_fraction("peakless records", s.peakless_records, s.peakless_charge, s);
  std::printf("  beside a continued cluster %llu, after a cap %llu, peak withdrawn %llu, other %llu\n",
              (unsigned long long)s.peakless_by_origin[1], (unsigned long long)s.peakless_by_origin[2],
              (unsigned long long)s.peakless_by_origin[3], (unsigned long long)s.peakless_by_origin[0]);
  std::printf("withdrawn peaks    %9llu\n", (unsigned long long)s.withdrawn_peaks);
  std::printf("late cancels       %9llu\n", (unsigned long long)s.late_cancels);
}

int run(const std::string& case_dir, const std::string& out_dir, bool stats, bool trace) {
  Config config = read_config(case_dir + "/config.txt");
  std::filesystem::create_directories(out_dir);

  std::vector<LinkCounters> counters(config.links);
  FinderStats total;
  uint64_t link_words = 0;

  for (int link = 0; link < config.links; ++link) {
    std::string k = std::to_string(link);
    Table table = read_table(case_dir + "/table" + k + ".hex");
    int fragments = 0;
    std::vector<uint16_t> words = read_link(case_dir + "/link" + k + ".txt", fragments);
    if (fragments != config.events)
      throw std::runtime_error("link" + k + ".txt: " + std::to_string(fragments) + " fragments, config says " +
                               std::to_string(config.events));
    link_words += words.size();

    // receiver
    LinkReceiver receiver;
    std::vector<Entry> entries;
    for (uint16_t word : words) receiver.push(word, entries);

    // decoder
    Decoder decoder(table);
    std::vector<Item> items;
    for (const Entry& entry : entries) decoder.push(entry, items);
    {
      Output out(out_dir + "/items" + k + ".txt");
      for (const Item& i : items) {
        if (i.kind == ITEM_SAMPLE) std::fprintf(out.get(), "S %d %d %d\n", i.time, i.charge, i.saturated);
        if (i.kind == ITEM_PAD) std::fprintf(out.get(), "P %d %d %d\n", i.row, i.pad, i.channel);
        if (i.kind == ITEM_EVENT_START) std::fprintf(out.get(), "B %u\n", i.event);
        if (i.kind == ITEM_EVENT_END) std::fprintf(out.get(), "X %04x\n", i.flags);
      }
    }

    // finder
    Finder finder(config);
    std::vector<SumsItem> sums;
    {
      std::unique_ptr<Output> trace_file;
      if (trace) {
        trace_file = std::make_unique<Output>(out_dir + "/trace" + k + ".txt");
        finder.trace = trace_file->get();
      }
      for (const Item& item : items) finder.push(item, sums);
      finder.trace = nullptr;
    }
    {
      Output out(out_dir + "/sums" + k + ".txt");
      for (const SumsItem& s : sums) {
        const ClusterSums& c = s.cluster;
        if (s.kind == SUMS_CLUSTER)
          std::fprintf(out.get(), "C %d %d %d %lld %lld %lld %lld %lld %d %d %d %d %d %d\n", c.row, c.first_pad,
                       c.tmin, (long long)c.q, (long long)c.t1, (long long)c.t2, (long long)c.p1, (long long)c.p2,
                       c.qpeak, c.peak_channel, c.saturated, c.merged, c.time_cap, c.pad_cap);
        if (s.kind == SUMS_EVENT_START) std::fprintf(out.get(), "B %u\n", s.event);
        if (s.kind == SUMS_EVENT_END) std::fprintf(out.get(), "X %04x %u %u\n", s.flags, s.drop_count, s.lost_charge);
      }
    }

    // normalizer, formatter and the record limit
    {
      Output out(out_dir + "/records" + k + ".txt");
      int in_fragment = 0;
      bool limited = false;
      for (const SumsItem& s : sums) {
        if (s.kind == SUMS_EVENT_START) {
          std::fprintf(out.get(), "F %06x\n", s.event);
          in_fragment = 0;
          limited = false;
        } else if (s.kind == SUMS_CLUSTER) {
          if (in_fragment == config.record_limit) {
            limited = true;
            ++counters[link].records_over_limit;
            continue;
          }
          ++in_fragment;
          ++counters[link].records;
          Record r = make_record(s.cluster);
          std::fprintf(out.get(), "R %08x %08x %08x\n", r.word[0], r.word[1], r.word[2]);
        } else {
          uint16_t flags = s.flags | (limited ? 1u << FLAG_RECORD_LIMIT : 0u);
          std::fprintf(out.get(), "X %04x %u %u\n", flags, s.drop_count, s.lost_charge);
        }
      }
    }

    // histogram
    {
      Output out(out_dir + "/histogram" + k + ".txt");
      for (const auto& row : finder.histogram) {
        for (int bin = 0; bin < HIST_BINS; ++bin) std::fprintf(out.get(), bin ? " %d" : "%d", row[bin]);
        std::fprintf(out.get(), "\n");
      }
    }

    counters[link].receiver = receiver.counters;
    counters[link].format_errors = decoder.format_errors;
    counters[link].clusters_out = finder.stats.clusters_out;
    counters[link].noise_clusters = finder.stats.noise_drops;
    total.add(finder.stats);
  }

  // counters
  {
    Output out(out_dir + "/counters.txt");
    for (int link = 0; link < config.links; ++link) {
      const LinkCounters& c = counters[link];
      const std::pair<const char*, uint64_t> values[] = {
          {"frames", c.receiver.frames},         {"crc_errors", c.receiver.crc_errors},
          {"lock_losses", c.receiver.lock_losses}, {"format_errors", c.format_errors},
          {"clusters_out", c.clusters_out},      {"clusters_dropped", c.clusters_dropped},
          {"noise_clusters", c.noise_clusters},  {"records", c.records},
          {"records_over_limit", c.records_over_limit}};
      for (const auto& [name, value] : values)
        std::fprintf(out.get(), "%s %d %llu\n", name, link, (unsigned long long)value);
    }
  }

  if (stats) print_stats(total, link_words);
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  std::vector<std::string> paths;
  bool stats = false, trace = false, unknown = false;
  for (int i = 1; i < argc; ++i) {
    if (std::strcmp(argv[i], "--stats") == 0)
      stats = true;
    else if (std::strcmp(argv[i], "--trace") == 0)
      trace = true;
    else if (argv[i][0] == '-')
      unknown = true;
    else
      paths.push_back(argv[i]);
  }
  if (unknown || paths.size() != 2) {
    std::fprintf(stderr, "usage: tpcmodel CASE_DIR OUT_DIR [--stats] [--trace]\n");
    return 1;
  }
  try {
    return run(paths[0], paths[1], stats, trace);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "tpcmodel: %s\n", error.what());
    return 1;
  }
}
