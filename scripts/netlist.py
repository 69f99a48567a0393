"""Reader for the structural Verilog that synthesis and the router write."""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>\S)
""", re.VERBOSE)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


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
        """Bit names of a declared net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            self.tokens.append((kind, value))
        self.position = 0

    def fail(self, message):
        context = " ".join(value for _, value in self.tokens[self.position:self.position + 8])
        raise NetlistError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            self.fail("unexpected end of file")
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}'")
        self.position += 1
        return value

    def identifier(self):
        kind, value = self.peek()
        if kind not in ("name", "escaped"):
            self.fail("expected a name")
        self.position += 1
        return value

    def number(self):
        kind, value = self.peek()
        if kind != "number":
            self.fail("expected a number")
        self.position += 1
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take() != "module":
                self.position -= 1
                self.fail("expected 'module'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.identifier())
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment of unequal widths")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.identifier()
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.fail("parameterized instance")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    def expression(self, module):
        """Bits of an expression, most significant first; constants as '0', '1', 'x' or 'z'."""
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
        if kind == "constant":
            self.take()
            width, digits = value.split("'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "").lower()
            if base != "b":
                if any(c in "xz?" for c in digits):
                    self.fail("unknown digits outside a binary constant")
                digits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return list(digits)
        if kind == "number":
            self.fail("unsized constant")
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        if self.peek()[1] == ":":
            self.take()
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def read(path):
    """Modules of a structural Verilog file by name."""
    with open(path) as source:
        return Parser(source.read(), path).modules()
