#!/usr/bin/env python3
"""Wires that an ECO changed, between the DEF before and after it.

Counts the nets that are new, removed, or routed differently, and fails if
any net of the first synchronizer stages changed: the balancing chains, the
nets into the first stages and the nets that feed the chains.
"""

import argparse
import fnmatch
import re
import sys

PROTECTED_CELLS = ["u_fifo_*skew*"]
PROTECTED_PINS = [("u_fifo_*.u_sync_falling.u_stage", "D"), ("u_fifo_*.g_sync[[]*[]].u_sync.g_clear.u_first", "D")]
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(path):
    nets = {}
    inside = False
    current = []
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            text = " ".join(current).replace("\\", "")
            current = []
            name = text.split()[1]
            head, _, routing = text.partition("+ ROUTED")
            pins = sorted(CONNECTION.findall(head))
            nets[name] = (pins, routing)
    if not nets:
        sys.exit(f"eco_wires: no NETS section read from {path}")
    return nets


def protected(pins):
    for cell, pin in pins:
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in PROTECTED_CELLS):
            return True
        if any(fnmatch.fnmatchcase(cell, pattern) and pin == want for pattern, want in PROTECTED_PINS):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    rerouted = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    guarded = sorted(name for name in before if protected(before[name][0]))

    print(f"nets before {len(before)}, after {len(after)}")
    print(f"nets added {len(added)}, removed {len(removed)}, rerouted or reconnected {len(rerouted)}")
    print(f"first-stage nets {len(guarded)}")
    failed = 0
    if not guarded:
        print("FAIL  no first-stage net found in the DEF before the ECO")
        failed += 1
    for name in guarded:
        if name not in after:
            print(f"FAIL  first-stage net {name} removed")
            failed += 1
        elif before[name] != after[name]:
            print(f"FAIL  first-stage net {name} changed")
            failed += 1
    print("PASS" if failed == 0 else f"{failed} first-stage nets changed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
