# ------------------------------------------------------------------
# test_lockup_tie_rules.py  lockup latch pins, ties and add_tie
# ------------------------------------------------------------------

import re
import shutil
import subprocess
import sys

import pytest

import ihp_case
from ihp_case import error_of, outputs, scanstitch
from synthetic import REPO

pytestmark = pytest.mark.openroad

LOW_LATCH = "sg13g2_dllrq_1"
HIGH_LATCH = "sg13g2_dlhrq_1"
TIE_HIGH = "sg13g2_tiehi"
# Two IHP rows of 3.78 um and about a latch's width
BESIDE_UM = 10.0
COUNTS = re.compile(r"scanstitch: applied (\d+), skipped (\d+)")


# ------------------------------------------------------------------
# DFT spec checks
# ------------------------------------------------------------------

SPEC_FAULTS = {
    # case: (replacements, dropped keys, names that the error must hold)
    "no_tie_high":     ((), ("tie_high",), ("tie_high",)),
    "no_tie_pins":     ((), ("tie_pins",), ("tie_pins",)),
    "low_reset_free":  ((), ("lockup_low_ties",), (LOW_LATCH, "RESET_B")),
    "high_reset_free": ((), ("lockup_high_ties",), (HIGH_LATCH, "RESET_B")),
    "low_tied_active": ((("lockup_low_ties  = { RESET_B = 1 }", "lockup_low_ties  = { RESET_B = 0 }"),), (),
                        (LOW_LATCH, "RESET_B")),
    "low_clock_pin":   ((), ("lockup_low_pins",), (LOW_LATCH, "GATE")),
}


@pytest.mark.parametrize("case", sorted(SPEC_FAULTS))
def test_latch_spec_fault_is_ss109(case, tmp_path):
    # Assumed: the check stops plan before any edit, whether or not the
    # block needs a latch of that phase. Without lockup_low_pins the low
    # latch takes latch_pins, whose clock GATE it lacks, and its GATE_N is
    # neither clock nor tied, so the error may name either pin.
    replace, drop, names = SPEC_FAULTS[case]
    spec = ihp_case.write_spec(tmp_path / "spec", replace=replace, drop=drop)
    result, out = ihp_case.plan(tmp_path, spec)
    code, text = error_of(result)
    assert code == "SS-109", text
    for name in names:
        assert name in text, f"the error must name {name}: {text}"
    assert not (out / "resets.odb").exists()


# ------------------------------------------------------------------
# Plan with a tied latch
# ------------------------------------------------------------------

def options(line):
    """{option: value} of one change-list command, braces kept off."""
    found = {}
    for name, braced, word in re.findall(r"-(\w+)\s+(?:\{([^{}]*)\}|(\S+))", line):
        found[name] = braced if braced else word
    return found


@pytest.fixture(scope="module")
def tied_plan(tmp_path_factory):
    directory = tmp_path_factory.mktemp("ihp_tied_plan")
    spec = ihp_case.write_spec(directory / "spec")
    result, out = ihp_case.plan(directory, spec)
    _, plan_data, _ = outputs(result, out)
    text = (out / "changes.tcl").read_text()
    lockups = [line for line in text.splitlines() if line.startswith("scanstitch::add_lockup ")]
    ties = [line for line in text.splitlines() if line.startswith("scanstitch::add_tie ")]
    return {"dir": directory, "out": out, "plan": plan_data, "text": text, "lockups": lockups, "ties": ties}


def latch_names(plan_data):
    return [section["lockup"]["name"] for chain in plan_data["chains"] for section in chain["sections"]
            if section["lockup"]]


def test_plan_ties_the_latch_reset(tied_plan):
    assert latch_names(tied_plan["plan"]), "the chain crosses from clk_a to clk_b and needs a lockup latch"
    assert tied_plan["lockups"] and all(f"-master {LOW_LATCH}" in line for line in tied_plan["lockups"])
    assert len(tied_plan["ties"]) == len(tied_plan["lockups"]), tied_plan["ties"]
    for line in tied_plan["ties"]:
        found = options(line)
        assert set(found) == {"name", "master", "output", "location", "to"}, line
        assert re.fullmatch(r"scanstitch_tie_\d+", found["name"]), line
        assert (found["master"], found["output"]) == (TIE_HIGH, "L_HI"), line
        latch, pin = found["to"].split()
        assert latch in latch_names(tied_plan["plan"]) and pin == "RESET_B", line
    order = tied_plan["text"].splitlines()
    assert order.index(tied_plan["ties"][0]) > order.index(tied_plan["lockups"][0]), \
        "a tie must follow the command that creates its latch"


def check_ties(database, directory, name, plan_data):
    instances, pins = ihp_case.dump(database, directory, name)
    for latch in latch_names(plan_data):
        assert instances[latch][0] == LOW_LATCH
        net = pins[(latch, "RESET_B")]
        assert net != "-", f"{latch}/RESET_B is unconnected"
        drivers = [inst for (inst, pin), other in pins.items() if other == net and pin == "L_HI"]
        assert len(drivers) == 1, f"{latch}/RESET_B on net {net} is not driven by one tie cell: {drivers}"
        tie = drivers[0]
        assert instances[tie][0] == TIE_HIGH and re.fullmatch(r"scanstitch_tie_\d+", tie)
        assert net == f"{tie}_z"
        loads = [key for key, other in pins.items() if other == net and key != (tie, "L_HI")]
        assert loads == [(latch, "RESET_B")], f"tie net {net} also reaches {loads}"
    return instances, pins


def test_stitched_database_holds_the_tie(tied_plan):
    check_ties(tied_plan["out"] / "resets.odb", tied_plan["dir"], "dump_direct", tied_plan["plan"])


@pytest.mark.xfail(strict=True, reason="the tie is asked for at its latch's own point, and legalizing both among "
                                       "locked cells puts it 14.2 um away, beyond two rows")
def test_tie_is_placed_beside_its_latch(tied_plan):
    # Both lower-left corners after legalization
    instances, _ = ihp_case.dump(tied_plan["out"] / "resets.odb", tied_plan["dir"], "dump_placed")
    for line in tied_plan["ties"]:
        found = options(line)
        tie, latch = found["name"], found["to"].split()[0]
        distance = abs(instances[tie][1] - instances[latch][1]) + abs(instances[tie][2] - instances[latch][2])
        assert distance <= BESIDE_UM, f"{tie} lies {distance:.1f} um from {latch}"


def replay(directory, changes, drop=False):
    directory.mkdir(parents=True, exist_ok=True)
    database = directory / "fresh.odb"
    shutil.copyfile(ihp_case.build(), database)
    arguments = ["replay", "--db", database, "--changes", changes, "--out", directory / "out"]
    result = scanstitch(*arguments, *(["--drop"] if drop else []))
    (directory / "replay.log").write_text(result.stdout + result.stderr)
    return result, directory / "out" / "resets.odb"


def test_strict_replay_ties_the_latch(tied_plan, tmp_path):
    result, database = replay(tmp_path, tied_plan["out"] / "changes.tcl")
    assert result.returncode == 0, f"strict replay exited {result.returncode}:\n{result.stderr[-3000:]}"
    direct, _ = ihp_case.dump(tied_plan["out"] / "resets.odb", tmp_path, "dump_direct")
    replayed, _ = check_ties(database, tmp_path, "dump_replayed", tied_plan["plan"])
    for line in tied_plan["ties"]:
        name = options(line)["name"]
        assert replayed[name] == direct[name], f"{name} differs between direct run and replay"


def altered_list(tied_plan, directory, change):
    lines = tied_plan["text"].splitlines()
    index = lines.index(tied_plan["ties"][0])
    lines[index] = change(lines[index])
    assert lines[index] != tied_plan["ties"][0]
    path = directory / "altered.tcl"
    directory.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return path, lines[index]


def onto_a_net(line):
    # The input is a flop's reset, already on the tie net of the case.
    return re.sub(r"-to \{[^{}]*\}", "-to {a_tied_0 RESET_B}", line)


def test_strict_replay_rejects_a_tie_onto_a_net(tied_plan, tmp_path):
    changes, line = altered_list(tied_plan, tmp_path, onto_a_net)
    result, database = replay(tmp_path / "strict", changes)
    code, text = error_of(result)
    assert code == "SS-110", text
    assert "add_tie" in result.stderr, "the error must name the command"
    assert not database.exists()


def test_drop_replay_skips_a_tie_onto_a_net(tied_plan, tmp_path):
    changes, line = altered_list(tied_plan, tmp_path, onto_a_net)
    result, database = replay(tmp_path / "drop", changes, drop=True)
    log = result.stdout + result.stderr
    assert result.returncode in (0, 1), f"drop replay exited {result.returncode}:\n{log[-3000:]}"
    counts = COUNTS.search(log)
    assert counts, "the replay must print its applied and skipped counts"
    assert int(counts.group(2)) == 1, counts.group(0)
    reports = [text for text in log.splitlines() if "add_tie" in text and "skipped" in text.lower()
               and counts.group(0) not in text]
    assert reports, "the skipped add_tie must be reported with its reason"
    instances, pins = ihp_case.dump(database, tmp_path / "drop", "dump_drop")
    tie = options(line)["name"]
    assert tie not in instances
    for latch in latch_names(tied_plan["plan"]):
        assert latch in instances, f"{latch} must still be applied"
    assert pins[("a_tied_0", "RESET_B")] != f"{tie}_z"


@pytest.mark.parametrize("drop", [False, True], ids=["strict", "drop"])
def test_add_tie_without_output_is_ss110(tied_plan, tmp_path, drop):
    changes, _ = altered_list(tied_plan, tmp_path, lambda line: re.sub(r" -output \S+", "", line))
    result, database = replay(tmp_path / "run", changes, drop=drop)
    code, text = error_of(result)
    assert code == "SS-110", text
    assert not database.exists()


# ------------------------------------------------------------------
# Later stages and the lockup check on the tied latch
# ------------------------------------------------------------------

GLOBAL_ROUTE = """
read_db {%s}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -allow_congestion
write_db {%s}
"""

SPEF = """
read_db {%s}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -global_routing -spef_file {%s}
"""


def test_later_stages_accept_the_tie(tied_plan):
    # Global routes and their estimates stand in for the tree, routing and extraction.
    directory = tied_plan["dir"] / "stages"
    directory.mkdir()
    spec = tied_plan["dir"] / "spec" / "resets.toml"
    out = tied_plan["out"]
    recheck = scanstitch("recheck", "--spec", spec, "--db", out / "resets.odb", "--scandef", out / "resets.scandef",
                         "--out", directory / "recheck", "--jobs", 2)
    (directory / "recheck.log").write_text(recheck.stdout + recheck.stderr)
    assert recheck.returncode in (0, 1), f"recheck exited {recheck.returncode}:\n{recheck.stderr[-3000:]}"
    routed = directory / "routed.odb"
    ihp_case.openroad(GLOBAL_ROUTE % (directory / "recheck" / "resets.odb", routed), directory, "global_route")
    spef = directory / "routed.spef"
    ihp_case.openroad(SPEF % (routed, spef), directory, "spef")
    verify = scanstitch("verify", "--spec", spec, "--db", routed, "--scandef", directory / "recheck" / "resets.scandef",
                        "--spef", f"slow={spef}", "--spef", f"fast={spef}", "--out", directory / "verify", "--jobs", 2)
    (directory / "verify.log").write_text(verify.stdout + verify.stderr)
    assert verify.returncode in (0, 1), f"verify exited {verify.returncode}:\n{verify.stderr[-3000:]}"
    check_ties(routed, directory, "dump_routed", tied_plan["plan"])


def test_lockup_check_passes_the_stitched_latch(tied_plan):
    directory = tied_plan["dir"] / "lockup_check"
    directory.mkdir()
    netlist = directory / "resets.v"
    ihp_case.openroad(f"read_db {{{tied_plan['out'] / 'resets.odb'}}}\nwrite_verilog {{{netlist}}}\n",
                      directory, "write_verilog")
    result = subprocess.run([sys.executable, str(REPO / "measure" / "lockup_check.py"), str(netlist),
                             "--scandef", str(tied_plan["out"] / "resets.scandef"),
                             "--spec", str(tied_plan["dir"] / "spec" / "resets.toml")],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-2000:]
    assert "lockup_check: PASS" in result.stdout and "1 latches on the chains" in result.stdout
