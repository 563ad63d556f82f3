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
               "--cells", str(case / "cells"), "--count", str(count), "--json", str(output)]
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


def test_path_lengthened_by_added_delay_cells_is_set_aside(mini, tmp_path):
    case = tmp_path / "case"
    shutil.copytree(mini("margin"), case)

    # c_reg drops 278 ps through a hold cell that the placed database lacks.
    for where, line in [("placed/slow.tsv", "slack\tmax\tsetup\t0\t0.300000\tu_core.c_reg/D\tu_core.y_reg/QN\n"),
                        ("signoff/SS/sta.tsv", "slack\tmax\tsetup\t0\t0.022000\tu_core.c_reg/D\tu_core.y_reg/QN\n")]:
        path = case / where
        path.write_text(line + path.read_text())
    result, figures = margin(mini, tmp_path, case)
    assert result.returncode == 0, result.stderr
    corner = figures["corners"]["slow=SS"]
    assert corner["largest_excess_pin"] == "out_valid"
    assert figures["margin_ns"] == pytest.approx(0.030)
    aside = {row["endpoint"]: row["reason"] for row in corner["set_aside"]}
    assert aside == {"u_core.c_reg/D": "1 delay cells added after placement (hold7)",
                     "u_core.gate/ENA": "launched on a generated clock"}

    # A buffer added after placement is not a delay cell, so the path is judged.
    path = case / "cells" / "slow.cells.tsv"
    path.write_text(path.read_text().replace("hold7:HB4xp67_ASAP7_75t_R", "hold7:BUFx2_ASAP7_75t_R"))
    result, figures = margin(mini, tmp_path, case)
    assert result.returncode == 0, result.stderr
    corner = figures["corners"]["slow=SS"]
    assert corner["largest_excess_pin"] == "u_core.c_reg/D"
    assert figures["margin_ns"] == pytest.approx(0.260)


def test_unread_path_fails(mini, tmp_path):
    case = tmp_path / "case"
    shutil.copytree(mini("margin"), case)
    path = case / "cells" / "slow.cells.tsv"
    path.write_text("".join(line + "\n" for line in path.read_text().splitlines() if "a_reg/D" not in line))
    result, figures = margin(mini, tmp_path, case)
    assert result.returncode != 0 and figures is None
    assert "was not read" in result.stderr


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
    ("placed/slow.tsv", "instance", "instants"),
    ("cells/slow.cells.tsv", "end\n", ""),
    ("cells/slow.cells.tsv", "u_core.x_reg:SDFHx1", "u_core.x_reg SDFHx1"),
], ids=["number", "no worst line", "short line", "no clock sinks", "no placed instances", "cut short",
        "unparsed cell"])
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
