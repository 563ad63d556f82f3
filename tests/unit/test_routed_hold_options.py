# ------------------------------------------------------------------
# test_routed_hold_options.py  input errors of the routed hold pass
# ------------------------------------------------------------------

import hashlib
import os
import re
import subprocess
import sys

import pytest

from synthetic import REPO

TINY_SPEC = REPO / "tests" / "cases" / "tiny" / "tiny.toml"
ERROR_LINE = re.compile(r"^scanstitch: error: (SS-\d{3}): (.*)$", re.MULTILINE)


def scanstitch(*args):
    env = dict(os.environ)
    env["PYTHONPATH"] = os.pathsep.join([str(REPO), env.get("PYTHONPATH", "")]).rstrip(os.pathsep)
    return subprocess.run([sys.executable, "-m", "scanstitch", *map(str, args)], cwd=REPO, env=env,
                          capture_output=True, text=True, timeout=120)


@pytest.fixture
def inputs(tmp_path):
    """A stand-in database, SCANDEF and one SPEF a corner of the tiny spec."""
    database = tmp_path / "routed.odb"
    database.write_bytes(b"not read before the option checks")
    scandef = tmp_path / "tiny.scandef"
    scandef.write_text("VERSION 5.8 ;\nDESIGN tiny ;\nSCANCHAINS 0 ;\nEND SCANCHAINS\nEND DESIGN\n")
    spef = {name: tmp_path / f"{name}.spef" for name in ("slow", "fast")}
    for path in spef.values():
        path.write_text("*SPEF \"IEEE 1481-1998\"\n")
    return database, scandef, spef


def run_case(tmp_path, inputs, options):
    database, scandef, _ = inputs
    before = hashlib.sha256(database.read_bytes()).hexdigest()
    out = tmp_path / "out"
    result = scanstitch("recheck", "--spec", TINY_SPEC, "--db", database, "--scandef", scandef, "--out", out,
                        *options)
    assert result.returncode == 2, f"exit {result.returncode}:\n{result.stderr[-2000:]}"
    found = ERROR_LINE.search(result.stderr)
    assert found, result.stderr[-2000:]
    assert hashlib.sha256(database.read_bytes()).hexdigest() == before
    assert not (out / "tiny.odb").exists()
    return found.group(1), found.group(2)


def spef_options(spef, names=("slow", "fast")):
    return [word for name in names for word in ("--spef", f"{name}={spef[name]}")]


def test_spef_without_hold_only(tmp_path, inputs):
    code, text = run_case(tmp_path, inputs, spef_options(inputs[2]))
    assert code == "SS-113" and "--hold-only" in text


def test_corner_without_spef(tmp_path, inputs):
    code, text = run_case(tmp_path, inputs, ["--hold-only"] + spef_options(inputs[2], ("slow",)))
    assert code == "SS-102" and "fast" in text


def test_spef_of_unknown_corner(tmp_path, inputs):
    options = ["--hold-only"] + spef_options(inputs[2]) + ["--spef", f"typical={inputs[2]['slow']}"]
    code, text = run_case(tmp_path, inputs, options)
    assert code == "SS-102" and "typical" in text


def test_missing_spef_file(tmp_path, inputs):
    inputs[2]["fast"].unlink()
    code, text = run_case(tmp_path, inputs, ["--hold-only"] + spef_options(inputs[2]))
    assert code == "SS-102" and "fast" in text


def test_spef_option_without_corner(tmp_path, inputs):
    code, text = run_case(tmp_path, inputs, ["--hold-only", "--spef", str(inputs[2]["slow"])])
    assert code == "SS-102" and "CORNER=FILE" in text
