#!/usr/bin/env python3
# Decoupling capacitance that the fill added, estimated from the kit's cell netlists
# usage: decap_capacitance.py DEF CELL_NETLIST LIBERTY

import collections
import gzip
import re
import sys


def fail(message):
    print(f"DECAP FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")


if len(sys.argv) != 4:
    fail("usage: decap_capacitance.py DEF CELL_NETLIST LIBERTY")
def_path, netlist_path, liberty_path = sys.argv[1:]

# placed decoupling cells
def_text = read_text(def_path)
components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", def_text, re.M | re.S)
if not components:
    fail(f"{def_path} has no COMPONENTS section")
counts = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(DECAP\w+)", components.group(2), re.M))
if not counts:
    fail(f"{def_path} places no decoupling cell")

# Fins under the gates of each cell, from the kit's netlist
netlist = read_text(netlist_path)


def gate_fins(cell):
    body = re.search(rf"^\.SUBCKT {cell}\b.*?\n(.*?)^\.ENDS", netlist, re.M | re.S | re.I)
    if not body:
        fail(f"{netlist_path} has no subcircuit {cell}")
    fins = [int(value) for value in re.findall(r"\bnfin=(\d+)", body.group(1), re.I)]
    if not fins:
        fail(f"{cell} in {netlist_path} has no transistor with a fin count")
    return sum(fins)


# The gate capacitance of one fin comes from the inverter whose transistors
# match a DECAPx1's pair: its input pin capacitance over its fins.
liberty = read_text(liberty_path)
inverter = "INVx1_ASAP7_75t_L"
cell = re.search(rf"cell \(\s*{inverter}\s*\)(.*?)pin \(\s*A\s*\)(.*?)\}}", liberty, re.S)
if not cell:
    fail(f"{liberty_path} has no pin A of {inverter}")
capacitance = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", cell.group(2), re.M)
if not capacitance:
    fail(f"{inverter} pin A in {liberty_path} has no capacitance")
fin_capacitance = float(capacitance.group(1)) / gate_fins(inverter)

print(f"gate capacitance {fin_capacitance * 1000:.1f} aF a fin, from {inverter} pin A")
print(f"{'cell':<22} {'placed':>8} {'fins':>5} {'fF each':>8} {'pF':>8}")
total = 0.0
area_cells = 0
for master in sorted(counts, key=lambda name: int(re.search(r"x(\d+)", name).group(1))):
    fins = gate_fins(master)
    each = fins * fin_capacitance
    total += counts[master] * each
    area_cells += counts[master]
    print(f"{master:<22} {counts[master]:>8} {fins:>5} {each:>8.2f} {counts[master] * each / 1000:>8.1f}")
print(f"decoupling cells {area_cells}, about {total / 1000:.1f} pF")
