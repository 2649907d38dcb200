#!/usr/bin/env python3
"""Functional ECO patch: the cells that turn a placed netlist into a new RTL's.

We simulate the routed netlist and the new RTL's synthesized netlist on the
same random register states and inputs, find each register input, clock-gate
enable, SRAM input and port whose function changed, and copy the logic behind
it from the new netlist only as far back as the first net that the routed
netlist already carries. The result is a list of new cells and new
connections that flow/eco2.tcl applies to the database.
"""

import argparse
import os
import fnmatch
import gzip
import json
import random
import re
import sys
from collections import defaultdict

# liberty


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = block_after(text, match.end() - 1)
            cell = {"pins": {}, "sequential": False}
            if re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_after(body, pin.end() - 1)
                pin_body = re.sub(r"\n\s*(timing|internal_power)\s*\(\s*\)\s*\{", "\n", pin_body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell["pins"][pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                }
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                bus_body = block_after(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                cell["pins"][bus.group(1)] = {"direction": direction.group(1) if direction else "input",
                                              "function": None, "bus": True}
            cells[name] = cell
    return cells


def block_after(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def compile_function(function, pins):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % re.escape(pin), "v[%r]" % pin, expression)
    return eval("lambda v, m: (%s) & m" % expression)


# netlist

class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                width, names = declaration(statement[len(keyword):])
                for name in names:
                    for bit in bits(name, width):
                        self.ports[bit] = keyword
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases.append((net_name(left), net_name(right)))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ValueError("unread statement: " + statement[:120])
                master, name, connections = match.groups()
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                    text = pin.group(2).strip()
                    if not text:
                        continue
                    if text.startswith("{"):
                        elements = []
                        for element in text.strip("{}").split(","):
                            elements.extend(constant_bits(element.strip()) or [net_name(element)])
                        for index, element in enumerate(reversed(elements)):
                            pins["%s[%d]" % (pin.group(1), index)] = element
                    else:
                        pins[pin.group(1)] = net_name(text)
                if pins or not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                    self.instances[clean(name)] = (master, pins)


def split_statements(body):
    statement = []
    escaped = False
    for character in body:
        if escaped:
            statement.append(character)
            if character in " \t\n":
                escaped = False
            continue
        if character == "\\":
            escaped = True
            statement.append(character)
            continue
        if character == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(character)


def declaration(text):
    text = text.strip()
    width = None
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text, re.S)
    if match:
        width = (int(match.group(1)), int(match.group(2)))
        text = match.group(3)
    return width, [clean(name) for name in text.split(",") if name.strip()]


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, index) for index in range(low, high + step, step)]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", text)
    if not match:
        return None
    width = int(match.group(1))
    value = int(match.group(3), 2 if match.group(2) == "b" else 16)
    return ["const%d" % ((value >> index) & 1) for index in reversed(range(width))]


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"1'b[01]|1'h[01]", text):
        return "const" + text[-1]
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?", text)
    if not match:
        raise ValueError("unread net: " + text)
    return clean(match.group(1)) + (match.group(2) or "")


# simulation

class Simulation:
    """Every net of a netlist as a bit vector over the random patterns."""

    def __init__(self, netlist, cells, sources, width, scan_enable):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.value = {"const0": 0, "const1": self.mask}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.functions = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError("no Liberty cell for %s (%s)" % (master, name))
            for pin, net in pins.items():
                info = cell["pins"].get(pin)
                if info is None:
                    raise ValueError("pin %s of %s is not in Liberty" % (pin, master))
                if info["direction"] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        # sources: ports, register and clock-gate outputs, SRAM outputs
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.value[port] = 0 if port == scan_enable else sources(("port", port))
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            if not cell["sequential"] and not cell.get("macro"):
                continue
            for pin, net in pins.items():
                if cell["pins"][pin]["direction"] != "output":
                    continue
                if cell.get("macro"):
                    self.value[net] = sources(("macro", name, pin))
                elif pin in ("QN",):
                    self.value[net] = self.mask ^ sources(("register", register_name(name)))
                elif pin == "Q":
                    self.value[net] = sources(("register", register_name(name)))
                else:
                    self.value[net] = sources(("clock", name, pin))
        self.evaluate()

    def evaluate(self):
        count = {}
        waiting = defaultdict(list)
        ready = []
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells[master]
            if cell["sequential"] or cell.get("macro"):
                continue
            missing = {net for pin, net in pins.items()
                       if cell["pins"][pin]["direction"] != "output" and net not in self.value}
            count[name] = len(missing)
            for net in missing:
                waiting[net].append(name)
            if not missing:
                ready.append(name)
        while ready:
            name = ready.pop()
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            inputs = {pin: self.value[net] for pin, net in pins.items() if cell["pins"][pin]["direction"] != "output"}
            for pin, net in pins.items():
                info = cell["pins"][pin]
                if info["direction"] != "output":
                    continue
                key = (master, pin)
                if key not in self.functions:
                    if info["function"] is None:
                        raise ValueError("%s/%s has no function" % (master, pin))
                    self.functions[key] = compile_function(info["function"], list(inputs))
                self.value[net] = self.functions[key](inputs, self.mask)
                for other in waiting.pop(net, []):
                    count[other] -= 1
                    if count[other] == 0:
                        ready.append(other)
        unresolved = [name for name, number in count.items() if number > 0]
        if unresolved:
            raise ValueError("%d cells in a loop or undriven, e.g. %s" % (len(unresolved), unresolved[:5]))

    def get(self, net):
        return self.value[net]


def biased_bits(generator, width):
    """Random bits in eight blocks of their own bias (1/2, 1/4, 3/4, 1/8, 7/8,
    1/16, 15/16, 1/2), so that wide ANDs and ORs of the sources also take
    both values."""
    block = width // 8
    word = 0
    for index, (depth, invert) in enumerate(((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (4, 0), (4, 1), (1, 0))):
        size = block if index < 7 else width - 7 * block
        bits = (1 << size) - 1
        for _ in range(depth):
            bits &= generator.getrandbits(size) if not invert else ~generator.getrandbits(size) & ((1 << size) - 1)
        if invert:
            bits ^= (1 << size) - 1
        word |= bits << (index * block)
    return word


def truth_rows(function, inputs):
    """Rows of a cell's on-set as BLIF cubes over its inputs."""
    evaluate = compile_function(function, inputs)
    rows = []
    for index in range(1 << len(inputs)):
        values = {pin: (index >> position) & 1 for position, pin in enumerate(inputs)}
        if evaluate(values, 1):
            rows.append("".join(str(values[pin]) for pin in inputs))
    return rows


def write_blif(path, netlist, cells, sinks, gates_of, scan_enable, inputs):
    """The next-state and pin functions of the sinks as a BLIF model over
    register states, ports and macro outputs. Outputs are named by sink so
    that two netlists' models compare by name."""
    driver = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if cells[master]["pins"][pin]["direction"] == "output":
                driver[net] = (name, pin)
    lines = []
    emitted = set()
    used_inputs = set()

    def signal(net):
        return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net) + "_%x" % (hash(net) & 0xffffff)

    def emit(net):
        if net in emitted:
            return signal(net)
        emitted.add(net)
        name = signal(net)
        if net in ("const0", "const1"):
            lines.append(".names %s" % name + ("\n1" if net == "const1" else ""))
            return name
        if net in netlist.ports and netlist.ports[net] == "input":
            if net == scan_enable:
                lines.append(".names %s" % name)
            else:
                port = "p_" + re.sub(r"[^A-Za-z0-9_]", "_", net)
                used_inputs.add(port)
                lines.append(".names %s %s\n1 1" % (port, name))
            return name
        if net not in driver:
            raise ValueError("net %s has no driver" % net)
        instance, pin = driver[net]
        master, pins = netlist.instances[instance]
        cell = cells[master]
        if cell.get("macro"):
            key = "m_%s_%s" % (instance, pin)
            key = re.sub(r"[^A-Za-z0-9_]", "_", key)
            used_inputs.add(key)
            lines.append(".names %s %s\n1 1" % (key, name))
            return name
        if cell["sequential"]:
            if master.startswith("ICG"):
                raise ValueError("clock net %s reached from a sink" % net)
            key = "s_" + re.sub(r"[^A-Za-z0-9_]", "_", register_name(instance))
            used_inputs.add(key)
            lines.append(".names %s %s\n%s 1" % (key, name, "0" if pin == "QN" else "1"))
            return name
        input_pins = [other for other in pins if cell["pins"][other]["direction"] != "output"]
        input_names = [emit(pins[other]) for other in input_pins]
        rows = truth_rows(cell["pins"][pin]["function"], input_pins)
        lines.append(".names %s %s" % (" ".join(input_names), name))
        for row in rows:
            lines.append("%s 1" % row if input_pins else "1")
        return name

    outputs = []
    for key in sorted(sinks):
        kind, name, pin = key
        output = "o_" + re.sub(r"[^A-Za-z0-9_]", "_", "%s_%s_%s" % key)
        value = emit(sinks[key])
        if kind == "register":
            enables = []
            for gate in gates_of.get(name, []):
                gate_pins = netlist.instances[gate][1]
                enables.append(emit(gate_pins["ENA"]))
                if "SE" in gate_pins:
                    enables.append(emit(gate_pins["SE"]))
            state = "s_" + re.sub(r"[^A-Za-z0-9_]", "_", name)
            used_inputs.add(state)
            # next state: data while every gate on the way is open (ENA or SE)
            widths = [2 if "SE" in netlist.instances[gate][1] else 1 for gate in gates_of.get(name, [])]
            if widths:
                enable = "e_" + output
                lines.append(".names %s %s" % (" ".join(enables), enable))
                for index in range(1 << len(enables)):
                    bits = [(index >> position) & 1 for position in range(len(enables))]
                    cursor = 0
                    on = True
                    for width in widths:
                        on = on and any(bits[cursor:cursor + width])
                        cursor += width
                    if on:
                        lines.append("%s 1" % "".join(str(bit) for bit in bits))
                lines.append(".names %s %s %s %s\n11- 1\n0-1 1" % (enable, value, state, output))
            else:
                lines.append(".names %s %s\n1 1" % (value, output))
        else:
            lines.append(".names %s %s\n1 1" % (value, output))
        outputs.append(output)
    inputs.update(used_inputs)
    return lines, outputs


def prove(blif_old, blif_new, work):
    """ABC's cec on two models; returns the outputs that it refutes."""
    import subprocess
    script = "cec -T 300 %s %s" % (blif_old, blif_new)
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, cwd=work)
    text = result.stdout + result.stderr
    with open(os.path.join(work, "cec.log"), "w") as handle:
        handle.write(text)
    if "Networks are equivalent" in text:
        return [], {}
    failing = [name.rstrip(":,.") for name in re.findall(r"[Oo]utput\s+(o_\S+)", text)]
    if not failing:
        raise ValueError("the equivalence proof gave no verdict, see %s/cec.log" % work)
    pattern = {}
    for line in text.splitlines():
        if line.startswith("Input pattern:"):
            for item in line.split()[2:]:
                name, _, value = item.partition("=")
                pattern[name] = int(value)
    return failing, pattern


def register_name(instance):
    return instance.split("$")[0]


def check_spare_registers(netlist, names):
    """A spare flop has no twin in the RTL. It may stand apart only while its
    output reaches nothing but scan inputs, which scan_en holds off."""
    readers = {}
    for instance, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            readers.setdefault(net, []).append((instance, pin))
    outputs = {"Q", "QN", "Y"}

    # through the buffers, inverters and delay cells that repair puts on a
    # scan link
    def reach(instance, net, seen):
        for reader, reader_pin in readers.get(net, []):
            if reader == instance or reader_pin == "SI":
                continue
            master = netlist.instances[reader][0]
            if not master.startswith(("BUF", "HB", "INV")) or reader in seen:
                sys.exit("CHECK FAILED: spare register drives %s/%s (%s)" % (reader, reader_pin, master))
            seen.add(reader)
            for pin, next_net in netlist.instances[reader][1].items():
                if pin == "Y":
                    reach(reader, next_net, seen)

    for instance, (master, pins) in netlist.instances.items():
        if register_name(instance) not in names:
            continue
        for pin, net in pins.items():
            if pin in outputs:
                reach(instance, net, set())


# patch


def clock_gates(netlist, simulation, cells):
    """Each register's clock gates, nearest first, through the clock tree's buffers."""
    gates_of = {}
    chain_cache = {}

    def chain(net):
        if net in chain_cache:
            return chain_cache[net]
        result = []
        driver = simulation.driver.get(net)
        if driver is not None:
            instance, pin = driver
            master, pins = netlist.instances[instance]
            if master.startswith("ICG"):
                result = [instance] + chain(pins["CLK"])
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                inputs = [other for other_pin, other in pins.items()
                          if cells[master]["pins"][other_pin]["direction"] != "output"]
                result = chain(inputs[0])
        chain_cache[net] = result
        return result

    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell["sequential"] and not master.startswith("ICG") and "CLK" in pins:
            gates_of[register_name(name)] = chain(pins["CLK"])
    return gates_of


def gate_names(gates_of):
    """A name for each clock gate that holds in both netlists: its own if it
    is instantiated in the RTL, else the registers that it clocks directly."""
    members = defaultdict(list)
    for register, gates in gates_of.items():
        if gates:
            members[gates[0]].append(register)
    names = {}
    for gate in {gate for gates in gates_of.values() for gate in gates}:
        if "$" in gate:
            names[gate] = "clocks " + " ".join(sorted(members.get(gate, [])))
        else:
            names[gate] = gate
    return names


def enable_value(gates, simulation, netlist, mask):
    value = mask
    for gate in gates:
        master, pins = netlist.instances[gate]
        enable = simulation.get(pins["ENA"])
        if "SE" in pins:
            enable |= simulation.get(pins["SE"])
        value &= enable
    return value


def sink_pins(netlist, cells, ignored):
    """Pins whose function must match: register data, clock-gate enables, SRAM inputs and ports."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell.get("macro"):
            for pin, net in pins.items():
                if cell["pins"][pin]["direction"] != "output" and pin not in cell.get("clocks", ()):
                    result[("pin", name, pin)] = net
        elif cell["sequential"]:
            if master.startswith("ICG"):
                continue
            kind = "register"
            data_pins = ("D",)
            key_name = name if kind == "gate" else register_name(name)
            for pin in data_pins:
                if pin in pins:
                    result[(kind, key_name, pin)] = pins[pin]
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored):
            result[("port", port, "")] = port
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="the routed database's netlist")
    parser.add_argument("--target", required=True, help="the new RTL's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="macro cells, treated as black boxes")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--verify-patterns", type=int, default=65536,
                        help="fresh patterns on which the patched netlist must equal the target at every pin")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tries", type=int, default=6)
    parser.add_argument("--proof-rounds", type=int, default=12)
    parser.add_argument("--check", action="store_true",
                        help="prove the routed netlist equal to the target instead of building a patch")
    parser.add_argument("--rectify", type=int, default=0,
                        help="1: try a single gate on the routed sink's own net before copying a cone")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--ignore-port", nargs="*", default=["scan_out*"],
                        help="outputs that the synthesized netlist leaves tied, such as the scan outputs")
    parser.add_argument("--spare-registers", default="",
                        help="name prefix of spare registers, which need no twin while only scan inputs read them")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    for macro in arguments.macro:
        cells[macro]["macro"] = True
        cells[macro]["sequential"] = False
        cells[macro]["clocks"] = [pin for pin in cells[macro]["pins"] if "clk" in pin.lower()]
    routed = Netlist(arguments.routed)
    target = Netlist(arguments.target)
    macro_bits = expand_macro_buses(cells, arguments.macro)
    for netlist in (routed, target):
        for name, (master, pins) in netlist.instances.items():
            if master in macro_bits:
                for pin in pins:
                    cells[master]["pins"].setdefault(pin, {"direction": macro_bits[master](pin), "function": None})

    # Nets are matched on random patterns. Where the patched copy then
    # differs from the target on fresh patterns, those patterns join the
    # matching ones and the patch is built again.
    generator = random.Random(arguments.seed)
    drawn = {}
    width = arguments.patterns
    exact_sinks = set()
    blocked = set()
    blocked_pairs = set()
    copied_sinks = set()
    proven_pairs = set()
    proved = False
    for proof_round in range(1, arguments.proof_rounds + 1):
        for attempt in range(1, arguments.tries + 1):

            def sources(key):
                if key not in drawn:
                    drawn[key] = biased_bits(generator, width)
                return drawn[key]

            old = Simulation(routed, cells, sources, width, arguments.scan_enable)
            new = Simulation(target, cells, sources, width, arguments.scan_enable)
            mask = old.mask

            # nets of the routed netlist by function, the buffer tree's root first
            by_value = {}
            for net, value in old.value.items():
                if net.startswith("const"):
                    continue
                driver = old.driver.get(net)
                depth = 0
                if driver is not None:
                    master = routed.instances[driver[0]][0]
                    if master.startswith(("BUF", "HB")):
                        depth = 1
                    if "clknet" in net or master.startswith(("CKINV",)):
                        continue
                best = by_value.get(value)
                if best is None or depth < best[1]:
                    by_value[value] = (net, depth)

            old_sinks = sink_pins(routed, cells, arguments.ignore_port)
            new_sinks = sink_pins(target, cells, arguments.ignore_port)

            # Clock gates pair up by the registers that they clock. A register's data
            # counts only while its gates are open, which leaves synthesis free to
            # choose it otherwise.
            old_gates = clock_gates(routed, old, cells)
            new_gates = clock_gates(target, new, cells)
            old_gate_names = gate_names(old_gates)
            new_gate_names = gate_names(new_gates)
            old_gate_by_name = {name: gate for gate, name in old_gate_names.items()}
            gate_pairs = {}
            for gate, name in new_gate_names.items():
                if name not in old_gate_by_name:
                    raise ValueError("clock gate %s (%s) has no twin in the routed netlist" % (gate, name[:80]))
                gate_pairs[gate] = old_gate_by_name[name]
            for gate, old_gate in gate_pairs.items():
                new_sinks[("gate", old_gate, "ENA")] = target.instances[gate][1]["ENA"]
                old_sinks[("gate", old_gate, "ENA")] = routed.instances[old_gate][1]["ENA"]

            changed = []
            added = []
            for key, net in sorted(new_sinks.items()):
                value = new.get(net)
                if key not in old_sinks:
                    added.append(key)
                    continue
                difference = old.get(old_sinks[key]) ^ value
                if key[0] == "register":
                    difference &= enable_value(new_gates.get(key[1], []), new, target, old.mask)
                if difference:
                    changed.append(key)
            removed = sorted(key for key in old_sinks if key not in new_sinks and key[0] != "port")
            if arguments.spare_registers:
                spares = [key for key in removed
                          if key[0] == "register" and key[1].startswith(arguments.spare_registers)]
                check_spare_registers(routed, [key[1] for key in spares])
                removed = [key for key in removed if key not in spares]
                print("spare registers without a twin, read by scan inputs alone: %d" % len(spares))
            if arguments.check and (changed or added or removed):
                for key in (changed + added + removed)[:20]:
                    print("  differs %s %s %s" % tuple(key))
                sys.exit("CHECK FAILED: %d pins differ on random patterns, %d registers added, %d removed"
                         % (len(changed), len(added), len(removed)))

            patch = {"cells": [], "nets": [], "reconnect": [], "registers": [], "changed": [], "removed": []}
            copies = {}
            used_matches = {}
            counter = [0]

            def unit_of(name):
                return name.split(".")[0] if name.startswith("u_") else "top"

            def fresh_net(unit):
                counter[0] += 1
                name = "%s.eco_net_%d" % (unit, counter[0]) if unit != "top" else "eco_net_%d" % counter[0]
                patch["nets"].append(name)
                return name

            def fresh_cell(unit):
                counter[0] += 1
                return "%s.eco_cell_%d" % (unit, counter[0]) if unit != "top" else "eco_cell_%d" % counter[0]

            added_registers = {key[1] for key in added if key[0] == "register"}
            register_output = {}

            exact_copies = {}

            def copy_exact(net, unit):
                """The target's logic behind a net, down to registers, ports and memories."""
                if net in exact_copies:
                    return exact_copies[net]
                if net.startswith("const"):
                    return net
                driver = new.driver.get(net)
                if driver is None:
                    if net in target.ports:
                        return net
                    raise ValueError("net %s of the target has no driver" % net)
                instance, pin = driver
                master, pins = target.instances[instance]
                if cells[master].get("macro"):
                    result = routed.instances[instance][1][pin]
                elif cells[master]["sequential"]:
                    register = register_name(instance)
                    if register in added_registers:
                        result = register_output.setdefault((register, pin), fresh_net(unit_of(instance)))
                    else:
                        routed_net, routed_pin = routed_outputs[register]
                        result = routed_net if routed_pin == pin else invert(routed_net, unit)
                else:
                    connections = {}
                    output = fresh_net(unit)
                    exact_copies[net] = output
                    for other_pin, other_net in pins.items():
                        if cells[master]["pins"][other_pin]["direction"] == "output":
                            if other_pin == pin:
                                connections[other_pin] = output
                        else:
                            connections[other_pin] = copy_exact(other_net, unit)
                    patch["cells"].append({"name": fresh_cell(unit), "master": master, "pins": connections})
                    return output
                exact_copies[net] = result
                return result

            def copy(net, unit):
                """A net of the routed netlist, old or new, with the function of the target's net."""
                if net in copies:
                    return copies[net]
                if net.startswith("const"):
                    return net
                value = new.get(net)
                match = None
                if value not in (0, mask) and net not in blocked:
                    match = by_value.get(value)
                if match is not None and (net, match[0]) not in blocked_pairs:
                    copies[net] = match[0]
                    used_matches[net] = match[0]
                    return match[0]
                driver = new.driver.get(net)
                if driver is None:
                    if net in target.ports:
                        copies[net] = net
                        return net
                    raise ValueError("net %s of the target has no driver" % net)
                instance, pin = driver
                master, pins = target.instances[instance]
                if cells[master]["sequential"]:
                    register = register_name(instance)
                    if register not in added_registers:
                        raise ValueError("register %s of the target is missing its routed twin" % register)
                    result = register_output.setdefault((register, pin), fresh_net(unit_of(instance)))
                    copies[net] = result
                    return result
                complement = by_value.get(mask ^ value) if value not in (0, mask) else None
                if complement is not None and master.startswith("INV"):
                    pass
                cell_name = fresh_cell(unit)
                output = fresh_net(unit)
                copies[net] = output
                connections = {}
                for other_pin, other_net in pins.items():
                    if cells[master]["pins"][other_pin]["direction"] == "output":
                        connections[other_pin] = output if other_pin == pin else None
                    else:
                        connections[other_pin] = copy(other_net, unit)
                patch["cells"].append({"name": cell_name, "master": master,
                                       "pins": {key: value for key, value in connections.items() if value is not None}})
                return output

            def gate(unit, master, pins):
                cell_name = fresh_cell(unit)
                output = fresh_net(unit)
                connections = dict(pins)
                connections["Y"] = output
                patch["cells"].append({"name": cell_name, "master": master, "pins": connections})
                return output

            inverted = {}

            def invert(net, unit):
                if net not in inverted:
                    inverted[net] = gate(unit, "INVx1_ASAP7_75t_L", {"A": net})
                return inverted[net]

            def cone_cost(net, seen):
                """Cells that copying the target net would add, roughly."""
                if net in seen or net.startswith("const") or net in copies:
                    return 0
                seen.add(net)
                value = new.get(net)
                if value not in (0, mask) and value in by_value:
                    return 0
                driver = new.driver.get(net)
                if driver is None:
                    return 0
                instance, _ = driver
                master, pins = target.instances[instance]
                if cells[master]["sequential"]:
                    return 0
                total = 1
                for other_pin, other_net in pins.items():
                    if cells[master]["pins"][other_pin]["direction"] != "output":
                        total += cone_cost(other_net, seen)
                        if total > 64:
                            return total
                return total

            def candidates(net, depth):
                """Target nets in the cone behind a net, nearest first."""
                found = []
                frontier = [net]
                seen = {net}
                for _ in range(depth):
                    following = []
                    for item in frontier:
                        driver = new.driver.get(item)
                        if driver is None:
                            continue
                        master, pins = target.instances[driver[0]]
                        if cells[master]["sequential"]:
                            continue
                        for other_pin, other_net in pins.items():
                            if cells[master]["pins"][other_pin]["direction"] == "output" or other_net in seen:
                                continue
                            seen.add(other_net)
                            following.append(other_net)
                            found.append(other_net)
                    frontier = following
                return found

            def rectify(key, unit):
                """One gate between the routed sink's own net and a side signal,
                where that rebuilds the target's function: AND, OR, XOR or a hold
                mux. Returns None when no side signal of small cost fits."""
                kind, name, pin = key
                target_value = new.get(new_sinks[key])
                old_net = old_sinks[key]
                old_value = old.get(old_net)
                care = mask
                if kind == "register":
                    care = enable_value(new_gates.get(name, []), new, target, mask)
                state = None
                if kind == "register" and ("register", name) in drawn:
                    state = drawn[("register", name)]
                best = None
                for side in candidates(new_sinks[key], 4):
                    value = new.get(side)
                    if value in (0, mask):
                        continue
                    cost = cone_cost(side, set())
                    if best is not None and cost >= best[0]:
                        continue
                    for negated, side_value in ((False, value), (True, mask ^ value)):
                        forms = [("and", old_value & side_value), ("or", old_value | side_value),
                                 ("xor", old_value ^ side_value)]
                        if state is not None:
                            forms.append(("hold", (side_value & state) | (~side_value & old_value & mask)))
                        for form, result in forms:
                            if (result ^ target_value) & care == 0:
                                extra = {"and": 1, "or": 1, "xor": 1, "hold": 3}[form] + int(negated)
                                if best is None or cost + extra < best[0]:
                                    best = (cost + extra, side, negated, form)
                if best is None or best[0] >= cone_cost(new_sinks[key], set()):
                    return None
                _, side, negated, form = best
                side_net = copy(side, unit)
                if negated:
                    side_net = invert(side_net, unit)
                if form == "and":
                    return gate(unit, "AND2x2_ASAP7_75t_L", {"A": old_net, "B": side_net})
                if form == "or":
                    return gate(unit, "OR2x2_ASAP7_75t_L", {"A": old_net, "B": side_net})
                if form == "xor":
                    return gate(unit, "XOR2xp5_ASAP7_75t_L", {"A": old_net, "B": side_net})
                register_net = routed_outputs[name]
                if register_net[1] == "QN":
                    state_net = invert(register_net[0], unit)
                else:
                    state_net = register_net[0]
                return gate(unit, "AO22x1_ASAP7_75t_L", {"A1": side_net, "A2": state_net,
                                                          "B1": invert(side_net, unit), "B2": old_net})

            routed_outputs = {}
            for instance, (master, pins) in routed.instances.items():
                if cells[master]["sequential"] and not master.startswith("ICG"):
                    for output_pin in ("QN", "Q"):
                        if output_pin in pins:
                            routed_outputs[register_name(instance)] = (pins[output_pin], output_pin)
                            break

            for key in changed:
                kind, name, pin = key
                unit = unit_of(name)
                net = new_sinks[key]
                source = None
                if key in exact_sinks:
                    source = copy_exact(net, unit)
                elif arguments.rectify and kind in ("register", "gate") and key not in copied_sinks:
                    source = rectify(key, unit)
                if source is None:
                    source = copy(net, unit)
                patch["changed"].append({"kind": kind, "name": name, "pin": pin, "net": source})
            for key in added:
                kind, name, pin = key
                if kind != "register":
                    raise ValueError("the target adds a %s (%s), which the patch does not place" % (kind, name))
                instance = next(instance for instance in target.instances if register_name(instance) == name)
                master, pins = target.instances[instance]
                source = copy(pins[pin], unit_of(name))
                clock_net = pins.get("CLK")
                twin = None
                for other, (other_master, other_pins) in target.instances.items():
                    if other_pins.get("CLK") == clock_net and register_name(other) not in added_registers \
                            and cells[other_master]["sequential"] and not other_master.startswith("ICG") \
                            and register_name(other) in {register_name(name) for name in routed.instances}:
                        twin = register_name(other)
                        break
                if twin is None:
                    raise ValueError("no routed register shares the clock of %s" % name)
                outputs = {pin_name: register_output.get((name, pin_name)) for pin_name in ("QN", "Q")}
                if all(value is None for value in outputs.values()):
                    outputs["QN"] = register_output.setdefault((name, "QN"), fresh_net(unit_of(name)))
                patch["registers"].append({"name": instance, "master": master, "data": source,
                                           "clock_like": twin, "outputs": {k: v for k, v in outputs.items() if v}})
            for key in removed:
                patch["removed"].append(list(key))

            # the patch must rebuild every changed pin: simulate its cells on the routed values
            check = dict(old.value)
            for register in patch["registers"]:
                for pin, net in register["outputs"].items():
                    state = drawn.get(("register", register_name(register["name"])))
                    if state is None:
                        raise ValueError("register %s never drew a state" % register["name"])
                    check[net] = state if pin == "Q" else mask ^ state
            remaining = list(patch["cells"])
            progress = True
            while remaining and progress:
                progress = False
                for cell in list(remaining):
                    master = cell["master"]
                    inputs = {pin: net for pin, net in cell["pins"].items() if cells[master]["pins"][pin]["direction"] != "output"}
                    if not all(net in check for net in inputs.values()):
                        continue
                    values = {pin: check[net] for pin, net in inputs.items()}
                    for pin, net in cell["pins"].items():
                        if cells[master]["pins"][pin]["direction"] == "output":
                            check[net] = compile_function(cells[master]["pins"][pin]["function"], list(values))(values, mask)
                    remaining.remove(cell)
                    progress = True
            if remaining:
                raise ValueError("%d patch cells could not be evaluated" % len(remaining))
            failures = 0
            for item in patch["changed"]:
                key = (item["kind"], item["name"], item["pin"])
                difference = check.get(item["net"], -1) ^ new.get(new_sinks[key])
                if key[0] == "register":
                    difference &= enable_value(new_gates.get(key[1], []), new, target, mask)
                if difference:
                    print("patch check failed on %s %s/%s" % key, file=sys.stderr)
                    failures += 1
            for register in patch["registers"]:
                key = ("register", register_name(register["name"]), "D")
                if check.get(register["data"]) != new.get(new_sinks[key]):
                    print("patch check failed on the new register %s" % register["name"], file=sys.stderr)
                    failures += 1

            # The matching may take a net for another whose function differs only on
            # patterns that it never drew. A patched copy of the routed netlist must
            # therefore equal the target at every pin on fresh patterns too.
            patched = Netlist.__new__(Netlist)
            patched.ports = dict(routed.ports)
            patched.aliases = []
            patched.instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()}
            register_instance = {register_name(name): name for name, (master, pins) in routed.instances.items()
                                 if cells[master]["sequential"]}
            for cell in patch["cells"]:
                patched.instances[cell["name"]] = (cell["master"], dict(cell["pins"]))
            for register in patch["registers"]:
                pins = {"D": register["data"]}
                pins.update(register["outputs"])
                pins["CLK"] = routed.instances[register_instance[register["clock_like"]]][1]["CLK"]
                patched.instances[register["name"]] = (register["master"], pins)
            for item in patch["changed"]:
                name = register_instance[item["name"]] if item["kind"] == "register" else item["name"]
                patched.instances[name][1][item["pin"]] = item["net"]
            verify_generator = random.Random(arguments.seed + 1000003 * attempt)
            verify_drawn = {}

            def verify_sources(key):
                if key not in verify_drawn:
                    verify_drawn[key] = biased_bits(verify_generator, arguments.verify_patterns)
                return verify_drawn[key]

            check_old = Simulation(patched, cells, verify_sources, arguments.verify_patterns, arguments.scan_enable)
            check_new = Simulation(target, cells, verify_sources, arguments.verify_patterns, arguments.scan_enable)
            check_gates = clock_gates(patched, check_old, cells)
            check_sinks = sink_pins(patched, cells, arguments.ignore_port)
            for gate, old_gate in gate_pairs.items():
                check_sinks[("gate", old_gate, "ENA")] = patched.instances[old_gate][1]["ENA"]
            verify_failures = 0
            verify_mask = 0
            for key, net in sorted(new_sinks.items()):
                if key not in check_sinks:
                    print("verify: %s %s %s is missing from the patched netlist" % key, file=sys.stderr)
                    verify_failures += 1
                    continue
                difference = check_old.get(check_sinks[key]) ^ check_new.get(net)
                if key[0] == "register":
                    # next states, each register through its own netlist's gates
                    full = check_new.mask
                    state = verify_sources(("register", key[1]))
                    enable_new = enable_value(new_gates.get(key[1], []), check_new, target, full)
                    enable_old = enable_value(check_gates.get(key[1], []), check_old, patched, full)
                    next_new = (enable_new & check_new.get(net)) | (~enable_new & state & full)
                    next_old = (enable_old & check_old.get(check_sinks[key])) | (~enable_old & state & full)
                    difference = next_new ^ next_old
                if difference:
                    verify_mask |= difference
                    print("verify: %s %s %s differs on %d of %d fresh patterns"
                          % (key + (bin(difference).count("1"), arguments.verify_patterns)), file=sys.stderr)
                    verify_failures += 1
            print("verified on %d fresh patterns: %d pins differ" % (arguments.verify_patterns, verify_failures))
            if verify_failures == 0:
                break
            positions = [index for index in range(arguments.verify_patterns) if (verify_mask >> index) & 1][:512]
            print("attempt %d: %d pins differ, %d patterns join the matching set" % (attempt, verify_failures, len(positions)))
            for key in list(drawn):
                value = verify_drawn.get(key)
                bits = 0
                for offset, index in enumerate(positions):
                    bit = generator.getrandbits(1) if value is None else (value >> index) & 1
                    bits |= bit << offset
                drawn[key] |= bits << width
            width += len(positions)

        # The patterns leave rare conditions untried. Each net of the target
        # that the patch took for a routed net is therefore proved on its own
        # by ABC, and a pair that the proof refutes is never matched again.
        # With every match proved and every other cell copied, the patched
        # netlist equals the target, which a proof of every pin then checks.
        proof_dir = arguments.out.rsplit(".", 1)[0] + "_proof"
        os.makedirs(proof_dir, exist_ok=True)

        def write_pair(old_name, new_name, old_netlist, old_sinks_map, old_gates_map, new_sinks_map, new_gates_map):
            inputs = set()
            old_lines, outputs = write_blif(proof_dir, old_netlist, cells, old_sinks_map, old_gates_map,
                                            arguments.scan_enable, inputs)
            new_lines, _ = write_blif(proof_dir, target, cells, new_sinks_map, new_gates_map,
                                      arguments.scan_enable, inputs)
            for file_name, model_lines in ((old_name, old_lines), (new_name, new_lines)):
                with open(os.path.join(proof_dir, file_name), "w") as handle:
                    handle.write(".model edec\n.inputs %s\n.outputs %s\n" % (" ".join(sorted(inputs)), " ".join(outputs)))
                    handle.write("\n".join(model_lines))
                    handle.write("\n.end\n")
            return outputs

        refuted_matches = 0
        for target_net, routed_net in sorted(used_matches.items()):
            if (target_net, routed_net) in proven_pairs:
                continue
            key = ("net", target_net, "x")
            write_pair("match_old.blif", "match_new.blif", routed, {key: routed_net}, {}, {key: target_net}, {})
            wrong, _ = prove("match_old.blif", "match_new.blif", proof_dir)
            if wrong:
                blocked_pairs.add((target_net, routed_net))
                refuted_matches += 1
            else:
                proven_pairs.add((target_net, routed_net))
        print("proof round %d: %d of %d matched nets refuted" % (proof_round, refuted_matches, len(used_matches)))
        if refuted_matches:
            continue

        compared = {key: check_sinks[key] for key in new_sinks}
        outputs = write_pair("patched.blif", "target.blif", patched, compared, check_gates, new_sinks, new_gates)
        refuted, counterexample = prove("patched.blif", "target.blif", proof_dir)
        output_keys = {"o_" + re.sub(r"[^A-Za-z0-9_]", "_", "%s_%s_%s" % key): key for key in new_sinks}
        refuted_keys = [output_keys[name] for name in refuted if name in output_keys]
        print("proof round %d: %d of %d pins refuted" % (proof_round, len(refuted_keys), len(outputs)))
        if refuted and not refuted_keys:
            raise ValueError("the proof refuted outputs that name no pin: %s" % refuted[:5])
        if not refuted_keys:
            proved = True
            break
        if arguments.check:
            for key in refuted_keys:
                print("  refuted %s %s %s" % key)
            sys.exit("CHECK FAILED: the netlist differs from the target at %d pins" % len(refuted_keys))
        # A one-gate form that the proof refutes is copied next round, and a
        # pin refuted again is rebuilt from registers, ports and memories.
        for key in refuted_keys:
            print("  refuted %s %s %s" % key)
            if key in copied_sinks:
                exact_sinks.add(key)
            copied_sinks.add(key)

    failures += verify_failures
    if not proved:
        print("the proof still refutes pins after %d rounds" % arguments.proof_rounds, file=sys.stderr)
        failures += 1
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    # the same as Tcl lists, one an item, for the layout stage
    with open(arguments.out.rsplit(".", 1)[0] + ".tcl.txt", "w") as handle:
        for net in patch["nets"]:
            handle.write(tcl_list(["net", net]) + "\n")
        for cell in patch["cells"]:
            pins = [word for pin, net in sorted(cell["pins"].items()) for word in (pin, net)]
            handle.write(tcl_list(["cell", cell["name"], cell["master"]] + pins) + "\n")
        for item in patch["changed"]:
            handle.write(tcl_list(["change", item["kind"], item["name"], item["pin"], item["net"]]) + "\n")
        for register in patch["registers"]:
            outputs = [word for pin, net in sorted(register["outputs"].items()) for word in (pin, net)]
            handle.write(tcl_list(["register", register["name"], register["master"], register["data"],
                                   register["clock_like"]] + outputs) + "\n")
    masters = defaultdict(int)
    for cell in patch["cells"]:
        masters[cell["master"]] += 1
    print("pins changed: %d, registers added: %d, removed: %d" % (len(changed), len(added), len(removed)))
    for item in patch["changed"]:
        print("  changed %s %s %s" % (item["kind"], item["name"], item["pin"]))
    for register in patch["registers"]:
        print("  added register %s (%s), clocked like %s" % (register["name"], register["master"], register["clock_like"]))
    for key in removed:
        print("  removed %s %s %s" % key)
    print("patch cells: %d (%s)" % (len(patch["cells"]), ", ".join("%s %d" % item for item in sorted(masters.items()))))
    if arguments.check and proved and not failures:
        print("CHECK PASSED: every register, clock-gate enable, memory input and port proved equal")
    if failures:
        sys.exit("the patch does not rebuild %d pins" % failures)


def tcl_list(words):
    for word in words:
        if any(character in word for character in "{}\\ \t\n"):
            raise ValueError("name %r does not fit a Tcl list" % word)
    return " ".join("{%s}" % word for word in words)


def expand_macro_buses(cells, macros):
    directions = {}
    for macro in macros:
        pins = cells[macro]["pins"]

        def direction(pin, pins=pins):
            base = pin.split("[")[0]
            return pins.get(base, {"direction": "input"})["direction"]
        directions[macro] = direction
    return directions


if __name__ == "__main__":
    main()
