# ------------------------------------------------------------------
# conftest.py  reduced blocks built once, then measured
# ------------------------------------------------------------------

import collections
import json
import os
import shutil
import signal
import subprocess
import sys
import threading
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
MEASURE = ROOT / "measure"
TESTS_OUT = ROOT / "build" / "tests" / "block"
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
# Blocks
# ------------------------------------------------------------------
class Block:
    """Paths of one reduced block, its flow results and its test output."""

    def __init__(self, name, case, platform, corners, reset_pins=(), cell_models=()):
        self.name = name
        self.corners = corners
        self.reset_pins = list(reset_pins)
        self.cell_models = [os.path.expandvars(path) for path in cell_models]
        self.spec = ROOT / "tests" / "cases" / case / "dft" / ("%s.toml" % name)
        self.signoff_config = ROOT / "signoff" / ("%s.toml" % name)
        self.work = ROOT / "build" / "flow" / name
        self.results = self.work / "results" / platform / name
        self.out = TESTS_OUT / name
        self.signoff = ROOT / "build" / "signoff" / ("%s-tool" % name)
        self.scandef = "%s.scandef" % name

        # Each pass's list goes strictly onto the database that the pass
        # read, as the flow rebuilt it from committed files, and must wire
        # and place the block exactly as the pass's own database does. The
        # same must hold on a copy whose every net has another name, as
        # another run's repair may give.
        self.replays = {
            "plan": self.results / "place" / "3_place.odb",
            "cts":  self.results / "tool" / "4_1_cts.odb",
            "grt":  self.results / "tool" / "5_1_grt_repaired.odb",
            "route": self.results / "tool" / "5_2_route_unfixed.odb",
        }

    def __repr__(self):
        return self.name


BLOCKS = {block.name: block for block in (
    Block("packet_buffer_small", "packet_buffer", "asap7", ["SS", "TT", "FF"]),
    Block("header_parser_small", "header_parser", "ihp-sg13g2",
          ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"], reset_pins=["RESET_B"],
          cell_models=["$FLOW_HOME/platforms/ihp-sg13g2/verilog",
                       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"]),
)}


def block_of(item):
    """The block that a test module names in BLOCK, or None."""
    name = getattr(getattr(item, "module", None), "BLOCK", None)
    if name is not None and name not in BLOCKS:
        raise pytest.UsageError("%s names block %s, which conftest.py does not know" % (item.nodeid, name))
    return BLOCKS.get(name)


# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------
def record(name, start, code):
    with LOCK:
        STEPS[name] = {"start_s": round(start - STARTED, 1), "wall_s": round(time.time() - start, 1),
                       "exit": code}
        TESTS_OUT.mkdir(parents=True, exist_ok=True)
        (TESTS_OUT / "times.json").write_text(json.dumps(STEPS, indent=2) + "\n")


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


def step(block, name, command, timeout=MEASURE_TIMEOUT, allowed=(0,), environment=None):
    """Run one step with its log under the block's logs and keep its wall time."""
    logs = block.out / "logs"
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
    record("%s %s" % (block.name, name), start, code)
    if code not in allowed:
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-30:])
        pytest.fail("%s %s ended with %s (log %s)\n%s" % (block.name, name, code, log, tail), pytrace=False)
    return log, code


def make(block, name, target):
    step(block, name, ["make", "-C", ROOT, target, "FLOW_THREADS=%d" % THREADS], timeout=FLOW_TIMEOUT)


def measure(block, name, script, *arguments, allowed=(0,)):
    return step(block, name, [sys.executable, MEASURE / script, *arguments], allowed=allowed)


def pytest_terminal_summary(terminalreporter):
    if not STEPS:
        return
    terminalreporter.section("block steps")
    terminalreporter.write_line("%-44s %8s %8s  %s" % ("step", "start", "wall", "exit"))
    for name, entry in STEPS.items():
        start = "" if entry.get("start_s") is None else "%.1f" % entry["start_s"]
        terminalreporter.write_line("%-44s %8s %8.1f  %s" % (name, start, entry["wall_s"], entry["exit"]))
    terminalreporter.write_line("%-44s %8s %8.1f" % ("total", "", time.time() - STARTED))


# ------------------------------------------------------------------
# Jobs beside the other suites
# ------------------------------------------------------------------
# Every step of a block whose tests are selected starts when collection
# ends and runs in a thread of its own while the other suites run, and
# the block's tests go last and wait for the steps that they read. A flow
# variant or a signoff run holds one of BLOCK_JOBS slots of FLOW_THREADS
# threads each, shared by every block.
class Slots:
    """BLOCK_JOBS slots, handed out in the order in which they were asked
    for. A plain semaphore lets a job that has just become ready take the
    slot that its own block's previous job gave back, ahead of another
    block's variant that has waited since its branch point."""

    def __init__(self, count):
        self.free = count
        self.queue = collections.deque()
        self.condition = threading.Condition()

    def __enter__(self):
        ticket = object()
        with self.condition:
            self.queue.append(ticket)
            self.condition.wait_for(lambda: self.free > 0 and self.queue[0] is ticket)
            self.queue.popleft()
            self.free -= 1
            self.condition.notify_all()

    def __exit__(self, *error):
        with self.condition:
            self.free += 1
            self.condition.notify_all()


JOBS = {}
SLOTS = Slots(BLOCK_JOBS)
POOL = []
SELECTED = set()


def in_block(item):
    return Path(str(item.path)).resolve().is_relative_to(HERE)


def pytest_collection_modifyitems(session, config, items):
    items.sort(key=in_block)

    # A test module lists the bars that its block misses in MISSES, by
    # test name with its parameters, each with the figures as its reason.
    for item in items:
        misses = getattr(getattr(item, "module", None), "MISSES", {})
        if in_block(item) and item.name in misses:
            item.add_marker(pytest.mark.xfail(strict=True, raises=AssertionError, reason=misses[item.name]))


def pytest_generate_tests(metafunc):
    """Signoff's functional figures of the block's own corners."""
    if "figure" in metafunc.fixturenames:
        block = BLOCKS[metafunc.module.BLOCK]
        metafunc.parametrize("figure", ["%s_slack_func_%s_ns" % (kind, corner)
                                        for kind in ("setup", "hold") for corner in block.corners])


def pytest_collection_finish(session):
    if session.config.option.collectonly:
        return
    SELECTED.update(block.name for block in map(block_of, session.items) if block is not None)
    for name in sorted(SELECTED):
        start_jobs(BLOCKS[name])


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


def job(block, name, work, after=(), slot=False):
    def run():
        for earlier in after:
            JOBS[(block.name, earlier)].result()
        if not slot:
            return work()
        with SLOTS:
            return work()
    JOBS[(block.name, name)] = POOL[0].submit(run)


def finished(block, name):
    """The result of a job; its failure, or that of a job before it, fails the test."""
    start_jobs(block)
    return JOBS[(block.name, name)].result()


def branch_point(name):
    """A block's branch point for another suite: the block's own job where
    its tests run in this session, else a build of it here."""
    block = BLOCKS[name]
    if name in SELECTED:
        finished(block, "branch")
    else:
        make(block, "branch", "flow-%s-place" % name)
    return block.results / "place" / "3_place.odb"


def build_variant(block, variant):
    make(block, variant, "flow-%s-%s" % (block.name, variant))
    summary = block.work / ("%s.json" % variant)
    if summary.is_file():
        with LOCK:
            for stage, entry in json.loads(summary.read_text()).items():
                STEPS["  %s %s %s" % (block.name, variant, stage)] = {"wall_s": entry["wall_s"], "exit": "stamp"}


def signoff_checks(block, name, variant, checks, out):
    """Signoff's report of some checks of one variant, in a folder of its own."""
    step(block, name, ["signoff", "run", block.signoff_config.relative_to(ROOT), "-D", "variant=%s" % variant,
                       "--only", checks, "-j", THREADS, "--out", out.relative_to(ROOT)],
         timeout=FLOW_TIMEOUT, allowed=(0, 1))
    report = out / "report.json"
    if not report.is_file():
        pytest.fail("signoff wrote no %s" % report, pytrace=False)
    return json.loads(report.read_text())


def write_branch_netlist(block):
    netlist = block.out / "branch.v"
    script = block.out / "branch_netlist.tcl"
    script.write_text("read_db %s\nwrite_verilog %s\n" % (block.results / "place" / "3_place.odb", netlist))
    step(block, "branch_netlist", ["openroad", "-no_init", "-no_splash", "-exit", script])
    return netlist


def trace_chains(block):
    """Chains traced in the routed netlist; balance is judged by its own test."""
    result = block.out / "trace.json"
    log, _ = measure(block, "trace_chains", "trace_chains.py", block.results / "tool" / "6_final.v",
                     "--scandef", block.results / "tool" / block.scandef, "--spec", block.spec,
                     "--json", result, "--allow-unbalanced", allowed=(0, 1))
    if not result.is_file():
        pytest.fail("trace_chains.py wrote no %s (log %s)" % (result, log), pytrace=False)
    return json.loads(result.read_text()), log


def wire(block, name, variant, scandef):
    result = block.out / ("%s.json" % name)
    log, _ = measure(block, name, "scan_wire.py", "--db", block.results / variant / "6_final.odb",
                     "--scandef", scandef, "--spec", block.spec, "--json", result)
    return json.loads(result.read_text()), log


def tool_measure(block, name, script, *arguments):
    netlist = block.results / "tool" / "6_final.v"
    if not netlist.is_file():
        pytest.fail("the final stage wrote no %s" % netlist, pytrace=False)
    return measure(block, name, script, netlist, *arguments, allowed=(0, 1))


RENAME_NETS = """\
read_db {%s}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} { $net rename "[$net getName]_elsewhere" }
}
write_db {%s}
"""


def replay(block, stage, nets):
    stitched = block.work / "scanstitch" / stage
    out = block.out / "replay" / ("%s_%s" % (stage, nets))
    out.mkdir(parents=True, exist_ok=True)
    database = block.replays[stage]
    if nets == "renamed":
        database = out / "renamed.odb"
        script = out / "rename.tcl"
        script.write_text(RENAME_NETS % (block.replays[stage], database))
        step(block, "rename_%s" % stage, ["openroad", "-no_init", "-no_splash", "-exit", script])
    step(block, "replay_%s_%s" % (stage, nets), [ROOT / "bin" / "scanstitch", "replay", "--db", database,
                                                 "--changes", stitched / "changes.tcl", "--out", out])
    return measure(block, "replay_compare_%s_%s" % (stage, nets), "replay_compare.py",
                   "--replayed", out / ("%s.odb" % block.name), "--reference", stitched / ("%s.odb" % block.name),
                   "--spec", block.spec, "--json", out / "compare.json", allowed=(0, 1))


def reset_case(block):
    """Constants at the register reset pins of the final netlist, in an
    OpenSTA session that reads signoff's shift SDC as signoff reads it."""
    config = tomllib.loads(block.signoff_config.read_text())
    sdc = [entry["sdc"] for entry in config.get("mode", []) if entry["name"] == "shift"]
    spec = tomllib.loads(block.spec.read_text())
    liberty = [os.path.expandvars(path) for path in spec["corner"][0]["liberty"]]
    if len(sdc) != 1 or any("$" in path for path in liberty):
        pytest.fail("no shift mode in %s or an unset variable in %s" % (block.signoff_config, liberty),
                    pytrace=False)
    result = block.out / "reset_case.tsv"
    environment = dict(os.environ, RESET_LIBERTY=" ".join(liberty), RESET_SDC=" ".join(sdc[0]),
                       RESET_DB=str(block.results / "tool" / "6_final.odb"), RESET_ROOT=str(ROOT),
                       RESET_PINS=" ".join(block.reset_pins), RESET_OUT=str(result))
    step(block, "reset_case", ["openroad", "-no_init", "-no_splash", "-exit", HERE / "reset_case.tcl"],
         environment=environment)
    rows = [line.split("\t") for line in result.read_text().splitlines()] if result.is_file() else []
    if not rows or rows[-1][0] != "end" or int(rows[-1][1]) != len(rows) - 1:
        pytest.fail("%s is missing or incomplete" % result, pytrace=False)
    return {(row[1].replace("\\", ""), row[3]): (row[2], None if row[4] == "none" else int(row[4]))
            for row in rows[:-1]}


def start_jobs(block):
    if (block.name, "branch") in JOBS:
        return
    if block.out.exists():
        shutil.rmtree(block.out)
    block.out.mkdir(parents=True)
    if not POOL:
        POOL.append(ThreadPoolExecutor(max_workers=64, thread_name_prefix="block"))
    tool_scandef = block.results / "tool" / block.scandef

    # Flow and signoff
    job(block, "branch", lambda: make(block, "branch", "flow-%s-place" % block.name))
    job(block, "base", lambda: build_variant(block, "base"), after=["branch"], slot=True)
    job(block, "tool", lambda: build_variant(block, "tool"), after=["branch"], slot=True)
    job(block, "base_timing", lambda: signoff_checks(block, "signoff_base_timing", "base", "timing",
                                                     block.out / "signoff_base_timing"), after=["base"], slot=True)
    job(block, "tool_timing", lambda: signoff_checks(block, "signoff_timing", "tool", "timing", block.signoff),
        after=["tool"], slot=True)
    job(block, "tool_layout", lambda: signoff_checks(block, "signoff_layout", "tool", "grid,electrical",
                                                     block.out / "signoff_layout"), after=["tool"], slot=True)

    # Measures
    job(block, "branch_netlist", lambda: write_branch_netlist(block), after=["branch"])
    job(block, "base_wire", lambda: wire(block, "scan_wire_base", "base", block.results / "base" / block.scandef),
        after=["base"])
    job(block, "tool_wire", lambda: wire(block, "scan_wire_tool", "tool", tool_scandef), after=["tool"])
    job(block, "trace", lambda: trace_chains(block), after=["tool"])
    # The kit's SRAM models instantiate a core module that lies in the PDK
    # alone, so a block can name its model folders.
    models = [word for path in block.cell_models for word in ("--cell-models", path)]
    job(block, "shift_sim", lambda: tool_measure(block, "shift_sim", "shift_sim.py", "--scandef", tool_scandef,
                                                 "--spec", block.spec, "--out", block.out / "shift_sim", "--run",
                                                 "--jobs", THREADS, *models), after=["tool"])
    job(block, "lockup_check", lambda: tool_measure(block, "lockup_check", "lockup_check.py", "--scandef",
                                                    tool_scandef, "--spec", block.spec), after=["tool"])
    job(block, "capture_equiv", lambda: tool_measure(block, "capture_equiv", "capture_equiv.py",
                                                     block.out / "branch.v", "--spec", block.spec,
                                                     "--out", block.out / "capture_equiv"),
        after=["tool", "branch_netlist"])
    if block.reset_pins:
        job(block, "reset_case", lambda: reset_case(block), after=["tool"])
    for stage in block.replays:
        for nets in ("rebuilt", "renamed"):
            job(block, "replay_%s_%s" % (stage, nets),
                lambda stage=stage, nets=nets: replay(block, stage, nets), after=["tool"])


# ------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------
@pytest.fixture
def block(request):
    found = block_of(request.node)
    if found is None:
        pytest.fail("%s names no BLOCK" % request.node.module.__name__, pytrace=False)
    return found


@pytest.fixture
def job_result(block):
    """The result of one of the block's jobs, by name."""
    return lambda name: finished(block, name)


@pytest.fixture
def branch(block):
    finished(block, "branch")
    return block.results / "place"


@pytest.fixture
def base(block):
    finished(block, "base")
    return block.results / "base"


@pytest.fixture
def tool(block):
    finished(block, "tool")
    return block.results / "tool"


@pytest.fixture
def tool_scandef(block, tool):
    return tool / block.scandef


@pytest.fixture
def signoff_layout(block):
    """Signoff's supply and port checks of the tool variant."""
    return finished(block, "tool_layout")


@pytest.fixture
def base_timing(block):
    """Signoff's timing of base, the reference of the functional figures."""
    return finished(block, "base_timing")


@pytest.fixture
def signoff_timing(block):
    """Signoff's timing of the tool variant; a failed check still leaves its figures."""
    return finished(block, "tool_timing")


# ------------------------------------------------------------------
# Measures
# ------------------------------------------------------------------
@pytest.fixture
def trace(block):
    return finished(block, "trace")


@pytest.fixture
def base_wire(block):
    return finished(block, "base_wire")


@pytest.fixture
def tool_wire(block):
    return finished(block, "tool_wire")
