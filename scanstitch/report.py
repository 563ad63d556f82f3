# ------------------------------------------------------------------
# report.py  report.json and report.txt of a command
# ------------------------------------------------------------------

import json
import re
from pathlib import Path

FORMAT = "scanstitch-report 1"


def chain_table(plan, wire):
    rows = []
    for chain in plan["chains"]:
        rows.append({
            "name":              chain["name"],
            "length":            chain["length"],
            "sections":          len(chain["sections"]),
            "lockups":           sum(1 for section in chain["sections"] if section["lockup"]),
            "estimated_wire_um": round(wire.get(chain["name"], 0.0), 1),
        })
    return rows


def balance(plan):
    lengths = [chain["length"] for chain in plan["chains"]]
    return {"elements": sum(lengths), "chains": len(lengths),
            "shortest": min(lengths) if lengths else 0, "longest": max(lengths) if lengths else 0}


# ------------------------------------------------------------------
# Replay
# ------------------------------------------------------------------
# Kinds of the reasons that a change-list check gives. The first match wins,
# so the -expect and clock forms come before the plain instance form.
REASON_KINDS = [
    (r"-expect instance \S+ does not exist", "expected driver's instance gone"),
    (r"-expect pin \S+ does not exist", "expected driver's pin gone"),
    (r"-expect port \S+ does not exist", "expected driver's port gone"),
    (r"-expect pin \S+ is on no net", "expected driver on no net"),
    (r"-expect \{.*\} is not \{INSTANCE PIN\}, \{port NAME\} or -", "malformed end point"),
    (r"clock instance \S+ does not exist", "clock instance gone"),
    (r"clock pin \S+ is on no net", "clock pin on no net"),
    (r"clock pin \S+ is not an input", "pin direction differs"),
    (r"clock net \S+ of \S+ is dont-touch", "clock net dont-touch"),
    (r"instance \S+ does not exist", "instance gone"),
    (r"instance \S+ already exists", "cell name taken"),
    (r"net \S+ already exists", "net name taken"),
    (r"instance \S+ is dont-touch", "instance dont-touch"),
    (r"master \S+ does not exist", "master missing"),
    (r"master \S+ of \S+ has no pin \S+", "pin missing on master"),
    (r"master \S+ has no (input |output )?pin \S+", "pin missing on master"),
    (r"master \S+ (is not a tie cell|does not have the pins of a \w+)", "master of another kind"),
    (r"port \S+ does not exist", "port gone"),
    (r"(pin|port) \S+ is not an (input|output)", "pin direction differs"),
    (r"\S+ is on the driven net \S+, not on an undriven one", "input already driven"),
    (r"\S+ is on no net, not on net \S+ of \S+", "input on no net"),
    (r"\S+ is on net \S+, not on net \S+ of \S+", "input on another driver's net"),
    (r"\S+ is not a latch that this list creates", "tie of a skipped latch"),
    (r"latch \S+ has no input pin \S+", "pin missing on master"),
    (r"\S+ is already on net \S+", "tie input already on a net"),
]


def reason_kind(reason):
    for pattern, kind in REASON_KINDS:
        if re.fullmatch(pattern, reason):
            return kind
    return "unclassified"


def replay_table(result, changes, drop):
    """Counts, top and every skipped command with its reason and kind."""
    skipped = []
    counts = {}
    for item in result["skipped_commands"]:
        match = re.match(r"scanstitch::(\w+)", item["command"])
        command = match.group(1) if match else "?"
        kind = reason_kind(item["reason"])
        skipped.append({"command": item["command"], "reason": item["reason"], "kind": kind})
        counts[(command, kind)] = counts.get((command, kind), 0) + 1
    return {
        "changes":          str(changes),
        "mode":             "drop" if drop else "strict",
        "list_design":      result["design"],
        "top":              result.get("top", result["design"]),
        "applied":          result["applied"],
        "skipped":          result["skipped"],
        "batches":          result["batches"],
        "reasons":          [{"command": command, "kind": kind, "count": count}
                             for (command, kind), count in sorted(counts.items(), key=lambda item: (-item[1], item[0]))],
        "skipped_commands": skipped,
        "open_latch_pins":  result.get("open_latch_pins", []),
    }


def new_report(command, design):
    return {
        "format":          FORMAT,
        "command":         command,
        "design":          design,
        "status":          "ok",
        "chains":          [],
        "balance":         None,
        "groups":          [],
        "scan_masters":    [],
        "excluded":        [],
        "held_pins":       [],
        "timing":          [],
        "scan_out_hops":   [],
        "unchecked":       [],
        "added":           [],
        "reordered":       [],
        "open":            [],
        "functional_cost": [],
        "runtime_s":       {},
    }


def settle(report):
    """Status from the findings: open scan inputs or violations left."""
    if report["status"] == "error":
        return report
    findings = bool(report["open"]) or bool(report["unchecked"])
    findings |= any(row["unannotated_nets"] or row["missing_from_spef"] for row in report.get("parasitics", []))
    for entry in report["timing"]:
        if entry["mode"] == "shift" and entry.get("violations"):
            findings = True
    report["status"] = "findings" if findings else "ok"
    return report


def _slack(value):
    return "-" if value is None else f"{value:.3f}"


def text(report):
    lines = [f"scanstitch {report['command']} of {report['design']}: {report['status']}", ""]
    if report.get("error"):
        lines += [f"Error: {report['error']}", ""]
    if report.get("stage"):
        lines += [f"Stage {report['stage']}.", ""]
    replay = report.get("replay")
    if replay:
        lines.append(f"{replay['mode'].capitalize()} replay of {replay['changes']}: applied {replay['applied']}, "
                     f"skipped {replay['skipped']}.")
        if replay["top"] != replay["list_design"]:
            lines.append(f"The database's top is {replay['top']}, the list's {replay['list_design']}.")
        if replay["reasons"]:
            lines += ["", f"{'Command':<12}{'Reason':<34}{'Count':>6}"]
            lines += [f"{row['command']:<12}{row['kind']:<34}{row['count']:>6}" for row in replay["reasons"]]
            lines += ["", "Skipped commands:"]
            lines += [f"  {row['command']}: {row['reason']}" for row in replay["skipped_commands"]]
        if replay["open_latch_pins"]:
            lines += ["", "Latch pins left on no net:"] + [f"  {pin}" for pin in replay["open_latch_pins"]]
    seed = report.get("seed")
    if seed:
        lines.append(f"Seed {seed['file']}: {seed['seeded']} of {seed['elements']} chain elements named, "
                     f"{seed['kept']} on their seed chain; {seed['partition']} partition taken, "
                     f"{seed['kept_wire_um']:.1f} um kept against {seed['compact_wire_um']:.1f} um compact "
                     f"(margin {seed['margin']:.0%}).")
        lines.append("")
    if report["balance"]:
        entry = report["balance"]
        lines.append(f"{entry['elements']} chain elements in {entry['chains']} chains of "
                     f"{entry['shortest']} to {entry['longest']} flops.")
    if report["chains"]:
        lines += ["", f"{'Chain':<16}{'Length':>8}{'Sections':>10}{'Lockups':>9}{'Wire um':>11}"]
        for row in report["chains"]:
            lines.append(f"{row['name']:<16}{row['length']:>8}{row['sections']:>10}{row['lockups']:>9}"
                         f"{row['estimated_wire_um']:>11.1f}")
    if report["groups"]:
        lines += ["", f"{'Group root':<40}{'Edge':>9}{'Flops':>7}"]
        for row in report["groups"]:
            lines.append(f"{row['root']:<40}{row['edge']:>9}{row['flops']:>7}")
    if report["timing"]:
        lines += ["", f"{'Mode':<24}{'Corner':<8}{'Setup ns':>10}{'Hold ns':>10}{'Violations':>12}"
                      f"{'WNS ns':>9}{'TNS ns':>9}"]
        for row in report["timing"]:
            if row["mode"] == "shift":
                lines.append(f"{row['mode']:<24}{row['corner']:<8}{_slack(row.get('scan_setup_ns')):>10}"
                             f"{_slack(row.get('scan_hold_ns')):>10}{row.get('violations', 0):>12}")
            else:
                lines.append(f"{row['mode']:<24}{row['corner']:<8}{_slack(row.get('worst_setup_ns')):>10}"
                             f"{_slack(row.get('worst_hold_ns')):>10}{row.get('violations', 0):>12}"
                             f"{_slack(row.get('wns_ns')):>9}{_slack(row.get('tns_ns')):>9}")
    if report.get("scan_out_hops"):
        lines += ["", f"{'Scan-out hop':<16}{'Port':<16}{'Corner':<8}{'Setup ns':>10}{'Hold ns':>10}{'Fixed':>7}"]
        for row in report["scan_out_hops"]:
            lines.append(f"{row['chain']:<16}{row['port']:<16}{row['corner']:<8}{_slack(row['setup_ns']):>10}"
                         f"{_slack(row['hold_ns']):>10}{'yes' if row['fixed'] else 'no':>7}")
    if report.get("parasitics"):
        lines += ["", f"{'Parasitics':<24}{'Corner':<8}{'Rewired':>9}{'Not in SPEF':>13}{'None':>6}  SPEF"]
        for row in report["parasitics"]:
            lines.append(f"{row['mode']:<24}{row['corner']:<8}{len(row['estimated_nets']):>9}"
                         f"{len(row['missing_from_spef']):>13}{len(row['unannotated_nets']):>6}  {row['spef']}")
        for key, title in (("missing_from_spef", "Nets that the SPEF lacks, timed on placement estimates:"),
                           ("unannotated_nets", "Nets timed without parasitics:")):
            names = sorted({net for row in report["parasitics"] for net in row[key]})
            if names:
                lines += [title] + [f"  {net}" for net in names]
    if report.get("functional_floors"):
        lines += ["", "Scan inputs held at the other endpoints' worst functional hold (ns):"]
        lines += [f"  {row['corner']}: {_slack(row['floor_ns'])}" for row in report["functional_floors"]]
    if report.get("back_sites"):
        lines += ["", "Endpoints with fix sites further back on their hold paths:"]
        for row in report["back_sites"]:
            state = "fixed there" if row.get("moved") else "own fix kept"
            lines.append(f"  {row['endpoint']}: {len(row['sites'])} sites, {state}")
    if report.get("scan_masters"):
        lines += ["", f"{'Scan master':<28}{'Elements':>9}  {'Clock':<8}{'In':<8}{'Enable':<8}{'Out':<8}Pins from"]
        for row in report["scan_masters"]:
            out = row["scan_out"] + (" inv" if row["inverting"] else "")
            lines.append(f"{row['master']:<28}{row['elements']:>9}  {row['clock']:<8}{row['scan_in']:<8}"
                         f"{row['scan_enable']:<8}{out:<8}{row['source']}")
    if report.get("held_pins"):
        lines += ["", f"{'Inactive set or reset pin':<36}{'Tied':>6}{'Case':>6}"]
        for row in report["held_pins"]:
            lines.append(f"{row['master'] + '/' + row['pin']:<36}{row['tied']:>6}{row['case']:>6}")
    if report["excluded"]:
        lines += ["", "Excluded instances:"]
        for row in report["excluded"]:
            lines.append(f"  {row['name']} ({row['master']}): {row['reason']}, {row['detail']}")
    if report["added"]:
        counts = {}
        for row in report["added"]:
            counts[row["role"]] = counts.get(row["role"], 0) + 1
        lines += ["", "Added cells: " + ", ".join(f"{count} {role}" for role, count in sorted(counts.items())) + "."]
    if report["reordered"]:
        lines += ["", "Reordered sections:"]
        for row in report["reordered"]:
            note = f" ({row['note']})" if row.get("note") else ""
            cleared = f", {row['cleared']} links cleared by the model" if row.get("cleared") is not None else ""
            lines.append(f"  {row['section']}: {row['moves']} moves{cleared}{note}")
    check = report.get("reorder_check")
    if check and check.get("links"):
        lines.append(f"  model against the timer on {check['links']} new links: mean error "
                     f"{check['mean_error_ns'] * 1000:.1f} ps, worst optimism {check['worst_optimism_ns'] * 1000:.1f} ps, "
                     f"{check['cleared_but_below']} predicted clear but below the guard band")
    if report["unchecked"]:
        lines += ["", "Scan inputs without a shift check:"] + [f"  {pin}" for pin in report["unchecked"]]
    if report["open"]:
        lines += ["", "Open scan inputs and endpoints:"] + [f"  {row['pin']}: {row['reason']}" for row in report["open"]]
    if report.get("functional_cost"):
        lines += ["", "Functional setup lost in the near-critical band (ns):"]
        lines += [f"  {row['pin']} {row['corner']}: {row['before_ns']:.4f} to {row['after_ns']:.4f}"
                  for row in report["functional_cost"]]
    if report["runtime_s"]:
        lines += ["", "Run time: " + ", ".join(f"{step} {seconds:.0f} s"
                                               for step, seconds in report["runtime_s"].items()) + "."]
    return "\n".join(lines) + "\n"


def write(report, out_dir):
    out_dir = Path(out_dir)
    (out_dir / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    (out_dir / "report.txt").write_text(text(report))
