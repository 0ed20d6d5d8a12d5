#!/usr/bin/env python3
"""Writes designs/tbims_lane.json and designs/tbims.json from the RTL folders, and each again
as tbims_lane_140.json and tbims_140.json with the core clock of the 140 MHz speed grade.

Generated files: run `python3 designs/gen_designs.py` after adding or removing
an RTL file, and commit the result with it.

A copy of the sources elsewhere (an ECO's patched RTL) is written with --prefix, the
copy's folder as seen from the project's root, so that sign-off, which reads from the
root, finds the copy's own RTL and bench. The memory models stay the project's, as the
sign-off configurations name them there too.
"""
import argparse
import glob
import json
import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def sources(*patterns):
    found = []
    for pattern in patterns:
        found += sorted(glob.glob(pattern, root_dir=ROOT))
    return found


PACKAGE = ["rtl/tbims_pkg.sv"]
COMMON = sources("rtl/common/*.sv")
LANE = sources("rtl/lane/*.sv")
TOP = sources("rtl/top/*.sv")
SRAM_FAULT = ["tb/models/tbims_sram_fault_pkg.sv"]

LANE_BENCH = ["+test=workload", "+test=forwarding", "+test=binning", "+test=saturation",
              "+test=corrector", "+test=clear", "+test=bist"]
TOP_BENCH = ["+test=workload", "+test=boundaries", "+test=frames", "+test=stalls",
             "+test=overrun", "+test=mbist", "+test=mbist_fault", "+test=resets",
             "+test=timebase", "+test=ions", "+test=registers"]


def bench_runs(bench_file, default):
    # the bench's own list of runs, one '// run: +test=NAME' line each, wins
    path = os.path.join(ROOT, bench_file)
    if not os.path.exists(path):
        return default
    runs = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("// run:"):
                runs.append(stripped[len("// run:"):].strip())
    return runs or default


lane = {
    "top": "tbims_lane",
    "files": PACKAGE + COMMON + LANE,
    "inc": [],
    "clocks": [{"port": "clk", "period_ns": 8.695, "target_ns": 8.695}],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "bench": {
        "top": "tbims_lane_tb",
        "files": SRAM_FAULT + ["tb/tbims_lane_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": bench_runs("tb/tbims_lane_tb.sv", LANE_BENCH),
    },
    "spec": "doc/specification.rst",
    "model": "model/tbims_model.py",
    "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
    "platform": "ihp-sg13g2",
    "flow": {"config": "flow/tbims_lane/config.mk", "sdc": ["constraints/tbims_lane/func.sdc"]},
    "goal": {"figure": "correct_cycles_by_multipliers", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

top = {
    "top": "tbims",
    "files": PACKAGE + COMMON + LANE + TOP,
    "inc": [],
    "clocks": [
        {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
        {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0},
        {"port": "tck", "period_ns": 50.0, "target_ns": 50.0},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [
        {"port": "reg_rst_n", "active": "low", "sync": False},
        {"port": "trst_n", "active": "low", "sync": False},
    ],
    "bench": {
        "top": "tbims_tb",
        "files": SRAM_FAULT + ["tb/tbims_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": bench_runs("tb/tbims_tb.sv", TOP_BENCH),
    },
    "spec": "doc/specification.rst",
    "model": "model/tbims_model.py",
    "macros": ["tbims_lane", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
    "platform": "ihp-sg13g2",
    "flow": {"config": "flow/tbims/config.mk", "sdc": ["constraints/tbims/func.sdc"]},
    "goal": {"figure": "bench_deconv_cycles", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

parser = argparse.ArgumentParser()
parser.add_argument("--prefix", help="folder of this copy, put in front of the paths that lie in it")
prefix = parser.parse_args().prefix


def rooted(path):
    return os.path.join(prefix, path) if prefix and os.path.exists(os.path.join(ROOT, path)) else path


# the 140 MHz speed grade: the same design and benches, with the core clock at 7.143 ns
GRADE_PERIOD = 7.143


def speed_grade(design):
    graded = json.loads(json.dumps(design))
    for clock in graded["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = GRADE_PERIOD
            clock["target_ns"] = GRADE_PERIOD
    return graded


for name, design in (("tbims_lane", lane), ("tbims", top), ("tbims_lane_140", speed_grade(lane)),
                     ("tbims_140", speed_grade(top))):
    design["files"] = [rooted(path) for path in design["files"]]
    design["bench"]["files"] = [path if path in SRAM_FAULT else rooted(path) for path in design["bench"]["files"]]
    with open(os.path.join(ROOT, "designs", name + ".json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
