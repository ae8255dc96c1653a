#!/usr/bin/env python3
"""Ezhou-LDPC bump feed points"""

import argparse
import math
import re
from pathlib import Path

PITCH = 50.0
PAD = 16.0


def log(message):
    print(f"bumps: {message}", flush=True)


def read_straps(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    straps = {}

    # Straps written as special wiring
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    net = None
    for line in section.splitlines():
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
        found = re.search(r"(M[89]) \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
        if net and found:
            x1, y1 = (int(v) / units for v in found.groups()[1:3])
            x2 = x1 if found.group(4) == "*" else int(found.group(4)) / units
            y2 = y1 if found.group(5) == "*" else int(found.group(5)) / units
            add_strap(straps, net, found.group(1), x1, y1, x2, y2)

    # Straps written as the grid's pins, relative to each pin's place
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for block in section.split(";"):
        head = re.search(r"- (\S+) \+ NET (\S+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", block)
        if not head or not place:
            continue
        origin_x, origin_y = (int(v) / units for v in place.groups())
        for found in re.finditer(r"LAYER (M[89]) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            x1, y1, x2, y2 = (int(v) / units for v in found.groups()[1:])
            if x2 - x1 < y2 - y1:
                add_strap(straps, head.group(2), found.group(1), origin_x + (x1 + x2) / 2, origin_y + y1,
                          origin_x + (x1 + x2) / 2, origin_y + y2)
            else:
                add_strap(straps, head.group(2), found.group(1), origin_x + x1, origin_y + (y1 + y2) / 2,
                          origin_x + x2, origin_y + (y1 + y2) / 2)
    return die, {key: sorted((position, *span) for position, span in found.items()) for key, found in straps.items()}


def add_strap(straps, net, layer, x1, y1, x2, y2):
    """Keep one strap a position, over the full length of its pieces."""
    if layer == "M9" and x1 == x2:
        position, low, high = round(x1, 3), min(y1, y2), max(y1, y2)
    elif layer == "M8" and y1 == y2:
        position, low, high = round(y1, 3), min(x1, x2), max(x1, x2)
    else:
        return
    found = straps.setdefault((net, layer), {})
    old_low, old_high = found.get(position, (low, high))
    found[position] = (min(low, old_low), max(high, old_high))


def lattice(power, ground, low, high):
    """Positions alternating between the rails, each rail's own at least PITCH apart."""
    strap_pitch = power[1][0] - power[0][0]
    half = math.ceil(PITCH / strap_pitch) * strap_pitch / 2
    best = []
    for first in power + ground:
        if not low <= first[0] < low + 2 * half:
            continue
        chosen = [first]
        while True:
            other = ground if chosen[-1] in power else power
            step = min(other, key=lambda strap: abs(strap[0] - chosen[-1][0] - half))
            if step[0] > high or abs(step[0] - chosen[-1][0] - half) > strap_pitch / 2:
                break
            chosen.append(step)
        spare = abs(low + high - chosen[0][0] - chosen[-1][0])
        if not best or (len(chosen), -spare) > (len(best), -abs(low + high - best[0][0] - best[-1][0])):
            best = chosen
    return best, 2 * half


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--toml", required=True)
    args = parser.parse_args()

    die, straps = read_straps(args.def_path)
    columns, column_pitch = lattice(straps["VDD", "M9"], straps["VSS", "M9"], die[0] + PAD / 2, die[2] - PAD / 2)
    log(f"{len(columns)} columns on the M9 straps, each rail's {column_pitch:.1f} um apart")

    # Rows centred between two M8 straps of their own rail, so that the pad covers both vias
    def middles(net):
        lines = [strap[0] for strap in straps[net, "M8"]]
        return [((below + above) / 2, below, above) for below, above in zip(lines, lines[1:])]

    rows, row_pitch = lattice(middles("VDD"), middles("VSS"), die[1] + PAD / 2, die[3] - PAD / 2)
    log(f"{len(rows)} rows between the M8 straps, each rail's {row_pitch:.1f} um apart")

    # Checkerboard: each rail's bumps lie on its own columns and rows
    sources = {}
    for net in ("VDD", "VSS"):
        own_columns = [strap[0] for strap in columns if strap in straps[net, "M9"]]
        own_rows = [row for row in rows if row in middles(net)]
        points = [["M9", x, y] for x in own_columns for _, below, above in own_rows for y in (below, above)]
        sources[net] = points
        log(f"{net}: {len(own_columns)} x {len(own_rows)} bumps at x {', '.join(f'{x:.1f}' for x in own_columns)}, "
            f"y {', '.join(f'{row[0]:.1f}' for row in own_rows)}")

    # Rewrite the two source lines of the sign-off configuration
    lines = Path(args.toml).read_text().splitlines()
    for net, points in sources.items():
        entry = f"sources.{net} = " + "[" + ", ".join(f'["{l}", {x}, {y}]' for l, x, y in points) + "]"
        index = next((i for i, line in enumerate(lines) if line.startswith(f"sources.{net} ")), None)
        if index is None:
            index = next(i for i, line in enumerate(lines) if line.strip() == "[power]")
            lines.insert(index + 1 + list(sources).index(net), entry)
        else:
            lines[index] = entry
    Path(args.toml).write_text("\n".join(lines) + "\n")
    log(f"{args.toml}: {sum(len(p) for p in sources.values()) // 2} bumps written")


if __name__ == "__main__":
    main()
