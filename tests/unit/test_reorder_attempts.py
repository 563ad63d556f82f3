# ------------------------------------------------------------------
# test_reorder_attempts.py  recheck reordering attempts against functional setup
# ------------------------------------------------------------------

import json
import re
from copy import deepcopy
from pathlib import Path
from types import SimpleNamespace

import pytest

from synthetic import module

CORNERS = ("slow", "fast")
GUARD = 0.015
MARGIN_NS = 0.045
INPUT_DB = "input.odb"

# Functional setup slack of the scan outputs, in ns
WORST_NS = 0.020
HEALTHY_NS = 0.500

# Setup that a new order takes from its drivers, in ns. A costly order pulls
# the section's first flop from the worst slack 12 ps deeper at the slow
# corner. A harmless one takes 0.8 ps there, within timer noise, and 40 ps
# from a second flop that stays far outside the near-critical band.
COST_NS = 0.012
NOISE_NS = 0.0008
FAR_LOSS_NS = 0.040

# Hold figures of the new links, in ns
PREDICTED_NS = 0.020
TIMED_NS = 0.018


# ------------------------------------------------------------------
# Fake block
# ------------------------------------------------------------------

class Block:
    """One chain of floating sections, three flops each, and a fake timer.

    costly maps the set of sections whose links a database changes to the
    set of sections whose first flop then loses setup into the band. The
    fake reorder swaps the first two flops of every section it may touch
    and leaves the settled ones, which have no hold to clear, alone. The
    fake database holds what the applied change list links.
    """

    def __init__(self, sections, costly, settled=()):
        self.sections = list(sections)
        self.costly = costly
        self.settled = set(settled)
        self.skips = []
        self.applied = []
        self.timed = []
        self.databases = {INPUT_DB: {}}
        self.input = None

        self.plan = {"format": "scanstitch-plan 1", "design": "unit", "chains": [{
            "name": "chain0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "length": 3 * len(self.sections),
            "sections": [{"name": name, "kind": "floating", "lockup": None,
                          "elements": [{"name": flop, "scan_in": "SI", "scan_out": "QN"}
                                       for flop in self.flops(name)]}
                         for name in self.sections]}]}
        self.links = []
        driver = ["port", "scan_in[0]"]
        for name in self.sections:
            for flop in self.flops(name):
                self.links.append(self.link(name, driver, [flop, "SI"]))
                driver = [flop, "QN"]
        self.links.append(self.link(self.sections[-1], driver, ["port", "scan_out[0]"]))
        self.section_of = {tuple(link["receiver"]): link["section"] for link in self.links}

    @staticmethod
    def flops(section):
        return [f"{section}_f{index}" for index in range(3)]

    @staticmethod
    def link(section, driver, receiver):
        return {"chain": "chain0", "section": section, "driver": list(driver), "receiver": list(receiver),
                "cells": [], "isolated": False, "flow_cells": False,
                "driver_location": [0.0, 0.0], "receiver_location": [0.0, 0.0]}

    # Database steps

    def trace(self, snapshot, entries, spec):
        return deepcopy(self.plan), deepcopy(self.links)

    def apply(self, database, changes, output, work, name, drop=None):
        assert database.name == INPUT_DB, "every attempt must start from the input database"
        text = changes.read_text()
        moved = re.findall(r"^scanstitch::link -from \{(\S+) (\S+)\} -to \{(\S+) (\S+)\}", text, re.MULTILINE)
        self.databases[output.name] = {(receiver, pin): (driver, out) for driver, out, receiver, pin in moved}
        output.write_bytes(b"")
        self.applied.append(output)
        return {"added": [], "applied": len(moved), "skipped": 0, "skipped_commands": []}, None

    # Reordering

    def hold_model(self, results, links):
        assert results is self.input["shift"], "the hold model must come from the input's shift timing"
        return SimpleNamespace(links=links)

    def reorder(self, plan, links, snapshot, model, guard, skip=()):
        self.skips.append(sorted(skip))
        edits, records, predicted = [], [], {}
        new_links = list(links)
        for section in plan["chains"][0]["sections"]:
            name = section["name"]
            if name in skip or name in self.settled:
                continue
            first, second, last = self.flops(name)
            indices = [index for index, link in enumerate(links) if link["section"] == name]
            entry = links[indices[0]]["driver"]
            order = [(entry, [second, "SI"]), ([second, "QN"], [first, "SI"]), ([first, "QN"], [last, "SI"])]
            for index, (driver, receiver) in zip(indices, order):
                new_links[index] = {**links[index], "driver": list(driver), "receiver": list(receiver)}
                edits.append({"cmd": "link", "from": list(driver), "to": list(receiver), "expect": "-"})
                predicted["/".join(receiver)] = PREDICTED_NS
            section["elements"] = [section["elements"][1], section["elements"][0], section["elements"][2]]
            records.append({"section": name, "moves": 1, "cleared": 1, "wire_um": 0.4})
        return edits, new_links, records, predicted

    # Timer

    def changed(self, database):
        return {self.section_of[(receiver, "SI")] for receiver, _ in self.databases[Path(database).name]}

    def timing(self, database):
        changed = self.changed(database)
        losing = self.costly(changed)
        shift, functional = [], []
        for corner in CORNERS:
            outputs, inputs = [], []
            for name in self.sections:
                first, second, last = self.flops(name)
                slacks = {first: WORST_NS, second: HEALTHY_NS, last: HEALTHY_NS}
                if name in losing and corner == "slow":
                    slacks[first] -= COST_NS
                elif name in changed and corner == "slow":
                    slacks[first] -= NOISE_NS
                if name in changed:
                    slacks[second] -= FAR_LOSS_NS
                for flop, slack in slacks.items():
                    outputs.append({"instance": flop, "pin": "QN", "setup_ns": slack, "hold_ns": 0.050})
                    inputs.append({"instance": flop, "pin": "SI", "setup_ns": 1.0,
                                   "hold_ns": TIMED_NS if name in changed else 0.030})
            shift.append({"corner": corner, "mode": "shift", "scan_inputs": inputs, "clock_pins": [],
                          "worst_setup_ns": 1.0, "worst_hold_ns": min(item["hold_ns"] for item in inputs)})
            functional.append({"corner": corner, "mode": "functional", "scan_inputs": [], "clock_pins": [],
                               "worst_setup_ns": min(item["setup_ns"] for item in outputs), "worst_hold_ns": 0.050,
                               "functional": {"wns_ns": 0.0, "tns_ns": 0.0, "worst_hold_ns": 0.050,
                                              "scan_outputs": outputs, "failing_endpoints": []}})
        return {"shift": shift, "functional": functional}

    def timing_round(self, run, spec, database, pins, clocks, parasitics, tag, spef=None,
                     modes=("shift", "functional")):
        assert set(modes) == {"shift", "functional"}, "a new order must be timed in both modes"
        self.timed.append(tag)
        results = self.timing(database)
        if tag == "input":
            self.input = results
        return results


def sections(count):
    return [f"sec{index}" for index in range(1, count + 1)]


def cascade(count):
    """Section k of the first count costs when reordered while none before it is."""
    def costly(changed):
        return {name for index, name in enumerate(sections(count)) if name in changed
                and not changed & set(sections(index))}
    return costly


@pytest.fixture
def faked(load_spec, monkeypatch):
    """Put a Block's trace, hold model, reorder, database and timer in place, and give the spec."""
    def install(block):
        cli = module("cli")
        monkeypatch.setattr(module("recheck"), "trace", block.trace)
        monkeypatch.setattr(module("recheck"), "HoldModel", block.hold_model)
        monkeypatch.setattr(module("recheck"), "reorder", block.reorder)
        monkeypatch.setattr(module("timing"), "apply_changes", block.apply)
        monkeypatch.setattr(cli, "timing_round", block.timing_round)
        spec = load_spec(chains=1)
        spec.functional["margin_ns"] = MARGIN_NS
        return spec
    return install


@pytest.fixture
def attempt(faked, tmp_path):
    """Run reorder_rounds on a Block."""
    def run(block):
        cli = module("cli")
        spec = faked(block)
        runner = cli.Run(SimpleNamespace(out=tmp_path / "out", jobs=1), spec.design)
        runner.prepare()
        block.input = block.timing(INPUT_DB)
        outcome = cli.reorder_rounds(runner, spec, "cts", tmp_path / INPUT_DB, {}, [], {}, "placement",
                                     block.input, GUARD)
        names = ("plan", "links", "text", "moved", "offended", "results", "database", "check")
        return SimpleNamespace(**dict(zip(names, outcome)))
    return run


@pytest.fixture
def recheck_report(faked, monkeypatch, tmp_path):
    """Run the recheck command on a Block and return its report and change list."""
    def run(block):
        cli = module("cli")
        spec = faked(block)
        database = tmp_path / INPUT_DB
        database.write_bytes(b"")
        elements = [{"name": flop, "scan_in": "SI", "scan_out": "QN", "clock": "scan_clk", "edge": "rising",
                     "liberty_edge": "rising"} for name in block.sections for flop in block.flops(name)]

        def fix_rounds(run, spec, stage, base_db, base_text, links, snapshot, plan, pins, clocks, parasitics,
                       initial, *rest, **options):
            return {"edits": [], "added": [], "open": {}, "database": None,
                    "shift": initial["shift"], "functional": initial["functional"]}

        # Inputs, nets and hold fixes
        monkeypatch.setattr(cli, "load_spec", lambda path: spec)
        monkeypatch.setattr(cli, "read_scandef", lambda path: [])
        monkeypatch.setattr(module("snapshot"), "take", lambda *arguments: tmp_path / "snapshot.json")
        monkeypatch.setattr(module("snapshot"), "load", lambda path: {})
        monkeypatch.setattr(module("classify"), "classify", lambda snapshot, spec: (deepcopy(elements), []))
        monkeypatch.setattr(module("classify"), "groups", lambda elements: [])
        monkeypatch.setattr(module("classify"), "scan_masters", lambda elements: [])
        monkeypatch.setattr(module("classify"), "held_pins", lambda elements: [])
        monkeypatch.setattr(module("timing"), "chain_pins", lambda elements, lockups=(): {})
        monkeypatch.setattr(module("recheck"), "reordered_nets", lambda links, snapshot, nets: {})
        monkeypatch.setattr(module("fixes"), "link_nets", lambda links, snapshot: {})
        monkeypatch.setattr(cli, "fix_rounds", fix_rounds)

        # Chain table and SCANDEF
        monkeypatch.setattr(module("plan"), "estimated_wire", lambda plan, snapshot: {})
        monkeypatch.setattr(module("report"), "chain_table", lambda plan, wire: [])
        monkeypatch.setattr(module("scandef"), "write", lambda plan: "")

        out = tmp_path / "recheck"
        args = SimpleNamespace(spec=tmp_path / "spec.toml", db=database, out=out, jobs=1,
                               scandef=tmp_path / "in.scandef", hold_only=False, no_reorder=False)
        cli.command_recheck(args)
        return SimpleNamespace(report=json.loads((out / "report.json").read_text()),
                               text=(out / "report.txt").read_text(), changes=(out / "changes.tcl").read_text())
    return run


def linked_sections(block, text):
    receivers = re.findall(r"^scanstitch::link -from \{\S+ \S+\} -to \{(\S+) SI\}", text, re.MULTILINE)
    return {block.section_of[(receiver, "SI")] for receiver in receivers}


def orders(plan):
    return {section["name"]: [element["name"] for element in section["elements"]]
            for section in plan["chains"][0]["sections"]}


def assert_unchanged(block, result):
    assert result.text == ""
    assert result.links == block.links and orders(result.plan) == orders(block.plan)
    assert result.results is block.input and result.database is None and result.check is None


# ------------------------------------------------------------------
# Attempts
# ------------------------------------------------------------------

def test_harmless_order_is_kept_on_the_first_attempt(attempt):
    block = Block(sections(3), lambda changed: set())
    result = attempt(block)
    assert block.skips == [[]] and len(block.timed) == 1
    assert linked_sections(block, result.text) == set(sections(3))
    assert [record["section"] for record in result.moved] == sections(3)
    assert result.offended == []
    assert result.database == block.applied[0]
    assert result.results == block.timing(block.applied[0])
    assert orders(result.plan)["sec1"] == ["sec1_f1", "sec1_f0", "sec1_f2"]
    assert result.check == {"links": 9, "mean_error_ns": pytest.approx(PREDICTED_NS - TIMED_NS),
                            "worst_optimism_ns": pytest.approx(PREDICTED_NS - TIMED_NS),
                            "worst_pessimism_ns": pytest.approx(PREDICTED_NS - TIMED_NS),
                            "cleared_but_below": 0}


def test_costly_section_is_left_out_and_the_others_keep_their_order(attempt):
    block = Block(sections(4), lambda changed: {"sec2"} & changed)
    result = attempt(block)
    assert block.skips == [[], ["sec2"]] and len(block.timed) == 2
    assert result.text != ""
    assert linked_sections(block, result.text) == {"sec1", "sec3", "sec4"}
    assert [record["section"] for record in result.moved] == ["sec1", "sec3", "sec4"]
    assert all("note" not in record for record in result.moved)
    assert result.offended == ["sec2"]
    assert result.database == block.applied[1]
    assert orders(result.plan)["sec2"] == block.flops("sec2")
    assert result.check["links"] == 9


def test_new_costly_sections_each_attempt_still_end_reordered(attempt):
    block = Block(sections(5), cascade(3))
    assert module("cli").REORDER_ATTEMPTS >= 4, "the case needs four attempts"
    result = attempt(block)
    assert block.skips == [[], ["sec1"], ["sec1", "sec2"], ["sec1", "sec2", "sec3"]]
    assert len(block.timed) == 4
    assert linked_sections(block, result.text) == {"sec4", "sec5"}
    assert [record["section"] for record in result.moved] == ["sec4", "sec5"]
    assert result.offended == ["sec1", "sec2", "sec3"]
    assert result.database == block.applied[-1]


def test_costs_up_to_the_attempt_limit_reorder_nothing(attempt):
    limit = module("cli").REORDER_ATTEMPTS
    block = Block(sections(limit + 1), cascade(limit))
    result = attempt(block)
    assert len(block.timed) == limit
    assert block.skips == [sections(count) for count in range(limit)]
    assert_unchanged(block, result)

    # Every section tried is named, the costly ones among those kept for their own cost
    assert result.offended == sections(limit)
    assert [record["section"] for record in result.moved] == [f"sec{limit + 1}"]
    for record in result.moved:
        assert record["moves"] == 0 and "functional setup" in record["note"]
    assert {record["section"] for record in result.moved} | set(result.offended) == set(sections(limit + 1))


def test_cost_only_in_sections_already_left_out_stops_the_attempts(attempt):
    # sec1 loses setup once any order changes, its own or not
    block = Block(sections(4), lambda changed: {"sec1"} if changed else set())
    result = attempt(block)
    assert block.skips == [[], ["sec1"]] and len(block.timed) == 2
    assert_unchanged(block, result)
    assert result.offended == ["sec1"]
    assert [record["section"] for record in result.moved] == ["sec2", "sec3", "sec4"]
    for record in result.moved:
        assert record["moves"] == 0 and "functional setup" in record["note"]


def test_cost_in_a_section_never_reordered_is_not_charged_to_it(attempt):
    # sec3 has nothing to clear, and its first flop loses setup once sec1 or sec2 moves
    block = Block(sections(3), lambda changed: {"sec3"} if changed else set(), settled={"sec3"})
    result = attempt(block)
    assert len(block.timed) == 1, f"attempts timed: {block.timed}"
    assert "sec3" not in result.offended
    assert all(record["section"] != "sec3" for record in result.moved)


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def test_report_lists_the_costly_section_as_kept(recheck_report):
    block = Block(sections(4), lambda changed: {"sec2"} & changed)
    result = recheck_report(block)
    assert linked_sections(block, result.changes) == {"sec1", "sec3", "sec4"}
    rows = {row["section"]: row for row in result.report["reordered"]}
    assert sorted(rows) == sections(4)
    for name in ("sec1", "sec3", "sec4"):
        assert rows[name]["moves"] > 0 and "note" not in rows[name]
    assert rows["sec2"]["moves"] == 0 and "functional setup" in rows["sec2"]["note"]
    assert result.report["reorder_check"]["links"] == 9
    assert "sec2: 0 moves (kept its order" in result.text


def test_report_names_every_section_tried_when_attempts_run_out(recheck_report):
    limit = module("cli").REORDER_ATTEMPTS
    block = Block(sections(limit + 1), cascade(limit))
    result = recheck_report(block)
    assert linked_sections(block, result.changes) == set()
    rows = result.report["reordered"]
    assert sorted(row["section"] for row in rows) == sorted(sections(limit + 1))
    for row in rows:
        assert row["moves"] == 0 and "functional setup" in row["note"], row
    assert "reorder_check" not in result.report
