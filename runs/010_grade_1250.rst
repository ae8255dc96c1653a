Run 11: the 1,250 MHz grade, first run, signed off
==================================================

Grade: 1,250 MHz (level ``ezhou_ldpc_1250``, core period 800 ps). Commit
e364274, built with ``make GRADE=1250`` into ``build/ezhou_ldpc_1250/`` from
an empty grade folder, then ``make GRADE=1250 signoff SIGNOFF_ARGS=--record``.

The run is release 1.0's flow with the period at 800 ps and nothing else
changed: the same RTL (frozen, last changed at 73ac444), the same outline,
pins, SRAM placement, power grid and flow settings. ``flow/grade_1250.mk``
adds no setting. The constraints take the period, and the crossing and reset
bounds with it, from ``EZHOU_CORE_PERIOD_PS``; synthesis is run against the
800 ps clock like every other stage.

Stage figures
-------------

Setup and hold from ``make`` stage reports, at SS and FF, with estimated
wires before routing and extracted ones after; ideal clocks before the tree.

===========================  ============  ============  =====================
stage                        setup, SS     hold, FF      note
===========================  ============  ============  =====================
synthesis (its estimate)     -7 ps         (none)        78,197 cells, 7.3% SLVT
placement, legalized         +23.9 ps      (SS +12.6)    ideal clocks
clock tree, repaired         +18.1 ps      +7.3 ps       insertion 295.5 ps
global route                 (none)        (none)        3 overflowing edges
routed, before ECO           +15.0 ps      +7.7 ps       router's extraction
ECO                          +15.0 ps      +11.7 ps      4,080 nets rerouted
final, extracted             +15.0 ps      +11.7 ps      0 router violations
sign-off                     +23.6 ps      +10.2 ps      SIGNOFF PASS
===========================  ============  ============  =====================

The sign-off command (run 11) gave SIGNOFF PASS with 28 checks and wrote the
grade's rows of ``runs/signoff.csv``, so its record check was not compared
in this run; release 1.0's rows were left as they were. The verdict lines
are in ``excerpts/011_signoff_verdicts.txt``::

  PASS  slack        36 of 36 items passed
  PASS  bench        15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS ezhou_ldpc_1250: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The locked bench, run by the sign-off command at the grade's 0.8 ns clock,
passed all 15 items, and the gate-level runs all 22. The mutant draw left
mutant 19 alone, as for release 1.0.

Worst endpoints
---------------

``make GRADE=1250 report-endpoints`` reads the worst 200 setup endpoints at SS
over all path groups and groups them by where they start and end. After the
clock tree (stage 4_cts, propagated clocks, estimated wires):

=============================  =========  ======  =====  ============  ==========  ==========
group                          endpoints  worst   TNS    depth, worst  cells (ps)  wires (ps)
=============================  =========  ======  =====  ============  ==========  ==========
backward sweep rank compare    32         +18.1   0      15            614         2
search minimum trees           168        +20.2   0      16            621         5
=============================  =========  ======  =====  ============  ==========  ==========

On the final layout (stage 6_final, extracted):

=============================  =========  ======  =====  ============  ==========  ==========
group                          endpoints  worst   TNS    depth, worst  cells (ps)  wires (ps)
=============================  =========  ======  =====  ============  ==========  ==========
search minimum trees           182        +15.0   0      17            637         6
backward sweep rank compare    18         +18.2   0      15            615         3
=============================  =========  ======  =====  ============  ==========  ==========

No endpoint failed, so the total negative slack is zero and no group has a
share of it. None of the 200 worst endpoints is a crossbar, SRAM or port
path. Both groups lie inside the check-node units and are limited by logic
depth: 15 to 17 cells whose delays add to over 600 ps, with under 6 ps of
wire. The clock does not limit them (skew 28 ps over all registers), and
threshold voltage does only in part: of the 18 cells on the worst path, 6 are
SLVT and 12 LVT, none RVT. The sign-off's five worst setup paths are the same
two cones::

  +23.6 ps  u_core.g_unit[1].u_cnu.u_minima.capture_edge1[13]  -> ...u_search.stage_b_best[130]
  +24.3 ps  u_core.g_unit[1].u_cnu.u_minima.capture_edge1[13]  -> ...u_search.stage_b_best[128]
  +24.4 ps  u_core.g_unit[1].u_cnu.u_minima.capture_edge1[13]  -> ...u_search.stage_b_best[127]
  +24.8 ps  u_core.g_unit[1].u_cnu.u_backward.stage_m_value[33] -> ...u_backward.stage_c_rank[42]
  +24.9 ps  u_core.g_unit[1].u_cnu.u_minima.capture_edge1[33]  -> ...u_search.stage_b_best[104]

Release 1.0's final layout, read the same way at 889 ps, has its worst
search-tree path at 19 cells and 707 ps of cell delay, and its worst rank
compare at 14 cells and 634 ps. Synthesis against 800 ps shortened the
search trees' worst path by two cells and 70 ps; that is the lever that
closed the grade. The others named for the grade were not needed and not
used: SLVT stays at 5.50% of cells against the 32% ceiling, no cell was
sized or swapped beyond the stock repairs, the units are not fenced, and no
useful skew was added.

Hold buffers by class
---------------------

``make report-hold`` (part of ``make checks``) follows each hold buffer to the
pins it feeds:

=======================  ==============================  ==============================
class                    release 1.0 (run 8's layout)    1,250 MHz grade (run 11)
=======================  ==============================  ==============================
all hold buffers         9,802 (10.4% of cells)          8,727 (9.3% of cells)
scan shift paths         8,261 (84.3%)                   7,458 (85.5%)
functional paths         1,211 (12.4%)                   950 (10.9%)
SRAM inputs              330 (3.4%)                      319 (3.7%)
=======================  ==============================  ==============================

The largest class by far is the scan shift paths. A shift path is a wire from
one flop's QN to the next flop's SI, with no logic: 41.5 ps at FF in the
example of ``excerpts/011_shift_hold_path.txt``. Its hold check asks for the
library's 10.5 ps, the 10 ps hold uncertainty, the flow's 10 ps repair margin
and the skew between the two flops' clocks. The chains are stitched by
location after the first placement, so neighbours in a chain often belong to
different units and hang under different clock gates: 7,402 of the grade's
7,458 shift-path buffers sit between flops on different leaf clock nets. In
the example the capture clock arrives 25 ps after the launch clock, so the
path had 5.9 ps of hold slack before its buffer, under the 10 ps margin, and
one BUFx2 (16.4 ps) was added. Ordering the chains by clock leaf would remove
most of this class; it was not done in either grade.

Project checks
--------------

``make GRADE=1250 checks`` passed on the same layout: SLVT 5.50%, gated
99.73%, reset clean on the RTL, synthesized and final netlists, 16 chains
shift through 22,422 flops, clock insertion 301.6 ps and skew 32.1 ps at SS
with the SRAM clock pins, every dropped exception list read again. The SRAM
report gave leads of -7.4 to +8.9 ps at SS and +10.1 ps of hold at the SRAM
inputs at FF. The power check in this run ran the bench at release 1.0's
889 ps, because it did not yet pass the grade's period to the bench; commit
b42d9c0 makes it do so, and the grade's power figures are those of the
release build (``011_release_1_1.rst``).

Failed or unchecked
-------------------

Nothing failed. ``make check-faults`` was not run on this build; it ran on
run 13's, which is the same layout (``011_release_1_1.rst``). The timing, power and drop figures rest on the SRAMs'
typical-only views and are estimates.
