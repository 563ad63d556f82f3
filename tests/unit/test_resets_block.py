# ------------------------------------------------------------------
# test_resets_block.py  reset hold and test_cell pins on an IHP block
# ------------------------------------------------------------------

import json
import os
import re
import shutil
import subprocess
import sys

import pytest

from synthetic import REPO

pytestmark = pytest.mark.openroad

SOURCE = REPO / "tests" / "cases" / "unit" / "resets"
ERROR_LINE = re.compile(r"^scanstitch: error: (SS-\d{3}): (.*)$", re.MULTILINE)

ELEMENTS = ["r_mux", "r_or", "r_tied"]
EXCLUDED = {
    "r_and":         "pin RESET_B is held active (0) in shift mode",
    "r_enable":      "pin RESET_B on net reset_enable is not held in shift mode",
    "r_free":        "pin RESET_B on net rst_n is not held in shift mode",
    "r_open":        "pin RESET_B is unconnected, so not held in shift mode",
    "r_tied_active": "pin RESET_B is tied active (0)",
}


def require_tools():
    # A missing tool fails the test: a check that cannot run is never a pass.
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    if "FLOW_HOME" not in os.environ:
        pytest.fail("FLOW_HOME is not set")


def scanstitch(*args):
    env = dict(os.environ)
    env["PYTHONPATH"] = os.pathsep.join([str(REPO), env.get("PYTHONPATH", "")]).rstrip(os.pathsep)
    return subprocess.run([sys.executable, "-m", "scanstitch", *map(str, args)], cwd=REPO, env=env,
                          capture_output=True, text=True, timeout=600)


@pytest.fixture(scope="module")
def placed(tmp_path_factory):
    require_tools()
    directory = tmp_path_factory.mktemp("resets")
    result = subprocess.run(["openroad", "-exit", "-no_init", str(SOURCE / "place.tcl")], cwd=directory,
                            env=dict(os.environ, RESETS_OUT_DIR=str(directory)),
                            capture_output=True, text=True, timeout=300)
    (directory / "place.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (directory / "resets.odb").is_file():
        pytest.fail(f"resets placement failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    return directory


@pytest.fixture(scope="module")
def planned(placed):
    out = placed / "plan"
    result = scanstitch("plan", "--spec", SOURCE / "resets.toml", "--db", placed / "resets.odb", "--out", out,
                        "--jobs", "2")
    assert result.returncode in (0, 1), f"plan failed:\n{result.stdout}\n{result.stderr}"
    return {"out": out,
            "report": json.loads((out / "report.json").read_text()),
            "text": (out / "report.txt").read_text(),
            "snapshot": json.loads((out / "snapshot.json").read_text())}


# ------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------

def test_case_analysis_sees_through_mux_or_and_ties(planned):
    constants = {record["name"]: record["async_case"] for record in planned["snapshot"]["instances"]}
    assert constants == {
        "r_mux":         {"RESET_B": 1},
        "r_or":          {"RESET_B": 1},
        "r_and":         {"RESET_B": 0},
        "r_free":        {"RESET_B": None},
        "r_open":        {"RESET_B": None},
        "r_enable":      {"RESET_B": None},
        "r_tied":        {"RESET_B": 1, "SET_B": 1},
        "r_tied_active": {"RESET_B": 0},
    }


def test_scan_enable_is_held_on_flop_pins_only(planned):
    # r_enable's reset is released by the scan-enable port, which the
    # session leaves free, so the flop is excluded.
    pins = {record["name"]: record["async_pins"] for record in planned["snapshot"]["instances"]}
    assert pins["r_enable"] == {"RESET_B": "reset_enable"}
    assert planned["snapshot"]["instances"][0]["pins"]["scan_in"] == "SCD"


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def test_elements_are_the_held_flops(planned):
    report = planned["report"]
    assert report["balance"]["elements"] == len(ELEMENTS)
    excluded = {record["name"]: record for record in report["excluded"]}
    assert sorted(excluded) == sorted(EXCLUDED)
    plan = json.loads((planned["out"] / "plan.json").read_text())
    members = sorted(element["name"] for chain in plan["chains"] for section in chain["sections"]
                     for element in section["elements"])
    assert members == ELEMENTS


@pytest.mark.parametrize("name", sorted(EXCLUDED))
def test_each_reason_is_in_the_report(planned, name):
    excluded = {record["name"]: record for record in planned["report"]["excluded"]}
    assert excluded[name]["reason"] == "set_reset_not_held"
    assert excluded[name]["detail"] == EXCLUDED[name]
    assert f"  {name} (" in planned["text"] and EXCLUDED[name] in planned["text"]


def test_held_pins_are_summarized(planned):
    assert planned["report"]["held_pins"] == [
        {"master": "sg13g2_sdfbbp_1", "pin": "RESET_B", "tied": 0, "case": 1},
        {"master": "sg13g2_sdfbbp_1", "pin": "SET_B", "tied": 1, "case": 0},
        {"master": "sg13g2_sdfrbp_1", "pin": "RESET_B", "tied": 0, "case": 2},
    ]


def test_scan_masters_name_their_source(planned):
    rows = {row["master"]: row for row in planned["report"]["scan_masters"]}
    assert rows["sg13g2_sdfrbp_1"]["source"] == "test_cell"
    assert rows["sg13g2_sdfbbp_1"]["source"] == "spec, checked against test_cell"
    for row in rows.values():
        assert (row["scan_in"], row["scan_enable"], row["scan_out"], row["inverting"]) == ("SCD", "SCE", "Q", False)


def test_scan_links_use_the_test_cell_pins(planned):
    text = (planned["out"] / "changes.tcl").read_text()
    links = re.findall(r"^scanstitch::link -from \{(\S+) (\S+)\} -to \{(\S+) (\S+)\}", text, re.MULTILINE)
    assert len(links) == len(ELEMENTS) + 1
    for driver, output, receiver, scan_in in links:
        assert driver == "port" or output == "Q"
        assert receiver == "port" or scan_in == "SCD"


# ------------------------------------------------------------------
# Map against test_cell
# ------------------------------------------------------------------

def test_spec_that_differs_from_test_cell_is_ss112(placed, tmp_path):
    spec_dir = tmp_path / "spec"
    shutil.copytree(SOURCE, spec_dir)
    spec = spec_dir / "resets.toml"
    spec.write_text(spec.read_text().replace('scan_out    = "Q"', 'scan_out    = "Q_N"'))
    result = scanstitch("plan", "--spec", spec, "--db", placed / "resets.odb", "--out", tmp_path / "out")
    assert result.returncode == 2, result.stderr
    code, text = ERROR_LINE.search(result.stderr).groups()
    assert code == "SS-112"
    assert "sg13g2_sdfbbp_1" in text and "scan_out" in text and "Q_N" in text and " Q " in text
    assert not list((tmp_path / "out").glob("*.odb"))
