#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_figures.py  figures of a signoff run, with TNS and counts
# ------------------------------------------------------------------
"""Collect the figures of a finished signoff run as JSON: the verdict, the
failed items and the main figures of its report.json, and, for every mode
and corner, the worst slack, total negative slack and number of violating
endpoints for setup and hold. signoff gives the worst slacks only, so the
views are timed again on the run's own database, parasitics and Liberty."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = re.compile(r'^set ::so::(libs|odb|spef|sdc) (.*)$', re.M)
KEPT = {"cell_area_um2", "placed_cells", "logic_cells", "registers", "utilisation_pct",
        "core_area_um2", "router_violations", "drc_violations", "wire_length_um", "vias",
        "setup_slack_ns", "hold_slack_ns", "clock_skew_ns", "clock_latency_ns",
        "clock_slew_ps", "power_mw"}


def settings_of(sta_tcl):
    values = dict(HEADER.findall(Path(sta_tcl).read_text()))
    missing = {"libs", "odb", "spef", "sdc"} - set(values)
    if missing:
        sys.exit("run_figures: %s sets no %s" % (sta_tcl, ", ".join(sorted(missing))))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="a signoff run's --out folder")
    parser.add_argument("--output", help="JSON file to write as well as printing")
    parser.add_argument("--timing-only", action="store_true",
                        help="for a run stopped before its report: the timing views alone")
    args = parser.parse_args()

    figures = {}
    views = sorted(Path(args.signoff_out).glob("timing/*/*/sta.tcl"))
    if not views:
        sys.exit("run_figures: no timing views under %s" % args.signoff_out)
    with tempfile.TemporaryDirectory() as scratch:
        for sta_tcl in views:
            corner = sta_tcl.parent.name
            mode = sta_tcl.parent.parent.name
            values = settings_of(sta_tcl)
            result = Path(scratch) / ("%s_%s.json" % (mode, corner))
            settings = Path(scratch) / ("%s_%s.tcl" % (mode, corner))
            settings.write_text(
                "set liberty_files %s\nset odb %s\nset spef %s\nset sdc_files %s\n"
                "set figures_json %s\n" % (values["libs"], values["odb"], values["spef"],
                                           values["sdc"], result))
            run = subprocess.run(["openroad", "-no_init", "-exit",
                                  str(ROOT / "flow" / "timing_figures.tcl")],
                                 env={**os.environ,
                                      "FIGURES_SETTINGS": str(settings)},
                                 capture_output=True, text=True, cwd=ROOT)
            if run.returncode or not result.exists():
                sys.exit("run_figures: %s %s failed:\n%s" % (mode, corner, run.stdout[-3000:]))
            figures["%s/%s" % (mode, corner)] = json.loads(result.read_text())

    if args.timing_only:
        text = json.dumps({"timing": figures}, indent=2)
        if args.output:
            Path(args.output).write_text(text + "\n")
        print(text)
        return
    report = json.loads((Path(args.signoff_out) / "report.json").read_text())
    failed = {}
    for check, record in report["checks"].items():
        for item in record.get("items", []):
            if item.get("status") == "fail":
                text = item.get("text", "").split("; see ")[0]
                failed["%s:%s" % (check, item["name"])] = text[:300]
    summary = {
        "name": report["name"],
        "verdict": report["verdict"],
        "failed": failed,
        "figures": {name: (value["value"] if isinstance(value, dict) else value)
                    for name, value in report["figures"].items() if name in KEPT},
        "timing": figures,
    }
    text = json.dumps(summary, indent=2)
    if args.output:
        Path(args.output).write_text(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
