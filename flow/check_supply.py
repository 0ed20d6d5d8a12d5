#!/usr/bin/env python3
"""Supply taps of the top, and the static drop of the top and a lane added up at the lane's supply pins."""

import argparse
import csv
import os
import re
import sys
import tomllib

SUPPLY_V = 1.2
TAPS = 6
# 2% at 1.25 times the workload's power, so 1.6% at the workload's power
LIMIT_PCT = 1.6
NOMINAL = {"VDD": SUPPLY_V, "VSS": 0.0}


def def_pins(path):
    """TopMetal2 boxes of the supply pins, as centres in um."""
    pins = {}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if name not in NOMINAL:
            continue
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", block)
        origin = (float(placed.group(1)), float(placed.group(2)))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            centre = ((origin[0] + (float(x1) + float(x2)) / 2) / units,
                      (origin[1] + (float(y1) + float(y2)) / 2) / units)
            pins.setdefault(name, []).append((layer, round(centre[0], 3), round(centre[1], 3)))
    return die, pins


def drops(path, nominal):
    """Drop in volts for each row of a solver's voltage table."""
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows.append((row["Instance"], abs(float(row["Voltage"]) - nominal)))
    if not rows:
        raise ValueError(f"{path} holds no voltage")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--top-ir", required=True, help="voltage tables of the top's sign-off run")
    parser.add_argument("--lane-ir", required=True, help="voltage tables of the lane's sign-off run")
    args = parser.parse_args()
    misses = []

    # taps: the configuration's sources are the pins of the layout, six a rail, one in each sixth
    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    die, pins = def_pins(args.def_path)
    length = die[2] - die[0]
    for net in NOMINAL:
        taps = sorted(pins.get(net, []), key=lambda pin: pin[1])
        given = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []))
        print(f"{net}: {len(taps)} taps at x " + " ".join(f"{x:.1f}" for _, x, _ in taps))
        if len(taps) != TAPS:
            misses.append(f"{net} has {len(taps)} supply pins, not {TAPS}")
        if any(layer != "TopMetal2" for layer, _, _ in taps):
            misses.append(f"{net} has a supply pin off TopMetal2")
        if sorted(taps) != given:
            misses.append(f"{net}: the sign-off sources {given} are not the layout's taps {sorted(taps)}")
        sixths = sorted(int((x - die[0]) / (length / TAPS)) for _, x, _ in taps)
        if sixths != list(range(TAPS)):
            misses.append(f"{net}: taps fall in sixths {sixths} of the length, not one in each")

    # drop: the top's at the lanes' supply pins, and the lane's own, fed at its pins
    for net, nominal in NOMINAL.items():
        try:
            top = drops(os.path.join(args.top_ir, f"{net}.voltage.csv"), nominal)
            lane = drops(os.path.join(args.lane_ir, f"{net}.voltage.csv"), nominal)
        except (OSError, KeyError, ValueError) as error:
            misses.append(f"{net}: {error}")
            continue
        at_lanes = [drop for instance, drop in top if re.match(r"u_lane[0-3]$", instance)]
        if len(at_lanes) < 4:
            misses.append(f"{net}: the top's table has {len(at_lanes)} lane supply pins, not 4 or more")
            continue
        top_pct = 100 * max(at_lanes) / SUPPLY_V
        lane_pct = 100 * max(drop for _, drop in lane) / SUPPLY_V
        worst_pct = 100 * max(drop for _, drop in top) / SUPPLY_V
        total = top_pct + lane_pct
        print(f"{net}: top {top_pct:.3f}% at the lane pins (worst in the top {worst_pct:.3f}%), "
              f"lane {lane_pct:.3f}%, sum {total:.3f}% (at most {LIMIT_PCT}%)")
        if total > LIMIT_PCT:
            misses.append(f"{net}: drop of the top and a lane adds up to {total:.3f}%, over {LIMIT_PCT}%")

    for miss in misses:
        print(f"  miss: {miss}")
    print(f"supply: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
