// ============================================================================
// checker.cpp : trace and transmit check against the model
// ============================================================================

#include "npb/model.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <fstream>
#include <limits>
#include <map>
#include <ostream>

namespace npb {

namespace {

constexpr uint64_t FOREVER = std::numeric_limits<uint64_t>::max();

// Host writes and frames are only ordered through the testbench's own
// timing, so any event within this distance of a frame may have met it.
constexpr uint64_t HOST_SLACK_NS = 20000;

// A frame is looked up within Q of its end, so a receive reset or a link
// drop can still take frames that ended up to Q before it.
constexpr uint64_t Q_NS = uint64_t(Q_UNITS) * 32 * 1000 / 55;

uint64_t earlier(uint64_t time, uint64_t span) { return time > span ? time - span : 0; }

// End-of-frame time of a record, ns after the core reset (55 MHz counts)
uint64_t stamp_ns(const TraceRecord& record) { return uint64_t(record.timestamp) * 1000 / 55; }

struct Interval {
  uint64_t begin   = 0;
  uint64_t end     = 0;
  uint64_t cut_end = 0;       // last time at which the reset or drop can cut a frame
  uint64_t release = 0;       // earliest end of the hold
  bool meets(uint64_t a, uint64_t b) const { return a <= end && b >= begin; }
  bool cuts(uint64_t a, uint64_t b, uint64_t stamped) const {
    return a <= cut_end && b >= begin && stamped < release;
  }
};

struct FrameState {
  const StimulusEvent* event = nullptr;
  uint64_t start   = 0;       // on the wire, preamble first
  uint64_t end     = 0;
  uint16_t digest_low = 0;
  bool     eligible = false;  // length between FRAME_MIN and FRAME_MAX
  bool     matched  = false;
};

struct ModeChange {
  uint64_t time = 0;
  uint8_t  mode = 0;
};

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

std::string format(const char* pattern, ...) {
  char text[512];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

uint64_t saturate_add(uint64_t a, uint64_t b) { return a > FOREVER - b ? FOREVER : a + b; }

// Wire time of one byte in ns at a port speed
uint64_t byte_ns(unsigned mbps) { return 8000 / mbps; }

class Checker {
 public:
  Checker(const std::vector<StimulusEvent>& stimulus, unsigned stages)
      : stimulus_(stimulus), stages_(stages) {}

  CheckResult run(const std::vector<TraceRecord>& trace, const std::vector<TxFrame>& tx);

 private:
  void replay_host();
  void schedule_frames();
  bool port_possibly_tool(unsigned port, uint64_t begin, uint64_t end, bool& surely) const;
  bool port_interrupted(unsigned port, uint64_t begin, uint64_t end) const;
  bool port_cut(unsigned port, uint64_t begin, uint64_t end, uint64_t stamped) const;
  FrameState* match(const TraceRecord& record);
  FrameState* match_aborted(const TraceRecord& record);
  void check_record(size_t index, const TraceRecord& record);
  void check_unmatched_frames();
  void check_tx(const std::vector<TxFrame>& tx);
  void miss(const std::string& text) {
    result_.misses.push_back("MISS " + text);
    result_.failed++;
  }

  const std::vector<StimulusEvent>& stimulus_;
  unsigned stages_;
  CheckResult result_;

  HostModel host_;
  BucketTable base_buckets_;
  std::vector<std::vector<uint32_t>> later_buckets_ = std::vector<std::vector<uint32_t>>(BUCKETS);
  std::vector<ModeChange> modes_;
  std::array<std::vector<Interval>, PORTS> interrupted_;
  std::vector<FrameState> frames_;
  std::array<std::vector<size_t>, PORTS> port_frames_;
  std::array<size_t, PORTS> first_open_{};

  DigestTable digests_;
  std::array<int64_t, LANES> last_generation_{{-1, -1}};
  std::array<std::vector<std::pair<size_t, const Bytes*>>, PORTS> forwarded_;
  std::map<std::string, uint64_t> excused_;
  uint64_t aborted_matches_ = 0;
  uint64_t cut_good_frames_ = 0;
  uint64_t ambiguous_buckets_ = 0;
};

// ----------------------------------------------------------------------------
// Host replay
// ----------------------------------------------------------------------------
void Checker::replay_host() {
  uint64_t first_frame = FOREVER;
  for (const StimulusEvent& e : stimulus_)
    if (e.kind == 'F')
      first_frame = std::min(first_frame, e.time_ns);

  uint64_t clock         = 0;
  bool     setup         = true;
  uint16_t rejoin_ns_max = 0;
  std::array<uint64_t, PORTS> reset_since;
  reset_since.fill(FOREVER);

  auto rejoin_ns = [&]() { return uint64_t(std::max(rejoin_ns_max, host_.rejoin_us())) * 1000; };

  modes_.push_back({0, host_.port_mode()});
  for (const StimulusEvent& e : stimulus_) {
    if (e.kind != 'W' && e.kind != 'R' && e.kind != 'C' && e.kind != 'D')
      continue;
    clock = std::max(clock, e.time_ns);
    if (setup && clock >= first_frame) {
      base_buckets_ = host_.buckets();
      setup         = false;
    }

    if (e.kind == 'C') {
      host_.commit();
    } else if (e.kind == 'D') {
      if (e.domain.compare(0, 2, "rx") == 0)
        interrupted_[e.port].push_back({earlier(clock, Q_NS),
                                        saturate_add(clock, HOST_SLACK_NS + rejoin_ns()),
                                        clock + HOST_SLACK_NS, clock + rejoin_ns()});
    } else if (e.kind == 'W') {
      uint32_t address = e.address & 0xFFFFFF;
      uint8_t  resets_before = host_.domain_reset();
      host_.write(address, e.data);

      if (address >= REG_BUCKET_BASE && address < REG_BUCKET_BASE + BUCKETS && !setup)
        later_buckets_[address - REG_BUCKET_BASE].push_back(e.data & 0xFFFFFF);
      if (address == REG_PORT_MODE)
        modes_.push_back({clock, host_.port_mode()});
      if (address == REG_REJOIN_US)
        rejoin_ns_max = std::max(rejoin_ns_max, host_.rejoin_us());
      if (address == REG_DOMAIN_RESET) {
        for (unsigned p = 0; p < PORTS; ++p) {
          bool before = (resets_before >> p) & 1, after = (host_.domain_reset() >> p) & 1;
          if (!before && after)
            reset_since[p] = clock;
          if (before && !after) {
            interrupted_[p].push_back({earlier(reset_since[p], Q_NS),
                                       saturate_add(clock, HOST_SLACK_NS + rejoin_ns()),
                                       reset_since[p] + HOST_SLACK_NS, clock + rejoin_ns()});
            reset_since[p] = FOREVER;
          }
        }
      }
    }
  }
  if (setup)
    base_buckets_ = host_.buckets();
  for (unsigned p = 0; p < PORTS; ++p)
    if (reset_since[p] != FOREVER)
      interrupted_[p].push_back(
          {earlier(reset_since[p], Q_NS), FOREVER, reset_since[p] + HOST_SLACK_NS, FOREVER});

  // link drops, with the rejoin time after the clock returns
  std::array<uint64_t, PORTS> down_since;
  down_since.fill(FOREVER);
  for (const StimulusEvent& e : stimulus_) {
    if (e.kind != 'L')
      continue;
    if (!e.value && down_since[e.port] == FOREVER)
      down_since[e.port] = e.time_ns;
    if (e.value && down_since[e.port] != FOREVER) {
      interrupted_[e.port].push_back({earlier(down_since[e.port], Q_NS),
                                      saturate_add(e.time_ns, HOST_SLACK_NS + rejoin_ns()),
                                      down_since[e.port] + HOST_SLACK_NS,
                                      e.time_ns + rejoin_ns()});
      down_since[e.port] = FOREVER;
    }
  }
  for (unsigned p = 0; p < PORTS; ++p)
    if (down_since[p] != FOREVER)
      interrupted_[p].push_back(
          {earlier(down_since[p], Q_NS), FOREVER, down_since[p] + HOST_SLACK_NS, FOREVER});
}

// ----------------------------------------------------------------------------
// Frame schedule. Each frame starts at its time or after the previous frame
// and the interframe gap, at the port speed of that moment (1000 at reset).
// ----------------------------------------------------------------------------
void Checker::schedule_frames() {
  std::array<uint64_t, PORTS> free_at{};
  std::array<std::vector<std::pair<uint64_t, unsigned>>, PORTS> speeds;
  for (const StimulusEvent& e : stimulus_)
    if (e.kind == 'S')
      speeds[e.port].push_back({e.time_ns, e.value});

  for (const StimulusEvent& e : stimulus_) {
    if (e.kind != 'F')
      continue;
    FrameState f;
    f.event = &e;
    f.start = std::max(e.time_ns, free_at[e.port]);
    unsigned mbps = 1000;
    for (const auto& change : speeds[e.port])
      if (change.first <= f.start)
        mbps = change.second;
    f.end      = f.start + (8 + e.bytes.size() + 4) * byte_ns(mbps);
    free_at[e.port] = f.end + 12 * byte_ns(mbps);
    f.eligible = e.bytes.size() >= FRAME_MIN && e.bytes.size() <= FRAME_MAX;
    f.digest_low = uint16_t(frame_digest(e.bytes) & 0xFFFF);
    port_frames_[e.port].push_back(frames_.size());
    frames_.push_back(f);
  }
}

bool Checker::port_possibly_tool(unsigned port, uint64_t begin, uint64_t end,
                                 bool& surely) const {
  uint64_t from = begin > HOST_SLACK_NS ? begin - HOST_SLACK_NS : 0;
  uint64_t to   = saturate_add(end, HOST_SLACK_NS);

  uint8_t at_start = modes_.front().mode;
  for (const ModeChange& change : modes_)
    if (change.time <= from)
      at_start = change.mode;

  bool any = (at_start >> port) & 1;
  bool all = any;
  for (const ModeChange& change : modes_) {
    if (change.time > from && change.time <= to) {
      bool tool = (change.mode >> port) & 1;
      any = any || tool;
      all = all && tool;
    }
  }
  surely = all;
  return any;
}

bool Checker::port_interrupted(unsigned port, uint64_t begin, uint64_t end) const {
  for (const Interval& interval : interrupted_[port])
    if (interval.meets(begin, end))
      return true;
  return false;
}

// A frame that is on the wire when the port is released must be ignored by
// the MAC, so an error record written after the earliest release is refused.
// The record's timestamp counts from the core reset, which ends after time 0,
// so it never reads later than the testbench time.
bool Checker::port_cut(unsigned port, uint64_t begin, uint64_t end, uint64_t stamped) const {
  for (const Interval& interval : interrupted_[port])
    if (interval.cuts(begin, end, stamped))
      return true;
  return false;
}

// ----------------------------------------------------------------------------
// Record matching
// ----------------------------------------------------------------------------
FrameState* Checker::match(const TraceRecord& record) {
  const std::vector<size_t>& list = port_frames_[record.ingress_port];
  size_t& first = first_open_[record.ingress_port];
  while (first < list.size() && (frames_[list[first]].matched || !frames_[list[first]].eligible))
    ++first;
  for (size_t k = first; k < list.size(); ++k) {
    FrameState& f = frames_[list[k]];
    if (!f.matched && f.eligible && f.event->bytes.size() == record.length &&
        f.digest_low == record.digest_low)
      return &f;
  }
  return nullptr;
}

// A frame cut by RX_ER, a receive reset or a lost clock can reach the lane
// with any length.
FrameState* Checker::match_aborted(const TraceRecord& record) {
  for (size_t index : port_frames_[record.ingress_port]) {
    FrameState& f = frames_[index];
    if (f.matched || !f.eligible)
      continue;
    if ((f.event->flags & FLAG_RX_ER) ||
        port_cut(record.ingress_port, f.start, f.end, stamp_ns(record)))
      return &f;
  }
  return nullptr;
}

void Checker::check_record(size_t index, const TraceRecord& record) {
  unsigned port = record.ingress_port;
  unsigned lane = lane_of(port);

  // generation, per lane, modulo 256
  size_t generation = record.generation;
  int64_t& last = last_generation_[lane];
  if (last >= 0) {
    unsigned step = (record.generation - unsigned(last)) & 0xFF;
    if (step >= 128) {
      miss(format("generation_fell record=%zu lane=%u from=%u to=%u", index, lane,
                  unsigned(last & 0xFF), record.generation));
      generation = size_t(last) >= 256 - step ? size_t(last) - (256 - step) : 0;
    } else {
      generation = size_t(last) + step;
      last       = int64_t(generation);
    }
  } else {
    last = int64_t(generation);
  }
  if (generation > host_.commits()) {
    miss(format("generation_unknown record=%zu lane=%u generation=%zu commits=%zu", index,
                lane, generation, host_.commits()));
    generation = host_.commits();
  }
  const Table& table = host_.generation(generation);

  FrameState* frame = match(record);
  bool aborted = false;
  if (!frame && record.error) {
    frame   = match_aborted(record);
    aborted = frame != nullptr;
  }

  // A good frame whose status word was written before a receive reset, and
  // which the lane was still reading, keeps its length and digest but comes
  // out with the error flag.
  if (frame && !aborted && record.error && frame->event->flags == 0 &&
      port_cut(port, frame->start, frame->end, stamp_ns(record))) {
    aborted = true;
    cut_good_frames_++;
  }
  if (!frame) {
    miss(format("record_unmatched record=%zu port=%u length=%u digest_low=%04x %s", index,
                port, record.length, record.digest_low, record.to_hex().c_str()));
    return;
  }
  frame->matched = true;

  bool surely_tool = false;
  port_possibly_tool(port, frame->start, frame->end, surely_tool);
  if (surely_tool) {
    miss(format("record_from_tool_port record=%zu port=%u frame_line=%zu", index, port,
                frame->event->line));
    return;
  }

  // selection candidates for the bucket of a hash
  auto selection_matches = [&](uint32_t hash) {
    unsigned bucket = bucket_index(hash);
    std::vector<uint32_t> values{base_buckets_.entries[bucket]};
    values.insert(values.end(), later_buckets_[bucket].begin(), later_buckets_[bucket].end());
    for (uint32_t value : values) {
      int selected = select_port(value, record.live_mask);
      if ((selected < 0) == record.no_live && (selected < 0 ? 0 : selected) == record.tool_port)
        return true;
    }
    return false;
  };

  if (aborted) {
    aborted_matches_++;
    std::vector<std::string> problems;
    if (record.lane != lane)
      problems.push_back(format("lane=%u/%u", record.lane, lane));
    if (record.forwarded)
      problems.push_back("forwarded=1/0");
    if (record.reserved)
      problems.push_back(format("reserved=%u/0", record.reserved));
    if (!selection_matches(record.hash))
      problems.push_back(format("tool_port=%u no_live=%u", record.tool_port, record.no_live));
    if (problems.empty()) {
      result_.passed++;
    } else {
      std::string text;
      for (const std::string& p : problems)
        text += " " + p;
      miss(format("record record=%zu frame_line=%zu aborted%s", index, frame->event->line,
                  text.c_str()));
    }
    return;
  }

  TraceRecord expected =
      expected_record(frame->event->bytes, port, frame->event->flags != 0, table,
                      record.generation, record.timestamp, record.live_mask, base_buckets_,
                      digests_, stages_);

  // a bucket rewritten during traffic may have held any of its values
  if ((expected.tool_port != record.tool_port || expected.no_live != record.no_live) &&
      expected.hash == record.hash && selection_matches(expected.hash)) {
    ambiguous_buckets_++;
    expected.tool_port = record.tool_port;
    expected.no_live   = record.no_live;
    expected.forwarded = !expected.error && !expected.copy && !expected.no_live;
  }

  std::vector<std::string> differences = record_differences(record, expected);
  if (differences.empty()) {
    result_.passed++;
  } else {
    std::string text;
    for (const std::string& d : differences)
      text += " " + d;
    miss(format("record record=%zu frame_line=%zu%s", index, frame->event->line, text.c_str()));
  }

  if (record.forwarded)
    forwarded_[record.tool_port].push_back({index, &frame->event->bytes});
}

// ----------------------------------------------------------------------------
// Frames without a record
// ----------------------------------------------------------------------------
void Checker::check_unmatched_frames() {
  for (const FrameState& f : frames_) {
    if (f.matched)
      continue;
    const StimulusEvent& e = *f.event;
    bool surely = false;
    if (!f.eligible)
      excused_["length"]++;
    else if (port_possibly_tool(e.port, f.start, f.end, surely))
      excused_["tool_port"]++;
    else if (port_interrupted(e.port, f.start, f.end))
      excused_["link_or_reset"]++;
    else
      miss(format("frame_missing line=%zu port=%u time_ns=%llu length=%zu", e.line, e.port,
                  (unsigned long long)e.time_ns, e.bytes.size()));
  }
}

// ----------------------------------------------------------------------------
// Transmit check. Each tool port's frames are its forwarded records in
// trace order, with gaps only where the egress dropped a frame.
// ----------------------------------------------------------------------------
void Checker::check_tx(const std::vector<TxFrame>& tx) {
  std::array<size_t, PORTS> next{};
  for (const TxFrame& sent : tx) {
    auto&  expected = forwarded_[sent.port];
    size_t k        = next[sent.port];
    while (k < expected.size() && *expected[k].second != sent.bytes)
      ++k;
    if (k == expected.size()) {
      miss(format("tx_unexpected line=%zu port=%u length=%zu", sent.line, sent.port,
                  sent.bytes.size()));
      continue;
    }
    result_.egress_dropped += k - next[sent.port];
    next[sent.port] = k + 1;
    result_.passed++;
  }
  for (unsigned p = 0; p < PORTS; ++p)
    result_.egress_dropped += forwarded_[p].size() - next[p];
}

CheckResult Checker::run(const std::vector<TraceRecord>& trace, const std::vector<TxFrame>& tx) {
  replay_host();
  schedule_frames();
  for (size_t i = 0; i < trace.size(); ++i)
    check_record(i, trace[i]);
  check_unmatched_frames();
  check_tx(tx);

  result_.notes.push_back(format("NOTE stages %u", stages_));
  for (const auto& reason : excused_) {
    result_.excused += reason.second;
    result_.notes.push_back(
        format("NOTE excused %s %llu", reason.first.c_str(), (unsigned long long)reason.second));
  }
  if (aborted_matches_)
    result_.notes.push_back(
        format("NOTE aborted_records %llu", (unsigned long long)aborted_matches_));
  if (cut_good_frames_)
    result_.notes.push_back(
        format("NOTE cut_after_end %llu", (unsigned long long)cut_good_frames_));
  if (ambiguous_buckets_)
    result_.notes.push_back(
        format("NOTE rewritten_bucket_selections %llu", (unsigned long long)ambiguous_buckets_));
  result_.notes.push_back(
      format("NOTE egress_dropped %llu", (unsigned long long)result_.egress_dropped));

  if (result_.passed == 0 && result_.failed == 0)
    miss("empty no records, frames or transmitted frames to check");
  return result_;
}

}  // namespace

// ----------------------------------------------------------------------------
// Entry points
// ----------------------------------------------------------------------------
CheckResult check(const std::vector<StimulusEvent>& stimulus,
                  const std::vector<TraceRecord>& trace, const std::vector<TxFrame>& tx,
                  unsigned stages) {
  Checker checker(stimulus, stages);
  return checker.run(trace, tx);
}

int run_check(const std::string& case_dir, const std::string& trace_path,
              const std::string& tx_path, std::ostream& out, unsigned stages) {
  CheckResult result;
  try {
    std::vector<StimulusEvent> stimulus = read_stimulus_file(case_dir + "/stimulus.txt");

    std::ifstream trace_file(trace_path);
    if (!trace_file)
      throw ParseError("cannot open " + trace_path);
    std::vector<TraceRecord> trace;
    try {
      trace = read_trace(trace_file);
    } catch (const ParseError& e) {
      throw ParseError(trace_path + ": " + e.what());
    }

    std::ifstream tx_file(tx_path);
    if (!tx_file)
      throw ParseError("cannot open " + tx_path);
    std::vector<TxFrame> tx;
    try {
      tx = read_tx(tx_file);
    } catch (const ParseError& e) {
      throw ParseError(tx_path + ": " + e.what());
    }

    result = check(stimulus, trace, tx, stages);
  } catch (const std::exception& e) {
    result.misses.push_back(std::string("MISS input ") + e.what());
    result.failed++;
  }

  for (const std::string& line : result.misses)
    out << line << '\n';
  for (const std::string& line : result.notes)
    out << line << '\n';
  out << "npb_check: " << result.passed << " passed, " << result.failed << " failed\n";
  return result.failed ? 1 : 0;
}

}  // namespace npb
