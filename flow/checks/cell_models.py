#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells, written from their Liberty functions."""

import argparse
import gzip
import re
import sys


def open_liberty(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def expression(text, state=None):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if state:
        text = re.sub(rf"\b{state[2]}\b", f"~{state[1]}", text)
    return text


def read_cells(paths):
    """Each cell as {pins: [(name, direction, function)], state: (kind, variable, complement, attributes)}."""
    cells = {}
    for path in paths:
        cell = pin = group = None
        depth = 0
        with open_liberty(path) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and depth == 1:
                    cell = {"pins": [], "state": None, "gate": False}
                    cells[match.group(1)] = cell
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell is not None and depth == 2:
                    pin = [match.group(1), None, None]
                    cell["pins"].append(pin)
                match = re.match(r"\s*(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
                if match and cell is not None:
                    group = {}
                    cell["state"] = (match.group(1), match.group(2), match.group(3), group)
                if cell is not None and "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
                match = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if match and cell is not None:
                    key, value = match.groups()
                    if depth == 3 and pin and key == "direction":
                        pin[1] = value.strip()
                    elif depth == 3 and pin and key == "function":
                        pin[2] = value.strip()
                    elif depth == 3 and group is not None and key != "power_down_function":
                        group[key] = value.strip()
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    pin = None
                    group = None
                if depth <= 1:
                    cell = None
    return cells


def module(name, cell):
    pins = [pin for pin in cell["pins"] if pin[1] in ("input", "output")]
    ports = ", ".join(f"{'output' if direction == 'output' else 'input'} wire {pin}" for pin, direction, _ in pins)
    lines = [f"module {name} ({ports});"]

    # Clock gates carry a state table that the functions leave out.
    if cell["gate"]:
        lines += ["  reg IQ;", "  always_latch if (!CLK) IQ = ENA | SE;", "  assign GCLK = CLK & IQ;", "endmodule"]
        return lines

    if cell["state"]:
        kind, variable, _, group = cell["state"]
        lines.append(f"  reg {variable};")
        if kind == "ff":
            clock = group["clocked_on"]
            edge = "negedge" if clock.startswith("!") else "posedge"
            events = [f"{edge} {clock.lstrip('!')}"]
            body = f"{variable} <= {expression(group['next_state'])};"
            for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
                if key in group:
                    lines.append(f"  wire {key}_active = {expression(group[key])};")
                    events.insert(0, f"posedge {key}_active")
                    body = f"if ({key}_active) {variable} <= {value}; else {body}"
            lines.append(f"  always @({' or '.join(events)}) {body}")
        else:
            lines.append(f"  always_latch if ({expression(group['enable'])}) {variable} = {expression(group['data_in'])};")
    for pin, direction, function in pins:
        if direction == "output" and function:
            text = expression(function, cell["state"])
            lines.append(f"  assign {pin} = {text};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    cells = read_cells(arguments.liberty)
    if not cells:
        print("FAIL  no cells read")
        return 1
    with open(arguments.output, "w") as file:
        file.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            file.write("\n".join(module(name, cells[name])) + "\n")
    print(f"{len(cells)} cell models written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
