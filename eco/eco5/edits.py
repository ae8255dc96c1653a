#!/usr/bin/env python3
"""Metal edits of ECO 5: the ring node keeps its packet framing through a ring reset.

The edits are found by structure from the register names in the start layout's netlist, and every
cell that they rely on is checked to have the expected function before any edit is written. The
new logic takes four spare cells of the nearest complete group whose use still leaves every cell
within reach of a complete group and enough spare flops in every region (the spare check):

  stage_valid  D = (ring_in_valid & ~reset) & (stage_valid | ~stage_header)   AO22
  stage_header D = ring_in_valid & ~stage_header                              NAND2, INV
  ring clock gate enable = old enable | stage_header                         NAND2
"""
import argparse
import json
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SHEADER = r"u_ring\.u_node\.stage_header\$"
SVALID = r"u_ring\.u_node\.stage_valid\$"
RESET = r"u_ring_reset\.reset\$"
GATE = "u_ring.u_ring_gate.u_icg"
KINDS = {"mux": "AO22x1", "nand2": "NAND2xp5", "inv": "INVx1"}
NEEDS = {"mux": 1, "nand2": 2, "inv": 1}
CANDIDATE_REACH_UM = 45.0


def fail(message):
    sys.exit(f"FAIL metal edits: {message}")


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def read_places(path):
    places = {}
    text = Path(path).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         section):
        places[name.replace("\\", "")] = (master, int(x), int(y))
    return places


def one(cells, pattern):
    found = [name for name in cells if re.match(pattern, name)]
    if len(found) != 1:
        fail(f"{len(found)} cells match {pattern}")
    return found[0]


def expect(cells, name, prefix):
    master = cells[name][0]
    if not master.startswith(prefix):
        fail(f"{name} is {master}, expected {prefix}")
    return cells[name][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="start layout's final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="start layout's final DEF")
    parser.add_argument("--out", required=True, help="edit list for the router session")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--spare-check", required=True,
                        help="the spare check's command line, without --def and --used")
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist)
    places = read_places(args.def_path)

    # Framing flops and their outputs
    header = one(cells, SHEADER)
    valid = one(cells, SVALID)
    header_pins = expect(cells, header, "SDFH")
    valid_pins = expect(cells, valid, "SDFH")
    header_n = header_pins["QN"]
    valid_n = valid_pins["QN"]

    # Valid input gated by reset: AND2 of the ring reset flop's QN and the buffered ring_in_valid
    valid_next = valid_pins["D"]
    gate_and = drivers.get(valid_next)
    and_pins = expect(cells, gate_and, "AND2")
    reset_flop = one(cells, RESET)
    reset_n = cells[reset_flop][1]["QN"]
    inputs = [and_pins["A"], and_pins["B"]]
    if reset_n not in inputs:
        fail(f"{gate_and} does not take the ring reset ({reset_n})")
    ring_valid = inputs[1 - inputs.index(reset_n)]
    if len(loads.get(valid_next, [])) < 2:
        fail(f"{valid_next} feeds only the flop")

    # True stage_valid from an inverter on its QN
    inverters = sorted(name for name, pin in loads[valid_n]
                       if pin == "A" and cells[name][0].startswith("INV"))
    if not inverters:
        fail(f"no inverter on {valid_n}")
    valid_true = cells[inverters[0]][1]["Y"]

    # Old header input, which must feed only the flop
    header_next = header_pins["D"]
    if [pin for pin in loads[header_next]] != [(header, "D")]:
        fail(f"{header_next} feeds more than {header}/D")

    # Clock gate enable: an inverter of the AND4 that holds stage_valid's QN
    if GATE not in cells:
        fail(f"no {GATE}")
    enable = cells[GATE][1]["ENA"]
    enable_inverter = drivers[enable]
    enable_in = expect(cells, enable_inverter, "INV")["A"]
    idle = drivers[enable_in]
    idle_pins = expect(cells, idle, "AND4")
    if valid_n not in idle_pins.values():
        fail(f"{idle} does not take {valid_n}")
    if loads[enable] != [(GATE, "ENA")]:
        fail(f"{enable} feeds more than the clock gate")

    # Nearest group with the four cells free
    anchors = [places[name] for name in (header, valid, GATE)]
    cx = sum(x for _, x, _ in anchors) / len(anchors)
    cy = sum(y for _, _, y in anchors) / len(anchors)
    groups = {}
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_(g\d+)_(\w+?)_(\d+)$", name)
        if match and match.group(2) in KINDS:
            groups.setdefault(match.group(1), {}).setdefault(match.group(2), []).append((name, x, y))
    complete = []
    for group, members in groups.items():
        if all(len(members.get(kind, [])) >= count for kind, count in NEEDS.items()):
            points = [(x, y) for kind in members for _, x, y in members[kind]]
            gx = sum(x for x, _ in points) / len(points)
            gy = sum(y for _, y in points) / len(points)
            complete.append((abs(gx - cx) + abs(gy - cy), group))
    if not complete:
        fail("no spare group with an AO22, two NAND2 and an inverter")

    # Take the nearest group that the spare check still passes without
    chosen = None
    for distance, group in sorted(complete):
        if distance / 1000 > CANDIDATE_REACH_UM:
            break
        members = {kind: sorted(groups[group][kind]) for kind in NEEDS}
        picked = [members["mux"][0][0], members["nand2"][0][0], members["nand2"][1][0], members["inv"][0][0]]
        with tempfile.NamedTemporaryFile("w", suffix=".json") as used:
            used.write(json.dumps({"spares": picked}))
            used.flush()
            check = subprocess.run(shlex.split(args.spare_check) + ["--def", args.def_path, "--used", used.name],
                                   capture_output=True, text=True)
        verdict = ((check.stdout + check.stderr).strip().splitlines() or ["no output"])[-1]
        print(f"metal edits: group {group} at {distance / 1000:.1f} um: {verdict}")
        if check.returncode == 0:
            chosen = (distance, group, members)
            break
    if chosen is None:
        fail(f"no group within {CANDIDATE_REACH_UM:g} um leaves the spare check passing")
    distance, group, members = chosen
    mux = members["mux"][0][0]
    nand_header, nand_enable = members["nand2"][0][0], members["nand2"][1][0]
    inverter = members["inv"][0][0]
    for name, kind in ((mux, "mux"), (nand_header, "nand2"), (nand_enable, "nand2"), (inverter, "inv")):
        if not cells[name][0].startswith(KINDS[kind]):
            fail(f"{name} is {cells[name][0]}")

    # Edits in order: new nets, spare inputs off their ties, then the flops' and gate's pins
    edits = [
        ("net", "eco5_stage_valid_next"),
        ("net", "eco5_stage_header_n"),
        ("net", "eco5_stage_header_next"),
        ("net", "eco5_ring_enable"),
        ("connect", mux, "A1", valid_next),
        ("connect", mux, "A2", valid_true),
        ("connect", mux, "B1", valid_next),
        ("connect", mux, "B2", header_n),
        ("connect", mux, "Y", "eco5_stage_valid_next"),
        ("connect", valid, "D", "eco5_stage_valid_next"),
        ("connect", nand_header, "A", ring_valid),
        ("connect", nand_header, "B", header_n),
        ("connect", nand_header, "Y", "eco5_stage_header_n"),
        ("connect", inverter, "A", "eco5_stage_header_n"),
        ("connect", inverter, "Y", "eco5_stage_header_next"),
        ("connect", header, "D", "eco5_stage_header_next"),
        ("connect", nand_enable, "A", enable_in),
        ("connect", nand_enable, "B", header_n),
        ("connect", nand_enable, "Y", "eco5_ring_enable"),
        ("connect", GATE, "ENA", "eco5_ring_enable"),
        ("open", drivers[header_next], "Y"),
        ("open", enable_inverter, "Y"),
    ]
    with open(args.out, "w") as out:
        for edit in edits:
            out.write("\t".join(edit) + "\n")
    touched = sorted({edit[3] for edit in edits if edit[0] == "connect"} | {header_next, enable}
                     | {cells[name][1][pin] for name, pin in ((mux, "A1"), (mux, "A2"), (mux, "B1"), (mux, "B2"),
                                                               (nand_header, "A"), (nand_header, "B"),
                                                               (inverter, "A"), (nand_enable, "A"), (nand_enable, "B"))})
    summary = {
        "group": group, "distance_um": round(distance / 1000, 1),
        "spares": [mux, nand_header, inverter, nand_enable],
        "dead": [drivers[header_next], enable_inverter],
        "nets_touched": touched, "edits": len(edits),
    }
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"metal edits: group {group} {distance / 1000:.1f} um from the framing flops, "
          f"spares {', '.join(summary['spares'])}, {len(edits)} edits, {len(touched)} nets touched")


if __name__ == "__main__":
    main()
