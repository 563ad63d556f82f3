# ------------------------------------------------------------------
# order.py  section order and flop order within a chain
# ------------------------------------------------------------------

import itertools
import math
from collections import deque

import numpy as np

NEIGHBOURS = 10
SEGMENT = 3
CLUSTER_LIMIT = 1000
CLUSTER_SIZE = 800
SEQUENCE_LIMIT = 5040
TREE_WIRE_BOUND = 0.03
EPSILON = 1e-7
FAR = 1.0e9


# ------------------------------------------------------------------
# Sections of one chain
# ------------------------------------------------------------------

def chain_sections(members, units, points, groups, entry, exit, grid):
    """Sections of a chain in shift order, each {group, kind, elements}.

    Falling-edge groups come first. Within each edge a group on the smallest
    tree comes last where that costs at most TREE_WIRE_BOUND more estimated
    wire than the best order without it. The rest of the group order, the
    section order within a group and each floating section's entry and exit
    are chosen for the least estimated wire.
    """
    by_group = {}
    for unit in members:
        by_group.setdefault(int(units.group[unit]), []).append(unit)

    def fresh():
        sections = {}
        for group in sorted(by_group):
            single = [units.members[unit][0] for unit in by_group[group] if not units.ordered[unit]]
            listed = []
            if single:
                listed.append({"group": group, "kind": "floating", "elements": sorted(single)})
            for unit in by_group[group]:
                if units.ordered[unit]:
                    listed.append({"group": group, "kind": "ordered", "elements": list(units.members[unit])})
            sections[group] = listed
        return sections

    kept = _best_sequence(fresh(), groups, points, entry, exit, grid, True)
    free = _best_sequence(fresh(), groups, points, entry, exit, grid, False)
    if _signature(kept) == _signature(free):
        return _paths(kept, points, entry, exit, grid)

    # The smallest tree's order is kept only for a little wire
    kept = _paths(kept, points, entry, exit, grid)
    free = _paths(free, points, entry, exit, grid)
    if _wire(kept, points, entry, exit, grid) <= (1.0 + TREE_WIRE_BOUND) * _wire(free, points, entry, exit, grid):
        return kept
    return free


def _signature(sequence):
    return [(section["group"], section["kind"], tuple(section["elements"])) for section in sequence]


def _paths(sequence, points, entry, exit, grid):
    start = np.asarray(entry, dtype=float)
    for index, section in enumerate(sequence):
        if section["kind"] == "floating":
            if index + 1 < len(sequence):
                following = sequence[index + 1]
                if following["kind"] == "ordered":
                    target = points[following["elements"][0]]
                else:
                    field = grid.field_from(points[section["elements"]])
                    near = grid.sample(field, points[following["elements"]])
                    target = points[following["elements"][int(np.argmin(near))]]
            else:
                target = np.asarray(exit, dtype=float)
            path = open_path(points[section["elements"]], start, target, grid)
            section["elements"] = [section["elements"][k] for k in path]
        start = points[section["elements"][-1]]
    return sequence


def _wire(sequence, points, entry, exit, grid):
    route = [np.asarray(entry, dtype=float)]
    route += [points[element] for section in sequence for element in section["elements"]]
    route.append(np.asarray(exit, dtype=float))
    return grid.path_length(route)


def _smallest_trees(edge_groups, groups):
    """Groups of one edge whose tree holds the fewest chain elements.

    The last group of an edge launches no crossing, so it gets no lockup
    latch. A latch is one more sink on the launching tree, and on a tree of a
    few dozen sinks that can add a level to the stock tree builder's H-tree.
    """
    trees = {}
    for entry in groups:
        trees[entry["root"]] = trees.get(entry["root"], 0) + entry["flops"]
    if not edge_groups:
        return set()
    least = min(trees[groups[group]["root"]] for group in edge_groups)
    return {group for group in edge_groups if trees[groups[group]["root"]] == least}


def _ends_well(order, last):
    return not order or order[-1] in last


def _best_sequence(sections, groups, points, entry, exit, grid, trees):
    falling = [group for group in sorted(sections) if groups[group]["edge"] == "falling"]
    rising = [group for group in sorted(sections) if groups[group]["edge"] == "rising"]
    last_falling = _smallest_trees(falling, groups) if trees else set(falling)
    last_rising = _smallest_trees(rising, groups) if trees else set(rising)
    flat = [section for group in falling + rising for section in sections[group]]
    for number, section in enumerate(flat):
        section["number"] = number

    count = 1
    for group in falling + rising:
        count *= math.factorial(len(sections[group]))
    count *= math.factorial(len(falling)) * math.factorial(len(rising))
    if count == 1:
        return _strip(flat)

    # Link estimates between section ends
    outs = [grid.field_from(points[_exits(section)]) for section in flat]
    entry_field = grid.field_from([entry])
    start_cost = [float(grid.sample(entry_field, points[_entries(section)]).min()) for section in flat]
    end_cost = [float(grid.sample(outs[k], [exit]).min()) for k in range(len(flat))]
    link = [[0.0 if first is second else float(grid.sample(outs[first["number"]],
                                                             points[_entries(second)]).min())
             for second in flat] for first in flat]

    def cost(sequence):
        total = start_cost[sequence[0]["number"]] + end_cost[sequence[-1]["number"]]
        return total + sum(link[a["number"]][b["number"]] for a, b in zip(sequence, sequence[1:]))

    if count <= SEQUENCE_LIMIT:
        best = None
        for first in itertools.permutations(falling):
            if not _ends_well(first, last_falling):
                continue
            for second in itertools.permutations(rising):
                if not _ends_well(second, last_rising):
                    continue
                inner = [itertools.permutations(sections[group]) for group in list(first) + list(second)]
                for arrangement in itertools.product(*inner):
                    sequence = [section for block in arrangement for section in block]
                    value = cost(sequence)
                    if best is None or value < best[0] - EPSILON:
                        best = (value, sequence)
        return _strip(best[1])

    # Greedy on large arrangements: the nearest next group, then its nearest section
    sequence = []

    def reach(section):
        if not sequence:
            return start_cost[section["number"]]
        return link[sequence[-1]["number"]][section["number"]]

    for edge_groups, last in ((falling, last_falling), (rising, last_rising)):
        left = list(edge_groups)
        while left:
            choices = [item for item in left if item not in last] or left
            group = min(choices, key=lambda item: (min(reach(section) for section in sections[item]), item))
            left.remove(group)
            pending = list(sections[group])
            while pending:
                section = min(pending, key=lambda item: (reach(item), item["number"]))
                pending.remove(section)
                sequence.append(section)
    return _strip(sequence)


def _entries(section):
    return section["elements"] if section["kind"] == "floating" else section["elements"][:1]


def _exits(section):
    return section["elements"] if section["kind"] == "floating" else section["elements"][-1:]


def _strip(sequence):
    for section in sequence:
        section.pop("number", None)
    return list(sequence)


# ------------------------------------------------------------------
# Open path between fixed ends
# ------------------------------------------------------------------

def open_path(points, start, end, grid):
    """Visiting order of the points on a short path from start to end."""
    points = np.asarray(points, dtype=float).reshape(-1, 2)
    count = len(points)
    if count <= 1:
        return list(range(count))
    if count > CLUSTER_LIMIT:
        return _clustered_path(points, start, end, grid)

    matrix = grid.matrix(np.vstack([points, np.asarray(start, float), np.asarray(end, float)]))
    matrix[~np.isfinite(matrix)] = FAR
    tour = _nearest_neighbour(matrix, count)
    neighbours = _neighbour_lists(matrix[:count, :count])
    tour = _improve(matrix.tolist(), tour, neighbours)
    return tour[1:-1]


def _nearest_neighbour(matrix, count):
    left = np.ones(count, dtype=bool)
    tour = [count]
    current = count
    for _ in range(count):
        row = np.where(left, matrix[current, :count], np.inf)
        current = int(np.argmin(row))
        left[current] = False
        tour.append(current)
    tour.append(count + 1)
    return tour


def _neighbour_lists(matrix):
    count = len(matrix)
    keep = min(NEIGHBOURS, count - 1)
    masked = matrix.copy()
    np.fill_diagonal(masked, np.inf)
    ranking = np.argsort(masked, axis=1, kind="stable")[:, :keep]
    return ranking.tolist()


def _improve(distance, tour, neighbours):
    """2-opt and Or-opt moves on the neighbour lists until none gains."""
    size = len(tour)
    last = size - 2
    position = [0] * size
    for index, node in enumerate(tour):
        position[node] = index

    def reverse(low, high):
        tour[low:high + 1] = tour[low:high + 1][::-1]
        for index in range(low, high + 1):
            position[tour[index]] = index

    def two_opt(a):
        i = position[a]
        b = tour[i + 1]
        ab = distance[a][b]
        for c in neighbours[a]:
            ac = distance[a][c]
            if ac >= ab:
                break
            j = position[c]
            if j > i + 1:
                d = tour[j + 1]
                if ac + distance[b][d] - ab - distance[c][d] < -EPSILON:
                    reverse(i + 1, j)
                    return [a, b, c, d]
            elif j < i - 1:
                e = tour[j + 1]
                if ac + distance[e][b] - distance[c][e] - ab < -EPSILON:
                    reverse(j + 1, i)
                    return [a, b, c, e]
        p = tour[i - 1]
        pa = distance[p][a]
        for c in neighbours[a]:
            ac = distance[a][c]
            if ac >= pa:
                break
            j = position[c]
            if j < i - 1:
                f = tour[j - 1]
                if distance[f][p] + ac - distance[f][c] - pa < -EPSILON:
                    reverse(j, i - 1)
                    return [a, p, c, f]
            elif j > i + 1:
                g = tour[j - 1]
                if distance[p][g] + ac - pa - distance[g][c] < -EPSILON:
                    reverse(i, j - 1)
                    return [a, p, c, g]
        return None

    def or_opt(a):
        i = position[a]
        for length in range(1, SEGMENT + 1):
            if i + length - 1 > last:
                break
            p = tour[i - 1]
            q = tour[i + length]
            head = a
            tail = tour[i + length - 1]
            gain = distance[p][head] + distance[tail][q] - distance[p][q]
            if gain <= EPSILON:
                continue
            for c in neighbours[head] + neighbours[tail]:
                j = position[c]
                if i <= j < i + length:
                    continue
                after = q if j + 1 == i else tour[j + 1]
                before = p if j - 1 == i + length - 1 else tour[j - 1]
                for u, v in ((c, after), (before, c)):
                    if u == p and v == q:
                        continue
                    forward = distance[u][head] + distance[tail][v] - distance[u][v]
                    backward = distance[u][tail] + distance[head][v] - distance[u][v]
                    added = min(forward, backward)
                    if gain - added > EPSILON:
                        segment = tour[i:i + length]
                        if backward < forward:
                            segment.reverse()
                        rest = tour[:i] + tour[i + length:]
                        at = position[u] if position[u] < i else position[u] - length
                        tour[:] = rest[:at + 1] + segment + rest[at + 1:]
                        for index, node in enumerate(tour):
                            position[node] = index
                        return [a, tail, p, q, u, v]
        return None

    queue = deque(tour[1:-1])
    queued = [False] * size
    for node in queue:
        queued[node] = True
    budget = 100 * size
    while queue and budget:
        a = queue.popleft()
        queued[a] = False
        touched = two_opt(a) or or_opt(a)
        if touched is None:
            continue
        budget -= 1
        for node in touched:
            if node < size - 2 and not queued[node]:
                queued[node] = True
                queue.append(node)
    return tour


def _clustered_path(points, start, end, grid):
    """Path through a large section: bisected clusters, ordered, then each cluster's own path."""
    parts = _split(points, list(range(len(points))), math.ceil(len(points) / CLUSTER_SIZE))
    centres = np.array([points[part].mean(axis=0) for part in parts])
    order = open_path(centres, start, end, grid)
    path = []
    here = np.asarray(start, dtype=float)
    for index, part in enumerate(order):
        members = parts[part]
        target = centres[order[index + 1]] if index + 1 < len(order) else np.asarray(end, dtype=float)
        local = open_path(points[members], here, target, grid)
        path += [members[k] for k in local]
        here = points[path[-1]]
    return path


def _split(points, indices, parts):
    if parts == 1:
        return [indices]
    half = parts // 2
    target = round(len(indices) * half / parts)
    local = points[indices]
    span = local.max(axis=0) - local.min(axis=0)
    axis = 0 if span[0] >= span[1] else 1
    ranking = np.lexsort((np.arange(len(indices)), local[:, 1 - axis], local[:, axis]))
    ranked = [indices[k] for k in ranking]
    return _split(points, ranked[:target], half) + _split(points, ranked[target:], parts - half)
