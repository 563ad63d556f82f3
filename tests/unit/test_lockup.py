# ------------------------------------------------------------------
# test_lockup.py  lockup latch rule and phase
# ------------------------------------------------------------------

import pytest

from rules import check_plan
from synthetic import (LOCKUP_HIGH, LOCKUP_LOW, ROOT_A, ROOT_B, ROOT_C, SDFH, SDFL, Snapshot,
                       adjacent_sections, instances_by_name, module, section_names)

# ------------------------------------------------------------------
# Table 12 and the phase rule
# ------------------------------------------------------------------

RULE = [
    ("rising", "rising", True, "none"),
    ("rising", "rising", False, "latch"),
    ("falling", "falling", True, "none"),
    ("falling", "falling", False, "latch"),
    ("falling", "rising", True, "half_cycle"),
    ("falling", "rising", False, "half_cycle"),
    ("rising", "falling", True, "forbidden"),
    ("rising", "falling", False, "forbidden"),
]


@pytest.mark.parametrize("launch, capture, same_root, result", RULE)
def test_lockup_rule_table(launch, capture, same_root, result):
    assert module("lockup").rule(launch, capture, same_root) == result


def test_lockup_phase_follows_liberty_edge():
    lockup = module("lockup")
    assert lockup.phase("rising") == "low"
    assert lockup.phase("falling") == "high"


# ------------------------------------------------------------------
# Latches in a plan
# ------------------------------------------------------------------

# Each case is two groups of six flops forced onto one chain:
# (root, master, inversions) of each group, and whether a latch must appear.
CASES = {
    "rising_rising_plain": ((ROOT_A, SDFH, 0), (ROOT_B, SDFH, 0), True),
    "rising_rising_double_inverted": ((ROOT_A, SDFH, 2), (ROOT_B, SDFH, 0), True),
    "rising_rising_sdfl_inverted": ((ROOT_A, SDFL, 1), (ROOT_B, SDFL, 1), True),
    "falling_falling_native": ((ROOT_A, SDFL, 0), (ROOT_B, SDFL, 0), True),
    "falling_falling_inverted": ((ROOT_A, SDFH, 1), (ROOT_B, SDFH, 1), True),
    "falling_falling_mixed": ((ROOT_A, SDFL, 0), (ROOT_B, SDFH, 1), True),
    "falling_rising_same_tree": ((ROOT_A, SDFL, 0), (ROOT_A, SDFH, 0), False),
    "falling_rising_inverted_same_tree": ((ROOT_A, SDFH, 1), (ROOT_A, SDFH, 0), False),
    "falling_rising_across_trees": ((ROOT_A, SDFL, 0), (ROOT_B, SDFH, 0), False),
}


def two_group_snapshot(first, second, chains=1):
    snapshot = Snapshot(chains=chains)
    for group, (root, master, inversions) in enumerate((first, second)):
        clock_net = f"group{group}_clock" + ("_n" if inversions % 2 else "")
        for index in range(6):
            location = (20 + 40 * group + 3 * (index % 3), 40 + 3 * (index // 3))
            snapshot.flop(f"group{group}_reg_{index}", location, root=root, master=master,
                          inversions=inversions, clock_net=clock_net)
    return snapshot


@pytest.mark.parametrize("case", sorted(CASES))
def test_lockup_case(load_spec, load_snapshot, case):
    first, second, needs_latch = CASES[case]
    data = load_snapshot(two_group_snapshot(first, second))
    plan = module("plan").build(data, load_spec(chains=1))
    latches = check_plan(plan, data, element_count=12, chain_count=1)
    assert latches == (1 if needs_latch else 0)


def test_lockup_inverted_launcher_gets_low_latch_on_inverted_net(load_spec, load_snapshot):
    # SDFH behind an inverter launching falling into falling: the latch sits on the
    # inverted net and is transparent while that net is low.
    data = load_snapshot(two_group_snapshot((ROOT_A, SDFH, 1), (ROOT_B, SDFH, 1)))
    plan = module("plan").build(data, load_spec(chains=1))
    instances = instances_by_name(data)
    crossings = list(adjacent_sections(plan))
    assert len(crossings) == 1
    _, launch, _ = crossings[0]
    launcher = instances[section_names(launch)[-1]]
    assert launch["lockup"]["master"] == LOCKUP_LOW
    assert launch["lockup"]["clock_net"] == launcher["clock_net"]
    assert launcher["clock_net"].endswith("_n")


def test_lockup_native_falling_launcher_gets_high_latch(load_spec, load_snapshot):
    data = load_snapshot(two_group_snapshot((ROOT_A, SDFL, 0), (ROOT_B, SDFL, 0)))
    plan = module("plan").build(data, load_spec(chains=1))
    lockups = [launch["lockup"] for _, launch, _ in adjacent_sections(plan)]
    assert [lockup["master"] for lockup in lockups] == [LOCKUP_HIGH]


def test_lockup_falling_sections_first(load_spec, load_snapshot):
    # Three groups on one chain: two falling trees and one rising tree.
    snapshot = two_group_snapshot((ROOT_A, SDFH, 0), (ROOT_B, SDFL, 0))
    for index in range(6):
        snapshot.flop(f"third_reg_{index}", (5 + 3 * index, 80), root=ROOT_C,
                      master=SDFH, inversions=1, clock_net="clk_c_n")
    data = load_snapshot(snapshot)
    plan = module("plan").build(data, load_spec(chains=1))
    check_plan(plan, data, element_count=18, chain_count=1)
    edges = [section["edge"] for section in plan["chains"][0]["sections"]]
    assert edges == sorted(edges), f"falling sections must lead: {edges}"


def test_lockup_never_rising_to_falling_across_chains(load_spec, load_snapshot):
    # Balance forces mixed chains; no chain may put a rising section before a falling one.
    snapshot = two_group_snapshot((ROOT_A, SDFH, 0), (ROOT_B, SDFL, 0), chains=3)
    for index in range(5):
        snapshot.flop(f"extra_reg_{index}", (70 + 2 * index, 20), root=ROOT_A, master=SDFL)
    data = load_snapshot(snapshot)
    plan = module("plan").build(data, load_spec(chains=3))
    check_plan(plan, data, element_count=17, chain_count=3)
