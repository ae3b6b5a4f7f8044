#!/usr/bin/env python3
"""Utilization, die area and partition channels of a placed or routed level"""

import argparse
import sys

from layout_files import LayoutReadError, area, macro_box, read_def, read_lefs


def measure(design, library, partitions=()):
    """Areas in square microns and utilization in percent.

    utilization_pct is the sign-off command's figure: standard cells with signal pins, taps and macros
    (hardened partitions among them) over the core. own_utilization_pct leaves the partitions out of both,
    so that a top is judged on its own area.
    """
    cells = taps = macros = blocks = spares = 0.0
    cell_count = spare_count = 0
    outlines = []
    for component in design.components.values():
        master = library.macros.get(component.master)
        if master is None:
            raise LayoutReadError(f"no LEF for {component.master} of {component.name}")
        size = area(macro_box(component, library))
        if master.kind == "BLOCK":
            if component.master in partitions:
                blocks += size
                outlines.append(macro_box(component, library))
            else:
                macros += size
        elif master.kind == "CORE":
            signals = [pin for pin, (use, _) in master.pins.items() if use not in ("POWER", "GROUND")]
            if "tap" in component.master.lower():
                taps += size
            elif signals:
                cells += size
                cell_count += 1
                # Spare cell groups, counted in and also apart
                if component.name.startswith("spare_g"):
                    spares += size
                    spare_count += 1
    core = design.core()
    core_area = area(core)
    own_core = core_area - blocks
    figures = {
        "core_width_um": core[2] - core[0],
        "core_height_um": core[3] - core[1],
        "core_area_um2": core_area,
        "cells": cell_count,
        "cell_area_um2": cells,
        "macro_area_um2": macros,
        "partition_area_um2": blocks,
        "utilization_pct": 100.0 * (cells + taps + macros + blocks) / core_area,
        "own_utilization_pct": 100.0 * (cells + taps + macros) / own_core,
        "spare_cells": spare_count,
        "spare_area_um2": spares,
        "utilization_no_spares_pct": 100.0 * (cells - spares + taps + macros + blocks) / core_area,
        "own_no_spares_pct": 100.0 * (cells - spares + taps + macros) / own_core,
        "die_area_um2": area(design.die),
    }

    # Gaps between neighbouring partitions in a row
    outlines.sort()
    for index, (left, right) in enumerate(zip(outlines, outlines[1:])):
        if right[1] < left[3] and left[1] < right[3]:
            figures[f"channel_{index}_um"] = right[0] - left[2]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", nargs="*", default=["readout_group"], help="masters of hardened partitions")
    args = parser.parse_args()
    try:
        library = read_lefs(args.lef)
        design = read_def(args.def_file, library)
        figures = measure(design, library, set(args.partition))
    except LayoutReadError as error:
        sys.exit(f"utilization: {error}")
    print(f"utilization: {args.def_file}")
    for name, value in figures.items():
        print(f"  {name:22s} {value:14.1f}" if isinstance(value, float) else f"  {name:22s} {value:14d}")


if __name__ == "__main__":
    main()
