# ------------------------------------------------------------------
# test_header_parser_small.py  the tool variant of the reduced header parser
# ------------------------------------------------------------------

import json

import pytest

from bars import *  # noqa: F401,F403
from conftest import ROOT, step

BLOCK = "header_parser_small"

# Functional setup at typical and fast is set in the tool variant by
# u_core.comparing_valid into u_core.u_route_table.address[*], a half-cycle
# path into the table request stage with no stitcher cell. The core_clk
# input's wire buffer drives 168 fF against base's 138 fF, so both clock
# edges arrive later, and a NAND on the data path drives 68 fF against
# 57 fF. Functional hold at typical and fast is set by u_core.comparing[62]
# into the gated bank u_core.u_meta_fifo.g_entry[0], a flop-to-flop path
# with no stitcher cell, and misses nowhere.
SETUP_PATH = "u_core.comparing_valid to u_core.u_route_table.address[5] D"
HOLD_PATH = "u_core.comparing[62] to u_core.u_meta_fifo.g_entry[0].value[23] D"
MISSES = {
    "test_functional_no_worse[setup_slack_func_typ_1p20V_25C_ns]": (
        "functional setup +1.896 ns against base's +1.951 ns, tool at " + SETUP_PATH + ", no miss"),
    "test_functional_no_worse[setup_slack_func_fast_1p32V_m40C_ns]": (
        "functional setup +2.654 ns against base's +2.683 ns, no miss"),
    "test_functional_no_worse[hold_slack_func_typ_1p20V_25C_ns]": (
        "functional hold +0.033 ns against base's +0.042 ns, tool at " + HOLD_PATH + ", no miss"),
    "test_functional_no_worse[hold_slack_func_fast_1p32V_m40C_ns]": (
        "functional hold +0.030 ns against base's +0.042 ns, no miss"),
}

PASSES = ["plan", "cts", "grt"]


# ------------------------------------------------------------------
# Reset pins in shift mode
# ------------------------------------------------------------------
def report_of(block, stage):
    path = block.work / "scanstitch" / stage / "report.json"
    if not path.is_file():
        pytest.fail("the %s pass wrote no %s" % (stage, path), pytrace=False)
    return json.loads(path.read_text())


@pytest.mark.parametrize("stage", PASSES)
def test_no_flop_excluded_for_reset(block, tool, stage):
    excluded = [row for row in report_of(block, stage)["excluded"] if row["reason"] == "set_reset_not_held"]
    assert not excluded, "%d flops excluded for a set or reset pin, first %s" % (
        len(excluded), ["%s: %s" % (row["name"], row["detail"]) for row in excluded[:5]])


def tool_constants(block, stage, pins):
    """{(instance, pin): value or None} of the pass's snapshot, and the
    chain elements that the report counts as held, by master and pin."""
    path = block.work / "scanstitch" / stage / "snapshot.json"
    if not path.is_file():
        pytest.fail("the %s pass wrote no %s" % (stage, path), pytrace=False)
    constants = {}
    for instance in json.loads(path.read_text())["instances"]:
        for pin, value in (instance.get("async_case") or {}).items():
            if pin in pins:
                constants[(instance["name"].replace("\\", ""), pin)] = value
    held = {(row["master"], row["pin"]): row["tied"] + row["case"] for row in report_of(block, stage)["held_pins"]}
    return constants, held


# The tool reads reset constants from its own snapshot session, which sets
# test mode at its port, and signoff records none at register reset pins,
# so the reference is an OpenSTA session of the final netlist that reads
# signoff's shift SDC as signoff does (conftest.py, reset_case.tcl).
def test_reset_constants_match_signoff(block, tool, job_result):
    timer = job_result("reset_case")
    constants, held = tool_constants(block, "plan", block.reset_pins)
    assert constants, "the plan's snapshot records no %s pin" % "/".join(block.reset_pins)

    tool_set = {key for key, value in constants.items() if value is not None}
    timer_set = {key for key, (_, value) in timer.items() if value is not None}
    missing = sorted(key for key in constants if key not in timer)
    added = sorted(key for key in timer if key not in constants)
    (block.out / "reset_constants.json").write_text(json.dumps({
        "tool": len(tool_set), "timer": len(timer_set & set(constants)), "missing_in_final": missing,
        "added_in_final": added, "tool_only": sorted(tool_set - timer_set),
        "timer_only": sorted((timer_set - tool_set) & set(constants))}, indent=1) + "\n")

    assert not missing, "%d reset pins of the snapshot are not in the final netlist: %s" % (len(missing), missing[:5])
    assert tool_set == timer_set & set(constants), (
        "tool holds %d reset pins constant, the shift session %d; tool only %s; session only %s"
        % (len(tool_set), len(timer_set & set(constants)), sorted(tool_set - timer_set)[:5],
           sorted((timer_set - tool_set) & set(constants))[:5]))
    assert all(name.startswith("scanstitch_") for name, _ in added), "instances added outside the stitcher: %s" % added[:5]
    assert all(timer[key][1] is not None for key in added), (
        "stitcher cells with a free reset pin: %s" % [key for key in added if timer[key][1] is None][:5])

    # The report's counts by master are the chain elements among them.
    counted = sum(held.values())
    chain_elements = sum(chain["length"] for chain in report_of(block, "plan")["chains"])
    assert counted == chain_elements, "the report holds %d reset pins of %d chain elements" % (counted, chain_elements)


def test_chain_resets_held_inactive(block, tool, job_result):
    """Every chain element of the plan has RESET_B held high by the shift SDC in the final netlist."""
    timer = job_result("reset_case")
    constants, _ = tool_constants(block, "plan", block.reset_pins)
    excluded = {row["name"].replace("\\", "") for row in report_of(block, "plan")["excluded"]}
    elements = {key for key in constants if key[0] not in excluded}
    assert elements, "the plan has no chain element with a reset pin"
    free = sorted(key for key in elements if timer.get(key, (None, None))[1] != 1)
    assert not free, "%d of %d chain elements with a reset pin not held at 1: %s" % (len(free), len(elements), free[:5])


# ------------------------------------------------------------------
# Antenna nets left by the eco route
# ------------------------------------------------------------------
ANTENNA_CHECK = """\
read_db {%(db)s}
source {%(script)s}
if {[catch {eco_antennas_left {%(out)s/antenna_routed.log}} message]} {
  puts "ROUTED_FAILED $message"
  exit 1
}
puts "ROUTED_CLEAN"
# Every routing layer's partial area ratio cut to a thousandth of a unit
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0 && [$layer hasDefaultAntennaRule]} {
    [$layer getDefaultAntennaRule] setPAR 0.001
  }
}
if {[catch {eco_antennas_left {%(out)s/antenna_cut.log}} message]} {
  puts "CUT_STOPPED $message"
} else {
  puts "CUT_PASSED"
}
"""


def test_eco_antenna_check(block, tool):
    """The eco stage's last check passes on the routed tool variant and fails
    once the kit's ratios are cut below every net's."""
    database = block.results / "tool" / "5_2_route.odb"
    if not database.is_file():
        pytest.fail("the eco stage wrote no %s" % database, pytrace=False)
    out = block.out / "antenna"
    out.mkdir(parents=True, exist_ok=True)
    script = out / "antenna_check.tcl"
    script.write_text(ANTENNA_CHECK % {"db": database, "out": out,
                                       "script": ROOT / "flow" / "orfs" / "eco_antennas.tcl"})
    log, _ = step(block, "eco_antenna_check", ["openroad", "-no_init", "-no_splash", "-exit", script])
    text = log.read_text(errors="replace")
    assert "ROUTED_CLEAN" in text, "the routed tool variant fails the eco antenna check:\n%s" % text[-2000:]
    assert "CUT_STOPPED eco_route:" in text and "nets over an antenna ratio" in text, (
        "the check passed a database over its cut ratios:\n%s" % text[-2000:])
