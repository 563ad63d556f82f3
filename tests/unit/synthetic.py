# ------------------------------------------------------------------
# synthetic.py  synthetic snapshots, DFT specs and plan helpers
# ------------------------------------------------------------------

import importlib
import json
import random
import shutil
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
UNIT_CASES = REPO / "tests" / "cases" / "unit"

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

ROOT_A = "u_clk_a_mux.u_ao/Y"
ROOT_B = "u_clk_b_mux.u_ao/Y"
ROOT_C = "u_clk_c_mux.u_ao/Y"

SDFH = "SDFHx1_ASAP7_75t_R"
SDFL = "SDFLx1_ASAP7_75t_R"
LOCKUP_HIGH = "DHLx1_ASAP7_75t_R"
LOCKUP_LOW = "DLLx1_ASAP7_75t_R"

SCAN_PINS = {"clock": "CLK", "scan_in": "SI", "scan_enable": "SE", "scan_out": "QN", "data": "D"}


def _case_values(async_pins, given):
    """Constants of the set and reset pins in shift mode: the given ones, else their ties."""
    ties = {"1'b0": 0, "1'b1": 1}
    return {pin: given.get(pin, ties.get(net)) for pin, net in async_pins.items()}


def flipped(edge):
    return "falling" if edge == "rising" else "rising"


# ------------------------------------------------------------------
# DFT spec
# ------------------------------------------------------------------

def write_spec(directory, chains=2, extra=""):
    """Write a unit DFT spec with CHAINS chains into DIRECTORY and return its path."""
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    shutil.copytree(UNIT_CASES / "sdc", directory / "sdc", dirs_exist_ok=True)
    text = (UNIT_CASES / "spec_common.toml").read_text()
    for index in range(chains):
        text += (
            f'\n[[chain]]\nname     = "chain{index}"\n'
            f'scan_in  = "scan_in[{index}]"\nscan_out = "scan_out[{index}]"\n'
        )
    text += "\n" + extra
    path = directory / "spec.toml"
    path.write_text(text)
    return path


# ------------------------------------------------------------------
# Snapshot builder
# ------------------------------------------------------------------

class Snapshot:
    """A placed block described in the snapshot format."""

    def __init__(self, chains=2, core=(0.0, 0.0, 100.0, 100.0), design="unit"):
        self.design = design
        self.core = list(core)
        x0, y0, x1, y1 = core
        self.die = [x0 - 2.0, y0 - 2.0, x1 + 2.0, y1 + 2.0]
        self.instances = []
        self.clock_gates = []
        self.macros = []
        self.blockages = []
        self.ports = []
        self.chains = []
        for name in ("clk_a", "clk_b", "clk_c", "scan_clk", "test_mode", "scan_en"):
            self.ports.append({"name": name, "direction": "input",
                               "location": [self.die[0], (y0 + y1) / 2], "net": name})
        height = y1 - y0
        for index in range(chains):
            y = y0 + height * (index + 0.5) / max(chains, 1)
            scan_in = f"scan_in[{index}]"
            scan_out = f"scan_out[{index}]"
            self.ports.append({"name": scan_in, "direction": "input",
                               "location": [self.die[0], y], "net": scan_in})
            self.ports.append({"name": scan_out, "direction": "output",
                               "location": [self.die[2], y], "net": scan_out})
            self.chains.append({
                "name": f"chain{index}",
                "scan_in": {"port": scan_in, "net": scan_in, "location": [self.die[0], y]},
                "scan_out": {"port": scan_out, "location": [self.die[2], y], "pin": None,
                             "tie": [f"scan_out_tie_{index}", "L"], "driver": [f"scan_out_tie_{index}", "L"]},
            })

    def flop(self, name, location, root=ROOT_A, master=SDFH, inversions=0, clock_net=None,
             gates=(), dont_touch=False, async_pins=None, placed=True, liberty_edge=None,
             kind="flop", scan=True, async_case=None):
        if liberty_edge is None:
            liberty_edge = "falling" if master.startswith(("SDFL", "DFFL")) else "rising"
        edge = flipped(liberty_edge) if inversions % 2 else liberty_edge
        if clock_net is None:
            base = root.split("/")[0].split(".")[0] if root else "floating"
            clock_net = f"{base}_clock" + "_n" * inversions
        x, y = location
        if scan:
            pins = dict(SCAN_PINS)
            pin_locations = {"SI": [x - 0.2, y], "QN": [x + 0.2, y]}
            scan_in_net, scan_enable_net, scan_out_net = "scan_tie_lo", "scan_en", f"{name}_qn"
            scan_in_driver = ["u_tie_lo", "L"]
        else:
            pins = {"clock": "CLK", "scan_in": None, "scan_enable": None, "scan_out": None, "data": "D"}
            pin_locations = {}
            scan_in_net = scan_enable_net = scan_out_net = scan_in_driver = None
        record = {
            "name": name,
            "master": master,
            "location": [x, y],
            "placed": placed,
            "dont_touch": dont_touch,
            "kind": kind,
            "pins": pins,
            "pin_locations": pin_locations,
            "scan_in_net": scan_in_net,
            "scan_in_driver": scan_in_driver,
            "scan_enable_net": scan_enable_net,
            "scan_out_net": scan_out_net,
            "scan_out_loads": [],
            "scan_out_inverting": scan,
            "clock_net": clock_net,
            "clock_root": root,
            "liberty_edge": liberty_edge,
            "inversions": inversions,
            "edge": edge,
            "clock_gates": list(gates),
            "async_pins": dict(async_pins or {}),
            "async_case": _case_values(async_pins or {}, async_case or {}),
        }
        self.instances.append(record)
        return record

    def latch(self, name, location, root=ROOT_A):
        return self.flop(name, location, root=root, master="DHLx1_ASAP7_75t_R", kind="latch",
                         scan=False, liberty_edge="rising")

    def clock_gate(self, name, location, clock_in_net, clock_out_net):
        self.clock_gates.append({"name": name, "master": "ICGx1_ASAP7_75t_R", "location": list(location),
                                 "clock_in_net": clock_in_net, "clock_out_net": clock_out_net,
                                 "test_enable_net": "scan_en"})

    def macro(self, name, box, obstructed=("M1", "M2", "M3", "M4"), halo=(0.0, 0.0, 0.0, 0.0)):
        self.macros.append({"name": name, "master": "fakeram7_256x32", "box": list(box),
                            "halo": list(halo), "obstructed_layers": list(obstructed)})

    def blockage(self, box, kind="routing", layers=None):
        if layers is None:
            layers = list(ROUTING_LAYERS) if kind == "routing" else []
        self.blockages.append({"box": list(box), "kind": kind, "layers": list(layers)})

    def data(self):
        return {
            "format": "scanstitch-snapshot 1",
            "design": self.design,
            "die": self.die,
            "core": self.core,
            "row_height": 0.27,
            "site_width": 0.054,
            "ports": self.ports,
            "scan_enable": {"port": "scan_en", "net": "scan_en"},
            "chains": self.chains,
            "instances": self.instances,
            "clock_gates": self.clock_gates,
            "macros": self.macros,
            "blockages": self.blockages,
            "routing_layers": list(ROUTING_LAYERS),
        }

    def write(self, path):
        path = Path(path)
        path.write_text(json.dumps(self.data(), indent=1) + "\n")
        return path


def random_group_snapshot(seed, groups, chains, core=(0.0, 0.0, 200.0, 200.0)):
    """Random flops for GROUPS, a list of (root, master, inversions, count)."""
    rng = random.Random(seed)
    snapshot = Snapshot(chains=chains, core=core)
    x0, y0, x1, y1 = core
    for group_index, (root, master, inversions, count) in enumerate(groups):
        for index in range(count):
            location = (round(rng.uniform(x0 + 1, x1 - 1), 3), round(rng.uniform(y0 + 1, y1 - 1), 3))
            snapshot.flop(f"g{group_index}_reg_{index}", location, root=root, master=master,
                          inversions=inversions)
    return snapshot


# ------------------------------------------------------------------
# Plan helpers
# ------------------------------------------------------------------

def name_of(item):
    if isinstance(item, str):
        return item
    if isinstance(item, dict):
        return item["name"]
    return item[0]


def port_of(item):
    if isinstance(item, dict):
        return item["port"]
    return item


def section_names(section):
    return [name_of(element) for element in section["elements"]]


def chain_elements(chain):
    return [name for section in chain["sections"] for name in section_names(section)]


def membership(plan):
    return {name: chain["name"] for chain in plan["chains"] for name in chain_elements(chain)}


def adjacent_sections(plan):
    for chain in plan["chains"]:
        sections = chain["sections"]
        for launch, capture in zip(sections, sections[1:]):
            yield chain, launch, capture


def group_crossings(plan):
    return sum(1 for _, launch, capture in adjacent_sections(plan)
               if (launch["root"], launch["edge"]) != (capture["root"], capture["edge"]))


def instances_by_name(snapshot_data):
    return {record["name"]: record for record in snapshot_data["instances"]}


def manhattan(p, q):
    return abs(p[0] - q[0]) + abs(p[1] - q[1])


def module(name):
    """Import scanstitch.NAME inside a test, so that a missing module fails that test alone."""
    return importlib.import_module(f"scanstitch.{name}")


# ------------------------------------------------------------------
# Handmade Liberty
# ------------------------------------------------------------------

def liberty_flop(name, outputs=(("Q", "test_scan_out"), ("QN", "test_scan_out_inverted")),
                 resets=(("clear", "RN'"),), test_cell=True):
    """A scan flop with pins CLK, D, SI, SE and the outputs given; resets are (clear or preset, expression)."""
    inputs = ["CLK", "D", "SI", "SE"] + sorted({word.strip("!'()") for _, text in resets
                                                 for word in text.replace("+", " ").replace("*", " ").split()})
    storage = "".join(f'      {kind} : "{text}";\n' for kind, text in resets)
    text = f"  cell ({name}) {{\n"
    text += "".join(f"    pin ({pin}) {{ direction : input; }}\n" for pin in inputs)
    for pin, _ in outputs:
        text += (f"    pin ({pin}) {{\n      direction : output;\n"
                 f'      timing () {{ related_pin : "CLK"; timing_type : rising_edge; }}\n    }}\n')
    text += f'    ff (IQ, IQN) {{\n      clocked_on : "CLK";\n      next_state : "D";\n{storage}    }}\n'
    if test_cell:
        signals = {"SI": "test_scan_in", "SE": "test_scan_enable"}
        signals.update(dict(outputs))
        text += "    test_cell () {\n"
        for pin in inputs + [pin for pin, _ in outputs]:
            kind = f" signal_type : {signals[pin]};" if pin in signals else ""
            text += f"      pin ({pin}) {{ direction : {'output' if pin in dict(outputs) else 'input'};{kind} }}\n"
        text += "    }\n"
    return text + "  }\n"


def write_liberty(path, cells):
    path = Path(path)
    path.write_text("library (handmade) {\n" + "".join(cells) + "}\n")
    return str(path)
