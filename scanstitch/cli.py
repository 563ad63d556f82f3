# ------------------------------------------------------------------
# cli.py  scanstitch commands, options and exit status
# ------------------------------------------------------------------

import argparse
import json
import re
import shutil
import sys
import time
import traceback
from contextlib import contextmanager
from pathlib import Path

from . import __version__
from . import changelist, classify, fixes, latches, recheck, report, scandef, timing
from . import plan as plans
from . import snapshot as snapshots
from . import spec as specs
from .errors import InputError, ScanstitchError, ToolError

OUTPUTS = ("snapshot.json", "plan.json", "DESIGN.scandef", "changes.tcl", "report.json", "report.txt",
           "DESIGN.odb")


# ------------------------------------------------------------------
# Options
# ------------------------------------------------------------------

def parser():
    top = argparse.ArgumentParser(prog="scanstitch", description="Placement-aware scan stitcher.")
    top.add_argument("--version", action="version", version=f"scanstitch {__version__}")
    commands = top.add_subparsers(dest="command", required=True)

    def common(command, spec=True):
        if spec:
            command.add_argument("--spec", required=True, type=Path, help="the block's DFT spec")
        command.add_argument("--db", required=True, type=Path, help="the input database (.odb)")
        command.add_argument("--out", required=True, type=Path, help="output folder")
        command.add_argument("--jobs", type=int, default=4, help="OpenROAD sessions run side by side")

    plan = commands.add_parser("plan", help="stitch a placed block")
    common(plan)
    plan.add_argument("--seed", type=Path, help="an earlier SCANDEF whose chain membership seeds the partition")

    again = commands.add_parser("recheck", help="reorder and fix hold on the built clock tree")
    common(again)
    again.add_argument("--scandef", required=True, type=Path, help="the SCANDEF of the previous stage")
    again.add_argument("--hold-only", action="store_true", help="delay cells only, on global-route parasitics")
    again.add_argument("--no-reorder", action="store_true", help="keep the SCANDEF's order and fix hold by cells alone")
    again.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                       help="with --hold-only: extracted parasitics of one corner of a routed database")

    verify = commands.add_parser("verify", help="report a routed and extracted block")
    common(verify)
    verify.add_argument("--scandef", required=True, type=Path, help="the SCANDEF of the last stage")
    verify.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of one corner")

    replay = commands.add_parser("replay", help="apply a change list to a database")
    common(replay, spec=False)
    replay.add_argument("--changes", required=True, type=Path, help="the change list")
    replay.add_argument("--drop", action="store_true", help="apply what still matches and report the rest")
    return top


# ------------------------------------------------------------------
# Run folder and steps
# ------------------------------------------------------------------

class Run:
    def __init__(self, args, design):
        self.design = design
        self.out = args.out.resolve()
        self.work = self.out / "sessions"
        self.jobs = max(1, args.jobs)
        self.times = {}
        self.placed = {}
        self.spef = {}
        self.rewired = {}

    def apply(self, database, changes, output, name):
        """Apply a change list and keep the legalized location of every added cell
        and the nets whose pins it changed."""
        result, _ = timing.apply_changes(database, changes, output, self.work, name)
        self.placed[str(output)] = {cell["name"]: cell["location"] for cell in result["added"]}
        self.rewired[str(output)] = result.get("rewired_nets", [])
        return result

    def prepare(self):
        self.out.mkdir(parents=True, exist_ok=True)
        for name in OUTPUTS:
            path = self.output(name)
            if path.exists():
                path.unlink()
        if self.work.exists():
            shutil.rmtree(self.work)
        self.work.mkdir()

    def output(self, name):
        return self.out / name.replace("DESIGN", self.design)

    @contextmanager
    def step(self, name):
        started = time.monotonic()
        try:
            yield
        finally:
            self.times[name] = round(self.times.get(name, 0.0) + time.monotonic() - started, 1)


def load_spec(path):
    return specs.load(str(path))


def check_database(path):
    if not path.is_file():
        raise InputError("SS-102", f"database {path} is missing or unreadable")
    return path.resolve()


def spef_files(options, spec):
    """{corner: path} from --spef options; every corner of the spec needs exactly one readable file."""
    spef = {}
    names = [corner["name"] for corner in spec.corners]
    for item in options:
        if "=" not in item:
            raise InputError("SS-102", f"--spef {item} is not CORNER=FILE")
        corner, path = item.split("=", 1)
        if corner not in names:
            raise InputError("SS-102", f"--spef names corner {corner}, which the DFT spec does not have")
        if corner in spef:
            raise InputError("SS-102", f"--spef gives corner {corner} twice")
        spef[corner] = Path(path).resolve()
    for corner in names:
        path = spef.get(corner)
        if path is None or not path.is_file():
            raise InputError("SS-102", f"no readable SPEF for corner {corner}")
    return spef


def read_scandef(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError("SS-106", f"SCANDEF {path} cannot be read ({error.strerror})")
    try:
        return scandef.read(text)
    except ScanstitchError:
        raise
    except Exception as error:
        raise InputError("SS-106", f"SCANDEF {path} does not parse ({error})")


def batch_of(text):
    """The commands of a change list without the runtime at its top."""
    match = re.search(r"^scanstitch::begin\b", text, re.MULTILINE)
    if not match:
        raise ToolError("change list holds no scanstitch::begin")
    return text[match.start():]


def delay_table(spec):
    corner = spec.corner("fast") or spec.corners[0]
    return fixes.liberty_delays(corner["liberty"], spec.cells["delay"], spec.cells["buffer_pins"])


def place_added(plan, locations):
    """Legalized locations of the added cells, where the final database has them."""
    for record in plan.get("added", []):
        if record["name"] in locations:
            record["location"] = locations[record["name"]]
    for chain in plan["chains"]:
        for section in chain["sections"]:
            latch = section["lockup"]
            if latch and latch["name"] in locations:
                latch["location"] = locations[latch["name"]]


def unchecked_name(pin):
    if pin.startswith("port/"):
        return f"the hop into scan-out port {pin[5:]}"
    return f"scan input {pin}"


def tool_names(snapshot, plan):
    names = [cell["name"] for cell in snapshot.get("path_cells", []) if cell["tool"]]
    names += [record["name"] for record in plan.get("added", [])]
    return names


def timing_round(run, spec, database, pins, clocks, parasitics, tag, spef=None, modes=("shift", "functional")):
    sessions = []
    spef = spef or getattr(run, "spef", None)
    rewired = getattr(run, "rewired", {}).get(str(database), [])
    for mode in modes:
        sessions += timing.timing_sessions(spec, database, pins, mode, clocks, parasitics, run.work, tag, spef,
                                           rewired)
    results = timing.run_all(sessions, run.jobs)
    by_mode = {mode: [result for result in results if result["mode"] == mode] for mode in modes}
    return by_mode


def fix_rounds(run, spec, stage, base_db, base_text, links, snapshot, plan, pins, clocks, parasitics,
               initial, guard, hold_only, nets=None, port_buffers=(), floors=None):
    """Setup, hold and isolation cells on the links; returns repair()'s result."""
    if nets is None:
        nets = fixes.link_nets(links, snapshot)
    counter = {"round": 0}

    def run_round(edits):
        counter["round"] += 1
        number = counter["round"]
        text = changelist.write(spec.design, stage, edits)
        if base_text:
            text = base_text + "\n" + batch_of(text)
        changes = run.work / f"{stage}_round{number}.tcl"
        changes.write_text(text)
        database = run.work / f"{stage}_round{number}.odb"
        with run.step("fixes"):
            run.apply(base_db, changes, database, f"{stage}_round{number}_apply")
        with run.step("fix timing"):
            results = timing_round(run, spec, database, pins, clocks, parasitics, f"{stage}_round{number}")
        return results["shift"], results["functional"], database

    port_guard = spec.shift["port_hold_guard_ns"] if guard else None
    return fixes.repair(spec, links, nets, tool_names(snapshot, plan), stage, initial, run_round, guard,
                        hold_only, delay_table(spec), port_buffers, port_guard, floors)


# ------------------------------------------------------------------
# plan
# ------------------------------------------------------------------

def command_plan(args):
    spec = load_spec(args.spec)
    latches.check(spec)
    database = check_database(args.db)
    run = Run(args, spec.design)
    run.prepare()
    data = report.new_report("plan", spec.design)

    with run.step("snapshot"):
        snapshot_path = snapshots.take(spec, database, run.output("snapshot.json").resolve(), run.work)
        snapshot = snapshots.load(snapshot_path)
    seed = read_scandef(args.seed) if args.seed else None
    with run.step("plan"):
        plan = plans.build(snapshot, spec, seed)
        elements, excluded = classify.classify(snapshot, spec)
    data["excluded"] = excluded
    data["groups"] = classify.groups(elements)
    data["scan_masters"] = classify.scan_masters(elements)
    data["held_pins"] = classify.held_pins(elements)

    edits = changelist.plan_edits(plan, snapshot)
    stitch_text = changelist.write(spec.design, "plan", edits)
    changes = run.output("changes.tcl")
    changes.write_text(stitch_text)

    stitched = run.work / "stitched.odb"
    # The unstitched reference is timed with its cells in the orientation
    # that the plan's list leaves them (an empty list of stage plan turns
    # mirrored cells only), so that a slack loss compares like with like.
    reference = run.work / "reference.odb"
    reference_list = run.work / "reference_list.tcl"
    reference_list.write_text(changelist.write(spec.design, "plan", []))
    with run.step("stitch"):
        run.apply(database, changes.resolve(), stitched, "stitch")
        run.apply(database, reference_list.resolve(), reference, "reference")

    lockups = [{"name": section["lockup"]["name"], "data": section["lockup"]["pins"]["data"]}
               for chain in plan["chains"] for section in chain["sections"] if section["lockup"]]
    pins = timing.chain_pins(elements, lockups)
    with run.step("placement timing"):
        sessions = timing.timing_sessions(spec, reference, timing.chain_pins(elements), "functional", "ideal",
                                          "placement", run.work, "input")
        sessions += timing.timing_sessions(spec, stitched, pins, "shift", "ideal", "placement", run.work, "stitched")
        sessions += timing.timing_sessions(spec, stitched, pins, "functional", "ideal", "placement", run.work,
                                           "stitched")
        results = timing.run_all(sessions, run.jobs)
    before = [result for result in results[:len(spec.corners)]]
    shift = [result for result in results[len(spec.corners):] if result["mode"] == "shift"]
    functional = [result for result in results[len(spec.corners):] if result["mode"] == "functional"]

    missing = timing.unchecked(shift, elements)
    if missing:
        data["unchecked"] = missing
        raise InputError("SS-108", f"{unchecked_name(missing[0])} carries no setup or no hold check in the shift mode"
                                   + (f" ({len(missing)} in all)" if len(missing) > 1 else ""))
    timing.check_sense(shift, elements)

    links = fixes.links_from_plan(plan, snapshot)
    initial = {"shift": shift, "functional": functional, "reference": before}
    # A scan-in port that drives no buffer of its own gets one, as the flow's
    # other ports have, so that no port meets a flop directly. A clock
    # source's scan branch gets one too, so that no new order or delay cell
    # on its link can move the clock that it makes.
    isolated = fixes.unbuffered_ports(links, snapshot) + fixes.clock_source_links(links, snapshot)
    outcome = fix_rounds(run, spec, "plan", database, stitch_text, links, snapshot, plan, pins, "ideal",
                         "placement", initial, 0.0, False, fixes.planned_nets(links, snapshot), isolated)
    final_db = stitched
    if outcome["edits"]:
        text = stitch_text + "\n" + batch_of(changelist.write(spec.design, "plan", outcome["edits"]))
        changes.write_text(text)
        final_db = outcome["database"]
        plan["added"] = plan.get("added", []) + outcome["added"]

    place_added(plan, run.placed.get(str(final_db), {}))
    data["timing"] = (timing.mode_summary(outcome["shift"]) + timing.mode_summary(outcome["functional"]))
    for entry in timing.mode_summary(before):
        entry["mode"] = "functional_unstitched"
        data["timing"].append(entry)
    limits = fixes.band_limits(timing.worst_setup(before), spec.functional["margin_ns"])
    data["functional_cost"] = fixes.band_losses(timing.output_slacks(before),
                                                timing.output_slacks(outcome["functional"]), limits)
    data["unchecked"] = timing.unchecked(outcome["shift"], elements)
    data["open"] = [{"pin": pin, "reason": reason} for pin, reason in sorted(outcome["open"].items())]
    data["added"] = plan.get("added", [])
    data["scan_out_hops"] = timing.hop_table(outcome["shift"], spec.chains, outcome["added"])
    wire = plans.estimated_wire(plan, snapshot)
    data["chains"] = report.chain_table(plan, wire)
    data["balance"] = report.balance(plan)
    if "seed" in plan:
        data["seed"] = {"file": str(args.seed), **plan["seed"]}

    run.output("DESIGN.scandef").write_text(scandef.write(plan))
    run.output("plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    shutil.copyfile(final_db, run.output("DESIGN.odb"))
    data["runtime_s"] = run.times
    report.write(report.settle(data), run.out)
    return 1 if data["status"] == "findings" else 0


# ------------------------------------------------------------------
# recheck
# ------------------------------------------------------------------

# Each attempt after the first leaves out the sections whose new order cost
# functional setup in the one before, and is timed again in both modes.
REORDER_ATTEMPTS = 6


def reorder_rounds(run, spec, stage, database, snapshot, entries, pins, parasitics, results, guard):
    """Reorder floating sections; a section whose new order costs functional setup keeps its old one.

    Returns (plan, links, change-list text, moves, sections kept, results,
    database, check of the predicted slacks against the timer's).
    """
    reference = timing.output_slacks(results["functional"])
    limits = fixes.band_limits(timing.worst_setup(results["functional"]), spec.functional["margin_ns"])
    skip = set()
    offended = []
    tried = set()
    for attempt in range(REORDER_ATTEMPTS):
        plan, links = recheck.trace(snapshot, entries, spec)
        with run.step("reorder"):
            model = recheck.HoldModel(results["shift"], links)
            edits, new_links, moved, predicted = recheck.reorder(plan, links, snapshot, model, guard, skip)
        if not edits:
            return plan, links, "", [], offended, results, None, None
        changed = {record["section"] for record in moved}
        tried |= changed
        text = changelist.write(spec.design, stage, edits)
        path = run.work / f"reorder{attempt}.tcl"
        path.write_text(text)
        reordered = run.work / f"reorder{attempt}.odb"
        with run.step("reorder"):
            run.apply(database, path, reordered, f"reorder{attempt}_apply")
        with run.step("timing"):
            after = timing_round(run, spec, reordered, pins, "propagated", parasitics, f"reorder{attempt}")
        offenders = fixes.functional_offenders(reference, timing.output_slacks(after["functional"]), new_links,
                                               limits)
        if not offenders:
            return (plan, new_links, text, moved, offended, after, reordered,
                    recheck.prediction_check(predicted, after["shift"], guard))
        # A cost is charged to a section that this attempt reordered; one
        # found elsewhere has no section to leave out, so reordering stops.
        costly = {link["section"] for link in new_links if fixes.receiver_key(link) in offenders} & changed
        if not costly:
            break
        skip |= costly
        offended = sorted(skip)

    # Every attempt still cost setup somewhere, so no section is reordered.
    plan, links = recheck.trace(snapshot, entries, spec)
    withdrawn = [{"section": section, "moves": 0,
                  "note": "kept its order, since reordering was withdrawn after %d attempts that cost "
                          "functional setup" % (attempt + 1)}
                 for section in sorted(tried - skip)]
    return plan, links, "", withdrawn, offended, results, None, None


def command_recheck(args):
    spec = load_spec(args.spec)
    options = getattr(args, "spef", None) or []
    if options and not args.hold_only:
        raise InputError("SS-113", "--spef is taken only with --hold-only")
    database = check_database(args.db)
    entries = read_scandef(args.scandef)
    spef = spef_files(options, spec) if options else {}
    run = Run(args, spec.design)
    run.spef = spef
    run.prepare()
    if spef:
        stage, parasitics = "route", "spef"
    elif args.hold_only:
        stage, parasitics = "grt", "global_routing"
    else:
        stage, parasitics = "cts", "placement"
    data = report.new_report("recheck", spec.design)
    data["stage"] = stage
    guard = spec.shift["hold_guard_ns"]

    with run.step("snapshot"):
        snapshot = snapshots.load(snapshots.take(spec, database, run.output("snapshot.json").resolve(), run.work))
        elements, excluded = classify.classify(snapshot, spec)
        plan, links = recheck.trace(snapshot, entries, spec)
    data["excluded"] = excluded
    data["groups"] = classify.groups(elements)
    members = {element["name"] for chain in plan["chains"] for section in chain["sections"]
               for element in section["elements"]}
    elements = [element for element in elements if element["name"] in members]
    data["scan_masters"] = classify.scan_masters(elements)
    data["held_pins"] = classify.held_pins(elements)
    lockups = [{"name": section["lockup"]["name"], "data": section["lockup"]["pins"]["data"]}
               for chain in plan["chains"] for section in chain["sections"] if section["lockup"]]
    pins = timing.chain_pins(elements, lockups)
    if args.hold_only:
        pins["hold_limit_ns"] = guard

    reordering = not args.hold_only and not args.no_reorder
    figures = {"other_hold": 1} if args.hold_only else {}
    if reordering:
        figures = {"link_figures": 1,
                   "link_outputs": [[element["name"], element["scan_out"], element["clock"], element["liberty_edge"]]
                                    for element in elements]}
    with run.step("timing"):
        results = timing_round(run, spec, database, {**pins, **figures}, "propagated", parasitics, "input")
    unedited = results["functional"]
    missing = timing.unchecked(results["shift"], elements)
    if missing:
        data["unchecked"] = missing
        raise InputError("SS-108", f"{unchecked_name(missing[0])} carries no setup or no hold check in the shift mode"
                                   + (f" ({len(missing)} in all)" if len(missing) > 1 else ""))
    timing.check_sense(results["shift"], elements)

    base_text = ""
    reordered = None
    shift, functional = results["shift"], results["functional"]
    nets = fixes.link_nets(links, snapshot)
    if reordering:
        outcome = reorder_rounds(run, spec, stage, database, snapshot, entries, pins, parasitics, results, guard)
        plan, links, base_text, moved, offended, after, reordered, check = outcome
        if base_text:
            shift, functional = after["shift"], after["functional"]
            nets = recheck.reordered_nets(links, snapshot, fixes.link_nets(links, snapshot))
        data["reordered"] = moved + [{"section": section, "moves": 0,
                                      "note": "kept its order, since the new one cost functional setup"}
                                     for section in offended]
        if check:
            data["reorder_check"] = check

    # Other shift-mode hold endpoints below the guard band get delay cells
    # ahead of their pins. They are timed again with their own slacks in
    # both modes first, so that the functional rule has a reference.
    skipped = {}
    if args.hold_only:
        pins.pop("hold_limit_ns")
        extra, extra_nets, skipped = fixes.endpoint_links(timing.hold_endpoints(shift))
        if extra:
            links = links + extra
            nets = {**nets, **extra_nets}
            # Their drivers are watched too, since a hold cell loads the
            # driver's net and so its other endpoints.
            drivers = {tuple(link["driver"]): link["driver"] for link in extra if link["driver"][0] != "port"}
            pins["endpoint_pins"] = [link["receiver"] for link in extra] + list(drivers.values())
            back_pins = {"back_endpoints": [link["receiver"] for link in extra],
                         "back_limit_ns": guard + fixes.BACK_SITE_MARGIN_NS}
            with run.step("timing"):
                results = timing_round(run, spec, database, {**pins, **back_pins, "other_hold": 1}, "propagated",
                                       parasitics, "endpoints")
            shift, functional = results["shift"], results["functional"]

            # Any endpoint may lose its fix to the functional rule, so the
            # sites further back on its hold paths are timed as well.
            sought = [fixes.receiver_key(link) for link in extra]
            back, back_nets, back_skipped = fixes.back_links(timing.back_sites(shift), sought)
            data["back_sites"] = [{"endpoint": endpoint,
                                   "sites": sorted(fixes.receiver_key(link) for link in back
                                                   if link["back_of"] == endpoint)}
                                  for endpoint in sought]
            # A site that cannot take cells matters only where its endpoint
            # is fixed at its back sites.
            found = timing.back_sites(shift)
            site_owner = {pin: endpoint for endpoint in sought for pin in found.get(endpoint, {})}
            if back:
                links = links + back
                nets = {**nets, **back_nets}
                watched = {tuple(pin): pin for pin in pins["endpoint_pins"]}
                for link in back:
                    watched.setdefault(tuple(link["receiver"]), link["receiver"])
                    watched.setdefault(tuple(link["driver"]), link["driver"])
                pins["endpoint_pins"] = list(watched.values())
                with run.step("timing"):
                    results = timing_round(run, spec, database, {**pins, "other_hold": 1}, "propagated",
                                           parasitics, "sites")
                shift, functional = results["shift"], results["functional"]

    # The hold pass holds every scan input's functional hold slack at the
    # worst of the block's other endpoints, so that no scan link sets the
    # block's functional hold WNS.
    floors = fixes.functional_floors(functional, guard) if args.hold_only else None
    if args.hold_only:
        data["functional_floors"] = [{"corner": corner, "floor_ns": value} for corner, value in sorted(floors.items())]

    initial = {"shift": shift, "functional": functional, "reference": None}
    outcome = fix_rounds(run, spec, stage, database, base_text, links, snapshot, plan, pins, "propagated",
                         parasitics, initial, guard, args.hold_only, nets, floors=floors)
    if base_text and not outcome["edits"]:
        final_text = base_text
        final_db = reordered
    elif outcome["edits"]:
        final_text = (base_text + "\n" + batch_of(changelist.write(spec.design, stage, outcome["edits"]))
                      if base_text else changelist.write(spec.design, stage, outcome["edits"]))
        final_db = outcome["database"]
    else:
        final_text = changelist.write(spec.design, stage, [])
        final_db = database
    run.output("changes.tcl").write_text(final_text)
    plan["added"] = outcome["added"]
    place_added(plan, run.placed.get(str(final_db), {}))

    bands = {fixes.receiver_key(link): fixes.link_guard(link, guard, spec.shift["port_hold_guard_ns"])
             for link in links}
    data["timing"] = (timing.mode_summary(outcome["shift"], guard, bands)
                      + timing.mode_summary(outcome["functional"]))
    data["unchecked"] = timing.unchecked(outcome["shift"], elements)
    limits = fixes.band_limits(timing.worst_setup(unedited), spec.functional["margin_ns"])
    data["functional_cost"] = fixes.band_losses(timing.output_slacks(unedited),
                                                timing.output_slacks(outcome["functional"]), limits)
    data["open"] += [{"pin": pin, "reason": reason}
                     for pin, reason in sorted({**skipped, **outcome["open"]}.items())]
    moved = set(outcome.get("moved", []))
    if args.hold_only and extra:
        skipped.update({pin: reason for pin, reason in back_skipped.items() if site_owner.get(pin) in moved})
    for row in data.get("back_sites", []):
        row["moved"] = row["endpoint"] in moved
    data["added"] = outcome["added"]
    data["scan_out_hops"] = timing.hop_table(outcome["shift"], spec.chains, outcome["added"])
    if spef:
        data["parasitics"] = timing.parasitics_table(outcome["shift"] + outcome["functional"])
    data["chains"] = report.chain_table(plan, plans.estimated_wire(plan, snapshot))
    data["balance"] = report.balance(plan)
    if not args.hold_only:
        run.output("DESIGN.scandef").write_text(scandef.write(plan))
    run.output("plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    shutil.copyfile(final_db, run.output("DESIGN.odb"))
    data["runtime_s"] = run.times
    report.write(report.settle(data), run.out)
    return 1 if data["status"] == "findings" else 0


# ------------------------------------------------------------------
# verify
# ------------------------------------------------------------------

def command_verify(args):
    spec = load_spec(args.spec)
    database = check_database(args.db)
    entries = read_scandef(args.scandef)
    spef = spef_files(args.spef, spec)
    run = Run(args, spec.design)
    run.prepare()
    data = report.new_report("verify", spec.design)
    guard = 0.0

    with run.step("snapshot"):
        snapshot = snapshots.load(snapshots.take(spec, database, run.work / "snapshot.json", run.work))
        elements, excluded = classify.classify(snapshot, spec)
        plan, _ = recheck.trace(snapshot, entries, spec)
    data["excluded"] = excluded
    data["groups"] = classify.groups(elements)
    members = {element["name"] for chain in plan["chains"] for section in chain["sections"]
               for element in section["elements"]}
    elements = [element for element in elements if element["name"] in members]
    data["scan_masters"] = classify.scan_masters(elements)
    data["held_pins"] = classify.held_pins(elements)
    lockups = [{"name": section["lockup"]["name"], "data": section["lockup"]["pins"]["data"]}
               for chain in plan["chains"] for section in chain["sections"] if section["lockup"]]
    pins = timing.chain_pins(elements, lockups)
    with run.step("timing"):
        results = timing_round(run, spec, database, pins, "propagated", "spef", "verify", spef)
    timing.check_sense(results["shift"], elements)
    data["timing"] = (timing.mode_summary(results["shift"], guard)
                      + timing.mode_summary(results["functional"]))
    data["unchecked"] = timing.unchecked(results["shift"], elements)
    violating = sorted({pin for entry in data["timing"] if entry["mode"] == "shift"
                        for pin in entry.get("violating", [])})
    data["open"] = [{"pin": pin, "reason": "shift violation after extraction"} for pin in violating]
    data["scan_out_hops"] = timing.hop_table(results["shift"], spec.chains)
    data["parasitics"] = timing.parasitics_table(results["shift"] + results["functional"])
    data["chains"] = report.chain_table(plan, plans.estimated_wire(plan, snapshot))
    data["balance"] = report.balance(plan)
    data["runtime_s"] = run.times
    report.write(report.settle(data), run.out)
    return 1 if data["status"] == "findings" else 0


# ------------------------------------------------------------------
# replay
# ------------------------------------------------------------------

def command_replay(args):
    database = check_database(args.db)
    try:
        text = args.changes.read_text()
    except OSError as error:
        raise InputError("SS-110", f"change list {args.changes} cannot be read ({error.strerror})")
    match = re.search(r"^scanstitch::begin\s+-design\s+(\S+)", text, re.MULTILINE)
    if not match:
        raise InputError("SS-110", f"change list {args.changes} holds no scanstitch::begin")
    run = Run(args, match.group(1).strip("{}"))
    run.prepare()
    output = run.output("DESIGN.odb")
    try:
        result, _ = timing.apply_changes(database, args.changes.resolve(), output, run.work, "replay",
                                         drop=args.drop)
    except ScanstitchError:
        if output.exists():
            output.unlink()
        raise
    for item in result["skipped_commands"]:
        print(f"scanstitch: skipped: {item['command']}: {item['reason']}")
    print(f"scanstitch: applied {result['applied']}, skipped {result['skipped']}")

    data = report.new_report("replay", run.design)
    data["replay"] = report.replay_table(result, args.changes, args.drop)
    if data["replay"]["top"] != run.design:
        print(f"scanstitch: note: the database's top is {data['replay']['top']}, the list's {run.design}")
    for pin in data["replay"]["open_latch_pins"]:
        print(f"scanstitch: warning: latch pin {pin} is left on no net")
    data["status"] = "findings" if result["skipped"] or data["replay"]["open_latch_pins"] else "ok"
    report.write(data, run.out)
    return 1 if data["status"] == "findings" else 0


# ------------------------------------------------------------------
# Entry
# ------------------------------------------------------------------

COMMANDS = {"plan": command_plan, "recheck": command_recheck, "verify": command_verify, "replay": command_replay}


def error_report(args, error):
    out = getattr(args, "out", None)
    if out is None or not Path(out).is_dir():
        return
    design = "unknown"
    try:
        if getattr(args, "spec", None):
            design = load_spec(args.spec).design
    except ScanstitchError:
        pass
    data = report.new_report(args.command, design)
    data["status"] = "error"
    data["error"] = str(error)
    try:
        report.write(data, out)
    except OSError:
        pass


def main(argv=None):
    args = parser().parse_args(argv)
    try:
        status = COMMANDS[args.command](args)
        # A run that ends with findings says so, since its exit status alone
        # does not tell what was found.
        summary = Path(args.out) / "report.txt"
        if status == 1 and summary.is_file():
            print(f"scanstitch: {summary.read_text().splitlines()[0]} (see {summary})")
        return status
    except InputError as error:
        print(f"scanstitch: error: {error.code}: {error.text}", file=sys.stderr)
        # Bad input leaves no database behind, scratch copies included.
        for path in (Path(args.out) / "sessions").glob("*.odb"):
            path.unlink()
        error_report(args, error)
        return 2
    except ToolError as error:
        print(f"scanstitch: error: {error.text}", file=sys.stderr)
        error_report(args, error)
        return 3
    except Exception as error:
        print(f"scanstitch: error: internal: {type(error).__name__}: {error}", file=sys.stderr)
        sessions = Path(args.out) / "sessions"
        if sessions.is_dir():
            (sessions / "traceback.txt").write_text(traceback.format_exc())
        error_report(args, error)
        return 3
