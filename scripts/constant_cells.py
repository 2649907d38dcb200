#!/usr/bin/env python3
# scripts/constant_cells.py NETLIST.v [--liberty FILE ...] [--settings flow/settings.tcl] [--spares PREFIX]

import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict


class ParseError(Exception):
    pass


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def slow_libs(settings):
    command = f'source {settings}; puts [join $slow_libs " "]'
    result = subprocess.run(["tclsh"], input=command, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.split():
        fail(f"no Liberty list from {settings}: {result.stderr.strip()}")
    return result.stdout.split()


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"[^"\\]*(?:\\.[^"\\]*)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    lines = []
    line = 1
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(f"{path}:{line}: unexpected text")
        position = match.end()
        token = match.group()
        if not (token[0].isspace() or token.startswith(("/*", "//", "\\\n"))):
            tokens.append(token)
            lines.append(line)
        line += token.count("\n")
    if position != len(text):
        raise ParseError(f"{path}:{line}: unexpected text")
    return tokens, lines


def liberty_groups(path):
    # nested groups as (kind, args, attributes, children)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    tokens, lines = liberty_tokens(text, path)
    index = 0

    def group(kind, args):
        nonlocal index
        attributes = {}
        children = []
        while True:
            if index >= len(tokens):
                raise ParseError(f"{path}: group {kind} ({','.join(args)}) not closed")
            token = tokens[index]
            if token == "}":
                index += 1
                return (kind, args, attributes, children)
            name = token
            index += 1
            following = tokens[index] if index < len(tokens) else ""
            if following == ":":
                # some kit files end a simple attribute at the line, without a semicolon
                value = []
                line = lines[index]
                index += 1
                while tokens[index] not in (";", "}") and lines[index] == line:
                    value.append(tokens[index])
                    index += 1
                if tokens[index] == ";":
                    index += 1
                attributes[name] = " ".join(value).strip('"')
            elif following == "(":
                index += 1
                values = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        values.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    children.append(group(name, values))
                else:
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
                    attributes.setdefault(name, values)
            else:
                raise ParseError(f"{path}: unexpected {name!r} {following!r} in {kind}")

    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise ParseError(f"{path}: no library group")
    index = 0
    top = None
    while index < len(tokens):
        kind = tokens[index]
        if tokens[index + 1] != "(":
            raise ParseError(f"{path}: unexpected {kind!r} at top level")
        close = tokens.index(")", index)
        args = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
        if tokens[close + 1] != "{":
            raise ParseError(f"{path}: group {kind} has no body")
        index = close + 2
        top = group(kind, args)
    return top


SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = set()
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"{path}: no such Liberty file")
        try:
            library = liberty_groups(path)
        except ParseError as error:
            fail(str(error))
        for kind, args, attributes, children in library[3]:
            if kind != "cell":
                continue
            cell = Cell(args[0])
            if "clock_gating_integrated_cell" in attributes:
                cell.sequential = True
            for child_kind, child_args, child_attributes, _ in children:
                if child_kind in SEQUENTIAL_GROUPS:
                    cell.sequential = True
                if child_kind == "bus":
                    cell.sequential = True
                    cell.buses.update(child_args)
                    continue
                if child_kind != "pin":
                    continue
                direction = child_attributes.get("direction")
                for pin in child_args:
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs[pin] = child_attributes.get("function")
                    elif direction == "internal":
                        continue
                    else:
                        fail(f"{path}: cell {cell.name} pin {pin} has direction {direction}")
            if cell.name in cells:
                continue
            cells[cell.name] = cell
    return cells


# Liberty functions, compiled to bitwise Python expressions over truth tables

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def compile_function(text, pins, cell):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("pin", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = peek()
        if kind == "op" and value == "!":
            take()
            return f"(~{primary()})"
        if kind == "op" and value == "(":
            take()
            inner = expression()
            if take() != ("op", ")"):
                raise ParseError(f"{cell}: unbalanced function {text!r}")
            result = f"({inner})"
        elif kind == "pin":
            take()
            if value not in pins:
                raise ParseError(f"{cell}: function {text!r} names {value}, no input pin")
            result = f"v[{pins.index(value)}]"
        elif kind == "const":
            take()
            result = "m" if value == "1" else "0"
        else:
            raise ParseError(f"{cell}: cannot read function {text!r}")
        while peek() == ("op", "'"):
            take()
            result = f"(~{result})"
        return result

    def factor():
        terms = [primary()]
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                terms.append(primary())
            elif kind in ("pin", "const") or (kind == "op" and value in "(!"):
                terms.append(primary())
            else:
                return " & ".join(terms)

    def exclusive():
        terms = [factor()]
        while peek() == ("op", "^"):
            take()
            terms.append(f"({factor()})")
        return " ^ ".join(terms)

    def expression():
        terms = [exclusive()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(f"({exclusive()})")
        return " | ".join(terms)

    body = expression()
    if position != len(tokens):
        raise ParseError(f"{cell}: cannot read function {text!r}")
    return eval(f"lambda v, m: ({body}) & m")


# Verilog

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[().,;\[\]:{}=#]",
    re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_tokens(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    lines = []
    line = 1
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        token = match.group()
        position = match.end()
        if not (token[0].isspace() or token.startswith(("//", "/*", "(*"))):
            tokens.append(token)
            lines.append(line)
        line += token.count("\n")
    if position != len(text):
        raise ParseError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
    return tokens, lines


def net_name(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else token
    return token


class Netlist:
    def __init__(self):
        self.module = None
        self.instances = []
        self.assigns = []


def read_verilog(path):
    tokens, lines = verilog_tokens(path)
    netlist = Netlist()
    index = 0

    def where():
        return f"{path}:{lines[min(index, len(lines) - 1)]}"

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index] != value:
            found = tokens[index] if index < len(tokens) else "end of file"
            raise ParseError(f"{where()}: expected {value!r}, found {found!r}")
        index += 1

    def take():
        nonlocal index
        if index >= len(tokens):
            raise ParseError(f"{path}: unexpected end of file")
        index += 1
        return tokens[index - 1]

    # a connection: a net, a bit of a bus, a literal or a concatenation of these
    def expression():
        token = take()
        if token == "{":
            parts = [expression()]
            while tokens[index] == ",":
                take()
                parts.append(expression())
            expect("}")
            return ("concat", parts)
        if "'" in token:
            return ("literal", token)
        if not (token.startswith("\\") or SIMPLE_NAME.match(token)):
            raise ParseError(f"{where()}: expected a net, found {token!r}")
        name = net_name(token)
        if index < len(tokens) and tokens[index] == "[":
            take()
            high = take()
            if tokens[index] == ":":
                take()
                low = take()
                expect("]")
                return ("range", name, int(high), int(low))
            expect("]")
            return ("net", f"{name}[{int(high)}]")
        return ("net", name)

    while index < len(tokens):
        if tokens[index] != "module":
            raise ParseError(f"{where()}: expected module, found {tokens[index]!r}")
        if netlist.module is not None:
            raise ParseError(f"{where()}: a second module, the netlist must be flat")
        take()
        netlist.module = net_name(take())
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "supply0", "supply1"):
                while take() != ";":
                    pass
            elif token == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                netlist.assigns.append((left, right, where()))
            elif token.startswith("\\") or SIMPLE_NAME.match(token):
                cell = token
                if tokens[index] == "#":
                    raise ParseError(f"{where()}: parameters on instance of {cell}")
                name = take().lstrip("\\")
                expect("(")
                pins = {}
                while tokens[index] != ")":
                    expect(".")
                    pin = take()
                    expect("(")
                    if tokens[index] == ")":
                        pins[pin] = None
                    else:
                        pins[pin] = expression()
                    expect(")")
                    if tokens[index] == ",":
                        take()
                    elif tokens[index] != ")":
                        raise ParseError(f"{where()}: expected ',' or ')' in instance {name}")
                expect(")")
                expect(";")
                netlist.instances.append((name, cell, pins, where()))
            else:
                raise ParseError(f"{where()}: cannot read statement at {token!r}")
    if netlist.module is None:
        raise ParseError(f"{path}: no module")
    return netlist


def literal_value(token, where):
    match = re.fullmatch(r"1'[bB]([01])", token)
    if not match:
        raise ParseError(f"{where}: literal {token} on a single pin")
    return int(match.group(1))


def bits(expression, where):
    kind = expression[0]
    if kind == "net":
        return [expression[1]]
    if kind == "literal":
        return [("const", literal_value(expression[1], where))]
    if kind == "concat":
        result = []
        for part in expression[1]:
            result += bits(part, where)
        return result
    name, high, low = expression[1:]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance and instance.startswith("u_") else None


def find_constants(netlist, cells):
    constant = {}
    drivers = {}
    readers = defaultdict(list)
    evaluated = []

    for left, right, where in netlist.assigns:
        targets, sources = bits(left, where), bits(right, where)
        if len(targets) != len(sources):
            raise ParseError(f"{where}: assign of {len(sources)} bits to {len(targets)}")
        for target, source in zip(targets, sources):
            if isinstance(target, tuple):
                raise ParseError(f"{where}: assign to a literal")
            if target in drivers:
                raise ParseError(f"{where}: {target} has a second driver")
            drivers[target] = ("assign", where)
            if isinstance(source, tuple):
                constant[target] = source[1]
            else:
                readers[source].append(("assign", target))

    # each combinational cell as (instance, cell, input bits, output nets, functions)
    physical = 0
    for name, cell_name, pins, where in netlist.instances:
        cell = cells.get(cell_name)
        if cell is None and not pins:
            physical += 1
            continue
        if cell is None:
            raise ParseError(f"{where}: {cell_name} is in no Liberty file")
        for pin in pins:
            if pin not in cell.inputs and pin not in cell.outputs and pin not in cell.buses:
                raise ParseError(f"{where}: {name} connects {pin}, no pin of {cell_name}")
        if cell.sequential or not cell.outputs:
            continue
        inputs = []
        for pin in cell.inputs:
            expression = pins.get(pin)
            if expression is None:
                raise ParseError(f"{where}: input {pin} of {name} ({cell_name}) is not connected")
            signal = bits(expression, where)
            if len(signal) != 1:
                raise ParseError(f"{where}: {len(signal)} bits on pin {pin} of {name}")
            inputs.append(signal[0])
        outputs = []
        for pin, function in cell.outputs.items():
            if function is None:
                raise ParseError(f"{cell_name}: output {pin} has no function")
            compiled = compile_function(function, cell.inputs, cell_name)
            expression = pins.get(pin)
            net = None
            if expression is not None:
                signal = bits(expression, where)
                if len(signal) != 1 or isinstance(signal[0], tuple):
                    raise ParseError(f"{where}: output {pin} of {name} is not a single net")
                net = signal[0]
                if net in drivers:
                    raise ParseError(f"{where}: {net} has a second driver ({name})")
                drivers[net] = (name, where)
            outputs.append((pin, net, compiled))
        record = (name, cell_name, inputs, outputs)
        evaluated.append(record)
        for signal in inputs:
            if not isinstance(signal, tuple):
                readers[signal].append(("cell", record))

    # A cell output is constant when it takes one value over every value of its
    # non-constant input nets, so a pin pair on one net (A*!A) counts too.
    constant_pins = {}

    def evaluate(record):
        name, cell_name, inputs, outputs = record
        free = []
        for signal in inputs:
            if not isinstance(signal, tuple) and signal not in constant and signal not in free:
                free.append(signal)
        mask = (1 << (1 << len(free))) - 1
        tables = []
        for signal in inputs:
            if isinstance(signal, tuple):
                tables.append(mask if signal[1] else 0)
            elif signal in constant:
                tables.append(mask if constant[signal] else 0)
            else:
                position = free.index(signal)
                table = 0
                for row in range(1 << len(free)):
                    if row >> position & 1:
                        table |= 1 << row
                tables.append(table)
        changed = []
        for pin, net, compiled in outputs:
            if (name, pin) in constant_pins:
                continue
            result = compiled(tables, mask)
            if result in (0, mask):
                value = 1 if result else 0
                constant_pins[(name, pin)] = (record, value)
                if net is not None:
                    constant[net] = value
                    changed.append(net)
        return changed

    pending = [net for net in constant]
    for record in evaluated:
        pending += evaluate(record)
    while pending:
        net = pending.pop()
        for kind, reader in readers.get(net, []):
            if kind == "assign":
                if reader not in constant:
                    constant[reader] = constant[net]
                    pending.append(reader)
            else:
                pending += evaluate(reader)
    return constant_pins, constant, drivers, physical


def main():
    parser = argparse.ArgumentParser(description="List the cells of a flat netlist whose output is constant.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: slow_libs of the settings)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--spares", metavar="PREFIX",
                        help="instances whose names start with PREFIX are spare cells, listed apart and not counted")
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        fail(f"{args.netlist}: no such netlist")
    libraries = args.liberty or slow_libs(args.settings)
    cells = read_liberty(libraries)
    try:
        netlist = read_verilog(args.netlist)
        constant_pins, constant_nets, drivers, physical = find_constants(netlist, cells)
    except ParseError as error:
        fail(str(error))

    # tie cells are the sources, not findings
    tie_cells = {name for name, cell in cells.items() if not cell.sequential and cell.outputs and not cell.inputs}
    found = {}
    for (name, pin), (record, value) in constant_pins.items():
        if record[1] in tie_cells:
            continue
        found.setdefault(name, (record, []))[1].append(f"{pin}={value}")

    # Cells at the top (repair buffers) take the unit of their constant driver.
    def unit(name, record, seen=()):
        own = unit_of(name)
        if own:
            return own
        for signal in record[2]:
            driver = drivers.get(signal)
            if driver and driver[0] != "assign" and driver[0] not in seen:
                if unit_of(driver[0]):
                    return unit_of(driver[0])
                if driver[0] in found:
                    return unit(driver[0], found[driver[0]][0], seen + (name,))
        return "top"

    def tied(record):
        inputs = record[2]
        count = sum(1 for signal in inputs if isinstance(signal, tuple) or signal in constant_nets)
        return f"{count}/{len(inputs)}"

    rows = []
    spare_rows = []
    for name, (record, values) in sorted(found.items()):
        row = (name, record[1], unit(name, record), " ".join(sorted(values)), tied(record))
        if args.spares and name.startswith(args.spares):
            spare_rows.append(row)
        else:
            rows.append(row)

    def every_input(row):
        return row[4].split("/")[0] == row[4].split("/")[1]

    # tap, fill and decoupling cells without Liberty have no connections
    print(f"netlist: {args.netlist} ({len(netlist.instances)} instances, {physical} without pins or timing, "
          f"{len(libraries)} Liberty files)")
    if rows:
        print("instance\tcell\tunit\toutput\tconstant inputs")
        for row in rows:
            print("\t".join(row))
    if spare_rows:
        print(f"spare cells ({args.spares}*), not counted")
        print("instance\tcell\tunit\toutput\tconstant inputs")
        for row in spare_rows:
            print("\t".join(row))
    by_unit = Counter(row[2] for row in rows)
    summary = ", ".join(f"{name} {count}" for name, count in sorted(by_unit.items()))
    print(f"constant-output cells: {len(rows)}" + (f" ({summary})" if summary else ""))
    print(f"of these with every input constant: {sum(1 for row in rows if every_input(row))}")
    if args.spares:
        print(f"spare cells with a constant output: {len(spare_rows)} "
              f"({sum(1 for row in spare_rows if every_input(row))} with every input constant)")
    sys.exit(1 if rows else 0)


if __name__ == "__main__":
    main()
