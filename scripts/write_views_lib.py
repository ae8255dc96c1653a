#!/usr/bin/env python3
"""Ezhou-LDPC hand-off Liberty"""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

TABLE_KINDS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
CHECK_TYPES = ("setup_rising", "hold_rising", "setup_falling", "hold_falling")
OUTPUT_TYPES = ("rising_edge", "falling_edge")
KEPT_TYPES = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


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

def port_wire_delays(spef_path):
    """Elmore delay in ps from each input port to the farthest load of its net"""
    names = {}
    delays = {}
    section = None
    net = None
    with open(spef_path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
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
                    delays[net["port"]] = elmore(net)
                section = None
            elif part == "*CONN" and head == "*P" and words[2] == "I":
                net["port"] = names.get(words[1], words[1])
                net["root"] = words[1]
            elif part == "*CONN" and head == "*I":
                net["loads"].append(words[1])
            elif part == "*CAP":
                net["cap"][words[1]] += float(words[-1])
            elif part == "*RES":
                net["res"].append((words[1], words[2], float(words[3])))
    if not delays:
        raise ValueError(f"no input port nets in {spef_path}")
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
    return max((delay[load] for load in net["loads"] if load in delay), default=0.0)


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="Liberty as the timer wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True, help="SDC that names the ports with latency-free bounds")
    args = parser.parse_args()

    text, root = read_liberty(args.raw)
    shapes = templates(text, root)
    wire = port_wire_delays(args.spef)
    free = latency_free_ports(args.sdc)
    print(f"views lib: {args.raw}, {len(wire)} input port nets, latency-free ports {' '.join(free) or 'none'}", flush=True)

    # Add a guard band to each arc for the port wires that the top level sees lumped
    edits = []
    clocks = set()
    counts = collections.Counter()
    early_late = collections.defaultdict(set)
    for pin, attributes, tables in timing_arcs(text, root):
        kind = attributes.get("timing_type")
        related = attributes.get("related_pin")
        if kind in KEPT_TYPES:
            continue
        if kind not in CHECK_TYPES + OUTPUT_TYPES or related not in wire:
            sys.exit(f"views lib: no rule for timing_type {kind} on {pin} from {related}")
        clocks.add(related)
        if kind in CHECK_TYPES:
            guard = wire.get(pin, 0.0) + wire[related]
        else:
            early = "sdf_cond" in attributes
            early_late[(pin, related, kind)].add(early)
            guard = -wire[related] if early else wire[related]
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
            rounding = math.ceil if guard >= 0 else math.floor
            rows = [[rounding((value + guard) * 100) / 100 for value in row] for row in rows]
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
          "; clock wires " + ", ".join(f"{clock} {wire[clock]:.2f} ps" for clock in sorted(clocks)) +
          f"; area {area.group(1)} to {(x2 - x1) * (y2 - y1):.3f} um2", flush=True)
    print(f"views lib: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
