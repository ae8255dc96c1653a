#!/usr/bin/env python3
# Scan shift check

import argparse
import re
import sys
from pathlib import Path

import check_common as common

CHAINS = 16
MARGIN = 200


def read_chains(path):
    chains = {}
    for line in common.read_text(path).splitlines():
        if not line.strip():
            break
        fields = line.split()
        if fields[0] == "chain":
            continue
        if len(fields) < 4 or not fields[0].isdigit():
            raise common.CheckError(f"unparsed line in {path}: {line}")
        chains[int(fields[0])] = (fields[1], int(fields[2]), int(fields[3]))
    if sorted(chains) != list(range(CHAINS)):
        raise common.CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def write_bench(chains, path, extra=0):
    longest = max(length for _, length, _ in chains.values())
    lengths = ", ".join(str(chains[c][1]) for c in range(CHAINS))
    inverting = ", ".join(str(chains[c][2] % 2) for c in range(CHAINS))
    clocks = ", ".join(str(int(chains[c][0] == "ring_clk")) for c in range(CHAINS))
    Path(path).write_text(f"""// Scan shift bench
`timescale 1ns/1ps
module scan_check;
  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {longest + MARGIN + extra};
  int length [CHAINS] = '{{{lengths}}};
  bit inverting [CHAINS] = '{{{inverting}}};
  bit on_ring_clk [CHAINS] = '{{{clocks}}};

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic scan_en = 1'b1;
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

  function automatic bit pattern(int chain, int cycle);
    int unsigned mix;
    mix = cycle * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 12);
    return mix[9];
  endfunction

  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int failed_chains;
  bit expected;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      errors[c] = 0;
      first_error[c] = -1;
    end
    $display("scan: shifting %0d cycles at 10 ns through %0d chains", CYCLES, CHAINS);

    // Shift one bit a cycle, then read the outputs after the edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern(c, cycle);
      end
      #5;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] - 1) begin
          expected = pattern(c, cycle - length[c] + 1) ^ inverting[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (first_error[c] < 0) first_error[c] = cycle;
          end
        end
      end
      if (cycle % 500 == 0) $display("scan: cycle %0d", cycle);
    end

    // Report each chain
    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d %s length %0d inverting %0d checked %0d errors %0d first_error_cycle %0d",
               c, on_ring_clk[c] ? "ring_clk" : "clk", length[c], inverting[c], checked[c], errors[c],
               first_error[c]);
      if (errors[c] != 0 || checked[c] < {MARGIN}) failed_chains++;
    end
    if (failed_chains != 0) begin
      $error("scan: %0d chains fail", failed_chains);
    end else begin
      $display("scan: %0d chains pass", CHAINS);
    end
    $finish;
  end
endmodule
""")


def prepare(arguments):
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    common.progress(f"scan: {len(chains)} chains, lengths "
                    + " ".join(str(chains[c][1]) for c in range(CHAINS)))
    instances, _ = common.read_netlist(arguments.netlist)
    scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDF"))
    listed = sum(length for _, length, _ in chains.values())
    common.progress(f"scan: {scan_flops} scan flops in the netlist, {listed} in the chain list")
    if scan_flops != listed:
        raise common.CheckError(f"the chain list holds {listed} flops and the netlist {scan_flops}")

    # A non-scan flop may stand only as an unused spare: one that drives a net is outside every chain
    plain = {name: pins for name, (cell, pins) in instances.items() if cell.startswith("DFF")}
    driving = sorted(name for name, pins in plain.items() if any(pins.get(pin, "").strip() for pin in ("Q", "QN")))
    common.progress(f"scan: {len(plain)} non-scan flops, {len(driving)} of them driving a net")
    if driving:
        raise common.CheckError(f"{len(driving)} non-scan flops drive a net outside every chain, such as {driving[0]}")
    cells = common.liberty_cells(common.corner_libraries("TT"))
    standard = {cell for cell in common.used_cells(instances) if not cell.startswith("fakeram")}
    common.write_cell_models(cells, standard, out / "cells.v")
    longest = max(length for _, length, _ in chains.values())
    if arguments.power_window:
        # A further shift of the longest chain, after the chains are full of the pattern: the window
        # of the shift power, in ps from the start, with 10 ns cycles
        write_bench(chains, out / "scan_check.sv", extra=longest)
        start = (longest + MARGIN) * 10000
        (out / "window.txt").write_text(f"{start} {start + longest * 10000}\n")
    else:
        write_bench(chains, out / "scan_check.sv")
    (out / "files.f").write_text("\n".join([str(out / "cells.v"), *arguments.model, str(Path(arguments.netlist).resolve()),
                                            str(out / "scan_check.sv")]) + "\n")
    common.progress(f"scan: bench and {len(standard)} cell models in {out}")


def judge(arguments):
    chains = read_chains(arguments.chains)
    log = common.read_text(arguments.log)
    results = {}
    for match in re.finditer(r"^chain (\d+) (\S+) length (\d+) inverting (\d) checked (\d+) errors (\d+)", log, re.M):
        results[int(match.group(1))] = match.groups()[1:]
    for chain in range(CHAINS):
        if chain not in results:
            common.fail(f"scan: no result for chain {chain} in {arguments.log}")
    bad = [c for c in range(CHAINS) if int(results[c][4]) != 0 or int(results[c][3]) < MARGIN
           or int(results[c][1]) != chains[c][1]]
    for chain in range(CHAINS):
        clock, length, inverting, checked, errors = results[chain]
        common.progress(f"scan: chain {chain:2d} {clock:8s} length {length:>5s} inverting {inverting} "
                        f"checked {checked:>5s} errors {errors}")
    if "chains pass" not in log or bad:
        common.fail(f"scan: chains {bad} do not shift")
    print(f"PASS scan: {CHAINS} chains shift, {sum(chains[c][1] for c in range(CHAINS))} flops")


def main():
    parser = argparse.ArgumentParser(description="scan shift check")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--model", action="append", default=[])
    step.add_argument("--out", required=True)
    step.add_argument("--power-window", action="store_true",
                      help="shift the longest chain's length once more and write that window")
    step = commands.add_parser("judge")
    step.add_argument("--chains", required=True)
    step.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        {"prepare": prepare, "judge": judge}[arguments.command](arguments)
    except common.CheckError as error:
        common.fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
