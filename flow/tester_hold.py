#!/usr/bin/env python3
# ------------------------------------------------------------------
# tester_hold.py  shift hold behind the tester inputs of a signoff run
# ------------------------------------------------------------------
"""Time shift-mode hold from every tester input to each endpoint that it
reaches, at every corner of the DFT spec, on the final layout and the
parasitics of a signoff run, with the spec's shift SDC and signoff's copies
of the Liberty files. Tester inputs are
every input but the clock sources, test mode, scan enable and the scan-in
ports. The run fails when a corner times no endpoint, an endpoint misses,
or a session fails."""

import argparse
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "tester_hold.tcl"


def fail(message):
    sys.exit("tester_hold: error: %s" % message)


def corner_session(spec, spec_path, corner, signoff_corner, signoff, work):
    # signoff times with its own copy of a Liberty file where it has one: the
    # ASAP7 clock gates lose the condition on their clock arc there, without
    # which OpenSTA passes no edge through a gate whose SE is held high.
    liberty = []
    for path in corner["liberty"]:
        path = os.path.expandvars(path)
        copy = signoff / "liberty" / path.lstrip("/")
        liberty.append(str(copy) if copy.is_file() else path)
    missing = [path for path in liberty if not Path(path).is_file()]
    if missing:
        fail("corner %s: no Liberty file %s" % (corner["name"], missing[0]))
    spef = signoff / "parasitics" / ("%s.spef" % signoff_corner)
    odb = signoff / "layout" / "final.odb"
    for path in (spef, odb):
        if not path.is_file():
            fail("no %s in the signoff run %s" % (path.name, signoff))
    sdc = [str((spec_path.parent / name).resolve()) for name in spec["modes"]["shift"]]
    skip = [spec["ports"]["test_mode"], spec["ports"]["scan_enable"], spec["ports"]["shift_clock"]]
    skip += [chain["scan_in"] for chain in spec["chain"]]

    report = work / ("%s.tsv" % corner["name"])
    report.unlink(missing_ok=True)
    environment = dict(os.environ, HOLD_LIBERTY=" ".join(liberty), HOLD_ODB=str(odb),
                       HOLD_SPEF=str(spef), HOLD_SDC=" ".join(sdc), HOLD_CORNER=corner["name"],
                       HOLD_SKIP=" ".join("{%s}" % name for name in skip), HOLD_REPORT=str(report))
    log = work / ("%s.log" % corner["name"])
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode or not report.is_file():
        fail("corner %s: session failed, see %s" % (corner["name"], log))

    endpoints, unchecked = [], []
    for line in report.read_text().splitlines():
        port, endpoint, slack = line.split("\t")
        if slack == "unchecked":
            unchecked.append(port)
        else:
            endpoints.append({"port": port, "endpoint": endpoint, "slack_ps": float(slack)})
    return endpoints, unchecked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", required=True, help="the block's DFT spec")
    parser.add_argument("--signoff", required=True, help="the signoff run's folder")
    parser.add_argument("--corner", action="append", default=[], metavar="SPEC=SIGNOFF",
                        help="a DFT spec corner and signoff's corner of the same Liberty")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    spec_path = Path(args.spec).resolve()
    spec = tomllib.loads(spec_path.read_text())
    pairs = dict(item.split("=", 1) for item in args.corner)
    corners = {corner["name"]: corner for corner in spec["corner"]}
    if not pairs or set(pairs) - set(corners):
        fail("--corner must name corners of %s (%s)" % (spec_path.name, ", ".join(corners)))
    signoff = Path(args.signoff).resolve()
    work = Path(args.json).resolve().parent / (Path(args.json).stem + "_sessions")
    work.mkdir(parents=True, exist_ok=True)

    summary = {"spec": str(spec_path.relative_to(ROOT)), "corners": {}}
    status = 0
    for name, signoff_corner in pairs.items():
        endpoints, unchecked = corner_session(spec, spec_path, corners[name], signoff_corner, signoff, work)
        misses = [entry for entry in endpoints if entry["slack_ps"] < 0]
        worst = min(endpoints, key=lambda entry: entry["slack_ps"]) if endpoints else None
        summary["corners"][name] = {"endpoints": len(endpoints), "misses": len(misses), "worst": worst,
                                    "unchecked_inputs": unchecked, "all": endpoints}
        if not endpoints:
            print("tester_hold: %s: no tester input reaches an endpoint with a hold check" % name)
            status = 1
            continue
        print("tester_hold: %s: %d endpoints, %d below zero, worst %+.2f ps from %s to %s; "
              "%d inputs with no hold check" % (name, len(endpoints), len(misses), worst["slack_ps"],
                                                 worst["port"], worst["endpoint"], len(unchecked)))
        if misses:
            status = 1
    Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
