# ------------------------------------------------------------------
# test_scan_pins.py  scan pins from the spec's map and test_cell
# ------------------------------------------------------------------

import pytest

from synthetic import SDFH, Snapshot, liberty_flop, module, write_liberty

PLAIN = "PLAINx1"
BOTH_OUTPUTS = "TSDFx1"
INVERTED_ONLY = "TSDFQNx1"


@pytest.fixture
def library(tmp_path):
    cells = [liberty_flop(BOTH_OUTPUTS), liberty_flop(INVERTED_ONLY, outputs=(("QN", "test_scan_out_inverted"),)),
             liberty_flop(PLAIN, test_cell=False)]
    return module("liberty").read([write_liberty(tmp_path / "cells.lib", cells)])


def scan_cell(masters, scan_in="SI", scan_enable="SE", scan_out="Q", inverting=False):
    return (f'\n[[scan_cell]]\nmasters = "{masters}"\nclock = "CLK"\nscan_in = "{scan_in}"\n'
            f'scan_enable = "{scan_enable}"\nscan_out = "{scan_out}"\ninverting = {str(inverting).lower()}\n')


def one_flop(master, scan_out="Q", dont_touch=False):
    snapshot = Snapshot(chains=1)
    record = snapshot.flop("r_0", (10, 10), master=master, dont_touch=dont_touch)
    record["pins"]["scan_out"] = scan_out
    return snapshot


def classify(load_snapshot, snapshot, spec, library):
    return module("classify").classify(load_snapshot(snapshot), spec, library)


def only_element(load_snapshot, snapshot, spec, library):
    elements, excluded = classify(load_snapshot, snapshot, spec, library)
    assert not excluded, excluded
    assert len(elements) == 1
    return elements[0]


# ------------------------------------------------------------------
# Where the pins come from
# ------------------------------------------------------------------

def test_test_cell_gives_pins_of_an_unmapped_master(load_spec, load_snapshot, library):
    element = only_element(load_snapshot, one_flop(BOTH_OUTPUTS), load_spec(chains=1), library)
    assert (element["clock"], element["scan_in"], element["scan_enable"], element["scan_out"]) == \
        ("CLK", "SI", "SE", "Q")
    assert element["inverting"] is False
    assert element["pin_source"] == "test_cell"


def test_inverted_scan_out_alone_is_used_inverting(load_spec, load_snapshot, library):
    element = only_element(load_snapshot, one_flop(INVERTED_ONLY, scan_out="QN"), load_spec(chains=1), library)
    assert element["scan_out"] == "QN" and element["inverting"] is True


def test_map_entry_checked_against_test_cell(load_spec, load_snapshot, library):
    spec = load_spec(chains=1, extra=scan_cell("TSDF*"))
    element = only_element(load_snapshot, one_flop(BOTH_OUTPUTS), spec, library)
    assert element["pin_source"] == "spec, checked against test_cell"


def test_map_entry_on_the_inverted_output(load_spec, load_snapshot, library):
    spec = load_spec(chains=1, extra=scan_cell("TSDF*", scan_out="QN", inverting=True))
    element = only_element(load_snapshot, one_flop(BOTH_OUTPUTS, scan_out="QN"), spec, library)
    assert element["scan_out"] == "QN" and element["inverting"] is True


def test_map_entry_without_test_cell_is_used_as_it_is(load_spec, load_snapshot):
    # ASAP7 scan flops have no test_cell.
    snapshot = Snapshot(chains=1)
    snapshot.flop("r_0", (10, 10), master=SDFH)
    elements, _ = module("classify").classify(load_snapshot(snapshot), load_spec(chains=1))
    assert elements[0]["pin_source"] == "spec"
    assert elements[0]["scan_out"] == "QN"


def test_nonscan_glob_wins_over_test_cell(load_spec, load_snapshot, library):
    spec = load_spec(chains=1, extra=f'\n[[nonscan_cell]]\nmasters = "{BOTH_OUTPUTS}"\n')
    snapshot = one_flop(BOTH_OUTPUTS)
    snapshot.flop("r_1", (12, 10))
    _, excluded = classify(load_snapshot, snapshot, spec, library)
    assert [(record["name"], record["reason"]) for record in excluded] == [("r_0", "no_scan_equivalent")]


def test_neither_map_nor_test_cell_is_ss104(load_spec, load_snapshot, library):
    with pytest.raises(module("errors").InputError) as raised:
        classify(load_snapshot, one_flop(PLAIN), load_spec(chains=1), library)
    assert raised.value.code == "SS-104"
    assert "r_0" in raised.value.text and PLAIN in raised.value.text


# ------------------------------------------------------------------
# Map against test_cell
# ------------------------------------------------------------------

MISMATCHES = {
    "scan_in":     (scan_cell("TSDF*", scan_in="D"), "D", "SI"),
    "scan_enable": (scan_cell("TSDF*", scan_enable="D"), "D", "SE"),
    "scan_out":    (scan_cell("TSDF*", scan_out="QN", inverting=False), "QN", "Q"),
}


@pytest.mark.parametrize("role", sorted(MISMATCHES))
def test_map_differing_from_test_cell_is_ss112(load_spec, load_snapshot, library, role):
    extra, spec_pin, liberty_pin = MISMATCHES[role]
    with pytest.raises(module("errors").InputError) as raised:
        classify(load_snapshot, one_flop(BOTH_OUTPUTS), load_spec(chains=1, extra=extra), library)
    assert raised.value.code == "SS-112"
    text = raised.value.text
    assert BOTH_OUTPUTS in text and role in text and spec_pin in text and liberty_pin in text


def test_inverting_output_missing_from_test_cell_is_ss112(load_spec, load_snapshot, library):
    # Q is the test_scan_out pin, so it cannot be the inverted scan output.
    extra = scan_cell("TSDF*", scan_out="Q", inverting=True)
    with pytest.raises(module("errors").InputError) as raised:
        classify(load_snapshot, one_flop(BOTH_OUTPUTS), load_spec(chains=1, extra=extra), library)
    assert raised.value.code == "SS-112"


def test_mismatch_stops_the_run_for_an_excluded_instance_too(load_spec, load_snapshot, library):
    snapshot = one_flop(BOTH_OUTPUTS, dont_touch=True)
    snapshot.flop("r_1", (12, 10))
    with pytest.raises(module("errors").InputError) as raised:
        classify(load_snapshot, snapshot, load_spec(chains=1, extra=MISMATCHES["scan_in"][0]), library)
    assert raised.value.code == "SS-112"


def test_snapshot_pins_that_differ_are_a_tool_error(load_spec, load_snapshot, library):
    # A snapshot taken with the spec's map alone records no scan pins for a
    # test_cell master; classification refuses it.
    snapshot = one_flop(BOTH_OUTPUTS)
    snapshot.instances[0]["pins"]["scan_in"] = None
    with pytest.raises(module("errors").ToolError):
        classify(load_snapshot, snapshot, load_spec(chains=1), library)


# ------------------------------------------------------------------
# Session map and report
# ------------------------------------------------------------------

def test_session_map_lists_spec_entries_then_test_cells(load_spec, library):
    spec = load_spec(chains=1, extra=f'\n[[nonscan_cell]]\nmasters = "{INVERTED_ONLY}"\n')
    entries = module("classify").scan_map(spec, library)
    assert [entry["masters"] for entry in entries] == ["SDFH*", "SDFL*", "SDFRH*", BOTH_OUTPUTS]
    assert entries[-1] == {"masters": BOTH_OUTPUTS, "clock": "CLK", "scan_in": "SI", "scan_enable": "SE",
                           "scan_out": "Q", "inverting": False}


def test_report_lists_each_master_and_its_source(load_spec, load_snapshot, library):
    snapshot = one_flop(BOTH_OUTPUTS)
    for index in range(2):
        snapshot.flop(f"s_{index}", (20 + index, 10))
    classify_module = module("classify")
    elements, _ = classify_module.classify(load_snapshot(snapshot), load_spec(chains=1), library)
    rows = classify_module.scan_masters(elements)
    assert [(row["master"], row["source"], row["elements"]) for row in rows] == \
        [(SDFH, "spec", 2), (BOTH_OUTPUTS, "test_cell", 1)]
    report = module("report").new_report("plan", "unit")
    report["scan_masters"] = rows
    text = module("report").text(report)
    assert any(BOTH_OUTPUTS in line and line.rstrip().endswith("test_cell") for line in text.splitlines())
