// ============================================================================
// ideal.cpp : trace and transmit files of an ideal core
// ============================================================================
#include <algorithm>
#include <cstdio>
#include <fstream>
#include <string>
#include <vector>

#include "npb/model.h"

namespace {

constexpr uint64_t HOST_WORD_NS = 300;
constexpr uint64_t COMMIT_GAP_NS = 50000;

struct Frame {
  const npb::StimulusEvent* event;
  uint64_t start_ns, end_ns;
};

struct LinkDown {
  unsigned port;
  uint64_t from_ns, until_ns;
};

}  // namespace

int main(int argc, char** argv) {
  if (argc != 4) {
    fprintf(stderr, "usage: npb_ideal <case_dir> <trace_out> <tx_out>\n");
    return 2;
  }
  std::vector<npb::StimulusEvent> events;
  try {
    events = npb::read_stimulus_file(std::string(argv[1]) + "/stimulus.txt");
  } catch (const std::exception& e) {
    fprintf(stderr, "npb_ideal: %s\n", e.what());
    return 1;
  }

  // host events at the times they would complete
  struct Timed {
    uint64_t ns;
    const npb::StimulusEvent* event;
  };
  std::vector<Timed> host;
  uint64_t host_ns = 0, last_commit = 0;
  bool committed = false;
  for (const npb::StimulusEvent& e : events) {
    if (e.kind != 'W' && e.kind != 'R' && e.kind != 'C') continue;
    host_ns = std::max(host_ns, e.time_ns) + HOST_WORD_NS;
    bool commit = e.kind == 'C' || (e.kind == 'W' && e.address == npb::REG_COMMIT && (e.data & 1));
    if (commit) {
      if (committed) host_ns = std::max(host_ns, last_commit + COMMIT_GAP_NS);
      last_commit = host_ns;
      committed = true;
    }
    host.push_back({host_ns, &e});
  }

  // frames on the wire and link drops
  std::vector<Frame> frames;
  std::vector<LinkDown> drops;
  uint64_t free_ns[npb::PORTS] = {}, byte_ns[npb::PORTS];
  std::fill(byte_ns, byte_ns + npb::PORTS, 8);
  uint64_t rejoin_ns = 100000;
  for (const Timed& t : host)
    if (t.event->kind == 'W' && t.event->address == npb::REG_REJOIN_US)
      rejoin_ns = uint64_t(t.event->data & 0xFFFF) * 1000;
  for (const npb::StimulusEvent& e : events) {
    if (e.kind == 'S') byte_ns[e.port] = 8000 / e.value;
    if (e.kind == 'L' && !e.value) drops.push_back({e.port, e.time_ns, ~uint64_t(0)});
    if (e.kind == 'L' && e.value)
      for (LinkDown& d : drops)
        if (d.port == e.port && d.until_ns == ~uint64_t(0)) d.until_ns = e.time_ns + rejoin_ns;
    if (e.kind != 'F') continue;
    uint64_t start = std::max(e.time_ns, free_ns[e.port]);
    uint64_t end = start + (8 + e.bytes.size() + 4) * byte_ns[e.port];
    free_ns[e.port] = end + 12 * byte_ns[e.port];
    frames.push_back({&e, start, end});
  }
  std::stable_sort(frames.begin(), frames.end(),
                   [](const Frame& a, const Frame& b) { return a.end_ns < b.end_ns; });

  // Frames are judged when they end, with commits taking effect at once
  // in both lanes, so the output is one valid outcome among many.
  npb::HostModel model;
  npb::DigestTable digests;
  size_t next_host = 0;
  std::ofstream trace(argv[2]), tx(argv[3]);
  size_t records = 0;
  for (const Frame& f : frames) {
    while (next_host < host.size() && host[next_host].ns <= f.end_ns) {
      const npb::StimulusEvent* e = host[next_host++].event;
      if (e->kind == 'W') model.write(e->address, e->data);
      if (e->kind == 'C') model.commit();
    }
    const npb::StimulusEvent& e = *f.event;
    size_t length = e.bytes.size();
    if (length < npb::FRAME_MIN || length > npb::FRAME_MAX) continue;
    if ((model.port_mode() >> e.port) & 1) continue;

    uint8_t live = model.port_mode() & model.health();
    bool interrupted = false;
    for (const LinkDown& d : drops) {
      if (f.end_ns >= d.from_ns && f.end_ns < d.until_ns) {
        live &= uint8_t(~(1u << d.port));
        if (d.port == e.port) interrupted = true;
      }
    }
    if (interrupted) continue;

    uint8_t generation = uint8_t(model.commits());
    uint32_t timestamp = uint32_t(f.end_ns * 55 / 1000);
    npb::TraceRecord r =
        npb::expected_record(e.bytes, e.port, e.flags != 0, model.generation(model.commits()),
                             generation, timestamp, live, model.buckets(), digests);
    trace << r.to_hex() << "\n";
    ++records;
    if (r.forwarded)
      tx << unsigned(r.tool_port) << " " << f.end_ns + 2000 << " " << length << " "
         << npb::to_hex(e.bytes) << "\n";
  }
  printf("npb_ideal: %zu frames, %zu records\n", frames.size(), records);
  return 0;
}
