# ------------------------------------------------------------------
# test_rules.py  plan checks fail on hand-made bad plans
# ------------------------------------------------------------------

import copy

import pytest

from rules import check_plan
from synthetic import LOCKUP_HIGH, LOCKUP_LOW, ROOT_A, ROOT_B, SDFL, UNIT_CASES, Snapshot, group_crossings


def snapshot_data():
    snapshot = Snapshot(chains=2)
    snapshot.flop("f0", (10, 10), master=SDFL, clock_net="clk_a")
    snapshot.flop("f1", (12, 10), master=SDFL, clock_net="clk_a")
    snapshot.flop("r0", (14, 10), clock_net="clk_a")
    snapshot.flop("r1", (16, 10), clock_net="clk_a")
    snapshot.flop("g0", (60, 60), root=ROOT_B, master=SDFL, clock_net="clk_b")
    snapshot.flop("g1", (62, 60), root=ROOT_B, master=SDFL, clock_net="clk_b")
    snapshot.flop("f2", (20, 20), master=SDFL, clock_net="clk_a")
    snapshot.flop("r2", (22, 20), clock_net="clk_a")
    return snapshot.data()


def section(name, root, edge, elements, lockup=None):
    return {"name": name, "group": f"{root}:{edge}", "root": root, "edge": edge, "kind": "floating",
            "elements": list(elements), "lockup": lockup}


def good_plan():
    lockup = {"name": "scanstitch_lockup_chain1_0", "master": LOCKUP_HIGH, "clock_net": "clk_b",
              "location": [62, 60]}
    return {
        "format": "scanstitch-plan 1",
        "design": "unit",
        "chains": [
            {"name": "chain0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "length": 4, "sections": [
                section("chain0_s0", ROOT_A, "falling", ["f0", "f1"]),
                section("chain0_s1", ROOT_A, "rising", ["r0", "r1"]),
            ]},
            {"name": "chain1", "scan_in": "scan_in[1]", "scan_out": "scan_out[1]", "length": 4, "sections": [
                section("chain1_s0", ROOT_B, "falling", ["g0", "g1"], lockup),
                section("chain1_s1", ROOT_A, "falling", ["f2"]),
                section("chain1_s2", ROOT_A, "rising", ["r2"]),
            ]},
        ],
        "excluded": [],
        "added": [{"name": "scanstitch_lockup_chain1_0", "master": LOCKUP_HIGH, "role": "lockup",
                   "location": [62, 60], "from": ["g1", "QN"], "to": ["f2", "SI"]}],
    }


def unbalanced(plan):
    plan["chains"][0]["sections"][1]["elements"].remove("r1")
    plan["chains"][1]["sections"][2]["elements"].append("r1")
    plan["chains"][0]["length"], plan["chains"][1]["length"] = 3, 5


def rising_first(plan):
    sections = plan["chains"][0]["sections"]
    sections.reverse()
    for index, entry in enumerate(sections):
        entry["name"] = f"chain0_s{index}"


def latch_missing(plan):
    plan["chains"][1]["sections"][0]["lockup"] = None


def latch_wrong_phase(plan):
    plan["chains"][1]["sections"][0]["lockup"]["master"] = LOCKUP_LOW


def latch_wrong_net(plan):
    plan["chains"][1]["sections"][0]["lockup"]["clock_net"] = "clk_a"


def latch_far_away(plan):
    plan["chains"][1]["sections"][0]["lockup"]["location"] = [20, 20]


def latch_not_listed(plan):
    plan["added"] = []


def latch_not_needed(plan):
    plan["chains"][0]["sections"][0]["lockup"] = {"name": "scanstitch_lockup_chain0_0", "master": LOCKUP_HIGH,
                                                  "clock_net": "clk_a", "location": [12, 10]}


def flop_twice(plan):
    plan["chains"][1]["sections"][2]["elements"][0] = "r1"


def section_misnamed(plan):
    plan["chains"][1]["sections"][1]["name"] = "chain1_s5"


def length_wrong(plan):
    plan["chains"][0]["length"] = 5


def empty_section(plan):
    plan["chains"][1]["sections"][1]["elements"] = []


BREAKS = [unbalanced, rising_first, latch_missing, latch_wrong_phase, latch_wrong_net, latch_far_away,
          latch_not_listed, latch_not_needed, flop_twice, section_misnamed, length_wrong, empty_section]


def test_rules_accept_good_plan():
    assert check_plan(good_plan(), snapshot_data(), element_count=8, chain_count=2) == 1
    assert group_crossings(good_plan()) == 3


@pytest.mark.parametrize("broken", BREAKS, ids=[function.__name__ for function in BREAKS])
def test_rules_reject_bad_plan(broken):
    plan = copy.deepcopy(good_plan())
    broken(plan)
    with pytest.raises(AssertionError):
        check_plan(plan, snapshot_data(), element_count=8, chain_count=2)


def test_rules_master_names_are_the_unit_spec_cells():
    # The checks name the latch cells of the unit DFT spec; a rename there must show here.
    text = (UNIT_CASES / "spec_common.toml").read_text()
    assert f'lockup_high = "{LOCKUP_HIGH}"' in text
    assert f'lockup_low  = "{LOCKUP_LOW}"' in text
