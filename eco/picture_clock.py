#!/usr/bin/env python3
# Picture of the clock tree's cells by threshold

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import readme_picture as picture

GROUPS = [
    ("slvt", "SLVT buffer", "#e00000"),
    ("lvt", "LVT leaf (swapped)", "#0072b2"),
    ("rvt", "RVT clock gate", "#009e73"),
    ("other", "other tree cell", "#000000"),
]
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tree", required=True, help="the clock stage's survey of the start tree")
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    # Colour the tree's cells by threshold as they stand in the final layout
    with open(args.tree) as reader:
        next(reader)
        tree = {line.split("\t")[0] for line in reader if line.strip()}
    with open(args.swaps) as reader:
        next(reader)
        swapped = {line.split("\t")[0] for line in reader if line.strip()}
    sizes = picture.read_sizes(args.lef)
    design = picture.read_def(args.def_file)
    key_of = {"SL": "slvt", "L": "lvt", "R": "rvt"}
    unit_of = {}
    for name, (master, *_rest) in design["components"].items():
        match = FLAVOUR.search(master)
        if name not in tree or not match:
            continue
        unit_of[name] = key_of[match.group(1)]
        if unit_of[name] == "lvt" and name not in swapped:
            unit_of[name] = "other"
    missing = sorted(tree - set(design["components"]))
    counts = {key: sum(1 for value in unit_of.values() if value == key) for key, _, _ in GROUPS}
    print("clock picture: " + ", ".join(f"{label} {counts[key]}" for key, label, _ in GROUPS))
    if missing or len(unit_of) != len(tree):
        sys.exit(f"clock picture: {len(tree) - len(unit_of)} tree cells not drawn ({missing[:3]})")

    # Draw with the unit picture's outline, macros and pins, the other cells faint
    picture.REST_COLOR = "#ececec"
    picture.FILL_COLOR = "#f8f8f8"
    picture.UNITS = [(key, label, "\0", fill) for key, label, fill in GROUPS]
    picture.LEGEND = [["slvt", "lvt"], ["rvt", "other"]]
    picture.draw(design, sizes, unit_of, args.out, args.width)


if __name__ == "__main__":
    main()
