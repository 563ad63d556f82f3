# ------------------------------------------------------------------
# test_functional_margin.py  margin from placement and extraction
# ------------------------------------------------------------------

import json
import pathlib
import shutil
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "flow" / "functional_margin.py"


def margin(mini, tmp_path, case=None, count=2):
    case = case or mini("margin")
    output = tmp_path / "margin.json"
    command = [sys.executable, str(SCRIPT), "--odb", str(tmp_path / "unused.odb"), "--spec", str(case / "margin.toml"),
               "--signoff", str(case / "signoff"), "--corner", "slow=SS", "--placed", str(case / "placed"),
               "--count", str(count), "--json", str(output)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result, json.loads(output.read_text()) if output.exists() else None


def test_margin_is_the_largest_excess_drop(mini, tmp_path):
    result, figures = margin(mini, tmp_path)
    assert result.returncode == 0, result.stderr
    corner = figures["corners"]["slow=SS"]

    # The worst slack moves 20 ps; out_valid moves 50 ps, 30 ps more.
    assert corner["worst_shift_ns"] == pytest.approx(0.020)
    assert [row["endpoint"] for row in corner["rows"]] == ["u_core.a_reg/D", "out_valid"]
    assert corner["largest_excess_pin"] == "out_valid"
    assert corner["largest_excess_ns"] == pytest.approx(0.030)
    assert figures["margin_ns"] == pytest.approx(0.030)

    # A path launched on the divided clock drops by the clock model alone.
    assert [row["endpoint"] for row in corner["set_aside"]] == ["u_core.gate/ENA"]
    assert corner["set_aside"][0]["drop_ns"] == pytest.approx(0.375)


def test_margin_rounds_up_to_five_picoseconds(mini, tmp_path):
    case = tmp_path / "case"
    shutil.copytree(mini("margin"), case)
    path = case / "placed" / "slow.tsv"
    path.write_text(path.read_text().replace("0.080000", "0.081000"))
    result, figures = margin(mini, tmp_path, case)
    assert result.returncode == 0, result.stderr
    assert figures["margin_ns"] == pytest.approx(0.035)


@pytest.mark.parametrize("where, old, new", [
    ("placed/slow.tsv", "0.210000", "n/a"),
    ("placed/slow.tsv", "worst\tmax\t0.040000\n", ""),
    ("signoff/SS/sta.tsv", "\tu_core.b_reg/D\tu_core.x_reg/QN", ""),
    ("signoff/SS/sta.tsv", "sink", "sank"),
], ids=["number", "no worst line", "short line", "no clock sinks"])
def test_garbled_input_fails(mini, tmp_path, where, old, new):
    case = tmp_path / "case"
    shutil.copytree(mini("margin"), case)
    path = case / where
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))
    result, figures = margin(mini, tmp_path, case)
    assert result.returncode != 0 and figures is None
    assert "functional_margin:" in result.stderr


def test_missing_signoff_corner_fails(mini, tmp_path):
    case = tmp_path / "case"
    shutil.copytree(mini("margin"), case)
    shutil.rmtree(case / "signoff" / "SS")
    result, figures = margin(mini, tmp_path, case)
    assert result.returncode != 0 and figures is None
    assert "cannot read" in result.stderr
