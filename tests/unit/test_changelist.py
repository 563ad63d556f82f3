# ------------------------------------------------------------------
# test_changelist.py  change list of a plan
# ------------------------------------------------------------------

import re

import pytest

from rules import check_plan
from synthetic import REPO, ROOT_B, SDFH, SDFL, Snapshot, chain_elements, module, port_of

OPTION = re.compile(r"-(\w+) (\{[^{}]*\}|\S+)")
OPTIONS = {
    "link":       ["from", "to", "expect"],
    "add_lockup": ["name", "master", "clock", "location", "from", "to", "expect"],
    "insert":     ["role", "name", "master", "location", "from", "to", "expect"],
}


def endpoint(text):
    owner, pin = text.strip("{}").rsplit(" ", 1)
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


def edit_lines(text):
    """(command, {option: text}) of every edit of a list, the runtime left out."""
    runtime = (REPO / "scanstitch" / "tcl" / "changelist.tcl").read_text().strip()
    body = text[text.index(runtime) + len(runtime):] if runtime in text else text
    found = []
    for line in commands(body):
        name = line.split()[0].split("::")[1]
        if name in OPTIONS:
            found.append((name, dict(OPTION.findall(line))))
    return found


def test_changelist_begins_with_runtime(case):
    _, _, text = case
    runtime = (REPO / "scanstitch" / "tcl" / "changelist.tcl").read_text()
    assert runtime.strip() in text, "the runtime procedures must be copied verbatim"
    listed = commands(text[text.index(runtime.strip()) + len(runtime.strip()):])
    assert listed[0] == "scanstitch::begin -design unit -stage plan"
    assert listed[-1] == "scanstitch::commit"


def test_changelist_wires_every_link(case):
    data, plan, text = case
    links = {}
    for _, options in edit_lines(text):
        target = endpoint(options["to"])
        assert target not in links, f"{target} is driven twice"
        links[target] = endpoint(options["from"])
    expected = {}
    for chain in plan["chains"]:
        previous = ("port", port_of(chain["scan_in"]))
        for name in chain_elements(chain):
            expected[(name, "SI")] = previous
            previous = (name, "QN")
        expected[("port", port_of(chain["scan_out"]))] = previous
    assert links == expected


def test_changelist_names_no_net(case):
    data, plan, text = case
    nets = {record[key] for record in data["instances"] for key in ("scan_in_net", "scan_out_net", "clock_net")}
    nets |= {port["net"] for port in data["ports"]} | {"scan_tie_lo"}
    drivers = {record["name"]: tuple(record["scan_in_driver"]) for record in data["instances"]}
    hookups = {chain["scan_out"]["port"]: tuple(chain["scan_out"]["driver"]) for chain in data["chains"]}
    launchers = {section["lockup"]["name"]: section["elements"][-1]["name"]
                 for chain in plan["chains"] for section in chain["sections"] if section["lockup"]}
    assert launchers, "the case must hold a lockup"
    edits = edit_lines(text)
    assert edits
    for command, options in edits:
        assert sorted(options) == sorted(OPTIONS[command]), f"{command} carries {sorted(options)}"
        for option, value in options.items():
            assert value.strip("{}") not in nets, f"{command} -{option} names net {value}"

        # Expectations and clocks as pins
        owner, pin = endpoint(options["to"])
        wanted = hookups[pin] if owner == "port" else drivers[owner]
        assert endpoint(options["expect"]) == wanted, f"{options['to']} expects {options['expect']}"
        if command == "add_lockup":
            assert endpoint(options["clock"]) == (launchers[options["name"]], "CLK")


def test_changelist_expects_an_undriven_pin_as_a_dash(load_snapshot, load_spec):
    snapshot = Snapshot(chains=1)
    for index in range(3):
        snapshot.flop(f"u_a.reg_q[{index}]", (10 + 4 * index, 20))
    snapshot.instances[0].update(scan_in_net=None, scan_in_driver=None)
    snapshot.chains[0]["scan_out"].update(tie=None, driver=None)
    data = load_snapshot(snapshot)
    changelist = module("changelist")
    edits = changelist.plan_edits(module("plan").build(data, load_spec(chains=1)), data)
    expects = {tuple(edit["to"]): edit["expect"] for edit in edits}
    assert expects[("u_a.reg_q[0]", "SI")] == "-"
    assert expects[("port", "scan_out[0]")] == "-"
    assert " -expect -" in changelist.write("unit", "plan", edits)


# ------------------------------------------------------------------
# Bad edits
# ------------------------------------------------------------------

LINK = {"cmd": "link", "from": ["u_a.reg_q[0]", "QN"], "to": ["u_a.reg_q[1]", "SI"], "expect": ["u_tie_lo", "L"]}
LOCKUP = {"cmd": "add_lockup", "name": "scanstitch_lockup_chain0_0", "master": "DLLx1_ASAP7_75t_R",
          "clock": ["u_a.reg_q[0]", "CLK"], "location": [1.0, 2.0], "from": ["u_a.reg_q[0]", "QN"],
          "to": ["u_b.reg_q[0]", "SI"], "expect": ["u_tie_lo", "L"]}


@pytest.mark.parametrize("edit, message", [
    ({**LINK, "expect": "scan_tie_lo"}, "-expect"),
    ({**LINK, "expect": ["scan_tie_lo"]}, "-expect"),
    ({key: value for key, value in LOCKUP.items() if key != "clock"} | {"clock_net": "clk_a"}, "lacks -clock"),
    ({**LOCKUP, "clock": "clk_a"}, "-clock"),
    ({**LINK, "to": "u_a.reg_q[1]/SI"}, "-to"),
])
def test_changelist_refuses_a_net_name(edit, message):
    with pytest.raises(ValueError, match=message):
        module("changelist").write("unit", "plan", [edit])


def test_changelist_writes_good_edits():
    text = module("changelist").write("unit", "plan", [LINK, LOCKUP])
    assert ("scanstitch::add_lockup -name scanstitch_lockup_chain0_0 -master DLLx1_ASAP7_75t_R "
            "-clock {u_a.reg_q[0] CLK} -location {1 2} -from {u_a.reg_q[0] QN} -to {u_b.reg_q[0] SI} "
            "-expect {u_tie_lo L}") in text
