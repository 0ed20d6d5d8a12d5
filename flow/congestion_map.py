#!/usr/bin/env python3
"""Draws the top's global route as a map of the share of routing tracks in use, over its floorplan."""

import argparse
import collections
import json
import re
import struct
import zlib

PIXELS_PER_UM = 0.3
DBU_PER_UM = 1000
GCELL_UM = 7.2
PITCH_UM = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")
# the SRAMs block Metal1 to Metal4, the lanes every signal layer
SRAM_LAYERS = ("Metal2", "Metal3", "Metal4")

BACKGROUND = (255, 255, 255)
OUTLINE = (40, 40, 40)
OVERFLOW = (120, 0, 120)


def usage_colour(share):
    # white through yellow to red at full use
    share = max(0.0, min(1.0, share))
    if share < 0.5:
        return (255, 255, int(255 * (1 - 2 * share)))
    return (255, int(255 * (2 - 2 * share)), 0)


class Image:
    def __init__(self, width_um, height_um):
        self.width = int(width_um * PIXELS_PER_UM) + 1
        self.height = int(height_um * PIXELS_PER_UM) + 1
        self.rows = [bytearray(BACKGROUND * self.width) for _ in range(self.height)]

    def box(self, x0, y0, x1, y1, colour, fill=True):
        left, right = int(x0 * PIXELS_PER_UM), int(x1 * PIXELS_PER_UM)
        bottom, top = int(y0 * PIXELS_PER_UM), int(y1 * PIXELS_PER_UM)
        for y in range(max(bottom, 0), min(top + 1, self.height)):
            row = self.rows[self.height - 1 - y]
            edge = y in (bottom, top)
            for x in range(max(left, 0), min(right + 1, self.width)):
                if fill or edge or x in (left, right):
                    row[3 * x:3 * x + 3] = bytes(colour)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def read_adjustments(path):
    adjustments = {}
    with open(path) as handle:
        for first, last, value in re.findall(r"set_global_routing_layer_adjustment (Metal\d)(?:-(\S+))? ([\d.]+)",
                                             handle.read()):
            low = int(first[-1])
            high = int(last[-1]) if last.startswith("Metal") else 5
            for index in range(low, high + 1):
                adjustments[f"Metal{index}"] = float(value)
    return adjustments


def read_guides(path):
    """Counts, for each gcell and direction, the nets whose guides run through it."""
    demand = {"h": collections.Counter(), "v": collections.Counter()}
    with open(path) as handle:
        cells = {"h": set(), "v": set()}
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                x0, y0, x1, y1 = (int(value) / DBU_PER_UM for value in fields[:4])
                layer = fields[4]
                columns = range(int(x0 / GCELL_UM + 0.01), int(x1 / GCELL_UM - 0.01) + 1)
                rows = range(int(y0 / GCELL_UM + 0.01), int(y1 / GCELL_UM - 0.01) + 1)
                if layer in HORIZONTAL and len(columns) > 1:
                    cells["h"].update((column, row) for column in columns for row in rows)
                elif layer in VERTICAL and len(rows) > 1:
                    cells["v"].update((column, row) for column in columns for row in rows)
            elif fields == [")"]:
                for direction in ("h", "v"):
                    demand[direction].update(cells[direction])
                cells = {"h": set(), "v": set()}
    return demand


def capacity(direction, x, y, blocks, adjustments):
    layers = HORIZONTAL if direction == "h" else VERTICAL
    total = 0.0
    for layer in layers:
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocks["lanes"]):
            continue
        if layer in SRAM_LAYERS and any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocks["srams"]):
            continue
        total += GCELL_UM / PITCH_UM[layer] * (1 - adjustments.get(layer, 0.0))
    return total


def read_overflow(path):
    boxes = []
    with open(path) as handle:
        text = handle.read()
    for block in text.split("violation type:")[1:]:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if box:
            boxes.append(tuple(float(value) for value in box.groups()))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guides", help="route.guide of the global route")
    parser.add_argument("congestion", help="congestion report of the global route")
    parser.add_argument("floorplan", help="floorplan.json of the top")
    parser.add_argument("adjustments", help="Tcl script that sets the global route's layer adjustments")
    parser.add_argument("image")
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        plan = json.load(handle)
    blocks = plan["blocks"]
    adjustments = read_adjustments(args.adjustments)
    demand = read_guides(args.guides)

    die = plan["die"]
    image = Image(die[2], die[3])
    busiest = 0.0
    for column, row in set(demand["h"]) | set(demand["v"]):
        x, y = (column + 0.5) * GCELL_UM, (row + 0.5) * GCELL_UM
        share = 0.0
        for direction in ("h", "v"):
            tracks = capacity(direction, x, y, blocks, adjustments)
            if demand[direction][(column, row)] and tracks:
                share = max(share, demand[direction][(column, row)] / tracks)
        busiest = max(busiest, share)
        image.box(column * GCELL_UM, row * GCELL_UM, (column + 1) * GCELL_UM, (row + 1) * GCELL_UM,
                  usage_colour(share))

    for x0, y0, x1, y1 in blocks["lanes"] + blocks["srams"]:
        image.box(x0, y0, x1, y1, OUTLINE, fill=False)
    image.box(*die, OUTLINE, fill=False)
    overflow = read_overflow(args.congestion)
    for box in overflow:
        image.box(*box, OVERFLOW)
    image.write(args.image)
    print(f"busiest gcell {busiest:.0%} of its adjusted tracks, {len(overflow)} edges over, drawn to {args.image}")


if __name__ == "__main__":
    main()
