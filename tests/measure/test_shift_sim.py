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


# ------------------------------------------------------------------
# Models that instantiate primitives and modules of other files
# ------------------------------------------------------------------
KIT_CELLS = """\
primitive kit_mux2 (z, a, b, s);
  output z;
  input a, b, s;
  table
    0 ? 0 : 0;
    1 ? 0 : 1;
    ? 0 1 : 0;
    ? 1 1 : 1;
  endtable
endprimitive

module kit_mux2_1 (X, A0, A1, S);
  output X;
  input A0, A1, S;
  kit_mux2 (X, A0, A1, S);
endmodule

module kit_ram (Q, A);
  output Q;
  input A;
  kit_ram_core #(.WIDTH(1)) core (.Q(Q), .A(A));
endmodule
"""

KIT_CORE = """\
module kit_ram_core #(parameter WIDTH = 1) (output [WIDTH-1:0] Q, input A);
  assign Q = {WIDTH{A}};
endmodule

module kit_unused (output Y);
  assign Y = 1'b0;
endmodule
"""


def test_model_dependencies_follow_primitives_and_other_files(tmp_path):
    import cell_models

    (tmp_path / "cells").mkdir()
    (tmp_path / "core").mkdir()
    (tmp_path / "cells" / "kit.v").write_text(KIT_CELLS)
    (tmp_path / "core" / "core.v").write_text(KIT_CORE)

    index = cell_models.ModelIndex([str(tmp_path / "cells"), str(tmp_path / "core")])
    assert set(index.dependencies(index.text("kit_mux2_1"))) == {"kit_mux2"}
    found = index.dependencies(index.text("kit_ram"))
    assert set(found) == {"kit_ram_core"}
    assert found["kit_ram_core"].rstrip().endswith("endmodule")

    # Without the core's folder the core module is not found.
    alone = cell_models.ModelIndex([str(tmp_path / "cells")])
    assert alone.dependencies(alone.text("kit_ram")) == {}
