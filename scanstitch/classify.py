# ------------------------------------------------------------------
# classify.py  chain elements, groups and exclusions
# ------------------------------------------------------------------

import re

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


# The snapshot carries no Liberty function for set and reset pins, so the
# active level is read from the pin name (RN, SETN, RESET_B are active low).
def active_level(pin):
    return 0 if re.search(r"(N|_B|B)$", pin.upper()) else 1


# ------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------

def classify(snapshot, spec):
    elements = []
    excluded = []
    for instance in sorted(snapshot["instances"], key=lambda item: item["name"]):
        reason, detail = _exclusion(instance, spec)
        if reason:
            excluded.append({"name": instance["name"], "master": instance["master"],
                             "reason": reason, "detail": detail})
            continue
        elements.append(_element(instance, spec))
    return elements, excluded


def _exclusion(instance, spec):
    name = instance["name"]
    master = instance["master"]

    # Table order: dont-touch, spec, no scan equivalent, clock, set and reset
    if instance.get("dont_touch"):
        return "dont_touch", "the instance is dont-touch"

    rule = spec.exclusion(name)
    if rule is not None:
        return "excluded_by_spec", rule["reason"]

    if instance.get("kind") == "latch":
        return "no_scan_equivalent", f"{master} is a latch"
    glob = spec.nonscan_glob(master)
    if glob is not None:
        return "no_scan_equivalent", f"{master} matches nonscan_cell {glob}"
    if spec.scan_cell(master) is None:
        raise InputError("SS-104", f"instance {name} has master {master}, which the DFT spec neither "
                                   f"maps to scan pins nor lists as having no scan equivalent")

    root = instance.get("clock_root")
    if root is None:
        return "no_shift_clock", "its clock pin has no tree root"
    if root.startswith("port:") and root[5:] != spec.ports["shift_clock"]:
        return "no_shift_clock", f"its tree root is port {root[5:]}, which is not the shift clock"
    if instance.get("shift_clock") is False:
        return "no_shift_clock", f"the shift clock does not reach its tree root {root} in test mode"

    for pin, value in sorted((instance.get("async_pins") or {}).items()):
        if value is None:
            return "set_reset_not_held", f"pin {pin} is unconnected"
        if value in TIES:
            if TIES[value] == active_level(pin):
                return "set_reset_not_held", f"pin {pin} is tied active ({value})"
        else:
            return "set_reset_not_held", f"pin {pin} is on net {value}, which is not tied inactive"
    return None, None


def _element(instance, spec):
    name = instance["name"]
    if instance.get("placed") is False:
        raise InputError("SS-103", f"chain element {name} is not placed")

    edge = root_edge(instance["liberty_edge"], instance.get("inversions", 0))
    if instance.get("edge") not in (None, edge):
        raise ToolError(f"snapshot gives instance {name} edge {instance['edge']}, but its Liberty edge "
                        f"{instance['liberty_edge']} and {instance.get('inversions', 0)} inversions give {edge}")

    cell = spec.scan_cell(instance["master"])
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
