import re


class NetlistError(Exception):
    pass


def plain(name):
    """A name as reports print it, without the escape of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f\v]+)
  | (?P<newline>\n)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<escaped>\\[^ \t\r\n]+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            excerpt = text[position:position + 40].split("\n")[0]
            raise NetlistError(f"{path}:{line}: unparsed text '{excerpt}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "newline":
            line += 1
        elif kind == "block_comment":
            line += value.count("\n")
        elif kind in ("escaped", "number", "name", "symbol"):
            if kind == "escaped":
                kind = "name"
            tokens.append((kind, value, line))
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name: (direction, msb, lsb) with msb None for a scalar
        self.ranges = {}       # every declared vector: name: (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bits]}, line)
        self.assigns = []      # (target bits, source bits, line)

    def expand(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        return self.expand(name)

    def indexed_bits(self, name):
        """(index, bit) pairs of a port, lowest index first."""
        if name not in self.ranges:
            return [(0, name)]
        msb, lsb = self.ranges[name]
        return [(index, f"{name}[{index}]") for index in range(min(msb, lsb), max(msb, lsb) + 1)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        return self.tokens[self.index + offset]

    def take(self, value=None, kind=None):
        token = self.tokens[self.index]
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            raise NetlistError(f"{self.path}:{token[2]}: expected '{wanted}', found '{token[1]}'")
        self.index += 1
        return token

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def integer(self):
        token = self.take(kind="number")
        if not token[1].isdigit():
            self.fail(f"expected a plain number, found '{token[1]}'")
        return int(token[1])

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected 'module', found '{self.peek()[1]}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.take(kind="name")[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                self.fail(f"unparsed statement at '{word}'")

    def declaration(self, module):
        word = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        vector = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            vector = (msb, lsb)
        while True:
            name = self.take(kind="name")[1]
            if vector:
                module.ranges[name] = vector
            if word != "wire":
                module.ports[name] = (word, vector)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "number":
            self.take()
            match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", token[1])
            if not match:
                self.fail(f"constant '{token[1]}' is not binary")
            digits = match.group(3).replace("_", "").lower()
            width = int(match.group(1)) if match.group(1) else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        name = self.take(kind="name")[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.integer()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.expand(name)

    def assign(self, module):
        line = self.take("assign")[2]
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.path}:{line}: assign of {len(source)} bits to {len(target)}")
        module.assigns.append((target, source, line))

    def instance(self, module):
        _, cell, line = self.take(kind="name")
        if self.peek()[1] == "#":
            self.fail(f"parameters on instance of {cell} are not read")
        name = self.take(kind="name")[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins, line))


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for name, module in Parser(tokenize(text, path), path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


def flatten(modules, top):
    """Cells of every level below top, with hierarchical instance and net names."""
    if top not in modules:
        raise NetlistError(f"top module {top} is not in the netlist")
    cells = []
    assigns = []

    def walk(module, prefix, outer):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return outer.get(bit, prefix + bit)

        for target, source, _ in module.assigns:
            assigns.extend((net(left), net(right)) for left, right in zip(target, source))
        for cell, name, pins, line in module.instances:
            if cell in modules:
                inner = modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    if pin not in inner.ports:
                        raise NetlistError(f"{cell} has no port {pin} (instance {prefix}{name})")
                    inner_bits = inner.port_bits(pin)
                    if len(inner_bits) != len(bits):
                        raise NetlistError(f"port {pin} of {prefix}{name} joins {len(bits)} bits to {len(inner_bits)}")
                    mapping.update(zip(inner_bits, (net(bit) for bit in bits)))
                walk(inner, f"{prefix}{name}/", mapping)
            else:
                cells.append((cell, prefix + name, {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}))

    walk(modules[top], "", {})
    return cells, assigns
