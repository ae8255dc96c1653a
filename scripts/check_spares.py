#!/usr/bin/env python3
# Spare cell check

import argparse
import json
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import check_common as common

SPARE_NAME = re.compile(r"spare_g(\d{2,})_(\w+)_(\d+)")
TIE_MASTERS = ("TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R")
PLACED = ("PLACED", "FIRM", "FIXED")
PHYSICAL_ONLY = {"SPACER", "WELLTAP"}
SURVEY_STEP_UM = 5.0
SURVEY_REACH_UM = 45.0


# Cell and macro views

def read_lefs(paths):
    macros = {}
    for path in paths:
        text = common.read_text(path)
        found = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
        if not found:
            raise common.CheckError(f"no MACRO in {path}")
        for name, body in found:
            cell_class = re.search(r"^\s*CLASS ([\w ]+);", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not cell_class or not size:
                raise common.CheckError(f"macro {name} has no CLASS or SIZE in {path}")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                fields = dict(re.findall(r"^\s*(DIRECTION|USE) (\w+)", pin_body, re.M))
                pins[pin] = (fields.get("DIRECTION", ""), fields.get("USE", "SIGNAL"))
            macros[name] = {"class": cell_class.group(1).split(), "pins": pins,
                            "size": (float(size.group(1)), float(size.group(2)))}
    return macros


def pins_of(macro, direction):
    return [pin for pin, (way, use) in macro["pins"].items() if way == direction and use not in ("POWER", "GROUND")]


def read_spec(path, macros):
    kinds = {}
    for number, line in enumerate(common.read_text(path).splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[2].isdigit() or int(fields[2]) < 1 or not re.fullmatch(r"\w+", fields[0]):
            raise common.CheckError(f"unparsed line {number} of {path}: {line.strip()}")
        kind, master, count = fields
        if kind in kinds or kind == "tie":
            raise common.CheckError(f"kind {kind} given twice or reserved in {path}")
        if master not in macros:
            raise common.CheckError(f"spec master {master} is in no LEF")
        kinds[kind] = (master, int(count))
    if not kinds:
        raise common.CheckError(f"no spare kind in {path}")
    return kinds


# Layout

def add_net(net, layout):
    if net:
        layout["net_count"] += 1
        if any(instance.startswith("spare_") for instance, _ in net[1]):
            layout["nets"][net[0]] = net[1]


def read_def(path):
    if not Path(path).is_file():
        raise common.CheckError(f"missing file {path}")
    layout = {"components": {}, "nets": {}, "net_count": 0, "rows": [], "units": None}
    declared, section, statement, net, connecting = {}, None, [], None, False
    with open(path) as handle:
        for line in handle:
            # Skip route lines before splitting them, since they make up most of the file
            if section == "NETS" and not connecting and not line.lstrip().startswith(("- ", "END")):
                continue
            fields = line.split()
            if not fields:
                continue
            if section and fields[:2] == ["END", section]:
                add_net(net, layout)
                section = None
            elif section == "NETS":
                if fields[0] == "-":
                    add_net(net, layout)
                    net, connecting, fields = (fields[1].replace("\\", ""), []), True, fields[2:]
                for index, field in enumerate(fields):
                    if field == "(":
                        net[1].append((fields[index + 1].replace("\\", ""), fields[index + 2]))
                    elif field[0] in "+;":
                        connecting = False
                        break
            elif section == "COMPONENTS":
                statement += fields
                if not statement[-1].endswith(";"):
                    continue
                if statement[0] != "-" or len(statement) < 4:
                    raise common.CheckError(f"unparsed component in {path}: {' '.join(statement[:8])}")
                place = next(((int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                              for index, word in enumerate(statement) if word in PLACED), None)
                layout["components"][statement[1].replace("\\", "")] = (statement[2], place)
                statement = []
            elif fields[0] in ("COMPONENTS", "NETS"):
                section = fields[0]
                declared[section] = int(fields[1])
            elif fields[0] == "UNITS":
                layout["units"] = int(fields[3])
            elif fields[0] == "ROW":
                x, y = int(fields[3]), int(fields[4])
                columns, rows, step_x, step_y = (int(fields[index]) for index in (7, 9, 11, 12)) \
                    if "DO" in fields else (1, 1, 0, 0)
                layout["rows"].append((x, y, x + columns * step_x, y + rows * step_y))

    if section or statement:
        raise common.CheckError(f"{path} ends inside its {section or 'COMPONENTS'} section")
    if not layout["units"] or not layout["rows"]:
        raise common.CheckError(f"no UNITS or ROW in {path}")
    for key, count in (("COMPONENTS", len(layout["components"])), ("NETS", layout["net_count"])):
        if key not in declared:
            raise common.CheckError(f"no {key} section in {path}")
        if declared[key] != count:
            raise common.CheckError(f"{key} declares {declared[key]} and holds {count} in {path}")
    return layout


def footprint(macro, place, units):
    width, height = macro["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[0] / units, place[1] / units, width, height


def rotated_box(points):
    sums = [x + y for x, y in points]
    differences = [x - y for x, y in points]
    return min(sums), max(sums), min(differences), max(differences)


def farthest(x, y, box):
    # Largest Manhattan distance from the point to any member, from the members' extremes in x+y and x-y
    return max(x + y - box[0], box[1] - x - y, x - y - box[2], box[3] - x + y)


# Judgement

def main():
    parser = argparse.ArgumentParser(description="spare cell check of a final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--share", type=float, default=1.0)
    parser.add_argument("--tie-fanout", type=int, default=10)
    parser.add_argument("--region-flops", type=int, default=0, help="spare flops that every 45 um region must hold")
    parser.add_argument("--used", help="a metal fix's edit summary, whose spares are in use")
    parser.add_argument("--json")
    arguments = parser.parse_args()
    start = time.time()

    try:
        used = set(json.loads(Path(arguments.used).read_text())["spares"]) if arguments.used else set()
        macros = read_lefs(arguments.lef)
        kinds = read_spec(arguments.spec, macros)
        common.progress(f"spares: {len(macros)} LEF macros, {len(kinds)} kinds in {arguments.spec}")
        layout = read_def(arguments.def_file)
        unknown = sorted({master for master, _ in layout["components"].values() if master not in macros})
        if unknown:
            raise common.CheckError(f"{len(unknown)} masters in no LEF, such as {unknown[0]}")
    except (common.CheckError, OSError, ValueError, IndexError, KeyError) as error:
        common.fail(f"spares: {error}")
    units = layout["units"]
    common.progress(f"spares: read {len(layout['components'])} components and {layout['net_count']} nets "
                    f"in {time.time() - start:.1f} s, {len(layout['nets'])} nets on spare pins")

    # Sort the components
    standard, spares, function_cells, blocks, malformed = 0, {}, [], [], []
    for name, (master, place) in layout["components"].items():
        macro = macros[master]
        if macro["class"][0] == "BLOCK" and place:
            blocks.append(footprint(macro, place, units))
        if macro["class"][0] != "CORE" or PHYSICAL_ONLY & set(macro["class"]):
            continue
        standard += bool(place)
        match = SPARE_NAME.fullmatch(name)
        if match:
            spares[name] = (match.group(1), match.group(2), master, place)
        elif name.startswith("spare_"):
            malformed.append(name)
        elif place:
            x, y, width, height = footprint(macro, place, units)
            function_cells.append((name, x + width / 2, y + height / 2))
    ties = {name for name, spare in spares.items() if spare[1] == "tie"}
    missing = sorted(used - set(spares))
    if missing:
        common.fail(f"spares: {len(missing)} spares in use are not in the layout, such as {missing[0]}")
    in_use = sorted({spares[name][0] for name in used})
    if used:
        common.progress(f"spares: {len(used)} spares in use by a fix, in groups {', '.join(f'g{group}' for group in in_use)}")
    placed = sum(1 for name, spare in spares.items() if spare[3] and name not in ties and name not in used)
    misses = []

    # Judge the share
    share = 100.0 * placed / standard if standard else 0.0
    common.progress(f"spares: share {placed} spares and {len(ties)} ties of {standard} placed standard cells, "
                    f"{share:.2f}% (at least {arguments.share:g}%)")
    if share < arguments.share:
        misses.append(f"share {share:.2f}% below {arguments.share:g}%")

    # Check the group contents
    groups = defaultdict(list)
    for name, spare in sorted(spares.items()):
        groups[spare[0]].append((name,) + spare[1:])
    allowed = {kind: (master,) for kind, (master, _) in kinds.items()}
    allowed["tie"] = TIE_MASTERS
    problems, complete, partial = {}, {}, {}
    for group, cells in sorted(groups.items()):
        if group in in_use:
            left_flops = [(name, master, place) for name, kind, master, place in cells
                          if kind == "dff" and name not in used and place]
            if left_flops:
                centres = [(x + width / 2, y + height / 2) for x, y, width, height in
                           (footprint(macros[master], place, units) for _, master, place in left_flops)]
                partial[group] = (rotated_box(centres), len(left_flops))
            continue
        found = Counter(kind for _, kind, _, _ in cells if kind != "tie")
        faults = [f"unknown kind {kind}" for kind in sorted(found) if kind not in kinds]
        faults += [f"{found[kind]} {kind} of {count}" for kind, (_, count) in kinds.items() if found[kind] != count]
        faults += [f"{name} is {master}" for name, kind, master, _ in cells
                   if master not in allowed.get(kind, (master,))]
        faults += [f"{name} not placed" for name, _, _, place in cells if not place]
        if faults:
            problems[f"g{group}"] = faults
            continue
        centres = [(x + width / 2, y + height / 2) for x, y, width, height in
                   (footprint(macros[master], place, units) for _, kind, master, place in cells if kind != "tie")]
        complete[group] = rotated_box(centres)
    common.progress(f"spares: groups {len(groups)}, {len(complete)} complete, {len(problems)} incomplete, "
                    f"{len(in_use)} in use")
    for group, faults in problems.items():
        common.progress(f"spares:   {group} {', '.join(faults)}")
    if not groups:
        misses.append("no spare group")
    if problems:
        misses.append(f"incomplete groups {', '.join(list(problems)[:5])}{' and more' if len(problems) > 5 else ''}")
    if malformed:
        misses.append(f"{len(malformed)} spare names out of pattern, such as {malformed[0]}")

    # Measure the reach of every function cell
    boxes = sorted(complete.items())
    worst, worst_cell, worst_group, beyond = -1.0, None, None, 0
    for name, x, y in function_cells:
        best = min((farthest(x, y, box) for _, box in boxes), default=float("inf"))
        beyond += best > arguments.reach
        if best > worst:
            worst, worst_cell = best, name
            worst_group = min(boxes, key=lambda item: farthest(x, y, item[1]))[0] if boxes else None
    holds = sum(1 for name, _, _ in function_cells if name.startswith("ring_hold_"))
    nearest = f"worst {worst:.1f} um from {worst_cell} to g{worst_group}" if boxes else "no complete group"
    common.progress(f"spares: reach {len(function_cells)} function cells ({holds} ring_hold), {nearest}, "
                    f"{beyond} beyond {arguments.reach:g} um")
    if beyond:
        misses.append(f"{beyond} function cells beyond {arguments.reach:g} um of a complete group")

    # Check the tie-off of spare inputs
    inputs = {name: pins_of(macros[spare[2]], "INPUT") for name, spare in spares.items()}
    outputs = {name: pins_of(macros[spare[2]], "OUTPUT") for name, spare in spares.items()}
    pin_nets = defaultdict(list)
    good, bad, fanouts = set(), [], {}
    for net, pins in sorted(layout["nets"].items()):
        for pin in pins:
            pin_nets[pin].append(net)
        pins = [pin for pin in pins if pin[0] not in used]
        drivers = [name for name, pin in pins if name in ties and pin in outputs[name]]
        loads = [name for name, pin in pins if name in inputs and name not in ties and name not in used
                 and pin in inputs[name]]
        if len(drivers) == 1:
            fanouts[drivers[0]] = len(loads)
        if len(drivers) == 1 and len(loads) == len(pins) - 1 and net == f"{drivers[0]}_net":
            good.add(net)
        elif drivers or loads:
            bad.append(net)
    spare_inputs = [(name, pin) for name in spares if name not in ties and name not in used for pin in inputs[name]]
    untied = [pin for pin in spare_inputs if len(pin_nets[pin]) != 1 or pin_nets[pin][0] not in good]
    wide = sorted(tie for tie, fanout in fanouts.items() if fanout > arguments.tie_fanout)
    most = max(fanouts.values(), default=0)
    common.progress(f"spares: tie-off {len(spare_inputs) - len(untied)} of {len(spare_inputs)} inputs tied by "
                    f"{len(ties)} ties, fanout up to {most} (at most {arguments.tie_fanout}), {len(bad)} nets with other pins")
    if untied:
        misses.append(f"{len(untied)} spare inputs not tied, such as {'/'.join(untied[0])}")
    if bad:
        misses.append(f"{len(bad)} tie nets with other pins or misnamed, such as {bad[0]}")
    if wide:
        misses.append(f"{len(wide)} ties above fanout {arguments.tie_fanout}, such as {wide[0]}")

    # Look for driven spare outputs
    driven = sorted({net for name in spares if name not in ties and name not in used
                     for pin in outputs[name] for net in pin_nets[(name, pin)]})
    common.progress(f"spares: outputs {len(driven)} nets driven by spare outputs (none allowed)")
    if driven:
        misses.append(f"{len(driven)} spare outputs on nets, such as {driven[0]}")

    # Check the threshold flavour
    other = sorted(spare[2] for spare in spares.values() if not spare[2].endswith("_ASAP7_75t_R"))
    common.progress(f"spares: threshold {len(spares) - len(other)} of {len(spares)} spare and tie masters RVT")
    if other:
        misses.append(f"{len(other)} spare or tie masters not RVT, such as {other[0]}")

    # Survey the groups near every point of the core
    totals = Counter(spare[1] for spare in spares.values())
    common.progress("spares: kinds " + (", ".join(f"{kind} {count}" for kind, count in sorted(totals.items())) or "none"))
    flops = sum(count for master, count in kinds.values()
                if "CLOCK" in {use for _, use in macros[master]["pins"].values()})
    gates = sum(count for _, count in kinds.values()) - flops
    rows = layout["rows"]
    left, bottom = min(row[0] for row in rows) / units, min(row[1] for row in rows) / units
    right, top = max(row[2] for row in rows) / units, max(row[3] for row in rows) / units
    survey = None
    for column in range(int((right - left) / SURVEY_STEP_UM) + 1):
        for row in range(int((top - bottom) / SURVEY_STEP_UM) + 1):
            x, y = left + column * SURVEY_STEP_UM, bottom + row * SURVEY_STEP_UM
            if any(0 <= x - block[0] <= block[2] and 0 <= y - block[1] <= block[3] for block in blocks):
                continue
            near = sum(1 for _, box in boxes if farthest(x, y, box) <= SURVEY_REACH_UM)
            near_flops = near * flops + sum(count for box, count in partial.values()
                                            if farthest(x, y, box) <= SURVEY_REACH_UM)
            if survey is None or (near_flops, near) < (survey[3], survey[0]):
                survey = (near, round(x, 3), round(y, 3), near_flops)
    if survey:
        common.progress(f"spares: fewest spare flops within {SURVEY_REACH_UM:g} um of a point {survey[3]}, at "
                        f"({survey[1]:.1f}, {survey[2]:.1f}) um, with {survey[0]} complete groups of {survey[0] * gates} gates")
    if arguments.region_flops and (survey is None or survey[3] < arguments.region_flops):
        misses.append(f"{survey[3] if survey else 0} spare flops within {SURVEY_REACH_UM:g} um of "
                      f"({survey[1]:.1f}, {survey[2]:.1f}) um, at least {arguments.region_flops} asked")

    # Write the figures
    figures = {"def": arguments.def_file, "standard_cells": standard, "spares": placed, "ties": len(ties),
               "share_pct": round(share, 3), "groups": len(groups), "complete_groups": len(complete),
               "incomplete_groups": problems, "in_use": [f"g{group}" for group in in_use],
               "used_spares": sorted(used), "function_cells": len(function_cells), "beyond_reach": beyond,
               "worst_reach_um": round(worst, 3) if boxes else None, "worst_cell": worst_cell,
               "worst_group": f"g{worst_group}" if boxes else None,
               "inputs": len(spare_inputs), "untied_inputs": len(untied), "max_tie_fanout": most,
               "driven_outputs": len(driven), "kinds": dict(totals), "survey": {
                   "groups": survey[0], "x_um": survey[1], "y_um": survey[2],
                   "gates": survey[0] * gates, "flops": survey[3]} if survey else None,
               "misses": misses, "seconds": round(time.time() - start, 1)}
    if arguments.json:
        Path(arguments.json).write_text(json.dumps(figures, indent=2) + "\n")
    if misses:
        common.fail("spares: " + "; ".join(misses))
    print(f"PASS spares: {len(complete)} groups, share {share:.2f}%, worst reach {worst:.1f} um, "
          f"{len(spare_inputs)} inputs tied, tie fanout up to {most}, no spare output driven, every master RVT")


if __name__ == "__main__":
    sys.exit(main())
