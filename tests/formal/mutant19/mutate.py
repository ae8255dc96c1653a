#!/usr/bin/env python3
# Mutant 19 source writer

import argparse
import sys

LINE = 72
ORIGINAL = "read_pending <= macro_enable & ~macro_write;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--stuck", choices=("1", "0"), default="1")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")
    found = [number for number, line in enumerate(lines, 1) if ORIGINAL in line]
    if found != [LINE]:
        sys.exit(f"mutate.py: expected '{ORIGINAL}' once, on line {LINE}, found it on {found}")

    mutated = ORIGINAL.replace("~macro_write", f"1'b{args.stuck}")
    lines[LINE - 1] = lines[LINE - 1].replace(ORIGINAL, mutated)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"mutate.py: line {LINE}: '{ORIGINAL}' -> '{mutated}'")


if __name__ == "__main__":
    main()
