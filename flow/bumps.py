#!/usr/bin/env python3
"""Ezhou-LDPC bump feed points"""

import argparse
import math
import re
from pathlib import Path

PITCH = 50.0
PAD_POINTS = (-6.0, 0.0, 6.0)


def log(message):
    print(f"bumps: {message}", flush=True)


def read_straps(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    net = None
    for line in section.splitlines():
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
        found = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if net and found:
            width, x1, y1, x2, y2 = (int(v) / units for v in found.groups())
            if x1 == x2:
                straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    return die, {net: sorted(found) for net, found in straps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--toml", required=True)
    args = parser.parse_args()

    die, straps = read_straps(args.def_path)
    power, ground = straps["VDD"], straps["VSS"]
    strap_pitch = power[1][0] - power[0][0]
    stride = math.ceil(PITCH / strap_pitch)
    log(f"M9 straps every {strap_pitch:.1f} um per rail, bump columns every {stride} straps ({stride * strap_pitch:.1f} um)")

    # Columns on every stride-th strap of each rail, VSS columns between VDD columns
    count = (len(power) - 1) // stride + 1
    start = (len(power) - 1 - stride * (count - 1)) // 2
    power_columns = power[start::stride]
    middle = power_columns[0][0] + stride * strap_pitch / 2
    offset = min(range(len(ground)), key=lambda i: abs(ground[i][0] - middle))
    offset -= stride * (offset // stride)
    ground_columns = ground[offset::stride]

    # Rows every PITCH, with VSS rows halfway between VDD rows, so that the rails alternate
    bottom, top = power[0][1] + max(PAD_POINTS) + 1.0, power[0][2] - max(PAD_POINTS) - 1.0
    rows = int((top - bottom - PITCH / 2) // PITCH) + 1
    margin = (top - bottom - PITCH / 2 - (rows - 1) * PITCH) / 2
    power_rows = [bottom + margin + index * PITCH for index in range(rows)]
    ground_rows = [row + PITCH / 2 for row in power_rows]

    sources = {}
    for net, columns, rows_of in (("VDD", power_columns, power_rows), ("VSS", ground_columns, ground_rows)):
        points = []
        for x, _, _ in columns:
            for y in rows_of:
                points += [["M9", round(x, 3), round(y + step, 3)] for step in PAD_POINTS]
        sources[net] = points
        log(f"{net}: {len(columns)} x {len(rows_of)} bumps at x {', '.join(f'{c[0]:.1f}' for c in columns)}, "
            f"y {', '.join(f'{r:.1f}' for r in rows_of)}")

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
    log(f"{args.toml}: {sum(len(p) for p in sources.values()) // len(PAD_POINTS)} bumps written")


if __name__ == "__main__":
    main()
