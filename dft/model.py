import collections

import netlist
from netlist import OP_INPUT, OP_NOT, OP_AND, OP_OR, OP_ONE

# capture frame: clk and reg_clk pulse once, tck stays low; the held pins are the scan chain definition's
CLOCK_PORTS = ('clk', 'reg_clk', 'tck')
CAPTURE_HOLD = {'test_mode': 1, 'scan_en': 0, 'trst_n': 0, 'rst_n': 1, 'reg_rst_n': 1}
SHIFT_HOLD = {'test_mode': 1, 'scan_en': 1, 'trst_n': 0, 'rst_n': 1, 'reg_rst_n': 1}
RESET_PINS = ('rst_n', 'reg_rst_n')
TEST_PINS = ('test_mode', 'scan_en', 'trst_n', 'tck', 'scan_in', 'scan_out')

SEQUENTIAL_PINS = {'CLK', 'GATE_N'}

# next state of a chain flop: cleared by reset, held while its clock gate is closed or no pulse comes
NEXT_SCAN = ['D', 'SCD', 'SCE', 'RESET_B', 'EN', 'HOLD', 'PULSE']
NEXT_PLAIN = ['D', 'RESET_B', 'EN', 'HOLD', 'PULSE']


def _program(expression, inputs):
    return tuple(netlist.compile_function(expression, inputs))


PROGRAM_NEXT_SCAN = _program('RESET_B*((PULSE*EN*((SCE*SCD)+(!SCE*D)))+(!(PULSE*EN)*HOLD))', NEXT_SCAN)
PROGRAM_NEXT_PLAIN = _program('RESET_B*((PULSE*EN*D)+(!(PULSE*EN)*HOLD))', NEXT_PLAIN)
PROGRAM_BUFFER = ((OP_INPUT, 0),)
PROGRAM_INVERTER = ((OP_INPUT, 0), (OP_NOT, 0))
PROGRAM_AND = ((OP_INPUT, 0), (OP_INPUT, 1), (OP_AND, 0))
PROGRAM_OR = ((OP_INPUT, 0), (OP_INPUT, 1), (OP_OR, 0))
PROGRAM_ONE = ((OP_ONE, 0),)


class Model:
    """Flat capture model of the block: one unit per cell output, with the chain flops cut into a source
    (their loaded value) and a sink (their next state)."""

    def __init__(self):
        self.nodes = {}
        self.node_names = []
        self.units = []
        self.cells = []
        self.sources = {}
        self.x_sources = set()
        self.macro_inputs = set()
        self.observed = {}
        self.chains = []
        self.elements = {}

    def node(self, name):
        if name not in self.nodes:
            self.nodes[name] = len(self.node_names)
            self.node_names.append(name)
        return self.nodes[name]

    def add_unit(self, program, inputs, output, cell=None, pins=None, kind='logic'):
        if output is None:
            return None
        if None in inputs:
            self.x_sources.add(self.node('@floating'))
            inputs = ['@floating' if name is None else name for name in inputs]
        self.units.append({'program': program, 'inputs': [self.node(name) for name in inputs],
                           'output': self.node(output), 'cell': cell, 'pins': pins or [], 'kind': kind})
        return len(self.units) - 1


def read_scan_definition(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'chain':
            chains.append({'number': int(words[1]), 'in': words[3], 'out': words[5], 'elements': []})
        elif words[0] in ('end', 'design', 'chains', 'shift_clocks', 'shift_period_ns', 'hold'):
            continue
        else:
            chains[-1]['elements'].append({'bit': words[0], 'kind': words[1], 'instance': words[2],
                                           'cell': words[3], 'branch': words[4] if len(words) > 4 else ''})
    return chains


def build(top_path, lane_path, liberty_path, scandef_path):
    library = netlist.read_liberty(liberty_path)
    top = netlist.read_verilog(top_path)['tbims']
    lane = netlist.read_verilog(lane_path)['tbims_lane']
    cells = netlist.flatten(top, {'tbims_lane': lane})
    model = Model()
    model.top = top
    model.chains = read_scan_definition(scandef_path)
    chain_instances = {}
    for chain in model.chains:
        for position, element in enumerate(chain['elements']):
            chain_instances[element['instance']] = (chain['number'], position)

    # ports
    model.inputs = []
    model.outputs = []
    for port in top['ports']:
        for bit in netlist.port_bits(top, port):
            if top['directions'][port] == 'input':
                model.inputs.append(bit)
            else:
                model.outputs.append(bit)

    # loads of every net
    loads = collections.defaultdict(list)
    drivers = {}
    for index, (cell_type, instance, pins) in enumerate(cells):
        kind = library.get(cell_type)
        for pin, net in pins.items():
            nets = net if isinstance(net, list) else [net]
            for bit, one in enumerate(nets):
                if one is None:
                    continue
                if kind is None:
                    direction = 'output' if pin.endswith('_DOUT') else 'input'
                else:
                    direction = kind['pins'].get(pin)
                if direction == 'output':
                    drivers[one] = (index, pin)
                else:
                    loads[one].append((index, pin, bit))

    # clock network: buffers and inverters from the clock ports and gate outputs, down to clock pins
    clock_cells = set()
    clock_nets = set()
    clock_root = {}
    pending = [(port, port) for port in CLOCK_PORTS]
    while pending:
        net, root = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        clock_root[net] = root
        for index, pin, bit in loads[net]:
            cell_type, instance, pins = cells[index]
            kind = library.get(cell_type)
            if kind is None or pin in SEQUENTIAL_PINS or (cell_type.startswith('sg13g2_slgcp') and pin == 'CLK'):
                if cell_type.startswith('sg13g2_slgcp'):
                    clock_cells.add(index)
                    pending.append((pins['GCLK'], instance))
                continue
            functions = kind['functions']
            if len(kind['pins']) == 2 and len(functions) == 1:
                clock_cells.add(index)
                pending.append((pins[list(functions)[0]], root))
                continue
            raise ValueError('clock net %s reaches data pin %s of %s' % (net, pin, instance))
    model.clock_cells = clock_cells
    model.clock_nets = clock_nets
    model.macro_clock_nets = {net for net in clock_nets
                              if any(library.get(cells[index][0]) is None for index, pin, bit in loads[net])}

    # sources: ports that the pattern drives and the pulse of the capture clocks
    for bit in model.inputs:
        if bit.split('[')[0] in CLOCK_PORTS:
            continue
        model.sources[bit] = model.node(bit)
    model.sources['@pulse'] = model.node('@pulse')
    model.node('@one')
    model.add_unit(PROGRAM_ONE, [], '@one', kind='constant')

    # cells
    gate_enable = {}
    for index, (cell_type, instance, pins) in enumerate(cells):
        kind = library.get(cell_type)
        if kind is None:
            for pin, net in pins.items():
                nets = net if isinstance(net, list) else [net]
                for one in nets:
                    if one is None:
                        continue
                    if pin.endswith('_DOUT'):
                        model.x_sources.add(model.node(one))
                    elif one not in clock_nets:
                        model.macro_inputs.add(model.node(one))
            continue
        record = {'type': cell_type, 'instance': instance, 'pins': {}, 'clock': index in clock_cells}
        for pin, direction in kind['pins'].items():
            record['pins'][pin] = (direction, pins.get(pin))
        model.cells.append(record)
        if index in clock_cells:
            if cell_type.startswith('sg13g2_slgcp'):
                output = '@enable:' + instance
                gate_enable[instance] = output
                model.add_unit(PROGRAM_OR, [pins['GATE'], pins['SCE']], output, cell=len(model.cells) - 1,
                               pins=['GATE', 'SCE'], kind='gate')
            continue
        if kind['ff'] or kind['latch']:
            continue
        inputs = sorted(pin for pin, direction in kind['pins'].items() if direction == 'input')
        for output, function in kind['functions'].items():
            if pins.get(output) is None:
                continue
            model.add_unit(_program(function, inputs), [pins[pin] for pin in inputs], pins[output],
                           cell=len(model.cells) - 1, pins=inputs)

    # sequential cells, once the clock gates are known
    model.flops = []
    for cell_number, record in enumerate(model.cells):
        kind = library[record['type']]
        if not (kind['ff'] or kind['latch']) or record['clock']:
            continue
        instance = record['instance']
        net = {pin: value[1] for pin, value in record['pins'].items()}
        if kind['latch']:
            model.add_unit(PROGRAM_AND, [net['D'], net['RESET_B']], net['Q'], cell=cell_number,
                           pins=['D', 'RESET_B'], kind='latch')
            continue
        hold = '@hold:' + instance
        root = clock_root.get(net['CLK'])
        enable = gate_enable.get(root, '@one') if root is not None else None
        in_chain = instance in chain_instances
        if in_chain:
            model.sources[hold] = model.node(hold)
            model.add_unit(PROGRAM_BUFFER, [hold], net['Q'], cell=cell_number, pins=['@Q'], kind='loaded')
            if net.get('Q_N'):
                model.add_unit(PROGRAM_INVERTER, [hold], net['Q_N'], cell=cell_number, pins=['@Q'], kind='loaded')
            nxt = '@next:' + instance
            if 'SCE' in net:
                model.add_unit(PROGRAM_NEXT_SCAN, [net['D'], net['SCD'], net['SCE'], net['RESET_B'], enable, hold,
                                                   '@pulse'], nxt, cell=cell_number, pins=NEXT_SCAN, kind='next')
            else:
                model.add_unit(PROGRAM_NEXT_PLAIN, [net['D'], net['RESET_B'], enable, hold, '@pulse'], nxt,
                               cell=cell_number, pins=NEXT_PLAIN, kind='next')
            model.flops.append({'instance': instance, 'cell': cell_number, 'hold': model.nodes[hold],
                                'next': model.nodes[nxt], 'chain': chain_instances[instance]})
        else:
            # a flop off the chains: its value is unknown unless its reset is held (checked later)
            unknown = '@unknown:' + instance
            model.x_sources.add(model.node(unknown))
            model.add_unit(PROGRAM_AND, [unknown, net['RESET_B']], net['Q'], cell=cell_number, pins=['@X', 'RESET_B'],
                           kind='offchain')
            if net.get('Q_N'):
                model.add_unit(_program('!(X*RESET_B)', ['X', 'RESET_B']), [unknown, net['RESET_B']], net['Q_N'],
                               cell=cell_number, pins=['@X', 'RESET_B'], kind='offchain')
    model.macro_input_names = {model.node_names[node] for node in model.macro_inputs}
    model.output_names = set(model.outputs)
    known = {record['instance'] for record in model.cells}
    for element in chain_instances:
        if element not in known:
            raise ValueError('chain element %s is not in the netlists' % element)
    _order(model)
    return model


def _order(model):
    """Units in topological order, with a level each; a loop through combinational units is an error."""
    driver = {}
    for number, unit in enumerate(model.units):
        if unit['output'] in driver:
            raise ValueError('net %s has two drivers' % model.node_names[unit['output']])
        driver[unit['output']] = number
    level = [None] * len(model.units)
    order = []
    state = [0] * len(model.units)
    for start in range(len(model.units)):
        if state[start]:
            continue
        stack = [(start, 0)]
        while stack:
            number, position = stack.pop()
            if position == 0:
                if state[number] == 2:
                    continue
                state[number] = 1
            inputs = model.units[number]['inputs']
            while position < len(inputs):
                previous = driver.get(inputs[position])
                position += 1
                if previous is not None and state[previous] != 2:
                    if state[previous] == 1:
                        raise ValueError('combinational loop at %s' % model.node_names[inputs[position - 1]])
                    stack.append((number, position))
                    stack.append((previous, 0))
                    break
            else:
                state[number] = 2
                level[number] = 1 + max([level[driver[node]] for node in inputs if node in driver], default=0)
                order.append(number)
    remap = {old: new for new, old in enumerate(sorted(order, key=lambda number: level[number]))}
    units = [None] * len(model.units)
    for old, new in remap.items():
        units[new] = dict(model.units[old], level=level[old])
    model.units = units
    model.driver = {unit['output']: number for number, unit in enumerate(units)}
