# ------------------------------------------------------------------
# conftest.py  fixtures of the stitcher unit and tiny-block tests
# ------------------------------------------------------------------

import hashlib
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
TESTS = Path(__file__).resolve().parent
TINY_SOURCE = REPO / "tests" / "cases" / "tiny"
BUILD = REPO / "build" / "tests"

for path in (str(REPO), str(TESTS)):
    if path not in sys.path:
        sys.path.insert(0, path)

from synthetic import module, write_spec  # noqa: E402


def pytest_configure(config):
    config.addinivalue_line("markers", "openroad: needs yosys and openroad on the tiny block")


# ------------------------------------------------------------------
# Synthetic cases
# ------------------------------------------------------------------

@pytest.fixture
def load_spec(tmp_path):
    """Load a unit DFT spec with the given chain count and extra TOML text."""
    def load(chains=2, extra="", directory=None):
        path = write_spec(directory or tmp_path / f"spec_{chains}", chains=chains, extra=extra)
        return module("spec").load(str(path))
    return load


@pytest.fixture
def load_snapshot(tmp_path):
    """Write a synthetic snapshot to disk and read it back through the checker."""
    counter = iter(range(1000))

    def load(snapshot):
        path = snapshot.write(tmp_path / f"snapshot_{next(counter)}.json")
        return module("snapshot").load(str(path))
    return load


# ------------------------------------------------------------------
# Tiny block
# ------------------------------------------------------------------

def require_tools():
    # A missing tool fails the test: a check that cannot run is never a pass.
    for tool in ("yosys", "openroad"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not on PATH")
    if "FLOW_HOME" not in os.environ:
        pytest.fail("FLOW_HOME is not set")


def source_digest():
    digest = hashlib.sha256()
    for path in sorted(TINY_SOURCE.rglob("*")):
        if path.is_file() and "__pycache__" not in path.parts:
            digest.update(str(path.relative_to(TINY_SOURCE)).encode())
            digest.update(path.read_bytes())
    return digest.hexdigest()[:16]


@pytest.fixture(scope="session")
def tiny_build():
    """Placed tiny databases, built once for each version of their sources."""
    require_tools()
    out_dir = BUILD / "tiny" / source_digest()
    if not (out_dir / "done").exists():
        staging = out_dir.with_name(f"{out_dir.name}.{os.getpid()}")
        shutil.rmtree(staging, ignore_errors=True)
        result = subprocess.run([sys.executable, str(TINY_SOURCE / "build.py"), str(staging)],
                                capture_output=True, text=True, timeout=900)
        if result.returncode != 0:
            pytest.fail(f"tiny block build failed:\n{result.stdout}\n{result.stderr}")
        if out_dir.exists():
            shutil.rmtree(staging)
        else:
            staging.rename(out_dir)
        for old in out_dir.parent.iterdir():
            if old != out_dir and "." not in old.name:
                shutil.rmtree(old, ignore_errors=True)
    return out_dir


@pytest.fixture(scope="session")
def work_dir():
    """Output folder of this session's tiny-block runs."""
    root = BUILD / "work"
    root.mkdir(parents=True, exist_ok=True)
    for old in root.iterdir():
        if old.is_dir() and time.time() - old.stat().st_mtime > 86400:
            shutil.rmtree(old, ignore_errors=True)
    path = root / f"session_{os.getpid()}"
    shutil.rmtree(path, ignore_errors=True)
    path.mkdir()
    return path
