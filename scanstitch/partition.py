# ------------------------------------------------------------------
# partition.py  balanced spatial partition of scan flops
# ------------------------------------------------------------------

import itertools
import math

import numpy as np

from .classify import natural_key
from .errors import InputError

EXACT_GROUPS = 12
ORDER_PERMUTATIONS = 720


# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

class Units:
    """Chain elements bundled so that an ordered section is never split."""

    def __init__(self, elements, groups):
        group_index = {entry["group"]: index for index, entry in enumerate(groups)}
        bundles = {}
        singles = []
        for index, element in enumerate(elements):
            if element.get("ordered") is None:
                singles.append([index])
            else:
                bundles.setdefault((element["ordered"], element["group"]), []).append(index)
        members = singles
        for key in sorted(bundles):
            members.append(sorted(bundles[key], key=lambda index: natural_key(elements[index]["name"])))
        members.sort(key=lambda bundle: elements[bundle[0]]["name"])

        self.members = members
        self.ordered = [len(bundle) > 1 for bundle in members]
        self.size = np.array([len(bundle) for bundle in members])
        self.group = np.array([group_index[elements[bundle[0]]["group"]] for bundle in members])
        self.points = np.array([np.mean([elements[index]["location"] for index in bundle], axis=0)
                                for bundle in members]).reshape(-1, 2)
        self.count = len(members)


# ------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------

def partition(elements, groups, chain_count, grid, hookups, seed=None, keep=True):
    """Units of every chain, in the order of the DFT spec's chains.

    seed maps an element name to the chain index it held in an earlier stitch.
    With keep, every seeded flop that the chain structure allows stays on its
    chain; without, the compact partition is only named after the seed.
    """
    units = Units(elements, groups)
    total = len(elements)
    length, long_count = divmod(total, chain_count)
    longest = length + (1 if long_count else 0)
    for unit in range(units.count):
        if units.size[unit] > longest:
            first = elements[units.members[unit][0]]["name"]
            raise InputError("SS-109", f"ordered section starting at {first} holds {units.size[unit]} flops, "
                                       f"more than the longest chain of {longest}")

    group_sizes = [int(units.size[units.group == group].sum()) for group in range(len(groups))]
    edges = [entry["edge"] for entry in groups]
    gaps = _group_gaps(units, len(groups), grid)
    components = _components(group_sizes, edges, gaps, chain_count, length, long_count)
    slots = _layout(components, group_sizes, length)

    if seed and keep:
        result = _seeded(slots, units, elements, seed, chain_count, hookups)
        if result is not None:
            return result, units
    carved = _carve(slots, units, grid)
    if seed:
        return _named_by_seed(carved, units, elements, seed, edges, grid, hookups), units
    order = assign(_port_costs(carved, units, edges, grid, hookups))
    result = [None] * chain_count
    for slot, chain in enumerate(order):
        result[chain] = carved[slot]
    return result, units


def _group_gaps(units, group_count, grid):
    """Nearest distance between the flops of every two groups."""
    gaps = np.zeros((group_count, group_count))
    for first in range(group_count):
        field = grid.field_from(units.points[units.group == first])
        for second in range(group_count):
            if second != first:
                gaps[first, second] = float(grid.sample(field, units.points[units.group == second]).min())
    return np.minimum(gaps, gaps.T)


# ------------------------------------------------------------------
# Components
# ------------------------------------------------------------------

def _components(sizes, edges, gaps, chain_count, length, long_count):
    """Split the groups into the most runs that each fill whole chains.

    Every group boundary inside a run is one crossing, so the crossings are
    G minus the number of runs. Among equal splits, runs that hold both edges
    save a latch, and then runs with close groups save wire. Returns
    (groups in shift order, chains, long chains) per run.
    """
    count = len(sizes)

    def representations(flops):
        result = []
        for chains in range(1, chain_count + 1):
            extra = flops - chains * length
            if 0 <= extra <= min(chains, long_count):
                result.append((chains, extra))
        return result

    order_memo = {}

    def best_order(mask):
        if mask not in order_memo:
            members = [group for group in range(count) if mask >> group & 1]
            falling = [group for group in members if edges[group] == "falling"]
            rising = [group for group in members if edges[group] == "rising"]
            if math.factorial(len(falling)) * math.factorial(len(rising)) <= ORDER_PERMUTATIONS:
                sequences = [list(first) + list(second) for first in itertools.permutations(falling)
                             for second in itertools.permutations(rising)]
            else:
                sequences = [_nearest_chain(falling, rising, gaps)]
            candidates = [(sum(gaps[a, b] for a, b in zip(sequence, sequence[1:])), sequence)
                          for sequence in sequences]
            order_memo[mask] = min(candidates, key=lambda item: item[0])
        return order_memo[mask]

    def value(mask):
        members = [group for group in range(count) if mask >> group & 1]
        mixed = len({edges[group] for group in members}) == 2
        return (1, int(mixed), -best_order(mask)[0])

    full = (1 << count) - 1
    flops = [sum(sizes[group] for group in range(count) if mask >> group & 1) for mask in range(full + 1)]

    if count > EXACT_GROUPS:
        return [(best_order(full)[1], chain_count, long_count)]

    best = [None] * (full + 1)
    best[0] = {(0, 0): ((0, 0, 0.0), None)}
    for mask in range(1, full + 1):
        low = mask & -mask
        rest = mask ^ low
        states = {}
        subset = rest
        while True:
            run = low | subset
            remainder = mask ^ run
            if best[remainder]:
                run_value = value(run)
                for chains, extra in representations(flops[run]):
                    for (other_chains, other_extra), (other_value, _) in best[remainder].items():
                        key = (chains + other_chains, extra + other_extra)
                        if key[0] > chain_count or key[1] > long_count:
                            continue
                        total = tuple(a + b for a, b in zip(run_value, other_value))
                        if key not in states or total > states[key][0]:
                            states[key] = (total, (run, (chains, extra), remainder, (other_chains, other_extra)))
            if subset == 0:
                break
            subset = (subset - 1) & rest
        best[mask] = states

    runs = []
    mask, key = full, (chain_count, long_count)
    while mask:
        _, (run, run_key, remainder, remainder_key) = best[mask][key]
        runs.append((best_order(run)[1], run_key[0], run_key[1]))
        mask, key = remainder, remainder_key
    return runs


def _nearest_chain(falling, rising, gaps):
    sequence = []
    for edge_groups in (falling, rising):
        left = list(edge_groups)
        while left:
            following = left[0] if not sequence else min(left, key=lambda group: (gaps[sequence[-1], group], group))
            left.remove(following)
            sequence.append(following)
    return sequence


def _layout(components, sizes, length):
    """Chain slots, each a list of (group, flops) pieces in shift order."""
    slots = []
    for sequence, chains, long_chains in components:
        lengths = [length + 1] * long_chains + [length] * (chains - long_chains)
        pieces = [(group, sizes[group]) for group in sequence]
        index = 0
        for chain_length in lengths:
            slot = []
            need = chain_length
            while need:
                group, left = pieces[index]
                take = min(left, need)
                slot.append((group, take))
                need -= take
                if take == left:
                    index += 1
                else:
                    pieces[index] = (group, left - take)
            slots.append(slot)
    return slots


# ------------------------------------------------------------------
# Spatial carving
# ------------------------------------------------------------------

def _carve(slots, units, grid):
    remaining = {}
    for unit in range(units.count):
        remaining.setdefault(int(units.group[unit]), []).append(unit)
    carved = [None] * len(slots)

    # Mixed chains first
    for index, slot in enumerate(slots):
        if len(slot) == 1:
            continue
        chosen = []
        partial = []
        for group, flops in slot:
            if flops == int(units.size[remaining[group]].sum()):
                chosen += remaining[group]
                remaining[group] = []
            else:
                partial.append((group, flops))
        for group, flops in partial:
            if chosen:
                anchor = units.points[chosen]
            else:
                others = [unit for other, _ in partial if other != group for unit in remaining[other]]
                anchor = units.points[others]
            piece = _nearest_piece(remaining[group], flops, anchor, units, grid)
            taken = set(piece)
            remaining[group] = [unit for unit in remaining[group] if unit not in taken]
            chosen += piece
        carved[index] = sorted(chosen)

    # Whole chains by bisection
    whole = {}
    for index, slot in enumerate(slots):
        if len(slot) == 1:
            whole.setdefault(slot[0][0], []).append(index)
    for group in sorted(whole):
        indices = whole[group]
        parts = _bisect(remaining[group], [slots[index][0][1] for index in indices], units)
        for index, part in zip(indices, parts):
            carved[index] = sorted(part)
    return carved


def _nearest_piece(candidates, flops, anchor, units, grid):
    """A compact piece of the candidates, grown around the one nearest the anchor."""
    points = units.points[candidates]
    to_anchor = grid.sample(grid.field_from(anchor), points)
    start = candidates[int(np.lexsort((np.arange(len(candidates)), to_anchor))[0])]
    to_start = grid.sample(grid.field_from(units.points[[start]]), points)
    to_start = to_start + 1e-6 * to_anchor
    ranked = [candidates[k] for k in np.lexsort((np.arange(len(candidates)), to_start))]
    return _fill(ranked, flops, units)


def _fill(ranked, flops, units):
    piece = []
    need = flops
    for unit in ranked:
        if need == 0:
            break
        if units.size[unit] <= need:
            piece.append(unit)
            need -= int(units.size[unit])
    if need:
        raise InputError("SS-109", f"ordered sections cannot be packed into a chain piece of {flops} flops")
    return piece


def _bisect(candidates, sizes, units):
    """Balanced cuts along the longer side of the bounding box, at the exact counts."""
    if len(sizes) == 1:
        if int(units.size[candidates].sum()) != sizes[0]:
            raise InputError("SS-109", "ordered sections cannot be packed into chains of balanced length")
        return [list(candidates)]
    half = len(sizes) // 2
    target = sum(sizes[:half])
    points = units.points[candidates]
    span = points.max(axis=0) - points.min(axis=0)
    axis = 0 if span[0] >= span[1] else 1
    ranking = np.lexsort((np.arange(len(candidates)), points[:, 1 - axis], points[:, axis]))
    left, right = [], []
    count = 0
    for k in ranking:
        unit = candidates[k]
        if count < target and units.size[unit] <= target - count:
            left.append(unit)
            count += int(units.size[unit])
        else:
            right.append(unit)
    if count != target:
        raise InputError("SS-109", "ordered sections cannot be packed into chains of balanced length")
    return _bisect(left, sizes[:half], units) + _bisect(right, sizes[half:], units)


# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

def _port_costs(carved, units, edges, grid, hookups):
    """Distance from each chain's scan ports to the nearest flops of each slot."""
    entry_fields = [grid.field_from([hookup["scan_in"]["location"]]) for hookup in hookups]
    exit_fields = [grid.field_from([hookup["scan_out"]["location"]]) for hookup in hookups]
    cost = np.zeros((len(carved), len(hookups)))
    for slot, members in enumerate(carved):
        slot_edges = [edges[units.group[unit]] for unit in members]
        first = [unit for unit, edge in zip(members, slot_edges) if edge == "falling"] or members
        last = [unit for unit, edge in zip(members, slot_edges) if edge == "rising"] or members
        for chain in range(len(hookups)):
            cost[slot, chain] = (grid.sample(entry_fields[chain], units.points[first]).min()
                                 + grid.sample(exit_fields[chain], units.points[last]).min())
    return cost


def assign(cost):
    """Minimum-cost assignment of rows to columns of a square matrix (Hungarian method)."""
    cost = np.asarray(cost, dtype=float).copy()
    cost[~np.isfinite(cost)] = 1.0e12
    size = len(cost)
    row_potential = [0.0] * (size + 1)
    column_potential = [0.0] * (size + 1)
    match = [0] * (size + 1)
    way = [0] * (size + 1)
    for row in range(1, size + 1):
        match[0] = row
        column = 0
        least = [float("inf")] * (size + 1)
        used = [False] * (size + 1)
        while True:
            used[column] = True
            current = match[column]
            delta = float("inf")
            next_column = 0
            for other in range(1, size + 1):
                if used[other]:
                    continue
                reduced = cost[current - 1, other - 1] - row_potential[current] - column_potential[other]
                if reduced < least[other]:
                    least[other] = reduced
                    way[other] = column
                if least[other] < delta:
                    delta = least[other]
                    next_column = other
            for other in range(size + 1):
                if used[other]:
                    row_potential[match[other]] += delta
                    column_potential[other] -= delta
                else:
                    least[other] -= delta
            column = next_column
            if match[column] == 0:
                break
        while column:
            previous = way[column]
            match[column] = match[previous]
            column = previous
    result = [0] * size
    for column in range(1, size + 1):
        result[match[column] - 1] = column - 1
    return result


# ------------------------------------------------------------------
# Seeded partition
# ------------------------------------------------------------------

def _seeded(slots, units, elements, seed, chain_count, hookups):
    """Keep each unit on its earlier chain where the slot structure allows.

    Slots are named after the earlier chain they share most flops with. Each
    piece keeps the flops of its group that were on that chain, and new or
    surplus flops go to the piece with the nearest kept flop. Returns None
    when ordered sections leave a piece that cannot be filled exactly.
    """
    home = [seed.get(elements[units.members[unit][0]]["name"]) for unit in range(units.count)]
    held = {}
    for unit in range(units.count):
        if home[unit] is not None:
            key = (int(units.group[unit]), home[unit])
            held[key] = held.get(key, 0) + int(units.size[unit])
    overlap = np.zeros((len(slots), chain_count))
    for index, slot in enumerate(slots):
        for chain in range(chain_count):
            overlap[index, chain] = sum(min(flops, held.get((group, chain), 0)) for group, flops in slot)
    order = assign(-overlap)

    # Kept units, the surplus trimmed from the outside in
    taken = np.zeros(units.count, dtype=bool)
    pieces = []
    for index, slot in enumerate(slots):
        chain = order[index]
        for group, flops in slot:
            kept = [unit for unit in range(units.count)
                    if home[unit] == chain and units.group[unit] == group and not taken[unit]]
            if kept and int(units.size[kept].sum()) > flops:
                centre = np.median(units.points[kept], axis=0)
                spread = np.abs(units.points[kept] - centre).sum(axis=1)
                ranked = [kept[k] for k in np.lexsort((np.arange(len(kept)), spread))]
                kept = []
                need = flops
                for unit in ranked:
                    if units.size[unit] <= need:
                        kept.append(unit)
                        need -= int(units.size[unit])
            taken[kept] = True
            pieces.append({"slot": index, "chain": chain, "group": group,
                           "need": flops - int(units.size[kept].sum()), "units": kept})

    # Free units to the piece with the nearest kept flop
    free = [unit for unit in range(units.count) if not taken[unit]]
    candidates = []
    for number, piece in enumerate(pieces):
        if piece["need"] == 0:
            continue
        mine = [unit for unit in free if units.group[unit] == piece["group"]]
        if not mine:
            continue
        anchor = piece["units"] or [unit for other in pieces if other["slot"] == piece["slot"]
                                    for unit in other["units"]]
        if anchor:
            gaps = _nearest_gaps(units.points[mine], units.points[anchor])
        else:
            start = np.asarray(hookups[piece["chain"]]["scan_in"]["location"], dtype=float)
            gaps = np.abs(units.points[mine] - start).sum(axis=1)
        candidates += [(float(gap), -int(units.size[unit]), unit, number) for gap, unit in zip(gaps, mine)]
    candidates.sort()
    for _, _, unit, number in candidates:
        piece = pieces[number]
        if taken[unit] or units.size[unit] > piece["need"]:
            continue
        taken[unit] = True
        piece["units"].append(unit)
        piece["need"] -= int(units.size[unit])
    if any(piece["need"] for piece in pieces):
        return None

    result = [[] for _ in range(chain_count)]
    for piece in pieces:
        result[piece["chain"]] += piece["units"]
    return [sorted(members) for members in result]


def _nearest_gaps(points, anchor):
    """Manhattan distance from each point to the nearest anchor point."""
    gaps = np.empty(len(points))
    for start in range(0, len(points), 256):
        block = np.abs(points[start:start + 256, None, :] - anchor[None, :, :]).sum(axis=2)
        gaps[start:start + 256] = block.min(axis=1)
    return gaps


def _named_by_seed(carved, units, elements, seed, edges, grid, hookups):
    """Compact slots named after the earlier chain they share most flops with.

    The port distance only breaks ties. Two flops of one group then trade
    chains when both go back to their earlier chain and the pair's distance
    to its nearest chain mates grows by less than the group's median flop
    spacing.
    """
    chain_count = len(hookups)
    home = [seed.get(elements[units.members[unit][0]]["name"]) for unit in range(units.count)]
    overlap = np.zeros((len(carved), chain_count))
    for slot, members in enumerate(carved):
        for unit in members:
            if home[unit] is not None:
                overlap[slot, home[unit]] += units.size[unit]
    ports = _port_costs(carved, units, edges, grid, hookups)
    order = assign(-overlap + 1e-6 * ports / max(1.0, float(ports.max())))

    chains = [set() for _ in range(chain_count)]
    for slot, members in enumerate(carved):
        chains[order[slot]].update(members)
    for group in sorted(set(int(group) for group in units.group)):
        allowance = _spacing(units, group)
        for first in range(chain_count):
            for second in range(first + 1, chain_count):
                _swap_home(chains, first, second, group, home, units, allowance)
    return [sorted(members) for members in chains]


def _spacing(units, group):
    """Median distance from a flop of the group to its nearest neighbour."""
    points = units.points[units.group == group]
    if len(points) < 2:
        return 0.0
    nearest = []
    for start in range(0, len(points), 512):
        block = np.abs(points[start:start + 512, None, :] - points[None, :, :]).sum(axis=2)
        block[np.arange(len(block)), np.arange(start, start + len(block))] = np.inf
        nearest.append(block.min(axis=1))
    return float(np.median(np.concatenate(nearest)))


def _swap_home(chains, first, second, group, home, units, allowance):
    def strays(here, there):
        return [unit for unit in sorted(chains[here])
                if home[unit] == there and units.group[unit] == group and not units.ordered[unit]]

    def nearest(unit, chain):
        others = [other for other in chains[chain] if other != unit]
        if not others:
            return 0.0
        return float(np.abs(units.points[others] - units.points[unit]).sum(axis=1).min())

    outgoing = strays(first, second)
    incoming = strays(second, first)
    if not outgoing or not incoming:
        return
    gain_out = sorted(((nearest(unit, first) - nearest(unit, second), unit) for unit in outgoing), reverse=True)
    gain_in = sorted(((nearest(unit, second) - nearest(unit, first), unit) for unit in incoming), reverse=True)
    for (out_gain, out_unit), (in_gain, in_unit) in zip(gain_out, gain_in):
        if out_gain + in_gain < -allowance:
            break
        chains[first].remove(out_unit)
        chains[second].add(out_unit)
        chains[second].remove(in_unit)
        chains[first].add(in_unit)
