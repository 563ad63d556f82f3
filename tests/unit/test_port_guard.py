# ------------------------------------------------------------------
# test_port_guard.py  hold guard band of links from a scan-in port
# ------------------------------------------------------------------

import pytest

from synthetic import module
from test_endpoint_hold import endpoint, found_of
from test_functional_floor import FloorBench
from test_functional_rule import DELAYS, GUARD, Bench, block, hold_at, run_repair  # noqa: F401
from test_spec import assert_malformed, good_text, load_text

PORT_GUARD = 0.030
GUARD_LINE = "hold_guard_ns  = 0.015"


def with_port_guard(tmp_path, value):
    text = good_text(tmp_path)
    assert GUARD_LINE in text
    return text.replace(GUARD_LINE, f"{GUARD_LINE}\nport_hold_guard_ns = {value}")


def fast_hold(block, holds):
    """Shift slacks {receiver key: {corner: (setup, hold)}}, each given hold at the fast corner."""
    return {block.key_to(receiver): {"slow": (5.0, 0.100), "fast": (5.0, hold)} for receiver, hold in holds.items()}


def pad_endpoint():
    """An endpoint fix of the hold pass whose driver is an input port."""
    record = endpoint("u_ctl.pad_reg", net="pad_mode", driver=["port", "pad_mode"], location=[3.0, 88.0])
    links, _, skipped = module("fixes").endpoint_links(found_of(record))
    assert not skipped and links[0]["driver"] == ["port", "pad_mode"]
    return links[0]


# ------------------------------------------------------------------
# DFT spec
# ------------------------------------------------------------------

def test_port_guard_takes_the_guard_band_when_absent(tmp_path):
    text = good_text(tmp_path)
    assert "port_hold_guard_ns" not in text
    spec = load_text(tmp_path, text)
    assert spec.shift["port_hold_guard_ns"] == spec.shift["hold_guard_ns"] == pytest.approx(0.015)


@pytest.mark.parametrize("value", [0.030, 0.0, 0.005])
def test_port_guard_given_is_kept(tmp_path, value):
    spec = load_text(tmp_path, with_port_guard(tmp_path, value))
    assert spec.shift["port_hold_guard_ns"] == pytest.approx(value)
    assert spec.shift["hold_guard_ns"] == pytest.approx(0.015)


@pytest.mark.parametrize("value", ["-0.005", '"30 ps"'], ids=["negative", "string"])
def test_bad_port_guard_is_malformed(tmp_path, value):
    assert_malformed(tmp_path, with_port_guard(tmp_path, value), "port_hold_guard_ns")


# ------------------------------------------------------------------
# Guard band of each link
# ------------------------------------------------------------------

def test_link_guard_of_each_kind_of_link(block):
    link_guard = module("fixes").link_guard
    port_link = block.link_to("f0_reg")
    assert port_link["driver"][0] == "port"
    assert link_guard(port_link, GUARD, PORT_GUARD) == PORT_GUARD
    assert link_guard(block.link_to("f2_reg"), GUARD, PORT_GUARD) == GUARD
    assert link_guard(pad_endpoint(), GUARD, PORT_GUARD) == GUARD
    assert link_guard(port_link, GUARD) == GUARD


DEFICIT_CASES = [
    ("between the bands", 0.020, {"f0_reg": 0.010}),
    ("below both bands",  0.010, {"f0_reg": 0.020, "f2_reg": 0.005}),
    ("above both bands",  0.035, {}),
]


@pytest.mark.parametrize("case, hold, expected", DEFICIT_CASES, ids=[case[0] for case in DEFICIT_CASES])
def test_port_link_is_short_against_its_own_band(block, case, hold, expected):
    slacks = fast_hold(block, {"f0_reg": hold, "f2_reg": hold})
    deficits = module("fixes").hold_deficits(slacks, block.links, GUARD, PORT_GUARD)
    assert deficits == pytest.approx({block.key_to(name): value for name, value in expected.items()})


def test_without_a_port_guard_every_link_takes_the_guard_band(block):
    slacks = fast_hold(block, {"f0_reg": 0.020, "f2_reg": 0.010})
    deficits = module("fixes").hold_deficits(slacks, block.links, GUARD)
    assert deficits == pytest.approx({block.key_to("f2_reg"): 0.005})


@pytest.mark.parametrize("hold, expected", [(0.020, None), (0.010, 0.005)], ids=["between", "below"])
def test_endpoint_driven_by_a_port_keeps_the_guard_band(hold, expected):
    link = pad_endpoint()
    slacks = {"u_ctl.pad_reg/D": {"slow": (4.0, 0.100), "fast": (4.0, hold)}}
    deficits = module("fixes").hold_deficits(slacks, [link], GUARD, PORT_GUARD)
    assert deficits.get("u_ctl.pad_reg/D") == (None if expected is None else pytest.approx(expected))


# ------------------------------------------------------------------
# Delay cells on a port link
# ------------------------------------------------------------------

def check_port_link_repair(block):
    """A port link 20 ps above zero gets one cell for its 10 ps shortfall, a flop link alike gets none."""
    port_key, flop_key = block.key_to("f0_reg"), block.key_to("f2_reg")
    bench = Bench(block, hold={port_key: {"slow": 0.040, "fast": 0.020}, flop_key: {"slow": 0.040, "fast": 0.020}})
    result = run_repair(block, bench, hold_only=True, port_guard=PORT_GUARD)

    assert bench.rounds, "the port link was not fixed"
    layout = bench.layout(result["edits"])
    assert [master for _, master, _ in layout[port_key]] == ["HB1xp67_ASAP7_75t_R"]
    assert layout[flop_key] == []
    assert min(hold_at(result["shift"], port_key).values()) >= PORT_GUARD
    assert result["open"] == {}


def test_port_link_gets_delay_cells_for_its_own_band(block):
    assert DELAYS["HB1xp67_ASAP7_75t_R"] >= PORT_GUARD - 0.020
    check_port_link_repair(block)


def test_one_guard_band_for_every_link_fails_the_port_link_check(block, monkeypatch):
    # Control: the rule before the port-link band gave every link hold_guard_ns.
    monkeypatch.setattr(module("fixes"), "link_guard", lambda link, guard, port_guard=None: guard)
    with pytest.raises(AssertionError, match="port link was not fixed"):
        check_port_link_repair(block)


def test_port_link_left_short_is_open_against_its_own_band(block):
    # Cells that add no delay leave the port link 20 ps above zero after every round.
    port_key = block.key_to("f0_reg")
    bench = FloorBench(block, hold={port_key: {"slow": 0.040, "fast": 0.020}}, speed=0.0)
    result = run_repair(block, bench, hold_only=True, port_guard=PORT_GUARD)
    assert len(bench.rounds) == module("fixes").MAX_ROUNDS
    reason = result["open"].get(port_key)
    assert isinstance(reason, str) and "guard band" in reason, result["open"]

    # The same link meets hold_guard_ns, so it needs no cell at all.
    bench = FloorBench(block, hold={port_key: {"slow": 0.040, "fast": 0.020}}, speed=0.0)
    assert run_repair(block, bench, hold_only=True)["open"] == {} and bench.rounds == []


# ------------------------------------------------------------------
# Passes
# ------------------------------------------------------------------

@pytest.mark.parametrize("guard, port_guard", [(0.0, None), (GUARD, PORT_GUARD)], ids=["plan", "recheck"])
def test_port_band_applies_from_recheck_on(load_spec, monkeypatch, guard, port_guard):
    # Plan judges hold against zero, so its port links take no band of their own.
    cli, fixes = module("cli"), module("fixes")
    spec = load_spec(chains=1)
    spec.shift["port_hold_guard_ns"] = PORT_GUARD
    seen = []
    monkeypatch.setattr(cli, "delay_table", lambda spec: dict(DELAYS))
    monkeypatch.setattr(fixes, "repair", lambda *arguments: seen.append(arguments) or {})
    cli.fix_rounds(None, spec, "cts", "input.odb", "", [], {}, {}, {}, "propagated", "placement", {}, guard, False,
                   nets={})
    assert len(seen) == 1
    assert seen[0][7] == guard and seen[0][11] == port_guard
