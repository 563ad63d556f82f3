# ------------------------------------------------------------------
# plan.py  chain membership, order and lockups of a block
# ------------------------------------------------------------------

import re

import numpy as np

from . import classify as classification
from . import lockup, order, snapshot as snapshots
from .distance import Grid
from .errors import InputError, ToolError
from .partition import partition

FORMAT = "scanstitch-plan 1"
SEED_MARGIN = 0.03


def build(snapshot, spec, seed=None, library=None):
    """The plan of section 6.1, without timing fixes.

    seed is the entry list of an earlier SCANDEF, as scandef.read gives it,
    and library the Liberty of liberty.read, the spec's first corner when
    absent.
    """
    if snapshot.get("design") != spec.design:
        raise InputError("SS-109", f"DFT spec names design {spec.design}, "
                                   f"but the database holds {snapshot.get('design')}")
    snapshots.check_ports(snapshot, spec)
    hookups = snapshots.hookups(snapshot, spec)

    elements, excluded = classification.classify(snapshot, spec, library)
    chain_count = len(spec.chains)
    if len(elements) < chain_count:
        raise InputError("SS-105", f"design {spec.design} has {len(elements)} chain elements "
                                   f"for {chain_count} chains")

    # Reachability of every scan pin
    grid = Grid(snapshot)
    pins = []
    for element in elements:
        pins.append((f"{element['name']}/{element['scan_in']}", element["scan_in_location"]))
        pins.append((f"{element['name']}/{element['scan_out']}", element["scan_out_location"]))
    for hookup in hookups:
        pins.append((f"port {hookup['scan_in']['port']}", hookup["scan_in"]["location"]))
        pins.append((f"port {hookup['scan_out']['port']}", hookup["scan_out"]["location"]))
    grid.check_reachable(pins)

    # Partition and order
    groups = classification.groups(elements)
    seed_map = _seed_map(seed, spec)
    chains, added = _chains(elements, groups, grid, hookups, spec, seed_map, keep=True)

    # A seed that keeps every flop it can may cost at most SEED_MARGIN more
    # estimated wire than the compact partition named after the same seed;
    # beyond that the compact one is used, because a drop is placed afresh.
    seeding = None
    if seed_map:
        compact, compact_added = _chains(elements, groups, grid, hookups, spec, seed_map, keep=False)
        kept_wire = sum(_chain_wire(chain, elements, hookups, grid) for chain in chains)
        compact_wire = sum(_chain_wire(chain, elements, hookups, grid) for chain in compact)
        partition_taken = "kept"
        if kept_wire > (1 + SEED_MARGIN) * compact_wire:
            chains, added = compact, compact_added
            partition_taken = "compact"
        seeding = _seed_outcome(chains, elements, seed_map, partition_taken, kept_wire, compact_wire)

    # Balance
    length = len(elements) // chain_count
    for chain in chains:
        if chain["length"] not in (length, length + 1):
            raise ToolError(f"chain {chain['name']} holds {chain['length']} flops, "
                            f"outside {length} to {length + 1}")

    result = {"format": FORMAT, "design": spec.design, "chains": chains, "excluded": excluded, "added": added}
    if seeding:
        result["seed"] = seeding
    return result


def _seed_outcome(chains, elements, seed_map, partition_taken, kept_wire, compact_wire):
    """The partition taken and the chain elements that kept their seed chain."""
    seeded = sum(1 for element in elements if element["name"] in seed_map)
    kept = sum(1 for index, chain in enumerate(chains) for section in chain["sections"]
               for element in section["elements"] if seed_map.get(element["name"]) == index)
    return {
        "partition":        partition_taken,
        "elements":         len(elements),
        "seeded":           seeded,
        "kept":             kept,
        "kept_wire_um":     round(kept_wire, 1),
        "compact_wire_um":  round(compact_wire, 1),
        "margin":           SEED_MARGIN,
    }


def _chains(elements, groups, grid, hookups, spec, seed_map, keep):
    members, units = partition(elements, groups, len(spec.chains), grid, hookups, seed_map, keep)
    points = np.array([element["location"] for element in elements], dtype=float).reshape(-1, 2)
    chains = []
    added = []
    for index, chain in enumerate(spec.chains):
        sequence = order.chain_sections(members[index], units, points, groups,
                                        hookups[index]["scan_in"]["location"],
                                        hookups[index]["scan_out"]["location"], grid)
        sections = _sections(chain["name"], sequence, elements, groups, spec, added)
        chains.append({
            "name":     chain["name"],
            "scan_in":  chain["scan_in"],
            "scan_out": chain["scan_out"],
            "length":   sum(len(section["elements"]) for section in sections),
            "sections": sections,
        })
    return chains, added


def _chain_wire(chain, elements, hookups, grid):
    """Estimated wire of a planned chain, from centre to centre."""
    by_name = {element["name"]: element for element in elements}
    hookup = next(item for item in hookups if item["name"] == chain["name"])
    points = [hookup["scan_in"]["location"]]
    points += [by_name[element["name"]]["location"] for section in chain["sections"]
               for element in section["elements"]]
    points.append(hookup["scan_out"]["location"])
    return grid.path_length(points)


def _sections(chain, sequence, elements, groups, spec, added):
    sections = []
    latches = 0
    for index, section in enumerate(sequence):
        group = groups[section["group"]]
        members = [elements[k] for k in section["elements"]]
        latch = None
        if index + 1 < len(sequence):
            following = groups[sequence[index + 1]["group"]]
            verdict = lockup.rule(group["edge"], following["edge"], group["root"] == following["root"])
            if verdict == "forbidden":
                raise ToolError(f"chain {chain} would shift from a rising section into a falling one")
            if verdict == "latch":
                launcher = members[-1]
                capture = elements[sequence[index + 1]["elements"][0]]
                latch = lockup.latch(chain, latches, launcher, spec)
                latches += 1
                added.append({
                    "name":     latch["name"],
                    "master":   latch["master"],
                    "role":     "lockup",
                    "location": latch["location"],
                    "from":     [launcher["name"], launcher["scan_out"]],
                    "to":       [capture["name"], capture["scan_in"]],
                })

                # Ties of the latch's other inputs, numbered over the plan
                for tie in latch["ties"]:
                    tie["name"] = lockup.tie_name(sum(1 for record in added if record["role"] == "tie"))
                    added.append({
                        "name":     tie["name"],
                        "master":   tie["master"],
                        "role":     "tie",
                        "location": list(latch["location"]),
                        "to":       [latch["name"], tie["pin"]],
                    })
        sections.append({
            "name":     f"{chain}_s{index}",
            "group":    group["group"],
            "root":     group["root"],
            "edge":     group["edge"],
            "kind":     section["kind"],
            "elements": [{"name": member["name"], "scan_in": member["scan_in"], "scan_out": member["scan_out"]}
                         for member in members],
            "lockup":   latch,
        })
    return sections


def _seed_map(seed, spec):
    if not seed:
        return None
    chains = {chain["name"]: index for index, chain in enumerate(spec.chains)}
    result = {}
    for entry in seed:
        match = re.fullmatch(r"(.+)_s\d+", entry["name"])
        chain = chains.get(match.group(1) if match else entry["name"])
        if chain is None:
            continue
        names = [element["name"] for element in entry["elements"]]
        if entry["stop"][0] != "PIN":
            names.append(entry["stop"][0])
        for name in names:
            result.setdefault(name, chain)
    return result


# ------------------------------------------------------------------
# Wire estimate
# ------------------------------------------------------------------

def estimated_wire(plan, snapshot, grid=None):
    """Estimated scan wire of every chain in microns, from pin to pin through its latches."""
    grid = grid or Grid(snapshot)
    instances = {instance["name"]: instance for instance in snapshot["instances"]}
    hookups = {chain["name"]: chain for chain in snapshot.get("chains", [])}
    ports = snapshots.port_map(snapshot)

    def pin_point(name, pin):
        instance = instances[name]
        return (instance.get("pin_locations") or {}).get(pin, instance["location"])

    def port_point(chain, side):
        hookup = hookups.get(chain["name"], {}).get(side) or {}
        return hookup.get("location") or ports[chain[side]]["location"]

    result = {}
    for chain in plan["chains"]:
        points = [port_point(chain, "scan_in")]
        for section in chain["sections"]:
            for element in section["elements"]:
                points.append(pin_point(element["name"], element["scan_in"]))
                points.append(pin_point(element["name"], element["scan_out"]))
            if section["lockup"]:
                points += [section["lockup"]["location"], section["lockup"]["location"]]
        points.append(port_point(chain, "scan_out"))
        links = np.asarray(points, dtype=float).reshape(-1, 2, 2)
        result[chain["name"]] = float(grid.link_lengths(links[:, 0], links[:, 1]).sum())
    return result
