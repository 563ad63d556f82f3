# ------------------------------------------------------------------
# test_balance.py  chain balance and group crossings
# ------------------------------------------------------------------

import random

import pytest

from rules import check_plan, elements_of
from synthetic import (ROOT_A, ROOT_B, ROOT_C, SDFH, SDFL, Snapshot, group_crossings, module,
                       random_group_snapshot)


def grid_snapshot(chains, groups):
    """GROUPS is a list of (root, master, inversions, count), placed on a grid."""
    snapshot = Snapshot(chains=chains)
    index = 0
    for group, (root, master, inversions, count) in enumerate(groups):
        for member in range(count):
            location = (5 + 4 * (index % 20), 5 + 4 * (index // 20))
            snapshot.flop(f"g{group}_reg_{member}", location, root=root, master=master,
                          inversions=inversions)
            index += 1
    return snapshot


def build(load_spec, load_snapshot, snapshot, chains, extra=""):
    data = load_snapshot(snapshot)
    return data, module("plan").build(data, load_spec(chains=chains, extra=extra))


# ------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------

def test_balance_count_not_dividing(load_spec, load_snapshot):
    data, plan = build(load_spec, load_snapshot, grid_snapshot(3, [(ROOT_A, SDFH, 0, 10)]), 3)
    check_plan(plan, data, element_count=10, chain_count=3)
    assert sorted(chain["length"] for chain in plan["chains"]) == [3, 3, 4]


def test_balance_uneven_groups(load_spec, load_snapshot):
    groups = [(ROOT_A, SDFH, 0, 23), (ROOT_B, SDFH, 0, 7), (ROOT_C, SDFL, 0, 11)]
    data, plan = build(load_spec, load_snapshot, grid_snapshot(4, groups), 4)
    check_plan(plan, data, element_count=41, chain_count=4)
    assert group_crossings(plan) <= 2


def test_balance_group_of_one_flop(load_spec, load_snapshot):
    groups = [(ROOT_A, SDFH, 0, 9), (ROOT_B, SDFH, 0, 1)]
    data, plan = build(load_spec, load_snapshot, grid_snapshot(2, groups), 2)
    check_plan(plan, data, element_count=10, chain_count=2)
    assert group_crossings(plan) <= 1
    assert "g1_reg_0" in elements_of(plan)


def test_balance_empty_group(load_spec, load_snapshot):
    # Every flop of root B is dont-touch, so its group is empty.
    snapshot = grid_snapshot(2, [(ROOT_A, SDFH, 0, 8)])
    for index in range(3):
        snapshot.flop(f"b_sync_reg_{index}", (50 + 2 * index, 50), root=ROOT_B, dont_touch=True)
    data, plan = build(load_spec, load_snapshot, snapshot, 2)
    check_plan(plan, data, element_count=8, chain_count=2)
    roots = {section["root"] for chain in plan["chains"] for section in chain["sections"]}
    assert roots == {ROOT_A}
    assert {record["name"] for record in plan["excluded"]} == {f"b_sync_reg_{index}" for index in range(3)}


def test_balance_empty_group_by_spec(load_spec, load_snapshot):
    snapshot = grid_snapshot(2, [(ROOT_A, SDFH, 0, 6), (ROOT_B, SDFL, 0, 4)])
    extra = '[[exclude]]\ninstances = "g1_*"\nreason    = "bypassed in test"\n'
    data, plan = build(load_spec, load_snapshot, snapshot, 2, extra)
    check_plan(plan, data, element_count=6, chain_count=2)
    assert group_crossings(plan) == 0


def test_balance_chains_equal_elements(load_spec, load_snapshot):
    groups = [(ROOT_A, SDFH, 0, 2), (ROOT_B, SDFL, 0, 2)]
    data, plan = build(load_spec, load_snapshot, grid_snapshot(4, groups), 4)
    check_plan(plan, data, element_count=4, chain_count=4)
    assert all(chain["length"] == 1 for chain in plan["chains"])
    assert all(len(chain["sections"]) == 1 for chain in plan["chains"])


def test_balance_more_chains_than_elements_is_ss105(load_spec, load_snapshot):
    data = load_snapshot(grid_snapshot(4, [(ROOT_A, SDFH, 0, 3)]))
    errors = module("errors")
    with pytest.raises(errors.InputError) as caught:
        module("plan").build(data, load_spec(chains=4))
    assert caught.value.code == "SS-105"


def test_balance_excluded_flops_count_against_ss105(load_spec, load_snapshot):
    snapshot = grid_snapshot(3, [(ROOT_A, SDFH, 0, 2)])
    for index in range(4):
        snapshot.flop(f"sync_reg_{index}", (60, 10 + index), dont_touch=True)
    data = load_snapshot(snapshot)
    errors = module("errors")
    with pytest.raises(errors.InputError) as caught:
        module("plan").build(data, load_spec(chains=3))
    assert caught.value.code == "SS-105"


# ------------------------------------------------------------------
# Crossings on random cases
# ------------------------------------------------------------------

KINDS = {
    "rising": [(SDFH, 0), (SDFL, 1), (SDFH, 2)],
    "falling": [(SDFL, 0), (SDFH, 1)],
}
ROOTS = [ROOT_A, ROOT_B, ROOT_C, "u_clk_d_mux.u_ao/Y", "port:scan_clk"]


def random_case(seed):
    rng = random.Random(seed)
    pairs = [(root, edge) for root in ROOTS for edge in ("rising", "falling")]
    chosen = rng.sample(pairs, rng.randint(2, 6))
    groups = []
    for root, edge in chosen:
        master, inversions = rng.choice(KINDS[edge])
        groups.append((root, master, inversions, rng.randint(1, 25)))
    total = sum(group[3] for group in groups)
    chains = rng.randint(1, min(8, total))
    return groups, chains, total


@pytest.mark.parametrize("seed", range(10))
def test_crossings_random(load_spec, load_snapshot, seed):
    groups, chains, total = random_case(seed)
    snapshot = random_group_snapshot(seed, groups, chains)
    data = load_snapshot(snapshot)
    plan = module("plan").build(data, load_spec(chains=chains))
    check_plan(plan, data, element_count=total, chain_count=chains)
    assert group_crossings(plan) <= len(groups) - 1, f"{len(groups)} groups on {chains} chains"
