# Placement picture of the edec block, with the cells coloured by unit

import os
import re
import subprocess
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import region_shares  # noqa: E402

# unit prefix, legend name, colour
UNITS = [
    ("u_packet", "packet unit", 0xE69F00),
    ("u_table", "table builder", 0xC0392B),
    ("u_lane0", "lane 0", 0x1F5FB4),
    ("u_lane1", "lane 1", 0x2CA02C),
    ("u_lane2", "lane 2", 0x8E44AD),
    ("u_lane3", "lane 3", 0x17A2B8),
    ("u_output", "output unit", 0xE84393),
]
OTHER = ("other: clock tree, repair", 0xA8A8A8)
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MIN_MACROS = 20

MACRO_FILL = 0xE4E4E4
REGION_EDGE = 0x101010
MACRO_EDGE = 0x303030
KEEPOUT_EDGE = 0xB00020
KEEPOUT_HATCH = 0xE8A0A8
DIE_EDGE = 0x606060
PIN_COLOUR = 0x000000
TEXT_COLOUR = 0x000000
# cells that an ECO added, resized or moved, drawn over everything
MARKED = ("changed by the ECO", 0xFF00FF)
MARK_GROW = 0.9
# spare cells and a frame around each of their groups
SPARE = ("spare cell group", 0x00A651)
SPARE_FRAME_GROW = 1.5
SPARE_FRAME_WIDTH = 0.8
BACKGROUND = "#ffffff"

# Sizes in um, chosen so that text stays readable at 480 px across.
MACRO_TEXT_SIZE = 8.0
KEEPOUT_TEXT_SIZE = 9.0
PIN_TEXT_SIZE = 6.5
LEGEND_TEXT_SIZE = 5.5
PIN_TICK = 3.0
PIN_TICK_WIDTH = 0.4
REGION_EDGE_WIDTH = 0.5
MARGIN = 13.0


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def parameter(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"give -rd {name}=...")
    return value


# LEF files from the flow settings, so the picture reads what the flow read

def lef_files(settings):
    if not os.path.isfile(settings):
        fail(f"no settings file {settings}")
    script = (f"source {{{settings}}}\n"
              "puts [join [concat $tech_lef $cell_lefs $macro_lefs] \\n]\n")
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"tclsh could not read {settings}: {run.stderr.strip()}")
    files = [line.strip() for line in run.stdout.splitlines() if line.strip()]
    for path in files:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
    return files


def read_lef_sizes(files):
    """Master name -> (width um, height um, class)."""
    masters = {}
    for path in files:
        name = None
        size = None
        kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, size, kind = words[1], None, None
                elif name is None:
                    continue
                elif words[0] == "CLASS" and kind is None and len(words) > 1:
                    kind = words[1].rstrip(";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size is not None:
                        masters[name] = (size[0], size[1], kind or "")
                    name = None
    return masters


# DEF: die, components, pins and blockages

def statements(lines):
    """Join the lines of a DEF section into its ';'-ended statements."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)


def point_after(words, keywords):
    for index, word in enumerate(words):
        if word in keywords and index + 4 < len(words) and words[index + 1] == "(":
            return int(float(words[index + 2])), int(float(words[index + 3])), words[index + 5]
    return None


def rects(words):
    found = []
    for index, word in enumerate(words):
        if word == "RECT":
            x0, y0 = words[index + 2], words[index + 3]
            x1, y1 = words[index + 6], words[index + 7]
            found.append((int(float(x0)), int(float(y0)), int(float(x1)), int(float(y1))))
    return found


def read_def(path):
    design = {"units": 1000, "die": None, "components": [], "pins": [],
              "blockages": []}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if head == "UNITS":
                    design["units"] = int(line.split()[3])
                elif head == "DIEAREA":
                    numbers = [int(float(word)) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section, body = head, []
                continue
            if head == "END" and line.split()[1:2] == [section]:
                if section == "COMPONENTS":
                    for words in statements(body):
                        if words[0] != "-":
                            continue
                        place = point_after(words, ("PLACED", "FIXED"))
                        if place:
                            design["components"].append((words[1], words[2]) + place)
                elif section == "PINS":
                    for words in statements(body):
                        if words[0] != "-":
                            continue
                        place = point_after(words, ("PLACED", "FIXED"))
                        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                        if place and use not in ("POWER", "GROUND"):
                            design["pins"].append((words[1],) + place)
                elif section == "BLOCKAGES":
                    for words in statements(body):
                        if words[0] != "-":
                            continue
                        kind = "PLACEMENT" if words[1] == "PLACEMENT" else words[2]
                        for rect in rects(words):
                            design["blockages"].append((kind, rect))
                section, body = None, []
                continue
            if section in ("COMPONENTS", "PINS", "BLOCKAGES"):
                body.append(line)
    if design["die"] is None:
        fail(f"{path} has no DIEAREA")
    return design


# drawing helpers, in layout units of 1 nm

DBU = 0.001
GENERATOR = pya.TextGenerator.default_generator()


def um(value):
    return int(round(value / DBU))


def text(string, size, centre, rotate=False):
    """Text polygons of the given character height (um), centred at centre."""
    region = GENERATOR.text(string.upper(), DBU, size / 0.7)
    if rotate:
        region.transform(pya.Trans(pya.Trans.R90))
    box = region.bbox()
    return region.moved(centre[0] - box.center().x, centre[1] - box.center().y)


def text_lines(lines, size, centre, rotate=False):
    region = pya.Region()
    step = size * 1.5
    count = len(lines)
    for index, string in enumerate(lines):
        offset = um((count - 1) / 2 * step - index * step)
        if rotate:
            place = (centre[0] - offset, centre[1])
        else:
            place = (centre[0], centre[1] + offset)
        part = text(string, size, (0, 0), rotate)
        # Centre each line on its own but keep one baseline pitch.
        region += part.moved(place[0], place[1])
    return region


def frame(box, width):
    inner = box.enlarged(-um(width), -um(width))
    return pya.Region(box) - pya.Region(inner)


def hatch(box, pitch, width):
    """Diagonal stripes clipped to box."""
    stripes = pya.Region()
    start = box.left - box.height()
    step = um(pitch)
    half = um(width) / 2
    position = start
    while position < box.right + step:
        points = [pya.Point(position - half, box.bottom), pya.Point(position + half, box.bottom),
                  pya.Point(position + half + box.height(), box.top),
                  pya.Point(position - half + box.height(), box.top)]
        stripes.insert(pya.Polygon(points))
        position += step
    return stripes & pya.Region(box)


def macro_label(name):
    """u_lane0.u_desc0.u_mem -> ["lane0", "desc0"]"""
    parts = [part[2:] if part.startswith("u_") else part for part in name.split(".")]
    if len(parts) > 1 and parts[-1] == "mem":
        parts = parts[:-1]
    return parts


def pin_group(name):
    return name.split("_", 1)[0]


def pin_base(name):
    return re.sub(r"\\?\[.*", "", name)


def main():
    def_file = parameter("def_file")
    picture = parameter("picture")
    settings = parameter("settings", "flow/settings.tcl")
    width_px = int(parameter("width", "1600"))
    if not os.path.isfile(def_file):
        fail(f"no DEF {def_file}")

    masters = read_lef_sizes(lef_files(settings))
    design = read_def(def_file)
    scale = 1000.0 / design["units"]

    def dbu(value):
        return int(round(value * scale))

    die = pya.Box(*[dbu(value) for value in design["die"]])

    layout = pya.Layout()
    layout.dbu = DBU
    top = layout.create_cell("edec_picture")
    styles = []

    def layer(colour):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, colour))
        return top.shapes(index)

    # Drawn in this order, later layers over earlier ones.
    unit_shapes = [layer(colour) for _, _, colour in UNITS]
    other_shapes = layer(OTHER[1])
    region_edge = layer(REGION_EDGE)
    keepout_hatch = layer(KEEPOUT_HATCH)
    macro_fill = layer(MACRO_FILL)
    die_edge = layer(DIE_EDGE)
    macro_edge = layer(MACRO_EDGE)
    keepout_edge = layer(KEEPOUT_EDGE)
    pin_shapes = layer(PIN_COLOUR)
    label_shapes = layer(TEXT_COLOUR)
    marked_shapes = layer(MARKED[1])
    spare_shapes = layer(SPARE[1])

    # An ECO's change list (make check-eco2 --list) marks its cells.
    marked_file = globals().get("marked")
    marked = set()
    if marked_file:
        if not os.path.isfile(marked_file):
            fail(f"no change list {marked_file}")
        with open(marked_file) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("added", "resized", "moved"):
                    marked.add(words[1])
        if not marked:
            fail(f"{marked_file} lists no changed cell")

    # The flow's list of spare cells (spare_cells.txt) marks them and their
    # groups.
    spares_file = globals().get("spares")
    spare_group = {}
    if spares_file:
        if not os.path.isfile(spares_file):
            fail(f"no spare list {spares_file}")
        with open(spares_file) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 7 and words[0] == "cell":
                    spare_group[words[4]] = words[1]
        if not spare_group:
            fail(f"{spares_file} lists no spare cell")
    spare_boxes = {}

    # standard cells and macros
    counts = [0] * len(UNITS)
    other = 0
    marked_drawn = 0
    macros = []
    missing = set()
    for name, master, x, y, orient in design["components"]:
        if LEFT_OUT.match(master):
            continue
        if master not in masters:
            missing.add(master)
            continue
        width, height, kind = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(dbu(x), dbu(y), dbu(x) + um(width), dbu(y) + um(height))
        if kind == "BLOCK":
            macros.append((name, box))
            continue
        if name in spare_group:
            spare_shapes.insert(box)
            spare_boxes.setdefault(spare_group[name], []).append(box)
            continue
        for index, (prefix, _, _) in enumerate(UNITS):
            if name.startswith(prefix + "."):
                unit_shapes[index].insert(box)
                counts[index] += 1
                break
        else:
            other_shapes.insert(box)
            other += 1
        if name.replace("\\", "") in marked or name in marked:
            marked_shapes.insert(box.enlarged(um(MARK_GROW), um(MARK_GROW)))
            marked_drawn += 1
    if missing:
        fail(f"no LEF size for {', '.join(sorted(missing))}")
    for (prefix, _, _), count in zip(UNITS, counts):
        print(f"{prefix}: {count} cells")
        if count == 0:
            fail(f"no cell of {prefix} in {def_file}")
    print(f"cells of no unit: {other}")
    if marked:
        print(f"changed cells marked: {marked_drawn} of {len(marked)}")
        if marked_drawn != len(marked):
            fail(f"{len(marked) - marked_drawn} changed cells are not in {def_file}")
    if spare_group:
        groups = set(spare_group.values())
        found = sum(len(boxes) for boxes in spare_boxes.values())
        print(f"spare cells: {found} of {len(spare_group)} in {len(spare_boxes)} of {len(groups)} groups")
        if found != len(spare_group):
            fail(f"{len(spare_group) - found} spare cells are not in {def_file}")
        for boxes in spare_boxes.values():
            outline = pya.Box()
            for box in boxes:
                outline += box
            spare_shapes.insert(frame(outline.enlarged(um(SPARE_FRAME_GROW), um(SPARE_FRAME_GROW)), SPARE_FRAME_WIDTH))
    print(f"macros: {len(macros)}")
    if len(macros) < MIN_MACROS:
        fail(f"{len(macros)} macros in {def_file}, expected at least {MIN_MACROS}")

    for name, box in sorted(macros):
        macro_fill.insert(box)
        macro_edge.insert(frame(box, 0.6))
        lines = macro_label(name)
        # Narrow macros take their label along their length.
        rotate = box.width() < box.height() * 0.5
        along = (box.height() if rotate else box.width()) * DBU
        across = (box.width() if rotate else box.height()) * DBU
        longest = max(len(line) for line in lines)
        size = min(MACRO_TEXT_SIZE, (along - 3.0) / (longest * 0.6 / 0.7),
                   (across - 3.0) / (1.5 * (len(lines) - 1) + 1))
        label_shapes.insert(text_lines(lines, size, (box.center().x, box.center().y), rotate))

    # placement regions, derived from the memories as the flow derives them
    regions, _, _ = region_shares.regions_of(def_file, settings)
    for boxes in regions.values():
        outline = pya.Region()
        for box in boxes:
            outline.insert(pya.Box(*[um(value) for value in box]))
        outline.merge()
        region_edge.insert(outline - outline.sized(-um(REGION_EDGE_WIDTH)))
    print(f"regions: {', '.join(regions)}")

    # keep-out: the placement blockage, with the routing layers it also blocks
    placement = [rect for kind, rect in design["blockages"] if kind == "PLACEMENT"]
    if not placement:
        fail(f"no placement blockage (keep-out) in {def_file}")
    for rect in placement:
        box = pya.Box(*[dbu(value) for value in rect])
        layers = [kind for kind, other_rect in design["blockages"]
                  if kind != "PLACEMENT" and other_rect == rect]
        print(f"keep-out: {box.width() * DBU:.1f} x {box.height() * DBU:.1f} um at "
              f"({box.left * DBU:.1f}, {box.bottom * DBU:.1f}), routing blocked on {' '.join(layers) or 'none'}")
        centre = box.center()
        room = box.width() * DBU - 6.0
        size = min(KEEPOUT_TEXT_SIZE, room / (len("keep-out") * 0.6 / 0.7))
        words = text("keep-out", size, (centre.x, centre.y + um(size * 0.8)))
        if layers:
            span = f"{layers[0]}-{layers[-1]}" if len(layers) > 1 else layers[0]
            notes = ["no cells,", f"{span} blocked"]
            small = min(size * 0.6, room / (max(len(note) for note in notes) * 0.6 / 0.7))
            words += text_lines(notes, small, (centre.x, centre.y - um(size * 0.4 + small)))
        # The label sits on a clear plate in the hatching.
        plate = pya.Region(words.bbox().enlarged(um(1.5), um(1.2)))
        keepout_hatch.insert(hatch(box, 4.0, 0.8) - plate)
        keepout_edge.insert(frame(box, 0.8))
        keepout_edge.insert(words)

    # pins: a tick outwards from the die edge, one label a group of names
    edges = {"N": [], "S": [], "W": [], "E": []}
    for name, x, y, _ in design["pins"]:
        x, y = dbu(x), dbu(y)
        distance = {"W": x - die.left, "E": die.right - x, "S": y - die.bottom, "N": die.top - y}
        edge = min(distance, key=lambda key: (distance[key], key))
        along = x if edge in "NS" else y
        edges[edge].append((along, name))
        half = um(PIN_TICK_WIDTH) // 2
        tick = um(PIN_TICK)
        if edge == "N":
            box = pya.Box(x - half, die.top, x + half, die.top + tick)
        elif edge == "S":
            box = pya.Box(x - half, die.bottom - tick, x + half, die.bottom)
        elif edge == "W":
            box = pya.Box(die.left - tick, y - half, die.left, y + half)
        else:
            box = pya.Box(die.right, y - half, die.right + tick, y + half)
        pin_shapes.insert(box)
    print("pins: " + ", ".join(f"{edge} {len(pins)}" for edge, pins in edges.items()))

    gap = um(PIN_TICK + 1.2 + PIN_TEXT_SIZE / 2)
    for edge, pins in edges.items():
        groups = {}
        for along, name in pins:
            groups.setdefault(pin_group(name), []).append((along, name))
        # Groups whose spans overlap on an edge share one label.
        spans = sorted([min(a for a, _ in members), max(a for a, _ in members), [group], members]
                       for group, members in groups.items())
        merged = []
        for span in spans:
            if merged and span[0] <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], span[1])
                merged[-1][2] += span[2]
                merged[-1][3] += span[3]
            else:
                merged.append(span)
        for low, high, names, members in merged:
            bases = sorted({pin_base(name) for _, name in members})
            if len(bases) == 1:
                label = bases[0]
            else:
                label = ", ".join(f"{group}_*" for group in sorted(names))
            middle = (low + high) // 2
            if edge == "N":
                region = text(label, PIN_TEXT_SIZE, (middle, die.top + gap))
            elif edge == "S":
                region = text(label, PIN_TEXT_SIZE, (middle, die.bottom - gap))
            elif edge == "W":
                region = text(label, PIN_TEXT_SIZE, (die.left - gap, middle), rotate=True)
            else:
                region = text(label, PIN_TEXT_SIZE, (die.right + gap, middle), rotate=True)
            label_shapes.insert(region)

    die_edge.insert(frame(die, 0.5))

    # legend under the die, on a grid of four columns
    unit_entries = [(name, ("fill", index)) for index, (_, name, _) in enumerate(UNITS)]
    lanes = [entry for entry, (prefix, _, _) in zip(unit_entries, UNITS) if prefix.startswith("u_lane")]
    others = [entry for entry, (prefix, _, _) in zip(unit_entries, UNITS) if not prefix.startswith("u_lane")]
    rows = [
        others + [("SRAM macro", ("macro", None))],
        lanes,
        [(OTHER[0], ("fill", None)), None, ("keep-out", ("keepout", None)), ("pin", ("pin", None))],
        [("placement region", ("region", None))] + ([None, (MARKED[0], ("marked", None))] if marked else [])
        + ([None, (SPARE[0], ("spare", None))] if spare_group and not marked else []),
    ]
    row_height = um(LEGEND_TEXT_SIZE * 1.9)
    swatch = um(LEGEND_TEXT_SIZE * 1.2)
    left = die.left - um(MARGIN) + um(2)
    column = (die.width() + 2 * um(MARGIN) - um(4)) // 4
    y = die.bottom - um(MARGIN) - um(LEGEND_TEXT_SIZE)
    for row in rows:
        for place, entry in enumerate(row):
            if entry is None:
                continue
            name, (kind, index) = entry
            x = left + place * column
            words = GENERATOR.text(name.upper(), DBU, LEGEND_TEXT_SIZE / 0.7)
            box = pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2)
            if kind == "fill":
                (other_shapes if index is None else unit_shapes[index]).insert(box)
            elif kind == "macro":
                macro_fill.insert(box)
                macro_edge.insert(frame(box, 0.6))
            elif kind == "region":
                region_edge.insert(frame(box, REGION_EDGE_WIDTH))
            elif kind == "marked":
                marked_shapes.insert(box)
            elif kind == "spare":
                spare_shapes.insert(frame(box, SPARE_FRAME_WIDTH))
            elif kind == "keepout":
                keepout_hatch.insert(hatch(box, 2.5, 0.6))
                keepout_edge.insert(frame(box, 0.6))
            else:
                for offset in (-1, 0, 1):
                    centre = box.center().x + offset * um(2.0)
                    pin_shapes.insert(pya.Box(centre - um(PIN_TICK_WIDTH), box.bottom,
                                              centre + um(PIN_TICK_WIDTH), box.top))
            label_shapes.insert(words.moved(box.right + um(LEGEND_TEXT_SIZE * 0.6),
                                            y - words.bbox().center().y))
        y -= row_height
    y += row_height
    bottom = y - row_height // 2 - um(2)

    # render
    view_box = pya.DBox((die.left - um(MARGIN)) * DBU, bottom * DBU,
                        (die.right + um(MARGIN)) * DBU, (die.top + um(MARGIN)) * DBU)
    height_px = int(round(width_px * view_box.height() / view_box.width()))
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.clear_layers()
    # Later layers of the list are drawn over earlier ones.
    for index, colour in styles:
        node = pya.LayerPropertiesNode()
        info = layout.get_info(index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
    view.save_image_with_options(picture, width_px, height_px, 0, 2, 0, view_box, False)
    if not os.path.isfile(picture) or os.path.getsize(picture) == 0:
        fail(f"no picture written to {picture}")
    print(f"wrote {picture} ({width_px} x {height_px} px)")


main()
