# ------------------------------------------------------------------
# fixes.py  setup, hold and isolation cells on scan links
# ------------------------------------------------------------------

import gzip
import math
import re
from copy import deepcopy

from .errors import InputError
from .timing import endpoint_slacks, output_slacks, scan_slacks, worst_setup

# Load at which a delay cell's Liberty delay is read, in femtofarads:
# about one scan input and a few microns of wire.
DELAY_LOAD_FF = 1.0

# A slack change smaller than this is timer noise, in nanoseconds.
NOISE_NS = 0.001


# ------------------------------------------------------------------
# Liberty delays
# ------------------------------------------------------------------

def _open_liberty(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def _numbers(text):
    return [float(item) for item in re.split(r"[,\s\\\"]+", text) if item.strip()]


def _interpolate(axis, values, point):
    if len(axis) == 1 or point <= axis[0]:
        return values[0]
    for index in range(1, len(axis)):
        if point <= axis[index]:
            low, high = axis[index - 1], axis[index]
            share = (point - low) / (high - low)
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


def liberty_delays(liberty_files, masters, pins):
    """Smallest input-to-output delay of each master in ns, at the fastest input slew.

    The smallest slew of the table is used, so a delay is never overstated
    and a hold fix errs towards one more cell.
    """
    wanted = set(masters)
    delays = {}
    for path in liberty_files:
        if not wanted - set(delays):
            break
        with _open_liberty(path) as stream:
            text = stream.read()
        time_scale = 1.0
        unit = re.search(r'time_unit\s*:\s*"?1(\w+)"?', text)
        if unit:
            time_scale = {"ps": 1e-3, "ns": 1.0, "us": 1e3}.get(unit.group(1), 1.0)
        load_scale = 1.0
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if unit:
            load_scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1e3}.get(unit.group(2).lower(), 1.0)
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in delays:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            related = re.search(r'related_pin\s*:\s*"?%s"?\s*;' % re.escape(pins["input"]), body)
            if not related:
                continue
            values = []
            for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", body[related.start():], re.DOTALL):
                found = re.search(r'index_2\s*\(\s*"([^"]*)"\s*\)', table.group(1))
                rows = re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.DOTALL)
                if not found or not rows:
                    continue
                loads = [value * load_scale for value in _numbers(found.group(1))]
                first_row = _numbers(rows.group(1).split('",')[0])
                values.append(_interpolate(loads, first_row[:len(loads)], DELAY_LOAD_FF) * time_scale)
                if len(values) == 2:
                    break
            if values:
                delays[name] = min(values)
    missing = sorted(wanted - set(delays))
    if missing:
        raise InputError("SS-102", f"no {pins['input']} delay found in the Liberty files for {', '.join(missing)}")
    return delays


def delay_chain(deficit, delays, order):
    """Masters to add in series for a hold deficit, fewest cells first."""
    ranked = sorted(order, key=lambda master: (delays[master], order.index(master)))
    for master in ranked:
        if delays[master] >= deficit:
            return [master]
    largest = ranked[-1]
    return [largest] * int(math.ceil(deficit / delays[largest]))


# ------------------------------------------------------------------
# Links
# ------------------------------------------------------------------

def links_from_plan(plan, snapshot):
    """Every scan link of a plan: driver, receiver and the cells between."""
    instances = {instance["name"]: instance for instance in snapshot["instances"]}
    hookups = {chain["name"]: chain for chain in snapshot["chains"]}
    ports = {port["name"]: port for port in snapshot["ports"]}

    def pin_point(name, pin):
        record = instances[name]
        return (record.get("pin_locations") or {}).get(pin, record["location"])

    links = []
    for chain in plan["chains"]:
        hookup = hookups.get(chain["name"], {})
        driver = ["port", chain["scan_in"]]
        here = (hookup.get("scan_in") or {}).get("location") or ports[chain["scan_in"]]["location"]
        for section in chain["sections"]:
            for element in section["elements"]:
                receiver = [element["name"], element["scan_in"]]
                links.append({"chain": chain["name"], "section": section["name"], "driver": driver,
                              "driver_location": here, "receiver": receiver,
                              "receiver_location": pin_point(*receiver), "cells": []})
                driver = [element["name"], element["scan_out"]]
                here = pin_point(*driver)
            latch = section["lockup"]
            if latch:
                pins = latch.get("pins") or {}
                links.append({"chain": chain["name"], "section": section["name"], "driver": driver,
                              "driver_location": here, "receiver": [latch["name"], pins.get("data", "D")],
                              "receiver_location": latch["location"], "cells": [], "lockup": True})
                driver = [latch["name"], pins.get("output", "Q")]
                here = latch["location"]
        location = (hookup.get("scan_out") or {}).get("location") or ports[chain["scan_out"]]["location"]
        links.append({"chain": chain["name"], "section": None, "driver": driver, "driver_location": here,
                      "receiver": ["port", chain["scan_out"]], "receiver_location": location, "cells": []})
    return links


def receiver_key(link):
    return "/".join(link["receiver"])


def untouchable(record, what):
    """Why a pin of a timing record cannot take a fix ahead of it, or None."""
    if record["dont_touch"]:
        return f"the {what}'s instance is dont-touch"
    if record["net_dont_touch"]:
        return f"the {what}'s net is dont-touch"
    if record["driver"] is None:
        return f"the {what}'s net has no driver"
    if record["driver_dont_touch"]:
        return f"the {what}'s driver is dont-touch"
    return None


def endpoint_links(found):
    """Links that carry a hold fix ahead of a shift-mode endpoint, with their drivers.

    Returns (links, nets, skipped); skipped maps each endpoint left alone
    to its reason.
    """
    links = []
    nets = {}
    skipped = {}
    for pin, record in sorted(found.items()):
        reason = untouchable(record, "endpoint")
        if reason:
            skipped[pin] = reason
            continue
        _add_fix_link(record, links, nets)
    return links, nets, skipped


def _add_fix_link(record, links, nets, back_of=None):
    link = {"chain": None, "section": None, "driver": list(record["driver"]),
            "driver_location": record["location"], "receiver": [record["instance"], record["pin"]],
            "receiver_location": record["location"], "cells": [], "endpoint": True}
    if back_of:
        link["back_of"] = back_of
    links.append(link)
    nets[receiver_key(link)] = [list(record["driver"])]


# Back sites are sought on hold paths up to this far above the guard band.
# Nets that a round rewires are timed on placement estimates, which moved a
# header parser path by 27 ps from its extracted slack, so a site that
# starts just above the band can fall below it in a later round.
BACK_SITE_MARGIN_NS = 0.100


def back_links(found, endpoints):
    """Links that carry a hold fix at the sites further back on the hold paths of
    the given endpoints (receiver keys), from timing.back_sites().

    Each site is a pin that a launching register's output drives; its link
    runs from that output to the pin and names its endpoint in "back_of".
    Returns (links, nets, skipped); skipped maps each site left alone to its
    reason.
    """
    links = []
    nets = {}
    skipped = {}
    for endpoint in sorted(endpoints):
        for pin, record in sorted(found.get(endpoint, {}).items()):
            if pin == endpoint or pin in nets:
                continue
            reason = untouchable(record, "fix site")
            if reason:
                skipped[pin] = reason
                continue
            _add_fix_link(record, links, nets, endpoint)
    return links, nets, skipped


# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

class Namer:
    """scanstitch_STAGE_ROLE_K names, numbered after those already in the database."""

    def __init__(self, stage, existing):
        self.stage = stage
        self.next = {}
        for name in existing:
            match = re.fullmatch(r"scanstitch_%s_(\w+?)_(\d+)" % re.escape(stage), name)
            if match:
                role, number = match.group(1), int(match.group(2))
                self.next[role] = max(self.next.get(role, 0), number + 1)

    def __call__(self, role):
        number = self.next.get(role, 0)
        self.next[role] = number + 1
        return f"scanstitch_{self.stage}_{role}_{number}"


def _point(location):
    return [round(float(location[0]), 4), round(float(location[1]), 4)]


def insert_cell(link, position, role, master, location, namer, pins, nets):
    """Edit that puts one cell into a link at a position along its cells.

    nets maps each link's receiver key to the pin that drives every stage
    of the link: nets[key][k] drives the net entering the k-th cell (or the
    receiver, after the last), and is kept up to date. A change list
    names a net only through such a pin.
    """
    key = receiver_key(link)
    cells = link["cells"]
    source = link["driver"] if position == 0 else [cells[position - 1], pins["output"]]
    target = link["receiver"] if position == len(cells) else [cells[position], pins["input"]]
    name = namer(role)
    edit = {"cmd": "insert", "role": role, "name": name, "master": master, "location": _point(location),
            "from": list(source), "to": list(target), "expect": list(nets[key][position])}
    cells.insert(position, name)
    nets[key].insert(position + 1, [name, pins["output"]])
    record = {"name": name, "master": master, "role": role, "location": _point(location),
              "from": list(source), "to": list(target), "link": key}
    return edit, record


def driver_net(driver, snapshot, instances=None):
    """Pin that drives a link's net once the link is wired: the driver itself."""
    return list(driver)


def planned_nets(links, snapshot):
    """Driver of the net on each link's receiver once a plan's change list is in."""
    return {receiver_key(link): [driver_net(link["driver"], snapshot)] for link in links}


def link_nets(links, snapshot):
    """Pins that drive the nets entering each stage of every link: the link's
    driver, then the output of each cell on it."""
    tool = {cell["name"]: cell for cell in snapshot.get("path_cells", [])}
    nets = {}
    for link in links:
        stages = [list(link["driver"])]
        for cell in link["cells"]:
            outputs = [pin for pin, entry in tool[cell]["pins"].items() if entry["direction"] == "output"]
            stages.append([cell, outputs[0]] if outputs else None)
        nets[receiver_key(link)] = stages
    return nets


# ------------------------------------------------------------------
# Proposals
# ------------------------------------------------------------------

def link_guard(link, guard, port_guard=None):
    """Guard band of one link: a scan-in port's own where one is given."""
    if port_guard is not None and link["driver"][0] == "port" and not link.get("endpoint"):
        return port_guard
    return guard


def hold_deficits(slacks, links, guard, port_guard=None, functional=None, floors=None):
    """{receiver key: deficit ns} for links whose worst hold slack is below their guard band.

    With functional ({pin: {corner: (setup, hold)}} of the functional mode)
    and floors ({corner: ns}), a scan link whose functional hold slack lies
    below the floor of a corner is short by the difference as well.
    """
    deficits = {}
    for link in links:
        key = receiver_key(link)
        shortfall = 0.0
        corners = slacks.get(key)
        if corners:
            holds = [hold for _, hold in corners.values() if hold is not None]
            band = link_guard(link, guard, port_guard)
            if holds and min(holds) < band:
                shortfall = band - min(holds)
        if floors and functional and not link.get("endpoint"):
            for corner, (_, hold) in functional.get(key, {}).items():
                floor = floors.get(corner)
                if hold is not None and floor is not None and hold < floor:
                    shortfall = max(shortfall, floor - hold)
        if shortfall > 0.0:
            deficits[key] = shortfall
    return deficits


def functional_floors(results, guard):
    """{corner: ns} below which a scan input would set the functional hold WNS.

    The floor of a corner is the worst functional hold slack at the block's
    other endpoints, where that lies above the guard band. Below it, the
    guard band itself serves.
    """
    floors = {}
    for result in results:
        other = (result.get("functional") or {}).get("other_hold_ns")
        if other is not None and other > guard:
            floors[result["corner"]] = other
    return floors


def setup_misses(slacks, links):
    misses = set()
    for link in links:
        if link.get("endpoint"):
            continue
        corners = slacks.get(receiver_key(link))
        if corners and any(setup is not None and setup < 0 for setup, _ in corners.values()):
            misses.add(receiver_key(link))
    return misses


def band_limits(worst, margin):
    """{corner: setup slack at or below which a functional endpoint is near-critical}.

    The band reaches margin above the block's worst slack at each corner and
    never lies below margin itself, so that on a failing block every endpoint
    near or below zero is protected as well.
    """
    return {corner: max(0.0, value if value is not None else 0.0) + margin for corner, value in worst.items()}


def near_critical(slacks, limits):
    """True when a {corner: slack} table lies within the band at any corner."""
    return any(slack is not None and corner in limits and slack <= limits[corner]
               for corner, slack in slacks.items())


def costs(before, after, limits):
    """True when a {corner: slack} table lost more than timer noise and ends within the band."""
    for corner, slack in after.items():
        previous = before.get(corner)
        if (slack is not None and previous is not None and slack < previous - NOISE_NS
                and slack <= limits.get(corner, 0.0)):
            return True
    return False


def band_losses(before, after, limits):
    """{pin, corner, before_ns, after_ns} of every pin and corner whose setup slack
    lost more than timer noise into the band, from two {pin: {corner: slack}} tables."""
    rows = []
    for pin in sorted(after):
        for corner, slack in sorted(after[pin].items()):
            if costs(before.get(pin, {}), {corner: slack}, limits):
                rows.append({"pin": pin, "corner": corner, "before_ns": before[pin][corner], "after_ns": slack})
    return rows


def gains(before, after):
    """True when a {corner: slack} table gained more than timer noise at some corner."""
    return any(slack is not None and before.get(corner) is not None and slack > before[corner] + NOISE_NS
               for corner, slack in after.items())


def isolable(link):
    # A buffer that the flow put on the link may drive functional loads as
    # well, so such a link is not isolated ahead of it.
    return not (link["driver"][0] == "port" or link.get("isolated") or link.get("flow_cells")
                or link.get("endpoint"))


def isolation_candidates(before, after, links, limit, limits):
    """Drivers whose scan load costs functional setup: beyond timer noise where
    it leaves the driver's worst path within the band, or beyond limit anywhere."""
    drivers = {}
    for link in links:
        if not isolable(link):
            continue
        pin = "/".join(link["driver"])
        corners_before = before.get(pin, {})
        corners_after = after.get(pin, {})
        lost = [corners_before[corner] - slack for corner, slack in corners_after.items()
                if slack is not None and corners_before.get(corner) is not None]
        if costs(corners_before, corners_after, limits) or any(loss > limit for loss in lost):
            drivers.setdefault(pin, link)
    return drivers


def functional_offenders(before, after, links, limits=None):
    """Links whose driver, or for an endpoint fix the endpoint or its driver,
    lost functional setup into the band of limits ({corner: ns}).

    Without limits the band ends at zero, so only a new or worse violation
    offends.
    """
    limits = limits or {}
    offenders = set()
    for link in links:
        pins = [receiver_key(link)] if link.get("endpoint") else []
        if link["driver"][0] != "port":
            pins.append("/".join(link["driver"]))
        if any(costs(before.get(pin, {}), after.get(pin, {}), limits) for pin in pins):
            offenders.add(receiver_key(link))
    return offenders


# ------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------

MAX_ROUNDS = 3


def _build_edits(links, plans, nets, spec, namer):
    """Edits and added-cell records for every link's planned cells, in link order."""
    pins = spec.cells["buffer_pins"]
    edits = []
    records = []
    for link in links:
        key = receiver_key(link)
        plan = plans.get(key)
        if not plan:
            continue
        if plan["isolate"]:
            edit, record = insert_cell(link, 0, "isolation", plan["isolate"], link["driver_location"],
                                       namer, pins, nets)
            edits.append(edit)
            records.append(record)
        # Delay cells beside the driver come first and take the scan wire
        # off the driver's net, as an isolation buffer would.
        beside_driver = plan.get("site") == "driver"
        role = "hold" if link.get("endpoint") else "delay"
        position = 1 if plan["isolate"] else 0
        if beside_driver:
            for master in plan["delays"]:
                edit, record = insert_cell(link, position, role, master, link["driver_location"], namer, pins, nets)
                edits.append(edit)
                records.append(record)
                position += 1
        if plan["setup"]:
            middle = [(link["driver_location"][axis] + link["receiver_location"][axis]) / 2 for axis in (0, 1)]
            edit, record = insert_cell(link, position, "setup", plan["setup"], middle, namer, pins, nets)
            edits.append(edit)
            records.append(record)
        if not beside_driver:
            for master in plan["delays"]:
                edit, record = insert_cell(link, len(link["cells"]), role, master, link["receiver_location"],
                                           namer, pins, nets)
                edits.append(edit)
                records.append(record)
    return edits, records


def unbuffered_ports(links, snapshot):
    """Receiver keys of the links driven straight from a scan-in port that has no buffer of its own."""
    buffered = {(chain.get("scan_in") or {}).get("port"): (chain.get("scan_in") or {}).get("buffered")
                for chain in snapshot["chains"]}
    return sorted(receiver_key(link) for link in links
                  if link["driver"][0] == "port" and not link["cells"] and not buffered.get(link["driver"][1]))


def clock_source_links(links, snapshot):
    """Receiver keys of the isolable links whose driver is a clock source."""
    sources = {record["name"] for record in snapshot["instances"] if record.get("clock_source")}
    return sorted(receiver_key(link) for link in links if link["driver"][0] in sources and isolable(link))


def repair(spec, links, nets, existing_names, stage, initial, run_round, guard, hold_only, delays,
           port_buffers=(), port_guard=None, floors=None):
    """Add setup, hold and isolation cells in rounds until every scan input is clean.

    initial holds the shift and functional results of the edited design
    without fixes ("shift", "functional") and the functional results that
    isolation is judged against ("reference", or None). port_buffers names
    links that get a buffer at their scan-in port from the start, as an
    isolation cell. run_round(edits)
    applies the fixes, times both modes and returns (shift, functional,
    database). Each round starts again from the same database, so the last
    round's database is the one that a replay of the final list gives.

    The functional rule protects a band that reaches margin_ns above the
    block's worst functional setup slack at each corner, taken from the
    reference where there is one and otherwise from the design without fixes.
    """
    state = {
        "plans": {}, "opened": {}, "offenders": set(), "refused": set(), "trials": set(),
        "shift": initial["shift"], "functional": initial["functional"], "database": None,
        "edits": [], "added": [], "moved": set(),
    }
    reference = output_slacks(initial["reference"]) if initial.get("reference") else None
    unfixed = output_slacks(initial["functional"])
    limits = band_limits(worst_setup(initial.get("reference") or initial["functional"]),
                         spec.functional["margin_ns"])
    buffer = spec.cells["buffer"][0]
    limit = spec.functional["isolation_ns"]
    by_key = {receiver_key(link): link for link in links}
    endpoints = {key for key, link in by_key.items() if link.get("endpoint")}
    # Fix sites further back on an endpoint's hold paths serve only once the
    # functional rule has taken the endpoint's own fix away. They are sized
    # from the slacks without fixes, since the endpoint's own cells lie on
    # the same paths in the round that withdrew them.
    backs_of = {}
    for key, link in sorted(by_key.items()):
        if link.get("back_of"):
            backs_of.setdefault(link["back_of"], []).append(key)
    initial_slacks = {**scan_slacks(initial["shift"]), **endpoint_slacks(initial["shift"])}

    def idle(key):
        link = by_key[key]
        return key in state["moved"] or bool(link.get("back_of") and link["back_of"] not in state["moved"])

    def shift_slacks():
        return {**scan_slacks(state["shift"]), **endpoint_slacks(state["shift"])}

    def plan_of(key):
        return state["plans"].setdefault(key, {"isolate": None, "setup": None, "delays": [], "site": "receiver"})

    def driver_slacks(key, table):
        driver = by_key[key]["driver"]
        return {} if driver[0] == "port" else table.get("/".join(driver), {})

    # A link that no fix serves keeps none of its cells, since each of
    # them was added for it and one of them costs functional setup.
    def withdraw(key):
        state["plans"][key] = {"isolate": None, "setup": None, "delays": [], "site": "receiver"}
        state["opened"][key] = "every fix that served it cost functional setup"

    # The next arrangement of a link whose cells cost functional setup:
    # delay cells beside the driver, then behind an isolation buffer, then
    # none. An isolation buffer that serves no other cell goes alone.
    def rearrange(key):
        plan = plan_of(key)
        link = by_key[key]
        if key in endpoints and backs_of.get(key) and key not in state["moved"]:
            state["plans"][key] = {"isolate": None, "setup": None, "delays": [], "site": "receiver"}
            state["moved"].add(key)
        elif key in endpoints:
            withdraw(key)
        elif plan["delays"] and not plan["isolate"] and plan["site"] == "receiver" and isolable(link):
            plan["site"] = "driver"
        elif (plan["delays"] or plan["setup"]) and not plan["isolate"] and isolable(link):
            plan.update(isolate=buffer, site="receiver")
        elif plan["isolate"] and not plan["delays"] and not plan["setup"]:
            plan["isolate"] = None
            state["refused"].add(key)
            state["trials"].discard(key)
        else:
            withdraw(key)

    # An isolation buffer on trial is kept where it gains functional setup,
    # or where cells of the link sit behind it. A scan load as short as a
    # pin costs what the buffer's own input does, and a buffer then buys
    # nothing.
    def settle_trials():
        changed = False
        outputs = output_slacks(state["functional"])
        for key in sorted(state["trials"]):
            plan = plan_of(key)
            if plan["delays"] or plan["setup"]:
                state["trials"].discard(key)
            elif not gains(driver_slacks(key, unfixed), driver_slacks(key, outputs)):
                plan["isolate"] = None
                state["refused"].add(key)
                state["trials"].discard(key)
                changed = True
        return changed

    def run():
        working = deepcopy(links)
        edits, added = _build_edits(working, state["plans"], deepcopy(nets), spec, Namer(stage, existing_names))
        shift, functional, database = run_round(edits)
        state.update(edits=edits, added=added, shift=shift, functional=functional, database=database)
        touched = [link for link in links if receiver_key(link) in state["plans"]]
        state["offenders"] = functional_offenders(unfixed, output_slacks(functional), touched, limits)

    for key in port_buffers:
        plan_of(key)["isolate"] = buffer

    # Without a reference, a scan load already in the design cannot be
    # costed, so the driver of every near-critical scan link is tried
    # behind an isolation buffer.
    trial = reference is None and not hold_only
    for _ in range(MAX_ROUNDS):
        slacks = shift_slacks()
        outputs = output_slacks(state["functional"])
        changed = state["database"] is None and bool(port_buffers)

        # Functional rule
        for key in sorted(state["offenders"]):
            rearrange(key)
            changed = True
        if state["database"] is not None:
            changed |= settle_trials()

        if reference is not None and not hold_only:
            for _, link in sorted(isolation_candidates(reference, outputs, links, limit, limits).items()):
                key = receiver_key(link)
                plan = plan_of(key)
                if not plan["isolate"] and key not in state["refused"] and key not in state["opened"]:
                    plan["isolate"] = buffer
                    state["trials"].add(key)
                    changed = True

        if not hold_only:
            for key in sorted(setup_misses(slacks, links)):
                plan = plan_of(key)
                if not plan["setup"] and key not in state["opened"]:
                    plan["setup"] = buffer
                    changed = True

        # Delay cells of a near-critical driver go beside it rather than at
        # the far end of its scan wire.
        functional_holds = scan_slacks(state["functional"]) if floors else None
        deficits = hold_deficits(slacks, links, guard, port_guard, functional_holds, floors)
        fresh = [by_key[key] for endpoint in sorted(state["moved"]) for key in backs_of[endpoint]
                 if key not in state["plans"]]
        deficits.update(hold_deficits(initial_slacks, fresh, guard))
        for key, deficit in sorted(deficits.items()):
            if key in state["opened"] or idle(key):
                continue
            plan = plan_of(key)
            if (not plan["delays"] and not plan["isolate"] and isolable(by_key[key])
                    and near_critical(driver_slacks(key, outputs), limits)):
                plan["site"] = "driver"
            plan["delays"].extend(delay_chain(deficit, delays, spec.cells["delay"]))
            changed = True

        # Links that need no cell of their own
        if trial:
            trial = False
            for key, link in sorted(by_key.items()):
                plan = state["plans"].get(key)
                if (isolable(link) and not link.get("lockup") and not (plan and (plan["delays"] or plan["setup"]))
                        and near_critical(driver_slacks(key, unfixed), limits)):
                    plan_of(key)["isolate"] = buffer
                    state["trials"].add(key)
                    changed = True

        if not changed:
            break
        run()
    else:
        # An endpoint withdrawn here still gets one round at its back sites,
        # and whatever of those costs setup is withdrawn after it.
        for _ in range(2):
            pending = bool(state["offenders"])
            moving = []
            for key in sorted(state["offenders"]):
                plan = plan_of(key)
                if plan["isolate"] and not plan["delays"] and not plan["setup"] and key not in endpoints:
                    rearrange(key)
                elif key in endpoints and backs_of.get(key) and key not in state["moved"]:
                    rearrange(key)
                    moving.append(key)
                else:
                    withdraw(key)
            fresh = [by_key[key] for endpoint in moving for key in backs_of[endpoint]]
            for key, deficit in sorted(hold_deficits(initial_slacks, fresh, guard).items()):
                if key not in state["opened"]:
                    plan_of(key)["delays"].extend(delay_chain(deficit, delays, spec.cells["delay"]))
            if settle_trials() or pending:
                run()
            if not moving:
                break

    slacks = shift_slacks()
    for key in sorted(setup_misses(slacks, links)):
        state["opened"].setdefault(key, "setup slack below zero after the fixes")
    for key in sorted(hold_deficits(slacks, links, guard, port_guard)):
        link = by_key[key]
        if link.get("back_of") and link["back_of"] not in state["moved"]:
            continue
        state["opened"].setdefault(key, "hold slack below the guard band after the fixes")
    if floors:
        functional_holds = scan_slacks(state["functional"])
        for key in sorted(hold_deficits({}, links, guard, None, functional_holds, floors)):
            state["opened"].setdefault(key, "functional hold slack below the floor after the fixes")
    return {"edits": state["edits"], "added": state["added"], "shift": state["shift"],
            "functional": state["functional"], "database": state["database"], "open": state["opened"],
            "moved": sorted(state["moved"])}
