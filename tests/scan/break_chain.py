#!/usr/bin/env python3
"""Copies a netlist with the scan input of one chain's flop tied low, for a shift run that must fail."""

import argparse
import re
import sys
from pathlib import Path


def flop_of(definition, chain, bit):
    current = None
    with open(definition) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["chain"]:
                current = int(words[1])
            elif current == chain and len(words) == 5 and words[0] == str(bit) and words[1] == "flop":
                return words[2]
    raise SystemExit(f"{definition}: chain {chain} has no bit {bit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--definition", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    args = parser.parse_args()

    name = flop_of(args.definition, args.chain, args.bit)
    if "/" in name:
        raise SystemExit(f"{name} lies in a hardened block: pick a bit of the top's share")
    text = Path(args.netlist).read_text()
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    start = text.find(f" {escaped} (")
    if start < 0:
        raise SystemExit(f"{args.netlist} has no instance {name}")
    end = text.index(";", start)
    cell = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end], count=1)
    if cell == text[start:end]:
        raise SystemExit(f"{name} has no SCD pin")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:start] + cell + text[end:])
    print(f"{args.out}: SCD of {name} (chain {args.chain}, bit {args.bit}) tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
