#!/usr/bin/env python3
"""Ezhou-LDPC floorplan and scan check"""

import argparse
import re
import sys
from pathlib import Path

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.4
ASPECT_TOLERANCE = 0.005
SLVT_SHARE = 0.32
CLOCK_CORNER_UM = 5.0
HALO_UM = 1.0
SCAN_CHAINS = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MACROS = {"fakeram_256x64": "bank", "fakeram_256x128": "check"}


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, label, detail):
        print(f"{'pass' if condition else 'FAIL'}  {label}: {detail}", flush=True)
        if not condition:
            self.failures += 1


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist_masters(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    masters = []
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters.append(match.group(1))
    if not masters:
        sys.exit(f"check: no instances read from {netlist}")
    return masters


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"check: {path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(v) / scale for v in die.groups()]

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + max(count_y - 1, 0) * step_y) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"check: {path} has no COMPONENTS")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x) / scale, int(y) / scale, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1)] = (match.group(2), "UNPLACED", None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        if name and not special:
            design["pins"][name.group(1)] = (layer.group(1) if layer else None,
                                            int(place.group(2)) / scale if place else None,
                                            int(place.group(3)) / scale if place else None)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        match = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if match:
            design["blockages"].append([int(v) / scale for v in match.groups()])

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
            design["nets"][name.group(1)] = (pins, layers)
    return design


def unescape(name):
    return name.replace("\\", "")


def vt_of(master):
    for suffix, flavour in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return flavour
    return None


def check_cells(args):
    check = Check()
    masters = read_netlist_masters(args.netlist)
    sizes = read_lef_sizes(args.lef)
    cells = [m for m in masters if m not in MACROS]
    flops = [m for m in cells if m.startswith(("DFF", "SDF"))]
    gates = [m for m in cells if m.startswith("ICG")]
    flavours = {}
    for master in cells:
        flavours[vt_of(master)] = flavours.get(vt_of(master), 0) + 1
    area = sum(sizes[m][0] * sizes[m][1] for m in cells if m in sizes)
    print(f"cells {len(cells)}  flops {len(flops)}  clock gates {len(gates)}  macros {len(masters) - len(cells)}  "
          f"cell area {area:.1f} um2")
    print("vt " + "  ".join(f"{k} {v} ({v / len(cells):.1%})" for k, v in sorted(flavours.items(), key=str)))
    check.expect(all(m in sizes for m in masters), "sizes", "every master has a LEF size")
    check.expect(flavours.get(None, 0) == 0, "vt", f"{flavours.get(None, 0)} cells of no known flavour")
    share = flavours.get("SLVT", 0) / len(cells)
    check.expect(share <= SLVT_SHARE, "slvt", f"{share:.1%} of cells, at most {SLVT_SHARE:.0%}")
    return check.failures


def check_placed(args):
    check = Check()
    sizes = read_lef_sizes(args.lef)
    masters = read_netlist_masters(args.netlist)
    start = read_def(args.floorplan)
    placed = read_def(args.placed)

    # Outline and starting utilization
    x1, y1, x2, y2 = placed["die"]
    aspect = (x2 - x1) / (y2 - y1)
    check.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "outline", f"{x2 - x1:.3f} x {y2 - y1:.3f} um, aspect {aspect:.4f}")
    if not start["rows"]:
        check.expect(False, "rows", "the floorplan has no rows")
        return check.failures
    core = (min(r[0] for r in start["rows"]), min(r[1] for r in start["rows"]),
            max(r[2] for r in start["rows"]), max(r[3] for r in start["rows"]))
    row_height = min(sizes[m][1] for m in masters if m not in MACROS)
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1])
    design_area = sum(sizes[m][0] * sizes[m][1] for m in masters)
    utilization = design_area / core_area
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{utilization:.2%} of the core at the start, target {UTILIZATION:.0%}")
    core_top = core[3] + row_height

    # Macros: fixed, upright, inside the core and apart
    macros = {n: c for n, c in placed["components"].items() if c[0] in MACROS}
    check.expect(len(macros) == 10, "macros", f"{len(macros)} SRAMs placed")
    boxes = {}
    for name, (master, status, x, y, orient) in sorted(macros.items()):
        width, height = sizes[master]
        boxes[name] = (x, y, x + width, y + height)
        upright = orient in ("N", "FN")
        inside = x >= core[0] - 1e-3 and y >= core[1] - 1e-3 and x + width <= core[2] + 1e-3 and y + height <= core_top + 1e-3
        check.expect(status == "FIXED" and upright and inside, "macro",
                     f"{unescape(name)} {status} {orient} at ({x:.3f}, {y:.3f})")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                check.expect(False, "overlap", f"{unescape(first)} and {unescape(second)}")

    # Banks in a row along the north edge, pins facing inside each pair
    banks = sorted((n for n in macros if macros[n][0] == "fakeram_256x64"), key=lambda n: macros[n][2])
    flush = all(abs(boxes[n][3] - core_top) < 0.1 for n in banks)
    check.expect(len(banks) == 8 and flush, "bank row", f"{len(banks)} banks, top edges at the core's north edge: {flush}")
    pairs_face = all(macros[banks[2 * p]][4] == "FN" and macros[banks[2 * p + 1]][4] == "N" for p in range(len(banks) // 2))
    check.expect(pairs_face, "bank pairs", "west bank mirrored, east bank upright, so pins face the pair's channel")
    checks = sorted((n for n in macros if macros[n][0] == "fakeram_256x128"), key=lambda n: macros[n][2])
    corner = len(checks) == 2 and abs(boxes[checks[1]][2] - core[2]) < 0.1 and all(abs(boxes[n][1] - core[1]) < 0.1 for n in checks)
    facing = len(checks) == 2 and macros[checks[0]][4] == "FN" and macros[checks[1]][4] == "N"
    check.expect(corner and facing, "check-sum pair", "at the south-east corner, pins facing across one channel")

    # Keep-outs: no cell inside a macro or its halo, and channel blockages in place
    intruders = []
    for name, (master, status, x, y, orient) in placed["components"].items():
        if master in MACROS or x is None:
            continue
        width, height = sizes.get(master, (0, 0))
        cx, cy = x + width / 2, y + height / 2
        for box in boxes.values():
            if box[0] - HALO_UM < cx < box[2] + HALO_UM and box[1] - HALO_UM < cy < box[3] + HALO_UM:
                intruders.append(unescape(name))
                break
    check.expect(not intruders, "keep-out", f"{len(intruders)} cells inside a macro halo of {HALO_UM} um"
                 + (f", such as {intruders[0]}" if intruders else ""))
    unplaced = [n for n, c in placed["components"].items() if c[2] is None]
    check.expect(not unplaced, "placement", f"{len(unplaced)} cells without a place")
    channels = []
    for index in range(0, len(banks), 2):
        channels.append((boxes[banks[index]][2], boxes[banks[index]][1], boxes[banks[index + 1]][0], boxes[banks[index]][3]))
    if len(checks) == 2:
        channels.append((boxes[checks[0]][2], boxes[checks[0]][1], boxes[checks[1]][0], boxes[checks[0]][3]))
    covered = sum(1 for c in channels if any(b[0] <= c[0] + 0.01 and b[2] >= c[2] - 0.01 and b[1] <= c[1] + 0.01
                                               and b[3] >= c[3] - 0.01 for b in placed["blockages"]))
    check.expect(covered == len(channels) == 5, "channels", f"{covered} of {len(channels)} SRAM channels under a blockage")

    # Pin sides
    width, height = x2 - x1, y2 - y1

    def side(pin):
        layer, x, y = placed["pins"][pin]
        if x is None:
            return None
        return "north" if abs(y - y2) < 0.5 else "south" if abs(y - y1) < 0.5 else "west" if abs(x - x1) < 0.5 \
            else "east" if abs(x - x2) < 0.5 else "inside"

    misplaced = []
    for pin, (layer, x, y) in placed["pins"].items():
        where = side(pin)
        if pin.startswith("s_axis_"):
            good = where == "north" and x < x1 + width / 2
        elif pin.startswith("m_axis_"):
            good = where == "north" and x > x1 + width / 2
        elif pin == "clk":
            good = where in ("south", "west") and (x - x1) + (y - y1) <= CLOCK_CORNER_UM
        elif pin.startswith(("ring_", "status_")):
            good = where == "west"
        elif pin.startswith("scan_"):
            good = where == "south"
        elif pin == "rst_n":
            good = where in ("south", "west")
        else:
            good = False
        if not good:
            misplaced.append(f"{pin} ({where})")
    check.expect(len(placed["pins"]) > 0 and not misplaced, "pins",
                 f"{len(placed['pins'])} pins, {len(misplaced)} off their side" + (f": {', '.join(misplaced[:4])}" if misplaced else ""))

    # Signal layers
    settings = Path(args.config).read_text()
    top = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", settings, re.M)
    bottom = re.search(r"^export MIN_ROUTING_LAYER\s*=\s*(\S+)", settings, re.M)
    check.expect(top is not None and top.group(1) == "M7" and bottom is not None and bottom.group(1) in SIGNAL_LAYERS,
                 "routing layers", f"signals from {bottom.group(1) if bottom else None} to {top.group(1) if top else None}")
    high_pins = [p for p, (layer, x, y) in placed["pins"].items() if layer not in SIGNAL_LAYERS]
    high_wires = [n for n, (pins, layers) in placed["nets"].items() if layers - set(SIGNAL_LAYERS)]
    check.expect(not high_pins and not high_wires, "signal layers",
                 f"{len(high_pins)} pins and {len(high_wires)} nets above M7")

    # Scan chains, traced from scan_in to scan_out through the scan flops
    scan_flops = {n: c for n, c in placed["components"].items() if c[0].startswith("SDF")}
    if not scan_flops and not args.stitched:
        check.expect(True, "scan", "no scan flops yet, chains are stitched after placement")
    else:
        # Follow a net through repeaters (port buffers, hold buffers, inverters, the clock-style
        # inverters that placement repair may put on a wide net) to the scan inputs
        components = placed["components"]
        readers = {}
        repeater_out = {}
        output_net = {}
        for net, (pins, layers) in placed["nets"].items():
            for inst, pin in pins:
                master = components.get(inst, ("",))[0]
                if pin == "SI":
                    readers.setdefault(net, []).append(inst)
                elif inst in scan_flops and pin == "QN":
                    output_net[inst] = net
                elif master.startswith(("BUF", "INV", "HB", "CKINV")) and pin == "Y":
                    repeater_out[inst] = net
        repeater_loads = {}
        for net, (pins, layers) in placed["nets"].items():
            for inst, pin in pins:
                if inst in repeater_out and pin == "A":
                    repeater_loads.setdefault(net, []).append(inst)

        def next_flop(net):
            frontier = [net]
            visited = set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if readers.get(current):
                    return readers[current][0], current
                frontier.extend(repeater_out[r] for r in repeater_loads.get(current, []))
            return None, None

        def reaches_port(net, port):
            frontier = [net]
            visited = set()
            while frontier:
                current = frontier.pop()
                if current in visited or current not in placed["nets"]:
                    continue
                visited.add(current)
                if ("PIN", port) in placed["nets"][current][0]:
                    return True
                frontier.extend(repeater_out[r] for r in repeater_loads.get(current, []))
            return False

        chains = 0
        lengths = []
        for chain in range(SCAN_CHAINS):
            port = f"scan_in[{chain}]"
            net = next((n for n, (pins, _) in placed["nets"].items() if ("PIN", port) in pins), None)
            length = 0
            seen = set()
            while net is not None:
                flop, _ = next_flop(net)
                if flop is None or flop in seen:
                    break
                seen.add(flop)
                length += 1
                net = output_net.get(flop)
            ends = net is not None and reaches_port(net, f"scan_out[{chain}]")
            if length and ends:
                chains += 1
            lengths.append(length)
        check.expect(chains == SCAN_CHAINS, "scan", f"{chains} of {SCAN_CHAINS} chains from scan_in to scan_out, "
                     f"lengths {min(lengths)} to {max(lengths)}, {len(scan_flops)} scan flops")

    # Placement report from the flow
    report = Path(args.report).read_text() if args.report and Path(args.report).exists() else None
    check.expect(report is not None, "report", f"{args.report}")
    if report is not None:
        for key, label in (("unconstrained", "endpoints"), ("unpowered", "supply pins")):
            found = re.search(rf"^{key} (\d+)", report, re.M)
            check.expect(found is not None and int(found.group(1)) == 0, key,
                         f"{found.group(1) if found else 'no count'} {label}")
        unmatched = re.findall(r"^.*(?:not found|matches nothing|no objects).*$", report, re.M)
        check.expect(not unmatched, "constraints", f"{len(unmatched)} queries that match nothing"
                     + (f": {unmatched[0].strip()}" if unmatched else ""))
    return check.failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--netlist", required=True)
    cells.add_argument("--lef", nargs="+", action="extend", required=True)
    placed = commands.add_parser("placed")
    placed.add_argument("--netlist", required=True)
    placed.add_argument("--floorplan", required=True)
    placed.add_argument("--placed", required=True)
    placed.add_argument("--config", required=True)
    placed.add_argument("--lef", nargs="+", action="extend", required=True)
    placed.add_argument("--report")
    placed.add_argument("--stitched", action="store_true")
    args = parser.parse_args()

    failures = check_cells(args) if args.command == "cells" else check_placed(args)
    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
