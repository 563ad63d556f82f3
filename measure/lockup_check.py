#!/usr/bin/env python3
# ------------------------------------------------------------------
# lockup_check.py  structural check of lockup latches and crossings
# ------------------------------------------------------------------

import json

import chains
import scandef
from inputs import EXIT_CLEAN, EXIT_FINDINGS, help_parser, load, run
from netlist import CONSTANT_0, CONSTANT_1

USAGE = """\
lockup_check.py NETLIST --scandef FILE --spec DFT.toml [--json OUT] [--liberty FILE ...]

Checks every latch found on a traced chain of a flat gate-level netlist:
  - it sits between the two flops of the crossing it serves: its data input is driven by
    the previous SCANDEF entry's STOP flop and its START names it;
  - its output drives only the next scan input, directly or through buffers and delay
    cells that drive nothing else;
  - its clock pin has the launching flop's tree root (both traced up through buffers,
    inverters and clock gates to the first other cell output or port);
  - its phase: closed in the half cycle after the launcher's active edge at the
    launcher's own clock pin (a rising launcher gets a latch transparent while the
    launcher's net is low, a falling one a latch transparent while it is high, with the
    inverters between the two clock pins taken into account);
  - every pin that the DFT spec ties on its master ([cells] lockup_high_ties and
    lockup_low_ties) is driven by a tie cell of the spec's value, or is a netlist
    constant of that value; a pin on any other net, or unconnected, is a fault.
It also checks every link between consecutive flops against the lockup latch rule of the
specification (groups are tree root and the edge seen from the root): a latch is needed
between different roots on the same edge, none elsewhere, and a rising-to-falling link is
a fault. Liberty comes from the DFT spec's first corner unless --liberty is given.

Exit status: 0 no fault; 1 a fault; 2 an input that cannot be read."""


def required_level(launch_edge, parity):
    """Transparent level of a latch that is closed in the half cycle after the launch edge."""
    closed_after_rising = "low" if parity == 0 else "high"
    if launch_edge == "rising":
        return closed_after_rising
    return "high" if closed_after_rising == "low" else "low"


def crossing_rule(launch, capture):
    """The lockup latch rule for a link between two groups (root, edge)."""
    if launch[1] == "rising" and capture[1] == "falling":
        return "forbidden"
    if launch[1] == "falling" and capture[1] == "rising":
        return "half_cycle"
    return "none" if launch[0] == capture[0] else "latch"


def tie_faults(design, library, name, ties):
    """Faults of the tied pins of one latch, and {pin: driver} of those found tied."""
    faults = []
    found = {}
    constants = {CONSTANT_0: 0, CONSTANT_1: 1}
    for pin, value in sorted(ties.items()):
        net = design.net_of(name, pin)
        if net is None:
            faults.append(f"pin {pin} is unconnected, not tied to {value}")
            continue
        if net in constants:
            found[pin] = net
            if constants[net] != value:
                faults.append(f"pin {pin} is the constant {constants[net]}, not {value}")
            continue
        entry = design.nets.get(net)
        drivers = entry.drivers if entry else []
        tie = None
        if len(drivers) == 1 and drivers[0][0] == "pin":
            driver = design.instances[drivers[0][1]]
            cell = library.cell(driver.master)
            if cell is not None and cell.kind == "constant":
                tie = (driver.name, int(cell.pins[drivers[0][2]].function.strip()))
        if tie is None:
            faults.append(f"pin {pin} is on net {net}, which no tie cell drives, not tied to {value}")
            continue
        found[pin] = tie[0]
        if tie[1] != value:
            faults.append(f"pin {pin} is tied to {tie[1]} by {tie[0]}, not to {value}")
    return faults, found


def scan_only(design, roles, latch_name, latch_out, capture_step):
    """Loads other than the scan path on the latch output and on the buffers after it."""
    extra = []
    net = design.net_of(latch_name, latch_out)
    hops = [(name, roles.role(name)) for name, _, _ in capture_step.through]
    targets = [(name, role["in"]) for name, role in hops] + [(capture_step.name, capture_step.in_pin)]
    for position, (name, pin) in enumerate(targets):
        entry = design.nets.get(net)
        terminals = (entry.loads + entry.unknown) if entry else []
        extra += [f"{terminal[1]}/{terminal[2]}" if terminal[0] == "pin" else f"port {terminal[1]}"
                  for terminal in terminals if terminal != ("pin", name, pin)]
        if position < len(hops):
            net = design.net_of(name, hops[position][1]["out"])
    return extra


def check(spec, library, design, roles, traces, entries_by_chain):
    latches = []
    crossings = []
    faults = []
    clock_cache = {}

    def clock_of(step):
        if step.name not in clock_cache:
            cell = library.cell(step.master)
            sense = (cell.edge() or cell.transparent_level()) if cell else None
            if sense is None:
                clock_cache[step.name] = {"root": None, "inversions": 0, "edge": None, "liberty_edge": None,
                                          "level": None, "error": f"Liberty gives {step.master} no clock"}
                return clock_cache[step.name]
            pin = sense[1]
            traced = chains.clock_root(design, library, step.name, pin)
            traced["pin"] = pin
            if cell.kind == "flop":
                liberty_edge = cell.edge()[0]
                flipped = traced["inversions"] % 2 == 1
                traced["liberty_edge"] = liberty_edge
                traced["edge"] = ({"rising": "falling", "falling": "rising"}[liberty_edge]
                                  if flipped else liberty_edge)
            else:
                traced["level"] = cell.transparent_level()[0]
            clock_cache[step.name] = traced
        return clock_cache[step.name]

    for chain in spec.chains:
        trace = traces[chain.name]
        entries = entries_by_chain.get(chain.name, {"entries": []})["entries"]
        starts = {entry.start[0]: number for number, entry in enumerate(entries)}
        steps = trace.steps

        # latches
        for index, step in enumerate(steps):
            if step.kind != "latch":
                continue
            record = {"chain": chain.name, "name": step.name, "master": step.master, "faults": []}
            latches.append(record)
            launcher = steps[index - 1] if index > 0 else None
            capture = steps[index + 1] if index + 1 < len(steps) else None
            if launcher is None or launcher.kind != "flop":
                record["faults"].append("no flop launches into it")
            if capture is None:
                record["faults"].append("no flop follows it on the chain")
            elif capture.kind != "flop":
                record["faults"].append(f"it is followed by latch {capture.name}, not a flop")
            if not spec.is_lockup(step.master):
                record["faults"].append(f"master {step.master} is neither lockup cell of the DFT spec")
            tied, record["ties"] = tie_faults(design, library, step.name, spec.ties(step.master))
            record["faults"] += tied
            if step.name not in starts:
                record["faults"].append("no SCANDEF START names it")
            elif launcher is not None:
                number = starts[step.name]
                previous = entries[number - 1] if number > 0 else None
                if previous is None or previous.stop[0] != launcher.name:
                    stop = previous.stop[0] if previous else "nothing"
                    record["faults"].append(f"its launcher {launcher.name} is not the previous entry's "
                                            f"STOP flop ({stop})")
            if launcher is not None and launcher.kind == "flop":
                record["launcher"] = launcher.name
                record["data_path"] = [name for name, _, _ in step.through]
            if capture is not None and capture.kind == "flop":
                record["capture"] = capture.name
                extra = scan_only(design, roles, step.name, step.out_pin, capture)
                if extra:
                    record["faults"].append(f"its output also drives {', '.join(extra[:6])}")
                record["output_path"] = [name for name, _, _ in capture.through]
            elif capture is None and trace.end_port:
                record["faults"].append(f"it drives scan-out port {trace.end_port} directly")
            if launcher is not None and launcher.kind == "flop":
                launch_clock = clock_of(launcher)
                latch_clock = clock_of(step)
                record["root"] = latch_clock["root"]
                record["launcher_root"] = launch_clock["root"]
                for name, traced in ((launcher.name, launch_clock), (step.name, latch_clock)):
                    if traced["error"]:
                        record["faults"].append(f"clock of {name}: {traced['error']}")
                if launch_clock["error"] or latch_clock["error"]:
                    continue
                if launch_clock["root"] != latch_clock["root"]:
                    record["faults"].append(f"clocked from {latch_clock['root']}, the launcher from "
                                            f"{launch_clock['root']}")
                parity = (launch_clock["inversions"] + latch_clock["inversions"]) % 2
                needed = required_level(launch_clock["liberty_edge"], parity)
                record["phase"] = {"launcher_edge": launch_clock["liberty_edge"], "inverter_parity": parity,
                                   "needed": needed, "found": latch_clock["level"]}
                if latch_clock["level"] != needed:
                    record["faults"].append(f"transparent while its clock is {latch_clock['level']}; a "
                                            f"{launch_clock['liberty_edge']} launcher with inverter parity "
                                            f"{parity} needs transparent while {needed}")

        # crossings
        previous = None
        latch_between = None
        for step in steps:
            if step.kind == "latch":
                latch_between = step.name
                continue
            if previous is not None:
                launch = clock_of(previous)
                capture = clock_of(step)
                record = {"chain": chain.name, "launcher": previous.name, "capture": step.name,
                          "launch_group": [launch["root"], launch.get("edge")],
                          "capture_group": [capture["root"], capture.get("edge")],
                          "latch": latch_between, "faults": []}
                if launch["root"] is None or capture["root"] is None:
                    record["rule"] = "unknown"
                    record["faults"].append("a clock cannot be traced: "
                                            f"{launch['error'] or capture['error']}")
                else:
                    rule = crossing_rule((launch["root"], launch["edge"]), (capture["root"], capture["edge"]))
                    record["rule"] = rule
                    if rule == "forbidden":
                        record["faults"].append("rising-to-falling link")
                    elif rule == "latch" and latch_between is None:
                        record["faults"].append("different tree roots on the same edge without a lockup latch")
                    elif rule == "none" and latch_between is not None:
                        record["faults"].append(f"latch {latch_between} where the rule needs none")
                    elif rule == "half_cycle" and latch_between is not None:
                        record["faults"].append(f"latch {latch_between} at a falling-to-rising link, "
                                                f"where it races the capture edge")
                crossing = (launch["root"], launch.get("edge")) != (capture["root"], capture.get("edge"))
                if crossing or record["faults"]:
                    crossings.append(record)
            previous = step
            latch_between = None

    for record in latches:
        faults += [f"latch {record['name']} (chain {record['chain']}): {text}" for text in record["faults"]]
    for record in crossings:
        faults += [f"link {record['launcher']} -> {record['capture']} (chain {record['chain']}): {text}"
                   for text in record["faults"]]
    return latches, crossings, faults


def main():
    parser = help_parser(USAGE)
    parser.add_argument("netlist")
    parser.add_argument("--scandef", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--json")
    parser.add_argument("--liberty", action="append")
    arguments = parser.parse_args()

    spec, library, design = load(arguments.spec, arguments.netlist, arguments.liberty)
    _, entries = scandef.read(arguments.scandef)
    matched, problems = chains.match_scandef(spec, entries)
    tracer = chains.Tracer(design, library, spec)
    traces = {chain.name: tracer.trace(chain) for chain in spec.chains}

    faults = list(problems)
    for trace in traces.values():
        faults += [f"chain {trace.chain.name}: {text}" for text in trace.errors]
    latches, crossings, latch_faults = check(spec, library, design, tracer.roles, traces, matched)
    faults += latch_faults

    # latches
    print(f"{len(latches)} latches on the chains")
    for record in latches:
        phase = record.get("phase", {})
        print(f"  {record['name']:<32} {record['master']:<20} {record.get('launcher', '-')} -> "
              f"{record.get('capture', '-')}  root {record.get('root')}  "
              f"needs {phase.get('needed', '-')}, is {phase.get('found', '-')}  "
              f"{'ok' if not record['faults'] else 'FAULT'}")

    # crossings
    print(f"{len(crossings)} links between groups")
    for record in crossings:
        launch = "{} {}".format(*record["launch_group"])
        capture = "{} {}".format(*record["capture_group"])
        print(f"  {record['launcher']} -> {record['capture']}  ({launch} -> {capture})  rule {record['rule']}  "
              f"latch {record['latch'] or '-'}  {'ok' if not record['faults'] else 'FAULT'}")

    for text in faults:
        print(f"fault: {text}")
    print(f"lockup_check: {'PASS' if not faults else 'FAIL'} ({len(faults)} faults)")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"format": "measure-lockup 1", "design": design.name, "latches": latches,
                       "crossings": crossings, "faults": faults,
                       "result": "fail" if faults else "pass"}, handle, indent=1)
    return EXIT_FINDINGS if faults else EXIT_CLEAN


if __name__ == "__main__":
    run(main)
