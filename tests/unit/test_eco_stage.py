# ------------------------------------------------------------------
# test_eco_stage.py  routed hold stage of the tool variant flow
# ------------------------------------------------------------------

import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

import pytest

from synthetic import REPO

sys.path.insert(0, str(REPO / "flow"))
import stage  # noqa: E402
import tool_variant  # noqa: E402

STAGES = ["plan", "cts", "recheck", "grt", "hold", "route", "eco", "fill", "final"]
PARSER = Path("tests") / "cases" / "header_parser"
CONFIG = PARSER / "flow" / "config_small.mk"
DFT = PARSER / "dft" / "header_parser_small.toml"
COPIED = ["flow", "scanstitch", "bin", str(PARSER)]


# ------------------------------------------------------------------
# Stage list
# ------------------------------------------------------------------

def test_stages_in_order():
    assert tool_variant.STAGES == STAGES


def test_until_offers_the_stages_in_order():
    result = subprocess.run([sys.executable, str(REPO / "flow" / "tool_variant.py"), "--help"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    assert "{%s}" % ",".join(STAGES) in result.stdout, result.stdout


def test_stage_outputs():
    outputs = tool_variant.OUTPUTS
    assert outputs["grt"] == "5_1_grt_repaired.odb"
    assert outputs["hold"] == "5_1_grt.odb"
    assert outputs["route"] == "5_2_route_unfixed.odb"
    assert outputs["eco"] == "5_2_route.odb"
    assert outputs["fill"] == "5_route.odb"


# ------------------------------------------------------------------
# ORFS stand-in
# ------------------------------------------------------------------

# What each ORFS step reads and writes in the variant's results.
ORFS_STEPS = {
    "do-5_2_route":    ("5_1_grt.odb", "5_2_route.odb"),
    "do-5_3_fillcell": ("5_2_route.odb", "5_3_fillcell.odb"),
    "do-5_route":      ("5_3_fillcell.odb", "5_route.odb"),
    "do-5_route.sdc":  ("5_3_fillcell.odb", "5_route.sdc"),
}


class Orfs:
    """Answers the make calls of a stage as ORFS would, in one results folder."""

    def __init__(self, results):
        self.results = results
        self.targets = []
        self.others = []

    def run(self, command, *args, **kwargs):
        words = [str(word) for word in command]
        targets = [word for word in words if word.startswith("do-")]
        if not targets:
            self.others.append(words)
            return subprocess.CompletedProcess(words, 0, "", "")
        for target in targets:
            assert target in ORFS_STEPS, f"unexpected ORFS step {target}"
            source, output = ORFS_STEPS[target]
            assert (self.results / source).exists(), f"{target} runs before {source} exists"
            (self.results / output).write_text(f"{target} of {(self.results / source).read_text()}")
            self.targets.append(target)
        return subprocess.CompletedProcess(words, 0, "", "")


def fake_block(tmp_path):
    block = stage.Block.__new__(stage.Block)
    block.config = REPO / CONFIG
    block.spec_path = REPO / DFT
    block.spec = tomllib.loads(block.spec_path.read_text())
    block.threads = 1
    block.extra = {}
    block.values = {"DESIGN_NAME": "header_parser_small", "DESIGN_NICKNAME": "header_parser_small",
                    "BLOCK_DONT_USE": "", "PLATFORM": "ihp-sg13g2", "MAKEFILE_LIST": ""}
    block.name = "header_parser_small"
    block.work = tmp_path / "build" / "flow" / block.name
    block.versions = ["openroad", "yosys"]
    return block


@pytest.fixture
def orfs_variant(tmp_path, monkeypatch):
    monkeypatch.setenv("ROUTE_SLOTS", "0")
    variant = tool_variant.Variant(fake_block(tmp_path), 1)
    orfs = Orfs(variant.results)
    monkeypatch.setattr(tool_variant.subprocess, "run", orfs.run)
    return variant, orfs


def test_route_stage_keeps_the_unfixed_database(orfs_variant):
    variant, orfs = orfs_variant
    (variant.results / "5_1_grt.odb").write_text("hold pass routed")
    variant.run_stage("route")
    assert orfs.targets == ["do-5_2_route"]
    kept = variant.results / "5_2_route_unfixed.odb"
    assert kept.is_file(), "the route stage did not keep 5_2_route_unfixed.odb"
    assert kept.read_text() == "do-5_2_route of hold pass routed"


def test_fill_stage_finishes_routing_from_the_eco_database(orfs_variant):
    variant, orfs = orfs_variant
    (variant.results / "5_2_route_unfixed.odb").write_text("unfixed")
    (variant.results / "5_2_route.odb").write_text("eco")
    variant.run_stage("fill")
    assert orfs.targets == ["do-5_3_fillcell", "do-5_route", "do-5_route.sdc"]
    assert (variant.results / "5_route.odb").read_text() == "do-5_route of do-5_3_fillcell of eco"


# ------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------

# Runs the tool variant of the reduced parser in a copy of the project,
# with every stage replaced by one that writes its output, and prints the
# stages that ran and the stamps.
DRIVER = r"""
import json
import sys
from pathlib import Path
from types import SimpleNamespace

root = Path.cwd()
sys.path.insert(0, str(root / "flow"))
import stage as flow
import tool_variant

arguments = SimpleNamespace(config=sys.argv[1], dft=sys.argv[2], threads=1, set=[])
block = flow.Block(arguments)
block.extra = {**tool_variant.repair_settings(block), **block.extra}
block.values = block.query()
variant = tool_variant.Variant(block, 1)
(variant.branch).mkdir(parents=True, exist_ok=True)
(variant.branch / "3_place.odb").write_text("branch")
flow.Stamps(block, flow.BRANCH).write("place", {"hash": "branch"})

ran = []
def run_stage(name):
    ran.append(name)
    (variant.results / tool_variant.OUTPUTS[name]).write_text(name)
variant.run_stage = run_stage
tool_variant.run(variant, tool_variant.STAGES)

stamps = flow.Stamps(block, variant.name)
print("DRIVER " + json.dumps({"ran": ran, "stamps": {name: stamps.read(name) for name in tool_variant.STAGES}}))
"""


def copy_project(target):
    for name in COPIED:
        shutil.copytree(REPO / name, target / name, ignore=shutil.ignore_patterns("__pycache__"))
    return target


def drive(root):
    result = subprocess.run([sys.executable, "-c", DRIVER, str(root / CONFIG), str(root / DFT)], cwd=root,
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    lines = [line for line in result.stdout.splitlines() if line.startswith("DRIVER ")]
    assert len(lines) == 1, result.stdout[-3000:]
    return json.loads(lines[0][len("DRIVER "):])


def platform_value(root, name):
    command = ["make", "-C", str(stage.FLOW_HOME), "--no-print-directory", f"DESIGN_CONFIG={root / CONFIG}",
               f"PROJECT_ROOT={root}", "FLOW_VARIANT=place", "NUM_CORES=1",
               f"WORK_HOME={root / 'build' / 'query'}", f"print-{name}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr[-3000:]
    match = re.search(rf"^{name}: ?(.*)$", result.stdout, re.MULTILINE)
    assert match and match.group(1).strip(), f"the reduced parser's config gives no {name}"
    return Path(match.group(1).strip())


def test_eco_stage_is_stamped_on_its_inputs(tmp_path):
    if shutil.which("make") is None or not (stage.FLOW_HOME / "Makefile").is_file():
        pytest.fail("ORFS make is not available, so the block cannot be read")
    root = copy_project(tmp_path / "project")
    first = drive(root)
    assert first["ran"] == STAGES
    stamps = first["stamps"]
    eco = stamps["eco"]
    assert eco and eco["manifest"]["stage"] == "eco", "the eco stage wrote no stamp"
    assert eco["manifest"]["upstream"] == stamps["route"]["hash"]
    assert stamps["fill"]["manifest"]["upstream"] == eco["hash"]

    # The pass, the DFT spec, the kit's extraction rules and a script of its own
    files = eco["manifest"]["files"]
    assert "scanstitch/cli.py" in files and str(DFT) in files, sorted(files)[:20]
    rules = platform_value(root, "RCX_RULES").resolve()
    assert any(Path(name).is_absolute() and Path(name).resolve() == rules for name in files), \
        f"the eco stamp does not hash {rules}"
    earlier = set(stamps["hold"]["manifest"]["files"])
    own = sorted(name for name in files if name not in earlier and name.startswith("flow/"))
    assert own, "the eco stage hashes no flow file of its own"

    # Unchanged inputs run nothing, and a change to its own script runs it
    # and the stages after it
    assert drive(root)["ran"] == []
    with open(root / own[0], "a") as script:
        script.write("\n")
    again = drive(root)
    assert again["ran"] == ["eco", "fill", "final"], again["ran"]
    assert again["stamps"]["eco"]["hash"] != eco["hash"]
    assert again["stamps"]["route"]["hash"] == stamps["route"]["hash"]


# ------------------------------------------------------------------
# Replay target
# ------------------------------------------------------------------

def make_database():
    result = subprocess.run(["make", "-pRrq", "-f", "Makefile"], cwd=REPO, capture_output=True, text=True,
                            timeout=120)
    assert "flow/tool.mk" in result.stdout, "make read no flow/tool.mk"
    return result.stdout


def recipe(database, target):
    """Prerequisites and recipe lines of one target in make's printed database."""
    match = re.search(rf"^{re.escape(target)}:(.*)\n((?:#.*\n)*)((?:\t.*\n)*)", database, re.MULTILINE)
    assert match, f"make has no target {target}"
    return match.group(1).split(), [line.strip() for line in match.group(3).splitlines()]


def test_eco_replay_target_for_every_tool_variant():
    database = make_database()
    blocks = sorted(set(re.findall(r"^flow-(\w+)-tool:", database, re.MULTILINE)))
    assert {"packet_buffer", "header_parser"} <= set(blocks), blocks
    for block in blocks:
        prerequisites, lines = recipe(database, f"replay-{block}-eco")
        # The variant runs to the eco stage at least, either whole or with --until eco.
        to_eco = [line for line in lines if "TOOL_VARIANT" in line and "--until eco" in line]
        assert f"flow-{block}-tool" in prerequisites or to_eco, (prerequisites, lines)
        replay = [line for line in lines if "scanstitch replay" in line]
        assert len(replay) == 1, lines
        assert "5_2_route_unfixed.odb" in replay[0] and "--drop" not in replay[0], replay[0]
        compare = [line for line in lines if "measure/replay_compare.py" in line]
        assert len(compare) == 1 and "--reference" in compare[0], lines
