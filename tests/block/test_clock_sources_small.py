# ------------------------------------------------------------------
# test_clock_sources_small.py  clock sources of the reduced packet buffer
# ------------------------------------------------------------------

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

for path in (str(ROOT), str(ROOT / "tests" / "unit")):
    if path not in sys.path:
        sys.path.append(path)

from clock_roots import clock_sources, signal_pins  # noqa: E402
from scanstitch import spec as specs  # noqa: E402
from scanstitch import snapshot as snapshots  # noqa: E402

BLOCK = "packet_buffer_small"


def check_clock_sources(spec_path, database, directory):
    """The snapshot marks exactly the registers that the netlist walk finds, and that is the divider alone."""
    spec = specs.load(spec_path)
    snapshot = json.loads(snapshots.take(spec, database, directory / "snapshot.json", directory).read_text())
    marked = {record["name"] for record in snapshot["instances"] if record.get("clock_source")}
    found, roots = clock_sources(snapshot, signal_pins(database, directory, "pins"))
    assert len(roots) >= 4, f"the clock muxes of the block were not found as roots: {roots}"
    assert marked == found, f"snapshot marks {sorted(marked)}, the netlist walk finds {sorted(found)}"
    assert len(marked) == 1 and next(iter(marked)).startswith("divider"), marked


def test_divider_is_the_only_clock_source(block, branch):
    check_clock_sources(block.spec, branch / "3_place.odb", block.out / "clock_sources")
