#!/usr/bin/env python3
# Clock insertion delay and skew check

import argparse
import json
import sys
from pathlib import Path

import check_common as common


def read_arrivals(path):
    sinks = {"clk": [], "ring_clk": []}
    for line in common.read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 6 or fields[0] not in sinks:
            raise common.CheckError(f"unparsed line in {path}: {line}")
        clock, late, early, slew, cell, pin = fields
        sinks[clock].append((float(late), float(early), float(slew), cell, pin))
    return sinks


def summarize(sinks):
    late = [sink[0] for sink in sinks]
    middle = [(sink[0] + sink[1]) / 2 for sink in sinks]
    macros = [sink[0] for sink in sinks if sink[3].startswith("fakeram")]
    latest = max(sinks, key=lambda sink: sink[0])
    earliest = min(sinks, key=lambda sink: sink[0])
    return {"sinks": len(sinks), "sram_sinks": len(macros),
            "insertion_ps": round(max(late), 1), "skew_ps": round(max(late) - min(late), 1),
            "earliest_ps": round(min(late), 1), "latest_pin": latest[4], "earliest_pin": earliest[4],
            "sram_earliest_ps": round(min(macros), 1) if macros else None,
            "sram_latest_ps": round(max(macros), 1) if macros else None,
            "midpoint_insertion_ps": round(max(middle), 1), "midpoint_skew_ps": round(max(middle) - min(middle), 1),
            "max_sink_slew_ps": round(max(sink[2] for sink in sinks), 1)}


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay and skew check")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--sram-count", type=int, default=10)
    parser.add_argument("--max-insertion-ps", type=float, default=350.0)
    parser.add_argument("--max-skew-ps", type=float, default=80.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        log = common.read_text(arguments.log)
        if "FAIL" in log or "arrivals written" not in log:
            raise common.CheckError(f"the timing run did not finish, see {arguments.log}")
        sinks = read_arrivals(arguments.arrivals)
        if not sinks["clk"] or not sinks["ring_clk"]:
            raise common.CheckError("a clock has no sinks")
        figures = {clock: summarize(found) for clock, found in sinks.items()}
    except common.CheckError as error:
        common.fail(f"clock tree: {error}")
    Path(arguments.out).write_text(json.dumps(figures, indent=2) + "\n")
    for clock, values in figures.items():
        common.progress(f"clock tree: {clock:8s} {values['sinks']} sinks ({values['sram_sinks']} SRAM), "
                        f"insertion {values['insertion_ps']} ps, skew {values['skew_ps']} ps "
                        f"(midway {values['midpoint_insertion_ps']} and {values['midpoint_skew_ps']}), "
                        f"sink slew up to {values['max_sink_slew_ps']} ps")
    core = figures["clk"]
    common.progress(f"clock tree: SRAM clock pins arrive {core['sram_earliest_ps']} to {core['sram_latest_ps']} ps, "
                    f"latest sink {core['latest_pin']}, earliest {core['earliest_pin']}")
    misses = []
    if core["sram_sinks"] != arguments.sram_count:
        misses.append(f"{core['sram_sinks']} SRAM clock pins on the clk tree, expected {arguments.sram_count}")
    if core["insertion_ps"] > arguments.max_insertion_ps:
        misses.append(f"clk insertion {core['insertion_ps']} ps, limit {arguments.max_insertion_ps}")
    if core["skew_ps"] > arguments.max_skew_ps:
        misses.append(f"clk skew {core['skew_ps']} ps, limit {arguments.max_skew_ps}")
    if misses:
        common.fail("clock tree: " + "; ".join(misses))
    print(f"PASS clock tree: clk insertion {core['insertion_ps']} ps (at most {arguments.max_insertion_ps}), "
          f"skew {core['skew_ps']} ps (at most {arguments.max_skew_ps})")


if __name__ == "__main__":
    sys.exit(main())
