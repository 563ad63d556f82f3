# ------------------------------------------------------------------
# test_section_tree_order.py  smallest clock tree ends each edge
# ------------------------------------------------------------------

import math
from types import SimpleNamespace

import numpy as np
import pytest

from rules import check_plan
from synthetic import (ROOT_A, ROOT_B, ROOT_C, SDFH, SDFL, Snapshot, chain_elements, instances_by_name,
                       module, random_group_snapshot)
from test_plan_quality import chain_wire

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------


def cluster(snapshot, prefix, count, x, root, master=SDFH, y=50.0):
    """COUNT flops of one group in a small block at (X, Y), three to a row."""
    for index in range(count):
        snapshot.flop(f"{prefix}_reg_{index}", (x + 2.0 * (index % 3), y + 2.0 * (index // 3)),
                      root=root, master=master)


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


def last_of_edge(chain, edge):
    roots = [section["root"] for section in chain["sections"] if section["edge"] == edge]
    return roots[-1] if roots else None


def latch_roots(plan, data):
    """Tree root of the launching flop of every lockup latch that the plan adds."""
    instances = instances_by_name(data)
    roots = [instances[record["from"][0]]["clock_root"] for record in plan["added"] if record["role"] == "lockup"]
    sections = [section["root"] for chain in plan["chains"] for section in chain["sections"] if section["lockup"]]
    assert sorted(roots) == sorted(sections), "added lockups and section lockups disagree"
    return roots


def check_tree_rule(plan, data):
    """Each edge of every chain ends on a smallest tree, and a strictly smallest tree launches no latch."""
    sizes = tree_sizes(plan)
    for chain in plan["chains"]:
        for edge in ("falling", "rising"):
            roots = {section["root"] for section in chain["sections"] if section["edge"] == edge}
            if not roots:
                continue
            least = min(sizes[root] for root in roots)
            last = last_of_edge(chain, edge)
            assert sizes[last] == least, \
                f"{chain['name']} ends its {edge} part on {last} ({sizes[last]} flops), not on a tree of {least}"
            smallest = [root for root in roots if sizes[root] == least]
            if len(smallest) == 1:
                for section in chain["sections"]:
                    if section["edge"] == edge and section["root"] == smallest[0]:
                        assert section["lockup"] is None, \
                            f"{section['name']} on the smallest {edge} tree launches a lockup latch"
    latch_roots(plan, data)


def swapped_wire(plan, data, first, second):
    """Estimated wire of the chain with the groups FIRST and SECOND exchanged, each keeping its own order."""
    chain = plan["chains"][0]
    blocks = {}
    for section in chain["sections"]:
        key = (section["root"], section["edge"])
        blocks.setdefault(key, []).extend(element["name"] for element in section["elements"])
    keys = group_order(chain)
    at_first, at_second = keys.index(first), keys.index(second)
    keys[at_first], keys[at_second] = keys[at_second], keys[at_first]
    order = [name for key in keys for name in blocks[key]]
    hookup = data["chains"][0]
    return chain_wire(order, instances_by_name(data), hookup["scan_in"]["location"], hookup["scan_out"]["location"])


def planned_wire(plan, data):
    hookup = data["chains"][0]
    return chain_wire(chain_elements(plan["chains"][0]), instances_by_name(data),
                      hookup["scan_in"]["location"], hookup["scan_out"]["location"])


# ------------------------------------------------------------------
# Rising and falling parts
# ------------------------------------------------------------------

def test_rising_small_tree_ends_chain(load_spec, load_snapshot):
    # The small tree sits by the scan-in port, so wire alone would put it first.
    snapshot = Snapshot(chains=1)
    cluster(snapshot, "small", 3, 8.0, ROOT_A)
    cluster(snapshot, "large", 9, 78.0, ROOT_B)
    plan, data = build(load_spec, load_snapshot, snapshot)

    assert group_order(plan["chains"][0]) == [(ROOT_B, "rising"), (ROOT_A, "rising")]
    assert latch_roots(plan, data) == [ROOT_B]
    assert planned_wire(plan, data) > swapped_wire(plan, data, (ROOT_A, "rising"), (ROOT_B, "rising"))
    check_tree_rule(plan, data)


def test_falling_small_tree_ends_falling_part(load_spec, load_snapshot):
    # Trees: A holds 3, B holds 5 falling and 4 rising, C holds 4. Wire alone
    # would run A, B, C, B from scan-in to scan-out.
    snapshot = Snapshot(chains=1)
    cluster(snapshot, "fall_a", 3, 8.0, ROOT_A, master=SDFL)
    cluster(snapshot, "fall_b", 5, 35.0, ROOT_B, master=SDFL)
    cluster(snapshot, "rise_c", 4, 60.0, ROOT_C)
    cluster(snapshot, "rise_b", 4, 88.0, ROOT_B)
    plan, data = build(load_spec, load_snapshot, snapshot)

    assert group_order(plan["chains"][0]) == [(ROOT_B, "falling"), (ROOT_A, "falling"),
                                               (ROOT_B, "rising"), (ROOT_C, "rising")]
    assert latch_roots(plan, data) == [ROOT_B, ROOT_B]
    assert planned_wire(plan, data) > swapped_wire(plan, data, (ROOT_A, "falling"), (ROOT_B, "falling"))
    check_tree_rule(plan, data)


def test_tree_counts_every_group_of_its_root(load_spec, load_snapshot):
    # Root A holds 4 falling and 4 rising flops, root B 6 rising. A's rising
    # group alone is the smaller, but tree B is, so B ends the rising part.
    snapshot = Snapshot(chains=1)
    cluster(snapshot, "fall_a", 4, 8.0, ROOT_A, master=SDFL)
    cluster(snapshot, "rise_b", 6, 40.0, ROOT_B)
    cluster(snapshot, "rise_a", 4, 85.0, ROOT_A)
    plan, data = build(load_spec, load_snapshot, snapshot)

    assert group_order(plan["chains"][0]) == [(ROOT_A, "falling"), (ROOT_A, "rising"), (ROOT_B, "rising")]
    assert latch_roots(plan, data) == [ROOT_A]
    assert planned_wire(plan, data) > swapped_wire(plan, data, (ROOT_A, "rising"), (ROOT_B, "rising"))
    check_tree_rule(plan, data)


def test_tree_counts_elements_on_other_chains(load_spec, load_snapshot):
    # Nine A flops fill the upper chain. The lower chain holds 3 A and 5 B
    # flops, so tree A is the larger only when the whole block is counted.
    snapshot = Snapshot(chains=2)
    for index in range(9):
        snapshot.flop(f"upper_a_reg_{index}", (40.0 + 3.0 * (index % 5), 75.0 + 3.0 * (index // 5)), root=ROOT_A)
    cluster(snapshot, "lower_b", 5, 8.0, ROOT_B, y=24.0)
    cluster(snapshot, "lower_a", 3, 85.0, ROOT_A, y=25.0)
    plan, data = build(load_spec, load_snapshot, snapshot, chains=2)

    lower = next(chain for chain in plan["chains"]
                 if any(name.startswith("lower_b") for name in chain_elements(chain)))
    assert sorted(name.split("_reg")[0] for name in chain_elements(lower)) == ["lower_a"] * 3 + ["lower_b"] * 5
    assert group_order(lower) == [(ROOT_A, "rising"), (ROOT_B, "rising")]
    assert latch_roots(plan, data) == [ROOT_A]
    check_tree_rule(plan, data)


# ------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------

@pytest.mark.parametrize("near, far", [(ROOT_A, ROOT_B), (ROOT_B, ROOT_A)])
def test_tied_trees_left_to_wire(load_spec, load_snapshot, near, far):
    # Trees A and B tie at 3 flops and C holds 6 by the scan-out port. Either
    # of A and B may end the chain, and the one nearer scan-out does.
    snapshot = Snapshot(chains=1)
    cluster(snapshot, "near", 3, 8.0, near)
    cluster(snapshot, "far", 3, 48.0, far)
    cluster(snapshot, "large", 6, 88.0, ROOT_C)
    plan, data = build(load_spec, load_snapshot, snapshot)

    assert group_order(plan["chains"][0]) == [(near, "rising"), (ROOT_C, "rising"), (far, "rising")]
    assert sorted(latch_roots(plan, data)) == sorted([near, ROOT_C])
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
    # orders than the exhaustive search takes. Rising tree 0 holds 2 flops by
    # the scan-in port. Falling tree 1 (3 falling and 4 rising flops) lies
    # nearer scan-in than falling tree 7 (3 falling and 10 rising).
    roots = [f"u_clk_{index}_mux.u_ao/Y" for index in range(8)]
    snapshot = Snapshot(chains=1)
    cluster(snapshot, "fall_1", 3, 4.0, roots[1], master=SDFL, y=20.0)
    cluster(snapshot, "fall_7", 3, 16.0, roots[7], master=SDFL, y=20.0)
    cluster(snapshot, "rise_0", 2, 8.0, roots[0])
    for index in range(1, 8):
        cluster(snapshot, f"rise_{index}", index + 3, 10.0 + 11.0 * index, roots[index])
    plan, data = build(load_spec, load_snapshot, snapshot)

    chain = plan["chains"][0]
    order = group_order(chain)
    falling = [root for root, edge in order if edge == "falling"]
    rising = [root for root, edge in order if edge == "rising"]
    assert math.factorial(len(falling)) * math.factorial(len(rising)) > module("order").SEQUENCE_LIMIT
    assert falling == [roots[7], roots[1]]
    assert rising[-1] == roots[0]
    assert roots[0] not in latch_roots(plan, data)
    check_tree_rule(plan, data)


# ------------------------------------------------------------------
# Every chain of a block
# ------------------------------------------------------------------

BLOCK_GROUPS = [(ROOT_A, SDFH, 0, 30), (ROOT_B, SDFH, 0, 7), (ROOT_C, SDFH, 0, 11),
                (ROOT_A, SDFL, 0, 5), (ROOT_C, SDFL, 0, 4)]


@pytest.mark.parametrize("seed", [2, 11, 23])
def test_rule_in_every_chain(load_spec, load_snapshot, seed):
    plan, data = build(load_spec, load_snapshot, random_group_snapshot(seed, BLOCK_GROUPS, chains=3), chains=3)
    check_tree_rule(plan, data)
