#!/usr/bin/env python3
"""Writes a copy of a placed top's DEF that breaks one floorplan rule, for the
floorplan check to fail on: 'lane' moves lane 0 up to the north edge (over
the north strip), 'cell' puts one band cell 0.5 um west of an SRAM (inside its
halo), 'pin' moves host_wdata[0] 0.5 um off its lane pin, and 'chain' cuts
scan_in[0] from the cells that it drives."""

import re
import sys


def main():
    rule, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(source).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    strip = round(1.62 * units)
    changed = []

    def lane(match):
        changed.append("lane")
        return f"{match.group(1)}{int(match.group(2)) + strip}{match.group(3)}"
    if rule == "lane":
        text = re.sub(r"(- u_lane0 mrdb_lane \+ \w+ \( -?\d+ )(-?\d+)( \))", lane, text, count=1)

    sram = re.search(r"- (\S*u_sram_pc0_wr_a\S*) fakeregfile_64x64 \+ \w+ \( (-?\d+) (-?\d+) \)", text)
    def cell(match):
        if match.group(0).startswith("- u_core_mux") or changed:
            return match.group(0)
        changed.append("cell")
        x, y = int(sram.group(2)), int(sram.group(3))
        return f"{match.group(1)}( {x - round(0.8 * units)} {y + round(10.8 * units)} ) N ;"
    if rule == "cell":
        text = re.sub(r"(- \S+ INVx1_ASAP7_75t_R \+ PLACED )\( -?\d+ -?\d+ \) \w+ ;", cell, text)

    def pin(match):
        changed.append("pin")
        return f"{match.group(1)}{int(match.group(2)) + round(0.5 * units)}{match.group(3)}"
    if rule == "pin":
        text = re.sub(r"(- host_wdata\[0\] \+ NET[^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))", pin, text, count=1,
                  flags=re.S)
    def chain(match):
        changed.append("chain")
        return f"{match.group(1)}{match.group(3)}"
    if rule == "chain":
        text = re.sub(r"^(\s*- \S+ \( PIN scan_in\[0\] \))((?: \( \S+ \S+ \))+)( \+ USE SIGNAL ;)", chain, text,
                      count=1, flags=re.M)
    if changed != [rule]:
        sys.exit(f"bad_floorplan.py: changed only {changed}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
