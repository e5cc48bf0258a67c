"""Connectivity of a placed DEF, and a Verilog netlist written from it."""

import re
from collections import defaultdict

BIT = re.compile(r"^(.*)\[(\d+)\]$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(text, keyword):
    start = re.search(r"^%s \d+ ;" % keyword, text, re.M)
    if not start:
        return []
    end = text.index("END %s" % keyword, start.end())
    body = text[start.end():end]
    return [entry.strip() for entry in body.split(";") if entry.strip().startswith("-")]


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.name = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
        self.ports = {}
        self.masters = {}
        self.nets = defaultdict(list)
        self.pins = {}
        self.points = {}
        for entry in section(text, "PINS"):
            fields = entry.split()
            direction = re.search(r"DIRECTION (\w+)", entry)
            use = re.search(r"USE (\w+)", entry)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            self.ports[unescape(fields[1])] = direction.group(1) if direction else "INPUT"
        for entry in section(text, "COMPONENTS"):
            fields = entry.split()
            self.masters[unescape(fields[1])] = fields[2]
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
            if place:
                self.points[unescape(fields[1])] = (int(place.group(1)), int(place.group(2)))
        for entry in section(text, "NETS"):
            head = entry.split("+")[0]
            name = unescape(head.split()[1])
            for owner, pin in CONNECTION.findall(head):
                owner = unescape(owner)
                pin = unescape(pin)
                if owner == "PIN":
                    self.nets[name].append(("PIN", pin))
                    self.pins[("PIN", pin)] = name
                else:
                    self.nets[name].append((owner, pin))
                    self.pins[(owner, pin)] = name

    def net_of(self, owner, pin):
        return self.pins.get((owner, pin))


def lef_buses(paths):
    """Widths of the bus pins of each macro in LEF files."""
    buses = defaultdict(dict)
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif len(fields) >= 2 and fields[0] == "PIN" and macro:
                match = BIT.match(unescape(fields[1]))
                if match:
                    bus, index = match.group(1), int(match.group(2))
                    buses[macro][bus] = max(buses[macro].get(bus, 0), index + 1)
    return buses


def port_buses(design):
    buses = {}
    for port in design.ports:
        match = BIT.match(port)
        if match:
            bus, index = match.group(1), int(match.group(2))
            buses[bus] = max(buses.get(bus, 0), index + 1)
    return buses


def identifier(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def write_verilog(design, path, buses, skip_masters=()):
    """Writes the design as one module of cell and macro instances.

    buses maps a master to the widths of its bus pins. Instances that no net touches, such
    as taps and fill, are left out.
    """
    port_widths = port_buses(design)
    scalars = [port for port in design.ports if not BIT.match(port)]
    names = scalars + sorted(port_widths)
    lines = ["module %s (%s);" % (design.name, ", ".join(identifier(name) for name in names))]
    for port in scalars:
        lines.append("  %s %s;" % (design.ports[port].lower(), identifier(port)))
    for bus, width in sorted(port_widths.items()):
        direction = design.ports["%s[0]" % bus].lower()
        lines.append("  %s [%d:0] %s;" % (direction, width - 1, identifier(bus)))

    # nets named as a scalar port are that port
    reference = {}
    for net, connections in design.nets.items():
        if net in scalars:
            reference[net] = identifier(net)
        else:
            reference[net] = identifier("n:" + net)
            lines.append("  wire %s;" % reference[net])
        for owner, port in connections:
            if owner != "PIN" or port == net and net in scalars:
                continue
            match = BIT.match(port)
            target = "%s[%s]" % (identifier(match.group(1)), match.group(2)) if match else identifier(port)
            if design.ports[port] == "INPUT":
                lines.append("  assign %s = %s;" % (reference[net], target))
            else:
                lines.append("  assign %s = %s;" % (target, reference[net]))

    pins = defaultdict(dict)
    for net, connections in design.nets.items():
        for owner, pin in connections:
            if owner != "PIN":
                pins[owner][pin] = reference[net]
    spare = 0
    for inst in sorted(pins):
        master = design.masters[inst]
        if master in skip_masters:
            continue
        widths = buses.get(master, {})
        connections = []
        grouped = defaultdict(dict)
        for pin, expression in sorted(pins[inst].items()):
            match = BIT.match(pin)
            if match and match.group(1) in widths:
                grouped[match.group(1)][int(match.group(2))] = expression
            else:
                connections.append(".%s(%s)" % (identifier(pin), expression))
        for bus, bits in sorted(grouped.items()):
            parts = []
            for index in reversed(range(widths[bus])):
                if index in bits:
                    parts.append(bits[index])
                else:
                    spare += 1
                    wire = identifier("unconnected:%d" % spare)
                    lines.append("  wire %s;" % wire)
                    parts.append(wire)
            connections.append(".%s({%s})" % (identifier(bus), ", ".join(parts)))
        lines.append("  %s %s (%s);" % (master, identifier(inst), ", ".join(connections)))
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
