# ------------------------------------------------------------------
# test_plan_quality.py  ordering, seeding and determinism of plans
# ------------------------------------------------------------------

import json
import os
import random
import subprocess
import sys

import pytest

from rules import check_plan
from synthetic import (REPO, ROOT_A, ROOT_B, SDFH, SDFL, Snapshot, chain_elements, instances_by_name,
                       manhattan, membership, module, random_group_snapshot, write_spec)

# ------------------------------------------------------------------
# Ordering quality
# ------------------------------------------------------------------


def chain_wire(order, instances, scan_in, scan_out):
    points = [scan_in]
    for name in order:
        pins = instances[name]["pin_locations"]
        points.extend([pins["SI"], pins["QN"]])
    points.append(scan_out)
    return sum(manhattan(points[index], points[index + 1]) for index in range(0, len(points), 2))


def nearest_neighbour(instances, scan_in):
    left = sorted(instances)
    order = []
    here = scan_in
    while left:
        best = min(left, key=lambda name: (manhattan(here, instances[name]["pin_locations"]["SI"]), name))
        order.append(best)
        left.remove(best)
        here = instances[best]["pin_locations"]["QN"]
    return order


@pytest.mark.parametrize("seed", [3, 17, 29])
def test_ordering_quality(load_spec, load_snapshot, seed):
    data = load_snapshot(random_group_snapshot(seed, [(ROOT_A, SDFH, 0, 150)], chains=1))
    plan = module("plan").build(data, load_spec(chains=1))
    check_plan(plan, data, element_count=150, chain_count=1)
    instances = instances_by_name(data)
    hookup = data["chains"][0]
    scan_in, scan_out = hookup["scan_in"]["location"], hookup["scan_out"]["location"]
    planned = chain_wire(chain_elements(plan["chains"][0]), instances, scan_in, scan_out)
    greedy = chain_wire(nearest_neighbour(instances, scan_in), instances, scan_in, scan_out)
    rng = random.Random(seed)
    shuffled = []
    for _ in range(20):
        order = sorted(instances)
        rng.shuffle(order)
        shuffled.append(chain_wire(order, instances, scan_in, scan_out))
    random_mean = sum(shuffled) / len(shuffled)
    assert planned <= greedy + 1e-6, f"planned {planned:.1f} um against nearest neighbour {greedy:.1f} um"
    assert planned <= 0.25 * random_mean, f"planned {planned:.1f} um against random {random_mean:.1f} um"


# ------------------------------------------------------------------
# Seed SCANDEF
# ------------------------------------------------------------------

SEED_GROUPS = [(ROOT_A, SDFH, 0, 40), (ROOT_B, SDFL, 0, 23)]


def jittered(snapshot, seed, reach=1.0):
    rng = random.Random(seed)
    for record in snapshot.instances:
        dx, dy = rng.uniform(-reach, reach), rng.uniform(-reach, reach)
        record["location"] = [round(record["location"][0] + dx, 3), round(record["location"][1] + dy, 3)]
        for pin, point in record["pin_locations"].items():
            record["pin_locations"][pin] = [round(point[0] + dx, 3), round(point[1] + dy, 3)]
    return snapshot


def test_seed_same_placement_keeps_membership(load_spec, load_snapshot):
    spec = load_spec(chains=3)
    build = module("plan").build
    scandef = module("scandef")
    data = load_snapshot(random_group_snapshot(5, SEED_GROUPS, chains=3))
    first = build(data, spec)
    seeded = build(data, spec, seed=scandef.read(scandef.write(first)))
    assert membership(seeded) == membership(first)


def test_seed_keeps_membership(load_spec, load_snapshot):
    # The same netlist placed again moves each flop by up to 1 um. The first such
    # placement whose own unseeded plan regroups the flops is the case.
    spec = load_spec(chains=3)
    build = module("plan").build
    scandef = module("scandef")
    original = load_snapshot(random_group_snapshot(5, SEED_GROUPS, chains=3))
    first = build(original, spec)
    seed = scandef.read(scandef.write(first))
    for jitter_seed in range(10):
        moved = load_snapshot(jittered(random_group_snapshot(5, SEED_GROUPS, chains=3), jitter_seed))
        if membership(build(moved, spec)) != membership(first):
            break
    seeded = build(moved, spec, seed=seed)
    check_plan(seeded, moved, element_count=63, chain_count=3)
    assert membership(seeded) == membership(first)


def test_seed_after_drop(load_spec, load_snapshot):
    # One flop gone and one new: the others stay on their chains.
    spec = load_spec(chains=3)
    build = module("plan").build
    scandef = module("scandef")
    first = build(load_snapshot(random_group_snapshot(5, SEED_GROUPS, chains=3)), spec)
    seed = scandef.read(scandef.write(first))
    snapshot = jittered(random_group_snapshot(5, SEED_GROUPS, chains=3), 1)
    gone = snapshot.instances.pop(7)["name"]
    snapshot.flop("new_reg", snapshot.instances[0]["location"], root=ROOT_A, master=SDFH)
    data = load_snapshot(snapshot)
    seeded = build(data, spec, seed=seed)
    check_plan(seeded, data, element_count=63, chain_count=3)
    before, after = membership(first), membership(seeded)
    assert gone not in after and "new_reg" in after
    kept = sum(1 for name, chain in after.items() if before.get(name) == chain)
    assert kept >= 60, f"only {kept} of 62 surviving flops kept their chain"
    outcome = seeded["seed"]
    assert (outcome["elements"], outcome["seeded"], outcome["kept"]) == (63, 62, kept)
    costly = outcome["kept_wire_um"] > (1 + outcome["margin"]) * outcome["compact_wire_um"]
    assert outcome["partition"] == ("compact" if costly else "kept")
    assert "seed" not in first


# ------------------------------------------------------------------
# Determinism
# ------------------------------------------------------------------

DETERMINISM_SCRIPT = """
import json, sys
sys.path.insert(0, sys.argv[3])
from scanstitch import changelist, plan, scandef, snapshot, spec
dft = spec.load(sys.argv[1])
data = snapshot.load(sys.argv[2])
result = plan.build(data, dft)
edits = changelist.plan_edits(result, data)
print(json.dumps({"plan": json.dumps(result, indent=1), "scandef": scandef.write(result),
                  "changes": changelist.write(data["design"], "plan", edits)}))
"""


def determinism_snapshot():
    # A regular grid gives many equal distances, which is where order can leak in.
    snapshot = Snapshot(chains=4)
    for index in range(60):
        root, master = [(ROOT_A, SDFH), (ROOT_B, SDFL), (ROOT_B, SDFH)][index % 3]
        snapshot.flop(f"u_block.reg_q[{index}]", (10 + 5 * (index % 10), 10 + 5 * (index // 10)),
                      root=root, master=master)
    snapshot.macro("u_memory", [60, 0, 70, 100])
    return snapshot


def test_determinism_across_processes(tmp_path):
    spec = write_spec(tmp_path, chains=4)
    snapshot = determinism_snapshot().write(tmp_path / "snapshot.json")
    outputs = []
    for hash_seed in ("0", "1", "4711"):
        env = dict(os.environ, PYTHONHASHSEED=hash_seed)
        result = subprocess.run([sys.executable, "-c", DETERMINISM_SCRIPT, str(spec), str(snapshot), str(REPO)],
                                capture_output=True, text=True, env=env, timeout=300)
        assert result.returncode == 0, result.stderr
        outputs.append(json.loads(result.stdout))
    for key in ("plan", "scandef", "changes"):
        assert outputs[0][key] == outputs[1][key] == outputs[2][key], f"{key} differs between runs"


def test_determinism_in_process(load_spec, load_snapshot):
    spec = load_spec(chains=4)
    data = load_snapshot(determinism_snapshot())
    build = module("plan").build
    first, second = build(data, spec), build(data, spec)
    assert json.dumps(first) == json.dumps(second)
