# ------------------------------------------------------------------
# test_liberty.py  scan, set, reset and tie pins from Liberty
# ------------------------------------------------------------------

import gzip
import os
import shutil
from pathlib import Path

import pytest

from synthetic import module

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/nonexistent"))
IHP_TYPICAL = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
ASAP7_NLDM = FLOW_HOME / "platforms/asap7/lib/NLDM"
ASAP7_SEQ = ASAP7_NLDM / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
ASAP7_SIMPLE = ASAP7_NLDM / "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"

SCAN_FLOP = """
  cell ({name}) {{
    pin (CK) {{ direction : input; clock : true; }}
    pin (D) {{ direction : input; }}
    pin (SI) {{ direction : input; }}
    pin (SE) {{ direction : input; }}
    pin (RN) {{ direction : input; }}
    pin (Q) {{
      direction : output;
      function : "IQ";
      timing () {{ related_pin : "CK"; timing_type : rising_edge; }}
      timing () {{ related_pin : "RN"; timing_type : clear; }}
    }}
    ff (IQ, IQN) {{
      clocked_on : "CK";
      next_state : "(SE*SI)+(SE'*D)";
      clear : "{clear}";
    }}
    test_cell () {{
      pin (CK) {{ direction : input; }}
      pin (D) {{ direction : input; }}
      pin (SI) {{ direction : input; signal_type : {scan_in}; }}
      pin (SE) {{ direction : input; signal_type : test_scan_enable; }}
      pin (RN) {{ direction : input; }}
      pin (Q) {{ direction : output; function : "IQ"; signal_type : test_scan_out; }}
      ff (IQ, IQN) {{ clocked_on : "CK"; next_state : "D"; clear : "{clear}"; }}
    }}
  }}
"""

TIE = """
  cell (TIEH) {
    pin (Y) { direction : "output"; function : "1"; }
  }
"""


def write_library(path, cells):
    text = "library (handmade) {\n  /* scan cells */\n" + "".join(cells) + "}\n"
    if str(path).endswith(".gz"):
        with gzip.open(path, "wt") as stream:
            stream.write(text)
    else:
        Path(path).write_text(text)
    return str(path)


def scan_flop(name, clear="RN'", scan_in="test_scan_in"):
    return SCAN_FLOP.format(name=name, clear=clear, scan_in=scan_in)


def require_file(path):
    # A Liberty file of the kit that is not on this machine fails the test.
    if not path.is_file():
        pytest.fail(f"{path} is not on this machine")


# ------------------------------------------------------------------
# Real Liberty of both kits
# ------------------------------------------------------------------

def test_ihp_scan_flop_test_cell_and_reset():
    require_file(IHP_TYPICAL)
    library = module("liberty").read([str(IHP_TYPICAL)])
    cell = library.cell("sg13g2_sdfrbp_1")
    assert cell.scan_pins() == {"scan_in": "SCD", "scan_enable": "SCE", "scan_out": "Q",
                                "scan_out_inverted": "Q_N"}
    assert cell.clock_pin() == "CLK"
    assert cell.active_level("RESET_B") == 0
    assert cell.active_level("D") is None


def test_ihp_set_reset_flop_and_single_output_flop():
    require_file(IHP_TYPICAL)
    library = module("liberty").read([str(IHP_TYPICAL)])
    both = library.cell("sg13g2_sdfbbp_1")
    assert both.active_level("SET_B") == 0 and both.active_level("RESET_B") == 0
    single = library.cell("sg13g2_sdfrbpq_1").scan_pins()
    assert single["scan_out"] == "Q" and single["scan_out_inverted"] is None
    assert library.cell("sg13g2_dfrbp_1").scan_pins() is None


def test_ihp_tie_cells():
    require_file(IHP_TYPICAL)
    library = module("liberty").read([str(IHP_TYPICAL)])
    assert library.cell("sg13g2_tiehi").tie == ("L_HI", 1)
    assert library.cell("sg13g2_tielo").tie == ("L_LO", 0)
    assert library.cell("sg13g2_dlhq_1").tie is None


def test_asap7_scan_flop_has_no_test_cell():
    require_file(ASAP7_SEQ)
    library = module("liberty").read([str(ASAP7_SEQ)])
    cell = library.cell("SDFHx1_ASAP7_75t_R")
    assert cell is None or cell.scan_pins() is None
    assert "SDFHx1_ASAP7_75t_R" in library.names


def test_asap7_set_reset_levels_come_from_the_ff_group():
    # Liberty's clear is on SETN and its preset on RESETN, both active low.
    require_file(ASAP7_SEQ)
    cell = module("liberty").read([str(ASAP7_SEQ)]).cell("DFFASRHQNx1_ASAP7_75t_R")
    assert cell.active_level("SETN") == 0
    assert cell.active_level("RESETN") == 0


def test_asap7_gzip_file_reads_tie_cells():
    require_file(ASAP7_SIMPLE)
    library = module("liberty").read([str(ASAP7_SIMPLE)])
    assert library.cell("TIEHIx1_ASAP7_75t_R").tie == ("H", 1)
    assert library.cell("TIELOx1_ASAP7_75t_R").tie == ("L", 0)


# ------------------------------------------------------------------
# Handmade Liberty
# ------------------------------------------------------------------

def test_plain_and_gzip_give_the_same_cells(tmp_path):
    cells = [scan_flop("TSDF"), TIE]
    plain = module("liberty").read([write_library(tmp_path / "cells.lib", cells)])
    packed = module("liberty").read([write_library(tmp_path / "cells.lib.gz", cells)])
    for library in (plain, packed):
        assert library.cell("TSDF").scan_pins()["scan_in"] == "SI"
        assert library.cell("TSDF").active_level("RN") == 0
        assert library.cell("TIEH").tie == ("Y", 1)


@pytest.mark.parametrize("expression, level", [("RN'", 0), ("!RN", 0), ("(RN)'", 0), ("RN", 1), ("( RN )", 1)])
def test_one_pin_expressions(expression, level):
    assert module("liberty").pin_level(expression) == ("RN", level)


@pytest.mark.parametrize("expression", ["RN' + D", "RN*D", "!RN'", "", "RN''"])
def test_wider_expression_is_refused(expression):
    liberty = module("liberty")
    with pytest.raises(liberty.LibertyError):
        liberty.pin_level(expression)


def test_unreadable_clear_fails_when_asked_only(tmp_path):
    path = write_library(tmp_path / "cells.lib", [scan_flop("WIDE", clear="RN' + D'"), scan_flop("TSDF")])
    library = module("liberty").read([path])
    assert library.cell("TSDF").active_level("RN") == 0
    with pytest.raises(module("errors").InputError) as raised:
        library.cell("WIDE").active_level("RN")
    assert raised.value.code == "SS-102"
    assert "WIDE" in raised.value.text and "RN' + D'" in raised.value.text


def test_test_cell_without_scan_in_fails_when_asked(tmp_path):
    path = write_library(tmp_path / "cells.lib", [scan_flop("NOSI", scan_in="test_scan_clock")])
    cell = module("liberty").read([path]).cell("NOSI")
    with pytest.raises(module("errors").InputError) as raised:
        cell.scan_pins()
    assert raised.value.code == "SS-102" and "NOSI" in raised.value.text


def test_missing_file_is_ss102(tmp_path):
    with pytest.raises(module("errors").InputError) as raised:
        module("liberty").read([str(tmp_path / "absent.lib")])
    assert raised.value.code == "SS-102"


def test_first_file_that_holds_a_cell_gives_it(tmp_path):
    first = write_library(tmp_path / "first.lib", [scan_flop("TSDF")])
    second = write_library(tmp_path / "second.lib", [scan_flop("TSDF", clear="RN")])
    assert module("liberty").read([first, second]).cell("TSDF").active_level("RN") == 0


def test_file_changed_on_disk_is_read_again(tmp_path):
    path = tmp_path / "cells.lib"
    write_library(path, [scan_flop("TSDF")])
    assert module("liberty").read([str(path)]).cell("TSDF").active_level("RN") == 0
    write_library(path, [scan_flop("TSDF", clear="RN")])
    stamp = path.stat().st_mtime + 5
    os.utime(path, (stamp, stamp))
    assert module("liberty").read([str(path)]).cell("TSDF").active_level("RN") == 1


# A cell group opens only at the start of a line, and a storage group or a
# constant function counts only as a whole word.
PLAIN_BUFFER = """
  cell (PLAINBUF) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
    pin (Z) { direction : output; xfunction : "1"; }
    buff (A) { }
  }
"""


def test_cell_starts_at_a_line_start_only(tmp_path):
    nested = "  cell (OUTER) {\n    pin (Y) { direction : output; function : \"1\"; } note : x; cell (INNER) { }\n  }\n"
    library = module("liberty").read([write_library(tmp_path / "cells.lib", [nested, TIE])])
    assert library.names == {"OUTER", "TIEH"}
    assert library.cell("OUTER").tie == ("Y", 1)


def test_words_inside_other_words_leave_a_cell_unparsed(tmp_path):
    library = module("liberty").read([write_library(tmp_path / "cells.lib", [PLAIN_BUFFER, scan_flop("TSDF")])])
    assert "PLAINBUF" in library.names
    assert library.cell("PLAINBUF") is None
    assert library.cell("TSDF").scan_pins()["scan_in"] == "SI"

def test_copied_real_liberty_reads_gzipped(tmp_path):
    require_file(IHP_TYPICAL)
    packed = tmp_path / "ihp.lib.gz"
    with open(IHP_TYPICAL, "rb") as source, gzip.open(packed, "wb") as target:
        shutil.copyfileobj(source, target)
    cell = module("liberty").read([str(packed)]).cell("sg13g2_sdfrbp_1")
    assert cell.scan_pins()["scan_enable"] == "SCE"
