#!/usr/bin/env python3
"""scripts/estimate_bias.py ESTIMATE EXTRACTED DEF [--hold-only] [--before PREFIX]

Placement estimate against extraction: the load of each port net and of a
control sample, the extracted capacitance per routed um by layer, and the
hold slack that each endpoint loses from one table to the other. ESTIMATE and
EXTRACTED are the prefixes that scripts/net_loads.tcl wrote, DEF is the routed
DEF of the extraction.
"""

import argparse
import re
import statistics
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CONTROL_STRIDE = 50


def fail(message):
    sys.exit(f"ERROR: {message}")


def read_table(path, key_columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(lines) < 2:
        fail(f"{path} has no rows")
    header = lines[0].split("\t")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        row = dict(zip(header, fields))
        rows[tuple(row[column] for column in key_columns)] = row
    return rows


def routed_lengths(def_path, wanted):
    """Routed length in um by layer of each wanted net, from a DEF's NETS"""
    lengths = {}
    units = None
    in_nets = False
    name = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                name = net if net in wanted else None
                if name:
                    lengths[name] = dict.fromkeys(LAYERS, 0.0)
                continue
            if name is None:
                continue
            match = re.match(r"[+]?\s*(?:ROUTED|NEW)\s+(M\d)\s+(.*)", stripped)
            if not match or "RECT" in match.group(2):
                continue
            layer, rest = match.groups()
            points = point.findall(rest.split(" VIA")[0] if " VIA" in rest else rest)
            if len(points) < 2 or layer not in LAYERS:
                continue
            x0, y0 = points[0]
            x1, y1 = points[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            lengths[name][layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
    if units is None:
        fail(f"no UNITS in {def_path}")
    missing = wanted - set(lengths)
    if missing:
        fail(f"{len(missing)} nets not found in {def_path}, such as {sorted(missing)[0]}")
    return lengths


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def summary(label, values):
    return (f"{label:<28} mean {statistics.mean(values):6.2f}  min {min(values):6.2f}  "
            f"max {max(values):6.2f}  ({len(values)} nets)")


def load_bias(estimate, extracted, def_path):
    joined = [(key[0], estimate[key], extracted[key]) for key in sorted(estimate) if key in extracted]
    ports = [(name, est, ext) for name, est, ext in joined if int(est["ports"]) > 0
             and float(ext["wire_ff"]) > 0]
    if not ports:
        fail("no port net in both tables")
    ordinary = [(name, est, ext) for name, est, ext in joined if int(est["ports"]) == 0
                and int(est["pins"]) >= 2 and est["pins"] == ext["pins"] and float(ext["wire_ff"]) > 0]
    control = ordinary[::CONTROL_STRIDE]
    lengths = routed_lengths(def_path, {name for name, _, _ in ports + control})

    print("Port nets, fast corner, placement estimate against extraction (fF)")
    print(f"{'net':<24} {'pins':>4} {'hpwl um':>8} {'routed um':>9} {'layers':<14} "
          f"{'est total':>9} {'ext total':>9} {'ratio':>6} {'est wire':>8} {'ext wire':>8} {'ratio':>6} {'ext/um':>7}")
    for name, est, ext in ports:
        routed = sum(lengths[name].values())
        layers = "/".join(layer for layer in LAYERS if lengths[name][layer] > 0.05 * max(routed, 1e-9))
        print(f"{name:<24} {est['pins']:>4} {float(est['hpwl_um']):8.1f} {routed:9.1f} {layers:<14} "
              f"{float(est['total_ff']):9.2f} {float(ext['total_ff']):9.2f} "
              f"{float(est['total_ff']) / float(ext['total_ff']):6.2f} "
              f"{float(est['wire_ff']):8.2f} {float(ext['wire_ff']):8.2f} "
              f"{float(est['wire_ff']) / float(ext['wire_ff']):6.2f} "
              f"{float(ext['wire_ff']) / max(routed, 1e-9):7.3f}")

    print()
    for label, group in (("port nets", ports), ("control sample", control)):
        total_ratio = [float(est["total_ff"]) / float(ext["total_ff"]) for _, est, ext in group]
        wire_ratio = [float(est["wire_ff"]) / float(ext["wire_ff"]) for _, est, ext in group]
        print(summary(f"{label}, total load ratio", total_ratio))
        print(summary(f"{label}, wire ratio", wire_ratio))
        est_sum = sum(float(est["wire_ff"]) for _, est, _ in group)
        ext_sum = sum(float(ext["wire_ff"]) for _, _, ext in group)
        routed = sum(sum(lengths[name].values()) for name, _, _ in group)
        hpwl = sum(float(est["hpwl_um"]) for _, est, _ in group)
        print(f"{label:<28} wire {est_sum:.1f} fF estimated, {ext_sum:.1f} fF extracted, "
              f"{hpwl:.0f} um HPWL, {routed:.0f} um routed, "
              f"{est_sum / max(hpwl, 1e-9):.3f} fF/um estimated per HPWL um, "
              f"{ext_sum / max(routed, 1e-9):.3f} fF/um extracted per routed um")

        # extracted capacitance per routed um by layer, least squares over the group
        used = [layer for layer in LAYERS if sum(lengths[name][layer] for name, _, _ in group) > 20]
        matrix = numpy.array([[lengths[name][layer] for layer in used] for name, _, _ in group])
        target = numpy.array([float(ext["wire_ff"]) for _, _, ext in group])
        fit, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
        shares = {layer: sum(lengths[name][layer] for name, _, _ in group) / max(routed, 1e-9) for layer in used}
        print(f"{label:<28} extracted fF/um by layer (fit): " +
              "  ".join(f"{layer} {value:.3f} ({100 * shares[layer]:.0f}% of length)" for layer, value in zip(used, fit)))
        print()


def hold_loss(estimate, extracted, before):
    """Slack lost per endpoint, and the endpoints that a repair to each margin
    would leave under +6 ps on extraction, with BEFORE the slack ahead of repair"""
    print("Hold slack lost from the estimate to extraction, by endpoint (ps)")
    for corner in ("typical", "fast"):
        losses = {}
        port_losses = []
        for (endpoint, row_corner), est in estimate.items():
            if row_corner != corner or (endpoint, corner) not in extracted:
                continue
            ext = extracted[(endpoint, corner)]
            loss = float(est["slack_ps"]) - float(ext["slack_ps"])
            if "/" not in est["startpoint"] or "/" not in ext["startpoint"]:
                port_losses.append(loss)
            else:
                losses[endpoint] = loss
        if not losses:
            fail(f"no endpoint at {corner} in both tables")
        values = list(losses.values())
        print(f"{corner:<8} {len(values):6d} endpoints  median {statistics.median(values):5.1f}  "
              f"90th {percentile(values, 0.90):5.1f}  99th {percentile(values, 0.99):5.1f}  "
              f"99.9th {percentile(values, 0.999):5.1f}  worst {max(values):5.1f}")
        if port_losses:
            print(f"{'':<8} {len(port_losses):6d} endpoints behind a port, left out: "
                  f"median {statistics.median(port_losses):5.1f}  worst {max(port_losses):5.1f}")
        if before is None:
            continue
        start = {endpoint: float(row["slack_ps"]) for (endpoint, row_corner), row in before.items()
                 if row_corner == corner}
        if not start:
            fail(f"no endpoint at {corner} ahead of repair")
        for margin in (6, 8, 10, 12, 15):
            repaired = sum(1 for slack in start.values() if slack < margin)
            under = sum(1 for endpoint, loss in losses.items()
                        if max(start.get(endpoint, 100.0), margin) - loss < 6.0)
            print(f"{'':<8} margin {margin:2d} ps: {repaired:5d} endpoints under it ahead of repair, "
                  f"{under:4d} left under +6 ps after the loss")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("def_file")
    parser.add_argument("--hold-only", action="store_true")
    parser.add_argument("--before", help="prefix of the tables ahead of hold repair")
    args = parser.parse_args()
    if not args.hold_only:
        load_bias(read_table(args.estimate + ".nets", ["net"]),
                  read_table(args.extracted + ".nets", ["net"]), args.def_file)
    hold_loss(read_table(args.estimate + ".hold", ["endpoint", "corner"]),
              read_table(args.extracted + ".hold", ["endpoint", "corner"]),
              read_table(args.before + ".hold", ["endpoint", "corner"]) if args.before else None)


if __name__ == "__main__":
    main()
