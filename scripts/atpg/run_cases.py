#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys


def read_faults(path):
    classes = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["ID", "MODEL", "SITE", "CLASS", "DETAIL", "UNIT"]:
        raise ValueError(f"{path}: header is not the fault list's")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        classes[(fields[2], fields[1])] = (fields[3], fields[0], fields[4])
    return classes


def compare(expected_path, classes):
    """Misses between an expected-class file and a fault list."""
    misses = []
    for number, line in enumerate(expected_path.read_text().splitlines(), start=1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            raise ValueError(f"{expected_path}:{number}: cannot read '{line}'")
        site, model, wanted = fields[:3]
        found = classes.get((site, model))
        if found is None:
            misses.append(f"{site} {model}: not in the fault list")
        elif found[0] != wanted:
            misses.append(f"{site} {model}: {found[0]} ({found[2]}), expected {wanted}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    parser.add_argument("--cases", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--lib", action="append", default=[])
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    libs = [item for path in args.lib for item in ("--lib", path)]
    cases = args.cases
    results = []

    def tool(command, netlist, chains, out, extra=()):
        return subprocess.run([args.tool, command, "--netlist", str(cases / netlist), "--top", "small",
                               "--chains", str(cases / chains), "--setup", str(cases / "small_setup.tsv"),
                               "--out", str(out), "--threads", "2", *libs, *extra],
                              capture_output=True, text=True, timeout=120)

    def record(name, passed, why=""):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + why if why else ''}")

    # CLASSES OF THE SMALL CASE
    run = tool("run", "small.v", "small_chains.txt", args.out / "small")
    if run.returncode != 0:
        record("small case runs", False, run.stderr.strip().splitlines()[-1] if run.stderr.strip() else "no message")
        classes = {}
    else:
        record("small case runs", True)
        classes = read_faults(args.out / "small" / "faults.tsv")
    misses = compare(cases / "small_expected.tsv", classes)
    record("expected classes", not misses and bool(classes), "; ".join(misses))
    wrong = compare(cases / "wrong_expected.tsv", classes)
    record("class check fails on a wrong expectation", len(wrong) == 1, "; ".join(wrong) or "no miss found")
    patterns = args.out / "small" / "patterns.txt"
    text = patterns.read_text() if patterns.exists() else ""
    record("patterns written", "pattern 0 stuck" in text and "unload 0 " in text and " transition" in text)

    # SINGLE-FAULT PREDICTION
    found = classes.get(("a", "sa1"))
    if found and found[0] == "DT":
        predict = tool("predict", "small.v", "small_chains.txt", args.out / "small",
                       ("--patterns", str(patterns), "--faults", str(args.out / "small" / "faults.tsv"),
                        "--id", found[1], "--pattern", found[2].split(";")[0]))
        fails = predict.stdout.strip().split("\t")[-1] if predict.returncode == 0 else ""
        record("prediction of a detected fault shows a failure", fails not in ("", "-"), fails or predict.stderr.strip())
    else:
        record("prediction of a detected fault shows a failure", False, "a sa1 not detected")

    # Transition patterns follow the stuck-at ones, and a detected transition fault must fail in its own.
    found = classes.get(("mixer/Y", "str"))
    if found and found[0] == "DT":
        predict = tool("predict", "small.v", "small_chains.txt", args.out / "small",
                       ("--patterns", str(patterns), "--faults", str(args.out / "small" / "faults.tsv"),
                        "--id", found[1], "--pattern", found[2].split(";")[0]))
        fails = predict.stdout.strip().split("\t")[-1] if predict.returncode == 0 else ""
        record("prediction of a detected transition fault shows a failure", fails not in ("", "-"),
               fails or predict.stderr.strip())
    else:
        record("prediction of a detected transition fault shows a failure", False, "mixer/Y str not detected")

    # A clock-network transition fault fails where a flop behind the site toggles in capture.
    found = classes.get(("clock_buffer/Y", "str"))
    if found and found[0] == "DT":
        predict = tool("predict", "small.v", "small_chains.txt", args.out / "small",
                       ("--patterns", str(patterns), "--faults", str(args.out / "small" / "faults.tsv"),
                        "--id", found[1], "--pattern", found[2].split(";")[0]))
        fails = predict.stdout.strip().split("\t")[-1] if predict.returncode == 0 else ""
        record("prediction of a detected clock-network fault shows a failure", fails not in ("", "-"),
               fails or predict.stderr.strip())
    else:
        record("prediction of a detected clock-network fault shows a failure", False, "clock_buffer/Y str not detected")

    # QUICK CHECK
    clean = tool("check", "small.v", "small_chains.txt", args.out / "check")
    record("check passes on the clean inputs", clean.returncode == 0 and "PASS" in clean.stdout,
           (clean.stderr.strip() or clean.stdout.strip()).splitlines()[-1] if (clean.stderr + clean.stdout).strip() else "")
    for name, netlist, chains, message in [
        ("unknown cell", "unknown_cell.v", "small_chains.txt", "unknown cell"),
        ("swapped chain lines", "small.v", "swapped_chains.txt", "out of order"),
        ("garbled chain line", "small.v", "garbled_chains.txt", "cannot read chain line"),
        ("chain polarity differs from the netlist", "small.v", "flipped_chains.txt", "polarity"),
    ]:
        bad = tool("check", netlist, chains, args.out / "check")
        passed = bad.returncode != 0 and message in bad.stderr
        record(f"check fails on {name}", passed, bad.stderr.strip().splitlines()[-1] if bad.stderr.strip() else "exit 0")

    # BAD INPUTS
    for name, netlist, chains, message in [
        ("unknown cell", "unknown_cell.v", "small_chains.txt", "TIELOWx9_ASAP7_75t_R"),
        ("garbled chain line", "small.v", "garbled_chains.txt", "cannot read chain line"),
        ("chain polarity differs from the netlist", "small.v", "flipped_chains.txt", "polarity"),
    ]:
        bad = tool("run", netlist, chains, args.out / "bad")
        passed = bad.returncode != 0 and message in bad.stderr
        record(f"fails on {name}", passed, bad.stderr.strip().splitlines()[-1] if bad.stderr.strip() else "exit 0")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
