#!/usr/bin/env python3
"""Power of a sign-off run by group, unit, cell kind, clock tree level and threshold."""

import argparse
import fnmatch
import gzip
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def open_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"cannot read {path}: no such file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# LIBERTY

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^;"]*)"?\s*;')
LOAD_UNIT = re.compile(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}            # pin -> direction
        self.capacitance = {}     # pin -> fF
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        scale = 1.0
        depth = 0
        cell = None
        cell_depth = None
        pin = None
        pin_depth = None
        with open_text(path) as text:
            for line in text:
                unit = LOAD_UNIT.search(line)
                if unit:
                    scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1000.0}[unit.group(2).lower()]
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2)
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        cell_depth = depth
                    elif cell and kind in ("pin", "bus") and pin is None:
                        pin = name
                        pin_depth = depth
                    elif cell and kind in ("ff", "latch", "ff_bank", "latch_bank"):
                        cell.sequential = True
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif pin is not None and depth == pin_depth + 1:
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key == "capacitance":
                                cell.capacitance[pin] = float(value) * scale
                            elif key == "clock" and value == "true":
                                cell.clock_pins.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def liberty_paths(folder):
    script = folder / "power" / "power.tcl"
    with open_text(script) as text:
        for line in text:
            if line.startswith("set ::so::libs"):
                return re.findall(r'"([^"]+)"', line)
    fail(f"{script}: no 'set ::so::libs' line")


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[{},]")
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)
SKIP = ("module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.instances = {}             # instance -> cell
        self.connections = {}           # instance -> [(pin, net)]
        self.alias = {}


def read_netlist(path):
    netlist = Netlist()
    with open_text(path) as text:
        body = re.sub(r"//[^\n]*", "", text.read())
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)", body, flags=re.M)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    netlist.module = modules[0]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in SKIP:
            if head == "endmodule" and statement != "endmodule":
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            else:
                continue
        if head == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                fail(f"{path}: cannot parse '{statement[:80]}'")
            netlist.alias[unescape(match.group(1))] = unescape(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: cannot parse '{statement[:80]}'")
        cell, name, ports = match.group(1), unescape(match.group(2)), match.group(3)
        pins = []
        for connection in CONNECTION.finditer(ports):
            inside = connection.group(2).strip()
            tokens = TOKEN.findall(inside)
            if "".join(tokens) != re.sub(r"\s+", "", inside) and not any(t.startswith("\\") for t in tokens):
                fail(f"{path}: cannot parse pin {connection.group(1)} of {name}")
            nets = [t for t in tokens if t not in "{},"]
            if len(nets) > 1 and not inside.startswith("{"):
                fail(f"{path}: cannot parse pin {connection.group(1)} of {name}")
            for token in nets:
                pins.append((connection.group(1), None if "'" in token else unescape(token)))
        if re.sub(r"[\s,]", "", CONNECTION.sub("", ports)):
            fail(f"{path}: cannot parse the connections of {name}")
        netlist.instances[name] = cell
        netlist.connections[name] = pins
    if not netlist.instances:
        fail(f"{path}: no instances")
    return netlist


class Graph:
    """Drivers and loads of every net, with directions from Liberty."""

    def __init__(self, netlist, cells):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        unknown = set()
        for instance, pins in netlist.connections.items():
            cell = cells.get(netlist.instances[instance])
            if cell is None:
                unknown.add(netlist.instances[instance])
                continue
            for pin, net in pins:
                if net is None:
                    continue
                net = netlist.alias.get(net, net)
                direction = cell.pins.get(pin)
                if direction is None:
                    fail(f"pin {pin} of {cell.name} is not in its Liberty")
                if direction == "output":
                    self.drivers[net].append((instance, pin))
                    self.outputs[instance].append((pin, net))
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))
        physical = {c for c in unknown if re.match(r"(TAPCELL|FILLER|DECAP|FILLCELL)", c)}
        if unknown - physical:
            fail("cells with no Liberty: " + ", ".join(sorted(unknown - physical)[:10]))


# SIGN-OFF FOLDER

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    block = 0
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if block:
                block += line.count("{") - line.count("}")
                continue
            if not line.strip():
                continue
            match = ACTIVITY.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("foreach {objects setter}"):
                # the loop that applies the table to pins and ports
                block = line.count("{") - line.count("}")
            else:
                fail(f"{path}:{number}: cannot parse '{line[:80]}'")
    if not activity:
        fail(f"{path}: no activity")
    return activity


TILES = 8

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


def read_instances(path):
    table = {}
    with open_text(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        missing = [c for c in COLUMNS if c not in header]
        if missing:
            fail(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(c) for c in COLUMNS]
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                row = [fields[i] for i in index]
                table[row[0]] = (row[1], *(float(v) for v in row[2:]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
    if not table:
        fail(f"{path}: no instances")
    return table


FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj")


def read_report(path):
    with open_text(path) as text:
        report = json.load(text)
    figures = report.get("figures", {})
    missing = [f for f in FIGURES if f not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    blocks = {}
    for note in notes:
        match = re.match(r"each (\S+) counts with the ([0-9.]+) mW", note)
        if match:
            blocks[match.group(1)] = float(match.group(2))
    return report, figures, blocks


def read_wire_capacitance(path):
    names = {}
    capacitance = {}
    with open_text(path) as text:
        scale = 1000.0
        for line in text:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                capacitance[net.replace("\\", "")] = float(fields[2]) * scale
            elif line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if not capacitance:
        fail(f"{path}: no *D_NET")
    return capacitance


def read_packets(folder):
    for log in (folder / "bench" / "run.test=workload.log", folder / "activity" / "run.log"):
        if log.is_file():
            with open_text(log) as text:
                for line in text:
                    match = re.match(r"(\d+) groups taken, (\d+) tiles stored, (\d+) flits checked in (\d+) cycles", line)
                    if match:
                        return tuple(int(g) for g in match.groups()), log
    fail(f"{folder}: no workload log with a 'groups taken' line")


# UNITS

TILE_UNITS = [
    ("input", r"u_input\."),
    ("packet FIFOs", r"g_port\[\d+\]\.u_port\.u_fifo\."),
    ("aligners", r"g_port\[\d+\]\.u_port\.u_aligner\."),
    ("links", r"g_port\[\d+\]\.u_port\.u_link\."),
    ("port control", r"g_port\[\d+\]\.u_port\."),
    ("ready timer", r"ready(_count\[\d+\])?\$"),
]

TOP_UNITS = [
    ("ingress", r"u_ingress\."),
    ("packer", r"u_packer\."),
    ("writer", r"(u_set_ctrl|u_sram_mux|u_set\d_clock_gate)\.|u_set\d_(value\d|bitmap)\.(?!u_ram$)"),
    ("reader", r"u_reader\."),
    ("root", r"u_root\."),
    ("tree level 1", r"g_level1\[\d+\]\."),
    ("tree level 2", r"g_level2\[\d+\]\."),
    ("AXI registers", r"(u_axi_regs|u_axi_clock_gate)\."),
    ("TAP", r"u_test\.u_tap\."),
    ("BIST", r"u_test\.u_bist\."),
    ("test control", r"u_test\."),
    ("reset synchronizer", r"u_reset_sync\."),
    ("SRAMs", r"u_set\d_(value\d|bitmap)\.u_ram$"),
    ("tiles", r"u_tile_\d+$"),
]

# Cells with flat names. Those marked True are assigned to a unit through the netlist.
KINDS = [
    ("clock tree", r"(clkbuf_|clkload\d|tile_clock_delay_)", False),
    ("rebuffer", r"rebuffer\d+$", True),
    ("split", r"split\d+$", True),
    ("load_slew", r"load_slew\d+$", True),
    ("max_length", r"max_length\d+$", True),
    ("wire", r"wire\d+$", True),
    ("remap", r"remap\d+$", True),
    ("hold", r"hold\d+$", True),
    ("eco_hold", r"eco_hold\d+$", True),
    ("eco_change", r"eco_change_(cell|buf|inv)_\d+$", True),
    ("eco_port", r"eco_port\d+$", True),
    ("power_restore", r"power_restore\d+$", True),
    ("input", r"input\d+$", False),
    ("output", r"output\d+$", False),
    ("link-port buffers", r"port_buffer_", False),
    ("scan", r"(scan_enable_|scan_lockup_|scan_in_buffer_|scan_out_buffer_|scan_out_gate_)", False),
    ("synthesis, block scope", r"_\d+_(_\d+)?$", True),
]
# The kit's sizes that the flow keeps the repair from using
DONT_USE = ("*x1p*_ASAP7*", "*xp*_ASAP7*")

PHYSICAL = re.compile(r"(FILLER_|TAP_|PHY_EDGE_|WELLTAP|DECAP|TAPCELL)")
FIXED_UNIT = {"clock tree": "clock tree", "input": "port buffers", "output": "port buffers",
              "link-port buffers": "link-port buffers", "scan": "scan"}
REPAIR = ("rebuffer", "split", "load_slew", "max_length", "wire", "remap", "power_restore")
HOLD = ("hold", "eco_hold")


def own_unit(instance, rules):
    for unit, pattern in rules:
        if re.match(pattern, instance):
            return unit
    return None


def flat_kind(instance):
    for kind, pattern, assigned in KINDS:
        if re.match(pattern, instance):
            return kind, assigned
    return None, None


class Breakdown:
    def __init__(self, folder, netlist_path, label=None, dont_use=DONT_USE):
        self.folder = Path(folder)
        self.dont_use = dont_use
        self.label = label or self.folder.name
        self.report, self.figures, self.blocks = read_report(self.folder / "report.json")
        self.table = read_instances(self.folder / "power" / "instances.tsv")
        self.activity = read_activity(self.folder / "activity" / "activity.tcl")
        self.cells = read_liberty(liberty_paths(self.folder))
        self.netlist = read_netlist(netlist_path)
        self.graph = Graph(self.netlist, self.cells)
        self.wire = read_wire_capacitance(self.folder / "parasitics" / "TT.spef")
        self.packets, self.packet_log = read_packets(self.folder)
        self.level = self.netlist.module
        if self.level not in ("mcast_tile", "mcast_top"):
            fail(f"{netlist_path}: module {self.level} is neither mcast_tile nor mcast_top")
        self.rules = TILE_UNITS if self.level == "mcast_tile" else TOP_UNITS
        missing = set(self.netlist.instances) - set(self.table)
        if missing:
            fail(f"{len(missing)} netlist instances are not in instances.tsv, e.g. {sorted(missing)[0]}")
        self.classify()

    # classification
    def classify(self):
        self.unit = {}
        self.kind = {}
        pending = []
        for instance, (cell, *_) in self.table.items():
            if PHYSICAL.match(instance) or (cell not in self.cells and PHYSICAL.match(cell)):
                continue
            unit = own_unit(instance, self.rules)
            if unit:
                self.unit[instance] = unit
                self.kind[instance] = "own"
                continue
            kind, assigned = flat_kind(instance)
            if kind is None:
                fail(f"instance {instance} ({cell}) has no unit and no known name prefix")
            self.kind[instance] = kind
            if assigned:
                pending.append(instance)
            else:
                self.unit[instance] = FIXED_UNIT[kind]
        self.assigned_by = {}
        for instance in pending:
            unit, how = self.trace(instance)
            self.unit[instance] = unit
            self.assigned_by[instance] = how

    def is_macro(self, instance):
        return not self.table[instance][0].endswith(("_R", "_L", "_SL"))

    def trace(self, instance):
        """Unit of the cells a flat cell drives, through other flat cells; else of its driver."""
        seen = {instance}
        frontier = [instance]
        for _ in range(64):
            votes = defaultdict(int)
            following = []
            for current in frontier:
                for _, net in self.graph.outputs[current]:
                    for load, _ in self.graph.loads[net]:
                        if load in seen or load not in self.kind:
                            continue
                        seen.add(load)
                        if self.kind[load] == "own" and not self.is_macro(load):
                            votes[self.unit[load]] += 1
                        elif self.kind[load] != "own":
                            following.append(load)
            if votes:
                return max(sorted(votes), key=votes.get), "load"
            if not following:
                break
            frontier = following
        frontier = [instance]
        seen = {instance}
        for _ in range(64):
            following = []
            for current in frontier:
                for _, net in self.graph.inputs[current]:
                    for driver, _ in self.graph.drivers[net]:
                        if driver in seen or driver not in self.kind:
                            continue
                        seen.add(driver)
                        if self.kind[driver] == "own" and not self.is_macro(driver):
                            return self.unit[driver], "driver"
                        if self.kind[driver] != "own" and self.kind[driver] not in FIXED_UNIT:
                            following.append(driver)
            if not following:
                break
            frontier = following
        return "ports only", "ports"

    def power(self, instance):
        _, internal, switching, leakage, total = self.table[instance]
        return internal, switching, leakage, total

    def threshold(self, instance):
        cell = self.table[instance][0]
        for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
            if cell.endswith(suffix):
                return name
        return "macro"

    def counted(self):
        return [i for i in self.table if i in self.kind]

    # tables
    def groups(self):
        rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for instance in self.counted():
            cell = self.cells.get(self.table[instance][0])
            if self.is_macro(instance):
                group = "tiles" if self.table[instance][0] == "mcast_tile" else "SRAMs"
            elif self.kind[instance] == "clock tree" or (cell and cell.clock_gate):
                group = "clock network"
            elif cell and cell.sequential:
                group = "registers"
            else:
                group = "combinational logic"
            row = rows[group]
            row[0] += 1
            for n, value in enumerate(self.power(instance)):
                row[n + 1] += value * 1e3
        return rows

    def units(self):
        rows = defaultdict(lambda: [0, 0.0, 0, 0.0])
        for instance in self.counted():
            total = self.power(instance)[3] * 1e3
            row = rows[self.unit[instance]]
            if self.kind[instance] == "own" or self.kind[instance] in FIXED_UNIT:
                row[0] += 1
                row[1] += total
            else:
                row[2] += 1
                row[3] += total
        return rows

    def kinds(self):
        rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for instance in self.counted():
            kind = self.kind[instance]
            if kind == "own":
                kind = "macros" if self.is_macro(instance) else "unit cells"
            row = rows[kind]
            row[0] += 1
            for n, value in enumerate(self.power(instance)):
                row[n + 1] += value * 1e3
        return rows

    def kind_by_unit(self):
        rows = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
        for instance in self.counted():
            kind = self.kind[instance]
            if kind in FIXED_UNIT or kind == "own":
                continue
            entry = rows[kind][self.unit[instance]]
            entry[0] += 1
            entry[1] += self.power(instance)[3] * 1e3
        return rows

    def thresholds(self):
        rows = defaultdict(lambda: [0, 0.0, 0.0])
        for instance in self.counted():
            row = rows[self.threshold(instance)]
            row[0] += 1
            row[1] += self.power(instance)[3] * 1e3
            row[2] += self.power(instance)[2] * 1e3
        return rows

    # load check
    def family(self, cell_name):
        match = re.match(r"(.+?)(x[p0-9]+(?:p\d+)?)(f|DC)?_ASAP7_75t_(R|L|SL)$", cell_name)
        if not match:
            return None
        size = match.group(2)[1:]
        size = float(size.replace("p", ".")) if not size.startswith("p") else float("0." + size[1:])
        return (match.group(1), match.group(4)), size

    def smallest(self):
        if not hasattr(self, "_smallest"):
            self._smallest = {}
            everything = {}
            for name in self.cells:
                family = self.family(name)
                if family is None:
                    continue
                key, size = family
                if key not in everything or size < everything[key][1]:
                    everything[key] = (name, size)
                if any(fnmatch.fnmatchcase(name, p) for p in self.dont_use):
                    continue
                if key not in self._smallest or size < self._smallest[key][1]:
                    self._smallest[key] = (name, size)
            # a family the repair may not use at all is judged against its own smallest cell
            for key, value in everything.items():
                self._smallest.setdefault(key, value)
        return self._smallest

    def input_capacitance(self, cell):
        values = [c for p, c in cell.capacitance.items()
                  if cell.pins.get(p) == "input" and p not in cell.clock_pins]
        return max(values) if values else 0.0

    def load(self, instance):
        total = 0.0
        for _, net in self.graph.outputs[instance]:
            total += self.wire.get(net, 0.0)
            for load, pin in self.graph.loads[net]:
                cell = self.cells.get(self.netlist.instances[load])
                if cell:
                    total += cell.capacitance.get(pin, cell.capacitance.get(re.sub(r"\[\d+\]$", "", pin), 0.0))
        return total

    def oversized(self, effort):
        rows = []
        for instance in self.counted():
            if instance not in self.netlist.instances or self.kind[instance] == "clock tree":
                continue
            cell_name = self.table[instance][0]
            family = self.family(cell_name)
            if family is None:
                continue
            key, size = family
            smallest_name, smallest_size = self.smallest()[key]
            if size <= smallest_size:
                continue
            smallest = self.cells[smallest_name]
            if smallest.clock_gate:
                continue
            load = self.load(instance)
            limit = effort * self.input_capacitance(smallest)
            if load <= limit:
                extra = self.input_capacitance(self.cells[cell_name]) - self.input_capacitance(smallest)
                rows.append((instance, cell_name, smallest_name, load, limit, extra, self.power(instance)[3] * 1e3))
        return rows

    # clock tree
    def clock_level(self, instance):
        if instance.startswith("tile_clock_delay_"):
            return "tile clock delay"
        if instance.startswith("clkbuf_leaf_"):
            return "leaf"
        match = re.match(r"clkbuf_(\d+)_", instance)
        if match:
            return f"level {match.group(1)}"
        return "other"

    def clock_root(self, instance):
        current = instance
        for _ in range(64):
            nets = [net for pin, net in self.graph.inputs[current]]
            if not nets:
                return "?"
            drivers = self.graph.drivers[nets[0]]
            if not drivers:
                return nets[0]
            driver = drivers[0][0]
            if self.kind.get(driver) != "clock tree":
                cell = self.cells.get(self.netlist.instances[driver])
                if cell and cell.clock_gate:
                    return "gated: " + self.unit.get(driver, "?")
                return "driven by " + self.unit.get(driver, driver)
            current = driver
        return "?"

    def clock_tree(self):
        rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for instance in self.counted():
            if self.kind[instance] != "clock tree":
                continue
            root = self.clock_root(instance) if instance in self.netlist.instances else "?"
            row = rows[(root, self.clock_level(instance))]
            row[0] += 1
            for n, value in enumerate(self.power(instance)):
                row[n + 1] += value * 1e3
        return rows

    def clock_gates(self):
        rows = []
        for instance in self.counted():
            cell = self.cells.get(self.table[instance][0])
            if not (cell and cell.clock_gate):
                continue
            enable = self.activity.get(instance + ".ENA")
            clock = self.activity.get(instance + ".CLK")
            gated = self.activity.get(instance + ".GCLK")
            if enable is None or clock is None or gated is None:
                fail(f"no activity for the pins of clock gate {instance}")
            registers = self.gated_registers(instance)
            rows.append((instance, self.unit[instance], enable[1], enable[0], gated[0] / clock[0] if clock[0] else float("nan"),
                         registers, self.power(instance)[3] * 1e3))
        return rows

    def gated_registers(self, instance):
        count = 0
        frontier = [net for pin, net in self.graph.outputs[instance]]
        seen = set()
        while frontier:
            net = frontier.pop()
            for load, pin in self.graph.loads[net]:
                if load in seen:
                    continue
                seen.add(load)
                cell = self.cells.get(self.netlist.instances[load])
                if self.kind.get(load) == "clock tree":
                    frontier.extend(n for _, n in self.graph.outputs[load])
                elif cell and pin in cell.clock_pins:
                    count += 1
        return count

    def clock_pins(self, volts):
        count = 0
        capacitance = 0.0
        power = 0.0
        internal = 0.0
        for instance in self.counted():
            cell = self.cells.get(self.table[instance][0])
            if not cell or not cell.sequential or cell.clock_gate or self.is_macro(instance):
                continue
            internal += self.power(instance)[0] * 1e3
            for pin in cell.clock_pins:
                count += 1
                capacitance += cell.capacitance.get(pin, 0.0)
                toggles = self.activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]
                power += 0.5 * cell.capacitance.get(pin, 0.0) * 1e-15 * volts ** 2 * toggles * 1e3
        return count, capacitance, power, internal


# OUTPUT

def table(headers, rows, title=None):
    cells = [[str(h) for h in headers]] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[n]) for row in cells) for n in range(len(headers))]
    rule = "  ".join("=" * w for w in widths)
    lines = []
    if title:
        lines += [title, "-" * len(title), ""]
    lines.append(rule)
    lines.append("  ".join(h.ljust(w) for h, w in zip(cells[0], widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def wrap(text):
    return textwrap.fill(text, 79, break_on_hyphens=False) + "\n"


def mw(value):
    return f"{value:.4f}"


def share(value, total):
    return f"{100.0 * value / total:.1f}" if total else "-"


def print_groups(b):
    f = b.figures
    rows = b.groups()
    total = f["power_mw"]
    out = []
    listed = ["clock network", "registers", "combinational logic", "SRAMs", "tiles"]
    body = []
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for group in listed:
        if group not in rows:
            continue
        count, internal, switching, leakage, power = rows[group]
        sums = [a + b_ for a, b_ in zip(sums, rows[group])]
        body.append((group, count, mw(internal), mw(switching), mw(leakage), mw(power)))
    body.append(("cells in the table", sums[0], mw(sums[1]), mw(sums[2]), mw(sums[3]), mw(sums[4])))
    out.append(table(("group", "cells", "internal mW", "switching mW", "leakage mW", "total mW"), body,
                     "Groups from the instance table"))
    report = [("internal", mw(f["internal_power_mw"])), ("switching", mw(f["switching_power_mw"])),
              ("leakage", mw(f["leakage_power_mw"])), ("clock", mw(f["clock_power_mw"])),
              ("sequential", mw(f["sequential_power_mw"])), ("combinational", mw(f["combinational_power_mw"])),
              ("macro", mw(f["macro_power_mw"])), ("total", mw(total))]
    out.append(table(("report.json figure", "mW"), report, "Group figures of the sign-off report"))
    if b.level == "mcast_top":
        sram_liberty = rows["SRAMs"][4] if "SRAMs" in rows else 0.0
        tiles = sum(1 for i in b.counted() if b.table[i][0] == "mcast_tile")
        tile_mw = b.blocks.get("mcast_tile")
        if tile_mw is None:
            fail("report.json: no note giving the tiles' own run power")
        added = f["macro_power_mw"] - tiles * tile_mw - sram_liberty
        own = total - f["macro_power_mw"]
        body = [("tiles", f"{tiles} x {tile_mw:.4f}", mw(tiles * tile_mw), share(tiles * tile_mw, total)),
                ("SRAMs, Liberty", "6 macros", mw(sram_liberty), share(sram_liberty, total)),
                ("SRAMs, added by sign-off", "power.macro_mw", mw(added), share(added, total)),
                ("top's own cells", "clock + sequential + combinational", mw(own), share(own, total)),
                ("total", "", mw(total), "100.0")]
        out.append(table(("part", "from", "mW", "%"), body, "Split of the top's power"))
    return "\n".join(out)


def print_units(b):
    rows = b.units()
    total = b.figures["power_mw"]
    order = [u for u, _ in b.rules] + ["clock tree", "port buffers", "link-port buffers", "scan", "ports only"]
    body = []
    for unit in order + sorted(set(rows) - set(order)):
        if unit not in rows:
            continue
        own_count, own_power, flat_count, flat_power = rows[unit]
        if unit == "tiles":
            tile_mw = b.blocks.get("mcast_tile", 0.0)
            own_power = own_count * tile_mw
        if unit == "SRAMs":
            own_power = b.figures["macro_power_mw"] - b.blocks.get("mcast_tile", 0.0) * rows["tiles"][0]
        body.append((unit, own_count, mw(own_power), flat_count, mw(flat_power), mw(own_power + flat_power),
                     share(own_power + flat_power, total)))
    out = [table(("unit", "own cells", "own mW", "flat cells", "flat mW", "total mW", "% of block"), body,
                 "Power by unit")]
    matrix = b.kind_by_unit()
    units = [u for u in order if any(u in matrix[k] for k in matrix)]
    body = []
    for kind, _, assigned in KINDS:
        if kind not in matrix:
            continue
        body.append([kind] + [f"{matrix[kind][u][0]} / {mw(matrix[kind][u][1])}" if u in matrix[kind] else "-"
                              for u in units])
    out.append(table(["kind"] + units, body, "Flat cells by unit (count / mW)"))
    how = defaultdict(int)
    for instance, way in b.assigned_by.items():
        how[way] += 1
    out.append(wrap("Flat cells assigned by their loads: {load}, by their driver: {driver}, "
               "to no unit (ports only): {ports}.".format(load=how["load"], driver=how["driver"], ports=how["ports"])))
    return "\n".join(out)


def print_kinds(b, effort):
    rows = b.kinds()
    total = b.figures["power_mw"]
    body = []
    for kind in [k for k, _, _ in KINDS] + ["unit cells", "macros"]:
        if kind not in rows:
            continue
        count, internal, switching, leakage, power = rows[kind]
        stage = "repair" if kind in REPAIR else "hold" if kind in HOLD else ""
        body.append((kind, stage, count, mw(internal), mw(switching), mw(leakage), mw(power), share(power, total)))
    out = [table(("kind", "stage", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "% of block"), body,
                 "Cells by kind")]
    repair = [rows[k] for k in REPAIR if k in rows]
    hold = [rows[k] for k in HOLD if k in rows]
    out.append(table(("inserted by", "cells", "total mW", "% of block"), [
        ("repair", sum(r[0] for r in repair), mw(sum(r[4] for r in repair)), share(sum(r[4] for r in repair), total)),
        ("hold stages", sum(r[0] for r in hold), mw(sum(r[4] for r in hold)), share(sum(r[4] for r in hold), total)),
    ], "Buffers inserted by repair and hold"))
    over = b.oversized(effort)
    by_family = defaultdict(lambda: [0, 0.0, 0.0])
    for instance, cell, smallest, load, limit, extra, power in over:
        kind = b.kind[instance] if b.kind[instance] != "own" else "unit cells"
        row = by_family[(re.sub(r"_ASAP7_75t_\w+$", "", cell), re.sub(r"_ASAP7_75t_\w+$", "", smallest), kind)]
        row[0] += 1
        row[1] += power
        row[2] += extra
    body = [(c, s, k, n, mw(p), f"{e:.1f}") for (c, s, k), (n, p, e) in
            sorted(by_family.items(), key=lambda item: (-item[1][1], item[0]))]
    body.append(("all", "", "", sum(r[0] for r in by_family.values()), mw(sum(r[1] for r in by_family.values())),
                 f"{sum(r[2] for r in by_family.values()):.1f}"))
    out.append(table(("cell", "smallest of family", "kind", "cells", "total mW", "extra input fF"), body,
                     f"Cells above their family's smallest size on a light load (effort {effort:g})"))
    out.append(wrap(f"A cell counts here when it is larger than the smallest cell of the same function and threshold "
               f"in the libraries read that the flow lets the repair use (sizes {' and '.join(b.dont_use)} are "
               f"not), and its load (the Liberty capacitance of the pins it drives plus the net's "
               f"extracted wire capacitance) is at most {effort:g} times the largest data-input capacitance of that "
               f"smallest cell, so the smallest cell would drive it at an electrical effort of {effort:g} or less. "
               f"Clock tree cells and clock gates are left out. Extra input fF is what the larger cells add to the "
               f"nets that drive them."))
    return "\n".join(out)


def print_clock(b, volts):
    rows = b.clock_tree()
    body = []
    def level_key(item):
        root, level = item[0]
        number = int(level.split()[1]) if level.startswith("level ") else (999 if level == "leaf" else -1)
        return (root, number)
    for (root, level), (count, internal, switching, leakage, power) in sorted(rows.items(), key=level_key):
        body.append((root, level, count, mw(internal), mw(switching), mw(leakage), mw(power)))
    totals = [sum(r[n] for r in rows.values()) for n in range(5)]
    body.append(("all", "", totals[0], mw(totals[1]), mw(totals[2]), mw(totals[3]), mw(totals[4])))
    gates = b.clock_gates()
    gate_power = sum(g[6] for g in gates)
    body.append(("clock gates", "", len(gates), "", "", "", mw(gate_power)))
    count, capacitance, pin_power, internal = b.clock_pins(volts)
    body.append(("registers' clock pins", "switching of their pin load", count, "", mw(pin_power), "", ""))
    body.append(("registers", "internal, all pins", count, mw(internal), "", "", ""))
    out = [table(("clock root", "level", "cells", "internal mW", "switching mW", "leakage mW", "total mW"), body,
                 "Clock tree by level")]
    out.append(wrap(f"The registers' {count} clock pins load the leaf nets with {capacitance:.1f} fF; their switching, "
               f"0.5 C V^2 times each pin's toggle rate at {volts} V, is part of the leaf buffers' switching power "
               f"above. The registers' internal power includes the energy of their clock pins, which the instance "
               f"table does not separate."))
    body = [(g[0], g[1], f"{g[2]:.3f}", f"{g[3] / 1e6:.2f}", f"{g[4]:.3f}", g[5], mw(g[6])) for g in sorted(gates)]
    out.append(table(("clock gate", "unit", "ENA duty", "ENA toggles/us", "GCLK/CLK toggles", "clock pins", "mW"), body,
                     "Clock gates in the workload"))
    return "\n".join(out)


def print_energy(b):
    (groups, tiles, flits, cycles), log = b.packets, b.packet_log
    energy = b.figures["workload_energy_nj"]
    delivered = flits // TILES if b.level == "mcast_tile" else flits
    body = [("workload energy", f"{energy:.3f} nJ"), ("workload time", f"{b.figures['workload_ns']:.0f} ns"),
            ("packets sent", groups), ("flits delivered", delivered),
            ("energy per packet", f"{1e3 * energy / groups:.2f} pJ"),
            ("energy per delivered flit", f"{1e3 * energy / delivered:.3f} pJ")]
    out = table(("figure", "value"), body, "Energy per packet")
    note = (f"\nThe packet count is the bench's '{groups} groups taken, {tiles} tiles stored, {flits} flits "
            f"checked in {cycles} cycles' line in {log.relative_to(b.folder)}. Each group is one packet. "
            f"The energy covers the whole window, reset and start-up included.")
    if b.level == "mcast_tile":
        note += (f" The tile delivers {delivered} of the flits, its share as one of {TILES} tiles, because the "
                 f"workload's masks address every core.")
    return out + "\n" + wrap(note.strip())


def print_thresholds(b):
    rows = b.thresholds()
    cells = sum(r[0] for k, r in rows.items() if k != "macro")
    power = sum(r[1] for k, r in rows.items() if k != "macro")
    body = []
    for name in ("RVT", "LVT", "SLVT"):
        if name in rows:
            count, total, leakage = rows[name]
            body.append((name, count, share(count, cells), mw(total), share(total, power), f"{leakage * 1e3:.2f}"))
    return table(("threshold", "cells", "% of cells", "total mW", "% of cell power", "leakage uW"), body,
                 "Threshold share (standard cells)")


def supply(b):
    for path in liberty_paths(b.folder):
        with open_text(path) as text:
            for line in text:
                match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
                if match:
                    return float(match.group(1))
    fail("no nom_voltage in the Liberty files")


def report(args):
    b = Breakdown(args.folder, args.netlist)
    volts = supply(b)
    print(f"{b.level}: {b.figures['power_mw']:.4f} mW from {b.folder}\n")
    for part in (print_groups(b), print_units(b), print_kinds(b, args.effort), print_clock(b, volts),
                 print_energy(b), print_thresholds(b)):
        print(part)


def change_kind(first, second, before, after):
    if before == after:
        return None
    family_a, family_b = first.family(before), second.family(after)
    if family_a is None or family_b is None or family_a[0][0] != family_b[0][0]:
        return "other cell"
    size = family_b[1] - family_a[1]
    swap = family_a[0][1] != family_b[0][1]
    resize = "upsized" if size > 0 else "downsized" if size < 0 else ""
    if swap:
        name = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[family_a[0][1]] + " to " + {"R": "RVT", "L": "LVT", "SL": "SLVT"}[family_b[0][1]]
        return name + (", " + resize if resize else "")
    return resize


def print_changes(first, second, one, two):
    rows = defaultdict(lambda: [0, 0.0, 0.0])
    for instance in second.counted():
        after = second.table[instance][0]
        power_after = second.power(instance)[3] * 1e3
        if instance not in first.kind:
            kind = second.kind[instance]
            key = "added: " + ("unit cells" if kind == "own" else kind)
            rows[key][0] += 1
            rows[key][2] += power_after
            continue
        before = first.table[instance][0]
        key = change_kind(first, second, before, after)
        if key is None:
            key = "unchanged, " + second.unit[instance]
        rows[key][0] += 1
        rows[key][1] += first.power(instance)[3] * 1e3
        rows[key][2] += power_after
    for instance in first.counted():
        if instance not in second.kind:
            kind = first.kind[instance]
            key = "removed: " + ("unit cells" if kind == "own" else kind)
            rows[key][0] += 1
            rows[key][1] += first.power(instance)[3] * 1e3
    body = [(key, n, mw(a), mw(b), f"{b - a:+.4f}") for key, (n, a, b) in
            sorted(rows.items(), key=lambda item: -abs(item[1][2] - item[1][1]))]
    body.append(("all", sum(r[0] for r in rows.values()), mw(sum(r[1] for r in rows.values())),
                 mw(sum(r[2] for r in rows.values())), f"{sum(r[2] - r[1] for r in rows.values()):+.4f}"))
    return table(("instances by name", "cells", f"mW {one}", f"mW {two}", "change mW"), body,
                 "Instances matched by name")


def compare(args):
    first = Breakdown(args.before, args.before_netlist, args.labels[0])
    second = Breakdown(args.after, args.after_netlist, args.labels[1])
    if first.level != second.level:
        fail(f"{first.level} against {second.level}: compare one level")
    one, two = args.labels
    out = []
    body = []
    for key in FIGURES:
        x, y = first.figures[key], second.figures[key]
        body.append((key, f"{x:.4f}", f"{y:.4f}", f"{y - x:+.4f}"))
    out.append(table(("figure", one, two, "change"), body, "Sign-off figures"))

    def side(rows_a, rows_b, order, count_index, power_index, title, name):
        body = []
        sums = [0, 0, 0.0, 0.0]
        for key in order + sorted((set(rows_a) | set(rows_b)) - set(order)):
            if key not in rows_a and key not in rows_b:
                continue
            a = rows_a.get(key)
            b = rows_b.get(key)
            ca, pa = (a[count_index], a[power_index]) if a else (0, 0.0)
            cb, pb = (b[count_index], b[power_index]) if b else (0, 0.0)
            sums = [sums[0] + ca, sums[1] + cb, sums[2] + pa, sums[3] + pb]
            body.append((key, ca, cb, f"{cb - ca:+d}", mw(pa), mw(pb), f"{pb - pa:+.4f}"))
        body.append(("all", sums[0], sums[1], f"{sums[1] - sums[0]:+d}", mw(sums[2]), mw(sums[3]),
                     f"{sums[3] - sums[2]:+.4f}"))
        return table((name, f"cells {one}", f"cells {two}", "change", f"mW {one}", f"mW {two}", "change mW"), body, title)

    units_a = {u: (r[0] + r[2], r[1] + r[3]) for u, r in first.units().items() if u not in ("SRAMs", "tiles")}
    units_b = {u: (r[0] + r[2], r[1] + r[3]) for u, r in second.units().items() if u not in ("SRAMs", "tiles")}
    order = [u for u, _ in first.rules] + ["clock tree", "port buffers", "link-port buffers", "scan", "ports only"]
    out.append(side(units_a, units_b, order, 0, 1, "Units, own and assigned flat cells", "unit"))
    kinds_order = [k for k, _, _ in KINDS] + ["unit cells", "macros"]
    out.append(side(first.kinds(), second.kinds(), kinds_order, 0, 4, "Cells by kind", "kind"))
    groups_order = ["clock network", "registers", "combinational logic", "SRAMs", "tiles"]
    out.append(side(first.groups(), second.groups(), groups_order, 0, 4, "Groups from the instance table", "group"))
    out.append(side(first.thresholds(), second.thresholds(), ["RVT", "LVT", "SLVT", "macro"], 0, 1,
                    "Threshold", "threshold"))
    over_a = first.oversized(args.effort)
    over_b = second.oversized(args.effort)
    out.append(table(("run", "cells above smallest on a light load", "mW"), [
        (one, len(over_a), mw(sum(r[6] for r in over_a))), (two, len(over_b), mw(sum(r[6] for r in over_b)))],
        f"Cells above their family's smallest size (effort {args.effort:g})"))
    out.append(print_changes(first, second, one, two))
    matrix_a, matrix_b = first.kind_by_unit(), second.kind_by_unit()
    body = []
    for kind in kinds_order:
        for unit in sorted(set(matrix_a.get(kind, {})) | set(matrix_b.get(kind, {}))):
            a = matrix_a.get(kind, {}).get(unit, [0, 0.0])
            b = matrix_b.get(kind, {}).get(unit, [0, 0.0])
            body.append((kind, unit, a[0], b[0], mw(a[1]), mw(b[1]), f"{b[1] - a[1]:+.4f}"))
    out.append(table(("kind", "unit", f"cells {one}", f"cells {two}", f"mW {one}", f"mW {two}", "change mW"), body,
                     "Flat cells by kind and unit"))
    common = [name for name in second.activity if name in first.activity]
    moved = [name for name in common
             if abs(second.activity[name][0] - first.activity[name][0]) > 0.01 * max(first.activity[name][0], 1.0)
             or abs(second.activity[name][1] - first.activity[name][1]) > 0.01]
    out.append(wrap(f"Of the {len(common)} pins and ports that both activity tables name, {len(moved)} differ "
                    f"by more than 1% in toggle rate or by more than 0.01 in duty."))
    print(f"{first.level}: {one} {first.figures['power_mw']:.4f} mW ({first.folder}) against "
          f"{two} {second.figures['power_mw']:.4f} mW ({second.folder})\n")
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    single = commands.add_parser("report", help="tables of one sign-off power run")
    single.add_argument("folder", help="sign-off output folder")
    single.add_argument("netlist", help="the final netlist the run was made on")
    single.add_argument("--effort", type=float, default=4.0, help="largest electrical effort of a light load")
    pair = commands.add_parser("compare", help="two runs of one level side by side")
    pair.add_argument("before")
    pair.add_argument("before_netlist")
    pair.add_argument("after")
    pair.add_argument("after_netlist")
    pair.add_argument("--labels", nargs=2, default=("before", "after"))
    pair.add_argument("--effort", type=float, default=4.0)
    args = parser.parse_args()
    try:
        report(args) if args.command == "report" else compare(args)
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
