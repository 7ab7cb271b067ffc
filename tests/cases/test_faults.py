#!/usr/bin/env python3

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile


def fail(message):
    sys.exit(f"test faults: {message}")


# FLIPPED EXPECTED BIT
def flip_expected(args):
    # The pattern file runs to gigabytes, so it is streamed into a copy.
    copy = args.patterns.with_suffix(".flipped")
    inside = False
    done = None
    with args.patterns.open() as source, copy.open("w") as target:
        for line in source:
            if done is None:
                if line.startswith("pattern "):
                    inside = line.split()[1] == str(args.pattern)
                elif inside and line.startswith("unload "):
                    label, chain, bits = line.split()
                    position = next((index for index, bit in enumerate(bits) if bit in "01"), None)
                    if position is not None:
                        flipped = "1" if bits[position] == "0" else "0"
                        line = f"{label} {chain} {bits[:position]}{flipped}{bits[position + 1:]}\n"
                        done = f"pattern {args.pattern} chain {chain} index {position} now expects {flipped}"
            target.write(line)
    if done is None:
        copy.unlink()
        fail(f"no compared unload bit in pattern {args.pattern} of {args.patterns}")
    copy.replace(args.patterns)
    print(done)


# SWAPPED CHAIN LINE
def swap_chain_line(args):
    lines = args.chains.read_text().splitlines()
    flops = [number for number, line in enumerate(lines)
             if re.match(r"^\s+\d+ flop ", line)]
    if len(flops) < 3:
        fail(f"{args.chains} has too few flop lines")
    first, second = flops[1], flops[2]
    names = [lines[first].split()[-1], lines[second].split()[-1]]
    lines[first], lines[second] = (lines[first].rsplit(" ", 1)[0] + " " + names[1],
                                   lines[second].rsplit(" ", 1)[0] + " " + names[0])
    args.chains.write_text("\n".join(lines) + "\n")
    print(f"chain elements {names[0]} and {names[1]} swapped")


# SAMPLED STUCK-AT IN THE NETLIST
# The first stuck-at fault of the sample that a pattern below the limit
# detects, at a cell of the top itself, goes into the top netlist in place.
def plant_sample_fault(args):
    rows = [line.split("\t") for line in args.sample.read_text().splitlines()
            if line and not line.startswith("#") and not line.startswith("ID\t")]
    chosen = None
    for row in rows:
        if len(row) < 6 or row[1] not in ("sa0", "sa1") or row[3] != "DT":
            continue
        if not row[4].isdigit() or int(row[4]) >= args.limit:
            continue
        if row[2].count("/") != 1 or row[2].startswith("u_tile_"):
            continue
        chosen = row
        break
    if not chosen:
        fail(f"no stuck-at fault of {args.sample} at a top cell detected below pattern {args.limit}")

    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        (folder / "sample.tsv").write_text("\t".join(["ID", "MODEL", "SITE", "CLASS", "PATTERN", "FAILS"]) + "\n"
                                          + "\t".join(chosen) + "\n")
        command = [sys.executable, "scripts/fault_inject.py", "prepare", str(folder / "sample.tsv"),
                   "--patterns", str(args.patterns), "--netlist", str(args.netlist),
                   "--tile-netlist", str(args.tile_netlist), "--models", *map(str, args.models),
                   "-o", str(folder / "jobs")]
        subprocess.run(command, check=True)
        job = next(path for path in (folder / "jobs").iterdir() if path.is_dir())
        subprocess.run([sys.executable, "scripts/fault_inject.py", "netlist", str(job)], check=True)
        args.netlist.write_text((job / "top_fault.v").read_text())
    print(f"planted {chosen[1]} at {chosen[2]} (fault {chosen[0]}, detected by pattern {chosen[4]})")


# PATTERNS OF ONE KIND
# Keeps the header and the first patterns of one kind, renumbered from 0, so
# that a short run reaches them.
def keep_kind(args):
    copy = args.patterns.with_suffix(".kept")
    kept = 0
    header = True
    keep = False
    with args.patterns.open() as source, copy.open("w") as target:
        for line in source:
            if line.startswith("pattern "):
                header = False
                _, _, kind = line.split()
                keep = kind == args.kind and kept < args.count
                if keep:
                    line = f"pattern {kept} {kind}\n"
                    kept += 1
            if header or keep:
                target.write(line)
    if kept < args.count:
        copy.unlink()
        fail(f"{args.patterns} has {kept} {args.kind} patterns, {args.count} asked")
    copy.replace(args.patterns)
    print(f"kept the first {kept} {args.kind} patterns")


# CLOCK-NETWORK FAULT WITH A FAIL LEFT OUT
# Keeps the first clock-network transition fault of the sample (a clock pin
# or a clock buffer), without its first sure fail.
def drop_clock_fail(args):
    lines = args.sample.read_text().splitlines()
    header = [line for line in lines if line.startswith("#") or line.startswith("ID\t")]
    for line in lines:
        row = line.split("\t")
        if len(row) < 6 or row[3] != "DT" or row[1] not in ("str", "stf"):
            continue
        if not (row[2].endswith("/CLK") or "clkbuf" in row[2]):
            continue
        fails = row[5].split(",")
        sure = [index for index, item in enumerate(fails) if not item.endswith(":u")]
        if len(sure) < 2:
            continue
        dropped = fails.pop(sure[0])
        row[5] = ",".join(fails)
        args.sample.write_text("\n".join(header + ["\t".join(row)]) + "\n")
        print(f"fault {row[0]} at {row[2]} kept without its fail {dropped}")
        return
    fail(f"no clock-network fault with two sure fails in {args.sample}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    flipped = commands.add_parser("flip-expected")
    flipped.add_argument("patterns", type=pathlib.Path)
    flipped.add_argument("--pattern", type=int, default=0)
    swapped = commands.add_parser("swap-chain-line")
    swapped.add_argument("chains", type=pathlib.Path)
    planted = commands.add_parser("plant-sample-fault")
    planted.add_argument("sample", type=pathlib.Path)
    planted.add_argument("--patterns", type=pathlib.Path, required=True)
    planted.add_argument("--netlist", type=pathlib.Path, required=True)
    planted.add_argument("--tile-netlist", type=pathlib.Path, required=True)
    planted.add_argument("--models", type=pathlib.Path, nargs="+", required=True)
    planted.add_argument("--limit", type=int, default=100)
    kinds = commands.add_parser("keep-kind")
    kinds.add_argument("patterns", type=pathlib.Path)
    kinds.add_argument("--kind", required=True, choices=["stuck", "transition", "memory", "memory_transition"])
    kinds.add_argument("--count", type=int, default=10)
    dropped = commands.add_parser("drop-clock-fail")
    dropped.add_argument("sample", type=pathlib.Path)
    args = parser.parse_args()
    {"flip-expected": flip_expected, "swap-chain-line": swap_chain_line,
     "plant-sample-fault": plant_sample_fault, "keep-kind": keep_kind,
     "drop-clock-fail": drop_clock_fail}[args.command](args)


if __name__ == "__main__":
    main()
