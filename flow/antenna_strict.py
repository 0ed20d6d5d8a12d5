#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

RULE_DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                          "rule_decks")

# The kit's deck takes a net as protected if a diode joins it on any layer, and judges it against the
# Ant.e limit of 20000 from Metal1 up. The stricter copy judges every net against Ant.b, and lets a diode
# clear only the layers at and above the one that joins it. Each edit must apply on exactly one line.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*")

# rule categories and, for the cumulative ones, the deck's name for the ratio that was judged
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
        "TopVia2": "sum_v1_tv2"}
RATIOS = {f"Ant.{rule}_{metal}": name for metal, name in METALS.items() for rule in "be"}
RATIOS.update({f"Ant.{rule}_{via}": name for via, name in VIAS.items() for rule in "df"})
CATEGORIES = ["Ant.a", "Ant.c"] + list(RATIOS) + ["Ant.g", "Ant.h", "Ant.i"]

# layer numbers as the deck reads them
ACTIV = (1, 0)
GATPOLY = (5, 0)


class CheckError(Exception):
    pass


def write_deck(path):
    source = os.path.join(RULE_DECKS, "antenna.drc")
    if not os.path.isfile(source):
        raise CheckError(f"{source} not found")
    with open(source) as handle:
        lines = handle.read().splitlines(keepends=True)

    # the deck finds its rule values beside itself, so point the copy back at the kit's folder
    edits = [(old, lambda line, old=old, new=new: line.replace(old, new, 1)) for old, new in EDITS]
    edits.append(("script_dir = ...", lambda line: SCRIPT_DIR.sub(lambda _: f"script_dir = '{RULE_DECKS}'", line, count=1)))
    for text, edit in edits:
        changed = 0
        for index, line in enumerate(lines):
            edited = edit(line)
            if edited != line:
                lines[index] = edited
                changed += 1
        if changed != 1:
            raise CheckError(f"'{text}' is found on {changed} lines of {source}, not on one")

    with open(path, "w") as handle:
        handle.writelines(lines)


# The deck reports no item, rather than an error, for a layout without transistors, so find a gate first.
def check_gates(gds, cell_name):
    if not os.path.isfile(gds):
        raise CheckError(f"{gds} not found")
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(db.LayerInfo(*ACTIV), 0)
    options.layer_map.map(db.LayerInfo(*GATPOLY), 1)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds, options)
    top = layout.cell(cell_name)
    if top is None:
        raise CheckError(f"no cell {cell_name} in {gds}")

    store = db.DeepShapeStore()
    activ = db.Region(top.begin_shapes_rec(layout.find_layer(*ACTIV)), store)
    gatpoly = db.Region(top.begin_shapes_rec(layout.find_layer(*GATPOLY)), store)
    if (activ & gatpoly).is_empty():
        raise CheckError(f"no transistor gate (Activ and GatPoly) under {cell_name}")


def run_deck(deck, gds, cell_name, report, log, threads):
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={cell_name}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"klayout exited with {status}, see {log}")
    if not os.path.isfile(report):
        raise CheckError(f"klayout wrote no report, see {log}")


def location(item):
    boxes = [value.box() if value.is_box() else value.polygon().bbox()
             for value in item.each_value() if value.is_box() or value.is_polygon()]
    if not boxes:
        return "no location"
    box = boxes[0]
    for other in boxes[1:]:
        box += other
    return f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"


def ratio(database, item, category):
    for value in item.each_value():
        if value.is_float() and value.tag_id and database.tag_name(value.tag_id) == RATIOS.get(category):
            return value.float()
    return None


def read_report(report, cell_name, deck):
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:
        raise CheckError(f"{report} is unreadable: {error}")
    if database.top_cell_name != cell_name or os.path.basename(deck) not in database.generator:
        raise CheckError(f"{report} was written for {database.top_cell_name} by {database.generator}")

    categories = {category.name(): category for category in database.each_category()}
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        raise CheckError(f"{report} lacks the categories {', '.join(missing)}")

    violations = []
    for category in categories.values():
        for item in database.each_item_per_category(category.rdb_id()):
            violations.append((category.name(), location(item), ratio(database, item, category.name())))
    return violations


def main():
    parser = argparse.ArgumentParser(description="Runs a stricter copy of the kit's antenna deck on a GDS cell.")
    parser.add_argument("gds")
    parser.add_argument("cell")
    parser.add_argument("--work", required=True, help="folder for the deck, its log and its report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    gds = os.path.abspath(args.gds)
    deck = os.path.join(work, "antenna_strict.drc")
    report = os.path.join(work, f"{args.cell}.lyrdb")
    log = os.path.join(work, f"{args.cell}.log")

    try:
        os.makedirs(work, exist_ok=True)
        write_deck(deck)
        check_gates(gds, args.cell)
        run_deck(deck, gds, args.cell, report, log, args.threads)
        violations = read_report(report, args.cell, deck)
    except CheckError as error:
        print(f"antenna strict: check failed: {error}")
        sys.exit(1)

    categories = sorted({name for name, _, _ in violations})
    print(f"antenna strict: {len(violations)} violations in {len(categories)} categories")
    for name, place, value in violations:
        print(f"  {name}: {place}" + (f", ratio {value:.1f}" if value is not None else ""))
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
