#!/usr/bin/env python3
# ------------------------------------------------------------------
# recheck_figures.py  hold and reorder figures of recheck runs
# ------------------------------------------------------------------
"""Figures of recheck runs on one tree database, read from each run's
report and session results: scan inputs below the guard band before and
after reordering, cells added, estimated scan wire and the model check."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

SESSION = re.compile(r"^(input|reorder\d+)_shift_(\w+)\.json$")


def fail(message):
    sys.exit("recheck_figures: " + message)


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail("cannot read %s (%s)" % (path, error))


# ------------------------------------------------------------------
# Session results
# ------------------------------------------------------------------
def shift_results(sessions):
    """{tag: {corner: result}} of the shift sessions before and after reordering."""
    found = {}
    for path in sorted(Path(sessions).iterdir()):
        match = SESSION.match(path.name)
        if match:
            found.setdefault(match.group(1), {})[match.group(2)] = read_json(path)
    if "input" not in found:
        fail("%s holds no input shift session" % sessions)
    return found


def worst_holds(results):
    """{scan input: worst hold slack over corners}; a missing check stops the script."""
    worst = {}
    for corner, result in results.items():
        for item in result["scan_inputs"]:
            pin = item["instance"] + "/" + item["pin"]
            if item["hold_ns"] is None:
                fail("%s has no hold check at the %s corner" % (pin, corner))
            worst[pin] = min(worst.get(pin, item["hold_ns"]), item["hold_ns"])
    return worst


def leaf_split(run, results, worst, guard):
    """Links below the guard band after the kept order, on one clock leaf and across leaves."""
    leaves = {}
    for result in results.values():
        leaves.update({item["instance"]: item["clock_node"] for item in result.get("link_inputs", [])})
    if not leaves:
        return None
    plan = read_json(run / "plan.json")
    same = across = 0
    for chain in plan["chains"]:
        previous = None
        for section in chain["sections"]:
            for element in section["elements"]:
                name = element["name"]
                slack = worst.get(name + "/" + element["scan_in"])
                if previous in leaves and name in leaves and slack is not None and slack < guard:
                    if leaves[previous] == leaves[name]:
                        same += 1
                    else:
                        across += 1
                previous = name
            if section["lockup"]:
                previous = None
    return {"same_leaf": same, "across_leaves": across}


# ------------------------------------------------------------------
# One run
# ------------------------------------------------------------------
def figures(run, guard):
    run = Path(run)
    report = read_json(run / "report.json")
    if report.get("command") != "recheck":
        fail("%s is no recheck report" % (run / "report.json"))
    sessions = shift_results(run / "sessions")
    before = worst_holds(sessions["input"])
    result = {
        "corners":     sorted(sessions["input"]),
        "scan_inputs": len(before),
        "below_guard": sum(1 for value in before.values() if value < guard),
        "below_zero":  sum(1 for value in before.values() if value < 0),
    }

    # The last reorder attempt is the order that was kept
    attempts = sorted((tag for tag in sessions if tag != "input"), key=lambda tag: int(tag[7:]))
    if attempts and report["reordered"] and any(row["moves"] for row in report["reordered"]):
        after = worst_holds(sessions[attempts[-1]])
        result.update({
            "below_guard_after_reorder": sum(1 for value in after.values() if value < guard),
            "below_zero_after_reorder":  sum(1 for value in after.values() if value < 0),
            "cleared":                   sum(1 for pin, value in before.items()
                                             if value < guard and after.get(pin, -1.0) >= guard),
            "taken_below":               sum(1 for pin, value in before.items()
                                             if value >= guard and after.get(pin, 1.0) < guard),
            "still_below":               leaf_split(run, sessions["input"], after, guard),
        })

    added = Counter(cell["master"] for cell in report["added"])
    result.update({
        "moves":           sum(row["moves"] for row in report["reordered"]),
        "sections_kept":   [row["section"] for row in report["reordered"] if row.get("note")],
        "model_cleared":   sum(row.get("cleared") or 0 for row in report["reordered"]),
        "model_wire_um":   round(sum(row.get("wire_um") or 0.0 for row in report["reordered"]), 1),
        "reorder_check":   report.get("reorder_check"),
        "cells_added":     sum(added.values()),
        "cells_by_master": dict(sorted(added.items())),
        "scan_wire_um":    round(sum(row["estimated_wire_um"] for row in report["chains"]), 1),
        "shift_hold_ns":   {row["corner"]: row["scan_hold_ns"] for row in report["timing"]
                            if row["mode"] == "shift"},
        "functional_wns_ns": {row["corner"]: row["wns_ns"] for row in report["timing"]
                              if row["mode"] == "functional"},
        "runtime_s":       report["runtime_s"],
    })
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="NAME=DIR", help="a recheck output folder and its name")
    parser.add_argument("--guard", type=float, default=0.015, help="hold guard band in ns")
    parser.add_argument("--out", help="JSON file to write; standard output without it")
    args = parser.parse_args()

    table = {}
    for item in args.runs:
        name, _, folder = item.partition("=")
        if not folder:
            fail("%s is not NAME=DIR" % item)
        table[name] = figures(folder, args.guard)
    text = json.dumps({"generator": "flow/recheck_figures.py", "runs": table}, indent=1) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
