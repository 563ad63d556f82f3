#!/usr/bin/env python3
# ------------------------------------------------------------------
# plan_input.py  an unstitched database ready for plan
# ------------------------------------------------------------------

import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

from dft_spec import Spec, glob_match
from inputs import EXIT_CLEAN, EXIT_FINDINGS, EXIT_INPUT, ToolError, help_parser, require_tool, run

USAGE = """\
plan_input.py --db DB.odb --spec DFT.toml [--json OUT]

Checks that a placed database is one that plan may stitch: every scan input of an
instance of the DFT spec's scan masters is tied, and no lockup latch is present. A scan
input is tied when it is on no net, on a net that nothing drives, or on a net whose one
driver is the output of a tie cell (a master with no signal input) or a constant. A
lockup latch is an instance of the spec's lockup_high or lockup_low master, or any
instance whose name begins with scanstitch_, the prefix of every cell the stitcher adds.

Exit status: 0 ready; 1 a scan input that is not tied, or a latch or stitcher cell;
2 an input that cannot be read; 3 openroad missing or failed."""

# Findings printed; the JSON holds them all.
SHOWN = 10

DUMP = r"""
read_db {%(db)s}
set block [ord::get_db_block]
set channel [open {%(out)s} w]
puts $channel "TOP\t[$block getName]"
proc is_tie {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { return 0 }
  }
  return 1
}
foreach inst [$block getInsts] {
  puts $channel [join [list INST [$inst getName] [[$inst getMaster] getName]] "\t"]
}
foreach pattern {%(patterns)s} {
  foreach inst [$block getInsts] {
    if {![string match [lindex $pattern 0] [[$inst getMaster] getName]]} { continue }
    set iterm [$inst findITerm [lindex $pattern 1]]
    if {$iterm eq "NULL"} {
      puts $channel [join [list PIN [$inst getName] [lindex $pattern 1] missing] "\t"]
      continue
    }
    set net [$iterm getNet]
    set drivers {}
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} { continue }
        set kind [expr {[is_tie [$other getInst]] ? "tie" : "cell"}]
        lappend drivers "$kind:[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers "port:[$bterm getName]" }
      }
    }
    set shown [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $channel [join [list PIN [$inst getName] [lindex $pattern 1] $shown {*}$drivers] "\t"]
  }
}
close $channel
"""


def dump(database, work, spec):
    openroad = require_tool("openroad")
    out = Path(work) / "dump.tsv"
    script = Path(work) / "dump.tcl"
    patterns = " ".join("{%s %s}" % (cell.masters, cell.scan_in) for cell in spec.scan_cells)
    script.write_text(DUMP % {"db": database, "out": out, "patterns": patterns})
    result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not out.is_file():
        raise ToolError(f"openroad could not read {database}:\n{(result.stdout + result.stderr)[-2000:]}")
    return out.read_text()


def parse(text):
    top = None
    instances = {}
    pins = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "TOP" and len(fields) == 2:
            top = fields[1]
        elif fields[0] == "INST" and len(fields) == 3:
            instances[fields[1]] = fields[2]
        elif fields[0] == "PIN" and len(fields) >= 4:
            pins.append({"instance": fields[1], "pin": fields[2], "net": fields[3], "drivers": fields[4:]})
        else:
            raise ToolError(f"line {number} of the database dump does not parse: {line[:200]}")
    if top is None:
        raise ToolError("the database dump names no top")
    return top, instances, pins


def judge(spec, instances, pins):
    """Findings on the scan inputs and the instances, with counts."""
    findings = []
    tied = 0
    for record in pins:
        name = f"{record['instance']}/{record['pin']}"
        drivers = record["drivers"]
        if record["net"] == "missing":
            findings.append(f"scan input {name}: the master has no such pin")
        elif record["net"] == "-" or not drivers:
            tied += 1
        elif len(drivers) == 1 and drivers[0].startswith("tie:"):
            tied += 1
        else:
            findings.append(f"scan input {name} is on net {record['net']}, driven by {', '.join(drivers)}")

    latch_masters = {spec.lockup_high, spec.lockup_low}
    latches = sorted(name for name, master in instances.items() if master in latch_masters)
    added = sorted(name for name in instances if name.startswith("scanstitch_") and name not in latches)
    findings += [f"lockup latch {name} ({instances[name]})" for name in latches]
    findings += [f"stitcher cell {name} ({instances[name]})" for name in added]

    scan_instances = sum(1 for master in instances.values()
                         if any(glob_match(master, cell.masters) for cell in spec.scan_cells))
    if scan_instances == 0:
        findings.append("no instance of a scan master, so no scan input was checked")
    counts = {"scan_inputs": len(pins), "tied": tied, "scan_instances": scan_instances,
              "lockup_latches": len(latches), "stitcher_cells": len(added)}
    return findings, counts


def main():
    parser = help_parser(USAGE)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--json")
    arguments = parser.parse_args()

    spec = Spec(arguments.spec)
    if not os.path.isfile(arguments.db):
        print(f"plan_input.py: error: no database {arguments.db}", file=sys.stderr)
        return EXIT_INPUT
    with tempfile.TemporaryDirectory() as work:
        top, instances, pins = parse(dump(os.path.abspath(arguments.db), work, spec))
    findings = []
    if top != spec.design:
        findings.append(f"the database holds {top}, the DFT spec names {spec.design}")
    more, counts = judge(spec, instances, pins)
    findings += more

    # figures
    print(f"{counts['scan_instances']} scan flops, {counts['scan_inputs']} scan inputs, {counts['tied']} tied")
    print(f"{counts['lockup_latches']} lockup latches, {counts['stitcher_cells']} other stitcher cells")
    for text in findings[:SHOWN]:
        print(f"finding: {text}")
    if len(findings) > SHOWN:
        print(f"finding: ... {len(findings) - SHOWN} more")
    print(f"plan_input: {'PASS' if not findings else 'FAIL'} ({len(findings)} findings)")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"format": "measure-plan-input 1", "design": top, "database": arguments.db,
                       "counts": counts, "findings": findings, "result": "fail" if findings else "pass"},
                      handle, indent=1)
    return EXIT_FINDINGS if findings else EXIT_CLEAN


if __name__ == "__main__":
    run(main)
