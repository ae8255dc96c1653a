#!/usr/bin/env python3
"""Ezhou-LDPC floorplan"""

import argparse
import math
import re
import sys
from pathlib import Path

# Outline fixed at RTL freeze (Floorplan figures in the plan)
CORE_WIDTH = 232.470
CORE_HEIGHT = 166.050

# ASAP7 grid
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
MACRO_X_GRID = SITE_WIDTH
MACRO_Y_GRID = 0.048

# Die-to-core margins in the outline's own aspect, so that core and die share it
MARGIN_Y = 4 * ROW_HEIGHT
MARGIN_X = 28 * SITE_WIDTH

# Rows beside a macro get taps only from 14 um on, and the flow cuts rows this far from a macro
TAPPED_ROW = 14.0
ROW_HALO = 1.0

# Gap between neighbouring bank pairs, whose M4 edges break the spacing rule when they abut
PAIR_GAP = 4 * SITE_WIDTH

BANK_MASTER = "fakeram_256x64"
CHECK_MASTER = "fakeram_256x128"


def log(message):
    print(f"floorplan: {message}", flush=True)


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


def read_instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    instances = []
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def read_ports(netlist):
    ports = []
    text = Path(netlist).read_text()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                ports += [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
            else:
                ports.append(name)
    return ports


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)
    ports = read_ports(args.netlist)

    # Sum the synthesized area
    missing = sorted({master for master, _ in instances if master not in sizes})
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing[:5])}")
    banks = sorted((name for master, name in instances if master == BANK_MASTER), key=natural_key)
    checks = sorted((name for master, name in instances if master == CHECK_MASTER), key=natural_key)
    if len(banks) != 8 or len(checks) != 2:
        sys.exit(f"floorplan: expected 8 {BANK_MASTER} and 2 {CHECK_MASTER}, found {len(banks)} and {len(checks)}")
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in instances if m in (BANK_MASTER, CHECK_MASTER))
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, _ in instances if m not in (BANK_MASTER, CHECK_MASTER))
    log(f"{len(instances)} instances, cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")

    # Take the fixed outline and report how full it starts
    core_width = CORE_WIDTH
    core_height = CORE_HEIGHT
    if abs(core_width / SITE_WIDTH - round(core_width / SITE_WIDTH)) > 1e-6 \
            or abs(core_height / ROW_HEIGHT - round(core_height / ROW_HEIGHT)) > 1e-6:
        sys.exit("floorplan: the core is off the site and row grid")
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    log(f"core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
        f"aspect {die_width / die_height:.4f}, utilization {utilization:.4f}")

    # Banks along the north edge in mirrored pairs, pins facing the channel inside each pair
    bank_width, bank_height = sizes[BANK_MASTER]
    row_start = snap_up(core[0], MACRO_X_GRID)
    bank_step = snap_up(bank_width, MACRO_X_GRID)
    bank_channel = snap_down((core[2] - row_start - 8 * bank_step - 3 * PAIR_GAP) / 4, MACRO_X_GRID)
    if bank_channel - 2 * ROW_HALO < TAPPED_ROW:
        sys.exit(f"floorplan: bank channel of {bank_channel:.2f} um leaves rows without taps")
    bank_y = snap_down(core[3] - bank_height, MACRO_Y_GRID)
    placements = []
    x = row_start
    for pair in range(4):
        placements.append((banks[2 * pair], BANK_MASTER, x, bank_y, "MY"))
        x += bank_step + bank_channel
        placements.append((banks[2 * pair + 1], BANK_MASTER, x, bank_y, "R0"))
        x += bank_step + PAIR_GAP
    if x - PAIR_GAP > core[2] + 1e-6:
        sys.exit("floorplan: the bank row overruns the core")

    # Check-sum SRAMs at the south-east corner, facing each other across one channel
    check_width, check_height = sizes[CHECK_MASTER]
    check_channel = snap_up(TAPPED_ROW + 2 * ROW_HALO + 2.0, MACRO_X_GRID)
    check_y = snap_up(core[1], MACRO_Y_GRID)
    east_x = snap_down(core[2] - check_width, MACRO_X_GRID)
    west_x = east_x - check_channel - check_width
    placements.append((checks[0], CHECK_MASTER, west_x, check_y, "MY"))
    placements.append((checks[1], CHECK_MASTER, east_x, check_y, "R0"))
    band = bank_y - (check_y + check_height)
    if band < TAPPED_ROW:
        sys.exit(f"floorplan: {band:.2f} um between check-sum SRAMs and banks is too little for the crossbar band")
    log(f"bank channel {bank_channel:.3f} um, check-sum channel {check_channel:.3f} um, crossbar band {band:.2f} um")

    # Channels and their mouths, kept free in global placement for hold buffers and wires
    blockages = []
    for pair in range(4):
        left = placements[2 * pair][2] + bank_width
        right = placements[2 * pair + 1][2]
        blockages.append((left, bank_y, right, core[3]))
        blockages.append((left, bank_y - 6.0, right, bank_y))
    left = west_x + check_width
    blockages.append((left, check_y, east_x, check_y + check_height))
    blockages.append((left, check_y + check_height, east_x, check_y + check_height + 6.0))

    with open(out / "floorplan.mk", "w") as mk:
        mk.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        mk.write(f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    with open(out / "macros.tcl", "w") as tcl:
        tcl.write("# Macro placement\n\n")
        for name, master, x, y, orientation in placements:
            tcl.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact\n")
        tcl.write("\n# Soft blockages over the SRAM channels and their mouths, which repair and legalization may still fill\n")
        tcl.write("set block [ord::get_db_block]\n")
        tcl.write("set dbu [$block getDbUnitsPerMicron]\n")
        for x1, y1, x2, y2 in blockages:
            box = " ".join(f"[expr {{round({v:.3f} * $dbu)}}]" for v in (x1, y1, x2, y2))
            tcl.write(f"[odb::dbBlockage_create $block {box}] setSoft\n")

    # Pins
    north = [p for p in ports if p.startswith("s_axis_")], [p for p in ports if p.startswith("m_axis_")]
    west = [p for p in ports if p.startswith(("ring_", "status_"))]
    south = [p for p in ports if p.startswith("scan_")]
    placed = set(sum(north, []) + west + south + ["clk", "rst_n"])
    stray = [p for p in ports if p not in placed]
    if stray:
        sys.exit(f"floorplan: no side for {', '.join(stray)}")

    pins = []

    def along(names, start, end, layer, edge):
        pitch, offset = (M5_PITCH, M5_OFFSET) if layer == "M5" else (M4_PITCH, M4_OFFSET)
        step = (end - start) / len(names)
        for index, name in enumerate(names):
            spot = snap_down(start + (index + 0.5) * step - offset, pitch) + offset
            if edge == "north":
                pins.append((name, layer, spot, die_height))
            elif edge == "south":
                pins.append((name, layer, spot, 0.0))
            else:
                pins.append((name, layer, 0.0, spot))

    # Streams over the halves of the north edge, data bits in order from west to east
    along(sorted(north[0], key=natural_key), core[0] + 2.0, die_width / 2 - 1.0, "M5", "north")
    along(sorted(north[1], key=natural_key), die_width / 2 + 1.0, core[2] - 2.0, "M5", "north")

    # Clock and core reset at the south-west corner, ring and status above them, below the bank row
    along(["clk", "rst_n"], core[1], core[1] + 3.0, "M4", "west")
    ring_order = sorted((p for p in west if p.startswith("ring_in")), key=natural_key) + \
        ["ring_clk", "ring_rst_n"] + \
        sorted((p for p in west if p.startswith(("ring_out", "status_"))), key=natural_key)
    if sorted(ring_order) != sorted(west):
        sys.exit("floorplan: ring and status ports do not match the expected set")
    along(ring_order, core[1] + 20.0, bank_y - 6.0, "M4", "west")

    # Scan ports spread along the south edge, west of the check-sum SRAMs
    chains = sorted({int(re.search(r"\[(\d+)\]", p).group(1)) for p in south if "[" in p})
    scan_order = [f"scan_{kind}[{chain}]" for chain in chains for kind in ("in", "out")]
    scan_order.insert(len(scan_order) // 2, "scan_en")
    if sorted(scan_order) != sorted(south):
        sys.exit("floorplan: scan ports do not pair up")
    along(scan_order, core[0] + 10.0, west_x - 10.0, "M5", "south")

    with open(out / "pins.tcl", "w") as tcl:
        tcl.write("# Pin placement\n\n")
        for name, layer, x, y in pins:
            tcl.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")
    log(f"{len(placements)} macros and {len(pins)} pins written to {out}")


if __name__ == "__main__":
    main()
