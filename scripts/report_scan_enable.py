#!/usr/bin/env python3
"""scan_en in the test mode, at the slow and the fast corner, from the timer's reports.

Passes when, at each corner:
 - the tree from the scan_en port reaches every scan-enable pin of the netlist (scan flops and
   clock gates) through buffers and inverters, and nothing else;
 - every one of those pins has a setup and a hold check from the port, each met;
 - no net of the tree breaks a slew, capacitance or fanout limit.
Prints and writes the worst setup and hold path, the worst slew and the largest fanout on the tree.
"""
import argparse
import json
import re
import sys
from pathlib import Path

END = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(max_delay/setup|min_delay/hold) group \S+$|^\s+Required\s+Actual$|"
                    r"^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$|^$|^No paths found\.$")


class Failure(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Failure(f"no report {path}")
    return path.read_text()


def read_ends(path):
    ends = {}
    for line in read(path).splitlines():
        match = END.match(line.strip()) if line.strip() else None
        if match:
            pin, cell, required, actual, slack = match.group(1, 2, 3, 4, 5)
            slack = float(slack)
            if pin not in ends or slack < ends[pin][1]:
                ends[pin] = (cell, slack, float(required), float(actual))
        elif not HEADER.match(line):
            raise Failure(f"{path.name}: unparsed line '{line}'")
    return ends


def path_summary(path):
    text = read(path)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    if not slack or not end:
        raise Failure(f"{path.name}: no path")
    return {"endpoint": end.group(1), "slack_ps": float(slack.group(1))}


def judge(folder):
    pins = {}
    for line in read(folder / "pins.txt").splitlines():
        kind, pin = line.split()
        pins[pin] = kind
    if not pins:
        raise Failure("no scan-enable pin in the netlist")

    nets = {}
    reached = {}
    for line in read(folder / "tree.txt").splitlines():
        fields = line.split()
        if fields[0] == "net" and len(fields) == 5:
            nets[fields[1]] = {"driver": fields[2], "fanout": int(fields[3]), "slew_ps": float(fields[4])}
        elif fields[0] == "load" and len(fields) == 4:
            if not re.match(r"^(BUF|INV|HB)", fields[3]):
                reached[fields[2]] = fields[3]
        else:
            raise Failure(f"tree.txt: unparsed line '{line}'")
    missing = sorted(set(pins) - set(reached))
    if missing:
        raise Failure(f"the tree misses {len(missing)} scan-enable pins, such as {missing[0]}")
    others = sorted(set(reached) - set(pins))
    if others:
        raise Failure(f"the tree reaches {len(others)} pins that enable no scan, such as {others[0]}")

    result = {"pins": len(pins), "flops": sum(1 for kind in pins.values() if kind == "flop"),
              "gates": sum(1 for kind in pins.values() if kind == "gate"),
              "tree_nets": len(nets), "tree_cells": len(nets) - 1}
    for kind in ("setup", "hold"):
        ends = read_ends(folder / f"{kind}_ends.txt")
        untimed = sorted(set(pins) - set(ends))
        if untimed:
            raise Failure(f"{len(untimed)} scan-enable pins have no {kind} check from scan_en, such as {untimed[0]}")
        failing = sorted(pin for pin in pins if ends[pin][1] < 0)
        worst = min(pins, key=lambda pin: ends[pin][1])
        result[kind] = {"worst_slack_ps": round(ends[worst][1], 1), "endpoint": worst, "failing": len(failing),
                        "path": path_summary(folder / f"{kind}_path.txt")}
        if failing:
            raise Failure(f"{len(failing)} scan-enable pins miss {kind}, worst {worst} at {ends[worst][1]:.1f} ps")

    tree_pins = set(pins) | {net["driver"] for net in nets.values()}
    electrical = read(folder / "electrical.txt")
    broken = sorted(pin for pin in tree_pins if pin in electrical)
    if broken:
        raise Failure(f"{len(broken)} pins of the tree break a slew, capacitance or fanout limit, such as {broken[0]}")
    slowest = max(nets, key=lambda net: nets[net]["slew_ps"])
    widest = max(nets, key=lambda net: nets[net]["fanout"])
    result["worst_slew_ps"] = nets[slowest]["slew_ps"]
    result["worst_slew_net"] = slowest
    result["largest_fanout"] = nets[widest]["fanout"]
    result["largest_fanout_net"] = widest
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="folder of the slow corner's reports")
    parser.add_argument("--fast", required=True, help="folder of the fast corner's reports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    results = {}
    try:
        for corner, folder in (("SS", args.slow), ("FF", args.fast)):
            results[corner] = judge(Path(folder))
    except Failure as failure:
        print(f"FAIL scan enable: {failure}")
        sys.exit(1)
    Path(args.out).write_text(json.dumps(results, indent=1) + "\n")
    for corner, result in results.items():
        print(f"scan enable {corner}: {result['pins']} pins ({result['flops']} flops, {result['gates']} clock gates), "
              f"{result['tree_cells']} tree cells; setup {result['setup']['worst_slack_ps']} ps at "
              f"{result['setup']['endpoint']}, hold {result['hold']['worst_slack_ps']} ps at {result['hold']['endpoint']}; "
              f"worst slew {result['worst_slew_ps']} ps on {result['worst_slew_net']}, "
              f"largest fanout {result['largest_fanout']} on {result['largest_fanout_net']}")
    print("PASS scan enable: every scan-enable pin timed from the port at SS and FF, all met, tree within its limits")


if __name__ == "__main__":
    main()
