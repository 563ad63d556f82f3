# ------------------------------------------------------------------
# test_reset_rules.py  resets classified by shift-mode case analysis
# ------------------------------------------------------------------

import re

import pytest

import ihp_case
from ihp_case import outputs, scalars, walk
from synthetic import REPO, Snapshot, module, write_spec

LEVELS_LIB = REPO / "tests" / "cases" / "unit" / "liberty" / "reset_levels.lib"
RESET = "sg13g2_sdfrbp_1"

TESTER = """
[tester]
input_max_ns  = 4.0
input_min_ns  = 0.0
output_max_ns = 4.0
output_min_ns = 0.0
"""


# ------------------------------------------------------------------
# Snapshot session and plan on the IHP case
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def reset_run(tmp_path_factory):
    directory = tmp_path_factory.mktemp("ihp_reset_plan")
    spec = ihp_case.write_spec(directory / "spec")
    return ihp_case.plan(directory, spec)


@pytest.fixture(scope="module")
def reset_plan(reset_run):
    return outputs(*reset_run)


@pytest.fixture(scope="module")
def reset_text(reset_run):
    outputs(*reset_run)
    return (reset_run[1] / "report.txt").read_text()


def instance(snapshot, name):
    found = [record for record in snapshot["instances"] if record["name"] == name]
    assert len(found) == 1, f"{name} is not in the snapshot"
    return found[0]


@pytest.mark.openroad
def test_snapshot_reads_the_case_constant(reset_plan):
    _, _, snapshot = reset_plan
    for name in ihp_case.MUX + ihp_case.OR:
        record = instance(snapshot, name)
        assert record["async_case"] == {"RESET_B": 1}, f"{name}: {record['async_case']}"
        assert record["async_pins"]["RESET_B"] not in (None, "1'b0", "1'b1"), "the bypass output is a net"
    assert instance(snapshot, ihp_case.ACTIVE)["async_case"] == {"RESET_B": 0}
    free = instance(snapshot, ihp_case.FREE)
    assert free["async_case"] == {"RESET_B": None}
    assert free["async_pins"] == {"RESET_B": "rst_n"}
    for name in ihp_case.TIED:
        assert instance(snapshot, name)["async_pins"] == {"RESET_B": "1'b1"}
    assert instance(snapshot, ihp_case.TIED_ACTIVE)["async_pins"] == {"RESET_B": "1'b0"}
    unconnected = instance(snapshot, ihp_case.OPEN)
    assert unconnected["async_pins"] == {"RESET_B": None} and unconnected["async_case"] == {"RESET_B": None}


@pytest.mark.openroad
def test_reset_held_inactive_is_an_element(reset_plan):
    report, plan_data, _ = reset_plan
    members = ihp_case.elements(plan_data)
    reasons = {record["name"]: record["reason"] for record in report["excluded"]}
    for name in ihp_case.MUX + ihp_case.OR + ihp_case.TIED:
        if reasons.get(name) == "excluded_by_spec":
            continue
        assert name in members, f"{name} must be a chain element: {reasons.get(name)}"


EXCLUDED = {
    ihp_case.ACTIVE:      "pin RESET_B is held active (0) in shift mode",
    ihp_case.TIED_ACTIVE: "pin RESET_B is tied active",
    ihp_case.FREE:        "pin RESET_B on net rst_n is not held in shift mode",
    # Assumed: the wording for an unconnected pin is open, so only the pin is checked.
    ihp_case.OPEN:        "pin RESET_B",
}


@pytest.mark.openroad
@pytest.mark.parametrize("name", sorted(EXCLUDED))
def test_reset_not_held_is_excluded(name, reset_plan):
    report, plan_data, _ = reset_plan
    records = {record["name"]: record for record in report["excluded"]}
    record = records.get(name)
    assert record is not None, f"{name} must be excluded"
    assert record["reason"] == "set_reset_not_held"
    assert EXCLUDED[name] in record["detail"], record["detail"]
    assert name not in ihp_case.elements(plan_data)


@pytest.mark.openroad
def test_report_text_gives_each_reason(reset_plan, reset_text):
    for name, detail in EXCLUDED.items():
        lines = [line for line in reset_text.splitlines() if re.search(rf"\b{name}\b", line)]
        assert any(detail in line for line in lines), f"report.txt gives no line with {name} and '{detail}'"


@pytest.mark.openroad
def test_report_counts_held_pins(reset_plan):
    # Assumed: one record (or table entry) per master pin that names the
    # master and the pin and gives both counts as integers, whatever its keys.
    report, plan_data, _ = reset_plan
    members = ihp_case.elements(plan_data)
    tied = len([name for name in ihp_case.TIED if name in members])
    held = len([name for name in ihp_case.MUX + ihp_case.OR if name in members])
    for item in walk(report):
        if not isinstance(item, dict):
            continue
        words = [value for value in scalars(item) if isinstance(value, str)]
        numbers = [value for value in scalars(item) if isinstance(value, int) and not isinstance(value, bool)]
        names_master = any(RESET in word for word in words)
        names_pin = any("RESET_B" in word for word in words)
        if names_master and names_pin and tied in numbers and held in numbers and len(numbers) <= 4:
            return
    pytest.fail(f"no report entry gives {RESET} RESET_B as {tied} tied and {held} held by case analysis")


# ------------------------------------------------------------------
# Classification from the snapshot, levels from Liberty
# ------------------------------------------------------------------

# Assumed: classify(snapshot, spec) reads the Liberty of the spec's first
# corner itself, as the snapshot session does.
def levels_spec(tmp_path):
    """Unit spec whose corners also read the made-up reset flops."""
    extra = ""
    common = (REPO / "tests" / "cases" / "unit" / "spec_common.toml").read_text()
    if "[tester]" not in common:
        extra += TESTER
    path = write_spec(tmp_path / "spec", chains=1, extra=extra)
    text = path.read_text()
    for seq in ("asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"):
        line = f'  "$FLOW_HOME/platforms/asap7/lib/NLDM/{seq}",\n'
        assert line in text
        text = text.replace(line, line + f'  "{LEVELS_LIB}",\n')
    path.write_text(text)
    return module("spec").load(str(path))


CASES = {
    # name: (async_pins, async_case, excluded detail or None)
    "rn_tied_low":    ({"RN": "1'b0"}, {"RN": 0}, None),
    "rn_tied_high":   ({"RN": "1'b1"}, {"RN": 1}, "pin RN is tied active"),
    "rn_held_low":    ({"RN": "rst"}, {"RN": 0}, None),
    "rn_held_high":   ({"RN": "rst"}, {"RN": 1}, "pin RN is held active (1) in shift mode"),
    "rn_free":        ({"RN": "rst"}, {"RN": None}, "pin RN on net rst is not held in shift mode"),
}


def test_active_level_comes_from_liberty(tmp_path, load_snapshot):
    # RN of SDFRHx1_UNIT is active high in its Liberty, so every verdict
    # below is the opposite of one read from the pin's name.
    spec = levels_spec(tmp_path)
    snapshot = Snapshot(chains=1)
    for index, (name, (pins, case, _)) in enumerate(sorted(CASES.items())):
        record = snapshot.flop(name, (10 + 5 * index, 10), master="SDFRHx1_UNIT", async_pins=pins)
        record["async_case"] = dict(case)
    for other in snapshot.instances:
        other.setdefault("async_case", {})
    elements, excluded = module("classify").classify(load_snapshot(snapshot), spec)
    kept = {element["name"] for element in elements}
    reasons = {record["name"]: record for record in excluded}
    for name, (_, _, detail) in CASES.items():
        if detail is None:
            assert name in kept, f"{name} must be a chain element: {reasons.get(name)}"
        else:
            assert name in reasons and reasons[name]["reason"] == "set_reset_not_held", f"{name} must be excluded"
            assert detail in reasons[name]["detail"], f"{name}: {reasons[name]['detail']}"


def test_preset_level_comes_from_liberty(tmp_path, load_snapshot):
    # SETH is active low although its name reads active high.
    spec = levels_spec(tmp_path)
    snapshot = Snapshot(chains=1)
    for index, (name, value, case) in enumerate([("seth_tied_high", "1'b1", 1), ("seth_tied_low", "1'b0", 0)]):
        record = snapshot.flop(name, (10 + 5 * index, 20), master="SDFRHx1_UNIT", async_pins={"SETH": value})
        record["master"] = "SDFSHx1_UNIT"
        record["async_case"] = {"SETH": case}
    extra = '\n[[scan_cell]]\nmasters     = "SDFSH*"\nclock       = "CLK"\nscan_in     = "SI"\n' \
            'scan_enable = "SE"\nscan_out    = "QN"\ninverting   = true\n'
    spec_path = spec.path
    spec_path.write_text(spec_path.read_text() + extra)
    spec = module("spec").load(str(spec_path))
    elements, excluded = module("classify").classify(load_snapshot(snapshot), spec)
    assert [element["name"] for element in elements] == ["seth_tied_high"]
    assert [record["name"] for record in excluded] == ["seth_tied_low"]
    assert "tied active" in excluded[0]["detail"]
