# Ezhou-LDPC

Ezhou-LDPC is a soft-decision decoder for a quasi-cyclic LDPC code over GF(16)
(2,048 symbols, 192 checks, rate 0.906), built as one flat ASAP7 macro clocked
at 1,125 MHz. It decodes by layered trellis EMS in the delta domain with two
check-node units and ten SRAMs, takes soft symbol lists on a 128-bit
AXI4-Stream and returns hard decisions and a status word on a 64-bit
AXI4-Stream. Registers and the code table are reached over a 100 MHz register
ring.

![Layout of the two-unit design](doc/images/ezhou_ldpc.png)

The picture is the routed layout of runs 4 to 6, which is the same in each
(`make readme-picture`): the eight bank SRAMs along the north edge, the two
check-sum SRAMs at the south-east corner, the stream pins on the north edge
and the ring pins on the west edge.

**Status: signed off.** Run 6, the whole sign-off command on the layout
rebuilt from an empty build folder at commit 63995f8 (layout scripts of run
4, RTL frozen at ecda317), gave SIGNOFF PASS with 29 checks passed, and every
project check passed on the same layout (`doc/checks.rst`). `runs/` has the
table of runs and a record of each.

## Targets and results

Figures come from run 6 and from `make checks` on the same layout, at commit
63995f8. Timing figures rest on the SRAMs' typical-only views, so they are
estimates.

| target | limit | measured | source |
|---|---|---|---|
| clock `clk` at SS 0.63 V 100 C, 5% OCV | 889 ps | setup slack +25.9 ps | sign-off |
| hold at SS and FF, both modes | 0 ps | +8.0 ps (FF) | sign-off |
| clock insertion at SS, registers and SRAM pins | at most 350 ps | 321.6 ps (late, derated) | project check |
| clock skew at SS, registers and SRAM pins | at most 80 ps | 51.9 ps | project check |
| iteration time x units | at most 6,930 cycles | 3,238 x 2 = 6,476 | bench, sign-off goal |
| synthesized cells | about 49,000 planned, at most 98,000 | 77,243 | sign-off |
| starting utilization | 54% | 54.05% | floorplan check |
| outline aspect | 1.4 | 1.4000 | floorplan check |
| SLVT share | at most 32% of cells | 4.68% | project check |
| flops behind clock gates | at least 85% | 99.73% | project check |
| static IR drop, VDD and VSS | at most 3% per rail | 1.21% and 1.40% | sign-off |
| idle standard-cell power | at most 15% of full load | 3.21% | project check |
| partial-load standard-cell power | at most 40% of full load | 26.99% | project check |
| scan | 16 chains, every flop | 16 chains shift, 22,422 flops | project check |
| DRC, LVS, routing, antennas | no marker | pass | sign-off |
| testbench, gate-level runs, coverage, mutants | pass | pass (29 of 30, 20 of 20 mutants) | sign-off |

## Open items

`signoff/pending` is empty. What is weak or unchecked:

* The check-node unit is about 28,000 cells, twice the plan's estimate, so
  the design uses two units instead of three and is 77,243 cells against the
  planned 49,000 (`runs/001_first_synthesis.rst`).
* The SRAM clock pins lead their wrapper registers by 0 to 22 ps at SS, less
  than the plan's one buffer stage (about 40 ps). Hold passes with the ECO's
  buffers.
* One mutant survives (mutant 19, a capture of the check-sum read data after
  a write). By reasoning over the RTL it cannot change any output, but no
  tool has proved that (`doc/verification.rst`, Mutants).
* The equivalence check treats unknowns of the RTL as free (a table read past
  its end in a state that never occurs), as `tools/README.rst` records.
* In the placement step that swaps in the scan flops, the crossing
  `set_max_delay` and hold `set_false_path` lists read before the swap are
  dropped for the rest of that step (a warning names the replaced
  synchronizer flop). Later steps read the constraints again, and sign-off
  reads them from the SDC files.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs step by step: model self-test, testbench, coverage and mutants, flow through placement, floorplan and scan check, early sign-off, equivalence of the synthesized and placed netlists |
| `make final` | synthesis, floorplan, scan, placement, clock tree, routing, ECO, fill and GDS under `build/ezhou_ldpc/` |
| `make checks` | the project's own checks (scan shift, four-state reset, clock tree, Vt mix, clock gating, power ratios) |
| `make signoff` | the layout to GDS, the whole sign-off run and the project checks |
| `make views` | the hand-off views under `build/ezhou_ldpc/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make unit` | the unit tests of the check-node unit, the ring subsystem and the core |

Each stage reruns only when the content of its inputs changes. `build/` is
never committed. The flow needs the installed `signoff` command, which is the
project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Verilator, Yosys and KLayout. The synthesis, place-and-route,
simulation and equivalence tools and the step that each runs are listed in
`tools/README.rst`.

## Documents

* `doc/plan.rst`: the specification, with sizes, clocking, floorplan and power.
* `doc/algorithm.rst`, `doc/microarchitecture.rst`, `doc/interface.rst`: the
  decoder's arithmetic, its units and timing, and its ports and registers.
* `doc/model.rst`: the reference model, code table, cases and frame-error figure.
* `doc/verification.rst`, `doc/checks.rst`: the testbench and the project's checks.
* `doc/design_review.rst`: faults found in the plan and what covers each.
* `doc/integration.rst`: notes for the top level.
* `runs/`: the table of runs and a record of each run that decided something.
