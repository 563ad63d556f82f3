# ------------------------------------------------------------------
# test_plan_reference.py  unstitched reference timing of plan
# ------------------------------------------------------------------

import json
import shutil
from pathlib import Path

import pytest

from synthetic import chain_elements, module
from test_row_orientations import MIRRORED, prepare
from test_tiny import TINY_SOURCE, digest, openroad, scanstitch

pytestmark = pytest.mark.openroad

UNSTITCHED = "functional_unstitched"
SCAN_IN = "SI"
FIGURES = ("worst_setup_ns", "worst_hold_ns", "wns_ns", "tns_ns")


# ------------------------------------------------------------------
# Database views
# ------------------------------------------------------------------

DUMP = r"""
read_db {%s}
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts "ROW\t[$row getName]\t[$row getOrient]\t[$box yMin]"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set net -
  set pin [$inst findITerm %s]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set net [[$pin getNet] getName]
  }
  set fields [list [$inst getName] [$master getName] [$master getType] [$inst getOrient] \
                [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net]
  puts "INST\t[join $fields \t]"
}
"""


def layout(database, directory, name):
    """Row orientation by origin height, and every instance with the net on its scan input."""
    out = openroad(DUMP % (database, SCAN_IN), directory, name)
    rows, instances = {}, {}
    for line in out.splitlines():
        fields = line.split("\t")
        if fields[0] == "ROW" and len(fields) == 4:
            height = int(fields[3])
            assert rows.get(height, fields[2]) == fields[2], f"rows at height {height} differ in orientation"
            rows[height] = fields[2]
        elif fields[0] == "INST" and len(fields) == 11:
            instances[fields[1]] = {"master": fields[2], "type": fields[3], "orient": fields[4],
                                    "status": fields[5], "box": tuple(map(int, fields[6:10])),
                                    "scan_in_net": fields[10]}
    assert rows and instances, f"no row or instance read from {database}"
    return {"rows": rows, "instances": instances}


def row_orient(view, record):
    """Orientation of the row whose origin lies at the cell's lower edge, None off the rows."""
    return view["rows"].get(record["box"][1])


def movable_core(record):
    # Tie, antenna, tap and filler masters are core subclasses and count as core.
    return record["status"] == "PLACED" and record["type"].startswith("CORE")


def mirrored(view):
    """PLACED core cells that lie mirrored about the vertical axis of their row."""
    return sorted(name for name, record in view["instances"].items()
                  if movable_core(record) and record["orient"] == MIRRORED.get(row_orient(view, record)))


def placement(view):
    return {name: (record["orient"], record["box"]) for name, record in view["instances"].items()}


# ------------------------------------------------------------------
# Mirrored input and its plan
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def case(tiny_build, tmp_path_factory):
    directory = tmp_path_factory.mktemp("plan_reference")
    base = directory / "base.odb"
    shutil.copyfile(tiny_build / "tiny.odb", base)
    base_view = layout(base, directory, "dump_base")
    assert not mirrored(base_view), "the tiny block is placed with mirrored cells already"

    # Every second movable core cell mirrored, at its own lower-left corner
    eligible = sorted(name for name, record in base_view["instances"].items()
                      if movable_core(record) and record["orient"] == row_orient(base_view, record))
    chosen = eligible[::2]
    kinds = {row_orient(base_view, base_view["instances"][name]) for name in chosen}
    assert kinds == set(MIRRORED), f"the mirrored cells lie on rows of {sorted(kinds)} only"
    assert any(base_view["instances"][name]["master"].startswith("SDF") for name in chosen), \
        "no scan flop is among the mirrored cells"
    database = directory / "input.odb"
    changes = [(name, MIRRORED[row_orient(base_view, base_view["instances"][name])], "PLACED", None)
               for name in chosen]
    prepare(base, database, directory, "prepare", changes)
    view = layout(database, directory, "dump_input")
    assert mirrored(view) == chosen
    for name in chosen:
        assert view["instances"][name]["box"] == base_view["instances"][name]["box"], f"{name} moved when mirrored"

    before = digest(database)
    out = directory / "out"
    result = scanstitch("plan", "--spec", TINY_SOURCE / "tiny.toml", "--db", database, "--out", out, "--jobs", 3)
    (directory / "plan.log").write_text(result.stdout + result.stderr)
    assert result.returncode in (0, 1), \
        f"plan exited {result.returncode}:\n{result.stdout[-2000:]}\n{result.stderr[-3000:]}"
    return {"dir": directory, "db": database, "digest": before, "view": view, "mirrored": chosen, "out": out}


@pytest.fixture(scope="module")
def outputs(case):
    out = case["out"]
    for name in ("report.json", "plan.json", "tiny.odb"):
        assert (out / name).is_file(), f"plan wrote no {name}"
    report = json.loads((out / "report.json").read_text())
    plan = json.loads((out / "plan.json").read_text())
    rows = {row["corner"]: row for row in report["timing"] if row["mode"] == UNSTITCHED}
    assert rows, f"the report holds no {UNSTITCHED} timing"
    stitched = layout(out / "tiny.odb", case["dir"], "dump_stitched")
    return {"report": report, "plan": plan, "rows": rows, "stitched": stitched}


def unstitched(database_view, input_view, elements):
    """True when every chain element's scan input is still on its net of the input database."""
    return all(database_view["instances"][name]["scan_in_net"] == input_view["instances"][name]["scan_in_net"]
               for name in elements)


@pytest.fixture(scope="module")
def reference_sessions(case, outputs):
    """Functional sessions of plan that timed the unstitched design: {corner: (job, result, view)}."""
    elements = [name for chain in outputs["plan"]["chains"] for name in chain_elements(chain)]
    assert elements, "the plan holds no chain element"
    assert not unstitched(outputs["stitched"], case["view"], elements), "the stitched database was not stitched"

    views, found = {}, {}
    jobs = sorted((case["out"] / "sessions").glob("*.job.json"))
    for path in jobs:
        job = json.loads(path.read_text())
        if job.get("mode") != "functional":
            continue
        database = job["db"]
        assert Path(database).is_file(), f"{path.name} names a database that is gone: {database}"
        if database not in views:
            views[database] = layout(database, case["dir"], f"dump_{len(views)}")
        if unstitched(views[database], case["view"], elements):
            assert job["corner"] not in found, f"two unstitched sessions at corner {job['corner']}"
            result = json.loads(Path(job["out"]).read_text())
            found[job["corner"]] = (job, result, views[database])
    assert sorted(found) == sorted(outputs["rows"]), \
        f"unstitched sessions at {sorted(found)}, report rows at {sorted(outputs['rows'])}"
    return found


# ------------------------------------------------------------------
# Independent timing of the input
# ------------------------------------------------------------------

def retime(job, database, directory, name):
    """Run an unstitched session's job again on another database."""
    timing = module("timing")
    job = dict(job, db=str(database), out=str(directory / f"{name}.json"),
               threads_file=str(directory / f"{name}.threads"))
    session = timing.Session(name, timing.TIMING_TCL, directory, job, directory / f"{name}.json")
    code, result, log = timing.run_one(session)
    assert code == 0 and result is not None, f"timing session {name} failed (log {log})"
    return result


def figures(result):
    functional = result["functional"] or {}
    return {"worst_setup_ns": result["worst_setup_ns"], "worst_hold_ns": functional.get("worst_hold_ns"),
            "wns_ns": functional.get("wns_ns"), "tns_ns": functional.get("tns_ns")}


def output_slacks(result):
    return {f"{item['instance']}/{item['pin']}": item["setup_ns"] for item in result["functional"]["scan_outputs"]}


@pytest.fixture(scope="module")
def independent(case, reference_sessions):
    """The input timed as placed and with its mirrored cells turned back, by the sessions' own jobs."""
    directory = case["dir"] / "retime"
    directory.mkdir()
    view = case["view"]
    turned = directory / "turned.odb"
    prepare(case["db"], turned, directory, "turn",
            [(name, row_orient(view, view["instances"][name]), "PLACED", None) for name in case["mirrored"]])
    assert not mirrored(layout(turned, directory, "dump_turned")), "mirrored cells left after turning"

    timed = {}
    for corner, (job, _, _) in sorted(reference_sessions.items()):
        timed[corner] = {"turned": retime(job, turned, directory, f"turned_{corner}"),
                         "placed": retime(job, case["db"], directory, f"placed_{corner}")}
    return timed


# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

def test_plan_leaves_its_input_alone(case):
    assert digest(case["db"]) == case["digest"], "plan must leave its input database alone"
    after = layout(case["db"], case["dir"], "dump_input_after")
    assert mirrored(after) == case["mirrored"]
    assert placement(after) == placement(case["view"])


def test_reference_sessions_read_no_mirrored_cell(case, reference_sessions):
    before = case["view"]["instances"]
    for corner, (job, _, view) in sorted(reference_sessions.items()):
        found = mirrored(view)
        assert not found, f"{job['db']} holds {len(found)} mirrored cells at corner {corner}, first {found[:5]}"
        for name in case["mirrored"]:
            record = view["instances"][name]
            assert record["orient"] == row_orient(view, record), f"{name} is {record['orient']}"
            assert record["box"] == before[name]["box"], f"{name} moved from {before[name]['box']}"


def test_reference_has_the_stitched_pin_positions(case, outputs, reference_sessions):
    stitched = placement(outputs["stitched"])
    for corner, (job, _, view) in sorted(reference_sessions.items()):
        # The stitch removes the tie cells of the scan-out ports, so only cells in both are compared.
        reference = placement(view)
        common = sorted(set(reference) & set(stitched))
        assert len(common) > len(reference) / 2, f"{job['db']} shares few cells with the stitched database"
        differing = [name for name in common if stitched[name] != reference[name]]
        assert not differing, f"{len(differing)} cells of {job['db']} differ from the stitched database, " \
                              f"first {differing[:5]}"


def test_report_takes_its_reference_from_those_sessions(outputs, reference_sessions):
    report = outputs["report"]
    for corner, (_, result, _) in sorted(reference_sessions.items()):
        row = outputs["rows"][corner]
        assert {key: row.get(key) for key in FIGURES} == figures(result), f"{UNSTITCHED} row at {corner}"
    for cost in report["functional_cost"]:
        _, result, _ = reference_sessions[cost["corner"]]
        assert cost["before_ns"] == output_slacks(result).get(cost["pin"]), f"functional_cost of {cost['pin']}"


def test_report_figures_are_the_turned_input(outputs, independent):
    for corner, timed in sorted(independent.items()):
        row = outputs["rows"][corner]
        assert {key: row.get(key) for key in FIGURES} == figures(timed["turned"]), f"{UNSTITCHED} row at {corner}"
    for cost in outputs["report"]["functional_cost"]:
        turned = output_slacks(independent[cost["corner"]]["turned"])
        assert cost["before_ns"] == turned.get(cost["pin"]), f"functional_cost of {cost['pin']}"


# The checks above must tell the old reference, the input timed as placed,
# from the turned one, or they would pass on either.
def test_checks_fail_on_the_input_as_placed(case, outputs, independent):
    view = case["view"]
    assert mirrored(view) == case["mirrored"] and case["mirrored"]
    stitched = placement(outputs["stitched"])
    assert any(name in stitched and stitched[name] != place for name, place in placement(view).items()), \
        "the input has the stitched pin positions already"

    differing = []
    for corner, timed in sorted(independent.items()):
        placed, turned = timed["placed"], timed["turned"]
        differing += [f"{key} at {corner}" for key in FIGURES if figures(placed)[key] != figures(turned)[key]]
        differing += [f"{pin} at {corner}" for pin, slack in output_slacks(placed).items()
                      if slack != output_slacks(turned).get(pin)]
    assert differing, "timing the input as placed gives the same figures, so the report cannot tell them apart"
