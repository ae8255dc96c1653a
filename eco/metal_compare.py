#!/usr/bin/env python3
"""Metal-only stage layout comparison"""

import argparse
import json
import re
import sys

from spare_compare import connections, read_def, routing

NEW_NET = re.compile(r"^eco\d+_\w+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True, help="nets whose pins the edits changed, one a line")
    parser.add_argument("--edits", required=True, help="the stage's edit list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--moved-nets", type=int, default=0, help="other nets whose wires the router may move")
    args = parser.parse_args()

    start = read_def(args.start)
    final = read_def(args.final)
    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    with open(args.edits) as handle:
        edits = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    planned_new = {edit[1] for edit in edits if edit[0] == "net"}
    faults = []

    # Cells, fill and decap included: every one as it was
    changed = sorted(name for name, text in start["COMPONENTS"].items() if final["COMPONENTS"].get(name) != text)
    added = sorted(name for name in final["COMPONENTS"] if name not in start["COMPONENTS"])
    faults += [f"cell changed or removed: {name}" for name in changed]
    faults += [f"cell added: {name}" for name in added]
    print(f"metal compare: {len(start['COMPONENTS'])} start cells, {len(changed)} changed or removed, {len(added)} added")

    # Nets: only the edited nets change their pins, and only new nets of the edit list appear
    reconnected, rerouted, moved, removed = [], [], [], []
    for name, text in start["NETS"].items():
        if name not in final["NETS"]:
            removed.append(name)
            if name not in touched:
                faults.append(f"start net removed: {name}")
            continue
        after = final["NETS"][name]
        if connections(text) != connections(after):
            reconnected.append(name)
            if name not in touched:
                faults.append(f"unplanned connection change on {name}")
        if routing(text) != routing(after):
            rerouted.append(name)
            if name not in touched:
                moved.append(name)
    new_nets = sorted(name for name in final["NETS"] if name not in start["NETS"])
    for name in new_nets:
        if name not in planned_new or not NEW_NET.match(name):
            faults.append(f"unplanned net {name}")
    for name in planned_new - set(new_nets):
        faults.append(f"planned net {name} missing")
    print(f"metal compare: {len(new_nets)} nets added, {len(removed)} removed, {len(reconnected)} reconnected, "
          f"{len(rerouted)} start nets rerouted")
    for name in removed:
        print(f"metal compare: net {name} removed, its only pin left open")
    for name in moved:
        print(f"metal compare: wires of {name} moved by the router")
    if len(moved) > args.moved_nets:
        faults.append(f"{len(moved)} other nets' wires moved, at most {args.moved_nets} allowed")

    # Power, pins, outline and metal fill: unchanged
    for section in ("SPECIALNETS", "PINS", "HEAD", "FILLS"):
        if start[section] != final[section]:
            faults.append(f"{section.lower()} differ")
        print(f"metal compare: {section.lower()} {len(start[section])} entries, "
              f"{'equal' if start[section] == final[section] else 'changed'}")

    with open(args.out, "w") as out:
        json.dump({"cells_changed": changed, "cells_added": added, "nets_added": new_nets, "nets_removed": removed,
                   "nets_reconnected": sorted(reconnected), "nets_rerouted": sorted(rerouted),
                   "nets_moved": sorted(moved), "faults": faults}, out, indent=1)
    for fault in faults[:20]:
        print(f"metal compare: {fault}")
    if faults:
        print(f"FAIL metal compare: {len(faults)} differences outside the edit list")
        sys.exit(1)
    print(f"PASS metal compare: every cell and fill in place, only the {len(touched)} edited nets reconnected, "
          f"{len(moved)} other nets' wires moved by the router")


if __name__ == "__main__":
    main()
