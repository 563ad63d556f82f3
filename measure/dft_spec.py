# ------------------------------------------------------------------
# dft_spec.py  the DFT spec keys that the measures read
# ------------------------------------------------------------------

import glob
import os
import re
import tomllib


class SpecError(Exception):
    pass


def glob_match(name, pattern):
    """Whole-name match with * and ? only, as the DFT spec defines its globs."""
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(expression, name) is not None


def _expand(path, base):
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        token = "$" + variable
        if token in path or "${" + variable + "}" in path:
            value = os.environ.get(variable)
            if not value:
                raise SpecError(f"{path} names ${variable}, which is not set")
            path = path.replace("${" + variable + "}", value).replace(token, value)
    if not os.path.isabs(path):
        path = os.path.join(base, path)
    return os.path.normpath(path)


def _require(table, key, kind, where):
    if key not in table:
        raise SpecError(f"{where}: missing key {key}")
    value = table[key]
    if kind is float and isinstance(value, int) and not isinstance(value, bool):
        value = float(value)
    if not isinstance(value, kind):
        raise SpecError(f"{where}: key {key} must be {kind.__name__}")
    return value


class ScanCell:
    def __init__(self, table, index):
        where = f"[[scan_cell]] {index}"
        self.masters = _require(table, "masters", str, where)
        self.clock = _require(table, "clock", str, where)
        self.scan_in = _require(table, "scan_in", str, where)
        self.scan_enable = _require(table, "scan_enable", str, where)
        self.scan_out = _require(table, "scan_out", str, where)
        self.inverting = _require(table, "inverting", bool, where)


class Chain:
    def __init__(self, table, index):
        where = f"[[chain]] {index}"
        self.name = _require(table, "name", str, where)
        self.scan_in = _require(table, "scan_in", str, where)
        self.scan_out = _require(table, "scan_out", str, where)


class Spec:
    def __init__(self, path):
        self.path = os.path.abspath(path)
        base = os.path.dirname(self.path)
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise SpecError(f"cannot read DFT spec {path}: {error}")

        self.design = _require(data, "design", str, "top level")

        ports = _require(data, "ports", dict, "top level")
        self.scan_enable = _require(ports, "scan_enable", str, "[ports]")
        self.test_mode = _require(ports, "test_mode", str, "[ports]")
        self.shift_clock = _require(ports, "shift_clock", str, "[ports]")

        chains = _require(data, "chain", list, "top level")
        self.chains = [Chain(table, index) for index, table in enumerate(chains)]
        if not self.chains:
            raise SpecError("the DFT spec names no chain")
        names = [chain.name for chain in self.chains]
        if len(set(names)) != len(names):
            raise SpecError("chain names are not unique")

        shift = _require(data, "shift", dict, "top level")
        self.shift_period_ns = _require(shift, "period_ns", float, "[shift]")

        corners = _require(data, "corner", list, "top level")
        if not corners:
            raise SpecError("the DFT spec names no corner")
        self.liberty = []
        for pattern in _require(corners[0], "liberty", list, "[[corner]] 0"):
            if not isinstance(pattern, str):
                raise SpecError("[[corner]] 0: liberty entries must be strings")
            expanded = _expand(pattern, base)
            matches = sorted(glob.glob(expanded)) if any(c in expanded for c in "*?[") else [expanded]
            if not matches or not all(os.path.isfile(match) for match in matches):
                raise SpecError(f"Liberty file {pattern} not found")
            self.liberty.extend(matches)

        self.scan_cells = [ScanCell(table, index)
                           for index, table in enumerate(_require(data, "scan_cell", list, "top level"))]

        cells = _require(data, "cells", dict, "top level")
        self.lockup_high = _require(cells, "lockup_high", str, "[cells]")
        self.lockup_low = _require(cells, "lockup_low", str, "[cells]")
        latch_pins = _require(cells, "latch_pins", dict, "[cells]")
        self.latch_data = _require(latch_pins, "data", str, "[cells] latch_pins")
        self.latch_clock = _require(latch_pins, "clock", str, "[cells] latch_pins")
        self.latch_output = _require(latch_pins, "output", str, "[cells] latch_pins")
        self.delay_cells = list(cells.get("delay", []))
        self.buffer_cells = list(cells.get("buffer", []))

        # Lockup pins and ties
        self.lockup_pins = {}
        self.lockup_ties = {}
        for phase in ("high", "low"):
            master = self.lockup_high if phase == "high" else self.lockup_low
            own = cells.get(f"lockup_{phase}_pins")
            if own is not None:
                if not isinstance(own, dict):
                    raise SpecError(f"[cells]: key lockup_{phase}_pins must be dict")
                where = f"[cells] lockup_{phase}_pins"
                self.lockup_pins[master] = {key: _require(own, key, str, where) for key in ("data", "clock", "output")}
            else:
                self.lockup_pins[master] = {"data": self.latch_data, "clock": self.latch_clock,
                                            "output": self.latch_output}
            ties = cells.get(f"lockup_{phase}_ties", {})
            if not isinstance(ties, dict):
                raise SpecError(f"[cells]: key lockup_{phase}_ties must be dict")
            for pin, value in ties.items():
                if isinstance(value, bool) or value not in (0, 1):
                    raise SpecError(f"[cells] lockup_{phase}_ties: {pin} must be 0 or 1")
            self.lockup_ties[master] = dict(ties)

        # Tester budgets
        self.tester = None
        if "tester" in data:
            tester = _require(data, "tester", dict, "top level")
            self.tester = {key: _require(tester, key, float, "[tester]")
                           for key in ("input_max_ns", "input_min_ns", "output_max_ns", "output_min_ns")}

    def scan_cell(self, master):
        for cell in self.scan_cells:
            if glob_match(master, cell.masters):
                return cell
        return None

    def ties(self, master):
        """{pin: 0 or 1} that the spec ties on a lockup master, empty for any other."""
        for pattern, ties in self.lockup_ties.items():
            if glob_match(master, pattern):
                return ties
        return {}

    def is_lockup(self, master):
        return glob_match(master, self.lockup_high) or glob_match(master, self.lockup_low)

    def chain_ports(self):
        return {chain.scan_in for chain in self.chains}, {chain.scan_out for chain in self.chains}
