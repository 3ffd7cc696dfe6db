# Structural netlist reader

import pathlib
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=\#~])
""", re.S | re.X)

KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule", "module", "supply0", "supply1", "tri"}


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"netlist: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = "\\" + value[1:]
        yield kind, value
    if position != len(text):
        raise ValueError(f"netlist: cannot read {text[position:position + 40]!r}")


def constant_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(width) if width else 32
    if any(c in "xXzZ" for c in digits):
        return ["1'bx"] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def is_constant(net):
    return net.startswith("1'b")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit nets of a declared name, most significant first."""
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        return self.bits(name)


class Reader:
    def __init__(self, items):
        self.items = list(items)
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def next(self):
        item = self.peek()
        self.index += 1
        return item

    def expect(self, value):
        kind, text = self.next()
        if text != value:
            raise ValueError(f"netlist: expected {value!r}, found {text!r}")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.expect("[")
        msb = int(self.next()[1])
        self.expect(":")
        lsb = int(self.next()[1])
        self.expect("]")
        return msb, lsb

    def expression(self, module):
        kind, text = self.next()
        if text == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                kind, text = self.next()
                if text == "}":
                    return bits
                if text != ",":
                    raise ValueError(f"netlist: bad concatenation near {text!r}")
        if kind == "number":
            return constant_bits(text)
        if kind == "escaped":
            return [text]
        if kind == "name":
            if self.peek()[1] == "[":
                self.expect("[")
                high = int(self.next()[1])
                if self.peek()[1] == ":":
                    self.expect(":")
                    low = int(self.next()[1])
                    self.expect("]")
                    step = -1 if high >= low else 1
                    return [f"{text}[{index}]" for index in range(high, low + step, step)]
                self.expect("]")
                return [f"{text}[{high}]"]
            return module.bits(text)
        raise ValueError(f"netlist: unexpected {text!r} in an expression")


def read(paths):
    """Return the modules that the given netlists define, by name."""
    modules = {}
    for path in paths:
        reader = Reader(tokens(pathlib.Path(path).read_text()))
        module = None
        while reader.peek()[0] is not None:
            kind, text = reader.next()
            if text == "module":
                module = Module(reader.next()[1])
                if reader.peek()[1] == "(":
                    reader.expect("(")
                    while True:
                        kind, text = reader.next()
                        if text == ")":
                            break
                        if text != ",":
                            module.port_order.append(text)
                reader.expect(";")
                modules[module.name] = module
            elif text in ("input", "output", "inout"):
                width = reader.range()
                while True:
                    name = reader.next()[1]
                    module.ports[name] = text
                    if width:
                        module.widths[name] = width
                    kind, mark = reader.next()
                    if mark == ";":
                        break
            elif text in ("wire", "tri", "supply0", "supply1"):
                width = reader.range()
                while True:
                    name = reader.next()[1]
                    if width:
                        module.widths[name] = width
                    kind, mark = reader.next()
                    if mark == ";":
                        break
            elif text == "assign":
                left = reader.expression(module)
                reader.expect("=")
                right = reader.expression(module)
                reader.expect(";")
                if len(left) != len(right):
                    raise ValueError(f"netlist: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            elif text == "endmodule":
                module = None
            elif kind == "name":
                master = text
                if reader.peek()[1] == "#":
                    raise ValueError(f"netlist: parameters on {master} are not read")
                name = reader.next()[1]
                reader.expect("(")
                pins = {}
                while True:
                    kind, mark = reader.next()
                    if mark == ")":
                        break
                    if mark == ",":
                        continue
                    if mark != ".":
                        raise ValueError(f"netlist: only named connections are read ({master} {name})")
                    pin = reader.next()[1]
                    reader.expect("(")
                    if reader.peek()[1] == ")":
                        reader.next()
                        continue
                    pins[pin] = reader.expression(module)
                    reader.expect(")")
                reader.expect(";")
                module.instances.append((master, name, pins))
            else:
                raise ValueError(f"netlist: unexpected {text!r}")
    return modules


def cell_directions(path):
    """Pin directions of the leaf cells in a model file."""
    directions = {}
    text = pathlib.Path(path).read_text()
    for block in re.findall(r"^module\s.*?^endmodule", text, re.M | re.S):
        name = re.match(r"module\s+(\w+)", block).group(1)
        directions[name] = dict((pin, kind) for kind, pin in
                                re.findall(r"^\s*(input|output|inout)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", block, re.M))
    return directions
