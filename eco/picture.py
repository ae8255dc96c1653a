# Picture of an ECO's cells on its layout

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import readme_picture as picture

ECO_COLOR = "#e00000"


def faded(text, share=0.7):
    value = picture.color(text)
    channels = [(value >> shift) & 0xff for shift in (16, 8, 0)]
    return "#" + "".join(f"{round(channel + (255 - channel) * share):02x}" for channel in channels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True, help="the layout that the ECO started from")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    # Take every cell that the start layout lacks as the ECO's, filler aside
    sizes = picture.read_sizes(args.lef)
    design = picture.read_def(args.def_file)
    start = picture.read_def(args.start_def)
    added = [name for name in design["components"]
             if name not in start["components"] and not picture.FILL_CELLS.match(name)]
    print(f"eco picture: {len(added)} cells that the start layout lacks")
    if not added:
        raise SystemExit("error: the layout has no cell that the start layout lacks")

    # Draw the units pale and the ECO's cells in red
    units = picture.UNITS
    picture.UNITS = [(key, label, prefix, faded(fill)) for key, label, prefix, fill in units]
    unit_of = picture.assign_units(design)
    picture.UNITS.append(("eco", "ECO cells", "\0", ECO_COLOR))
    picture.LEGEND = [row[:] for row in picture.LEGEND]
    picture.LEGEND[2].append("eco")
    picture.REST_COLOR = faded(picture.REST_COLOR)
    for name in added:
        unit_of[name] = "eco"
    picture.draw(design, sizes, unit_of, args.out, args.width)


if __name__ == "__main__":
    main()
