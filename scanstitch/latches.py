# ------------------------------------------------------------------
# latches.py  lockup latch pins checked against Liberty
# ------------------------------------------------------------------

from . import liberty
from .errors import InputError


def check(spec, library=None):
    """Every input of each lockup master is its data pin, its clock pin or tied.

    A tie of an asynchronous pin must hold it at its inactive level, and a
    tie cell must give the constant that it is used for. Each failure is
    SS-109, naming master and pin.
    """
    if library is None:
        library = liberty.for_spec(spec)
    cells = spec.cells
    corner = spec.corners[0]["name"]
    masters = [cells["lockup_high"], cells["lockup_low"]]
    ties_used = {level for master in masters for level in spec.latch_ties(master).values()}

    for master in masters:
        cell = library.cell(master)
        if cell is None:
            raise InputError("SS-109", f"lockup master {master} is in no Liberty file of corner {corner}")
        pins = spec.latch_pins(master)
        ties = spec.latch_ties(master)
        for role in ("data", "clock"):
            if pins[role] not in cell.inputs:
                raise InputError("SS-109", f"lockup master {master} has no input pin {pins[role]} ({role})")
        if pins["output"] not in cell.outputs:
            raise InputError("SS-109", f"lockup master {master} has no output pin {pins['output']}")
        for pin in cell.inputs:
            if pin in (pins["data"], pins["clock"]) or pin in ties:
                continue
            raise InputError("SS-109", f"lockup master {master} pin {pin} is neither its data pin, "
                                       f"its clock pin nor tied by the DFT spec")
        for pin, value in sorted(ties.items()):
            if pin not in cell.inputs:
                raise InputError("SS-109", f"lockup master {master} has no input pin {pin} to tie")
            if value == cell.active_level(pin):
                raise InputError("SS-109", f"lockup master {master} pin {pin} would be tied to {value}, "
                                           f"its active level")

    for level in sorted(ties_used):
        master, pin = spec.tie_cell(level)
        cell = library.cell(master)
        if cell is None:
            raise InputError("SS-109", f"tie master {master} is in no Liberty file of corner {corner}")
        if cell.tie != (pin, level):
            raise InputError("SS-109", f"tie master {master} pin {pin} does not give the constant {level}")
