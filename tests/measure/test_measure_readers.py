# ------------------------------------------------------------------
# test_measure_readers.py  Liberty, Verilog and SCANDEF readers, rules
# ------------------------------------------------------------------

import pathlib

import pytest

import chains
import dft_spec
import liberty
import lockup_check
import netlist
import scandef

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases" / "measure"


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

@pytest.mark.parametrize("text, values, expected", [
    ("(!D * !SE) + (!D * !SI) + (SE * !SI)", {"D": 1, "SE": 1, "SI": 0}, 1),
    ("(!D * !SE) + (!D * !SI) + (SE * !SI)", {"D": 0, "SE": 0, "SI": 1}, 1),
    ("(!D * !SE) + (!D * !SI) + (SE * !SI)", {"D": 1, "SE": 0, "SI": 0}, 0),
    ("A B + C'", {"A": 1, "B": 1, "C": 1}, 1),
    ("A B + C'", {"A": 1, "B": 0, "C": 1}, 0),
    ("(A ^ B) & !C", {"A": 1, "B": 0, "C": 0}, 1),
    ("A | B & C", {"A": 0, "B": 1, "C": 0}, 0),
])
def test_expression(text, values, expected):
    assert liberty.Expression(text).evaluate(values) == expected


def test_expression_rejects_garbage():
    with pytest.raises(liberty.LibertyError):
        liberty.Expression("A + * B")
    with pytest.raises(liberty.LibertyError):
        liberty.Expression("(A + B")


def test_library_classes(tmp_path):
    text = """
library (small) {
  type (word) { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; }
  cell (BUF) { pin (A) { direction : input; } pin (Y) { direction : output; function : "A"; } }
  cell (INV) { pin (A) { direction : input; } pin (Y) { direction : output; function : "(!A)"; } }
  cell (FLOP) {
    ff (IQ, IQN) { clocked_on : "!CK"; next_state : "D"; }
    pin (CK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
    test_cell () { pin (D) { direction : input; } pin (Q) { direction : output; function : "IQN"; } }
  }
  cell (LATCH) {
    latch (IQ, IQN) { enable : "G"; data_in : "D"; }
    pin (G) { direction : input; } pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (RAM) {
    pin (clk) { direction : input; clock : true; }
    bus (dout) { bus_type : word; direction : output; }
  }
}
"""
    path = tmp_path / "small.lib"
    path.write_text(text)
    library = liberty.Library([str(path)])
    assert library.cell("BUF").kind == "buffer"
    assert library.cell("INV").kind == "inverter"
    assert library.cell("FLOP").kind == "flop"
    assert library.cell("FLOP").edge() == ("falling", "CK")
    assert library.cell("FLOP").pins["Q"].function == "IQ"
    assert library.cell("LATCH").transparent_level() == ("high", "G")
    assert library.cell("RAM").kind == "other"
    assert library.cell("RAM").buses["dout"] == ["dout[1]", "dout[0]"]
    assert library.cell("RAM").direction("dout[0]") == "output"


# ------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------

def test_verilog_names_buses_and_assigns(tmp_path):
    path = tmp_path / "top.v"
    path.write_text(r"""
module other (a); input a; endmodule
module top (a, y, z);
 input [1:0] a;
 output y;
 output [2:0] z;
 wire \x.q[3]$_DFF_P_ ;
 BUF \u_b.buf[0]  (.A(a[1]), .Y(\x.q[3]$_DFF_P_ ));
 RAM u_ram (.clk(a[0]), .dout({y, \x.q[3]$_DFF_P_ }));
 assign z = {2'b10, y};
endmodule
""")
    design = netlist.read_verilog(str(path), "top")
    assert set(design.ports) == {"a[1]", "a[0]", "y", "z[2]", "z[1]", "z[0]"}
    assert design.instances["u_b.buf[0]"].pins == {"A": "a[1]", "Y": "x.q[3]$_DFF_P_"}
    assert design.instances["u_ram"].buses["dout"] == ["y", "x.q[3]$_DFF_P_"]
    assert design.find("z[2]") == netlist.CONSTANT_1
    assert design.find("z[1]") == netlist.CONSTANT_0
    assert design.find("z[0]") == design.find("y")


def test_verilog_rejects_hierarchy(tmp_path):
    path = tmp_path / "top.v"
    path.write_text("module leaf (a); input a; endmodule\nmodule top (a); input a; leaf u (.a(a)); endmodule\n")
    with pytest.raises(netlist.NetlistError, match="not flat"):
        netlist.read_verilog(str(path), "top")


def test_canonical_names():
    assert netlist.canonical(r"\u_a.q_reg[3]$_DFF_P_ ") == "u_a.q_reg[3]$_DFF_P_"
    assert netlist.canonical(r"u_a.q_reg\[3\]$_DFF_P_") == "u_a.q_reg[3]$_DFF_P_"


# ------------------------------------------------------------------
# SCANDEF
# ------------------------------------------------------------------

def test_scandef_entries():
    design, entries = scandef.read(CASES / "mini.scandef")
    assert design == "mini"
    assert [entry.name for entry in entries] == ["c0_s0", "c0_s1", "c1_s0", "c1_s1"]
    assert entries[0].start == ("PIN", "scan_in[0]")
    assert entries[0].stop == ("u_a.q_reg[1]$_DFF_P_", "SI")
    assert entries[0].members() == ["u_a.q_reg[0]$_DFF_P_", "u_a.q_reg[1]$_DFF_P_"]
    assert entries[1].start == ("scanstitch_lockup_c0_0", "Q")
    assembled, problems = scandef.assemble(entries)
    assert problems == []
    assert [(chain["scan_in"], chain["scan_out"], len(chain["entries"])) for chain in assembled] == [
        ("scan_in[0]", "scan_out[0]", 2), ("scan_in[1]", "scan_out[1]", 2)]


def test_scandef_parenthesized_form():
    _, entries = scandef.read(CASES / "mini_ordered.scandef")
    assert entries[3].ordered == [[("u_b.r_reg[2]", "SI", "QN"), ("u_b.r_reg[3]", "SI", "QN")]]


def test_scandef_errors(tmp_path):
    path = tmp_path / "bad.scandef"
    path.write_text("DESIGN x ;\nSCANCHAINS 2 ;\n- a + START PIN p + STOP PIN q ;\nEND SCANCHAINS\n")
    with pytest.raises(scandef.ScandefError, match="declares 2 entries and holds 1"):
        scandef.read(path)
    path.write_text("DESIGN x ;\nSCANCHAINS 1 ;\n- a + START PIN p ;\nEND SCANCHAINS\n")
    with pytest.raises(scandef.ScandefError, match="lacks START or STOP"):
        scandef.read(path)
    entries = scandef.parse("SCANCHAINS 1 ;\n- a + START f QN + FLOATING g + STOP PIN q ;\nEND SCANCHAINS\n")[1]
    _, problems = scandef.assemble(entries)
    assert problems == ["entry a starts at f outside any chain"]


# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

def test_balance():
    figures = chains.balance({"a": 438, "b": 437, "c": 436}, 3)
    assert figures["ideal"] == 437 and figures["within_one"] == {"a": True, "b": True, "c": True}
    assert not chains.balance({"a": 439, "b": 437, "c": 435}, 3)["within_one"]["a"]


@pytest.mark.parametrize("edge, parity, level", [
    ("rising", 0, "low"), ("rising", 1, "high"), ("falling", 0, "high"), ("falling", 1, "low")])
def test_latch_phase(edge, parity, level):
    assert lockup_check.required_level(edge, parity) == level


@pytest.mark.parametrize("launch, capture, rule", [
    (("r1", "rising"), ("r1", "rising"), "none"),
    (("r1", "rising"), ("r2", "rising"), "latch"),
    (("r1", "falling"), ("r2", "falling"), "latch"),
    (("r1", "falling"), ("r1", "rising"), "half_cycle"),
    (("r1", "falling"), ("r2", "rising"), "half_cycle"),
    (("r1", "rising"), ("r1", "falling"), "forbidden"),
])
def test_crossing_rule(launch, capture, rule):
    assert lockup_check.crossing_rule(launch, capture) == rule


# ------------------------------------------------------------------
# Usage
# ------------------------------------------------------------------

@pytest.mark.parametrize("script", ["trace_chains.py", "shift_sim.py", "scan_wire.py", "lockup_check.py",
                                    "capture_equiv.py"])
def test_usage(measure, script):
    result = measure(script, "--help")
    assert result.code == 0, result
    assert result.output.startswith(f"usage: {script}")
    assert "Exit status" in result.output


# ------------------------------------------------------------------
# DFT spec keys of the lockup ties and the tester
# ------------------------------------------------------------------

def test_spec_reads_latch_pins_ties_and_tester():
    spec = dft_spec.Spec(CASES / "mini_ihp.toml")
    assert spec.lockup_pins["sg13g2_dllrq_1"] == {"data": "D", "clock": "GATE_N", "output": "Q"}
    assert spec.lockup_pins["sg13g2_dlhrq_1"] == {"data": "D", "clock": "GATE", "output": "Q"}
    assert spec.ties("sg13g2_dllrq_1") == {"RESET_B": 1}
    assert spec.ties("sg13g2_sdfrbp_1") == {}
    assert spec.tester["output_max_ns"] == pytest.approx(4.0)
    assert dft_spec.Spec(CASES / "mini.toml").ties("DLLx1_ASAP7_75t_R") == {}


@pytest.mark.parametrize("old, new, message", [
    ("lockup_low_ties  = { RESET_B = 1 }", "lockup_low_ties  = { RESET_B = 2 }", "must be 0 or 1"),
    ("output_min_ns = 0.0", 'output_min_ns = "0"', "output_min_ns must be float"),
])
def test_spec_refuses_bad_ties_and_budgets(tmp_path, old, new, message):
    text = (CASES / "mini_ihp.toml").read_text()
    assert old in text
    path = tmp_path / "mini_ihp.toml"
    path.write_text(text.replace(old, new))
    with pytest.raises(dft_spec.SpecError, match=message):
        dft_spec.Spec(path)
