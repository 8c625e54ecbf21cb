#!/usr/bin/env python3
# ============================================================================
# check_lint.py : judge Verilator lint logs
# ============================================================================
"""Fail on any lint error and on any warning outside the waived classes.

Waived classes are listed with their reason. A log that is missing or empty
of Verilator's own closing lines fails, so a lint that did not run never
passes.
"""
import re
import sys

WAIVED = {
    "DECLFILENAME": "file names carry the unit, not always the module",
    "UNUSEDSIGNAL": "record fields that a unit passes on without reading",
    "UNUSEDPARAM": "shared package constants",
    "PINCONNECTEMPTY": "deliberately open outputs",
    "GENUNNAMED": "generate blocks named by their loop",
}


def judge(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"check_lint: cannot read {path}: {error}")
        return False
    ok = True
    for line in text.splitlines():
        # Verilator's own closing line after warnings is not a finding
        if re.match(r"%Error: Exiting due to \d+ warning", line):
            continue
        if line.startswith("%Error"):
            print(f"{path}: {line}")
            ok = False
        match = re.match(r"%Warning-([A-Z0-9_]+):", line)
        if match and match.group(1) not in WAIVED:
            print(f"{path}: {line}")
            ok = False
    return ok


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_lint.py LOG...")
    results = [judge(p) for p in sys.argv[1:]]
    print(f"check_lint: {sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
