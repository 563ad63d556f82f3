#!/usr/bin/env python3
# ------------------------------------------------------------------
# shift_sim.py  Verilator shift test of every chain at once
# ------------------------------------------------------------------

import json
import os
import re
import subprocess
import sys

import cell_models
import scandef
import trace_chains
from inputs import EXIT_CLEAN, EXIT_FINDINGS, EXIT_INPUT, ToolError, help_parser, load, require_tool, run

USAGE = """\
shift_sim.py NETLIST --scandef FILE --spec DFT.toml --out DIR [--run] [--margin N]
             [--seeds N] [--jobs N] [--hold PORT=0|1 ...] [--cell-models PATH ...]
             [--liberty FILE ...]

Writes a Verilator testbench for a flat gate-level netlist. It holds test mode and scan
enable at 1 and every other input at 0 or at its --hold value, runs the shift clock at the
DFT spec's shift period and drives a distinct pseudo-random sequence (a 16-bit LFSR seeded
per chain) into every scan-in port at once, for the longest chain's length plus --margin
cycles (default 64). Inputs change and outputs are sampled a quarter period before each
rising shift edge, so every chain of L flops, falling-edge sections first, returns its
sequence at its scan-out port L cycles later, inverted when the chain's scan path inverts
an odd number of times. L is the chain's flop count in the SCANDEF and the parity comes
from the netlist trace.

Cell models: storage cells and clock gates are written from their Liberty functions with
a 10 ps output delay (the platform's own sequential models read their inputs through nets
that only specify blocks drive, and Verilator ignores those); other cells come from the
Verilog models under --cell-models (default: the platform's verilog/stdcell and verilog
folders, found from the Liberty paths), else from Liberty. Macros need a model file there.
Files go into --out; --run also builds with Verilator (--x-assign unique --x-initial
unique) and runs --seeds random starts (default 2).

Prints one line per chain (PASS or FAIL). Exit status: 0 every chain passes; 1 a chain
fails; 2 an input that cannot be read; 3 Verilator failed or printed no verdict."""

TESTBENCH = "measure_shift_tb"


# ------------------------------------------------------------------
# Expected behaviour per chain
# ------------------------------------------------------------------

def expectations(spec, library, design, scandef_path):
    traces, report = trace_chains.measure(spec, library, design, scandef_path)
    _, entries = scandef.read(scandef_path)
    assembled, _ = scandef.assemble(entries)
    by_port = {chain["scan_in"]: chain for chain in assembled}
    expected = []
    for index, chain in enumerate(spec.chains):
        listed = by_port.get(chain.scan_in)
        length = sum(len(entry.members()) for entry in listed["entries"]) if listed else None
        trace = traces[chain.name]
        complete = trace.complete()
        expected.append({
            "name": chain.name,
            "index": index,
            "scan_in": chain.scan_in,
            "scan_out": chain.scan_out,
            "length": length,
            "parity": trace.inversions % 2 if complete else None,
            "traced_length": len(trace.flops()),
        })
    return expected, report


# ------------------------------------------------------------------
# Models
# ------------------------------------------------------------------

def default_model_locations(liberty_paths):
    locations = []
    for path in liberty_paths:
        match = re.search(r"^(.*/platforms/[^/]+)/", path)
        if match:
            for folder in ("verilog/stdcell", "verilog"):
                location = os.path.join(match.group(1), folder)
                if os.path.isdir(location) and location not in locations:
                    locations.append(location)
    return locations


def write_models(design, library, locations, path):
    index = cell_models.ModelIndex(locations)
    texts = []
    needed = {}
    sources = {}
    pinless = {instance.master for instance in design.instances.values()}
    pinless -= {instance.master for instance in design.instances.values() if instance.pins}
    for master in sorted({instance.master for instance in design.instances.values()}):
        cell = library.cell(master)
        if cell is not None and cell.kind in ("flop", "latch", "clock_gate"):
            texts.append(cell_models.model(cell))
            sources[master] = "Liberty"
            continue
        text = index.text(master)
        if text is not None:
            texts.append(text)
            needed.update(index.dependencies(text))
            sources[master] = index.files[master]
            continue
        if cell is not None and cell.kind != "other":
            texts.append(cell_models.model(cell))
            sources[master] = "Liberty"
            continue
        if master in pinless:
            texts.append(f"module {master};\nendmodule")
            sources[master] = "empty, no pins connected"
            continue
        raise ToolError(f"no simulation model for {master} (searched {', '.join(locations) or 'nothing'})")
    with open(path, "w") as handle:
        handle.write("// Cell models for the shift test, written by measure/shift_sim.py.\n")
        handle.write("`timescale 1ns/1ps\n\n")
        extra = [needed[name] for name in sorted(needed) if name not in sources]
        handle.write("\n\n".join(extra + texts) + "\n")
    return sources


# ------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------

def _port_reference(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return name if match is None else f"{match.group(1)}[{match.group(2)}]"


def write_testbench(spec, design, expected, margin, holds, path):
    cycles = max(chain["length"] for chain in expected) + margin
    period = spec.shift_period_ns
    lines = [
        "// Shift test of every chain at once, written by measure/shift_sim.py.",
        "`timescale 1ns/1ps",
        f"module {TESTBENCH};",
        f"  localparam integer CYCLES = {cycles};",
        "",
    ]

    # ports
    connections = []
    for name in design.port_order:
        direction, declared = design.port_buses[name]
        width = "" if declared is None else f"[{declared[0]}:{declared[1]}] "
        if direction == "input":
            value = "'1" if holds.get(name) else "'0"
            lines.append(f"  reg {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f"    .{name}({name})")
    lines += [f"  {design.name} dut (", ",\n".join(connections), "  );", ""]

    # chain state
    for chain in expected:
        tag = f"chain_{chain['index']}"
        seed = (0xACE1 + 0x3C5 * chain["index"]) & 0xFFFF or 1
        lines += [
            f"  reg [15:0] {tag}_lfsr = 16'h{seed:04x};",
            f"  reg [CYCLES-1:0] {tag}_sent;",
            f"  reg [CYCLES-1:0] {tag}_seen;",
            f"  integer {tag}_mismatches;",
            f"  integer {tag}_first;",
        ]
    lines += ["  integer cycle;", ""]

    # clock
    # The shift clock starts low and rises at half a period, so the loop below, which starts
    # at a quarter period, changes inputs and samples outputs a quarter period before each rise.
    lines += [f"  always #{period / 2:.4f} {spec.shift_clock} = ~{spec.shift_clock};", ""]

    # stimulus and sampling
    lines += [
        "  initial begin",
        f"    {spec.test_mode} = 1'b1;",
        f"    {spec.scan_enable} = 1'b1;",
        f"    #{0.25 * period:.4f};",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
    ]
    for chain in expected:
        tag = f"chain_{chain['index']}"
        lines.append(f"      {tag}_seen[cycle] = {_port_reference(chain['scan_out'])};")
    for chain in expected:
        tag = f"chain_{chain['index']}"
        lines += [
            f"      {tag}_lfsr = {{1'b0, {tag}_lfsr[15:1]}} ^ ({tag}_lfsr[0] ? 16'hb400 : 16'h0000);",
            f"      {tag}_sent[cycle] = {tag}_lfsr[0];",
            f"      {_port_reference(chain['scan_in'])} = {tag}_sent[cycle];",
        ]
    lines += [f"      #{period:.4f};", "    end", ""]

    # verdict
    for chain in expected:
        tag = f"chain_{chain['index']}"
        length, parity = chain["length"], chain["parity"] or 0
        lines += [
            f"    {tag}_mismatches = 0;",
            f"    {tag}_first = -1;",
            f"    for (cycle = {length}; cycle < CYCLES; cycle = cycle + 1)",
            f"      if ({tag}_seen[cycle] !== ({tag}_sent[cycle - {length}] ^ 1'b{parity})) begin",
            f"        {tag}_mismatches = {tag}_mismatches + 1;",
            f"        if ({tag}_first < 0) {tag}_first = cycle;",
            "      end",
            f"    $display(\"SHIFT chain={chain['name']} length={length} parity={parity} compared=%0d "
            f"mismatches=%0d first=%0d result=%s\", CYCLES - {length}, {tag}_mismatches, {tag}_first, "
            f"{tag}_mismatches == 0 ? \"PASS\" : \"FAIL\");",
        ]
    lines += ["    $display(\"SHIFT DONE\");", "    $finish;", "  end", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return cycles


# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

def build(out, netlist, jobs, timeout):
    verilator = require_tool("verilator")
    command = [verilator, "--binary", "--timing", "-j", str(jobs), "--top-module", TESTBENCH,
               "--Mdir", os.path.join(out, "obj"), "--x-assign", "unique", "--x-initial", "unique",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               os.path.join(out, "tb.sv"), os.path.join(out, "cells.v"), os.path.abspath(netlist)]
    with open(os.path.join(out, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ToolError(f"Verilator build ran past {timeout} s (see {out}/build.log)")
    binary = os.path.join(out, "obj", f"V{TESTBENCH}")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise ToolError(f"Verilator build failed (see {out}/build.log)")
    return binary


def simulate(binary, out, seed, timeout):
    log_path = os.path.join(out, f"run_seed{seed}.log")
    command = [binary, f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ToolError(f"simulation with seed {seed} ran past {timeout} s")
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    verdicts = {}
    done = False
    for line in result.stdout.splitlines():
        if line.strip() == "SHIFT DONE":
            done = True
        match = re.match(r"SHIFT chain=(\S+) length=(\d+) parity=(\d) compared=(\d+) mismatches=(\d+) "
                         r"first=(-?\d+) result=(PASS|FAIL)$", line.strip())
        if match:
            verdicts[match.group(1)] = {"compared": int(match.group(4)), "mismatches": int(match.group(5)),
                                        "first": int(match.group(6)), "result": match.group(7)}
    if result.returncode != 0 or not done:
        raise ToolError(f"simulation with seed {seed} ended without a verdict (see {log_path})")
    return verdicts


def main():
    parser = help_parser(USAGE)
    parser.add_argument("netlist")
    parser.add_argument("--scandef", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", action="store_true")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--cell-models", action="append")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=1800)
    parser.add_argument("--hold", action="append", default=[])
    arguments = parser.parse_args()

    spec, library, design = load(arguments.spec, arguments.netlist, arguments.liberty)
    holds = {}
    for text in arguments.hold:
        name, _, value = text.partition("=")
        if value not in ("0", "1") or design.port_buses.get(name, ("",))[0] != "input":
            print(f"shift_sim.py: error: --hold {text} does not name an input port and 0 or 1", file=sys.stderr)
            return EXIT_INPUT
        holds[name] = value == "1"
    expected, trace_report = expectations(spec, library, design, arguments.scandef)
    os.makedirs(arguments.out, exist_ok=True)

    problems = []
    for chain in expected:
        if chain["length"] is None:
            problems.append(f"chain {chain['name']}: no SCANDEF chain starts at {chain['scan_in']}")
        if chain["parity"] is None:
            problems.append(f"chain {chain['name']}: the netlist trace does not reach {chain['scan_out']}, "
                            f"so its inversion parity is unknown")
    if problems:
        for text in problems:
            print(f"finding: {text}")
        print("shift_sim: FAIL (no testbench written)")
        return EXIT_FINDINGS

    locations = arguments.cell_models or default_model_locations(library.paths)
    sources = write_models(design, library, locations, os.path.join(arguments.out, "cells.v"))
    cycles = write_testbench(spec, design, expected, arguments.margin, holds, os.path.join(arguments.out, "tb.sv"))
    with open(os.path.join(arguments.out, "models.json"), "w") as handle:
        json.dump(sources, handle, indent=1)
    print(f"testbench {arguments.out}/tb.sv: {len(expected)} chains, {cycles} shift cycles "
          f"at {spec.shift_period_ns} ns")
    if not arguments.run:
        print("shift_sim: testbench written, not run (no --run)")
        return EXIT_CLEAN

    binary = build(arguments.out, arguments.netlist, arguments.jobs, arguments.build_timeout)
    failures = 0
    results = {}
    for seed in range(1, arguments.seeds + 1):
        verdicts = simulate(binary, arguments.out, seed, arguments.run_timeout)
        for chain in expected:
            verdict = verdicts.get(chain["name"])
            if verdict is None:
                raise ToolError(f"simulation with seed {seed} gave no verdict for chain {chain['name']}")
            results.setdefault(chain["name"], []).append(verdict)

    for chain in expected:
        runs = results[chain["name"]]
        passed = all(verdict["result"] == "PASS" for verdict in runs)
        failures += 0 if passed else 1
        worst = max(runs, key=lambda verdict: verdict["mismatches"])
        detail = "" if passed else f", {worst['mismatches']} mismatches from cycle {worst['first']}"
        print(f"chain {chain['name']:<12} length {chain['length']:>5}  parity {chain['parity']}  "
              f"{len(runs)} runs of {worst['compared']} bits  {'PASS' if passed else 'FAIL'}{detail}")
    print(f"shift_sim: {'PASS' if not failures else 'FAIL'} ({failures} of {len(expected)} chains fail)")
    with open(os.path.join(arguments.out, "result.json"), "w") as handle:
        json.dump({"format": "measure-shift 1", "design": design.name, "chains": expected, "runs": results,
                   "trace_findings": trace_report["findings"],
                   "result": "fail" if failures else "pass"}, handle, indent=1)
    return EXIT_FINDINGS if failures else EXIT_CLEAN


if __name__ == "__main__":
    run(main)
