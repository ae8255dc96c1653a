#!/usr/bin/env python3
# Threshold mix and clock gating check

import argparse
import json
import sys
from collections import Counter
from pathlib import Path

import check_common as common

FLAVOUR_SUFFIX = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
CLOCK_PORTS = ("clk", "ring_clk")


def flavour(cell):
    for suffix, name in FLAVOUR_SUFFIX.items():
        if cell.endswith(suffix):
            return name
    return None


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def trace_clock(net, drivers, assigns):
    """Follow a clock net back through buffers and inverters to a gate output or a port."""
    for _ in range(64):
        net = assigns.get(net, net)
        if net in CLOCK_PORTS:
            return "port", net
        if net not in drivers:
            return "undriven", net
        name, cell, pin, inputs = drivers[net]
        if cell.startswith("ICG"):
            return "gate", name
        if cell.startswith(("BUF", "INV", "HB")) and len(inputs) == 1:
            net = inputs[0]
            continue
        return "logic", name
    return "loop", net


def check(arguments):
    instances, assigns = common.read_netlist(arguments.netlist)
    cells = common.liberty_cells(common.corner_libraries("SS"))
    common.progress(f"cells: {len(instances)} instances in {arguments.netlist}")

    # Count threshold flavours over standard cells
    flavours = Counter()
    for cell, _ in instances.values():
        kind = flavour(cell)
        if kind is None:
            if not cell.startswith("fakeram"):
                raise common.CheckError(f"cell {cell} has no known threshold flavour")
            continue
        flavours[kind] += 1
    standard = sum(flavours.values())
    slvt_pct = 100.0 * flavours["SLVT"] / standard

    # Find each net's driver
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            if cell.startswith("fakeram"):
                continue
            raise common.CheckError(f"cell {cell} has no Liberty view")
        directions = cells[cell]["pins"]
        inputs = [net for pin, net in pins.items() if directions.get(pin, ("input",))[0] == "input"]
        for pin, net in pins.items():
            if directions.get(pin, ("input",))[0] == "output":
                drivers[net] = (name, cell, pin, inputs)

    # Trace each flop's clock pin
    sources = Counter()
    ungated = []
    flops = 0
    for name, (cell, pins) in instances.items():
        if not is_flop(cell):
            continue
        flops += 1
        if "CLK" not in pins:
            raise common.CheckError(f"flop {name} has no clock pin")
        kind, source = trace_clock(pins["CLK"], drivers, assigns)
        sources[kind] += 1
        if kind != "gate":
            ungated.append((name, kind, source))
    gated_pct = 100.0 * sources["gate"] / flops
    gates = sum(1 for cell, _ in instances.values() if cell.startswith("ICG"))

    # Spare flops are tied off, so the share is also given over the function's flops alone
    spares = sum(1 for name, (cell, _) in instances.items() if is_flop(cell) and name.startswith("spare_"))
    function_pct = 100.0 * sources["gate"] / (flops - spares)

    figures = {"standard_cells": standard, "lvt_cells": flavours["LVT"], "rvt_cells": flavours["RVT"],
               "slvt_cells": flavours["SLVT"], "slvt_pct": round(slvt_pct, 2), "flops": flops,
               "clock_gates": gates, "gated_flops": sources["gate"], "gated_pct": round(gated_pct, 2),
               "ungated_by_source": dict(sources), "spare_flops": spares,
               "gated_pct_without_spares": round(function_pct, 2)}
    common.progress(f"cells: {standard} standard cells, LVT {flavours['LVT']}, RVT {flavours['RVT']}, "
                    f"SLVT {flavours['SLVT']} ({slvt_pct:.2f}%)")
    common.progress(f"cells: {flops} flops, {sources['gate']} behind {gates} clock gates ({gated_pct:.2f}%), "
                    f"ungated: " + ", ".join(f"{kind} {count}" for kind, count in sources.items() if kind != "gate"))
    if spares:
        common.progress(f"cells: {spares} spare flops, {function_pct:.2f}% of the other {flops - spares} flops gated")
    if arguments.out:
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "cells.json").write_text(json.dumps(figures, indent=2) + "\n")
        (out / "ungated.txt").write_text("".join(f"{name} {kind} {source}\n" for name, kind, source in ungated))

    misses = []
    if slvt_pct > arguments.max_slvt_pct:
        misses.append(f"SLVT {slvt_pct:.2f}% of cells, limit {arguments.max_slvt_pct}%")
    if gated_pct < arguments.min_gated_pct:
        misses.append(f"{gated_pct:.2f}% of flops gated, limit {arguments.min_gated_pct}%")
    if misses:
        common.fail("cells: " + "; ".join(misses))
    print(f"PASS cells: SLVT {slvt_pct:.2f}% (at most {arguments.max_slvt_pct}%), "
          f"gated {gated_pct:.2f}% (at least {arguments.min_gated_pct}%)")


def main():
    parser = argparse.ArgumentParser(description="threshold mix and clock gating check")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    parser.add_argument("--min-gated-pct", type=float, default=85.0)
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        check(arguments)
    except common.CheckError as error:
        common.fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
