#!/usr/bin/env python3
"""Copies a scan chain definition with two flops of one chain swapped, for a model check that must fail."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('definition')
    parser.add_argument('out')
    parser.add_argument('--chain', type=int, required=True)
    parser.add_argument('--bits', type=int, nargs=2, required=True)
    arguments = parser.parse_args()
    lines = open(arguments.definition).read().split('\n')
    chain = None
    where = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ['chain']:
            chain = int(words[1])
        elif chain == arguments.chain and len(words) >= 4 and words[1] == 'flop' and int(words[0]) in arguments.bits:
            where[int(words[0])] = number
    if len(where) != 2:
        raise SystemExit('chain %d has no flops %s' % (arguments.chain, arguments.bits))
    first, second = (where[bit] for bit in arguments.bits)
    one = lines[first].split(' ', 1)
    two = lines[second].split(' ', 1)
    lines[first] = one[0] + ' ' + two[1]
    lines[second] = two[0] + ' ' + one[1]
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines))
    print('%s: chain %d bits %d and %d swapped' % (arguments.out, arguments.chain, *arguments.bits))
    return 0


if __name__ == '__main__':
    sys.exit(main())
