#!/usr/bin/env python3
"""Density fill of a level's GDS, drawn as plain boxes on the kit's filler layers in the top cell."""

import argparse
import json
import multiprocessing
import os
import sys

import klayout.db as db

RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
NWELL = (31, 0)
PWELL_BLOCK = (46, 21)
TRANS = (26, 0)
BOUNDARY = (189, 4)
FILLER = 22
PIN = 2

# metal layers: name, drawing layer, preferred direction
METALS = [("Metal1", 8, "h"), ("Metal2", 10, "v"), ("Metal3", 30, "h"), ("Metal4", 50, "v"), ("Metal5", 67, "h")]
TOP_METALS = [("TopMetal1", 126, "TM1Fil"), ("TopMetal2", 134, "TM2Fil")]

TILE = 240.0
MARGIN = 30.0
SHIFT = 0.6
SHIFTS = 4

# wire width of Metal1 to Metal5 in the clock nets' routes, for their keep-out
WIRE_WIDTH = 0.2

# drawing grid of the kit, on which every fill edge must lie
GRID = 0.005

# the kit's narrowest metal fill (MFil.a1 in its Magic rules), the square that its own generator draws
LEAST_METAL_FILL = 1.0


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--keep-out", type=float, required=True,
                        help="distance of metal fill from every wire of its layer, in um")
    parser.add_argument("--inset", type=float, default=1.0,
                        help="distance of fill from the die edge and from a hardened block, in um")
    parser.add_argument("--block", action="append", default=[],
                        help="cell name prefix of a hardened block: no fill on any layer over it")
    parser.add_argument("--macro", action="append", default=[],
                        help="cell name prefix of a memory: no device or Metal1 to Metal4 fill over it")
    parser.add_argument("--reserve", default="",
                        help="TopMetal2 bands left free: pitch,first centre,width in um, across the whole width")
    parser.add_argument("--clock-def", default="",
                        help="DEF of the level, whose clock nets keep metal fill further away")
    parser.add_argument("--clock-keep-out", type=float, default=0.0,
                        help="distance of metal fill from a clock wire on its own layer and the layers beside it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", default="")
    return parser.parse_args()


def kit_rules():
    with open(os.path.join(os.environ["PDK_ROOT"], RULES)) as handle:
        return json.load(handle)["drc_rules"]


class Plan:
    """What each fill layer needs: keep-outs, pattern and the cells that it stays off."""

    def __init__(self, args, rules):
        self.args = args
        self.rules = rules
        self.layers = []

        # Activ: the kit's fill square and spacing, off every cell and clear of devices and well edges
        size = rules["AFil_size_x"]
        pitch = size + rules["AFil_space"]
        self.layers.append(dict(
            name="Activ", fill=(ACTIV[0], FILLER), boxes=[(size, size, pitch, pitch)],
            keep=[(ACTIV, rules["AFil_c1"]), (GATPOLY, rules["AFil_c"]), (CONT, rules["AFil_c"]),
                  (TRANS, rules["AFil_e"])],
            edges=[(NWELL, rules["AFil_d"]), (PWELL_BLOCK, rules["AFil_i"])],
            cells=True, blocks=args.block + args.macro, inset=args.inset))

        # Metal1 to Metal5: the kit's fill rectangle along the preferred direction, then smaller squares
        # and strips in what is left, all at the kit's least spacing between fill shapes and the stated
        # distance from every wire of the layer
        long_side = rules["MFil_size_x"]
        short_side = rules["MFil_size_y"]
        space = rules["MFil_b"]
        small = short_side
        least = LEAST_METAL_FILL
        for index, (name, layer, direction) in enumerate(METALS):
            if direction == "h":
                big = (long_side, short_side, long_side + space, short_side + space)
            else:
                big = (short_side, long_side, short_side + space, long_side + space)
            strip = (least, 3 * least, least + space, 3 * least + space) if direction == "v" else \
                (3 * least, least, 3 * least + space, least + space)
            blocks = args.block + (args.macro if layer != 67 else [])
            self.layers.append(dict(
                name=name, fill=(layer, FILLER),
                boxes=[big, (small, small, small + space, small + space), strip,
                       (least, least, least + space, least + space)],
                keep=[((layer, 0), args.keep_out), ((layer, PIN), args.keep_out), (TRANS, rules["MFil_d"])],
                edges=[], cells=False, blocks=blocks, inset=max(args.inset, args.keep_out),
                clock=[neighbour for neighbour in (index - 1, index, index + 1) if 0 <= neighbour < len(METALS)]))

        # TopMetal1 and TopMetal2: squares of the widest fill allowed, the kit's spacing to wires and fill
        for name, layer, key in TOP_METALS:
            side = rules[key + "_a1"]
            space = rules[key + "_b"]
            reach = rules[key + "_c"] + 0.05
            self.layers.append(dict(
                name=name, fill=(layer, FILLER), boxes=[(side, side, side + space, side + space)],
                keep=[((layer, 0), reach), ((layer, PIN), reach), (TRANS, rules[key + "_d"])],
                edges=[], cells=False, blocks=args.block, inset=max(args.inset, space / 2 + 0.05),
                reserve=(args.reserve if layer == 134 else "")))


LAYOUT = None
CONTEXT = {}


def clock_wires(path, dbu):
    """Routed wires of the clock nets of a DEF, as boxes of the default width, by metal layer."""
    names = [name for name, _, _ in METALS]
    wires = [db.Region() for _ in METALS]
    with open(path) as handle:
        text = handle.read()
    units = int(text.split("UNITS DISTANCE MICRONS", 1)[1].split()[0])
    scale = 1.0 / (units * dbu)
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    half = int(round(WIRE_WIDTH / 2 / dbu))
    count = 0
    for net in section.split("\n    - ")[1:]:
        if "+ USE CLOCK" not in net:
            continue
        count += 1
        for segment in net.replace("+ ROUTED", "NEW").split("NEW ")[1:]:
            fields = segment.split()
            if not fields or fields[0] not in names:
                continue
            points = []
            x = y = None
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            for position, token in enumerate(tokens):
                if token == "(":
                    x = tokens[position + 1]
                    y = tokens[position + 2]
                    previous = points[-1] if points else None
                    x = previous[0] if x == "*" else int(round(int(x) * scale))
                    y = previous[1] if y == "*" else int(round(int(y) * scale))
                    points.append((x, y))
                if token == "RECT":
                    break
            layer = names.index(fields[0])
            for start, end in zip(points, points[1:]):
                box = db.Box(min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
                wires[layer].insert(box.enlarged(half, half))
    if count == 0:
        sys.exit(f"fill: no clock net in {path}")
    for region in wires:
        region.merge()
    return wires


def load(args):
    global LAYOUT
    LAYOUT = db.Layout()
    LAYOUT.read(args.gds)
    top = LAYOUT.cell(args.top)
    if top is None:
        sys.exit(f"fill: no cell {args.top} in {args.gds}")
    boundary = LAYOUT.find_layer(*BOUNDARY)
    if boundary is None or top.shapes(boundary).is_empty():
        sys.exit(f"fill: {args.top} has no boundary shape on {BOUNDARY[0]}/{BOUNDARY[1]}")
    CONTEXT["top"] = top.cell_index()
    CONTEXT["die"] = top.bbox_per_layer(boundary)

    # instances of hardened blocks and memories, by the prefixes given
    boxes = {}
    for inst in top.each_inst():
        name = LAYOUT.cell(inst.cell_index).name
        for prefix in args.block + args.macro:
            if name.startswith(prefix):
                boxes.setdefault(prefix, db.Region()).insert(inst.bbox())
    for prefix in args.block + args.macro:
        if prefix not in boxes:
            sys.exit(f"fill: no instance of a cell named {prefix}* in {args.top}")
    CONTEXT["boxes"] = boxes
    CONTEXT["clock"] = clock_wires(args.clock_def, LAYOUT.dbu) if args.clock_def else None
    CONTEXT["clock_keep_out"] = args.clock_keep_out
    CONTEXT["skip"] = [inst.cell_index for inst in top.each_inst()
                       if any(LAYOUT.cell(inst.cell_index).name.startswith(p) for p in args.block + args.macro)]


def micron(value):
    return int(round(value / LAYOUT.dbu))


def on_grid(value):
    """A distance in database units on the kit's drawing grid."""
    step = micron(GRID)
    return int(round(value / GRID)) * step


def shapes(layer, window, every_cell=True):
    index = LAYOUT.find_layer(*layer)
    if index is None:
        return db.Region()
    top = LAYOUT.cell(CONTEXT["top"])
    walker = db.RecursiveShapeIterator(LAYOUT, top, index, window, False)
    if not every_cell:
        walker.unselect_cells(CONTEXT["skip"])
    region = db.Region(walker)
    region.merge()
    return region


def cell_boxes(window):
    top = LAYOUT.cell(CONTEXT["top"])
    region = db.Region()
    for inst in top.each_overlapping_inst(window):
        region.insert(inst.bbox())
    region.merge()
    return region


def grid(window, width, height, pitch_x, pitch_y, origin):
    """Boxes of one pattern whose lower left corners lie in the window, on a grid fixed to the origin."""
    w, h, px, py = micron(width), micron(height), micron(pitch_x), micron(pitch_y)
    first_x = origin.x + -(-(window.left - origin.x) // px) * px
    first_y = origin.y + -(-(window.bottom - origin.y) // py) * py
    columns = max(0, -(-(window.right - first_x) // px))
    rows = max(0, -(-(window.top - first_y) // py))
    if columns == 0 or rows == 0:
        return db.Region()
    scratch = db.Layout()
    scratch.dbu = LAYOUT.dbu
    layer = scratch.layer(1, 0)
    pattern = scratch.create_cell("pattern")
    pattern.shapes(layer).insert(db.Box(0, 0, w, h))
    array = scratch.create_cell("array")
    array.insert(db.CellInstArray(pattern.cell_index(), db.Trans(db.Vector(first_x, first_y)),
                                  db.Vector(px, 0), db.Vector(0, py), columns, rows))
    # copied into a flat region, since one made from the iterator still reads the scratch layout
    boxes = db.Region()
    boxes.insert(db.Region(array.begin_shapes_rec(layer)))
    return boxes


def fill_tile(job):
    """Fill of one tile: decided over the tile and a margin, so that boxes near its edges see their
    neighbours, and kept where the lower left corner lies in the tile."""
    spec, window_tuple = job
    window = db.Box(*window_tuple)
    die = CONTEXT["die"]
    margin = micron(MARGIN)
    context = window.enlarged(margin, margin)
    reach = max(micron(distance) for _, distance in spec["keep"] + spec["edges"])
    around = context.enlarged(reach, reach)

    allowed = db.Region(die.enlarged(-micron(spec["inset"]), -micron(spec["inset"]))) & db.Region(context)
    for prefix in spec["blocks"]:
        allowed -= CONTEXT["boxes"][prefix].sized(micron(spec["inset"]))
    if allowed.is_empty():
        return []
    for layer, distance in spec["keep"]:
        allowed -= shapes(layer, around, every_cell=False).sized(micron(distance))
    for layer, distance in spec["edges"]:
        wells = shapes(layer, around, every_cell=False)
        allowed -= wells.sized(micron(distance)) - wells.sized(-micron(distance))
    if spec["cells"]:
        allowed -= cell_boxes(around).sized(micron(spec["inset"]))
    if CONTEXT["clock"] is not None:
        reach = micron(CONTEXT["clock_keep_out"])
        for index in spec.get("clock", []):
            allowed -= (CONTEXT["clock"][index] & db.Region(around)).sized(reach)
    if spec.get("reserve"):
        pitch, centre, width = (float(value) for value in spec["reserve"].split(","))
        half = micron(width / 2 + spec["keep"][0][1])
        y = die.bottom + micron(centre)
        while y - half < context.top:
            if y + half > context.bottom:
                allowed -= db.Region(db.Box(die.left, y - half, die.right, y + half))
            y += micron(pitch)
    if allowed.is_empty():
        return []

    # each pattern is tried on shifted grids as well, which packs the gaps between wires
    placed = db.Region()
    for width, height, pitch_x, pitch_y in spec["boxes"]:
        space = micron(min(pitch_x - width, pitch_y - height))
        origin = die.p1
        steps_x = min(SHIFTS, max(1, int(round(pitch_x / SHIFT))))
        steps_y = min(SHIFTS, max(1, int(round(pitch_y / SHIFT))))
        if spec.get("reserve"):
            # rows of fill midway between the reserved bands
            pitch_y = pitch
            origin = db.Point(die.left, die.bottom + micron(centre + pitch / 2 - height / 2))
            steps_y = 1
        free = allowed - placed.sized(space)
        for shift_y in range(steps_y):
            for shift_x in range(steps_x):
                start = db.Point(origin.x + on_grid(shift_x * pitch_x / steps_x),
                                 origin.y + on_grid(shift_y * pitch_y / steps_y))
                new = grid(context, width, height, pitch_x, pitch_y, start).inside(free)
                if new.is_empty():
                    continue
                placed += new
                free -= new.sized(space)
    kept = []
    for box in placed.each():
        corner = box.bbox().p1
        if window.left <= corner.x < window.right and window.bottom <= corner.y < window.top:
            kept.append((box.bbox().left, box.bbox().bottom, box.bbox().right, box.bbox().top))
    return kept


def main():
    args = arguments()
    rules = kit_rules()
    plan = Plan(args, rules)
    load(args)
    top = LAYOUT.cell(CONTEXT["top"])
    die = CONTEXT["die"]
    step = micron(TILE)

    windows = []
    for y in range(die.bottom, die.top, step):
        for x in range(die.left, die.right, step):
            windows.append((x, y, min(x + step, die.right), min(y + step, die.top)))

    lines = []
    context = multiprocessing.get_context("fork")
    with context.Pool(args.threads) as pool:
        for spec in plan.layers:
            index = LAYOUT.layer(*spec["fill"])
            fill = db.Region()
            for boxes in pool.map(fill_tile, [(spec, window) for window in windows]):
                for box in boxes:
                    fill.insert(db.Box(*box))

            # tiles decide their edges apart: a box closer than the pattern's spacing to another is dropped
            space = micron(min(pitch_x - width for width, _, pitch_x, _ in spec["boxes"]))
            close = fill.space_check(space, False, db.Metrics.Projection)
            dropped = db.Region()
            for pair in close.each():
                dropped.insert(pair.second.bbox())
            if not dropped.is_empty():
                fill = fill - fill.interacting(dropped)
            count = 0
            area = 0
            for polygon in fill.each():
                top.shapes(index).insert(polygon)
                area += polygon.area()
                count += 1
            share = area * LAYOUT.dbu ** 2 / (die.area() * LAYOUT.dbu ** 2) * 100
            lines.append(f"{spec['name']:10s} {count:8d} shapes {share:6.2f}% of the die")
            print(f"fill: {lines[-1]}", flush=True)

    LAYOUT.write(args.out)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
