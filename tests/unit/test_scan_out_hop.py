# ------------------------------------------------------------------
# test_scan_out_hop.py  tester budgets and the hop into each scan-out port
# ------------------------------------------------------------------

import json
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import pytest

from synthetic import REPO, module
from test_functional_rule import DELAYS, GUARD, Bench, block, run_repair  # noqa: F401
from test_spec import assert_malformed, good_text, load_text
from test_tiny import copy_spec

TINY_SOURCE = REPO / "tests" / "cases" / "tiny"
SESSION_SDC = REPO / "tests" / "cases" / "unit" / "session_sdc" / "shift_scan_ports.sdc"
HOP = "port/scan_out[0]"
TOLERANCE_NS = 0.0005


# ------------------------------------------------------------------
# DFT spec
# ------------------------------------------------------------------

TESTER = """[tester]
input_max_ns  = 4.0
input_min_ns  = 0.0
output_max_ns = 4.0
output_min_ns = 0.0"""


def with_tester(tmp_path, replacement):
    text = good_text(tmp_path)
    assert TESTER in text
    return text.replace(TESTER, replacement)


def test_tester_budgets_are_read(load_spec):
    assert load_spec(chains=1).tester == {"input_max_ns": 4.0, "input_min_ns": 0.0,
                                          "output_max_ns": 4.0, "output_min_ns": 0.0}


@pytest.mark.parametrize("old, new, name", [
    (TESTER, "", "tester"),
    ("output_min_ns = 0.0", "", "tester.output_min_ns"),
    ("input_min_ns  = 0.0", "input_min_ns  = -10.0", "tester.input_min_ns"),
    ("input_min_ns  = 0.0", "input_min_ns  = 4.5", "tester.input_min_ns"),
    ("output_max_ns = 4.0", "output_max_ns = 10.0", "tester.output_max_ns"),
    ("output_max_ns = 4.0", 'output_max_ns = "4 ns"', "tester.output_max_ns"),
    ("output_max_ns = 4.0", "output_max_ns = 4.0\nhold_ns = 1.0", "tester.hold_ns"),
], ids=["missing", "missing_key", "negative_period", "min_above_max", "period", "string", "unknown"])
def test_bad_tester_budgets_are_malformed(tmp_path, old, new, name):
    assert_malformed(tmp_path, with_tester(tmp_path, TESTER.replace(old, new)), name)


def test_a_negative_minimum_is_a_tester_hold_requirement(tmp_path):
    text = with_tester(tmp_path, TESTER.replace("output_min_ns = 0.0", "output_min_ns = -0.5"))
    assert load_text(tmp_path, text).tester["output_min_ns"] == pytest.approx(-0.5)


# ------------------------------------------------------------------
# Hop figures
# ------------------------------------------------------------------

def shift_result(corner, scan_inputs, hops):
    return {"mode": "shift", "corner": corner, "worst_setup_ns": 1.0, "worst_hold_ns": 0.0,
            "scan_inputs": [{"instance": name, "pin": "SI", "setup_ns": setup, "hold_ns": hold}
                            for name, (setup, hold) in scan_inputs.items()],
            "scan_out_ports": [{"port": port, "setup_ns": setup, "hold_ns": hold}
                               for port, (setup, hold) in hops.items()]}


def test_hop_slacks_join_the_scan_inputs():
    timing = module("timing")
    results = [shift_result("slow", {"f0": (3.0, 0.2)}, {"scan_out[0]": (5.0, 0.3)}),
               shift_result("fast", {"f0": (3.5, 0.1)}, {"scan_out[0]": (5.5, 0.004)})]
    slacks = timing.scan_slacks(results)
    assert slacks[HOP] == {"slow": (5.0, 0.3), "fast": (5.5, 0.004)}
    assert slacks["f0/SI"]["fast"] == (3.5, 0.1)


def test_a_hop_below_the_guard_band_is_a_violation():
    timing = module("timing")
    results = [shift_result("fast", {"f0": (3.5, 0.1)}, {"scan_out[0]": (-0.2, 0.004), "scan_out[1]": (2.0, 0.5)})]
    summary = timing.mode_summary(results, GUARD)[0]
    assert summary["violating"] == [HOP]
    assert summary["hop_setup_ns"] == pytest.approx(-0.2)
    assert summary["hop_hold_ns"] == pytest.approx(0.004)
    assert summary["scan_hold_ns"] == pytest.approx(0.1)


def test_a_hop_without_a_check_is_unchecked():
    timing = module("timing")
    results = [shift_result("fast", {}, {"scan_out[0]": (2.0, None)})]
    assert timing.unchecked(results, []) == [HOP]


def test_hop_table_lists_every_chain_and_corner():
    timing = module("timing")
    results = [shift_result(corner, {}, {"scan_out[0]": (5.0, 0.3), "scan_out[1]": (4.0, 0.2)})
               for corner in ("slow", "fast")]
    chains = [{"name": "chain0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]"},
              {"name": "chain1", "scan_in": "scan_in[1]", "scan_out": "scan_out[1]"}]
    added = [{"name": "scanstitch_grt_delay_0", "role": "delay", "to": ["port", "scan_out[1]"],
              "link": "port/scan_out[1]"},
             {"name": "scanstitch_cts_isolation_0", "role": "isolation", "to": ["f3", "SI"], "link": HOP}]
    rows = timing.hop_table(results, chains, added)
    assert [(row["chain"], row["corner"]) for row in rows] == [
        ("chain0", "fast"), ("chain0", "slow"), ("chain1", "fast"), ("chain1", "slow")]
    assert [row["fixed"] for row in rows] == [False, False, True, True]


# ------------------------------------------------------------------
# Fixes on the hop
# ------------------------------------------------------------------

class HopBench(Bench):
    """Bench whose shift results also time the hop into the scan-out port."""

    def __init__(self, block, hop_hold, hop_setup=5.0, speed=1.0, **options):
        super().__init__(block, **options)
        self.hop_hold = hop_hold
        self.hop_setup = hop_setup
        self.speed = speed

    def timing(self, edits):
        shift, functional = super().timing(edits)
        on_hop = self.layout(edits)[HOP]
        added = self.speed * sum(DELAYS[master] if role == "delay" else 0.004 for role, master, _ in on_hop)
        gain = 0.1 if any(role == "setup" for role, _, _ in on_hop) else 0.0
        for result in shift:
            corner = result["corner"]
            hold = self.hop_hold[corner] if isinstance(self.hop_hold, dict) else self.hop_hold
            result["scan_out_ports"] = [{"port": "scan_out[0]", "setup_ns": round(self.hop_setup - added + gain, 6),
                                         "hold_ns": round(hold + added, 6)}]
        return shift, functional


def test_hop_hold_miss_gets_delay_cells_beside_the_port(block):
    link = block.link_to("port")
    assert link["receiver"] == ["port", "scan_out[0]"]
    bench = HopBench(block, hop_hold={"slow": 0.040, "fast": 0.008})
    result = run_repair(block, bench, hold_only=True)

    cells = bench.layout(result["edits"])[HOP]
    assert [(role, master) for role, master, _ in cells] == [("delay", "HB1xp67_ASAP7_75t_R")]
    edit = cells[0][2]
    assert edit["to"] == ["port", "scan_out[0]"]
    assert edit["location"] == [round(value, 4) for value in link["receiver_location"]]
    assert result["added"][0]["link"] == HOP
    assert result["open"] == {}


def test_hop_left_short_is_open(block):
    # Cells that add no delay leave the hop short after every round.
    bench = HopBench(block, hop_hold=0.008, speed=0.0)
    result = run_repair(block, bench, hold_only=True)
    assert len(bench.rounds) == module("fixes").MAX_ROUNDS
    assert "guard band" in result["open"].get(HOP, ""), result["open"]


def test_hop_setup_miss_is_open_after_the_hold_pass(block):
    bench = HopBench(block, hop_hold=0.100, hop_setup=-0.050)
    result = run_repair(block, bench, hold_only=True)
    assert result["edits"] == []
    assert "setup" in result["open"].get(HOP, ""), result["open"]


def test_hop_setup_miss_gets_a_buffer_like_any_link(block):
    bench = HopBench(block, hop_hold=0.100, hop_setup=-0.050)
    result = run_repair(block, bench)
    assert [role for role, _, _ in bench.layout(result["edits"])[HOP]] == ["setup"]
    assert HOP not in result["open"]


def test_hop_without_its_figures_gets_no_cell(block, monkeypatch):
    # Control: before the hop was timed, a shift result held no scan-out port.
    bench = HopBench(block, hop_hold=0.008)
    plain = Bench.timing
    monkeypatch.setattr(HopBench, "timing", lambda self, edits: plain(self, edits))
    result = run_repair(block, bench, hold_only=True)
    assert bench.layout(result["edits"])[HOP] == []


# ------------------------------------------------------------------
# Sessions on the stitched tiny block
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def stitched(tiny_build, work_dir):
    """The tiny block stitched by plan, with its report."""
    out = work_dir / "scan_out_hop"
    command = [sys.executable, "-m", "scanstitch", "plan", "--spec", str(TINY_SOURCE / "tiny.toml"),
               "--db", str(tiny_build / "tiny.odb"), "--out", str(out), "--jobs", "3"]
    result = subprocess.run(command, cwd=REPO, capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr
    return {"out": out, "report": json.loads((out / "report.json").read_text()),
            "snapshot": module("snapshot").load(out / "snapshot.json")}


@pytest.mark.openroad
def test_plan_reports_the_hop_of_every_chain_at_every_corner(stitched):
    report = stitched["report"]
    rows = report["scan_out_hops"]
    assert sorted((row["chain"], row["corner"]) for row in rows) == [
        ("chain0", "fast"), ("chain0", "slow"), ("chain1", "fast"), ("chain1", "slow")]
    for row in rows:
        assert row["setup_ns"] is not None and row["hold_ns"] is not None, row
    shift = [entry for entry in report["timing"] if entry["mode"] == "shift"]
    assert all(entry["hop_setup_ns"] is not None and entry["hop_hold_ns"] is not None for entry in shift)
    assert report["unchecked"] == []


def hop_sessions(stitched, work_dir, cases):
    """{case: {corner: result}} of shift sessions with a tester table and shift SDC of their own."""
    timing = module("timing")
    snapshot = stitched["snapshot"]
    spec = module("spec").load(TINY_SOURCE / "tiny.toml")
    elements, _ = module("classify").classify(snapshot, spec)
    pins = timing.chain_pins(elements)
    sessions = []
    for name, (tester, sdc, clocks) in cases.items():
        spec = module("spec").load(TINY_SOURCE / "tiny.toml")
        spec.tester = tester
        if sdc:
            spec.modes = dict(spec.modes, shift=[str(sdc)])
        sessions += [(name, session) for session in
                     timing.timing_sessions(spec, stitched["out"] / "tiny.odb", pins, "shift", clocks, "placement",
                                            work_dir / "scan_out_hop" / "sessions_budget", name)]
    with ThreadPoolExecutor(max_workers=3) as pool:
        outcomes = list(pool.map(lambda item: timing.run_one(item[1]), sessions))
    found = {}
    for (name, session), (code, result, log_path) in zip(sessions, outcomes):
        assert code == 0 and result is not None, f"session {session.name} failed (log {log_path})"
        found.setdefault(name, {})[result["corner"]] = result
    return found


def hops(result):
    return {item["port"]: (item["setup_ns"], item["hold_ns"]) for item in result["scan_out_ports"]}


def first_inputs(result, stitched):
    plan = json.loads((stitched["out"] / "plan.json").read_text())
    firsts = {f"{chain['sections'][0]['elements'][0]['name']}/SI" for chain in plan["chains"]}
    return {f"{item['instance']}/{item['pin']}": (item["setup_ns"], item["hold_ns"])
            for item in result["scan_inputs"] if f"{item['instance']}/{item['pin']}" in firsts}


SDC_BUDGET = {"input_max_ns": 1.0, "input_min_ns": 1.0, "output_max_ns": 1.0, "output_min_ns": 1.0}
OTHER_BUDGET = {"input_max_ns": 2.0, "input_min_ns": 0.0, "output_max_ns": 2.5, "output_min_ns": 0.0}


@pytest.mark.openroad
@pytest.mark.parametrize("clocks", ["ideal", "propagated"])
def test_tester_budgets_replace_the_sdc(stitched, work_dir, clocks):
    found = hop_sessions(stitched, work_dir, {
        "sdc": (SDC_BUDGET, None, clocks),
        "other": (OTHER_BUDGET, None, clocks),
        "ports": (SDC_BUDGET, SESSION_SDC, clocks),
    })
    for corner in ("slow", "fast"):
        base, other, ports = found["sdc"][corner], found["other"][corner], found["ports"][corner]

        # The spec's budgets move every hop by exactly their difference
        for port, (setup, hold) in hops(base).items():
            assert hops(other)[port][0] == pytest.approx(setup - 1.5, abs=TOLERANCE_NS)
            assert hops(other)[port][1] == pytest.approx(hold - 1.0, abs=TOLERANCE_NS)
        for pin, (setup, hold) in first_inputs(base, stitched).items():
            assert first_inputs(other, stitched)[pin][0] == pytest.approx(setup - 1.0, abs=TOLERANCE_NS)
            assert first_inputs(other, stitched)[pin][1] == pytest.approx(hold - 1.0, abs=TOLERANCE_NS)
        assert first_inputs(base, stitched)

        # An SDC with budgets of its own on the scan ports changes nothing
        for port, (setup, hold) in hops(base).items():
            assert hops(ports)[port][0] == pytest.approx(setup, abs=TOLERANCE_NS)
            assert hops(ports)[port][1] == pytest.approx(hold, abs=TOLERANCE_NS)

        if clocks == "propagated":
            assert base["budget_reference"] and base["budget_reference"].endswith("/CLK")
        else:
            assert base["budget_reference"] is None


@pytest.mark.openroad
def test_a_shift_clock_port_without_a_clock_fails_the_session(stitched, work_dir):
    timing = module("timing")
    spec = module("spec").load(TINY_SOURCE / "tiny.toml")
    spec.ports = dict(spec.ports, shift_clock="test_mode")
    elements, _ = module("classify").classify(stitched["snapshot"], spec)
    session = timing.timing_sessions(spec, stitched["out"] / "tiny.odb", timing.chain_pins(elements), "shift",
                                     "ideal", "placement", work_dir / "scan_out_hop" / "no_clock", "no_clock")[0]
    code, result, log_path = timing.run_one(session)
    assert code != 0 and result is None
    assert "defines no clock on port test_mode" in log_path.read_text()


@pytest.mark.openroad
def test_plan_fixes_a_hop_short_of_the_tester_hold_budget(tiny_build, work_dir):
    # The tester holds its strobe 100 ps past the edge, more than any hop of
    # the tiny block gives at placement.
    directory = work_dir / "scan_out_hop" / "held"
    spec = copy_spec(directory, replace=[("output_min_ns = 1.0", "output_min_ns = -0.1")])
    out = directory / "out"
    command = [sys.executable, "-m", "scanstitch", "plan", "--spec", str(spec), "--db", str(tiny_build / "tiny.odb"),
               "--out", str(out), "--jobs", "3"]
    result = subprocess.run(command, cwd=REPO, capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr
    report = json.loads((out / "report.json").read_text())
    sessions = [path for path in sorted((out / "sessions").glob("stitched_shift_*.json"))
                if not path.name.endswith(".job.json")]
    unfixed = [item["hold_ns"] for path in sessions for item in json.loads(path.read_text())["scan_out_ports"]]
    assert unfixed and max(unfixed) < 0, "the case must start with every hop short of hold"

    rows = report["scan_out_hops"]
    assert len(rows) == 4 and all(row["fixed"] for row in rows), rows
    assert all(row["hold_ns"] >= 0 for row in rows), rows
    for port in ("scan_out[0]", "scan_out[1]"):
        cells = [record for record in report["added"] if record.get("link") == f"port/{port}"
                 and record["role"] == "delay"]
        assert cells, f"no delay cell on the hop into {port}"
        assert any(record["to"] == ["port", port] for record in cells)
    assert "-to {port scan_out[0]}" in (out / "changes.tcl").read_text()
    assert report["open"] == [] and report["status"] == "ok"
