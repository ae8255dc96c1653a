#!/usr/bin/env python3
"""Hold buffers of a routed layout by class, from its DEF.

A hold buffer is a cell that hold repair added (its name starts with 'hold'). Each is
followed forward through the buffers behind it to the pins it finally feeds, and counted as
 - SRAM inputs: some pin it feeds is an SRAM input;
 - scan shift paths: every pin it feeds is a scan input (SI) of a scan flop or a scan_out port;
 - scan enable: every pin it feeds is a scan-enable pin (SE) of a scan flop or a clock gate;
 - functional paths: the rest (data, enable and reset pins, logic, output ports), split by the
   kind of pin that they end on.
Shift-path buffers are split by whether the flop that launches the path and the flop that
captures it hang on the same clock-gate output, since a shift path has no logic and its hold
margin is the clock skew between the two.
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def read_def(path):
    text = Path(path).read_text()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        sys.exit(f"FAIL hold buffers: no COMPONENTS or NETS section in {path}")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))
    net_pins = {}
    for block in nets.split(";"):
        name = re.search(r"-\s+(\S+)", block)
        if name:
            connections = re.split(r"\+ (ROUTED|USE|SHAPE|NONDEFAULTRULE)", block)[0]
            net_pins[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return masters, net_pins


REPEATERS = ("BUF", "HB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, net_pins = read_def(args.def_file)
    pin_net = {pin: net for net, pins in net_pins.items() for pin in pins}
    holds = sorted(name for name in masters if name.startswith("hold"))
    if not holds:
        sys.exit(f"FAIL hold buffers: no hold buffer in {args.def_file}")
    cells = sum(1 for master in masters.values()
                if not master.startswith(("FILLER", "DECAP", "TAPCELL")))

    def sinks(inst):
        """Non-repeater pins reached from a repeater's output, through repeaters"""
        found = []
        todo = [pin_net.get((inst, "Y"))]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for other, pin in net_pins.get(net, []):
                if other == inst and pin == "Y":
                    continue
                master = masters.get(other, "PIN" if other == "PIN" else "")
                if master.startswith(REPEATERS) and pin == "A":
                    todo.append(pin_net.get((other, "Y")))
                elif pin != "Y":
                    found.append((other, pin, master))
        return found

    def source(inst):
        """Driver of the chain of repeaters in front of a repeater"""
        net = pin_net.get((inst, "A"))
        for _ in range(256):
            drivers = [(i, p) for i, p in net_pins.get(net, []) if (i == "PIN" or p in ("Y", "QN", "Q") or
                       masters.get(i, "").startswith("fakeram") and p.startswith("rd_out"))
                       and not (i != "PIN" and masters.get(i, "").startswith(REPEATERS) and p != "Y")]
            drivers = [(i, p) for i, p in drivers if i == "PIN" or p != "A"]
            if not drivers:
                return None
            driver, pin = drivers[0]
            if driver != "PIN" and masters.get(driver, "").startswith(REPEATERS):
                net = pin_net.get((driver, "A"))
                continue
            return driver, pin
        return None

    def clock_net(inst):
        return pin_net.get((inst, "CLK"))

    classes = Counter()
    shift_split = Counter()
    functional_split = Counter()
    functional_source = Counter()
    masters_by_class = defaultdict(Counter)
    for hold in holds:
        reached = sinks(hold)
        if any(master.startswith("fakeram") for _, _, master in reached):
            kind = "SRAM inputs"
        elif reached and all(pin == "SI" or (inst == "PIN" and pin.startswith("scan_out")) for inst, pin, _ in reached):
            kind = "scan shift paths"
            start = source(hold)
            ends = [inst for inst, pin, _ in reached if pin == "SI"]
            if start and start[0] != "PIN" and ends:
                same = all(clock_net(end) == clock_net(start[0]) for end in ends)
                shift_split["same clock net" if same else "different clock nets"] += 1
            else:
                shift_split["from or to a port"] += 1
        elif reached and all(pin == "SE" for _, pin, _ in reached):
            kind = "scan enable"
        else:
            kind = "functional paths"
            pins = {pin if inst != "PIN" else "output port" for inst, pin, _ in reached}
            ending = "logic" if not pins else pins.pop() if len(pins) == 1 else "mixed"
            functional_split[{"D": "data pins (D)", "ENA": "clock-gate enables (ENA)",
                              "output port": "output ports"}.get(ending, "other pins or mixed")] += 1
            start = source(hold)
            if start is None or start[0] == "PIN":
                functional_source["from an input port"] += 1
            elif masters.get(start[0], "").startswith("SDF"):
                ends = [inst for inst, pin, _ in reached if pin == "D"]
                same = ends and all(clock_net(end) == clock_net(start[0]) for end in ends)
                functional_source["straight from a flop, same clock net" if same else
                                  "straight from a flop, different clock nets"] += 1
            else:
                functional_source["behind logic"] += 1
        classes[kind] += 1
        masters_by_class[kind][masters[hold]] += 1

    total = len(holds)
    result = {"level": args.level, "def": args.def_file, "cells": cells, "hold_buffers": total,
              "hold_buffer_pct_of_cells": round(100.0 * total / cells, 2),
              "classes": {kind: {"buffers": count, "pct": round(100.0 * count / total, 1),
                                 "masters": dict(masters_by_class[kind])}
                          for kind, count in classes.most_common()},
              "scan_shift_split": dict(shift_split),
              "functional_split": dict(functional_split),
              "functional_source": dict(functional_source)}
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"hold buffers {args.level}: {total} of {cells} cells ({result['hold_buffer_pct_of_cells']}%)")
    for kind, count in classes.most_common():
        print(f"  {kind:20} {count:6d} ({100.0 * count / total:.1f}%)  {dict(masters_by_class[kind])}")
    if shift_split:
        print(f"  scan shift paths by launch and capture clock net: {dict(shift_split)}")
    if functional_split:
        print(f"  functional paths by the pins they end on: {dict(functional_split)}")
        print(f"  functional paths by what drives the buffer: {dict(functional_source)}")


if __name__ == "__main__":
    main()
