"""Structural Verilog reader for the check scripts."""

import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg",
            "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self):
        return [bit for port in self.ports for bit in self.bits(port)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def open_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", token)
    if not match:
        return [f"1'b{int(token) & 1}"]
    width = int(match.group(1) or 32)
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return [f"1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


def expression_bits(tokens, module):
    """Bits of a port expression, most significant first."""
    bits = []
    position = 0

    def parse(position):
        token = tokens[position]
        if token == "{":
            result = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = parse(position)
                result.extend(part)
            return result, position + 1
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token), position + 1
        name = name_of(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
            return [f"{name}[{high}]"], position + 3
        return module.bits(name), position

    while position < len(tokens):
        part, position = parse(position)
        bits.extend(part)
    return bits


def parse_statement(module, tokens):
    head = tokens[0]
    if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
        rest = tokens[1:]
        if rest and rest[0] in ("wire", "reg", "logic"):
            rest = rest[1:]
        span = None
        if rest and rest[0] == "[":
            span = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = name_of(token)
            if span:
                module.ranges[name] = span
            if head in ("input", "output", "inout"):
                module.directions[name] = head
        return
    if head == "assign":
        equals = tokens.index("=")
        module.assigns.append((tokens[1:equals], tokens[equals + 1:]))
        return
    if head in KEYWORDS:
        return

    # Instance: TYPE [#(...)] NAME ( .PIN(EXPR), ... )
    cell = name_of(head)
    position = 1
    if tokens[position] == "#":
        depth = 0
        position += 1
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    name = name_of(tokens[position])
    if tokens[position + 1] != "(":
        raise NetlistError(f"cannot read statement in {module.name}: {' '.join(tokens[:8])}")
    position += 2
    pins = {}
    while position < len(tokens) and tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise NetlistError(f"{module.name}/{name}: ordered connections are not read")
        pin = name_of(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise NetlistError(f"{module.name}/{name}: cannot read pin {pin}")
        depth = 1
        end = position + 3
        while depth:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
            end += 1
        pins[pin] = tokens[position + 3:end - 1]
        position = end
    module.instances.append((cell, name, pins))


def read_modules(paths):
    """Read every module of the given files into a dictionary by name."""
    modules = {}
    for path in paths:
        text = strip_comments(open_text(path))
        text = re.sub(r"`[^\n]*", " ", text)
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(name_of(tokens[position + 1]))
            position += 2
            header = []
            while tokens[position] != ";":
                header.append(tokens[position])
                position += 1
            position += 1
            ansi = "input" in header or "output" in header
            statement = []
            if ansi:
                raise NetlistError(f"{path}: ANSI port lists are not read ({module.name})")
            for token in header:
                if token not in ("(", ")", ","):
                    module.ports.append(name_of(token))
            while tokens[position] != "endmodule":
                if tokens[position] == ";":
                    if statement:
                        try:
                            parse_statement(module, statement)
                        except (IndexError, ValueError) as error:
                            raise NetlistError(f"{path}: cannot read '{' '.join(statement[:10])}' ({error})")
                    statement = []
                else:
                    statement.append(tokens[position])
                position += 1
            modules[module.name] = module
            position += 1
    return modules


def cell_directions(paths):
    """Pin directions of leaf cells from their simulation models."""
    directions = {}
    for path in paths:
        text = strip_comments(open_text(path))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            direction = None
            for token in TOKEN.findall(match.group(2)):
                if token in ("input", "output", "inout"):
                    direction = token
                elif token in (";", "=") or token in KEYWORDS or token in ("always", "always_ff", "assign"):
                    direction = None
                elif direction and re.match(r"[A-Za-z_]\w*$", token) and token not in ("logic", "wire", "reg", "signed"):
                    pins[token] = direction
            directions[match.group(1)] = pins
    return directions


def base_cell(cell):
    """The RVT name of an ASAP7 cell of any threshold."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


class Flat:
    """A design flattened to leaf pins on merged nets."""

    def __init__(self, modules, top, leaf_directions):
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.modules = modules
        self.leaf_directions = leaf_directions
        self._flatten(self.top, "", None)
        self.loads = {}
        self.drivers = {}
        for index, (path, cell, pins) in enumerate(self.leaves):
            for pin, net in pins.items():
                root = self.find(net)
                direction = leaf_directions.get(base_cell(cell), {}).get(pin.split("[")[0])
                if direction == "output":
                    self.drivers.setdefault(root, []).append((index, pin))
                else:
                    self.loads.setdefault(root, []).append((index, pin))

    def find(self, net):
        parent = self.parent.setdefault(net, net)
        if parent == net:
            return net
        root = self.find(parent)
        self.parent[net] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def _flatten(self, module, prefix, connections):
        def local(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        if connections is not None:
            for bit, outer in connections.items():
                self.join(local(bit), outer)
        for left, right in module.assigns:
            left_bits = expression_bits(left, module)
            right_bits = expression_bits(right, module)
            for first, second in zip(left_bits[::-1], right_bits[::-1]):
                self.join(local(first), local(second))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                inner = {}
                for pin, expression in pins.items():
                    outer_bits = [local(bit) for bit in expression_bits(expression, module)]
                    pin_bits = child.bits(pin)
                    for first, second in zip(pin_bits[::-1], outer_bits[::-1]):
                        inner[first] = second
                self._flatten(child, path + "/", inner)
                continue
            leaf_pins = {}
            for pin, expression in pins.items():
                bits = expression_bits(expression, module)
                if len(bits) == 1:
                    leaf_pins[pin] = local(bits[0])
                else:
                    for index, bit in enumerate(bits[::-1]):
                        leaf_pins[f"{pin}[{index}]"] = local(bit)
            self.leaves.append((path, cell, leaf_pins))


def count_cells(module_name, modules):
    """Leaf cell names of one module, without descending into other modules."""
    return [cell for cell, _, _ in modules[module_name].instances if cell not in modules]
