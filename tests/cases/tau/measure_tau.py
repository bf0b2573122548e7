#!/usr/bin/env python3
"""Metastability resolution constant tau of the synchronizer flop, from ngspice at SS."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import numpy

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flop_resolution.sp")
NETLISTS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "netlist")
SUPPLY = 0.63

# Offsets in ps, outside the window on either side
EARLY_OFFSET = 80.0
LATE_OFFSET = -40.0

# The fit starts this far above the normal clock to output, in ps, clear of
# the flop's own delay. Bisection stops at a bracket of FIT_DEPTH in s.
FIT_FROM = 20.0
FIT_DEPTH = 1e-19

# Near the boundary the simulator's own error decides the outcome and the
# delay stops following the logarithm. The fit ends at the first point whose
# rise from the one before leaves this band around the slope so far.
STEP_BAND = (0.6, 1.6)


def read_subcircuits(path):
    """Subcircuits of a kit netlist by name, with continuation lines joined."""
    subcircuits = {}
    name = None
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if line.lower().startswith(".subckt"):
                name = line.split()[1]
                subcircuits[name] = [line]
            elif name is None:
                continue
            elif line.startswith("+"):
                subcircuits[name][-1] += " " + line[1:].strip()
            else:
                subcircuits[name].append(line)
                if line.lower().startswith(".ends"):
                    name = None
    return subcircuits


def write_flop(cell, netlist, path):
    """The cell and the parasitic subcircuits it calls, FinFETs renamed to N...

    BSIM-CMG takes the width as a number of fins, so W= is dropped.
    """
    subcircuits = read_subcircuits(netlist)
    wanted = [cell]
    written = []
    while wanted:
        name = wanted.pop()
        if name in written:
            continue
        if name not in subcircuits:
            sys.exit(f"{name} is not in {netlist}")
        written.append(name)
        for line in subcircuits[name]:
            if line.lower().startswith("x"):
                wanted.append(line.split("$")[0].split()[-1])

    with open(path, "w") as file:
        file.write(f"* {cell} from {netlist}, FinFETs renamed for OSDI, W dropped\n")
        for name in reversed(written):
            for line in subcircuits[name]:
                if line.lower().startswith("m"):
                    line = "N" + re.sub(r"\s[wW]=\S+", "", line)
                file.write(line + "\n")
            file.write("\n")
        file.write(".subckt flop VSS VDD CLK D RESETN SETN QN\n")
        file.write(f"Xcell VSS VDD CLK D RESETN SETN QN {cell}\n")
        file.write(".ends\n")


def simulate(folder, offset, rising):
    """Clock to output in ps and the settled output of one run, offset in ps."""
    command = ["ngspice", "-b", "-D", f"offset={offset * 1e-12:.17e}", "-D", f"rising={rising}",
               "flop_resolution.sp"]
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    result = subprocess.run(command, cwd=folder, env=environment, capture_output=True, text=True, timeout=900)
    values = dict(re.findall(r"^(clock|output|settled)\s*=\s*(\S+)", result.stdout, re.M))
    if "clock" not in values or "settled" not in values:
        sys.exit(f"ngspice gave no result in {folder} at offset {offset} ps:\n{result.stdout[-2000:]}"
                 f"{result.stderr[-2000:]}")

    settled = float(values["settled"])
    captured_level = 0.0 if rising else SUPPLY
    if abs(settled - captured_level) < 0.1 * SUPPLY:
        captured = True
    elif abs(settled - (SUPPLY - captured_level)) < 0.1 * SUPPLY:
        captured = False
    else:
        return None, None
    if not captured:
        return False, None
    if "output" not in values:
        sys.exit(f"output settled captured but never crossed in {folder} at offset {offset} ps")
    return True, (float(values["output"]) - float(values["clock"])) * 1e12


def bisect(folder, rising, log):
    """Captured points (offset, delay) and the boundary offset, all in ps."""
    early = EARLY_OFFSET
    late = LATE_OFFSET
    captured, normal_delay = simulate(folder, early, rising)
    if captured is not True:
        sys.exit(f"{folder}: data {EARLY_OFFSET} ps ahead of the clock was not captured")
    if simulate(folder, late, rising)[0] is not False:
        sys.exit(f"{folder}: data {-LATE_OFFSET} ps after the clock was captured")

    points = [(early, normal_delay)]
    log.write(f"{early:.17e} {normal_delay:.6f}\n")
    while early - late > FIT_DEPTH * 1e12:
        middle = (early + late) / 2
        captured, delay = simulate(folder, middle, rising)
        if captured is None:
            log.write(f"{middle:.17e} unresolved\n")
            break
        if captured:
            early = middle
            points.append((middle, delay))
            log.write(f"{middle:.17e} {delay:.6f}\n")
        else:
            late = middle
            log.write(f"{middle:.17e} missed\n")
    return points, (early + late) / 2, early - late


def fit(points, boundary, normal_delay):
    """tau, t0 in ps and the fit's range and residual, from delay = t0 - tau ln(offset - boundary)."""
    candidates = sorted(((offset - boundary, delay) for offset, delay in points
                         if delay > normal_delay + FIT_FROM and offset - boundary > 0), reverse=True)
    chosen = candidates[:2]
    for distance, delay in candidates[2:]:
        slope = -numpy.polyfit(numpy.log([point[0] for point in chosen]), [point[1] for point in chosen], 1)[0]
        step = (delay - chosen[-1][1]) / math.log(chosen[-1][0] / distance)
        if not STEP_BAND[0] * slope <= step <= STEP_BAND[1] * slope:
            break
        chosen.append((distance, delay))
    if len(chosen) < 4:
        return None

    distance = numpy.array([point[0] for point in chosen]) * 1e-12
    delay = numpy.array([point[1] for point in chosen])
    slope, intercept = numpy.polyfit(numpy.log(distance), delay, 1)
    residual = delay - (intercept + slope * numpy.log(distance))

    # Window T0 in s counts both sides of the boundary, with settling time
    # taken from the normal clock to output
    return {
        "tau": -slope,
        "window": 2 * math.exp((intercept - normal_delay) / -slope),
        "points": len(chosen),
        "delays": (delay.min(), delay.max()),
        "distances": (distance.min(), distance.max()),
        "rms": math.sqrt(numpy.mean(residual ** 2)),
    }


def read_points(path):
    """Points of an earlier run as bisect returns them."""
    points = []
    missed = []
    with open(path) as file:
        for line in file:
            offset, outcome = line.split()
            if outcome == "missed":
                missed.append(float(offset))
            elif outcome != "unresolved":
                points.append((float(offset), float(outcome)))
    early = min(offset for offset, delay in points)
    late = max(offset for offset in missed if offset < early)
    return points, (early + late) / 2, early - late


def characterise(build, flavour, rising, fit_only):
    cell = f"DFFASRHQNx1_ASAP7_75t_{flavour}"
    edge = "rise" if rising else "fall"
    folder = os.path.join(build, f"{flavour}_{edge}")
    if fit_only:
        points, boundary, bracket = read_points(os.path.join(folder, "points.txt"))
    else:
        os.makedirs(folder, exist_ok=True)
        shutil.copy(DECK, folder)
        write_flop(cell, os.path.join(NETLISTS, f"asap7sc7p5t_28_{flavour}.sp"), os.path.join(folder, "flop.sp"))
        with open(os.path.join(folder, "points.txt"), "w") as log:
            points, boundary, bracket = bisect(folder, rising, log)

    normal_delay = points[0][1]
    deepest = max(delay for offset, delay in points)
    return cell, edge, normal_delay, deepest, bracket, fit(points, boundary, normal_delay)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder for the runs")
    parser.add_argument("--flavours", default="R,L,SL", help="threshold flavours of the cell")
    parser.add_argument("--jobs", type=int, default=4, help="ngspice runs at a time")
    parser.add_argument("--fit-only", action="store_true", help="fit the points of an earlier run")
    arguments = parser.parse_args()

    if not arguments.fit_only and shutil.which("ngspice") is None:
        sys.exit("ngspice is not on PATH")
    cases = [(flavour, rising) for flavour in arguments.flavours.split(",") for rising in (1, 0)]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda case: characterise(arguments.build, *case, arguments.fit_only), cases))

    print(f"{'cell':28} {'data':5} {'tcq ps':>7} {'deepest':>7} {'tau ps':>7} {'T0 ps':>9} {'points':>6} "
          f"{'fit range ps':>16} {'rms ps':>6} {'offsets s':>17}")
    failed = False
    for cell, edge, normal_delay, deepest, bracket, result in results:
        line = f"{cell:28} {edge:5} {normal_delay:7.1f} {deepest:7.1f} "
        if result is None:
            failed = True
            print(line + f"no logarithmic region of 4 points {FIT_FROM:.0f} ps above tcq")
            continue
        print(line + f"{result['tau']:7.2f} {result['window'] * 1e12:9.3g} {result['points']:6d} "
              f"{result['delays'][0]:7.1f} to {result['delays'][1]:6.1f} {result['rms']:6.2f} "
              f"{result['distances'][0]:.1e} to {result['distances'][1]:.0e}")
    if failed:
        sys.exit("tau not measured for every case")


if __name__ == "__main__":
    main()
