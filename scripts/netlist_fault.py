#!/usr/bin/env python3
"""Copy of a netlist with one cell swapped for another of the same pins, a real difference for the equivalence check"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="sg13g2_nor2_1", help="cell to swap")
    parser.add_argument("--to", default="sg13g2_nand2_1", help="cell with the same pins that replaces it")
    parser.add_argument("--skip", default="spare_g", help="instance names left alone")
    parser.add_argument("--index", type=int, default=0, help="which matching instance, in netlist order")
    parser.add_argument("--instance", help="the instance to swap, by name, spare or not")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    pattern = re.compile(rf"^(\s*){re.escape(args.cell)}(\s+)(\S+)(\s*\()", re.M)
    matches = [match for match in pattern.finditer(text) if not match.group(3).lstrip("\\").startswith(args.skip)]
    if args.instance:
        matches = [match for match in pattern.finditer(text) if match.group(3).lstrip("\\") == args.instance]
        if len(matches) != 1:
            sys.exit(f"netlist fault: no {args.cell} named {args.instance} in {args.netlist}")
    elif len(matches) <= args.index:
        sys.exit(f"netlist fault: fewer than {args.index + 1} instances of {args.cell} in {args.netlist}")

    # Swap the chosen instance's cell and keep every connection
    match = matches[args.index]
    start, end = match.span()
    text = text[:start] + f"{match.group(1)}{args.to}{match.group(2)}{match.group(3)}{match.group(4)}" + text[end:]
    Path(args.out).write_text(text)
    print(f"netlist fault: {match.group(3)} is now {args.to} instead of {args.cell}, in {args.out}")


if __name__ == "__main__":
    main()
