# ------------------------------------------------------------------
# test_capture_equiv.py  capture-mode proof against the unstitched netlist
# ------------------------------------------------------------------

import pytest


def equiv(measure, mini, stitched, out):
    return measure("capture_equiv.py", mini(stitched), mini("mini_unstitched.v"), "--spec", mini("mini.toml"),
                   "--out", out)


def test_stitched_netlist_is_equal(measure, mini, tmp_path):
    result = equiv(measure, mini, "mini_stitched.v", tmp_path)
    assert result.code == 0, result
    assert "1 lockup latches, 3 scan-only cells" in result.output
    assert "compared: 8 flops" in result.output
    assert "capture_equiv: PASS" in result.output


@pytest.mark.parametrize("stitched, point", [
    ("mini_function.v", "next u_b.q_reg[0]"),
    ("mini_scan_enable.v", "next u_b.r_reg[3]"),
])
def test_changed_capture_logic_fails(measure, mini, tmp_path, stitched, point):
    result = equiv(measure, mini, stitched, tmp_path)
    assert result.code == 1, result
    assert f"differs at {point}" in result.output, result


def test_latch_that_feeds_logic_fails(measure, mini, tmp_path):
    result = equiv(measure, mini, "mini_latch_load.v", tmp_path)
    assert result.code == 1, result
    assert "differs at port dout" in result.output, result
