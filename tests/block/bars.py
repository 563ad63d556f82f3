# ------------------------------------------------------------------
# bars.py  bar tests shared by the reduced blocks
# ------------------------------------------------------------------
# A block's test module imports every test below and names its block in
# BLOCK and the bars that it misses in MISSES (conftest.py).

import json
import tomllib

import pytest

LIMIT = 1.05
REPLAY_STAGES = ["plan", "cts", "grt", "route"]


def verdict(log, script):
    """The script's findings and its verdict line, for a failure message."""
    lines = [line for line in log.read_text().splitlines()
             if line.startswith(("finding", "failure", "fault", "note", "chain ", "difference", script))]
    return "\n".join(lines[-40:])


# ------------------------------------------------------------------
# Bar 1: chains and SCANDEF
# ------------------------------------------------------------------
def test_chains_match_scandef(trace):
    report, log = trace
    assert report["findings"] == [], verdict(log, "trace_chains")
    assert all(chain["complete"] for chain in report["chains"]), verdict(log, "trace_chains")


def test_chains_balanced(trace):
    balance = trace[0]["balance"]
    assert balance["flops"] > 0
    assert balance["longest"] - balance["shortest"] <= 1, balance
    assert all(balance["within_one"].values()), balance


def test_shift_simulation(job_result, tool):
    log, code = job_result("shift_sim")
    assert code == 0 and "shift_sim: PASS" in log.read_text(), verdict(log, "shift_sim")


def test_lockup_latches(job_result, tool):
    log, code = job_result("lockup_check")
    assert code == 0 and "lockup_check: PASS" in log.read_text(), verdict(log, "lockup_check")


def test_capture_equivalence(job_result, tool):
    log, code = job_result("capture_equiv")
    assert code == 0 and "capture_equiv: PASS" in log.read_text(), verdict(log, "capture_equiv")


# ------------------------------------------------------------------
# Bar 2: shift timing at every signoff corner
# ------------------------------------------------------------------
def shift_corners(block):
    folder = block.signoff / "timing" / "shift"
    corners = sorted(path.name for path in folder.iterdir() if path.is_dir()) if folder.is_dir() else []
    if not corners:
        pytest.fail("signoff timed no shift corner", pytrace=False)
    return corners


def signoff_rows(block, corner):
    """Rows of signoff's shift session at one corner, which must end in its end mark."""
    table = block.signoff / "timing" / "shift" / corner / "sta.tsv"
    rows = [line.split("\t") for line in table.read_text().splitlines()] if table.is_file() else []
    if not rows or rows[-1] != ["end"]:
        pytest.fail("%s is missing or incomplete" % table, pytrace=False)
    return rows


def signoff_slacks(block, corner):
    """{(side, pin): slack} of every shift endpoint at one signoff corner."""
    slacks = {}
    for row in signoff_rows(block, corner):
        if row[0] == "slack":
            slacks[(row[1], row[5].replace("\\", ""))] = float(row[4])
    return slacks


def shift_figure(block, report, kind):
    missing, violating = [], []
    for corner in shift_corners(block):
        value = report["figures"].get("%s_slack_shift_%s_ns" % (kind, corner))
        if value is None:
            missing.append(corner)
        elif value < 0:
            side = "max" if kind == "setup" else "min"
            count = sum(1 for (which, _), slack in signoff_slacks(block, corner).items()
                        if which == side and slack < 0)
            violating.append("%s %.3f ns (%d endpoints)" % (corner, value, count))
    return missing, violating


# A missing figure is a check that could not run, so it fails outright
# rather than as an assertion that an expected failure would absorb.
def test_shift_setup_clean(block, signoff_timing):
    missing, violating = shift_figure(block, signoff_timing, "setup")
    if missing:
        pytest.fail("signoff gave no shift setup slack at %s" % ", ".join(missing), pytrace=False)
    assert not violating, "shift setup violated at " + ", ".join(violating)


def test_shift_hold_clean(block, signoff_timing):
    missing, violating = shift_figure(block, signoff_timing, "hold")
    if missing:
        pytest.fail("signoff gave no shift hold slack at %s" % ", ".join(missing), pytrace=False)
    assert not violating, "shift hold violated at " + ", ".join(violating)


# ------------------------------------------------------------------
# Bar 3: scan wire against the stock stitch
# ------------------------------------------------------------------
def test_scan_path_length(tool_wire, base_wire):
    tool, base = tool_wire[0]["totals"], base_wire[0]["totals"]
    ratio = tool["path_um"] / base["path_um"]
    assert ratio <= LIMIT, "scan path %.1f um, base %.1f um, ratio %.4f" % (tool["path_um"], base["path_um"], ratio)


def test_scan_net_length(tool_wire, base_wire):
    tool, base = tool_wire[0]["totals"], base_wire[0]["totals"]
    ratio = tool["net_um"] / base["net_um"]
    assert ratio <= LIMIT, "scan nets %.1f um, base %.1f um, ratio %.4f" % (tool["net_um"], base["net_um"], ratio)


# ------------------------------------------------------------------
# Scan inputs timed by the tool and by signoff
# ------------------------------------------------------------------
def test_scan_inputs_timed_alike(block, tool, signoff_timing):
    """The hold pass's first timing of the final netlist against signoff's shift endpoints."""
    sessions = sorted(path for path in (block.work / "scanstitch" / "grt" / "sessions").glob("input_shift_*.json")
                      if not path.name.endswith(".job.json"))
    assert sessions, "the hold pass left no shift timing"
    requested, tool_timed = None, None
    for path in sessions:
        result = json.loads(path.read_text())
        pins = {"%s/%s" % (item["instance"].replace("\\", ""), item["pin"]): item for item in result["scan_inputs"]}
        checked = {pin for pin, item in pins.items() if item["setup_ns"] is not None and item["hold_ns"] is not None}
        requested = set(pins) if requested is None else requested | set(pins)
        tool_timed = checked if tool_timed is None else tool_timed & checked

    spec = tomllib.loads(block.spec.read_text())
    scan_pins = {cell["scan_in"] for cell in spec["scan_cell"]}
    lockup_pin = spec["cells"]["latch_pins"]["data"]

    def scan_input(pin):
        if "/" not in pin:
            return False
        instance, name = pin.rsplit("/", 1)
        return name in scan_pins or (instance.startswith("scanstitch_lockup_") and name == lockup_pin)

    signoff_timed = None
    universe = set(requested)
    for corner in shift_corners(block):
        slacks = signoff_slacks(block, corner)
        setup = {pin for side, pin in slacks if side == "max"}
        hold = {pin for side, pin in slacks if side == "min"}
        universe |= {pin for pin in setup | hold if scan_input(pin)}
        timed = setup & hold
        signoff_timed = timed if signoff_timed is None else signoff_timed & timed
    signoff_timed &= universe

    only_tool = sorted(tool_timed - signoff_timed)
    only_signoff = sorted(signoff_timed - tool_timed)
    (block.out / "timed_scan_inputs.json").write_text(json.dumps({
        "scan_inputs": len(universe), "tool": len(tool_timed), "signoff": len(signoff_timed),
        "not_requested_by_tool": sorted(universe - requested),
        "tool_only": only_tool, "signoff_only": only_signoff}, indent=1) + "\n")
    assert not only_tool and not only_signoff and universe == requested, (
        "%d scan inputs: tool times %d, signoff %d; tool only %s; signoff only %s; not asked by the tool %s"
        % (len(universe), len(tool_timed), len(signoff_timed), only_tool[:5], only_signoff[:5],
           sorted(universe - requested)[:5]))


# ------------------------------------------------------------------
# Change lists replayed on rebuilt databases
# ------------------------------------------------------------------
@pytest.mark.parametrize("nets", ["rebuilt", "renamed"])
@pytest.mark.parametrize("stage", REPLAY_STAGES)
def test_change_list_replays(job_result, tool, stage, nets):
    log, code = job_result("replay_%s_%s" % (stage, nets))
    assert code == 0 and "replay_compare: PASS" in log.read_text(), verdict(log, "replay_compare")


# ------------------------------------------------------------------
# Bar 4: nothing else worse
# ------------------------------------------------------------------
def check_items(report, check):
    entry = report["checks"].get(check)
    if entry is None:
        pytest.fail("signoff ran no %s check" % check, pytrace=False)
    return entry


def test_added_cells_on_supplies(signoff_layout):
    entry = check_items(signoff_layout, "grid")
    failed = [item["text"][:300] for item in entry["items"] if item["status"] != "pass"]
    assert entry["status"] == "pass", "grid: " + "; ".join(failed)


def test_ports_buffered(signoff_layout):
    entry = check_items(signoff_layout, "electrical")
    failed = [item["text"][:300] for item in entry["items"]
              if item["status"] != "pass" and item["name"].startswith("port")]
    assert not failed, "electrical: " + "; ".join(failed)


# The flow is deterministic across thread counts (the full packet buffer's
# rerun gave the same figures as base to the last digit), so the noise
# band of the functional figures is zero. conftest.py gives the figures
# of the block's own corners.
def test_functional_no_worse(signoff_timing, base_timing, figure):
    tool, base = signoff_timing["figures"].get(figure), base_timing["figures"].get(figure)
    if tool is None or base is None:
        pytest.fail("signoff gave no %s (tool %s, base %s)" % (figure, tool, base), pytrace=False)
    assert tool >= base - 1e-6, "%s: tool %.4f ns, base %.4f ns" % (figure, tool, base)
