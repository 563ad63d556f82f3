# ------------------------------------------------------------------
# classify.py  chain elements, groups and exclusions
# ------------------------------------------------------------------

import re

from . import liberty
from .errors import InputError, ToolError

TIES = {"1'b0": 0, "1'b1": 1}


def natural_key(name):
    """Sort key that puts reg_2 before reg_10."""
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", name)]


def root_edge(liberty_edge, inversions):
    if inversions % 2 == 0:
        return liberty_edge
    return "falling" if liberty_edge == "rising" else "rising"


def group_name(root, edge):
    return f"{root}:{edge}"


# ------------------------------------------------------------------
# Scan pins
# ------------------------------------------------------------------

PIN_ROLES = ("clock", "scan_in", "scan_enable", "scan_out", "inverting")


def scan_pins(master, spec, library):
    """Scan pins of a master as a scan_cell entry with its source, or None.

    A [[scan_cell]] entry wins, and is checked against the master's
    test_cell where Liberty has one. A master that the spec leaves out
    takes its test_cell's pins unless it is listed as a nonscan cell.
    """
    entry = spec.scan_cell(master)
    cell = library.cell(master)
    test = cell.scan_pins() if cell else None
    if entry is not None:
        pins = {role: entry[role] for role in PIN_ROLES}
        if test is None:
            return {**pins, "source": "spec"}
        scan_out_key = "scan_out_inverted" if entry["inverting"] else "scan_out"
        for role, key in (("scan_in", "scan_in"), ("scan_enable", "scan_enable"), ("scan_out", scan_out_key)):
            if entry[role] != test[key]:
                found = test[key] if test[key] is not None else "no pin"
                raise InputError("SS-112", f"master {master}: the DFT spec gives {role} {entry[role]} (inverting "
                                           f"{str(entry['inverting']).lower()}), but its Liberty test_cell gives "
                                           f"{found} (signal_type test_{key})")
        return {**pins, "source": "spec, checked against test_cell"}
    if test is None or spec.nonscan_glob(master) is not None:
        return None
    clock = cell.clock_pin()
    if clock is None:
        raise InputError("SS-102", f"Liberty cell {master} has a test_cell but no clock arc")
    inverting = test["scan_out"] is None
    return {
        "clock":       clock,
        "scan_in":     test["scan_in"],
        "scan_enable": test["scan_enable"],
        "scan_out":    test["scan_out_inverted"] if inverting else test["scan_out"],
        "inverting":   inverting,
        "source":      "test_cell",
    }


def scan_map(spec, library):
    """The scan_cell entries that a snapshot session matches masters against.

    The spec's entries come first, then one entry per Liberty cell whose
    pins come from its test_cell alone. A test_cell that does not read is
    left out here and raised by classification if the design uses it.
    """
    entries = [{key: entry[key] for key in ("masters",) + PIN_ROLES} for entry in spec.scan_cells]
    for name in library.test_cells():
        if spec.scan_cell(name) is not None:
            continue
        try:
            pins = scan_pins(name, spec, library)
        except InputError:
            continue
        if pins is not None:
            entries.append({"masters": name, **{role: pins[role] for role in PIN_ROLES}})
    return entries


# ------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------

def classify(snapshot, spec, library=None):
    """(elements, excluded); library defaults to the spec's first-corner Liberty."""
    if library is None:
        library = liberty.for_spec(spec)
    masters = {}
    for instance in snapshot["instances"]:
        if instance.get("kind") == "flop" and instance["master"] not in masters:
            masters[instance["master"]] = scan_pins(instance["master"], spec, library)

    elements = []
    excluded = []
    for instance in sorted(snapshot["instances"], key=lambda item: item["name"]):
        pins = masters.get(instance["master"])
        reason, detail, held = _exclusion(instance, spec, pins, library)
        if reason:
            excluded.append({"name": instance["name"], "master": instance["master"],
                             "reason": reason, "detail": detail})
            continue
        elements.append(_element(instance, spec, pins, held))
    return elements, excluded


def _exclusion(instance, spec, pins, library):
    name = instance["name"]
    master = instance["master"]

    # Table order: dont-touch, spec, no scan equivalent, clock, set and reset
    if instance.get("dont_touch"):
        return "dont_touch", "the instance is dont-touch", None

    rule = spec.exclusion(name)
    if rule is not None:
        return "excluded_by_spec", rule["reason"], None

    if instance.get("kind") == "latch":
        return "no_scan_equivalent", f"{master} is a latch", None
    glob = spec.nonscan_glob(master)
    if glob is not None:
        return "no_scan_equivalent", f"{master} matches nonscan_cell {glob}", None
    if pins is None:
        raise InputError("SS-104", f"instance {name} has master {master}, which the DFT spec neither "
                                   f"maps to scan pins nor lists as having no scan equivalent, and which "
                                   f"has no Liberty test_cell")

    root = instance.get("clock_root")
    if root is None:
        return "no_shift_clock", "its clock pin has no tree root", None
    if root.startswith("port:") and root[5:] != spec.ports["shift_clock"]:
        return "no_shift_clock", f"its tree root is port {root[5:]}, which is not the shift clock", None
    if instance.get("shift_clock") is False:
        return "no_shift_clock", f"the shift clock does not reach its tree root {root} in test mode", None

    held = {}
    for pin, net in sorted((instance.get("async_pins") or {}).items()):
        constant = (instance.get("async_case") or {}).get(pin)
        if net in TIES:
            value, how = TIES[net], "tied"
        elif constant is not None:
            value, how = constant, "case"
        elif net is None:
            return "set_reset_not_held", f"pin {pin} is unconnected, so not held in shift mode", None
        else:
            return "set_reset_not_held", f"pin {pin} on net {net} is not held in shift mode", None
        if value == _active_level(library, master, pin):
            if how == "tied":
                return "set_reset_not_held", f"pin {pin} is tied active ({value})", None
            return "set_reset_not_held", f"pin {pin} is held active ({value}) in shift mode", None
        held[pin] = how
    return None, None, held


def _active_level(library, master, pin):
    cell = library.cell(master)
    level = cell.active_level(pin) if cell else None
    if level is None:
        raise InputError("SS-102", f"the Liberty of the first corner gives no clear or preset on pin {pin} "
                                   f"of {master}, so its active level is unknown")
    return level


def _element(instance, spec, cell, held):
    name = instance["name"]
    if instance.get("placed") is False:
        raise InputError("SS-103", f"chain element {name} is not placed")

    edge = root_edge(instance["liberty_edge"], instance.get("inversions", 0))
    if instance.get("edge") not in (None, edge):
        raise ToolError(f"snapshot gives instance {name} edge {instance['edge']}, but its Liberty edge "
                        f"{instance['liberty_edge']} and {instance.get('inversions', 0)} inversions give {edge}")

    recorded = instance.get("pins") or {}
    for role in ("clock", "scan_in", "scan_enable", "scan_out"):
        if recorded.get(role) != cell[role]:
            raise ToolError(f"snapshot gives instance {name} {role} pin {recorded[role]}, "
                            f"but its scan pins ({cell['source']}) name {cell[role]}")

    pins = instance.get("pin_locations") or {}
    location = instance["location"]
    root = instance["clock_root"]
    return {
        "name":              name,
        "master":            instance["master"],
        "location":          location,
        "group":             group_name(root, edge),
        "root":              root,
        "edge":              edge,
        "liberty_edge":      instance["liberty_edge"],
        "clock_net":         instance.get("clock_net"),
        "clock":             cell["clock"],
        "scan_in":           cell["scan_in"],
        "scan_enable":       cell["scan_enable"],
        "scan_out":          cell["scan_out"],
        "inverting":         cell["inverting"],
        "pin_source":        cell["source"],
        "held":              held,
        "scan_in_net":       instance.get("scan_in_net"),
        "scan_in_location":  pins.get(cell["scan_in"], location),
        "scan_out_location": pins.get(cell["scan_out"], location),
        "ordered":           spec.ordered_index(name),
    }


# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

def groups(elements):
    """Groups sorted falling first, then by root, as {group, root, edge, flops}."""
    found = {}
    for element in elements:
        entry = found.setdefault(element["group"], {"group": element["group"], "root": element["root"],
                                                    "edge": element["edge"], "flops": 0})
        entry["flops"] += 1
    return sorted(found.values(), key=lambda entry: (entry["edge"] != "falling", entry["root"]))


# ------------------------------------------------------------------
# Report summaries
# ------------------------------------------------------------------

def scan_masters(elements):
    """Per master of the elements: its scan pins, where they came from and its element count."""
    found = {}
    for element in elements:
        entry = found.setdefault(element["master"], {
            "master":      element["master"],
            "source":      element["pin_source"],
            "clock":       element["clock"],
            "scan_in":     element["scan_in"],
            "scan_enable": element["scan_enable"],
            "scan_out":    element["scan_out"],
            "inverting":   element["inverting"],
            "elements":    0,
        })
        entry["elements"] += 1
    return [found[master] for master in sorted(found)]


def held_pins(elements):
    """Per master and set or reset pin: elements that tie it inactive and that hold it by case analysis."""
    found = {}
    for element in elements:
        for pin, how in (element.get("held") or {}).items():
            entry = found.setdefault((element["master"], pin),
                                     {"master": element["master"], "pin": pin, "tied": 0, "case": 0})
            entry[how] += 1
    return [found[key] for key in sorted(found)]
