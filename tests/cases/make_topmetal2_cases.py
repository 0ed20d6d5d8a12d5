#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from check_topmetal2 import topmetal2_layer  # noqa: E402

# name: first width, second width, gap, run (um), and whether the check must pass
CASES = {
    "wide_pair_gap4_run60": (6.0, 6.0, 4.0, 60.0, False),
    "wide_pair_gap5_run60": (6.0, 6.0, 5.0, 60.0, True),
    "wide_narrow_gap4_run60": (6.0, 2.0, 4.0, 60.0, False),
    "wide_pair_gap4_run40": (6.0, 6.0, 4.0, 40.0, True),
    "narrow_pair_gap3_run200": (4.0, 4.0, 3.0, 200.0, True),
    "width5_pair_gap4_run60": (5.0, 5.0, 4.0, 60.0, True),
    "wide_pair_gap4_run50": (6.0, 6.0, 4.0, 50.0, True),
}


def main():
    parser = argparse.ArgumentParser(description="Writes the TopMetal2 spacing cases, one top cell each.")
    parser.add_argument("out")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(*topmetal2_layer()[0])

    # the second line sits in a child cell, as the lanes do at the top
    for name, (first, second, gap, run, _) in CASES.items():
        top = layout.create_cell(name)
        child = layout.create_cell(name + "_lane")
        top.shapes(layer).insert(db.DBox(0, 0, run, first))
        child.shapes(layer).insert(db.DBox(0, 0, run, second))
        top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(0, first + gap)))

    # a 2 um neighbor whose near edge is cut in two by a short stub toward the wide line
    top = layout.create_cell("wide_stub_gap4_run60")
    top.shapes(layer).insert(db.DBox(0, 0, 60, 6))
    top.shapes(layer).insert(db.DBox(0, 10, 60, 12))
    top.shapes(layer).insert(db.DBox(29.5, 9, 30.5, 10))

    layout.create_cell("empty")

    # expected outcome of each cell, beside the GDS
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    outcomes = {name: "pass" if case[4] else "fail" for name, case in CASES.items()}
    outcomes.update({"wide_stub_gap4_run60": "fail", "empty": "error"})
    with open(os.path.splitext(args.out)[0] + ".expected", "w") as handle:
        for name, outcome in outcomes.items():
            handle.write(f"{name} {outcome}\n")


if __name__ == "__main__":
    main()
