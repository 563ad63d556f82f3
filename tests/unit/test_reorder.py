# ------------------------------------------------------------------
# test_reorder.py  post-tree hold model and reordering moves
# ------------------------------------------------------------------

import itertools

import pytest

from synthetic import ROOT_A, ROOT_B, Snapshot, module

GUARD = 0.015

# Corner scale of every delay, and the fake timer's figures in ns
CORNERS = {"slow": 1.6, "fast": 1.0}
CLOCK_TO_OUTPUT = 0.030
LOAD_NS_PER_UM = 0.0005
WIRE_NS_PER_UM = 0.0001
HOLD_REQUIREMENT = 0.010
PIN_OFFSET = 0.005

# Clock tree: node, parent, early and late arrival at the fast corner
TREE = {
    "scan_clk rise":      (None,               0.000, 0.000),
    "trunk/Y rise":       ("scan_clk rise",    0.100, 0.110),
    "leaf_a/Y rise":      ("trunk/Y rise",     0.150, 0.165),
    "leaf_b/Y rise":      ("trunk/Y rise",     0.180, 0.198),
    "leaf_n/Y fall":      ("scan_clk fall",    5.150, 5.165),
    "scan_clk fall":      (None,               5.000, 5.000),
}


# ------------------------------------------------------------------
# Fake timer
# ------------------------------------------------------------------

class Timer:
    """Shift timing of a chain with every flop on a leaf of TREE.

    truth() is the slack that a timer would report for any link, so the
    model's prediction of a link that does not exist can be checked.
    """

    def __init__(self, snapshot_data, leaves):
        self.instances = {record["name"]: record for record in snapshot_data["instances"]}
        self.leaves = leaves

    def node(self, corner, name):
        parent, early, late = TREE[name]
        if parent is None:
            return early, late
        return early * CORNERS[corner], late * CORNERS[corner]

    def lineage(self, name):
        found = []
        while name is not None:
            found.append(name)
            name = TREE[name][0]
        return found

    def credit(self, corner, driver, receiver):
        shared = set(self.lineage(self.leaves[receiver]))
        for name in self.lineage(self.leaves[driver]):
            if name in shared:
                early, late = self.node(corner, name)
                return late - early
        return 0.0

    def clock(self, corner, name):
        early, late = self.node(corner, self.leaves[name])
        return early + PIN_OFFSET * CORNERS[corner], late + 1.1 * PIN_OFFSET * CORNERS[corner]

    def length(self, driver, receiver):
        out = self.instances[driver]["pin_locations"]["QN"]
        into = self.instances[receiver]["pin_locations"]["SI"]
        return abs(out[0] - into[0]) + abs(out[1] - into[1])

    def output(self, corner, driver, length):
        return self.clock(corner, driver)[0] + CORNERS[corner] * (CLOCK_TO_OUTPUT + LOAD_NS_PER_UM * length)

    def truth(self, corner, driver, receiver):
        length = self.length(driver, receiver)
        arrival = self.output(corner, driver, length) + CORNERS[corner] * WIRE_NS_PER_UM * length
        required = self.clock(corner, receiver)[1] + CORNERS[corner] * HOLD_REQUIREMENT
        return arrival - required + self.credit(corner, driver, receiver)

    def worst(self, driver, receiver):
        return min(self.truth(corner, driver, receiver) for corner in CORNERS)

    def results(self, links):
        """Shift results of the present links, as recheck's sessions write them."""
        results = []
        for corner in CORNERS:
            inputs, outputs, scan_inputs = [], [], []
            for link in links:
                driver, receiver = link["driver"][0], link["receiver"][0]
                if receiver not in self.leaves:
                    continue
                clock_ns = self.clock(corner, receiver)[1]
                check = None
                if driver in self.leaves:
                    length = self.length(driver, receiver)
                    arrival = self.output(corner, driver, length) + CORNERS[corner] * WIRE_NS_PER_UM * length
                    slack = self.truth(corner, driver, receiver)
                    check = {"arrival_ns": arrival, "required_ns": arrival - slack, "clock_ns": clock_ns}
                    outputs.append({"instance": driver, "pin": "QN", "clock_early_ns": self.clock(corner, driver)[0],
                                    "rise_ns": self.output(corner, driver, length),
                                    "fall_ns": self.output(corner, driver, length) + 0.002})
                inputs.append({"instance": receiver, "pin": "SI", "clock_node": self.leaves[receiver],
                               "rise": check, "fall": None})
                scan_inputs.append({"instance": receiver, "pin": "SI", "setup_ns": 1.0,
                                    "hold_ns": check and check["arrival_ns"] - check["required_ns"]})
            nodes = [{"node": name, "parent": parent, "early_ns": self.node(corner, name)[0],
                      "late_ns": self.node(corner, name)[1]} for name, (parent, _, _) in TREE.items()]
            results.append({"corner": corner, "mode": "shift", "scan_inputs": scan_inputs,
                            "link_inputs": inputs, "link_outputs": outputs, "clock_nodes": nodes})
        return results


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

class Case:
    def __init__(self, spec, snapshot_data, plan, links, timer):
        self.spec = spec
        self.snapshot = snapshot_data
        self.plan = plan
        self.links = links
        self.timer = timer

    def model(self):
        return module("recheck").HoldModel(self.timer.results(self.links), self.links)

    def reorder(self, **options):
        return module("recheck").reorder(self.plan, self.links, self.snapshot, self.model(), GUARD, **options)

    def below(self, links):
        return sum(1 for link in links if link["driver"][0] in self.timer.leaves
                   and link["receiver"][0] in self.timer.leaves
                   and self.timer.worst(link["driver"][0], link["receiver"][0]) < GUARD)


def traced_links(plan, data):
    # The SCANDEF trace puts the link into the scan-out port in the chain's
    # last section, where the plan's own list leaves it in none.
    links = module("fixes").links_from_plan(plan, data)
    last = {chain["name"]: chain["sections"][-1]["name"] for chain in plan["chains"]}
    for link in links:
        if link["section"] is None:
            link["section"] = last[link["chain"]]
    return links


def make_case(load_spec, load_snapshot, places, leaves, extra=""):
    """One chain through flops at (name, x) on one row, each on the named leaf."""
    snapshot = Snapshot(chains=1)
    for name, x in places:
        snapshot.flop(name, (x, 50.0), root=ROOT_A)
    data = load_snapshot(snapshot)
    spec = load_spec(chains=1, extra=extra)
    plan = module("plan").build(data, spec)
    return Case(spec, data, plan, traced_links(plan, data), Timer(data, leaves))


def row_case(load_spec, load_snapshot, extra=""):
    # The flops on leaf_b capture late, so a link into one from leaf_a misses hold.
    places = [("f0", 20.0), ("f1", 35.0), ("f2", 50.0), ("f3", 52.0), ("f4", 67.0), ("f5", 82.0)]
    leaves = {"f0": "leaf_a/Y rise", "f1": "leaf_a/Y rise", "f2": "leaf_b/Y rise",
              "f3": "leaf_a/Y rise", "f4": "leaf_b/Y rise", "f5": "leaf_a/Y rise"}
    case = make_case(load_spec, load_snapshot, places, leaves, extra=extra)
    assert [link["receiver"][0] for link in case.links] == [name for name, _ in places] + ["port"], \
        "the row must stitch in order"
    return case


def section_orders(plan):
    return {section["name"]: [element["name"] for element in section["elements"]]
            for chain in plan["chains"] for section in chain["sections"]}


def chain_order(links):
    return [link["receiver"][0] for link in links if link["receiver"][0] != "port"]


# ------------------------------------------------------------------
# Hold model
# ------------------------------------------------------------------

def test_model_keeps_the_timer_slack_of_a_present_link(load_spec, load_snapshot):
    case = row_case(load_spec, load_snapshot)
    model = case.model()
    for link in case.links[1:-1]:
        driver, receiver = link["driver"][0], link["receiver"][0]
        assert model.present(driver, receiver)
        assert model.slack(driver, receiver, 1000.0) == pytest.approx(case.timer.worst(driver, receiver), abs=1e-9)


def test_model_predicts_every_candidate_link_at_every_corner(load_spec, load_snapshot):
    case = row_case(load_spec, load_snapshot)
    model = case.model()
    flops = ["f1", "f2", "f3", "f4"]
    for driver, receiver in itertools.permutations(flops, 2):
        length = case.timer.length(driver, receiver)
        for corner in CORNERS:
            assert model.corner_slack(corner, driver, receiver, length) == pytest.approx(
                case.timer.truth(corner, driver, receiver), abs=1e-9), f"{driver} to {receiver} at {corner}"


def test_model_takes_the_credit_at_the_deepest_common_clock_pin(load_spec, load_snapshot):
    case = row_case(load_spec, load_snapshot)
    model = case.model()
    assert model.credit("fast", "f1", "f3") == pytest.approx(0.015)
    assert model.credit("fast", "f2", "f4") == pytest.approx(0.018)
    assert model.credit("fast", "f1", "f2") == pytest.approx(0.010)
    assert model.credit("slow", "f1", "f2") == pytest.approx(0.016)


def test_model_fits_the_load_of_the_scan_wire(load_spec, load_snapshot):
    case = row_case(load_spec, load_snapshot)
    model = case.model()
    for corner, scale in CORNERS.items():
        assert model.load_slope[corner]["rise"] == pytest.approx(LOAD_NS_PER_UM * scale, rel=1e-6)


def test_model_leaves_a_receiver_on_another_edge_unmodelled(load_spec, load_snapshot):
    # f2 sits on a falling leaf: its pair with f1 shares no clock pin of one edge
    places = [("f0", 20.0), ("f1", 35.0), ("f2", 50.0), ("f3", 65.0)]
    leaves = {"f0": "leaf_a/Y rise", "f1": "leaf_a/Y rise", "f2": "leaf_n/Y fall", "f3": "leaf_a/Y rise"}
    case = make_case(load_spec, load_snapshot, places, leaves)
    model = case.model()
    assert model.credit("fast", "f1", "f2") is None
    assert not model.receives("f2")
    assert model.slack("f0", "f2", 30.0) is None
    assert model.slack("f1", "f2", 15.0) == pytest.approx(case.timer.worst("f1", "f2"))


def test_missing_link_figures_fail_the_model(load_spec, load_snapshot):
    case = row_case(load_spec, load_snapshot)
    results = case.timer.results(case.links)
    for result in results:
        del result["link_inputs"]
    with pytest.raises(module("errors").ToolError, match="no link figures"):
        module("recheck").HoldModel(results, case.links)


# ------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------

def test_reorder_groups_late_flops_and_clears_a_link(load_spec, load_snapshot):
    case = row_case(load_spec, load_snapshot)
    before = case.below(case.links)
    edits, new_links, records, predicted = case.reorder()
    after = case.below(new_links)
    assert before == 2 and after == 1, f"{before} links below the guard band before, {after} after"

    # No order of the movable flops does better
    best = min(sum(1 for first, second in zip(["f0", *order, "f5"], [*order, "f5"])
                   if case.timer.worst(first, second) < GUARD)
               for order in itertools.permutations(["f1", "f2", "f3", "f4"]))
    assert after == best
    assert records == [{"section": records[0]["section"], "moves": records[0]["moves"], "cleared": 1,
                        "wire_um": records[0]["wire_um"]}]
    assert chain_order(new_links)[0] == "f0" and chain_order(new_links)[-1] == "f5"

    # Edits rewire exactly the changed links, and the prediction is the timer's
    old = {"/".join(link["receiver"]): link["driver"] for link in case.links}
    changed = {"/".join(link["receiver"]): link["driver"] for link in new_links
               if old["/".join(link["receiver"])] != link["driver"]}
    assert {"/".join(edit["to"]): edit["from"] for edit in edits} == changed
    assert all(edit["cmd"] == "link" for edit in edits)
    for key, value in predicted.items():
        driver, receiver = changed[key][0], key.split("/")[0]
        assert value == pytest.approx(case.timer.worst(driver, receiver), abs=1e-9)


def test_reorder_stays_inside_its_wire_bound(load_spec, load_snapshot):
    case = row_case(load_spec, load_snapshot)
    recheck = module("recheck")
    wire = sum(case.timer.length(first, second) for first, second in zip(["f0", "f1", "f2", "f3", "f4"],
                                                                        ["f1", "f2", "f3", "f4", "f5"]))
    _, new_links, records, _ = case.reorder()
    order = chain_order(new_links)
    spent = sum(case.timer.length(first, second) for first, second in zip(order, order[1:])) - wire
    median = sorted(case.timer.length(first, second) for first, second in zip(["f0", "f1", "f2", "f3", "f4"],
                                                                              ["f1", "f2", "f3", "f4", "f5"]))[2]
    assert 0.0 < spent <= max(recheck.WIRE_BOUND * wire, recheck.LINKS_BOUND * median) + 1e-6
    assert records[0]["wire_um"] == pytest.approx(spent, abs=0.1)


def test_reorder_makes_no_move_without_wire_to_spend(load_spec, load_snapshot, monkeypatch):
    case = row_case(load_spec, load_snapshot)
    recheck = module("recheck")
    monkeypatch.setattr(recheck, "WIRE_BOUND", 0.0)
    monkeypatch.setattr(recheck, "LINKS_BOUND", 0.0)
    edits, new_links, records, _ = case.reorder()
    assert edits == [] and records == [] and new_links == case.links


def test_reorder_keeps_a_link_that_carries_cells(load_spec, load_snapshot):
    case = row_case(load_spec, load_snapshot)
    # A delay cell on f1 to f2 pins both flops
    for link in case.links:
        if link["receiver"][0] == "f2":
            link["cells"] = ["scanstitch_plan_delay_0"]
    edits, new_links, _, _ = case.reorder()
    order = chain_order(new_links)
    assert order[1:3] == ["f1", "f2"]
    assert next(link for link in new_links if link["receiver"][0] == "f2")["cells"] == ["scanstitch_plan_delay_0"]
    assert all(edit["to"][0] != "f2" for edit in edits)


def test_reorder_leaves_the_flops_beside_a_port(load_spec, load_snapshot):
    # f1 is late and first: only moving it away from the port would clear it
    places = [("f1", 20.0), ("f2", 35.0), ("f3", 37.0), ("f4", 52.0)]
    leaves = {"f1": "leaf_b/Y rise", "f2": "leaf_a/Y rise", "f3": "leaf_b/Y rise", "f4": "leaf_a/Y rise"}
    case = make_case(load_spec, load_snapshot, places, leaves)
    _, new_links, _, _ = case.reorder()
    order = chain_order(new_links)
    assert order[0] == "f1" and order[-1] == "f4"


def test_reorder_keeps_sections_fixed_last_flops_and_lockups(load_spec, load_snapshot, monkeypatch):
    # Two trees give two sections and a lockup latch between them, and a
    # loose wire bound lets both sections move.
    monkeypatch.setattr(module("recheck"), "WIRE_BOUND", 1.0)
    places = [(f"a{index}", 20.0 + 6.0 * index) for index in range(8)]
    places += [(f"b{index}", 20.0 + 6.0 * index) for index in range(8)]
    snapshot = Snapshot(chains=1)
    for name, x in places:
        snapshot.flop(name, (x, 40.0 if name.startswith("a") else 60.0),
                      root=ROOT_A if name.startswith("a") else ROOT_B)
    data = load_snapshot(snapshot)
    spec = load_spec(chains=1)
    plan = module("plan").build(data, spec)
    links = traced_links(plan, data)
    leaves = {name: ("leaf_b/Y rise" if int(name[1:]) % 2 else "leaf_a/Y rise") for name, _ in places}
    case = Case(spec, data, plan, links, Timer(data, leaves))
    sections_before = section_orders(plan)
    lockups_before = [section["lockup"] for chain in plan["chains"] for section in chain["sections"]]
    assert len(sections_before) == 2 and any(lockups_before)

    edits, new_links, records, _ = case.reorder()
    assert sorted(record["section"] for record in records) == sorted(sections_before)
    assert case.below(new_links) < case.below(links)
    sections_after = section_orders(case.plan)
    chain = case.plan["chains"][0]
    for position, section in enumerate(chain["sections"]):
        name = section["name"]
        assert sorted(sections_after[name]) == sorted(sections_before[name])
        if position < len(chain["sections"]) - 1:
            assert sections_after[name][-1] == sections_before[name][-1], "the fixed last flop moved"
    assert [section["lockup"] for section in chain["sections"]] == lockups_before
    assert [link for link in new_links if link.get("lockup")] == [link for link in links if link.get("lockup")]
    latch = next(section["lockup"]["name"] for section in chain["sections"] if section["lockup"])
    assert all(latch not in (edit["from"][0], edit["to"][0]) for edit in edits)
    assert len(chain_order(new_links)) == len(places) + 1


def test_reorder_leaves_ordered_and_skipped_sections(load_spec, load_snapshot):
    case = row_case(load_spec, load_snapshot, extra='\n[[ordered]]\ninstances = "f*"\n')
    assert [section["kind"] for section in case.plan["chains"][0]["sections"]] == ["ordered"]
    assert case.reorder() == ([], case.links, [], {})

    case = row_case(load_spec, load_snapshot)
    name = case.plan["chains"][0]["sections"][0]["name"]
    assert case.reorder(skip={name}) == ([], case.links, [], {})


def test_reorder_makes_no_edit_when_every_link_is_clear(load_spec, load_snapshot):
    places = [("f0", 20.0), ("f1", 35.0), ("f2", 50.0), ("f3", 65.0)]
    case = make_case(load_spec, load_snapshot, places, {name: "leaf_a/Y rise" for name, _ in places})
    assert case.below(case.links) == 0
    assert case.reorder() == ([], case.links, [], {})


# ------------------------------------------------------------------
# Prediction against the timer
# ------------------------------------------------------------------

def test_prediction_check_counts_links_predicted_clear_but_below():
    recheck = module("recheck")
    results = [{"corner": corner, "scan_inputs": [
        {"instance": "f1", "pin": "SI", "setup_ns": 1.0, "hold_ns": 0.020 * scale},
        {"instance": "f2", "pin": "SI", "setup_ns": 1.0, "hold_ns": 0.012},
    ]} for corner, scale in (("slow", 1.5), ("fast", 1.0))]
    check = recheck.prediction_check({"f1/SI": 0.021, "f2/SI": 0.016, "f3/SI": 0.030}, results, GUARD)
    assert check == {"links": 2, "mean_error_ns": 0.0025, "worst_optimism_ns": 0.004,
                     "worst_pessimism_ns": 0.001, "cleared_but_below": 1}
    assert recheck.prediction_check({}, results, GUARD) == {"links": 0}


def test_no_reorder_option():
    cli = module("cli")
    args = cli.parser().parse_args(["recheck", "--spec", "s.toml", "--db", "in.odb", "--out", "out",
                                    "--scandef", "in.scandef", "--no-reorder"])
    assert args.no_reorder
    args = cli.parser().parse_args(["recheck", "--spec", "s.toml", "--db", "in.odb", "--out", "out",
                                    "--scandef", "in.scandef"])
    assert not args.no_reorder
