#!/usr/bin/env python3
"""Copy of a GDS with one standard cell moved"""

import argparse
import re
import sys

import klayout.db as db


def site_width(lef_path, site):
    with open(lef_path) as lef:
        text = lef.read()
    match = re.search(rf"^\s*SITE\s+{re.escape(site)}\b.*?\bSIZE\s+([\d.]+)\s+BY", text, re.S | re.M)
    if not match:
        sys.exit(f"move_cell_gds: no site {site} in {lef_path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="sg13g2_dfrbpq_1", help="master of the instance to move")
    parser.add_argument("--lef", required=True, help="cell LEF that defines the site")
    parser.add_argument("--site", default="CoreSite")
    args = parser.parse_args()

    step = site_width(args.lef, args.site)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    master = layout.cell(args.cell)
    if master is None:
        sys.exit(f"move_cell_gds: no cell {args.cell} in {args.gds}")

    # Take the instance nearest the middle of the top cell, so that the move lands among other cells
    middle = top.bbox().center()
    candidates = [inst for inst in top.each_inst() if inst.cell_index == master.cell_index()]
    if not candidates:
        sys.exit(f"move_cell_gds: {top.name} has no instance of {args.cell}")
    inst = min(candidates, key=lambda item: item.bbox().center().distance(middle))
    before = inst.bbox()
    inst.transform(db.DTrans(step, 0.0))
    after = inst.bbox()
    print(f"move_cell_gds: {args.cell} at {before.left * layout.dbu:.2f} {before.bottom * layout.dbu:.2f} "
          f"moved {step:.2f} um to {after.left * layout.dbu:.2f}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"move_cell_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
