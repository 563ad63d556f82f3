# ------------------------------------------------------------------
# test_session_sdc.py  SDC read as after the tree in sessions
# ------------------------------------------------------------------

import re
from concurrent.futures import ThreadPoolExecutor

import pytest

from synthetic import REPO, module

pytestmark = pytest.mark.openroad

TINY_SOURCE = REPO / "tests" / "cases" / "tiny"
SDC_DIR = REPO / "tests" / "cases" / "unit" / "session_sdc"
BUDGETS = {"mean": SDC_DIR / "shift_mean.sdc", "edge": SDC_DIR / "shift_edge.sdc"}

# Checks whose only data path starts at a tester input
ENDPOINTS = [["u_a_gate", "ENA"], ["u_memory", "we_in"]]

RECORD = re.compile(r"^session_sdc: clock_tree_built (\d)(?: reference (\S+))?$", re.MULTILINE)
SESSION_JOBS = 2
TOLERANCE_NS = 0.001
LATENCY_FLOOR_NS = 0.01
CORNERS = ("slow", "fast")


# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def tiny_pins(tiny_build, work_dir):
    """Pins of a recheck job on the tiny block, with the port-only endpoints added."""
    timing = module("timing")
    spec = module("spec").load(TINY_SOURCE / "tiny.toml")
    directory = work_dir / "session_sdc"
    directory.mkdir(exist_ok=True)
    snapshot = module("snapshot").load(module("snapshot").take(spec, tiny_build / "tiny.odb", directory / "snapshot.json",
                                                       directory))
    elements, _ = module("classify").classify(snapshot, spec)
    assert elements, "the tiny snapshot holds no chain element"
    pins = timing.chain_pins(elements)
    pins["endpoint_pins"] = ENDPOINTS
    return pins


def run_budgets(tiny_build, work_dir, pins, clocks):
    """{budget: {corner: (result, record)}} of shift sessions on each test SDC."""
    timing = module("timing")
    sessions = []
    for budget, sdc in BUDGETS.items():
        spec = module("spec").load(TINY_SOURCE / "tiny.toml")
        spec.modes = dict(spec.modes, shift=[str(sdc)])
        sessions += [(budget, session) for session in
                     timing.timing_sessions(spec, tiny_build / "tiny.odb", pins, "shift", clocks, "placement",
                                            work_dir / "session_sdc" / clocks, budget)]
    with ThreadPoolExecutor(max_workers=SESSION_JOBS) as pool:
        outcomes = list(pool.map(lambda item: timing.run_one(item[1]), sessions))

    found = {}
    for (budget, session), (code, result, log_path) in zip(sessions, outcomes):
        log = log_path.read_text(errors="replace")
        assert code == 0 and result is not None, f"session {session.name} failed:\n{log[-3000:]}"
        records = RECORD.findall(log)
        # With the tree built, placement estimates need the clocks, so the
        # SDC is read first with ideal edges and again once they are in.
        reads = 2 if clocks == "propagated" else 1
        assert len(records) == reads, f"session {session.name} printed {len(records)} SDC records (log {log_path})"
        if reads == 2:
            assert records[0][0] == "0" and records[0][1] in ("", "none"), \
                f"session {session.name} first read {records[0]}"
        found.setdefault(budget, {})[result["corner"]] = (result, records[-1])
    assert all(set(corners) == set(CORNERS) for corners in found.values())
    return found


def endpoint_slacks(result):
    slacks = {(item["instance"], item["pin"]): (item["setup_ns"], item["hold_ns"])
              for item in result["endpoint_pins"]}
    assert sorted(slacks) == sorted(map(tuple, ENDPOINTS))
    for pin, (setup, hold) in slacks.items():
        assert setup is not None and hold is not None, f"{'/'.join(pin)} carries no setup or hold check"
    return slacks


# ------------------------------------------------------------------
# Ideal clocks
# ------------------------------------------------------------------

def test_ideal_session_reads_sdc_before_the_tree(tiny_build, work_dir, tiny_pins):
    found = run_budgets(tiny_build, work_dir, tiny_pins, "ideal")
    for budget, corners in found.items():
        for corner, (_, (built, reference)) in corners.items():
            assert built == "0", f"{budget} SDC at {corner} saw clock_tree_built with ideal clocks"
            assert reference in ("", "none"), f"{budget} SDC at {corner} took reference {reference} with ideal clocks"

    # Both budgets count from the ideal edge, so they time alike.
    for corner in CORNERS:
        mean = endpoint_slacks(found["mean"][corner][0])
        edge = endpoint_slacks(found["edge"][corner][0])
        for pin in mean:
            assert mean[pin] == pytest.approx(edge[pin], abs=1e-6), f"{'/'.join(pin)} at {corner}"


# ------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------

def test_propagated_session_reads_sdc_after_the_tree(tiny_build, work_dir, tiny_pins):
    found = run_budgets(tiny_build, work_dir, tiny_pins, "propagated")
    for budget, corners in found.items():
        for corner, (_, (built, _)) in corners.items():
            assert built == "1", f"{budget} SDC at {corner} was read without clock_tree_built"
    for corner, (_, (_, reference)) in found["mean"].items():
        assert reference not in ("", "none"), f"at_mean_arrival took the ideal edge at {corner}"

    # A budget at the mean arrival lies later than one at the edge by the
    # early clock arrival at the reference register, so hold moves by that.
    for corner in CORNERS:
        result, (_, reference) = found["mean"][corner]
        instance, pin_name = reference.rsplit("/", 1)
        arrivals = [item["latency_min_ns"] for item in result["clock_pins"]
                    if (item["instance"], item["pin"]) == (instance, pin_name)]
        assert len(arrivals) == 1 and arrivals[0] is not None, f"no clock arrival at reference {reference}"
        arrival = arrivals[0]
        assert arrival > LATENCY_FLOOR_NS, f"the clock reaches {reference} too early at {corner} for the check to tell"
        mean = endpoint_slacks(result)
        edge = endpoint_slacks(found["edge"][corner][0])
        for pin in mean:
            shift = mean[pin][1] - edge[pin][1]
            assert shift == pytest.approx(arrival, abs=TOLERANCE_NS), (
                f"hold at {'/'.join(pin)} ({corner}) moved {shift * 1000:.1f} ps, not by the "
                f"{arrival * 1000:.1f} ps clock arrival at {reference}")
