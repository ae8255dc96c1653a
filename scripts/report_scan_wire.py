#!/usr/bin/env python3
"""Scan wire length of a layout: the sum, over every link of every chain, of the Manhattan
distance from the cell that shifts out to the pin that shifts in (flop to flop, and port to
first flop and last flop to port), taken between cell origins and pin locations in the DEF.

The scan input of a flop shares its net with the functional loads of the flop before it, so
the routed length of a net is no measure of the scan wire alone; the link length is.
"""
import argparse
import json
import re
import sys
from pathlib import Path


def read_chains(path):
    chains = {}
    chain = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^chain (\d+)$", line)
        if match:
            chain = int(match.group(1))
            chains[chain] = []
            continue
        match = re.match(r"^\s+\d+ (\S+)$", line)
        if chain is not None and match:
            chains[chain].append(match.group(1))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        pins = text[text.index("\nPINS"):text.index("END PINS")]
    except ValueError:
        sys.exit(f"FAIL scan wire: no COMPONENTS or PINS section in {args.def_file}")
    if not units:
        sys.exit(f"FAIL scan wire: no units in {args.def_file}")
    scale = float(units.group(1))
    where = {name: (int(x), int(y)) for name, x, y in
             re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M)}
    ports = {}
    for block in pins.split(";"):
        name = re.search(r"-\s+(\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if name and place:
            ports[name.group(1)] = (int(place.group(1)), int(place.group(2)))

    chains = read_chains(args.chains)
    if sorted(chains) != list(range(16)):
        sys.exit(f"FAIL scan wire: {args.chains} lists chains {sorted(chains)}, not 0 to 15")

    def distance(a, b):
        return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / scale

    flop_links = 0.0
    port_links = 0.0
    longest = (0.0, "")
    per_chain = {}
    for chain, names in chains.items():
        missing = [name for name in names if name not in where]
        if missing:
            sys.exit(f"FAIL scan wire: {len(missing)} flops of chain {chain} are not in the DEF, such as {missing[0]}")
        total = 0.0
        for first, second in zip(names, names[1:]):
            length = distance(where[first], where[second])
            total += length
            if length > longest[0]:
                longest = (length, f"{first} to {second}")
        ends = distance(ports[f"scan_in[{chain}]"], where[names[0]]) + distance(where[names[-1]], ports[f"scan_out[{chain}]"])
        flop_links += total
        port_links += ends
        per_chain[chain] = round(total + ends, 1)

    result = {"def": args.def_file, "chains": args.chains, "flop_links_um": round(flop_links, 1),
              "port_links_um": round(port_links, 1), "total_um": round(flop_links + port_links, 1),
              "longest_link_um": round(longest[0], 1), "longest_link": longest[1], "per_chain_um": per_chain}
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"scan wire: {result['total_um']:,.0f} um over {sum(len(n) for n in chains.values())} flops "
          f"({result['flop_links_um']:,.0f} um between flops, {result['port_links_um']:,.0f} um at the ports), "
          f"longest link {result['longest_link_um']} um")


if __name__ == "__main__":
    main()
