"""Connectivity of a flat gate-level Verilog netlist as written by the layout flow."""

import re

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def bits(expression, width):
    """Nets of a port connection, bit 0 first."""
    expression = expression.strip()
    if expression.startswith("{"):
        items = [item for item in expression[1:-1].split(",")]
        return [net_name(item) for item in reversed(items)]
    return [net_name(expression)] if width == 1 else [f"{net_name(expression)}[{bit}]" for bit in range(width)]


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.aliases = []
        with open(path) as file:
            text = file.read()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("wire", "endmodule")):
                continue
            match = DECLARATION.match(statement)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high else 1
                self.ports[name] = (direction, width)
                continue
            match = ASSIGN.match(statement)
            if match:
                self.aliases.append((net_name(match.group(1)), net_name(match.group(2))))
                continue
            match = INSTANCE.match(statement)
            if match:
                master, name, connections = match.groups()
                pins = {pin: expression for pin, expression in CONNECTION.findall(connections)}
                self.instances[net_name(name)] = (master, pins)

    def port_bit(self, name, bit):
        return name if self.ports[name][1] == 1 else f"{name}[{bit}]"

    def loads(self):
        """net -> [(instance, pin, bit)] for every connection, with aliases as their own kind."""
        table = {}
        for instance, (master, pins) in self.instances.items():
            for pin, expression in pins.items():
                for bit, net in enumerate(bits(expression, len(expression.split(",")) if "{" in expression else 1)):
                    table.setdefault(net, []).append((instance, pin, bit))
        for target, source in self.aliases:
            table.setdefault(source, []).append(("assign", target, 0))
        return table

    def net_at(self, instance, pin, bit=0):
        expression = self.instances[instance][1].get(pin)
        if expression is None:
            return None
        nets = bits(expression, len(expression.split(",")) if "{" in expression else 1)
        return nets[bit] if bit < len(nets) else None
