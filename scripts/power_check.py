#!/usr/bin/env python3
import argparse
import collections
import re
import sys

HEADER = "mode\tcorner\tcheck\tendpoint\tslack_ps"


def fail(message):
    print(f"power_check: {message}")
    sys.exit(1)


def read_worst(paths):
    worst = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not lines or lines[0] != HEADER:
            fail(f"{path} does not start with the query header")
        found = 0
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 5:
                fail(f"unparsed line in {path}: {line}")
            mode, corner, check, endpoint, slack = fields
            if endpoint != "*":
                continue
            try:
                value = float(slack)
            except ValueError:
                fail(f"unparsed slack in {path}: {line}")
            worst[(mode, corner, check)] = value
            found += 1
        if found == 0:
            fail(f"{path} has no worst-slack line, so its query did not finish")
    return worst


def read_changes(path):
    kinds = collections.Counter()
    pattern = re.compile(r"^([A-Z][A-Za-z0-9]*?)(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t")[:3] != ["instance", "from", "to"]:
        fail(f"{path} does not start with the change header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < 3:
            fail(f"unparsed line in {path}: {line}")
        if fields[2] in ("removed", "restored"):
            kinds[(f"buffer {fields[2]}", "")] += 1
            continue
        if fields[2] in ("reverted", "upsized"):
            kinds[(f"{fields[2]} after routing", "")] += 1
            continue
        before = pattern.match(fields[1])
        after = pattern.match(fields[2])
        if not before or not after or before.group(1) != after.group(1):
            fail(f"{fields[0]} changed function: {fields[1]} to {fields[2]}")
        rank = {"SL": 0, "L": 1, "R": 2}
        if rank[after.group(3)] < rank[before.group(3)]:
            fail(f"{fields[0]} moved to a lower threshold: {fields[1]} to {fields[2]}")
        size = "smaller" if before.group(2) != after.group(2) else "same size"
        threshold = f"{before.group(3)} to {after.group(3)}" if before.group(3) != after.group(3) else "same threshold"
        kinds[(size, threshold)] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guard-setup", type=float, required=True)
    parser.add_argument("--guard-hold", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    args = parser.parse_args()

    before = read_worst(args.before)
    after = read_worst(args.after)
    if set(before) != set(after):
        fail(f"the queries differ: before {sorted(before)}, after {sorted(after)}")

    # A worst slack may fall to its guard, or by the tolerance where it
    # started below the guard.
    print(f"{'mode':8} {'corner':6} {'check':6} {'before_ps':>10} {'after_ps':>10} {'floor_ps':>10}")
    failed = []
    for key in sorted(before):
        mode, corner, check = key
        guard = args.guard_setup if check == "setup" else args.guard_hold
        floor = min(before[key] - args.tolerance, guard)
        print(f"{mode:8} {corner:6} {check:6} {before[key]:10.2f} {after[key]:10.2f} {floor:10.2f}")
        if after[key] < floor:
            failed.append(f"{check} in {mode} at {corner}: {after[key]:.2f} ps under {floor:.2f} ps")

    print()
    kinds = read_changes(args.changes)
    for (size, threshold), count in sorted(kinds.items()):
        print(f"{count:6d} cells: {size}{', ' + threshold if threshold else ''}")
    print(f"{sum(kinds.values()):6d} cells changed")
    if failed:
        for line in failed:
            print(f"power_check: FAIL {line}")
        sys.exit(1)
    print("power_check: PASS")


if __name__ == "__main__":
    main()
