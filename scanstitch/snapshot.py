# ------------------------------------------------------------------
# snapshot.py  placed-design snapshot session, reader and checks
# ------------------------------------------------------------------

import json
import math
from pathlib import Path

from . import classify, liberty, timing
from .errors import InputError, ToolError

FORMAT = "scanstitch-snapshot 1"

TOP_KEYS = {
    "format":         str,
    "design":         str,
    "die":            "box",
    "core":           "box",
    "row_height":     "number",
    "site_width":     "number",
    "ports":          list,
    "scan_enable":    dict,
    "chains":         list,
    "instances":      list,
    "clock_gates":    list,
    "macros":         list,
    "blockages":      list,
    "routing_layers": list,
}

INSTANCE_KEYS = {
    "name":               str,
    "master":             str,
    "location":           "point",
    "placed":             bool,
    "dont_touch":         bool,
    "kind":               str,
    "pins":               dict,
    "pin_locations":      dict,
    "scan_in_net":        "name",
    "scan_in_driver":     "endpoint",
    "scan_enable_net":    "name",
    "scan_out_net":       "name",
    "scan_out_loads":     list,
    "scan_out_inverting": bool,
    "clock_net":          "name",
    "clock_root":         "name",
    "liberty_edge":       str,
    "inversions":         int,
    "edge":               str,
    "clock_gates":        list,
    "async_pins":         dict,
    "async_case":         dict,
}

EDGES = ("rising", "falling")


# ------------------------------------------------------------------
# Session
# ------------------------------------------------------------------

def take(spec, database, out_path, work_dir, library=None):
    """Run the snapshot session on a database and return the snapshot's path.

    The session matches masters against the spec's scan_cell entries and
    then against the test_cell pins of the first corner's Liberty.
    """
    if library is None:
        library = liberty.for_spec(spec)
    job = {
        "db":              str(database),
        "liberty":         spec.corners[0]["liberty"],
        "out":             str(out_path),
        "shift_period_ns": spec.shift["period_ns"],
        "ports":           spec.ports,
        "chains":          spec.chains,
        "scan_cells":      classify.scan_map(spec, library),
    }
    session = timing.Session("snapshot", timing.SNAPSHOT_TCL, work_dir, job)
    code, _, log_path = timing.run_one(session)
    if code != 0 or not Path(out_path).is_file():
        raise ToolError(f"snapshot session failed with status {code} (log {log_path})")
    return out_path


# ------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------

def load(path):
    try:
        with open(path) as stream:
            snapshot = json.load(stream)
    except OSError as error:
        raise ToolError(f"snapshot {path} cannot be read ({error.strerror})")
    except json.JSONDecodeError as error:
        raise ToolError(f"snapshot {path} does not parse ({error})")
    check(snapshot, str(path))
    return snapshot


def check(snapshot, source="snapshot"):
    if not isinstance(snapshot, dict):
        raise ToolError(f"{source} is not a JSON object")
    if snapshot.get("format") != FORMAT:
        raise ToolError(f"{source} has format {snapshot.get('format')!r}, not {FORMAT!r}")
    for key, kind in TOP_KEYS.items():
        if key not in snapshot:
            raise ToolError(f"{source} has no key '{key}'")
        _check_kind(snapshot[key], kind, key, source)

    # Instances
    names = set()
    for index, instance in enumerate(snapshot["instances"]):
        if not isinstance(instance, dict):
            raise ToolError(f"{source}: instances[{index}] is not an object")
        label = instance.get("name", f"instances[{index}]")
        for key, kind in INSTANCE_KEYS.items():
            if key not in instance:
                raise ToolError(f"{source}: instance {label} has no key '{key}'")
            _check_kind(instance[key], kind, f"instance {label} key '{key}'", source)
        if instance["name"] in names:
            raise ToolError(f"{source}: instance {label} is listed twice")
        names.add(instance["name"])
        if instance["kind"] not in ("flop", "latch"):
            raise ToolError(f"{source}: instance {label} has kind {instance['kind']!r}")
        if instance["liberty_edge"] not in EDGES or instance["edge"] not in EDGES:
            raise ToolError(f"{source}: instance {label} has an edge that is neither rising nor falling")
        for flag in ("shift_clock", "clock_source"):
            if flag in instance and not isinstance(instance[flag], bool):
                raise ToolError(f"{source}: instance {label} key '{flag}' is not true or false")
        if instance["inversions"] < 0:
            raise ToolError(f"{source}: instance {label} has a negative inversion count")
        if set(instance["async_case"]) != set(instance["async_pins"]):
            raise ToolError(f"{source}: instance {label} has async_case pins that differ from its async_pins")
        if any(value not in (0, 1, None) or isinstance(value, bool) for value in instance["async_case"].values()):
            raise ToolError(f"{source}: instance {label} has an async_case value other than 0, 1 or null")

    # Ports, obstacles and hookups
    for index, port in enumerate(snapshot["ports"]):
        if not isinstance(port, dict) or not isinstance(port.get("name"), str) \
                or not isinstance(port.get("direction"), str):
            raise ToolError(f"{source}: ports[{index}] needs a name and a direction")
        if port.get("location") is not None:
            _check_kind(port["location"], "point", f"port {port['name']} location", source)
    for index, macro in enumerate(snapshot["macros"]):
        if not isinstance(macro, dict) or "box" not in macro:
            raise ToolError(f"{source}: macros[{index}] has no box")
        _check_kind(macro["box"], "box", f"macro {macro.get('name')} box", source)
        if not isinstance(macro.get("obstructed_layers", []), list):
            raise ToolError(f"{source}: macro {macro.get('name')} obstructed_layers is not a list")
    for index, blockage in enumerate(snapshot["blockages"]):
        if not isinstance(blockage, dict) or "box" not in blockage:
            raise ToolError(f"{source}: blockages[{index}] has no box")
        _check_kind(blockage["box"], "box", f"blockages[{index}] box", source)
        if blockage.get("kind") not in ("placement", "routing"):
            raise ToolError(f"{source}: blockages[{index}] has kind {blockage.get('kind')!r}")
    for index, chain in enumerate(snapshot["chains"]):
        if not isinstance(chain, dict) or not isinstance(chain.get("name"), str):
            raise ToolError(f"{source}: chains[{index}] has no name")
        for side in ("scan_in", "scan_out"):
            hookup = chain.get(side)
            if not isinstance(hookup, dict) or not isinstance(hookup.get("port"), str):
                raise ToolError(f"{source}: chain {chain['name']} has no {side} hookup")
            if hookup.get("location") is not None:
                _check_kind(hookup["location"], "point", f"chain {chain['name']} {side} location", source)


def _check_kind(value, kind, where, source):
    if kind == "box":
        ok = _numbers(value, 4)
    elif kind == "point":
        ok = _numbers(value, 2)
    elif kind == "number":
        ok = _numbers([value], 1)
    elif kind == "name":
        ok = value is None or isinstance(value, str)
    elif kind == "endpoint":
        ok = value is None or (isinstance(value, list) and len(value) == 2
                               and all(isinstance(item, str) for item in value))
    elif kind is int:
        ok = isinstance(value, int) and not isinstance(value, bool)
    else:
        ok = isinstance(value, kind)
    if not ok:
        raise ToolError(f"{source}: {where} has a value of the wrong type")


def _numbers(value, count):
    return (isinstance(value, list) and len(value) == count
            and all(isinstance(item, (int, float)) and not isinstance(item, bool) and math.isfinite(item)
                    for item in value))


# ------------------------------------------------------------------
# Checks against the DFT spec
# ------------------------------------------------------------------

def port_map(snapshot):
    return {port["name"]: port for port in snapshot.get("ports", [])}


def check_ports(snapshot, spec):
    """Raise SS-101 for a spec port that is missing or has the wrong direction."""
    ports = port_map(snapshot)
    wanted = [(spec.ports[key], "input", key) for key in ("scan_enable", "test_mode", "shift_clock")]
    for chain in spec.chains:
        wanted.append((chain["scan_in"], "input", f"scan in of chain {chain['name']}"))
        wanted.append((chain["scan_out"], "output", f"scan out of chain {chain['name']}"))
    for name, direction, role in wanted:
        port = ports.get(name)
        if port is None:
            raise InputError("SS-101", f"port {name} ({role}) is not in design {snapshot.get('design')}")
        if port["direction"].lower() != direction:
            raise InputError("SS-101", f"port {name} ({role}) has direction {port['direction']}, "
                                       f"not {direction}")


def hookups(snapshot, spec):
    """Scan-in and scan-out hookup of every spec chain, with a location for each."""
    ports = port_map(snapshot)
    by_name = {chain["name"]: chain for chain in snapshot.get("chains", [])}
    by_port = {chain["scan_in"]["port"]: chain for chain in snapshot.get("chains", [])}
    result = []
    for chain in spec.chains:
        found = by_name.get(chain["name"]) or by_port.get(chain["scan_in"])
        scan_in = dict(found["scan_in"]) if found else {"port": chain["scan_in"], "net": None}
        scan_out = dict(found["scan_out"]) if found else {"port": chain["scan_out"], "pin": None, "tie": None}
        if scan_in["port"] != chain["scan_in"] or scan_out["port"] != chain["scan_out"]:
            raise ToolError(f"snapshot hookup of chain {chain['name']} names ports {scan_in['port']} and "
                            f"{scan_out['port']}, not {chain['scan_in']} and {chain['scan_out']}")
        for hookup in (scan_in, scan_out):
            if hookup.get("location") is None:
                location = ports[hookup["port"]].get("location")
                if location is None:
                    raise ToolError(f"port {hookup['port']} has no location in the snapshot")
                hookup["location"] = location
        result.append({"name": chain["name"], "scan_in": scan_in, "scan_out": scan_out})
    return result
