"""Reader for the structural Verilog that Yosys and OpenROAD write."""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>\S)
""", re.VERBOSE)

KEYWORDS_SKIPPED = {"reg", "supply0", "supply1", "tri", "wand", "wor", "integer", "parameter", "localparam", "defparam"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text


def tokens_of(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "other":
            raise NetlistError(f"unexpected character {value!r}")
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        result.append((kind, value))
    return result


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in reversed(range(32))]
    size, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": None}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if base is None:
        value = int(digits)
        width = int(size) if size else 32
        return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in reversed(range(width))]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["1'bx"] * base)
        else:
            value = int(digit, 16)
            bits.extend("1'b1" if (value >> bit) & 1 else "1'b0" for bit in reversed(range(base)))
    width = int(size) if size else len(bits)
    if len(bits) < width:
        bits = ["1'b0"] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


def is_constant(bit):
    return bit.startswith("1'b")


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def range_(self):
        self.take("[")
        msb = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take())
        else:
            lsb = msb
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits = bits + self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(self.take())
        if kind == "name":
            name = self.take()
            if self.peek()[1] == "[":
                msb, lsb = self.range_()
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return module.bits_of(name)
        raise NetlistError(f"cannot read expression at {value!r}")


def _bits_of(module, name):
    if name not in module.widths:
        raise NetlistError(f"module {module.name}: undeclared net {name}")
    width = module.widths[name]
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


Module.bits_of = _bits_of


def parse(text):
    parser = Parser(tokens_of(strip_comments(text)))
    modules = {}
    while parser.peek()[0] is not None:
        word = parser.take()
        if word != "module":
            raise NetlistError(f"expected module, found {word!r}")
        module = Module(parser.take())
        if parser.peek()[1] == "#":
            parser.take("#")
            parser.skip_group("(", ")")
        if parser.peek()[1] == "(":
            parser.take("(")
            while parser.peek()[1] != ")":
                value = parser.take()
                if value in ("input", "output", "inout"):
                    raise NetlistError(f"module {module.name}: ANSI port declarations are not read")
                if value != ",":
                    module.ports.append(value)
            parser.take(")")
        parser.take(";")
        read_body(parser, module)
        modules[module.name] = module
    return modules


def read_body(parser, module):
    pending_instances = []
    while True:
        kind, word = parser.peek()
        if kind is None:
            raise NetlistError(f"module {module.name}: no endmodule")
        if word == "endmodule":
            parser.take()
            break
        if word in ("input", "output", "inout", "wire"):
            parser.take()
            width = parser.range_() if parser.peek()[1] == "[" else None
            while True:
                name = parser.take()
                module.widths[name] = width
                if word != "wire":
                    module.directions[name] = word
                if parser.peek()[1] == ",":
                    parser.take(",")
                    continue
                break
            parser.take(";")
        elif word == "assign":
            parser.take()
            pending_instances.append(("assign", parser.position))
            parser.skip_statement()
        elif word in KEYWORDS_SKIPPED:
            raise NetlistError(f"module {module.name}: unexpected {word} statement in a structural netlist")
        elif kind == "name":
            pending_instances.append(("instance", parser.position))
            parser.skip_statement()
        else:
            raise NetlistError(f"module {module.name}: cannot read statement at {word!r}")

    # nets may be declared after their first use, so connections are read once the body is known
    end = parser.position
    for what, position in pending_instances:
        parser.position = position
        if what == "assign":
            left = parser.expression(module)
            parser.take("=")
            right = parser.expression(module)
            parser.take(";")
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
            module.assigns.append((left, right))
            continue
        master = parser.take()
        if parser.peek()[1] == "#":
            parser.take("#")
            parser.skip_group("(", ")")
        name = parser.take()
        parser.take("(")
        connections = {}
        while parser.peek()[1] != ")":
            if parser.peek()[1] == ",":
                parser.take(",")
                continue
            if parser.peek()[1] != ".":
                raise NetlistError(f"instance {name}: only named port connections are read")
            parser.take(".")
            pin = parser.take()
            parser.take("(")
            bits = [] if parser.peek()[1] == ")" else parser.expression(module)
            parser.take(")")
            connections[pin] = bits
        parser.take(")")
        parser.take(";")
        module.instances.append(Instance(master, name, connections))
    parser.position = end


def read(path):
    with open(path) as handle:
        return parse(handle.read())


def top_module(modules, name=None):
    if name is not None:
        if name not in modules:
            raise NetlistError(f"module {name} not in the netlist")
        return modules[name]
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(m.name for m in tops)}")
    return tops[0]


class Aliases:
    """Union of bits joined by assign statements."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # a constant or a port name stays the representative, so that ports are found by name
        if is_constant(b):
            a, b = b, a
        self.parent[b] = a
