#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_crossings.py  structural reset and crossing check of RTL
# ------------------------------------------------------------------
"""Check a block's elaborated RTL for two faults that a zero-delay simulation
never shows: logic ahead of a synchronizer's first flop (rule 1), and a flop
whose asynchronous reset or set can act alone feeding a flop's next value, a
clock gate enable or a macro input (rule 2). Flops without reset that are
clocked in another domain and feed a sink (FIFO entries read under a
synchronized pointer) are clock-domain crossings, which this check leaves
alone."""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
PACKET_BUFFER = REPO / "tests" / "cases" / "packet_buffer"
HEADER_PARSER = REPO / "tests" / "cases" / "header_parser"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

REGISTER_MARK = "reset_crossings_register"


class CheckError(Exception):
    """The check could not run to its end."""


# ------------------------------------------------------------------
# Blocks
# ------------------------------------------------------------------
# The file lists follow the flow configurations of each block. Cells that
# the RTL instantiates are read from Liberty as black boxes.
def asap7_liberty():
    folder = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
    names = ["asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
             "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
             "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
             "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
             "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
             "fakeram7_256x32.lib"]
    return [folder / name for name in names]


def ihp_liberty():
    folder = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib"
    names = ["sg13g2_stdcell_typ_1p20V_25C.lib",
             "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
             "RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"]
    return [folder / name for name in names]


def packet_buffer(top):
    rtl = PACKET_BUFFER / "rtl"
    return Design(top, sorted(rtl.glob("*.sv")), [rtl], asap7_liberty())


def packet_buffer_drop(top):
    unchanged = ["test_clock_mux", "cdc_sync", "cdc_fifo", "free_list", "pacer"]
    sources = [PACKET_BUFFER / "rtl" / f"{name}.sv" for name in unchanged]
    sources += sorted((PACKET_BUFFER / "rtl_drop").glob("*.sv"))
    return Design(top, sources, [PACKET_BUFFER / "rtl_drop"], asap7_liberty())


def header_parser(top):
    rtl = HEADER_PARSER / "rtl"
    return Design(top, sorted(rtl.glob("*.sv")), [rtl], ihp_liberty())


BLOCKS = {
    "packet_buffer":            packet_buffer,
    "packet_buffer_small":      packet_buffer,
    "packet_buffer_drop":       packet_buffer_drop,
    "packet_buffer_drop_small": packet_buffer_drop,
    "header_parser":            header_parser,
    "header_parser_small":      header_parser,
}


class Design:
    def __init__(self, top, sources, includes=(), liberty=()):
        self.top = top
        self.sources = [Path(path) for path in sources]
        self.includes = [Path(path) for path in includes]
        self.liberty = [Path(path) for path in liberty]


def block_design(top):
    if top not in BLOCKS:
        raise CheckError(f"unknown top {top}, known tops: {', '.join(BLOCKS)}")
    return BLOCKS[top](top)


# ------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------
def elaborate(design, work, keep=True):
    """Run yosys on the design and return its flattened netlist as JSON."""
    yosys = shutil.which("yosys")
    if yosys is None:
        raise CheckError("yosys is not on PATH")
    for path in design.sources + design.liberty:
        if not path.is_file():
            raise CheckError(f"missing input file {path}")
    if not design.sources:
        raise CheckError(f"no sources for top {design.top}")

    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / f"{design.top}.json"
    log = work / f"{design.top}.yosys.log"
    lines = [f"read_liberty -lib {path}" for path in design.liberty]
    includes = " ".join(f"-I {path}" for path in design.includes)
    sources = " ".join(str(path) for path in design.sources)
    lines += [
        f"read_slang {includes} --top {design.top} {sources}",
        f"hierarchy -check -top {design.top}",
        # Mark each register's own wire while the frontend's driver cells
        # still carry it, since opt_dff renames the cells it slices.
        f"setattr -set {REGISTER_MARK} 1 c:$driver$* %co:+[Q] w:* %i",
        "proc",
        "flatten",
        "memory_collect",
        "memory_map",
        "opt_expr",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        f"write_json {netlist}",
    ]
    script = work / f"{design.top}.ys"
    script.write_text("\n".join(lines) + "\n")
    run = subprocess.run([yosys, "-q", "-l", str(log), "-s", str(script)],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0 or not netlist.is_file():
        text = log.read_text(errors="replace") if log.is_file() else run.stdout
        tail = "\n".join(text.strip().splitlines()[-15:])
        kept = f" (log {log})" if keep else ""
        raise CheckError(f"yosys failed on {design.top}{kept}:\n{tail}")
    return json.loads(netlist.read_text())


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------
CELL = re.compile(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\{|\}')
CLOCK_PIN = re.compile(r'\b(clock|clock_gate_clock_pin)\s*:\s*"?\s*true\b')
ASYNC_STATE = re.compile(r'\b(clear|preset)\s*:')


class LibertyCell:
    def __init__(self, name, kind, clock_pins, asynchronous):
        self.name = name
        self.kind = kind
        self.clock_pins = clock_pins
        self.asynchronous = asynchronous


class Liberty:
    """Just enough of the Liberty files to tell a cell's kind and clocks."""

    def __init__(self, paths):
        self.paths = list(paths)
        self.headers = None
        self.views = {}

    def index(self):
        self.headers = {}
        for path in self.paths:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt", errors="replace") as stream:
                text = stream.read()
            for header in CELL.finditer(text):
                if header.start() > 0 and (text[header.start() - 1].isalnum() or text[header.start() - 1] == "_"):
                    continue
                self.headers.setdefault(header.group(1), (text, header.end()))

    def cell(self, name):
        if name not in self.views:
            if self.headers is None:
                self.index()
            found = self.headers.get(name)
            self.views[name] = self.read_cell(name, *found) if found else None
        return self.views[name]

    def read_cell(self, name, text, start):
        depth = 1
        children = []
        opened = []
        position = start
        for token in GROUP.finditer(text, start):
            if token.group(0) == "}":
                depth -= 1
                if depth == 0:
                    position = token.start()
                    break
                group = opened.pop()
                if group is not None and depth == 1:
                    children.append((group[0], group[1], text[group[2]:token.start()]))
            else:
                if token.group(1) is not None and depth == 1:
                    opened.append((token.group(1), token.group(2).strip().strip('"'), token.end()))
                else:
                    opened.append(None)
                depth += 1
        else:
            raise CheckError(f"Liberty cell {name} is not closed")

        body = text[start:position]
        kinds = {child[0] for child in children}
        clock_pins = set()
        for group, argument, content in children:
            if group in ("pin", "bus", "bundle") and CLOCK_PIN.search(content):
                clock_pins.add(re.sub(r"\[.*", "", argument))
        asynchronous = any(ASYNC_STATE.search(content) for group, _, content in children
                           if group in ("ff", "ff_bank", "latch", "latch_bank"))
        if re.search(r"\bclock_gating_integrated_cell\s*:", body):
            kind = "clock gate"
        elif "memory" in kinds:
            kind = "macro"
        elif kinds & {"ff", "ff_bank", "latch", "latch_bank", "statetable"}:
            kind = "register"
        else:
            kind = "combinational"
        return LibertyCell(name, kind, clock_pins, asynchronous)


# ------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------
# Flop types with the inputs that decide the next value at the clock edge,
# then the single-bit and the per-bit asynchronous controls. A latch's
# enable is taken as its clock.
FLOPS = {
    "$dff":      (["D"], [], []),
    "$dffe":     (["D", "EN"], [], []),
    "$adff":     (["D"], ["ARST"], []),
    "$adffe":    (["D", "EN"], ["ARST"], []),
    "$sdff":     (["D", "SRST"], [], []),
    "$sdffe":    (["D", "SRST", "EN"], [], []),
    "$sdffce":   (["D", "SRST", "EN"], [], []),
    "$dffsr":    (["D"], [], ["SET", "CLR"]),
    "$dffsre":   (["D", "EN"], [], ["SET", "CLR"]),
    "$aldff":    (["D"], ["ALOAD"], ["AD"]),
    "$aldffe":   (["D", "EN"], ["ALOAD"], ["AD"]),
    "$ff":       (["D"], [], []),
    "$dlatch":   (["D"], [], []),
    "$adlatch":  (["D"], ["ARST"], []),
    "$dlatchsr": (["D"], [], ["SET", "CLR"]),
    "$sr":       ([], [], ["SET", "CLR"]),
}
PER_BIT = {"D", "SET", "CLR", "AD"}

# Cells without outputs
IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair"}

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
ALL_TO_ALL = {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le",
    "$gt", "$ge", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$alu", "$lcu", "$macc",
    "$macc_v2", "$fa", "$lut", "$sop", "$tribuf", "$bweqx",
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_",
    "$_OAI4_", "$_TBUF_",
}
SELECTS = {"$mux", "$pmux", "$bwmux", "$bmux", "$demux", "$slice", "$concat"}


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str):
        return int(value, 2) if value and set(value) <= {"0", "1"} else default
    return int(value)


def extended(bits, index, signed):
    if index < len(bits):
        return [bits[index]]
    if signed and bits:
        return [bits[-1]]
    return []


def select_fanin(cell_type, cell, port, index):
    """Input bits of one output bit of a multiplexer, slice or concatenation."""
    connections = cell["connections"]
    a = connections.get("A", [])
    b = connections.get("B", [])
    s = connections.get("S", [])
    if cell_type == "$mux":
        return [a[index], b[index]] + s
    if cell_type == "$bwmux":
        return [a[index], b[index], s[index]]
    if cell_type == "$pmux":
        width = len(a)
        return [a[index]] + b[index::width] + s
    if cell_type == "$bmux":
        width = len(connections["Y"])
        return a[index::width] + s
    if cell_type == "$demux":
        width = len(a)
        return [a[index % width]] + s
    if cell_type == "$slice":
        return [a[index + parameter(cell, "OFFSET")]]
    if cell_type == "$concat":
        return [a[index]] if index < len(a) else [b[index - len(a)]]
    raise CheckError(f"no fan-in rule for {cell_type}")


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------
class FlopBit:
    def __init__(self, cell, cell_type, q, data, asynchronous):
        self.cell = cell
        self.cell_type = cell_type
        self.q = q
        self.data = data
        self.asynchronous = asynchronous
        self.has_reset = any(isinstance(bit, int) for bit in asynchronous)
        self.register = None
        self.index = 0
        self.sources = frozenset()
        self.clock = None


class Box:
    def __init__(self, name, cell_type, kind, inputs):
        self.name = name
        self.cell_type = cell_type
        self.kind = kind
        self.inputs = inputs


class Netlist:
    def __init__(self, data, top, liberty):
        if top not in data.get("modules", {}):
            raise CheckError(f"netlist has no module {top}")
        self.modules = data["modules"]
        self.module = self.modules[top]
        self.liberty = liberty
        self.driver = {}
        self.flops = {}
        self.boxes = []
        self.comb_cells = {}
        self.fanin_cache = {}
        self.undriven = set()
        self.interned = {}
        self.read_names()
        self.read_ports()
        self.read_cells()

    # Names
    def read_names(self):
        self.aliases = defaultdict(list)
        for name, net in self.module["netnames"].items():
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            width = len(net["bits"])
            marked = REGISTER_MARK in net.get("attributes", {})
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    index = offset + (width - 1 - position if upto else position)
                    self.aliases[bit].append((not marked, net["hide_name"], name.count("."),
                                              name, index, width))

    def bit_name(self, bit):
        """Register, index and width of a net bit, by its best name."""
        source = self.driver.get(bit)
        if source is not None and source[0] == "input":
            port = self.module["ports"][source[1]]
            return (source[1], source[2], len(port["bits"]))
        if not self.aliases.get(bit):
            return (f"<net {bit}>", 0, 1)
        _, _, _, name, index, width = min(self.aliases[bit])
        if name.startswith("$memory\\"):
            name = name[len("$memory\\"):]
        return (name.lstrip("\\"), index, width)

    # Ports and cells
    def read_ports(self):
        for name, port in self.module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.set_driver(bit, ("input", name, index))

    def set_driver(self, bit, source):
        if bit in self.driver:
            raise CheckError(f"net {self.bit_name(bit)[0]} has more than one driver")
        self.driver[bit] = source

    def read_cells(self):
        for name, cell in self.module["cells"].items():
            cell_type = cell["type"]
            if cell_type in IGNORED:
                continue
            if cell_type in FLOPS:
                self.read_flop(name, cell)
            elif cell_type.startswith("$"):
                if cell_type not in BITWISE | ALL_TO_ALL | SELECTS:
                    raise CheckError(f"cell {name} has type {cell_type}, which the check cannot classify")
                self.read_combinational(name, cell)
            else:
                self.read_black_box(name, cell)

    def read_flop(self, name, cell):
        cell_type = cell["type"]
        data_ports, single, per_bit = FLOPS[cell_type]
        connections = cell["connections"]
        for index, q in enumerate(connections["Q"]):
            if not isinstance(q, int):
                continue
            data = [(port, connections[port][index if port in PER_BIT else 0]) for port in data_ports]
            asynchronous = [connections[port][0] for port in single]
            asynchronous += [connections[port][index] for port in per_bit]
            flop = FlopBit(name, cell_type, q, data, asynchronous)
            flop.clock = connections.get("CLK", connections.get("EN", [None]))[0]
            flop.register, flop.index, _ = self.bit_name(q)
            self.flops[q] = flop
            self.set_driver(q, ("flop", q))

    def cell_directions(self, name, cell):
        directions = cell.get("port_directions")
        if directions is None:
            definition = self.modules.get(cell["type"], {})
            directions = {port: value["direction"] for port, value in definition.get("ports", {}).items()}
        missing = set(cell["connections"]) - set(directions)
        if missing:
            raise CheckError(f"cell {name} ({cell['type']}) has pins of unknown direction: {sorted(missing)}")
        return directions

    def read_combinational(self, name, cell):
        directions = self.cell_directions(name, cell)
        self.comb_cells[name] = (cell, directions)
        for port, bits in cell["connections"].items():
            if directions[port] == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.set_driver(bit, ("cell", name, port, index))

    def read_black_box(self, name, cell):
        cell_type = cell["type"]
        definition = self.modules.get(cell_type)
        if definition is None or not definition.get("attributes", {}).get("blackbox"):
            raise CheckError(f"cell {name} has type {cell_type}, which is neither flattened nor a black box")
        view = self.liberty.cell(cell_type)
        if view is None:
            raise CheckError(f"black box {name} ({cell_type}) has no Liberty view to classify it")
        if view.asynchronous:
            raise CheckError(f"cell {name} ({cell_type}) has an asynchronous clear or preset in Liberty,"
                             " which the check does not model for instantiated cells")
        if view.kind == "combinational":
            self.read_combinational(name, cell)
            return
        directions = self.cell_directions(name, cell)
        inputs = []
        for port, bits in sorted(cell["connections"].items()):
            if directions[port] == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.set_driver(bit, ("box", name, port, index))
            elif port not in view.clock_pins:
                inputs += [(port, bit) for bit in bits]
        self.boxes.append(Box(name, cell_type, view.kind, inputs))

    # Combinational fan-in
    def fanin(self, bit):
        """Varying input bits of the combinational cell driving a bit."""
        if bit in self.fanin_cache:
            return self.fanin_cache[bit]
        source = self.driver.get(bit)
        if source is None or source[0] != "cell":
            result = ()
        else:
            _, name, port, index = source
            cell, directions = self.comb_cells[name]
            cell_type = cell["type"]
            connections = cell["connections"]
            if cell_type in BITWISE:
                result = []
                for operand in ("A", "B"):
                    if operand in connections:
                        signed = parameter(cell, f"{operand}_SIGNED")
                        result += extended(connections[operand], index, signed)
            elif cell_type in SELECTS:
                result = select_fanin(cell_type, cell, port, index)
            else:
                result = [value for pin, bits in connections.items() if directions[pin] != "output"
                          for value in bits]
            result = tuple(dict.fromkeys(value for value in result if isinstance(value, int)))
        self.fanin_cache[bit] = result
        return result

    def is_source(self, bit):
        source = self.driver.get(bit)
        if source is None:
            self.undriven.add(bit)
            return False
        return source[0] != "cell"

    def intern(self, values):
        values = frozenset(values)
        return self.interned.setdefault(values, values)

    def cone(self, root, memo, leaf):
        """Union of leaf over every bit in the combinational fan-in of root.
        Loops through the fan-in are solved as strongly connected parts."""
        if root in memo:
            return memo[root]
        index = {root: 0}
        low = {root: 0}
        stack = [root]
        on_stack = {root}
        calls = [(root, iter(self.fanin(root)))]
        counter = 1
        while calls:
            node, children = calls[-1]
            descended = False
            for child in children:
                if child in memo:
                    continue
                if child not in index:
                    index[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    calls.append((child, iter(self.fanin(child))))
                    descended = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index[child])
            if descended:
                continue
            calls.pop()
            if calls:
                parent = calls[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] == index[node]:
                members = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    members.append(member)
                    if member == node:
                        break
                value = set()
                for member in members:
                    value |= leaf(member)
                    for child in self.fanin(member):
                        if child in memo:
                            value |= memo[child]
                value = self.intern(value)
                for member in members:
                    memo[member] = value
        return memo[root]


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------
def instance_of(register):
    return register.rsplit(".", 1)[0] if "." in register else ""


def synchronizer_of(register):
    instance = instance_of(register)
    last = re.sub(r"\[[^\]]*\]$", "", instance.rsplit(".", 1)[-1])
    return instance if last.endswith("_sync") else None


def scope_pattern(name):
    return re.sub(r"\[\d+\](?=\.)", "[*]", name)


class Result:
    def __init__(self, top):
        self.top = top
        self.rule1 = []
        self.rule2 = []
        self.counts = {}
        self.undriven = []

    @property
    def findings(self):
        return self.rule1 + self.rule2 + [{"undriven": name} for name in self.undriven]

    def pairs(self):
        return {(finding["sink"], source["register"]) for finding in self.rule2
                for source in finding["sources"]}

    def as_json(self):
        return {"top": self.top, "counts": self.counts, "rule1": self.rule1, "rule2": self.rule2}

    def report(self):
        lines = [f"reset_crossings  {self.top}",
                 "  %s, %d with asynchronous reset or set, %s, %s, %s"
                 % (plural(self.counts["flop_bits"], "flop bit"), self.counts["reset_bits"],
                    plural(self.counts["synchronizers"], "synchronizer"),
                    plural(self.counts["macros"], "macro"), plural(self.counts["clock_gates"], "clock gate")),
                 "  Flops without reset of another clock feeding a sink are clock-domain"
                 " crossings and are not checked here.",
                 ""]

        # Rule 1
        lines.append(f"Rule 1, glitch-free crossing: {plural(len(self.rule1), 'synchronizer flop')}"
                     " fed through logic")
        for finding in self.rule1:
            lines.append(f"  {finding['flop']}  [{plural(len(finding['bits']), 'bit')}]")
            lines.append(f"      from {', '.join(finding['sources']) or 'no source'}")
        lines.append("")

        # Rule 2, sinks of one generate loop taken together
        grouped = {}
        for finding in self.rule2:
            key = scope_pattern(finding["sink"])
            entry = grouped.setdefault(key, {"instances": set(), "inputs": set(), "bits": 0,
                                             "kind": finding["kind"], "reset": tuple(finding["reset"]),
                                             "sources": defaultdict(set)})
            entry["instances"].add(finding["sink"])
            entry["inputs"] |= set(finding["inputs"])
            entry["bits"] += finding["bits"]
            for source in finding["sources"]:
                entry["sources"][tuple(source["reset"])].add(scope_pattern(source["register"]))

        labels = {}

        def label(reset):
            if not reset:
                return "no reset"
            if reset not in labels:
                labels[reset] = f"R{len(labels) + 1}"
            return labels[reset]

        body = []
        for sink in sorted(grouped):
            entry = grouped[sink]
            count = len(entry["instances"])
            instances = f", {count} instances" if count > 1 else ""
            body.append(f"  {sink}  [{entry['kind']}, {plural(entry['bits'], 'bit')}{instances},"
                        f" {' '.join(sorted(entry['inputs']))}, {label(entry['reset'])}]")
            for reset, sources in sorted(entry["sources"].items(), key=lambda item: label(item[0])):
                body.append(f"      {label(reset)}: {', '.join(sorted(sources))}")
        lines.append(f"Rule 2, reset crossing: {plural(len(grouped), 'sink')},"
                     f" {plural(len(self.pairs()), 'sink and source pair')}")
        if labels:
            lines.append("  Reset sources")
            for reset, name in labels.items():
                lines.append(f"    {name:4} {', '.join(reset)}")
        lines += body
        if self.undriven:
            lines += ["", "Undriven nets and inputs tied to x, which leave the check incomplete:",
                      "  " + ", ".join(self.undriven)]
        return "\n".join(lines) + "\n"


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def direct(netlist, bit):
    """Whether a bit comes from one flop bit, input or constant through at
    most buffers and inverters."""
    while isinstance(bit, int):
        source = netlist.driver.get(bit)
        if source is None:
            netlist.undriven.add(bit)
            return True
        if source[0] in ("input", "flop"):
            return True
        if source[0] == "box":
            return False
        fanin = netlist.fanin(bit)
        if len(fanin) > 1:
            return False
        bit = fanin[0] if fanin else None
    return True


def analyse(data, top, liberty):
    netlist = Netlist(data, top, liberty)
    result = Result(top)
    flops = netlist.flops

    # Reset sources
    full = {}

    def source_leaf(bit):
        return {bit} if netlist.is_source(bit) else set()

    for flop in flops.values():
        if flop.has_reset:
            value = set()
            for bit in flop.asynchronous:
                if isinstance(bit, int):
                    value |= netlist.cone(bit, full, source_leaf)
            flop.sources = frozenset(value)

    closures = {}

    def closure(flop):
        if flop.q in closures:
            return closures[flop.q]
        closures[flop.q] = flop.sources
        value = set(flop.sources)
        for bit in flop.sources:
            if bit in flops and flops[bit].has_reset:
                value |= closure(flops[bit])
        closures[flop.q] = frozenset(value)
        return closures[flop.q]

    def names(bits):
        return sorted({netlist.bit_name(bit)[0] if netlist.driver.get(bit, ("",))[0] != "box"
                       else "%s.%s" % netlist.driver[bit][1:3] for bit in bits})

    # The frontend ties a variable that nothing drives to x.
    undefined = {f"{flop.register} ({label})" for flop in flops.values() for label, bit in flop.data
                 if bit in ("x", "z")}
    undefined |= {f"{box.name} ({pin})" for box in netlist.boxes for pin, bit in box.inputs if bit in ("x", "z")}

    # Synchronizers
    first = set()
    instances = set()
    for flop in flops.values():
        instance = synchronizer_of(flop.register)
        if instance is None:
            continue
        instances.add(instance)
        d = dict(flop.data).get("D")
        inside = isinstance(d, int) and any(
            bit in flops and instance_of(flops[bit].register) == instance
            for bit in netlist.cone(d, full, source_leaf))
        if not inside:
            first.add(flop.q)

    # Rule 1
    # opt_dff moves a mux on a constant into the enable or synchronous reset,
    # so those must come from flops on the synchronizer's own clock.
    bad_first = defaultdict(lambda: {"bits": [], "sources": set()})
    for q in sorted(first, key=lambda bit: (flops[bit].register, flops[bit].index)):
        flop = flops[q]
        inputs = dict(flop.data)
        clean = direct(netlist, inputs.get("D"))
        controls = [bit for label, bit in flop.data if label != "D"]
        for bit in controls:
            if isinstance(bit, int):
                clean &= all(source in flops and flops[source].clock == flop.clock
                             for source in netlist.cone(bit, full, source_leaf))
        if not clean:
            entry = bad_first[flop.register]
            entry["bits"].append(flop.index)
            for bit in inputs.values():
                if isinstance(bit, int):
                    entry["sources"] |= set(names(netlist.cone(bit, full, source_leaf)))
    result.rule1 = [{"flop": register, "bits": entry["bits"], "sources": sorted(entry["sources"])}
                    for register, entry in sorted(bad_first.items())]

    # Rule 2
    reset_cone = {}

    def reset_leaf(bit):
        if bit not in netlist.driver:
            netlist.undriven.add(bit)
        return {bit} if bit in flops and flops[bit].has_reset else set()

    sinks = defaultdict(lambda: {"kind": None, "inputs": set(), "bits": set(), "reset": (),
                                 "sources": {}})

    def check_sink(name, kind, label, bit, position, allowed, reset):
        if not isinstance(bit, int):
            return
        for source_bit in netlist.cone(bit, reset_cone, reset_leaf):
            source = flops[source_bit]
            if source.sources <= allowed:
                continue
            entry = sinks[name]
            entry["kind"] = kind
            entry["inputs"].add(label)
            entry["bits"].add(position)
            entry["reset"] = tuple(names(reset))
            entry["sources"][source.register] = tuple(names(source.sources))

    for flop in flops.values():
        if flop.q in first:
            continue
        allowed = closure(flop) if flop.has_reset else frozenset()
        for label, bit in flop.data:
            check_sink(flop.register, "register", label, bit, flop.index, allowed, flop.sources)
    for box in netlist.boxes:
        for position, (pin, bit) in enumerate(box.inputs):
            check_sink(box.name, box.kind, pin, bit, position, frozenset(), ())

    result.rule2 = [{"sink": name, "kind": entry["kind"], "inputs": sorted(entry["inputs"]),
                     "bits": len(entry["bits"]), "reset": list(entry["reset"]),
                     "sources": [{"register": register, "reset": list(reset)}
                                 for register, reset in sorted(entry["sources"].items())]}
                    for name, entry in sorted(sinks.items())]

    result.counts = {
        "flop_bits": len(flops),
        "reset_bits": sum(1 for flop in flops.values() if flop.has_reset),
        "synchronizers": len(instances),
        "macros": sum(1 for box in netlist.boxes if box.kind == "macro"),
        "clock_gates": sum(1 for box in netlist.boxes if box.kind == "clock gate"),
    }
    # memory_map leaves the read mux inputs of addresses past a memory's
    # depth undriven, so only named nets count.
    named = [bit for bit in netlist.undriven if any(not alias[1] for alias in netlist.aliases.get(bit, ()))]
    result.undriven = names(named) + sorted(undefined)
    return result


def check(design, work=None):
    """Elaborate and check one design, in work or in a scratch folder."""
    if work is None:
        with tempfile.TemporaryDirectory(prefix="reset_crossings.") as scratch:
            data = elaborate(design, scratch, keep=False)
    else:
        data = elaborate(design, work)
    return analyse(data, design.top, Liberty(design.liberty))


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a block's RTL for reset and synchronizer faults.")
    parser.add_argument("--top", required=True, help="top module, a known block top unless --source is given")
    parser.add_argument("--source", action="append", default=[], help="SystemVerilog source, repeatable")
    parser.add_argument("--include", action="append", default=[], help="include folder, repeatable")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file of black boxes, repeatable")
    parser.add_argument("--work", help="folder for the yosys script, log and netlist")
    parser.add_argument("--json", help="write the findings to this file")
    args = parser.parse_args(argv)

    try:
        if args.source:
            design = Design(args.top, args.source, args.include, args.liberty)
        else:
            design = block_design(args.top)
        result = check(design, args.work)
    except CheckError as error:
        print(f"reset_crossings: error: {error}", file=sys.stderr)
        return 2

    sys.stdout.write(result.report())
    if args.json:
        Path(args.json).write_text(json.dumps(result.as_json(), indent=2) + "\n")
    return 1 if result.findings else 0


if __name__ == "__main__":
    sys.exit(main())
