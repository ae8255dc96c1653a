#!/usr/bin/env python3
"""Write the design description of a speed grade from release 1.0's design.json.

The grade differs only in the core clock, whose period and target the bench applies
(+period_ns), so every other key is copied. The output is committed beside design.json,
and `make grade-design GRADE=...` fails when the committed file differs from what this
script writes, so the two descriptions cannot drift apart.
"""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--period-ps", type=int, required=True, help="core clock period of the grade")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    design = json.loads(Path(args.base).read_text())
    core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(core) != 1:
        sys.exit(f"FAIL grade design: {args.base} has {len(core)} clocks on port clk")
    period_ns = round(args.period_ps / 1000.0, 3)
    core[0]["period_ns"] = period_ns
    core[0]["target_ns"] = period_ns
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        current = Path(args.out).read_text() if Path(args.out).exists() else ""
        if current != text:
            sys.exit(f"FAIL grade design: {args.out} differs from {args.base} with clk at {period_ns} ns; "
                     f"run make grade-design GRADE=... and commit it")
        print(f"PASS grade design: {args.out} is {args.base} with clk at {period_ns} ns")
    else:
        Path(args.out).write_text(text)
        print(f"grade design: {args.out} written, clk at {period_ns} ns")


if __name__ == "__main__":
    main()
