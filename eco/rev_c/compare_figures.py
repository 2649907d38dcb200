#!/usr/bin/env python3
"""Compares the FIGURE lines of two levels' runs (runs.txt of eco/rev_c/run_bench.sh)."""

import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("first", help="runs.txt of the first level")
parser.add_argument("second", help="runs.txt of the second level")
parser.add_argument("--names", nargs=2, default=["first", "second"], metavar="NAME")
parser.add_argument("--moved", action="append", default=[], metavar="RUN",
                    help="a run whose figures may differ, printed as moved")
arguments = parser.parse_args()


def figures(path):
    runs = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or not fields[3].startswith("seconds="):
                sys.exit(f"FIGURES DIFFER: unparsed line in {path}: {line.strip()}")
            pairs = fields[4:]
            if len(pairs) % 2:
                sys.exit(f"FIGURES DIFFER: odd FIGURE fields in {path}: {line.strip()}")
            runs[fields[0]] = dict(zip(pairs[::2], pairs[1::2]))
    if not runs:
        sys.exit(f"FIGURES DIFFER: no runs in {path}")
    return runs


first = figures(arguments.first)
second = figures(arguments.second)
if sorted(first) != sorted(second):
    sys.exit(f"FIGURES DIFFER: runs {sorted(first)} against {sorted(second)}")
for run in arguments.moved:
    if run not in first:
        sys.exit(f"FIGURES DIFFER: no run {run} to move")

rows = []
same = True
count = 0
for run in first:
    for key in sorted(set(first[run]) | set(second[run])):
        left = first[run].get(key, "missing")
        right = second[run].get(key, "missing")
        if left == right:
            verdict = "same"
        elif run in arguments.moved and "missing" not in (left, right):
            verdict = "moved"
        else:
            verdict = "DIFFERENT"
            same = False
        rows.append((run, key, left, right, verdict))
        count += 1

widths = [max(len(str(row[index])) for row in rows + [("run", "figure", *arguments.names, "")])
          for index in range(5)]
header = ("run", "figure", *arguments.names, "")
for row in [header] + rows:
    print("  ".join(str(field).ljust(width) for field, width in zip(row, widths)).rstrip())
if count == 0:
    sys.exit("FIGURES DIFFER: no FIGURE line in any run")
if not same:
    sys.exit("FIGURES DIFFER")
print(f"FIGURES SAME: {count} figures of {len(first)} runs")
