"""Top pins in the abstract against PHY views and pin order (Pin order)."""

import argparse
import re
import sys

LANES = range(8)


def read_lef(path):
    """Macro size and, for each signal pin, its layer and first rectangle."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not shape:
            raise ValueError(f"{path}: pin {name} has no rectangle")
        pins[name] = (shape.group(1), *map(float, shape.groups()[1:]))
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(rect, width, height, tolerance=0.001):
    _, x0, y0, x1, y1 = rect
    if y1 >= height - tolerance:
        return "north"
    if y0 <= tolerance:
        return "south"
    if x0 <= tolerance:
        return "west"
    if x1 >= width - tolerance:
        return "east"
    return "inside"


def along(rect, edge):
    _, x0, y0, x1, y1 = rect
    return (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2


# Expected order, west to east
def lane_pins(write, strobe, read, enable, lane):
    return ([f"{write}[{8 * lane + bit}]" for bit in range(8)] + [f"{strobe}_{lane}"]
            + [f"{read}[{8 * lane + bit}]" for bit in range(8)] + [f"{enable}[{lane}]"])


def host_lane(lane):
    return lane_pins("host_wdata", "hwck", "host_rdata", "host_rdata_en", lane)


def channel_lane(channel, lane):
    return lane_pins(f"pc{channel}_wdata", f"rck{channel}", f"pc{channel}_rdata", f"pc{channel}_wdata_en", lane)


CHANNEL = [f"cmd_word[{bit}]" for bit in range(8)] + ["core_clk_mr", "core_clk_1n"] + \
    [f"cmd_word[{bit}]" for bit in range(8, 16)]
NORTH = sum((host_lane(lane) for lane in range(4)), []) + CHANNEL + sum((host_lane(lane) for lane in range(4, 8)), [])
SOUTH_PC0 = sum((channel_lane(0, lane) for lane in LANES), [])
SOUTH_PC1 = sum((channel_lane(1, lane) for lane in LANES), [])


def first_difference(found, expected):
    if len(found) != len(expected):
        return f"{len(found)} pins where {len(expected)} belong"
    astray = [index for index, (have, want) in enumerate(zip(found, expected)) if have != want]
    if not astray:
        return ""
    index = astray[0]
    return f"{len(astray)} pins out of order, first at position {index}: {found[index]} where {expected[index]} belongs"


def check(path):
    width, height, pins = read_lef(path)
    results = []

    def judge(item, failure, detail):
        results.append(("FAIL" if failure else "PASS", item, failure or detail))

    edges = {}
    for name, rect in pins.items():
        edges.setdefault(edge_of(rect, width, height), []).append(name)
    for edge in edges:
        edges[edge].sort(key=lambda name: along(pins[name], edge))

    # Edges
    wanted = {name: "north" for name in NORTH}
    wanted.update({name: "south" for name in SOUTH_PC0 + SOUTH_PC1})
    missing = sorted(set(wanted) - set(pins))
    judge("pins/present", f"missing {len(missing)}: {' '.join(missing[:6])}" if missing else "",
          f"{len(pins)} signal pins, {len(wanted)} of them toward the PHYs")
    for edge in ("north", "south", "west"):
        astray = [name for name in pins if wanted.get(name, "west") == edge and edge_of(pins[name], width, height) != edge]
        judge(f"edge/{edge}", f"{len(astray)} pins elsewhere: " + " ".join(
            f"{name} ({edge_of(pins[name], width, height)})" for name in astray[:6]) if astray else "",
            f"{sum(1 for name in pins if wanted.get(name, 'west') == edge)} pins")
    strays = edges.get("east", []) + edges.get("inside", [])
    judge("edge/east", f"{len(strays)} pins on the east edge or inside: {' '.join(strays[:6])}" if strays else "",
          "no pins")

    # Order along the PHY edges
    north = [name for name in edges.get("north", []) if name in wanted]
    judge("order/north", first_difference(north, NORTH), "host lanes 0 to 3, channel, lanes 4 to 7")
    south = [name for name in edges.get("south", []) if name in wanted]
    judge("order/south", first_difference(south, SOUTH_PC0 + SOUTH_PC1), "PC0 lanes 0 to 7, then PC1 lanes 0 to 7")
    centre = width / 2
    crossed = [name for name in SOUTH_PC0 if name in pins and along(pins[name], "south") > centre] + \
        [name for name in SOUTH_PC1 if name in pins and along(pins[name], "south") < centre]
    judge("order/halves", f"{len(crossed)} pins on the other channel's half: {' '.join(crossed[:6])}" if crossed else "",
          f"PC0 west and PC1 east of x = {centre:.3f} um")

    for status, item, text in results:
        print(f"{status}  {item}: {text}")
    failed = sum(1 for status, _, _ in results if status == "FAIL")
    print(f"{len(results) - failed} passed, {failed} failed")
    return failed == 0


def swap(source, target, first, second):
    """Writes a copy of the LEF in which two pins trade their shapes."""
    text = open(source).read()
    bodies = {}
    for name in (first, second):
        match = re.search(rf"^(\s*PIN\s+{re.escape(name)}\s*\n)(.*?)(^\s*END\s+{re.escape(name)}\s*$)", text, re.M | re.S)
        if not match:
            sys.exit(f"{source}: no pin {name}")
        bodies[name] = match
    first_match, second_match = sorted(bodies.values(), key=lambda match: match.start())
    text = (text[:first_match.start(2)] + second_match.group(2) + text[first_match.end(2):second_match.start(2)]
            + first_match.group(2) + text[second_match.end(2):])
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    judge = commands.add_parser("check")
    judge.add_argument("lef")
    swapper = commands.add_parser("swap")
    swapper.add_argument("lef")
    swapper.add_argument("out")
    swapper.add_argument("first")
    swapper.add_argument("second")
    args = parser.parse_args()
    if args.command == "swap":
        swap(args.lef, args.out, args.first, args.second)
        return 0
    try:
        return 0 if check(args.lef) else 1
    except (OSError, ValueError) as error:
        print(f"FAIL  lef: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
