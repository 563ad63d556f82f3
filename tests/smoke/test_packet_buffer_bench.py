# ------------------------------------------------------------------
# test_packet_buffer_bench.py  smoke tests of both packet buffer revisions
# ------------------------------------------------------------------

import json
import math
import re
import shutil
import subprocess
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
CASE = REPO / "tests" / "cases" / "packet_buffer"
TESTS = ["traffic", "stalls", "ratio", "fill", "drr", "reset_p0", "reset_p1", "reset_core", "long_dest"]

# The first release and the netlist drop each have their own makefile,
# build folder, design files and runs.
REVISIONS = {
    "first": {"sim": CASE / "Makefile.sim",
              "logs": REPO / "build" / "rtl" / "sim",
              "designs": {"full": REPO / "designs" / "packet_buffer.json",
                          "small": REPO / "designs" / "packet_buffer_small.json"},
              "tests": TESTS},
    "drop": {"sim": CASE / "Makefile.drop.sim",
             "logs": REPO / "build" / "rtl" / "sim_drop",
             "designs": {"full": REPO / "designs" / "packet_buffer_drop.json",
                         "small": REPO / "designs" / "packet_buffer_drop_small.json"},
             "tests": TESTS + ["pause"]},
}
CLOCKS = re.compile(r"^clocks: core ([0-9.]+) ns, port 0 ([0-9.]+) ns, port 1 ([0-9.]+) ns$", re.M)

# signoff takes a clock as applied within 1% of its period, and the power
# run may slow a clock but never speed it up.
TOLERANCE = 0.01

# A port edge must land on at least this many offsets in the core cycle.
PHASES = 100


def clock_problems(design, test, core_ns, port_ns):
    """What is wrong with one run's clocks against the design file."""
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    problems = []
    core_ps = round(core_ns * 1000)
    for port, period in enumerate(port_ns):
        period_ps = round(period * 1000)
        phases = core_ps // math.gcd(core_ps, period_ps)
        if phases < PHASES:
            problems.append("%s: port %d at %d ps meets the core's %d ps at only %d phases"
                            % (test, port, period_ps, core_ps, phases))
    if test == "ratio":
        return problems
    if abs(core_ns - periods["core_clk"]) > TOLERANCE * periods["core_clk"]:
        problems.append("%s: core at %.3f ns, not %.3f" % (test, core_ns, periods["core_clk"]))
    for port, period in enumerate(port_ns):
        frozen = periods["p%d_clk" % port]
        if not frozen <= period <= frozen * (1 + TOLERANCE):
            problems.append("%s: port %d at %.3f ns, outside %.3f to %.3f"
                            % (test, port, period, frozen, frozen * (1 + TOLERANCE)))
    return problems


def test_clock_check_catches_related_and_fast_clocks():
    design = json.loads(REVISIONS["first"]["designs"]["small"].read_text())
    assert clock_problems(design, "traffic", 1.5, [1.253, 1.259]) == []
    assert len(clock_problems(design, "traffic", 1.0, [1.006, 0.994])) == 3
    assert len(clock_problems(design, "traffic", 1.5, [1.25, 1.25])) == 2
    assert len(clock_problems(design, "ratio", 1.5, [4.05, 0.675])) == 2


def test_design_files_list_the_bench_runs():
    for revision in REVISIONS.values():
        for design_file in revision["designs"].values():
            design = json.loads(design_file.read_text())
            named = {args.split()[0].removeprefix("+test=") for args in design["bench"]["plusargs"]}
            assert named == set(revision["tests"]), design_file.name
            assert all((REPO / name).is_file() for name in design["files"] + design["bench"]["files"])


@pytest.mark.parametrize("revision,size", [("first", "full"), ("first", "small"),
                                           ("drop", "full"), ("drop", "small")])
def test_bench_passes(revision, size):
    assert shutil.which("verilator"), "verilator is not on PATH"
    setting = REVISIONS[revision]
    result = subprocess.run(["make", "-f", str(setting["sim"]), size], cwd=REPO,
                            capture_output=True, text=True, timeout=1200)
    print(result.stdout[-3000:])
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(size)]
    assert len(verdicts) == len(setting["tests"])
    assert all(line.endswith("BENCH PASS") for line in verdicts)

    design = json.loads(setting["designs"][size].read_text())
    problems = []
    for test in setting["tests"]:
        found = CLOCKS.findall((setting["logs"] / ("%s.%s.log" % (size, test))).read_text())
        assert len(found) == 1, "%s.%s.log holds %d clock lines" % (size, test, len(found))
        core, port0, port1 = map(float, found[0])
        problems += clock_problems(design, test, core, [port0, port1])
    assert not problems, "\n".join(problems)

