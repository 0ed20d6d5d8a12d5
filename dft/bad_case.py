#!/usr/bin/env python3
"""The bad case of the pattern simulation: one stuck pin of the top's logic that the patterns detect.

'pick' chooses the fault from the coverage run, lists the patterns that detect it and writes the netlist
with the pin stuck; 'check' then requires the simulation of that netlist to fail, and every pattern at
which it fails to be one that detects the fault."""

import argparse
import gzip
import os
import re
import subprocess
import sys


def pick(arguments):
    candidates = []
    with gzip.open(os.path.join(arguments.atpg, 'faults.tsv.gz'), 'rt') as handle:
        next(handle)
        for line in handle:
            instance, cell, pin, stuck, klass, reason, pattern = line.rstrip('\n').split('\t')
            if klass != 'DT' or '/' in instance or cell.startswith(('sg13g2_df', 'sg13g2_sdf', 'sg13g2_tie')):
                continue
            if pin not in ('X', 'Y'):
                candidates.append((instance, pin, stuck))
    if not candidates:
        raise SystemExit('no detected input-pin fault of a gate of the top')
    chosen = sorted(candidates)[len(candidates) // 2]
    instance, pin, stuck = chosen
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'atpg.py')] + \
        arguments.atpg_arguments.split() + ['--out', arguments.atpg, '--detect', '%s,%s,%s' % chosen]
    result = subprocess.run(command, capture_output=True, text=True, check=True)
    numbers = result.stdout.split()
    if not numbers:
        raise SystemExit('%s %s stuck at %s: no stored pattern detects it' % chosen)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, 'fault.txt'), 'w') as handle:
        handle.write('%s %s %s\n' % chosen)
    with open(os.path.join(arguments.out, 'detecting.txt'), 'w') as handle:
        handle.write(' '.join(numbers) + '\n')
    subprocess.run([sys.executable, 'tests/atpg/stuck_pin.py', arguments.netlist,
                    os.path.join(arguments.out, 'tbims.v'), '--instance', instance, '--pin', pin, '--value', stuck],
                   check=True)
    print('bad case: %s pin %s stuck at %s, detected by %d patterns, first %s' % (
        instance, pin, stuck, len(numbers), numbers[0]))
    return 0


def check(arguments):
    detecting = set(int(number) for number in open(os.path.join(arguments.out, 'detecting.txt')).read().split())
    failed = set()
    passed = 0
    for name in sorted(os.listdir(arguments.logs)):
        if not name.endswith('.log'):
            continue
        text = open(os.path.join(arguments.logs, name)).read()
        failed |= {int(number) for number in re.findall(r'^MISMATCH pattern (\d+) ', text, re.M)}
        passed += 'ATPG PASS' in text
    stray = sorted(failed - detecting)
    print('bad case: mismatches at %d patterns (first %s), %d slices passed, %d patterns detect the fault' % (
        len(failed), min(failed) if failed else '-', passed, len(detecting)))
    if not failed:
        print('bad case: the run did not fail')
        return 1
    if stray:
        print('bad case: patterns that fail but do not detect the fault: %s' % stray[:20])
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('action', choices=['pick', 'check'])
    parser.add_argument('--atpg', required=True, help='folder of the coverage run')
    parser.add_argument('--atpg-arguments', default='', help='arguments of that run, for its model')
    parser.add_argument('--netlist', help='the top netlist')
    parser.add_argument('--out', required=True)
    parser.add_argument('--logs', help='logs of the bad run')
    arguments = parser.parse_args()
    return pick(arguments) if arguments.action == 'pick' else check(arguments)


if __name__ == '__main__':
    sys.exit(main())
