#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <type_traits>

#include "tpc.h"

namespace tpc {

static_assert(std::is_standard_layout_v<FinderStats> && sizeof(FinderStats) % sizeof(uint64_t) == 0);

// every field is a uint64_t count
void FinderStats::add(const FinderStats& other) {
  const uint64_t* source = reinterpret_cast<const uint64_t*>(&other);
  uint64_t* target = reinterpret_cast<uint64_t*>(this);
  for (size_t i = 0; i < sizeof(FinderStats) / sizeof(uint64_t); ++i) target[i] += source[i];
}

Finder::Finder(const Config& config) : histogram(HIST_CHANNELS), config_(config) {
  for (auto& row : histogram) row.fill(0);
}

static void fail(const char* what) {
  std::fprintf(stderr, "tpcmodel: %s\n", what);
  std::exit(2);
}

static int saturated_add(int a, int b) { return std::min(SATURATED_MAX, a + b); }

void Finder::note(const char* format, ...) {
  if (!trace) return;
  va_list arguments;
  va_start(arguments, format);
  std::vfprintf(trace, format, arguments);
  va_end(arguments);
  std::fputc('\n', trace);
}

// ITEMS
void Finder::push(const Item& item, std::vector<SumsItem>& out) {
  out_ = &out;
  switch (item.kind) {
    case ITEM_EVENT_START: {
      if (open_) fail("event start inside an open fragment");
      note("event %u", item.event);
      open_ = true;
      flags_ = 0;
      fragment_charge_ = fragment_output_ = fragment_lost_ = 0;
      have_pad_ = false;
      have_stored_pad_ = false;
      stored_.clear();
      ++stats.fragments;
      SumsItem start{SUMS_EVENT_START};
      start.event = item.event;
      out.push_back(start);
      break;
    }
    case ITEM_PAD:
      if (!open_) fail("pad item outside a fragment");
      end_pad();
      have_pad_ = true;
      row_ = item.row;
      pad_ = item.pad;
      channel_ = item.channel;
      break;
    case ITEM_SAMPLE:
      if (!open_ || !have_pad_) fail("sample item outside a pad");
      fragment_charge_ += item.charge;
      stats.sample_charge += item.charge;
      sample({item.time, item.charge, item.saturated});
      break;
    case ITEM_EVENT_END:
      if (!open_) fail("event end outside a fragment");
      end_pad();
      finish_all();
      end_fragment(item.flags, out);
      break;
    default:
      fail("unknown item kind");
  }
}

// TIME SPLIT
void Finder::sample(const Sample& s) {
  if (in_run_ && s.time != last_time_ + 1) end_run();
  last_time_ = s.time;

  if (!in_run_) {
    in_run_ = true;
    piece_ = {s};
    tail_.clear();
    piece_max_ = s.charge;
    valley_ = false;
    after_split_ = false;
    return;
  }

  int f = config_.split_fraction;
  if (s.time - piece_.front().time == CANDIDATE_MAX_SAMPLES) {
    piece_.insert(piece_.end(), tail_.begin(), tail_.end());
    emit(piece_, true);
    piece_ = {s};
    tail_.clear();
    piece_max_ = s.charge;
    valley_ = false;
    after_split_ = false;
  } else if (!valley_) {
    piece_.push_back(s);
    if (s.charge > piece_max_) {
      piece_max_ = s.charge;
    } else if (s.charge < piece_max_) {
      valley_ = true;
      valley_min_ = s.charge;
      valley_time_ = s.time;
      tail_max_ = 0;
    }
  } else if (s.charge < valley_min_) {
    piece_.insert(piece_.end(), tail_.begin(), tail_.end());
    piece_.push_back(s);
    tail_.clear();
    valley_min_ = s.charge;
    valley_time_ = s.time;
    tail_max_ = 0;
  } else {
    tail_.push_back(s);
    tail_max_ = std::max(tail_max_, s.charge);
    if (16 * valley_min_ < f * std::min(piece_max_, tail_max_)) {
      emit(piece_, false);
      piece_ = tail_;
      tail_.clear();
      piece_max_ = tail_max_;
      valley_ = false;
      after_split_ = true;
      ++stats.time_splits;
    } else if (tail_max_ >= piece_max_) {
      piece_.insert(piece_.end(), tail_.begin(), tail_.end());
      tail_.clear();
      piece_max_ = tail_max_;
      valley_ = false;
    }
  }
}

void Finder::end_run() {
  if (!in_run_) return;
  piece_.insert(piece_.end(), tail_.begin(), tail_.end());
  emit(piece_, false);
  in_run_ = false;
}

void Finder::emit(const std::vector<Sample>& samples, bool time_cap) {
  Candidate c{};
  c.lo = samples.front().time;
  c.hi = samples.back().time;
  c.time_cap = time_cap;
  c.after_split = after_split_;
  for (const Sample& s : samples) {
    c.q += s.charge;
    c.t1 += int64_t(s.charge) * s.time;
    c.t2 += int64_t(s.charge) * s.time * s.time;
    c.qmax = std::max(c.qmax, s.charge);
    c.saturated += s.saturated;
  }
  if (c.hi - c.lo + 1 != int(samples.size()) || int(samples.size()) > CANDIDATE_MAX_SAMPLES)
    fail("candidate is not a run of at most 64 samples");

  if (int(candidates_.size()) == CANDIDATES_PER_PAD) {
    flags_ |= 1u << FLAG_CANDIDATE_OVERFLOW;
    fragment_lost_ += c.q;
    ++stats.overflow_candidates;
    stats.overflow_charge += c.q;
    return;
  }
  ++stats.candidates;
  if (c.after_split) stats.time_split_charge += c.q;
  if (time_cap) {
    ++stats.time_caps;
    stats.time_cap_charge += c.q;
  }
  note("candidate row %d pad %d t %d-%d q %lld qmax %d%s", row_, pad_, c.lo, c.hi, (long long)c.q, c.qmax,
       time_cap ? " time_cap" : "");
  candidates_.push_back(c);
}

// MERGE WALK
void Finder::end_pad() {
  end_run();
  if (!have_pad_) return;

  bool adjacent = have_stored_pad_ && stored_row_ == row_ && stored_pad_ + 1 == pad_;
  if (!adjacent) finish_all();

  std::vector<Cluster> next;
  walk(next);
  stored_ = std::move(next);
  have_stored_pad_ = true;
  stored_row_ = row_;
  stored_pad_ = pad_;
  candidates_.clear();
  have_pad_ = false;
}

static bool overlap(int lo_a, int hi_a, int lo_b, int hi_b) { return lo_a <= hi_b && lo_b <= hi_a; }

void Finder::walk(std::vector<Cluster>& next) {
  size_t passed = 0;
  int threshold = config_.peak_threshold;
  int64_t f = config_.split_fraction;

  for (size_t index = 0; index < candidates_.size(); ++index) {
    const Candidate& c = candidates_[index];

    // stored clusters that no later candidate can reach
    while (passed < stored_.size() && stored_[passed].hi < c.lo) finish(stored_[passed++], next);

    // overlaps, backward and forward tests
    size_t end = passed;
    while (end < stored_.size() && stored_[end].lo <= c.hi) ++end;
    bool backward_peak = c.qmax > threshold;
    int target = -1;
    for (size_t j = passed; j < end; ++j) {
      Cluster& y = stored_[j];
      if (!overlap(y.lo, y.hi, c.lo, c.hi)) fail("stored list out of time order");
      if (c.qmax <= y.qmax_last) backward_peak = false;
      if (c.qmax > y.qmax_last) y.cancelled = true;

      // a continuation still open as the previous candidate's entry loses its provisional peak
      if (y.cancelled && y.continued && y.continuation == int(next.size()) - 1 && next.back().provisional) {
        note("  t %d-%d withdraws the peak of t %d-%d", c.lo, c.hi, next.back().lo, next.back().hi);
        next.back().peaked = false;
        next.back().provisional = false;
        next.back().origin = ORIGIN_WITHDRAWN;
        ++stats.withdrawn_peaks;
      }
      y.last_entry = int(next.size());
      if (target < 0 && !y.continued) target = int(j);
    }

    // placement
    bool start_new = target < 0;
    const char* reason = "no target";
    Origin origin = target < 0 && end > passed ? ORIGIN_TAKEN : ORIGIN_FRESH;
    if (target >= 0) {
      Cluster& y = stored_[target];
      int pads = pad_ - y.sums.first_pad + 1;
      int extent = std::max(y.tmax, c.hi) - std::min(y.sums.tmin, c.lo) + 1;
      bool pad_cap = pads > CLUSTER_MAX_PADS;
      bool time_cap = extent > CLUSTER_MAX_TIME;
      bool pad_split = backward_peak && 16 * y.q_last < f * std::min(y.q_max_pad, c.q);
      if (pad_cap) y.sums.pad_cap = true;
      if (time_cap) y.sums.time_cap = true;
      if (pad_cap || time_cap) {
        reason = pad_cap ? "pad cap" : "time cap";
        origin = ORIGIN_CAP;
        ++stats.cap_splits;
        stats.cap_split_charge += c.q;
        start_new = true;
      } else if (pad_split) {
        reason = "pad split";
        ++stats.pad_splits;
        stats.pad_split_charge += c.q;
        start_new = true;
      }
    }

    Cluster entry;
    ClusterSums& sums = entry.sums;
    if (start_new) {
      sums.row = row_;
      sums.first_pad = pad_;
      sums.tmin = c.lo;
      sums.q = c.q;
      sums.t1 = c.t1;
      sums.t2 = c.t2;
      sums.p1 = c.q * pad_;
      sums.p2 = c.q * pad_ * pad_;
      sums.qpeak = c.qmax;
      sums.peak_channel = channel_;
      sums.saturated = std::min(SATURATED_MAX, c.saturated);
      sums.time_cap = c.time_cap;
      entry.pad_count = 1;
      entry.tmax = c.hi;
      entry.q_max_pad = c.q;
      entry.peaked = false;
      entry.origin = origin;
    } else {
      Cluster& y = stored_[target];
      entry.sums = y.sums;
      entry.pad_count = y.pad_count + 1;
      entry.tmax = std::max(y.tmax, c.hi);
      sums.tmin = std::min(sums.tmin, c.lo);
      sums.q += c.q;
      sums.t1 += c.t1;
      sums.t2 += c.t2;
      sums.p1 += c.q * pad_;
      sums.p2 += c.q * pad_ * pad_;
      if (c.qmax > sums.qpeak) {
        sums.qpeak = c.qmax;
        sums.peak_channel = channel_;
      }
      sums.saturated = saturated_add(sums.saturated, c.saturated);
      sums.time_cap = sums.time_cap || c.time_cap;
      entry.q_max_pad = std::max(y.q_max_pad, c.q);
      entry.provisional = !y.peaked && y.backward_peak && !y.cancelled;
      entry.peaked = y.peaked || entry.provisional;
      entry.origin = y.origin;
      y.continued = true;
      y.continuation = int(next.size());
    }
    entry.lo = c.lo;
    entry.hi = c.hi;
    entry.q_last = c.q;
    entry.qmax_last = c.qmax;
    entry.backward_peak = backward_peak;
    if (start_new)
      note("  t %d-%d starts a cluster (%s), peak test %d", c.lo, c.hi, reason, backward_peak);
    else
      note("  t %d-%d continues t %d-%d, peak test %d, peaked %d", c.lo, c.hi, stored_[target].lo, stored_[target].hi,
           backward_peak, entry.peaked);
    next.push_back(entry);
  }

  while (passed < stored_.size()) finish(stored_[passed++], next);
}

void Finder::finish(Cluster& y, std::vector<Cluster>& next) {
  if (y.continued) {
    if (y.cancelled && next[y.continuation].provisional) ++stats.late_cancels;
    return;
  }
  if (y.peaked || (y.backward_peak && !y.cancelled)) {
    output(y, false);
    return;
  }
  if (y.last_entry < 0) {
    leave(y);
    return;
  }
  note("  merge t %d-%d into t %d-%d", y.lo, y.hi, next[y.last_entry].lo, next[y.last_entry].hi);

  // peakless merge into the entry of the last overlapped candidate
  Cluster& entry = next[y.last_entry];
  ClusterSums& sums = entry.sums;
  int entry_last_pad = sums.first_pad + entry.pad_count - 1;
  int first_pad = std::min(sums.first_pad, y.sums.first_pad);
  int tmin = std::min(sums.tmin, y.sums.tmin);
  int tmax = std::max(entry.tmax, y.tmax);
  if (entry_last_pad - first_pad + 1 > CLUSTER_MAX_PADS || tmax - tmin + 1 > CLUSTER_MAX_TIME) {
    leave(y);
    return;
  }
  entry.pad_count = entry_last_pad - first_pad + 1;
  entry.tmax = tmax;
  sums.first_pad = first_pad;
  sums.tmin = tmin;
  sums.q += y.sums.q;
  sums.t1 += y.sums.t1;
  sums.t2 += y.sums.t2;
  sums.p1 += y.sums.p1;
  sums.p2 += y.sums.p2;
  if (y.sums.qpeak > sums.qpeak) {
    sums.qpeak = y.sums.qpeak;
    sums.peak_channel = y.sums.peak_channel;
  }
  sums.saturated = saturated_add(sums.saturated, y.sums.saturated);
  sums.merged = true;
  sums.time_cap = sums.time_cap || y.sums.time_cap;
  sums.pad_cap = sums.pad_cap || y.sums.pad_cap;
  ++stats.peakless_merges;
  stats.peakless_merge_charge += y.sums.q;
}

void Finder::finish_all() {
  for (Cluster& y : stored_) {
    if (y.peaked || y.backward_peak)
      output(y, false);
    else
      leave(y);
  }
  stored_.clear();
  have_stored_pad_ = false;
}

// A peakless cluster that no entry takes keeps its charge in a record of its
// own when a candidate of it passed the threshold, and is noise otherwise.
void Finder::leave(const Cluster& y) {
  if (y.sums.qpeak <= config_.peak_threshold) {
    drop_noise(y);
    return;
  }
  ++stats.peakless_records;
  stats.peakless_charge += y.sums.q;
  ++stats.peakless_by_origin[y.origin];
  output(y, true);
}

// OUTPUT
void Finder::output(const Cluster& cluster, bool peakless) {
  ClusterSums sums = cluster.sums;
  if (peakless) sums.qpeak = 0;
  if (sums.q >= (1 << 19) || sums.t1 >= (int64_t(1) << 29) || sums.t2 >= (int64_t(1) << 39) ||
      sums.p1 >= (int64_t(1) << 27) || sums.p2 >= (int64_t(1) << 35))
    fail("cluster sums exceed their widths");

  note("  output row %d pads %d+%d t %d-%d q %lld%s", sums.row, sums.first_pad, cluster.pad_count, sums.tmin,
       cluster.tmax, (long long)sums.q, peakless ? " peakless" : "");
  SumsItem item{SUMS_CLUSTER};
  item.cluster = sums;
  out_->push_back(item);

  int bin = std::min<int64_t>(HIST_BINS - 1, sums.q >> config_.hist_shift);
  int& count = histogram[sums.peak_channel][bin];
  count = std::min(HIST_COUNT_MAX, count + 1);

  fragment_output_ += sums.q;
  ++stats.clusters_out;
  stats.charge_out += sums.q;
}

void Finder::drop_noise(const Cluster& cluster) {
  note("  noise row %d pads %d+%d t %d-%d q %lld qpeak %d", cluster.sums.row, cluster.sums.first_pad,
       cluster.pad_count, cluster.sums.tmin, cluster.tmax, (long long)cluster.sums.q, cluster.sums.qpeak);
  fragment_lost_ += cluster.sums.q;
  ++stats.noise_drops;
  stats.noise_charge += cluster.sums.q;
  if (cluster.sums.qpeak > config_.peak_threshold) {
    ++stats.peaked_noise_drops;
    stats.peaked_noise_charge += cluster.sums.q;
  }
}

void Finder::end_fragment(uint16_t decoder_flags, std::vector<SumsItem>& out) {
  if (fragment_output_ + fragment_lost_ != fragment_charge_) {
    std::fprintf(stderr,
                 "tpcmodel: charge not conserved in fragment: output %llu + lost %llu != samples %llu\n",
                 (unsigned long long)fragment_output_, (unsigned long long)fragment_lost_,
                 (unsigned long long)fragment_charge_);
    std::abort();
  }

  SumsItem end{SUMS_EVENT_END};
  end.flags = decoder_flags | flags_;
  end.drop_count = 0;
  end.lost_charge = uint32_t(std::min<uint64_t>(fragment_lost_, 0xFFFFFFFFu));
  out.push_back(end);
  open_ = false;
}

}  // namespace tpc
