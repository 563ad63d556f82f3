# ------------------------------------------------------------------
# test_record_scripts.py  guard band rounds and signoff stamps
# ------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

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
