#!/usr/bin/env python3
"""Pin connections that an ECO netlist changes against its base"""

import argparse
import sys

from flat_netlist import NetlistError, read_netlist

PREFIX = "eco_changes"


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final netlist of the base release")
    parser.add_argument("--eco", required=True, help="mapped ECO netlist")
    parser.add_argument("--out", required=True, help="one line a changed pin: instance, pin, new net or -")
    parser.add_argument("--none", action="store_true", help="fail on any change, to hold a netlist to another")
    args = parser.parse_args()

    try:
        base = read_netlist(args.base)
        eco = read_netlist(args.eco)
    except (NetlistError, OSError) as error:
        fail(str(error))
    if base.module != eco.module:
        fail(f"the netlists are of {base.module} and {eco.module}")

    # The same cells of the same masters, or the change is not metal-only
    added = sorted(set(eco.instances) - set(base.instances))
    removed = sorted(set(base.instances) - set(eco.instances))
    swapped = sorted(name for name in set(base.instances) & set(eco.instances)
                     if base.instances[name].master != eco.instances[name].master)
    for label, names in (("added", added), ("removed", removed), ("of another master", swapped)):
        if names:
            fail(f"{len(names)} instances {label}: {' '.join(names[:10])}")

    changes = []
    nets = set()
    for name in sorted(eco.instances):
        before = base.pin_bits(base.instances[name])
        after = eco.pin_bits(eco.instances[name])
        for pin in sorted(set(before) | set(after)):
            old, new = before.get(pin), after.get(pin)
            if old == new:
                continue
            if new is not None and new.startswith("1'b"):
                fail(f"{name}/{pin} is tied to {new}; tie it to a tie cell's net instead")
            changes.append((name, pin, new or "-"))
            nets.update(net for net in (old, new) if net and not net.startswith("1'b"))
    with open(args.out, "w") as out:
        for change in changes:
            out.write(" ".join(change) + "\n")
    fresh = [net for net in nets if net not in base.declared and net.split("[")[0] not in base.ranges]
    say(f"{len(changes)} pins change on {len(nets)} nets, {len(fresh)} of them new; wrote {args.out}")
    for name, pin, net in changes[:20]:
        say(f"  {name}/{pin} -> {net}")
    if args.none and changes:
        fail(f"{args.eco} connects {len(changes)} pins otherwise than {args.base}")


if __name__ == "__main__":
    main()
