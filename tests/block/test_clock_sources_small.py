# ------------------------------------------------------------------
# test_clock_sources_small.py  clock sources of the reduced block
# ------------------------------------------------------------------

import json
import sys

from conftest import OUT, ROOT, SPEC

for path in (str(ROOT), str(ROOT / "tests" / "unit")):
    if path not in sys.path:
        sys.path.append(path)

from clock_roots import clock_sources, signal_pins  # noqa: E402
from scanstitch import spec as specs  # noqa: E402
from scanstitch import snapshot as snapshots  # noqa: E402


def check_clock_sources(database, directory):
    """The snapshot marks exactly the registers that the netlist walk finds, and that is the divider alone."""
    spec = specs.load(SPEC)
    snapshot = json.loads(snapshots.take(spec, database, directory / "snapshot.json", directory).read_text())
    marked = {record["name"] for record in snapshot["instances"] if record.get("clock_source")}
    found, roots = clock_sources(snapshot, signal_pins(database, directory, "pins"))
    assert len(roots) >= 4, f"the clock muxes of the block were not found as roots: {roots}"
    assert marked == found, f"snapshot marks {sorted(marked)}, the netlist walk finds {sorted(found)}"
    assert len(marked) == 1 and next(iter(marked)).startswith("divider"), marked


def test_divider_is_the_only_clock_source(branch):
    check_clock_sources(branch / "3_place.odb", OUT / "clock_sources")
