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
