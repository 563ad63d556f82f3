# ------------------------------------------------------------------
# test_reset_crossings.py  reset and crossing check of the block RTL
# ------------------------------------------------------------------

import os
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
REPO = HERE.parents[1]
CASES = REPO / "tests" / "cases" / "unit" / "reset_crossings"
SCRIPT = HERE / "reset_crossings.py"

if str(HERE) not in sys.path:
    sys.path.insert(0, str(HERE))

import reset_crossings  # noqa: E402

BLOCK_TOPS = ["packet_buffer", "packet_buffer_small", "packet_buffer_drop", "packet_buffer_drop_small",
              "header_parser", "header_parser_small"]


def case_design(name):
    return reset_crossings.Design(name, [CASES / "cdc_sync.sv", CASES / f"{name}.sv"], [], [CASES / "cells.lib"])


def case_arguments(name):
    return ["--top", name, "--source", str(CASES / "cdc_sync.sv"), "--source", str(CASES / f"{name}.sv"),
            "--liberty", str(CASES / "cells.lib")]


def crossings(result):
    """Each rule 2 sink with its kind, inputs and source registers."""
    return [(finding["sink"], finding["kind"], finding["inputs"],
             [source["register"] for source in finding["sources"]]) for finding in result.rule2]


@pytest.fixture(scope="module")
def checked(tmp_path_factory):
    results = {}

    def run(name):
        if name not in results:
            results[name] = reset_crossings.check(case_design(name), tmp_path_factory.mktemp(name))
        return results[name]
    return run


# ------------------------------------------------------------------
# Hand-written cases
# ------------------------------------------------------------------
def test_logic_into_synchronizer(checked):
    result = checked("sync_logic")
    assert [(finding["flop"], finding["sources"]) for finding in result.rule1] == \
        [("u_either_sync.capture", ["first_held", "second_held"]),
         ("u_select_sync.capture", ["first_held", "second_held"])]
    assert result.rule2 == []


def test_flop_inverter_and_pins_into_synchronizers_are_clean(checked):
    result = checked("sync_direct")
    assert result.counts["synchronizers"] == 5
    assert result.findings == [], result.report()


def test_flop_on_other_reset_into_data(checked):
    result = checked("reset_data")
    assert result.rule1 == []
    assert crossings(result) == [("capture", "register", ["D"], ["launch"])]
    assert result.rule2[0]["reset"] == ["second_rst_n"]
    assert result.rule2[0]["sources"][0]["reset"] == ["first_rst_n"]


def test_flop_on_other_reset_into_enable_and_clear(checked):
    result = checked("reset_enable")
    assert result.rule1 == []
    assert crossings(result) == [("cleared", "register", ["SRST"], ["launch"]),
                                 ("held", "register", ["EN"], ["launch"])]


def test_reset_flop_into_macro_pin(checked):
    result = checked("reset_macro")
    assert result.rule1 == []
    assert crossings(result) == [("u_ram", "macro", ["enable"], ["launch"])]


def test_reset_flop_into_clock_gate_enable(checked):
    result = checked("reset_clock_gate")
    assert result.rule1 == []
    assert crossings(result) == [("u_cg", "clock gate", ["GATE"], ["launch"])]


def test_superset_reset_is_clean(checked):
    result = checked("reset_superset")
    assert result.counts["reset_bits"] == 5
    assert result.findings == [], result.report()


def test_synchronous_reset_design_is_clean(checked):
    result = checked("sync_reset_clean")
    assert result.counts["reset_bits"] == 0
    assert result.counts["synchronizers"] == 1
    assert result.findings == [], result.report()


# ------------------------------------------------------------------
# Command line and refusals
# ------------------------------------------------------------------
def run_script(arguments, tmp_path, env=None):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments, "--work", str(tmp_path)],
                          stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True, env=env)


def test_exit_status_on_findings_and_clean(tmp_path):
    bad = run_script(case_arguments("sync_logic"), tmp_path / "bad")
    assert bad.returncode == 1, bad.stderr
    assert "u_either_sync.capture" in bad.stdout
    assert "clock-domain crossings and are not checked here" in bad.stdout

    clean = run_script(case_arguments("sync_reset_clean"), tmp_path / "clean")
    assert clean.returncode == 0, clean.stdout + clean.stderr


def test_missing_yosys_fails(tmp_path):
    env = dict(os.environ, PATH=str(tmp_path))
    run = run_script(case_arguments("reset_data"), tmp_path, env)
    assert run.returncode == 2
    assert "yosys is not on PATH" in run.stderr


def test_unknown_top_fails(tmp_path):
    run = run_script(["--top", "no_such_block"], tmp_path)
    assert run.returncode == 2
    assert "unknown top no_such_block" in run.stderr


def test_elaboration_error_fails(tmp_path):
    broken = tmp_path / "broken.sv"
    broken.write_text("module broken (input logic a, output logic y);\n  assign y = a +;\nendmodule\n")
    design = reset_crossings.Design("broken", [broken])
    with pytest.raises(reset_crossings.CheckError, match="yosys failed on broken"):
        reset_crossings.check(design, tmp_path / "work")


def test_undriven_synchronizer_input_is_reported(tmp_path):
    floating = tmp_path / "floating.sv"
    floating.write_text("module floating (input logic clock, output logic seen);\n"
                        "  logic level;\n"
                        "  cdc_sync u_level_sync (.clock(clock), .reset_n(1'b1), .data_in(level), .data_out(seen));\n"
                        "endmodule\n")
    design = reset_crossings.Design("floating", [CASES / "cdc_sync.sv", floating])
    result = reset_crossings.check(design, tmp_path / "work")
    assert result.undriven == ["u_level_sync.settled (D)"]
    assert result.findings == [{"undriven": "u_level_sync.settled (D)"}]


def netlist(cell_type, directions, modules=None):
    """A one-cell netlist from input a to output y."""
    top = {
        "ports": {"a": {"direction": "input", "bits": [2]}, "y": {"direction": "output", "bits": [3]}},
        "cells": {"u_cell": {"type": cell_type, "parameters": {}, "attributes": {},
                             "port_directions": directions, "connections": {"A": [2], "Y": [3]}}},
        "netnames": {"a": {"hide_name": 0, "bits": [2], "attributes": {}},
                     "y": {"hide_name": 0, "bits": [3], "attributes": {}}},
    }
    return {"modules": {"top": top, **(modules or {})}}


def test_unknown_cell_type_fails():
    data = netlist("$fsm", {"A": "input", "Y": "output"})
    with pytest.raises(reset_crossings.CheckError, match=r"\$fsm, which the check cannot classify"):
        reset_crossings.analyse(data, "top", reset_crossings.Liberty([CASES / "cells.lib"]))


def test_black_box_without_liberty_fails():
    box = {"attributes": {"blackbox": 1},
           "ports": {"A": {"direction": "input", "bits": [2]}, "Y": {"direction": "output", "bits": [3]}}}
    data = netlist("unknown_cell", {"A": "input", "Y": "output"}, {"unknown_cell": box})
    with pytest.raises(reset_crossings.CheckError, match="has no Liberty view"):
        reset_crossings.analyse(data, "top", reset_crossings.Liberty([CASES / "cells.lib"]))


# ------------------------------------------------------------------
# Block RTL
# ------------------------------------------------------------------
@pytest.fixture(scope="module", params=BLOCK_TOPS)
def block(request, tmp_path_factory):
    design = reset_crossings.block_design(request.param)
    return reset_crossings.check(design, tmp_path_factory.mktemp(request.param))


def test_block_rtl_is_clean(block):
    assert block.counts["flop_bits"] > 500
    assert block.counts["synchronizers"] >= 7
    assert block.findings == [], block.report()
