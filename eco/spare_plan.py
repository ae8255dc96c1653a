#!/usr/bin/env python3
"""Spare cell and hold cell places"""

import argparse
import re
import sys
from collections import defaultdict


def read_lefs(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path, clear=()):
    design = {"rows": [], "components": [], "blockages": [], "clear": set(clear)}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                       "count": int(words[7]), "step": int(words[11])})
            elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    store(design, section, entry)
                    entry = ""
    return design


def store(design, section, entry):
    if section == "NETS":
        design.setdefault("shapes", []).extend(layer_shapes(entry, design.get("clear", ())))
    elif section == "COMPONENTS":
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not found:
            sys.exit(f"spare plan: unread component: {entry[:80]}")
        name, master, status, x, y, orient = found.groups()
        design["components"].append((name.replace("\\", ""), master, status, int(x), int(y), orient))
    else:
        if "PLACEMENT" in entry:
            numbers = [int(number) for number in re.findall(r"-?\d+", entry)]
            design["blockages"].append(numbers[-4:])


# Boxes of a net's wires and via landings on the given layers
def layer_shapes(entry, layers):
    shapes = []
    if not layers:
        return shapes
    for element in re.split(r"\+ ROUTED |\bNEW ", entry)[1:]:
        words = element.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        below = re.match(r"M(\d+)$", layer)
        upper = f"M{int(below.group(1)) + 1}" if below else None
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif words[index] == "RECT":
                close = words.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
                x, y = points[-1]
                if layer in layers:
                    shapes.append((x + dx1, y + dy1, x + dx2, y + dy2))
                index = close + 1
            elif words[index] in (";", "+") or words[index].startswith("+"):
                break
            elif not points:
                index += 1
            else:
                x, y = points[-1]
                if upper in layers or layer in layers:
                    shapes.append((x - 40, y - 40, x + 40, y + 40))
                index += 1
        if layer in layers:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((min(x1, x2) - 20, min(y1, y2) - 20, max(x1, x2) + 20, max(y1, y2) + 20))
    return shapes


# Free row stretches: runs of fill and decap, clipped off blockages and macro halos
def free_runs(design, sizes, classes, halo, clear=True, taken=()):
    dbu = design["dbu"]
    keepouts = [(x1 - 108, y1 - 20, x2 + 108, y2 + 20) for x1, y1, x2, y2 in design.get("shapes", [])] if clear else []
    keepouts += list(taken)
    for name, master, status, x, y, orient in design["components"]:
        if classes.get(master, "").startswith("BLOCK"):
            width, height = sizes[master]
            keepouts.append((x - halo, y - halo, x + round(width * dbu) + halo, y + round(height * dbu) + halo))
    spacers = defaultdict(list)
    for name, master, status, x, y, orient in design["components"]:
        if classes.get(master) == "CORE SPACER":
            spacers[y].append((x, x + round(sizes[master][0] * dbu)))
    runs = defaultdict(list)
    rows = {row["y"]: row for row in design["rows"]}
    height = 270
    origin = min(rows)
    blocked = defaultdict(list)
    for left, bottom, right, top in keepouts:
        for line in range((bottom - origin) // height, (top - origin) // height + 1):
            row_y = origin + line * height
            if bottom < row_y + height and top > row_y:
                blocked[row_y].append((left, right))
    for y, spans in spacers.items():
        spans.sort()
        merged = []
        for start, end in spans:
            if merged and merged[-1][1] == start:
                merged[-1][1] = end
            else:
                merged.append([start, end])
        cuts = sorted(blocked.get(y, []))
        for start, end in merged:
            position = start
            for left, right in cuts:
                if right <= position or left >= end:
                    continue
                if left > position:
                    runs[y].append([position, left])
                position = max(position, right)
            if end > position and y in rows:
                runs[y].append([position, end])
    return runs, rows


class Space:
    def __init__(self, runs, rows, site):
        self.runs = {y: [[start, end, (y, start)] for start, end in spans] for y, spans in runs.items()}
        self.rows = rows
        self.site = site
        self.ys = sorted(runs)

    # Place a cell as near the target as the free runs allow; extra(origin) asks for more room in a run
    def take(self, width, target_x, target_y, window, extra=None):
        best = None
        for y in self.ys:
            if abs(y - target_y) > window:
                continue
            for index, (start, end, origin) in enumerate(self.runs[y]):
                total = width + (extra(origin) if extra else 0)
                if end - start < total:
                    continue
                row_x = self.rows[y]["x"]
                x = min(max(target_x - width // 2, start), end - total)
                x = row_x + ((x - row_x) // self.site) * self.site
                if x < start:
                    x += self.site
                if x + total > end:
                    continue
                distance = abs(x + width // 2 - target_x) + abs(y - target_y)
                if best is None or distance < best[0]:
                    best = (distance, y, index, x, total)
        if best is None:
            return None
        distance, y, index, x, total = best
        start, end, origin = self.runs[y][index]
        pieces = [[piece_start, piece_end, origin] for piece_start, piece_end in ((start, x), (x + total, end)) if piece_end > piece_start]
        self.runs[y][index:index + 1] = pieces
        return x, y, self.rows[y]["orient"], origin


def read_spec(path):
    kinds = []
    with open(path) as spec:
        for line in spec:
            words = line.split("#")[0].split()
            if words:
                kinds.append((words[0], words[1], int(words[2])))
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--inputs", required=True, help="kind input pins: master pin pin ...")
    parser.add_argument("--pitch-x", type=float, required=True)
    parser.add_argument("--pitch-y", type=float, required=True)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--clear-layer", action="append", default=[], help="layer whose signal wires the new cells keep clear of")
    parser.add_argument("--tie", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--tie-fanout", type=int, default=10)
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--planned-reach", type=float, default=28.0)
    parser.add_argument("--region", type=float, default=45.0, help="radius of a fix's region")
    parser.add_argument("--region-groups", type=int, default=4, help="complete groups every region must hold")
    parser.add_argument("--endpoints", help="hold fix endpoints: index instance")
    parser.add_argument("--hold-cell", default="HB4xp67_ASAP7_75t_R")
    parser.add_argument("--hold-spots", type=int, default=8)
    parser.add_argument("--hold-reach", type=float, default=12.0, help="farthest a hold cell may lie from its pin's cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, classes = read_lefs(args.lef)
    design = read_def(args.def_file, args.clear_layer)
    dbu = design["dbu"]
    kinds = read_spec(args.spec)
    inputs = {}
    with open(args.inputs) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words:
                inputs[words[0]] = words[1:]
    runs, rows = free_runs(design, sizes, classes, round(args.halo * dbu), clear=False)
    site = design["rows"][0]["step"]
    space = Space(runs, rows, site)
    free = sum(end - start for spans in runs.values() for start, end in spans) / dbu * 0.27
    print(f"spare plan: {len(design['components'])} components, {free:.0f} um2 of free rows outside halos and blockages")

    # Hold cell places first, one round over every pin at a time, so that no pin is left the far ones
    window = round(6 * dbu)
    spots = []
    if args.endpoints:
        where = {component[0]: component for component in design["components"]}
        hold_width = round(sizes[args.hold_cell][0] * dbu)
        targets = []
        with open(args.endpoints) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                index, instance = words[0], words[1]
                if instance not in where:
                    sys.exit(f"spare plan: endpoint {instance} not in the layout")
                name, master, status, x, y, orient = where[instance]
                targets.append((index, instance, x + round(sizes[master][0] * dbu / 2), y))
        farthest = 0
        for number in range(1, args.hold_spots + 1):
            for index, instance, target_x, target_y in targets:
                spot = None
                for reach in (1, 2, 4):
                    spot = spot or space.take(hold_width, target_x, target_y, window * reach)
                if spot is None:
                    sys.exit(f"spare plan: no room for hold cells near {instance}")
                distance = abs(spot[0] - target_x) + abs(spot[1] - target_y)
                if distance > args.hold_reach * dbu:
                    sys.exit(f"spare plan: hold cell {number} of {instance} would lie {distance / dbu:.1f} um away, "
                             f"more than {args.hold_reach} um")
                farthest = max(farthest, distance)
                spots.append((index, number) + spot[:3])
        print(f"spare plan: {len(spots)} hold cell places near {len(targets)} pins, the farthest {farthest / dbu:.1f} um away")

    # Spares go only where no M2 wire runs, and never on a hold cell's place
    taken = [(x, y, x + hold_width, y + 270) for index, number, x, y, orient in spots] if spots else []
    runs, rows = free_runs(design, sizes, classes, round(args.halo * dbu), clear=True, taken=taken)
    space = Space(runs, rows, site)
    free = sum(end - start for spans in runs.values() for start, end in spans) / dbu * 0.27
    print(f"spare plan: {free:.0f} um2 of those rows with no M2 wire near")

    # Lattice of group points, every other row shifted by half a pitch
    left, bottom, right, top = min(row["x"] for row in design["rows"]), min(row["y"] for row in design["rows"]), \
        max(row["x"] + row["count"] * row["step"] for row in design["rows"]), max(row["y"] for row in design["rows"]) + 270
    pitch_x, pitch_y = round(args.pitch_x * dbu), round(args.pitch_y * dbu)
    points = []
    y = bottom + pitch_y // 2
    line = 0
    while y < top:
        x = left + (pitch_x // 4 if line % 2 == 0 else 3 * pitch_x // 4)
        while x < right:
            points.append((x, y))
            x += pitch_x
        y += pitch_y
        line += 1

    # Groups: ties first at the point, then members by width
    members = []
    for kind, master, count in kinds:
        for index in range(1, count + 1):
            members.append((kind, master, index))
    members.sort(key=lambda member: -sizes[member[1]][0])
    cells, ties, groups, connections = [], [], [], []
    window = round(6 * dbu)
    tie_width = round(sizes[args.tie][0] * dbu)

    # Each tie feeds only cells of its own free stretch, so that a tie net needs no wire outside it
    def make_group(x, y, anchored=True):
        group = f"g{len(groups):02d}"
        placed, group_ties, links = [], [], []
        current = {}
        for kind, master, index in members:
            width = round(sizes[master][0] * dbu)
            need = len(inputs[master])
            extra = lambda origin: 0 if current.get(origin, (None, 0))[1] >= need else tie_width
            spot = None
            for reach in ((1,) if placed and anchored else (1, 2, 4, 8)):
                spot = spot or space.take(width, x, y, window * reach, extra)
            if spot is None:
                if not placed:
                    print(f"spare plan: no room near point {x / dbu:.1f} {y / dbu:.1f}, skipped")
                    return
                sys.exit(f"spare plan: group {group} has no room for {kind}")
            cell_x, cell_y, orient, origin = spot
            if current.get(origin, (None, 0))[1] < need:
                tie = f"spare_{group}_tie_{len(group_ties) + 1}"
                group_ties.append((tie, args.tie, cell_x + width, cell_y, orient))
                current[origin] = (tie, args.tie_fanout)
            tie, room = current[origin]
            current[origin] = (tie, room - need)
            name = f"spare_{group}_{kind}_{index}"
            placed.append((name, master, cell_x, cell_y, orient))
            links.extend((tie, name, pin) for pin in inputs[master])
            if len(placed) == 1 and anchored:
                x, y = cell_x, cell_y
        cells.extend(placed)
        ties.extend(group_ties)
        connections.extend(links)
        groups.append((group, placed, group_ties))

    for x, y in points:
        make_group(x, y)

    # Reach of the groups from every function cell
    signs = ((1, 1), (1, -1), (-1, 1), (-1, -1))
    function = [(name, x + sizes[master][0] * dbu / 2, y + 135) for name, master, status, x, y, orient in design["components"]
                if classes.get(master, "").startswith("CORE") and classes.get(master) not in ("CORE SPACER", "CORE WELLTAP")]

    def reach():
        corners = []
        for group, placed, group_ties in groups:
            centres = [(x + round(sizes[master][0] * dbu) / 2, y + 135) for name, master, x, y, orient in placed]
            corners.append((group, [max(-sx * cx - sy * cy for cx, cy in centres) for sx, sy in signs]))
        worst = (0, None, None, 0, 0)
        beyond = 0
        for name, cx, cy in function:
            best = min((max(sx * cx + sy * cy + far for (sx, sy), far in zip(signs, bounds)), group) for group, bounds in corners)
            if best[0] > worst[0]:
                worst = (best[0], name, best[1], cx, cy)
            if best[0] > args.reach * dbu:
                beyond += 1
        return worst, beyond

    # Add a group beside the farthest cell until every cell is inside the planned reach
    worst, beyond = reach()
    while worst[0] > args.planned_reach * dbu:
        print(f"spare plan: {worst[1]} is {worst[0] / dbu:.1f} um from every member of {worst[2]}, group added beside it")
        make_group(round(worst[3]), round(worst[4]), anchored=False)
        before = worst
        worst, beyond = reach()
        if worst[1] == before[1] and worst[0] >= before[0]:
            print(f"spare plan: the group beside {worst[1]} found no room near it, the cell stays {worst[0] / dbu:.1f} um away")
            break

    # Add groups where a point of the rows has fewer complete groups in its region than asked
    blocks = []
    for name, master, status, x, y, orient in design["components"]:
        if classes.get(master, "").startswith("BLOCK"):
            width, height = sizes[master]
            blocks.append((x, y, x + round(width * dbu), y + round(height * dbu)))
    grid = [(x, y) for x in range(left, right + 1, 5 * dbu) for y in range(bottom, top + 1, 5 * dbu)
            if not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in blocks)]

    def fewest():
        bounds = []
        for group, placed, group_ties in groups:
            centres = [(x + round(sizes[master][0] * dbu) / 2, y + 135) for name, master, x, y, orient in placed]
            bounds.append([max(-sx * cx - sy * cy for cx, cy in centres) for sx, sy in signs])
        region = args.region * dbu
        return min((sum(1 for bound in bounds if max(sx * x + sy * y + far for (sx, sy), far in zip(signs, bound)) <= region), x, y)
                   for x, y in grid)

    least = fewest()
    while least[0] < args.region_groups:
        print(f"spare plan: {least[0]} complete groups within {args.region} um of ({least[1] / dbu:.1f}, {least[2] / dbu:.1f}) um, "
              f"group added there")
        make_group(least[1], least[2], anchored=False)
        before = least
        least = fewest()
        if least[0] <= before[0] and least[1:] == before[1:]:
            print(f"spare plan: the group found no room near ({least[1] / dbu:.1f}, {least[2] / dbu:.1f}) um")
            break
    worst, beyond = reach()

    share = 100.0 * len(cells) / (len(function) + len(cells) + len(ties))
    print(f"spare plan: {len(groups)} groups of {len(members)} cells, {len(cells)} spares and {len(ties)} ties, "
          f"{share:.2f}% of {len(function) + len(cells) + len(ties)} placed standard cells")
    print(f"spare plan: fewest complete groups within {args.region} um of a point of the rows {least[0]}, "
          f"at ({least[1] / dbu:.1f}, {least[2] / dbu:.1f}) um")
    print(f"spare plan: farthest function cell {worst[1]} is {worst[0] / dbu:.1f} um from every member of {worst[2]}, "
          f"{beyond} cells beyond {args.reach} um")

    with open(args.out, "w") as out:
        for name, master, x, y, orient in ties + cells:
            out.write(f"cell\t{name}\t{master}\t{x}\t{y}\t{orient}\n")
        for tie, name, pin in connections:
            out.write(f"tie\t{tie}\t{name}\t{pin}\n")
        for index, number, x, y, orient in spots:
            out.write(f"spot\t{index}\t{number}\t{x}\t{y}\t{orient}\n")
    if beyond:
        sys.exit(f"spare plan: {beyond} function cells beyond reach")


if __name__ == "__main__":
    main()
