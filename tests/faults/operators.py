# ------------------------------------------------------------------
# operators.py  fixed fault operators on single source lines
# ------------------------------------------------------------------

import io
import keyword
import re
import tokenize
from dataclasses import dataclass
from pathlib import Path

# Every operator is a pure text change of one line. The list is fixed:
# a row of the fault table names its operator by id, so an id is never
# renamed or reused.
OPERATORS = {
    "comparison_flip":    "a comparison turned into its opposite (< to >=, == to !=, eq to ne, in to ni)",
    "arithmetic_swap":    "+ and - exchanged, incr made to count down",
    "constant_change":    "an integer N to N+1, 1 to 0 and 0 to 1, a nonzero real to 0.0",
    "boolean_swap":       "and with or, && with ||, True with False, true with false",
    "condition_negation": "the condition of an if, elif or while negated",
    "value_change":       "SDC case value flipped, a clock period divided by 10, a delay multiplied by 10",
    "statement_deletion": "a line holding one whole statement removed (pass in Python)",
}

LANGUAGES = {".py": "python", ".tcl": "tcl", ".sdc": "tcl", ".toml": "toml"}


@dataclass(frozen=True)
class Mutation:
    operator:    str
    replacement: str


def _number(text):
    """The changed literal of constant_change, or None for a literal it leaves alone."""
    plain = text.replace("_", "")
    if plain[-1:] in "jJ":
        return None
    try:
        value = int(plain, 0)
    except ValueError:
        try:
            value = float(plain)
        except ValueError:
            return None
        return "0.0" if value != 0 else "1.0"
    if value == 0:
        return "1"
    if value == 1:
        return "0"
    return str(value + 1)


def _scaled(text, factor):
    value = float(text) * factor
    if value == int(value):
        return str(int(value))
    return f"{value:g}"


def _splice(line, start, end, text):
    return line[:start] + text + line[end:]


def _collect(found, index, line, operator, replacement):
    if replacement != line:
        found.setdefault(index, [])
        mutation = Mutation(operator, replacement)
        if mutation not in found[index]:
            found[index].append(mutation)


# ------------------------------------------------------------------
# Python
# ------------------------------------------------------------------

PYTHON_COMPARISONS = {"<": ">=", ">": "<=", "<=": ">", ">=": "<", "==": "!=", "!=": "=="}
PYTHON_BOOLEANS = {"and": "or", "or": "and", "True": "False", "False": "True"}
PYTHON_HEADERS = {"if", "elif", "while"}
PYTHON_KEPT = {"def", "class", "import", "from", "pass", "global", "nonlocal", "if", "elif", "else", "for",
               "while", "try", "except", "finally", "with", "async", "@"}
SKIPPED_TOKENS = {tokenize.NL, tokenize.COMMENT, tokenize.INDENT, tokenize.DEDENT, tokenize.ENCODING,
                  tokenize.ENDMARKER}


def _operand_end(token):
    """True when a + or - after this token is binary."""
    if token.type in (tokenize.NUMBER, tokenize.STRING):
        return True
    if token.type == tokenize.NAME:
        return not keyword.iskeyword(token.string) or token.string in ("True", "False", "None")
    return token.string in (")", "]", "}")


def _logical_lines(text):
    lines, current = [], []
    for token in tokenize.generate_tokens(io.StringIO(text).readline):
        if token.type in SKIPPED_TOKENS:
            continue
        if token.type == tokenize.NEWLINE:
            if current:
                lines.append(current)
            current = []
            continue
        current.append(token)
    if current:
        lines.append(current)
    return lines


def python_mutations(text):
    lines = text.splitlines()
    found = {}
    for tokens in _logical_lines(text):
        first, last = tokens[0], tokens[-1]
        one_row = first.start[0] == last.end[0]

        # Operators and literals
        for position, token in enumerate(tokens):
            if token.start[0] != token.end[0]:
                continue
            index = token.start[0] - 1
            line = lines[index]
            start, end = token.start[1], token.end[1]
            if token.type == tokenize.OP and token.string in PYTHON_COMPARISONS:
                _collect(found, index, line, "comparison_flip",
                         _splice(line, start, end, PYTHON_COMPARISONS[token.string]))
            elif token.type == tokenize.OP and token.string in ("+=", "-="):
                _collect(found, index, line, "arithmetic_swap",
                         _splice(line, start, end, "-=" if token.string == "+=" else "+="))
            elif token.type == tokenize.OP and token.string in ("+", "-"):
                if position > 0 and _operand_end(tokens[position - 1]):
                    _collect(found, index, line, "arithmetic_swap",
                             _splice(line, start, end, "-" if token.string == "+" else "+"))
            elif token.type == tokenize.NUMBER:
                changed = _number(token.string)
                if changed is not None:
                    _collect(found, index, line, "constant_change", _splice(line, start, end, changed))
            elif token.type == tokenize.NAME and token.string in PYTHON_BOOLEANS:
                _collect(found, index, line, "boolean_swap",
                         _splice(line, start, end, PYTHON_BOOLEANS[token.string]))

        if not one_row:
            continue
        index = first.start[0] - 1
        line = lines[index]

        # Conditions
        if first.string in PYTHON_HEADERS and last.string == ":" and len(tokens) > 2:
            condition = line[first.end[1]:last.start[1]].strip()
            _collect(found, index, line, "condition_negation",
                     f"{line[:first.end[1]]} not ({condition}):{line[last.end[1]:]}")

        # Whole statements
        docstring = len(tokens) == 1 and first.type == tokenize.STRING
        if first.string not in PYTHON_KEPT and last.string != ":" and not docstring:
            indent = line[:len(line) - len(line.lstrip())]
            _collect(found, index, line, "statement_deletion", indent + "pass")
    return found


# ------------------------------------------------------------------
# Tcl and SDC
# ------------------------------------------------------------------

TCL_COMPARISONS = {"<": ">=", ">": "<=", "<=": ">", ">=": "<", "==": "!=", "!=": "==",
                   "eq": "ne", "ne": "eq", "in": "ni", "ni": "in"}
TCL_KEPT = {"proc", "namespace", "package", "variable", "upvar", "global", "else", "elseif"}
SDC_DELAYS = ("set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_clock_uncertainty",
              "set_clock_latency", "set_clock_transition")

EXPRESSION = re.compile(r"(?:^|[\s\[{;])(if|elseif|while|expr)\s+\{")
TCL_OPERATOR = re.compile(r"<=|>=|==|!=|&&|\|\||(?<![<>=!])[<>](?![<>=])|(?<=\s)(?:eq|ne|in|ni|\+|-)(?=\s)")
TCL_NUMBER = re.compile(r"(?<![\w$.:\-\\%])\d+(?:\.\d+)?(?:[eE][-+]?\d+)?(?![\w.])")
INCR = re.compile(r"(?:^|(?<=[\s\[{;]))incr\s+([\w:$()]+)(?:\s+([^\s;\]}]+))?(?=\s*(?:$|[;\]}]))")
CASE_VALUE = re.compile(r"\bset_case_analysis\s+([01])\b")
PERIOD = re.compile(r"-period\s+(\d+(?:\.\d+)?)")
DELAY_COMMAND = re.compile(r"\b(?:" + "|".join(SDC_DELAYS) + r")\b")


def _tcl_mask(lines):
    """Each line with quoted text and escaped characters blanked, comment lines emptied.

    Also returns, for each line, whether a quoted word is open at its start or its end.
    """
    masked, quoted_lines = [], []
    quoted = False
    for line in lines:
        opened = quoted
        if not quoted and line.lstrip().startswith("#"):
            masked.append("")
            quoted_lines.append(False)
            continue
        out, position = [], 0
        while position < len(line):
            character = line[position]
            if character == "\\":
                out.append("  "[:len(line) - position])
                position += 2
                continue
            if character == '"':
                quoted = not quoted
                out.append('"')
            else:
                out.append(" " if quoted else character)
            position += 1
        masked.append("".join(out))
        quoted_lines.append(opened or quoted)
    return masked, quoted_lines


def _regions(masked):
    """Spans of braced expressions that close on the same line."""
    spans = []
    for match in EXPRESSION.finditer(masked):
        start = match.end()
        depth = 1
        for position in range(start, len(masked)):
            if masked[position] == "{":
                depth += 1
            elif masked[position] == "}":
                depth -= 1
                if depth == 0:
                    spans.append((match.group(1), start, position))
                    break
    return spans


def _depths(masked, start, end):
    """Nesting of each position of an expression in command substitutions and braced words."""
    depths, depth = [], 0
    for character in masked[start:end]:
        if character in "[{":
            depth += 1
        depths.append(depth)
        if character in "]}":
            depth -= 1
    return depths


def _open_words(masked_lines):
    """For each line, whether it starts inside a bracket or brace that is not a script body.

    A brace that ends its line is taken to open a script body, and any other
    bracket or brace left open continues a word on the next line.
    """
    inside, stack = [], []
    for masked in masked_lines:
        inside.append("word" in stack)
        text = masked.rstrip()
        for position, character in enumerate(text):
            if character in "{[":
                stack.append("body" if character == "{" and position == len(text) - 1 else "word")
            elif character in "}]" and stack:
                stack.pop()
    return inside


def _balanced(masked):
    depth = {"{": 0, "[": 0}
    closing = {"}": "{", "]": "["}
    for character in masked:
        if character in depth:
            depth[character] += 1
        elif character in closing:
            depth[closing[character]] -= 1
            if depth[closing[character]] < 0:
                return False
    return not any(depth.values())


def tcl_mutations(text):
    lines = text.splitlines()
    masked_lines, quoted_lines = _tcl_mask(lines)
    inside = _open_words(masked_lines)
    found = {}
    for index, (line, masked) in enumerate(zip(lines, masked_lines)):
        if not masked.strip():
            continue

        # Expressions
        regions = _regions(masked)
        for kind, start, end in regions:
            depth = _depths(masked, start, end)
            for match in TCL_OPERATOR.finditer(masked, start, end):
                if depth[match.start() - start]:
                    continue
                symbol = match.group(0)
                if symbol in TCL_COMPARISONS:
                    operator, new = "comparison_flip", TCL_COMPARISONS[symbol]
                elif symbol in ("&&", "||"):
                    operator, new = "boolean_swap", "||" if symbol == "&&" else "&&"
                else:
                    operator, new = "arithmetic_swap", "-" if symbol == "+" else "+"
                _collect(found, index, line, operator, _splice(line, match.start(), match.end(), new))
            if kind != "expr":
                _collect(found, index, line, "condition_negation",
                         _splice(line, start, end, f"!({line[start:end].strip()})"))

        for match in INCR.finditer(masked):
            if match.group(2) is None:
                new = f"{match.group(0)} -1"
            else:
                amount = match.group(2)
                prefix = match.group(0)[:match.start(2) - match.start()]
                new = prefix + (amount[1:] if amount[0] == "-" else "-" + amount)
            _collect(found, index, line, "arithmetic_swap", _splice(line, match.start(), match.end(), new))

        # SDC values
        scaled = set()
        for match in CASE_VALUE.finditer(masked):
            scaled.add(match.start(1))
            _collect(found, index, line, "value_change",
                     _splice(line, match.start(1), match.end(1), "0" if match.group(1) == "1" else "1"))
        for match in PERIOD.finditer(masked):
            scaled.add(match.start(1))
            _collect(found, index, line, "value_change",
                     _splice(line, match.start(1), match.end(1), _scaled(match.group(1), 0.1)))
        command = DELAY_COMMAND.search(masked)
        if command:
            delay = TCL_NUMBER.search(masked, command.end())
            if delay and delay.start() not in scaled:
                scaled.add(delay.start())
                _collect(found, index, line, "value_change",
                         _splice(line, delay.start(), delay.end(), _scaled(delay.group(0), 10)))

        # Literals
        for match in TCL_NUMBER.finditer(masked):
            if match.start() in scaled:
                continue
            changed = _number(match.group(0))
            if changed is not None:
                _collect(found, index, line, "constant_change", _splice(line, match.start(), match.end(), changed))

        # Whole commands
        continued = index > 0 and lines[index - 1].rstrip().endswith("\\")
        words = masked.split()
        if (not quoted_lines[index] and not continued and not inside[index] and not line.rstrip().endswith("\\")
                and words[0][0] not in "}]" and words[0] not in TCL_KEPT and _balanced(masked)):
            _collect(found, index, line, "statement_deletion", "")
    return found


# ------------------------------------------------------------------
# TOML
# ------------------------------------------------------------------

TOML_KEY = re.compile(r"^\s*[A-Za-z0-9_\-\"]+(?:\.[A-Za-z0-9_\-\"]+)*\s*=\s*")
TOML_NUMBER = re.compile(r"(?<![\w.\-+])[-+]?\d[\d_]*(?:\.\d+)?(?:[eE][-+]?\d+)?(?![\w.])")
TOML_INDEX = re.compile(r"\[(\d+)\]")
TOML_BOOLEAN = re.compile(r"\b(true|false)\b")


def _toml_strings(value):
    """Spans of basic and literal strings in a one-line TOML value, and the end of the value."""
    spans, position, quote, start = [], 0, None, 0
    while position < len(value):
        character = value[position]
        if quote:
            if character == "\\" and quote == '"':
                position += 2
                continue
            if character == quote:
                spans.append((start, position + 1))
                quote = None
        elif character in "\"'":
            quote, start = character, position
        elif character == "#":
            return spans, position
        position += 1
    return spans, len(value)


def toml_mutations(text):
    lines = text.splitlines()
    found = {}
    open_brackets = 0
    for index, line in enumerate(lines):
        if open_brackets:
            spans, end = _toml_strings(line)
            bare = "".join(" " if any(a <= i < b for a, b in spans) else c for i, c in enumerate(line[:end]))
            open_brackets += bare.count("[") - bare.count("]")
            continue
        key = TOML_KEY.match(line)
        if not key:
            continue
        offset = key.end()
        spans, end = _toml_strings(line[offset:])
        spans = [(a + offset, b + offset) for a, b in spans]
        end += offset
        bare = "".join(" " if any(a <= i < b for a, b in spans) else c for i, c in enumerate(line[:end]))
        bare = " " * offset + bare[offset:]
        if bare.count("[") > bare.count("]"):
            open_brackets = bare.count("[") - bare.count("]")
            continue

        for match in TOML_NUMBER.finditer(bare):
            sign = match.group(0)[0] if match.group(0)[0] in "+-" else ""
            changed = _number(match.group(0)[len(sign):])
            if changed is not None:
                _collect(found, index, line, "constant_change",
                         _splice(line, match.start() + len(sign), match.end(), changed))
        for start, stop in spans:
            for match in TOML_INDEX.finditer(line, start, stop):
                _collect(found, index, line, "constant_change",
                         _splice(line, match.start(1), match.end(1), _number(match.group(1))))
        for match in TOML_BOOLEAN.finditer(bare):
            _collect(found, index, line, "boolean_swap",
                     _splice(line, match.start(), match.end(), "false" if match.group(1) == "true" else "true"))
        _collect(found, index, line, "statement_deletion", "")
    return found


# ------------------------------------------------------------------
# Entry
# ------------------------------------------------------------------

def language(path):
    return LANGUAGES.get(Path(path).suffix)


def mutations(path, text):
    """Line index to the mutations that apply to that line."""
    kind = language(path)
    if kind is None:
        raise ValueError(f"no fault operators for {path}")
    found = {"python": python_mutations, "tcl": tcl_mutations, "toml": toml_mutations}[kind](text)
    for index, items in found.items():
        for item in items:
            if item.operator not in OPERATORS:
                raise ValueError(f"unlisted operator {item.operator}")
    return found
