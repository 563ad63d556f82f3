# ------------------------------------------------------------------
# lockup.py  lockup latch rule, phase and placement
# ------------------------------------------------------------------

EDGES = ("rising", "falling")


def rule(launch, capture, same_root):
    if launch not in EDGES or capture not in EDGES:
        raise ValueError(f"edges must be rising or falling, not {launch!r} and {capture!r}")
    if launch == "rising" and capture == "falling":
        return "forbidden"
    if launch == "falling" and capture == "rising":
        return "half_cycle"
    return "none" if same_root else "latch"


def phase(liberty_edge):
    """Transparent level of the latch, taken on the launcher's own clock net."""
    if liberty_edge not in EDGES:
        raise ValueError(f"Liberty edge must be rising or falling, not {liberty_edge!r}")
    return "low" if liberty_edge == "rising" else "high"


def name(chain, number):
    return f"scanstitch_lockup_{chain}_{number}"


def latch(chain, number, launcher, spec):
    """Latch after a section, wired to the launcher's clock net and placed on top of it.

    Legalization later moves it to the nearest free site.
    """
    cells = spec.cells
    master = cells["lockup_low"] if phase(launcher["liberty_edge"]) == "low" else cells["lockup_high"]
    record = {
        "name":      name(chain, number),
        "master":    master,
        "clock_net": launcher["clock_net"],
        "clock":     [launcher["name"], launcher["clock"]],
        "location":  list(launcher["location"]),
        "pins":      spec.latch_pins(master),
    }
    # A latch with pins of its own or with ties names its pins in the change
    # list, since the LEF's USE CLOCK alone tells apart only data and clock.
    phase_pins = spec.cells[f"lockup_{spec.latch_phase(master)}_pins"]
    ties = spec.latch_ties(master)
    if phase_pins or ties:
        record["pin_option"] = True
    record["ties"] = []
    for pin, value in sorted(ties.items()):
        tie_master, output = spec.tie_cell(value)
        record["ties"].append({"pin": pin, "value": value, "master": tie_master, "output": output})
    return record


def tie_name(number):
    return f"scanstitch_tie_{number}"
