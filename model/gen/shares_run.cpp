// ============================================================================
// shares_run.cpp : tool-port shares over many flows
// ============================================================================
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "npb/model.h"
#include "traffic.h"

using namespace npbgen;

namespace {

struct Result {
  unsigned flows = 0;
  unsigned misses = 0;
};

bool parse_weights(const char* text, std::array<unsigned, npb::PORTS>& weights) {
  unsigned count = 0;
  const char* p = text;
  while (*p && count < npb::PORTS) {
    char* end = nullptr;
    weights[count++] = unsigned(strtoul(p, &end, 10));
    if (end == p) return false;
    p = *end == ',' ? end + 1 : end;
  }
  return count == npb::PORTS && *p == 0;
}

// shares of the live ports against their weights, renormalized over them
unsigned print_shares(const char* title, const std::vector<int>& port_of, uint8_t live,
                      const std::array<unsigned, npb::PORTS>& weights, double limit) {
  std::array<unsigned, npb::PORTS> count{};
  unsigned none = 0;
  for (int port : port_of) (port < 0 ? none : count[port])++;
  unsigned total_weight = 0;
  for (unsigned p = 0; p < npb::PORTS; ++p)
    if ((live >> p) & 1) total_weight += weights[p];

  unsigned misses = 0;
  printf("%s\n", title);
  printf("  port  weight  target %%  share %%  deviation\n");
  for (unsigned p = 0; p < npb::PORTS; ++p) {
    if (!((live >> p) & 1)) continue;
    double target = 100.0 * weights[p] / total_weight;
    double share = 100.0 * count[p] / port_of.size();
    double deviation = share - target;
    bool miss = std::fabs(deviation) > limit;
    printf("  %4u  %6u  %8.3f  %7.3f  %+9.3f%s\n", p, weights[p], target, share, deviation,
           miss ? "  MISS" : "");
    misses += miss;
  }
  for (unsigned p = 0; p < npb::PORTS; ++p) {
    if (((live >> p) & 1) || !count[p]) continue;
    printf("  MISS port %u is not live but took %u flows\n", p, count[p]);
    ++misses;
  }
  if (none) {
    printf("  MISS %u flows found no live port\n", none);
    ++misses;
  }
  return misses;
}

}  // namespace

int main(int argc, char** argv) {
  unsigned flows = 100000;
  uint64_t seed = 1;
  std::array<unsigned, npb::PORTS> weights = {0, 0, 4, 3, 0, 0, 2, 1};
  std::array<unsigned, npb::PORTS> table_weights{};
  bool own_table = false;
  for (int i = 1; i + 1 < argc; i += 2) {
    if (!strcmp(argv[i], "--flows"))
      flows = unsigned(strtoul(argv[i + 1], nullptr, 10));
    else if (!strcmp(argv[i], "--seed"))
      seed = strtoull(argv[i + 1], nullptr, 10);
    else if (!strcmp(argv[i], "--weights") && parse_weights(argv[i + 1], weights))
      continue;
    else if (!strcmp(argv[i], "--table-weights") && parse_weights(argv[i + 1], table_weights))
      own_table = true;
    else {
      fprintf(stderr, "usage: npb_shares [--flows N] [--seed N] [--weights w0,..,w7]\n"
                      "                  [--table-weights w0,..,w7]\n");
      return 2;
    }
  }
  if (argc % 2 == 0 || flows == 0) {
    fprintf(stderr, "usage: npb_shares [--flows N] [--seed N] [--weights w0,..,w7]\n"
                      "                  [--table-weights w0,..,w7]\n");
    return 2;
  }

  npb::Table table = npb::default_table();
  // the table is normally built from the target weights themselves
  npb::BucketTable buckets = npb::build_bucket_table(own_table ? table_weights : weights);
  uint8_t tools = 0;
  for (unsigned p = 0; p < npb::PORTS; ++p)
    if (weights[p]) tools |= uint8_t(1u << p);

  printf("npb_shares: %u flows, seed %llu, weights", flows, (unsigned long long)seed);
  for (unsigned w : weights) printf(" %u", w);
  printf("\n");

  // buckets first: exact quotas give less than one bucket of error
  unsigned misses = 0;
  {
    std::array<unsigned, npb::PORTS> first{};
    unsigned total_weight = 0;
    for (unsigned w : weights) total_weight += w;
    for (uint32_t entry : buckets.entries) first[npb::select_port(entry, tools)]++;
    printf("buckets whose first live choice is each port\n");
    for (unsigned p = 0; p < npb::PORTS; ++p) {
      if (!((tools >> p) & 1)) continue;
      double target = double(npb::BUCKETS) * weights[p] / total_weight;
      bool miss = std::fabs(first[p] - target) >= 1.0;
      printf("  port %u: %u buckets, quota %.2f%s\n", p, first[p], target, miss ? "  MISS" : "");
      misses += miss;
    }
  }

  // flows through real frames of mixed stacks, both directions
  Random random(seed);
  const Encap encaps[] = {Encap::PLAIN, Encap::CTAG, Encap::QINQ, Encap::VXLAN, Encap::GTPU,
                          Encap::GRE};
  const uint8_t protos[] = {IP_TCP, IP_UDP, IP_ICMP, IP_ESP};
  std::vector<uint32_t> hashes(flows);
  unsigned key_errors = 0, direction_errors = 0;
  for (unsigned i = 0; i < flows; ++i) {
    Encap encap = encaps[random.below(6)];
    uint8_t proto = protos[random.below(4)];
    Flow f = make_flow(random, i + 1, encap, proto, random.chance(0.3), random.chance(0.2));
    Built forward = build(f, false, i, 0);
    Built reverse = build(f, true, i, 0);
    npb::ParseResult a = npb::parse(forward.bytes, table);
    npb::ParseResult b = npb::parse(reverse.bytes, table);
    if (!(a.key == forward.key) || !(b.key == reverse.key)) {
      if (key_errors++ < 20) printf("  MISS key of %s\n", describe(f).c_str());
    }
    hashes[i] = npb::flow_hash(a.key);
    if (npb::flow_hash(b.key) != hashes[i]) {
      if (direction_errors++ < 20) printf("  MISS directions of %s differ\n", describe(f).c_str());
    }
  }
  misses += key_errors + direction_errors;
  printf("flow keys: %u wrong, %u with directions apart\n", key_errors, direction_errors);

  // every tool port live
  std::vector<int> base(flows);
  for (unsigned i = 0; i < flows; ++i) base[i] = buckets.select(hashes[i], tools);
  misses += print_shares("all tool ports live", base, tools, weights, 0.5);

  // each tool port failed in turn
  for (unsigned failed = 0; failed < npb::PORTS; ++failed) {
    if (!((tools >> failed) & 1)) continue;
    uint8_t live = uint8_t(tools & ~(1u << failed));
    std::vector<int> now(flows);
    unsigned moved_live = 0, moved_failed = 0;
    for (unsigned i = 0; i < flows; ++i) {
      now[i] = buckets.select(hashes[i], live);
      if (base[i] == int(failed)) {
        ++moved_failed;
      } else if (now[i] != base[i]) {
        if (moved_live++ < 20)
          printf("  MISS flow %u moved from live port %d to %d\n", i + 1, base[i], now[i]);
      }
    }
    char title[80];
    snprintf(title, sizeof title, "port %u failed: %u flows moved off it, %u others moved",
             failed, moved_failed, moved_live);
    misses += print_shares(title, now, live, weights, 0.5) + moved_live;
  }

  printf("npb_shares: %u misses\n", misses);
  return misses ? 1 : 0;
}
