# ------------------------------------------------------------------
# test_header_parser_bench.py  smoke test of the header parser
# ------------------------------------------------------------------

import json
import math
import re
import shutil
import subprocess
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
SIM = REPO / "tests" / "cases" / "header_parser" / "Makefile.sim"
LOGS = REPO / "build" / "header_parser" / "sim"
DESIGNS = {"full": REPO / "designs" / "header_parser.json",
           "small": REPO / "designs" / "header_parser_small.json"}
TESTS = ["traffic", "stalls", "errors", "tables", "ratio", "reset_rx", "reset_core", "reset_ready"]
STARTS = {"rtl": ["0"], "gate": ["0", "1", "2"]}
CLOCKS = re.compile(r"^clocks: core ([0-9.]+) ns, rx ([0-9.]+) ns$", re.M)

# signoff takes a clock as applied within 1% of its period, and the bench
# may slow the line clock but never speed it up.
TOLERANCE = 0.01

# A line edge must land on at least this many offsets in the core cycle.
PHASES = 100


def clock_problems(design, test, core_ns, rx_ns):
    """What is wrong with one run's clocks against the design file."""
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    problems = []
    core_ps = round(core_ns * 1000)
    rx_ps = round(rx_ns * 1000)
    phases = core_ps // math.gcd(core_ps, rx_ps)
    if phases < PHASES:
        problems.append("%s: rx at %d ps meets the core's %d ps at only %d phases"
                        % (test, rx_ps, core_ps, phases))
    if test == "ratio":
        return problems
    if abs(core_ns - periods["core_clk"]) > TOLERANCE * periods["core_clk"]:
        problems.append("%s: core at %.3f ns, not %.3f" % (test, core_ns, periods["core_clk"]))
    frozen = periods["rx_clk"]
    if not frozen <= rx_ns <= frozen * (1 + TOLERANCE):
        problems.append("%s: rx at %.3f ns, outside %.3f to %.3f"
                        % (test, rx_ns, frozen, frozen * (1 + TOLERANCE)))
    return problems


def test_clock_check_catches_related_and_fast_clocks():
    design = json.loads(DESIGNS["small"].read_text())
    assert clock_problems(design, "traffic", 8.0, 10.003) == []
    assert len(clock_problems(design, "traffic", 8.0, 10.0)) == 1
    assert len(clock_problems(design, "traffic", 7.0, 9.901)) == 2
    assert len(clock_problems(design, "ratio", 8.0, 4.0)) == 1


def run_bench(size, netlist):
    assert shutil.which("verilator"), "verilator is not on PATH"
    if netlist == "gate":
        assert shutil.which("yosys"), "yosys is not on PATH"
    target = size if netlist == "rtl" else "gates-" + size
    result = subprocess.run(["make", "-f", str(SIM), target], cwd=REPO,
                            capture_output=True, text=True, timeout=1800)
    print(result.stdout[-3000:])
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    prefix = "%s-%s" % (netlist, size)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(prefix)]
    assert len(verdicts) == len(TESTS) * len(STARTS[netlist])
    assert all(line.endswith("BENCH PASS") for line in verdicts)

    design = json.loads(DESIGNS[size].read_text())
    problems = []
    for test in TESTS:
        for start in STARTS[netlist]:
            log = LOGS / ("%s.%s.start%s.log" % (prefix, test, start))
            found = CLOCKS.findall(log.read_text())
            assert len(found) == 1, "%s holds %d clock lines" % (log.name, len(found))
            core, rx = map(float, found[0])
            problems += clock_problems(design, test, core, rx)
    assert not problems, "\n".join(problems)


@pytest.mark.parametrize("size", ["full", "small"])
def test_bench_passes(size):
    run_bench(size, "rtl")


# Every flop and memory bit starts at zero, at one and at random.
@pytest.mark.parametrize("size", ["full", "small"])
def test_bench_passes_on_netlist(size):
    run_bench(size, "gate")
