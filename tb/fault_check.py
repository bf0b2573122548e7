#!/usr/bin/env python3
"""Check that the bench shows each listed one-line fault of the RTL.

Each row of the fault table names a source line, its text, the faulty text
and the bench run that must show the fault. For every row and MR period the
check copies the sources, puts the faulty line in the copy, and runs the
bench run on both the copy and the unchanged sources. A fault counts as
shown only where the run on the copy ends with BENCH FAIL after port checks
that found errors, and the run on the unchanged sources ends with BENCH PASS.
A row whose line does not match, a run that crashes, times out or ends with
neither verdict, fails the check.
"""

import argparse
import csv
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

SUMMARY = re.compile(r"^checks (\d+), APB accesses \d+, core edges \d+, errors (\d+)$")
TOOL_NOTE = re.compile(r"^[a-z]*: (note|warning)")


def verdict(log_text):
    """Return ('pass' | 'fail' | 'none', errors, first error line)."""
    lines = [line for line in log_text.splitlines()
             if not line.startswith("- ") and not TOOL_NOTE.match(line)]
    errors = None
    for line in lines:
        match = SUMMARY.match(line)
        if match:
            errors = int(match.group(2))
    first = next((line for line in lines if line.startswith("ERROR")), "")
    failed = any(line == "BENCH FAIL" for line in lines)
    if failed and errors:
        return "fail", errors, first
    if not failed and lines and lines[-1] == "BENCH PASS" and errors == 0:
        return "pass", 0, ""
    return "none", errors, first


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, check=False)
    except subprocess.TimeoutExpired:
        return "none", None, f"timed out after {timeout} s"
    return verdict(Path(log).read_text(errors="replace"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", required=True, help="tab-separated table: id, file, line, run, old, new")
    parser.add_argument("--source", required=True, help="folder with the rtl/ and tb/ of the release")
    parser.add_argument("--files", required=True, help="the bench's source files, in order")
    parser.add_argument("--periods", required=True, help="MR periods in ns")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {run} and {period}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    source = Path(args.source)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    with open(args.faults, newline="") as table:
        rows = [row for row in csv.DictReader(
            (line for line in table if line.strip() and not line.startswith("#")), delimiter="\t")]
    if not rows:
        print("FAIL: the fault table has no rows")
        return 1

    files = args.files.split()
    periods = args.periods.split()
    status = 0
    shown = 0

    def file_list(root, name):
        listing = out / name
        with open(listing, "w") as handle:
            for path in files:
                inside = Path(path)
                try:
                    inside = Path(path).relative_to(source)
                except ValueError:
                    handle.write(path + "\n")
                    continue
                handle.write(str(root / inside) + "\n")
        return listing

    clean_list = file_list(source, "clean.f")

    for row in rows:
        name = f"fault {row['id']} ({row['file']}:{row['line']}, run {row['run']})"
        copy = out / f"fault_{row['id']}"
        shutil.copytree(source / "rtl", copy / "rtl")
        shutil.copytree(source / "tb", copy / "tb")
        target = copy / row["file"]
        lines = target.read_text().split("\n")
        number = int(row["line"])
        if number < 1 or number > len(lines) or lines[number - 1].strip() != row["old"].strip():
            found = lines[number - 1].strip() if 0 < number <= len(lines) else "no such line"
            print(f"FAIL {name}: the line reads '{found}', not '{row['old'].strip()}'")
            status = 1
            continue
        indent = lines[number - 1][:len(lines[number - 1]) - len(lines[number - 1].lstrip())]
        lines[number - 1] = indent + row["new"].strip()
        target.write_text("\n".join(lines))
        fault_list = file_list(copy, f"fault_{row['id']}.f")

        for period in periods:
            results = {}
            for kind, listing in (("clean", clean_list), ("fault", fault_list)):
                command = [token.format(files=listing, run=row["run"], period=period)
                           for token in shlex.split(args.simulate)]
                log = out / f"{kind}_{row['id']}_{row['run']}_{period}.log"
                results[kind] = run(command, log, args.timeout)
            clean, fault = results["clean"], results["fault"]
            where = f"{name} at {period} ns"
            if clean[0] != "pass":
                print(f"FAIL {where}: the run without the fault did not pass ({clean[0]}, {clean[2]})")
                status = 1
            elif fault[0] == "fail":
                print(f"SHOWN {where}: {fault[1]} errors, first: {fault[2]}")
                shown += 1
            elif fault[0] == "pass":
                print(f"FAIL {where}: the fault survives, the run passes")
                status = 1
            else:
                print(f"FAIL {where}: no verdict from the run with the fault ({fault[2] or 'no summary line'})")
                status = 1

    total = len(rows) * len(periods)
    print(f"{shown} of {total} fault runs showed their fault")
    return status


if __name__ == "__main__":
    sys.exit(main())
