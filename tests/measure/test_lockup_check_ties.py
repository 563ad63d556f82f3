# ------------------------------------------------------------------
# test_lockup_check_ties.py  lockup latch pins tied to the spec's constants
# ------------------------------------------------------------------

import json

import pytest

LATCH = "scanstitch_lockup_c0_0"
TIE = "  sg13g2_tiehi scanstitch_tie_0 (.L_HI(scanstitch_tie_0_z));\n"
RESET = ".RESET_B(scanstitch_tie_0_z)"

# Each variant of the tied netlist as (old, new) text replacements
VARIANTS = {
    "tied":       [],
    "constant":   [(TIE, ""), (RESET, ".RESET_B(1'b1)")],
    "tied_low":   [(TIE, TIE.replace("tiehi", "tielo").replace("L_HI", "L_LO"))],
    "reset_net":  [(RESET, ".RESET_B(reset_or)")],
    "reset_open": [(TIE, ""), (" " + RESET + ",", "")],
}


def netlist(mini, directory, variant):
    text = mini("ihp/ihp_mini_tied.v").read_text()
    for old, new in VARIANTS[variant]:
        assert old in text, f"{old!r} is not in the tied netlist"
        text = text.replace(old, new)
    path = directory / f"ihp_mini_{variant}.v"
    path.write_text(text)
    return path


def lockup(measure, mini, path, *extra):
    return measure("lockup_check.py", path, "--scandef", mini("ihp/ihp_mini.scandef"),
                   "--spec", mini("ihp/ihp_mini.toml"), *extra)


@pytest.mark.parametrize("variant", ["tied", "constant"])
def test_tied_latch_passes(measure, mini, tmp_path, variant):
    result = lockup(measure, mini, netlist(mini, tmp_path, variant))
    assert result.code == 0, result
    assert "1 latches on the chains" in result.output
    assert "lockup_check: PASS" in result.output


@pytest.mark.parametrize("variant", ["tied_low", "reset_net", "reset_open"])
def test_untied_latch_fails(measure, mini, tmp_path, variant):
    report = tmp_path / "lockup.json"
    result = lockup(measure, mini, netlist(mini, tmp_path, variant), "--json", report)
    assert result.code == 1, result
    assert "lockup_check: FAIL" in result.output
    faults = [line for line in result.output.splitlines() if line.startswith("fault: ")]
    assert any(LATCH in line and "RESET_B" in line for line in faults), \
        f"a fault must name latch {LATCH} and pin RESET_B:\n{result.output}"
    data = json.loads(report.read_text())
    assert data["result"] == "fail"
    assert any(LATCH in fault and "RESET_B" in fault for fault in data["faults"])
