# Flat netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},.;:=#])
  | (?P<other>.)
""", re.S | re.X)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}

    def __repr__(self):
        return f"{self.master} {self.name}"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.alias = {}

    def bits(self, name):
        """Every bit of a declared name, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]

    def resolve(self, net):
        """The net that an assign chain ends on."""
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise NetlistError(f"assign loop through {net}")
        return net


def _tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "other":
            raise NetlistError(f"unexpected character {value!r} at offset {match.start()}")
        yield kind, value


class _Reader:
    def __init__(self, text):
        self.tokens = list(_tokens(text))
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position][1] if position < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("the netlist ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        """The bits of a port connection, most significant first."""
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if value == ")":
            return []
        name = self.take()
        if re.match(r"\d*'", name):
            return _constant_bits(name)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def _constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise NetlistError(f"cannot read the constant {text}")
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit in "z?" else f"{int(digit, 16):04b}" for digit in digits)
    elif base == "o":
        bits = "".join(f"{int(digit, 8):03b}" for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


def read(path, top=None):
    """The top module of a flat netlist: its ports, instances and assigns."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        reader = _Reader(handle.read())
    modules = {}
    while reader.peek() is not None:
        word = reader.take()
        if word != "module":
            raise NetlistError(f"expected a module, found {word!r}")
        module = _module(reader)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    if top is None:
        top = list(modules)[-1]
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    return modules[top]


def _module(reader):
    module = Module(reader.take())
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            name = reader.take()
            if name in ("input", "output", "inout"):
                direction = name
                bit_range = reader.range() if reader.peek() == "[" else None
                name = reader.take()
                module.directions[name] = direction
                if bit_range:
                    module.ranges[name] = bit_range
            if name != ",":
                module.ports.append(name)
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
    reader.take(";")
    while True:
        word = reader.take()
        if word == "endmodule":
            return module
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            bit_range = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                if bit_range:
                    module.ranges[name] = bit_range
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(";")
                break
        elif word == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
        else:
            master = word
            if reader.peek() == "#":
                raise NetlistError(f"parameters on an instance of {master} are not read")
            instance = Instance(master, reader.take())
            reader.take("(")
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                instance.pins[pin] = reader.expression(module)
                reader.take(")")
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append(instance)
    return module


def connectivity(module):
    """Drivers and loads of every net, after following the assigns."""
    for left, right in module.assigns:
        module.alias[left] = right
    drivers = {}
    loads = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            output = pin in OUTPUT_PINS
            for position, bit in enumerate(bits):
                net = module.resolve(bit)
                key = (instance, pin, position)
                if output:
                    if net in drivers:
                        raise NetlistError(f"{net} has two drivers, {drivers[net][0]} and {instance}")
                    drivers[net] = key
                else:
                    loads.setdefault(net, []).append(key)
    return drivers, loads
