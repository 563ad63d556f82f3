# ------------------------------------------------------------------
# chains.py  scan path and clock tree tracing
# ------------------------------------------------------------------

import math
from collections import Counter

import scandef


class Step:
    """One storage element on a traced chain, with the buffers and inverters ahead of it."""

    def __init__(self, kind, name, master, in_pin, out_pin, through):
        self.kind = kind
        self.name = name
        self.master = master
        self.in_pin = in_pin
        self.out_pin = out_pin
        self.through = through

    def as_dict(self):
        return {"kind": self.kind, "name": self.name, "master": self.master,
                "in": self.in_pin, "out": self.out_pin,
                "through": [{"name": name, "master": master, "inverting": inverting}
                            for name, master, inverting in self.through]}


class Trace:
    def __init__(self, chain):
        self.chain = chain
        self.steps = []
        self.end_through = []
        self.end_port = None
        self.errors = []
        self.inversions = 0

    def flops(self):
        return [step for step in self.steps if step.kind == "flop"]

    def latches(self):
        return [step for step in self.steps if step.kind == "latch"]

    def complete(self):
        return self.end_port == self.chain.scan_out and not self.errors


# ------------------------------------------------------------------
# Element roles
# ------------------------------------------------------------------

class Roles:
    """What each instance is on a scan path, from the DFT spec and Liberty.

    Only the DFT spec's lockup cells count as latches of a chain, so that a functional
    latch on a scan output's net is an ordinary load."""

    def __init__(self, design, library, spec):
        self.design = design
        self.library = library
        self.spec = spec
        self._cache = {}

    def role(self, instance_name):
        if instance_name in self._cache:
            return self._cache[instance_name]
        master = self.design.instances[instance_name].master
        cell = self.library.cell(master)
        scan_cell = self.spec.scan_cell(master)
        if scan_cell is not None:
            role = {"kind": "flop", "in": scan_cell.scan_in, "out": scan_cell.scan_out,
                    "clock": scan_cell.clock, "inverting": scan_cell.inverting}
        elif cell is None:
            role = {"kind": "unknown"}
        elif cell.kind == "latch" and self.spec.is_lockup(master):
            level, clock = cell.transparent_level()
            data = cell.latches[0]["data_in"].strip()
            outputs = cell.outputs()
            role = {"kind": "latch", "in": data, "out": outputs[0] if len(outputs) == 1 else None,
                    "clock": clock, "level": level}
        elif cell.kind in ("buffer", "inverter"):
            role = {"kind": "through", "in": cell.sense[0], "out": cell.sense[1],
                    "inverting": cell.kind == "inverter"}
        else:
            role = {"kind": "other"}
        self._cache[instance_name] = role
        return role


# ------------------------------------------------------------------
# Scan path trace
# ------------------------------------------------------------------

class Tracer:
    def __init__(self, design, library, spec):
        self.design = design
        self.library = library
        self.spec = spec
        self.roles = Roles(design, library, spec)
        self.scan_out_ports = {chain.scan_out for chain in spec.chains}

    def sinks(self, net_name):
        """Scan inputs reached from a net through buffers and inverters.

        Returns (sinks, unknown): sinks are (terminal, through) with through the list of
        (instance, master, inverting) passed; unknown lists terminals that cannot be classified."""
        sinks = []
        unknown = []
        queue = [(net_name, [])]
        seen = set()
        while queue:
            name, through = queue.pop(0)
            if name in seen:
                continue
            seen.add(name)
            net = self.design.nets.get(name)
            if net is None:
                continue
            unknown += net.unknown
            for terminal in net.loads:
                if terminal[0] == "port":
                    if terminal[1] in self.scan_out_ports:
                        sinks.append((terminal, through))
                    continue
                instance, pin = terminal[1], terminal[2]
                role = self.roles.role(instance)
                if role["kind"] == "unknown":
                    unknown.append(terminal)
                elif role["kind"] in ("flop", "latch") and pin == role["in"]:
                    sinks.append((terminal, through))
                elif role["kind"] == "through" and pin == role["in"]:
                    output = self.design.net_of(instance, role["out"])
                    master = self.design.instances[instance].master
                    if output is not None:
                        queue.append((output, through + [(instance, master, role["inverting"])]))
        return sinks, unknown

    def trace(self, chain):
        result = Trace(chain)
        design = self.design
        if design.ports.get(chain.scan_in) != "input":
            result.errors.append(f"scan-in port {chain.scan_in} is not an input of {design.name}")
            return result
        if design.ports.get(chain.scan_out) != "output":
            result.errors.append(f"scan-out port {chain.scan_out} is not an output of {design.name}")
            return result
        net = design.find(chain.scan_in)
        source = f"port {chain.scan_in}"
        visited = set()
        while True:
            sinks, unknown = self.sinks(net)
            if unknown:
                names = ", ".join(_terminal_text(terminal) for terminal in unknown[:4])
                result.errors.append(f"net {net} after {source} reaches {names}, which Liberty does not describe")
                return result
            if not sinks:
                result.errors.append(f"{source} reaches no scan input (net {net})")
                return result
            if len(sinks) > 1:
                names = ", ".join(_terminal_text(terminal) for terminal, _ in sinks[:6])
                result.errors.append(f"{source} forks to {len(sinks)} scan inputs: {names}")
                return result
            terminal, through = sinks[0]
            result.inversions += sum(1 for _, _, inverting in through if inverting)
            if terminal[0] == "port":
                result.end_through = through
                result.end_port = terminal[1]
                if terminal[1] != chain.scan_out:
                    result.errors.append(f"{source} reaches scan-out port {terminal[1]}, "
                                         f"not {chain.scan_out}")
                return result
            instance = terminal[1]
            role = self.roles.role(instance)
            if instance in visited:
                result.errors.append(f"loop: {source} leads back to {instance}")
                return result
            visited.add(instance)
            master = design.instances[instance].master
            result.steps.append(Step(role["kind"], instance, master, role["in"], role["out"], through))
            if role["kind"] == "flop" and role["inverting"]:
                result.inversions += 1
            net = design.net_of(instance, role["out"]) if role["out"] else None
            source = f"{instance}/{role['out']}"
            if net is None:
                result.errors.append(f"scan output {source} is not connected")
                return result


def scan_source(design, roles, instance):
    """Driver of a scan input, walking up through buffers and inverters, or None for a tie."""
    role = roles.role(instance)
    net = design.net_of(instance, role["in"])
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = design.nets[net].drivers if net in design.nets else []
        if len(drivers) != 1 or drivers[0][0] == "const":
            return None
        driver = drivers[0]
        if driver[0] == "port":
            return f"port {driver[1]}"
        source_role = roles.role(driver[1])
        if source_role["kind"] == "through" and driver[2] == source_role["out"]:
            net = design.net_of(driver[1], source_role["in"])
            continue
        if source_role["kind"] in ("flop", "latch") and driver[2] == source_role["out"]:
            return f"{driver[1]}/{driver[2]}"
        return None
    return None


def stray_links(design, roles, on_chains):
    """Scan cells off every traced chain whose scan input is still driven by a scan output or port."""
    findings = []
    for name in sorted(design.instances):
        if name in on_chains or roles.role(name)["kind"] != "flop":
            continue
        source = scan_source(design, roles, name)
        if source is not None:
            findings.append(f"flop {name} takes its scan input from {source} but is on no traced chain "
                            f"(a loop or a detached piece of chain)")
    return findings


def _terminal_text(terminal):
    if terminal[0] == "pin":
        return f"{terminal[1]}/{terminal[2]}"
    return f"{terminal[0]} {terminal[1]}"


# ------------------------------------------------------------------
# Comparison with the SCANDEF
# ------------------------------------------------------------------

def _names(items, limit=6):
    items = list(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def _ordered_ok(sequence, entry):
    """True when every ORDERED list of an entry appears contiguous and in order."""
    position = {name: index for index, name in enumerate(sequence)}
    for group in entry.ordered:
        names = [item[0] for item in group]
        indices = [position.get(name) for name in names]
        if None in indices:
            return False
        if indices != list(range(indices[0], indices[0] + len(indices))):
            return False
    return True


def compare(trace, scandef_chain, roles):
    """Findings where a traced chain differs from its SCANDEF entries."""
    findings = []
    entries = scandef_chain["entries"]
    steps = trace.steps
    index = 0

    for number, entry in enumerate(entries):
        last = number == len(entries) - 1
        if number > 0:
            start = entry.start[0]
            previous = entries[number - 1]
            if start == previous.stop[0]:
                pass
            elif index < len(steps) and steps[index].kind == "latch" and steps[index].name == start:
                index += 1
            elif start == "PIN":
                findings.append(f"entry {entry.name} starts at a port inside the chain")
            else:
                found = steps[index].name if index < len(steps) else "the end of the trace"
                findings.append(f"entry {entry.name} starts at {start}, the netlist has {found} there")
        if index < len(steps) and steps[index].kind == "latch":
            findings.append(f"latch {steps[index].name} ahead of entry {entry.name} is not named by its START")
            index += 1

        members = entry.members()
        count = len(members)
        section = []
        while len(section) < count and index < len(steps):
            step = steps[index]
            if step.kind == "latch":
                findings.append(f"latch {step.name} sits inside entry {entry.name}")
            else:
                section.append(step.name)
            index += 1
        if len(section) < count:
            findings.append(f"entry {entry.name} lists {count} flops, the netlist chain holds only "
                            f"{len(section)} there")
        missing = set(members) - set(section)
        extra = set(section) - set(members)
        if missing:
            findings.append(f"entry {entry.name}: not found in its section of the netlist chain: "
                            f"{_names(sorted(missing))}")
        if extra:
            findings.append(f"entry {entry.name}: netlist section holds flops not listed: "
                            f"{_names(sorted(extra))}")
        if entry.stop[0] != "PIN" and section and section[-1] != entry.stop[0]:
            findings.append(f"entry {entry.name}: section ends at {section[-1]}, not at its STOP flop "
                            f"{entry.stop[0]}")
        if not missing and not extra and not _ordered_ok(section, entry):
            findings.append(f"entry {entry.name}: an ORDERED list is out of order in the netlist")
        pins = [(name, in_pin, out_pin) for name, in_pin, out_pin in entry.listed()]
        if entry.start[0] != "PIN":
            pins.append((entry.start[0], None, entry.start[1]))
        if entry.stop[0] != "PIN":
            pins.append((entry.stop[0], entry.stop[1], None))
        for name, in_pin, out_pin in pins:
            role = roles.role(name) if name in roles.design.instances else None
            if role is None:
                findings.append(f"entry {entry.name}: {name} is not in the netlist")
                continue
            for given, key in ((in_pin, "in"), (out_pin, "out")):
                if given is not None and given != role.get(key):
                    findings.append(f"entry {entry.name}: {name} {key.upper()} pin {given}, "
                                    f"the netlist chain uses {role.get(key)}")
        if not last and entry.stop[0] == "PIN":
            findings.append(f"entry {entry.name} stops at a port before the chain's last entry")
        if last and entry.stop[0] != "PIN":
            findings.append(f"the chain's last entry {entry.name} stops at {entry.stop[0]}, not at a port")

    if index < len(steps):
        findings.append(f"the netlist chain holds {len(steps) - index} more elements than the SCANDEF: "
                        f"{_names(step.name for step in steps[index:])}")
    if scandef_chain["scan_out"] and scandef_chain["scan_out"] != trace.chain.scan_out:
        findings.append(f"the SCANDEF chain stops at {scandef_chain['scan_out']}, the DFT spec gives "
                        f"{trace.chain.scan_out}")
    return findings


def duplicates(lists):
    """Names that appear more than once over several lists."""
    counts = Counter(name for names in lists for name in names)
    return sorted(name for name, count in counts.items() if count > 1)


def balance(lengths, chain_count):
    total = sum(lengths.values())
    ideal = total / chain_count if chain_count else 0.0
    shortest = min(lengths.values()) if lengths else 0
    longest = max(lengths.values()) if lengths else 0
    return {
        "flops": total,
        "chains": chain_count,
        "ideal": ideal,
        "shortest": shortest,
        "longest": longest,
        "floor": math.floor(ideal),
        "ceiling": math.ceil(ideal),
        "within_one": {name: abs(length - ideal) <= 1.0 for name, length in lengths.items()},
    }


def match_scandef(spec, entries):
    """SCANDEF chains keyed by the DFT spec's chain name, and the problems found on the way."""
    assembled, problems = scandef.assemble(entries)
    by_port = {}
    for chain in assembled:
        if chain["scan_in"] in by_port:
            problems.append(f"two SCANDEF chains start at {chain['scan_in']}")
        by_port[chain["scan_in"]] = chain
    matched = {}
    for chain in spec.chains:
        if chain.scan_in in by_port:
            matched[chain.name] = by_port.pop(chain.scan_in)
        else:
            problems.append(f"no SCANDEF chain starts at {chain.scan_in} (chain {chain.name})")
    for port in sorted(by_port):
        problems.append(f"SCANDEF chain at {port} is not a chain of the DFT spec")
    return matched, problems


# ------------------------------------------------------------------
# Clock trace
# ------------------------------------------------------------------

def clock_root(design, library, instance, pin):
    """Tree root of a clock pin: walk up through buffers, inverters and clock gates.

    Returns {root, inversions, gates, error}; root is 'INSTANCE/PIN' or 'port:NAME'."""
    net = design.net_of(instance, pin)
    inversions = 0
    gates = []
    seen = set()
    while True:
        if net is None:
            return {"root": None, "inversions": inversions, "gates": gates,
                    "error": f"{instance}/{pin} has no clock net"}
        if net in seen:
            return {"root": None, "inversions": inversions, "gates": gates,
                    "error": f"clock of {instance}/{pin} loops at net {net}"}
        seen.add(net)
        drivers = design.nets[net].drivers if net in design.nets else []
        if len(drivers) != 1:
            what = "no driver" if not drivers else f"{len(drivers)} drivers"
            return {"root": None, "inversions": inversions, "gates": gates,
                    "error": f"clock net {net} of {instance}/{pin} has {what}"}
        driver = drivers[0]
        if driver[0] == "port":
            return {"root": f"port:{driver[1]}", "inversions": inversions, "gates": gates, "error": None}
        if driver[0] == "const":
            return {"root": None, "inversions": inversions, "gates": gates,
                    "error": f"clock of {instance}/{pin} is tied to {driver[1]}"}
        source, output = driver[1], driver[2]
        cell = library.cell(design.instances[source].master)
        if cell is not None and cell.kind in ("buffer", "inverter"):
            if cell.kind == "inverter":
                inversions += 1
            net = design.net_of(source, cell.sense[0])
        elif cell is not None and cell.kind == "clock_gate" and output == cell.gate_pin("out"):
            gates.append(source)
            net = design.net_of(source, cell.gate_pin("clock"))
        else:
            return {"root": f"{source}/{output}", "inversions": inversions, "gates": gates, "error": None}
