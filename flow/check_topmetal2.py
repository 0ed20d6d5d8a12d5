#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

LAYER_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                         "sg13g2.map")

# TM2.bR
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


# drawn lines and the density fill, which are one mask
def topmetal2_layer(path=LAYER_MAP):
    layers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "TopMetal2":
                for purpose in ("NET", "FILL"):
                    if purpose in fields[1].split(","):
                        layers[purpose] = (int(fields[2]), int(fields[3]))
    if len(layers) != 2:
        raise RuntimeError(f"no TopMetal2 drawing and fill layers in {path}")
    return [layers["NET"], layers["FILL"]]


def load(gds, cell_name, layers):
    if not os.path.isfile(gds):
        raise RuntimeError(f"{gds} not found")
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for layer in layers:
        options.layer_map.map(db.LayerInfo(*layer), 0, db.LayerInfo(*layers[0]))
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds, options)
    top = layout.cell(cell_name)
    if top is None:
        raise RuntimeError(f"no cell {cell_name} in {gds}")
    index = layout.find_layer(db.LayerInfo(*layers[0]))
    shapes = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    if shapes.is_empty():
        raise RuntimeError(f"no TopMetal2 ({layers[0][0]}/{layers[0][1]}) shapes under {cell_name}")
    # the region reads through the layout, which must stay alive as long as it does
    return layout, shapes


# A part of a line is wide where it survives sizing down and back up by half of 5 um, so a line of
# exactly 5 um is not wide. Spacing is a projection space check on the merged layer, notches
# included. The parallel run is the length along the edge of a wide part over which another shape,
# or another arm of the same one, lies less than 5 um away. Pieces of run that meet along one edge
# are added up, so a neighbor whose near edge is split by a stub still counts as one run. A run must
# be longer than 50 um to count.
def check(dbu, shapes):
    merged = shapes.merged()
    half = round(WIDE / 2 / dbu)
    wide = merged.sized(-half).sized(half) & merged
    wide.merge()

    space = round(SPACE / dbu)
    pairs = merged.space_check(space, False, db.Region.Projection, None, None, None, True,
                               db.Region.NoOppositeFilter, db.Region.NoRectFilter, False,
                               db.Region.IgnoreProperties, db.Region.NeverIncludeZeroDistance)
    on_wide = pairs.edges() & wide.edges()
    long_runs = list(on_wide.merged().with_length(round(RUN / dbu) + 1, None, False).each())

    flagged = []
    for pair in pairs.each():
        length = max((run.length() for run in long_runs
                      if run.coincident(pair.first) or run.coincident(pair.second)), default=0)
        if length:
            flagged.append((pair.polygon(0), pair.distance(), length))

    # report the gap beside the wide part only, one entry for each connected gap
    gaps = (db.Region([polygon for polygon, _, _ in flagged]) & wide.sized(space)).merged()
    violations = []
    for gap in gaps.each():
        box = gap.bbox()
        members = [(distance, length) for polygon, distance, length in flagged if polygon.bbox().touches(box)]
        violations.append((box, min(member[0] for member in members), max(member[1] for member in members)))
    violations.sort(key=lambda item: (item[0].left, item[0].bottom))
    return wide.count(), violations


def main():
    parser = argparse.ArgumentParser(description="Checks TopMetal2 wide-line spacing (TM2.bR) on a flat GDS cell.")
    parser.add_argument("gds")
    parser.add_argument("cell")
    args = parser.parse_args()

    try:
        layers = topmetal2_layer()
        layout, shapes = load(args.gds, args.cell, layers)
        dbu = layout.dbu
        wide_count, violations = check(dbu, shapes)
    except Exception as error:
        print(f"topmetal2: check failed: {error}")
        sys.exit(1)

    print(f"topmetal2: {wide_count} wide shapes, {len(violations)} violations")
    for box, distance, length in violations:
        print(f"  violation: ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, "
              f"{box.top * dbu:.3f}) um, space {distance * dbu:.3f} um over {length * dbu:.3f} um")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
