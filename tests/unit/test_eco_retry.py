# ------------------------------------------------------------------
# test_eco_retry.py  eco route retries on pins without access
# ------------------------------------------------------------------

import contextlib
import json
from pathlib import Path

import pytest

from test_eco_stage import fake_block, tool_variant

EXTRACT_STEM = "5_2_eco_extract"
ROUTE_STEM = "5_2_eco_route"
PIN_LIST = "eco_access_pins.txt"

PIN_A = "u_a/SE"
PIN_B = "u_p0.u_egress_fifo.storage[16][3]/SE"
PIN_C = "u_c/SI"
PIN_D = "u_p1.u_ingress_fifo.storage[0][9]/SE"
PIN_E = "u_e/D"
PIN_F = "u_f/SE"

ADDED = [{"name": "scanstitch_hold_0", "location": [12.5, 30.24]},
         {"name": "scanstitch_hold_1", "location": [40.0, 18.9]}]
REWIRED = ["net_link_3", "net_link_7"]

SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "header_parser_small"
*DIVIDER /
*DELIMITER :
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 net_link_3

*D_NET *1 0.0012
*CONN
*END
"""

DEF = """VERSION 5.8 ;
DESIGN header_parser_small ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
- net_link_3 ( u_a SI ) + ROUTED Metal2 ( 0 0 ) ( %d 0 ) ;
- net_other ( u_b SI ) + ROUTED Metal2 ( 0 0 ) ( 5000 0 ) ;
END NETS
END DESIGN
"""

ANTENNA_MESSAGE = ("eco_route: 1 nets over an antenna ratio after the repair rounds: net_sel_12; "
                   "the layout goes on to signoff's antenna check")


def access_rounds():
    rounds = getattr(tool_variant, "ECO_ACCESS_ROUNDS", None)
    if not isinstance(rounds, int):
        pytest.fail("flow/tool_variant.py has no ECO_ACCESS_ROUNDS")
    return rounds


def stop(*pins):
    """A detailed route that stops on DRT-1231 at the given pins."""
    return {"pins": list(pins), "warnings": []}


def routed(*warnings):
    """A detailed route that ends with a routed database."""
    return {"pins": None, "warnings": list(warnings)}


# ------------------------------------------------------------------
# OpenROAD stand-in
# ------------------------------------------------------------------

class EcoSessions:
    """Answers the eco stage's extraction and route sessions from a list of route outcomes."""

    def __init__(self, variant, outcomes):
        self.variant = variant
        self.outcomes = list(outcomes)
        self.runs = []
        self.logs = []
        self.extractions = 0
        self.slot_held = False

    def run_script(self, script, stem, environment):
        log = self.variant.logs / ("%s.log" % stem)
        if stem == EXTRACT_STEM:
            assert Path(script) == tool_variant.ECO_EXTRACT_TCL, script
            Path(environment["ECO_SPEF"]).write_text(SPEF)
            log.write_text("extraction done\n")
            self.extractions += 1
            return
        assert stem == ROUTE_STEM and Path(script) == tool_variant.ECO_ROUTE_TCL, (script, stem)
        assert self.slot_held, "an eco route ran outside a detailed-routing slot"
        if not self.outcomes:
            pytest.fail("the eco route was run %d times, more than the case plans" % (len(self.runs) + 1))

        outcome = self.outcomes.pop(0)
        self.runs.append(dict(environment))
        number = len(self.runs)
        Path(environment["ECO_BEFORE_DEF"]).write_text(DEF % 4000)
        lines = ["eco route run %d" % number]
        lines += ["[WARNING FLW-0996] %s" % message for message in outcome["warnings"]]
        if outcome["pins"] is not None:
            lines += ["[ERROR DRT-1231] Pin %s does not have access point" % pin for pin in outcome["pins"]]
            lines.append("Error: eco_route.tcl, 74 detailed_route stopped")
        else:
            Path(environment["ECO_AFTER_DEF"]).write_text(DEF % 4000)
            Path(environment["ECO_RESULT"]).write_text(json.dumps({"added": ADDED, "rewired_nets": REWIRED}))
            Path(environment["ECO_OUTPUT"]).write_text("eco route run %d" % number)
            lines.append("eco route done")
        text = "\n".join(lines) + "\n"
        self.logs.append(text)
        log.write_text(text)

    @contextlib.contextmanager
    def route_slot(self, label, *args, **kwargs):
        assert not self.slot_held, "the eco stage asked for a second slot while holding one"
        self.slot_held = True
        try:
            yield None
        finally:
            self.slot_held = False

    def pins_given(self):
        return [run.get("ECO_ACCESS_PINS", "") for run in self.runs]


def refuse(command, *args, **kwargs):
    pytest.fail("the eco stage ran %s, which this test stands in for" % command)


@pytest.fixture
def eco(tmp_path, monkeypatch):
    """Runs the eco stage of a tool variant against a planned list of route outcomes."""
    monkeypatch.setenv("ROUTE_SLOTS", "0")
    monkeypatch.setattr(tool_variant.subprocess, "run", refuse)
    variant = tool_variant.Variant(fake_block(tmp_path), 1)
    (variant.results / "5_2_route_unfixed.odb").write_text("detailed route")

    def scanstitch(stage, command, out, *options):
        assert (stage, command) == ("eco", "recheck") and "--hold-only" in options, (stage, command, options)
        out.mkdir(parents=True, exist_ok=True)
        (out / "changes.tcl").write_text("# routed hold pass\n")
        parasitics = [{"mode": "shift", "corner": corner["name"], "unannotated_nets": [], "missing_from_spef": []}
                      for corner in variant.block.spec["corner"]]
        (out / "report.json").write_text(json.dumps({"status": "clean", "added": ADDED,
                                                     "parasitics": parasitics}))
        return "clean"

    def start(outcomes):
        sessions = EcoSessions(variant, outcomes)
        monkeypatch.setattr(variant, "scanstitch", scanstitch)
        monkeypatch.setattr(variant, "run_script", sessions.run_script)
        monkeypatch.setattr(tool_variant.flow, "route_slot", sessions.route_slot)
        return variant, sessions

    return start


def run_failing(variant):
    with pytest.raises(SystemExit) as stopped:
        variant.run_stage("eco")
    assert "incremental route" in str(stopped.value), stopped.value
    assert not (variant.results / "5_2_route.odb").exists(), "a failed eco stage left 5_2_route.odb"


def listed_pins(variant):
    path = variant.reports / PIN_LIST
    assert path.is_file(), "no %s in %s" % (PIN_LIST, variant.reports)
    return path.read_text().split()


def attempt_log(variant, number):
    path = variant.logs / ("5_2_eco_route_attempt%d.log" % number)
    assert path.is_file(), "the log of stopped run %d was not kept as %s" % (number, path.name)
    return path.read_text()


def kept_logs(variant):
    return [path.read_text() for path in sorted(variant.logs.glob("5_2_eco_route*.log"))]


# ------------------------------------------------------------------
# Retries
# ------------------------------------------------------------------

def test_access_rounds_allow_four_more_runs():
    assert access_rounds() == 4


def test_clean_route_runs_once(eco, capsys):
    variant, sessions = eco([routed()])
    variant.run_stage("eco")
    assert len(sessions.runs) == 1 and sessions.extractions == 1
    assert sessions.pins_given() == [""]
    assert (variant.results / "5_2_route.odb").read_text() == "eco route run 1"
    assert not list(variant.logs.glob("5_2_eco_route_attempt*.log"))
    assert "warning" not in capsys.readouterr().out.lower()


def test_one_pin_routed_again(eco):
    variant, sessions = eco([stop(PIN_A), routed()])
    variant.run_stage("eco")

    assert len(sessions.runs) == 2
    assert sessions.pins_given() == ["", PIN_A]
    assert listed_pins(variant) == [PIN_A]
    assert attempt_log(variant, 1) == sessions.logs[0]
    assert "DRT-1231] Pin %s" % PIN_A in attempt_log(variant, 1)
    assert (variant.results / "5_2_route.odb").read_text() == "eco route run 2"

    # The retry routes the same list, only with the pins added
    first, second = ({key: value for key, value in run.items() if key != "ECO_ACCESS_PINS"}
                     for run in sessions.runs)
    assert first == second


def test_new_pins_accumulate_in_order(eco):
    pins = [PIN_C, PIN_A, PIN_B]
    variant, sessions = eco([stop(pin) for pin in pins] + [routed()])
    variant.run_stage("eco")

    assert len(sessions.runs) == 4
    assert sessions.pins_given() == [" ".join(pins[:count]) for count in range(4)]
    assert listed_pins(variant) == pins
    for number, pin in enumerate(pins, 1):
        assert "DRT-1231] Pin %s " % pin in attempt_log(variant, number)
    assert not (variant.logs / "5_2_eco_route_attempt4.log").exists()
    assert (variant.results / "5_2_route.odb").read_text() == "eco route run 4"


def test_every_pin_of_a_stopped_run_is_routed_again(eco):
    variant, sessions = eco([stop(PIN_B), stop(PIN_D, PIN_A), routed()])
    variant.run_stage("eco")

    assert len(sessions.runs) == 3
    given = sessions.pins_given()
    assert given[:2] == ["", PIN_B]
    third = given[2].split(" ")
    assert third[0] == PIN_B and sorted(third[1:]) == sorted([PIN_D, PIN_A]), given[2]
    assert listed_pins(variant) == third


def test_old_pin_beside_a_new_one_goes_on(eco):
    variant, sessions = eco([stop(PIN_A), stop(PIN_A, PIN_C), routed()])
    variant.run_stage("eco")

    assert len(sessions.runs) == 3
    assert sessions.pins_given() == ["", PIN_A, "%s %s" % (PIN_A, PIN_C)]
    assert listed_pins(variant) == [PIN_A, PIN_C]


# ------------------------------------------------------------------
# End of the retries
# ------------------------------------------------------------------

def test_same_pin_again_stops_the_retries(eco):
    variant, sessions = eco([stop(PIN_A), stop(PIN_A), routed()])
    run_failing(variant)

    assert len(sessions.runs) == 2, "the route was run again although no new pin was named"
    assert sessions.outcomes == [routed()]
    assert listed_pins(variant) == [PIN_A]
    assert attempt_log(variant, 1) == sessions.logs[0]
    assert sessions.logs[1] in kept_logs(variant), "the last stopped run's log was not kept"


def test_stop_without_a_named_pin_is_not_retried(eco):
    variant, sessions = eco([stop(), routed()])
    run_failing(variant)

    assert len(sessions.runs) == 1
    assert not (variant.logs / "5_2_eco_route_attempt1.log").exists()
    assert sessions.logs[0] in kept_logs(variant)


def test_retries_end_after_the_access_rounds(eco):
    rounds = access_rounds()
    pins = ["u_%d/SE" % number for number in range(rounds + 3)]
    variant, sessions = eco([stop(pin) for pin in pins] + [routed()])
    run_failing(variant)

    assert len(sessions.runs) == 1 + rounds
    assert sessions.pins_given() == [" ".join(pins[:count]) for count in range(1 + rounds)]
    for number in range(1, rounds + 1):
        assert attempt_log(variant, number) == sessions.logs[number - 1]
    assert sessions.logs[rounds] in kept_logs(variant), "the last stopped run's log was not kept"


def test_pins_of_the_last_stopped_run_are_listed(eco):
    rounds = access_rounds()
    pins = ["u_%d/SE" % number for number in range(rounds + 1)]
    variant, sessions = eco([stop(pin) for pin in pins])
    run_failing(variant)

    assert len(sessions.runs) == 1 + rounds
    assert listed_pins(variant) == pins


@pytest.mark.parametrize("rounds, completes", [(1, False), (2, False), (3, True)])
def test_access_rounds_bound_three_retries(eco, monkeypatch, rounds, completes):
    monkeypatch.setattr(tool_variant, "ECO_ACCESS_ROUNDS", rounds)
    pins = [PIN_A, PIN_B, PIN_C]
    variant, sessions = eco([stop(pin) for pin in pins] + [routed()])
    if completes:
        variant.run_stage("eco")
        assert (variant.results / "5_2_route.odb").read_text() == "eco route run 4"
    else:
        run_failing(variant)
    assert len(sessions.runs) == min(1 + rounds, 4)


def test_clean_route_leaves_no_earlier_pin_list(eco):
    variant, sessions = eco([routed()])
    (variant.reports / PIN_LIST).write_text("%s\n" % PIN_F)
    variant.run_stage("eco")

    path = variant.reports / PIN_LIST
    assert not path.exists() or PIN_F not in path.read_text().split(), \
        "%s still names %s, which this route never named" % (PIN_LIST, PIN_F)


# ------------------------------------------------------------------
# Antenna warning
# ------------------------------------------------------------------

def warnings_printed(output):
    return [line for line in output.splitlines() if "warning" in line.lower()]


def test_antenna_warning_is_printed_and_the_stage_goes_on(eco, capsys):
    variant, sessions = eco([routed(ANTENNA_MESSAGE)])
    variant.run_stage("eco")

    assert (variant.results / "5_2_route.odb").read_text() == "eco route run 1"
    printed = warnings_printed(capsys.readouterr().out)
    assert any("net_sel_12" in line for line in printed), printed


def test_antenna_warning_after_a_retry(eco, capsys):
    variant, sessions = eco([stop(PIN_E), routed(ANTENNA_MESSAGE)])
    variant.run_stage("eco")

    assert len(sessions.runs) == 2
    printed = warnings_printed(capsys.readouterr().out)
    assert any("net_sel_12" in line for line in printed), printed


def test_printed_antenna_warning_keeps_its_code(eco, capsys):
    variant, sessions = eco([routed(ANTENNA_MESSAGE)])
    variant.run_stage("eco")

    printed = warnings_printed(capsys.readouterr().out)
    assert any("FLW-0996" in line and "net_sel_12" in line for line in printed), printed
