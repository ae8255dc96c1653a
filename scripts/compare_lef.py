#!/usr/bin/env python3
"""A speed grade's LEF against release 1.0's: the same macro name, size and origin, and every
pin alike in direction, use, layer and shape, so that the grade drops in for 1.0 at the top."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import read_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, type=Path, help="LEF of the grade")
    parser.add_argument("--base", required=True, type=Path, help="LEF of release 1.0")
    args = parser.parse_args()
    for path in (args.lef, args.base):
        if not path.exists():
            sys.exit(f"FAIL lef: no LEF at {path}; build release 1.0's views first")
    try:
        lef, base = read_lef(args.lef), read_lef(args.base)
    except RuntimeError as error:
        sys.exit(f"FAIL lef: {error}")
    failures = []
    if (lef["name"], lef["size"], lef["origin"]) != (base["name"], base["size"], base["origin"]):
        failures.append(f"macro {lef['name']} {lef['size']} at {lef['origin']}, "
                        f"against {base['name']} {base['size']} at {base['origin']}")
    differ = sorted(name for name in set(lef["pins"]) | set(base["pins"])
                    if lef["pins"].get(name) != base["pins"].get(name))
    if differ or not base["pins"]:
        failures.append(f"{len(differ)} of {len(base['pins'])} pins differ: {', '.join(differ[:4])}")
    if failures:
        sys.exit("FAIL lef: " + "; ".join(failures))
    print(f"PASS lef: {lef['name']} {lef['size'][0]} x {lef['size'][1]} um and {len(lef['pins'])} pins "
          f"equal to {args.base}")


if __name__ == "__main__":
    main()
