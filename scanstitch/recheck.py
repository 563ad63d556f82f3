# ------------------------------------------------------------------
# recheck.py  SCANDEF trace, reordering and post-tree hold fixes
# ------------------------------------------------------------------

import numpy as np

from . import classify
from .distance import Grid
from .errors import InputError, ToolError
from .fixes import driver_net, receiver_key
from .timing import scan_slacks

# A reorder may lengthen a section's scan wire by this share or by this
# many of its median links, whichever is more. The share keeps the scan
# wire's bar in reach when thousands of links miss the guard band after
# the tree is built; the links let a short section make a swap at all.
WIRE_BOUND = 0.03
LINKS_BOUND = 2.0

# Moves are sought this many positions either side of a violation.
WINDOW = 16


# ------------------------------------------------------------------
# SCANDEF against the database
# ------------------------------------------------------------------

def _drivers(snapshot):
    """{net: (kind, name, pin)} for every scan output, path-cell output and scan-in hookup."""
    drivers = {}
    for record in snapshot["instances"]:
        net = record.get("scan_out_net")
        if net and record["pins"].get("scan_out"):
            drivers[net] = ("element", record["name"], record["pins"]["scan_out"])
    for cell in snapshot.get("path_cells", []):
        for pin, entry in cell["pins"].items():
            if entry["direction"] == "output" and entry["net"]:
                drivers[entry["net"]] = ("cell", cell["name"], pin)
    for chain in snapshot["chains"]:
        hookup = chain.get("scan_in") or {}
        if hookup.get("net"):
            drivers[hookup["net"]] = ("port", hookup["port"], None)
    return drivers


def _follow(net, drivers, tool):
    """Driver of a scan input's net and the tool buffers passed on the way back."""
    cells = []
    seen = set()
    while net and net not in seen:
        seen.add(net)
        found = drivers.get(net)
        if found is None:
            return None, cells
        kind, name = found[:2]
        if kind != "cell":
            return found, cells
        inputs = [entry for entry in tool[name]["pins"].values() if entry["direction"] == "input"]
        if len(inputs) != 1:
            return found, cells
        cells.insert(0, name)
        net = inputs[0]["net"]
    return None, cells


def trace(snapshot, entries, spec):
    """Chains of the database as the SCANDEF names them, with each link's cells.

    Returns (plan, links). Any difference between the SCANDEF and the
    wiring stops the run with SS-106.
    """
    instances = {record["name"]: record for record in snapshot["instances"]}
    tool = {cell["name"]: cell for cell in snapshot.get("path_cells", [])}
    hookups = {chain["name"]: chain for chain in snapshot["chains"]}
    drivers = _drivers(snapshot)
    chains_by_port = {chain["scan_in"]: chain for chain in spec.chains}

    def element(name):
        record = instances.get(name)
        if record is None or not record["pins"].get("scan_in"):
            raise InputError("SS-106", f"SCANDEF names {name}, which is not a scan flop of the database")
        return record

    def pin_point(name, pin):
        record = instances.get(name)
        if record is None:
            return tool[name]["location"]
        return (record.get("pin_locations") or {}).get(pin, record["location"])

    # Entries into chains
    grouped = []
    for entry in entries:
        if entry["start"][0] == "PIN":
            chain = chains_by_port.get(entry["start"][1])
            if chain is None:
                raise InputError("SS-106", f"SCANDEF entry {entry['name']} starts at {entry['start'][1]}, "
                                           f"which is no scan-in port of the DFT spec")
            grouped.append((chain, []))
        elif not grouped:
            raise InputError("SS-106", f"SCANDEF entry {entry['name']} does not start at a scan-in port")
        grouped[-1][1].append(entry)
    if sorted(chain["name"] for chain, _ in grouped) != sorted(chain["name"] for chain in spec.chains):
        raise InputError("SS-106", "the SCANDEF does not hold exactly the DFT spec's chains")

    plan = {"format": "scanstitch-plan 1", "design": spec.design, "chains": [], "excluded": [], "added": []}
    links = []
    for chain, chain_entries in grouped:
        hookup = hookups.get(chain["name"], {})
        sections = []
        previous = ("port", chain["scan_in"], None)
        previous_location = (hookup.get("scan_in") or {}).get("location")
        for index, entry in enumerate(chain_entries):
            last = index == len(chain_entries) - 1
            listed = [item["name"] for item in entry["elements"]]
            for name in listed:
                element(name)
            latch = None
            start = entry["start"]
            if start[0] != "PIN" and start[0] in tool:
                latch = tool[start[0]]
            if last:
                if entry["stop"][0] != "PIN" or entry["stop"][1] != chain["scan_out"]:
                    raise InputError("SS-106", f"SCANDEF entry {entry['name']} ends the chain but does not stop "
                                               f"at {chain['scan_out']}")
                receiver = ("port", chain["scan_out"])
                net = (hookup.get("scan_out") or {}).get("net")
                members = []
            else:
                stop = element(entry["stop"][0])
                receiver = (stop["name"], stop["pins"]["scan_in"])
                net = stop["scan_in_net"]
                members = [stop["name"]]

            # Walk back from the stop to the start
            section_links = []
            remaining = set(listed)
            while True:
                found, cells = _follow(net, drivers, tool)
                if found is None:
                    raise InputError("SS-106", f"{'/'.join(receiver)} is not wired to a scan output")
                kind, name, pin = found
                link = {"chain": chain["name"], "receiver": list(receiver), "cells": cells,
                        "driver": [name, pin] if kind != "port" else ["port", name],
                        "isolated": any("_isolation_" in cell for cell in cells),
                        "flow_cells": any(not tool[cell]["tool"] for cell in cells)}
                section_links.insert(0, link)
                if kind == "element" and name in remaining:
                    remaining.discard(name)
                    members.insert(0, name)
                    receiver = (name, instances[name]["pins"]["scan_in"])
                    net = instances[name]["scan_in_net"]
                    continue
                break
            if remaining:
                raise InputError("SS-106", f"SCANDEF entry {entry['name']} lists {sorted(remaining)[0]}, which is "
                                           f"not wired into it")
            if entry["kind"] == "ordered" and members[:len(listed)] != listed:
                raise InputError("SS-106", f"ordered SCANDEF entry {entry['name']} is wired in another order")

            # The start must be the previous entry's end, through a latch if one is named
            head = section_links[0]["driver"]
            if latch is not None:
                latch_pins = spec.latch_pins(latch["master"])
                expected = [latch["name"], latch_pins["output"]]
                data_net = latch["pins"].get(latch_pins["data"], {}).get("net")
                found, cells = _follow(data_net, drivers, tool)
                if head != expected or found is None or [found[1], found[2]] != list(previous[1:]):
                    raise InputError("SS-106", f"SCANDEF entry {entry['name']} starts at {start[0]}, which is not "
                                               f"wired between the sections")
                links.append({"chain": chain["name"], "section": sections[-1]["name"] if sections else None,
                              "driver": list(previous[1:]), "driver_location": previous_location,
                              "receiver": [latch["name"], latch_pins["data"]], "receiver_location": latch["location"],
                              "cells": cells, "lockup": True,
                              "isolated": any("_isolation_" in cell for cell in cells),
                              "flow_cells": any(not tool[cell]["tool"] for cell in cells)})
                previous = ("cell", latch["name"], latch_pins["output"])
                previous_location = latch["location"]
            elif previous[0] == "port":
                if head != ["port", previous[1]]:
                    raise InputError("SS-106", f"SCANDEF entry {entry['name']} is not wired to {previous[1]}")
            elif head != list(previous[1:]):
                raise InputError("SS-106", f"SCANDEF entry {entry['name']} does not continue from {previous[1]}")

            for link in section_links:
                link["section"] = entry["name"]
                link["receiver_location"] = (pin_point(*link["receiver"]) if link["receiver"][0] != "port"
                                             else (hookup.get("scan_out") or {}).get("location"))
            here = previous_location
            for link in section_links:
                link["driver_location"] = here
                if link["receiver"][0] != "port":
                    record = instances[link["receiver"][0]]
                    here = pin_point(record["name"], record["pins"]["scan_out"])
            links.extend(section_links)

            records = [instances[name] for name in members]
            first = records[0] if records else None
            edge = classify.root_edge(first["liberty_edge"], first["inversions"]) if first else None
            sections.append({
                "name":     entry["name"],
                "group":    classify.group_name(first["clock_root"], edge) if first else None,
                "root":     first["clock_root"] if first else None,
                "edge":     edge,
                "kind":     entry["kind"],
                "elements": [{"name": record["name"], "scan_in": record["pins"]["scan_in"],
                              "scan_out": record["pins"]["scan_out"]} for record in records],
                "lockup":   None,
            })
            if latch is not None and len(sections) > 1:
                sections[-2]["lockup"] = {
                    "name":      latch["name"],
                    "master":    latch["master"],
                    "clock_net": latch["pins"].get(latch_pins["clock"], {}).get("net"),
                    "location":  latch["location"],
                    "pins":      dict(latch_pins),
                }
            if records:
                last_record = records[-1]
                previous = ("element", last_record["name"], last_record["pins"]["scan_out"])
                previous_location = pin_point(last_record["name"], last_record["pins"]["scan_out"])

        plan["chains"].append({
            "name":     chain["name"],
            "scan_in":  chain["scan_in"],
            "scan_out": chain["scan_out"],
            "length":   sum(len(section["elements"]) for section in sections),
            "sections": sections,
        })
    return plan, links


# ------------------------------------------------------------------
# Hold model
# ------------------------------------------------------------------

def _fit(samples, degree):
    """Least-squares polynomial coefficients, lowest order first."""
    lengths = np.array([length for length, _ in samples], dtype=float)
    values = np.array([value for _, value in samples], dtype=float)
    if not len(samples):
        return [0.0] * (degree + 1)
    usable = min(degree, len(np.unique(np.round(lengths, 3))) - 1)
    terms = np.vstack([lengths ** power for power in range(usable + 1)]).T
    coefficients = np.linalg.lstsq(terms, values, rcond=None)[0]
    return [float(value) for value in coefficients] + [0.0] * (degree - usable)


def _poly(coefficients, length):
    return sum(value * length ** power for power, value in enumerate(coefficients))


class HoldModel:
    """Hold slack of any link between two flops of a section, at every corner.

    The figures come from the shift sessions' link figures: each scan
    input's data arrival, required time and late clock arrival by
    transition, each scan output's earliest arrival, and the capturing
    clock paths as a tree. A link that exists keeps the timer's own slack.
    A candidate link gets the launcher's scan output arrival, less the load
    of its present scan wire, plus the load and wire delay of the new one,
    against the receiver's required time without its present reconvergence
    credit, with the credit of the new pair added back.
    """

    def __init__(self, results, links):
        self.corners = []
        self.nodes = {}
        self.checks = {}
        self.launch = {}
        self.free_required = {}
        self.load_slope = {}
        self.wire = {}
        self._ancestors = {}
        self._credits = {}
        self.driver_of = {}
        self.present_length = {}
        for result in results:
            if "link_inputs" not in result:
                raise ToolError(f"shift session of corner {result['corner']} wrote no link figures")
            corner = result["corner"]
            self.corners.append(corner)
            self.nodes[corner] = {item["node"]: (item["parent"], item["early_ns"], item["late_ns"])
                                  for item in result["clock_nodes"]}
            self.checks[corner] = {item["instance"]: item for item in result["link_inputs"]}
            self.launch[corner] = {item["instance"]: item for item in result["link_outputs"]}

        # Present flop-to-flop links calibrate the load and wire terms
        for link in links:
            if (link["cells"] or link.get("lockup") or link["driver"][0] == "port"
                    or link["receiver"][0] == "port"):
                continue
            driver, receiver = link["driver"][0], link["receiver"][0]
            if not all(driver in self.launch[corner] and driver in self.checks[corner]
                       and receiver in self.checks[corner] for corner in self.corners):
                continue
            start, end = link.get("driver_location"), link.get("receiver_location")
            if start is None or end is None:
                continue
            self.driver_of[receiver] = driver
            self.present_length[driver] = _manhattan(start, end)

        for corner in self.corners:
            checks = self.checks[corner]
            launch = self.launch[corner]
            required = {}
            loads = {"rise": [], "fall": []}
            wires = []
            for receiver, driver in self.driver_of.items():
                credit = self.credit(corner, driver, receiver)
                if credit is None:
                    continue
                length = self.present_length[driver]
                entry = {}
                for edge in ("rise", "fall"):
                    check = checks[receiver].get(edge)
                    out = launch[driver].get(f"{edge}_ns")
                    if not check or out is None or check["required_ns"] is None:
                        continue
                    entry[edge] = check["required_ns"] + credit
                    wires.append((length, check["arrival_ns"] - out))
                    if launch[driver].get("clock_early_ns") is not None:
                        loads[edge].append((length, out - launch[driver]["clock_early_ns"]))
                if entry:
                    required[receiver] = entry
            self.free_required[corner] = required
            # A negative load slope would favour long links, so it is held at zero
            self.load_slope[corner] = {edge: max(0.0, _fit(samples, 1)[1]) if samples else 0.0
                                       for edge, samples in loads.items()}
            self.wire[corner] = _fit(wires, 2)

    def _lineage(self, corner, node):
        key = (corner, node)
        found = self._ancestors.get(key)
        if found is None:
            found = []
            nodes = self.nodes[corner]
            seen = set()
            while node is not None and node in nodes and node not in seen:
                seen.add(node)
                found.append(node)
                node = nodes[node][0]
            self._ancestors[key] = found
        return found

    def credit(self, corner, driver, receiver):
        """Reconvergence credit of a pair: late less early arrival at their deepest common clock pin."""
        checks = self.checks[corner]
        if driver not in checks or receiver not in checks:
            return None
        first, second = checks[driver].get("clock_node"), checks[receiver].get("clock_node")
        if first is None or second is None:
            return None
        key = (corner, first, second)
        if key not in self._credits:
            shared = set(self._lineage(corner, second))
            value = None
            for node in self._lineage(corner, first):
                if node in shared:
                    _, early, late = self.nodes[corner][node]
                    if early is not None and late is not None:
                        value = late - early
                    break
            self._credits[key] = value
        return self._credits[key]

    def present(self, driver, receiver):
        return self.driver_of.get(receiver) == driver

    def drives(self, name):
        return name in self.present_length

    def receives(self, name):
        return all(name in self.free_required[corner] for corner in self.corners)

    def slack(self, driver, receiver, length):
        """Worst predicted hold slack over corners and edges, or None where a figure is missing."""
        worst = None
        for corner in self.corners:
            value = self.corner_slack(corner, driver, receiver, length)
            if value is None:
                return None
            worst = value if worst is None else min(worst, value)
        return worst

    def corner_slack(self, corner, driver, receiver, length):
        checks = self.checks[corner]
        if self.present(driver, receiver):
            values = [check["arrival_ns"] - check["required_ns"] for check in
                      (checks[receiver].get("rise"), checks[receiver].get("fall"))
                      if check and check["arrival_ns"] is not None and check["required_ns"] is not None]
            return min(values) if values else None
        if not self.drives(driver) or receiver not in self.free_required[corner]:
            return None
        credit = self.credit(corner, driver, receiver)
        if credit is None:
            return None
        launch = self.launch[corner][driver]
        change = length - self.present_length[driver]
        wire = max(0.0, _poly(self.wire[corner], length))
        values = []
        for edge, required in self.free_required[corner][receiver].items():
            out = launch.get(f"{edge}_ns")
            if out is None:
                continue
            values.append(out + self.load_slope[corner][edge] * change + wire - required + credit)
        return min(values) if values else None


def _manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ------------------------------------------------------------------
# Reordering
# ------------------------------------------------------------------

def _segments(sequence, fixed):
    """Index ranges (first, last) of the runs of movable flops between fixed links."""
    runs = []
    start = None
    for index in range(1, len(sequence) - 1):
        movable = not fixed[index - 1] and not fixed[index]
        if movable and start is None:
            start = index
        if not movable and start is not None:
            runs.append((start, index - 1))
            start = None
    if start is not None:
        runs.append((start, len(sequence) - 2))
    return [(first, last) for first, last in runs if last > first]


def _candidates(order, position, window):
    """New orders of a span around the link into order[position], as (low, high, span)."""
    size = len(order)
    last = size - 2

    # Reverse a segment that begins at the receiver or ends at the driver
    for high in range(position + 1, min(last, position + window) + 1):
        yield position, high, order[position:high + 1][::-1]
    for low in range(max(1, position - 1 - window), position - 1):
        yield low, position - 1, order[low:position][::-1]

    # Move the driver or the receiver elsewhere, or bring a flop in between
    for moved in (position - 1, position):
        if moved < 1 or moved > last:
            continue
        for target in range(max(1, moved - window), min(last, moved + window) + 1):
            if target == moved:
                continue
            low, high = min(moved, target), max(moved, target)
            span = order[low:high + 1]
            item = order[moved]
            span = [name for name in span if name != item]
            span.insert(target - low, item)
            yield low, high, span
    for source in range(max(1, position - window), min(last, position + window) + 1):
        if source in (position - 1, position):
            continue
        item = order[source]
        if source < position:
            span = order[source + 1:position] + [item]
            yield source, position - 1, span
        else:
            span = [item] + order[position:source]
            yield position, source, span


def _improve(order, cost, allowance, window):
    """Local search on one run; returns (order, moves, wire spent)."""
    order = list(order)
    spent = 0.0
    moves = 0

    def span_cost(low, high, span):
        sequence = [order[low - 1]] + list(span) + [order[high + 1]]
        violations = 0
        deficit = 0.0
        wire = 0.0
        for first, second in zip(sequence, sequence[1:]):
            below, short, length = cost(first, second)
            violations += below
            deficit += short
            wire += length
        return violations, deficit, wire

    improved = True
    while improved:
        improved = False
        for position in range(1, len(order)):
            if not cost(order[position - 1], order[position])[0]:
                continue
            best = None
            for low, high, span in _candidates(order, position, window):
                old = span_cost(low, high, order[low:high + 1])
                new = span_cost(low, high, span)
                gain = (new[0] - old[0], round(new[1] - old[1], 6))
                extra = new[2] - old[2]
                if gain >= (0, 0.0) or spent + extra > allowance + 1e-9:
                    continue
                if gain[0] == 0 and extra > 0.0:
                    continue
                rank = (gain[0], extra, gain[1])
                if best is None or rank < best[0]:
                    best = (rank, extra, low, high, span)
            if best is None:
                continue
            _, extra, low, high, span = best
            order[low:high + 1] = span
            spent += extra
            moves += 1
            improved = True
    return order, moves, spent


def reorder(plan, links, snapshot, model, guard, skip=()):
    """Move flops inside floating sections to clear hold below the guard band.

    model is a HoldModel of the present links. Returns the link edits, the
    new links, the {section, moves, cleared, wire_um} record of each
    reordered section and the predicted worst hold slack of every new link.
    """
    instances = {record["name"]: record for record in snapshot["instances"]}
    grid = Grid(snapshot)

    def out_point(name):
        record = instances[name]
        return (record.get("pin_locations") or {}).get(record["pins"]["scan_out"], record["location"])

    def in_point(name):
        record = instances[name]
        return (record.get("pin_locations") or {}).get(record["pins"]["scan_in"], record["location"])

    edits = []
    records = []
    predicted = {}
    new_links = list(links)
    by_section = {}
    for index, link in enumerate(links):
        if not link.get("lockup"):
            by_section.setdefault(link["section"], []).append(index)

    for chain in plan["chains"]:
        for position, section in enumerate(chain["sections"]):
            if section["kind"] != "floating" or section["name"] in skip:
                continue
            indices = by_section.get(section["name"], [])
            section_links = [links[index] for index in indices]
            names = [element["name"] for element in section["elements"]]
            last_section = position == len(chain["sections"]) - 1
            movable = names if last_section else names[:-1]
            if len(movable) < 2 or len(section_links) != len(movable) + 1:
                continue
            entry = section_links[0]["driver"]
            exit_receiver = section_links[-1]["receiver"]
            start_point = section_links[0]["driver_location"]
            end_point = section_links[-1]["receiver_location"]
            sequence = [None] + list(movable) + [None]

            # A link stays where it carries cells, leaves a clock source or
            # meets a port, a latch or a flop without figures, and so do the
            # flops at its ends.
            fixed = []
            for index, link in enumerate(section_links):
                driver = sequence[index] if index else entry[0]
                receiver = sequence[index + 1] if index < len(movable) else exit_receiver[0]
                fixed.append(bool(link["cells"]) or instances.get(driver, {}).get("clock_source", False)
                             or not model.drives(driver) or not model.receives(receiver))

            # A new pair that the model cannot predict counts as below the guard band
            present = set(zip(sequence, sequence[1:]))
            memo = {}

            def cost(first, second):
                key = (first, second)
                if key not in memo:
                    driver = entry[0] if first is None else first
                    receiver = exit_receiver[0] if second is None else second
                    start = start_point if first is None else out_point(first)
                    end = end_point if second is None else in_point(second)
                    length = grid.distance(start, end) if start is not None and end is not None else 0.0
                    slack = model.slack(driver, receiver, _manhattan(start, end)
                                        if start is not None and end is not None else 0.0)
                    if slack is None:
                        memo[key] = (0 if key in present else 1, 0.0, length)
                    else:
                        memo[key] = (1 if slack < guard else 0, max(0.0, guard - slack), length)
                return memo[key]

            pairs_before = list(zip(sequence, sequence[1:]))
            violations = sum(cost(*pair)[0] for pair in pairs_before)
            if violations == 0:
                continue
            lengths = sorted(cost(*pair)[2] for pair in pairs_before)
            wire = sum(lengths)
            allowance = max(WIRE_BOUND * wire, LINKS_BOUND * lengths[len(lengths) // 2])

            moves = 0
            for first, last in _segments(sequence, fixed):
                span = sequence[first - 1:last + 2]
                span, count, spent = _improve(span, cost, allowance, WINDOW)
                sequence[first - 1:last + 2] = span
                allowance -= spent
                moves += count
            if moves == 0:
                continue
            order = sequence[1:-1]
            pairs_after = list(zip(sequence, sequence[1:]))

            def pin_pairs(names_in_order):
                result = []
                previous = entry
                for name in names_in_order:
                    result.append((previous, [name, instances[name]["pins"]["scan_in"]]))
                    previous = [name, instances[name]["pins"]["scan_out"]]
                result.append((previous, exit_receiver))
                return result

            old_pairs = {tuple(receiver): driver for driver, receiver in pin_pairs(movable)}
            for driver, receiver in pin_pairs(order):
                if old_pairs.get(tuple(receiver)) == driver:
                    continue
                if receiver[0] == "port":
                    expect = _port_driver(snapshot, chain["name"])
                else:
                    expect = instances[receiver[0]]["scan_in_driver"] or "-"
                edits.append({"cmd": "link", "from": list(driver), "to": list(receiver), "expect": expect})
            for (first, second), (driver, receiver) in zip(pairs_after, pin_pairs(order)):
                if old_pairs.get(tuple(receiver)) != driver:
                    start = start_point if first is None else out_point(first)
                    end = end_point if second is None else in_point(second)
                    predicted["/".join(receiver)] = model.slack(driver[0], receiver[0], _manhattan(start, end))
            records.append({"section": section["name"], "moves": moves,
                            "cleared": violations - sum(cost(*pair)[0] for pair in pairs_after),
                            "wire_um": round(sum(cost(*pair)[2] for pair in pairs_after) - wire, 1)})
            section["elements"] = ([{"name": name, "scan_in": instances[name]["pins"]["scan_in"],
                                     "scan_out": instances[name]["pins"]["scan_out"]} for name in order]
                                   + ([] if last_section else [section["elements"][-1]]))
            replaced = []
            for index, (driver, receiver) in enumerate(pin_pairs(order)):
                kept = section_links[index] if fixed[index] else None
                replaced.append({"chain": chain["name"], "section": section["name"], "driver": list(driver),
                                 "receiver": list(receiver), "cells": list(kept["cells"]) if kept else [],
                                 "isolated": bool(kept and kept.get("isolated")),
                                 "flow_cells": bool(kept and kept.get("flow_cells")),
                                 "driver_location": (start_point if driver == entry else out_point(driver[0])),
                                 "receiver_location": (end_point if receiver == exit_receiver
                                                       else in_point(receiver[0]))})
            for index, link in zip(indices, replaced):
                new_links[index] = link
    return edits, new_links, records, predicted


def prediction_check(predicted, results, guard):
    """The model's slack of every new link against the timer's, once the new order is timed."""
    measured = {}
    for pin, corners in scan_slacks(results).items():
        holds = [hold for _, hold in corners.values() if hold is not None]
        if holds:
            measured[pin] = min(holds)
    errors = []
    missed = 0
    for pin, value in predicted.items():
        if value is None or pin not in measured:
            continue
        errors.append(value - measured[pin])
        if value >= guard > measured[pin]:
            missed += 1
    if not errors:
        return {"links": 0}
    return {
        "links":              len(errors),
        "mean_error_ns":      round(float(np.mean(errors)), 6),
        "worst_optimism_ns":  round(max(errors), 6),
        "worst_pessimism_ns": round(min(errors), 6),
        "cleared_but_below":  missed,
    }


def _port_driver(snapshot, chain_name):
    for chain in snapshot["chains"]:
        if chain["name"] == chain_name:
            return (chain.get("scan_out") or {}).get("driver") or "-"
    return "-"


def reordered_nets(links, snapshot, base_nets):
    """Nets on each link's stages once the reorder edits are in."""
    instances = {record["name"]: record for record in snapshot["instances"]}
    nets = dict(base_nets)
    for link in links:
        if not link["cells"]:
            nets[receiver_key(link)] = [driver_net(link["driver"], snapshot, instances)]
    return nets
