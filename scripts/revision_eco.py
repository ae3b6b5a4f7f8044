#!/usr/bin/env python3
"""ECO netlist that sets the metal revision"""

import argparse
import sys
from collections import defaultdict

from flat_netlist import NetlistError, read_netlist

PREFIX = "revision_eco"
PAIR = "u_top_control.g_metal_revision[{bit}].u_bit"


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def set_revision(netlist, revision, bits=8, pair=PAIR, source="the netlist"):
    """Move the tie connection of each revision bit that changes; returns the instances written anew."""
    if not 0 <= revision < 1 << bits:
        fail(f"revision {revision} does not fit in {bits} bits")
    pins = defaultdict(list)
    for name, instance in netlist.instances.items():
        for pin, net in netlist.pin_bits(instance).items():
            pins[net].append((name, pin))

    # Read each bit from the tie that drives the bit's loads
    ties = []
    old = 0
    for bit in range(bits):
        pair_name = pair.format(bit=bit)
        ends = {}
        for cell, master, pin in (("u_high", "sg13g2_tiehi", "L_HI"), ("u_low", "sg13g2_tielo", "L_LO")):
            instance = netlist.instances.get(f"{pair_name}.{cell}")
            if instance is None or instance.master != master:
                fail(f"no {master} {pair_name}.{cell} in {source}; the metal revision needs both ties of each pair")
            net = netlist.pin_bits(instance).get(pin)
            loads = [end for end in pins.get(net, []) if end != (instance.name, pin)] if net else []
            ends[cell] = (instance, pin, net, loads)
        driving = [cell for cell, end in ends.items() if end[3]]
        if len(driving) != 1:
            fail(f"bit {bit}: {'both ties' if driving else 'neither tie'} of {pair_name} drive loads")
        value = int(driving[0] == "u_high")
        old |= value << bit
        ties.append((bit, value, ends))
    say(f"{source}: metal revision {old} (0x{old:02X}), setting {revision} (0x{revision:02X})")

    # Move each changed bit's connection to the other tie of its pair
    changed = []
    for bit, value, ends in ties:
        wanted = (revision >> bit) & 1
        if wanted == value:
            continue
        old_end, new_end = (ends["u_high"], ends["u_low"]) if value else (ends["u_low"], ends["u_high"])
        source_instance, source_pin, net, loads = old_end
        target_instance, target_pin, _, _ = new_end
        source_text = dict(source_instance.connections)[source_pin]
        target_text = dict(target_instance.connections).get(target_pin)
        source_instance.connections = [(pin, text) for pin, text in source_instance.connections if pin != source_pin]
        if target_text is not None:
            source_instance.connections.append((source_pin, target_text))
        target_instance.connections = [(pin, text) for pin, text in target_instance.connections if pin != target_pin]
        target_instance.connections.append((target_pin, source_text))
        changed += [source_instance, target_instance]
        say(f"bit {bit}: {value} -> {wanted}, net {net} with {len(loads)} loads moved from "
            f"{source_instance.name}/{source_pin} to {target_instance.name}/{target_pin}")

    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the base release")
    parser.add_argument("--revision", type=int, required=True, help="metal revision to set, 0 to 255")
    parser.add_argument("--bits", type=int, default=8)
    parser.add_argument("--pair", default=PAIR, help="instance path of each bit's tie pair")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        netlist = read_netlist(args.netlist)
    except (NetlistError, OSError) as error:
        fail(str(error))
    changed = set_revision(netlist, args.revision, args.bits, args.pair, args.netlist)
    netlist.write(args.out, changed=changed)
    say(f"{len(changed) // 2} bits moved, wrote {args.out}")


if __name__ == "__main__":
    main()
