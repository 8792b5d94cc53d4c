# ============================================================================
# eco_netlist.py
# Gate-level netlists, cell functions and signatures
# ============================================================================

import gzip
import hashlib
import random
import re

# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------
SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|ASYNC)')
PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')


def read_functions(paths):
    """Output functions of every combinational cell, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            cell = cell_match.group(1)
            end = text.find('\n  cell (', cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            outputs = {}
            inputs = []
            for pin_match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin = pin_match.group(1)
                chunk = body[pin_match.end():pin_match.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                if direction and direction.group(1) == 'input':
                    inputs.append(pin)
                elif direction and direction.group(1) == 'output' and function:
                    outputs[pin] = python_expression(function.group(1))
            functions[cell] = (inputs, outputs)
    return functions


def python_expression(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'p["\1"]', expression)
    return expression


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    """A flat gate-level module: ports, instances and their pin nets."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        for statement in self.statements(text):
            self.parse_statement(statement)
        self.index()

    @staticmethod
    def statements(text):
        statement = []
        for token in re.findall(r'\\\S+|[A-Za-z_][\w$]*|\d+\'[bhd][0-9a-fA-FxzXZ]+|\d+|\S', text):
            if token == ';':
                yield statement
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def name(token):
        """Escaped identifiers keep their brackets escaped, as the layout
        database names them, while a bus bit is name[bit]."""
        if token.startswith('\\'):
            return token[1:].replace('[', '\\[').replace(']', '\\]')
        return token

    def parse_statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ('module', 'endmodule', 'wire'):
            if head == 'endmodule' and len(tokens) > 1:
                self.parse_statement(tokens[1:])
            return
        if head in ('input', 'output'):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == '[':
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ',':
                    continue
                name = self.name(token)
                bits = [name] if width is None else \
                    [f'{name}[{bit}]' for bit in range(min(width), max(width) + 1)]
                (self.inputs if head == 'input' else self.outputs).extend(bits)
            return
        if head == 'assign':
            equal = tokens.index('=')
            self.assigns.append((self.reference(tokens[1:equal]), self.reference(tokens[equal + 1:])))
            return
        cell, instance = tokens[0], self.name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == '.':
                pin = tokens[position + 1]
                depth = 0
                start = position + 2
                end = start
                while True:
                    if tokens[end] == '(':
                        depth += 1
                    elif tokens[end] == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                inner = tokens[start + 1:end]
                if inner:
                    nets = self.references(inner)
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for bit, net in enumerate(reversed(nets)):
                            pins[f'{pin}[{bit}]'] = net
                position = end + 1
            else:
                position += 1
        self.instances[instance] = (cell, pins)

    def references(self, tokens):
        if tokens[0] == '{':
            nets, current = [], []
            for token in tokens[1:-1]:
                if token == ',':
                    nets.append(self.reference(current))
                    current = []
                else:
                    current.append(token)
            nets.append(self.reference(current))
            return nets
        return [self.reference(tokens)]

    def reference(self, tokens):
        name = self.name(tokens[0])
        if len(tokens) >= 4 and tokens[1] == '[':
            name = f'{name}[{tokens[2]}]'
        if re.match(r"\d+'b[01]$", name):
            return "1'b" + name[-1]
        return name

    def index(self):
        self.driver = {}
        self.loads = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((instance, pin))

    def set_drivers(self, functions):
        """Driver of each net: (instance, pin) for a cell output."""
        for instance, (cell, pins) in self.instances.items():
            outputs = self.output_pins(cell, functions)
            for pin, net in pins.items():
                if pin.split('[')[0] in outputs:
                    self.driver[net] = (instance, pin)
                    self.loads[net].remove((instance, pin))

    @staticmethod
    def output_pins(cell, functions):
        if cell in functions:
            return set(functions[cell][1])
        if cell.startswith(('DFF', 'SDF')):
            return {'QN', 'Q'}
        if cell.startswith(('DHL', 'DLL')):
            return {'Q'}
        if cell.startswith('ICG'):
            return {'GCLK'}
        if cell.startswith('TIEHI'):
            return {'H'}
        if cell.startswith('TIELO'):
            return {'L'}
        if cell.startswith('fakeregfile'):
            return {'rdata_out'}
        return set()


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
class Signatures:
    """Values of every net over WIDTH random input patterns, in one integer.

    Registers, macro outputs and inputs are free variables, named alike in
    both netlists, so equal signatures mark nets of the same function."""

    def __init__(self, netlist, functions, width=4096, fixed=None, forced=None):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.fixed = fixed or {}
        self.forced = forced or {}
        self.values = {}
        self.compiled = {}

    def variable(self, name):
        if name in self.forced:
            return self.forced[name]
        seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], 'little')
        generator = random.Random(seed)
        quarter = self.width // 4
        bits = generator.getrandbits(self.width)
        low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
        high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
        bits = (bits & ~((1 << (2 * quarter)) - 1)) | (low << quarter) | high
        return bits & self.mask

    def register_variable(self, instance):
        return self.variable('reg:' + register_key(instance))

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
            else:
                stack.pop()
        return self.values[net]

    def evaluate(self, net):
        """Sets the net's value, or returns the nets that it waits for."""
        if net == "1'b0":
            self.values[net] = 0
            return None
        if net == "1'b1":
            self.values[net] = self.mask
            return None
        if net in self.fixed:
            self.values[net] = self.fixed[net]
            return None
        if net not in self.netlist.driver:
            self.values[net] = self.variable('in:' + net)
            return None
        instance, pin = self.netlist.driver[net]
        cell, pins = self.netlist.instances[instance]
        if cell.startswith(('DFF', 'SDF')):
            value = self.register_variable(instance)
            self.values[net] = value if pin == 'Q' else ~value & self.mask
            return None
        if cell.startswith(('DHL', 'DLL', 'ICG')) or cell.startswith('fakeregfile'):
            self.values[net] = self.variable(f'cut:{register_key(instance)}/{pin}')
            return None
        if cell.startswith('TIEHI'):
            self.values[net] = self.mask
            return None
        if cell.startswith('TIELO'):
            self.values[net] = 0
            return None
        inputs, outputs = self.functions[cell]
        waiting = [pins[name] for name in inputs if name in pins and pins[name] not in self.values]
        if waiting:
            return waiting
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = eval('lambda p: ' + outputs[pin])
        arguments = {name: self.values[pins[name]] for name in inputs if name in pins}
        self.values[net] = self.compiled[key](arguments) & self.mask
        return None


def bit_name(register, index):
    """Name of one bit of a register vector, escaped as in the database."""
    return f'{register}\\[{index}\\]'


def register_key(instance):
    """A register's name without synthesis's cell-kind suffix."""
    return instance.split('$')[0]
