#!/usr/bin/env python3

import argparse
import pathlib
import re
import shutil
import sys

SUMMARY_PREFIXES = ("stuck-at:", "transition:", "transition faults on scan-only", "faults untestable under the protocol",
                    "clock-network", "held storage")
STIL_EXCERPT_LINES = 160

# Release 1.3's set, from its STIL header (run test-1)
PREVIOUS_RELEASE = ("1.3", {"stuck": 2090, "transition": 8029, "memory": 0, "memory_transition": 0},
                    8709209, 86.946, 105.11)
KIND_PATTERN = re.compile(r"(\d+) patterns: (\d+) stuck-at .*?, (\d+) transition .*?"
                          r"(?:, (\d+) memory with .*?, (\d+) memory transition with .*)?$")
TIME_PATTERN = re.compile(r"= (\d+) cycles, ([\d.]+) ms")
VOLUME_PATTERN = re.compile(r"data volume: \d+ bits \(([\d.]+) MB\)")


def fail(message):
    sys.exit(f"test views: {message}")


def summary_lines(report, level):
    lines = report.read_text().splitlines()
    verdict = [line for line in lines if line.startswith(f"atpg {level}: stuck-at test coverage")]
    if len(verdict) != 1:
        fail(f"{report} has no single coverage line for {level}")
    # Only the report's first block, since the run section below it gives times.
    head = lines[:lines.index("")] if "" in lines else lines
    picked = [line for line in head if line.startswith(SUMMARY_PREFIXES)]
    if not any(line.startswith("stuck-at:") for line in picked) or not any(line.startswith("transition:") for line in picked):
        fail(f"{report} lacks its stuck-at or transition line")

    # The class table runs from its heading to the first blank line.
    if "CLASSES" not in lines:
        fail(f"{report} has no CLASSES section")
    start = lines.index("CLASSES")
    table = []
    for line in lines[start:]:
        if not line.strip():
            break
        table.append(line)
    if not any(line.startswith("total") for line in table):
        fail(f"{report} has a CLASSES section without its total")
    if not any(line.startswith("faults untestable under the protocol") for line in picked):
        fail(f"{report} lacks its AP line")

    # The memory-pattern section, without its search times.
    if "MEMORY PATTERNS" not in lines:
        fail(f"{report} has no MEMORY PATTERNS section")
    memory = []
    for line in lines[lines.index("MEMORY PATTERNS"):]:
        if not line.strip():
            break
        memory.append(re.sub(r", [\d.]+ s search, [\d.]+ s compaction", "", line))
    return verdict + picked + [""] + table + [""] + memory


def pattern_table(stil_lines):
    """Pattern counts by kind, test time and data volume from the STIL header, beside release 1.3's."""
    notes = [line.strip()[len("Ann {* "):-len(" *}")] for line in stil_lines[:40] if line.strip().startswith("Ann {*")]
    found = {}
    for note in notes:
        if KIND_PATTERN.search(note):
            groups = KIND_PATTERN.search(note).groups()
            found["kinds"] = dict(zip(("stuck", "transition", "memory", "memory_transition"),
                                      (int(value or 0) for value in groups[1:])))
            found["total"] = int(groups[0])
        elif TIME_PATTERN.search(note):
            cycles, milliseconds = TIME_PATTERN.search(note).groups()
            found["cycles"], found["ms"] = int(cycles), float(milliseconds)
        elif VOLUME_PATTERN.search(note):
            found["mb"] = float(VOLUME_PATTERN.search(note).group(1))
    if set(found) != {"kinds", "total", "cycles", "ms", "mb"}:
        fail(f"the STIL header lacks {sorted({'kinds', 'total', 'cycles', 'ms', 'mb'} - set(found))}")
    if sum(found["kinds"].values()) != found["total"]:
        fail("the STIL header's pattern counts do not add up")
    release, kinds, cycles, milliseconds, megabytes = PREVIOUS_RELEASE
    row = "{:<18} {:>9} {:>11} {:>7} {:>18} {:>11} {:>9} {:>9}"
    table = ["PATTERNS (test time at 100 MHz shift)",
             row.format("set", "stuck-at", "transition", "memory", "memory transition", "cycles", "ms", "MB")]
    table.append(row.format("this set", *(found["kinds"][kind] for kind in kinds), found["cycles"],
                            f"{found['ms']:.3f}", f"{found['mb']:.2f}"))
    table.append(row.format(f"release {release}", *kinds.values(), cycles, f"{milliseconds:.3f}", f"{megabytes:.2f}"))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=pathlib.Path, required=True, help="ATPG folder of the flat top")
    parser.add_argument("--tile", type=pathlib.Path, required=True, help="ATPG folder of the tile alone")
    parser.add_argument("--stil", type=pathlib.Path, required=True)
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    sources = {
        "mcast_top_faults.tsv": args.top / "faults.tsv",
        "mcast_top_coverage.rpt": args.top / "coverage.rpt",
        "mcast_top_patterns.txt": args.top / "patterns.txt",
        "mcast_top.stil": args.stil,
        "mcast_tile_faults.tsv": args.tile / "faults.tsv",
        "mcast_tile_coverage.rpt": args.tile / "coverage.rpt",
    }
    missing = [str(path) for path in sources.values() if not path.is_file()]
    if missing:
        fail("missing input " + " ".join(missing))

    args.output.mkdir(parents=True, exist_ok=True)
    for name, path in sources.items():
        shutil.copyfile(path, args.output / name)

    # COVERAGE SUMMARY
    text = ["# Generated by make handoff-test (scripts/test_views.py) from the coverage reports",
            "# of the ATPG on the final netlists: the flat top, then the tile alone.", ""]
    text += summary_lines(sources["mcast_top_coverage.rpt"], "mcast_top")
    text += [""]
    text += summary_lines(sources["mcast_tile_coverage.rpt"], "mcast_tile")
    # STIL EXCERPT
    stil = sources["mcast_top.stil"].read_text().splitlines()
    text += [""] + pattern_table(stil)
    (args.output / "mcast_top_test_summary.txt").write_text("\n".join(text) + "\n")

    if not stil or not stil[0].startswith("STIL 1.0"):
        fail(f"{args.stil} does not start with a STIL version statement")
    if not any(line.lstrip().startswith("Pattern ") for line in stil):
        fail(f"{args.stil} has no Pattern block")
    excerpt = [stil[0],
               f"// Generated by make handoff-test (scripts/test_views.py): the first {STIL_EXCERPT_LINES}",
               f"// lines of mcast_top.stil, of {len(stil)}, cut inside a block."]
    excerpt += stil[1:STIL_EXCERPT_LINES]
    (args.output / "mcast_top_stil_excerpt.stil").write_text("\n".join(excerpt) + "\n")

    print(f"test views: {len(sources) + 2} files in {args.output}")


if __name__ == "__main__":
    main()
