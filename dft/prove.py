"""A miter of the capture model's good and faulty copies for one fault, solved by z3: unsat proves the
fault redundant, and a model of a satisfiable miter is a pattern. The macros' outputs and the flops off
the chains are free and equal in both copies, or held at 0 as in the pattern run's simulation."""

import collections
import concurrent.futures
import re
import subprocess
import time

from netlist import OP_INPUT, OP_NOT, OP_AND, OP_OR, OP_XOR, OP_ZERO

OPERATORS = {OP_AND: 'and', OP_OR: 'or', OP_XOR: 'xor'}


def term(program, arguments):
    stack = []
    for op, argument in program:
        if op == OP_INPUT:
            stack.append(arguments[argument])
        elif op == OP_NOT:
            stack.append('(not %s)' % stack.pop())
        elif op in OPERATORS:
            right = stack.pop()
            left = stack.pop()
            stack.append('(%s %s %s)' % (OPERATORS[op], left, right))
        else:
            stack.append('false' if op == OP_ZERO else 'true')
    return stack[0]


def fanout(model, readers, start):
    reached = {start}
    stack = [start]
    while stack:
        node = stack.pop()
        for unit, _ in readers[node]:
            out = model.units[unit]['output']
            if out not in reached:
                reached.add(out)
                stack.append(out)
    return reached


def fanin(model, nodes):
    units = set()
    stack = list(nodes)
    while stack:
        number = model.driver.get(stack.pop())
        if number is None or number in units:
            continue
        units.add(number)
        stack.extend(model.units[number]['inputs'])
    return units


class Prover:
    def __init__(self, run, timeout, observed, held):
        self.run = run
        self.timeout = timeout
        model = run.model
        self.observed = set(observed)
        self.held = {model.nodes[name]: bit for name, bit in held.items() if name in model.nodes}
        self.readers = collections.defaultdict(list)
        self.cell_units = collections.defaultdict(list)
        for number, unit in enumerate(model.units):
            for pin, node in enumerate(unit['inputs']):
                self.readers[node].append((number, pin))
            if unit['cell'] is not None:
                self.cell_units[unit['cell']].append(number)

    def miter(self, index, free_unknowns):
        """SMT-LIB text that is satisfiable when some pattern (and, with free_unknowns, some value of the
        unknown sources) tells the faulty copy from the good one at an observed node"""
        model = self.run.model
        fault = self.run.universe.faults[index]
        stuck = 'true' if fault['value'] else 'false'

        # every unit that reads the faulty pin of the cell, or the faulty output
        site_unit, site_pin = fault['site']
        sites = {site_unit: site_pin}
        if site_pin >= 0:
            sites = {unit: model.units[unit]['pins'].index(fault['pin']) for unit in self.cell_units[fault['cell']]
                     if fault['pin'] in model.units[unit]['pins']}
        changed = set()
        for unit in sites:
            changed |= fanout(model, self.readers, model.units[unit]['output'])
        targets = sorted(node for node in changed if node in self.observed)
        if not targets:
            return None
        units = fanin(model, targets)

        lines = ['(set-logic QF_UF)']
        sources = sorted({node for unit in units for node in model.units[unit]['inputs']
                          if model.driver.get(node) not in units})
        for node in sources:
            if node in self.held:
                lines.append('(define-fun n%d () Bool %s)' % (node, 'true' if self.held[node] else 'false'))
            elif node in model.x_sources and not free_unknowns:
                lines.append('(define-fun n%d () Bool false)' % node)
            else:
                lines.append('(declare-const n%d Bool)' % node)
        for number in sorted(units):
            unit = model.units[number]
            good = ['n%d' % node for node in unit['inputs']]
            lines.append('(define-fun n%d () Bool %s)' % (unit['output'], term(unit['program'], good)))
            if unit['output'] not in changed:
                continue
            bad = ['f%d' % node if node in changed else 'n%d' % node for node in unit['inputs']]
            if number in sites:
                if sites[number] < 0:
                    lines.append('(define-fun f%d () Bool %s)' % (unit['output'], stuck))
                    continue
                bad[sites[number]] = stuck
            lines.append('(define-fun f%d () Bool %s)' % (unit['output'], term(unit['program'], bad)))
        difference = ' '.join('(xor n%d f%d)' % (node, node) for node in targets)
        lines += ['(assert (or false %s))' % difference, '(check-sat)', '(get-model)']
        return '\n'.join(lines) + '\n'

    def solve(self, job):
        """z3's answer (sat, unsat, unknown, timeout or error), its time and the model's source values"""
        index, free_unknowns = job
        text = self.miter(index, free_unknowns)
        if text is None:
            return 'unobserved', 0.0, {}
        started = time.time()
        try:
            result = subprocess.run(['z3', '-in', '-smt2', '-T:%d' % self.timeout], input=text, capture_output=True,
                                    text=True, timeout=self.timeout + 60)
            first = result.stdout.split('\n')[0].strip()
            answer = first if first in ('sat', 'unsat', 'unknown', 'timeout') else 'error'
            values = {int(node): value == 'true' for node, value in
                      re.findall(r'define-fun n(\d+) \(\) Bool\s+(true|false)', result.stdout)}
        except subprocess.TimeoutExpired:
            answer, values = 'timeout', {}
        return answer, time.time() - started, values

    def solve_all(self, indices, free_unknowns, threads):
        with concurrent.futures.ThreadPoolExecutor(threads) as pool:
            return dict(zip(indices, pool.map(self.solve, [(index, free_unknowns) for index in indices])))
