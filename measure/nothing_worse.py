#!/usr/bin/env python3
# ------------------------------------------------------------------
# nothing_worse.py  functional figures against base and its rerun
# ------------------------------------------------------------------

import json
import sys

USAGE = """\
nothing_worse.py BASE.json RERUN.json CANDIDATE.json [--json OUT] [--area-limit 1.02]

Reads three figure files written by flow/run_figures.py from signoff runs of the stock
base, its unedited rerun and a candidate on the same branch point. The figures judged
are setup and hold WNS, TNS and violation counts of every functional view of base, and
the router and DRC violation counts. For each, the noise band is the difference between
base and rerun, and the candidate passes when it is no worse than base by more than that
band. Cell area passes at up to --area-limit times base. A figure missing from any file,
or one that is not a number, fails.

Exit status: 0 every figure passes; 1 a figure is worse; 2 an input that cannot be read."""

# Figure, the side that is better, and where it is read
SLACKS = [("setup_wns_ns", "higher"), ("setup_tns_ns", "higher"), ("setup_violations", "lower"),
          ("hold_wns_ns", "higher"), ("hold_tns_ns", "higher"), ("hold_violations", "lower")]
COUNTS = [("router_violations", "lower"), ("drc_violations", "lower")]


def read(path):
    try:
        with open(path, encoding="utf-8") as handle:
            data = json.load(handle)
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        print(f"nothing_worse: cannot read {path} ({error})", file=sys.stderr)
        sys.exit(2)
    if not isinstance(data, dict):
        print(f"nothing_worse: {path} holds no figure object", file=sys.stderr)
        sys.exit(2)
    return data


def number(value):
    if isinstance(value, (int, float)) and not isinstance(value, bool):
        return value
    return None


def section(data, name):
    found = data.get(name)
    return found if isinstance(found, dict) else {}


def rows(base, rerun, candidate):
    """(name, better, base, rerun, candidate) of every judged figure."""
    found = []
    views = sorted(view for view in section(base, "timing") if view.startswith("func/"))
    if not views:
        found.append(("func timing", "higher", None, None, None))
    for view in views:
        for figure, better in SLACKS:
            values = []
            for data in (base, rerun, candidate):
                timing = section(data, "timing").get(view)
                values.append(number(timing.get(figure)) if isinstance(timing, dict) else None)
            found.append((f"{view} {figure}", better, *values))
    for figure, better in COUNTS:
        values = [number(section(data, "figures").get(figure)) for data in (base, rerun, candidate)]
        found.append((figure, better, *values))
    return found


def judge(base, rerun, candidate, area_limit):
    results = []
    for name, better, base_value, rerun_value, value in rows(base, rerun, candidate):
        if None in (base_value, rerun_value, value):
            results.append({"figure": name, "verdict": "missing", "base": base_value, "rerun": rerun_value,
                            "candidate": value})
            continue
        band = abs(base_value - rerun_value)
        worse = base_value - value if better == "higher" else value - base_value
        results.append({"figure": name, "base": base_value, "rerun": rerun_value, "candidate": value,
                        "band": round(band, 6), "verdict": "pass" if worse <= band + 1e-9 else "worse"})
    # The rerun's area is not judged, but a rerun without one is not a
    # complete figure file.
    areas = [number(section(data, "figures").get("cell_area_um2")) for data in (base, rerun, candidate)]
    if None in areas or areas[0] <= 0:
        results.append({"figure": "cell_area_um2", "verdict": "missing", "base": areas[0], "rerun": areas[1],
                        "candidate": areas[2]})
    else:
        limit = area_limit * areas[0]
        results.append({"figure": "cell_area_um2", "base": areas[0], "rerun": areas[1], "candidate": areas[2],
                        "ratio": round(areas[2] / areas[0], 4),
                        "verdict": "pass" if areas[2] <= limit * (1 + 1e-12) else "worse"})
    return results


def main(argv):
    arguments = list(argv)
    output = None
    area_limit = 1.02
    try:
        if "--json" in arguments:
            index = arguments.index("--json")
            output = arguments[index + 1]
            del arguments[index:index + 2]
        if "--area-limit" in arguments:
            index = arguments.index("--area-limit")
            area_limit = float(arguments[index + 1])
            del arguments[index:index + 2]
    except (IndexError, ValueError):
        print(USAGE, file=sys.stderr)
        return 2
    if len(arguments) != 3:
        print(USAGE, file=sys.stderr)
        return 2

    base, rerun, candidate = (read(path) for path in arguments)
    results = judge(base, rerun, candidate, area_limit)
    for row in results:
        shown = "  ".join(f"{key} {row[key]}" for key in ("base", "rerun", "candidate", "band", "ratio")
                          if key in row)
        print(f"{row['verdict']:8} {row['figure']:32} {shown}")
    failed = [row for row in results if row["verdict"] != "pass"]
    print("nothing_worse: %s (%d of %d figures)" % ("FAIL" if failed else "PASS",
                                                     len(results) - len(failed), len(results)))
    if output:
        with open(output, "w") as handle:
            json.dump({"area_limit": area_limit, "figures": results}, handle, indent=1)
            handle.write("\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
