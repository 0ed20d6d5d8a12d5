#!/usr/bin/env python3
"""Power of one level at sign-off's workload, by group and by unit.

Reads sign-off's own power table (power/instances.tsv), its groups (power/clocks.log) and the activity that
it annotated (activity/activity.tcl), with the level's final netlist for the units of the unnamed logic.
The SRAMs' figures rest on the kit's typical-only tables and are estimates.
"""

import argparse
import collections
import re
import sys

# units by instance name, first match wins
UNITS = {
    "tbims_lane": [
        (r"u_event_stage\.", "event stage"),
        (r"u_accumulator\.", "accumulator"),
        (r"u_readout\.", "readout"),
        (r"u_corrector", "corrector"),
        (r"u_config\.", "lane configuration"),
        (r"u_bist_collar\.", "MBIST collar"),
        (r"u_bank[01]\.(?!u_macro$)", "bank observation"),
        (r"u_reset_sync\.", "reset synchronizer"),
        (r"(ev_|seq_|ro_start|ro_bank|clear_start)", "input registers"),
        (r"(ro_|lane_ready|stat_)", "output registers"),
        (r"scan_", "scan"),
    ],
    "tbims": [
        (r"u_datapath\.u_summer\.", "summer"),
        (r"u_datapath\.u_transform\.", "transform"),
        (r"u_datapath\.u_framer\.", "framer"),
        (r"u_datapath\.u_out_stage\.", "output stage"),
        (r"u_datapath\.(u_ws_arbiter|u_ws_collar|u_input_perm|u_output_perm)\.", "working-set arbiter"),
        (r"u_datapath\.g_ws\[\d\]\.u_sram\.(?!u_macro$)", "working-set collars"),
        (r"u_datapath\.", "datapath control"),
        (r"u_mbist\.", "MBIST"),
        (r"(u_regs|u_reg_front)\.", "register port"),
        (r"u_tap\.", "TAP"),
        (r"(u_frame_ctrl|u_seqgen|u_k_divider)\.", "sequence and frame control"),
        (r"(ro_data_q|lane_bist_fail)", "lane readout capture"),
        (r"(lane_|ev_time_pin|dp_bist)", "channel pipelines"),
        (r"(scan_|u_scan)", "scan"),
        (r"gate_out", "sequence and frame control"),
    ],
}

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PHYSICAL = re.compile(r"^(FILLER|TAP|decap_fill|edge_diode|ANTENNA|PHY|spare_)")


def read_instances(path):
    table = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            table[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return table


def read_groups(path):
    groups = {"clock": set(), "sequential": set()}
    period = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["GROUP"] and fields[1] in groups:
                groups[fields[1]].add(fields[2])
            elif fields[:1] == ["CLOCK"] and period is None:
                period = float(fields[2]) * 1e9
    if not groups["sequential"] or period is None:
        sys.exit(f"{path}: no groups or clock, so the breakdown can't be made")
    return groups, period


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line.rstrip("\n"))
            if found:
                name = found.group(1).replace("\\", "")
                activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        sys.exit(f"{path}: no activity read")
    return activity


def read_netlist(path):
    """instance -> (cell, {pin: net}) of a flat structural netlist"""
    text = open(path).read()
    instances = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        sys.exit(f"{path}: no instances read")
    return instances


def unit_of(name, level):
    for pattern, unit in UNITS[level]:
        if re.match(pattern, name):
            return unit
    return None


def logic_units(netlist, named, level):
    """unit of each unnamed cell: the unit of the registers and macros its output reaches first"""
    loads = collections.defaultdict(list)
    drives = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if not net:
                continue
            if cell.startswith("sg13g2_") and pin in OUTPUT_PINS:
                drives.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    result = {}
    for name in netlist:
        if name in named:
            continue
        seen = {name}
        frontier = [name]
        found = collections.Counter()
        for _ in range(40):
            following = []
            for cell_name in frontier:
                for net in drives.get(cell_name, []):
                    for load in loads[net]:
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in named:
                            found[named[load]] += 1
                        else:
                            following.append(load)
            if found or not following:
                break
            frontier = following
        result[name] = found.most_common(1)[0][0] if found else "unattributed"
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="sign-off's folder of one configuration")
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--lane-mw", type=float, help="the lane's own figure, for the whole block")
    args = parser.parse_args()

    instances = read_instances(f"{args.report}/power/instances.tsv")
    groups, period = read_groups(f"{args.report}/power/clocks.log")
    activity = read_activity(f"{args.report}/activity/activity.tcl")
    netlist = read_netlist(args.netlist)
    missing = [name for name in instances if name not in netlist and not PHYSICAL.match(name)]
    if len(missing) > len(instances) // 100:
        sys.exit(f"{len(missing)} instances of the power table are not in the netlist ({missing[:3]} ...)")
    cycles_per_second = 1e3 / period

    def group_of(name, cell):
        if cell.startswith("RM_"):
            return "SRAM"
        if name in groups["clock"]:
            return "clock network"
        if name in groups["sequential"]:
            return "registers"
        if PHYSICAL.match(name) or cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            return "fill and spares"
        return "logic"

    def clock_kind(name, cell):
        if cell.startswith("sg13g2_slgcp"):
            return "clock gates"
        if name.startswith("clk_trunk"):
            return "trunk"
        if name.startswith(("clk_tap", "clk_lane", "clk_split")):
            return "taps"
        if name.startswith("clk_delay") or "dly" in cell:
            return "balance delay cells"
        return "tree buffers"

    named = {}
    for name, (cell, pins) in netlist.items():
        if cell.startswith("RM_") or cell == "tbims_lane" or name in groups["sequential"]:
            named[name] = unit_of(name, args.level) or ("SRAM" if cell.startswith("RM_") else "other")
    attributed = logic_units(netlist, named, args.level)

    totals = collections.defaultdict(float)
    clock = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    srams = []
    for name, (cell, internal, switching, leakage, total) in instances.items():
        group = group_of(name, cell)
        totals[group] += total
        if group == "SRAM":
            srams.append((name, cell, total))
        elif group == "clock network":
            clock[clock_kind(name, cell)] += total
        elif group in ("registers", "logic"):
            unit = named.get(name) or unit_of(name, args.level) or attributed.get(name, "unattributed")
            units[unit][group] += total

    mw = 1e3
    whole = sum(totals.values())
    print(f"level {args.level}: sign-off power {whole * mw:.3f} mW at {period:.3f} ns, "
          f"{len(instances)} instances")
    print()
    print("group                      mW    share")
    for group in ("SRAM", "clock network", "registers", "logic", "fill and spares"):
        print(f"{group:<22} {totals[group] * mw:8.3f} {totals[group] / whole:7.1%}")
    if args.lane_mw is not None:
        block = whole * mw + 4 * args.lane_mw
        print(f"{'four lanes':<22} {4 * args.lane_mw:8.3f}")
        print(f"{'whole block':<22} {block:8.3f}")
    print()

    # SRAM accesses per cycle from the enables' duty at the clock edge
    print("SRAM (estimate: the kit's typical-only tables)   mW   reads/cycle  writes/cycle")
    for name, cell, total in sorted(srams):
        duty = lambda pin: activity.get(f"{name}.{pin}", (0.0, None))[1]
        if "_2P_" in cell:
            reads, writes = duty("A_MEN"), duty("B_MEN")
            if reads is None or writes is None:
                sys.exit(f"{name}: no activity on its enables")
        else:
            enable, write, read = duty("A_MEN"), duty("A_WEN"), duty("A_REN")
            if None in (enable, write, read):
                sys.exit(f"{name}: no activity on its enables")
            # write and read enables are driven only with the memory enable
            writes, reads = write, read
        print(f"  {name:<40} {total * mw:7.3f}   {reads:8.4f}   {writes:8.4f}")
    print()

    print("clock network              mW")
    for kind in ("trunk", "taps", "tree buffers", "balance delay cells", "clock gates"):
        print(f"  {kind:<22} {clock[kind] * mw:8.3f}")
    print()

    print("unit                        registers mW   logic mW")
    for unit in sorted(units, key=lambda key: -sum(units[key].values())):
        print(f"  {unit:<28} {units[unit]['registers'] * mw:9.3f} {units[unit]['logic'] * mw:9.3f}")
    toggles = [activity.get(f"{name}.CLK", (0.0, 0.0))[0] for name in groups["sequential"]]
    running = sum(1 for rate in toggles if rate > 1.5 * cycles_per_second)
    print()
    print(f"registers {len(groups['sequential'])}, clocked in most cycles {running}")


if __name__ == "__main__":
    main()
