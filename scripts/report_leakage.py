#!/usr/bin/env python3
# Standard-cell leakage by threshold and corner

import argparse
import json
import re
import sys

THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CLOCK = re.compile(r"^(clkbuf|clkload)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", required=True, help="CORNER=instances.tsv")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    figures = {}
    for item in arguments.table:
        corner, path = item.split("=", 1)
        classes = {name: {"cells": 0, "leakage_mw": 0.0} for name in NAMES.values()}
        clock = {"cells": 0, "leakage_mw": 0.0}
        with open(path) as reader:
            for line in reader:
                name, master, leakage = line.rstrip("\n").split("\t")
                if master.startswith("fakeram"):
                    continue
                match = THRESHOLD.search(master)
                if match is None:
                    sys.exit(f"FAIL leakage: {name} ({master}) has no known threshold")
                row = classes[NAMES[match.group(1)]]
                row["cells"] += 1
                row["leakage_mw"] += float(leakage) * 1e3
                if CLOCK.match(name) or master.startswith("ICG"):
                    clock["cells"] += 1
                    clock["leakage_mw"] += float(leakage) * 1e3
        total = sum(row["leakage_mw"] for row in classes.values())
        if total <= 0:
            sys.exit(f"FAIL leakage: no standard-cell leakage at {corner}")
        figures[corner] = {"standard_cell_leakage_mw": round(total, 4),
                           "clock_tree": {"cells": clock["cells"], "leakage_mw": round(clock["leakage_mw"], 4)},
                           "by_threshold": {name: {"cells": row["cells"], "leakage_mw": round(row["leakage_mw"], 4)}
                                            for name, row in classes.items()}}
        print(f"leakage: {corner} {total:.3f} mW, " + ", ".join(
            f"{name} {row['cells']} cells {row['leakage_mw']:.3f} mW" for name, row in classes.items()) +
              f"; clock tree and gates {clock['cells']} cells {clock['leakage_mw']:.3f} mW")
    with open(arguments.out, "w") as writer:
        json.dump(figures, writer, indent=2)
        writer.write("\n")


if __name__ == "__main__":
    main()
