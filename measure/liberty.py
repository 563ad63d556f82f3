# ------------------------------------------------------------------
# liberty.py  cell pins and functions from Liberty files
# ------------------------------------------------------------------

import gzip
import re


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------
# Boolean expressions
# ------------------------------------------------------------------

class Expression:
    """Liberty function parsed into nested tuples: ('var', NAME), ('const', 0|1),
    ('not', E), ('and', E, E), ('or', E, E), ('xor', E, E)."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^]", text)
        rest = re.sub(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^]|\s", "", text)
        if rest:
            raise LibertyError(f"unreadable function {text!r}")
        self.position = 0
        self.tree = self._parse_or()
        if self.position != len(self.tokens):
            raise LibertyError(f"unreadable function {text!r}")

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self._peek()
        self.position += 1
        return token

    def _parse_or(self):
        left = self._parse_and()
        while self._peek() in ("+", "|"):
            self._take()
            left = ("or", left, self._parse_and())
        return left

    def _parse_and(self):
        left = self._parse_xor()
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self._take()
            elif token is None or token in (")", "+", "|", "^", "'"):
                return left
            left = ("and", left, self._parse_xor())

    def _parse_xor(self):
        left = self._parse_unary()
        while self._peek() == "^":
            self._take()
            left = ("xor", left, self._parse_unary())
        return left

    def _parse_unary(self):
        if self._peek() == "!":
            self._take()
            return ("not", self._parse_unary())
        node = self._parse_primary()
        while self._peek() == "'":
            self._take()
            node = ("not", node)
        return node

    def _parse_primary(self):
        token = self._take()
        if token is None:
            raise LibertyError(f"unreadable function {self.text!r}")
        if token == "(":
            node = self._parse_or()
            if self._take() != ")":
                raise LibertyError(f"unbalanced function {self.text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token in ("*", "&", "+", "|", "^", ")", "'"):
            raise LibertyError(f"unreadable function {self.text!r}")
        return ("var", token)

    def variables(self):
        found = []

        def walk(node):
            if node[0] == "var":
                if node[1] not in found:
                    found.append(node[1])
            elif node[0] != "const":
                for child in node[1:]:
                    walk(child)

        walk(self.tree)
        return found

    def evaluate(self, values):
        def walk(node):
            kind = node[0]
            if kind == "var":
                return values[node[1]]
            if kind == "const":
                return node[1]
            if kind == "not":
                return 1 - walk(node[1])
            left, right = walk(node[1]), walk(node[2])
            if kind == "and":
                return left & right
            if kind == "or":
                return left | right
            return left ^ right

        return walk(self.tree)

    def verilog(self, rename=None):
        rename = rename or (lambda name: name)

        def walk(node):
            kind = node[0]
            if kind == "var":
                return rename(node[1])
            if kind == "const":
                return f"1'b{node[1]}"
            if kind == "not":
                return f"(~{walk(node[1])})"
            symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
            return f"({walk(node[1])} {symbol} {walk(node[2])})"

        return walk(self.tree)

    def single_variable_sense(self):
        """('A', False) for a buffer of A, ('A', True) for an inverter, else None."""
        names = self.variables()
        if len(names) != 1:
            return None
        low = self.evaluate({names[0]: 0})
        high = self.evaluate({names[0]: 1})
        if (low, high) == (0, 1):
            return names[0], False
        if (low, high) == (1, 0):
            return names[0], True
        return None


# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.state_function = None
        self.is_clock = False
        self.gate_role = None


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.buses = {}
        self.flops = []
        self.latches = []
        self.statetable = False
        self.clock_gating = None
        self.kind = None
        self.sense = None

    def inputs(self):
        return [pin.name for pin in self.pins.values() if pin.direction in ("input", "inout")]

    def outputs(self):
        return [pin.name for pin in self.pins.values() if pin.direction in ("output", "inout")]

    def direction(self, pin):
        entry = self.pins.get(pin)
        return entry.direction if entry else None

    def gate_pin(self, role):
        for pin in self.pins.values():
            if pin.gate_role == role:
                return pin.name
        return None

    def storage(self):
        return self.flops[0] if self.flops else (self.latches[0] if self.latches else None)

    def edge(self):
        """Trigger edge and clock pin of a flop: ('rising', 'CLK') or ('falling', 'CLK')."""
        if not self.flops:
            return None
        return _level_of(self.flops[0]["clocked_on"], self.name)

    def transparent_level(self):
        """Clock level and pin at which a latch is open: ('high', 'CLK') or ('low', 'CLK')."""
        if not self.latches:
            return None
        level, pin = _level_of(self.latches[0]["enable"], self.name)
        return ("high" if level == "rising" else "low"), pin

    def classify(self):
        outputs = self.outputs()
        inputs = self.inputs()
        if self.clock_gating:
            self.kind = "clock_gate"
        elif self.flops:
            self.kind = "flop"
        elif self.latches:
            self.kind = "latch"
        elif self.statetable or not outputs:
            self.kind = "other"
        elif any(self.pins[name].function is None for name in outputs):
            self.kind = "other"
        elif not inputs and all(self.pins[name].function.strip() in ("0", "1") for name in outputs):
            self.kind = "constant"
        else:
            self.kind = "combinational"
            if len(outputs) == 1 and len(inputs) == 1:
                sense = Expression(self.pins[outputs[0]].function).single_variable_sense()
                if sense and sense[0] == inputs[0]:
                    self.kind = "inverter" if sense[1] else "buffer"
                    self.sense = (inputs[0], outputs[0])


def _level_of(text, cell_name):
    expression = Expression(text)
    sense = expression.single_variable_sense()
    if sense is None:
        raise LibertyError(f"cell {cell_name}: clock expression {text!r} is not a single pin")
    return ("falling" if sense[1] else "rising"), sense[0]


# ------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------

_TOKEN = re.compile(
    r"/\*.*?\*/"
    r"|\b(cell|pin|bus|bundle|ff|latch|statetable|type|test_cell|ff_bank|latch_bank)\s*\(([^)]*)\)\s*\{"
    r"|\b(direction|function|state_function|clock|clock_gate_clock_pin|clock_gate_enable_pin"
    r"|clock_gate_test_pin|clock_gate_out_pin|clock_gating_integrated_cell|clocked_on|next_state"
    r"|enable|data_in|clear|preset|bus_type|bit_from|bit_to)\s*:\s*(\"[^\"]*\"|[^;{}\n]*?)\s*;"
    r"|[{}]",
    re.S,
)

_GATE_ROLES = {
    "clock_gate_clock_pin": "clock",
    "clock_gate_enable_pin": "enable",
    "clock_gate_test_pin": "test",
    "clock_gate_out_pin": "out",
}


def _unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def _read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise LibertyError(f"cannot read Liberty file {path}: {error}")


class Library:
    def __init__(self, paths):
        self.cells = {}
        self.paths = list(paths)
        for path in self.paths:
            self._read(path)
        for cell in self.cells.values():
            cell.classify()

    def cell(self, name):
        return self.cells.get(name)

    def _read(self, path):
        text = _read_text(path)
        types = {}
        stack = []
        cell = None
        for match in _TOKEN.finditer(text):
            whole = match.group(0)
            if whole.startswith("/*"):
                continue
            if match.group(1):
                kind, argument = match.group(1), _unquote(match.group(2))
                entry = {"kind": kind, "name": argument, "attributes": {}}
                if kind == "cell" and not any(level["kind"] == "cell" for level in stack):
                    cell = Cell(argument, path)
                    entry["cell"] = cell
                stack.append(entry)
                continue
            if match.group(3):
                if stack:
                    stack[-1]["attributes"][match.group(3)] = _unquote(match.group(4))
                continue
            if whole == "{":
                stack.append({"kind": "other", "name": None, "attributes": {}})
                continue
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            entry = stack.pop()
            inside_test_cell = any(level["kind"] == "test_cell" for level in stack)
            if inside_test_cell or entry["kind"] == "test_cell":
                continue
            if entry["kind"] == "type":
                types[entry["name"]] = entry["attributes"]
            elif entry["kind"] == "cell" and "cell" in entry:
                finished = entry["cell"]
                attributes = entry["attributes"]
                finished.clock_gating = attributes.get("clock_gating_integrated_cell")
                for name, bus_type in entry.get("bus_types", []):
                    finished.buses[name] = _bus_bits(name, types.get(bus_type), path)
                    bus_pin = finished.pins.pop(name)
                    for bit in finished.buses[name]:
                        pin = finished.pins.setdefault(bit, Pin(bit))
                        pin.direction = pin.direction or bus_pin.direction
                        pin.is_clock = pin.is_clock or bus_pin.is_clock
                self.cells[finished.name] = finished
                cell = None
            elif cell is not None and entry["kind"] in ("pin", "bus", "bundle"):
                self._finish_pin(cell, entry, stack, types, path)
            elif cell is not None and entry["kind"] in ("ff", "latch", "ff_bank", "latch_bank"):
                attributes = dict(entry["attributes"])
                attributes["names"] = [part.strip() for part in entry["name"].split(",")]
                if entry["kind"].startswith("ff"):
                    if "clocked_on" not in attributes or "next_state" not in attributes:
                        raise LibertyError(f"{path}: cell {cell.name}: ff without clocked_on or next_state")
                    cell.flops.append(attributes)
                else:
                    if "enable" not in attributes or "data_in" not in attributes:
                        raise LibertyError(f"{path}: cell {cell.name}: latch without enable or data_in")
                    cell.latches.append(attributes)
            elif cell is not None and entry["kind"] == "statetable":
                cell.statetable = True
        if stack:
            raise LibertyError(f"{path}: unbalanced braces")

    def _finish_pin(self, cell, entry, stack, types, path):
        attributes = entry["attributes"]
        names = [part.strip() for part in entry["name"].split(",") if part.strip()]
        parent = next((level for level in reversed(stack) if level["kind"] in ("cell", "bus", "bundle")), None)
        for name in names:
            pin = cell.pins.setdefault(name, Pin(name))
            pin.direction = attributes.get("direction", pin.direction)
            if pin.direction is None and parent is not None and parent["kind"] == "bus":
                pin.direction = parent["attributes"].get("direction")
            pin.function = attributes.get("function", pin.function)
            pin.state_function = attributes.get("state_function", pin.state_function)
            pin.is_clock = pin.is_clock or attributes.get("clock", "false") == "true"
            for attribute, role in _GATE_ROLES.items():
                if attributes.get(attribute, "false") == "true":
                    pin.gate_role = role
        if entry["kind"] == "bus" and parent is not None and parent["kind"] == "cell":
            parent.setdefault("bus_types", []).append((names[0], attributes.get("bus_type")))


def _bus_bits(name, bus_type, path):
    if not bus_type or "bit_from" not in bus_type or "bit_to" not in bus_type:
        raise LibertyError(f"{path}: bus {name} has no usable bus_type")
    first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
