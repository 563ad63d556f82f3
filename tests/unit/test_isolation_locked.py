# ------------------------------------------------------------------
# test_isolation_locked.py  isolation cells kept LOCKED by their list
# ------------------------------------------------------------------

import shutil

import pytest

from synthetic import module
from test_row_orientations import COUNTS, corner, layout, location, overlaps
from test_tiny import openroad

pytestmark = pytest.mark.openroad

TIE = ["scan_tie_lo", "L"]
FLOP_PREFIX = "a_data_q_"
BUFFER = "BUFx2_ASAP7_75t_R"
DELAY_CELL = "HB2xp67_ASAP7_75t_R"
STAGE_ROLES = {"plan": "delay", "cts": "delay", "grt": "hold"}
INTRUDERS = 2


# ------------------------------------------------------------------
# Status checks
# ------------------------------------------------------------------

def status_of(view, name):
    assert name in view["instances"], f"{name} is not in the database"
    return view["instances"][name]["status"]


def assert_locked(view, name):
    status = status_of(view, name)
    assert status == "LOCKED", f"{name} is {status}, not LOCKED"


def assert_placed(view, name):
    status = status_of(view, name)
    assert status == "PLACED", f"{name} is {status}, not PLACED"


def assert_statuses_kept(before, after):
    changed = [(name, record["status"], after["instances"].get(name, {}).get("status"))
               for name, record in before["instances"].items()
               if after["instances"].get(name, {}).get("status") != record["status"]]
    assert not changed, f"placement status changed (instance, before, after): {changed[:10]}"


def assert_kept_in_place(before, after, name):
    assert corner(after, name) == corner(before, name), \
        f"{name} moved from {corner(before, name)} to {corner(after, name)}"


# ------------------------------------------------------------------
# Base database
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def base(tiny_build, tmp_path_factory):
    directory = tmp_path_factory.mktemp("isolation_locked")
    database = directory / "base.odb"
    shutil.copyfile(tiny_build / "tiny.odb", database)
    view = layout(database, directory, "dump_base")
    flops = sorted(name for name, record in view["instances"].items()
                   if name.startswith(FLOP_PREFIX) and record["master"].startswith("SDFH"))
    assert len(flops) >= 3, f"the tiny block holds {len(flops)} flops named {FLOP_PREFIX}*"
    assert all(view["instances"][name]["status"] == "PLACED" for name in flops[:3])
    return {"dir": directory, "db": database, "view": view, "flops": tuple(flops[:3])}


# ------------------------------------------------------------------
# Change lists
# ------------------------------------------------------------------

def cell_name(stage, role):
    return f"scanstitch_{stage}_{role}_0"


def first_edits(view, flops, stage):
    """Two links, an isolation buffer beside the first driver and a delay or hold cell."""
    first, second, third = flops
    role = STAGE_ROLES[stage]
    return [
        {"cmd": "link", "from": [first, "QN"], "to": [second, "SI"], "expect": TIE},
        {"cmd": "insert", "role": "isolation", "name": cell_name(stage, "isolation"), "master": BUFFER,
         "location": location(view, first), "from": [first, "QN"], "to": [second, "SI"],
         "expect": [first, "QN"]},
        {"cmd": "link", "from": [second, "QN"], "to": [third, "SI"], "expect": TIE},
        {"cmd": "insert", "role": role, "name": cell_name(stage, role), "master": DELAY_CELL,
         "location": location(view, third), "from": [second, "QN"], "to": [third, "SI"],
         "expect": [second, "QN"]},
    ]


def second_edits(view, flops):
    """A cts list: a delay cell dropped on the plan's isolation buffer and an isolation buffer of its own."""
    _, second, _ = flops
    isolation = cell_name("plan", "isolation")
    return [
        {"cmd": "insert", "role": "delay", "name": cell_name("cts", "delay"), "master": DELAY_CELL,
         "location": location(view, isolation), "from": [isolation, "Y"], "to": [second, "SI"],
         "expect": [isolation, "Y"]},
        {"cmd": "insert", "role": "isolation", "name": cell_name("cts", "isolation"), "master": BUFFER,
         "location": location(view, second), "from": [second, "QN"], "to": [cell_name("plan", "delay"), "A"],
         "expect": [second, "QN"]},
    ]


APPLY = """
read_db {%s}
source {%s}
write_db {%s}
"""


def apply_list(database, stage, edits, directory, name):
    changes = directory / f"changes_{name}.tcl"
    changes.write_text(module("changelist").write("tiny", stage, edits))
    output = directory / f"{name}.odb"
    out = openroad(APPLY % (database, changes, output), directory, name)
    counts = COUNTS.findall(out)
    assert counts == [(str(len(edits)), "0")], \
        f"{name}: the list must apply its {len(edits)} commands, printed {counts}"
    return layout(output, directory, f"dump_{name}"), output


@pytest.fixture(scope="module", params=sorted(STAGE_ROLES))
def first_list(request, base):
    stage = request.param
    directory = base["dir"] / f"first_{stage}"
    directory.mkdir()
    edits = first_edits(base["view"], base["flops"], stage)
    view, database = apply_list(base["db"], stage, edits, directory, f"apply_{stage}")
    return {"stage": stage, "dir": directory, "view": view, "db": database}


@pytest.fixture(scope="module")
def plan_list(base):
    directory = base["dir"] / "plan"
    directory.mkdir()
    view, database = apply_list(base["db"], "plan", first_edits(base["view"], base["flops"], "plan"),
                                directory, "apply_plan")
    return {"dir": directory, "view": view, "db": database}


# ------------------------------------------------------------------
# Disturbed placement
# ------------------------------------------------------------------

# New cells of the buffer's own master go on top of it, as the tree step's
# buffers can, and a plain detailed_placement then has to move something.
DISTURB = r"""
read_db {%s}
set block [ord::get_db_block]
set buffer [$block findInst {%s}]
if {%d} {
  $buffer setPlacementStatus PLACED
}
lassign [$buffer getLocation] x y
set master [[ord::get_db] findMaster [[$buffer getMaster] getName]]
for {set k 0} {$k < %d} {incr k} {
  set cell [odb::dbInst_create $block $master intruder_$k]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
detailed_placement
if {[catch {check_placement -verbose} message]} {
  puts "CHECK_FAILED $message"
} else {
  puts "CHECK_PASSED"
}
write_db {%s}
"""


def disturb(database, buffer, directory, name, unlock=False):
    output = directory / f"{name}.odb"
    out = openroad(DISTURB % (database, buffer, int(unlock), INTRUDERS, output), directory, name)
    assert "CHECK_PASSED" in out, f"{name}: placement is not legal after detailed_placement\n{out[-3000:]}"
    return layout(output, directory, f"dump_{name}")


def assert_disturbance_kept_out(before, after, buffer):
    assert_kept_in_place(before, after, buffer)
    box = after["instances"][buffer]["box"]
    for k in range(INTRUDERS):
        intruder = f"intruder_{k}"
        assert intruder in after["instances"], f"{intruder} was not created"
        assert not overlaps(box, after["instances"][intruder]["box"]), f"{intruder} still overlaps {buffer}"


# ------------------------------------------------------------------
# Status after one list
# ------------------------------------------------------------------

def test_list_locks_its_isolation_cell(base, first_list):
    stage, view = first_list["stage"], first_list["view"]
    assert_locked(view, cell_name(stage, "isolation"))
    assert_placed(view, cell_name(stage, STAGE_ROLES[stage]))
    assert_statuses_kept(base["view"], view)


def test_locked_check_fails_on_the_delay_cell(first_list):
    stage, view = first_list["stage"], first_list["view"]
    with pytest.raises(AssertionError, match="not LOCKED"):
        assert_locked(view, cell_name(stage, STAGE_ROLES[stage]))


def test_status_check_fails_on_a_changed_status(base):
    changed = {"instances": {name: dict(record) for name, record in base["view"]["instances"].items()}}
    changed["instances"][base["flops"][0]]["status"] = "LOCKED"
    with pytest.raises(AssertionError, match="placement status changed"):
        assert_statuses_kept(base["view"], changed)


# ------------------------------------------------------------------
# Later legalization
# ------------------------------------------------------------------

def test_isolation_cell_stays_through_detailed_placement(first_list):
    buffer = cell_name(first_list["stage"], "isolation")
    after = disturb(first_list["db"], buffer, first_list["dir"], "disturbed")
    assert_locked(after, buffer)
    assert_disturbance_kept_out(first_list["view"], after, buffer)


def test_unlocked_isolation_cell_moves(plan_list):
    buffer = cell_name("plan", "isolation")
    after = disturb(plan_list["db"], buffer, plan_list["dir"], "disturbed_unlocked", unlock=True)
    assert_placed(after, buffer)
    with pytest.raises(AssertionError, match="moved from"):
        assert_disturbance_kept_out(plan_list["view"], after, buffer)


# ------------------------------------------------------------------
# Second list
# ------------------------------------------------------------------

def test_second_list_keeps_the_first_isolation_cell_locked(plan_list, base):
    directory = plan_list["dir"] / "second"
    directory.mkdir()
    before = plan_list["view"]
    after, _ = apply_list(plan_list["db"], "cts", second_edits(before, base["flops"]), directory, "apply_cts")
    assert_locked(after, cell_name("plan", "isolation"))
    assert_kept_in_place(before, after, cell_name("plan", "isolation"))
    assert_locked(after, cell_name("cts", "isolation"))
    assert_placed(after, cell_name("cts", "delay"))
    assert_placed(after, cell_name("plan", "delay"))
    assert_statuses_kept(before, after)

    # The new delay cell was asked for the buffer's own site
    box = after["instances"][cell_name("plan", "isolation")]["box"]
    assert not overlaps(box, after["instances"][cell_name("cts", "delay")]["box"])


def test_second_list_restores_a_placed_isolation_cell(plan_list, base):
    directory = plan_list["dir"] / "second_unlocked"
    directory.mkdir()
    buffer = cell_name("plan", "isolation")
    unlocked = directory / "unlocked.odb"
    openroad(f"read_db {{{plan_list['db']}}}\n"
             f"[[ord::get_db_block] findInst {{{buffer}}}] setPlacementStatus PLACED\n"
             f"write_db {{{unlocked}}}\n", directory, "unlock")
    before = layout(unlocked, directory, "dump_unlocked")
    assert_placed(before, buffer)

    after, _ = apply_list(unlocked, "cts", second_edits(before, base["flops"]), directory, "apply_cts")
    assert_statuses_kept(before, after)
    with pytest.raises(AssertionError, match="not LOCKED"):
        assert_locked(after, buffer)
