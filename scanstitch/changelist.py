# ------------------------------------------------------------------
# changelist.py  replayable Tcl change list
# ------------------------------------------------------------------

import re
from pathlib import Path

from .errors import InputError, ToolError

RUNTIME = Path(__file__).resolve().parent / "tcl" / "changelist.tcl"

OPTIONS = {
    "link":       ("from", "to", "expect"),
    "add_lockup": ("name", "master", "clock", "location", "from", "to", "expect", "pins"),
    "insert":     ("role", "name", "master", "location", "from", "to", "expect"),
    "add_tie":    ("name", "master", "output", "location", "to"),
}
OPTIONAL = {("add_lockup", "pins")}
ROLES = ("delay", "setup", "isolation", "hold")
ENDPOINTS = ("from", "to", "clock", "expect")

SAFE = re.compile(r"[A-Za-z0-9_./:@-]+\Z")


# ------------------------------------------------------------------
# Tcl text
# ------------------------------------------------------------------

def tcl_word(text):
    """One Tcl word that reads back as exactly the text."""
    text = str(text)
    if SAFE.match(text):
        return text
    if text and not re.search(r"[{}\n]", text) and not text.endswith("\\"):
        return "{" + text + "}"
    return re.sub(r'([\\\[\]{}"$;\s])', r"\\\1", text)


def tcl_list(items):
    """A braced list; an element is braced itself only where the list form needs it."""
    words = []
    for item in items:
        item = str(item)
        if item and not re.search(r'[\s{}]', item) and not item.startswith('"'):
            words.append(item)
        else:
            words.append(tcl_word(item) if re.search(r"[{}]", item) else "{" + item + "}")
    return "{" + " ".join(words) + "}"


def number(value):
    text = f"{float(value):.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def command(edit):
    cmd = edit.get("cmd")
    if cmd not in OPTIONS:
        raise ValueError(f"change-list command {cmd!r} is not one of {', '.join(OPTIONS)}")
    if cmd == "insert" and edit.get("role") not in ROLES:
        raise ValueError(f"insert role {edit.get('role')!r} is not one of {', '.join(ROLES)}")
    words = [f"scanstitch::{cmd}"]
    for option in OPTIONS[cmd]:
        if option not in edit:
            if (cmd, option) in OPTIONAL:
                continue
            raise ValueError(f"change-list command {cmd} lacks -{option}")
        value = edit[option]
        if option == "pins":
            if not isinstance(value, (list, tuple)) or len(value) != 3:
                raise ValueError(f"-pins {value!r} of {cmd} must be [data, clock, output]")
            text = tcl_list(value)
        elif option == "expect" and value == "-":
            text = "-"
        elif option in ENDPOINTS:
            # A net is reached through a pin on it, since another run's
            # database may name the same net differently.
            if not isinstance(value, (list, tuple)) or len(value) != 2:
                raise ValueError(f"-{option} {value!r} of {cmd} must be [instance, pin] or [port, name]")
            text = tcl_list(value)
        elif option == "location":
            text = "{" + f"{number(value[0])} {number(value[1])}" + "}"
        else:
            text = tcl_word(value)
        words += [f"-{option}", text]
    return " ".join(words)


def write(design, stage, edits):
    try:
        runtime = RUNTIME.read_text()
    except OSError as error:
        raise ToolError(f"change-list runtime {RUNTIME} cannot be read ({error.strerror})")
    if not runtime.endswith("\n"):
        runtime += "\n"
    lines = [f"scanstitch::begin -design {tcl_word(design)} -stage {tcl_word(stage)}"]
    lines += [command(edit) for edit in edits]
    lines.append("scanstitch::commit")
    return runtime + "\n" + "\n".join(lines) + "\n"


# ------------------------------------------------------------------
# Edits of a plan
# ------------------------------------------------------------------

def plan_edits(plan, snapshot):
    """A link into every scan input in chain order, with a latch where the plan puts one."""
    instances = {instance["name"]: instance for instance in snapshot["instances"]}
    hookups = {chain["scan_out"]["port"]: chain["scan_out"] for chain in snapshot.get("chains", [])}

    def present(name):
        instance = instances.get(name)
        if instance is None:
            raise InputError("SS-106", f"plan element {name} is not in the database")
        return instance.get("scan_in_driver") or "-"

    edits = []
    for chain in plan["chains"]:
        source = ["port", chain["scan_in"]]
        latch = None
        for section in chain["sections"]:
            for element in section["elements"]:
                target = [element["name"], element["scan_in"]]
                if latch:
                    edit = {"cmd": "add_lockup", "name": latch["name"], "master": latch["master"],
                            "clock": list(latch["clock"]), "location": list(latch["location"]),
                            "from": source, "to": target, "expect": present(element["name"])}
                    if latch.get("pin_option"):
                        pins = latch["pins"]
                        edit["pins"] = [pins["data"], pins["clock"], pins["output"]]
                    edits.append(edit)
                    for tie in latch.get("ties", []):
                        edits.append({"cmd": "add_tie", "name": tie["name"], "master": tie["master"],
                                      "output": tie["output"], "location": list(latch["location"]),
                                      "to": [latch["name"], tie["pin"]]})
                    latch = None
                else:
                    edits.append({"cmd": "link", "from": source, "to": target,
                                  "expect": present(element["name"])})
                source = [element["name"], element["scan_out"]]
            latch = section["lockup"]
        edits.append({"cmd": "link", "from": source, "to": ["port", chain["scan_out"]],
                      "expect": hookups.get(chain["scan_out"], {}).get("driver") or "-"})
    return edits
