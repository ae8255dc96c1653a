#!/usr/bin/env python3
"""Ezhou-LDPC hand-off Liberty"""

import argparse
import collections
import gzip
import math
import re
import sys
from pathlib import Path

TABLE_KINDS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
CHECK_TYPES = ("setup_rising", "hold_rising", "setup_falling", "hold_falling")
OUTPUT_TYPES = ("rising_edge", "falling_edge")
KEPT_TYPES = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
CAPACITANCE = re.compile(r"\s*(?:rise_|fall_)?capacitance\s*:\s*([-0-9.eE+]+)\s*;"
                         r"|\s*(?:rise_|fall_)?capacitance_range\s*\(\s*[-0-9.eE+]+\s*,\s*([-0-9.eE+]+)\s*\)")
SPEF_UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


class Group:
    def __init__(self, kind, argument, start, body, parent):
        self.kind = kind
        self.argument = argument
        self.start = start
        self.body = body
        self.end = None
        self.parent = parent
        self.children = []

    def attributes(self, text):
        """Simple attributes of this group, outside its children"""
        found = {}
        spans = [(child.start, child.end) for child in self.children]
        position = self.body
        for start, end in spans + [(self.end, self.end)]:
            for match in re.finditer(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\s]+)\s*;", text[position:start]):
                found[match.group(1)] = match.group(2).strip('"')
            position = end
        return found

    def walk(self):
        yield self
        for child in self.children:
            yield from child.walk()

    def ancestor(self, *kinds):
        group = self.parent
        while group is not None and group.kind not in kinds:
            group = group.parent
        return group


def parse_liberty(text):
    """Groups of a Liberty file, with their spans in the text"""
    root = Group("file", "", 0, 0, None)
    root.end = len(text)
    current = root
    last = 0
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{};]', text, re.S):
        token = match.group(0)
        if token == "{":
            header = text[last:match.start()].strip()
            words = re.match(r"([\w]+)\s*\((.*)\)\s*$", header, re.S)
            if not words:
                raise ValueError(f"unreadable group header '{header[:60]}'")
            start = match.start() - len(text[last:match.start()].lstrip())
            group = Group(words.group(1), words.group(2).strip().strip('"'), start, match.end(), current)
            current.children.append(group)
            current = group
            last = match.end()
        elif token == "}":
            if current is root:
                raise ValueError("unbalanced braces")
            current.end = match.end()
            current = current.parent
            last = match.end()
        elif token == ";" or token.startswith("/*"):
            last = match.end()
    if current is not root:
        raise ValueError("unclosed group at end of file")
    return root


def read_liberty(path):
    text = Path(path).read_text()
    return text, parse_liberty(text)


def templates(text, root):
    found = {}
    for group in root.walk():
        if group.kind == "lu_table_template":
            body = text[group.body:group.end]
            variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
            indices = dict(re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body))
            found[group.argument] = [(variables[key], [float(v) for v in indices[key].split(",")])
                                     for key in sorted(variables)]
    return found


def table_values(text, group):
    body = text[group.body:group.end]
    match = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not match:
        raise ValueError(f"{group.kind} without values")
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1))]
    return rows, group.body + match.start(1), group.body + match.end(1)


def format_rows(rows):
    return ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)


def timing_arcs(text, root):
    """(pin, attributes, [table groups]) for each timing group"""
    arcs = []
    for group in root.walk():
        if group.kind != "timing":
            continue
        pin = group.ancestor("pin")
        if pin is None:
            raise ValueError("timing group outside a pin")
        tables = [child for child in group.children if child.kind in TABLE_KINDS]
        arcs.append((pin.argument, group.attributes(text), tables))
    return arcs


# Port wires

def pin_capacitances(libraries, cells):
    """Largest input capacitance in fF of each pin of the given cells, by cell and pin"""
    found = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        scale = None
        with opener(path, "rt") as library:
            for line in library:
                if scale is None:
                    unit = re.match(r"\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", line)
                    if unit:
                        scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1e3}[unit.group(2).lower()]
                if "cell" in line:
                    match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                if cell not in cells:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = CAPACITANCE.match(line)
                if match and pin is not None:
                    if scale is None:
                        raise ValueError(f"{path} gives capacitance before its unit")
                    value = float(match.group(1) or match.group(2)) * scale
                    found[(cell, pin)] = max(found.get((cell, pin), 0.0), value)
    return found


def port_nets(spef_path):
    """Parasitics of each net that an input port drives, in ohm and pF, with the cell of each load"""
    names = {}
    nets = {}
    units = {}
    section = None
    net = None
    with open(spef_path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                units[head] = float(words[1]) * SPEF_UNITS[words[2].upper()]
                continue
            if head == "*NAME_MAP":
                section = "map"
                continue
            if head.startswith("*D_NET"):
                net = {"port": None, "loads": [], "cap": collections.defaultdict(float), "res": []}
                section = "net"
                part = None
                continue
            if section == "map":
                if head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                    names[head] = words[1]
                    continue
                section = None
            if section != "net":
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                part = head
            elif head == "*END":
                if net["port"]:
                    nets[net["port"]] = net
                section = None
            elif part == "*CONN" and head == "*P" and words[2] == "I":
                net["port"] = names.get(words[1], words[1])
                net["root"] = words[1]
            elif part == "*CONN" and head == "*I":
                cell = words[words.index("*D") + 1] if "*D" in words else None
                net["loads"].append((words[1], cell))
            elif part == "*CAP":
                net["cap"][words[1]] += float(words[-1]) * units["*C_UNIT"]
            elif part == "*RES":
                net["res"].append((words[1], words[2], float(words[3]) * units["*R_UNIT"]))
    if not nets:
        raise ValueError(f"no input port nets in {spef_path}")
    return nets


def port_wire_delays(spef_path, libraries):
    """Elmore delay in ps from each input port to the farthest load of its net"""
    nets = port_nets(spef_path)
    cells = {cell for net in nets.values() for _, cell in net["loads"]}
    capacitances = pin_capacitances(libraries, cells)

    # Add each load's pin capacitance at its node, since the SPEF holds only the wire's
    delays = {}
    for port, net in nets.items():
        for node, cell in net["loads"]:
            pin = node.rsplit(":", 1)[-1]
            if (cell, pin) not in capacitances:
                raise ValueError(f"no input capacitance of {cell} pin {pin}, a load of {port}")
            net["cap"][node] += capacitances[(cell, pin)] / 1000
        delays[port] = elmore(net)
    return delays


def elmore(net):
    # Coupling capacitance counts as grounded, as the timer reads it
    neighbours = collections.defaultdict(list)
    for first, second, resistance in net["res"]:
        neighbours[first].append((second, resistance))
        neighbours[second].append((first, resistance))
    root = net["root"]
    parent = {root: None}
    resistance_up = {root: 0.0}
    order = [root]
    for node in order:
        for other, resistance in neighbours[node]:
            if other not in parent:
                parent[other] = node
                resistance_up[other] = resistance
                order.append(other)
    below = {}
    for node in reversed(order):
        below[node] = net["cap"].get(node, 0.0) + sum(below[other] for other, _ in neighbours[node] if parent.get(other) == node)
    delay = {root: 0.0}
    for node in order[1:]:
        delay[node] = delay[parent[node]] + resistance_up[node] * below[node]
    # ohm times pF is ps
    return max((delay[load] for load, _ in net["loads"] if load in delay), default=0.0)


def late_derate(sdc_path):
    """Largest late derate that the SDC puts on every cell or net"""
    found = re.findall(r"^\s*set_timing_derate\s+-late\s+([0-9.]+)\s+-(?:cell|net)_delay\s*$",
                       Path(sdc_path).read_text(), re.M)
    if not found:
        raise ValueError(f"no late derate in {sdc_path}")
    return max(float(value) for value in found)


def latency_free_ports(sdc_path):
    """Ports whose bound ignores clock latency (the resets)"""
    ports = []
    for match in re.finditer(r"set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{?([^}\]]+)\}?\]",
                             Path(sdc_path).read_text()):
        ports.extend(match.group(1).split())
    return ports


def interpolate(points, values, at):
    if at <= points[0]:
        index = 0
    elif at >= points[-1]:
        index = len(points) - 2
    else:
        index = max(i for i in range(len(points) - 1) if points[i] <= at)
    x0, x1 = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (at - x0) / (x1 - x0)


def clock_tree_delay(text, root, shapes, clock):
    """The model's largest clock tree delay from a clock pin, as a function of its slew"""
    for pin, attributes, tables in timing_arcs(text, root):
        if pin == clock and attributes.get("timing_type") == "max_clock_tree_path":
            curves = []
            for table in tables:
                rows, _, _ = table_values(text, table)
                curves.append((shapes[table.argument][0][1], rows[0]))
            points = curves[0][0]
            return points, [max(interpolate(p, v, x) for p, v in curves) for x in points]
    raise ValueError(f"no max_clock_tree_path on {clock}")


# Table errors

def axis_bound(points, values):
    # h^2/8 times the curvature, taken at the ends of each interval
    worst = 0.0
    if len(points) < 3:
        return worst
    curvature = [None] * len(points)
    for i in range(1, len(points) - 1):
        left, right = points[i] - points[i - 1], points[i + 1] - points[i]
        curvature[i] = abs(2 * ((values[i + 1] - values[i]) / right - (values[i] - values[i - 1]) / left) / (left + right))
    for i in range(len(points) - 1):
        ends = [c for c in (curvature[i], curvature[i + 1]) if c is not None]
        if ends:
            worst = max(worst, (points[i + 1] - points[i]) ** 2 / 8 * max(ends))
    return worst


def table_bound(text, table, shapes):
    """Largest error of linear interpolation in one table, from its own curvature"""
    rows, _, _ = table_values(text, table)
    axes = shapes[table.argument]
    if len(axes) == 1:
        return axis_bound(axes[0][1], rows[0])
    return (max(axis_bound(axes[0][1], [row[j] for row in rows]) for j in range(len(rows[0])))
            + max(axis_bound(axes[1][1], row) for row in rows))


def table_rounding(text, root):
    """Half a unit of the last digit of the coarsest setup, hold or clock-to-output table"""
    digits = None
    for _, attributes, tables in timing_arcs(text, root):
        if attributes.get("timing_type") not in CHECK_TYPES + OUTPUT_TYPES:
            continue
        for table in tables:
            _, start, end = table_values(text, table)
            written = max([0] + [len(fraction) for fraction in re.findall(r"\.(\d+)", text[start:end])])
            digits = written if digits is None else min(digits, written)
    if digits is None:
        raise ValueError("no setup, hold or clock-to-output tables")
    return 0.5 * 10 ** -digits


def arc_terms(text, root, shapes, wire, derate):
    """Checked side and error bounds of each setup, hold and clock-to-output arc"""
    terms = []
    for pin, attributes, tables in timing_arcs(text, root):
        kind = attributes.get("timing_type")
        related = attributes.get("related_pin")
        if kind in KEPT_TYPES:
            continue
        if kind not in CHECK_TYPES + OUTPUT_TYPES or related not in wire:
            raise ValueError(f"no rule for timing_type {kind} on {pin} from {related}")
        early = kind in OUTPUT_TYPES and "sdf_cond" in attributes
        if kind in CHECK_TYPES:
            side = "setup" if kind.startswith("setup") else "hold"
            lumped = derate * (wire.get(pin, 0.0) + wire[related])
        else:
            side = "hold" if early else "setup"
            lumped = derate * wire[related]
        interpolation = max((table_bound(text, table, shapes) for table in tables), default=0.0)
        terms.append((pin, attributes, tables, side, early, lumped, interpolation))
    return terms


def read_port_figures(path):
    """Worst slack of each port and side from a timer session's figures"""
    figures = {}
    for line in Path(path).read_text().splitlines():
        kind, label, check, value = line.split("\t")
        if kind == "port":
            figures[(label, check)] = float(value)
    if not figures:
        raise ValueError(f"no port figures in {path}")
    return figures


def timer_differences(reference_path, writer_path):
    """Flat slack of the model writer's timer less that of the reference timer, by port and side"""
    reference = read_port_figures(reference_path)
    writer = read_port_figures(writer_path)
    if set(reference) != set(writer):
        raise ValueError(f"{reference_path} and {writer_path} time different ports, first "
                         f"{sorted(set(reference) ^ set(writer))[0]}")
    return {key: writer[key] - reference[key] for key in reference}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="Liberty as the timer wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True, help="project SDC, for the latency-free ports and the derates")
    parser.add_argument("--libs", required=True, help="the corner's cell libraries, for the loads' pin capacitance")
    parser.add_argument("--reference", required=True, help="port figures of the flat layout from the reference timer")
    parser.add_argument("--writer", required=True, help="port figures of the flat layout from the model writer's timer")
    args = parser.parse_args()

    try:
        text, root = read_liberty(args.raw)
        shapes = templates(text, root)
        wire = port_wire_delays(args.spef, args.libs.split())
        free = latency_free_ports(args.sdc)
        derate = late_derate(args.sdc)
        rounding = table_rounding(text, root)
        differences = timer_differences(args.reference, args.writer)
        terms = arc_terms(text, root, shapes, wire, derate)
    except (ValueError, KeyError, OSError) as error:
        sys.exit(f"views lib: {error}")
    print(f"views lib: {args.raw}, {len(wire)} input port nets, latency-free ports {' '.join(free) or 'none'}, "
          f"late derate {derate}, table rounding {rounding} ps", flush=True)

    # Add a guard band to each arc for the port wires that the top level sees lumped, the
    # interpolation and rounding of the tables, and the writer's timer where it reads better
    edits = []
    clocks = set()
    counts = collections.Counter()
    early_late = collections.defaultdict(set)
    largest = collections.defaultdict(float)
    for pin, attributes, tables, side, early, lumped, interpolation in terms:
        kind = attributes["timing_type"]
        related = attributes["related_pin"]
        clocks.add(related)
        if kind in OUTPUT_TYPES:
            early_late[(pin, related, kind)].add(early)
        writer = max(0.0, differences.get((pin, side), 0.0))
        guard = lumped + interpolation + rounding + writer
        if early:
            guard = -guard
        for name, value in (("port wires", lumped), ("interpolation", interpolation), ("writer's timer", writer)):
            largest[name] = max(largest[name], value)
        latency = None
        if kind.startswith("setup") and pin in free:
            latency = clock_tree_delay(text, root, shapes, related)
        for table in tables:
            rows, start, end = table_values(text, table)
            shape = shapes[table.argument]
            if latency is not None:
                # The model counts the clock latency into a reset's setup arc, which the bound ignores,
                # so the largest clock tree delay is added back for the related clock's slew.
                axis = [name for name, _ in shape].index("related_pin_transition")
                slews = shape[axis][1]
                for i, row in enumerate(rows):
                    for j in range(len(row)):
                        row[j] += interpolate(*latency, slews[i if axis == 0 else j])
            outward = math.ceil if guard >= 0 else math.floor
            rows = [[outward((value + guard) * 100) / 100 for value in row] for row in rows]
            edits.append((start, end, format_rows(rows)))
        counts[kind] += 1
    missing = [key for key, sides in early_late.items() if sides != {True, False}]
    if missing:
        sys.exit(f"views lib: {len(missing)} output arcs lack an early or a late group, first {missing[0]}")

    # Give the cell the outline's area
    layout = Path(args.def_path).read_text()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout)
    scale = re.search(r"UNITS DISTANCE MICRONS (\d+)", layout)
    if not die or not scale:
        sys.exit(f"views lib: no DIEAREA in {args.def_path}")
    x1, y1, x2, y2 = (int(v) / int(scale.group(1)) for v in die.groups())
    cells = [group for group in root.walk() if group.kind == "cell"]
    if len(cells) != 1:
        sys.exit(f"views lib: {len(cells)} cells in {args.raw}")
    body = text[cells[0].body:cells[0].children[0].start if cells[0].children else cells[0].end]
    area = re.search(r"\barea\s*:\s*([0-9.]+)\s*;", body)
    if not area:
        sys.exit("views lib: the cell has no area")
    offset = cells[0].body + area.start(1)
    edits.append((offset, offset + len(area.group(1)), f"{(x2 - x1) * (y2 - y1):.3f}"))

    pieces = []
    position = 0
    for start, end, new in sorted(edits):
        pieces += [text[position:start], new]
        position = end
    Path(args.out).write_text("".join(pieces) + text[position:])
    print("views lib: guard bands " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) +
          "; largest terms " + ", ".join(f"{name} {value:.2f} ps" for name, value in largest.items()) +
          "; clock wires " + ", ".join(f"{clock} {wire[clock]:.2f} ps" for clock in sorted(clocks)) +
          f"; area {area.group(1)} to {(x2 - x1) * (y2 - y1):.3f} um2", flush=True)
    print(f"views lib: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
