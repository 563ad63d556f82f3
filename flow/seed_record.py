#!/usr/bin/env python3
# ------------------------------------------------------------------
# seed_record.py  what a seeded plan kept, gained and cost
# ------------------------------------------------------------------
"""Compare a plan seeded by an earlier SCANDEF with an unseeded plan of the
same placement: flops that kept their seed chain, the flops that the seed
does not name and the chains they went to, estimated scan wire from both
plans' reports and routed scan wire of both variants from
measure/scan_wire.py. Writes JSON and a text table. The record fails when an
input is missing or unreadable, a plan report or wire result is not a
clean one, or a SCANDEF does not give the DFT spec's chains."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "measure"))
import chains as chain_match  # noqa: E402
import scandef  # noqa: E402
from dft_spec import Spec, SpecError  # noqa: E402

# Yosys appends the cell it mapped a register to ($_DFF_P_, $_SDFFE_PP0P_),
# so a register that gains a reset in the drop changes its name's tail.
SUFFIX = re.compile(r"\$_\w+_$")


class RecordError(Exception):
    pass


def membership(spec, path):
    """{flop: chain} of a SCANDEF, chains named as in the DFT spec."""
    try:
        _, entries = scandef.read(path)
    except scandef.ScandefError as error:
        raise RecordError(str(error))
    matched, problems = chain_match.match_scandef(spec, entries)
    if problems:
        raise RecordError("%s: %s" % (path, "; ".join(problems)))
    result = {}
    for name, chain in matched.items():
        for entry in chain["entries"]:
            for flop in entry.members():
                if flop in result:
                    raise RecordError("%s: flop %s is on two chains" % (path, flop))
                result[flop] = name
    if not result:
        raise RecordError("%s names no flop" % path)
    return result


def stem(name):
    return SUFFIX.sub("", name)


def compare(seed, plan, chain_names):
    """Kept, moved, renamed and new flops of a plan against its seed."""
    common = seed.keys() & plan.keys()
    kept = sorted(name for name in common if seed[name] == plan[name])
    moved = sorted(name for name in common if seed[name] != plan[name])
    gone = seed.keys() - plan.keys()
    gone_stems = {stem(name): name for name in gone}
    renamed = {name: gone_stems[stem(name)] for name in plan.keys() - seed.keys() if stem(name) in gone_stems}
    new = sorted(plan.keys() - seed.keys() - renamed.keys())
    renamed_kept = sum(1 for name, old in renamed.items() if seed[old] == plan[name])
    return {
        "seed_flops":   len(seed),
        "plan_flops":   len(plan),
        "common":       len(common),
        "kept":         len(kept),
        "moved":        len(moved),
        "renamed":      len(renamed),
        "renamed_kept": renamed_kept,
        "gone":         len(gone) - len(renamed),
        "new":          len(new),
        "new_by_chain": {name: sum(1 for flop in new if plan[flop] == name) for name in chain_names},
        "new_flops":    new,
        "moved_flops":  moved,
    }


def plan_wire(path):
    """Estimated wire and lockups of every chain from a plan's report.json."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise RecordError("plan report %s cannot be read (%s)" % (path, error))
    if report.get("command") != "plan" or report.get("status") not in ("ok", "findings"):
        raise RecordError("%s is not the report of a finished plan" % path)
    rows = report.get("chains") or []
    if not rows or any("estimated_wire_um" not in row for row in rows):
        raise RecordError("%s has no estimated wire for its chains" % path)
    return {
        "status":    report["status"],
        "seed":      report.get("seed"),
        "chains":    {row["name"]: {"length": row["length"], "lockups": row["lockups"],
                                    "estimated_wire_um": row["estimated_wire_um"]} for row in rows},
        "total_um":  round(sum(row["estimated_wire_um"] for row in rows), 1),
        "lockups":   sum(row["lockups"] for row in rows),
    }


def routed_wire(path):
    try:
        result = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise RecordError("scan wire result %s cannot be read (%s)" % (path, error))
    if result.get("format") != "measure-scan-wire 1":
        raise RecordError("%s is not a scan_wire.py result" % path)
    if result.get("result") != "pass":
        raise RecordError("%s: scan_wire.py found %s" % (path, "; ".join(result.get("failures", [])[:3])))
    totals = result["totals"]
    return {"path_um": round(totals["path_um"], 1), "net_um": round(totals["net_um"], 1), "links": totals["links"]}


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------
def ratio(value, reference):
    return round(value / reference, 4) if reference else None


def text_table(record):
    seeded, unseeded = record["seeded"], record["unseeded"]
    lines = ["Seeded plan of %s, generated by flow/seed_record.py" % record["design"], ""]
    lines.append("%-34s %10s %10s" % ("membership", "seeded", "unseeded"))
    for key, label in (("seed_flops", "flops of the seed"), ("plan_flops", "flops of the plan"),
                       ("kept", "kept their chain"), ("moved", "on another chain"),
                       ("renamed", "renamed by synthesis"), ("renamed_kept", "renamed, on their chain"),
                       ("gone", "gone"), ("new", "new")):
        lines.append("%-34s %10d %10d" % (label, seeded["membership"][key], unseeded["membership"][key]))
    lines.append("")
    lines.append("%-34s %10s %10s %8s" % ("wire, um", "seeded", "unseeded", "ratio"))
    rows = [("estimated", seeded["estimated"]["total_um"], unseeded["estimated"]["total_um"]),
            ("routed scan path", seeded["routed"]["path_um"], unseeded["routed"]["path_um"]),
            ("routed scan nets", seeded["routed"]["net_um"], unseeded["routed"]["net_um"])]
    for label, value, reference in rows:
        lines.append("%-34s %10.1f %10.1f %8.4f" % (label, value, reference, ratio(value, reference)))
    lines.append("%-34s %10d %10d" % ("lockup latches", seeded["estimated"]["lockups"],
                                      unseeded["estimated"]["lockups"]))
    outcome = seeded["estimated"]["seed"]
    lines.append("")
    lines.append("The plan took the %s partition: %.1f um kept against %.1f um compact, margin %.0f%%."
                 % (outcome["partition"], outcome["kept_wire_um"], outcome["compact_wire_um"],
                    100 * outcome["margin"]))
    lines.append("")
    lines.append("%-10s %10s %10s %10s" % ("chain", "new flops", "length", "est. um"))
    for name, count in seeded["membership"]["new_by_chain"].items():
        chain = seeded["estimated"]["chains"].get(name, {})
        lines.append("%-10s %10d %10d %10.1f" % (name, count, chain.get("length", 0),
                                                 chain.get("estimated_wire_um", 0.0)))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", required=True, help="the DFT spec of the new netlist")
    parser.add_argument("--seed", required=True, help="the SCANDEF that seeded the plan")
    for side in ("seeded", "unseeded"):
        parser.add_argument("--%s-scandef" % side, required=True, help="SCANDEF of the %s plan" % side)
        parser.add_argument("--%s-report" % side, required=True, help="report.json of the %s plan" % side)
        parser.add_argument("--%s-wire" % side, required=True,
                            help="scan_wire.py result of the routed %s variant" % side)
    parser.add_argument("--json", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()

    try:
        spec = Spec(args.spec)
        names = [chain.name for chain in spec.chains]
        seed = membership(spec, args.seed)
        record = {"format": "seed-record 1", "generator": "flow/seed_record.py", "design": spec.design,
                  "seed": args.seed}
        for side in ("seeded", "unseeded"):
            plan = membership(spec, getattr(args, "%s_scandef" % side))
            record[side] = {
                "membership": compare(seed, plan, names),
                "estimated":  plan_wire(getattr(args, "%s_report" % side)),
                "routed":     routed_wire(getattr(args, "%s_wire" % side)),
            }
    except (RecordError, SpecError) as error:
        sys.exit("seed_record: error: %s" % error)

    # The plan's own count of kept flops must agree with the SCANDEFs'.
    seeded, unseeded = record["seeded"], record["unseeded"]
    outcome = seeded["estimated"]["seed"]
    if not outcome:
        sys.exit("seed_record: error: the seeded plan's report names no seed")
    if unseeded["estimated"]["seed"]:
        sys.exit("seed_record: error: the unseeded plan's report names a seed")
    if outcome["kept"] != seeded["membership"]["kept"]:
        sys.exit("seed_record: error: the plan reports %d flops on their seed chain, the SCANDEFs give %d"
                 % (outcome["kept"], seeded["membership"]["kept"]))
    record["ratios"] = {
        "estimated": ratio(seeded["estimated"]["total_um"], unseeded["estimated"]["total_um"]),
        "path":      ratio(seeded["routed"]["path_um"], unseeded["routed"]["path_um"]),
        "nets":      ratio(seeded["routed"]["net_um"], unseeded["routed"]["net_um"]),
    }
    Path(args.json).write_text(json.dumps(record, indent=1) + "\n")
    text = text_table(record)
    Path(args.text).write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
