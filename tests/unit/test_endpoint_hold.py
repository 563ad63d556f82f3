# ------------------------------------------------------------------
# test_endpoint_hold.py  hold cells ahead of shift-mode endpoints
# ------------------------------------------------------------------

from copy import deepcopy

import pytest

from synthetic import Snapshot, module

CORNERS = ("slow", "fast")
GUARD = 0.015
FLOPS = 4
ROLES = ("delay", "setup", "isolation", "hold")

# Liberty delay of each delay cell, in ns
DELAYS = {"HB1xp67_ASAP7_75t_R": 0.012, "HB2xp67_ASAP7_75t_R": 0.020}
BUFFER_NS = 0.004

# Shift setup slack of an untouched pin, in ns
SHIFT_SETUP_NS = 5.0

# Functional setup slack of a pin that no fix touches, in ns
HEALTHY_NS = 0.500

# Worst functional setup slack of the paths that no fix touches, in ns
ELSEWHERE_NS = 0.005

MODE_DRIVER = ["u_ctl.mode_sync", "Y"]
MODE_LOCATION = [42.5, 71.25]


def at(value, corner):
    return value[corner] if isinstance(value, dict) else value


def pin_key(pair):
    return "/".join(pair)


# ------------------------------------------------------------------
# Hold endpoints as a shift session reports them
# ------------------------------------------------------------------

def endpoint(instance, pin="D", net=None, driver=MODE_DRIVER, location=MODE_LOCATION, hold=-0.004,
             setup=4.0, dont_touch=False, driver_dont_touch=False, net_dont_touch=False, macro=False):
    return {
        "instance":          instance,
        "pin":               pin,
        "setup_ns":          setup,
        "hold_ns":           hold,
        "net":               net or f"{instance}_{pin}_net",
        "driver":            list(driver) if driver else None,
        "location":          list(location),
        "macro":             macro,
        "dont_touch":        dont_touch,
        "driver_dont_touch": driver_dont_touch,
        "net_dont_touch":    net_dont_touch,
    }


def found_of(*records):
    return {pin_key([record["instance"], record["pin"]]): record for record in records}


# ------------------------------------------------------------------
# Synthetic chain
# ------------------------------------------------------------------

class Block:
    """One placed chain of FLOPS flops in a row, and its scan links."""

    def __init__(self, spec, links, nets):
        self.spec = spec
        self.links = links
        self.nets = nets

    def with_endpoints(self, *records, scan=True):
        """Scan links (unless scan is false) and the endpoint links of the records."""
        extra, extra_nets, skipped = module("fixes").endpoint_links(found_of(*records))
        assert not skipped, f"endpoints skipped unexpectedly: {skipped}"
        links = (deepcopy(self.links) if scan else []) + extra
        nets = {**(deepcopy(self.nets) if scan else {}), **extra_nets}
        return links, nets


@pytest.fixture
def block(load_spec, load_snapshot):
    snapshot = Snapshot(chains=1)
    for index in range(FLOPS):
        snapshot.flop(f"f{index}_reg", (20.0 + 15.0 * index, 50.0))
    data = load_snapshot(snapshot)
    spec = load_spec(chains=1)
    plan = module("plan").build(data, spec)
    fixes = module("fixes")
    links = fixes.links_from_plan(plan, data)
    receivers = [link["receiver"][0] for link in links]
    assert receivers == [f"f{index}_reg" for index in range(FLOPS)] + ["port"], "the row must stitch in order"
    return Block(spec, links, fixes.planned_nets(links, data))


# ------------------------------------------------------------------
# Fake timing rounds
# ------------------------------------------------------------------

class Bench:
    """Shift and functional timing of scan links and endpoints as the edits leave them.

    hold gives the shift hold slack of a receiver without fixes. drivers
    gives a scan driver's functional setup slack in three states: base,
    loaded (a fix cell straight on its net) and isolated (an isolation
    buffer first). setup gives an endpoint's own functional setup slack
    without fixes, which every cell ahead of it reduces by its delay.
    speed scales the Liberty delay of a delay cell to its timed delay.
    A value is one number or a {corner: ns} table.
    """

    def __init__(self, spec, links, nets, endpoints=(), hold=None, drivers=None, setup=None, speed=1.0):
        self.pins = spec.cells["buffer_pins"]
        self.links = deepcopy(links)
        self.nets = deepcopy(nets)
        self.endpoints = set(endpoints)
        self.hold = hold or {}
        self.drivers = drivers or {}
        self.setup = setup or {}
        self.speed = speed
        self.rounds = []

    def layout(self, edits):
        """{receiver key: [(role, master, name)]} from driver to receiver, each edit
        checked against the pins and nets that the edits before it leave."""
        stages = {}
        nets = {}
        for link in self.links:
            key = pin_key(link["receiver"])
            stages[key] = [tuple(link["driver"])] + [(cell, self.pins["input"]) for cell in link["cells"]] \
                + [tuple(link["receiver"])]
            nets[key] = list(self.nets[key])
        cells = {key: [] for key in stages}
        for edit in edits:
            assert edit["cmd"] == "insert", edit
            assert edit["role"] in ROLES, edit
            found = []
            for key, path in stages.items():
                for index in range(len(path) - 1):
                    source = path[index] if index == 0 else (path[index][0], self.pins["output"])
                    if list(source) == edit["from"] and list(path[index + 1]) == edit["to"]:
                        found.append((key, index))
            assert len(found) == 1, f"{edit['name']} does not sit between two adjacent stages of one path"
            key, index = found[0]
            assert edit["expect"] == nets[key][index], \
                f"{edit['name']} expects {edit['expect']} on {edit['to']}, which is on {nets[key][index]}"
            stages[key].insert(index + 1, (edit["name"], self.pins["input"]))
            nets[key].insert(index + 1, [edit["name"], self.pins["output"]])
            cells[key].insert(index, (edit["role"], edit["master"], edit["name"]))
        return cells

    def delay(self, on_path):
        return sum(DELAYS[master] * self.speed if master in DELAYS else BUFFER_NS for _, master, _ in on_path)

    def timing(self, edits):
        cells = self.layout(edits)
        shift, functional = [], []
        for corner in CORNERS:
            scan_inputs, watched_shift, watched_functional, outputs = [], [], [], []
            for link in self.links:
                key = pin_key(link["receiver"])
                on_path = cells[key]
                added = self.delay(on_path)
                if link["receiver"][0] != "port":
                    item = {"instance": link["receiver"][0], "pin": link["receiver"][1],
                            "setup_ns": round(SHIFT_SETUP_NS - added, 6),
                            "hold_ns": round(at(self.hold.get(key, 0.100), corner) + added, 6)}
                    (watched_shift if key in self.endpoints else scan_inputs).append(item)
                if key in self.endpoints:
                    watched_functional.append({"instance": link["receiver"][0], "pin": link["receiver"][1],
                                               "setup_ns": round(at(self.setup.get(key, HEALTHY_NS), corner)
                                                                 - added, 6),
                                               "hold_ns": 0.050})
                    continue
                if link["driver"][0] == "port":
                    continue
                states = self.drivers.get(pin_key(link["driver"]), {})
                base = states.get("base", HEALTHY_NS)
                if not on_path:
                    slack = at(base, corner)
                elif on_path[0][0] == "isolation":
                    slack = at(states.get("isolated", base), corner)
                else:
                    slack = at(states.get("loaded", base), corner)
                outputs.append({"instance": link["driver"][0], "pin": link["driver"][1],
                                "setup_ns": slack, "hold_ns": 0.050})

            holds = [item["hold_ns"] for item in scan_inputs + watched_shift]
            setups = [item["setup_ns"] for item in scan_inputs + watched_shift]
            shift.append({"format": "scanstitch-timing 1", "mode": "shift", "corner": corner,
                          "clocks": "propagated", "parasitics": "global_routing",
                          "worst_setup_ns": min(setups), "worst_hold_ns": min(holds), "case_pins": [],
                          "scan_inputs": scan_inputs, "endpoint_pins": watched_shift, "hold_endpoints": [],
                          "clock_pins": [], "functional": None})
            slacks = [item["setup_ns"] for item in outputs + watched_functional] or [HEALTHY_NS]
            functional.append({"format": "scanstitch-timing 1", "mode": "functional", "corner": corner,
                               "clocks": "propagated", "parasitics": "global_routing",
                               "worst_setup_ns": min(slacks + [ELSEWHERE_NS]), "worst_hold_ns": 0.050,
                               "case_pins": [], "scan_inputs": [], "endpoint_pins": watched_functional, "hold_endpoints": [],
                               "clock_pins": [],
                               "functional": {"wns_ns": min(0.0, min(slacks)),
                                              "tns_ns": sum(slack for slack in slacks if slack < 0),
                                              "worst_hold_ns": 0.050, "scan_outputs": outputs,
                                              "failing_endpoints": []}})
        return shift, functional

    def run_round(self, edits):
        self.rounds.append(deepcopy(edits))
        shift, functional = self.timing(edits)
        return shift, functional, f"round{len(self.rounds)}.odb"


def run_repair(spec, links, nets, bench, existing=()):
    shift, functional = bench.timing([])
    initial = {"shift": shift, "functional": functional, "reference": None}
    return module("fixes").repair(spec, deepcopy(links), deepcopy(nets), list(existing), "grt", initial,
                                  bench.run_round, GUARD, True, dict(DELAYS))


# ------------------------------------------------------------------
# Checks on a result
# ------------------------------------------------------------------

def assert_final_list_was_timed(bench, result):
    assert bench.rounds, "no fix was timed"
    assert result["edits"] == bench.rounds[-1], "the kept list must be the one timed last"
    assert result["database"] == f"round{len(bench.rounds)}.odb"
    assert [record["name"] for record in result["added"]] == [edit["name"] for edit in result["edits"]]


def functional_setup(results, key):
    return module("timing").output_slacks(results)[key]


def shift_hold(results, key):
    return {corner: hold for corner, (_, hold) in module("timing").endpoint_slacks(results)[key].items()}


def assert_no_violation_made(before, after, key):
    noise = module("fixes").NOISE_NS
    for corner in CORNERS:
        if after[corner] < 0:
            assert after[corner] >= before[corner] - noise, \
                f"{key} at {corner}: functional setup {before[corner]:.4f} ns became {after[corner]:.4f} ns"


# ------------------------------------------------------------------
# Endpoint links
# ------------------------------------------------------------------

def test_endpoint_links_skip_what_cannot_be_fixed():
    records = [
        endpoint("u_ip.held_reg", dont_touch=True),
        endpoint("u_ctl.net_held_reg", net_dont_touch=True),
        endpoint("u_ctl.floating_reg", driver=None),
        endpoint("u_ctl.behind_held_reg", driver_dont_touch=True),
        endpoint("u_ctl.mode_reg", net="mode_sync"),
        endpoint("u_ctl.pad_reg", net="pad_mode", driver=["port", "pad_mode"], location=[3.0, 88.0]),
    ]
    links, nets, skipped = module("fixes").endpoint_links(found_of(*records))

    # Skipped with a reason each
    held = ["u_ip.held_reg/D", "u_ctl.net_held_reg/D", "u_ctl.floating_reg/D", "u_ctl.behind_held_reg/D"]
    assert sorted(skipped) == sorted(held)
    reasons = [skipped[pin] for pin in held]
    assert all(isinstance(reason, str) and reason.strip() for reason in reasons), skipped
    assert len(set(reasons)) == len(reasons), f"each cause needs its own reason: {skipped}"

    # Links ahead of the others
    by_receiver = {pin_key(link["receiver"]): link for link in links}
    assert sorted(by_receiver) == ["u_ctl.mode_reg/D", "u_ctl.pad_reg/D"]
    assert by_receiver["u_ctl.mode_reg/D"]["driver"] == MODE_DRIVER
    assert by_receiver["u_ctl.pad_reg/D"]["driver"] == ["port", "pad_mode"]
    assert all(link["cells"] == [] for link in links)
    assert nets["u_ctl.mode_reg/D"][0] == MODE_DRIVER
    assert nets["u_ctl.pad_reg/D"][0] == ["port", "pad_mode"]
    assert sorted(nets) == sorted(by_receiver)


def test_endpoint_links_of_nothing_are_empty():
    assert module("fixes").endpoint_links({}) == ([], {}, {})


# ------------------------------------------------------------------
# Hold cells ahead of an endpoint
# ------------------------------------------------------------------

@pytest.mark.parametrize("corner", CORNERS)
def test_endpoint_hold_miss_gets_hold_cells_ahead_of_its_pin(block, corner):
    record = endpoint("u_ctl.mode_reg", net="mode_sync")
    links, nets = block.with_endpoints(record, scan=False)
    key = "u_ctl.mode_reg/D"
    other = "slow" if corner == "fast" else "fast"
    bench = Bench(block.spec, links, nets, endpoints=[key], hold={key: {corner: -0.008, other: 0.040}})
    result = run_repair(block.spec, links, nets, bench)
    assert_final_list_was_timed(bench, result)

    # Two cells in one round, the second between the first and the pin
    first_round = bench.rounds[0]
    assert [edit["role"] for edit in first_round] == ["hold", "hold"]
    assert [edit["name"] for edit in first_round] == ["scanstitch_grt_hold_0", "scanstitch_grt_hold_1"]
    assert first_round[0]["from"] == MODE_DRIVER
    assert first_round[0]["to"] == ["u_ctl.mode_reg", "D"]
    assert first_round[0]["expect"] == MODE_DRIVER
    output = block.spec.cells["buffer_pins"]["output"]
    assert first_round[1]["from"] == ["scanstitch_grt_hold_0", output]
    assert first_round[1]["to"] == ["u_ctl.mode_reg", "D"]
    assert first_round[1]["expect"] == ["scanstitch_grt_hold_0", output]

    # Kept and clean
    assert [edit["role"] for edit in result["edits"]] == ["hold", "hold"]
    assert all(record["role"] == "hold" for record in result["added"])
    assert all(added["location"] == MODE_LOCATION for added in result["added"]), "cells go beside the pin"
    assert key not in result["open"]
    assert min(shift_hold(result["shift"], key).values()) >= GUARD


def test_endpoint_driven_by_a_port_keeps_the_port_as_source(block):
    record = endpoint("u_ctl.pad_reg", net="pad_mode", driver=["port", "pad_mode"], hold=0.002)
    links, nets = block.with_endpoints(record, scan=False)
    key = "u_ctl.pad_reg/D"
    bench = Bench(block.spec, links, nets, endpoints=[key], hold={key: {"slow": 0.030, "fast": 0.002}})
    result = run_repair(block.spec, links, nets, bench)
    assert_final_list_was_timed(bench, result)
    assert len(result["edits"]) == 1
    edit = result["edits"][0]
    assert (edit["role"], edit["from"], edit["to"], edit["expect"]) == \
        ("hold", ["port", "pad_mode"], ["u_ctl.pad_reg", "D"], ["port", "pad_mode"])
    text = module("changelist").write("unit", "grt", result["edits"])
    assert "-from {port pad_mode} -to {u_ctl.pad_reg D} -expect {port pad_mode}" in text
    assert key not in result["open"]


def test_endpoint_with_hold_above_the_guard_band_is_left_alone(block):
    record = endpoint("u_ctl.mode_reg", net="mode_sync", hold=0.010)
    links, nets = block.with_endpoints(record, scan=False)
    key = "u_ctl.mode_reg/D"
    bench = Bench(block.spec, links, nets, endpoints=[key], hold={key: GUARD + 0.002})
    result = run_repair(block.spec, links, nets, bench)
    assert result["edits"] == []
    assert result["open"] == {}


def test_hold_cell_names_never_clash_with_the_database(block):
    record = endpoint("u_ctl.mode_reg", net="mode_sync")
    links, nets = block.with_endpoints(record, scan=False)
    key = "u_ctl.mode_reg/D"
    existing = ["scanstitch_grt_hold_0", "scanstitch_grt_hold_3", "scanstitch_cts_delay_0"]
    bench = Bench(block.spec, links, nets, endpoints=[key], hold={key: -0.008})
    result = run_repair(block.spec, links, nets, bench, existing=existing)
    names = [edit["name"] for edit in result["edits"]]
    assert len(names) == 2
    assert not set(names) & set(existing)
    assert all(name.startswith("scanstitch_grt_hold_") and name.rsplit("_", 1)[1].isdigit() for name in names)


# ------------------------------------------------------------------
# Functional rule at the endpoint
# ------------------------------------------------------------------

@pytest.mark.parametrize("setup", [
    pytest.param({"slow": 0.006, "fast": 0.300}, id="created_slow"),
    pytest.param({"slow": 0.300, "fast": 0.006}, id="created_fast"),
    pytest.param({"slow": -0.010, "fast": 0.300}, id="worsened_slow"),
])
def test_fix_that_costs_endpoint_setup_is_withdrawn(block, setup):
    record = endpoint("u_ctl.mode_reg", net="mode_sync")
    links, nets = block.with_endpoints(record, scan=False)
    key = "u_ctl.mode_reg/D"
    bench = Bench(block.spec, links, nets, endpoints=[key], hold={key: -0.004}, setup={key: setup})
    result = run_repair(block.spec, links, nets, bench)
    assert_final_list_was_timed(bench, result)

    # A hold cell was tried, and no isolation buffer ever
    tried = [bench.layout(edits)[key] for edits in bench.rounds]
    assert any(role == "hold" for cells in tried for role, _, _ in cells), "no hold cell was tried"
    assert all(role != "isolation" for cells in tried for role, _, _ in cells), \
        "an isolation buffer was tried ahead of an endpoint"

    # Withdrawn and open
    assert bench.layout(result["edits"])[key] == []
    assert all(edit["to"] != ["u_ctl.mode_reg", "D"] for edit in result["edits"])
    assert key in result["open"]
    assert isinstance(result["open"][key], str) and result["open"][key].strip()
    _, unfixed = bench.timing([])
    assert_no_violation_made(functional_setup(unfixed, key), functional_setup(result["functional"], key), key)


def test_fix_that_leaves_endpoint_setup_positive_is_kept(block):
    record = endpoint("u_ctl.mode_reg", net="mode_sync")
    links, nets = block.with_endpoints(record, scan=False)
    key = "u_ctl.mode_reg/D"
    bench = Bench(block.spec, links, nets, endpoints=[key], hold={key: -0.004},
                  setup={key: {"slow": 0.030, "fast": 0.300}})
    result = run_repair(block.spec, links, nets, bench)
    assert [edit["role"] for edit in result["edits"]] == ["hold"]
    assert key not in result["open"]
    assert min(functional_setup(result["functional"], key).values()) >= 0


def test_later_cell_that_costs_endpoint_setup_leaves_no_violation(block):
    # Cells time at half their Liberty delay, so the fix takes three rounds
    # and only the third cell turns the endpoint's setup negative.
    record = endpoint("u_ctl.mode_reg", net="mode_sync")
    links, nets = block.with_endpoints(record, scan=False)
    key = "u_ctl.mode_reg/D"
    bench = Bench(block.spec, links, nets, endpoints=[key], hold={key: -0.003},
                  setup={key: {"slow": 0.018, "fast": 0.300}}, speed=0.5)
    result = run_repair(block.spec, links, nets, bench)
    assert_final_list_was_timed(bench, result)
    assert len(bench.rounds) >= 3, "the case must reach a later round"
    assert key in result["open"]
    after = functional_setup(result["functional"], key)
    assert min(after.values()) >= 0, f"a functional setup violation was left at {key}: {after}"
    assert all(role == "hold" for role, _, _ in bench.layout(result["edits"])[key])


# ------------------------------------------------------------------
# Scan links and endpoints in one repair
# ------------------------------------------------------------------

def mixed_case():
    good = endpoint("u_ctl.mode_reg", net="mode_sync")
    bad = endpoint("u_ctl.fast_reg", net="fast_path", driver=["u_ctl.fast_logic", "Y"], location=[70.0, 20.0])
    shared = endpoint("u_core.capture_reg", net="f2_reg_qn", driver=["f2_reg", "QN"], location=[55.0, 44.0])
    hold = {
        "f1_reg/SI":           -0.010,
        "f2_reg/SI":           {"slow": 0.030, "fast": -0.002},
        "u_ctl.mode_reg/D":    {"slow": 0.030, "fast": -0.004},
        "u_ctl.fast_reg/D":    -0.004,
        "u_core.capture_reg/D": 0.001,
    }
    drivers = {"f1_reg/QN": {"base": 0.004, "loaded": -0.006, "isolated": 0.003}}
    setup = {"u_ctl.fast_reg/D": {"slow": 0.006, "fast": 0.300}}
    return (good, bad, shared), hold, drivers, setup


def cells_by_path(bench, edits):
    return {key: [(role, master) for role, master, _ in cells] for key, cells in bench.layout(edits).items()}


def test_scan_and_endpoint_fixes_side_by_side(block):
    records, hold, drivers, setup = mixed_case()
    links, nets = block.with_endpoints(*records)
    endpoints = [pin_key([record["instance"], record["pin"]]) for record in records]
    bench = Bench(block.spec, links, nets, endpoints=endpoints, hold=hold, drivers=drivers, setup=setup)
    result = run_repair(block.spec, links, nets, bench)
    assert_final_list_was_timed(bench, result)
    final = bench.layout(result["edits"])

    # Scan links keep their own roles and names
    roles = [role for role, _, _ in final["f1_reg/SI"]]
    assert roles and all(role == "delay" for role in roles)
    assert all(name.startswith("scanstitch_grt_delay_") for _, _, name in final["f1_reg/SI"])
    roles = [role for role, _, _ in final["f2_reg/SI"]]
    assert roles[0] == "isolation" and roles[1:] and all(role == "delay" for role in roles[1:])
    assert "f1_reg/SI" not in result["open"] and "f2_reg/SI" not in result["open"]

    # Endpoints keep theirs
    assert [role for role, _, _ in final["u_ctl.mode_reg/D"]] == ["hold"]
    assert [role for role, _, _ in final["u_core.capture_reg/D"]] == ["hold"]
    assert final["u_ctl.fast_reg/D"] == []
    assert "u_ctl.fast_reg/D" in result["open"]
    assert "u_ctl.mode_reg/D" not in result["open"] and "u_core.capture_reg/D" not in result["open"]
    scan_keys = [pin_key(link["receiver"]) for link in block.links]
    assert all(role != "hold" for key in scan_keys for role, _, _ in final[key])
    assert all(role == "hold" for key in endpoints for role, _, _ in final[key])

    # Endpoint on a scan driver's net
    shared = next(edit for edit in result["edits"] if edit["to"] == ["u_core.capture_reg", "D"])
    assert (shared["from"], shared["expect"]) == (["f2_reg", "QN"], ["f2_reg", "QN"])

    # One list
    names = [edit["name"] for edit in result["edits"]]
    assert len(names) == len(set(names))
    module("changelist").write("unit", "grt", result["edits"])


def test_scan_and_endpoint_fixes_equal_their_separate_repairs(block):
    records, hold, drivers, setup = mixed_case()
    endpoints = [pin_key([record["instance"], record["pin"]]) for record in records]
    scan_keys = [pin_key(link["receiver"]) for link in block.links]

    links, nets = block.with_endpoints(*records)
    together = Bench(block.spec, links, nets, endpoints=endpoints, hold=hold, drivers=drivers, setup=setup)
    joint = run_repair(block.spec, links, nets, together)

    alone = Bench(block.spec, block.links, block.nets, hold=hold, drivers=drivers)
    scan_only = run_repair(block.spec, block.links, block.nets, alone)

    links, nets = block.with_endpoints(*records, scan=False)
    apart = Bench(block.spec, links, nets, endpoints=endpoints, hold=hold, setup=setup)
    endpoint_only = run_repair(block.spec, links, nets, apart)

    joint_cells = cells_by_path(together, joint["edits"])
    scan_cells = cells_by_path(alone, scan_only["edits"])
    endpoint_cells = cells_by_path(apart, endpoint_only["edits"])
    assert {key: joint_cells[key] for key in scan_keys} == scan_cells
    assert {key: joint_cells[key] for key in endpoints} == endpoint_cells
    assert {key: reason for key, reason in joint["open"].items() if key in scan_keys} == scan_only["open"]
    assert {key: reason for key, reason in joint["open"].items() if key in endpoints} == endpoint_only["open"]


# ------------------------------------------------------------------
# Session results
# ------------------------------------------------------------------

def shift_result(corner, hold_items=(), watched=()):
    return {"mode": "shift", "corner": corner, "scan_inputs": [], "endpoint_pins": list(watched),
            "hold_endpoints": list(hold_items), "clock_pins": [], "functional": None}


@pytest.mark.parametrize("order", [CORNERS, tuple(reversed(CORNERS))], ids=["slow_first", "fast_first"])
def test_hold_endpoints_keep_each_pins_worst_corner(order):
    records = {
        "slow": [endpoint("u_a.reg", hold=-0.002, setup=1.0),
                 endpoint("u_b.reg", hold=0.004),
                 endpoint("u_c.reg", hold=None, setup=1.0),
                 endpoint("u_d.reg", hold=-0.004, setup=1.0)],
        "fast": [endpoint("u_a.reg", hold=-0.010, setup=2.0),
                 endpoint("u_c.reg", hold=-0.001, setup=2.0),
                 endpoint("u_d.reg", hold=None, setup=2.0)],
    }
    results = [shift_result(corner, records[corner]) for corner in order]
    found = module("timing").hold_endpoints(results)
    assert sorted(found) == ["u_a.reg/D", "u_b.reg/D", "u_c.reg/D", "u_d.reg/D"]
    assert (found["u_a.reg/D"]["hold_ns"], found["u_a.reg/D"]["setup_ns"]) == (-0.010, 2.0)
    assert found["u_b.reg/D"]["hold_ns"] == 0.004
    assert (found["u_c.reg/D"]["hold_ns"], found["u_c.reg/D"]["setup_ns"]) == (-0.001, 2.0)
    assert (found["u_d.reg/D"]["hold_ns"], found["u_d.reg/D"]["setup_ns"]) == (-0.004, 1.0)
    for pin, record in found.items():
        assert set(record) >= {"instance", "pin", "net", "driver", "location", "dont_touch",
                               "driver_dont_touch", "net_dont_touch"}, pin


def test_hold_endpoints_of_results_without_them_are_empty():
    result = shift_result("fast")
    del result["hold_endpoints"]
    assert module("timing").hold_endpoints([result]) == {}


def test_output_slacks_include_named_endpoint_pins():
    results = []
    for corner, offset in zip(CORNERS, (0.0, 0.2)):
        results.append({
            "mode": "functional", "corner": corner, "scan_inputs": [], "clock_pins": [],
            "endpoint_pins": [{"instance": "u_ctl.mode_reg", "pin": "D", "setup_ns": -0.010 + offset,
                               "hold_ns": 0.030}],
            "hold_endpoints": [],
            "functional": {"wns_ns": -0.010, "tns_ns": -0.010, "worst_hold_ns": 0.030, "failing_endpoints": [],
                           "scan_outputs": [{"instance": "f0_reg", "pin": "QN", "setup_ns": 0.100 + offset,
                                             "hold_ns": 0.020}]},
        })
    timing = module("timing")
    table = timing.output_slacks(results)
    assert table["u_ctl.mode_reg/D"] == pytest.approx({"slow": -0.010, "fast": 0.190})
    assert table["f0_reg/QN"] == pytest.approx({"slow": 0.100, "fast": 0.300})
    watched = timing.endpoint_slacks(results)
    assert watched["u_ctl.mode_reg/D"]["fast"] == pytest.approx((0.190, 0.030))


def test_endpoint_slacks_of_shift_results():
    watched = [{"instance": "u_ctl.mode_reg", "pin": "D", "setup_ns": 4.9, "hold_ns": -0.003}]
    results = [shift_result(corner, watched=watched) for corner in CORNERS]
    assert module("timing").endpoint_slacks(results) == {"u_ctl.mode_reg/D": {"slow": (4.9, -0.003),
                                                                              "fast": (4.9, -0.003)}}


# ------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------

def hold_insert(role="hold"):
    return {"cmd": "insert", "role": role, "name": "scanstitch_grt_hold_0", "master": "HB2xp67_ASAP7_75t_R",
            "location": MODE_LOCATION, "from": MODE_DRIVER, "to": ["u_ctl.mode_reg", "D"], "expect": MODE_DRIVER}


def test_changelist_writes_a_hold_insert():
    text = module("changelist").write("unit", "grt", [hold_insert()])
    lines = [line for line in text.splitlines() if line.startswith("scanstitch::insert")]
    assert lines == ["scanstitch::insert -role hold -name scanstitch_grt_hold_0 -master HB2xp67_ASAP7_75t_R "
                     "-location {42.5 71.25} -from {u_ctl.mode_sync Y} -to {u_ctl.mode_reg D} "
                     "-expect {u_ctl.mode_sync Y}"]


@pytest.mark.parametrize("role", ["buffer", "holding", ""])
def test_changelist_rejects_an_unknown_role(role):
    with pytest.raises(ValueError, match="role"):
        module("changelist").write("unit", "grt", [hold_insert(role)])
