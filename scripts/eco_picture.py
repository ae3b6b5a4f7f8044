#!/usr/bin/env python3
"""Picture of a metal-only ECO's area: cell outlines, the spare cells that it took and its routed nets"""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

PREFIX = "eco_picture"
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def cell_sizes(paths):
    """Width and height of each LEF macro, in microns."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' sizes")
    parser.add_argument("--mapped", required=True, help="the mapping step's report: gate, cell, spare, distance")
    parser.add_argument("--changes", required=True, help="the pin changes: instance, pin, new net")
    parser.add_argument("--margin", type=float, default=30.0, help="um around the patch")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spares = []
    with open(args.mapped) as mapped:
        spares = [line.split()[2] for line in mapped if line.strip()]
    with open(args.changes) as changes:
        nets = {line.split()[2] for line in changes if line.strip() and line.split()[2] != "-"}
    if not spares or not nets:
        fail("no spare cells or nets to draw")
    sizes = cell_sizes(args.lef)
    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Cells: every placed cell, the spare cells in use and the free ones
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["cell", "spare", "used", "new", "old"], 1)}
    used = set(spares)
    boxes = {}
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for line in components.split(";"):
        match = PLACED.match(line.replace("\n", " "))
        if not match or match.group(2) not in sizes:
            continue
        name = match.group(1).replace("\\", "")
        width, height = sizes[match.group(2)]
        x, y = int(match.group(3)), int(match.group(4))
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        kind = "used" if name in used else "spare" if name.startswith("spare_g") else "cell"
        top.shapes(layers[kind]).insert(box)
        if name in used:
            boxes[name] = box
    missing = used - set(boxes)
    if missing:
        fail(f"spare cells not placed in {args.def_path}: {' '.join(sorted(missing))}")

    # Routed segments of the changed nets, new ones apart from the existing ones
    region = db.Box()
    for box in boxes.values():
        region += box
    routed = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in routed.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1).replace("\\", "") not in nets or "+ ROUTED" not in statement:
            continue
        kind = "new" if head.group(1).startswith("eco_") else "old"
        for part in re.split(r"\bNEW\b", statement.split("+ ROUTED", 1)[1]):
            previous = None
            for x_text, y_text in POINT.findall(part):
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                if previous is not None and (x, y) != previous:
                    path = db.Path([db.Point(*previous), db.Point(x, y)], int(0.6 * units))
                    top.shapes(layers[kind]).insert(path)
                    if kind == "new":
                        region += path.bbox()
                previous = (x, y)
    margin = int(args.margin * units)
    region = region.enlarged(margin, margin)

    # Draw: grey cells, blue free spares, red spares in use, orange new nets, green rerouted nets
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "eco.oas")
        layout.write(source)
        view = lay.LayoutView()
        index = view.load_layout(source, True)
        colours = {"cell": 0xb0b0b0, "spare": 0x3060ff, "used": 0xff2020, "new": 0xff9900, "old": 0x20a040}
        view.clear_layers()
        for number, name in enumerate(["cell", "spare", "used", "new", "old"], 1):
            properties = lay.LayerProperties()
            properties.source = f"{number}/0@{index + 1}"
            properties.fill_color = colours[name]
            properties.frame_color = colours[name]
            properties.dither_pattern = 0 if name in ("used", "new", "old") else 1
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.max_hier()
        view.zoom_box(db.DBox(region.left * layout.dbu, region.bottom * layout.dbu,
                              region.right * layout.dbu, region.top * layout.dbu))
        height = int(args.width * region.height() / max(region.width(), 1))
        view.save_image(args.out, args.width, height)
    say(f"{len(boxes)} spare cells and {len(nets)} nets in {region.width() / units:.0f} x "
        f"{region.height() / units:.0f} um; wrote {args.out}")


if __name__ == "__main__":
    main()
