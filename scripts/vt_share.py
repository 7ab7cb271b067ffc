#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1|assign|reg)\b")
INSTANCE = re.compile(r"^(\w+)\s+(#\s*\(.*?\)\s*)?(\S+)\s*\(.*\)$", re.S)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(text):
    print(f"vt_share: FAIL {text}")
    sys.exit(1)


def statements(path, top):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # Escaped names may hold ';' or '(', so they are replaced before splitting.
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\\\S+", "escaped_name", text)

    module = None
    found = False
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            module = statement.split()[1].split("(")[0]
            found = found or module == top
            continue
        if module is None:
            fail(f"{path}: statement outside a module: {statement[:60]}")
        if module == top:
            yield statement
    if not found:
        fail(f"{path}: no module {top}")


def tally(path, top, macro_names):
    flavours = Counter()
    macros = Counter()
    physical = 0
    for statement in statements(path, top):
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:60]}")
        master = match.group(1)
        if master in macro_names:
            macros[master] += 1
            continue
        cell = CELL.match(master)
        if not cell:
            fail(f"{path}: {master} is neither an ASAP7 cell nor a listed macro")
        if cell.group(1).startswith(PHYSICAL):
            physical += 1
            continue
        flavours[cell.group(2)] += 1
    if sum(flavours.values()) == 0:
        fail(f"{path}: no cells counted in {top}")
    return flavours, macros, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="master that is a macro, not a cell")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--reference", help="netlist whose SLVT cell count this one must not exceed")
    arguments = parser.parse_args()

    flavours, macros, physical = tally(arguments.netlist, arguments.top, arguments.macro)
    total = sum(flavours.values())

    print(f"vt_share: {arguments.top} from {arguments.netlist}")
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for suffix in ("R", "L", "SL"):
        print(f"{FLAVOURS[suffix]:<8} {flavours[suffix]:>8} {100.0 * flavours[suffix] / total:>6.1f}%")
    print(f"{'total':<8} {total:>8}")
    print(f"left out: {physical} taps, fillers and decaps, "
          + (", ".join(f"{count} {name}" for name, count in sorted(macros.items())) or "no macros"))

    share = 100.0 * flavours["SL"] / total
    if share > arguments.limit:
        fail(f"{arguments.top} SLVT share {share:.1f}% is over {arguments.limit:g}%")
    print(f"vt_share: ok {arguments.top} SLVT share {share:.1f}%, at most {arguments.limit:g}%")

    # A count rather than a share, since removed buffers shrink the total
    if arguments.reference:
        reference, _, _ = tally(arguments.reference, arguments.top, arguments.macro)
        if flavours["SL"] > reference["SL"]:
            fail(f"{arguments.top} has more SLVT cells than {arguments.reference}: "
                 f"{flavours['SL']} against {reference['SL']}")
        print(f"vt_share: ok {arguments.top} SLVT cells {flavours['SL']}, "
              f"at most the {reference['SL']} of {arguments.reference}")


if __name__ == "__main__":
    main()
