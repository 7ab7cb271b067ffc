#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys


def group(endpoint):
    name = re.sub(r"\$_\w+", "", endpoint.rsplit("/", 1)[0])
    name = re.sub(r"g_port\[\d\]\.u_port\.", "", name)
    name = re.sub(r"g_entry\[\d+\]", "g_entry[*]", name)
    return re.sub(r"\[\d+\]$", "[*]", name) + "/" + endpoint.rsplit("/", 1)[1]


def read(paths):
    rows = {}
    for path in paths:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                rows[(row["mode"], row["corner"], row["endpoint"])] = row
    return rows


def worst(values):
    numbers = [float(v) for v in values if v != "-"]
    return min(numbers) if numbers else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    if set(before) != set(after) or not before:
        sys.exit("eco_paths: the two stages list different endpoints")
    table = collections.defaultdict(lambda: {"setup": ([], []), "hold": ([], []), "count": set()})
    for key in before:
        mode, corner, endpoint = key
        entry = table[group(endpoint)]
        entry["count"].add(endpoint)
        side = "setup" if corner == "SS" else "hold"
        column = "setup_ps" if side == "setup" else "hold_ps"
        entry[side][0].append(before[key][column])
        entry[side][1].append(after[key][column])
    print("endpoints\tcount\tsetup_SS_before\tsetup_SS_after\thold_FF_before\thold_FF_after")
    fmt = lambda v: "-" if v is None else f"{v:.1f}"
    for name in sorted(table):
        entry = table[name]
        print("\t".join([name, str(len(entry["count"])),
                         fmt(worst(entry["setup"][0])), fmt(worst(entry["setup"][1])),
                         fmt(worst(entry["hold"][0])), fmt(worst(entry["hold"][1]))]))


if __name__ == "__main__":
    main()
