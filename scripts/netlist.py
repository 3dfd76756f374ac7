import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#`])
  | (?P<other>[^\s])
""", re.X | re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []               # names in header order
        self.directions = {}          # port name: input, output or inout
        self.ranges = {}              # port or wire name: (msb, lsb)
        self.instances = []           # (cell, instance, {pin: [bit nets, MSB first]})
        self.assigns = []             # (left bit net, right bit net)

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def parse(path, keep=None):
    """Modules of a structural netlist. keep: module names to parse, others skipped."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0
    while position < len(stream):
        kind, value = stream[position]
        if kind == "name" and value == "module":
            name = stream[position + 1][1]
            end = position
            while not (stream[end][0] == "name" and stream[end][1] == "endmodule"):
                end += 1
            if keep is None or name in keep:
                modules[name] = parse_module(name, stream[position + 2:end])
            position = end
        position += 1
    return modules


def parse_module(name, stream):
    module = Module(name)
    statements = []
    current = []
    for token in stream:
        if token == ("punct", ";"):
            statements.append(current)
            current = []
        else:
            current.append(token)

    header = statements[0]
    module.ports = [value for kind, value in header if kind in ("name", "escaped")]

    for statement in statements[1:]:
        if not statement:
            continue
        keyword = statement[0][1]
        if keyword in ("input", "output", "inout", "wire"):
            declare(module, keyword, statement[1:])
        elif keyword == "assign":
            split = statement.index(("punct", "="))
            left = expression(module, statement[1:split])
            right = expression(module, statement[split + 1:])
            module.assigns.extend(zip(left, right))
        elif statement[0][0] in ("name", "escaped") and len(statement) > 2:
            instance(module, statement)
    return module


def declare(module, keyword, rest):
    bits = None
    if rest and rest[0] == ("punct", "["):
        close = rest.index(("punct", "]"))
        numbers = [int(value) for kind, value in rest[1:close] if kind == "const"]
        bits = (numbers[0], numbers[1])
        rest = rest[close + 1:]
    for kind, value in rest:
        if kind in ("name", "escaped"):
            if keyword != "wire":
                module.directions[value] = keyword
            if bits is not None:
                module.ranges[value] = bits


def instance(module, statement):
    cell = statement[0][1]
    position = 1
    if statement[position] == ("punct", "#"):
        depth = 0
        while True:
            token = statement[position]
            if token == ("punct", "("):
                depth += 1
            elif token == ("punct", ")"):
                depth -= 1
                if depth == 0:
                    break
            position += 1
        position += 1
    name = statement[position][1]
    pins = {}
    position += 2
    while position < len(statement):
        if statement[position] == ("punct", "."):
            pin = statement[position + 1][1]
            depth = 0
            start = position + 2
            end = start
            while True:
                token = statement[end]
                if token == ("punct", "("):
                    depth += 1
                elif token == ("punct", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = expression(module, statement[start + 1:end])
            position = end
        position += 1
    module.instances.append((cell, name, pins))


def expression(module, items):
    """Bit nets of an expression, MSB first; constants stay as their text."""
    bits = []
    position = 0
    items = [item for item in items if item not in (("punct", "{"), ("punct", "}"))]
    while position < len(items):
        kind, value = items[position]
        if kind == "const":
            bits.append(value)
        elif kind in ("name", "escaped"):
            if position + 1 < len(items) and items[position + 1] == ("punct", "[") and kind == "name":
                close = position + 2
                while items[close] != ("punct", "]"):
                    close += 1
                numbers = [int(v) for k, v in items[position + 2:close] if k == "const"]
                if len(numbers) == 1:
                    bits.append(f"{value}[{numbers[0]}]")
                else:
                    msb, lsb = numbers
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
                position = close
            elif value in module.ranges:
                bits.extend(module.port_bits(value))
            else:
                bits.append(value)
        position += 1
    return bits

