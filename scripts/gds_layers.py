#!/usr/bin/env python3
# $PYTHON_EXE scripts/gds_layers.py --tech KIT.lyt FIRST.gds SECOND.gds [--allowed M1 ... V4]

import argparse
import collections
import sys

try:
    import pya
except ImportError:
    import klayout.db as pya

VIA_PREFIX = "VIA_"


class CheckError(Exception):
    pass


# Layers are named by the LEF/DEF layer map, so M1.PIN and M1.LABEL count
# as M1.
def layer_names(tech_path):
    technology = pya.Technology()
    try:
        technology.load(tech_path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {tech_path}: {error}")
    options = technology.load_layout_options
    config = options.lefdef_config
    names = {}
    for line in config.layer_map.to_string().splitlines():
        name, _, target = line.partition(" : ")
        layer, _, datatype = target.strip().partition("/")
        if not layer.isdigit() or not datatype.isdigit():
            raise CheckError(f"unread layer map line in {tech_path}: {line}")
        names[(int(layer), int(datatype))] = name.strip()
    if not names:
        raise CheckError(f"{tech_path} has no LEF/DEF layer map")
    return names


def read_gds(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_index(layout, key):
    return layout.find_layer(pya.LayerInfo(*key))


def top_shapes(layout, top, key):
    """Shapes and texts of the top cell itself on one layer."""
    index = layer_index(layout, key)
    if index is None:
        return pya.Region(), []
    return cell_shapes(top, index)


def via_placements(top):
    found = collections.Counter()
    for instance in top.each_inst():
        if instance.cell.name.startswith(VIA_PREFIX):
            found[(instance.cell.name, str(instance.dcplx_trans))] += 1
    return found


def via_layers(layout):
    """Layers that each via cell draws on"""
    found = {}
    for index in range(layout.cells()):
        cell = layout.cell(index)
        if cell.name.startswith(VIA_PREFIX):
            found[cell.name] = {(layout.get_info(layer).layer, layout.get_info(layer).datatype)
                                for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()}
    return found


def placements(top):
    found = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(VIA_PREFIX):
            continue
        array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
        found[(name, str(instance.dcplx_trans), array)] += 1
    return found


def cell_shapes(cell, index):
    region = pya.Region(cell.shapes(index))
    texts = sorted((shape.text.string, shape.text.x, shape.text.y)
                   for shape in cell.shapes(index).each() if shape.is_text())
    return region, texts


def compare(args):
    names = layer_names(args.tech)
    first, first_top = read_gds(args.first)
    second, second_top = read_gds(args.second)
    if first_top.name != second_top.name:
        raise CheckError(f"top cells differ: {first_top.name} and {second_top.name}")
    if abs(first.dbu - second.dbu) > 1e-12:
        raise CheckError(f"database units differ: {first.dbu} and {second.dbu}")
    allowed = set(args.allowed)
    unknown = allowed - {name.split(".")[0] for name in names.values()}
    if unknown:
        raise CheckError(f"the layer map has no layer {' '.join(sorted(unknown))}")

    keys = sorted({(info.layer, info.datatype) for layout in (first, second)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    failures = []
    rows = []

    def report(key, where, count_first, count_second, difference, area):
        name = names.get(key, f"{key[0]}/{key[1]}")
        base = name.split(".")[0]
        state = "allowed" if base in allowed else "NOT ALLOWED"
        rows.append(f"{name:10s} {key[0]:3d}/{key[1]:<3d} {where:22s} {count_first:9d} {count_second:9d} "
                    f"{difference:9d} {area:12.4f}  {state}")
        if base not in allowed:
            failures.append(f"{name} ({key[0]}/{key[1]}) differs in {where}")

    # Top-level wiring: the top cell's own shapes, and its vias (the GDS
    # merge's VIA_ cells) counted by placement on every layer that their cell
    # draws on.
    micron2 = first.dbu * first.dbu
    vias_first = via_placements(first_top)
    vias_second = via_placements(second_top)
    via_changes = (vias_first - vias_second) + (vias_second - vias_first)
    layers_of_via = via_layers(first)
    layers_of_via.update(via_layers(second))
    for key in keys:
        region_first, texts_first = top_shapes(first, first_top, key)
        region_second, texts_second = top_shapes(second, second_top, key)
        xor = region_first ^ region_second
        changes = xor.count() + int(texts_first != texts_second)
        changes += sum(count for (name, trans), count in via_changes.items() if key in layers_of_via.get(name, ()))
        if changes:
            on_layer = [name for name, layers in layers_of_via.items() if key in layers]
            count_first = region_first.count() + sum(count for (name, trans), count in vias_first.items()
                                                     if name in on_layer)
            count_second = region_second.count() + sum(count for (name, trans), count in vias_second.items()
                                                       if name in on_layer)
            report(key, "top and vias", count_first, count_second, changes, xor.area() * micron2)

    # every other cell against its namesake, shapes and placements
    first_cells = {first.cell(index).name for index in range(first.cells())}
    second_cells = {second.cell(index).name for index in range(second.cells())}
    for name in sorted(first_cells ^ second_cells):
        failures.append(f"cell {name} is only in {args.first if name in first_cells else args.second}")
    for name in sorted(first_cells & second_cells):
        if name == first_top.name:
            continue
        cell_first = first.cell(name)
        cell_second = second.cell(name)
        for key in keys:
            index_first = layer_index(first, key)
            index_second = layer_index(second, key)
            region_first, texts_first = cell_shapes(cell_first, index_first) if index_first is not None \
                else (pya.Region(), [])
            region_second, texts_second = cell_shapes(cell_second, index_second) if index_second is not None \
                else (pya.Region(), [])
            xor = region_first ^ region_second
            if not xor.is_empty() or texts_first != texts_second:
                report(key, f"cell {name}"[:22], region_first.count(), region_second.count(),
                       xor.count() + int(texts_first != texts_second), xor.area() * micron2)
        if placements(cell_first) != placements(cell_second):
            failures.append(f"cell {name} places other cells")

    # The top cell's placements of cells (master, orientation, origin) must
    # be the same whatever layers are allowed.
    placed_first = placements(first_top)
    placed_second = placements(second_top)
    only_first = placed_first - placed_second
    only_second = placed_second - placed_first
    for (name, trans, array), count in list(only_first.items())[:10]:
        failures.append(f"placement only in {args.first}: {name} {trans}")
    for (name, trans, array), count in list(only_second.items())[:10]:
        failures.append(f"placement only in {args.second}: {name} {trans}")
    if only_first or only_second:
        failures.append(f"{sum(only_first.values())} placements differ")

    print(f"{args.first} against {args.second}, top cell {first_top.name}")
    print(f"placements compared: {sum(placed_first.values())} and {sum(placed_second.values())} "
          f"(via cells apart), {len(first_cells & second_cells)} cells by content, {len(keys)} layers")
    differing = {row.split()[0] for row in rows}
    same = sorted({names.get(key, f"{key[0]}/{key[1]}") for key in keys} - differing)
    if rows:
        print(f"{'layer':10s} {'gds':7s} {'where':22s} {'first':>9s} {'second':>9s} {'differ':>9s} {'area um2':>12s}")
        print("\n".join(rows))
    else:
        print("no layer differs")
    print(f"the same in both: {' '.join(same)}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--allowed", nargs="*", default=[], help="layers that may differ, such as M1 V1")
    args = parser.parse_args()
    try:
        failures = compare(args)
    except CheckError as error:
        print(f"ERROR: {error}")
        sys.exit(1)
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)
    print("GDS LAYERS PASS" + (f": only {' '.join(args.allowed)} differ" if args.allowed else ": identical"))


if __name__ == "__main__":
    main()
