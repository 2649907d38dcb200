#!/usr/bin/env python3
# scripts/region_shares.py --def build/edec/place.def

import argparse
import fnmatch
import os
import re
import subprocess
import sys

LANES = 4
WEST_STACK = ("u_desc0", "u_desc1")
EAST_STACK = ("u_sym", "u_hist0", "u_hist1")
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP|fakeram)")

# unit, its cells and its region (a context map counts in its lane's row too)
UNITS = []
for lane in range(LANES):
    UNITS.append((f"u_lane{lane}", f"u_lane{lane}.*", f"lane{lane}"))
    UNITS.append((f"u_lane{lane}.context_map", f"u_lane{lane}.context_map*", f"lane{lane}"))
for lane in range(LANES):
    UNITS.append((f"u_output.u_stream{lane}", f"u_output.u_stream{lane}.*", f"lane{lane}"))
UNITS += [("u_table", "u_table.*", "north"), ("u_packet", "u_packet.*", "north")]

# The rest of the output unit has no region of its own, so only where it
# stands is shown.
FREE_UNIT = ("u_output", "u_output.*", "u_output.u_stream*")

COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)[^;]*;")


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def read_settings(path):
    if not os.path.isfile(path):
        fail(f"no settings file {path}")
    script = (f"source {{{path}}}\n"
              "puts [join [concat $tech_lef $cell_lefs $macro_lefs] { }]\n"
              "puts [list $core_margin $region_margin $north_band_gap]\n")
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or len(lines) != 2:
        fail(f"tclsh could not read {path}: {run.stderr.strip()}")
    lefs = lines[0].split()
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"no LEF file {lef}")
    core_margin, region_margin, band_gap = (float(word) for word in lines[1].split())
    return lefs, {"core_margin": core_margin, "region_margin": region_margin, "north_band_gap": band_gap}


def read_lef_sizes(files):
    sizes = {}
    for path in files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) > 1 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    """Die (x0, y0, x1, y1) and placed components (name, master, x, y, orient) in um."""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    components = re.search(r"^COMPONENTS\b.*?;\s*$(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not components:
        fail(f"{path} lacks its units, die area or components")
    scale = float(units.group(1))
    cells = [(name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient)
             for name, master, x, y, orient in COMPONENT.findall(components.group(1))]
    return [int(value) / scale for value in die.groups()], cells


def derive_regions(die, cells, sizes, settings):
    """Region name -> boxes (x0, y0, x1, y1) in um, from the memories as placed."""
    margin = settings["region_margin"]
    core = [die[0] + settings["core_margin"], die[1] + settings["core_margin"],
            die[2] - settings["core_margin"], die[3] - settings["core_margin"]]
    stacks = {}
    for name, master, x, y, orient in cells:
        match = re.match(r"u_lane(\d)\.(u_[a-z0-9]+)\.", name)
        if match and master.startswith("fakeram") and master in sizes:
            width, height = sizes[master]
            stacks.setdefault(int(match.group(1)), {})[match.group(2)] = (x, y, x + width, y + height)
    counts = {lane: len(memories) for lane, memories in sorted(stacks.items())}
    if counts != {lane: 5 for lane in range(LANES)}:
        fail(f"memories by lane {counts}, expected five in each of lanes 0 to {LANES - 1}")
    band_edge = max(box[3] for memories in stacks.values() for box in memories.values()) + settings["north_band_gap"]

    regions = {}
    for lane in range(LANES):
        west = [stacks[lane][memory] for memory in WEST_STACK]
        east = [stacks[lane][memory] for memory in EAST_STACK]
        channel_west = max(box[2] for box in west) + margin
        channel_east = min(box[0] for box in east) - margin
        regions[f"lane{lane}"] = [
            (channel_west, core[1], channel_east, band_edge),
            (min(box[0] for box in west), max(box[3] for box in west) + margin, channel_west, band_edge),
        ]
    regions["north"] = [(core[0], band_edge, core[2], core[3])]
    return regions


def regions_of(def_file, settings_file="flow/settings.tcl"):
    lefs, settings = read_settings(settings_file)
    sizes = read_lef_sizes(lefs)
    die, cells = read_def(def_file)
    return derive_regions(die, cells, sizes, settings), cells, sizes


def inside(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    regions, cells, sizes = regions_of(args.def_file, args.settings)
    for name, boxes in regions.items():
        print(f"region {name:<6s} " + "  ".join("(%.3f %.3f) (%.3f %.3f)" % box for box in boxes))

    # standard cells by centre
    centres = []
    missing = set()
    for name, master, x, y, orient in cells:
        if LEFT_OUT.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres.append((name, x + width / 2, y + height / 2))
    if missing:
        fail(f"no LEF size for {', '.join(sorted(missing))}")

    print(f"{'unit':<22s} {'region':<7s} {'cells':>6s} {'inside':>6s} {'share':>7s}")
    for unit, pattern, region in UNITS:
        points = [(x, y) for name, x, y in centres if fnmatch.fnmatchcase(name, pattern)]
        if not points:
            fail(f"no cell of {unit} in {args.def_file}")
        count = sum(inside(regions[region], x, y) for x, y in points)
        print(f"{unit:<22s} {region:<7s} {len(points):6d} {count:6d} {100.0 * count / len(points):6.1f} %")

    unit, pattern, exclude = FREE_UNIT
    points = [(x, y) for name, x, y in centres
              if fnmatch.fnmatchcase(name, pattern) and not fnmatch.fnmatchcase(name, exclude)]
    lanes = [box for lane in range(LANES) for box in regions[f"lane{lane}"]]
    shares = [100.0 * sum(inside(boxes, x, y) for x, y in points) / max(len(points), 1)
              for boxes in (regions["north"], lanes)]
    print(f"{unit:<22s} {'none':<7s} {len(points):6d}  north band {shares[0]:.1f} %, lane regions {shares[1]:.1f} %")


if __name__ == "__main__":
    main()
