# ------------------------------------------------------------------
# test_route_slots.py  detailed-routing slots of the stage driver
# ------------------------------------------------------------------

import subprocess
import sys
import threading

import pytest

from synthetic import REPO

sys.path.insert(0, str(REPO / "flow"))
import stage  # noqa: E402

POLL = 0.05
SETTLE = 0.4
TIMEOUT = 5.0


class Holder:
    """Holds a routing slot in its own thread until released."""

    def __init__(self, label, folder, slots, poll_s=POLL):
        self.label = label
        self.folder = folder
        self.slots = slots
        self.poll_s = poll_s
        self.index = None
        self.error = None
        self.entered = threading.Event()
        self.release = threading.Event()
        self.thread = threading.Thread(target=self.run, daemon=True)

    def run(self):
        try:
            with stage.route_slot(self.label, folder=self.folder, slots=self.slots,
                                  poll_s=self.poll_s) as index:
                self.index = index
                self.entered.set()
                self.release.wait(TIMEOUT)
        except BaseException as error:
            self.error = error

    def start(self):
        self.thread.start()
        return self

    def finish(self):
        self.release.set()
        self.thread.join(TIMEOUT)
        assert not self.thread.is_alive(), f"{self.label} never left its slot"
        assert self.error is None, self.error


@pytest.fixture
def holders():
    """Start holders and release any still running at teardown."""
    started = []

    def start(*args, **kwargs):
        holder = Holder(*args, **kwargs).start()
        started.append(holder)
        return holder

    yield start
    for holder in started:
        holder.release.set()
    for holder in started:
        holder.thread.join(TIMEOUT)


def messages(capsys):
    captured = capsys.readouterr()
    return (captured.out + captured.err).splitlines()


def waits_line(label, slots):
    return f"stage: {label} waits for one of {slots} detailed-routing slots"


def took_line(label, index):
    return f"stage: {label} took detailed-routing slot {index}"


# ------------------------------------------------------------------
# Holding and waiting
# ------------------------------------------------------------------

def test_third_holder_waits_for_a_released_slot(tmp_path, holders, capsys):
    folder = tmp_path / "locks"
    first = holders("first", folder, 2)
    assert first.entered.wait(TIMEOUT)
    second = holders("second", folder, 2)
    assert second.entered.wait(TIMEOUT)
    assert {first.index, second.index} == {0, 1}
    assert sorted(path.name for path in folder.iterdir()) == ["route0.lock", "route1.lock"]

    third = holders("third", folder, 2)
    assert not third.entered.wait(SETTLE)

    first.finish()
    assert third.entered.wait(TIMEOUT)
    assert third.index == first.index

    lines = messages(capsys)
    assert lines.count(waits_line("third", 2)) == 1
    assert took_line("third", third.index) in lines
    assert not any(line.startswith(("stage: first", "stage: second")) for line in lines)
    second.finish()
    third.finish()


def test_one_slot_serializes(tmp_path, holders, capsys):
    first = holders("first", tmp_path, 1)
    assert first.entered.wait(TIMEOUT)
    assert first.index == 0

    second = holders("second", tmp_path, 1)
    assert not second.entered.wait(SETTLE)

    first.finish()
    assert second.entered.wait(TIMEOUT)
    assert second.index == 0
    lines = messages(capsys)
    assert lines.count(waits_line("second", 1)) == 1
    assert took_line("second", 0) in lines
    second.finish()


def test_slot_held_by_another_process(tmp_path, holders):
    # Locks are taken by a separate interpreter to check the flock outside this process.
    script = (
        "import sys\n"
        f"sys.path.insert(0, {str(REPO / 'flow')!r})\n"
        "import stage\n"
        f"with stage.route_slot('other', folder={str(tmp_path)!r}, slots=1, poll_s=0.05) as index:\n"
        "    print(index, flush=True)\n"
        "    sys.stdin.read()\n"
    )
    other = subprocess.Popen([sys.executable, "-c", script], stdin=subprocess.PIPE,
                             stdout=subprocess.PIPE, text=True)
    try:
        assert other.stdout.readline().strip() == "0"
        local = holders("local", tmp_path, 1)
        assert not local.entered.wait(SETTLE)
        other.stdin.close()
        assert other.wait(TIMEOUT) == 0
        assert local.entered.wait(TIMEOUT)
        assert local.index == 0
        local.finish()
    finally:
        if other.poll() is None:
            other.kill()
            other.wait()


def test_slot_released_when_body_raises(tmp_path, holders):
    with pytest.raises(RuntimeError, match="route failed"):
        with stage.route_slot("broken", folder=tmp_path, slots=1, poll_s=POLL) as index:
            assert index == 0
            raise RuntimeError("route failed")

    after = holders("after", tmp_path, 1)
    assert after.entered.wait(TIMEOUT)
    assert after.index == 0
    after.finish()


def test_slot_released_after_normal_exit(tmp_path, holders):
    for turn in range(3):
        holder = holders(f"turn{turn}", tmp_path, 1)
        assert holder.entered.wait(TIMEOUT)
        assert holder.index == 0
        holder.finish()


def test_missing_folder_is_created(tmp_path):
    folder = tmp_path / "build" / "locks"
    with stage.route_slot("fresh", folder=folder, slots=3, poll_s=POLL) as index:
        assert index in (0, 1, 2)
        assert (folder / f"route{index}.lock").exists()


# ------------------------------------------------------------------
# No limit
# ------------------------------------------------------------------

def test_zero_slots_yield_none_and_touch_nothing(tmp_path, holders, capsys):
    folder = tmp_path / "locks"
    first = holders("first", folder, 0, poll_s=TIMEOUT)
    second = holders("second", folder, 0, poll_s=TIMEOUT)
    assert first.entered.wait(SETTLE) and second.entered.wait(SETTLE)
    assert first.index is None and second.index is None
    first.finish()
    second.finish()

    assert not folder.exists()
    assert list(tmp_path.iterdir()) == []
    assert messages(capsys) == []


# ------------------------------------------------------------------
# ROUTE_SLOTS
# ------------------------------------------------------------------

def test_route_slots_default(monkeypatch):
    monkeypatch.delenv("ROUTE_SLOTS", raising=False)
    assert stage.route_slot_count() == 2


@pytest.mark.parametrize("value, count", [("0", 0), ("1", 1), ("3", 3), ("12", 12)])
def test_route_slots_number(monkeypatch, value, count):
    monkeypatch.setenv("ROUTE_SLOTS", value)
    assert stage.route_slot_count() == count


@pytest.mark.parametrize("value", ["two", "1.5", "2x"])
def test_route_slots_bad_value_fails(monkeypatch, value):
    monkeypatch.setenv("ROUTE_SLOTS", value)
    with pytest.raises(SystemExit) as failure:
        stage.route_slot_count()
    assert failure.value.code not in (0, None)
    assert "ROUTE_SLOTS" in str(failure.value.code)


def test_route_slots_limits_route_slot(tmp_path, monkeypatch, holders):
    monkeypatch.setenv("ROUTE_SLOTS", "1")
    first = holders("first", tmp_path, None)
    assert first.entered.wait(TIMEOUT)
    assert first.index == 0

    second = holders("second", tmp_path, None)
    assert not second.entered.wait(SETTLE)
    first.finish()
    assert second.entered.wait(TIMEOUT)
    second.finish()


def test_route_slots_zero_sets_no_limit(tmp_path, monkeypatch, holders):
    monkeypatch.setenv("ROUTE_SLOTS", "0")
    folder = tmp_path / "locks"
    free = holders("free", folder, None, poll_s=TIMEOUT)
    assert free.entered.wait(SETTLE)
    assert free.index is None
    free.finish()
    assert not folder.exists()


# ------------------------------------------------------------------
# Slot by make target
# ------------------------------------------------------------------

@pytest.fixture
def taken(tmp_path, monkeypatch):
    """Redirect route_slot to a one-slot folder under tmp_path and record each call."""
    calls = []
    real = stage.route_slot

    def recorded(label, *args, **kwargs):
        calls.append(label)
        return real(label, folder=tmp_path / "locks", slots=1, poll_s=POLL)

    # A zero limit keeps an unredirected call away from the repository locks.
    monkeypatch.setenv("ROUTE_SLOTS", "0")
    monkeypatch.setattr(stage, "route_slot", recorded)
    return calls


@pytest.mark.parametrize("targets", [
    ["do-5_2_route"],
    ["do-5_1_grt", "do-5_2_route", "do-5_3_fillcell"],
])
def test_detailed_route_target_takes_a_slot(tmp_path, taken, holders, targets):
    with stage.routing_slot_for(targets, "tool"):
        assert taken == ["tool"]
        assert (tmp_path / "locks" / "route0.lock").exists()
        other = holders("other", tmp_path / "locks", 1)
        assert not other.entered.wait(SETTLE)
    assert other.entered.wait(TIMEOUT)
    other.finish()


@pytest.mark.parametrize("targets", [["do-5_1_grt"], ["do-5_3_fillcell", "do-6_report"], []])
def test_other_targets_take_no_slot(tmp_path, taken, targets):
    with stage.routing_slot_for(targets, "tool"):
        assert taken == []
    assert taken == []
    assert not (tmp_path / "locks").exists()
