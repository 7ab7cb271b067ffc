#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import gzip
import pathlib
import random
import re
import sys


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False
        self.clock_pins = set()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("}", index)
                opening = text.find("{", index)
                if opening != -1 and opening < brace:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = brace + 1
            body = text[start:index]
            cell = Cell(match.group(1))
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                cell.sequential = True
            if "clock_gating_integrated_cell" in body:
                cell.sequential = True
                cell.clock_gate = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():]
                nxt = re.search(r"\bpin\s*\(", segment)
                segment = segment[: nxt.start()] if nxt else segment
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                    if re.search(r"\bclock\s*:\s*true", segment):
                        cell.clock_pins.add(pin.group(1))
            cells[cell.name] = cell
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        sys.exit(f"eco_patch: cannot read the function {text!r}")
    parts = []
    for token in tokens:
        if token == "'":
            sys.exit(f"eco_patch: postfix complement in {text!r}")
        if parts and (token[0].isalnum() or token in "(!") and (parts[-1][-1] in ")]" or parts[-1] in ("ONES", "0")):
            parts.append("&")
        parts.append({"!": "~", "*": "&", "+": "|", "1": "ONES"}.get(token, token if not token[0].isalpha() else f"env['{token}']"))
    return compile(" ".join(parts), text, "eval")


# NETLIST
Instance = collections.namedtuple("Instance", "name cell pins")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    # Synthesis names a flop after its inferred type, which a changed enable changes
    return re.sub(r"\$_\w+$", "", name)


def read_netlist(path, top):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"eco_patch: no module {top} in {path}")
    body = module.group(1)
    ports = {"input": [], "output": []}
    statements = [s.strip() for s in re.split(r";", body)]
    instances = {}
    aliases = []
    for statement in statements:
        if not statement:
            continue
        head = re.match(r"(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if head:
            kind = head.group(1)
            names = [plain(n.strip()) for n in head.group(5).split(",") if n.strip()]
            if kind in ports:
                for name in names:
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[kind].append(f"{name}[{bit}]")
                    else:
                        ports[kind].append(name)
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            aliases.append((plain(left.strip()), plain(right.strip())))
            continue
        if statement.startswith(")") or statement.startswith("module") or statement.startswith("("):
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", match.group(3)):
            net = net.strip()
            if net:
                if net.startswith("{"):
                    # A bus pin takes its bits from the most significant down
                    bits = [plain(b.strip()) for b in re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])]
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                else:
                    pins[pin] = plain(net)
        instances[plain(match.group(2))] = Instance(plain(match.group(2)), match.group(1), pins)
    return ports, instances, aliases


class Design:
    def __init__(self, label, path, top, library):
        self.label = label
        self.ports, self.instances, self.aliases = read_netlist(path, top)
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for inst in self.instances.values():
            cell = library.get(inst.cell)
            for pin, net in inst.pins.items():
                if cell is not None and pin in cell.outputs:
                    self.driver[net] = (inst.name, pin)
                else:
                    self.loads[net].append((inst.name, pin))
        self.macro_outputs = {}
        for name, inst in self.instances.items():
            if inst.cell not in library:
                self.macro_outputs[name] = inst

    def is_sequential(self, name):
        cell = self.library.get(self.instances[name].cell)
        return cell is None or cell.sequential


def macro_directions(paths):
    """Pin directions of the macros from their Liberty or LEF."""
    directions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        if str(path).endswith(".lef"):
            for macro in re.finditer(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
                pins = {}
                for pin in re.finditer(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1\b", macro.group(2), re.S):
                    direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                    pins[pin.group(1)] = direction.group(1).lower() if direction else "input"
                directions[macro.group(1)] = pins
        else:
            for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
                segment = text[cell.end():]
                nxt = re.search(r"\bcell\s*\(", segment)
                segment = segment[: nxt.start()] if nxt else segment
                pins = {}
                for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*(\w+)", segment, re.S):
                    pins[pin.group(1)] = pin.group(2)
                for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*(\w+)", segment, re.S):
                    pins[bus.group(1) + "[*]"] = bus.group(3)
                directions.setdefault(cell.group(1), {}).update(pins)
    return directions


def macro_pin_direction(directions, cell, pin):
    pins = directions.get(cell, {})
    if pin in pins:
        return pins[pin]
    base = pin.split("[")[0]
    if base + "[*]" in pins:
        return pins[base + "[*]"]
    for name, direction in pins.items():
        if fnmatch.fnmatch(pin, name) or name.split("[")[0] == base:
            return direction
    return None


# SIMULATION
DENSITIES = [
    (1, None),
    (4, lambda a, b: a & b),
    (4, lambda a, b: a | b),
    (2, lambda a, b: a & b),
    (2, lambda a, b: a | b),
    (6, lambda a, b: a & b),
]


class Simulator:
    def __init__(self, design, width, seed_names, directions, states=None):
        self.states = states or {}
        self.design = design
        self.width = width
        self.ones = (1 << width) - 1
        self.seed_names = seed_names
        self.directions = directions
        self.values = {}
        self.compiled = {}
        self.clock_nets = set()

    def variable(self, key):
        # In each block of patterns every variable takes its own density of
        # ones (1/2, 1/16, 15/16, 1/4, 3/4 or 1/64), so that one-hot states,
        # rare enables and their combinations all occur
        if key in self.states:
            return self.states[key]
        rng = random.Random(f"{self.seed_names}:{key}")
        share = 64
        value = 0
        for position in range(self.width // share):
            terms, combine = DENSITIES[rng.randrange(len(DENSITIES))]
            bits = rng.getrandbits(share)
            for _ in range(terms - 1):
                bits = combine(bits, rng.getrandbits(share))
            value |= bits << (position * share)
        return value & self.ones

    def prepare(self):
        design = self.design
        for port in design.ports["input"]:
            self.values[port] = self.variable("port:" + port)
        for net in ("1'b0", "1'h0"):
            self.values[net] = 0
        for net in ("1'b1", "1'h1"):
            self.values[net] = self.ones
        for name, inst in design.instances.items():
            cell = design.library.get(inst.cell)
            if cell is None:
                for pin, net in inst.pins.items():
                    if macro_pin_direction(self.directions, inst.cell, pin) == "output":
                        self.values[net] = self.variable(f"macro:{name}/{pin}")
                        design.driver[net] = (name, pin)
                        if (name, pin) in design.loads.get(net, []):
                            design.loads[net].remove((name, pin))
                continue
            if not cell.sequential:
                continue
            state = self.variable("state:" + register_key(name))
            for pin, function in cell.outputs.items():
                net = inst.pins.get(pin)
                if net is None:
                    continue
                if cell.clock_gate:
                    self.values[net] = self.variable(f"clock:{register_key(name)}")
                    self.clock_nets.add(net)
                elif function and re.fullmatch(r"\s*IQN\w*\s*", function):
                    self.values[net] = ~state & self.ones
                elif function and re.fullmatch(r"\s*IQ\w*\s*", function):
                    self.values[net] = state
                else:
                    self.values[net] = self.variable(f"state:{register_key(name)}/{pin}")

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            alias = self.design.alias_of.get(current)
            if alias is not None:
                if alias in self.values:
                    self.values[current] = self.values[alias]
                    stack.pop()
                else:
                    stack.append(alias)
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                # An undriven net reads 0, as sign-off takes it
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            inst = self.design.instances[name]
            cell = self.design.library[inst.cell]
            missing = [inst.pins[p] for p in cell.inputs if p in inst.pins and inst.pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            env = {p: self.values[inst.pins[p]] if p in inst.pins else 0 for p in cell.inputs}
            env["ONES"] = self.ones
            for out, function in cell.outputs.items():
                if out not in inst.pins or function is None:
                    continue
                key = (cell.name, out)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(function)
                local = dict(env)
                local["env"] = env
                self.values[inst.pins[out]] = eval(self.compiled[key], {"env": env, "ONES": self.ones}) & self.ones
            if current not in self.values:
                sys.exit(f"eco_patch: {self.design.label}: cell {name} gives no value to {current}")
            stack.pop()
        return self.values[net]


def sample_states(design, directions, width, cycles, samples, reset_cycles=3):
    """Register states reached from reset under random inputs, several cycles."""
    library = design.library
    flops = {}
    gates = {}
    for name, inst in design.instances.items():
        cell = library.get(inst.cell)
        if cell is None or not cell.sequential:
            continue
        if cell.clock_gate:
            gates[inst.pins.get("GCLK")] = inst
        else:
            flops[name] = inst
    collected = collections.defaultdict(int)
    state = None
    offset = 0
    reset_port = "rst_n"
    for cycle in range(cycles):
        simulator = Simulator(design, width, f"cycle{cycle}", directions)
        if state is not None:
            simulator.states = {f"state:{register_key(n)}": v for n, v in state.items()}
        if reset_port in design.ports["input"]:
            ones = (1 << width) - 1
            simulator.states["port:" + reset_port] = 0 if cycle < reset_cycles else ones
        simulator.prepare()
        if cycle in samples:
            for name in flops:
                key = f"state:{register_key(name)}"
                collected[key] |= simulator.variable(key) << offset
            for port in design.ports["input"]:
                collected["port:" + port] |= simulator.values[port] << offset
            offset += width
        nxt = {}
        for name, inst in flops.items():
            current = simulator.variable(f"state:{register_key(name)}")
            pins = inst.pins
            data = simulator.value(pins["D"]) if "D" in pins else current
            if "SE" in pins and "SI" in pins:
                enable = simulator.value(pins["SE"])
                data = (data & ~enable) | (simulator.value(pins["SI"]) & enable)
            gate = gates.get(pins.get("CLK"))
            if gate is not None:
                enable = simulator.value(gate.pins["ENA"]) | simulator.value(gate.pins.get("SE", "1'b0"))
                data = (data & enable) | (current & ~enable)
            nxt[name] = data & simulator.ones
        state = nxt
    return dict(collected), offset


# PLACEMENT
def read_def_locations(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"\bCOMPONENTS\s+\d+\s*;(.*?)\bEND\s+COMPONENTS", text, re.S).group(1)
    locations = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        locations[name] = (int(match.group(3)), int(match.group(4)))
    return units, locations


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the resynthesised RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macro-view", action="append", default=[], help="LEF or Liberty of a macro")
    parser.add_argument("--skip", action="append", default=[], help="target to leave, as INSTANCE/PIN or port pattern")
    parser.add_argument("--prefix", default="eco_change")
    parser.add_argument("--target", action="append", default=[],
                        help="register input to patch even where simulation finds no difference, as REGISTER/PIN")
    parser.add_argument("--exact", action="append", default=[],
                        help="target whose cone is copied down to registers and ports, as REGISTER/PIN")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--cycles", type=int, default=128)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    if not library:
        sys.exit("eco_patch: no Liberty read")
    directions = macro_directions(args.macro_view)
    routed = Design("routed", args.routed, args.top, library)
    new = Design("new", args.new, args.top, library)
    for design in (routed, new):
        design.alias_of = {left: right for left, right in design.aliases}
        unknown = sorted({i.cell for i in design.instances.values() if i.cell not in library and i.cell not in directions})
        if unknown:
            sys.exit(f"eco_patch: {design.label} netlist has cells without a view: {' '.join(unknown[:8])}")

    # Patterns: register states reached from reset in the new design under
    # random inputs, then two sets of random states. A net matches only under
    # all three.
    reached, reached_width = sample_states(new, directions, args.patterns, args.cycles,
                                           set(range(args.cycles // 4, args.cycles, max(1, args.cycles // 8))))
    simulators = {}
    for design in (routed, new):
        simulators[design.label] = []
        simulator = Simulator(design, reached_width, "reached", directions, reached)
        simulator.prepare()
        simulators[design.label].append(simulator)
        for seed in ("first", "second"):
            simulator = Simulator(design, args.patterns, seed, directions)
            simulator.prepare()
            simulators[design.label].append(simulator)

    def signature(design, net):
        return tuple(s.value(net) for s in simulators[design.label])

    def complement(sig):
        return tuple(~v & s.ones for v, s in zip(sig, simulators["new"]))

    def skipped(key):
        return any(fnmatch.fnmatchcase(key, pattern) for pattern in args.skip)

    # TARGETS
    # A port patched at its buffer changes function at once, so its net must
    # not serve as a source of the patch, or the new logic would feed itself.
    targets = []
    changing = set()
    compared = 0
    new_by_key = {register_key(n): i for n, i in new.instances.items() if new.is_sequential(n)}
    routed_keys = {register_key(n) for n, i in routed.instances.items() if routed.is_sequential(n)}
    for name, inst in routed.instances.items():
        cell = library.get(inst.cell)
        sequential = cell is None or cell.sequential
        if not sequential:
            continue
        other = new_by_key.get(register_key(name))
        if other is None:
            continue
        for pin, net in sorted(inst.pins.items()):
            if cell is not None:
                if pin not in cell.inputs or pin in cell.clock_pins:
                    continue
            elif macro_pin_direction(directions, inst.cell, pin) != "input":
                continue
            if pin not in other.pins:
                continue
            compared += 1
            if skipped(f"{name}/{pin}"):
                continue
            forced = any(fnmatch.fnmatchcase(f"{register_key(name)}/{pin}", pattern) for pattern in args.target)
            if forced or signature(routed, net) != signature(new, other.pins[pin]):
                targets.append((name, pin, other.pins[pin]))
    for port in routed.ports["output"]:
        if port not in new.ports["output"]:
            continue
        compared += 1
        if skipped(port):
            continue
        if signature(routed, port) != signature(new, port):
            # A port is patched at the input of the buffer that drives it, so
            # that the port keeps its buffer and pin.
            driver = routed.driver.get(port)
            cell = library.get(routed.instances[driver[0]].cell) if driver else None
            if cell is not None and not cell.sequential and len(cell.inputs) == 1 \
                    and re.fullmatch(r"\s*\(?\s*\w+\s*\)?\s*", cell.outputs.get(driver[1]) or "!"):
                targets.append((driver[0], cell.inputs[0], port))
                changing.add(port)
            else:
                targets.append((None, port, port))
    missing = sorted(set(new_by_key) - routed_keys)
    if missing:
        sys.exit(f"eco_patch: registers of the new netlist missing from the routed one: {' '.join(missing[:8])}")

    # Index of the routed nets by function
    nets = set(routed.driver) | set(routed.ports["input"])
    index = {}
    rank = {}
    for net in nets:
        if net in changing or any(net in s.clock_nets for s in simulators["routed"]):
            continue
        driver = routed.driver.get(net)
        if driver is None:
            kind = 2
        else:
            cell = library.get(routed.instances[driver[0]].cell)
            if cell is None or cell.sequential:
                kind = 1
            else:
                kind = 0
        sig = signature(routed, net)
        index.setdefault(sig, []).append(net)
        rank[net] = kind

    units, locations = read_def_locations(args.def_file)

    def place_of(net):
        driver = routed.driver.get(net)
        if driver and driver[0] in locations:
            return locations[driver[0]]
        for name, _ in routed.loads.get(net, []):
            if name in locations:
                return locations[name]
        return None

    def choose(candidates, near):
        def key(net):
            where = place_of(net)
            distance = 0 if where is None or near is None else abs(where[0] - near[0]) + abs(where[1] - near[1])
            return (rank[net], distance, net)
        return min(candidates, key=key)

    # Loads that the patch puts on one net. A routed net takes a few, then a
    # buffer of its own takes the next ones, so that no register or gate of
    # the routed design is loaded down by the patch.
    usage = collections.Counter()
    buffers = {}

    def limit(net):
        driver = routed.driver.get(net)
        if driver is None:
            return 1
        cell = library.get(routed.instances[driver[0]].cell)
        return 2 if cell is None or cell.sequential else 4

    def tap(source):
        if source in new_nets:
            return source
        if usage[source] < limit(source):
            usage[source] += 1
            return source
        chain = buffers.setdefault(source, [])
        if not chain or usage[chain[-1]] >= 12:
            name = fresh("buf")
            out = fresh("net")
            usage[source] += 1
            new_cells[name] = ("BUFx4f_ASAP7_75t_R", {"A": source, "Y": out})
            new_nets.append(out)
            buffer_nets.add(out)
            chain.append(out)
        usage[chain[-1]] += 1
        return chain[-1]

    buffer_nets = set()
    new_cells = {}      # new cell name -> (cell, {pin: net})
    new_nets = []
    inverters = {}
    built = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def build(net, near, exact=False):
        """Routed net carrying the new netlist's net, built where needed."""
        key = (net, exact)
        if key in built:
            return built[key]
        sig = signature(new, net)
        if exact:
            # Only register outputs and ports are taken from the routed design
            driver = new.driver.get(net)
            cell = library.get(new.instances[driver[0]].cell) if driver else None
            if driver is not None and cell is not None and not cell.sequential:
                sig = None
        if sig in index:
            result = choose(index[sig], near)
            built[key] = result
            return result
        inverse = complement(sig) if sig is not None else None
        if inverse in index:
            source = choose(index[inverse], near)
            if source not in inverters:
                name = fresh("inv")
                out = fresh("net")
                new_cells[name] = ("INVx2_ASAP7_75t_R", {"A": tap(source), "Y": out})
                new_nets.append(out)
                inverters[source] = out
            built[key] = inverters[source]
            return built[key]
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_patch: new net {net} has no driver and no match in the routed design")
        inst = new.instances[driver[0]]
        cell = library.get(inst.cell)
        if cell is None or cell.sequential:
            sys.exit(f"eco_patch: new net {net} comes from {driver[0]}, which the routed design lacks")
        name = fresh("cell")
        out_nets = {}
        for pin in cell.outputs:
            if pin in inst.pins:
                out_nets[pin] = net if pin == driver[1] else None
        pins = {}
        built[key] = None
        for pin in cell.inputs:
            if pin in inst.pins:
                pins[pin] = tap(build(inst.pins[pin], near, exact))
        out = fresh("net")
        pins[driver[1]] = out
        new_nets.append(out)
        new_cells[name] = (inst.cell, pins)
        built[key] = out
        return out

    reconnect = []
    for name, pin, net in targets:
        near = locations.get(name) if name else None
        exact = any(fnmatch.fnmatchcase(f"{register_key(name or '')}/{pin}", pattern) for pattern in args.exact)
        source = tap(build(net, near, exact))
        reconnect.append((name, pin, source))

    # Sweep: routed gates whose outputs then drive nothing
    loads = collections.defaultdict(set)
    for net, items in routed.loads.items():
        for item in items:
            loads[net].add(item)
    for name, pin, source in reconnect:
        if name is None:
            continue
        old = routed.instances[name].pins[pin]
        loads[old].discard((name, pin))
        loads[source].add((name, pin))
    for cell_name, (cell, pins) in new_cells.items():
        for pin, net in pins.items():
            if pin in library[cell].inputs:
                loads[net].add((cell_name, pin))
    output_ports = set(routed.ports["output"])
    port_sources = {}
    for name, pin, source in reconnect:
        if name is None:
            port_sources[pin] = source
    removed = set()
    changed = True
    while changed:
        changed = False
        for name, inst in routed.instances.items():
            if name in removed:
                continue
            cell = library.get(inst.cell)
            if cell is None or cell.sequential or not cell.outputs:
                continue
            outs = [inst.pins[p] for p in cell.outputs if p in inst.pins]
            if not outs or any(loads[n] or n in output_ports for n in outs):
                continue
            if re.match(r"TIE", cell.name):
                continue
            removed.add(name)
            changed = True
            for pin in cell.inputs:
                if pin in inst.pins:
                    loads[inst.pins[pin]].discard((name, pin))

    # Places: the mean of the placed pins that each new cell joins
    place = {}
    for _ in range(20):
        for cell_name, (cell, pins) in new_cells.items():
            points = []
            for pin, net in pins.items():
                where = place_of(net) if net not in new_nets else None
                if where is not None and routed.driver.get(net, (None,))[0] not in removed:
                    points.append(where)
                for load_name, _ in loads.get(net, ()):
                    if load_name in locations and load_name not in removed:
                        points.append(locations[load_name])
                    elif load_name in place and load_name != cell_name:
                        points.append(place[load_name])
                for other, (other_cell, other_pins) in new_cells.items():
                    if other != cell_name and other in place and net in other_pins.values():
                        points.append(place[other])
            if points:
                place[cell_name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    # TCL
    out = []
    out.append("set block [ord::get_db_block]")
    out.append("set db [ord::get_db]")
    out.append("proc eco_master {db name} {")
    out.append("  set master [$db findMaster $name]")
    out.append("  if {$master eq \"NULL\"} { error \"eco_change: no master $name\" }")
    out.append("  return $master")
    out.append("}")
    out.append("proc eco_net {block name} {")
    out.append("  set net [$block findNet $name]")
    out.append("  if {$net eq \"NULL\"} { error \"eco_change: no net $name\" }")
    out.append("  return $net")
    out.append("}")
    out.append("proc eco_inst {block name} {")
    out.append("  set inst [$block findInst $name]")
    out.append("  if {$inst eq \"NULL\"} { error \"eco_change: no instance $name\" }")
    out.append("  return $inst")
    out.append("}")
    out.append("set eco_new_insts {}")
    out.append("set eco_touched_nets {}")
    for net in new_nets:
        out.append(f"odb::dbNet_create $block {{{net}}}")
    for cell_name, (cell, pins) in sorted(new_cells.items()):
        out.append(f"set inst [odb::dbInst_create $block [eco_master $db {cell}] {{{cell_name}}}]")
        for pin, net in sorted(pins.items()):
            out.append(f"[$inst findITerm {pin}] connect [eco_net $block {{{net}}}]")
            out.append(f"lappend eco_touched_nets {{{net}}}")
        x, y = place.get(cell_name, (0, 0))
        out.append(f"$inst setLocation {x} {y}")
        out.append("$inst setPlacementStatus PLACED")
        out.append("lappend eco_new_insts $inst")
    for name, pin, source in reconnect:
        if name is None:
            out.append(f"# port {pin}")
            continue
        old = routed.instances[name].pins[pin]
        out.append(f"set iterm [[eco_inst $block {{{name}}}] findITerm {pin}]")
        out.append("$iterm disconnect")
        out.append(f"$iterm connect [eco_net $block {{{source}}}]")
        out.append(f"lappend eco_touched_nets {{{old}}} {{{source}}}")
    for name in sorted(removed):
        for pin, net in routed.instances[name].pins.items():
            out.append(f"lappend eco_touched_nets {{{net}}}")
        out.append(f"odb::dbInst_destroy [eco_inst $block {{{name}}}]")
    pathlib.Path(args.tcl).write_text("\n".join(out) + "\n")

    # REPORT
    by_cell = collections.Counter(cell for cell, _ in new_cells.values())
    lines = [
        f"compared\t{compared}",
        f"targets\t{len(targets)}",
        f"cells_added\t{len(new_cells)}",
        f"cells_removed\t{len(removed)}",
        f"nets_added\t{len(new_nets)}",
    ]
    for name, pin, net in targets:
        lines.append(f"target\t{name or 'port'}\t{pin}")
    for cell, count in sorted(by_cell.items()):
        lines.append(f"added\t{cell}\t{count}")
    for name in sorted(removed):
        lines.append(f"removed\t{name}\t{routed.instances[name].cell}")
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"eco_patch: {compared} points compared, {len(targets)} differ, {len(new_cells)} cells added, {len(removed)} removed")
    if any(name is None for name, _, _ in targets):
        sys.exit("eco_patch: an output port differs; ports are not patched")


if __name__ == "__main__":
    main()
