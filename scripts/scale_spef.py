#!/usr/bin/env python3
"""Write a corner's SPEF from the nominal extraction by scaling every capacitance"""

import argparse
import sys


def scale_spef(source, target, factor):
    """Copy source to target with each net's total, ground and coupling capacitance times factor."""
    section = ""
    nets = 0
    values = 0
    with open(source, errors="strict") as reading, open(target, "w") as writing:
        first = reading.readline()
        if not first.startswith("*SPEF"):
            raise ValueError(f"{source}: no *SPEF header")
        writing.write(first)
        for line in reading:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET":
                    if len(words) != 3:
                        raise ValueError(f"{source}: unread net line {line.strip()!r}")
                    writing.write(f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n")
                    nets += 1
                    continue
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    raise ValueError(f"{source}: unread capacitance line {line.strip()!r}")
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                writing.write(" ".join(words) + "\n")
                values += 1
                continue
            writing.write(line)
    if nets == 0 or values == 0:
        raise ValueError(f"{source}: {nets} nets and {values} capacitances")
    return nets, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="nominal SPEF")
    parser.add_argument("--scale", required=True, type=float, help="capacitance factor of the corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        nets, values = scale_spef(args.spef, args.out, args.scale)
    except (OSError, ValueError) as error:
        sys.exit(f"scale_spef: {error}")
    print(f"scale_spef: {args.out}: {nets} nets, {values} capacitances times {args.scale:g}")


if __name__ == "__main__":
    main()
