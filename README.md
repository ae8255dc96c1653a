# Ezhou-LDPC

Ezhou-LDPC is a soft-decision decoder for a quasi-cyclic LDPC code over GF(16)
(2,048 symbols, 192 checks, rate 0.906), built as one flat ASAP7 macro clocked
at 1,125 MHz, with a 1,250 MHz grade of the same RTL, outline and pins. It decodes by layered trellis EMS in the delta domain with two
check-node units and ten SRAMs, takes soft symbol lists on a 128-bit
AXI4-Stream and returns hard decisions and a status word on a 64-bit
AXI4-Stream. Registers and the code table are reached over a 100 MHz register
ring.

![Placed cells of run 8 by unit](doc/images/ezhou_ldpc_units.png)

The picture is the placed layout of run 8 with the routing left out and the
standard cells coloured by unit (`make readme-picture`). The eight bank
SRAMs stand along the north edge under the stream pins, with the crossbar
band below them and the output unit under the `m_axis` pins. The loader's
few cells lie in the crossbar band. The check-sum SRAM pair sits at the
south-east corner. The ring node and registers and the scheduler's code
table sit on the west edge beside the ring pins, and the check-node units
fill the south half. No fence holds the two units, and the placer put part
of unit 1 inside unit 0's area. Registers carry their unit in their names,
and each unnamed logic cell takes the unit of most of its neighbours on
signal nets. Clock tree, tap cells and the buffers that the flow adds are
grey, and fill and decap cells light grey. The routed layout of run 6 is in
`doc/images/ezhou_ldpc.png`, and the 1,250 MHz grade's placed layout of run
11 in `doc/images/ezhou_ldpc_1250_units.png` (`make GRADE=1250
readme-picture`), where the placer put unit 1 to the west and unit 0 to the
east with less interleaving.

**Status: release 1.1, both grades signed off.** Release 1.1 is commit
f17f983, tagged `v1.1` (`doc/release.rst`, Release 1.1). It holds two grades of the
same RTL, outline and pins:

* **1,125 MHz, level `ezhou_ldpc` (release 1.0's grade).** In a fresh clone
  with an empty build folder, `make signoff` rebuilt the layout, identical to
  run 9's, and gave SIGNOFF PASS with its record check equal to release 1.0's
  rows (run 12); `make views` passed; `signoff run --release` gave SIGNOFF
  PASS with nothing open (run 14).
* **1,250 MHz, level `ezhou_ldpc_1250`.** Built with `make GRADE=1250` on
  release 1.0's flow at 800 ps, with nothing else changed; run 11 signed it
  off first and wrote its record. In the same fresh clone, `make GRADE=1250
  signoff` rebuilt the identical layout and gave SIGNOFF PASS, record equal
  (run 13); `make GRADE=1250 views` passed, its LEF equal to release 1.0's;
  `signoff run --release` gave SIGNOFF PASS with nothing open (run 15).

Release 1.0 is commit 5d7b9eb (runs 8 to 10). The RTL was frozen at ecda317
and changed once since, at 73ac444, for the reason in `runs/index.rst`;
neither grade changed it. `runs/` has the table of runs, each row naming its
grade, and a record of each.

## Targets and results

Release 1.0's figures come from run 8 (commit 7b17fea), which runs 9, 10, 12
and 14 reproduced; the grade's from run 11 (commit e364274), which runs 13
and 15 reproduced, and its power ratios from the project checks of run 13.
The project checks ran on the same layouts. Timing and power figures rest on
the SRAMs' typical-only views, so they are estimates.

| target | limit | 1,125 MHz (release 1.0) | 1,250 MHz grade | source |
|---|---|---|---|---|
| clock `clk` at SS 0.63 V 100 C, 5% OCV | 889 ps; 800 ps for the grade | setup slack +43.1 ps (run 8) | setup slack +23.6 ps (run 11) | sign-off |
| hold at SS and FF, both modes | 0 ps (flow keeps +10 ps) | +10.9 ps at FF (run 8) | +10.2 ps at FF (run 11) | sign-off |
| crossing and reset bound | one core period | 889 ps | 800 ps | sign-off |
| clock insertion at SS, registers and SRAM pins | at most 350 ps | 293.7 ps (run 8) | 301.6 ps (run 11) | project check |
| clock skew at SS, registers and SRAM pins | at most 80 ps | 33.5 ps (run 8) | 32.1 ps (run 11) | project check |
| SRAM clock pins ahead of their registers at SS | about 40 ps (plan, restated) | -8.0 to +13.5 ps (run 8) | -7.4 to +8.9 ps (run 11) | `make report-sram` |
| iteration time x units | at most 6,930 cycles | 3,238 x 2 = 6,476 | 3,238 x 2 = 6,476 | bench, sign-off goal |
| synthesized cells | about 49,000 planned, at most 98,000 | 77,331 | 78,197 | sign-off |
| placed cells | (none) | 94,417 | 94,047 | sign-off |
| die area | 39,500 to 39,700 um2 | 39,612 um2 (235.494 x 168.210 um) | 39,612 um2, same outline | sign-off goal |
| starting utilization, outline aspect | 54%, 1.4 | 54.02%, 1.4000 | 54.25%, 1.4000 | floorplan check |
| SLVT share | at most 32% of cells | 6.67% | 5.50% | project check |
| flops behind clock gates | at least 85% | 99.73% | 99.73% | project check |
| static IR drop, VDD and VSS | at most 3% per rail | 1.20% and 1.42% | 1.38% and 1.48% | sign-off |
| full-load power, sign-off workload at TT | (none) | 82.1 mW (run 8) | 87.5 mW (run 11) | sign-off |
| full-load standard-cell power, SS and TT | (none) | 26.78 mW at SS, 32.42 mW at TT (run 12) | 29.16 mW at SS, 35.41 mW at TT (run 13) | project check |
| idle standard-cell power at SS (TT beside) | at most 15% of full load | 5.95% (TT 3.02%) | 5.46% (TT 2.87%, run 13) | project check |
| partial-load standard-cell power at SS (TT beside) | at most 40% of full load | 29.35% (TT 26.86%) | 28.88% (TT 26.75%, run 13) | project check |
| hold buffers, of them on scan shift paths and SRAM inputs | (none) | 9,802: 8,261 and 330 | 8,727: 7,458 and 319 | `make report-hold` |
| scan | 16 chains, every flop | 16 chains shift, 22,422 flops | 16 chains shift, 22,422 flops | project check |
| DRC, LVS, routing, antennas | no marker | pass | pass | sign-off |
| testbench, gate-level runs, coverage, mutants | pass | pass (29 of 30, 20 of 20 mutants; mutant 19 proved equivalent) | pass at 0.8 ns, the same draw | sign-off, `make formal-mutant19` |
| equivalence of synthesized, placed and final netlists | proved, unknowns free | proved | proved (run 11's layout) | equivalence jobs |

## Open items

`tb/pending`, the one list of open items, is empty for both grades. What is weak or unchecked:

* The check-node unit is about 28,000 cells, twice the plan's estimate, so
  the design uses two units instead of three and is 77,331 cells against the
  planned 49,000 (`runs/001_first_synthesis.rst`).
* The SRAM clock pins are clocked with their wrapper registers, 8.0 ps
  behind to 13.5 ps ahead, not one buffer stage (40 ps) ahead. The plan
  (Clock tree) now says why, and hold buffers make up the SRAM inputs' 50 ps
  of hold (330 of them, +12.9 ps at FF). A gate of its own beside each SRAM
  was tried and did not reach the lead either (`runs/007_closure_fixes.rst`).
* Mutant 19 survives the sign-off draw. It is proved equivalent at the
  scheduler by k-induction from any reset, but not from a power-up that
  clocks the unit before reset (`doc/verification.rst`, Mutants).
* The check-node units are not fenced, and the placer interleaves them.
  Global routing ended with 12 overflowing edges, which the detailed router
  cleared.
* The placement step that swaps in the scan flops drops the crossing
  exception lists when it destroys the plain flops, and reads the SDC again
  before it places. `make check-exceptions` checks that every session of
  the flow does so.
* The 1,250 MHz grade keeps +10.2 ps of hold at FF, just over the flow's
  10 ps repair margin, and +23.6 ps of setup at SS. It closed on release
  1.0's flow with synthesis against 800 ps alone; SLVT (5.50% of a 32%
  ceiling), sizing, fences and useful skew were not used
  (`runs/010_grade_1250.rst`).
* Hold buffers are about a tenth of the placed cells in both grades, and
  85% of them sit on scan shift paths, because the chains are stitched by
  location across clock-gate branches (`runs/010_grade_1250.rst`). The
  chains are not ordered by clock leaf.
* Both grades deliver the cell `ezhou_ldpc` under the same file names, so a
  top level takes the views of one grade only.
* The hand-off timing models carry guard bands for the port wires and for
  the router's timing of inputs that switch together, so the port groups
  read 2 to 10 ps pessimistic through the models (70 ps on the resets), and
  the ring inputs keep only 3.2 ps of hold at FF through the model against
  11.5 ps flat (`doc/integration.rst`, Hand-off views).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs step by step after `make tool-check`: model self-test, testbench, coverage and mutants, mutant 19's proof, flow through placement, floorplan and scan check, early sign-off, equivalence of the synthesized and placed netlists; then the 1,250 MHz grade's design description check, flow through placement, floorplan and scan check and early sign-off |
| `GRADE=1250` | with any target below, builds and checks the 1,250 MHz grade under `build/ezhou_ldpc_1250/` with `signoff/ezhou_ldpc_1250.toml` and `design_1250.json`; without it, release 1.0's grade |
| `make final` | synthesis, floorplan, scan, placement, clock tree, routing, ECO, fill and GDS under `build/ezhou_ldpc/` |
| `make checks` | the project's own checks (scan shift, four-state reset, clock tree, Vt mix, clock gating, power ratios at SS and TT, exception lists), the SRAM clock and hold report and the hold buffers by class |
| `make check-faults` | each project check on a bad input, which it must fail (`GRADE=1250 check-grade-faults` for the grade's own two checks) |
| `make report-endpoints` | the worst 200 setup endpoints of a stage at SS, grouped by where they start and end (`ENDPOINT_STAGE=4_cts` by default) |
| `make GRADE=1250 grade-design` | writes `design_1250.json` from `design.json` with the grade's clock (`check-grade-design` compares) |
| `make signoff` | the layout to GDS, the whole sign-off run and the project checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make views` | the hand-off views under `build/ezhou_ldpc/views/` (`build/ezhou_ldpc_1250/views/` for the grade, whose LEF must equal release 1.0's), checked against the layout, with their manifest |
| `make integration-tables` | the tables of `doc/integration.rst`, written from the layout |
| `make readme-picture` | the picture above |
| `make equivalence`, `equivalence-placed`, `equivalence-final` | the netlists proved equal to the RTL |
| `make formal-mutant19` | the proof that mutant 19 changes no word that the units take |
| `make unit` | the unit tests of the check-node unit, the ring subsystem and the core |

Each stage reruns only when the content of its inputs changes. `build/` is
never committed. The flow needs the installed `signoff` command, which is the
project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenSTA, Verilator, Yosys with SymbiYosys and Yices, and
KLayout. The synthesis, place-and-route, simulation and equivalence tools
and the step that each runs are listed in `tools/README.rst`, and
`make tool-check` looks them all up.

## Documents

* `doc/plan.rst`: the specification, with sizes, clocking, floorplan and power, and the 1,250 MHz grade's period budget.
* `doc/algorithm.rst`, `doc/microarchitecture.rst`, `doc/interface.rst`: the
  decoder's arithmetic, its units and timing, and its ports and registers.
* `doc/model.rst`: the reference model, code table, cases and frame-error figure.
* `doc/verification.rst`, `doc/checks.rst`: the testbench and the project's checks.
* `doc/design_review.rst`: faults found in the plan and what covers each.
* `doc/integration.rst`: notes for the top level.
* `doc/release.rst`: releases 1.0 and 1.1, their sign-off runs and the manifests of their views.
* `runs/`: the table of runs and a record of each run that decided something.
