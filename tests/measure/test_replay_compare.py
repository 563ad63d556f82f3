# ------------------------------------------------------------------
# test_replay_compare.py  replayed database against the stitcher's
# ------------------------------------------------------------------

import pytest

import replay_compare
from dft_spec import Spec
from inputs import ToolError

# A chain of two flops with a lockup between them, and an isolation
# buffer at the scan-in port, as openroad dumps it.
STITCHED = """\
INST\tf0\tSDFHx1_ASAP7_75t_R\t1000\t2000\tR0\tPLACED\t0
PIN\tf0\tCLK\tINPUT\tCLOCK\tclk_buf/Y
PIN\tf0\tD\tINPUT\tSIGNAL\tlogic/Y
PIN\tf0\tSE\tINPUT\tSIGNAL\tport:scan_en
PIN\tf0\tSI\tINPUT\tSIGNAL\tscanstitch_plan_isolation_0/Y
PIN\tf0\tQN\tOUTPUT\tSIGNAL\tf0/QN
INST\tf1\tSDFHx1_ASAP7_75t_R\t3000\t2000\tR0\tPLACED\t0
PIN\tf1\tCLK\tINPUT\tCLOCK\tclk_buf/Y
PIN\tf1\tD\tINPUT\tSIGNAL\tf0/QN
PIN\tf1\tSE\tINPUT\tSIGNAL\tport:scan_en
PIN\tf1\tSI\tINPUT\tSIGNAL\tscanstitch_lockup_c0_0/Q
PIN\tf1\tQN\tOUTPUT\tSIGNAL\tf1/QN
INST\tscanstitch_plan_isolation_0\tBUFx2_ASAP7_75t_R\t500\t2000\tR0\tPLACED\t0
PIN\tscanstitch_plan_isolation_0\tA\tINPUT\tSIGNAL\tport:scan_in[0]
PIN\tscanstitch_plan_isolation_0\tY\tOUTPUT\tSIGNAL\tscanstitch_plan_isolation_0/Y
INST\tscanstitch_lockup_c0_0\tDLLx1_ASAP7_75t_R\t2000\t2000\tMX\tPLACED\t0
PIN\tscanstitch_lockup_c0_0\tCLK\tINPUT\tCLOCK\tclk_buf/Y
PIN\tscanstitch_lockup_c0_0\tD\tINPUT\tSIGNAL\tf0/QN
PIN\tscanstitch_lockup_c0_0\tQ\tOUTPUT\tSIGNAL\tscanstitch_lockup_c0_0/Q
PORT\tscan_out[0]\tOUTPUT\tf1/QN
PORT\tscan_out[1]\tOUTPUT\tundriven
END"""


@pytest.fixture
def spec(mini):
    return Spec(mini("mini.toml"))


def database(text, *edits):
    for old, new in edits:
        assert old in text
        text = text.replace(old, new)
    return replay_compare.Database("dump", text.splitlines())


def test_equal_databases_have_no_difference(spec):
    differences, counts = replay_compare.compare(database(STITCHED), database(STITCHED), spec)
    assert differences == {"scan": [], "instances": [], "connections": []}
    assert counts["scan_inputs"] == 5 and counts["added_cells"] == 2


def test_driver_chain_runs_through_added_cells(spec):
    stitched = database(STITCHED)
    assert stitched.driver_chain(("f0", "SI"), spec) == ["scanstitch_plan_isolation_0/Y", "port:scan_in[0]"]
    assert stitched.driver_chain(("f1", "SI"), spec) == ["scanstitch_lockup_c0_0/Q", "f0/QN"]
    assert stitched.driver_chain(("port", "scan_out[1]"), spec) == ["undriven"]


@pytest.mark.parametrize("edits, kind, expected", [
    ([("PIN\tf1\tSI\tINPUT\tSIGNAL\tscanstitch_lockup_c0_0/Q", "PIN\tf1\tSI\tINPUT\tSIGNAL\tf0/QN")],
     "scan", "f1/SI: replayed f0/QN, reference scanstitch_lockup_c0_0/Q <- f0/QN"),
    ([("scanstitch_lockup_c0_0\tDLLx1_ASAP7_75t_R\t2000", "scanstitch_lockup_c0_0\tDLLx1_ASAP7_75t_R\t2054")],
     "instances", "scanstitch_lockup_c0_0: x 2054 against 2000"),
    ([("INST\tscanstitch_plan_isolation_0\tBUFx2_ASAP7_75t_R", "INST\tscanstitch_plan_isolation_0\tBUFx4_ASAP7_75t_R")],
     "instances", "scanstitch_plan_isolation_0: master BUFx4_ASAP7_75t_R against BUFx2_ASAP7_75t_R"),
    ([("PIN\tf1\tD\tINPUT\tSIGNAL\tf0/QN", "PIN\tf1\tD\tINPUT\tSIGNAL\tlogic/Y")],
     "connections", "f1/D: driven by logic/Y, reference f0/QN"),
    ([("PORT\tscan_out[1]\tOUTPUT\tundriven", "PORT\tscan_out[1]\tOUTPUT\tf1/QN")],
     "scan", "port scan_out[1]: replayed f1/QN, reference undriven"),
])
def test_a_difference_is_found(spec, edits, kind, expected):
    differences, _ = replay_compare.compare(database(STITCHED, *edits), database(STITCHED), spec)
    assert expected in differences[kind], differences


def test_a_cut_dump_is_a_failure():
    with pytest.raises(ToolError, match="cut short"):
        replay_compare.Database("dump", STITCHED.splitlines()[:-1])
    with pytest.raises(ToolError, match="unparsed"):
        replay_compare.Database("dump", ["INST\tf0", "END"])


def test_a_missing_database_is_a_tool_failure(measure, mini, tmp_path):
    result = measure("replay_compare.py", "--replayed", tmp_path / "none.odb", "--reference", tmp_path / "none.odb",
                     "--spec", mini("mini.toml"))
    assert result.code == 3, result
    assert "none.odb is missing" in result.errors
