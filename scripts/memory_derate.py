#!/usr/bin/env python3
"""SS-to-TT ratio of the kit's flops' clock-to-output, for the memory derate.

The SRAMs have a typical view only, so revision C times them at SS with
their clock-to-output and setup check derated by a factor. This script reads
the kit's Liberty at SS and TT and prints, for the flop DFFHQNx1 of each
threshold named, the ratio of its clock-to-output (CLK to QN, rise and
fall) at SS to that at TT: at the middle of the table and its range over the
whole table. The plan, section "Memory derate of revision C", quotes its
output. It stops on a Liberty file, cell, pin or table that it can't find.

  python3 scripts/memory_derate.py [--dir LIBERTY_DIR] [--cell DFFHQNx1]
"""

import argparse
import gzip
import os
import re
import sys


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    """The text between the brace after start and its match."""
    open_at = text.find("{", start)
    if open_at < 0:
        fail("a group has no body")
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    fail("a group is not closed")


def group(text, kind, name):
    match = re.search(r"\b%s\s*\(\s*\"?%s\"?\s*\)" % (kind, re.escape(name)), text)
    if not match:
        return None
    return block(text, match.end())


def table(text, kind):
    match = re.search(r"\b%s\s*\([^)]*\)" % kind, text)
    if not match:
        fail(f"no {kind} table")
    body = block(text, match.end())
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not values:
        fail(f"{kind} has no values")
    rows = re.findall(r"\"([^\"]*)\"", values.group(1))
    return [[float(value) for value in row.split(",")] for row in rows]


def clock_to_output(path, cell, pin, clock):
    text = read_text(path)
    cell_text = group(text, "cell", cell)
    if cell_text is None:
        fail(f"{cell} is not in {path}")
    pin_text = group(cell_text, "pin", pin)
    if pin_text is None:
        fail(f"{cell} has no pin {pin} in {path}")
    for match in re.finditer(r"\btiming\s*\(\s*\)", pin_text):
        timing = block(pin_text, match.end())
        if re.search(r"related_pin\s*:\s*\"?%s\"?\s*;" % clock, timing) and \
                re.search(r"timing_type\s*:\s*\"?rising_edge\"?\s*;", timing):
            return {edge: table(timing, edge) for edge in ("cell_rise", "cell_fall")}
    fail(f"{cell}/{pin} has no rising-edge arc from {clock} in {path}")


def ratios(slow, typical):
    middle = []
    every = []
    for edge in ("cell_rise", "cell_fall"):
        slow_rows, typical_rows = slow[edge], typical[edge]
        if len(slow_rows) != len(typical_rows) or any(len(a) != len(b) for a, b in zip(slow_rows, typical_rows)):
            fail(f"the {edge} tables differ in size between SS and TT")
        for i, (slow_row, typical_row) in enumerate(zip(slow_rows, typical_rows)):
            for j, (s, t) in enumerate(zip(slow_row, typical_row)):
                if t <= 0.0:
                    fail(f"a {edge} entry at TT is not positive")
                every.append(s / t)
        mid_i, mid_j = len(slow_rows) // 2, len(slow_rows[0]) // 2
        middle.append(slow_rows[mid_i][mid_j] / typical_rows[mid_i][mid_j])
        if len(slow_rows) % 2 == 0 or len(slow_rows[0]) % 2 == 0:
            # tables of even size have two middle entries on that side
            mid_i2 = mid_i - 1 if len(slow_rows) % 2 == 0 else mid_i
            mid_j2 = mid_j - 1 if len(slow_rows[0]) % 2 == 0 else mid_j
            middle.append(slow_rows[mid_i2][mid_j2] / typical_rows[mid_i2][mid_j2])
    return min(middle), max(middle), min(every), max(every)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    default_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    parser.add_argument("--dir", default=default_dir)
    parser.add_argument("--cell", default="DFFHQNx1")
    parser.add_argument("--thresholds", nargs="+", default=["SRAM", "RVT", "LVT", "SLVT"])
    args = parser.parse_args()

    suffix = {"SRAM": "SRAM", "RVT": "R", "LVT": "L", "SLVT": "SL"}
    print(f"{'threshold':10} {'cell':24} {'middle':>13} {'whole table':>13}")
    for vt in args.thresholds:
        cell = f"{args.cell}_ASAP7_75t_{suffix[vt]}"
        figures = {}
        for corner in ("SS", "TT"):
            path = os.path.join(args.dir, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
            figures[corner] = clock_to_output(path, cell, "QN", "CLK")
        low_mid, high_mid, low, high = ratios(figures["SS"], figures["TT"])
        print(f"{vt:10} {cell:24} {low_mid:6.3f}-{high_mid:<6.3f} {low:6.3f}-{high:<6.3f}")


if __name__ == "__main__":
    main()
