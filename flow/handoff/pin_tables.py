"""Pin order tables of the lane and the top, in reStructuredText, from their LEF abstracts."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
from pins import along, edge_of, read_lef  # noqa: E402

EDGES = ("north", "south", "west", "east")


def split(name):
    """Bus name and bit, or the name alone."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(names, pins, edge):
    """Consecutive bits of one bus on one layer, as (label, layer, first, last)."""
    groups = []
    for name in names:
        bus, bit = split(name)
        layer = pins[name][0]
        position = along(pins[name], edge)
        last = groups[-1] if groups else None
        if (last and bit is not None and last["bus"] == bus and last["layer"] == layer
                and last["bits"][-1] is not None and abs(bit - last["bits"][-1]) == 1
                and (len(last["bits"]) == 1 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2])):
            last["bits"].append(bit)
            last["end"] = position
        else:
            groups.append({"bus": bus, "bits": [bit], "layer": layer, "start": position, "end": position})
    rows = []
    for group in groups:
        bits = group["bits"]
        if bits[0] is None:
            label = group["bus"]
        elif len(bits) == 1:
            label = f"{group['bus']}[{bits[0]}]"
        else:
            label = f"{group['bus']}[{bits[0]}] to [{bits[-1]}]"
        rows.append((label, group["layer"], group["start"], group["end"], len(bits)))
    return rows


def spans(names, pins, edge):
    """Each bus as one row: its layers and the stretch of edge that it takes."""
    groups = {}
    for name in names:
        bus, _ = split(name)
        group = groups.setdefault(bus, {"layers": set(), "positions": []})
        group["layers"].add(pins[name][0])
        group["positions"].append(along(pins[name], edge))
    rows = [(bus, " ".join(sorted(group["layers"])), min(group["positions"]), max(group["positions"]),
             len(group["positions"])) for bus, group in groups.items()]
    return sorted(rows, key=lambda row: row[2])


def table(rows, heading):
    header = ("pins", "layer", "from (um)", "to (um)", "count")
    cells = [header] + [(label, layer, f"{start:.3f}", f"{end:.3f}", str(count))
                        for label, layer, start, end, count in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [heading, "~" * len(heading), "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule, ""]


def level(path, title, lines):
    width, height, pins = read_lef(path)
    macro = re.search(r"^MACRO\s+(\S+)", open(path).read(), re.M).group(1)
    lines += [title, "-" * len(title), "",
              f"``{macro}`` is {width:.3f} x {height:.3f} um. Positions are the centre of each pin along its",
              "edge, from the west or the south corner. On the north and south edges a row is a run of",
              "consecutive bits in place order. On the west edge the pin placer chose the order, so a row",
              "gives the stretch that one bus takes, and the LEF gives each pin.", ""]
    edges = {}
    for name in pins:
        edges.setdefault(edge_of(pins[name], width, height), []).append(name)
    for edge in EDGES + ("inside",):
        names = sorted(edges.get(edge, []), key=lambda name: along(pins[name], edge))
        if not names:
            continue
        if edge in ("north", "south"):
            lines += table(runs(names, pins, edge), f"{edge.capitalize()} edge, west to east")
        else:
            lines += table(spans(names, pins, edge), f"{edge.capitalize()} edge, by bus, south to north")


def main():
    lane_lef, top_lef = sys.argv[1:3]
    lines = [".. Written by flow/handoff/pin_tables.py from the hand-off LEF abstracts (make pin-tables).",
             "   Edit the generator or the layout, not this file.", ""]
    level(lane_lef, "Lane pins as built", lines)
    level(top_lef, "Top pins as built", lines)
    sys.stdout.write("\n".join(lines))


if __name__ == "__main__":
    main()
