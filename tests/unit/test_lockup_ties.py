# ------------------------------------------------------------------
# test_lockup_ties.py  lockup latch pins and their tie cells
# ------------------------------------------------------------------

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from synthetic import REPO, ROOT_B, Snapshot, module, write_spec

CASE = REPO / "tests" / "cases" / "unit" / "ihp_lockup"
SPEC = CASE / "mini_ihp.toml"
MEASURE_CASES = REPO / "tests" / "cases" / "measure"
LOW = "sg13g2_dllrq_1"
HIGH = "sg13g2_dlhrq_1"


def require_kits():
    # A missing tool or kit fails the test: a check that cannot run is never a pass.
    if "FLOW_HOME" not in os.environ:
        pytest.fail("FLOW_HOME is not set")


def require_tools():
    require_kits()
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")


def ihp_text():
    return SPEC.read_text()


def ihp_spec(text=None):
    return module("spec").loads(text or ihp_text(), SPEC, check_files=False)


def replaced(old, new):
    text = ihp_text()
    assert old in text, old
    return text.replace(old, new)


def assert_input_error(call, code, *words):
    with pytest.raises(module("errors").InputError) as caught:
        call()
    assert caught.value.code == code
    for word in words:
        assert word in str(caught.value), f"{word!r} not in {caught.value}"


# ------------------------------------------------------------------
# DFT spec
# ------------------------------------------------------------------

def test_each_latch_takes_its_own_pins_and_ties():
    spec = ihp_spec()
    assert spec.latch_pins(LOW) == {"data": "D", "clock": "GATE_N", "output": "Q"}
    assert spec.latch_pins(HIGH) == {"data": "D", "clock": "GATE", "output": "Q"}
    assert spec.latch_ties(LOW) == {"RESET_B": 1}
    assert spec.tie_cell(1) == ("sg13g2_tiehi", "L_HI")
    assert spec.tie_cell(0) == ("sg13g2_tielo", "L_LO")


def test_without_latch_keys_both_latches_take_latch_pins(tmp_path):
    spec = module("spec").load(str(write_spec(tmp_path, chains=1)))
    for master in (spec.cells["lockup_high"], spec.cells["lockup_low"]):
        assert spec.latch_pins(master) == {"data": "D", "clock": "CLK", "output": "Q"}
        assert spec.latch_ties(master) == {}


@pytest.mark.parametrize("old, new, name", [
    ("lockup_low_ties  = { RESET_B = 1 }", "lockup_low_ties  = { RESET_B = 2 }", "lockup_low_ties.RESET_B"),
    ("lockup_low_ties  = { RESET_B = 1 }", "lockup_low_ties  = { RESET_B = true }", "lockup_low_ties.RESET_B"),
    ("lockup_low_ties  = { RESET_B = 1 }", "lockup_low_ties  = { D = 1 }", "ties D"),
    ('tie_high         = "sg13g2_tiehi"\n', "", "tie_high"),
    ('tie_pins         = { high = "L_HI", low = "L_LO" }\n', "", "tie_pins"),
    ('lockup_low_pins  = { data = "D", clock = "GATE_N", output = "Q" }',
     'lockup_low_pins  = { data = "D", clock = "GATE_N", output = "Q", reset = "RESET_B" }', "reset"),
    ('lockup_low_pins  = { data = "D", clock = "GATE_N", output = "Q" }',
     'lockup_low_pins  = { data = "D", clock = "D", output = "Q" }', "three different pins"),
], ids=["value", "bool", "data_pin", "no_tie_high", "no_tie_pins", "unknown_pin_key", "same_pin"])
def test_bad_latch_keys_are_malformed(old, new, name):
    assert_input_error(lambda: ihp_spec(replaced(old, new)), "SS-109", name)


def test_a_tie_to_low_needs_only_the_low_tie_cell():
    text = replaced("lockup_low_ties  = { RESET_B = 1 }", "lockup_low_ties  = { RESET_B = 0 }")
    text = text.replace('tie_high         = "sg13g2_tiehi"\n', "")
    text = text.replace("lockup_high_ties = { RESET_B = 1 }\n", "")
    assert ihp_spec(text).tie_cell(0) == ("sg13g2_tielo", "L_LO")


# ------------------------------------------------------------------
# Plan-time check against Liberty
# ------------------------------------------------------------------

def test_latch_check_passes_both_kits(tmp_path):
    require_kits()
    latches = module("latches")
    spec = ihp_spec()
    latches.check(spec)
    assert module("liberty").for_spec(spec).cell(LOW).active_level("RESET_B") == 0
    latches.check(module("spec").load(str(write_spec(tmp_path, chains=1))))


@pytest.mark.parametrize("old, new, words", [
    ("lockup_low_ties  = { RESET_B = 1 }\n", "", [LOW, "RESET_B", "neither"]),
    ("lockup_low_ties  = { RESET_B = 1 }", "lockup_low_ties  = { RESET_B = 0 }", [LOW, "RESET_B", "active level"]),
    ("lockup_low_ties  = { RESET_B = 1 }", "lockup_low_ties  = { RESET_B = 1, SET_B = 1 }", [LOW, "SET_B"]),
    ('lockup_low_pins  = { data = "D", clock = "GATE_N", output = "Q" }\n', "", [LOW, "GATE", "clock"]),
    ('tie_high         = "sg13g2_tiehi"', 'tie_high         = "sg13g2_tielo"', ["sg13g2_tielo", "constant 1"]),
], ids=["untied_reset", "tied_active", "no_such_pin", "wrong_clock_pin", "wrong_tie_cell"])
def test_latch_check_names_master_and_pin(old, new, words):
    require_kits()
    spec = ihp_spec(replaced(old, new))
    assert_input_error(lambda: module("latches").check(spec), "SS-109", *words)


# ------------------------------------------------------------------
# Change list of a plan
# ------------------------------------------------------------------

def launcher(name, edge="rising"):
    return {"name": name, "clock": "CLK", "clock_net": "clk_a", "liberty_edge": edge, "location": [20.0, 30.0]}


def stitch_plan(spec):
    """The plan of the IHP case: u_a0 and u_a1 on clk_a, a latch, then u_b0 on clk_b."""
    latch = module("lockup").latch("c0", 0, launcher("u_a1"), spec)
    for number, tie in enumerate(latch["ties"]):
        tie["name"] = module("lockup").tie_name(number)

    def element(name):
        return {"name": name, "scan_in": "SCD", "scan_out": "Q"}

    return {"chains": [{"name": "c0", "scan_in": "si", "scan_out": "so", "sections": [
        {"name": "c0_s0", "elements": [element("u_a0"), element("u_a1")], "lockup": latch},
        {"name": "c0_s1", "elements": [element("u_b0")], "lockup": None},
    ]}]}


def stitch_snapshot():
    tie = ["u_scan_tie", "L_LO"]
    return {"instances": [{"name": name, "scan_in_driver": tie} for name in ("u_a0", "u_a1", "u_b0")],
            "chains": [{"name": "c0", "scan_out": {"port": "so", "driver": ["u_so_tie", "L_LO"]}}]}


def stitch_edits(spec=None):
    plan = stitch_plan(spec or ihp_spec())
    return module("changelist").plan_edits(plan, stitch_snapshot())


def test_latch_record_carries_pins_and_ties():
    latch = module("lockup").latch("c0", 0, launcher("u_a1"), ihp_spec())
    assert latch["master"] == LOW
    assert latch["pins"] == {"data": "D", "clock": "GATE_N", "output": "Q"}
    assert latch["pin_option"] is True
    assert latch["ties"] == [{"pin": "RESET_B", "value": 1, "master": "sg13g2_tiehi", "output": "L_HI"}]


def test_plan_edits_tie_every_latch_pin_after_its_latch():
    edits = stitch_edits()
    commands = [edit["cmd"] for edit in edits]
    assert commands == ["link", "link", "add_lockup", "add_tie", "link"]
    lockup, tie = edits[2], edits[3]
    assert lockup["pins"] == ["D", "GATE_N", "Q"]
    assert tie == {"cmd": "add_tie", "name": "scanstitch_tie_0", "master": "sg13g2_tiehi", "output": "L_HI",
                   "location": lockup["location"], "to": ["scanstitch_lockup_c0_0", "RESET_B"]}
    text = module("changelist").write("mini_ihp", "plan", edits)
    assert ("scanstitch::add_tie -name scanstitch_tie_0 -master sg13g2_tiehi -output L_HI -location {20 30} "
            "-to {scanstitch_lockup_c0_0 RESET_B}") in text
    assert "-pins {D GATE_N Q}" in text


def test_plan_adds_ties_as_added_cells(load_snapshot, load_spec):
    # The unit latch has no reset, so the tie is checked in the plan only;
    # the Liberty check of section 7.3 runs in the plan command.
    snapshot = Snapshot(chains=1)
    for index in range(3):
        snapshot.flop(f"u_a.reg_q[{index}]", (10 + 4 * index, 20))
    for index in range(3):
        snapshot.flop(f"u_b.reg_q[{index}]", (10 + 4 * index, 60), root=ROOT_B)
    ties = ('lockup_low_ties = { RESET = 1 }\n'
            'tie_high = "TIEHIx1_ASAP7_75t_R"\ntie_low = "TIELOx1_ASAP7_75t_R"\n'
            'tie_pins = { high = "H", low = "L" }\n')
    spec = load_spec(chains=1)
    line = 'buffer_pins = { input = "A", output = "Y" }'
    text = Path(spec.path).read_text()
    assert line in text
    spec = module("spec").loads(text.replace(line, line + "\n" + ties), spec.path, check_files=False)

    plan = module("plan").build(load_snapshot(snapshot), spec)
    ties = [record for record in plan["added"] if record["role"] == "tie"]
    latches = [record for record in plan["added"] if record["role"] == "lockup"]
    assert len(latches) == 1 and len(ties) == 1
    assert ties[0]["name"] == "scanstitch_tie_0"
    assert ties[0]["master"] == "TIEHIx1_ASAP7_75t_R"
    assert ties[0]["to"] == [latches[0]["name"], "RESET"]
    assert ties[0]["location"] == latches[0]["location"]


def test_an_asap7_latch_writes_no_pins_and_no_tie(tmp_path):
    spec = module("spec").load(str(write_spec(tmp_path, chains=1)))
    edits = stitch_edits(spec)
    assert [edit["cmd"] for edit in edits] == ["link", "link", "add_lockup", "link"]
    assert "pins" not in edits[2]


@pytest.mark.parametrize("edit, message", [
    ({"cmd": "add_tie", "name": "t", "master": "m", "output": "L", "location": [1, 2]}, "lacks -to"),
    ({"cmd": "add_tie", "name": "t", "master": "m", "output": "L", "location": [1, 2], "to": "latch/R"}, "-to"),
    ({"cmd": "add_lockup", "name": "l", "master": "m", "clock": ["f", "CLK"], "location": [1, 2],
      "from": ["f", "Q"], "to": ["g", "D"], "expect": "-", "pins": ["D", "GATE_N"]}, "-pins"),
])
def test_bad_tie_edits_are_refused(edit, message):
    with pytest.raises(ValueError, match=message):
        module("changelist").write("mini_ihp", "plan", [edit])


# ------------------------------------------------------------------
# Replay on an IHP database
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def ihp_db(tmp_path_factory):
    require_tools()
    directory = tmp_path_factory.mktemp("ihp_lockup")
    database = directory / "mini_ihp.odb"
    env = {**os.environ, "IHP_LOCKUP_DB": str(database)}
    result = subprocess.run(["openroad", "-exit", "-no_init", str(CASE / "place.tcl")], cwd=directory, env=env,
                            capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not database.is_file():
        pytest.fail(f"IHP case placement failed:\n{result.stdout}\n{result.stderr}")
    return database


def apply(ihp_db, tmp_path, edits, drop=False, name="apply"):
    changes = tmp_path / f"{name}.tcl"
    changes.write_text(module("changelist").write("mini_ihp", "plan", edits))
    output = tmp_path / f"{name}.odb"
    result, _ = module("timing").apply_changes(ihp_db, changes, output, tmp_path / "work", name, drop=drop)
    return result, output


def write_verilog(database, path, directory):
    script = directory / "write_verilog.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{path}}}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", str(script)], cwd=directory,
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0 and path.is_file(), result.stdout + result.stderr


def lockup_check(netlist):
    command = [sys.executable, str(REPO / "measure" / "lockup_check.py"), str(netlist),
               "--scandef", str(MEASURE_CASES / "mini_ihp.scandef"), "--spec", str(MEASURE_CASES / "mini_ihp.toml")]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


@pytest.mark.openroad
def test_strict_replay_ties_the_latch_reset(ihp_db, tmp_path):
    result, output = apply(ihp_db, tmp_path, stitch_edits())
    assert result["applied"] == 5 and result["skipped"] == 0
    added = {cell["name"]: cell for cell in result["added"]}
    assert added["scanstitch_tie_0"]["master"] == "sg13g2_tiehi"
    latch = added["scanstitch_lockup_c0_0"]["location"]
    tie = added["scanstitch_tie_0"]["location"]
    assert abs(latch[0] - tie[0]) + abs(latch[1] - tie[1]) < 15.0, "the tie must sit beside its latch"

    netlist = tmp_path / "stitched.v"
    write_verilog(output, netlist, tmp_path)
    text = netlist.read_text()
    assert "scanstitch_tie_0_z" in text
    checked = lockup_check(netlist)
    assert checked.returncode == 0, checked.stdout + checked.stderr
    assert "lockup_check: PASS" in checked.stdout


@pytest.mark.openroad
def test_strict_replay_refuses_a_latch_left_untied(ihp_db, tmp_path):
    edits = [edit for edit in stitch_edits() if edit["cmd"] != "add_tie"]
    assert_input_error(lambda: apply(ihp_db, tmp_path, edits), "SS-110", "scanstitch_lockup_c0_0/RESET_B",
                       "no net")
    assert not (tmp_path / "apply.odb").exists()


@pytest.mark.openroad
@pytest.mark.parametrize("change, words", [
    ({"to": ["u_b0", "RESET_B"]}, ["u_b0 is not a latch that this list creates"]),
    ({"master": "sg13g2_buf_1", "output": "X"}, ["sg13g2_buf_1 is not a tie cell"]),
    ({"output": "L_LO"}, ["no output pin L_LO"]),
    ({"to": ["scanstitch_lockup_c0_0", "D"]}, ["scanstitch_lockup_c0_0/D is already on net"]),
], ids=["old_instance", "not_a_tie", "wrong_output", "data_pin"])
def test_strict_replay_refuses_a_bad_tie(ihp_db, tmp_path, change, words):
    edits = stitch_edits()
    edits[3] = {**edits[3], **change}
    assert_input_error(lambda: apply(ihp_db, tmp_path, edits), "SS-110", "scanstitch::add_tie", *words)


@pytest.mark.openroad
def test_strict_replay_refuses_a_second_tie_on_one_pin(ihp_db, tmp_path):
    edits = stitch_edits()
    edits.insert(4, {**edits[3], "name": "scanstitch_tie_1"})
    assert_input_error(lambda: apply(ihp_db, tmp_path, edits), "SS-110", "RESET_B is already on net")


@pytest.mark.openroad
def test_drop_replay_skips_the_tie_of_a_skipped_latch(ihp_db, tmp_path):
    edits = stitch_edits()
    edits[2] = {**edits[2], "master": "sg13g2_nolatch_1"}
    result, _ = apply(ihp_db, tmp_path, edits, drop=True)
    assert result["skipped"] == 2
    reasons = {item["command"].split()[0]: item["reason"] for item in result["skipped_commands"]}
    assert "sg13g2_nolatch_1 does not exist" in reasons["scanstitch::add_lockup"]
    assert "is not a latch that this list creates" in reasons["scanstitch::add_tie"]
