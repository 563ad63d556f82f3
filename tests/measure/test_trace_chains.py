# ------------------------------------------------------------------
# test_trace_chains.py  chain trace against matching and bad SCANDEFs
# ------------------------------------------------------------------

import json

import pytest

SPEC = "mini.toml"


def trace(measure, mini, netlist, scandef, *extra):
    return measure("trace_chains.py", mini(netlist), "--scandef", mini(scandef), "--spec", mini(SPEC), *extra)


def test_matching_stitch_passes(measure, mini, tmp_path):
    result = trace(measure, mini, "mini_stitched.v", "mini.scandef", "--json", tmp_path / "trace.json")
    assert result.code == 0, result
    assert "trace_chains: PASS" in result.output
    report = json.loads((tmp_path / "trace.json").read_text())
    chains = {chain["name"]: chain for chain in report["chains"]}
    assert chains["c0"]["length"] == 4 and chains["c1"]["length"] == 4
    assert chains["c0"]["latches"] == ["scanstitch_lockup_c0_0"]
    assert chains["c0"]["inversions"] == 4
    assert chains["c1"]["inversions"] == 5
    assert [element["name"] for element in chains["c0"]["elements"]] == [
        "u_a.q_reg[0]$_DFF_P_", "u_a.q_reg[1]$_DFF_P_", "scanstitch_lockup_c0_0", "u_b.q_reg[0]", "u_b.q_reg[1]"]
    assert report["balance"]["shortest"] == 4 and report["balance"]["longest"] == 4


@pytest.mark.parametrize("netlist, scandef", [
    ("mini_stitched.v", "mini_ordered.scandef"),
    ("mini_nolatch.v", "mini_nolatch.scandef"),
    ("mini_nolatch.v", "mini_stock.scandef"),
])
def test_other_matching_forms_pass(measure, mini, netlist, scandef):
    result = trace(measure, mini, netlist, scandef)
    assert result.code == 0, result


@pytest.mark.parametrize("netlist, scandef, expected", [
    ("mini_stitched.v", "mini_swap.scandef",
     "entry c0_s0: not found in its section of the netlist chain: u_b.q_reg[0]"),
    ("mini_stitched.v", "mini_two_chains.scandef", "flop u_b.r_reg[2] is listed on two SCANDEF chains"),
    ("mini_stitched.v", "mini_nolatch.scandef", "latch scanstitch_lockup_c0_0 ahead of entry c0_s1 is not named"),
    ("mini_nolatch.v", "mini.scandef", "entry c0_s1 starts at scanstitch_lockup_c0_0"),
    ("mini_stitched.v", "mini_stock.scandef", "latch scanstitch_lockup_c0_0 sits inside entry chain_0"),
    ("mini_stitched.v", "mini_order.scandef", "entry c1_s1: an ORDERED list is out of order"),
    ("mini_stitched.v", "mini_boundary.scandef",
     "entry c1_s0: section ends at u_c.g_reg$_DFF_P_, not at its STOP"),
    ("mini_loop.v", "mini.scandef", "is on no traced chain (a loop or a detached piece of chain)"),
    ("mini_broken.v", "mini.scandef", "scanstitch_lockup_c0_0/Q reaches no scan input"),
    ("mini_fork.v", "mini.scandef", "u_a.q_reg[0]$_DFF_P_/QN forks to 2 scan inputs"),
])
def test_mismatch_fails(measure, mini, netlist, scandef, expected):
    result = trace(measure, mini, netlist, scandef)
    assert result.code == 1, result
    assert expected in result.output, result
    assert "trace_chains: FAIL" in result.output


def test_unbalanced_chains_fail_unless_allowed(measure, mini):
    result = trace(measure, mini, "mini_unbalanced.v", "mini_unbalanced.scandef")
    assert result.code == 1, result
    assert "chains more than one flop from N/C = 4.00: c0, c1" in result.output
    allowed = trace(measure, mini, "mini_unbalanced.v", "mini_unbalanced.scandef", "--allow-unbalanced")
    assert allowed.code == 0, allowed
    assert "not judged" in allowed.output


def test_unreadable_input_is_an_error(measure, mini, tmp_path):
    broken = tmp_path / "broken.v"
    broken.write_text("module mini (a); input a; always @(a) ; endmodule\n")
    result = trace(measure, mini, broken, "mini.scandef")
    assert result.code == 2, result
    missing = measure("trace_chains.py", mini("mini_stitched.v"), "--scandef", tmp_path / "none.scandef",
                      "--spec", mini(SPEC))
    assert missing.code == 2, missing
