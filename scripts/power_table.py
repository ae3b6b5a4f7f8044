#!/usr/bin/env python3
"""Idle and peak power table"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

PARTS = ("clock", "sequential", "combinational", "macro")
FIGURES = ("power_mw",) + tuple(f"{part}_power_mw" for part in PARTS)
COUNTED = re.compile(r"each (\S+) counts with the ([\d.eE+-]+) mW of its own run")
WINDOW = re.compile(r"activity is counted from (\S+) to (\S+) ns")
FLAT = "(no hierarchy)"
WIDTH = 15


class Missing(Exception):
    pass


def read_run(folder, level):
    """Figures, notes and instances of one level's power check."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Missing(f"{level}: no report at {path}")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if power is None:
        raise Missing(f"{level}: {path} holds no power check")
    if power.get("status") != "pass":
        failed = [item["text"] for item in power.get("items", []) if item.get("status") != "pass"]
        raise Missing(f"{level}: the power check in {path} is {power.get('status')}: {'; '.join(failed)}")
    figures = {}
    for name in FIGURES:
        value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise Missing(f"{level}: {path} has no figure {name}")
        figures[name] = float(value)
    window = next((match.groups() for note in power.get("notes", []) if (match := WINDOW.search(note))), ("?", "?"))
    counted = {match[1]: float(match[2]) for note in power.get("notes", []) if (match := COUNTED.search(note))}
    return {"path": path, "figures": figures, "window": window, "counted": counted,
            "layout": report.get("inputs", {}), "instances": Path(folder) / "power" / "instances.tsv"}


def read_instances(path):
    """(instance, cell, milliwatts) rows of a power check's instance table."""
    if not path.is_file():
        raise Missing(f"no instance table at {path}")
    with path.open() as table:
        rows = csv.DictReader(table, delimiter="\t")
        return [(row["instance"], row["cell"], 1e3 * float(row["total_w"])) for row in rows]


def group_of(name):
    """Hierarchy of an instance: the path before the last '/', or the module path of a flat flop name."""
    if "/" in name:
        return name.rsplit("/", 1)[0]
    # Cut the register suffix, then split at the last dot outside brackets
    stem = name.split("$", 1)[0]
    depth = 0
    cut = -1
    for position, character in enumerate(stem):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            cut = position
    return stem[:cut] if cut > 0 else FLAT


def own_power(run, rows, partition, partition_run):
    """Top's own figures: the partition copies taken out, whatever the power check counted for them."""
    copies = [milliwatts for _, cell, milliwatts in rows if cell == partition]
    if not copies:
        raise Missing(f"{run['path']}: no instance of {partition} in {run['instances']}")
    each = run["counted"].get(partition, 0.0)
    # Take the partition run's own figure where the note gives it rounded to four digits
    if partition_run and abs(partition_run["figures"]["power_mw"] - each) <= 5e-4 * each:
        each = partition_run["figures"]["power_mw"]
    counted = len(copies) * each + sum(copies)
    figures = dict(run["figures"])
    figures["power_mw"] -= counted
    figures["macro_power_mw"] -= counted
    return figures, len(copies)


def peak_run(folders, level):
    """The first full sign-off folder whose report holds a power check, or None."""
    for folder in folders:
        path = Path(folder) / level / "report.json"
        if path.is_file() and "power" in json.loads(path.read_text()).get("checks", {}):
            return read_run(Path(folder) / level, level)
    return None


def row(label, figures, window):
    if figures is None:
        return f"{label:<30}{'not run':>{WIDTH}}"
    values = "".join(f"{figures[name]:>{WIDTH}.2f}" for name in FIGURES)
    return f"{label:<30}{values}   {window[0]}-{window[1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--idle", required=True, help="folder of the idle runs, one subfolder a level")
    parser.add_argument("--peak", action="append", default=[], help="folder of full sign-off runs, first found wins")
    parser.add_argument("--groups", type=int, default=5)
    args = parser.parse_args()

    try:
        # Read both levels' idle runs
        print(f"power_table: idle runs in {args.idle}")
        idle = {level: read_run(Path(args.idle) / level, level) for level in (args.partition, args.top)}
        top_rows = read_instances(idle[args.top]["instances"])
        idle_top, copies = own_power(idle[args.top], top_rows, args.partition, idle[args.partition])
        counted = idle[args.top]["counted"].get(args.partition)
        if counted is None:
            print(f"power_table: the top's idle run counts no power for {args.partition}, so the block adds "
                  f"{copies} x the partition's idle run to the top's own")
        else:
            print(f"power_table: the top's idle run counted {counted:.4g} mW for each {args.partition}, "
                  f"taken out of its own figures")

        # Find the peak runs
        print(f"power_table: peak runs in {', '.join(args.peak) or 'no folder'}")
        peak = {level: peak_run(args.peak, level) for level in (args.partition, args.top)}
        peak_top = None
        if peak[args.top] is not None:
            peak_rows = read_instances(peak[args.top]["instances"])
            peak_top, _ = own_power(peak[args.top], peak_rows, args.partition, peak[args.partition])
        for level, run in peak.items():
            layout = f"build/{level}/final.def"
            if run is not None and run["layout"].get(layout) != idle[level]["layout"].get(layout):
                print(f"power_table: note: the peak and idle runs of {level} read different layouts")

        # Add up the block
        def block(top, part):
            if top is None or part is None:
                return None
            return {name: top[name] + copies * part[name] for name in FIGURES}

        def window(run):
            return run["window"] if run else None

        partition_peak = peak[args.partition]["figures"] if peak[args.partition] else None
        block_idle = block(idle_top, idle[args.partition]["figures"])
        block_peak = block(peak_top, partition_peak)

        # Print the table
        header = "".join(f"{name:>{WIDTH}}" for name in ("total", *PARTS))
        print()
        print(f"{'power (mW)':<30}{header}   window (ns)")
        print(row(f"{args.partition} idle", idle[args.partition]["figures"], window(idle[args.partition])))
        print(row(f"{args.partition} peak", partition_peak, window(peak[args.partition])))
        print(row(f"{args.top} own idle", idle_top, window(idle[args.top])))
        print(row(f"{args.top} own peak", peak_top, window(peak[args.top])))
        print(row(f"block idle ({copies} x {args.partition})", block_idle, window(idle[args.top])))
        print(row(f"block peak ({copies} x {args.partition})", block_peak, window(peak[args.top])))
        if block_idle and block_peak:
            print(f"\npower_table: block idle is {100 * block_idle['power_mw'] / block_peak['power_mw']:.1f}% of peak")

        # Rank instance groups of each idle run
        for level in (args.partition, args.top):
            rows = top_rows if level == args.top else read_instances(idle[level]["instances"])
            groups = defaultdict(float)
            counts = defaultdict(int)
            for name, _, milliwatts in rows:
                groups[group_of(name)] += milliwatts
                counts[group_of(name)] += 1
            total = sum(groups.values())
            print(f"\n{level} idle, largest instance groups of {total:.2f} mW:")
            for name, milliwatts in sorted(groups.items(), key=lambda item: -item[1])[:args.groups]:
                share = 100 * milliwatts / total
                print(f"  {name:<40}{milliwatts:>9.2f} mW {share:>6.1f}%  {counts[name]:>6} instances")
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"power_table: FAILED: {error}")
        return 1
    print("\npower_table: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
