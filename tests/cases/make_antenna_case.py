#!/usr/bin/env python3
import argparse
import os
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                "sg13g2.lyp")
LAYERS = ["Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3"]


def drawing_layers(path=LAYER_PROPERTIES):
    found = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        layer, _, purpose = name.partition(".")
        if layer in LAYERS and purpose == "drawing":
            number, datatype = source.split("@")[0].split("/")
            found[layer] = (int(number), int(datatype))
    missing = [layer for layer in LAYERS if layer not in found]
    if missing:
        raise RuntimeError(f"no drawing layer for {', '.join(missing)} in {path}")
    return found


# One NMOS of W 1 um and L 0.5 um, so a gate area of 0.5 um2, with its poly contacted on field oxide.
# The source and drain get no contact, so they are no diode of the gate's net.
def gate(cell, layer):
    cell.shapes(layer["Activ"]).insert(db.DBox(0, 0, 2.5, 1))
    cell.shapes(layer["GatPoly"]).insert(db.DBox(1, -0.5, 1.5, 2.5))
    cell.shapes(layer["GatPoly"]).insert(db.DBox(0.85, 2.5, 1.65, 3.3))
    cell.shapes(layer["Cont"]).insert(db.DBox(1.17, 2.82, 1.33, 2.98))
    cell.shapes(layer["Metal1"]).insert(db.DBox(0.95, 2.65, 1.55, 3.15))
    cell.shapes(layer["Via1"]).insert(db.DBox(1.155, 2.805, 1.345, 2.995))


def plate(cell, layer, width, height):
    cell.shapes(layer["Metal2"]).insert(db.DBox(0.95, 2.65, 0.95 + width, 2.65 + height))


# a diffusion of 1 um2 under one contact, far above the kit's least diode of 0.16 um2
def diode(cell, layer, x, y):
    cell.shapes(layer["Activ"]).insert(db.DBox(x, y, x + 1, y + 1))
    cell.shapes(layer["Cont"]).insert(db.DBox(x + 0.42, y + 0.42, x + 0.58, y + 0.58))
    cell.shapes(layer["Metal1"]).insert(db.DBox(x + 0.2, y + 0.2, x + 0.8, y + 0.8))


def via(cell, layer, name, x, y):
    cell.shapes(layer[name]).insert(db.DBox(x - 0.095, y - 0.095, x + 0.095, y + 0.095))


def main():
    parser = argparse.ArgumentParser(description="Writes the antenna cases, one top cell each.")
    parser.add_argument("out")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    layer = {name: layout.layer(*source) for name, source in drawing_layers().items()}
    outcomes = {}

    # 1000 um2 of Metal2 on 0.5 um2 of gate (ratio 2000), no diode
    cell = layout.create_cell("plate_no_diode")
    gate(cell, layer)
    plate(cell, layer, 40, 25)
    outcomes[cell.name] = "fail"

    # 90 um2 of Metal2 (ratio 180 with the Metal1), under the limit of 200
    cell = layout.create_cell("small_plate_no_diode")
    gate(cell, layer)
    plate(cell, layer, 9, 10)
    outcomes[cell.name] = "pass"

    # the same plate with a diode joined on Metal1
    cell = layout.create_cell("plate_diode_metal1")
    gate(cell, layer)
    plate(cell, layer, 40, 25)
    diode(cell, layer, -3, 2.4)
    cell.shapes(layer["Metal1"]).insert(db.DBox(-2.8, 2.65, 1.55, 3.15))
    outcomes[cell.name] = "pass"

    # The diode joins the plate only through Metal3, so the plate is etched while the gate is bare. The
    # kit's deck passes this one.
    cell = layout.create_cell("plate_diode_metal3")
    gate(cell, layer)
    plate(cell, layer, 40, 25)
    diode(cell, layer, -20, 2.4)
    via(cell, layer, "Via1", -19.5, 2.9)
    cell.shapes(layer["Metal2"]).insert(db.DBox(-19.8, 2.6, -19.2, 3.2))
    via(cell, layer, "Via2", -19.5, 2.9)
    via(cell, layer, "Via2", 5, 2.9)
    cell.shapes(layer["Metal3"]).insert(db.DBox(-19.8, 2.6, 5.3, 3.2))
    outcomes[cell.name] = "fail"

    # wiring without a transistor, which the check must refuse rather than pass
    cell = layout.create_cell("no_gate")
    plate(cell, layer, 40, 25)
    outcomes[cell.name] = "error"

    # expected outcome of each cell, beside the GDS
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    with open(os.path.splitext(args.out)[0] + ".expected", "w") as handle:
        for name, outcome in outcomes.items():
            handle.write(f"{name} {outcome}\n")


if __name__ == "__main__":
    main()
