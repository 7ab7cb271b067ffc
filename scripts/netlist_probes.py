#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def find_flop(text, prefix, pin):
    """The one instance named PREFIX or PREFIX$suffix that has PIN."""
    pattern = re.compile(rf"^\s*(\w+)\s+\\({re.escape(prefix)}(?:\$\S*)?)\s+\((.*?);", re.M | re.S)
    found = [(cell, name) for cell, name, body in pattern.findall(text) if re.search(rf"\.{pin}\s*\(", body)]
    if not found:
        raise SystemExit(f"netlist probes: no instance {prefix} with pin {pin}")
    if len(found) > 1:
        names = ", ".join(name for _, name in found)
        raise SystemExit(f"netlist probes: {prefix} matches {len(found)} instances ({names})")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--pin", default="QN")
    parser.add_argument("probes", nargs="+", metavar="MACRO=INSTANCE")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"netlist probes: no netlist {args.netlist}")
    text = args.netlist.read_text()
    start = re.search(rf"^module\s+{args.module}\b", text, re.M)
    if not start:
        sys.exit(f"netlist probes: no module {args.module} in {args.netlist}")
    text = text[start.start():text.index("endmodule", start.start())]

    lines = []
    for probe in args.probes:
        macro, _, prefix = probe.partition("=")
        if not macro or not prefix:
            sys.exit(f"netlist probes: cannot read '{probe}'")
        cell, name = find_flop(text, prefix, args.pin)
        print(f"netlist probes: {macro} is {cell} {name}")
        lines.append(f"`define {macro} dut.\\{name} .{args.pin}\n")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(lines))


if __name__ == "__main__":
    main()
