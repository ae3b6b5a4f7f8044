#!/usr/bin/env python3
"""Base layers of two GDS files"""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PREFIX = "base_layers"

# Layers that must hold shapes in the base, or the compare proves nothing
REQUIRED = ("Activ.drawing", "GatPoly.drawing", "Cont.drawing")

# Polygons, boxes and paths; labels are not compared
GEOMETRY = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def fail(text):
    say(f"FAILED {text}")
    sys.exit(1)


def routing_stack(map_path):
    """GDS layer numbers of the routing and cut layers in the kit's stream map: name -> number."""
    stack = {}
    try:
        with open(map_path) as source:
            for line in source:
                words = line.split()
                if len(words) != 4 or line.startswith("#") or not words[2].isdigit():
                    continue
                name, purposes, number = words[0], words[1].split(","), int(words[2])
                if "NET" in purposes or "VIA" in purposes:
                    stack[name] = number
    except OSError as error:
        fail(f"cannot read the layer map: {error}")
    if not stack:
        fail(f"no routing or cut layer in {map_path}")
    return stack


def layer_names(props_path):
    """Names of the kit's layers by (layer, datatype), from KLayout's layer properties."""
    names = {}
    try:
        root = ElementTree.parse(props_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties: {error}")
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    if not names:
        fail(f"no layers in {props_path}")
    return names


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def flat_counts(layout, top):
    """Shapes on each layer as if the top were flattened, labels left out: (layer, datatype) -> count."""
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        above = placements.get(cell_index, 0)
        if not above:
            continue
        for inst in layout.cell(cell_index).each_inst():
            placements[inst.cell_index] = placements.get(inst.cell_index, 0) + above * max(1, inst.na) * max(1, inst.nb)
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for cell_index, times in placements.items():
            shapes = layout.cell(cell_index).shapes(index)
            if shapes.is_empty():
                continue
            own = shapes.size() - sum(1 for _ in shapes.each(db.Shapes.STexts))
            counts[key] = counts.get(key, 0) + own * times
    return counts


def xor_layers(layers, base, other, threads, tile_um):
    """XOR of each layer over tiles of the die: (layer, datatype) -> Region of the difference."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = base[0].dbu
    results = {}
    script = []
    for number, key in enumerate(layers):
        for name, (layout, top) in (("a", base), ("b", other)):
            index = layout.find_layer(*key)
            if index is None:
                index = layout.layer(*key)
            shapes = top.begin_shapes_rec(index)
            shapes.shape_flags = GEOMETRY
            processor.input(f"{name}{number}", shapes)
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, (a{number} ^ b{number}) & _tile)")
    processor.queue(";".join(script))
    processor.execute("base layer XOR")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the base release")
    parser.add_argument("--other", required=True, help="GDS of the changed layout")
    parser.add_argument("--map", required=True, help="the kit's stream layer map")
    parser.add_argument("--layer-props", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    args = parser.parse_args()

    stack = routing_stack(args.map)
    names = layer_names(args.layer_props)
    say("routing and cut layers left out: " + ", ".join(f"{name} {number}" for name, number in stack.items()))
    required = {}
    for name in REQUIRED:
        keys = [key for key, value in names.items() if value == name]
        if not keys:
            fail(f"no layer {name} in {args.layer_props}")
        required[keys[0]] = name
    metal = set(stack.values())

    start = time.monotonic()
    base = read_gds(args.base)
    other = read_gds(args.other)
    say(f"read {args.base} ({base[1].name}) and {args.other} ({other[1].name}) in {time.monotonic() - start:.1f} s")
    if base[0].dbu != other[0].dbu:
        fail(f"database units differ: {base[0].dbu} and {other[0].dbu}")

    # Count the shapes of every layer below Metal1 in both files
    base_counts = flat_counts(*base)
    other_counts = flat_counts(*other)
    layers = sorted(key for key in set(base_counts) | set(other_counts)
                    if key[0] not in metal and (base_counts.get(key, 0) or other_counts.get(key, 0)))
    empty = [name for key, name in required.items() if not base_counts.get(key, 0)]
    if empty:
        fail(f"the base has no shapes on {', '.join(empty)}, so the compare would prove nothing")

    # Compare them by XOR over tiles
    start = time.monotonic()
    results = xor_layers(layers, base, other, args.threads, args.tile)
    say(f"XOR of {len(layers)} layers in {time.monotonic() - start:.1f} s on {args.threads} threads, "
        f"tiles of {args.tile:.0f} um")

    differ = []
    say(f"{'layer':<24} {'base shapes':>12} {'other shapes':>12} {'XOR polygons':>12} {'XOR um2':>10}")
    for key in layers:
        region = results[key]
        count = region.count()
        area = region.area() * base[0].dbu * base[0].dbu
        label = f"{names.get(key, '?')} {key[0]}/{key[1]}"
        say(f"{label:<24} {base_counts.get(key, 0):>12} {other_counts.get(key, 0):>12} {count:>12} {area:>10.3f}")
        if count:
            differ.append(label)
    if differ:
        fail(f"{len(differ)} of {len(layers)} base layers differ: {', '.join(differ)}")
    say(f"PASSED {len(layers)} base layers equal")


if __name__ == "__main__":
    main()
