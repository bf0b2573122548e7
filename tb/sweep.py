#!/usr/bin/env python3
"""Run the testbench over MR periods and apb_clk phases, and tabulate the verdicts."""

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys


def verdict(log_text):
    lines = [line for line in log_text.splitlines()
             if line.strip() and not line.startswith("- ") and ": note" not in line and ": warning" not in line]
    if "BENCH FAIL" in log_text or not lines or lines[-1].strip() != "BENCH PASS":
        errors = [line for line in log_text.splitlines() if line.startswith("ERROR")]
        return False, errors[0] if errors else (lines[-1] if lines else "no output")
    return True, ""


def run_one(job):
    binary, variant, run, period, phase, out = job
    log = out / f"{variant}_{run}_{period}_{phase}.log"
    command = [str(binary), f"+test={run}", f"+period_ns={period}", f"+apb_phase_ps={phase}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
        text = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired:
        text = "BENCH FAIL: time-out after 600 s"
        code = -1
    log.write_text(text)
    passed, reason = verdict(text)

    # A crash, $error or failed assertion fails the run whatever it printed last
    if code != 0 or "%Error" in text or "Assertion failed" in text:
        passed = False
        reason = reason or f"exit code {code}"
    return variant, run, period, phase, passed, reason


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", action="append", required=True, help="variant=binary")
    parser.add_argument("--runs", required=True)
    parser.add_argument("--more-runs", action="append", default=[], help="variant=runs that only this bench takes")
    parser.add_argument("--periods", required=True)
    parser.add_argument("--phases", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old_log in out.glob("*.log"):
        old_log.unlink()
    benches = [entry.split("=", 1) for entry in args.bench]
    runs = args.runs.split()
    bench_runs = {variant: list(runs) for variant, _ in benches}
    for entry in args.more_runs:
        variant, more = entry.split("=", 1)
        if variant not in bench_runs:
            sys.exit(f"--more-runs names bench {variant}, which is not swept")
        bench_runs[variant] += more.split()
    runs = list(dict.fromkeys(run for variant, _ in benches for run in bench_runs[variant]))
    periods = args.periods.split()
    phases = [int(phase) for phase in args.phases.split()]
    jobs = [(pathlib.Path(binary), variant, run, period, phase, out)
            for variant, binary in benches for period in periods for run in bench_runs[variant] for phase in phases]
    for variant, binary in benches:
        if not pathlib.Path(binary).is_file():
            sys.exit(f"bench {variant}: no binary {binary}")

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(run_one, jobs):
            results.append(result)

    # One row per variant and period, one column per run: phases passed
    width = max(len(run) for run in runs)
    lines = [f"{len(benches)} benches, {len(periods)} periods, {len(phases)} apb_clk phases "
             f"({', '.join(str(phase) for phase in phases)} ps), {len(runs)} runs, {len(jobs)} simulations"]
    header = f"{'bench':8} {'period':7} " + " ".join(f"{run:>{width}}" for run in runs)
    lines.append(header)
    failures = []
    for variant, _ in benches:
        for period in periods:
            cells = []
            for run in runs:
                if run not in bench_runs[variant]:
                    cells.append("--")
                    continue
                outcomes = [r for r in results if r[0] == variant and r[1] == run and r[2] == period]
                passed = sum(1 for r in outcomes if r[4])
                cells.append(f"{passed}/{len(outcomes)}" if passed < len(outcomes) else "all")
                failures += [r for r in outcomes if not r[4]]
            lines.append(f"{variant:8} {period:7} " + " ".join(f"{cell:>{width}}" for cell in cells))
    lines.append(f"{len(results) - len(failures)} passed, {len(failures)} failed")
    for variant, run, period, phase, _, reason in failures:
        lines.append(f"FAIL {variant} {run} period {period} apb_phase_ps {phase}: {reason}")
    table = "\n".join(lines)
    (out / "table.txt").write_text(table + "\n")
    print(table)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
