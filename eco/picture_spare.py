#!/usr/bin/env python3
# Picture of the spare groups and hold cells

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import readme_picture as picture

GROUPS = [
    ("spare", "spare cell", "#0072b2"),
    ("tie", "tie cell", "#009e73"),
    ("flop", "spare flop", "#e69f00"),
    ("hold", "crossing hold cell", "#e00000"),
]
SPARE = re.compile(r"^spare_g\d+_(\w+?)_\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    # Colour spares by kind, ties and the hold chains
    sizes = picture.read_sizes(args.lef)
    design = picture.read_def(args.def_file)
    unit_of = {}
    for name in design["components"]:
        if name.startswith("ring_hold_"):
            unit_of[name] = "hold"
            continue
        match = SPARE.match(name)
        if match:
            kind = match.group(1)
            unit_of[name] = "tie" if kind == "tie" else "flop" if kind == "dff" else "spare"
    counts = {key: sum(1 for value in unit_of.values() if value == key) for key, _, _ in GROUPS}
    print("spare picture: " + ", ".join(f"{label} {counts[key]}" for key, label, _ in GROUPS))
    if not counts["spare"] or not counts["hold"]:
        sys.exit("spare picture: no spare or no hold cell in the layout")

    # Draw with the unit picture's outline, macros and pins, the other cells faint
    picture.REST_COLOR = "#ececec"
    picture.FILL_COLOR = "#f8f8f8"
    picture.UNITS = [(key, label, "\0", fill) for key, label, fill in GROUPS]
    picture.LEGEND = [["spare", "flop"], ["tie", "hold"]]
    picture.draw(design, sizes, unit_of, args.out, args.width)


if __name__ == "__main__":
    main()
