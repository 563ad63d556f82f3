#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_cell_lib.py  add scan test_cell groups to ASAP7 Liberty
# ------------------------------------------------------------------
"""Write a copy of an ASAP7 sequential Liberty file whose scan flops carry
the test_cell group that OpenROAD's scan architect needs to find SI, SE and
the scan output. The kit's files have none."""

import argparse
import re
import sys
from pathlib import Path

SCAN_CELL = re.compile(r"^\s*cell\s*\(\s*(SDF[HL]x\d+_ASAP7_75t_[A-Z]+)\s*\)\s*\{", re.M)
CLOCKED_ON = re.compile(r'clocked_on\s*:\s*"([^"]+)"')

TEST_CELL = """    test_cell () {{
      pin (CLK) {{ direction : input; }}
      pin (D) {{ direction : input; }}
      pin (SI) {{ direction : input; signal_type : "test_scan_in"; }}
      pin (SE) {{ direction : input; signal_type : "test_scan_enable"; }}
      ff (IQ, IQN) {{ clocked_on : "{clock}"; next_state : "D"; }}
      pin (QN) {{ direction : output; function : "IQN"; signal_type : "test_scan_out_inverted"; }}
    }}
"""


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces after offset %d" % start)


def add_test_cells(text):
    pieces = []
    cursor = 0
    names = []
    for match in SCAN_CELL.finditer(text):
        end = group_end(text, match.end() - 1)
        body = text[match.start():end]
        if "test_cell" in body:
            raise ValueError("%s already has a test_cell" % match.group(1))
        clock = CLOCKED_ON.search(body)
        if not clock:
            raise ValueError("%s has no clocked_on" % match.group(1))
        pieces.append(text[cursor:end])
        pieces.append(TEST_CELL.format(clock=clock.group(1)))
        cursor = end
        names.append(match.group(1))
    pieces.append(text[cursor:])
    return "".join(pieces), names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    text, names = add_test_cells(args.liberty.read_text())
    if not names:
        sys.exit("test_cell_lib: no SDFH or SDFL cell in %s" % args.liberty)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print("test_cell_lib: %d scan cells in %s" % (len(names), args.output))


if __name__ == "__main__":
    main()
