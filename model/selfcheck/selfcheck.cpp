// ============================================================================
// selfcheck.cpp : quick checks of the model library and npb_check
// ============================================================================

#include "npb/model.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <random>
#include <sstream>

#include <sys/wait.h>

using namespace npb;

namespace {

unsigned passed = 0, failed = 0;

void expect(bool condition, const std::string& what) {
  if (condition) {
    passed++;
  } else {
    failed++;
    std::cout << "FAIL " << what << '\n';
  }
}

// ----------------------------------------------------------------------------
// Frame builders
// ----------------------------------------------------------------------------
void put16(Bytes& b, unsigned value) {
  b.push_back(uint8_t(value >> 8));
  b.push_back(uint8_t(value));
}

void put32(Bytes& b, uint32_t value) {
  put16(b, value >> 16);
  put16(b, value & 0xFFFF);
}

Bytes ethernet(unsigned ethertype) {
  Bytes b = {0x02, 0, 0, 0, 0, 1, 0x02, 0, 0, 0, 0, 2};
  put16(b, ethertype);
  return b;
}

Bytes vlan(unsigned tci, unsigned ethertype) {
  Bytes b;
  put16(b, tci);
  put16(b, ethertype);
  return b;
}

Bytes ipv4(uint32_t src, uint32_t dst, unsigned protocol, size_t payload, unsigned ttl = 64,
           unsigned option_words = 0) {
  Bytes b;
  size_t header = 20 + 4 * option_words;
  b.push_back(uint8_t(0x40 | (5 + option_words)));
  b.push_back(0);
  put16(b, unsigned(header + payload));
  put16(b, 0x1234);
  put16(b, 0);
  b.push_back(uint8_t(ttl));
  b.push_back(uint8_t(protocol));
  put16(b, 0xBEEF);
  put32(b, src);
  put32(b, dst);
  for (unsigned i = 0; i < option_words; ++i)
    put32(b, 0x01010101);
  return b;
}

Bytes ipv6(unsigned low_src, unsigned low_dst, unsigned next, size_t payload, unsigned hops = 64) {
  Bytes b;
  put32(b, 0x60000000);
  put16(b, unsigned(payload));
  b.push_back(uint8_t(next));
  b.push_back(uint8_t(hops));
  for (int i = 0; i < 2; ++i) {
    put32(b, 0x20010db8);
    put32(b, 0);
    put32(b, 0);
    put32(b, i == 0 ? low_src : low_dst);
  }
  return b;
}

Bytes udp(unsigned src, unsigned dst, size_t payload) {
  Bytes b;
  put16(b, src);
  put16(b, dst);
  put16(b, unsigned(8 + payload));
  put16(b, 0);
  return b;
}

Bytes tcp(unsigned src, unsigned dst, unsigned option_words = 0) {
  Bytes b;
  put16(b, src);
  put16(b, dst);
  put32(b, 1000);
  put32(b, 0);
  b.push_back(uint8_t((5 + option_words) << 4));
  b.push_back(0x10);
  put16(b, 512);
  put32(b, 0);
  for (unsigned i = 0; i < option_words; ++i)
    put32(b, 0x01010101);
  return b;
}

Bytes join(std::initializer_list<Bytes> parts) {
  Bytes out;
  for (const Bytes& p : parts)
    out.insert(out.end(), p.begin(), p.end());
  return out;
}

Bytes pad(Bytes b, size_t size = FRAME_MIN) {
  if (b.size() < size)
    b.resize(size, 0);
  return b;
}

// Ethernet, IPv4 and TCP, padded
Bytes tcp_frame(uint32_t src, uint32_t dst, unsigned sport, unsigned dport, size_t data = 6,
                unsigned ttl = 64) {
  Bytes payload(data, 0xA5);
  return pad(join({ethernet(0x0800), ipv4(src, dst, 6, 20 + data, ttl), tcp(sport, dport),
                   payload}));
}

Bytes vxlan_frame(unsigned outer_sport, bool reverse) {
  Bytes inner = reverse ? join({ethernet(0x0800), ipv4(0xC0A80002, 0xC0A80001, 1, 8),
                                Bytes{0, 0, 0, 0, 0, 0, 0, 0}})
                        : join({ethernet(0x0800), ipv4(0xC0A80001, 0xC0A80002, 1, 8),
                                Bytes{8, 0, 0, 0, 0, 0, 0, 0}});
  Bytes vx = {0x08, 0, 0, 0, 0, 0, 0x10, 0};
  size_t udp_payload = vx.size() + inner.size();
  return pad(join({ethernet(0x0800), ipv4(0x0A000001, 0x0A000002, 17, 8 + udp_payload),
                   udp(outer_sport, 4789, udp_payload), vx, inner}));
}

// Exactly count headers (at least 5): Ethernet, C-tags, up to four IPv4 and
// GRE levels, then the inner IPv4 and TCP
Bytes gre_levels(unsigned count) {
  unsigned levels = std::min(4u, (count - 3) / 2);
  Bytes deep = join({ipv4(0x0B000001, 0x0B000002, 6, 20), tcp(7, 9)});
  for (unsigned level = 0; level < levels; ++level)
    deep = join({ipv4(0x0A000001 + level, 0x0A000100, 47, 4 + deep.size()),
                 Bytes{0, 0, 0x08, 0x00}, deep});
  unsigned tags = count - 3 - 2 * levels;
  Bytes frame = ethernet(tags ? 0x8100 : 0x0800);
  for (unsigned tag = 1; tag <= tags; ++tag)
    frame = join({frame, vlan(tag, tag == tags ? 0x0800 : 0x8100)});
  return pad(join({frame, deep}));
}

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------
void check_crc() {
  const char* text = "123456789";
  auto data = reinterpret_cast<const uint8_t*>(text);
  expect(crc32(data, 9) == 0xCBF43926u, "crc32 check value");
  expect(crc32c(data, 9) == 0xE3069283u, "crc32c check value");
  expect(crc32(data + 4, 5, crc32(data, 4)) == 0xCBF43926u, "crc32 chaining");
}

void check_digest() {
  // padding and VLAN tags are outside the digest
  Bytes ip  = join({ipv4(0x0A000001, 0x0A000002, 6, 20), tcp(1, 2)});
  Bytes one = pad(join({ethernet(0x0800), ip}));
  Bytes two = pad(join({ethernet(0x8100), vlan(5, 0x0800), ip}));
  expect(one.size() == two.size() && one != two, "digest frames differ");
  expect(frame_digest(one) == frame_digest(two), "digest ignores tag and padding");
  DigestSpan span = digest_span(two);
  expect(span.start == 18 && span.end == 58, "digest span with one tag");

  Bytes ttl = tcp_frame(1, 2, 3, 4, 6, 10);
  expect(frame_digest(ttl) == frame_digest(tcp_frame(1, 2, 3, 4, 6, 200)), "digest ignores TTL");
  expect(frame_digest(ttl) != frame_digest(tcp_frame(1, 2, 3, 5)), "digest sees ports");

  Bytes six_a = pad(join({ethernet(0x86DD), ipv6(1, 2, 17, 8, 3), udp(1, 2, 0)}), 70);
  Bytes six_b = pad(join({ethernet(0x86DD), ipv6(1, 2, 17, 8, 9), udp(1, 2, 0)}), 80);
  expect(frame_digest(six_a) == frame_digest(six_b), "IPv6 digest ignores hop limit");
  expect(digest_span(six_a).end == 14 + 48, "IPv6 digest end");

  Bytes other = pad(ethernet(0x88CC), 64);
  expect(digest_span(other).end == 64, "other Ethertype digests to the end");
  Bytes three_tags = pad(join({ethernet(0x9100), vlan(1, 0x88A8), vlan(2, 0x8100), vlan(3, 0x0800)}));
  expect(digest_span(three_tags).start == 22, "at most two tags skipped");
  Bytes cut = join({ethernet(0x0800), Bytes(ip.begin(), ip.begin() + 30)});
  expect(digest_span(cut).end == cut.size(), "digest never past the frame end");
}

void check_descriptor() {
  std::mt19937 random(7);
  bool round_trip = true;
  for (int i = 0; i < 2000; ++i) {
    std::array<uint32_t, DESCRIPTOR_WORDS> words;
    for (auto& w : words)
      w = random();
    words[6] &= 0x00FFFFFF;
    round_trip = round_trip && Descriptor::decode(words).encode() == words;
  }
  expect(round_trip, "descriptor word round trip");

  Descriptor d;
  d.default_next = NEXT_TERMINAL;
  expect(d.encode()[4] == (16u << 1), "default_next at bits 133:129");
  d = Descriptor();
  d.dst_port_width_m1 = 15;
  expect(d.encode()[6] == (15u << 15), "dst_port_width_m1 at bits 210:207");
  d = Descriptor();
  d.onward[0] = {0xFFFF, 0};
  expect(d.encode()[1] == 0x1FFFE000u && d.encode()[2] == 0 && d.encode()[0] == 0,
         "onward0_value at bits 60:45");

  std::array<uint32_t, DESCRIPTOR_WORDS> high{};
  high[6] = 0xFF000000u;
  expect(Descriptor::decode(high) == Descriptor(), "bits above 215 ignored");

  ParseConfig config = ParseConfig::decode(0xFFFFF321u);
  expect(config.first_protocol == 1 && config.ipv4_protocol == 2 && config.ipv6_protocol == 3 &&
             config.encode() == 0x321,
         "parse config fields");
}

void check_parser() {
  Table table = default_table();

  // plain TCP
  ParseResult p = parse(tcp_frame(0x0A000001, 0x0A000002, 1234, 80), table);
  expect(p.header_count == 3 && p.end == ChainEnd::TERMINAL && p.key.src_port == 1234 &&
             p.key.dst_port == 80 && p.key.proto == 6 && p.key.src_addr[15] == 1,
         "IPv4 TCP key");
  expect(flow_hash(p.key) == flow_hash(parse(tcp_frame(0x0A000002, 0x0A000001, 80, 1234), table).key),
         "symmetric hash");

  // inner ICMP in VXLAN with differing outer ports
  ParseResult forward = parse(vxlan_frame(50000, false), table);
  ParseResult reverse = parse(vxlan_frame(41234, true), table);
  expect(forward.header_count == 6 && forward.key.proto == 1 && forward.key.src_port == 0 &&
             forward.key.dst_port == 0,
         "VXLAN inner ICMP level has no ports");
  expect(flow_hash(forward.key) == flow_hash(reverse.key), "VXLAN directions share a hash");

  // GRE with every flag combination
  for (unsigned flags = 0; flags < 8; ++flags) {
    uint8_t first = uint8_t(((flags & 1) ? 0x80 : 0) | ((flags & 2) ? 0x20 : 0) |
                            ((flags & 4) ? 0x10 : 0));
    Bytes gre = {first, 0, 0x86, 0xDD};
    unsigned extra = __builtin_popcount(flags);
    for (unsigned i = 0; i < 4 * extra; ++i)
      gre.push_back(0xEE);
    Bytes inner = join({ipv6(5, 6, 17, 8), udp(53, 5353, 0)});
    Bytes frame = pad(join({ethernet(0x0800),
                            ipv4(1, 2, 47, gre.size() + inner.size()), gre, inner}));
    ParseResult g = parse(frame, table);
    expect(g.header_count == 5 && g.headers[2].length == 4 + 4 * extra &&
               g.headers[3].protocol == PROTO_IPV6 && g.key.dst_port == 5353 &&
               g.key.src_addr[15] == 5,
           "GRE flags " + std::to_string(flags));
  }

  Descriptor gre = gre_descriptor();
  expect(header_length(gre, Bytes{0xC0, 0x07, 0x08, 0x00}, 0) == 8 &&
             header_length(gre, Bytes{0x4F, 0, 0x08, 0x00}, 0) == 4,
         "GRE routing bit and version not counted");

  // GTP-U with optional part and one extension header, IP by version
  Bytes inner = join({ipv4(0xAC100001, 0xAC100002, 17, 8), udp(2000, 3000, 0)});
  Bytes gtp   = {0x34, 0xFF, 0, 0, 0, 0, 0, 1};
  Bytes opt   = {0, 1, 0, 0x85};
  Bytes ext   = {1, 0x10, 0x00, 0x00};
  size_t gtp_payload = gtp.size() + opt.size() + ext.size() + inner.size();
  Bytes frame = pad(join({ethernet(0x0800), ipv4(1, 2, 17, 8 + gtp_payload),
                          udp(2152, 2152, gtp_payload), gtp, opt, ext, inner}));
  ParseResult t = parse(frame, table);
  expect(t.header_count == 8 && t.headers[5].protocol == PROTO_GTPU_EXTENSION &&
             t.headers[6].protocol == PROTO_IPV4 && t.key.src_port == 2000 &&
             t.key.src_addr[12] == 0xAC,
         "GTP-U option and extension");

  Bytes plain_gtp = {0x30, 0xFF, 0, 0, 0, 0, 0, 1};
  Bytes not_ip    = {0x00, 0x11, 0x22, 0x33, 0, 0, 0, 0};
  Bytes odd = pad(join({ethernet(0x0800), ipv4(1, 2, 17, 24), udp(2152, 2152, 16), plain_gtp,
                        not_ip}));
  ParseResult n = parse(odd, table);
  expect(n.end == ChainEnd::NOT_IP && n.header_count == 4 && n.key.src_port == 0,
         "IP_BY_VERSION with nibble 0 ends the chain, tunnel ports not keyed");

  // Geneve needs descriptor writes only
  Bytes geneve = {0x01, 0x00, 0x65, 0x58, 0, 0, 0x10, 0, 0xAA, 0xBB, 0xCC, 0xDD};
  Bytes ge_inner = join({ethernet(0x0800), ipv4(7, 8, 6, 20), tcp(11, 22)});
  size_t ge_payload = geneve.size() + ge_inner.size();
  Bytes ge_frame = pad(join({ethernet(0x0800), ipv4(1, 2, 17, 8 + ge_payload),
                             udp(999, 6081, ge_payload), geneve, ge_inner}));
  expect(parse(ge_frame, table).header_count == 3, "Geneve unknown before the update");
  Table with_geneve = table;
  add_geneve(with_geneve);
  std::vector<HostWrite> update = table_update_writes(table, with_geneve);
  bool only_descriptors = !update.empty();
  for (const HostWrite& w : update) {
    unsigned protocol = (w.address - REG_DESCRIPTOR_BASE) / 8;
    only_descriptors = only_descriptors && w.address >= REG_DESCRIPTOR_BASE &&
                       (protocol == PROTO_UDP || protocol == PROTO_GENEVE);
  }
  expect(only_descriptors, "Geneve update touches UDP and Geneve descriptors only");
  ParseResult ge = parse(ge_frame, with_geneve);
  expect(ge.header_count == 7 && ge.headers[3].length == 12 && ge.key.src_port == 11 &&
             ge.key.src_addr[15] == 7,
         "Geneve parsed after the update");

  // too deep through GRE levels, at STAGES and STAGES + 1 headers
  for (unsigned count : {STAGES, STAGES + 1}) {
    Bytes gre_frame = gre_levels(count);
    unsigned levels = std::min(4u, (count - 3) / 2);
    ParseResult walked = parse(gre_frame, table);
    if (count == STAGES) {
      expect(!walked.too_deep && walked.header_count == STAGES && walked.key.src_port == 7 &&
                 walked.key.src_addr[12] == 0x0B,
             "STAGES headers reach the inner TCP");
    } else {
      expect(walked.too_deep && walked.header_count == STAGES &&
                 walked.key.src_addr[15] == levels && walked.key.proto == 47 &&
                 walked.key.src_port == 0,
             "STAGES + 1 headers too deep, keyed on the outer level");
      ParseResult more = parse(gre_frame, table, STAGES + 1);
      expect(!more.too_deep && more.header_count == STAGES + 1 && more.key.src_port == 7,
             "one more stage reaches the inner TCP");
    }
  }

  // STAGES headers with IP_BY_VERSION taking no stage
  Bytes full_inner = join({ipv4(0x0C000001, 0x0C000002, 6, 20), tcp(44, 55)});
  Bytes full_gre =
      join({ipv4(5, 6, 47, 4 + full_inner.size()), Bytes{0, 0, 0x08, 0x00}, full_inner});
  Bytes full_gtp = join({Bytes{0x30, 0xFF, 0, 0, 0, 0, 0, 1}, full_gre});
  Bytes full = ethernet(0x88A8);
  for (unsigned tag = 1; tag + 8 < STAGES; ++tag)
    full = join({full, vlan(tag, 0x8100)});
  full = pad(join({full, vlan(STAGES, 0x0800), ipv4(1, 2, 17, 8 + full_gtp.size()),
                   udp(2152, 2152, full_gtp.size()), full_gtp}));
  ParseResult walked = parse(full, table);
  expect(walked.header_count == STAGES && !walked.too_deep && walked.key.dst_port == 55 &&
             walked.key.dst_addr[15] == 2 && walked.key.dst_addr[12] == 0x0C,
         "STAGES-header chain through GTP-U and GRE parsed completely");

  // last stage past the frame end
  Bytes last_cut(full.begin(), full.begin() + walked.headers.back().offset + 19);
  ParseResult cut_last = parse(last_cut, table);
  expect(cut_last.truncated && !cut_last.too_deep && cut_last.header_count == STAGES &&
             cut_last.key.src_addr[15] == 1 && cut_last.key.src_port == 0,
         "header cut at the last stage is truncated and keyed on the outer level");

  // truncated header
  Bytes longer = tcp_frame(1, 2, 3, 4);
  longer[14] = 0x4F;
  ParseResult cut = parse(longer, table);
  expect(cut.truncated && cut.header_count == 2 && cut.has_network &&
             cut.key == cut.outer && cut.key.src_port == 0,
         "truncated IPv4 header keys on its own addresses");

  // 8-bit next field never matches a value above 255
  Descriptor d = terminal_descriptor();
  d.next_mask  = 0xFF;
  d.onward[0]  = {0x0106, 3};
  d.onward[1]  = {0x06, 4};
  expect(next_code(d, 6) == 4, "8-bit field skips wide onward values");
  d.default_next = NEXT_NONE;
  expect(next_code(d, 9) == NEXT_NONE, "raw default returned");

  // next field from the end, 16 bits
  d = terminal_descriptor();
  d.next_from_end = true;
  d.next_wide     = true;
  d.next_offset   = 1;
  d.next_mask     = 0x0F;
  Bytes bytes = {0, 1, 2, 0x34, 0x5F, 6, 7, 8};
  expect(next_field(d, bytes, 2, 5) == 0x5F06, "16-bit next field from the end");
}

void check_buckets() {
  std::array<unsigned, PORTS> weights = {1, 2, 3, 0, 4, 0, 1, 0};
  BucketTable table = build_bucket_table(weights);
  unsigned total = 11;
  std::array<unsigned, PORTS> first{};
  bool permutations = true;
  for (uint32_t entry : table.entries) {
    unsigned seen = 0;
    for (unsigned j = 0; j < PORTS; ++j)
      seen |= 1u << bucket_choice(entry, j);
    permutations = permutations && seen == 0xFF;
    first[bucket_choice(entry, 0)]++;
    for (unsigned j = 5; j < PORTS; ++j)
      permutations = permutations && weights[bucket_choice(entry, j)] == 0;
  }
  expect(permutations, "entries are permutations with unweighted ports last");
  bool exact = true;
  for (unsigned p = 0; p < PORTS; ++p) {
    double share = double(BUCKETS) * weights[p] / total;
    exact = exact && std::abs(double(first[p]) - share) < 1.0;
  }
  expect(exact, "first choices within one bucket of the share");

  // second choices of port 4's buckets in proportion to 1:2:3:1
  std::array<unsigned, PORTS> second{};
  for (uint32_t entry : table.entries)
    if (bucket_choice(entry, 0) == 4)
      second[bucket_choice(entry, 1)]++;
  bool proportional = true;
  for (unsigned p = 0; p < PORTS; ++p) {
    double share = p == 4 ? 0.0 : double(first[4]) * weights[p] / (total - 4);
    proportional = proportional && std::abs(double(second[p]) - share) < 1.0;
  }
  expect(proportional, "second choices in proportion to the other weights");

  // a failed port moves only its own buckets
  bool only_own = true;
  for (uint32_t entry : table.entries) {
    int before = select_port(entry, 0xFF);
    int after  = select_port(entry, 0xEF);
    only_own   = only_own && (before == 4 || before == after);
  }
  expect(only_own, "failover moves only the failed port's buckets");
  expect(select_port(table.entries[0], 0) == -1, "no live port");

  BucketTable again = build_bucket_table(weights);
  expect(again.entries == table.entries, "build is deterministic");
}

void check_digest_table() {
  DigestTable table;
  uint64_t digest = 0x123456789ABCDEF0ull;
  DigestFields f = digest_fields(digest);
  expect(f.bank_a == 0 && f.bank_b == (0 ^ 6) && f.tag == ((digest >> 24) & 0x7FFFFF),
         "digest fields");
  expect(digest_fields(0).tag == 1 && digest_fields(0).bank_b == 1, "zero digest fields");

  LookupResult r = table.lookup(digest, 100, 1000, false);
  expect(!r.copy && r.inserted && !r.evicted, "first insert");
  expect(table.lookup(digest, 1100, 1000, false).copy, "copy at the window edge");
  expect(!table.lookup(digest, 1101, 1000, true).copy, "beyond the window");
  expect(table.lookup(digest, uint16_t(100 - Q_UNITS), 0, true).copy, "Q older lookup matches");
  expect(!table.lookup(digest, uint16_t(100 - Q_UNITS - 1), 0, true).copy, "beyond Q");

  // error frames never insert
  DigestTable clean;
  clean.lookup(42, 10, 100, true);
  expect(clean.valid_entries() == 0, "error frame does not insert");

  // fill both buckets, then evict the oldest way of bucket A
  DigestTable full;
  uint64_t base = 0x0000000000000000ull;
  for (unsigned i = 0; i < 8; ++i) {
    uint64_t d = base | (uint64_t(i + 5) << 24);
    full.lookup(d, uint16_t(200 + i), 1000, false);
  }
  DigestFields b = digest_fields(base);
  unsigned in_a = 0, in_b = 0;
  for (unsigned w = 0; w < WAYS; ++w) {
    in_a += full.entry(b.bank_a, b.bucket_a, w).tag != 0;
    in_b += full.entry(b.bank_b, b.bucket_b, w).tag != 0;
  }
  expect(in_a == 4 && in_b == 4, "inserts alternate between the buckets");
  LookupResult e = full.lookup(base | (uint64_t(99) << 24), 300, 1000, false);
  expect(e.evicted && e.bank == b.bank_a && e.way == 0, "oldest way of bucket A evicted");

  // expired way is free, not an eviction
  LookupResult late = full.lookup(base | (uint64_t(98) << 24), 2000, 1000, false);
  expect(late.inserted && !late.evicted, "expired ways are reused");

  // scrub keeps every entry a lookup could still match
  DigestTable scrubbed;
  scrubbed.lookup(1ull << 30, 0, 0, false);
  expect(scrubbed.scrub(SCRUB_AGE) == 0 && scrubbed.scrub(SCRUB_AGE + 1) == 1, "scrub age");
}

void check_trace() {
  std::mt19937 random(11);
  bool round_trip = true;
  for (int i = 0; i < 1000; ++i) {
    std::array<uint32_t, 4> words = {uint32_t(random()), uint32_t(random()), uint32_t(random()),
                                     uint32_t(random())};
    TraceRecord r = TraceRecord::unpack(words);
    round_trip = round_trip && r.pack() == words && TraceRecord::from_hex(r.to_hex()) == r;
  }
  expect(round_trip, "trace record round trip");
  TraceRecord r;
  r.lane       = 1;
  r.digest_low = 0xABCD;
  r.length     = 0x7FF;
  expect(r.to_hex() == "abcd1001ffc000000000000000000000", "trace record bit positions");
}

// ----------------------------------------------------------------------------
// npb_check on a small case made here, then on broken copies of its output
// ----------------------------------------------------------------------------
struct Case {
  std::string dir;
  std::vector<std::string> trace;
  std::vector<std::string> tx;
};

Case make_case(const std::string& build) {
  Case c;
  c.dir = build + "/selfcheck_case";
  std::string command = "mkdir -p " + c.dir;
  if (std::system(command.c_str()) != 0)
    return c;

  std::ofstream stimulus(c.dir + "/stimulus.txt");
  StimulusWriter writer(stimulus);
  Table table = default_table(1000);
  std::array<unsigned, PORTS> weights = {0, 0, 0, 0, 0, 0, 1, 1};
  BucketTable buckets = build_bucket_table(weights);

  writer.comment("model self-check");
  writer.write(0, table_writes(table));
  writer.write(0, bucket_writes(buckets));
  writer.write(0, REG_PORT_MODE, 0xC0);
  writer.commit(0);

  struct Sent {
    unsigned port;
    uint32_t ts;
    unsigned flags;
    Bytes bytes;
  };
  std::vector<Sent> sent = {
      {0, 1000, 0, tcp_frame(1, 2, 1000, 80)},
      {4, 1100, 0, tcp_frame(1, 2, 1000, 80, 6, 60)},   // copy on the other lane
      {1, 1200, 0, vxlan_frame(50000, false)},
      {5, 1300, 0, vxlan_frame(41234, true)},
      {2, 1400, 1, tcp_frame(3, 4, 5, 6)},              // bad FCS
      {3, 1500, 0, tcp_frame(3, 4, 5, 6)},              // its good copy
      {6, 1600, 0, tcp_frame(9, 9, 9, 9)},              // sent on a tool port
      {0, 1700, 0, Bytes(40, 0x11)},                    // runt
  };

  uint64_t time = 100000;
  for (const Sent& s : sent) {
    writer.frame(s.port, time, s.flags, s.bytes);
    time += 20000;
  }
  writer.end(time + 100000);

  // expected records in a plausible trace order
  DigestTable digests;
  for (const Sent& s : sent) {
    if (s.bytes.size() < FRAME_MIN || s.port >= 6)
      continue;
    TraceRecord r = expected_record(s.bytes, s.port, s.flags != 0, table, 1, s.ts * 10, 0xC0,
                                    buckets, digests);
    c.trace.push_back(r.to_hex());
    if (r.forwarded)
      c.tx.push_back(std::to_string(r.tool_port) + " " + std::to_string(s.ts * 2000) + " " +
                     std::to_string(s.bytes.size()) + " " + to_hex(s.bytes));
  }
  return c;
}

int run_checker(const std::string& build, const Case& c, const std::vector<std::string>& trace,
                const std::vector<std::string>& tx, const std::string& tag,
                const std::string& options = "") {
  std::string trace_path = build + "/selfcheck_" + tag + "_trace.txt";
  std::string tx_path    = build + "/selfcheck_" + tag + "_tx.txt";
  std::string log_path   = build + "/selfcheck_" + tag + ".log";
  {
    std::ofstream out(trace_path);
    for (const std::string& line : trace)
      out << line << '\n';
    std::ofstream tx_out(tx_path);
    for (const std::string& line : tx)
      tx_out << line << '\n';
  }
  std::string command = build + "/npb_check " + options + c.dir + " " + trace_path + " " +
                        tx_path + " > " + log_path + " 2>&1";
  int status = std::system(command.c_str());
  return WIFEXITED(status) ? WEXITSTATUS(status) : -1;
}

bool log_has(const std::string& build, const std::string& tag, const std::string& text) {
  std::ifstream log(build + "/selfcheck_" + tag + ".log");
  std::string line;
  while (std::getline(log, line))
    if (line.find(text) != std::string::npos)
      return true;
  return false;
}

void check_checker(const std::string& build) {
  Case c = make_case(build);
  expect(c.trace.size() == 6 && c.tx.size() == 4, "self-check case built");
  if (c.trace.size() != 6 || c.tx.size() != 4)
    return;
  expect(run_checker(build, c, c.trace, c.tx, "good") == 0, "npb_check passes a good run");

  std::vector<std::string> flipped = c.trace;
  flipped[1][20] = flipped[1][20] == '0' ? '1' : '0';   // a bit of the hash
  expect(run_checker(build, c, flipped, c.tx, "hash") == 1 &&
             log_has(build, "hash", "MISS record record=1 frame_line="),
         "npb_check catches a wrong hash");

  std::vector<std::string> lost = c.trace;
  lost.erase(lost.begin() + 2);
  expect(run_checker(build, c, lost, c.tx, "lost") == 1, "npb_check catches a lost record");

  std::vector<std::string> verdict = c.trace;
  TraceRecord r = TraceRecord::from_hex(verdict[1]);
  r.copy      = false;
  r.forwarded = true;
  verdict[1]  = r.to_hex();
  expect(run_checker(build, c, verdict, c.tx, "verdict") == 1, "npb_check catches a missed copy");

  std::vector<std::string> swapped = c.tx;
  if (TraceRecord::from_hex(c.trace[0]).tool_port == TraceRecord::from_hex(c.trace[2]).tool_port)
    std::swap(swapped[0], swapped[1]);
  else
    swapped.push_back(c.tx[0]);
  expect(run_checker(build, c, c.trace, swapped, "order") == 1, "npb_check catches tx order");

  std::vector<std::string> dropped = c.tx;
  dropped.erase(dropped.begin());
  expect(run_checker(build, c, c.trace, dropped, "gap") == 0, "egress drop allowed as a gap");

  std::vector<std::string> garbage = c.trace;
  garbage.push_back("not a record");
  expect(run_checker(build, c, garbage, c.tx, "garbage") == 1, "npb_check fails on a bad line");

  expect(run_checker(build, c, {}, {}, "empty") == 1, "npb_check fails on an empty trace");
}

// Commit and bucket rewrite in mid-run, a link drop and a cut frame
void check_checker_timing(const std::string& build) {
  Case c;
  c.dir = build + "/selfcheck_timing";
  std::string command = "mkdir -p " + c.dir;
  if (std::system(command.c_str()) != 0) {
    expect(false, "timing case folder");
    return;
  }

  std::ofstream stimulus(c.dir + "/stimulus.txt");
  StimulusWriter writer(stimulus);
  Table first = default_table(5);
  Table second = first;
  second.window = 3000;
  add_geneve(second);
  BucketTable buckets = build_bucket_table({0, 0, 0, 0, 0, 0, 1, 1});

  writer.write(0, table_writes(first));
  writer.write(0, bucket_writes(buckets));
  writer.write(0, REG_PORT_MODE, 0xC0);
  writer.commit(0);

  Bytes a = tcp_frame(1, 2, 10, 20);
  Bytes b = tcp_frame(1, 2, 10, 20, 6, 99);
  Bytes lost = tcp_frame(7, 7, 7, 7);
  Bytes cut = tcp_frame(8, 8, 8, 8);
  writer.frame(0, 100000, 0, a);
  writer.link(1, 150000, false);
  writer.frame(1, 160000, 0, lost);
  writer.link(1, 170000, true);
  writer.frame(2, 400000, FLAG_RX_ER, cut);
  writer.write(300000, table_update_writes(first, second));
  writer.commit(300000);
  uint32_t flow = flow_hash(parse(b, second).key);
  uint32_t moved = buckets.entries[bucket_index(flow)] ^ 1u;   // first choice 6 <-> 7
  writer.write(310000, REG_BUCKET_BASE + bucket_index(flow), moved);
  writer.frame(4, 500000, 0, b);
  writer.end(900000);
  stimulus.close();

  DigestTable digests;
  BucketTable later = buckets;
  later.entries[bucket_index(flow)] = moved;
  TraceRecord ra = expected_record(a, 0, false, first, 1, 5000, 0xC0, buckets, digests);
  TraceRecord rc = expected_record(Bytes(cut.begin(), cut.begin() + 60), 2, true, second, 2,
                                   20000, 0xC0, later, digests);
  rc.length     = 33;
  rc.digest_low = 0x1234;
  TraceRecord rb = expected_record(b, 4, false, second, 2, 5000 + 2000 * 32, 0xC0, later, digests);
  expect(rb.copy && rb.tool_port == bucket_choice(moved, 0), "timing case records");

  std::vector<std::string> trace = {ra.to_hex(), rc.to_hex(), rb.to_hex()};
  expect(run_checker(build, c, trace, {}, "timing") == 0,
         "commit, bucket rewrite, link drop and cut frame accepted");

  TraceRecord newer = rc;
  newer.generation = 2;
  std::vector<std::string> fell = {newer.to_hex(), ra.to_hex(), rb.to_hex()};
  expect(run_checker(build, c, fell, {}, "fell") == 1 &&
             log_has(build, "fell", "MISS generation_fell record=1 lane=0"),
         "npb_check catches a falling generation");

  TraceRecord no_cut = rc;
  no_cut.ingress_port = 3;
  std::vector<std::string> wrong_port = {ra.to_hex(), no_cut.to_hex(), rb.to_hex()};
  expect(run_checker(build, c, wrong_port, {}, "cut") == 1,
         "npb_check refuses a cut record on a port without a cut frame");
}

// Frames of STAGES and STAGES + 1 headers judged at the compiled count and
// at the counts on either side of it
void check_checker_stages(const std::string& build) {
  Case c;
  c.dir = build + "/selfcheck_stages";
  std::string command = "mkdir -p " + c.dir;
  if (std::system(command.c_str()) != 0) {
    expect(false, "stages case folder");
    return;
  }

  std::ofstream stimulus(c.dir + "/stimulus.txt");
  StimulusWriter writer(stimulus);
  Table table = default_table(5);
  BucketTable buckets = build_bucket_table({0, 0, 0, 0, 0, 0, 1, 1});
  writer.write(0, table_writes(table));
  writer.write(0, bucket_writes(buckets));
  writer.write(0, REG_PORT_MODE, 0xC0);
  writer.commit(0);
  Bytes walked = gre_levels(STAGES);
  Bytes deep = gre_levels(STAGES + 1);
  writer.frame(0, 100000, 0, walked);
  writer.frame(4, 100000, 0, deep);
  writer.end(300000);
  stimulus.close();

  DigestTable digests;
  TraceRecord first = expected_record(walked, 0, false, table, 1, 6000, 0xC0, buckets, digests);
  TraceRecord second = expected_record(deep, 4, false, table, 1, 6100, 0xC0, buckets, digests);
  expect(first.header_count == STAGES && !first.too_deep && second.header_count == STAGES &&
             second.too_deep,
         "stages case records");
  std::vector<std::string> trace = {first.to_hex(), second.to_hex()};

  auto option = [](unsigned count) { return "--stages " + std::to_string(count) + " "; };
  expect(run_checker(build, c, trace, {}, "stages") == 0 &&
             log_has(build, "stages", "NOTE stages "),
         "npb_check passes frames at the compiled count");
  expect(run_checker(build, c, trace, {}, "stages_same", option(STAGES)) == 0,
         "npb_check --stages at the compiled count passes");
  expect(run_checker(build, c, trace, {}, "stages_less", option(STAGES - 1)) == 1 &&
             log_has(build, "stages_less", "header_count="),
         "npb_check --stages one below refuses the STAGES-header record");
  expect(run_checker(build, c, trace, {}, "stages_more", option(STAGES + 1)) == 1 &&
             log_has(build, "stages_more", "too_deep="),
         "npb_check --stages one above refuses the too-deep record");
  expect(run_checker(build, c, trace, {}, "stages_bad", "--stages 0 ") == 1,
         "npb_check refuses a stage count of 0");

  std::string printed = build + "/selfcheck_print_stages.txt";
  command = build + "/npb_check --print-stages > " + printed + " 2>&1";
  int status = std::system(command.c_str());
  std::ifstream in(printed);
  std::string line, rest;
  std::getline(in, line);
  bool more = bool(std::getline(in, rest));
  expect(WIFEXITED(status) && WEXITSTATUS(status) == 0 && line == std::to_string(STAGES) && !more,
         "npb_check --print-stages prints the compiled count alone");
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 2) {
    std::cerr << "usage: npb_selfcheck <build_dir>\n";
    return 2;
  }
  check_crc();
  check_digest();
  check_descriptor();
  check_parser();
  check_buckets();
  check_digest_table();
  check_trace();
  check_checker(argv[1]);
  check_checker_timing(argv[1]);
  check_checker_stages(argv[1]);
  std::cout << "npb_selfcheck: " << passed << " passed, " << failed << " failed\n";
  return failed ? 1 : 0;
}
