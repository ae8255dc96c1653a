# Picture of a layout's cells by threshold

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import readme_picture as picture

THRESHOLDS = [
    ("rvt", "RVT", "#c8c8c8"),
    ("lvt", "LVT", "#0072b2"),
    ("slvt", "SLVT", "#e00000"),
    ("swapped", "swapped up", "#f0c000"),
]
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", help="the layout before the swaps, whose swapped cells are marked")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    # Colour each standard cell by its threshold, fill and taps aside
    sizes = picture.read_sizes(args.lef)
    design = picture.read_def(args.def_file)
    start = picture.read_def(args.start_def)["components"] if args.start_def else {}
    key_of = {"SL": "slvt", "L": "lvt", "R": "rvt"}
    unit_of = {}
    for name, (master, *_rest) in design["components"].items():
        match = FLAVOUR.search(master)
        if not match or picture.FILL_CELLS.match(name) or master.startswith(("TAPCELL", "DECAP", "FILLER")):
            continue
        unit_of[name] = key_of[match.group(1)]
        if name in start and start[name][0] != master:
            unit_of[name] = "swapped"
    counts = {key: sum(1 for value in unit_of.values() if value == key) for key, _, _ in THRESHOLDS}
    print("threshold picture: " + ", ".join(f"{label} {counts[key]}" for key, label, _ in THRESHOLDS))

    # Draw with the unit picture's outline, macros and pins
    picture.UNITS = [(key, label, "\0", fill) for key, label, fill in THRESHOLDS]
    picture.LEGEND = [["rvt", "lvt"], ["slvt", "swapped"]]
    picture.draw(design, sizes, unit_of, args.out, args.width)


if __name__ == "__main__":
    main()
