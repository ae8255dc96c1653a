#!/usr/bin/env python3
"""Compare a threshold-swapped layout with its start layout."""

import argparse
import json
import re
import sys

THRESHOLD = re.compile(r"^(.*)_ASAP7_75t_(SL|L|R)$")


def read_def(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components = {}
    for statement in text[text.index("\n", start + 1):end].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        components[words[1]] = (words[2], " ".join(words[3:]))
    return components, text[:start] + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    start, start_rest = read_def(arguments.start)
    final, final_rest = read_def(arguments.final)
    with open(arguments.swaps) as reader:
        next(reader)
        swaps = {line.split("\t")[0]: line.rstrip("\n").split("\t")[1:] for line in reader if line.strip()}
    print(f"unchanged: {len(start)} start and {len(final)} final components, {len(swaps)} swaps listed")

    misses = []
    if start_rest != final_rest:
        lines = [pair for pair in zip(start_rest.splitlines(), final_rest.splitlines()) if pair[0] != pair[1]]
        misses.append(f"the DEF outside its components differs ({len(lines)} lines, first: {lines[:1]})")
    if set(start) != set(final):
        misses.append(f"{len(set(start) ^ set(final))} components added or removed")
    changed = {}
    for name in set(start) & set(final):
        (master, place), (new_master, new_place) = start[name], final[name]
        if place != new_place:
            misses.append(f"{name} moved: {place} -> {new_place}")
        if master != new_master:
            old, new = THRESHOLD.match(master), THRESHOLD.match(new_master)
            if not old or not new or old.group(1) != new.group(1):
                misses.append(f"{name} changed from {master} to {new_master}, not a threshold twin")
            changed[name] = (master, new_master)
    listed = {name: tuple(pair) for name, pair in swaps.items()}
    if changed != listed:
        misses.append(f"{len(set(changed.items()) ^ set(listed.items()))} swaps differ from the stage's list")
    by_kind = {}
    for master, new_master in changed.values():
        kind = f"{THRESHOLD.match(master).group(2)} to {THRESHOLD.match(new_master).group(2)}"
        by_kind[kind] = by_kind.get(kind, 0) + 1
    if arguments.out:
        with open(arguments.out, "w") as writer:
            json.dump({"components": len(final), "swapped": len(changed), "by_kind": by_kind}, writer, indent=2)
    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        print(f"FAIL unchanged: {len(misses)} differences beyond the threshold swaps")
        sys.exit(1)
    print(f"PASS unchanged: no component moved, added or removed, nets, special nets and the rest of the DEF "
          f"equal, {len(changed)} cells swapped ({', '.join(f'{k} {v}' for k, v in sorted(by_kind.items()))})")


if __name__ == "__main__":
    main()
