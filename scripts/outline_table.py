#!/usr/bin/env python3
"""Outline over a few partition widths, from the contents of a routed partition and top.

Each level's content (cells with signal pins, taps and SRAMs) is taken from its routed DEF and held fixed over the
widths, so the figures for widths other than the run's own are estimates. The partition's height is its content at
the specification's 62% to the nearest row, and a row lower at a time where that would break the specification's
die area for a partition or for the block, as long as the partition stays within half a point of 62%; the strip,
the band above the partitions, the channels and the margins are the run's own.
"""

import argparse
import math
import sys

from layout_files import LayoutReadError, macro_box, read_def, read_lefs
from utilization import measure

ROW_UM = 3.78
SITE_UM = 0.48
PARTITION_TARGET = 0.62
TOP_TARGET = 0.60
HALF_POINT = 0.005


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", default="readout_group")
    parser.add_argument("--sram", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--partition-area-limit", type=float, default=1340000.0)
    parser.add_argument("--die-area-limit", type=float, default=7070000.0)
    parser.add_argument("--passages", type=float, nargs="+", default=[40, 50, 60, 70, 80, 100, 120],
                        help="gap plus both side margins of the SRAM pairs, um")
    args = parser.parse_args()
    try:
        library = read_lefs(args.lef)
        partition = read_def(args.partition_def, library)
        top = read_def(args.top_def, library)
        part_fig = measure(partition, library)
        top_fig = measure(top, library, {args.partition})
    except LayoutReadError as error:
        sys.exit(f"outline_table: {error}")

    srams = sorted(macro_box(c, library) for c in partition.components.values() if c.master == args.sram)
    blocks = sorted(macro_box(c, library) for c in top.components.values() if c.master == args.partition)
    if len(srams) != 4 or len(blocks) != 4:
        sys.exit(f"outline_table: found {len(srams)} SRAMs of {args.sram} and {len(blocks)} partitions, expected 4 each")
    sram_width = srams[0][2] - srams[0][0]
    part_core = partition.core()
    part_margin_x = part_core[0] - partition.die[0]
    part_margin_y = part_core[1] - partition.die[1]
    part_content = part_fig["utilization_pct"] / 100 * part_fig["core_area_um2"]
    top_content = top_fig["own_utilization_pct"] / 100 * (top_fig["core_area_um2"] - top_fig["partition_area_um2"])
    channel = blocks[1][0] - blocks[0][2]
    strip = blocks[0][1] - top.die[1]
    above = top.die[3] - blocks[0][3]
    top_core = top.core()
    top_margin_x = top_core[0] - top.die[0]
    top_margin_bottom = top_core[1] - top.die[1]
    top_margin_top = top.die[3] - top_core[3]
    run_passage = (part_core[2] - part_core[0]) - 2 * sram_width

    print(f"outline_table: partition content {part_content:.0f} um2 ({args.partition_def}), top content "
          f"{top_content:.0f} um2 ({args.top_def})")
    print(f"outline_table: SRAM {sram_width:.2f} um wide, strip {strip:.2f} um, band {above:.2f} um, "
          f"channels {channel:.2f} um; the run's passages {run_passage:.2f} um in all")
    header = ("Passages (um)", "Partition (um)", "Rows", "Partition util.", "Partition die (um2)", "Die (um)",
              "Die area (um2)", "Top own util.", "Width / height", "Both targets")
    print(" | ".join(header))
    run_core_width = part_core[2] - part_core[0]
    passages = sorted(args.passages)
    if all(abs(snap_up(2 * sram_width + passage, SITE_UM) - run_core_width) > 0.01 for passage in passages):
        passages = sorted(passages + [round(run_passage, 2)])
    for passage in passages:
        core_width = snap_up(2 * sram_width + passage, SITE_UM)
        width = core_width + 2 * part_margin_x
        rows = round(part_content / PARTITION_TARGET / core_width / ROW_UM)

        def over(rows):
            height = rows * ROW_UM + 2 * part_margin_y
            return (width * height > args.partition_area_limit
                    or (4 * width + 3 * channel) * (height + strip + above) > args.die_area_limit)

        while over(rows) and part_content / (core_width * (rows - 1) * ROW_UM) <= PARTITION_TARGET + HALF_POINT:
            rows -= 1
        height = rows * ROW_UM + 2 * part_margin_y
        part_util = part_content / (core_width * rows * ROW_UM)
        die_width = 4 * width + 3 * channel
        die_height = height + strip + above
        core_area = (die_width - 2 * top_margin_x) * snap_down(die_height - top_margin_bottom - top_margin_top, ROW_UM)
        top_util = top_content / (core_area - 4 * width * height)
        meets = (abs(part_util - PARTITION_TARGET) <= HALF_POINT and abs(top_util - TOP_TARGET) <= HALF_POINT
                 and width * height <= args.partition_area_limit and die_width * die_height <= args.die_area_limit)
        mark = " (run)" if abs(core_width - run_core_width) < 0.01 else ""
        print(f"{passage:.2f}{mark} | {width:.2f} | {rows} | {100 * part_util:.1f}% | {width * height:,.0f} | "
              f"{die_width:.2f} x {die_height:.2f} | {die_width * die_height:,.0f}"
              f"{' (over)' if die_width * die_height > args.die_area_limit else ''} | {100 * top_util:.1f}% | "
              f"{die_width / die_height:.2f} | {'yes' if meets else 'no'}")


if __name__ == "__main__":
    main()
