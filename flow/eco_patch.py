#!/usr/bin/env python3
"""Metal-only ECO of a routed level on its spare cells.

The new synthesized netlist and the layout's netlist are simulated on the same random words, with every
register output, macro output and input port as a shared leaf. Endpoints whose signature differs, and
registers that only the new netlist has, are the change. A changed endpoint is first sought as a small
function of the net that its pin reads now and of a few nets of its cone. Failing that, its cone is walked
back in the new netlist to nets whose signature some layout net has, and only what lies in front of them
is built, on the nearest free spares.
"""

import argparse
import fnmatch
import glob
import itertools
import json
import os
import re
import sys

import numpy as np

from eco_netlist import Instance, Library, Module, Netlist, compile_function, read_verilog, signature

WORDS = 256
FANOUT_LIMIT = 8

# A net is reused only where its signature has at least this many minority bits: a rare function (a wide
# comparison, say) could otherwise match an unrelated net, or a constant, on every word drawn.
LEAST_MINORITY = 32

# a target's new function is sought over its old net and at most this many nets in all
RESUBSTITUTION_INPUTS = 4

SPARE = re.compile(r"spare_(\d+)_([a-z]+)(\d+)$")
SPARE_TIE = re.compile(r"spare_(\d+)_(low|high)(\d+)$")


def fail(message):
    print(f"eco patch: {message}", file=sys.stderr)
    sys.exit(1)


def popcount(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


def reliable(value):
    ones = popcount(value)
    return min(ones, value.size * 64 - ones) >= LEAST_MINORITY


def read_netlists(settings):
    library = Library(settings["liberty"], settings["lef"])
    holds = settings["holds"]
    new = Netlist(read_verilog(settings["new"], library.pin_order), library, holds)
    layout = Netlist(read_verilog(settings["layout"], library.pin_order), library, holds)
    return library, new, layout


def ignored(key, patterns):
    """Output ports by name, and macro or block input pins as INSTANCE/PIN."""
    name = key[1] if key[0] == "port" else f"{key[1]}/{key[2]}" if key[0] == "pin" else None
    return name is not None and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def differences(new, layout, seed, patterns, left_out=()):
    """Endpoints of the new netlist whose signature the layout does not give, and those it lacks."""
    new_ends = new.endpoints(new.simulate(seed, WORDS), WORDS)
    layout_ends = layout.endpoints(layout.simulate(seed, WORDS), WORDS)
    changed = []
    for key, value in new_ends.items():
        if ignored(key, patterns) or key[1] in left_out:
            continue
        if key not in layout_ends or not np.array_equal(value, layout_ends[key]):
            changed.append(key)
    return sorted(changed)


def verilog_function(text, nets):
    expression = compile_function(text)
    expression = re.sub(r"v\['([^']+)'\]", lambda match: nets[match.group(1)], expression)
    return expression.replace("ONES", "1'b1").replace("ZEROS", "1'b0")


def describe(key):
    return " ".join(str(part) for part in key)


# cone

def cone(args):
    settings = {"new": args.new, "layout": args.layout, "liberty": args.liberty, "lef": args.lef,
                "holds": dict((name, int(value)) for name, value in (hold.split("=") for hold in args.hold)),
                "ignore": args.ignore, "seed": args.seed}
    library, new, layout = read_netlists(settings)
    changed = differences(new, layout, args.seed, args.ignore)
    if not changed:
        fail("the new netlist gives every endpoint of the layout; nothing to change")

    new_values = new.simulate(args.seed, WORDS)
    layout_values = layout.simulate(args.seed, WORDS)
    everywhere = {}
    for net, value in layout_values.items():
        driver = layout.driver.get(net, ("",))[0]
        if net.startswith("1'b") or SPARE_TIE.match(driver):
            continue
        everywhere.setdefault(signature(value), []).append(net)

    # A net is reused only while it has room for another load. Where every layout net of a signature is at
    # the fanout limit, the cone is walked back past it and its logic rebuilt on spares.
    found = {}
    for key, nets in everywhere.items():
        open_nets = [net for net in nets if len(layout.loads.get(net, ())) < FANOUT_LIMIT]
        if open_nets:
            found[key] = open_nets

    # A new register that no endpoint of the layout reads, directly or through other new registers, is left
    # out: synthesis keeps some registers of the multipliers that the release's synthesis found redundant.
    added = {key[1] for key in changed if key[0] == "next" and key[1] not in layout.registers}
    readers = {}
    base = new.endpoints(new_values, WORDS)
    for name in added:
        redrawn = new.endpoints(new.simulate(args.seed, WORDS, redrawn={name}), WORDS)
        readers[name] = {key for key, value in base.items() if not np.array_equal(value, redrawn[key])}
    needed = set()
    while True:
        more = {name for name in added - needed
                if any(key[1] not in added or key[1] in needed for key in readers[name] if not ignored(key, args.ignore))}
        if not more:
            break
        needed |= more
    unread = sorted(added - needed)
    changed = [key for key in changed if key[1] not in unread]

    # the new registers, each on a spare flop
    registers = {}
    for key in changed:
        if key[0] == "next" and key[1] not in layout.registers:
            instance = new.registers[key[1]]
            cell = library.cells[instance.cell]
            outputs = {pin: cell.outputs[pin] == cell.state_names[1] for pin in cell.outputs if pin in instance.pins}
            registers[key[1]] = {"cell": instance.cell, "next_state": cell.next_state, "clear": cell.clear,
                                 "preset": cell.preset, "outputs": {pin: [instance.pins[pin], inverted]
                                                                    for pin, inverted in outputs.items()}}
    register_outputs = {}
    for name, register in registers.items():
        for pin, (net, inverted) in register["outputs"].items():
            register_outputs[net] = (name, inverted)

    # targets: a layout pin (or a new register's pin) and the new netlist's net that it must carry
    targets = []
    for key in changed:
        kind, name = key[0], key[1]
        if kind in ("next", "clock", "clear") and name in registers:
            pin = {"next": "D", "clock": "CLK", "clear": "RESET_B"}[kind]
            targets.append({"instance": None, "register": name, "pin": pin,
                            "net": new.registers[name].pins.get(pin, "1'b1"), "kind": kind})
        elif kind in ("enable", "clock") and name in new.gates:
            pin = "GATE" if kind == "enable" else "CLK"
            if name not in layout.gates:
                fail(f"clock gate {name} is new, and the spares hold no clock gate")
            targets.append({"instance": name, "pin": pin, "net": new.gates[name].pins[pin], "kind": kind})
        elif kind in ("next", "clock", "clear"):
            pin = {"next": "D", "clock": "CLK", "clear": "RESET_B"}[kind]
            targets.append({"instance": name, "pin": pin, "net": new.registers[name].pins[pin], "kind": kind})
        elif kind == "pin":
            targets.append({"instance": name, "pin": key[2], "net": new.macros[name].pins[key[2]], "kind": kind})
        elif kind == "port":
            driver = layout.driver.get(name)
            cell = library.cells.get(layout.instances[driver[0]].cell) if driver and driver[0] in layout.instances else None
            if cell is None or cell.outputs.get(driver[1]) != "A":
                fail(f"output {name} changed, and its layout driver is no buffer to rewire")
            targets.append({"instance": driver[0], "pin": "A", "net": name, "kind": kind})

    # each target's logic: a function of its old net and a few others if one fits, else its cone walked back
    logic = Cone(new, library, new_values, layout_values, found, register_outputs)
    outputs = {}
    wiring = []
    for target in targets:
        if target["kind"] in ("clock", "clear"):
            value = new_values.get(target["net"])
            if target["net"] == "1'b1" or value is None:
                target["candidates"] = []
                target["constant"] = "1'b1"
            else:
                candidates = everywhere.get(signature(value), [])
                if target["kind"] == "clock":
                    candidates = [net for net in candidates if clock_leaf(layout, net)]
                if not candidates:
                    fail(f"no layout net gives the {target['kind']} of {target.get('register') or target['instance']}")
                target["candidates"] = candidates
            wiring.append(target)
            continue
        port = f"out{len(outputs)}"
        outputs[port] = {key: target[key] for key in ("instance", "register", "pin", "kind") if key in target}
        old = layout.instances[target["instance"]].pins.get(target["pin"]) if target.get("instance") else None
        outputs[port]["expression"] = logic.resubstitute(target["net"], old) or logic.source(target["net"])
    inputs, wires = logic.inputs, logic.wires

    with open(args.out_verilog, "w") as handle:
        handle.write(cone_module(inputs, outputs, wires))
    plan = {"settings": settings, "changed": [describe(key) for key in changed], "unread": unread, "registers": registers,
            "inputs": inputs, "outputs": outputs, "wiring": wiring,
            "rebuilt": sorted({name for name, _ in wires.values()})}
    with open(args.out_plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"eco cone: {len(changed)} endpoints changed, {len(registers)} new registers, {len(wires)} cells "
          f"of the new netlist to rebuild, {len(inputs)} nets reused")
    for key in changed:
        print(f"  {describe(key)}")
    if unread:
        print(f"  left out, as no endpoint reads them: {', '.join(unread)}")


class Cone:
    """Logic of the new netlist in front of nets that the layout already has, as Verilog expressions over
    input ports, one port for each layout net (or new register) read."""

    def __init__(self, new, library, values, layout_values, found, register_outputs):
        self.new = new
        self.library = library
        self.values = values
        self.layout_values = layout_values
        self.found = found
        self.register_outputs = register_outputs
        self.inputs = {}
        self.ports = {}
        self.wires = {}
        self.sources = {}

    def port(self, key, entry):
        if key not in self.ports:
            self.ports[key] = f"in{len(self.inputs)}"
            self.inputs[self.ports[key]] = entry
        return self.ports[key]

    def constant(self, net):
        driver = self.new.driver.get(net)
        instance = self.new.instances.get(driver[0]) if driver else None
        cell = self.library.cells.get(instance.cell) if instance else None
        text = cell.outputs.get(driver[1]) if cell else None
        return "1'b" + text if text in ("0", "1") else None

    def source(self, net):
        if net in self.sources:
            return self.sources[net]
        value = self.values.get(net)
        driver = self.new.driver.get(net)
        if net in ("1'b0", "1'b1"):
            result = net
        elif self.constant(net):
            result = self.constant(net)
        elif net in self.register_outputs:
            name, inverted = self.register_outputs[net]
            port = self.port(("register", name), {"kind": "register", "register": name})
            result = f"~{port}" if inverted else port
        elif value is not None and reliable(value) and signature(value) in self.found:
            result = self.port(signature(value), {"kind": "net", "candidates": self.found[signature(value)]})
        elif value is not None and reliable(value) and signature(~value) in self.found:
            result = "~" + self.port(signature(~value), {"kind": "net", "candidates": self.found[signature(~value)]})
        elif driver and driver[0] == "assign":
            result = self.source(driver[1])
        elif driver and driver[0] in self.new.instances:
            instance = self.new.instances[driver[0]]
            cell = self.library.cells.get(instance.cell)
            if cell is None or not cell.combinational:
                fail(f"{net} comes from {instance.name} ({instance.cell}), which no layout net gives and no "
                     "spare replaces")
            nets = {pin: self.source(instance.pins.get(pin, "1'b0")) for pin in cell.inputs}
            result = f"w{len(self.wires)}"
            self.wires[result] = (instance.name, verilog_function(cell.outputs[driver[1]], nets))
        else:
            fail(f"no layout net gives {net}, and it has no driver to rebuild")
        self.sources[net] = result
        return result

    def resubstitute(self, net, old):
        """The target as a function of the layout net that its pin reads now, the new registers and at most
        two more nets of its walked-back cone, where the patterns show such a function; else None."""
        if old is None or old not in self.layout_values:
            return None
        trial = Cone(self.new, self.library, self.values, self.layout_values, self.found, self.register_outputs)
        trial.source(net)
        registers = [entry for entry in trial.inputs.values() if entry["kind"] == "register"]
        others = [entry for entry in trial.inputs.values() if entry["kind"] == "net"]
        value = self.layout_values[old]
        old_entry = {"kind": "net", "candidates": self.found.get(signature(value), [old]) if reliable(value) else [old]}
        extras = [[]] + [[entry] for entry in others] + [list(pair) for pair in itertools.combinations(others, 2)]
        for extra in extras:
            support = [old_entry] + registers + extra
            if len(support) > RESUBSTITUTION_INPUTS:
                continue
            table = truth_table(self.values[net], [self.entry_value(entry) for entry in support])
            if table is None:
                continue
            names = [self.port(self.entry_key(entry), entry) for entry in support]
            return sum_of_products(table, names)
        return None

    def entry_key(self, entry):
        if entry["kind"] == "register":
            return ("register", entry["register"])
        if len(entry["candidates"]) == 1:
            return ("net", entry["candidates"][0])
        return signature(self.layout_values[entry["candidates"][0]])

    def entry_value(self, entry):
        if entry["kind"] == "register":
            net, inverted = next((net, inverted) for net, (name, inverted) in self.register_outputs.items()
                                 if name == entry["register"])
            return ~self.values[net] if inverted else self.values[net]
        return self.layout_values[entry["candidates"][0]]


def truth_table(target, support):
    """Each row's value where the support decides the target on every pattern, None for rows never seen;
    None in all if it does not."""
    bits = [np.unpackbits(value.view(np.uint8)) for value in support]
    row = np.zeros(bits[0].size, dtype=np.int64)
    for index, column in enumerate(bits):
        row |= column.astype(np.int64) << index
    result = np.unpackbits(target.view(np.uint8))
    table = []
    for index in range(1 << len(support)):
        seen = result[row == index]
        if seen.size == 0:
            table.append(None)
        elif seen.min() != seen.max():
            return None
        else:
            table.append(int(seen[0]))
    return table


def sum_of_products(table, names):
    terms = []
    for index, value in enumerate(table):
        if value:
            terms.append("(" + " & ".join(name if index >> bit & 1 else f"~{name}"
                                          for bit, name in enumerate(names)) + ")")
    return " | ".join(terms) if terms else "1'b0"


def clock_leaf(netlist, net):
    loads = netlist.loads.get(net, [])
    if not loads:
        return False
    for name, pin in loads:
        instance = netlist.instances.get(name)
        cell = netlist.library.cells.get(instance.cell) if instance else None
        if cell is None or cell.state not in ("ff", "gate") or pin != "CLK":
            return False
    return True


def cone_module(inputs, outputs, wires):
    lines = [f"module eco_cone ({', '.join(list(inputs) + list(outputs))});"]
    lines += [f"  input {port};" for port in inputs]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  wire {wire};" for wire in wires]
    lines += [f"  assign {wire} = {expression};" for wire, (_, expression) in wires.items()]
    lines += [f"  assign {port} = {output['expression']};" for port, output in outputs.items()]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# layout: places and connections from the DEF

class Layout:
    def __init__(self, def_path, lef_paths):
        sizes = {}
        for path in lef_paths:
            macro = None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        macro = words[1]
                    elif words[:1] == ["SIZE"] and macro:
                        sizes[macro] = (float(words[1]), float(words[3]))
        self.cells = {}
        self.places = {}
        self.nets = {}
        self.pin_net = {}
        self.names = {}
        section = None
        statement = []
        units = 1000.0
        with open(def_path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                if words[0] in ("COMPONENTS", "NETS") and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    continue
                statement += words
                if words[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    self.component(statement, sizes, units)
                else:
                    self.net(statement)
                statement = []

    def component(self, words, sizes, units):
        name, cell = words[1].replace("\\", ""), words[2]
        self.names[name] = words[1]
        self.cells[name] = cell
        if "(" in words:
            at = words.index("(")
            width, height = sizes.get(cell, (0.0, 0.0))
            orientation = words[at + 4]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.places[name] = (float(words[at + 1]) / units + width / 2, float(words[at + 2]) / units + height / 2)

    def net(self, words):
        name = words[1].replace("\\", "")
        self.names[name] = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            instance, pin = words[index + 1].replace("\\", ""), words[index + 2]
            pins.append((instance, pin))
            if instance != "PIN":
                self.pin_net[(instance, pin)] = name
            index += 4
        self.nets[name] = pins

    def loads(self, net, drivers):
        return sum(1 for pin in self.nets.get(net, []) if pin not in drivers)

    def place_of_net(self, net, near):
        places = [self.places[instance] for instance, _ in self.nets.get(net, []) if instance in self.places]
        if not places:
            return near
        return min(places, key=lambda place: distance(place, near))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(places, default):
    places = [place for place in places if place is not None]
    if not places:
        return default
    return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))


# place

def place(args):
    with open(args.plan) as handle:
        plan = json.load(handle)
    settings = plan["settings"]
    library, new, layout = read_netlists(settings)
    mapped = read_verilog(args.mapped, library.pin_order)
    floor = Layout(args.def_file, args.cell_lef)

    # drivers in the layout, so that a net's loads can be counted
    drivers = set()
    for (instance, pin), net in floor.pin_net.items():
        if instance in layout.instances and layout.direction(layout.instances[instance], pin) == "output":
            drivers.add((instance, pin))
        elif instance not in layout.instances and pin in ("L_HI", "L_LO"):
            drivers.add((instance, pin))
    drivers |= {("PIN", port) for port, direction in layout.module.ports.items() if direction == "input"}

    # spare ties by the nets they drive, and free spares: inputs on those ties, outputs open
    ties = {net: SPARE_TIE.match(instance).group(2) for (instance, pin), net in floor.pin_net.items()
            if SPARE_TIE.match(instance) and (instance, pin) in drivers}
    free = {}
    for name, cell in floor.cells.items():
        match = SPARE.match(name)
        if not match or match.group(2) in ("low", "high") or not fnmatch.fnmatchcase(name, args.spares):
            continue
        pins = [(pin, net) for (instance, pin), net in floor.pin_net.items() if instance == name]
        inputs_tied = all(net in ties for pin, net in pins if (name, pin) not in drivers)
        outputs_open = all((name, pin) not in drivers or floor.loads(net, drivers) == 0 for pin, net in pins)
        if inputs_tied and outputs_open:
            free.setdefault(cell, []).append(name)

    # what the change takes
    gates = [instance for instance in mapped.instances if instance.cell not in ("sg13g2_tielo", "sg13g2_tiehi")]
    needed = {}
    for instance in gates:
        needed[instance.cell] = needed.get(instance.cell, 0) + 1
    flop_cell = args.flop_cell
    for name, register in plan["registers"].items():
        spare = library.cells[flop_cell]
        if register["next_state"] != spare.next_state or register["clear"] != spare.clear or register["preset"]:
            fail(f"new register {name} ({register['cell']}) does not fit a spare {flop_cell}")
        needed[flop_cell] = needed.get(flop_cell, 0) + 1
    short = [f"{count} {cell} and the level has {len(free.get(cell, []))} free"
             for cell, count in sorted(needed.items()) if count > len(free.get(cell, []))]
    if short:
        fail("not enough spares: the change needs " + "; ".join(short))

    # anchor: the pins that the change drives, else the drivers of the nets it reads
    anchor_places = [floor.places.get(output["instance"]) for output in plan["outputs"].values()]
    anchor_places += [floor.places.get(target["instance"]) for target in plan["wiring"]]
    anchor = mean(anchor_places, None)
    if anchor is None:
        anchor = mean([floor.place_of_net(candidate, (0, 0)) for entry in plan["inputs"].values()
                       if entry["kind"] == "net" for candidate in entry["candidates"][:1]], (0.0, 0.0))

    used = {}
    taken = set()

    def take(cell, near):
        choices = [name for name in free.get(cell, []) if name not in taken]
        name = min(choices, key=lambda spare: (distance(floor.places[spare], near), spare))
        taken.add(name)
        return name

    for name in plan["registers"]:
        used[("register", name)] = take(flop_cell, anchor)

    # gates from the outputs back, each near what it drives
    readers = {}
    for instance in gates:
        cell = library.cells[instance.cell]
        for pin in cell.inputs:
            readers.setdefault(instance.pins.get(pin), []).append(instance)
    output_nets = {}
    for port, output in plan["outputs"].items():
        output_nets.setdefault(resolve_assign(mapped, port), []).append(port)

    def place_of_target(output):
        if output.get("register"):
            return floor.places[used[("register", output["register"])]]
        return floor.places.get(output["instance"], anchor)

    pending = list(gates)
    while pending:
        progress = False
        for instance in list(pending):
            cell = library.cells[instance.cell]
            net = next(instance.pins[pin] for pin in cell.outputs if pin in instance.pins)
            loads = readers.get(net, [])
            if any(load in pending for load in loads):
                continue
            near = mean([floor.places[used[("gate", load.name)]] for load in loads] +
                        [place_of_target(plan["outputs"][port]) for port in output_nets.get(net, [])], anchor)
            used[("gate", instance.name)] = take(instance.cell, near)
            pending.remove(instance)
            progress = True
        if not progress:
            fail("the mapped cone has a loop")

    # connections: every pin of the change and the net it goes on
    edits = []
    added = {}
    removed = {}
    created = set()

    def connect(instance, pin, net):
        old = floor.pin_net.get((instance, pin))
        if old == net:
            return
        if old is not None:
            removed[old] = removed.get(old, 0) + 1
        added[net] = added.get(net, 0) + 1
        edits.append((instance, pin, net))

    def room(net):
        return floor.loads(net, drivers) + added.get(net, 0) - removed.get(net, 0) < FANOUT_LIMIT

    # mapped nets: gate outputs on new nets, cone inputs on a layout net each, constants on spare ties
    net_of = {}
    counter = 0
    for instance in gates:
        cell = library.cells[instance.cell]
        for pin in cell.outputs:
            if pin in instance.pins:
                counter += 1
                net_of[instance.pins[pin]] = f"eco_{counter}"
                created.add(net_of[instance.pins[pin]])
    for name in plan["registers"]:
        net_of[("register", name)] = "eco_" + re.sub(r"\W", "_", name.split("$")[0]).strip("_")
        created.add(net_of[("register", name)])

    def reading_place(net):
        places = [floor.places[used[("gate", reader.name)]] for reader in readers.get(net, [])]
        places += [place_of_target(plan["outputs"][port]) for port in output_nets.get(net, [])]
        return mean(places, anchor)

    # each cone input on the nearest of its layout nets that has room for the loads it takes
    reserved = {}
    for port, entry in plan["inputs"].items():
        net = resolve_assign(mapped, port)
        count = len(readers.get(net, [])) + len(output_nets.get(net, []))
        if entry["kind"] == "register":
            net_of[net] = net_of[("register", entry["register"])]
            continue
        near = reading_place(net)
        choices = [candidate for candidate in entry["candidates"]
                   if floor.loads(candidate, drivers) + reserved.get(candidate, 0) + count <= FANOUT_LIMIT]
        if not choices:
            fail(f"every net that gives cone input {port} ({', '.join(entry['candidates'][:4])}) already has "
                 f"{FANOUT_LIMIT} loads")
        net_of[net] = min(choices, key=lambda candidate: (distance(floor.place_of_net(candidate, near), near),
                                                          candidate))
        reserved[net_of[net]] = reserved.get(net_of[net], 0) + count

    def tie_net(kind, near):
        choices = [net for net, level in ties.items() if level == kind and room(net)]
        if not choices:
            fail(f"no spare tie {kind} net has room for another load")
        return min(choices, key=lambda net: (distance(floor.place_of_net(net, near), near), net))

    for instance in mapped.instances:
        if instance.cell in ("sg13g2_tielo", "sg13g2_tiehi"):
            pin = next(iter(instance.pins))
            net_of[instance.pins[pin]] = ("tie", "low" if instance.cell == "sg13g2_tielo" else "high")

    def layout_net(net, near):
        net = resolve_assign(mapped, net)
        if net in ("1'b0", "1'b1"):
            return tie_net("low" if net == "1'b0" else "high", near)
        target = net_of.get(net)
        if isinstance(target, tuple):
            return tie_net(target[1], near)
        if target is None:
            fail(f"mapped net {net} has no source")
        return target

    for instance in gates:
        spare = used[("gate", instance.name)]
        cell = library.cells[instance.cell]
        for pin in cell.inputs:
            connect(spare, pin, layout_net(instance.pins.get(pin, "1'b0"), floor.places[spare]))
        for pin in cell.outputs:
            if pin in instance.pins:
                connect(spare, pin, net_of[instance.pins[pin]])

    for name in plan["registers"]:
        connect(used[("register", name)], "Q", net_of[("register", name)])

    for port, output in plan["outputs"].items():
        instance = used[("register", output["register"])] if output.get("register") else output["instance"]
        connect(instance, output["pin"], layout_net(port, floor.places.get(instance, anchor)))

    # clock and reset: a net of the same signal near the pin, with room for it
    for target in plan["wiring"]:
        instance = used[("register", target["register"])] if target.get("register") else target["instance"]
        near = floor.places[instance]
        if target.get("constant"):
            connect(instance, target["pin"], tie_net("high" if target["constant"] == "1'b1" else "low", near))
            continue
        choices = [net for net in target["candidates"] if room(net)]
        if not choices:
            fail(f"no {target['kind']} net for {instance} has fewer than {FANOUT_LIMIT} loads")
        connect(instance, target["pin"], min(choices, key=lambda net: (distance(floor.place_of_net(net, near), near),
                                                                      net)))

    # every net touched stays within the fanout limit
    touched = sorted(set(added) | set(removed))
    over = [f"{net} ({floor.loads(net, drivers) + added.get(net, 0) - removed.get(net, 0)})" for net in touched
            if floor.loads(net, drivers) + added.get(net, 0) - removed.get(net, 0) > FANOUT_LIMIT]
    if over:
        fail(f"nets over {FANOUT_LIMIT} loads after the change: {', '.join(over)}")

    # the edited layout netlist against the new one, on words that the cone step never saw; each spare flop
    # takes the name of its register, so that both read the same leaf
    renamed = {spare: key[1] for key, spare in used.items() if key[0] == "register"}
    checked = Netlist(edited_module(layout.module, edits, renamed), library, settings["holds"])
    seed = settings["seed"] + 1
    wrong = differences(new, checked, seed, settings["ignore"], plan["unread"])
    with open(args.out_plan, "w") as handle:
        json.dump({"changed": plan["changed"], "registers": {name: used[("register", name)] for name in plan["registers"]},
                   "spares": [{"name": spare, "cell": floor.cells[spare], "x": floor.places[spare][0],
                               "y": floor.places[spare][1], "for": key[1]} for key, spare in sorted(used.items())],
                   "edits": edits, "nets": touched, "created": sorted(created),
                   "check": {"seed": seed, "patterns": WORDS * 64, "differences": [describe(key) for key in wrong]}},
                  handle, indent=1)
    if wrong:
        fail(f"simulation check: {len(wrong)} endpoints of the edited layout differ from the new netlist, "
             f"first {', '.join(describe(key) for key in wrong[:5])}")

    with open(args.out_tcl, "w") as handle:
        handle.write(edit_script(floor, edits, used, touched))
    print(f"eco place: {len(used)} spares, {len(edits)} pin connections, {len(touched)} nets touched; "
          f"edited netlist equals the new one on {WORDS * 64} fresh patterns")
    for key, spare in sorted(used.items()):
        print(f"  {spare} ({floor.cells[spare]}) at {floor.places[spare][0]:.2f} {floor.places[spare][1]:.2f} "
              f"for {key[1]}")


def resolve_assign(module, net):
    assigned = dict(module.assigns)
    seen = set()
    while net in assigned and net not in seen:
        seen.add(net)
        net = assigned[net]
    return net


def edited_module(module, edits, renamed):
    edited = Module(module.name)
    edited.ports = dict(module.ports)
    edited.assigns = list(module.assigns)
    changes = {}
    for instance, pin, net in edits:
        changes.setdefault(instance, {})[pin] = net
    for instance in module.instances:
        pins = dict(instance.pins)
        pins.update(changes.get(instance.name, {}))
        edited.instances.append(Instance(instance.cell, renamed.get(instance.name, instance.name), pins))
    return edited


def edit_script(floor, edits, used, touched):
    def quoted(name):
        return "{" + floor.names.get(name, name) + "}"

    lines = ["# the change, from flow/eco_patch.py", ""]
    lines.append("set eco_spares [list " + " ".join(quoted(name) for name in sorted(set(used.values()))) + "]")
    lines.append("set eco_nets [list " + " ".join(quoted(name) for name in touched) + "]")
    lines.append("set eco_pins [list \\")
    lines += [f"  {quoted(instance)} {pin} {quoted(net)} \\" for instance, pin, net in edits]
    lines.append("]")
    return "\n".join(lines) + "\n"


# check of the routed result

def check(args):
    with open(args.plan) as handle:
        plan = json.load(handle)
    with open(args.patch) as handle:
        patch = json.load(handle)
    settings = dict(plan["settings"], layout=args.layout)
    library, new, layout = read_netlists(settings)
    renamed = {spare: name for name, spare in patch["registers"].items()}
    checked = Netlist(edited_module(layout.module, [], renamed), library, settings["holds"])
    seed = settings["seed"] + 2
    wrong = differences(new, checked, seed, settings["ignore"], plan["unread"])
    if wrong:
        fail(f"check of {args.layout}: {len(wrong)} endpoints differ from the new netlist, first "
             f"{', '.join(describe(key) for key in wrong[:5])}")
    print(f"eco check: {args.layout} equals the new netlist on {WORDS * 64} patterns (seed {seed})")


# report

def def_routes(path):
    """{net: set of (layer, words)} for every routed net of a DEF, special nets left out."""
    routes = {}
    section = False
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                section = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not section:
                continue
            if words[0] == "-":
                name = words[1].replace("\\", "")
                routes[name] = set()
            for keyword in ("ROUTED", "NEW", "FIXED"):
                if keyword in words:
                    at = words.index(keyword)
                    via = next((word for word in words[at + 2:] if re.match(r"(Top)?Via\d", word)), None)
                    shape = " ".join(words[at + 1:]).rstrip(" ;")
                    for layer in VIA_LAYERS[re.match(r"(Top)?Via\d", via).group()] if via else [words[at + 1]]:
                        routes[name].add((layer, shape))
    return routes


# each via's cut and the metals it joins
VIA_LAYERS = {"Via1": ["Metal1", "Via1", "Metal2"], "Via2": ["Metal2", "Via2", "Metal3"],
              "Via3": ["Metal3", "Via3", "Metal4"], "Via4": ["Metal4", "Via4", "Metal5"],
              "TopVia1": ["Metal5", "TopVia1", "TopMetal1"], "TopVia2": ["TopMetal1", "TopVia2", "TopMetal2"]}


def timing_lines(folder):
    lines = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.log"))):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"timing (\S+) (\S+): setup wns (\S+) tns (\S+) hold wns (\S+) tns (\S+)", line)
                if match:
                    lines[(match.group(1), match.group(2))] = [float(value) for value in match.groups()[2:]]
    return lines


def report(args):
    with open(args.plan) as handle:
        plan = json.load(handle)
    with open(args.patch) as handle:
        patch = json.load(handle)
    before, after = def_routes(args.before_def), def_routes(args.after_def)
    rerouted = sorted(net for net in before.keys() | after.keys() if before.get(net) != after.get(net))
    layers = {}
    for net in rerouted:
        for layer, _ in before.get(net, set()) ^ after.get(net, set()):
            layers.setdefault(layer, set()).add(net)
    untouched = [net for net in rerouted if net not in patch["nets"]]
    timing_before, timing_after = timing_lines(args.timing_before), timing_lines(args.timing_after)

    registers = {}
    for entry in plan["changed"]:
        kind, name = entry.split(" ", 1)
        registers.setdefault(name, []).append(kind)
    lines = [f"# ECO of {args.level}", ""]
    lines.append(f"The change was found by simulating the new synthesized netlist against the release layout's netlist "
                 f"on {WORDS * 64} random patterns, mapped on spare cells and checked on fresh patterns. The edited "
                 f"database was routed again in metal only.")
    lines += ["", "## Changed registers", "", "| Register | Change | Spare |", "|---|---|---|"]
    for name, kinds in sorted(registers.items()):
        spare = patch["registers"].get(name)
        what = "new register" if spare else ", ".join({"next": "next state", "clock": "clock", "clear": "reset",
                                                       "enable": "clock gate enable"}.get(kind, kind) for kind in kinds)
        lines.append(f"| `{name}` | {what} | {spare or '-'} |")
    if plan["unread"]:
        lines += ["", f"Left out, as no endpoint reads them: {', '.join(f'`{name}`' for name in plan['unread'])}."]
    lines += ["", "## Spares used", "", "| Spare | Cell | Place (um) | For |", "|---|---|---|---|"]
    for spare in patch["spares"]:
        lines.append(f"| {spare['name']} | {spare['cell']} | {spare['x']:.2f}, {spare['y']:.2f} | `{spare['for']}` |")
    lines += ["", "## Routing", "",
              f"{len(patch['nets'])} nets were touched by the edit and {len(rerouted)} nets differ from the release's "
              f"routing. Layers touched: {', '.join(sorted(layers)) or 'none'}.", "",
              "| Layer | Nets |", "|---|---|"]
    for layer, nets in sorted(layers.items()):
        lines.append(f"| {layer} | {len(nets)} |")
    lines += ["", "Nets rerouted: " + ", ".join(f"`{net}`" for net in rerouted) + "."]
    if untouched:
        lines += ["", "Rerouted by the router although the edit did not touch them: " +
                  ", ".join(f"`{net}`" for net in untouched) + "."]
    lines += ["", f"check_antennas after routing: {antenna_summary(args.route_log)}. Violations left by detailed "
              f"routing: {drc_count(args.drc)}."]
    lines += ["", "## Timing", "", "Worst slack in ns, mode func, from flow/report_timing.tcl on the routed databases.",
              "", "| Corner | Setup before | Setup after | Hold before | Hold after |", "|---|---|---|---|---|"]
    for corner in ("slow", "fast"):
        was, now = timing_before.get(("func", corner)), timing_after.get(("func", corner))
        if was and now:
            lines.append(f"| {corner} | {was[0]:.3f} | {now[0]:.3f} | {was[2]:.3f} | {now[2]:.3f} |")
        else:
            lines.append(f"| {corner} | not run | | | |")
    with open(args.check) as handle:
        checked = handle.read().strip()
    lines += ["", "## Checks", "",
              f"The edited netlist equals the new one on {patch['check']['patterns']} patterns (seed "
              f"{patch['check']['seed']}), before routing. The routed database's netlist, checked again:", "",
              f"    {checked}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.out_frozen, "w") as handle:
        handle.write("# the nets that the edit touched" + (f", and those that the router moved: {', '.join(untouched)}"
                                                        if untouched else "") + "\n")
        handle.write("[frozen]\nexcept = [" + ", ".join(json.dumps(net) for net in sorted(set(patch["nets"]) | set(rerouted)))
                     + "]\n")
    print(f"eco report: {len(rerouted)} nets rerouted on {', '.join(sorted(layers))}; {len(untouched)} of them "
          "not touched by the edit")


def antenna_summary(path):
    with open(path) as handle:
        text = handle.read()
    nets = re.search(r"ANT-0002\] Found (\d+) net violations", text)
    pins = re.search(r"ANT-0001\] Found (\d+) pin violations", text)
    if not nets or not pins:
        fail(f"{path} has no summary of check_antennas")
    return f"{nets.group(1)} net and {pins.group(1)} pin violations"


def drc_count(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("violation type"))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    first = commands.add_parser("cone")
    first.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    first.add_argument("--layout", required=True, help="netlist of the routed layout")
    first.add_argument("--liberty", action="append", required=True)
    first.add_argument("--lef", action="append", default=[], help="LEF of the macros and blocks")
    first.add_argument("--hold", action="append", default=[], help="input=value held in every pattern")
    first.add_argument("--ignore", action="append", default=[],
                       help="endpoints left out: output ports, or macro and block inputs as INSTANCE/PIN")
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--out-verilog", required=True)
    first.add_argument("--out-plan", required=True)

    second = commands.add_parser("place")
    second.add_argument("--plan", required=True)
    second.add_argument("--mapped", required=True, help="the cone synthesized on the spare cells' types")
    second.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    second.add_argument("--cell-lef", action="append", required=True, help="LEF for the cells' sizes")
    second.add_argument("--spares", default="spare_*", help="spare instances that the change may take")
    second.add_argument("--flop-cell", default="sg13g2_dfrbp_1")
    second.add_argument("--out-tcl", required=True)
    second.add_argument("--out-plan", required=True)

    third = commands.add_parser("check")
    third.add_argument("--plan", required=True)
    third.add_argument("--patch", required=True)
    third.add_argument("--layout", required=True, help="netlist of the routed ECO")

    fourth = commands.add_parser("report")
    fourth.add_argument("level")
    fourth.add_argument("--plan", required=True)
    fourth.add_argument("--patch", required=True)
    fourth.add_argument("--before-def", required=True)
    fourth.add_argument("--after-def", required=True)
    fourth.add_argument("--timing-before", required=True, help="folder of flow/report_timing.tcl logs")
    fourth.add_argument("--timing-after", required=True)
    fourth.add_argument("--route-log", required=True, help="log of flow/eco_route.tcl")
    fourth.add_argument("--drc", required=True)
    fourth.add_argument("--check", required=True, help="log of the check of the routed netlist")
    fourth.add_argument("--out", required=True)
    fourth.add_argument("--out-frozen", required=True, help="TOML with the nets that [frozen] lets change")

    args = parser.parse_args()
    {"cone": cone, "place": place, "check": check, "report": report}[args.command](args)


if __name__ == "__main__":
    main()
