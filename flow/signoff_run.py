#!/usr/bin/env python3
# ------------------------------------------------------------------
# signoff_run.py  signoff run, repeated only when its inputs change
# ------------------------------------------------------------------
"""Run `signoff run CONFIG -D variant=VARIANT` into OUT, unless OUT already
holds a report of a run whose inputs had the same content: the sign-off
configuration with its includes and the block's pending rows, the design
file, every project file that these name with the other files of its
folder, the variant's results and the synthesized netlist, and the
signoff release. The exit code of that run is given again. Files that
signoff does not read, such as the DFT spec, leave the stamp alone.

With --accept-fail a run that reached a verdict counts as done, FAIL
included, since the run records and bar measurements that follow judge
its figures; the verdict is printed."""

import argparse
import hashlib
import json
import subprocess
import sys
import tomllib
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


def named_files(value, variables, found):
    """Every file of the project that a configuration value names, a folder
    standing for the files under it and * for any name."""
    if isinstance(value, dict):
        for item in value.values():
            named_files(item, variables, found)
    elif isinstance(value, list):
        for item in value:
            named_files(item, variables, found)
    elif isinstance(value, str):
        text = value
        for name, setting in variables.items():
            text = text.replace("$" + name, str(setting))
        # A path names a folder of the project, which a glob over signal
        # or clock names ("scan_in*", "*") never does.
        if "$" in text or "\n" in text or "/" not in text or Path(text).is_absolute():
            return
        for path in (sorted(ROOT.glob(text)) if "*" in text else [ROOT / text]):
            if path.is_file():
                found.add(path)
            elif path.is_dir() and path.resolve().is_relative_to(ROOT):
                found.update(tree_files(path))


def sourced_files(path):
    """Project files that an SDC sources, each as signoff reads it."""
    found = set()
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "source":
            target = (ROOT / words[1]) if not Path(words[1]).is_absolute() else Path(words[1])
            if target.is_file() and target.resolve().is_relative_to(ROOT):
                found.add(target)
    return found


def inputs(block, variant, config):
    """What signoff reads for a variant: its configuration with every file
    that it includes, the design file and every file that these name, the
    files that their SDCs source, and the variant's results."""
    results = results_of(block, variant)
    variables = {"variant": variant}
    found = set()
    queue = [ROOT / config]
    seen = set()
    while queue:
        path = queue.pop()
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            fail("signoff configuration %s does not exist" % path.relative_to(ROOT))
        found.add(path)
        if path.suffix == ".toml":
            data = tomllib.loads(path.read_text())
            variables = {**{key: value for key, value in data.get("vars", {}).items()}, **variables}
            named = set()
            named_files({key: value for key, value in data.items() if key != "include"}, variables, named)
            found |= named
            for item in data.get("include", []):
                queue.append(ROOT / item.replace("$variant", variant))
            if "design" in data:
                queue.append(ROOT / data["design"])
        elif path.suffix == ".json":
            named = set()
            named_files(json.loads(path.read_text()), variables, named)
            found |= named
    for path in list(found):
        if path.suffix in (".sdc", ".tcl"):
            found |= sourced_files(path)

    # A named source brings the files of its folder, which its bench, flow
    # configuration or SDC may read beside it (the kit models of tb/, the
    # common.mk that config.mk includes), but no other folder of the case,
    # such as the DFT spec's.
    cases = ROOT / "tests" / "cases"
    for path in list(found):
        if path.resolve().is_relative_to(cases):
            found |= {item for item in path.parent.iterdir() if item.is_file()}
    found |= set(tree_files(results / variant))
    found.add(results / "place" / "1_2_yosys.v")
    return sorted(found)


def pending_rows(block):
    path = ROOT / "signoff" / "pending"
    rows = path.read_text().splitlines() if path.is_file() else []
    names = [row.split(":", 1)[0] for row in rows]
    return [row for row, name in zip(rows, names) if name == block or name.startswith(block + "-")]


def stamp_of(block, variant, config, command):
    version = subprocess.run(["signoff", "--version"], capture_output=True, text=True)
    if version.returncode != 0:
        fail("signoff --version failed: %s" % version.stderr.strip())

    digest = hashlib.sha256()
    digest.update(version.stdout.encode())
    digest.update(" ".join(command).encode())
    digest.update("\n".join(pending_rows(block)).encode())
    for path in inputs(block, variant, config):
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
    key = stamp_of(arguments.block, arguments.variant, arguments.config, command)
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
