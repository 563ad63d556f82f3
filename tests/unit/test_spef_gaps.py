# ------------------------------------------------------------------
# test_spef_gaps.py  nets that a SPEF lacks, listed by the sessions
# ------------------------------------------------------------------

import re
from concurrent.futures import ThreadPoolExecutor

import pytest

from synthetic import REPO, module

pytestmark = pytest.mark.openroad

TINY_SOURCE = REPO / "tests" / "cases" / "tiny"
SESSION_JOBS = 2

SPEF_SCRIPT = """\
read_db {%(database)s}
foreach path {%(liberty)s} {
  read_liberty $path
}
source {%(rc)s}
estimate_parasitics -placement -spef_file {%(spef)s}
"""

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


# ------------------------------------------------------------------
# SPEF with one net left out
# ------------------------------------------------------------------

def net_blocks(text):
    """(name, D_NET block) of every net, names read through the name map where there is one."""
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:text.index("*D_NET")], re.MULTILINE))
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.MULTILINE | re.DOTALL):
        token = match.group(1)
        yield names.get(token[1:], token) if token.startswith("*") else token, match.group(0)


def victim_net(text):
    """A net of the SPEF with a plain name and at least one load."""
    for name, block in net_blocks(text):
        if SIMPLE_NAME.match(name) and re.search(r"^\*I \S+ I\b", block, re.MULTILINE):
            return name
    pytest.fail("the SPEF holds no loaded net with a plain name")


def without_net(text, victim):
    blocks = [block for name, block in net_blocks(text) if name == victim]
    assert len(blocks) == 1, f"{victim} is in the SPEF {len(blocks)} times"
    return text.replace(blocks[0], "", 1)


def write_spef(timing, corner, database, directory):
    raw = directory / f"{corner['name']}.spef"
    script = directory / f"spef_{corner['name']}.tcl"
    script.write_text(SPEF_SCRIPT % {"database": database, "liberty": " ".join(corner["liberty"]),
                                     "rc": corner["rc"], "spef": raw})
    code, _, log_path = timing.run_one(timing.Session(f"spef_{corner['name']}", script, directory))
    assert code == 0 and raw.is_file(), f"SPEF session of {corner['name']} failed (log {log_path})"
    return raw


@pytest.fixture(scope="module")
def spef_cases(tiny_build, work_dir):
    """{case: parasitics table} of shift sessions on a full SPEF, on one without a net,
    and on that one with the net named as rewired."""
    timing = module("timing")
    spec = module("spec").load(TINY_SOURCE / "tiny.toml")
    database = tiny_build / "tiny.odb"
    directory = work_dir / "spef_gaps"
    directory.mkdir(exist_ok=True)

    snapshot = module("snapshot").load(module("snapshot").take(spec, database, directory / "snapshot.json", directory))
    elements, _ = module("classify").classify(snapshot, spec)
    pins = timing.chain_pins(elements)

    with ThreadPoolExecutor(max_workers=SESSION_JOBS) as pool:
        full = dict(zip([corner["name"] for corner in spec.corners],
                        pool.map(lambda corner: write_spef(timing, corner, database, directory), spec.corners)))
    victim = victim_net(full[spec.corners[0]["name"]].read_text())
    gapped = {}
    for name, path in full.items():
        gapped[name] = directory / f"{name}_gapped.spef"
        gapped[name].write_text(without_net(path.read_text(), victim))

    tables = {}
    for case, files, rewired in (("full", full, ()), ("gapped", gapped, ()), ("rewired", gapped, (victim,))):
        sessions = timing.timing_sessions(spec, database, pins, "shift", "propagated", "spef", directory, case,
                                          spef=files, rewired=rewired)
        with ThreadPoolExecutor(max_workers=SESSION_JOBS) as pool:
            outcomes = list(pool.map(timing.run_one, sessions))
        for session, (code, result, log_path) in zip(sessions, outcomes):
            assert code == 0 and result is not None, f"session {session.name} failed (log {log_path})"
        tables[case] = timing.parasitics_table([result for _, result, _ in outcomes])
    return victim, tables


# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

def test_full_spef_leaves_no_net_out(spef_cases):
    _, tables = spef_cases
    assert len(tables["full"]) == 2
    for row in tables["full"]:
        assert row["missing_from_spef"] == [] and row["unannotated_nets"] == [], row


def test_net_missing_from_spef_is_listed_and_timed_with_wire(spef_cases):
    victim, tables = spef_cases
    for row in tables["gapped"]:
        assert row["missing_from_spef"] == [victim], row
        assert row["unannotated_nets"] == [], row


def test_rewired_net_is_estimated_not_missing(spef_cases):
    victim, tables = spef_cases
    for row in tables["rewired"]:
        assert row["estimated_nets"] == [victim] and row["missing_from_spef"] == [], row


def test_missing_net_makes_findings(spef_cases):
    report = module("report")
    _, tables = spef_cases
    for case, status in (("full", "ok"), ("gapped", "findings"), ("rewired", "ok")):
        data = report.new_report("verify", "tiny")
        data["parasitics"] = tables[case]
        assert report.settle(data)["status"] == status, case
