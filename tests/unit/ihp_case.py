# ------------------------------------------------------------------
# ihp_case.py  placed IHP reset case, its spec and its runs
# ------------------------------------------------------------------

import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from synthetic import REPO

CASE = REPO / "tests" / "cases" / "unit" / "ihp_resets"
BUILD = REPO / "build" / "tests" / "ihp_resets"
ERROR_LINE = re.compile(r"^scanstitch: error: (SS-\d{3}): (.*)$", re.MULTILINE)

# Flops of the case by the way their RESET_B is held in shift mode
TIED = ["a_tied_0", "a_tied_1", "a_tied_2", "b_tied_0", "b_tied_1", "b_tied_2"]
MUX = ["a_mux_0", "a_mux_1"]
OR = ["a_or_0", "a_or_1"]
ACTIVE = "a_active"
TIED_ACTIVE = "a_tied_active"
FREE = "a_free"
OPEN = "a_open"
NONSCAN = "n_plain"


def require_tools():
    for tool in ("openroad",):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not on PATH")
    if "FLOW_HOME" not in os.environ:
        pytest.fail("FLOW_HOME is not set")


def source_digest():
    digest = hashlib.sha256()
    for name in ("resets.v", "place.tcl"):
        digest.update((CASE / name).read_bytes())
    return digest.hexdigest()[:16]


def build():
    """The placed database, built once for each version of the netlist and script."""
    require_tools()
    out_dir = BUILD / source_digest()
    database = out_dir / "resets.odb"
    if database.is_file():
        return database
    staging = out_dir.with_name(f"{out_dir.name}.{os.getpid()}")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    result = subprocess.run(["openroad", "-exit", "-no_init", str(CASE / "place.tcl")], cwd=staging,
                            env=dict(os.environ, CASE_OUT_DIR=str(staging)), capture_output=True, text=True,
                            timeout=600)
    (staging / "place.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (staging / "resets.odb").is_file():
        pytest.fail(f"IHP reset case placement failed:\n{result.stdout[-3000:]}\n{result.stderr[-2000:]}")
    if out_dir.exists():
        shutil.rmtree(staging)
    else:
        staging.rename(out_dir)
    return database


# ------------------------------------------------------------------
# DFT spec
# ------------------------------------------------------------------

def write_spec(directory, replace=(), drop=(), extra=""):
    """Copy the case's spec into DIRECTORY with text replaced, lines dropped and text added."""
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    shutil.copytree(CASE / "sdc", directory / "sdc", dirs_exist_ok=True)
    text = (CASE / "resets.toml").read_text()
    for old, new in replace:
        assert old in text, f"{old!r} is not in the case's spec"
        text = text.replace(old, new)
    for key in drop:
        text, count = re.subn(rf"^{re.escape(key)}\s*=.*\n", "", text, flags=re.MULTILINE)
        assert count == 1, f"key {key} is not in the case's spec"
    path = directory / "resets.toml"
    path.write_text(text + extra)
    return path


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

def scanstitch(*args, timeout=900):
    env = dict(os.environ)
    env["PYTHONPATH"] = os.pathsep.join([str(REPO), env.get("PYTHONPATH", "")]).rstrip(os.pathsep)
    return subprocess.run([sys.executable, "-m", "scanstitch", *map(str, args)], cwd=REPO, env=env,
                          capture_output=True, text=True, timeout=timeout)


def plan(directory, spec, database=None, jobs=2):
    """Run plan on a copy of the placed case; returns (result, out folder)."""
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    copy = directory / "input.odb"
    shutil.copyfile(database or build(), copy)
    out = directory / "out"
    result = scanstitch("plan", "--spec", spec, "--db", copy, "--out", out, "--jobs", jobs)
    (directory / "plan.log").write_text(result.stdout + result.stderr)
    return result, out


def error_of(result):
    """(code, text) of the error line of a run that stopped on bad input."""
    assert result.returncode == 2, f"exit {result.returncode}, not 2:\n{result.stdout[-2000:]}\n{result.stderr[-3000:]}"
    found = ERROR_LINE.search(result.stderr)
    assert found, f"no error line in:\n{result.stderr[-3000:]}"
    return found.group(1), found.group(2)


def outputs(result, out):
    assert result.returncode in (0, 1), f"plan exited {result.returncode}:\n{result.stderr[-3000:]}"
    report = json.loads((out / "report.json").read_text())
    plan_data = json.loads((out / "plan.json").read_text())
    snapshot = json.loads((out / "snapshot.json").read_text())
    return report, plan_data, snapshot


def elements(plan_data):
    return {element["name"] if isinstance(element, dict) else element
            for chain in plan_data["chains"] for section in chain["sections"] for element in section["elements"]}


def openroad(script, directory, name):
    path = Path(directory) / f"{name}.tcl"
    path.write_text(script)
    result = subprocess.run(["openroad", "-exit", "-no_init", str(path)], cwd=directory,
                            capture_output=True, text=True, timeout=300)
    (Path(directory) / f"{name}.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, f"openroad {name} failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}"
    return result.stdout


DUMP = r"""
read_db {%s}
puts "DBU\t[[ord::get_db_block] getDbUnitsPerMicron]"
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  puts "INST\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      puts "PIN\t[$inst getName]\t[[$iterm getMTerm] getName]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
  }
}
"""


def dump(database, directory, name):
    """({instance: (master, x, y)}, {(instance, pin): net or '-'}) of a database, locations in microns."""
    out = openroad(DUMP % database, directory, name)
    instances, pins, units = {}, {}, None
    for line in out.splitlines():
        fields = line.split("\t")
        if fields[0] == "DBU" and len(fields) == 2:
            units = int(fields[1])
        elif fields[0] == "INST" and len(fields) == 5:
            assert units, "the database units were not printed first"
            instances[fields[1]] = (fields[2], int(fields[3]) / units, int(fields[4]) / units)
        elif fields[0] == "PIN" and len(fields) == 4:
            pins[(fields[1], fields[2])] = fields[3]
    assert instances, f"no instance read from {database}"
    return instances, pins


# ------------------------------------------------------------------
# Report search
# ------------------------------------------------------------------

def walk(value):
    """Every dictionary and list inside a JSON value."""
    yield value
    if isinstance(value, dict):
        for item in value.values():
            yield from walk(item)
    elif isinstance(value, list):
        for item in value:
            yield from walk(item)


def scalars(value):
    """Every string and number inside a JSON value, keys included."""
    if isinstance(value, dict):
        for key, item in value.items():
            yield key
            yield from scalars(item)
    elif isinstance(value, list):
        for item in value:
            yield from scalars(item)
    else:
        yield value
