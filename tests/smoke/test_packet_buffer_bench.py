# ------------------------------------------------------------------
# test_packet_buffer_bench.py  smoke test of the packet buffer RTL
# ------------------------------------------------------------------

import shutil
import subprocess
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
SIM = REPO / "tests" / "cases" / "packet_buffer" / "Makefile.sim"


@pytest.mark.parametrize("size", ["full", "small"])
def test_bench_passes(size):
    assert shutil.which("verilator"), "verilator is not on PATH"
    result = subprocess.run(["make", "-f", str(SIM), size], cwd=REPO,
                            capture_output=True, text=True, timeout=1200)
    print(result.stdout[-3000:])
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(size)]
    assert len(verdicts) == 8 and all(line.endswith("BENCH PASS") for line in verdicts)
