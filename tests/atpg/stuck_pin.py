#!/usr/bin/env python3
"""Copies a netlist with one pin of one instance stuck at 0 or 1, for a pattern run that must fail."""

import argparse
import os
import re
import sys
from pathlib import Path

KIT_MODELS = ["sg13g2_stdcell/verilog/sg13g2_stdcell.v", "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]
OPEN_NET = "stuck_pin_open"
PIN = re.compile(r"\.\s*([\w$]+)\s*\(")

DECLARATION = re.compile(r"^\s*(?:module\s+([\w$]+)|(input|output|inout)\b\s*(?:wire\b|reg\b)?\s*"
                         r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?([^;]*);)", re.M)


def read_ports(paths):
    """direction and range of every port of the modules in the given Verilog files"""
    ports = {}
    for path in paths:
        module = None
        for match in DECLARATION.finditer(Path(path).read_text()):
            if match.group(1):
                module = ports.setdefault(match.group(1), {})
            elif module is not None:
                msb, lsb = match.group(3), match.group(4)
                width = None if msb is None else (int(msb), int(lsb))
                for name in match.group(5).split(","):
                    module[name.strip().lstrip("\\")] = (match.group(2), width)
    return ports


def skip_identifier(text, position):
    """end of an escaped identifier, which runs to the next white space"""
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


def connections(text, start):
    """pin -> (start, end) of its expression, from the opening parenthesis of an instance's pin list"""
    pins = {}
    depth = 0
    position = start
    pin = None
    while True:
        char = text[position]
        if char == "\\":
            position = skip_identifier(text, position)
            continue
        if char == "(":
            depth += 1
            if depth == 2 and pin is not None:
                expression_start = position + 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return pins, position
            if depth == 1 and pin is not None:
                pins[pin] = (expression_start, position)
                pin = None
        elif char == "." and depth == 1:
            match = PIN.match(text, position)
            pin = match.group(1)
            position = match.end() - 1
            continue
        position += 1


def split_concatenation(expression):
    """the elements of {a, b, ...} with their offsets in the expression, or None for another form"""
    body = expression.strip()
    if not body.startswith("{") or not body.endswith("}"):
        return None
    offset = expression.index("{") + 1
    end = expression.rindex("}")
    elements = []
    element_start = offset
    position = offset
    while position < end:
        char = expression[position]
        if char == "\\":
            position = skip_identifier(expression, position)
            continue
        if char in "{}":
            return None
        if char == ",":
            elements.append((element_start, position))
            element_start = position + 1
        position += 1
    elements.append((element_start, end))
    return elements


def find_instance(text, name):
    pattern = r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(?:\\" + re.escape(name) + r"\s|" + re.escape(name) + r"(?=[\s(]))\s*\("
    found = list(re.finditer(pattern, text, re.M))
    if len(found) != 1:
        return None
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instance", required=True, help="instance name as in the netlist, without the escape")
    parser.add_argument("--pin", required=True, help="pin, with a bit number for a bus pin, as A_DOUT[5]")
    parser.add_argument("--value", required=True, choices=["0", "1"])
    parser.add_argument("--models", action="append", default=[],
                        help="more Verilog files that declare the instance's module, such as the lane's netlist")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    instance = find_instance(text, args.instance)
    if instance is None:
        hint = ": a lane's cell is changed in the lane's netlist" if "/" in args.instance else ""
        raise SystemExit(f"{args.netlist} has no single instance {args.instance}{hint}")
    cell = instance.group(1)

    kit = os.environ.get("PDK_ROOT")
    models = [os.path.join(kit, "ihp-sg13g2/libs.ref", path) for path in KIT_MODELS] if kit else []
    ports = read_ports(models + args.models).get(cell)
    if ports is None:
        raise SystemExit(f"no model declares {cell}: name its Verilog with --models")

    match = re.fullmatch(r"([\w$]+)(?:\[(\d+)\])?", args.pin)
    if match is None or match.group(1) not in ports:
        raise SystemExit(f"{cell} has no pin {args.pin}")
    pin, bit = match.group(1), match.group(2)
    direction, width = ports[pin]
    if direction not in ("input", "output"):
        raise SystemExit(f"{pin} of {cell} is an {direction}")
    if (width is None) != (bit is None):
        raise SystemExit(f"{pin} of {cell} is {'a scalar' if width is None else 'a bus: name one bit'}")

    pins, _ = connections(text, instance.end() - 1)
    if pin not in pins:
        raise SystemExit(f"{args.instance} leaves {pin} unconnected")
    start, end = pins[pin]
    if width is not None:
        msb, lsb = width
        bit = int(bit)
        if not min(msb, lsb) <= bit <= max(msb, lsb):
            raise SystemExit(f"{pin} of {cell} has no bit {bit}")
        elements = split_concatenation(text[start:end])
        if elements is None or len(elements) != abs(msb - lsb) + 1:
            raise SystemExit(f"{args.instance}.{pin} is not connected bit by bit")
        element_start, element_end = elements[abs(msb - bit)]
        start, end = start + element_start, start + element_end
    net = text[start:end].strip()
    if net:
        start = text.index(net, start)
        end = start + len(net)
    constant = f"1'b{args.value}"

    # An output is cut from its net and the net is tied instead, which every reader then sees.
    if direction == "input":
        changed = text[:start] + constant + text[end:]
    else:
        if not net or net.startswith(("{", "1'b")):
            raise SystemExit(f"{args.instance}.{args.pin} drives no net")
        separator = " " if net.startswith("\\") else ""
        tie = f" wire {OPEN_NET};\n assign {net}{separator} = {constant};\n"
        line_start = text.rindex("\n", 0, instance.start()) + 1
        changed = text[:line_start] + tie + text[line_start:start] + OPEN_NET + text[end:]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(changed)
    described = f"net {net}" if direction == "output" else f"was {net or 'open'}"
    print(f"{args.out}: {args.pin} of {args.instance} ({cell}, {direction}, {described}) stuck at {args.value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
