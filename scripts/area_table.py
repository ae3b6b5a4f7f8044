#!/usr/bin/env python3
"""Area of a laid-out level broken down by the cells' job, from synthesis to the routed layout.

Reads the synthesized netlist and the DEF of each layout stage, and writes a reStructuredText record with two
tables: the synthesized logic of each unit, and every class of cells with its count and area at each stage.
Cells that the layout adds are classed by the names that the flow's steps give them; a name that no rule knows
stops the script, so that no cell goes uncounted.

Synthesized cells keep their synthesized area in their unit's row. What layout does to them is counted apart:
the swap to scan flops (the scan flop of the same drive against the synthesized flop), resizing by repair (the
cell now against the synthesized one, or against its scan flop), and synthesized cells that repair removed.
Combinational cells carry no module name, so each goes to the unit of the registers, SRAMs and ports that its
output reaches first; where several units are reached, to the one reached most often.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

from layout_files import LayoutReadError, read_def, read_lefs

# Units by instance name; the first rule that matches wins
UNIT_RULES = [
    (r"^u_region\d+\.u_window\.", "region window (4)"),
    (r"^u_region\d+\.u_fifo\.u_sram\.u_macro$", "logic into the SRAMs' pins (4)"),
    (r"^u_region\d+\.u_fifo\.", "region FIFO (4)"),
    (r"^u_region\d+\.", "region control (4)"),
    (r"^u_arbiter\.", "group arbiter"),
    (r"^u_bist\.", "memory BIST"),
    (r"^[^.]+$", "partition ports and control"),
]

TOP_UNIT_RULES = [
    (r"^u_frame_builder\.g_group\[\d\]\.u_buffer\.", "group buffers (4)"),
    (r"^u_frame_builder\.u_orbit_table\.", "orbit table"),
    (r"^u_frame_builder\.", "frame builder"),
    (r"^u_packet_buffer\.g_bank\[\d\]\.u_sram\.u_macro$", "logic into the banks' pins (4)"),
    (r"^u_packet_buffer\.", "packet buffer"),
    (r"^u_buffer_bist\.", "packet buffer BIST"),
    (r"^u_link_encoder", "link encoders"),
    (r"^u_stream\d*\.", "stream pipelines"),
    (r"^u_timing_decoder\.", "timing decoder"),
    (r"^u_top_control\.", "registers, TAP and BIST sequencer"),
    (r"^u_group\d$", "partitions (4)"),
    (r"^[^.]+$", "top ports and control"),
]

# Cells that layout adds, by the name that the flow's steps give them: (pattern, class, stage-dependent)
ADDED_RULES = [
    (r"^clkbuf_", "clock tree buffers and inverters", False),
    (r"^macro_clock_lead", "clock tree: SRAM clock lead buffers", False),
    (r"^clk_\w+_root", "clock tree buffers and inverters", False),
    (r"^scan_en_\d+_\d+_buffer$", "scan enable tree", False),
    (r"^(input|output)\d+$", "port buffers", False),
    (r"^port_\w+(\[\d+\])?\d*$", "port buffers", False),
    (r"^test_mode_port\d*$", "port buffers", False),
    (r"^hold\d+$", "hold buffers", True),
    (r"^(rebuffer|fanout|load_slew|split|wire|max_cap|max_length)\d+$", "repair buffers", True),
    (r"^(remap|clone|gate_clone)\d+$", "logic rebuilt by repair", True),
    (r"^(partition_)?antenna_?\d+$|^ANTENNA", "antenna diodes", False),
    (r"^spare_g\d+_", "spare cell groups", False),
    (r"^region_port\d+$", "region band buffers", False),
    (r"^bank_(fanout|feed)\d+$", "packet buffer BIST data buffers", False),
    (r"^partition_reset\d*$", "port buffers", False),
    (r"^scan_lockup_\d+$", "scan lockup latches", False),
]

REPORT_ORDER = [
    "partitions",
    "macros (SRAMs)",
    "synthesized logic",
    "synthesized registers",
    "synthesized clock gates",
    "synthesized buffers and inverters",
    "synthesized tie cells",
    "scan: flops swapped for scan flops",
    "synthesized cells removed by repair",
    "synthesized cells resized by repair",
    "tie cells added",
    "scan enable tree",
    "clock tree buffers and inverters",
    "clock tree: SRAM clock lead buffers",
    "port buffers",
    "repair buffers",
    "logic rebuilt by repair",
    "hold buffers",
    "antenna diodes",
    "spare cell groups",
    "scan lockup latches",
    "region band buffers",
    "packet buffer BIST data buffers",
]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER_LIKE = re.compile(r"^sg13g2_(buf|dlygate|inv)")


def plain(name):
    return name.replace("\\", "")


def read_netlist(path, blocks=()):
    """Instances {name: (master, {pin: net})} of a flat Verilog netlist"""
    text = Path(path).read_text()
    instances = {}
    masters = "|".join([r"sg13g2_\w+", r"RM_IHPSG13_\w+"] + [re.escape(block) for block in blocks])
    for master, name, body in re.findall(rf"^\s*({masters})\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[plain(name)] = (master, pins)
    if not instances:
        raise LayoutReadError(f"no cell instances in {path}")
    return instances


def unit_of(name):
    for pattern, unit in UNIT_RULES:
        if re.search(pattern, name):
            return unit
    return UNIT_RULES[-1][1]


def assign_units(netlist):
    """Unit of every synthesized instance: its own name for registers, gates and macros, else its fan-out's"""
    loads = defaultdict(list)
    for name, (master, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    named = {}
    for name, (master, pins) in netlist.items():
        if "." in name or re.search(r"DFF|_DFF", name) or master.startswith("RM_") or not master.startswith("sg13g2_"):
            named[name] = unit_of(name)
    units = {}
    for name, (master, pins) in netlist.items():
        if name in named:
            units[name] = named[name]
            continue
        # Breadth-first to the first named instances that the output reaches
        reached = Counter()
        seen = {name}
        queue = deque([name])
        while queue and not reached:
            for _ in range(len(queue)):
                current = queue.popleft()
                for pin, net in netlist[current][1].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in named:
                            reached[named[load]] += 1
                        else:
                            queue.append(load)
        units[name] = reached.most_common(1)[0][0] if reached else UNIT_RULES[-1][1]
    return units


def scan_twin(master):
    found = re.match(r"sg13g2_(df\w+)$", master)
    return f"sg13g2_s{found.group(1)}" if found else None


def classify_added(name, master):
    for pattern, cls, _ in ADDED_RULES:
        if re.search(pattern, name):
            return cls
    if master.startswith("sg13g2_tie"):
        return "tie cells added"
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap") or name.startswith("FILLER"):
        return None
    raise LayoutReadError(f"no class for the added cell {name} ({master})")


class Stage:
    def __init__(self, label, path, library):
        self.label = label
        self.design = read_def(path, library)
        self.masters = {plain(name): component.master for name, component in self.design.components.items()}


def hold_path_kind(name, design, library, directions):
    """Class of the path that a hold buffer sits on, by the first non-buffer driver and load around it"""
    masters = {plain(n): c.master for n, c in design.components.items()}
    net_of = defaultdict(dict)
    for net, pins in design.nets.items():
        for inst, pin in pins:
            net_of[plain(inst)][pin] = net

    def is_output(inst, pin):
        return pin in directions.get(masters.get(inst, ""), {}) and directions[masters[inst]][pin] == "OUTPUT"

    def walk_back(inst):
        for _ in range(40):
            inputs = [net for pin, net in net_of[inst].items() if not is_output(inst, pin)
                      and directions.get(masters[inst], {}).get(pin) == "INPUT"]
            if not inputs:
                return "none"
            drivers = [(i, p) for i, p in design.nets[inputs[0]] if i == "PIN" or is_output(plain(i), p)]
            if not drivers:
                return "none"
            driver, pin = drivers[0]
            if driver == "PIN":
                return "port"
            driver = plain(driver)
            if not BUFFER_LIKE.match(masters[driver]):
                return "register" if re.match(r"sg13g2_s?df", masters[driver]) else "logic"
            inst = driver
        return "none"

    def walk_forward(inst):
        kinds = set()
        frontier = [inst]
        for _ in range(40):
            following = []
            for current in frontier:
                outputs = [net for pin, net in net_of[current].items() if is_output(current, pin)]
                for net in outputs:
                    for load, pin in design.nets[net]:
                        if load == "PIN":
                            kinds.add("output port")
                            continue
                        load = plain(load)
                        if load == current or is_output(load, pin):
                            continue
                        master = masters[load]
                        if BUFFER_LIKE.match(master):
                            following.append(load)
                        elif not master.startswith("sg13g2_"):
                            kinds.add("SRAM pin")
                        elif re.match(r"sg13g2_s?df", master):
                            kinds.add("scan input" if pin == "SCD" else "register")
                        else:
                            kinds.add("logic")
            if not following:
                break
            frontier = following
        return kinds

    source = walk_back(name)
    sinks = walk_forward(name)
    if "scan input" in sinks:
        return "scan path"
    if source == "port":
        return "input port to register" if sinks & {"register", "logic"} else "input port to SRAM"
    if "SRAM pin" in sinks:
        return "register to SRAM"
    if "output port" in sinks:
        return "register to output port"
    return "register to register"


def read_directions(paths):
    directions = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for macro, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            directions[macro] = {pin: direction for pin, direction in
                                 re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\w+)", body, re.M)}
    return directions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=DEF",
                        help="a layout stage's DEF, in flow order")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", default="Area by the cells' job")
    parser.add_argument("--source", default="", help="the run that made the layouts, for the record")
    parser.add_argument("--out", required=True)
    parser.add_argument("--units", choices=["partition", "top"], default="partition", help="the level's unit names")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened partition")
    args = parser.parse_args()
    if args.units == "top":
        global UNIT_RULES
        UNIT_RULES = TOP_UNIT_RULES

    library = read_lefs(args.lef)
    directions = read_directions(args.lef)
    area_of = {name: macro.width * macro.height for name, macro in library.macros.items()}
    netlist = read_netlist(args.synth, args.block)
    blocks = set(args.block)
    for name, (master, _) in netlist.items():
        if master not in area_of:
            raise LayoutReadError(f"no LEF for {master} of {name}")
    units = assign_units(netlist)
    stages = []
    for entry in args.stage:
        label, _, path = entry.partition("=")
        if not path:
            raise LayoutReadError(f"--stage {entry}: give LABEL=DEF")
        stages.append(Stage(label, path, library))

    # Unit table: the synthesized logic of each unit
    unit_rows = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for name, (master, _) in netlist.items():
        unit = units[name]
        row = unit_rows[unit]
        if master.startswith("RM_") or master in blocks:
            continue
        if re.match(r"sg13g2_df", master):
            row[2] += 1
            row[3] += area_of[master]
        elif master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
            row[4] += 1
            row[5] += area_of[master]
        else:
            row[0] += 1
            row[1] += area_of[master]

    # Class table: count and area of every class at synthesis and at each stage
    labels = ["synthesis"] + [stage.label for stage in stages]
    table = defaultdict(lambda: {label: [0, 0.0] for label in labels})
    first_seen = {}

    def add(cls, label, count, area):
        table[cls][label][0] += count
        table[cls][label][1] += area

    def synth_class(master):
        if master.startswith("RM_"):
            return "macros (SRAMs)"
        if master in blocks:
            return "partitions"
        if re.match(r"sg13g2_df", master):
            return "synthesized registers"
        if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
            return "synthesized clock gates"
        if master.startswith("sg13g2_tie"):
            return "synthesized tie cells"
        if re.match(r"sg13g2_(buf|inv)_", master):
            return "synthesized buffers and inverters"
        return "synthesized logic"

    for name, (master, _) in netlist.items():
        add(synth_class(master), "synthesis", 1, area_of[master])

    hold_kinds = Counter()
    hold_area = Counter()
    for index, stage in enumerate(stages):
        for name, (master, _) in netlist.items():
            now = stage.masters.get(name)
            cls = synth_class(master)
            if now is None:
                add(cls, stage.label, 1, area_of[master])
                add("synthesized cells removed by repair", stage.label, -1, -area_of[master])
                continue
            if now not in area_of:
                raise LayoutReadError(f"no LEF for {now} of {name}")
            add(cls, stage.label, 1, area_of[master])
            base = master
            twin = scan_twin(master)
            if now.startswith("sg13g2_sdf") and twin:
                if twin not in area_of:
                    raise LayoutReadError(f"no scan flop {twin} for {master}")
                add("scan: flops swapped for scan flops", stage.label, 1, area_of[twin] - area_of[master])
                base = twin
            if now != base:
                add("synthesized cells resized by repair", stage.label, 1, area_of[now] - area_of[base])
        for name, now in stage.masters.items():
            if name in netlist:
                continue
            cls = classify_added(name, now)
            if cls is None:
                continue
            if now not in area_of:
                raise LayoutReadError(f"no LEF for {now} of {name}")
            first_seen.setdefault(name, stage.label)
            base_class = cls
            if any(by_stage and re.search(pattern, name) for pattern, _, by_stage in ADDED_RULES):
                cls = f"{cls} (added at {first_seen[name]})"
            add(cls, stage.label, 1, area_of[now])
            if index == len(stages) - 1 and base_class == "hold buffers":
                kind = hold_path_kind(name, stage.design, library, directions)
                hold_kinds[kind] += 1
                hold_area[kind] += area_of[now]

    def totals(label, with_macros):
        count = area = 0.0
        for cls, row in table.items():
            if cls == "macros (SRAMs)" and not with_macros or cls == "partitions":
                continue
            # Scan and resizing change cells that other rows count already
            if not cls.startswith("scan:") and cls != "synthesized cells resized by repair":
                count += row[label][0]
            area += row[label][1]
        return int(count), area

    ordered = []
    for cls in REPORT_ORDER:
        ordered += sorted(key for key in table if key == cls or key.startswith(cls + " (added at"))
    unknown = set(table) - set(ordered)
    if unknown:
        raise LayoutReadError(f"classes left out of the report: {sorted(unknown)}")

    lines = [args.title, "=" * len(args.title), ""]
    lines += ["Generated by scripts/area_table.py; do not edit.", ""]
    if args.source:
        lines += [args.source, ""]
    lines += ["Synthesized logic by unit", "-" * 25, "",
              "Combinational cells go to the unit that their output reaches first (see the script).", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Unit", "     - Logic cells", "     - Logic um2", "     - Registers", "     - Register um2",
              "     - Clock gates", "     - Gate um2"]
    for unit in sorted(unit_rows, key=lambda key: -sum(unit_rows[key][1::2])):
        row = unit_rows[unit]
        if not any(row):
            continue
        lines += [f"   * - {unit}"] + [f"     - {value:,.0f}" for value in row]
    lines += ["", "Cells by job at each stage", "-" * 26, "",
              "Count and area (um2) of each class as the stage leaves it. Rows of synthesized cells keep their",
              "synthesized area; scan, resizing and removal are counted in rows of their own.", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Class"]
    for label in labels:
        lines += [f"     - {label}", f"     - {label} um2"]
    for cls in ordered:
        lines += [f"   * - {cls}"]
        for label in labels:
            count, area = table[cls][label]
            lines += [f"     - {count:,}", f"     - {area:,.0f}"]
    lines += ["   * - standard cells"]
    for label in labels:
        count, area = totals(label, False)
        lines += [f"     - {count:,}", f"     - {area:,.0f}"]
    lines += ["   * - with the SRAMs"]
    for label in labels:
        count, area = totals(label, True)
        lines += [f"     - {count:,}", f"     - {area:,.0f}"]
    if hold_kinds:
        lines += ["", f"Hold buffers at {labels[-1]} by the path that they sit on", "", ".. list-table::",
                  "   :header-rows: 1", "", "   * - Path", "     - Cells", "     - um2"]
        for kind, count in hold_kinds.most_common():
            lines += [f"   * - {kind}", f"     - {count}", f"     - {hold_area[kind]:,.0f}"]
    # The core as the utilization script counts it: the rows' outline in the last stage
    x1, y1, x2, y2 = stages[-1].design.core()
    core_area = (x2 - x1) * (y2 - y1)
    _, content = totals(labels[-1], True)
    partitions = table["partitions"][labels[-1]][1] if "partitions" in table else 0.0
    own = "the core less the partitions, " if partitions else "a core of "
    lines += ["", f"Content at {labels[-1]}: {content:,.0f} um2 of cells with signal pins and SRAMs over {own}"
                  f"{core_area - partitions:,.0f} um2, {100 * content / (core_area - partitions):.2f}%."]
    Path(args.out).write_text("\n".join(lines) + "\n")
    for label in labels:
        count, area = totals(label, False)
        print(f"area table: {label}: {count} standard cells, {area:.0f} um2")


if __name__ == "__main__":
    try:
        main()
    except (LayoutReadError, OSError, KeyError) as error:
        print(f"area table: {error}", file=sys.stderr)
        sys.exit(1)
