#!/usr/bin/env python3
"""STIL (IEEE 1450) of the stuck-at patterns, on the test-mode waveform of 40 ns."""

import argparse
import gzip
import json
import sys

CLOCKS = ('clk', 'reg_clk')
HELD = (('test_mode', '1'), ('trst_n', '0'), ('tck', '0'))
RESETS = ('rst_n', 'reg_rst_n')


def quoted(name):
    return '"%s"' % name


def group(names):
    return "'" + ' + '.join(quoted(name) for name in names) + "'"


def write(document, handle, source):
    chains = document['chains']
    shift = document['shift_length']
    scan_in = [chain['in'] for chain in chains]
    scan_out = [chain['out'] for chain in chains]
    inputs = document['inputs']
    outputs = document['outputs']
    fixed = [name for name, _ in HELD]
    out = handle.write

    out('STIL 1.0;\n\n')
    out('Header {\n  Title "tbims stuck-at patterns";\n  Source "%s";\n}\n\n' % source)

    # signals and groups
    out('Signals {\n')
    for name in CLOCKS + RESETS + tuple(fixed) + ('scan_en',) + tuple(inputs):
        out('  %s In;\n' % quoted(name))
    for name in scan_in:
        out('  %s In { ScanIn; }\n' % quoted(name))
    for name in outputs:
        out('  %s Out;\n' % quoted(name))
    for name in scan_out:
        out('  %s Out { ScanOut; }\n' % quoted(name))
    out('}\n\n')
    out('SignalGroups {\n')
    out('  "_clocks" = %s;\n' % group(CLOCKS))
    out('  "_resets" = %s;\n' % group(RESETS))
    out('  "_held" = %s;\n' % group(fixed))
    out('  "_pi" = %s;\n' % group(inputs))
    out('  "_po" = %s;\n' % group(outputs))
    out('  "_si" = %s;\n' % group(scan_in))
    out('  "_so" = %s;\n' % group(scan_out))
    out('}\n\n')

    # chains
    out('ScanStructures {\n')
    for number, chain in enumerate(chains):
        out('  ScanChain "chain%d" {\n' % number)
        out('    ScanLength %d;\n    ScanIn %s;\n    ScanOut %s;\n    ScanInversion 0;\n' % (
            chain['length'], quoted(chain['in']), quoted(chain['out'])))
        out('    ScanMasterClock "clk";\n  }\n')
    out('}\n\n')

    # Inputs change 20 ns after the rising edge of the cycle before, outputs are strobed 5 ns before the
    # next rising edge, and the clocks rise at 20 ns and fall at the start of the next cycle, so every
    # vector holds the rule of 20 ns high from the rising edge.
    out('Timing {\n  WaveformTable "tester" {\n    Period \'40ns\';\n    Waveforms {\n')
    out('      "_clocks" { 0P { \'0ns\' D; \'20ns\' D/U; } }\n')
    out('      "_resets" { 1N { \'0ns\' U; \'5ns\' U/D; \'25ns\' U; } }\n')
    out('      "_held" { 01 { \'0ns\' D/U; } }\n')
    out('      "scan_en" { 01 { \'0ns\' D/U; } }\n')
    out('      "_pi" { 01 { \'0ns\' D/U; } }\n')
    out('      "_si" { 01 { \'0ns\' D/U; } }\n')
    out('      "_po" { LHX { \'0ns\' Z; \'15ns\' L/H/X; } }\n')
    out('      "_so" { LHX { \'0ns\' Z; \'15ns\' L/H/X; } }\n')
    out('    }\n  }\n}\n\n')

    # procedures: a load with the previous unload, then one of the three ways to end a pattern
    count_in = len(inputs)
    count_out = len(outputs)
    out('Procedures {\n')
    out('  "load_unload" {\n    W "tester";\n')
    out('    V { "_clocks" = 00; "_resets" = 11; "scan_en" = 1; "_pi" = \\r%d 0; }\n' % count_in)
    out('    Shift { V { "_clocks" = PP; "_si" = \\r%d #; "_so" = \\r%d #; } }\n  }\n' % (len(chains), len(chains)))
    out('  "capture" {\n    W "tester";\n')
    out('    V { "_clocks" = 00; "scan_en" = 0; "_so" = \\r%d X; }\n' % len(chains))
    out('    V { "_pi" = \\r%d #; "_po" = \\r%d #; "_clocks" = PP; }\n' % (count_in, count_out))
    out('    V { "_clocks" = 00; "scan_en" = 1; "_pi" = \\r%d 0; "_po" = \\r%d X; }\n  }\n' % (count_in, count_out))
    out('  "capture_reset" {\n    W "tester";\n')
    out('    V { "_clocks" = 00; "scan_en" = 0; "_so" = \\r%d X; }\n' % len(chains))
    out('    V { "_pi" = \\r%d #; "_resets" = NN; }\n' % count_in)
    out('    V { "_resets" = 11; "scan_en" = 1; "_pi" = \\r%d 0; }\n  }\n' % count_in)
    out('  "no_capture" {\n    W "tester";\n')
    out('    V { "_clocks" = 00; "scan_en" = 0; "_so" = \\r%d X; }\n' % len(chains))
    out('    V { "_clocks" = 00; }\n')
    out('    V { "scan_en" = 1; }\n  }\n')
    out('}\n\n')

    out('MacroDefs {\n  "test_setup" {\n    W "tester";\n')
    out('    V { "_held" = %s; "_clocks" = 00; "_resets" = 11; "scan_en" = 1; "_pi" = \\r%d 0; '
        '"_si" = \\r%d 0; "_po" = \\r%d X; "_so" = \\r%d X; }\n' % (
            ''.join(value for _, value in HELD), count_in, len(chains), count_out, len(chains)))
    out('  }\n}\n\n')

    out('Pattern "tbims_stuck_at" {\n  W "tester";\n  "setup": Macro "test_setup";\n')
    previous = None
    for number, pattern in enumerate(document['patterns']):
        out('  "pattern %d": Call "load_unload" {\n' % number)
        for chain in range(len(chains)):
            out('    %s = %s;\n' % (quoted(scan_in[chain]), pattern['load'][chain]))
            unload = previous['unload'][chain] if previous else 'X' * shift
            out('    %s = %s;\n' % (quoted(scan_out[chain]), unload.replace('0', 'L').replace('1', 'H')))
        out('  }\n')
        if pattern['kind'] == 'capture':
            out('  Call "capture" { "_pi" = %s; "_po" = %s; }\n' % (
                pattern['inputs'], pattern['outputs'].replace('0', 'L').replace('1', 'H')))
        elif pattern['kind'] == 'reset':
            out('  Call "capture_reset" { "_pi" = %s; }\n' % pattern['inputs'])
        else:
            out('  Call "no_capture";\n')
        previous = pattern
    out('  "unload": Call "load_unload" {\n')
    for chain in range(len(chains)):
        out('    %s = %s;\n' % (quoted(scan_in[chain]), '0' * shift))
        out('    %s = %s;\n' % (quoted(scan_out[chain]),
                                previous['unload'][chain].replace('0', 'L').replace('1', 'H')))
    out('  }\n}\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('patterns')
    parser.add_argument('out')
    arguments = parser.parse_args()
    with gzip.open(arguments.patterns, 'rt') as handle:
        document = json.load(handle)
    with open(arguments.out, 'w') as handle:
        write(document, handle, arguments.patterns)
    print('%s: %d patterns, %d chains' % (arguments.out, len(document['patterns']), len(document['chains'])))
    return 0


if __name__ == '__main__':
    sys.exit(main())
