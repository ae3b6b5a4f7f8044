#!/usr/bin/env python3
"""Scan shift simulation of a final netlist."""

import argparse
import fnmatch
import os
import random
import re
import shlex
import subprocess
import sys
import time

PREFIX = "scan_shift"

# Cells that pass the chain's data through: master pattern, input, output, inverting
PASSING = [
    ("sg13g2_buf_*", "A", "X", False),
    ("sg13g2_dlygate*", "A", "X", False),
    ("sg13g2_inv_*", "A", "Y", True),
    ("sg13g2_dllrq_*", "D", "Q", False),
]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def passing(master):
    for pattern, pin_in, pin_out, inverting in PASSING:
        if fnmatch.fnmatch(master, pattern):
            return pin_in, pin_out, inverting
    return None


def cell_directions(path):
    """Pin directions of every module in a Verilog model file."""
    directions = {}
    module = None
    with open(path) as models:
        for line in models:
            words = line.replace(",", " ").replace(";", " ").split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                directions[module] = {}
            elif words[0] in ("input", "output") and module:
                for name in words[1:]:
                    if not name.startswith("["):
                        directions[module][name] = words[0]
            elif words[0] == "endmodule":
                module = None
    return directions


class Module:
    """One module of a structural netlist: ports, and every instance's pin connections."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}

    def port_bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width[0], width[1] - 1, -1)]


def parse_expression(tokens, position):
    """Bit names of one connection expression, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return [f"const:{token}"], position + 1
    name = token.rstrip() if not token.startswith("\\") else token[1:]
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] != "]":
            raise ValueError(f"part select of {name} is not read")
        return [f"{name}[{index}]"], position + 3
    return [name], position


def read_netlist(path):
    """Modules of a structural Verilog netlist."""
    with open(path) as source:
        tokens = TOKEN.findall(source.read())
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            module = None
            position += 1
            continue
        if module is None:
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if token != "wire":
                        module.ports[name] = token
                        if width:
                            module.widths[name] = width
                position += 1
            position += 1
            continue

        # Instance: master name ( .pin(expression), ... ) ;
        master = token
        name = tokens[position + 1].lstrip("\\")
        if tokens[position + 2] != "(":
            raise ValueError(f"{path}: statement at {master} {name} is not read")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise ValueError(f"{path}: connection of {name} is not read")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                bits = []
            else:
                bits, position = parse_expression(tokens, position)
            if tokens[position] != ")":
                raise ValueError(f"{path}: connection {name}.{pin} is not read")
            position += 1
            pins[pin] = bits
        if tokens[position + 1] != ";":
            raise ValueError(f"{path}: instance {name} is not closed")
        position += 2
        module.instances[name] = (master, pins)
    return modules


class Netlist:
    """Connectivity of one module, with its blocks' ports named bit by bit."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.outputs = {}
        self.chained = set()
        for inst, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if master in blocks:
                    block = blocks[master]
                    pin_bits = block.port_bits(pin)
                    direction = block.ports.get(pin)
                    if len(pin_bits) != len(bits):
                        raise ValueError(f"{inst}.{pin}: {len(bits)} bits for {len(pin_bits)}")
                else:
                    pin_bits = [pin]
                    direction = cells.get(master, {}).get(pin)
                    if direction is None:
                        # Macros other than hardened blocks carry no chain
                        if master.startswith("sg13g2_"):
                            raise ValueError(f"no direction for {master}.{pin}")
                        continue
                for net, pin_bit in zip(bits, pin_bits):
                    if direction == "input":
                        self.loads.setdefault(net, []).append((inst, pin_bit))
                    else:
                        self.outputs[(inst, pin_bit)] = net
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in module.port_bits(port):
                    self.loads.setdefault(bit, []).append(("PORT", bit))

    def chain_loads(self, net):
        """Chain inputs reached from a net through passing cells, each with its count of inversions."""
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, inversions = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PORT":
                    if pin.startswith("scan_out["):
                        found.append((inst, pin, inversions))
                    continue
                master = self.module.instances[inst][0]
                if master in self.blocks:
                    if pin.startswith("scan_in["):
                        found.append((inst, pin, inversions))
                    continue
                if master.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append((inst, pin, inversions))
                    continue
                through = passing(master)
                if through and pin == through[0] and (inst, through[1]) in self.outputs:
                    todo.append((self.outputs[(inst, through[1])], inversions + through[2]))
        return found

    def trace(self, port, block_chains):
        """Flops and inversions from a scan input port to its scan output."""
        net = port
        flops = 0
        inversions = 0
        visited = set()
        while True:
            loads = self.chain_loads(net)
            if len(loads) != 1:
                raise ValueError(f"{port}: after {flops} flops net {net} reaches {len(loads)} chain inputs")
            inst, pin, count = loads[0]
            inversions += count
            if inst == "PORT":
                return pin, flops, inversions % 2
            if inst in visited:
                raise ValueError(f"{port}: {inst} is reached twice")
            visited.add(inst)
            master = self.module.instances[inst][0]
            if master in self.blocks:
                bit = pin[len("scan_in"):]
                end, length, inverted = block_chains[master][pin]
                if end != f"scan_out{bit}":
                    raise ValueError(f"{master} chain {pin} ends at {end}")
                flops += length
                inversions += inverted
                net = self.outputs.get((inst, end))
            else:
                flops += 1
                self.chained.add(inst)
                net = self.outputs.get((inst, "Q"))
            if net is None:
                raise ValueError(f"{port}: {inst} drives no net")


    def unscanned(self):
        """Registers of this level on no chain whose clock pin is driven, not tied."""
        drivers = {net: inst for (inst, _), net in self.outputs.items()}
        found = set()
        for inst, (master, pins) in self.module.instances.items():
            if not re.match(r"sg13g2_s?df", master) or inst in self.chained:
                continue
            clock = (pins.get("CLK") or [None])[0]
            driver = drivers.get(clock)
            if driver is None or self.module.instances[driver][0].startswith("sg13g2_tie"):
                continue
            found.add(inst)
        return found


def trace_chains(netlist, block_chains):
    chains = {}
    for port in netlist.module.port_bits("scan_in"):
        if not netlist.loads.get(port):
            raise ValueError(f"{port} drives nothing")
        chains[port] = netlist.trace(port, block_chains)
    return chains


def write_bench(path, top, module, chains, clocks, high, cycles, pattern_file, period):
    bit_count = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {bit_count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam real PERIOD = {period};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chains[c][1]) for c in sorted(chains, key=bit_index))}}};")
    lines.append(f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(chains[c][2]) for c in sorted(chains, key=bit_index))}}};")
    lines.append("")
    lines.append("  logic [CHAINS-1:0] pattern [CYCLES];")
    lines.append("  logic shift_clock = 1'b0;")
    connections = []
    for port, direction in module.ports.items():
        width = module.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "output":
            lines.append(f"  wire {declared}{port};")
        elif port in clocks:
            lines.append(f"  wire {port} = shift_clock;")
        elif port == "scan_in":
            lines.append(f"  logic {declared}{port} = '0;")
        else:
            value = "'1" if port in high else "'0"
            lines.append(f"  logic {declared}{port} = {value};")
        connections.append(f".{port}({port})")
    lines.append("")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  int errors [CHAINS];")
    lines.append("  int checked [CHAINS];")
    lines.append("  int first [CHAINS];")
    lines.append("  int failed;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      errors[chain] = 0;")
    lines.append("      checked[chain] = 0;")
    lines.append("      first[chain] = -1;")
    lines.append("    end")
    lines.append(f"    $display(\"{PREFIX}: bench shifting %0d cycles at %0.1f ns\", CYCLES, PERIOD);")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #(PERIOD / 4);")
    lines.append("      shift_clock = 1'b1;")
    lines.append("      #(PERIOD / 2);")
    lines.append("      shift_clock = 1'b0;")
    lines.append("      #(PERIOD / 4);")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (cycle >= LENGTH[chain] - 1) begin")
    lines.append("          checked[chain]++;")
    lines.append("          if (scan_out[chain] !== (pattern[cycle - LENGTH[chain] + 1][chain] ^ INVERTED[chain])) begin")
    lines.append("            if (errors[chain] == 0)")
    lines.append("              first[chain] = cycle;")
    lines.append("            errors[chain]++;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      if (cycle % 250 == 249)")
    lines.append(f"        $display(\"{PREFIX}: bench cycle %0d\", cycle + 1);")
    lines.append("    end")
    lines.append("    failed = 0;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append(f"      $display(\"{PREFIX}: chain %0d length %0d checked %0d errors %0d first %0d\", chain, LENGTH[chain],")
    lines.append("               checked[chain], errors[chain], first[chain]);")
    lines.append("      if (errors[chain] != 0 || checked[chain] == 0)")
    lines.append("        failed++;")
    lines.append("    end")
    lines.append("    if (failed != 0)")
    lines.append(f"      $error(\"{PREFIX}: bench FAIL, %0d chains\", failed);")
    lines.append("    else")
    lines.append(f"      $display(\"{PREFIX}: bench PASS\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def bit_index(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a final netlist.")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="final netlist of a hardened block inside it")
    parser.add_argument("--cells", required=True, help="cell models, for pin directions")
    parser.add_argument("--model", action="append", default=[], help="model files for the simulator")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, all driven by the shift clock")
    parser.add_argument("--high", action="append", default=[], help="inputs held high (scan_en, test_mode, resets)")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--option", action="append", default=[], help="simulator option")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--extra", type=int, default=0, help="cycles shifted beyond twice the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--base-netlist", help="final netlist of the base release: the chains must be its own")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="register outside the chains that the base does not have, such as a spare in use")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()

    for path in [args.netlist, args.cells, *args.block, *args.model]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    if not {"scan_en", "test_mode"} <= set(args.high):
        fail("scan_en and test_mode must be held high")
    os.makedirs(args.out, exist_ok=True)

    # Trace the chains, first inside each hardened block
    cells = cell_directions(args.cells)
    block_modules = {}
    block_chains = {}
    try:
        for path in args.block:
            modules = read_netlist(path)
            for name, module in modules.items():
                block_modules[name] = module
                block_chains[name] = trace_chains(Netlist(module, cells, {}), {})
                for port, (end, length, inverted) in sorted(block_chains[name].items(), key=lambda item: bit_index(item[0])):
                    say(f"{name} {port} -> {end}: {length} flops, inverted {inverted}")
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            fail(f"no module {args.top} in {args.netlist}")
        top = modules[args.top]
        top_netlist = Netlist(top, cells, block_modules)
        chains = trace_chains(top_netlist, block_chains)
        base_netlist = None
        if args.base_netlist:
            base_modules = read_netlist(args.base_netlist)
            if args.top not in base_modules:
                fail(f"no module {args.top} in {args.base_netlist}")
            base_netlist = Netlist(base_modules[args.top], cells, block_modules)
            base_chains = trace_chains(base_netlist, block_chains)
    except (ValueError, KeyError, IndexError) as error:
        fail(f"chain trace: {error}")

    # Against the base release: the same chains, and only the listed registers added outside them
    unscanned = top_netlist.unscanned()
    say(f"{args.top}: {len(unscanned)} registers outside the chains")
    if base_netlist is None:
        if args.unscanned:
            fail("--unscanned needs --base-netlist")
    else:
        if base_chains != chains:
            changed = sorted(port for port in set(chains) | set(base_chains) if chains.get(port) != base_chains.get(port))
            fail(f"the chains differ from the base's at {', '.join(changed)}")
        say(f"every chain has the base's end, length and inversion")
        base_unscanned = base_netlist.unscanned()
        added = unscanned - base_unscanned
        lost = base_unscanned - unscanned
        if lost:
            fail(f"{len(lost)} registers of the base outside the chains are gone or chained: {' '.join(sorted(lost)[:10])}")
        if added != set(args.unscanned):
            fail(f"registers outside the chains beyond the base's: {' '.join(sorted(added)) or 'none'}; "
                 f"listed: {' '.join(sorted(args.unscanned)) or 'none'}")
        for name in sorted(added):
            say(f"unscanned beyond the base, as listed: {name}")
    for port in sorted(chains, key=bit_index):
        end, length, inverted = chains[port]
        if end != port.replace("scan_in", "scan_out"):
            fail(f"{port} ends at {end}")
        say(f"{args.top} {port} -> {end}: {length} flops, inverted {inverted}")
    if sorted(bit_index(port) for port in chains) != list(range(len(chains))):
        fail("scan_in bits are not numbered from 0")
    if not all(length > 0 for _, length, _ in chains.values()):
        fail("a chain holds no flop")

    # Pattern, bench and file list
    cycles = 2 * max(length for _, length, _ in chains.values()) + args.extra
    generator = random.Random(args.seed)
    pattern_file = os.path.abspath(os.path.join(args.out, "pattern.mem"))
    with open(pattern_file, "w") as pattern:
        for _ in range(cycles):
            pattern.write("".join(generator.choice("01") for _ in chains) + "\n")
    bench = os.path.abspath(os.path.join(args.out, "scan_shift_tb.sv"))
    write_bench(bench, args.top, top, chains, set(args.clock), set(args.high), cycles, pattern_file, args.period)
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as listing:
        for path in [*args.model, *args.block, args.netlist, bench]:
            listing.write(os.path.abspath(path) + "\n")

    # Simulate
    command = shlex.split(args.simulator) + ["-f", files, "--top", "scan_shift_tb", *args.option]
    say(f"simulating {len(chains)} chains over {cycles} cycles: {' '.join(command)}")
    log_path = os.path.join(args.out, "sim.log")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s, log {log_path}")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    say(f"simulation ended with exit {result.returncode} in {time.monotonic() - start:.0f} s, log {log_path}")

    # Read the bench's results
    results = {}
    verdict = None
    chain_line = re.compile(rf"^{PREFIX}: chain (\d+) length (\d+) checked (\d+) errors (\d+) first (-?\d+)$")
    with open(log_path) as log:
        for line in log:
            line = line.strip()
            position = line.find(f"{PREFIX}:")
            if position < 0:
                continue
            line = line[position:]
            match = chain_line.match(line)
            if match:
                chain, length, checked, errors, first = map(int, match.groups())
                results[chain] = (length, checked, errors, first)
            elif re.match(rf"^{PREFIX}: bench (PASS|FAIL)", line):
                verdict = line.split()[2].rstrip(",")
            elif not re.match(rf"^{PREFIX}: bench (shifting|cycle) ", line):
                fail(f"unread bench line: {line}")
    problems = []
    for port in sorted(chains, key=bit_index):
        chain = bit_index(port)
        if chain not in results:
            problems.append(f"chain {chain}: no result")
            continue
        length, checked, errors, first = results[chain]
        if length != chains[port][1] or checked != cycles - length + 1:
            problems.append(f"chain {chain}: {checked} bits checked of {cycles - length + 1}")
        elif errors:
            problems.append(f"chain {chain}: {errors} of {checked} bits wrong, first at cycle {first}")
    if result.returncode != 0:
        problems.append(f"simulator exit {result.returncode}")
    if verdict != "PASS":
        problems.append(f"bench verdict {verdict}")
    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        say(f"FAILED {args.top}: {len(problems)} problems")
        return 1
    total = sum(length for _, length, _ in chains.values())
    say(f"PASSED {args.top}: {len(chains)} chains, {total} flops, every bit out after its chain's length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
