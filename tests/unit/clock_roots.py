# ------------------------------------------------------------------
# clock_roots.py  registers that drive clock roots, read from the netlist
# ------------------------------------------------------------------

import subprocess
from pathlib import Path

PINS_TCL = r"""
read_db {%s}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
    puts "PIN\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
  }
}
"""


def signal_pins(database, directory, name):
    """(instance, pin, direction, net) of every signal pin on a net."""
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    script = directory / f"{name}.tcl"
    script.write_text(PINS_TCL % database)
    result = subprocess.run(["openroad", "-exit", "-no_init", str(script)], cwd=directory,
                            capture_output=True, text=True, timeout=600)
    (directory / f"{name}.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, f"openroad {name} failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}"
    pins = [tuple(line.split("\t")[1:]) for line in result.stdout.splitlines() if line.startswith("PIN\t")]
    assert pins and all(len(pin) == 4 for pin in pins), f"no pins read from {database}"
    return pins


def clock_sources(snapshot, pins):
    """Sequential instances whose output reaches a clock-tree root cell through combinational cells.

    The walk runs back from every root cell that a register's clock trace
    ends at. A register ends it, and so do a port, a clock gate and a macro.
    """
    sequential = {record["name"] for record in snapshot["instances"]}
    walls = {gate["name"] for gate in snapshot["clock_gates"]} | {macro["name"] for macro in snapshot["macros"]}
    drivers = {}
    inputs = {}
    for instance, _, direction, net in pins:
        if direction == "OUTPUT":
            drivers[net] = instance
        elif direction == "INPUT":
            inputs.setdefault(instance, []).append(net)

    roots = {record["clock_root"].rsplit("/", 1)[0] for record in snapshot["instances"]
             if record["clock_root"] and not record["clock_root"].startswith("port:")}
    found = set()
    seen = set()
    queue = sorted(roots)
    while queue:
        cell = queue.pop()
        if cell in seen:
            continue
        seen.add(cell)
        if cell in sequential:
            found.add(cell)
        elif cell not in walls:
            queue.extend(drivers[net] for net in inputs.get(cell, []) if net in drivers)
    return found, roots
