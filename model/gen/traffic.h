// ============================================================================
// traffic.h : flows, tunnel stacks and expected flow keys
// ============================================================================
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "frames.h"
#include "npb/model.h"

namespace npbgen {

// ----------------------------------------------------------------------------
// Random numbers, the same sequence on every platform
// ----------------------------------------------------------------------------
class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed) {}
  uint64_t next();
  uint64_t below(uint64_t limit);                  // 0 .. limit-1
  uint64_t range(uint64_t low, uint64_t high);     // low .. high
  bool chance(double probability);
  double unit();

 private:
  uint64_t state_;
};

// ----------------------------------------------------------------------------
// Encapsulations
// ----------------------------------------------------------------------------
enum class Encap {
  PLAIN,          // Ethernet, IP
  CTAG,           // one C-tag
  STAG,           // one S-tag
  QINQ,           // S-tag over C-tag
  QINQ_9100,      // legacy 0x9100 outer tag over C-tag
  IPV4_OPTIONS,   // outer IPv4 with options, no tunnel
  GRE,            // IP, GRE, IP
  GRE_TEB,        // IP, GRE, Ethernet, IP
  VXLAN,          // IP, UDP, VXLAN, Ethernet, IP
  GTPU,           // IP, UDP, GTP-U, IP
  GENEVE          // IP, UDP, Geneve, Ethernet, IP
};

const char* encap_name(Encap encap);

struct Flow {
  unsigned id = 0;

  // inner endpoints
  Address  a, b;
  uint16_t port_a = 0, port_b = 0;
  uint8_t  proto = IP_TCP;        // TCP, UDP, ICMP or ESP
  uint8_t  dscp = 0;

  // outer stack
  Encap    encap = Encap::PLAIN;
  Address  outer_a, outer_b;
  uint16_t outer_sport_ab = 0, outer_sport_ba = 0;
  uint32_t tunnel_ab = 0, tunnel_ba = 0;   // VNI, TEID or GRE key per direction
  GreFlags gre;
  GtpOptions gtp;
  std::vector<GeneveOption> geneve_options;
  std::vector<Vlan> tags;
  unsigned extra_depth = 0;                // C-tags added on the innermost Ethernet
  bool     inner_tagged = false;           // C-tag on the inner Ethernet
  uint64_t mac_a = 0, mac_b = 0;
};

// A built frame and the key the parser must find in it
struct Built {
  Bytes bytes;
  bool  key_known = false;
  npb::FlowFields key;
  bool  too_deep = false;
  unsigned headers = 0;                    // expected header count
  unsigned walked = 0;                     // headers in the stack, past the last stage too
  bool  geneve_parsed = false;             // expectation made with the Geneve descriptor
};

// geneve_parsed: the table holds the Geneve descriptor
Built build(const Flow& flow, bool reverse, uint32_t sequence, size_t payload_length,
            bool geneve_parsed = false);

// random flow of a given stack; v6 selects the inner IP version
Flow make_flow(Random& random, unsigned id, Encap encap, uint8_t proto, bool inner_v6,
               bool outer_v6);

std::string describe(const Flow& flow);

// key fields from addresses and ports, as the crossbar fills them
npb::FlowFields fields(const Address& src, const Address& dst, uint8_t proto,
                       uint16_t sport, uint16_t dport);

}  // namespace npbgen
