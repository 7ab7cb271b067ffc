#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")


def plain(name):
    """Instance or net name without escapes, as the chain file and the netlist both give it."""
    return name.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]")


class Netlist:
    def __init__(self, text, module):
        start = re.search(rf"^module\s+{module}\b", text, re.M)
        if not start:
            raise SystemExit(f"netlist fault: no module {module}")
        end = text.index("endmodule", start.start())
        self.text = text
        self.module = module
        self.instances = {}
        self.drivers = {}
        offset = start.start()
        for statement in text[start.start():end].split(";"):
            match = INSTANCE.match(statement)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cell, name, body = match.groups()
                pins = {pin: plain(net) for pin, net in PIN.findall(body)}
                place = text.index(statement, offset)
                record = {"cell": cell, "pins": pins, "span": (place, place + len(statement))}
                self.instances[plain(name)] = record
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = plain(name)
            offset += len(statement) + 1
        if not self.instances:
            raise SystemExit("netlist fault: no instance found")

    def reconnect(self, edits):
        """Apply {instance: {pin: net}} to the text."""
        pieces = []
        last = 0
        for name in sorted(edits, key=lambda item: self.instances[item]["span"][0]):
            first, end = self.instances[name]["span"]
            statement = self.text[first:end]
            for pin, net in edits[name].items():
                statement, count = re.subn(rf"\.{pin}\s*\(\s*.*?\s*\)", lambda match: f".{pin}({net})", statement, count=1, flags=re.S)
                if count != 1:
                    raise SystemExit(f"netlist fault: {name} has no pin {pin}")
            pieces += [self.text[last:first], statement]
            last = end
        pieces.append(self.text[last:])
        return "".join(pieces)

    def add(self, text, wires, cells):
        """Declare wires after the module header and place cells before its end."""
        if not wires and not cells:
            return text
        start = re.search(rf"^module\s+{self.module}\b", text, re.M)
        header_end = text.index(";", start.start()) + 1
        end = text.index("endmodule", header_end)
        declarations = "".join(f"\n wire {wire};" for wire in wires)
        placed = "".join(f" {cell}\n" for cell in cells)
        return text[:header_end] + declarations + text[header_end:end] + placed + text[end:]


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "


def unreset(netlist, port):
    """Feed the flop behind an output port from its own QN, so that reset never reaches it."""
    def flops_behind(net, depth):
        name = netlist.drivers.get(net)
        if name is None or depth == 0:
            return []
        record = netlist.instances[name]
        if "CLK" in record["pins"] and "D" in record["pins"] and "QN" in record["pins"]:
            return [name]
        # Buffers and inverters pass the flop on, and so does the reset gate
        # of a ready output, a two-input AND or NOR whose other input comes
        # from the reset.
        if PASS_CELLS.match(record["cell"]):
            inputs = ["A"]
        elif re.match(r"N?(AND|OR)2x", record["cell"]):
            inputs = ["A", "B"]
        else:
            return []
        return [flop for pin in inputs if pin in record["pins"] for flop in flops_behind(record["pins"][pin], depth - 1)]

    if netlist.drivers.get(port) is None:
        raise SystemExit(f"netlist fault: nothing drives {port}")
    flops = [name for name in flops_behind(port, 16) if not name.startswith("u_reset_sync.")]
    if not flops:
        raise SystemExit(f"netlist fault: no flop found behind {port} through buffers, inverters and two-input gates")
    name = flops[0]
    record = netlist.instances[name]
    print(f"netlist fault: flop {name} behind {port} now holds its own state")
    return {name: {"D": escaped(record["pins"]["QN"])}}


def chain_members(chain_file, chain):
    members = []
    for line in chain_file.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if int(fields[0]) == chain:
            members.append((plain(fields[2]), fields[3]))
    if len(members) < 4:
        raise SystemExit(f"netlist fault: chain {chain} not found in {chain_file}")
    return members


def skip_flop(netlist, chain_file, chain):
    """Take the middle flop of a chain out of it: the next element takes its scan input instead."""
    members = chain_members(chain_file, chain)
    middle = len(members) // 2
    while members[middle][1] != "flop" or members[middle + 1][1] != "flop":
        middle += 1
    skipped, following = members[middle][0], members[middle + 1][0]
    for name in (skipped, following):
        if name not in netlist.instances:
            raise SystemExit(f"netlist fault: chain member {name} is not in the netlist")
    source = netlist.instances[skipped]["pins"]["SI"]
    print(f"netlist fault: chain {chain} skips {skipped}, {following} takes its scan input")
    return {following: {"SI": escaped(source)}}


def scan_reset_sync(netlist, chain_file, chain):
    """Splice the reset synchronizer into the middle of a chain, its first stage taking chain data while scan_en is high."""
    stages = {}
    for name, record in netlist.instances.items():
        match = re.fullmatch(r"u_reset_sync\.stages\[(\d+)\](\$\S*)?", name)
        if match and "CLK" in record["pins"] and "QN" in record["pins"]:
            stages[int(match.group(1))] = name
    if len(stages) < 2 or sorted(stages) != list(range(len(stages))):
        raise SystemExit(f"netlist fault: reset synchronizer stages {sorted(stages)} not found as a row from 0")
    first, last = stages[0], stages[max(stages)]

    members = chain_members(chain_file, chain)
    middle = len(members) // 2
    while members[middle][1] != "flop":
        middle += 1
    following = members[middle][0]
    if following not in netlist.instances:
        raise SystemExit(f"netlist fault: chain member {following} is not in the netlist")
    data = netlist.instances[following]["pins"]["SI"]
    tie = netlist.instances[first]["pins"]["D"]
    print(f"netlist fault: chain {chain} runs through {first} to {last} before {following}")
    wires = ["fault_scan_en_n", "fault_reset_sync_d"]
    cells = [
        "INVx1_ASAP7_75t_R fault_scan_en_inverter (.A(scan_en), .Y(fault_scan_en_n));",
        f"OR2x2_ASAP7_75t_R fault_reset_sync_mux (.A(fault_scan_en_n), .B({escaped(data)}), .Y(fault_reset_sync_d));",
    ]
    print(f"netlist fault: {first} takes D from the chain while scan_en is high, else from {tie}")
    edits = {first: {"D": "fault_reset_sync_d"}, following: {"SI": escaped(netlist.instances[last]["pins"]["QN"])}}
    return edits, wires, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--unreset", metavar="PORT", help="output port whose flop loses its reset")
    parser.add_argument("--skip-flop", type=int, metavar="CHAIN", help="chain that loses its middle flop")
    parser.add_argument("--scan-reset-sync", type=int, metavar="CHAIN", help="chain that takes in the reset synchronizer")
    parser.add_argument("--chains", type=pathlib.Path, help="chain definitions of the netlist")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"netlist fault: no netlist {args.netlist}")
    netlist = Netlist(args.netlist.read_text(), args.module)
    if args.unreset:
        edits = unreset(netlist, args.unreset)
        wires, cells = [], []
    elif args.skip_flop is not None:
        if not args.chains or not args.chains.is_file():
            sys.exit(f"netlist fault: no chain definitions {args.chains}")
        edits = skip_flop(netlist, args.chains, args.skip_flop)
        wires, cells = [], []
    elif args.scan_reset_sync is not None:
        if not args.chains or not args.chains.is_file():
            sys.exit(f"netlist fault: no chain definitions {args.chains}")
        edits, wires, cells = scan_reset_sync(netlist, args.chains, args.scan_reset_sync)
    else:
        sys.exit("netlist fault: give --unreset, --skip-flop or --scan-reset-sync")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(netlist.add(netlist.reconnect(edits), wires, cells))


if __name__ == "__main__":
    main()
