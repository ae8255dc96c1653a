#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import re
import sys
from pathlib import Path

import check_common as common

CONTROLS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "ring_out_valid", "status_busy", "status_error"]
RING_EDGES_IN_RESET = 4
RUN_NS = 2000


def write_bench(path):
    samples = "\n".join(f"      if ($isunknown({name})) begin unknown[{index}]++; if (first[{index}] < 0) "
                        f"first[{index}] = $realtime; end" for index, name in enumerate(CONTROLS))
    report = "\n".join(f'    $display("output {name} unknown %0d of %0d samples first_ns %0d", unknown[{index}], '
                       f'samples, first[{index}]);' for index, name in enumerate(CONTROLS))
    Path(path).write_text(f"""// Four-state reset bench
`timescale 1ns/1ps
module reset_check;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire status_busy;
  wire status_error;
  wire [15:0] scan_out;

  ezhou_ldpc dut (.*);

  always #0.4445 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int unknown [{len(CONTROLS)}];
  int first [{len(CONTROLS)}];
  int samples = 0;
  bit judging = 1'b0;

  // Sample every control output on both falling clock edges
  always @(negedge clk or negedge ring_clk) begin
    if (judging) begin
      samples++;
{samples}
    end
  end

  initial begin
    for (int i = 0; i < {len(CONTROLS)}; i++) begin
      unknown[i] = 0;
      first[i] = -1;
    end
    $display("reset: both resets low from an unknown state");

    // Hold both resets for their minimum length
    repeat ({RING_EDGES_IN_RESET}) @(posedge ring_clk);
    #1;
    judging = 1'b1;
    $display("reset: judging from %0.1f ns", $realtime);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset: both resets released at %0.1f ns", $realtime);
    #{RUN_NS};
    judging = 1'b0;
{report}
    $display("reset: %0d samples", samples);
    $finish;
  end
endmodule
""")


def prepare(arguments):
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    write_bench(out / "reset_check.sv")
    sources = []
    if arguments.netlist:
        instances, _ = common.read_netlist(arguments.netlist)
        cells = common.liberty_cells(common.corner_libraries("TT"))
        standard = {cell for cell in common.used_cells(instances) if not cell.startswith("fakeram")}
        common.write_cell_models(cells, standard, out / "cells.v")
        sources = [str(out / "cells.v"), str(Path(arguments.netlist).resolve())]
        common.progress(f"reset: netlist {arguments.netlist} with {len(standard)} cell models")
    else:
        design = json.loads(common.read_text(arguments.design))
        root = Path(arguments.rtl_root)
        sources = [str((root / name).resolve()) for name in design["files"]]
        common.progress(f"reset: {len(sources)} RTL files from {root}")
    (out / "files.f").write_text("\n".join([*map(str, map(lambda m: Path(m).resolve(), arguments.model)),
                                            *sources, str(out / "reset_check.sv")]) + "\n")


def judge(arguments):
    log = common.read_text(arguments.log)
    found = {}
    for match in re.finditer(r"^output (\w+) unknown (\d+) of (\d+) samples first_ns (-?\d+)", log, re.M):
        found[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    misses = []
    for name in CONTROLS:
        if name not in found:
            common.fail(f"reset: no result for {name} in {arguments.log}")
        unknown, samples, first = found[name]
        if samples < 1000:
            common.fail(f"reset: only {samples} samples taken")
        common.progress(f"reset: {name:15s} unknown in {unknown} of {samples} samples"
                        + (f", first at {first} ns" if unknown else ""))
        if unknown:
            misses.append(f"{name} unknown in {unknown} samples")
    if misses:
        common.fail(f"reset ({arguments.name}): " + "; ".join(misses))
    print(f"PASS reset ({arguments.name}): no control output unknown after both resets")


def main():
    parser = argparse.ArgumentParser(description="four-state reset check")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--design", default="design.json")
    step.add_argument("--rtl-root", default=".")
    step.add_argument("--netlist")
    step.add_argument("--model", action="append", default=[])
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--log", required=True)
    step.add_argument("--name", default="rtl")
    arguments = parser.parse_args()
    try:
        {"prepare": prepare, "judge": judge}[arguments.command](arguments)
    except common.CheckError as error:
        common.fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
