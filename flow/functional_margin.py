#!/usr/bin/env python3
# ------------------------------------------------------------------
# functional_margin.py  near-critical margin from placement to extraction
# ------------------------------------------------------------------

import argparse
import json
import math
import os
import subprocess
import sys
import tempfile
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "placement_slacks.tcl"
CELLS_SCRIPT = ROOT / "flow" / "path_cells.tcl"


def fail(message):
    sys.exit("functional_margin: " + message)


# ------------------------------------------------------------------
# Slack files
# ------------------------------------------------------------------

def setup_slacks(path):
    """{endpoint: worst setup slack} and the file's worst line, from slack lines of the signoff form."""
    slacks = {}
    worst = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error))
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "max":
            if len(fields) < 6:
                fail("unparsed slack line in %s: %s" % (path, line))
            try:
                value = float(fields[4])
            except ValueError:
                fail("unparsed slack line in %s: %s" % (path, line))
            slacks[fields[5]] = min(value, slacks.get(fields[5], value))
        elif fields[:2] == ["worst", "max"]:
            worst = float(fields[2])
    if not slacks or worst is None:
        fail("%s holds no setup slacks" % path)
    return slacks, worst


def placed_instances(path):
    """Instance names of the placed database, from the instance lines of a placement slack file."""
    names = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "instance":
            if len(fields) != 2:
                fail("unparsed instance line in %s: %s" % (path, line))
            names.add(fields[1])
    if not names:
        fail("%s lists no placed instance" % path)
    return names


def path_cells(path):
    """{endpoint: [(instance, master)]} of the worst setup paths, from flow/path_cells.tcl."""
    cells = {}
    ended = False
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "path" and len(fields) >= 2:
            pairs = [field.rpartition(":") for field in fields[2:]]
            if any(not name or not master for name, _, master in pairs):
                fail("unparsed path line in %s: %s" % (path, line))
            cells[fields[1]] = [(name, master) for name, _, master in pairs]
        elif fields == ["end"]:
            ended = True
        else:
            fail("unparsed line in %s: %s" % (path, line))
    if not ended:
        fail("%s is cut short" % path)
    return cells


def setup_starts(path):
    """{endpoint: startpoint of its worst setup path} from slack lines of the signoff form."""
    starts = {}
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["slack", "max"] and len(fields) >= 7:
            value = float(fields[4])
            if fields[5] not in slacks or value < slacks[fields[5]]:
                slacks[fields[5]] = value
                starts[fields[5]] = fields[6]
    return starts


def generated_registers(path):
    """Registers clocked by a generated clock, from signoff's clock and sink lines."""
    generated = set()
    sinks = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) >= 4 and fields[3]:
            generated.add(fields[1])
        elif fields[0] == "sink" and len(fields) >= 3:
            sinks.append((fields[1], fields[2]))
    if not sinks:
        fail("%s holds no clock sinks" % path)
    return {pin.rsplit("/", 1)[0] for clock, pin in sinks if clock in generated}


# ------------------------------------------------------------------
# Placement sessions
# ------------------------------------------------------------------

def tcl_list(items):
    return "[list %s]" % " ".join("{%s}" % item for item in items)


def place_corner(odb, corner, sdc_files, work):
    settings = work / ("%s.tcl" % corner["name"])
    tsv = work / ("%s.tsv" % corner["name"])
    settings.write_text("set liberty_files %s\nset odb {%s}\nset rc_file {%s}\nset sdc_files %s\nset slacks_tsv {%s}\n"
                        % (tcl_list(corner["liberty"]), odb, corner["rc"], tcl_list(sdc_files), tsv))
    environment = dict(os.environ, SLACKS_SETTINGS=str(settings))
    run = subprocess.run(["openroad", "-no_init", "-exit", str(SCRIPT)], env=environment,
                         capture_output=True, text=True)
    if run.returncode or not tsv.exists():
        fail("placement timing of corner %s failed:\n%s" % (corner["name"], (run.stdout + run.stderr)[-3000:]))
    return tsv


def cells_corner(odb, corner, sdc_file, spef, endpoints, work):
    settings = work / ("%s.cells.tcl" % corner["name"])
    tsv = work / ("%s.cells.tsv" % corner["name"])
    settings.write_text("set liberty_files %s\nset odb {%s}\nset sdc_file {%s}\nset spef {%s}\n"
                        "set endpoints %s\nset cells_tsv {%s}\n"
                        % (tcl_list(corner["liberty"]), odb, sdc_file, spef, tcl_list(endpoints), tsv))
    environment = dict(os.environ, CELLS_SETTINGS=str(settings))
    run = subprocess.run(["openroad", "-no_init", "-exit", str(CELLS_SCRIPT)], env=environment,
                         capture_output=True, text=True)
    if run.returncode or not tsv.exists():
        fail("path cells of corner %s failed:\n%s" % (corner["name"], (run.stdout + run.stderr)[-3000:]))
    return path_cells(tsv)


def spec_corners(spec_path):
    try:
        spec = tomllib.loads(Path(spec_path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail("cannot read %s (%s)" % (spec_path, error))
    folder = Path(spec_path).resolve().parent

    def resolve(path):
        return str((folder / os.path.expandvars(path)).resolve())

    corners = {}
    for corner in spec["corner"]:
        corners[corner["name"]] = {"name": corner["name"], "liberty": [resolve(path) for path in corner["liberty"]],
                                   "rc": resolve(corner["rc"])}
    return corners, [resolve(path) for path in spec["modes"]["functional"]], set(spec["cells"]["delay"])


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

def launched_on_generated(pin, starts, generated):
    start = starts.get(pin, "")
    return "/" in start and start.rsplit("/", 1)[0] in generated


def candidates(placed, extracted, starts, generated, depth):
    """Endpoints whose extracted paths are read for added delay cells."""
    judged = [pin for pin in extracted if not launched_on_generated(pin, starts, generated)]
    by_extracted = sorted(judged, key=lambda pin: (extracted[pin], pin))[:depth]
    by_placed = sorted((pin for pin in judged if pin in placed), key=lambda pin: (placed[pin], pin))[:depth]
    return sorted(set(by_extracted) | set(by_placed))


def corner_figures(placed, worst_placed, extracted, worst_extracted, starts, generated, count,
                   cells=None, placed_names=None, delay_masters=()):
    """Drops of the worst endpoints of either side, and the margin they call for.

    An endpoint is protected at plan while its slack lies within the margin
    of the worst placement slack. One left outside must still end at or
    above the worst extracted slack, so the margin must cover each
    endpoint's drop in excess of the drop of the worst slack itself.
    Two kinds of path are set aside, since no placement estimate can
    foresee their drop. A path launched on a generated clock gets none of
    its divider's latency from ideal clocks, so its drop is the clock
    model's and is seen only once the tree is built. A path whose extracted
    form holds delay cells that were not in the placed database was
    lengthened by the flow's hold repair after placement.
    """
    missing = sorted(set(extracted) - set(placed))
    shift = worst_placed - worst_extracted

    def added_delay_cells(pin):
        if cells is None:
            return []
        if pin not in cells:
            fail("endpoint %s is among the worst but its extracted path was not read" % pin)
        return [name for name, master in cells[pin] if name not in placed_names and master in delay_masters]

    def reason(pin):
        if launched_on_generated(pin, starts, generated):
            return "launched on a generated clock"
        added = added_delay_cells(pin)
        if added:
            return "%d delay cells added after placement (%s)" % (len(added), ", ".join(added[:3]))
        return None

    def row(pin):
        if pin not in placed or pin not in extracted:
            fail("endpoint %s is timed on one side only" % pin)
        drop = placed[pin] - extracted[pin]
        return {"endpoint": pin, "startpoint": starts.get(pin), "placed_ns": placed[pin],
                "extracted_ns": extracted[pin], "drop_ns": round(drop, 6), "excess_ns": round(drop - shift, 6),
                "worst_extracted": pin in by_extracted, "worst_placed": pin in by_placed}

    passed_over = set()

    def first_judged(order):
        chosen = []
        for pin in order:
            if len(chosen) == count:
                break
            if reason(pin) is None:
                chosen.append(pin)
            else:
                passed_over.add(pin)
        return chosen

    by_extracted = first_judged(sorted(extracted, key=lambda pin: (extracted[pin], pin)))
    by_placed = first_judged(sorted((pin for pin in extracted if pin in placed), key=lambda pin: (placed[pin], pin)))
    rows = [row(pin) for pin in sorted(set(by_extracted) | set(by_placed), key=lambda pin: (extracted[pin], pin))]
    aside = [dict(row(pin), reason=reason(pin)) for pin in sorted(passed_over, key=lambda pin: (extracted[pin], pin))]
    largest = max(rows, key=lambda item: item["excess_ns"])
    return {
        "endpoints_placed":     len(placed),
        "endpoints_extracted":  len(extracted),
        "extracted_only":       len(missing),
        "worst_placed_ns":      worst_placed,
        "worst_extracted_ns":   worst_extracted,
        "worst_shift_ns":       round(shift, 6),
        "largest_excess_ns":    largest["excess_ns"],
        "largest_excess_pin":   largest["endpoint"],
        "largest_drop_ns":      max(item["drop_ns"] for item in rows),
        "rows":                 rows,
        "set_aside":            aside,
    }


def main():
    parser = argparse.ArgumentParser(description="Functional margin from a stock run's placement and extraction.")
    parser.add_argument("--odb", required=True, help="the stitched placement of the stock run")
    parser.add_argument("--spec", required=True, help="DFT spec: Liberty, RC and functional SDC of each corner")
    parser.add_argument("--signoff", required=True, help="signoff's timing/func folder of the same run")
    parser.add_argument("--final", help="the routed database that signoff judged")
    parser.add_argument("--corner", action="append", required=True, metavar="TOOL=SIGNOFF",
                        help="a spec corner and the signoff corner of the same Liberty, such as slow=SS")
    parser.add_argument("--count", type=int, default=20, help="worst endpoints taken from each side")
    parser.add_argument("--depth", type=int, default=60,
                        help="worst endpoints of either side whose extracted paths are read for added delay cells")
    parser.add_argument("--jobs", type=int, default=3, help="OpenROAD sessions side by side")
    parser.add_argument("--keep", help="folder for the placement slack files (default: a scratch folder)")
    parser.add_argument("--placed", help="folder of placement slack files from an earlier run, read instead of timing")
    parser.add_argument("--cells", help="folder of path cell files from an earlier run, read instead of timing")
    parser.add_argument("--json", help="file to write the figures to")
    args = parser.parse_args()
    if not args.final and not args.cells:
        fail("either --final or --cells must be given")

    corners, sdc_files, delay_masters = spec_corners(args.spec)
    parasitics = Path(args.signoff).resolve().parents[1] / "parasitics"
    pairs = []
    for pair in args.corner:
        tool_corner, _, signoff_corner = pair.partition("=")
        if not signoff_corner or tool_corner not in corners:
            fail("corner %s is not TOOL=SIGNOFF with a corner of the spec" % pair)
        pairs.append((tool_corner, signoff_corner))

    with tempfile.TemporaryDirectory() as scratch:
        work = Path(args.keep or scratch).resolve()
        work.mkdir(parents=True, exist_ok=True)
        if args.placed:
            files = [Path(args.placed) / ("%s.tsv" % tool_corner) for tool_corner, _ in pairs]
        else:
            with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
                files = list(pool.map(lambda pair: place_corner(Path(args.odb).resolve(), corners[pair[0]],
                                                                sdc_files, work), pairs))
        figures = {"generator": "flow/functional_margin.py", "odb": str(args.odb), "final": str(args.final),
                   "count": args.count, "corners": {}}
        sides = []
        for (tool_corner, signoff_corner), tsv in zip(pairs, files):
            signoff = Path(args.signoff) / signoff_corner / "sta.tsv"
            placed, worst_placed = setup_slacks(tsv)
            extracted, worst_extracted = setup_slacks(signoff)
            starts, generated = setup_starts(signoff), generated_registers(signoff)
            endpoints = candidates(placed, extracted, starts, generated, args.depth)
            sides.append((tool_corner, signoff_corner, placed, worst_placed, extracted, worst_extracted, starts,
                          generated, placed_instances(tsv), endpoints))

        def read_cells(side):
            tool_corner, signoff_corner, endpoints = side[0], side[1], side[-1]
            if args.cells:
                return path_cells(Path(args.cells) / ("%s.cells.tsv" % tool_corner))
            return cells_corner(Path(args.final).resolve(), corners[tool_corner],
                                Path(args.signoff).resolve() / signoff_corner / "effective.sdc",
                                parasitics / ("%s.spef" % signoff_corner), endpoints, work)

        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            cells = list(pool.map(read_cells, sides))
        for side, corner_cells in zip(sides, cells):
            tool_corner, signoff_corner, placed, worst_placed, extracted, worst_extracted, starts, generated, \
                names, _ = side
            figures["corners"]["%s=%s" % (tool_corner, signoff_corner)] = corner_figures(
                placed, worst_placed, extracted, worst_extracted, starts, generated, args.count,
                corner_cells, names, delay_masters)

    largest = max(corner["largest_excess_ns"] for corner in figures["corners"].values())
    figures["margin_ns"] = 5 * math.ceil(largest * 1e3 / 5) / 1e3
    text = json.dumps(figures, indent=1, sort_keys=True)
    if args.json:
        Path(args.json).write_text(text + "\n")
    for name, corner in figures["corners"].items():
        print("%-10s worst placed %+.4f  extracted %+.4f  largest excess %+.4f (%s)" % (
            name, corner["worst_placed_ns"], corner["worst_extracted_ns"], corner["largest_excess_ns"],
            corner["largest_excess_pin"]))
    print("margin_ns %.3f" % figures["margin_ns"])


if __name__ == "__main__":
    main()
