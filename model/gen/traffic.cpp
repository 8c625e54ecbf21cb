// ============================================================================
// traffic.cpp : flows, tunnel stacks and expected flow keys
// ============================================================================
#include "traffic.h"

#include <cstdio>

namespace npbgen {

// ----------------------------------------------------------------------------
// Random numbers (splitmix64)
// ----------------------------------------------------------------------------
uint64_t Random::next() {
  uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

uint64_t Random::below(uint64_t limit) {
  if (limit <= 1) return 0;
  uint64_t threshold = (0 - limit) % limit;
  for (;;) {
    uint64_t value = next();
    if (value >= threshold) return value % limit;
  }
}

uint64_t Random::range(uint64_t low, uint64_t high) { return low + below(high - low + 1); }

double Random::unit() { return double(next() >> 11) * (1.0 / 9007199254740992.0); }

bool Random::chance(double probability) { return unit() < probability; }

// ----------------------------------------------------------------------------
// Names
// ----------------------------------------------------------------------------
const char* encap_name(Encap encap) {
  switch (encap) {
    case Encap::PLAIN:        return "plain";
    case Encap::CTAG:         return "ctag";
    case Encap::STAG:         return "stag";
    case Encap::QINQ:         return "qinq";
    case Encap::QINQ_9100:    return "qinq-9100";
    case Encap::IPV4_OPTIONS: return "ipv4-options";
    case Encap::GRE:          return "gre";
    case Encap::GRE_TEB:      return "gre-teb";
    case Encap::VXLAN:        return "vxlan";
    case Encap::GTPU:         return "gtpu";
    case Encap::GENEVE:       return "geneve";
  }
  return "?";
}

static const char* proto_name(uint8_t proto) {
  switch (proto) {
    case IP_TCP:  return "tcp";
    case IP_UDP:  return "udp";
    case IP_ICMP: return "icmp";
    case IP_ESP:  return "esp";
  }
  return "ip";
}

std::string describe(const Flow& flow) {
  char text[200];
  std::string gre;
  if (flow.encap == Encap::GRE || flow.encap == Encap::GRE_TEB) {
    gre = std::string(" c") + (flow.gre.checksum ? "1" : "0") + "k" + (flow.gre.key ? "1" : "0") +
          "s" + (flow.gre.sequence ? "1" : "0");
  }
  std::string gtp;
  if (flow.encap == Encap::GTPU) {
    gtp = std::string(" s") + (flow.gtp.sequence ? "1" : "0") + "pn" + (flow.gtp.npdu ? "1" : "0") +
          "ext" + std::to_string(flow.gtp.extensions.size());
  }
  snprintf(text, sizeof text, "flow %u %s%s%s %s inner-v%d outer-v%d dscp %u tags %zu depth %u",
           flow.id, encap_name(flow.encap), gre.c_str(), gtp.c_str(), proto_name(flow.proto),
           flow.a.is_v6 ? 6 : 4, flow.outer_a.is_v6 ? 6 : 4, flow.dscp, flow.tags.size(),
           flow.extra_depth);
  return text;
}

npb::FlowFields fields(const Address& src, const Address& dst, uint8_t proto, uint16_t sport,
                       uint16_t dport) {
  npb::FlowFields f;
  for (int i = 0; i < 16; ++i) {
    f.src_addr[i] = src.bytes[i];
    f.dst_addr[i] = dst.bytes[i];
  }
  f.proto = proto;
  f.src_port = sport;
  f.dst_port = dport;
  return f;
}

// ----------------------------------------------------------------------------
// Header list of a stack, outermost first
// ----------------------------------------------------------------------------
namespace {

enum class Kind { ETHERNET, TAG, NETWORK, TRANSPORT, TUNNEL, STOP };

struct Layer {
  Kind kind;
  npb::FlowFields fields;                  // NETWORK: addresses and protocol
  uint16_t sport = 0, dport = 0;           // TRANSPORT
};

bool ethertype_continues(uint16_t ethertype) {
  uint8_t code = npb::next_code(npb::ethernet_descriptor(), ethertype);
  return code != npb::NEXT_TERMINAL && code != npb::NEXT_NONE && code < 16;
}

}  // namespace

// ----------------------------------------------------------------------------
// Frame builder
// ----------------------------------------------------------------------------
Built build(const Flow& f, bool reverse, uint32_t sequence, size_t payload_length,
            bool geneve_parsed) {
  const Address& src = reverse ? f.b : f.a;
  const Address& dst = reverse ? f.a : f.b;
  uint16_t sport = reverse ? f.port_b : f.port_a;
  uint16_t dport = reverse ? f.port_a : f.port_b;
  const Address& outer_src = reverse ? f.outer_b : f.outer_a;
  const Address& outer_dst = reverse ? f.outer_a : f.outer_b;
  uint16_t outer_sport = reverse ? f.outer_sport_ba : f.outer_sport_ab;
  uint32_t tunnel = reverse ? f.tunnel_ba : f.tunnel_ab;
  uint64_t mac_src = reverse ? f.mac_b : f.mac_a;
  uint64_t mac_dst = reverse ? f.mac_a : f.mac_b;

  std::vector<Layer> inner;                // innermost part, outermost first

  // transport and payload
  Bytes data = payload(uint64_t(f.id) << 33 | uint64_t(reverse) << 32 | sequence, payload_length);
  Bytes l4;
  uint8_t key_proto = f.proto;
  bool has_ports = false;
  switch (f.proto) {
    case IP_TCP:
      l4 = tcp(src, dst, sport, dport, 1000u * sequence + (reverse ? 7 : 0), 1000u * sequence,
               data.empty() ? 0x10 : 0x18, data);
      has_ports = true;
      break;
    case IP_UDP:
      l4 = udp(src, dst, sport, dport, data);
      has_ports = true;
      break;
    case IP_ICMP:
      l4 = icmp_echo(src.is_v6, reverse, uint16_t(f.id), uint16_t(sequence), data);
      if (src.is_v6) key_proto = IP_ICMP6;
      break;
    default:
      l4 = esp(reverse ? 0x1000 + f.id : 0x2000 + f.id, sequence + 1, data);
      break;
  }

  Layer network{Kind::NETWORK, fields(src, dst, key_proto, 0, 0)};
  inner.push_back(network);
  if (has_ports) inner.push_back(Layer{Kind::TRANSPORT, {}, sport, dport});

  Bytes l3;
  if (f.encap == Encap::IPV4_OPTIONS && !src.is_v6) {
    Ipv4Options opt;
    opt.dscp = f.dscp;
    opt.id = uint16_t(sequence);
    // record route with room for three addresses, then end of list
    opt.options = {7, 15, 4, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    if (f.id % 2) opt.options.insert(opt.options.end(), {0x94, 4, 0, 0});
    l3 = ipv4(src.v4_value(), dst.v4_value(), f.proto, l4, opt);
  } else {
    l3 = ip(src, dst, f.proto, l4, 64, f.dscp);
  }

  // inner Ethernet for tunnels that carry one
  std::vector<Vlan> inner_tags;
  for (unsigned i = 0; i < f.extra_depth; ++i)
    inner_tags.push_back(Vlan{ETH_CTAG, uint16_t(100 + i)});
  if (f.inner_tagged) inner_tags.insert(inner_tags.begin(), Vlan{ETH_CTAG, 0x2005});
  uint16_t ip_ethertype = src.is_v6 ? ETH_IPV6 : ETH_IPV4;

  auto inner_ethernet = [&]() {
    std::vector<Layer> layers{Layer{Kind::ETHERNET, {}}};
    for (size_t i = 0; i < inner_tags.size(); ++i) layers.push_back(Layer{Kind::TAG, {}});
    return layers;
  };

  std::vector<Layer> stack;
  Bytes frame;
  Layer outer_network{Kind::NETWORK, fields(outer_src, outer_dst, 0, 0, 0)};
  uint8_t ttl = uint8_t(64 - sequence % 3);

  switch (f.encap) {
    case Encap::PLAIN:
    case Encap::CTAG:
    case Encap::STAG:
    case Encap::QINQ:
    case Encap::QINQ_9100:
    case Encap::IPV4_OPTIONS: {
      std::vector<Vlan> tags = f.tags;
      tags.insert(tags.end(), inner_tags.begin(), inner_tags.end());
      frame = ethernet(mac_dst, mac_src, tags, ip_ethertype, l3);
      stack.push_back(Layer{Kind::ETHERNET, {}});
      bool stopped = false;
      for (const Vlan& tag : tags) {
        if (!ethertype_continues(tag.tpid)) {
          stopped = true;
          break;
        }
        stack.push_back(Layer{Kind::TAG, {}});
      }
      if (stopped) {
        stack.push_back(Layer{Kind::STOP, {}});
      } else {
        stack.insert(stack.end(), inner.begin(), inner.end());
      }
      break;
    }

    case Encap::GRE:
    case Encap::GRE_TEB: {
      bool teb = f.encap == Encap::GRE_TEB;
      Bytes body = teb ? ethernet(0x020000000100ull + f.id, 0x020000000200ull + f.id, inner_tags,
                                  ip_ethertype, l3)
                       : l3;
      uint16_t protocol = teb ? ETH_TEB : ip_ethertype;
      Bytes tunnel_bytes = gre(f.gre, protocol, tunnel, sequence, body);
      Bytes outer = ip(outer_src, outer_dst, IP_GRE, tunnel_bytes, ttl);
      frame = ethernet(mac_dst, mac_src, f.tags, outer_src.is_v6 ? ETH_IPV6 : ETH_IPV4, outer);

      stack.push_back(Layer{Kind::ETHERNET, {}});
      for (size_t i = 0; i < f.tags.size(); ++i) stack.push_back(Layer{Kind::TAG, {}});
      outer_network.fields.proto = IP_GRE;
      stack.push_back(outer_network);
      stack.push_back(Layer{Kind::TUNNEL, {}});
      if (teb) {
        std::vector<Layer> eth = inner_ethernet();
        stack.insert(stack.end(), eth.begin(), eth.end());
      }
      stack.insert(stack.end(), inner.begin(), inner.end());
      break;
    }

    case Encap::VXLAN:
    case Encap::GENEVE:
    case Encap::GTPU: {
      Bytes tunnel_bytes;
      uint16_t udp_dport;
      std::vector<Layer> tunnel_layers;
      if (f.encap == Encap::GTPU) {
        tunnel_bytes = gtpu(tunnel, l3, f.gtp);
        udp_dport = UDP_GTPU;
        tunnel_layers.push_back(Layer{Kind::TUNNEL, {}});
        if (f.gtp.sequence || f.gtp.npdu || !f.gtp.extensions.empty())
          tunnel_layers.push_back(Layer{Kind::TUNNEL, {}});
        for (size_t i = 0; i < f.gtp.extensions.size(); ++i)
          tunnel_layers.push_back(Layer{Kind::TUNNEL, {}});
        tunnel_layers.insert(tunnel_layers.end(), inner.begin(), inner.end());
      } else {
        Bytes eth = ethernet(0x020000000100ull + f.id, 0x020000000200ull + f.id, inner_tags,
                             ip_ethertype, l3);
        if (f.encap == Encap::VXLAN) {
          tunnel_bytes = vxlan(tunnel, eth);
          udp_dport = UDP_VXLAN;
        } else {
          tunnel_bytes = geneve(tunnel, ETH_TEB, f.geneve_options, eth);
          udp_dport = UDP_GENEVE;
        }
        tunnel_layers.push_back(Layer{Kind::TUNNEL, {}});
        std::vector<Layer> eth_layers = inner_ethernet();
        tunnel_layers.insert(tunnel_layers.end(), eth_layers.begin(), eth_layers.end());
        tunnel_layers.insert(tunnel_layers.end(), inner.begin(), inner.end());
      }
      Bytes outer_udp = udp(outer_src, outer_dst, outer_sport, udp_dport, tunnel_bytes);
      Bytes outer = ip(outer_src, outer_dst, IP_UDP, outer_udp, ttl);
      frame = ethernet(mac_dst, mac_src, f.tags, outer_src.is_v6 ? ETH_IPV6 : ETH_IPV4, outer);

      stack.push_back(Layer{Kind::ETHERNET, {}});
      for (size_t i = 0; i < f.tags.size(); ++i) stack.push_back(Layer{Kind::TAG, {}});
      outer_network.fields.proto = IP_UDP;
      stack.push_back(outer_network);
      stack.push_back(Layer{Kind::TRANSPORT, {}, outer_sport, udp_dport});
      if (f.encap != Encap::GENEVE || geneve_parsed)
        stack.insert(stack.end(), tunnel_layers.begin(), tunnel_layers.end());
      else
        stack.push_back(Layer{Kind::STOP, {}});
      break;
    }
  }

  Built built;
  built.bytes = pad(frame);
  built.geneve_parsed = geneve_parsed;

  // expected key: innermost level, or the outermost when too deep
  size_t walked = 0;
  while (walked < stack.size() && stack[walked].kind != Kind::STOP) ++walked;
  built.walked = unsigned(walked);
  built.too_deep = walked > npb::STAGES;
  built.headers = unsigned(built.too_deep ? npb::STAGES : walked);

  size_t reach = built.headers;
  int level = -1;
  for (size_t i = 0; i < reach; ++i) {
    if (stack[i].kind != Kind::NETWORK) continue;
    level = int(i);
    if (built.too_deep) break;
  }
  built.key_known = true;
  if (level >= 0) {
    built.key = stack[level].fields;
    // A transport header that leads on to a further header gives no ports.
    if (size_t(level) + 1 < reach && stack[level + 1].kind == Kind::TRANSPORT &&
        size_t(level) + 2 >= walked) {
      built.key.src_port = stack[level + 1].sport;
      built.key.dst_port = stack[level + 1].dport;
    }
  }
  return built;
}

// ----------------------------------------------------------------------------
// Random flows
// ----------------------------------------------------------------------------
static Address random_address(Random& random, bool v6, unsigned site) {
  if (v6) return Address::v6(0x20010DB800000000ull | (uint64_t(site) << 16) | random.below(65536),
                             random.next());
  return Address::v4(0x0A000000u | (site & 0xFF) << 16 | uint32_t(random.below(65534) + 1));
}

static uint16_t ephemeral(Random& random) { return uint16_t(random.range(32768, 60999)); }

static uint16_t service(Random& random) {
  static const uint16_t ports[] = {80, 443, 53, 22, 25, 123, 8080, 5201, 179, 3306};
  return ports[random.below(sizeof ports / sizeof ports[0])];
}

Flow make_flow(Random& random, unsigned id, Encap encap, uint8_t proto, bool inner_v6,
               bool outer_v6) {
  Flow f;
  f.id = id;
  f.encap = encap;
  f.proto = proto;
  f.a = random_address(random, inner_v6, 1);
  f.b = random_address(random, inner_v6, 2);
  if (proto == IP_TCP || proto == IP_UDP) {
    f.port_a = ephemeral(random);
    f.port_b = service(random);
  }
  f.outer_a = random_address(random, outer_v6, 200);
  f.outer_b = random_address(random, outer_v6, 201);
  f.outer_sport_ab = ephemeral(random);
  f.outer_sport_ba = ephemeral(random);
  f.tunnel_ab = uint32_t(random.range(1, 0xFFFFFF));
  f.tunnel_ba = encap == Encap::GTPU ? uint32_t(random.next()) : f.tunnel_ab;
  f.mac_a = 0x020000000000ull | random.below(1ull << 32);
  f.mac_b = 0x020000000000ull | random.below(1ull << 32);

  switch (encap) {
    case Encap::CTAG:      f.tags = {{ETH_CTAG, uint16_t(random.range(1, 4094))}}; break;
    case Encap::STAG:      f.tags = {{ETH_STAG, uint16_t(random.range(1, 4094))}}; break;
    case Encap::QINQ:
      f.tags = {{ETH_STAG, 300}, {ETH_CTAG, uint16_t(random.range(1, 4094))}};
      break;
    case Encap::QINQ_9100:
      f.tags = {{ETH_QINQ, 301}, {ETH_CTAG, uint16_t(random.range(1, 4094))}};
      break;
    case Encap::GTPU:
      // user plane: uplink from a random port, downlink from 2152
      f.outer_sport_ba = UDP_GTPU;
      break;
    default: break;
  }
  return f;
}

}  // namespace npbgen
