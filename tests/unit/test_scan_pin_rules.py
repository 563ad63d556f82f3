# ------------------------------------------------------------------
# test_scan_pin_rules.py  scan pins from the spec's map and Liberty test_cell
# ------------------------------------------------------------------

import gzip
import json
import os
import re
import shutil

import pytest

import ihp_case
from ihp_case import error_of, outputs, scanstitch, walk
from synthetic import REPO, Snapshot, module

TINY_SOURCE = REPO / "tests" / "cases" / "tiny"
LIBERTY_CASES = REPO / "tests" / "cases" / "unit" / "liberty"
IHP_TYPICAL = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
ASAP7_SEQ = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
ASAP7_SIMPLE_GZ = "platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
SOURCES = ("spec", "spec, checked against test_cell", "test_cell")

# Added to the unit spec where it has no [tester] of its own
TESTER_UNIT = ""
if "[tester]" not in (REPO / "tests" / "cases" / "unit" / "spec_common.toml").read_text():
    TESTER_UNIT = "\n[tester]\ninput_max_ns  = 4.0\ninput_min_ns  = 0.0\noutput_max_ns = 4.0\noutput_min_ns = 0.0\n"


def kit_file(relative):
    if "FLOW_HOME" not in os.environ:
        pytest.fail("FLOW_HOME is not set")
    path = os.path.join(os.environ["FLOW_HOME"], relative)
    if not os.path.isfile(path):
        pytest.fail(f"{path} is missing")
    return path


# ------------------------------------------------------------------
# Reader interface
# ------------------------------------------------------------------

# The three helpers below are the only place that knows the reader's
# interface: read(paths).cell(name) with scan_pins(), async_levels after
# active_level() has raised any reading problem, and tie as (pin, value).

def read_library(paths):
    return module("liberty").read([str(path) for path in paths])


def scan_pins_of(library, cell):
    return library.cell(cell).scan_pins()


def async_levels(library, cell):
    found = library.cell(cell)
    found.active_level("")
    return dict(found.async_levels)


def tie_value(library, cell):
    found = library.cell(cell)
    return found.tie[1] if found is not None and found.tie else None


# ------------------------------------------------------------------
# Both kits' Liberty
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def ihp():
    return read_library([kit_file(IHP_TYPICAL)])


def test_ihp_scan_flop_test_cell(ihp):
    pins = scan_pins_of(ihp, "sg13g2_sdfrbp_1")
    assert pins is not None, "sg13g2_sdfrbp_1 has a test_cell in the IHP Liberty"
    assert (pins["scan_in"], pins["scan_enable"]) == ("SCD", "SCE")
    assert (pins["scan_out"], pins["scan_out_inverted"]) == ("Q", "Q_N")


def test_ihp_asynchronous_pins(ihp):
    assert async_levels(ihp, "sg13g2_sdfrbp_1") == {"RESET_B": 0}
    assert async_levels(ihp, "sg13g2_sdfbbp_1") == {"RESET_B": 0, "SET_B": 0}
    assert async_levels(ihp, "sg13g2_dllrq_1") == {"RESET_B": 0}
    assert async_levels(ihp, "sg13g2_dlhrq_1") == {"RESET_B": 0}


def test_ihp_tie_cells(ihp):
    assert tie_value(ihp, "sg13g2_tiehi") == 1
    assert tie_value(ihp, "sg13g2_tielo") == 0
    assert tie_value(ihp, "sg13g2_buf_1") is None


def test_ihp_plain_flop_has_no_test_cell(ihp):
    assert scan_pins_of(ihp, "sg13g2_dfrbp_1") is None


def test_asap7_scan_flop_has_no_test_cell():
    library = read_library([kit_file(ASAP7_SEQ)])
    assert scan_pins_of(library, "SDFHx1_ASAP7_75t_R") is None
    assert scan_pins_of(library, "SDFLx1_ASAP7_75t_R") is None
    assert async_levels(library, "SDFHx1_ASAP7_75t_R") == {}


def test_asap7_packed_liberty():
    library = read_library([kit_file(ASAP7_SIMPLE_GZ)])
    assert tie_value(library, "TIEHIx1_ASAP7_75t_R") == 1
    assert tie_value(library, "TIELOx1_ASAP7_75t_R") == 0


def test_packed_and_plain_read_alike(tmp_path):
    packed = tmp_path / "sg13g2_typ.lib.gz"
    with open(kit_file(IHP_TYPICAL), "rb") as plain, gzip.open(packed, "wb") as stream:
        shutil.copyfileobj(plain, stream)
    library = read_library([packed])
    pins = scan_pins_of(library, "sg13g2_sdfrbp_1")
    assert (pins["scan_in"], pins["scan_enable"], pins["scan_out"]) == ("SCD", "SCE", "Q")
    assert async_levels(library, "sg13g2_dllrq_1") == {"RESET_B": 0}


def test_level_comes_from_the_expression():
    library = read_library([LIBERTY_CASES / "reset_levels.lib"])
    assert async_levels(library, "SDFRHx1_UNIT") == {"RN": 1}
    assert async_levels(library, "SDFSHx1_UNIT") == {"SETH": 0}


def test_unreadable_expression_is_an_error():
    # Assumed: the reader raises a ScanstitchError (InputError or ToolError).
    errors = module("errors")
    with pytest.raises(errors.ScanstitchError) as caught:
        library = read_library([LIBERTY_CASES / "bad_clear.lib"])
        async_levels(library, "SDFRHx1_BAD")
    assert "SDFRHx1_BAD" in str(caught.value) or "(RN" in str(caught.value), str(caught.value)


def test_inverted_test_cell_output_is_used_inverting(tmp_path, load_spec, load_snapshot):
    # SDFIx1_UNIT has no map entry and only a test_scan_out_inverted pin.
    spec = load_spec(chains=1, extra=TESTER_UNIT)
    text = spec.path.read_text()
    line = '  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",\n'
    assert line in text
    spec.path.write_text(text.replace(line, line + f'  "{LIBERTY_CASES / "test_cells.lib"}",\n'))
    spec = module("spec").load(str(spec.path))
    snapshot = Snapshot(chains=1)
    record = snapshot.flop("inverted", (10, 10), master="SDFIx1_UNIT")
    record["pins"] = {"clock": "CP", "scan_in": "TI", "scan_enable": "TE", "scan_out": "QN", "data": "D"}
    record["pin_locations"] = {"TI": [9.8, 10], "QN": [10.2, 10]}
    record["async_case"] = {}
    elements, excluded = module("classify").classify(load_snapshot(snapshot), spec)
    assert not excluded, excluded
    element = elements[0]
    assert (element["clock"], element["scan_in"], element["scan_enable"]) == ("CP", "TI", "TE")
    assert (element["scan_out"], element["inverting"]) == ("QN", True)


# ------------------------------------------------------------------
# plan on the IHP case
# ------------------------------------------------------------------

def pin_sources(report):
    """{master: source} from the report, wherever it puts them.

    Assumed: a record holding the master name beside one of the three
    source strings, or a table from master name to source string."""
    found = {}
    for item in walk(report):
        if not isinstance(item, dict):
            continue
        values = [value for value in item.values() if isinstance(value, str)]
        sources = [value for value in values if value in SOURCES]
        if isinstance(item.get("master"), str) and len(sources) == 1:
            found[item["master"]] = sources[0]
        for key, value in item.items():
            if isinstance(value, str) and value in SOURCES and key not in ("source", "pins", "from"):
                found.setdefault(key, value)
    return found


@pytest.fixture(scope="module")
def ihp_plan(tmp_path_factory):
    directory = tmp_path_factory.mktemp("ihp_pins_plan")
    spec = ihp_case.write_spec(directory / "spec")
    return ihp_case.plan(directory, spec)


@pytest.mark.openroad
def test_ihp_map_checked_against_test_cell(ihp_plan):
    report, _, snapshot = outputs(*ihp_plan)
    sources = pin_sources(report)
    assert sources.get("sg13g2_sdfrbp_1") == "spec, checked against test_cell", sources
    text = (ihp_plan[1] / "report.txt").read_text()
    assert any("sg13g2_sdfrbp_1" in line and "spec, checked against test_cell" in line
               for line in text.splitlines()), "report.txt must name the pins' source of each scan master"
    pins = {record["name"]: record["pins"] for record in snapshot["instances"]}
    assert pins["a_tied_0"]["scan_in"] == "SCD" and pins["a_tied_0"]["scan_out"] == "Q"


SCAN_CELL = """[[scan_cell]]
masters     = "sg13g2_sdfrbp_*"
clock       = "CLK"
scan_in     = "SCD"
scan_enable = "SCE"
scan_out    = "Q"
inverting   = false
"""

MISMATCHES = {
    # role, spec text, spec pin, Liberty pin
    "scan_in":     ('scan_in     = "SCD"', 'scan_in     = "D"', "D", "SCD"),
    "scan_enable": ('scan_enable = "SCE"', 'scan_enable = "RESET_B"', "RESET_B", "SCE"),
    "scan_out":    ('scan_out    = "Q"\ninverting   = false', 'scan_out    = "Q"\ninverting   = true', "Q", "Q_N"),
}


@pytest.mark.openroad
@pytest.mark.parametrize("role", sorted(MISMATCHES))
def test_ihp_map_against_test_cell_is_ss112(role, tmp_path):
    old, new, spec_pin, liberty_pin = MISMATCHES[role]
    spec = ihp_case.write_spec(tmp_path / "spec", replace=[(SCAN_CELL, SCAN_CELL.replace(old, new))])
    result, out = ihp_case.plan(tmp_path, spec)
    code, text = error_of(result)
    assert code == "SS-112", text
    assert "sg13g2_sdfrbp_1" in text, f"the error must name the master: {text}"
    # Assumed: the role is written as the spec key or with a space for the underscore.
    assert re.search(role.replace("_", "[ _]"), text), f"the error must name the pin role {role}: {text}"
    assert re.search(rf"\b{re.escape(spec_pin)}\b", text) and re.search(rf"\b{re.escape(liberty_pin)}\b", text), \
        f"the error must name the spec's pin {spec_pin} and the Liberty's {liberty_pin}: {text}"
    assert not (out / "resets.odb").exists()


@pytest.mark.openroad
def test_ihp_inverted_output_agrees_with_test_cell(tmp_path):
    inverted = SCAN_CELL.replace('scan_out    = "Q"\ninverting   = false', 'scan_out    = "Q_N"\ninverting   = true')
    spec = ihp_case.write_spec(tmp_path / "spec", replace=[(SCAN_CELL, inverted)])
    result, out = ihp_case.plan(tmp_path, spec)
    report, _, snapshot = outputs(result, out)
    assert pin_sources(report).get("sg13g2_sdfrbp_1") == "spec, checked against test_cell"
    record = next(item for item in snapshot["instances"] if item["name"] == "a_tied_0")
    assert record["pins"]["scan_out"] == "Q_N" and record["scan_out_inverting"] is True
    assert "Q_N}" in (out / "changes.tcl").read_text(), "links must start at Q_N"


UNUSED_SCAN_CELL = SCAN_CELL.replace('"sg13g2_sdfrbp_*"', '"sg13g2_sdfbbp_*"')


@pytest.mark.openroad
def test_ihp_pins_from_test_cell_alone(tmp_path):
    # The only map entry names a master that the case does not use.
    spec = ihp_case.write_spec(tmp_path / "spec", replace=[(SCAN_CELL, UNUSED_SCAN_CELL)])
    result, out = ihp_case.plan(tmp_path, spec)
    report, plan_data, snapshot = outputs(result, out)
    assert pin_sources(report).get("sg13g2_sdfrbp_1") == "test_cell", pin_sources(report)
    records = {record["name"]: record for record in snapshot["instances"]}
    for name in ihp_case.TIED:
        pins = records[name]["pins"]
        assert (pins["clock"], pins["scan_in"], pins["scan_enable"], pins["scan_out"]) == ("CLK", "SCD", "SCE", "Q")
        assert records[name]["scan_out_inverting"] is False
    assert {name for name in ihp_case.TIED if name.startswith("a_")} <= ihp_case.elements(plan_data)
    changes = (out / "changes.tcl").read_text()
    assert re.search(r"-to \{a_tied_\d SCD\}", changes), "links must end on the test_cell's scan input"


@pytest.mark.openroad
def test_ihp_master_with_neither_is_ss104(tmp_path):
    spec = ihp_case.write_spec(tmp_path / "spec", replace=[('[[nonscan_cell]]\nmasters = "sg13g2_dfrbp_*"\n', "")])
    result, out = ihp_case.plan(tmp_path, spec)
    code, text = error_of(result)
    assert code == "SS-104", text
    assert ihp_case.NONSCAN in text and "sg13g2_dfrbp_1" in text, text
    assert not (out / "resets.odb").exists()


# ------------------------------------------------------------------
# plan on the tiny ASAP7 block
# ------------------------------------------------------------------

TESTER = """
[tester]
input_max_ns  = 1.0
input_min_ns  = 0.0
output_max_ns = 1.0
output_min_ns = 0.0
"""


@pytest.mark.openroad
def test_asap7_pins_from_spec(tiny_build, work_dir):
    directory = work_dir / "scan_pins_tiny"
    directory.mkdir()
    shutil.copytree(TINY_SOURCE / "sdc", directory / "sdc")
    text = (TINY_SOURCE / "tiny.toml").read_text()
    if "[tester]" not in text:
        text += TESTER
    (directory / "tiny.toml").write_text(text)
    database = directory / "input.odb"
    shutil.copyfile(tiny_build / "tiny.odb", database)
    result = scanstitch("plan", "--spec", directory / "tiny.toml", "--db", database, "--out", directory / "out",
                        "--jobs", 2)
    (directory / "plan.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, f"plan exited {result.returncode}:\n{result.stderr[-3000:]}"
    report = json.loads((directory / "out" / "report.json").read_text())
    sources = pin_sources(report)
    used = {record["master"] for record in json.loads((directory / "out" / "snapshot.json").read_text())["instances"]}
    scan_masters = {master for master in used if master.startswith(("SDFH", "SDFL"))}
    assert scan_masters and all(sources.get(master) == "spec" for master in scan_masters), sources
    records = json.loads((directory / "out" / "snapshot.json").read_text())["instances"]
    assert all(record["async_case"] == {} for record in records), "ASAP7 flops have no set or reset pin"
