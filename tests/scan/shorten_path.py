#!/usr/bin/env python3
"""Copies an SDF with the logic in front of one pin set to zero delay, for a timed run that must fail."""

import argparse
import re
import sys
from pathlib import Path

CLOCK_PINS = {"CLK", "GATE", "GATE_N", "clk", "A_CLK", "B_CLK"}
VALUE = re.compile(r"\(-?[0-9.]*:-?[0-9.]*:-?[0-9.]*\)")


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True, help="instance and pin, dot-separated, without escapes")
    parser.add_argument("--depth", type=int, default=8, help="cells traced back from the pin")
    args = parser.parse_args()

    lines = Path(args.sdf).read_text().split("\n")

    # wires by load pin, and each cell's arcs by output pin
    wires = {}
    arcs = {}
    clocked = set()
    instance = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["(INSTANCE"]:
            instance = plain(words[1].rstrip(")")) if len(words) > 1 else ""
        elif words[:1] == ["(INTERCONNECT"]:
            wires.setdefault(plain(words[2]), []).append((number, plain(words[1])))
        elif "(IOPATH" in words:
            at = words.index("(IOPATH")
            source = words[at + 2].rstrip(")") if words[at + 1].startswith("(") else words[at + 1]
            if source in CLOCK_PINS:
                clocked.add(instance)
            output = words[at + 3] if words[at + 1].startswith("(") else words[at + 2]
            arcs.setdefault(f"{instance}.{output}", []).append((number, f"{instance}.{source}"))

    if args.pin not in wires:
        raise SystemExit(f"{args.sdf}: no wire ends at {args.pin}")

    # trace back through combinational cells, stopping at registers and latches
    zeroed = set()
    cells = []
    loads = [args.pin]
    for _ in range(args.depth):
        drivers = []
        for load in loads:
            for number, driver in wires.get(load, []):
                zeroed.add(number)
                owner = driver.rsplit(".", 1)[0]
                if owner in clocked or driver not in arcs:
                    continue
                cells.append(owner)
                for number, source in arcs[driver]:
                    zeroed.add(number)
                    drivers.append(source)
        loads = drivers
    if not cells:
        raise SystemExit(f"{args.pin} is driven by a register directly: nothing to shorten")

    for number in zeroed:
        lines[number] = VALUE.sub("(0.000::0.000)", lines[number])
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"{args.out}: {len(zeroed)} delays into {args.pin} set to zero, through {len(set(cells))} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
