// ============================================================================
// crc.cpp : CRC-32, CRC-32C and frame digest
// ============================================================================

#include "npb/model.h"

#include <algorithm>

namespace npb {

namespace {

struct CrcTable {
  uint32_t entry[256];
  explicit CrcTable(uint32_t reflected_poly) {
    for (uint32_t i = 0; i < 256; ++i) {
      uint32_t c = i;
      for (int k = 0; k < 8; ++k)
        c = (c & 1) ? (c >> 1) ^ reflected_poly : c >> 1;
      entry[i] = c;
    }
  }
};

const CrcTable crc32_table(0xEDB88320u);
const CrcTable crc32c_table(0x82F63B78u);

uint32_t run(const CrcTable& table, const uint8_t* data, size_t size, uint32_t crc) {
  crc = ~crc;
  for (size_t i = 0; i < size; ++i)
    crc = table.entry[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
  return ~crc;
}

uint8_t byte_at(const Bytes& frame, size_t position) {
  return position < frame.size() ? frame[position] : 0;
}

}  // namespace

uint32_t crc32(const uint8_t* data, size_t size, uint32_t crc) {
  return run(crc32_table, data, size, crc);
}

uint32_t crc32c(const uint8_t* data, size_t size, uint32_t crc) {
  return run(crc32c_table, data, size, crc);
}

uint32_t crc32(const Bytes& data) { return crc32(data.data(), data.size()); }
uint32_t crc32c(const Bytes& data) { return crc32c(data.data(), data.size()); }

// ----------------------------------------------------------------------------
// Digest span
// ----------------------------------------------------------------------------
namespace {

struct SpanAndType {
  DigestSpan span;
  uint16_t   ethertype = 0;
};

SpanAndType find_span(const Bytes& frame) {
  size_t   position  = 12;
  uint16_t ethertype = uint16_t(byte_at(frame, 12) << 8 | byte_at(frame, 13));
  for (int tags = 0; tags < 2; ++tags) {
    if (ethertype != 0x8100 && ethertype != 0x88A8 && ethertype != 0x9100)
      break;
    position += 4;
    ethertype = uint16_t(byte_at(frame, position) << 8 | byte_at(frame, position + 1));
  }

  DigestSpan span;
  span.start = std::min(position + 2, frame.size());
  size_t end = frame.size();
  if (ethertype == 0x0800) {
    size_t total = size_t(byte_at(frame, span.start + 2)) << 8 | byte_at(frame, span.start + 3);
    end = span.start + total;
  } else if (ethertype == 0x86DD) {
    size_t payload = size_t(byte_at(frame, span.start + 4)) << 8 | byte_at(frame, span.start + 5);
    end = span.start + 40 + payload;
  }
  span.end = std::min(end, frame.size());
  return {span, ethertype};
}

}  // namespace

DigestSpan digest_span(const Bytes& frame) { return find_span(frame).span; }

Bytes digest_bytes(const Bytes& frame) {
  SpanAndType found = find_span(frame);
  DigestSpan  span  = found.span;
  Bytes data(frame.begin() + span.start, frame.begin() + span.end);

  auto clear = [&data](size_t index) {
    if (index < data.size())
      data[index] = 0;
  };
  if (found.ethertype == 0x0800) {
    clear(8);
    clear(10);
    clear(11);
  } else if (found.ethertype == 0x86DD) {
    clear(7);
  }
  return data;
}

uint64_t frame_digest(const Bytes& frame) {
  Bytes data = digest_bytes(frame);
  return uint64_t(crc32c(data)) << 32 | crc32(data);
}

}  // namespace npb
