// ============================================================================
// buckets.cpp : bucket entries, selection and weighted table build
// ============================================================================

#include "npb/model.h"

#include <algorithm>
#include <numeric>

namespace npb {

uint32_t make_bucket_entry(const std::array<uint8_t, PORTS>& choices) {
  uint32_t entry = 0;
  for (unsigned j = 0; j < PORTS; ++j)
    entry |= uint32_t(choices[j] & 7) << (3 * j);
  return entry;
}

unsigned bucket_choice(uint32_t entry, unsigned choice) {
  return (entry >> (3 * choice)) & 7;
}

int select_port(uint32_t entry, uint8_t live_mask) {
  for (unsigned j = 0; j < PORTS; ++j) {
    unsigned port = bucket_choice(entry, j);
    if ((live_mask >> port) & 1)
      return int(port);
  }
  return -1;
}

// ----------------------------------------------------------------------------
// Weighted build
// ----------------------------------------------------------------------------
namespace {

using Choices = std::vector<std::array<uint8_t, PORTS>>;

// Exact quotas by largest remainder, lower port first on equal remainders.
std::vector<uint64_t> quotas(uint64_t count, const std::vector<unsigned>& ports,
                             const std::array<unsigned, PORTS>& weights) {
  uint64_t total = 0;
  for (unsigned port : ports)
    total += weights[port];

  std::vector<uint64_t> quota(ports.size()), remainder(ports.size());
  uint64_t given = 0;
  for (size_t i = 0; i < ports.size(); ++i) {
    quota[i]     = count * weights[ports[i]] / total;
    remainder[i] = count * weights[ports[i]] % total;
    given += quota[i];
  }

  std::vector<size_t> order(ports.size());
  std::iota(order.begin(), order.end(), 0);
  std::stable_sort(order.begin(), order.end(),
                   [&](size_t a, size_t b) { return remainder[a] > remainder[b]; });
  for (size_t k = 0; given < count; ++k, ++given)
    quota[order[k]]++;
  return quota;
}

// Deals the quotas over the bucket list. Each position goes to the port
// furthest behind its share so far, lower port first on ties.
void assign(Choices& choices, const std::vector<unsigned>& buckets, unsigned depth,
            const std::vector<unsigned>& ports, const std::array<unsigned, PORTS>& weights) {
  if (ports.empty() || buckets.empty())
    return;

  uint64_t n = buckets.size();
  std::vector<uint64_t> quota = quotas(n, ports, weights);
  std::vector<uint64_t> given(ports.size(), 0);
  std::vector<std::vector<unsigned>> owned(ports.size());

  for (uint64_t i = 0; i < n; ++i) {
    size_t  best      = ports.size();
    int64_t best_lead = 0;
    for (size_t k = 0; k < ports.size(); ++k) {
      if (given[k] == quota[k])
        continue;
      int64_t lead = int64_t(quota[k] * (i + 1)) - int64_t(n * given[k]);
      if (best == ports.size() || lead > best_lead) {
        best      = k;
        best_lead = lead;
      }
    }
    choices[buckets[i]][depth] = uint8_t(ports[best]);
    owned[best].push_back(buckets[i]);
    given[best]++;
  }

  for (size_t k = 0; k < ports.size(); ++k) {
    std::vector<unsigned> others;
    for (unsigned port : ports)
      if (port != ports[k])
        others.push_back(port);
    assign(choices, owned[k], depth + 1, others, weights);
  }
}

}  // namespace

BucketTable build_bucket_table(const std::array<unsigned, PORTS>& weights) {
  std::vector<unsigned> weighted, unweighted;
  for (unsigned port = 0; port < PORTS; ++port)
    (weights[port] ? weighted : unweighted).push_back(port);

  Choices choices(BUCKETS);
  std::vector<unsigned> all(BUCKETS);
  std::iota(all.begin(), all.end(), 0);
  assign(choices, all, 0, weighted, weights);

  BucketTable table;
  for (unsigned b = 0; b < BUCKETS; ++b) {
    for (unsigned k = 0; k < unweighted.size(); ++k)
      choices[b][weighted.size() + k] = uint8_t(unweighted[k]);
    table.entries[b] = make_bucket_entry(choices[b]);
  }
  return table;
}

}  // namespace npb
