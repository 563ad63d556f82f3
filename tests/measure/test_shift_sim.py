# ------------------------------------------------------------------
# test_shift_sim.py  Verilator shift test on the hand-made netlists
# ------------------------------------------------------------------

import pytest


def shift(measure, mini, netlist, out, scandef="mini.scandef", *extra):
    return measure("shift_sim.py", mini(netlist), "--scandef", mini(scandef), "--spec", mini("mini.toml"),
                   "--out", out, *extra)


def test_stitched_chains_shift(measure, mini, tmp_path):
    result = shift(measure, mini, "mini_stitched.v", tmp_path, "mini.scandef", "--run")
    assert result.code == 0, result
    assert "chain c0           length     4  parity 0" in result.output
    assert "chain c1           length     4  parity 1" in result.output
    assert "shift_sim: PASS" in result.output


def test_testbench_only_without_run(measure, mini, tmp_path):
    result = shift(measure, mini, "mini_stitched.v", tmp_path)
    assert result.code == 0, result
    assert (tmp_path / "tb.sv").is_file() and (tmp_path / "cells.v").is_file()
    assert not (tmp_path / "obj").exists()
    assert "not run" in result.output


@pytest.mark.parametrize("netlist, scandef, failing", [
    ("mini_risefall.v", "mini.scandef", ["c0"]),
    ("mini_gateoff.v", "mini.scandef", ["c0", "c1"]),
    ("mini_stitched.v", "mini_two_chains.scandef", ["c0"]),
])
def test_broken_shift_fails(measure, mini, tmp_path, netlist, scandef, failing):
    result = shift(measure, mini, netlist, tmp_path, scandef, "--run")
    assert result.code == 1, result
    for name in ("c0", "c1"):
        line = next(text for text in result.output.splitlines() if text.startswith(f"chain {name} "))
        assert ("FAIL" in line) == (name in failing), result


def test_chain_that_does_not_reach_its_port_fails(measure, mini, tmp_path):
    result = shift(measure, mini, "mini_broken.v", tmp_path, "mini.scandef", "--run")
    assert result.code == 1, result
    assert "inversion parity is unknown" in result.output
