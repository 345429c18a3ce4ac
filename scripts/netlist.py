import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},.;=:#])
""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}          # name -> (direction, msb, lsb) or (direction, None, None)
        self.wires = {}          # name -> (msb, lsb)
        self.instances = []      # (master, name, {pin: [bit nets]})
        self.aliases = []        # (bit, bit)

    def bits(self, name):
        if name in self.ports and self.ports[name][1] is not None:
            msb, lsb = self.ports[name][1:]
        elif name in self.wires:
            msb, lsb = self.wires[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read the netlist at: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def read(paths):
    modules = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stream = list(tokens(handle.read()))
        Parser(stream, modules).run()
    return modules


class Parser:
    def __init__(self, stream, modules):
        self.stream = stream
        self.index = 0
        self.modules = modules
        self.module = None

    def peek(self):
        return self.stream[self.index][1] if self.index < len(self.stream) else None

    def take(self, expected=None):
        kind, value = self.stream[self.index]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} in module {self.module.name if self.module else '?'}")
        self.index += 1
        return value

    def run(self):
        while self.index < len(self.stream):
            if self.take() == "module":
                self.read_module()

    def read_range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def read_module(self):
        self.module = Module(self.take())
        self.modules[self.module.name] = self.module
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout", "wire", "logic", "reg"):
                    continue
                if word == "[":
                    self.index -= 1
                    self.read_range()
                    continue
                if word != ",":
                    self.module.port_order.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout"):
                self.read_declaration(word)
            elif word in ("wire", "reg", "supply0", "supply1", "tri"):
                self.read_declaration(None)
            elif word == "assign":
                self.read_assign()
            else:
                self.read_instance(word)

    def read_declaration(self, direction):
        if self.peek() in ("wire", "logic", "reg"):
            self.take()
        msb, lsb = self.read_range()
        while True:
            name = self.take()
            if direction:
                self.module.ports[name] = (direction, msb, lsb)
            elif msb is not None:
                self.module.wires[name] = (msb, lsb)
            if self.take() == ";":
                return

    def read_expression(self):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.read_expression()
                if self.take() == "}":
                    return bits
        if word[0].isdigit() or word[0] == "'":
            if "'" in word:
                width = int(word.split("'")[0] or 1)
                return [f"const:{word}"] * width
            return [f"const:{word}"]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{word}[{msb}]"]
        return self.module.bits(word)

    def read_assign(self):
        while True:
            left = self.read_expression()
            self.take("=")
            right = self.read_expression()
            self.module.aliases += list(zip(left, right))
            if self.take() == ";":
                return

    def read_instance(self, master):
        if self.peek() == "#":
            raise ValueError(f"parameterized instance of {master} is not expected in a netlist")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.read_expression() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        self.module.instances.append((master, name, pins))


# TEXT EDITS
# The text with the net on one pin of one instance replaced, and the net that was there.
def replace_pin(text, instance, pin, value):
    written = instance if re.match(r"^\w+$", instance) else "\\" + instance + " "
    statement = re.search(r"\s" + re.escape(written) + r"\s*\((.*?)\);", text, re.S)
    if not statement:
        raise ValueError(f"no instance {instance}")
    connection = re.search(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), statement.group(1))
    if not connection:
        raise ValueError(f"instance {instance} has no pin {pin}")
    start = statement.start(1) + connection.start(1)
    end = statement.start(1) + connection.end(1)
    return text[:start] + value + text[end:], connection.group(1)


# CONNECTIVITY
class Connectivity:
    # Nets of one module, with the assigns folded in, and the pins on each net.

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.pins = {}
        self.instance_pins = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                ports = self.port_bits(modules, master, pin, len(bits))
                for port, bit in zip(ports, bits):
                    net = self.find(bit)
                    self.pins.setdefault(net, []).append((master, name, port))
                    self.instance_pins[(name, port)] = net

    @staticmethod
    def port_bits(modules, master, pin, width):
        if master in modules and pin in modules[master].ports:
            return modules[master].bits(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("const:"):
                left, right = right, left
            self.parent[right] = left

    def sinks(self, net):
        return self.pins.get(self.find(net), [])

    def same(self, left, right):
        return self.find(left) == self.find(right)
