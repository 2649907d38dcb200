#!/usr/bin/env python3
# scripts/handoff_tables.py --reports DIR --levels NAME... --out doc/integration_budgets.rst

import argparse
import os
import re
import sys
import textwrap

# what the chip knows each handed database as
LEVELS = {
    "edec_eco2": "the 900 MHz grade",
    "edec_metal": "the 1 GHz grade with the error mask fix",
    "edec_rev_b": "revision B of the 1 GHz grade",
    "edec_rev_c": "revision C of the 1 GHz grade",
    "edec_rev_c_900": "revision C's database at the 900 MHz grade",
}

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
CLOCKS = ["core_clk", "fab_clk"]
NUMBER = r"(-?[0-9]+\.[0-9]+)"

BUDGET_KEYS = {
    "instances": int, "units": str, "clock_to_output": float, "out_slack": float, "read_budget": float,
    "setup": float, "in_slack": float, "setup_budget": float, "scaled_clock_to_output": float,
    "scaled_out_slack": float, "scaled_setup": float, "scaled_in_slack": float,
    "derated_clock_to_output": float, "derated_out_slack": float, "derated_setup": float,
    "derated_in_slack": float,
}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


def read_clock_report(path):
    corners = {}
    corner = None
    patterns = {
        "insertion": re.compile(rf"^\s+(\w+) insertion delay\s+{NUMBER} ps mean, {NUMBER} to {NUMBER} ps$"),
        "skew": re.compile(rf"^\s+(\w+) skew\s+{NUMBER} ps$"),
        "memories": re.compile(rf"^\s+(\w+) memories\s+(\d+), {NUMBER} to {NUMBER} ps$"),
    }
    for line in read_lines(path):
        match = re.match(r"^Clock trees at (\w+), ", line)
        if match:
            corner = match.group(1)
            corners[corner] = {"clocks": {}, "verdict": None}
            continue
        match = re.match(r"^CLOCK REPORT (PASSED|FAILED) at (\w+)", line)
        if match:
            if match.group(2) != corner:
                fail(f"{path}: the verdict for {match.group(2)} closes the section of {corner}")
            corners[corner]["verdict"] = match.group(1)
            corner = None
            continue
        if corner is None:
            continue
        for name, pattern in patterns.items():
            match = pattern.match(line)
            if match and match.group(1) in CLOCKS:
                clock = corners[corner]["clocks"].setdefault(match.group(1), {})
                clock[name] = match.groups()[1:]

    for corner, _ in CORNERS:
        if corner not in corners:
            fail(f"{path} has no report at {corner}")
        report = corners[corner]
        if report["verdict"] != "PASSED":
            fail(f"{path}: the clock report at {corner} did not pass")
        for clock in CLOCKS:
            figures = report["clocks"].get(clock, {})
            for name in ("insertion", "skew"):
                if name not in figures:
                    fail(f"{path}: no {clock} {name} line at {corner}")
        if "memories" not in report["clocks"]["core_clk"]:
            fail(f"{path}: no core_clk memories line at {corner}")
    return corners


def read_budget(path):
    budget = {"kinds": {}}
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("period", "block_slack") and len(words) == 2:
            budget[words[0]] = float(words[1])
        elif words[0] == "ratio" and len(words) == 8:
            budget["ratio"] = float(words[1])
            budget["ratio_slow"] = float(words[3])
            budget["ratio_typical"] = float(words[5])
            budget["ratio_paths"] = int(words[7])
        elif words[0] == "derate" and len(words) == 2:
            budget["derate"] = float(words[1])
        elif words[0] == "kind" and len(words) % 2 == 0:
            fields = dict(zip(words[2::2], words[3::2]))
            if set(fields) != set(BUDGET_KEYS):
                fail(f"{path}: the line of {words[1]} has {sorted(fields)}")
            budget["kinds"][words[1]] = {key: BUDGET_KEYS[key](value) for key, value in fields.items()}
        else:
            fail(f"{path}: cannot read the line '{line}'")
    for key in ("period", "block_slack", "ratio", "derate"):
        if key not in budget:
            fail(f"{path} has no {key} line")
    if len(budget["kinds"]) < 2:
        fail(f"{path} has {len(budget['kinds'])} memory kinds, not two")
    return budget


def table(title, header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    lines = [f".. table:: {title}", "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return lines


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def ps(value):
    return f"{value:,.1f}"


def signed(value):
    return f"{value:+,.1f}"


def clock_table(level, corners):
    rows = []
    for corner, label in CORNERS:
        for clock in CLOCKS:
            figures = corners[corner]["clocks"][clock]
            mean, earliest, latest = (float(value) for value in figures["insertion"])
            memories = "none"
            if "memories" in figures:
                count, first, last = figures["memories"]
                memories = f"{ps(float(first))} to {ps(float(last))} ({count})"
            rows.append([label, clock, ps(earliest), ps(mean), ps(latest), ps(float(figures["skew"][0])), memories])
    header = ["Corner", "Clock", "Min", "Mean", "Max", "Skew", "Memories"]
    return table(f"Clock insertion delay of ``{level}`` (ps)", header, rows)


def budget_table(level, budget):
    kinds = sorted(budget["kinds"])
    figures = [
        ("memories", lambda kind: budget["kinds"][kind]["units"].replace(",", ", ")),
        ("instances", lambda kind: str(budget["kinds"][kind]["instances"])),
        ("clock-to-output as timed", lambda kind: ps(budget["kinds"][kind]["clock_to_output"])),
        ("worst slack from read data", lambda kind: signed(budget["kinds"][kind]["out_slack"])),
        ("clock-to-output still met", lambda kind: ps(budget["kinds"][kind]["read_budget"])),
        ("setup as timed", lambda kind: ps(budget["kinds"][kind]["setup"])),
        ("worst slack into inputs", lambda kind: signed(budget["kinds"][kind]["in_slack"])),
        ("setup still met", lambda kind: ps(budget["kinds"][kind]["setup_budget"])),
        (f"clock-to-output at {budget['ratio']:.3f}", lambda kind: ps(budget["kinds"][kind]["scaled_clock_to_output"])),
        (f"setup at {budget['ratio']:.3f}", lambda kind: ps(budget["kinds"][kind]["scaled_setup"])),
        (f"worst slack from read data at {budget['ratio']:.3f}",
         lambda kind: signed(budget["kinds"][kind]["scaled_out_slack"])),
        (f"worst slack into inputs at {budget['ratio']:.3f}",
         lambda kind: signed(budget["kinds"][kind]["scaled_in_slack"])),
        (f"clock-to-output at {budget['derate']:.1f}", lambda kind: ps(budget["kinds"][kind]["derated_clock_to_output"])),
        (f"setup at {budget['derate']:.1f}", lambda kind: ps(budget["kinds"][kind]["derated_setup"])),
        (f"worst slack from read data at {budget['derate']:.1f}",
         lambda kind: signed(budget["kinds"][kind]["derated_out_slack"])),
        (f"worst slack into inputs at {budget['derate']:.1f}",
         lambda kind: signed(budget["kinds"][kind]["derated_in_slack"])),
    ]
    rows = [[name] + [value(kind) for kind in kinds] for name, value in figures]
    header = ["SS figure (ps)"] + [f"``{kind}``" for kind in kinds]
    return table(f"Memory budget of ``{level}`` at SS, estimates", header, rows)


def level_section(level, corners, budget):
    title = f"``{level}``, {LEVELS[level]}"
    lines = [title, "-" * len(title), ""]
    lines += paragraph(
        f"``core_clk`` runs at {ps(budget['period'])} ps. The worst setup slack of the whole block at SS "
        f"on the sign-off extraction is {signed(budget['block_slack'])} ps.")
    lines += clock_table(level, corners)
    lines += paragraph(
        f"The standard cells on the {budget['ratio_paths']} worst memory paths take "
        f"{ps(budget['ratio_slow'])} ps at SS and {ps(budget['ratio_typical'])} ps at TT, "
        f"a ratio of {budget['ratio']:.3f}, which the four rows after the budget give the memories.")
    lines += budget_table(level, budget)
    return lines


PREAMBLE = """\
Clock and memory tables of the handed databases
===============================================

Each handed database has its own clock trees and memory paths, so the
figures below are given per database. Chips take ``edec_rev_c`` at either
grade, and the others were handed with earlier releases. The
clock table comes from the clock report at each corner with the database's
view SPEF (insertion delay at the registers, clock gates and memories left
out, and the range over the memories' clock pins). The skew is the spread
over the registers.

The memory budget is timed at SS on the sign-off run's extraction. The SRAMs
have a typical view only (0.7 V, 25 C, a flat clock-to-output of 218 ps and
flat setup and hold of 50 ps), and the constraints of the levels up to
revision B derate their delay by 10%.
For each memory kind the table gives the clock-to-output on its read data
that the database still meets, which is the clock-to-output as timed plus
the worst setup slack of the paths that start at that kind, and the setup
time on its inputs that it still meets, which is the setup as timed plus the
worst slack of the paths that end there. The last rows time every memory
path again with the memories' delay and checks scaled by the SS-to-TT ratio
of the standard cells on the worst memory paths, in place of the 10%
derate, as a guess at a real SS view. The last four rows time them at
revision C's derate, with the memories' clock-to-output and setup 1.6 times
the typical view. The constraints of ``edec_rev_c`` and ``edec_rev_c_900``
set that derate, so their figures as timed are already at 1.6.
``edec_rev_c_900`` is the same database and clock trees as ``edec_rev_c``,
timed with ``core_clk`` at 1111 ps. The memory figures are therefore
estimates.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sections = []
    for level in args.levels:
        if level not in LEVELS:
            fail(f"{level} is not a handed database: {', '.join(LEVELS)}")
        folder = os.path.join(args.reports, level)
        corners = read_clock_report(os.path.join(folder, "clock_report.log"))
        budget = read_budget(os.path.join(folder, "memory_budget.txt"))
        sections += level_section(level, corners, budget)

    levels = " ".join(args.levels)
    lines = [f".. Generated by make integration-budgets (scripts/handoff_tables.py) for {levels}; do not edit.", ""]
    lines += PREAMBLE.splitlines() + [""] + sections
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"wrote {args.out} for {levels}")


if __name__ == "__main__":
    main()
