#!/usr/bin/env python3
import argparse
import re
import sys

CELL_LINE = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L|SL)(\s+\S)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)\(\s*(-?\d+)\s+(-?\d+)\s*\)(.*)$")


def read(path):
    with open(path) as stream:
        return stream.read().splitlines(keepends=True)


def slvt_over(lines):
    # Every second RVT or LVT cell becomes SLVT, which takes the share near half.
    count = 0
    result = []
    for line in lines:
        match = CELL_LINE.match(line)
        if match and match.group(3) != "SL" and not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
            count += 1
            if count % 2 == 0:
                line = CELL_LINE.sub(r"\1\2_ASAP7_75t_SL\4", line, count=1)
        result.append(line)
    return result


def is_logic_cell(match):
    return not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP"))


def slvt_above(lines, reference):
    # RVT and LVT cells become SLVT until the netlist holds one more than the
    # reference netlist.
    def slvt_count(text):
        return sum(1 for line in text if (match := CELL_LINE.match(line)) and match.group(3) == "SL" and is_logic_cell(match))
    missing = slvt_count(reference) - slvt_count(lines) + 1
    result = list(lines)
    for number, line in enumerate(result):
        if missing <= 0:
            return result
        match = CELL_LINE.match(line)
        if match and match.group(3) != "SL" and is_logic_cell(match):
            result[number] = CELL_LINE.sub(r"\1\2_ASAP7_75t_SL\4", line, count=1)
            missing -= 1
    if missing > 0:
        sys.exit("bad_inputs: too few RVT or LVT cells")
    return result


def unknown_cell(lines):
    # One inverter gets a flavour that no library holds.
    result = []
    done = False
    for line in lines:
        match = CELL_LINE.match(line)
        if not done and match and match.group(2) == "INVx1":
            line = CELL_LINE.sub(r"\1\2_ASAP7_75t_UL\4", line, count=1)
            done = True
        result.append(line)
    if not done:
        sys.exit("bad_inputs: no INVx1 cell to rename")
    return result


def drop_net(lines):
    # The first net with a driver and a load loses its parasitics.
    text = "".join(lines)
    for match in re.finditer(r"^\*D_NET .*?^\*END\s*$\n?", text, flags=re.M | re.S):
        block = match.group(0)
        connections = re.findall(r"^\*[IP] \S+ ([IOB])", block, flags=re.M)
        if "O" in connections and "I" in connections:
            return [text[:match.start()], text[match.end():]]
    sys.exit("bad_inputs: no net with a driver and a load")


def wide_channel(lines, lef, tile="u_tile_5", channel=12.0):
    # The named tile and every tile east of it move east until the channel
    # west of the named one is the given width.
    with open(lef) as stream:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", stream.read(), flags=re.M)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "".join(lines), flags=re.M).group(1))
    width = round(float(size.group(1)) * units)

    places = {}
    for number, line in enumerate(lines):
        match = COMPONENT.match(line)
        if match and match.group(2) == "mcast_tile":
            places[match.group(1)] = (number, int(match.group(4)))
    if tile not in places or len(places) < 2:
        sys.exit(f"bad_inputs: {tile} or its neighbours not found as single-line components")
    west = max(x for name, (number, x) in places.items() if x < places[tile][1])
    shift = west + width + round(channel * units) - places[tile][1]

    result = list(lines)
    for name, (number, x) in places.items():
        if x >= places[tile][1]:
            match = COMPONENT.match(lines[number])
            result[number] = (f"    - {match.group(1)} {match.group(2)}{match.group(3)}"
                              f"( {x + shift} {match.group(5)} ){match.group(6)}\n")
    return result


def fewer_rows(lines):
    # Every tenth row is removed, which takes a tenth off the placeable area.
    result = []
    rows = 0
    for line in lines:
        if line.startswith("ROW "):
            rows += 1
            if rows % 10 == 0:
                continue
        result.append(line)
    if rows < 10:
        sys.exit("bad_inputs: fewer than ten rows")
    return result


def swapped_flops(lines):
    # The first two neighbouring flops of chain 0 trade places in the chain list.
    result = list(lines)
    for number in range(1, len(result) - 1):
        first = result[number].rstrip("\n").split("\t")
        second = result[number + 1].rstrip("\n").split("\t")
        if first[0] == second[0] == "0" and first[3] == second[3] == "flop":
            first[2], second[2] = second[2], first[2]
            result[number] = "\t".join(first) + "\n"
            result[number + 1] = "\t".join(second) + "\n"
            return result
    sys.exit("bad_inputs: no two neighbouring flops in chain 0")


def moved_pin(lines):
    # The first pin rectangle moves 1 um east, away from its shape in the GDS.
    result = list(lines)
    for number, line in enumerate(result):
        match = re.match(r"^(\s*RECT\s+)([\d.]+)(\s+[\d.]+\s+)([\d.]+)(.*)$", line)
        if match:
            result[number] = (f"{match.group(1)}{float(match.group(2)) + 1:g}{match.group(3)}"
                              f"{float(match.group(4)) + 1:g}{match.group(5)}\n")
            return result
    sys.exit("bad_inputs: no pin rectangle")


def ungated_scan_out(lines):
    # The first scan_out gate takes rst_n in place of scan_en, so shift no longer opens it.
    result = list(lines)
    for number, line in enumerate(result):
        if re.match(r"^\s*AND2x2_ASAP7_75t_\w+\s+scan_out_gate_\d+\s", line):
            for offset in range(number, min(number + 4, len(result))):
                if ".B(" in result[offset]:
                    result[offset] = re.sub(r"\.B\([^)]*\)", ".B(rst_n)", result[offset])
                    return result
    sys.exit("bad_inputs: no scan_out gate")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["slvt-over", "slvt-above", "unknown-cell", "drop-net", "wide-channel",
                                           "fewer-rows", "swapped-flops", "moved-pin", "ungated-scan-out"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--lef", help="tile LEF, for wide-channel")
    parser.add_argument("--reference", help="netlist whose SLVT count to pass, for slvt-above")
    arguments = parser.parse_args()

    lines = read(arguments.source)
    if arguments.case == "slvt-over":
        lines = slvt_over(lines)
    elif arguments.case == "slvt-above":
        if not arguments.reference:
            sys.exit("bad_inputs: slvt-above needs --reference")
        lines = slvt_above(lines, read(arguments.reference))
    elif arguments.case == "unknown-cell":
        lines = unknown_cell(lines)
    elif arguments.case == "drop-net":
        lines = drop_net(lines)
    elif arguments.case == "wide-channel":
        lines = wide_channel(lines, arguments.lef)
    elif arguments.case == "swapped-flops":
        lines = swapped_flops(lines)
    elif arguments.case == "moved-pin":
        lines = moved_pin(lines)
    elif arguments.case == "ungated-scan-out":
        lines = ungated_scan_out(lines)
    else:
        lines = fewer_rows(lines)
    with open(arguments.output, "w") as stream:
        stream.writelines(lines)


if __name__ == "__main__":
    main()
