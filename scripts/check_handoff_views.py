#!/usr/bin/env python3
"""Hand-off views as an integrator loads them."""

import argparse
import collections
import hashlib
import mmap
import os
import re
import shlex
import struct
import subprocess
import sys
import time

PREFIX = "handoff_views"


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


class Fault(Exception):
    pass


# Liberty reading

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """Whole group tree of a Liberty file; a truncated or unbalanced file raises Fault."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Fault(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def parse_group(kind, args):
        group = Group(kind, args)
        while True:
            name = take()
            if name == "}":
                return group
            mark = take()
            if mark == ":":
                value = []
                while (token := take()) != ";":
                    if token in "{}":
                        raise Fault(f"{path}: attribute {name} not closed")
                    value.append(token.strip('"'))
                group.attributes[name] = " ".join(value)
            elif mark == "(":
                values = []
                while (token := take()) != ")":
                    if token in "{};":
                        raise Fault(f"{path}: arguments of {name} not closed")
                    if token != ",":
                        values.append(token.strip('"'))
                after = take()
                if after == "{":
                    group.groups.append(parse_group(name, values))
                elif after == ";":
                    group.attributes.setdefault(name, values)
                else:
                    raise Fault(f"{path}: unexpected '{after}' after {name}(...)")
            else:
                raise Fault(f"{path}: unexpected '{mark}' after {name}")

    if take() != "library" or take() != "(":
        raise Fault(f"{path}: no library group")
    name = take().strip('"')
    if take() != ")" or take() != "{":
        raise Fault(f"{path}: library header not read")
    library = parse_group("library", [name])
    if position != len(tokens):
        raise Fault(f"{path}: {len(tokens) - position} tokens after the library group")
    return library


def liberty_pins(cell):
    """Signal pins of a cell by name, bus members included."""
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.args[0]] = pin
    return pins


def first_value(group):
    values = group.attributes.get("values")
    if not values:
        raise Fault(f"{group.kind} without values")
    return float(values[0].split(",")[0])


# Part: files and MANIFEST

def check_files(args, expected):
    manifest = os.path.join(args.handoff, "MANIFEST")
    views = os.path.join(args.handoff, "views")
    if not os.path.isfile(manifest):
        raise Fault(f"missing file {manifest}")
    listed = {}
    commit = None
    with open(manifest) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if number == 1 and len(words) == 3 and words[0] == "commit" and re.fullmatch(r"[0-9a-f]{40}", words[1]):
                commit = f"{words[1][:12]} ({words[2]})"
                continue
            if len(words) != 2 or not re.fullmatch(r"[0-9a-f]{64}", words[0]):
                raise Fault(f"{manifest} line {number} not read: {line.strip()!r}")
            listed[words[1].lstrip("*")] = words[0]
    faults = []
    if commit is None:
        faults.append(f"{manifest} names no commit on its first line")
    for name in expected:
        if name not in listed:
            faults.append(f"{name} not in the MANIFEST")
    present = set(os.listdir(views)) if os.path.isdir(views) else set()
    for name in sorted(present - set(listed)):
        faults.append(f"{name} in views but not in the MANIFEST")
    checked = 0
    for name, digest in sorted(listed.items()):
        path = os.path.join(views, name)
        if not os.path.isfile(path):
            faults.append(f"missing file {path}")
            continue
        if not os.access(path, os.R_OK) or os.path.getsize(path) == 0:
            faults.append(f"{path} empty or unreadable")
            continue
        sha = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            faults.append(f"{name}: hash {sha.hexdigest()[:12]} is not the MANIFEST's {digest[:12]}")
        checked += 1
    if faults:
        raise Fault("; ".join(faults))
    return f"{len(listed)} views of commit {commit} listed, {len(expected)} expected, {checked} hashes match"


# Part: Liberty at every corner

def check_liberty(args, views, found):
    partition_pins = read_liberty_level(args, views, args.partition)
    pins = read_liberty_level(args, views, args.top, found)
    return f"{len(args.corners)} corners read, {len(pins)} pins of {args.top} and {len(partition_pins)} of {args.partition}"


def read_liberty_level(args, views, level, found=None):
    pin_sets = {}
    for corner in args.corners:
        path = os.path.join(views, f"{level}_{corner}.lib")
        start = time.monotonic()
        library = parse_liberty(path)
        cells = [cell for cell in library.children("cell") if cell.args[0] == level]
        if len(cells) != 1:
            raise Fault(f"{path}: {len(cells)} cells named {level}")
        pins = liberty_pins(cells[0])
        clocks = sorted(name for name, pin in pins.items() if pin.attributes.get("clock") == "true")
        checks = sum(1 for pin in pins.values() for timing in pin.children("timing")
                     if timing.attributes.get("timing_type", "").startswith(("setup", "hold")))
        arcs = sum(1 for pin in pins.values() for timing in pin.children("timing")
                   if timing.attributes.get("timing_type", "") in ("rising_edge", "falling_edge"))
        if not clocks or not checks or not arcs:
            raise Fault(f"{path}: {len(clocks)} clock pins, {checks} setup or hold checks, {arcs} clock-to-output arcs")
        say(f"liberty {level} {corner}: {library.args[0]}, {len(pins)} pins, clocks {' '.join(clocks)}, "
            f"{checks} checks, {arcs} output arcs, read in {time.monotonic() - start:.1f} s")
        pin_sets[corner] = set(pins)
        if found is not None and corner == args.timing_corner:
            found["clock_pins"] = {name: pins[name] for name in clocks}
    reference = pin_sets[args.corners[0]]
    for corner, pins in pin_sets.items():
        if pins != reference:
            raise Fault(f"{level} {corner} pins differ from {args.corners[0]}: {sorted(pins ^ reference)[:10]}")
    if found is not None:
        found["liberty_pins"] = reference
    return reference


# Part: LEF abstract

def check_lef(args, views, found):
    path = os.path.join(views, f"{args.top}.lef")
    with open(path, errors="replace") as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO\s+{re.escape(args.top)}\s*$(.*?)^END\s+{re.escape(args.top)}\s*$", text, re.M | re.S)
    if not macro:
        raise Fault(f"{path}: no complete MACRO {args.top}")
    if not re.search(r"^END\s+LIBRARY", text, re.M):
        raise Fault(f"{path}: no END LIBRARY")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Fault(f"{path}: no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        pins[name] = use.group(1) if use else "SIGNAL"
    signals = {name for name, use in pins.items() if use not in ("POWER", "GROUND")}
    supplies = len(pins) - len(signals)
    if "liberty_pins" in found and signals != found["liberty_pins"]:
        raise Fault(f"{path}: pins differ from the Liberty view: {sorted(signals ^ found['liberty_pins'])[:10]}")
    width, height = float(size.group(1)), float(size.group(2))
    # The GDS is drawn from the point that ORIGIN moves to the macro's lower left corner
    found["lef_box"] = (-float(origin.group(1)) if origin else 0.0, -float(origin.group(2)) if origin else 0.0,
                        width, height)
    found["lef_pins"] = signals
    return f"SIZE {width:g} x {height:g} um, {len(signals)} signal and {supplies} supply pins"


# Part: netlists

def module_ports(text, module):
    header = re.search(rf"^\s*module\s+\\?{re.escape(module)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not header:
        return None
    ports = set()
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 header.group(2), re.M):
        for name in names.replace(",", " ").split():
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def check_netlists(args, views, found):
    texts = {}
    for level in (args.top, args.partition):
        path = os.path.join(views, f"{level}.v")
        with open(path, errors="replace") as handle:
            texts[level] = handle.read()
        modules = len(re.findall(r"^\s*module\s", texts[level], re.M))
        ends = len(re.findall(r"^\s*endmodule\b", texts[level], re.M))
        if modules == 0 or modules != ends:
            raise Fault(f"{path}: {modules} modules and {ends} endmodule lines")
        if module_ports(texts[level], level) is None:
            raise Fault(f"{path}: no module {level}")
    top_ports = module_ports(texts[args.top], args.top)
    if "lef_pins" in found and top_ports != found["lef_pins"]:
        raise Fault(f"{args.top}.v ports differ from the LEF pins: {sorted(top_ports ^ found['lef_pins'])[:10]}")
    instances = re.findall(rf"^\s*{re.escape(args.partition)}\s+(\S+)\s*\(", texts[args.top], re.M)
    copies = len(instances)
    found["partition_instances"] = instances
    if copies != args.partition_count:
        raise Fault(f"{args.top}.v instantiates {args.partition} {copies} times, not {args.partition_count}")
    cells = len(re.findall(r"^\s*sg13g2_\w+\s", texts[args.top], re.M))
    return f"{args.top} with {len(top_ports)} ports and {copies} instances of {args.partition}, {cells} cells"


# Part: SPEF

def check_spef(args, views, found):
    results = []
    for level in (args.top, args.partition):
        totals = {}
        for corner in args.corners:
            nets, totals[corner] = read_spef(os.path.join(views, f"{level}_{corner}.spef"), level)
        # Each corner's capacitance must stand to the others as the corners' factors do
        base = args.corners[0]
        for corner in args.corners[1:]:
            wanted = args.spef_scale[corner] / args.spef_scale[base]
            ratio = totals[corner] / totals[base]
            if abs(ratio / wanted - 1.0) > 0.005:
                raise Fault(f"{level}: {corner} capacitance is {ratio:.4f} of {base}'s, not {wanted:.4f}")
        results.append(f"{level} {nets} nets, " + ", ".join(f"{corner} {totals[corner]:.1f} pF" for corner in args.corners))
    return "; ".join(results)


def read_spef(path, level):
    """Nets and total capacitance in pF of a level's SPEF, which must be complete."""
    design = divider = None
    nets = ends = 0
    total = 0.0
    last = ""
    with open(path, errors="replace") as handle:
        first = handle.readline()
        if not first.startswith("*SPEF"):
            raise Fault(f"{path}: no *SPEF header")
        for line in handle:
            keyword = line.split(maxsplit=1)[0] if line.startswith("*") else ""
            if keyword == "*D_NET":
                nets += 1
                total += float(line.split()[2])
            elif keyword == "*END":
                ends += 1
            elif keyword == "*DESIGN":
                design = line.split()[1].strip('"')
            elif keyword == "*DIVIDER":
                divider = line.split()[1]
            if line.strip():
                last = line.strip()
    if design != level or divider != "/":
        raise Fault(f"{path}: design {design}, divider {divider}")
    if nets == 0 or nets != ends or last != "*END":
        raise Fault(f"{path}: {nets} nets, {ends} closed, last line {last[:40]!r}")
    return nets, total


# Part: constraints by mode

def sdc_commands(path):
    with open(path, errors="replace") as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def check_sdc(args, views, found):
    results = []
    for mode in args.modes:
        path = os.path.join(views, f"{args.top}_{mode}.sdc")
        commands = sdc_commands(path)
        if f"current_design {args.top}" not in commands:
            raise Fault(f"{path}: no current_design {args.top}")
        clocks = sorted(re.findall(r"^create_clock\s.*\[get_ports \{?([\w\[\]]+)\}?\]", "\n".join(commands), re.M))
        if "clock_pins" in found and set(clocks) != set(found["clock_pins"]):
            raise Fault(f"{path}: clocks on {clocks}, the Liberty view's clock pins are {sorted(found['clock_pins'])}")
        for command in commands:
            if command.count("[") != command.count("]") or command.count("{") != command.count("}"):
                raise Fault(f"{path}: unbalanced command {command[:60]!r}")
        ports = set(re.findall(r"get_ports \{([^}]*)\}", "\n".join(commands)))
        if "lef_pins" in found:
            unknown = sorted(port for port in ports if port not in found["lef_pins"])
            if unknown:
                raise Fault(f"{path}: ports not on the block: {unknown[:10]}")
        results.append(f"{mode} {len(commands)} commands")
    return ", ".join(results)


# Part: GDS

def gds_structures(path):
    """Structure names with their counts, from the GDS records, and whether the library is closed."""
    names = collections.Counter()
    closed = False
    with open(path, "rb") as handle:
        data = mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ)
        position = 0
        size = len(data)
        while position + 4 <= size:
            length, record = struct.unpack_from(">HB", data, position)
            if length < 4 or position + length > size:
                break
            if record == 0x06:
                names[data[position + 4:position + length].rstrip(b"\0").decode(errors="replace")] += 1
            elif record == 0x04:
                closed = True
                break
            position += length
        data.close()
    return names, closed


def check_gds(args, views, found):
    path = os.path.join(views, f"{args.top}.gds")
    start = time.monotonic()
    names, closed = gds_structures(path)
    if not closed:
        raise Fault(f"{path}: no end of library record")
    repeated = sorted(name for name, count in names.items() if count > 1)
    say(f"gds: {len(names)} structures, {len(repeated)} names repeated, scanned in {time.monotonic() - start:.1f} s")
    faults = [f"cell {name} defined {names[name]} times" for name in repeated[:10]]

    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Fault("; ".join(faults + [f"KLayout does not read {path}: {str(error).split(' in Layout.read')[0]}"]))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {tops}, not [{args.top}]")
    top = layout.cell(args.top)
    if top is None:
        raise Fault("; ".join(faults + [f"no cell {args.top}"]))

    # Count the placements of every cell under the top
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += count * instance.size()
    wanted = {args.partition: args.partition_count}
    for item in args.sram:
        name, count = item.split("=")
        wanted[name] = int(count)
    placed = []
    for name, count in wanted.items():
        cell = layout.cell(name)
        if cell is None or names.get(name, 0) == 0:
            faults.append(f"no cell {name}")
            continue
        if names[name] != 1:
            faults.append(f"cell {name} defined {names[name]} times")
        if placements.get(cell.cell_index(), 0) != count:
            faults.append(f"{name} placed {placements.get(cell.cell_index(), 0)} times, not {count}")
        placed.append(f"{name} x{placements.get(cell.cell_index(), 0)}")

    box = top.dbbox()
    measured = (box.left, box.bottom, box.width(), box.height())
    if "lef_box" not in found:
        faults.append("no LEF SIZE to compare the bounding box with")
    elif any(abs(a - b) > layout.dbu / 2 for a, b in zip(measured, found["lef_box"])):
        faults.append(f"bounding box {box} is not the LEF's origin and SIZE {found['lef_box']}")
    if faults:
        raise Fault("; ".join(faults))
    return f"one top {args.top}, {len(names)} unique cells, {', '.join(placed)}, box {box.width():g} x {box.height():g} um"


# Part: timing in a wrapper

def clock_insertion(clock_pin):
    """Earliest and latest clock arrival at the block's registers, from the view's clock tree arcs at zero slew."""
    early = late = None
    for timing in clock_pin.children("timing"):
        kind = timing.attributes.get("timing_type")
        rise = timing.children("cell_rise")
        if kind == "min_clock_tree_path" and rise:
            early = first_value(rise[0])
        elif kind == "max_clock_tree_path" and rise:
            late = first_value(rise[0])
    if early is None or late is None:
        raise Fault(f"clock pin {clock_pin.args[0]} has no clock tree path arcs")
    return early, late


CASE_ANALYSIS = re.compile(r"set_case_analysis \S+ \[get_ports \{(\w+)\}\]")


def port_rules(command, constants, unchecked):
    """Add a command's ports held by case analysis to the constants, and the ports that a maximum delay bounds from
    them and the instance pins that it bounds to them to the unchecked."""
    case = CASE_ANALYSIS.match(command)
    if case:
        constants.add(case.group(1))
    if command.startswith("set_max_delay"):
        if "-from" in command:
            bounded = command.split("-from", 1)[1].split("-to", 1)[0]
            unchecked.update(re.findall(r"get_ports \{(\w+)\}", bounded))
        if "-to" in command:
            bounded = command.split("-to", 1)[1]
            unchecked.update(pin.rsplit("/", 1)[-1] for pin in re.findall(r"get_pins \{([^}]*)\}", bounded))


def free_ports(command, free):
    """Whether a command is the case analysis of a port that is to be left free."""
    case = CASE_ANALYSIS.match(command)
    return bool(case) and case.group(1) in free


def adapt_sdc(source, target, ports, latencies, free=()):
    """The block's constraints for the wrapper, and the ports that are held constant or left unchecked."""
    adapted = []
    dropped = []
    constants = set()
    unchecked = set()
    referenced = 0
    inside = 0
    for command in sdc_commands(source):
        if command.startswith("current_design") or free_ports(command, free):
            continue

        # Take out the ports that stand behind the wrapper's registers
        named = re.findall(r"\[get_ports \{([^}]*)\}\]", command)
        if named and not any(port in ports for port in named):
            inside += 1
            continue
        for port in named:
            if port not in ports:
                command = command.replace(f"[get_ports {{{port}}}]", "")

        # Count a port delay from the clock port instead of a register inside the block. An input arrives later and
        # an output is needed earlier by that register's insertion delay.
        reference = re.search(r"-reference_pin \[get_pins \{[^}]*\}\]\s*", command)
        if reference:
            clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", command).group(1)
            words = command[:reference.start()].split() + command[reference.end():].split()
            sign = 1 if words[0] == "set_input_delay" else -1
            words[1] = f"{float(words[1]) + sign * latencies[clock]:.4f}"
            command = " ".join(words)
            referenced += 1
        if "get_pins" in command:
            dropped.append(command)
            continue
        port_rules(command, constants, unchecked)
        adapted.append(command)
    with open(target, "w") as handle:
        handle.write("\n".join(adapted) + "\n")
    return referenced, inside, dropped, sorted(constants), sorted(unchecked)


def free_sdc(source, target, free=()):
    """The block's own constraints, with the free ports' case analysis left out, and the ports that are held
    constant or left unchecked."""
    kept = []
    constants = set()
    unchecked = set()
    for command in sdc_commands(source):
        if free_ports(command, free):
            continue
        port_rules(command, constants, unchecked)
        kept.append(command)
    with open(target, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return sorted(constants), sorted(unchecked)


def run_timing(args, label, log, settings):
    """One timing session; its PASSED line, or a Fault with its FAILED line."""
    environment = dict(os.environ, HANDOFF_CORNER=args.timing_corner, **settings)
    command = shlex.split(args.pnr) + ["-log", log, args.timing_script]
    start = time.monotonic()
    run = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith("handoff_timing:")]
    for line in lines:
        say(line)
    if run.returncode != 0:
        raise Fault(f"{label}: timing session ended with {run.returncode}, log {log}: "
                    + (lines[-1] if lines else run.stdout.strip()[-300:]))
    say(f"{label}: session took {time.monotonic() - start:.1f} s")
    return lines[-1].split("PASSED", 1)[-1].strip()


def free_inputs(args, mode):
    """Scan inputs whose case analysis is left out. In the scan mode they are left free, as in a chip's shift run
    that times its scan_en tree, because the block's own shift constraints hold scan_en at 1 and leave its setup
    untimed."""
    return args.scan_inputs if mode == args.scan_mode else ()


def scan_settings(args, mode):
    """Scan ports that must have a setup check or a late arc, in the scan mode only."""
    if mode != args.scan_mode:
        return {"HANDOFF_SCAN_INPUTS": "-", "HANDOFF_SCAN_OUTPUTS": "-"}
    return {"HANDOFF_SCAN_INPUTS": " ".join(args.scan_inputs), "HANDOFF_SCAN_OUTPUTS": " ".join(args.scan_outputs)}


def each_mode(args, run):
    """Run every timing mode, each even when another fails."""
    results = []
    faults = []
    for mode in args.timing_modes:
        try:
            results.append(run(mode))
        except Fault as fault:
            faults.append(str(fault))
    if faults:
        raise Fault("; ".join(faults))
    return "; ".join(results)


def check_timing(args, views, found):
    if "clock_pins" not in found:
        raise Fault("no Liberty clock pins to adapt the constraints to")
    os.makedirs(args.out, exist_ok=True)
    insertion = {name: clock_insertion(pin) for name, pin in found["clock_pins"].items()}
    say(f"timing: clock insertion in the {args.timing_corner} view: "
        + ", ".join(f"{name} {early:.3f} to {late:.3f} ns" for name, (early, late) in sorted(insertion.items())))

    # Take the mid-point as the mean arrival that the port budgets are counted from
    latencies = {name: (early + late) / 2 for name, (early, late) in insertion.items()}
    with open(args.wrapper) as handle:
        ports = module_ports(handle.read(), args.wrapper_top)
    if not ports:
        raise Fault(f"{args.wrapper}: no module {args.wrapper_top}")

    def run(mode):
        source = os.path.join(views, f"{args.top}_{mode}.sdc")
        adapted = os.path.join(args.out, f"{args.top}_{mode}_wrapper.sdc")
        referenced, inside, dropped, constants, unchecked = adapt_sdc(source, adapted, ports, latencies,
                                                                      free_inputs(args, mode))
        say(f"timing {mode}: {referenced} port delays moved from their reference register to the clock port, "
            f"{inside} commands on pins behind the wrapper's registers and {len(dropped)} on internal pins dropped, "
            f"constants {constants}, ports bounded by a maximum delay alone {unchecked}")
        for command in dropped:
            say(f"timing {mode}: dropped {command[:150]}")
        settings = {
            "HANDOFF_BLOCK": args.top, "HANDOFF_INSTANCES": args.instance, "HANDOFF_WRAPPER_TOP": args.wrapper_top,
            "HANDOFF_MODE": mode,
            "HANDOFF_LEFS": f"{args.tech_lef} {args.cell_lef} {os.path.join(views, f'{args.top}.lef')}",
            "HANDOFF_LIBS": f"{args.cell_lib} {os.path.join(views, f'{args.top}_{args.timing_corner}.lib')}",
            "HANDOFF_NETLIST": args.wrapper, "HANDOFF_SPEF": "-", "HANDOFF_SDC": adapted,
            "HANDOFF_LATENCIES": " ".join(f"{name} {value:.4f}" for name, value in latencies.items()),
            "HANDOFF_CONSTANTS": " ".join(constants) or "-", "HANDOFF_UNCHECKED": " ".join(unchecked) or "-",
            "HANDOFF_ENDPOINTS": "all", **scan_settings(args, mode)}
        log = os.path.join(args.out, f"timing_{args.top}_{mode}_{args.timing_corner}.log")
        return run_timing(args, f"{args.top} {mode}", log, settings)

    return each_mode(args, run)


def check_partition_timing(args, views, found):
    """The partition's view in the block's own netlist and wires, with the block's constraints of each mode."""
    instances = found.get("partition_instances")
    if not instances:
        raise Fault(f"no instances of {args.partition} read from {args.top}.v")
    os.makedirs(args.out, exist_ok=True)

    def run(mode):
        source = os.path.join(views, f"{args.top}_{mode}.sdc")
        kept = os.path.join(args.out, f"{args.top}_{mode}_block.sdc")
        constants, unchecked = free_sdc(source, kept, free_inputs(args, mode))
        say(f"partition timing {mode}: {len(instances)} instances, constants {constants}, "
            f"ports and pins bounded by a maximum delay alone {unchecked}")
        corner = args.timing_corner
        settings = {
            "HANDOFF_BLOCK": args.partition, "HANDOFF_INSTANCES": " ".join(instances),
            "HANDOFF_WRAPPER_TOP": args.top,
            "HANDOFF_MODE": mode,
            "HANDOFF_LEFS": " ".join([args.tech_lef, args.cell_lef, *args.macro_lef,
                                      os.path.join(views, f"{args.partition}.lef")]),
            "HANDOFF_LIBS": " ".join([args.cell_lib, *args.macro_lib,
                                      os.path.join(views, f"{args.partition}_{corner}.lib")]),
            "HANDOFF_NETLIST": os.path.join(views, f"{args.top}.v"),
            "HANDOFF_SPEF": os.path.join(views, f"{args.top}_{corner}.spef"), "HANDOFF_SDC": kept,
            "HANDOFF_LATENCIES": "-", "HANDOFF_CONSTANTS": " ".join(constants) or "-",
            "HANDOFF_UNCHECKED": " ".join(unchecked) or "-", "HANDOFF_ENDPOINTS": "instances",
            **scan_settings(args, mode)}
        log = os.path.join(args.out, f"timing_{args.partition}_{mode}_{corner}.log")
        return run_timing(args, f"{args.partition} {mode}", log, settings)

    return each_mode(args, run)


def main():
    parser = argparse.ArgumentParser(description="Load the block's hand-off views as an integrator would.")
    parser.add_argument("--handoff", required=True, help="folder with MANIFEST and views/")
    parser.add_argument("--top", default="montilla_rdo")
    parser.add_argument("--partition", default="readout_group")
    parser.add_argument("--partition-count", type=int, default=4)
    parser.add_argument("--sram", action="append", default=[], help="macro cell and its placements, NAME=COUNT")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--spef-scale", dest="spef_scale_list", nargs="+", required=True,
                        help="capacitance factor of each corner's SPEF, CORNER=FACTOR")
    parser.add_argument("--timing-corner", default="slow")
    parser.add_argument("--timing-modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--scan-mode", default="shift",
                        help="mode in which every scan input needs a setup check and every scan output a late arc")
    parser.add_argument("--scan-inputs", nargs="+", default=["scan_en", "scan_in"],
                        help="scan input ports, left free in the scan mode")
    parser.add_argument("--scan-outputs", nargs="+", default=["scan_out"])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--cell-lib", required=True, help="cell Liberty at the timing corner")
    parser.add_argument("--macro-lef", action="append", default=[], help="abstract of a macro of the block")
    parser.add_argument("--macro-lib", action="append", default=[],
                        help="Liberty of a macro of the block at the timing corner")
    parser.add_argument("--wrapper", required=True, help="netlist that instantiates the block")
    parser.add_argument("--wrapper-top", default="handoff_wrapper")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--pnr", required=True, help="layout session command")
    parser.add_argument("--timing-script", required=True)
    parser.add_argument("--out", required=True, help="folder for the adapted constraints and the session log")
    args = parser.parse_args()

    views = os.path.join(args.handoff, "views")
    levels = (args.top, args.partition)
    expected = [f"{level}.{kind}" for level in levels for kind in ("gds", "lef", "v")]
    expected += [f"{level}_{corner}.{kind}" for level in levels for corner in args.corners for kind in ("lib", "spef")]
    expected += [f"{args.top}_{mode}.sdc" for mode in args.modes]
    args.spef_scale = {}
    for entry in args.spef_scale_list:
        corner, _, factor = entry.partition("=")
        args.spef_scale[corner] = float(factor)
    if sorted(args.spef_scale) != sorted(args.corners):
        say(f"FAILED no capacitance factor for every corner: {args.spef_scale_list}")
        return 1
    for path in (args.tech_lef, args.cell_lef, args.cell_lib, *args.macro_lef, *args.macro_lib, args.wrapper,
                 args.timing_script):
        if not os.path.isfile(path):
            say(f"FAILED missing file {path}")
            return 1

    # Run every part, each on the views it needs
    parts = [
        ("files", lambda found: check_files(args, expected), []),
        ("liberty", lambda found: check_liberty(args, views, found),
         [f"{level}_{c}.lib" for level in levels for c in args.corners]),
        ("lef", lambda found: check_lef(args, views, found), [f"{args.top}.lef"]),
        ("netlists", lambda found: check_netlists(args, views, found), [f"{args.top}.v", f"{args.partition}.v"]),
        ("spef", lambda found: check_spef(args, views, found),
         [f"{level}_{c}.spef" for level in levels for c in args.corners]),
        ("sdc", lambda found: check_sdc(args, views, found), [f"{args.top}_{mode}.sdc" for mode in args.modes]),
        ("gds", lambda found: check_gds(args, views, found), [f"{args.top}.gds"]),
        ("timing", lambda found: check_timing(args, views, found),
         [f"{args.top}.lef", f"{args.top}_{args.timing_corner}.lib"]
         + [f"{args.top}_{mode}.sdc" for mode in args.timing_modes]),
        ("partition_timing", lambda found: check_partition_timing(args, views, found),
         [f"{args.top}.v", f"{args.partition}.lef", f"{args.partition}_{args.timing_corner}.lib",
          f"{args.top}_{args.timing_corner}.spef"] + [f"{args.top}_{mode}.sdc" for mode in args.timing_modes]),
    ]
    found = {}
    failed = []
    for name, check, needs in parts:
        say(f"{name}: checking")
        start = time.monotonic()
        missing = [view for view in needs if not os.path.isfile(os.path.join(views, view))]
        try:
            if missing:
                raise Fault(f"missing {', '.join(missing)}")
            result = check(found)
            say(f"{name}: PASSED {result} ({time.monotonic() - start:.1f} s)")
        except Fault as fault:
            say(f"{name}: FAIL {fault}")
            failed.append(name)
        except (OSError, UnicodeError, ValueError, IndexError, KeyError, AttributeError, RuntimeError) as error:
            say(f"{name}: FAIL {type(error).__name__}: {error}")
            failed.append(name)

    if failed:
        say(f"FAILED: {len(failed)} of {len(parts)} parts ({', '.join(failed)}) in {args.handoff}")
        return 1
    say(f"PASSED: {len(parts)} parts, {len(expected)} views of {args.top} in {args.handoff}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
