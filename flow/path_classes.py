"""Group the worst setup path of each endpoint by path class, from flow/worst_paths.tcl's table."""

import argparse
import re
import sys

# class, level, pattern on the startpoint, pattern on the endpoint; the first match wins, and a path
# otherwise takes the class of its endpoint's unit, or else of its startpoint's
FIRST = [
    ("reset release", "any", r"", r"/RESET_B$"),
    ("scan shift", "any", r"scan_lockup", r""),
    ("scan shift", "any", r"", r"/SC[DE]$"),
    ("mbist", "any", r"u_macro/", r"bist"),
    ("sram read", "any", r"u_macro/\w*DOUT", r""),
    ("mbist", "any", r"bist", r""),
    ("interface", "tbims", r"^u_lane\d/", r""),
    ("interface", "tbims", r"", r"^u_lane\d/"),
    ("interface", "any", r"^[^/$]+$", r""),
    ("interface", "any", r"", r"^[^/$]+$"),
]
UNITS = [
    ("event stage", "tbims_lane", r"event_stage|^seq_|^ev_|^stat_late"),
    ("accumulator", "tbims_lane", r"accumulator"),
    ("corrector", "tbims_lane", r"corrector|recip|multiplier"),
    ("readout", "tbims_lane", r"readout|^ro_"),
    ("summer", "tbims", r"summer"),
    ("transform", "tbims", r"transform|ws_arbiter|input_perm|output_perm|ws_collar"),
    ("framer", "tbims", r"framer|out_stage"),
    ("sequence and frame control", "tbims", r"seqgen|frame_ctrl|k_divider"),
    ("registers and status", "tbims", r"u_regs|reg_front|u_tap"),
]


def classify(level, start, end):
    for name, where, start_pattern, end_pattern in FIRST:
        if where not in ("any", level):
            continue
        if (not start_pattern or re.search(start_pattern, start)) and \
                (not end_pattern or re.search(end_pattern, end)):
            return name
    for point in (end, start):
        for name, where, pattern in UNITS:
            if where in ("any", level) and re.search(pattern, point):
                return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--level", required=True)
    parser.add_argument("--show", type=int, default=3)
    args = parser.parse_args()

    groups = {}
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack", "startpoint", "endpoint"]:
            sys.exit("path classes: unexpected header in %s" % args.table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit("path classes: unparsed line: %s" % line.strip())
            slack, start, end = float(fields[0]), fields[1], fields[2]
            groups.setdefault(classify(args.level, start, end), []).append((slack, start, end))
    if not groups:
        sys.exit("path classes: no paths in %s" % args.table)

    print("%-28s %9s %9s %10s" % ("class", "worst", "endpoints", "negative"))
    order = sorted(groups, key=lambda name: min(groups[name])[0])
    for name in order:
        paths = sorted(groups[name])
        negative = sum(1 for slack, _, _ in paths if slack < 0)
        print("%-28s %9.3f %9d %10d" % (name, paths[0][0], len(paths), negative))
    for name in order:
        print("\n%s" % name)
        for slack, start, end in sorted(groups[name])[: args.show]:
            print("  %7.3f  %s -> %s" % (slack, start, end))


if __name__ == "__main__":
    main()
