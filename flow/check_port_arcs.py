#!/usr/bin/env python3
"""The port arcs of a level's timing views against the port budgets of its hand-off constraints."""

import argparse
import bisect
import re
import sys

def fail(message):
    sys.exit(f"port arcs: {message}")


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def name(self):
        return self.args[0].strip('"') if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# The view's tree is read from its tables at one slew of the clock pin, while the session takes that slew
# from the SDC's driving cell, so a tree as narrow as the TAP's (21 ps) can read a few ps apart.
TREE_TOLERANCE_NS = 0.005

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+))', re.S)


def tokens(text):
    position, found = 0, []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1) is not None:
            found.append(match.group(1))
    if text[position:].strip():
        raise ValueError(f"unreadable text at character {position}")
    return found


def parse_liberty(path):
    try:
        with open(path) as handle:
            words = tokens(handle.read())
        root = Group("file", [])
        stack, index = [root], 0
        while index < len(words):
            word = words[index]
            if word == "}":
                stack.pop()
                index += 1
                continue
            if words[index + 1] == ":":
                end = index + 2
                while words[end] not in (";", "}"):
                    end += 1
                stack[-1].attributes[word] = " ".join(words[index + 2:end]).strip('"')
                index = end + (words[end] == ";")
            elif words[index + 1] == "(":
                end = words.index(")", index)
                args = [value for value in words[index + 2:end] if value != ","]
                if end + 1 < len(words) and words[end + 1] == "{":
                    group = Group(word, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = end + 2
                else:
                    stack[-1].attributes[word] = args
                    index = end + 1 + (end + 1 < len(words) and words[end + 1] == ";")
            else:
                raise ValueError(f"unexpected '{word}'")
        if len(stack) != 1 or len(root.groups) != 1 or root.groups[0].kind != "library":
            raise ValueError("not one library group")
        groups = [root]
        while groups:
            group = groups.pop()
            for name in ("values", "index_1", "index_2", "index_3"):
                if name in group.attributes:
                    numbers(group.attributes[name])
            groups.extend(group.groups)
        return root.groups[0]
    except (OSError, ValueError, IndexError) as error:
        fail(f"can't parse {path}: {error}")


def numbers(args):
    return [float(value) for text in args for value in text.strip('"').split(",") if value.strip()]


class Table:
    def __init__(self, library, group):
        template = library.templates.get(group.args[0].strip('"') if group.args else "scalar")
        self.variables, self.indices = [], []
        for axis in (1, 2):
            index = group.attributes.get(f"index_{axis}")
            if index is None and template:
                index = template.attributes.get(f"index_{axis}")
            if index is None:
                break
            self.variables.append(template.attributes[f"variable_{axis}"])
            self.indices.append(numbers(index))
        self.values = numbers(group.attributes["values"])
        sizes = [len(index) for index in self.indices]
        if len(self.values) != (sizes[0] * sizes[1] if len(sizes) == 2 else sizes[0] if sizes else 1):
            raise ValueError(f"table of {len(self.values)} values for indices of {sizes}")

    # linear in each axis, extended past the ends
    def at(self, point):
        def weights(index, value):
            if len(index) == 1:
                return [(0, 1.0)]
            upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
            share = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
            return [(upper - 1, 1.0 - share), (upper, share)]

        if not self.indices:
            return self.values[0]
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise ValueError(f"a table on {', '.join(missing)}")
        axes = [weights(index, point[variable]) for index, variable in zip(self.indices, self.variables)]
        if len(axes) == 1:
            return sum(self.values[row] * weight for row, weight in axes[0])
        width = len(self.indices[1])
        return sum(self.values[row * width + column] * first * second
                   for row, first in axes[0] for column, second in axes[1])


def load_library(path):
    library = parse_liberty(path)
    library.templates = {group.name(): group for group in library.children("lu_table_template")}
    return library


def pins(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from group.children("pin")


def find_cell(library, name, path):
    cells = [cell for cell in library.children("cell") if cell.name() == name]
    if len(cells) != 1:
        fail(f"no cell {name} in {path}")
    return cells[0]


# the transition that the driving cell of the constraints gives into a load, with a step input
def drive_slew(library, cell_name, pin_name, load, path):
    cell = find_cell(library, cell_name, path)
    pin = next((pin for pin in pins(cell) if pin.name() == pin_name), None)
    if pin is None:
        fail(f"no pin {pin_name} on {cell_name} in {path}")
    slews = []
    for timing in pin.children("timing"):
        for table in timing.groups:
            if table.kind in ("rise_transition", "fall_transition"):
                slews.append(Table(library, table).at({"input_net_transition": 0.0,
                                                       "total_output_net_capacitance": load}))
    if not slews:
        fail(f"no transition table on {cell_name}/{pin_name} in {path}")
    return max(slews)


# the hand-off SDC

def parse_sdc(path):
    try:
        text = open(path).read().replace("\\\n", " ")
    except OSError as error:
        fail(f"can't read {path}: {error}")
    sdc = {"period": {}, "setup": {}, "hold": {}, "input": {}, "output": {}, "load": {}, "driver": {}}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        found = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
        port = found.group(1) if found else None
        if words[0] == "create_clock":
            sdc["period"][words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif words[0] == "set_clock_uncertainty":
            for side in ("setup", "hold"):
                if f"-{side}" in words:
                    sdc[side][words[-1]] = float(words[words.index(f"-{side}") + 1])
        elif words[0] in ("set_input_delay", "set_output_delay") and port:
            if {"-clock_fall", "-network_latency_included", "-source_latency_included"} & set(words):
                fail(f"{path}: port delays off the rising edge or with latency are not read: {line}")
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            entry = sdc["input" if words[0] == "set_input_delay" else "output"].setdefault(port, {})
            for side in sides:
                entry[side] = (clock, float(words[1]))
        elif words[0] == "set_load" and port:
            sdc["load"][port] = float(words[words.index("-pin_load") + 1] if "-pin_load" in words else words[1])
        elif words[0] == "set_driving_cell" and port:
            cell, pin = words[words.index("-lib_cell") + 1], words[words.index("-pin") + 1].strip("{}")
            sdc["driver"][port] = (cell, pin)
    return sdc


# the hand-off timing session of the functional mode at the same corner

def parse_session(path):
    session = {"mean": {}, "port": {}, "unloaded": set(), "ports": {}}
    try:
        rows = [line.rstrip("\n").split("\t") for line in open(path)]
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if not rows or rows[-1] != ["end"]:
        fail(f"{path} ends before its last row")
    entry = {}
    for row in rows:
        if row[0] == "arrival" and row[2] == "registers":
            entry[row[1]] = float(row[5])
        elif row[0] == "clock":
            session["port"][row[1]] = float(row[3])
        elif row[0] == "unloaded":
            session["unloaded"].add(row[1])
        elif row[0] == "port":
            session["ports"][row[1]] = tuple(None if value == "-" else float(value) for value in row[2:4])
    # The views count from the edge at the clock pin, so the mean is taken from there too.
    for clock, mean in entry.items():
        if clock not in session["port"]:
            fail(f"{path} has no arrival at the port of {clock}")
        session["mean"][clock] = mean - session["port"][clock]
    return session


# Port groups of the interface, in the order printed. A group with optional set may lack arcs altogether.
GROUPS = [
    ("events", r"ev\d_(time\[\d+\]|valid)", False),
    ("out_ready", r"out_ready", False),
    ("out_data, out_valid", r"out_data\[\d+\]|out_valid", False),
    ("gate_out", r"gate_out", False),
    ("register inputs", r"reg_(req|we|addr\[\d+\]|wdata\[\d+\])", False),
    ("register outputs", r"reg_(ack|rdata\[\d+\])", False),
    ("TAP", r"tms|tdi|tdo", False),
    ("scan", r"scan_(in|out)\[\d+\]", False),
    ("resets", r"rst_n|reg_rst_n|trst_n", True),
]


def arcs(pin):
    found = []
    for timing in pin.children("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        found.append((kind, timing.attributes.get("related_pin", "").strip('"'), timing))
    return found


class Check:
    def __init__(self, modes):
        self.modes, self.worst, self.failures = modes, {}, []
        self.rows = [["port", "corner", "mode", "check", "arc", "margin_ns", "session_slack_ns"]]

    def record(self, group, corner, mode, port, check, arc, margin, slack):
        self.rows.append([port, corner, mode, check, f"{arc:.4f}", f"{margin:.4f}",
                          "-" if slack is None else f"{slack:.4f}"])
        entry = self.worst.setdefault((group, corner), {})
        if check not in entry or margin < entry[check][0]:
            entry[check] = (margin, port, mode, arc, slack)

    def note(self, group, corner, kind, port):
        self.worst.setdefault((group, corner), {}).setdefault(kind, []).append(port)

    def corner(self, corner, view_path, cells_path, session_path, cell_name):
        library = load_library(view_path)
        cells = load_library(cells_path)
        session = parse_session(session_path)
        ports = {pin.name(): pin for pin in pins(find_cell(library, cell_name, view_path))}
        clocks = [name for name, pin in ports.items() if pin.attributes.get("clock") == "true"]

        def slew(port, mode):
            driver, pin = self.modes[mode]["driver"].get(port, (None, None))
            if driver is None:
                return 0.0
            return drive_slew(cells, driver, pin, float(ports[port].attributes.get("capacitance", 0)), cells_path)

        # The view is written with the tree's latency inside, so its arcs count from the edge at the clock
        # pin, and the budgets count from the mean arrival at the registers. That mean must lie within the
        # view's own tree, or view and netlist are not of one layout.
        for clock in clocks:
            if clock not in session["mean"]:
                fail(f"{session_path} has no mean arrival of {clock}")
            point = {"input_net_transition": slew(clock, next(iter(self.modes)))}
            tree = {"min_clock_tree_path": [], "max_clock_tree_path": []}
            for kind, _, timing in arcs(ports[clock]):
                if kind in tree:
                    tree[kind] += [Table(library, table).at(point) for table in timing.groups
                                   if table.kind in ("cell_rise", "cell_fall")]
            if not all(tree.values()):
                self.failures.append(f"{clock} {corner}: no clock tree path in {view_path}")
                continue
            low, high = min(tree["min_clock_tree_path"]), max(tree["max_clock_tree_path"])
            mean = session["mean"][clock]
            print(f"port arcs: {clock} at {corner}: mean register arrival {mean:.3f} ns from the pin, tree of "
                  f"the view {low:.3f} to {high:.3f} ns at a slew of {point['input_net_transition']:.3f} ns")
            if not low - TREE_TOLERANCE_NS <= mean <= high + TREE_TOLERANCE_NS:
                self.failures.append(f"{clock} {corner}: mean arrival {mean:.3f} ns outside the view's tree")

        for port, pin in ports.items():
            if port in clocks:
                continue
            group = next((name for name, pattern, _ in GROUPS if re.fullmatch(pattern, port)), None)
            side = "input" if pin.attributes.get("direction") == "input" else "output"
            budgets = [(mode, sdc[side][port]) for mode, sdc in self.modes.items() if port in sdc[side]]
            found = [(kind, related, timing) for kind, related, timing in arcs(pin) if related in clocks]
            if not budgets and not found:
                self.note("", corner, "free", port)
            elif group is None:
                self.failures.append(f"{port}: not in any port group of the interface")
            elif not found:
                if port in session["unloaded"]:
                    self.note(group, corner, "unloaded", port)
                elif not next(optional for name, _, optional in GROUPS if name == group):
                    self.failures.append(f"{port} ({group}) at {corner}: no arc in {view_path}")
            elif not budgets:
                self.failures.append(f"{port} ({group}) at {corner}: arcs but no budget in the SDC")
            else:
                for mode, budget in budgets:
                    self.port(corner, mode, group, port, pin, budget, found, library, session, slew, view_path)

    def port(self, corner, mode, group, port, pin, budget, found, library, session, slew, view_path):
        sdc = self.modes[mode]
        clock, delay_max = budget.get("max", (None, None))
        delay_min = budget.get("min", (None, None))[1]
        if clock is None or delay_min is None:
            self.failures.append(f"{port} in {mode}: no minimum and maximum delay in the SDC")
            return
        period = sdc["period"][clock]
        setup_uncertainty, hold_uncertainty = sdc["setup"].get(clock, 0.0), sdc["hold"].get(clock, 0.0)
        mean = session["mean"][clock]
        clock_slew = slew(clock, mode)
        setup_slack, hold_slack = session["ports"].get(port, (None, None)) if mode == "func" else (None, None)
        checked = set()
        for kind, related, timing in found:
            if related != clock:
                continue
            tables = {table.kind: Table(library, table) for table in timing.groups}

            # An input's setup arc, as write_timing_model builds it, is the data delay to the register less
            # the capture clock's latency, plus the register's setup time, counted from the edge at the clock
            # pin; its hold arc is the latency less the data delay, plus the hold time. The budget D counts
            # from the mean arrival L, so the data reaches the pin at L + D. Setup then leaves
            # T - U - (L + Dmax) - setup arc, and hold leaves L + Dmin - hold arc - U. An arc on the falling
            # clock edge captures at T/2, and holds against -T/2.
            if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                point = {"related_pin_transition": clock_slew, "constrained_pin_transition": slew(port, mode)}
                arc = max(tables[name].at(point) for name in ("rise_constraint", "fall_constraint")
                          if name in tables)
                falling = kind.endswith("falling")
                if kind.startswith("setup"):
                    capture = period / 2.0 if falling else period
                    margin = capture - setup_uncertainty - (mean + delay_max) - arc
                    self.record(group, corner, mode, port, "setup", arc, margin, setup_slack)
                    checked.add("setup")
                else:
                    capture = -period / 2.0 if falling else 0.0
                    margin = mean + delay_min - capture - arc - hold_uncertainty
                    self.record(group, corner, mode, port, "hold", arc, margin, hold_slack)
                    checked.add("hold")

            # An output's arc is the clock latency to the launching register, its clock-to-output time and the
            # path to the pin, from the edge at the clock pin into the pin's own capacitance and the SDC's
            # load. The outside register captures at T + L less its budget Dout. Setup leaves
            # T + L - U - Dout - arc (late), and hold leaves arc (early) - (L - Dmin) - U. A launch on the
            # falling edge comes T/2 later.
            elif kind in ("rising_edge", "falling_edge"):
                load = float(pin.attributes.get("capacitance", 0)) + sdc["load"].get(port, 0.0)
                point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
                delays = [tables[name].at(point) for name in ("cell_rise", "cell_fall") if name in tables]
                launch = period / 2.0 if kind == "falling_edge" else 0.0
                margin = period + mean - setup_uncertainty - delay_max - (launch + max(delays))
                self.record(group, corner, mode, port, "setup", max(delays), margin, setup_slack)
                margin = launch + min(delays) - (mean - delay_min) - hold_uncertainty
                self.record(group, corner, mode, port, "hold", min(delays), margin, hold_slack)
                checked.update(("setup", "hold"))
        missing = {"setup", "hold"} - checked
        if missing:
            self.failures.append(f"{port} ({group}) at {corner}: no {' or '.join(sorted(missing))} arc against "
                                 f"{clock} in {view_path}")

    # one line a port group, with the worst setup and hold arc at each corner
    def report(self, cell_name, corners):
        def text(entry):
            if not entry:
                return "-"
            margin, port, mode, arc, slack = entry
            session = f" session {slack:+.3f}" if slack is not None else ""
            return f"{margin:+.3f} {port} ({mode}, arc {arc:.3f}{session})"

        print(f"port arcs of {cell_name}: margin in ns against the budgets, worst port, its mode, arc and the "
              f"slack of the functional session")
        for name, _, optional in GROUPS:
            entries = [self.worst.get((name, corner), {}) for corner in corners]
            if optional and not any(entry.get("setup") or entry.get("hold") for entry in entries):
                print(f"{name}: no arcs")
                continue
            parts, verdict = [], "ok"
            for corner, entry in zip(corners, entries):
                for check in ("setup", "hold"):
                    parts.append(f"{corner} {check} {text(entry.get(check))}")
                    if entry.get(check) and entry[check][0] < 0:
                        verdict = "miss"
                        self.failures.append(f"{name}: {corner} {check} margin {entry[check][0]:+.3f} ns at "
                                             f"{entry[check][1]}")
            unloaded = sorted({port for entry in entries for port in entry.get("unloaded", [])})
            note = f"; {len(unloaded)} without arcs, no load in the netlist" if unloaded else ""
            print(f"{name}: {'; '.join(parts)}{note}: {verdict}")
        free = sorted({port for corner in corners for port in self.worst.get(("", corner), {}).get("free", [])})
        if free:
            print(f"no budget and no arc: {' '.join(free)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True, help="the cell of the level in its timing views")
    parser.add_argument("--view", action="append", required=True, metavar="CORNER=LIB",
                        help="the level's timing view at a corner")
    parser.add_argument("--cells", action="append", required=True, metavar="CORNER=LIB",
                        help="the standard cells at the corner, for the driving cell")
    parser.add_argument("--session", action="append", required=True, metavar="CORNER=TSV",
                        help="the hand-off timing session of the functional mode at the corner")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=SDC",
                        help="the hand-off constraints of a mode")
    parser.add_argument("--table", help="TSV written with every port's margins")
    args = parser.parse_args()

    def pairs(values, what):
        result = {}
        for value in values:
            key, _, path = value.partition("=")
            if not path:
                fail(f"--{what} wants NAME=PATH, not {value}")
            result[key] = path
        return result

    views, cells, sessions = pairs(args.view, "view"), pairs(args.cells, "cells"), pairs(args.session, "session")
    for corner in views:
        for what, given in (("cells", cells), ("session", sessions)):
            if corner not in given:
                fail(f"no --{what} for corner {corner}")
    check = Check({mode: parse_sdc(path) for mode, path in pairs(args.sdc, "sdc").items()})
    for corner, view in views.items():
        check.corner(corner, view, cells[corner], sessions[corner], args.cell)
    check.report(args.cell, list(views))

    if args.table:
        with open(args.table, "w") as handle:
            for row in check.rows:
                handle.write("\t".join(row) + "\n")
    for failure in dict.fromkeys(check.failures):
        print(f"port arcs: FAIL {failure}")
    if check.failures:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        fail(f"can't read the views, constraints or session: {error!r}")
