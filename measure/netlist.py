# ------------------------------------------------------------------
# netlist.py  flat gate-level Verilog reader and connectivity
# ------------------------------------------------------------------

import re

CONSTANT_0 = "1'b0"
CONSTANT_1 = "1'b1"


class NetlistError(Exception):
    pass


def canonical(name):
    """One spelling for a name from Verilog, DEF or the database: escapes removed."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# ------------------------------------------------------------------
# Design model
# ------------------------------------------------------------------

class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.buses = {}


class Net:
    def __init__(self, name):
        self.name = name
        self.drivers = []
        self.loads = []
        self.unknown = []


class Design:
    """A flat design: ports, instances and, once connect() has run, nets.

    Terminals are ('pin', INSTANCE, PIN), ('port', NAME) or ('const', VALUE)."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_buses = {}
        self.port_order = []
        self.instances = {}
        self.nets = {}
        self._parent = {}

    # net aliases from assign statements
    def find(self, net):
        parent = self._parent.get(net, net)
        if parent == net:
            return net
        root = self.find(parent)
        self._parent[net] = root
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        rank = lambda net: (0 if net in (CONSTANT_0, CONSTANT_1) else 1 if net in self.ports else 2)
        if rank(second) < rank(first):
            first, second = second, first
        if first in (CONSTANT_0, CONSTANT_1) and second in (CONSTANT_0, CONSTANT_1):
            raise NetlistError("an assign ties 1'b0 to 1'b1")
        self._parent[second] = first

    def net_of(self, instance, pin):
        net = self.instances[instance].pins.get(pin)
        return None if net is None else self.find(net)

    def connect(self, library):
        """Resolve bus pins against Liberty and sort every terminal into drivers and loads."""
        self.nets = {}

        def net(name):
            name = self.find(name)
            if name not in self.nets:
                self.nets[name] = Net(name)
            return self.nets[name]

        for constant in (CONSTANT_0, CONSTANT_1):
            net(constant).drivers.append(("const", constant))
        for port, direction in self.ports.items():
            entry = net(port)
            if direction == "input":
                entry.drivers.append(("port", port))
            elif direction == "output":
                entry.loads.append(("port", port))
            else:
                entry.unknown.append(("port", port))
        for instance in self.instances.values():
            cell = library.cell(instance.master) if library else None
            for pin, bits in instance.buses.items():
                names = cell.buses.get(pin) if cell else None
                if names is None:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                if len(names) != len(bits):
                    raise NetlistError(f"instance {instance.name}: bus pin {pin} has {len(bits)} bits, "
                                       f"Liberty gives {len(names)}")
                for bit_pin, bit in zip(names, bits):
                    if bit is not None:
                        instance.pins[bit_pin] = bit
            instance.buses = {}
            for pin, bit in instance.pins.items():
                terminal = ("pin", instance.name, pin)
                direction = cell.direction(pin) if cell else None
                if direction == "output":
                    net(bit).drivers.append(terminal)
                elif direction == "input":
                    net(bit).loads.append(terminal)
                else:
                    net(bit).unknown.append(terminal)
        return self


# ------------------------------------------------------------------
# Verilog reader
# ------------------------------------------------------------------

_TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][\w$]*"
    r"|\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\(\*.*?\*\)"
    r"|[()\[\]{},;.:=#]"
    r"|\S",
    re.S,
)


def _strip_comments(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"^[ \t]*`[^\n]*", " ", text, flags=re.M)


class _Reader:
    def __init__(self, text, path):
        self.path = path
        self.tokens = [token for token in _TOKEN.findall(_strip_comments(text))
                       if not token.startswith("(*")]
        self.position = 0

    def error(self, message):
        near = " ".join(self.tokens[max(0, self.position - 3):self.position + 3])
        return NetlistError(f"{self.path}: {message} near '{near}'")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise self.error("unexpected end of file")
        if expected is not None and token != expected:
            raise self.error(f"expected '{expected}'")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return canonical(token)
        if not re.match(r"[A-Za-z_]", token):
            raise self.error(f"expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise self.error(f"expected a number, found '{token}'")
        return int(token)

    def range_(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb


def _constant_bits(token):
    match = re.match(r"(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise NetlistError(f"constant {token} holds x or z")
    value = int(digits, base)
    return [CONSTANT_1 if (value >> bit) & 1 else CONSTANT_0 for bit in range(width - 1, -1, -1)]


def _bits_of_range(name, declared):
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class _ModuleReader:
    def __init__(self, reader):
        self.reader = reader
        self.vectors = {}

    def expression(self):
        """Bits of a connection or assign expression, most significant first."""
        reader = self.reader
        token = reader.peek()
        if token == "{":
            reader.take("{")
            if reader.peek().isdigit() and reader.peek(1) == "{":
                count = reader.number()
                reader.take("{")
                inner = self._list()
                reader.take("}")
                reader.take("}")
                return inner * count
            bits = self._list()
            reader.take("}")
            return bits
        if "'" in token:
            reader.take()
            return _constant_bits(token)
        name = reader.identifier()
        if reader.peek() == "[":
            reader.take("[")
            first = reader.number()
            if reader.peek() == ":":
                reader.take(":")
                second = reader.number()
                reader.take("]")
                return _bits_of_range(name, (first, second))
            reader.take("]")
            return [f"{name}[{first}]"]
        if name in self.vectors:
            return _bits_of_range(name, self.vectors[name])
        return [name]

    def _list(self):
        bits = self.expression()
        while self.reader.peek() == ",":
            self.reader.take(",")
            bits += self.expression()
        return bits

    def declaration(self, design, kind):
        reader = self.reader
        while reader.peek() in ("wire", "reg", "logic", "signed"):
            reader.take()
        declared = reader.range_()
        while True:
            name = reader.identifier()
            if declared:
                self.vectors[name] = declared
            if kind in ("input", "output", "inout"):
                self._add_port(design, name, kind, declared)
            if reader.peek() == ",":
                reader.take(",")
                if reader.peek() in ("input", "output", "inout"):
                    return
                continue
            return

    def _add_port(self, design, name, direction, declared):
        bits = _bits_of_range(name, declared) if declared else [name]
        design.port_buses[name] = (direction, declared)
        if name not in design.port_order:
            design.port_order.append(name)
        for bit in bits:
            design.ports[bit] = direction

    def read(self, name):
        reader = self.reader
        design = Design(name)
        if reader.peek() == "#":
            raise reader.error("parameterized modules are not read")
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                token = reader.peek()
                if token in ("input", "output", "inout"):
                    reader.take()
                    self.declaration(design, token)
                elif token == ",":
                    reader.take(",")
                else:
                    port = reader.identifier()
                    if port not in design.port_order:
                        design.port_order.append(port)
            reader.take(")")
        reader.take(";")

        while True:
            token = reader.peek()
            if token is None:
                raise reader.error(f"module {name} has no endmodule")
            if token == "endmodule":
                reader.take()
                break
            if token in ("input", "output", "inout"):
                reader.take()
                self.declaration(design, token)
                reader.take(";")
            elif token in ("wire", "reg", "tri", "supply0", "supply1", "wand", "wor"):
                reader.take()
                self.declaration(design, token)
                reader.take(";")
            elif token == "assign":
                reader.take()
                while True:
                    left = self.expression()
                    reader.take("=")
                    right = self.expression()
                    if len(left) != len(right):
                        raise reader.error("assign widths differ")
                    for target, source in zip(left, right):
                        design.union(target, source)
                    if reader.peek() == ",":
                        reader.take(",")
                        continue
                    reader.take(";")
                    break
            elif token in ("always", "initial", "function", "task", "generate", "specify"):
                raise reader.error(f"'{token}' in module {name}: not a structural netlist")
            elif token in ("parameter", "localparam", "defparam", "timeunit", "timeprecision"):
                while reader.take() != ";":
                    pass
            else:
                self.instance(design)

        for port in design.port_order:
            if port not in design.port_buses:
                raise NetlistError(f"{reader.path}: port {port} of module {name} has no direction")
        return design

    def instance(self, design):
        reader = self.reader
        master = reader.identifier()
        if reader.peek() == "#":
            raise reader.error(f"parameter override on an instance of {master}")
        while True:
            name = reader.identifier()
            if reader.peek() == "[":
                raise reader.error(f"instance array {name}")
            if name in design.instances:
                raise reader.error(f"instance {name} appears twice")
            instance = Instance(name, master)
            reader.take("(")
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                if reader.peek() != ".":
                    raise reader.error(f"instance {name}: connections by position are not read")
                reader.take(".")
                pin = reader.identifier()
                reader.take("(")
                if reader.peek() == ")":
                    reader.take(")")
                    continue
                bits = self.expression()
                reader.take(")")
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    instance.buses[pin] = bits
            reader.take(")")
            design.instances[name] = instance
            if reader.peek() == ",":
                reader.take(",")
                continue
            reader.take(";")
            return


def read_verilog(path, top):
    """The module named top from a gate-level Verilog file, as a Design (not yet connected)."""
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read netlist {path}: {error}")
    reader = _Reader(text, path)
    modules = {}
    while reader.peek() is not None:
        token = reader.take()
        if token in ("module", "macromodule"):
            name = reader.identifier()
            if name == top:
                modules[name] = _ModuleReader(reader).read(name)
            else:
                while reader.take() != "endmodule":
                    pass
                modules[name] = None
        else:
            raise reader.error(f"'{token}' outside a module")
    if modules.get(top) is None:
        raise NetlistError(f"{path}: no module {top}")
    design = modules[top]
    nested = sorted({inst.master for inst in design.instances.values() if inst.master in modules})
    if nested:
        raise NetlistError(f"{path}: module {top} is not flat, it instantiates {', '.join(nested)}")
    return design
