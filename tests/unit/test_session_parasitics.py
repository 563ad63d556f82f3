# ------------------------------------------------------------------
# test_session_parasitics.py  SPEF loaded before the SDC is read
# ------------------------------------------------------------------

import re
from concurrent.futures import ThreadPoolExecutor

import pytest

from synthetic import REPO, module

pytestmark = pytest.mark.openroad

TINY_SOURCE = REPO / "tests" / "cases" / "tiny"
SDC = REPO / "tests" / "cases" / "unit" / "session_sdc" / "parasitics_shift.sdc"

HEADER = re.compile(r"^session_parasitics: clock_tree_built (\d) registers (\d+)$", re.MULTILINE)
ARRIVAL = re.compile(r"^session_parasitics: arrival (\S+) (-?\d+\.\d+)$", re.MULTILINE)
SESSION_JOBS = 2
CORNERS = ("slow", "fast")
TOLERANCE_NS = 0.001
WIRE_FLOOR_NS = 0.005
MINIMUM_PINS = 10

# Wire resistance and capacitance of the written SPEF are both multiplied
# by this. Unscaled, the clock nets of a block 50 um tall move some fast
# corner arrivals by less than the floor below.
WIRE_SCALE = 6.0

# Reads the test SDC with the tree flagged as built and no parasitics, so
# that its log holds the arrivals without wire, and then writes the
# placement estimate of every net, clock nets with their own RC.
SPEF_SCRIPT = """\
read_db {%(database)s}
foreach path {%(liberty)s} {
  read_liberty $path
}
source {%(rc)s}
set ::clock_tree_built 1
read_sdc {%(sdc)s}
estimate_parasitics -placement -spef_file {%(spef)s}
"""


# ------------------------------------------------------------------
# SPEF and sessions
# ------------------------------------------------------------------

def read_arrivals(log_path):
    """{instance/pin: ns} of one corner, as the test SDC printed them when read."""
    log = log_path.read_text(errors="replace")
    headers = HEADER.findall(log)
    assert len(headers) == 1, f"{log_path} holds {len(headers)} arrival headers"
    built, count = headers[0]
    assert built == "1", f"the SDC in {log_path} was read without clock_tree_built"
    arrivals = {name.replace("\\", ""): float(value) for name, value in ARRIVAL.findall(log)}
    assert len(arrivals) == int(count), f"{log_path} lists {len(arrivals)} of {count} registers"
    return arrivals


def scale_spef(text, factor):
    """The SPEF text with every resistance and ground or coupling capacitance scaled."""
    lines = []
    section = None
    for line in text.splitlines():
        words = line.split()
        if line.startswith("*D_NET"):
            assert len(words) == 3, f"unparsed SPEF line: {line}"
            line = f"{words[0]} {words[1]} {float(words[2]) * factor:g}"
            section = None
        elif line.startswith("*"):
            section = words[0] if words else None
        elif words and section in ("*CAP", "*RES"):
            assert len(words) in (3, 4) and words[0].isdigit(), f"unparsed SPEF line: {line}"
            line = " ".join(words[:-1] + [f"{float(words[-1]) * factor:g}"])
        lines.append(line)
    return "\n".join(lines) + "\n"


def write_spef(timing, corner, database, directory):
    """Scaled SPEF of one corner, and the register arrivals read without wire."""
    raw = directory / f"spef_{corner['name']}.raw.spef"
    script = directory / f"spef_{corner['name']}.tcl"
    script.write_text(SPEF_SCRIPT % {"database": database, "liberty": " ".join(corner["liberty"]),
                                     "rc": corner["rc"], "sdc": SDC, "spef": raw})
    if raw.exists():
        raw.unlink()
    code, _, log_path = timing.run_one(timing.Session(f"spef_{corner['name']}", script, directory))
    assert code == 0 and raw.is_file(), f"SPEF session of {corner['name']} failed (log {log_path})"

    text = raw.read_text()
    assert "*D_NET clk_a_root " in text, f"{raw} holds no clock net"
    spef = directory / f"spef_{corner['name']}.spef"
    spef.write_text(scale_spef(text, WIRE_SCALE))
    return spef, read_arrivals(log_path)


@pytest.fixture(scope="module")
def spef_sessions(tiny_build, work_dir):
    """{corner: (result, arrivals when read, arrivals without wire, derate, script)} of shift sessions on SPEF."""
    timing = module("timing")
    spec = module("spec").load(TINY_SOURCE / "tiny.toml")
    spec.modes = dict(spec.modes, shift=[str(SDC)])
    database = tiny_build / "tiny.odb"
    directory = work_dir / "session_parasitics"
    directory.mkdir(exist_ok=True)

    snapshot = module("snapshot").load(module("snapshot").take(spec, database, directory / "snapshot.json", directory))
    elements, _ = module("classify").classify(snapshot, spec)
    assert elements, "the tiny snapshot holds no chain element"
    pins = timing.chain_pins(elements)

    with ThreadPoolExecutor(max_workers=SESSION_JOBS) as pool:
        written = dict(zip([corner["name"] for corner in spec.corners],
                           pool.map(lambda corner: write_spef(timing, corner, database, directory),
                                    spec.corners)))
    sessions = timing.timing_sessions(spec, database, pins, "shift", "propagated", "spef", directory,
                                      "parasitics", spef={name: spef for name, (spef, _) in written.items()})
    with ThreadPoolExecutor(max_workers=SESSION_JOBS) as pool:
        outcomes = list(pool.map(timing.run_one, sessions))

    found = {}
    for session, (code, result, log_path) in zip(sessions, outcomes):
        log = log_path.read_text(errors="replace")
        assert code == 0 and result is not None, f"session {session.name} failed:\n{log[-3000:]}"
        assert result["parasitics"] == "spef" and result["clocks"] == "propagated"
        corner = result["corner"]
        found[corner] = (result, read_arrivals(log_path), written[corner][1], spec.shift["derate"], session.script)
    assert set(found) == set(CORNERS)
    return found


# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

def test_spef_session_measures_arrivals_with_wire(spef_sessions):
    for corner in CORNERS:
        result, read, bare, derate, script = spef_sessions[corner]
        untimed = [item["instance"] for item in result["clock_pins"]
                   if item["latency_min_ns"] is None or item["latency_max_ns"] is None]
        assert not untimed, f"no clock latency at {', '.join(untimed[:5])} ({corner})"
        assert len(result["clock_pins"]) >= MINIMUM_PINS, f"only {len(result['clock_pins'])} clock pins at {corner}"

        moves = []
        for item in result["clock_pins"]:
            name = f"{item['instance']}/{item['pin']}".replace("\\", "")
            assert name in read and name in bare, f"the SDC measured no arrival at {name} ({corner})"

            # The session derates early and late delays, the SDC is read
            # before the derates, so the latency is taken back to nominal.
            latency = (item["latency_min_ns"] / (1 - derate) + item["latency_max_ns"] / (1 + derate)) / 2
            moves.append(abs(latency - bare[name]))
            assert read[name] == pytest.approx(latency, abs=TOLERANCE_NS), (
                f"the SDC saw {read[name] * 1000:.1f} ps at {name} ({corner}), the session timed "
                f"{latency * 1000:.1f} ps and without wire it is {bare[name] * 1000:.1f} ps (script {script})")
        assert min(moves) > WIRE_FLOOR_NS, (
            f"parasitics move an arrival by only {min(moves) * 1000:.1f} ps at {corner}, "
            f"too little for the check to tell")
