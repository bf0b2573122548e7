#!/usr/bin/env python3
"""Clock-switch phases from simulation, with the rise and fall difference of the core mux from timing added."""

import argparse
import re
import sys

# The specification's phase limit. Speed grade 9600 holds its own 412.5 ps,
# 99% of the half period at 1.2 GHz, given with --limit.
PHASE_LIMIT = 450.0


def read_simulation(path):
    """Shortest high and low phase in ps of each direction's window, the bench's own items and its MR period."""
    phases = {}
    items = []
    period = None
    with open(path) as file:
        for line in file:
            match = re.match(r"CLOCK core_clk_mr period ([\d.]+) ps", line)
            if match:
                period = float(match.group(1))
            match = re.match(r"PHASES (to-\w+) (\d+) high ([\d.]+) ps at ([\d.]+) ns, low ([\d.]+) ps at ([\d.]+) ns", line)
            if match:
                phases[match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(5)))
            if re.match(r"^(PASS|FAIL)  switch-", line):
                items.append(line.rstrip())
    return phases, items, period


def read_duty(paths):
    """(mode, corner) -> (fall minus rise early, late) in ps at the mux output."""
    table = {}
    for path in paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) == 6 and words[0] == "DUTY":
                    table[(words[1], words[2])] = (float(words[4]), float(words[5]))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulation", action="append", required=True, help="NAME=LOG of one simulation")
    parser.add_argument("--duty", action="append", required=True, help="output of the mux duty timing runs")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--limit", type=float, default=PHASE_LIMIT, help="shortest phase allowed, ps")
    parser.add_argument("--mr-period", type=float, help="MR period in ps that each simulation must have run at")
    arguments = parser.parse_args()
    limit = arguments.limit

    passed = failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        passed += ok
        failed += not ok

    try:
        duty = read_duty(arguments.duty)
    except OSError as error:
        duty = {}
        item(False, f"switch-duty: {error}")

    for entry in arguments.simulation:
        name, path = entry.split("=", 1)
        try:
            phases, items, period = read_simulation(path)
        except OSError as error:
            item(False, f"switch-{name}: {error}")
            continue
        if arguments.mr_period is not None:
            item(period is not None and abs(period - arguments.mr_period) < 0.05,
                 f"switch-{name}-clock: core_clk_mr period {'none' if period is None else f'{period:.1f}'} ps "
                 f"in {path} (asked {arguments.mr_period:g})")
        ready = [line for line in items if "switch-to-" in line]
        item(len(ready) == 2 and all(line.startswith("PASS") for line in ready),
             f"switch-{name}-done: " + ("; ".join(line[6:] for line in ready) or "no switch ended"))
        for line in items:
            if line.startswith("FAIL") and "switch-to-" not in line:
                item(False, f"{name} bench: {line[6:]}")
        for direction in ("to-mr", "to-1n"):
            if direction not in phases or phases[direction][0] == 0:
                item(False, f"switch-{name}-{direction}: no phases measured in {path}")
                continue
            count, high, low = phases[direction]

            # A positive difference lengthens the high phase and shortens the low one.
            for corner in arguments.corners.split():
                rows = [duty.get((mode, corner)) for mode in ("mr", "1n")]
                if None in rows:
                    item(False, f"switch-{name}-{direction}-{corner}: no rise and fall difference from timing")
                    continue
                differences = [value for row in rows for value in row]
                worst_high = high + min(differences)
                worst_low = low - max(differences)
                item(min(worst_high, worst_low) >= limit,
                     f"switch-{name}-{direction}-{corner}: {count} phases, shortest high {high:.1f} and low "
                     f"{low:.1f} ps simulated, with {min(differences):+.2f} / {max(differences):+.2f} ps from "
                     f"timing {worst_high:.1f} and {worst_low:.1f} ps (limit {limit:g})")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
