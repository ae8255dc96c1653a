#!/usr/bin/env python3
"""Spare stage layout comparison"""

import argparse
import json
import re
import sys

SPACER = re.compile(r"^(FILLER|DECAP)")
NEW_CELL = re.compile(r"^(spare_g\d+_\w+|ring_hold_\d+_\d+)$")
NEW_NET = re.compile(r"^(spare_g\d+_tie_\d+_net|ring_hold_\d+_\d+_net)$")


def read_def(path):
    sections = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": [], "PINS": [], "FILLS": [], "HEAD": []}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "FILLS"):
                section = words[0]
                continue
            if section and words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID", "VIAS", "UNITS"):
                    sections["HEAD"].append(stripped)
                continue
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if section in ("COMPONENTS", "NETS"):
                name = text.split()[1].replace("\\", "")
                sections[section][name] = text
            else:
                sections[section].append(text)
    if entry:
        sys.exit(f"FAIL spare compare: {path} ends inside an entry")
    return sections


def connections(text):
    head = text.split(" + ")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routing(text):
    return " ".join(part for part in text.split(" + ")[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--split", required=True, help="nets that the hold chains split, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--moved-nets", type=int, default=0, help="other nets whose wires the router may move")
    args = parser.parse_args()

    start = read_def(args.start)
    final = read_def(args.final)
    with open(args.split) as handle:
        split = {line.strip() for line in handle if line.strip()}
    faults = []

    # Cells: every start cell but fill and decap in its place, only spares and hold cells new
    moved, removed, added, spacers_removed, spacers_added = [], [], [], 0, 0
    for name, text in start["COMPONENTS"].items():
        master = text.split()[2]
        if SPACER.match(master):
            if final["COMPONENTS"].get(name) != text:
                spacers_removed += 1
            continue
        if name not in final["COMPONENTS"]:
            removed.append(name)
        elif final["COMPONENTS"][name] != text:
            moved.append(name)
    for name, text in final["COMPONENTS"].items():
        if name in start["COMPONENTS"] and start["COMPONENTS"][name] == text:
            continue
        if SPACER.match(text.split()[2]):
            spacers_added += 1
        elif NEW_CELL.match(name):
            added.append(name)
        else:
            faults.append(f"unplanned cell {name}")
    faults += [f"start cell removed: {name}" for name in removed]
    faults += [f"start cell changed: {name}" for name in moved]
    print(f"spare compare: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved or changed, "
          f"fill and decap {spacers_removed} taken out and {spacers_added} put in")

    # Nets: only new nets and split nets may differ
    rerouted, reconnected, new_nets, moved_nets = [], [], [], []
    for name, text in start["NETS"].items():
        if name not in final["NETS"]:
            faults.append(f"start net removed: {name}")
            continue
        after = final["NETS"][name]
        if connections(text) != connections(after):
            reconnected.append(name)
            if name not in split:
                faults.append(f"unplanned connection change on {name}")
        if routing(text) != routing(after):
            rerouted.append(name)
            if name not in split:
                moved_nets.append(name)
    for name in final["NETS"]:
        if name not in start["NETS"]:
            new_nets.append(name)
            if not NEW_NET.match(name):
                faults.append(f"unplanned net {name}")
    print(f"spare compare: {len(new_nets)} nets added, {len(reconnected)} reconnected, {len(rerouted)} start nets rerouted")

    # The router may move a few other nets' wires beside the new ones; their pins stay as they were
    for name in moved_nets:
        print(f"spare compare: wires of {name} moved by the router")
    if len(moved_nets) > args.moved_nets:
        faults.append(f"{len(moved_nets)} other nets' wires moved, at most {args.moved_nets} allowed")

    # Power, pins, outline and metal fill: unchanged
    for section in ("SPECIALNETS", "PINS", "HEAD", "FILLS"):
        if start[section] != final[section]:
            changed = sum(1 for before, after in zip(start[section], final[section]) if before != after)
            changed += abs(len(start[section]) - len(final[section]))
            faults.append(f"{section.lower()} differ in {changed} entries")
        print(f"spare compare: {section.lower()} {len(start[section])} entries, {'equal' if start[section] == final[section] else 'changed'}")

    with open(args.out, "w") as out:
        json.dump({"cells_added": len(added), "cells_removed": len(removed), "cells_moved": len(moved),
                   "spacers_removed": spacers_removed, "spacers_added": spacers_added, "nets_added": len(new_nets),
                   "nets_reconnected": sorted(reconnected), "nets_rerouted": sorted(rerouted), "nets_moved": sorted(moved_nets), "faults": faults}, out, indent=1)
    for fault in faults[:20]:
        print(f"spare compare: {fault}")
    if faults:
        print(f"FAIL spare compare: {len(faults)} differences outside the plan's lists")
        sys.exit(1)
    print(f"PASS spare compare: every difference is a spare, a tie, a hold cell, their nets, a split net, fill "
          f"or one of {len(moved_nets)} nets whose wires the router moved")


if __name__ == "__main__":
    main()
