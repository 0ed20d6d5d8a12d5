#!/usr/bin/env python3
"""Holds a scan chain definition to the chain targets: lengths, segments, lockup latches and ends."""

import argparse
import fnmatch
import sys
from collections import Counter, defaultdict

FIRST_STAGE = "*.stage1*"


def read_definition(path):
    header = {}
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                chains.append({"index": int(words[1]), "fields": fields, "elements": []})
            elif words[0] == "end":
                pass
            elif chains and len(words) == 5:
                bit, kind, name, cell, branch = words
                chains[-1]["elements"].append({"bit": bit, "kind": kind, "name": name, "branch": branch})
            else:
                header[words[0]] = words[1:]
    return header, chains


def root(branch):
    return branch.split(">")[0]


def clock(branch):
    """The clock of a branch, without its clock gates or its clock tap (clk:clk_tap_core)."""
    return root(branch).split(":")[0]


def gates_for(latch, launching):
    """A latch is gated by the launching branch, or, after a gated branch, by an ungated branch of the
    same clock, which may be the root or one of its taps."""
    if latch in (launching, root(launching)):
        return True
    return ">" in launching and ">" not in latch and clock(latch) == clock(launching)


def instance_of(name):
    return name.split("/")[0] if "/" in name else ""


def check(header, chains, tolerance, balanced, segments, excluded):
    misses = []
    if int(header["chains"][0]) != len(chains):
        misses.append(f"header names {header['chains'][0]} chains, {len(chains)} are defined")

    lengths = {}
    seen = Counter()
    block_lengths = defaultdict(dict)
    for chain in chains:
        index = chain["index"]
        fields = chain["fields"]
        elements = chain["elements"]
        flops = [element for element in elements if element["kind"] == "flop"]
        lengths[index] = len(flops)
        seen.update(element["name"] for element in elements)

        # ends and length
        if fields.get("in") != f"scan_in[{index}]" or fields.get("out") != f"scan_out[{index}]":
            misses.append(f"chain {index} runs from {fields.get('in')} to {fields.get('out')}")
        if any(element["kind"] == "break" for element in elements):
            misses.append(f"chain {index} is broken")
        if int(fields.get("flops", -1)) != len(flops):
            misses.append(f"chain {index} lists {len(flops)} flops and names {fields.get('flops')}")
        if [element["bit"] for element in flops] != [str(bit) for bit in range(1, len(flops) + 1)]:
            misses.append(f"chain {index} numbers its bits out of order")
        if fields.get("inverted", "0") != "0":
            misses.append(f"chain {index} inverts")

        # segments of hardened blocks
        for instance, count in Counter(instance_of(flop["name"]) for flop in flops).items():
            if instance:
                block_lengths[instance][index] = count

        # a lockup latch at every change of clock or branch, gated by the launching branch
        previous = None
        latch = None
        for element in elements:
            if element["kind"] == "latch":
                if previous is None:
                    misses.append(f"chain {index} starts with latch {element['name']}")
                elif not gates_for(element["branch"], previous["branch"]):
                    misses.append(f"latch {element['name']} is gated by {element['branch']}, "
                                  f"not by the branch of {previous['name']}")
                if previous is not None and fnmatch.fnmatchcase(previous["name"], FIRST_STAGE):
                    misses.append(f"first stage {previous['name']} feeds latch {element['name']}")
                latch = element
            elif element["kind"] == "flop":
                if previous is not None and previous["branch"] != element["branch"] and latch is None:
                    misses.append(f"chain {index} passes from {previous['branch']} to {element['branch']} "
                                  f"without a lockup latch, at {element['name']}")
                previous = element
                latch = None
        # each segment of a hardened block, or each chain of a level without blocks, closes with a
        # lockup latch on an ungated clock, and every chain ends on an ungated clock
        closing = {}
        for element in elements:
            if instance_of(element["name"]):
                closing[instance_of(element["name"])] = element
        if not closing and elements:
            closing["the level"] = elements[-1]
        for instance, element in closing.items():
            if element["kind"] != "latch" or ">" in element["branch"]:
                misses.append(f"chain {index} leaves {instance} through {element['name']}, "
                              f"not through a lockup latch on an ungated clock")
        if elements and ">" in elements[-1]["branch"]:
            misses.append(f"chain {index} ends on the gated branch {elements[-1]['branch']}")

    # excluded registers, and no register in two places
    for name, count in seen.items():
        if count > 1:
            misses.append(f"{name} stands {count} times in the chains")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
            misses.append(f"{name} is scanned but excluded")

    values = list(lengths.values())
    if values:
        if balanced and max(values) - min(values) > 1:
            misses.append(f"chain lengths {min(values)} to {max(values)} differ by more than one")
        if max(values) > (1 + tolerance) * min(values):
            misses.append(f"chain lengths {min(values)} to {max(values)} differ by more than {tolerance:.0%}")

    # chain segments * i + j runs through segment j of the i-th block
    for order, instance in enumerate(sorted(block_lengths)):
        counts = block_lengths[instance]
        expected = set(range(order * segments, (order + 1) * segments))
        if set(counts) != expected:
            misses.append(f"{instance} holds chains {sorted(counts)}, not {sorted(expected)}")
        if max(counts.values()) - min(counts.values()) > 1:
            misses.append(f"{instance} segments of {min(counts.values())} to {max(counts.values())} flops "
                          f"differ by more than one")
    return lengths, block_lengths, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("definition")
    parser.add_argument("--chains", type=int, help="number of chains the level must have")
    parser.add_argument("--tolerance", type=float, default=0.03, help="longest over shortest, less one")
    parser.add_argument("--balanced", action="store_true", help="lengths may differ by one flop at most")
    parser.add_argument("--segments", type=int, default=4, help="chains through each hardened block")
    parser.add_argument("--exclude", action="append", default=[], help="registers that must not be scanned")
    args = parser.parse_args()

    header, chains = read_definition(args.definition)
    lengths, block_lengths, misses = check(header, chains, args.tolerance, args.balanced, args.segments,
                                           args.exclude)
    if args.chains is not None and len(chains) != args.chains:
        misses.append(f"{len(chains)} chains, not {args.chains}")

    latches = sum(1 for chain in chains for element in chain["elements"] if element["kind"] == "latch")
    print(f"{args.definition}: {len(chains)} chains, lengths " + " ".join(str(lengths[i]) for i in sorted(lengths))
          + f", {latches} lockup latches")
    for instance in sorted(block_lengths):
        counts = block_lengths[instance]
        print(f"  {instance} segments " + " ".join(str(counts[i]) for i in sorted(counts)))
    for miss in misses:
        print(f"  MISS {miss}")
    print("scan check " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
