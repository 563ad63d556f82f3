#!/usr/bin/env python3
# ------------------------------------------------------------------
# sram_lib.py  run-time copies of the kit's SRAM Liberty views
# ------------------------------------------------------------------
"""Copy each SRAM Liberty view into OUT with its max_capacitance in the
library's unit. The kit's RM_IHPSG13 views give 6.4e-14 under a unit of
1 pF, a value in farads, which the resizer reads as no load at all
(RSZ-0169). A limit below 1e-9 of the unit is taken as farads and
converted. A copy is rewritten only when its content changes, so that
variants running side by side never read a file half written."""

import argparse
import os
import re
import sys
import tempfile
from pathlib import Path

UNIT = re.compile(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", re.IGNORECASE)
LIMIT = re.compile(r'(max_capacitance\s*:\s*)"?([0-9.eE+-]+)"?(\s*;)')


def convert(text, name):
    if not UNIT.search(text):
        sys.exit("sram_lib: %s gives no capacitive_load_unit of 1 pF" % name)

    def farads(match):
        value = float(match.group(2))
        if value >= 1e-9:
            return match.group(0)
        return "%s%.6g%s" % (match.group(1), value * 1e12, match.group(3))

    return LIMIT.sub(farads, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for view in args.views:
        source = Path(view)
        if not source.is_file():
            sys.exit("sram_lib: no view %s" % source)
        text = "/* Copied by flow/orfs/ihp/sram_lib.py from %s */\n%s" % (
            source, convert(source.read_text(), source.name))
        target = out / source.name
        if target.is_file() and target.read_text() == text:
            continue
        handle, scratch = tempfile.mkstemp(dir=out, prefix=".%s." % source.name)
        with os.fdopen(handle, "w") as stream:
            stream.write(text)
        os.replace(scratch, target)
    print("ok")


if __name__ == "__main__":
    main()
