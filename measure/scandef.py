# ------------------------------------------------------------------
# scandef.py  SCANCHAINS reader and chain assembly
# ------------------------------------------------------------------

import re

from netlist import canonical


class ScandefError(Exception):
    pass


class Entry:
    def __init__(self, name):
        self.name = name
        self.partition = None
        self.common_in = None
        self.common_out = None
        self.start = None
        self.stop = None
        self.floating = []
        self.ordered = []

    def members(self):
        """Flops of the section: the listed ones and the STOP flop, without the START element."""
        names = [item[0] for item in self.floating]
        for group in self.ordered:
            names += [item[0] for item in group]
        if self.stop and self.stop[0] != "PIN":
            names.append(self.stop[0])
        return names

    def listed(self):
        items = list(self.floating)
        for group in self.ordered:
            items += group
        return items


def _tokens(text):
    text = re.sub(r"#[^\n]*", " ", text)
    tokens = []
    for token in text.split():
        while token.startswith("(") and len(token) > 1:
            tokens.append("(")
            token = token[1:]
        tail = []
        while len(token) > 1 and token[-1] in ");" and token[-2] != "\\":
            tail.insert(0, token[-1])
            token = token[:-1]
        tokens.append(token)
        tokens += tail
    return tokens


def read(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise ScandefError(f"cannot read SCANDEF {path}: {error}")
    return parse(text, path)


def parse(text, path="SCANDEF"):
    tokens = _tokens(text)
    position = 0
    design = None
    entries = []
    declared = None

    def error(message):
        near = " ".join(tokens[max(0, position - 4):position + 4])
        return ScandefError(f"{path}: {message} near '{near}'")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise error("unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise error(f"expected '{expected}'")
        position += 1
        return token

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else None

    def pin_groups():
        pins = {}
        while peek() == "(" and peek(1) in ("IN", "OUT", "BITS"):
            take("(")
            key = take()
            pins[key] = take()
            take(")")
        return pins

    def cell_list(common_in, common_out):
        items = []
        while peek() not in ("+", ";", None):
            if peek() == "(":
                take("(")
                name = canonical(take())
                pins = {}
                while peek() in ("IN", "OUT", "BITS"):
                    key = take()
                    pins[key] = take()
                take(")")
            else:
                name = canonical(take())
                pins = pin_groups()
            items.append((name, pins.get("IN", common_in), pins.get("OUT", common_out)))
        return items

    in_scanchains = False
    while position < len(tokens):
        token = take()
        if not in_scanchains:
            if token == "DESIGN":
                design = canonical(take())
                take(";")
            elif token == "SCANCHAINS":
                declared = int(take())
                take(";")
                in_scanchains = True
            elif token in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "UNITS", "NAMESCASESENSITIVE"):
                while take() != ";":
                    pass
            elif token == "END":
                take()
            else:
                raise error(f"unexpected '{token}' outside SCANCHAINS")
            continue
        if token == "END":
            take("SCANCHAINS")
            in_scanchains = False
            continue
        if token != "-":
            raise error(f"expected '-' to start a scan chain, found '{token}'")
        entry = Entry(canonical(take()))
        while True:
            token = take()
            if token == ";":
                break
            if token != "+":
                raise error(f"expected '+' in chain {entry.name}")
            keyword = take()
            if keyword == "PARTITION":
                entry.partition = canonical(take())
                if peek() == "MAXBITS":
                    take()
                    take()
            elif keyword == "COMMONSCANPINS":
                pins = pin_groups()
                entry.common_in = pins.get("IN")
                entry.common_out = pins.get("OUT")
            elif keyword in ("START", "STOP"):
                element = take()
                element = "PIN" if element == "PIN" else canonical(element)
                pin = None
                if peek() not in ("+", ";"):
                    pin = canonical(take())
                if keyword == "START":
                    entry.start = (element, pin)
                else:
                    entry.stop = (element, pin)
            elif keyword == "FLOATING":
                entry.floating += cell_list(entry.common_in, entry.common_out)
            elif keyword == "ORDERED":
                entry.ordered.append(cell_list(entry.common_in, entry.common_out))
            else:
                raise error(f"unknown keyword {keyword} in chain {entry.name}")
        if entry.start is None or entry.stop is None:
            raise error(f"chain {entry.name} lacks START or STOP")
        if entry.start[0] == "PIN" and not entry.start[1]:
            raise error(f"chain {entry.name}: START PIN names no port")
        if entry.stop[0] == "PIN" and not entry.stop[1]:
            raise error(f"chain {entry.name}: STOP PIN names no port")
        entries.append(entry)
    if in_scanchains:
        raise error("SCANCHAINS has no END")
    if declared is None:
        raise ScandefError(f"{path}: no SCANCHAINS section")
    if declared != len(entries):
        raise ScandefError(f"{path}: SCANCHAINS declares {declared} entries and holds {len(entries)}")
    return design, entries


def assemble(entries):
    """Group entries into chains in file order: a chain opens at a START PIN and closes at a STOP PIN.

    Returns (chains, problems); each chain is {scan_in, scan_out, entries}."""
    chains = []
    problems = []
    current = None
    for entry in entries:
        if entry.start[0] == "PIN":
            if current is not None:
                problems.append(f"entry {entry.name} opens a chain before the one at {current['scan_in']} "
                                f"reached a STOP PIN")
                chains.append(current)
            current = {"scan_in": entry.start[1], "scan_out": None, "entries": [entry]}
        else:
            if current is None:
                problems.append(f"entry {entry.name} starts at {entry.start[0]} outside any chain")
                continue
            current["entries"].append(entry)
        if entry.stop[0] == "PIN":
            current["scan_out"] = entry.stop[1]
            chains.append(current)
            current = None
    if current is not None:
        problems.append(f"the chain at {current['scan_in']} never reaches a STOP PIN")
        chains.append(current)
    return chains, problems
