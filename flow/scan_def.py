#!/usr/bin/env python3
"""Writes the scan chain definition of a level from the chain traces of its stitched layouts."""

import argparse
import csv
import sys
from pathlib import Path

# Pins held through each test mode. The TAP is not scanned, so trst_n keeps it in reset, and
# test_mode hands every other reset straight to its port, which must stay high while a pattern is in.
HOLDS = {
    "tbims": {
        "shift": "test_mode=1 scan_en=1 rst_n=1 reg_rst_n=1 trst_n=0 tck=0",
        "capture": "test_mode=1 scan_en=0 rst_n=1 reg_rst_n=1 trst_n=0 tck=0",
    },
    "tbims_lane": {
        "shift": "test_mode=1 scan_en=1 rst_n=1",
        "capture": "test_mode=1 scan_en=0 rst_n=1",
    },
}
SHIFT_CLOCKS = {"tbims": "clk reg_clk", "tbims_lane": "clk"}
SHIFT_PERIOD_NS = 40


def read_trace(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            row["name"] = row["name"].replace("\\", "")
            row["branch"] = row["branch"].replace("\\", "")
            chains.setdefault(int(row["chain"]), []).append(row)
    return chains


def inversions(row):
    return int(row["inverted"]) if row["inverted"].isdigit() else 0


def expand(chain, blocks):
    """The chain's elements, each hardened block's segment spliced in under the instance's name, and
    whether the chain inverts."""
    elements = []
    inverted = 0
    for row in chain:
        inverted += inversions(row)
        if row["kind"] == "block_in":
            instance, pin = row["name"].split("/")
            segment = blocks[row["cell"]][int(pin[pin.index("[") + 1:-1])]
            for inner in segment:
                inverted += inversions(inner)
                if inner["kind"] in ("flop", "latch", "break"):
                    inner = dict(inner)
                    inner["name"] = f"{instance}/{inner['name']}"
                    inner["branch"] = f"{instance}/{inner['branch']}"
                    elements.append(inner)
        elif row["kind"] in ("flop", "latch", "break"):
            elements.append(row)
    return elements, inverted % 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("trace", help="chain trace of the level (flow/scan_trace.tcl)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=TRACE",
                        help="chain trace of a hardened block")
    parser.add_argument("--source", action="append", default=[], help="database named in the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lengths", help="one chain length a line, for the shift simulation")
    args = parser.parse_args()

    top = read_trace(args.trace)
    blocks = {}
    for entry in args.block:
        cell, path = entry.split("=", 1)
        blocks[cell] = read_trace(path)

    lines = [f"# scan chains of {args.design}, traced from the stitched layouts"]
    lines += [f"# source {source}" for source in args.source]
    lines += [
        f"design {args.design}",
        f"chains {len(top)}",
        f"shift_clocks {SHIFT_CLOCKS[args.design]}",
        f"shift_period_ns {SHIFT_PERIOD_NS}",
    ]
    lines += [f"hold {mode} {pins}" for mode, pins in HOLDS[args.design].items()]

    lengths = []
    for index in sorted(top):
        chain = top[index]
        elements, inverted = expand(chain, blocks)
        flops = sum(1 for element in elements if element["kind"] == "flop")
        latches = sum(1 for element in elements if element["kind"] == "latch")
        end = chain[-1]["name"] if chain[-1]["kind"] == "out" else "broken"
        lengths.append(flops)
        lines += [
            "",
            f"chain {index} in {chain[0]['name']} out {end} flops {flops} latches {latches} "
            f"inverted {inverted}",
            "# bit kind instance cell branch",
        ]
        bit = 0
        for element in elements:
            if element["kind"] == "flop":
                bit += 1
                position = str(bit)
            else:
                position = "-"
            lines.append(f"{position} {element['kind']} {element['name']} {element['cell']} {element['branch']}")
        lines.append(f"end {index}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    if args.lengths:
        Path(args.lengths).write_text("".join(f"{length}\n" for length in lengths))
    print(f"{args.out}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
