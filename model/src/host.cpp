// ============================================================================
// host.cpp : host write lists and register replay
// ============================================================================

#include "npb/model.h"

namespace npb {

std::vector<HostWrite> table_writes(const Table& table) {
  std::vector<HostWrite> writes;
  for (unsigned p = 0; p < PROTOCOLS; ++p) {
    auto words = table.descriptors[p].encode();
    for (unsigned w = 0; w < DESCRIPTOR_WORDS; ++w)
      writes.push_back({REG_DESCRIPTOR_BASE + 8 * p + w, words[w]});
  }
  writes.push_back({REG_PARSE_CONFIG, table.config.encode()});
  writes.push_back({REG_WINDOW, table.window});
  return writes;
}

std::vector<HostWrite> table_update_writes(const Table& from, const Table& to) {
  std::vector<HostWrite> writes;
  for (unsigned p = 0; p < PROTOCOLS; ++p) {
    auto old_words = from.descriptors[p].encode();
    auto new_words = to.descriptors[p].encode();
    for (unsigned w = 0; w < DESCRIPTOR_WORDS; ++w)
      if (old_words[w] != new_words[w])
        writes.push_back({REG_DESCRIPTOR_BASE + 8 * p + w, new_words[w]});
  }
  if (!(from.config == to.config))
    writes.push_back({REG_PARSE_CONFIG, to.config.encode()});
  if (from.window != to.window)
    writes.push_back({REG_WINDOW, to.window});
  return writes;
}

std::vector<HostWrite> bucket_writes(const BucketTable& buckets) {
  std::vector<HostWrite> writes;
  for (unsigned b = 0; b < BUCKETS; ++b)
    writes.push_back({REG_BUCKET_BASE + b, buckets.entries[b]});
  return writes;
}

// ----------------------------------------------------------------------------
// Register replay
// ----------------------------------------------------------------------------
HostModel::HostModel() : generations_(1) {}

void HostModel::commit() { generations_.push_back(shadow_); }

const Table& HostModel::generation(size_t commit_count) const {
  return generations_.at(commit_count);
}

void HostModel::write(uint32_t address, uint32_t data) {
  address &= 0xFFFFFF;

  if (address >= REG_DESCRIPTOR_BASE && address < REG_DESCRIPTOR_BASE + 8 * PROTOCOLS) {
    unsigned protocol = (address - REG_DESCRIPTOR_BASE) / 8;
    unsigned word     = (address - REG_DESCRIPTOR_BASE) % 8;
    if (word < DESCRIPTOR_WORDS) {
      words_[protocol][word] = data;
      shadow_.descriptors[protocol] = Descriptor::decode(words_[protocol]);
    }
    return;
  }
  if (address >= REG_BUCKET_BASE && address < REG_BUCKET_BASE + BUCKETS) {
    buckets_.entries[address - REG_BUCKET_BASE] = data & 0xFFFFFF;
    return;
  }

  switch (address) {
    case REG_COMMIT:
      if (data & 1)
        commit();
      break;
    case REG_PORT_MODE:
      port_mode_ = uint8_t(data);
      break;
    case REG_HEALTH:
      health_ = uint8_t(data);
      break;
    case REG_WINDOW: {
      uint32_t window = data & 0xFFF;
      shadow_.window  = uint16_t(window > WINDOW_MAX ? WINDOW_MAX : window);
      break;
    }
    case REG_PARSE_CONFIG:
      shadow_.config = ParseConfig::decode(data);
      break;
    case REG_DOMAIN_RESET:
      domain_reset_ = uint8_t(data);
      break;
    case REG_REJOIN_US:
      rejoin_us_ = uint16_t(data);
      break;
    default:
      break;
  }
}

}  // namespace npb
