#!/usr/bin/env python3
# ------------------------------------------------------------------
# draw.py  draw fault rows into the fault table
# ------------------------------------------------------------------

import argparse
import json
import random
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from operators import OPERATORS, mutations  # noqa: E402

REPO = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).resolve().parent / "table.toml"
SEED = 4711
CONTEXT = 3

SUITE = "python3 -m pytest -x -q -p no:cacheprovider tests/core tests/unit"
BRANCH_POINT = "build/flow/packet_buffer_small/results/asap7/packet_buffer_small/place/3_place.odb"
BLOCK_PLAN = ("python3 -m scanstitch plan --spec tests/cases/packet_buffer/dft/packet_buffer_small.toml "
              f"--db {BRANCH_POINT} --out build/faults_check/plan --jobs 2")
PARSER_CHECK = ("python3 tests/faults/plan_check.py --spec tests/cases/header_parser/dft/header_parser_small.toml "
                "--db build/flow/header_parser_small/results/ihp-sg13g2/header_parser_small/place/3_place.odb "
                "--signoff signoff/header_parser_small.toml --out build/faults_check")

# ------------------------------------------------------------------
# Pools
# ------------------------------------------------------------------

# The second_kit pool holds the Liberty reader and latch check that the
# IHP kit brought, so that the new code gets rows of its own.
# The packet buffer's SDCs and reduced DFT spec are read only by a plan on
# the reduced block's placed database, so rows of the block pool are added
# only once CI builds that database ahead of the fault run. The block's
# ORFS settings (flow/*.mk) and full-size DFT spec take a full flow run to
# judge and are drawn from no pool.
# The parser pool holds the reduced header parser's SDCs and DFT spec. Its
# check plans the CI-built branch point and runs signoff's early
# constraint checks on the stitched database. "needs" names the block
# whose branch point the fault run waits for.
POOLS = {
    "tool": {
        "files":   ["scanstitch/*.py", "scanstitch/tcl/*.tcl"],
        "exclude": ["scanstitch/__init__.py", "scanstitch/__main__.py"],
        "check":   SUITE,
        "timeout": 900,
    },
    "second_kit": {
        "files":   ["scanstitch/liberty.py", "scanstitch/latches.py"],
        "exclude": [],
        "check":   SUITE,
        "timeout": 900,
    },
    "constraints": {
        "files":   ["tests/cases/tiny/sdc/*.sdc", "tests/cases/tiny/tiny.toml"],
        "exclude": [],
        "check":   SUITE,
        "timeout": 900,
    },
    "block": {
        "files":   ["tests/cases/packet_buffer/sdc/func.sdc", "tests/cases/packet_buffer/sdc/shift.sdc",
                    "tests/cases/packet_buffer/dft/packet_buffer_small.toml"],
        "exclude": [],
        "check":   BLOCK_PLAN,
        "timeout": 900,
    },
    "parser": {
        "files":   ["tests/cases/header_parser/sdc/func.sdc", "tests/cases/header_parser/sdc/shift.sdc",
                    "tests/cases/header_parser/dft/header_parser_small.toml"],
        "exclude": [],
        "check":   PARSER_CHECK,
        "timeout": 900,
        "needs":   "header_parser_small",
    },
}

FIRST_DRAW = {"tool": 4, "constraints": 2}


def pool_files(pool, root=REPO):
    found = set()
    for pattern in POOLS[pool]["files"]:
        found.update(path.relative_to(root).as_posix() for path in root.glob(pattern) if path.is_file())
    return sorted(found - set(POOLS[pool]["exclude"]))


# ------------------------------------------------------------------
# Finding a row's line
# ------------------------------------------------------------------

def _context_score(lines, index, row):
    score = 0
    for offset, text in enumerate(reversed(row["before"]), start=1):
        if index - offset >= 0 and lines[index - offset].strip() == text.strip():
            score += 1
    for offset, text in enumerate(row["after"], start=1):
        if index + offset < len(lines) and lines[index + offset].strip() == text.strip():
            score += 1
    return score


def locate(row, root=REPO):
    """(file, line index, note) of a row's anchor in the tree at ROOT, or raise LookupError."""
    anchor = row["anchor"]
    files = [row["file"]] + [name for name in pool_files(row["pool"], root) if name != row["file"]]
    for name in files:
        path = root / name
        if not path.is_file():
            continue
        lines = path.read_text().splitlines()
        exact = [index for index, line in enumerate(lines) if line == anchor]
        matches = exact or [index for index, line in enumerate(lines) if line.strip() == anchor.strip()]
        if not matches:
            continue
        scores = sorted(((_context_score(lines, index, row), index) for index in matches), reverse=True)
        if len(scores) > 1 and scores[0][0] == scores[1][0]:
            places = ", ".join(str(index + 1) for _, index in scores if _ == scores[0][0])
            raise LookupError(f"anchor is ambiguous in {name} (lines {places}); re-anchor the row by hand")
        index = scores[0][1]
        notes = []
        if name != row["file"]:
            notes.append(f"moved from {row['file']}")
        if not exact:
            notes.append("indentation changed")
        return name, index, ", ".join(notes)
    where = row["file"] if (root / row["file"]).is_file() else f"{row['file']} (file missing)"
    raise LookupError(f"anchor not found in {where} or its pool; the line was rewritten or removed, "
                      "so re-anchor the row by hand")


def planted_line(row, found_line):
    """The row's replacement, moved to the indentation of the line found."""
    replacement = row["replacement"]
    if not replacement:
        return replacement
    old_indent = row["anchor"][:len(row["anchor"]) - len(row["anchor"].lstrip())]
    new_indent = found_line[:len(found_line) - len(found_line.lstrip())]
    if replacement.startswith(old_indent):
        return new_indent + replacement[len(old_indent):]
    return replacement


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

HEADER = f"""\
# ------------------------------------------------------------------
# table.toml  faults that CI plants in copies of the project
# ------------------------------------------------------------------
# Generated by tests/faults/draw.py, which only appends rows. A row is
# edited by hand only to re-anchor it after its line was rewritten, or to
# mark it equivalent with the reason (equivalent = "..."). It leaves the
# table only when it no longer builds or its logic is deleted.

seed = {SEED}
"""


def load(path=TABLE):
    if not path.exists():
        return None
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def _string(text):
    return json.dumps(text, ensure_ascii=True)


def _array(items):
    if not items:
        return "[]"
    return "[\n" + "".join(f"  {_string(item)},\n" for item in items) + "]"


def row_text(row):
    fields = [
        ("id",          _string(row["id"])),
        ("pool",        _string(row["pool"])),
        ("file",        _string(row["file"])),
        ("line",        str(row["line"])),
        ("operator",    _string(row["operator"])),
        ("anchor",      _string(row["anchor"])),
        ("replacement", _string(row["replacement"])),
        ("before",      _array(row["before"])),
        ("after",       _array(row["after"])),
        ("check",       _string(row["check"])),
        ("timeout_s",   str(row["timeout_s"])),
    ]
    return "\n[[row]]\n" + "".join(f"{key:<11} = {value}\n" for key, value in fields)


# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------

def candidates(pool, root=REPO):
    """(file, line index, lines, mutations) for every line of the pool where an operator applies."""
    found = []
    for name in pool_files(pool, root):
        text = (root / name).read_text()
        lines = text.splitlines()
        for index, items in sorted(mutations(name, text).items()):
            found.append((name, index, lines, items))
    return found


def draw(rows, pool, count, seed, root=REPO):
    taken = set()
    for row in rows:
        try:
            name, index, _ = locate(row, root)
            taken.add((name, index))
        except LookupError:
            taken.add((row["file"], row["anchor"]))
    pool_candidates = candidates(pool, root)
    drawn = []
    for _ in range(count):
        number = len(rows) + len(drawn) + 1
        generator = random.Random(f"{seed}:{number}")
        remaining = [item for item in pool_candidates
                     if (item[0], item[1]) not in taken and (item[0], item[2][item[1]]) not in taken]
        while True:
            if not remaining:
                sys.exit(f"draw.py: no line left to draw in pool {pool}")
            name, index, lines, items = generator.choice(remaining)
            operator = generator.choice(sorted({item.operator for item in items}))
            mutation = generator.choice([item for item in items if item.operator == operator])
            row = {
                "id":          f"F{number:02d}",
                "pool":        pool,
                "file":        name,
                "line":        index + 1,
                "operator":    mutation.operator,
                "anchor":      lines[index],
                "replacement": mutation.replacement,
                "before":      lines[max(0, index - CONTEXT):index],
                "after":       lines[index + 1:index + 1 + CONTEXT],
                "check":       POOLS[pool]["check"],
                "timeout_s":   POOLS[pool]["timeout"],
            }
            try:
                if locate(row, root)[:2] == (name, index):
                    break
            except LookupError:
                pass
            remaining.remove((name, index, lines, items))
        taken.add((name, index))
        drawn.append(row)
    return drawn


def statistics(root=REPO):
    for pool in POOLS:
        counts = {operator: 0 for operator in OPERATORS}
        lines = 0
        for _, _, _, items in candidates(pool, root):
            lines += 1
            for operator in {item.operator for item in items}:
                counts[operator] += 1
        listed = "  ".join(f"{operator} {count}" for operator, count in counts.items())
        print(f"{pool:<12} {len(pool_files(pool, root)):>3} files  {lines:>5} lines  {listed}")


def main():
    parser = argparse.ArgumentParser(description="Draw rows of the fault table.")
    parser.add_argument("--add", type=int, metavar="N", help="draw N more rows into the existing table")
    parser.add_argument("--pool", choices=sorted(POOLS), default="tool", help="pool of --add (default tool)")
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--stats", action="store_true", help="print the lines each operator applies to")
    args = parser.parse_args()

    if args.stats:
        statistics()
        return

    table = load(args.table)
    if table is None:
        if args.add is not None:
            sys.exit(f"draw.py: {args.table} does not exist; run without --add for the first draw")
        rows = []
        for pool, count in FIRST_DRAW.items():
            rows += draw(rows, pool, count, SEED)
        text = HEADER + "".join(row_text(row) for row in rows)
    else:
        if args.add is None:
            sys.exit(f"draw.py: {args.table} exists; rows are only added, with --add N")
        rows = draw(table.get("row", []), args.pool, args.add, table["seed"])
        text = args.table.read_text().rstrip("\n") + "\n" + "".join(row_text(row) for row in rows)

    # The table must read back to exactly the rows drawn.
    parsed = tomllib.loads(text)["row"][-len(rows):]
    for row, back in zip(rows, parsed):
        if any(back[key] != value for key, value in row.items()):
            sys.exit(f"draw.py: row {row['id']} does not read back from TOML")
    args.table.write_text(text)
    for row in rows:
        print(f"{row['id']}  {row['pool']:<11} {row['file']}:{row['line']}  {row['operator']}")


if __name__ == "__main__":
    main()
