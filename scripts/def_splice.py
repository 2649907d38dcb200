#!/usr/bin/env python3
# scripts/def_splice.py --base BASE.def --patched PATCHED.def --routed ROUTED.def --nets CHANGED.txt
#   --kept KEPT.txt --lef TECH.lef --out SPLICED.def [--top-layer M5]

import argparse
import re
import sys

WIRING_START = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
STATEMENT = re.compile(r"^\s*(\+ ROUTED|\+ FIXED|\+ COVER|NEW) (.*?)(?: ;)?\s*$")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


class SpliceError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")


def read_names(path):
    names = []
    for number, line in enumerate(read_lines(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if len(line.split()) != 1:
            raise SpliceError(f"{path}:{number}: unread line: {line}")
        names.append(line)
    return names


def read_lef(path):
    """Layer order and types, and each via's rectangles by layer."""
    layers = []
    vias = {}
    via = None
    layer = None
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if via is None and words[0] == "LAYER" and len(words) == 2:
            layers.append([words[1], None])
        elif via is None and words[0] == "TYPE" and layers and layers[-1][1] is None:
            layers[-1][1] = words[1]
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = {}
        elif via is not None and words[0] == "LAYER":
            layer = words[1]
            vias[via].setdefault(layer, [])
        elif via is not None and words[0] == "RECT" and layer is not None:
            values = [round(float(value) * 1000) for value in words[1:5]]
            vias[via][layer].append(values)
        elif via is not None and words[:2] == ["END", via]:
            via = None
            layer = None
    if not layers or not vias:
        raise SpliceError(f"{path} has no layers or no vias")
    return layers, vias


def allowed_layers(layers, top):
    """Routing layers from M1 up to top, with the cut layers between them."""
    names = [name for name, kind in layers]
    routing = [name for name, kind in layers if kind == "ROUTING"]
    if top not in routing:
        raise SpliceError(f"{top} is not a routing layer of the LEF")
    first = names.index(routing[0])
    last = names.index(top)
    return set(names[first:last + 1])


def def_via_layers(lines):
    """Layers of the vias that a DEF's VIAS section defines."""
    vias = {}
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside and line.strip().startswith("- "):
            name = line.split()[1]
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            if found:
                vias[name] = {layer: [] for layer in found.groups()}
            else:
                vias[name] = {layer: [] for layer in re.findall(r"\+ RECT (\S+)", line)}
            if not vias[name]:
                raise SpliceError(f"unread via definition: {line.strip()}")
    return vias


def split_def(lines, path):
    """Lines before the NETS section, its header, its entries and the rest."""
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
        end = next(index for index in range(start, len(lines)) if lines[index] == "END NETS")
    except StopIteration:
        raise SpliceError(f"{path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            if current is not None:
                raise SpliceError(f"{path}: net entry without its end before: {line.strip()}")
            current = [line]
            name = line.split()[1]
        elif current is not None:
            current.append(line)
        else:
            raise SpliceError(f"{path}: unread line in NETS: {line}")
        if current is not None and line.rstrip().endswith(";"):
            if name in entries:
                raise SpliceError(f"{path}: net {name} is written twice")
            entries[name] = current
            order.append(name)
            current = None
    if current is not None:
        raise SpliceError(f"{path}: the last net entry has no end")
    return lines[:start], lines[start], entries, order, lines[end:]


SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "REGIONS", "GROUPS",
            "PROPERTYDEFINITIONS", "STYLES", "FILLS", "COMPONENTMASKSHIFT", "SCANCHAINS", "PINPROPERTIES", "SLOTS",
            "NETS")


def sections(lines):
    """Section lines by keyword; single-line statements are grouped by keyword."""
    found = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip() or line[0].isspace():
            index += 1
            continue
        keyword = line.split()[0]
        if keyword in SECTIONS:
            try:
                end = lines.index(f"END {keyword}", index + 1)
            except ValueError:
                raise SpliceError(f"section {keyword} has no end")
            found[keyword] = lines[index:end + 1]
            index = end + 1
        else:
            found.setdefault(keyword, []).append(line)
            index += 1
    return found


def connections(entry, path):
    """The pins of a net entry, from its lines up to the first + keyword."""
    text = " ".join(entry)
    head = text.split(" + ", 1)[0].rstrip(" ;")
    pins = re.findall(r"\( (\S+) (\S+) \)", head)
    if head.count("(") != len(pins):
        raise SpliceError(f"{path}: unread connections of {entry[0].split()[1]}")
    return sorted(pins)


def wiring(entry, path):
    """Header lines and wiring statements (keyword removed) of a net entry."""
    name = entry[0].split()[1]
    start = next((index for index, line in enumerate(entry) if WIRING_START.match(line)), len(entry))
    header = entry[:start]
    if start == len(entry):
        header = header[:-1] + [re.sub(r"\s*;\s*$", "", header[-1])]
    elif any(re.search(r"\bROUTED\b", line) for line in header):
        raise SpliceError(f"{path}: unread wiring of {name}")
    statements = []
    for line in entry[start:]:
        match = STATEMENT.match(line)
        if not match or " NEW " in f" {match.group(2)} ":
            raise SpliceError(f"{path}: unread wiring line of {name}: {line.strip()}")
        statements.append(match.group(2))
    return header, statements


def parse_statement(body, vias, context):
    """Layers that one wiring statement draws on, its via and its points."""
    words = body.split()
    layer = words[0]
    rest = body[len(layer):].strip()
    if rest.startswith("TAPER "):
        rest = rest[len("TAPER "):]
    elif re.match(r"(TAPERRULE|STYLE|MASK|VIRTUAL)\b", rest):
        raise SpliceError(f"{context}: unread wiring statement: {body}")
    points = []
    previous = (None, None)
    for x, y in POINT.findall(rest):
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        if x is None or y is None:
            raise SpliceError(f"{context}: a point without its first: {body}")
        points.append((x, y))
        previous = (x, y)
    tail = POINT.sub("", rest).split()
    via = None
    rect = None
    if tail[:1] == ["RECT"]:
        values = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        if not values or not points or len(tail) != 7:
            raise SpliceError(f"{context}: unread wiring statement: {body}")
        dx0, dy0, dx1, dy1 = (int(value) for value in values.groups())
        x, y = points[-1]
        rect = (x + dx0, y + dy0, x + dx1, y + dy1)
        used = {layer}
    elif tail:
        via = tail[0]
        if via not in vias or len(tail) > 2 or not points:
            raise SpliceError(f"{context}: unknown via or unread statement: {body}")
        used = set(vias[via])
        if len(points) > 1:
            used.add(layer)
    else:
        used = {layer}
    return {"layer": layer, "used": used, "via": via, "point": points[-1] if points else None, "rect": rect}


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def kept_statements(statements, vias, allowed, top, context):
    """The base's statements that a kept net keeps: all that reach beyond
    the allowed layers, and the patches on the pads of its vias up."""
    parsed = [(body, parse_statement(body, vias, context)) for body in statements]
    upper = [body for body, shape in parsed if not shape["used"] <= allowed]
    landings = []
    for body, shape in parsed:
        if shape["via"] and not shape["used"] <= allowed and top in vias[shape["via"]]:
            x, y = shape["point"]
            rects = vias[shape["via"]][top]
            if not rects:
                raise SpliceError(f"{context}: no {top} shape known for via {shape['via']}")
            landings += [(x + r[0], y + r[1], x + r[2], y + r[3]) for r in rects]
    patches = [body for body, shape in parsed
               if shape["rect"] and shape["layer"] == top and any(touches(shape["rect"], box) for box in landings)]
    return upper + patches


def splice(args):
    failures = []
    layers, vias = read_lef(args.lef)
    allowed = allowed_layers(layers, args.top_layer)
    base_lines = read_lines(args.base)
    patched_lines = read_lines(args.patched)
    routed_lines = read_lines(args.routed)
    for name, layer_set in def_via_layers(patched_lines).items():
        vias.setdefault(name, layer_set)

    base_before, base_header, base_nets, base_order, base_after = split_def(base_lines, args.base)
    before, header, patched_nets, order, after = split_def(patched_lines, args.patched)
    _, _, routed_nets, _, _ = split_def(routed_lines, args.routed)

    # Every section outside NETS must be the base's: no cell added, removed,
    # resized or moved, fill and taps included, and the same pins and supply
    # wiring. The routed DEF must place the same cells as well.
    base_sections = sections(base_before + base_after)
    patched_sections = sections(before + after)
    for keyword in sorted(set(base_sections) | set(patched_sections)):
        if base_sections.get(keyword) != patched_sections.get(keyword):
            failures.append(f"{keyword} of the patched DEF differs from the base's")
    if "COMPONENTS" not in base_sections:
        raise SpliceError(f"{args.base} has no COMPONENTS section")
    if sections(routed_lines).get("COMPONENTS") != patched_sections.get("COMPONENTS"):
        failures.append("the routed DEF's COMPONENTS differ from the patched DEF's")

    changed = set()
    for name in read_names(args.nets):
        if name not in patched_nets and name.replace("[", "\\[").replace("]", "\\]") in patched_nets:
            name = name.replace("[", "\\[").replace("]", "\\]")
        if name not in patched_nets:
            raise SpliceError(f"changed net {name} is not in {args.patched}")
        changed.add(name)
    if not changed:
        raise SpliceError(f"{args.nets} names no net")
    kept = set()
    for name in read_names(args.kept):
        if name not in changed and name.replace("[", "\\[").replace("]", "\\]") in changed:
            name = name.replace("[", "\\[").replace("]", "\\]")
        if name not in changed:
            raise SpliceError(f"kept net {name} is not a changed net")
        kept.add(name)

    # every other net exactly as in the base, connections and wiring
    held = 0
    for name in set(base_order) | set(order):
        if name in changed:
            continue
        if name not in patched_nets or name not in base_nets:
            failures.append(f"net {name} is only in the {'base' if name in base_nets else 'patched DEF'}")
        elif patched_nets[name] != base_nets[name]:
            failures.append(f"net {name} differs from the base's")
        else:
            held += 1

    # Changed nets: the patched connection lines, the routed wiring on the
    # allowed layers and, for a kept net, the base's wire beyond them. A
    # changed net that had such wire and is not kept would change an upper
    # mask.
    spliced = {}
    for name in sorted(changed):
        context = f"net {name}"
        if name not in routed_nets:
            failures.append(f"changed net {name} is not in the routed DEF")
            continue
        if connections(routed_nets[name], args.routed) != connections(patched_nets[name], args.patched):
            failures.append(f"changed net {name} has other pins in the routed DEF")
        head, _ = wiring(patched_nets[name], args.patched)
        _, routed = wiring(routed_nets[name], args.routed)
        outside = [body for body in routed if not parse_statement(body, vias, context)["used"] <= allowed]
        if outside:
            failures.append(f"{context} is routed on layers beyond {args.top_layer}: {outside[0]}")
        base_statements = wiring(base_nets[name], args.base)[1] if name in base_nets else []
        keep = kept_statements(base_statements, vias, allowed, args.top_layer, context)
        upper = [body for body in base_statements if not parse_statement(body, vias, context)["used"] <= allowed]
        if name in kept and not upper:
            failures.append(f"kept net {name} has no wire beyond {args.top_layer} in the base")
        if name not in kept and upper:
            failures.append(f"{context} loses {len(upper)} statements beyond {args.top_layer} and is not kept")
        statements = routed + (keep if name in kept else [])
        lines = list(head)
        for index, body in enumerate(statements):
            keyword = "+ ROUTED" if index == 0 else "NEW"
            lines.append(f"      {keyword} {body}")
        lines[-1] = lines[-1].rstrip() + " ;"
        spliced[name] = lines
        print(f"{name}: {len(routed)} routed statements, {len(keep) if name in kept else 0} kept, "
              f"{len(base_statements)} in the base")

    if failures:
        for failure in failures[:50]:
            print(f"ERROR: {failure}")
        if len(failures) > 50:
            print(f"ERROR: and {len(failures) - 50} more")
        raise SpliceError(f"{len(failures)} failures, no spliced DEF written")

    out = list(before) + [header]
    for name in order:
        out += spliced.get(name, patched_nets[name])
    out += after
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"held nets identical to the base: {held}")
    print(f"sections identical to the base: {', '.join(sorted(base_sections))}")
    print(f"wrote {args.out}: {len(changed)} changed nets, {len(kept)} with kept wire")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--kept", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top-layer", default="M5")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        splice(args)
    except SpliceError as error:
        print(f"ERROR: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
