#!/usr/bin/env python3
"""Continuous integration steps of Montilla-RDO."""

import argparse
import subprocess
import sys
import time

LEVELS = ["readout_group", "montilla_rdo"]
UNITS = ["region_unit", "readout_group", "frame_builder", "links", "top_control"]


def steps(threads):
    # Reference model and unit tests
    yield "model tests", ["python3", "-m", "pytest", "-q", "tests/model"]
    for unit in UNITS:
        yield f"unit tests {unit}", ["make", "-C", f"tests/unit/{unit}", "all"]

    # Clock gating: each gated unit against its release 1.2 RTL, and the proof failing on a faulty enable
    yield "clock gating proofs", ["make", "gating-proofs"]
    yield "clock gating proof of a faulty enable", ["make", "gating-proof-fault"]

    # Mutant survivors proved from reset, and a proof that must find a mutant the bench kills
    yield "mutant proofs from reset", ["make", "mutant-proofs"]
    yield "mutant proof of a caught mutant", ["make", "mutant-proof-fault"]

    # Spare cells for the gates of a metal-only ECO: one case maps, the other has no spare in reach
    yield "ECO mapping cases", ["make", "eco-map-test"]

    # Faults planted in copies of the RTL, each caught by the testbench's check of its invariant
    yield "testbench checks on planted faults", ["make", "-C", "tb", "plants", f"PLANT_JOBS={max(1, threads // 2)}"]

    # The testbench's runs with clk_core at the planned 150 MHz grade's period, on this release's RTL
    yield "testbench runs at 6.667 ns", ["make", "-C", "tb", "runs", "PERIOD_NS=6.667"]

    # Sign-off of the function: lock, design, bench and mutants
    for level in LEVELS:
        yield f"sign-off function {level}", ["signoff", "run", f"signoff/{level}.toml", "--only", "lock,design,bench,mutants,coverage",
                                             "--out", f"build/ci/{level}_function"]

    # Layout at full size, as far as the flow goes
    yield "layout flow", ["make", f"THREADS={threads}", "ci-flow"]
    for level in LEVELS:
        yield f"floorplan and scan check {level}", ["make", f"{level}-check", f"{level}-scan-check"]
        yield f"early sign-off {level}", ["signoff", "run", f"signoff/{level}.toml", "--early", f"build/{level}/placed.def",
                                          "--out", f"build/ci/{level}_early"]
        yield f"equivalence {level}", ["make", f"{level}-equiv-last"]
        yield f"equivalence of a swapped gate {level}", ["make", f"{level}-equiv-last-fault"]

    # The base-layer compare of a metal-only ECO must find one register moved by a site
    yield "base-layer compare of a moved cell", ["make", f"THREADS={threads}", "base-layer-fault"]

    # Memory BIST and the TAP on the final netlists, with REVISION and IDCODE of the release's revisions
    yield "BIST and TAP on the final netlists", ["make", "check-bist-gates"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--only", help="run only the steps whose name contains this text")
    arguments = parser.parse_args()

    passed, failed = [], []
    for name, command in steps(arguments.threads):
        if arguments.only and arguments.only not in name:
            continue
        print(f"ci: {name}: {' '.join(command)}", flush=True)
        start = time.monotonic()
        result = subprocess.run(command)
        seconds = time.monotonic() - start
        verdict = "pass" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
        print(f"ci: {name}: {verdict} in {seconds:.0f} s", flush=True)
        (passed if result.returncode == 0 else failed).append(name)

    for name in failed:
        print(f"ci: failed: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
