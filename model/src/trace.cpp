// ============================================================================
// trace.cpp : trace record layout and expected record
// ============================================================================

#include "npb/model.h"

#include <cstdio>

namespace npb {

namespace {

using Words = std::array<uint32_t, 4>;

void put(Words& words, unsigned low, unsigned width, uint32_t value) {
  for (unsigned i = 0; i < width; ++i) {
    unsigned bit = low + i;
    if ((value >> i) & 1)
      words[bit / 32] |= 1u << (bit % 32);
  }
}

uint32_t get(const Words& words, unsigned low, unsigned width) {
  uint32_t value = 0;
  for (unsigned i = 0; i < width; ++i) {
    unsigned bit = low + i;
    value |= ((words[bit / 32] >> (bit % 32)) & 1u) << i;
  }
  return value;
}

}  // namespace

// ----------------------------------------------------------------------------
// Layout
// ----------------------------------------------------------------------------
std::array<uint32_t, 4> TraceRecord::pack() const {
  Words words{};
  put(words, 0, 32, timestamp);
  put(words, 32, 32, hash);
  put(words, 64, 3, ingress_port);
  put(words, 67, 3, tool_port);
  put(words, 70, 8, live_mask);
  put(words, 78, 8, generation);
  put(words, 86, 11, length);
  put(words, 97, 4, header_count);
  put(words, 101, 1, too_deep);
  put(words, 102, 1, truncated);
  put(words, 103, 1, error);
  put(words, 104, 1, copy);
  put(words, 105, 1, no_live);
  put(words, 106, 1, evicted);
  put(words, 107, 1, forwarded);
  put(words, 108, 1, lane);
  put(words, 109, 3, reserved);
  put(words, 112, 16, digest_low);
  return words;
}

TraceRecord TraceRecord::unpack(const std::array<uint32_t, 4>& words) {
  TraceRecord r;
  r.timestamp    = get(words, 0, 32);
  r.hash         = get(words, 32, 32);
  r.ingress_port = uint8_t(get(words, 64, 3));
  r.tool_port    = uint8_t(get(words, 67, 3));
  r.live_mask    = uint8_t(get(words, 70, 8));
  r.generation   = uint8_t(get(words, 78, 8));
  r.length       = uint16_t(get(words, 86, 11));
  r.header_count = uint8_t(get(words, 97, 4));
  r.too_deep     = get(words, 101, 1) != 0;
  r.truncated    = get(words, 102, 1) != 0;
  r.error        = get(words, 103, 1) != 0;
  r.copy         = get(words, 104, 1) != 0;
  r.no_live      = get(words, 105, 1) != 0;
  r.evicted      = get(words, 106, 1) != 0;
  r.forwarded    = get(words, 107, 1) != 0;
  r.lane         = uint8_t(get(words, 108, 1));
  r.reserved     = uint8_t(get(words, 109, 3));
  r.digest_low   = uint16_t(get(words, 112, 16));
  return r;
}

std::string TraceRecord::to_hex() const {
  Words words = pack();
  char text[33];
  std::snprintf(text, sizeof text, "%08x%08x%08x%08x", words[3], words[2], words[1], words[0]);
  return text;
}

TraceRecord TraceRecord::from_hex(const std::string& text) {
  if (text.size() != 32)
    throw ParseError("trace record needs 32 hex digits, got " + std::to_string(text.size()));
  Bytes bytes = npb::from_hex(text);
  Words words{};
  for (unsigned i = 0; i < 16; ++i)
    words[3 - i / 4] |= uint32_t(bytes[i]) << (24 - 8 * (i % 4));
  return unpack(words);
}

bool TraceRecord::operator==(const TraceRecord& other) const {
  return pack() == other.pack();
}

std::vector<std::string> record_differences(const TraceRecord& got,
                                            const TraceRecord& expected) {
  std::vector<std::string> out;
  auto compare = [&out](const char* name, uint64_t a, uint64_t b, bool hex) {
    if (a == b)
      return;
    char text[96];
    if (hex)
      std::snprintf(text, sizeof text, "%s=%llx/%llx", name, (unsigned long long)a,
                    (unsigned long long)b);
    else
      std::snprintf(text, sizeof text, "%s=%llu/%llu", name, (unsigned long long)a,
                    (unsigned long long)b);
    out.push_back(text);
  };
  compare("timestamp", got.timestamp, expected.timestamp, true);
  compare("hash", got.hash, expected.hash, true);
  compare("ingress_port", got.ingress_port, expected.ingress_port, false);
  compare("tool_port", got.tool_port, expected.tool_port, false);
  compare("live_mask", got.live_mask, expected.live_mask, true);
  compare("generation", got.generation, expected.generation, false);
  compare("length", got.length, expected.length, false);
  compare("header_count", got.header_count, expected.header_count, false);
  compare("too_deep", got.too_deep, expected.too_deep, false);
  compare("truncated", got.truncated, expected.truncated, false);
  compare("error", got.error, expected.error, false);
  compare("copy", got.copy, expected.copy, false);
  compare("no_live", got.no_live, expected.no_live, false);
  compare("evicted", got.evicted, expected.evicted, false);
  compare("forwarded", got.forwarded, expected.forwarded, false);
  compare("lane", got.lane, expected.lane, false);
  compare("reserved", got.reserved, expected.reserved, false);
  compare("digest_low", got.digest_low, expected.digest_low, true);
  return out;
}

// ----------------------------------------------------------------------------
// Expected record
// ----------------------------------------------------------------------------
TraceRecord expected_record(const Bytes& frame, unsigned ingress_port, bool error,
                            const Table& table, uint8_t generation, uint32_t timestamp,
                            uint8_t live_mask, const BucketTable& buckets,
                            DigestTable& digests, unsigned stages) {
  TraceRecord r;
  uint64_t    digest = frame_digest(frame);
  ParseResult parsed = parse(frame, table, stages);

  r.timestamp    = timestamp;
  r.hash         = flow_hash(parsed.key);
  r.ingress_port = uint8_t(ingress_port & 7);
  r.live_mask    = live_mask;
  r.generation   = generation;
  r.length       = uint16_t(frame.size() & 0x7FF);
  r.header_count = uint8_t(parsed.header_count & 0xF);
  r.too_deep     = parsed.too_deep;
  r.truncated    = parsed.truncated;
  r.error        = error;
  r.lane         = uint8_t(lane_of(ingress_port & 7));
  r.digest_low   = uint16_t(digest & 0xFFFF);

  LookupResult lookup = digests.lookup_timed(digest, timestamp, table.window, error);
  r.copy    = lookup.copy;
  r.evicted = lookup.evicted;

  int port    = buckets.select(r.hash, live_mask);
  r.no_live   = port < 0;
  r.tool_port = uint8_t(port < 0 ? 0 : port);
  r.forwarded = !r.error && !r.copy && !r.no_live;
  return r;
}

}  // namespace npb
