#!/usr/bin/env python3
"""Insertion delay and skew of the clock trees across the hierarchy, from the flat timing runs."""

import argparse
import csv
import os
import statistics
import sys

# A lane's registers must see the core clock within this of the top's registers, on average.
BALANCE_NS = 0.10

# the clock targets of the planned distribution, in every mode and corner
PIN_MAX_NS = 1.5
PIN_SPREAD_NS = 0.10
LANE_TREE_NS = 1.2
TOP_MEAN_NS = 3.0
TOP_SKEW_NS = 0.30


def read(path):
    groups = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["clock"], row["group"])
            groups.setdefault(key, []).append((float(row["latency_max"]), float(row["slew_max"])))
    return groups


def judge(name, groups):
    misses = []
    for (clock, group), pins in sorted(groups.items()):
        values = [latency for latency, _ in pins]
        print(f"{name:16s} {clock:8s} {group:12s} {len(values):5d} pins  insertion "
              f"{min(values):6.3f} {statistics.mean(values):6.3f} {max(values):6.3f}  "
              f"skew {max(values) - min(values):.3f}  slew {max(slew for _, slew in pins):.3f}")

    # The constraints set no slew limit on clock paths, so the slew is reported and Liberty's limit, which
    # the sign-off command judges, stands.
    core = {group: [latency for latency, _ in pins] for (clock, group), pins in groups.items() if clock == "clk"}
    top = core.get("top")
    lanes = [group for group in core if group.startswith("u_lane") and not group.endswith(("_sram", "_pin"))]
    if not top:
        misses.append(f"{name}: no register of the top on clk")
        return misses
    if len(lanes) != 4:
        misses.append(f"{name}: {len(lanes)} lanes with registers on clk, not 4")
    flops = [value for group, values in core.items() if not group.endswith(("_sram", "_pin")) for value in values]
    print(f"{name:16s} clk      all flops    {len(flops):5d} pins  skew {max(flops) - min(flops):.3f}")
    pins = {lane: core[f"{lane}_pin"][0] for lane in lanes if f"{lane}_pin" in core}
    if pins:
        spread = max(pins.values()) - min(pins.values())
        tree = statistics.mean(statistics.mean(core[lane]) - pins[lane] for lane in pins)
        print(f"{name:16s} clk      lane pins    mean {statistics.mean(pins.values()):.3f}  "
              f"spread {spread:.3f}  own tree mean {tree:.3f}")
        if max(pins.values()) > PIN_MAX_NS:
            misses.append(f"{name}: a lane's clock pin at {max(pins.values()):.3f} ns, over {PIN_MAX_NS}")
        if spread > PIN_SPREAD_NS:
            misses.append(f"{name}: the lanes' clock pins {spread:.3f} ns apart, over {PIN_SPREAD_NS}")
        if tree > LANE_TREE_NS:
            misses.append(f"{name}: the lanes' own tree {tree:.3f} ns, over {LANE_TREE_NS}")
    elif lanes:
        misses.append(f"{name}: no lane clock pin in the table")
    top_mean = statistics.mean(top)
    top_skew = max(top) - min(top)
    if top_mean > TOP_MEAN_NS:
        misses.append(f"{name}: the top's registers at {top_mean:.3f} ns, over {TOP_MEAN_NS}")
    if top_skew > TOP_SKEW_NS:
        misses.append(f"{name}: the top's registers {top_skew:.3f} ns apart, over {TOP_SKEW_NS}")
    for lane in sorted(lanes):
        offset = statistics.mean(core[lane]) - statistics.mean(top)
        verdict = "ok" if abs(offset) <= BALANCE_NS else "over"
        print(f"{name:16s} clk      {lane:12s} mean {offset:+.3f} ns from the top's registers, {verdict}")
        if abs(offset) > BALANCE_NS:
            misses.append(f"{name}: {lane} is {offset:+.3f} ns from the top's registers, over {BALANCE_NS}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="clock arrival tables written by the flat timing runs")
    args = parser.parse_args()
    misses = []
    for path in args.reports:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            misses.append(f"{path}: missing or empty")
            continue
        name = os.path.basename(path).split(".")[0]
        misses.extend(judge(name, read(path)))
    for miss in misses:
        print(f"  miss: {miss}")
    print(f"clock balance: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
