// ============================================================================
// stimulus.cpp : stimulus event list and port timing
// ============================================================================
#include "stimulus.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <fstream>
#include <iterator>

namespace npbgen {

namespace {

// preamble and start delimiter, FCS, interframe gap
constexpr uint64_t PREAMBLE_BYTES = 8;
constexpr uint64_t FCS_BYTES = 4;
constexpr uint64_t GAP_BYTES = 12;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

std::string format(const char* pattern, ...) {
  char buffer[160];
  va_list args;
  va_start(args, pattern);
  vsnprintf(buffer, sizeof buffer, pattern, args);
  va_end(args);
  return buffer;
}

}  // namespace

Stimulus::Stimulus(const std::string& title) : title_(title) {
  for (int& mbps : mbps_) mbps = 1000;
}

uint64_t Stimulus::wire_ns(int port, size_t length) const {
  uint64_t byte_ns = 8000 / uint64_t(mbps_[port]);
  return (PREAMBLE_BYTES + length + FCS_BYTES) * byte_ns;
}

void Stimulus::add(uint64_t time_ns, std::string text) {
  events_.push_back(Event{time_ns, events_.size(), std::move(text)});
}

// ----------------------------------------------------------------------------
// Port events
// ----------------------------------------------------------------------------
Placed Stimulus::frame(int port, uint64_t time_ns, const Bytes& bytes, uint32_t flags) {
  return frame_length(port, time_ns, bytes.size(), bytes, flags);
}

Placed Stimulus::frame_length(int port, uint64_t time_ns, size_t length, const Bytes& bytes,
                              uint32_t flags) {
  Bytes data = bytes;
  data.resize(length, 0);

  uint64_t byte_ns = 8000 / uint64_t(mbps_[port]);
  uint64_t span = wire_ns(port, length) + GAP_BYTES * byte_ns;
  std::map<uint64_t, uint64_t>& busy = busy_[port];
  uint64_t start = time_ns;
  auto next = busy.upper_bound(start);
  if (next != busy.begin() && std::prev(next)->second > start) start = std::prev(next)->second;
  while (next != busy.end() && next->first < start + span) {
    start = std::max(start, next->second);
    ++next;
  }
  busy[start] = start + span;

  Placed placed;
  placed.start_ns = start;
  placed.end_ns = start + wire_ns(port, length);

  add(placed.start_ns, format("F %d %llu %u %zu\n", port, (unsigned long long)placed.start_ns,
                              flags, length) + hex(data));
  ++frames_;
  return placed;
}

void Stimulus::link(int port, uint64_t time_ns, bool up) {
  add(time_ns, format("L %d %llu %d", port, (unsigned long long)time_ns, up ? 1 : 0));
}

// The new speed applies to frames placed after this call, which must all
// start after the change.
void Stimulus::speed(int port, uint64_t time_ns, int mbps) {
  mbps_[port] = mbps;
  add(time_ns, format("S %d %llu %d", port, (unsigned long long)time_ns, mbps));
}

// ----------------------------------------------------------------------------
// Host events
// ----------------------------------------------------------------------------
uint64_t Stimulus::host_time(uint64_t time_ns) {
  host_ns_ = std::max(host_ns_, time_ns);
  return host_ns_;
}

void Stimulus::write(uint64_t time_ns, uint32_t address, uint32_t data) {
  uint64_t t = host_time(time_ns);
  add(t, format("W %llu %06x %08x", (unsigned long long)t, address, data));
  ++host_words_;
}

void Stimulus::read(uint64_t time_ns, uint32_t address, uint32_t mask, uint32_t expect) {
  uint64_t t = host_time(time_ns);
  add(t, format("R %llu %06x %08x %08x", (unsigned long long)t, address, mask, expect));
  ++host_words_;
}

void Stimulus::commit(uint64_t time_ns) {
  uint64_t t = host_time(time_ns);
  add(t, format("C %llu", (unsigned long long)t));
}

// The testbench sets and clears the DOMAIN_RESET bit, two host writes.
void Stimulus::domain_reset(uint64_t time_ns, const std::string& domain) {
  uint64_t t = host_time(time_ns);
  add(t, format("D %llu %s", (unsigned long long)t, domain.c_str()));
  host_words_ += 2;
}

void Stimulus::end(uint64_t time_ns) {
  add(std::max(time_ns, last_time()), "");
}

void Stimulus::comment(uint64_t time_ns, const std::string& text) {
  add(time_ns, "# " + text);
}

uint64_t Stimulus::last_time() const {
  uint64_t last = host_ns_;
  for (const Event& e : events_) last = std::max(last, e.time_ns);
  for (const auto& busy : busy_)
    if (!busy.empty()) last = std::max(last, busy.rbegin()->second);
  return last;
}

// ----------------------------------------------------------------------------
// Output, sorted by time with issue order kept among equal times
// ----------------------------------------------------------------------------
bool Stimulus::save(const std::string& path) const {
  std::vector<const Event*> order;
  const Event* end_event = nullptr;
  for (const Event& e : events_) {
    if (e.text.empty())
      end_event = &e;
    else
      order.push_back(&e);
  }
  std::stable_sort(order.begin(), order.end(), [](const Event* a, const Event* b) {
    return a->time_ns < b->time_ns;
  });

  std::ofstream out(path);
  if (!out) return false;
  out << "# " << title_ << "\n";
  for (const Event* e : order) out << e->text << "\n";
  uint64_t end_ns = end_event ? end_event->time_ns : last_time();
  out << "E " << std::max(end_ns, last_time()) << "\n";
  return bool(out);
}

}  // namespace npbgen
