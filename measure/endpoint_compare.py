#!/usr/bin/env python3
# ------------------------------------------------------------------
# endpoint_compare.py  worst functional endpoints of two signoff runs
# ------------------------------------------------------------------

import argparse
import json
import math
import sys
from pathlib import Path

USAGE = """\
endpoint_compare.py BASE TOOL [--count 20] [--json OUT] [--text OUT]

Reads the functional timing of two signoff output folders (timing/func/CORNER/sta.tsv
under each), such as the stock base and the tool variant of one branch point. For every
corner and for setup and hold, it lists the COUNT worst endpoints of either side with
both slacks and their difference (tool less base), the worst first. Each endpoint's
slack is its worst over the path groups that end at it. A corner that one folder lacks,
a file without slack lines or worst lines, or a line that does not parse stops the
script.

Exit status: 0 written; 2 an input that cannot be read."""

CHECKS = (("setup", "max"), ("hold", "min"))


class InputFault(Exception):
    pass


# ------------------------------------------------------------------
# Signoff files
# ------------------------------------------------------------------

def read_slacks(path):
    """{check: {endpoint: slack}} and {check: worst slack} of one sta.tsv."""
    try:
        lines = Path(path).read_text(encoding="utf-8").splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputFault(f"cannot read {path} ({error})")
    slacks = {check: {} for check, _ in CHECKS}
    worst = {}
    sides = {side: check for check, side in CHECKS}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] not in ("slack", "worst"):
            continue
        try:
            if fields[0] == "slack":
                # side, check, port flag, slack, endpoint, startpoint
                if len(fields) != 7:
                    raise ValueError
                check = sides[fields[1]]
                value = float(fields[4])
                endpoint = fields[5]
                if not endpoint or not math.isfinite(value):
                    raise ValueError
                table = slacks[check]
                table[endpoint] = min(value, table.get(endpoint, value))
            else:
                if len(fields) != 3:
                    raise ValueError
                worst[sides[fields[1]]] = float(fields[2])
        except (KeyError, IndexError, ValueError):
            raise InputFault(f"{path}:{number}: unparsed line: {line[:120]}")
    for check, _ in CHECKS:
        if not slacks[check]:
            raise InputFault(f"{path} holds no {check} slack lines")
        if check not in worst:
            raise InputFault(f"{path} holds no worst {check} line")
        # The worst line covers unconstrained and clock checks too, so it can
        # only lie at or below the worst endpoint.
        if worst[check] > min(slacks[check].values()) + 1e-6:
            raise InputFault(f"{path}: worst {check} {worst[check]} lies above its worst endpoint")
    return slacks, worst


def corners_of(folder):
    base = Path(folder) / "timing" / "func"
    if not base.is_dir():
        raise InputFault(f"{folder} holds no timing/func folder")
    corners = sorted(path.name for path in base.iterdir() if (path / "sta.tsv").is_file())
    if not corners:
        raise InputFault(f"{base} holds no corner with an sta.tsv")
    return corners


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def rows_of(base, tool, count):
    """The count worst endpoints of either side, worst first, with both slacks."""
    def worst_of(table):
        return sorted(table, key=lambda pin: (table[pin], pin))[:count]

    chosen = set(worst_of(base)) | set(worst_of(tool))
    rows = []
    for pin in chosen:
        base_value = base.get(pin)
        tool_value = tool.get(pin)
        difference = None if base_value is None or tool_value is None else round(tool_value - base_value, 6)
        rows.append({"endpoint": pin, "base_ns": base_value, "tool_ns": tool_value, "difference_ns": difference})
    rows.sort(key=lambda row: (min(value for value in (row["base_ns"], row["tool_ns"]) if value is not None),
                               row["endpoint"]))
    return rows


def compare(base_folder, tool_folder, count):
    corners = corners_of(base_folder)
    missing = sorted(set(corners) - set(corners_of(tool_folder)))
    if missing:
        raise InputFault(f"{tool_folder} lacks functional corner {', '.join(missing)}")
    result = {"generator": "measure/endpoint_compare.py", "base": str(base_folder), "tool": str(tool_folder),
              "count": count, "corners": {}}
    for corner in corners:
        base, base_worst = read_slacks(Path(base_folder) / "timing" / "func" / corner / "sta.tsv")
        tool, tool_worst = read_slacks(Path(tool_folder) / "timing" / "func" / corner / "sta.tsv")
        result["corners"][corner] = {
            check: {"worst_base_ns": base_worst[check], "worst_tool_ns": tool_worst[check],
                    "worst_difference_ns": round(tool_worst[check] - base_worst[check], 6),
                    "rows": rows_of(base[check], tool[check], count)}
            for check, _ in CHECKS}
    return result


def number(value):
    return "       -" if value is None else f"{value:+8.4f}"


def text_table(result):
    lines = [f"Worst functional endpoints by measure/endpoint_compare.py, base {result['base']} "
             f"against tool {result['tool']} (ns)"]
    for corner, checks in result["corners"].items():
        for check, figures in checks.items():
            lines.append("")
            lines.append(f"{corner} {check}: worst base {number(figures['worst_base_ns'])}  "
                         f"tool {number(figures['worst_tool_ns'])}  "
                         f"difference {number(figures['worst_difference_ns'])}")
            width = max(len(row["endpoint"]) for row in figures["rows"])
            lines.append(f"  {'endpoint':{width}}      base      tool      diff")
            for row in figures["rows"]:
                lines.append(f"  {row['endpoint']:{width}}  {number(row['base_ns'])}  {number(row['tool_ns'])}  "
                             f"{number(row['difference_ns'])}")
    return "\n".join(lines) + "\n"


def main(argv):
    first, _, rest = USAGE.partition("\n\n")
    parser = argparse.ArgumentParser(usage=first, description=rest, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base")
    parser.add_argument("tool")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--json")
    parser.add_argument("--text")
    args = parser.parse_args(argv)
    if args.count < 1:
        parser.error("--count must be at least 1")

    try:
        result = compare(args.base, args.tool, args.count)
    except InputFault as error:
        print(f"endpoint_compare: error: {error}", file=sys.stderr)
        return 2
    table = text_table(result)
    sys.stdout.write(table)
    if args.text:
        Path(args.text).write_text(table)
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
