#!/usr/bin/env python3
# ------------------------------------------------------------------
# tool_variant.py  the stitcher's own variant of a block flow
# ------------------------------------------------------------------
"""Run the tool variant of a block from its branch point, with the
stitcher's three passes between the ORFS stages. Stages are stamped as
flow/stage.py stamps them and run again only when the content of their
inputs changes."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import stage as flow  # noqa: E402

ROOT = flow.ROOT
SCANSTITCH = ROOT / "bin" / "scanstitch"
REPAIR_SDC = ROOT / "flow" / "orfs" / "tool_repair.sdc"
HOLD_ROUTE_TCL = ROOT / "flow" / "orfs" / "tool_hold_route.tcl"
REPAIR_HOOK_TCL = ROOT / "flow" / "orfs" / "tool_repair_hook.tcl"
ECO_EXTRACT_TCL = ROOT / "flow" / "orfs" / "eco_extract.tcl"
ECO_ROUTE_TCL = ROOT / "flow" / "orfs" / "eco_route.tcl"
ECO_ANTENNAS_TCL = ROOT / "flow" / "orfs" / "eco_antennas.tcl"
# Routes of the routed hold pass's list after its first that may each name
# pins without an access point (DRT-1231)
ECO_ACCESS_ROUNDS = 4

# IHP's extraction rules are nominal, so each corner's SPEF scales their
# capacitance by the spread that signoff applies to them: up at the slow
# corner, down at the fast one. Other kits' rules are taken as they are.
CAPACITANCE_SPREAD = {"ihp-sg13g2": {"slow": 1.12, "fast": 0.88}}

# ASAP7's LEF gives no cut resistance, so the extraction takes signoff's
# own values (ohms a cut) where the LEF is silent.
CUT_RESISTANCE = {"asap7": "V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3"}

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
# The file each stage leaves in the variant's results. ORFS writes
# 5_1_grt.odb in the grt stage, which keeps it as 5_1_grt_repaired.odb,
# and the hold stage writes 5_1_grt.odb anew with its own cells routed.
# Likewise the route stage keeps ORFS's 5_2_route.odb as
# 5_2_route_unfixed.odb, and the eco stage writes 5_2_route.odb anew.
OUTPUTS = {
    "plan":    "3_place.odb",
    "cts":     "4_1_cts.odb",
    "recheck": "4_cts.odb",
    "grt":     "5_1_grt_repaired.odb",
    "hold":    "5_1_grt.odb",
    "route":   "5_2_route_unfixed.odb",
    "eco":     "5_2_route.odb",
    "fill":    "5_route.odb",
    "final":   "6_final.gds",
}
STAGES = list(OUTPUTS)
ORFS_TARGETS = {
    "cts":   ["do-4_1_cts"],
    "grt":   ["do-5_1_grt"],
    "route": ["do-5_2_route"],
    "fill":  ["do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
    "final": flow.ORFS_STAGES["final"][0],
}
ORFS_INPUTS = {
    "cts":   flow.ORFS_STAGES["cts"][1],
    "grt":   ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL"],
    "route": ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL"],
    "eco":   ["FASTROUTE_TCL"],
    "final": flow.ORFS_STAGES["final"][1],
}


def fail(message):
    sys.exit("tool_variant: error: %s" % message)


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def extraction_rules(block):
    # Read apart from the branch's query, so that the other stages' hashes stay as they were.
    command = block.make_args(flow.BRANCH, 1) + ["print-RCX_RULES"]
    result = subprocess.run(command, capture_output=True, text=True)
    match = re.search(r"^RCX_RULES: ?(.*)$", result.stdout, re.MULTILINE)
    if result.returncode or not match or not Path(match.group(1).strip()).is_file():
        fail("%s gives no RCX_RULES file for the eco stage's extraction" % block.config)
    return Path(match.group(1).strip()).resolve()

def spec_files(spec_path, spec):
    """The DFT spec and the project files it names."""
    folder = spec_path.parent
    names = [sdc for mode in spec["modes"].values() for sdc in mode]
    names += [corner["rc"] for corner in spec.get("corner", []) if corner.get("rc")]
    files = [spec_path]
    for name in names:
        path = (folder / os.path.expandvars(name)).resolve()
        if path.is_relative_to(ROOT):
            files.append(path)
    return files


def stitcher_files():
    files = [path for path in (ROOT / "scanstitch").rglob("*") if path.suffix in (".py", ".tcl")]
    return sorted(files) + [SCANSTITCH]


def platform_script(block):
    """The platform's own PLATFORM_TCL, which the repair hook sources first."""
    command = block.make_args(flow.BRANCH, 1) + ["print-PLATFORM_TCL"]
    result = subprocess.run(command, capture_output=True, text=True)
    match = re.search(r"^PLATFORM_TCL: ?(.*)$", result.stdout, re.M)
    if result.returncode or not match:
        fail("make could not give PLATFORM_TCL of %s:\n%s" % (block.config, result.stderr[-2000:]))
    return match.group(1).strip()


def repair_settings(block):
    """ORFS variables that keep the stock repair off the scan links."""
    cell_pins = []
    for cell in block.spec["scan_cell"]:
        cell_pins += [cell["masters"], cell["clock"], cell["scan_in"], cell["scan_enable"]]
    return {
        "FLOW_SDC_FILE":    str(REPAIR_SDC),
        "SCAN_REPAIR_SDC":  block.values["SDC_FILE"],
        "SCAN_CELL_PINS":   " ".join(cell_pins),
        "SCAN_LOCKUP_PINS": "scanstitch_lockup_* %s" % block.spec["cells"]["latch_pins"]["data"],
        "SCAN_OUT_PORTS":   " ".join(chain["scan_out"] for chain in block.spec["chain"]),
        "PLATFORM_TCL":     str(REPAIR_HOOK_TCL),
        "STOCK_PLATFORM_TCL": platform_script(block),
    }


def corner_spef(text, role, platform):
    """One corner's SPEF from the extracted text, as signoff writes it."""
    if "*D_NET" not in text or "*C_UNIT 1 PF" not in text:
        fail("the extracted SPEF holds no routed net or no *C_UNIT 1 PF line")
    scale = CAPACITANCE_SPREAD.get(platform, {}).get(role, 1.0)
    text = text.replace("*C_UNIT 1 PF", "*C_UNIT %g PF" % scale, 1)
    # The layout is flat, so a slash in a name map entry belongs to the
    # name, and the reader would take it for a hierarchy divider.
    if re.search(r"^\*\d+ \S*[^\\\s]/", text[:text.index("*D_NET")], re.M):
        text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
    return text


def routed_lengths(path):
    """{net: routed length in um} from the NETS section of a DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    lengths = {}
    for block in body.split(" ;\n"):
        head = block.find("- ")
        if head < 0:
            continue
        block = block[head:]
        name = block.split()[1]
        total = 0
        for path_text in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            point = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path_text):
                x = point[0] if x == "*" else int(x)
                y = point[1] if y == "*" else int(y)
                if point is not None:
                    total += abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
        lengths[name] = total / units
    return lengths


def rerouted_nets(before, after, rewired):
    """{net, before_um, after_um} of every net that the list did not rewire and whose routed length changed."""
    old, new = routed_lengths(before), routed_lengths(after)
    touched = set(rewired) | {name.replace("\\", "") for name in rewired}
    return [{"net": name, "before_um": old[name], "after_um": new[name]}
            for name in sorted(old) if name in new and name not in touched
            and name.replace("\\", "") not in touched and abs(old[name] - new[name]) > 1e-3]


def differing_cells(planned, replayed):
    """Names of added cells that one list lacks or that moved by more than 1 nm."""
    planned = {cell["name"]: cell["location"] for cell in planned}
    replayed = {cell["name"]: cell["location"] for cell in replayed}
    return sorted(name for name in planned.keys() | replayed.keys()
                  if name not in planned or name not in replayed
                  or any(abs(a - b) > 1e-3 for a, b in zip(planned[name], replayed[name])))


# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------
class Variant:
    def __init__(self, block, threads, name="tool", seed=None):
        self.block = block
        self.threads = threads
        self.name = name
        self.seed = seed
        self.design = block.values["DESIGN_NAME"]
        self.branch = block.results(flow.BRANCH)
        self.results = block.results(name)
        self.logs = block.logs(name)
        self.reports = block.work / "reports" / block.values["PLATFORM"] / block.name / name
        self.stitcher = block.work / ("scanstitch" if name == "tool" else "scanstitch_%s" % name)
        for folder in (self.results, self.logs, self.reports, self.stitcher):
            folder.mkdir(parents=True, exist_ok=True)

    def timed(self, command, log_name, environment=None):
        with open(self.logs / log_name, "w") as log:
            result = subprocess.run(["env", "time", "-f", "Peak memory: %MKB"] + command, cwd=ROOT,
                                    env=environment, stdout=log, stderr=subprocess.STDOUT)
        return result.returncode

    def make(self, stage, extra=()):
        # ORFS's do- targets carry no prerequisites, so a job server handed
        # down from a parallel make would run a stage's steps side by side.
        command = self.block.make_args(self.name, self.threads) + ["-j1"] + ORFS_TARGETS[stage] + list(extra)
        with flow.routing_slot_for(ORFS_TARGETS[stage], "%s %s" % (self.block.name, self.name)):
            returncode = subprocess.run(command).returncode
        if returncode:
            fail("%s %s %s failed, logs in %s" % (self.block.name, self.name, stage, self.logs))

    def scanstitch(self, stage, command, out, *options):
        """Run one stitcher pass; findings (exit 1) are reported and the flow goes on."""
        arguments = [str(SCANSTITCH), command, "--spec", str(self.block.spec_path), *map(str, options),
                     "--out", str(out), "--jobs", str(self.threads)]
        log_name = "scanstitch_%s.log" % stage
        code = self.timed(arguments, log_name)
        if code not in (0, 1):
            fail("scanstitch %s exited with %d, see %s" % (command, code, self.logs / log_name))
        report = json.loads((out / "report.json").read_text())
        print("tool_variant: %s" % (out / "report.txt").read_text().splitlines()[0], flush=True)
        return report["status"]

    def plan(self):
        out = self.stitcher / "plan"
        seed = ("--seed", self.seed) if self.seed else ()
        status = self.scanstitch("plan", "plan", out, "--db", self.branch / "3_place.odb", *seed)
        shutil.copyfile(out / ("%s.odb" % self.design), self.results / "3_place.odb")
        shutil.copyfile(REPAIR_SDC, self.results / "3_place.sdc")
        return status

    def recheck(self):
        out = self.stitcher / "cts"
        status = self.scanstitch("recheck", "recheck", out, "--db", self.results / "4_1_cts.odb",
                                 "--scandef", self.stitcher / "plan" / ("%s.scandef" % self.design))
        shutil.copyfile(out / ("%s.odb" % self.design), self.results / "4_cts.odb")
        shutil.copyfile(out / ("%s.scandef" % self.design), self.results / ("%s.scandef" % self.design))
        return status

    # Repair after the tree and after global routing runs as in base, in a
    # session with a scene for each corner.
    def cts(self):
        self.make("cts")
        flow.run_repair(self.block, self.name, self.threads, "cts", "4_1_cts.odb")

    def grt(self):
        self.make("grt", flow.REPAIR_STEPS["route"][3])
        flow.run_repair(self.block, self.name, self.threads, "grt", "5_1_grt.odb")
        (self.results / "5_1_grt.odb").replace(self.results / "5_1_grt_repaired.odb")

    def hold(self):
        out = self.stitcher / "grt"
        repaired = self.results / "5_1_grt_repaired.odb"
        status = self.scanstitch("hold", "recheck", out, "--hold-only", "--db", repaired,
                                 "--scandef", self.results / ("%s.scandef" % self.design))

        # The pass's change list is replayed on the same database inside an
        # incremental global route, so its cells must land where the pass
        # put them.
        result = self.logs / "5_1_hold_route.json"
        result.unlink(missing_ok=True)
        environment = dict(os.environ,
                           HOLD_INPUT=str(repaired),
                           HOLD_CHANGES=str(out / "changes.tcl"),
                           HOLD_RESULT=str(result),
                           HOLD_CONGESTION=str(self.reports / "congestion_hold.rpt"),
                           HOLD_GUIDES=str(self.results / "route.guide"),
                           HOLD_OUTPUT=str(self.results / "5_1_grt.odb"))
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(self.threads), "-exit",
                   str(HOLD_ROUTE_TCL)]
        if self.timed(command, "5_1_hold_route.log", environment) or not result.exists():
            fail("incremental global route of the hold pass failed, see %s" % (self.logs / "5_1_hold_route.log"))
        moved = differing_cells(json.loads((out / "report.json").read_text())["added"],
                                json.loads(result.read_text())["added"])
        if moved:
            fail("the hold pass's cells differ on replay: %s" % ", ".join(moved[:5]))
        return status

    def route(self):
        self.make("route")
        (self.results / "5_2_route.odb").replace(self.results / "5_2_route_unfixed.odb")

    def run_script(self, script, stem, environment):
        """A plain OpenROAD script in ORFS's environment; make's run target loses its status."""
        command = self.block.make_args(self.name, self.threads) + [
            "run", "RUN_SCRIPT=%s" % script, "RUN_LOG_NAME_STEM=%s" % stem]
        subprocess.run(command, env=dict(os.environ, **environment), stdout=subprocess.DEVNULL)

    def eco(self):
        unfixed = self.results / "5_2_route_unfixed.odb"
        out = self.stitcher / "route"
        parasitics = self.stitcher / "route_spef"
        parasitics.mkdir(parents=True, exist_ok=True)

        # Extraction, one SPEF a corner
        raw = parasitics / "extracted.spef"
        raw.unlink(missing_ok=True)
        self.run_script(ECO_EXTRACT_TCL, "5_2_eco_extract",
                        {"ECO_INPUT": str(unfixed), "ECO_SPEF": str(raw),
                         "ECO_CUT_RESISTANCE": CUT_RESISTANCE.get(self.block.values["PLATFORM"], "")})
        if not raw.exists():
            fail("extraction of %s wrote no SPEF, see %s" % (unfixed.name, self.logs / "5_2_eco_extract.log"))
        text = raw.read_text()
        options = []
        for corner in self.block.spec["corner"]:
            path = parasitics / ("%s.spef" % corner["name"])
            path.write_text(corner_spef(text, corner.get("role"), self.block.values["PLATFORM"]))
            options += ["--spef", "%s=%s" % (corner["name"], path)]
        raw.unlink()

        status = self.scanstitch("eco", "recheck", out, "--hold-only", "--db", unfixed,
                                 "--scandef", self.results / ("%s.scandef" % self.design), *options)
        report = json.loads((out / "report.json").read_text())
        for row in report.get("parasitics", []):
            if row["unannotated_nets"] or row["missing_from_spef"]:
                fail("the routed hold pass timed nets without their SPEF at %s %s: %s" % (
                    row["mode"], row["corner"], ", ".join((row["unannotated_nets"] + row["missing_from_spef"])[:5])))
        added = report["added"]
        output = self.results / "5_2_route.odb"
        if not added:
            shutil.copyfile(unfixed, output)
            return status

        # The pass's list is replayed on its own input inside an incremental
        # route, so its cells must land where the pass put them.
        result = self.logs / "5_2_eco_route.json"
        result.unlink(missing_ok=True)
        scratch = self.results / "5_2_route.eco.odb"
        scratch.unlink(missing_ok=True)
        before, after = self.reports / "5_2_eco_before.def", self.reports / "5_2_eco_after.def"
        environment = {"ECO_INPUT": str(unfixed), "ECO_CHANGES": str(out / "changes.tcl"),
                       "ECO_RESULT": str(result), "ECO_CONGESTION": str(self.reports / "congestion_eco.rpt"),
                       "ECO_OUTPUT": str(scratch), "ECO_BEFORE_DEF": str(before), "ECO_AFTER_DEF": str(after),
                       "ECO_ACCESS_PINS": "", "ECO_ANTENNAS_TCL": str(ECO_ANTENNAS_TCL)}
        log = self.logs / "5_2_eco_route.log"
        with flow.route_slot("%s %s eco" % (self.block.name, self.name)):
            self.run_script(ECO_ROUTE_TCL, "5_2_eco_route", environment)
            # A pin of a net that the list never touched can lose its access
            # point (DRT-1231); the router stops at the first ones it meets.
            # Their nets' wires are destroyed as well, and the route is run
            # again with every pin named so far, up to ECO_ACCESS_ROUNDS times.
            pin_list = self.reports / "eco_access_pins.txt"
            pin_list.unlink(missing_ok=True)
            for old in self.logs.glob("5_2_eco_route_attempt*.log"):
                old.unlink()
            pins = []
            for attempt in range(1, ECO_ACCESS_ROUNDS + 2):
                found = [] if scratch.exists() or not log.exists() else sorted(set(re.findall(
                    r"DRT-1231\] Pin (\S+) does not have access point", log.read_text(errors="replace"))))
                new = [pin for pin in found if pin not in pins]
                if not new:
                    break
                pins += new
                pin_list.write_text("\n".join(pins) + "\n")
                if attempt > ECO_ACCESS_ROUNDS:
                    break
                print("tool_variant: DRT-1231 at %s, routed again with the wires of %d pins' nets destroyed"
                      % (", ".join(new), len(pins)), flush=True)
                log.replace(self.logs / ("5_2_eco_route_attempt%d.log" % attempt))
                environment["ECO_ACCESS_PINS"] = " ".join(pins)
                self.run_script(ECO_ROUTE_TCL, "5_2_eco_route", environment)
        if not scratch.exists() or not result.exists():
            fail("incremental route of the routed hold pass failed, see %s" % log)
        moved = differing_cells(added, json.loads(result.read_text())["added"])
        if moved:
            fail("the routed hold pass's cells differ on replay: %s" % ", ".join(moved[:5]))
        for line in re.findall(r"FLW-0996\] (.*)", log.read_text(errors="replace")):
            print("tool_variant: warning FLW-0996: %s" % line, flush=True)

        # Nets that the route rewired although the list did not touch them
        changed = rerouted_nets(before, after, json.loads(result.read_text())["rewired_nets"])
        (self.reports / "eco_rerouted.json").write_text(json.dumps(changed, indent=1) + "\n")
        print("tool_variant: the eco route changed the wire of %d nets that the list did not touch, "
              "%.1f um in all" % (len(changed), sum(abs(row["after_um"] - row["before_um"]) for row in changed)),
              flush=True)
        before.unlink()
        after.unlink()
        scratch.replace(output)
        return status

    def files(self, stage):
        block = self.block
        files = list(block.config_files()) + [REPAIR_HOOK_TCL]
        if stage in ORFS_INPUTS:
            files += block.project_files(ORFS_INPUTS[stage])
        if stage in ("plan", "recheck", "hold", "eco"):
            files += stitcher_files() + spec_files(block.spec_path, block.spec)
        if stage == "plan" and self.seed:
            files.append(self.seed)
        if stage in ("plan", "cts"):
            files += [REPAIR_SDC] + block.project_files(["SDC_FILE"])
        if stage == "hold":
            files.append(HOLD_ROUTE_TCL)
        if stage == "eco":
            files += [ECO_EXTRACT_TCL, ECO_ROUTE_TCL, ECO_ANTENNAS_TCL, extraction_rules(block)]
        if stage in ("cts", "grt"):
            files += flow.REPAIR_FILES
        return sorted(set(files))

    def run_stage(self, stage):
        step = getattr(self, stage, None)
        if step:
            return step()
        self.make(stage)
        return None


# ------------------------------------------------------------------
# Driver
# ------------------------------------------------------------------
def run(variant, stages, start=None):
    block = variant.block
    stamps = flow.Stamps(block, variant.name)
    branch_stamp = flow.Stamps(block, flow.BRANCH).read("place")
    if not branch_stamp or not (variant.branch / "3_place.odb").exists():
        fail("the branch point of %s is not built" % block.name)
    upstream = branch_stamp["hash"]

    # A run from a later stage takes the results before it as they lie,
    # stamped or not, and runs that stage and every one after it.
    if start:
        earlier = STAGES[:STAGES.index(start)]
        missing = [OUTPUTS[stage] for stage in earlier[-1:] if not (variant.results / OUTPUTS[stage]).exists()]
        if missing:
            fail("--from %s needs %s in %s" % (start, missing[0], variant.results))
        stamp = stamps.read(earlier[-1]) if earlier else None
        upstream = stamp["hash"] if stamp else "unstamped"
        stages = stages[stages.index(start):]

    summary = {}
    stale = bool(start)
    for stage in stages:
        settings = {
            "variant": variant.name, "threads": variant.threads, "versions": block.versions,
            "make": block.make_args(variant.name, variant.threads)[3:],
        }
        if stage == "grt":
            settings["repair"] = flow.REPAIR_STEPS["route"]
        value, manifest = flow.stage_hash(stage, settings, variant.files(stage), upstream)

        output = variant.results / OUTPUTS[stage]
        old = stamps.read(stage)
        if not stale and old and old["hash"] == value and output.exists():
            print("tool_variant: %s %s %s is up to date" % (block.name, variant.name, stage), flush=True)
            summary[stage] = {key: old[key] for key in ("wall_s", "peak_kb", "status") if key in old}
            upstream = value
            continue

        stale = True
        for later in STAGES[STAGES.index(stage):]:
            stamps.drop(later)
        print("tool_variant: %s %s %s running" % (block.name, variant.name, stage), flush=True)
        start = time.time()
        status = variant.run_stage(stage)
        if not output.exists():
            fail("%s %s %s wrote no %s" % (block.name, variant.name, stage, output.name))
        record = {"hash": value, "manifest": manifest,
                  "wall_s": round(time.time() - start, 1),
                  "peak_kb": flow.peak_memory_kb(variant.logs, start)}
        if status:
            record["status"] = status
        stamps.write(stage, record)
        summary[stage] = {key: record[key] for key in ("wall_s", "peak_kb", "status") if key in record}
        upstream = value

    (block.work / ("%s.json" % variant.name)).write_text(json.dumps(summary, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the block's ORFS config.mk")
    parser.add_argument("--dft", required=True, help="the block's DFT spec")
    parser.add_argument("--until", choices=STAGES, help="last stage to run")
    parser.add_argument("--from", dest="start", choices=STAGES,
                        help="first stage to run, on the results of the stages before it as they lie")
    parser.add_argument("--threads", type=int, default=4,
                        help="ORFS threads, and OpenROAD sessions of the stitcher side by side")
    parser.add_argument("--set", action="append", default=[], metavar="VAR=VALUE",
                        help="extra ORFS variable, part of every stage's hash")
    parser.add_argument("--variant", default="tool", help="variant name, the FLOW_VARIANT of its ORFS stages")
    parser.add_argument("--seed", type=Path, help="an earlier SCANDEF that seeds the plan's chain membership")
    args = parser.parse_args()

    if not re.fullmatch(r"tool(_\w+)?", args.variant):
        fail("a variant of this script is named tool or tool_NAME, not %s" % args.variant)
    seed = None
    if args.seed:
        seed = args.seed.resolve()
        if not seed.is_file():
            fail("seed SCANDEF %s does not exist" % args.seed)

    block = flow.Block(args)
    block.extra = {**repair_settings(block), **block.extra}
    block.values = block.query()

    stages = STAGES[:STAGES.index(args.until) + 1] if args.until else STAGES
    if args.start and args.start not in stages:
        fail("--from %s lies after --until %s" % (args.start, args.until))
    run(Variant(block, args.threads, args.variant, seed), stages, args.start)


if __name__ == "__main__":
    main()
