#!/usr/bin/env python3
# ------------------------------------------------------------------
# capture_equiv.py  capture-mode equivalence of stitched and unstitched
# ------------------------------------------------------------------

import json
import os
import re
import subprocess

import chains
from dft_spec import Spec
from inputs import EXIT_CLEAN, EXIT_FINDINGS, ToolError, help_parser, require_tool, run
from liberty import Expression, Library
from netlist import CONSTANT_0, CONSTANT_1, read_verilog

USAGE = """\
capture_equiv.py STITCHED UNSTITCHED --spec DFT.toml --out DIR [--liberty FILE ...]
                 [--timeout S]

Proves that a stitched flat netlist does in capture mode what the unstitched one does.
First the chains of the stitched netlist are traced as trace_chains.py traces them, and
the lockup latches on them and the buffers, delay cells and inverters that drive nothing
but the scan path are removed; every other cell of the stitched netlist stays. Both
netlists are then cut at every storage element and macro by name: a flop or latch
becomes a free input (its state) and observed points (its next-state and clock functions
from Liberty, which for a scan flop is the scan mux itself), a clock gate or macro
becomes free inputs at its outputs and observed points at its inputs. Scan enable is
tied to 0, test mode is left free, the scan-out ports are not compared, and a net with
no driver reads 0. Yosys builds the miter of the two cut netlists and ABC (iprove)
proves it. Points that exist in one netlist only are findings.

Exit status: 0 proved equal; 1 not equal, or points that do not match; 2 an input that
cannot be read; 3 Yosys or ABC failed, timed out or left the proof undecided."""


# ------------------------------------------------------------------
# Cells added by the stitch
# ------------------------------------------------------------------

def stitch_cells(design, library, spec):
    """Lockup latches on the traced chains, and buffers whose whole fanout is the scan path."""
    tracer = chains.Tracer(design, library, spec)
    removed = {}
    problems = []
    for chain in spec.chains:
        trace = tracer.trace(chain)
        problems += [f"chain {chain.name}: {text}" for text in trace.errors]
        hops = [(step.through, ("pin", step.name, step.in_pin)) for step in trace.steps]
        hops.append((trace.end_through, ("port", trace.end_port)))
        for step in trace.steps:
            if step.kind == "latch":
                removed[step.name] = "lockup latch"

        # A buffer serves only the scan path when its one load is the next cell of the path
        # and every cell after it up to the scan input serves only the scan path too.
        for through, sink in hops:
            expected = sink
            for name, _, _ in reversed(through):
                role = tracer.roles.role(name)
                output = design.net_of(name, role["out"])
                entry = design.nets.get(output)
                loads = (entry.loads + entry.unknown) if entry else []
                if loads != [expected]:
                    break
                removed[name] = "scan-only cell"
                expected = ("pin", name, role["in"])
    return removed, problems


# ------------------------------------------------------------------
# Cut netlist
# ------------------------------------------------------------------

class Cut:
    """A netlist cut at its storage elements: free inputs, observed points, and the logic between."""

    def __init__(self, design, library, spec, removed):
        self.design = design
        self.library = library
        self.inputs = {}
        self.observed = {}
        self.assigns = []
        self.net_names = {}
        self.floating = set()
        self._build(spec, removed)

    def net(self, name):
        if name is None:
            return "1'b0"
        name = self.design.find(name)
        if name == CONSTANT_0:
            return "1'b0"
        if name == CONSTANT_1:
            return "1'b1"
        if name not in self.net_names:
            self.net_names[name] = f"n{len(self.net_names)}"
        return self.net_names[name]

    def _pin_net(self, instance, pin):
        net = instance.pins.get(pin)
        if net is None:
            self.floating.add((instance.name, pin))
        return self.net(net)

    def _build(self, spec, removed):
        design = self.design
        scan_outs = {chain.scan_out for chain in spec.chains}
        driven = set()

        for port, direction in design.ports.items():
            if direction == "input":
                if port == spec.scan_enable:
                    self.assigns.append(f"assign {self.net(port)} = 1'b0;")
                else:
                    self.inputs[f"port {port}"] = ("net", self.net(port))
                driven.add(design.find(port))
            elif direction == "output" and port not in scan_outs:
                self.observed[f"port {port}"] = self.net(port)

        for name in sorted(design.instances):
            if name in removed:
                continue
            instance = design.instances[name]
            cell = self.library.cell(instance.master)
            if cell is None:
                if instance.pins:
                    raise ToolError(f"no Liberty cell for {instance.master} ({name})")
                continue
            pin_net = lambda pin: self._pin_net(instance, pin)
            if cell.kind in ("combinational", "buffer", "inverter", "constant"):
                for pin in cell.outputs():
                    if pin in instance.pins:
                        target = self.net(instance.pins[pin])
                        expression = Expression(cell.pins[pin].function).verilog(pin_net)
                        self.assigns.append(f"assign {target} = {expression};")
                        driven.add(design.find(instance.pins[pin]))
            elif cell.kind in ("flop", "latch"):
                storage = cell.storage()
                state_net = f"s{len(self.inputs)}"
                self.inputs[f"state {name}"] = ("state", state_net)
                names = storage["names"]
                variables = {names[0]: state_net}
                if len(names) > 1:
                    variables[names[1]] = f"(~{state_net})"
                rename_state = lambda variable: variables.get(variable) or pin_net(variable)
                if cell.kind == "flop":
                    self.observed[f"next {name}"] = Expression(storage["next_state"]).verilog(rename_state)
                    self.observed[f"clock {name}"] = Expression(storage["clocked_on"]).verilog(rename_state)
                else:
                    self.observed[f"data {name}"] = Expression(storage["data_in"]).verilog(rename_state)
                    self.observed[f"enable {name}"] = Expression(storage["enable"]).verilog(rename_state)
                for key in ("clear", "preset"):
                    if key in storage:
                        self.observed[f"{key} {name}"] = Expression(storage[key]).verilog(rename_state)
                for pin in cell.outputs():
                    if pin in instance.pins:
                        function = cell.pins[pin].function
                        if function is None:
                            raise ToolError(f"output {pin} of {instance.master} has no function")
                        target = self.net(instance.pins[pin])
                        self.assigns.append(f"assign {target} = {Expression(function).verilog(rename_state)};")
                        driven.add(design.find(instance.pins[pin]))
            else:
                for pin in cell.inputs():
                    self.observed[f"input {name}/{pin}"] = pin_net(pin)
                for pin in cell.outputs():
                    if pin in instance.pins:
                        self.inputs[f"output {name}/{pin}"] = ("net", self.net(instance.pins[pin]))
                        driven.add(design.find(instance.pins[pin]))

        for name, label in list(self.net_names.items()):
            if name not in driven:
                self.assigns.append(f"assign {label} = 1'b0;")

    def module(self, module_name, input_names, observed_names):
        ports = list(input_names.values()) + list(observed_names.values())
        lines = [f"module {module_name} ({', '.join(ports)});"]
        lines += [f"  input {port};" for port in input_names.values()]
        lines += [f"  output {port};" for port in observed_names.values()]
        lines += [f"  wire {label};" for label in self.net_names.values()]
        for key, port in input_names.items():
            if key in self.inputs:
                kind, label = self.inputs[key]
                lines.append(f"  assign {label} = {port};" if kind == "net" else f"  wire {label} = {port};")
        for key, port in observed_names.items():
            lines.append(f"  assign {port} = {self.observed[key]};")
        lines += ["  " + text for text in self.assigns]
        lines.append("endmodule")
        return "\n".join(lines)


# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------

def prove(out, timeout):
    yosys = require_tool("yosys")
    abc = require_tool("yosys-abc")
    script = os.path.join(out, "miter.ys")
    aiger = os.path.join(out, "miter.aig")
    with open(script, "w") as handle:
        handle.write(f"read_verilog {os.path.join(out, 'cut.v')}\n"
                     "miter -equiv -flatten unstitched stitched miter\n"
                     "hierarchy -top miter\n"
                     "flatten\n"
                     "techmap\n"
                     "opt -fast\n"
                     "aigmap\n"
                     f"write_aiger -zinit {aiger}\n")
    try:
        result = subprocess.run([yosys, "-q", "-l", os.path.join(out, "yosys.log"), "-s", script],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ToolError(f"Yosys ran past {timeout} s")
    if result.returncode != 0 or not os.path.isfile(aiger):
        raise ToolError(f"Yosys failed to build the miter (see {out}/yosys.log)")
    try:
        result = subprocess.run([abc, "-c", f"read_aiger {aiger}; strash; print_stats; iprove"],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ToolError(f"ABC ran past {timeout} s: the proof is undecided")
    with open(os.path.join(out, "abc.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ToolError(f"ABC failed (see {out}/abc.log)")
    if re.search(r"^UNSATISFIABLE", result.stdout, flags=re.M):
        return True
    if re.search(r"^SATISFIABLE", result.stdout, flags=re.M):
        return False
    raise ToolError(f"ABC left the proof undecided (see {out}/abc.log)")


def differing_points(out, observed_names, timeout):
    """Names of the observed points that a counterexample tells apart."""
    yosys = require_tool("yosys")
    script = (f"read_verilog {os.path.join(out, 'cut.v')}; "
              "miter -equiv -flatten -make_outputs unstitched stitched miter; hierarchy -top miter; flatten; "
              "sat -prove trigger 0 -show-outputs -timeout 120")
    try:
        result = subprocess.run([yosys, "-p", script], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return []
    values = {}
    for match in re.finditer(r"\\(gold|gate)_(\w+)\s+\S+\s+\S+\s+([01])\s*$", result.stdout, flags=re.M):
        values.setdefault(match.group(2), {})[match.group(1)] = match.group(3)
    by_port = {port: key for key, port in observed_names.items()}
    return sorted(by_port[port] for port, pair in values.items()
                  if port in by_port and len(pair) == 2 and pair["gold"] != pair["gate"])


def main():
    parser = help_parser(USAGE)
    parser.add_argument("stitched")
    parser.add_argument("unstitched")
    parser.add_argument("--spec", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    spec = Spec(arguments.spec)
    library = Library(arguments.liberty or spec.liberty)
    stitched = read_verilog(arguments.stitched, spec.design).connect(library)
    unstitched = read_verilog(arguments.unstitched, spec.design).connect(library)
    os.makedirs(arguments.out, exist_ok=True)

    removed, problems = stitch_cells(stitched, library, spec)
    latches = sorted(name for name, why in removed.items() if why == "lockup latch")
    others = sorted(name for name, why in removed.items() if why != "lockup latch")
    print(f"removed from the stitched netlist: {len(latches)} lockup latches, {len(others)} scan-only cells")
    for text in problems:
        print(f"note: {text}")

    gate = Cut(stitched, library, spec, removed)
    gold = Cut(unstitched, library, spec, {})
    findings = []
    for key in sorted(set(gold.observed) - set(gate.observed)):
        findings.append(f"{key} exists only in the unstitched netlist")
    for key in sorted(set(gate.observed) - set(gold.observed)):
        findings.append(f"{key} exists only in the stitched netlist")
    for key in sorted(set(gold.inputs) ^ set(gate.inputs)):
        if not key.startswith("state "):
            side = "unstitched" if key in gold.inputs else "stitched"
            findings.append(f"{key} exists only in the {side} netlist")

    input_keys = sorted(set(gold.inputs) | set(gate.inputs))
    observed_keys = sorted(set(gold.observed) & set(gate.observed))
    input_names = {key: f"in_{index}" for index, key in enumerate(input_keys)}
    observed_names = {key: f"out_{index}" for index, key in enumerate(observed_keys)}
    with open(os.path.join(arguments.out, "cut.v"), "w") as handle:
        handle.write("// Cut netlists for the capture-mode proof, written by measure/capture_equiv.py.\n")
        handle.write(gold.module("unstitched", input_names, observed_names) + "\n\n")
        handle.write(gate.module("stitched", input_names, observed_names) + "\n")
    with open(os.path.join(arguments.out, "points.json"), "w") as handle:
        json.dump({"inputs": input_names, "observed": observed_names, "removed": removed}, handle, indent=1)

    registers = sum(1 for key in observed_keys if key.startswith("next "))
    print(f"compared: {registers} flops, {sum(1 for key in observed_keys if key.startswith('data '))} latches, "
          f"{sum(1 for key in observed_keys if key.startswith('input '))} macro and gate inputs, "
          f"{sum(1 for key in observed_keys if key.startswith('port '))} outputs; "
          f"{len(input_keys)} free inputs")
    if gold.floating or gate.floating:
        print(f"note: unconnected cell inputs read 0 ({len(gold.floating)} unstitched, "
              f"{len(gate.floating)} stitched)")

    equal = prove(arguments.out, arguments.timeout)
    if not equal:
        points = differing_points(arguments.out, observed_names, arguments.timeout)
        findings.append("the capture-mode logic differs" +
                        (f" at {', '.join(points[:8])}" if points else ""))
    for text in findings:
        print(f"finding: {text}")
    print(f"capture_equiv: {'PASS' if not findings else 'FAIL'} "
          f"(proof {'equal' if equal else 'NOT equal'}, {len(findings)} findings)")
    return EXIT_FINDINGS if findings else EXIT_CLEAN


if __name__ == "__main__":
    run(main)
