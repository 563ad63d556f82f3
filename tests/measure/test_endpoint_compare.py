# ------------------------------------------------------------------
# test_endpoint_compare.py  worst endpoints of two signoff runs
# ------------------------------------------------------------------

import json
import shutil

import pytest

CASE = "endpoints"


def compare(measure, mini, tmp_path, base=None, tool=None, count=3):
    output = tmp_path / "endpoints.json"
    text = tmp_path / "endpoints.txt"
    result = measure("endpoint_compare.py", base or mini(CASE) / "base", tool or mini(CASE) / "tool",
                     "--count", count, "--json", output, "--text", text)
    written = json.loads(output.read_text()) if output.exists() else None
    return result, written, text


def copy_case(mini, tmp_path):
    target = tmp_path / "case"
    shutil.copytree(mini(CASE), target)
    return target


def table(written, corner, check):
    return [(row["endpoint"], row["base_ns"], row["tool_ns"], row["difference_ns"])
            for row in written["corners"][corner][check]["rows"]]


# ------------------------------------------------------------------
# Known figures
# ------------------------------------------------------------------

def test_worst_endpoints_side_by_side(measure, mini, tmp_path):
    result, written, text = compare(measure, mini, tmp_path)
    assert result.code == 0, result
    assert sorted(written["corners"]) == ["FF", "SS"]

    # The three worst of either side, worst first, each at its worst path group
    assert table(written, "SS", "setup") == [
        ("out_valid", 0.020, 0.012, -0.008),
        ("u_core.a_reg/D", 0.030, 0.032, 0.002),
        ("scanstitch_lockup_chain0_0/D", None, 0.080, None),
        ("u_core.b_reg/D", 0.100, 0.150, 0.05),
    ]
    assert table(written, "SS", "hold") == [
        ("u_core.a_reg/SI", 0.010, 0.009, -0.001),
        ("u_core.b_reg/D", 0.040, 0.045, 0.005),
        ("u_core.c_reg/D", 0.060, 0.060, 0.0),
    ]
    setup = written["corners"]["SS"]["setup"]
    assert (setup["worst_base_ns"], setup["worst_tool_ns"], setup["worst_difference_ns"]) == (0.020, 0.012, -0.008)

    lines = text.read_text().splitlines()
    assert any(line.split()[:4] == ["out_valid", "+0.0200", "+0.0120", "-0.0080"] for line in lines), lines
    assert text.read_text() == result.output


def test_count_limits_each_side(measure, mini, tmp_path):
    result, written, _ = compare(measure, mini, tmp_path, count=1)
    assert result.code == 0, result
    assert [row[0] for row in table(written, "SS", "setup")] == ["out_valid"]


# ------------------------------------------------------------------
# Inputs that cannot be read
# ------------------------------------------------------------------

def test_missing_corner_fails(measure, mini, tmp_path):
    case = copy_case(mini, tmp_path)
    shutil.rmtree(case / "tool" / "timing" / "func" / "FF")
    result, written, _ = compare(measure, mini, tmp_path, case / "base", case / "tool")
    assert result.code == 2, result
    assert "FF" in result.errors and written is None


def test_missing_folder_fails(measure, mini, tmp_path):
    result, written, _ = compare(measure, mini, tmp_path, tool=tmp_path / "nowhere")
    assert result.code == 2, result
    assert "timing/func" in result.errors and written is None


@pytest.mark.parametrize("old, new", [
    ("0.032000", "0.03x"),
    ("slack\tmax\tsetup\t0\t0.150000\tu_core.b_reg/D", "slack\tmax\tsetup\t0\t0.150000"),
    ("worst\tmin\t0.009000\n", ""),
    ("worst\tmax\t0.012000", "worst\tmax\t0.500000"),
], ids=["number", "short line", "no worst line", "worst above an endpoint"])
def test_garbled_file_fails(measure, mini, tmp_path, old, new):
    case = copy_case(mini, tmp_path)
    path = case / "tool" / "timing" / "func" / "SS" / "sta.tsv"
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))
    result, written, _ = compare(measure, mini, tmp_path, case / "base", case / "tool")
    assert result.code == 2, result
    assert "sta.tsv" in result.errors and written is None


def test_file_without_hold_lines_fails(measure, mini, tmp_path):
    case = copy_case(mini, tmp_path)
    path = case / "base" / "timing" / "func" / "FF" / "sta.tsv"
    path.write_text("".join(line + "\n" for line in path.read_text().splitlines() if "\tmin\t" not in line))
    result, written, _ = compare(measure, mini, tmp_path, case / "base", case / "tool")
    assert result.code == 2, result
    assert "no hold slack" in result.errors and written is None
