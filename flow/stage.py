#!/usr/bin/env python3
# ------------------------------------------------------------------
# stage.py  content-hashed stage driver for the ORFS flow
# ------------------------------------------------------------------
"""Run a block through ORFS one stage at a time. A stage runs again only
when the content of its inputs changes: each stage hashes its input files,
its settings, the tool versions and the stamp of the stage before it, and
writes that hash into a stamp. Dates are never looked at."""

import argparse
import contextlib
import fcntl
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
BRANCH = "place"

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
# ORFS targets of each stage, and the variables that name its own input
# files. The config files and the stage before count for every stage.
ORFS_STAGES = {
    "synth": (["do-yosys-canonicalize", "do-yosys", "do-1_synth"],
              ["VERILOG_FILES", "VERILOG_INCLUDE_DIRS", "SDC_FILE"]),
    "floorplan": (["do-2_1_floorplan", "do-2_2_floorplan_macro", "do-2_3_floorplan_tapcell",
                   "do-2_4_floorplan_pdn", "do-2_floorplan", "do-2_floorplan.sdc"],
                  ["POST_FLOORPLAN_TCL", "MACRO_PLACEMENT_TCL", "LAYER_PARASITICS_FILE", "PDN_TCL",
                   "IO_CONSTRAINTS", "PIN_TABLE"]),
    "place": (["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp",
               "do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc"],
              ["LAYER_PARASITICS_FILE", "POST_DETAIL_PLACE_TCL"]),
    "cts": (["do-4_1_cts", "do-4_cts"],
            ["PRE_CTS_TCL", "POST_CTS_TCL", "FLOW_SDC_FILE", "LAYER_PARASITICS_FILE"]),
    "route": (["do-5_1_grt", "do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
              ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL", "PRE_DETAIL_ROUTE_TCL",
               "POST_DETAIL_ROUTE_TCL"]),
    "final": (["do-6_1_fill", "do-6_1_fill.sdc", "do-6_final.sdc", "do-6_report", "do-gds"],
              ["PRE_FINAL_REPORT_TCL", "POST_FINAL_REPORT_TCL"]),
}
OUTPUTS = {
    "synth": "1_synth.odb", "floorplan": "2_floorplan.odb", "place": "3_place.odb",
    "stitch": "3_place.odb", "cts": "4_cts.odb", "route": "5_route.odb", "final": "6_final.gds",
}
# A variant's repair after the tree and after global routing runs in a
# session of its own (orfs/scene_repair.tcl), between these ORFS targets.
# Global routing then leaves repair to it.
REPAIR_TCL = ROOT / "flow" / "orfs" / "scene_repair.tcl"
BUDGET_TCL = ROOT / "flow" / "orfs" / "repair_budgets.tcl"
REPAIR_FILES = [REPAIR_TCL, BUDGET_TCL, ROOT / "flow" / "orfs" / "scenes.tcl",
                ROOT / "flow" / "orfs" / "propagated.sdc"]
REPAIR_STEPS = {
    "cts":   (["do-4_1_cts"], "4_1_cts.odb", ["do-4_cts"], []),
    "route": (["do-5_1_grt"], "5_1_grt.odb",
              ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
              ["SKIP_INCREMENTAL_REPAIR=1"]),
}
BRANCH_STAGES = ["synth", "floorplan", "place"]
VARIANT_STAGES = ["stitch", "cts", "route", "final"]
# A block may name further input files of a stage in STAGE_INPUTS (for
# example FLOORPLAN_INPUTS), and may give its own stock stitch script with
# the kit's cells in STOCK_STITCH_TCL and the STITCH_* settings. A block
# that sets none of them is hashed as before they existed.
STAGE_INPUTS = {stage: "%s_INPUTS" % stage.upper() for stage in BRANCH_STAGES + VARIANT_STAGES}
STITCH_SETTINGS = ["STITCH_LIB_FILES", "STITCH_SCAN_MASTERS", "STITCH_SCAN_PINS",
                   "STITCH_BUFFER_MASTERS", "STITCH_BUFFER_PINS", "STITCH_TIE_MASTERS",
                   "STITCH_RC_FILE"]
QUERIED = sorted({name for _, names in ORFS_STAGES.values() for name in names}
                 | {"MAKEFILE_LIST", "DESIGN_NAME", "DESIGN_NICKNAME", "BLOCK_DONT_USE",
                    "WC_NLDM_LIB_FILES", "PLATFORM", "CORNERS", "STOCK_STITCH_TCL"}
                 | set(STAGE_INPUTS.values()) | set(STITCH_SETTINGS))


def fail(message):
    sys.exit("stage: error: %s" % message)


def digest(data):
    return hashlib.sha256(data).hexdigest()


def file_digest(path):
    path = Path(path)
    if not path.is_file():
        fail("input %s does not exist" % path)
    return digest(path.read_bytes())


# ------------------------------------------------------------------
# ORFS
# ------------------------------------------------------------------
class Block:
    def __init__(self, args):
        self.config = Path(args.config).resolve()
        self.spec_path = Path(args.dft).resolve()
        self.spec = tomllib.loads(self.spec_path.read_text())
        self.threads = args.threads
        self.extra = dict(item.split("=", 1) for item in args.set)
        self.values = self.query()
        self.name = self.values["DESIGN_NICKNAME"]
        self.work = ROOT / "build" / "flow" / self.name
        self.versions = self.tool_versions()

    def make_args(self, variant, threads):
        args = ["make", "-C", str(FLOW_HOME), "--no-print-directory",
                "DESIGN_CONFIG=%s" % self.config, "PROJECT_ROOT=%s" % ROOT,
                "FLOW_VARIANT=%s" % variant, "NUM_CORES=%d" % threads]
        if hasattr(self, "work"):
            args.append("WORK_HOME=%s" % self.work)
        if getattr(self, "values", None):
            args.append("DONT_USE_CELLS=%s" % self.values["BLOCK_DONT_USE"])
        args += ["%s=%s" % item for item in sorted(self.extra.items())]
        return args

    def query(self):
        command = self.make_args(BRANCH, 1) + ["print-%s" % name for name in QUERIED]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode:
            fail("make could not read %s:\n%s" % (self.config, result.stderr[-2000:]))
        values = {}
        for line in result.stdout.splitlines():
            match = re.match(r"^([A-Z_]+): ?(.*)$", line)
            if match and match.group(1) in QUERIED:
                values[match.group(1)] = match.group(2).strip()
        missing = [name for name in ("DESIGN_NAME", "DESIGN_NICKNAME", "BLOCK_DONT_USE")
                   if not values.get(name)]
        if missing:
            fail("%s sets no %s" % (self.config, ", ".join(missing)))
        return values

    def tool_versions(self):
        lines = []
        for command in (["openroad", "-version"], ["yosys", "-V"]):
            result = subprocess.run(command, capture_output=True, text=True)
            lines.append(result.stdout.strip())
        return lines

    def project_files(self, names):
        files = []
        for name in names:
            for word in self.values.get(name, "").split():
                path = Path(word)
                if path.is_absolute() and path.is_dir():
                    files += sorted(item.resolve() for item in path.iterdir() if item.is_file())
                elif path.is_absolute() and path.exists():
                    files.append(path.resolve())
        return sorted(set(files))

    def config_files(self):
        files = []
        for word in self.values["MAKEFILE_LIST"].split():
            path = Path(word) if Path(word).is_absolute() else FLOW_HOME / word
            if path.resolve().is_relative_to(ROOT):
                files.append(path.resolve())
        return files

    def results(self, variant):
        return self.work / "results" / self.values["PLATFORM"] / self.name / variant

    def logs(self, variant):
        return self.work / "logs" / self.values["PLATFORM"] / self.name / variant


# ------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------
class Stamps:
    def __init__(self, block, variant):
        self.folder = block.work / "stamps" / variant
        self.folder.mkdir(parents=True, exist_ok=True)

    def read(self, stage):
        path = self.folder / ("%s.json" % stage)
        return json.loads(path.read_text()) if path.exists() else None

    def write(self, stage, record):
        (self.folder / ("%s.json" % stage)).write_text(json.dumps(record, indent=2) + "\n")

    def drop(self, stage):
        (self.folder / ("%s.json" % stage)).unlink(missing_ok=True)


def stage_hash(stage, settings, files, upstream):
    manifest = {
        "stage": stage,
        "settings": settings,
        "files": {str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path):
                  file_digest(path) for path in files},
        "upstream": upstream,
    }
    return digest(json.dumps(manifest, sort_keys=True).encode()), manifest


# ------------------------------------------------------------------
# Detailed-routing slots
# ------------------------------------------------------------------
# A full-block detailed route takes about 17 GB, so three side by side
# exceed a 48 GiB machine. Every variant's detailed routing first takes
# one of ROUTE_SLOTS lock files under build/locks (two unless set; 0 sets
# no limit), whatever make's job count, and waits while all are held.
DETAILED_ROUTE_TARGET = "do-5_2_route"


def route_slot_count():
    value = os.environ.get("ROUTE_SLOTS", "2")
    if not re.fullmatch(r"[0-9]+", value):
        fail("ROUTE_SLOTS must be a whole number, not %r" % value)
    return int(value)


@contextlib.contextmanager
def route_slot(label, folder=None, slots=None, poll_s=10.0):
    """Hold one detailed-routing slot for the body of the with block."""
    slots = route_slot_count() if slots is None else slots
    if slots == 0:
        yield None
        return
    folder = Path(folder) if folder else ROOT / "build" / "locks"
    folder.mkdir(parents=True, exist_ok=True)
    waiting = False
    while True:
        for index in range(slots):
            handle = open(folder / ("route%d.lock" % index), "w")
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
            except BlockingIOError:
                handle.close()
                continue
            try:
                if waiting:
                    print("stage: %s took detailed-routing slot %d" % (label, index), flush=True)
                yield index
            finally:
                fcntl.flock(handle, fcntl.LOCK_UN)
                handle.close()
            return
        if not waiting:
            print("stage: %s waits for one of %d detailed-routing slots" % (label, slots),
                  flush=True)
            waiting = True
        time.sleep(poll_s)


def routing_slot_for(targets, label):
    """A slot when the targets hold detailed routing, else no limit."""
    if DETAILED_ROUTE_TARGET in targets:
        return route_slot(label)
    return contextlib.nullcontext()


def peak_memory_kb(log_folder, since):
    peak = 0
    for log in log_folder.glob("*.log"):
        if log.stat().st_mtime < since:
            continue
        for match in re.finditer(r"Peak memory: (\d+)KB", log.read_text(errors="replace")):
            peak = max(peak, int(match.group(1)))
    return peak


# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------
def stitch_script(block):
    """The stock stitch script and the files that its stage hashes."""
    script = block.values.get("STOCK_STITCH_TCL")
    if not script:
        return ROOT / "flow" / "stock_stitch.tcl", [
            ROOT / "flow" / name for name in
            ("stock_stitch.tcl", "stock_equivalent.tcl", "test_cell_lib.py", "orfs/layer_rc.tcl")]
    script = Path(script).resolve()
    missing = [name for name in STITCH_SETTINGS if not block.values.get(name)]
    if missing:
        fail("%s sets STOCK_STITCH_TCL but no %s" % (block.config, ", ".join(missing)))
    return script, [script, Path(block.values["STITCH_RC_FILE"]).resolve()]


def stitch_settings(block, variant, source):
    spec = block.spec
    stock = spec.get("stock", {})
    method = stock.get("method")
    if method not in ("execute_dft_plan", "equivalent"):
        fail("%s: [stock] method must be execute_dft_plan or equivalent" % block.spec_path)
    folder = block.work / "stitch" / variant
    folder.mkdir(parents=True, exist_ok=True)

    kit_lines = []
    if block.values.get("STOCK_STITCH_TCL"):
        liberty = block.values["STITCH_LIB_FILES"].split()
        kit_lines = [
            "set scan_masters {%s}" % block.values["STITCH_SCAN_MASTERS"],
            "set scan_pins {%s}" % block.values["STITCH_SCAN_PINS"],
            "set buffer_masters {%s}" % block.values["STITCH_BUFFER_MASTERS"],
            "set buffer_pins {%s}" % block.values["STITCH_BUFFER_PINS"],
            "set tie_masters {%s}" % block.values["STITCH_TIE_MASTERS"],
            "set rc_file %s" % block.values["STITCH_RC_FILE"],
        ]
    else:
        liberty = []
        for path in block.values["WC_NLDM_LIB_FILES"].split():
            name = Path(path).name
            if name.startswith("asap7sc7p5t_SEQ_"):
                patched = folder / name
                subprocess.run([sys.executable, str(ROOT / "flow" / "test_cell_lib.py"), path,
                                str(patched)], check=True)
                liberty.append(str(patched))
            else:
                liberty.append(path)
        liberty.append(str(FLOW_HOME / "platforms/asap7/lib/NLDM/fakeram7_256x32.lib"))

    functional = [str((block.spec_path.parent / sdc).resolve())
                  for sdc in spec["modes"]["functional"]]
    if len(functional) != 1:
        fail("the stock stitch reads exactly one functional SDC")
    chains = " ".join("{%s %s %s}" % (chain["name"], chain["scan_in"], chain["scan_out"])
                      for chain in spec["chain"])
    results = block.results(variant)
    lines = [
        "set liberty_files {%s}" % " ".join(liberty),
        "set input_odb %s" % source,
        "set output_odb %s" % (results / "3_place.odb"),
        "set functional_sdc %s" % functional[0],
        "set scandef_file %s" % (results / ("%s.scandef" % block.values["DESIGN_NAME"])),
        "set method %s" % method,
        "set max_length %d" % stock.get("max_length", 0),
        "set scan_enable %s" % spec["ports"]["scan_enable"],
        "set port_buffer_cell %s" % stock.get("port_buffer", ""),
        "set dont_use {%s}" % block.values["BLOCK_DONT_USE"],
        "set scan_in_pattern {%s}" % stock.get("scan_in_pattern", ""),
        "set scan_out_pattern {%s}" % stock.get("scan_out_pattern", ""),
        "set chains {%s}" % chains,
    ] + kit_lines
    path = folder / "settings.tcl"
    path.write_text("\n".join(lines) + "\n")
    return path, [Path(sdc) for sdc in functional]


def stock_stitch_inputs(spec):
    """The parts of a DFT spec that the stock stitch reads. Other settings
    (the stitcher's margins, corners and cells) leave base's stamps alone."""
    return {
        "stock":       spec.get("stock", {}),
        "scan_enable": spec["ports"]["scan_enable"],
        "chains":      [[chain["name"], chain["scan_in"], chain["scan_out"]] for chain in spec["chain"]],
        "functional":  spec["modes"]["functional"],
    }


def run_repair(block, variant, threads, repair_stage, name, sdc=None):
    """Stock timing repair of one stage in a session with a scene for each
    corner, after a session for each corner that places its port budgets."""
    results = block.results(variant)
    stem = Path(name).stem
    budget = "%s_budget_%%s.sdc" % stem
    scratch = results / ("%s.repaired.odb" % stem)
    corners = block.values["CORNERS"].split()
    for path in [scratch] + [results / (budget % corner) for corner in corners]:
        if path.exists():
            path.unlink()
    common = ["REPAIR_STAGE=%s" % repair_stage, "REPAIR_INPUT=%s" % name, "BUDGET_SDC=%s" % budget]
    if sdc:
        common.append("FLOW_SDC_FILE=%s" % Path(sdc).resolve())

    # make's run target pipes each session through tee, so its status is
    # lost: the file that a session writes is the proof that it finished.
    sessions = []
    for corner in corners:
        command = block.make_args(variant, 1) + common + [
            "run", "RUN_SCRIPT=%s" % BUDGET_TCL, "RUN_LOG_NAME_STEM=%s_budget_%s" % (stem, corner),
            "BUDGET_CORNER=%s" % corner]
        sessions.append(subprocess.Popen(command, stdout=subprocess.DEVNULL))
    for session in sessions:
        session.wait()
    missing = [corner for corner in corners if not (results / (budget % corner)).exists()]
    if missing:
        fail("%s %s %s budgets of %s not written, see %s" % (
            block.name, variant, repair_stage, ", ".join(missing), block.logs(variant)))

    command = block.make_args(variant, threads) + common + [
        "run", "RUN_SCRIPT=%s" % REPAIR_TCL, "RUN_LOG_NAME_STEM=%s_repair" % stem,
        "REPAIR_OUTPUT=%s" % scratch.name]
    subprocess.run(command, stdout=subprocess.DEVNULL)
    if not scratch.exists():
        fail("%s %s %s repair wrote no database, see %s" % (block.name, variant, repair_stage,
                                                            block.logs(variant)))
    scratch.replace(results / name)


def run_stitch(block, variant, threads, stitched):
    results = block.results(variant)
    results.mkdir(parents=True, exist_ok=True)
    logs = block.logs(variant)
    logs.mkdir(parents=True, exist_ok=True)
    branch = block.results(BRANCH)
    shutil.copyfile(branch / "3_place.sdc", results / "3_place.sdc")
    if stitched:
        shutil.copyfile(stitched, results / "3_place.odb")
        return
    settings, _ = stitch_settings(block, variant, branch / "3_place.odb")
    command = ["openroad", "-no_init", "-threads", str(threads), "-exit",
               str(stitch_script(block)[0])]
    environment = dict(os.environ, STITCH_SETTINGS=str(settings))
    with open(logs / "3_6_stitch.log", "w") as log:
        result = subprocess.run(["env", "time", "-f", "Peak memory: %MKB"] + command,
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        fail("stock stitch failed, see %s" % (logs / "3_6_stitch.log"))


# ------------------------------------------------------------------
# Driver
# ------------------------------------------------------------------
def run(block, variant, stages, threads, stitched, sdc):
    stamps = Stamps(block, variant)
    upstream = None
    if variant != BRANCH:
        branch_stamp = Stamps(block, BRANCH).read("place")
        if not branch_stamp:
            fail("the branch point of %s is not built" % block.name)
        upstream = branch_stamp["hash"]

    summary = {}
    stale = False
    for stage in stages:
        settings = {
            "variant": variant, "threads": threads, "versions": block.versions,
            "make": block.make_args(variant, threads)[3:],
        }
        files = list(block.config_files())
        if stage in ORFS_STAGES:
            files += block.project_files(ORFS_STAGES[stage][1])
        files += [path for path in block.project_files([STAGE_INPUTS[stage]]) if path not in files]
        if stage in REPAIR_STEPS and variant != BRANCH:
            files += REPAIR_FILES
            settings["repair"] = REPAIR_STEPS[stage]
        if stage == "stitch":
            if stitched:
                files.append(Path(stitched).resolve())
            else:
                files += stitch_script(block)[1]
                settings["stock_stitch"] = stock_stitch_inputs(block.spec)
                files += [(block.spec_path.parent / sdc).resolve()
                          for sdc in block.spec["modes"]["functional"]]
        if sdc:
            files.append(Path(sdc).resolve())
        value, manifest = stage_hash(stage, settings, files, upstream)

        output = block.results(variant) / OUTPUTS[stage]
        old = stamps.read(stage)
        if not stale and old and old["hash"] == value and output.exists():
            print("stage: %s %s %s is up to date" % (block.name, variant, stage), flush=True)
            summary[stage] = {key: old[key] for key in ("wall_s", "peak_kb")}
            upstream = value
            continue

        stale = True
        for later in stages[stages.index(stage):]:
            stamps.drop(later)
        print("stage: %s %s %s running" % (block.name, variant, stage), flush=True)
        start = time.time()
        if stage == "stitch":
            run_stitch(block, variant, threads, stitched)
            if sdc:
                shutil.copyfile(sdc, block.results(variant) / "3_place.sdc")
        else:
            # ORFS's do- targets carry no prerequisites, so a job server
            # handed down from a parallel make would run them side by side.
            steps = [(ORFS_STAGES[stage][0], [])]
            if stage in REPAIR_STEPS:
                before, repaired, after, extra = REPAIR_STEPS[stage]
                steps = [(before, extra), (repaired, None), (after, [])]
            for targets, extra in steps:
                if extra is None:
                    run_repair(block, variant, threads, "grt" if stage == "route" else stage,
                               targets, sdc)
                    continue
                command = block.make_args(variant, threads) + ["-j1"] + targets + extra
                if sdc:
                    command.append("FLOW_SDC_FILE=%s" % Path(sdc).resolve())
                with routing_slot_for(targets, "%s %s" % (block.name, variant)):
                    returncode = subprocess.run(command).returncode
                if returncode:
                    fail("%s %s %s failed, logs in %s" % (block.name, variant, stage,
                                                         block.logs(variant)))
        if not output.exists():
            fail("%s %s %s wrote no %s" % (block.name, variant, stage, output.name))
        record = {"hash": value, "manifest": manifest,
                  "wall_s": round(time.time() - start, 1),
                  "peak_kb": peak_memory_kb(block.logs(variant), start)}
        stamps.write(stage, record)
        summary[stage] = {key: record[key] for key in ("wall_s", "peak_kb")}
        upstream = value

    (block.work / ("%s.json" % variant)).write_text(json.dumps(summary, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the block's ORFS config.mk")
    parser.add_argument("--dft", required=True, help="the block's DFT spec")
    parser.add_argument("--variant", required=True,
                        help="place (the branch point), or a variant such as base or rerun")
    parser.add_argument("--until", help="last stage to run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stitched", help="stitched database that replaces the stock stitch")
    parser.add_argument("--sdc", help="SDC that replaces the flow SDC from the stitch on")
    parser.add_argument("--set", action="append", default=[], metavar="VAR=VALUE",
                        help="extra ORFS variable, part of every stage's hash")
    args = parser.parse_args()

    block = Block(args)
    stages = BRANCH_STAGES if args.variant == BRANCH else VARIANT_STAGES
    if args.until:
        if args.until not in stages:
            fail("%s has no stage %s" % (args.variant, args.until))
        stages = stages[:stages.index(args.until) + 1]
    run(block, args.variant, stages, args.threads, args.stitched, args.sdc)


if __name__ == "__main__":
    main()
