# ------------------------------------------------------------------
# test_scan_out_hop_rules.py  tester budgets and the hop into scan out
# ------------------------------------------------------------------

import json
import re
import shutil

import pytest

from ihp_case import openroad, scanstitch, walk
from synthetic import REPO, module

TINY_SOURCE = REPO / "tests" / "cases" / "tiny"
CHAINS = {"chain0": "scan_out[0]", "chain1": "scan_out[1]"}
CORNERS = ("slow", "fast")
TESTER_KEYS = ("input_max_ns", "input_min_ns", "output_max_ns", "output_min_ns")

# Setup budgets of the tiny shift SDC's 1 ns, and none for hold
TESTER = {"input_max_ns": 1.0, "input_min_ns": 0.0, "output_max_ns": 1.0, "output_min_ns": 0.0}

# The hops of the tiny plan have 34 and 63 ps of hold at the fast corner
# with no output budget, so a tester that needs the data held 80 ps past
# the shift edge makes both miss. A negative minimum is how
# set_output_delay gives such a requirement, so the spec must accept it.
HOLD_MISS_MIN_NS = -0.08

# Cells on a hop are placed beside the port end.
PORT_END_UM = 5.0


def tiny_spec(directory, tester=TESTER, extra=""):
    """The tiny spec with its [tester] table replaced by TESTER, or left out when None."""
    directory.mkdir(parents=True, exist_ok=True)
    shutil.copytree(TINY_SOURCE / "sdc", directory / "sdc", dirs_exist_ok=True)
    text = (TINY_SOURCE / "tiny.toml").read_text()
    text = re.sub(r"^\[tester\]\n(?:[a-z_]+\s*=.*\n)*", "", text, flags=re.MULTILINE)
    assert "[tester]" not in text and "input_max_ns" not in text
    if tester is not None:
        text += "\n[tester]\n" + "".join(f"{key} = {value}\n" for key, value in tester.items())
    path = directory / "tiny.toml"
    path.write_text(text + extra)
    return path


# ------------------------------------------------------------------
# DFT spec
# ------------------------------------------------------------------

def test_tester_table_loads(tmp_path):
    spec = module("spec").load(str(tiny_spec(tmp_path / "full")))
    assert spec.design == "tiny"


@pytest.mark.parametrize("missing", ["table"] + list(TESTER_KEYS))
def test_tester_missing_is_ss109(missing, tmp_path):
    if missing == "table":
        path = tiny_spec(tmp_path / missing, tester=None)
    else:
        path = tiny_spec(tmp_path / missing, tester={key: value for key, value in TESTER.items() if key != missing})
    errors = module("errors")
    with pytest.raises(errors.InputError) as caught:
        module("spec").load(str(path))
    assert caught.value.code == "SS-109", str(caught.value)
    assert ("tester" if missing == "table" else missing) in str(caught.value)


def test_tester_budget_must_be_a_number(tmp_path):
    path = tiny_spec(tmp_path, tester={**TESTER, "output_min_ns": '"none"'})
    with pytest.raises(module("errors").InputError) as caught:
        module("spec").load(str(path))
    assert caught.value.code == "SS-109"
    assert "output_min_ns" in str(caught.value), str(caught.value)


# ------------------------------------------------------------------
# Scan-out hop in the report
# ------------------------------------------------------------------

def hop_slacks(report):
    """{(chain, corner): (setup_ns, hold_ns)} of the scan-out hops in the report.

    Assumed: a top-level report key whose name holds "hop" lists the hops,
    either one record per chain and corner with chain, corner, setup and
    hold slack, or one record per chain with a per-corner table; a slack
    key ends in _ns and starts with setup or hold."""
    keys = [key for key in report if "hop" in key.lower()]
    assert keys, f"the report has no scan-out hop section (keys {sorted(report)})"
    found = {}

    def slacks(record):
        setup = [value for key, value in record.items() if key.startswith("setup") and key.endswith("_ns")]
        hold = [value for key, value in record.items() if key.startswith("hold") and key.endswith("_ns")]
        return (setup[0] if len(setup) == 1 else None), (hold[0] if len(hold) == 1 else None)

    for key in keys:
        for record in walk(report[key]):
            if not isinstance(record, dict) or "chain" not in record:
                continue
            chain = record["chain"]
            if "corner" in record:
                found[(chain, record["corner"])] = slacks(record)
                continue
            for value in record.values():
                if isinstance(value, dict):
                    for corner, figures in value.items():
                        if corner in CORNERS and isinstance(figures, dict):
                            found[(chain, corner)] = slacks(figures)
                elif isinstance(value, list):
                    for figures in value:
                        if isinstance(figures, dict) and figures.get("corner") in CORNERS:
                            found[(chain, figures["corner"])] = slacks(figures)
    return found


def run(directory, command, *arguments):
    directory.mkdir(parents=True, exist_ok=True)
    out = directory / "out"
    result = scanstitch(*command.split(), *arguments, "--out", out, "--jobs", 2)
    (directory / "run.log").write_text(result.stdout + result.stderr)
    assert result.returncode in (0, 1), f"{command} exited {result.returncode}:\n{result.stderr[-3000:]}"
    return out, json.loads((out / "report.json").read_text())


def run_plan(directory, tiny_build, spec):
    directory.mkdir(parents=True, exist_ok=True)
    database = directory / "input.odb"
    shutil.copyfile(tiny_build / "tiny.odb", database)
    return run(directory, "plan", "--spec", spec, "--db", database)


# Global routes and their estimated parasitics stand in for the flow's
# clock tree, routing and extraction, which the hop does not need.
GLOBAL_ROUTE = """
read_db {%s}
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion
write_db {%s}
"""

SPEF = """
read_db {%s}
foreach lib [lsort [glob -directory {%s} *.lib]] { read_liberty $lib }
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -global_routing -spef_file {%s}
"""


@pytest.fixture(scope="module")
def stages(tiny_build, work_dir):
    """Outputs of plan, recheck, the hold pass and verify on the tiny block."""
    directory = work_dir / "hop_stages"
    spec = tiny_spec(directory / "spec")
    found = {"spec": spec, "dir": directory}
    found["plan"] = run_plan(directory / "plan", tiny_build, spec)
    planned = found["plan"][0]
    found["recheck"] = run(directory / "recheck", "recheck", "--spec", spec, "--db", planned / "tiny.odb",
                           "--scandef", planned / "tiny.scandef")
    routed = directory / "routed.odb"
    openroad(GLOBAL_ROUTE % (found["recheck"][0] / "tiny.odb", routed), directory, "global_route")
    found["routed"] = routed
    found["hold"] = run(directory / "hold", "recheck --hold-only", "--spec", spec, "--db", routed,
                        "--scandef", found["recheck"][0] / "tiny.scandef")
    final = found["hold"][0] / "tiny.odb"
    spef = directory / "final.spef"
    openroad(SPEF % (final, tiny_build / "lib", spef), directory, "spef")
    found["verify"] = run(directory / "verify", "verify", "--spec", spec, "--db", final,
                          "--scandef", found["recheck"][0] / "tiny.scandef",
                          *[f"--spef={corner}={spef}" for corner in CORNERS])
    return found


# Assumed: the report's hop figures are those of the command's final
# database, judged against zero at plan and the guard band from recheck on.
def check_hops(report, floor_ns=0.0):
    found = hop_slacks(report)
    for chain in CHAINS:
        for corner in CORNERS:
            setup, hold = found.get((chain, corner), (None, None))
            assert isinstance(setup, float) and isinstance(hold, float), \
                f"hop of {chain} at {corner} has no setup and hold slack: {found}"
            assert setup > 0, f"hop of {chain} at {corner} misses setup: {setup}"
            assert hold >= floor_ns - 1e-6, f"hop of {chain} at {corner} has {hold * 1000:.1f} ps of hold"
    return found


@pytest.mark.openroad
@pytest.mark.parametrize("stage", ["plan", "recheck", "hold", "verify"])
def test_every_stage_reports_every_hop_at_every_corner(stages, stage):
    out, report = stages[stage]
    check_hops(report)
    text = (out / "report.txt").read_text()
    for port in CHAINS.values():
        assert port in text, f"report.txt of {stage} must list the hop into {port}"


def first_links(out):
    """{(chain, corner): (setup_ns, hold_ns)} of each chain's first scan input, timed right after stitching.

    Assumed: plan keeps the session results of its stitched database as
    sessions/stitched_shift_CORNER.json."""
    plan_data = json.loads((out / "plan.json").read_text())
    found = {}
    for corner in CORNERS:
        result = json.loads((out / "sessions" / f"stitched_shift_{corner}.json").read_text())
        slacks = {item["instance"]: (item["setup_ns"], item["hold_ns"]) for item in result["scan_inputs"]}
        for chain in plan_data["chains"]:
            first = chain["sections"][0]["elements"][0]
            found[(chain["name"], corner)] = slacks[first["name"] if isinstance(first, dict) else first]
    return found


@pytest.mark.openroad
def test_budgets_replace_the_sdc_delays(stages, tiny_build):
    # The shift SDC sets 1 ns on every scan port. Budgets of 0.5 ns for
    # setup and 0.3 ns of input hold in its place move the slacks by that.
    directory = stages["dir"] / "early"
    spec = tiny_spec(directory / "spec", tester={**TESTER, "input_max_ns": 0.5, "input_min_ns": 0.3,
                                                 "output_max_ns": 0.5})
    early_out, early = run_plan(directory, tiny_build, spec)
    before, after = hop_slacks(stages["plan"][1]), hop_slacks(early)
    assert before, "the plain run reports no hop"
    for key, (setup, _) in before.items():
        assert after[key][0] == pytest.approx(setup + 0.5, abs=0.005), f"hop {key}: {setup} then {after[key][0]}"
    before, after = first_links(stages["plan"][0]), first_links(early_out)
    for key, (setup, hold) in before.items():
        assert after[key][0] == pytest.approx(setup + 0.5, abs=0.005), f"scan in {key}: {setup} then {after[key][0]}"
        assert after[key][1] == pytest.approx(hold + 0.3, abs=0.005), f"scan in {key}: {hold} then {after[key][1]}"


# ------------------------------------------------------------------
# Hold misses at the hop
# ------------------------------------------------------------------

def hop_inserts(out, spec):
    """Ports whose hop got delay cells in this run's change list."""
    delay = module("spec").load(str(spec)).cells["delay"]
    snapshot = json.loads((out / "snapshot.json").read_text())
    ports = {port["name"]: port["location"] for port in snapshot["ports"]}
    flops = {record["name"]: record["location"] for record in snapshot["instances"]}
    fixed = set()
    for line in (out / "changes.tcl").read_text().splitlines():
        found = re.match(r"scanstitch::insert -role (delay|hold) .*-to \{port (scan_out\[\d\])\}", line)
        if not found:
            continue
        master = re.search(r"-master (\S+)", line).group(1)
        assert master in delay, f"a hop got {master}, which is no delay cell of the spec: {line}"

        # Beside the port end, or beside a near-critical driver (the functional rule)
        point = tuple(map(float, re.search(r"-location \{(\S+) (\S+)\}", line).groups()))
        driver = re.search(r"-from \{(\S+) \S+\}", line).group(1)
        ends = [ports[found.group(2)]] + ([flops[driver]] if driver in flops else [])
        distance = min(abs(point[0] - end[0]) + abs(point[1] - end[1]) for end in ends)
        assert distance <= PORT_END_UM, f"a hop cell lies {distance:.1f} um from its port: {line}"
        fixed.add(found.group(2))
    return fixed


def check_marked_fixed(report, fixed):
    # Assumed: the hop section marks a fixed hop under a key holding "fix",
    # a flag on the hop's record or a list that names its chain or port.
    sections = {key: report[key] for key in report if "hop" in key.lower()}
    for port in fixed:
        chain = next(name for name, other in CHAINS.items() if other == port)
        marked = False
        for item in walk(sections):
            if not isinstance(item, dict):
                continue
            names = chain in item.values() or port in item.values()
            for key, value in item.items():
                if "fix" not in key.lower():
                    continue
                if names and value:
                    marked = True
                if isinstance(value, list) and any(chain in json.dumps(entry) or port in json.dumps(entry)
                                                   for entry in value):
                    marked = True
        assert marked, f"the report must list the hop of {chain} as fixed: {json.dumps(sections)[:2000]}"


@pytest.fixture(scope="module")
def missing(stages):
    """Spec whose tester needs the scan-out data held past the shift edge."""
    return tiny_spec(stages["dir"] / "missing_spec", tester={**TESTER, "output_min_ns": HOLD_MISS_MIN_NS})


@pytest.mark.openroad
def test_plan_fixes_a_hop_hold_miss(stages, missing, tiny_build):
    # Before the tree, hold is judged against zero.
    out, report = run_plan(stages["dir"] / "plan_missing", tiny_build, missing)
    fixed = hop_inserts(out, missing)
    assert fixed, "plan put no delay cell on a scan-out hop"
    check_hops(report)
    check_marked_fixed(report, fixed)


@pytest.mark.openroad
def test_recheck_fixes_a_hop_hold_miss(stages, missing):
    planned = stages["plan"][0]
    out, report = run(stages["dir"] / "recheck_missing", "recheck", "--spec", missing, "--db", planned / "tiny.odb",
                      "--scandef", planned / "tiny.scandef")
    fixed = hop_inserts(out, missing)
    assert fixed, "recheck put no delay cell on a scan-out hop"
    assert all(re.search(r"-name scanstitch_cts_\w+", line) for line in (out / "changes.tcl").read_text().splitlines()
               if line.startswith("scanstitch::insert ") and "-to {port scan_out" in line)
    check_hops(report, module("spec").load(str(missing)).shift["hold_guard_ns"])
    check_marked_fixed(report, fixed)


@pytest.mark.openroad
def test_hold_pass_fixes_a_hop_hold_miss(stages, missing):
    out, report = run(stages["dir"] / "hold_missing", "recheck --hold-only", "--spec", missing,
                      "--db", stages["routed"], "--scandef", stages["recheck"][0] / "tiny.scandef")
    fixed = hop_inserts(out, missing)
    assert fixed, "the hold pass put no delay cell on a scan-out hop"
    check_hops(report, module("spec").load(str(missing)).shift["hold_guard_ns"])
    check_marked_fixed(report, fixed)


@pytest.mark.openroad
def test_verify_reports_a_hop_hold_miss(stages, missing, tiny_build):
    # The routed database was stitched for a tester with no hold budget, so
    # its hops miss the new one and verify must say so.
    directory = stages["dir"] / "verify_missing"
    directory.mkdir(parents=True, exist_ok=True)
    spef = directory / "routed.spef"
    openroad(SPEF % (stages["routed"], tiny_build / "lib", spef), directory, "spef")
    result = scanstitch("verify", "--spec", missing, "--db", stages["routed"],
                        "--scandef", stages["recheck"][0] / "tiny.scandef",
                        *[f"--spef={corner}={spef}" for corner in CORNERS], "--out", directory / "out")
    (directory / "run.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 1, f"verify exited {result.returncode}, not 1 (findings):\n{result.stderr[-3000:]}"
    report = json.loads((directory / "out" / "report.json").read_text())
    assert report["status"] == "findings"
    holds = [hold for (_, corner), (_, hold) in hop_slacks(report).items() if corner == "fast"]
    assert holds and min(holds) < 0, f"verify must report the hop's hold miss: {hop_slacks(report)}"
