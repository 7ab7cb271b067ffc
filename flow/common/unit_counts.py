import collections
import re
import sys

DEPTH = 2
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")

cells = collections.Counter()
flops = collections.Counter()
vts = collections.Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, name = match.groups()
        if not cell.endswith(("_R", "_L", "_SL", "_SRAM")):
            continue
        unit = []
        for scope in re.split(r"\.(?![^\[]*\])", name.lstrip("\\"))[:-1]:
            unit.append(scope)
            if sum(1 for item in unit if not item.startswith("g_")) == DEPTH:
                break
        unit = ".".join(unit) or "(level)"
        cells[unit] += 1
        if re.match(r"(DFF|SDF)", cell):
            flops[unit] += 1
        vts[cell.rsplit("_", 1)[1]] += 1

width = max(len(unit) for unit in cells)
print("%-*s %8s %8s" % (width, "unit", "cells", "flops"))
for unit in sorted(cells):
    print("%-*s %8d %8d" % (width, unit, cells[unit], flops[unit]))
total = sum(cells.values())
print("%-*s %8d %8d" % (width, "total", total, sum(flops.values())))
print("vt " + " ".join("%s %d (%.1f%%)" % (vt, count, 100.0 * count / total) for vt, count in sorted(vts.items())))
