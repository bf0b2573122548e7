#!/usr/bin/env python3
"""Changed register cones between two flat netlists, as a patch for the layout.

Both netlists come from the same synthesis script: the release's and the
patched RTL's. A register's cone is the logic from its data pin back to
registers and ports. Cones are compared by their structure, with registers
and ports by name, since gate and net names differ between runs. The new
netlist's cells of every changed cone are written as a Tcl patch that the
ECO stage applies to the routed database.
"""

import argparse
import fnmatch
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        parts = text[1:].split()
        name = parts[0]
        if len(parts) > 1:
            name += parts[1]
        return name
    return text.replace(" ", "")


def read_netlist(path):
    ports = {}
    cells = {}
    current = None
    body = []
    for line in open(path):
        stripped = line.strip()
        if current is None:
            for direction in ("input", "output"):
                if stripped.startswith(direction + " "):
                    match = re.match(direction + r"\s+(\[(\d+):(\d+)\]\s+)?(\S+);", stripped)
                    name = match.group(4)
                    if match.group(1):
                        high, low = int(match.group(2)), int(match.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = direction
                    else:
                        ports[name] = direction
            match = INSTANCE.match(line.rstrip("\n"))
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = (match.group(1), match.group(2).lstrip("\\"))
                body = []
            continue
        body.append(stripped)
        if stripped.endswith(");"):
            text = " ".join(body)
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(text) if net}
            cells[current[1]] = (current[0], pins)
            current = None
    return ports, cells


def register_key(name):
    """A register's name without the synthesis cell suffix ($_SDFF_PP0_ and the like)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
        self.registers = {register_key(name): name for name, (master, _) in self.cells.items()
                          if SEQUENTIAL.match(master)}
        self.outputs = outputs
        self.memo = {}

    def boundary(self, net):
        """Registers, ports and undriven nets end a cone."""
        if net in self.ports and self.ports[net] == "input":
            return f"port {net}"
        if net not in self.driver:
            return f"open {net}"
        cell, pin = self.driver[net]
        if SEQUENTIAL.match(self.cells[cell][0]):
            return f"register {register_key(cell)} {pin}"
        return None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = "loop"
        end = self.boundary(net)
        if end is None:
            cell, pin = self.driver[net]
            master, pins = self.cells[cell]
            inputs = sorted((p, n) for p, n in pins.items() if p not in self.outputs.get(master, ()))
            text = f"{master}.{pin}(" + ",".join(f"{p}={self.signature(n)}" for p, n in inputs) + ")"
        else:
            text = end
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest

    def cone(self, net, cells, leaves):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            end = self.boundary(net)
            if end is not None:
                leaves[net] = end
                continue
            cell, _ = self.driver[net]
            cells.add(cell)
            master, pins = self.cells[cell]
            for pin, input_net in pins.items():
                if pin not in self.outputs.get(master, ()):
                    stack.append(input_net)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--registers", action="append", required=True,
                        help="registers that the RTL patch changes (glob on the register's name)")
    parser.add_argument("--new-registers", action="append", default=[],
                        help="registers that only the patched RTL has (glob); they are added with their cones")
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)

    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    unexpected = [key for key in added if not any(fnmatch.fnmatchcase(key, pattern) for pattern in args.new_registers)]
    if unexpected or removed:
        sys.exit(f"eco_cones: registers differ: added {unexpected[:10]}, removed {removed[:10]}")
    if args.new_registers and not added:
        sys.exit("eco_cones: no new register matches " + " ".join(args.new_registers))
    if set(old.ports) != set(new.ports):
        sys.exit("eco_cones: ports differ")

    # Changed cones
    changed = []
    selected = [key for key in sorted(new.registers)
                if any(fnmatch.fnmatchcase(key, pattern) for pattern in args.registers)]
    for key in selected:
        if key in added:
            continue
        old_cell = old.cells[old.registers[key]]
        new_cell = new.cells[new.registers[key]]
        for pin in sorted(new_cell[1]):
            if pin in outputs.get(new_cell[0], ()) or pin == "CLK":
                continue
            old_net = old_cell[1].get(pin)
            new_net = new_cell[1][pin]
            if old_net is None or old.signature(old_net) != new.signature(new_net):
                changed.append((key, pin, new_net))
    if not changed and not added:
        sys.exit("eco_cones: no cone differs")
    unselected = [key for key in new.registers if key not in selected and key not in added
                  and new.signature(new.cells[new.registers[key]][1].get("D", "")) !=
                  old.signature(old.cells[old.registers[key]][1].get("D", ""))]

    # New cells and the nets that join them to the layout
    cells = set()
    leaves = {}
    for _, _, net in changed:
        new.cone(net, cells, leaves)

    # A new register takes its clock from an old register of the same unit
    # on the same clock net, so that it joins that register's leaf of the
    # routed tree.
    clock_of = {}
    for key in added:
        name = new.registers[key]
        master, pins = new.cells[name]
        unit = key.split(".")[0]
        neighbours = sorted(other for other in old.registers if other.split(".")[0] == unit
                            and new.cells[new.registers[other]][1].get("CLK") == pins.get("CLK"))
        if not neighbours:
            sys.exit(f"eco_cones: no register of {unit} shares the clock of {key}")
        clock_of[name] = old.registers[neighbours[0]]
        cells.add(name)
        for pin, net in pins.items():
            if pin != "CLK" and pin not in outputs.get(master, ()):
                new.cone(net, cells, leaves)
    new_outputs = set()
    for name in clock_of:
        master, pins = new.cells[name]
        new_outputs.update(net for pin, net in pins.items() if pin in outputs.get(master, ()))
    cell_names = {cell: f"{args.prefix}cell_{index}" for index, cell in enumerate(sorted(set(cells) - set(clock_of)))}
    # The layout keeps a register's bus brackets escaped, as the netlist
    # reader stored them. A name given without the escapes is written to the
    # DEF as a bus bit, and no longer matches its extracted nets.
    cell_names.update({name: "{" + name.replace("[", "\\[").replace("]", "\\]") + "}" for name in clock_of})
    net_names = {}
    for cell in sorted(cells):
        master, pins = new.cells[cell]
        for pin, net in pins.items():
            if cell in clock_of and pin == "CLK":
                continue
            if (net not in leaves or net in new_outputs) and net not in net_names:
                net_names[net] = f"{args.prefix}net_{len(net_names)}"

    def reference(net):
        if net in new_outputs:
            return ["net", net_names[net]]
        if net in leaves:
            kind, *rest = leaves[net].split()
            if kind == "register":
                return ["register", old.registers[rest[0]], rest[1]]
            if kind == "port":
                return ["port", rest[0]]
            sys.exit(f"eco_cones: cone reaches an undriven net {net}")
        return ["net", net_names[net]]

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/mrdb_lane/eco_cones.py from {args.old} and {args.new}\n")
        out.write(f"# {len(changed)} register pins with a new cone, {len(cells)} cells\n")
        out.write("set eco_roots {\n")
        for key, pin, net in changed:
            out.write(f"  {{{{{old.registers[key]}}} {pin} {{{' '.join(reference(net))}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for cell in sorted(cells):
            master, pins = new.cells[cell]
            connections = " ".join(
                f"{{{pin} {{clock {{{clock_of[cell]}}}}}}}" if cell in clock_of and pin == "CLK"
                else f"{{{pin} {{{' '.join(reference(net))}}}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{cell_names[cell]} {master} {{{connections}}}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(changed)} register pins changed, {len(clock_of)} registers added, {len(cells)} cells, "
          f"{len(net_names)} new nets, {len(leaves)} leaves")
    print(f"eco_cones: {len(unselected)} other registers whose cone synthesis mapped differently are kept; "
          "equivalence with the new netlist proves them")
    for key, pin, _ in changed:
        print(f"  {old.registers[key]} {pin}")
    for name, neighbour in sorted(clock_of.items()):
        print(f"  {name} added, clocked as {neighbour}")


if __name__ == "__main__":
    main()
