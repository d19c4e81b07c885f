import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]:*&|^\'$]+|[(){};,:]', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise LibertyError(f'{path}:{line}: cannot read {text[position:position + 20]!r}')
        token = match.group(0)
        position = match.end()
        if token.isspace() and '\n' in token:
            if found and found[-1] != '\n':
                found.append('\n')
            continue
        if token.isspace() or token.startswith('/*') or token.startswith('//') or token == '\\\n':
            continue
        found.append(token)
    return found


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# A simple attribute ends at a semicolon or at the end of its line, because the SRAM views leave
# out some semicolons. Names such as "A_ADDR[8:0]" are read whole by the token pattern.
def parse(path):
    with open(path) as handle:
        text = handle.read()
    items = tokens(text, path)
    root = Group('root', [])
    stack = [root]
    index = 0
    while index < len(items):
        token = items[index]
        if token == '}':
            stack.pop()
            if not stack:
                raise LibertyError(f'{path}: unbalanced braces')
            index += 1
            continue
        if token in (';', '\n'):
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1] == ':':
            end = index + 2
            while end < len(items) and items[end] not in (';', '}', '\n'):
                end += 1
            stack[-1].attributes[token] = ' '.join(unquote(item) for item in items[index + 2:end])
            index = end
            continue
        if index + 1 < len(items) and items[index + 1] == '(':
            end = index + 2
            while end < len(items) and items[end] != ')':
                end += 1
            if end >= len(items):
                raise LibertyError(f'{path}: unclosed parenthesis after {token}')
            args = [unquote(item) for item in items[index + 2:end] if item not in (',', '\n')]
            after = end + 1
            while after < len(items) and items[after] == '\n':
                after += 1
            if after < len(items) and items[after] == '{':
                end = after - 1
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                index = end + 1
            continue
        raise LibertyError(f'{path}: unexpected token {token!r} at token {index}')
    if len(stack) != 1:
        raise LibertyError(f'{path}: {len(stack) - 1} groups left open at the end')
    libraries = root.children('library')
    if len(libraries) != 1:
        raise LibertyError(f'{path}: expected one library group, found {len(libraries)}')
    return libraries[0]


def bus_bits(name):
    match = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    return [f'{base}[{bit}]' for bit in range(min(first, last), max(first, last) + 1)]


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = bool(group.children('ff') or group.children('latch') or group.children('statetable'))
        self.clock_gate = 'clock_gating_integrated_cell' in group.attributes
        self.memory = bool(group.children('memory')) or 'memory' in group.attributes
        self.access_energy = {}
        pins = [(pin, '') for pin in group.children('pin')]
        for bus in group.children('bus'):
            pins.extend((pin, bus.attributes.get('direction', '')) for pin in bus.children('pin'))
        for pin, bus_direction in pins:
            for name in pin.args:
                for bit in bus_bits(name):
                    direction = pin.attributes.get('direction', bus_direction)
                    if direction:
                        self.directions[bit] = direction
                    if 'function' in pin.attributes:
                        self.functions[bit] = pin.attributes['function']
                    if pin.attributes.get('clock') == 'true':
                        self.clock_pins.add(bit)
            if self.memory and pin.attributes.get('clock') == 'true':
                for power in pin.children('internal_power'):
                    when = power.attributes.get('when', '')
                    rise = power.children('rise_power')
                    if not rise:
                        continue
                    values = rise[0].attributes.get('values')
                    if not values:
                        raise LibertyError(f'{self.name}: internal_power of {pin.args[0]} without values')
                    self.access_energy.setdefault(pin.args[0], {})[when] = float(values[0].split(',')[0])
        if not self.memory and self.name.startswith('RM_'):
            self.memory = True

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ('output', 'inout')]

    def is_buffer(self):
        outputs = self.outputs()
        inputs = self.inputs()
        if self.sequential or len(outputs) != 1 or len(inputs) != 1:
            return False
        function = self.functions.get(outputs[0], '').replace(' ', '')
        return function in (inputs[0], f'!{inputs[0]}', f'({inputs[0]})', f'!({inputs[0]})')


def read_cells(paths):
    cells = {}
    for path in paths:
        library = parse(path)
        for group in library.children('cell'):
            cell = Cell(group)
            cells[cell.name] = cell
    if not cells:
        raise LibertyError('no cells read from ' + ', '.join(paths))
    return cells
