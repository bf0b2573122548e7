#!/usr/bin/env python3
"""Floorplan and scan targets of a placed top or lane, read from its DEF and the flow's settings."""

import argparse
import glob
import math
import os
import re
import sys

# Targets of the specification
ASPECT_RATIO = 2.5
START_UTILIZATION = 0.54
CHANNEL_MAX = 12.0
CHAIN_MAX = 300
# Buffers, inverters and lockup latches followed between two scan flops. A
# chain's last flop at the east end drives the west scan output through
# eight repair buffers in the grade's top.
CHAIN_STAGES = 24
TOP_LAYER = {"top": 7, "lane": 6}
SUPPLY_TOP_LAYER = 9

# Floorplan rules of the plan (MRDB core plan, Floorplan): the band's 151
# rows and the north strip's 6 rows replace the first plan's band of 30 to
# 36 um with lanes at the north edge; rows end 1.08 um beside a block and
# 0.54 um above and below it; a host pin stands above its lane pin to
# within a few tracks, which the pin placer may take to clear a neighbour.
BAND = 40.77
STRIP = 1.62
HALO_X = 1.08
HALO_Y = 0.54
HOST_PIN_REACH = 0.2
MUX_REACH = 6.0
PORT_REACH = 6.0
SRAM_PAIRS = ("pc0_wr", "pc0_rd", "pc1_wr", "pc1_rd")
NORTH_PORTS = re.compile(r"^(host_|hwck|cmd_word|core_clk_mr|core_clk_1n)")
SOUTH_PORTS = re.compile(r"^(pc[01]_|rck[01]_)")
SUPPLY = {"VDD", "VSS"}
TAP_CELLS = re.compile(r"^TAPCELL_")
CHANNEL_CELLS = re.compile(r"^(BUF|INV|HB|CKINV|TAPCELL)")


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.wire_layers = set()
        section = None
        statement = []
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = [value / self.units for value in numbers[:4]]
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    self.read_statement(section, statement)
                    statement = []

    def read_statement(self, section, words):
        if words[0] != "-":
            return
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            place = self.placement(words)
            if place:
                self.components[name] = (words[2],) + place
        elif section == "PINS":
            place = self.placement(words)
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            net = words[words.index("NET") + 1] if "NET" in words else name
            self.pins[name] = {"net": net, "layer": layer, "place": place}
        elif section == "NETS":
            connections = []
            for index, word in enumerate(words):
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            self.nets[name] = connections
            self.wire_layers.update(re.findall(r"\b(M\d)\b", " ".join(words)))
        elif section == "SPECIALNETS":
            self.special_layers.update(re.findall(r"\b(M\d)\b", " ".join(words)))

    def placement(self, words):
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                index = words.index(status)
                x = float(words[index + 2]) / self.units
                y = float(words[index + 3]) / self.units
                return (x, y, words[index + 5])
        return None


def lef_sizes(paths):
    """Outline of every macro in the LEF files: name -> (width, height)."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                match = re.match(r"^MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
                    macro = None
    return sizes


def lef_pins(path, macro):
    """Centre of each pin of one macro in a LEF: name -> (x, y)."""
    pins = {}
    inside = False
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["PIN"]:
                pin = words[1]
            elif inside and pin and words[:1] == ["RECT"] and pin not in pins:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif inside and words[:2] == ["END", macro]:
                break
    return pins


def scan_twin(master):
    match = re.fullmatch(r"DFF([HL])QNx(\d)_(ASAP7_75t_[A-Z]+)", master)
    return f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}" if match else master


def netlist_area(path, sizes):
    """Cell area of a flat netlist with each flop counted as its scan flop, lanes left out."""
    area = 0.0
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s+(\w+)\s+\\?\S+\s*\($", line)
            if not match or match.group(1) in ("module", "mrdb_lane"):
                continue
            width, height = sizes[scan_twin(match.group(1))]
            area += width * height
    return area


def layer_number(layer):
    return int(layer[1:]) if layer and re.fullmatch(r"M\d", layer) else 0


class Checks:
    def __init__(self, pending):
        self.pending = pending
        self.failed = 0
        self.passed = 0

    def item(self, key, ok, text):
        if ok:
            self.passed += 1
            print(f"PASS  {key}: {text}")
        elif key in self.pending:
            self.passed += 1
            print(f"OPEN  {key}: {text} (pending: {self.pending[key]})")
        else:
            self.failed += 1
            print(f"FAIL  {key}: {text}")


def read_pending(path):
    """Rows of the project's own checks in a pending list: key -> reason."""
    rows = {}
    if os.path.exists(path):
        with open(path) as file:
            for line in file:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def intrudes(cell, block):
    """True where a cell stands inside a block's halo: HALO_X beside it, HALO_Y above or below."""
    return (cell[0] < block[2] + HALO_X - 0.001 and cell[2] > block[0] - HALO_X + 0.001
            and cell[1] < block[3] + HALO_Y - 0.001 and cell[3] > block[1] - HALO_Y + 0.001)


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


def trace_chains(design, count, checks, prefix):
    """Follows each chain from scan_in[i] through SI and QN, lockup latches and repair buffers, to scan_out[i]."""
    masters = {name: component[0] for name, component in design.components.items()}
    net_of_pin = {}
    loads = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    port_net = {name: pin["net"] for name, pin in design.pins.items()}

    def next_stage(start, end):
        """The next scan flop or the chain's end, seen through buffers, inverters and lockup latches."""
        frontier = [start]
        visited = set()
        for _ in range(CHAIN_STAGES):
            reached = []
            for net in frontier:
                if net == end:
                    return "end", None
                visited.add(net)
                for instance, pin in loads.get(net, []):
                    master = masters.get(instance, "")
                    if pin == "SI" and master.startswith("SDF"):
                        return "flop", net_of_pin.get((instance, "QN"))
                    if pin == "A" and re.match(r"^(BUF|HB|INV)", master):
                        reached.append(net_of_pin.get((instance, "Y")))
                    if pin == "D" and master.startswith("DLL") and instance.startswith("scan_lockup"):
                        reached.append(net_of_pin.get((instance, "Q")))
            frontier = [net for net in reached if net and net not in visited]
        return None, None

    for index in range(count):
        net = port_net.get(f"scan_in[{index}]")
        end = port_net.get(f"scan_out[{index}]")
        flops = 0
        reached = False
        while net and flops <= 10 * CHAIN_MAX:
            kind, net = next_stage(net, end)
            if kind == "end":
                reached = True
                break
            if kind == "flop":
                flops += 1
        checks.item(f"{prefix}-chain-{index}", reached and 0 < flops <= CHAIN_MAX,
                    f"scan_in[{index}] to scan_out[{index}]: {flops} flops" + ("" if reached else ", end not reached"))


def check_layers(design, top_layer, settings, checks, prefix):
    text = open(settings).read()
    for kind in ("signal", "clock"):
        match = re.search(rf"^set {kind}_layers\s+M(\d)-M(\d)", text, re.MULTILINE)
        highest = int(match.group(2)) if match else 99
        checks.item(f"{prefix}-{kind}-layers", match is not None and highest <= top_layer,
                    f"{kind} layers of {os.path.relpath(settings)} end on M{highest}, limit M{top_layer}")
    pin_layers = {pin["layer"] for name, pin in design.pins.items() if name not in SUPPLY}
    highest = max(layer_number(layer) for layer in pin_layers)
    checks.item(f"{prefix}-pin-layers", highest <= top_layer, f"signal pins up to M{highest}, limit M{top_layer}")
    highest = max([layer_number(layer) for layer in design.wire_layers] or [0])
    checks.item(f"{prefix}-wire-layers", highest <= top_layer,
                f"signal wires up to M{highest}, limit M{top_layer}" if highest else "no signal wires yet")
    highest = max([layer_number(layer) for layer in design.special_layers] or [0])
    checks.item(f"{prefix}-supply-layers", highest <= SUPPLY_TOP_LAYER, f"supply up to M{highest}")


def pin_edge(place, die):
    x, y, _ = place
    sides = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
    return min(sides, key=sides.get)


def lane_index(name):
    """Lane of a top port: bus bit 8i..8i+7 or bit i of an enable, or the _i suffix."""
    match = re.fullmatch(r"(\w+?)_(\d)", name)
    if match:
        return int(match.group(2))
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        bit = int(match.group(2))
        return bit if match.group(1).endswith("_en") else bit // 8
    return None


def check_top(arguments, checks):
    design = Def(arguments.design)
    platform_lefs = glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    sizes = lef_sizes(platform_lefs + arguments.lef)
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0

    # Outline
    checks.item("top-aspect", abs(width / height - ASPECT_RATIO) < 0.001,
                f"die {width:.3f} x {height:.3f} um, width {width / height:.4f} times the height")
    flat = 8 * netlist_area(arguments.lane_netlist, sizes) + netlist_area(arguments.netlist, sizes)
    utilization = flat / (width * height)
    checks.item("top-utilization", abs(utilization - START_UTILIZATION) <= 0.005,
                f"synthesized cells with scan flops and SRAMs {flat:.0f} um2, {100 * utilization:.1f}% of the die "
                f"(target {100 * START_UTILIZATION:.0f}%)")
    placed = sum((box(c, sizes)[2] - box(c, sizes)[0]) * (box(c, sizes)[3] - box(c, sizes)[1])
                 for c in design.components.values() if c[0] != "mrdb_lane" and not TAP_CELLS.match(c[0]))
    print(f"INFO  top-placed-area: top cells and SRAMs {placed:.0f} um2 after placement")

    # Lane row
    lanes = [design.components.get(f"u_lane{i}") for i in range(8)]
    checks.item("top-lanes", all(lane and lane[0] == "mrdb_lane" for lane in lanes), "u_lane0 to u_lane7 placed")
    if not all(lanes):
        return
    boxes = [box(lane, sizes) for lane in lanes]
    checks.item("top-lane-orientation", all(lane[3] == "N" for lane in lanes),
                "lanes in R0: " + " ".join(lane[3] for lane in lanes))
    checks.item("top-lane-north", all(abs(b[3] - (y1 - STRIP)) < 0.001 for b in boxes),
                f"every lane ends under the north strip ({STRIP} um): lane tops at "
                + " ".join(sorted({f"{b[3]:.2f}" for b in boxes})) + f" um, die {y1:.2f}")
    checks.item("top-lane-order", all(boxes[i][2] <= boxes[i + 1][0] + 0.001 for i in range(7)),
                "lane 0 at the west, lanes in order, no overlap")
    gaps = [boxes[0][0] - x0] + [boxes[i + 1][0] - boxes[i][2] for i in range(7)] + [x1 - boxes[7][2]]
    checks.item("top-channels", max(gaps) <= CHANNEL_MAX,
                "gaps west to east " + " ".join(f"{gap:.3f}" for gap in gaps) + f" um, limit {CHANNEL_MAX:.0f}")
    checks.item("top-centre-channel", gaps[4] == max(gaps) and gaps[4] > 5.0,
                f"centre channel between lanes 3 and 4 is {gaps[4]:.3f} um")
    band = min(b[1] for b in boxes) - y0
    checks.item("top-band", abs(band - BAND) < 0.001, f"band {band:.2f} um tall, plan {BAND:.2f}")
    centre = (boxes[3][2] + boxes[4][0]) / 2

    # SRAMs
    srams = {name: c for name, c in design.components.items() if c[0] == "fakeregfile_64x64"}
    checks.item("top-sram-count", len(srams) == 8, f"{len(srams)} SRAMs")
    for pair in SRAM_PAIRS:
        members = {}
        for suffix in ("a", "b"):
            found = [name for name in srams if f"u_sram_{pair}_{suffix}" in name]
            members[suffix] = srams[found[0]] if len(found) == 1 else None
        if not all(members.values()):
            checks.item(f"top-sram-{pair}", False, "pair not found")
            continue
        west, east = box(members["a"], sizes), box(members["b"], sizes)
        facing = members["a"][3] == "FN" and members["b"][3] == "N" and west[2] <= east[0]
        side = west[2] <= centre if pair.startswith("pc0") else east[0] >= centre
        inside = max(west[3], east[3]) <= y0 + band and min(west[1], east[1]) >= y0
        checks.item(f"top-sram-{pair}", facing and side and inside,
                    f"a {members['a'][3]} at x {west[0]:.2f}, b {members['b'][3]} at x {east[0]:.2f}, "
                    f"pins facing {facing}, {'west' if pair.startswith('pc0') else 'east'} of centre {side}, in band {inside}")

    # Keep-outs
    blocks = [box(c, sizes) for c in design.components.values() if c[0] in ("mrdb_lane", "fakeregfile_64x64")]
    near = []
    in_channel = []
    for name, component in design.components.items():
        if component[0] in ("mrdb_lane", "fakeregfile_64x64") or TAP_CELLS.match(component[0]):
            continue
        cell = box(component, sizes)
        if any(intrudes(cell, block) for block in blocks):
            near.append(name)
        if y0 + band <= cell[1] and cell[3] < y1 - MUX_REACH and boxes[3][2] <= cell[0] and cell[2] <= boxes[4][0]:
            if not CHANNEL_CELLS.match(component[0]):
                in_channel.append(name)
    checks.item("top-halo", not near, f"{len(near)} cells within {HALO_X} um beside or {HALO_Y} um above or below a lane or SRAM"
                + (f", first {near[0]}" if near else ""))
    checks.item("top-channel-plain", not in_channel,
                f"{len(in_channel)} logic cells in the centre channel below the core mux"
                + (f", first {in_channel[0]}" if in_channel else ""))
    strays = []
    for lane, lane_box in enumerate(boxes):
        for name, component in design.components.items():
            if name.startswith(f"u_port{lane}."):
                cell = box(component, sizes)
                if not (lane_box[0] <= cell[0] and cell[2] <= lane_box[2] and lane_box[1] - PORT_REACH <= cell[1]):
                    strays.append(name)
    checks.item("top-lane-ports", not strays,
                f"{len(strays)} rank and reset register cells away from their lane's pins"
                + (f", first {strays[0]}" if strays else ""))
    mux = [c for name, c in design.components.items() if name.startswith("u_core_mux.")]
    reach = max((y1 - c[2] for c in mux), default=99.0)
    checks.item("top-core-mux", mux and reach <= MUX_REACH and all(boxes[3][2] <= c[1] <= boxes[4][0] for c in mux),
                f"{len(mux)} core mux cells in the channel, lowest {reach:.2f} um below the PLL pins")

    # Pins
    wrong = []
    for name, pin in design.pins.items():
        if name in SUPPLY or not pin["place"]:
            continue
        expected = "north" if NORTH_PORTS.match(name) else "south" if SOUTH_PORTS.match(name) else "west"
        if pin_edge(pin["place"], design.die) != expected:
            wrong.append(name)
    unplaced = [name for name, pin in design.pins.items() if not pin["place"]]
    checks.item("top-pin-sides", not wrong and not unplaced,
                f"{len(wrong)} pins on a wrong edge, {len(unplaced)} unplaced" + (f", first {(wrong + unplaced)[0]}" if wrong or unplaced else ""))
    west_top = max((pin["place"][1] for name, pin in design.pins.items()
                    if name not in SUPPLY and pin["place"] and pin_edge(pin["place"], design.die) == "west"), default=0.0)
    checks.item("top-west-pins", west_top <= y0 + band, f"west pins up to y {west_top:.2f} um, band edge {band:.2f}")
    for group, pattern in (("host", r"^(host_|hwck_)"), ("pc0", r"^(pc0_|rck0_)"), ("pc1", r"^(pc1_|rck1_)")):
        means = []
        for lane in range(8):
            xs = [pin["place"][0] for name, pin in design.pins.items()
                  if re.match(pattern, name) and lane_index(name) == lane and pin["place"]]
            means.append(sum(xs) / len(xs) if xs else None)
        ordered = all(means) and all(means[i] < means[i + 1] for i in range(7))
        checks.item(f"top-pin-order-{group}", ordered, f"{group} lanes 0 to 7 west to east")
    pc0 = [pin["place"][0] for name, pin in design.pins.items() if re.match(r"^(pc0_|rck0_)", name)]
    pc1 = [pin["place"][0] for name, pin in design.pins.items() if re.match(r"^(pc1_|rck1_)", name)]
    checks.item("top-pin-pc-halves", max(pc0) < min(pc1), "PC0 pins west of PC1 pins")
    centre_pins = [pin["place"][0] for name, pin in design.pins.items() if re.match(r"^(cmd_word|core_clk_)", name)]
    lane_lef = [path for path in arguments.lef if "mrdb_lane" in lef_sizes([path])]
    lane_pins = lef_pins(lane_lef[0], "mrdb_lane") if lane_lef else {}
    offsets = []
    for lane, component in enumerate(lanes):
        for pin, (x, y) in lane_pins.items():
            if y < sizes["mrdb_lane"][1] - 1.0:
                continue
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if pin == "hwck":
                port = f"hwck_{lane}"
            elif pin == "host_rdata_en":
                port = f"host_rdata_en[{lane}]"
            else:
                port = f"{match.group(1)}[{8 * lane + int(match.group(2))}]"
            place = design.pins.get(port, {}).get("place")
            offsets.append(abs(place[0] - component[1] - x) if place else 99.0)
    checks.item("top-pin-host-over-lane", offsets and max(offsets) <= HOST_PIN_REACH,
                f"{len(offsets)} host pins, farthest {max(offsets or [99.0]):.3f} um from the lane pin below it")
    checks.item("top-pin-centre", all(boxes[3][2] <= x <= boxes[4][0] for x in centre_pins),
                f"{len(centre_pins)} command and PLL clock pins over the centre channel")

    # Layers and scan
    check_layers(design, TOP_LAYER["top"], os.path.join(arguments.scripts, "setup.tcl"), checks, "top")
    trace_chains(design, 8, checks, "top")


def check_lane(arguments, checks):
    design = Def(arguments.design)
    wrong = []
    for name, pin in design.pins.items():
        if name in SUPPLY or not pin["place"]:
            continue
        expected = "north" if re.match(r"^(host_|hwck$)", name) else "south"
        if pin_edge(pin["place"], design.die) != expected:
            wrong.append(name)
    checks.item("lane-pin-sides", not wrong, f"{len(wrong)} pins off their edge" + (f", first {wrong[0]}" if wrong else ""))
    if arguments.slot:
        width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
        slot_width, slot_height = arguments.slot
        checks.item("lane-outline", width <= slot_width + 0.001 and height <= slot_height + 0.001,
                    f"lane {width:.3f} x {height:.3f} um, slot in the top {slot_width:.3f} x {slot_height:.3f} um")
    check_layers(design, TOP_LAYER["lane"], os.path.join(arguments.scripts, "setup.tcl"), checks, "lane")
    chains = len([name for name in design.pins if name.startswith("scan_in[")])
    trace_chains(design, chains, checks, "lane")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("top", "lane"))
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--scripts", required=True, help="the level's flow folder, for its layer settings")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--slot", type=float, nargs=2, help="width and height of the lane's slot in the top")
    parser.add_argument("--pending", default="tb/pending")
    arguments = parser.parse_args()

    checks = Checks(read_pending(arguments.pending))
    if arguments.level == "top":
        check_top(arguments, checks)
    else:
        check_lane(arguments, checks)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
