# ------------------------------------------------------------------
# test_reset_hold.py  set and reset pins in shift mode
# ------------------------------------------------------------------

import json

import pytest

from synthetic import Snapshot, liberty_flop, module, write_liberty

LOW = "TSDFx1"
HIGH = "HSDFx1"
MADE_UP = "SDFRHx1_ASAP7_75t_R"


@pytest.fixture
def library(tmp_path):
    # HSDFx1 clears on RESETN high, against what its pin name suggests.
    cells = [liberty_flop(LOW), liberty_flop(HIGH, resets=(("clear", "RESETN"), ("preset", "SETN'")))]
    return module("liberty").read([write_liberty(tmp_path / "cells.lib", cells)])


def classify(load_snapshot, spec, library, cases):
    """cases: (name, master, async_pins, async_case) per flop; returns (elements by name, excluded by name)."""
    snapshot = Snapshot(chains=1)
    for index, (name, master, pins, constants) in enumerate(cases):
        record = snapshot.flop(name, (10 + 2 * index, 10), master=master, async_pins=pins, async_case=constants)
        record["pins"]["scan_out"] = "Q"
    elements, excluded = module("classify").classify(load_snapshot(snapshot), spec, library)
    return ({element["name"]: element for element in elements},
            {record["name"]: record for record in excluded})


CASES = [
    ("tied_inactive", LOW, {"RN": "1'b1"}, None),
    ("held_inactive", LOW, {"RN": "reset_or"}, {"RN": 1}),
    ("held_active", LOW, {"RN": "reset_and"}, {"RN": 0}),
    ("tied_active", LOW, {"RN": "1'b0"}, None),
    ("free", LOW, {"RN": "rst_n"}, {"RN": None}),
    ("open", LOW, {"RN": None}, {"RN": None}),
]

DETAILS = {
    "held_active": "pin RN is held active (0) in shift mode",
    "tied_active": "pin RN is tied active (0)",
    "free":        "pin RN on net rst_n is not held in shift mode",
    "open":        "pin RN is unconnected, so not held in shift mode",
}


def test_inactive_pins_leave_elements(load_spec, load_snapshot, library):
    elements, _ = classify(load_snapshot, load_spec(chains=1), library, CASES)
    assert sorted(elements) == ["held_inactive", "tied_inactive"]
    assert elements["tied_inactive"]["held"] == {"RN": "tied"}
    assert elements["held_inactive"]["held"] == {"RN": "case"}


@pytest.mark.parametrize("name", sorted(DETAILS))
def test_active_or_free_pins_exclude(load_spec, load_snapshot, library, name):
    _, excluded = classify(load_snapshot, load_spec(chains=1), library, CASES)
    assert excluded[name]["reason"] == "set_reset_not_held"
    assert excluded[name]["detail"] == DETAILS[name]


def test_active_level_comes_from_liberty_not_the_name(load_spec, load_snapshot, library):
    cases = [("low_held", HIGH, {"RESETN": "reset_gated", "SETN": "1'b1"}, {"RESETN": 0}),
             ("high_held", HIGH, {"RESETN": "reset_gated", "SETN": "1'b1"}, {"RESETN": 1})]
    elements, excluded = classify(load_snapshot, load_spec(chains=1), library, cases)
    assert sorted(elements) == ["low_held"]
    assert excluded["high_held"]["detail"] == "pin RESETN is held active (1) in shift mode"


def test_first_failing_pin_is_named(load_spec, load_snapshot, library):
    cases = [("both", HIGH, {"RESETN": "rst", "SETN": "1'b0"}, {"RESETN": None})]
    _, excluded = classify(load_snapshot, load_spec(chains=1), library, cases)
    assert excluded["both"]["detail"] == "pin RESETN on net rst is not held in shift mode"


def test_unknown_active_level_is_an_error(load_spec, load_snapshot, library):
    # The made-up reset flop of the unit spec has no Liberty, so a held
    # reset on it cannot be judged.
    cases = [("made_up", MADE_UP, {"RESETN": "reset_or"}, {"RESETN": 1})]
    with pytest.raises(module("errors").InputError) as raised:
        classify(load_snapshot, load_spec(chains=1), library, cases)
    assert raised.value.code == "SS-102"
    assert "RESETN" in raised.value.text and MADE_UP in raised.value.text


def test_held_pin_summary_counts_ties_and_case_analysis(load_spec, load_snapshot, library):
    cases = CASES + [("second_held", LOW, {"RN": "reset_mux"}, {"RN": 1}),
                     ("set_tied", HIGH, {"RESETN": "reset_gated", "SETN": "1'b1"}, {"RESETN": 0})]
    elements, _ = classify(load_snapshot, load_spec(chains=1), library, cases)
    rows = module("classify").held_pins(list(elements.values()))
    assert rows == [
        {"master": HIGH, "pin": "RESETN", "tied": 0, "case": 1},
        {"master": HIGH, "pin": "SETN", "tied": 1, "case": 0},
        {"master": LOW, "pin": "RN", "tied": 1, "case": 2},
    ]
    report = module("report").new_report("plan", "unit")
    report["held_pins"] = rows
    lines = module("report").text(report).splitlines()
    assert f"{LOW}/RN" in "\n".join(lines)
    assert any(line.split() == [f"{LOW}/RN", "1", "2"] for line in lines)


# ------------------------------------------------------------------
# Snapshot checks
# ------------------------------------------------------------------

def write_snapshot(tmp_path, change):
    snapshot = Snapshot(chains=1)
    snapshot.flop("r_0", (10, 10), master=LOW, async_pins={"RN": "rst_n"})
    data = snapshot.data()
    change(data["instances"][0])
    path = tmp_path / "snapshot.json"
    path.write_text(json.dumps(data))
    return str(path)


@pytest.mark.parametrize("change", [
    lambda record: record.pop("async_case"),
    lambda record: record.update(async_case={"SETN": None}),
    lambda record: record.update(async_case={"RN": 2}),
    lambda record: record.update(async_case={"RN": True}),
], ids=["missing", "other_pins", "not_a_level", "boolean"])
def test_snapshot_async_case_is_checked(tmp_path, change):
    with pytest.raises(module("errors").ToolError):
        module("snapshot").load(write_snapshot(tmp_path, change))


def test_snapshot_async_case_accepted(tmp_path):
    data = module("snapshot").load(write_snapshot(tmp_path, lambda record: record.update(async_case={"RN": 1})))
    assert data["instances"][0]["async_case"] == {"RN": 1}
