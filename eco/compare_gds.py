# Comparison of a threshold-swapped GDS with its start

import argparse
import collections
import re
import sys

import klayout.db as db

THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def function(name):
    return THRESHOLD.sub("", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()

    # Read both layouts
    layouts = []
    for path in (arguments.start, arguments.final):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"compare gds: read {path}")
    start, final = layouts

    # Compare placements by function, then cell by cell
    placed = []
    referenced = []
    for layout in layouts:
        counts = collections.Counter()
        cells = {}
        for instance in layout.top_cell().each_inst():
            key = (function(instance.cell.name), str(instance.trans))
            counts[key] += 1
            cells[key] = instance.cell.name
        placed.append(counts)
        referenced.append(cells)
    misses = []
    if placed[0] != placed[1]:
        misses.append(f"{sum((placed[0] - placed[1]).values())} placements differ beyond the threshold")
    swapped = sum(1 for key, name in referenced[1].items() if referenced[0].get(key, name) != name)

    # Compare the top cell's own shapes, layer by layer
    layers = 0
    for index in start.layer_indexes():
        info = start.get_info(index)
        other = final.find_layer(info)
        shapes = db.Region(start.top_cell().shapes(index))
        other_shapes = db.Region(final.top_cell().shapes(other)) if other is not None else db.Region()
        layers += 1
        if not (shapes ^ other_shapes).is_empty():
            misses.append(f"top-level shapes differ on layer {info}")
    for index in final.layer_indexes():
        if start.find_layer(final.get_info(index)) is None and not final.top_cell().shapes(index).is_empty():
            misses.append(f"layer {final.get_info(index)} only in the final GDS")

    if misses:
        for miss in misses:
            print(f"  {miss}")
        print("FAIL compare gds: the GDS differs beyond the threshold of its cells")
        sys.exit(1)
    print(f"PASS compare gds: {sum(placed[1].values())} placements equal by function, top-level shapes equal "
          f"on {layers} layers, {swapped} placements now of another threshold")


if __name__ == "__main__":
    main()
