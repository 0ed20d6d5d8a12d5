#!/usr/bin/env python3
"""Copies an SDF with the wires into the named clock pins made later, for a timed run that must fail."""

import argparse
import re
import sys
from pathlib import Path

VALUE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")


def later(match, delta):
    fields = [f"{float(field) + delta:.3f}" if field else "" for field in match.groups()]
    return "(" + ":".join(fields) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("out")
    parser.add_argument("--pin", action="append", required=True,
                        help="instance and pin, dot-separated, without escapes; may be repeated")
    parser.add_argument("--delay", type=float, default=1.0, help="ns added to each wire into the pins")
    args = parser.parse_args()

    wanted = set(args.pin)
    found = set()
    lines = Path(args.sdf).read_text().split("\n")
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] != ["(INTERCONNECT"] or len(words) < 3:
            continue
        load = words[2].replace("\\", "")
        if load in wanted:
            lines[number] = VALUE.sub(lambda match: later(match, args.delay), line)
            found.add(load)

    missing = wanted - found
    if missing:
        sys.exit(f"{args.sdf}: no wire ends at {', '.join(sorted(missing))}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"{args.out}: wires into {len(found)} pins {args.delay:+.3f} ns later")


if __name__ == "__main__":
    main()
