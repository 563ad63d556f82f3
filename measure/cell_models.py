# ------------------------------------------------------------------
# cell_models.py  Verilog cell models written from Liberty
# ------------------------------------------------------------------

import glob
import os
import re

from liberty import Expression, LibertyError

# Storage elements update this long after their clock so that every flop on a zero-delay
# clock tree samples before any scan output moves, whatever the tree's depth.
OUTPUT_DELAY_NS = 0.01


def _name(text):
    return text if re.fullmatch(r"[A-Za-z_][\w$]*", text) else f"\\{text} "


def _header(cell):
    pins = [pin for pin in cell.pins if cell.pins[pin].direction != "internal"]
    lines = [f"module {_name(cell.name)} ({', '.join(_name(pin) for pin in pins)});"]
    for pin in pins:
        direction = cell.pins[pin].direction
        if direction not in ("input", "output", "inout"):
            raise LibertyError(f"cell {cell.name}: pin {pin} has no direction")
        lines.append(f"  {direction} {_name(pin)};")
    return lines


def _rename(states):
    return lambda name: states.get(name, _name(name))


def combinational(cell):
    lines = _header(cell)
    for pin in cell.outputs():
        function = cell.pins[pin].function
        lines.append(f"  assign {_name(pin)} = {Expression(function).verilog(_rename({}))};")
    lines.append("endmodule")
    return "\n".join(lines)


def flop(cell):
    storage = cell.flops[0]
    if len(cell.flops) > 1:
        raise LibertyError(f"cell {cell.name}: more than one ff group")
    state, inverse = storage["names"][0], storage["names"][1] if len(storage["names"]) > 1 else None
    states = {state: "state"}
    if inverse:
        states[inverse] = "state_inverse"
    rename = _rename(states)
    lines = _header(cell)
    lines.append("  reg state;")
    if inverse:
        lines.append("  wire state_inverse = ~state;")
    events = []
    clock = Expression(storage["clocked_on"])
    sense = clock.single_variable_sense()
    if sense is not None:
        events.append(f"{'negedge' if sense[1] else 'posedge'} {_name(sense[0])}")
    else:
        lines.append(f"  wire clock_event = {clock.verilog(rename)};")
        events.append("posedge clock_event")
    body = f"state <= #{OUTPUT_DELAY_NS} {Expression(storage['next_state']).verilog(rename)};"
    for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
        if key in storage:
            lines.append(f"  wire {key}_active = {Expression(storage[key]).verilog(rename)};")
            events.append(f"posedge {key}_active")
            body = f"if ({key}_active) state <= #{OUTPUT_DELAY_NS} {value}; else {body}"
    lines.append(f"  always @({' or '.join(events)}) {body}")
    for pin in cell.outputs():
        function = cell.pins[pin].function
        if function is None:
            raise LibertyError(f"cell {cell.name}: output {pin} has no function")
        lines.append(f"  assign {_name(pin)} = {Expression(function).verilog(rename)};")
    lines.append("endmodule")
    return "\n".join(lines)


def latch(cell):
    storage = cell.latches[0]
    if len(cell.latches) > 1:
        raise LibertyError(f"cell {cell.name}: more than one latch group")
    state, inverse = storage["names"][0], storage["names"][1] if len(storage["names"]) > 1 else None
    states = {state: "state"}
    if inverse:
        states[inverse] = "state_inverse"
    rename = _rename(states)
    lines = _header(cell)
    lines.append("  reg state;")
    if inverse:
        lines.append("  wire state_inverse = ~state;")
    body = (f"if ({Expression(storage['enable']).verilog(rename)}) "
            f"state = {Expression(storage['data_in']).verilog(rename)};")
    for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
        if key in storage:
            body = f"if ({Expression(storage[key]).verilog(rename)}) state = {value}; else {body}"
    lines.append(f"  always_latch {body}")
    for pin in cell.outputs():
        function = cell.pins[pin].function
        if function is None:
            raise LibertyError(f"cell {cell.name}: output {pin} has no function")
        lines.append(f"  assign #{OUTPUT_DELAY_NS} {_name(pin)} = {Expression(function).verilog(rename)};")
    lines.append("endmodule")
    return "\n".join(lines)


def clock_gate(cell):
    clock = cell.gate_pin("clock")
    output = cell.gate_pin("out")
    enables = [pin.name for pin in cell.pins.values() if pin.gate_role in ("enable", "test")]
    if not clock or not output or not enables:
        raise LibertyError(f"cell {cell.name}: clock gate pins are not marked in Liberty")
    kind = cell.clock_gating or ""
    enable = " | ".join(_name(pin) for pin in enables)
    lines = _header(cell)
    lines.append("  reg enabled;")
    if kind.startswith("latch_posedge"):
        lines.append(f"  always_latch if (!{_name(clock)}) enabled = {enable};")
        lines.append(f"  assign {_name(output)} = {_name(clock)} & enabled;")
    elif kind.startswith("latch_negedge"):
        lines.append(f"  always_latch if ({_name(clock)}) enabled = {enable};")
        lines.append(f"  assign {_name(output)} = {_name(clock)} | ~enabled;")
    else:
        raise LibertyError(f"cell {cell.name}: clock gating kind {kind!r} has no model here")
    lines.append("endmodule")
    return "\n".join(lines)


def model(cell):
    if cell.kind == "flop":
        return flop(cell)
    if cell.kind == "latch":
        return latch(cell)
    if cell.kind == "clock_gate":
        return clock_gate(cell)
    if cell.kind in ("combinational", "buffer", "inverter", "constant"):
        return combinational(cell)
    raise LibertyError(f"cell {cell.name} has no Liberty function to model")


# ------------------------------------------------------------------
# Verilog model files
# ------------------------------------------------------------------

class ModelIndex:
    """Module texts found in Verilog model files, by module name."""

    def __init__(self, locations):
        self.files = {}
        self.primitive_files = {}
        for location in locations:
            paths = sorted(glob.glob(os.path.join(location, "*.v")) + glob.glob(os.path.join(location, "*.sv"))) \
                if os.path.isdir(location) else [location]
            for path in paths:
                try:
                    with open(path, errors="replace") as handle:
                        text = handle.read()
                except OSError:
                    continue
                for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
                    self.files.setdefault(name, path)
                for name in re.findall(r"^\s*primitive\s+(\w+)", text, flags=re.M):
                    self.primitive_files.setdefault(name, path)
        self._texts = {}

    def text(self, name):
        path = self.files.get(name)
        if path is None:
            return None
        if path not in self._texts:
            with open(path, errors="replace") as handle:
                self._texts[path] = handle.read()
        match = re.search(rf"^\s*module\s+{re.escape(name)}\b.*?^\s*endmodule\b", self._texts[path],
                          flags=re.M | re.S)
        return match.group(0) if match else None

    # IHP's cell models build their logic from user-defined primitives
    # (ihp_mux2 in sg13g2_mux2_1), and its SRAM models from a shared core
    # module in another file, so both must be written beside them.
    def dependencies(self, module_text):
        """{name: text} of the modules and primitives that a module instantiates, at any depth."""
        found = {}
        pending = [module_text]
        while pending:
            text = pending.pop()
            for name in set(re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\(|\()", text, flags=re.M)):
                if name in found:
                    continue
                if name in self.primitive_files:
                    body = self._block(self.primitive_files[name], "primitive", name)
                elif name in self.files:
                    body = self._block(self.files[name], "module", name)
                else:
                    continue
                if body is not None:
                    found[name] = body
                    pending.append(body)
        return found

    def _block(self, path, kind, name):
        if path not in self._texts:
            with open(path, errors="replace") as handle:
                self._texts[path] = handle.read()
        match = re.search(rf"^\s*{kind}\s+{re.escape(name)}\b.*?^\s*end{kind}\b", self._texts[path],
                          flags=re.M | re.S)
        return match.group(0) if match else None
