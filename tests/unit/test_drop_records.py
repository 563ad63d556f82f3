# ------------------------------------------------------------------
# test_drop_records.py  replay and seed records of a netlist drop
# ------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
REPLAY_RECORD = REPO / "flow" / "replay_record.py"
SEED_RECORD = REPO / "flow" / "seed_record.py"
DROP_SPEC = REPO / "tests" / "cases" / "packet_buffer" / "dft" / "packet_buffer_drop_small.toml"

# ------------------------------------------------------------------
# Replay record
# ------------------------------------------------------------------
LIST = """\
proc scanstitch::begin {args} {}
scanstitch::begin -design packet_buffer_small -stage plan
scanstitch::link -from {port scan_in[0]} -to {a SI} -expect -
scanstitch::link -from {a QN} -to {b SI} -expect -
scanstitch::add_lockup -name scanstitch_lockup_chain0_0 -master DLLx1_ASAP7_75t_L -clock {b CLK} -location {1 2} -from {b QN} -to {c SI} -expect -
scanstitch::commit
scanstitch::begin -design packet_buffer_small -stage plan
scanstitch::insert -role isolation -name scanstitch_plan_isolation_0 -master BUFx2_ASAP7_75t_L -location {1 2} -from {c QN} -to {port scan_out[0]} -expect {c QN}
scanstitch::commit
"""

SKIPS = [
    {"command": "scanstitch::link -from {a QN} -to {b SI} -expect -", "reason": "instance b does not exist",
     "kind": "instance gone"},
    {"command": "scanstitch::add_lockup -name scanstitch_lockup_chain0_0 -master DLLx1_ASAP7_75t_L",
     "reason": "-expect instance a\\[1\\]$_DFF_P_ does not exist", "kind": "expected driver's instance gone"},
    {"command": "scanstitch::insert -role isolation -name scanstitch_plan_isolation_0",
     "reason": "_11145_/A is on net net2, not on net _00903_ of c/QN", "kind": "input on another driver's net"},
]


def replay_case(tmp_path, skips=SKIPS, applied=1, status="findings", batches=2, mode="drop", open_pins=()):
    changes = tmp_path / "changes.tcl"
    changes.write_text(LIST)
    counts = {}
    for item in skips:
        key = (item["command"].split()[0].removeprefix("scanstitch::"), item["kind"])
        counts[key] = counts.get(key, 0) + 1
    replay = {"changes": str(changes), "mode": mode, "list_design": "packet_buffer_small",
              "top": "packet_buffer_drop_small", "applied": applied, "skipped": len(skips),
              "batches": [{"stage": "plan"}] * batches,
              "reasons": [{"command": command, "kind": kind, "count": count} for (command, kind), count in counts.items()],
              "skipped_commands": skips, "open_latch_pins": list(open_pins)}
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"format": "scanstitch-report 1", "command": "replay", "status": status,
                                "replay": replay}))
    return changes, path


def run_replay_record(tmp_path, changes, result):
    return subprocess.run([sys.executable, REPLAY_RECORD, "--block", "packet_buffer_drop_small",
                           "--stage", f"plan={changes}={result}", "--json", tmp_path / "record.json",
                           "--text", tmp_path / "record.txt"], capture_output=True, text=True, timeout=60)


def test_replay_record_counts_reasons_by_kind(tmp_path):
    outcome = run_replay_record(tmp_path, *replay_case(tmp_path))
    assert outcome.returncode == 0, outcome.stderr
    record = json.loads((tmp_path / "record.json").read_text())["replays"][0]
    assert (record["applied"], record["skipped"], record["top"]) == (1, 3, "packet_buffer_drop_small")
    assert record["commands"] == {"add_lockup": 1, "insert": 1, "link": 2}
    assert record["applied_by_command"] == {"add_lockup": 0, "insert": 0, "link": 1}
    kinds = {(reason["command"], reason["kind"]): reason["count"] for reason in record["reasons"]}
    assert kinds == {("link", "instance gone"): 1, ("add_lockup", "expected driver's instance gone"): 1,
                     ("insert", "input on another driver's net"): 1}


def test_replay_record_lists_open_latch_pins(tmp_path):
    outcome = run_replay_record(tmp_path, *replay_case(tmp_path, open_pins=["scanstitch_lockup_chain0_0/RESET_B"]))
    assert outcome.returncode == 0, outcome.stderr
    assert "latch pin scanstitch_lockup_chain0_0/RESET_B left on no net" in (tmp_path / "record.txt").read_text()


def test_replay_record_fails_on_a_reason_of_no_kind(tmp_path):
    skips = SKIPS[:2] + [{"command": "scanstitch::insert -role isolation", "reason": "the moon is full",
                          "kind": "unclassified"}]
    outcome = run_replay_record(tmp_path, *replay_case(tmp_path, skips))
    assert outcome.returncode == 1
    assert "no known kind" in outcome.stderr
    assert "unclassified: the moon is full" in (tmp_path / "record.txt").read_text()


@pytest.mark.parametrize("change, message", [
    ({"applied": 2}, "but the list holds 4 commands"),
    ({"status": "error"}, "the replay ended error"),
    ({"batches": 1}, "the list has 2 batches, the report 1"),
    ({"mode": "strict"}, "is a strict replay"),
])
def test_replay_record_fails_on_a_bad_result(tmp_path, change, message):
    outcome = run_replay_record(tmp_path, *replay_case(tmp_path, **change))
    assert outcome.returncode == 1 and message in outcome.stderr


def test_replay_record_fails_without_a_result(tmp_path):
    changes, _ = replay_case(tmp_path)
    outcome = run_replay_record(tmp_path, changes, tmp_path / "absent.json")
    assert outcome.returncode == 1 and "cannot be read" in outcome.stderr


# ------------------------------------------------------------------
# Seed record
# ------------------------------------------------------------------
def scandef(path, design, chains):
    """A SCANDEF with one floating section per chain; chains maps chain index to flop names."""
    lines = ["VERSION 5.8 ;", "DESIGN %s ;" % design, "", "SCANCHAINS %d ;" % len(chains)]
    for index, flops in chains.items():
        lines += ["  - chain%d_s0" % index, "    + PARTITION chain%d_s0" % index,
                  "    + START PIN scan_in[%d]" % index, "    + FLOATING"]
        lines += ["      %s ( IN SI ) ( OUT QN )" % flop for flop in flops]
        lines += ["    + STOP PIN scan_out[%d] ;" % index]
    lines.append("END SCANCHAINS")
    Path(path).write_text("\n".join(lines) + "\n")
    return path


def plan_report(path, wires, lockups=0, kept=None):
    rows = [{"name": "chain%d" % index, "length": 3, "sections": 1, "lockups": lockups,
             "estimated_wire_um": wire} for index, wire in enumerate(wires)]
    report = {"format": "x", "command": "plan", "status": "ok", "chains": rows}
    if kept is not None:
        report["seed"] = {"file": "seed.scandef", "partition": "kept", "elements": 13, "seeded": 11, "kept": kept,
                          "kept_wire_um": 42.0, "compact_wire_um": 41.0, "margin": 0.03}
    Path(path).write_text(json.dumps(report))
    return path


def wire_result(path, path_um, net_um, result="pass"):
    Path(path).write_text(json.dumps({"format": "measure-scan-wire 1", "result": result, "failures": [],
                                      "totals": {"path_um": path_um, "net_um": net_um, "links": 12}}))
    return path


SEED = {0: ["a0", "a1", "a2"], 1: ["b0", "b1", "b2$_DFF_P_"], 2: ["c0", "c1", "c2"], 3: ["d0", "d1", "d2"]}
# a0 moves to chain 1, b2 gains a reset and its synthesis suffix changes,
# c2 is gone and n0 and n1 are new.
SEEDED = {0: ["a1", "a2", "n0"], 1: ["a0", "b0", "b1", "b2$_SDFF_PP0_"], 2: ["c0", "c1", "n1"],
          3: ["d0", "d1", "d2"]}
UNSEEDED = {0: ["a1", "a0", "b0"], 1: ["a2", "b1", "b2$_SDFF_PP0_"], 2: ["c0", "n0", "n1"],
            3: ["c1", "d0", "d1", "d2"]}


def seed_case(tmp_path, seeded_wire="pass", seeded=SEEDED, kept=9):
    return {
        "--spec": DROP_SPEC,
        "--seed": scandef(tmp_path / "seed.scandef", "packet_buffer_small", SEED),
        "--seeded-scandef": scandef(tmp_path / "seeded.scandef", "packet_buffer_drop_small", seeded),
        "--seeded-report": plan_report(tmp_path / "seeded.json", [10.0, 12.0, 11.0, 9.0], lockups=1, kept=kept),
        "--seeded-wire": wire_result(tmp_path / "seeded_wire.json", 46.0, 80.0, seeded_wire),
        "--unseeded-scandef": scandef(tmp_path / "unseeded.scandef", "packet_buffer_drop_small", UNSEEDED),
        "--unseeded-report": plan_report(tmp_path / "unseeded.json", [10.0, 10.0, 10.0, 10.0]),
        "--unseeded-wire": wire_result(tmp_path / "unseeded_wire.json", 40.0, 80.0),
        "--json": tmp_path / "seed.json",
        "--text": tmp_path / "seed.txt",
    }


def run_seed_record(arguments):
    command = [sys.executable, SEED_RECORD]
    for option, value in arguments.items():
        command += [option, str(value)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_seed_record_counts_kept_and_new_flops(tmp_path):
    arguments = seed_case(tmp_path)
    outcome = run_seed_record(arguments)
    assert outcome.returncode == 0, outcome.stderr
    record = json.loads(arguments["--json"].read_text())
    seeded = record["seeded"]["membership"]
    assert (seeded["kept"], seeded["moved"], seeded["renamed"], seeded["renamed_kept"]) == (9, 1, 1, 1)
    assert (seeded["gone"], seeded["new"]) == (1, 2)
    assert seeded["new_by_chain"] == {"chain0": 1, "chain1": 0, "chain2": 1, "chain3": 0}
    assert record["seeded"]["estimated"]["total_um"] == 42.0
    assert record["ratios"] == {"estimated": 1.05, "path": 1.15, "nets": 1.0}
    text = arguments["--text"].read_text()
    assert "kept their chain" in text and "took the kept partition" in text


def test_seed_record_fails_on_a_failed_wire_measurement(tmp_path):
    outcome = run_seed_record(seed_case(tmp_path, seeded_wire="fail"))
    assert outcome.returncode == 1 and "scan_wire.py found" in outcome.stderr


def test_seed_record_fails_on_a_scandef_without_every_chain(tmp_path):
    outcome = run_seed_record(seed_case(tmp_path, seeded={0: SEEDED[0], 1: SEEDED[1]}))
    assert outcome.returncode == 1 and "no SCANDEF chain starts at scan_in[2]" in outcome.stderr


def test_seed_record_fails_on_a_flop_on_two_chains(tmp_path):
    outcome = run_seed_record(seed_case(tmp_path, seeded={**SEEDED, 3: ["d0", "d1", "a1"]}))
    assert outcome.returncode == 1 and "flop a1 is on two chains" in outcome.stderr


def test_seed_record_fails_when_the_plan_counts_otherwise(tmp_path):
    outcome = run_seed_record(seed_case(tmp_path, kept=8))
    assert outcome.returncode == 1 and "the plan reports 8 flops on their seed chain" in outcome.stderr
