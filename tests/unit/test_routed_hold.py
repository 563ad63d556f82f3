# ------------------------------------------------------------------
# test_routed_hold.py  hold pass on the routed, extracted tiny block
# ------------------------------------------------------------------

import json
import re
import shutil
from types import SimpleNamespace

import pytest

from synthetic import module
from test_tiny import TINY_SOURCE, copy_spec, digest, openroad, replay_compare, scanstitch

pytestmark = pytest.mark.openroad

JOBS = 2
CORNERS = ("slow", "fast")
STAGE = "route"
EARLIER_STAGES = ("plan", "cts", "grt")
ERROR_LINE = re.compile(r"^scanstitch: error: (SS-\d{3}): \S", re.MULTILINE)
COMMAND = re.compile(r"^scanstitch::(\w+)\b(.*)$", re.MULTILINE)

# The tiny block's own 15 ps puts one SRAM address pin (14.8 ps at the fast
# corner after extraction) below the band, so the case with nothing below
# it runs at 10 ps. The tiny spec is copied with that band for both cases.
GUARD_NS = 0.010

# One capture flop's clock pin is given this resistance in the extracted
# SPEF. It stands for a clock net that detailed routing made much longer
# than its estimate, and delays that clock pin by about 0.1 ns.
SLOW_CLOCK_OHMS = 200000.0

# ------------------------------------------------------------------
# Routing and extraction
# ------------------------------------------------------------------

ROUTE_SCRIPT = """\
read_db {%(input)s}
set_thread_count %(threads)d
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route
detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -droute_end_iter 30 -verbose 1
check_antennas
puts "routed [design_is_routed]"
write_db {%(output)s}
"""

EXTRACT_SCRIPT = """\
read_db {%(database)s}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef {%(spef)s}
"""

# Instances with placement and dont-touch, pin nets, and every net's wire
# as its length and entry count, or "-" when it has none.
DUMP = r"""
read_db {%s}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set fields [list INST [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
                [$inst getPlacementStatus] [$inst isDoNotTouch]]
  puts [join $fields "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      puts "PIN\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "NET\t[$net getName]\t-"
  } else {
    puts "NET\t[$net getName]\t[$wire length] [$wire count]"
  }
}
"""


def dump(database, directory, name):
    """(instances, pin nets, net wires) of a database."""
    out = openroad(DUMP % database, directory, name)
    instances, pins, nets = {}, {}, {}
    for line in out.splitlines():
        fields = line.split("\t")
        if fields[0] == "INST" and len(fields) == 8:
            instances[fields[1]] = {"master": fields[2], "location": (fields[3], fields[4]),
                                    "orient": fields[5], "status": fields[6], "dont_touch": fields[7]}
        elif fields[0] == "PIN" and len(fields) == 4:
            pins[(fields[1], fields[2])] = fields[3]
        elif fields[0] == "NET" and len(fields) == 3:
            nets[fields[1]] = fields[2]
    assert instances and nets, f"nothing read from {database}"
    return instances, pins, nets


def slow_clock_pin(text, instance, pin, resistance):
    """SPEF text with every resistor on one instance pin set to the given value."""
    numbers = {}
    for number, name in re.findall(r"^\*(\d+) (\S+)$", text, re.MULTILINE):
        numbers[name.replace("\\", "")] = number
    assert instance in numbers, f"{instance} is not in the SPEF name map"
    node = f"*{numbers[instance]}:{pin}"
    lines, section, changed = [], None, 0
    for line in text.splitlines():
        words = line.split()
        if line.startswith("*"):
            section = words[0] if words else None
        elif section == "*RES" and words:
            assert len(words) == 4, f"unparsed SPEF line: {line}"
            if node in words[1:3]:
                line = " ".join(words[:3] + [f"{resistance:g}"])
                changed += 1
        lines.append(line)
    assert changed, f"no resistor of {node} in the SPEF"
    return "\n".join(lines) + "\n"


def plain_link(plan):
    """(driver, receiver) of the first link between two flops of one rising section with no cell on it."""
    carried = {tuple(cell["to"]) for cell in plan.get("added", [])}
    for chain in plan["chains"]:
        for section in chain["sections"]:
            if section["edge"] != "rising" or section["kind"] != "floating":
                continue
            names = [element["name"] for element in section["elements"]]
            for driver, receiver in zip(names, names[1:]):
                if (receiver, "SI") not in carried:
                    return driver, receiver
    raise AssertionError("the tiny plan holds no plain rising link")


# ------------------------------------------------------------------
# Routed case
# ------------------------------------------------------------------

def spef_arguments(spef):
    arguments = []
    for corner in CORNERS:
        arguments += ["--spef", f"{corner}={spef[corner]}"]
    return arguments


def shift_figures(case, spef, tag):
    """Shift and functional sessions of the routed database on one set of SPEF files."""
    timing = module("timing")
    spec = module("spec").load(case.spec)
    snapshot = module("snapshot").load(module("snapshot").take(spec, case.db, case.dir / f"{tag}_snapshot.json",
                                                              case.dir))
    elements, _ = module("classify").classify(snapshot, spec)
    plan = json.loads((case.plan / "plan.json").read_text())
    lockups = [{"name": section["lockup"]["name"], "data": spec.cells["latch_pins"]["data"]}
               for chain in plan["chains"] for section in chain["sections"] if section["lockup"]]
    pins = {**timing.chain_pins(elements, lockups), "hold_limit_ns": GUARD_NS, "other_hold": 1}
    sessions = []
    for mode in ("shift", "functional"):
        sessions += timing.timing_sessions(spec, case.db, pins, mode, "propagated", "spef", case.dir, tag, spef)
    return timing.run_all(sessions, JOBS)


@pytest.fixture(scope="module")
def routed_case(tiny_build, work_dir):
    """The tiny block stitched, detail-routed and extracted, with a plain and a slowed SPEF per corner."""
    directory = work_dir / "routed_hold"
    directory.mkdir()
    placed = directory / "placed.odb"
    shutil.copyfile(tiny_build / "tiny.odb", placed)
    result = scanstitch("plan", "--spec", TINY_SOURCE / "tiny.toml", "--db", placed, "--out", directory / "plan",
                        "--jobs", JOBS)
    assert result.returncode == 0, f"plan exited {result.returncode}:\n{result.stderr[-3000:]}"

    # Detailed route
    routed = directory / "routed.odb"
    log = openroad(ROUTE_SCRIPT % {"input": directory / "plan" / "tiny.odb", "output": routed, "threads": JOBS},
                   directory, "route")
    assert "routed 1" in log, "the tiny block is left with unrouted nets"
    violations = re.findall(r"Number of violations = (\d+)", log)
    assert violations and int(violations[-1]) == 0, "the detailed route ends with DRC violations"

    # Extraction, one file copied for each corner
    extracted = directory / "extracted.spef"
    openroad(EXTRACT_SCRIPT % {"database": routed, "spef": extracted}, directory, "extract")
    text = extracted.read_text()
    assert "*D_NET" in text, "the extraction wrote no net"
    plan = json.loads((directory / "plan" / "plan.json").read_text())
    driver, receiver = plain_link(plan)
    plain, slowed = {}, {}
    for corner in CORNERS:
        plain[corner] = directory / f"{corner}.spef"
        plain[corner].write_text(text)
        slowed[corner] = directory / f"{corner}_slowed.spef"
        slowed[corner].write_text(slow_clock_pin(text, receiver, "CLK", SLOW_CLOCK_OHMS))

    spec = copy_spec(directory / "spec", replace=[("hold_guard_ns  = 0.015", f"hold_guard_ns  = {GUARD_NS}")])
    case = SimpleNamespace(dir=directory, db=routed, plan=directory / "plan",
                           scandef=directory / "plan" / "tiny.scandef", spec=spec, plain=plain, slowed=slowed,
                           driver=driver, receiver=receiver)

    # The plain SPEF must leave nothing below the band, and the slowed one
    # must put the link below it, or the cases below test nothing.
    for result in shift_figures(case, plain, "plain"):
        if result["mode"] == "shift":
            low = [item for item in result["scan_inputs"] if item["hold_ns"] < GUARD_NS]
            assert not low and not result["hold_endpoints"], f"plain SPEF at {result['corner']}: {low[:3]}"
        else:
            assert result["functional"]["other_hold_ns"] <= GUARD_NS, "a functional hold floor applies"
    slowed_hold, case.endpoints = {}, set()
    for result in shift_figures(case, slowed, "slowed"):
        if result["mode"] == "shift":
            slowed_hold.update({result["corner"]: item["hold_ns"] for item in result["scan_inputs"]
                                if item["instance"] == receiver})
            case.endpoints |= {f"{item['instance']}/{item['pin']}" for item in result["hold_endpoints"]}
    assert min(slowed_hold.values()) < GUARD_NS, f"{receiver}/SI holds {slowed_hold} on the slowed SPEF"
    assert case.endpoints, "the slowed SPEF puts no other shift-mode endpoint below the band"
    return case


def run_pass(case, spef, name):
    out = case.dir / name
    before = digest(case.db)
    result = scanstitch("recheck", "--hold-only", "--spec", case.spec, "--db", case.db, "--scandef", case.scandef,
                        *spef_arguments(spef), "--out", out, "--jobs", JOBS)
    (case.dir / f"{name}.log").write_text(result.stdout + result.stderr)
    return SimpleNamespace(result=result, out=out, before=before, after=digest(case.db))


@pytest.fixture(scope="module")
def slowed_pass(routed_case):
    return run_pass(routed_case, routed_case.slowed, "slowed_pass")


@pytest.fixture(scope="module")
def plain_pass(routed_case):
    return run_pass(routed_case, routed_case.plain, "plain_pass")


def outputs(run):
    result = run.result
    assert result.returncode in (0, 1), f"the routed pass exited {result.returncode}:\n{result.stderr[-3000:]}"
    report = json.loads((run.out / "report.json").read_text())
    changes = (run.out / "changes.tcl").read_text()
    return report, changes


def carries_stage(report):
    """True when the report names the route stage outside its cell names."""
    def values(item):
        if isinstance(item, dict):
            for key, value in item.items():
                if key != "added":
                    yield from values(value)
        elif isinstance(item, list):
            for value in item:
                yield from values(value)
        else:
            yield item
    return STAGE in list(values(report))


# ------------------------------------------------------------------
# A link below the band
# ------------------------------------------------------------------

def test_routed_pass_puts_a_delay_cell_on_the_slowed_link(routed_case, slowed_pass):
    report, changes = outputs(slowed_pass)
    assert report["command"] == "recheck"
    link = f"{routed_case.receiver}/SI"
    cells = [cell for cell in report["added"] if cell.get("link") == link]
    assert cells, f"no cell was added on {link}: {report['added']}"
    assert all(cell["role"] == "delay" for cell in cells), cells
    assert link not in [item["pin"] for item in report["open"]], report["open"]
    inserted = re.findall(r"^scanstitch::insert -role delay .* -to \{(\S+) SI\}", changes, re.MULTILINE)
    assert routed_case.receiver in inserted


def test_routed_pass_fixes_other_endpoints_below_the_band(routed_case, slowed_pass):
    # The slowed clock pin also takes the flop's data input below the band.
    report, _ = outputs(slowed_pass)
    fixed = {cell["link"] for cell in report["added"] if cell["role"] == "hold"}
    listed = {item["pin"] for item in report["open"]}
    assert f"{routed_case.receiver}/D" in routed_case.endpoints
    for pin in sorted(routed_case.endpoints):
        assert pin in fixed or pin in listed, f"{pin} is below the band and neither fixed nor listed as open"


def test_routed_pass_names_its_stage(routed_case, slowed_pass):
    report, changes = outputs(slowed_pass)
    begins = [options for name, options in COMMAND.findall(changes) if name == "begin"]
    assert begins and all(re.search(r"-stage route\b", options) for options in begins), begins
    assert carries_stage(report), "the report does not name the route stage"

    # Cell names carry the stage and clash with nothing already there
    instances, _, _ = dump(routed_case.db, routed_case.dir, "dump_input")
    for cell in report["added"]:
        assert re.fullmatch(r"scanstitch_route_[a-z]+_\d+", cell["name"]), cell["name"]
        assert cell["name"] not in instances, f"{cell['name']} already exists in the input database"
        assert not any(cell["name"].startswith(f"scanstitch_{stage}_") for stage in EARLIER_STAGES)
    named = re.findall(r"^scanstitch::insert .*?-name (\S+)", changes, re.MULTILINE)
    assert sorted(named) == sorted(cell["name"] for cell in report["added"])

    # Sessions of the fix rounds carry the stage as well
    sessions = [path.name for path in (slowed_pass.out / "sessions").glob("*.json")]
    rounds = [name for name in sessions if re.fullmatch(r"route_round\d+_shift_(slow|fast)\.json", name)]
    assert rounds, f"no fix round of the route stage among {sorted(sessions)[:10]}"
    assert not [name for name in sessions if re.match(r"(plan|cts|grt)_round", name)]


def test_routed_pass_places_its_cells_legally(routed_case, slowed_pass):
    report, _ = outputs(slowed_pass)
    output = slowed_pass.out / "tiny.odb"
    before, _, _ = dump(routed_case.db, routed_case.dir, "dump_before")
    after, _, _ = dump(output, routed_case.dir, "dump_after")
    added = {cell["name"] for cell in report["added"]}
    assert set(after) - set(before) == added
    assert not set(before) - set(after), "the pass removed instances"
    for name in added:
        assert after[name]["status"] in ("PLACED", "LOCKED", "FIRM"), f"{name} is {after[name]['status']}"
        assert after[name]["dont_touch"] == "1", f"{name} is not dont-touch"
    for name, record in before.items():
        assert after[name] == record, f"{name} moved or changed: {record} to {after[name]}"
    openroad(f"read_db {{{output}}}\ncheck_placement -verbose\n", routed_case.dir, "check_placement")


def test_routed_pass_cell_sits_ahead_of_the_scan_input(routed_case, slowed_pass):
    report, _ = outputs(slowed_pass)
    _, pins, _ = dump(slowed_pass.out / "tiny.odb", routed_case.dir, "dump_path")
    _, old_pins, _ = dump(routed_case.db, routed_case.dir, "dump_path_before")
    source = old_pins[(routed_case.driver, "QN")]
    assert pins[(routed_case.driver, "QN")] == source
    added = {cell["name"] for cell in report["added"]}

    # Back from the scan input through the added cells to the driver's net
    net = pins[(routed_case.receiver, "SI")]
    passed = []
    while net != source:
        drivers = [name for (name, pin), other in pins.items() if other == net and name in added and pin == "Y"]
        assert len(drivers) == 1, f"net {net} into {routed_case.receiver}/SI has drivers {drivers}"
        passed.append(drivers[0])
        net = pins[(drivers[0], "A")]
        assert len(passed) <= len(added), "the path loops"
    assert passed, f"{routed_case.receiver}/SI is still on the driver's net"


def test_routed_pass_adds_no_wire(routed_case, slowed_pass):
    outputs(slowed_pass)
    _, old_pins, old_nets = dump(routed_case.db, routed_case.dir, "dump_wires_before")
    _, pins, nets = dump(slowed_pass.out / "tiny.odb", routed_case.dir, "dump_wires_after")
    new = sorted(set(nets) - set(old_nets))
    assert new, "the pass created no net"
    routed = [name for name in new if nets[name] != "-"]
    assert not routed, f"new nets carry wire: {routed}"
    gained = [name for name in old_nets if old_nets[name] == "-" and nets.get(name, "-") != "-"]
    assert not gained, f"nets gained wire: {gained}"

    # Nets whose pins did not change keep their routes
    members, old_members = {}, {}
    for (name, pin), net in pins.items():
        members.setdefault(net, set()).add((name, pin))
    for (name, pin), net in old_pins.items():
        old_members.setdefault(net, set()).add((name, pin))
    for net, wire in old_nets.items():
        if net in nets and members.get(net) == old_members.get(net):
            assert nets[net] == wire, f"the wire of {net} changed from {wire} to {nets[net]}"


def test_routed_pass_leaves_its_input_alone(slowed_pass, plain_pass):
    for run in (slowed_pass, plain_pass):
        outputs(run)
        assert run.after == run.before, "the pass changed its input database"


# ------------------------------------------------------------------
# Replay of the list
# ------------------------------------------------------------------

@pytest.mark.parametrize("mode", ["strict", "drop"])
def test_routed_pass_list_replays_on_its_input(mode, routed_case, slowed_pass):
    report, _ = outputs(slowed_pass)
    directory = routed_case.dir / f"replay_{mode}"
    directory.mkdir(exist_ok=True)
    database = directory / "input.odb"
    shutil.copyfile(routed_case.db, database)
    extra = ["--drop"] if mode == "drop" else []
    result = scanstitch("replay", "--db", database, "--changes", slowed_pass.out / "changes.tcl",
                        "--out", directory / "out", *extra)
    log = result.stdout + result.stderr
    (directory / "replay.log").write_text(log)
    assert result.returncode == 0, f"{mode} replay exited {result.returncode}:\n{log[-3000:]}"
    counts = re.search(r"scanstitch: applied (\d+), skipped (\d+)", log)
    assert counts and int(counts.group(2)) == 0 and int(counts.group(1)) > 0, log[-3000:]

    compared = replay_compare(directory / "out" / "tiny.odb", slowed_pass.out / "tiny.odb", directory / "compare.json")
    assert compared.returncode == 0, compared.stdout[-3000:] + compared.stderr[-3000:]
    found = json.loads((directory / "compare.json").read_text())["counts"]
    assert found["added_cells"] >= len(report["added"]) > 0, found


# ------------------------------------------------------------------
# Nothing below the band
# ------------------------------------------------------------------

def test_routed_pass_with_nothing_below_the_band(routed_case, plain_pass):
    report, changes = outputs(plain_pass)
    assert plain_pass.result.returncode == 0, plain_pass.result.stderr[-3000:]
    assert report["status"] == "ok"
    assert report["added"] == [] and report["open"] == []
    assert report["functional_floors"] == []
    assert carries_stage(report), "the report does not name the route stage"
    commands = [name for name, _ in COMMAND.findall(changes)]
    assert commands and commands[0] == "begin" and set(commands) <= {"begin", "commit"}, commands
    assert re.search(r"^scanstitch::begin .*-stage route\b", changes, re.MULTILINE)

    before = dump(routed_case.db, routed_case.dir, "dump_plain_before")
    after = dump(plain_pass.out / "tiny.odb", routed_case.dir, "dump_plain_after")
    assert after == before, "a database with nothing below the band must pass through unchanged"


# ------------------------------------------------------------------
# Argument rules
# ------------------------------------------------------------------

BAD_SPEF = ["no_hold_only", "missing_corner", "unknown_corner", "missing_file", "not_corner_file"]


@pytest.mark.parametrize("case", BAD_SPEF)
def test_routed_pass_bad_spef(case, routed_case):
    directory = routed_case.dir / f"bad_{case}"
    directory.mkdir(exist_ok=True)
    database = directory / "input.odb"
    shutil.copyfile(routed_case.db, database)
    before = digest(database)
    spef = spef_arguments(routed_case.plain)
    hold_only = ["--hold-only"]
    named = []
    if case == "no_hold_only":
        hold_only = []
        named = ["--spef"]
    elif case == "missing_corner":
        spef = ["--spef", f"slow={routed_case.plain['slow']}"]
        named = ["fast"]
    elif case == "unknown_corner":
        spef += ["--spef", f"typical={routed_case.plain['slow']}"]
        named = ["typical"]
    elif case == "missing_file":
        spef = ["--spef", f"slow={routed_case.plain['slow']}", "--spef", f"fast={directory / 'no_such.spef'}"]
        named = ["no_such.spef", "fast"]
    else:
        spef = ["--spef", f"slow={routed_case.plain['slow']}", "--spef", "fast"]
        named = ["--spef"]

    out = directory / "out"
    result = scanstitch("recheck", *hold_only, "--spec", routed_case.spec, "--db", database,
                        "--scandef", routed_case.scandef, *spef, "--out", out, "--jobs", JOBS)
    (directory / "run.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 2, f"{case} exited {result.returncode}:\n{result.stderr[-3000:]}"
    found = ERROR_LINE.search(result.stderr)
    assert found, f"no error line in:\n{result.stderr[-3000:]}"
    if case in ("missing_corner", "missing_file", "not_corner_file"):
        assert found.group(1) == "SS-102", result.stderr[-3000:]
    line = result.stderr[found.start():].splitlines()[0]
    assert any(word in line for word in named), f"the error names none of {named}: {line}"
    assert digest(database) == before, "bad input must leave the database untouched"
    assert not (out / "changes.tcl").exists(), "bad input must write no change list"
    assert not (out / "tiny.odb").exists(), "bad input must write no database"
