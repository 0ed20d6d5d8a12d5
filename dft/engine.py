import ctypes
import os
import subprocess

import numpy as np

SOURCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'faultsim.c')


def _library(build):
    path = os.path.join(build, 'faultsim.so')
    if not os.path.exists(path) or os.path.getmtime(path) < os.path.getmtime(SOURCE):
        os.makedirs(build, exist_ok=True)
        subprocess.run(['gcc', '-O2', '-fopenmp', '-shared', '-fPIC', '-o', path, SOURCE], check=True)
    return ctypes.CDLL(path)


def _pointer(array):
    return array.ctypes.data_as(ctypes.c_void_p)


class Engine:
    """Bit-parallel simulation of the capture model: 64 patterns a word."""

    def __init__(self, model, build, threads):
        self.model = model
        self.threads = threads
        self.library = _library(build)
        programs = {}
        for unit in model.units:
            programs.setdefault(unit['program'], len(programs))
        ops = []
        starts = [0]
        for program in programs:
            ops += [(op << 8) | argument for op, argument in program]
            starts.append(len(ops))
        units = model.units
        self.node_count = len(model.node_names)
        self.unit_count = len(units)
        levels = max(unit['level'] for unit in units) + 1
        self.unit_program = np.array([programs[unit['program']] for unit in units], dtype=np.int32)
        self.input_start = np.zeros(len(units) + 1, dtype=np.int32)
        self.input_start[1:] = np.cumsum([len(unit['inputs']) for unit in units])
        self.inputs = np.array([node for unit in units for node in unit['inputs']], dtype=np.int32)
        self.output = np.array([unit['output'] for unit in units], dtype=np.int32)
        self.level = np.array([unit['level'] for unit in units], dtype=np.int32)
        self.program_start = np.array(starts, dtype=np.int32)
        self.program_ops = np.array(ops, dtype=np.int32)
        readers = [[] for _ in range(self.node_count)]
        for number, unit in enumerate(units):
            for node in set(unit['inputs']):
                readers[node].append(number)
        self.fanout_start = np.zeros(self.node_count + 1, dtype=np.int32)
        self.fanout_start[1:] = np.cumsum([len(entry) for entry in readers])
        self.fanout_units = np.array([number for entry in readers for number in entry], dtype=np.int32)
        self.level_size = np.bincount(self.level, minlength=levels).astype(np.int32)
        self.observed = np.zeros(self.node_count, dtype=np.uint8)
        self.library.faultsim_setup(
            self.node_count, self.unit_count, levels, _pointer(self.unit_program), _pointer(self.input_start),
            _pointer(self.inputs), _pointer(self.output), _pointer(self.level), _pointer(self.program_start),
            _pointer(self.program_ops), _pointer(self.fanout_start), _pointer(self.fanout_units),
            _pointer(self.observed), _pointer(self.level_size))

    def observe(self, nodes):
        self.observed[:] = 0
        self.observed[list(nodes)] = 1

    def evaluate(self, sources, faults=()):
        """sources: node -> 64-bit word; faults: (unit, pin, value word, lane mask), pin -1 is the output"""
        values = np.zeros(self.node_count, dtype=np.uint64)
        for node, word in sources.items():
            values[node] = word
        faults = sorted(faults, key=lambda fault: (fault[0], fault[1] < 0))
        count = len(faults)
        unit = np.array([fault[0] for fault in faults], dtype=np.int32)
        pin = np.array([fault[1] for fault in faults], dtype=np.int32)
        value = np.array([fault[2] for fault in faults], dtype=np.uint64)
        mask = np.array([fault[3] for fault in faults], dtype=np.uint64)
        self.library.faultsim_evaluate(_pointer(values), count, _pointer(unit), _pointer(pin), _pointer(value),
                                       _pointer(mask))
        return values

    def detect(self, good, unit, pin, value):
        """single-fault detection words over the 64 patterns held in good"""
        count = len(unit)
        detected = np.zeros(count, dtype=np.uint64)
        unit = np.ascontiguousarray(unit, dtype=np.int32)
        pin = np.ascontiguousarray(pin, dtype=np.int32)
        value = np.ascontiguousarray(value, dtype=np.uint8)
        self.library.faultsim_detect(_pointer(good), count, _pointer(unit), _pointer(pin), _pointer(value),
                                     _pointer(detected), self.threads)
        return detected

    def shift(self, cycles, compare_from, fixed, scan_in_nodes, scan_out_nodes, scan_in_bits, hold_nodes, next_nodes,
              starts, faults):
        """chain runs in shift mode, 63 faults a run; returns the detected faults' indices"""
        fixed_node = np.array(list(fixed), dtype=np.int32)
        fixed_value = np.array([fixed[node] for node in fixed], dtype=np.uint64)
        bits = np.ascontiguousarray(scan_in_bits, dtype=np.uint8)
        batch_start = np.arange(0, len(faults) + 63, 63, dtype=np.int32)
        batch_start[-1] = len(faults)
        batch_start = np.unique(batch_start)
        unit = np.array([fault[0] for fault in faults], dtype=np.int32)
        pin = np.array([fault[1] for fault in faults], dtype=np.int32)
        value = np.array([fault[2] for fault in faults], dtype=np.uint8)
        detected = np.zeros(len(batch_start) - 1, dtype=np.uint64)
        scan_in_nodes = np.array(scan_in_nodes, dtype=np.int32)
        scan_out_nodes = np.array(scan_out_nodes, dtype=np.int32)
        hold_nodes = np.array(hold_nodes, dtype=np.int32)
        next_nodes = np.array(next_nodes, dtype=np.int32)
        start_value = np.array(starts, dtype=np.uint64)
        self.library.faultsim_shift(
            cycles, compare_from, len(fixed_node), _pointer(fixed_node), _pointer(fixed_value), len(scan_in_nodes),
            _pointer(scan_in_nodes), _pointer(scan_out_nodes), _pointer(bits), len(hold_nodes), _pointer(hold_nodes),
            _pointer(next_nodes), len(start_value), _pointer(start_value), len(batch_start) - 1, _pointer(batch_start),
            _pointer(unit), _pointer(pin), _pointer(value), _pointer(detected), self.threads)
        found = []
        for batch in range(len(batch_start) - 1):
            for lane in range(batch_start[batch + 1] - batch_start[batch]):
                if (int(detected[batch]) >> lane) & 1:
                    found.append(batch_start[batch] + lane)
        return found
