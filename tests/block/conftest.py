# ------------------------------------------------------------------
# conftest.py  reduced packet buffer built once, then measured
# ------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BLOCK = "packet_buffer_small"
SPEC = ROOT / "tests" / "cases" / "packet_buffer" / "dft" / "packet_buffer_small.toml"
SIGNOFF_CONFIG = ROOT / "signoff" / "packet_buffer_small.toml"
WORK = ROOT / "build" / "flow" / BLOCK
RESULTS = WORK / "results" / "asap7" / BLOCK
OUT = ROOT / "build" / "tests" / "block" / BLOCK
SIGNOFF = ROOT / "build" / "signoff" / ("%s-tool" % BLOCK)
MEASURE = ROOT / "measure"
THREADS = int(os.environ.get("FLOW_THREADS", "5"))
VARIANT_JOBS = int(os.environ.get("BLOCK_JOBS", "1"))

# Seconds each step may take before it counts as failed.
FLOW_TIMEOUT    = 3600
MEASURE_TIMEOUT = 1200

STEPS = {}
STARTED = time.time()


# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------
def step(name, command, timeout=MEASURE_TIMEOUT, allowed=(0,), environment=None):
    """Run one step with its log under OUT/logs and keep its wall time."""
    logs = OUT / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    log = logs / ("%s.log" % name)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(word) for word in command], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout, env=environment)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    STEPS[name] = {"wall_s": round(time.time() - start, 1), "exit": code}
    (OUT / "times.json").write_text(json.dumps(STEPS, indent=2) + "\n")
    if code not in allowed:
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-30:])
        pytest.fail("%s ended with %s (log %s)\n%s" % (name, code, log, tail), pytrace=False)
    return log, code


def make(name, target):
    step(name, ["make", "-C", ROOT, target, "FLOW_THREADS=%d" % THREADS], timeout=FLOW_TIMEOUT)


def measure(name, script, *arguments, allowed=(0,)):
    return step(name, [sys.executable, MEASURE / script, *arguments], allowed=allowed)


def pytest_terminal_summary(terminalreporter):
    if not STEPS:
        return
    terminalreporter.section("block steps")
    for name, record in STEPS.items():
        terminalreporter.write_line("%-24s %8.1f s  exit %s" % (name, record["wall_s"], record["exit"]))
    total = time.time() - STARTED
    terminalreporter.write_line("%-24s %8.1f s" % ("total", total))


# ------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------
@pytest.fixture(scope="session")
def out():
    if OUT.exists():
        shutil.rmtree(OUT)
    OUT.mkdir(parents=True)
    return OUT


@pytest.fixture(scope="session")
def branch(out):
    make("branch", "flow-%s-place" % BLOCK)
    return RESULTS / "place"


@pytest.fixture(scope="session")
def variants(branch):
    """Base and the tool variant, side by side when BLOCK_JOBS is 2; the error of each, if any."""
    def build(variant):
        try:
            make(variant, "flow-%s-%s" % (BLOCK, variant))
        except pytest.fail.Exception as error:
            return str(error)
        return None

    start = time.time()
    with ThreadPoolExecutor(max_workers=VARIANT_JOBS) as pool:
        errors = dict(zip(("base", "tool"), pool.map(build, ("base", "tool"))))
    STEPS["variants"] = {"wall_s": round(time.time() - start, 1), "exit": "jobs %d" % VARIANT_JOBS}
    for variant in ("base", "tool"):
        summary = WORK / ("%s.json" % variant)
        if summary.is_file():
            for stage, record in json.loads(summary.read_text()).items():
                STEPS["  %s %s" % (variant, stage)] = {"wall_s": record["wall_s"], "exit": "stamp"}
    return errors


@pytest.fixture(scope="session")
def base(variants):
    if variants["base"]:
        pytest.fail(variants["base"], pytrace=False)
    return RESULTS / "base"


@pytest.fixture(scope="session")
def tool(variants):
    if variants["tool"]:
        pytest.fail(variants["tool"], pytrace=False)
    return RESULTS / "tool"


@pytest.fixture(scope="session")
def tool_scandef(tool):
    return tool / ("%s.scandef" % BLOCK)


@pytest.fixture(scope="session")
def final_netlist(tool):
    """The routed netlist that ORFS writes from 6_final.odb, physical-only cells left out."""
    netlist = tool / "6_final.v"
    if not netlist.is_file():
        pytest.fail("the final stage wrote no %s" % netlist, pytrace=False)
    return netlist


@pytest.fixture(scope="session")
def branch_netlist(branch, out):
    netlist = out / "branch.v"
    script = out / "branch_netlist.tcl"
    script.write_text("read_db %s\nwrite_verilog %s\n" % (branch / "3_place.odb", netlist))
    step("branch_netlist", ["openroad", "-no_init", "-no_splash", "-exit", script])
    return netlist


def signoff_checks(name, variant, checks, out):
    """Signoff's report of some checks of one variant, in a folder of its own."""
    step(name, ["signoff", "run", SIGNOFF_CONFIG.relative_to(ROOT), "-D", "variant=%s" % variant,
                "--only", checks, "-j", THREADS, "--out", out.relative_to(ROOT)],
         timeout=FLOW_TIMEOUT, allowed=(0, 1))
    report = out / "report.json"
    if not report.is_file():
        pytest.fail("signoff wrote no %s" % report, pytrace=False)
    return json.loads(report.read_text())


@pytest.fixture(scope="session")
def signoff_layout(tool):
    """Signoff's supply and port checks of the tool variant."""
    return signoff_checks("signoff_layout", "tool", "grid,electrical", OUT / "signoff_layout")


@pytest.fixture(scope="session")
def base_timing(base):
    """Signoff's timing of base, the reference of the functional figures."""
    return signoff_checks("signoff_base_timing", "base", "timing", OUT / "signoff_base_timing")


@pytest.fixture(scope="session")
def signoff_timing(tool):
    """Signoff's timing of the tool variant; a failed check still leaves its figures."""
    return signoff_checks("signoff_timing", "tool", "timing", SIGNOFF)


# ------------------------------------------------------------------
# Measures
# ------------------------------------------------------------------
@pytest.fixture(scope="session")
def trace(final_netlist, tool_scandef, out):
    """Chains traced in the routed netlist; balance is judged by its own test."""
    result = out / "trace.json"
    log, _ = measure("trace_chains", "trace_chains.py", final_netlist, "--scandef", tool_scandef, "--spec", SPEC,
                     "--json", result, "--allow-unbalanced", allowed=(0, 1))
    if not result.is_file():
        pytest.fail("trace_chains.py wrote no %s (log %s)" % (result, log), pytrace=False)
    return json.loads(result.read_text()), log


def wire(name, variant, scandef):
    result = OUT / ("%s.json" % name)
    log, _ = measure(name, "scan_wire.py", "--db", RESULTS / variant / "6_final.odb", "--scandef", scandef,
                     "--spec", SPEC, "--json", result)
    return json.loads(result.read_text()), log


@pytest.fixture(scope="session")
def base_wire(base, out):
    return wire("scan_wire_base", "base", base / ("%s.scandef" % BLOCK))


@pytest.fixture(scope="session")
def tool_wire(tool_scandef, out):
    return wire("scan_wire_tool", "tool", tool_scandef)
