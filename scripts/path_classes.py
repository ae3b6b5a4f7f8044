#!/usr/bin/env python3
"""Path classes: endpoints under the setup margin, grouped by the cause of their paths."""

import argparse
import re
import sys

# Ordered rules: the first that matches a path names its class and RTL unit
PARTITION_CLASSES = [
    ("SRAM read, region FIFO", "region_fifo (sram_2p_256x32)", lambda p: p["macro_start"]),
    ("SRAM inputs, region FIFO", "region_fifo (sram_2p_256x32)", lambda p: ".u_macro/" in p["end"]),
    ("Group arbiter, grant to the FIFOs' output queues", "group_arbiter, region_fifo", lambda p: p["cross_region"]),
    ("Region ready, FIFO room and tag lead", "region_unit", lambda p: ".port_ready" in p["end"]),
    ("Region ports, top edge", "region_unit", lambda p: p["port"] and re.match(r"region_", p["port"])),
    ("Group stream, bottom edge", "group_arbiter", lambda p: p["port"] and re.match(r"grp_|open_frame", p["port"])),
    ("Other ports", "readout_group", lambda p: bool(p["port"])),
    ("Region window, compare and update", "region_window", lambda p: ".u_window." in p["end"] or ".u_window." in p["start"]),
    ("Region FIFO logic", "region_fifo", lambda p: ".u_fifo." in p["end"] or ".u_fifo." in p["start"]),
    ("Group arbiter", "group_arbiter", lambda p: "u_arbiter." in p["end"] or "u_arbiter." in p["start"]),
    ("Memory BIST", "memory_bist", lambda p: "bist" in p["end"] or "bist" in p["start"]),
]

TOP_CLASSES = [
    ("SRAM read, packet buffer", "packet_buffer (sram_2p_512x32)", lambda p: p["macro_start"]),
    ("SRAM inputs, packet buffer", "packet_buffer (sram_2p_512x32)", lambda p: ".u_macro/" in p["end"]),
    ("Region ports", "readout_group (top edge)", lambda p: p["port"] and re.match(r"region_", p["port"])),
    ("Timing command port", "timing_decoder", lambda p: p["port"] and re.match(r"timing_cmd", p["port"])),
    ("Link busy ports", "link_encoder", lambda p: p["port"] and re.match(r"link\d_busy|busy", p["port"])),
    ("Link word ports", "link_encoder", lambda p: p["port"] and re.match(r"link\d_word", p["port"])),
    ("Register port", "register_bridge", lambda p: p["port"] and re.match(r"reg_", p["port"])),
    ("Other ports", "montilla_rdo", lambda p: bool(p["port"])),
    ("Core reset to the partitions' pins", "reset_synchronizer", lambda p: re.match(r"u_group\d/rst_n$", p["end"])),
    ("Group streams at the partitions' pins", "stream_pipe, readout_group",
     lambda p: re.match(r"u_group\d/", p["start"]) or re.match(r"u_group\d/", p["end"])),
    ("Top stream pipeline", "stream_pipe",
     lambda p: re.match(r"u_stream\d|g_partition_pipe", p["end"]) or re.match(r"u_stream\d|g_partition_pipe", p["start"])),
    ("Frame builder, merge of the four streams", "frame_builder",
     lambda p: "u_frame_builder." in p["end"] or "u_frame_builder." in p["start"]),
    ("Packet buffer BIST, read data to the compare", "memory_bist", lambda p: "u_buffer_bist." in p["end"] or "u_buffer_bist." in p["start"]),
    ("Packet buffer logic", "packet_buffer", lambda p: "u_packet_buffer." in p["end"] or "u_packet_buffer." in p["start"]),
    ("Link encoders", "link_encoder", lambda p: "u_link_encoder." in p["end"] or "u_link_encoder." in p["start"]),
    ("Timing decoder and orbit table", "timing_decoder, orbit_table",
     lambda p: "u_timing_decoder." in p["end"] or "u_timing_decoder." in p["start"]),
    ("Registers, TAP and BIST sequencer", "top_control", lambda p: "u_top_control." in p["end"] or "u_top_control." in p["start"]),
]


def fail(message):
    print(f"path_classes: FAILED, {message}")
    sys.exit(1)


def read_paths(mode, path):
    """Setup paths and hold lines of one mode's file, which must be complete."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("# ") or lines[-1] != "# end":
        fail(f"{path} is not a complete path file")
    setups, holds = [], []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if fields[0] == "setup" and len(fields) == 10:
            trace = [point.split(":") for point in fields[9].split(" ")] if fields[9] else []
            setups.append({
                "mode": mode, "slack": float(fields[1]), "start": fields[2], "end": fields[3],
                "start_clock": fields[4], "end_clock": fields[5], "depth": int(fields[6]),
                "cell": float(fields[7]), "wire": float(fields[8]), "trace": trace,
            })
        elif fields[0] == "hold" and len(fields) == 4:
            holds.append({"mode": mode, "slack": float(fields[1]), "start": fields[2], "end": fields[3]})
        else:
            fail(f"{path} line {number} is not a path line")
    return setups, holds


def read_signoff(folder):
    """Setup paths at the slow corner and hold paths at the fast corner of every mode in a sign-off run's timing
    folder, from its per-endpoint slack tables."""
    import glob
    import os
    setups, holds, modes = [], [], []
    for mode_folder in sorted(glob.glob(os.path.join(folder, "timing", "*"))):
        mode = os.path.basename(mode_folder)
        corners = {os.path.basename(c): c for c in glob.glob(os.path.join(mode_folder, "*"))}
        slow = [c for name, c in corners.items() if name.startswith("slow")]
        fast = [c for name, c in corners.items() if name.startswith("fast")]
        if len(slow) != 1 or len(fast) != 1:
            fail(f"{mode_folder} has no single slow and fast corner")
        modes.append(mode)
        for corner, kinds, target in ((slow[0], ("setup", "output setup"), setups), (fast[0], ("hold", "output hold"), holds)):
            table = os.path.join(corner, "sta.tsv")
            try:
                lines = open(table).read().splitlines()
            except OSError as error:
                fail(f"cannot read {table}: {error}")
            count = 0
            for line in lines:
                fields = line.split("\t")
                if fields[0] != "slack" or fields[2] not in kinds:
                    continue
                if len(fields) != 7:
                    fail(f"{table}: slack line not read: {line}")
                count += 1
                target.append({"mode": mode, "slack": float(fields[4]), "start": fields[6], "end": fields[5],
                               "start_clock": "-", "end_clock": "-", "depth": None, "cell": 0.0, "wire": 0.0,
                               "trace": []})
            if count == 0:
                fail(f"{table} holds no {kinds[0]} slack")
    if not modes:
        fail(f"{folder} holds no timing of any mode")
    return setups, holds, modes


def classify(path, rules, flat=False):
    start, end = path["start"], path["end"]
    inside = [re.match(r"(u_group\d)/(.*)", name) for name in (start, end)]
    if flat and all(inside) and inside[0].group(1) == inside[1].group(1):
        local = dict(path, start=inside[0].group(2), end=inside[1].group(2))
        label, unit = classify(local, PARTITION_CLASSES)
        return f"Partition: {label}", unit
    port = start if "/" not in start else end if "/" not in end else ""
    macro_start = ".u_macro/" in start
    regions = {re.match(r"u_region\d", name).group(0) for name in (start, end) if re.match(r"u_region\d", name)}
    cross_region = len(regions) == 2 or (bool(regions) and ("u_arbiter." in start or "u_arbiter." in end))
    view = {"start": start, "end": end, "port": port, "macro_start": macro_start, "cross_region": cross_region}
    for label, unit, rule in rules:
        if rule(view):
            return label, unit
    return "Unclassed", "(see the path)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--paths", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--signoff", help="a sign-off run's folder, read instead of path files")
    parser.add_argument("--flat", action="store_true", help="top timed flat: partition paths by the partition's rules")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rules = TOP_CLASSES if args.level == "montilla_rdo" else PARTITION_CLASSES
    classes = {}
    holds = []
    modes_read = []
    sources = []
    if args.signoff:
        setups, signoff_holds, signoff_modes = read_signoff(args.signoff)
        holds += signoff_holds
        modes_read += signoff_modes
        print(f"path_classes: {args.signoff}, {len(setups)} setup endpoints in {len(signoff_modes)} modes")
        sources.append(setups)
    elif not args.paths:
        fail("give --paths or --signoff")
    for item in args.paths:
        mode, _, path = item.partition("=")
        mode_setups, mode_holds = read_paths(mode, path)
        holds += mode_holds
        modes_read.append(mode)
        print(f"path_classes: {mode}, {len(mode_setups)} endpoints listed")
        sources.append(mode_setups)
    for setups in sources:
        for setup in setups:
            label, unit = classify(setup, rules, args.flat)
            entry = classes.setdefault(label, {"unit": unit, "paths": []})
            entry["paths"].append(setup)

    rank = {mode: number for number, mode in enumerate(["func", "mbist", "capture", "shift"])}
    rows = []
    for label, entry in classes.items():
        paths = sorted(entry["paths"], key=lambda p: (p["slack"], rank.get(p["mode"], len(rank))))
        worst = paths[0]
        total = worst["cell"] + worst["wire"]
        modes = sorted({p["mode"] for p in paths})
        failing = {}
        for path in paths:
            if path["slack"] < 0:
                failing.setdefault(path["mode"], set()).add(path["end"])
        under = {}
        for path in paths:
            if path["slack"] < args.margin:
                under.setdefault(path["mode"], set()).add(path["end"])
        rows.append((worst["slack"], label, entry["unit"], worst, total, modes, failing, under))
    rows.sort(key=lambda row: row[0])

    out = [args.title, "=" * len(args.title), "",
           f"Generated by scripts/path_classes.py from "
           f"{'the per-endpoint slack tables of a sign-off run' if args.signoff else 'the path files of scripts/path_classes.tcl'}. Setup at the slow "
           f"corner in the modes {', '.join(modes_read)}, with the margin at {args.margin:.3f} ns (5% of the "
           f"{args.period:.3f} ns period). The counts are of endpoints, in the mode that has the most. Logic depth and "
           f"wire share are the worst path's: its cells, and the share of its data path delay from an output pin to "
           f"the next input pin. A path that an SRAM macro launches starts at its DOUT pin, whose arrival holds the "
           f"clock to DOUT.", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - Class", "     - RTL unit", "     - Worst slack (ns), mode", "     - Failing endpoints",
           f"     - Under {args.margin:.3f} ns", "     - Logic depth", "     - Wire share"]
    for slack, label, unit, worst, total, modes, failing, under in rows:
        share = worst["wire"] / total if total > 0 else 0.0
        count_failing = max((len(ends) for ends in failing.values()), default=0)
        count_under = max((len(ends) for ends in under.values()), default=0)
        depth = "" if worst["depth"] is None else str(worst["depth"])
        wire_share = "" if worst["depth"] is None else f"{100 * share:.0f}%"
        out += [f"   * - {label}", f"     - {unit}", f"     - {slack:+.3f}, {worst['mode']}", f"     - {count_failing}",
                f"     - {count_under}", f"     - {depth}", f"     - {wire_share}"]
    if not rows:
        out += ["   * - (none)", "     -", "     -", "     - 0", "     - 0", "     -", "     -"]
    out.append("")

    for slack, label, unit, worst, total, modes, failing, under in rows:
        if worst["depth"] is None:
            out += [label, "-" * len(label), "",
                    f"Worst {slack:+.3f} ns in mode {worst['mode']}, from ``{worst['start']}`` to ``{worst['end']}``. "
                    f"Modes: {', '.join(modes)}.", ""]
            continue
        out += [label, "-" * len(label), "",
                f"Worst {slack:+.3f} ns in mode {worst['mode']}, from ``{worst['start']}`` to ``{worst['end']}``, "
                f"{worst['start_clock']} to {worst['end_clock']}, "
                f"{'launched at ' + worst['trace'][0][2] + ' ns' if worst['trace'] else 'with no points read'}: "
                f"{worst['depth']} cells, {worst['cell']:.3f} ns in cells and {worst['wire']:.3f} ns in wires. "
                f"Modes: {', '.join(modes)}.", "", "::", ""]
        trace = worst["trace"]
        shown = trace if len(trace) <= 12 else trace[:6] + [["...", "", ""]] + trace[-5:]
        for name, cell, arrival in shown:
            out.append(f"   {arrival:>8}  {name}  {cell}")
        out.append("")

    if holds:
        worst_hold = min(holds, key=lambda h: h["slack"])
        out += ["Hold", "----", "",
                f"Worst hold at the fast corner {worst_hold['slack']:+.3f} ns in mode {worst_hold['mode']}, from "
                f"``{worst_hold['start']}`` to ``{worst_hold['end']}``.", ""]
        for mode in sorted({h["mode"] for h in holds}):
            mode_worst = min((h for h in holds if h["mode"] == mode), key=lambda h: h["slack"])
            out.append(f"- {mode}: {mode_worst['slack']:+.3f} ns at ``{mode_worst['end']}``")
        out.append("")

    open(args.out, "w").write("\n".join(out))
    print(f"path_classes: wrote {args.out}, {len(rows)} classes, worst "
          f"{rows[0][0]:+.3f} ns" if rows else f"path_classes: wrote {args.out}, no endpoint under the margin")


if __name__ == "__main__":
    main()
