import re


# liberty: groups, simple attributes and the cell functions

def _liberty_tree(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*([{;])|([A-Za-z_][\w.]*)\s*:\s*("(?:[^"]*)"|[^;]*?)\s*;|(\}))')
    root = {'name': 'root', 'args': '', 'attrs': {}, 'groups': []}
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            position = text.index('\n', position) + 1 if '\n' in text[position:] else len(text)
            continue
        position = match.end()
        if match.group(6):
            stack.pop()
        elif match.group(1):
            if match.group(3) == '{':
                group = {'name': match.group(1), 'args': match.group(2).strip().strip('"'), 'attrs': {}, 'groups': []}
                stack[-1]['groups'].append(group)
                stack.append(group)
        else:
            stack[-1]['attrs'][match.group(4)] = match.group(5).strip().strip('"')
    return root


def read_liberty(path):
    tree = _liberty_tree(open(path).read())
    library = tree['groups'][0]
    cells = {}
    for group in library['groups']:
        if group['name'] != 'cell':
            continue
        cell = {'pins': {}, 'functions': {}, 'ff': None, 'latch': None, 'statetable': None, 'state_functions': {}}
        for child in group['groups']:
            if child['name'] in ('pin', 'bus'):
                direction = child['attrs'].get('direction')
                if direction in ('input', 'output'):
                    cell['pins'][child['args']] = direction
                if 'function' in child['attrs']:
                    cell['functions'][child['args']] = child['attrs']['function']
                if 'state_function' in child['attrs']:
                    cell['state_functions'][child['args']] = child['attrs']['state_function']
            elif child['name'] in ('ff', 'latch'):
                cell[child['name']] = dict(child['attrs'])
            elif child['name'] == 'statetable':
                cell['statetable'] = dict(child['attrs'], header=child['args'])
        cells[group['args']] = cell
    return cells


# boolean expressions of liberty, as postfix programs over the cell's input pins

OP_INPUT, OP_NOT, OP_AND, OP_OR, OP_XOR, OP_ZERO, OP_ONE = range(7)


def compile_function(expression, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0
    program = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            primary()
            program.append((OP_NOT, 0))
        elif token == '(':
            disjunction()
            assert take() == ')', expression
        elif token == '0':
            program.append((OP_ZERO, 0))
        elif token == '1':
            program.append((OP_ONE, 0))
        else:
            program.append((OP_INPUT, inputs.index(token)))
        while peek() == "'":
            take()
            program.append((OP_NOT, 0))

    def conjunction():
        primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            primary()
            program.append((OP_AND, 0))

    def exclusive():
        conjunction()
        while peek() == '^':
            take()
            conjunction()
            program.append((OP_XOR, 0))

    def disjunction():
        exclusive()
        while peek() in ('+', '|'):
            take()
            exclusive()
            program.append((OP_OR, 0))

    disjunction()
    assert position == len(tokens), expression
    return program


def run_program(program, values):
    stack = []
    for op, argument in program:
        if op == OP_INPUT:
            stack.append(values[argument])
        elif op == OP_NOT:
            stack.append(1 - stack.pop())
        elif op == OP_ZERO:
            stack.append(0)
        elif op == OP_ONE:
            stack.append(1)
        else:
            right = stack.pop()
            left = stack.pop()
            stack.append({OP_AND: left & right, OP_OR: left | right, OP_XOR: left ^ right}[op])
    return stack[0]


def truth_table(program, width):
    return [run_program(program, [(row >> bit) & 1 for bit in range(width)]) for row in range(1 << width)]


# structural verilog as written by the router: instances, ports and bus declarations

_identifier = re.compile(r'\\(\S+)\s|([A-Za-z_][\w$]*)(?:\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?')


def _expand(text, buses):
    text = text.strip()
    if text.startswith('{'):
        bits = []
        for part in _split_top(text[1:-1]):
            bits += _expand(part, buses)
        return bits
    if not text:
        return [None]
    match = _identifier.match(text + ' ')
    if match.group(1):
        return [match.group(1)]
    name, high, low = match.group(2), match.group(3), match.group(4)
    if high is not None and low is not None:
        step = -1 if int(high) >= int(low) else 1
        return ['%s[%d]' % (name, index) for index in range(int(high), int(low) + step, step)]
    if high is not None:
        return ['%s[%s]' % (name, high)]
    if name in buses:
        first, last = buses[name]
        step = -1 if first >= last else 1
        return ['%s[%d]' % (name, index) for index in range(first, last + step, step)]
    return [name]


def _split_top(text):
    parts = []
    depth = 0
    current = ''
    index = 0
    while index < len(text):
        char = text[index]
        if char == '\\':
            end = re.search(r'\s', text[index:])
            stop = index + end.start() if end else len(text)
            current += text[index:stop] + ' '
            index = stop
            continue
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        if char == ',' and depth == 0:
            parts.append(current)
            current = ''
        else:
            current += char
        index += 1
    if current.strip():
        parts.append(current)
    return parts


def _statements(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    statement = ''
    index = 0
    while index < len(text):
        char = text[index]
        if char == '\\':
            end = re.search(r'\s', text[index:])
            stop = index + end.start() if end else len(text)
            statement += text[index:stop]
            index = stop
            continue
        if char == ';':
            yield statement.strip()
            statement = ''
        else:
            statement += char
        index += 1
    if statement.strip():
        yield statement.strip()


def read_verilog(path):
    modules = {}
    module = None
    for statement in _statements(open(path).read()):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword == 'module':
            name = re.match(r'module\s+(\S+?)\s*\(', statement).group(1)
            module = {'name': name, 'ports': [], 'directions': {}, 'buses': {}, 'instances': []}
            modules[name] = module
            continue
        if keyword.startswith('endmodule'):
            rest = statement[len('endmodule'):].strip()
            module = None
            if rest:
                words = rest.split(None, 1)
                keyword = words[0]
                statement = rest
            else:
                continue
        if keyword in ('input', 'output', 'inout', 'wire'):
            match = re.match(r'(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)', statement, re.S)
            for raw in match.group(4).split(','):
                name = raw.strip().lstrip('\\').strip()
                if match.group(2) is not None:
                    module['buses'][name] = (int(match.group(2)), int(match.group(3)))
                if keyword != 'wire':
                    module['ports'].append(name)
                    module['directions'][name] = keyword
            continue
        if keyword == 'assign':
            raise ValueError('assign statements are not expected in %s' % path)
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise ValueError('cannot read statement in %s: %s' % (path, statement[:80]))
        connections = {}
        body = match.group(3)
        for pin_match in re.finditer(r'\.(\w+)\s*\(', body):
            start = pin_match.end()
            depth = 1
            index = start
            while depth:
                char = body[index]
                if char == '\\':
                    index += re.search(r'\s', body[index:]).start()
                    continue
                if char == '(':
                    depth += 1
                elif char == ')':
                    depth -= 1
                index += 1
            connections[pin_match.group(1)] = body[start:index - 1]
        module['instances'].append((match.group(1), match.group(2).lstrip('\\'), connections))
    return modules


def port_bits(module, port):
    if port in module['buses']:
        first, last = module['buses'][port]
        step = -1 if first >= last else 1
        return ['%s[%d]' % (port, index) for index in range(first, last + step, step)]
    return [port]


def flatten(top, blocks):
    """Cells of the top with every instance of a block expanded; nets of a block are named INSTANCE/NET."""
    cells = []
    for cell_type, instance, connections in top['instances']:
        if cell_type in blocks:
            block = blocks[cell_type]
            alias = {}
            for port, text in connections.items():
                for bit, net in zip(port_bits(block, port), _expand(text, top['buses'])):
                    alias[bit] = net
            for inner_type, inner_name, inner_connections in block['instances']:
                pins = {}
                for pin, text in inner_connections.items():
                    nets = [None if net is None else alias.get(net, instance + '/' + net)
                            for net in _expand(text, block['buses'])]
                    pins[pin] = nets if len(nets) > 1 else nets[0]
                cells.append((inner_type, instance + '/' + inner_name, pins))
        else:
            pins = {}
            for pin, text in connections.items():
                nets = _expand(text, top['buses'])
                pins[pin] = nets if len(nets) > 1 else nets[0]
            cells.append((cell_type, instance, pins))
    return cells
