# ------------------------------------------------------------------
# test_scandef.py  SCANDEF writer and reader
# ------------------------------------------------------------------

import re

import pytest

from rules import check_plan
from synthetic import (ROOT_B, SDFH, SDFL, UNIT_CASES, Snapshot, module, name_of, port_of,
                       section_names)

ORDERED = '[[ordered]]\ninstances = "u_core.shift_q*"\n'
ORDERED_NAMES = [f"u_core.shift_q[{index}]$_DFF_P_" for index in range(4)]


def scandef_snapshot():
    snapshot = Snapshot(chains=2)
    for index in range(10):
        snapshot.flop(f"u_core.state_q[{index}]$_DFF_P_", (10 + 3 * (index % 5), 20 + 4 * (index // 5)))
    for index, name in enumerate(ORDERED_NAMES):
        snapshot.flop(name, (10 + 3 * index, 40))
    for index in range(6):
        snapshot.flop(f"u_egress.data_q[{index}]$_DFF_N_", (60 + 3 * (index % 3), 20 + 4 * (index // 3)),
                      master=SDFL)
    for index in range(5):
        snapshot.flop(f"u_port.count_q[{index}]", (70 + 3 * index, 70), root=ROOT_B, master=SDFH)
    return snapshot


@pytest.fixture
def case(load_spec, load_snapshot):
    data = load_snapshot(scandef_snapshot())
    plan = module("plan").build(data, load_spec(chains=2, extra=ORDERED))
    latches = check_plan(plan, data, element_count=25, chain_count=2)
    return data, plan, latches


def entries_of(plan):
    scandef = module("scandef")
    return scandef.read(scandef.write(plan))


def sections_in_order(plan):
    return [(chain, index, section) for chain in plan["chains"]
            for index, section in enumerate(chain["sections"])]


def test_scandef_header(case):
    _, plan, _ = case
    text = module("scandef").write(plan)
    for pattern in (r"^VERSION 5\.8 ;", r"^DIVIDERCHAR ", r"^BUSBITCHARS ", r"^DESIGN unit ;",
                    r"^SCANCHAINS \d+ ;", r"^END SCANCHAINS", r"^END DESIGN"):
        assert re.search(pattern, text, re.MULTILINE), pattern
    count = int(re.search(r"^SCANCHAINS (\d+) ;", text, re.MULTILINE).group(1))
    assert count == sum(len(chain["sections"]) for chain in plan["chains"])


def test_scandef_round_trip(case):
    _, plan, _ = case
    entries = entries_of(plan)
    sections = sections_in_order(plan)
    assert [entry["name"] for entry in entries] == [section["name"] for _, _, section in sections]
    for entry, (chain, index, section) in zip(entries, sections):
        names = section_names(section)
        last = index == len(chain["sections"]) - 1
        listed = [name_of(element) for element in entry["elements"]]
        expected = names if last else names[:-1]
        assert entry["kind"] == section["kind"]
        if section["kind"] == "ordered":
            assert listed == expected
        else:
            assert sorted(listed) == sorted(expected)


def test_scandef_unique_partitions(case):
    _, plan, _ = case
    entries = entries_of(plan)
    partitions = [entry["partition"] for entry in entries]
    assert len(set(partitions)) == len(partitions)
    assert partitions == [entry["name"] for entry in entries]


def test_scandef_start_stop_rules(case):
    _, plan, latches = case
    assert latches >= 1, "the case must hold at least one lockup crossing"
    entries = {entry["name"]: entry for entry in entries_of(plan)}
    for chain in plan["chains"]:
        sections = chain["sections"]
        first, last = entries[sections[0]["name"]], entries[sections[-1]["name"]]
        assert list(first["start"]) == ["PIN", port_of(chain["scan_in"])]
        assert list(last["stop"]) == ["PIN", port_of(chain["scan_out"])]
        for launch, capture in zip(sections, sections[1:]):
            fixed = section_names(launch)[-1]
            assert list(entries[launch["name"]]["stop"]) == [fixed, "SI"]
            start = list(entries[capture["name"]]["start"])
            if launch["lockup"] is None:
                assert start == [fixed, "QN"], "the fixed last flop starts the next entry"
            else:
                assert start == [launch["lockup"]["name"], "Q"], "a latch starts the entry after a crossing"


def test_scandef_ordered_section(case):
    _, plan, _ = case
    ordered = [section for chain in plan["chains"] for section in chain["sections"]
               if section["kind"] == "ordered"]
    assert len(ordered) == 1
    assert section_names(ordered[0]) == ORDERED_NAMES
    text = module("scandef").write(plan)
    assert "+ ORDERED" in text


def test_scandef_reads_handmade_file():
    entries = module("scandef").read((UNIT_CASES / "handmade.scandef").read_text())
    assert [entry["name"] for entry in entries] == ["chain0_s0", "chain0_s1", "chain1_s0"]
    assert [entry["partition"] for entry in entries] == ["chain0_s0", "chain0_s1", "chain1_s0"]
    first, second, third = entries
    assert list(first["start"]) == ["PIN", "scan_in[0]"]
    assert list(first["stop"]) == ["u_a.reg_q[2]$_DFF_P_", "SI"]
    assert first["kind"] == "floating"
    assert sorted(name_of(element) for element in first["elements"]) == \
        ["u_a.reg_q[0]$_DFF_P_", "u_a.reg_q[1]$_DFF_P_"]
    assert list(second["start"]) == ["scanstitch_lockup_chain0_0", "Q"]
    assert list(second["stop"]) == ["PIN", "scan_out[0]"]
    assert second["kind"] == "ordered"
    assert [name_of(element) for element in second["elements"]] == \
        ["u_b.shift_q[1]", "u_b.shift_q[0]", "u_b.shift_q[2]"]
    assert list(third["start"]) == ["PIN", "scan_in[1]"]
    assert list(third["stop"]) == ["PIN", "scan_out[1]"]
    assert sorted(name_of(element) for element in third["elements"]) == ["u_c.count_q[0]", "u_c.count_q[1]"]
