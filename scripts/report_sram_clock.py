#!/usr/bin/env python3
"""SRAM clock and hold report"""

import argparse
import json
import re
import sys

import check_common as common


def read_def(path):
    text = open(path).read()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        common.fail(f"sram report: no COMPONENTS or NETS section in {path}")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))
    net_pins = {}
    for block in nets.split(";"):
        name = re.search(r"-\s+(\S+)", block)
        if name:
            connections = re.split(r"\+ (ROUTED|USE|SHAPE)", block)[0]
            net_pins[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return masters, net_pins


def hold_buffers(masters, net_pins):
    pin_net = {pin: net for net, pins in net_pins.items() for pin in pins}
    holds = {name for name in masters if name.startswith("hold")}
    on_sram = set()
    sram_pins = 0
    for (inst, pin), net in pin_net.items():
        if not masters.get(inst, "").startswith("fakeram") or pin == "clk" or pin.startswith("rd_out"):
            continue
        sram_pins += 1

        # Walk back through the buffers in front of the pin
        for depth in range(64):
            drivers = [i for i, p in net_pins.get(net, [])
                       if p == "Y" and masters.get(i, "").startswith(("BUF", "HB"))]
            if not drivers:
                break
            if drivers[0] in holds:
                on_sram.add(drivers[0])
            net = pin_net.get((drivers[0], "A"))
            if net is None:
                break
    return len(holds), len(on_sram), sram_pins


def read_report(path, corner):
    arrivals = {}
    slacks = []
    for line in open(path):
        words = line.split()
        if words[0] == "arrival" and len(words) == 5:
            arrivals[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "slack" and len(words) == 4:
            slacks.append((words[1], float(words[2]), float(words[3])))
        else:
            common.fail(f"sram report: unparsed line in the {corner} report: {line.strip()}")
    if len(arrivals) != 10 or not slacks:
        common.fail(f"sram report: {len(arrivals)} SRAM arrivals and {len(slacks)} pin slacks at {corner}, "
                    f"expected 10 and more than 0")
    return arrivals, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    slow_arrivals, slow_slacks = read_report(arguments.slow, "SS")
    fast_arrivals, fast_slacks = read_report(arguments.fast, "FF")
    total, on_sram, sram_pins = hold_buffers(*read_def(arguments.def_file))
    leads = {name: register - sram for name, (sram, register) in slow_arrivals.items()}
    for name, lead in sorted(leads.items()):
        common.progress(f"sram report: {name} clocked {lead:+.1f} ps ahead of its registers at SS")
    worst_hold = min(fast_slacks, key=lambda item: item[1])
    worst_setup = min(slow_slacks, key=lambda item: item[2])
    figures = {
        "lead_min_ps": round(min(leads.values()), 1),
        "lead_max_ps": round(max(leads.values()), 1),
        "sram_hold_ff_ps": round(worst_hold[1], 1),
        "sram_hold_ff_pin": worst_hold[0],
        "sram_setup_ss_ps": round(worst_setup[2], 1),
        "sram_setup_ss_pin": worst_setup[0],
        "hold_buffers": total,
        "hold_buffers_on_sram_inputs": on_sram,
        "sram_input_pins": sram_pins,
    }
    common.progress(f"sram report: lead {figures['lead_min_ps']} to {figures['lead_max_ps']} ps at SS, "
                    f"worst hold at SRAM inputs {figures['sram_hold_ff_ps']} ps at FF ({worst_hold[0]}), "
                    f"worst setup {figures['sram_setup_ss_ps']} ps at SS")
    common.progress(f"sram report: {total} hold buffers, {on_sram} of them in front of the "
                    f"{sram_pins} SRAM input pins")
    with open(arguments.out, "w") as handle:
        json.dump(figures, handle, indent=2)
    return 0


if __name__ == "__main__":
    sys.exit(main())
