# ------------------------------------------------------------------
# timing.py  OpenROAD sessions for snapshot, edits and timing
# ------------------------------------------------------------------

import json
import math
import os
import shutil
import subprocess
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from .errors import InputError, ToolError

TCL_DIR = Path(__file__).resolve().parent / "tcl"
SNAPSHOT_TCL = TCL_DIR / "snapshot.tcl"
TIMING_TCL = TCL_DIR / "timing.tcl"

# Seconds one OpenROAD session may take before it counts as a failure.
SESSION_TIMEOUT = float(os.environ.get("SCANSTITCH_SESSION_TIMEOUT", "3600"))


# ------------------------------------------------------------------
# Running sessions
# ------------------------------------------------------------------

class Session:
    """One openroad process: a script, its JSON job and the file it writes."""

    def __init__(self, name, script, directory, job=None, result=None, kind=None):
        self.name = name
        self.script = Path(script)
        self.directory = Path(directory).resolve()
        self.job = job
        self.result = Path(result) if result else None
        self.kind = kind


def _openroad():
    path = shutil.which("openroad")
    if path is None:
        raise ToolError("openroad is not on PATH")
    return path


def run_one(session):
    session.directory.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ)
    if session.job is not None:
        job_path = session.directory / f"{session.name}.job.json"
        job_path.write_text(json.dumps(session.job, indent=1, sort_keys=True) + "\n")
        env["SCANSTITCH_JOB"] = str(job_path)
    if session.result and session.result.exists():
        session.result.unlink()
    log_path = session.directory / f"{session.name}.log"
    command = [_openroad(), "-exit", "-no_init", str(session.script)]
    try:
        with open(log_path, "w") as log:
            process = subprocess.run(command, cwd=session.directory, env=env, stdout=log,
                                     stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise ToolError(f"OpenROAD session {session.name} timed out after {SESSION_TIMEOUT:.0f} s (log {log_path})")
    except OSError as error:
        raise ToolError(f"OpenROAD session {session.name} did not start ({error})")
    result = None
    if session.result:
        try:
            result = json.loads(session.result.read_text())
        except OSError:
            result = None
        except json.JSONDecodeError as error:
            raise ToolError(f"OpenROAD session {session.name} wrote a result that does not parse ({error})")
    return process.returncode, result, log_path


# Seconds that the last session of each kind took, so that a round starts
# its longest sessions first. A round holds more sessions than slots, and
# one long session left for last would hold up the round on its own.
_durations = {}


def expected_seconds(session):
    if session.kind in _durations:
        return _durations[session.kind]
    return 1.0 if session.kind and session.kind[0] == "functional" else 0.0


def _timed(session):
    started = time.monotonic()
    outcome = run_one(session)
    if session.kind is not None:
        _durations[session.kind] = time.monotonic() - started
    return outcome


def grant_threads(session, count):
    """Write a session's thread count, which it takes up at its next timing update."""
    path = (session.job or {}).get("threads_file")
    if not path:
        return
    scratch = Path(f"{path}.new")
    scratch.write_text(f"{count}\n")
    os.replace(scratch, path)


def run_all(sessions, jobs):
    """Run sessions side by side, longest expected first; the first failure, in list order, is raised.

    Once every session has started, the cores of the finished ones are
    shared out among those still running.
    """
    if not sessions:
        return []
    jobs = max(1, jobs)
    lock = threading.Lock()
    state = {"waiting": len(sessions), "running": []}

    def run(session):
        with lock:
            state["waiting"] -= 1
            state["running"].append(session)
        try:
            return _timed(session)
        finally:
            with lock:
                state["running"].remove(session)
                if not state["waiting"] and state["running"]:
                    for other in state["running"]:
                        grant_threads(other, jobs // len(state["running"]))

    for session in sessions:
        path = (session.job or {}).get("threads_file")
        if path and Path(path).exists():
            Path(path).unlink()
    order = sorted(range(len(sessions)), key=lambda index: -expected_seconds(sessions[index]))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {index: pool.submit(run, sessions[index]) for index in order}
        outcomes = [futures[index].result() for index in range(len(sessions))]
    results = []
    for session, (code, result, log_path) in zip(sessions, outcomes):
        if code != 0:
            raise ToolError(f"OpenROAD session {session.name} failed with status {code} (log {log_path})")
        if session.result and result is None:
            raise ToolError(f"OpenROAD session {session.name} wrote no result (log {log_path})")
        results.append(result)
    return results


# ------------------------------------------------------------------
# Change lists
# ------------------------------------------------------------------

# A database with global routes keeps them: the router follows the edits
# and routes the nets that they create or rewire, since a timing session on
# global-route parasitics refuses a database in which any net lacks routes.
# A detail-routed database is left unrouted, because the flow routes its
# edits incrementally from their change list.
APPLY_SCRIPT = """\
read_db {%(input)s}
set ::scanstitch_result {%(result)s}
set ::scanstitch_drop %(drop)d
set routed [expr {[grt::have_routes] && ![grt::have_detailed_routes]}]
if {$routed} { global_route -start_incremental }
source {%(changes)s}
if {$routed} { global_route -end_incremental }
write_db {%(output)s}
"""


def apply_changes(database, changes, output, work_dir, name="apply", drop=False):
    """Source a change list on a database and write the edited copy.

    A list that fails its checks leaves no output and raises its SS code.
    """
    work_dir = Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    result_path = work_dir / f"{name}.result.json"
    script = work_dir / f"{name}.tcl"
    script.write_text(APPLY_SCRIPT % {"input": database, "result": result_path, "drop": int(drop),
                                      "changes": changes, "output": output})
    if Path(output).exists():
        Path(output).unlink()
    session = Session(name, script, work_dir, result=result_path)
    code, result, log_path = run_one(session)
    if result and result.get("status") == "error" and result.get("error"):
        error = result["error"]
        raise InputError(error["code"], error["text"])
    if code != 0 or result is None or not Path(output).is_file():
        raise ToolError(f"change-list session {name} failed with status {code} (log {log_path})")
    return result, log_path


# ------------------------------------------------------------------
# Timing jobs
# ------------------------------------------------------------------

def chain_pins(elements, lockups=()):
    """Pins a timing job asks about, from chain elements and lockup latches."""
    scan_inputs = [[element["name"], element["scan_in"]] for element in elements]
    scan_inputs += [[latch["name"], latch["data"]] for latch in lockups]
    return {
        "scan_inputs":       scan_inputs,
        "scan_enable_pins":  [[element["name"], element["scan_enable"]] for element in elements],
        "clock_pins":        [[element["name"], element["clock"], element["liberty_edge"]] for element in elements],
        "scan_outputs":      [[element["name"], element["scan_out"]] for element in elements],
        "roots":             sorted({element["root"] for element in elements
                                     if element["root"] and not element["root"].startswith("port:")}),
    }


def timing_sessions(spec, database, pins, mode, clocks, parasitics, work_dir, tag, spef=None, rewired=()):
    """One session for each corner of the spec in the given mode.

    rewired names the nets whose pins an edit changed since the SPEF was
    written; a session on SPEF estimates those from placement.
    """
    sessions = []
    for corner in spec.corners:
        name = f"{tag}_{mode}_{corner['name']}"
        result = Path(work_dir) / f"{name}.json"
        job = {
            "db":               str(database),
            "liberty":          corner["liberty"],
            "rc":               corner["rc"],
            "corner":           corner["name"],
            "mode":             mode,
            "sdc":              spec.modes[mode],
            "clocks":           clocks,
            "parasitics":       parasitics,
            "derate":           spec.shift["derate"],
            "scan_enable_port": spec.ports["scan_enable"],
            "test_mode_port":   spec.ports["test_mode"],
            "out":              str(result),
            "threads_file":     str(Path(work_dir).resolve() / f"{name}.threads"),
        }
        # The pre-tree uncertainty is a setup margin only: hold is judged
        # again on the built tree, so adding it there would put delay cells
        # on nearly every link.
        if mode == "shift" and clocks == "ideal":
            job["setup_uncertainty_ns"] = spec.shift["uncertainty_ns"]
        if mode == "shift":
            job.update(tester=spec.tester, shift_clock_port=spec.ports["shift_clock"],
                       scan_in_ports=[chain["scan_in"] for chain in spec.chains],
                       scan_out_ports=[chain["scan_out"] for chain in spec.chains])
        if parasitics == "spef":
            job["spef"] = str(spef[corner["name"]])
            job["rewired_nets"] = sorted(rewired)
        job.update(pins)
        if mode == "shift":
            job.pop("scan_outputs")
        sessions.append(Session(name, TIMING_TCL, work_dir, job, result, (mode, corner["name"])))
    return sessions


# ------------------------------------------------------------------
# Reading results
# ------------------------------------------------------------------

def key(instance, pin):
    return f"{instance}/{pin}"


def _pin_slacks(results, field):
    table = {}
    for result in results:
        for item in result.get(field, []):
            table.setdefault(key(item["instance"], item["pin"]), {})[result["corner"]] = (
                item["setup_ns"], item["hold_ns"])
    return table


def hop_key(port):
    return key("port", port)


def hop_slacks(results):
    """{port/NAME: {corner: (setup, hold)}} of the hops into the scan-out ports."""
    table = {}
    for result in results:
        for item in result.get("scan_out_ports", []):
            table.setdefault(hop_key(item["port"]), {})[result["corner"]] = (item["setup_ns"], item["hold_ns"])
    return table


def scan_slacks(results):
    """{pin: {corner: (setup, hold)}} from shift results, the scan-out hops keyed port/NAME."""
    return {**_pin_slacks(results, "scan_inputs"), **hop_slacks(results)}


def endpoint_slacks(results):
    """{pin: {corner: (setup, hold)}} of the endpoint pins that a job named."""
    return _pin_slacks(results, "endpoint_pins")


def hold_endpoints(results):
    """{pin: record} of shift-mode hold endpoints below a job's limit, worst corner's record kept."""
    found = {}
    for result in results:
        for item in result.get("hold_endpoints", []):
            pin = key(item["instance"], item["pin"])
            if pin not in found or (item["hold_ns"] is not None
                                    and (found[pin]["hold_ns"] is None or item["hold_ns"] < found[pin]["hold_ns"])):
                found[pin] = item
    return found


def back_sites(results):
    """{endpoint pin: {site pin: record}} of the fix sites further back on shift-mode
    hold paths, worst corner's record of each site kept."""
    found = {}
    for result in results:
        for item in result.get("back_sites", []):
            sites = found.setdefault(item["endpoint"], {})
            pin = key(item["instance"], item["pin"])
            if pin not in sites or (item["hold_ns"] is not None
                                    and (sites[pin]["hold_ns"] is None or item["hold_ns"] < sites[pin]["hold_ns"])):
                sites[pin] = item
    return found


def unchecked(results, elements):
    """Scan inputs and scan-out hops that lack a setup or a hold check at some corner."""
    missing = []
    wanted = {key(element["name"], element["scan_in"]) for element in elements}
    wanted |= set(hop_slacks(results))
    for pin, corners in sorted(scan_slacks(results).items()):
        if pin not in wanted:
            continue
        if any(setup is None or hold is None for setup, hold in corners.values()):
            missing.append(pin)
    return missing


def check_sense(results, elements):
    """The timer's edge at every clock pin must equal the structural trace."""
    edges = {element["name"]: element["edge"] for element in elements}
    wrong = []
    for result in results:
        for item in result["clock_pins"]:
            seen = item["root_edge"]
            if seen is not None and seen != edges.get(item["instance"], seen):
                wrong.append(f"{item['instance']} ({result['corner']}: timer {seen}, "
                             f"trace {edges[item['instance']]})")
    if wrong:
        raise ToolError(f"clock sense differs from the clock trace at {len(wrong)} pins: "
                        + ", ".join(wrong[:5]))


def mode_summary(results, guard=0.0, bands=None):
    """Worst slacks and violating scan inputs of one mode, per corner; bands ({pin: ns})
    gives a scan input a guard band other than guard."""
    bands = bands or {}
    summary = []
    for result in results:
        entry = {
            "mode":           result["mode"],
            "corner":         result["corner"],
            "worst_setup_ns": result["worst_setup_ns"],
            "worst_hold_ns":  result["worst_hold_ns"],
        }
        if result["mode"] == "shift":
            hops = [{"instance": "port", "pin": item["port"], "setup_ns": item["setup_ns"], "hold_ns": item["hold_ns"]}
                    for item in result.get("scan_out_ports", [])]
            checked = result["scan_inputs"] + hops
            setup_bad = sorted(key(item["instance"], item["pin"]) for item in checked
                               if item["setup_ns"] is not None and item["setup_ns"] < 0)
            hold_bad = sorted(key(item["instance"], item["pin"]) for item in checked
                              if item["hold_ns"] is not None
                              and item["hold_ns"] < bands.get(key(item["instance"], item["pin"]), guard))
            setups = [item["setup_ns"] for item in result["scan_inputs"] if item["setup_ns"] is not None]
            holds = [item["hold_ns"] for item in result["scan_inputs"] if item["hold_ns"] is not None]
            hop_setups = [item["setup_ns"] for item in hops if item["setup_ns"] is not None]
            hop_holds = [item["hold_ns"] for item in hops if item["hold_ns"] is not None]
            entry.update({
                "scan_setup_ns":  min(setups) if setups else None,
                "scan_hold_ns":   min(holds) if holds else None,
                "hop_setup_ns":   min(hop_setups) if hop_setups else None,
                "hop_hold_ns":    min(hop_holds) if hop_holds else None,
                "violations":     len(set(setup_bad) | set(hold_bad)),
                "violating":      sorted(set(setup_bad) | set(hold_bad)),
            })
        else:
            functional = result["functional"] or {}
            entry.update({
                "wns_ns":        functional.get("wns_ns"),
                "tns_ns":        functional.get("tns_ns"),
                "worst_hold_ns": functional.get("worst_hold_ns"),
                "violations":    sum(1 for item in functional.get("failing_endpoints", [])
                                     if item["setup_ns"] is not None and item["setup_ns"] < 0),
            })
            if functional.get("other_hold_ns") is not None:
                entry["other_hold_ns"] = functional["other_hold_ns"]
                entry["other_hold_pin"] = functional.get("other_hold_pin")
        summary.append(entry)
    return summary


def hop_table(results, chains, added=()):
    """{chain, port, corner, setup_ns, hold_ns, fixed} of every scan-out hop at every corner.

    A hop counts as fixed where the pass added a delay cell or a setup
    buffer on it; an isolation buffer serves the functional rule only.
    """
    names = {chain["scan_out"]: chain["name"] for chain in chains}
    fixed = {record.get("link") for record in added if record["role"] in ("delay", "setup")}
    rows = []
    for result in results:
        for item in result.get("scan_out_ports", []):
            rows.append({"chain": names.get(item["port"]), "port": item["port"], "corner": result["corner"],
                         "setup_ns": item["setup_ns"], "hold_ns": item["hold_ns"],
                         "fixed": hop_key(item["port"]) in fixed})
    return sorted(rows, key=lambda row: (row["chain"] or "", row["corner"]))


def parasitics_table(results):
    """{mode, corner, spef, estimated_nets, missing_from_spef, unannotated_nets} of sessions on SPEF.

    estimated_nets were rewired after extraction and are timed on placement
    estimates; missing_from_spef are other nets that the SPEF lacks or
    covers in part, also timed on placement estimates; unannotated_nets
    carry no parasitics at all.
    """
    rows = []
    for result in results:
        if result.get("parasitics") != "spef":
            continue
        if "unannotated_nets" not in result or "spef_gaps" not in result:
            raise ToolError(f"{result['mode']} session of corner {result['corner']} wrote no parasitics check")
        rewired = set(result["rewired_nets"])
        rows.append({"mode": result["mode"], "corner": result["corner"], "spef": result["spef"],
                     "estimated_nets": sorted(rewired),
                     "missing_from_spef": sorted(set(result["spef_gaps"]) - rewired),
                     "unannotated_nets": result["unannotated_nets"]})
    return rows


def output_slacks(results):
    """{pin: {corner: setup slack}} from functional results: through each scan output,
    and at each endpoint pin that the job named."""
    table = {}
    for result in results:
        items = (result["functional"] or {}).get("scan_outputs", []) + result.get("endpoint_pins", [])
        for item in items:
            table.setdefault(key(item["instance"], item["pin"]), {})[result["corner"]] = item["setup_ns"]
    return table


def worst_setup(results):
    """{corner: worst setup slack} of one mode's results."""
    return {result["corner"]: result["worst_setup_ns"] for result in results}


def worst(values):
    present = [value for value in values if value is not None and math.isfinite(value)]
    return min(present) if present else None
