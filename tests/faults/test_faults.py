# ------------------------------------------------------------------
# test_faults.py  every planted fault must be caught
# ------------------------------------------------------------------

import os
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import plant  # noqa: E402
from operators import OPERATORS  # noqa: E402

ROWS = plant.load_rows()
CONSTRAINT_POOLS = {"constraints", "block", "parser"}
BLOCK_CONFTEST = Path(__file__).resolve().parents[1] / "block" / "conftest.py"


def test_fault_table_rows():
    ids = [row["id"] for row in ROWS]
    assert len(ids) == len(set(ids)), "row ids must be unique"
    for row in ROWS:
        assert row["operator"] in OPERATORS, f"{row['id']} names an unlisted operator"
        assert row["pool"] in plant.draw.POOLS, f"{row['id']} names an unknown pool"
        assert row["replacement"] != row["anchor"], f"{row['id']} changes nothing"
    active = [row for row in ROWS if not row.get("equivalent")]
    assert len(active) >= 3, "at least three faults must be planted"
    assert any(row["pool"] in CONSTRAINT_POOLS for row in active), "one fault must be in constraints or settings"


def build_needed(request, rows):
    """Branch points that the rows' checks read. Where the block suite runs
    in this session, its own branch job builds them and this waits for it,
    since two builds in one folder would clash."""
    loaded = [plugin for plugin in request.config.pluginmanager.get_plugins()
              if getattr(plugin, "__file__", None) and Path(plugin.__file__).resolve() == BLOCK_CONFTEST]
    for block in sorted({plant.draw.POOLS[row["pool"]].get("needs") for row in rows} - {None}):
        if loaded:
            loaded[0].branch_point(block)
            continue
        threads = os.environ.get("FLOW_THREADS", "5")
        result = subprocess.run(["make", "-C", str(plant.REPO), "flow-%s-place" % block, "FLOW_THREADS=%s" % threads],
                                capture_output=True, text=True)
        if result.returncode:
            pytest.fail("the branch point of %s did not build:\n%s" % (block, result.stdout[-3000:]), pytrace=False)


@pytest.fixture(scope="session")
def verdicts(request):
    # Only the rows selected in this session are planted, side by side.
    selected = {item.callspec.params["row_id"] for item in request.session.items
                if hasattr(item, "callspec") and "row_id" in item.callspec.params}
    rows = [row for row in ROWS if row["id"] in selected]
    build_needed(request, [row for row in rows if not row.get("equivalent")])
    workers = int(os.environ.get("FAULTS_WORKERS", "2"))
    return {verdict.row: verdict for verdict in plant.run(rows, workers=workers)}


@pytest.mark.parametrize("row_id", [row["id"] for row in ROWS])
def test_fault_caught(row_id, verdicts):
    verdict = verdicts[row_id]
    if verdict.status == "equivalent":
        pytest.skip(f"{row_id} is equivalent: {verdict.detail}")
    assert verdict.status == "caught", verdict.line()
