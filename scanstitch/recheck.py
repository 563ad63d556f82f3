# ------------------------------------------------------------------
# recheck.py  SCANDEF trace, reordering and post-tree hold fixes
# ------------------------------------------------------------------

import statistics

from . import classify
from .distance import Grid
from .errors import InputError
from .fixes import driver_net, receiver_key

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
    latch_pins = spec.cells["latch_pins"]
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
# Reordering
# ------------------------------------------------------------------

def _hold_model(links, slacks, latency):
    """Hold slack of a link less the skew between its flops, from the measured links."""
    offsets = []
    for link in links:
        if link["cells"] or link["driver"][0] == "port" or link["receiver"][0] == "port":
            continue
        hold = slacks.get(receiver_key(link))
        launch = latency.get(link["driver"][0])
        capture = latency.get(link["receiver"][0])
        if hold is None or not launch or not capture or None in launch or None in capture:
            continue
        offsets.append(hold - (launch[0] - capture[1]))
    return statistics.median(offsets) if offsets else None


def reorder(plan, links, snapshot, slacks, latency, guard, skip=()):
    """Move flops inside floating sections to clear hold below the guard band.

    slacks are each scan input's worst hold slack; latency is every flop's
    (min, max) clock latency at the fast corner. Returns the link edits,
    the new links and the {section, moves} record of each reordered section.
    """
    instances = {record["name"]: record for record in snapshot["instances"]}
    grid = Grid(snapshot)
    offset = _hold_model(links, slacks, latency)
    if offset is None:
        return [], links, []

    def out_point(name):
        record = instances[name]
        return (record.get("pin_locations") or {}).get(record["pins"]["scan_out"], record["location"])

    def in_point(name):
        record = instances[name]
        return (record.get("pin_locations") or {}).get(record["pins"]["scan_in"], record["location"])

    edits = []
    records = []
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
            if any(link["cells"] for link in section_links) or len(section_links) < 3:
                continue
            names = [element["name"] for element in section["elements"]]
            last_section = position == len(chain["sections"]) - 1
            movable = names if last_section else names[:-1]
            if len(movable) < 2:
                continue
            entry = section_links[0]["driver"]
            exit_receiver = section_links[-1]["receiver"]
            measured = {(tuple(link["driver"]), tuple(link["receiver"])): slacks.get(receiver_key(link))
                        for link in section_links}

            def hold(driver, receiver):
                known = measured.get((tuple(driver), tuple(receiver)))
                if known is not None:
                    return known
                launch = latency.get(driver[0])
                capture = latency.get(receiver[0])
                if driver[0] == "port" or receiver[0] == "port" or not launch or not capture:
                    return None
                return offset + launch[0] - capture[1]

            def pairs(order):
                result = []
                previous = entry
                for name in order:
                    result.append((previous, [name, instances[name]["pins"]["scan_in"]]))
                    previous = [name, instances[name]["pins"]["scan_out"]]
                result.append((previous, exit_receiver))
                return result

            memo = {}

            def pair_cost(driver, receiver):
                index = (tuple(driver), tuple(receiver))
                if index not in memo:
                    value = hold(driver, receiver)
                    start = section_links[0]["driver_location"] if driver == entry else out_point(driver[0])
                    end = (section_links[-1]["receiver_location"] if receiver == exit_receiver
                           else in_point(receiver[0]))
                    wire = grid.distance(start, end) if start is not None and end is not None else 0.0
                    memo[index] = (1 if value is not None and value < guard else 0, wire)
                return memo[index]

            # Moves are judged by the links they change alone
            def link(first, second):
                driver = entry if first is None else [first, instances[first]["pins"]["scan_out"]]
                receiver = exit_receiver if second is None else [second, instances[second]["pins"]["scan_in"]]
                return pair_cost(driver, receiver)

            def total(links_changed):
                found = 0
                length = 0.0
                for first, second in links_changed:
                    violation, wire = link(first, second)
                    found += violation
                    length += wire
                return found, length

            def candidates(sequence, index):
                last = len(sequence) - 2
                for other in range(index + 1, min(last, index + WINDOW) + 1):
                    old = [(sequence[k], sequence[k + 1]) for k in range(index - 1, other + 1)]
                    new = ([(sequence[index - 1], sequence[other])]
                           + [(sequence[k + 1], sequence[k]) for k in range(index, other)]
                           + [(sequence[index], sequence[other + 1])])
                    yield ("reverse", index, other), old, new
                for target in range(max(0, index - WINDOW), min(last, index + WINDOW) + 1):
                    if target in (index - 1, index):
                        continue
                    moved = sequence[index]
                    old = [(sequence[index - 1], moved), (moved, sequence[index + 1]),
                           (sequence[target], sequence[target + 1])]
                    new = [(sequence[index - 1], sequence[index + 1]), (sequence[target], moved),
                           (moved, sequence[target + 1])]
                    yield ("move", index, target), old, new

            def applied(sequence, move):
                kind, index, other = move
                if kind == "reverse":
                    return sequence[:index] + sequence[index:other + 1][::-1] + sequence[other + 1:]
                moved = sequence[index]
                rest = sequence[:index] + sequence[index + 1:]
                place = other + 1 if other < index else other
                return rest[:place] + [moved] + rest[place:]

            sequence = [None] + list(movable) + [None]
            violations, wire = total(zip(sequence, sequence[1:]))
            if violations == 0:
                continue
            lengths = sorted(link(first, second)[1] for first, second in zip(sequence, sequence[1:]))
            budget = wire + max(WIRE_BOUND * wire, LINKS_BOUND * lengths[len(lengths) // 2])
            moves = 0
            while violations:
                bad = [index for index in range(1, len(sequence))
                       if link(sequence[index - 1], sequence[index])[0]]
                near = sorted({index for position in bad
                               for index in range(max(1, position - WINDOW), min(len(sequence) - 1, position + WINDOW))})
                best = None
                for index in near:
                    for move, old, new in candidates(sequence, index):
                        removed = total(old)
                        added = total(new)
                        found = violations - removed[0] + added[0]
                        length = wire - removed[1] + added[1]
                        if found < violations and length <= budget:
                            if best is None or (found, length) < best[:2]:
                                best = (found, length, move)
                if best is None:
                    break
                violations, wire, move = best
                sequence = applied(sequence, move)
                moves += 1
            order = sequence[1:-1]
            if moves == 0:
                continue

            old_pairs = {tuple(receiver): driver for driver, receiver in pairs(movable)}
            for driver, receiver in pairs(order):
                if old_pairs.get(tuple(receiver)) == driver:
                    continue
                if receiver[0] == "port":
                    expect = _port_driver(snapshot, chain["name"])
                else:
                    expect = instances[receiver[0]]["scan_in_driver"] or "-"
                edits.append({"cmd": "link", "from": list(driver), "to": list(receiver), "expect": expect})
            records.append({"section": section["name"], "moves": moves})
            section["elements"] = ([{"name": name, "scan_in": instances[name]["pins"]["scan_in"],
                                     "scan_out": instances[name]["pins"]["scan_out"]} for name in order]
                                   + ([] if last_section else [section["elements"][-1]]))
            replaced = []
            for driver, receiver in pairs(order):
                replaced.append({"chain": chain["name"], "section": section["name"], "driver": list(driver),
                                 "receiver": list(receiver), "cells": [], "isolated": False,
                                 "driver_location": (section_links[0]["driver_location"] if driver == entry
                                                     else out_point(driver[0])),
                                 "receiver_location": (section_links[-1]["receiver_location"]
                                                       if receiver == exit_receiver else in_point(receiver[0]))})
            for index, link in zip(indices, replaced):
                new_links[index] = link
    return edits, new_links, records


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
