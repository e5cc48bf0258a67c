#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# liberty reader
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    try:
        with open(path) as handle:
            items = list(tokens(handle.read()))
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    position = 0

    def statement(parent):
        nonlocal position
        name = items[position]
        position += 1
        if items[position] == ":":
            value = items[position + 1]
            position += 2
            if items[position] == ";":
                position += 1
            parent.attributes[name] = value.strip('"')
            return
        if items[position] != "(":
            raise CheckError("%s: unexpected '%s' after '%s'" % (path, items[position], name))
        position += 1
        args = []
        while items[position] != ")":
            if items[position] != ",":
                args.append(items[position].strip('"'))
            position += 1
        position += 1
        if items[position] == "{":
            position += 1
            group = Group(name, args)
            while items[position] != "}":
                statement(group)
            position += 1
            parent.children.append(group)
        else:
            if items[position] == ";":
                position += 1
            parent.attributes.setdefault(name, args)

    root = Group("root", [])
    try:
        while position < len(items):
            statement(root)
    except IndexError:
        raise CheckError("%s ends inside a group" % path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError("%s holds %d libraries, expected one" % (path, len(libraries)))
    return libraries[0]


def numbers(text, path):
    try:
        return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]
    except ValueError:
        raise CheckError("%s: table entry '%s' is not a number" % (path, text))


# one table of an arc as axes and values
class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.args[0] if group.args else "")
        if template is None:
            raise CheckError("%s: table %s uses an unknown template" % (path, group.kind))
        self.variables = [template.attributes[key] for key in ("variable_1", "variable_2")
                          if key in template.attributes]
        self.axes = []
        for number, _ in enumerate(self.variables, 1):
            key = "index_%d" % number
            index = group.attributes.get(key, template.attributes.get(key))
            if index is None:
                raise CheckError("%s: table %s has no %s" % (path, group.kind, key))
            self.axes.append(numbers(" ".join(index), path))
        rows = [numbers(row, path) for row in group.attributes.get("values", [])]
        if len(self.axes) == 1:
            rows = [sum(rows, [])]
        expected = [len(self.axes[0]), len(self.axes[1]) if len(self.axes) > 1 else 0]
        if len(self.axes) == 2 and (len(rows) != expected[0] or any(len(row) != expected[1] for row in rows)):
            raise CheckError("%s: table %s does not match its %s by %s index" % (path, group.kind, *expected))
        if len(self.axes) == 1 and len(rows[0]) != expected[0]:
            raise CheckError("%s: table %s does not match its index of %d" % (path, group.kind, expected[0]))
        self.rows = rows

    def value(self, point):
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise CheckError("no value for table variable %s" % variable)
            coordinates.append(point[variable])
        if len(coordinates) == 1:
            return interpolate(self.axes[0], self.rows[0], coordinates[0])
        column = [interpolate(self.axes[1], row, coordinates[1]) for row in self.rows]
        return interpolate(self.axes[0], column, coordinates[0])


# linear between the index points and beyond them, as the timer does
def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


TABLES = {
    "setup_rising": ("setup", {"rise_constraint": "rise", "fall_constraint": "fall"}),
    "hold_rising": ("hold", {"rise_constraint": "rise", "fall_constraint": "fall"}),
    "rising_edge": (None, {"cell_rise": "rise", "cell_fall": "fall"}),
}
WORST = {"setup": max, "hold": max, "late": max, "early": min}


def port_pins(group):
    for child in group.children:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from port_pins(child)


def liberty_tables(path, cell_name):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise CheckError("%s has no cell %s" % (path, cell_name))
    tables, capacitances = {}, {}
    for pin in port_pins(cells[0]):
        name = pin.args[0]
        capacitances[name] = pin_capacitance(pin, path)
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if timing_type.startswith("combinational"):
                raise CheckError("%s: pin %s has a combinational arc, which is not compared" % (path, name))
            if timing_type not in TABLES:
                continue
            arc_type, names = TABLES[timing_type]
            if arc_type is None:
                arc_type = "early" if "sdf_cond" in timing.attributes else "late"
            for table_group in timing.children:
                if table_group.kind not in names:
                    continue
                key = (name, arc_type, clock, names[table_group.kind])
                if key in tables:
                    raise CheckError("%s: pin %s has two %s arcs to %s" % (path, name, arc_type, clock))
                tables[key] = Table(table_group, templates, path)
    if not tables:
        raise CheckError("%s has no setup, hold or clock to output arc" % path)
    return tables, capacitances


def pin_capacitance(pin, path):
    try:
        total = float(pin.attributes.get("capacitance", 0.0))
        return {edge: float(pin.attributes.get(edge + "_capacitance", total)) for edge in ("rise", "fall")}
    except ValueError:
        raise CheckError("%s: pin %s has a capacitance that is not a number" % (path, pin.args[0]))


# flat measurement of the session
def flat_arcs(path):
    arcs, ports, clocks, derates, corner, complete = {}, {}, {}, {}, None, False
    through = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields[0] == "corner":
                corner = fields[1]
            elif fields[0] == "end":
                complete = True
            elif fields[0] == "through":
                through.append((fields[1], fields[2]))
            elif fields[0] == "derate":
                derates[fields[1]] = float(fields[2])
            elif fields[0] == "clock":
                clocks[fields[2]] = fields[1]
            elif fields[0] == "port":
                ports[fields[1]] = {"direction": fields[2], "load": float(fields[3]), "cut": fields[4]}
            elif fields[0] == "arc":
                arcs.setdefault(float(fields[1]), {})[(fields[2], fields[3], fields[4], fields[5])] = float(fields[6])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise CheckError("%s line %d cannot be read: %s" % (path, number, line))
    if corner is None or not ports or not clocks or not arcs or not complete:
        raise CheckError("%s is incomplete: no corner, port, clock, arc or end line" % path)
    return arcs, ports, clocks, derates, through


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def compare(liberty, measured, cell, limits, held=False):
    flat_by_slew, ports, clocks, derates, through = flat_arcs(measured)
    tables, capacitances = liberty_tables(liberty, cell)
    problems = ["%s to %s: a path from input to output, which the model has no arc for" % pair
                for pair in through]
    for name, arc_type, clock, edge in tables:
        if name not in ports:
            problems.append("%s is a pin of the model and not a port of the netlist" % name)
        if clock not in clocks:
            problems.append("%s has an arc to %s, which is no clock port" % (name, clock))
    for arc_type in ("late", "early"):
        if arc_type not in derates:
            raise CheckError("the constraints set no %s derate" % arc_type)

    groups = defaultdict(list)
    for name in ports:
        groups[group_of(name)].append(name)
    rows, extremes = [], []
    for slew, flat in sorted(flat_by_slew.items()):
        model = {}
        for key, table in tables.items():
            name, arc_type, _, edge = key
            # The chip's timer loads an output of the model with the pin's own capacitance
            # (the tile's wire and last driver) on top of the net outside, so the tables are
            # read at that sum. The flat session sees the same sum at the buffer that drives
            # the port.
            load = ports.get(name, {}).get("load", 0.0) + capacitances[name][edge]
            point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                     "input_net_transition": slew, "total_output_net_capacitance": load}
            model[key] = table.value(point)
            # The model's delay arcs carry no derate and its checks carry it, because the top
            # derates a cell's delays and not its checks. The delays are derated as the top would.
            if arc_type in derates:
                model[key] *= derates[arc_type]
        # A mode that holds a port's logic leaves it no path at all. With held set, that
        # port's model arcs are listed as held and not failed, since the views are written
        # in another mode. A port with any flat path is compared in full.
        held_ports = {name for name in ports if held and not any(key[0] == name for key in flat)}
        for group, names in sorted(groups.items()):
            rows += group_rows(group, names, slew, model, flat, ports, limits, problems, extremes, held_ports)
    return rows, problems, extremes


def group_rows(group, names, slew, model, flat, ports, limits, problems, extremes, held_ports):
    keys = sorted({key[1:] for key in list(model) + list(flat) if key[0] in names},
                  key=lambda key: (list(WORST).index(key[0]), key[1], key[2]))
    if not keys:
        if all(ports[name]["cut"] != "-" for name in names):
            return [[group, len(names), slew, "none", "-", "-", "-", "-", "-", "-",
                     "untimed (%s)" % ports[names[0]]["cut"]]]
        problems.append("%s has no arc in the model and no path flat" % group)
        return [[group, len(names), slew, "none", "-", "-", "-", "-", "-", "-", "FAIL"]]
    rows = []
    for arc_type, clock, edge in keys:
        label = "%s to %s %s at %g ps" % (arc_type, clock, edge, slew)
        status = "ok"
        pairs = []
        held = 0
        for name in names:
            key = (name, arc_type, clock, edge)
            if key in model and key in flat:
                pairs.append((name, model[key], flat[key]))
            elif key in flat:
                status = "FAIL"
                problems.append("%s %s: no arc in the model, flat %.1f ps" % (name, label, flat[key]))
            elif key in model and name in held_ports:
                held += 1
            elif key in model:
                status = "FAIL"
                problems.append("%s %s: model %.1f ps, no path flat" % (name, label, model[key]))
        worst_model = worst_flat = worst_bit = None
        if pairs:
            worst_model = WORST[arc_type](m for _, m, _ in pairs)
            worst_flat = WORST[arc_type](f for _, _, f in pairs)
            checked = pairs + [(group + " worst", worst_model, worst_flat)]
            for name, m, f in checked:
                if not within(arc_type, m, f, limits):
                    status = "FAIL"
                    problems.append("%s %s: model %.1f, flat %.1f ps" % (name, label, m, f))
            worst_bit = max((abs(pessimism(arc_type, m, f)), name, pessimism(arc_type, m, f)) for name, m, f in pairs)
            for name, m, f in pairs:
                extremes.append((pessimism(arc_type, m, f), "%s %s" % (name, label)))
        if status == "ok" and held == len(names):
            status = "held in this mode"
        elif status == "ok" and len(pairs) < len(names):
            status = "ok, %d of %d bits" % (len(pairs), len(names)) + (", %d held" % held if held else "")
        rows.append([group, len(names), slew, arc_type, clock, edge, fmt(worst_model), fmt(worst_flat),
                     fmt(None if worst_model is None else pessimism(arc_type, worst_model, worst_flat)),
                     "-" if worst_bit is None else "%s %s" % (fmt(worst_bit[2]), worst_bit[1]), status])
    return rows


# Pessimism is positive where the model asks more of the top than the flat timing does: a
# larger setup or hold requirement, a later late arrival or an earlier early one.
def pessimism(arc_type, model_value, flat_value):
    difference = model_value - flat_value
    return -difference if arc_type == "early" else difference


def within(arc_type, model_value, flat_value, limits):
    value = pessimism(arc_type, model_value, flat_value)
    return -limits["optimism"] <= value <= limits["pessimism"]


def fmt(value):
    return "-" if value is None else "%.1f" % value


def main():
    parser = argparse.ArgumentParser(description="compare the Liberty arcs of a block with its flat timing")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--measured", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--optimism", type=float, required=True, help="ps the model may be optimistic by")
    parser.add_argument("--pessimism", type=float, required=True, help="ps the model may be pessimistic by")
    parser.add_argument("--title", required=True)
    parser.add_argument("--held", action="store_true",
                        help="list, not fail, the model arcs of ports that have no flat path at all")
    args = parser.parse_args()
    try:
        rows, problems, extremes = compare(args.liberty, args.measured, args.cell,
                                 {"optimism": args.optimism, "pessimism": args.pessimism}, args.held)
    except CheckError as error:
        print("%s\nFAIL %s" % (args.title, error))
        return 1
    header = ["group", "bits", "slew", "arc", "clock", "edge", "model", "flat", "pessimism",
              "worst bit", "result"]
    table = [header] + rows
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    print(args.title)
    for row in table:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    if extremes:
        print("most pessimistic bit %.1f ps (%s), most optimistic %.1f ps (%s), %d arcs"
              % (*max(extremes), *min(extremes), len(extremes)))
    held = sorted({row[0] for row in rows if "held" in row[-1]})
    if held:
        print("held in this mode, model arcs not compared: " + ", ".join(held))
    for problem in problems:
        print("FAIL " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
