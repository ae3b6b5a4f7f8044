#!/usr/bin/env python3
"""ECO netlist from a base netlist and a patch file"""

import argparse
import re
import sys

from flat_netlist import Instance, NetlistError, read_netlist, verilog_name
from revision_eco import set_revision

PREFIX = "eco_patch"
OUTPUTS = {"Y", "X", "Q", "L_HI", "L_LO", "GCLK"}


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def net_text(netlist, net):
    """A plain net name as a connection: a bit of a declared vector is a select, any other name is escaped."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and match.group(1) in netlist.ranges:
        return f"{verilog_name(match.group(1))}[{match.group(2)}]"
    return verilog_name(net)


def read_patch(path):
    """Statements of the patch, each a list of words with its line number; # starts a comment."""
    statements = []
    with open(path) as patch:
        for number, line in enumerate(patch, 1):
            words = line.split("#", 1)[0].split()
            if words:
                statements.append((number, words))
    return statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the base release")
    parser.add_argument("--patch", required=True, help="patch: revision, cell and pin statements")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True, help="ECO netlist")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        statements = read_patch(args.patch)
    except (NetlistError, OSError) as error:
        fail(str(error))
    say(f"{args.netlist}: {len(netlist.instances)} instances; {args.patch}: {len(statements)} statements")

    # A net is named anew with the prefix, or as @INSTANCE/PIN, the base net on that pin
    def resolve(text, where):
        if text.startswith("@"):
            instance_name, _, pin = text[1:].rpartition("/")
            instance = netlist.instances.get(instance_name)
            if instance is None:
                fail(f"line {where}: no instance {instance_name} in {args.netlist}")
            net = base_pins.get(instance_name, {}).get(pin)
            if net is None or net.startswith("1'b"):
                fail(f"line {where}: {instance_name}/{pin} is on no net in {args.netlist}")
            return net
        if not text.startswith(args.prefix):
            fail(f"line {where}: net {text} is neither new ({args.prefix}*) nor a base pin's (@instance/pin)")
        if text in netlist.declared:
            fail(f"line {where}: new net {text} is already in {args.netlist}")
        return text

    base_pins = {name: netlist.pin_bits(instance) for name, instance in netlist.instances.items()}
    changed = {}
    added = []
    wires = []
    drivers = {}
    loads = {}
    revision_set = False
    for where, words in statements:
        keyword = words[0]
        if keyword == "revision" and len(words) == 2 and words[1].isdigit():
            if revision_set:
                fail(f"line {where}: a second revision statement")
            for instance in set_revision(netlist, int(words[1]), source=args.netlist):
                changed[instance.name] = instance
            revision_set = True
        elif keyword == "cell" and len(words) >= 4:
            name, master = words[1], words[2]
            if not name.startswith(args.prefix) or name in netlist.instances:
                fail(f"line {where}: new cell {name} needs the prefix {args.prefix} and a name of its own")
            connections = []
            for word in words[3:]:
                pin, equals, text = word.partition("=")
                if not equals or not re.fullmatch(r"[A-Z][A-Z0-9_]*", pin):
                    fail(f"line {where}: {word} is no PIN=NET")
                net = resolve(text, where)
                connections.append((pin, net))
                if net.startswith(args.prefix) and net not in wires:
                    wires.append(net)
                if pin in OUTPUTS:
                    if net in drivers or not net.startswith(args.prefix):
                        fail(f"line {where}: {name}/{pin} would drive {net}, which has a driver")
                    drivers[net] = name
                else:
                    loads.setdefault(net, []).append(name)
            instance = Instance(master, name, [(pin, net_text(netlist, net)) for pin, net in connections])
            netlist.instances[name] = instance
            added.append(instance)
        elif keyword == "pin" and len(words) == 4:
            instance_name, pin, text = words[1:]
            instance = netlist.instances.get(instance_name)
            if instance is None or instance_name.startswith(args.prefix):
                fail(f"line {where}: no base instance {instance_name}")
            if pin not in dict(instance.connections):
                fail(f"line {where}: {instance_name} has no connected pin {pin}")
            net = resolve(text, where)
            instance.connections = [(own, net_text(netlist, net) if own == pin else connection)
                                    for own, connection in instance.connections]
            changed[instance_name] = instance
            loads.setdefault(net, []).append(instance_name)
            say(f"{instance_name}/{pin}: {base_pins[instance_name][pin]} -> {net}")
        else:
            fail(f"line {where}: cannot read '{' '.join(words)}'")

    # Every new net has one driver and a load
    for net in wires:
        if net not in drivers:
            fail(f"new net {net} has no driver")
        if not loads.get(net):
            fail(f"new net {net} drives nothing")
    for instance in added:
        say(f"{instance.name} {instance.master}: " + " ".join(f"{pin}={net.strip()}" for pin, net in instance.connections))

    base_changed = [instance for name, instance in changed.items() if not name.startswith(args.prefix)]
    netlist.write(args.out, changed=base_changed, added=added, wires=wires)
    say(f"{len(added)} new cells, {len(wires)} new nets, {len(base_changed)} base cells changed; wrote {args.out}")


if __name__ == "__main__":
    main()
