// ============================================================================
// npb_gen.cpp : traffic generator command line
// ============================================================================
#include <cstdlib>
#include <cstring>
#include <filesystem>
#include <iostream>
#include <string>

#include "profiles.h"

namespace {

void usage() {
  std::cerr << "usage: npb_gen --profile NAME --seed N --out DIR\n"
               "               [--duration-us N] [--start-us N] [--host-word-ns N]\n"
               "               [--tool-mask HEX]\n"
               "       npb_gen --list\n";
}

bool number(const char* text, uint64_t& value, int base = 10) {
  char* end = nullptr;
  value = strtoull(text, &end, base);
  return end && *end == 0 && end != text;
}

}  // namespace

int main(int argc, char** argv) {
  npbgen::Options options;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--list") {
      for (const auto& p : npbgen::profiles()) std::cout << p.name << "  " << p.summary << "\n";
      return 0;
    }
    if (i + 1 >= argc) {
      usage();
      return 2;
    }
    const char* value = argv[++i];
    uint64_t n = 0;
    bool ok = true;
    if (arg == "--profile")
      options.profile = value;
    else if (arg == "--out")
      options.out = value;
    else if (arg == "--seed")
      ok = number(value, options.seed);
    else if (arg == "--duration-us")
      ok = number(value, options.duration_us);
    else if (arg == "--start-us")
      ok = number(value, options.start_us);
    else if (arg == "--host-word-ns")
      ok = number(value, options.host_word_ns);
    else if (arg == "--tool-mask") {
      ok = number(value, n, 16) && n < 256;
      options.tool_mask = int(n);
    } else
      ok = false;
    if (!ok) {
      std::cerr << "npb_gen: bad argument " << arg << " " << value << "\n";
      usage();
      return 2;
    }
  }
  if (options.profile.empty() || options.out.empty()) {
    usage();
    return 2;
  }

  const npbgen::ProfileEntry* entry = nullptr;
  for (const auto& p : npbgen::profiles())
    if (options.profile == p.name) entry = &p;
  if (!entry) {
    std::cerr << "npb_gen: unknown profile " << options.profile << " (see --list)\n";
    return 2;
  }

  std::error_code error;
  std::filesystem::create_directories(options.out, error);
  if (!std::filesystem::is_directory(options.out)) {
    std::cerr << "npb_gen: cannot make " << options.out << "\n";
    return 2;
  }

  std::string title = "npb_gen --profile " + options.profile + " --seed " +
                      std::to_string(options.seed);
  if (options.duration_us) title += " --duration-us " + std::to_string(options.duration_us);
  if (options.start_us) title += " --start-us " + std::to_string(options.start_us);
  if (options.host_word_ns != 300)
    title += " --host-word-ns " + std::to_string(options.host_word_ns);
  if (options.tool_mask >= 0) {
    char mask[16];
    snprintf(mask, sizeof mask, "%02x", options.tool_mask);
    title += std::string(" --tool-mask ") + mask;
  }

  npbgen::Case c(options, title);
  entry->run(c);
  return c.errors.empty() ? 0 : 1;
}
