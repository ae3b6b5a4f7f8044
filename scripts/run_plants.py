#!/usr/bin/env python3
"""Planted faults: each must make its run of the testbench fail with its message."""

import argparse
import concurrent.futures
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIELDS = ("plant", "invariant", "file", "from", "to", "run", "expect")


def read_plants(path):
    plants = []
    current = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        if not line.strip():
            if current:
                plants.append(current)
                current = {}
            continue
        key, _, value = line.partition(" ")
        value = value.replace("\\n", "\n")
        if key in ("from", "to"):
            current.setdefault(key, []).append(value)
            continue
        if key not in FIELDS or key in current:
            raise SystemExit(f"plants: {path}:{number}: unexpected line '{line}'")
        current[key] = value
    if current:
        plants.append(current)
    for plant in plants:
        missing = [key for key in FIELDS if key not in plant]
        if missing:
            raise SystemExit(f"plants: {plant.get('plant', '?')} lacks {', '.join(missing)}")
        if len(plant["from"]) != len(plant["to"]):
            raise SystemExit(f"plants: {plant['plant']} has {len(plant['from'])} from lines and {len(plant['to'])} to lines")
    return plants


def build(verilator, files, out, top, substitute=None):
    """Compile the bench from a file list, with one RTL file swapped for a planted copy."""
    out.mkdir(parents=True, exist_ok=True)
    lines = files.read_text().splitlines()
    if substitute:
        original, planted = substitute
        swapped = [str(planted) if Path(line) == original else line for line in lines]
        if swapped == lines:
            raise RuntimeError(f"{original} is not in {files}")
        lines = swapped
    (out / "files.f").write_text("\n".join(lines) + "\n")
    command = [*verilator.split(), "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-f", str(out / "files.f"), "-Mdir", str(out / "verilator"), "-o", top]
    with open(out / "verilator.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"the bench did not build, see {out / 'verilator.log'}")
    return out / "verilator" / top


def run(binary, test, log_path, arguments):
    # Run without the RTL's assertions, as the mutant check does, so that the bench's own checks must catch it
    plusargs = [f"+period_ns={arguments.period_ns}", f"+base_revision={arguments.base_revision}",
                f"+metal_revision={arguments.metal_revision}"]
    with open(log_path, "w") as log:
        subprocess.run([str(binary), f"+test={test}", *plusargs, "+verilator+noassert"], cwd=ROOT,
                       stdout=log, stderr=subprocess.STDOUT)
    text = log_path.read_text()
    lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    return text, (lines[-1] if lines else "no verdict")


def try_plant(plant, arguments):
    start = time.monotonic()
    name = plant["plant"]
    out = arguments.build / name
    source = ROOT / plant["file"]
    text = source.read_text()
    for old, new in zip(plant["from"], plant["to"]):
        if text.count(old) != 1:
            return name, False, f"the text to replace occurs {text.count(old)} times in {plant['file']}: {old.strip()}"
        text = text.replace(old, new)
    planted = out / "rtl" / source.name
    planted.parent.mkdir(parents=True, exist_ok=True)
    planted.write_text(text)
    try:
        binary = build(arguments.verilator, arguments.files, out, arguments.top, (source, planted))
    except RuntimeError as error:
        return name, False, str(error)
    log, verdict = run(binary, plant["run"], out / f"{plant['run']}.log", arguments)
    seconds = time.monotonic() - start
    errors = [line for line in log.splitlines() if " ERROR " in line]
    caught = verdict == "BENCH FAIL" and any(plant["expect"] in line for line in errors)
    first = next((line for line in errors if plant["expect"] in line), errors[0] if errors else verdict)
    detail = f"{plant['run']}: {verdict}, {len(errors)} errors, {seconds:.0f} s; {first.strip()}"
    return name, caught, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plants", type=Path, default=ROOT / "tests/cases/plants.txt")
    parser.add_argument("--files", type=Path, required=True, help="the bench's file list")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--top", default="montilla_rdo_tb")
    parser.add_argument("--period-ns", default="7.692")
    parser.add_argument("--base-revision", type=int, default=1)
    parser.add_argument("--metal-revision", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", help="names of plants, with commas between them")
    arguments = parser.parse_args()

    plants = read_plants(arguments.plants)
    if arguments.only:
        wanted = arguments.only.split(",")
        plants = [plant for plant in plants if plant["plant"] in wanted]
    if not plants:
        print("plants: nothing to plant")
        return 1
    print(f"plants: {len(plants)} faults, {arguments.jobs} at a time, clk_core period {arguments.period_ns} ns, "
          f"base revision {arguments.base_revision}, metal revision {arguments.metal_revision}", flush=True)

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for name, caught, detail in pool.map(lambda plant: try_plant(plant, arguments), plants):
            print(f"plants: {name}: {'caught' if caught else 'NOT CAUGHT'}: {detail}", flush=True)
            failed += not caught
    print(f"plants: {len(plants) - failed} of {len(plants)} caught")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
