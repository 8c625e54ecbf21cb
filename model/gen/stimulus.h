// ============================================================================
// stimulus.h : stimulus event list and port timing
// ============================================================================
#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "frames.h"

namespace npbgen {

constexpr int PORTS = 8;
constexpr uint32_t FLAG_BAD_FCS = 1;
constexpr uint32_t FLAG_RX_ER = 2;

// ----------------------------------------------------------------------------
// Register addresses
// ----------------------------------------------------------------------------
constexpr uint32_t REG_ID               = 0x000000;
constexpr uint32_t REG_COMMIT           = 0x000002;
constexpr uint32_t REG_PORT_MODE        = 0x000004;
constexpr uint32_t REG_HEALTH           = 0x000005;
constexpr uint32_t REG_LINK             = 0x000006;
constexpr uint32_t REG_LIVE             = 0x000007;
constexpr uint32_t REG_WINDOW_ACTIVE    = 0x000009;
constexpr uint32_t REG_DOMAIN_RESET     = 0x00000B;
constexpr uint32_t REG_REJOIN_US        = 0x00000C;
constexpr uint32_t REG_TRACE_STATUS     = 0x000014;
constexpr uint32_t REG_TRACE_READ_INDEX = 0x000015;
constexpr uint32_t REG_TRACE_READ_DATA  = 0x000016;
constexpr uint32_t REG_COUNTER_BASE     = 0x002000;   // + 2 * counter, low word
constexpr uint32_t ID_VALUE             = 0x4E504231;

constexpr int CNT_RX_ABORTED = 6;
constexpr int CNT_LINK_DOWN  = 12;

// ----------------------------------------------------------------------------
// Frame placed on a port: at its time or in the first later gap that holds
// it with its interframe gap, so frames can be added in any order
// ----------------------------------------------------------------------------
struct Placed {
  uint64_t start_ns;
  uint64_t end_ns;                        // last FCS byte on the wire
};

class Stimulus {
 public:
  explicit Stimulus(const std::string& title);

  // port events
  Placed frame(int port, uint64_t time_ns, const Bytes& bytes, uint32_t flags = 0);
  Placed frame_length(int port, uint64_t time_ns, size_t length, const Bytes& bytes,
                      uint32_t flags);
  void link(int port, uint64_t time_ns, bool up);
  void speed(int port, uint64_t time_ns, int mbps);

  // host events, kept in issue order
  void write(uint64_t time_ns, uint32_t address, uint32_t data);
  void read(uint64_t time_ns, uint32_t address, uint32_t mask, uint32_t expect);
  void commit(uint64_t time_ns);
  void domain_reset(uint64_t time_ns, const std::string& domain);
  void end(uint64_t time_ns);
  void comment(uint64_t time_ns, const std::string& text);

  uint64_t wire_ns(int port, size_t length) const;
  uint64_t last_time() const;
  size_t host_words() const { return host_words_; }
  size_t frames() const { return frames_; }

  bool save(const std::string& path) const;

 private:
  struct Event {
    uint64_t    time_ns;
    uint64_t    order;
    std::string text;
  };

  uint64_t host_time(uint64_t time_ns);
  void add(uint64_t time_ns, std::string text);

  std::string        title_;
  std::vector<Event> events_;
  std::map<uint64_t, uint64_t> busy_[PORTS];   // start to end of gap
  int                mbps_[PORTS];
  uint64_t           host_ns_ = 0;
  size_t             host_words_ = 0;
  size_t             frames_ = 0;
};

}  // namespace npbgen
