# ------------------------------------------------------------------
# test_functional_floor.py  functional hold floor of the hold pass
# ------------------------------------------------------------------

import pytest

from synthetic import module
from test_endpoint_hold import endpoint, found_of
from test_functional_rule import BUFFER_NS, DELAYS, GUARD, Bench, at, block, hold_at, run_repair  # noqa: F401

# Worst functional hold slack at the endpoints other than scan inputs, in ns
FLOORS = {"slow": 0.060, "fast": 0.045}


# ------------------------------------------------------------------
# Fake timing rounds
# ------------------------------------------------------------------

class FloorBench(Bench):
    """As Bench, with each scan input's hold slack in the functional mode.

    functional gives a scan input's functional hold slack without fixes
    (0.100 ns where not given), and every cell on its link adds its delay.
    speed scales the delay that a cell adds in both modes, so that a fix
    can fall short of its Liberty figure.
    """

    def __init__(self, block, functional=None, speed=1.0, **options):
        super().__init__(block, **options)
        self.functional = functional or {}
        self.speed = speed

    def timing(self, edits):
        shift, functional = super().timing(edits)
        added = {key: sum(DELAYS[master] if role == "delay" else BUFFER_NS for role, master, _ in on_link)
                 for key, on_link in self.layout(edits).items()}
        for result in shift:
            for item in result["scan_inputs"]:
                key = f"{item['instance']}/{item['pin']}"
                item["hold_ns"] = round(item["hold_ns"] - (1.0 - self.speed) * added[key], 6)
        for result in functional:
            corner = result["corner"]
            result["scan_inputs"] = [
                {"instance": link["receiver"][0], "pin": link["receiver"][1], "setup_ns": 1.0,
                 "hold_ns": round(at(self.functional.get(key, 0.100), corner) + self.speed * added[key], 6)}
                for link in self.block.links
                for key in ["/".join(link["receiver"])] if link["receiver"][0] != "port"]
        return shift, functional


def functional_hold(results, key):
    return {corner: hold for corner, (_, hold) in module("timing").scan_slacks(results)[key].items()}


def masters_on(bench, edits, key):
    return [master for _, master, _ in bench.layout(edits)[key]]


def delay_chain(block, deficit):
    return module("fixes").delay_chain(deficit, DELAYS, block.spec.cells["delay"])


# ------------------------------------------------------------------
# Floors
# ------------------------------------------------------------------

def functional_result(corner, other):
    return {"mode": "functional", "corner": corner,
            "functional": {"wns_ns": 0.1, "tns_ns": 0.0, "worst_hold_ns": min(0.002, other or 0.002),
                           "other_hold_ns": other, "other_hold_pin": None if other is None else "u_core.q_reg/D",
                           "scan_outputs": [], "failing_endpoints": []}}


FLOOR_CASES = [
    ("above the band",    0.060,          0.060),
    ("at the band",       GUARD,          None),
    ("below the band",    0.004,          None),
    ("negative",          -0.010,         None),
    ("not timed",         None,           None),
]


@pytest.mark.parametrize("case, other, floor", FLOOR_CASES, ids=[case[0] for case in FLOOR_CASES])
def test_floor_is_the_other_endpoints_worst_hold_above_the_band(case, other, floor):
    results = [functional_result("fast", other), functional_result("slow", 0.070)]
    floors = module("fixes").functional_floors(results, GUARD)
    expected = {"slow": 0.070} if floor is None else {"slow": 0.070, "fast": floor}
    assert floors == pytest.approx(expected)


def test_a_corner_without_functional_figures_has_no_floor():
    results = [{"mode": "functional", "corner": "fast", "functional": None}, functional_result("slow", 0.070)]
    assert module("fixes").functional_floors(results, GUARD) == pytest.approx({"slow": 0.070})


# ------------------------------------------------------------------
# Shortfalls
# ------------------------------------------------------------------

def slacks(block, receiver, slow, fast):
    return {block.key_to(receiver): {"slow": (1.0, slow), "fast": (1.0, fast)}}


SHORTFALL_CASES = [
    # shift hold (slow, fast), functional hold (slow, fast), shortfall
    ("floor alone",           (0.100, 0.100), (0.200, 0.020), 0.025),
    ("guard band larger",     (0.100, 0.005), (0.200, 0.040), 0.010),
    ("floor larger",          (0.100, 0.012), (0.200, 0.030), 0.015),
    ("each at its corner",    (0.011, 0.100), (0.200, 0.035), 0.010),
    ("floor at slow",         (0.100, 0.100), (0.050, 0.100), 0.010),
    ("above the floor",       (0.100, 0.100), (0.060, 0.045), None),
]


@pytest.mark.parametrize("case, shift, functional, shortfall", SHORTFALL_CASES,
                         ids=[case[0] for case in SHORTFALL_CASES])
def test_scan_input_below_the_floor_is_short_by_the_larger_shortfall(block, case, shift, functional, shortfall):
    key = block.key_to("f2_reg")
    deficits = module("fixes").hold_deficits(slacks(block, "f2_reg", *shift), block.links, GUARD,
                                             functional=slacks(block, "f2_reg", *functional), floors=FLOORS)
    assert deficits.get(key) == (None if shortfall is None else pytest.approx(shortfall))


def test_floor_of_a_corner_applies_at_that_corner_only(block):
    key = block.key_to("f2_reg")
    functional = slacks(block, "f2_reg", 0.030, 0.100)
    deficits = module("fixes").hold_deficits({}, block.links, GUARD, functional=functional, floors={"fast": 0.045})
    assert key not in deficits


def test_endpoint_links_get_no_floor():
    record = endpoint("u_ctl.mode_reg", net="mode_sync")
    links, _, _ = module("fixes").endpoint_links(found_of(record))
    table = {"u_ctl.mode_reg/D": {"slow": (4.0, 0.020), "fast": (4.0, 0.020)}}
    fixes = module("fixes")
    assert fixes.hold_deficits(table, links, GUARD, functional=table, floors=FLOORS) == {}
    short = {"u_ctl.mode_reg/D": {"slow": (4.0, 0.010), "fast": (4.0, 0.020)}}
    assert fixes.hold_deficits(short, links, GUARD, functional=table, floors=FLOORS) == \
        pytest.approx({"u_ctl.mode_reg/D": 0.005}), "the guard band still holds at an endpoint"


# ------------------------------------------------------------------
# Hold pass
# ------------------------------------------------------------------

def check_floor_repair(block):
    """f2's scan input sits 25 ps below the fast floor and meets the guard band in the shift mode."""
    key = block.key_to("f2_reg")
    bench = FloorBench(block, functional={key: {"slow": 0.200, "fast": 0.020}})
    result = run_repair(block, bench, hold_only=True, floors=FLOORS)

    assert bench.rounds, "no cell was added for the floor"
    layout = bench.layout(bench.rounds[0])
    assert all(not cells for other, cells in layout.items() if other != key), "only the input below the floor is fixed"
    assert masters_on(bench, bench.rounds[0], key) == delay_chain(block, 0.025)
    assert {role for role, _, _ in layout[key]} == {"delay"}
    link = block.link_to("f2_reg")
    assert all(edit["location"] == [round(value, 4) for value in link["receiver_location"]]
               for _, _, edit in layout[key])
    assert result["edits"] == bench.rounds[-1]
    assert functional_hold(result["functional"], key)["fast"] >= FLOORS["fast"]
    assert result["open"] == {}


def test_scan_input_below_the_floor_gets_delay_cells(block):
    check_floor_repair(block)


def test_repair_without_the_floor_fails_the_floor_check(block, monkeypatch):
    # Control: the hold pass before the floor judged the guard band alone.
    fixes = module("fixes")
    original = fixes.hold_deficits
    monkeypatch.setattr(fixes, "hold_deficits",
                        lambda slacks, links, guard, port_guard=None, functional=None, floors=None:
                        original(slacks, links, guard, port_guard))
    with pytest.raises(AssertionError, match="no cell was added for the floor"):
        check_floor_repair(block)


@pytest.mark.parametrize("shift, functional, shortfall", [(0.005, 0.040, 0.010), (0.012, 0.030, 0.015)],
                         ids=["guard band larger", "floor larger"])
def test_cells_are_sized_for_the_larger_shortfall(block, shift, functional, shortfall):
    key = block.key_to("f2_reg")
    bench = FloorBench(block, hold={key: {"slow": 0.100, "fast": shift}},
                       functional={key: {"slow": 0.200, "fast": functional}})
    result = run_repair(block, bench, hold_only=True, floors=FLOORS)
    assert masters_on(bench, bench.rounds[0], key) == delay_chain(block, shortfall)
    assert delay_chain(block, shortfall) != delay_chain(block, 0.025), "the case must tell the sizes apart"
    assert result["open"] == {}


def test_no_floor_adds_no_cell(block):
    key = block.key_to("f2_reg")
    bench = FloorBench(block, functional={key: {"slow": 0.200, "fast": 0.020}})
    result = run_repair(block, bench, hold_only=True, floors={})
    assert result["edits"] == [] and bench.rounds == [] and result["open"] == {}


def test_scan_input_left_below_the_floor_is_open(block):
    # Cells add a quarter of their Liberty delay, so three rounds leave the input short.
    key = block.key_to("f2_reg")
    bench = FloorBench(block, functional={key: {"slow": 0.200, "fast": 0.000}}, speed=0.25)
    result = run_repair(block, bench, hold_only=True, floors=FLOORS)
    assert len(bench.rounds) == module("fixes").MAX_ROUNDS
    assert functional_hold(result["functional"], key)["fast"] < FLOORS["fast"]
    assert min(hold_at(result["shift"], key).values()) >= GUARD, "the shift mode meets the guard band, so only the floor is left"
    reason = result["open"].get(key)
    assert isinstance(reason, str) and "floor" in reason, result["open"]
    assert set(result["open"]) == {key}

