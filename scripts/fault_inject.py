#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

import pattern_protocol as protocol
import pattern_sim

SAMPLE_COLUMNS = ["ID", "MODEL", "SITE", "CLASS", "PATTERN", "FAILS"]
MODELS = ("sa0", "sa1", "str", "stf")
UNDETECTABLE = ("UT", "UB", "UR")
MINIMUM = {"stuck-at DT": 50, "transition DT": 20, "DC": 20, "clock-network DT": 20, "memory-pattern DT": 20}
CHAIN_MISMATCH = re.compile(r"pattern (\d+) chain (\d+) index (\d+) expected (\S) seen (\S)")
OUTPUT_MISMATCH = re.compile(r"pattern (\d+) output (\d+) expected (\S) seen (\S)")
SHIFT_FAILURE = re.compile(r"chain (\d+): \d+ wrong bits")


class FaultError(Exception):
    pass


# SAMPLE
def read_sample(path):
    if not path.is_file():
        raise FaultError(f"no sample {path}")
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[:len(SAMPLE_COLUMNS)] == SAMPLE_COLUMNS:
            continue
        if len(fields) == 5:
            fields.append("")
        if len(fields) != 6 or fields[1] not in MODELS or not fields[0] or not fields[2]:
            raise FaultError(f"{path}:{number}: cannot read '{line[:100]}'")
        identifier, model, site, fault_class, pattern, fails = fields
        fault = {"id": identifier, "model": model, "site": site, "class": fault_class, "pattern": pattern,
                 "fails": fails.strip()}
        if fault_class == "DT":
            if not pattern.isdigit():
                raise FaultError(f"{path}:{number}: DT fault {identifier} names no pattern")
            fault["possible"] = {}
            fault["predicted"] = parse_fails(fails, path, number, fault["possible"])
            if not fault["predicted"]:
                raise FaultError(f"{path}:{number}: DT fault {identifier} has no sure fail")
        elif fault_class == "DC":
            if model not in ("sa0", "sa1"):
                raise FaultError(f"{path}:{number}: DC fault {identifier} is not a stuck-at fault")
            fault["chains"] = sorted({int(value) for value in re.findall(r"\d+", fails)})
            if not fault["chains"]:
                raise FaultError(f"{path}:{number}: DC fault {identifier} names no chain")
        faults.append(fault)
    if not faults:
        raise FaultError(f"{path}: no fault")
    identifiers = [fault["id"] for fault in faults]
    if len(set(identifiers)) != len(identifiers):
        raise FaultError(f"{path}: a fault ID appears twice")
    return faults


def parse_fails(text, path, number, possible=None):
    """{(chain, index) or ('out', name): good value}. A fail marked ':u' has an unknown
    faulty value and goes into possible instead."""
    predicted = {}
    for item in re.split(r"[,;\s]+", text.strip()):
        if not item or item == "-":
            continue
        parts = item.split(":")
        target = predicted
        if len(parts) == 4 and parts[3] == "u" and possible is not None:
            target = possible
            parts = parts[:3]
        if len(parts) == 3 and parts[0] == "out" and parts[2] in ("0", "1", "X"):
            target[("out", parts[1])] = parts[2]
        elif len(parts) == 3 and parts[0].isdigit() and parts[1].isdigit() and parts[2] in ("0", "1", "X"):
            target[(int(parts[0]), int(parts[1]))] = parts[2]
        else:
            raise FaultError(f"{path}:{number}: cannot read fail '{item}'")
    return predicted


# NETLIST EDITS
def port_directions(paths):
    """{module: {port: direction}} from cell models, macro models and netlists."""
    directions = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            ports = directions.setdefault(match.group(1), {})
            for direction, names in re.findall(r"\b(input|output|inout)\b([^;)\n]*)", match.group(2)):
                for name in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", names)):
                    if name not in ("logic", "wire", "reg", "signed"):
                        ports[name] = direction
    return directions


def net_text(text):
    text = text.strip()
    return text + " " if text.startswith("\\") else text


class Module:
    """One module of a netlist file, edited as text."""

    def __init__(self, text, name):
        start = re.search(rf"^module\s+{re.escape(name)}\b", text, re.M)
        if not start:
            raise FaultError(f"no module {name}")
        self.name = name
        self.header_end = text.index(";", start.start()) + 1
        self.end = text.index("endmodule", self.header_end)
        self.prefix = text[:start.start()]
        self.suffix = text[self.end + len("endmodule"):]
        self.text = text[start.start():self.end + len("endmodule")]
        self.header_end -= start.start()
        self.end -= start.start()
        self.wires = []
        self.statements = []

    def instance(self, name):
        """(cell, start, end) of the instance statement."""
        pattern = re.compile(rf"^\s*([A-Za-z_]\w*)\s+(?:\\{re.escape(name)} |{re.escape(name)}(?=[\s(]))\s*\(", re.M)
        matches = list(pattern.finditer(self.text, self.header_end))
        if len(matches) != 1:
            raise FaultError(f"{len(matches)} instances named {name} in {self.name}")
        match = matches[0]
        end = self.text.index(");", match.end()) + 2
        return match.group(1), match.start(), end

    def connection(self, start, end, pin):
        """(start, end, text) of the expression connected to PIN, or one element of a concatenation."""
        base, _, index = pin.partition("[")
        match = re.compile(rf"\.{re.escape(base)}\s*\(").search(self.text, start, end)
        if not match:
            raise FaultError(f"the instance has no pin {base}")
        depth, position = 1, match.end()
        while depth:
            character = self.text[position]
            depth += {"(": 1, ")": -1}.get(character, 0)
            position += 1
        first, last = match.end(), position - 1
        expression = self.text[first:last].strip()
        if not index:
            if expression.startswith("{"):
                raise FaultError(f"pin {pin} is a bus, give a bit")
            return first, last, expression
        bit = int(index.rstrip("]"))
        if not expression.startswith("{"):
            raise FaultError(f"pin {pin} is connected to '{expression[:40]}', not a concatenation")
        inner_start = self.text.index("{", first) + 1
        inner_end = self.text.rindex("}", first, last)
        elements = []
        position = inner_start
        for piece in self.text[inner_start:inner_end].split(","):
            offset = len(piece) - len(piece.lstrip())
            elements.append((position + offset, position + len(piece.rstrip()), piece.strip()))
            position += len(piece) + 1
        if bit >= len(elements):
            raise FaultError(f"pin {pin}: only {len(elements)} bits connected")
        return elements[len(elements) - 1 - bit]

    def replace(self, start, end, text):
        self.text = self.text[:start] + text + self.text[end:]
        if start < self.end:
            self.end += len(text) - (end - start)

    def replace_uses(self, port):
        """Every use of a port bit in the body (declarations excepted) becomes fault_site."""
        token = re.compile(rf"(?<![\w$.\\\[]){re.escape(port)}(?![\w$\[])")
        body = self.text[self.header_end:self.end]
        lines = []
        count = 0
        for line in body.split("\n"):
            if not re.match(r"^\s*(input|output|inout|wire)\b", line):
                line, found = token.subn("fault_site", line)
                count += found
            lines.append(line)
        self.text = self.text[:self.header_end] + "\n".join(lines) + self.text[self.end:]
        self.end = self.header_end + len("\n".join(lines))
        return count

    def finish(self, rename=None, whole=False):
        declarations = "".join(f"\n wire {wire};" for wire in self.wires)
        placed = "".join(f" {statement}\n" for statement in self.statements)
        text = self.text[:self.header_end] + declarations + self.text[self.header_end:self.end] + placed + \
            self.text[self.end:]
        if rename:
            text = re.sub(rf"^module\s+{re.escape(self.name)}\b", f"module {rename}", text, count=1, flags=re.M)
        return self.prefix + text + self.suffix if whole else text


def slow_gate(model, source, target, clock=False):
    if clock:
        return f"mcast_fault_clock fault_gate (.A({source}), .Y({target}));"
    return f"mcast_fault_slow #(.RISE(1'b{1 if model == 'str' else 0})) fault_gate (.A({source}), .Y({target}));"


# CLOCK NETWORK
# A transition fault on the clk network is injected as a missed capture pulse. A site is on it
# when it is a storage, clock gate or macro clock pin, a clk port, or when buffers, inverters and
# clock gates carry its net forward to such a pin.
CLOCK_PIN = {"CLK"}
SEQUENTIAL_CELL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^(),{}\s]+)\s*\)")


class ClockNetwork:
    def __init__(self, text, tile_module):
        self.tile_module = tile_module
        self.cells = {}
        self.loads = {}
        for cell, name, body in STATEMENT.findall(text):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.cells[name.lstrip("\\").strip()] = (cell, pins)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((cell, pin, pins))

    def clock_pin(self, cell, pin):
        return (SEQUENTIAL_CELL.match(cell) and pin in CLOCK_PIN) or \
            (cell.startswith("fakeram") and pin == "clk") or (cell == self.tile_module and pin == "clk")

    def reaches_clock(self, net):
        pending, seen = [net], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin, pins in self.loads.get(net, []):
                if self.clock_pin(cell, pin):
                    return True
                if PASS_THROUGH.match(cell) and pin in ("A", "CLK"):
                    pending += [value for key, value in pins.items() if key in ("Y", "GCLK")]
        return False

    def is_clock_site(self, cell_name, pin):
        if cell_name is None:
            return pin == "clk" or self.reaches_clock(pin)
        cell, pins = self.cells.get(cell_name, (None, {}))
        if cell is None:
            raise FaultError(f"no instance {cell_name}")
        if self.clock_pin(cell, pin):
            return True
        if PASS_THROUGH.match(cell) and pin in ("A", "CLK"):
            return any(self.reaches_clock(net) for key, net in pins.items() if key in ("Y", "GCLK"))
        if pin in ("Y", "GCLK") and pin in pins:
            return self.reaches_clock(pins[pin])
        return False


def inject(module, fault, directions, cell_name, pin, clock=False):
    """Apply the fault to MODULE at instance pin CELL_NAME/PIN, or at port PIN when CELL_NAME is None."""
    model = fault["model"]
    gate = lambda source, target: slow_gate(model, source, target, clock)
    stuck = model in ("sa0", "sa1")
    value = f"1'b{model[-1]}" if stuck else None
    module.wires.append("fault_site")

    if cell_name is None:
        port = pin.split("[")[0]
        direction = directions.get(module.name, {}).get(port)
        if direction == "input":
            uses = module.replace_uses(pin)
            if uses == 0:
                raise FaultError(f"port {pin} has no load")
            module.statements.append(f"assign fault_site = {value};" if stuck else gate(pin, "fault_site"))
            return f"port {pin} ({uses} loads) replaced"
        if direction != "output":
            raise FaultError(f"{pin} is not a port of {module.name}")
        token = re.compile(rf"\.(\w+)\s*\(\s*{re.escape(pin)}\s*\)")
        drivers = []
        for match in token.finditer(module.text, module.header_end, module.end):
            statement_start = module.text.rindex(";", 0, match.start()) + 1
            cell = module.text[statement_start:match.start()].split()[0]
            if directions.get(cell, {}).get(match.group(1)) == "output":
                drivers.append(match)
        if len(drivers) != 1:
            raise FaultError(f"output port {pin} has {len(drivers)} drivers")
        match = drivers[0]
        module.replace(match.start(), match.end(), f".{match.group(1)}(fault_site)")
        module.statements.append(f"assign {pin} = {value};" if stuck else gate("fault_site", pin))
        return f"driver of port {pin} disconnected"

    cell, start, end = module.instance(cell_name)
    direction = directions.get(cell, {}).get(pin.split("[")[0])
    if direction is None:
        raise FaultError(f"{cell} has no pin {pin}")
    first, last, net = module.connection(start, end, pin)
    if not net:
        raise FaultError(f"pin {pin} of {cell_name} is unconnected")
    if direction == "input":
        module.replace(first, last, value if stuck else "fault_site")
        if not stuck:
            module.statements.append(gate(net_text(net), "fault_site"))
        return f"{cell} input {pin} {'tied' if stuck else ('through the missed-pulse gate' if clock else 'through the slow gate')}, was {net}"
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxX]+", net):
        raise FaultError(f"output {pin} of {cell_name} drives a constant")
    module.replace(first, last, "fault_site")
    module.statements.append(f"assign {net_text(net)} = {value};" if stuck else gate("fault_site", net_text(net)))
    return f"{cell} output {pin} {'drives the whole net' if stuck else ('through the missed-pulse gate' if clock else 'through the slow gate')} {net}"


def site_parts(site, tiles):
    """(tile instance or None, cell instance or None, pin or port)."""
    if "/" not in site:
        return None, None, site
    instance, pin = site.rsplit("/", 1)
    head, _, rest = instance.partition("/")
    if rest and head in tiles:
        return head, rest, pin
    if "/" in instance:
        raise FaultError(f"cannot read site {site}")
    return None, instance, pin


def write_netlist(args):
    job = json.loads((args.job / "fault.json").read_text())
    fault = job["fault"]
    directions = port_directions([pathlib.Path(path) for path in job["models"]] +
                                 [pathlib.Path(job["tile_netlist"]), pathlib.Path(job["netlist"])])
    top_text = pathlib.Path(job["netlist"]).read_text()
    top = Module(top_text, job["module"])
    tiles = set(re.findall(rf"^\s*{job['tile_module']}\s+(\w+)\s*\(", top.text, re.M))
    tile, cell, pin = site_parts(fault["site"], tiles)
    files = []
    if tile:
        tile_module = Module(pathlib.Path(job["tile_netlist"]).read_text(), job["tile_module"])
        note = inject(tile_module, fault, directions, cell, pin, job.get("clock", False))
        renamed = f"{job['tile_module']}_fault"
        (args.job / "tile_fault.v").write_text(tile_module.finish(rename=renamed) + "\n")
        _, start, _ = top.instance(tile)
        header = re.compile(rf"{job['tile_module']}(\s+{tile}\b)")
        match = header.search(top.text, start)
        top.replace(match.start(), match.end(), f"{renamed}{match.group(1)}")
        note = f"{tile} switched to {renamed}: {note}"
        files.append(args.job / "tile_fault.v")
    else:
        note = inject(top, fault, directions, cell, pin, job.get("clock", False))
    (args.job / "top_fault.v").write_text(top.finish(whole=True) + "\n")
    files = [args.job / "top_fault.v", pathlib.Path(job["tile_netlist"])] + files
    (args.job / "design.f").write_text("".join(f"{path}\n" for path in files))
    (args.job / "injection.txt").write_text(note + "\n")
    print(f"fault {fault['id']}: {note}")


# PREPARE
def prepare(args):
    faults = read_sample(args.sample)
    args.output.mkdir(parents=True, exist_ok=True)
    patterns = protocol.PatternFile(args.patterns)
    wanted = {int(fault["pattern"]) for fault in faults if fault["class"] == "DT"}
    found = {}
    for pattern in patterns.patterns():
        if pattern.index in wanted:
            found[pattern.index] = pattern_sim.compact(pattern, patterns)
    missing = wanted - set(found)
    longest = max(entry["length"] for entry in patterns.chains.values())
    networks = {}
    top_tiles = None

    jobs = []
    for fault in faults:
        directory = args.output / re.sub(r"[^\w.-]", "_", fault["id"])
        directory.mkdir(exist_ok=True)
        for old in directory.glob("*"):
            old.unlink()
        kind = {"DT": "pattern", "DC": "chain"}.get(fault["class"], "none")
        record = {"fault": {key: value for key, value in fault.items() if key not in ("predicted", "possible")},
                  "netlist": str(args.netlist), "module": args.module, "tile_netlist": str(args.tile_netlist),
                  "tile_module": args.tile_module, "models": [str(path) for path in args.models]}
        if kind == "pattern" and fault["model"] in ("str", "stf"):
            if not networks:
                networks["top"] = ClockNetwork(Module(args.netlist.read_text(), args.module).text, args.tile_module)
                networks["tile"] = ClockNetwork(Module(args.tile_netlist.read_text(), args.tile_module).text, args.tile_module)
                top_tiles = {name for name, (cell, _) in networks["top"].cells.items() if cell == args.tile_module}
            tile, cell_name, pin = site_parts(fault["site"], top_tiles)
            record["clock"] = networks["tile" if tile else "top"].is_clock_site(cell_name, pin)
        if kind == "pattern":
            index = int(fault["pattern"])
            if index in missing:
                (directory / "prepare_error.txt").write_text(f"pattern {index} is not in {args.patterns}\n")
                kind = "none"
            else:
                pattern = found[index]
                lines = [f"# generated by scripts/fault_inject.py, pattern {index} for fault {fault['id']}"]
                lines += pattern_sim.setup_lines(patterns.hold)
                lines.append(f"pattern {index} {pattern['kind']} {pattern['phase']} {pattern['inputs'] or '-'} "
                             f"{pattern['outputs'] or '-'} -1")
                lines += pattern_sim.shift_lines(pattern, None, patterns.chain_count, longest, patterns)
                lines.append("capture")
                lines.append(f"flush {index}")
                lines += pattern_sim.shift_lines(None, pattern, patterns.chain_count, longest, patterns)
                lines.append("end 1")
                (directory / "pattern.vec").write_text("\n".join(lines) + "\n")
                unloads = pattern["unloads"]
                for (chain, position), good in fault["predicted"].items():
                    if chain == "out":
                        if pattern["kind"] not in ("stuck", "memory") or position not in patterns.outputs:
                            record.setdefault("notes", []).append(f"predicted output {position} is not strobed")
                        elif pattern["outputs"][patterns.outputs.index(position)] != good:
                            record.setdefault("notes", []).append(
                                f"good value {good} of output {position} disagrees with the pattern")
                    elif chain >= len(unloads) or position >= len(unloads[chain]):
                        record.setdefault("notes", []).append(f"fail {chain}:{position} is outside the chains")
                    elif unloads[chain][position] != good:
                        record.setdefault("notes", []).append(
                            f"good value {good} at {chain}:{position} disagrees with the pattern's {unloads[chain][position]}")
                record["outputs"] = patterns.outputs if pattern["kind"] in ("stuck", "memory") else []
                record["pattern_kind"] = pattern["kind"]
                if (fault["model"] in ("str", "stf")) != (pattern["kind"] in ("transition", "memory_transition")):
                    record.setdefault("notes", []).append(f"a {fault['model']} fault with a {pattern['kind']} pattern")
        (directory / "fault.json").write_text(json.dumps(record))
        jobs.append(f"{directory.name} {kind}")
    (args.output / "jobs.txt").write_text("\n".join(job for job in jobs if not job.endswith(" none")) + "\n")
    counts = count_classes(faults)
    print(f"fault sample: {len(faults)} faults, " + ", ".join(f"{count} {name}" for name, count in counts.items()))


def count_classes(faults, records=None):
    """Faults by class; with the prepared records, the clock-network and memory-pattern DT faults too."""
    counts = {"stuck-at DT": 0, "transition DT": 0, "DC": 0, "clock-network DT": 0, "memory-pattern DT": 0,
              "proven undetectable": 0, "other": 0}
    for fault in faults:
        if fault["class"] == "DT":
            record = (records or {}).get(fault["id"], {})
            if record.get("clock"):
                counts["clock-network DT"] += 1
            if record.get("pattern_kind", "").startswith("memory"):
                counts["memory-pattern DT"] += 1
            counts["stuck-at DT" if fault["model"] in ("sa0", "sa1") else "transition DT"] += 1
        elif fault["class"] == "DC":
            counts["DC"] += 1
        elif fault["class"] in UNDETECTABLE:
            counts["proven undetectable"] += 1
        else:
            counts["other"] += 1
    return counts


# REPORT
def judge(directory, fault, record):
    log = directory / "sim.log"
    status_file = directory / "status"
    if (directory / "prepare_error.txt").is_file():
        return False, "ERROR " + (directory / "prepare_error.txt").read_text().strip()
    if (directory / "netlist_error.txt").is_file():
        return False, "ERROR cannot inject: " + (directory / "netlist_error.txt").read_text().strip()[-200:]
    if not log.is_file() or not status_file.is_file():
        return False, "ERROR no simulation log"
    status = status_file.read_text().strip()
    text = log.read_text()
    if status == "124":
        return False, "ERROR simulation timed out"

    if fault["class"] == "DC":
        verdict = re.findall(r"^SCAN mcast_top (PASS|FAIL)", text, re.M)
        if not verdict:
            return False, f"ERROR chain test gave no verdict (exit {status})"
        failing = sorted({int(chain) for chain in SHIFT_FAILURE.findall(text)})
        if verdict[-1] == "PASS":
            return False, f"DEFECT chain test passed with the fault, predicted chain {fault['chains']}"
        if not set(fault["chains"]) <= set(failing):
            return False, f"DEFECT chain test failed on chains {failing}, predicted {fault['chains']}"
        return True, f"CAUGHT chain test failed on chains {failing}"

    if not re.search(r"^PATTERN_SHARD (PASS|FAIL)", text, re.M):
        return False, f"ERROR pattern run gave no verdict (exit {status})"
    seen = {}
    for pattern, chain, index, expected, value in CHAIN_MISMATCH.findall(text):
        seen[(int(chain), int(index))] = (expected, value)
    outputs = record.get("outputs", [])
    for pattern, index, expected, value in OUTPUT_MISMATCH.findall(text):
        seen[("out", outputs[int(index)] if int(index) < len(outputs) else index)] = (expected, value)
    storage = len(re.findall(r"changed to|after the setup:|: \S+ is [01xz], setup constant", text))
    predicted = fault["predicted"]
    notes = list(record.get("notes", []))
    if storage:
        notes.append(f"{storage} setup constants changed")
    possible = set(fault.get("possible", {}))
    missing = sorted(set(predicted) - set(seen), key=str)
    extra = sorted(set(seen) - set(predicted) - possible, key=str)
    if possible:
        notes.append(f"{len(set(seen) & possible)} of {len(possible)} fails with an unknown faulty value seen")
    unknown = [key for key, (_, value) in seen.items() if value not in ("0", "1")]
    if unknown:
        notes.append(f"{len(unknown)} fails seen as x")
    describe = lambda keys: " ".join(f"{key[0]}:{key[1]}" for key in keys[:6]) + (" ..." if len(keys) > 6 else "")
    suffix = f" ({'; '.join(notes)})" if notes else ""
    if not seen:
        return False, f"DEFECT not detected by pattern {fault['pattern']}, {len(predicted)} fails predicted{suffix}"
    if missing or extra:
        return False, (f"DEFECT {len(seen)} fails seen, {len(predicted)} predicted, "
                       f"missing [{describe(missing)}], extra [{describe(extra)}]{suffix}")
    if record.get("notes"):
        return False, f"DEFECT fails as predicted, but{suffix}"
    return True, f"CAUGHT {len(seen)} fails as predicted{suffix}"


def report(args):
    faults = read_sample(args.sample)
    lines = [f"# generated by make fault-sample (scripts/fault_inject.py) from {args.sample}",
             "# ID\tMODEL\tSITE\tCLASS\tPATTERN\tRESULT"]
    caught = run = 0
    problems = []
    control = args.output / "control_chain"
    control_text = (control / "sim.log").read_text() if (control / "sim.log").is_file() else ""
    if not re.search(r"^SCAN mcast_top PASS", control_text, re.M):
        problems.append("the chain test failed without a fault (control_chain), so no DC result counts")
    for fault in faults:
        directory = args.output / re.sub(r"[^\w.-]", "_", fault["id"])
        record = json.loads((directory / "fault.json").read_text()) if (directory / "fault.json").is_file() else {}
        if fault["class"] in ("DT", "DC"):
            run += 1
            held, result = judge(directory, fault, record)
            if fault["class"] == "DC" and problems:
                held = False
            caught += held
            injection = directory / "injection.txt"
            if injection.is_file():
                result += f"; {injection.read_text().strip()}"
        elif fault["class"] in UNDETECTABLE:
            result = "NOT RUN proven undetectable, checked separately"
        else:
            result = f"NOT RUN class {fault['class']}"
        lines.append("\t".join([fault["id"], fault["model"], fault["site"], fault["class"], fault["pattern"], result]))
    records = {}
    for fault in faults:
        path = args.output / re.sub(r"[^\w.-]", "_", fault["id"]) / "fault.json"
        records[fault["id"]] = json.loads(path.read_text()) if path.is_file() else {}
    counts = count_classes(faults, records)
    lines.insert(2, "# " + ", ".join(f"{count} {name}" for name, count in counts.items()))
    minimums = dict(zip(MINIMUM, (int(value) for value in args.minimum.split(","))))
    for name, minimum in minimums.items():
        if counts[name] < minimum:
            problems.append(f"the sample holds {counts[name]} {name} faults, at least {minimum} are needed")
    lines += [f"# {problem}" for problem in problems]
    passed = run > 0 and caught == run and not problems
    lines.append(f"fault-sample {args.module}: {'PASS' if passed else 'FAIL'} caught {caught} of {run}")
    args.report.write_text("\n".join(lines) + "\n")
    for line in lines[2:]:
        if not line.split("\t")[-1].startswith(("CAUGHT", "NOT RUN")):
            print(line)
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="step", required=True)
    prepared = commands.add_parser("prepare")
    prepared.add_argument("sample", type=pathlib.Path)
    prepared.add_argument("--patterns", type=pathlib.Path, required=True)
    prepared.add_argument("--netlist", type=pathlib.Path, required=True)
    prepared.add_argument("--module", default="mcast_top")
    prepared.add_argument("--tile-netlist", type=pathlib.Path, required=True)
    prepared.add_argument("--tile-module", default="mcast_tile")
    prepared.add_argument("--models", type=pathlib.Path, nargs="+", required=True, help="cell and macro models")
    prepared.add_argument("-o", "--output", type=pathlib.Path, required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("job", type=pathlib.Path)
    reported = commands.add_parser("report")
    reported.add_argument("sample", type=pathlib.Path)
    reported.add_argument("--output", type=pathlib.Path, required=True, help="folder of the runs")
    reported.add_argument("--module", default="mcast_top")
    reported.add_argument("--report", type=pathlib.Path, required=True)
    reported.add_argument("--minimum", default=",".join(str(value) for value in MINIMUM.values()),
                          help="least stuck-at DT, transition DT, DC, clock-network DT and memory-pattern DT faults")
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
        elif args.step == "netlist":
            try:
                write_netlist(args)
            except FaultError as error:
                (args.job / "netlist_error.txt").write_text(f"{error}\n")
                raise
        else:
            return report(args)
    except (FaultError, protocol.PatternError, pattern_sim.BenchError) as error:
        sys.exit(f"fault {args.step}: {error}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
