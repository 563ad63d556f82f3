# ------------------------------------------------------------------
# test_clock_source.py  scan links of flops that make a clock
# ------------------------------------------------------------------

import json

import pytest

from synthetic import ROOT_A, ROOT_B, Snapshot, module
from test_functional_rule import Bench, assert_isolated, block, run_repair  # noqa: F401
from test_reorder import chain_order, make_case

SOURCE = "f2_reg"

LEAF_A = "leaf_a/Y rise"
LEAF_B = "leaf_b/Y rise"


def mark(snapshot_data, *names):
    for record in snapshot_data["instances"]:
        record["clock_source"] = record["name"] in names


# ------------------------------------------------------------------
# Snapshot flag
# ------------------------------------------------------------------

def one_flop(flag=None):
    snapshot = Snapshot(chains=1)
    record = snapshot.flop("f0_reg", (20.0, 50.0))
    if flag is not None:
        record["clock_source"] = flag
    return snapshot


def test_snapshot_flag_is_optional(load_snapshot):
    assert "clock_source" not in load_snapshot(one_flop())["instances"][0]
    assert load_snapshot(one_flop(True))["instances"][0]["clock_source"] is True


# Listed miss: a flag that is no boolean passes the snapshot check, and a
# string such as "false" then reads as a clock source.
def test_snapshot_flag_that_is_no_boolean_is_refused(load_snapshot):
    with pytest.raises(module("errors").ToolError, match="clock_source"):
        load_snapshot(one_flop("false"))


# ------------------------------------------------------------------
# Links to isolate
# ------------------------------------------------------------------

def test_links_of_clock_sources_are_picked(block):
    fixes = module("fixes")
    mark(block.snapshot, SOURCE, "f4_reg")
    picked = fixes.clock_source_links(block.links, block.snapshot)
    assert picked == sorted([block.key_to("f3_reg"), "port/scan_out[0]"])


def test_a_flop_without_the_flag_is_no_clock_source(block):
    fixes = module("fixes")
    for record in block.snapshot["instances"]:
        record.pop("clock_source", None)
    assert fixes.clock_source_links(block.links, block.snapshot) == []
    mark(block.snapshot)
    assert fixes.clock_source_links(block.links, block.snapshot) == []


@pytest.mark.parametrize("flag", ["isolated", "flow_cells"])
def test_a_link_already_buffered_is_not_picked_again(block, flag):
    mark(block.snapshot, SOURCE)
    block.link_to("f3_reg")[flag] = True
    assert module("fixes").clock_source_links(block.links, block.snapshot) == []


def crossing(load_spec, load_snapshot):
    """Two trees of one edge on one chain, so that a lockup latch follows the first section."""
    snapshot = Snapshot(chains=1)
    for index in range(3):
        snapshot.flop(f"a{index}_reg", (20.0 + 10.0 * index, 40.0), root=ROOT_A)
        snapshot.flop(f"b{index}_reg", (20.0 + 10.0 * index, 60.0), root=ROOT_B)
    data = load_snapshot(snapshot)
    plan = module("plan").build(data, load_spec(chains=1))
    links = module("fixes").links_from_plan(plan, data)
    latched = [link for link in links if link.get("lockup")]
    assert len(latched) == 1, "the case needs one lockup latch"
    return data, links, latched[0]


# Listed miss: the specification gives every clock source's scan branch an
# isolation buffer, while the code leaves out a branch that ends at a
# lockup latch.
def test_branch_into_a_lockup_latch_is_picked(load_spec, load_snapshot):
    data, links, latched = crossing(load_spec, load_snapshot)
    mark(data, latched["driver"][0])
    assert module("fixes").clock_source_links(links, data) == ["/".join(latched["receiver"])]


def test_crossing_case_has_a_clock_source_before_its_latch(load_spec, load_snapshot):
    # Keeps the case of the listed miss honest: the latch's launcher is a
    # flop of the chain, and a link that it drives elsewhere is picked.
    data, links, latched = crossing(load_spec, load_snapshot)
    launcher = latched["driver"][0]
    assert launcher in {record["name"] for record in data["instances"]}
    other = next(link for link in links if link["driver"][0] != "port" and not link.get("lockup")
                 and link["receiver"][0] != "port")
    mark(data, other["driver"][0])
    assert module("fixes").clock_source_links(links, data) == ["/".join(other["receiver"])]


# ------------------------------------------------------------------
# Isolation at plan
# ------------------------------------------------------------------

def plan_repair(block, bench):
    """repair() as plan calls it: guard band zero, with a buffer on every unbuffered port and clock source."""
    fixes = module("fixes")
    reference = bench.timing([])[1]
    port_buffers = fixes.unbuffered_ports(block.links, block.snapshot) + \
        fixes.clock_source_links(block.links, block.snapshot)
    return run_repair(block, bench, reference=reference, stage="plan", guard=0.0, port_buffers=port_buffers)


def test_plan_isolates_a_clock_source_from_the_start(block):
    mark(block.snapshot, SOURCE)
    key = block.key_to("f3_reg")
    bench = Bench(block)
    result = plan_repair(block, bench)

    assert bench.rounds, "plan timed no fix"
    assert bench.roles(bench.rounds[0], key) == ["isolation"], "the first round must carry the buffer"
    assert_isolated(block, bench, result["edits"], "f3_reg")
    assert bench.roles(result["edits"], key) == ["isolation"]
    assert all(name.startswith("scanstitch_plan_isolation_") for name in
               [edit["name"] for edit in result["edits"] if edit["to"] == block.link_to("f3_reg")["receiver"]])
    others = [other for other in bench.layout(result["edits"])
              if other not in (key, block.key_to("f0_reg"))]
    assert all(not bench.roles(result["edits"], other) for other in others), "only the clock source is isolated"
    assert result["open"] == {}


def test_delay_cells_of_a_clock_source_go_behind_its_buffer(block):
    mark(block.snapshot, SOURCE)
    key = block.key_to("f3_reg")
    bench = Bench(block, hold={key: {"slow": 0.040, "fast": -0.010}})
    result = plan_repair(block, bench)
    roles = bench.roles(result["edits"], key)
    assert roles[0] == "isolation" and roles[1:] and set(roles[1:]) == {"delay"}
    assert_isolated(block, bench, result["edits"], "f3_reg")
    assert result["open"] == {}


def test_plan_leaves_an_unmarked_flop_alone(block):
    # Control for the tests above: the same block without the flag keeps
    # its plain scan load.
    mark(block.snapshot)
    key = block.key_to("f3_reg")
    bench = Bench(block)
    result = plan_repair(block, bench)
    assert bench.roles(result["edits"], key) == []


class Handed(Exception):
    """Stops the plan command where it hands its links to the fixes."""


def planned_buffers(block, tmp_path, monkeypatch):
    """Links that the plan command buffers from the start, on the block's own snapshot."""
    cli, timing, snapshots = module("cli"), module("timing"), module("snapshot")
    snapshot_path = tmp_path / "snapshot_in.json"
    snapshot_path.write_text(json.dumps(block.snapshot))
    database = tmp_path / "input.odb"
    database.write_bytes(b"")

    def timed(session):
        checks = [{"instance": name, "pin": pin, "setup_ns": 1.0, "hold_ns": 1.0}
                  for name, pin in session.job["scan_inputs"]]
        return {"mode": session.job["mode"], "corner": session.job["corner"], "scan_inputs": checks,
                "clock_pins": []}

    def fix_rounds(*arguments, **options):
        raise Handed(arguments[15])

    monkeypatch.setattr(cli, "load_spec", lambda path: block.spec)
    monkeypatch.setattr(snapshots, "take", lambda spec, database, out, work: snapshot_path)
    monkeypatch.setattr(timing, "run_all", lambda sessions, jobs: [timed(session) for session in sessions])
    monkeypatch.setattr(cli.Run, "apply", lambda self, *arguments: None)
    monkeypatch.setattr(cli, "fix_rounds", fix_rounds)
    args = cli.parser().parse_args(["plan", "--spec", str(tmp_path / "spec.toml"), "--db", str(database),
                                    "--out", str(tmp_path / "out")])
    with pytest.raises(Handed) as handed:
        cli.command_plan(args)
    return sorted(handed.value.args[0])


def test_plan_command_buffers_the_clock_source_from_the_start(block, tmp_path, monkeypatch):
    mark(block.snapshot, SOURCE)
    assert planned_buffers(block, tmp_path, monkeypatch) == sorted([block.key_to("f0_reg"), block.key_to("f3_reg")])


def test_plan_command_buffers_only_the_port_without_a_clock_source(block, tmp_path, monkeypatch):
    mark(block.snapshot)
    assert planned_buffers(block, tmp_path, monkeypatch) == [block.key_to("f0_reg")]


# ------------------------------------------------------------------
# Reordering
# ------------------------------------------------------------------

# Two rows of six flops, f and g, alike: a link from leaf_a into leaf_b
# misses hold, and swapping the middle pair of each row clears one link.
PLACES = [("f0", 5.0), ("f1", 15.0), ("f2", 25.0), ("f3", 27.0), ("f4", 37.0), ("f5", 47.0),
          ("g0", 55.0), ("g1", 65.0), ("g2", 75.0), ("g3", 77.0), ("g4", 87.0), ("g5", 95.0)]
LEAVES = dict(zip([name for name, _ in PLACES], [LEAF_A, LEAF_A, LEAF_B, LEAF_A, LEAF_B, LEAF_A] * 2))


def two_rows(load_spec, load_snapshot, *sources):
    case = make_case(load_spec, load_snapshot, PLACES, LEAVES)
    assert chain_order(case.links) == [name for name, _ in PLACES]
    mark(case.snapshot, *sources)
    return case


def pairs(links):
    return {(link["driver"][0], link["receiver"][0]) for link in links}


def test_the_rows_reorder_without_a_clock_source(load_spec, load_snapshot):
    # Control: without a clock source both rows move, and each move clears
    # one link.
    case = two_rows(load_spec, load_snapshot)
    _, new_links, records, _ = case.reorder()
    order = chain_order(new_links)
    assert order[1:5] != ["f1", "f2", "f3", "f4"] and order[7:11] != ["g1", "g2", "g3", "g4"]
    assert ("f2", "f3") not in pairs(new_links) and ("f3", "f4") not in pairs(new_links)
    assert records and records[0]["cleared"] == 2


@pytest.mark.parametrize("source", ["f2", "f3"])
def test_reorder_never_moves_a_clock_source_link(load_spec, load_snapshot, source):
    case = two_rows(load_spec, load_snapshot, source)
    receiver = PLACES[[name for name, _ in PLACES].index(source) + 1][0]
    before = case.below(case.links)
    edits, new_links, records, _ = case.reorder()
    order = chain_order(new_links)

    # The link and the flops at its ends stay
    assert (source, receiver) in pairs(new_links)
    assert order.index(source) == chain_order(case.links).index(source)
    assert order.index(receiver) == chain_order(case.links).index(receiver)
    assert all(edit["from"][0] != source and edit["to"][0] != receiver for edit in edits)
    link = next(link for link in new_links if link["driver"][0] == source)
    assert link["receiver"] == [receiver, "SI"]

    # The other row still moves
    assert order[7:11] != ["g1", "g2", "g3", "g4"]
    assert records and records[0]["cleared"] == 1
    assert case.below(new_links) == before - 1
