// ============================================================================
// digest_table.cpp : banked dedup table with stamp age rules
// ============================================================================

#include "npb/model.h"

#include <algorithm>

namespace npb {

DigestFields digest_fields(uint64_t digest) {
  DigestFields f;
  f.bank_a   = unsigned(digest & 7);
  unsigned step = unsigned((digest >> 3) & 7);
  f.bank_b   = f.bank_a ^ (step ? step : 1u);
  f.bucket_a = unsigned((digest >> 6) & 0x1FF);
  f.bucket_b = unsigned((digest >> 15) & 0x1FF);
  f.tag      = uint32_t((digest >> 24) & 0x7FFFFF);
  if (f.tag == 0)
    f.tag = 1;
  return f;
}

bool entry_live(const DigestEntry& entry, uint16_t stamp, uint16_t window) {
  unsigned age = (stamp - entry.stamp) & (STAMP_MODULUS - 1);
  return entry.tag != 0 && (age <= window || age >= STAMP_MODULUS - Q_UNITS);
}

bool entry_free(const DigestEntry& entry, uint16_t stamp, uint16_t window) {
  unsigned age = (stamp - entry.stamp) & (STAMP_MODULUS - 1);
  return entry.tag == 0 || (age > unsigned(window) + Q_UNITS && age < STAMP_MODULUS - Q_UNITS);
}

unsigned age_key(const DigestEntry& entry, uint16_t stamp) {
  unsigned age = (stamp - entry.stamp) & (STAMP_MODULUS - 1);
  return (age + Q_UNITS) & (STAMP_MODULUS - 1);
}

DigestTable::DigestTable()
    : entries_(BANKS * BANK_BUCKETS * WAYS), full_stamps_(BANKS * BANK_BUCKETS * WAYS, 0) {}

void DigestTable::clear() {
  std::fill(entries_.begin(), entries_.end(), DigestEntry());
  std::fill(full_stamps_.begin(), full_stamps_.end(), 0);
  newest_ = 0;
  seen_   = false;
}

const DigestEntry& DigestTable::entry(unsigned bank, unsigned bucket, unsigned way) const {
  return entries_.at((bank * BANK_BUCKETS + bucket) * WAYS + way);
}

void DigestTable::set_entry(unsigned bank, unsigned bucket, unsigned way,
                            const DigestEntry& value) {
  entries_.at((bank * BANK_BUCKETS + bucket) * WAYS + way) = value;
}

LookupResult DigestTable::lookup_timed(uint64_t digest, uint32_t timestamp, uint16_t window,
                                       bool error) {
  // Unwrap the 32-bit timestamp against the newest one seen. Lookups arrive
  // out of stamp order by at most Q, far less than half the 32-bit range.
  uint64_t full = timestamp;
  if (seen_) {
    int32_t delta = int32_t(timestamp - uint32_t(newest_));
    full = uint64_t(int64_t(newest_) + delta);
  }
  if (!seen_ || full > newest_)
    newest_ = full;
  seen_ = true;

  // The scrubber has cleared, or may have cleared, every entry older than
  // SCRUB_AGE against the newest stamp; such entries are free for this lookup
  // either way, so they are cleared here before the wrapped rules apply.
  DigestFields f = digest_fields(digest);
  const unsigned bank[2]   = {f.bank_a, f.bank_b};
  const unsigned bucket[2] = {f.bucket_a, f.bucket_b};
  uint64_t newest_stamp = newest_ >> STAMP_SHIFT;
  for (unsigned side = 0; side < 2; ++side)
    for (unsigned way = 0; way < WAYS; ++way) {
      size_t index = (bank[side] * BANK_BUCKETS + bucket[side]) * WAYS + way;
      if (entries_[index].tag != 0 && newest_stamp > full_stamps_[index] + SCRUB_AGE)
        entries_[index] = DigestEntry();
    }

  LookupResult result = lookup(digest, stamp_of(timestamp), window, error);
  if (result.inserted)
    full_stamps_[(result.bank * BANK_BUCKETS + result.bucket) * WAYS + result.way] =
        full >> STAMP_SHIFT;
  return result;
}

unsigned DigestTable::valid_entries() const {
  unsigned count = 0;
  for (const DigestEntry& e : entries_)
    count += e.tag != 0;
  return count;
}

LookupResult DigestTable::lookup(uint64_t digest, uint16_t stamp, uint16_t window, bool error) {
  DigestFields f = digest_fields(digest);
  stamp &= STAMP_MODULUS - 1;
  const unsigned bank[2]   = {f.bank_a, f.bank_b};
  const unsigned bucket[2] = {f.bucket_a, f.bucket_b};
  LookupResult result;

  // match in either bucket
  for (unsigned side = 0; side < 2; ++side)
    for (unsigned way = 0; way < WAYS; ++way) {
      const DigestEntry& e = entry(bank[side], bucket[side], way);
      if (e.tag != 0 && e.tag == f.tag && entry_live(e, stamp, window)) {
        result.copy   = true;
        result.bank   = bank[side];
        result.bucket = bucket[side];
        result.way    = way;
        return result;
      }
    }
  if (error)
    return result;

  // emptier bucket, bucket A on ties, lowest free way
  unsigned free_count[2] = {0, 0};
  int      first_free[2] = {-1, -1};
  for (unsigned side = 0; side < 2; ++side)
    for (unsigned way = 0; way < WAYS; ++way) {
      const DigestEntry& e = entry(bank[side], bucket[side], way);
      if (entry_free(e, stamp, window)) {
        free_count[side]++;
        if (first_free[side] < 0)
          first_free[side] = int(way);
      }
    }

  unsigned side = free_count[1] > free_count[0] ? 1 : 0;
  unsigned way  = 0;
  if (free_count[side] > 0) {
    way = unsigned(first_free[side]);
  } else {
    unsigned oldest = 0;
    for (unsigned w = 0; w < WAYS; ++w) {
      unsigned key = age_key(entry(bank[0], bucket[0], w), stamp);
      if (w == 0 || key > oldest) {
        oldest = key;
        way    = w;
      }
    }
    result.evicted = true;
  }

  set_entry(bank[side], bucket[side], way, DigestEntry{f.tag, stamp});
  result.inserted = true;
  result.bank     = bank[side];
  result.bucket   = bucket[side];
  result.way      = way;
  return result;
}

unsigned DigestTable::scrub(uint16_t now_stamp) {
  unsigned cleared = 0;
  for (DigestEntry& e : entries_) {
    if (e.tag == 0)
      continue;
    unsigned age = (now_stamp - e.stamp) & (STAMP_MODULUS - 1);
    if (age > SCRUB_AGE) {
      e = DigestEntry();
      cleared++;
    }
  }
  return cleared;
}

}  // namespace npb
