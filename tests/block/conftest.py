# ------------------------------------------------------------------
# conftest.py  reduced packet buffer built once, then measured
# ------------------------------------------------------------------

import json
import os
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
BLOCK = "packet_buffer_small"
SPEC = ROOT / "tests" / "cases" / "packet_buffer" / "dft" / "packet_buffer_small.toml"
SIGNOFF_CONFIG = ROOT / "signoff" / "packet_buffer_small.toml"
WORK = ROOT / "build" / "flow" / BLOCK
RESULTS = WORK / "results" / "asap7" / BLOCK
OUT = ROOT / "build" / "tests" / "block" / BLOCK
SIGNOFF = ROOT / "build" / "signoff" / ("%s-tool" % BLOCK)
MEASURE = ROOT / "measure"
THREADS = int(os.environ.get("FLOW_THREADS", "5"))
BLOCK_JOBS = max(1, int(os.environ.get("BLOCK_JOBS", "1")))

# Seconds each step may take before it counts as failed.
FLOW_TIMEOUT    = 3600
MEASURE_TIMEOUT = 1200

STEPS = {}
STARTED = time.time()
LOCK = threading.Lock()
RUNNING = set()


# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------
def record(name, start, code):
    with LOCK:
        STEPS[name] = {"start_s": round(start - STARTED, 1), "wall_s": round(time.time() - start, 1),
                       "exit": code}
        (OUT / "times.json").write_text(json.dumps(STEPS, indent=2) + "\n")


def stop(process):
    """End a step's process group, with the OpenROAD sessions under it."""
    try:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait(timeout=30)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
    except ProcessLookupError:
        pass


def step(name, command, timeout=MEASURE_TIMEOUT, allowed=(0,), environment=None):
    """Run one step with its log under OUT/logs and keep its wall time."""
    logs = OUT / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    log = logs / ("%s.log" % name)
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen([str(word) for word in command], cwd=ROOT, stdout=handle,
                                   stderr=subprocess.STDOUT, env=environment, start_new_session=True)
        with LOCK:
            RUNNING.add(process)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            stop(process)
            code = "timeout"
        finally:
            with LOCK:
                RUNNING.discard(process)
    record(name, start, code)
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
    terminalreporter.write_line("%-28s %8s %8s  %s" % ("step", "start", "wall", "exit"))
    for name, entry in STEPS.items():
        start = "" if entry.get("start_s") is None else "%.1f" % entry["start_s"]
        terminalreporter.write_line("%-28s %8s %8.1f  %s" % (name, start, entry["wall_s"], entry["exit"]))
    terminalreporter.write_line("%-28s %8s %8.1f" % ("total", "", time.time() - STARTED))


# ------------------------------------------------------------------
# Jobs beside the other suites
# ------------------------------------------------------------------
# Every step of the block starts when collection ends and runs in a thread
# of its own while the other suites run, and the block's tests go last and
# wait for the steps that they read. A flow variant or a signoff run holds
# one of BLOCK_JOBS slots of FLOW_THREADS threads each.
JOBS = {}
SLOTS = threading.BoundedSemaphore(BLOCK_JOBS)
POOL = []


def in_block(item):
    return Path(str(item.path)).resolve().is_relative_to(HERE)


def pytest_collection_modifyitems(session, config, items):
    items.sort(key=in_block)


def pytest_collection_finish(session):
    if not session.config.option.collectonly and any(in_block(item) for item in session.items):
        start_jobs()


def pytest_sessionfinish(session):
    """Stop what is still running once the last test has ended."""
    for job in JOBS.values():
        job.cancel()
    with LOCK:
        running = list(RUNNING)
    for process in running:
        stop(process)
    for pool in POOL:
        pool.shutdown(wait=True)


def job(name, work, after=(), slot=False):
    def run():
        for earlier in after:
            JOBS[earlier].result()
        if not slot:
            return work()
        with SLOTS:
            return work()
    JOBS[name] = POOL[0].submit(run)


def finished(name):
    """The result of a job; its failure, or that of a job before it, fails the test."""
    start_jobs()
    return JOBS[name].result()


def build_variant(variant):
    make(variant, "flow-%s-%s" % (BLOCK, variant))
    summary = WORK / ("%s.json" % variant)
    if summary.is_file():
        with LOCK:
            for stage, entry in json.loads(summary.read_text()).items():
                STEPS["  %s %s" % (variant, stage)] = {"wall_s": entry["wall_s"], "exit": "stamp"}


def signoff_checks(name, variant, checks, out):
    """Signoff's report of some checks of one variant, in a folder of its own."""
    step(name, ["signoff", "run", SIGNOFF_CONFIG.relative_to(ROOT), "-D", "variant=%s" % variant,
                "--only", checks, "-j", THREADS, "--out", out.relative_to(ROOT)],
         timeout=FLOW_TIMEOUT, allowed=(0, 1))
    report = out / "report.json"
    if not report.is_file():
        pytest.fail("signoff wrote no %s" % report, pytrace=False)
    return json.loads(report.read_text())


def write_branch_netlist():
    netlist = OUT / "branch.v"
    script = OUT / "branch_netlist.tcl"
    script.write_text("read_db %s\nwrite_verilog %s\n" % (RESULTS / "place" / "3_place.odb", netlist))
    step("branch_netlist", ["openroad", "-no_init", "-no_splash", "-exit", script])
    return netlist


def trace_chains():
    """Chains traced in the routed netlist; balance is judged by its own test."""
    result = OUT / "trace.json"
    log, _ = measure("trace_chains", "trace_chains.py", RESULTS / "tool" / "6_final.v", "--scandef",
                     RESULTS / "tool" / ("%s.scandef" % BLOCK), "--spec", SPEC, "--json", result,
                     "--allow-unbalanced", allowed=(0, 1))
    if not result.is_file():
        pytest.fail("trace_chains.py wrote no %s (log %s)" % (result, log), pytrace=False)
    return json.loads(result.read_text()), log


def wire(name, variant, scandef):
    result = OUT / ("%s.json" % name)
    log, _ = measure(name, "scan_wire.py", "--db", RESULTS / variant / "6_final.odb", "--scandef", scandef,
                     "--spec", SPEC, "--json", result)
    return json.loads(result.read_text()), log


def tool_measure(name, script, *arguments):
    netlist = RESULTS / "tool" / "6_final.v"
    if not netlist.is_file():
        pytest.fail("the final stage wrote no %s" % netlist, pytrace=False)
    return measure(name, script, netlist, *arguments, allowed=(0, 1))


# Each pass's list goes strictly onto the database that the pass read, as
# the flow rebuilt it from committed files, and must wire and place the
# block exactly as the pass's own database does. The same must hold on a
# copy whose every net has another name, as another run's repair may give.
REPLAYS = {
    "plan": RESULTS / "place" / "3_place.odb",
    "cts":  RESULTS / "tool" / "4_1_cts.odb",
    "grt":  RESULTS / "tool" / "5_1_grt_repaired.odb",
}

RENAME_NETS = """\
read_db {%s}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} { $net rename "[$net getName]_elsewhere" }
}
write_db {%s}
"""


def replay(stage, nets):
    stitched = WORK / "scanstitch" / stage
    out = OUT / "replay" / ("%s_%s" % (stage, nets))
    out.mkdir(parents=True, exist_ok=True)
    database = REPLAYS[stage]
    if nets == "renamed":
        database = out / "renamed.odb"
        script = out / "rename.tcl"
        script.write_text(RENAME_NETS % (REPLAYS[stage], database))
        step("rename_%s" % stage, ["openroad", "-no_init", "-no_splash", "-exit", script])
    step("replay_%s_%s" % (stage, nets), [ROOT / "bin" / "scanstitch", "replay", "--db", database,
                                          "--changes", stitched / "changes.tcl", "--out", out])
    return measure("replay_compare_%s_%s" % (stage, nets), "replay_compare.py",
                   "--replayed", out / ("%s.odb" % BLOCK), "--reference", stitched / ("%s.odb" % BLOCK),
                   "--spec", SPEC, "--json", out / "compare.json", allowed=(0, 1))


def start_jobs():
    if POOL:
        return
    if OUT.exists():
        shutil.rmtree(OUT)
    OUT.mkdir(parents=True)
    POOL.append(ThreadPoolExecutor(max_workers=32, thread_name_prefix="block"))
    scandef = "%s.scandef" % BLOCK

    # Flow and signoff
    job("branch", lambda: make("branch", "flow-%s-place" % BLOCK))
    job("base", lambda: build_variant("base"), after=["branch"], slot=True)
    job("tool", lambda: build_variant("tool"), after=["branch"], slot=True)
    job("base_timing", lambda: signoff_checks("signoff_base_timing", "base", "timing",
                                              OUT / "signoff_base_timing"), after=["base"], slot=True)
    job("tool_timing", lambda: signoff_checks("signoff_timing", "tool", "timing", SIGNOFF),
        after=["tool"], slot=True)
    job("tool_layout", lambda: signoff_checks("signoff_layout", "tool", "grid,electrical",
                                              OUT / "signoff_layout"), after=["tool"], slot=True)

    # Measures
    job("branch_netlist", write_branch_netlist, after=["branch"])
    job("base_wire", lambda: wire("scan_wire_base", "base", RESULTS / "base" / scandef), after=["base"])
    job("tool_wire", lambda: wire("scan_wire_tool", "tool", RESULTS / "tool" / scandef), after=["tool"])
    job("trace", trace_chains, after=["tool"])
    job("shift_sim", lambda: tool_measure("shift_sim", "shift_sim.py", "--scandef", RESULTS / "tool" / scandef,
                                          "--spec", SPEC, "--out", OUT / "shift_sim", "--run",
                                          "--jobs", THREADS), after=["tool"])
    job("lockup_check", lambda: tool_measure("lockup_check", "lockup_check.py", "--scandef",
                                             RESULTS / "tool" / scandef, "--spec", SPEC), after=["tool"])
    job("capture_equiv", lambda: tool_measure("capture_equiv", "capture_equiv.py", OUT / "branch.v",
                                              "--spec", SPEC, "--out", OUT / "capture_equiv"),
        after=["tool", "branch_netlist"])
    for stage in REPLAYS:
        for nets in ("rebuilt", "renamed"):
            job("replay_%s_%s" % (stage, nets), lambda stage=stage, nets=nets: replay(stage, nets), after=["tool"])


# ------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------
@pytest.fixture(scope="session")
def branch():
    finished("branch")
    return RESULTS / "place"


@pytest.fixture(scope="session")
def base():
    finished("base")
    return RESULTS / "base"


@pytest.fixture(scope="session")
def tool():
    finished("tool")
    return RESULTS / "tool"


@pytest.fixture(scope="session")
def tool_scandef(tool):
    return tool / ("%s.scandef" % BLOCK)


@pytest.fixture(scope="session")
def signoff_layout():
    """Signoff's supply and port checks of the tool variant."""
    return finished("tool_layout")


@pytest.fixture(scope="session")
def base_timing():
    """Signoff's timing of base, the reference of the functional figures."""
    return finished("base_timing")


@pytest.fixture(scope="session")
def signoff_timing():
    """Signoff's timing of the tool variant; a failed check still leaves its figures."""
    return finished("tool_timing")


# ------------------------------------------------------------------
# Measures
# ------------------------------------------------------------------
@pytest.fixture(scope="session")
def trace():
    return finished("trace")


@pytest.fixture(scope="session")
def base_wire():
    return finished("base_wire")


@pytest.fixture(scope="session")
def tool_wire():
    return finished("tool_wire")
