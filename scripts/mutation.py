#!/usr/bin/env python3
# ============================================================================
# mutation.py : planted faults that the checks must catch
# ============================================================================
"""Draw planted faults into a table and check that each one is caught.

`draw` picks a line of a target file at random (seeded) and a fault for it
from the fixed operator list, and appends the row to the table. Rows are
never removed by this script. `run` applies each row to a copy of the tree,
runs the check that covers the file, and fails unless every check fails on
its mutant. A row marked equivalent is listed and skipped. Every other row
must be planted: a row marked line-gone, a row whose line no longer matches
and a row whose mutant does not build fail the run, so that a row left stale
by a design change is re-targeted rather than skipped.
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutation", "table.csv")
FIELDS = ["id", "file", "line", "operator", "original", "mutant", "check", "status"]

# operator: (pattern, replacement function)
OPERATORS = {
    "relational": (r"(<=|>=|==|!=|(?<![<>=!])<(?![<=])|(?<![-=>])>(?![>=]))",
                   {"<=": "<", ">=": ">", "==": "!=", "!=": "==", "<": "<=", ">": ">="}),
    "logical": (r"(&&|\|\|)", {"&&": "||", "||": "&&"}),
    "constant": (r"(?<![\w'.])(\d+)(?![\w'.])", None),
    "negation": (r"(!)(?!=)", {"!": ""}),
    "io_type": (r"(LVCMOS25|LVCMOS33)", {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}),
    "frequency": (r"(\d+)(?= MHZ)", None),
}


# a nonblocking assignment, whose <= is not a comparison
ASSIGNMENT = re.compile(r"(?:^|\)|\belse|\bbegin|;|:)\s*\{?[\w.,\s]+(?:\[[^\]]*\])*\}?\s*$")


def mutate(text, operator):
    pattern, table = OPERATORS[operator]
    match = None
    for candidate in re.finditer(pattern, text):
        if operator == "relational" and candidate.group(1) == "<=" \
                and ASSIGNMENT.search(text[:candidate.start(1)]):
            continue
        match = candidate
        break
    if not match:
        return None
    token = match.group(1)
    if table is None:
        value = int(token)
        new = str(value // 2) if operator == "frequency" else str(value + 1)
    else:
        new = table[token]
    return text[:match.start(1)] + new + text[match.end(1):]


def check_for(path):
    """The command that covers a file, run from the root of a tree."""
    if path.startswith("constraints/"):
        return "python3 scripts/check_pins.py"
    if path.startswith("model/"):
        return "make -s model-test BUILD=build-mutant"
    if path.startswith("rtl/"):
        units = []
        for unit in sorted(os.listdir(os.path.join(ROOT, "tb", "unit"))):
            files = os.path.join(ROOT, "tb", "unit", unit, "files.f")
            if os.path.exists(files) and path in open(files).read():
                units.append(unit)
        if units:
            return " && ".join(f"scripts/run_unit.sh {u} verilator fpga build-mutant/{u}"
                               for u in units)
        return "scripts/run_top.sh --build build-mutant/top --side fpga --simulator verilator --case smoke"
    raise SystemExit(f"mutation: no check covers {path}")


def read_table(path=TABLE):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return [row for row in csv.DictReader(handle)]


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    lines = open(os.path.join(ROOT, args.file)).read().splitlines()
    operators = args.operators.split(",")
    candidates = []
    for number, line in enumerate(lines, 1):
        code = line.split("//")[0].split("#")[0] if not args.file.endswith(".lpf") else line
        if args.file.endswith(".lpf") and line.lstrip().startswith("#"):
            continue
        if not code.strip() or "localparam" in code or "parameter" in code:
            continue
        for operator in operators:
            mutant = mutate(code, operator)
            if mutant is not None and mutant != code:
                candidates.append((number, operator, code, mutant))
    if not candidates:
        sys.exit(f"mutation: nothing to mutate in {args.file}")
    number, operator, code, mutant = rng.choice(candidates)
    row = {"id": str(len(rows) + 1), "file": args.file, "line": str(number),
           "operator": operator, "original": code.strip(), "mutant": mutant.strip(),
           "check": check_for(args.file), "status": "drawn"}
    rows.append(row)
    write_table(rows)
    print(f"mutation: drew row {row['id']}: {args.file}:{number} {operator}: {code.strip()!r} -> {mutant.strip()!r}")


def copy_tree(target):
    if os.path.exists(target):
        shutil.rmtree(target)
    ignore = shutil.ignore_patterns(".git", "build", "build-mutant")
    shutil.copytree(ROOT, target, ignore=ignore, symlinks=True)


def verdict(output, returncode):
    """caught, survived or broken, from a check's output and status."""
    if returncode == 0:
        return "survived"
    # a test must have run and reported a failure; a crash, a missing file
    # or a build error of the mutant is not a catch
    summaries = re.findall(r"(\d+) passed, (\d+) failed", output)
    if any(int(failed) > 0 for _, failed in summaries) or re.search(r"^\s*MISS ", output, re.M):
        return "caught"
    return "broken"


def baseline(check, build):
    """Run a check on the unchanged tree; it must pass there."""
    tree = os.path.join(os.path.abspath(build), "baseline")
    if not os.path.exists(tree):
        copy_tree(tree)
    result = subprocess.run(check, shell=True, cwd=tree, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=1800)
    return result.returncode == 0, result.stdout


def run(args):
    rows = read_table(args.table)
    if len(rows) < 3:
        print(f"mutation: only {len(rows)} rows in the table, at least 3 are required")
        sys.exit(1)
    caught = missed = broken = 0
    checked = {}

    # The unchanged tree is copied afresh on each run, because a copy left by
    # an earlier run would judge the checks against old sources.
    shutil.rmtree(os.path.join(os.path.abspath(args.build), "baseline"), ignore_errors=True)

    for row in rows:
        if row["status"] == "equivalent":
            print(f"row {row['id']}: listed as equivalent, not run")
            continue
        if row["status"] == "line-gone":
            print(f"row {row['id']}: marked line-gone, {row['file']}:{row['line']} is not planted; "
                  f"re-target the row to where its logic is now")
            broken += 1
            continue
        if row["status"] != "drawn":
            print(f"row {row['id']}: unknown status {row['status']!r}")
            broken += 1
            continue

        index = int(row["line"]) - 1
        source = os.path.join(ROOT, row["file"])
        lines = open(source).read().split("\n") if os.path.exists(source) else []
        if index >= len(lines) or row["original"] not in lines[index]:
            print(f"row {row['id']}: line gone from {row['file']}:{row['line']}, row cannot run")
            broken += 1
            continue

        tree = os.path.join(os.path.abspath(args.build), f"row{row['id']}")
        copy_tree(tree)
        path = os.path.join(tree, row["file"])
        lines = open(path).read().split("\n")
        if row["check"] not in checked:
            checked[row["check"]], output = baseline(row["check"], args.build)
            if not checked[row["check"]]:
                print(f"row {row['id']}: the check fails on the unchanged tree, row cannot run")
                for line in output.strip().splitlines()[-3:]:
                    print(f"    {line}")
        if not checked[row["check"]]:
            broken += 1
            continue
        lines[index] = lines[index].replace(row["original"], row["mutant"], 1)
        open(path, "w").write("\n".join(lines))
        start = time.time()
        result = subprocess.run(row["check"], shell=True, cwd=tree,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=1800)
        seconds = time.time() - start
        tail = result.stdout.strip().splitlines()[-3:]
        outcome = verdict(result.stdout, result.returncode)
        where = f"({row['file']}:{row['line']} {row['operator']})"
        if outcome == "caught":
            caught += 1
            print(f"row {row['id']}: caught in {seconds:.0f} s {where}")
        elif outcome == "survived":
            missed += 1
            print(f"row {row['id']}: NOT caught {where}")
        else:
            broken += 1
            print(f"row {row['id']}: check did not run to a verdict on the mutant {where}")
        for line in tail:
            print(f"    {line}")
    print(f"mutation: {caught} passed, {missed + broken} failed")
    sys.exit(0 if missed == 0 and broken == 0 else 1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command")
    d = sub.add_parser("draw")
    d.add_argument("--file", required=True)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--operators", default="relational,logical,constant,negation")
    r = sub.add_parser("run")
    r.add_argument("--build", default="build/mutation")
    r.add_argument("--table", default=TABLE)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    elif args.command == "run":
        run(args)
    else:
        parser.print_help()
        sys.exit(2)


if __name__ == "__main__":
    main()
