# ------------------------------------------------------------------
# test_functional_rule.py  shift-hold fixes against functional setup
# ------------------------------------------------------------------

from copy import deepcopy

import pytest

from synthetic import Snapshot, module

CORNERS = ("slow", "fast")
GUARD = 0.015
FLOPS = 5

# Delay of each cell on the fast corner, in ns
DELAYS = {"HB1xp67_ASAP7_75t_R": 0.012, "HB2xp67_ASAP7_75t_R": 0.020}
BUFFER_NS = 0.004
SETUP_GAIN_NS = 0.100

# Functional setup slack of a driver that no fix touches, in ns
HEALTHY_NS = 0.500

# Worst functional setup slack of the paths that no scan link touches, in ns
ELSEWHERE_NS = 0.005


# ------------------------------------------------------------------
# Synthetic chain
# ------------------------------------------------------------------

class Block:
    """One placed chain of FLOPS flops in a row, planned by the stitcher."""

    def __init__(self, spec, links, nets, snapshot=None):
        self.spec = spec
        self.links = links
        self.nets = nets
        self.snapshot = snapshot

    def link_to(self, receiver):
        return next(link for link in self.links if link["receiver"][0] == receiver)

    def key_to(self, receiver):
        return "/".join(self.link_to(receiver)["receiver"])

    def driver_of(self, receiver):
        return "/".join(self.link_to(receiver)["driver"])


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
    return Block(spec, links, fixes.planned_nets(links, data), data)


def at(value, corner):
    return value[corner] if isinstance(value, dict) else value


# ------------------------------------------------------------------
# Fake timing rounds
# ------------------------------------------------------------------

class Bench:
    """Shift and functional timing of the chain as the edits leave it.

    hold and setup give each scan input's shift slacks without fixes, and
    drivers give a driver pin's functional setup slack in four states:
    base (no fix cell on its net), loaded (a fix cell straight on its net),
    beside (a delay cell first, beside the driver; as loaded when not given)
    and isolated (an isolation buffer at position 0). A value is one number
    or a {corner: ns} table. elsewhere, in the same form, is the worst slack
    of the paths that no scan link touches.
    """

    def __init__(self, block, hold=None, setup=None, drivers=None, corners=CORNERS, elsewhere=ELSEWHERE_NS):
        self.block = block
        self.hold = hold or {}
        self.setup = setup or {}
        self.drivers = drivers or {}
        self.corners = corners
        self.elsewhere = elsewhere
        self.rounds = []

    def layout(self, edits):
        """{receiver key: [(role, master, edit)]} from driver to receiver after the edits."""
        pins = self.block.spec.cells["buffer_pins"]
        stages = {}
        for link in self.block.links:
            key = "/".join(link["receiver"])
            stages[key] = [tuple(link["driver"])] + [(cell, pins["input"]) for cell in link["cells"]] \
                + [tuple(link["receiver"])]
        cells = {key: [] for key in stages}
        for edit in edits:
            assert edit["cmd"] == "insert" and edit["role"] in ("delay", "setup", "isolation"), edit
            found = []
            for key, path in stages.items():
                for index in range(len(path) - 1):
                    source = path[index] if index == 0 else (path[index][0], pins["output"])
                    if list(source) == edit["from"] and list(path[index + 1]) == edit["to"]:
                        found.append((key, index))
            assert len(found) == 1, f"{edit['name']} does not sit between two adjacent stages of one link"
            key, index = found[0]
            stages[key].insert(index + 1, (edit["name"], pins["input"]))
            cells[key].insert(index, (edit["role"], edit["master"], edit))
        return cells

    def roles(self, edits, key):
        return [role for role, _, _ in self.layout(edits)[key]]

    def timing(self, edits):
        cells = self.layout(edits)
        shift, functional = [], []
        for corner in self.corners:
            scan_inputs = []
            outputs = []
            for link in self.block.links:
                key = "/".join(link["receiver"])
                on_link = cells[key]
                added = sum(DELAYS[master] if role == "delay" else BUFFER_NS for role, master, _ in on_link)
                if link["receiver"][0] != "port":
                    setup = at(self.setup.get(key, 5.0), corner) - added
                    if any(role == "setup" for role, _, _ in on_link):
                        setup += SETUP_GAIN_NS
                    hold = at(self.hold.get(key, 0.100), corner) + added
                    scan_inputs.append({"instance": link["receiver"][0], "pin": link["receiver"][1],
                                        "setup_ns": round(setup, 6), "hold_ns": round(hold, 6)})
                if link["driver"][0] == "port":
                    continue
                pin = "/".join(link["driver"])
                states = self.drivers.get(pin, {})
                base = states.get("base", HEALTHY_NS)
                if not on_link:
                    slack = at(base, corner)
                elif on_link[0][0] == "isolation":
                    slack = at(states.get("isolated", base), corner)
                elif on_link[0][2]["location"] == [round(value, 4) for value in link["driver_location"]]:
                    slack = at(states.get("beside", states.get("loaded", base)), corner)
                else:
                    slack = at(states.get("loaded", base), corner)
                outputs.append({"instance": link["driver"][0], "pin": link["driver"][1],
                                "setup_ns": slack, "hold_ns": 0.050})
            setups = [item["setup_ns"] for item in scan_inputs]
            holds = [item["hold_ns"] for item in scan_inputs]
            shift.append({"format": "scanstitch-timing 1", "mode": "shift", "corner": corner,
                          "clocks": "propagated", "parasitics": "placement",
                          "worst_setup_ns": min(setups), "worst_hold_ns": min(holds), "case_pins": [],
                          "scan_inputs": scan_inputs, "clock_pins": [], "functional": None})
            slacks = [item["setup_ns"] for item in outputs]
            functional.append({"format": "scanstitch-timing 1", "mode": "functional", "corner": corner,
                               "clocks": "propagated", "parasitics": "placement",
                               "worst_setup_ns": min(slacks + [at(self.elsewhere, corner)]), "worst_hold_ns": 0.050, "case_pins": [],
                               "scan_inputs": [], "clock_pins": [],
                               "functional": {"wns_ns": min(0.0, min(slacks)),
                                              "tns_ns": sum(slack for slack in slacks if slack < 0),
                                              "worst_hold_ns": 0.050, "scan_outputs": outputs,
                                              "failing_endpoints": []}})
        return shift, functional

    def run_round(self, edits):
        self.rounds.append(deepcopy(edits))
        shift, functional = self.timing(edits)
        return shift, functional, f"round{len(self.rounds)}.odb"


def run_repair(block, bench, hold_only=False, reference=None, existing=(), stage=None, guard=GUARD, **options):
    shift, functional = bench.timing([])
    initial = {"shift": shift, "functional": functional, "reference": reference}
    stage = stage or ("grt" if hold_only else "cts")
    return module("fixes").repair(block.spec, deepcopy(block.links), deepcopy(block.nets), list(existing), stage,
                                  initial, bench.run_round, guard, hold_only, dict(DELAYS), **options)


# ------------------------------------------------------------------
# Checks on a result
# ------------------------------------------------------------------

def functional_at(results, pin):
    return module("timing").output_slacks(results)[pin]


def hold_at(results, key):
    return {corner: hold for corner, (_, hold) in module("timing").scan_slacks(results)[key].items()}


def assert_final_list_was_timed(bench, result):
    assert bench.rounds, "no fix was timed"
    assert result["edits"] == bench.rounds[-1], "the kept list must be the one timed last"
    assert result["database"] == f"round{len(bench.rounds)}.odb"
    assert [record["name"] for record in result["added"]] == [edit["name"] for edit in result["edits"]]


def assert_not_worse(before, after, pin):
    noise = module("fixes").NOISE_NS
    for corner in before:
        assert after[corner] >= before[corner] - noise, \
            f"{pin} at {corner}: functional setup {before[corner]:.4f} ns became {after[corner]:.4f} ns"


def assert_no_violation_made(before, after, pin):
    noise = module("fixes").NOISE_NS
    for corner in CORNERS:
        assert after[corner] >= min(0.0, before[corner] - noise), \
            f"{pin} at {corner}: functional setup {before[corner]:.4f} ns became {after[corner]:.4f} ns"


def assert_isolated(block, bench, edits, receiver):
    link = block.link_to(receiver)
    key = block.key_to(receiver)
    on_link = bench.layout(edits)[key]
    role, master, edit = on_link[0]
    assert role == "isolation", f"{key} starts with a {role} cell, not an isolation buffer"
    assert master == block.spec.cells["buffer"][0]
    assert edit["from"] == link["driver"], "the isolation buffer must sit at the driver"
    assert edit["location"] == [round(value, 4) for value in link["driver_location"]]
    assert edit["expect"] == block.nets[key][0]


# ------------------------------------------------------------------
# Delay cells on a healthy driver
# ------------------------------------------------------------------

def test_hold_miss_on_healthy_driver_gets_delay_cells(block):
    key = block.key_to("f2_reg")
    driver = block.driver_of("f2_reg")
    bench = Bench(block, hold={key: {"slow": 0.040, "fast": -0.010}})
    initial_functional = bench.timing([])[1]
    result = run_repair(block, bench, existing=["scanstitch_cts_delay_4"])

    assert result["open"] == {}
    assert_final_list_was_timed(bench, result)
    for edits in bench.rounds:
        layout = bench.layout(edits)
        assert all(not cells for other, cells in layout.items() if other != key), "only the missing link is fixed"
        assert {role for role, _, _ in layout[key]} == {"delay"}

    on_link = bench.layout(result["edits"])[key]
    assert {master for _, master, _ in on_link} <= set(block.spec.cells["delay"])
    link = block.link_to("f2_reg")
    first = result["edits"][0]
    assert first["from"] == link["driver"] and first["expect"] == block.nets[key][0]
    assert first["name"] == "scanstitch_cts_delay_5", "names continue after those in the database"
    assert all(edit["location"] == [round(value, 4) for value in link["receiver_location"]]
               for _, _, edit in on_link), "delay cells go beside the capturing flop"
    assert min(hold_at(result["shift"], key).values()) >= GUARD
    assert_no_violation_made(functional_at(initial_functional, driver), functional_at(result["functional"], driver),
                             driver)


# ------------------------------------------------------------------
# Isolation of a fragile driver
# ------------------------------------------------------------------

def test_fragile_driver_is_isolated(block):
    key = block.key_to("f2_reg")
    driver = block.driver_of("f2_reg")
    # The violation is on the slow corner only, while the hold miss is on the fast one.
    drivers = {driver: {"base":     {"slow": 0.004, "fast": 0.060},
                        "loaded":   {"slow": -0.016, "fast": 0.040},
                        "isolated": {"slow": 0.003, "fast": 0.058}}}
    bench = Bench(block, hold={key: {"slow": 0.040, "fast": -0.010}}, drivers=drivers)
    initial_functional = bench.timing([])[1]
    result = run_repair(block, bench)

    assert len(bench.rounds) >= 2, "a fix that costs functional setup must be timed again once isolated"
    assert bench.roles(bench.rounds[0], key)[0] == "delay", "the first try puts the delay cells on the link alone"
    assert_isolated(block, bench, result["edits"], "f2_reg")
    assert bench.roles(result["edits"], key)[1:] and set(bench.roles(result["edits"], key)[1:]) == {"delay"}
    assert_final_list_was_timed(bench, result)
    assert result["open"] == {}
    assert min(hold_at(result["shift"], key).values()) >= GUARD
    assert_no_violation_made(functional_at(initial_functional, driver), functional_at(result["functional"], driver),
                             driver)


# ------------------------------------------------------------------
# No fix serves
# ------------------------------------------------------------------

def test_no_fix_serves_withdraws_cells_and_opens_input(block):
    key = block.key_to("f2_reg")
    driver = block.driver_of("f2_reg")
    healthy = block.key_to("f4_reg")
    drivers = {driver: {"base":     {"slow": 0.004, "fast": 0.060},
                        "loaded":   {"slow": -0.016, "fast": 0.040},
                        "isolated": {"slow": -0.010, "fast": 0.050}}}
    hold = {key: {"slow": 0.040, "fast": -0.010}, healthy: {"slow": 0.030, "fast": 0.002}}
    bench = Bench(block, hold=hold, drivers=drivers)
    initial_functional = bench.timing([])[1]
    result = run_repair(block, bench)

    assert any(bench.roles(edits, key)[:1] == ["isolation"] for edits in bench.rounds), \
        "an isolation buffer must be tried before the input is given up"
    reason = result["open"].get(key)
    assert isinstance(reason, str) and reason.strip(), f"{key} must be listed as open with a reason"
    assert "delay" not in bench.roles(result["edits"], key), "the delay cells that cost setup must be withdrawn"
    assert_not_worse(functional_at(initial_functional, driver), functional_at(result["functional"], driver), driver)
    assert_final_list_was_timed(bench, result)

    assert healthy not in result["open"]
    assert set(bench.roles(result["edits"], healthy)) == {"delay"}, "a withdrawal must leave other links alone"
    assert min(hold_at(result["shift"], healthy).values()) >= GUARD


def test_no_fix_serves_reports_open_input(block):
    # The part of the rule that the code meets today, kept apart from the
    # expected failure above so that a regression in it still shows.
    key = block.key_to("f2_reg")
    driver = block.driver_of("f2_reg")
    drivers = {driver: {"base":     {"slow": 0.004, "fast": 0.060},
                        "loaded":   {"slow": -0.016, "fast": 0.040},
                        "isolated": {"slow": -0.010, "fast": 0.050}}}
    bench = Bench(block, hold={key: {"slow": 0.040, "fast": -0.010}}, drivers=drivers)
    result = run_repair(block, bench)

    assert any(bench.roles(edits, key)[:1] == ["isolation"] for edits in bench.rounds)
    reason = result["open"].get(key)
    assert isinstance(reason, str) and "functional" in reason
    assert_final_list_was_timed(bench, result)


# ------------------------------------------------------------------
# Hold-only pass
# ------------------------------------------------------------------

def hold_only_case(block):
    """Four links: a hold miss, a setup miss, an isolation candidate and a fragile hold miss."""
    hold_miss = block.key_to("f1_reg")
    setup_miss = block.key_to("f2_reg")
    candidate = block.driver_of("f3_reg")
    fragile = block.driver_of("f4_reg")
    drivers = {candidate: {"base": -0.020, "isolated": 0.190},
               fragile:   {"base":     {"slow": 0.004, "fast": 0.060},
                           "loaded":   {"slow": -0.016, "fast": 0.040},
                           "isolated": {"slow": 0.003, "fast": 0.058}}}
    hold = {hold_miss: {"slow": 0.040, "fast": 0.001},
            block.key_to("f4_reg"): {"slow": 0.040, "fast": -0.010}}
    bench = Bench(block, hold=hold, setup={setup_miss: {"slow": -0.050, "fast": 0.500}}, drivers=drivers)
    reference = bench.timing([])[1]
    for result in reference:
        for item in result["functional"]["scan_outputs"]:
            if "/".join((item["instance"], item["pin"])) == candidate:
                item["setup_ns"] = 0.200
    return bench, reference


def test_hold_only_adds_delay_cells_under_the_functional_rule(block):
    bench, reference = hold_only_case(block)
    result = run_repair(block, bench, hold_only=True, reference=reference)

    for edits in bench.rounds:
        assert all(edit["role"] != "setup" for edit in edits), "the hold-only pass adds no setup buffer"
        layout = bench.layout(edits)
        assert not layout[block.key_to("f2_reg")]
        assert not layout[block.key_to("f3_reg")], "the hold-only pass isolates no driver for the plain scan load"
    assert set(bench.roles(result["edits"], block.key_to("f1_reg"))) == {"delay"}
    assert_isolated(block, bench, result["edits"], "f4_reg")
    assert_final_list_was_timed(bench, result)
    for key in (block.key_to("f1_reg"), block.key_to("f4_reg")):
        assert key not in result["open"]
        assert min(hold_at(result["shift"], key).values()) >= GUARD
    fragile = block.driver_of("f4_reg")
    assert min(functional_at(result["functional"], fragile).values()) >= 0.0


def test_full_pass_adds_setup_and_isolation_on_the_same_case(block):
    # Control for the hold-only test: the same case does call for both cells.
    bench, reference = hold_only_case(block)
    result = run_repair(block, bench, hold_only=False, reference=reference)

    assert "setup" in bench.roles(result["edits"], block.key_to("f2_reg"))
    assert_isolated(block, bench, result["edits"], "f3_reg")
    assert_isolated(block, bench, result["edits"], "f4_reg")


# ------------------------------------------------------------------
# Violation and noise
# ------------------------------------------------------------------

OFFENDER_CASES = [
    ("creates",      0.004,   -0.016,  True),
    ("worsens",      -0.050,  -0.070,  True),
    ("within noise", -0.050,  -0.0505, False),
    ("noise at 0",   0.0004,  -0.0004, False),
    ("stays clean",  0.300,   0.250,   False),
    ("improves",     -0.050,  -0.030,  False),
]


@pytest.mark.parametrize("case, before, after, offends", OFFENDER_CASES, ids=[case[0] for case in OFFENDER_CASES])
def test_functional_offenders(block, case, before, after, offends):
    driver = block.driver_of("f2_reg")
    untouched = {corner: 0.100 for corner in CORNERS}
    table_before = {driver: {"slow": before, "fast": 0.100}, block.driver_of("f3_reg"): untouched}
    table_after = {driver: {"slow": after, "fast": 0.100}, block.driver_of("f3_reg"): untouched}
    offenders = module("fixes").functional_offenders(table_before, table_after, block.links)
    assert offenders == ({block.key_to("f2_reg")} if offends else set())


@pytest.mark.parametrize("loaded, offends", [(-0.070, True), (-0.0505, False)], ids=["worsened", "within noise"])
def test_negative_driver_worsened_or_within_noise(block, loaded, offends):
    key = block.key_to("f2_reg")
    driver = block.driver_of("f2_reg")
    drivers = {driver: {"base":     {"slow": -0.050, "fast": 0.060},
                        "loaded":   {"slow": loaded, "fast": 0.060},
                        "isolated": {"slow": -0.050, "fast": 0.060}}}
    bench = Bench(block, hold={key: {"slow": 0.040, "fast": -0.010}}, drivers=drivers)
    initial_functional = bench.timing([])[1]
    result = run_repair(block, bench)

    assert result["open"] == {}
    assert_final_list_was_timed(bench, result)
    assert min(hold_at(result["shift"], key).values()) >= GUARD
    if offends:
        assert len(bench.rounds) >= 2
        assert_isolated(block, bench, result["edits"], "f2_reg")
        assert_not_worse(functional_at(initial_functional, driver), functional_at(result["functional"], driver),
                         driver)
    else:
        assert len(bench.rounds) == 1, "a change within the noise band needs no second round"
        assert set(bench.roles(result["edits"], key)) == {"delay"}


# ------------------------------------------------------------------
# Near-critical band
# ------------------------------------------------------------------

THREE = ("slow", "typical", "fast")
MARGIN_NS = 0.045

# Worst slack of each corner, and the band it gives with MARGIN_NS; the
# fast corner fails, so its band ends at the margin above zero.
WORST = {"slow": 0.030, "typical": 0.090, "fast": -0.020}
LIMITS = {"slow": 0.075, "typical": 0.135, "fast": 0.045}


def test_band_reaches_the_margin_above_the_worst_slack_of_each_corner():
    assert module("fixes").band_limits(WORST, MARGIN_NS) == pytest.approx(LIMITS)
    assert module("fixes").band_limits({"slow": None}, MARGIN_NS) == pytest.approx({"slow": MARGIN_NS})


NEAR_CASES = [
    ("above the band",       {"slow": 0.076, "typical": 0.200, "fast": 0.300}, False),
    ("at the edge",          {"slow": 0.075, "typical": 0.200, "fast": 0.300}, True),
    ("typical corner only",  {"slow": 0.200, "typical": 0.130, "fast": 0.300}, True),
    ("failing corner",       {"slow": 0.200, "typical": 0.200, "fast": 0.040}, True),
    ("untimed",              {"slow": None, "typical": None, "fast": None}, False),
]


@pytest.mark.parametrize("case, slacks, near", NEAR_CASES, ids=[case[0] for case in NEAR_CASES])
def test_near_critical_at_any_corner(case, slacks, near):
    assert module("fixes").near_critical(slacks, LIMITS) is near


COST_CASES = [
    ("lost into the band",   {"slow": 0.090}, {"slow": 0.070},   True),
    ("lost above the band",  {"slow": 0.200}, {"slow": 0.150},   False),
    ("lost within noise",    {"slow": 0.050}, {"slow": 0.0495},  False),
    ("gained in the band",   {"slow": 0.050}, {"slow": 0.060},   False),
    ("lost at typical only", {"slow": 0.200, "typical": 0.137}, {"slow": 0.200, "typical": 0.134}, True),
]


@pytest.mark.parametrize("case, before, after, cost", COST_CASES, ids=[case[0] for case in COST_CASES])
def test_cost_is_a_loss_beyond_noise_that_ends_in_the_band(case, before, after, cost):
    assert module("fixes").costs(before, after, LIMITS) is cost


def test_band_losses_list_each_pin_and_corner():
    before = {"a/QN": {"slow": 0.090, "typical": 0.140, "fast": 0.300}, "b/QN": {"slow": 0.070}}
    after = {"a/QN": {"slow": 0.070, "typical": 0.130, "fast": 0.250}, "b/QN": {"slow": 0.0695}}
    assert module("fixes").band_losses(before, after, LIMITS) == [
        {"pin": "a/QN", "corner": "slow", "before_ns": 0.090, "after_ns": 0.070},
        {"pin": "a/QN", "corner": "typical", "before_ns": 0.140, "after_ns": 0.130},
    ]


def test_isolation_candidates_at_plan(block):
    """A scan load is isolated where it costs more than noise in the band, or more than isolation_ns anywhere."""
    limit = block.spec.functional["isolation_ns"]
    drivers = [block.driver_of(f"f{index}_reg") for index in range(1, 5)]
    unstitched = {pin: {"slow": 0.300, "typical": 0.300, "fast": 0.300} for pin in drivers}
    stitched = {pin: dict(corners) for pin, corners in unstitched.items()}
    stitched[drivers[0]].update(typical=0.134, fast=0.290)       # 2 ps at typical into its band
    stitched[drivers[1]].update(slow=0.292)                      # 8 ps well above the band
    stitched[drivers[2]].update(slow=0.300 - limit - 0.002)      # more than isolation_ns above the band
    unstitched[drivers[3]].update(typical=0.120)
    stitched[drivers[3]].update(typical=0.1195)                  # in the band, within noise
    found = module("fixes").isolation_candidates(unstitched, stitched, block.links, limit, LIMITS)
    assert sorted(found) == sorted([drivers[0], drivers[2]])


# ------------------------------------------------------------------
# Delay cell sites
# ------------------------------------------------------------------

def on_link(bench, edits, key):
    return [(role, edit["location"]) for role, _, edit in bench.layout(edits)[key]]


def three_corner_case(block, driver_states, margin=MARGIN_NS):
    """A fast-corner hold miss on f2's link, whose driver has the given functional states."""
    block.spec.functional["margin_ns"] = margin
    key = block.key_to("f2_reg")
    bench = Bench(block, hold={key: {"slow": 0.040, "typical": 0.030, "fast": -0.010}},
                  drivers={block.driver_of("f2_reg"): driver_states}, corners=THREE, elsewhere=WORST)
    return key, bench


# At 60 ps on the slow corner the driver lies within 45 ps of the block's
# worst 30 ps. Delay cells at the capture flop would leave it at 52 ps.
NEAR_DRIVER = {"base":   {"slow": 0.060, "typical": 0.150, "fast": 0.200},
               "loaded": {"slow": 0.052, "typical": 0.145, "fast": 0.197},
               "beside": {"slow": 0.0598, "typical": 0.1499, "fast": 0.2}}


def test_near_critical_driver_gets_its_delay_cells_beside_it(block):
    key, bench = three_corner_case(block, NEAR_DRIVER)
    driver = block.driver_of("f2_reg")
    link = block.link_to("f2_reg")
    beside = [round(value, 4) for value in link["driver_location"]]
    result = run_repair(block, bench)

    for edits in bench.rounds:
        assert all(location == beside for _, location in on_link(bench, edits, key)), \
            "a delay cell was put at the far end of a near-critical driver's wire"
    assert {role for role, _ in on_link(bench, result["edits"], key)} == {"delay"}
    assert len(bench.rounds) == 1
    assert result["open"] == {}
    assert min(hold_at(result["shift"], key).values()) >= GUARD
    assert_not_worse(functional_at(bench.timing([])[1], driver), functional_at(result["functional"], driver), driver)


def test_zero_margin_gives_the_same_slack_away(block):
    # Control for the test above: with no margin the driver is outside the
    # band, and the delay cells at the capture flop cost it 8 ps.
    key, bench = three_corner_case(block, NEAR_DRIVER, margin=0.0)
    link = block.link_to("f2_reg")
    result = run_repair(block, bench)
    receiver = [round(value, 4) for value in link["receiver_location"]]
    assert all(location == receiver for _, location in on_link(bench, result["edits"], key))
    assert functional_at(result["functional"], block.driver_of("f2_reg"))["slow"] == pytest.approx(0.052)


def test_delay_cell_that_costs_setup_moves_beside_the_driver(block):
    # Just outside the band at the typical corner, the driver falls 10 ps
    # into it once the delay cells at the capture flop load its wire.
    key, bench = three_corner_case(block, {
        "base":   {"slow": 0.200, "typical": 0.138, "fast": 0.250},
        "loaded": {"slow": 0.199, "typical": 0.128, "fast": 0.248},
        "beside": {"slow": 0.200, "typical": 0.1375, "fast": 0.250}})
    driver = block.driver_of("f2_reg")
    link = block.link_to("f2_reg")
    result = run_repair(block, bench)

    receiver = [round(value, 4) for value in link["receiver_location"]]
    beside = [round(value, 4) for value in link["driver_location"]]
    first = on_link(bench, bench.rounds[0], key)
    assert first and all(role == "delay" and location == receiver for role, location in first), \
        "the first try puts the delay cells beside the capture flop"
    final = on_link(bench, result["edits"], key)
    assert final and all(role == "delay" and location == beside for role, location in final), \
        "the delay cells that cost setup must move beside the driver"
    assert not any(role == "isolation" for edits in bench.rounds for role, _ in on_link(bench, edits, key)), \
        "no isolation buffer is needed once the delay cells sit beside the driver"
    assert_final_list_was_timed(bench, result)
    assert result["open"] == {}
    assert min(hold_at(result["shift"], key).values()) >= GUARD
    assert_not_worse(functional_at(bench.timing([])[1], driver), functional_at(result["functional"], driver), driver)


def test_delay_cells_go_behind_an_isolation_buffer_when_both_sites_cost(block):
    key, bench = three_corner_case(block, {
        "base":     {"slow": 0.200, "typical": 0.138, "fast": 0.250},
        "loaded":   {"slow": 0.199, "typical": 0.128, "fast": 0.248},
        "beside":   {"slow": 0.199, "typical": 0.132, "fast": 0.248},
        "isolated": {"slow": 0.200, "typical": 0.1376, "fast": 0.250}})
    driver = block.driver_of("f2_reg")
    result = run_repair(block, bench)

    assert [[role for role, _ in on_link(bench, edits, key)][:1] for edits in bench.rounds] == \
        [["delay"], ["delay"], ["isolation"]], "capture flop, then beside the driver, then behind a buffer"
    assert_isolated(block, bench, result["edits"], "f2_reg")
    assert set(bench.roles(result["edits"], key)[1:]) == {"delay"}
    assert result["open"] == {}
    assert_not_worse(functional_at(bench.timing([])[1], driver), functional_at(result["functional"], driver), driver)


# ------------------------------------------------------------------
# Isolation withdrawn alone
# ------------------------------------------------------------------

def loaded_at_plan(block, isolated):
    """A scan load that costs f2's driver 30 ps into its band, and an f4 hold miss elsewhere."""
    block.spec.functional["margin_ns"] = MARGIN_NS
    driver = block.driver_of("f2_reg")
    bench = Bench(block, hold={block.key_to("f4_reg"): {"slow": 0.040, "typical": 0.030, "fast": -0.010}},
                  drivers={driver: {"base": 0.070, "isolated": isolated}}, corners=THREE, elsewhere=0.030)
    reference = bench.timing([])[1]
    for result in reference:
        for item in result["functional"]["scan_outputs"]:
            if "/".join((item["instance"], item["pin"])) == driver:
                item["setup_ns"] = 0.100
    return bench, run_repair(block, bench, reference=reference)


@pytest.mark.parametrize("isolated", [0.065, 0.0705], ids=["costs", "gains nothing"])
def test_isolation_that_serves_nothing_is_withdrawn_alone(block, isolated):
    # The buffer, once placed, costs 5 ps more than the plain load, or gains
    # nothing on it, as when the scan load is a pin beside the driver. The
    # plain link is kept and no input is given up, and the other link's
    # delay cells stay.
    key = block.key_to("f2_reg")
    other = block.key_to("f4_reg")
    bench, result = loaded_at_plan(block, isolated)

    assert any(bench.roles(edits, key) == ["isolation"] for edits in bench.rounds), "the scan load must be isolated"
    assert bench.roles(result["edits"], key) == [], "the costly buffer must go, and only the buffer"
    assert sum(1 for edits in bench.rounds if bench.roles(edits, key)) == 1, "a refused buffer is not tried again"
    assert key not in result["open"] and other not in result["open"]
    assert set(bench.roles(result["edits"], other)) == {"delay"}
    assert_final_list_was_timed(bench, result)


@pytest.mark.parametrize("isolated, kept", [(0.066, True), (0.0602, False)], ids=["gains", "gains nothing"])
def test_trial_isolation_after_the_tree(block, isolated, kept):
    # After the tree a scan load already in the design cannot be costed, so a
    # near-critical driver is tried behind a buffer, which stays only if it
    # gains setup.
    block.spec.functional["margin_ns"] = MARGIN_NS
    key = block.key_to("f2_reg")
    driver = block.driver_of("f2_reg")
    bench = Bench(block, drivers={driver: {"base": {"slow": 0.060, "typical": 0.150, "fast": 0.200},
                                           "isolated": {"slow": isolated, "typical": 0.150, "fast": 0.200}}},
                  corners=THREE, elsewhere=0.030)
    result = run_repair(block, bench)

    assert bench.roles(bench.rounds[0], key) == ["isolation"]
    assert all(not cells for other, cells in bench.layout(bench.rounds[0]).items() if other != key), \
        "only the near-critical driver is tried"
    assert bench.roles(result["edits"], key) == (["isolation"] if kept else [])
    assert result["open"] == {}
    assert_final_list_was_timed(bench, result)


def test_hold_pass_tries_no_isolation(block):
    block.spec.functional["margin_ns"] = MARGIN_NS
    driver = block.driver_of("f2_reg")
    bench = Bench(block, drivers={driver: {"base": 0.060, "isolated": 0.066}}, corners=THREE, elsewhere=0.030)
    result = run_repair(block, bench, hold_only=True)
    assert result["edits"] == [] and bench.rounds == []


# ------------------------------------------------------------------
# Every corner timed
# ------------------------------------------------------------------

TYPICAL_CORNER = """
[[corner]]
name    = "typical"
role    = "typical"
liberty = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
]
rc      = "$FLOW_HOME/platforms/asap7/setRC.tcl"
"""


class Run:
    def __init__(self, work):
        self.work = work
        self.jobs = 3


def test_every_pass_times_both_modes_at_every_corner(load_spec, tmp_path, monkeypatch):
    spec = load_spec(chains=1, extra=TYPICAL_CORNER)
    assert [corner["role"] for corner in spec.corners] == ["slow", "fast", "typical"]
    timing = module("timing")
    seen = []

    def run_all(sessions, jobs):
        seen.extend(sessions)
        return [{"mode": session.job["mode"], "corner": session.job["corner"]} for session in sessions]

    monkeypatch.setattr(timing, "run_all", run_all)
    cli = module("cli")
    pins = timing.chain_pins([])
    for clocks, parasitics in (("ideal", "placement"), ("propagated", "placement"),
                               ("propagated", "global_routing")):
        seen.clear()
        by_mode = cli.timing_round(Run(tmp_path), spec, tmp_path / "in.odb", pins, clocks, parasitics, "round")
        for mode in ("shift", "functional"):
            assert sorted(result["corner"] for result in by_mode[mode]) == ["fast", "slow", "typical"]
        liberty = {session.job["corner"]: session.job["liberty"] for session in seen}
        assert {corner["name"]: corner["liberty"] for corner in spec.corners} == liberty
