#!/usr/bin/env python3
"""Memory BIST and TAP on the final netlists, with stuck-at faults on the SRAMs' read data."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

PREFIX = "bist_gates"
REGION_SRAMS = 16
BANKS = 4
WORD_BITS = 32
REGION_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
BANK_MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
RESULT = re.compile(r"cycles (-?\d+) done (\d) passed (\d) fail ([0-9a-fA-Fx]+) resume (\w+) checks (\d+) errors (\d+)$")

output_lock = threading.Lock()


def say(text):
    with output_lock:
        print(f"{PREFIX}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def module_instances(path, module, masters):
    """Instances of the given masters inside one module of a netlist: name -> master."""
    found = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{module}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = INSTANCE.match(line)
            if match and match.group(1) in masters:
                found[match.group(2)] = match.group(1)
    return found


def find_memories(top, partition, netlist, block):
    """Hierarchical path below the top of every SRAM, by its number in MBIST_STATUS."""
    groups = module_instances(netlist, top, {partition})
    regions = module_instances(block, partition, {REGION_MACRO})
    banks = module_instances(netlist, top, {BANK_MACRO})
    memories = {}
    for group_name in groups:
        group = re.fullmatch(r"u_group(\d+)", group_name)
        if not group:
            continue
        for macro in regions:
            region = re.search(r"u_region(\d+)\.", macro)
            if region:
                number = 4 * int(group.group(1)) + int(region.group(1))
                memories.setdefault(number, []).append((group_name, macro))
    for macro in banks:
        bank = re.search(r"g_bank\[(\d+)\]\.", macro)
        if bank:
            memories.setdefault(REGION_SRAMS + int(bank.group(1)), []).append((None, macro))
    return groups, regions, banks, memories


def read_scenarios(path):
    scenarios = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: expected name, SRAM, bit and value")
            name, sram, bit, value = words
            if sram == "-":
                if bit != "-" or value != "-":
                    raise ValueError(f"{path}:{number}: a scenario without an SRAM forces nothing")
                scenarios.append((name, None, None, None))
                continue
            sram, bit, value = int(sram), int(bit), int(value)
            if not 0 <= bit < WORD_BITS or value not in (0, 1):
                raise ValueError(f"{path}:{number}: bit {bit} or value {value} out of range")
            scenarios.append((name, sram, bit, value))
    names = [scenario[0] for scenario in scenarios]
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: scenario names repeat")
    return scenarios


def pin_path(group, macro, pin, bit):
    scope = f"dut.{group}." if group else "dut."
    return f"{scope}{macro} .{pin}[{bit}]"


def write_fault(path, scenario, location, code_table, spec_cycles, tolerance, cycle_limit):
    name, sram, bit, value = scenario
    lines = [f"// Scenario {name}", ""]
    if sram is None:
        text = "no fault"
        expected_fail = 0
    else:
        group, macro = location
        where = f"{group}/{macro.lstrip(chr(92))}" if group else macro.lstrip(chr(92))
        text = f"SRAM {sram} ({where}) A_DOUT[{bit}] and B_DOUT[{bit}] stuck at {value}"
        expected_fail = 1 << sram
    lines.append(f"localparam string SCENARIO = \"{name}\";")
    lines.append(f"localparam string FAULT_TEXT = \"{text}\";")
    lines.append(f"localparam string CODE_TABLE = \"{code_table}\";")
    lines.append(f"localparam bit EXPECTED_PASSED = 1'b{int(sram is None)};")
    lines.append(f"localparam logic [19:0] EXPECTED_FAIL = 20'h{expected_fail:05x};")
    lines.append(f"localparam bit CHECK_LENGTH = 1'b{int(sram is None)};")
    lines.append(f"localparam int SPEC_CYCLES = {spec_cycles};")
    lines.append(f"localparam int CYCLE_TOLERANCE = {tolerance};")
    lines.append(f"localparam int CYCLE_LIMIT = {cycle_limit};")
    lines.append("")
    pins = [] if sram is None else [pin_path(*location, pin, bit) for pin in ("A_DOUT", "B_DOUT")]
    lines.append("task automatic apply_fault();")
    for pin in pins:
        lines.append(f"  force {pin} = 1'b{value};")
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic bit fault_in_place();")
    if pins:
        lines.append(f"  return {' && '.join(f'{pin} === 1{chr(39)}b{value}' for pin in pins)};")
    else:
        lines.append("  return 1'b1;")
    lines.append("endfunction")
    with open(path, "w") as include:
        include.write("\n".join(lines) + "\n")
    return text


def run_scenario(scenario, args, files, work):
    name = scenario[0]
    command = shlex.split(args.simulator) + ["-f", files, "--top", "bist_gates_tb", f"+incdir+{work}", *args.option]
    log_path = os.path.join(work, "sim.log")
    say(f"{name}: simulating, log {log_path}")
    start = time.monotonic()
    bench_lines = []
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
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
    verdict = None
    for text in bench_lines:
        match = RESULT.search(text)
        if match:
            result = match.groups()
        if text == f"{name} PASS":
            verdict = "PASS"
    problems = []
    if process.returncode != 0:
        problems.append(f"simulator exit {process.returncode}")
    if result is None:
        problems.append("no result line")
    if verdict != "PASS":
        errors = [text.split(" ERROR ", 1)[1] for text in bench_lines if " ERROR " in text]
        if errors:
            problems.append(f"{len(errors)} bench errors, first: {errors[0]}")
        else:
            problems.append("no PASS from the bench")
    return name, result, seconds, "; ".join(problems)


def main():
    parser = argparse.ArgumentParser(description="Run memory BIST through the TAP on the final netlists, with and without stuck-at faults.")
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
    os.makedirs(args.out, exist_ok=True)

    # Scenarios
    try:
        scenarios = read_scenarios(args.scenarios)
    except ValueError as error:
        fail(str(error))
    if args.only:
        unknown = set(args.only) - {scenario[0] for scenario in scenarios}
        if unknown:
            fail(f"no scenario {', '.join(sorted(unknown))}")
        scenarios = [scenario for scenario in scenarios if scenario[0] in args.only]

    # Find every SRAM in the netlists
    groups, regions, banks, memories = find_memories(args.top, args.partition, args.netlist, args.block)
    say(f"{args.top}: {len(groups)} instances of {args.partition} ({', '.join(sorted(groups))}), {len(banks)} packet buffer macros")
    say(f"{args.partition}: {len(regions)} region FIFO macros ({', '.join(sorted(name.lstrip(chr(92)) for name in regions))})")
    for number in sorted(memories):
        for group, macro in memories[number]:
            say(f"SRAM {number}: {group + '/' if group else ''}{macro.lstrip(chr(92))}")
    missing = [number for number in range(REGION_SRAMS + BANKS) if len(memories.get(number, [])) != 1]
    if missing:
        fail(f"SRAMs {', '.join(map(str, missing))} are missing or found twice in the netlists")
    for name, sram, _, _ in scenarios:
        if sram is not None and sram not in memories:
            fail(f"{name}: SRAM {sram} has no macro in the netlists")

    # Bench, fault and file list of each scenario
    code_table = os.path.abspath(args.code_table)
    cycle_limit = 5 * args.spec_cycles // 2
    jobs = []
    for scenario in scenarios:
        name, sram = scenario[0], scenario[1]
        work = os.path.abspath(os.path.join(args.out, name))
        os.makedirs(work, exist_ok=True)
        location = memories[sram][0] if sram is not None else None
        text = write_fault(os.path.join(work, "bist_gates_fault.svh"), scenario, location, code_table,
                           args.spec_cycles, args.cycle_tolerance, cycle_limit)
        files = os.path.join(work, "files.f")
        with open(files, "w") as listing:
            for path in [*args.model, args.block, args.netlist, args.bench]:
                listing.write(os.path.abspath(path) + "\n")
        say(f"{name}: {text}, expecting {'passed' if sram is None else f'fail bit {sram} alone'}")
        jobs.append((scenario, files, work))

    # Simulate, up to four at once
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
    say(f"PASSED {len(outcomes)} scenarios: BIST through the TAP finds every injected fault in its own fail bit, and data taking resumes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
