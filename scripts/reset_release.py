#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time


class CheckError(Exception):
    pass


# liberty reading

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    __slots__ = ('name', 'args', 'attributes', 'groups')

    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attributes = {}
        self.groups = []

    def get(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def unquote(token):
    if token.startswith('"'):
        return re.sub(r'\\\r?\n', '', token[1:-1]).strip()
    return token


def liberty_tokens(path):
    text = open(path).read()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith('/*') or token[0] == '\\':
            continue
        tokens.append(token)
    if position != len(text):
        line = text.count('\n', 0, position) + 1
        raise CheckError(f'{path}:{line}: unreadable Liberty text')
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    count = len(tokens)
    root = Group('root', [])
    stack = [root]
    i = 0
    while i < count:
        token = tokens[i]
        if token == '}':
            if len(stack) == 1:
                raise CheckError(f'{path}: unbalanced braces')
            stack.pop()
            i += 1
            continue
        if token == ';':
            i += 1
            continue
        following = tokens[i + 1] if i + 1 < count else None
        if following == ':':
            i += 2
            values = []
            while i < count and tokens[i] not in (';', '}'):
                if values and i + 1 < count and tokens[i + 1] in (':', '('):
                    break
                values.append(unquote(tokens[i]))
                i += 1
            stack[-1].attributes[token] = ' '.join(values)
        elif following == '(':
            i += 2
            args = []
            while i < count and tokens[i] != ')':
                if tokens[i] != ',':
                    args.append(unquote(tokens[i]))
                i += 1
            i += 1
            if i < count and tokens[i] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i += 1
            else:
                stack[-1].attributes.setdefault(token, args)
        else:
            raise CheckError(f'{path}: unexpected Liberty token {token!r}')
    if len(stack) != 1:
        raise CheckError(f'{path}: unbalanced braces')
    return root.groups


# boolean functions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_expression(text):
    tokens = []
    for match in EXPRESSION_TOKEN.finditer(text.strip()):
        if match.group(1):
            tokens.append(('name', match.group(1)))
        elif match.group(2):
            tokens.append(('const', int(match.group(2))))
        elif match.group(3):
            tokens.append(('op', match.group(3)))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == 'op' and value == '!':
            return ('not', primary())
        if kind == 'op' and value == '(':
            node = alternation()
            if take() != ('op', ')'):
                raise CheckError(f'unbalanced function {text!r}')
        elif kind == 'name':
            node = ('var', value)
        elif kind == 'const':
            node = ('const', value)
        else:
            raise CheckError(f'cannot read function {text!r}')
        while peek() == ('op', "'"):
            take()
            node = ('not', node)
        return node

    def exclusive():
        node = primary()
        while peek() == ('op', '^'):
            take()
            node = ('xor', node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == 'op' and value in '&*':
                take()
                node = ('and', node, exclusive())
            elif kind in ('name', 'const') or (kind == 'op' and value in '(!'):
                node = ('and', node, exclusive())
            else:
                return node

    def alternation():
        node = conjunction()
        while peek()[0] == 'op' and peek()[1] in '|+':
            take()
            node = ('or', node, conjunction())
        return node

    tree = alternation()
    if position[0] != len(tokens):
        raise CheckError(f'cannot read function {text!r}')
    return tree


def tree_variables(tree, found):
    if tree[0] == 'var':
        found.add(tree[1])
    elif tree[0] != 'const':
        for child in tree[1:]:
            tree_variables(child, found)
    return found


def tree_value(tree, env):
    kind = tree[0]
    if kind == 'var':
        return env[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - tree_value(tree[1], env)
    left = tree_value(tree[1], env)
    right = tree_value(tree[2], env)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


class Function:
    def __init__(self, text):
        self.text = text
        tree = parse_expression(text)
        self.inputs = sorted(tree_variables(tree, set()))
        self.table = 0
        for k in range(1 << len(self.inputs)):
            env = {name: (k >> i) & 1 for i, name in enumerate(self.inputs)}
            if tree_value(tree, env):
                self.table |= 1 << k
        self.cache = {}

    def outputs(self, values):
        # outputs seen over every choice of the unknown inputs (None)
        key = tuple(values)
        found = self.cache.get(key)
        if found is not None:
            return found
        base = 0
        free = []
        for i, value in enumerate(values):
            if value is None:
                free.append(i)
            elif value:
                base |= 1 << i
        seen = set()
        for k in range(1 << len(free)):
            index = base
            for j, i in enumerate(free):
                if (k >> j) & 1:
                    index |= 1 << i
            seen.add((self.table >> index) & 1)
            if len(seen) == 2:
                break
        self.cache[key] = seen
        return seen

    def value(self, values):
        seen = self.outputs(values)
        return next(iter(seen)) if len(seen) == 1 else None

    def sensitive(self, position, values):
        # does input `position` change the output for some choice of the other unknowns
        free = [i for i, value in enumerate(values) if value is None and i != position]
        base = 0
        for i, value in enumerate(values):
            if i != position and value:
                base |= 1 << i
        for k in range(1 << len(free)):
            index = base
            for j, i in enumerate(free):
                if (k >> j) & 1:
                    index |= 1 << i
            if ((self.table >> index) & 1) != ((self.table >> (index | (1 << position))) & 1):
                return True
        return False


# cell models

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.functions = {}
        self.sequential_outputs = {}
        self.clock_pins = set()
        self.recovery = {}
        self.kind = None
        self.state = None
        self.next_state = None
        self.trigger = None
        self.clear = None
        self.preset = None
        self.gate_clock = None
        self.buses = {}
        self.tristate = False

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == 'input']

    def is_combinational(self):
        return self.kind is None and bool(self.functions)

    def repeater(self):
        # 0 for a buffer, 1 for an inverter, None for any other cell
        if not self.is_combinational() or len(self.functions) != 1 or len(self.inputs()) != 1:
            return None
        function = next(iter(self.functions.values()))
        if len(function.inputs) != 1:
            return None
        return {0b10: 0, 0b01: 1}.get(function.table)


def bus_range(group, types):
    width = types.get(group.get('bus_type'))
    if width is None:
        raise CheckError(f'bus {group.args} has no type')
    first, last = width
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


def read_pin(cell, group, names):
    direction = group.get('direction')
    for name in names:
        if direction:
            cell.direction[name] = direction
        if group.get('clock') == 'true':
            cell.clock_pins.add(name)
        if group.get('three_state'):
            cell.tristate = True
        for timing in group.children('timing'):
            kind = timing.get('timing_type', '')
            if kind.startswith('recovery_'):
                cell.recovery[name] = (timing.get('related_pin'), 'rise' if kind.endswith('rising') else 'fall')
        function = group.get('function') or group.get('state_function')
        if function and direction in ('output', 'inout'):
            cell.functions[name] = function


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path):
            types = {}
            for group in library.children('type'):
                types[group.args[0]] = (int(group.get('bit_from')), int(group.get('bit_to')))
            for group in library.children('cell'):
                cell = Cell(group.args[0])
                cells[cell.name] = cell
                if group.children('memory'):
                    cell.kind = 'macro'
                if group.get('clock_gating_integrated_cell'):
                    cell.kind = 'gate'
                for pin in group.children('pin'):
                    read_pin(cell, pin, pin.args)
                for bus in group.children('bus'):
                    bits = [f'{bus.args[0]}[{i}]' for i in bus_range(bus, types)]
                    cell.buses[bus.args[0]] = bits
                    read_pin(cell, bus, bits)
                    for pin in bus.children('pin'):
                        read_pin(cell, pin, bits)
                storage = group.children('ff') + group.children('latch')
                if len(storage) > 1:
                    raise CheckError(f'{cell.name}: more than one storage group')
                if storage:
                    store = storage[0]
                    cell.kind = store.name
                    cell.state = tuple(store.args)
                    cell.next_state = store.get('next_state') or store.get('data_in')
                    cell.trigger = store.get('clocked_on') or store.get('enable')
                    cell.clear = store.get('clear')
                    cell.preset = store.get('preset')
                elif group.children('statetable') and cell.kind is None:
                    cell.kind = 'table'
                if cell.kind == 'gate':
                    clocks = [pin for pin in cell.clock_pins if cell.direction.get(pin) == 'input']
                    cell.gate_clock = clocks[0] if len(clocks) == 1 else None
                finish_cell(cell)
    return cells


def finish_cell(cell):
    state = set(cell.state or ())
    for pin, text in list(cell.functions.items()):
        function = Function(text)
        if set(function.inputs) - set(cell.direction) or state & set(function.inputs) or cell.kind in ('gate', 'table'):
            cell.sequential_outputs[pin] = function
            del cell.functions[pin]
        else:
            cell.functions[pin] = function
    for name in ('next_state', 'trigger', 'clear', 'preset'):
        text = getattr(cell, name)
        if text:
            setattr(cell, name, Function(text))
    cell.repeat = cell.repeater()


# netlist reading

NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},.:=])", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = []
        self.cell_of = []
        self.connections = []
        self.assigns = []
        self.index = {}
        self.empty_cells = 0


def statement_tokens(text, path, line):
    tokens = []
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastindex is None:
            continue
        kind = ('name', 'name', 'const', 'number', 'punct')[match.lastindex - 1]
        value = match.group(match.lastindex)
        if match.lastindex == 1:
            value = value[1:]
        tokens.append((kind, value))
    if position != len(text):
        where = line + text.count('\n', 0, position)
        raise CheckError(f'{path}:{where}: cannot parse {text[position:position + 40]!r}')
    return tokens


class Reader:
    def __init__(self, tokens, path, line):
        self.tokens = tokens
        self.i = 0
        self.path = path
        self.line = line

    def fail(self, message):
        raise CheckError(f'{self.path}:{self.line}: {message}')

    def peek(self):
        return self.tokens[self.i] if self.i < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f'expected {value or kind}, found {token[1]!r}')
        self.i += 1
        return token

    def done(self):
        return self.i >= len(self.tokens)

    def range(self):
        if self.peek() != ('punct', '['):
            return None
        self.take()
        first = int(self.take('number')[1])
        last = first
        if self.peek() == ('punct', ':'):
            self.take()
            last = int(self.take('number')[1])
        self.take('punct', ']')
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    def names(self):
        found = [self.take('name')[1]]
        while self.peek() == ('punct', ','):
            self.take()
            found.append(self.take('name')[1])
        return found

    def reference(self):
        kind, value = self.peek()
        if kind == 'const':
            self.take()
            bits = value.split("'")[1][1:].replace('_', '')
            if value.split("'")[1][0] not in 'bB' or len(bits) != int(value.split("'")[0]):
                self.fail(f'constant {value} not written bit by bit')
            return [f"1'b{bit.lower()}" for bit in bits]
        if kind == 'punct' and value == '{':
            self.take()
            bits = self.reference()
            while self.peek() == ('punct', ','):
                self.take()
                bits += self.reference()
            self.take('punct', '}')
            return bits
        name = self.take('name')[1]
        selected = self.range()
        if selected is None:
            return [name]
        return [f'{name}[{i}]' for i in selected]


def read_netlist(path):
    netlist = Netlist()
    text = open(path).read()
    line = 1
    ended = False
    for chunk in text.split(';'):
        tokens = statement_tokens(chunk, path, line)
        start = line + chunk[:len(chunk) - len(chunk.lstrip())].count('\n')
        reader = Reader(tokens, path, start)
        line += chunk.count('\n')
        while reader.peek() == ('name', 'endmodule'):
            reader.take()
            ended = True
        if reader.done():
            continue
        if ended:
            reader.fail('text after endmodule')
        keyword = reader.peek()[1]
        if keyword == 'module':
            reader.take()
            if netlist.module is not None:
                reader.fail('a second module: the netlist must be flat')
            netlist.module = reader.take('name')[1]
            reader.take('punct', '(')
            if reader.peek() != ('punct', ')'):
                reader.names()
            reader.take('punct', ')')
        elif keyword in ('input', 'output', 'inout'):
            reader.take()
            selected = reader.range()
            for name in reader.names():
                bits = [name] if selected is None else [f'{name}[{i}]' for i in selected]
                for bit in bits:
                    netlist.ports[bit] = keyword
        elif keyword == 'wire':
            reader.take()
            reader.range()
            reader.names()
        elif keyword == 'assign':
            reader.take()
            left = reader.reference()
            reader.take('punct', '=')
            right = reader.reference()
            if len(left) != len(right):
                reader.fail('assign of unequal widths')
            netlist.assigns += list(zip(left, right))
        else:
            cell = reader.take('name')[1]
            name = reader.take('name')[1]
            reader.take('punct', '(')
            pins = {}
            while reader.peek() == ('punct', '.'):
                reader.take()
                pin = reader.take('name')[1]
                reader.take('punct', '(')
                if reader.peek() != ('punct', ')'):
                    pins[pin] = reader.reference()
                reader.take('punct', ')')
                if reader.peek() == ('punct', ','):
                    reader.take()
            reader.take('punct', ')')
            if name in netlist.index:
                reader.fail(f'instance {name} given twice')
            netlist.index[name] = len(netlist.instances)
            netlist.instances.append(name)
            netlist.cell_of.append(cell)
            netlist.connections.append(pins)
        if not reader.done():
            reader.fail(f'unexpected {reader.peek()[1]!r}')
    if netlist.module is None or not ended:
        raise CheckError(f'{path}: no complete module')
    return netlist


# connectivity and constants

CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}
SCAN_CONTROLS = ('scan_mode', 'scan_en')


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.names = []
        self.aliases = []
        self.net_id = {}
        self.driver = []
        self.loads = []
        self.pins = []
        self.cell = []
        self.join_assigns()
        for port, direction in netlist.ports.items():
            net = self.net(port)
            if direction == 'input':
                self.drive(net, ('port', port))
            elif direction == 'output':
                self.loads[net].append(('port', port))
            else:
                raise CheckError(f'inout port {port} is not handled')
        for inst, (cell_name, connections) in enumerate(zip(netlist.cell_of, netlist.connections)):
            self.connect(inst, cell_name, connections)
        self.value = [None] * len(self.names)
        self.propagate_constants()

    def join_assigns(self):
        parent = {}

        def root(name):
            while parent.get(name, name) != name:
                name = parent[name]
            return name

        for left, right in self.netlist.assigns:
            left, right = root(left), root(right)
            if left != right:
                if left in CONSTANT_NETS:
                    left, right = right, left
                parent[left] = right
        self.parent = parent
        self.root = root

    def net(self, name):
        name = self.root(name)
        net = self.net_id.get(name)
        if net is None:
            net = len(self.names)
            self.net_id[name] = net
            self.names.append(name)
            self.aliases.append({name})
            self.driver.append(None)
            self.loads.append([])
        return net

    def drive(self, net, source):
        if self.driver[net] is not None:
            raise CheckError(f'net {self.names[net]} has two drivers')
        self.driver[net] = source

    def connect(self, inst, cell_name, connections):
        name = self.netlist.instances[inst]
        cell = self.cells.get(cell_name)
        self.pins.append({})
        self.cell.append(cell)
        if cell is None:
            if connections:
                raise CheckError(f'{name}: cell {cell_name} is not in the Liberty')
            self.netlist.empty_cells += 1
            return
        if cell.tristate:
            raise CheckError(f'{name}: tri-state cell {cell_name} is not handled')
        for pin, direction in cell.direction.items():
            if direction == 'output' and pin not in cell.functions and pin not in cell.sequential_outputs \
                    and cell.kind != 'macro':
                raise CheckError(f'{name}: the Liberty gives no function for {cell_name}/{pin}')
        for pin, bits in connections.items():
            names = cell.buses.get(pin, [pin])
            if len(names) != len(bits):
                raise CheckError(f'{name}: {len(bits)} nets on {cell_name}/{pin} of width {len(names)}')
            for bit_pin, net_name in zip(names, bits):
                direction = cell.direction.get(bit_pin)
                if direction not in ('input', 'output'):
                    raise CheckError(f'{name}: pin {bit_pin} is not an input or output of {cell_name}')
                net = self.net(net_name)
                self.aliases[net].add(net_name)
                self.pins[inst][bit_pin] = net
                if direction == 'output':
                    self.drive(net, (inst, bit_pin))
                else:
                    self.loads[net].append((inst, bit_pin))

    def inputs_of(self, inst, function, state=None):
        pins = self.pins[inst]
        values = []
        for pin in function.inputs:
            if state and pin in state:
                values.append(state[pin])
            else:
                net = pins.get(pin)
                values.append(None if net is None else self.value[net])
        return values

    def propagate_constants(self):
        work = []
        for name, value in CONSTANT_NETS.items():
            if name in self.net_id:
                self.value[self.net_id[name]] = value
                work.append(self.net_id[name])
        for port in SCAN_CONTROLS:
            if self.netlist.ports.get(port) != 'input':
                raise CheckError(f'no input port {port}')
            net = self.net(port)
            self.value[net] = 0
            work.append(net)
        for inst, cell in enumerate(self.cell):
            if cell is not None and cell.is_combinational():
                for pin, function in cell.functions.items():
                    if not function.inputs and pin in self.pins[inst]:
                        net = self.pins[inst][pin]
                        self.value[net] = function.value([])
                        work.append(net)
        while work:
            net = work.pop()
            for inst, pin in self.loads[net]:
                if inst == 'port':
                    continue
                cell = self.cell[inst]
                if not cell.is_combinational():
                    continue
                for output, function in cell.functions.items():
                    out = self.pins[inst].get(output)
                    if out is None or self.value[out] is not None or pin not in function.inputs:
                        continue
                    value = function.value(self.inputs_of(inst, function))
                    if value is not None:
                        self.value[out] = value
                        work.append(out)

    def name(self, inst):
        return self.netlist.instances[inst]

    def pin_name(self, inst, pin):
        return f'{self.netlist.instances[inst]}/{pin}'

    def sensitive_inputs(self, inst, output):
        function = self.cell[inst].functions[output]
        values = self.inputs_of(inst, function)
        return [pin for i, pin in enumerate(function.inputs) if values[i] is None and function.sensitive(i, values)]

    def buffer_root(self, net):
        # back through buffers and inverter pairs to the net after the last logic gate
        root = net
        inverted = 0
        while True:
            source = self.driver[net]
            if source is None or source[0] == 'port':
                return root
            inst, pin = source
            cell = self.cell[inst]
            if cell.repeat is None or cell.inputs()[0] not in self.pins[inst]:
                return root
            inverted ^= cell.repeat
            net = self.pins[inst][cell.inputs()[0]]
            if not inverted:
                root = net

    def sources(self, start):
        # ports and register outputs that can move a net, through logic, with the constants
        found = set()
        seen = {start}
        stack = [start]
        while stack:
            net = stack.pop()
            if self.value[net] is not None:
                continue
            source = self.driver[net]
            if source is None:
                found.add(('undriven', self.names[net]))
            elif source[0] == 'port':
                found.add(('port', source[1]))
            else:
                inst, pin = source
                cell = self.cell[inst]
                if cell.is_combinational():
                    for upstream_pin in self.sensitive_inputs(inst, pin):
                        upstream = self.pins[inst].get(upstream_pin)
                        if upstream is None:
                            found.add(('undriven', self.pin_name(inst, upstream_pin)))
                        elif upstream not in seen:
                            seen.add(upstream)
                            stack.append(upstream)
                else:
                    found.add(('cell', inst, pin))
        return found

    def clock_chain(self, net):
        # back from a clock pin through single-input paths and clock gates
        chain = []
        for _ in range(10000):
            if self.value[net] is not None:
                return chain, 'constant'
            source = self.driver[net]
            if source is None:
                return chain, 'undriven'
            if source[0] == 'port':
                chain.append(source[1])
                return chain, 'port'
            inst, pin = source
            cell = self.cell[inst]
            chain.append(self.pin_name(inst, pin))
            if cell.is_combinational():
                upstream = self.sensitive_inputs(inst, pin)
                if len(upstream) != 1 or upstream[0] not in self.pins[inst]:
                    return chain, 'logic'
                net = self.pins[inst][upstream[0]]
            elif cell.kind == 'gate' and cell.gate_clock in self.pins[inst]:
                net = self.pins[inst][cell.gate_clock]
            else:
                return chain, 'register'
        raise CheckError('clock trace does not end')


# registers with an asynchronous reset

class Register:
    def __init__(self, design, inst):
        cell = design.cell[inst]
        pins = design.pins[inst]
        self.inst = inst
        self.name = design.name(inst)
        self.cell = cell
        self.latch = cell.kind == 'latch'
        controls = []
        for function, value in ((cell.clear, 0), (cell.preset, 1)):
            if function is None:
                continue
            level = function.value(design.inputs_of(inst, function))
            if level == 0:
                continue
            if len(function.inputs) != 1:
                raise CheckError(f'{self.name}: reset function {function.text} of more than one pin')
            controls.append((function, value, level))
        self.active = bool(controls) and all(level is None for _, _, level in controls)
        if len(controls) > 1 and self.active:
            raise CheckError(f'{self.name}: both clear and preset can move')
        if not self.active:
            return
        function, self.reset_value, _ = controls[0]
        self.reset_pin = function.inputs[0]
        self.release_edge = 'rise' if function.value([0]) == 1 else 'fall'
        if self.reset_pin not in pins:
            raise CheckError(f'{self.name}: {self.reset_pin} is not connected')
        self.reset_net = pins[self.reset_pin]
        self.group_net = design.buffer_root(self.reset_net)
        recovery = cell.recovery.get(self.reset_pin)
        if recovery:
            self.clock_pin, self.clock_edge = recovery
        else:
            if len(cell.trigger.inputs) != 1:
                raise CheckError(f'{self.name}: no single clock pin in {cell.trigger.text}')
            self.clock_pin = cell.trigger.inputs[0]
            rises = cell.trigger.value([1]) == 1
            self.clock_edge = ('rise' if rises else 'fall') if not self.latch else ('fall' if rises else 'rise')
        if self.clock_pin not in pins:
            raise CheckError(f'{self.name}: clock pin {self.clock_pin} is not connected')
        self.clock_net = pins[self.clock_pin]
        self.gate_net = self.clock_net if self.latch else None
        values = design.inputs_of(inst, cell.next_state, {name: None for name in cell.state})
        self.data_pins = [pin for i, pin in enumerate(cell.next_state.inputs)
                          if pin in cell.direction and values[i] is None and cell.next_state.sensitive(i, values)]

    def state_values(self):
        values = {self.cell.state[0]: self.reset_value}
        if len(self.cell.state) > 1:
            values[self.cell.state[1]] = 1 - self.reset_value
        return values

    def output_value(self, pin):
        function = self.cell.sequential_outputs[pin]
        state = self.state_values()
        return function.value([state.get(name) for name in function.inputs])


def read_table_file(path):
    rows = []
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields and fields[0]:
            rows.append(fields)
    return rows


def read_clocks(path):
    clocks = {}
    roots = {}
    crossings = []
    for fields in read_table_file(path):
        if fields[0] == 'clock':
            name, period = fields[1], float(fields[2])
            clocks[name] = period
            for source in fields[3:]:
                roots[source] = name
        elif fields[0] == 'crossing':
            crossings.append((fields[1], fields[2]))
        else:
            raise CheckError(f'{path}: unknown line {fields[0]}')
    if not clocks:
        raise CheckError(f'{path}: no clocks')
    return clocks, roots, crossings


# proofs written in the specification

PROOF_TITLE = 'Reset releases proven by hand'


def clean_cell(text):
    return ' '.join(text.replace('``', '').replace('\\', '').split())


def simple_table(lines, start):
    i = start
    while i < len(lines) and not lines[i].strip():
        i += 1
    border = lines[i].rstrip() if i < len(lines) else ''
    if not re.fullmatch(r' *=+( +=+)+', border):
        return None
    spans = [(m.start(), m.end()) for m in re.finditer(r'=+', border)]
    rows = []
    borders = 1
    i += 1
    while i < len(lines) and borders < 3:
        line = lines[i].rstrip()
        if line == border.rstrip():
            borders += 1
        elif not line.strip():
            raise CheckError('blank line inside the proof table')
        else:
            cells = []
            for k, (begin, end) in enumerate(spans):
                stop = spans[k + 1][0] if k + 1 < len(spans) else len(line)
                cells.append(line[begin:stop].strip())
            if cells[0] or not rows:
                rows.append(cells)
            else:
                rows[-1] = [f'{old} {new}'.strip() for old, new in zip(rows[-1], cells)]
        i += 1
    if borders != 3:
        raise CheckError('proof table is not closed')
    return [[clean_cell(cell) for cell in row] for row in rows]


def list_table(lines, start):
    rows = []
    i = start
    while i < len(lines) and (not lines[i].strip() or lines[i].lstrip().startswith(':')):
        i += 1
    while i < len(lines):
        line = lines[i]
        if not line.strip():
            i += 1
            continue
        if not line.startswith(' '):
            break
        stripped = line.strip()
        if stripped.startswith('* - '):
            rows.append([stripped[4:]])
        elif stripped.startswith('- ') and rows:
            rows[-1].append(stripped[2:])
        elif rows:
            rows[-1][-1] += ' ' + stripped
        else:
            raise CheckError(f'cannot read proof table line {line.strip()!r}')
        i += 1
    return [[clean_cell(cell) for cell in row] for row in rows]


def read_proofs(path):
    lines = open(path).read().splitlines()
    for i, line in enumerate(lines):
        text = line.strip()
        directive = re.fullmatch(r'\.\. (list-table|table):: *(.*)', text)
        if directive and directive.group(2).strip() == PROOF_TITLE:
            rows = list_table(lines, i + 1) if directive.group(1) == 'list-table' else simple_table(
                lines, next(k for k in range(i + 1, len(lines)) if not lines[k].strip() or
                            not lines[k].lstrip().startswith(':')))
            break
        heading = i + 1 < len(lines) and re.fullmatch(r'([=\-~^"+*#])\1+', lines[i + 1].strip() or 'x')
        if text == PROOF_TITLE and heading:
            k = i + 2
            while k < len(lines) and not lines[k].strip():
                k += 1
            if k < len(lines) and lines[k].strip().startswith('.. list-table::'):
                rows = list_table(lines, k + 1)
            else:
                rows = simple_table(lines, k)
            break
    else:
        raise CheckError(f'{path}: no table "{PROOF_TITLE}"')
    if not rows or [cell.lower() for cell in rows[0]] != ['register', 'proof']:
        raise CheckError(f'{path}: the table "{PROOF_TITLE}" needs the columns Register and Proof')
    proofs = {}
    for row in rows[1:]:
        if len(row) != 2 or not row[0] or not row[1]:
            raise CheckError(f'{path}: incomplete row {row} in "{PROOF_TITLE}"')
        proofs[row[0]] = row[1]
    if not proofs:
        raise CheckError(f'{path}: the table "{PROOF_TITLE}" is empty')
    return proofs


# the check

def source_name(design, source):
    if source[0] == 'cell':
        return design.name(source[1])
    return source[1]


class Check:
    def __init__(self, args):
        for path in [args.netlist, args.clocks, args.proofs] + args.liberty:
            open(path).close()
        self.args = args
        self.failures = []
        self.proofs = read_proofs(args.proofs)
        self.clocks, self.roots, self.crossing_pins = read_clocks(args.clocks)
        design = Design(read_netlist(args.netlist), read_cells(args.liberty))
        self.design = design
        self.clock_memo = {}
        self.source_memo = {}
        self.hidden = set()
        self.registers = {}
        self.fixed = 0
        self.reset_count = 0
        for inst, cell in enumerate(design.cell):
            if cell is None or cell.kind not in ('ff', 'latch') or not (cell.clear or cell.preset):
                continue
            self.reset_count += 1
            register = Register(design, inst)
            if register.active:
                self.registers[inst] = register
            else:
                self.fixed += 1
        self.candidates = []
        for inst, register in self.registers.items():
            register.clock = self.clock_of(inst)
            register.sources = sorted(self.sources(register.group_net), key=str)
            register.foreign = [source for source in register.sources
                                if source[0] == 'undriven' or source[0] == 'port'
                                or self.clock_of(source[1]) != register.clock]
            if register.foreign:
                self.candidates.append(register)

    def sources(self, net):
        if net not in self.source_memo:
            self.source_memo[net] = self.design.sources(net)
        return self.source_memo[net]

    def clock_of(self, inst):
        if inst in self.clock_memo:
            return self.clock_memo[inst]
        design = self.design
        cell = design.cell[inst]
        register = self.registers.get(inst)
        if register is not None:
            pins = [register.clock_pin]
        elif cell.kind in ('ff', 'latch'):
            pins = cell.trigger.inputs
        elif cell.kind == 'gate':
            pins = [cell.gate_clock]
        else:
            pins = sorted(cell.clock_pins)
        names = set()
        for pin in pins:
            net = design.pins[inst].get(pin)
            chain, end = ([], 'unconnected') if net is None else design.clock_chain(net)
            found = next((self.roots[point] for point in chain if point in self.roots), None)
            names.add(found or f'none ({end} at {chain[-1] if chain else design.pin_name(inst, pin)})')
        name = names.pop() if len(names) == 1 else 'several: ' + ', '.join(sorted(names))
        self.clock_memo[inst] = name
        return name

    def loads(self, inst):
        # loads of a register's outputs, through buffers and inverters, and those that the constants mask
        design = self.design
        counted = []
        masked = []
        frontier = [(design.pins[inst][pin], 0) for pin in design.cell[inst].sequential_outputs
                    if pin in design.pins[inst]]
        seen = set(frontier)
        while frontier:
            net, inverted = frontier.pop()
            for load, pin in design.loads[net]:
                if load == 'port':
                    counted.append(('port', pin, None))
                    continue
                cell = design.cell[load]
                where = design.pin_name(load, pin)
                if cell.is_combinational():
                    outputs = [(output, design.pins[load][output]) for output in cell.functions
                               if output in design.pins[load]]
                    moving = [(output, out) for output, out in outputs if design.value[out] is None]
                    if not moving:
                        masked.append((where, 'output held constant'))
                    elif not any(pin in design.sensitive_inputs(load, output) for output, _ in moving):
                        masked.append((where, 'masked by a constant input'))
                    elif not any(self.observable(out) for _, out in moving):
                        masked.append((where, 'reaches only masked loads'))
                    elif cell.repeat is not None:
                        for _, out in moving:
                            if (out, inverted ^ cell.repeat) not in seen:
                                seen.add((out, inverted ^ cell.repeat))
                                frontier.append((out, inverted ^ cell.repeat))
                    else:
                        counted.append(('logic', where, load))
                elif cell.kind in ('ff', 'latch'):
                    function = cell.next_state
                    if pin in function.inputs and pin not in cell.trigger.inputs:
                        values = design.inputs_of(load, function, {name: None for name in cell.state})
                        position = function.inputs.index(pin)
                        if function.sensitive(position, values):
                            counted.append(('inverted' if inverted else 'data', where, load))
                        else:
                            masked.append((where, 'not in the next state with scan_en at 0'))
                    else:
                        counted.append(('control', where, load))
                else:
                    counted.append(('cell', where, load))
        return counted, masked

    def observable(self, start):
        # can a net move a register, a port or a macro with the constants applied
        design = self.design
        if start in self.hidden:
            return False
        seen = {start}
        stack = [start]
        while stack:
            net = stack.pop()
            for load, pin in design.loads[net]:
                if load == 'port':
                    return True
                cell = design.cell[load]
                if cell.is_combinational():
                    for output, function in cell.functions.items():
                        out = design.pins[load].get(output)
                        if out is None or design.value[out] is not None or out in seen or out in self.hidden:
                            continue
                        if pin in design.sensitive_inputs(load, output):
                            seen.add(out)
                            stack.append(out)
                elif cell.kind in ('ff', 'latch'):
                    function = cell.next_state
                    if pin not in function.inputs or pin in cell.trigger.inputs:
                        return True
                    values = design.inputs_of(load, function, {name: None for name in cell.state})
                    if function.sensitive(function.inputs.index(pin), values):
                        return True
                else:
                    return True
        self.hidden |= seen
        return False

    def first_stage(self, inst, key):
        # the one register whose data input the output loads, when it shares the key
        counted, masked = self.loads(inst)
        load = None
        if len(counted) == 1 and counted[0][0] == 'data':
            if key(counted[0][2]) is not None and key(counted[0][2]) == key(inst):
                load = counted[0][2]
        return load, counted, masked

    def group_key(self, inst):
        register = self.registers.get(inst)
        if register is None:
            return None
        return (register.clock, register.group_net, register.gate_net)

    def reset_key(self, inst):
        register = self.registers.get(inst)
        net = register.group_net if register is not None else None
        return (self.clock_of(inst), net)

    def held_value(self, register, group):
        # next state with the group at its reset values, scan controls at 0, all else unknown
        design = self.design
        overrides = {}
        for member in group:
            for pin in member.cell.sequential_outputs:
                net = design.pins[member.inst].get(pin)
                if net is not None:
                    overrides[net] = member.output_value(pin)
        memo = {}
        pending = set()

        def evaluate(root):
            stack = [root]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                if design.value[net] is not None:
                    memo[net] = design.value[net]
                    stack.pop()
                    continue
                if net in overrides:
                    memo[net] = overrides[net]
                    stack.pop()
                    continue
                source = design.driver[net]
                if source is None or source[0] == 'port' or not design.cell[source[0]].is_combinational():
                    memo[net] = None
                    stack.pop()
                    continue
                inst, pin = source
                function = design.cell[inst].functions[pin]
                upstream = [design.pins[inst].get(name) for name in function.inputs]
                waiting = [up for up in upstream if up is not None and up not in memo]
                if waiting and net in pending:
                    memo[net] = None
                    stack.pop()
                    continue
                if waiting:
                    pending.add(net)
                    stack.extend(waiting)
                    continue
                memo[net] = function.value([None if up is None else memo[up] for up in upstream])
                stack.pop()
            return memo[root]

        function = register.cell.next_state
        state = register.state_values()
        values = []
        for name in function.inputs:
            if name in state:
                values.append(state[name])
            else:
                net = design.pins[register.inst].get(name)
                values.append(None if net is None else evaluate(net))
        return function.value(values), dict(zip(function.inputs, values))

    def assertion_ports(self, inst, seen=None):
        # ports whose assertion reaches a register's output through reset pins
        seen = set() if seen is None else seen
        if inst in seen or inst not in self.registers:
            return set()
        seen.add(inst)
        found = set()
        for source in self.sources(self.registers[inst].group_net):
            if source[0] == 'port':
                found.add(source[1])
            elif source[0] == 'cell':
                found |= self.assertion_ports(source[1], seen)
        return found

    def latch_sides(self):
        # each proven latch, the registers that clear its side and the port that resets both
        design = self.design
        sides = []
        for register in self.candidates:
            if not register.latch or self.proof_of(register.name) is None:
                continue
            latch_sources = [s for s in register.foreign if s[0] == 'cell']
            for latch_source in latch_sources:
                ports = self.assertion_ports(latch_source[1])
                for other in self.candidates:
                    if other is register or other.latch or other.clock != register.clock:
                        continue
                    for side_source in other.foreign:
                        if side_source[0] != 'cell':
                            continue
                        for port in sorted(ports & self.assertion_ports(side_source[1])):
                            sides.append((register, latch_source, port, side_source, other))
        return sides

    def proof_of(self, name):
        # a proof names the register as in the source or as in the netlist
        for entry in (name, name.split('$')[0]):
            if entry in self.proofs:
                return entry
        return None

    def write_requests(self, path):
        design = self.design
        timed = {}
        release = {}
        for register in self.candidates:
            pin = design.pin_name(register.inst, register.reset_pin)
            for source in register.foreign:
                if source[0] == 'port':
                    timed.setdefault((register.release_edge, source[1]), []).append(pin)
                if source[0] in ('port', 'cell'):
                    release.setdefault((register.release_edge, source_name(design, source)), []).append(pin)
        lines = []
        for (edge, port), pins in sorted(timed.items()):
            lines.append(['timed', edge, port] + pins)
        for (edge, source), pins in sorted(release.items()):
            lines.append(['release', edge, source] + pins)
        for register in self.candidates:
            lines.append(['clock', register.clock_edge, design.pin_name(register.inst, register.clock_pin)])
            lines.append(['net', design.pin_name(register.inst, register.reset_pin)])
            lines.append(['net', design.pin_name(register.inst, register.clock_pin)])
        for latch, latch_source, port, side_source, other in self.latch_sides():
            lines.append(['assertion', latch.release_edge, port, design.pin_name(latch_source[1], latch_source[2]),
                          design.pin_name(latch.inst, latch.reset_pin)])
            lines.append(['assertion', other.release_edge, port, design.pin_name(side_source[1], side_source[2]),
                          design.pin_name(other.inst, other.reset_pin)])
        with open(path, 'w') as out:
            for line in dict.fromkeys('\t'.join(line) for line in lines):
                out.write(line + '\n')


# timing from each corner

class Timing:
    def __init__(self, corner, path):
        self.corner = corner
        self.nets = {}
        self.clocks = {}
        self.timed = {}
        self.release = {}
        self.assertion = {}
        rows = read_table_file(path)
        if not rows or rows[-1] != ['end']:
            raise CheckError(f'{path}: the timing at {corner} is incomplete')
        for fields in rows[:-1]:
            kind = fields[0]
            if kind == 'net':
                self.nets[fields[1]] = fields[2]
            elif kind == 'clock':
                clocks = fields[2].split(',') if fields[2] else []
                self.clocks[fields[1]] = (clocks, number(fields[3]), number(fields[4]))
            elif kind == 'timed':
                self.timed[(fields[1], fields[2], fields[3])] = tuple(fields[4:8])
            elif kind == 'release':
                self.release.setdefault((fields[1], fields[2]), {})[fields[3]] = float(fields[4])
            elif kind == 'assertion':
                self.assertion.setdefault((fields[1], fields[2], fields[3]), {})[fields[4]] = float(fields[5])
            else:
                raise CheckError(f'{path}: unknown line {kind}')

    def is_timed(self, port, pin, clock):
        return (self.timed.get((port, pin, 'max')) == ('check', 'recovery', clock, clock) and
                self.timed.get((port, pin, 'min')) == ('check', 'removal', clock, clock))


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e6 else None


def literal(text):
    return f'``{text}``'


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = '  '.join('=' * width for width in widths)
    lines = [border, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [border, '']


def heading(text, mark):
    return [text, mark * len(text), '']


def judge(check, started):
    args = check.args
    design = check.design
    failures = check.failures
    corners = {}
    for item in args.timing:
        corner, _, path = item.partition('=')
        corners[corner] = Timing(corner, path)
    if sorted(corners) != ['ff', 'ss']:
        raise CheckError('timing at ss and ff is needed')
    pin_name = design.pin_name

    # the database behind the timing must hold the netlist's reset and clock nets
    for register in check.candidates:
        for pin, net in ((register.reset_pin, register.reset_net), (register.clock_pin, register.clock_net)):
            name = pin_name(register.inst, pin)
            for corner, timing in corners.items():
                found = timing.nets.get(name)
                if found not in design.aliases[net]:
                    failures.append(f'netlist and database differ at {name}: net {found} at {corner}')

    # release sources, less the ports that the constraints time on the register's own clock
    listed = []
    for register in check.candidates:
        reset = pin_name(register.inst, register.reset_pin)
        register.release = []
        register.timed = []
        for source in register.foreign:
            if source[0] == 'port' and all(timing.is_timed(source[1], reset, register.clock)
                                           for timing in corners.values()):
                register.timed.append(source[1])
                continue
            if source[0] == 'undriven':
                failures.append(f'{register.name}: reset from the undriven net {source[1]}')
            register.release.append(source)
        if register.release:
            listed.append(register)

    # clocks, as traced and as timed
    for register in listed:
        clock_pin = pin_name(register.inst, register.clock_pin)
        if register.clock not in check.clocks:
            failures.append(f'{register.name}: no clock of the constraints at {clock_pin} ({register.clock})')
        for corner, timing in corners.items():
            clocks, early, late = timing.clocks.get(clock_pin, ([], None, None))
            if clocks != [register.clock] or early is None or late is None:
                failures.append(f'{register.name}: timing at {corner} gives clocks {clocks or "none"} at '
                                f'{clock_pin}, the trace {register.clock}')

    # groups
    groups = {}
    for register in listed:
        groups.setdefault(check.group_key(register.inst), []).append(register)
    group_ids = {}
    for key, members in groups.items():
        clock, net, gate = key
        group_id = f'{clock}:{design.names[net]}' + (f':{design.names[gate]}' if gate is not None else '')
        group_ids[key] = group_id
        for register in members:
            register.group = group_id

    # proofs by hand
    named = {check.proof_of(name) for name in design.netlist.index}
    for name in check.proofs:
        if name not in named:
            failures.append(f'the specification proves {name}, which is not in the netlist')

    # classes, tried in order
    for register in listed:
        group = groups[check.group_key(register.inst)]
        load, counted, masked = check.first_stage(register.inst, check.group_key)
        register.counted = counted
        register.masked = masked
        register.load = load
        register.held_next = None
        if load is not None:
            register.kind = 'a'
            continue
        register.held_next, register.held_inputs = check.held_value(register, group)
        if register.held_next == register.reset_value:
            register.kind = 'b'
        elif check.proof_of(register.name):
            register.kind = 'c'
        else:
            register.kind = None
            loads = ', '.join(where for _, where, _ in counted) or 'none'
            inputs = ', '.join(f'{pin}={"X" if value is None else value}'
                               for pin, value in register.held_inputs.items())
            failures.append(f'no class: {register.name} (a: loads {loads}; b: next state '
                            f'{"X" if register.held_next is None else register.held_next} from {inputs}, '
                            f'reset value {register.reset_value})')

    # skew of each group's release against its clock
    results = {}
    for key, members in groups.items():
        clock = key[0]
        bound = check.clocks.get(clock, 0.0) / 2
        sources = sorted({source_name(design, source) for register in members for source in register.release})
        rows = []
        worst = {}
        for source in sources:
            row = [literal(source)]
            for corner in ('ss', 'ff'):
                timing = corners[corner]
                latest = []
                earliest = []
                missing = []
                for register in members:
                    if source not in [source_name(design, s) for s in register.release]:
                        continue
                    reset = pin_name(register.inst, register.reset_pin)
                    release = timing.release.get((source, reset), {})
                    _, clock_early, clock_late = timing.clocks.get(pin_name(register.inst, register.clock_pin),
                                                                   ([], None, None))
                    if 'min' not in release or 'max' not in release or clock_early is None or clock_late is None:
                        missing.append(register.name)
                        continue
                    latest.append(release['max'] - clock_early)
                    earliest.append(release['min'] - clock_late)
                if missing or not latest:
                    failures.append(f'group {group_ids[key]}: no release arrival from {source} at {corner} for '
                                    f'{", ".join(missing) or "any register"}')
                    row.append('missing')
                    worst[corner] = float('inf')
                    continue
                skew = max(latest) - min(earliest)
                worst[corner] = max(worst.get(corner, skew), skew)
                row.append(f'{skew:.3f}')
                if skew >= bound:
                    failures.append(f'group {group_ids[key]}: skew {skew:.3f} ns from {source} at {corner}, '
                                    f'not under {bound:.3f} ns')
            rows.append(row + [f'{bound:.3f}'])
        results[key] = (sources, rows, worst, bound)

    # the bound that the latch proofs need
    latch_rows = []
    sides = {}
    for latch, latch_source, port, side_source, other in check.latch_sides():
        if latch.kind != 'c':
            continue
        through = (pin_name(latch_source[1], latch_source[2]), pin_name(side_source[1], side_source[2]))
        sides.setdefault((latch, port) + through, []).append(other)
    for latch in listed:
        if latch.kind == 'c' and latch.latch and not any(key[0] is latch for key in sides):
            failures.append(f'{latch.name}: no pair of clear paths from one reset for its bound')
    for (latch, port, latch_through, side_through), others in sides.items():
        for corner in ('ss', 'ff'):
            timing = corners[corner]
            latch_arrival = timing.assertion.get((port, latch_through, pin_name(latch.inst, latch.reset_pin)), {})
            side_arrivals = [timing.assertion.get((port, side_through, pin_name(other.inst, other.reset_pin)), {})
                             for other in others]
            if len(latch_arrival) != 2 or any(len(arrival) != 2 for arrival in side_arrivals):
                failures.append(f'{latch.name}: no clear path from {port} through {latch_through} and '
                                f'{side_through} at {corner}')
                continue
            side_early = min(arrival['min'] for arrival in side_arrivals)
            side_late = max(arrival['max'] for arrival in side_arrivals)
            skew = max(latch_arrival['max'] - side_early, side_late - latch_arrival['min'])
            latch.bound = getattr(latch, 'bound', {})
            latch.bound[corner] = skew
            latch_rows.append([literal(latch.name), corner, literal(port), literal(latch_through.split('/')[0]),
                               f'{latch_arrival["min"]:.3f} to {latch_arrival["max"]:.3f}',
                               literal(side_through.split('/')[0]), f'{side_early:.3f} to {side_late:.3f}',
                               f'{skew:.3f}'])

    # first stages named by the constraints
    crossings = {}
    for list_name, pin in check.crossing_pins:
        name = pin.rsplit('/', 1)[0]
        inst = design.netlist.index.get(name)
        if inst is None:
            failures.append(f'{list_name} names {pin}, which is not in the netlist')
            continue
        load, counted, masked = check.first_stage(inst, check.reset_key)
        crossings[name] = (list_name, check.clock_of(inst), load, counted, masked)

    verdict = 'RESET RELEASE PASS' if not failures else 'RESET RELEASE FAIL'
    if args.json:
        write_json(check, args.json, listed, groups, group_ids, results, crossings)
    if args.report:
        write_report(check, args, listed, groups, group_ids, results, latch_rows, crossings, verdict, started)
    for failure in failures:
        print(f'reset release: {failure}')
    print(f'reset release: {len(listed)} registers released raw in {len(groups)} groups, '
          f'{time.time() - started:.0f} s')
    print(verdict)
    return 0 if not failures else 1


def data_pin(register):
    # a synchronizer's first stage may have its D tied, and still has its D pin
    if 'D' in register.data_pins or 'D' in register.cell.next_state.inputs:
        return 'D'
    return register.data_pins[0] if register.data_pins else None


def write_json(check, path, listed, groups, group_ids, results, crossings):
    design = check.design
    registers = {}
    for register in sorted(listed, key=lambda r: r.name):
        registers[register.name] = {
            'class': register.kind, 'group': register.group, 'clock': register.clock,
            'cell': register.cell.name, 'reset_pin': register.reset_pin, 'reset_value': register.reset_value,
            'data_pin': data_pin(register), 'clock_pin': register.clock_pin,
            'reset_net': design.names[register.reset_net]}
    group_data = {}
    for key, members in sorted(groups.items(), key=lambda item: group_ids[item[0]]):
        sources, _, worst, bound = results[key]
        group_data[group_ids[key]] = {
            'net': design.names[key[1]], 'clock': key[0], 'sources': sources,
            'skew_ns': {corner: (round(worst[corner], 4) if worst.get(corner, float('inf')) != float('inf')
                                 else None) for corner in ('ss', 'ff')},
            'bound_ns': round(bound, 4), 'registers': sorted(register.name for register in members)}
    crossing_data = {}
    for name, (list_name, clock, load, _, _) in sorted(crossings.items()):
        crossing_data[name] = {'list': list_name, 'clock': clock, 'structural': load is not None,
                               'load': design.name(load) if load is not None else None}
    with open(path, 'w') as out:
        json.dump({'netlist': check.args.netlist, 'registers': registers, 'groups': group_data,
                   'crossings': crossing_data}, out, indent=1)
        out.write('\n')


def class_reason(check, register):
    design = check.design
    if register.kind == 'a':
        return f'first stage, its one load is {literal(design.pin_name(register.load, "D"))}' \
            if 'D' in design.pins[register.load] else 'first stage'
    if register.kind == 'b':
        return f'next state {register.held_next} with the group held'
    if register.kind == 'c':
        return 'proven by hand'
    return 'no class'


def write_report(check, args, listed, groups, group_ids, results, latch_rows, crossings, verdict, started):
    design = check.design
    lines = heading('Reset releases', '=')
    lines += [f'Netlist {literal(args.netlist)}, timing from {literal(args.database or "the database")} at ss '
              'and ff. The netlist is traced with scan_mode and scan_en at 0.',
              '',
              f'Of {check.reset_count} registers with an asynchronous clear or set, {check.fixed} have it tied by a '
              f'constant, {len(check.candidates) - len(listed)} are released only by ports that the constraints '
              f'time on their own clock, and {len(listed)} are released by a port or a register of another clock '
              f'without a synchronizer, in {len(groups)} groups. The rest take their release from registers of '
              f'their own clock. {design.netlist.empty_cells} cells without connections (fill and tap cells) are '
              'not in the Liberty and are left out.', '']

    # groups
    lines += heading('Groups', '-')
    lines += ['A group\'s skew is the latest release arrival less the earliest clock arrival over its registers, '
              'less the earliest release arrival less the latest clock arrival, with the derates, and it must be '
              'under half a period of the group\'s clock. Arrivals from a port count from the port, since its '
              'input delay window is the same for every register that the release reaches.', '']
    ordered = sorted(groups.items(), key=lambda item: group_ids[item[0]])
    for key, members in ordered:
        sources, rows, worst, bound = results[key]
        clock, net, gate = key
        lines += heading(f'{clock}, reset net {literal(design.names[net])}', '~')
        driver = design.driver[net]
        if driver is None or driver[0] == 'port':
            origin = 'a port'
        else:
            origin = f'{literal(design.name(driver[0]))} ({design.cell[driver[0]].name})'
        named = []
        for source in sorted({source for register in members for source in register.release}, key=str):
            kind = 'port' if source[0] == 'port' else check.clock_of(source[1])
            named.append(f'{literal(source_name(design, source))} ({kind})')
        timed = sorted({port for register in members for port in register.timed})
        lines += [f'Group {literal(group_ids[key])}. The reset net is driven by {origin}'
                  + (f' and the gate of the latches is net {literal(design.names[gate])}' if gate is not None else '')
                  + '. Its release sources are ' + ', '.join(named) + '.'
                  + (f' The release of {", ".join(literal(port) for port in timed)} is timed on {clock}.'
                     if timed else ''), '']
        lines += rst_table(['Source', 'Skew at ss (ns)', 'Skew at ff (ns)', 'Bound (ns)'], rows)
        lines += rst_table(['Register', 'Cell', 'Class', 'Reason'],
                           [[literal(r.name), r.cell.name, r.kind or 'none', class_reason(check, r)]
                            for r in sorted(members, key=lambda r: r.name)])

    # proofs by hand
    lines += heading('Proofs by hand', '-')
    proven = [register for register in listed if register.kind == 'c']
    lines += [f'The specification\'s table "{PROOF_TITLE}" names {len(check.proofs)} registers.', '']
    rows = [[literal(register.name), check.proofs[check.proof_of(register.name)]] for register in proven]
    unused = sorted(set(check.proofs) - {check.proof_of(register.name) for register in proven})
    if rows:
        lines += rst_table(['Register', 'Proof'], rows)
    if unused:
        lines += ['Entries not needed by this netlist: ' + ', '.join(literal(name) for name in unused) + '.', '']
    if latch_rows:
        lines += ['Each latch clear is released against its side\'s clear when one reset asserts both clear '
                  'flops, with the arrivals at the reset pins in ns, earliest to latest. The skew is the larger '
                  'distance between the two windows.', '']
        lines += rst_table(['Latch', 'Corner', 'Reset', 'Latch clear', 'Latch release', 'Side clear',
                            'Side release', 'Skew (ns)'], latch_rows)

    # crossings
    lines += heading('Crossings', '-')
    lines += ['Each first stage that the synchronizer lists name, with the structural test of class (a): its '
              'output loads, directly or through buffers and inverter pairs, just the data input of one register '
              'of the same clock and reset net.', '']
    rows = []
    for name, (list_name, clock, load, counted, _) in sorted(crossings.items(), key=lambda item: (item[1][0], item[0])):
        rows.append([list_name, literal(name), clock, 'yes' if load is not None else 'no',
                     literal(design.name(load)) if load is not None else
                     (', '.join(literal(where) for _, where, _ in counted) or 'none')])
    lines += rst_table(['List', 'First stage', 'Clock', 'Structural', 'Load'], rows)

    # masked loads
    masked = []
    for register in sorted(listed, key=lambda r: r.name):
        masked += [[literal(register.name), literal(where), reason] for where, reason in register.masked]
    for name, (_, _, _, _, loads) in sorted(crossings.items()):
        if name not in {register.name for register in listed}:
            masked += [[literal(name), literal(where), reason] for where, reason in loads]
    lines += heading('Loads that the constants mask', '-')
    lines += ['These loads do not count in the test of class (a).', '']
    lines += rst_table(['Register', 'Load', 'Reason'], masked) if masked else ['None.', '']

    if check.failures:
        lines += heading('Failures', '-')
        lines += ['::', ''] + [f'  {failure}' for failure in check.failures] + ['']
    lines += [f'Run time {time.time() - started:.0f} s.', '', verdict]
    with open(args.report, 'w') as out:
        out.write('\n'.join(lines) + '\n')


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument('step', choices=['requests', 'judge'])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--clocks', required=True)
    parser.add_argument('--proofs', required=True)
    parser.add_argument('--requests')
    parser.add_argument('--timing', nargs='+', default=[], metavar='CORNER=FILE')
    parser.add_argument('--report')
    parser.add_argument('--json')
    parser.add_argument('--database', default='')
    return parser.parse_args()


def main():
    args = arguments()
    started = time.time()
    try:
        check = Check(args)
        if args.step == 'requests':
            if not args.requests:
                raise CheckError('--requests is needed')
            check.write_requests(args.requests)
            print(f'reset release: {len(check.candidates)} registers with a raw release to time, '
                  f'{time.time() - started:.0f} s')
            return 0
        return judge(check, started)
    except Exception as error:
        message = f'{type(error).__name__}: {error}' if not isinstance(error, CheckError) else str(error)
        print(f'reset release: {message}')
        if args.step == 'judge' and args.report:
            with open(args.report, 'w') as out:
                out.write(f'Reset releases\n==============\n\nThe check could not run: {message}\n\n'
                          'RESET RELEASE FAIL\n')
        print('RESET RELEASE FAIL')
        return 1


if __name__ == '__main__':
    sys.exit(main())
