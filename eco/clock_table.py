#!/usr/bin/env python3
"""Tables of the clock tree survey: buffers by kind and size, with leakage at SS and the mean
and largest delay and output slew of the SLVT, LVT and RVT twins at each corner, and the sinks'
figures of each scenario."""

import argparse
import re
import statistics
import sys
from pathlib import Path


def read_tree(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        rows.append(dict(zip(header, line.split("\t"))))
    if not rows:
        sys.exit(f"clock table: {path} is empty")
    return rows


def size_of(master):
    match = re.match(r"^(\w+?)_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        sys.exit(f"clock table: unparsed master {master}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--survey", required=True, help="folder of eco/clock_survey.tcl")
    parser.add_argument("--scenarios", default="start:SL,allL:L,allR:R")
    parser.add_argument("--log", action="append", default=[], help="survey logs, for the sinks' figures")
    arguments = parser.parse_args()
    survey = Path(arguments.survey)
    scenarios = [item.split(":") for item in arguments.scenarios.split(",")]

    groups = {}
    for label, vt in scenarios:
        for corner in ("SS", "TT", "FF"):
            for row in read_tree(survey / f"tree_{label}_{corner}.tsv"):
                if row["kind"] == "gate":
                    continue
                key = (row["clock"], row["kind"], size_of(row["master"]))
                entry = groups.setdefault(key, {})
                entry.setdefault(("count", vt, corner), 0)
                entry[("count", vt, corner)] += 1
                for field in ("leakage_w", "delay_ps", "out_slew_ps"):
                    if row[field] == "NA":
                        sys.exit(f"clock table: no timing for {row['instance']} in {label} {corner}")
                    entry.setdefault((field, vt, corner), []).append(float(row[field]))

    vts = [vt for _, vt in scenarios]
    print("clock kind size count | leakage SS uW " + " ".join(vts) + " | delay mean/max ps "
          + " ".join(f"{vt}:{corner}" for corner in ("SS", "TT", "FF") for vt in vts)
          + " | out slew max ps " + " ".join(f"{vt}:{corner}" for corner in ("SS", "TT", "FF") for vt in vts))
    for key in sorted(groups):
        entry = groups[key]
        count = entry[("count", vts[0], "SS")]
        leakage = " ".join(f"{sum(entry[('leakage_w', vt, 'SS')]) * 1e6:.1f}" for vt in vts)
        delay = " ".join(f"{statistics.mean(entry[('delay_ps', vt, corner)]):.1f}/{max(entry[('delay_ps', vt, corner)]):.1f}"
                         for corner in ("SS", "TT", "FF") for vt in vts)
        slew = " ".join(f"{max(entry[('out_slew_ps', vt, corner)]):.1f}" for corner in ("SS", "TT", "FF") for vt in vts)
        print(f"{key[0]} {key[1]} {key[2]} {count} | {leakage} | {delay} | {slew}")
    for log in arguments.log:
        for line in Path(log).read_text().splitlines():
            if line.startswith("clock survey") and ("insertion" in line or "worst" in line or "leakage all" in line):
                print(line)


if __name__ == "__main__":
    main()
