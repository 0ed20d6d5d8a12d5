#!/usr/bin/env python3
"""Utilization of the lane and of the top's regions, and the widths of the top's channels, on final DEFs."""

import argparse
import json
import os
import sys

from check_floorplan import FILL, LANE_SRAM, PLATFORM_DIR, SRAM_DIR, TOP_SRAM, lef_sizes, read_def

ROW_HEIGHT = 3.78
# the lane's core is sized for 52% at synthesis; scan, the tree and repair add to it
LANE_START = (0.515, 0.525)
LANE_FINAL_MAX = 0.70
# a region of the top fuller than this starved the router of tracks in trial runs
REGION_MAX = 0.75
# channel widths of the plan, in um: south and north at least, between lanes at most
SOUTH_MIN = 45.0
NORTH_MIN = 90.0
BETWEEN_LANES_MAX = 30.0


def occupancy(components, sizes):
    """Cells and macros as boxes in um, fill cells left out."""
    boxes = []
    for name, master, x, y, orient in components:
        if x is None or FILL.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, master, x, y, x + width, y + height))
    return boxes


def used(boxes, region):
    """Area of the boxes inside a region."""
    left, bottom, right, top = region
    area = 0.0
    for _, _, x1, y1, x2, y2 in boxes:
        width = min(x2, right) - max(x1, left)
        height = min(y2, top) - max(y1, bottom)
        if width > 0 and height > 0:
            area += width * height
    return area


def core_of(rows):
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT)


def lane(def_path, plan_path, sizes):
    misses = []
    with open(plan_path) as handle:
        plan = json.load(handle)
    core = plan["core"]
    start = (plan["cell_area_um2"] + plan["macro_area_um2"]) / ((core[2] - core[0]) * (core[3] - core[1]))
    _, rows, components, _, _ = read_def(def_path)
    final_core = core_of(rows)
    boxes = occupancy(components, sizes)
    final = used(boxes, final_core) / ((final_core[2] - final_core[0]) * (final_core[3] - final_core[1]))
    print(f"lane: utilization {start:.3f} at synthesis, {final:.3f} routed")
    if not LANE_START[0] <= start <= LANE_START[1]:
        misses.append(f"lane starts at {start:.3f}, not 0.52")
    if final > LANE_FINAL_MAX:
        misses.append(f"lane routed at {final:.3f}, over {LANE_FINAL_MAX}")
    return misses


def top(def_path, sizes):
    misses = []
    _, rows, components, _, _ = read_def(def_path)
    core = core_of(rows)
    boxes = occupancy(components, sizes)
    lanes = sorted((box for box in boxes if box[1] == "tbims_lane"), key=lambda box: box[2])
    banks = [box for box in boxes if box[1] == TOP_SRAM]
    if len(lanes) != 4 or len(banks) != 4:
        return [f"{len(lanes)} lanes and {len(banks)} working-set SRAMs, not 4 and 4"]

    band = (min(box[3] for box in lanes), max(box[5] for box in lanes))
    regions = {
        "west column": (core[0], core[1], lanes[0][2], core[3]),
        "south channel": (lanes[0][2], core[1], lanes[3][4], band[0]),
        "north channel": (lanes[0][2], band[1], lanes[3][4], core[3]),
        "lanes 0 and 1": (lanes[0][4], band[0], lanes[1][2], band[1]),
        "centre region": (lanes[1][4], band[0], lanes[2][2], band[1]),
        "lanes 2 and 3": (lanes[2][4], band[0], lanes[3][2], band[1]),
        "east column": (lanes[3][4], core[1], core[2], core[3]),
    }
    widths = {
        "south channel": band[0] - core[1],
        "north channel": core[3] - band[1],
        "lanes 0 and 1": lanes[1][2] - lanes[0][4],
        "lanes 2 and 3": lanes[3][2] - lanes[2][4],
        "west column": lanes[0][2] - core[0],
        "east column": core[2] - lanes[3][4],
        "centre region": lanes[2][2] - lanes[1][4],
    }
    for name, region in regions.items():
        area = (region[2] - region[0]) * (region[3] - region[1])
        fill = used(boxes, region) / area if area > 0 else 0.0
        print(f"top: {name:14s} {widths[name]:7.1f} um wide, utilization {fill:.3f}")
        if fill > REGION_MAX:
            misses.append(f"{name} at {fill:.3f}, over {REGION_MAX}")
    for name in ("lanes 0 and 1", "lanes 2 and 3"):
        if widths[name] > BETWEEN_LANES_MAX + 0.5:
            misses.append(f"channel between {name} is {widths[name]:.1f} um, over {BETWEEN_LANES_MAX}")
    if widths["south channel"] < SOUTH_MIN:
        misses.append(f"south channel is {widths['south channel']:.1f} um, under {SOUTH_MIN}")
    if widths["north channel"] < NORTH_MIN:
        misses.append(f"north channel is {widths['north channel']:.1f} um, under {NORTH_MIN}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("lane", "top"))
    parser.add_argument("def_path")
    parser.add_argument("--plan", help="the lane's floorplan.json, for its starting utilization")
    parser.add_argument("--lane-lef", default=os.environ.get("LANE_LEF", "build/tbims_lane/views/tbims_lane.lef"))
    args = parser.parse_args()
    lefs = [os.path.join(PLATFORM_DIR, "lef", "sg13g2_stdcell.lef"),
            os.path.join(SRAM_DIR, "lef", LANE_SRAM + ".lef"),
            os.path.join(SRAM_DIR, "lef", TOP_SRAM + ".lef"), args.lane_lef]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing:
        misses = [f"no LEF at {path}" for path in missing]
    elif not os.path.isfile(args.def_path):
        misses = [f"no DEF at {args.def_path}"]
    elif args.level == "lane":
        misses = lane(args.def_path, args.plan, lef_sizes(lefs)) if args.plan else ["lane: --plan is needed"]
    else:
        misses = top(args.def_path, lef_sizes(lefs))
    for miss in misses:
        print(f"  miss: {miss}")
    print(f"regions {args.level}: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
