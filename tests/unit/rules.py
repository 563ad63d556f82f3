# ------------------------------------------------------------------
# rules.py  plan invariants shared by several tests
# ------------------------------------------------------------------

from synthetic import (LOCKUP_HIGH, LOCKUP_LOW, adjacent_sections, chain_elements,
                       instances_by_name, manhattan, name_of, section_names)

LOCKUP_DISTANCE_UM = 5.0


def expected_lockup(launch, capture):
    """Table 12: True for a latch, False for none; a forbidden pair raises."""
    same_root = launch["root"] == capture["root"]
    if launch["edge"] == "rising" and capture["edge"] == "falling":
        raise AssertionError(f"rising section {launch['name']} launches into falling {capture['name']}")
    if launch["edge"] == capture["edge"]:
        return not same_root
    return False


def check_balance(plan, element_count, chain_count):
    lengths = [len(chain_elements(chain)) for chain in plan["chains"]]
    assert len(lengths) == chain_count
    assert sum(lengths) == element_count
    low, high = element_count // chain_count, -(-element_count // chain_count)
    assert all(low <= length <= high for length in lengths), f"lengths {lengths} for N={element_count}"
    for chain in plan["chains"]:
        assert chain["length"] == len(chain_elements(chain))


def check_sections(plan):
    for chain in plan["chains"]:
        edges = [section["edge"] for section in chain["sections"]]
        assert "rising" not in edges or "falling" not in edges[edges.index("rising"):], \
            f"{chain['name']} has a falling section after a rising one: {edges}"
        for index, section in enumerate(chain["sections"]):
            assert section["name"] == f"{chain['name']}_s{index}"
            assert section["elements"], f"{section['name']} is empty"
            assert section["kind"] in ("floating", "ordered")
        assert chain["sections"][-1]["lockup"] is None


def check_lockups(plan, snapshot_data):
    instances = instances_by_name(snapshot_data)
    added = {record["name"]: record for record in plan.get("added", [])}
    latches = 0
    for chain, launch, capture in adjacent_sections(plan):
        lockup = launch["lockup"]
        if not expected_lockup(launch, capture):
            assert lockup is None, f"{launch['name']} -> {capture['name']} needs no latch"
            continue
        assert lockup is not None, f"{launch['name']} -> {capture['name']} needs a latch"
        latches += 1
        launcher = instances[section_names(launch)[-1]]
        master = LOCKUP_LOW if launcher["liberty_edge"] == "rising" else LOCKUP_HIGH
        assert lockup["master"] == master, f"{lockup['name']} after {launcher['name']}"
        assert lockup["clock_net"] == launcher["clock_net"]
        assert lockup["name"].startswith(f"scanstitch_lockup_{chain['name']}_")
        assert manhattan(lockup["location"], launcher["location"]) <= LOCKUP_DISTANCE_UM
        assert lockup["name"] in added and added[lockup["name"]]["role"] == "lockup"
    return latches


def check_plan(plan, snapshot_data, element_count, chain_count):
    check_balance(plan, element_count, chain_count)
    check_sections(plan)
    names = [name for chain in plan["chains"] for name in chain_elements(chain)]
    assert len(names) == len(set(names)), "a flop is on two chains"
    return check_lockups(plan, snapshot_data)


def elements_of(plan):
    return {name_of(element) for chain in plan["chains"] for section in chain["sections"]
            for element in section["elements"]}
