# ------------------------------------------------------------------
# test_changelist.py  change list of a plan
# ------------------------------------------------------------------

import re

import pytest

from rules import check_plan
from synthetic import REPO, ROOT_B, SDFH, SDFL, Snapshot, chain_elements, module, port_of

ENDPOINT = re.compile(r"-(from|to) \{([^{}]*)\}")
EXPECT = re.compile(r"-expect (\S+)")


def endpoint(text):
    owner, pin = text.rsplit(" ", 1)
    return owner, pin


@pytest.fixture
def case(load_spec, load_snapshot):
    snapshot = Snapshot(chains=2)
    for index in range(7):
        snapshot.flop(f"u_a.reg_q[{index}]", (10 + 4 * index, 20))
    for index in range(6):
        snapshot.flop(f"u_b.reg_q[{index}]$_DFF_N_", (10 + 4 * index, 60), root=ROOT_B, master=SDFL)
    for index in range(5):
        snapshot.flop(f"u_c.reg_q[{index}]", (60 + 4 * index, 60), root=ROOT_B, master=SDFH)
    data = load_snapshot(snapshot)
    plan = module("plan").build(data, load_spec(chains=2))
    check_plan(plan, data, element_count=18, chain_count=2)
    changelist = module("changelist")
    text = changelist.write("unit", "plan", changelist.plan_edits(plan, data))
    return data, plan, text


def commands(text):
    return [line.strip() for line in text.splitlines() if line.strip().startswith("scanstitch::")]


def test_changelist_begins_with_runtime(case):
    _, _, text = case
    runtime = (REPO / "scanstitch" / "tcl" / "changelist.tcl").read_text()
    assert runtime.strip() in text, "the runtime procedures must be copied verbatim"
    listed = commands(text[text.index(runtime.strip()) + len(runtime.strip()):])
    assert listed[0] == "scanstitch::begin -design unit -stage plan"
    assert listed[-1] == "scanstitch::commit"


def test_changelist_wires_every_link(case):
    data, plan, text = case
    runtime = (REPO / "scanstitch" / "tcl" / "changelist.tcl").read_text().strip()
    body = text[text.index(runtime) + len(runtime):] if runtime in text else text
    links = {}
    for line in commands(body):
        if not line.startswith(("scanstitch::link", "scanstitch::add_lockup", "scanstitch::insert")):
            continue
        found = dict((kind, endpoint(value)) for kind, value in ENDPOINT.findall(line))
        assert found["to"] not in links, f"{found['to']} is driven twice"
        links[found["to"]] = (found["from"], line)
    expected = {}
    for chain in plan["chains"]:
        previous = ("port", port_of(chain["scan_in"]))
        for name in chain_elements(chain):
            expected[(name, "SI")] = previous
            previous = (name, "QN")
        expected[("port", port_of(chain["scan_out"]))] = previous
    assert {key: value[0] for key, value in links.items()} == expected
    ties = {record["name"]: record["scan_in_net"] for record in data["instances"]}
    for (owner, pin), (_, line) in links.items():
        if pin == "SI" and line.startswith("scanstitch::link"):
            assert EXPECT.search(line).group(1).strip("{}") == ties[owner]
