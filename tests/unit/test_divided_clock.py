# ------------------------------------------------------------------
# test_divided_clock.py  divided clock latency in repair sessions
# ------------------------------------------------------------------

import os
import re
import shutil
import subprocess

import pytest

from synthetic import REPO

pytestmark = pytest.mark.openroad

CASE = REPO / "tests" / "cases" / "unit" / "divided_clock"
SCENES_TCL = REPO / "flow" / "orfs" / "scenes.tcl"
FIGURE = re.compile(r"^divided_clock: (\S+) (\S+) latency (\S+) slack (\S+)$", re.MULTILINE)
CORNERS = ("slow", "fast")
TOLERANCE_PS = 0.01

# The fault shifts the fast corner's divided clock by the difference of the
# two corners' latencies up to the divider, over 100 ps on this case.
FAULT_PS = 100.0


def session(kind, corners):
    """{corner: (latency, hold slack)} in ps of one kind of session."""
    if not shutil.which("openroad"):
        pytest.fail("openroad is not on PATH")
    environment = dict(os.environ, SESSION_KIND=kind, SESSION_CORNERS=" ".join(corners),
                       SCENES_TCL=str(SCENES_TCL))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(CASE / "latency.tcl")],
                            env=environment, capture_output=True, text=True, timeout=300)
    figures = {corner: (float(latency), float(slack))
               for found_kind, corner, latency, slack in FIGURE.findall(result.stdout)
               if found_kind == kind}
    assert result.returncode == 0 and set(figures) == set(corners), \
        f"{kind} session on {corners} failed:\n{result.stdout[-3000:]}\n{result.stderr[-2000:]}"
    return figures


@pytest.fixture(scope="module")
def figures():
    single = {corner: session("one_mode", [corner])[corner] for corner in CORNERS}
    return {
        "single":   single,
        "one_mode": session("one_mode", CORNERS),
        "scenes":   session("scenes", CORNERS),
    }


def agrees(found, single):
    return all(abs(found[corner][index] - single[corner][index]) <= TOLERANCE_PS
               for corner in CORNERS for index in (0, 1))


def test_repair_scenes_time_each_corner_alone(figures):
    """The repair session's loading gives each corner the latency that it has alone."""
    for kind in ("single", "one_mode", "scenes"):
        print(kind, {corner: figures[kind][corner] for corner in CORNERS})
    assert agrees(figures["scenes"], figures["single"]), \
        f"scenes {figures['scenes']} differ from single-corner sessions {figures['single']}"


def test_one_mode_session_shows_the_fault(figures):
    """Both corners in one mode take the slow divided clock at the fast corner.

    This is the setting the flow's repair used before: the test of the
    scenes above would fail on it."""
    assert not agrees(figures["one_mode"], figures["single"])
    shift = figures["one_mode"]["fast"][0] - figures["single"]["fast"][0]
    assert shift > FAULT_PS, f"one-mode fast latency moved by {shift:.1f} ps only"
