# ------------------------------------------------------------------
# test_distance.py  island-aware distance
# ------------------------------------------------------------------

import math

import pytest

from synthetic import ROUTING_LAYERS, Snapshot, module

GRID_UM = 2.0


def grid(load_snapshot, snapshot):
    return module("distance").Grid(load_snapshot(snapshot))


def with_flops(snapshot):
    for index in range(4):
        snapshot.flop(f"reg_{index}", (10 + 5 * index, 90))
    return snapshot


def penalty(obstructed):
    return 1 + 0.5 * obstructed / len(ROUTING_LAYERS)


def pocket(snapshot, kind="routing", layers=None):
    # A square ring 6 um thick around (50, 50), free inside from 46 to 54.
    for box in ([40, 40, 60, 46], [40, 54, 60, 60], [40, 46, 46, 54], [54, 46, 60, 54]):
        snapshot.blockage(box, kind=kind, layers=layers)
    return snapshot


# ------------------------------------------------------------------
# Free core and macros
# ------------------------------------------------------------------

def test_distance_free_core_is_manhattan(load_snapshot):
    distance = grid(load_snapshot, with_flops(Snapshot())).distance
    assert distance((10.0, 10.0), (70.0, 40.0)) == pytest.approx(90.0, abs=1e-6)
    assert distance((70.3, 40.1), (10.2, 10.9)) == pytest.approx(89.3, abs=1e-6)
    assert distance((25.0, 25.0), (25.0, 25.0)) == pytest.approx(0.0, abs=1e-6)


def test_distance_macro_outside_box_is_manhattan(load_snapshot):
    snapshot = with_flops(Snapshot())
    snapshot.macro("u_memory", [70, 0, 90, 100])
    distance = grid(load_snapshot, snapshot).distance
    assert distance((10.0, 10.0), (50.0, 60.0)) == pytest.approx(90.0, abs=1e-6)


@pytest.mark.parametrize("obstructed", [ROUTING_LAYERS[:4], ROUTING_LAYERS[:2]])
def test_distance_macro_crossing(load_snapshot, obstructed):
    # The macro stands across the whole core, so every path crosses 20 um of it.
    snapshot = with_flops(Snapshot())
    snapshot.macro("u_memory", [40, 0, 60, 100], obstructed=obstructed)
    distance = grid(load_snapshot, snapshot).distance((30.0, 50.0), (70.0, 50.0))
    expected = 20.0 + 20.0 * penalty(len(obstructed))
    assert math.isfinite(distance)
    assert distance > 40.0, "a macro crossing must cost more than Manhattan"
    assert distance == pytest.approx(expected, abs=2 * GRID_UM * penalty(len(obstructed)))


def test_distance_short_macro_is_no_wall(load_snapshot):
    snapshot = with_flops(Snapshot())
    snapshot.macro("u_memory", [40, 20, 60, 80])
    distance = grid(load_snapshot, snapshot).distance((30.0, 50.0), (70.0, 50.0))
    crossing = 20.0 + 20.0 * penalty(4)
    assert 40.0 < distance <= crossing + 2 * GRID_UM * penalty(4)


# ------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------

def test_distance_closed_pocket_is_unreachable(load_snapshot):
    snapshot = pocket(with_flops(Snapshot()))
    distance = grid(load_snapshot, snapshot).distance
    assert distance((50.0, 50.0), (10.0, 10.0)) == math.inf
    assert distance((10.0, 10.0), (50.0, 50.0)) == math.inf
    assert distance((49.0, 49.0), (51.0, 52.0)) == pytest.approx(5.0, abs=1e-6)


def test_distance_placement_blockage_is_no_wall(load_snapshot):
    snapshot = pocket(with_flops(Snapshot()), kind="placement")
    distance = grid(load_snapshot, snapshot).distance((50.0, 50.0), (10.0, 10.0))
    assert distance == pytest.approx(80.0, abs=1e-6)


def test_distance_partial_routing_blockage_is_no_wall(load_snapshot):
    snapshot = pocket(with_flops(Snapshot()), layers=ROUTING_LAYERS[:3])
    distance = grid(load_snapshot, snapshot).distance((50.0, 50.0), (10.0, 10.0))
    assert math.isfinite(distance)


def test_distance_closed_pocket_is_ss107(load_spec, load_snapshot):
    snapshot = pocket(with_flops(Snapshot(chains=1)))
    snapshot.flop("walled_in_reg", (50, 50))
    data = load_snapshot(snapshot)
    errors = module("errors")
    with pytest.raises(errors.InputError) as caught:
        module("plan").build(data, load_spec(chains=1))
    assert caught.value.code == "SS-107"
    assert "walled_in_reg" in str(caught.value)
