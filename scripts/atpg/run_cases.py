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


# MEMORY PATTERNS
# The memory case feeds every macro pin from a four-flop shift register, so that each of the four
# capture pulses sees the load of its own flop, and captures read bit 0 in one flop at the last pulse.
GROUPS = ["gate", "enable", "write", "address", "data"]

# name, per group the value at pulses 1 to 4, expected capture, whether the good machine agrees
SCENARIOS = [
    ("a write then a read of the same word", {"enable": "1010", "write": "1000", "address": "0000", "data": "1000"}, "1", True),
    ("a write of 0 then a read", {"enable": "1010", "write": "1000", "address": "0000", "data": "0000"}, "0", True),
    ("a read of an unwritten word", {"enable": "1010", "write": "1000", "address": "0010", "data": "1000"}, "X", True),
    ("an idle macro at the read", {"enable": "1000", "write": "1000", "address": "0000", "data": "1000"}, "X", True),
    ("a write and a read in one pulse give the old word",
     {"enable": "1010", "write": "1010", "address": "0000", "data": "1000"}, "1", True),
    ("a closed clock gate holds the read data",
     {"gate": "1101", "enable": "1110", "write": "1000", "address": "0010", "data": "1000"}, "1", True),
    ("an overwrite replaces the word", {"enable": "1110", "write": "1100", "address": "0000", "data": "1000"}, "0", True),
    ("an expectation from the OR model fails",
     {"enable": "1110", "write": "1100", "address": "0000", "data": "1000"}, "1", False),
    ("an expectation with the write pulse removed fails",
     {"enable": "0010", "write": "1000", "address": "0000", "data": "1000"}, "1", False),
]


def memory_pattern(header, values, capture):
    """One memory pattern: load and unload by chain position, capture nearest scan_out."""
    flops = []
    for group in GROUPS:
        flops += list(values.get(group, "1111"))
    # after four pulses every shift register holds its pulse-4 value
    after = []
    for group in GROUPS:
        after += [values.get(group, "1111")[3]] * 4
    load = "X" + "".join(reversed(flops))
    unload = capture + "".join(reversed(after))
    return header + ["pattern 0 memory", "inputs ", "axi_phase -", "load 0 " + load.replace("X", "0"),
                     "outputs ", "unload 0 " + unload, "end"]


def memory_cases(cases, out, tool, record):
    run = tool("run", "memory.v", "memory_chains.txt", out, top="memory", setup="memory_setup.tsv")
    if run.returncode != 0:
        record("memory case runs", False, run.stderr.strip().splitlines()[-1] if run.stderr.strip() else "no message")
        return
    record("memory case runs", True)
    classes = read_faults(out / "faults.tsv")
    misses = compare(cases / "memory_expected.tsv", classes)
    record("memory case classes", not misses, "; ".join(misses))
    wrong = compare(cases / "memory_wrong_expected.tsv", classes)
    record("memory class check fails on a wrong expectation", len(wrong) == 1, "; ".join(wrong) or "no miss found")
    patterns = out / "patterns.txt"
    text = patterns.read_text()
    record("memory patterns written", "\nmemory_pulses 4\n" in text and " memory\n" in text and " memory_transition\n" in text)
    report = (out / "coverage.rpt").read_text()
    record("memory section in the coverage report", "\nMEMORY PATTERNS\n" in report and "memory patterns: " in report)

    # predictions on the memory patterns of the run
    for site, model in [("u_ram/addr_in[0]", "sa1"), ("u_ram/rd_out[0]", "str")]:
        found = classes.get((site, model))
        if not found or found[0] != "DT":
            record(f"prediction of {site} {model} in a memory pattern", False, f"{site} {model} not detected")
            continue
        predict = tool("predict", "memory.v", "memory_chains.txt", out,
                       ("--patterns", str(patterns), "--faults", str(out / "faults.tsv"), "--id", found[1],
                        "--pattern", found[2].split(";")[0]), top="memory", setup="memory_setup.tsv")
        fails = predict.stdout.strip().split("\t")[-1] if predict.returncode == 0 else ""
        record(f"prediction of {site} {model} in a memory pattern shows a failure", fails not in ("", "-"),
               fails or predict.stderr.strip())

    # hand-written patterns against the good machine of the memory model
    header = [line for line in text.splitlines() if not line.startswith("#")]
    header = header[:header.index("pattern 0 stuck")] if "pattern 0 stuck" in header else header
    fault = classes.get(("u_ram/wd_in[0]", "sa0"))
    for number, (name, values, capture, agrees) in enumerate(SCENARIOS):
        path = out / f"scenario_{number}.txt"
        path.write_text("\n".join(["# generated by run_cases.py: " + name] + memory_pattern(header, values, capture)) + "\n")
        check = tool("predict", "memory.v", "memory_chains.txt", out,
                     ("--patterns", str(path), "--faults", str(out / "faults.tsv"), "--id", fault[1], "--pattern", "0"),
                     top="memory", setup="memory_setup.tsv")
        differs = check.returncode != 0 and "differs from the simulation" in check.stderr
        passed = check.returncode == 0 if agrees else differs
        why = check.stderr.strip().splitlines()[-1] if check.stderr.strip() else "exit 0"
        record(f"memory model: {name}", passed, "" if passed else why)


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

    def tool(command, netlist, chains, out, extra=(), top="small", setup="small_setup.tsv"):
        return subprocess.run([args.tool, command, "--netlist", str(cases / netlist), "--top", top,
                               "--chains", str(cases / chains), "--setup", str(cases / setup),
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

    memory_cases(cases, args.out / "memory", tool, record)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
