# Ezhou-LDPC

Ezhou-LDPC is a soft-decision decoder for a quasi-cyclic LDPC code over GF(16)
(2,048 symbols, 192 checks, rate 0.906), built as one flat ASAP7 macro clocked
at 1,125 MHz, with a 1,250 MHz grade of the same RTL, outline and pins. It decodes by layered trellis EMS in the delta domain with two
check-node units and ten SRAMs, takes soft symbol lists on a 128-bit
AXI4-Stream and returns hard decisions and a status word on a 64-bit
AXI4-Stream. Registers and the code table are reached over a 100 MHz register
ring.

![Placed cells of run 22 by unit](doc/images/ezhou_ldpc_units.png)

The picture is the final layout of run 22 (release 1.2, 1,125 MHz) with the
routing left out and the standard cells coloured by unit (`make
readme-picture`). The eight bank SRAMs stand along the north edge under the
stream pins, with the crossbar band below them and the output unit under the
`m_axis` pins. The loader's few cells lie in the crossbar band. The
check-sum SRAM pair sits at the south-east corner. The ring node and
registers and the scheduler's code table sit on the west edge beside the
ring pins, and the check-node units fill the south half: unit 0 the west and
south-west, unit 1 the middle and east, with little interleaving; no fence
holds them. Registers carry their unit in their names, and each unnamed
logic cell takes the unit of most of its neighbours on signal nets. Clock
tree, tap cells and the buffers that the flow adds are grey, and fill and
decap cells light grey. The routed layout of run 6 is in
`doc/images/ezhou_ldpc.png`, and the 1,250 MHz grade's final layout of run 23
in `doc/images/ezhou_ldpc_1250_units.png` (`make GRADE=1250
readme-picture`), where the placer put unit 1 to the west and unit 0 to the
east.

**Status: release 1.2, both grades signed off.** Release 1.2 is commit
19225ec, tagged `v1.2` (`doc/release.rst`, Release 1.2). It keeps release
1.1's RTL, outline, pins, SRAM placement and targets, and changes how the
layout is closed:

* The scan chains follow the built clock tree: the flops of each leaf net
  are neighbours in a chain (`doc/plan.rst`, Scan). Hold buffers on scan
  shift paths fell from 8,261 to 154 (1,125 MHz) and from 7,458 to 174
  (1,250 MHz), and all hold buffers from about a tenth of the placed cells to
  under 2%.
* `scan_en` is timed. The test mode of both configurations gives it the
  specification's 5 ns input budget at 100 MHz instead of a constant, so
  sign-off times it to all 22,602 scan-enable pins of flops and clock gates,
  and the capture edge with it; the layout times its tree instead of a false
  path.
* Setup is repaired to 25 ps behind the clock tree and in the routed ECO,
  and hold repair may use the kit's `HB4xp67`, its cell with the most delay
  per area.

In a fresh clone with an empty build folder, both grades' layouts were
rebuilt and `make signoff` gave SIGNOFF PASS and renewed the records (runs
22 and 23); `make checks` and `make views` passed for both, each grade's LEF
equal to release 1.0's, and `signoff run --release` gave SIGNOFF PASS with nothing open and the renewed
records equal (runs 24 and 25). Release 1.1 is commit f17f983 (`v1.1`, runs 12 to 15) and
release 1.0 commit 5d7b9eb (`v1.0`, runs 8 to 10). The RTL was frozen at
ecda317 and changed once since, at 73ac444, for the reason in
`runs/index.rst`. `runs/` has the table of runs, each row naming its grade,
and a record of each.

## Targets and results

Figures of release 1.2 come from runs 22 and 23 (commit 9d517c1 for the
layouts and sign-off, 19225ec for the project checks on the same layouts),
which runs 24 and 25 read again; release 1.1's are in `doc/release.rst` and
beside them in `runs/013_release_1_2.rst`. Timing and power figures rest on
the SRAMs' typical-only views, so they are estimates.

| target | limit | 1,125 MHz (`ezhou_ldpc`) | 1,250 MHz (`ezhou_ldpc_1250`) | source |
|---|---|---|---|---|
| clock `clk` at SS 0.63 V 100 C, 5% OCV | 889 ps; 800 ps for the grade | setup slack +52.4 ps (run 22; release 1.1 +43.1) | setup slack +43.8 ps (run 23; release 1.1 +23.6) | sign-off |
| setup against release 1.1 | at most 5 ps worse | +9.3 ps better | +20.1 ps better | sign-off |
| hold at SS and FF, both modes | at least +10 ps at FF | +12.2 ps at FF (run 22) | +12.3 ps at FF (run 23) | sign-off |
| `scan_en` in the test mode, every enable pin | timed from the port, 5 ns input budget, met | 22,602 pins; setup +4,270.8 ps SS, hold +76.2 ps FF; slew 155.7 ps SS | 22,602 pins; setup +4,264.4 ps SS, hold +38.3 ps FF; slew 144.6 ps SS | sign-off, `make report-scan-enable` |
| hold buffers on scan shift paths | at most 1,500 | 154 (release 1.1: 8,261) | 174 (release 1.1: 7,458) | `make report-hold` |
| hold buffers in all: functional, SRAM inputs, scan enable | (none) | 1,463: 1,041, 268, 0 | 1,564: 1,128, 260, 2 | `make report-hold` |
| crossing and reset bound | one core period | 889 ps | 800 ps | sign-off |
| clock insertion at SS, registers and SRAM pins | at most 350 ps | 302.6 ps | 296.7 ps | project check |
| clock skew at SS, registers and SRAM pins | at most 80 ps | 36.0 ps | 31.5 ps | project check |
| SRAM clock pins ahead of their registers at SS | about 40 ps (plan, restated) | +0.7 to +14.1 ps | -3.9 to +11.7 ps | `make report-sram` |
| iteration time x units | at most 6,930 cycles | 3,238 x 2 = 6,476 | 3,238 x 2 = 6,476 | bench, sign-off goal |
| synthesized cells | about 49,000 planned, at most 98,000 | 77,331 | 78,197 | sign-off |
| placed cells, standard-cell area | (none) | 85,992, 14,874.6 um2 (release 1.1: 94,417, 15,523.1) | 86,586, 14,978.0 um2 (release 1.1: 94,047, 15,496.2) | sign-off |
| die area | 39,500 to 39,700 um2 | 39,612 um2 (235.494 x 168.210 um) | 39,612 um2, same outline | sign-off goal |
| starting utilization, outline aspect | 54%, 1.4 | 54.02%, 1.4000 | 54.25%, 1.4000 | floorplan check |
| SLVT share | at most 32% of cells | 6.63% | 7.77% | project check |
| flops behind clock gates | at least 85% | 99.73% | 99.73% | project check |
| static IR drop, VDD and VSS | at most 3% per rail | 1.19% and 1.40% | 1.38% and 1.49% | sign-off |
| full-load power, sign-off workload at TT | (none) | 81.5 mW (release 1.1: 82.1) | 87.6 mW (release 1.1: 87.5) | sign-off |
| full-load standard-cell power, SS and TT | (none) | 26.30 mW at SS, 31.83 mW at TT | 29.44 mW at SS, 35.48 mW at TT | project check |
| idle standard-cell power at SS (TT beside) | at most 15% of full load | 6.11% (TT 3.20%) | 5.93% (TT 2.88%) | project check |
| partial-load standard-cell power at SS (TT beside) | at most 40% of full load | 29.43% (TT 27.00%) | 29.30% (TT 26.76%) | project check |
| power of a shift of every chain, SS and TT | (none) | 11.93 and 13.16 mW (release 1.1: 12.24 and 13.51) | 12.15 and 13.31 mW (release 1.1: 12.09 and 13.39) | `make report-shift-power` |
| scan | 16 chains at 100 MHz, every flop | 16 chains shift, 22,422 flops | 16 chains shift, 22,422 flops | project check |
| DRC, LVS, routing, antennas | no marker | pass | pass | sign-off |
| M8 and M9 | power only | no signal above M7 | no signal above M7 | sign-off, floorplan check |
| testbench, gate-level runs, coverage, mutants | pass | pass (29 of 30, 20 of 20 mutants; mutant 19 proved equivalent) | pass at 0.8 ns, the same draw | sign-off, `make formal-mutant19` |
| equivalence of synthesized, placed and final netlists | proved, unknowns free | proved (run 22's build) | proved (run 23's build) | equivalence jobs |

## Open items

`tb/pending`, the one list of open items, is empty for both grades. What is weak or unchecked:

* The largest remaining class of hold buffers is functional paths (1,041
  and 1,128): short paths between flops under different clock gates, above
  all into the crossbar's write word, the check-node units' row registers,
  the check-sum SRAM's write data and the loader's input words. Their clock
  branches share only the trunk; gate placement or useful skew between
  branches was not tried (`runs/013_release_1_2.rst`).
* The scan wire is 13% (1,125 MHz) and 11% (1,250 MHz) longer than release
  1.1's, since the chains follow the tree's clusters and no longer start and
  end at the south edge; a shift of every chain takes 2.6% less power at
  1,125 MHz and 0.5% more at 1,250 MHz.
* The 1,250 MHz grade's standard-cell leakage rose by 21% (0.745 to 0.900 mW
  at SS) and its SLVT share from 5.50 to 7.77%, because setup is repaired to
  25 ps in both grades, more than the grade's own target needs. A margin per
  grade was not tried.
* The layout times `scan_en` against `clk` only; its pairing with
  `ring_clk` (231 flops and one gate) is timed by sign-off's test mode alone,
  where it passes. The test mode references `scan_en` to the mean `clk`
  arrival for both domains, since both clocks are the one test clock there.
* The `scan_en` tree has about 1,050 to 1,100 buffers for 22,602 pins, built
  as groups of 40 and repaired for slew; a leaner tree was not tried.
* The check-node unit is about 28,000 cells, twice the plan's estimate, so
  the design uses two units instead of three and is 77,331 cells against the
  planned 49,000 (`runs/001_first_synthesis.rst`).
* The SRAM clock pins are clocked with their wrapper registers (-3.9 to
  +14.1 ps ahead), not one buffer stage (40 ps) ahead. The plan (Clock tree)
  says why, and hold buffers make up the SRAM inputs' 50 ps of hold.
* Mutant 19 survives the sign-off draw. It is proved equivalent at the
  scheduler by k-induction from any reset, but not from a power-up that
  clocks the unit before reset (`doc/verification.rst`, Mutants).
* The check-node units are not fenced, and the placer interleaves them.
* The placement step that swaps in the scan flops drops the crossing
  exception lists when it destroys the plain flops, and reads the SDC again
  before it places. `make check-exceptions` checks that every session of
  the flow does so.
* Both grades deliver the cell `ezhou_ldpc` under the same file names, so a
  top level takes the views of one grade only.
* The hand-off timing models carry guard bands for the port wires and for
  the router's timing of inputs that switch together, so the port groups
  read pessimistic through the models, and the ring inputs keep less hold at
  FF through the model than flat (`doc/integration.rst`, Hand-off views).
* The power of a shift uses the scan check's pseudo-random pattern, one new
  bit a chain a cycle, not a tester's patterns.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs step by step after `make tool-check`: model self-test, testbench, coverage and mutants, mutant 19's proof, flow through placement, floorplan and scan check, early sign-off, equivalence of the synthesized and placed netlists; then the 1,250 MHz grade's design description check, flow through placement, floorplan and scan check and early sign-off |
| `GRADE=1250` | with any target below, builds and checks the 1,250 MHz grade under `build/ezhou_ldpc_1250/` with `signoff/ezhou_ldpc_1250.toml` and `design_1250.json`; without it, release 1.0's grade |
| `make final` | synthesis, floorplan, scan, placement, clock tree, routing, ECO, fill and GDS under `build/ezhou_ldpc/` |
| `make checks` | the project's own checks (scan shift, four-state reset, clock tree, Vt mix, clock gating, power ratios at SS and TT, exception lists, `scan_en` in the test mode), the SRAM clock and hold report, the hold buffers by class with the scan wire length, and the power of a shift |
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

* `doc/plan.rst`: the specification, with sizes, clocking, floorplan, scan and power, and the 1,250 MHz grade's period budget.
* `doc/algorithm.rst`, `doc/microarchitecture.rst`, `doc/interface.rst`: the
  decoder's arithmetic, its units and timing, and its ports and registers.
* `doc/model.rst`: the reference model, code table, cases and frame-error figure.
* `doc/verification.rst`, `doc/checks.rst`: the testbench and the project's checks.
* `doc/design_review.rst`: faults found in the plan and what covers each.
* `doc/integration.rst`: notes for the top level.
* `doc/release.rst`: releases 1.0, 1.1 and 1.2, their sign-off runs and the manifests of their views.
* `runs/`: the table of runs and a record of each run that decided something.
