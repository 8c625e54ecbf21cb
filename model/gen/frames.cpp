// ============================================================================
// frames.cpp : header and frame builders for the generator
// ============================================================================
#include "frames.h"

namespace npbgen {

namespace {

void put8(Bytes& b, uint32_t v) { b.push_back(uint8_t(v)); }

void put16(Bytes& b, uint32_t v) {
  b.push_back(uint8_t(v >> 8));
  b.push_back(uint8_t(v));
}

void put32(Bytes& b, uint32_t v) {
  put16(b, v >> 16);
  put16(b, v);
}

void put_mac(Bytes& b, uint64_t mac) {
  for (int i = 5; i >= 0; --i) b.push_back(uint8_t(mac >> (8 * i)));
}

void append(Bytes& b, const Bytes& tail) { b.insert(b.end(), tail.begin(), tail.end()); }

void set16(Bytes& b, size_t at, uint16_t v) {
  b[at] = uint8_t(v >> 8);
  b[at + 1] = uint8_t(v);
}

uint32_t checksum_sum(const Bytes& data, uint32_t sum) {
  for (size_t i = 0; i < data.size(); i += 2) {
    uint32_t word = uint32_t(data[i]) << 8;
    if (i + 1 < data.size()) word |= data[i + 1];
    sum += word;
  }
  return sum;
}

// pseudo header sum for UDP and TCP
uint32_t pseudo_sum(const Address& src, const Address& dst, uint8_t proto, size_t length) {
  Bytes pseudo;
  if (src.is_v6) {
    pseudo.insert(pseudo.end(), src.bytes.begin(), src.bytes.end());
    pseudo.insert(pseudo.end(), dst.bytes.begin(), dst.bytes.end());
    put32(pseudo, uint32_t(length));
    put32(pseudo, proto);
  } else {
    put32(pseudo, src.v4_value());
    put32(pseudo, dst.v4_value());
    put16(pseudo, proto);
    put16(pseudo, uint32_t(length));
  }
  return checksum_sum(pseudo, 0);
}

}  // namespace

// ----------------------------------------------------------------------------
// Addresses
// ----------------------------------------------------------------------------
Address Address::v4(uint32_t value) {
  Address a;
  a.bytes[12] = uint8_t(value >> 24);
  a.bytes[13] = uint8_t(value >> 16);
  a.bytes[14] = uint8_t(value >> 8);
  a.bytes[15] = uint8_t(value);
  return a;
}

Address Address::v6(uint64_t high, uint64_t low) {
  Address a;
  a.is_v6 = true;
  for (int i = 0; i < 8; ++i) {
    a.bytes[i] = uint8_t(high >> (56 - 8 * i));
    a.bytes[8 + i] = uint8_t(low >> (56 - 8 * i));
  }
  return a;
}

uint32_t Address::v4_value() const {
  return uint32_t(bytes[12]) << 24 | uint32_t(bytes[13]) << 16 | uint32_t(bytes[14]) << 8 |
         bytes[15];
}

uint16_t internet_checksum(const Bytes& data, uint32_t initial) {
  uint32_t sum = checksum_sum(data, initial);
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

// ----------------------------------------------------------------------------
// Link layer
// ----------------------------------------------------------------------------
Bytes ethernet(uint64_t dst_mac, uint64_t src_mac, const std::vector<Vlan>& tags,
               uint16_t ethertype, const Bytes& inner) {
  Bytes b;
  put_mac(b, dst_mac);
  put_mac(b, src_mac);
  for (const Vlan& tag : tags) {
    put16(b, tag.tpid);
    put16(b, tag.tci);
  }
  put16(b, ethertype);
  append(b, inner);
  return b;
}

Bytes pad(const Bytes& frame) {
  Bytes b = frame;
  if (b.size() < 60) b.resize(60, 0);
  return b;
}

// ----------------------------------------------------------------------------
// Network layer
// ----------------------------------------------------------------------------
Bytes ipv4(uint32_t src, uint32_t dst, uint8_t proto, const Bytes& inner,
           const Ipv4Options& opt) {
  Bytes options = opt.options;
  while (options.size() % 4) options.push_back(0);
  size_t header = 20 + options.size();

  Bytes b;
  put8(b, 0x40 | uint8_t(header / 4));
  put8(b, opt.dscp << 2);
  put16(b, uint32_t(header + inner.size()));
  put16(b, opt.id);
  put16(b, opt.dont_fragment ? 0x4000 : 0);
  put8(b, opt.ttl);
  put8(b, proto);
  put16(b, 0);
  put32(b, src);
  put32(b, dst);
  append(b, options);
  set16(b, 10, internet_checksum(b));

  append(b, inner);
  return b;
}

Bytes ipv6(const Ip6& src, const Ip6& dst, uint8_t next_header, const Bytes& inner,
           const Ipv6Options& opt) {
  Bytes b;
  put32(b, 0x60000000u | uint32_t(opt.traffic_class) << 20 | (opt.flow_label & 0xFFFFF));
  put16(b, uint32_t(inner.size()));
  put8(b, next_header);
  put8(b, opt.hop_limit);
  b.insert(b.end(), src.begin(), src.end());
  b.insert(b.end(), dst.begin(), dst.end());
  append(b, inner);
  return b;
}

Bytes ip(const Address& src, const Address& dst, uint8_t proto, const Bytes& inner,
         uint8_t ttl, uint8_t dscp) {
  if (src.is_v6) {
    Ipv6Options opt;
    opt.traffic_class = uint8_t(dscp << 2);
    opt.hop_limit = ttl;
    return ipv6(src.bytes, dst.bytes, proto == IP_ICMP ? IP_ICMP6 : proto, inner, opt);
  }
  Ipv4Options opt;
  opt.ttl = ttl;
  opt.dscp = dscp;
  return ipv4(src.v4_value(), dst.v4_value(), proto, inner, opt);
}

// ----------------------------------------------------------------------------
// Transport layer
// ----------------------------------------------------------------------------
Bytes udp(const Address& src, const Address& dst, uint16_t sport, uint16_t dport,
          const Bytes& inner) {
  Bytes b;
  put16(b, sport);
  put16(b, dport);
  put16(b, uint32_t(8 + inner.size()));
  put16(b, 0);
  append(b, inner);
  uint16_t sum = internet_checksum(b, pseudo_sum(src, dst, IP_UDP, b.size()));
  set16(b, 6, sum ? sum : 0xFFFF);
  return b;
}

Bytes tcp(const Address& src, const Address& dst, uint16_t sport, uint16_t dport,
          uint32_t seq, uint32_t ack, uint8_t flags, const Bytes& inner,
          const Bytes& options) {
  Bytes opts = options;
  while (opts.size() % 4) opts.push_back(1);

  Bytes b;
  put16(b, sport);
  put16(b, dport);
  put32(b, seq);
  put32(b, ack);
  put8(b, uint8_t((20 + opts.size()) / 4) << 4);
  put8(b, flags);
  put16(b, 65535);
  put16(b, 0);
  put16(b, 0);
  append(b, opts);
  append(b, inner);
  set16(b, 16, internet_checksum(b, pseudo_sum(src, dst, IP_TCP, b.size())));
  return b;
}

Bytes icmp_echo(bool v6, bool reply, uint16_t id, uint16_t seq, const Bytes& data) {
  Bytes b;
  put8(b, v6 ? (reply ? 129 : 128) : (reply ? 0 : 8));
  put8(b, 0);
  put16(b, 0);
  put16(b, id);
  put16(b, seq);
  append(b, data);
  if (!v6) set16(b, 2, internet_checksum(b));
  return b;
}

Bytes esp(uint32_t spi, uint32_t seq, const Bytes& data) {
  Bytes b;
  put32(b, spi);
  put32(b, seq);
  append(b, data);
  return b;
}

// ----------------------------------------------------------------------------
// Tunnels
// ----------------------------------------------------------------------------
Bytes gre(const GreFlags& flags, uint16_t protocol, uint32_t key, uint32_t sequence,
          const Bytes& inner) {
  Bytes b;
  put8(b, (flags.checksum ? 0x80 : 0) | (flags.key ? 0x20 : 0) | (flags.sequence ? 0x10 : 0));
  put8(b, 0);
  put16(b, protocol);
  if (flags.checksum) put32(b, 0);
  if (flags.key) put32(b, key);
  if (flags.sequence) put32(b, sequence);
  append(b, inner);
  if (flags.checksum) set16(b, 4, internet_checksum(b));
  return b;
}

Bytes vxlan(uint32_t vni, const Bytes& inner_frame) {
  Bytes b;
  put32(b, 0x08000000);
  put32(b, vni << 8);
  append(b, inner_frame);
  return b;
}

// I and P flags set, so the next protocol field is valid
Bytes vxlan_gpe(uint32_t vni, uint8_t next_protocol, const Bytes& inner) {
  Bytes b;
  put8(b, 0x0C);
  put16(b, 0);
  put8(b, next_protocol);
  put32(b, vni << 8);
  append(b, inner);
  return b;
}

Bytes gtpu(uint32_t teid, const Bytes& inner, const GtpOptions& opt) {
  bool extension = !opt.extensions.empty();
  bool optional = extension || opt.sequence || opt.npdu;

  Bytes tail;
  for (size_t i = 0; i < opt.extensions.size(); ++i) {
    Bytes content = opt.extensions[i].content;
    while ((content.size() + 2) % 4) content.push_back(0);
    put8(tail, uint8_t((content.size() + 2) / 4));
    append(tail, content);
    put8(tail, i + 1 < opt.extensions.size() ? opt.extensions[i + 1].type : 0);
  }

  Bytes b;
  put8(b, 0x30 | (extension ? 4 : 0) | (opt.sequence ? 2 : 0) | (opt.npdu ? 1 : 0));
  put8(b, 0xFF);
  put16(b, uint32_t((optional ? 4 : 0) + tail.size() + inner.size()));
  put32(b, teid);
  if (optional) {
    put16(b, opt.sequence_number);
    put8(b, opt.npdu_number);
    put8(b, extension ? opt.extensions[0].type : 0);
  }
  append(b, tail);
  append(b, inner);
  return b;
}

Bytes geneve(uint32_t vni, uint16_t protocol, const std::vector<GeneveOption>& options,
             const Bytes& inner) {
  Bytes opts;
  for (const GeneveOption& option : options) {
    Bytes data = option.data;
    while (data.size() % 4) data.push_back(0);
    put16(opts, option.option_class);
    put8(opts, option.type);
    put8(opts, uint8_t(data.size() / 4));
    append(opts, data);
  }

  Bytes b;
  put8(b, uint8_t(opts.size() / 4) & 0x3F);
  put8(b, 0);
  put16(b, protocol);
  put32(b, vni << 8);
  append(b, opts);
  append(b, inner);
  return b;
}

// ----------------------------------------------------------------------------
// Payload and text
// ----------------------------------------------------------------------------
Bytes payload(uint64_t seed, size_t length) {
  Bytes b(length);
  uint64_t x = seed * 0x9E3779B97F4A7C15ull + 0x632BE59BD9B4E019ull;
  for (size_t i = 0; i < length; ++i) {
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    b[i] = uint8_t(x >> 24);
  }
  return b;
}

std::string hex(const Bytes& data) {
  static const char digits[] = "0123456789abcdef";
  std::string s;
  s.reserve(2 * data.size());
  for (uint8_t byte : data) {
    s.push_back(digits[byte >> 4]);
    s.push_back(digits[byte & 15]);
  }
  return s;
}

}  // namespace npbgen
