// ============================================================================
// npb_check.cpp : checks a testbench trace and tx log
// ============================================================================

#include "npb/model.h"

#include <iostream>

int main(int argc, char** argv) {
  if (argc != 4) {
    std::cerr << "usage: npb_check <case_dir> <trace.txt> <tx.txt>\n";
    std::cout << "npb_check: 0 passed, 1 failed\n";
    return 1;
  }
  return npb::run_check(argv[1], argv[2], argv[3], std::cout);
}
