#!/usr/bin/env python3
# ------------------------------------------------------------------
# replay_compare.py  replayed database against the stitcher's own
# ------------------------------------------------------------------

import json
import subprocess
import tempfile
from pathlib import Path

from dft_spec import Spec, glob_match
from inputs import EXIT_CLEAN, EXIT_FINDINGS, ToolError, help_parser, require_tool, run

USAGE = """\
replay_compare.py --replayed DB.odb --reference DB.odb --spec DFT.toml [--json OUT]

Compares a database that a change list was replayed on with the database that the
stitcher wrote when it applied the same list. Both are read by openroad, and nets are
compared by their drivers, never by their names. Three things must be equal:
  - the driver chain of every scan input: the scan inputs of the DFT spec's scan cells,
    the data inputs of its lockup masters and its scan-out ports, each followed back from
    driver to driver through cells with one data input to the first other cell output,
    port or undriven net;
  - the instances: names, masters, locations, orientations, placement status and
    dont-touch, the added cells (named scanstitch_*) among them;
  - the connections: the driver of the net on every instance pin and output port.

Exit status: 0 equal; 1 a difference; 2 an input that cannot be read; 3 openroad missing
or failed."""

# Differences printed for each kind; the JSON holds them all.
SHOWN = 10

DUMP = r"""
read_db {%(db)s}
set block [ord::get_db_block]
set channel [open {%(out)s} w]
proc driver_of {net} {
  if {$net eq "NULL"} { return "-" }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers "port:[$bterm getName]" }
  }
  if {[llength $drivers] == 0} { return "undriven" }
  return [join [lsort $drivers] ,]
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $channel [join [list INST [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
                         [$inst getPlacementStatus] [$inst isDoNotTouch]] "\t"]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
    puts $channel [join [list PIN [$inst getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
                           [driver_of [$iterm getNet]]] "\t"]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} { continue }
  puts $channel [join [list PORT [$bterm getName] [$bterm getIoType] [driver_of [$bterm getNet]]] "\t"]
}
puts $channel END
close $channel
"""


# ------------------------------------------------------------------
# Database dump
# ------------------------------------------------------------------

def dump(path, out):
    """Lines of the dump of one database, written by openroad."""
    path = Path(path)
    if not path.is_file():
        raise ToolError(f"database {path} is missing")
    openroad = require_tool("openroad")
    script = out.with_suffix(".tcl")
    script.write_text(DUMP % {"db": path.resolve(), "out": out})
    result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not out.is_file():
        raise ToolError(f"openroad could not dump {path} (exit {result.returncode}): "
                        f"{result.stderr.strip()[-500:]}")
    return out.read_text().splitlines()


class Database:
    def __init__(self, path, lines):
        self.path = path
        self.instances = {}
        self.pins = {}
        self.ports = {}
        self.inputs = {}
        self._read(lines)

    def _read(self, lines):
        if not lines or lines[-1] != "END":
            raise ToolError(f"the dump of {self.path} is cut short")
        for line in lines[:-1]:
            fields = line.split("\t")
            if fields[0] == "INST" and len(fields) == 8:
                self.instances[fields[1]] = tuple(fields[2:])
            elif fields[0] == "PIN" and len(fields) == 6:
                _, inst, pin, direction, kind, driver = fields
                self.pins[(inst, pin)] = driver
                if direction == "INPUT" and kind == "SIGNAL":
                    self.inputs.setdefault(inst, []).append(pin)
            elif fields[0] == "PORT" and len(fields) == 4:
                self.ports[fields[1]] = (fields[2], fields[3])
            else:
                raise ToolError(f"unparsed line in the dump of {self.path}: {line[:200]}")

    def driver(self, start):
        if start[0] == "port":
            return self.ports.get(start[1], (None, "missing"))[1]
        return self.pins.get(start, "missing")

    def driver_chain(self, start, spec):
        """Drivers from a scan input back to the first cell that does not pass one data input on."""
        hops = []
        driver = self.driver(start)
        seen = set()
        while "/" in driver and "," not in driver and driver not in seen:
            seen.add(driver)
            hops.append(driver)
            inst = driver.rsplit("/", 1)[0]
            master = self.instances.get(inst, ("?",))[0]
            inputs = self.inputs.get(inst, [])
            if spec.scan_cell(master) or len(inputs) != 1:
                return hops
            driver = self.driver((inst, inputs[0]))
        return hops + [driver]


def scan_inputs(database, spec):
    """Scan-cell scan inputs, lockup data inputs and scan-out ports of one database."""
    starts = []
    for name, record in sorted(database.instances.items()):
        cell = spec.scan_cell(record[0])
        if cell:
            starts.append((name, cell.scan_in))
        elif glob_match(record[0], spec.lockup_high) or glob_match(record[0], spec.lockup_low):
            starts.append((name, spec.latch_data))
    for chain in spec.chains:
        starts.append(("port", chain.scan_out))
    return starts


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def compare(replayed, reference, spec):
    """Differences by kind, and the counts that were compared."""
    differences = {"scan": [], "instances": [], "connections": []}

    starts = sorted(set(scan_inputs(replayed, spec)) | set(scan_inputs(reference, spec)))
    for start in starts:
        found = replayed.driver_chain(start, spec)
        wanted = reference.driver_chain(start, spec)
        if found != wanted:
            label = f"port {start[1]}" if start[0] == "port" else "/".join(start)
            differences["scan"].append(f"{label}: replayed {' <- '.join(found)}, reference {' <- '.join(wanted)}")

    labels = ("master", "x", "y", "orientation", "status", "dont-touch")
    for name in sorted(replayed.instances.keys() | reference.instances.keys()):
        found = replayed.instances.get(name)
        wanted = reference.instances.get(name)
        if found is None or wanted is None:
            differences["instances"].append(f"{name}: only in the {'reference' if found is None else 'replayed'} "
                                            f"database")
        elif found != wanted:
            changed = [f"{label} {a} against {b}" for label, a, b in zip(labels, found, wanted) if a != b]
            differences["instances"].append(f"{name}: {', '.join(changed)}")

    for key in sorted(replayed.pins.keys() | reference.pins.keys()):
        found = replayed.pins.get(key, "missing")
        wanted = reference.pins.get(key, "missing")
        if found != wanted:
            differences["connections"].append(f"{'/'.join(key)}: driven by {found}, reference {wanted}")
    for name in sorted(replayed.ports.keys() | reference.ports.keys()):
        found = replayed.driver(("port", name))
        wanted = reference.driver(("port", name))
        if found != wanted:
            differences["connections"].append(f"port {name}: driven by {found}, reference {wanted}")

    added = sorted(name for name in reference.instances if name.startswith("scanstitch_"))
    counts = {"scan_inputs": len(starts), "instances": len(reference.instances), "added_cells": len(added),
              "pins": len(reference.pins)}
    return differences, counts


def main():
    parser = help_parser(USAGE)
    parser.add_argument("--replayed", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--json")
    arguments = parser.parse_args()

    spec = Spec(arguments.spec)
    with tempfile.TemporaryDirectory(prefix="replay_compare_") as work:
        replayed = Database(arguments.replayed, dump(arguments.replayed, Path(work) / "replayed.dump"))
        reference = Database(arguments.reference, dump(arguments.reference, Path(work) / "reference.dump"))
    differences, counts = compare(replayed, reference, spec)
    if counts["scan_inputs"] == 0 or counts["instances"] == 0:
        raise ToolError("the reference database holds no scan input or no instance, so nothing was compared")

    print(f"compared {counts['scan_inputs']} scan inputs, {counts['instances']} instances "
          f"({counts['added_cells']} added cells) and {counts['pins']} pins")
    for kind, items in differences.items():
        for text in items[:SHOWN]:
            print(f"difference: {kind}: {text}")
        if len(items) > SHOWN:
            print(f"difference: {kind}: {len(items) - SHOWN} more")
    total = sum(len(items) for items in differences.values())
    print(f"replay_compare: {'PASS' if total == 0 else 'FAIL'} ({total} differences)")
    if arguments.json:
        Path(arguments.json).write_text(json.dumps({"format": "replay-compare 1", "counts": counts,
                                                    "differences": differences}, indent=1) + "\n")
    return EXIT_CLEAN if total == 0 else EXIT_FINDINGS


if __name__ == "__main__":
    run(main)
