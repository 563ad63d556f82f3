# ------------------------------------------------------------------
# test_lockup_check.py  lockup latch placement, clock and phase
# ------------------------------------------------------------------

import pytest


def lockup(measure, mini, netlist, scandef="mini.scandef"):
    return measure("lockup_check.py", mini(netlist), "--scandef", mini(scandef), "--spec", mini("mini.toml"))


@pytest.mark.parametrize("netlist", ["mini_stitched.v", "mini_latch_inverted.v"])
def test_correct_latch_passes(measure, mini, netlist):
    result = lockup(measure, mini, netlist)
    assert result.code == 0, result
    assert "1 latches on the chains" in result.output
    assert "rule half_cycle" in result.output


@pytest.mark.parametrize("netlist, scandef, expected", [
    ("mini_nolatch.v", "mini_nolatch.scandef", "different tree roots on the same edge without a lockup latch"),
    ("mini_badphase.v", "mini.scandef", "a rising launcher with inverter parity 0 needs transparent while low"),
    ("mini_risefall.v", "mini.scandef", "rising-to-falling link"),
    ("mini_risefall.v", "mini.scandef", "at a falling-to-rising link, where it races the capture edge"),
    ("mini_latch_root.v", "mini.scandef", "clocked from u_b_clk_mux.u_ao/Y, the launcher from u_a_clk_mux.u_ao/Y"),
    ("mini_latch_load.v", "mini.scandef", "its output also drives u_dout_inv/A"),
    ("mini_stitched.v", "mini_nolatch.scandef", "no SCANDEF START names it"),
])
def test_fault_fails(measure, mini, netlist, scandef, expected):
    result = lockup(measure, mini, netlist, scandef)
    assert result.code == 1, result
    assert expected in result.output, result
    assert "lockup_check: FAIL" in result.output


# ------------------------------------------------------------------
# Ties of lockup latch pins
# ------------------------------------------------------------------

def ihp_lockup(measure, mini, netlist):
    return measure("lockup_check.py", netlist, "--scandef", mini("mini_ihp.scandef"), "--spec", mini("mini_ihp.toml"))


def test_latch_reset_tied_inactive_passes(measure, mini):
    result = ihp_lockup(measure, mini, mini("mini_ihp_tied.v"))
    assert result.code == 0, result
    assert "1 latches on the chains" in result.output
    assert "lockup_check: PASS" in result.output


@pytest.mark.parametrize("old, new, expected", [
    (".RESET_B(latch_reset)", ".RESET_B(rst_n)", "pin RESET_B is on net rst_n, which no tie cell drives"),
    ("    .RESET_B(latch_reset),\n", "", "pin RESET_B is unconnected"),
    ("sg13g2_tiehi scanstitch_tie_0 (.L_HI(latch_reset))", "sg13g2_tielo scanstitch_tie_0 (.L_LO(latch_reset))",
     "pin RESET_B is tied to 0 by scanstitch_tie_0, not to 1"),
], ids=["reset_net", "reset_open", "tied_active"])
def test_latch_reset_not_tied_inactive_fails(measure, mini, tmp_path, old, new, expected):
    text = mini("mini_ihp_tied.v").read_text()
    assert old in text
    netlist = tmp_path / "mini_ihp_bad.v"
    netlist.write_text(text.replace(old, new))
    result = ihp_lockup(measure, mini, netlist)
    assert result.code == 1, result
    assert f"latch scanstitch_lockup_c0_0 (chain c0): {expected}" in result.output, result
    assert "lockup_check: FAIL" in result.output


@pytest.mark.parametrize("constant, code", [("1'b1", 0), ("1'b0", 1)])
def test_latch_reset_on_a_netlist_constant(measure, mini, tmp_path, constant, code):
    text = mini("mini_ihp_tied.v").read_text()
    assert ".RESET_B(latch_reset)" in text
    netlist = tmp_path / "mini_ihp_constant.v"
    netlist.write_text(text.replace(".RESET_B(latch_reset)", f".RESET_B({constant})"))
    result = ihp_lockup(measure, mini, netlist)
    assert result.code == code, result
    if code:
        assert "pin RESET_B is the constant 0, not 1" in result.output, result
