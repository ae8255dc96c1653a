# Ezhou-LDPC

Ezhou-LDPC is a soft-decision decoder for a quasi-cyclic LDPC code over GF(16)
(2,048 symbols, 192 checks, rate 0.906), built as one flat ASAP7 macro clocked
at 1,125 MHz. It decodes by layered trellis EMS in the delta domain with two
check-node units and ten SRAMs, takes soft symbol lists on a 128-bit
AXI4-Stream and returns hard decisions and a status word on a 64-bit
AXI4-Stream. Registers and the code table are reached over a 100 MHz register
ring.

![Layout of the two-unit design](doc/images/ezhou_ldpc.png)

The picture is the routed layout of run 3 (`make readme-picture`): the eight
bank SRAMs along the north edge, the two check-sum SRAMs at the south-east
corner, the stream pins on the north edge and the ring pins on the west edge.

**Status: not signed off.** The last whole sign-off run (run 3) failed the IR
drop, one hold group at FF, two SDC items and the record. Fixes for all but the
IR drop are in the flow since then and are not yet confirmed by a whole run.
See `runs/` and the open items below.

## Targets and results

Figures come from run 3 (whole sign-off on the layout of commit 7a8041e) unless
the row says otherwise. Timing figures rest on the SRAMs' typical-only views,
so they are estimates.

| target | limit | measured | source |
|---|---|---|---|
| clock `clk` | 889 ps at SS 0.63 V 100 C, 5% OCV | setup slack +29.6 ps | run 3 |
| hold at SS and FF | 0 ps | -16.2 ps at FF (3 SRAM address pins) | run 3 |
| hold after the SRAM clock and ECO fix | 0 ps | +9.3 ps at FF (flow figure, not sign-off) | closure build after 11b928c |
| clock insertion at SS | at most 350 ps | 307.5 ps | run 3 flow report |
| clock skew at SS, with SRAM clock pins | at most 80 ps | 61.5 ps | run 3 flow report |
| iteration time x units | at most 6,930 cycles | 3,238 x 2 = 6,476 | bench, run 3 |
| synthesized cells | about 49,000 planned, at most 98,000 | 77,564 | run 3 |
| starting utilization | 54% | 54.05% | floorplan check |
| outline aspect | 1.4 | 1.4000 | floorplan check |
| SLVT share | at most 32% of cells | 5.0% after synthesis | floorplan check |
| static IR drop | at most 3% per rail | VDD 4.05%, VSS 5.05% | run 3 |
| idle power / full load | at most 15% | see `doc/checks.rst` | project checks |
| partial load / full load | at most 40% | see `doc/checks.rst` | project checks |
| clock gating | at least 85% of flops | see `doc/checks.rst` | project checks |
| DRC, LVS, routing | no marker | pass | run 3 |
| testbench, coverage, mutants, gate-level runs | pass | pass (27 of 30, 19 of 20 mutants) | run 3 and later bench runs |

## Open items

Every open item stands in `signoff/pending` with its figure. The main ones:

* IR drop over the bank row is above 3% on both rails.
* The whole sign-off run has not yet been repeated on the layout with the SRAM
  clock and hold ECO changes.
* Global routing leaves about 20 overflowed edges in one unit's deviation
  search before detailed routing, which then ends clean.
* The check-node unit is about 28,000 cells, twice the plan's estimate, which
  is why the design uses two units instead of three (`runs/001_first_synthesis.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, testbench and mutants, flow through placement, floorplan and scan check, early sign-off, equivalence |
| `make final` | synthesis, floorplan, scan, placement, clock tree, routing, ECO, fill and GDS under `build/ezhou_ldpc/` |
| `make checks` | the project's own checks (scan shift, four-state reset, clock tree, Vt mix, clock gating, power ratios) |
| `signoff run signoff/ezhou_ldpc.toml` | the whole sign-off run |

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
