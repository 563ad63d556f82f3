# ------------------------------------------------------------------
# test_stage_inputs.py  what base's stitch stamp depends on
# ------------------------------------------------------------------

import copy
import sys
import tomllib

from synthetic import REPO

sys.path.insert(0, str(REPO / "flow"))
import stage  # noqa: E402

SPEC = REPO / "tests" / "cases" / "packet_buffer" / "dft" / "packet_buffer.toml"


def stitch_hash(spec):
    settings = {"variant": "base", "stock_stitch": stage.stock_stitch_inputs(spec)}
    return stage.stage_hash("stitch", settings, [], "upstream")[0]


def test_stitcher_settings_leave_base_alone():
    spec = tomllib.loads(SPEC.read_text())
    before = stitch_hash(spec)
    edited = copy.deepcopy(spec)
    edited["functional"]["margin_ns"] = 0.5
    edited["shift"]["hold_guard_ns"] = 0.05
    edited["corner"] = edited["corner"][:1]
    edited["cells"]["delay"] = edited["cells"]["delay"][:1]
    assert stitch_hash(edited) == before


def test_stock_stitch_settings_rebuild_base():
    spec = tomllib.loads(SPEC.read_text())
    before = stitch_hash(spec)
    for change in ("max_length", "scan_out", "scan_enable"):
        edited = copy.deepcopy(spec)
        if change == "max_length":
            edited["stock"]["max_length"] += 1
        elif change == "scan_out":
            edited["chain"][0]["scan_out"] = "scan_out[99]"
        else:
            edited["ports"]["scan_enable"] = "other_enable"
        assert stitch_hash(edited) != before, change


def floorplan_inputs(config, dft):
    class Arguments:
        pass
    arguments = Arguments()
    arguments.config, arguments.dft, arguments.threads, arguments.set = str(config), str(dft), 1, []
    block = stage.Block(arguments)
    return block.project_files(stage.ORFS_STAGES["floorplan"][1])


def test_pin_table_counts_for_the_drop_floorplan():
    """A new pin table rebuilds the drop's floorplan, and the first release has none."""
    case = REPO / "tests" / "cases" / "packet_buffer"
    drop = floorplan_inputs(case / "flow_drop" / "config_small.mk", case / "dft" / "packet_buffer_drop_small.toml")
    assert case / "flow_drop" / "pins_small.tcl" in drop
    assert REPO / "flow" / "orfs" / "fixed_pins.tcl" in drop
    first = floorplan_inputs(case / "flow" / "config_small.mk", case / "dft" / "packet_buffer_small.toml")
    assert not [path for path in first if path.name in ("fixed_pins.tcl", "pins_small.tcl", "pins.tcl")]
