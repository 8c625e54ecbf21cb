// ============================================================================
// npb_check.cpp : checks a testbench trace and tx log
// ============================================================================

#include "npb/model.h"

#include <cstring>
#include <iostream>
#include <string>
#include <vector>

namespace {

int usage() {
  std::cerr << "usage: npb_check [--stages N] <case_dir> <trace.txt> <tx.txt>\n"
               "       npb_check --print-stages\n";
  std::cout << "npb_check: 0 passed, 1 failed\n";
  return 1;
}

// decimal 1 to 15, the range of the 4-bit header count
bool stage_count(const char* text, unsigned& value) {
  size_t length = std::strlen(text);
  if (length == 0 || length > 2 || std::strspn(text, "0123456789") != length)
    return false;
  value = unsigned(std::stoul(text));
  return value >= 1 && value <= 15;
}

}  // namespace

int main(int argc, char** argv) {
  unsigned stages = npb::STAGES;
  std::vector<std::string> files;

  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--print-stages") {
      if (argc != 2)
        return usage();
      std::cout << npb::STAGES << '\n';
      return 0;
    }
    if (arg == "--stages") {
      if (i + 1 >= argc || !stage_count(argv[i + 1], stages)) {
        std::cerr << "npb_check: --stages needs a decimal count from 1 to 15\n";
        return usage();
      }
      ++i;
    } else if (arg.compare(0, 2, "--") == 0) {
      std::cerr << "npb_check: unknown option " << arg << '\n';
      return usage();
    } else {
      files.push_back(arg);
    }
  }
  if (files.size() != 3)
    return usage();
  return npb::run_check(files[0], files[1], files[2], std::cout, stages);
}
