#!/usr/bin/env python3
"""Density fill against timing: the fill boxes of a level's GDS, and the slack change that they cause."""

import argparse
import math
import os
import sys

FILLER = 22
BOUNDARY = (189, 4)
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
CORNERS = ("slow", "fast")
KEYS = ("setup_wns", "hold_wns", "capacitance_pf", "fill_boxes", "slew_violations", "capacitance_violations")
LIST_LENGTH = 10


def fail(message):
    sys.exit(f"fill timing: {message}")


def boxes(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    nm = layout.dbu * 1000

    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.shapes(boundary).is_empty():
        fail(f"{args.top} has no outline on {BOUNDARY[0]}/{BOUNDARY[1]}")
    die = top.bbox_per_layer(boundary)

    # Only the top cell's own shapes are read: fill is drawn there, and a hardened block holds its own.
    counts = {}
    with open(args.out, "w") as handle:
        corners = (die.left, die.bottom, die.right, die.top)
        handle.write("die " + " ".join(str(round(value * nm)) for value in corners) + "\n")
        for number, name in METALS.items():
            counts[name] = 0
            index = layout.find_layer(number, FILLER)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                polygon = shape.polygon
                if polygon is None or not polygon.is_box():
                    fail(f"a {name} fill shape of {args.top} is not a box: {shape}")
                box = polygon.bbox()
                handle.write(f"{name} {round(box.left * nm)} {round(box.bottom * nm)} "
                             f"{round(box.right * nm)} {round(box.top * nm)}\n")
                counts[name] += 1

    for name, count in counts.items():
        print(f"fill boxes: {name:10s} {count:8d}")
    empty = [name for name, count in counts.items() if count == 0]
    if empty:
        os.remove(args.out)
        fail(f"no fill on {', '.join(empty)} in {args.top} of {args.gds}")


def read_result(path):
    if not os.path.exists(path):
        fail(f"no result {path}")
    figures = {}
    endpoints = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "endpoint" and len(words) == 4:
                endpoints[words[1]] = (slack(words[2]), slack(words[3]))
            elif len(words) == 2 and words[0] in KEYS:
                figures[words[0]] = float(words[1])
    missing = [key for key in KEYS if key not in figures or not math.isfinite(figures[key])]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    if not endpoints:
        fail(f"{path} lists no endpoint")
    return figures, endpoints


def slack(text):
    # an unconstrained check reads as infinite or as a huge number, and is left out
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e6 else None


def changes(bare, filled, check):
    """Slack of each endpoint without and with fill, for setup (0) or hold (1), where both are timed."""
    rows = []
    for name, slacks in bare.items():
        before, after = slacks[check], filled[name][check]
        if before is not None and after is not None:
            rows.append((name, before, after, after - before))
    return rows


def compare(args):
    folder = args.folder
    modes = args.modes.split()
    listed = 0
    layers = {}
    with open(os.path.join(folder, "fill_boxes.txt")) as handle:
        for line in handle:
            name = line.split()[0]
            if name != "die":
                layers[name] = layers.get(name, 0) + 1
                listed += 1

    results = {}
    for mode in modes:
        for corner in CORNERS:
            for state in ("bare", "filled"):
                results[mode, corner, state] = read_result(os.path.join(folder, f"{mode}_{corner}_{state}.txt"))
            bare, filled = results[mode, corner, "bare"], results[mode, corner, "filled"]
            if set(bare[1]) != set(filled[1]):
                fail(f"{mode} {corner}: the endpoints with and without fill differ")
            if filled[0]["fill_boxes"] != listed:
                fail(f"{mode} {corner}: {filled[0]['fill_boxes']:.0f} fill boxes in the database, {listed} listed")
            if filled[0]["capacitance_pf"] <= bare[0]["capacitance_pf"]:
                fail(f"{mode} {corner}: the fill added no capacitance to the nets")

    summary = [f"fill timing of {args.level}: {listed} metal fill boxes as one grounded net "
               f"({', '.join(f'{name} {count}' for name, count in layers.items())})"]
    for corner in CORNERS:
        bare = results[modes[0], corner, "bare"][0]["capacitance_pf"]
        filled = results[modes[0], corner, "filled"][0]["capacitance_pf"]
        summary.append(f"net capacitance at {corner}: {bare:.2f} pF without fill, {filled:.2f} pF with it "
                       f"({(filled / bare - 1) * 100:+.1f}%)")
    for key in ("slew_violations", "capacitance_violations"):
        most = [max(results[mode, corner, state][0][key] for mode in modes for corner in CORNERS)
                for state in ("bare", "filled")]
        summary.append(f"{key.replace('_', ' ')} in the worst mode and corner: {most[0]:.0f} without fill, "
                       f"{most[1]:.0f} with it")
    summary.append("")
    summary.append("slack in ns; change is with fill less without; endpoint is the largest loss of any endpoint")
    header = (f"{'mode':8s} {'corner':6s}  {'setup':>7s} {'filled':>7s} {'change':>7s} {'endpoint':>8s}"
              f"  {'hold':>7s} {'filled':>7s} {'change':>7s} {'endpoint':>8s}")
    summary.append(header)

    details = []
    for mode in modes:
        for corner in CORNERS:
            bare_figures, bare_ends = results[mode, corner, "bare"]
            filled_figures, filled_ends = results[mode, corner, "filled"]
            row = f"{mode:8s} {corner:6s}"
            for check, key in ((0, "setup_wns"), (1, "hold_wns")):
                rows = changes(bare_ends, filled_ends, check)
                if not rows:
                    fail(f"{mode} {corner}: no endpoint has a {key[:-4]} check")
                loss = min(change for _, _, _, change in rows)
                before, after = bare_figures[key], filled_figures[key]
                row += f"  {before:7.3f} {after:7.3f} {after - before:+7.3f} {loss:+8.3f}"

                # the lists that bound the margin: setup at the slow corner, hold at the fast one
                if (check, corner) in ((0, "slow"), (1, "fast")):
                    name = "setup" if check == 0 else "hold"
                    details.append(f"{mode} {corner} {name}: the {LIST_LENGTH} endpoints that lose most")
                    details += endpoint_lines(sorted(rows, key=lambda row: row[3])[:LIST_LENGTH])
                    details.append(f"{mode} {corner} {name}: the {LIST_LENGTH} worst endpoints without fill")
                    details += endpoint_lines(sorted(rows, key=lambda row: row[1])[:LIST_LENGTH])
                    details.append("")
            summary.append(row)

    with open(args.summary, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    with open(args.endpoints, "w") as handle:
        handle.write("\n".join(details))
    print("\n".join(summary))


def endpoint_lines(rows):
    lines = [f"  {'bare':>7s} {'filled':>7s} {'change':>7s}  endpoint"]
    for name, before, after, change in rows:
        lines.append(f"  {before:7.3f} {after:7.3f} {change:+7.3f}  {name}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("boxes", help="list the metal fill of a GDS top cell, in nm")
    listing.add_argument("gds")
    listing.add_argument("top")
    listing.add_argument("out")
    table = commands.add_parser("compare", help="slack with and without fill, from the timing results")
    table.add_argument("folder")
    table.add_argument("--level", required=True)
    table.add_argument("--modes", required=True)
    table.add_argument("--summary", required=True)
    table.add_argument("--endpoints", required=True)
    args = parser.parse_args()
    if args.command == "boxes":
        boxes(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
