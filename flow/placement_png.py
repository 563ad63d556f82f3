#!/usr/bin/env python3
# ------------------------------------------------------------------
# placement_png.py  draw flops by clock domain, and scan chains
# ------------------------------------------------------------------
"""Draw a placement as a PNG: macros dark grey, logic light grey, scan flops
coloured by clock (falling edge darker), synchronizer flops black, and
optionally the chains of a SCANDEF as thin lines. The figures come from
flow/branch_figures.tcl, which this script runs first when given --odb."""

import argparse
import json
import os
import re
import struct
import subprocess
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent

CLOCK_COLOURS = {
    "core_clk": (40, 90, 220),
    "core_div_clk": (0, 170, 190),
    "p0_clk": (220, 50, 40),
    "p1_clk": (40, 160, 60),
}
MACRO = (90, 90, 90)
LOGIC = (215, 215, 215)
PLAIN = (0, 0, 0)
CHAIN = (120, 0, 140)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def scandef_chains(path):
    chains = []
    current = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("- "):
            current = []
            chains.append(current)
        elif current is not None:
            match = re.match(r"^(\S+) \( IN", line)
            if match:
                current.append(match.group(1).replace("\\", ""))
    return chains


def run_figures(odb, spec_path, output):
    spec = tomllib.loads(Path(spec_path).read_text())
    folder = Path(spec_path).resolve().parent
    liberty = [os.path.expandvars(path) for path in spec["corner"][0]["liberty"]]
    functional = [str((folder / sdc).resolve()) for sdc in spec["modes"]["functional"]]
    environment = dict(os.environ, FIGURES_ODB=str(odb), FIGURES_SDC=functional[0],
                       FIGURES_LIBERTY=" ".join(liberty), FIGURES_JSON=str(output))
    result = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "flow" / "branch_figures.tcl")],
                            env=environment, capture_output=True, text=True)
    if result.returncode or not Path(output).exists():
        sys.exit("placement_png: branch_figures.tcl failed:\n%s" % result.stdout[-3000:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", help="JSON of flow/branch_figures.tcl, written first with --odb")
    parser.add_argument("output")
    parser.add_argument("--odb", help="database to measure into the figures JSON")
    parser.add_argument("--spec", help="DFT spec whose first corner and functional SDC --odb reads")
    parser.add_argument("--scandef", help="draw the chains of this SCANDEF")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    args = parser.parse_args()

    if args.odb:
        if not args.spec:
            sys.exit("placement_png: --odb needs --spec")
        run_figures(args.odb, args.spec, args.figures)
    figures = json.loads(Path(args.figures).read_text())
    x0, y0, x1, y1 = figures["core"]
    margin = 2.0
    width = int((x1 - x0 + 2 * margin) * args.scale)
    height = int((y1 - y0 + 2 * margin) * args.scale)
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def pixels(box):
        left = int((box[0] - x0 + margin) * args.scale)
        right = max(left + 1, int((box[2] - x0 + margin) * args.scale))
        top = height - int((box[3] - y0 + margin) * args.scale)
        bottom = max(top + 1, height - int((box[1] - y0 + margin) * args.scale))
        return max(top, 0), min(bottom, height), max(left, 0), min(right, width)

    centres = {}
    for layer in ("other", "macro", "plain", "scan"):
        for item in figures["instances"]:
            if item["kind"] != layer:
                continue
            top, bottom, left, right = pixels(item["box"])
            if layer == "macro":
                colour = MACRO
            elif layer == "other":
                colour = LOGIC
            elif layer == "plain":
                colour = PLAIN
            else:
                colour = CLOCK_COLOURS.get(item["clock"], (150, 150, 0))
                if item["edge"] == "falling":
                    colour = tuple(value // 2 for value in colour)
            image[top:bottom, left:right] = colour
            centres[item["name"].replace("\\", "")] = ((top + bottom) // 2, (left + right) // 2)

    if args.scandef:
        for chain in scandef_chains(args.scandef):
            points = [centres[name] for name in chain if name in centres]
            for (row0, col0), (row1, col1) in zip(points, points[1:]):
                steps = max(abs(row1 - row0), abs(col1 - col0), 1)
                rows = numpy.linspace(row0, row1, steps + 1).round().astype(int)
                cols = numpy.linspace(col0, col1, steps + 1).round().astype(int)
                image[rows, cols] = CHAIN

    write_png(args.output, image)
    print("placement_png: %d x %d pixels in %s" % (width, height, args.output))


if __name__ == "__main__":
    main()
