# ------------------------------------------------------------------
# conftest.py  paths and a runner for the measure scripts
# ------------------------------------------------------------------

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
MEASURE = ROOT / "measure"
CASES = ROOT / "tests" / "cases" / "measure"

sys.path.insert(0, str(MEASURE))


class Result:
    def __init__(self, completed):
        self.code = completed.returncode
        self.output = completed.stdout
        self.errors = completed.stderr

    def __repr__(self):
        return f"exit {self.code}\n{self.output}\n{self.errors}"


@pytest.fixture
def measure():
    """Run a measure script in a fresh process, as the bars are judged."""

    def call(script, *arguments, timeout=900):
        command = [sys.executable, str(MEASURE / script)] + [str(argument) for argument in arguments]
        completed = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
        return Result(completed)

    return call


@pytest.fixture
def mini():
    return lambda name: CASES / name
