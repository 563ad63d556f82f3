# ------------------------------------------------------------------
# spec.py  DFT spec reader
# ------------------------------------------------------------------

import os
import re
import tomllib
from pathlib import Path

from .errors import InputError

# ------------------------------------------------------------------
# Schema
# ------------------------------------------------------------------

# Field kinds: "str", "float", "bool", "strings" (array of strings),
# "path", "paths", "ties" (pin = 0 or 1), a dictionary (fixed table) or
# "any" (free table).
PORTS = {"scan_enable": "str", "test_mode": "str", "shift_clock": "str"}
CHAIN = {"name": "str", "scan_in": "str", "scan_out": "str"}
SHIFT = {"period_ns": "float", "uncertainty_ns": "float", "hold_guard_ns": "float", "port_hold_guard_ns": "float",
         "derate": "float"}
MODES = {"functional": "paths", "shift": "paths"}
CORNER = {"name": "str", "role": "str", "liberty": "paths", "rc": "path"}
SCAN_CELL = {"masters": "str", "clock": "str", "scan_in": "str", "scan_enable": "str",
             "scan_out": "str", "inverting": "bool"}
NONSCAN_CELL = {"masters": "str"}
LATCH_PINS = {"data": "str", "clock": "str", "output": "str"}
BUFFER_PINS = {"input": "str", "output": "str"}
TIE_PINS = {"high": "str", "low": "str"}
CELLS = {"lockup_high": "str", "lockup_low": "str", "latch_pins": LATCH_PINS, "delay": "strings",
         "buffer": "strings", "buffer_pins": BUFFER_PINS,
         "lockup_high_pins": LATCH_PINS, "lockup_low_pins": LATCH_PINS,
         "lockup_high_ties": "ties", "lockup_low_ties": "ties",
         "tie_high": "str", "tie_low": "str", "tie_pins": TIE_PINS}
TESTER = {"input_max_ns": "float", "input_min_ns": "float", "output_max_ns": "float", "output_min_ns": "float"}
EXCLUDE = {"instances": "str", "reason": "str"}
ORDERED = {"instances": "str"}
FUNCTIONAL = {"isolation_ns": "float", "margin_ns": "float"}

TOP = {
    "design":       ("str", True),
    "ports":        (PORTS, True),
    "chain":        ([CHAIN], True),
    "shift":        (SHIFT, True),
    "modes":        (MODES, True),
    "corner":       ([CORNER], True),
    "scan_cell":    ([SCAN_CELL], True),
    "nonscan_cell": ([NONSCAN_CELL], False),
    "cells":        (CELLS, True),
    "exclude":      ([EXCLUDE], False),
    "ordered":      ([ORDERED], False),
    "functional":   (FUNCTIONAL, True),
    "tester":       (TESTER, True),
    "stock":        ("any", False),
}

# Without margin_ns the near-critical band ends at the worst slack, or at zero on a failing block.
# Without port_hold_guard_ns, links from a scan-in port take hold_guard_ns.
# A latch without pins of its own takes latch_pins, and one without ties has
# no input beyond data and clock.
OPTIONAL_FIELDS = {("scan_cell", "inverting"): False, ("functional", "margin_ns"): 0.0,
                   ("shift", "port_hold_guard_ns"): None,
                   ("cells", "lockup_high_pins"): None, ("cells", "lockup_low_pins"): None,
                   ("cells", "lockup_high_ties"): {}, ("cells", "lockup_low_ties"): {},
                   ("cells", "tie_high"): None, ("cells", "tie_low"): None, ("cells", "tie_pins"): None}

LATCHES = ("high", "low")

ROLES = ("slow", "typical", "fast")


# ------------------------------------------------------------------
# Globs
# ------------------------------------------------------------------

def glob_regex(pattern):
    """Whole-name match with * and ? only, so that [ and ] stay literal."""
    parts = []
    for char in pattern:
        if char == "*":
            parts.append(".*")
        elif char == "?":
            parts.append(".")
        else:
            parts.append(re.escape(char))
    return re.compile("".join(parts) + r"\Z", re.DOTALL)


# ------------------------------------------------------------------
# Spec object
# ------------------------------------------------------------------

class Spec:
    def __init__(self, data, path):
        self.data = data
        self.path = path
        self.design = data["design"]
        self.ports = data["ports"]
        self.chains = data["chain"]
        self.shift = data["shift"]
        self.modes = data["modes"]
        self.corners = data["corner"]
        self.scan_cells = data["scan_cell"]
        self.nonscan_cells = data.get("nonscan_cell", [])
        self.cells = data["cells"]
        self.excludes = data.get("exclude", [])
        self.ordered = data.get("ordered", [])
        self.functional = data["functional"]
        self.tester = data["tester"]
        self.stock = data.get("stock", {})
        self._scan_globs = [glob_regex(entry["masters"]) for entry in self.scan_cells]
        self._nonscan_globs = [glob_regex(entry["masters"]) for entry in self.nonscan_cells]
        self._exclude_globs = [glob_regex(entry["instances"]) for entry in self.excludes]
        self._ordered_globs = [glob_regex(entry["instances"]) for entry in self.ordered]

    def scan_cell(self, master):
        for entry, glob in zip(self.scan_cells, self._scan_globs):
            if glob.match(master):
                return entry
        return None

    def nonscan_glob(self, master):
        for entry, glob in zip(self.nonscan_cells, self._nonscan_globs):
            if glob.match(master):
                return entry["masters"]
        return None

    def exclusion(self, instance):
        for entry, glob in zip(self.excludes, self._exclude_globs):
            if glob.match(instance):
                return entry
        return None

    def ordered_index(self, instance):
        for index, glob in enumerate(self._ordered_globs):
            if glob.match(instance):
                return index
        return None

    def latch_phase(self, master):
        for phase in LATCHES:
            if self.cells[f"lockup_{phase}"] == master:
                return phase
        return None

    def latch_pins(self, master):
        """{data, clock, output} of a lockup master, its own where the spec gives them."""
        phase = self.latch_phase(master)
        own = self.cells[f"lockup_{phase}_pins"] if phase else None
        return dict(own or self.cells["latch_pins"])

    def latch_ties(self, master):
        """{pin: 0 or 1} of the other inputs of a lockup master."""
        phase = self.latch_phase(master)
        return dict(self.cells[f"lockup_{phase}_ties"]) if phase else {}

    def tie_cell(self, value):
        """(master, output pin) of the tie cell that gives value."""
        side = "high" if value else "low"
        return self.cells[f"tie_{side}"], self.cells["tie_pins"][side]

    def corner(self, role):
        for entry in self.corners:
            if entry["role"] == role:
                return entry
        return None

    def files(self):
        named = [("modes.functional", path) for path in self.modes["functional"]]
        named += [("modes.shift", path) for path in self.modes["shift"]]
        for corner in self.corners:
            named += [(f"corner {corner['name']} liberty", path) for path in corner["liberty"]]
            named.append((f"corner {corner['name']} rc", corner["rc"]))
        return named

    def check_files(self):
        for role, path in self.files():
            if not os.path.isfile(path) or not os.access(path, os.R_OK):
                raise InputError("SS-102", f"{role} file {path} is missing or unreadable")


# ------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------

def load(path, check_files=True):
    path = Path(path)
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError("SS-109", f"DFT spec {path} cannot be read ({error.strerror})")
    return loads(text, path, check_files)


def loads(text, path, check_files=True):
    path = Path(path)
    try:
        raw = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise InputError("SS-109", f"DFT spec {path} is not valid TOML ({error})")
    base = path.resolve().parent
    data = _check_top(raw, base, path.name)
    _check_values(data, path.name)
    spec = Spec(data, path)
    if check_files:
        spec.check_files()
    return spec


def _check_top(raw, base, source):
    data = {}
    for key in sorted(raw):
        if key not in TOP:
            raise InputError("SS-109", f"unknown key '{key}' in {source}")
    for key, (kind, required) in TOP.items():
        if key not in raw:
            if required:
                raise InputError("SS-109", f"missing key '{key}' in {source}")
            continue
        data[key] = _check_value(raw[key], kind, key, base, source)
    return data


def _check_value(value, kind, where, base, source):
    if isinstance(kind, list):
        if not isinstance(value, list) or not all(isinstance(item, dict) for item in value):
            raise InputError("SS-109", f"'{where}' in {source} must be an array of tables ([[{where}]])")
        return [_check_table(item, kind[0], f"{where}[{index}]", where, base, source)
                for index, item in enumerate(value)]
    if isinstance(kind, dict):
        if not isinstance(value, dict):
            raise InputError("SS-109", f"'{where}' in {source} must be a table")
        return _check_table(value, kind, where, where, base, source)
    if kind == "any":
        if not isinstance(value, dict):
            raise InputError("SS-109", f"'{where}' in {source} must be a table")
        return value
    if kind == "str":
        if not isinstance(value, str):
            raise InputError("SS-109", f"'{where}' in {source} must be a string")
        return value
    if kind == "bool":
        if not isinstance(value, bool):
            raise InputError("SS-109", f"'{where}' in {source} must be true or false")
        return value
    if kind == "ties":
        if not isinstance(value, dict):
            raise InputError("SS-109", f"'{where}' in {source} must be a table of pin = 0 or 1")
        for pin, level in value.items():
            if isinstance(level, bool) or level not in (0, 1):
                raise InputError("SS-109", f"'{where}.{pin}' in {source} must be 0 or 1")
        return {pin: int(level) for pin, level in value.items()}
    if kind == "float":
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError("SS-109", f"'{where}' in {source} must be a number")
        return float(value)
    if kind in ("strings", "paths"):
        if not isinstance(value, list) or not all(isinstance(item, str) for item in value):
            raise InputError("SS-109", f"'{where}' in {source} must be an array of strings")
        if kind == "paths":
            return [_resolve(item, base, where) for item in value]
        return list(value)
    if kind == "path":
        if not isinstance(value, str):
            raise InputError("SS-109", f"'{where}' in {source} must be a string")
        return _resolve(value, base, where)
    raise AssertionError(kind)


def _check_table(table, fields, where, family, base, source):
    result = {}
    for key in sorted(table):
        if key not in fields:
            raise InputError("SS-109", f"unknown key '{where}.{key}' in {source}")
    for key, kind in fields.items():
        if key not in table:
            if (family, key) in OPTIONAL_FIELDS:
                result[key] = OPTIONAL_FIELDS[(family, key)]
                continue
            raise InputError("SS-109", f"missing key '{where}.{key}' in {source}")
        result[key] = _check_value(table[key], kind, f"{where}.{key}", base, source)
    return result


def _resolve(text, base, where):
    def expand(match):
        name = match.group(1) or match.group(2)
        value = os.environ.get(name)
        if value is None:
            raise InputError("SS-102", f"'{where}' names ${name}, which is not set")
        return value

    expanded = re.sub(r"\$\{(FLOW_HOME|PDK_ROOT)\}|\$(FLOW_HOME|PDK_ROOT)\b", expand, text)
    path = Path(expanded)
    if not path.is_absolute():
        path = base / path
    return str(path)


# ------------------------------------------------------------------
# Value checks
# ------------------------------------------------------------------

def _check_values(data, source):
    # Chains and scan ports
    names = [chain["name"] for chain in data["chain"]]
    if not names:
        raise InputError("SS-109", f"{source} names no chain")
    for name in names:
        if names.count(name) > 1:
            raise InputError("SS-109", f"chain {name} is named twice in {source}")
        if not re.fullmatch(r"[A-Za-z0-9_]+", name):
            raise InputError("SS-109", f"chain name '{name}' in {source} must be letters, digits and _")
    ports = [chain["scan_in"] for chain in data["chain"]] + [chain["scan_out"] for chain in data["chain"]]
    for port in ports:
        if ports.count(port) > 1:
            raise InputError("SS-109", f"scan port {port} is used twice in {source}")

    # Shift figures
    shift = data["shift"]
    if shift["period_ns"] <= 0:
        raise InputError("SS-109", f"'shift.period_ns' in {source} must be positive")
    if shift["port_hold_guard_ns"] is None:
        shift["port_hold_guard_ns"] = shift["hold_guard_ns"]
    for key in ("uncertainty_ns", "hold_guard_ns", "port_hold_guard_ns"):
        if shift[key] < 0:
            raise InputError("SS-109", f"'shift.{key}' in {source} must not be negative")
    if not 0 <= shift["derate"] < 1:
        raise InputError("SS-109", f"'shift.derate' in {source} must lie in [0, 1)")

    # Modes and corners
    for mode in ("functional", "shift"):
        if not data["modes"][mode]:
            raise InputError("SS-102", f"mode {mode} in {source} names no SDC file")
    if not data["corner"]:
        raise InputError("SS-102", f"{source} names no corner")
    corners = [corner["name"] for corner in data["corner"]]
    for corner in data["corner"]:
        if corners.count(corner["name"]) > 1:
            raise InputError("SS-109", f"corner {corner['name']} is named twice in {source}")
        if corner["role"] not in ROLES:
            raise InputError("SS-109", f"corner {corner['name']} in {source} has role '{corner['role']}', "
                                       f"not one of {', '.join(ROLES)}")
        if not corner["liberty"]:
            raise InputError("SS-102", f"corner {corner['name']} in {source} names no Liberty file")
    if not data["scan_cell"]:
        raise InputError("SS-109", f"{source} maps no scan cell")
    for key in ("isolation_ns", "margin_ns"):
        if data["functional"][key] < 0:
            raise InputError("SS-109", f"'functional.{key}' in {source} must not be negative")

    # Lockup pins and ties
    cells = data["cells"]
    for phase in LATCHES:
        pins = cells[f"lockup_{phase}_pins"] or cells["latch_pins"]
        ties = cells[f"lockup_{phase}_ties"]
        if len(set(pins.values())) != 3:
            raise InputError("SS-109", f"the pins of lockup_{phase} in {source} must be three different pins")
        for pin in ties:
            if pin in pins.values():
                raise InputError("SS-109", f"'cells.lockup_{phase}_ties' in {source} ties {pin}, "
                                           f"which is a data, clock or output pin of {cells[f'lockup_{phase}']}")
        needed = set(ties.values())
        for level, side in ((1, "high"), (0, "low")):
            if level not in needed:
                continue
            if cells[f"tie_{side}"] is None or cells["tie_pins"] is None:
                raise InputError("SS-109", f"'cells.lockup_{phase}_ties' in {source} ties a pin to {level}, "
                                           f"but 'cells.tie_{side}' or 'cells.tie_pins' is missing")

    # Tester budgets
    # A negative minimum is a hold requirement of the tester, so only the
    # size of a budget is bounded.
    for key, value in data["tester"].items():
        if abs(value) >= shift["period_ns"]:
            raise InputError("SS-109", f"'tester.{key}' in {source} must lie within one shift period")
    for side in ("input", "output"):
        if data["tester"][f"{side}_min_ns"] > data["tester"][f"{side}_max_ns"]:
            raise InputError("SS-109", f"'tester.{side}_min_ns' in {source} exceeds '{side}_max_ns'")
