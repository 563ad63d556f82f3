# ------------------------------------------------------------------
# test_record_scripts.py  guard band, port links and signoff stamps
# ------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
GUARD_BAND = REPO / "flow" / "guard_band.py"
sys.path.insert(0, str(REPO / "flow"))

import signoff_run  # noqa: E402


def guard_case(tmp_path, rounds, extracted=None, corner="fast=FF"):
    """Sessions and signoff of one corner; a round is a slack of a/SI or {pin: slack}."""
    tool_corner, _, signoff_corner = corner.partition("=")
    sessions = tmp_path / "sessions"
    sessions.mkdir(exist_ok=True)
    for number, slacks in rounds.items():
        if not isinstance(slacks, dict):
            slacks = {"a/SI": slacks}
        inputs = [{"instance": pin.rpartition("/")[0], "pin": pin.rpartition("/")[2], "hold_ns": slack}
                  for pin, slack in slacks.items()]
        result = {"mode": "shift", "scan_inputs": inputs}
        (sessions / ("grt_round%d_shift_%s.json" % (number, tool_corner))).write_text(json.dumps(result))

    # Signoff prints pin names without the escapes that the sessions and the plan carry.
    signoff = tmp_path / "signoff" / signoff_corner
    signoff.mkdir(parents=True)
    rows = extracted or {"a/SI": 0.005}
    (signoff / "sta.tsv").write_text("".join("slack\tmin\thold\t0\t%r\t%s\n" % (slack, pin.replace("\\", ""))
                                             for pin, slack in rows.items()))
    return sessions, signoff.parent


def run_guard(sessions, signoff, *extra, corners=("fast=FF",)):
    command = [sys.executable, str(GUARD_BAND), "--sessions", str(sessions), "--signoff", str(signoff),
               "--guard", "0.015", *extra]
    for corner in corners:
        command += ["--corner", corner]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


PORT_LINK_0 = "u_p0.storage\\[0\\]/SI"
PORT_LINK_1 = "u_p1.storage\\[0\\]/SI"
CHAINS = {"chain0": [[PORT_LINK_0, "f0/SI"], ["f1/SI"]],
          "chain1": [[PORT_LINK_1, "f2/SI"]]}
LINKS = {"fast=FF": {PORT_LINK_0: (0.020, 21.3), PORT_LINK_1: (0.040, 12.8),
                     "f0/SI": (0.020, 8.1), "f1/SI": (0.025, 3.0), "f2/SI": (0.050, 40.0)},
         "slow=SS": {PORT_LINK_0: (0.022, 26.2), PORT_LINK_1: (0.041, 14.2),
                     "f0/SI": (0.024, 4.6), "f1/SI": (0.026, 2.0), "f2/SI": (0.052, 35.0)}}

# One port link and one flop-to-flop link lie between twice the flop-to-flop
# band and twice the port band, and the other port link lies above both.
SPREAD_LINKS = {"fast=FF": {PORT_LINK_0: (0.055, 12.0), PORT_LINK_1: (0.065, 50.0),
                            "f0/SI": (0.020, 8.1), "f1/SI": (0.045, 40.0), "f2/SI": (0.025, 3.0)}}


def write_plan(tmp_path, chains):
    """plan.json of {chain: [[pin of every element] of every section]}."""
    plan = {"format": "scanstitch-plan 1", "design": "packet_buffer", "chains": []}
    for index, (name, sections) in enumerate(chains.items()):
        plan["chains"].append({
            "name": name, "scan_in": "scan_in[%d]" % index, "scan_out": "scan_out[%d]" % index,
            "length": sum(len(pins) for pins in sections),
            "sections": [{"name": "%s_s%d" % (name, number), "kind": "floating", "lockup": None,
                          "elements": [{"name": pin.rpartition("/")[0], "scan_in": pin.rpartition("/")[2],
                                        "scan_out": "QN"} for pin in pins]}
                         for number, pins in enumerate(sections)]})
    path = tmp_path / "plan.json"
    path.write_text(json.dumps(plan))
    return path


def link_case(tmp_path, links):
    """Sessions and signoff of {corner: {pin: (slack at the hold pass ns, drop ps)}}."""
    for corner, figures in links.items():
        sessions, signoff = guard_case(tmp_path, {1: {pin: slack for pin, (slack, _) in figures.items()}},
                                       {pin: round(slack - drop / 1e3, 6) for pin, (slack, drop) in figures.items()},
                                       corner)
    return sessions, signoff


def run_ports(tmp_path, links, *extra, chains=CHAINS, plan=None):
    sessions, signoff = link_case(tmp_path, links)
    plan = plan or write_plan(tmp_path, chains)
    return run_guard(sessions, signoff, "--plan", str(plan), *extra, corners=tuple(links))


def test_guard_band_reads_the_last_round(tmp_path):
    sessions, signoff = guard_case(tmp_path, {1: 0.030, 3: 0.020, 2: 0.025})
    result = run_guard(sessions, signoff)
    assert result.returncode == 0, result.stderr
    figures = json.loads(result.stdout)
    assert figures["session"] == "grt_round3"
    assert figures["corners"]["fast=FF"]["drop_max_ps"] == 15.0


def test_guard_band_reads_a_named_round(tmp_path):
    sessions, signoff = guard_case(tmp_path, {1: 0.028, 3: 0.020})
    result = run_guard(sessions, signoff, "--session", "grt_round1")
    assert result.returncode == 0, result.stderr
    assert json.loads(result.stdout)["corners"]["fast=FF"]["drop_max_ps"] == 23.0


def test_guard_band_without_rounds_fails(tmp_path):
    sessions, signoff = guard_case(tmp_path, {})
    result = run_guard(sessions, signoff)
    assert result.returncode != 0
    assert "no grt_roundN shift session" in result.stderr


def test_port_links_are_calibrated_apart(tmp_path):
    result = run_ports(tmp_path, LINKS, "--port-guard", "0.030")
    assert result.returncode == 0, result.stderr
    figures = json.loads(result.stdout)
    assert figures["port_guard_ns"] == 0.030

    # port links
    fast = figures["port_corners"]["fast=FF"]
    assert (fast["scan_inputs"], fast["governed_inputs"]) == (2, 2)
    assert fast["governed_drop_max_ps"] == 21.3
    assert fast["drop_max_pin"] == "u_p0.storage[0]/SI"
    assert figures["port_corners"]["slow=SS"]["governed_drop_max_ps"] == 26.2
    assert figures["port_calibrated_ns"] == pytest.approx(0.030)
    assert figures["next_port_guard_ns"] == pytest.approx(0.030)

    # flop-to-flop links
    fast = figures["corners"]["fast=FF"]
    assert (fast["scan_inputs"], fast["governed_inputs"]) == (3, 2)
    assert fast["governed_drop_max_ps"] == 8.1
    assert fast["drop_max_pin"] == "f2/SI"
    assert figures["calibrated_ns"] == pytest.approx(0.010)
    assert figures["next_guard_ns"] == pytest.approx(0.015)


@pytest.mark.parametrize("drop, calibrated, raised", [
    pytest.param(33.2, 0.035, 0.035, id="raised"),
    pytest.param(4.0, 0.005, 0.030, id="kept"),
    pytest.param(20.0, 0.020, 0.030, id="on_a_step"),
    pytest.param(20.04, 0.025, 0.030, id="just_above_a_step"),
])
def test_port_guard_is_rounded_up_and_never_lowered(tmp_path, drop, calibrated, raised):
    links = {"fast=FF": {**LINKS["fast=FF"], PORT_LINK_0: (0.050, drop), PORT_LINK_1: (0.070, 1.0)}}
    result = run_ports(tmp_path, links, "--port-guard", "0.030")
    assert result.returncode == 0, result.stderr
    figures = json.loads(result.stdout)
    assert figures["port_calibrated_ns"] == pytest.approx(calibrated)
    assert figures["next_port_guard_ns"] == pytest.approx(raised)


def test_port_link_above_twice_its_band_does_not_calibrate(tmp_path):
    result = run_ports(tmp_path, SPREAD_LINKS, "--port-guard", "0.030")
    assert result.returncode == 0, result.stderr
    figures = json.loads(result.stdout)
    ports = figures["port_corners"]["fast=FF"]
    assert (ports["governed_inputs"], ports["governed_drop_max_ps"], ports["drop_max_ps"]) == (1, 12.0, 50.0)
    assert figures["port_calibrated_ns"] == pytest.approx(0.015)
    assert figures["next_port_guard_ns"] == pytest.approx(0.030)
    flops = figures["corners"]["fast=FF"]
    assert (flops["governed_inputs"], flops["governed_drop_max_ps"]) == (2, 8.1)
    assert figures["calibrated_ns"] == pytest.approx(0.010)


def test_port_links_take_the_guard_band_without_port_guard(tmp_path):
    result = run_ports(tmp_path, SPREAD_LINKS)
    assert result.returncode != 0
    assert "no port link lies below twice its guard band" in result.stderr


def test_guard_band_without_plan_has_no_port_figures(tmp_path):
    sessions, signoff = link_case(tmp_path, LINKS)
    result = run_guard(sessions, signoff, corners=tuple(LINKS))
    assert result.returncode == 0, result.stderr
    figures = json.loads(result.stdout)
    assert set(figures) == {"guard_ns", "session", "corners", "calibrated_ns", "next_guard_ns"}
    fast = figures["corners"]["fast=FF"]
    assert (fast["scan_inputs"], fast["governed_inputs"], fast["governed_drop_max_ps"]) == (5, 3, 21.3)
    assert figures["calibrated_ns"] == pytest.approx(0.030)


@pytest.mark.parametrize("chains, message", [
    pytest.param({**CHAINS, "chain2": [["gone/SI"]]}, "port link gone/SI is not in the fast session",
                 id="port_link_not_in_session"),
    pytest.param({**CHAINS, "chain2": []}, "chain chain2 of", id="chain_without_sections"),
    pytest.param({**CHAINS, "chain2": [[], ["f3/SI"]]}, "chain chain2 of", id="first_section_empty"),
    pytest.param({}, "holds no chain", id="no_chain"),
])
def test_plan_with_a_bad_chain_fails(tmp_path, chains, message):
    result = run_ports(tmp_path, LINKS, "--port-guard", "0.030", chains=chains)
    assert result.returncode != 0
    assert message in result.stderr
    assert "Traceback" not in result.stderr


@pytest.mark.parametrize("text, message", [
    pytest.param(None, "cannot read", id="missing"),
    pytest.param('{"chains": [', "cannot read", id="truncated"),
    pytest.param("[]", "guard_band: ", id="list"),
    pytest.param('{"chains": [{"name": "chain0", "sections": [{"elements": [{"name": "f0"}]}]}]}',
                 "guard_band: ", id="element_without_scan_in"),
])
def test_unreadable_plan_fails(tmp_path, text, message):
    plan = tmp_path / "plan.json"
    if text is not None:
        plan.write_text(text)
    result = run_ports(tmp_path, LINKS, "--port-guard", "0.030", plan=plan)
    assert result.returncode != 0
    assert message in result.stderr
    assert "Traceback" not in result.stderr


def test_signoff_stamp_counts_its_own_block_rows(tmp_path, monkeypatch):
    pending = tmp_path / "signoff" / "pending"
    pending.parent.mkdir()
    pending.write_text("packet_buffer:gatesim:*  a\n"
                       "packet_buffer-base:slack:hold/shift/*  b\n"
                       "packet_buffer_small-base:slack:hold/shift/*  c\n"
                       "packet_buffer_small:record  d\n")
    monkeypatch.setattr(signoff_run, "ROOT", tmp_path)
    assert signoff_run.pending_rows("packet_buffer") == ["packet_buffer:gatesim:*  a",
                                                         "packet_buffer-base:slack:hold/shift/*  b"]
    assert signoff_run.pending_rows("packet_buffer_small") == ["packet_buffer_small-base:slack:hold/shift/*  c",
                                                               "packet_buffer_small:record  d"]


def test_signoff_run_without_a_final_database_fails(tmp_path, monkeypatch):
    monkeypatch.setattr(signoff_run, "ROOT", tmp_path)
    monkeypatch.setattr(sys, "argv", ["signoff_run.py", "signoff/x.toml", "--block", "packet_buffer",
                                      "--variant", "base", "--out", "build/signoff/x"])
    try:
        signoff_run.main()
    except SystemExit as stop:
        assert "no final database" in str(stop.code)
    else:
        raise AssertionError("signoff_run ran without a final database")
