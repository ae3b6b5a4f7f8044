#!/usr/bin/env python3
"""Memory BIST and TAP on the final netlists, with stuck-at faults on the SRAMs' read data and address pins."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from collections import namedtuple
from concurrent.futures import ThreadPoolExecutor

PREFIX = "bist_gates"
REGION_SRAMS = 16
BANKS = 4
WORD_BITS = 32
REGION_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
BANK_MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Macro pins forced by each kind of fault, the same bit on every pin
PINS = {
    "none": (),
    "data": ("A_DOUT", "B_DOUT"),
    "address": ("A_ADDR", "B_ADDR", "A_BIST_ADDR", "B_BIST_ADDR"),
}

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)")
NAME = re.compile(r"[A-Za-z][A-Za-z0-9_]*")
FAULT = re.compile(r"(\d+):(\d+)=([01])")
RESULT = re.compile(r"cycles (-?\d+) done (\d) passed (\d) fail ([0-9a-fA-Fx]+) resume (\w+) checks (\d+) errors (\d+)$")
IDENTIFICATION = re.compile(r"identification: REVISION ([0-9a-fA-FxzXZ]+) IDCODE ([0-9a-fA-FxzXZ]+)$")

# Identification of the block (Montilla-RDO interface, sections Registers and Test access port)
IDCODE_FIXED = 0x052D001

output_lock = threading.Lock()


def say(text):
    with output_lock:
        print(f"{PREFIX}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


Scenario = namedtuple("Scenario", "name kind faults place")


def connection_width(expression):
    """Bits in one port connection of a netlist: a net, a part select, a constant or a concatenation."""
    expression = expression.strip()
    if not expression:
        return 0
    if expression.startswith("{") and expression.endswith("}"):
        return sum(connection_width(item) for item in expression[1:-1].split(","))
    constant = re.fullmatch(r"(\d+)'[bodhBODH][0-9a-fA-FxzXZ_]+", expression)
    if constant:
        return int(constant.group(1))
    select = re.search(r"\[(\d+):(\d+)\]$", expression)
    if select:
        return abs(int(select.group(1)) - int(select.group(2))) + 1
    return 1


def module_instances(path, module, masters):
    """Instances of the given masters inside one module of a netlist: name -> (master, width of each pin)."""
    found = {}
    inside = False
    current = None
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{module}\b", line) is not None
                continue
            if current is None:
                if re.match(r"^\s*endmodule\b", line):
                    break
                match = INSTANCE.match(line)
                if not match or match.group(1) not in masters:
                    continue
                current = (match.group(1), match.group(2), [line[match.end():]])
            else:
                current[2].append(line)
            if line.rstrip().endswith(";"):
                master, name, parts = current
                pins = {pin: connection_width(net) for pin, net in CONNECTION.findall("".join(parts))}
                found[name] = (master, pins)
                current = None
    return found


def find_memories(top, partition, netlist, block):
    """Hierarchical place below the top of every SRAM, by its number in MBIST_STATUS: (group, macro, pins)."""
    groups = module_instances(netlist, top, {partition})
    regions = module_instances(block, partition, {REGION_MACRO})
    banks = module_instances(netlist, top, {BANK_MACRO})
    memories = {}
    for group_name in groups:
        group = re.fullmatch(r"u_group(\d+)", group_name)
        if not group:
            continue
        for macro, (_, pins) in regions.items():
            region = re.search(r"u_region(\d+)\.", macro)
            if region:
                number = 4 * int(group.group(1)) + int(region.group(1))
                memories.setdefault(number, []).append((group_name, macro, pins))
    for macro, (_, pins) in banks.items():
        bank = re.search(r"g_bank\[(\d+)\]\.", macro)
        if bank:
            memories.setdefault(REGION_SRAMS + int(bank.group(1)), []).append((None, macro, pins))
    return groups, regions, banks, memories


def read_scenarios(path):
    """One scenario a line: name, kind, then SRAM:BIT=VALUE for each faulted memory."""
    scenarios = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            place = f"{path}:{number}"
            if len(words) < 2:
                raise ValueError(f"{place}: expected a name and a kind")
            name, kind, tokens = words[0], words[1], words[2:]
            if not NAME.fullmatch(name):
                raise ValueError(f"{place}: scenario name {name!r} is not a plain identifier")
            if kind not in PINS:
                raise ValueError(f"{place}: unknown kind {kind!r}, expected one of {', '.join(PINS)}")
            if kind == "none" and tokens:
                raise ValueError(f"{place}: a scenario of kind none forces nothing")
            if kind != "none" and not tokens:
                raise ValueError(f"{place}: a scenario of kind {kind} needs at least one SRAM:BIT=VALUE")
            faults = []
            for token in tokens:
                match = FAULT.fullmatch(token)
                if not match:
                    raise ValueError(f"{place}: {token!r} is not SRAM:BIT=VALUE")
                sram, bit, value = (int(field) for field in match.groups())
                if not 0 <= sram < REGION_SRAMS + BANKS:
                    raise ValueError(f"{place}: SRAM {sram} out of range, 0 to {REGION_SRAMS + BANKS - 1}")
                if bit >= WORD_BITS:
                    raise ValueError(f"{place}: bit {bit} out of range, 0 to {WORD_BITS - 1}")
                if sram in (fault[0] for fault in faults):
                    raise ValueError(f"{place}: SRAM {sram} is faulted twice")
                faults.append((sram, bit, value))
            scenarios.append(Scenario(name, kind, tuple(faults), place))
    if not scenarios:
        raise ValueError(f"{path}: no scenarios")
    names = [scenario.name for scenario in scenarios]
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: scenario names repeat")
    return scenarios


def check_pins(scenario, memories):
    """Problems with the pins a scenario forces, against each macro's connections in the netlist."""
    problems = []
    for sram, bit, _ in scenario.faults:
        _, macro, pins = memories[sram][0]
        for pin in PINS[scenario.kind]:
            if pin not in pins:
                problems.append(f"SRAM {sram} ({macro.lstrip(chr(92))}) has no pin {pin}")
            elif bit >= pins[pin]:
                problems.append(f"SRAM {sram} pin {pin} has {pins[pin]} bits, no bit {bit}")
    return problems


def place_name(group, macro):
    return f"{group}/{macro.lstrip(chr(92))}" if group else macro.lstrip(chr(92))


def pin_path(group, macro, pin, bit):
    scope = f"dut.{group}." if group else "dut."
    return f"{scope}{macro} .{pin}[{bit}]"


def pin_list(pins, bit=None):
    names = [pin if bit is None else f"{pin}[{bit}]" for pin in pins]
    return names[0] if len(names) == 1 else f"{', '.join(names[:-1])} and {names[-1]}"


def describe(scenario, memories):
    if not scenario.faults:
        return "no fault"
    pins = PINS[scenario.kind]
    if len(scenario.faults) == 1:
        sram, bit, value = scenario.faults[0]
        group, macro, _ = memories[sram][0]
        return f"SRAM {sram} ({place_name(group, macro)}) {pin_list(pins, bit)} stuck at {value}"
    faults = " ".join(f"{sram}:{bit}={value}" for sram, bit, value in scenario.faults)
    return f"{len(scenario.faults)} SRAMs with one bit of {pin_list(pins)} stuck, SRAM:BIT=VALUE {faults}"


def expected_revision(base, metal):
    return base << 8 | metal


def expected_idcode(metal):
    return (metal & 0xF) << 28 | IDCODE_FIXED


def expected_fail(scenario):
    mask = 0
    for sram, _, _ in scenario.faults:
        mask |= 1 << sram
    return mask


def write_fault(path, scenario, memories, code_table, spec_cycles, tolerance, cycle_limit, base, metal):
    text = describe(scenario, memories)
    clean = not scenario.faults
    lines = [f"// Scenario {scenario.name}", ""]
    lines.append(f"localparam string SCENARIO = \"{scenario.name}\";")
    lines.append(f"localparam string FAULT_TEXT = \"{text}\";")
    lines.append(f"localparam string CODE_TABLE = \"{code_table}\";")
    lines.append(f"localparam bit EXPECTED_PASSED = 1'b{int(clean)};")
    lines.append(f"localparam logic [19:0] EXPECTED_FAIL = 20'h{expected_fail(scenario):05x};")
    lines.append(f"localparam bit CHECK_LENGTH = 1'b{int(clean)};")
    lines.append(f"localparam int SPEC_CYCLES = {spec_cycles};")
    lines.append(f"localparam int CYCLE_TOLERANCE = {tolerance};")
    lines.append(f"localparam int CYCLE_LIMIT = {cycle_limit};")
    lines.append(f"localparam logic [7:0] BASE_REVISION = 8'h{base:02x};")
    lines.append(f"localparam logic [7:0] METAL_REVISION = 8'h{metal:02x};")
    lines.append("")
    forces = []
    for sram, bit, value in scenario.faults:
        group, macro, _ = memories[sram][0]
        forces += [(pin_path(group, macro, pin, bit), value) for pin in PINS[scenario.kind]]
    lines.append("task automatic apply_fault();")
    for pin, value in forces:
        lines.append(f"  force {pin} = 1'b{value};")
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic bit fault_in_place();")
    if forces:
        held = [f"{pin} === 1'b{value}" for pin, value in forces]
        lines.append(f"  return {(chr(10) + '    && ').join(held)};")
    else:
        lines.append("  return 1'b1;")
    lines.append("endfunction")
    with open(path, "w") as include:
        include.write("\n".join(lines) + "\n")
    return text


def run_scenario(scenario, args, files, work):
    name = scenario.name
    command = shlex.split(args.simulator) + ["-f", files, "--top", "bist_gates_tb", f"+incdir+{work}", *args.option]
    log_path = os.path.join(work, "sim.log")
    say(f"{name}: simulating, log {log_path}")
    start = time.monotonic()
    bench_lines = []
    try:
        with open(log_path, "w") as log:
            # Run in the work folder, because the simulator looks for the include there before +incdir
            process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            try:
                for line in process.stdout:
                    log.write(line)
                    position = line.find(f"{PREFIX}: {name} ")
                    if position >= 0:
                        text = line[position + len(PREFIX) + 2:].rstrip()
                        bench_lines.append(text)
                        say(text)
                    elif "rror" in line:
                        say(f"{name}: {line.rstrip()}")
                process.wait(timeout=max(1, args.timeout - (time.monotonic() - start)))
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                return name, None, time.monotonic() - start, f"timed out after {args.timeout} s"
    except OSError as error:
        return name, None, time.monotonic() - start, f"simulator did not start: {error}"
    seconds = time.monotonic() - start
    result = None
    identification = None
    verdict = None
    for text in bench_lines:
        match = RESULT.search(text)
        if match:
            result = match.groups()
        match = IDENTIFICATION.search(text)
        if match:
            identification = match.groups()
        if text == f"{name} PASS":
            verdict = "PASS"
    problems = []
    revision = f"{expected_revision(args.base_revision, args.metal_revision):04x}"
    idcode = f"{expected_idcode(args.metal_revision):08x}"
    if identification is None:
        problems.append("no identification line")
    elif (identification[0].lower(), identification[1].lower()) != (revision, idcode):
        problems.append(f"REVISION {identification[0]} and IDCODE {identification[1]} read, expected {revision} and "
                        f"{idcode} for base revision {args.base_revision} and metal revision {args.metal_revision}")
    if process.returncode != 0:
        problems.append(f"simulator exit {process.returncode}")
    if result is None:
        problems.append("no result line")
    else:
        _, done, passed, fail_bits, resume, _, _ = result
        clean = not scenario.faults
        expected = f"{expected_fail(scenario):05x}"
        if (done, passed, fail_bits.lower(), resume) != ("1", str(int(clean)), expected, "yes"):
            problems.append(f"expected done 1 passed {int(clean)} fail {expected} resume yes")
    if verdict != "PASS":
        errors = [text.split(" ERROR ", 1)[1] for text in bench_lines if " ERROR " in text]
        if errors:
            problems.append(f"{len(errors)} bench errors, first: {errors[0]}")
        else:
            problems.append("no PASS from the bench")
    return name, result, seconds, "; ".join(problems)


def main():
    parser = argparse.ArgumentParser(description="Run memory BIST through the TAP on the final netlists, with and without stuck-at faults on SRAM pins.")
    parser.add_argument("--top", required=True, help="module of the top level")
    parser.add_argument("--partition", required=True, help="module of the hardened partition")
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--block", required=True, help="final netlist of the partition")
    parser.add_argument("--model", action="append", default=[], help="model files for the simulator")
    parser.add_argument("--bench", required=True, help="testbench")
    parser.add_argument("--scenarios", required=True, help="scenario list")
    parser.add_argument("--only", action="append", default=[], help="run only this scenario")
    parser.add_argument("--code-table", required=True, help="8b/10b decoding table")
    parser.add_argument("--spec-cycles", type=int, required=True, help="BIST length in clk_core cycles, as specified")
    parser.add_argument("--cycle-tolerance", type=int, required=True, help="allowed difference from the specified length")
    parser.add_argument("--base-revision", type=int, required=True,
                        help="base-layer revision that the netlists' register file must give, 0 to 255")
    parser.add_argument("--metal-revision", type=int, default=0,
                        help="metal revision that the netlists' tie cells must give, 0 to 255")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--option", action="append", default=[], help="simulator option")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()

    for path in [args.netlist, args.block, args.bench, args.scenarios, args.code_table, *args.model]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    if not 1 <= args.jobs <= 4:
        fail("--jobs must be 1 to 4")
    if not 0 <= args.base_revision <= 255:
        fail("--base-revision must be 0 to 255")
    if not 0 <= args.metal_revision <= 255:
        fail("--metal-revision must be 0 to 255")
    os.makedirs(args.out, exist_ok=True)

    # Scenarios
    try:
        scenarios = read_scenarios(args.scenarios)
    except ValueError as error:
        fail(str(error))
    if args.only:
        unknown = set(args.only) - {scenario.name for scenario in scenarios}
        if unknown:
            fail(f"no scenario {', '.join(sorted(unknown))}")
        scenarios = [scenario for scenario in scenarios if scenario.name in args.only]

    # Find every SRAM in the netlists
    groups, regions, banks, memories = find_memories(args.top, args.partition, args.netlist, args.block)
    say(f"{args.top}: {len(groups)} instances of {args.partition} ({', '.join(sorted(groups))}), {len(banks)} packet buffer macros")
    say(f"{args.partition}: {len(regions)} region FIFO macros ({', '.join(sorted(name.lstrip(chr(92)) for name in regions))})")
    for number in sorted(memories):
        for group, macro, _ in memories[number]:
            say(f"SRAM {number}: {place_name(group, macro)}")
    missing = [number for number in range(REGION_SRAMS + BANKS) if len(memories.get(number, [])) != 1]
    if missing:
        listed = ", ".join(map(str, missing))
        fail(f"SRAMs {listed} are missing or found twice in the netlists" if len(missing) > 1
             else f"SRAM {listed} is missing or found twice in the netlists")

    # Every forced pin and bit on its macro
    problems = [f"{scenario.place}: {scenario.name}: {problem}"
                for scenario in scenarios for problem in check_pins(scenario, memories)]
    for problem in problems:
        say(problem)
    if problems:
        fail(f"{len(problems)} forced pins are not on their macros in the netlists")

    # Bench, fault and file list of each scenario
    code_table = os.path.abspath(args.code_table)
    cycle_limit = 5 * args.spec_cycles // 2
    jobs = []
    for scenario in scenarios:
        name = scenario.name
        work = os.path.abspath(os.path.join(args.out, name))
        os.makedirs(work, exist_ok=True)
        text = write_fault(os.path.join(work, "bist_gates_fault.svh"), scenario, memories, code_table,
                           args.spec_cycles, args.cycle_tolerance, cycle_limit, args.base_revision,
                           args.metal_revision)
        files = os.path.join(work, "files.f")
        with open(files, "w") as listing:
            for path in [*args.model, args.block, args.netlist, args.bench]:
                listing.write(os.path.abspath(path) + "\n")
        if scenario.faults:
            expecting = f"done, not passed, fail bits {expected_fail(scenario):05x}"
        else:
            expecting = "passed"
        say(f"{name}: {scenario.kind}, {text}, expecting {expecting}")
        jobs.append((scenario, files, work))

    # Simulate, up to four at once
    say(f"expecting REVISION {expected_revision(args.base_revision, args.metal_revision):04x} and IDCODE "
        f"{expected_idcode(args.metal_revision):08x}, base revision {args.base_revision}, metal revision "
        f"{args.metal_revision}")
    say(f"running {len(jobs)} scenarios, {args.jobs} at once, BIST length checked against {args.spec_cycles} +- {args.cycle_tolerance} cycles")
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda job: run_scenario(job[0], args, job[1], job[2]), jobs))
    say(f"all simulations ended after {time.monotonic() - start:.0f} s")

    # One line for each scenario
    failed = []
    for name, result, seconds, problem in outcomes:
        if result:
            cycles, done, passed, fail_bits, resume, checks, errors = result
            summary = f"cycles {cycles} done {done} passed {passed} fail {fail_bits} resume {resume}, {checks} checks, {errors} errors"
        else:
            summary = "no result"
        if problem:
            failed.append(name)
            say(f"{name}: FAIL {summary}, {problem}, {seconds:.0f} s")
        else:
            say(f"{name}: PASS {summary}, {seconds:.0f} s")
    if failed:
        say(f"FAILED {len(failed)} of {len(outcomes)} scenarios: {', '.join(failed)}")
        return 1
    say(f"PASSED {len(outcomes)} scenarios: REVISION and IDCODE give base revision {args.base_revision} and metal revision {args.metal_revision}, BIST through the TAP finds every injected fault in its own memory's fail bit, and data taking resumes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
