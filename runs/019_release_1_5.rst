Runs 51 to 60: release 1.5, both grades
=======================================

A fresh clone of main at 75b940d with an empty build folder, on a machine
that had none of the earlier sessions' build folders:

#. ``make signoff ECO3_SIGNOFF_ARGS=--record``. It built all eight levels,
   both grades side by side, in about 20 minutes: release 1.2's final DEFs
   came out byte for byte as release 1.2's own (``825a25c2`` and
   ``8468758e``), the ECO 1 layouts as release 1.3's (``796849ad`` and
   ``23730b22``), the ECO 2 layouts as release 1.4's (``e693ef55`` and
   ``d7acf64d``), and the ECO 3 layouts (``f8a2988a`` and ``6701cbc5``)
   with 847 and 731 leaves swapped, as in runs 49 and 50. It then started
   three sign-off runs: ECO 3 at both grades and ECO 2 at 1,125 MHz. About
   seven minutes in, the kernel's out-of-memory killer ended the 1,125 MHz
   ECO 3 and ECO 2 runs (sign-off processes of 9.7 GB each), while the
   stage's bad inputs (``make ECO=eco3 check-clock-faults``, whose GDS
   comparison loads two layouts) ran beside the three runs. Make went on
   with the other levels (``-k``).
#. A swap file of 24 GB was added to the machine, and make's queue was
   stopped and replaced by the same level targets, started in the same clone
   with at most three sign-off runs at a time, on the layouts that make had
   built: the 1,125 MHz ECO 3 run again (run 51, record written) and release
   1.2's 1,250 MHz run (run 56) with the clone at c73a071, release 1.3's
   runs (runs 57 and 58) and release 1.4's 1,125 MHz run again (run 53) with
   it at 616ea39. Between 75b940d and 616ea39 only CI steps, the README, the
   ``awk`` fix of the stage's bad inputs in ``checks.mk`` and the ECO 3 rows
   of ``runs/signoff.csv`` change. The runs that make had started went on to their end:
   the 1,250 MHz ECO 3 run (run 52, record written), release 1.4's
   1,250 MHz run (run 54) and release 1.2's 1,125 MHz run (run 55). Each
   level's project checks ran after its sign-off run.
#. The ECO 3 rows of ``runs/signoff.csv`` were committed as c73a071
   (1,250 MHz, from run 52) and 616ea39 (1,125 MHz, from run 51, whose
   commit message names the layout's commit, 75b940d).
#. ``signoff run signoff/ezhou_ldpc_1250_eco3.toml --release`` at c73a071
   (run 60) and ``signoff run signoff/ezhou_ldpc_eco3.toml --release`` at
   616ea39 (run 59), each with its own ``--out``. A first 1,250 MHz
   release run was started without the grade's period in the environment
   (``EZHOU_CORE_PERIOD_PS``, which make sets), so its SDC gave 889 ps; its
   power check failed on the bench's 800 ps against the mode's 889 ps, and it
   was stopped and started again with the grade's environment.
#. ``make views`` (release 1.2's layout, whose LEF is release 1.0's,
   ``b619eeb4``), ``make GRADE=1250 ECO=eco3 views`` and ``make ECO=eco3
   views`` at c73a071, with 2 threads, beside the sign-off runs.
#. ``make ECO=eco3 check-clock-faults check-faults compare-start
   equivalence-final`` and the same with ``GRADE=1250``, at c73a071
   (1,250 MHz) and 616ea39 (1,125 MHz), with 2 threads; then ``make
   ECO=eco3 integration-tables`` of both grades from runs 51 and 52, and
   ``make ECO=eco2 views`` of both grades for ``make compare-models``.

Sign-off
--------

Runs 51 and 52 gave SIGNOFF PASS with 29 checks and ``record`` not
applicable; runs 59 and 60 ended with the release bars met and nothing
open, the records equal and the frozen comparison and its goals met
(``runs/excerpts/051_060_release_verdicts.txt``)::

  PASS  frozen       23 of 23 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc_eco3: 30 passed; not applicable: antenna, rebuilt,
  levels, faults
  figures: cells_added=0 cells_removed=0 cells_resized=847 cells_moved=0
  nets_rerouted=0

  PASS  frozen       23 of 23 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc_1250_eco3: 30 passed; not applicable: antenna,
  rebuilt, levels, faults
  figures: cells_added=0 cells_removed=0 cells_resized=731 cells_moved=0
  nets_rerouted=0

The frozen comparison has 23 items, one fewer than release 1.4's, since
``clock_tree`` is left out (``doc/plan.rst``, Clock tree leakage (release
1.5)). Release 1.2's configurations passed again in runs 55 and 56,
release 1.3's in runs 57 and 58 and release 1.4's in runs 53 and 54, all
with their records unchanged. Run 58 is the first whole run of release
1.3's 1,250 MHz configuration since release 1.3's own, as release 1.4's
record had it still running. Every sign-off run of the build had
ended before this record was written. The project checks passed on every
level after its sign-off run.

Comparison with release 1.4 and bad inputs
------------------------------------------

``make ECO=eco3 compare-start`` at both grades::

  PASS compare gds: 1267190 placements equal by function, top-level shapes
  equal on 43 layers, 847 placements now of another threshold
  compare spef: 0 lines differ beyond the threshold of cell names

  PASS compare gds: 1276573 placements equal by function, top-level shapes
  equal on 43 layers, 731 placements now of another threshold
  compare spef: 0 lines differ beyond the threshold of cell names

The GDS differs from release 1.4's only in which threshold's cell each
swapped leaf references, with the implant layers that those cells carry,
and the flow's SPEF only in the swapped pins' cell names.

``make ECO=eco3 check-clock-faults check-faults`` at both grades: every
check failed on its bad input (scan, reset, clock tree, threshold mix,
clock gating, power, scan enable, exceptions of one of the stage's sessions,
a moved cell, a changed function, a GDS of another release, a swap list
with a branch buffer and one with a leaf taken to RVT)::

  FAIL unchanged: 1 differences beyond the threshold swaps
  FAIL compare gds: the GDS differs beyond the threshold of its cells
  clkbuf_leaf_0_clk is branch, not a leaf
  FAIL clock swaps: 1 swaps beyond the clock leaves
  clkbuf_leaf_18_clk went from BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_R, not SLVT to its LVT twin
  FAIL clock swaps: 1 swaps beyond the clock leaves

(1,250 MHz lines; at 1,125 MHz the branch buffer is the same and the leaf
taken to RVT is ``clkbuf_leaf_0__023291_``.) ``make
ECO=eco3 equivalence-final`` proved each final netlist equal to the patched
RTL with unknowns free (exit 0 at both grades, with ``scan_en`` held at 0
and the scan outputs left out, as in every release).

Release 1.4 against release 1.5
-------------------------------

Sign-off figures are from runs 53 / 54 (release 1.4's layouts, rebuilt) and
51 / 52, the others from the project checks on the same layouts, leakage
from ``make report-leakage`` with the power check's full-load activity.
Release 1.4's figures of this build equal those of runs 37 and 38.

=================================================  ======================  ======================
figure                                             1,125 MHz, 1.4 -> 1.5   1,250 MHz, 1.4 -> 1.5
=================================================  ======================  ======================
cells added / removed / moved, nets rerouted       0 / 0 / 0, 0            0 / 0 / 0, 0
cells resized (sign-off frozen, against 1.4)       847                     731
swaps: clock leaves SLVT to LVT                    847 of 847              731 of 732
clock tree buffers SLVT / LVT                      1,061 / 0 -> 214 / 847  928 / 0 -> 197 / 731
cells SLVT                                         3,120 -> 2,273          3,977 -> 3,246
cells LVT                                          8,006 -> 8,853          9,873 -> 10,604
cells RVT                                          74,942, equal           72,810, equal
SLVT share                                         3.63 -> 2.64%           4.59 -> 3.75%
leakage at SS, SLVT / LVT / RVT cells, mW          0.422 / 0.059 / 0.145   0.541 / 0.075 / 0.142
                                                   -> 0.172 / 0.099 /      -> 0.227 / 0.124 /
                                                   0.145                   0.142
leakage at SS, of it clock tree and gates, mW      0.324 -> 0.114          0.389 -> 0.125
standard-cell leakage at SS, mW                    0.626 -> 0.415          0.758 -> 0.494
standard-cell leakage at TT / FF, mW               0.080 / 0.049 ->        0.100 / 0.062 ->
                                                   0.047 / 0.029           0.059 / 0.036
setup at SS, func / shift, ps                      +52.4 / +502.6 ->       +43.4 / +420.9 ->
                                                   +50.9 / +492.5          +43.3 / +415.0
hold at FF, both modes, ps                         +12.4 -> +12.4          +12.3 -> +12.3
insertion / skew at SS (project check), ps         302.7 / 36.1 ->         296.8 / 31.4 ->
                                                   312.4 / 45.7            304.7 / 36.8
SRAM clock pins at SS (project check), ps          268.7 to 288.7, equal   268.1 to 292.6, equal
worst sink slew at SS (project check), ps          65.7 -> 74.6            72.2 -> 82.8
clock slew at TT (sign-off), ps                    48.1 -> 52.5            51.0 -> 56.5
mean ``clk`` arrival at SS / FF (integration       264.5 / 171.5 ->        263.0 / 171.2 ->
tables), ps                                        270.8 / 173.8           268.7 / 173.3
``scan_en``: setup SS / hold FF, ps                +4,204.8 / +83.3 ->     +4,134.5 / +46.6 ->
                                                   +4,194.8 / +83.7        +4,132.3 / +46.4
full-load standard-cell power SS / TT, mW          26.05 / 31.75 ->        29.10 / 35.35 ->
                                                   25.47 / 31.47           28.41 / 35.02
idle / partial at SS, % of full load               5.66 / 28.99 ->         5.48 / 28.87 ->
                                                   4.77 / 28.34            4.46 / 28.12
idle / partial at TT, % of full load               3.15 / 26.95 ->         2.83 / 26.71 ->
                                                   3.04 / 26.87            2.67 / 26.59
sign-off workload at TT, mW                        81.43 -> 81.17          87.45 -> 87.13
leakage in sign-off's power check (TT, with        1.370 -> 1.337          1.390 -> 1.348
SRAMs), mW
IR drop VDD / VSS                                  1.19 / 1.40%, equal     1.38 / 1.49%, equal
hold buffers (scan / functional / SRAM)            162 / 1,041 / 268,      178 / 1,129 / 260,
                                                   equal                   equal
shift power at SS, standard cells, mW              7.76 -> 7.52            7.97 -> 7.69
chains                                             16, 22,430 flops,       16, 22,430 flops,
                                                   equal                   equal
=================================================  ======================  ======================

The leakage target of release 1.4, 0.528 / 0.631 mW at SS, is met at both
grades: 33.7% and 34.8% below release 1.4's figure, 45.0% and 45.2% below
release 1.3's. The plan's estimate, with leaves taken back as in a trial
of the checks, was about 0.45 / 0.54 mW; no leaf was taken back at
1,125 MHz and one at 1,250 MHz, so the result lies below it. Setup at SS
fell by 1.5 / 0.1 ps in sign-off, within the targets of +47.4 / +39.4 ps,
and hold at FF stayed at +12.4 / +12.3 ps. The idle ratio fell by
about one point at both grades, because leakage is a larger part of idle
power than of full load.

Release 1.4's figures here are those of its release runs 37 / 38 and the
project checks on its layouts; this build's runs 53 and 54 and the checks
on the same layouts read them again, equal. The worst sink slew at SS is the
project's clock check on the flow's extraction.

