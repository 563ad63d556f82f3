# ------------------------------------------------------------------
# test_core.py  invariants of the decision core on random blocks
# ------------------------------------------------------------------

import itertools
import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from scanstitch import changelist, liberty, lockup, plan, scandef, spec as specs  # noqa: E402
from scanstitch.distance import Grid  # noqa: E402
from scanstitch.errors import InputError  # noqa: E402
from scanstitch.partition import _components, assign  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


# ------------------------------------------------------------------
# Builders
# ------------------------------------------------------------------

# The core cases use made-up masters that no Liberty file holds.
@pytest.fixture(autouse=True)
def no_liberty(monkeypatch):
    monkeypatch.setattr(liberty, "for_spec", lambda spec: liberty.Library())


def spec_text(chains, extra=""):
    text = 'design = "core"\n[ports]\nscan_enable = "se"\ntest_mode = "tm"\nshift_clock = "sclk"\n'
    for index in range(chains):
        text += f'[[chain]]\nname = "c{index}"\nscan_in = "si{index}"\nscan_out = "so{index}"\n'
    text += """[shift]
period_ns = 10.0
uncertainty_ns = 0.05
hold_guard_ns = 0.015
derate = 0.05
[modes]
functional = ["func.sdc"]
shift = ["shift.sdc"]
[[corner]]
name = "fast"
role = "fast"
liberty = ["fast.lib"]
rc = "rc.tcl"
[[scan_cell]]
masters = "SDF*"
clock = "CLK"
scan_in = "SI"
scan_enable = "SE"
scan_out = "QN"
inverting = true
[[nonscan_cell]]
masters = "DFF*"
[cells]
lockup_high = "DHLx1"
lockup_low = "DLLx1"
latch_pins = { data = "D", clock = "CLK", output = "Q" }
delay = ["HB1"]
buffer = ["BUF"]
buffer_pins = { input = "A", output = "Y" }
[functional]
isolation_ns = 0.01
[tester]
input_max_ns = 4.0
input_min_ns = 0.0
output_max_ns = 4.0
output_min_ns = 0.0
"""
    return text + extra


def make_spec(chains, extra=""):
    return specs.loads(spec_text(chains, extra), Path("/nonexistent/dft.toml"), check_files=False)


def flop(name, point, root="u_mux_a/Y", master="SDFHx1", inversions=0):
    liberty = "falling" if master.startswith("SDFL") else "rising"
    edge = liberty if inversions % 2 == 0 else ("falling" if liberty == "rising" else "rising")
    x, y = point
    return {"name": name, "master": master, "location": [x, y], "placed": True, "dont_touch": False,
            "kind": "flop", "pins": {"clock": "CLK", "scan_in": "SI", "scan_enable": "SE", "scan_out": "QN",
                                     "data": "D"},
            "pin_locations": {"SI": [x - 0.2, y], "QN": [x + 0.2, y]}, "scan_in_net": "tie_lo",
            "scan_in_driver": ["tie_lo_cell", "L"],
            "scan_enable_net": "se", "scan_out_net": f"{name}_q", "scan_out_loads": [],
            "scan_out_inverting": True, "clock_net": f"{root}_net", "clock_root": root,
            "liberty_edge": liberty, "inversions": inversions, "edge": edge, "clock_gates": [],
            "async_pins": {}, "async_case": {}}


def snapshot(instances, chains, size=100.0, macros=(), blockages=()):
    ports = [{"name": name, "direction": "input", "location": [-1.0, 0.0], "net": name}
             for name in ("se", "tm", "sclk")]
    hookups = []
    for index in range(chains):
        y = size * (index + 0.5) / chains
        ports.append({"name": f"si{index}", "direction": "input", "location": [-1.0, y], "net": f"si{index}"})
        ports.append({"name": f"so{index}", "direction": "output", "location": [size + 1, y],
                      "net": f"so{index}"})
        hookups.append({"name": f"c{index}", "scan_in": {"port": f"si{index}", "net": f"si{index}",
                                                          "location": [-1.0, y]},
                        "scan_out": {"port": f"so{index}", "location": [size + 1, y], "pin": None,
                                     "tie": None, "net": f"so{index}", "driver": None}})
    return {"format": "scanstitch-snapshot 1", "design": "core", "die": [-2, -2, size + 2, size + 2],
            "core": [0.0, 0.0, size, size], "row_height": 0.27, "site_width": 0.054, "ports": ports,
            "scan_enable": {"port": "se", "net": "se"}, "chains": hookups, "instances": list(instances),
            "clock_gates": [], "macros": list(macros), "blockages": list(blockages), "routing_layers": LAYERS}


def random_case(seed):
    rng = random.Random(seed)
    roots = ["u_mux_a/Y", "u_mux_b/Y", "u_mux_c/Y", "port:sclk"]
    kinds = [(root, master, inversions) for root in roots for master in ("SDFHx1", "SDFLx1")
             for inversions in (0, 1)]
    group_count = rng.randint(1, 7)
    chosen = rng.sample(kinds, group_count)
    macros = []
    for index in range(rng.randint(0, 3)):
        x, y = rng.uniform(0, 70), rng.uniform(0, 70)
        macros.append({"name": f"m{index}", "master": "ram", "box": [x, y, x + 25, y + 25], "halo": [x, y, x, y],
                       "obstructed_layers": ["M1", "M2", "M3", "M4"]})
    instances = []
    count = 0
    for root, master, inversions in chosen:
        centre = (rng.uniform(10, 90), rng.uniform(10, 90))
        for _ in range(rng.randint(1, 60)):
            point = (min(max(rng.gauss(centre[0], 15), 0), 100), min(max(rng.gauss(centre[1], 15), 0), 100))
            instances.append(flop(f"u_{count % 7}/r_reg_{count}_", point, root, master, inversions))
            count += 1
    chains = rng.randint(1, min(12, count))
    return snapshot(instances, chains, macros=macros), make_spec(chains)


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check(result, data, dft):
    elements = [flop_ for flop_ in data["instances"]]
    names = [element["name"] for chain in result["chains"] for section in chain["sections"]
             for element in section["elements"]]
    assert sorted(names) == sorted(element["name"] for element in elements)
    length, _ = divmod(len(elements), len(dft.chains))
    groups = {(element["clock_root"], element["edge"]) for element in elements}
    crossings = 0
    by_name = {element["name"]: element for element in elements}
    for chain in result["chains"]:
        assert chain["length"] in (length, length + 1)
        edges = [section["edge"] for section in chain["sections"]]
        assert edges == sorted(edges, key=lambda edge: edge != "falling"), "falling sections come first"
        for index, section in enumerate(chain["sections"]):
            assert section["name"] == f"{chain['name']}_s{index}"
            for element in section["elements"]:
                record = by_name[element["name"]]
                assert f"{record['clock_root']}:{record['edge']}" == section["group"]
            if index + 1 < len(chain["sections"]):
                following = chain["sections"][index + 1]
                if following["group"] != section["group"]:
                    crossings += 1
                verdict = lockup.rule(section["edge"], following["edge"], section["root"] == following["root"])
                assert (verdict == "latch") == bool(section["lockup"])
                if section["lockup"]:
                    launcher = by_name[section["elements"][-1]["name"]]
                    wanted = "DLLx1" if launcher["liberty_edge"] == "rising" else "DHLx1"
                    assert section["lockup"]["master"] == wanted
                    assert section["lockup"]["clock_net"] == launcher["clock_net"]
                    assert section["lockup"]["location"] == launcher["location"]
            else:
                assert section["lockup"] is None
    assert crossings <= len(groups) - 1


def best_runs(sizes, chain_count):
    """Most runs of groups that fill whole balanced chains, by exhaustive search."""
    length, long_count = divmod(sum(sizes), chain_count)

    def options(total):
        return [(i, total - i * length) for i in range(1, chain_count + 1)
                if 0 <= total - i * length <= min(i, long_count)]

    def partitions(items):
        if not items:
            yield []
            return
        first, rest = items[0], items[1:]
        for size in range(len(rest) + 1):
            for others in itertools.combinations(rest, size):
                remaining = [item for item in rest if item not in others]
                for tail in partitions(remaining):
                    yield [(first,) + others] + tail

    best = 0
    for split in partitions(list(range(len(sizes)))):
        choices = [options(sum(sizes[group] for group in run)) for run in split]
        for combination in itertools.product(*choices):
            if sum(i for i, _ in combination) == chain_count and sum(j for _, j in combination) == long_count:
                best = max(best, len(split))
    return best


# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

@pytest.mark.parametrize("seed", range(40))
def test_random_blocks(seed):
    data, dft = random_case(seed)
    result = plan.build(data, dft)
    check(result, data, dft)

    entries = scandef.read(scandef.write(result))
    assert len(entries) == sum(len(chain["sections"]) for chain in result["chains"])
    assert len({entry["partition"] for entry in entries}) == len(entries)

    edits = changelist.plan_edits(result, data)
    targets = [tuple(edit["to"]) for edit in edits]
    assert len(targets) == len(set(targets)) == len(data["instances"]) + len(dft.chains)
    assert sum(edit["cmd"] == "add_lockup" for edit in edits) == len(result["added"])


@pytest.mark.parametrize("seed", range(60))
def test_crossings_are_fewest(seed):
    rng = random.Random(seed)
    sizes = [rng.randint(1, 40) for _ in range(rng.randint(1, 6))]
    chains = rng.randint(1, min(10, sum(sizes)))
    edges = [rng.choice(["rising", "falling"]) for _ in sizes]
    gaps = np.zeros((len(sizes), len(sizes)))
    length, long_count = divmod(sum(sizes), chains)
    runs = _components(sizes, edges, gaps, chains, length, long_count)
    assert sum(chain for _, chain, _ in runs) == chains
    assert sum(long for _, _, long in runs) == long_count
    assert len(runs) == best_runs(sizes, chains)


def test_assignment_is_optimal():
    rng = np.random.RandomState(3)
    for size in range(1, 7):
        cost = rng.randint(0, 20, (size, size)).astype(float)
        chosen = assign(cost)
        best = min(sum(cost[row, column] for row, column in enumerate(order))
                   for order in itertools.permutations(range(size)))
        assert sorted(chosen) == list(range(size))
        assert sum(cost[row, column] for row, column in enumerate(chosen)) == best


def test_ordered_section_stays_whole():
    instances = [flop(f"u_sr/q_reg_{index}_", (5 + 3 * (index % 7), 50 + 9 * (index % 3))) for index in range(12)]
    instances += [flop(f"u_x/r_{index}", (10 + 4 * index, 10)) for index in range(20)]
    dft = make_spec(2, '[[ordered]]\ninstances = "u_sr/*"\n')
    result = plan.build(snapshot(instances, 2), dft)
    check(result, snapshot(instances, 2), dft)
    ordered = [section for chain in result["chains"] for section in chain["sections"] if section["kind"] == "ordered"]
    assert len(ordered) == 1
    assert [element["name"] for element in ordered[0]["elements"]] == [f"u_sr/q_reg_{index}_" for index in range(12)]
    entries = scandef.read(scandef.write(result))
    assert [entry["kind"] for entry in entries].count("ordered") == 1
    with pytest.raises(InputError) as caught:
        plan.build(snapshot(instances, 3), make_spec(3, '[[ordered]]\ninstances = "u_sr/*"\n'))
    assert caught.value.code == "SS-109"


def test_macro_costs_a_penalty_and_a_blockage_walls():
    data = snapshot([], 1, macros=[{"name": "m", "master": "ram", "box": [40, 0, 60, 80], "halo": [0, 0, 0, 0],
                                    "obstructed_layers": ["M1", "M2", "M3", "M4"]}])
    grid = Grid(data)
    assert grid.distance((10, 10), (30, 30)) == 40
    crossing = grid.distance((30, 10), (70, 10))
    assert crossing == pytest.approx(20 + 20 * (1 + 0.5 * 4 / 9), abs=2.5)
    data["blockages"] = [{"box": [40, 0, 60, 80], "kind": "routing", "layers": [layer]} for layer in LAYERS]
    grid = Grid(data)
    assert grid.distance((30, 10), (70, 10)) == pytest.approx(40 + 2 * 70, abs=2.5)
    points = np.random.RandomState(5).rand(40, 2) * 100
    points = points[(points[:, 0] < 39) | (points[:, 0] > 61) | (points[:, 1] > 81)]
    matrix = grid.matrix(points)
    for first in range(0, len(points), 7):
        for second in range(len(points)):
            assert matrix[first, second] == pytest.approx(grid.distance(points[first], points[second]), abs=1e-6)


def test_closed_pocket_stops_the_run():
    walls = [[30, 30, 70, 32], [30, 68, 70, 70], [30, 30, 32, 70], [68, 30, 70, 70]]
    blockages = [{"box": box, "kind": "routing", "layers": []} for box in walls]
    instances = [flop(f"u_a/r_{index}", (10 + 4 * index, 10)) for index in range(6)]
    instances.append(flop("u_pocket/r", (50, 50)))
    with pytest.raises(InputError) as caught:
        plan.build(snapshot(instances, 2, blockages=blockages), make_spec(2))
    assert caught.value.code == "SS-107" and "u_pocket/r" in caught.value.text


@pytest.mark.parametrize("change, code", [
    (lambda data: data["ports"].pop(3), "SS-101"),
    (lambda data: data["instances"][0].update(placed=False), "SS-103"),
    (lambda data: data["instances"][0].update(master="ODDx1"), "SS-104"),
    (lambda data: data["instances"].__delitem__(slice(1, None)), "SS-105"),
])
def test_input_errors(change, code):
    data = snapshot([flop(f"u/r_{index}", (10 + 5 * index, 20)) for index in range(6)], 2)
    change(data)
    with pytest.raises(InputError) as caught:
        plan.build(data, make_spec(2))
    assert caught.value.code == code


def test_spec_rejects_unknown_keys():
    with pytest.raises(InputError) as caught:
        specs.loads(spec_text(1, "[ports.extra]\nname = 1\n").replace("shift_clock", "shift_clk"),
                    Path("/x/dft.toml"), check_files=False)
    assert caught.value.code == "SS-109"
    with pytest.raises(InputError) as caught:
        specs.loads(spec_text(1), Path("/nonexistent/dft.toml"))
    assert caught.value.code == "SS-102"


def test_seed_keeps_chains_and_places_new_flops():
    instances = [flop(f"u/r_{index}", (5 + (index % 8) * 12, 5 + (index // 8) * 12)) for index in range(48)]
    dft = make_spec(4)
    first = plan.build(snapshot(instances, 4), dft)
    entries = scandef.read(scandef.write(first))
    moved = [dict(record, location=[record["location"][1], record["location"][0]]) for record in instances]
    moved.append(flop("u/new_reg", (50, 50)))
    moved.append(flop("u/other_reg", (52, 50)))
    moved = moved[2:]
    seeded = plan.build(snapshot(moved, 4), dft, seed=entries)
    check(seeded, snapshot(moved, 4), dft)
    before = {element["name"]: chain["name"] for chain in first["chains"] for section in chain["sections"]
              for element in section["elements"]}
    after = {element["name"]: chain["name"] for chain in seeded["chains"] for section in chain["sections"]
             for element in section["elements"]}
    kept = sum(1 for name, chain in after.items() if before.get(name) == chain)
    assert kept >= 44
