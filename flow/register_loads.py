#!/usr/bin/env python3
"""Share of cycles in which each register group loads, and the banks' accesses, at the bench's workload.

The RTL is mapped to generic registers with their enables (Yosys), counters are added beside every register
and on the lane's bank enables, and the locked testbench runs its workload on that netlist.
"""

import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys

SRAM_LIBS = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
]

BENCH_MODELS = [
    "tb/models/tbims_sram_fault_pkg.sv",
    "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv",
    "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
    "tb/models/sg13g2_slgcp_1.sv",
]

# bank accesses of each lane, from the accumulator's named nets
ACCESSES = [
    ("reads bank 0", "\\{lane}u_accumulator.read_enable [0]"),
    ("reads bank 1", "\\{lane}u_accumulator.read_enable [1]"),
    ("writes bank 0", "\\{lane}u_accumulator.write_enable [0]"),
    ("writes bank 1", "\\{lane}u_accumulator.write_enable [1]"),
    ("events counted", "\\{lane}u_accumulator.write_valid "),
    ("events forwarded", "\\{lane}u_accumulator.write_valid  & (\\{lane}u_accumulator.forward_last  "
                         "| \\{lane}u_accumulator.forward_prior )"),
    ("readout reads", "|\\{lane}u_accumulator.sequencer_reads "),
]


def generic_netlist(rtl_root, design, output):
    files = " ".join(os.path.join(rtl_root, name) for name in design["files"])
    libraries = "; ".join(f"read_liberty -lib {os.path.expandvars(lib)}" for lib in SRAM_LIBS)
    script = (f"{libraries}; read_slang {files} --top {design['top']}; hierarchy -top {design['top']}; "
              f"proc; flatten; opt -nosdff; opt_dff -nosdff; bwmuxmap; opt_clean; write_verilog -noattr {output}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"generic mapping failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def instrument(netlist, output, lanes):
    text = open(netlist).read()
    widths = {}
    for found in re.finditer(r"^\s*(?:reg|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+ |\S+)\s*;", text, re.M):
        high, low, name = found.groups()
        widths[name.strip()] = abs(int(high) - int(low)) + 1 if high else 1

    registers = []
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        found = re.match(r"\s*always @\(posedge (\\\S+ |\S+?)\s*(,.*)?\)\s*$", lines[index])
        if not found:
            index += 1
            continue
        clock = found.group(1).strip()
        body = index + 1
        if re.match(r"\s*if \(!", lines[body]):
            body += 1
        statement = re.match(r"(?:else )?(?:if \((.*?)\) )?(\\\S+ |[^\s\[]+)\s*(?:\[(\d+):(\d+)\]|\[(\d+)\])?\s*<=",
                             lines[body].strip())
        if not statement:
            sys.exit(f"unparsed register statement: {lines[body].strip()}")
        enable, target, high, low, bit = statement.groups()
        width = abs(int(high) - int(low)) + 1 if high else 1 if bit else widths[target.strip()]
        registers.append((clock, enable or "1'b1", target.strip(), width))
        index = body + 1
    if not registers:
        sys.exit(f"{netlist}: no registers found")

    probes = ["  longint load_cycles = 0;", "  always @(posedge clk) load_cycles++;"]
    report = []
    for number, (clock, enable, target, width) in enumerate(registers):
        probes.append(f"  longint load_{number} = 0;")
        probes.append(f"  always @(posedge {clock} ) if ({enable}) load_{number}++;")
        name = target.replace("\\", "")
        kind = "enable" if enable != "1'b1" else "every"
        report.append(f'    $display("LOAD {name} {width} {clock.replace(chr(92), "")} {kind} %0d %0d", '
                      f"load_{number}, load_cycles);")
    number = 0
    for lane in lanes:
        for label, expression in ACCESSES:
            probes.append(f"  longint access_{number} = 0;")
            probes.append(f"  always @(posedge clk) if ({expression.format(lane=lane)}) access_{number}++;")
            prefix = lane.rstrip(".") or "lane"
            report.append(f'    $display("ACCESS {prefix}|{label} %0d %0d", access_{number}, load_cycles);')
            number += 1
    if text.count("endmodule") != 1:
        sys.exit(f"{netlist}: expected one flat module")
    final = "\n".join(probes + ["  final begin"] + report + ["  end", "endmodule"])
    open(output, "w").write(text.replace("endmodule", final))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description (designs/NAME.json)")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the RTL named by the design")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--test", default="workload")
    args = parser.parse_args()

    design = json.load(open(os.path.join(args.rtl_root, args.design)))
    bench = json.load(open(args.design))["bench"]
    os.makedirs(args.work, exist_ok=True)
    generic = os.path.join(args.work, "generic.v")
    probed = os.path.join(args.work, "probed.v")
    generic_netlist(args.rtl_root, design, generic)
    lanes = [""] if design["top"] == "tbims_lane" else [f"u_lane{lane}." for lane in range(4)]
    instrument(generic, probed, lanes)

    package = os.path.join(args.rtl_root, "rtl/tbims_pkg.sv")
    files = [package] + BENCH_MODELS + [probed] + [name for name in bench["files"] if name not in BENCH_MODELS]
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = shlex.split(args.simulator) + ["-f", os.path.join(args.work, "files.f"), "--top", bench["top"],
                                             "--timescale", "1ns/1ps", f"+test={args.test}"]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    open(os.path.join(args.work, "sim.log"), "w").write(log)
    if result.returncode != 0 or "BENCH PASS" not in log:
        sys.exit(f"the workload did not pass on the generic netlist, see {args.work}/sim.log")

    groups = collections.defaultdict(lambda: [0, 0, 0])
    for line in log.splitlines():
        fields = line.split()
        if fields[:1] == ["LOAD"]:
            name, width, clock, kind, loads, cycles = fields[1:]
            group = groups[(re.sub(r"\[\d+\]$", "", name), clock, kind)]
            group[0] += int(width)
            group[1] = max(group[1], int(loads))
            group[2] = int(cycles)
    if not groups:
        sys.exit("no register counts in the simulation log")

    print(f"{'register group':<56} {'bits':>5} {'clock':<34} {'loads':>7}")
    for (name, clock, kind), (bits, loads, cycles) in sorted(groups.items(), key=lambda item: -item[1][0]):
        if kind == "enable":
            print(f"{name:<56} {bits:5d} {clock:<34} {loads / cycles:7.1%}")
    every = collections.defaultdict(lambda: [0, 0.0])
    for (name, clock, kind), (bits, loads, cycles) in groups.items():
        if kind == "every":
            every[clock][0] += bits
            every[clock][1] = max(every[clock][1], loads / cycles)
    print()
    print(f"{'registers loaded on every edge of their clock':<56} {'bits':>5} {'edges per core cycle':>22}")
    for clock, (bits, share) in sorted(every.items(), key=lambda item: -item[1][0]):
        print(f"{clock:<56} {bits:5d} {share:22.1%}")
    print()
    for line in log.splitlines():
        if line.startswith("ACCESS "):
            label, count, cycles = line[len("ACCESS "):].rsplit(" ", 2)
            print(f"{label.replace('|', ' '):<40} {int(count):8d} {int(count) / int(cycles):8.4f} per cycle")


if __name__ == "__main__":
    main()
