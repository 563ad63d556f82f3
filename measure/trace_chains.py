#!/usr/bin/env python3
# ------------------------------------------------------------------
# trace_chains.py  chains traced in a netlist against the SCANDEF
# ------------------------------------------------------------------

import json

import chains
import scandef
from inputs import EXIT_CLEAN, EXIT_FINDINGS, help_parser, load, run

USAGE = """\
trace_chains.py NETLIST --scandef FILE --spec DFT.toml [--json OUT] [--liberty FILE ...]
                [--allow-unbalanced]

Traces every chain of the DFT spec in a flat gate-level netlist, from its scan-in port
through scan inputs (the scan cells' scan input, a latch's data input, the input of a
buffer, delay cell or inverter) to its scan-out port, and compares it with the SCANDEF:
the same flops in each entry, FLOATING in any order and ORDERED exactly, each entry
ending at its STOP flop, and a latch exactly where a START names one. Prints each
chain's length in flops, its latches, buffers and scan-path inversions, and the balance
against N/C. Liberty comes from the DFT spec's first corner unless --liberty is given.

Exit status: 0 every chain matches and is within one flop of N/C; 1 a finding (a
mismatch, a chain that does not reach its port, a fork, a loop, a flop on two chains,
a chain outside the balance); 2 an input that cannot be read.
--allow-unbalanced reports the balance without judging it (for a stock stitch)."""


def measure(spec, library, design, scandef_path):
    """Trace every chain and compare with the SCANDEF. Returns (traces, report)."""
    _, entries = scandef.read(scandef_path)
    matched, problems = chains.match_scandef(spec, entries)
    tracer = chains.Tracer(design, library, spec)
    traces = {}
    report_chains = []
    findings = list(problems)

    for chain in spec.chains:
        trace = tracer.trace(chain)
        traces[chain.name] = trace
        chain_findings = list(trace.errors)
        if chain.name in matched:
            chain_findings += chains.compare(trace, matched[chain.name], tracer.roles)
        findings += [f"chain {chain.name}: {text}" for text in chain_findings]
        through = [name for step in trace.steps for name, _, _ in step.through]
        through += [name for name, _, _ in trace.end_through]
        report_chains.append({
            "name": chain.name,
            "scan_in": chain.scan_in,
            "scan_out": chain.scan_out,
            "length": len(trace.flops()),
            "latches": [step.name for step in trace.latches()],
            "buffers": through,
            "inversions": trace.inversions,
            "parity": trace.inversions % 2,
            "complete": trace.complete(),
            "elements": [step.as_dict() for step in trace.steps],
            "findings": chain_findings,
        })

    traced = [[step.name for step in trace.flops()] for trace in traces.values()]
    for name in chains.duplicates(traced):
        findings.append(f"flop {name} is on two traced chains")
    listed = []
    for chain in matched.values():
        names = []
        for entry in chain["entries"]:
            names += entry.members()
        listed.append(names)
    for name in chains.duplicates(listed):
        findings.append(f"flop {name} is listed on two SCANDEF chains")

    on_chains = {step.name for trace in traces.values() for step in trace.steps}
    findings += chains.stray_links(design, tracer.roles, on_chains)
    off_chains = sum(1 for name in design.instances
                     if name not in on_chains and tracer.roles.role(name)["kind"] == "flop")

    lengths = {chain["name"]: chain["length"] for chain in report_chains}
    report = {
        "format": "measure-trace 1",
        "design": design.name,
        "chains": report_chains,
        "balance": chains.balance(lengths, len(spec.chains)),
        "scan_cells_off_chains": off_chains,
        "findings": findings,
    }
    return traces, report


def main():
    parser = help_parser(USAGE)
    parser.add_argument("netlist")
    parser.add_argument("--scandef", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--json")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--allow-unbalanced", action="store_true")
    arguments = parser.parse_args()

    spec, library, design = load(arguments.spec, arguments.netlist, arguments.liberty)
    _, report = measure(spec, library, design, arguments.scandef)

    balance = report["balance"]
    unbalanced = [name for name, ok in balance["within_one"].items() if not ok]
    findings = list(report["findings"])
    if unbalanced and not arguments.allow_unbalanced:
        findings.append(f"chains more than one flop from N/C = {balance['ideal']:.2f}: {', '.join(unbalanced)}")
    report["balance"]["judged"] = not arguments.allow_unbalanced
    report["result"] = "fail" if findings else "pass"
    report["findings"] = findings

    # chain table
    width = max([5] + [len(chain["name"]) for chain in report["chains"]])
    print(f"{'chain':<{width}}  {'scan_in':<14} {'scan_out':<14} {'flops':>6} {'latches':>7} "
          f"{'buffers':>7} {'invert':>6}  result")
    for chain in report["chains"]:
        result = "ok" if chain["complete"] and not chain["findings"] else "MISMATCH"
        print(f"{chain['name']:<{width}}  {chain['scan_in']:<14} {chain['scan_out']:<14} "
              f"{chain['length']:>6} {len(chain['latches']):>7} {len(chain['buffers']):>7} "
              f"{chain['inversions']:>6}  {result}")

    # balance
    print(f"balance: {balance['flops']} flops on {balance['chains']} chains, N/C = {balance['ideal']:.2f}, "
          f"shortest {balance['shortest']}, longest {balance['longest']}, "
          f"{'all within one flop' if not unbalanced else 'outside: ' + ', '.join(unbalanced)}"
          f"{'' if report['balance']['judged'] else ' (not judged: --allow-unbalanced)'}")

    print(f"scan cells on no chain: {report['scan_cells_off_chains']}")
    for text in findings:
        print(f"finding: {text}")
    print(f"trace_chains: {'PASS' if not findings else 'FAIL'} ({len(findings)} findings)")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(report, handle, indent=1)
    return EXIT_FINDINGS if findings else EXIT_CLEAN


if __name__ == "__main__":
    run(main)
