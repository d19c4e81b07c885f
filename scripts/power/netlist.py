import re

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]", re.S)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def tokens(text, path):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise NetlistError(f'{path}:{line}: cannot read {text[position:position + 30]!r}')
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith('//') or token.startswith('/*'):
            continue
        found.append(token[1:] if token.startswith('\\') else token)
    return found


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.buses = {}
        self.aliases = {}
        items = tokens(open(path).read(), path)
        modules = [index for index, token in enumerate(items) if token == 'module']
        if len(modules) != 1:
            raise NetlistError(f'{path}: expected one flat module, found {len(modules)}')
        index = items.index(';', modules[0]) + 1
        while index < len(items) and items[index] != 'endmodule':
            if ';' not in items[index:index + 100000]:
                raise NetlistError(f'{path}: statement without an end, from {" ".join(items[index:index + 6])}')
            end = items.index(';', index)
            self.statement(items[index:end], cells)
            index = end + 1
        if index >= len(items):
            raise NetlistError(f'{path}: no endmodule')
        if not self.instances:
            raise NetlistError(f'{path}: no instances')

    def expand(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            return [f'{name}[{bit}]' for bit in range(high, low - 1, -1)]
        return [name]

    def net_list(self, items):
        # a connection as a list of single-bit nets, most significant first
        nets = []
        index = 0
        while index < len(items):
            token = items[index]
            if token in ('{', '}', ','):
                index += 1
                continue
            if index + 3 < len(items) and items[index + 1] == '[' and items[index + 3] == ']':
                nets.append(f'{token}[{items[index + 2]}]')
                index += 4
                continue
            if "'" in token:
                width, value = token.split("'")
                bits = bin(int(value[1:], {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]))[2:].zfill(int(width))
                nets.extend(f"1'b{bit}" for bit in bits)
                index += 1
                continue
            nets.extend(self.expand(token))
            index += 1
        return nets

    def statement(self, items, cells):
        if not items:
            return
        keyword = items[0]
        if keyword in ('input', 'output', 'inout', 'wire'):
            names = items[1:]
            if names and names[0] == '[':
                high, low = int(names[1]), int(names[3])
                names = names[5:]
                for name in names:
                    if name != ',':
                        self.buses[name] = (high, low)
            if keyword != 'wire':
                for name in names:
                    if name != ',':
                        for bit in self.expand(name):
                            self.ports[bit] = keyword
            return
        if keyword == 'assign':
            equals = items.index('=')
            left = self.net_list(items[1:equals])
            right = self.net_list(items[equals + 1:])
            if len(left) != len(right):
                raise NetlistError(f'{self.path}: assign of unequal widths: {" ".join(items)}')
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        if len(items) < 4 or items[2] != '(' or items[-1] != ')':
            raise NetlistError(f'{self.path}: cannot read statement: {" ".join(items[:12])}')
        cell_name, name = items[0], items[1]
        if cell_name not in cells:
            raise NetlistError(f'{self.path}: cell {cell_name} of {name} is in no Liberty file given')
        cell = cells[cell_name]
        instance = Instance(name, cell)
        body = items[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ',':
                index += 1
                continue
            if body[index] != '.' or body[index + 2] != '(':
                raise NetlistError(f'{self.path}: instance {name}: positional or unreadable connection')
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == '(':
                    depth += 1
                elif body[end] == ')':
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = self.net_list(body[index + 3:end])
            if nets:
                bits = [pin] if pin in cell.directions else \
                    sorted((bit for bit in cell.directions if bit.startswith(pin + '[')),
                           key=lambda bit: -int(bit[len(pin) + 1:-1]))
                if len(bits) != len(nets):
                    raise NetlistError(f'{self.path}: {name}.{pin}: {len(nets)} nets for {len(bits)} pins')
                for bit, net in zip(bits, nets):
                    instance.pins[bit] = net
            index = end + 1
        self.instances[name] = instance

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connectivity(self):
        # net -> driving (instance, pin) and net -> list of loads
        drivers = {}
        loads = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                net = self.resolve(net)
                direction = instance.cell.directions.get(pin)
                if direction in ('output', 'inout'):
                    drivers[net] = (instance.name, pin)
                elif direction == 'input':
                    loads.setdefault(net, []).append((instance.name, pin))
        return drivers, loads
