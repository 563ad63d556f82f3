# ------------------------------------------------------------------
# test_tiny.py  command line on the tiny placed block
# ------------------------------------------------------------------

import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from clock_roots import clock_sources, signal_pins
from rules import check_plan
from synthetic import REPO, chain_elements, module, name_of, port_of, section_names

pytestmark = pytest.mark.openroad

TINY_SOURCE = REPO / "tests" / "cases" / "tiny"
OUTPUTS = ["snapshot.json", "plan.json", "tiny.scandef", "changes.tcl", "report.json", "report.txt", "tiny.odb"]
SYNCHRONIZER = ["u_a_to_b_sync.meta_q_$_DFF_P__Q", "u_a_to_b_sync.sync_q_$_DFF_P__Q"]
GATED_PREFIX = "a_held_q_"
DROPPED = "g_base.spare_q_$_DFF_P__Q"
ADDED = "g_drop.added_q_$_DFF_P__Q"
TIE_NET = "scan_tie_lo"
ERROR_LINE = re.compile(r"^scanstitch: error: (SS-\d{3}): \S", re.MULTILINE)


# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

def scanstitch(*args, timeout=600):
    env = dict(os.environ)
    env["PYTHONPATH"] = os.pathsep.join([str(REPO), env.get("PYTHONPATH", "")]).rstrip(os.pathsep)
    return subprocess.run([sys.executable, "-m", "scanstitch", *map(str, args)], cwd=REPO, env=env,
                          capture_output=True, text=True, timeout=timeout)


def openroad(script, directory, name):
    path = Path(directory) / f"{name}.tcl"
    path.write_text(script)
    result = subprocess.run(["openroad", "-exit", "-no_init", str(path)], cwd=directory,
                            capture_output=True, text=True, timeout=300)
    (Path(directory) / f"{name}.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, f"openroad {name} failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}"
    return result.stdout


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def copy_spec(directory, replace=(), extra=""):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    shutil.copytree(TINY_SOURCE / "sdc", directory / "sdc", dirs_exist_ok=True)
    text = (TINY_SOURCE / "tiny.toml").read_text()
    for old, new in replace:
        assert old in text
        text = text.replace(old, new)
    path = directory / "tiny.toml"
    path.write_text(text + extra)
    return path


DUMP = r"""
read_db {%s}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts "INST\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getOrient]\t[$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      puts "PIN\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  puts "PORT\t[$bterm getName]\t[[$bterm getNet] getName]"
}
%s
"""


def dump(database, directory, name, extra=""):
    """Instances, pin nets and port nets of a database."""
    out = openroad(DUMP % (database, extra), directory, name)
    instances, pins, ports = {}, {}, {}
    for line in out.splitlines():
        fields = line.split("\t")
        if fields[0] == "INST" and len(fields) == 7:
            instances[fields[1]] = tuple(fields[2:])
        elif fields[0] == "PIN" and len(fields) == 4:
            pins[(fields[1], fields[2])] = fields[3]
        elif fields[0] == "PORT" and len(fields) == 3:
            ports[fields[1]] = fields[2]
    assert instances, f"no instance read from {database}"
    return instances, pins, ports


def verilog_statements(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    return sorted(" ".join(statement.split()) for statement in text.split(";") if statement.strip())


def planned_links(plan):
    """(driver, receiver) for every scan link of a plan, ports as ('port', NAME)."""
    links = []
    for chain in plan["chains"]:
        previous = ("port", port_of(chain["scan_in"]))
        for name in chain_elements(chain):
            links.append((previous, (name, "SI")))
            previous = (name, "QN")
        links.append((previous, ("port", port_of(chain["scan_out"]))))
    return links


# ------------------------------------------------------------------
# Direct run
# ------------------------------------------------------------------

@pytest.fixture(scope="session")
def tiny_plan(tiny_build, work_dir):
    run_dir = work_dir / "plan"
    run_dir.mkdir()
    database = run_dir / "input.odb"
    shutil.copyfile(tiny_build / "tiny.odb", database)
    before = digest(database)
    out = run_dir / "out"
    result = scanstitch("plan", "--spec", TINY_SOURCE / "tiny.toml", "--db", database, "--out", out, "--jobs", 3)
    (run_dir / "plan.log").write_text(result.stdout + result.stderr)
    return {"dir": run_dir, "db": database, "digest": before, "out": out, "result": result}


def load_outputs(tiny_plan):
    result = tiny_plan["result"]
    assert result.returncode == 0, f"plan exited {result.returncode}:\n{result.stderr[-3000:]}"
    out = tiny_plan["out"]
    plan = json.loads((out / "plan.json").read_text())
    report = json.loads((out / "report.json").read_text())
    snapshot = json.loads((out / "snapshot.json").read_text())
    return plan, report, snapshot


def test_tiny_plan_outputs(tiny_plan):
    result = tiny_plan["result"]
    assert result.returncode == 0, f"plan exited {result.returncode}:\n{result.stderr[-3000:]}"
    missing = [name for name in OUTPUTS if not (tiny_plan["out"] / name).is_file()]
    assert not missing, f"missing outputs {missing}"
    assert digest(tiny_plan["db"]) == tiny_plan["digest"], "plan must leave its input database alone"


def test_tiny_plan_report(tiny_plan):
    plan, report, _ = load_outputs(tiny_plan)
    assert report["format"] == "scanstitch-report 1"
    assert report["command"] == "plan"
    assert report["status"] == "ok"
    excluded = {record["name"]: record["reason"] for record in report["excluded"]}
    assert excluded == {name: "dont_touch" for name in SYNCHRONIZER}
    assert report["unchecked"] == []
    assert report["balance"]["chains"] == 2
    assert report["balance"]["longest"] - report["balance"]["shortest"] <= 1
    assert (tiny_plan["out"] / "report.txt").read_text().strip()


def test_tiny_plan_chains(tiny_plan):
    plan, _, snapshot = load_outputs(tiny_plan)
    elements = [record for record in snapshot["instances"] if record["name"] not in SYNCHRONIZER]
    assert len(elements) == 43
    check_plan(plan, snapshot, element_count=43, chain_count=2)
    edges = {(section["root"], section["edge"]) for chain in plan["chains"] for section in chain["sections"]}
    roots = {root for root, _ in edges}
    assert len(roots) == 2, f"two test-clock muxes give two roots, got {roots}"
    assert {edge for _, edge in edges} == {"rising", "falling"}


def test_tiny_snapshot_edges(tiny_plan):
    _, _, snapshot = load_outputs(tiny_plan)
    records = {record["name"]: record for record in snapshot["instances"]}
    native = records["a_fall_q_$_DFF_N__Q"]
    assert (native["liberty_edge"], native["inversions"], native["edge"]) == ("falling", 0, "falling")
    inverted = records["b_late_q_$_DFF_P__Q"]
    assert (inverted["liberty_edge"], inverted["inversions"], inverted["edge"]) == ("rising", 1, "falling")
    gated = records[f"{GATED_PREFIX}$_DFF_P__Q"]
    assert gated["clock_gates"] == ["u_a_gate"]
    assert gated["clock_root"] == records["a_data_q_$_DFF_P__Q"]["clock_root"]
    assert gated["clock_root"].startswith("u_clk_a_mux.")


GATED_CHECKS = r"""
read_db {%s}
foreach lib [lsort [glob -directory {%s} *.lib]] { read_liberty $lib }
read_sdc {%s}
set gated {%s}
proc checks {label} {
  foreach name $::gated {
    set pin [get_pins $name/SI]
    puts "$label\t$name\t[llength [find_timing_paths -to $pin -path_delay min]]\t[llength [find_timing_paths -to $pin -path_delay max]]"
  }
}
checks PLAIN

# Case values on pins in place of ports, gate test enables left free
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set_case_analysis 1 [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SE"]
  }
}
foreach mux {u_clk_a_mux.u_ao u_clk_b_mux.u_ao} {
  set_case_analysis 1 [get_pins $mux/B2]
  set_case_analysis 0 [get_pins $mux/A2]
}
checks PINS
"""


def test_tiny_gated_flop_checked(tiny_plan, tiny_build, work_dir):
    plan, report, _ = load_outputs(tiny_plan)
    gated = [name for chain in plan["chains"] for name in chain_elements(chain) if name.startswith(GATED_PREFIX)]
    assert len(gated) == 6, "every gated flop must be a chain element"
    assert report["unchecked"] == []
    assert "shift" in json.dumps(report["timing"])

    # The plain shift SDC must leave these inputs unchecked, or the case tests nothing.
    script = GATED_CHECKS % (tiny_plan["out"] / "tiny.odb", tiny_build / "lib", TINY_SOURCE / "sdc" / "shift.sdc",
                             " ".join("{%s}" % name for name in gated))
    out = openroad(script, work_dir / "plan", "gated_checks")
    counts = {}
    for line in out.splitlines():
        fields = line.split("\t")
        if fields[0] in ("PLAIN", "PINS") and len(fields) == 4:
            counts[(fields[0], fields[1])] = (int(fields[2]), int(fields[3]))
    for name in gated:
        assert counts[("PLAIN", name)] == (0, 0), f"{name}/SI is timed by the plain shift SDC"
        assert min(counts[("PINS", name)]) >= 1, f"{name}/SI has no setup or hold check"


TYPICAL_CORNER = """
[[corner]]
name    = "typical"
role    = "typical"
liberty = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib",
]
rc      = "$FLOW_HOME/platforms/asap7/setRC.tcl"
"""


def test_tiny_plan_times_every_corner(tiny_build, work_dir):
    directory = work_dir / "three_corners"
    spec = copy_spec(directory, replace=[("isolation_ns = 0.01", "isolation_ns = 0.01\nmargin_ns    = 0.045")],
                     extra=TYPICAL_CORNER)
    database = directory / "input.odb"
    shutil.copyfile(tiny_build / "tiny.odb", database)
    out = directory / "out"
    result = scanstitch("plan", "--spec", spec, "--db", database, "--out", out, "--jobs", 3)
    assert result.returncode == 0, f"plan exited {result.returncode}:\n{result.stderr[-3000:]}"

    report = json.loads((out / "report.json").read_text())
    corners = ("slow", "typical", "fast")
    timed = sorted((entry["mode"], entry["corner"]) for entry in report["timing"])
    assert timed == sorted((mode, corner) for mode in ("shift", "functional", "functional_unstitched")
                           for corner in corners)
    for tag in ("input", "stitched"):
        for corner in corners:
            session = json.loads((out / "sessions" / f"{tag}_functional_{corner}.json").read_text())
            assert (session["mode"], session["corner"]) == ("functional", corner)
            assert session["functional"]["wns_ns"] is not None, f"{tag} {corner} timed no functional path"


def test_tiny_stitched_database(tiny_plan, work_dir):
    plan, _, _ = load_outputs(tiny_plan)
    instances, pins, ports = dump(tiny_plan["out"] / "tiny.odb", work_dir / "plan", "dump_direct")
    for chain in plan["chains"]:
        for name in chain_elements(chain):
            assert pins[(name, "SI")] != TIE_NET, f"{name}/SI is still tied"
    for chain in plan["chains"]:
        port = port_of(chain["scan_out"])
        drivers = [key for key, net in pins.items() if net == ports[port] and key[1] in ("L", "H")]
        assert not drivers, f"{port} is still driven by a tie cell"


# ------------------------------------------------------------------
# SCANDEF read back
# ------------------------------------------------------------------

SCANDEF_READ = r"""
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def {%s}
set block [ord::get_db_block]
foreach chain [[$block getDft] getScanChains] {
  puts "CHAIN\t[$chain getName]"
  foreach partition [$chain getScanPartitions] {
    puts "PARTITION\t[$chain getName]\t[$partition getName]"
    foreach scan_list [$partition getScanLists] {
      foreach scan_inst [$scan_list getScanInsts] {
        puts "ELEMENT\t[$chain getName]\t[[$scan_inst getInst] getName]"
      }
    }
  }
}
"""


def test_tiny_scandef_read_by_python(tiny_plan):
    plan, _, _ = load_outputs(tiny_plan)
    entries = module("scandef").read((tiny_plan["out"] / "tiny.scandef").read_text())
    sections = [(chain, index, section) for chain in plan["chains"] for index, section in enumerate(chain["sections"])]
    assert [entry["name"] for entry in entries] == [section["name"] for _, _, section in sections]
    for entry, (chain, index, section) in zip(entries, sections):
        names = section_names(section)
        expected = names if index == len(chain["sections"]) - 1 else names[:-1]
        assert sorted(name_of(element) for element in entry["elements"]) == sorted(expected)
        assert entry["partition"] == section["name"]


def test_tiny_scandef_read_by_openroad(tiny_plan, work_dir):
    load_outputs(tiny_plan)
    directory = work_dir / "scandef_read"
    directory.mkdir(exist_ok=True)
    openroad(f"read_db {{{tiny_plan['out'] / 'tiny.odb'}}}\nwrite_def {{{directory / 'stitched.def'}}}\n",
             directory, "write_def")
    scandef = (tiny_plan["out"] / "tiny.scandef").read_text()
    section = re.search(r"^SCANCHAINS .*?^END SCANCHAINS[^\n]*\n", scandef, re.MULTILINE | re.DOTALL)
    assert section, "the SCANDEF holds no SCANCHAINS section"
    design = (directory / "stitched.def").read_text()
    design = re.sub(r"^SCANCHAINS .*?^END SCANCHAINS[^\n]*\n", "", design, flags=re.MULTILINE | re.DOTALL)
    design = design.replace("END DESIGN", section.group(0) + "\nEND DESIGN")
    (directory / "combined.def").write_text(design)
    out = openroad(SCANDEF_READ % (directory / "combined.def"), directory, "read_scandef")
    assert "Failed to read DEF" not in out and "[ERROR" not in out, out[-3000:]
    chains, partitions, elements = [], {}, {}
    for line in out.splitlines():
        fields = line.split("\t")
        if fields[0] == "CHAIN":
            chains.append(fields[1])
        elif fields[0] == "PARTITION":
            partitions.setdefault(fields[1], []).append(fields[2])
        elif fields[0] == "ELEMENT":
            elements.setdefault(fields[1], []).append(fields[2])
    entries = module("scandef").read(scandef)
    assert chains == [entry["name"] for entry in entries], "OpenROAD read other entries than the SCANDEF holds"
    for entry in entries:
        assert partitions[entry["name"]] == [entry["partition"]]
        assert sorted(elements.get(entry["name"], [])) == sorted(name_of(e) for e in entry["elements"])


# ------------------------------------------------------------------
# Replay
# ------------------------------------------------------------------

def test_tiny_replay_fresh_copy(tiny_plan, tiny_build, work_dir):
    load_outputs(tiny_plan)
    directory = work_dir / "replay"
    directory.mkdir(exist_ok=True)
    fresh = directory / "fresh.odb"
    shutil.copyfile(tiny_build / "tiny.odb", fresh)
    changes = tiny_plan["out"] / "changes.tcl"
    openroad(f"read_db {{{fresh}}}\nsource {{{changes}}}\nwrite_db {{{directory / 'replayed.odb'}}}\n"
             f"write_verilog {{{directory / 'replayed.v'}}}\n", directory, "replay")
    openroad(f"read_db {{{tiny_plan['out'] / 'tiny.odb'}}}\nwrite_verilog {{{directory / 'direct.v'}}}\n",
             directory, "direct")
    assert verilog_statements(directory / "replayed.v") == verilog_statements(directory / "direct.v")

    direct, _, _ = dump(tiny_plan["out"] / "tiny.odb", directory, "dump_direct")
    replayed, _, _ = dump(directory / "replayed.odb", directory, "dump_replayed")
    original, _, _ = dump(tiny_build / "tiny.odb", directory, "dump_original")
    added = sorted(name for name in direct if name not in original)
    assert added, "the plan added no cell, so the case holds no lockup"
    assert all(name.startswith("scanstitch_") for name in added)
    for name in added:
        assert replayed.get(name) == direct[name], f"{name} differs between direct run and replay"
    removed = [name for name in original if name not in direct]
    assert all(original[name][0].startswith("TIELO") for name in removed), f"removed {removed}"
    for name, record in original.items():
        if name in direct:
            assert direct[name][:4] == record[:4], f"{name} moved in the direct run"


def test_tiny_drop_replay(tiny_plan, tiny_build, work_dir):
    plan, _, _ = load_outputs(tiny_plan)
    directory = work_dir / "drop"
    directory.mkdir(exist_ok=True)
    database = directory / "drop.odb"
    shutil.copyfile(tiny_build / "tiny_drop.odb", database)
    out = directory / "out"
    result = scanstitch("replay", "--db", database, "--changes", tiny_plan["out"] / "changes.tcl", "--out", out,
                        "--drop")
    log = result.stdout + result.stderr
    (directory / "replay.log").write_text(log)
    assert result.returncode in (0, 1), f"drop replay exited {result.returncode}:\n{log[-3000:]}"
    counts = re.search(r"scanstitch: applied (\d+), skipped (\d+)", log)
    assert counts, "the replay must print its applied and skipped counts"
    applied, skipped = int(counts.group(1)), int(counts.group(2))
    assert skipped >= 2 and applied >= len(planned_links(plan)) - 2
    assert DROPPED in log, "each skipped command must be reported with the flop it names"
    reports = [line for line in log.splitlines() if "skipped" in line and not counts.group(0) in line]
    assert len(reports) >= skipped, "each skipped command must be reported on a line of its own"
    assert (out / "tiny.odb").is_file()

    _, pins, _ = dump(out / "tiny.odb", directory, "dump_drop")
    assert pins[(ADDED, "SI")] == TIE_NET, "the new flop must stay on its tie"
    successor = [receiver for driver, receiver in planned_links(plan) if driver == (DROPPED, "QN")]
    for driver, receiver in planned_links(plan):
        if DROPPED in (driver[0], receiver[0]) or receiver[0] == "port":
            continue
        assert pins[receiver] != TIE_NET, f"{receiver[0]}/SI was not linked"
    for receiver in successor:
        if receiver[0] != "port":
            assert pins[receiver] == TIE_NET, f"{receiver[0]} lost its driver and must stay on its tie"


def replay_compare(replayed, reference, result):
    return subprocess.run([sys.executable, REPO / "measure" / "replay_compare.py", "--replayed", replayed,
                           "--reference", reference, "--spec", TINY_SOURCE / "tiny.toml", "--json", result],
                          capture_output=True, text=True, timeout=600)


def tied_links(text):
    """Lines of the links into scan inputs that are on the tie now."""
    return [line for line in text.splitlines()
            if line.startswith("scanstitch::link ") and line.endswith(f"-expect {{{TIE_NET} L}}")]


RENAME_NETS = """\
read_db {%s}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} { $net rename "[$net getName]_elsewhere" }
}
write_db {%s}
"""


@pytest.mark.parametrize("nets", ["same", "renamed"])
def test_tiny_replay_gives_the_direct_connectivity(nets, tiny_plan, tiny_build, work_dir):
    # A copy whose nets all carry other names stands for another run's database.
    load_outputs(tiny_plan)
    directory = work_dir / f"replay_compare_{nets}"
    database = directory / "fresh.odb"
    directory.mkdir(exist_ok=True)
    shutil.copyfile(tiny_build / "tiny.odb", database)
    if nets == "renamed":
        openroad(RENAME_NETS % (tiny_build / "tiny.odb", database), directory, "rename")
        _, pins, _ = dump(database, directory, "dump_renamed")
        assert all(net.endswith("_elsewhere") for net in pins.values())
    result = scanstitch("replay", "--db", database, "--changes", tiny_plan["out"] / "changes.tcl",
                        "--out", directory / "out")
    assert result.returncode == 0, f"strict replay exited {result.returncode}:\n{result.stderr[-3000:]}"

    compared = replay_compare(directory / "out" / "tiny.odb", tiny_plan["out"] / "tiny.odb", directory / "same.json")
    assert compared.returncode == 0, compared.stdout[-3000:] + compared.stderr[-3000:]
    counts = json.loads((directory / "same.json").read_text())["counts"]
    added = json.loads((tiny_plan["out"] / "report.json").read_text())["added"]
    assert counts["scan_inputs"] >= 45 and counts["added_cells"] == len(added) > 0, counts


def test_tiny_compare_fails_on_an_altered_list(tiny_plan, tiny_build, work_dir):
    # Two links swap their drivers: the list still replays, but the chains differ.
    load_outputs(tiny_plan)
    directory = work_dir / "replay_altered"
    directory.mkdir(exist_ok=True)
    text = (tiny_plan["out"] / "changes.tcl").read_text()
    inserted = set(re.findall(r"^scanstitch::insert .* -to (\{[^{}]*\})", text, re.MULTILINE))
    first, second = [line for line in tied_links(text)
                     if "-from {port " not in line and re.search(r"-to (\{[^{}]*\})", line).group(1) not in inserted][:2]
    source = re.compile(r"-from (\{[^{}]*\})")
    swapped = {first: source.sub(lambda _: "-from " + source.search(second).group(1), first),
               second: source.sub(lambda _: "-from " + source.search(first).group(1), second)}
    altered = directory / "altered.tcl"
    altered.write_text("\n".join(swapped.get(line, line) for line in text.splitlines()) + "\n")
    assert altered.read_text() != text

    database = directory / "fresh.odb"
    shutil.copyfile(tiny_build / "tiny.odb", database)
    result = scanstitch("replay", "--db", database, "--changes", altered, "--out", directory / "out")
    assert result.returncode == 0, f"the altered list must still replay:\n{result.stderr[-3000:]}"
    compared = replay_compare(directory / "out" / "tiny.odb", tiny_plan["out"] / "tiny.odb", directory / "diff.json")
    assert compared.returncode == 1, compared.stdout[-3000:] + compared.stderr[-3000:]
    differences = json.loads((directory / "diff.json").read_text())["differences"]
    receivers = [re.search(r"-to \{(\S+) SI\}", line).group(1) for line in (first, second)]
    for name in receivers:
        assert any(item.startswith(f"{name}/SI:") for item in differences["scan"]), differences["scan"][:5]


PLANTED = {
    "expect_other_net": lambda line: line.replace(f"-expect {{{TIE_NET} L}}", "-expect {a_data_q_$_DFF_P__Q QN}"),
    "expect_net_name":  lambda line: line.replace(f"-expect {{{TIE_NET} L}}", f"-expect {TIE_NET}"),
    "expect_missing":   lambda line: line.replace(f"-expect {{{TIE_NET} L}}", "-expect {no_such_cell L}"),
    "clock_net":        lambda line: re.sub(r"-clock \{[^{}]*\}", "-clock_net clk_a", line),
}


@pytest.mark.parametrize("fault", sorted(PLANTED))
def test_tiny_strict_replay_rejects_a_planted_list(fault, tiny_plan, tiny_build, work_dir):
    load_outputs(tiny_plan)
    directory = work_dir / f"planted_{fault}"
    directory.mkdir(exist_ok=True)
    text = (tiny_plan["out"] / "changes.tcl").read_text()
    lines = text.splitlines()
    if fault == "clock_net":
        index = next(k for k, line in enumerate(lines) if line.startswith("scanstitch::add_lockup "))
    else:
        index = lines.index(tied_links(text)[-1])
    lines[index] = PLANTED[fault](lines[index])
    assert lines[index] != text.splitlines()[index]
    planted = directory / "planted.tcl"
    planted.write_text("\n".join(lines) + "\n")

    database = directory / "fresh.odb"
    shutil.copyfile(tiny_build / "tiny.odb", database)
    before = digest(database)
    result = scanstitch("replay", "--db", database, "--changes", planted, "--out", directory / "out")
    (directory / "run.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 2, f"{fault} replay exited {result.returncode}:\n{result.stderr[-3000:]}"
    found = ERROR_LINE.search(result.stderr)
    assert found and found.group(1) == "SS-110", result.stderr[-3000:]
    assert lines[index].split(" -")[0] in result.stderr, "the error must name the command"
    assert digest(database) == before
    assert not (directory / "out" / "tiny.odb").exists()


# ------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------

def unplaced_copy(source, directory):
    target = directory / "unplaced.odb"
    openroad(f"read_db {{{source}}}\n"
             "set inst [[ord::get_db_block] findInst {b_data_q_$_DFF_P__Q_3}]\n"
             "$inst setPlacementStatus NONE\n"
             f"write_db {{{target}}}\n", directory, "unplace")
    return target


def bad_scandef(tiny_plan, directory):
    text = (tiny_plan["out"] / "tiny.scandef").read_text()
    entries = module("scandef").read(text)
    victim = next(name_of(element) for entry in entries for element in entry["elements"])
    path = directory / "bad.scandef"
    path.write_text(re.sub(r"(?<=[\s(])" + re.escape(victim) + r"(?=[\s)])", "no_such_flop", text))
    return path


BAD_CASES = ["SS-101", "SS-102", "SS-103", "SS-105", "SS-106_instance", "SS-106_unwired", "missing_database"]


@pytest.mark.parametrize("case", BAD_CASES)
def test_tiny_bad_input(case, tiny_plan, tiny_build, work_dir):
    directory = work_dir / f"bad_{case}"
    directory.mkdir(exist_ok=True)
    out = directory / "out"
    database = directory / "input.odb"
    shutil.copyfile(tiny_build / "tiny.odb", database)
    spec = copy_spec(directory)
    command = "plan"
    extra = []
    if case == "SS-101":
        spec = copy_spec(directory, replace=[('scan_enable = "scan_en"', 'scan_enable = "scan_enable_missing"')])
    elif case == "SS-102":
        spec = copy_spec(directory, replace=[('shift      = ["sdc/shift.sdc"]', 'shift      = ["sdc/missing.sdc"]')])
    elif case == "SS-103":
        database = unplaced_copy(tiny_build / "tiny.odb", directory)
    elif case == "missing_database":
        database = directory / "no_such.odb"
    elif case == "SS-105":
        spec = copy_spec(directory, extra='\n[[exclude]]\ninstances = "a_*"\nreason    = "test"\n'
                                          '\n[[exclude]]\ninstances = "b_*"\nreason    = "test"\n')
    else:
        load_outputs(tiny_plan)
        command = "recheck"
        if case == "SS-106_instance":
            shutil.copyfile(tiny_plan["out"] / "tiny.odb", database)
            extra = ["--scandef", bad_scandef(tiny_plan, directory)]
        else:
            extra = ["--scandef", tiny_plan["out"] / "tiny.scandef"]
    before = digest(database) if database.exists() else None
    result = scanstitch(command, "--spec", spec, "--db", database, "--out", out, *extra)
    (directory / "run.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 2, f"{case} exited {result.returncode}:\n{result.stderr[-3000:]}"
    found = ERROR_LINE.search(result.stderr)
    assert found, f"no error line in:\n{result.stderr[-3000:]}"
    if case == "missing_database":
        # The specification gives no code for a missing database; the line must name the file.
        assert str(database.name) in result.stderr
        assert not database.exists()
    else:
        assert found.group(1) == case.split("_")[0]
        assert digest(database) == before, "bad input must leave the database untouched"
    assert not (out / "tiny.odb").exists(), "bad input must write no database"


def test_tiny_strict_replay_on_stitched_database(tiny_plan, work_dir):
    # Every link now finds another net than its -expect, and every new name exists.
    load_outputs(tiny_plan)
    directory = work_dir / "replay_twice"
    directory.mkdir(exist_ok=True)
    database = directory / "stitched.odb"
    shutil.copyfile(tiny_plan["out"] / "tiny.odb", database)
    before = digest(database)
    out = directory / "out"
    result = scanstitch("replay", "--db", database, "--changes", tiny_plan["out"] / "changes.tcl", "--out", out)
    (directory / "run.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 2, f"strict replay exited {result.returncode}:\n{result.stderr[-3000:]}"
    found = ERROR_LINE.search(result.stderr)
    assert found and found.group(1) in ("SS-110", "SS-111"), result.stderr[-3000:]
    assert digest(database) == before
    assert not (out / "tiny.odb").exists()


# ------------------------------------------------------------------
# Determinism
# ------------------------------------------------------------------

def test_tiny_determinism(tiny_plan, tiny_build, work_dir):
    load_outputs(tiny_plan)
    directory = work_dir / "again"
    directory.mkdir(exist_ok=True)
    database = directory / "input.odb"
    shutil.copyfile(tiny_build / "tiny.odb", database)
    result = scanstitch("plan", "--spec", TINY_SOURCE / "tiny.toml", "--db", database, "--out", directory / "out",
                        "--jobs", 3)
    assert result.returncode == 0, result.stderr[-3000:]
    for name in ("plan.json", "tiny.scandef", "changes.tcl"):
        first = (tiny_plan["out"] / name).read_bytes()
        assert (directory / "out" / name).read_bytes() == first, f"{name} differs between two runs"


# ------------------------------------------------------------------
# Link figures for reordering
# ------------------------------------------------------------------

# The model's slack of a new link may differ from the timer's by this
# much: the new scan wire changes the receiver's input slew, which the
# model does not follow.
PREDICTION_TOLERANCE_NS = 0.002


def link_figure_sessions(spec, database, elements, directory, tag):
    timing = module("timing")
    pins = timing.chain_pins(elements)
    pins["link_figures"] = 1
    pins["link_outputs"] = [[element["name"], element["scan_out"], element["clock"], element["liberty_edge"]]
                            for element in elements]
    sessions = timing.timing_sessions(spec, database, pins, "shift", "propagated", "placement", directory, tag)
    return timing.run_all(sessions, 2)


# Listed miss: with the functional rule's isolation buffers in the tiny
# plan, the swap's first new link reads 78.9 ps by the model against 81.3
# by the timer at the slow corner, beyond the 2 ps tolerance.
@pytest.mark.xfail(strict=True, reason="model misses the timer by 2.4 ps at the slow corner on the tiny plan")
def test_tiny_link_figures_predict_a_swap(tiny_plan, work_dir):
    load_outputs(tiny_plan)
    timing, recheck = module("timing"), module("recheck")
    spec = module("spec").load(TINY_SOURCE / "tiny.toml")
    directory = work_dir / "link_figures"
    directory.mkdir(exist_ok=True)
    database = tiny_plan["out"] / "tiny.odb"
    snapshot = module("snapshot").load(module("snapshot").take(spec, database, directory / "snapshot.json", directory))
    elements, _ = module("classify").classify(snapshot, spec)
    entries = module("scandef").read((tiny_plan["out"] / "tiny.scandef").read_text())
    plan, links = recheck.trace(snapshot, entries, spec)
    members = {element["name"] for chain in plan["chains"] for section in chain["sections"]
               for element in section["elements"]}
    elements = [element for element in elements if element["name"] in members]
    results = link_figure_sessions(spec, database, elements, directory, "before")

    # Figures agree with the timer's own slack and hold a rooted clock tree
    for result in results:
        holds = {(item["instance"], item["pin"]): item["hold_ns"] for item in result["scan_inputs"]}
        for item in result["link_inputs"]:
            checks = [item[edge] for edge in ("rise", "fall") if item[edge]]
            assert checks, f"{item['instance']} has no hold check in the link figures"
            assert min(check["arrival_ns"] - check["required_ns"] for check in checks) == pytest.approx(
                holds[(item["instance"], item["pin"])], abs=2e-6)
        nodes = {node["node"]: node for node in result["clock_nodes"]}
        for item in result["link_inputs"]:
            seen, node = set(), item["clock_node"]
            while node is not None:
                assert node in nodes and node not in seen, f"clock path of {item['instance']} is broken at {node}"
                seen.add(node)
                assert nodes[node]["early_ns"] <= nodes[node]["late_ns"]
                node = nodes[node]["parent"]
        assert len(result["link_outputs"]) == len(elements)
        for item in result["link_outputs"]:
            assert item["rise_ns"] > item["clock_early_ns"] and item["fall_ns"] > item["clock_early_ns"]

    # Swap two flops inside a floating section and time the new links
    model = recheck.HoldModel(results, links)
    instances = {record["name"]: record for record in snapshot["instances"]}
    fixed = {section["elements"][-1]["name"] for chain in plan["chains"] for section in chain["sections"]}
    found = None
    for first, second, third in zip(links, links[1:], links[2:]):
        names = [first["driver"][0], first["receiver"][0], second["receiver"][0], third["receiver"][0]]
        if (len({first["section"], second["section"], third["section"]}) == 1
                and not (first["cells"] or second["cells"] or third["cells"])
                and all(model.drives(name) for name in names[:3]) and all(model.receives(name) for name in names[1:])
                and not fixed & set(names[1:3])):
            found = names
            break
    assert found, "the tiny plan holds no three plain links in one floating section"
    start, moved, other, end = found

    def pin(name, kind):
        record = instances[name]
        return [name, record["pins"][kind]]

    def point(name, kind):
        record = instances[name]
        return (record.get("pin_locations") or {}).get(record["pins"][kind], record["location"])

    def length(driver, receiver):
        return recheck._manhattan(point(driver, "scan_out"), point(receiver, "scan_in"))

    new = [(start, other), (other, moved), (moved, end)]
    edits = [{"cmd": "link", "from": pin(driver, "scan_out"), "to": pin(receiver, "scan_in"),
              "expect": instances[receiver]["scan_in_driver"] or "-"} for driver, receiver in new]
    changes = directory / "swap_changes.tcl"
    changes.write_text(module("changelist").write(spec.design, "cts", edits))
    swapped = directory / "swapped.odb"
    timing.apply_changes(database, changes, swapped, directory, "swap")
    after = link_figure_sessions(spec, swapped, elements, directory, "after")
    for result in after:
        holds = {item["instance"]: item["hold_ns"] for item in result["scan_inputs"]}
        for driver, receiver in new:
            predicted = model.corner_slack(result["corner"], driver, receiver, length(driver, receiver))
            assert predicted == pytest.approx(holds[receiver], abs=PREDICTION_TOLERANCE_NS), \
                f"{driver} to {receiver} at {result['corner']}"


# ------------------------------------------------------------------
# Clock sources and the functional hold of other endpoints
# ------------------------------------------------------------------

def test_tiny_snapshot_marks_no_clock_source(tiny_plan, tiny_build, work_dir):
    # No register of the tiny block feeds a clock mux, so the netlist walk
    # finds none and every flop must read false.
    _, _, snapshot = load_outputs(tiny_plan)
    pins = signal_pins(tiny_build / "tiny.odb", work_dir / "clock_sources", "pins")
    found, roots = clock_sources(snapshot, pins)
    assert roots == {"u_clk_a_mux.u_ao", "u_clk_b_mux.u_ao"}
    assert found == set()
    flags = {record["name"]: record.get("clock_source") for record in snapshot["instances"]}
    assert all(flag is False for flag in flags.values()), flags


def other_hold_sessions(spec, database, pins, directory, tag):
    timing = module("timing")
    sessions = timing.timing_sessions(spec, database, pins, "functional", "ideal", "placement", directory, tag)
    return timing.run_all(sessions, 2)


def check_other_hold(results, scan_inputs):
    for result in results:
        functional = result["functional"]
        assert functional["other_hold_ns"] is not None, f"{result['corner']}: no other hold figure"
        assert functional["other_hold_ns"] >= functional["worst_hold_ns"] - 1e-6
        assert functional["other_hold_ns"] >= result["worst_hold_ns"] - 1e-6
        assert isinstance(functional["other_hold_pin"], str) and functional["other_hold_pin"]
        assert functional["other_hold_pin"] not in scan_inputs, functional["other_hold_pin"]


def test_tiny_functional_session_reports_other_hold(tiny_plan, work_dir):
    plan, _, snapshot = load_outputs(tiny_plan)
    spec = module("spec").load(TINY_SOURCE / "tiny.toml")
    members = {name for chain in plan["chains"] for name in chain_elements(chain)}
    elements = [element for element in module("classify").classify(snapshot, spec)[0] if element["name"] in members]
    lockups = [{"name": section["lockup"]["name"], "data": spec.cells["latch_pins"]["data"]}
               for chain in plan["chains"] for section in chain["sections"] if section["lockup"]]
    assert lockups, "the tiny plan holds no lockup latch"
    pins = module("timing").chain_pins(elements, lockups)
    scan_inputs = {"/".join(item) for item in pins["scan_inputs"]}
    directory = work_dir / "other_hold"
    database = tiny_plan["out"] / "tiny.odb"

    # Asked for, and not
    asked = other_hold_sessions(spec, database, {**pins, "other_hold": 1}, directory, "asked")
    check_other_hold(asked, scan_inputs)
    for result in other_hold_sessions(spec, database, pins, directory, "plain"):
        assert result["functional"]["other_hold_ns"] is None and result["functional"]["other_hold_pin"] is None

    # The worst pin, named as a scan input as well, is set aside with them.
    # Without the set-aside the session would report it again.
    worst = next(result for result in asked if result["corner"] == "fast")["functional"]["other_hold_pin"]
    widened = {**pins, "other_hold": 1, "scan_inputs": pins["scan_inputs"] + [worst.rsplit("/", 1)]}
    results = other_hold_sessions(spec, database, widened, directory, "widened")
    check_other_hold(results, scan_inputs | {worst})


# Sources the timing script and then searches forward from every scan
# output in the same session, as the first release's sessions did.
FORWARD_SCRIPT = """\
source {%s}
foreach pin [get_fanout -from $output_pins -endpoints_only -flat] {
  set name [get_full_name $pin]
  if {[dict exists $scan_keys $name]} { continue }
  set setup [lindex [pin_slacks $pin] 0]
  if {$setup ne "null" && $setup < 0} {
    puts "forward_failing $name"
  }
}
"""


def test_tiny_failing_endpoints_match_a_forward_search(tiny_plan, work_dir):
    plan, _, snapshot = load_outputs(tiny_plan)
    directory = work_dir / "failing_endpoints"
    # Clocks of 60 ps leave many functional endpoints short of setup.
    spec_path = copy_spec(directory)
    sdc = directory / "sdc" / "functional.sdc"
    text = sdc.read_text()
    assert text.count("-period 1000") == 2
    sdc.write_text(text.replace("-period 1000", "-period 60"))
    spec = module("spec").load(spec_path)
    members = {name for chain in plan["chains"] for name in chain_elements(chain)}
    elements = [element for element in module("classify").classify(snapshot, spec)[0] if element["name"] in members]
    pins = module("timing").chain_pins(elements)
    timing = module("timing")
    script = directory / "forward.tcl"
    script.write_text(FORWARD_SCRIPT % timing.TIMING_TCL)
    sessions = timing.timing_sessions(spec, tiny_plan["out"] / "tiny.odb", pins, "functional", "ideal", "placement",
                                      directory, "forward")
    for session in sessions:
        session.script = script
    results = timing.run_all(sessions, 2)

    for session, result in zip(sessions, results):
        log = (directory / f"{session.name}.log").read_text()
        forward = set(re.findall(r"^forward_failing (\S+)$", log, re.MULTILINE))
        listed = {item["pin"] for item in result["functional"]["failing_endpoints"] if item["setup_ns"] < 0}
        assert forward, f"{result['corner']}: no endpoint behind a scan output misses setup"
        assert listed == forward, f"{result['corner']}: listed {sorted(listed ^ forward)} differ"


def test_tiny_drop_replay_on_a_renamed_top(tiny_plan, tiny_build, work_dir):
    directory = work_dir / "renamed_top"
    directory.mkdir(exist_ok=True)
    changes = directory / "changes.tcl"
    text = (tiny_plan["out"] / "changes.tcl").read_text()
    assert "scanstitch::begin -design tiny " in text
    changes.write_text(text.replace("scanstitch::begin -design tiny ", "scanstitch::begin -design tiny_first "))
    database = directory / "tiny.odb"
    shutil.copyfile(tiny_build / "tiny.odb", database)

    strict = scanstitch("replay", "--db", database, "--changes", changes, "--out", directory / "strict")
    assert strict.returncode == 2, f"strict replay exited {strict.returncode}"
    assert "SS-110: the database's top is tiny, not tiny_first" in strict.stderr

    drop = scanstitch("replay", "--db", database, "--changes", changes, "--out", directory / "drop", "--drop")
    log = drop.stdout + drop.stderr
    assert drop.returncode == 0, f"drop replay exited {drop.returncode}:\n{log[-3000:]}"
    session_log = (directory / "drop" / "sessions" / "replay.log").read_text()
    assert "note: the database's top is tiny, the list's tiny_first" in session_log
    result = json.loads((directory / "drop" / "sessions" / "replay.result.json").read_text())
    assert (result["design"], result["top"], result["skipped"]) == ("tiny_first", "tiny", 0)


def plan_input(database, directory, name):
    out = Path(directory) / f"{name}.json"
    result = subprocess.run([sys.executable, REPO / "measure" / "plan_input.py", "--db", database,
                             "--spec", TINY_SOURCE / "tiny.toml", "--json", out],
                            capture_output=True, text=True, timeout=600)
    return result, json.loads(out.read_text()) if out.exists() else None


def test_plan_input_passes_the_placed_block(tiny_build, work_dir):
    result, record = plan_input(tiny_build / "tiny.odb", work_dir, "plan_input_placed")
    assert result.returncode == 0, result.stdout + result.stderr
    counts = record["counts"]
    assert counts["scan_inputs"] == counts["tied"] > 0
    assert counts["lockup_latches"] == counts["stitcher_cells"] == 0


def test_plan_input_fails_a_stitched_block(tiny_plan, work_dir):
    load_outputs(tiny_plan)
    result, record = plan_input(tiny_plan["out"] / "tiny.odb", work_dir, "plan_input_stitched")
    assert result.returncode == 1, result.stdout + result.stderr
    assert record["counts"]["lockup_latches"] >= 1
    assert record["counts"]["tied"] < record["counts"]["scan_inputs"]
    assert any(text.startswith("lockup latch scanstitch_lockup_") for text in record["findings"])


def test_plan_input_fails_without_a_database(work_dir):
    result, record = plan_input(work_dir / "absent.odb", work_dir, "plan_input_absent")
    assert result.returncode == 2 and record is None


def test_tiny_drop_replay_reports_an_open_latch_pin(tiny_plan, tiny_build, work_dir):
    # A clock gate stands in for a latch with a pin beyond data and clock, whose
    # tie the list lacks, as when a drop skips the latch's add_tie.
    directory = work_dir / "open_latch_pin"
    directory.mkdir(exist_ok=True)
    text = (tiny_plan["out"] / "changes.tcl").read_text()
    lines = text.splitlines()
    index = next(number for number, line in enumerate(lines) if line.startswith("scanstitch::add_lockup "))
    name = re.search(r"-name (\S+)", lines[index]).group(1)
    lines[index] = re.sub(r"-master \S+", "-master ICGx1_ASAP7_75t_R -pins {ENA CLK GCLK}", lines[index])
    changes = directory / "changes.tcl"
    changes.write_text("\n".join(lines) + "\n")
    database = directory / "tiny.odb"
    shutil.copyfile(tiny_build / "tiny.odb", database)

    strict = scanstitch("replay", "--db", database, "--changes", changes, "--out", directory / "strict")
    assert strict.returncode == 2 and f"latch pin {name}/SE is left on no net" in strict.stderr

    drop = scanstitch("replay", "--db", database, "--changes", changes, "--out", directory / "drop", "--drop")
    assert drop.returncode == 1, drop.stdout + drop.stderr
    report = json.loads((directory / "drop" / "report.json").read_text())
    assert report["status"] == "findings" and report["replay"]["skipped"] == 0
    assert report["replay"]["open_latch_pins"] == [f"{name}/SE"]
    assert f"{name}/SE" in (directory / "drop" / "report.txt").read_text()


def test_tiny_drop_replay_report_sorts_reasons_by_kind(tiny_plan, tiny_build, work_dir):
    directory = work_dir / "drop_report"
    directory.mkdir(exist_ok=True)
    database = directory / "drop.odb"
    shutil.copyfile(tiny_build / "tiny_drop.odb", database)
    result = scanstitch("replay", "--db", database, "--changes", tiny_plan["out"] / "changes.tcl",
                        "--out", directory / "out", "--drop")
    assert result.returncode == 1, result.stdout + result.stderr
    replay = json.loads((directory / "out" / "report.json").read_text())["replay"]
    assert replay["mode"] == "drop" and replay["skipped"] == len(replay["skipped_commands"]) >= 2
    assert all(item["kind"] != "unclassified" for item in replay["skipped_commands"])
    assert sum(row["count"] for row in replay["reasons"]) == replay["skipped"]
    assert ("link", "instance gone") in {(row["command"], row["kind"]) for row in replay["reasons"]}
