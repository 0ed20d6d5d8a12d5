import collections
import itertools

from netlist import run_program, truth_table

# classes of the pin universe
UNTESTABLE = ('UT', 'UU', 'UB', 'UR')

CLASS_NAMES = {
    'DT': 'detected by a capture pattern',
    'DC': 'detected by the chain test',
    'UT': 'untestable, tied',
    'UU': 'untestable, unused',
    'UB': 'untestable, blocked by a constant of the test mode',
    'UR': 'untestable, proven redundant',
    'AU': 'ATPG-untestable',
    'ND': 'undetected',
}


def run_three(program, values):
    """three-valued run of a program: 0, 1 or None"""
    stack = []
    for op, argument in program:
        if op == 0:
            stack.append(values[argument])
        elif op == 1:
            value = stack.pop()
            stack.append(None if value is None else 1 - value)
        elif op == 5:
            stack.append(0)
        elif op == 6:
            stack.append(1)
        else:
            right = stack.pop()
            left = stack.pop()
            if op == 2:
                stack.append(0 if 0 in (left, right) else (None if None in (left, right) else 1))
            elif op == 3:
                stack.append(1 if 1 in (left, right) else (None if None in (left, right) else 0))
            else:
                stack.append(None if None in (left, right) else left ^ right)
    return stack[0]


def constants(model, held):
    """node values forced by tie cells and by the pins held in a mode (None where free)"""
    value = [None] * len(model.node_names)
    for name, bit in held.items():
        if name in model.nodes:
            value[model.nodes[name]] = bit
    for unit in model.units:
        value[unit['output']] = run_three(unit['program'], [value[node] for node in unit['inputs']])
    return value


_sensitive_cache = {}


def sensitive(program, fixed, pin):
    """whether some assignment of the free inputs lets input 'pin' change the output"""
    key = (program, fixed, pin)
    if key not in _sensitive_cache:
        free = [index for index, bit in enumerate(fixed) if bit is None and index != pin]
        result = False
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = list(fixed)
            for index, bit in zip(free, bits):
                values[index] = bit
            values[pin] = 0
            low = run_program(program, values)
            values[pin] = 1
            if run_program(program, values) != low:
                result = True
                break
        _sensitive_cache[key] = result
    return _sensitive_cache[key]


def tainted(model, value, sources):
    """nodes that an unknown source can reach through inputs that the constants leave sensitive"""
    taint = [False] * len(model.node_names)
    for node in sources:
        taint[node] = True
    for unit in model.units:
        if taint[unit['output']]:
            continue
        fixed = tuple(value[node] for node in unit['inputs'])
        for pin, node in enumerate(unit['inputs']):
            if taint[node] and sensitive(unit['program'], fixed, pin):
                taint[unit['output']] = True
                break
    return taint


def observable(model, value, targets):
    """nodes from which a change can reach a target through sensitive inputs (value None: structure only)"""
    reach = [False] * len(model.node_names)
    for node in targets:
        reach[node] = True
    readers = collections.defaultdict(list)
    for number, unit in enumerate(model.units):
        for pin, node in enumerate(unit['inputs']):
            readers[node].append((number, pin))
    pin_reach = {}
    for number in range(len(model.units) - 1, -1, -1):
        unit = model.units[number]
        if not reach[unit['output']]:
            continue
        fixed = tuple(None for _ in unit['inputs']) if value is None else tuple(value[node] for node in unit['inputs'])
        for pin, node in enumerate(unit['inputs']):
            if sensitive(unit['program'], fixed, pin):
                pin_reach[(number, pin)] = True
                reach[node] = True
    return reach, pin_reach


class Universe:
    """stuck-at 0 and 1 at every pin of every cell, with the simulation site of each"""

    def __init__(self, model):
        self.model = model
        self.faults = []
        input_sites = collections.defaultdict(list)
        output_site = {}
        for number, unit in enumerate(model.units):
            if unit['cell'] is None:
                continue
            for pin_number, pin in enumerate(unit['pins']):
                input_sites[(unit['cell'], pin)].append((number, pin_number))
            output_site[(unit['cell'], unit['output'])] = number
        for cell_number, record in enumerate(model.cells):
            for pin, (direction, net) in sorted(record['pins'].items()):
                site = None
                if direction == 'output' and net is not None and net in model.nodes:
                    number = output_site.get((cell_number, model.nodes[net]))
                    if number is not None:
                        site = (number, -1)
                elif direction == 'input':
                    sites = input_sites.get((cell_number, pin))
                    if sites:
                        site = sites[0]
                for stuck in (0, 1):
                    self.faults.append({'cell': cell_number, 'pin': pin, 'direction': direction, 'net': net,
                                        'value': stuck, 'site': site, 'class': None, 'why': None})

    def collapse(self):
        """equivalence classes: a single reader of a net, and the controlling values of simple cells"""
        model = self.model
        parent = list(range(len(self.faults)))

        def find(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        def join(first, second):
            parent[find(first)] = find(second)

        number = {(fault['cell'], fault['pin'], fault['value']): index for index, fault in enumerate(self.faults)}
        readers = collections.defaultdict(list)
        drivers = {}
        for cell_number, record in enumerate(model.cells):
            for pin, (direction, net) in record['pins'].items():
                if net is None:
                    continue
                if direction == 'input':
                    readers[net].append((cell_number, pin))
                else:
                    drivers[net] = (cell_number, pin)
        for net, (cell_number, pin) in drivers.items():
            if len(readers[net]) == 1 and net not in model.macro_input_names and net not in model.output_names:
                reader = readers[net][0]
                for stuck in (0, 1):
                    join(number[(cell_number, pin, stuck)], number[reader + (stuck,)])
        for unit in model.units:
            if unit['kind'] != 'logic' or not unit['inputs']:
                continue
            cell = unit['cell']
            record = model.cells[cell]
            outputs = [pin for pin, (direction, net) in record['pins'].items() if direction == 'output']
            if len(outputs) != 1:
                continue
            width = len(unit['inputs'])
            table = truth_table(unit['program'], width)
            for pin_number, pin in enumerate(unit['pins']):
                for stuck in (0, 1):
                    rows = [table[row] for row in range(1 << width) if (row >> pin_number) & 1 == stuck]
                    if len(set(rows)) == 1:
                        join(number[(cell, pin, stuck)], number[(cell, outputs[0], rows[0])])
        self.representative = [find(index) for index in range(len(self.faults))]
        return len(set(self.representative))
