#!/usr/bin/env python3
# ------------------------------------------------------------------
# plan_check.py  plan on a branch point, then its constraints judged
# ------------------------------------------------------------------
"""Run the stitcher's plan on a block's branch point and then signoff's
early constraint checks on the stitched database, with the SDCs of the
tree that this runs from. Exit 1 when either fails, 2 when an input is
missing."""

import argparse
import subprocess
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", required=True, type=Path, help="the block's DFT spec")
    parser.add_argument("--db", required=True, type=Path, help="the branch point")
    parser.add_argument("--signoff", required=True, type=Path, help="the block's signoff configuration")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    missing = [str(path) for path in (args.spec, args.db, args.signoff) if not path.is_file()]
    if missing:
        print("plan_check: missing %s" % ", ".join(missing))
        return 2
    design = tomllib.loads(args.spec.read_text())["design"]

    plan = subprocess.run([sys.executable, "-m", "scanstitch", "plan", "--spec", str(args.spec),
                           "--db", str(args.db), "--out", str(args.out / "plan"), "--jobs", str(args.jobs)])
    print("plan_check: plan exited %d" % plan.returncode, flush=True)
    stitched = args.out / "plan" / ("%s.odb" % design)
    if plan.returncode or not stitched.is_file():
        return 1

    # The early run reads the stitched database, so that every scan input
    # has its driver and the shift mode's paths exist.
    early = subprocess.run(["signoff", "run", str(args.signoff), "--early", str(stitched), "-j", str(args.jobs),
                            "--out", str(args.out / "early")], stdout=subprocess.PIPE, text=True)
    print(early.stdout, flush=True)
    failed = [line.strip() for line in early.stdout.splitlines() if line.strip().startswith("fail ")]
    print("plan_check: signoff early exited %d%s" % (early.returncode, ", %s" % failed[0][:160] if failed else ""))
    return 1 if early.returncode else 0


if __name__ == "__main__":
    sys.exit(main())
