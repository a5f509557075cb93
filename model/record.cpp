#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "tpc.h"

namespace tpc {

// NORMALIZER
uint64_t isqrt(uint64_t value) {
  uint64_t root = 0;
  for (uint64_t bit = uint64_t(1) << 62; bit != 0; bit >>= 2) {
    if (value >= root + bit) {
      value -= root + bit;
      root = (root >> 1) + bit;
    } else {
      root >>= 1;
    }
  }
  return root;
}

Record make_record(const ClusterSums& s) {
  int64_t rt = s.tmin, rp = s.first_pad, q = s.q;
  int64_t s1t = s.t1 - rt * q;
  int64_t s2t = s.t2 - 2 * rt * s.t1 + rt * rt * q;
  int64_t s1p = s.p1 - rp * q;
  int64_t s2p = s.p2 - 2 * rp * s.p1 + rp * rp * q;
  if (q <= 0 || s1t < 0 || s2t < 0 || s1p < 0 || s2p < 0)
    throw std::runtime_error("cluster sums below their reference");

  int64_t mt = 64 * s1t / q;
  int64_t mp = 64 * s1p / q;
  int64_t vt = std::max<int64_t>(0, 4096 * s2t / q - mt * mt);
  int64_t vp = std::max<int64_t>(0, 4096 * s2p / q - mp * mp);
  uint32_t time_centroid = uint32_t(64 * rt + mt);
  uint32_t pad_centroid = uint32_t(64 * rp + mp);
  uint32_t time_width = uint32_t(std::min<uint64_t>(isqrt(vt), 2047));
  uint32_t pad_width = uint32_t(std::min<uint64_t>(isqrt(vp), 511));
  uint32_t total = uint32_t(std::min<int64_t>(q, 65535));
  if (time_centroid > 0xFFFF || pad_centroid > 0x3FFF)
    throw std::runtime_error("centroid exceeds its field");

  // flags: 5 merged, 4 charge saturated, 3 time_cap, 2 pad_cap
  bool charge_saturated = s.saturated > 0 || q > 65535;
  uint32_t flags = (s.merged << 3) | (charge_saturated << 2) | (s.time_cap << 1) | s.pad_cap;

  Record r;
  r.word[0] = (time_centroid << 16) | (pad_centroid << 2);
  r.word[1] = (time_width << 21) | (pad_width << 12) | (uint32_t(s.row & 0x3F) << 6) | (flags << 2);
  r.word[2] = (total << 16) | (uint32_t(s.qpeak & 0x3FF) << 6);
  return r;
}

// TABLE ENTRY, {pedestal[9:0], gain[11:0], row[5:0], pad[7:0]}
uint64_t table_pack(const TableEntry& e) {
  return (uint64_t(e.pedestal & 0x3FF) << 26) | (uint64_t(e.gain & 0xFFF) << 14) |
         (uint64_t(e.row & 0x3F) << 8) | uint64_t(e.pad & 0xFF);
}

TableEntry table_unpack(uint64_t v) {
  TableEntry e;
  e.pedestal = int((v >> 26) & 0x3FF);
  e.gain = int((v >> 14) & 0xFFF);
  e.row = int((v >> 8) & 0x3F);
  e.pad = int(v & 0xFF);
  return e;
}

// FILES
static std::string trim(const std::string& text) {
  size_t begin = text.find_first_not_of(" \t\r");
  if (begin == std::string::npos) return "";
  size_t end = text.find_last_not_of(" \t\r");
  return text.substr(begin, end - begin + 1);
}

Config read_config(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open " + path);
  Config config;
  int seen = 0;
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    line = trim(line);
    if (line.empty()) continue;
    std::istringstream fields(line);
    std::string key;
    long value;
    std::string rest;
    if (!(fields >> key >> value) || (fields >> rest))
      throw std::runtime_error(path + ":" + std::to_string(number) + ": expected 'key value'");
    int* field = key == "peak_threshold"   ? &config.peak_threshold
                 : key == "split_fraction" ? &config.split_fraction
                 : key == "record_limit"   ? &config.record_limit
                 : key == "hist_shift"     ? &config.hist_shift
                 : key == "events"         ? &config.events
                 : key == "links"          ? &config.links
                                           : nullptr;
    if (!field) throw std::runtime_error(path + ":" + std::to_string(number) + ": unknown key " + key);
    *field = int(value);
    ++seen;
  }
  if (seen != 6) throw std::runtime_error(path + ": expected six keys");
  if (config.peak_threshold < 0 || config.peak_threshold > 1023 || config.split_fraction < 0 ||
      config.split_fraction > 16 || config.record_limit < 0 || config.record_limit > 16320 ||
      config.hist_shift < 0 || config.hist_shift > 18 || config.links < 1 || config.links > 8)
    throw std::runtime_error(path + ": value out of range");
  return config;
}

Table read_table(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open " + path);
  Table table;
  std::string line;
  int count = 0;
  while (std::getline(file, line)) {
    line = trim(line);
    if (line.empty()) continue;
    if (count == 512 || line.size() != 9 || line.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
      throw std::runtime_error(path + ":" + std::to_string(count + 1) + ": expected 9 hex digits");
    table[count++] = table_unpack(std::stoull(line, nullptr, 16));
  }
  if (count != 512) throw std::runtime_error(path + ": expected 512 entries");
  return table;
}

void write_table(const std::string& path, const Table& table) {
  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) throw std::runtime_error("cannot write " + path);
  for (const TableEntry& e : table) std::fprintf(file, "%09llx\n", (unsigned long long)table_pack(e));
  std::fclose(file);
}

}  // namespace tpc
