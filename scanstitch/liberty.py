# ------------------------------------------------------------------
# liberty.py  scan, set, reset and tie pins from Liberty
# ------------------------------------------------------------------

import gzip
import os
import re

from .errors import InputError

# Each pattern starts with a literal, and the line start and word boundary
# are checked by hand, because a leading anchor or boundary makes the regex
# engine try every position (about 4 s over one ASAP7 corner's files).
CELL_START = re.compile(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')

# Only cells with storage, a test_cell or a constant output are parsed in full.
STORAGE_GROUP = re.compile(r'(?:ff|latch|ff_bank|latch_bank|test_cell)\s*\(')
CONSTANT_FUNCTION = re.compile(r'function\s*:\s*"?\s*[01]\s*"?\s*;')
WORD = re.compile(r'\w')

TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')

STORAGE = ("ff", "latch", "ff_bank", "latch_bank")
CLOCK_ARCS = ("rising_edge", "falling_edge")


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def value(self, name):
        values = self.attributes.get(name)
        return values[0] if values else None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    return [token for token in TOKEN.findall(text) if not token.isspace()]


def _unquote(token):
    if len(token) >= 2 and token[0] == '"' and token[-1] == '"':
        return token[1:-1]
    return token


def parse_group(text):
    """The first group of TEXT, with its attributes and nested groups."""
    tokens = _tokens(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise LibertyError("text ends inside a group")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise LibertyError(f"expected '{expected}', found '{token}'")
        return token

    def arguments():
        items = []
        take("(")
        while True:
            token = take()
            if token == ")":
                return items
            if token != ",":
                items.append(_unquote(token))

    def step_back():
        nonlocal position
        position -= 1

    def group_body(group):
        while True:
            name = take()
            if name == "}":
                return group
            token = take()
            if token == ":":
                value = take()
                if value in (";", "}"):
                    raise LibertyError(f"attribute {name} has no value")
                group.attributes.setdefault(name, []).append(_unquote(value))
                if position < len(tokens) and tokens[position] == ";":
                    take()
            elif token == "(":
                step_back()
                items = arguments()
                following = take()
                if following == "{":
                    group.groups.append(group_body(Group(name, items)))
                elif following == ";":
                    group.attributes.setdefault(name, []).append(items)
                else:
                    step_back()
                    group.attributes.setdefault(name, []).append(items)
            else:
                raise LibertyError(f"unexpected '{token}' after {name}")

    kind = take()
    names = arguments()
    take("{")
    return group_body(Group(kind, names))


# ------------------------------------------------------------------
# Expressions
# ------------------------------------------------------------------

def pin_level(expression):
    """(pin, level) of a clear or preset that names one pin: "RESET_B'" is (RESET_B, 0).

    Anything else raises LibertyError, since the level of a pin in a wider
    expression depends on the other pins.
    """
    text = re.sub(r"\s+", "", expression)
    while text.startswith("(") and text.endswith(")") and _balanced(text[1:-1]):
        text = text[1:-1]
    match = re.fullmatch(r"(!?)\(?([A-Za-z_][\w\[\]\.]*)\)?('?)", text)
    if not match or (match.group(1) and match.group(3)):
        raise LibertyError(f"expression \"{expression}\" does not name exactly one pin")
    if text.count("(") != text.count(")"):
        raise LibertyError(f"expression \"{expression}\" does not name exactly one pin")
    inverted = bool(match.group(1) or match.group(3))
    return match.group(2), 0 if inverted else 1


def _balanced(text):
    depth = 0
    for char in text:
        depth += {"(": 1, ")": -1}.get(char, 0)
        if depth < 0:
            return False
    return depth == 0


# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

class Cell:
    """What the tool needs of one Liberty cell.

    A problem in reading the cell is kept and raised only when the cell is
    asked about, so that an unused cell stops nothing.
    """

    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.test_pins = None
        self.async_levels = {}
        self.clock = None
        self.tie = None
        self.inputs = []
        self.outputs = []
        self.problems = {}

    def _fail(self, topic):
        raise InputError("SS-102", f"Liberty file {self.path}: cell {self.name}: {self.problems[topic]}")

    def scan_pins(self):
        """{scan_in, scan_enable, scan_out, scan_out_inverted} of the test_cell, or None."""
        if "test_cell" in self.problems:
            self._fail("test_cell")
        return self.test_pins

    def clock_pin(self):
        if "clock" in self.problems:
            self._fail("clock")
        return self.clock

    def active_level(self, pin):
        """0 or 1 for an asynchronous pin of the cell, None for any other pin."""
        if "async" in self.problems:
            self._fail("async")
        return self.async_levels.get(pin)


def _read_cell(group, path):
    cell = Cell(group.names[0] if group.names else "", path)
    pins = {}
    for pin in group.children("pin"):
        for name in pin.names:
            pins[name] = pin

    # Set and reset levels
    try:
        for storage in (child for child in group.groups if child.kind in STORAGE):
            for key in ("clear", "preset"):
                expression = storage.value(key)
                if expression is None:
                    continue
                pin, level = pin_level(expression)
                if pin not in pins:
                    raise LibertyError(f"{key} \"{expression}\" names no pin of the cell")
                if cell.async_levels.get(pin, level) != level:
                    raise LibertyError(f"pin {pin} is active at both levels")
                cell.async_levels[pin] = level
    except LibertyError as error:
        cell.problems["async"] = str(error)

    # Clock pin from the edge arcs of the outputs
    related = set()
    for pin in pins.values():
        for timing in pin.children("timing"):
            if timing.value("timing_type") in CLOCK_ARCS and timing.value("related_pin"):
                related.update(timing.value("related_pin").split())
    if len(related) == 1:
        cell.clock = related.pop()
    elif related:
        cell.problems["clock"] = f"edge arcs start at {len(related)} pins ({', '.join(sorted(related))})"

    # Scan pins of the test_cell
    tests = group.children("test_cell")
    if tests:
        try:
            cell.test_pins = _test_pins(tests[0])
        except LibertyError as error:
            cell.problems["test_cell"] = str(error)

    # Tie cells
    directions = {name: _unquote(pin.value("direction") or "") for name, pin in pins.items()}
    outputs = [name for name, direction in directions.items() if direction == "output"]
    cell.inputs = sorted(name for name, direction in directions.items() if direction in ("input", "inout"))
    cell.outputs = sorted(name for name, direction in directions.items() if direction in ("output", "inout"))
    if "input" not in directions.values() and len(outputs) == 1:
        function = (pins[outputs[0]].value("function") or "").strip()
        if function in ("0", "1"):
            cell.tie = (outputs[0], int(function))
    return cell


def _test_pins(group):
    found = {}
    for pin in group.children("pin"):
        kind = pin.value("signal_type")
        if kind is None:
            continue
        for name in pin.names:
            found.setdefault(kind, []).append(name)
    pins = {}
    for kind, key in (("test_scan_in", "scan_in"), ("test_scan_enable", "scan_enable"),
                      ("test_scan_out", "scan_out"), ("test_scan_out_inverted", "scan_out_inverted")):
        names = found.get(kind, [])
        if len(names) > 1:
            raise LibertyError(f"test_cell has {len(names)} pins of signal_type {kind}")
        pins[key] = names[0] if names else None
    if pins["scan_in"] is None or pins["scan_enable"] is None:
        raise LibertyError("test_cell has no test_scan_in or no test_scan_enable pin")
    if pins["scan_out"] is None and pins["scan_out_inverted"] is None:
        raise LibertyError("test_cell has no test_scan_out or test_scan_out_inverted pin")
    return pins


# ------------------------------------------------------------------
# Library
# ------------------------------------------------------------------

class Library:
    def __init__(self, cells=None, names=()):
        self.cells = dict(cells or {})
        self.names = set(names) | set(self.cells)

    def cell(self, name):
        return self.cells.get(name)

    def test_cells(self):
        return sorted(name for name, cell in self.cells.items() if cell.test_pins or "test_cell" in cell.problems)


def _read_text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt", errors="replace") as stream:
                return stream.read()
        with open(path, errors="replace") as stream:
            return stream.read()
    except (OSError, EOFError) as error:
        raise InputError("SS-102", f"Liberty file {path} cannot be read ({error})")


def _cell_starts(text):
    """(name, offset) of every cell group that opens a line, from the newline ahead of it."""
    starts = []
    for match in CELL_START.finditer(text):
        line = text.rfind("\n", 0, match.start())
        if text[line + 1:match.start()].strip(" \t"):
            continue
        starts.append((match.group(1), max(line, 0)))
    return starts


def _word_search(pattern, text):
    for match in pattern.finditer(text):
        if match.start() == 0 or not WORD.match(text, match.start() - 1):
            return True
    return False


def _wanted(body):
    return _word_search(STORAGE_GROUP, body) or _word_search(CONSTANT_FUNCTION, body)


def read_file(path):
    text = _read_text(path)
    starts = _cell_starts(text)
    if not starts:
        raise InputError("SS-102", f"Liberty file {path} holds no cell")
    cells = {}
    names = []
    for index, (name, start) in enumerate(starts):
        names.append(name)
        end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        if not _wanted(body):
            continue
        try:
            group = parse_group(body)
        except LibertyError as error:
            cell = Cell(name, path)
            for topic in ("test_cell", "async", "clock"):
                cell.problems[topic] = f"does not parse ({error})"
            cells[name] = cell
            continue
        cells[name] = _read_cell(group, path)
    return Library(cells, names)


_cache = {}


def read(paths):
    """Every cell of the files, the first file that holds a cell giving it."""
    key = tuple((str(path), os.path.getmtime(path) if os.path.exists(path) else None) for path in paths)
    if key not in _cache:
        cells = {}
        names = set()
        for path in paths:
            library = read_file(path)
            for name, cell in library.cells.items():
                cells.setdefault(name, cell)
            names |= library.names
        _cache[key] = Library(cells, names)
    return _cache[key]


def for_spec(spec):
    """The Liberty of the spec's first corner, which gives cell functions to every session."""
    return read(spec.corners[0]["liberty"])
