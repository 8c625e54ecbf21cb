// ============================================================================
// profiles.h : generator case context and traffic profiles
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "npb/model.h"
#include "stimulus.h"
#include "traffic.h"

namespace npbgen {

struct Options {
  std::string profile;
  uint64_t    seed = 1;
  std::string out;
  uint64_t    host_word_ns = 300;          // one single-word host request, with margin
  uint64_t    start_us = 0;                // 0: after the estimated set-up time
  uint64_t    duration_us = 0;             // 0: the profile's own
  int         tool_mask = -1;              // -1: the profile's own
};

class Case {
 public:
  Case(const Options& options, const std::string& title);

  // host
  uint64_t setup(const npb::Table& table, uint8_t tool_mask,
                 const std::array<unsigned, npb::PORTS>& weights, uint16_t rejoin_us);
  uint64_t change_table(uint64_t time_ns, const npb::Table& to);   // writes, then commit
  void     write_table(uint64_t time_ns, const npb::Table& to);
  uint64_t earliest_commit() const { return last_commit_ns_ + 55000; }

  // frames; the built frame's key is checked against the model parser
  Placed send(int port, uint64_t time_ns, const Built& built, uint32_t flags = 0,
              bool check = true);
  Placed send_raw(int port, uint64_t time_ns, const Bytes& bytes, uint32_t flags = 0);
  Placed send_length(int port, uint64_t time_ns, size_t length, const Bytes& bytes,
                     uint32_t flags);

  void check_hash_pair(const Built& forward, const Built& reverse, const std::string& what);

  // At the end every frame is parsed with the tables on both sides of the
  // commit that made `generation`. A frame may change its header count,
  // flags or key only when `changes` picks it from its later parse.
  void expect_rewrite(size_t generation, std::function<bool(const npb::ParseResult&)> changes,
                      const std::string& what);
  void fail(const std::string& text) { errors.push_back(text); }
  bool finish(uint64_t end_ns);

  const Options& options;
  Stimulus       stim;
  Random         random;
  npb::Table     shadow;
  std::vector<npb::Table> committed;       // index = generation
  npb::BucketTable buckets;
  npb::Table     base;                     // default table, parse only
  npb::Table     with_geneve;
  std::vector<std::string> errors;
  size_t         checked = 0;

 private:
  struct Rewrite {
    size_t generation;
    std::function<bool(const npb::ParseResult&)> changes;
    std::string what;
  };
  void check_rewrites(const std::vector<npb::StimulusEvent>& events);

  uint64_t last_commit_ns_ = 0;
  std::vector<Rewrite> rewrites_;
};

using Profile = void (*)(Case&);

struct ProfileEntry {
  const char* name;
  Profile     run;
  const char* summary;
};

const std::vector<ProfileEntry>& profiles();

}  // namespace npbgen
