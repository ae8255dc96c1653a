#!/usr/bin/env python3
"""Check that the clock stage swapped only clock leaves, each SLVT to its LVT twin."""

import argparse
import re
import sys

THRESHOLD = re.compile(r"^(.*)_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--swaps", required=True)
    arguments = parser.parse_args()

    with open(arguments.tree) as reader:
        header = next(reader).rstrip("\n").split("\t")
        kinds = {}
        for line in reader:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            kinds[row["instance"]] = row["kind"]
    with open(arguments.swaps) as reader:
        next(reader)
        swaps = [line.rstrip("\n").split("\t") for line in reader if line.strip()]
    print(f"clock swaps: {len(swaps)} swaps against {sum(1 for kind in kinds.values() if kind == 'leaf')} leaves")

    misses = []
    for name, before, after in swaps:
        old, new = THRESHOLD.match(before), THRESHOLD.match(after)
        if kinds.get(name) != "leaf":
            misses.append(f"{name} is {kinds.get(name, 'not in the tree')}, not a leaf")
        elif not old or not new or old.group(1) != new.group(1) or (old.group(2), new.group(2)) != ("SL", "L"):
            misses.append(f"{name} went from {before} to {after}, not SLVT to its LVT twin")
    if misses or not swaps:
        for miss in misses[:20]:
            print(f"  {miss}")
        print(f"FAIL clock swaps: {len(misses)} swaps beyond the clock leaves{'' if swaps else ', or none at all'}")
        sys.exit(1)
    print(f"PASS clock swaps: all {len(swaps)} swaps are clock leaves, SLVT to LVT")


if __name__ == "__main__":
    main()
