#!/usr/bin/env python3
"""SLVT share and utilization of the lane, the top and the whole die, read from their DEFs."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import Def, box, lef_sizes  # noqa: E402

SLVT_MAX = 0.25
LANES = 8
LANE_MASTER = "mrdb_lane"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
MACROS = {LANE_MASTER, "fakeregfile_64x64"}


def count(design, sizes):
    """Logic cells, SLVT cells, cell area with taps and without fill, and macro area of one level."""
    cells = slvt = 0
    cell_area = macro_area = 0.0
    for name, component in design.components.items():
        master = component[0]
        corners = box(component, sizes)
        area = (corners[2] - corners[0]) * (corners[3] - corners[1])
        if master in MACROS:
            if master != LANE_MASTER:
                macro_area += area
            continue
        if FILL.match(master):
            continue
        cell_area += area
        if PHYSICAL.match(master):
            continue
        cells += 1
        slvt += master.endswith("_SL")
    return cells, slvt, cell_area, macro_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    passed = failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        passed += ok
        failed += not ok

    lefs = glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")) + arguments.lef
    sizes = lef_sizes(lefs)
    try:
        lane = Def(arguments.lane_def)
        top = Def(arguments.top_def)
    except OSError as error:
        item(False, f"cells-read: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1
    lane_x0, lane_y0, lane_x1, lane_y1 = lane.die
    sizes[LANE_MASTER] = (lane_x1 - lane_x0, lane_y1 - lane_y0)
    unknown = sorted({c[0] for d in (lane, top) for c in d.components.values() if c[0] not in sizes})
    if unknown:
        item(False, f"cells-read: no LEF size for {', '.join(unknown[:5])}")
        print(f"{passed} passed, {failed} failed")
        return 1

    lane_cells, lane_slvt, lane_area, _ = count(lane, sizes)
    top_cells, top_slvt, top_area, sram_area = count(top, sizes)
    lanes = [c for c in top.components.values() if c[0] == LANE_MASTER]

    # SLVT share
    for name, cells, slvt in (("lane", lane_cells, lane_slvt), ("top", top_cells, top_slvt),
                              ("die", top_cells + len(lanes) * lane_cells, top_slvt + len(lanes) * lane_slvt)):
        share = slvt / cells if cells else 1.0
        item(cells > 0 and share <= SLVT_MAX,
             f"slvt-{name}: {slvt} of {cells} cells are SLVT, {100 * share:.1f}% (limit {100 * SLVT_MAX:.0f}%)")
    item(len(lanes) == LANES, f"cells-lanes: {len(lanes)} lane instances in the top")

    # Utilization, reported for each level
    lane_die = sizes[LANE_MASTER][0] * sizes[LANE_MASTER][1]
    top_x0, top_y0, top_x1, top_y1 = top.die
    die = (top_x1 - top_x0) * (top_y1 - top_y0)
    top_own = die - len(lanes) * lane_die
    print(f"INFO  utilization-lane: {lane_area:.0f} um2 of cells in {lane_die:.0f} um2, {100 * lane_area / lane_die:.1f}%")
    print(f"INFO  utilization-top: {top_area:.0f} um2 of cells and {sram_area:.0f} um2 of SRAM in the "
          f"{top_own:.0f} um2 outside the lanes, {100 * (top_area + sram_area) / top_own:.1f}%")
    flat = len(lanes) * lane_area + top_area + sram_area
    print(f"INFO  utilization-die: {flat:.0f} um2 of cells and SRAM in {die:.0f} um2, {100 * flat / die:.1f}%")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
