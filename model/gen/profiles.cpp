// ============================================================================
// profiles.cpp : generator traffic profiles
// ============================================================================
#include "profiles.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <iostream>
#include <map>

namespace npbgen {

namespace {

constexpr uint64_t US = 1000;
constexpr uint64_t STAMP_NS_X1000 = 581818;   // one stamp unit, ps

std::string text(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

std::string text(const char* pattern, ...) {
  char buffer[300];
  va_list args;
  va_start(args, pattern);
  vsnprintf(buffer, sizeof buffer, pattern, args);
  va_end(args);
  return buffer;
}

uint64_t units_ns(uint64_t units) { return units * STAMP_NS_X1000 / 1000; }

std::string hex_fields(const npb::FlowFields& f) {
  Bytes s(f.src_addr.begin(), f.src_addr.end()), d(f.dst_addr.begin(), f.dst_addr.end());
  return text("%s:%u > %s:%u proto %u", hex(s).c_str(), f.src_port, hex(d).c_str(), f.dst_port,
              f.proto);
}

}  // namespace

// ----------------------------------------------------------------------------
// Case
// ----------------------------------------------------------------------------
Case::Case(const Options& options_in, const std::string& title)
    : options(options_in), stim(title), random(options_in.seed), committed(1) {
  base = npb::default_table();
  with_geneve = base;
  npb::add_geneve(with_geneve);
}

void Case::write_table(uint64_t time_ns, const npb::Table& to) {
  for (const npb::HostWrite& w : npb::table_update_writes(shadow, to))
    stim.write(time_ns, w.address, w.data);
  shadow = to;
}

uint64_t Case::setup(const npb::Table& table, uint8_t tool_mask,
                     const std::array<unsigned, npb::PORTS>& weights, uint16_t rejoin_us) {
  buckets = npb::build_bucket_table(weights);

  // identity and port set-up
  stim.comment(0, "host set-up");
  stim.read(0, REG_ID, 0xFFFFFFFF, ID_VALUE);
  stim.write(0, REG_REJOIN_US, rejoin_us);

  // every descriptor word, then parse configuration and window
  for (const npb::HostWrite& w : npb::table_writes(table)) stim.write(0, w.address, w.data);
  shadow = table;

  stim.write(0, REG_PORT_MODE, tool_mask);
  stim.write(0, REG_HEALTH, 0xFF);
  for (const npb::HostWrite& w : npb::bucket_writes(buckets)) stim.write(0, w.address, w.data);

  stim.commit(0);
  committed.push_back(shadow);
  stim.read(0, REG_WINDOW_ACTIVE, 0x0FFF0FFF, uint32_t(table.window) << 16 | table.window);

  // Host requests are serial, so the set-up time is estimated from the
  // word count. Traffic before the first commit would meet the reset table.
  uint64_t ready = stim.host_words() * options.host_word_ns + 20 * US;
  ready = std::max(ready, uint64_t(rejoin_us) * US + 50 * US);
  last_commit_ns_ = ready - 20 * US;
  stim.read(ready, REG_LIVE, 0xFF, tool_mask);

  uint64_t start = options.start_us ? options.start_us * US : ready + 10 * US;
  stim.comment(start, "traffic");
  return start;
}

uint64_t Case::change_table(uint64_t time_ns, const npb::Table& to) {
  size_t words = npb::table_update_writes(shadow, to).size();
  write_table(time_ns, to);
  uint64_t at = std::max(time_ns + words * options.host_word_ns, earliest_commit());
  stim.commit(at);
  committed.push_back(shadow);
  last_commit_ns_ = at;
  return at;
}

// ----------------------------------------------------------------------------
// Frames
// ----------------------------------------------------------------------------
Placed Case::send(int port, uint64_t time_ns, const Built& built, uint32_t flags, bool check) {
  // runts and oversize frames go through send_raw and send_length only
  if (built.bytes.size() > npb::FRAME_MAX)
    fail(text("frame of %zu bytes at %llu ns port %d", built.bytes.size(),
              (unsigned long long)time_ns, port));
  if (check && built.key_known) {
    const npb::Table& table = built.geneve_parsed ? with_geneve : base;
    npb::ParseResult r = npb::parse(built.bytes, table);
    ++checked;
    if (!(r.key == built.key) || r.too_deep != built.too_deep ||
        r.header_count != built.headers || r.truncated) {
      fail(text("parse at %llu ns port %d: headers %u/%u deep %d/%d truncated %d key %s, "
                "expected %s",
                (unsigned long long)time_ns, port, r.header_count, built.headers, r.too_deep,
                built.too_deep, r.truncated, hex_fields(r.key).c_str(),
                hex_fields(built.key).c_str()));
    }
  }
  return stim.frame(port, time_ns, built.bytes, flags);
}

Placed Case::send_raw(int port, uint64_t time_ns, const Bytes& bytes, uint32_t flags) {
  return stim.frame(port, time_ns, bytes, flags);
}

Placed Case::send_length(int port, uint64_t time_ns, size_t length, const Bytes& bytes,
                         uint32_t flags) {
  return stim.frame_length(port, time_ns, length, bytes, flags);
}

void Case::check_hash_pair(const Built& forward, const Built& reverse, const std::string& what) {
  const npb::Table& table = forward.geneve_parsed ? with_geneve : base;
  uint32_t a = npb::flow_hash(npb::parse(forward.bytes, table).key);
  uint32_t b = npb::flow_hash(npb::parse(reverse.bytes, table).key);
  ++checked;
  if (a != b) fail(text("%s: directions hash to %08x and %08x", what.c_str(), a, b));
}

void Case::expect_rewrite(size_t generation,
                          std::function<bool(const npb::ParseResult&)> changes,
                          const std::string& what) {
  rewrites_.push_back({generation, std::move(changes), what});
}

void Case::check_rewrites(const std::vector<npb::StimulusEvent>& events) {
  for (const Rewrite& rewrite : rewrites_) {
    ++checked;
    if (rewrite.generation == 0 || rewrite.generation >= committed.size()) {
      fail(text("%s: no generation %zu", rewrite.what.c_str(), rewrite.generation));
      continue;
    }
    const npb::Table& before = committed[rewrite.generation - 1];
    const npb::Table& after = committed[rewrite.generation];
    size_t frames = 0, changed = 0, wrong = 0;
    for (const npb::StimulusEvent& e : events) {
      if (e.kind != 'F') continue;
      ++frames;
      npb::ParseResult old_result = npb::parse(e.bytes, before);
      npb::ParseResult new_result = npb::parse(e.bytes, after);
      bool differs = old_result.header_count != new_result.header_count ||
                     old_result.too_deep != new_result.too_deep ||
                     old_result.truncated != new_result.truncated ||
                     !(old_result.key == new_result.key);
      changed += differs;
      if (differs != rewrite.changes(new_result) && ++wrong <= 5)
        fail(text("%s: frame of line %zu %s", rewrite.what.c_str(), e.line,
                  differs ? "changes" : "keeps its result"));
    }
    if (wrong > 5) fail(text("%s: %zu frames in all", rewrite.what.c_str(), wrong));
    if (changed == 0) fail(text("%s: no frame changes", rewrite.what.c_str()));
    std::cout << text("npb_gen: %s: %zu of %zu frames change\n", rewrite.what.c_str(), changed,
                      frames);
  }
}

// ----------------------------------------------------------------------------
// Output and read-back
// ----------------------------------------------------------------------------
bool Case::finish(uint64_t end_ns) {
  stim.end(end_ns);
  std::string path = options.out + "/stimulus.txt";
  if (!stim.save(path)) {
    fail("cannot write " + path);
    std::cerr << "npb_gen: cannot write " << path << "\n";
    return false;
  }

  // read the file back through the model and replay the host writes
  std::vector<npb::StimulusEvent> events;
  try {
    events = npb::read_stimulus_file(path);
  } catch (const std::exception& e) {
    fail(std::string("read-back: ") + e.what());
  }
  npb::HostModel host;
  size_t frames = 0;
  for (const npb::StimulusEvent& e : events) {
    if (e.kind == 'F') ++frames;
    if (e.kind == 'W') host.write(e.address, e.data);
    if (e.kind == 'C') host.commit();
  }
  ++checked;
  if (frames != stim.frames())
    fail(text("read-back: %zu frames, %zu written", frames, stim.frames()));
  if (host.commits() + 1 != committed.size()) {
    fail(text("read-back: %zu commits, %zu expected", host.commits(), committed.size() - 1));
  } else {
    for (size_t g = 1; g < committed.size(); ++g) {
      const npb::Table& got = host.generation(g);
      bool same = got.config == committed[g].config && got.window == committed[g].window;
      for (unsigned p = 0; p < npb::PROTOCOLS; ++p)
        same = same && got.descriptors[p] == committed[g].descriptors[p];
      if (!same) fail(text("read-back: generation %zu differs from the intended table", g));
    }
  }
  if (host.buckets().entries != buckets.entries) fail("read-back: bucket table differs");
  check_rewrites(events);

  std::cout << "npb_gen: " << options.profile << " seed " << options.seed << ": "
            << stim.frames() << " frames, " << stim.host_words() << " host words, "
            << host.commits() << " commits, end " << stim.last_time() / US << " us, " << checked
            << " checks, " << errors.size() << " failed\n";
  for (const std::string& e : errors) std::cout << "  FAIL " << e << "\n";
  return errors.empty();
}

// ----------------------------------------------------------------------------
// Flow sets
// ----------------------------------------------------------------------------
namespace {

constexpr std::array<unsigned, npb::PORTS> WEIGHTS_4321 = {0, 0, 4, 3, 0, 0, 2, 1};
constexpr uint8_t TOOLS_4321 = 0xCC;        // tool ports 2, 3, 6, 7
const int LANE0[] = {0, 1};                 // network ports of the default split
const int LANE1[] = {4, 5};

GtpExtension pdu_session(uint8_t qfi) { return GtpExtension{0x85, Bytes{0x10, qfi}}; }
GtpExtension udp_port_extension(uint16_t port) {
  return GtpExtension{0x40, Bytes{uint8_t(port >> 8), uint8_t(port)}};
}
GtpExtension long_pdcp(uint32_t number) {
  Bytes content = {uint8_t(number >> 16), uint8_t(number >> 8), uint8_t(number), 0, 0, 0};
  return GtpExtension{0x03, content};
}

// The flow made exactly `headers` deep: by extension headers after the GTP-U
// option, by outer C-tags for GRE without an inner Ethernet, and otherwise by
// C-tags on the innermost Ethernet.
Flow with_headers(Case& c, Flow f, unsigned headers) {
  f.extra_depth = 0;
  if (f.encap == Encap::GTPU) {
    f.gtp.sequence = true;
    f.gtp.extensions.clear();
  }
  for (unsigned step = 0; step < 16; ++step) {
    unsigned walked = build(f, false, 0, 0, true).walked;
    if (walked == headers) return f;
    if (walked > headers) break;
    if (f.encap == Encap::GTPU)
      f.gtp.extensions.push_back(step % 2 ? udp_port_extension(uint16_t(40000 + step))
                                          : pdu_session(uint8_t(step)));
    else if (f.encap == Encap::GRE)
      f.tags.push_back({ETH_CTAG, uint16_t(100 + step)});
    else
      f.extra_depth++;
  }
  c.fail(text("%s cannot be made %u headers deep", describe(f).c_str(), headers));
  return f;
}

bool reaches_last_stage(const Flow& f) { return build(f, false, 0, 0, true).walked >= npb::STAGES; }

// every stack kind at least once
std::vector<Flow> mixed_flows(Case& c) {
  Random& r = c.random;
  std::vector<Flow> flows;
  unsigned id = 1;
  auto add = [&](Encap encap, uint8_t proto, bool inner_v6, bool outer_v6) -> Flow& {
    flows.push_back(make_flow(r, id++, encap, proto, inner_v6, outer_v6));
    return flows.back();
  };

  add(Encap::PLAIN, IP_TCP, false, false);
  add(Encap::PLAIN, IP_UDP, true, false);
  add(Encap::PLAIN, IP_ICMP, false, false);
  add(Encap::CTAG, IP_UDP, false, false);
  add(Encap::STAG, IP_TCP, true, false);
  add(Encap::QINQ, IP_TCP, false, false);
  add(Encap::QINQ_9100, IP_UDP, false, false);
  add(Encap::IPV4_OPTIONS, IP_TCP, false, false);
  add(Encap::IPV4_OPTIONS, IP_UDP, false, false);

  // GRE, every flag combination
  const uint8_t protos[] = {IP_TCP, IP_UDP, IP_ICMP, IP_ESP};
  for (unsigned flags = 0; flags < 8; ++flags) {
    Flow& f = add(Encap::GRE, protos[flags % 4], flags % 2, flags == 5);
    f.gre = GreFlags{bool(flags & 4), bool(flags & 2), bool(flags & 1)};
  }
  add(Encap::GRE_TEB, IP_TCP, false, false).gre = GreFlags{false, true, false};

  // VXLAN
  add(Encap::VXLAN, IP_TCP, false, false);
  add(Encap::VXLAN, IP_UDP, true, false);
  add(Encap::VXLAN, IP_ICMP, false, true);
  add(Encap::VXLAN, IP_ESP, false, false);
  add(Encap::VXLAN, IP_TCP, true, false).inner_tagged = true;

  // GTP-U, optional fields and extension headers
  add(Encap::GTPU, IP_TCP, false, false);
  add(Encap::GTPU, IP_UDP, true, false).gtp.sequence = true;
  add(Encap::GTPU, IP_ICMP, false, false).gtp.npdu = true;
  {
    Flow& f = add(Encap::GTPU, IP_ESP, false, false);
    f.gtp.sequence = true;
    f.gtp.npdu = true;
    f.gtp.sequence_number = 0x1234;
    f.gtp.npdu_number = 7;
  }
  {
    // inner IPv6 with DSCP EF, first byte 0x6B
    Flow& f = add(Encap::GTPU, IP_TCP, true, false);
    f.dscp = 46;
    f.gtp.extensions = {pdu_session(9)};
  }
  {
    Flow& f = add(Encap::GTPU, IP_UDP, false, true);
    f.gtp.sequence = true;
    f.gtp.extensions = {udp_port_extension(40000), long_pdcp(0x123456), pdu_session(5)};
  }

  // Geneve, parsed once its descriptor is added
  add(Encap::GENEVE, IP_TCP, false, false);
  add(Encap::GENEVE, IP_UDP, true, false).geneve_options = {{0x0102, 0x80, Bytes(8, 0xA5)}};

  // exactly STAGES headers and one more, through VLAN, GRE, VXLAN and GTP-U
  for (unsigned headers : {npb::STAGES, npb::STAGES + 1}) {
    Flow& vlan = add(Encap::QINQ, IP_TCP, false, false);
    vlan = with_headers(c, vlan, headers);
    Flow& gre = add(Encap::GRE_TEB, IP_UDP, true, false);
    gre.gre = GreFlags{false, true, false};
    gre = with_headers(c, gre, headers);
    Flow& vxlan = add(Encap::VXLAN, IP_TCP, false, false);
    vxlan = with_headers(c, vxlan, headers);
    Flow& gtpu = add(Encap::GTPU, IP_UDP, false, false);
    gtpu = with_headers(c, gtpu, headers);
  }

  // far past the last stage
  {
    Flow& f = add(Encap::GRE_TEB, IP_UDP, true, false);
    f.tags = {{ETH_STAG, 10}};
    f = with_headers(c, f, npb::STAGES + 3);
  }
  return flows;
}

// A too-deep frame is keyed on its outer level, with zero ports behind a UDP
// tunnel. Those flows are left out of the direction check.
bool symmetric(const Flow& f) {
  Built forward = build(f, false, 0, 0, true);
  return !(forward.too_deep && (f.encap == Encap::VXLAN || f.encap == Encap::GENEVE ||
                                f.encap == Encap::GTPU));
}

size_t random_payload(Random& r) {
  static const size_t sizes[] = {0, 6, 18, 64, 100, 200, 400, 700, 1000, 1400};
  return sizes[r.below(sizeof sizes / sizeof sizes[0])];
}

// ----------------------------------------------------------------------------
// Directed pieces shared by profiles
// ----------------------------------------------------------------------------

// A TCP ACK of 40 bytes, tagged on one port and untagged on another, so
// the Ethernet padding differs between the copies.
uint64_t short_copies(Case& c, uint64_t t, int port_tagged, int port_plain, unsigned id) {
  Flow f = make_flow(c.random, 900 + id, Encap::PLAIN, IP_TCP, false, false);
  Built plain = build(f, false, id, 0);
  Flow tagged_flow = f;
  tagged_flow.tags = {{ETH_CTAG, uint16_t(200 + id)}};
  Built tagged = build(tagged_flow, false, id, 0);
  c.stim.comment(t, text("short copies, tagged on %d, untagged on %d", port_tagged, port_plain));
  Placed p = c.send(port_tagged, t, tagged);
  c.send(port_plain, p.start_ns + 1 * US, plain);

  // two tags against none, and the 0x9100 outer tag
  Flow qinq_flow = f;
  qinq_flow.tags = {{ETH_STAG, 7}, {ETH_CTAG, 8}};
  Built qinq = build(qinq_flow, true, id, 2);
  Built plain_reverse = build(f, true, id, 2);
  p = c.send(port_plain, p.start_ns + 3 * US, plain_reverse);
  c.send(port_tagged, p.start_ns + 2 * US, qinq);
  return p.start_ns + 5 * US;
}

// A bad frame first, then its good copy on another port
uint64_t bad_then_good(Case& c, uint64_t t, int bad_port, int good_port, uint32_t flags,
                       unsigned id) {
  Flow f = make_flow(c.random, 950 + id, Encap::VXLAN, IP_UDP, false, false);
  Built b = build(f, false, id, 120);
  c.stim.comment(t, text("flags %u on %d, good copy on %d", flags, bad_port, good_port));
  Placed p = c.send(bad_port, t, b, flags);
  Placed q = c.send(good_port, p.end_ns + 2 * US, b);
  return q.end_ns + 2 * US;
}

// Runt below 60 bytes and oversize above 1996, both dropped by the MAC
uint64_t runt_and_oversize(Case& c, uint64_t t, int port) {
  Flow f = make_flow(c.random, 980, Encap::PLAIN, IP_UDP, false, false);
  Built small = build(f, false, 1, 0);
  c.stim.comment(t, "runt and oversize");
  Placed p = c.send_length(port, t, 52, small.bytes, 0);
  Built big = build(f, false, 2, 2000 - 42);
  p = c.send_raw(port, p.end_ns, big.bytes);
  return p.end_ns;
}

// Headers that run past the frame end, keyed on the outer level. Its UDP
// header leads on to VXLAN, so the ports are zero.
uint64_t truncated(Case& c, uint64_t t, int port) {
  c.stim.comment(t, "truncated headers");
  Flow f = make_flow(c.random, 990, Encap::VXLAN, IP_TCP, true, false);
  Built whole = build(f, false, 1, 0);
  // inner IPv6 runs from 64 to 104, TCP from 104 to 124
  for (size_t cut : {size_t(80), size_t(100), size_t(118)}) {
    Bytes bytes(whole.bytes.begin(), whole.bytes.begin() + cut);
    npb::ParseResult r = npb::parse(bytes, c.base);
    ++c.checked;
    npb::FlowFields outer = fields(f.outer_a, f.outer_b, IP_UDP, 0, 0);
    if (!r.truncated || !(r.key == outer))
      c.fail(text("truncated frame of %zu bytes: truncated %d key %s", cut, r.truncated,
                  hex_fields(r.key).c_str()));
    t = c.send_raw(port, t, bytes).end_ns;
  }
  // the header at the last stage runs past the frame end
  Flow deep = with_headers(c, make_flow(c.random, 991, Encap::VXLAN, IP_TCP, false, false),
                           npb::STAGES);
  Built deep_whole = build(deep, false, 1, 0);
  npb::ParseResult walked = npb::parse(deep_whole.bytes, c.base);
  if (walked.headers.size() == npb::STAGES) {
    const npb::Header& last = walked.headers.back();
    Bytes bytes(deep_whole.bytes.begin(),
                deep_whole.bytes.begin() + last.offset + last.length - 1);
    npb::ParseResult r = npb::parse(bytes, c.base);
    npb::FlowFields outer = fields(deep.outer_a, deep.outer_b, IP_UDP, 0, 0);
    if (!r.truncated || r.too_deep || r.header_count != npb::STAGES || !(r.key == outer))
      c.fail(text("cut at the last stage: headers %u truncated %d too deep %d key %s",
                  r.header_count, r.truncated, r.too_deep, hex_fields(r.key).c_str()));
    t = c.send_raw(port, t, bytes).end_ns;
  } else {
    c.fail(text("cut at the last stage: %zu headers walked", walked.headers.size()));
  }
  ++c.checked;

  // outer IPv4 options past the end of a minimum frame
  Bytes options(40, 1);
  Ipv4Options opt;
  opt.options = options;
  Bytes ip4 = ipv4(0x0A000001, 0x0A000002, IP_UDP, Bytes(8, 0), opt);
  Bytes frame = ethernet(0x020000000001ull, 0x020000000002ull, {}, ETH_IPV4, ip4);
  frame.resize(60);
  return c.send_raw(port, t, frame).end_ns;
}

// Both directions of every stack that reaches the last stage, copies inside
// and outside the window, and a bad frame before its good copy
uint64_t deep_stacks(Case& c, uint64_t t, const std::vector<Flow>& flows) {
  c.stim.comment(t, text("stacks of %u headers and more, both directions", npb::STAGES));
  uint32_t sequence = 7000;
  unsigned index = 0;
  for (const Flow& f : flows) {
    if (!reaches_last_stage(f)) continue;
    Built forward = build(f, false, sequence, 40);
    Built reverse = build(f, true, sequence, 40);
    ++sequence;
    if (index == 0) {
      Placed bad = c.send(1, t, forward, FLAG_BAD_FCS);
      t = bad.end_ns + 1 * US;
    }
    Placed p = c.send(LANE0[index % 2], t, forward);
    Placed q = c.send(LANE1[index % 2], p.start_ns + 1 * US, reverse);
    if (index % 3 == 0)
      c.send(LANE1[(index + 1) % 2], p.end_ns + 20 * US, forward);
    else if (index % 3 == 1)
      c.send(LANE1[(index + 1) % 2], q.end_ns + 90 * US, reverse);
    t = q.end_ns + 2 * US;
    ++index;
  }
  return t;
}

// ----------------------------------------------------------------------------
// VXLAN-GPE added in mid-stream
// ----------------------------------------------------------------------------
// Its header is placed at the last stage, so only these frames change their
// result at the commit. Before it the chain ends at UDP port 4790, after it
// the last stage walks VXLAN-GPE.
struct GpeFlow {
  Address  outer_a, outer_b, inner_a, inner_b;
  uint16_t port_a = 0, port_b = 0;
  uint8_t  carried = GPE_IPV4;
  uint32_t vni = 0;
  uint64_t mac_a = 0, mac_b = 0;
  unsigned id = 0;
};

Bytes gpe_frame(const GpeFlow& g, bool reverse, uint32_t sequence) {
  std::vector<Vlan> tags = {{ETH_STAG, uint16_t(400 + g.id)}};
  while (tags.size() + 4 < npb::STAGES) tags.push_back({ETH_CTAG, uint16_t(410 + tags.size())});
  const Address& outer_src = reverse ? g.outer_b : g.outer_a;
  const Address& outer_dst = reverse ? g.outer_a : g.outer_b;
  const Address& src = reverse ? g.inner_b : g.inner_a;
  const Address& dst = reverse ? g.inner_a : g.inner_b;
  Bytes data = payload(uint64_t(0x6000 + g.id) << 33 | uint64_t(reverse) << 32 | sequence, 20);
  Bytes carried = data;
  if (g.carried == GPE_IPV4)
    carried = ip(src, dst, IP_TCP,
                 tcp(src, dst, reverse ? g.port_b : g.port_a, reverse ? g.port_a : g.port_b,
                     1000u * sequence, 0, 0x18, data));
  Bytes tunnel = udp(outer_src, outer_dst, UDP_VXLAN_GPE, UDP_VXLAN_GPE,
                     vxlan_gpe(g.vni, g.carried, carried));
  return pad(ethernet(reverse ? g.mac_a : g.mac_b, reverse ? g.mac_b : g.mac_a, tags, ETH_IPV4,
                      ip(outer_src, outer_dst, IP_UDP, tunnel)));
}

bool gpe_at_last_stage(const npb::ParseResult& r) {
  return r.headers.size() == npb::STAGES && r.headers.back().protocol == npb::PROTO_VXLAN_GPE;
}

// Frames before, around and after the commit, both directions, with copies
// inside and outside the window across it and a bad frame before its copy
uint64_t gpe_rewrite(Case& c, uint64_t commit_ns, size_t generation) {
  std::vector<GpeFlow> flows(2);
  for (unsigned i = 0; i < flows.size(); ++i) {
    GpeFlow& g = flows[i];
    g.id = i;
    g.carried = i == 0 ? GPE_IPV4 : GPE_NSH;
    g.outer_a = Address::v4(0x0AC80000u | uint32_t(c.random.range(1, 65534)));
    g.outer_b = Address::v4(0x0AC90000u | uint32_t(c.random.range(1, 65534)));
    g.inner_a = Address::v4(0x0A010000u | uint32_t(c.random.range(1, 65534)));
    g.inner_b = Address::v4(0x0A020000u | uint32_t(c.random.range(1, 65534)));
    g.port_a = uint16_t(c.random.range(32768, 60999));
    g.port_b = 443;
    g.vni = uint32_t(c.random.range(1, 0xFFFFFF));
    g.mac_a = 0x020000000000ull | c.random.below(1ull << 32);
    g.mac_b = 0x020000000000ull | c.random.below(1ull << 32);
  }

  // results under both tables, from the model
  const npb::Table& before = c.committed[generation - 1];
  const npb::Table& after = c.committed[generation];
  for (const GpeFlow& g : flows) {
    Bytes forward = gpe_frame(g, false, 0), reverse = gpe_frame(g, true, 0);
    npb::ParseResult old_result = npb::parse(forward, before);
    npb::ParseResult new_result = npb::parse(forward, after);
    npb::FlowFields udp_key = fields(g.outer_a, g.outer_b, IP_UDP, UDP_VXLAN_GPE, UDP_VXLAN_GPE);
    npb::FlowFields outer_key = fields(g.outer_a, g.outer_b, IP_UDP, 0, 0);
    c.checked += 4;
    if (old_result.header_count != npb::STAGES - 1 || old_result.too_deep ||
        !(old_result.key == udp_key))
      c.fail(text("VXLAN-GPE flow %u before the commit: headers %u key %s", g.id,
                  old_result.header_count, hex_fields(old_result.key).c_str()));
    if (!gpe_at_last_stage(new_result) || new_result.too_deep != (g.carried == GPE_IPV4) ||
        !(new_result.key == outer_key))
      c.fail(text("VXLAN-GPE flow %u after the commit: headers %u too deep %d key %s", g.id,
                  new_result.header_count, new_result.too_deep,
                  hex_fields(new_result.key).c_str()));
    for (const npb::Table* table : {&before, &after})
      if (npb::flow_hash(npb::parse(forward, *table).key) !=
          npb::flow_hash(npb::parse(reverse, *table).key))
        c.fail(text("VXLAN-GPE flow %u: directions hash apart", g.id));
  }

  // before, around and after the commit
  c.stim.comment(commit_ns - 30 * US, "VXLAN-GPE at the last stage, added by the next commit");
  uint32_t sequence = 1;
  uint64_t last = 0;
  for (int64_t offset : {-30, -24, -18, -4, 0, 2, 6, 12, 20, 30, 46, 56}) {
    uint64_t t = uint64_t(int64_t(commit_ns) + offset * int64_t(US));
    for (const GpeFlow& g : flows) {
      Placed p = c.send_raw(g.id == 0 ? 0 : 1, t, gpe_frame(g, false, sequence));
      Placed q = c.send_raw(4, p.start_ns + 500, gpe_frame(g, true, sequence));
      last = std::max(last, q.end_ns);
      ++sequence;
    }
  }

  // copies across the commit, inside and outside the window of 120 units
  Bytes inside = gpe_frame(flows[0], false, 100);
  Placed p = c.send_raw(0, commit_ns - 20 * US, inside);
  c.send_raw(4, p.end_ns + 30 * US, inside);
  Bytes outside = gpe_frame(flows[1], true, 101);
  p = c.send_raw(4, commit_ns - 26 * US, outside);
  last = std::max(last, c.send_raw(1, p.end_ns + 80 * US, outside).end_ns);

  // a bad frame after the commit, then its good copy on the other lane
  Bytes bad = gpe_frame(flows[0], true, 102);
  p = c.send_raw(1, commit_ns + 40 * US, bad, FLAG_BAD_FCS);
  last = std::max(last, c.send_raw(4, p.end_ns + 2 * US, bad).end_ns);

  c.expect_rewrite(generation, gpe_at_last_stage, "VXLAN-GPE commit");
  return last;
}

uint64_t arp(Case& c, uint64_t t, int port) {
  Bytes body = {0, 1, 8, 0, 6, 4, 0, 1, 2, 0, 0, 0, 0, 1, 10, 0, 0, 1,
                0, 0, 0, 0, 0, 0, 10, 0, 0, 2};
  Bytes frame = pad(ethernet(0xFFFFFFFFFFFFull, 0x020000000001ull, {}, ETH_ARP, body));
  c.stim.comment(t, "non-IP frame");
  return c.send_raw(port, t, frame).end_ns;
}

// ----------------------------------------------------------------------------
// smoke: everything mixed, about 200 us of traffic
// ----------------------------------------------------------------------------
void smoke(Case& c) {
  npb::Table table = npb::default_table(86);                    // 50 us
  uint64_t t0 = c.setup(table, TOOLS_4321, WEIGHTS_4321, 20);
  uint64_t span = (c.options.duration_us ? c.options.duration_us : 200) * US;
  std::vector<Flow> flows = mixed_flows(c);

  // window change, then Geneve added while traffic runs
  npb::Table wider = c.shadow;
  wider.window = 120;
  c.change_table(t0 + span * 30 / 100, wider);
  npb::Table geneve = c.shadow;
  npb::add_geneve(geneve);
  uint64_t geneve_commit = c.change_table(t0 + span * 60 / 100, geneve);
  auto geneve_at = [&](uint64_t t) { return t > geneve_commit; };
  npb::Table gpe = c.shadow;
  npb::add_vxlan_gpe(gpe);
  uint64_t gpe_commit = c.change_table(t0 + span * 85 / 100, gpe);
  size_t gpe_generation = c.committed.size() - 1;
  auto certain = [&](uint64_t t) { return t < geneve_commit || t > geneve_commit + 40 * US; };

  // The deep stacks and the VXLAN-GPE frames are placed first, so that they
  // keep their times next to the link drop and the commit. The background
  // fills the gaps around them.
  deep_stacks(c, t0 + 55 * US, flows);
  gpe_rewrite(c, gpe_commit, gpe_generation);

  // background traffic, both directions, with copies
  uint64_t t = t0;
  uint32_t sequence = 0;
  while (t < t0 + span) {
    const Flow& f = flows[c.random.below(flows.size())];
    bool reverse = c.random.chance(0.5);
    int port = reverse ? LANE1[c.random.below(2)] : LANE0[c.random.below(2)];
    if (c.random.chance(0.2)) port = reverse ? LANE0[c.random.below(2)] : LANE1[c.random.below(2)];
    size_t length = random_payload(c.random);

    Built b = build(f, reverse, sequence, length, geneve_at(t));
    bool check = f.encap != Encap::GENEVE || certain(t);
    Placed p = c.send(port, t, b, 0, check);

    if (c.random.chance(0.15)) {
      int same = port ^ 1;
      int other = port ^ 4;
      int copy_port = c.random.chance(0.5) ? same : other;
      uint64_t delay = c.random.chance(0.7) ? c.random.range(1 * US, 35 * US)
                                            : c.random.range(65 * US, 110 * US);
      uint64_t when = p.end_ns + delay;
      Built copy = build(f, reverse, sequence, length, geneve_at(when));
      c.send(copy_port, when, copy, 0, f.encap != Encap::GENEVE || certain(when));
    }
    ++sequence;
    t += c.random.range(500, 1100);
  }

  // directed pieces
  short_copies(c, t0 + 10 * US, 1, 4, 1);
  bad_then_good(c, t0 + 20 * US, 0, 4, FLAG_BAD_FCS, 1);
  bad_then_good(c, t0 + 24 * US, 5, 1, FLAG_RX_ER, 2);
  runt_and_oversize(c, t0 + 30 * US, 5);
  truncated(c, t0 + 40 * US, 0);
  arp(c, t0 + 45 * US, 4);

  // a frame on a tool port is dropped
  Built on_tool = build(flows[0], false, 5000, 10);
  c.stim.comment(t0 + 48 * US, "frame on tool port 2");
  c.send(2, t0 + 48 * US, on_tool);

  // tool link drop and return
  c.stim.link(3, t0 + 50 * US, false);
  c.stim.link(3, t0 + 80 * US, true);

  // network link lost in the middle of a frame, which must end aborted
  Built long_frame = build(flows[0], true, 6000, 1400);
  Placed cut = c.send(5, t0 + 150 * US, long_frame);
  c.stim.link(5, (cut.start_ns + cut.end_ns) / 2, false);
  c.stim.link(5, cut.end_ns + 10 * US, true);

  // both directions of the symmetric flows hash alike
  for (const Flow& f : flows)
    if (symmetric(f))
      c.check_hash_pair(build(f, false, 0, 0, true), build(f, true, 0, 0, true), describe(f));

  c.finish(c.stim.last_time() + 30 * US);
}

// ----------------------------------------------------------------------------
// rate: 64-byte frames at line rate on every network port
// ----------------------------------------------------------------------------
void rate(Case& c) {
  uint8_t tools = c.options.tool_mask >= 0 ? uint8_t(c.options.tool_mask) : 0x00;
  std::array<unsigned, npb::PORTS> weights{};
  for (int p = 0; p < PORTS; ++p) weights[p] = (tools >> p) & 1;
  npb::Table table = npb::default_table(859);                   // 500 us
  uint64_t t0 = c.setup(table, tools, weights, 20);
  uint64_t span = (c.options.duration_us ? c.options.duration_us : 100) * US;

  std::vector<Flow> flows;
  for (unsigned i = 0; i < 256; ++i)
    flows.push_back(
        make_flow(c.random, i + 1, Encap::PLAIN, i % 2 ? IP_UDP : IP_TCP, false, false));

  // one frame slot is 84 bytes on the wire, 672 ns
  uint64_t slot = c.stim.wire_ns(0, 60) + 12 * 8;
  uint32_t sequence = 0;
  std::vector<std::pair<uint64_t, Built>> pending[PORTS];
  for (uint64_t t = t0; t < t0 + span; t += slot) {
    for (int port = 0; port < PORTS; ++port) {
      if ((tools >> port) & 1) continue;
      auto& queue = pending[port];
      if (!queue.empty() && queue.front().first <= t) {
        c.send(port, t, queue.front().second);
        queue.erase(queue.begin());
        continue;
      }
      const Flow& f = flows[c.random.below(flows.size())];
      Built b = build(f, c.random.chance(0.5), sequence++, f.proto == IP_TCP ? 6 : 18);
      c.send(port, t, b);
      if (c.random.chance(0.05)) {
        int other = int((port + 1 + c.random.below(PORTS - 1)) % PORTS);
        if (!((tools >> other) & 1))
          pending[other].push_back({t + c.random.range(1 * US, 80 * US), b});
      }
    }
  }
  c.finish(c.stim.last_time() + 20 * US);
}

// ----------------------------------------------------------------------------
// rate64, rate_mixed, rate_deep: every port at line rate for milliseconds
// ----------------------------------------------------------------------------
// Frame length, FCS excluded, of the mixed profile
size_t mixed_length(Random& r) {
  double pick = r.unit();
  if (pick < 0.35) return npb::FRAME_MIN;
  if (pick < 0.70) return size_t(r.range(npb::FRAME_MIN, npb::FRAME_MAX));
  if (pick < 0.85) return 1496;
  return npb::FRAME_MAX;
}

enum class Sizes { MINIMUM, MIXED, DEEP };

void line_rate(Case& c, Sizes sizes) {
  bool mixed = sizes == Sizes::MIXED;
  uint8_t tools = c.options.tool_mask >= 0 ? uint8_t(c.options.tool_mask) : 0x88;
  std::array<unsigned, npb::PORTS> weights{};
  for (int p = 0; p < PORTS; ++p) weights[p] = (tools >> p) & 1;
  npb::Table table = npb::default_table(859);                   // 500 us
  uint64_t t0 = c.setup(table, tools, weights, 20);
  uint64_t span = (c.options.duration_us ? c.options.duration_us : mixed ? 4000 : 10000) * US;

  // Minimum frames are plain IPv4 only, since anything deeper is longer.
  std::vector<Flow> flows;
  const Encap deep_encaps[] = {Encap::QINQ, Encap::GRE_TEB, Encap::VXLAN, Encap::GTPU};
  for (unsigned i = 0; i < 1024; ++i) {
    Encap encap = mixed && i % 4 == 3 ? Encap::VXLAN : Encap::PLAIN;
    if (sizes == Sizes::DEEP) encap = deep_encaps[i % 4];
    flows.push_back(make_flow(c.random, i + 1, encap, i % 2 ? IP_UDP : IP_TCP,
                              mixed && i % 8 == 5, false));
    if (sizes == Sizes::DEEP) flows.back() = with_headers(c, flows.back(), npb::STAGES);
  }

  // Deep frames share one length, the longest bare stack with six payload
  // bytes rounded up to a whole beat, so the line rate is one figure.
  size_t deep_length = 0;
  if (sizes == Sizes::DEEP) {
    for (const Flow& f : flows)
      deep_length = std::max(deep_length, build(f, false, 0, 0).bytes.size() + 6);
    deep_length = (deep_length + 15) / 16 * 16;
    std::cout << text("npb_gen: %u headers in every frame, %zu bytes, %.4f Mpps a port\n",
                      npb::STAGES, deep_length, 1000.0 / double((deep_length + 24) * 8));
  }
  std::vector<int> network;
  for (int p = 0; p < PORTS; ++p)
    if (!((tools >> p) & 1)) network.push_back(p);

  // The port whose wire frees first takes the next frame, so a copy is
  // queued before its port reaches the copy's time.
  const uint64_t gap = 12 * 8;
  const uint64_t wrap_ns = units_ns(8192);
  std::array<uint64_t, PORTS> next;
  next.fill(t0);
  std::array<std::multimap<uint64_t, Built>, PORTS> pending;
  uint32_t sequence = 0;
  size_t copies[3] = {0, 0, 0};
  for (;;) {
    int port = int(std::min_element(next.begin(), next.end()) - next.begin());
    uint64_t t = next[port];
    if (t >= t0 + span) break;

    auto& queue = pending[port];
    if (!queue.empty() && queue.begin()->first <= t) {
      next[port] = c.send(port, t, queue.begin()->second).end_ns + gap;
      queue.erase(queue.begin());
      continue;
    }

    const Flow& f = flows[c.random.below(flows.size())];
    bool reverse = c.random.chance(0.5);
    Built b;
    if (mixed) {
      // Six payload bytes at least keep a short tunnelled frame unique.
      size_t length = mixed_length(c.random);
      size_t bare = build(f, reverse, sequence, 0).bytes.size();
      b = build(f, reverse, sequence, length > bare + 6 ? length - bare : 6);
    } else if (sizes == Sizes::DEEP) {
      size_t bare = build(f, reverse, sequence, 0).bytes.size();
      b = build(f, reverse, sequence, deep_length - bare);
      if (b.bytes.size() != deep_length)
        c.fail(text("rate_deep: frame of %zu bytes", b.bytes.size()));
    } else {
      b = build(f, reverse, sequence, f.proto == IP_TCP ? 6 : 18);
    }
    ++sequence;
    next[port] = c.send(port, t, b).end_ns + gap;
    if ((tools >> port) & 1) continue;

    // copies inside the window, outside it, and about one stamp wrap later
    double pick = c.random.unit();
    uint64_t delay = 0;
    if (pick < 0.040) {
      delay = c.random.range(1 * US, 450 * US);
      copies[0]++;
    } else if (pick < 0.050) {
      delay = c.random.range(560 * US, 3500 * US);
      copies[1]++;
    } else if (pick < 0.052) {
      delay = c.random.range(wrap_ns - 150 * US, wrap_ns + 150 * US);
      copies[2]++;
    }
    if (delay) {
      int other = network[c.random.below(network.size())];
      if (other != port) pending[other].insert({t + delay, b});
    }
  }
  std::cout << text("npb_gen: copies drawn: %zu inside the window, %zu outside, %zu near a wrap\n",
                    copies[0], copies[1], copies[2]);
  c.finish(c.stim.last_time() + 30 * US);
}

void rate64(Case& c) { line_rate(c, Sizes::MINIMUM); }
void rate_mixed(Case& c) { line_rate(c, Sizes::MIXED); }
void rate_deep(Case& c) { line_rate(c, Sizes::DEEP); }

// ----------------------------------------------------------------------------
// r4: both directions of tunnelled flows, differing outer source ports
// ----------------------------------------------------------------------------
void r4(Case& c) {
  uint64_t t0 = c.setup(npb::default_table(859), TOOLS_4321, WEIGHTS_4321, 20);
  std::vector<Flow> flows;
  unsigned id = 1;
  const uint8_t protos[] = {IP_ICMP, IP_ESP, IP_TCP, IP_UDP};
  for (Encap encap : {Encap::VXLAN, Encap::GTPU})
    for (uint8_t proto : protos)
      for (bool v6 : {false, true}) {
        bool outer_v6 = id % 3 == 0;
        Flow f = make_flow(c.random, id++, encap, proto, v6, outer_v6);
        if (encap == Encap::GTPU && proto == IP_TCP && v6) f.gtp.extensions = {pdu_session(1)};
        flows.push_back(f);
      }

  // too deep by one header: GRE outer, keyed on addresses alone, and VXLAN outer
  Flow deep_gre = make_flow(c.random, id++, Encap::GRE_TEB, IP_TCP, false, false);
  flows.push_back(with_headers(c, deep_gre, npb::STAGES + 1));
  Flow deep_vxlan = make_flow(c.random, id++, Encap::VXLAN, IP_ICMP, false, false);
  deep_vxlan.outer_sport_ba = deep_vxlan.outer_sport_ab;
  flows.push_back(with_headers(c, deep_vxlan, npb::STAGES + 1));
  Flow deep_split = make_flow(c.random, id++, Encap::VXLAN, IP_TCP, false, false);
  flows.push_back(with_headers(c, deep_split, npb::STAGES + 1));

  uint64_t t = t0;
  for (unsigned round = 0; round < 4; ++round) {
    for (const Flow& f : flows) {
      for (bool reverse : {false, true}) {
        int port = reverse ? LANE1[round % 2] : LANE0[(round / 2) % 2];
        if (round == 3) port = reverse ? 1 : 0;           // same lane
        Built b = build(f, reverse, round, 20 + 30 * round);
        c.send(port, t, b);
        t += 700;
      }
    }
  }
  for (const Flow& f : flows) {
    Built forward = build(f, false, 0, 0), reverse = build(f, true, 0, 0);
    if (symmetric(f)) {
      c.check_hash_pair(forward, reverse, describe(f));
    } else {
      const npb::Table& table = c.base;
      bool same = npb::flow_hash(npb::parse(forward.bytes, table).key) ==
                  npb::flow_hash(npb::parse(reverse.bytes, table).key);
      std::cout << "npb_gen: note: " << describe(f) << " directions "
                << (same ? "hash alike" : "hash apart") << "\n";
    }
  }
  c.finish(c.stim.last_time() + 30 * US);
}

// ----------------------------------------------------------------------------
// r5: short copies, padding differs
// ----------------------------------------------------------------------------
void r5(Case& c) {
  uint64_t t = c.setup(npb::default_table(859), TOOLS_4321, WEIGHTS_4321, 20);
  unsigned id = 1;
  for (auto ports : {std::pair<int, int>{0, 4}, {1, 0}, {5, 4}, {4, 1}}) {
    t = short_copies(c, t, ports.first, ports.second, id++);
  }

  // small UDP and ICMP in both padding variants
  for (uint8_t proto : {IP_UDP, IP_ICMP}) {
    Flow f = make_flow(c.random, 800 + id++, Encap::PLAIN, proto, false, false);
    Flow tagged = f;
    tagged.tags = {{ETH_STAG, 33}};
    for (size_t length : {size_t(0), size_t(1), size_t(4), size_t(9)}) {
      Placed p = c.send(0, t, build(tagged, false, uint32_t(length), length));
      c.send(5, p.start_ns + 500, build(f, false, uint32_t(length), length));
      t = p.end_ns + 1 * US;
    }
  }
  c.finish(c.stim.last_time() + 30 * US);
}

// ----------------------------------------------------------------------------
// r6: one link tapped on ports of both lanes, mixed sizes
// ----------------------------------------------------------------------------
void r6(Case& c) {
  uint64_t t0 = c.setup(npb::default_table(859), TOOLS_4321, WEIGHTS_4321, 20);
  uint64_t span = (c.options.duration_us ? c.options.duration_us : 150) * US;
  std::vector<Flow> flows;
  for (unsigned i = 0; i < 12; ++i)
    flows.push_back(make_flow(c.random, i + 1, i % 3 == 0 ? Encap::VXLAN : Encap::PLAIN,
                              i % 4 == 3 ? IP_UDP : IP_TCP, i % 5 == 4, false));

  // taps: link X on ports 0 and 4, link Y on ports 1 and 5
  const int taps[2][2] = {{0, 4}, {1, 5}};
  static const size_t sizes[] = {6, 6, 100, 400, 1400, 1850};
  for (int link = 0; link < 2; ++link) {
    uint64_t t = t0;
    uint32_t sequence = 0;
    while (t < t0 + span) {
      const Flow& f = flows[c.random.below(flows.size())];
      size_t length = sizes[c.random.below(6)];
      Built b = build(f, link == 1, sequence++, length);
      Placed p = c.send(taps[link][0], t, b);
      int64_t skew = int64_t(c.random.range(0, 6000)) - 3000;
      c.send(taps[link][1], uint64_t(int64_t(p.start_ns) + skew), b);
      t = p.end_ns + 96;
    }
  }
  c.finish(c.stim.last_time() + 30 * US);
}

// ----------------------------------------------------------------------------
// r7: slow ports and copies at the window edge
// ----------------------------------------------------------------------------
void r7(Case& c) {
  const uint16_t window = 200;                                  // 116 us
  uint64_t t0 = c.setup(npb::default_table(window), TOOLS_4321, WEIGHTS_4321, 20);
  c.stim.speed(1, 0, 10);
  c.stim.speed(5, 0, 100);

  // copies around the edge on two gigabit ports, end to end
  uint64_t t = t0;
  unsigned id = 1;
  for (int offset = -4; offset <= 4; ++offset) {
    Flow f = make_flow(c.random, id++, Encap::PLAIN, IP_TCP, false, false);
    Built b = build(f, false, 1, 200);
    Placed p = c.send(0, t, b);
    uint64_t copy_end = p.end_ns + units_ns(window) + int64_t(offset) * 300;
    c.send(4, copy_end - c.stim.wire_ns(4, b.bytes.size()), b);
    t = p.end_ns + 4 * US;
  }

  // a 1500-byte frame at 10 Mb/s ends 1.2 ms after it starts, and its copy
  // on a gigabit port ends just inside, then just outside the window
  Flow slow = make_flow(c.random, id++, Encap::VXLAN, IP_TCP, false, false);
  Built big = build(slow, false, 2, 1400);
  Placed s1 = c.send(1, t, big);
  c.send(0, s1.end_ns - (units_ns(window) - 3 * US) - c.stim.wire_ns(0, big.bytes.size()), big);
  Built big2 = build(slow, true, 3, 1400);
  Placed s2 = c.send(1, s1.end_ns, big2);
  c.send(4, s2.end_ns + units_ns(window) + 5 * US - c.stim.wire_ns(4, big2.bytes.size()), big2);

  // 100 Mb/s copies of gigabit frames inside the window
  for (unsigned i = 0; i < 6; ++i) {
    Flow f = make_flow(c.random, id++, Encap::GTPU, IP_UDP, i % 2, false);
    Built b = build(f, false, i, 300);
    Placed r = c.send(4, t + i * 20 * US, b);
    c.send(5, r.end_ns + i * 15 * US, b);
  }
  c.finish(c.stim.last_time() + 30 * US);
}

// ----------------------------------------------------------------------------
// r8: bad frames followed by their good copies
// ----------------------------------------------------------------------------
void r8(Case& c) {
  uint64_t t = c.setup(npb::default_table(859), TOOLS_4321, WEIGHTS_4321, 20);
  unsigned id = 1;
  t = bad_then_good(c, t, 0, 4, FLAG_BAD_FCS, id++);
  t = bad_then_good(c, t, 0, 1, FLAG_BAD_FCS, id++);
  t = bad_then_good(c, t, 4, 5, FLAG_RX_ER, id++);
  t = bad_then_good(c, t, 5, 0, FLAG_RX_ER, id++);
  t = bad_then_good(c, t, 1, 5, FLAG_BAD_FCS | FLAG_RX_ER, id++);

  // two bad copies, then the good one; and a good frame with a bad copy
  Flow f = make_flow(c.random, 70, Encap::GTPU, IP_TCP, true, false);
  Built b = build(f, false, 1, 300);
  Placed p = c.send(0, t, b, FLAG_BAD_FCS);
  p = c.send(4, p.end_ns + 1 * US, b, FLAG_RX_ER);
  p = c.send(5, p.end_ns + 1 * US, b);
  p = c.send(1, p.end_ns + 1 * US, b, FLAG_BAD_FCS);
  c.finish(p.end_ns + 30 * US);
}

// ----------------------------------------------------------------------------
// r9: window changes in mid-stream
// ----------------------------------------------------------------------------
void r9(Case& c) {
  uint64_t t = c.setup(npb::default_table(100), TOOLS_4321, WEIGHTS_4321, 20);
  unsigned id = 1;
  auto pairs = [&](uint64_t start, std::initializer_list<unsigned> deltas) {
    uint64_t at = start;
    for (unsigned delta : deltas) {
      Flow f = make_flow(c.random, id++, Encap::PLAIN, IP_UDP, false, false);
      Built b = build(f, false, 1, 64);
      Placed p = c.send(0, at, b);
      c.send(id % 2 ? 4 : 1, p.end_ns + units_ns(delta) - c.stim.wire_ns(1, b.bytes.size()), b);
      at = p.end_ns + 3 * US;
    }
    return at;
  };

  // window 100 units, then 250, then 60
  uint64_t a = pairs(t, {50, 90, 110, 180});
  npb::Table wide = c.shadow;
  wide.window = 250;
  uint64_t commit_wide = c.change_table(a + 120 * US, wide);
  uint64_t b = pairs(commit_wide + 20 * US, {90, 180, 240, 270, 320});
  npb::Table narrow = c.shadow;
  narrow.window = 60;
  uint64_t commit_narrow = c.change_table(b + 200 * US, narrow);

  // pairs across the change: original under one window, copy under the next
  pairs(commit_narrow - 40 * US, {75, 90});
  pairs(commit_narrow + 20 * US, {30, 55, 70, 120});
  c.stim.read(c.stim.last_time(), REG_WINDOW_ACTIVE, 0x0FFF0FFF, 60u << 16 | 60u);
  c.finish(c.stim.last_time() + 30 * US);
}

// ----------------------------------------------------------------------------
// commit: commit behind 2000-byte frames at line rate on one lane
// ----------------------------------------------------------------------------
void commit(Case& c) {
  // lane 0 carries ports 0 to 3 at line rate, lane 1 only port 4
  std::array<unsigned, npb::PORTS> weights = {0, 0, 0, 0, 0, 1, 1, 1};
  uint64_t t0 = c.setup(npb::default_table(859), 0xE0, weights, 20);
  uint64_t span = (c.options.duration_us ? c.options.duration_us : 260) * US;

  // first commit adds Geneve
  npb::Table geneve = c.shadow;
  npb::add_geneve(geneve);
  uint64_t first = c.change_table(t0 + 35 * US, geneve);

  // A second commit written 20 us after the first waits for the 50 us
  // hold-off. Nothing else is written while it is pending.
  uint64_t held = first + 20 * US;
  npb::Table window = c.shadow;
  window.window = 600;
  c.stim.comment(held, "commit before the hold-off ends");
  c.write_table(held, window);
  c.stim.write(held, REG_COMMIT, 1);
  c.committed.push_back(c.shadow);
  c.stim.read(held + 60 * US, REG_COMMIT, 1, 0);
  c.stim.read(held + 60 * US, REG_WINDOW_ACTIVE, 0x0FFF0FFF, 600u << 16 | 600u);

  // Third commit, then at once a write that removes Geneve. The write must
  // wait for the copy and stay out of the third table.
  uint64_t third = first + 120 * US;
  npb::Table plain = c.shadow;
  plain.descriptors[npb::PROTO_UDP] = npb::udp_descriptor();
  c.stim.comment(third, "shadow write right after a commit");
  c.stim.write(third, REG_COMMIT, 1);
  c.committed.push_back(c.shadow);
  c.write_table(third, plain);
  c.stim.read(third + 20 * US, REG_COMMIT, 1, 0);

  // fourth commit takes the removal
  uint64_t fourth = third + 70 * US;
  c.stim.commit(fourth);
  c.committed.push_back(c.shadow);

  auto geneve_at = [&](uint64_t t) { return t > first && t < fourth; };
  auto certain = [&](uint64_t t) {
    return t < first - 10 * US || (t > first + 30 * US && t < fourth - 10 * US) ||
           t > fourth + 30 * US;
  };

  std::vector<Flow> flows;
  for (unsigned i = 0; i < 16; ++i)
    flows.push_back(make_flow(c.random, i + 1, i % 2 ? Encap::GENEVE : Encap::VXLAN, IP_TCP,
                              i % 4 == 3, false));

  // taps: ports 0 and 1 see link X, ports 2 and 3 link Y, 1996-byte frames
  uint32_t sequence = 0;
  for (int link = 0; link < 2; ++link) {
    uint64_t t = t0;
    while (t < t0 + span) {
      const Flow& f = flows[c.random.below(flows.size())];
      bool check = f.encap != Encap::GENEVE || certain(t);
      size_t headers = 14 + 20 + 8 + 8 + 14 + (f.a.is_v6 ? 40 : 20) + 20;
      Built b = build(f, link == 1, sequence++, 1996 - headers, geneve_at(t));
      if (b.bytes.size() != 1996) c.fail(text("commit: frame of %zu bytes", b.bytes.size()));
      Placed p = c.send(2 * link, t, b, 0, check);
      c.send(2 * link + 1, p.start_ns + c.random.range(0, 2000), b, 0, check);
      t = p.end_ns + 96;
    }
  }

  // lane 1 is nearly idle, so it commits at once
  for (uint64_t t = t0; t < t0 + span; t += 23 * US) {
    const Flow& f = flows[c.random.below(8) * 2];
    c.send(4, t, build(f, false, sequence++, 30));
  }

  c.finish(c.stim.last_time() + 40 * US);
}

// ----------------------------------------------------------------------------
// resets: each domain reset alone in mid-traffic
// ----------------------------------------------------------------------------

// Register accesses sent straight after a reset ends
void first_accesses(Case& c, uint64_t t) {
  c.stim.write(t, REG_REJOIN_US, 20);
  c.stim.read(t, REG_REJOIN_US, 0xFFFF, 20);
  c.stim.read(t, REG_ID, 0xFFFFFFFF, ID_VALUE);
  c.stim.read(t, REG_LINK, 0, 0);
}

void resets(Case& c) {
  uint64_t t0 = c.setup(npb::default_table(859), TOOLS_4321, WEIGHTS_4321, 20);
  uint64_t span = (c.options.duration_us ? c.options.duration_us : 520) * US;
  std::vector<Flow> flows = mixed_flows(c);
  const int network[] = {0, 1, 4, 5};

  uint64_t rx1_at   = t0 + span * 15 / 100;
  uint64_t rx5_at   = t0 + span * 33 / 100;
  uint64_t tx_at    = t0 + span * 51 / 100;
  uint64_t sdram_at = t0 + span * 69 / 100;
  uint64_t drop_at  = t0 + span * 85 / 100;

  // Directed frames are placed first, so the background fills around them.
  // A long frame on port 1 ends just before the reset write is sent, so the
  // reset lands while the lane reads it from the RX FIFO.
  Built long_one = build(flows[1], false, 9000, 1400);
  Built long_five = build(flows[2], true, 9001, 1400);
  Built long_zero = build(flows[3], false, 9002, 1400);
  uint64_t long_ns = c.stim.wire_ns(1, long_one.bytes.size());
  c.stim.comment(rx1_at - 600 - long_ns, "frame read by the lane at the rx1 reset");
  c.send(1, rx1_at - 600 - long_ns, long_one);
  c.stim.comment(rx5_at - long_ns / 2, "frame on the wire at the rx5 reset");
  c.send(5, rx5_at - long_ns / 2, long_five);
  c.stim.comment(drop_at - long_ns / 2, "port 0 loses its clock in this frame");
  Placed cut = c.send(0, drop_at - long_ns / 2, long_zero);

  // background on every network port at about 45% of line rate, with copies
  uint32_t sequence = 0;
  for (int port : network) {
    uint64_t t = t0 + c.random.range(0, 2 * US);
    while (t < t0 + span) {
      const Flow& f = flows[c.random.below(flows.size())];
      bool reverse = port >= 4;
      Built b = build(f, reverse, sequence++, random_payload(c.random));
      Placed p = c.send(port, t, b);
      if (c.random.chance(0.1)) {
        int other = network[c.random.below(4)];
        if (other != port) c.send(other, p.end_ns + c.random.range(1 * US, 30 * US), b);
      }
      t = p.start_ns + (p.end_ns - p.start_ns + 96) * 100 / 45;
    }
  }

  // receive resets, each followed at once by host accesses
  c.stim.domain_reset(rx1_at, "rx1");
  first_accesses(c, rx1_at);
  c.stim.read(rx1_at + 40 * US, REG_LINK, 0x0202, 0x0002);
  c.stim.domain_reset(rx5_at, "rx5");
  first_accesses(c, rx5_at);
  c.stim.read(rx5_at + 40 * US, REG_LINK, 0x2020, 0x0020);

  // transmit domain held for 3 us
  c.stim.comment(tx_at, "transmit domain reset");
  c.stim.write(tx_at, REG_DOMAIN_RESET, 0x100);
  c.stim.write(tx_at + 3 * US, REG_DOMAIN_RESET, 0);
  first_accesses(c, tx_at + 3 * US);
  c.stim.read(tx_at + 13 * US, REG_LINK, 1u << 16, 0);

  // SDRAM domain, then a read-back access straight after and once the
  // SDRAM has been initialized again (100 us). The domain counts as in
  // reset until then, so the first read is answered with status 0x03 and
  // reads 0. The stimulus has no status field, and the testbench expects
  // 0x03 for TRACE_READ_DATA within 100 us of an SDRAM release.
  c.stim.domain_reset(sdram_at, "sdram");
  c.stim.comment(sdram_at, "TRACE_READ_DATA answers 0x03 until the SDRAM is initialized again");
  c.stim.write(sdram_at, REG_TRACE_READ_INDEX, 0);
  c.stim.read(sdram_at, REG_TRACE_READ_DATA, 0xFFFFFFFF, 0);
  c.stim.read(sdram_at, REG_TRACE_STATUS, 0, 0);
  c.stim.read(sdram_at, REG_LINK, 1u << 17, 1u << 17);
  first_accesses(c, sdram_at);
  c.stim.comment(sdram_at + 130 * US, "read-back served again");
  c.stim.read(sdram_at + 130 * US, REG_LINK, 1u << 17, 0);
  c.stim.read(sdram_at + 130 * US, REG_TRACE_READ_DATA, 0, 0);

  // network link lost in mid-frame and back 15 us later
  uint64_t back = (cut.start_ns + cut.end_ns) / 2 + 15 * US;
  c.stim.link(0, (cut.start_ns + cut.end_ns) / 2, false);
  c.stim.link(0, back, true);
  c.stim.read(back + 40 * US, REG_LINK, 0x0101, 0x0001);

  // Only a frame cut in the lane counts as aborted, which happens once on
  // port 1. The frames on the wire at the rx5 reset and the drop are lost.
  uint64_t counted = c.stim.last_time() + 20 * US;
  auto counter = [](int port, int event) { return REG_COUNTER_BASE + 2 * (16 * port + event); };
  c.stim.read(counted, counter(1, CNT_RX_ABORTED), 0xFFFFFFFF, 1);
  c.stim.read(counted, counter(5, CNT_RX_ABORTED), 0xFFFFFFFF, 0);
  c.stim.read(counted, counter(0, CNT_RX_ABORTED), 0xFFFFFFFF, 0);
  c.stim.read(counted, counter(0, CNT_LINK_DOWN), 0xFFFFFFFF, 1);

  c.finish(c.stim.last_time() + 40 * US);
}

// ----------------------------------------------------------------------------
// walk: next fields counted from the end, outer levels of deep frames
// ----------------------------------------------------------------------------
npb::Descriptor no_onward(npb::Descriptor d) {
  for (npb::Onward& entry : d.onward) entry.next = npb::NEXT_NONE;
  return d;
}

// protocol 0 as long as its byte 0, every other protocol all zero
npb::Table lead_table(uint16_t window) {
  npb::Table table;
  table.window = window;
  npb::Descriptor lead;
  lead.len_rule = npb::LEN_SCALED;
  lead.len_mask = 0xFF;
  lead.default_next = 1;
  table.descriptors[0] = no_onward(lead);
  return table;
}

// protocol 1 is 40 bytes plus byte 20 & 7, next field 36 bytes back from its end
npb::Table late_field_table(uint16_t window) {
  npb::Table table = lead_table(window);
  npb::Descriptor d;
  d.len_rule = npb::LEN_SCALED;
  d.len_base = 40;
  d.len_offset = 20;
  d.len_mask = 0x07;
  d.next_from_end = true;
  d.next_offset = 36;
  d.next_mask = 0xE0;
  d = no_onward(d);
  d.onward[0] = {0xE0, npb::NEXT_TERMINAL};
  d.default_next = 1;
  table.descriptors[1] = d;
  return table;
}

// protocol 1 is 14 bytes by the flag in byte 17, 16-bit next field in bytes 5 and 6
npb::Table flag_any_table(uint16_t window) {
  npb::Table table = lead_table(window);
  npb::Descriptor d;
  d.len_rule = npb::LEN_FLAG_ANY;
  d.len_base = 6;
  d.len_offset = 17;
  d.len_mask = 0x80;
  d.len_lshift = 3;
  d.next_from_end = true;
  d.next_offset = 7;
  d.next_wide = true;
  d.next_mask = 0xFF;
  d = no_onward(d);
  d.onward[0] = {0x86DD, npb::NEXT_TERMINAL};
  d.default_next = 1;
  table.descriptors[1] = d;
  return table;
}

npb::Descriptor network(uint8_t length, uint16_t src, uint8_t src_width, uint16_t dst,
                        uint8_t dst_width, uint8_t next) {
  npb::Descriptor d;
  d.len_base = length;
  d.src_addr_valid = true;
  d.src_addr_offset = src;
  d.src_addr_width = src_width;
  d.dst_addr_valid = true;
  d.dst_addr_offset = dst;
  d.dst_addr_width = dst_width;
  d.default_next = next;
  return d;
}

// 20-byte network headers. With every onward entry zero the zero next field
// leads back to protocol 0, and with them unused protocols 0 and 1 alternate.
npb::Table deep_table(uint16_t window, bool alternate) {
  npb::Table table;
  table.window = window;
  table.descriptors[0] = network(20, 128, 32, 32, 32, 1);
  table.descriptors[1] = network(20, 0, 32, 32, 32, 0);
  if (alternate)
    for (unsigned p = 0; p < 2; ++p) table.descriptors[p] = no_onward(table.descriptors[p]);
  return table;
}

npb::Table short_deep_table(uint16_t window) {
  npb::Table table = deep_table(window, false);
  table.descriptors[0] = network(8, 0, 32, 32, 32, 0);
  return table;
}

// a 30-byte header with its destination and protocol past its end, then a
// 40-byte one without a protocol that the frame cuts
npb::Table cut_table(uint16_t window) {
  npb::Table table;
  table.window = window;
  npb::Descriptor outer = no_onward(network(30, 32, 96, 296, 96, 1));
  outer.proto_valid = true;
  outer.proto_offset = 268;
  outer.proto_width_m1 = 4;
  table.descriptors[0] = outer;
  npb::Descriptor inner = no_onward(network(40, 64, 88, 160, 88, npb::NEXT_TERMINAL));
  table.descriptors[1] = inner;
  return table;
}

Bytes counting(size_t length, uint8_t first) {
  Bytes bytes(length);
  for (size_t i = 0; i < length; ++i) bytes[i] = uint8_t(first + i);
  return bytes;
}

Bytes swapped(Bytes bytes, size_t a, size_t b, size_t count) {
  for (size_t i = 0; i < count; ++i) std::swap(bytes[a + i], bytes[b + i]);
  return bytes;
}

void expect_walk(Case& c, const Bytes& frame, const npb::Table& table, unsigned headers,
                 bool too_deep, bool truncated, uint32_t hash, const std::string& what) {
  npb::ParseResult r = npb::parse(frame, table);
  uint32_t got = npb::flow_hash(r.key);
  ++c.checked;
  if (r.header_count != headers || r.too_deep != too_deep || r.truncated != truncated || got != hash)
    c.fail(text("%s: headers %u deep %d truncated %d hash %08x, expected %u %d %d %08x", what.c_str(),
                r.header_count, r.too_deep, r.truncated, got, headers, too_deep, truncated, hash));
}

void walk(Case& c) {
  const uint16_t window = 859;
  const int ports[] = {0, 4, 1, 5};
  const uint32_t no_key = npb::flow_hash(npb::FlowFields());
  npb::Table table = late_field_table(window);
  uint64_t t = c.setup(table, TOOLS_4321, WEIGHTS_4321, 20);
  unsigned sent = 0;
  auto send = [&](const Bytes& frame) {
    t = c.send_raw(ports[sent++ % 4], t, frame).end_ns + 1 * US;
  };

  // field in an earlier beat than the length byte, header 2 at byte 11 first
  c.stim.comment(t, "next field counted from the end, before the length byte's beat");
  for (unsigned start : {11u, 1u, 5u, 12u, 13u, 16u, 24u, 29u, 40u}) {
    Bytes frame = Bytes(96, 0x11);
    frame[0] = uint8_t(start);
    frame[start + 3] = 0xF1;
    frame[start + 20] = 0x08;
    expect_walk(c, frame, table, 2, false, false, no_key, text("header 2 at %u", start));
    send(frame);
  }

  table = flag_any_table(window);
  t = c.change_table(t + 10 * US, table) + 20 * US;
  c.stim.comment(t, "14-byte flag-any header, 16-bit field 7 bytes back from its end");
  for (unsigned start : {4u, 2u, 9u, 10u, 20u, 27u}) {
    Bytes frame = Bytes(96, 0x11);
    frame[0] = uint8_t(start);
    frame[start + 5] = 0x86;
    frame[start + 6] = 0xDD;
    frame[start + 17] = 0x80;
    expect_walk(c, frame, table, 2, false, false, no_key, text("flag-any header at %u", start));
    send(frame);
  }

  // 17 network headers keyed on the first, both directions on both lanes
  Bytes deep = counting(340, 0);
  Bytes deep_reverse = swapped(deep, 4, 16, 4);
  for (bool alternate : {false, true}) {
    table = deep_table(window, alternate);
    t = c.change_table(t + 10 * US, table) + 20 * US;
    c.stim.comment(t, alternate ? "17 headers of protocols 0 and 1, both directions"
                                : "17 headers of protocol 0, both directions");
    expect_walk(c, deep, table, npb::STAGES, true, false, 0x4884F3BE, "17 headers");
    expect_walk(c, deep_reverse, table, npb::STAGES, true, false, 0x4884F3BE,
                "17 headers, reverse");
    for (int i = 0; i < 2; ++i) {
      send(deep);
      send(deep_reverse);
    }
  }

  // 20 headers of 8 bytes
  table = short_deep_table(window);
  t = c.change_table(t + 10 * US, table) + 20 * US;
  c.stim.comment(t, "20 network headers of 8 bytes");
  Bytes short_deep = counting(160, 0);
  expect_walk(c, short_deep, table, npb::STAGES, true, false, 0xC70F1C53, "20 headers");
  send(short_deep);
  send(short_deep);

  // outer fields past the outer header's end, cut in the second header
  table = cut_table(window);
  t = c.change_table(t + 10 * US, table) + 20 * US;
  c.stim.comment(t, "truncated frame, outer destination and protocol past the outer header");
  Bytes cut = counting(69, 0x80);
  Bytes cut_reverse = swapped(cut, 4, 37, 12);
  expect_walk(c, cut, table, 2, false, true, 0x47C828CA, "cut frame");
  expect_walk(c, cut_reverse, table, 2, false, true, 0x47C828CA, "cut frame, reverse");
  for (int i = 0; i < 2; ++i) {
    send(cut);
    send(cut_reverse);
  }

  c.finish(t + 30 * US);
}

}  // namespace

const std::vector<ProfileEntry>& profiles() {
  static const std::vector<ProfileEntry> list = {
      {"smoke", smoke, "every stack, copies, bad frames, link drop, commits, ~200 us"},
      {"rate", rate, "64-byte frames at line rate on every network port"},
      {"rate64", rate64, "64-byte frames at line rate on all eight ports, 10 ms, copies"},
      {"rate_mixed", rate_mixed, "64 to 2000-byte frames at line rate on all eight ports, 4 ms"},
      {"rate_deep", rate_deep, "STAGES-header stacks at line rate on all eight ports, 10 ms"},
      {"r4", r4, "both directions of tunnelled ICMP, ESP, TCP, UDP and too-deep flows"},
      {"r5", r5, "short copies tagged on one port and untagged on another"},
      {"r6", r6, "one link tapped on ports of both lanes, mixed sizes"},
      {"r7", r7, "10 and 100 Mb/s ports, copies at the window edge"},
      {"r8", r8, "bad frames followed by their good copies"},
      {"r9", r9, "window changes in mid-stream"},
      {"commit", commit, "commits behind 2000-byte frames, hold-off, shadow write stall"},
      {"resets", resets, "rx, tx and SDRAM domain resets and a link drop in mid-traffic"},
      {"walk", walk, "next fields counted from the end, outer levels of deep and cut frames"},
  };
  return list;
}

}  // namespace npbgen
