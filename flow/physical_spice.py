#!/usr/bin/env python3
"""Physical netlist of a level in CDL for the kit's LVS deck, the layout with its macros as black boxes, a run
of the deck within limits of time and memory, and the checks on the deck's result."""

import argparse
import os
import re
import sys
from collections import Counter

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.#=])
""", re.S | re.X)

SAFE = re.compile(r"[^A-Za-z0-9_.\[\]<>!]")
DIRECTIONS = ("input", "output", "inout")

# wiring layers of the kit (metals, vias and top metals) and the datatypes a black box keeps on them:
# drawing, pin, fill, slit and text
METALS = (8, 10, 30, 50, 67, 126, 134)
VIAS = (19, 29, 49, 66, 125, 133)
WIRING = {(layer, datatype) for layer in METALS for datatype in (0, 2, 22, 24, 25)} | {(via, 0) for via in VIAS}

MATCH = "INFO : Congratulations! Netlists match."
MISMATCH = "ERROR : Netlists don't match"


def fail(message):
    sys.exit(f"physical spice: {message}")


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"cannot read the netlist at line {line}: {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return None
        kind, value = self.items[self.index]
        return "\\" + value if kind == "escaped" else value

    def take(self, expected=None):
        if self.index >= len(self.items):
            fail("the netlist ends early")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            fail(f"expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            fail(f"expected a bit index, found {value!r}")
        return int(value)

    def skip_statement(self):
        while self.take()[1] != ";":
            pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def read_range(parser):
    if parser.peek() != "[":
        return None
    parser.take("[")
    msb = parser.integer()
    parser.take(":")
    lsb = parser.integer()
    parser.take("]")
    return msb, lsb


def read_declaration(parser, module, keyword):
    while parser.peek() in ("wire", "reg", "signed"):
        parser.take()
    span = read_range(parser)
    while True:
        name = parser.identifier()
        if span:
            module.ranges[name] = span
        if keyword in DIRECTIONS:
            module.directions[name] = keyword
        if parser.peek() != ",":
            break
        parser.take(",")
        if parser.peek() in DIRECTIONS:
            break


def read_expression(parser, module, where):
    if parser.peek() == "{":
        parser.take("{")
        bits = []
        while True:
            bits += read_expression(parser, module, where)
            if parser.peek() == "}":
                parser.take("}")
                return bits
            parser.take(",")
    kind, value = parser.take()
    if kind == "number":
        fail(f"{where}: constant {value} on a pin; a physical netlist ties pins through tie cells")
    if kind not in ("name", "escaped"):
        fail(f"{where}: cannot read the connection at {value!r}")
    if parser.peek() != "[":
        return module.bits(value)
    parser.take("[")
    first = parser.integer()
    if parser.peek() == ":":
        parser.take(":")
        second = parser.integer()
        parser.take("]")
        step = -1 if first >= second else 1
        return [(value, index) for index in range(first, second + step, step)]
    parser.take("]")
    return [(value, first)]


def read_instance(parser, module, cell):
    name = parser.identifier()
    where = f"instance {name} ({cell})"
    parser.take("(")
    pins = {}
    while parser.peek() != ")":
        if parser.peek() != ".":
            fail(f"{where}: connections by position cannot be mapped to pins")
        parser.take(".")
        pin = parser.identifier()
        parser.take("(")
        pins[pin] = [] if parser.peek() == ")" else read_expression(parser, module, f"{where} pin {pin}")
        parser.take(")")
        if parser.peek() == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")
    module.instances.append((name, cell, pins))


def read_module(path, top):
    parser = Parser(open(path).read())
    modules = []
    while parser.peek() is not None:
        if parser.take()[1] != "module":
            continue
        module = Module(parser.identifier())
        modules.append(module.name)
        if parser.peek() == "#":
            fail(f"module {module.name}: parameters are not supported")
        if parser.peek() == "(":
            parser.take("(")
            while parser.peek() != ")":
                if parser.peek() in DIRECTIONS:
                    keyword = parser.take()[1]
                    start = len(module.directions)
                    read_declaration(parser, module, keyword)
                    module.ports += list(module.directions)[start:]
                    continue
                module.ports.append(parser.identifier())
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
        parser.take(";")
        while parser.peek() != "endmodule":
            keyword = parser.peek()
            if keyword is None:
                fail(f"module {module.name} has no endmodule")
            if keyword in DIRECTIONS or keyword == "wire":
                parser.take()
                read_declaration(parser, module, keyword)
                parser.take(";")
            elif keyword == "assign":
                fail(f"module {module.name}: assign joins two nets, which no device of the layout does")
            elif keyword in ("supply0", "supply1", "tri"):
                parser.skip_statement()
            else:
                cell = parser.identifier()
                if parser.peek() == "#":
                    fail(f"instance of {cell} in {module.name}: parameters are not supported")
                read_instance(parser, module, cell)
        parser.take("endmodule")
        if module.name == top:
            return module
    fail(f"no module {top} in {path} (found {', '.join(modules) or 'none'})")


class Subcircuit:
    def __init__(self, name, pins, path):
        self.name = name
        self.pins = pins
        self.path = path
        self.outputs = []
        self.calls = []
        self.text = []


def read_subcircuits(paths):
    subcircuits = {}
    order = []
    for path in paths:
        lines = []
        for raw in open(path):
            if raw.startswith("+") and lines:
                lines[-1][0] += " " + raw[1:].strip()
                lines[-1][1].append(raw)
            else:
                lines.append([raw.strip(), [raw]])
        current = None
        for line, text in lines:
            words = line.split()
            if words and words[0].upper() == ".SUBCKT":
                name = words[1]
                pins = [word for word in words[2:] if "=" not in word]
                if name in subcircuits:
                    if subcircuits[name].pins != pins:
                        fail(f"subcircuit {name} is defined twice with other pins ({subcircuits[name].path}, {path})")
                    current = None
                    continue
                current = subcircuits[name] = Subcircuit(name, pins, path)
                order.append(name)
            if current is None:
                continue
            current.text += text
            if words and words[0].upper() == "*.PININFO":
                current.outputs = [word.rsplit(":", 1)[0] for word in words[1:] if word.endswith(":O")]
            elif words and words[0][0] in "xX":
                call = [word for word in words[1:] if "=" not in word and word != "/"]
                current.calls.append(call[-1])
            elif words and words[0].upper() == ".ENDS":
                current = None
    return subcircuits, order


def bus_pins(pins, name):
    indexed = []
    for position, pin in enumerate(pins):
        match = re.fullmatch(re.escape(name) + r"[<\[](\d+)[>\]]", pin)
        if match:
            indexed.append((int(match.group(1)), position))
    return [position for index, position in sorted(indexed, reverse=True)]


def pin_bits(where, subcircuit, connections):
    bits_by_pin = [None] * len(subcircuit.pins)
    for pin, bits in connections.items():
        positions = [subcircuit.pins.index(pin)] if pin in subcircuit.pins else bus_pins(subcircuit.pins, pin)
        if not positions:
            fail(f"{where}: pin {pin} has no counterpart in subcircuit {subcircuit.name}")
        if bits and len(bits) != len(positions):
            fail(f"{where}: pin {pin} has {len(positions)} bits in subcircuit {subcircuit.name}, "
                 f"the netlist gives {len(bits)}")
        for position, bit in zip(positions, bits):
            bits_by_pin[position] = bit
    return bits_by_pin


class Names:
    def __init__(self):
        self.taken = set()

    def claim(self, wanted):
        base = SAFE.sub("_", wanted)
        name = base
        count = 1
        while name.upper() in self.taken:
            name = f"{base}_{count}"
            count += 1
        self.taken.add(name.upper())
        return name


def spice_bit(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def swap_outputs(module, subcircuits, cell):
    candidates = []
    for number, (name, master, pins) in enumerate(module.instances):
        if master != cell:
            continue
        driven = [pin for pin in subcircuits[cell].outputs if len(pins.get(pin, [])) == 1]
        if driven:
            candidates.append((number, driven[0]))
    loads = Counter(bit for _, _, pins in module.instances for bits in pins.values() for bit in bits)
    for first in range(len(candidates)):
        for second in range(first + 1, len(candidates)):
            (one, pin_one), (two, pin_two) = candidates[first], candidates[second]
            net_one = module.instances[one][2][pin_one]
            net_two = module.instances[two][2][pin_two]
            inputs_one = [bit for pin, bits in module.instances[one][2].items() if pin != pin_one for bit in bits]
            inputs_two = [bit for pin, bits in module.instances[two][2].items() if pin != pin_two for bit in bits]
            if net_one[0] in inputs_two or net_two[0] in inputs_one:
                continue
            if net_one != net_two and loads[net_one[0]] != loads[net_two[0]]:
                module.instances[one][2][pin_one] = net_two
                module.instances[two][2][pin_two] = net_one
                print(f"physical spice: swapped {module.instances[one][0]}.{pin_one} ({spice_bit(net_one[0])}) "
                      f"with {module.instances[two][0]}.{pin_two} ({spice_bit(net_two[0])})")
                return
    fail(f"no two {cell} outputs with different loads to swap")


def write_spice(module, subcircuits, order, boxes, path):
    names = Names()
    nets = {}

    def net(bit):
        if bit not in nets:
            nets[bit] = names.claim(spice_bit(bit))
        return nets[bit]

    ports = [bit for port in module.ports for bit in module.bits(port)]
    for bit in ports:
        spice = net(bit)
        if spice != spice_bit(bit):
            fail(f"port {spice_bit(bit)} cannot keep its name in SPICE (it would be {spice})")

    instance_names = Names()
    floating = 0
    lines = []
    for name, cell, connections in module.instances:
        where = f"instance {name} ({cell})"
        if cell not in subcircuits:
            fail(f"{where}: no subcircuit {cell} in the CDL files")
        pins = subcircuits[cell].pins
        order_of_pins = [None if bit is None else net(bit) for bit in pin_bits(where, subcircuits[cell], connections)]
        for position, pin in enumerate(pins):
            if order_of_pins[position] is None:
                order_of_pins[position] = names.claim(f"{name}.{pin}.nc")
                floating += 1
        lines.append(wrap(["X" + instance_names.claim(name)] + order_of_pins + [cell]))

    # subcircuits in use and those they call
    used = set()
    pending = [cell for _, cell, _ in module.instances]
    while pending:
        cell = pending.pop()
        if cell in used:
            continue
        used.add(cell)
        if cell not in subcircuits:
            fail(f"subcircuit {cell}, called inside another, is in none of the CDL files")
        if cell not in boxes:
            pending += subcircuits[cell].calls

    with open(path, "w") as out:
        out.write(f"* {module.name}: physical netlist for LVS\n")
        for cell in (cell for cell in order if cell in used):
            subcircuit = subcircuits[cell]
            if cell in boxes:
                out.write(f"\n* {cell}: black box, pins alone\n")
                out.write(wrap([".SUBCKT", cell] + subcircuit.pins) + f"\n.ENDS {cell}\n")
            else:
                out.write(f"\n* {cell} from {os.path.basename(subcircuit.path)}\n")
                out.write("".join(subcircuit.text))
        out.write("\n" + wrap([".SUBCKT", module.name] + [nets[bit] for bit in ports]) + "\n")
        out.write("\n".join(lines) + "\n")
        out.write(f".ENDS {module.name}\n")

    cells = Counter(cell for _, cell, _ in module.instances)
    print(f"physical spice {module.name}: {len(module.instances)} instances of {len(cells)} cells "
          f"({len(boxes & set(cells))} as black boxes), {len(ports)} ports, {len(nets)} nets, "
          f"{floating} unconnected pins on floating nets")


def wrap(words, width=100):
    lines = [words[0]]
    for word in words[1:]:
        if len(lines[-1]) + len(word) + 1 > width:
            lines.append("+ " + word)
        else:
            lines[-1] += " " + word
    return "\n".join(lines)


def macro_tree(path, name):
    import klayout.db as db

    source = db.Layout()
    source.read(path)
    if source.cell(name) is None:
        fail(f"no cell {name} in {path}")
    tree = db.Layout()
    tree.dbu = source.dbu
    tree.create_cell(name).copy_tree(source.cell(name))
    for layer in list(tree.layer_indexes()):
        if all(cell.shapes(layer).is_empty() for cell in tree.each_cell()):
            tree.delete_layer(layer)
    return tree


def black_box(layout_path, macro_paths, output):
    import klayout.db as db

    layout = db.Layout()
    layout.read(layout_path)
    trees = []
    for path in macro_paths:
        kit = db.Layout()
        kit.read(path)
        for top in kit.top_cells():
            name = top.name
            cell = layout.cell(name)
            if cell is None:
                fail(f"{layout_path} holds no macro {name}")
            differences = []
            diff = db.LayoutDiff()
            for event in ("cell_in_a_only", "cell_in_b_only", "layer_in_a_only", "layer_in_b_only",
                          "polygon_in_a_only", "polygon_in_b_only", "text_in_a_only", "text_in_b_only",
                          "instance_in_a_only", "instance_in_b_only", "box_in_a_only", "box_in_b_only",
                          "path_in_a_only", "path_in_b_only"):
                getattr(diff, "on_" + event)(lambda *args, event=event: differences.append(event))
            # The kit's two macros have cells of the same names, which a layout holding both keeps once, with
            # every shape twice. So cells are paired by name, and a shape drawn twice counts as one.
            ours = macro_tree(layout_path, name)
            theirs = macro_tree(path, name)
            if not diff.compare(ours.cell(name), theirs.cell(name), db.LayoutDiff.IgnoreDuplicates):
                fail(f"macro {name} in {layout_path} differs from {path}: {', '.join(sorted(set(differences)))}")
            trees.append((name, path, {cell.cell_index()} | set(cell.called_cells())))

    inside = set().union(*(tree for _, _, tree in trees))
    for name, path, tree in trees:
        for index in tree - {layout.cell(name).cell_index()}:
            outside = set(layout.cell(index).each_parent_cell()) - inside
            if outside:
                fail(f"cell {layout.cell(index).name} of macro {name} is also placed outside the macros")
    for name, path, tree in trees:
        cleared = 0
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            if (info.layer, info.datatype) in WIRING:
                continue
            for index in tree:
                shapes = layout.cell(index).shapes(layer)
                cleared += shapes.size()
                shapes.clear()
        print(f"black box {name}: same as {os.path.basename(path)}, {len(tree)} cells, "
              f"{cleared} shapes off the wiring layers removed")
    layout.write(output)


def def_placements(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placements = {}
    for name, cell, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        placements[(cell, round(int(x) / units, 3), round(int(y) / units, 3))] = name.replace("\\", "")
    return placements


def macro_pins(lvsdb, layout_path, def_path, netlist, module_name, cdl_paths, macros, limit):
    import klayout.db as db

    # the layer each label layer is connected to, from the connections the database records
    head = open(lvsdb).read(1 << 20)
    origin = dict(re.findall(r"^ L\((\w+) '(\d+/\d+)'\)", head, re.M))
    conductor = {}
    for names in re.findall(r"^ C\(([\w ]+)\)", head, re.M):
        first, *others = names.split()
        if origin.get(first, "").endswith("/25"):
            conductor[origin[first]] = next(name for name in others if name != first)
    lvs = db.LayoutVsSchematic()
    lvs.read(lvsdb)

    layout = db.Layout()
    layout.read(layout_path)
    top = layout.top_cell()
    boundary = layout.find_layer(189, 4)
    placements = def_placements(def_path)

    def placed(cell_name, trans):
        box = trans * layout.cell(cell_name).dbbox_per_layer(boundary)
        return placements.get((cell_name, round(box.left, 3), round(box.bottom, 3)))

    module = read_module(netlist, module_name)
    subcircuits, _ = read_subcircuits(cdl_paths)
    ports = {bit for port in module.ports for bit in module.bits(port)}
    loads = {}
    connections_of = {}
    for name, cell, connections in module.instances:
        connections_of[name] = (cell, connections)
        if cell in macros:
            continue
        for pin, bits in connections.items():
            for bit in bits:
                loads.setdefault(bit, set()).add((name, pin))

    checked = 0
    wrong = []
    for instance in top.each_inst():
        cell_name = instance.cell.name
        if cell_name not in macros:
            continue
        name = placed(cell_name, instance.dcplx_trans)
        if name not in connections_of:
            fail(f"macro {cell_name} at {instance.dcplx_trans.disp} is no instance of the netlist")
        bits = dict(zip(subcircuits[cell_name].pins, pin_bits(name, subcircuits[cell_name], connections_of[name][1])))
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            label_layer = f"{info.layer}/{info.datatype}"
            for shape in instance.cell.shapes(layer).each(db.Shapes.STexts):
                pin = shape.text.string
                bit = bits.get(pin)
                point = instance.dcplx_trans * shape.text.trans.disp.to_dtype(layout.dbu).to_p()
                net = lvs.probe_net(lvs.layer_by_name(conductor[label_layer]), point) if label_layer in conductor else None
                if bit is None or net is None or net.circuit().name != top.name:
                    wrong.append(f"{name}.{pin}: {'no net in the netlist' if bit is None else 'no net of the layout'}")
                    continue
                if bit in ports:
                    found = net.expanded_name()
                    expected = spice_bit(bit)
                else:
                    found = set()
                    for reference in net.each_subcircuit_pin():
                        subcircuit = reference.subcircuit()
                        found.add((placed(subcircuit.circuit_ref().name, subcircuit.trans), reference.pin().name()))
                    expected = loads.get(bit, set())
                checked += 1
                if found != expected:
                    shown = sorted(found)[:4] if isinstance(found, set) else found
                    wanted = sorted(expected)[:4] if isinstance(expected, set) else expected
                    wrong.append(f"{name}.{pin} on {spice_bit(bit)}: the layout joins {shown}, the netlist {wanted}")
    for line in wrong[:limit]:
        print("  " + line)
    if wrong:
        fail(f"{len(wrong)} of the macro pins are not on the nets of the netlist")
    if not checked:
        fail("no macro pin was checked")
    print(f"macro pins: {checked} labels on {', '.join(sorted(macros))}, each on its net of the netlist")


# exit statuses of a run stopped at its limits, read by the make recipe
OUT_OF_TIME = 124
OUT_OF_MEMORY = 125


def resident_memory(session):
    total = 0
    page = os.sysconf("SC_PAGE_SIZE") // 1024
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            if int(fields[3]) != session:
                continue
            with open(f"/proc/{entry}/statm") as statm:
                total += int(statm.read().split()[1]) * page
        except (OSError, IndexError, ValueError):
            continue
    return total


def run_within(command, seconds, kilobytes, log):
    import signal
    import subprocess
    import time

    # The deck runs in a session of its own, so that a stop takes KLayout as well as run_lvs.py, and the
    # memory counted is that of all its processes. A limit on address space instead leaves KLayout hung
    # on a failed allocation in a worker thread.
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
    start = time.monotonic()
    while True:
        if process.poll() is not None:
            status = process.returncode if process.returncode >= 0 else 128 - process.returncode
            break
        if resident_memory(process.pid) > kilobytes:
            status = OUT_OF_MEMORY
            break
        if time.monotonic() - start > seconds:
            status = OUT_OF_TIME
            break
        time.sleep(5)
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    process.wait()
    sys.exit(status)


def report(lvsdb, limit):
    import klayout.db as db

    lvs = db.LayoutVsSchematic()
    lvs.read(lvsdb)
    xref = lvs.xref()
    matched = ("Match", "MatchWithWarning")
    statuses = Counter()
    for pair in xref.each_circuit_pair():
        statuses[str(pair.status())] += 1
    print("circuits: " + ", ".join(f"{count} {status}" for status, count in sorted(statuses.items())))
    wrong = []
    for pair in xref.each_circuit_pair():
        if str(pair.status()) in matched:
            continue
        layout = pair.first().name if pair.first() else "-"
        schematic = pair.second().name if pair.second() else "-"
        wrong.append(layout if layout != "-" else schematic)
        print(f"circuit {layout} / {schematic}: {pair.status()}")
        for kind, items in (("net", xref.each_net_pair(pair)), ("device", xref.each_device_pair(pair)),
                            ("subcircuit", xref.each_subcircuit_pair(pair)), ("pin", xref.each_pin_pair(pair))):
            unmatched = [item for item in items if str(item.status()) not in matched]
            for item in unmatched[:limit]:
                first = item.first().expanded_name() if item.first() else "-"
                second = item.second().expanded_name() if item.second() else "-"
                print(f"  {kind} {first} / {second}: {item.status()}")
            if len(unmatched) > limit:
                print(f"  ... {len(unmatched) - limit} more {kind}s")
    return wrong


def verdict(run, top, expect, limit):
    log = os.path.join(run, f"{top}.log")
    lvsdb = os.path.join(run, f"{top}.lvsdb")
    for path in (log, lvsdb):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"LVS left no {path}")
    lines = open(log).read().splitlines()
    errors = [line for line in lines if "ERROR" in line and MISMATCH not in line]
    for line in lines:
        if MATCH in line or MISMATCH in line or "Total Run time" in line:
            print(line)
    if errors:
        print("\n".join(errors[:limit]))
        fail(f"LVS reported {len(errors)} errors besides the verdict")
    matches = sum(MATCH in line for line in lines)
    mismatches = sum(MISMATCH in line for line in lines)
    if matches + mismatches != 1:
        fail(f"LVS gave {matches} match and {mismatches} mismatch verdicts, not one")
    wrong = report(lvsdb, limit)
    found = "match" if matches else "mismatch"
    if found != expect:
        fail(f"{top}: netlists {'match' if matches else 'do not match'}, {expect} expected")
    if expect == "match" and wrong:
        fail(f"{top}: the deck reports a match with {', '.join(wrong)} unmatched")
    if expect == "mismatch" and wrong != [top]:
        fail(f"{top}: the mismatch must lie in {top} alone, not in {', '.join(wrong) or 'no circuit'}")
    print(f"physical lvs {top}: {found}, as expected")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    spice = commands.add_parser("spice", help="write the CDL netlist of a physical Verilog netlist")
    spice.add_argument("netlist")
    spice.add_argument("--module", required=True)
    spice.add_argument("--cdl", action="append", default=[], help="CDL file with the cells' subcircuits")
    spice.add_argument("--box-cdl", action="append", default=[],
                       help="CDL file of macros that the netlist gives as black boxes, pins alone")
    spice.add_argument("--output", required=True)
    spice.add_argument("--swap-outputs", metavar="CELL", help="swap the outputs of two instances of CELL")
    box = commands.add_parser("box", help="copy a layout with its macros reduced to their wiring")
    box.add_argument("layout")
    box.add_argument("--macro-gds", action="append", required=True)
    box.add_argument("--output", required=True)
    pins = commands.add_parser("pins", help="hold the nets at the macros' pins in an LVS run to the netlist")
    pins.add_argument("lvsdb")
    pins.add_argument("--layout", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--module", required=True)
    pins.add_argument("--cdl", action="append", required=True)
    pins.add_argument("--macro", action="append", required=True)
    pins.add_argument("--limit", type=int, default=10)
    limit = commands.add_parser("limit", help="run a command within limits of time and memory")
    limit.add_argument("--seconds", type=int, required=True)
    limit.add_argument("--memory", type=int, required=True, help="kB resident, all processes together")
    limit.add_argument("--log", required=True, help="file for the command's output")
    limit.add_argument("command_line", nargs=argparse.REMAINDER, metavar="command")
    check = commands.add_parser("verdict", help="read the result of one LVS run")
    check.add_argument("run")
    check.add_argument("--top", required=True)
    check.add_argument("--expect", choices=("match", "mismatch"), required=True)
    check.add_argument("--limit", type=int, default=10)
    args = parser.parse_args()

    if args.command == "box":
        black_box(args.layout, args.macro_gds, args.output)
        return
    if args.command == "pins":
        macro_pins(args.lvsdb, args.layout, args.def_file, args.netlist, args.module, args.cdl, set(args.macro),
                   args.limit)
        return
    if args.command == "limit":
        run_within(args.command_line, args.seconds, args.memory, args.log)
    if args.command == "verdict":
        verdict(args.run, args.top, args.expect, args.limit)
        return
    subcircuits, order = read_subcircuits(args.cdl + args.box_cdl)
    boxes = set(read_subcircuits(args.box_cdl)[0]) - set(read_subcircuits(args.cdl)[0])
    module = read_module(args.netlist, args.module)
    if args.swap_outputs:
        swap_outputs(module, subcircuits, args.swap_outputs)
    write_spice(module, subcircuits, order, boxes, args.output)


if __name__ == "__main__":
    main()
