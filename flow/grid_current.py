#!/usr/bin/env python3
"""Current density in the supply grid of one level, from the current tables of its sign-off drop analysis."""

import argparse
import bisect
import json
import math
import os
import re
import subprocess
import sys
import tomllib

SUPPLY_V = 1.2
# coordinates are held as integers of 0.1 nm, on which both the DEF's units and the tables' four decimals fall
GRID = 10000
# the network's node names give database units of 1 nm
NODE_SCALE = 10
FINE = 2 * GRID
COARSE = 20 * GRID
LONG = 10 * GRID
# The solver joins a via array to the nearest nodes of the shapes it connects, which can lie up to half
# their spacing of 10 um away, so a via resistor is taken to stand for the nearest array within this reach.
REACH = 5 * GRID
TAP_TOLERANCE_PCT = 3.0
EXAMPLES = 5
RAIL_LAYER = "Metal1"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Narrow lines are rated by current rather than by density: width range in um and current in mA, from the
# SG13G2 Process Specification, section 2.15 Maximum Current Densities. The technology LEF has no such rule.
NARROW = {"Metal1": (0.16, 0.36, 0.36), "Metal2": (0.2, 0.3, 0.6), "Metal3": (0.2, 0.3, 0.6),
          "Metal4": (0.2, 0.3, 0.6), "Metal5": (0.2, 0.3, 0.6)}

# The kit rates its limits for 11 years at 105 C and gives no rule for other temperatures. They are derated
# to the slow corner's 125 C by Black's equation with a current exponent of 2 and an activation energy of
# 0.9 eV. Both values are the project's assumption, not the kit's, and give a factor of about 0.50.
RATED_C = 105.0
CORNER_C = 125.0
CURRENT_EXPONENT = 2.0
ACTIVATION_EV = 0.9
BOLTZMANN_EV = 8.617333e-5


class CheckError(Exception):
    pass


def black_factor():
    rated, corner = RATED_C + 273.15, CORNER_C + 273.15
    return math.exp(ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV) * (1 / corner - 1 / rated))


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def lef_text(path):
    return re.sub(r"#[^\n]*", "", read_text(path))


def to_grid(value):
    return round(float(value) * GRID)


def rotate(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def rotate_rect(orient, rect, x=0, y=0):
    x1, y1 = rotate(orient, rect[0], rect[1])
    x2, y2 = rotate(orient, rect[2], rect[3])
    return min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y


class Index:
    """Boxes of one net on one layer: small ones on a fine grid of tiles, long ones on a coarse grid."""

    def __init__(self):
        self.grids = ({}, FINE), ({}, COARSE)

    def add(self, entry):
        xl, yl, xh, yh = entry[:4]
        tiles, size = self.grids[max(xh - xl, yh - yl) > LONG]
        for column in range(xl // size, xh // size + 1):
            for row in range(yl // size, yh // size + 1):
                tiles.setdefault((column, row), []).append(entry)

    def at(self, x, y):
        for tiles, size in self.grids:
            yield from tiles.get((x // size, y // size), ())

    def around(self, xl, yl, xh, yh):
        seen = set()
        for tiles, size in self.grids:
            for column in range(xl // size, xh // size + 1):
                for row in range(yl // size, yh // size + 1):
                    for entry in tiles.get((column, row), ()):
                        if id(entry) not in seen:
                            seen.add(id(entry))
                            yield entry


class Grid:
    def __init__(self):
        self.wires = {}
        self.vias = {}
        self.sites = []
        self.pins = {}
        self.rail_shapes = {}

    def add_wire(self, net, layer, rect, kind):
        self.wires.setdefault((net, layer), Index()).add((*rect, kind))
        if layer == RAIL_LAYER and kind != "a via":
            self.rail_shapes.setdefault(net, []).append((rect, kind))

    def add_via(self, net, via, x, y, orient):
        cuts = rotate_rect(orient, via["box"], x, y)
        self.vias.setdefault((net, via["cut"]), Index()).add((*cuts, len(self.sites)))
        self.sites.append((net, via["cut"], x, y, via["cuts"]))
        for layer, rects in via["metal"].items():
            for rect in rects:
                self.add_wire(net, layer, rotate_rect(orient, rect, x, y), "a via")


# technology: layer stack, limits and fixed vias
def read_tech(path):
    text = lef_text(path)
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        density = None
        if "DCCURRENTDENSITY" in body:
            value = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([-+.\deE]+)\s*;", body)
            if not value:
                raise CheckError(f"{path}: the current density table of {name} is not read")
            density = float(value.group(1))
        layers.append((name, kind.group(1), density))
    if not layers:
        raise CheckError(f"{path} has no routing layers")
    limits = {name: density for name, _, density in layers}
    cut_layers = {name for name, kind, _ in layers if kind == "CUT"}
    between = {}
    for lower, cut, upper in zip(layers, layers[1:], layers[2:]):
        if (lower[1], cut[1], upper[1]) == ("ROUTING", "CUT", "ROUTING"):
            between[(lower[0], upper[0])] = between[(upper[0], lower[0])] = cut[0]
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        rects, layer = {}, None
        for statement in match.group(2).split(";"):
            words = statement.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                rects.setdefault(layer, []).append(tuple(to_grid(value) for value in words[1:5]))
        try:
            vias[match.group(1)] = rect_via(rects, cut_layers)
        except CheckError:
            vias[match.group(1)] = None
    return [name for name, _, _ in layers], limits, cut_layers, between, vias


def rect_via(rects, cut_layers):
    cut = [layer for layer in rects if layer in cut_layers]
    if len(cut) != 1 or len(rects) != 3:
        raise CheckError(f"a via on {' '.join(rects)} is not read")
    cuts = rects[cut[0]]
    box = (min(r[0] for r in cuts), min(r[1] for r in cuts), max(r[2] for r in cuts), max(r[3] for r in cuts))
    return {"cut": cut[0], "cuts": len(cuts), "box": box,
            "metal": {layer: shapes for layer, shapes in rects.items() if layer != cut[0]}}


# macros and cells: supply pin shapes against their placement's origin
def read_macros(paths):
    macros = {}
    for path in paths:
        text = lef_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{path}: macro {name} has no size")
            origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
            shift = (to_grid(origin.group(1)), to_grid(origin.group(2))) if origin else (0, 0)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"\bUSE\s+(POWER|GROUND)\s*;", pin.group(2)):
                    pins[pin.group(1)] = pin_rects(pin.group(2), shift, f"{path}: {name}/{pin.group(1)}")
            macros[name] = {"size": (to_grid(size.group(1)), to_grid(size.group(2))), "pins": pins}
    return macros


def pin_rects(body, shift, where):
    rects, layer = [], None
    for statement in re.sub(r"\b(PORT|END)\b", ";", body).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[3:] if words[1] == "MASK" else words[1:]
            if len(values) != 4 or layer is None:
                raise CheckError(f"{where}: pin shape '{statement.strip()}' is not read")
            x1, y1, x2, y2 = (to_grid(value) for value in values)
            rects.append((layer, min(x1, x2) + shift[0], min(y1, y2) + shift[1],
                          max(x1, x2) + shift[0], max(y1, y2) + shift[1]))
        elif words[0] in ("POLYGON", "VIA"):
            raise CheckError(f"{where}: pin shape '{words[0]}' is not read")
    return rects


# layout: supply wires, vias and pins of the DEF
def def_section(text, name, required=True):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        if required:
            raise CheckError(f"the DEF has no {name} section")
        return ""
    return match.group(1)


def statements(section):
    for statement in section.split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens


def plus_groups(tokens):
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            raise CheckError(f"'{token}' is not read in '{' '.join(tokens[:12])}'")
    return groups


def def_vias(section, scale, cut_layers, tech_vias):
    vias = dict(tech_vias)
    for tokens in statements(section):
        name, groups = tokens[1], plus_groups(tokens[2:])
        options = {group[0]: group[1:] for group in groups}
        if "PATTERN" in options or "POLYGON" in options:
            raise CheckError(f"DEF via {name}: cut patterns and polygons are not read")
        if "VIARULE" in options:
            bottom, cut, top = options["LAYERS"]
            cut_x, cut_y = (int(value) * scale for value in options["CUTSIZE"])
            space_x, space_y = (int(value) * scale for value in options["CUTSPACING"])
            enclosure = [int(value) * scale for value in options["ENCLOSURE"]]
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) * scale for value in options.get("ORIGIN", ["0", "0"]))
            offset = [int(value) * scale for value in options.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            metal = {}
            for layer, reach_x, reach_y, shift_x, shift_y in (
                    (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                    (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                x, y = origin_x + shift_x, origin_y + shift_y
                metal[layer] = [(x - half_x - reach_x, y - half_y - reach_y, x + half_x + reach_x,
                                 y + half_y + reach_y)]
            vias[name] = {"cut": cut, "cuts": rows * columns, "metal": metal,
                          "box": (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)}
        else:
            rects = {}
            for group in groups:
                if group[0] == "RECT":
                    numbers = [int(token) * scale for token in group[2:] if token not in ("(", ")")]
                    x1, y1, x2, y2 = numbers[-4:]
                    rects.setdefault(group[1], []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            vias[name] = rect_via(rects, cut_layers)
    return vias


def special_nets(section):
    nets, connections = {}, {}
    for tokens in statements(section):
        nets[tokens[1]] = tokens
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            connections[(tokens[index + 1], tokens[index + 2])] = tokens[1]
            index += 4
    return nets, connections


def read_wiring(grid, net, tokens, scale, vias):
    count = len(tokens)
    index = 2
    while index < count and tokens[index] == "(":
        index += 4
    while index < count:
        if tokens[index] != "+":
            raise CheckError(f"special net {net}: '{tokens[index]}' is not read")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            index = read_paths(grid, net, tokens, index, scale, vias)
        elif keyword == "RECT":
            layer = tokens[index]
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            x1, y1, x2, y2 = (int(tokens[index + offset]) * scale for offset in (1, 2, 5, 6))
            index += 8
            grid.add_wire(net, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "a wire")
        elif keyword in ("POLYGON", "VIA"):
            raise CheckError(f"special net {net}: {keyword} shapes are not read")
        else:
            while index < count and tokens[index] != "+":
                index += 1


def read_paths(grid, net, tokens, index, scale, vias):
    count = len(tokens)
    while True:
        layer, width = tokens[index], int(tokens[index + 1]) * scale
        index += 2
        while index < count and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[index + 1] == "STYLE":
                raise CheckError(f"special net {net}: wire styles are not read")
            index += 3
        point = None
        while index < count and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0]) * scale
                y = point[1] if values[1] == "*" else int(values[1]) * scale
                extension = int(values[2]) * scale if len(values) > 2 else width // 2
                if point is not None and width > 0:
                    grid.add_wire(net, layer, segment(point, (x, y, extension), width, net), "a wire")
                point = (x, y, extension)
                index = end + 1
            elif token == "MASK":
                index += 2
            else:
                via = vias.get(token)
                if via is None or point is None:
                    raise CheckError(f"special net {net}: via {token} is not read")
                index += 1
                orient = "N"
                if index < count and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if index < count and tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]) * scale, int(tokens[index + 6]) * scale
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        grid.add_via(net, via, point[0] + column * step_x, point[1] + row * step_y, orient)
                others = [other for other in via["metal"] if other != layer]
                if len(others) == 1:
                    layer = others[0]
        if index < count and tokens[index] == "NEW":
            index += 1
            continue
        return index


def segment(start, end, width, net):
    half = width // 2
    low, high = sorted((start, end))
    if start[1] == end[1]:
        return low[0] - low[2], low[1] - half, high[0] + high[2], low[1] + half
    if start[0] == end[0]:
        return low[0] - half, low[1] - low[2], low[0] + half, high[1] + high[2]
    raise CheckError(f"special net {net}: a diagonal wire is not read")


def def_pins(grid, section, nets, scale):
    for tokens in statements(section):
        groups = plus_groups(tokens[2:])
        net = next((group[1] for group in groups if group[0] == "NET"), None)
        if net not in nets:
            continue
        pending = []
        for group in groups:
            if group[0] == "PORT":
                pending = []
            elif group[0] == "LAYER":
                x1, y1, x2, y2 = (int(token) * scale for token in group if token.lstrip("-").isdigit())
                pending.append((group[1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif group[0] in ("POLYGON", "VIA"):
                raise CheckError(f"supply pin {tokens[1]}: {group[0]} shapes are not read")
            elif group[0] in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(group[2]) * scale, int(group[3]) * scale, group[5]
                for layer, rect in pending:
                    placed = rotate_rect(orient, rect, x, y)
                    grid.add_wire(net, layer, placed, "a supply pin")
                    grid.pins.setdefault(net, []).append((layer, placed))


def def_components(grid, section, connections, macros, scale):
    placed, shapes = 0, {}
    for tokens in statements(section):
        instance, master = tokens[1], tokens[2]
        if master not in macros:
            continue
        groups = {group[0]: group[1:] for group in plus_groups(tokens[3:])}
        where = groups.get("FIXED") or groups.get("PLACED") or groups.get("COVER")
        if not where:
            raise CheckError(f"component {instance} is not placed")
        x, y, orient = int(where[1]) * scale, int(where[2]) * scale, where[4]
        placed += 1
        if (master, orient) not in shapes:
            # the placed outline's lower left corner lies at the location
            width, height = macros[master]["size"]
            outline = rotate_rect(orient, (0, 0, width, height))
            shapes[(master, orient)] = [
                (pin, layer, rotate_rect(orient, rect, -outline[0], -outline[1]))
                for pin, rects in macros[master]["pins"].items() for layer, *rect in rects]
        for pin, layer, rect in shapes[(master, orient)]:
            net = connections.get((instance, pin)) or connections.get(("*", pin))
            if net is not None:
                grid.add_wire(net, layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y),
                              f"a pin of {master}")
    return placed


def read_layout(path, lefs, cut_layers, tech_vias):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or GRID % int(units.group(1)):
        raise CheckError(f"{path}: the DEF's units are not read")
    scale = GRID // int(units.group(1))
    nets, connections = special_nets(def_section(text, "SPECIALNETS"))
    vias = def_vias(def_section(text, "VIAS", required=False), scale, cut_layers, tech_vias)
    grid = Grid()
    for net, tokens in nets.items():
        read_wiring(grid, net, tokens, scale, vias)
    def_pins(grid, def_section(text, "PINS", required=False), nets, scale)
    placed = def_components(grid, def_section(text, "COMPONENTS"), connections, read_macros(lefs), scale)
    return grid, scale, list(nets), placed


# sign-off run: source boxes, resistor count and power
def source_boxes(path, scale):
    match = re.search(r"^set ::so::sources (.*)$", read_text(path), re.M)
    if not match:
        raise CheckError(f"{path} names no source boxes")
    boxes = []
    for layer, *values in re.findall(r'\[list "(\S+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                                     match.group(1)):
        x1, y1, x2, y2 = (int(value) * scale for value in values)
        boxes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not boxes:
        raise CheckError(f"{path}: the source boxes are not read")
    return boxes


def resistor_count(path):
    match = re.search(r"Number of resistors\s*:\s*(\d+)", read_text(path))
    if not match:
        raise CheckError(f"{path} gives no resistor count")
    return int(match.group(1))


def power_mw(path):
    try:
        return float(json.loads(read_text(path))["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{path} gives no power_mw")


# resistors
def span(x0, y0, x1, y1, box):
    """Width of a box across a resistor in it; a slanted one, as in the pins of cells, takes the narrower side."""
    if y0 == y1 and x0 != x1:
        return box[3] - box[1]
    if x0 == x1 and y0 != y1:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def clip(x0, y0, x1, y1, box):
    """Part of a resistor's line inside a box, as fractions of its length."""
    low, high = 0.0, 1.0
    for start, end, lower, upper in ((x0, x1, box[0], box[2]), (y0, y1, box[1], box[3])):
        if start == end:
            if not lower <= start <= upper:
                return 1.0, 0.0
        else:
            first, second = (lower - start) / (end - start), (upper - start) / (end - start)
            low, high = max(low, min(first, second)), min(high, max(first, second))
    return low, high


def nearest_array(index, sites, x0, y0, x1, y1):
    """Via array that a via resistor of the solver stands for: the one nearest to both of its nodes."""
    best, site = None, None
    for box in index.around(min(x0, x1) - REACH, min(y0, y1) - REACH, max(x0, x1) + REACH,
                            max(y0, y1) + REACH) if index else ():
        near, far = sorted(math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                           for x, y in ((x0, y0), (x1, y1)))
        key = (near, far, sites[box[4]][4])
        if far <= REACH and (best is None or key < best):
            best, site = key, box[4]
    return site


def pieced_width(index, x0, y0, x1, y1):
    """Narrowest width along a resistor that runs over several boxes, or 0 where a part lies on none."""
    pieces = []
    for box in index.around(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
        low, high = clip(x0, y0, x1, y1, box)
        if low < high:
            pieces.append((low, high, span(x0, y0, x1, y1, box)))
    marks = sorted({0.0, 1.0} | {piece[0] for piece in pieces} | {piece[1] for piece in pieces})
    width = 0
    for start, end in zip(marks, marks[1:]):
        if end - start < 1e-9:
            continue
        widest = max((piece[2] for piece in pieces if piece[0] <= start and piece[1] >= end), default=0)
        if not widest:
            return 0
        width = widest if not width else min(width, widest)
    return width


def scan_table(path, net, grid, between, limits, boxes, power_scale, derate, result):
    wires = {layer: index for (owner, layer), index in grid.wires.items() if owner == net}
    vias = {cut: index for (owner, cut), index in grid.vias.items() if owner == net}
    box_layers = {layer for layer, *_ in boxes}
    taps = [0.0] * len(boxes)
    through = {}
    rows = 0

    def inside(layer, x, y):
        for number, (box_layer, xl, yl, xh, yh) in enumerate(boxes):
            if layer == box_layer and xl <= x <= xh and yl <= y <= yh:
                return number
        return -1

    def spot(x, y):
        return f"({x / GRID:.3f}, {y / GRID:.3f})"

    def unmatched(text):
        result["unmatched"] += 1
        if len(result["examples"]) < EXAMPLES:
            result["examples"].append(f"{net} {text}")

    with open(path) as handle:
        header = handle.readline().strip()
        if header != HEADER:
            result["unparsed"].append(f"{path}:1: header '{header}'")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                layer0, layer1 = fields[0], fields[3]
                x0, y0, x1, y1 = (round(float(fields[position]) * GRID) for position in (1, 2, 4, 5))
                current = float(fields[6])
                if not 0 <= current < math.inf:
                    raise ValueError
            except ValueError:
                result["unparsed"].append(f"{path}:{number}: '{line.strip()}'")
                continue
            rows += 1
            milliamps = current * 1000 * power_scale

            if layer0 in box_layers or layer1 in box_layers:
                inner0, inner1 = inside(layer0, x0, y0), inside(layer1, x1, y1)
                if (inner0 < 0) != (inner1 < 0):
                    taps[max(inner0, inner1)] += milliamps

            if layer0 == layer1:
                if limits.get(layer0) is None:
                    result["unparsed"].append(f"{path}:{number}: no current limit on {layer0}")
                    continue
                index = wires.get(layer0)
                width, kind = 0, "several shapes"
                if index:
                    low_x, high_x, low_y, high_y = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
                    for box in index.at(x0, y0):
                        if box[0] <= low_x and box[2] >= high_x and box[1] <= low_y and box[3] >= high_y:
                            across = span(x0, y0, x1, y1, box)
                            if across > width:
                                width, kind = across, box[4]
                    if not width:
                        width = pieced_width(index, x0, y0, x1, y1)
                if not width:
                    unmatched(f"{layer0} {spot(x0, y0)} to {spot(x1, y1)}")
                    continue
                width_um = width / GRID
                density = milliamps / width_um
                limit = limits[layer0] * derate
                narrow = NARROW.get(layer0)
                if narrow and narrow[0] <= width_um <= narrow[1]:
                    limit = max(limit, narrow[2] * derate / width_um)
                    kind += ", a narrow line"
                ratio = density / limit
                if ratio > result["worst"].get(layer0, (0, -1))[1] or ratio > 1:
                    text = (f"{net} {spot(x0, y0)} to {spot(x1, y1)} on {kind}, {width_um:.2f} um, "
                            f"limit {limit:.3f} mA/um")
                    if ratio > result["worst"].get(layer0, (0, -1))[1]:
                        result["worst"][layer0] = (density, ratio, text, "mA/um")
                    if ratio > 1:
                        result["over"].setdefault(layer0, []).append((ratio, text))
            else:
                cut = between.get((layer0, layer1))
                if cut is None or limits.get(cut) is None:
                    result["unparsed"].append(f"{path}:{number}: no cut layer with a limit joins {layer0} "
                                              f"and {layer1}")
                    continue
                site = nearest_array(vias.get(cut), grid.sites, x0, y0, x1, y1)
                if site is None:
                    unmatched(f"{cut} at {spot(x0, y0)} or {spot(x1, y1)}")
                    continue
                through[site] = through.get(site, 0.0) + milliamps

    for site, milliamps in through.items():
        _, cut, x, y, cuts = grid.sites[site]
        per_cut = milliamps / cuts
        limit = limits[cut] * derate
        ratio = per_cut / limit
        text = f"{net} {spot(x, y)}, {milliamps:.3f} mA in {cuts} cuts, limit {limit:.3f} mA a cut"
        if ratio > result["worst"].get(cut, (0, -1))[1]:
            result["worst"][cut] = (per_cut, ratio, text, "mA/cut")
        if ratio > 1:
            result["over"].setdefault(cut, []).append((ratio, text))
    return rows, taps


# follow-pin rails: the solver joins each cell's supply pin to the nodes of the pin's shapes by links that
# its current table leaves out, and a cell's pin covers the rail across the cell's width, so the table shows
# a rail's whole current only where no pin spans it. The sign-off run's network is therefore written out with
# its own script and solved again, and every current of the table must come out the same; the rail's current
# at each x is then the sum over all branches of the rail that cross x, the links included.
NETWORK_TOLERANCE = 0.005
NETWORK_FLOOR_A = 1e-8
VOLTAGE_TOLERANCE_V = 1.5e-6


def write_network(tcl_path, work, net, openroad):
    work = os.path.abspath(work)
    text = read_text(tcl_path)
    command = re.search(r"^analyze_power_grid .*$", text, re.M)
    if not command:
        raise CheckError(f"{tcl_path} has no drop analysis to repeat")
    # The netlist writer needs a current at every cell's pin, so the cells without power get 0 W.
    added = "\n".join([
        "foreach inst [$block getInsts] {",
        "    if {![dict exists $::so::watts [string map {\\\\ {}} [$inst getName]]]} {",
        "        psm::set_inst_power $inst [sta::cmd_scene] 0.0",
        "    }",
        "}",
        "analyze_power_grid -net $::so::net",
        f"write_pg_spice -net $::so::net {os.path.join(work, net + '.sp')}"])
    script = os.path.join(work, f"{net}.tcl")
    with open(script, "w") as handle:
        handle.write(text[:command.start()] + added + text[command.end():])
    log = os.path.join(work, f"{net}.log")
    with open(log, "w") as handle:
        status = subprocess.run([openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode
    if status or "SCRIPT FINISHED" not in read_text(log):
        raise CheckError(f"the network of {net} is not written, see {log}")


def solve_network(work, net, solver):
    branches = os.path.join(work, f"{net}.branches")
    status = subprocess.run([solver, os.path.join(work, f"{net}.sp"), branches], capture_output=True, text=True)
    if status.returncode:
        raise CheckError(f"the network of {net} is not solved: {status.stderr.strip()}")
    return branches


def node_point(name):
    """A network node: whether the current table leaves out its branches (those of pins), layer and place."""
    parts = name.split("_")
    if len(parts) < 4 or parts[0] not in ("Node", "ITermNode", "BPinNode"):
        raise CheckError(f"network node '{name}' is not read")
    return parts[0] != "Node", parts[1], int(parts[-2]) * NODE_SCALE, int(parts[-1]) * NODE_SCALE


def rail_currents(branches_path, table_path, voltage_path, net, grid, power_scale):
    """The rails' currents from the solved network, and how the network agrees with the sign-off tables."""
    shapes = grid.rail_shapes.get(net, [])
    wires = [rect for rect, kind in shapes if kind == "a wire" and rect[2] - rect[0] > rect[3] - rect[1]]
    levels = sorted({(rect[1] + rect[3]) // 2 for rect in wires})
    width = {(rect[1] + rect[3]) // 2: rect[3] - rect[1] for rect in wires}
    reach = min((upper - lower for lower, upper in zip(levels, levels[1:])), default=2 * GRID) // 2

    def rail_of(y):
        at = bisect.bisect_left(levels, y)
        for level in levels[max(at - 1, 0):at + 1]:
            if abs(y - level) < reach:
                return level
        return None

    table, listed = {}, {}
    with open(table_path) as handle:
        handle.readline()
        for line in handle:
            # lines that scan_table does not read are its misses
            fields = line.strip().split(",")
            try:
                ends = sorted([(fields[0], to_grid(fields[1]), to_grid(fields[2])),
                               (fields[3], to_grid(fields[4]), to_grid(fields[5]))])
                amps = float(fields[6])
            except (ValueError, IndexError):
                continue
            key = tuple(ends)
            table[key] = table.get(key, 0.0) + amps
            if fields[0] == fields[3] == RAIL_LAYER:
                rail = rail_of(ends[0][2])
                if rail is not None and rail == rail_of(ends[1][2]):
                    listed[rail] = max(listed.get(rail, 0.0), amps)

    solved, steps, pins = {}, {}, {}
    count = 0
    with open(branches_path) as handle:
        header = handle.readline()
        for line in handle:
            words = line.split()
            if words[0] == "V":
                pins[words[1]] = float(words[2])
                continue
            count += 1
            pin0, layer0, x0, y0 = node_point(words[1])
            pin1, layer1, x1, y1 = node_point(words[2])
            amps = float(words[3])
            if not pin0 and not pin1:
                key = tuple(sorted([(layer0, x0, y0), (layer1, x1, y1)]))
                solved[key] = solved.get(key, 0.0) + abs(amps)
            if layer0 == layer1 == RAIL_LAYER and x0 != x1:
                rail = rail_of(y0)
                if rail is not None and rail == rail_of(y1):
                    along = amps if x1 > x0 else -amps
                    rail_steps = steps.setdefault(rail, {})
                    low, high = min(x0, x1), max(x0, x1)
                    rail_steps[low] = rail_steps.get(low, 0.0) + along
                    rail_steps[high] = rail_steps.get(high, 0.0) - along

    # the solved network against the sign-off tables
    missing = [key for key in table if key not in solved]
    differences = [(abs(solved[key] - amps), key, amps) for key, amps in table.items() if key in solved
                   and abs(solved[key] - amps) > NETWORK_TOLERANCE * max(solved[key], amps) + NETWORK_FLOOR_A]
    largest = max((abs(solved[key] - amps) for key, amps in table.items() if key in solved), default=0.0)
    voltage_gap, voltage_rows = 0.0, 0
    with open(voltage_path) as handle:
        header_line = handle.readline().strip()
        if header_line != VOLTAGE_HEADER:
            raise CheckError(f"{voltage_path}:1: header '{header_line}'")
        for line in handle:
            fields = line.strip().split(",")
            name = f"ITermNode_{fields[2]}_{round(float(fields[3]) * 1000)}_{round(float(fields[4]) * 1000)}"
            if name not in pins:
                missing.append(name)
                continue
            voltage_rows += 1
            voltage_gap = max(voltage_gap, abs(pins[name] - float(fields[5])))

    rails = []
    for rail, rail_steps in steps.items():
        current, worst, spot = 0.0, 0.0, None
        for x in sorted(rail_steps):
            current += rail_steps[x]
            if abs(current) > worst:
                worst, spot = abs(current), x
        rails.append((worst * 1000 * power_scale, rail, width[rail], spot,
                      listed.get(rail, 0.0) * 1000 * power_scale))
    agreement = {"branches": count, "table": len(table), "missing": missing, "differences": differences,
                 "largest": largest, "voltages": voltage_rows, "voltage_gap": voltage_gap,
                 "header": header.strip()}
    return rails, agreement


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--ir", required=True, help="folder of the sign-off run's drop analysis")
    parser.add_argument("--signoff-report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells or macros in the level")
    parser.add_argument("--tech-lef", default=os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--config", help="sign-off configuration whose [power] sources are the taps")
    parser.add_argument("--power-scale", type=float, default=1.25, help="currents are judged at this power")
    parser.add_argument("--derate", type=float, default=black_factor(), help="factor on the kit's limits")
    parser.add_argument("--network", required=True, help="folder for the solved network of each net")
    parser.add_argument("--reuse-network", action="store_true", help="take a network already solved there")
    parser.add_argument("--solver", default="grid_solve", help="program that solves a written network")
    parser.add_argument("--openroad", default="openroad", help="program that runs the sign-off analysis script")
    parser.add_argument("--out", help="copy of the report")
    args = parser.parse_args()
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    misses = []
    result = {"worst": {}, "over": {}, "unmatched": 0, "examples": [], "unparsed": []}
    try:
        stack, limits, cut_layers, between, tech_vias = read_tech(args.tech_lef)
        grid, scale, nets, placed = read_layout(args.def_path, args.lef, cut_layers, tech_vias)
        power = power_mw(args.signoff_report)
        expected = power * args.power_scale / SUPPLY_V
        say(f"grid current: {os.path.basename(args.def_path)}, nets {' '.join(nets)}, {placed} cells and macros "
            f"placed, {power:.2f} mW at the workload, judged at {args.power_scale} times")
        say(f"limits: the technology LEF's DCCURRENTDENSITY AVERAGE times {args.derate:.4f}, from 105 C to "
            f"125 C")

        sources = None
        if args.config:
            with open(args.config, "rb") as handle:
                sources = tomllib.load(handle).get("power", {}).get("sources", {})

        for net in nets:
            boxes = source_boxes(os.path.join(args.ir, f"{net}.tcl"), scale)
            table = os.path.join(args.ir, f"{net}.current.csv")
            if not os.path.isfile(table):
                raise CheckError(f"{table} is missing")
            rows, taps = scan_table(table, net, grid, between, limits, boxes, args.power_scale, args.derate, result)
            logged = resistor_count(os.path.join(args.ir, f"{net}.log"))
            if rows != logged:
                misses.append(f"{net}: {rows} resistors read, the solver's log counts {logged}")

            # taps: the solver's source boxes, each on a supply pin of the layout
            say(f"{net}: {rows} resistors, current out of the {len(boxes)} source boxes in mA")
            for number, (layer, xl, yl, xh, yh) in enumerate(boxes):
                say(f"  tap {number + 1:2d}  {layer} ({(xl + xh) / 2 / GRID:.2f}, {(yl + yh) / 2 / GRID:.2f})  "
                    f"{taps[number]:7.3f}")
                if not taps[number]:
                    misses.append(f"{net}: no current leaves source box {number + 1}")
                if not any(layer == pin_layer and pin[0] <= xh and pin[2] >= xl and pin[1] <= yh and pin[3] >= yl
                           for pin_layer, pin in grid.pins.get(net, [])):
                    misses.append(f"{net}: source box {number + 1} lies on no supply pin of the DEF")
            if sources is not None:
                configured = sources.get(net, [])
                if len(configured) != len(boxes):
                    misses.append(f"{net}: {len(configured)} sources configured, {len(boxes)} solved")
                for layer, x, y in configured:
                    held = sum(layer == box[0] and box[1] <= round(x * GRID) <= box[3]
                               and box[2] <= round(y * GRID) <= box[4] for box in boxes)
                    if held != 1:
                        misses.append(f"{net}: the configured source {layer} ({x}, {y}) lies in {held} boxes")
            # follow-pin rails, from the network solved again
            voltages = os.path.join(args.ir, f"{net}.voltage.csv")
            if not os.path.isfile(voltages):
                raise CheckError(f"{voltages} is missing")
            branches = os.path.join(args.network, f"{net}.branches")
            if not (args.reuse_network and os.path.isfile(branches)):
                os.makedirs(args.network, exist_ok=True)
                write_network(os.path.join(args.ir, f"{net}.tcl"), args.network, net, args.openroad)
                branches = solve_network(args.network, net, args.solver)
            rails, agreement = rail_currents(branches, table, voltages, net, grid, args.power_scale)
            say(f"  network solved again: {agreement['header'].lstrip('# ')}; the table's {agreement['table']} "
                f"currents within {agreement['largest'] * 1e6:.4f} uA, the {agreement['voltages']} pin voltages "
                f"within {agreement['voltage_gap'] * 1e6:.2f} uV")
            if agreement["missing"]:
                misses.append(f"{net}: {len(agreement['missing'])} branches or pins of the tables are not in the "
                              f"network, for example {agreement['missing'][0]}")
            if agreement["differences"]:
                gap, key, amps = max(agreement["differences"])
                misses.append(f"{net}: {len(agreement['differences'])} currents of the table differ from the "
                              f"network's by over {100 * NETWORK_TOLERANCE:g}%, worst {key} {amps:.3e} A")
            if agreement["voltage_gap"] > VOLTAGE_TOLERANCE_V:
                misses.append(f"{net}: pin voltages differ from the table's by {agreement['voltage_gap'] * 1e6:.2f} uV")
            if not rails:
                misses.append(f"{net}: no follow-pin rail is read")
            else:
                limit = limits[RAIL_LAYER] * args.derate
                rated = [(milliamps / (width / GRID) / limit, milliamps, rail, width, spot, listed)
                         for milliamps, rail, width, spot, listed in rails]
                over = [entry for entry in rated if entry[0] > 1]
                ratio, milliamps, rail, width, spot, listed = max(rated)
                say(f"  follow-pin rails: {len(rated)}, the largest current along one {milliamps:.4f} mA "
                    f"({milliamps / (width / GRID):.4f} mA/um on {width / GRID:.2f} um, ratio {ratio:.3f}) at "
                    f"({spot / GRID:.3f}, {rail / GRID:.3f}); the table's largest piece of that rail {listed:.4f} mA")
                if over:
                    examples = "; ".join(f"y {entry[2] / GRID:.3f} um {entry[1]:.4f} mA ratio {entry[0]:.3f}"
                                         for entry in sorted(over, reverse=True)[:EXAMPLES])
                    misses.append(f"{net}: follow-pin rails over the {RAIL_LAYER} limit, {len(over)} in all, worst "
                                  f"{examples}")

            total = sum(taps)
            error_pct = 100 * (total - expected) / expected
            say(f"  sum {total:.3f} mA, {expected:.3f} mA expected from the power ({error_pct:+.2f}%, at most "
                f"{TAP_TOLERANCE_PCT:g}%)")
            if abs(error_pct) > TAP_TOLERANCE_PCT:
                misses.append(f"{net}: the taps carry {total:.3f} mA, not {expected:.3f} mA")
    except (CheckError, OSError, ValueError, IndexError, KeyError, subprocess.SubprocessError) as error:
        say(f"grid current: check failed: {error}")
        write_report(args.out, lines)
        sys.exit(1)

    # worst resistor of each layer, wires in mA/um and via arrays in mA a cut
    say(f"worst of each layer, at {args.power_scale} times the power")
    for layer in stack:
        if limits.get(layer) is None:
            continue
        if layer not in result["worst"]:
            say(f"  {layer:9s}  no resistor on the layer")
            continue
        value, ratio, text, unit = result["worst"][layer]
        say(f"  {layer:9s}  {value:8.4f} {unit:6s}  ratio {ratio:.3f}  kit {limits[layer]:g}  {text}")

    for layer, entries in result["over"].items():
        worst = "; ".join(text for _, text in sorted(entries, reverse=True)[:EXAMPLES])
        misses.append(f"{layer} over its limit, {len(entries)} in all, worst {worst}")
    if result["unmatched"]:
        misses.append(f"resistors on no shape, {result['unmatched']} in all, for example "
                      f"{'; '.join(result['examples'])}")
    if result["unparsed"]:
        misses.append(f"lines not read, {len(result['unparsed'])} in all, for example "
                      f"{'; '.join(result['unparsed'][:EXAMPLES])}")
    for miss in misses:
        say(f"  miss: {miss}")
    say(f"grid current: {'FAIL' if misses else 'PASS'}")
    write_report(args.out, lines)
    sys.exit(1 if misses else 0)


def write_report(path, lines):
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
