from netlist import OP_INPUT, OP_NOT, OP_AND, OP_OR, OP_XOR, OP_ZERO

GATES = {OP_AND: 'AND', OP_OR: 'OR', OP_XOR: 'XOR'}


def write_bench(path, model, units, inputs, constants, outputs):
    """The units as a .bench network: a buffer at every cell input pin and the cell's function after it, so
    that the program's input and output faults of those gates are the pin faults. Returns the input order."""
    lines = ['# capture model cone: %d units' % len(units)]
    defined = set()
    order = []
    for node in inputs:
        lines.append('INPUT(n%d)' % node)
        defined.add(node)
        order.append(node)
    body = []
    for node, value in constants.items():
        body.append('n%d = %s()' % (node, 'VDD' if value else 'GND'))
        defined.add(node)
    for number in sorted(units):
        unit = model.units[number]
        for pin, node in enumerate(unit['inputs']):
            if node not in defined and model.driver.get(node) not in units:
                body.append('n%d = GND()' % node)
                defined.add(node)
            body.append('u%d_%d = BUF(n%d)' % (number, pin, node))
        stack = []
        temporary = 0
        program = unit['program']
        for step, (op, argument) in enumerate(program):
            last = step == len(program) - 1
            name = 'n%d' % unit['output'] if last else 'u%d_t%d' % (number, temporary)
            if op == OP_INPUT:
                if last:
                    body.append('%s = BUF(u%d_%d)' % (name, number, argument))
                    stack.append(name)
                else:
                    stack.append('u%d_%d' % (number, argument))
                continue
            temporary += 1
            if op == OP_NOT:
                body.append('%s = NOT(%s)' % (name, stack.pop()))
            elif op in GATES:
                right = stack.pop()
                left = stack.pop()
                body.append('%s = %s(%s, %s)' % (name, GATES[op], left, right))
            else:
                body.append('%s = %s()' % (name, 'GND' if op == OP_ZERO else 'VDD'))
            stack.append(name)
        defined.add(unit['output'])
    for node in outputs:
        lines.append('OUTPUT(n%d)' % node)
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines + body) + '\n')
    return order


def read_patterns(path, width):
    patterns = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith('*'):
            continue
        bits = line.split(':', 1)[-1].split()[0]
        assert len(bits) == width, (path, len(bits), width)
        patterns.append([bit == '1' for bit in bits])
    return patterns
