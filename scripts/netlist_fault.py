#!/usr/bin/env python3
"""A copy of a netlist with one functional input moved to another flop's
output, the way the restitch fault of release 1.1 moved one: the bad input
of an equivalence check's own test."""

import re
import sys

source, target, unit = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# flop outputs of the unit, by instance
outputs = []
for match in re.finditer(r"(SDFH\w+|DFFHQN\w+)\s+\\(%s\.\S+)\s*\((.*?)\);" % re.escape(unit), text, re.S):
    net = re.search(r"\.QN\(\s*([^)]*?)\s*\)", match.group(3))
    if net:
        outputs.append((match.group(2), net.group(1).strip()))
if len(outputs) < 2:
    sys.exit("ERROR: fewer than two flops in %s" % unit)
output_nets = {net for _, net in outputs}

# the first inverter of the unit that reads a flop output
for match in re.finditer(r"(INVx\w+)\s+\\(%s\.\S+)\s*\(\.A\(\s*([^)]*?)\s*\)" % re.escape(unit), text):
    net = match.group(3).strip()
    if net in output_nets:
        other = next(candidate for _, candidate in outputs if candidate != net)
        start, end = match.span(3)
        text = text[:start] + other + text[end:]
        open(target, "w").write(text)
        print("moved %s/A from %s to %s" % (match.group(2), net, other))
        break
else:
    sys.exit("ERROR: no inverter of %s reads a flop output" % unit)
