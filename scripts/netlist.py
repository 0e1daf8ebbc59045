import re
import sys

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)",
    re.S,
)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}      # pin or pin[bit] -> net bit, or a constant '0', '1', 'x'


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}    # name -> (msb, lsb)
        self.instances = []
        self.assigns = []   # (left bit, right bit)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Design:
    def __init__(self):
        self.modules = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, number, word, integer, mark = match.groups()
        if escaped:
            yield escaped[1:]
        elif number:
            yield ("number", number)
        elif word:
            yield word
        elif integer:
            yield ("integer", integer)
        elif mark:
            yield mark


def constant_bits(literal, width=None):
    size, _, value = literal.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    count = int(size) if size else len(bits)
    bits = bits.rjust(count, "0")[-count:]
    return ["x" if bit in "xXzZ" else bit for bit in bits]


class Reader:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            sys.exit(f"netlist: {self.path}: expected {expected!r}, found {item!r} at token {self.position}")
        self.position += 1
        return item

    def integer(self):
        item = self.take()
        if not (isinstance(item, tuple) and item[0] == "integer"):
            sys.exit(f"netlist: {self.path}: expected a number, found {item!r}")
        return int(item[1])

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    # A net expression as a list of bits, most significant first
    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if isinstance(item, tuple) and item[0] == "number":
            self.take()
            return constant_bits(item[1])
        if isinstance(item, tuple) and item[0] == "integer":
            self.take()
            return list(format(int(item[1]), "032b"))
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"netlist: cannot read {path}: {error}")
    reader = Reader(text, path)
    design = Design()
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        design.modules[module.name] = module
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                item = reader.take()
                if item != ",":
                    module.ports.append(item)
            reader.take(")")
        reader.take(";")
        while True:
            keyword = reader.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = reader.range() if reader.peek() == "[" else None
                while True:
                    name = reader.take()
                    if width:
                        module.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if reader.peek() == ",":
                        reader.take(",")
                        continue
                    reader.take(";")
                    break
            elif keyword == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                right = ["0"] * (len(left) - len(right)) + right[-len(left):]
                module.assigns += list(zip(left, right))
            elif keyword == "(" and reader.peek() == "*":
                while not (reader.take() == "*" and reader.peek() == ")"):
                    pass
                reader.take(")")
            else:
                instance = Instance(keyword, None)
                if reader.peek() == "#":
                    sys.exit(f"netlist: {path}: parameters on {keyword} are not read")
                instance.name = reader.take()
                reader.take("(")
                while reader.peek() != ")":
                    if reader.peek() == ",":
                        reader.take(",")
                        continue
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    bits = [] if reader.peek() == ")" else reader.expression(module)
                    reader.take(")")
                    instance.pins[pin] = bits
                reader.take(")")
                reader.take(";")
                module.instances.append(instance)
    return design


# Pin bits of an instance, named as the pin's bits of its module or as the plain pin for a cell
def pin_bits(design, instance):
    definition = design.modules.get(instance.cell)
    for pin, bits in instance.pins.items():
        if definition and pin in definition.widths:
            names = definition.bits(pin)
            if len(names) != len(bits):
                sys.exit(f"netlist: {instance.name}.{pin} has {len(bits)} bits for {len(names)}")
            yield from zip(names, bits)
        elif len(bits) == 1:
            yield pin, bits[0]
        else:
            # A macro's bus, taken as [width-1:0]
            for index, bit in enumerate(bits):
                yield f"{pin}[{len(bits) - 1 - index}]", bit
