#!/usr/bin/env python3
# Bad inputs for the project checks

import argparse
import re
import sys
from pathlib import Path

import check_common as common


def instance_span(text, name):
    """Return the start and end of an instance's text in a flat netlist."""
    match = re.search(r"^\s*\w+\s+" + re.escape("\\" + name) + r"\s+\(", text, re.M)
    if match is None:
        match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if match is None:
        raise common.CheckError(f"instance {name} not found")
    return match.start(), text.index(");", match.end()) + 2


def break_chain(arguments):
    text = common.read_text(arguments.netlist)
    listing = common.read_text(arguments.chains).split(f"\nchain {arguments.chain}\n", 1)[1].splitlines()
    name = listing[arguments.position].split(None, 1)[1].replace("\\[", "[").replace("\\]", "]")
    start, end = instance_span(text, name)
    cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        raise common.CheckError(f"{name} has no SI pin")
    Path(arguments.out).write_text(text[:start] + cut + text[end:])
    common.progress(f"fault: chain {arguments.chain} cut at flop {arguments.position} ({name}), SI tied low")


def sram_clock(arguments):
    text = common.read_text(arguments.netlist)
    match = re.search(r"^\s*fakeram_256x64\s+(\S+)\s*\(", text, re.M)
    if match is None:
        raise common.CheckError("no bank SRAM in the netlist")
    start, end = instance_span(text, match.group(1).lstrip("\\"))
    moved, count = re.subn(r"\.clk\([^()]*\)", ".clk(clk)", text[start:end])
    if count != 1:
        raise common.CheckError(f"{match.group(1)} has no clk pin")
    Path(arguments.out).write_text(text[:start] + moved + text[end:])
    common.progress(f"fault: {match.group(1)} clocked straight from the clk port")


def all_slvt(arguments):
    text = common.read_text(arguments.netlist)
    swapped, count = re.subn(r"^(\s*\w+)_ASAP7_75t_[LR](\s)", r"\1_ASAP7_75t_SL\2", text, flags=re.M)
    Path(arguments.out).write_text(swapped)
    common.progress(f"fault: {count} cells moved to SLVT")


def ungated(arguments):
    text = common.read_text(arguments.netlist)
    pattern = re.compile(r"^(\s*)ICG\w+(\s+\S+\s*)\((.*?)\);", re.M | re.S)

    def to_buffer(match):
        pins = dict(common.CONNECTION.findall(match.group(3)))
        return f"{match.group(1)}BUFx2_ASAP7_75t_R{match.group(2)}(.A({pins['CLK']}), .Y({pins['GCLK']}));"

    replaced, count = pattern.subn(to_buffer, text)
    if count == 0:
        raise common.CheckError("no clock gate in the netlist")
    Path(arguments.out).write_text(replaced)
    common.progress(f"fault: {count} clock gates replaced by buffers")


def swap_activity(arguments):
    source = Path(arguments.activity_dir).resolve()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for run, taken in (("workload", "idle"), ("idle", "workload"), ("partial", "partial")):
        for suffix in ("saif", "window"):
            target = out / f"{run}.{suffix}"
            if target.is_symlink() or target.exists():
                target.unlink()
            target.symlink_to(source / f"{taken}.{suffix}")
    common.progress(f"fault: {out}/workload.saif holds the idle activity and idle.saif the workload")


def main():
    parser = argparse.ArgumentParser(description="bad inputs for the project checks")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("break-chain")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--chain", type=int, default=7)
    step.add_argument("--position", type=int, default=1000)
    step.add_argument("--out", required=True)
    for name in ("sram-clock", "all-slvt", "ungated"):
        step = commands.add_parser(name)
        step.add_argument("--netlist", required=True)
        step.add_argument("--out", required=True)
    step = commands.add_parser("swap-activity")
    step.add_argument("--activity-dir", required=True)
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"break-chain": break_chain, "sram-clock": sram_clock, "all-slvt": all_slvt, "ungated": ungated,
         "swap-activity": swap_activity}[arguments.command](arguments)
    except common.CheckError as error:
        common.fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
