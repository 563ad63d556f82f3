#!/usr/bin/env python3
# ------------------------------------------------------------------
# signoff_run.py  signoff run, repeated only when its inputs change
# ------------------------------------------------------------------
"""Run `signoff run CONFIG -D variant=VARIANT` into OUT, unless OUT already
holds a report of a run whose inputs had the same content: the sign-off
configuration and pending list, the design files, the block's sources,
the variant's results and the synthesized netlist, and the signoff
release. The exit code of that run is given again.

With --accept-fail a run that reached a verdict counts as done, FAIL
included, since the run records and bar measurements that follow judge
its figures; the verdict is printed."""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAMP = "inputs.stamp.json"


def fail(message):
    sys.exit("signoff_run: error: %s" % message)


def tree_files(folder):
    return sorted(path for path in folder.rglob("*") if path.is_file() and "__pycache__" not in path.parts)


def case_of(block):
    """The folder of tests/cases that holds the block, its reduced size
    included (packet_buffer_small is a packet_buffer case)."""
    cases = sorted((path.name for path in (ROOT / "tests" / "cases").iterdir() if path.is_dir()),
                   key=len, reverse=True)
    for case in cases:
        if block == case or block.startswith(case + "_"):
            return case
    fail("no folder of tests/cases holds %s" % block)


def results_of(block, variant):
    found = sorted((ROOT / "build" / "flow" / block / "results").glob("*/%s" % block))
    if len(found) > 1:
        fail("results of %s under %d platforms" % (block, len(found)))
    if not found or not (found[0] / variant / "6_final.odb").is_file():
        fail("no final database of %s %s in build/flow/%s/results" % (block, variant, block))
    return found[0]


def own(block, path):
    """Files of signoff/ and designs/ named after another case are left out,
    so that a second block's files do not rerun this one."""
    case = case_of(block)
    others = [folder.name for folder in (ROOT / "tests" / "cases").iterdir()
              if folder.is_dir() and folder.name != case]
    return not any(path.name.startswith(other) for other in others if not case.startswith(other))


def inputs(block, variant):
    results = results_of(block, variant)
    variant_results = results / variant

    # The pending list counts by its rows of this block alone.
    files = [path for path in tree_files(ROOT / "signoff") if path.name != "pending"]
    files += tree_files(ROOT / "designs")
    files = [path for path in files if own(block, path)]
    files += tree_files(ROOT / "tests" / "cases" / case_of(block))
    files += tree_files(variant_results) + [results / "place" / "1_2_yosys.v"]
    return files


def pending_rows(block):
    path = ROOT / "signoff" / "pending"
    rows = path.read_text().splitlines() if path.is_file() else []
    names = [row.split(":", 1)[0] for row in rows]
    return [row for row, name in zip(rows, names) if name == block or name.startswith(block + "-")]


def stamp_of(block, variant, command):
    version = subprocess.run(["signoff", "--version"], capture_output=True, text=True)
    if version.returncode != 0:
        fail("signoff --version failed: %s" % version.stderr.strip())

    digest = hashlib.sha256()
    digest.update(version.stdout.encode())
    digest.update(" ".join(command).encode())
    digest.update("\n".join(pending_rows(block)).encode())
    for path in inputs(block, variant):
        digest.update(str(path.relative_to(ROOT)).encode())
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 22), b""):
                digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("--block", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--accept-fail", action="store_true",
                        help="exit 0 on a FAIL verdict, which is printed")
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    command = ["signoff", "run", arguments.config, "-D", "variant=%s" % arguments.variant,
               "--out", arguments.out]
    key = stamp_of(arguments.block, arguments.variant, command)
    command += ["-j", "%d" % arguments.jobs]

    # Same inputs as the last run
    stamp_file = out / STAMP
    stamp = json.loads(stamp_file.read_text()) if stamp_file.is_file() else {}
    if stamp.get("inputs") == key and (out / "report.json").is_file():
        print("signoff_run: %s up to date" % arguments.out)
        code = stamp["exit"]
    else:
        code = subprocess.run(command, cwd=ROOT).returncode
        if code in (0, 1) and (out / "report.json").is_file():
            stamp_file.write_text(json.dumps({"inputs": key, "exit": code}, indent=2) + "\n")

    if code in (0, 1) and (out / "report.json").is_file():
        verdict = json.loads((out / "report.json").read_text()).get("verdict")
        print("signoff_run: %s verdict %s" % (arguments.out, verdict))
        if code == 1 and arguments.accept_fail and verdict == "FAIL":
            return 0
    return code


if __name__ == "__main__":
    sys.exit(main())
