#!/usr/bin/env python3
"""Design description of a functional ECO, from its level's committed one.

The output is committed beside the base description; --check fails when they have drifted apart.
"""
import argparse
import json
import sys
from pathlib import Path

MOVED = ("rtl/", "tb/", "model/", "tests/cases")


def move(path, source):
    return f"{source}/{path}" if path.startswith(MOVED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="design description of the base level")
    parser.add_argument("--eco", required=True, help="name of the ECO, as in eco/NAME")
    parser.add_argument("--tests", action="append", help="bench runs to add, one list per patch set in order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    source = f"build/{args.eco}"
    design = json.loads(Path(args.base).read_text())
    design["files"] = [move(path, source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [move(path, source) for path in bench["files"]]
    bench["data"] = [move(path, source) for path in bench["data"]]
    extra = []
    for tests in map(Path, args.tests or [f"eco/{args.eco}/bench_tests.txt"]):
        if not tests.exists():
            sys.exit(f"FAIL eco design: {tests} is missing")
        extra += [line.strip() for line in tests.read_text().splitlines()
                  if line.strip() and not line.lstrip().startswith("#")]
    bench["plusargs"] = bench["plusargs"] + extra
    design["model"] = move(design["model"], source)
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        current = Path(args.out).read_text() if Path(args.out).exists() else ""
        if current != text:
            sys.exit(f"FAIL eco design: {args.out} differs from {args.base} with {args.eco}'s sources; "
                     f"run make ECO={args.eco} eco-design and commit it")
        print(f"PASS eco design: {args.out} is {args.base} with {args.eco}'s sources and {len(extra)} more tests")
    else:
        Path(args.out).write_text(text)
        print(f"eco design: {args.out} written, {len(extra)} more tests")


if __name__ == "__main__":
    main()
