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

**Status: release 1.7 (the ring node's framing kept through a ring reset, as a metal-only change with release 1.6's spare cells) is signed off at both grades in the development build: SIGNOFF PASS in the whole runs 67 and 68 and in the `--release` runs 69 and 70, with nothing open. A clean clone rebuilt the 1,250 MHz grade's levels byte for byte; the 1,125 MHz grade's release build from a clean clone and the tags `v1.6` and `v1.7` are open. Release 1.5 (`v1.5`) is the latest tagged release.**

Release 1.7 mends a fault of the register ring in release 1.6's layouts of
both grades (`doc/plan.rst`, Ring framing through a ring reset (release
1.7)). The ring node told headers from payloads by position, and the ring
reset cleared that state, so a reset that ended inside back-to-back
traffic made the node take a payload for a header: a lost packet's payload
could write `CONTROL`, and every later flit stayed one place off. The node
now keeps the framing through the reset and drops a payload whose header
arrived in reset (`eco/eco5/rtl.patch`, applied after release 1.3's
patches). The change is in metal alone (`make ECO=eco5 final`,
`eco/metal.mk`) on the ECO 4 final database:

* `eco/eco5/edits.py` finds the ring node's framing flops, their D logic
  and the ring clock gate's enable by structure in the start netlist, and
  takes an AO22, two NAND2 and an inverter of the nearest spare group that
  leaves the spare check passing: `g83` at 6.7 um (1,125 MHz) and `g76`
  at 19.9 um (1,250 MHz, where the nearest would have left 475 cells
  beyond 30 um of a complete group).
* `eco/metal.tcl` rewires 22 pins on 15 nets and routes only those nets,
  on M2 to M7. No cell, fill or decap cell is added, removed, moved or
  resized; two cells whose outputs are no longer read keep their inputs.
  The router moved the wires of one other net at 1,125 MHz
  (`clknet_3_0__f_ring_clk`, a `ring_clk` branch) and none at 1,250 MHz,
  with 0 antenna and 0 router violations.
* The bench's ring predictor keeps its framing through a ring reset too,
  and the `ring_reset` run ends with 20 steps of back-to-back traffic
  through the end of a ring reset, at both alignments within a packet and
  five phases. `make ECO=eco5 check-metal-faults` shows the run passing on
  the patched RTL and failing on release 1.3's, where `s_axis_tready`
  rises because the cut packet's payload wrote `CONTROL`.

Release 1.6 prepares release 1.5's routed layouts of both grades for
tape-out as base layers (`doc/plan.rst`, Spare cells and test-mode capture
(release 1.6)). The stage (`make ECO=eco4 final`, `eco/spare.mk`) runs on
the ECO 3 final database with the sign-off command's parasitics:

* Spare groups of 16 RVT cells (inverters, a buffer, NAND2, NOR2, AOI22,
  OAI22, XOR2, an AO22 for a 2:1 multiplexer and two non-scan flops) go on a
  lattice of free row stretches where no M2 wire runs, with groups added
  until every function cell is within 30 um of a complete group and every
  45 um region holds four (56 gates, 8 flops): 93 / 89 groups, 1,488 /
  1,424 spares (1.68 / 1.60% of the placed cells), farthest cell 27.0 /
  29.6 um. Every input is tied low by a tie cell in its own stretch (962 /
  906 ties, at most 10 loads), and no output drives a net.
* The test mode's capture between `ring_clk` and `clk` is timed under a
  pin-to-pin skew of 25 ps that the top level must hold
  (`constraints/ezhou_ldpc_shift_eco4.sdc`). The 21 ring-to-core endpoints
  were up to 111 ps short at FF; 288 / 283 hold cells on the 72 pins that
  only crossing paths pass (`eco/spare_pins.tcl`) bring them to +44.7 /
  +29.8 ps, with the core-to-ring side at +96.9 / +98.2 ps. No clock tree
  cell, port or path inside a domain changes.
* Only the new nets and the 72 split nets are routed; the router moved
  the wires of 1 / 5 other nets beside the hold chains, which the stage
  lists and allows up to 10 (an open item). `eco/spare_compare.py`
  compares the final DEF with the start's, and the final sessions time
  both modes at SS, TT and FF and fail on any slew or load limit.

![Spare groups and hold cells of release 1.6's 1,250 MHz layout](doc/images/ezhou_ldpc_1250_eco4_spares.png)

The picture shows the 1,250 MHz layout of release 1.6 with the spares blue,
the spare flops orange, the ties green and the crossing hold cells red
(`make GRADE=1250 ECO=eco4 spare-picture`; the other grade's is
`doc/images/ezhou_ldpc_eco4_spares.png`). The hold cells sit beside the ring
FIFO and its synchronizers at the west edge; groups in the channels
between the bank SRAMs serve the cells there, and the groups along the
south edge and in the corners were added so that every region holds four.

Release 1.5 lowers the leakage of release 1.4's routed layouts of both
grades in the clock tree: every leaf buffer of the `clk` and `ring_clk`
trees, the buffer that drives registers, goes from its SLVT cell to the LVT
twin of the same footprint and pins, in place. No cell moves, none is added
or removed, and no wire, via or fill shape changes; the trunk, the
branches, the SRAM clock branches and the clock gates stay as they were
(`doc/plan.rst`, Clock tree leakage (release 1.5)). Function, RTL, bench,
cases and design description are release 1.3's, and make still builds
releases 1.2's, 1.3's and 1.4's layouts, byte for byte. The stage (`make
ECO=eco3 final`, `eco/clock.mk`) runs on the ECO 2 final database:

* It asks the sign-off command for the parasitics of the ECO 2 layout
  (`--only parasitics`), so that the stage times with the extraction that
  sign-off judges by, and surveys the tree (`eco/clock_survey.tcl`): each
  buffer's level, found by walking the tree from the clock ports, with its
  leakage, insertion, skew and sink slew.
* `eco/clock.tcl` swaps every leaf to LVT. `eco/clock_check.tcl` then times
  setup at SS and hold at FF in both modes, and the sinks' slew at TT, each
  in a session of its own, against the grade's setup target plus 1 ps
  (48.4 / 40.4 ps), 11 ps of hold and 59 ps of slew, or the start's figure
  where that is worse. For an endpoint past its bound it takes back the
  swapped leaf whose delay hurts it (for setup the launching leaf first, for
  hold the capturing one), and where neither end's leaf is swapped, the
  swapped siblings on their branch nets, for at most five rounds.
* The final surveys check insertion and skew at SS against 345 and 75 ps,
  `eco/clock_swaps.py` that every swap is a leaf of the start tree going
  from SLVT to LVT, and `eco/unchanged.py` that the final DEF equals the
  start's but for the swapped masters.
* Each grade has its own sign-off configuration
  (`signoff/ezhou_ldpc_eco3.toml`, `signoff/ezhou_ldpc_1250_eco3.toml`) with
  a `[frozen]` table against release 1.4's final layout that keeps ports,
  pins, pin order, outline, placement and logic and every layer from M1 to
  M9, and goals of 0 cells added, removed and moved and 0 nets rerouted.
  It leaves `clock_tree` out: the sign-off command counts a swapped master
  in the tree as a change of the tree's cells (a probe failed that item on
  843 swapped buffers with their places, nets and sinks equal), so the
  stage's DEF comparison stands in for it.

847 leaves (1,125 MHz) and 731 of 732 (1,250 MHz, one taken back for a
setup endpoint) were swapped. The standard-cell leakage at SS fell from
0.626 to 0.415 mW and from 0.758 to 0.494 mW, against the targets of 0.528
and 0.631 mW: **release 1.4's leakage target is met at release 1.5's
level**, 45% below release 1.3's at both grades. The clock tree and gates
now leak 0.114 / 0.125 mW at SS, against 0.324 / 0.389 mW before. The
tree's insertion at SS rose by 9.7 / 7.9 ps to 312.4 / 304.7 ps and its skew
to 45.7 / 36.8 ps (limits 350 and 80 ps), sign-off's clock slew at TT to
52.5 / 56.5 ps (limit 60 ps), and sign-off's setup slack at SS is +50.9 /
+43.3 ps against the targets of +47.4 / +39.4 ps, with hold at FF +12.4 /
+12.3 ps.

![Clock tree cells of release 1.5's 1,125 MHz layout by threshold](doc/images/ezhou_ldpc_eco3_clock_threshold.png)

The picture shows release 1.5's 1,125 MHz layout with only the clock tree's
cells drawn in colour (`make ECO=eco3 clock-picture`; the grade's is
`doc/images/ezhou_ldpc_1250_eco3_clock_threshold.png`): the swapped LVT
leaves blue, the SLVT buffers that stay red (trunk, branches and SRAM
branches), and the RVT clock gates green. The gates cluster along the west
edge, where the ring node, registers and code table lie, and under the
output unit, with their branch buffers beside them; the leaves spread over
the core.

In a fresh clone with an empty build folder, `make signoff` (layouts built
at commit 75b940d) rebuilt all eight levels of both grades, releases 1.2's,
1.3's and 1.4's byte for byte, and signed them off: both ECO 3
configurations passed and wrote their records (runs 51 and 52), and
releases 1.2's, 1.3's and 1.4's configurations of both grades passed with
their records unchanged (runs 53 to 58). Every sign-off run had
ended before this record was written. `signoff run --release` of both ECO 3
configurations gave SIGNOFF PASS with nothing open and the records equal
(runs 59 and 60), `make views` of both ECO 3 layouts passed with the LEF
equal to release 1.0's, the project checks passed on every level, and every
project check failed on its bad input (`doc/release.rst`, Release 1.5).

Release 1.4 (`v1.4`, commit 5ca2d69) recovered leakage on release 1.3's
layouts by swapping 5,755 and 7,222 cells with setup slack to spare to a
higher-threshold twin in place (`make ECO=eco2 final`, `doc/plan.rst`,
Leakage recovery; picture in
`doc/images/ezhou_ldpc_eco2_threshold.png`), from 0.755 to 0.626 mW and
from 0.902 to 0.758 mW at SS. That missed its target of 30% below release
1.3's at its own level, and the two rows stay in `tb/pending` for that
level. The clock tree, which its plan kept, leaked half of what remained
(`runs/016_eco2.rst`, `runs/017_release_1_4.rst`). Release 1.3 is commit
2b96723 (`v1.3`).

Release 1.3 is a functional ECO of release 1.2's routed layouts of both
grades: the status beat carries, in bits 39:32, the number of check rows
whose parity check failed in the codeword's last iteration
(`doc/interface.rst`, Output stream). Its patches are under `eco/eco1` and
its stage is `make ECO=eco1 final` (`doc/plan.rst`, Functional ECO 1).

![ECO cells of run 30 in red](doc/images/ezhou_ldpc_eco1_cells.png)

The picture shows the 140 cells that the ECO added to the 1,125 MHz layout
of run 30 in red, on the units drawn pale (`make ECO=eco1 eco-picture`;
the grade's is `doc/images/ezhou_ldpc_1250_eco1_cells.png`). They sit
between the two check-node units (the count's adder, fed by each unit's
parity flags), beside the scheduler and under the output unit (the FIFO's
status bits).

In a fresh clone with an empty build folder, `make signoff` built release
1.2's layouts and the ECO's for both grades and signed off all four: release
1.2's configurations passed with their records unchanged (runs 29 and 31)
and the ECO configurations passed and wrote theirs (runs 30 and 32); the
project checks passed on all four layouts. `signoff run --release` of both
ECO configurations gave SIGNOFF PASS with nothing open and the records
equal (runs 33 and 34), and `make views` of both ECO layouts passed, each
LEF equal to release 1.0's (`doc/release.rst`, Release 1.3). Release 1.2
is commit 19225ec (`v1.2`, runs 22 to 25), release 1.1 commit f17f983
(`v1.1`) and release 1.0 commit 5d7b9eb (`v1.0`). The RTL was frozen at
ecda317 and changed once since, at 73ac444, for the reason in
`runs/index.rst`; release 1.3's and release 1.7's changes are their ECOs' patches (`eco/eco1`, `eco/eco5`). `runs/` has the
table of runs, each row naming its grade, and a record of each.

## Targets and results

Figures of release 1.7 come from the development build's stage runs 65 and
66 (scripts of commit fd8766d), sign-off runs 67 and 68 (bench patch of
67688e5) and release runs 69 and 70 (at f410c7a), and from the project
checks on the same layouts. A clean clone's build of the 1,250 MHz grade
gave the same final DEF (`85acb07f`). Timing and power figures rest on the SRAMs'
typical-only views, so they are estimates.

| target | limit | 1,125 MHz (`ezhou_ldpc_eco5`) | 1,250 MHz (`ezhou_ldpc_1250_eco5`) | source |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | PASS, 29 checks, record written (run 67); `--release` PASS, 30 checks, record 24 of 24 equal, nothing open (run 69) | PASS, 29 checks (run 68); `--release` PASS, 30 checks (run 70) | sign-off |
| framing through the end of a ring reset, every alignment | lost packets lost whole, every later packet served | 20 steps pass; the run fails on release 1.3's RTL | the same, at 800 ps | bench (`ring_reset` run), `make ECO=eco5 check-metal-faults` |
| equivalence with the synthesis of the patched RTL | proved | proved (sign-off `equiv`, 6 of 6) | proved | sign-off |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 (4 spares of `g83` rewired) | 0, 0, 0, 0 (4 spares of `g76`) | sign-off goals, `eco/metal_compare.py` |
| nets rerouted | at most 30 | 16: 15 edited (4 new, 2 removed) and `clknet_3_0__f_ring_clk` | 15, none other | sign-off goals, `eco/metal_compare.py` |
| frozen against release 1.6's layout | ports, pins, pin order, outline, placement, base layers, clock tree, V7 to M9 | pass, 11 of 11 | pass, 11 of 11 | sign-off |
| setup at SS, both modes | at least +47.4 / +39.4 ps | +50.9 ps (shift +142.0) | +43.3 ps (shift +65.1) | sign-off |
| hold at FF, both modes | at least +10 ps | +12.4 ps; test-mode crossings ring to core +44.7, core to ring +96.8 ps | +12.3 ps; +29.9, +98.2 ps | sign-off, the stage's FF session |
| clock insertion and skew at SS, registers and SRAM pins | at most 350 and 80 ps | 312.4 and 45.7 ps | 304.7 and 36.8 ps | project check |
| clock slew at TT | at most 60 ps | 52.5 ps | 56.5 ps | sign-off |
| static IR drop, worst rail | at most 3% | 1.40% | 1.49% | sign-off |
| spares left for a later fix | every cell within 30 um of a complete group, 8 spare flops in every 45 um region | 1,484 spares (1.67%), 92 complete groups, 27.0 um worst, 8 flops | 1,420 (1.59%), 88 groups, 29.6 um, 8 flops | `make ECO=eco5 check-spares` |
| SLVT share; flops behind clock gates | release 1.5's at most; at least 85% | 2.56%; 98.91% | 3.64%; 98.94% | project check |
| idle and partial load at SS (TT beside) | at most 15% and 40% of full load | 4.78% (3.05%), 28.34% (26.87%) | 4.46% (2.67%), 28.12% (26.59%) | project check |
| scan | 16 chains hold every functional flop; shift passes | 16 chains, 22,430 flops | 16 chains, 22,430 flops | project check |
| DRC, LVS, routing | no marker | pass | pass | sign-off |
| power at TT on the workload | (none) | 81.17 mW | 87.13 mW | sign-off |

Figures of release 1.6 below come from the development build's stage runs 61 and
62 and sign-off runs 63 and 64, on layouts built with the scripts of commit
95e1cce, and the project checks on the same layouts. They are not yet those
of a release build. Timing and power figures rest on the SRAMs'
typical-only views, so they are estimates.

| target | limit | 1,125 MHz (`ezhou_ldpc_eco4`) | 1,250 MHz (`ezhou_ldpc_1250_eco4`) | source |
|---|---|---|---|---|
| spare cells, ties not counted | at least 1% of placed standard cells | 1,488 of 88,518 (1.68%), 93 groups, 962 ties | 1,424 of 88,990 (1.60%), 89 groups, 906 ties | `make check-spares` |
| every function cell within 30 um (Manhattan) of a complete group | 30 um | 27.0 um worst | 29.6 um worst | `make check-spares` |
| spare flops within 45 um of every point | at least 8 | 8 (four groups) | 8 (four groups) | `make check-spares` |
| spare inputs tied, outputs open | every one | 3,534 inputs tied, tie fanout at most 10, no output on a net | 3,382 tied, at most 10, none | `make check-spares` |
| hold at FF in the test mode, every path between `ring_clk` and `clk` timed, 25 ps pin-to-pin skew | at least +10 ps | ring to core +44.7 ps, core to ring +96.9 ps (release 1.5: -110.9 ps, untimed) | +29.8 ps, +98.2 ps (release 1.5: -109.1 ps) | the stage's final FF session, sign-off |
| hold at FF, functional mode | at least +10 ps | +12.4 ps | +12.3 ps | sign-off |
| setup at SS, both modes | at least +47.4 / +39.4 ps | +50.9 ps | +43.3 ps | sign-off |
| maximum delay between the domains | one core period | met, ring to core +141.7 ps at SS (release 1.5: +631.7) | met, +64.7 ps (release 1.5: +524.2) | the stage's SS session, sign-off |
| clock insertion and skew at SS, registers and SRAM pins | at most 350 and 80 ps | 312.4 and 45.7 ps (test mode: the same trees, 150 to 202 ps at FF) | 304.7 and 36.8 ps | project check |
| standard-cell leakage at SS (TT, FF beside) | at most 0.528 / 0.631 mW | 0.417 mW (TT 0.048, FF 0.030), spares and ties 0.0015 mW | 0.495 mW (TT 0.059, FF 0.037), spares and ties 0.0014 mW | `make report-leakage` |
| SLVT share | at most release 1.5's (2.64 / 3.75%) | 2.56% | 3.64% | project check |
| idle and partial load at SS (TT beside) | at most 15% and 40% of full load | 4.78% (TT 3.05%), 28.34% (TT 26.87%) | 4.46% (TT 2.67%), 28.12% (TT 26.59%) | project check |
| flops behind clock gates, with spare flops (without) | at least 85% | 98.91% (99.73%) | 98.94% (99.73%) | project check |
| scan | 16 chains hold every functional flop; shift passes | 16 chains, 22,430 flops; 186 spare flops in none | 16 chains, 22,430 flops; 178 spare flops in none | project check |
| `scan_en` at every enable pin | met | 22,610 pins; setup +4,194.8 ps SS, hold +83.7 ps FF | 22,610 pins; setup +4,132.3 ps SS, hold +46.4 ps FF | `make report-scan-enable` |
| clock slew at TT (sign-off) | at most 60 ps | 52.5 ps | 56.5 ps | sign-off |
| static IR drop, VDD and VSS | at most 3% per rail | 1.19% and 1.40% | 1.38% and 1.49% | sign-off |
| DRC, LVS, routing, antennas | no marker | pass | pass | sign-off |
| whole sign-off | SIGNOFF PASS | PASS, 29 checks, record written (run 63) | PASS, 29 checks, record written (run 64) | sign-off |
| equivalence with release 1.3's patched synthesis, unknowns free | proved | proved (sign-off `equiv`, `make ECO=eco4 equivalence-final` exit 0) | proved | sign-off, eqcheck |
| frozen against release 1.5's layout | ports, pins, pin order, outline, placement, clock tree, logic, V7 to M9 | pass | pass | sign-off |
| cells moved, removed, added; nets rerouted | 0, 0, at most 2,800; at most 1,400 | 0, 0, 2,738 (1,488 spares, 962 ties, 288 hold cells); 1,250 new nets, 72 split, 1 other moved | 0, 0, 2,613; 1,189 new, 72 split, 5 other moved | sign-off goals, `eco/spare_compare.py` |
| LEF | equal to release 1.0's | equal (`b619eeb4`) | equal | `make views` |
| GDS and SPEF against release 1.5's | stated | new placements of the spares, ties and hold cells and fill around them; M2 to M6 differ over 0.07 to 17 um2; 1,250 new nets, 6,717 others with other parasitics (coupling) | M2 to M5 differ; 1,189 new nets, 6,156 others changed | `make ECO=eco4 views-diff` |

Figures of release 1.5 come from the release build's sign-off runs 51 and 52,
on layouts built at commit 75b940d, and the project checks on the same layouts; release 1.4's
figures, from the same build's layouts of release 1.4, are beside them in
`runs/019_release_1_5.rst`. Timing and power figures rest on the SRAMs'
typical-only views, so they are estimates.

| target | limit | 1,125 MHz (`ezhou_ldpc_eco3`) | 1,250 MHz (`ezhou_ldpc_1250_eco3`) | source |
|---|---|---|---|---|
| standard-cell leakage at SS, full load (TT, FF beside) | at most 0.528 / 0.631 mW (release 1.4's targets) | **0.415 mW, met** (TT 0.047, FF 0.029; release 1.4: 0.626) | **0.494 mW, met** (TT 0.059, FF 0.036; release 1.4: 0.758) | `make report-leakage` |
| clock tree and gates' leakage at SS (buffers SLVT / LVT) | (none) | 0.114 mW, 214 / 847 buffers (release 1.4: 0.324 mW, all 1,061 SLVT) | 0.125 mW, 197 / 731 (release 1.4: 0.389 mW, all 928 SLVT) | `make report-leakage`, the stage's survey |
| clock `clk` at SS 0.63 V 100 C, 5% OCV | 889 ps; 800 ps for the grade | setup slack +50.9 ps | setup slack +43.3 ps | sign-off |
| setup against release 1.3, both modes | at most 5 ps worse (+47.4 / +39.4 ps) | +50.9 ps func, +492.5 ps shift | +43.3 ps func, +415.0 ps shift | sign-off |
| hold at FF, both modes | at least +10 ps | +12.4 ps | +12.3 ps | sign-off |
| frozen against release 1.4's layout | ports, pins, pin order, outline, placement, logic, M1 to M9 (clock tree: the stage's DEF comparison) | pass | pass | sign-off, `eco/unchanged.py` |
| cells added, removed, moved; nets rerouted | 0 | 0, 0, 0; 0 (847 resized) | 0, 0, 0; 0 (731 resized) | sign-off goals |
| GDS and SPEF against release 1.4's | only the swapped cells' threshold | placements and top-level shapes equal on 43 layers, 847 of another threshold; SPEF equal but for cell names | placements and top-level shapes equal on 43 layers, 731 of another threshold; SPEF equal but for cell names | `make ECO=eco3 compare-start` |
| LEF | equal to release 1.0's | equal (`b619eeb4`) | equal | `make views` |
| SLVT share | at most release 1.4's (3.63 / 4.59%), and 32% | 2.64% | 3.75% | project check |
| cells by threshold (SLVT / LVT / RVT) | (none) | 2,273 / 8,853 / 74,942 (release 1.4: 3,120 / 8,006 / 74,942) | 3,246 / 10,604 / 72,810 (release 1.4: 3,977 / 9,873 / 72,810) | project check |
| `scan_en` in the test mode, every enable pin | timed from the port, 5 ns input budget, met | 22,610 pins; setup +4,194.8 ps SS, hold +83.7 ps FF | 22,610 pins; setup +4,132.3 ps SS, hold +46.4 ps FF | sign-off, `make report-scan-enable` |
| port budgets | met | met | met | sign-off |
| scan | 16 chains at 100 MHz, every flop; core chains within 2 flops | 16 chains shift, 22,430 flops; 1,479 to 1,481 | 16 chains shift, 22,430 flops; 1,479 to 1,481 | project check |
| hold buffers on scan shift paths | at most 1,500 | 162 | 178 | `make report-hold` |
| clock insertion at SS, registers and SRAM pins | at most 350 ps | 312.4 ps (release 1.4: 302.7) | 304.7 ps (release 1.4: 296.8) | project check |
| clock skew at SS, registers and SRAM pins | at most 80 ps | 45.7 ps (release 1.4: 36.1) | 36.8 ps (release 1.4: 31.4) | project check |
| clock slew at TT (worst sink slew at SS beside) | at most 60 ps | 52.5 ps (SS 74.6 ps; release 1.4: 48.1, SS 65.7) | 56.5 ps (SS 82.8 ps; release 1.4: 51.0, SS 72.2) | sign-off (SS: project check) |
| iteration time x units | at most 6,930 cycles | 3,238 x 2 = 6,476 | 3,238 x 2 = 6,476 | bench, sign-off goal |
| synthesized cells | about 49,000 planned, at most 98,000 | 77,344 | 77,640 | sign-off |
| placed cells, standard-cell area | (none) | 86,068, 14,886.1 um2 | 86,660, 14,989.6 um2 | sign-off |
| die area | 39,500 to 39,700 um2 | 39,612 um2 (235.494 x 168.210 um) | 39,612 um2, same outline | sign-off goal |
| flops behind clock gates | at least 85% | 99.73% | 99.73% | project check |
| static IR drop, VDD and VSS | at most 3% per rail | 1.19% and 1.40% | 1.38% and 1.49% | sign-off |
| full-load power, sign-off workload at TT | (none) | 81.2 mW (release 1.4: 81.4) | 87.1 mW (release 1.4: 87.4) | sign-off |
| full-load standard-cell power, SS and TT | (none) | 25.47 mW at SS, 31.47 mW at TT | 28.41 mW at SS, 35.02 mW at TT | project check |
| idle standard-cell power at SS (TT beside) | at most 15% of full load | 4.77% (TT 3.04%), release 1.4: 5.66% | 4.46% (TT 2.67%), release 1.4: 5.48% | project check |
| partial-load standard-cell power at SS (TT beside) | at most 40% of full load | 28.34% (TT 26.87%) | 28.12% (TT 26.59%) | project check |
| DRC, LVS, routing, antennas | no marker | pass | pass | sign-off |
| M8 and M9 | power only | no signal above M7 | no signal above M7 | sign-off |
| testbench, gate-level runs, coverage, mutants | pass | pass: 12 runs, lines 100%, branches 99.53%, 29 of 30 mutants (mutant 19 proved equivalent) | pass at 0.8 ns, the same draw | sign-off, `make formal-mutant19` |
| equivalence: final netlist against release 1.3's synthesis, and against the patched RTL | proved, unknowns free | proved | proved | sign-off `equiv`, `make ECO=eco3 equivalence-final` |

## Open items

`tb/pending`, the one list of open items, holds release 1.4's two leakage
rows (0.626 against 0.528 mW and 0.758 against 0.631 mW at SS), keyed to
release 1.4's level (`ezhou_ldpc_eco2`, `ezhou_ldpc_1250_eco2`), whose
layouts stay as they are (release 1.5's level meets that target), and
release 1.7's undecided `equivalence-final` at both grades. Nothing
that the sign-off command checks is open at any level. What is weak or
unchecked:

* Releases 1.6 and 1.7 are not tagged. Release 1.7 is signed off in the
  development build (runs 67 to 70, `--release` included), and a clean
  clone rebuilt every 1,250 MHz level byte for byte (releases 1.2 to 1.5's
  DEFs as recorded, ECO 4 and ECO 5 as in the development build). The
  1,125 MHz grade's release build from a clean clone (`make signoff`), the
  `--release` runs of the ECO 4 configurations, integration tables and
  hand-off figures from the new views, a `doc/release.rst` section and the
  tags `v1.6` and `v1.7` are still to be done. The ECO 4 layouts of this
  build repeated release 1.6's development figures but were not signed off
  again here.
* `make ECO=eco5 equivalence-final` (the project's own prover run on the
  final netlist against the patched RTL) ended INCONCLUSIVE (exit 2) in
  three runs at 1,125 MHz within its 600 s budget, twice guided by ECO 5's
  synthesis stages and once by ECO 1's, from which the layout descends,
  and in one run at 1,250 MHz in the clean clone (`tb/pending`). It is not passed. Sign-off's `equiv` (against the
  synthesis of the patched RTL) and `rtl` checks proved the same netlist at
  both grades in runs 67 to 70, and release 1.6's `equivalence-final`
  exits 0.
* At release 1.7's level the router moved the wires of one net that the
  edits do not touch at 1,125 MHz (`clknet_3_0__f_ring_clk`, a branch of
  the `ring_clk` tree), with its pins unchanged; the stage allows up to 10
  and lists them in `final/compare.json`. Routing against the other nets
  frozen as special wires was not tried.
* A ring packet whose header arrives on the first edge after `ring_rst_n`
  falls still leaves as a lone header, because its payload meets the held
  outputs. The next node drops a header with an idle cycle behind it, and
  the bench accepts it (`doc/verification.rst`, Release 1.7).
* After power-up, `stage_header` is unknown until the first `ring_clk`
  edge with `ring_in_valid` low. The ring clock gate is open during the
  ring reset, so an idle ring in reset defines it.
* Release 1.7's fix used four spares of one group per grade; the spare
  check still passes on what is left (27.0 / 29.6 um worst reach, 8 spare
  flops in every 45 um region).
* At release 1.6's level the router moved the wires of 1 / 5 nets that
  are neither new nor split, beside the hold chains (one of them a
  `ring_clk` leaf at 1,125 MHz), with their pins unchanged; the stage
  allows up to 10 and lists them in `final/compare.json`. Only new and
  split nets were meant to change. Keeping clear where an earlier round
  moved wires did not converge, and routing against the other nets frozen
  as special wires was not tried (`doc/plan.rst`, Frozen items and goals).
* At 1,250 MHz one function cell (`_121365_`) stays 29.6 um from its
  nearest complete group, inside the 30 um target but outside the
  planner's 28 um, because no free stretch near it is clear of M2.
* The hold chains are sized on the flow's estimate, which read up to 14 ps
  above the sign-off parasitics, so they are sized to 32 ps for a 10 ps
  target; the final check on the sign-off parasitics decides.
* Up to release 1.5 the test mode's capture cycle is not timed for hold
  between `ring_clk` and `clk` registers: those levels' test-mode
  constraints keep the functional mode's false path, and at FF data from
  the ring FIFO reaches `u_ring.u_regs` up to 71 ps before the clock edge
  (design review, row 38). Release 1.6 times and meets it under the top's
  pin-to-pin skew of 25 ps; the earlier levels keep their constraints.
* Through the hand-off models the ring inputs keep 8.7 / 2.9 ps of hold at
  FF (flat timing 14.1 / 13.2 ps), less than release 1.4's 9.6 / 3.6 ps,
  because the input delays count from the mean clock arrival, which moved
  with the leaves, and the models' guard band takes the rest (design
  review, row 37). Time those ports with the netlist and SPEF before adding
  a hold buffer at the top.
* Sign-off's frozen check does not keep `clock_tree` at release 1.5's
  level, since it counts a swapped master as a change of the tree; the
  stage's DEF comparison shows that every tree cell keeps its place, nets
  and sinks, and `eco/clock_swaps.py` that only leaves changed, SLVT to LVT.
* The tree's 214 / 197 branch, trunk and SRAM-branch buffers stay SLVT and
  leak most of the tree's remaining 0.114 / 0.125 mW. Swapping the
  branches moves every sink below them and the SRAM pins against their
  wrapper registers; it was not tried.
* The stage times with the sign-off command's parasitics of the ECO 2
  layout, read once (`--only parasitics`); the final layout's own
  parasitics differ only at the swapped pins, and sign-off's own runs 51
  and 52 judge the result.
* `make signoff` of release 1.5 lost two sign-off runs to the machine's
  out-of-memory killer when the stage's bad inputs, whose GDS comparison
  loads two layouts, ran beside its three sign-off runs; make went on with
  the other levels, and the lost runs were run again
  (`runs/019_release_1_5.rst`). Run at most three sign-off runs at once,
  with nothing else heavy beside them.
* Release 1.4's leakage stage (`runs/016_eco2.rst`): its floor (54.2 /
  46.2 ps on the flow's extraction) is conservative, and endpoints that the
  flow read below the floor could not get worse at all.
* DRC and LVS do not see the threshold of a cell (the kit's deck has one
  rule on threshold layers, and LVS compares cells by name); the swaps are
  covered by the stages' DEF comparisons, the GDS comparisons, sign-off's
  frozen check and the threshold counts.

* The ECO's new flops have the design's slowest clock edges: they hang at
  the ends of leaf wires of the scheduler's gate, and sign-off's clock slew
  at TT rose from 42.1 to 48.1 ps (1,125 MHz) and from 43.3 to 51.0 ps
  (1,250 MHz), within the 60 ps limit. A leaf buffer of their own, or
  placing them by their leaf rather than by their logic, was not tried.
* The ECO's patch is derived by random simulation of each register's cone
  (65,536 states). A change whose effect needs a rarer state would be
  missed by the comparison; the sign-off equivalence of the final netlist
  against the patched synthesis, which proves every register, is what
  closes that gap, and the plan's list of registers must match too.
* The ECO's synthesized netlist, the equivalence reference, is a new
  synthesis of the whole design (77,640 cells at 1,250 MHz against release
  1.2's 78,197); only the changed registers' cones of it are in the layout.
* Release 1.3's scan chains differ from release 1.2's by 8 flops, so test
  patterns of release 1.2 do not apply.
* The patched bench tries a core reset at three points of a codeword, not
  swept, and none falls in the cycle of the stop or of the status beat's
  push; the unit benches under `tests/unit` run on release 1.2's RTL only
  (`doc/verification.rst`, Release 1.3).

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
| `make ci` | the test command, which `.ci/run` runs step by step after `make tool-check`: model self-test, testbench, coverage and mutants, mutant 19's proof, flow through placement, floorplan and scan check, equivalence of the synthesized and placed netlists; then the 1,250 MHz grade's design description check, flow through placement, floorplan and scan check; then release 1.3's and release 1.7's patches applied to copies, both grades' ECO design descriptions checked, release 1.7's bench runs (`lock`, `design` and `bench`; coverage and mutants of the patched design run in its sign-off) and its framing run on the RTL before and after its patch (`check-metal-faults`); then the early sign-off of every level of both grades (`make early-levels`) |
| `make early-levels` | the early sign-off (`--early`) of every level of both grades, which fails if any level fails. The levels without an ECO are judged on the DEF that CI placed, and each ECO level that the Makefile's `CI_ECO_LEVELS` lists on the synthesized netlist that its configuration names (ECO 1's for ECO 2 to 4). CI does not place the ECO levels, so their taps are not judged. `EARLY_PARALLEL` levels run side by side (12), a placed level with `EARLY_BASE_JOBS` cores (3) and an ECO level with `EARLY_ECO_JOBS` (1). `make early`, with `GRADE` and `ECO` as below, runs one level |
| `GRADE=1250` | with any target below, builds and checks the 1,250 MHz grade under `build/ezhou_ldpc_1250/` with `signoff/ezhou_ldpc_1250.toml` and `design_1250.json`; without it, release 1.0's grade |
| `make final` | synthesis, floorplan, scan, placement, clock tree, routing, ECO, fill and GDS under `build/ezhou_ldpc/` |
| `make checks` | the project's own checks (scan shift, four-state reset, clock tree, Vt mix, clock gating, power ratios at SS and TT, exception lists, `scan_en` in the test mode), the SRAM clock and hold report, the hold buffers by class with the scan wire length, and the power of a shift |
| `make check-faults` | each project check on a bad input, which it must fail (`GRADE=1250 check-grade-faults` for the grade's own two checks) |
| `make report-endpoints` | the worst 200 setup endpoints of a stage at SS, grouped by where they start and end (`ENDPOINT_STAGE=4_cts` by default) |
| `make GRADE=1250 grade-design` | writes `design_1250.json` from `design.json` with the grade's clock (`check-grade-design` compares) |
| `make signoff` | every level of both grades to GDS (release 1.2's layout, release 1.3's ECO 1, release 1.4's ECO 2, release 1.5's ECO 3, release 1.6's ECO 4 and release 1.7's ECO 5), a comparison of releases 1.2 to 1.5's final DEF and GDS with `eco/release_hashes.txt` (`make release-hashes`), then the whole sign-off run and the project checks on release 1.7's and release 1.6's levels, three at a time (`SIGNOFF_PARALLEL`), a failing level not stopping the others; `make signoff-all` signs off every level; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `ECO_SIGNOFF_ARGS` to `ECO5_SIGNOFF_ARGS` go to one ECO level alone; with `GRADE` or `ECO` set, only that level |
| `make signoff-release` | the release run of the level's sign-off configuration (`--release`, nothing may be open) in `$(BUILD)/signoff-release`, with the grade's period in the environment as for every target |
| `ECO=eco1` | with any target below, builds and checks release 1.3's ECO level under `build/ezhou_ldpc_eco1/` (with `GRADE=1250`, `build/ezhou_ldpc_1250_eco1/`) from the patched sources in `build/eco1/`, with `signoff/ezhou_ldpc_eco1.toml` and `design_eco1.json` |
| `make ECO=eco1 final` | the ECO stage: patched sources, synthesis, netlist patch, patch, placement, scan, clock and routing on release 1.2's final database, repair, fill and GDS |
| `make ECO=eco1 frozen-except`, `check-frozen-except`, `eco-design`, `check-eco-design`, `check-eco-faults`, `eco-picture` | the ECO's frozen exceptions and design description written or compared, its own checks on bad inputs, and its picture |
| `ECO=eco2` | with any target below, builds and checks release 1.4's level under `build/ezhou_ldpc_eco2/` (`build/ezhou_ldpc_1250_eco2/` with `GRADE=1250`) from ECO 1's final layout and sources, with `signoff/ezhou_ldpc_eco2.toml` and `design_eco1.json` |
| `make ECO=eco2 final` | the leakage stage: candidates, swaps at SS, checks of both modes at SS and FF with undo rounds, the stock flow's report and GDS, and the comparison with the start DEF |
| `make ECO=eco2 compare-start`, `check-leakage-faults`, `threshold-picture` | the GDS and SPEF compared with release 1.3's, the stage's comparisons on bad inputs, and the picture by threshold |
| `ECO=eco3` | with any target below, builds and checks release 1.5's level under `build/ezhou_ldpc_eco3/` (`build/ezhou_ldpc_1250_eco3/` with `GRADE=1250`) from ECO 2's final layout and ECO 1's sources, with `signoff/ezhou_ldpc_eco3.toml` and `design_eco1.json` |
| `make ECO=eco3 final` | the clock leaf stage: the sign-off command's parasitics of the ECO 2 layout, a survey of the tree, every clock leaf SLVT to LVT, checks of both modes at SS, TT and FF with undo rounds, final surveys, the swap list's check, the stock flow's report and GDS, and the comparison with the start DEF |
| `make ECO=eco3 compare-start`, `check-leakage-faults`, `check-clock-faults`, `clock-picture` | the GDS and SPEF compared with release 1.4's, the stage's comparisons and swap-list check on bad inputs, and the picture of the tree by threshold |
| `ECO=eco4` | with any target below, builds and checks release 1.6's level under `build/ezhou_ldpc_eco4/` (`build/ezhou_ldpc_1250_eco4/` with `GRADE=1250`) from release 1.5's final layout, with the level's test-mode constraints |
| `make ECO=eco4 final` | the spare stage: the sign-off command's parasitics of the ECO 3 layout, surveys of both modes, the crossing-only pins, hold cell and spare places, chain lengths, placement and routing of the new and split nets, the stock flow's report and GDS, the DEF comparison with the start, and both modes timed at SS, TT and FF on the final layout's own parasitics |
| `make ECO=eco4 check-spares`, `check-spare-stage-faults`, `views-diff`, `spare-picture`, `spare-table` | the spare check (part of `make checks` on this level), the spare check, comparison, release hashes and scan check on bad inputs, the views' GDS and SPEF against release 1.5's, the picture and the group table |
| `ECO=eco5` | with any target below, builds and checks release 1.7's level under `build/ezhou_ldpc_eco5/` (`build/ezhou_ldpc_1250_eco5/` with `GRADE=1250`) from release 1.6's final layout, with ECO 1's and ECO 5's patches applied to a copy of the sources in `build/eco5/`, its own synthesis as the equivalence reference and release 1.6's test-mode constraints |
| `make ECO=eco5 final` | the metal-only stage: the edits found in the ECO 4 netlist (`eco/eco5/edits.py`, the nearest spare group that leaves the spare check passing), applied and routed with every cell in place (`eco/metal.tcl`), the stock flow's report and GDS, the DEF comparison with the start (`eco/metal_compare.py`), and both modes timed at SS, TT and FF on the sign-off command's parasitics |
| `make ECO=eco5 check-metal-faults` | the bench's framing run on the patched RTL, which must pass, and on the RTL before ECO 5's patch, which must fail |
| `make release-hashes` | releases 1.2 to 1.5's final DEF and GDS against `eco/release_hashes.txt` (the GDS without its header dates) |
| `make report-leakage` | standard-cell leakage at SS, TT and FF by threshold and the clock tree's share, from the power check's full-load activity (part of `make checks`) |
| `make views` | the hand-off views under `build/ezhou_ldpc/views/` (`build/ezhou_ldpc_1250/views/` for the grade, whose LEF must equal release 1.0's), checked against the layout, with their manifest |
| `make compare-models MODEL_BASE_DIR=DIR` | the level's timing models against those in another views folder, table by table (release 1.5's against release 1.4's in `doc/integration.rst`) |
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
* `doc/release.rst`: releases 1.0 to 1.5, their sign-off runs and the manifests of their views.
* `eco/`: release 1.3's functional ECO, its patches (`eco/eco1`) and the stage's scripts, release 1.4's leakage stage (`eco/leakage.mk`, `eco/leakage.tcl`, `eco/leakage_check.tcl`, settings in `eco/eco2`), release 1.5's clock leaf stage (`eco/clock.mk`, `eco/clock.tcl`, `eco/clock_check.tcl`, `eco/clock_survey.tcl`, settings in `eco/eco3`), release 1.6's spare stage (`eco/spare.mk` and its scripts, settings in `eco/eco4`) and release 1.7's metal-only stage (`eco/metal.mk`, `eco/metal.tcl`, `eco/metal_compare.py`, with the patches, edit finder and settings in `eco/eco5`).
* `runs/`: the table of runs and a record of each run that decided something.
