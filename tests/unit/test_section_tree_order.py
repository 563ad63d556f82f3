# ------------------------------------------------------------------
# test_section_tree_order.py  smallest clock tree ends each edge
# ------------------------------------------------------------------

import itertools
import math
from types import SimpleNamespace

import numpy as np
import pytest

from rules import check_plan
from synthetic import (ROOT_A, ROOT_B, ROOT_C, SDFH, SDFL, Snapshot, chain_elements, instances_by_name, module,
                       random_group_snapshot)
from test_plan_quality import chain_wire

WIRE_BOUND = 0.03
SEQUENCE_LIMIT = 5040

# On a 200 um core the clusters sit 76 um below and above the port line, so
# the rule's cost is a few percent of the chain's wire and can be set by a
# shift of a micron or two.
WIDE = (0.0, 0.0, 200.0, 200.0)
BELOW = 24.0
ABOVE = 176.0

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------


def cluster(snapshot, prefix, count, x, root, master=SDFH, y=50.0, step=2.0):
    """COUNT flops of one group at (X, Y), three to a row, rows STEP apart."""
    for index in range(count):
        snapshot.flop(f"{prefix}_reg_{index}", (x + 2.0 * (index % 3), y + step * (index // 3)),
                      root=root, master=master)


def below(snapshot, prefix, count, x, root, master=SDFH):
    cluster(snapshot, prefix, count, x, root, master, y=BELOW, step=-2.0)


def above(snapshot, prefix, count, x, root, master=SDFH):
    cluster(snapshot, prefix, count, x, root, master, y=ABOVE)


def build(load_spec, load_snapshot, snapshot, chains=1):
    data = load_snapshot(snapshot)
    plan = module("plan").build(data, load_spec(chains=chains))
    check_plan(plan, data, element_count=len(snapshot.instances), chain_count=chains)
    return plan, data


def tree_sizes(plan):
    """Chain elements of the block on each tree root, every group counted."""
    sizes = {}
    for chain in plan["chains"]:
        for section in chain["sections"]:
            sizes[section["root"]] = sizes.get(section["root"], 0) + len(section["elements"])
    return sizes


def group_order(chain):
    """(root, edge) of each group along the chain, a group's sections merged."""
    order = []
    for section in chain["sections"]:
        key = (section["root"], section["edge"])
        if not order or order[-1] != key:
            order.append(key)
    return order


def chain_groups(chain):
    """Flop names of each (root, edge) group of the chain, in planned order."""
    groups = {}
    for section in chain["sections"]:
        groups.setdefault((section["root"], section["edge"]), []).extend(
            element["name"] for element in section["elements"])
    return groups


def smallest(keys, sizes):
    if not keys:
        return set()
    least = min(sizes[root] for root, _ in keys)
    return {key for key in keys if sizes[key[0]] == least}


def keeps_rule(order, sizes):
    """True where each edge of the group order ends on one of its smallest trees."""
    for edge in ("falling", "rising"):
        keys = [key for key in order if key[1] == edge]
        if keys and keys[-1] not in smallest(keys, sizes):
            return False
    return True


def latch_roots(plan, data):
    """Tree root of the launching flop of every lockup latch that the plan adds."""
    instances = instances_by_name(data)
    roots = [instances[record["from"][0]]["clock_root"] for record in plan["added"] if record["role"] == "lockup"]
    sections = [section["root"] for chain in plan["chains"] for section in chain["sections"] if section["lockup"]]
    assert sorted(roots) == sorted(sections), "added lockups and section lockups disagree"
    return roots


def ports(data, chain):
    hookup = next(item for item in data["chains"] if item["name"] == chain["name"])
    return hookup["scan_in"]["location"], hookup["scan_out"]["location"]


def planned_wire(plan, data, index=0):
    chain = plan["chains"][index]
    return chain_wire(chain_elements(chain), instances_by_name(data), *ports(data, chain))


def figures(rule, free):
    return f"rule's order {rule:.1f} um, best order without it {free:.1f} um ({100.0 * (rule / free - 1.0):+.2f}%)"


# ------------------------------------------------------------------
# Least chain wire of a group order
# ------------------------------------------------------------------

def group_paths(names, instances):
    """Least wire through all NAMES, from each flop's scan input to each flop's scan output."""
    count = len(names)
    scan_in = np.array([instances[name]["pin_locations"]["SI"] for name in names], dtype=float)
    scan_out = np.array([instances[name]["pin_locations"]["QN"] for name in names], dtype=float)
    link = np.abs(scan_out[:, None, :] - scan_in[None, :, :]).sum(axis=2)
    full = (1 << count) - 1
    table = np.full((1 << count, count, count), np.inf)
    for first in range(count):
        table[1 << first, first, first] = 0.0
    for visited in range(1, full):
        reach = (table[visited][:, :, None] + link[None, :, :]).min(axis=1)
        for following in range(count):
            if not visited >> following & 1:
                target = table[visited | 1 << following, :, following]
                np.minimum(target, reach[:, following], out=target)
    return table[full]


class Wire:
    """Least chain wire, port to port, of the chain's flops with its groups in a given order."""

    def __init__(self, plan, data, index=0):
        chain = plan["chains"][index]
        self.instances = instances_by_name(data)
        self.scan_in, self.scan_out = ports(data, chain)
        self.groups = chain_groups(chain)
        self.paths = {key: group_paths(names, self.instances) for key, names in self.groups.items()}
        self.sizes = tree_sizes(plan)

    def pins(self, key, pin):
        return np.array([self.instances[name]["pin_locations"][pin] for name in self.groups[key]], dtype=float)

    def order(self, keys):
        ends = np.array([self.scan_in], dtype=float)
        wire = np.zeros(1)
        for key in keys:
            link = np.abs(ends[:, None, :] - self.pins(key, "SI")[None, :, :]).sum(axis=2)
            entry = (wire[:, None] + link).min(axis=0)
            wire = (entry[:, None] + self.paths[key]).min(axis=0)
            ends = self.pins(key, "QN")
        return float((wire + np.abs(ends - np.array(self.scan_out, dtype=float)).sum(axis=1)).min())

    def best(self, rule):
        """(wire, order) of the best group order, falling groups first, with or without the rule."""
        falling = [key for key in self.groups if key[1] == "falling"]
        rising = [key for key in self.groups if key[1] == "rising"]
        found = None
        for first in itertools.permutations(falling):
            for second in itertools.permutations(rising):
                keys = list(first) + list(second)
                if rule and not keeps_rule(keys, self.sizes):
                    continue
                wire = self.order(keys)
                if found is None or wire < found[0]:
                    found = (wire, keys)
        return found


def bound_case(plan, data, index=0):
    """Best wire and group order with the rule and without it, and their ratio."""
    wire = Wire(plan, data, index)
    rule, free = wire.best(True), wire.best(False)
    return rule, free, rule[0] / free[0]


def expect_rule_taken(plan, data, index=0):
    """The case makes the rule cost wire, but no more than the bound; return the wire figures."""
    rule, free, ratio = bound_case(plan, data, index)
    message = figures(rule[0], free[0])
    assert 1.0 < ratio <= 1.0 + WIRE_BOUND, f"case outside its purpose: {message}"
    chain = plan["chains"][index]
    assert group_order(chain) == rule[1], f"{chain['name']} did not take the rule's order: {message}"
    return message


# ------------------------------------------------------------------
# Rule on every chain, from the planned flop orders
# ------------------------------------------------------------------

def rearranged(plan, data, chain):
    """(wire, keeps the rule) of each group order of CHAIN, each group's flops as planned or reversed."""
    instances = instances_by_name(data)
    scan_in, scan_out = ports(data, chain)
    groups = chain_groups(chain)
    sizes = tree_sizes(plan)
    falling = [key for key in groups if key[1] == "falling"]
    rising = [key for key in groups if key[1] == "rising"]
    for first in itertools.permutations(falling):
        for second in itertools.permutations(rising):
            keys = list(first) + list(second)
            for reversal in itertools.product((False, True), repeat=len(keys)):
                names = [name for key, back in zip(keys, reversal)
                         for name in (groups[key][::-1] if back else groups[key])]
                yield chain_wire(names, instances, scan_in, scan_out), keeps_rule(keys, sizes)


def check_tree_rule(plan, data):
    """Each chain either ends each edge on a smallest tree within the wire bound, or the rule costs more.

    The bounds come from the chain's own groups rearranged, so they are
    loose: a chain that keeps the rule must be within the bound of every
    rearrangement, and one that does not must have no rearrangement that
    keeps it within the bound.
    """
    sizes = tree_sizes(plan)
    for index, chain in enumerate(plan["chains"]):
        planned = planned_wire(plan, data, index)
        options = list(rearranged(plan, data, chain))
        free = min(wire for wire, _ in options)
        if keeps_rule(group_order(chain), sizes):
            assert planned <= (1.0 + WIRE_BOUND) * free + 1e-6, \
                f"{chain['name']} keeps the rule at {planned:.1f} um against {free:.1f} um rearranged"
            for edge in ("falling", "rising"):
                keys = smallest([key for key in chain_groups(chain) if key[1] == edge], sizes)
                if len(keys) == 1:
                    root = next(iter(keys))[0]
                    for section in chain["sections"]:
                        if section["edge"] == edge and section["root"] == root:
                            assert section["lockup"] is None, \
                                f"{section['name']} on the smallest {edge} tree launches a lockup latch"
        else:
            rule = min(wire for wire, keeps in options if keeps)
            assert rule > (1.0 + WIRE_BOUND) * planned, \
                f"{chain['name']} left the rule at {planned:.1f} um against {rule:.1f} um rearranged with it"
    latch_roots(plan, data)


# ------------------------------------------------------------------
# Rising and falling parts
# ------------------------------------------------------------------

def test_rising_small_tree_ends_chain(load_spec, load_snapshot):
    # The small tree lies 2 um nearer the scan-in port, so wire alone would put it first.
    snapshot = Snapshot(chains=1, core=WIDE)
    below(snapshot, "small", 3, 95.0, ROOT_A)
    above(snapshot, "large", 9, 97.0, ROOT_B)
    plan, data = build(load_spec, load_snapshot, snapshot)

    message = expect_rule_taken(plan, data)
    assert group_order(plan["chains"][0]) == [(ROOT_B, "rising"), (ROOT_A, "rising")], message
    assert latch_roots(plan, data) == [ROOT_B], message
    check_tree_rule(plan, data)


def test_falling_small_tree_ends_falling_part(load_spec, load_snapshot):
    # Trees: A holds 3, B holds 5 falling and 4 rising, C holds 4. Wire alone
    # would run A, B, C, B from scan-in to scan-out.
    snapshot = Snapshot(chains=1, core=WIDE)
    below(snapshot, "fall_a", 3, 45.25, ROOT_A, master=SDFL)
    above(snapshot, "fall_b", 5, 46.75, ROOT_B, master=SDFL)
    above(snapshot, "rise_c", 4, 145.25, ROOT_C)
    below(snapshot, "rise_b", 4, 146.75, ROOT_B)
    plan, data = build(load_spec, load_snapshot, snapshot)

    message = expect_rule_taken(plan, data)
    assert group_order(plan["chains"][0]) == [(ROOT_B, "falling"), (ROOT_A, "falling"),
                                               (ROOT_B, "rising"), (ROOT_C, "rising")], message
    assert latch_roots(plan, data) == [ROOT_B, ROOT_B], message
    check_tree_rule(plan, data)


def test_tree_counts_every_group_of_its_root(load_spec, load_snapshot):
    # Root A holds 4 falling and 4 rising flops, root B 6 rising. A's rising
    # group alone is the smaller, but tree B is, so B ends the rising part.
    snapshot = Snapshot(chains=1, core=WIDE)
    cluster(snapshot, "fall_a", 4, 20.0, ROOT_A, master=SDFL, y=100.0)
    below(snapshot, "rise_b", 6, 119.0, ROOT_B)
    above(snapshot, "rise_a", 4, 121.0, ROOT_A)
    plan, data = build(load_spec, load_snapshot, snapshot)

    message = expect_rule_taken(plan, data)
    assert group_order(plan["chains"][0]) == [(ROOT_A, "falling"), (ROOT_A, "rising"), (ROOT_B, "rising")], \
        message
    assert latch_roots(plan, data) == [ROOT_A], message
    check_tree_rule(plan, data)


def test_tree_counts_elements_on_other_chains(load_spec, load_snapshot):
    # Nine A flops fill the upper chain. The lower chain holds 3 A and 5 B
    # flops, so tree A is the larger only when the whole block is counted.
    snapshot = Snapshot(chains=2, core=WIDE)
    for index in range(9):
        snapshot.flop(f"upper_a_reg_{index}", (90.0 + 3.0 * (index % 5), 160.0 + 3.0 * (index // 5)), root=ROOT_A)
    cluster(snapshot, "lower_b", 5, 95.25, ROOT_B, y=12.0, step=-2.0)
    cluster(snapshot, "lower_a", 3, 96.75, ROOT_A, y=88.0)
    plan, data = build(load_spec, load_snapshot, snapshot, chains=2)

    index, lower = next((index, chain) for index, chain in enumerate(plan["chains"])
                        if any(name.startswith("lower_b") for name in chain_elements(chain)))
    assert sorted(name.split("_reg")[0] for name in chain_elements(lower)) == ["lower_a"] * 3 + ["lower_b"] * 5
    message = expect_rule_taken(plan, data, index)
    assert group_order(lower) == [(ROOT_A, "rising"), (ROOT_B, "rising")], message
    assert latch_roots(plan, data) == [ROOT_A], message
    check_tree_rule(plan, data)


# ------------------------------------------------------------------
# Wire bound
# ------------------------------------------------------------------

@pytest.mark.parametrize("offset, low, high", [(1.7, 0.020, WIRE_BOUND), (2.2, WIRE_BOUND, 0.040)],
                         ids=["below_bound", "above_bound"])
def test_wire_bound(load_spec, load_snapshot, offset, low, high):
    # The small tree lies 2 x OFFSET um nearer the scan-in port, and the rule
    # costs a little less or a little more than the bound.
    snapshot = Snapshot(chains=1, core=WIDE)
    below(snapshot, "small", 3, 96.0 - offset, ROOT_A)
    above(snapshot, "large", 9, 96.0 + offset, ROOT_B)
    plan, data = build(load_spec, load_snapshot, snapshot)

    rule, free, ratio = bound_case(plan, data)
    message = figures(rule[0], free[0])
    assert 1.0 + low < ratio <= 1.0 + high, f"case outside its purpose: {message}"
    taken = ratio <= 1.0 + WIRE_BOUND
    expected = rule[1] if taken else free[1]
    assert group_order(plan["chains"][0]) == expected, \
        f"{'rule' if taken else 'wire'} order expected: {message}"
    assert latch_roots(plan, data) == [ROOT_B if taken else ROOT_A], message
    check_tree_rule(plan, data)


def costly_rising(snapshot):
    cluster(snapshot, "small", 3, 8.0, ROOT_A)
    cluster(snapshot, "large", 9, 78.0, ROOT_B)
    return [(ROOT_A, "rising"), (ROOT_B, "rising")], [ROOT_A]


def costly_both_edges(snapshot):
    cluster(snapshot, "fall_a", 3, 8.0, ROOT_A, master=SDFL)
    cluster(snapshot, "fall_b", 5, 35.0, ROOT_B, master=SDFL)
    cluster(snapshot, "rise_c", 4, 60.0, ROOT_C)
    cluster(snapshot, "rise_b", 4, 88.0, ROOT_B)
    return [(ROOT_A, "falling"), (ROOT_B, "falling"), (ROOT_C, "rising"), (ROOT_B, "rising")], [ROOT_A, ROOT_C]


@pytest.mark.parametrize("layout", [costly_rising, costly_both_edges], ids=["rising", "both_edges"])
def test_costly_rule_not_taken(load_spec, load_snapshot, layout):
    # The smallest trees lie by the scan-in port, and ending on them would
    # double the chain's wire, so the wire order stands and they keep their latches.
    snapshot = Snapshot(chains=1)
    order, launchers = layout(snapshot)
    plan, data = build(load_spec, load_snapshot, snapshot)

    rule, free, ratio = bound_case(plan, data)
    message = figures(rule[0], free[0])
    assert ratio > 1.5, f"case outside its purpose: {message}"
    assert free[1] == order, message
    assert group_order(plan["chains"][0]) == order, f"wire order expected: {message}"
    assert sorted(latch_roots(plan, data)) == sorted(launchers), message
    assert planned_wire(plan, data) <= (1.0 + WIRE_BOUND) * free[0], \
        f"planned {planned_wire(plan, data):.1f} um: {message}"
    check_tree_rule(plan, data)


# ------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------

@pytest.mark.parametrize("near, far", [(ROOT_A, ROOT_B), (ROOT_B, ROOT_A)])
def test_tied_trees_left_to_wire(load_spec, load_snapshot, near, far):
    # Trees A and B tie at 3 flops and C holds 6. Either of A and B may end
    # the chain, and FAR does, since ending on NEAR by the scan-in port costs
    # far more wire.
    snapshot = Snapshot(chains=1, core=WIDE)
    cluster(snapshot, "near", 3, 20.0, near, y=100.0)
    below(snapshot, "far", 3, 139.0, far)
    above(snapshot, "large", 6, 141.0, ROOT_C)
    plan, data = build(load_spec, load_snapshot, snapshot)

    message = expect_rule_taken(plan, data)
    assert group_order(plan["chains"][0]) == [(near, "rising"), (ROOT_C, "rising"), (far, "rising")], message
    assert sorted(latch_roots(plan, data)) == sorted([near, ROOT_C]), message
    check_tree_rule(plan, data)


# ------------------------------------------------------------------
# One group per edge
# ------------------------------------------------------------------

def direct_sections(groups, elements, units, entry=(-2.0, 50.0), exit=(102.0, 50.0)):
    """chain_sections on a hand-built chain: ELEMENTS are (location, group), UNITS (group, indices, ordered)."""
    points = np.array([location for location, _ in elements], dtype=float)
    bundle = SimpleNamespace(members=[list(indices) for _, indices, _ in units],
                             ordered=[ordered for _, _, ordered in units],
                             group=np.array([group for group, _, _ in units]))
    grid = module("distance").Grid(Snapshot(chains=1).data())
    sequence = module("order").chain_sections(list(range(len(units))), bundle, points, groups,
                                              list(entry), list(exit), grid)
    return [(section["group"], section["kind"], list(section["elements"])) for section in sequence]


@pytest.mark.parametrize("same_root", [False, True])
def test_one_group_per_edge_keeps_wire_order(same_root):
    # Group 0 falls and group 1 rises in two ordered sections, P at x 30 and
    # Q at x 80. Whatever the tree sizes, the order is the wire order F, P, Q.
    elements = [((10.0, 50.0), 0), ((12.0, 50.0), 0), ((14.0, 52.0), 0),
                ((30.0, 50.0), 1), ((32.0, 50.0), 1),
                ((80.0, 50.0), 1), ((82.0, 50.0), 1)]
    units = [(0, [0], False), (0, [1], False), (0, [2], False), (1, [5, 6], True), (1, [3, 4], True)]
    rising_root = ROOT_A if same_root else ROOT_B
    found = []
    for falling_flops, rising_flops in ((3, 400), (400, 3), (50, 50)):
        groups = [{"group": "fall", "root": ROOT_A, "edge": "falling", "flops": falling_flops},
                  {"group": "rise", "root": rising_root, "edge": "rising", "flops": rising_flops}]
        found.append(direct_sections(groups, elements, units))
    assert found[0] == found[1] == found[2]
    assert [(group, kind) for group, kind, _ in found[0]] == [(0, "floating"), (1, "ordered"), (1, "ordered")]
    assert [elements for _, _, elements in found[0]][1:] == [[3, 4], [5, 6]]


def test_one_group_per_edge_plan(load_spec, load_snapshot):
    # The falling tree is the smaller, and its group ends the falling part anyway.
    snapshot = Snapshot(chains=1)
    cluster(snapshot, "fall_a", 3, 20.0, ROOT_A, master=SDFL)
    cluster(snapshot, "rise_b", 8, 60.0, ROOT_B)
    plan, data = build(load_spec, load_snapshot, snapshot)
    assert group_order(plan["chains"][0]) == [(ROOT_A, "falling"), (ROOT_B, "rising")]
    assert latch_roots(plan, data) == []
    check_tree_rule(plan, data)


# ------------------------------------------------------------------
# Large arrangements
# ------------------------------------------------------------------

def test_large_arrangement(load_spec, load_snapshot):
    # Eight rising trees and two falling ones on one chain give more group
    # orders than the exhaustive search takes. Falling tree 1 (3 falling and
    # 4 rising flops) lies 2 um nearer scan-in than falling tree 7 (3 falling
    # and 10 rising). Rising tree 0 holds 2 flops and lies 2 um nearer than
    # tree 7 to the group before them, by the scan-out port.
    roots = [f"u_clk_{index}_mux.u_ao/Y" for index in range(8)]
    snapshot = Snapshot(chains=1, core=WIDE)
    below(snapshot, "fall_1", 3, 19.0, roots[1], master=SDFL)
    above(snapshot, "fall_7", 3, 21.0, roots[7], master=SDFL)
    for index in range(1, 7):
        cluster(snapshot, f"rise_{index}", index + 3, 20.0 + 20.0 * index, roots[index], y=98.0)
    below(snapshot, "rise_0", 2, 169.0, roots[0])
    above(snapshot, "rise_7", 10, 171.0, roots[7])
    plan, data = build(load_spec, load_snapshot, snapshot)

    chain = plan["chains"][0]
    order = group_order(chain)
    falling = [root for root, edge in order if edge == "falling"]
    rising = [root for root, edge in order if edge == "rising"]
    assert math.factorial(len(falling)) * math.factorial(len(rising)) > SEQUENCE_LIMIT

    # Greedy orders with and without the rule
    middle = [(roots[index], "rising") for index in range(1, 7)]
    free = [(roots[1], "falling"), (roots[7], "falling")] + middle + [(roots[0], "rising"), (roots[7], "rising")]
    rule = [(roots[7], "falling"), (roots[1], "falling")] + middle + [(roots[7], "rising"), (roots[0], "rising")]
    wire = Wire(plan, data)
    message = figures(wire.order(rule), wire.order(free))
    assert wire.order(free) < wire.order(rule) <= (1.0 + WIRE_BOUND) * wire.order(free), \
        f"case outside its purpose: {message}"

    assert falling == [roots[7], roots[1]], message
    assert rising[-1] == roots[0], message
    assert keeps_rule(order, tree_sizes(plan)), message
    assert roots[0] not in latch_roots(plan, data), message


# ------------------------------------------------------------------
# Every chain of a block
# ------------------------------------------------------------------

BLOCK_GROUPS = [(ROOT_A, SDFH, 0, 30), (ROOT_B, SDFH, 0, 7), (ROOT_C, SDFH, 0, 11),
                (ROOT_A, SDFL, 0, 5), (ROOT_C, SDFL, 0, 4)]


@pytest.mark.parametrize("seed", [2, 11, 23])
def test_rule_in_every_chain(load_spec, load_snapshot, seed):
    plan, data = build(load_spec, load_snapshot, random_group_snapshot(seed, BLOCK_GROUPS, chains=3), chains=3)
    check_tree_rule(plan, data)
