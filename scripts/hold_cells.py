#!/usr/bin/env python3
# scripts/hold_cells.py NETLIST: what the hold repair's delay cells drive

import collections
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}

text = open(sys.argv[1]).read()
instances = []
for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances.append((master, name, pins))
if not instances:
    sys.exit(f"ERROR: no cell instance in {sys.argv[1]}")

# SRAM buses are connected as concatenations of nets
loads = collections.defaultdict(list)
for master, name, pins in instances:
    for pin, net in pins.items():
        if pin not in OUTPUTS:
            for bit in net.strip("{}").split(","):
                loads[bit.strip()].append((master, name, pin))

def kind(load_master, load_name, pin):
    if load_name.startswith("hold"):
        return "another hold cell"
    if load_master.startswith("SDF") and pin == "SI":
        return "scan flop SI"
    if load_master.startswith(("SDF", "DFF")) and pin == "D":
        return "flop D"
    if load_master.startswith("fakeram"):
        return "SRAM pin"
    return "other logic"


hold_cells = [(master, name, pins) for master, name, pins in instances if name.startswith("hold")]
by_name = {name: pins for master, name, pins in hold_cells}
driven = collections.Counter()
for master, name, pins in hold_cells:
    for load in loads[pins.get("Y", "")]:
        driven[kind(*load)] += 1

# Chains of delay cells are charged to the pins at their far end.
ends = collections.Counter()
for master, name, pins in hold_cells:
    seen = set()
    todo = [name]
    kinds = set()
    while todo:
        cell = todo.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for load in loads[by_name[cell].get("Y", "")]:
            if load[1].startswith("hold"):
                todo.append(load[1])
            else:
                kinds.add(kind(*load))
    ends[" and ".join(sorted(kinds)) or "nothing"] += 1

print(f"instances {len(instances)} (taps and SRAMs included), hold cells {len(hold_cells)}")
for what, count in driven.most_common():
    print(f"hold cells driving {what}: {count}")
for what, count in ends.most_common():
    print(f"hold cells whose chain ends on {what}: {count}")
