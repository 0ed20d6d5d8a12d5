#!/usr/bin/env python3
"""The hand-off timing sessions of both levels against sign-off's figures."""

import argparse
import json
import os
import re
import sys

MARK_PERCENT = 2.0


def fail(message):
    sys.exit(f"handoff timing: {message}")


def number(value):
    return "-" if value is None else str(value) if isinstance(value, int) else f"{value:.4f}"


def read_session(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if not rows or rows[-1] != ["end"]:
        fail(f"{path} ends before its last row")
    session = {"slack": {}, "clock": {}, "arrival": {}, "reference": {}, "unconstrained": [], "unloaded": [],
               "unannotated": []}
    try:
        for row in rows[:-1]:
            kind = row[0]
            if kind == "slack":
                session["slack"][row[1]] = (row[2], float(row[3]), row[4])
            elif kind == "clock":
                session["clock"][row[1]] = float(row[2])
                float(row[3])
            elif kind == "arrival":
                session["arrival"][(row[1], row[2])] = (int(row[3]), *map(float, row[4:7]))
            elif kind == "reference":
                session["reference"][row[1]] = (row[2], float(row[3]))
            elif kind in ("unconstrained", "unloaded", "unannotated"):
                session[kind].append(row[1])
            elif kind != "port":
                raise ValueError(kind)
    except (IndexError, ValueError) as error:
        fail(f"can't read {path}: {error}")
    for check in ("setup", "hold"):
        if check not in session["slack"]:
            fail(f"{path} has no {check} slack")
    return session


def read_signoff(folder, level):
    path = os.path.join(folder, level, "report.json")
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    try:
        figures = report["figures"]
        endpoints = {}
        for item in report["checks"]["constrained"]["items"]:
            found = re.match(r"endpoints/(\w+)$", item["name"])
            if found:
                count = re.match(r"(\d+) endpoints are unconstrained", item["text"])
                if not count:
                    fail(f"can't read '{item['text']}' in {path}")
                endpoints[found.group(1)] = int(count.group(1))
    except (KeyError, TypeError) as error:
        fail(f"can't read {path}: no {error}")
    return figures, endpoints


def corner_name(figures, mode, corner, path):
    names = {key[len(f"setup_slack_{mode}_"):-3] for key in figures
             if key.startswith(f"setup_slack_{mode}_{corner}_") and key.endswith("_ns")}
    if len(names) != 1:
        fail(f"no single {corner} corner of {mode} in {path}")
    return names.pop()


# sign-off's clock tree sinks and reference registers, from its timing session of the mode and corner
def read_sinks(folder, level, mode, corner):
    path = os.path.join(folder, level, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"no sign-off timing table {path}")
    sinks, references = {}, {}
    for line in open(path):
        row = line.rstrip("\n").split("\t")
        if row[0] == "sink" and len(row) == 4:
            sinks.setdefault(row[1], []).append(float(row[3]))
        elif row[0] == "reference" and len(row) == 4:
            references[row[1]] = (row[2], float(row[3]))
    if not sinks:
        fail(f"no clock tree sinks in {path}")
    return sinks, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder of the session reports, LEVEL_MODE_CORNER.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder, one subfolder a level")
    parser.add_argument("--levels", required=True)
    parser.add_argument("--grade", default="", help="suffix of the speed grade's sign-off runs, such as _140")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--table", required=True, help="TSV written with both figures and the difference")
    args = parser.parse_args()

    rows, failures = [], []

    def add(level, mode, corner, figure, clock, period, ours, theirs, detail=""):
        if ours is None or theirs is None or period is None:
            difference = mark = "-"
        else:
            percent = 100.0 * (ours - theirs) / period
            difference = f"{percent:+.2f}"
            mark = f">{MARK_PERCENT:g}%" if abs(percent) > MARK_PERCENT else ""
        rows.append([level, mode, corner, figure, clock, "-" if period is None else f"{period:g}", number(ours),
                     number(theirs), difference, mark, detail])

    for level in args.levels.split():
        figures, endpoints = read_signoff(args.signoff, level + args.grade)
        report_path = os.path.join(args.signoff, level + args.grade, "report.json")
        for mode in args.modes.split():
            for corner in args.corners.split():
                session = read_session(os.path.join(args.reports, f"{level}_{mode}_{corner}.tsv"))
                full = corner_name(figures, mode, corner, report_path)
                sinks, references = read_sinks(args.signoff, level + args.grade, mode, full)
                periods = session["clock"]

                for check in ("setup", "hold"):
                    clock, slack, endpoint = session["slack"][check]
                    key = f"{check}_slack_{mode}_{full}_ns"
                    if key not in figures:
                        fail(f"no {key} in {report_path}")
                    add(level, mode, corner, check, clock, periods.get(clock), slack, figures[key], endpoint)
                    if slack < 0:
                        failures.append(f"{level} {mode} {corner}: {check} slack {slack:.4f} at {endpoint}")

                left = endpoints.get(mode)
                if left is None:
                    fail(f"no count of unconstrained endpoints in {mode} in {report_path}")
                count = len(session["unconstrained"])
                add(level, mode, corner, "unconstrained", "-", None, count, left,
                    " ".join(session["unconstrained"][:5]))
                # sign-off counts its unconstrained endpoints but does not name them
                if count and (left == 0 or count > left):
                    failures.append(f"{level} {mode} {corner}: {count} unconstrained endpoints, sign-off leaves "
                                    f"{left}: {' '.join(session['unconstrained'][:5])}")
                if session["unloaded"]:
                    add(level, mode, corner, "unloaded inputs", "-", None, len(session["unloaded"]), None,
                        " ".join(session["unloaded"]))
                if session["unannotated"]:
                    failures.append(f"{level} {mode} {corner}: loaded drivers without parasitics: "
                                    f"{' '.join(session['unannotated'][:5])}")

                for clock, period in periods.items():
                    if (clock, "registers") not in session["arrival"]:
                        fail(f"{level} {mode} {corner}: no register clock pins on {clock}")
                    count, low, mean, high = session["arrival"][(clock, "registers")]
                    key = f"clock_arrival_{clock}_{mode}_{full}_ns"
                    if key not in figures:
                        fail(f"no {key} in {report_path}")
                    theirs = sinks.get(clock, [])
                    if len(theirs) != count:
                        failures.append(f"{level} {mode} {corner}: {count} register clock pins on {clock}, "
                                        f"sign-off has {len(theirs)}")
                    add(level, mode, corner, "arrival min", clock, period, low, min(theirs, default=None),
                        f"{count} registers")
                    add(level, mode, corner, "arrival mean", clock, period, mean, figures[key])
                    add(level, mode, corner, "arrival max", clock, period, high, max(theirs, default=None))
                    if clock in session["reference"]:
                        pin, latency = session["reference"][clock]
                        signoff_pin, signoff_latency = references.get(clock, ("", None))
                        detail = pin if pin == signoff_pin else f"{pin} (sign-off {signoff_pin})"
                        add(level, mode, corner, "reference", clock, period, latency, signoff_latency, detail)
                    for group in ("macros", "blocks"):
                        if (clock, group) in session["arrival"]:
                            count, low, mean, high = session["arrival"][(clock, group)]
                            add(level, mode, corner, f"{group} min", clock, period, low, None, f"{count} pins")
                            add(level, mode, corner, f"{group} mean", clock, period, mean, None)
                            add(level, mode, corner, f"{group} max", clock, period, high, None)

    header = ["level", "mode", "corner", "figure", "clock", "period_ns", "handoff_ns", "signoff_ns",
              "diff_pct_period", "mark", "detail"]
    with open(args.table, "w") as handle:
        for row in [header] + rows:
            handle.write("\t".join(row) + "\n")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header) - 1)]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1])

    marked = sum(1 for row in rows if row[9].startswith(">"))
    print(f"handoff timing: {len(rows)} figures, {marked} differ from sign-off by over {MARK_PERCENT:g}% of the "
          f"period")
    for failure in failures:
        print(f"handoff timing: FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
