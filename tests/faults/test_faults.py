# ------------------------------------------------------------------
# test_faults.py  every planted fault must be caught
# ------------------------------------------------------------------

import os
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import plant  # noqa: E402
from operators import OPERATORS  # noqa: E402

ROWS = plant.load_rows()
CONSTRAINT_POOLS = {"constraints", "block"}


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


@pytest.fixture(scope="session")
def verdicts(request):
    # Only the rows selected in this session are planted, side by side.
    selected = {item.callspec.params["row_id"] for item in request.session.items
                if hasattr(item, "callspec") and "row_id" in item.callspec.params}
    rows = [row for row in ROWS if row["id"] in selected]
    workers = int(os.environ.get("FAULTS_WORKERS", "2"))
    return {verdict.row: verdict for verdict in plant.run(rows, workers=workers)}


@pytest.mark.parametrize("row_id", [row["id"] for row in ROWS])
def test_fault_caught(row_id, verdicts):
    verdict = verdicts[row_id]
    if verdict.status == "equivalent":
        pytest.skip(f"{row_id} is equivalent: {verdict.detail}")
    assert verdict.status == "caught", verdict.line()
