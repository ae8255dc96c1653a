# GDS and SPEF of a spare level against its start

import argparse
import collections
import re
import sys

import klayout.db as db

NEW_CELL = re.compile(r"^(spare_g\d+_\w+|ring_hold_\d+_\d+)$")


def read_spef(path):
    names, nets = {}, {}
    section, block, name = None, [], None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip():
                    index, value = line.split(None, 1)
                    names[index] = value.strip()
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                name = names.get(line.split()[1], line.split()[1])
                block = []
            elif line.startswith("*END") and name:
                nets[name] = "".join(re.sub(r"\*\d+", lambda match: names.get(match.group(0), match.group(0)), text)
                                     for text in block)
                name = None
            elif name:
                block.append(line)
    if not nets:
        sys.exit(f"FAIL views diff: no net in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--start-spef", required=True)
    parser.add_argument("--final-spef", required=True)
    arguments = parser.parse_args()

    # Placements: which cells the final GDS adds or drops
    layouts = []
    for path in (arguments.start_gds, arguments.final_gds):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    kinds = []
    for layout in layouts:
        counts = collections.Counter()
        for instance in layout.top_cell().each_inst():
            counts[(instance.cell.name, str(instance.trans))] += 1
        kinds.append(counts)
    added = kinds[1] - kinds[0]
    removed = kinds[0] - kinds[1]
    by_cell = collections.Counter()
    for (cell, _), count in added.items():
        by_cell["fill and decap" if re.match(r"^(FILLER|DECAP)", cell) else cell] += count
    gone = collections.Counter()
    for (cell, _), count in removed.items():
        gone["fill and decap" if re.match(r"^(FILLER|DECAP)", cell) else cell] += count
    print(f"views diff: {sum(added.values())} placements only in the final GDS, {sum(removed.values())} only in the start's")
    for cell, count in sorted(by_cell.items(), key=lambda item: -item[1])[:12]:
        print(f"views diff:   added {count} {cell}")
    for cell, count in sorted(gone.items(), key=lambda item: -item[1])[:6]:
        print(f"views diff:   gone {count} {cell}")

    # Top-level shapes: the area that differs on each layer
    start, final = layouts
    for index in start.layer_indexes():
        info = start.get_info(index)
        other = final.find_layer(info)
        shapes = db.Region(start.top_cell().shapes(index))
        other_shapes = db.Region(final.top_cell().shapes(other)) if other is not None else db.Region()
        difference = shapes ^ other_shapes
        if not difference.is_empty():
            print(f"views diff: layer {info} differs over {difference.area() * start.dbu ** 2:.2f} um2")

    # Parasitics, net by net with names resolved
    before = read_spef(arguments.start_spef)
    after = read_spef(arguments.final_spef)
    new = [name for name in after if name not in before]
    lost = [name for name in before if name not in after]
    changed = [name for name in after if name in before and after[name] != before[name]]
    print(f"views diff: SPEF {len(after)} nets, {len(new)} new, {len(lost)} gone, {len(changed)} with other parasitics")
    plain = [name for name in changed if not name.startswith(("spare_", "ring_hold_"))]
    print(f"views diff:   changed start nets, such as {', '.join(plain[:8])}")


if __name__ == "__main__":
    main()
