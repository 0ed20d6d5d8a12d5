#!/usr/bin/env python3
"""Stuck-at patterns and fault coverage of the block on its final netlists, through the 16 scan chains."""

import argparse
import collections
import concurrent.futures
import gzip
import hashlib
import json
import os
import pickle
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bench  # noqa: E402
import engine  # noqa: E402
import faults as classes  # noqa: E402
import model as capture  # noqa: E402
import prove  # noqa: E402

ALL = (1 << 64) - 1
CHAIN_TEST, CAPTURE, RESET = 0, 1, 2


def log(message):
    print('[%s] %s' % (time.strftime('%H:%M:%S'), message), flush=True)


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        with open(path, 'rb') as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()[:16]


def load_model(arguments):
    inputs = [arguments.top, arguments.lane, arguments.liberty, arguments.scandef]
    modules = [capture.__file__, classes.__file__, capture.netlist.__file__]
    key = digest(inputs + modules)
    cache = os.path.join(arguments.out, 'model.pkl')
    if os.path.exists(cache):
        with open(cache, 'rb') as handle:
            stored = pickle.load(handle)
        if stored[0] == key:
            return stored[1], stored[2]
    model = capture.build(*inputs)
    universe = classes.Universe(model)
    universe.collapse()
    with open(cache, 'wb') as handle:
        pickle.dump((key, model, universe), handle)
    return model, universe


def words_of(bits):
    """columns of a 64-row 0/1 array as 64-bit words, row r in bit r"""
    packed = np.packbits(bits.astype(np.uint8), axis=0, bitorder='little')
    return np.ascontiguousarray(packed.T).view(np.uint64).ravel()


class Run:
    def __init__(self, arguments):
        self.arguments = arguments
        self.model, self.universe = load_model(arguments)
        model = self.model
        self.access = arguments.access
        self.chain_count = len(model.chains)
        self.functional_inputs = [bit for bit in model.inputs if bit in model.sources
                                  and bit.split('[')[0] not in capture.TEST_PINS
                                  and bit not in capture.CAPTURE_HOLD]
        self.functional_outputs = [bit for bit in model.outputs if bit.split('[')[0] not in capture.TEST_PINS]
        self.holds = [flop['hold'] for flop in model.flops]
        self.nexts = [flop['next'] for flop in model.flops]
        held = dict(capture.CAPTURE_HOLD)
        if not self.access:
            held.update({bit: 0 for bit in self.functional_inputs})
        self.held = held
        self.value = classes.constants(model, held)
        self.taint = classes.tainted(model, self.value, model.x_sources)
        self.strobed = [model.nodes[bit] for bit in self.functional_outputs if bit in model.nodes] if self.access else []
        self.observed = [node for node in self.nexts + self.strobed if not self.taint[node]]
        self.masked = {node for node in self.nexts + self.strobed if self.taint[node]}
        self.pattern_inputs = [bit for bit in self.functional_inputs if bit not in held]
        self.free = [model.nodes[bit] for bit in self.pattern_inputs] + self.holds
        self.chain_layout()
        self.chain_instances = {flop['instance'] for flop in model.flops}
        self.engine = engine.Engine(model, arguments.out, arguments.threads)
        self.rng = np.random.default_rng(arguments.seed)
        self.patterns = []

    # chains: the hold node of every flop, from scan_in, and the load and unload cycle of each bit
    def chain_layout(self):
        model = self.model
        index = {flop['instance']: number for number, flop in enumerate(model.flops)}
        self.chain_flops = []
        for chain in model.chains:
            flops = [index[element['instance']] for element in chain['elements'] if element['kind'] == 'flop']
            self.chain_flops.append(flops)
        self.shift_length = max(len(flops) for flops in self.chain_flops)
        cycle, chain_of, flop_of, unload = [], [], [], []
        for chain, flops in enumerate(self.chain_flops):
            for position, flop in enumerate(flops, start=1):
                cycle.append(self.shift_length - position)
                unload.append(len(flops) - position)
                chain_of.append(chain)
                flop_of.append(flop)
        self.load_cycle = np.array(cycle)
        self.unload_cycle = np.array(unload)
        self.load_chain = np.array(chain_of)
        self.load_flop = np.array(flop_of)
        self.scan_in = [model.nodes[chain['in']] for chain in model.chains]
        self.scan_out = [model.nodes[chain['out']] for chain in model.chains]

    def load_bits(self, hold_bits):
        """scan_in bits of each load cycle (cycles x chains) that leave hold_bits in the flops"""
        bits = np.zeros((self.shift_length, self.chain_count), dtype=np.uint8)
        bits[self.load_cycle, self.load_chain] = np.asarray(hold_bits)[self.load_flop]
        return bits

    def unload_bits(self, next_bits, mask):
        """expected scan_out bits of each unload cycle and their compare mask"""
        bits = np.zeros((self.shift_length, self.chain_count), dtype=np.uint8)
        compare = np.zeros((self.shift_length, self.chain_count), dtype=np.uint8)
        bits[self.unload_cycle, self.load_chain] = np.asarray(next_bits)[self.load_flop]
        compare[self.unload_cycle, self.load_chain] = np.asarray(mask)[self.load_flop]
        return bits, compare

    # 64 patterns of one kind as source words; scan_in carries the last bit loaded, the first flop's
    def sources(self, bits, kind):
        model = self.model
        values = dict(zip(self.free, (int(word) for word in words_of(bits))))
        for name, bit in self.held.items():
            if name in model.nodes:
                values[model.nodes[name]] = ALL if bit else 0
        for chain, flops in enumerate(self.chain_flops):
            values[self.scan_in[chain]] = values[self.holds[flops[0]]]
        if kind == RESET:
            for name in capture.RESET_PINS:
                values[model.nodes[name]] = 0
        values[model.nodes['@pulse']] = ALL if kind == CAPTURE else 0
        return values

    def observe(self, kind):
        if kind == CAPTURE:
            self.engine.observe(self.observed)
        else:
            self.engine.observe([node for node in self.nexts if not self.taint[node]])

    def site_arrays(self, indices):
        faults = self.universe.faults
        unit = np.array([faults[index]['site'][0] for index in indices], dtype=np.int32)
        pin = np.array([faults[index]['site'][1] for index in indices], dtype=np.int32)
        value = np.array([faults[index]['value'] for index in indices], dtype=np.uint8)
        return unit, pin, value

    def detect(self, bits, kind, targets):
        """detection words of the target faults over 64 patterns (bits: 64 x free)"""
        self.observe(kind)
        good = self.engine.evaluate(self.sources(bits, kind))
        if not targets:
            return good, np.zeros(0, dtype=np.uint64)
        unit, pin, value = self.site_arrays(targets)
        return good, self.engine.detect(good, unit, pin, value)

    # patterns are rows of free-source bits with a kind; detected faults are dropped as they fall
    def add_patterns(self, bits, kind, pending, found, source):
        count = bits.shape[0]
        padded = np.zeros((64, len(self.free)), dtype=np.uint8)
        padded[:count] = bits
        targets = sorted(pending)
        _, detected = self.detect(padded, kind, targets)
        lane_mask = ALL if count == 64 else (1 << count) - 1
        useful = 0
        first = len(self.patterns)
        for row in range(count):
            self.patterns.append({'kind': kind, 'bits': bits[row].copy(), 'source': source})
        for fault, word in zip(targets, detected):
            word = int(word) & lane_mask
            if word:
                pending.discard(fault)
                found[fault] = first + (word & -word).bit_length() - 1
                useful += 1
        return useful


def classify_structure(run):
    """classes found without patterns, and the faults left to the chain test and to capture"""
    model, universe = run.model, run.universe
    faults = universe.faults
    ties = classes.constants(model, {})
    shift_value = classes.constants(model, capture.SHIFT_HOLD)
    capture_reach, capture_pins = classes.observable(model, run.value, run.observed)
    macro_targets = list(model.macro_inputs) + list(run.masked)
    macro_reach, macro_pins = classes.observable(model, run.value, macro_targets)
    plain_reach, plain_pins = classes.observable(model, None, run.observed)
    shift_reach, shift_pins = classes.observable(model, shift_value, run.nexts + run.scan_out)
    held_inputs = set()
    for record in model.cells:
        if record['type'].startswith(('sg13g2_df', 'sg13g2_sdf')) and record['instance'] not in run.chain_instances:
            reset = record['pins'].get('RESET_B', (None, None))[1]
            data = record['pins'].get('D', (None, None))[1]
            if reset is not None and data is not None and run.value[model.nodes[reset]] == 0 and data in model.nodes:
                held_inputs.add(model.nodes[data])
    held_reach, held_pins = classes.observable(model, None, held_inputs)
    reset_value = classes.constants(model, dict(run.held, rst_n=0, reg_rst_n=0))
    chain_cells = {flop['cell'] for flop in model.flops}
    clock = ClockTree(model, chain_cells)

    def node_of(site):
        unit, pin = site
        return model.units[unit]['inputs'][pin] if pin >= 0 else model.units[unit]['output']

    def reaches(reach, pins, site):
        unit, pin = site
        if pin < 0:
            return reach[model.units[unit]['output']]
        return pins.get((unit, pin), False) and reach[model.units[unit]['output']]

    status = {}
    chain_targets = []
    capture_targets = []
    for index in sorted(set(universe.representative)):
        fault = faults[index]
        record = model.cells[fault['cell']]
        site = fault['site']
        sequential = record['type'].startswith(('sg13g2_df', 'sg13g2_sdf'))
        if sequential and fault['cell'] not in chain_cells and site is None:
            reset = record['pins']['RESET_B'][1]
            if reset is not None and run.value[model.nodes[reset]] == 0:
                status[index] = ('UB', 'flop off the chains, held in reset in the test modes')
            else:
                status[index] = ('UU', 'spare flop, unused')
            continue
        gate_data = record['type'].startswith('sg13g2_slgcp') and fault['pin'] in ('GATE', 'SCE')
        if (record['clock'] and not gate_data) or (fault['pin'] in ('CLK', 'GATE_N') and fault['cell'] in chain_cells):
            status[index] = clock.classify(fault['cell'], fault['pin'], fault['value'])
            continue
        if site is None:
            status[index] = ('UU', 'pin not connected' if fault['net'] is None else 'drives nothing')
            continue
        node = node_of(site)
        if ties[node] == fault['value']:
            status[index] = ('UT', 'tied')
            continue
        in_capture = run.value[node] != fault['value'] and reaches(capture_reach, capture_pins, site)
        in_reset = reset_value[node] != fault['value'] and reaches(capture_reach, capture_pins, site)
        in_shift = shift_value[node] != fault['value'] and reaches(shift_reach, shift_pins, site)
        if in_capture or in_reset:
            capture_targets.append(index)
        if in_shift:
            chain_targets.append(index)
        if in_capture or in_reset or in_shift:
            status[index] = ('ND', 'not detected')
        elif run.value[node] == fault['value'] and reset_value[node] == fault['value']:
            status[index] = ('UB', 'held at its value by a constant of the test mode')
        elif reaches(macro_reach, macro_pins, site):
            status[index] = ('AU', 'observed only through a macro')
        elif reaches(plain_reach, plain_pins, site):
            status[index] = ('UB', 'blocked by a constant of the test mode')
        elif reaches(held_reach, held_pins, site):
            status[index] = ('UB', 'feeds only flops held in reset (TAP)')
        else:
            status[index] = ('UU', 'reaches no observed point')
    run.capture_pins = capture_pins
    return status, chain_targets, capture_targets


class ClockTree:
    """A stuck clock stops every register below it, so the chain test sees it wherever a chain flop is
    below; a lockup latch held open changes no logic, and the TAP's clock is held with the TAP."""

    def __init__(self, model, chain_cells):
        self.model = model
        self.chain_cells = chain_cells
        self.loads = collections.defaultdict(list)
        for number, record in enumerate(model.cells):
            for pin, (direction, net) in record['pins'].items():
                if net is not None and direction == 'input':
                    self.loads[net].append((number, pin))
        self.memo = {}

    def output(self, number):
        record = self.model.cells[number]
        return [net for pin, (direction, net) in record['pins'].items() if direction == 'output'][0]

    def below(self, net):
        """chain flops, latch pin parities, macros and other registers below a clock net"""
        if net in self.memo:
            return self.memo[net]
        flops, latches, macros, others = 0, set(), int(net in self.model.macro_clock_nets), 0
        for number, pin in self.loads[net]:
            record = self.model.cells[number]
            if record['clock']:
                if record['type'].startswith('sg13g2_slgcp') and pin != 'CLK':
                    continue
                invert = record['type'].startswith('sg13g2_inv')
                result = self.below(self.output(number))
                flops += result[0]
                latches |= {parity ^ invert for parity in result[1]}
                macros += result[2]
                others += result[3]
            elif pin == 'GATE_N':
                latches.add(0)
            elif pin == 'CLK' and number in self.chain_cells:
                flops += 1
            else:
                others += 1
        self.memo[net] = (flops, latches, macros, others)
        return self.memo[net]

    def stuck(self, net, value, instance):
        flops, latches, macros, others = self.below(net)
        if flops:
            return ('DC', 'clock stuck: chain flops stop shifting')
        if any(value ^ parity == 1 for parity in latches):
            return ('DC', 'lockup latch held closed')
        if latches:
            return ('AU', 'lockup latch held open: no logic effect')
        if macros:
            return ('AU', 'clock of a macro only')
        if others:
            return ('UB', 'TAP clock, held with the TAP in the test modes')
        return ('UU', 'clock drives nothing')

    def classify(self, number, pin, value):
        record = self.model.cells[number]
        direction, net = record['pins'][pin]
        if net is None:
            return ('UU', 'pin not connected')
        if pin == 'GATE_N':
            return ('DC', 'lockup latch held closed') if value else ('AU', 'lockup latch held open: no logic effect')
        if pin == 'CLK' and not record['clock']:
            return ('DC', 'clock stuck: chain flops stop shifting')
        if record['type'].startswith('sg13g2_slgcp'):
            return self.stuck(self.output(number), value, record['instance'])
        if direction == 'input':
            invert = record['type'].startswith('sg13g2_inv')
            return self.stuck(self.output(number), value ^ invert, record['instance'])
        return self.stuck(net, value, record['instance'])


def chain_test(run, status, targets):
    """two loads shifted through, the first compared as it leaves: good machine checked against the chain
    definition, then every target fault simulated in shift mode from both start states"""
    model = run.model
    rng = run.rng
    # the first load alternates along each chain, so that any two neighbours swapped show
    alternate = np.zeros(len(run.holds), dtype=np.uint8)
    for flops in run.chain_flops:
        alternate[flops[1::2]] = 1
    holds = [alternate, rng.integers(0, 2, len(run.holds), dtype=np.uint8)]
    scan_in = np.vstack([run.load_bits(bits) for bits in holds])
    fixed = {node: 0 for name, node in model.sources.items() if node not in run.scan_in and node not in run.holds}
    for name, bit in capture.SHIFT_HOLD.items():
        fixed[model.nodes[name]] = ALL if bit else 0
    fixed[model.nodes['@pulse']] = ALL
    state = np.zeros(len(run.holds), dtype=np.uint64)
    seen = []
    for cycle in range(scan_in.shape[0]):
        values = dict(fixed)
        values.update({node: ALL if bit else 0 for node, bit in zip(run.scan_in, scan_in[cycle])})
        values.update({node: int(word) for node, word in zip(run.holds, state)})
        result = run.engine.evaluate(values)
        seen.append([int(result[node]) & 1 for node in run.scan_out])
        state = result[run.nexts]
        if cycle == run.shift_length - 1:
            loaded = (state & np.uint64(1)).astype(np.uint8)
            misplaced = int((loaded != holds[0]).sum())
            if misplaced:
                raise SystemExit('chain model: %d flops hold another bit than the chain definition loads there'
                                 % misplaced)
    expected, compare = run.unload_bits(holds[0], np.ones(len(run.holds), dtype=np.uint8))
    observed = np.array(seen[run.shift_length:], dtype=np.uint8)
    wrong = int(((observed != expected) & (compare == 1)).sum())
    if wrong:
        raise SystemExit('chain model: %d unload bits of the chain test differ from the scan chain definition' % wrong)
    log('chain test: good machine loads and unloads as the chain definition says (%d bits)' % int(compare.sum()))
    if targets is None:
        return 0
    sites = [(run.universe.faults[index]['site'][0], run.universe.faults[index]['site'][1],
              run.universe.faults[index]['value']) for index in targets]
    found = run.engine.shift(scan_in.shape[0], run.shift_length, fixed, run.scan_in, run.scan_out, scan_in,
                             run.holds, run.nexts, [0, ALL], sites)
    for position in found:
        status[targets[position]] = ('DC', 'chain test')
    for bits in holds:
        run.patterns.append({'kind': CHAIN_TEST, 'bits': np.concatenate(
            [np.zeros(len(run.pattern_inputs), dtype=np.uint8), bits]), 'source': 'chain'})
    return len(found)


def random_patterns(run, pending, found, kind, limit, stop_after, source):
    """random loads and inputs, 64 at a time, until 'stop_after' batches in a row find nothing new"""
    quiet = 0
    batches = 0
    while pending and batches < limit and quiet < stop_after:
        bits = run.rng.integers(0, 2, (64, len(run.free)), dtype=np.uint8)
        useful = run.add_patterns(bits, kind, pending, found, source)
        quiet = quiet + 1 if useful == 0 else 0
        batches += 1
    return batches


def cone(run, nodes, limit):
    """units in the fan-in of the nodes, or None when over the limit"""
    model = run.model
    units = set()
    stack = list(nodes)
    seen = set(stack)
    while stack:
        node = stack.pop()
        number = model.driver.get(node)
        if number is None or number in units:
            continue
        units.add(number)
        if len(units) > limit:
            return None
        for source in model.units[number]['inputs']:
            if source not in seen:
                seen.add(source)
                stack.append(source)
    return units


def observers(run, index, count):
    """observed nodes that a fault's effect can reach first, nearest by level"""
    model = run.model
    unit, pin = run.universe.faults[index]['site']
    start = model.units[unit]['output']
    observed = run.observed_set
    found = []
    queue = collections.deque([start])
    seen = {start}
    while queue and (count is None or len(found) < count):
        node = queue.popleft()
        if node in observed:
            found.append(node)
        for reader, reader_pin in run.readers[node]:
            if not run.capture_pins.get((reader, reader_pin)):
                continue
            out = model.units[reader]['output']
            if out not in seen:
                seen.add(out)
                queue.append(out)
    return found


def quaigh_run(job):
    command, path, timeout = job
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        code = result.returncode
        tail = (result.stdout + result.stderr)[-400:]
    except subprocess.TimeoutExpired:
        code = 'timeout'
        tail = ''
    return path, code, time.time() - started, tail


def deterministic(run, pending, found, passes):
    """quaigh on the fan-in cones of the observers of the faults left, one cone a job, as many jobs at once
    as threads; a job that ends proves the faults of its cone that its patterns miss to be redundant"""
    model = run.model
    run.observed_set = set(run.observed)
    run.readers = collections.defaultdict(list)
    for number, unit in enumerate(model.units):
        for pin, node in enumerate(unit['inputs']):
            run.readers[node].append((number, pin))
    folder = os.path.join(run.arguments.out, 'quaigh')
    os.makedirs(folder, exist_ok=True)
    constants = {model.nodes[name]: bit for name, bit in run.held.items() if name in model.nodes}
    constants[model.nodes['@pulse']] = 1
    for node in model.x_sources:
        constants[node] = 0
    proven = set()
    statistics = []
    for number, (observer_count, unit_limit, timeout) in enumerate(passes):
        targets = sorted(index for index in pending if run.universe.faults[index]['site'] is not None)
        if not targets:
            break
        groups = collections.defaultdict(list)
        for index in targets:
            groups[tuple(sorted(observers(run, index, observer_count)))].append(index)
        jobs = []
        members = []
        current_nodes, current_faults, current_units = set(), [], set()
        for key in sorted(groups, key=lambda key: (len(key), key)):
            units = cone(run, key, unit_limit)
            if units is None or not key:
                continue
            if current_units and len(current_units | units) > unit_limit:
                jobs.append((current_nodes, current_units))
                members.append(current_faults)
                current_nodes, current_faults, current_units = set(), [], set()
            current_nodes |= set(key)
            current_units |= units
            current_faults += groups[key]
        if current_units:
            jobs.append((current_nodes, current_units))
            members.append(current_faults)
        commands = []
        orders = []
        for job, (nodes, units) in enumerate(jobs):
            path = os.path.join(folder, 'pass%d_%04d' % (number, job))
            sources = sorted({node for unit in units for node in model.units[unit]['inputs']
                              if model.driver.get(node) not in units and node not in constants})
            orders.append(bench.write_bench(path + '.bench', model, units, sources, constants, sorted(nodes)))
            commands.append(([run.arguments.quaigh, 'atpg', path + '.bench', '-o', path + '.test',
                              '--seed', str(run.arguments.seed)], path, timeout))
        log('quaigh pass %d: %d faults in %d cones' % (number, len(targets), len(commands)))
        free_index = {node: position for position, node in enumerate(run.free)}
        with concurrent.futures.ThreadPoolExecutor(run.arguments.threads) as pool:
            results = list(pool.map(quaigh_run, commands))
        finished = 0
        for (path, code, seconds, tail), order, faults_in in zip(results, orders, members):
            statistics.append((os.path.basename(path), len(order), code, round(seconds, 1)))
            if code != 0:
                continue
            finished += 1
            vectors = bench.read_patterns(path + '.test', len(order))
            for start in range(0, len(vectors), 64):
                chunk = vectors[start:start + 64]
                bits = run.rng.integers(0, 2, (len(chunk), len(run.free)), dtype=np.uint8)
                for row, vector in enumerate(chunk):
                    for node, bit in zip(order, vector):
                        if node in free_index:
                            bits[row, free_index[node]] = bit
                run.add_patterns(bits, CAPTURE, pending, found, 'quaigh')
            if observer_count is None:
                proven.update(index for index in faults_in if index in pending)
        log('quaigh pass %d: %d of %d jobs ended, %d faults left' % (number, finished, len(commands), len(pending)))
    return proven, statistics


def provers(run):
    """a prover for capture and one for reset patterns, each with the pattern's held pins and observed nodes"""
    timeout = run.arguments.proof_timeout
    capture_held = dict(run.held, **{'@pulse': 1})
    reset_held = dict(run.held, **{'@pulse': 0}, **{name: 0 for name in capture.RESET_PINS})
    reset_observed = [node for node in run.nexts if not run.taint[node]]
    return {CAPTURE: prove.Prover(run, timeout, run.observed, capture_held),
            RESET: prove.Prover(run, timeout, reset_observed, reset_held)}


def settle(run, pending, found, claimed, resets):
    """every fault left after quaigh goes to the prover, in capture and, where a reset pattern can show it,
    in reset: unsat with the unknown sources free proves it redundant there; otherwise the miter with them
    held at 0 gives a pattern, which fault simulation replays, or shows that only an unknown value tells
    the fault"""
    prover = provers(run)
    threads = run.arguments.threads
    earlier = set(found)

    # control: faults that capture patterns detect must come back satisfiable
    detected = sorted(index for index, number in found.items() if run.patterns[number]['kind'] == CAPTURE)
    controls = detected[::max(1, len(detected) // 16)][:16]
    answers = prover[CAPTURE].solve_all(controls, False, threads)
    wrong = [index for index in controls if answers[index][0] != 'sat']
    if wrong:
        raise SystemExit('prover: %d of %d faults detected by simulation come back %s' % (
            len(wrong), len(controls), answers[wrong[0]][0]))

    targets = sorted(index for index in pending if run.universe.faults[index]['site'] is not None)
    verdicts = {}
    summary = []
    for kind in (CAPTURE, RESET):
        if kind == RESET:
            targets = [index for index in targets if index in pending and site_node(run, index) in resets]
        free = prover[kind].solve_all(targets, True, threads)
        testable = [index for index in targets if free[index][0] == 'sat']
        held = prover[kind].solve_all(testable, False, threads)
        rows = []
        for index in targets:
            answer = free[index][0] if free[index][0] != 'sat' else held[index][0]
            verdicts.setdefault(index, {})[kind] = {'unsat': 'redundant' if free[index][0] == 'unsat' else 'unknown only',
                                                    'sat': 'pattern'}.get(answer, 'undecided')
            if free[index][0] == 'sat' and held[index][0] == 'sat':
                row = run.rng.integers(0, 2, len(run.free), dtype=np.uint8)
                values = held[index][2]
                for position, node in enumerate(run.free):
                    if node in values:
                        row[position] = values[node]
                rows.append(row)
        for start in range(0, len(rows), 64):
            run.add_patterns(np.array(rows[start:start + 64]), kind, pending, found, 'prover')
        counts = collections.Counter(verdict[kind] for verdict in verdicts.values() if kind in verdict)
        missed = sum(1 for index in targets if verdicts[index][kind] == 'pattern' and index in pending)
        slowest = max([result[1] for result in list(free.values()) + list(held.values())], default=0.0)
        summary.append('prover, %s: %d faults, %d proven redundant, %d detectable only through an unknown value, '
                       '%d given a pattern (%d of them missed by its replay), %d undecided; slowest %.1f s' % (
                           ['', 'capture', 'reset'][kind], len(targets), counts['redundant'], counts['unknown only'],
                           counts['pattern'], missed, counts['undecided'], slowest))
    redundant = {index for index, verdict in verdicts.items()
                 if all(value == 'redundant' for value in verdict.values())
                 and (site_node(run, index) not in resets or RESET in verdict)}
    unknown_only = {index for index, verdict in verdicts.items() if index not in redundant
                    and all(value in ('redundant', 'unknown only') for value in verdict.values())
                    and (site_node(run, index) not in resets or RESET in verdict)}
    summary += [
        'prover: of the %d faults that quaigh left without a pattern in a finished job, %d proven redundant, '
        '%d detectable only through an unknown value, %d detected by the prover\'s patterns, %d by later '
        'quaigh patterns' % (
            len(claimed), len(claimed & redundant), len(claimed & unknown_only),
            sum(1 for index in claimed if index in found and index not in earlier), len(claimed & earlier)),
        'prover: control, %d faults detected by simulation, all satisfiable' % len(controls)]
    for line in summary:
        log(line)
    return redundant, unknown_only, summary


def shift_redundant(run, faults):
    """faults that no shift cycle can show, from any state and with every source free: unsat over every
    flop's next state and every scan output proves that shifting never sees them"""
    held = dict(capture.SHIFT_HOLD, **{'@pulse': 1})
    prover = prove.Prover(run, run.arguments.proof_timeout, run.nexts + run.scan_out, held)
    answers = prover.solve_all(sorted(faults), True, run.arguments.threads)
    counts = collections.Counter(answer for answer, _, _ in answers.values())
    line = 'prover, shift: %d faults that the chain test leaves, %d proven never seen in shift, %d not, %d undecided' % (
        len(faults), counts['unsat'], counts['sat'], len(faults) - counts['unsat'] - counts['sat'])
    log(line)
    return {index for index, (answer, _, _) in answers.items() if answer == 'unsat'}, line


def site_node(run, index):
    unit, pin = run.universe.faults[index]['site']
    return run.model.units[unit]['inputs'][pin] if pin >= 0 else run.model.units[unit]['output']


def reset_cone(run):
    """nodes that the reset pins reach; a fault there may show only in a reset pattern"""
    model = run.model
    reached = set(model.nodes[name] for name in capture.RESET_PINS)
    for unit in model.units:
        if any(node in reached for node in unit['inputs']):
            reached.add(unit['output'])
    return reached


def compact(run, detected, reverse=True):
    """reverse-order fault simulation: a pattern stays only if it detects a fault that later ones miss
    (earlier ones, in a forward pass)"""
    keep = [number for number, pattern in enumerate(run.patterns) if pattern['kind'] == CHAIN_TEST]
    pending = set(detected)
    found = {}
    order = [number for number, pattern in enumerate(run.patterns) if pattern['kind'] != CHAIN_TEST]
    if reverse:
        order.reverse()
    by_kind = collections.defaultdict(list)
    for number in order:
        by_kind[run.patterns[number]['kind']].append(number)
    for kind, numbers in by_kind.items():
        for start in range(0, len(numbers), 64):
            chunk = numbers[start:start + 64]
            bits = np.zeros((64, len(run.free)), dtype=np.uint8)
            for row, number in enumerate(chunk):
                bits[row] = run.patterns[number]['bits']
            targets = sorted(pending)
            if not targets:
                break
            _, words = run.detect(bits, kind, targets)
            lane_mask = (1 << len(chunk)) - 1
            for fault, word in zip(targets, words):
                word = int(word) & lane_mask
                if word:
                    row = (word & -word).bit_length() - 1
                    found[fault] = chunk[row]
                    pending.discard(fault)
            keep += sorted({found[fault] for fault in targets if fault in found and found[fault] in chunk})
    kept = sorted(set(keep))
    remap = {old: new for new, old in enumerate(kept)}
    run.patterns = [run.patterns[number] for number in kept]
    return {fault: remap[number] for fault, number in found.items()}, pending


def expected(run):
    """good-machine response of every pattern: next states and strobed outputs, with their masks"""
    model = run.model
    responses = []
    strobe_nodes = [model.nodes[bit] for bit in run.functional_outputs]
    for start in range(0, len(run.patterns), 64):
        chunk = run.patterns[start:start + 64]
        by_kind = collections.defaultdict(list)
        for row, pattern in enumerate(chunk):
            by_kind[pattern['kind']].append(row)
        results = [None] * len(chunk)
        for kind, rows in by_kind.items():
            bits = np.zeros((64, len(run.free)), dtype=np.uint8)
            for slot, row in enumerate(rows):
                bits[slot] = chunk[row]['bits']
            good = run.engine.evaluate(run.sources(bits, kind))
            lanes = np.arange(64, dtype=np.uint64)
            next_bits = ((good[np.array(run.nexts)][:, None] >> lanes) & np.uint64(1)).astype(np.uint8)
            output_bits = ((good[np.array(strobe_nodes)][:, None] >> lanes) & np.uint64(1)).astype(np.uint8)
            for slot, row in enumerate(rows):
                results[row] = (next_bits[:, slot], output_bits[:, slot])
        responses += results
    next_mask = np.array([0 if run.taint[node] else 1 for node in run.nexts], dtype=np.uint8)
    output_mask = np.array([1 if run.access and not run.taint[node] else 0 for node in strobe_nodes],
                           dtype=np.uint8)
    return responses, next_mask, output_mask


def level_of(run, index):
    return 'lanes' if '/' in run.model.cells[run.universe.faults[index]['cell']]['instance'] else 'top'


def unit_of(run, index):
    instance = run.model.cells[run.universe.faults[index]['cell']]['instance']
    if '/' in instance:
        lane, rest = instance.split('/', 1)
        return 'u_lane*/' + rest.split('.')[0] if rest.startswith('u_') else 'u_lane*/(lane glue)'
    head = instance.split('.')[0]
    if head == 'u_datapath':
        head = '.'.join(instance.split('.')[:2])
    return head if head.startswith('u_') else '(top glue)'


def coverage_table(run, final):
    """class counts, uncollapsed and collapsed, by level"""
    universe = run.universe
    representative = universe.representative
    counts = {}
    for scope in ('all', 'lanes', 'top'):
        for collapsed in (False, True):
            counts[(scope, collapsed)] = collections.Counter()
    for index, fault in enumerate(universe.faults):
        level = level_of(run, index)
        klass = final[representative[index]][0]
        for scope in ('all', level):
            counts[(scope, False)][klass] += 1
            if representative[index] == index:
                counts[(scope, True)][klass] += 1
    figures = {}
    for key, counter in counts.items():
        total = sum(counter.values())
        untestable = sum(counter[name] for name in classes.UNTESTABLE)
        detected = counter['DT'] + counter['DC']
        figures[key] = {'total': total, 'classes': dict(counter),
                        'test_coverage': 100.0 * detected / (total - untestable) if total > untestable else 0.0,
                        'fault_coverage': 100.0 * detected / total if total else 0.0}
    return figures


def write_report(run, final, figures, path, extra):
    lines = []
    config = 'functional ports set and strobed' if run.access else 'functional inputs held at 0, outputs not strobed'
    lines.append('stuck-at coverage of tbims (top with four lanes), %s' % config)
    lines.append('')
    header = '%-7s %-11s %9s %9s %9s %9s %9s %9s %9s %9s %9s %8s %8s' % (
        'level', 'universe', 'faults', 'DT', 'DC', 'UT', 'UU', 'UB', 'UR', 'AU', 'ND', 'test%', 'fault%')
    lines.append(header)
    for scope in ('all', 'lanes', 'top'):
        for collapsed in (False, True):
            figure = figures[(scope, collapsed)]
            counter = figure['classes']
            lines.append('%-7s %-11s %9d %9d %9d %9d %9d %9d %9d %9d %9d %8.2f %8.2f' % (
                scope, 'collapsed' if collapsed else 'pins', figure['total'], counter.get('DT', 0),
                counter.get('DC', 0), counter.get('UT', 0), counter.get('UU', 0), counter.get('UB', 0),
                counter.get('UR', 0), counter.get('AU', 0), counter.get('ND', 0), figure['test_coverage'],
                figure['fault_coverage']))
    lines.append('')
    for name, text in classes.CLASS_NAMES.items():
        lines.append('%s  %s' % (name, text))
    lines.append('')
    lines.append('reasons (collapsed faults)')
    reasons = collections.Counter()
    for index in set(run.universe.representative):
        reasons[(final[index][0], final[index][1])] += 1
    for (klass, why), count in sorted(reasons.items()):
        lines.append('  %-3s %-60s %9d' % (klass, why, count))
    lines.append('')
    lines.append('largest groups of faults not detected (AU and ND, collapsed) by unit')
    groups = collections.Counter()
    for index in set(run.universe.representative):
        if final[index][0] in ('AU', 'ND'):
            groups[(unit_of(run, index), final[index][0])] += 1
    for (unit, klass), count in groups.most_common(20):
        lines.append('  %-50s %-3s %9d' % (unit, klass, count))
    lines.append('')
    lines += extra
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return lines


def write_faults(run, final, pattern_of, path):
    with gzip.open(path, 'wt') as handle:
        handle.write('instance\tcell\tpin\tstuck\tclass\treason\tpattern\n')
        for index, fault in enumerate(run.universe.faults):
            record = run.model.cells[fault['cell']]
            representative = run.universe.representative[index]
            klass, why = final[representative]
            handle.write('%s\t%s\t%s\t%d\t%s\t%s\t%s\n' % (
                record['instance'], record['type'], fault['pin'], fault['value'], klass, why,
                pattern_of.get(representative, '-')))


def write_patterns(run, responses, next_mask, output_mask, path):
    chains = []
    for chain, flops in zip(run.model.chains, run.chain_flops):
        chains.append({'in': chain['in'], 'out': chain['out'], 'length': len(flops)})
    patterns = []
    free_inputs = len(run.pattern_inputs)
    for pattern, (nexts, outputs) in zip(run.patterns, responses):
        holds = pattern['bits'][free_inputs:]
        inputs = dict(zip(run.pattern_inputs, pattern['bits'][:free_inputs]))
        load = run.load_bits(holds)
        unload, compare = run.unload_bits(nexts, next_mask)
        kind = pattern['kind']
        strobe = output_mask if kind == CAPTURE else np.zeros_like(output_mask)
        patterns.append({
            'kind': ['chain', 'capture', 'reset'][kind],
            'load': [''.join(str(bit) for bit in load[:, chain]) for chain in range(run.chain_count)],
            'inputs': ''.join(str(int(inputs.get(bit, run.held.get(bit, 0)))) for bit in run.functional_inputs),
            'outputs': ''.join(str(bit) if mask else 'X' for bit, mask in zip(outputs, strobe)),
            'unload': [''.join(str(bit) if mask else 'X' for bit, mask in zip(unload[:, chain], compare[:, chain]))
                       for chain in range(run.chain_count)],
        })
    document = {'design': 'tbims', 'shift_length': run.shift_length, 'period_ns': 40, 'chains': chains,
                'inputs': run.functional_inputs, 'outputs': run.functional_outputs,
                'held': {name: bit for name, bit in capture.CAPTURE_HOLD.items()}, 'patterns': patterns}
    with gzip.open(path, 'wt') as handle:
        json.dump(document, handle)
    return document


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True)
    parser.add_argument('--lane', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--scandef', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--no-access', dest='access', action='store_false')
    parser.add_argument('--quaigh', default='quaigh')
    parser.add_argument('--random-limit', type=int, default=256)
    parser.add_argument('--proof-timeout', type=int, default=300, help='seconds for each miter')
    parser.add_argument('--target', type=float, default=98.0)
    parser.add_argument('--level-target', type=float, default=97.0)
    parser.add_argument('--check-only', action='store_true', help='only check the chains of the model')
    parser.add_argument('--detect', metavar='INSTANCE,PIN,VALUE',
                        help='only list the stored patterns that detect this fault')
    parser.add_argument('--prove', metavar='INSTANCE,PIN,VALUE',
                        help='only solve the miter of this fault (exit status 0 when detectable, 3 when redundant)')
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    started = time.time()
    run = Run(arguments)
    if arguments.detect:
        return detecting(run, arguments.detect)
    if arguments.prove:
        return proving(run, arguments.prove)
    if arguments.check_only:
        return chain_test(run, {}, None)
    log('model: %d units, %d faults (%d collapsed), %d observed, %d masked' % (
        len(run.model.units), len(run.universe.faults), len(set(run.universe.representative)),
        len(run.observed), len(run.masked)))
    status, chain_targets, capture_targets = classify_structure(run)
    log('structure: %d capture targets, %d chain-test targets' % (len(capture_targets), len(chain_targets)))
    pending = set(capture_targets)
    found = {}
    batches = random_patterns(run, pending, found, CAPTURE, arguments.random_limit, 4, 'random')
    log('random: %d patterns, %d detected, %d left' % (64 * batches, len(found), len(pending)))
    batches = random_patterns(run, pending, found, RESET, 8, 2, 'reset')
    log('reset: %d patterns, %d detected, %d left' % (64 * batches, len(found), len(pending)))
    proven, quaigh_jobs = deterministic(run, pending, found, [(4, 3000, 300), (None, 12000, 900)])
    resets = reset_cone(run)
    redundant, unknown_only, proof_summary = settle(run, pending, found, proven, resets)
    chain_only = [index for index in chain_targets if index not in found]
    detected_in_chain = chain_test(run, status, chain_only)
    log('chain test: %d of %d detected' % (detected_in_chain, len(chain_only)))
    capture_set = set(capture_targets)
    shift_left = [index for index in chain_only if status[index][0] == 'ND' and index not in found
                  and (index not in capture_set or index in redundant)]
    never_shifted, shift_summary = shift_redundant(run, shift_left)
    redundant |= never_shifted
    generated = len(run.patterns)
    for number in range(4):
        before = len(run.patterns)
        pattern_of, missed = compact(run, set(found), reverse=number % 2 == 0)
        if missed:
            raise SystemExit('compaction lost %d faults' % len(missed))
        if len(run.patterns) == before:
            break
    log('compaction: %d patterns kept of %d' % (len(run.patterns), generated))
    final = {}
    for index, (klass, why) in status.items():
        if index in pattern_of:
            final[index] = ('DT', 'capture pattern')
        elif klass == 'ND' and index in redundant and (index not in chain_targets or index in never_shifted):
            final[index] = ('UR', 'proven redundant')
        elif klass == 'ND' and index not in chain_targets and index in unknown_only:
            final[index] = ('AU', 'detected only through an unknown value')
        else:
            final[index] = (klass, why)
    figures = coverage_table(run, final)
    responses, next_mask, output_mask = expected(run)
    document = write_patterns(run, responses, next_mask, output_mask, os.path.join(arguments.out, 'patterns.json.gz'))
    np.savez_compressed(os.path.join(arguments.out, 'patterns.npz'),
                        kinds=np.array([pattern['kind'] for pattern in run.patterns], dtype=np.uint8),
                        bits=np.array([pattern['bits'] for pattern in run.patterns], dtype=np.uint8))
    write_faults(run, final, pattern_of, os.path.join(arguments.out, 'faults.tsv.gz'))
    count = len(run.patterns)
    cycles = count * (run.shift_length + 3) + run.shift_length
    extra = ['patterns: %d (%d chain test, %d capture, %d reset), kept of %d by reverse-order fault simulation' % (
        count, sum(p['kind'] == CHAIN_TEST for p in run.patterns), sum(p['kind'] == CAPTURE for p in run.patterns),
        sum(p['kind'] == RESET for p in run.patterns), generated),
        'test time at 25 MHz: %d cycles, %.3f ms' % (cycles, cycles * 40e-6),
        'quaigh jobs: %d, ended %d, timed out %d' % (
            len(quaigh_jobs), sum(job[2] == 0 for job in quaigh_jobs), sum(job[2] == 'timeout' for job in quaigh_jobs)),
        'run time: %.0f s' % (time.time() - started)] + proof_summary + [shift_summary]
    lines = write_report(run, final, figures, os.path.join(arguments.out, 'coverage.txt'), extra)
    with open(os.path.join(arguments.out, 'coverage.json'), 'w') as handle:
        json.dump({'%s/%s' % (scope, 'collapsed' if collapsed else 'pins'): figure
                   for (scope, collapsed), figure in figures.items()}, handle, indent=1)
    print('\n'.join(lines))
    misses = []
    for collapsed in (False, True):
        if figures[('all', collapsed)]['test_coverage'] < arguments.target:
            misses.append('whole block %.2f%% < %.1f%%' % (figures[('all', collapsed)]['test_coverage'], arguments.target))
        for scope in ('lanes', 'top'):
            if figures[(scope, collapsed)]['test_coverage'] < arguments.level_target:
                misses.append('%s %.2f%% < %.1f%%' % (scope, figures[(scope, collapsed)]['test_coverage'],
                                                     arguments.level_target))
    if misses:
        print('ATPG FAIL: test coverage under target: ' + ', '.join(misses))
        return 2
    print('ATPG PASS')
    return 0



def fault_named(run, text):
    instance, pin, value = text.split(',')
    cell = [number for number, record in enumerate(run.model.cells) if record['instance'] == instance]
    if not cell:
        raise SystemExit('no cell %s' % instance)
    index = [number for number, fault in enumerate(run.universe.faults)
             if fault['cell'] == cell[0] and fault['pin'] == pin and fault['value'] == int(value)][0]
    if run.universe.faults[index]['site'] is None:
        raise SystemExit('%s has no site in the capture model' % text)
    return index


def proving(run, text):
    """the prover's answers for one fault, unknown sources free and held at 0"""
    index = fault_named(run, text)
    prover = provers(run)[CAPTURE]
    answers = [prover.solve((index, free))[0] for free in (True, False)]
    print('%s: unknowns free %s, unknowns at 0 %s' % (text, answers[0], answers[1]))
    if answers[0] == 'sat':
        return 0
    if answers[0] == 'unsat':
        return 3
    raise SystemExit('prover undecided on %s' % text)


def detecting(run, text):
    """the stored patterns that detect one fault, by simulation of the pattern set"""
    index = fault_named(run, text)
    stored = np.load(os.path.join(run.arguments.out, 'patterns.npz'))
    found = []
    for kind in (CAPTURE, RESET):
        numbers = [number for number, each in enumerate(stored['kinds']) if each == kind]
        for start in range(0, len(numbers), 64):
            chunk = numbers[start:start + 64]
            bits = np.zeros((64, len(run.free)), dtype=np.uint8)
            bits[:len(chunk)] = stored['bits'][chunk]
            _, words = run.detect(bits, kind, [index])
            found += [number for row, number in enumerate(chunk) if (int(words[0]) >> row) & 1]
    print(' '.join(str(number) for number in sorted(found)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
