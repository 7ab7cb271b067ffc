#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import random
import re
import subprocess
import sys
import time

PRIMITIVES = {"and", "or", "not", "buf", "nand", "nor", "xor", "xnor"}
STORAGE_PRIMITIVES = {
    "altos_dff": ("flop", ["q", "v", "clk", "d", "xcr"]),
    "altos_dff_r": ("flop", ["q", "v", "clk", "d", "r", "xcr"]),
    "altos_dff_s": ("flop", ["q", "v", "clk", "d", "s", "xcr"]),
    "altos_dff_sr_0": ("flop", ["q", "v", "clk", "d", "s", "r", "xcr"]),
    "altos_dff_sr_1": ("flop", ["q", "v", "clk", "d", "s", "r", "xcr"]),
    "altos_latch": ("latch", ["q", "v", "clk", "d"]),
    "altos_latch_r": ("latch", ["q", "v", "clk", "d", "r"]),
    "altos_latch_s": ("latch", ["q", "v", "clk", "d", "s"]),
    "altos_latch_sr_0": ("latch", ["q", "v", "clk", "d", "s", "r"]),
    "altos_latch_sr_1": ("latch", ["q", "v", "clk", "d", "s", "r"]),
}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
CHECKED_CLASSES = ("UT", "UB", "UR")
X_SOURCES = ("macro:", "setup_x:", "latch_g:", "latch_f:", "undriven:")
STATE = "@state"


class CheckError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


# KIT CELL MODELS
# The function section of each model is read as written, with the timing
# checks' delayed_ copies taken back to the pins. The storage primitive is cut
# out: the miter gives its stored value and reads its clock, data, set and
# clear (CAP_C, CAP_D, CAP_S, CAP_R).
class Cell:
    def __init__(self, name, inputs, outputs, gates, storage):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.gates = gates
        self.storage = storage
        self.support = self._supports()

    def _supports(self):
        driver = {gate[1]: gate for gate in self.gates}
        memo = {}

        def cone(signal):
            if signal in memo:
                return memo[signal]
            if signal in self.inputs:
                result = frozenset([signal])
            elif self.storage and signal == self.storage["q"]:
                result = frozenset([STATE])
            elif signal in driver:
                result = frozenset().union(*[cone(item) for item in driver[signal][2]]) if driver[signal][2] else frozenset()
            else:
                result = frozenset()
            memo[signal] = result
            return result

        support = {pin: cone(pin) for pin in self.outputs}
        if self.storage:
            for role in ("clk", "d", "s", "r"):
                if self.storage.get(role):
                    support["CAP_" + role[0].upper()] = cone(self.storage[role])
        return support

    def evaluate(self, pins, state):
        """Three-valued value of every output for pin values '0', '1' or 'x'."""
        values = dict(pins)
        if self.storage:
            values[self.storage["q"]] = state
        pending = list(self.gates)
        while pending:
            waiting = []
            for gate in pending:
                kind, out, ins = gate
                if any(item not in values and not item.startswith("1'b") for item in ins):
                    waiting.append(gate)
                    continue
                values[out] = ternary(kind, [item[3] if item.startswith("1'b") else values[item] for item in ins])
            if len(waiting) == len(pending):
                for kind, out, ins in waiting:
                    values[out] = "x"
                break
            pending = waiting
        return {pin: values.get(pin, "x") for pin in self.outputs}


def ternary(kind, values):
    invert = kind in ("nand", "nor", "xnor", "not")
    if kind in ("and", "nand"):
        result = "0" if "0" in values else ("x" if "x" in values else "1")
    elif kind in ("or", "nor"):
        result = "1" if "1" in values else ("x" if "x" in values else "0")
    elif kind in ("xor", "xnor"):
        result = "x" if "x" in values else str(values.count("1") % 2)
    else:
        result = values[0]
    if invert and result != "x":
        result = "1" if result == "0" else "0"
    return result


def read_cells(model_dir):
    sources = sorted(pathlib.Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5:
        raise CheckError(f"cell models: expected five RVT model files in {model_dir}")
    cells = {}
    for path in sources:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            inputs, outputs = [], []
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                (inputs if kind == "input" else outputs).extend(item.strip() for item in names.split(","))
            function = re.search(r"//\s*Function(.*?)(//\s*Timing|specify|$)", body, re.S)
            if not function:
                raise CheckError(f"cell models: {name} in {path.name} has no function section")
            gates, storage = [], None
            for statement in function.group(1).split(";"):
                statement = statement.strip()
                call = re.fullmatch(r"(\w+)\s*\((.*)\)", statement, re.S)
                if not statement or statement.startswith(("wire", "reg")):
                    continue
                if not call:
                    raise CheckError(f"cell models: {name}: cannot read '{statement}'")
                kind = call.group(1)
                arguments = [re.sub(r"^delayed_", "", item.strip()) for item in call.group(2).split(",")]
                if kind in PRIMITIVES:
                    gates.append((kind, arguments[0], arguments[1:]))
                elif kind in STORAGE_PRIMITIVES:
                    if storage:
                        raise CheckError(f"cell models: {name} holds more than one storage primitive")
                    family, roles = STORAGE_PRIMITIVES[kind]
                    storage = dict(zip(roles, arguments))
                    storage["kind"] = family
                    storage.pop("v")
                    storage.pop("xcr", None)
                elif not (kind.startswith("altos_") and kind.endswith("_err")):
                    raise CheckError(f"cell models: {name}: unknown primitive {kind}")
            cells[name] = Cell(name, inputs, outputs, gates, storage)
    if not cells:
        raise CheckError("cell models: no module found")
    return cells


def compare_cells(cells, model_dir, folder):
    """Check the reading of every combinational model against Yosys's own reading of the same text."""
    folder.mkdir(parents=True, exist_ok=True)
    texts = {}
    for path in sorted(pathlib.Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", path.read_text(), re.M | re.S):
            texts[match.group(1)] = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(0), flags=re.S)
    disagree = []
    combinational = [cell for cell in cells.values() if not cell.storage and cell.inputs]
    for cell in combinational:
        (folder / "kit.v").write_text(texts[cell.name])
        lines = [".model " + cell.name, ".inputs " + " ".join(cell.inputs), ".outputs " + " ".join(cell.outputs),
                 ".names const0", ".names const1", "1"]
        for kind, out, ins in cell.gates:
            lines.append(".names " + " ".join([{"1'b0": "const0", "1'b1": "const1"}.get(item, item) for item in ins] + [out]))
            lines += BLIF_COVERS[kind](len(ins))
        (folder / "read.blif").write_text("\n".join(lines + [".end", ""]))
        subprocess.run(["yosys", "-q", "-p", f"read_verilog kit.v; hierarchy -top {cell.name}; proc; flatten; "
                        "techmap; opt_clean; write_blif -impltf kit.blif"], cwd=folder, check=True, capture_output=True)
        result = subprocess.run(["yosys-abc", "-c", "cec kit.blif read.blif"], cwd=folder, capture_output=True, text=True)
        if "Networks are equivalent" not in result.stdout:
            disagree.append(cell.name)
    return len(combinational), disagree


def macro_directions(lef_paths):
    macros = {}
    for path in lef_paths:
        text = pathlib.Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).lower() if direction else "input"
            macros[macro.group(1)] = pins
    return macros


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []


def tokens(expression):
    return re.findall(r"\\\S+\s?|[A-Za-z_][\w$]*|\d+'[bB][01]+|\[\s*\d+\s*\]|[{},]", expression)


def expand(expression, module):
    bits = []
    items = tokens(expression)
    index = 0
    while index < len(items):
        item = items[index]
        if item in "{},":
            index += 1
            continue
        if re.fullmatch(r"\d+'[bB][01]+", item):
            bits += ["1'b" + digit for digit in item.split("'")[1][1:]]
            index += 1
            continue
        name = plain(item)
        if index + 1 < len(items) and items[index + 1].startswith("[") and not item.startswith("\\"):
            bits.append(f"{name}{items[index + 1].replace(' ', '')}")
            index += 2
            continue
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits.append(name)
        index += 1
    return bits


def read_netlist(path, wanted=None):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
        module = Module(match.group(1))
        if wanted and module.name not in wanted:
            continue
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for name in declaration.group(5).split(","):
                    name = plain(name)
                    if kind == "wire":
                        if declaration.group(2):
                            module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                        continue
                    module.ports.append(name)
                    module.directions[name] = kind
                    if declaration.group(2):
                        module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                continue
            if statement.startswith("assign"):
                raise CheckError(f"netlist {path}: assign statements are not read: '{statement[:60]}'")
            instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise CheckError(f"netlist {path}: cannot read '{statement[:80]}'")
            cell, name, body = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s?)*)\)", body):
                pins[pin] = expression
            module.instances.append((cell, plain(name), pins))
        modules[module.name] = module
    return modules


def port_bits(module, port):
    if port in module.widths:
        high, low = module.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


# FLAT DESIGN
class Instance:
    __slots__ = ("name", "cell", "pins", "kind", "value")

    def __init__(self, name, cell, pins, kind):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.kind = kind
        self.value = None


class Design:
    def __init__(self, cells, macros):
        self.cells = cells
        self.macros = macros
        self.instances = {}
        self.driver = {}
        self.readers = {}
        self.inputs = []
        self.outputs = []
        self.hier_pins = {}
        self.undriven = set()
        self.observed_outputs = set()

    def add(self, instance):
        if instance.name in self.instances:
            raise CheckError(f"design: instance {instance.name} appears twice")
        self.instances[instance.name] = instance

    def model_of(self, cell):
        name = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        return self.cells.get(name)

    def flatten(self, modules, top, sub_modules, prefix="", connections=None):
        module = modules[top]

        def net(name):
            if name.startswith("1'b"):
                return name
            if connections is not None and name in connections:
                return connections[name]
            return prefix + name

        if connections is None:
            for port in module.ports:
                for bit in port_bits(module, port):
                    (self.inputs if module.directions[port] == "input" else self.outputs).append(bit)
        for cell, name, pins in module.instances:
            flat = prefix + name
            if cell in sub_modules:
                sub = modules[cell]
                inner = {}
                for port in sub.ports:
                    bits = port_bits(sub, port)
                    outer = expand(pins[port], module) if port in pins else []
                    if outer and len(outer) != len(bits):
                        raise CheckError(f"design: {flat}.{port} connects {len(outer)} bits to {len(bits)}")
                    for position, bit in enumerate(bits):
                        inside = f"{flat}/{bit}"
                        inner[bit] = inside
                        outside = net(outer[position]) if outer else None
                        if outside is None:
                            continue
                        if sub.directions[port] == "input":
                            alias = Instance(f"{flat}/{bit}", "ALIAS_BUF", {"A": outside, "Y": inside}, "alias")
                            self.hier_pins[(flat, bit)] = (alias.name, "A")
                        else:
                            alias = Instance(f"{flat}/{bit}", "ALIAS_BUF", {"A": inside, "Y": outside}, "alias")
                            self.hier_pins[(flat, bit)] = (alias.name, "Y")
                        self.add(alias)
                self.flatten(modules, cell, sub_modules, prefix=f"{flat}/", connections=inner)
                continue
            model = self.model_of(cell)
            if model is not None:
                bits = {}
                for pin, expression in pins.items():
                    expanded = expand(expression, module)
                    if len(expanded) != 1:
                        raise CheckError(f"design: {flat}.{pin} is not one bit")
                    bits[pin] = net(expanded[0])
                if not model.inputs and not model.outputs:
                    continue
                kind = model.storage["kind"] if model.storage else "logic"
                self.add(Instance(flat, model.name, bits, kind))
                continue
            if cell in self.macros:
                bits = {}
                for pin, expression in pins.items():
                    expanded = expand(expression, module)
                    for position, bit in enumerate(reversed(expanded)):
                        bits[f"{pin}[{position}]" if len(expanded) > 1 else pin] = net(bit)
                self.add(Instance(flat, cell, bits, "macro"))
                continue
            if not pins:
                continue
            raise CheckError(f"design: no model for cell {cell} ({flat})")

    def connect(self):
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net.startswith("1'b"):
                    continue
                if self.is_output(instance, pin):
                    if net in self.driver:
                        raise CheckError(f"design: net {net} has two drivers ({self.driver[net]}, {instance.name}/{pin})")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.readers.setdefault(net, []).append((instance.name, pin))
        for net in list(self.readers) + self.outputs:
            if net not in self.driver:
                self.undriven.add(net)

    def is_output(self, instance, pin):
        if instance.kind == "alias":
            return pin == "Y"
        if instance.kind == "macro":
            base = pin.split("[")[0]
            return self.macros[instance.cell].get(base) == "output" or self.macros[instance.cell].get(pin) == "output"
        return pin in self.cells[instance.cell].outputs

    def support(self, instance, item):
        if instance.kind == "alias":
            return {"A"}
        if instance.kind == "macro":
            return set()
        return self.cells[instance.cell].support[item]

    def constants(self, hold):
        """Nets held at 0 or 1 by the held ports and the tied storage, the clock and all else unknown."""
        value = dict(hold)
        pending = list(self.instances)
        while pending:
            changed = []
            for name in pending:
                instance = self.instances[name]
                if instance.kind == "macro":
                    continue
                pins = {pin: (net[3] if net.startswith("1'b") else value.get(net, "x")) for pin, net in instance.pins.items()}
                if instance.kind == "alias":
                    outputs = {"Y": pins.get("A", "x")}
                else:
                    cell = self.cells[instance.cell]
                    state = instance.value if instance.kind == "tied" else "x"
                    outputs = cell.evaluate({pin: pins.get(pin, "x") for pin in cell.inputs}, state)
                for pin, result in outputs.items():
                    net = instance.pins.get(pin)
                    if net and result != "x" and value.get(net) != result:
                        if net in value:
                            raise CheckError(f"constants: net {net} reaches both 0 and 1")
                        value[net] = result
                        changed.append(net)
            pending = sorted({reader for net in changed for reader, _ in self.readers.get(net, [])})
        return value


    def clock_network(self, clock):
        """Nets and input pins from the clock port through buffers, inverters and clock gates to the clock pins of
        storage and macros."""
        nets, pins = {clock}, set()
        pending = [clock]
        while pending:
            net = pending.pop()
            for name, pin in self.readers.get(net, []):
                instance = self.instances[name]
                through = []
                if instance.kind == "alias":
                    through = ["Y"]
                elif instance.kind == "macro":
                    if pin.lower() == "clk":
                        pins.add((name, pin))
                    continue
                else:
                    cell = self.cells[instance.cell]
                    if cell.storage and pin in cell.support.get("CAP_C", ()):
                        pins.add((name, pin))
                    if len(cell.inputs) == 1 and not cell.storage:
                        through = cell.outputs
                    elif cell.storage and pin in cell.support.get("CAP_C", ()):
                        through = [out for out in cell.outputs if pin in cell.support[out]]
                if not through:
                    continue
                pins.add((name, pin))
                for out in through:
                    following = instance.pins.get(out)
                    if following and following not in nets:
                        nets.add(following)
                        pending.append(following)
        return nets, pins


# STORAGE CLASSES
def read_setup(path):
    values = {}
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# generated by"):
        raise CheckError(f"setup file {path}: first line must name its generator")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in ("0", "1", "x"):
            raise CheckError(f"setup file {path}:{number}: cannot read '{line}'")
        values[fields[0]] = fields[1]
    return values


def read_chains(path, prefix=""):
    members = {}
    lines = pathlib.Path(path).read_text().splitlines()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < 4:
            raise CheckError(f"chain file {path}: cannot read '{line}'")
        members[prefix + plain(fields[2]).replace("\\[", "[").replace("\\]", "]")] = fields[3]
    return members


def classify(design, setup, chain_members):
    problems = []
    used = set()
    for instance in design.instances.values():
        if instance.kind not in ("flop", "latch"):
            continue
        cell = design.cells[instance.cell]
        if instance.name in setup:
            used.add(instance.name)
            value = setup[instance.name]
            if value != "x" and "IQN" in cell.storage["q"]:
                value = "1" if value == "0" else "0"
            instance.kind = "tied"
            instance.value = value
        elif instance.kind == "flop":
            if instance.name not in chain_members:
                problems.append(f"flop {instance.name} is in no chain and not in the setup file")
            if cell.storage.get("s") or cell.storage.get("r"):
                problems.append(f"scan flop {instance.name} has an asynchronous set or clear, which is not modelled")
            instance.kind = "scan"
        else:
            if cell.storage.get("s") or cell.storage.get("r"):
                problems.append(f"latch {instance.name} has an asynchronous set or clear, which is not modelled")
    missing = sorted(set(setup) - used)
    if missing:
        problems.append(f"{len(missing)} setup file entries match no storage element, first {missing[0]}")
    return problems


# FAULT CONES
class Fault:
    def __init__(self, ident, model, site, fault_class):
        self.ident = ident
        self.model = model
        self.site = site
        self.fault_class = fault_class


def locate(design, site):
    """Return (kind, instance, pin, net) for a fault site."""
    if "/" not in site:
        if site in design.inputs:
            return "input_port", None, None, site
        if site in design.outputs:
            return "output_port", None, None, site
        raise CheckError(f"site {site}: no such port")
    name, pin = site.rsplit("/", 1)
    if (name, pin) in design.hier_pins:
        name, pin = design.hier_pins[(name, pin)]
    instance = design.instances.get(name)
    if instance is None:
        raise CheckError(f"site {site}: no instance {name}")
    if pin not in instance.pins:
        cell = design.cells.get(instance.cell)
        if cell and pin in cell.outputs:
            return "open_output", instance, pin, None
        if cell and pin in cell.inputs:
            raise CheckError(f"site {site}: input pin {pin} is not connected")
        raise CheckError(f"site {site}: {instance.cell} has no pin {pin}")
    net = instance.pins[pin]
    return ("output_pin" if design.is_output(instance, pin) else "input_pin"), instance, pin, net


class Plan:
    """Frames of one test: clk low and high around each pulse."""

    def __init__(self, transition):
        self.transition = transition
        self.frames = 4 if transition else 2
        self.faulty_frames = {2, 3} if transition else {0, 1}
        self.observed_frames = (2, 3) if transition else (0, 1)
        self.outputs = not transition

    @staticmethod
    def pulse(frame):
        return "launch" if frame < 2 else "capture"


class Cone:
    """Forward cone of a fault site, then the fan-in of every observation point it reaches."""

    def __init__(self, design, location, plan):
        self.design = design
        self.location = location
        self.plan = plan
        kind, instance, pin, net = location
        self.affected_nets = set()
        self.affected_instances = set()
        self.observed = []
        pending_nets = []
        pending_pins = []
        if kind in ("input_port", "output_pin"):
            pending_nets.append(net)
        elif kind == "input_pin":
            pending_pins.append((instance.name, pin))
        elif kind == "output_port" and plan.outputs and net in design.observed_outputs:
            self.observed.append(("out", net))
        while pending_nets or pending_pins:
            while pending_nets:
                current = pending_nets.pop()
                if current in self.affected_nets:
                    continue
                self.affected_nets.add(current)
                pending_pins.extend(design.readers.get(current, []))
            while pending_pins:
                name, pin = pending_pins.pop()
                reader = design.instances[name]
                self.affected_instances.add(name)
                if reader.kind in ("macro", "tied"):
                    continue
                if reader.kind == "alias":
                    pending_nets.append(reader.pins["Y"])
                    continue
                cell = design.cells[reader.cell]
                affected_items = {item for item, support in cell.support.items() if pin in support}
                if reader.kind == "scan":
                    if affected_items & {"CAP_D", "CAP_C"}:
                        self.observed.append(("next", name))
                    affected_items = {item for item in affected_items if not item.startswith("CAP_")}
                if reader.kind == "latch" and affected_items & {"CAP_D", "CAP_C", "CAP_S", "CAP_R"}:
                    affected_items |= {out for out in cell.outputs if STATE in cell.support[out]}
                for out in affected_items:
                    if out in reader.pins:
                        pending_nets.append(reader.pins[out])
        if plan.outputs:
            for port in design.observed_outputs:
                if port in self.affected_nets:
                    self.observed.append(("out", port))
        self.observed = sorted(set(self.observed))
        self.needed = [dict() for _ in range(plan.frames)]
        self._fan_in()

    def _fan_in(self):
        design = self.design
        pending = []

        def need(frame, name, items):
            have = self.needed[frame].setdefault(name, set())
            new = set(items) - have
            if new:
                have.update(new)
                pending.append((frame, name, new))

        def need_net(frame, net):
            if net is None or net.startswith("1'b"):
                return
            driver = design.driver.get(net)
            if driver is None or driver[0] == "port" or design.instances[driver[0]].kind == "macro":
                return
            need(frame, driver[0], [driver[1]])

        first, second = self.plan.observed_frames
        for kind, name in self.observed:
            if kind == "next":
                need(first, name, ["CAP_D", "CAP_C"])
                need(second, name, ["CAP_C"])
                if self.plan.transition:
                    need(0, name, ["CAP_D", "CAP_C"])
                    need(1, name, ["CAP_C"])
            else:
                need_net(0, name)
        if self.plan.transition and self.observed:
            for frame in (0, 2, 3):
                need_net(frame, self.location[3])
        while pending:
            frame, name, items = pending.pop()
            instance = design.instances[name]
            pins = set()
            for item in items:
                pins |= design.support(instance, item)
            if STATE in pins and instance.kind == "latch":
                storage_items = [item for item in ("CAP_D", "CAP_C", "CAP_S", "CAP_R") if item in design.cells[instance.cell].support]
                for earlier in range(frame, -1, -1):
                    need(earlier, name, storage_items)
            if STATE in pins and instance.kind == "scan" and frame >= 2:
                need(0, name, ["CAP_D", "CAP_C"])
                need(1, name, ["CAP_C"])
            for pin in pins - {STATE}:
                if pin in instance.pins:
                    need_net(frame, instance.pins[pin])

    def size(self):
        return sum(len(frame) for frame in self.needed)


# MITER
# Cells are written out as the kit's gates, one copy for each frame in which
# they are needed, under numbered wire names. The miter goes to ABC as BLIF.
BLIF_COVERS = {
    "buf": lambda count: ["1 1"],
    "not": lambda count: ["0 1"],
    "and": lambda count: ["1" * count + " 1"],
    "nand": lambda count: ["-" * index + "0" + "-" * (count - index - 1) + " 1" for index in range(count)],
    "or": lambda count: ["-" * index + "1" + "-" * (count - index - 1) + " 1" for index in range(count)],
    "nor": lambda count: ["0" * count + " 1"],
    "xor": lambda count: ["10 1", "01 1"],
    "xnor": lambda count: ["00 1", "11 1"],
}


class Miter:
    def __init__(self, design, cone, plan, model, hold, clock, pulse_inputs, clock_fault=False):
        self.design = design
        self.clock_fault = clock_fault
        self.cone = cone
        self.plan = plan
        self.model = model
        self.hold = hold
        self.clock = clock
        self.pulse_inputs = set(pulse_inputs) if plan.transition else set()
        self.inputs = set()
        self.gates = []
        self.numbers = {}
        self.captures = {}
        self.next_state = set()
        self.pending_launch = []
        self.slow = None

    def internal(self, name):
        if name not in self.numbers:
            self.numbers[name] = f"w{len(self.numbers)}"
        return self.numbers[name]

    def fresh(self):
        return self.internal(f"#{len(self.numbers)}")

    def free(self, name):
        self.inputs.add(name)
        return name

    def gate(self, kind, ins, out=None):
        out = out or self.fresh()
        self.gates.append((kind, out, ins))
        return out

    def mux(self, select, high, low):
        return self.gate("or", [self.gate("and", [select, high]), self.gate("and", [self.gate("not", [select]), low])])

    def clocked(self, before, after, data, state):
        """Next state of a flop: its data when the clock pin rises between the two frames, else its state."""
        return self.mux(self.gate("and", [self.gate("not", [before]), after]), data, state)

    def faulty_value(self, frame):
        """The stuck value. A slow data site keeps its value from before the launch until the capture edge, and
        then takes its good value. A slow clock site misses the capture pulse: it keeps its value from after the
        launch through the capture edge, so nothing behind it sees that edge."""
        if not self.plan.transition:
            return "1'b" + ("1" if self.model in ("sa1", "stf") else "0")
        if self.clock_fault:
            return self.source("g", 2, self.cone.location[3])
        if frame == 3:
            return self.source("g", 3, self.cone.location[3])
        if self.slow is None:
            net = self.cone.location[3]
            before, after = self.source("g", 0, net), self.source("g", 2, net)
            self.slow = self.gate("and" if self.model == "str" else "or", [before, after])
        return self.slow

    def source(self, copy, frame, net):
        design = self.design
        kind, instance, pin, fault_net = self.cone.location
        if net.startswith("1'b"):
            return net
        faulty = copy == "f" and frame in self.plan.faulty_frames and net in self.cone.affected_nets
        if faulty and kind in ("output_pin", "input_port") and net == fault_net:
            return self.faulty_value(frame)
        driver = design.driver.get(net)
        if driver is None:
            return self.free(f"undriven:{net}")
        if driver[0] == "port":
            if net == self.clock:
                return f"1'b{frame % 2}"
            if net in self.hold:
                return f"1'b{self.hold[net]}"
            if net in self.pulse_inputs:
                return self.free(f"in:{net}:{self.plan.pulse(frame)}")
            return self.free(f"in:{net}")
        owner = design.instances[driver[0]]
        if owner.kind == "macro":
            suffix = f":{self.plan.pulse(frame)}" if self.plan.transition else ""
            return self.free(f"macro:{owner.name}/{driver[1]}{suffix}")
        return self.internal(f"{'f' if faulty else 'g'}{frame}:{net}")

    def state(self, copy, frame, instance):
        if instance.kind == "tied":
            return self.free(f"setup_x:{instance.name}") if instance.value == "x" else f"1'b{instance.value}"
        if instance.kind == "scan":
            if frame < 2:
                return self.free(f"state:{instance.name}")
            return self.launched(instance.name)
        return self.internal(f"{copy}{frame}@{instance.name}:Q")

    def launched(self, name):
        """State after the launch pulse: the good machine's next state, since a transition fault acts in the capture cycle only."""
        wire = self.internal(f"launched:{name}")
        if name not in self.next_state:
            self.next_state.add(name)
            self.pending_launch.append((name, wire))
        return wire

    def instance(self, copy, frame, name, items):
        design = self.design
        instance = design.instances[name]
        kind, fault_instance, fault_pin, fault_net = self.cone.location
        pins = set()
        for item in items:
            pins |= design.support(instance, item)
        if instance.kind == "alias":
            cell_inputs, cell_outputs, gates, storage = ["A"], ["Y"], [("buf", "Y", ["A"])], None
        else:
            cell = design.cells[instance.cell]
            cell_inputs, cell_outputs, gates, storage = cell.inputs, cell.outputs, cell.gates, cell.storage
        local = {}
        for pin in cell_inputs:
            if copy == "f" and kind == "input_pin" and fault_instance is instance and pin == fault_pin:
                local[pin] = self.faulty_value(frame)
            elif pin in pins and pin in instance.pins:
                local[pin] = self.source(copy, frame, instance.pins[pin])
            else:
                local[pin] = "1'b0"
        for pin in cell_outputs:
            net = instance.pins.get(pin)
            drive = net is not None and pin in items
            if copy == "f" and drive and (net not in self.cone.affected_nets or (kind == "output_pin" and net == fault_net)):
                drive = False
            local[pin] = self.source(copy, frame, net) if drive else self.internal(f"{copy}{frame}@{name}/{pin}")
        if storage:
            local[storage["q"]] = self.state(copy, frame, instance) if STATE in pins else "1'b0"

        def signal(item):
            if item.startswith("1'b"):
                return item
            if item not in local:
                local[item] = self.internal(f"{copy}{frame}@{name}/{item}")
            return local[item]

        for kind_of_gate, out, ins in gates:
            self.gate(kind_of_gate, [signal(item) for item in ins], signal(out))
        if storage:
            for role in ("clk", "d", "s", "r"):
                if storage.get(role):
                    self.captures[(copy, frame, name, "CAP_" + role[0].upper())] = signal(storage[role])

    def latch(self, copy, frame, instance):
        enable = self.captures[(copy, frame, instance.name, "CAP_C")]
        data = self.captures[(copy, frame, instance.name, "CAP_D")]
        earlier = copy if copy == "g" or frame - 1 in self.plan.faulty_frames else "g"
        if frame == 0:
            held = self.free(f"latch_{copy}:{instance.name}")
        else:
            held = self.internal(f"{earlier}{frame - 1}@{instance.name}:Q")
        value = self.mux(enable, data, held)
        self.gate("buf", [value], self.internal(f"{copy}{frame}@{instance.name}:Q"))

    def copies(self):
        affected = self.cone.affected_instances
        for copy in ("g", "f"):
            for frame in range(self.plan.frames):
                if copy == "f" and frame not in self.plan.faulty_frames:
                    continue
                for name, items in self.cone.needed[frame].items():
                    if copy == "f" and name not in affected:
                        continue
                    self.instance(copy, frame, name, items)
        for copy in ("g", "f"):
            for frame in range(self.plan.frames):
                for name in self.cone.needed[frame]:
                    if self.design.instances[name].kind == "latch" and (copy, frame, name, "CAP_C") in self.captures:
                        self.latch(copy, frame, self.design.instances[name])

    def observations(self):
        outputs = []
        first, second = self.plan.observed_frames
        allowed = self.allowed()
        for kind, name in self.cone.observed:
            values = []
            for copy in ("g", "f"):
                if kind == "out":
                    if copy == "f" and self.cone.location[0] == "output_port" and name == self.cone.location[3]:
                        values.append(self.faulty_value(0))
                    else:
                        values.append(self.source(copy, 0, name))
                    continue

                def capture(frame, item):
                    key = (copy, frame, name, item)
                    return self.captures[key] if key in self.captures else self.captures[("g", frame, name, item)]

                state = self.state("g", first, self.design.instances[name])
                values.append(self.clocked(capture(first, "CAP_C"), capture(second, "CAP_C"), capture(first, "CAP_D"), state))
            label = f"diff:{kind}:{name}"
            difference = self.gate("xor", values)
            self.gate("and", [difference, allowed] if allowed else [difference], label)
            outputs.append(label)
        return outputs

    def allowed(self):
        """Transition patterns never pulse a pulse input in both the launch and the capture cycle."""
        terms = []
        for port in sorted(self.pulse_inputs):
            launch, capture = f"in:{port}:launch", f"in:{port}:capture"
            if launch in self.inputs and capture in self.inputs:
                terms.append(self.gate("nand", [launch, capture]))
        return self.gate("and", terms) if terms else None

    def launches(self):
        for name, wire in self.pending_launch:
            self.gate("buf", [self.clocked(self.captures[("g", 0, name, "CAP_C")], self.captures[("g", 1, name, "CAP_C")],
                                           self.captures[("g", 0, name, "CAP_D")], self.free("state:" + name))], wire)

    def write(self, path):
        self.copies()
        outputs = self.observations()
        self.launches()
        if not outputs:
            raise CheckError("miter: no observation point")
        constants = {"1'b0": "const0", "1'b1": "const1"}
        driven = set(self.inputs) | {out for _, out, _ in self.gates}
        undriven = {item for _, _, ins in self.gates for item in ins if item not in driven and item not in constants}
        if undriven:
            names = {number: name for name, number in self.numbers.items()}
            first = sorted(undriven)[0]
            raise CheckError(f"miter: {len(undriven)} signals have no driver, first {names.get(first, first)}")
        lines = ["# generated by scripts/undetectable_check.py", ".model miter",
                 ".inputs " + " ".join(sorted(self.inputs)), ".outputs " + " ".join(outputs),
                 ".names const0", ".names const1", "1"]
        for kind, out, ins in self.gates:
            if kind in ("xor", "xnor") and len(ins) != 2:
                raise CheckError(f"miter: {kind} with {len(ins)} inputs")
            names = [constants.get(item, item) for item in ins]
            lines.append(".names " + " ".join(names + [out]))
            lines += BLIF_COVERS[kind](len(ins))
        lines.append(".end")
        path.write_text("\n".join(lines) + "\n")
        return outputs


# ENGINE
def read_aiger(path):
    data = path.read_bytes()
    newline = data.index(b"\n")
    header = data[:newline].split()
    if header[0] != b"aig":
        raise CheckError(f"{path}: not a binary AIGER file")
    maximum, inputs, latches, outputs, ands = (int(item) for item in header[1:6])
    if latches:
        raise CheckError(f"{path}: the miter holds latches")
    position = newline + 1
    output_literals = []
    for _ in range(outputs):
        end = data.index(b"\n", position)
        output_literals.append(int(data[position:end]))
        position = end + 1
    gates = []

    def number():
        nonlocal position
        value, shift = 0, 0
        while True:
            byte = data[position]
            position += 1
            value |= (byte & 0x7F) << shift
            if not byte & 0x80:
                return value
            shift += 7

    for index in range(ands):
        left = 2 * (inputs + index + 1)
        first = left - number()
        second = first - number()
        gates.append((left, first, second))
    names = {"i": {}, "o": {}}
    for line in data[position:].decode(errors="replace").splitlines():
        if line == "c":
            break
        match = re.fullmatch(r"([io])(\d+) (\S+)", line)
        if match:
            names[match.group(1)][int(match.group(2))] = match.group(3)
    return (inputs, output_literals, gates), names["i"], names["o"]


def simulate(aiger, values):
    """Three-valued simulation: an input missing from values is unknown (None) when unknown=True."""
    inputs, output_literals, gates = aiger
    node = [0] * (inputs + len(gates) + 1)
    for index in range(inputs):
        node[index + 1] = values.get(index, 0)

    def literal(value):
        bit = node[value >> 1]
        return None if bit is None else bit ^ (value & 1)

    for left, first, second in gates:
        one, two = literal(first), literal(second)
        node[left >> 1] = 0 if one == 0 or two == 0 else (None if one is None or two is None else 1)
    return [literal(item) for item in output_literals]


def prove(folder, budget):
    """iprove with its default limits, then once more with far larger ones when it gives no answer."""
    deadline = time.time() + budget
    log = []
    for effort in ("iprove", "iprove -N 12 -C 200000 -M 2000000"):
        commands = (f"read_blif miter.blif; strash; write_aiger -s miter.aig; {effort}; "
                    "write_cex -n counterexample.txt; write_cex -n -m counterexample_min.txt")
        try:
            result = subprocess.run(["yosys-abc", "-c", commands], cwd=folder, capture_output=True, text=True,
                                    timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            (folder / "engine.log").write_text("".join(log))
            return "undecided", f"the proof ran past the budget of {budget} s", None
        log.append(result.stdout + result.stderr)
        (folder / "engine.log").write_text("".join(log))
        if result.returncode != 0 or "Error" in result.stdout:
            raise CheckError(f"yosys-abc failed in {folder}: {(result.stderr or result.stdout).strip()[-300:]}")
        if re.search(r"^UNSATISFIABLE", result.stdout, re.M):
            return "confirmed", "proved equal", None
        if re.search(r"^SATISFIABLE", result.stdout, re.M):
            return "refuted", "counterexample", folder / "counterexample.txt"
    return "undecided", "the prover gave no answer", None


def read_counterexample(path, index):
    values = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\S+)@0=([01])", line.strip())
        if match:
            if match.group(1) not in index:
                raise CheckError(f"{path}: unknown input {match.group(1)}")
            values[index[match.group(1)]] = int(match.group(2))
    return values


def explain(folder, counterexample):
    """Simulate the counterexample on the miter, then the reduced one with its dropped inputs at 0 and at 1."""
    aiger, input_names, output_names = read_aiger(folder / "miter.aig")
    index = {name: number for number, name in input_names.items()}
    values = read_counterexample(counterexample, index)
    if not values and input_names:
        raise CheckError(f"{counterexample}: no input values read")
    results = simulate(aiger, values)
    differing = [output_names.get(number, f"po{number}") for number, value in enumerate(results) if value]
    if not differing:
        raise CheckError(f"{counterexample}: the counterexample shows no difference when simulated")
    reduced = read_counterexample(folder / "counterexample_min.txt", index)
    for fill in (0, 1):
        trial = {number: reduced.get(number, fill) for number in input_names}
        if not any(simulate(aiger, trial)):
            reduced = values
            break
    assignment = {input_names[number]: value for number, value in sorted(reduced.items())}
    unknown = {number: None if input_names[number].startswith(X_SOURCES) else value for number, value in values.items()}
    robust = any(value == 1 for value in simulate(aiger, unknown))
    return differing, assignment, robust


def on_clock_network(design, location, network):
    kind, instance, pin, net = location
    nets, pins = network
    if kind in ("input_port", "output_pin"):
        return net in nets
    return kind == "input_pin" and (instance.name, pin) in pins


def check_fault(design, fault, hold, clock, pulse_inputs, folder, budget, constants=None, network=(set(), set())):
    started = time.time()
    if fault.model not in ("sa0", "sa1", "str", "stf"):
        return "undecided", f"model {fault.model} is not checked", started
    transition = fault.model in ("str", "stf")
    stuck = {"sa0": "0", "sa1": "1", "str": "0", "stf": "1"}[fault.model]
    location = locate(design, fault.site)
    if location[0] == "open_output":
        return "confirmed", "output pin connected to no net", started
    plan = Plan(transition)
    cone = Cone(design, location, plan)
    if not cone.observed:
        return "confirmed", "no path from the site to an observation point", started
    held = (constants or {}).get(location[3]) if location[3] else None
    if held and transition:
        return "confirmed", f"the site holds {held} under the held ports and the setup constants, so it never switches", started
    if held == stuck:
        return "confirmed", f"the site holds {held} under the held ports and the setup constants", started
    folder.mkdir(parents=True, exist_ok=True)
    clock_fault = transition and on_clock_network(design, location, network)
    miter = Miter(design, cone, plan, fault.model, hold, clock, pulse_inputs, clock_fault)
    outputs = miter.write(folder / "miter.blif")
    verdict, detail, counterexample = prove(folder, budget)
    detail = f"{detail}, {len(outputs)} observation points, {cone.size()} cell frames" + (", missed capture pulse" if clock_fault else "")
    if verdict == "refuted":
        differing, assignment, robust = explain(folder, counterexample)
        shown = ", ".join(name.replace("diff:", "") for name in differing[:4])
        more = f" and {len(differing) - 4} more" if len(differing) > 4 else ""
        lines = [f"{name}={value}" for name, value in assignment.items()]
        (folder / "counterexample_named.txt").write_text("\n".join(
            ["# generated by scripts/undetectable_check.py from ABC's reduced counterexample", "# differs: " + " ".join(differing)] + lines) + "\n")
        inline = " ".join(lines[:8]) + (f" and {len(lines) - 8} more" if len(lines) > 8 else "")
        detail = f"differs at {shown}{more} when {inline or 'any input'} ({folder / 'counterexample_named.txt'})"
        if not robust:
            return "undecided", "the difference found rests on an unknown (SRAM output, x setup value or latch before capture); " + detail, started
    return verdict, detail, started


def read_sample(path):
    faults, skipped, notes = [], 0, []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            notes.append(line.lstrip("# ").strip())
            continue
        fields = line.split("\t")
        if fields[0] == "ID":
            continue
        if len(fields) < 4:
            raise CheckError(f"sample {path}:{number}: cannot read '{line}'")
        if fields[3] in CHECKED_CLASSES:
            faults.append(Fault(fields[0], fields[1], fields[2], fields[3]))
        else:
            skipped += 1
    return faults, skipped, notes


PROOF_KINDS = ("shared-net", "stuck-at-bound", "search")


def draw_sample(path, count, seed, design, network, taken):
    """At least count faults of each undetectable class for each fault model, of each kind of redundancy proof and
    of the clock network's transition faults, drawn from the fault list. A UR line whose detail names no kind of
    proof stops the check."""
    pools = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 and fields[0] == "ID":
                continue
            if len(fields) < 5:
                raise CheckError(f"faults {path}:{number}: cannot read the line")
            ident, model, site, fault_class, detail = fields[:5]
            if fault_class not in CHECKED_CLASSES:
                continue
            stuck = model in ("sa0", "sa1")
            keys = [("stuck-at" if stuck else "transition") + " " + fault_class]
            if fault_class == "UR":
                kind = detail.split(";")[0].split(":")[0]
                if kind not in PROOF_KINDS:
                    raise CheckError(f"faults {path}:{number}: UR detail names no kind of proof: {detail}")
                keys.append("UR " + kind)
            if not stuck:
                try:
                    clock = on_clock_network(design, locate(design, site), network)
                except CheckError:
                    clock = False
                if clock:
                    keys.append("clock-network " + fault_class)
            for key in keys:
                pools.setdefault(key, []).append(Fault(ident, model, site, fault_class))
    for key in ["stuck-at " + name for name in CHECKED_CLASSES] + ["transition " + name for name in CHECKED_CLASSES] \
            + ["UR " + kind for kind in PROOF_KINDS]:
        pools.setdefault(key, [])
    generator = random.Random(seed)
    chosen, counts = [], {}
    have = {fault.ident for fault in taken}
    for key in sorted(pools):
        pool = pools[key]
        already = [fault for fault in pool if fault.ident in have]
        fresh = [fault for fault in pool if fault.ident not in have]
        picked = generator.sample(fresh, min(len(fresh), max(0, count - len(already))))
        for fault in picked:
            have.add(fault.ident)
        chosen += picked
        counts[key] = (len(already) + len(picked), len(pool))
    return chosen, counts


def read_details(path, wanted):
    details = {}
    if path and pathlib.Path(path).is_file():
        with open(path) as lines:
            for line in lines:
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 5 and fields[0] in wanted:
                    details[fields[0]] = fields[4]
    return details


def parse_hold(items):
    hold = {}
    for item in items:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"hold: cannot read '{item}'")
        hold[port] = value
    return hold


def strobed_outputs(path):
    if not path or not pathlib.Path(path).is_file():
        return None
    with open(path) as lines:
        for line in lines:
            if line.startswith("outputs "):
                return set(line.split()[2:])
            if line.startswith("pattern "):
                break
    return None


def hold_from_patterns(path):
    if not path or not pathlib.Path(path).is_file():
        return {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("hold "):
                return parse_hold(line.split()[1:])
            if line.startswith("pattern "):
                break
    return {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sub-netlist", action="append", default=[], metavar="MODULE=FILE",
                        help="netlist of a hardened unit, flattened into every instance of MODULE")
    parser.add_argument("--chains", required=True, help="chain definitions of the level")
    parser.add_argument("--sub-chains", action="append", default=[], metavar="MODULE=FILE")
    parser.add_argument("--setup", required=True, help="storage elements held by the test setup")
    parser.add_argument("--sample", required=True)
    parser.add_argument("--faults", help="fault list, for the ATPG's detail column")
    parser.add_argument("--patterns", help="pattern file, whose hold line adds held ports")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--unobserved-output", action="append", default=["scan_out"],
                        help="output bus that no pattern strobes in its capture cycle")
    parser.add_argument("--pulse-input", action="append", default=["axi_phase"],
                        help="input set apart for the launch and the capture pulse of a transition pattern")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=600, help="seconds for each proof")
    parser.add_argument("--expect", help="expected verdict of each ID, for the small cases")
    parser.add_argument("--prove-all", action="store_true", help="prove tied sites by equivalence too")
    parser.add_argument("--draw", type=int, default=0, metavar="N",
                        help="add N faults of each class, model, kind of proof and clock-network class from --faults")
    parser.add_argument("--draw-seed", type=int, default=1)
    parser.add_argument("--compare-cells", action="store_true", help="compare the reading of the cell models with Yosys's")
    args = parser.parse_args()

    started = time.time()
    level = args.top
    try:
        for path in [args.netlist, args.chains, args.setup, args.sample] + [item.split("=", 1)[1] for item in args.sub_netlist + args.sub_chains]:
            if not pathlib.Path(path).is_file():
                raise CheckError(f"missing input {path}")
        cells = read_cells(args.cell_models)
        args.out.mkdir(parents=True, exist_ok=True)
        if args.compare_cells:
            count, disagree = compare_cells(cells, args.cell_models, args.out / "cells")
            print(f"cell models: {count - len(disagree)} of {count} combinational models read as Yosys reads them")
            if disagree:
                raise CheckError(f"cell models read differently from Yosys: {' '.join(disagree[:8])}")
        macros = macro_directions(args.macro_lef)
        modules = read_netlist(args.netlist)
        sub_modules = set()
        for item in args.sub_netlist:
            name, path = item.split("=", 1)
            modules.update(read_netlist(path, {name}))
            if name not in modules:
                raise CheckError(f"no module {name} in {path}")
            sub_modules.add(name)
        if level not in modules:
            raise CheckError(f"no module {level} in {args.netlist}")
        design = Design(cells, macros)
        design.flatten(modules, level, sub_modules)
        design.connect()
        chain_members = read_chains(args.chains)
        for item in args.sub_chains:
            name, path = item.split("=", 1)
            for cell, instance, _ in modules[level].instances:
                if cell == name:
                    chain_members.update(read_chains(path, instance + "/"))
        setup = read_setup(args.setup)
        problems = classify(design, setup, chain_members)
        if problems:
            raise CheckError("; ".join(problems[:5]) + (f" (and {len(problems) - 5} more)" if len(problems) > 5 else ""))
        hold = parse_hold(args.hold)
        for port, value in hold_from_patterns(args.patterns).items():
            if hold.get(port, value) != value:
                raise CheckError(f"hold: {port} is {hold[port]} here and {value} in {args.patterns}")
            hold[port] = value
        for port in list(hold) + [args.clock]:
            if port not in design.inputs:
                raise CheckError(f"hold: {level} has no input {port}")
        pulse_inputs = [port for port in args.pulse_input if port in design.inputs]
        design.observed_outputs = {port for port in design.outputs if port.split("[")[0] not in args.unobserved_output}
        strobed = strobed_outputs(args.patterns)
        if strobed is not None and strobed != design.observed_outputs:
            raise CheckError(f"outputs: {len(design.observed_outputs - strobed)} observed here and not strobed by "
                             f"{args.patterns}, {len(strobed - design.observed_outputs)} the other way")
        faults, skipped, notes = read_sample(args.sample)
        network = design.clock_network(args.clock)
        strata = {}
        if args.draw:
            if not args.faults or not pathlib.Path(args.faults).is_file():
                raise CheckError("--draw needs the fault list (--faults)")
            drawn, strata = draw_sample(args.faults, args.draw, args.draw_seed, design, network, faults)
            faults += drawn
        if not faults:
            raise CheckError(f"sample {args.sample}: no fault of class UT, UB or UR")
        details = read_details(args.faults, {fault.ident for fault in faults})
        constants = {} if args.prove_all else design.constants(hold)
    except CheckError as error:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(f"# {error}\nundetectable-check {level}: FAIL confirmed 0 of 0\n")
        print(f"undetectable-check {level}: FAIL, {error}")
        return 1

    counts = {kind: sum(1 for item in design.instances.values() if item.kind == kind)
              for kind in ("logic", "scan", "tied", "latch", "macro", "alias")}
    print(f"undetectable-check {level}: {len(design.instances)} instances read in {time.time() - started:.0f} s "
          + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

    tile_ports = {}
    for (name, bit), (alias, pin) in design.hier_pins.items():
        net = design.instances[alias].pins["Y" if pin == "A" else "A"]
        if net in constants:
            tile_ports.setdefault(f"{bit}={constants[net]}", []).append(name)
    print(f"undetectable-check {level}: {len(constants)} nets held at 0 or 1")

    def run(fault):
        folder = args.out / re.sub(r"[^\w.-]", "_", fault.ident)
        try:
            verdict, detail, begun = check_fault(design, fault, hold, args.clock, pulse_inputs, folder, args.budget, constants,
                                                 network)
        except Exception as error:
            return fault, "undecided", f"check could not run: {type(error).__name__} {error}", 0.0
        return fault, verdict, detail, time.time() - begun

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for fault, verdict, detail, seconds in pool.map(run, faults):
            results.append((fault, verdict, detail, seconds))
            print(f"  {fault.ident} {fault.model} {fault.site} {fault.fault_class}: {verdict} ({seconds:.1f} s) {detail}", flush=True)

    confirmed = sum(1 for item in results if item[1] == "confirmed")
    passed = confirmed == len(results)
    header = [
        f"# generated by scripts/undetectable_check.py for {level} in {time.time() - started:.0f} s",
        f"# netlist {args.netlist}" + "".join(f", {item}" for item in args.sub_netlist),
        f"# setup {args.setup}, sample {args.sample} ({len(faults)} faults of class UT/UB/UR, {skipped} others left out)",
        "# held: " + " ".join(f"{port}={value}" for port, value in sorted(hold.items())) + f", {args.clock} pulsed once for stuck-at faults and twice (launch, capture) for transition faults",
        f"# observed: the next state of every scan flop and {len(design.observed_outputs)} of {len(design.outputs)} outputs"
        + (", as strobed by the pattern file" if args.patterns and pathlib.Path(args.patterns).is_file() else ""),
        f"# storage: {counts['scan']} scan flops free, {counts['tied']} tied from the setup file, {counts['latch']} latches, {counts['macro']} macros with free outputs",
        f"# undriven nets, free: {len(design.undriven)}",
        "# held by propagation: " + (f"{len(constants)} nets" if constants else "not used (--prove-all)")
        + "".join(f"; {port} at {len(names)} instances" for port, names in sorted(tile_ports.items())),
        f"# clock network: {len(network[0])} nets, {len(network[1])} pins; a transition fault there misses the capture pulse",
    ] + [f"# sample: {note}" for note in notes]
    if strata:
        header.append(f"# drawn from {args.faults} with seed {args.draw_seed}, at least {args.draw} of each group where "
                      "the list has them (checked of listed):")
        header += [f"#   {key}: {have} of {listed}" for key, (have, listed) in sorted(strata.items())]
    body = ["# ID\tMODEL\tSITE\tCLASS\tVERDICT\tSECONDS\tATPG_DETAIL\tDETAIL"]
    for fault, verdict, detail, seconds in results:
        body.append("\t".join([fault.ident, fault.model, fault.site, fault.fault_class, verdict,
                               f"{seconds:.1f}", details.get(fault.ident, "-"), detail]))
    verdict_line = f"undetectable-check {level}: {'PASS' if passed else 'FAIL'} confirmed {confirmed} of {len(results)}"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(header + body + [verdict_line]) + "\n")
    print(verdict_line)

    if args.expect:
        expected = {}
        for line in pathlib.Path(args.expect).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                ident, verdict = line.split("\t")[:2]
                expected[ident] = verdict
        good = bad = 0
        for fault, verdict, _, _ in results:
            if fault.ident not in expected:
                continue
            if expected[fault.ident] == verdict:
                good += 1
            else:
                bad += 1
                print(f"  miss: {fault.ident} expected {expected[fault.ident]}, got {verdict}")
        missing = set(expected) - {fault.ident for fault, _, _, _ in results}
        bad += len(missing)
        print(f"{good} passed, {bad} failed")
        return 0 if bad == 0 else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
