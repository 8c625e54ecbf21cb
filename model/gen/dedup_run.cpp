// ============================================================================
// dedup_run.cpp : digest table at full rate with copies
// ============================================================================
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <queue>
#include <string>
#include <unordered_map>
#include <vector>

#include "npb/model.h"
#include "traffic.h"

using namespace npbgen;

namespace {

// ----------------------------------------------------------------------------
// Settings
// ----------------------------------------------------------------------------
struct Settings {
  uint64_t frames = 10000000;
  uint64_t seed = 1;
  double   window_us = 500.0;
  double   window2_us = 0;             // second window, taken in turns
  uint64_t switch_us = 0;              // time each window is held
  bool     verdicts_only = false;      // status from the verdict check alone
  double   copy_fraction = 0.05;       // unique frames that get a copy
  double   outside_fraction = 0.1;     // copies placed beyond the window
  uint64_t jitter_ns = 2000;           // spread of stamp-to-lookup delay
  unsigned scrub_cycles = 16;          // clk_core cycles per scrubbed bucket
  unsigned scrub_age = npb::SCRUB_AGE;
  unsigned list_limit = 200;
};

// 55 MHz timestamp, one count every 18.18 ns
uint32_t timestamp_of(uint64_t ns) { return uint32_t(ns * 55 / 1000); }

uint64_t ns_of_units(double units) { return uint64_t(units * 32 * 1000 / 55); }

struct Lookup {
  uint64_t lookup_ns;
  uint64_t end_ns;
  uint64_t digest;
  uint32_t group;                      // 0: no copy was made of this frame
  uint8_t  port;
  bool     copy;                       // the later-made member of its group
  bool     outside;                    // copy placed beyond the window
  bool operator>(const Lookup& other) const { return lookup_ns > other.lookup_ns; }
};

struct PendingCopy {
  uint64_t due_ns;
  uint64_t digest;
  uint32_t group;
  bool     outside;
  bool operator>(const PendingCopy& other) const { return due_ns > other.due_ns; }
};

struct Group {
  uint16_t first_stamp;
  bool     first_dropped;
};

struct Counts {
  uint64_t frames = 0, unique = 0, copies_inside = 0, copies_outside = 0;
  uint64_t unique_dropped = 0, outside_dropped = 0, copies_missed = 0, evictions = 0;
  uint64_t missed_evicted = 0, missed_reused = 0;
  uint64_t scrub_cleared = 0, verdict_changes = 0;
  uint64_t unscrubbed_changes = 0, unscrubbed_evictions = 0, unscrubbed_copies = 0;
};

bool same_verdict(const npb::LookupResult& a, const npb::LookupResult& b) {
  return a.copy == b.copy && a.evicted == b.evicted;
}

// minimum-size frames, serial number in the payload
Bytes unique_frame(Random& random, uint64_t serial) {
  Address a = Address::v4(0x0A000000u | uint32_t(random.below(1u << 24)));
  Address b = Address::v4(0xC0A80000u | uint32_t(random.below(1u << 16)));
  Bytes data(18);
  for (int i = 0; i < 8; ++i) data[i] = uint8_t(serial >> (56 - 8 * i));
  for (int i = 8; i < 18; ++i) data[i] = uint8_t(random.next());
  uint16_t sport = uint16_t(random.range(1024, 65535));
  uint16_t dport = uint16_t(random.range(1, 1023));
  bool is_udp = random.chance(0.5);
  Bytes l4 = is_udp ? udp(a, b, sport, dport, data)
                    : tcp(a, b, sport, dport, uint32_t(serial), 0, 0x10,
                          Bytes(data.begin() + 2, data.begin() + 8));
  return pad(ethernet(0x020000000001ull, 0x020000000002ull, {}, ETH_IPV4,
                      ip(a, b, is_udp ? IP_UDP : IP_TCP, l4)));
}

}  // namespace

int main(int argc, char** argv) {
  Settings s;
  for (int i = 1; i + 1 < argc; i += 2) {
    const char* v = argv[i + 1];
    if (!strcmp(argv[i], "--frames")) s.frames = strtoull(v, nullptr, 10);
    else if (!strcmp(argv[i], "--seed")) s.seed = strtoull(v, nullptr, 10);
    else if (!strcmp(argv[i], "--window-us")) s.window_us = atof(v);
    else if (!strcmp(argv[i], "--window2-us")) s.window2_us = atof(v);
    else if (!strcmp(argv[i], "--switch-us")) s.switch_us = strtoull(v, nullptr, 10);
    else if (!strcmp(argv[i], "--target")) {
      s.verdicts_only = !strcmp(v, "verdicts");
      if (!s.verdicts_only && strcmp(v, "all")) s.frames = 0;
    }
    else if (!strcmp(argv[i], "--copy-fraction")) s.copy_fraction = atof(v);
    else if (!strcmp(argv[i], "--outside-fraction")) s.outside_fraction = atof(v);
    else if (!strcmp(argv[i], "--jitter-ns")) s.jitter_ns = strtoull(v, nullptr, 10);
    else if (!strcmp(argv[i], "--scrub-cycles")) s.scrub_cycles = unsigned(atoi(v));
    else if (!strcmp(argv[i], "--scrub-age")) s.scrub_age = unsigned(atoi(v));
    else if (!strcmp(argv[i], "--list-limit")) s.list_limit = unsigned(atoi(v));
    else {
      fprintf(stderr, "npb_dedup: unknown option %s\n", argv[i]);
      return 2;
    }
  }
  if (argc % 2 == 0 || s.frames == 0 || s.scrub_cycles == 0 || s.jitter_ns >= 100000 ||
      (s.window2_us > 0) != (s.switch_us > 0)) {
    fprintf(stderr, "usage: npb_dedup [--frames N] [--seed N] [--window-us X] [--copy-fraction X]\n"
                    "                 [--window2-us X --switch-us N] [--target all|verdicts]\n"
                    "                 [--outside-fraction X] [--jitter-ns N < 100000]\n"
                    "                 [--scrub-cycles N] [--scrub-age N] [--list-limit N]\n");
    return 2;
  }

  // windows in stamp units, 0.5818 us each
  auto units_of = [](double us) {
    return uint16_t(std::min(us * 55.0 / 32.0 + 0.5, double(npb::WINDOW_MAX)));
  };
  uint16_t window = units_of(s.window_us);
  uint16_t window2 = s.switch_us ? units_of(s.window2_us) : window;
  uint64_t window_ns = ns_of_units(std::max(window, window2));

  // A window change reaches every later lookup at once, as a commit does
  // once both lanes have copied the shadow.
  auto window_at = [&](uint64_t lookup_ns) {
    return s.switch_us && (lookup_ns / (s.switch_us * 1000)) % 2 ? window2 : window;
  };

  // scrubber: one bucket of one bank every scrub_cycles cycles
  uint64_t scrub_step_ps = uint64_t(s.scrub_cycles) * 1000000 / 55;
  uint64_t sweep_ns = scrub_step_ps * npb::BANKS * npb::BANK_BUCKETS / 1000;
  uint64_t sweep_limit_ns = ns_of_units(npb::STAMP_MODULUS - npb::SCRUB_AGE - npb::Q_UNITS);

  printf("npb_dedup: %llu frames, seed %llu, window %u units (%.1f us), copies %.3f of unique "
         "frames, %.2f of them outside\n",
         (unsigned long long)s.frames, (unsigned long long)s.seed, window,
         ns_of_units(window) / 1000.0,
         s.copy_fraction, s.outside_fraction);
  if (s.switch_us)
    printf("npb_dedup: window alternates with %u units (%.1f us) every %llu us\n", window2,
           ns_of_units(window2) / 1000.0, (unsigned long long)s.switch_us);
  printf("npb_dedup: 8 ports at 1.488 Mpps, lookup jitter %llu ns, scrub sweep %.3f ms "
         "(limit %.3f ms), scrub age %u units\n",
         (unsigned long long)s.jitter_ns, sweep_ns / 1e6, sweep_limit_ns / 1e6, s.scrub_age);
  if (sweep_ns >= sweep_limit_ns) {
    printf("npb_dedup: MISS scrub sweep is not shorter than the limit\n");
    return 1;
  }

  // ------------------------------------------------------------------------
  // Traffic and lookups in lookup order
  // ------------------------------------------------------------------------
  Random random(s.seed);
  const uint64_t slot_ns = 672;                     // 84 bytes on the wire
  const uint64_t wire_ns = 576;                     // preamble, 60 bytes, FCS
  std::priority_queue<PendingCopy, std::vector<PendingCopy>, std::greater<PendingCopy>> pending[8];
  std::priority_queue<Lookup, std::vector<Lookup>, std::greater<Lookup>> lookups;
  std::unordered_map<uint32_t, Group> groups;
  npb::DigestTable unscrubbed, scrubbed, ideal;
  std::vector<uint64_t> overwritten(1u << npb::TAG_BITS);   // by tag: end ns, bit 63 evicted
  Counts n;
  uint32_t next_group = 1;
  uint64_t serial = 0, scrub_index = 0, listed = 0, changes_listed = 0;

  auto list = [&](const char* kind, const Lookup& l, uint16_t stamp, const char* detail) {
    if (listed++ < s.list_limit)
      printf("  MISS %s port %u end %.3f us stamp %u digest %016llx %s\n", kind, l.port,
             l.end_ns / 1000.0, stamp, (unsigned long long)l.digest, detail);
  };

  auto scrub_until = [&](uint64_t ns) {
    while (scrub_index * scrub_step_ps / 1000 <= ns) {
      uint64_t at = scrub_index * scrub_step_ps / 1000;
      uint16_t now = npb::stamp_of(timestamp_of(at));
      unsigned slot = unsigned(scrub_index % (npb::BANKS * npb::BANK_BUCKETS));
      unsigned bank = slot / npb::BANK_BUCKETS, bucket = slot % npb::BANK_BUCKETS;
      for (unsigned way = 0; way < npb::WAYS; ++way) {
        npb::DigestEntry e = scrubbed.entry(bank, bucket, way);
        if (e.tag && ((now - e.stamp) & (npb::STAMP_MODULUS - 1)) > s.scrub_age) {
          scrubbed.set_entry(bank, bucket, way, npb::DigestEntry());
          ++n.scrub_cleared;
        }
      }
      ++scrub_index;
    }
  };

  auto judge = [&](const Lookup& l) {
    scrub_until(l.lookup_ns);
    uint16_t stamp = npb::stamp_of(timestamp_of(l.end_ns));
    uint16_t lookup_window = window_at(l.lookup_ns);

    // figures come from the scrubbed table, the hardware's behaviour
    npb::DigestFields fields = npb::digest_fields(l.digest);
    npb::DigestEntry before[2][npb::WAYS];
    for (unsigned way = 0; way < npb::WAYS; ++way) {
      before[0][way] = scrubbed.entry(fields.bank_a, fields.bucket_a, way);
      before[1][way] = scrubbed.entry(fields.bank_b, fields.bucket_b, way);
    }
    npb::LookupResult a = scrubbed.lookup(l.digest, stamp, lookup_window, false);
    if (a.inserted) {
      unsigned side = a.bank == fields.bank_a && a.bucket == fields.bucket_a ? 0 : 1;
      const npb::DigestEntry& old = before[side][a.way];
      if (old.tag) overwritten[old.tag] = l.end_ns | uint64_t(a.evicted) << 63;
    }
    npb::LookupResult reference =
        ideal.lookup_timed(l.digest, uint32_t(timestamp_of(l.end_ns)), lookup_window, false);
    npb::LookupResult bare = unscrubbed.lookup(l.digest, stamp, lookup_window, false);
    ++n.frames;
    n.evictions += a.evicted;
    n.unscrubbed_evictions += bare.evicted;
    n.unscrubbed_copies += bare.copy;
    n.unscrubbed_changes += !same_verdict(bare, reference);
    if (!same_verdict(a, reference)) {
      ++n.verdict_changes;
      if (changes_listed++ < s.list_limit)
        printf("  MISS verdict changed by the scrubber: port %u end %.3f us copy %d/%d "
               "evicted %d/%d\n",
               l.port, l.end_ns / 1000.0, a.copy, reference.copy, a.evicted, reference.evicted);
    }

    if (l.group == 0) {
      ++n.unique;
      if (a.copy) {
        ++n.unique_dropped;
        list("unique-dropped", l, stamp, "");
      }
      return;
    }
    auto found = groups.find(l.group);
    if (found == groups.end()) {
      // first member of its group to reach the table
      ++n.unique;
      groups[l.group] = Group{stamp, a.copy};
      if (a.copy) {
        ++n.unique_dropped;
        list("unique-dropped", l, stamp, "first of a pair");
      }
      return;
    }
    unsigned age = (stamp - found->second.first_stamp) & (npb::STAMP_MODULUS - 1);
    bool inside = age <= lookup_window || age >= npb::STAMP_MODULUS - npb::Q_UNITS;
    char detail[160];
    snprintf(detail, sizeof detail, "age %u units%s", age,
             found->second.first_dropped ? ", first member was dropped" : "");
    uint64_t over = overwritten[fields.tag];
    if (over) {
      snprintf(detail + strlen(detail), sizeof detail - strlen(detail),
               ", entry %s by a frame ending at %.3f us",
               over >> 63 ? "evicted" : "reused as expired", (over & ~(1ull << 63)) / 1000.0);
    }
    if (inside) {
      ++n.copies_inside;
      if (!a.copy && !found->second.first_dropped) {
        ++n.copies_missed;
        if (over) (over >> 63 ? n.missed_evicted : n.missed_reused)++;
        list("copy-missed", l, stamp, detail);
      }
    } else {
      ++n.copies_outside;
      ++n.unique;
      if (a.copy) {
        ++n.outside_dropped;
        ++n.unique_dropped;
        list("outside-dropped", l, stamp, detail);
      }
    }
    groups.erase(found);
  };

  uint64_t produced = 0;
  for (uint64_t slot = 0; produced < s.frames; ++slot) {
    for (unsigned port = 0; port < 8 && produced < s.frames; ++port) {
      uint64_t start = slot * slot_ns + port * 84;
      uint64_t end = start + wire_ns;

      Lookup l{};
      l.end_ns = end;
      l.port = uint8_t(port);
      l.lookup_ns = end + 200 + random.below(s.jitter_ns + 1);
      if (!pending[port].empty() && pending[port].top().due_ns <= end) {
        const PendingCopy& c = pending[port].top();
        l.digest = c.digest;
        l.group = c.group;
        l.copy = true;
        l.outside = c.outside;
        pending[port].pop();
      } else {
        Bytes frame = unique_frame(random, serial++);
        l.digest = npb::frame_digest(frame);
        if (random.chance(s.copy_fraction)) {
          l.group = next_group++;
          unsigned other = unsigned((port + 1 + random.below(7)) % 8);
          bool outside = random.chance(s.outside_fraction);
          uint64_t delay = outside ? random.range(window_ns + 2000, 4500000)
                                   : random.below(window_ns);
          pending[other].push(PendingCopy{end + delay, l.digest, l.group, outside});
        }
      }
      lookups.push(l);
      ++produced;
    }
    // every later frame ends after this slot starts
    uint64_t horizon = slot * slot_ns;
    while (!lookups.empty() && lookups.top().lookup_ns < horizon) {
      judge(lookups.top());
      lookups.pop();
    }
  }
  while (!lookups.empty()) {
    judge(lookups.top());
    lookups.pop();
  }

  // ------------------------------------------------------------------------
  // Figures
  // ------------------------------------------------------------------------
  double per_million = 1e6 * double(n.unique_dropped) / double(n.unique);
  printf("npb_dedup: figures\n");
  printf("  frames looked up              %12llu\n", (unsigned long long)n.frames);
  printf("  unique frames                 %12llu\n", (unsigned long long)n.unique);
  printf("  copies inside the window      %12llu\n", (unsigned long long)n.copies_inside);
  printf("  copies outside the window     %12llu\n", (unsigned long long)n.copies_outside);
  printf("  unique frames dropped         %12llu  (%.3f per million, target < 1)\n",
         (unsigned long long)n.unique_dropped, per_million);
  printf("  of them outside-window copies %12llu\n", (unsigned long long)n.outside_dropped);
  printf("  copies missed                 %12llu\n", (unsigned long long)n.copies_missed);
  printf("    entry evicted               %12llu\n", (unsigned long long)n.missed_evicted);
  printf("    entry reused as expired     %12llu\n", (unsigned long long)n.missed_reused);
  printf("  evictions of live entries     %12llu\n", (unsigned long long)n.evictions);
  printf("  entries cleared by scrubber   %12llu\n", (unsigned long long)n.scrub_cleared);
  printf("  verdicts changed by scrubber  %12llu  (against unbounded stamps)\n",
         (unsigned long long)n.verdict_changes);
  printf("  without scrubber: verdicts    %12llu  changed, %llu evictions, %llu copies\n",
         (unsigned long long)n.unscrubbed_changes, (unsigned long long)n.unscrubbed_evictions,
         (unsigned long long)n.unscrubbed_copies);
  printf("  copies never sent (run end)   %12zu\n",
         [&] { size_t k = 0; for (auto& q : pending) k += q.size(); return k; }());
  if (listed > s.list_limit)
    printf("  (%llu misses, first %u listed)\n", (unsigned long long)listed, s.list_limit);

  bool met = (s.verdicts_only || per_million < 1.0) && n.verdict_changes == 0;
  printf("npb_dedup: target %s\n", met ? "met" : "MISSED");
  return met ? 0 : 1;
}
