# ------------------------------------------------------------------
# test_session_order.py  longest sessions of a round start first
# ------------------------------------------------------------------

import threading
import time

import pytest

from synthetic import module

CORNERS = ("slow", "typical", "fast")


def round_of(timing, tmp_path, tag):
    sessions = []
    for mode in ("shift", "functional"):
        for corner in CORNERS:
            name = f"{tag}_{mode}_{corner}"
            sessions.append(timing.Session(name, "timing.tcl", tmp_path, {}, None, (mode, corner)))
    return sessions


@pytest.fixture
def fake_sessions(monkeypatch):
    """Sessions that sleep for their kind's seconds, run in one slot so that the start order is exact."""
    timing = module("timing")
    monkeypatch.setattr(timing, "_durations", {})
    started = []
    lock = threading.Lock()
    seconds = {}

    def run_one(session):
        with lock:
            started.append(session.name)
        time.sleep(seconds.get(session.kind, 0.0))
        return 0, {"name": session.name}, session.name + ".log"

    monkeypatch.setattr(timing, "run_one", run_one)
    return timing, started, seconds


def test_first_round_starts_functional_sessions_first(fake_sessions, tmp_path):
    timing, started, _ = fake_sessions
    sessions = round_of(timing, tmp_path, "input")
    results = timing.run_all(sessions, 1)
    assert started[:3] == [f"input_functional_{corner}" for corner in CORNERS]
    assert [result["name"] for result in results] == [session.name for session in sessions]


def test_later_round_starts_the_slowest_kind_first(fake_sessions, tmp_path):
    timing, started, seconds = fake_sessions
    seconds.update({("shift", "fast"): 0.3, ("functional", "slow"): 0.2, ("shift", "slow"): 0.1})
    timing.run_all(round_of(timing, tmp_path, "input"), 1)
    started.clear()
    results = timing.run_all(round_of(timing, tmp_path, "round1"), 1)
    assert started[:3] == ["round1_shift_fast", "round1_functional_slow", "round1_shift_slow"]
    assert [result["name"] for result in results][:3] == [f"round1_shift_{corner}" for corner in CORNERS]


def test_first_failure_in_list_order_is_raised(monkeypatch, tmp_path):
    timing = module("timing")
    monkeypatch.setattr(timing, "_durations", {})

    def run_one(session):
        return (1 if session.name.endswith("_slow") else 0), {}, session.name + ".log"

    monkeypatch.setattr(timing, "run_one", run_one)
    with pytest.raises(module("errors").ToolError, match="input_shift_slow failed"):
        timing.run_all(round_of(timing, tmp_path, "input"), 2)


def test_last_session_running_gets_the_idle_cores(monkeypatch, tmp_path):
    timing = module("timing")
    monkeypatch.setattr(timing, "_durations", {})
    seconds = {"short_a": 0.05, "short_b": 0.05, "long": 0.5}
    sessions = [timing.Session(name, "timing.tcl", tmp_path, {"threads_file": str(tmp_path / f"{name}.threads")},
                               None, ("shift", name)) for name in seconds]
    (tmp_path / "long.threads").write_text("9\n")

    def run_one(session):
        time.sleep(seconds[session.name])
        path = tmp_path / f"{session.name}.threads"
        return 0, {"threads": path.read_text().strip() if path.exists() else None}, session.name + ".log"

    monkeypatch.setattr(timing, "run_one", run_one)
    results = timing.run_all(sessions, 2)
    assert [result["threads"] for result in results] == [None, None, "2"]
