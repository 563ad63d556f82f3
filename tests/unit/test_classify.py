# ------------------------------------------------------------------
# test_classify.py  clock edge, domains and exclusions
# ------------------------------------------------------------------

import pytest

from synthetic import (ROOT_A, ROOT_B, SDFH, SDFL, Snapshot, module, name_of)

SPEC_REASON = "controller state, restored by its own load sequence"

EXCLUDE = f'''
[[exclude]]
instances = "x_*"
reason    = "{SPEC_REASON}"
'''


def classify(snapshot_data, spec):
    elements, excluded = module("classify").classify(snapshot_data, spec)
    groups = {name_of(element): element["group"] for element in elements}
    reasons = {record["name"]: record for record in excluded}
    return groups, reasons


def section_of(plan, name):
    for chain in plan["chains"]:
        for section in chain["sections"]:
            if name in [name_of(element) for element in section["elements"]]:
                return section
    raise AssertionError(f"{name} is on no chain")


# ------------------------------------------------------------------
# Edge seen from the root
# ------------------------------------------------------------------

def edge_snapshot():
    snapshot = Snapshot(chains=1)
    snapshot.flop("sdfl_buffered", (10, 10), master=SDFL, clock_net="clk_a_buffered")
    snapshot.flop("sdfh_one_inverter", (12, 10), master=SDFH, inversions=1)
    snapshot.flop("sdfh_two_inverters", (14, 10), master=SDFH, inversions=2)
    snapshot.flop("sdfh_plain", (16, 10), master=SDFH)
    snapshot.flop("sdfl_one_inverter", (18, 10), master=SDFL, inversions=1)
    return snapshot


def test_edge_sdfl_native_reads_falling(load_spec, load_snapshot):
    snapshot = load_snapshot(edge_snapshot())
    spec = load_spec(chains=1)
    plan = module("plan").build(snapshot, spec)
    assert section_of(plan, "sdfl_buffered")["edge"] == "falling"


def test_edge_sdfh_behind_one_inverter_reads_falling(load_spec, load_snapshot):
    snapshot = load_snapshot(edge_snapshot())
    spec = load_spec(chains=1)
    groups, _ = classify(snapshot, spec)
    assert groups["sdfh_one_inverter"] == groups["sdfl_buffered"]
    assert groups["sdfh_one_inverter"] != groups["sdfh_plain"]
    plan = module("plan").build(snapshot, spec)
    assert section_of(plan, "sdfh_one_inverter")["edge"] == "falling"


def test_edge_sdfh_behind_two_inverters_reads_rising(load_spec, load_snapshot):
    snapshot = load_snapshot(edge_snapshot())
    spec = load_spec(chains=1)
    groups, _ = classify(snapshot, spec)
    assert groups["sdfh_two_inverters"] == groups["sdfh_plain"]
    assert groups["sdfl_one_inverter"] == groups["sdfh_plain"]
    plan = module("plan").build(snapshot, spec)
    for name in ("sdfh_two_inverters", "sdfh_plain", "sdfl_one_inverter"):
        assert section_of(plan, name)["edge"] == "rising"


def test_edge_inconsistent_snapshot_edge_is_not_trusted(load_spec, tmp_path):
    # The specification derives the edge from Liberty and the inversion count. A
    # snapshot whose edge key disagrees must be refused (any error of the tool) or
    # corrected, never used.
    snapshot = edge_snapshot()
    for record in snapshot.instances:
        if record["name"] == "sdfl_buffered":
            record["edge"] = "rising"
    path = snapshot.write(tmp_path / "inconsistent.json")
    errors = module("errors")
    refusals = tuple(kind for kind in vars(errors).values()
                     if isinstance(kind, type) and issubclass(kind, Exception))
    try:
        data = module("snapshot").load(str(path))
        plan = module("plan").build(data, load_spec(chains=1))
    except refusals:
        return
    assert section_of(plan, "sdfl_buffered")["edge"] == "falling"


# ------------------------------------------------------------------
# Gated flops
# ------------------------------------------------------------------

def test_gated_flop_keeps_domain_and_edge(load_spec, load_snapshot):
    snapshot = Snapshot(chains=1)
    snapshot.clock_gate("u_a_gate", (30, 30), "u_clk_a_mux_clock", "clk_a_gated")
    for index in range(4):
        snapshot.flop(f"gated_{index}", (30 + index, 32), clock_net="clk_a_gated", gates=["u_a_gate"])
        snapshot.flop(f"plain_{index}", (30 + index, 28))
    snapshot.flop("other_domain", (60, 60), root=ROOT_B)
    data = load_snapshot(snapshot)
    spec = load_spec(chains=1)
    groups, reasons = classify(data, spec)
    assert not reasons, f"gated flops must stay chain elements, got {reasons}"
    for index in range(4):
        assert groups[f"gated_{index}"] == groups["plain_0"]
    assert groups["other_domain"] != groups["plain_0"]
    plan = module("plan").build(data, spec)
    section = section_of(plan, "gated_0")
    assert section["root"] == ROOT_A
    assert section["edge"] == "rising"
    assert section is section_of(plan, "plain_0"), "gated and ungated flops of one clock share a section"


# ------------------------------------------------------------------
# Exclusions
# ------------------------------------------------------------------

def exclusion_snapshot():
    snapshot = Snapshot(chains=1)
    reset = {"RESETN": "rst_n"}
    nonscan = "DFFHQNx1_ASAP7_75t_R"
    with_reset = "SDFRHx1_ASAP7_75t_R"
    snapshot.flop("x_everything", (10, 10), master=nonscan, scan=False, root=None,
                  dont_touch=True, async_pins=reset)
    snapshot.flop("x_spec", (12, 10), master=nonscan, scan=False, root=None, async_pins=reset)
    snapshot.flop("nonscan_master", (14, 10), master=nonscan, scan=False, root=None, async_pins=reset)
    snapshot.latch("plain_latch", (16, 10))
    snapshot.flop("no_root", (18, 10), master=with_reset, root=None, async_pins=reset)
    snapshot.flop("functional_port_root", (20, 10), root="port:clk_a")
    snapshot.flop("reset_on_net", (22, 10), master=with_reset, async_pins=reset)
    snapshot.flop("sync_dont_touch", (24, 10), dont_touch=True)
    for index in range(4):
        snapshot.flop(f"element_{index}", (30 + 2 * index, 10))
    snapshot.flop("shift_port_root", (40, 10), root="port:scan_clk")
    return snapshot


EXPECTED_REASONS = {
    "x_everything": "dont_touch",
    "x_spec": "excluded_by_spec",
    "nonscan_master": "no_scan_equivalent",
    "plain_latch": "no_scan_equivalent",
    "no_root": "no_shift_clock",
    "functional_port_root": "no_shift_clock",
    "reset_on_net": "set_reset_not_held",
    "sync_dont_touch": "dont_touch",
}


@pytest.mark.parametrize("name", sorted(EXPECTED_REASONS))
def test_exclusion_reason_and_precedence(load_spec, load_snapshot, name):
    data = load_snapshot(exclusion_snapshot())
    groups, reasons = classify(data, load_spec(chains=1, extra=EXCLUDE))
    assert name not in groups
    assert name in reasons, f"{name} is neither an element nor excluded"
    assert reasons[name]["reason"] == EXPECTED_REASONS[name]
    master = {record["name"]: record["master"] for record in data["instances"]}[name]
    assert reasons[name]["master"] == master


def test_exclusion_spec_reason_is_copied(load_spec, load_snapshot):
    data = load_snapshot(exclusion_snapshot())
    _, reasons = classify(data, load_spec(chains=1, extra=EXCLUDE))
    assert SPEC_REASON in (reasons["x_spec"].get("detail") or "")


def test_exclusion_elements_are_the_rest(load_spec, load_snapshot):
    data = load_snapshot(exclusion_snapshot())
    groups, reasons = classify(data, load_spec(chains=1, extra=EXCLUDE))
    assert sorted(groups) == ["element_0", "element_1", "element_2", "element_3", "shift_port_root"]
    assert sorted(reasons) == sorted(EXPECTED_REASONS)


def test_exclusions_reach_the_plan(load_spec, load_snapshot):
    data = load_snapshot(exclusion_snapshot())
    plan = module("plan").build(data, load_spec(chains=1, extra=EXCLUDE))
    listed = {record["name"]: record["reason"] for record in plan["excluded"]}
    assert listed == EXPECTED_REASONS


def test_exclusion_unmapped_master_is_ss104(load_spec, load_snapshot):
    snapshot = Snapshot(chains=1)
    for index in range(3):
        snapshot.flop(f"element_{index}", (10 + index, 10))
    snapshot.flop("async_flop", (20, 10), master="DFFASRHQNx1_ASAP7_75t_R", scan=False,
                  async_pins={"SETN": "1'b1", "RESETN": "rst_n"})
    data = load_snapshot(snapshot)
    errors = module("errors")
    with pytest.raises(errors.InputError) as caught:
        module("classify").classify(data, load_spec(chains=1))
    assert caught.value.code == "SS-104"
    assert "async_flop" in str(caught.value) or "DFFASRHQNx1_ASAP7_75t_R" in str(caught.value)


def test_unplaced_element_is_ss103(load_spec, load_snapshot):
    snapshot = Snapshot(chains=1)
    for index in range(3):
        snapshot.flop(f"element_{index}", (10 + index, 10))
    snapshot.flop("floating_flop", (0, 0), placed=False)
    errors = module("errors")
    with pytest.raises(errors.InputError) as caught:
        data = load_snapshot(snapshot)
        module("plan").build(data, load_spec(chains=1))
    assert caught.value.code == "SS-103"
    assert "floating_flop" in str(caught.value)


def test_unplaced_excluded_instance_is_no_error(load_spec, load_snapshot):
    snapshot = Snapshot(chains=1)
    for index in range(3):
        snapshot.flop(f"element_{index}", (10 + index, 10))
    snapshot.flop("parked_sync", (0, 0), placed=False, dont_touch=True)
    data = load_snapshot(snapshot)
    plan = module("plan").build(data, load_spec(chains=1))
    assert {record["name"] for record in plan["excluded"]} == {"parked_sync"}
