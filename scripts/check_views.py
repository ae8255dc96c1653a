#!/usr/bin/env python3
"""Ezhou-LDPC hand-off view check"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from write_views_lib import (OUTPUT_TYPES, arc_terms, clock_tree_delay, interpolate, late_derate, latency_free_ports,
                             port_wire_delays, read_liberty, table_rounding, table_values, templates, timer_differences,
                             timing_arcs)

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
MODEL_CHECK = {"SS": "setup", "FF": "hold"}
SDC_TOLERANCE_PS = 0.5
ROUNDING_PS = 0.001
EARLY_DERATE = 0.95
AREA_TOLERANCE_UM2 = 0.001
CLOCK_CORNER_UM = 5.0
PORT_GROUPS = {
    "input stream": ("s_axis_",),
    "output stream": ("m_axis_",),
    "ring in": ("ring_in_",),
    "ring out and status": ("ring_out_", "status_"),
    "scan in": ("scan_in",),
    "scan out": ("scan_out",),
    "resets": ("rst_n", "ring_rst_n"),
}
READ_MESSAGES = re.compile(r"warning|error|unknown|invalid|not found|cannot", re.I)
FILE_NOTE = re.compile(r"^read \S+ generated-by: ")


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, label, detail):
        print(f"{'pass' if condition else 'FAIL'}  {label}: {detail}", flush=True)
        if not condition:
            self.failures += 1


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


# Timer sessions

def run_timer(timer, script, environment, log):
    # The delivered files are read as a top level reads them, without the grade's period in the
    # environment, so a file that still depends on it times at the wrong period and fails
    env = {name: value for name, value in os.environ.items() if name != "EZHOU_CORE_PERIOD_PS"}
    env.update(environment)
    with open(log, "w") as out:
        result = subprocess.run(timer.split() + [script], env=env, stdout=out, stderr=subprocess.STDOUT)
    figures = Path(environment["FIGURES"])
    if result.returncode != 0 or not figures.is_file():
        tail = "".join(Path(log).read_text().splitlines(keepends=True)[-10:])
        raise RuntimeError(f"timer session {log} ended with exit {result.returncode}:\n{tail}")
    return log


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        kind, label, check, value = line.split("\t")
        figures[(kind, label, check)] = None if value == "none" else float(value)
    if not figures:
        raise RuntimeError(f"no figures in {path}")
    return figures


def read_messages(log):
    text = Path(log).read_text()
    start = text.find("check views: reading")
    end = text.find("check views: constraints read")
    if start < 0 or end < 0:
        raise RuntimeError(f"{log} lacks the constraint markers")
    # The router notes the origin of each file that it reads, which is no message about the constraints
    return [line for line in text[start:end].splitlines()[1:] if READ_MESSAGES.search(line) and not FILE_NOTE.match(line)]


def text_of(value):
    return "none" if value is None else f"{value:.3f}"


# Netlist, LEF and DEF

def netlist_ports(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise RuntimeError(f"no module {top} in {path}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            bits = 1
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                bits = abs(high - low) + 1
                if min(high, low) != 0:
                    raise RuntimeError(f"{name.strip()} does not start at bit 0")
            ports[name.strip()] = (direction, bits)
    return ports


def expand(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width == 1:
            bits[name] = direction
        else:
            for index in range(width):
                bits[f"{name}[{index}]"] = direction
    return bits


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise RuntimeError(f"no MACRO in {path}")
    body = macro.group(2)
    lef = {"name": macro.group(1), "pins": {}, "obs": {}}
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
    foreign = re.search(r"FOREIGN\s+\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)", body)
    lef["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    lef["origin"] = (float(foreign.group(1)), float(foreign.group(2))) if foreign else (0.0, 0.0)
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        lef["pins"][pin.group(1)] = {"direction": direction.group(1).lower() if direction else None,
                                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes_of(pin.group(2))}
    obs = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    for layer, rect in shapes_of(obs.group(1)) if obs else []:
        lef["obs"].setdefault(layer, []).append(rect)
    return lef


def shapes_of(text):
    shapes = []
    layer = None
    for match in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;", text):
        if match.group(1):
            layer = match.group(1)
        else:
            shapes.append((layer, tuple(round(float(v), 4) for v in match.groups()[1:])))
    return shapes


def read_def(path):
    text = Path(path).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "pins": {}, "stripes": {}, "layers": set()}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place or place.group(3) != "N":
            raise RuntimeError(f"DEF pin {name.group(1)} is not placed upright")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, tuple(round((int(v) + (x if i % 2 == 0 else y)) / scale, 4) for i, v in enumerate(corners)))
                  for layer, *corners in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        design["pins"][name.group(1)] = {"special": "+ SPECIAL" in entry, "shapes": shapes}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        net = re.search(r"-\s+(\S+)", entry)
        if not net:
            continue
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            x1, y1, x2, y2 = (int(v) for v in (x1, y1, x2, y2))
            rect = (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                    max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))
            design["stripes"].setdefault((net.group(1), layer), set()).add(tuple(round(v / scale, 4) for v in rect))
    design["layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\b", text))
    design["layers"] |= {layer for pin in design["pins"].values() for layer, _ in pin["shapes"]}
    return design


def covered(rects, die):
    """Whether the rectangles together cover the die"""
    xs = sorted({die[0], die[2]} | {v for r in rects for v in (r[0], r[2]) if die[0] < v < die[2]})
    ys = sorted({die[1], die[3]} | {v for r in rects for v in (r[1], r[3]) if die[1] < v < die[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                return False
    return True


# Liberty

def liberty_pins(text, root):
    types = {}
    for group in root.walk():
        if group.kind == "type":
            attributes = group.attributes(text)
            types[group.argument] = int(attributes["bit_width"])
    pins, buses, power = {}, {}, set()
    for group in root.walk():
        attributes = group.attributes(text) if group.kind in ("pin", "bus", "pg_pin") else {}
        if group.kind == "pin":
            pins[group.argument] = attributes.get("direction")
        elif group.kind == "bus":
            buses[group.argument] = types.get(attributes.get("bus_type"))
        elif group.kind == "pg_pin":
            power.add((group.argument, attributes.get("pg_type")))
    area = None
    for group in root.walk():
        if group.kind == "cell":
            area = float(group.attributes(text)["area"])
    return pins, buses, power, area


def output_delays(text, root):
    """First value of each clock-to-output table, by pin, clock, side and edge"""
    delays = {}
    for pin, attributes, tables in timing_arcs(text, root):
        if attributes.get("timing_type") in OUTPUT_TYPES:
            side = "early" if "sdf_cond" in attributes else "late"
            for table in tables:
                rows, _, _ = table_values(text, table)
                delays[(pin, attributes["related_pin"], side, table.kind)] = rows[0][0]
    return delays


def group_of(pin):
    for group, prefixes in PORT_GROUPS.items():
        if any(pin == prefix or pin.startswith(prefix) for prefix in prefixes):
            return group
    return None


def tolerances(text, root, wire, free, derate, differences, checked):
    """Largest pessimism that the guard bands and the errors they cover can give each port and side"""
    shapes = templates(text, root)
    rounding = table_rounding(text, root)
    found = {}
    largest = {"port wires": 0.0, "interpolation": 0.0, "writer's timer": 0.0}
    for pin, attributes, _, side, _, lumped, interpolation in arc_terms(text, root, shapes, wire, derate):
        clock = attributes["related_pin"]
        writer = max(0.0, -differences.get((pin, side), 0.0))
        bound = 2 * (lumped + interpolation + rounding) + writer
        if attributes["timing_type"].startswith("setup") and pin in free:
            points, largest_tree = clock_tree_delay(text, root, shapes, clock)
            smallest = min_tree_delay(text, root, shapes, clock, points)
            bound += max(high - EARLY_DERATE * low for high, low in zip(largest_tree, smallest))
        found[(pin, side)] = max(found.get((pin, side), 0.0), bound)
        if side != checked:
            continue
        for name, value in (("port wires", lumped), ("interpolation", interpolation), ("writer's timer", writer)):
            largest[name] = max(largest[name], value)
    return found, largest


def min_tree_delay(text, root, shapes, clock, points):
    for pin, attributes, tables in timing_arcs(text, root):
        if pin == clock and attributes.get("timing_type") == "min_clock_tree_path":
            curves = []
            for table in tables:
                rows, _, _ = table_values(text, table)
                curves.append((shapes[table.argument][0][1], rows[0]))
            return [min(interpolate(p, v, x) for p, v in curves) for x in points]
    raise RuntimeError(f"no min_clock_tree_path on {clock}")


# Checks

def check_sdc(check, work, views):
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode} {corner}"
            text = (views / f"ezhou_ldpc_{mode}_{corner}.sdc").read_text()
            leftovers = re.findall(r"^(?:\s*source\s.*|.*(?:at_mean_arrival|mean_clock_arrival|/opt/signoff|-reference_pin|::env|\$core_period).*)$", text, re.M)
            check.expect(not leftovers, f"sdc {name} stands alone", f"{len(leftovers)} lines that need the helper"
                         + (f": {leftovers[0].strip()}" if leftovers else ""))
            messages = read_messages(work / f"{mode}_{corner}_flat.log")
            check.expect(not messages, f"sdc {name} reads cleanly", f"{len(messages)} messages while reading"
                         + (f": {messages[0].strip()}" if messages else ""))
            project = read_figures(work / f"{mode}_{corner}_project.tsv")
            flat = read_figures(work / f"{mode}_{corner}_flat.tsv")
            for kind in ("clock", "group", "port"):
                keys = sorted(key for key in project if key[0] == kind)
                other = sorted(key for key in flat if key[0] == kind)
                worst, where, mismatched = 0.0, None, []
                for key in keys:
                    first, second = project[key], flat.get(key)
                    if key not in flat or (first is None) != (second is None):
                        mismatched.append(key)
                    elif first is not None and abs(first - second) > worst:
                        worst, where = abs(first - second), key
                unmatched = len(mismatched) + len(set(keys) ^ set(other))
                detail = f"{len(keys)} worst slacks, largest difference {worst:.3f} ps" + (f" ({where[1]} {where[2]})" if where else "")
                if unmatched:
                    detail += f", {unmatched} unmatched"
                if kind == "clock":
                    detail += "; " + ", ".join(f"{label} {side} {text_of(project[key])}" for key in keys for _, label, side in [key])
                label = {"clock": "clocks", "group": "port groups", "port": "ports"}[kind]
                check.expect(keys and not unmatched and worst <= SDC_TOLERANCE_PS, f"sdc {name} {label}", detail)


def check_models(check, work, views, spef, libraries, sdc):
    free = latency_free_ports(sdc)
    derate = late_derate(sdc)
    for corner in CORNERS:
        side = MODEL_CHECK[corner]
        text, root = read_liberty(views / f"ezhou_ldpc_{corner}.lib")
        wire = port_wire_delays(spef, libraries[corner].split())
        differences = timer_differences(work / f"func_{corner}_flat.tsv", work / f"func_{corner}_writer.tsv")
        limits, largest = tolerances(text, root, wire, free, derate, differences, side)
        flat = read_figures(work / f"func_{corner}_flat.tsv")
        model = read_figures(work / f"model_{corner}.tsv")
        messages = read_messages(work / f"model_{corner}.log")
        check.expect(not messages, f"model {corner} top reads cleanly", f"{len(messages)} messages while reading the SDC"
                     + (f": {messages[0].strip()}" if messages else ""))
        messages = read_messages(work / f"func_{corner}_writer.log")
        check.expect(not messages, f"model {corner} writer's flat timing reads cleanly",
                     f"{len(messages)} messages while reading the SDC" + (f": {messages[0].strip()}" if messages else ""))

        # Every port that the layout times has a path through the model, and no other
        timed = {key[1] for key in flat if key[0] == "port" and key[2] == side}
        modelled = {key[1] for key in model if key[0] == "port" and key[2] == side}
        check.expect(timed and timed == modelled, f"model {corner} {side} arcs",
                     f"{len(timed)} ports timed flat, {len(timed - modelled)} of them without a model path, "
                     f"{len(modelled - timed)} model paths the layout lacks"
                     + (f": {sorted(timed ^ modelled)[0]}" if timed != modelled else ""))

        # No port reads better through the model, nor worse than its bound
        optimistic, loose = [], []
        for port in sorted(timed & modelled):
            pessimism = flat[("port", port, side)] - model[("port", port, side)]
            if pessimism < -ROUNDING_PS:
                optimistic.append(f"{port} {pessimism:.3f}")
            elif pessimism > limits.get((port, side), 0.0):
                loose.append(f"{port} {pessimism:.3f} of {limits.get((port, side), 0.0):.2f}")
        check.expect(timed and not optimistic and not loose, f"model {corner} {side} ports",
                     f"{len(timed & modelled)} ports, {len(optimistic)} optimistic, {len(loose)} beyond their bound"
                     + (f": {(optimistic + loose)[0]} ps" if optimistic or loose else ""))

        print(f"model {corner}: worst {side} slack in ps, flat against model; largest terms "
              + ", ".join(f"{name} {value:.2f}" for name, value in largest.items()) + " ps", flush=True)
        for group in PORT_GROUPS:
            key = ("group", group, side)
            if key not in flat or key not in model:
                check.expect(False, f"model {corner} {group}", "no figure from one of the sessions")
                continue
            first, second = flat[key], model[key]
            limit = max((limits.get((port, side), 0.0) for port in timed if group_of(port) == group), default=0.0)
            if first is None or second is None:
                ok = first is None and second is None
                detail = f"flat {text_of(first)}, model {text_of(second)}"
            else:
                pessimism = first - second
                ok = -ROUNDING_PS <= pessimism <= limit
                detail = (f"flat {first:.3f}, model {second:.3f}, pessimism {pessimism:.3f} ps of at most {limit:.2f}"
                          + (" (optimistic)" if pessimism < -ROUNDING_PS else ""))
            check.expect(ok, f"model {corner} {group}", detail)


def check_corners(check, views):
    slow = output_delays(*read_liberty(views / "ezhou_ldpc_SS.lib"))
    fast = output_delays(*read_liberty(views / "ezhou_ldpc_FF.lib"))
    slower = [key for key in slow if key in fast and fast[key] >= slow[key]]
    ratio = max((fast[key] / slow[key] for key in slow if key in fast), default=None)
    check.expect(slow and set(slow) == set(fast) and not slower, "model FF clock to output",
                 f"{len(fast)} FF tables, {len(slower)} not faster than SS"
                 + (f", FF at most {ratio:.2f} of SS" if ratio else "") + (f": {slower[0]}" if slower else ""))


def check_pins(check, views, netlist, design):
    ports = netlist_ports(netlist, "ezhou_ldpc")
    bits = expand(ports)
    lef = read_lef(views / "ezhou_ldpc.lef")
    signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    supplies = {(name, pin["use"]) for name, pin in lef["pins"].items() if pin["use"] != "SIGNAL"}
    areas = {}
    for corner in CORNERS:
        pins, buses, power, area = liberty_pins(*read_liberty(views / f"ezhou_ldpc_{corner}.lib"))
        areas[f"Liberty {corner}"] = area
        wrong = sorted(set(pins.items()) ^ set(bits.items()))
        check.expect(not wrong, f"pins Liberty {corner} and netlist",
                     f"{len(pins)} and {len(bits)} pins, {len(wrong)} differ in name or direction" + (f": {wrong[0]}" if wrong else ""))
        widths = {name: width for name, (_, width) in ports.items() if width > 1}
        check.expect(buses == widths, f"buses Liberty {corner} and netlist",
                     ", ".join(f"{name}[{width - 1}:0]" for name, width in sorted(widths.items()))
                     + ("" if buses == widths else f" against {sorted(buses.items())}"))
        check.expect(power == {("VDD", "primary_power"), ("VSS", "primary_ground")}, f"supplies Liberty {corner}",
                     ", ".join(sorted(f"{name} {kind}" for name, kind in power)))
    wrong = sorted(set(signals.items()) ^ set(bits.items()))
    check.expect(not wrong, "pins LEF and netlist",
                 f"{len(signals)} and {len(bits)} signal pins, {len(wrong)} differ in name or direction" + (f": {wrong[0]}" if wrong else ""))
    check.expect(supplies == {("VDD", "POWER"), ("VSS", "GROUND")}, "supplies LEF", ", ".join(sorted(f"{n} {u}" for n, u in supplies)))
    die = design["die"]
    areas["LEF"] = lef["size"][0] * lef["size"][1] if lef["size"] else None
    areas["DEF die"] = (die[2] - die[0]) * (die[3] - die[1])
    spread = max(areas.values()) - min(areas.values()) if None not in areas.values() else None
    check.expect(spread is not None and spread <= AREA_TOLERANCE_UM2, "area",
                 ", ".join(f"{name} {value:.3f}" if value is not None else f"{name} none" for name, value in areas.items()) + " um2")
    return lef


def expected_side(pin):
    if pin.startswith("s_axis_"):
        return "north", "M5", "west half"
    if pin.startswith("m_axis_"):
        return "north", "M5", "east half"
    if pin == "clk":
        return "west", "M4", "south-west corner"
    if pin.startswith(("ring_", "status_")) or pin == "rst_n":
        return "west", "M4", None
    if pin.startswith("scan_"):
        return "south", "M5", None
    return None, None, None


def check_abstract(check, lef, design):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(lef["size"] is not None and abs(lef["size"][0] - width) < 1e-3 and abs(lef["size"][1] - height) < 1e-3
                 and lef["origin"] == (0.0, 0.0) and die[:2] == [0.0, 0.0],
                 "abstract size", f"LEF {lef['size']} at {lef['origin']}, die {width:.3f} by {height:.3f} at {die[:2]}")

    # Signal pins on their edge and layer, where the DEF has them
    misplaced, moved = [], []
    for name, pin in lef["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        edge, layer, part = expected_side(name)
        shapes = pin["shapes"]
        placed = design["pins"].get(name, {}).get("shapes", [])
        if sorted(shapes) != sorted(placed):
            moved.append(name)
        for shape_layer, (x1, y1, x2, y2) in shapes:
            touches = {"north": abs(y2 - height) < 1e-3, "south": abs(y1) < 1e-3, "west": abs(x1) < 1e-3,
                       "east": abs(x2 - width) < 1e-3}
            good = edge is not None and touches[edge] and shape_layer == layer
            if part == "west half":
                good = good and x2 <= width / 2
            elif part == "east half":
                good = good and x1 >= width / 2
            elif part == "south-west corner":
                good = good and y2 <= CLOCK_CORNER_UM
            if not good:
                misplaced.append(f"{name} {shape_layer} ({x1}, {y1})")
        if not shapes:
            misplaced.append(f"{name} without a shape")
    signals = [name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"]
    check.expect(signals and not misplaced, "abstract pin edges",
                 f"{len(signals)} pins, {len(misplaced)} off their planned edge or layer" + (f": {misplaced[0]}" if misplaced else ""))
    check.expect(signals and not moved, "abstract pin positions",
                 f"{len(signals)} pins, {len(moved)} away from their DEF shape" + (f": {moved[0]}" if moved else ""))

    # Supply pins on the top straps, where the top level's bumps connect
    for net in ("VDD", "VSS"):
        shapes = set(lef["pins"].get(net, {}).get("shapes", []))
        placed = set(design["pins"].get(net, {}).get("shapes", []))
        top = max((layer for layer, _ in placed), key=lambda layer: int(layer[1:]), default=None)
        stripes = {(top, rect) for rect in design["stripes"].get((net, top), set())}
        check.expect(shapes and shapes == placed and placed <= stripes and len(stripes) == len(placed),
                     f"abstract {net} pins", f"{len(shapes)} LEF shapes, {len(placed)} DEF pin shapes, "
                     f"{len(stripes)} {top} straps of {net}")

    # Obstructions over each metal layer of the layout
    open_layers = sorted((layer for layer in design["layers"] if not covered(lef["obs"].get(layer, []), die)),
                         key=lambda layer: int(layer[1:]))
    check.expect(design["layers"] and not open_layers, "abstract obstructions",
                 f"{', '.join(sorted(design['layers'], key=lambda layer: int(layer[1:])))} used, "
                 f"{len(open_layers)} not covered over the die" + (f": {', '.join(open_layers)}" if open_layers else ""))


def write_top(netlist, work):
    ports = netlist_ports(netlist, "ezhou_ldpc")
    lines = [f"module ezhou_ldpc_top ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines.append(f"  ezhou_ldpc u_macro ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    (work / "top.v").write_text("\n".join(lines) + "\n")


def write_top_sdc(views, work, corner):
    # Register-to-register exceptions have no objects at the top, where the model hides the registers
    lines = (views / f"ezhou_ldpc_func_{corner}.sdc").read_text().splitlines()
    kept = [line for line in lines if "all_registers" not in line]
    path = work / f"top_{corner}.sdc"
    path.write_text("\n".join(kept) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True, help="functional SDC of the project, for the latency-free ports")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    views, work = args.views, args.work
    libraries = {"SS": args.slow_libs, "FF": args.fast_libs}
    check = Check()

    delivered = ["ezhou_ldpc.gds", "ezhou_ldpc.lef", "ezhou_ldpc.v", "ezhou_ldpc.spef", "ezhou_ldpc_SS.lib", "ezhou_ldpc_FF.lib"] + \
        [f"ezhou_ldpc_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    missing = [name for name in delivered if not (views / name).is_file() or (views / name).stat().st_size == 0]
    check.expect(not missing, "views present", f"{len(delivered) - len(missing)} of {len(delivered)} files"
                 + (f", missing {', '.join(missing)}" if missing else ""))
    if missing:
        fail(f"views: {len(missing)} files missing")

    # Time the flat layout with each stand-alone SDC, and the top with each model
    write_top(args.netlist, work)
    sessions = []
    for mode in MODES:
        for corner in CORNERS:
            sessions.append(({"LIBS": libraries[corner], "NETLISTS": args.netlist, "TOP": "ezhou_ldpc", "SPEF": args.spef,
                              "SDC": str(views / f"ezhou_ldpc_{mode}_{corner}.sdc"),
                              "FIGURES": str(work / f"{mode}_{corner}_flat.tsv")}, work / f"{mode}_{corner}_flat.log"))
    for corner in CORNERS:
        sessions.append(({"LIBS": f"{libraries[corner]} {views / f'ezhou_ldpc_{corner}.lib'}", "NETLISTS": str(work / "top.v"),
                          "TOP": "ezhou_ldpc_top", "SDC": str(write_top_sdc(views, work, corner)),
                          "FIGURES": str(work / f"model_{corner}.tsv")}, work / f"model_{corner}.log"))
    print(f"views: {len(sessions)} timer sessions, {args.jobs} at a time", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_timer, args.timer, args.script, environment, log) for environment, log in sessions]
        for future in concurrent.futures.as_completed(futures):
            try:
                print(f"views: {Path(future.result()).name} done", flush=True)
            except RuntimeError as error:
                fail(str(error))

    check_sdc(check, work, views)
    check_models(check, work, views, args.spef, libraries, args.sdc)
    check_corners(check, views)
    design = read_def(args.def_path)
    lef = check_pins(check, views, args.netlist, design)
    check_abstract(check, lef, design)

    if check.failures:
        fail(f"views: {check.failures} checks failed")
    print("views: all checks passed", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, ValueError, OSError, KeyError) as error:
        fail(f"views: the check could not run: {error!r}")
