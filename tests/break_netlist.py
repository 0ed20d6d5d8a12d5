#!/usr/bin/env python3
"""Copy a gate-level netlist with the A1 and B1 inputs of one AND-OR-invert gate swapped.

The copy computes a different function, so an equivalence check against the RTL must fail on it.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--cell", default="sg13g2_a21oi_1")
    parser.add_argument("--instance", help="instance to break; the first of --cell by default")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instance = re.escape(args.instance) if args.instance else r"\S+"
    gate = re.compile(rf"^\s*{re.escape(args.cell)}\s+({instance})\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(A1|B1)\(([^()]*)\)")

    for match in gate.finditer(text):
        nets = dict(pin.findall(match.group(2)))
        if len(nets) == 2 and nets["A1"].strip() != nets["B1"].strip():
            break
    else:
        sys.exit(f"break_netlist: no {args.cell} with distinct A1 and B1 in {args.netlist}")

    swapped = pin.sub(lambda m: f".{m.group(1)}({nets['B1' if m.group(1) == 'A1' else 'A1']})", match.group(2))
    start, end = match.span(2)
    open(args.broken, "w").write(text[:start] + swapped + text[end:])
    print(f"break_netlist: {match.group(1)} ({args.cell}) A1 {nets['A1'].strip()} <-> B1 {nets['B1'].strip()}")


if __name__ == "__main__":
    main()
