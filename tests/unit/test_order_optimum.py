# ------------------------------------------------------------------
# test_order_optimum.py  small sections against the exact optimum
# ------------------------------------------------------------------

import itertools

import pytest

from synthetic import ROOT_A, SDFH, chain_elements, instances_by_name, module, random_group_snapshot
from test_plan_quality import chain_wire

SEEDS = range(1, 13)


def optimum(instances, scan_in, scan_out):
    names = sorted(instances)
    return min(chain_wire(order, instances, scan_in, scan_out) for order in itertools.permutations(names))


def test_small_sections_near_optimum(load_spec, load_snapshot):
    excess = []
    for seed in SEEDS:
        data = load_snapshot(random_group_snapshot(seed, [(ROOT_A, SDFH, 0, 7)], chains=1))
        plan = module("plan").build(data, load_spec(chains=1))
        instances = instances_by_name(data)
        hookup = data["chains"][0]
        scan_in, scan_out = hookup["scan_in"]["location"], hookup["scan_out"]["location"]
        planned = chain_wire(chain_elements(plan["chains"][0]), instances, scan_in, scan_out)
        best = optimum(instances, scan_in, scan_out)
        excess.append(planned / best - 1.0)
    worst = max(excess)
    mean = sum(excess) / len(excess)
    assert worst < 0.05 and mean < 0.01, f"excess over the optimum: mean {mean:.2%}, worst {worst:.2%}"
