"""Structural Verilog netlists as a graph of cells, pins and net bits.

Reads the flat gate netlists that synthesis and the layout write: port and
wire declarations, assign statements between bits, and instances whose pins
take bits, part selects, concatenations or constants. Anything else stops the
reader, so a netlist is never half read.
"""

import re
from collections import defaultdict

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(.))", re.S)
CONSTANTS = ("1'b0", "1'b1", "1'bx", "1'bz")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        escaped, name, based, number, other = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped[1:]))
        elif name is not None:
            tokens.append(("id", name))
        elif based is not None:
            tokens.append(("const", based))
        elif number is not None:
            tokens.append(("num", number))
        elif other is not None and not other.isspace():
            tokens.append(("op", other))
    return tokens


def constant_bits(text):
    """Bits of a based number, most significant first, as 1'b0 and kin."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise NetlistError(f"constant {text} not understood")
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        value = bin(int(digits))[2:]
        bits = list(value)
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x" if digit != "z" else "z"] * step)
            else:
                bits.extend(bin(int(digit, 16))[2:].zfill(step))
    bits = [("z" if bit == "?" else bit) for bit in bits]
    if len(bits) < width:
        fill = bits[0] if bits and bits[0] in "xz" else "0"
        bits = [fill] * (width - len(bits)) + bits
    bits = bits[-width:]
    return [f"1'b{bit}" for bit in bits]


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}  # name -> (direction, msb, lsb) with msb/lsb None for scalars
        self.wires = {}  # name -> (msb, lsb)
        self.instances = []  # Instance
        self.assigns = []  # (lhs bit, rhs bit)

    def range_of(self, name):
        if name in self.ports:
            return self.ports[name][1:]
        if name in self.wires:
            return self.wires[name]
        return (None, None)

    def port_bits(self, name):
        msb, lsb = self.range_of(name)
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [bit_name(name, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins  # pin name -> list of bits, most significant first


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}' near token {self.position}, found '{token[1]}'")
        self.position += 1
        return token

    def number(self):
        kind, value = self.take()
        if kind != "num":
            raise NetlistError(f"expected a number, found '{value}'")
        return int(value)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "num":
            self.take()
            return constant_bits(f"32'd{value}")
        if kind != "id":
            raise NetlistError(f"unexpected '{value}' in an expression")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [bit_name(value, index) for index in range(high, low + step, step)]
            self.take("]")
            return [bit_name(value, high)]
        return module.port_bits(value)


def read_modules(paths):
    """Every module of the given files, by name."""
    modules = {}
    for path in paths:
        tokens = tokenize(strip_comments(open(path).read()))
        parser = Parser(tokens)
        while parser.peek()[0] != "eof":
            if parser.take()[1] == "module":
                module = read_module(parser)
                modules[module.name] = module
    return modules


def read_declaration(parser, module, keyword):
    msb = lsb = None
    if parser.peek()[1] in ("wire", "reg", "logic"):
        parser.take()
    if parser.peek()[1] == "[":
        parser.take()
        msb = parser.number()
        parser.take(":")
        lsb = parser.number()
        parser.take("]")
    while True:
        kind, name = parser.take()
        if kind != "id":
            raise NetlistError(f"expected a name in a {keyword} declaration, found '{name}'")
        if keyword in ("input", "output", "inout"):
            module.ports[name] = (keyword, msb, lsb)
        else:
            module.wires.setdefault(name, (msb, lsb))
        separator = parser.take()[1]
        if separator == ";":
            return
        if separator != ",":
            raise NetlistError(f"unexpected '{separator}' in a {keyword} declaration")


def read_module(parser):
    module = Module(parser.take()[1])
    if parser.peek()[1] == "#":
        raise NetlistError(f"module {module.name} has parameters, which a gate netlist should not")
    parser.take("(")
    while parser.peek()[1] != ")":
        kind, value = parser.take()
        if kind == "id" and value not in ("input", "output", "inout", "wire", "logic"):
            module.port_order.append(value)
    parser.take(")")
    parser.take(";")
    while True:
        kind, value = parser.peek()
        if kind == "eof":
            raise NetlistError(f"module {module.name} has no endmodule")
        if value == "endmodule":
            parser.take()
            break
        if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            parser.take()
            read_declaration(parser, module, value)
        elif value == "assign":
            parser.take()
            left = parser.expression(module)
            parser.take("=")
            right = parser.expression(module)
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.extend(zip(left, right))
        elif kind == "id":
            read_instance(parser, module)
        else:
            raise NetlistError(f"unexpected '{value}' in module {module.name}")
    for name, (direction, msb, lsb) in module.ports.items():
        module.wires.setdefault(name, (msb, lsb))
    return module


def read_instance(parser, module):
    cell = parser.take()[1]
    if parser.peek()[1] == "#":
        parser.take()
        parser.take("(")
        depth = 1
        while depth:
            value = parser.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
    name = parser.take()[1]
    parser.take("(")
    pins = {}
    while parser.peek()[1] != ")":
        parser.take(".")
        pin = parser.take()[1]
        parser.take("(")
        bits = [] if parser.peek()[1] == ")" else parser.expression(module)
        parser.take(")")
        pins[pin] = bits
        if parser.peek()[1] == ",":
            parser.take()
    parser.take(")")
    parser.take(";")
    module.instances.append(Instance(cell, name, pins))


def read_cell_directions(paths):
    """Pin directions of the kit's cells and the macros' models."""
    directions = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.group(1), match.group(3) or "", match.group(4)
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[([^\]]*)\])?\s*([\w\s,]+?)(?=[;)]|\b(?:input|output|inout)\b)", header + ";" + body):
                for pin in re.split(r"[\s,]+", declaration.group(3).strip()):
                    if pin and pin not in ("logic", "wire", "reg"):
                        pins[pin] = declaration.group(1)
            directions[name] = pins
    return directions


class Graph:
    """Drivers and loads of every net bit of one module, through its assigns."""

    def __init__(self, module, cell_directions, blocks=None):
        self.module = module
        self.blocks = blocks or {}
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.driver = {}
        self.loads = defaultdict(list)
        self.unknown = set()
        for name in module.port_order:
            direction = module.ports[name][0]
            for bit in module.port_bits(name):
                net = self.find(bit)
                if direction == "input":
                    self.add_driver(net, ("port", bit))
                else:
                    self.loads[net].append(("port", bit))
        for instance in module.instances:
            if instance.cell in self.blocks:
                pin_directions = {pin: value[0] for pin, value in self.blocks[instance.cell].ports.items()}
            else:
                pin_directions = cell_directions.get(instance.cell)
            if pin_directions is None:
                self.unknown.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.cell} has no pin {pin} ({instance.name})")
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    index = len(bits) - 1 - position
                    reference = (instance, pin if len(bits) == 1 and not self.is_bus(instance, pin) else f"{pin}[{index}]")
                    if direction == "output":
                        self.add_driver(net, reference)
                    else:
                        self.loads[net].append(reference)

    def is_bus(self, instance, pin):
        block = self.blocks.get(instance.cell)
        return block is not None and block.ports[pin][1] is not None

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # constants and ports stay the names of their nets
        if right in CONSTANTS or left not in CONSTANTS and right in self.module.ports:
            self.parent[left] = right
        else:
            self.parent[right] = left

    def add_driver(self, net, reference):
        if net in CONSTANTS:
            return
        if net in self.driver and self.driver[net] != reference:
            raise NetlistError(f"net {net} has two drivers")
        self.driver[net] = reference

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        return self.find(bits[0])

    def net_of_pin(self, instance, pin, index):
        """Net on bit index of a block's bus pin."""
        bits = instance.pins.get(pin)
        if not bits:
            return None
        block = self.blocks.get(instance.cell)
        msb, lsb = (block.ports[pin][1:] if block else (None, None))
        if msb is None:
            return self.find(bits[0]) if index == 0 else None
        position = msb - index if msb >= lsb else index - msb
        if not 0 <= position < len(bits):
            return None
        return self.find(bits[position])
