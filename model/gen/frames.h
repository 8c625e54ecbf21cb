// ============================================================================
// frames.h : header and frame builders for the generator
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace npbgen {

using Bytes = std::vector<uint8_t>;
using Ip6   = std::array<uint8_t, 16>;

// ----------------------------------------------------------------------------
// Protocol numbers
// ----------------------------------------------------------------------------
constexpr uint16_t ETH_IPV4  = 0x0800;
constexpr uint16_t ETH_IPV6  = 0x86DD;
constexpr uint16_t ETH_ARP   = 0x0806;
constexpr uint16_t ETH_CTAG  = 0x8100;
constexpr uint16_t ETH_STAG  = 0x88A8;
constexpr uint16_t ETH_QINQ  = 0x9100;
constexpr uint16_t ETH_TEB   = 0x6558;
constexpr uint8_t  IP_ICMP   = 1;
constexpr uint8_t  IP_TCP    = 6;
constexpr uint8_t  IP_UDP    = 17;
constexpr uint8_t  IP_GRE    = 47;
constexpr uint8_t  IP_ESP    = 50;
constexpr uint8_t  IP_ICMP6  = 58;
constexpr uint16_t UDP_VXLAN     = 4789;
constexpr uint16_t UDP_GTPU      = 2152;
constexpr uint16_t UDP_GENEVE    = 6081;
constexpr uint16_t UDP_VXLAN_GPE = 4790;
constexpr uint8_t  GPE_IPV4      = 0x01;
constexpr uint8_t  GPE_NSH       = 0x04;

// ----------------------------------------------------------------------------
// Endpoint address, IPv4 or IPv6
// ----------------------------------------------------------------------------
struct Address {
  bool is_v6 = false;
  Ip6  bytes{};                           // IPv4 in bytes 12..15

  static Address v4(uint32_t value);
  static Address v6(uint64_t high, uint64_t low);
  uint32_t v4_value() const;
};

struct Vlan {
  uint16_t tpid;
  uint16_t tci;
};

// ----------------------------------------------------------------------------
// Builders, innermost first: each wraps the bytes it is given
// ----------------------------------------------------------------------------
Bytes ethernet(uint64_t dst_mac, uint64_t src_mac, const std::vector<Vlan>& tags,
               uint16_t ethertype, const Bytes& inner);

struct Ipv4Options {
  uint8_t  dscp = 0;
  uint8_t  ttl = 64;
  uint16_t id = 0;
  bool     dont_fragment = true;
  Bytes    options;                       // padded to a multiple of 4
};
Bytes ipv4(uint32_t src, uint32_t dst, uint8_t proto, const Bytes& inner,
           const Ipv4Options& opt = Ipv4Options());

struct Ipv6Options {
  uint8_t  traffic_class = 0;
  uint32_t flow_label = 0;
  uint8_t  hop_limit = 64;
};
Bytes ipv6(const Ip6& src, const Ip6& dst, uint8_t next_header, const Bytes& inner,
           const Ipv6Options& opt = Ipv6Options());

// IP of either version, chosen by the addresses
Bytes ip(const Address& src, const Address& dst, uint8_t proto, const Bytes& inner,
         uint8_t ttl = 64, uint8_t dscp = 0);

Bytes udp(const Address& src, const Address& dst, uint16_t sport, uint16_t dport,
          const Bytes& inner);
Bytes tcp(const Address& src, const Address& dst, uint16_t sport, uint16_t dport,
          uint32_t seq, uint32_t ack, uint8_t flags, const Bytes& inner,
          const Bytes& options = Bytes());
Bytes icmp_echo(bool v6, bool reply, uint16_t id, uint16_t seq, const Bytes& payload);
Bytes esp(uint32_t spi, uint32_t seq, const Bytes& payload);

struct GreFlags {
  bool checksum = false;
  bool key = false;
  bool sequence = false;
};
Bytes gre(const GreFlags& flags, uint16_t protocol, uint32_t key, uint32_t sequence,
          const Bytes& inner);

Bytes vxlan(uint32_t vni, const Bytes& inner_frame);
Bytes vxlan_gpe(uint32_t vni, uint8_t next_protocol, const Bytes& inner);

struct GtpExtension {
  uint8_t type;                           // type of this header, written in the one before
  Bytes   content;                        // without length and next-type bytes
};
struct GtpOptions {
  bool     sequence = false;
  bool     npdu = false;
  uint16_t sequence_number = 0;
  uint8_t  npdu_number = 0;
  std::vector<GtpExtension> extensions;
};
Bytes gtpu(uint32_t teid, const Bytes& inner, const GtpOptions& opt = GtpOptions());

struct GeneveOption {
  uint16_t option_class;
  uint8_t  type;
  Bytes    data;                          // multiple of 4 bytes
};
Bytes geneve(uint32_t vni, uint16_t protocol, const std::vector<GeneveOption>& options,
             const Bytes& inner);

Bytes payload(uint64_t seed, size_t length);

// pad to the 60-byte minimum, FCS excluded
Bytes pad(const Bytes& frame);

uint16_t internet_checksum(const Bytes& data, uint32_t initial = 0);

std::string hex(const Bytes& data);

}  // namespace npbgen
