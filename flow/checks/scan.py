#!/usr/bin/env python3
"""Scan chains of the top with its lanes: traced in the netlists, then judged against a shift simulation."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

CHAIN_MAX = 300
LANES = 8
LANE_MASTER = "mrdb_lane"


class Level:
    def __init__(self, path):
        self.netlist = Netlist(path)
        self.loads = self.netlist.loads()


def next_stage(level, net, ends):
    """Nearest scan flop, lane chain or end behind net, through buffers, inverters and lockup latches."""
    # Repair can string dozens of buffers between a chain's last flop and its
    # port, so the search runs deep.
    frontier = [(net, 0)]
    seen = set()
    for _ in range(200):
        reached = []
        for current, inversions in frontier:
            if current in ends:
                return ("end", ends[current], inversions)
            seen.add(current)
            for instance, pin, bit in level.loads.get(current, []):
                if instance == "assign":
                    reached.append((pin, inversions))
                    continue
                master = level.netlist.instances[instance][0]
                if pin == "SI" and master.startswith("SDF"):
                    return ("flop", level.netlist.net_at(instance, "QN"), inversions + 1)
                if pin == "scan_in" and master == LANE_MASTER:
                    return ("lane", (instance, bit), inversions)
                if pin == "A" and re.match(r"^(BUF|HB)", master):
                    reached.append((level.netlist.net_at(instance, "Y"), inversions))
                if pin == "A" and master.startswith("INV"):
                    reached.append((level.netlist.net_at(instance, "Y"), inversions + 1))
                if pin == "D" and master.startswith("DLL"):
                    reached.append((level.netlist.net_at(instance, "Q"), inversions))
        frontier = [(current, inversions) for current, inversions in reached if current and current not in seen]
    return (None, None, 0)


def follow(level, start, ends, inner=None):
    """Flops and inversions from start to one of ends (net -> name); lanes are entered through inner."""
    flops = inversions = 0
    net = start
    while net is not None and flops <= 10 * CHAIN_MAX:
        kind, where, added = next_stage(level, net, ends)
        inversions += added
        if kind == "end":
            return flops, inversions, where
        if kind == "flop":
            flops += 1
            net = where
        elif kind == "lane" and inner:
            instance, bit = where
            lane_flops, lane_inversions, out_bit = inner(bit)
            flops += lane_flops
            inversions += lane_inversions
            if out_bit is None:
                return flops, inversions, None
            net = level.netlist.net_at(instance, "scan_out", out_bit)
        else:
            return flops, inversions, None
    return flops, inversions, None


def trace(arguments):
    top = Level(arguments.top_netlist)
    lane = Level(arguments.lane_netlist)
    lane_chains = lane.netlist.ports["scan_in"][1]
    lane_ends = {lane.netlist.port_bit("scan_out", bit): bit for bit in range(lane_chains)}
    lane_ends.update({source: lane_ends[target] for target, source in lane.netlist.aliases if target in lane_ends})
    lane_table = {}

    def inner(bit):
        if bit not in lane_table:
            lane_table[bit] = follow(lane, lane.netlist.port_bit("scan_in", bit), lane_ends)
        return lane_table[bit]

    chains = top.netlist.ports["scan_in"][1]
    ends = {top.netlist.port_bit("scan_out", bit): bit for bit in range(chains)}
    ends.update({source: ends[target] for target, source in top.netlist.aliases if target in ends})
    with open(arguments.output, "w") as file:
        for bit in range(chains):
            flops, inversions, end = follow(top, top.netlist.port_bit("scan_in", bit), ends, inner)
            file.write(f"{bit} {flops} {inversions % 2} {end if end is not None else -1}\n")
    print(f"{chains} chains traced into {arguments.output}")
    return 0


def judge(arguments):
    chains = {}
    with open(arguments.chains) as file:
        for line in file:
            bit, flops, parity, end = (int(word) for word in line.split())
            chains[bit] = (flops, parity, end)
    applied = []
    seen = []
    with open(arguments.log) as file:
        for line in file:
            words = line.split()
            if len(words) == 3 and words[0] == "SHIFT":
                applied.append(words[1][::-1])
                seen.append(words[2][::-1])
    failed = passed = 0
    if not chains or len(applied) < 2 * CHAIN_MAX:
        print(f"FAIL  scan-log: {len(chains)} chains traced, {len(applied)} shift cycles read from {arguments.log}")
        failed += 1
    for bit, (flops, parity, end) in sorted(chains.items()):
        if failed and not applied:
            break
        found = None
        for delay in range(1, 2 * CHAIN_MAX):
            cycles = range(delay, len(applied))
            if all(seen[cycle][bit] in "01" and applied[cycle - delay][bit] in "01" for cycle in cycles):
                same = all(seen[cycle][bit] == applied[cycle - delay][bit] for cycle in cycles)
                opposite = all(seen[cycle][bit] != applied[cycle - delay][bit] for cycle in cycles)
                if same or opposite:
                    found = (delay, 0 if same else 1)
                    break
        ok = end == bit and 0 < flops <= CHAIN_MAX and found == (flops, parity)
        reach = f"scan_out[{end}]" if end >= 0 else "no scan output"
        text = f"scan_in[{bit}] to {reach} through {flops} flops, {'inverting' if parity else 'not inverting'}"
        text += f"; simulated delay {found[0]} cycles, {'inverted' if found[1] else 'true'}" if found else "; pattern never seen"
        print(f"{'PASS' if ok else 'FAIL'}  scan-chain-{bit}: {text}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace")
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--lane-netlist", required=True)
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--chains", required=True)
    command.add_argument("--log", required=True)
    arguments = parser.parse_args()
    return trace(arguments) if arguments.command == "trace" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
