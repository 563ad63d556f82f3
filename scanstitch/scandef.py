# ------------------------------------------------------------------
# scandef.py  SCANDEF writer and reader
# ------------------------------------------------------------------

import re

from .errors import InputError

HEADER = ('VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;')


# ------------------------------------------------------------------
# Writer
# ------------------------------------------------------------------

def write(plan):
    entries = []
    for chain in plan["chains"]:
        previous = ("PIN", chain["scan_in"])
        sections = chain["sections"]
        for index, section in enumerate(sections):
            last = index == len(sections) - 1
            members = section["elements"] if last else section["elements"][:-1]
            stop = ("PIN", chain["scan_out"]) if last else (section["elements"][-1]["name"],
                                                            section["elements"][-1]["scan_in"])
            lines = [f"  - {section['name']}",
                     f"    + PARTITION {section['name']}",
                     f"    + START {previous[0]} {previous[1]}"]
            if members:
                keyword = "ORDERED" if section["kind"] == "ordered" else "FLOATING"
                lines.append(f"    + {keyword}")
                lines += [f"      {element['name']} ( IN {element['scan_in']} ) ( OUT {element['scan_out']} )"
                          for element in members]
            lines.append(f"    + STOP {stop[0]} {stop[1]} ;")
            entries.append("\n".join(lines))

            tail = section["elements"][-1]
            if section["lockup"]:
                previous = (section["lockup"]["name"], section["lockup"]["pins"]["output"])
            else:
                previous = (tail["name"], tail["scan_out"])

    text = list(HEADER)
    text.append(f"DESIGN {plan['design']} ;")
    text.append("")
    text.append(f"SCANCHAINS {len(entries)} ;")
    text += entries
    text.append("END SCANCHAINS")
    text.append("")
    text.append("END DESIGN")
    return "\n".join(text) + "\n"


# ------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------

TOKEN = re.compile(r'"[^"]*"|[();]|[^\s();]+')


def read(text):
    """SCANCHAINS entries as {name, partition, start, stop, kind, elements}."""
    tokens = TOKEN.findall(re.sub(r"#[^\n]*", "", text))
    try:
        at = tokens.index("SCANCHAINS")
    except ValueError:
        raise InputError("SS-106", "the SCANDEF has no SCANCHAINS section")
    reader = _Tokens(tokens, at + 1)
    declared = reader.integer()
    reader.expect(";")

    entries = []
    while reader.peek() == "-":
        reader.take()
        entry = {"name": reader.name(), "partition": None, "start": None, "stop": None,
                 "kind": "floating", "elements": []}
        while reader.peek() == "+":
            reader.take()
            keyword = reader.take()
            if keyword in ("START", "STOP"):
                first = reader.name()
                pin = reader.take() if reader.peek() not in ("+", ";") else None
                entry[keyword.lower()] = [first, pin]
            elif keyword in ("FLOATING", "ORDERED"):
                if keyword == "ORDERED":
                    entry["kind"] = "ordered"
                entry["elements"] += reader.elements()
            elif keyword == "PARTITION":
                entry["partition"] = reader.name()
                if reader.peek() == "MAXBITS":
                    reader.take()
                    reader.integer()
            elif keyword == "COMMONSCANPINS":
                while reader.peek() == "(":
                    reader.group()
            else:
                raise InputError("SS-106", f"SCANDEF entry {entry['name']} has unknown keyword {keyword}")
        reader.expect(";")
        if entry["start"] is None or entry["stop"] is None:
            raise InputError("SS-106", f"SCANDEF entry {entry['name']} lacks a START or a STOP")
        entries.append(entry)

    reader.expect("END")
    reader.expect("SCANCHAINS")
    if declared != len(entries):
        raise InputError("SS-106", f"the SCANDEF declares {declared} entries but holds {len(entries)}")
    partitions = [entry["partition"] for entry in entries if entry["partition"] is not None]
    for partition in partitions:
        if partitions.count(partition) > 1:
            raise InputError("SS-106", f"SCANDEF partition {partition} is shared by several entries")
    return entries


class _Tokens:
    def __init__(self, tokens, at):
        self.tokens = tokens
        self.at = at

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise InputError("SS-106", "the SCANDEF ends inside SCANCHAINS")
        self.at += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            raise InputError("SS-106", f"the SCANDEF has {token} where {wanted} belongs")

    def name(self):
        token = self.take()
        if token in ("(", ")", ";", "+", "-"):
            raise InputError("SS-106", f"the SCANDEF has {token} where a name belongs")
        return token

    def integer(self):
        token = self.take()
        if not token.isdigit():
            raise InputError("SS-106", f"the SCANDEF has {token} where a count belongs")
        return int(token)

    def group(self):
        self.expect("(")
        words = []
        while self.peek() != ")":
            words.append(self.take())
        self.take()
        return words

    def elements(self):
        """Both DEF's NAME ( IN SI ) ( OUT QN ) and the short ( NAME IN SI OUT QN )."""
        result = []
        while self.peek() not in ("+", ";", None):
            if self.peek() == "(":
                words = self.group()
                if not words:
                    raise InputError("SS-106", "the SCANDEF has an empty element group")
                element = {"name": words[0], "scan_in": None, "scan_out": None}
                _pins(element, words[1:])
            else:
                element = {"name": self.name(), "scan_in": None, "scan_out": None}
                while self.peek() == "(":
                    _pins(element, self.group())
            result.append(element)
        return result


def _pins(element, words):
    for index in range(0, len(words) - 1, 2):
        key, value = words[index], words[index + 1]
        if key == "IN":
            element["scan_in"] = value
        elif key == "OUT":
            element["scan_out"] = value
        elif key != "BITS":
            raise InputError("SS-106", f"SCANDEF element {element['name']} has unknown pin keyword {key}")
    if len(words) % 2:
        raise InputError("SS-106", f"SCANDEF element {element['name']} has an unpaired pin keyword")
