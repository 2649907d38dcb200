#!/usr/bin/env python3
# scripts/withdrawn_cells.py --baseline build/edec --eco build/edec_eco [--out FILE]

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_update import THRESHOLDS, banned_cells  # noqa: E402

BASELINE_STAGES = [
    ("synthesis", "synth.v"),
    ("scan", "scan.def"),
    ("place", "place.def"),
    ("clock_tree", "clock_tree.def"),
    ("restitch", "restitch.def"),
    ("repair", "repair.def"),
    ("global_route", "global_route.def"),
    ("route", "route.def"),
    ("final", "final.def"),
]
ECO_STAGES = [("final", "final.def")]

VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def withdrawn_cells():
    cells = []
    for suffix in THRESHOLDS.values():
        cells += banned_cells(suffix)
    return sorted(set(cells))


# The flow keeps every withdrawn cell out through its don't-use list, so a
# cell that the list misses is a gap in the flow, not only in this count.
def check_dont_use(cells, settings):
    with open(settings) as handle:
        text = handle.read()
    match = re.search(r"^set dont_use_cells \{(.*?)\}", text, re.S | re.M)
    if not match:
        fail(f"{settings}: no dont_use_cells list")
    patterns = match.group(1).split()
    missing = [cell for cell in cells if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)]
    if missing:
        fail(f"{settings}: dont_use_cells misses withdrawn cells {' '.join(missing)}")


def def_masters(path):
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                declared = int(match.group(1))
                break
        else:
            fail(f"{path}: no COMPONENTS section")
        statement = ""
        found = 0
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                fail(f"{path}: unparsed component {' '.join(fields)[:80]}")
            masters[fields[2]] = masters.get(fields[2], 0) + 1
            found += 1
        else:
            fail(f"{path}: COMPONENTS section does not end")
    if found != declared:
        fail(f"{path}: {found} components read, {declared} declared")
    return masters


def verilog_masters(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    masters = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in VERILOG_KEYWORDS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement {' '.join(statement.split())[:80]}")
        masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if not masters:
        fail(f"{path}: no instances")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--baseline", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out")
    args = parser.parse_args()

    cells = withdrawn_cells()
    check_dont_use(cells, args.settings)

    files = [("baseline", stage, os.path.join(args.baseline, name)) for stage, name in BASELINE_STAGES]
    files += [("eco", stage, os.path.join(args.eco, name)) for stage, name in ECO_STAGES]
    missing = [path for _, _, path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing stage files: {' '.join(missing)}")

    lines = [f"withdrawn cells: {' '.join(cells)}", ""]
    lines.append(f"{'level':<9} {'stage':<13} {'instances':>9} {'withdrawn':>9}  file")
    total = 0
    for level, stage, path in files:
        masters = verilog_masters(path) if path.endswith(".v") else def_masters(path)
        hits = {cell: masters[cell] for cell in cells if cell in masters}
        count = sum(hits.values())
        total += count
        detail = " ".join(f"{cell}={number}" for cell, number in sorted(hits.items()))
        lines.append(f"{level:<9} {stage:<13} {sum(masters.values()):>9} {count:>9}  {path}{'  ' + detail if detail else ''}")

    report = "\n".join(lines)
    print(report)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report + "\n")
    if total:
        fail(f"{total} withdrawn instances in the stage files")
    print("no withdrawn cell in any stage")


if __name__ == "__main__":
    main()
