#!/usr/bin/env python3
"""Spare cells for the new gates of an ECO netlist"""

import argparse
import re
import sys
from collections import defaultdict

from flat_netlist import NetlistError, plain_name, read_netlist
from layout_files import LayoutReadError, instance_pin_centre, macro_box, pin_centre, read_def, read_lefs

PREFIX = "eco_map"
SPARE = re.compile(r"^spare_g(\d+)_(.+)_(\d+)$")


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def is_constant(net):
    return net is None or net.startswith("1'b")


def free_spares(netlist, design, library, loads):
    """Placed spare cells whose outputs drive nothing and whose inputs are open or on their group's ties."""
    groups = defaultdict(list)
    for name, instance in netlist.instances.items():
        match = SPARE.match(name)
        if match and name in design.components:
            groups[match.group(1)].append(instance)

    free = []
    for group, members in sorted(groups.items()):
        ties = set()
        for instance in members:
            if instance.master.startswith("sg13g2_tie"):
                ties.update(net for net in netlist.pin_bits(instance).values() if not is_constant(net))
        for instance in members:
            master = library.macros.get(instance.master)
            if master is None:
                fail(f"no LEF for {instance.master} of {instance.name}")
            used = False
            for pin, net in netlist.pin_bits(instance).items():
                if is_constant(net):
                    continue
                direction = master.directions.get(pin, "INOUT")
                if direction == "OUTPUT":
                    used |= any(other != (instance.name, pin) for other in loads[net])
                else:
                    used |= net not in ties
            if not used:
                free.append(instance)
    return free


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="ECO netlist: the base final netlist with new gates")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the base release")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--distance", type=float, default=250.0, help="farthest spare, along x plus y, in um")
    parser.add_argument("--prefix", default="eco_", help="name prefix of the new gates")
    parser.add_argument("--one-group", action="store_true", help="keep the patch in one group where one holds it")
    parser.add_argument("--out", required=True, help="mapped netlist")
    parser.add_argument("--report", help="table of the gates and their spares")
    args = parser.parse_args()

    try:
        library = read_lefs(args.lef)
        design = read_def(args.def_path, library)
        netlist = read_netlist(args.netlist)
    except (LayoutReadError, NetlistError, OSError) as error:
        fail(str(error))
    design.components = {plain_name(name): component for name, component in design.components.items()}
    ports = {plain_name(pin.net): pin for pin in design.pins.values() if pin.shapes}
    say(f"{args.netlist}: {len(netlist.instances)} instances; {args.def_path}: {len(design.components)} placed")

    # Every pin on each net of the netlist
    loads = defaultdict(list)
    for name, instance in netlist.instances.items():
        for pin, net in netlist.pin_bits(instance).items():
            if not is_constant(net):
                loads[net].append((name, pin))

    gates = sorted(name for name in netlist.instances if name.startswith(args.prefix))
    if not gates:
        say("no new gates; the netlist is written as it is")
    for name in gates:
        if netlist.instances[name].master not in library.macros:
            fail(f"{name} is a {netlist.instances[name].master}, which is no cell of the LEF")
        if name in design.components:
            fail(f"{name} is placed in the base layout, so it is no new gate")

    free = free_spares(netlist, design, library, loads)
    counts = defaultdict(int)
    for spare in free:
        counts[spare.master] += 1
    say(f"{len(free)} free spare cells: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))

    # Give each gate the nearest free spare of its cell, measured from the centre of the pins it joins. A gate
    # whose nets meet only other new gates waits until those have their spares.
    def assign(allowed):
        """Spares for every gate among the allowed ones, or the reason why not."""
        placed = {}
        chosen = {}
        rows = []
        waiting = list(gates)
        while waiting:
            progress = False
            for name in list(waiting):
                gate = netlist.instances[name]
                points = []
                for pin, net in netlist.pin_bits(gate).items():
                    if is_constant(net):
                        continue
                    for other, other_pin in loads[net]:
                        if other == name:
                            continue
                        if other in placed:
                            points.append(placed[other])
                        elif other in design.components:
                            component = design.components[other]
                            try:
                                points.append(instance_pin_centre(component, library, other_pin)[1:])
                            except LayoutReadError as error:
                                fail(str(error))
                    if net in ports:
                        points.append(pin_centre(ports[net])[1:])
                if not points:
                    continue
                centre_x = (min(x for x, _ in points) + max(x for x, _ in points)) / 2
                centre_y = (min(y for _, y in points) + max(y for _, y in points)) / 2

                candidates = []
                for spare in allowed:
                    if spare.master != gate.master or spare.name in chosen.values():
                        continue
                    box = macro_box(design.components[spare.name], library)
                    spare_x, spare_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                    candidates.append((abs(spare_x - centre_x) + abs(spare_y - centre_y), spare.name, (spare_x, spare_y)))
                if not candidates:
                    return None, f"{name}: no free spare {gate.master} is left"
                distance, spare_name, spare_place = min(candidates)
                if distance > args.distance:
                    return None, (f"{name}: no free spare {gate.master} within {args.distance:.0f} um of its pins' "
                                  f"centre ({centre_x:.1f}, {centre_y:.1f}); the nearest, {spare_name}, is "
                                  f"{distance:.1f} um away")
                chosen[name] = spare_name
                placed[name] = spare_place
                rows.append((name, gate.master, spare_name, distance, centre_x, centre_y))
                waiting.remove(name)
                progress = True
            if not progress:
                fail(f"{', '.join(waiting)}: no pin on a placed cell or port to measure from")
        return (chosen, rows), None

    # A patch that one group can hold takes the group with the least wire, so that its nets stay short
    result = None
    if args.one_group and gates:
        groups = defaultdict(list)
        for spare in free:
            groups[SPARE.match(spare.name).group(1)].append(spare)
        trials = []
        for group, members in sorted(groups.items()):
            trial, _ = assign(members)
            if trial:
                trials.append((sum(row[3] for row in trial[1]), group, trial))
        if trials:
            total, group, result = min(trials)
            say(f"one group holds the patch: g{group}, {total:.1f} um from the gates' pins in all "
                f"({len(trials)} groups could)")
        else:
            say("no one group holds the patch within reach; each gate takes its nearest spare")
    if result is None:
        result, reason = assign(free)
        if result is None:
            fail(reason)
    chosen, rows = result
    for name, master, spare_name, distance, centre_x, centre_y in rows:
        say(f"{name} {master} -> {spare_name}, {distance:.1f} um from its pins' centre ({centre_x:.1f}, {centre_y:.1f})")

    # The spare takes the gate's connections, and keeps its ties on pins that the gate leaves open
    changed = []
    for name, spare_name in chosen.items():
        gate = netlist.instances[name]
        spare = netlist.instances[spare_name]
        master = library.macros[spare.master]
        given = {pin for pin, _ in gate.connections}
        spare.connections = list(gate.connections) + [(pin, text) for pin, text in spare.connections
                                                      if pin not in given and master.directions.get(pin) == "INPUT"]
        changed.append(spare)
    netlist.write(args.out, changed=changed, removed=[netlist.instances[name] for name in chosen])
    if args.report:
        with open(args.report, "w") as report:
            for row in rows:
                report.write("{} {} {} {:.1f} {:.1f} {:.1f}\n".format(*row))
    say(f"{len(chosen)} gates mapped to spare cells, wrote {args.out}")


if __name__ == "__main__":
    main()
