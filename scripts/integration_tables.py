#!/usr/bin/env python3
# Integration tables

import argparse
import collections
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys
import tkinter
import tomllib
from pathlib import Path

import check_common as common

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = "scripts/integration_tables.py"
CORNERS = ("SS", "FF")
CLOCKS = ("clk", "ring_clk")
EDGES = ("north", "west", "south", "east")
INTERFACES = ("clk", "rst_n", "ring_clk", "ring_rst_n", "s_axis_", "m_axis_", "ring_", "status_", "scan_")


def progress(message):
    common.progress(f"integration: {message}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def shown(path):
    path = Path(path).resolve()
    return path.relative_to(ROOT).as_posix() if path.is_relative_to(ROOT) else str(path)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise common.CheckError(f"missing input {path}")
    return path


def number(value, digits=1):
    return f"{value:,.{digits}f}"


# Tables

def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    for row in rows:
        if len(row) != len(header) or any(not cell.strip() for cell in row):
            raise common.CheckError(f"table row {row} does not fill the columns {header}")
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


def bus_names(names):
    """Write a list of port names as buses with bit ranges, high bit first, in order of first appearance."""
    bits = collections.OrderedDict()
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            bits.setdefault(name, None)
    parts = []
    for base, indices in bits.items():
        if indices is None:
            parts.append(f"``{base}``")
            continue
        indices = sorted(set(indices), reverse=True)
        ranges = []
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous - 1:
                previous = index
                continue
            ranges.append(f"{start}:{previous}" if start != previous else f"{start}")
            if index is not None:
                start = previous = index
        parts.append(f"``{base}[{','.join(ranges)}]``")
    return ", ".join(parts)


# Pins and supply straps of the final DEF

def read_pins(path):
    text = common.read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die or "\nPINS" not in text or "\nEND PINS" not in text:
        raise common.CheckError(f"{path}: no units, die area or pin section")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    declared = int(re.match(r"\nPINS (\d+) ;", section).group(1))
    signals, supplies = [], {}
    blocks = section.split(";")[1:]
    for block in blocks:
        if not block.strip():
            continue
        head = re.search(r"- (\S+) \+ NET (\S+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        if not head or not place or not direction or not shapes:
            raise common.CheckError(f"{path}: unparsed pin {block.strip()[:80]}")
        if place.group(3) != "N":
            raise common.CheckError(f"{path}: pin {head.group(1)} has orientation {place.group(3)}")
        x, y = (int(value) / units for value in place.groups()[:2])
        boxes = [(layer, x + int(a) / units, y + int(b) / units, x + int(c) / units, y + int(d) / units)
                 for layer, a, b, c, d in shapes]
        if "+ SPECIAL" in block:
            use = re.search(r"\+ USE (\w+)", block)
            if not use:
                raise common.CheckError(f"{path}: supply pin {head.group(1)} has no use")
            supplies[head.group(2)] = {"use": use.group(1).lower(), "boxes": boxes}
            continue
        if len(boxes) != 1:
            raise common.CheckError(f"{path}: pin {head.group(1)} has {len(boxes)} shapes")
        layer, x1, y1, x2, y2 = boxes[0]
        signals.append({"name": head.group(1), "direction": direction.group(1).lower(), "layer": layer,
                        "x": (x1 + x2) / 2, "y": (y1 + y2) / 2, "box": (x1, y1, x2, y2)})
    if len(signals) + len(supplies) != declared:
        raise common.CheckError(f"{path}: {declared} pins declared, {len(signals) + len(supplies)} read")
    if set(supplies) != {"VDD", "VSS"}:
        raise common.CheckError(f"{path}: supply pins {sorted(supplies)}, expected VDD and VSS")
    return die, signals, supplies


def pin_edge(pin, die):
    x1, y1, x2, y2 = pin["box"]
    sides = {"west": x1 <= die[0], "east": x2 >= die[2], "south": y1 <= die[1], "north": y2 >= die[3]}
    touching = [edge for edge, touches in sides.items() if touches]
    if len(touching) != 1:
        raise common.CheckError(f"pin {pin['name']} touches the edges {touching}")
    return touching[0]


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_groups(pins):
    """Cut the pins of one edge, in order, into runs of buses whose bits step by one, alone or interleaved."""
    groups = []
    start = 0
    while start < len(pins):
        best = (1, 1)
        for period in (1, 2, 3):
            end = start + period
            if end > len(pins):
                break
            heads = [split_name(pin["name"]) for pin in pins[start:end]]
            if any(index is None for _, index in heads) or len({base for base, _ in heads}) != period:
                continue
            step = None
            while end < len(pins):
                base, index = split_name(pins[end]["name"])
                earlier_base, earlier_index = split_name(pins[end - period]["name"])
                if index is None or base != earlier_base or pins[end]["layer"] != pins[start]["layer"]:
                    break
                if step is None and index - earlier_index in (1, -1):
                    step = index - earlier_index
                if index - earlier_index != step:
                    break
                end += 1
            length = end - start
            if (period == 1 or length >= 2 * period) and length > best[1]:
                best = (period, length)
        groups.append((best[0], pins[start:start + best[1]]))
        start += best[1]
    return groups


def group_label(period, pins):
    if len(pins) == 1:
        return f"``{pins[0]['name']}``"
    names = []
    for offset in range(period):
        members = pins[offset::period]
        base, first = split_name(members[0]["name"])
        _, last = split_name(members[-1]["name"])
        names.append(f"``{base}[{first}]`` to ``[{last}]``")
    return (", ".join(names) + " alternating") if period > 1 else names[0]


def pin_table(die, signals, source):
    by_edge = collections.defaultdict(list)
    for pin in signals:
        by_edge[pin_edge(pin, die)].append(pin)
    rows = []
    for edge in EDGES:
        along = "x" if edge in ("north", "south") else "y"
        pins = sorted(by_edge[edge], key=lambda pin: pin[along])
        for period, members in pin_groups(pins):
            first, last = members[0][along], members[-1][along]
            x1, y1, x2, y2 = members[0]["box"]
            width, depth = (x2 - x1, y2 - y1) if along == "x" else (y2 - y1, x2 - x1)
            pitch = number((last - first) / (len(members) - 1), 3) if len(members) > 1 else "single"
            rows.append([edge, group_label(period, members), str(len(members)), members[0]["layer"],
                         number(first, 3), number(last, 3), pitch, f"{width:.3f} x {depth:.3f}"])
    empty = [edge for edge in EDGES if not by_edge[edge]]
    lines = [table(["edge", "pins, in order", "count", "layer", "from (um)", "to (um)", "pitch (um)",
                    "shape (um)"], rows), ""]
    lines.append(f"The die is {number(die[2] - die[0], 3)} x {number(die[3] - die[1], 3)} um and has "
                 f"{len(signals)} signal pins. Positions are pin centres, measured along the north and "
                 f"south edges from the west end and along the west and east edges from the south end. "
                 f"A shape is given as its width along the edge by its depth into the die."
                 + (f" The {' and '.join(empty)} edge{'s have' if len(empty) > 1 else ' has'} no pins."
                    if empty else ""))
    lines += ["", source]
    progress(f"pins: {len(signals)} signal pins in {len(rows)} groups on "
             + ", ".join(f"{edge} {len(by_edge[edge])}" for edge in EDGES))
    return "\n".join(lines) + "\n"


def supply_straps(supplies):
    straps = {}
    for net, supply in supplies.items():
        found = collections.defaultdict(list)
        for layer, x1, y1, x2, y2 in supply["boxes"]:
            if x2 - x1 >= y2 - y1:
                raise common.CheckError(f"supply pin {net} has a shape on {layer} that is not vertical")
            found[layer].append(((x1 + x2) / 2, x2 - x1, y1, y2))
        straps[net] = {layer: sorted(shapes) for layer, shapes in found.items()}
    return straps


# Timing of the clock trees at each corner

def corner_libraries(corner):
    files = []
    for flavour in common.FLAVOURS:
        for group in common.CELL_GROUPS:
            found = sorted(common.LIBRARY_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            if not found:
                raise common.CheckError(f"no {group} {flavour} {corner} library in {common.LIBRARY_DIR}")
            files += found
    return files + [need(path) for path in common.macro_libraries()]


def measure_corner(arguments, corner, netlist, spef, work):
    out = work / f"arrivals_{corner}.txt"
    log = work / f"arrivals_{corner}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, LIBS=" ".join(map(str, corner_libraries(corner))), NETLIST=str(netlist),
                       SDC=str(need(arguments.func_sdc).resolve()), SPEF=str(spef), OUT=str(out), CORNER=corner)
    command = shlex.split(arguments.timer) + [str(Path(__file__).with_name("integration_clock.tcl").resolve())]
    progress(f"clock: {corner} timing session on {netlist.name} and {spef.name}")
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    text = common.read_text(log)
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if result.returncode != 0 or errors or f"insertion: {corner} arrivals written" not in text:
        raise common.CheckError(f"the {corner} timing session failed (exit {result.returncode}), see {log}: "
                                + "; ".join(errors[:3]))
    sinks = collections.defaultdict(list)
    walked = None
    for line in common.read_text(out).splitlines():
        fields = line.split()
        if fields and fields[0] == "walked" and len(fields) == 4:
            walked = (int(fields[1]), int(fields[3]))
            continue
        if len(fields) != 6 or fields[0] not in ("ocv", "nominal") or fields[1] not in CLOCKS:
            raise common.CheckError(f"unparsed line in {out}: {line}")
        try:
            early, late = float(fields[2]), float(fields[3])
        except ValueError:
            raise common.CheckError(f"no arrival at {fields[5]} in {out}: {line}")
        sinks[fields[0], fields[1]].append((early, late, fields[4], fields[5]))
    if walked is None or walked[0] == 0:
        raise common.CheckError(f"{out} does not say which clock nets were walked")
    if walked[1]:
        raise common.CheckError(f"{walked[1]} clock nets have no parasitics at {corner}, see {log}")
    for key in [(derate, clock) for derate in ("ocv", "nominal") for clock in CLOCKS]:
        if not sinks[key]:
            raise common.CheckError(f"{corner}: no {key[1]} sinks with {key[0]} derates in {out}")
    progress(f"clock: {corner} {len(sinks['ocv', 'clk'])} clk and {len(sinks['ocv', 'ring_clk'])} ring_clk sinks, "
             f"{walked[0]} clock nets walked, all with parasitics")
    return sinks


def summarize(sinks, clock, kind):
    pick = {"all": lambda cell: True, "sram": lambda cell: cell.startswith("fakeram")}[kind]
    derated = [sink for sink in sinks["ocv", clock] if pick(sink[2])]
    nominal = [sink for sink in sinks["nominal", clock] if pick(sink[2])]
    registers = [sink for sink in sinks["ocv", clock] if not sink[2].startswith("fakeram")]
    return {"count": len(derated), "sram": sum(sink[2].startswith("fakeram") for sink in derated),
            "least": min(sink[0] for sink in nominal), "greatest": max(sink[1] for sink in nominal),
            "mean": sum((sink[0] + sink[1]) / 2 for sink in registers) / len(registers),
            "early": min(sink[0] for sink in derated), "late": max(sink[1] for sink in derated)}


def clock_table(measured, report, spefs, source):
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            sinks = measured[corner]
            kinds = [("all", "registers and SRAM pins"), ("sram", "SRAM clock pins only")] if clock == "clk" \
                else [("all", "registers")]
            for kind, label in kinds:
                figures = summarize(sinks, clock, kind)
                if kind == "sram" and figures["count"] == 0:
                    raise common.CheckError(f"no SRAM clock pin on the {clock} tree at {corner}")
                reference = report["figures"].get(f"clock_arrival_{clock}_func_{corner}_ns")
                if kind == "all":
                    if reference is None:
                        raise common.CheckError(f"the sign-off report has no mean {clock} arrival at {corner}")
                    gap = abs(figures["mean"] - reference * 1000)
                    progress(f"clock: {clock} {corner} mean register arrival {figures['mean']:.1f} ps, "
                             f"sign-off {reference * 1000:.1f} ps")
                    # Refuse a mean far from the sign-off's, because the port budgets are counted from that figure.
                    if gap > 5:
                        raise common.CheckError(f"{clock} at {corner}: mean arrival {figures['mean']:.1f} ps is "
                                                f"{gap:.1f} ps from the sign-off's {reference * 1000:.1f} ps")
                registers = figures["count"] - figures["sram"]
                counted = f"{registers:,} + {figures['sram']}" if registers and figures["sram"] \
                    else f"{figures['count']:,}"
                rows.append([f"``{clock}``", corner, label, counted, number(figures["least"]),
                             number(figures["mean"]) if kind == "all" else "n/a", number(figures["greatest"]),
                             number(figures["early"]), number(figures["late"]),
                             "estimate" if clock == "clk" else "measured"])
    same = digest(spefs["SS"]) == digest(spefs["FF"])
    lines = [table(["clock", "corner", "sinks", "count", "least (ps)", "mean (ps)", "greatest (ps)",
                    "least, OCV (ps)", "greatest, OCV (ps)", "basis"], rows), ""]
    lines.append("Arrivals are rising edges at the sink pins, counted from the edge at the clock pin. Least and "
                 "greatest are taken without derates, the OCV columns with the 5% derates of the functional "
                 "constraints (early for the least, late for the greatest). The mean, from which the port "
                 "budgets are counted, averages the registers' arrivals taken midway between early and late. "
                 "Sinks are counted as registers + SRAM clock pins.")
    lines.append("")
    lines.append(f"The parasitics are the sign-off's {spefs['SS'].name} and {spefs['FF'].name}"
                 + (", which hold the same extraction." if same else "."))
    lines += ["", source]
    return "\n".join(lines) + "\n"


# Clocks, port budgets, drivers and loads of the constraints

SDC_STUBS = r"""
proc unknown {args} { error "unhandled constraint command: [lindex $args 0]" }
proc record {args} { lappend ::records $args }
proc match_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        if {$pattern in $::all_ports} { lappend found $pattern; continue }
        set glob [string map {[ \\[ ] \\]} $pattern]
        set matched [lsearch -all -inline -glob $::all_ports $glob]
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend found {*}$matched
    }
    return $found
}
proc get_ports {args} { list ports {*}[match_ports [lindex $args end]] }
proc all_inputs {args} { list ports {*}$::input_ports }
proc all_outputs {args} { list ports {*}$::output_ports }
proc get_clocks {args} { list clocks {*}[lindex $args end] }
proc all_clocks {args} { list clocks {*}$::clock_names }
proc all_registers {args} { list registers }
proc get_lib_cells {args} { list lib_cells }
proc source {path} { record source $path }
proc at_mean_arrival {clock} { list -clock $clock -reference mean }
proc options {arguments flags} {
    set values {}
    set rest {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $flags} { dict set values $word 1 } else { dict set values $word [lindex $arguments [incr i]] }
        } else {
            lappend rest $word
        }
    }
    list $values $rest
}
proc objects {list kind} {
    if {[lindex $list 0] ne $kind} { return {} }
    lrange $list 1 end
}
proc create_clock {args} {
    lassign [options $args {}] values rest
    lappend ::clock_names [dict get $values -name]
    record clock [dict get $values -name] [dict get $values -period] [objects [lindex $rest 0] ports]
}
proc port_delay {kind arguments} {
    lassign [options $arguments {-max -min -add_delay -clock_fall -rise -fall}] values rest
    lassign $rest delay target
    set sides {}
    if {[dict exists $values -max]} { lappend sides max }
    if {[dict exists $values -min]} { lappend sides min }
    if {![llength $sides]} { set sides {max min} }
    set reference [expr {[dict exists $values -reference] ? "mean" : "edge"}]
    foreach side $sides {
        record $kind [dict get $values -clock] $side $delay $reference [objects $target ports]
    }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
proc set_driving_cell {args} {
    lassign [options $args {}] values rest
    record driver [dict get $values -lib_cell] [objects [lindex $rest 0] ports]
}
proc set_load {args} {
    lassign [options $args {-pin_load -wire_load}] values rest
    record load [lindex $rest 0] [objects [lindex $rest 1] ports]
}
proc set_case_analysis {value target} { record case $value [objects $target ports] }
proc set_max_delay {args} {
    lassign [options $args {-ignore_clock_latency}] values rest
    set from [expr {[dict exists $values -from] ? [dict get $values -from] : {}}]
    record max_delay [lindex $rest 0] [dict exists $values -ignore_clock_latency] [objects $from ports]
}
proc set_false_path {args} {
    lassign [options $args {-hold -setup}] values rest
    set from [expr {[dict exists $values -from] ? [dict get $values -from] : {}}]
    record false_path [expr {[dict exists $values -hold] ? "hold" : "setup and hold"}] [objects $from ports]
}
foreach command {set_clock_uncertainty set_timing_derate set_propagated_clock} {
    proc $command {args} { }
}
"""


def read_constraints(path, signals):
    interpreter = tkinter.Tcl()
    names = [pin["name"] for pin in signals]
    interpreter.setvar("all_ports", tuple(names))
    interpreter.setvar("input_ports", tuple(pin["name"] for pin in signals if pin["direction"] == "input"))
    interpreter.setvar("output_ports", tuple(pin["name"] for pin in signals if pin["direction"] == "output"))
    interpreter.eval("set records {}; set clock_names {}")
    interpreter.eval(SDC_STUBS)
    script = common.read_text(path)
    try:
        interpreter.eval(script)
    except tkinter.TclError as error:
        raise common.CheckError(f"{path}: {error}")
    records = [interpreter.splitlist(item) for item in interpreter.splitlist(interpreter.getvar("records"))]
    ports = {name: {"clock": set(), "max": set(), "min": set(), "reference": set()} for name in names}
    for pin in signals:
        ports[pin["name"]]["direction"] = pin["direction"]
    clocks = {}
    for record in records:
        kind = record[0]
        if kind == "clock":
            clocks[record[1]] = float(record[2])
            for port in interpreter.splitlist(record[3]):
                ports[port]["period"] = float(record[2])
        elif kind in ("input", "output"):
            clock, side, delay, reference, targets = record[1:]
            for port in interpreter.splitlist(targets):
                if ports[port]["direction"] != kind:
                    raise common.CheckError(f"{path}: {kind} delay on the {ports[port]['direction']} port {port}")
                ports[port]["clock"].add(clock)
                ports[port][side].add(float(delay))
                ports[port]["reference"].add(reference)
        elif kind == "driver":
            for port in interpreter.splitlist(record[2]):
                ports[port]["driver"] = record[1]
        elif kind == "load":
            for port in interpreter.splitlist(record[2]):
                ports[port]["load"] = float(record[1])
        elif kind == "case":
            for port in interpreter.splitlist(record[2]):
                ports[port]["case"] = record[1]
        elif kind == "max_delay":
            for port in interpreter.splitlist(record[3]):
                ports[port]["max_delay"] = (float(record[1]), str(record[2]) == "1")
        elif kind == "false_path":
            for port in interpreter.splitlist(record[2]):
                ports[port]["false_path"] = record[1]
    if not clocks:
        raise common.CheckError(f"{path}: no clock")
    for name, port in ports.items():
        if len(port["clock"]) > 1 or len(port["max"]) > 1 or len(port["min"]) > 1:
            raise common.CheckError(f"{path}: {name} has more than one budget")
        if port["direction"] == "input" and "driver" not in port:
            raise common.CheckError(f"{path}: input {name} has no driving cell")
        if port["direction"] == "output" and "load" not in port:
            raise common.CheckError(f"{path}: output {name} has no load")
        if not port["clock"] and "period" not in port and "case" not in port:
            raise common.CheckError(f"{path}: {name} has no budget, clock or constant")
    progress(f"ports: {shown(path)} read, {len(clocks)} clocks, {sum(bool(p['clock']) for p in ports.values())} ports "
             f"with budgets")
    return clocks, ports


def interface(name):
    for index, prefix in enumerate(INTERFACES):
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return index
    return len(INTERFACES)


def port_budget(port):
    if "period" in port:
        return f"period {number(port['period'], 0)}"
    if "case" in port:
        return f"held at {port['case']}"
    return number(next(iter(port["max"])), 0)


def port_table(functional, shift, source):
    names = list(functional[1])
    groups = collections.OrderedDict()
    for name in sorted(names, key=lambda name: (interface(name), names.index(name))):
        port = functional[1][name]
        other = shift[1][name]
        clock = "".join(port["clock"]) or "".join(other["clock"]) or ("n/a" if "case" in port else name)
        minimum = sorted(port["min"] | other["min"])
        notes = []
        if "max_delay" in port:
            limit, no_latency = port["max_delay"]
            notes.append(f"max delay {number(limit, 0)}" + (" without clock latency" if no_latency else ""))
        if port.get("false_path") == "hold":
            notes.append("no hold check")
        if "edge" in port["reference"] | other["reference"]:
            notes.append("from the clock edge at the pin")
        key = (interface(name), port["direction"], clock, port_budget(port), port_budget(other),
               ", ".join(number(value, 0) for value in minimum) or "n/a",
               port.get("driver") or f"{number(port['load'], 0)} fF", ", ".join(notes) or "n/a")
        groups.setdefault(key, []).append(name)
    rows = []
    for key, members in groups.items():
        _, direction, clock, budget, shift_budget, minimum, drive, notes = key
        rows.append([bus_names(members), direction, f"``{clock}``" if clock != "n/a" else clock, budget,
                     shift_budget, minimum, drive, notes])
    lines = [table(["ports", "dir", "clock", "functional max (ps)", "shift max (ps)", "min (ps)",
                    "driver or load", "notes"], rows), ""]
    lines.append("A max or min figure is the input delay of an input or the output delay of an output, in ps, "
                 "counted from the mean clock arrival at the macro's registers unless the notes say otherwise. "
                 "Drivers are the library cells that the constraints put on the inputs, and loads are in fF.")
    lines += ["", source]
    progress(f"ports: {len(rows)} groups of ports")
    return "\n".join(lines) + "\n"


# Scan chains of the final netlist, against the stitching's list

def read_chain_list(path):
    header = {}
    order = {}
    chain = None
    lines = common.read_text(path).splitlines()
    if not lines or not lines[0].startswith("chain"):
        raise common.CheckError(f"{path}: no header line")
    body = False
    for line in lines[1:]:
        if not line.strip():
            body = True
            continue
        fields = line.split()
        if not body:
            if len(fields) != 7 or not fields[0].isdigit() or fields[5] != "...":
                raise common.CheckError(f"unparsed line in {path}: {line}")
            header[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]), "inversions": int(fields[3]),
                                      "first": fields[4].replace("\\", ""), "last": fields[6].replace("\\", "")}
        elif fields[0] == "chain" and len(fields) == 2:
            chain = int(fields[1])
            order[chain] = []
        elif len(fields) == 2 and fields[0].isdigit() and chain is not None and int(fields[0]) == len(order[chain]):
            order[chain].append(fields[1].replace("\\", ""))
        else:
            raise common.CheckError(f"unparsed line in {path}: {line}")
    if not header or sorted(header) != sorted(order) or sorted(header) != list(range(len(header))):
        raise common.CheckError(f"{path}: chains {sorted(header)} in the summary and {sorted(order)} listed")
    for chain, flops in order.items():
        if len(flops) != header[chain]["length"]:
            raise common.CheckError(f"{path}: chain {chain} lists {len(flops)} flops, "
                                    f"summary says {header[chain]['length']}")
    return header, order


def liberty_value(expression, values):
    text = expression
    for name, value in values.items():
        text = re.sub(rf"\b{name}\b", str(int(value)), text)
    if re.search(r"[A-Za-z]", text):
        raise common.CheckError(f"cannot evaluate {expression} with {sorted(values)}")
    return bool(eval(text.replace("!", " not ").replace("*", " and ").replace("+", " or ")))


def scan_inverts(library, cell, pin):
    """Whether the flop's pin gives its scan input inverted, from the Liberty state function."""
    state, inverse, _, next_state = library[cell]["ff"] or (None, None, None, None)
    function = library[cell]["pins"].get(pin, (None, None))[1]
    if next_state is None or function not in (state, inverse):
        raise common.CheckError(f"scan flop cell {cell} drives the chain from {pin} ({function})")
    captured = {(data, scan): liberty_value(next_state, {"D": data, "SE": 1, "SI": scan})
                for data in (0, 1) for scan in (0, 1)}
    if all(captured[data, scan] == bool(scan) for data, scan in captured):
        stored_inverted = False
    elif all(captured[data, scan] != bool(scan) for data, scan in captured):
        stored_inverted = True
    else:
        raise common.CheckError(f"cell {cell} does not take SI when SE is high")
    return int(stored_inverted != (function == inverse))


def read_placed_cells(path):
    text = common.read_text(path)
    if "\nCOMPONENTS" not in text:
        raise common.CheckError(f"{path}: no component section")
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = {name.replace("\\", ""): cell for name, cell in re.findall(r"^\s*- (\S+) (\S+)", section, re.M)}
    if not cells:
        raise common.CheckError(f"{path}: no component read")
    return cells


def trace_chains(netlist, chains_path, scan_def):
    instances, assigns = common.read_netlist(netlist)
    if assigns:
        raise common.CheckError(f"{netlist}: {len(assigns)} assign statements, which the trace does not follow")
    used = common.used_cells(instances)
    library = common.liberty_cells(common.corner_libraries("TT"))
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("fakeram"):
            continue
        if cell not in library:
            raise common.CheckError(f"cell {cell} has no Liberty model")
        for pin, net in pins.items():
            if library[cell]["pins"].get(pin, ("input",))[0] == "output" and net:
                if net in drivers:
                    raise common.CheckError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    progress(f"scan: {len(instances):,} instances of {len(used)} cells read from {netlist.name}")

    def walk_back(net):
        inversions, buffers = 0, 0
        for _ in range(256):
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return ("port", net), inversions, buffers
            if net not in drivers:
                raise common.CheckError(f"scan net {net} has no driver")
            name, pin = drivers[net]
            cell, pins = instances[name]
            if cell.startswith("SDF"):
                return ("flop", name), inversions + scan_inverts(library, cell, pin), buffers
            function = library[cell]["pins"][pin][1]
            if function == "A":
                buffers += 1
            elif function in ("!A", "(!A)"):
                inversions += 1
                buffers += 1
            else:
                raise common.CheckError(f"scan net {net} is driven by {cell} {name}, which is no buffer or inverter")
            net = pins["A"]
        raise common.CheckError(f"scan path through {net} does not end")

    links = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("SDF"):
            links[name] = walk_back(pins["SI"])
    header, order = read_chain_list(chains_path)
    placed = read_placed_cells(scan_def)
    following = {}
    starts = {}
    for name, (source, _, _) in links.items():
        if source[0] == "port":
            starts[int(source[1][8:-1])] = name
        elif source[1] in following:
            raise common.CheckError(f"scan flop {source[1]} feeds {following[source[1]]} and {name}")
        else:
            following[source[1]] = name
    chains = {}
    for chain in sorted(header):
        if chain not in starts:
            raise common.CheckError(f"no flop takes scan_in[{chain}] in {netlist.name}")
        flops = [starts[chain]]
        while flops[-1] in following:
            flops.append(following[flops[-1]])
            if len(flops) > len(links):
                raise common.CheckError(f"chain {chain} loops")
        end, inversions, buffers = walk_back(f"scan_out[{chain}]")
        if end != ("flop", flops[-1]):
            raise common.CheckError(f"scan_out[{chain}] is driven from {end[1]}, not from the chain's last flop "
                                    f"{flops[-1]}")
        inversions += sum(links[flop][1] for flop in flops)
        buffers += sum(links[flop][2] for flop in flops)
        missing = [flop for flop in flops if flop not in placed]
        if missing:
            raise common.CheckError(f"{len(missing)} flops of chain {chain} are not in {scan_def}, "
                                    f"such as {missing[0]}")
        resized = sum(1 for flop in flops if placed[flop] != instances[flop][0])
        chains[chain] = {"flops": flops, "inversions": inversions, "buffers": buffers, "resized": resized}
    if sum(len(chain["flops"]) for chain in chains.values()) != len(links):
        raise common.CheckError(f"{len(links)} scan flops in {netlist.name}, "
                                f"{sum(len(chain['flops']) for chain in chains.values())} on the chains")
    return header, order, chains


def scan_rows(header, order, chains):
    rows = []
    differ = []
    for chain in sorted(chains):
        final = chains[chain]
        stitched = header[chain]
        changes = []
        if final["flops"] != order[chain]:
            changes.append("order")
        if final["inversions"] != stitched["inversions"]:
            changes.append(f"{stitched['inversions']:,} inversions as stitched")
        if final["resized"]:
            changes.append(f"{final['resized']} flops resized")
        if final["inversions"] % 2 != stitched["inversions"] % 2:
            changes.append("inverts otherwise")
        if changes:
            differ.append(chain)
        rows.append([str(chain), f"``{stitched['clock']}``", f"{len(final['flops']):,}",
                     f"``{final['flops'][0]}``", f"``{final['flops'][-1]}``", f"{final['inversions']:,}",
                     "yes" if final["inversions"] % 2 else "no", f"{final['buffers']:,}",
                     ", ".join(changes) or "as stitched"])
    return rows, differ


def scan_table(header, order, chains, source):
    rows, differ = scan_rows(header, order, chains)
    lines = [table(["chain", "clock", "length", "first flop (from ``scan_in``)", "last flop (to ``scan_out``)",
                    "inversions", "inverted", "buffers", "final netlist against stitching"], rows), ""]
    lines.append(f"The chains hold {sum(len(c['flops']) for c in chains.values()):,} flops. Each is traced in the "
                 "final netlist from its ``scan_in`` port to its ``scan_out`` port. Inversions count the scan "
                 "flops' inverting outputs and the inverters on the path, and buffers count every buffer and "
                 "inverter between the flops and at the ports. A chain whose inversion count is odd delivers its "
                 "data inverted at ``scan_out``.")
    lines.append("")
    if differ:
        lines.append(f"Chains {', '.join(map(str, differ))} differ from the list that the reordering wrote "
                     "(``cts/chains.txt``, written when the chains are reordered along the clock tree), as the last column says, so the table gives the final netlist's "
                     "figures. The flop order of every chain is unchanged unless the last column says order.")
    else:
        lines.append("Every chain is as the reordering along the clock tree wrote it (``cts/chains.txt``).")
    lines += ["", source]
    progress(f"scan: {len(chains)} chains traced, {len(differ)} differ from the stitching's list")
    return "\n".join(lines) + "\n"


# Power grid, feed points and drop

def scan_enable_table(path, source):
    """scan_en in the test mode at SS and FF, from make report-scan-enable"""
    results = json.loads(need(path).read_text())
    rows = []
    for corner in ("SS", "FF"):
        result = results[corner]
        rows.append([corner, f"{result['flops']:,} flops, {result['gates']} clock gates",
                     number(result["setup"]["worst_slack_ps"]), f"``{result['setup']['endpoint']}``",
                     number(result["hold"]["worst_slack_ps"]), f"``{result['hold']['endpoint']}``",
                     number(result["worst_slew_ps"]), str(result["largest_fanout"])])
    lines = [table(["corner", "enable pins", "setup (ps)", "setup endpoint", "hold (ps)", "hold endpoint",
                    "worst slew (ps)", "largest fanout"], rows), ""]
    lines.append("Slacks are the worst over every scan-enable pin, in the test mode: ``scan_en`` with 5 ns of "
                 "input delay (0 ns for hold) from the mean ``clk`` arrival, both clocks at 100 MHz, on "
                 f"sign-off's parasitics of each corner. The tree has {results['SS']['tree_cells']:,} buffers and "
                 "inverters from the port buffer down; the slew is the worst at any pin of the tree.")
    lines += ["", source]
    progress(f"scan enable: {results['SS']['pins']} pins at SS and FF")
    return "\n".join(lines) + "\n"


def read_grid(path):
    stripes = []
    for line in common.read_text(path).splitlines():
        if not line.startswith("add_pdn_stripe"):
            continue
        words = line.split()
        values = {}
        index = 1
        while index < len(words):
            if words[index] == "-followpins":
                values["followpins"] = True
                index += 1
            elif words[index].startswith("-") and index + 1 < len(words):
                values[words[index][1:]] = words[index + 1]
                index += 2
            else:
                raise common.CheckError(f"unparsed line in {path}: {line}")
        if not {"grid", "layer", "width"} <= set(values) or not ("pitch" in values or "followpins" in values):
            raise common.CheckError(f"unparsed line in {path}: {line}")
        stripes.append(values)
    if not stripes:
        raise common.CheckError(f"no add_pdn_stripe in {path}")
    return stripes


def included(path):
    with open(need(path), "rb") as handle:
        include = tomllib.load(handle).get("include", [])
    return [ROOT / name for name in ([include] if isinstance(include, str) else include)]


def read_feeds(path):
    # The feed points may stand in the configuration or in a file that it includes
    sources = {}
    for name in [path, *included(path)]:
        with open(need(name), "rb") as handle:
            try:
                config = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                raise common.CheckError(f"{name}: {error}")
        sources.update(config.get("power", {}).get("sources", {}))
    if set(sources) != {"VDD", "VSS"}:
        raise common.CheckError(f"{path}: [power] sources for {sorted(sources)}, expected VDD and VSS")
    bumps = {}
    for net, points in sources.items():
        if len(points) % 2 or any(len(point) != 3 or point[0] != "M9" for point in points):
            raise common.CheckError(f"{path}: the {net} sources are not pairs of M9 points")
        found = []
        for first, second in zip(points[::2], points[1::2]):
            if first[1] != second[1]:
                raise common.CheckError(f"{path}: {net} points {first} and {second} are not on one strap")
            found.append((first[1], (first[2] + second[2]) / 2, abs(second[2] - first[2])))
        bumps[net] = {"points": points, "bumps": found}
    return bumps


def read_limit(path):
    with open(need(path), "rb") as handle:
        limits = tomllib.load(handle)
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise common.CheckError(f"{path}: no [limits] ir_drop_pct")
    return float(limit)


def read_drop(report, ir_dir):
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        raise common.CheckError("the sign-off report has no passing ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        if not match:
            continue
        figures = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                           item["text"])
        if not figures:
            raise common.CheckError(f"unparsed drop item in the sign-off report: {item['text']}")
        drops[match.group(1)] = {"percent": float(figures.group(1)), "limit": float(figures.group(2)),
                                 "millivolts": float(figures.group(3)), "at": figures.group(4),
                                 "x": float(figures.group(5)), "y": float(figures.group(6))}
    if set(drops) != {"VDD", "VSS"}:
        raise common.CheckError(f"the sign-off report gives the drop of {sorted(drops)}, expected VDD and VSS")
    counts = dict((net, int(count)) for net, count in re.findall(r"(\w+) at the (\d+) points", " ".join(
        check.get("notes", []))))
    for net in drops:
        log = common.read_text(Path(ir_dir) / f"{net}.log")
        power = re.search(r"Total power\s*:\s*(\S+) W", log)
        supply = re.search(r"Supply voltage\s*:\s*(\S+) V", log)
        if not power or not supply or "SCRIPT FINISHED" not in log:
            raise common.CheckError(f"{ir_dir}/{net}.log has no total power or supply voltage")
        drops[net]["watts"] = float(power.group(1))
        drops[net]["volts"] = float(supply.group(1))
        drops[net]["points"] = counts.get(net)
    return drops


def power_tables(supplies, stripes, feeds, drops, limit, layout, grid_source, feed_source):
    straps = supply_straps(supplies)
    rows = []
    for net in ("VDD", "VSS"):
        for layer, shapes in straps[net].items():
            centres = [shape[0] for shape in shapes]
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            if len(pitches) > 1:
                raise common.CheckError(f"{net} straps on {layer} have pitches {sorted(pitches)}")
            rows.append([f"``{net}``", supplies[net]["use"], layer, str(len(shapes)), number(shapes[0][1], 3),
                         number(pitches.pop(), 3) if pitches else "single", number(centres[0], 3),
                         number(centres[-1], 3), f"{number(shapes[0][2], 3)} to {number(shapes[0][3], 3)}"])
    supply_lines = [table(["pin", "use", "layer", "straps", "width (um)", "pitch (um)", "first x (um)",
                           "last x (um)", "y (um)"], rows)]

    grid_rows = []
    for stripe in stripes:
        grid_rows.append([stripe["grid"], stripe["layer"], number(float(stripe["width"]), 3),
                          number(float(stripe["spacing"]), 3) if "spacing" in stripe else "n/a",
                          "cell rows" if stripe.get("followpins") else number(float(stripe["pitch"]), 2),
                          number(float(stripe["offset"]), 3) if "offset" in stripe else "n/a"])
    grid_lines = [table(["grid", "layer", "width (um)", "spacing (um)", "pitch (um)", "offset (um)"], grid_rows)]

    feed_rows = []
    for net in ("VDD", "VSS"):
        bumps = feeds[net]["bumps"]
        columns = sorted({bump[0] for bump in bumps})
        rows_y = sorted({bump[1] for bump in bumps})
        on_strap = [shape[0] for shape in straps[net]["M9"]]
        half = straps[net]["M9"][0][1] / 2
        for x, _, _ in bumps:
            if not any(abs(x - centre) <= half for centre in on_strap):
                raise common.CheckError(f"{net} feed point at x {x} lies on none of the {net} M9 straps")
        if drops[net]["points"] != len(feeds[net]["points"]):
            raise common.CheckError(f"the sign-off fed {net} at {drops[net]['points']} points, "
                                    f"the configuration lists {len(feeds[net]['points'])}")
        spacing = {round(bump[2], 3) for bump in bumps}
        feed_rows.append([f"``{net}``", f"{len(columns)} x {len(rows_y)}", str(len(bumps)),
                          ", ".join(number(x, 3) for x in columns), ", ".join(number(y, 3) for y in rows_y),
                          f"{len(feeds[net]['points'])}, {' or '.join(number(s, 1) for s in sorted(spacing))} um "
                          "apart on the strap"])
    feed_lines = [table(["rail", "columns x rows", "bumps", "bump x (um)", "bump y (um)", "feed points"],
                        feed_rows)]

    drop_rows = []
    for net in ("VDD", "VSS"):
        drop = drops[net]
        share = math.ceil(drop["percent"] * 100 - 1e-9) / 100
        if drop["limit"] != limit:
            raise common.CheckError(f"the sign-off judged {net} against {drop['limit']}%, the limits file says "
                                    f"{limit}%")
        drop_rows.append([f"``{net}``", f"{drop['percent']:.4f}", number(drop["millivolts"], 2),
                          f"({number(drop['x'], 2)}, {number(drop['y'], 2)})", f"``{drop['at']}``",
                          f"{share:.2f}", f"{limit - share:.2f}"])
    watts = {drops[net]["watts"] for net in drops}
    volts = drops["VDD"]["volts"]
    drop_lines = [table(["rail", "drop (%)", "drop (mV)", "worst at (um)", "worst instance",
                         f"share of {limit:g}% kept for this level", "left for the top level (%)"], drop_rows)]
    drop_lines += ["", f"The sign-off computed the drop statically at {volts:.2f} V with "
                   f"{' and '.join(number(w * 1000, 1) for w in sorted(watts))} mW of workload power, "
                   "each rail fed only at its feed points with ideal supplies."]
    progress("power: " + ", ".join(f"{net} {drops[net]['percent']:.2f}%" for net in ("VDD", "VSS"))
             + f" of {limit:g}%, {sum(len(f['bumps']) for f in feeds.values())} bumps")
    return {"supply": "\n".join(supply_lines + ["", f"Final DEF of {layout}."]) + "\n",
            "grid": "\n".join(grid_lines + ["", grid_source]) + "\n",
            "feeds": "\n".join(feed_lines + ["", feed_source]) + "\n",
            "drop": "\n".join(drop_lines + ["", f"Sign-off report of {layout}."]) + "\n"}


# Layout identity

def layout_commit(commit):
    result = subprocess.run(["git", "rev-parse", "--verify", "--quiet", "--short=7", f"{commit}^{{commit}}"],
                            capture_output=True, text=True, cwd=Path(__file__).resolve().parent)
    if result.returncode != 0 or not result.stdout.strip():
        raise common.CheckError(f"commit {commit} is not in the repository")
    return result.stdout.strip()


def check_report(report, files):
    if report.get("verdict") is None or "inputs" not in report:
        raise common.CheckError("the sign-off report has no verdict or inputs")
    for key, path in files.items():
        recorded = report["inputs"].get(key)
        if recorded is None:
            raise common.CheckError(f"the sign-off report does not list {key}")
        if recorded != digest(path):
            raise common.CheckError(f"{path} is not the file that the sign-off run read as {key}")


def check_built(signature, path):
    """The stage signature lists each input's sum under its file name."""
    lines = [line.split() for line in common.read_text(signature).splitlines() if line.strip()]
    if any(len(fields) != 2 for fields in lines):
        raise common.CheckError(f"unparsed line in {signature}")
    sums = {name: value for value, name in lines}
    if sums.get(path.name) != digest(path):
        raise common.CheckError(f"{path} is not the file that built the layout ({signature})")


def main():
    parser = argparse.ArgumentParser(description="integration tables from a layout")
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", default=ROOT / "doc/tables")
    parser.add_argument("--func-sdc", default=ROOT / "constraints/ezhou_ldpc_func.sdc")
    parser.add_argument("--shift-sdc", default=ROOT / "constraints/ezhou_ldpc_shift.sdc")
    parser.add_argument("--pdn", default=ROOT / "flow/pdn.tcl")
    parser.add_argument("--signoff-config", default=ROOT / "signoff/ezhou_ldpc.toml")
    parser.add_argument("--limits", default=ROOT / "signoff/ezhou_ldpc.limits.toml")
    parser.add_argument("--scan-enable", required=True, help="scan_enable.json of make report-scan-enable")
    arguments = parser.parse_args()
    try:
        build = Path(arguments.build)
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        final_def = need(build / "final/ezhou_ldpc.def")
        netlist = need(build / "final/ezhou_ldpc.v").resolve()
        spefs = {corner: need(build / f"signoff/parasitics/{corner}.spef").resolve() for corner in CORNERS}
        report = json.loads(common.read_text(need(build / "signoff/report.json")))
        with open(need(arguments.signoff_config), "rb") as handle:
            signed_def = tomllib.load(handle).get("files", {}).get("def")
        if not signed_def:
            raise common.CheckError(f"{arguments.signoff_config} names no [files] def")
        constraints = [need(arguments.func_sdc).resolve(), need(arguments.shift_sdc).resolve()]
        check_report(report, {signed_def: final_def, **{path.relative_to(ROOT).as_posix(): path
                                                        for path in constraints}})
        commit = layout_commit(arguments.commit)
        layout = f"run {arguments.run} (commit {commit})"
        if report["verdict"] != "PASS":
            layout += f", sign-off verdict {report['verdict']}"
        stamp = (f".. Generated by {SCRIPT} from the layout of {layout}, final DEF sha256 "
                 f"{report['inputs'][signed_def][:12]}. Do not edit.\n\n")
        progress(f"layout of {layout} in {build}, sign-off {report['verdict']}")

        die, signals, supplies = read_pins(final_def)
        tables = {"pins": pin_table(die, signals, f"Final DEF of {layout}.")}

        functional = read_constraints(need(arguments.func_sdc), signals)
        shift = read_constraints(need(arguments.shift_sdc), signals)
        tables["ports"] = port_table(functional, shift, f"Functional and shift constraints of {layout}.")

        measured = {corner: measure_corner(arguments, corner, netlist, spefs[corner], work) for corner in CORNERS}
        tables["clock_insertion"] = clock_table(measured, report, spefs,
                                                f"Final netlist and sign-off parasitics of {layout}.")

        header, order, chains = trace_chains(netlist, need(build / "cts/chains.txt"),
                                             need(build / "scan/ezhou_ldpc.def"))
        tables["scan_chains"] = scan_table(header, order, chains, f"Final netlist of {layout}.")
        tables["scan_enable"] = scan_enable_table(Path(arguments.scan_enable),
                                                  f"``make report-scan-enable`` on the final netlist of {layout}.")

        check_built(build / "floorplan/inputs.sha", need(arguments.pdn))
        power = power_tables(supplies, read_grid(need(arguments.pdn)), read_feeds(arguments.signoff_config),
                             read_drop(report, need(build / "signoff/ir/VDD.log").parent),
                             read_limit(arguments.limits), layout,
                             f"Grid settings of {shown(arguments.pdn)}, as built for {layout}.",
                             f"Feed points of {shown(arguments.signoff_config)}, as the sign-off of {layout} took them.")
        tables.update({f"power_{name}": text for name, text in power.items()})
    except (common.CheckError, OSError, KeyError, IndexError, AttributeError, ValueError,
            tomllib.TOMLDecodeError, subprocess.TimeoutExpired) as error:
        common.fail(f"integration tables: {error}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in tables.items():
        (out / f"{name}.rst").write_text(stamp + text)
    print(f"PASS integration tables: {len(tables)} tables written to {out} from the layout of {layout}")


if __name__ == "__main__":
    sys.exit(main())
