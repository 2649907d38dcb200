#!/usr/bin/env python3
# scripts/check_eco.py --baseline build/edec/final.def --eco build/edec_eco/final.def [--limit PCT] [--list FILE]

import argparse
import fnmatch
import re
import sys

BANNED = [
    "INVxp33_ASAP7_75t_SL", "INVxp67_ASAP7_75t_SL", "INVx1_ASAP7_75t_SL",
    "BUFx2_ASAP7_75t_SL", "HB1xp67_ASAP7_75t_SL",
    "FAx1_ASAP7_75t_*", "MAJIxp5_ASAP7_75t_*", "MAJx2_ASAP7_75t_*", "MAJx3_ASAP7_75t_*",
]
MACRO_PATTERN = "fakeram*"
# Decoupling cells are fill: the ECO removes and places them again with the rest.
FILL_PATTERNS = ["FILLER*", "DECAP*"]
TAP_PATTERN = "TAPCELL*"
CHANGE_LIMIT_PCT = 8.0

COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)(?:[^;]*?\+\s+(PLACED|FIXED|COVER|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?[^;]*;")


def section(text, name, path):
    match = re.search(rf"^{name}\b.*?;\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"ERROR: {path} has no {name} section")
    return match.group(1)


def normalized(block):
    return [" ".join(statement.split()) for statement in block.split(";") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    components = {}
    for match in COMPONENT.finditer(section(text, "COMPONENTS", path)):
        name, master, status, x, y, orient = match.groups()
        components[name] = (master, status, x, y, orient)
    blockages = re.search(r"^BLOCKAGES\b.*?;\s*$(.*?)^END BLOCKAGES\s*$", text, re.S | re.M)
    return {
        "die": " ".join(die.group(1).split()) if die else None,
        "components": components,
        "pins": normalized(section(text, "PINS", path)),
        "blockages": normalized(blockages.group(1)) if blockages else [],
    }


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--baseline", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--limit", type=float, default=CHANGE_LIMIT_PCT,
                        help="changed standard cells allowed, in percent of the baseline's")
    parser.add_argument("--list", help="file that lists each changed cell with its kind")
    args = parser.parse_args()

    baseline = read_def(args.baseline)
    eco = read_def(args.eco)
    failures = []

    # withdrawn cells
    banned = sorted(name for name, cell in eco["components"].items() if matches(cell[0], BANNED))
    print(f"banned instances: {len(banned)}")
    for name in banned[:20]:
        failures.append(f"banned cell {eco['components'][name][0]} at {name}")

    # SRAMs: same names, places, orientations and status
    def macros(design):
        return {name: cell for name, cell in design["components"].items() if fnmatch.fnmatchcase(cell[0], MACRO_PATTERN)}
    old_macros, new_macros = macros(baseline), macros(eco)
    if not old_macros:
        failures.append(f"no SRAM in {args.baseline}")
    for name in sorted(set(old_macros) | set(new_macros)):
        if old_macros.get(name) != new_macros.get(name):
            failures.append(f"SRAM {name}: {old_macros.get(name)} became {new_macros.get(name)}")
    print(f"SRAMs compared: {len(old_macros)}")

    # pins, outline and keep-out
    if not baseline["pins"]:
        failures.append(f"no pins in {args.baseline}")
    if baseline["pins"] != eco["pins"]:
        changed = len(set(baseline["pins"]) ^ set(eco["pins"]))
        failures.append(f"pins differ ({changed} statements)")
    if baseline["die"] is None or baseline["die"] != eco["die"]:
        failures.append(f"die area {baseline['die']} became {eco['die']}")
    if not baseline["blockages"]:
        failures.append(f"no keep-out in {args.baseline}")
    if baseline["blockages"] != eco["blockages"]:
        failures.append("keep-out blockages differ")
    print(f"pins compared: {len(baseline['pins'])}, blockages compared: {len(baseline['blockages'])}")

    # taps stay as the floorplan left them
    def taps(design):
        return {name: cell for name, cell in design["components"].items() if fnmatch.fnmatchcase(cell[0], TAP_PATTERN)}
    if taps(baseline) != taps(eco):
        failures.append("tap cells differ")

    # changed standard cells, fill, decoupling cells and taps aside
    def cells(design):
        return {name: cell for name, cell in design["components"].items()
                if not matches(cell[0], [MACRO_PATTERN, TAP_PATTERN] + FILL_PATTERNS)}

    def fill(design):
        return sum(1 for cell in design["components"].values() if matches(cell[0], FILL_PATTERNS))
    print(f"fill and decoupling cells left out: {fill(baseline)} in the baseline, {fill(eco)} in the ECO")
    old_cells, new_cells = cells(baseline), cells(eco)
    added = set(new_cells) - set(old_cells)
    removed = set(old_cells) - set(new_cells)
    kept = set(old_cells) & set(new_cells)
    resized = {name for name in kept if old_cells[name][0] != new_cells[name][0]}
    moved = {name for name in kept - resized if old_cells[name][2:] != new_cells[name][2:]}
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / max(len(old_cells), 1)
    print(f"baseline cells {len(old_cells)}: added {len(added)}, removed {len(removed)}, "
          f"resized {len(resized)}, moved {len(moved)}; changed {changed} ({share:.2f} %, limit {args.limit} %)")
    if args.list:
        with open(args.list, "w") as handle:
            for kind, names, design in (("added", added, new_cells), ("removed", removed, old_cells),
                                        ("resized", resized, new_cells), ("moved", moved, new_cells)):
                for name in sorted(names):
                    extra = f" from {old_cells[name][0]}" if kind == "resized" else ""
                    handle.write(f"{kind} {name} {design[name][0]}{extra}\n")
    if not old_cells:
        failures.append(f"no standard cells in {args.baseline}")
    if share > args.limit:
        failures.append(f"changed cells are {share:.2f} % of the baseline")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS: ECO layout against the baseline")


if __name__ == "__main__":
    main()
