# ------------------------------------------------------------------
# test_back_sites.py  hold fixes at sites further back
# ------------------------------------------------------------------

from copy import deepcopy

import pytest

from ihp_case import openroad
from synthetic import REPO, module

CORNERS = ("slow", "fast")
GUARD = 0.015

# Liberty delay of each delay cell, in ns
DELAYS = {"HB1xp67_ASAP7_75t_R": 0.012, "HB2xp67_ASAP7_75t_R": 0.020}

# Shift setup slack of an untouched pin, in ns
SHIFT_SETUP_NS = 5.0

# Functional setup slack of a pin that no fix touches, in ns
HEALTHY_NS = 0.500

# Worst functional setup slack of the paths that no fix touches, in ns
ELSEWHERE_NS = 0.005

# Shift hold slack of a path that needs no fix, in ns
CLEAN_NS = 0.100

# A word register behind a FIFO's read mux. Its setup slack is set on the
# read pointer's path through the select, while its hold misses lie on the
# paths from the FIFO entries, whose outputs drive the mux data inputs.
WORD = "u_rx.word_reg/D"
READ_MUX = ["u_rx.read_mux", "Y"]
WORD_LOCATION = [42.5, 71.25]
ENTRIES = {
    "u_rx.read_mux/A0": (["u_rx.entry0_reg", "QN"], [30.0, 60.0]),
    "u_rx.read_mux/A1": (["u_rx.entry1_reg", "QN"], [30.0, 61.5]),
    "u_rx.read_mux/A2": (["u_rx.entry2_reg", "QN"], [30.0, 63.0]),
}


def at(value, corner):
    return value[corner] if isinstance(value, dict) else value


def pin_key(pair):
    return "/".join(pair)


def split(key):
    instance, pin = key.rsplit("/", 1)
    return instance, pin


# ------------------------------------------------------------------
# Records as a shift session reports them
# ------------------------------------------------------------------

def word_endpoint():
    instance, pin = split(WORD)
    return {
        "instance":          instance,
        "pin":               pin,
        "setup_ns":          4.0,
        "hold_ns":           -0.004,
        "net":               "u_rx.read_data",
        "driver":            list(READ_MUX),
        "location":          list(WORD_LOCATION),
        "macro":             False,
        "dont_touch":        False,
        "driver_dont_touch": False,
        "net_dont_touch":    False,
    }


def site(key, owner=WORD, driver=None, location=None, hold=-0.004, dont_touch=False, driver_dont_touch=False,
         net_dont_touch=False):
    instance, pin = split(key)
    entry_driver, entry_location = ENTRIES.get(key, (["u_rx.other_reg", "QN"], [10.0, 10.0]))
    return {
        "endpoint":          owner,
        "instance":          instance,
        "pin":               pin,
        "hold_ns":           hold,
        "driver":            list(driver or entry_driver),
        "net":               f"{(driver or entry_driver)[0]}_qn",
        "location":          list(location or entry_location),
        "dont_touch":        dont_touch,
        "driver_dont_touch": driver_dont_touch,
        "net_dont_touch":    net_dont_touch,
    }


def fix_links(sites=()):
    """Links and nets of the word register's fix and of its back sites."""
    fixes = module("fixes")
    record = word_endpoint()
    links, nets, skipped = fixes.endpoint_links({WORD: record})
    assert not skipped, f"endpoint skipped unexpectedly: {skipped}"
    found = {WORD: {key: site(key) for key in sites}} if sites else {}
    back, back_nets, back_skipped = fixes.back_links(found, [WORD])
    assert not back_skipped, f"back sites skipped unexpectedly: {back_skipped}"
    assert sorted(pin_key(link["receiver"]) for link in back) == sorted(sites)
    return links + back, {**nets, **back_nets}


# ------------------------------------------------------------------
# Fake timing rounds
# ------------------------------------------------------------------

class Bench:
    """Shift and functional timing of an endpoint and its back sites as the edits leave them.

    hold gives each back site's shift hold slack without fixes, and direct
    gives the endpoint's slack on the paths that pass no back site. A cell
    ahead of the endpoint lies on every path into it, and a cell at a site
    on the paths through that site. setup gives the functional setup slack
    of an endpoint or site pin without fixes, which a cell ahead of that
    pin reduces by its delay. drivers gives a driver's functional setup
    slack as base and loaded (a cell on its net). speed scales the Liberty
    delay of a cell to its timed delay, for every path or as a {receiver
    key: factor} table. A value is one number or a {corner: ns} table.
    """

    def __init__(self, spec, links, nets, hold=None, direct=None, setup=None, drivers=None, speed=1.0):
        self.pins = spec.cells["buffer_pins"]
        self.links = deepcopy(links)
        self.nets = deepcopy(nets)
        self.hold = hold or {}
        self.direct = direct or {}
        self.setup = setup or {}
        self.drivers = drivers or {}
        self.speed = speed
        self.rounds = []

    def layout(self, edits):
        """{receiver key: [(role, master, edit)]} from driver to receiver, each edit
        checked against the pins and nets that the edits before it leave."""
        stages = {}
        nets = {}
        for link in self.links:
            key = pin_key(link["receiver"])
            stages[key] = [tuple(link["driver"]), tuple(link["receiver"])]
            nets[key] = list(self.nets[key])
        cells = {key: [] for key in stages}
        for edit in edits:
            assert edit["cmd"] == "insert", edit
            assert edit["role"] == "hold", f"{edit['name']} has the role {edit['role']}, and the pass adds hold cells only"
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
            cells[key].insert(index, (edit["role"], edit["master"], edit))
        return cells

    def delay(self, on_path, key=None):
        speed = self.speed.get(key, 1.0) if isinstance(self.speed, dict) else self.speed
        return sum(DELAYS[master] * speed for _, master, _ in on_path)

    def sites_of(self, key):
        return [pin_key(link["receiver"]) for link in self.links if link.get("back_of") == key]

    def timing(self, edits):
        cells = self.layout(edits)
        added = {key: self.delay(on_path, key) for key, on_path in cells.items()}
        loaded = {pin_key(link["driver"]) for link in self.links if cells[pin_key(link["receiver"])]}
        drivers = sorted({pin_key(link["driver"]) for link in self.links})
        shift, functional = [], []
        for corner in CORNERS:
            shift_pins, functional_pins = [], []
            for link in self.links:
                key = pin_key(link["receiver"])
                if link.get("back_of"):
                    hold = at(self.hold.get(key, CLEAN_NS), corner) + added[key] + added[link["back_of"]]
                else:
                    through = [at(self.hold.get(other, CLEAN_NS), corner) + added[other] for other in self.sites_of(key)]
                    hold = min([at(self.direct.get(key, CLEAN_NS), corner)] + through) + added[key]
                setup = at(self.setup.get(key, HEALTHY_NS), corner) - added[key]
                shift_pins.append({"instance": link["receiver"][0], "pin": link["receiver"][1],
                                   "setup_ns": round(SHIFT_SETUP_NS - added[key], 6), "hold_ns": round(hold, 6)})
                functional_pins.append({"instance": link["receiver"][0], "pin": link["receiver"][1],
                                        "setup_ns": round(setup, 6), "hold_ns": 0.050})
            for driver in drivers:
                states = self.drivers.get(driver, {})
                base = states.get("base", HEALTHY_NS)
                slack = at(states.get("loaded", base) if driver in loaded else base, corner)
                instance, pin = split(driver)
                shift_pins.append({"instance": instance, "pin": pin, "setup_ns": SHIFT_SETUP_NS, "hold_ns": CLEAN_NS})
                functional_pins.append({"instance": instance, "pin": pin, "setup_ns": slack, "hold_ns": 0.050})

            shift.append({"format": "scanstitch-timing 1", "mode": "shift", "corner": corner,
                          "clocks": "propagated", "parasitics": "global_routing",
                          "worst_setup_ns": min(item["setup_ns"] for item in shift_pins),
                          "worst_hold_ns": min(item["hold_ns"] for item in shift_pins), "case_pins": [],
                          "scan_inputs": [], "endpoint_pins": shift_pins, "hold_endpoints": [], "back_sites": [],
                          "clock_pins": [], "functional": None})
            slacks = [item["setup_ns"] for item in functional_pins]
            functional.append({"format": "scanstitch-timing 1", "mode": "functional", "corner": corner,
                               "clocks": "propagated", "parasitics": "global_routing",
                               "worst_setup_ns": min(slacks + [ELSEWHERE_NS]), "worst_hold_ns": 0.050,
                               "case_pins": [], "scan_inputs": [], "endpoint_pins": functional_pins,
                               "hold_endpoints": [], "back_sites": [], "clock_pins": [],
                               "functional": {"wns_ns": min(0.0, min(slacks)),
                                              "tns_ns": sum(slack for slack in slacks if slack < 0),
                                              "worst_hold_ns": 0.050, "scan_outputs": [],
                                              "failing_endpoints": []}})
        return shift, functional

    def run_round(self, edits):
        self.rounds.append(deepcopy(edits))
        shift, functional = self.timing(edits)
        return shift, functional, f"round{len(self.rounds)}.odb"

    def hold_at(self, edits, key):
        shift, _ = self.timing(edits)
        return {result["corner"]: item["hold_ns"] for result in shift for item in result["endpoint_pins"]
                if pin_key([item["instance"], item["pin"]]) == key}

    def carrying(self, edits):
        return {key for key, on_path in self.layout(edits).items() if on_path}


def run_repair(spec, links, nets, bench):
    shift, functional = bench.timing([])
    initial = {"shift": shift, "functional": functional, "reference": None}
    return module("fixes").repair(spec, deepcopy(links), deepcopy(nets), [], "grt", initial, bench.run_round,
                                  GUARD, True, dict(DELAYS))


@pytest.fixture
def spec(load_spec):
    return load_spec(chains=1)


# ------------------------------------------------------------------
# Checks on a result
# ------------------------------------------------------------------

def assert_final_list_was_timed(bench, result):
    assert bench.rounds, "no fix was timed"
    assert result["edits"] == bench.rounds[-1], "the kept list must be the one timed last"
    assert result["database"] == f"round{len(bench.rounds)}.odb"


def assert_listed_open(result, key):
    reason = result["open"].get(key)
    assert isinstance(reason, str) and reason.strip(), f"{key} must be listed as open with a reason: {result['open']}"


def assert_sites_wait_for_withdrawal(bench, sites):
    for number, edits in enumerate(bench.rounds, 1):
        carrying = bench.carrying(edits)
        assert not (WORD in carrying and carrying & set(sites)), \
            f"round {number} puts cells at back sites while the endpoint keeps its own"


def assert_site_cells_at_the_pin(bench, edits, key):
    driver, location = ENTRIES[key]
    on_path = bench.layout(edits)[key]
    assert on_path, f"{key} carries no cell"
    assert on_path[0][2]["from"] == driver and on_path[0][2]["expect"] == driver, \
        "the first cell must take a new net from the launching output"
    assert all(edit["location"] == location for _, _, edit in on_path), "back site cells go beside the site's pin"


# Word register whose own hold cells cost its setup at the slow corner
COSTLY_WORD = {WORD: {"slow": 0.006, "fast": 0.300}}


# ------------------------------------------------------------------
# Fix moved to the back sites
# ------------------------------------------------------------------

def test_withdrawn_endpoint_is_fixed_at_its_back_sites(spec):
    # A0 misses hold by 45 ps at the fast corner. The endpoint's own cells
    # time at half their Liberty delay, so with them in place A0 still
    # misses, by less. A1 meets the band without fixes and needs no cell.
    sites = ["u_rx.read_mux/A0", "u_rx.read_mux/A1"]
    links, nets = fix_links(sites)
    hold = {"u_rx.read_mux/A0": {"slow": 0.040, "fast": -0.030}, "u_rx.read_mux/A1": 0.030}
    bench = Bench(spec, links, nets, hold=hold, setup=COSTLY_WORD, speed={WORD: 0.5})
    result = run_repair(spec, links, nets, bench)
    assert_final_list_was_timed(bench, result)

    # Own cells tried first, then withdrawn
    assert WORD in bench.carrying(bench.rounds[0]), "the endpoint's own hold cells must be tried first"
    assert bench.layout(result["edits"])[WORD] == [], "the endpoint's own cells must be withdrawn"
    assert_sites_wait_for_withdrawal(bench, sites)

    # A0 sized from its slack without fixes, in the first round that has cells there
    first = next(edits for edits in bench.rounds if "u_rx.read_mux/A0" in bench.carrying(edits))
    sized = bench.delay(bench.layout(first)["u_rx.read_mux/A0"])
    assert sized >= GUARD + 0.030 - 1e-9, \
        f"A0 got {sized * 1000:.1f} ps of cells for a 45 ps shortfall without fixes"
    assert min(bench.hold_at(first, "u_rx.read_mux/A0").values()) >= GUARD

    # Kept at A0 alone
    assert_site_cells_at_the_pin(bench, result["edits"], "u_rx.read_mux/A0")
    assert bench.carrying(result["edits"]) == {"u_rx.read_mux/A0"}
    assert all(record["role"] == "hold" for record in result["added"])

    # Nothing open, and the move reported
    assert result["open"] == {}
    assert min(bench.hold_at(result["edits"], WORD).values()) >= GUARD
    assert WORD in result["moved"]


def test_endpoint_that_keeps_its_own_fix_leaves_its_back_sites_alone(spec):
    sites = ["u_rx.read_mux/A0", "u_rx.read_mux/A1"]
    links, nets = fix_links(sites)
    hold = {"u_rx.read_mux/A0": {"slow": 0.040, "fast": -0.004}, "u_rx.read_mux/A1": -0.001}
    bench = Bench(spec, links, nets, hold=hold)
    result = run_repair(spec, links, nets, bench)
    assert_final_list_was_timed(bench, result)

    assert all(not bench.carrying(edits) & set(sites) for edits in bench.rounds), \
        "back sites serve only once the endpoint's own cells are withdrawn"
    assert bench.carrying(result["edits"]) == {WORD}
    assert result["open"] == {}
    assert WORD not in result["moved"]


@pytest.mark.parametrize("costly", [
    pytest.param({"setup": {"u_rx.read_mux/A0": {"slow": 0.010, "fast": 0.300}}}, id="site_pin"),
    pytest.param({"drivers": {"u_rx.entry0_reg/QN": {"base": {"slow": 0.008, "fast": 0.300},
                                                     "loaded": {"slow": -0.004, "fast": 0.290}}}},
                 id="launching_output"),
])
def test_back_site_whose_cells_cost_setup_is_withdrawn(spec, costly):
    # A0 and A1 both miss hold. A0's cells cost setup at its pin or its
    # launching output, so A0 is withdrawn while A1 keeps its cells. A2 meets
    # the band without fixes.
    sites = ["u_rx.read_mux/A0", "u_rx.read_mux/A1", "u_rx.read_mux/A2"]
    links, nets = fix_links(sites)
    hold = {"u_rx.read_mux/A0": -0.004, "u_rx.read_mux/A1": {"slow": 0.030, "fast": -0.002},
            "u_rx.read_mux/A2": 0.025}
    setup = {**COSTLY_WORD, **costly.get("setup", {})}
    bench = Bench(spec, links, nets, hold=hold, setup=setup, drivers=costly.get("drivers"))
    result = run_repair(spec, links, nets, bench)
    assert_final_list_was_timed(bench, result)
    assert_sites_wait_for_withdrawal(bench, sites)

    # A0 tried at its pin, then withdrawn and open under its pin name
    tried = [edits for edits in bench.rounds if "u_rx.read_mux/A0" in bench.carrying(edits)]
    assert tried, "A0 was never given cells"
    for edits in tried:
        assert_site_cells_at_the_pin(bench, edits, "u_rx.read_mux/A0")
    assert bench.layout(result["edits"])["u_rx.read_mux/A0"] == []
    assert_listed_open(result, "u_rx.read_mux/A0")

    # A1 kept, A2 untouched, the endpoint open for A0's paths
    assert bench.carrying(result["edits"]) == {"u_rx.read_mux/A1"}
    assert_site_cells_at_the_pin(bench, result["edits"], "u_rx.read_mux/A1")
    assert "u_rx.read_mux/A1" not in result["open"] and "u_rx.read_mux/A2" not in result["open"]
    assert_listed_open(result, WORD)
    assert result["open"]["u_rx.read_mux/A0"] != result["open"][WORD], \
        "A0 lost its cells to the functional rule and the endpoint is short of hold, so their reasons differ"


def test_back_sites_of_an_endpoint_that_keeps_its_fix_are_never_listed_open(spec):
    # The endpoint's own cells time at a quarter of their Liberty delay, so
    # after the last round it is still short, and so is A0 behind it.
    sites = ["u_rx.read_mux/A0"]
    links, nets = fix_links(sites)
    bench = Bench(spec, links, nets, hold={"u_rx.read_mux/A0": -0.030}, speed={WORD: 0.25})
    result = run_repair(spec, links, nets, bench)
    assert_final_list_was_timed(bench, result)
    assert all("u_rx.read_mux/A0" not in bench.carrying(edits) for edits in bench.rounds)
    assert bench.carrying(result["edits"]) == {WORD}
    assert min(bench.hold_at(result["edits"], "u_rx.read_mux/A0").values()) < GUARD, "A0 must end below the band"
    assert_listed_open(result, WORD)
    assert "u_rx.read_mux/A0" not in result["open"]


def test_endpoint_without_back_sites_is_withdrawn_and_open(spec):
    links, nets = fix_links()
    bench = Bench(spec, links, nets, direct={WORD: -0.004}, setup=COSTLY_WORD)
    result = run_repair(spec, links, nets, bench)
    assert_final_list_was_timed(bench, result)
    assert WORD in bench.carrying(bench.rounds[0]), "the endpoint's own hold cells must be tried"
    assert result["edits"] == []
    assert_listed_open(result, WORD)
    assert WORD not in result.get("moved", ())


def test_endpoint_fixed_at_back_sites_but_still_short_is_open(spec):
    # A path that passes no back site (from a port, or from a register that
    # drives the endpoint directly) misses hold as well, so moving the fix
    # back clears A0 but not the endpoint.
    sites = ["u_rx.read_mux/A0"]
    links, nets = fix_links(sites)
    bench = Bench(spec, links, nets, hold={"u_rx.read_mux/A0": -0.004}, direct={WORD: {"slow": 0.030, "fast": -0.003}},
                  setup=COSTLY_WORD)
    result = run_repair(spec, links, nets, bench)
    assert_final_list_was_timed(bench, result)
    assert_sites_wait_for_withdrawal(bench, sites)
    assert bench.carrying(result["edits"]) == {"u_rx.read_mux/A0"}
    assert min(bench.hold_at(result["edits"], "u_rx.read_mux/A0").values()) >= GUARD
    assert "u_rx.read_mux/A0" not in result["open"]
    assert_listed_open(result, WORD)


def test_endpoint_withdrawn_in_a_later_round_is_still_fixed_at_its_back_sites(spec):
    # The endpoint's own cells time at a quarter of their Liberty delay, so
    # its fix grows over three rounds and only the third cell costs setup.
    sites = ["u_rx.read_mux/A0"]
    links, nets = fix_links(sites)
    bench = Bench(spec, links, nets, hold={"u_rx.read_mux/A0": -0.003}, setup={WORD: {"slow": 0.018, "fast": 0.300}},
                  speed={WORD: 0.25})
    result = run_repair(spec, links, nets, bench)
    assert_final_list_was_timed(bench, result)
    assert sum(1 for edits in bench.rounds if WORD in bench.carrying(edits)) >= 3, "the case must reach a later round"
    assert_sites_wait_for_withdrawal(bench, sites)

    assert bench.layout(result["edits"])[WORD] == [], "the endpoint's own cells must be withdrawn"
    assert bench.carrying(result["edits"]) == {"u_rx.read_mux/A0"}, "the withdrawn fix must move to A0"
    assert min(bench.hold_at(result["edits"], WORD).values()) >= GUARD
    assert result["open"] == {}


# ------------------------------------------------------------------
# Back links
# ------------------------------------------------------------------

def test_back_links_skip_what_cannot_be_fixed():
    held = {
        "u_rx.read_mux/A0": site("u_rx.read_mux/A0", dont_touch=True),
        "u_rx.read_mux/A1": site("u_rx.read_mux/A1", net_dont_touch=True),
        "u_rx.read_mux/A2": site("u_rx.read_mux/A2", driver_dont_touch=True),
    }
    free = site("u_rx.bypass_mux/B", driver=["u_rx.entry3_reg", "QN"], location=[33.0, 58.0])
    found = {WORD: {**held, "u_rx.bypass_mux/B": free}}
    links, nets, skipped = module("fixes").back_links(found, [WORD])

    # Skipped with a reason each
    assert sorted(skipped) == sorted(held)
    reasons = [skipped[key] for key in held]
    assert all(isinstance(reason, str) and reason.strip() for reason in reasons), skipped
    assert len(set(reasons)) == len(reasons), f"each cause needs its own reason: {skipped}"

    # One link from the launching output to the site
    assert len(links) == 1
    link = links[0]
    assert link["receiver"] == ["u_rx.bypass_mux", "B"]
    assert link["driver"] == ["u_rx.entry3_reg", "QN"]
    assert link["back_of"] == WORD
    assert link["cells"] == []
    assert link["receiver_location"] == [33.0, 58.0]
    assert nets == {"u_rx.bypass_mux/B": [["u_rx.entry3_reg", "QN"]]}


@pytest.mark.parametrize("order", ["named_first", "named_last"])
def test_back_site_on_two_endpoints_belongs_to_the_first_by_name(order):
    first, second = "u_rx.a_word_reg/D", "u_rx.b_word_reg/D"
    shared = "u_rx.read_mux/A0"
    found = {second: {shared: site(shared, owner=second)}, first: {shared: site(shared, owner=first)}}
    endpoints = [first, second] if order == "named_first" else [second, first]
    links, nets, skipped = module("fixes").back_links(found, endpoints)
    assert [(pin_key(link["receiver"]), link["back_of"]) for link in links] == [(shared, first)]
    assert skipped == {}
    assert sorted(nets) == [shared]


def test_back_site_at_the_endpoint_itself_gives_no_link():
    # The launching register drives the endpoint directly.
    direct = site(WORD, driver=["u_rx.entry0_reg", "QN"], location=WORD_LOCATION)
    found = {WORD: {WORD: direct, "u_rx.read_mux/A1": site("u_rx.read_mux/A1")}}
    links, nets, skipped = module("fixes").back_links(found, [WORD])
    assert [pin_key(link["receiver"]) for link in links] == ["u_rx.read_mux/A1"]
    assert WORD not in nets and WORD not in skipped


def test_back_links_only_for_the_named_endpoints():
    other = "u_tx.word_reg/D"
    found = {WORD: {"u_rx.read_mux/A0": site("u_rx.read_mux/A0")},
             other: {"u_tx.read_mux/A0": site("u_tx.read_mux/A0", owner=other)}}
    links, _, skipped = module("fixes").back_links(found, [WORD])
    assert [(pin_key(link["receiver"]), link["back_of"]) for link in links] == [("u_rx.read_mux/A0", WORD)]
    assert skipped == {}


def test_back_links_of_nothing_are_empty():
    assert module("fixes").back_links({}, []) == ([], {}, {})


# ------------------------------------------------------------------
# Session results
# ------------------------------------------------------------------

def shift_result(corner, sites=()):
    return {"mode": "shift", "corner": corner, "scan_inputs": [], "endpoint_pins": [], "hold_endpoints": [],
            "back_sites": list(sites), "clock_pins": [], "functional": None}


@pytest.mark.parametrize("order", [CORNERS, tuple(reversed(CORNERS))], ids=["slow_first", "fast_first"])
def test_back_sites_keep_each_sites_worst_corner(order):
    other = "u_tx.word_reg/D"
    records = {
        "slow": [site("u_rx.read_mux/A0", hold=-0.002), site("u_rx.read_mux/A1", hold=0.006),
                 site("u_rx.read_mux/A0", owner=other, hold=-0.007)],
        "fast": [site("u_rx.read_mux/A0", hold=-0.010), site("u_rx.read_mux/A1", hold=0.009)],
    }
    results = [shift_result(corner, records[corner]) for corner in order]
    found = module("timing").back_sites(results)
    assert sorted(found) == sorted([WORD, other])
    assert sorted(found[WORD]) == ["u_rx.read_mux/A0", "u_rx.read_mux/A1"]
    assert found[WORD]["u_rx.read_mux/A0"]["hold_ns"] == -0.010
    assert found[WORD]["u_rx.read_mux/A1"]["hold_ns"] == 0.006
    assert list(found[other]) == ["u_rx.read_mux/A0"] and found[other]["u_rx.read_mux/A0"]["hold_ns"] == -0.007
    for sites in found.values():
        for key, record in sites.items():
            assert set(record) >= {"instance", "pin", "hold_ns", "driver", "net", "location", "dont_touch",
                                   "driver_dont_touch", "net_dont_touch"}, key


def test_back_sites_of_results_without_them_are_empty():
    result = shift_result("fast")
    del result["back_sites"]
    assert module("timing").back_sites([result]) == {}


# ------------------------------------------------------------------
# Shift session on the tiny block
# ------------------------------------------------------------------

TINY_SPEC = REPO / "tests" / "cases" / "tiny" / "tiny.toml"
SESSION_CORNER = "fast"
ABSENT = "absent"

# Every shift hold path into the tiny block's SRAM address pins lies far
# below 1 ns, and none below -1 ns.
WIDE_LIMIT_NS = 1.0
NARROW_LIMIT_NS = -1.0

# Signal pins with their nets and directions
PIN_DUMP = r"""
read_db {%s}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} { continue }
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    puts "PIN\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]\t$direction"
  }
}
"""


def address_sites(database, directory, elements):
    """{SRAM address pin: (site pin, launching output, net)} of every address pin
    driven by a one-input gate that a chain element drives."""
    drivers, inputs, nets = {}, {}, {}
    for line in openroad(PIN_DUMP % database, directory, "pins").splitlines():
        fields = line.split("\t")
        if fields[0] != "PIN":
            continue
        assert len(fields) == 5, f"unparsed pin line: {line}"
        _, instance, pin, net, direction = fields
        nets[(instance, pin)] = net
        if direction == "output":
            drivers[net] = [instance, pin]
        else:
            inputs.setdefault(instance, []).append(pin)
    assert nets, f"no pin read from {database}"

    scan_outputs = {element["name"]: element["scan_out"] for element in elements}
    found = {}
    for (instance, pin), net in sorted(nets.items()):
        if instance != "u_memory" or not pin.startswith("addr_in"):
            continue
        gate = drivers.get(net)
        if not gate or gate[0] in scan_outputs or len(inputs.get(gate[0], [])) != 1:
            continue
        gate_pin = inputs[gate[0]][0]
        launch = drivers.get(nets[(gate[0], gate_pin)])
        if launch and scan_outputs.get(launch[0]) == launch[1]:
            found[f"{instance}/{pin}"] = (f"{gate[0]}/{gate_pin}", launch, nets[(gate[0], gate_pin)])
    return found


@pytest.fixture(scope="module")
def tiny_case(tiny_build, work_dir):
    """Spec, database, chain pins and address endpoints of the placed tiny block."""
    spec = module("spec").load(str(TINY_SPEC))
    directory = work_dir / "back_sites"
    directory.mkdir(exist_ok=True)
    database = tiny_build / "tiny.odb"
    snapshot = module("snapshot").load(module("snapshot").take(spec, database, directory / "snapshot.json",
                                                               directory))
    elements, _ = module("classify").classify(snapshot, spec)
    assert elements, "the tiny snapshot holds no chain element"
    expected = address_sites(database, directory, elements)
    assert expected, "no SRAM address pin of the tiny block is driven by a gate from chain elements"
    pins = module("timing").chain_pins(elements)
    site_pins = [site_pin for site_pin, _, _ in expected.values()]
    pins["endpoint_pins"] = [list(key.rsplit("/", 1)) for key in list(expected) + site_pins]
    pins["back_endpoints"] = [list(key.rsplit("/", 1)) for key in expected]
    return spec, database, directory, pins, expected


def shift_session(tiny_case, tag, limit):
    """The fast corner's shift session, with the back-site limit left out where it is ABSENT."""
    spec, database, directory, pins, _ = tiny_case
    job = dict(pins) if limit is ABSENT else {**pins, "back_limit_ns": limit}
    sessions = module("timing").timing_sessions(spec, database, job, "shift", "ideal", "placement", directory, tag)
    chosen = [session for session in sessions if session.job["corner"] == SESSION_CORNER]
    assert len(chosen) == 1, f"no {SESSION_CORNER} corner in the tiny spec"
    return chosen[0]


def completed(session):
    code, result, log_path = module("timing").run_one(session)
    log = log_path.read_text(errors="replace")
    assert code == 0 and result is not None, f"session {session.name} failed:\n{log[-3000:]}"
    return result


@pytest.mark.openroad
def test_shift_session_reports_the_gate_inputs_that_launching_registers_drive(tiny_case):
    *_, expected = tiny_case
    result = completed(shift_session(tiny_case, "wide", WIDE_LIMIT_NS))
    found = module("timing").back_sites([result])
    holds = {pin_key([item["instance"], item["pin"]]): item["hold_ns"] for item in result["endpoint_pins"]}

    for endpoint_key, (key, launch, net) in expected.items():
        assert sorted(found.get(endpoint_key, {})) == [key], \
            f"back sites of {endpoint_key}: {sorted(found.get(endpoint_key, {}))}, expected {key}"
        record = found[endpoint_key][key]
        assert record["endpoint"] == endpoint_key
        assert record["driver"] == launch, f"{key} is launched from {launch}, not {record['driver']}"
        assert record["net"] == net
        assert len(record["location"]) == 2 and all(isinstance(value, (int, float)) for value in record["location"])
        assert not (record["dont_touch"] or record["driver_dont_touch"] or record["net_dont_touch"])

        # The site carries every hold path into its endpoint, so the worst
        # through it is the endpoint's own and its pin's.
        assert record["hold_ns"] is not None and record["hold_ns"] <= WIDE_LIMIT_NS
        assert record["hold_ns"] == pytest.approx(holds[endpoint_key], abs=1e-6), key
        assert record["hold_ns"] == pytest.approx(holds[key], abs=1e-6), key


@pytest.mark.openroad
def test_shift_session_reports_no_back_site_above_the_limit(tiny_case):
    result = completed(shift_session(tiny_case, "narrow", NARROW_LIMIT_NS))
    assert "back_sites" in result, "the session result has no back_sites"
    assert result["back_sites"] == []


@pytest.mark.openroad
@pytest.mark.parametrize("limit", [ABSENT, None], ids=["absent", "null"])
def test_shift_session_with_back_endpoints_and_no_limit_fails(tiny_case, limit):
    session = shift_session(tiny_case, f"unlimited_{limit or 'null'}", limit)
    with pytest.raises(module("errors").ToolError):
        module("timing").run_all([session], 1)
    assert not session.result.exists(), f"session {session.name} wrote a result without a back-site limit"
