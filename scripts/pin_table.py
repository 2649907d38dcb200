#!/usr/bin/env python3
# scripts/pin_table.py --def build/edec/final.def --chains CHAIN_LIST --clock-report LOG --out doc/integration_pins.rst

import argparse
import fnmatch
import json
import os
import re
import sys

EDGE_PORTS = {
    "south": ["tok*"],
    "north": ["bs_*", "fab_*"],
    "west": ["core_*", "scan_en", "scan_in"],
    "east": ["scan_out"],
}
EDGES = ["south", "north", "west", "east"]
ALONG = {"south": "west", "north": "west", "west": "south", "east": "south"}
CORNERS = ["slow", "typical", "fast"]
CLOCKS = ["core_clk", "fab_clk"]
FAB_CHAIN = 15
LANES = 4

# point transforms of the DEF orientations
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x), "FW": lambda x, y: (y, x),
}

NUMBER = r"(-?\d+)"
POINT = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"
PIN_START = re.compile(r"^-\s+(\S+)((?:\s+\+\s+\w+(?:\s+[^\s+;]+)?)*)\s*(;)?$")
PIN_ATTRIBUTES = re.compile(r"^((?:\+\s+(?:NET|DIRECTION|USE)\s+\S+|\+\s+SPECIAL)(?:\s+|$))+(;)?$")
PIN_PORT = re.compile(r"^\+\s+PORT$")
PIN_LAYER = re.compile(
    rf"^\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?\s+{POINT}\s+{POINT}\s*(;)?$")
PIN_PLACE = re.compile(rf"^\+\s+(PLACED|FIXED|COVER)\s+{POINT}\s+(N|S|E|W|FN|FS|FE|FW)\s*(;)?$")
BLOCKAGE = re.compile(
    rf"^-\s+(LAYER\s+(\S+)|PLACEMENT)((?:\s+\+\s+\w+(?:\s+\S+)?)*?)((?:\s+RECT\s+{POINT}\s+{POINT})+)\s*;$")
ROUTE = re.compile(r"^(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\+\s*SHIELD\s+\S+|NEW)\s+(\S+)\s+(.*)$")
ROUTE_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE_RECT = re.compile(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)")
ROUTE_VIA = re.compile(r"\)\s*([A-Za-z_][\w.\-]*)(?:\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+\d+\s+\d+)?\s*;?\s*$")


def fail(message):
    print(f"PIN TABLE FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


# port list of the top module

def port_bits(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    top = design["top"]
    header = None
    for file_name in design["files"]:
        text = re.sub(r"//[^\n]*", "", open(file_name).read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
        if match:
            header = match.group(1)
            break
    if header is None:
        fail(f"no module {top} in the files of {design_path}")

    bits = []
    direction = None
    width = None
    declaration = re.compile(
        r"^(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(?:signed\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)$")
    for item in (" ".join(part.split()) for part in header.split(",")):
        match = declaration.match(item)
        if match:
            direction = match.group(1)
            width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
            name = match.group(4)
        elif direction and re.fullmatch(r"\w+", item):
            name = item
        else:
            fail(f"cannot read the port declaration '{item}' of module {top}")
        if width is None:
            bits.append(name)
        else:
            high, low = width
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
    return bits


def port_edge(bit):
    base = bit.split("[")[0]
    for edge in EDGES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in EDGE_PORTS[edge]):
            return edge
    fail(f"port {bit} has no edge in the pin plan")


# DEF header, pins, tracks and blockages

def read_def(path):
    lines = read_lines(path, "DEF")
    layout = {"units": None, "die": None, "tracks": {}, "pins": {}, "blockages": [], "lines": lines}
    pins_at = blockages_at = None
    for number, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            layout["units"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            corners = re.findall(POINT, line)
            if len(corners) != 2:
                fail(f"{path}:{number + 1}: the die is not a rectangle: {line.strip()}")
            (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in corners]
            layout["die"] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        elif line.startswith("TRACKS"):
            match = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", line)
            if match:
                axis, start, count, step, layer = match.groups()
                layout["tracks"].setdefault((layer, axis), (int(start), int(step), int(count)))
        elif line.startswith("PINS"):
            pins_at = number
        elif line.startswith("BLOCKAGES"):
            blockages_at = number
        elif line.startswith("COMPONENTS") or line.startswith("NETS"):
            if pins_at is not None and blockages_at is not None:
                break
    if layout["units"] is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if layout["die"] is None:
        fail(f"{path} has no DIEAREA")
    if pins_at is None:
        fail(f"{path} has no PINS section")
    layout["pins"] = read_pins(path, lines, pins_at)
    if blockages_at is None:
        fail(f"{path} has no BLOCKAGES section, so it has no keep-out")
    layout["blockages"] = read_blockages(path, lines, blockages_at)
    return layout


def read_pins(path, lines, start):
    match = re.match(r"^PINS\s+(\d+)\s*;$", lines[start].strip())
    if not match:
        fail(f"{path}:{start + 1}: cannot read '{lines[start].strip()}'")
    declared = int(match.group(1))
    pins = {}
    pin = None
    number = start + 1
    while True:
        if number >= len(lines):
            fail(f"{path}: PINS has no END PINS")
        line = lines[number].strip()
        where = f"{path}:{number + 1}"
        number += 1
        if line == "END PINS":
            break
        ended = False
        if pin is None:
            match = PIN_START.match(line)
            if not match:
                fail(f"{where}: cannot read '{line}' inside PINS")
            name = match.group(1)
            pin = {"name": name, "use": "SIGNAL", "ports": [], "where": where}
            read_attributes(pin, match.group(2), where, line)
            ended = bool(match.group(3))
        elif match := PIN_ATTRIBUTES.match(line):
            read_attributes(pin, line.rstrip(";"), where, line)
            ended = bool(match.group(2))
        elif PIN_PORT.match(line):
            pin["ports"].append({"shapes": [], "place": None})
        elif match := PIN_LAYER.match(line):
            if not pin["ports"] or pin["ports"][-1]["place"] is not None:
                pin["ports"].append({"shapes": [], "place": None})
            layer, x0, y0, x1, y1, end = match.groups()
            pin["ports"][-1]["shapes"].append((layer, int(x0), int(y0), int(x1), int(y1)))
            ended = bool(end)
        elif match := PIN_PLACE.match(line):
            if not pin["ports"] or not pin["ports"][-1]["shapes"]:
                fail(f"{where}: pin {pin['name']} is placed before it has a shape")
            _, x, y, orient, end = match.groups()
            pin["ports"][-1]["place"] = (int(x), int(y), orient)
            ended = bool(end)
        elif line == ";":
            ended = True
        else:
            fail(f"{where}: cannot read '{line}' inside PINS")
        if ended:
            if pin["name"] in pins:
                fail(f"{pin['where']}: pin {pin['name']} appears twice")
            pins[pin["name"]] = pin
            pin = None
    if pin is not None:
        fail(f"{pin['where']}: pin {pin['name']} has no closing ';'")
    if len(pins) != declared:
        fail(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    return pins


def read_attributes(pin, text, where, line):
    tokens = text.split()
    index = 0
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            fail(f"{where}: cannot read '{line}' inside PINS")
        key = tokens[index + 1]
        if key == "SPECIAL":
            index += 2
            continue
        if key not in ("NET", "DIRECTION", "USE") or index + 2 >= len(tokens):
            fail(f"{where}: cannot read '{line}' inside PINS")
        pin[key.lower()] = tokens[index + 2]
        index += 3


def pin_box(pin):
    box = None
    for port in pin["ports"]:
        if port["place"] is None:
            fail(f"{pin['where']}: pin {pin['name']} is not placed")
        x, y, orient = port["place"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            corners = [ORIENT[orient](x0, y0), ORIENT[orient](x1, y1)]
            shape = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                     x + max(c[0] for c in corners), y + max(c[1] for c in corners))
            box = shape if box is None else (min(box[0], shape[0]), min(box[1], shape[1]),
                                             max(box[2], shape[2]), max(box[3], shape[3]))
    if box is None:
        fail(f"{pin['where']}: pin {pin['name']} has no shape")
    return box


def pin_layers(pin):
    return sorted({shape[0] for port in pin["ports"] for shape in port["shapes"]})


def read_blockages(path, lines, start):
    blockages = []
    number = start + 1
    while True:
        if number >= len(lines):
            fail(f"{path}: BLOCKAGES has no END BLOCKAGES")
        line = lines[number].strip()
        number += 1
        if line == "END BLOCKAGES":
            break
        match = BLOCKAGE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line}' inside BLOCKAGES")
        layer = match.group(2) or "placement"
        for x0, y0, x1, y1 in re.findall(rf"RECT\s+{POINT}\s+{POINT}", match.group(4)):
            blockages.append((layer, (int(x0), int(y0), int(x1), int(y1))))
    return blockages


# wires and vias of the block inside the keep-out

def keepout_contents(path, lines, keepout):
    kx0, ky0, kx1, ky1 = keepout
    wire = {}
    vias = {}
    section = None
    for number, line in enumerate(lines):
        if line.startswith("SPECIALNETS"):
            section = "supply"
            continue
        if line.startswith("NETS"):
            section = "signal"
            continue
        if line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        match = ROUTE.match(line.strip())
        if not match:
            continue
        layer, rest = match.groups()
        points = []
        for x, y in ROUTE_POINT.findall(ROUTE_RECT.sub("", rest)):
            last = points[-1] if points else None
            if (x == "*" or y == "*") and last is None:
                fail(f"{path}:{number + 1}: a route starts with '*': {line.strip()}")
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if not points:
            fail(f"{path}:{number + 1}: cannot read the route '{line.strip()}'")
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1 and ky0 < y0 < ky1:
                length = min(max(x0, x1), kx1) - max(min(x0, x1), kx0)
            elif x0 == x1 and kx0 < x0 < kx1:
                length = min(max(y0, y1), ky1) - max(min(y0, y1), ky0)
            else:
                length = 0
            if length > 0:
                key = (layer, section)
                wire[key] = wire.get(key, 0) + length
        via = ROUTE_VIA.search(rest)
        x, y = points[-1]
        if via and via.group(1) != "RECT" and kx0 < x < kx1 and ky0 < y < ky1:
            key = (via.group(1), section)
            vias[key] = vias.get(key, 0) + 1
    return wire, vias


# scan chains and clock report

def read_chains(path, expected):
    chains = {}
    for number, line in enumerate(read_lines(path, "chain list")):
        fields = line.split()
        if not fields:
            continue
        if not fields[0].isdigit() or len(fields) < 2:
            fail(f"{path}:{number + 1}: cannot read the chain line '{line[:60]}'")
        chain = int(fields[0])
        if chain in chains:
            fail(f"{path}:{number + 1}: chain {chain} is listed twice")
        chains[chain] = len(fields) - 1
    if sorted(chains) != list(range(expected)):
        fail(f"{path} lists chains {sorted(chains)}, the port list has {expected} scan inputs")
    return chains


def read_clock_report(path):
    lines = read_lines(path, "clock report")
    figures = {}
    corner = None
    patterns = {
        "sinks": re.compile(r"^\s+(\w+) sinks\s+(\d+) registers$"),
        "insertion": re.compile(r"^\s+(\w+) insertion delay\s+([\d.]+) ps mean, ([\d.]+) to ([\d.]+) ps$"),
        "skew": re.compile(r"^\s+(\w+) skew\s+([\d.]+) ps$"),
        "ports": re.compile(
            r"^(PASS|FAIL) (\w+) port registers\s+(\d+) registers, farthest ([\d.]+) ps from the mean at \S+ "
            r"\(at most ([\d.]+)\)$"),
    }
    for number, line in enumerate(lines):
        if match := re.match(r"^Clock trees at (\w+), ", line):
            corner = match.group(1)
            figures[corner] = {"passed": False}
            continue
        if match := re.match(r"^CLOCK REPORT (PASSED|FAILED) at (\w+)", line):
            if match.group(2) in figures:
                figures[match.group(2)]["passed"] = match.group(1) == "PASSED"
            continue
        if corner is None:
            continue
        for kind, pattern in patterns.items():
            match = pattern.match(line)
            if not match:
                continue
            groups = match.groups()
            if kind == "ports":
                clock, values = groups[1], groups[2:]
            else:
                clock, values = groups[0], groups[1:]
            figures[corner].setdefault(clock, {})[kind] = values
    for corner in CORNERS:
        if corner not in figures:
            fail(f"{path} has no clock trees at {corner}")
        if not figures[corner]["passed"]:
            fail(f"{path}: the clock report did not pass at {corner}")
        for clock in CLOCKS:
            found = figures[corner].get(clock, {})
            for kind in patterns:
                if kind not in found:
                    fail(f"{path}: no {clock} {kind} line at {corner}")
    return figures


# reStructuredText

def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return [f".. table:: {title}", ""] + ["   " + text for text in body] + [""]


def part(name, body):
    return [f".. begin {name}", ""] + body + [f".. end {name}", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_path)
    units = layout["units"]
    die = layout["die"]

    def um(value):
        return f"{value / units:.3f}"

    # pins by edge
    ports = port_bits(args.design)
    expected = {edge: set() for edge in EDGES}
    for bit in ports:
        expected[port_edge(bit)].add(bit)
    found = {edge: [] for edge in EDGES}
    supply = []
    for pin in layout["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            supply.append(pin)
            continue
        box = pin_box(pin)
        edges = [edge for edge, touches in (
            ("south", box[1] == die[1]), ("north", box[3] == die[3]),
            ("west", box[0] == die[0]), ("east", box[2] == die[2])) if touches]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if not edges:
            fail(f"{pin['where']}: pin {pin['name']} lies on no die edge (centre at {um(centre[0])}, {um(centre[1])} um)")
        if len(edges) > 1:
            fail(f"{pin['where']}: pin {pin['name']} lies on the {' and '.join(edges)} edges")
        edge = edges[0]
        position = centre[0] - die[0] if ALONG[edge] == "west" else centre[1] - die[1]
        found[edge].append((position, pin["name"], pin_layers(pin), centre))
    for edge in EDGES:
        names = {entry[1] for entry in found[edge]}
        if names != expected[edge]:
            missing = sorted(expected[edge] - names)[:5]
            extra = sorted(names - expected[edge])[:5]
            fail(f"the {edge} edge has {len(names)} pins, the port list puts {len(expected[edge])} there"
                 f" (missing {missing or 'none'}, not expected {extra or 'none'})")
        found[edge].sort()

    # lanes west to east
    south = found["south"]
    lane_of = {entry[1]: int(re.match(r"tok(\d+)_", entry[1]).group(1)) for entry in south}
    for lane in range(LANES - 1):
        east_end = max(entry[0] for entry in south if lane_of[entry[1]] == lane)
        next_start = min(entry[0] for entry in south if lane_of[entry[1]] == lane + 1)
        if east_end >= next_start:
            fail(f"lane {lane}'s token pins reach {um(east_end)} um, east of lane {lane + 1}'s first at {um(next_start)} um")

    # pins on their tracks
    pin_tracks = {}
    for edge in EDGES:
        axis = "X" if edge in ("south", "north") else "Y"
        for position, name, layers, centre in found[edge]:
            if len(layers) != 1:
                fail(f"pin {name} has shapes on {layers}")
            track = layout["tracks"].get((layers[0], axis))
            if track is None:
                fail(f"no {axis} tracks on {layers[0]} for pin {name}")
            coordinate = centre[0] if axis == "X" else centre[1]
            if (coordinate - track[0]) % track[1]:
                fail(f"pin {name} at {um(coordinate)} um is off the {layers[0]} track grid")
            pin_tracks[(layers[0], axis)] = track

    # keep-out
    placement = [rect for layer, rect in layout["blockages"] if layer == "placement"]
    if len(placement) != 1:
        fail(f"{args.def_path} has {len(placement)} placement blockages, not one keep-out")
    keepout = placement[0]
    blocked_layers = [layer for layer, rect in layout["blockages"] if layer != "placement" and rect == keepout]
    others = [(layer, rect) for layer, rect in layout["blockages"] if layer != "placement" and rect != keepout]
    wire, vias = keepout_contents(args.def_path, layout["lines"], keepout)
    del layout["lines"]

    chains = read_chains(args.chains, sum(bit.startswith("scan_in[") for bit in ports))
    clocks = read_clock_report(args.clock_report)

    # generated text
    width, height = die[2] - die[0], die[3] - die[1]
    out = [f".. Generated by scripts/pin_table.py from {args.def_path}; do not edit.",
           f".. Chains from {args.chains}, clock figures from {args.clock_report}.", ""]

    rows = []
    for edge in EDGES:
        entries = found[edge]
        layers = ", ".join(sorted({layer for entry in entries for layer in entry[2]}))
        gaps = [later[0] - earlier[0] for earlier, later in zip(entries, entries[1:])]
        rows.append([edge, len(entries), layers, um(entries[0][0]), um(entries[-1][0]),
                     um(min(gaps)) if gaps else "-"])
    out += part("outline", [
        f"The die is {um(width)} x {um(height)} um, and the DEF counts {units} units to the micron. "
        f"Positions are pin centres, along the south and north edges from the die's west edge, "
        f"and along the west and east edges from its south edge.",
        "",
    ] + table("Signal pins by edge", ["Edge", "Pins", "Layer", "First (um)", "Last (um)", "Closest pitch (um)"], rows))

    def group(name):
        base = name.split("[")[0]
        if base.startswith("bs_"):
            return "bitstream"
        if base.endswith("_clk"):
            return "clock"
        if base.endswith("_rst_n"):
            return "reset"
        if base == "scan_en":
            return "scan enable"
        chain = int(name.split("[")[1].rstrip("]"))
        return f"chain {chain}, {'fab_clk' if chain == FAB_CHAIN else 'core_clk'}"

    out += part("south", table(
        "South edge, west to east (position from the die's west edge)",
        ["Pin", "Layer", "Position (um)", "Lane"],
        [[f"``{name}``", layers[0], um(position), lane_of[name]] for position, name, layers, centre in south]))
    out += part("north", table(
        "North edge, west to east (position from the die's west edge)",
        ["Pin", "Layer", "Position (um)", "Group"],
        [[f"``{name}``", layers[0], um(position), group(name)] for position, name, layers, centre in found["north"]]))
    for edge in ("west", "east"):
        out += part(edge, table(
            f"{edge.capitalize()} edge, south to north (position from the die's south edge)",
            ["Pin", "Layer", "Position (um)", "Group"],
            [[f"``{name}``", layers[0], um(position), group(name)] for position, name, layers, centre in found[edge]]))

    rows = []
    for pin in sorted(supply, key=lambda pin: pin["name"]):
        shapes = [shape for port in pin["ports"] for shape in port["shapes"]]
        x, y, orient = pin["ports"][0]["place"]
        boxes = []
        for shape in shapes:
            corners = [ORIENT[orient](shape[1], shape[2]), ORIENT[orient](shape[3], shape[4])]
            boxes.append([x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                          x + max(c[0] for c in corners), y + max(c[1] for c in corners)])
        vertical = boxes[0][3] - boxes[0][1] > boxes[0][2] - boxes[0][0]
        if vertical:
            centres = sorted((box[0] + box[2]) / 2 - die[0] for box in boxes)
        else:
            centres = sorted((box[1] + box[3]) / 2 - die[1] for box in boxes)
        pitches = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
        rows.append([pin["name"], ", ".join(pin_layers(pin)), len(shapes), "north-south" if vertical else "east-west",
                     um(centres[0]), um(centres[-1]), ", ".join(um(p) for p in pitches) or "-"])
    out += part("supply", table("Supply pins (north-south straps from the die's west edge, east-west ones from its south edge)",
                                ["Net", "Layer", "Straps", "Direction", "First (um)", "Last (um)", "Pitch (um)"], rows))

    # keep-out tables
    rows = [["keep-out", f"({um(keepout[0])}, {um(keepout[1])}) to ({um(keepout[2])}, {um(keepout[3])})",
             f"{um(keepout[2] - keepout[0])} x {um(keepout[3] - keepout[1])}",
             "cells, " + (", ".join(blocked_layers) if blocked_layers else "no layer")]]
    for layer, rect in others:
        rows.append([f"{layer} blockage", f"({um(rect[0])}, {um(rect[1])}) to ({um(rect[2])}, {um(rect[3])})",
                     f"{um(rect[2] - rect[0])} x {um(rect[3] - rect[1])}", layer])
    keepout_body = table("Blockages", ["Blockage", "Corners (um)", "Size (um)", "Blocks"], rows)
    layers = sorted({layer for layer, kind in wire}, key=lambda name: (len(name), name))
    rows = [[layer, um(wire.get((layer, "signal"), 0)), um(wire.get((layer, "supply"), 0))] for layer in layers]
    if rows:
        keepout_body += table("The block's own wires inside the keep-out",
                              ["Layer", "Signal wire (um)", "Supply wire (um)"], rows)
    else:
        keepout_body += ["The block has no wire inside the keep-out.", ""]
    rows = [[name, kind, count] for (name, kind), count in sorted(vias.items())]
    if rows:
        keepout_body += table("The block's own vias inside the keep-out", ["Via", "Net kind", "Count"], rows)
    else:
        keepout_body += ["The block has no via inside the keep-out.", ""]
    out += part("keepout", keepout_body)

    # origins that keep the pins on the tracks
    rows = []
    for orientation, flip_x, flip_y in (("R0", False, False), ("MX", False, True),
                                        ("MY", True, False), ("R180", True, True)):
        cells = [orientation]
        for (layer, axis), (start, step, _) in sorted(pin_tracks.items(), key=lambda item: item[0][1]):
            size = width if axis == "X" else height
            flipped = flip_x if axis == "X" else flip_y
            residue = (2 * start - size) % step if flipped else 0
            cells.append(f"{um(residue)} mod {um(step)}")
        rows.append(cells)
    header = ["Orientation"] + [f"{'x' if axis == 'X' else 'y'} origin ({layer} pins, um)"
                                for (layer, axis) in sorted(pin_tracks, key=lambda key: key[1])]
    track_text = ", ".join(f"{layer} {axis} tracks from {um(start)} um every {um(step)} um"
                           for (layer, axis), (start, step, _) in sorted(pin_tracks.items(), key=lambda item: item[0][1]))
    out += part("tracks", [
        f"Every signal pin lies on a track of the block ({track_text}). "
        "A copy's lower left corner keeps them on the top's tracks when it satisfies this table, "
        "provided the top's tracks start at the same offsets from its own origin.",
        "",
    ] + table("Copy origins on the track grid", header, rows))

    # scan chains
    rows = []
    for chain in sorted(chains):
        length = chains[chain]
        rows.append([chain, "fab_clk" if chain == FAB_CHAIN else "core_clk", f"{length:,}",
                     "inverted" if length % 2 else "not inverted"])
    longest = max(chains.values())
    out += part("chains", [
        f"The {len(chains)} chains hold {sum(chains.values()):,} flops. "
        f"The longest has {longest:,}, so a load or unload takes {longest:,} shift cycles.",
        "",
    ] + table("Scan chains", ["Chain", "Clock", "Flops", "scan_out"], rows))

    # clock insertion
    rows = []
    for corner in CORNERS:
        for clock in CLOCKS:
            figures = clocks[corner][clock]
            mean, earliest, latest = figures["insertion"]
            registers, farthest, window = figures["ports"]
            rows.append([corner, clock, f"{int(figures['sinks'][0]):,}", mean, f"{earliest} to {latest}", figures["skew"][0],
                         registers, f"{farthest} ({window})"])
    out += part("clocks", table(
        "Clock insertion delay at the registers",
        ["Corner", "Clock", "Registers", "Mean (ps)", "Range (ps)", "Skew (ps)", "Port registers",
         "Farthest from the mean, limit (ps)"], rows))

    # The old file stays until the new one is complete.
    temporary = args.out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")
    os.replace(temporary, args.out)
    counts = ", ".join(f"{edge} {len(found[edge])}" for edge in EDGES)
    print(f"pin table: {counts} pins, {len(chains)} chains, keep-out {um(keepout[2] - keepout[0])} x "
          f"{um(keepout[3] - keepout[1])} um; wrote {args.out}")


main()
