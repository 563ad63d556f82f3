#!/usr/bin/env python3
# ------------------------------------------------------------------
# guard_band.py  hold guard band from a routed tool run
# ------------------------------------------------------------------

import argparse
import json
import math
import sys
from pathlib import Path


def fail(message):
    sys.exit("guard_band: " + message)


def tool_slacks(path):
    try:
        result = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail("cannot read %s (%s)" % (path, error))
    if result.get("mode") != "shift" or not result.get("scan_inputs"):
        fail("%s is no shift-mode session with scan inputs" % path)
    slacks = {}
    for item in result["scan_inputs"]:
        if item["hold_ns"] is None:
            fail("%s/%s has no hold check in %s" % (item["instance"], item["pin"], path))
        slacks[item["instance"].replace("\\", "") + "/" + item["pin"]] = item["hold_ns"]
    return slacks


def signoff_slacks(path):
    slacks = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error))
    for line in lines:
        fields = line.split("\t")
        if fields[:3] == ["slack", "min", "hold"]:
            if len(fields) < 6:
                fail("unparsed slack line in %s: %s" % (path, line))
            value = float(fields[4])
            slacks[fields[5]] = min(value, slacks.get(fields[5], value))
    if not slacks:
        fail("%s holds no hold slacks" % path)
    return slacks


def port_receivers(path):
    """Scan inputs fed from a scan-in port: the first element of every chain."""
    try:
        plan = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail("cannot read %s (%s)" % (path, error))
    if not isinstance(plan, dict) or not isinstance(plan.get("chains", []), list):
        fail("%s is no plan" % path)
    pins = set()
    for chain in plan.get("chains", []):
        sections = chain.get("sections") if isinstance(chain, dict) else None
        elements = sections[0].get("elements") if sections and isinstance(sections[0], dict) else None
        if not elements or not isinstance(elements[0], dict):
            fail("chain %s of %s has no first element" % (chain.get("name") if isinstance(chain, dict) else chain,
                                                          path))
        first = elements[0]
        if not isinstance(first.get("name"), str) or not isinstance(first.get("scan_in"), str):
            fail("the first element of chain %s in %s has no name or scan input" % (chain.get("name"), path))
        pins.add(first["name"].replace("\\", "") + "/" + first["scan_in"])
    if not pins:
        fail("%s holds no chain" % path)
    return pins


def percentile(values, share):
    return values[min(len(values) - 1, int(len(values) * share))]


def corner_figures(tool, signoff, guard):
    if not tool:
        fail("no scan input to calibrate from")
    missing = sorted(set(tool) - set(signoff))
    if missing:
        fail("%d scan inputs have no signoff hold slack, first %s" % (len(missing), missing[0]))
    drops = sorted(tool[pin] - signoff[pin] for pin in tool)
    governed = sorted(tool[pin] - signoff[pin] for pin in tool if tool[pin] < 2 * guard)
    worst = max(tool, key=lambda pin: tool[pin] - signoff[pin])
    return {
        "scan_inputs":          len(tool),
        "drop_max_ps":          round(drops[-1] * 1e3, 1),
        "drop_max_pin":         worst,
        "drop_max_pin_slack_ps": round(tool[worst] * 1e3, 1),
        "drop_999_ps":          round(percentile(drops, 0.999) * 1e3, 1),
        "drop_99_ps":           round(percentile(drops, 0.99) * 1e3, 1),
        "drop_median_ps":       round(percentile(drops, 0.5) * 1e3, 1),
        "governed_inputs":      len(governed),
        "governed_drop_max_ps": round(governed[-1] * 1e3, 1) if governed else None,
        "governed_drop_max_exact_ps": round(governed[-1] * 1e3, 6) if governed else None,
        "tool_hold_min_ps":     round(min(tool.values()) * 1e3, 1),
        "extracted_hold_min_ps": round(min(signoff[pin] for pin in tool) * 1e3, 1),
        "extracted_misses":     sum(1 for pin in tool if signoff[pin] < 0),
    }


def main():
    parser = argparse.ArgumentParser(description="Hold guard band from a tool run's hold pass and signoff.")
    parser.add_argument("--sessions", required=True, help="the hold pass's sessions folder")
    parser.add_argument("--signoff", required=True, help="signoff's timing/shift folder")
    parser.add_argument("--corner", action="append", required=True, metavar="TOOL=SIGNOFF",
                        help="a tool corner and the signoff corner of the same Liberty, such as fast=FF")
    parser.add_argument("--guard", type=float, required=True, help="guard band of the run, ns")
    parser.add_argument("--plan", help="the hold pass's plan.json; links from a scan-in port are then calibrated "
                                           "apart from flop-to-flop links")
    parser.add_argument("--port-guard", type=float, help="guard band of links from a scan-in port, ns "
                                                         "(default: --guard)")
    parser.add_argument("--session",
                        help="name of the hold pass's last timing round (default: the last grt_roundN found)")
    parser.add_argument("--json", help="file to write the figures to")
    args = parser.parse_args()

    if not args.session:
        rounds = [int(path.name.split("_")[1][len("round"):])
                  for path in Path(args.sessions).glob("grt_round*_shift_*.json")
                  if path.name.split("_")[1][len("round"):].isdigit()]
        if not rounds:
            fail("no grt_roundN shift session in %s" % args.sessions)
        args.session = "grt_round%d" % max(rounds)

    ports = port_receivers(args.plan) if args.plan else set()
    port_guard = args.guard if args.port_guard is None else args.port_guard
    figures = {"guard_ns": args.guard, "session": args.session, "corners": {}}
    if args.plan:
        figures.update(port_guard_ns=port_guard, port_corners={})
    for pair in args.corner:
        tool_corner, _, signoff_corner = pair.partition("=")
        if not signoff_corner:
            fail("corner %s is not TOOL=SIGNOFF" % pair)
        tool = tool_slacks(Path(args.sessions) / ("%s_shift_%s.json" % (args.session, tool_corner)))
        signoff = signoff_slacks(Path(args.signoff) / signoff_corner / "sta.tsv")
        name = "%s=%s" % (tool_corner, signoff_corner)
        if args.plan:
            missing = sorted(ports - set(tool))
            if missing:
                fail("port link %s is not in the %s session" % (missing[0], tool_corner))
            figures["port_corners"][name] = corner_figures({pin: tool[pin] for pin in ports}, signoff, port_guard)
        figures["corners"][name] = corner_figures({pin: value for pin, value in tool.items() if pin not in ports},
                                                  signoff, args.guard)

    # The band is only ever raised: a single run says nothing of the spread
    # between runs, so a smaller drop does not lower it.
    def calibrate(corners, guard, prefix):
        governed = [corner.pop("governed_drop_max_exact_ps") for corner in corners.values()]
        governed = [value for value in governed if value is not None]
        if not governed:
            fail("no %s lies below twice its guard band, so nothing calibrates it" % prefix)
        calibrated = 5 * math.ceil(max(governed) / 5) / 1e3
        return calibrated, max(guard, calibrated)

    figures["calibrated_ns"], figures["next_guard_ns"] = calibrate(figures["corners"], args.guard, "scan input")
    if args.plan:
        figures["port_calibrated_ns"], figures["next_port_guard_ns"] = calibrate(
            figures["port_corners"], port_guard, "port link")

    text = json.dumps(figures, indent=1, sort_keys=True)
    print(text)
    if args.json:
        Path(args.json).write_text(text + "\n")


if __name__ == "__main__":
    main()
