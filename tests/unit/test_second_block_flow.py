# ------------------------------------------------------------------
# test_second_block_flow.py  stage and signoff inputs of a second kit
# ------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

from synthetic import REPO

sys.path.insert(0, str(REPO / "flow"))
import signoff_run  # noqa: E402
import stage  # noqa: E402

SRAM_LIB = REPO / "flow" / "orfs" / "ihp" / "sram_lib.py"
KIT_STITCH = {"STOCK_STITCH_TCL": str(REPO / "flow" / "stock_stitch_cells.tcl"),
              "STITCH_LIB_FILES": "slow.lib", "STITCH_SCAN_MASTERS": "sg13g2_sdfrbp_*",
              "STITCH_SCAN_PINS": "CLK SCD SCE", "STITCH_BUFFER_MASTERS": "sg13g2_buf_*",
              "STITCH_BUFFER_PINS": "A X", "STITCH_TIE_MASTERS": "sg13g2_tiehi sg13g2_tielo",
              "STITCH_RC_FILE": str(REPO / "flow" / "stock_stitch_cells.tcl")}


def block(values):
    return SimpleNamespace(values=values, config=Path("config.mk"))


# ------------------------------------------------------------------
# Stock stitch script
# ------------------------------------------------------------------
def test_asap7_block_keeps_its_stitch_files():
    script, files = stage.stitch_script(block({}))
    assert script == REPO / "flow" / "stock_stitch.tcl"
    assert [path.name for path in files] == ["stock_stitch.tcl", "stock_equivalent.tcl",
                                             "test_cell_lib.py", "layer_rc.tcl"]


def test_kit_stitch_hashes_its_own_script():
    script, files = stage.stitch_script(block(KIT_STITCH))
    assert script.name == "stock_stitch_cells.tcl"
    assert script in files
    assert not any(path.name == "stock_stitch.tcl" for path in files)


def test_kit_stitch_without_its_cells_stops():
    values = dict(KIT_STITCH, STITCH_TIE_MASTERS="", STITCH_SCAN_PINS="")
    with pytest.raises(SystemExit) as stop:
        stage.stitch_script(block(values))
    assert "STITCH_SCAN_PINS, STITCH_TIE_MASTERS" in str(stop.value.code)


# ------------------------------------------------------------------
# Signoff stamps
# ------------------------------------------------------------------
def signoff_tree(root):
    files = {
        "signoff/blk.toml": 'include = ["signoff/blk.limits.toml", "signoff/variant-$variant.toml"]\n'
                            'design = "designs/blk.json"\n[vars]\nvariant = "base"\n'
                            '[files]\nodb = "build/flow/blk/results/kit/blk/$variant/6_final.odb"\n'
                            '[[mode]]\nname = "func"\nsdc = ["tests/cases/blk/sdc/func.sdc"]\n'
                            '[[timing.clock]]\nname = "*"\n',
        "signoff/blk.limits.toml": 'kind = "block"\n',
        "signoff/variant-base.toml": "",
        "signoff/other.toml": 'design = "designs/other.json"\n',
        "designs/blk.json": '{"files": ["tests/cases/blk/rtl/top.sv"], "inc": ["tests/cases/blk/rtl/"]}',
        "designs/other.json": '{"files": ["tests/cases/other/rtl/top.sv"]}',
        "tests/cases/blk/rtl/top.sv": "module top; endmodule\n",
        "tests/cases/blk/rtl/part.sv": "module part; endmodule\n",
        "tests/cases/blk/sdc/func.sdc": "source tests/cases/blk/sdc/common.tcl\n",
        "tests/cases/blk/sdc/common.tcl": "\n",
        "tests/cases/blk/dft/blk.toml": 'design = "blk"\n',
        "tests/cases/blk/rtl_drop/top.sv": "module top_drop; endmodule\n",
        "tests/cases/other/rtl/top.sv": "module other; endmodule\n",
        "build/flow/blk/results/kit/blk/base/6_final.odb": "odb",
        "build/flow/blk/results/kit/blk/place/1_2_yosys.v": "netlist",
    }
    for name, text in files.items():
        (root / name).parent.mkdir(parents=True, exist_ok=True)
        (root / name).write_text(text)


def test_signoff_stamp_holds_only_what_signoff_reads(tmp_path, monkeypatch):
    signoff_tree(tmp_path)
    monkeypatch.setattr(signoff_run, "ROOT", tmp_path)
    found = {str(path.relative_to(tmp_path)) for path in signoff_run.inputs("blk", "base", "signoff/blk.toml")}
    assert found == {
        "signoff/blk.toml", "signoff/blk.limits.toml", "signoff/variant-base.toml", "designs/blk.json",
        "tests/cases/blk/rtl/top.sv", "tests/cases/blk/rtl/part.sv", "tests/cases/blk/sdc/func.sdc",
        "tests/cases/blk/sdc/common.tcl", "build/flow/blk/results/kit/blk/base/6_final.odb",
        "build/flow/blk/results/kit/blk/place/1_2_yosys.v"}

    # The DFT spec and another revision's sources leave the stamp alone;
    # a source that signoff reads changes it.
    command = ["signoff", "run", "signoff/blk.toml"]
    monkeypatch.setattr(signoff_run.subprocess, "run",
                        lambda *args, **kwargs: subprocess.CompletedProcess(args, 0, "signoff 1\n", ""))
    first = signoff_run.stamp_of("blk", "base", "signoff/blk.toml", command)
    (tmp_path / "tests/cases/blk/dft/blk.toml").write_text('design = "blk"\n# margin\n')
    (tmp_path / "tests/cases/blk/rtl_drop/top.sv").write_text("module top_drop2; endmodule\n")
    assert signoff_run.stamp_of("blk", "base", "signoff/blk.toml", command) == first
    (tmp_path / "tests/cases/blk/rtl/part.sv").write_text("module part2; endmodule\n")
    assert signoff_run.stamp_of("blk", "base", "signoff/blk.toml", command) != first


def test_signoff_stamp_of_a_missing_include_stops(tmp_path, monkeypatch):
    signoff_tree(tmp_path)
    (tmp_path / "signoff/variant-base.toml").unlink()
    monkeypatch.setattr(signoff_run, "ROOT", tmp_path)
    with pytest.raises(SystemExit) as stop:
        signoff_run.inputs("blk", "base", "signoff/blk.toml")
    assert "signoff/variant-base.toml does not exist" in str(stop.value.code)


def test_signoff_stamp_of_an_unknown_block_stops(tmp_path, monkeypatch):
    (tmp_path / "tests" / "cases" / "packet_buffer").mkdir(parents=True)
    monkeypatch.setattr(signoff_run, "ROOT", tmp_path)
    with pytest.raises(SystemExit) as stop:
        signoff_run.case_of("uart")
    assert "no folder of tests/cases holds uart" in str(stop.value.code)


# ------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------
VIEW = """library (sram) {
  capacitive_load_unit (1,pf) ;
  bus(A_DOUT) {
    max_capacitance  : "6.4e-14" ;
  }
  pin(A_CLK) {
    max_capacitance : 0.2 ;
  }
}
"""


def test_sram_limit_in_farads_is_converted(tmp_path):
    view = tmp_path / "sram_typ.lib"
    view.write_text(VIEW)
    result = subprocess.run([sys.executable, str(SRAM_LIB), "--out", str(tmp_path / "kit"), str(view)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    copy = (tmp_path / "kit" / "sram_typ.lib").read_text()
    assert "max_capacitance  : 0.064 ;" in copy
    assert "max_capacitance : 0.2 ;" in copy


def test_sram_view_in_another_unit_stops(tmp_path):
    view = tmp_path / "sram_typ.lib"
    view.write_text(VIEW.replace("(1,pf)", "(1,ff)"))
    result = subprocess.run([sys.executable, str(SRAM_LIB), "--out", str(tmp_path / "kit"), str(view)],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "no capacitive_load_unit of 1 pF" in result.stderr
    assert not (tmp_path / "kit" / "sram_typ.lib").exists()
