#!/usr/bin/env python3
"""Memory images of the patterns for the gate-level pattern bench, cut into slices that run side by side."""

import argparse
import gzip
import json
import os
import sys

KINDS = {'chain': 0, 'capture': 1, 'reset': 2}


def shift_lines(load, unload):
    """one 48-bit line a shift cycle: scan_in, expected scan_out and compare mask, chain 15 first"""
    chains = len(load) if load else len(unload)
    length = len(load[0]) if load else len(unload[0])
    lines = []
    for cycle in range(length):
        scan_in = ''.join(load[chain][cycle] if load else '0' for chain in reversed(range(chains)))
        expect = ''
        mask = ''
        for chain in reversed(range(chains)):
            bit = unload[chain][cycle] if unload else 'X'
            expect += '0' if bit == 'X' else bit
            mask += '0' if bit == 'X' else '1'
        lines.append(scan_in + expect + mask)
    return lines


def capture_line(pattern):
    kind = format(KINDS[pattern['kind']], '02b')
    outputs = pattern['outputs']
    expect = ''.join('0' if bit == 'X' else bit for bit in outputs)
    mask = ''.join('0' if bit == 'X' else '1' for bit in outputs)
    return kind + pattern['inputs'] + expect + mask


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('patterns')
    parser.add_argument('out')
    parser.add_argument('--slices', type=int, default=8)
    parser.add_argument('--only', type=int, nargs='*', help='global pattern numbers to keep (with their order)')
    arguments = parser.parse_args()
    with gzip.open(arguments.patterns, 'rt') as handle:
        document = json.load(handle)
    patterns = document['patterns']
    numbers = list(range(len(patterns))) if arguments.only is None else arguments.only
    os.makedirs(arguments.out, exist_ok=True)
    count = len(numbers)
    slices = max(1, min(arguments.slices, count))
    size = (count + slices - 1) // slices
    index = []
    for slice_number in range(slices):
        part = numbers[slice_number * size:(slice_number + 1) * size]
        if not part:
            continue
        shift = []
        captures = []
        previous = None
        for number in part:
            pattern = patterns[number]
            shift += shift_lines(pattern['load'], previous['unload'] if previous else None)
            captures.append(capture_line(pattern))
            previous = pattern
        shift += shift_lines(None, previous['unload'])
        base = os.path.join(arguments.out, 'slice_%d' % slice_number)
        with open(base + '.shift.mem', 'w') as handle:
            handle.write('\n'.join(shift) + '\n')
        with open(base + '.capture.mem', 'w') as handle:
            handle.write('\n'.join(captures) + '\n')
        index.append('%d %d %d' % (slice_number, part[0], len(part)))
        if part != list(range(part[0], part[0] + len(part))):
            raise SystemExit('a slice must hold consecutive patterns')
    with open(os.path.join(arguments.out, 'shifts.txt'), 'w') as handle:
        handle.write('%d\n' % document['shift_length'])
    with open(os.path.join(arguments.out, 'slices.txt'), 'w') as handle:
        handle.write('\n'.join(index) + '\n')
    print('%s: %d patterns in %d slices' % (arguments.out, count, len(index)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
