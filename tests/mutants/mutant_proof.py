#!/usr/bin/env python3
"""Mutant proof: one unit with a mutant against the unit without it, from reset."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

import yaml

HERE = os.path.dirname(os.path.abspath(__file__))
KIT_CELLS = os.path.join(HERE, "kit_cells.v")
PROOF_CELLS = os.path.join(HERE, "proof_cells.v")
RULES = os.path.join(HERE, "rules.v")

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre", "$ff"}
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe",
               "$dffsr": "$dffsre"}


def log(text):
    print(f"mutant-proof: {text}", flush=True)


def fail(text):
    log(text)
    sys.exit(1)


def parameter(value, width=32):
    return format(value, f"0{width}b")


# Mutated sources

def apply_edits(edits, sources, root, folder):
    """Write the mutated copies of the edited files and return the source list with them."""
    os.makedirs(folder, exist_ok=True)
    sources = list(sources)
    texts = {}
    for edit in edits:
        path = edit["file"]
        target = edit.get("as", os.path.basename(path))
        key = (path, target)
        if key not in texts:
            with open(os.path.join(root, path)) as handle:
                texts[key] = handle.read().split("\n")
        lines = texts[key]
        start = 0
        if "after" in edit:
            anchors = [i for i, line in enumerate(lines) if edit["after"] in line]
            if len(anchors) != 1:
                fail(f"{path}: the anchor '{edit['after']}' is found {len(anchors)} times")
            start = anchors[0]
        hits = [i for i in range(start, len(lines)) if edit["from"] in lines[i]]
        if not hits or ("after" not in edit and len(hits) != 1):
            fail(f"{path}: '{edit['from']}' is found {len(hits)} times")
        line = hits[0]
        if lines[line].count(edit["from"]) != 1:
            fail(f"{path}:{line + 1}: '{edit['from']}' occurs more than once on the line")
        lines[line] = lines[line].replace(edit["from"], edit["to"])
        log(f"{path}:{line + 1}: '{edit['from']}' -> '{edit['to']}'")
    for (path, target), lines in texts.items():
        out = os.path.join(folder, target)
        with open(out, "w") as handle:
            handle.write("\n".join(lines))
        if target == os.path.basename(path) and path in sources:
            sources[sources.index(path)] = out
        else:
            sources.insert(1, out)
    return sources


# Copies of the unit and their miter

def macro_box(model, out):
    """Declare a macro as a black box with the pins of its kit model."""
    with open(model) as handle:
        text = handle.read()
    name = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S).group(1)
    body = text[text.index(header) + len(header):].split("endmodule")[0]
    declarations = re.findall(r"^\s*((?:input|output)\b[^;]*;)", body, re.M)
    with open(out, "w") as handle:
        handle.write(f"(* blackbox *)\nmodule {name} ({header});\n")
        handle.write("\n".join(f"  {line}" for line in declarations))
        handle.write("\nendmodule\n")
    return out


def harness(job):
    """A harness job's wrapper holds its own checks and sets any mutant beside the original."""
    return "units" in job


def probe_lines(job):
    """Drive each probe wire of the wrapper from its net in the flattened unit."""
    lines = []
    for group in job.get("probes", []):
        for name in group["names"]:
            wire, _, net = name.partition("=")
            lines.append(f"connect -nounset -set {group['wire']}{wire} {group['net']}{net or wire}")
    return [f"cd {job['top']}"] + lines + ["cd .."] if lines else []


def yosys_script(job, copies, boxes, out):
    """Read each copy flat, without the RTL's own assertions, and join two copies in a miter."""
    parameters = " ".join(f"-G {name}={value}" for name, value in job.get("parameters", {}).items())
    cells = [f"read_verilog -sv -lib {box}" for box in boxes]
    cells.append(f"read_verilog -sv {KIT_CELLS}")
    cells.append(f"read_verilog -sv -formal {RULES}")
    lines = []
    for name, sources in copies:
        if harness(job):
            tops = " ".join(f"--top {unit}" for unit in job["units"])
            read = [f"read_slang {tops} --single-unit --ignore-timing --ignore-assertions " + " ".join(sources),
                    f"read_verilog -sv -formal {job['wrapper']}"]
        else:
            read = [f"read_slang --top {job['top']} {parameters} --single-unit --ignore-timing --ignore-assertions "
                    + " ".join(sources + [job["wrapper"]] + job.get("binds", []) + job.get("invariant_binds", []))]
        lines += ["design -reset"] + cells + read + [f"hierarchy -top {job['top']}", "proc", "flatten"]
        lines += probe_lines(job) + [f"cutpoint w:{net}" for net in job.get("cuts", [])]
        lines += [
            "memory_map",
            "opt_clean",
            f"rename {job['top']} {name}",
            f"design -stash {name}",
        ]
    lines += ["design -reset"] + cells
    if len(copies) == 2:
        lines += [
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "miter -equiv -flatten gold gate miter",
        ]
    else:
        lines += ["design -copy-from gold -as miter gold"]
    lines += ["hierarchy -top miter", "opt_clean", f"write_json {out}"]
    return "\n".join(lines) + "\n"


class Module:
    """The miter, or the single copy of a property job, as Yosys writes it in JSON."""

    def __init__(self, path):
        with open(path) as handle:
            self.design = json.load(handle)
        self.module = self.design["modules"]["miter"]
        self.cells = self.module["cells"]
        self.next_bit = 1 + max(bit for net in self.module["netnames"].values()
                                for bit in net["bits"] if isinstance(bit, int))
        self.added = 0

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def add_cell(self, kind, connections, parameters=None):
        self.added += 1
        self.cells[f"$mutant_proof${self.added}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters or {}, "attributes": {},
            "port_directions": {pin: "input" for pin in connections}, "connections": connections,
        }

    def add_logic(self, kind, inputs, width=1, mux=False, output=None):
        output = output or [self.new_bit() for _ in range(width)]
        connections = dict(inputs)
        connections["Y"] = output
        if mux:
            parameters = {"WIDTH": parameter(width)}
        else:
            parameters = {"Y_WIDTH": parameter(width)}
            for pin, bits in inputs.items():
                parameters[f"{pin}_SIGNED"] = parameter(0)
                parameters[f"{pin}_WIDTH"] = parameter(len(bits))
        self.added += 1
        self.cells[f"$mutant_proof${self.added}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": {**{pin: "input" for pin in inputs}, "Y": "output"}, "connections": connections,
        }
        return output

    def net(self, name):
        if name not in self.module["netnames"]:
            fail(f"no net {name} in the design")
        return self.module["netnames"][name]["bits"]

    def port(self, name):
        if name not in self.module["ports"]:
            fail(f"no port {name} in the design")
        return self.module["ports"][name]["bits"]

    def names(self):
        """Each bit's readable names, as copy, path and index, plainest first."""
        named = {}
        for name, net in sorted(self.module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0),
                                                                                    len(item[0]), item[0])):
            if not (name.startswith("gold.") or name.startswith("gate.")):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    named.setdefault(bit, []).append((name[:4], name[5:], index))
        return named

    def replace_bits(self, mapping):
        for cell in self.cells.values():
            for pin, bits in cell["connections"].items():
                cell["connections"][pin] = [mapping.get(bit, bit) for bit in bits]
        for net in self.module["netnames"].values():
            net["bits"] = [mapping.get(bit, bit) for bit in net["bits"]]
        for port in self.module["ports"].values():
            port["bits"] = [mapping.get(bit, bit) for bit in port["bits"]]

    def write(self, path):
        with open(path, "w") as handle:
            json.dump(self.design, handle)


def read_gates_as_enables(design):
    """Clock the registers behind each clock gate from the gate's clock, with the gate's enable."""
    gated = {}
    for name, cell in list(design.cells.items()):
        if cell["type"] != "sg13g2_slgcp_1":
            continue
        pins = cell["connections"]
        enable = design.add_logic("$or", {"A": pins["GATE"], "B": pins["SCE"]})
        gated[pins["GCLK"][0]] = (pins["CLK"][0], enable[0])
        del design.cells[name]
    for cell in list(design.cells.values()):
        if cell["type"] not in FLOPS or "CLK" not in cell["connections"]:
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gated:
            continue
        source, enable = gated[clock]
        cell["connections"]["CLK"] = [source]
        if cell["type"] in WITH_ENABLE:
            cell["type"] = WITH_ENABLE[cell["type"]]
            cell["port_directions"]["EN"] = "input"
        else:
            own = cell["connections"]["EN"]
            if int(cell["parameters"].get("EN_POLARITY", "1"), 2) == 0:
                own = design.add_logic("$not", {"A": own})
            enable = design.add_logic("$and", {"A": own, "B": [enable]})[0]
        cell["parameters"]["EN_POLARITY"] = parameter(1)
        cell["connections"]["EN"] = [enable]
    for cell in design.cells.values():
        for pin, bits in cell["connections"].items():
            if any(bit in gated for bit in bits):
                fail(f"a gated clock reaches pin {pin} of a {cell['type']} cell")
    return len(gated)


def port_access(design, cell, port):
    """The access of one port of a macro cell, as the macro reads its pins."""
    pins = cell["connections"]
    names = ["CLK", "MEN", "WEN", "REN", "ADDR", "DIN", "BM", "DLY", "BIST_CLK", "BIST_EN", "BIST_MEN",
             "BIST_WEN", "BIST_REN", "BIST_ADDR", "BIST_DIN", "BIST_BM"]
    connections = {name: pins[f"{port}_{name}"] for name in names}
    width = len(pins[f"{port}_ADDR"]) + 2 * len(pins[f"{port}_DIN"]) + 6
    access = [design.new_bit() for _ in range(width)]
    connections["access"] = access
    design.add_cell("mutant_proof_port_access", connections,
                    {"ADDR_W": parameter(len(pins[f"{port}_ADDR"])), "DATA_W": parameter(len(pins[f"{port}_DIN"]))})
    design.cells[f"$mutant_proof${design.added}"]["port_directions"]["access"] = "output"
    return access


def cut_macros(design, macros, paired):
    """Share each macro's outputs between the copies, or leave them free, and return the accesses."""
    boxes = {}
    for name, cell in design.cells.items():
        if cell["type"] in macros:
            copy, path = (name[:4], name[5:]) if paired else ("gold", name)
            boxes.setdefault(path, {})[copy] = name
    gold_pins, gate_pins, shared = [], [], {}
    for path, pair in sorted(boxes.items()):
        if paired and set(pair) != {"gold", "gate"}:
            fail(f"macro {path} is in one copy only")
        gold = design.cells[pair["gold"]]
        for pin, direction in sorted(gold["port_directions"].items()):
            if direction == "output":
                port = re.sub(r"[^A-Za-z0-9_]", "_", f"macro_{path}_{pin}")
                design.module["ports"][port] = {"direction": "input", "bits": gold["connections"][pin]}
                if paired:
                    shared.update(zip(design.cells[pair["gate"]]["connections"][pin], gold["connections"][pin]))
        if paired:
            for port in ("A", "B"):
                gold_pins += port_access(design, gold, port)
                gate_pins += port_access(design, design.cells[pair["gate"]], port)
        for name in pair.values():
            del design.cells[name]
    # Drive the gate copy's macro outputs from the same port
    design.replace_bits(shared)
    gold_pins = [shared.get(bit, bit) for bit in gold_pins]
    gate_pins = [shared.get(bit, bit) for bit in gate_pins]
    return len(boxes), gold_pins, gate_pins


def pair_state(design):
    """Pair every register bit of the gold copy with the bit of the gate copy that has its name."""
    names = design.names()
    initialised = {bit for net in design.module["netnames"].values() if "init" in net.get("attributes", {})
                   for bit in net["bits"]}
    flops = {"gold": [], "gate": []}
    for cell in design.cells.values():
        if cell["type"] not in FLOPS:
            continue
        for bit in cell["connections"]["Q"]:
            if bit in names and bit not in initialised:
                flops[names[bit][0][0]].append(bit)
    # Find each gold register bit's partner by any of its names, the plainest first
    by_name = {}
    for bit in flops["gate"]:
        for _, path, index in names[bit]:
            by_name.setdefault((path, index), bit)
    gold_state, gate_state, taken = [], [], set()
    for bit in flops["gold"]:
        partner = next((by_name[(path, index)] for _, path, index in names[bit]
                        if (path, index) in by_name and by_name[(path, index)] not in taken), None)
        if partner is not None:
            gold_state.append(bit)
            gate_state.append(partner)
            taken.add(partner)
    alone = [names[bit][0][1:] for bit in flops["gold"] if bit not in gold_state]
    alone += [names[bit][0][1:] for bit in flops["gate"] if bit not in taken]
    return gold_state, gate_state, sorted(alone)


def start_alike(design, gold_state, gate_state):
    """Start each pair of register bits from one shared value, read in the first cycle only."""
    start_of = {}
    for gold, gate in zip(gold_state, gate_state):
        start_of[gold] = start_of[gate] = design.new_bit()
    first = design.new_bit()
    design.add_cell("$ff", {"D": ["0"], "Q": [first]}, {"WIDTH": parameter(1)})
    design.cells[f"$mutant_proof${design.added}"]["port_directions"]["Q"] = "output"
    design.module["netnames"]["mutant_proof_first"] = {"hide_name": 0, "bits": [first],
                                                       "attributes": {"init": "1"}}
    starts = []
    for cell in list(design.cells.values()):
        if cell["type"] not in FLOPS or cell["type"] == "$ff" or not any(
                bit in start_of for bit in cell["connections"]["Q"]):
            continue
        pins, kind, width = cell["connections"], cell["type"], len(cell["connections"]["Q"])
        outputs = pins["Q"]
        raw = [design.new_bit() for _ in outputs]
        start = [start_of.get(bit) or design.new_bit() for bit in outputs]
        starts += [bit for bit in start if bit not in starts]
        # Hold through the coupled output, so a register that is not loaded keeps its start value
        if "EN" in pins:
            hold, load = (outputs, pins["D"])
            if int(cell["parameters"].get("EN_POLARITY", "1"), 2) == 0:
                hold, load = load, hold
            pins["D"] = design.add_logic("$mux", {"A": hold, "B": load, "S": pins["EN"]}, width, mux=True)
            del pins["EN"]
            del cell["port_directions"]["EN"]
            del cell["parameters"]["EN_POLARITY"]
            kind = kind[:-1]
        # Show the reset value over the start value while an asynchronous reset holds in the first cycle
        view = start
        if kind == "$aldff":
            value, control, polarity = pins["AD"], pins["ALOAD"], cell["parameters"]["ALOAD_POLARITY"]
        elif kind == "$adff":
            value = [("1" if bit == "1" else "0") for bit in reversed(cell["parameters"]["ARST_VALUE"][-width:])]
            control, polarity = pins["ARST"], cell["parameters"]["ARST_POLARITY"]
        else:
            value = None
        if value is not None:
            low, high = (start, value) if int(polarity, 2) else (value, start)
            view = design.add_logic("$mux", {"A": low, "B": high, "S": control}, width, mux=True)
        cell["type"] = kind
        pins["Q"] = raw
        design.module["netnames"][f"mutant_proof_raw{design.added}"] = {
            "hide_name": 1, "bits": raw, "attributes": {"init": "0" * width}}
        design.add_logic("$mux", {"A": raw, "B": view, "S": [first]}, width, mux=True, output=outputs)
    design.module["ports"]["mutant_proof_start"] = {"direction": "input", "bits": starts}
    return len(starts)


def equal_state(design, job, gold_state, gate_state):
    """Check every register pair equal, for k-induction, the listed ones only while their condition holds."""
    names = design.names()
    conditions = {}
    for register, condition in job.get("equal_when", {}).items():
        bits = design.net("gold." + condition)
        if len(bits) != 1:
            fail(f"condition {condition} is not one bit")
        conditions[register] = bits[0]
    when, excepted = [], set()
    for bit in gold_state:
        paths = [path for _, path, _ in names[bit] if path in conditions]
        when.append(conditions[paths[0]] if paths else "1")
        excepted.update(paths)
    for register in set(conditions) - excepted:
        fail(f"no register {register} among the paired ones")
    design.add_cell("mutant_proof_equal", {"gold_state": gold_state or ["0"], "gate_state": gate_state or ["0"],
                                           "when": when or ["0"]},
                    {"STATE_W": parameter(len(gold_state) or 1)})
    log(f"{len(gold_state)} register bits checked equal, {len(excepted)} registers only under their condition")


# Proof and its report

def sby_file(job):
    multiclock = "on" if job.get("multiclock") else "off"
    # A search for a difference runs a bounded check; a proof runs PDR, or k-induction where asked
    induction = job.get("engine") == "induction"
    if job.get("search") == "bmc":
        mode, engine = ("bmc", "smtbmc --keep-going yices") if induction else ("bmc", "abc bmc3")
    else:
        mode, engine = ("prove", "smtbmc yices") if induction else ("prove", "abc pdr")
    depth = f"prove: depth {job.get('depth', 40)}\nreach: depth {job.get('reach_depth', 40)}" if induction \
        else f"depth {job.get('depth', 40)}"
    return f"""[tasks]
prove
reach

[options]
prove: mode {mode}
reach: mode cover
{depth}
multiclock {multiclock}
{"" if induction else "prove: aigsmt z3"}

[engines]
prove: {engine}
reach: smtbmc yices

[script]
read_json design.json
read_verilog -formal proof_cells.v
hierarchy -top miter
proc
flatten
opt_clean

[files]
design.json
{PROOF_CELLS}
"""


def read_vcd(vcd_path):
    """Every variable of a VCD by its path below the top scope, and its value at each time."""
    codes, values, samples, scope = {}, {}, [], []
    with open(vcd_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                codes.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
            elif words[0].startswith("#"):
                samples.append((int(words[0][1:]), dict(values)))
            elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
                for name in codes[words[1]]:
                    values[name] = words[0][1:]
            elif words[0][0] in "01xz" and len(words) == 1 and words[0][1:] in codes:
                for name in codes[words[0][1:]]:
                    values[name] = words[0][0]
    samples.append((None, dict(values)))
    return [state for _, state in samples[1:]]


def show(value):
    return hex(int(value, 2)) if set(value) <= set("01") else value


def trace_report(vcd_path, clock, limit=150):
    """The inputs in each cycle of a counterexample, and where the copies part at its end."""
    samples = read_vcd(vcd_path)
    inputs = sorted(name for name in samples[-1] if "." not in name and name not in ("smt_step", "smt_clock")
                    and not name.startswith(("gold_", "gate_", "mutant_proof_")) and name != clock)
    # Keep the samples at the clock's rising edges; with several clocks keep every step
    if clock:
        edges = [state for before, state in zip([{}] + samples, samples)
                 if state.get(clock) == "1" and before.get(clock) != "1"]
        samples = edges + ([samples[-1]] if edges and edges[-1] is not samples[-1] else []) or samples
    lines, previous = [], {}
    for step, state in enumerate(samples[:limit]):
        changed = [name for name in inputs if previous.get(name) != state.get(name)]
        previous = state
        if changed:
            shown = ", ".join(f"{name[3:] if name.startswith('in_') else name}={show(state.get(name, 'x'))}"
                              for name in changed)
            # Without one clock each step of the solver takes two samples
            lines.append(f"  cycle {step}: {shown}" if clock else f"  step {step // 2}: {shown}")
    # Name the outputs and macro pins that differ at the end
    last = samples[-1]
    parted = [name[5:] for name in sorted(last) if name.startswith("gold.") and "gate." + name[5:] in last
              and last[name] != last["gate." + name[5:]]]
    # Ports first, then the nets nearest the top, such as a macro pin where no port differs yet
    for name in sorted(parted, key=lambda name: (name.count("."), name))[:8]:
        lines.append(f"  differs at the end: {name} {show(last['gold.' + name])} (original), "
                     f"{show(last['gate.' + name])} (mutant)")
    return lines


def descendants(pid):
    """The processes below one, from /proc."""
    children = {}
    for entry in os.listdir("/proc"):
        if entry.isdigit():
            try:
                with open(f"/proc/{entry}/stat") as handle:
                    parent = int(handle.read().rsplit(")", 1)[1].split()[1])
            except OSError:
                continue
            children.setdefault(parent, []).append(int(entry))
    found, waiting = [], [pid]
    while waiting:
        for child in children.get(waiting.pop(), []):
            found.append(child)
            waiting.append(child)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--job")
    parser.add_argument("--build")
    parser.add_argument("--sram-models")
    parser.add_argument("--names", choices=("proved", "differs", "undecided"),
                        help="print the jobs that are expected to end so, and stop")
    parser.add_argument("--faults", action="store_true",
                        help="print each fault that names its job, as job:fault:expected end, and stop")
    parser.add_argument("--expected", metavar="JOB", help="print how the job is expected to end, and stop")
    parser.add_argument("--write-mutant", metavar="FOLDER", help="write the job's mutated files there, and stop")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--sby", default="sby")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--expect", choices=("proved", "differs", "fails", "undecided", "missed"), default="proved")
    parser.add_argument("--mutant", help="prove the mutant of this entry of the list's faults instead")
    args = parser.parse_args()

    root = os.getcwd()
    with open(args.list) as handle:
        listing = yaml.safe_load(handle)
    if args.names:
        print(" ".join(job for job, entry in listing["jobs"].items() if entry.get("expect", "proved") == args.names))
        return
    if args.faults:
        print(" ".join(f"{entry['job']}:{fault}:{entry['expect']}" for fault, entry in listing["faults"].items()
                       if "job" in entry))
        return
    if args.expected:
        print(listing["jobs"][args.expected].get("expect", "proved"))
        return
    if args.job not in listing["jobs"]:
        fail(f"no job {args.job} in {args.list}")
    job = dict(listing["jobs"][args.job])
    name = args.job
    if args.mutant:
        fault = listing["faults"][args.mutant]
        # A harness keeps its own mutant beside the original, so the fault joins its edits
        job["edits"] = (job.get("edits", []) if harness(job) else []) + fault["edits"]
        job["change"] = fault["change"]
        for key in ("search", "depth", "must_fail"):
            if key in fault:
                job[key] = fault[key]
        name = f"{args.job}-{args.mutant}"
    if args.write_mutant:
        apply_edits(job["edits"], job["sources"], root, args.write_mutant)
        return
    folder = os.path.abspath(os.path.join(args.build, name))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    started = time.time()
    paired = "edits" in job and not harness(job)
    log(f"{name}: {job['top']}, {job['change']}")

    # Write the mutant
    copies = [("gold", list(job["sources"]))]
    if paired:
        copies.append(("gate", apply_edits(job["edits"], job["sources"], root, os.path.join(folder, "mutant"))))
    elif "edits" in job:
        # Edit the harness's sources in place, the wrapper among them
        sources = apply_edits(job["edits"], job["sources"] + [job["wrapper"]], root, os.path.join(folder, "mutant"))
        job["wrapper"] = sources.pop()
        copies = [("gold", sources)]

    # Build the copies, and their miter
    macros = job.get("macros", [])
    boxes = [macro_box(os.path.join(args.sram_models, f"{macro}.v"), os.path.join(folder, f"{macro}.v"))
             for macro in macros]
    with open(os.path.join(folder, "build.ys"), "w") as handle:
        handle.write(yosys_script(job, copies, boxes, os.path.join(folder, "build.json")))
    result = subprocess.run([args.yosys, "-q", "-l", os.path.join(folder, "build.log"), "-s",
                             os.path.join(folder, "build.ys")], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        fail(f"{name}: the design was not built (see {folder}/build.log)")

    # Read gates as enables, cut the macros and pair the start states
    design = Module(os.path.join(folder, "build.json"))
    gates = read_gates_as_enables(design)
    count, gold_pins, gate_pins = cut_macros(design, set(macros), paired)
    reset = design.port(f"in_{job.get('reset', 'rst_n')}" if paired else job.get("reset", "rst_n"))
    if paired:
        gold_state, gate_state, alone = pair_state(design)
        paired_bits = len(gold_state)
        for path, index in alone:
            log(f"register bit {path}[{index}] has no partner in the other copy")
        compare = reset if job.get("compare") == "released" else ["1"]
        if job.get("engine") == "induction" and job.get("search") != "bmc":
            equal_state(design, job, gold_state, gate_state)
        if not job.get("multiclock"):
            start_alike(design, gold_state, gate_state)
            gold_state = gate_state = ["0"]
        design.add_cell("mutant_proof_pair",
                        {"gold_state": gold_state or ["0"], "gate_state": gate_state or ["0"],
                         "gold_pins": gold_pins or ["0"], "gate_pins": gate_pins or ["0"],
                         "trigger": design.port("trigger"), "compare": compare},
                        {"STATE_W": parameter(len(gold_state) or 1), "PIN_W": parameter(len(gold_pins) or 1)})
        log(f"{name}: {gates} clock gates read as enables, {count} macros cut at {len(gold_pins)} pins, "
            f"{paired_bits} register bits paired, outputs compared "
            f"{'while the reset is released' if job.get('compare') == 'released' else 'in every cycle'}")
    else:
        log(f"{name}: {gates} clock gates read as enables, {count} macros cut")
    prefix = "gold." if paired else ""
    for invariant in job.get("invariants", []):
        design.add_cell("mutant_proof_holds", {"check": ["0" if paired else "1"],
                                               "holds": design.net(prefix + invariant)})
        log(f"{name}: {invariant} {'assumed of the original copy' if paired else 'checked'}")
    reach = []
    for wanted in job.get("reach", []):
        net, _, index = wanted.partition("[")
        bits = design.net(prefix + net)
        reach += [bits[int(index.rstrip("]"))]] if index else bits
    design.add_cell("mutant_proof_reach", {"released": reset, "signals": reach or ["1"]},
                    {"SIGNALS_W": parameter(len(reach) or 1)})
    design.write(os.path.join(folder, "design.json"))

    # Prove, and reach each named signal after the reset
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write(sby_file(job))
    command = [args.sby, "-j", args.threads, "-f", "proof.sby"]
    if job.get("search") != "bmc" and job.get("engine") != "induction":
        command[1:1] = ["--abc", os.path.join(HERE, "abc_merge.py")]
    budget = job.get("budget", 300)
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        process = subprocess.Popen(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=budget)
        except subprocess.TimeoutExpired:
            # Stop the proof and every solver below it, some of which run in sessions of their own
            for pid in [process.pid] + descendants(process.pid):
                try:
                    os.kill(pid, signal.SIGTERM)
                except ProcessLookupError:
                    pass
            process.wait()
            log(f"{name}: stopped after its budget of {budget} s")
    status = {}
    for task in ("prove", "reach"):
        status_file = os.path.join(folder, f"proof_{task}", "status")
        status[task] = open(status_file).read().split()[0] if os.path.exists(status_file) else "ERROR"
    seconds = time.time() - started
    verdict = {"PASS": "proved", "FAIL": "differs" if "edits" in job else "fails"}.get(status["prove"], "undecided")
    if verdict == "proved" and job.get("search") == "bmc":
        log(f"{name}: no difference within {job.get('depth', 40)} cycles, which proves nothing")
        verdict = "undecided"
    if status["reach"] != "PASS":
        log(f"{name}: {job.get('reach', [])} not reached after the reset ({status['reach']})")
        verdict = "vacuous" if verdict == "proved" else verdict
    log(f"{name}: {verdict} ({status['prove']}, {seconds:.0f} s)")
    if verdict in ("differs", "fails"):
        with open(os.path.join(folder, "sby.log")) as handle:
            failed = sorted({line.split("failed assertion miter.", 1)[1].split()[0] for line in handle
                             if "failed assertion miter." in line and "_witness_" not in line})
        for check in failed:
            log(f"{name}: failed {check}")
        # A fault must also reach the checks that it names, not only the lemmas below them
        missed = [check for check in job.get("must_fail", []) if check not in failed]
        if missed:
            log(f"{name}: {', '.join(missed)} did not fail")
            verdict = "missed"
        traces = [os.path.join(path, file) for path, _, files in os.walk(os.path.join(folder, "proof_prove"))
                  for file in files if file.endswith(".vcd")]
        if traces:
            log(f"{name}: counterexample {traces[0]}")
            clock = None if job.get("multiclock") else ("in_" if paired else "") + job.get("clock", "clk")
            for line in trace_report(traces[0], clock):
                print(line)
    with open(os.path.join(folder, "result"), "w") as handle:
        handle.write(f"{name} {verdict} {seconds:.0f}\n")
    sys.exit(0 if verdict == args.expect else 1)


if __name__ == "__main__":
    main()
