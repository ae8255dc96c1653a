Runs 37 to 44: release 1.4, both grades
=======================================

A fresh clone of main with an empty build folder:

#. ``make signoff ECO2_SIGNOFF_ARGS=--record`` at 44bf149. It built all six
   levels, both grades side by side: release 1.2's final DEFs came out as
   release 1.2's own, the ECO 1 layouts as release 1.3's (``796849ad`` and
   ``23730b22``) and the ECO 2 layouts as those of run 35 (``e693ef55`` and
   ``d7acf64d``), with 5,755 and 7,222 cells swapped as there. It then
   started three sign-off runs: ECO 2 at 1,125 MHz (run 37, record
   written), ECO 2 at 1,250 MHz, and release 1.2's 1,125 MHz configuration
   (run 39). Two minutes in, the kernel's out-of-memory killer ended the
   1,250 MHz ECO 2 run (a sign-off process of 10 GB), while a development
   build ran the ECO 2 stage, its views and an equivalence job beside it.
   Make finished the two other levels with their checks and stopped.
#. In the same clone at 44bf149, ``make -j 3 signoff-eco2-1250
   signoff-base-1250 signoff-eco1 ECO2_SIGNOFF_ARGS=--record``, the targets
   that ``make signoff`` runs: the 1,250 MHz ECO 2 configuration (run 38,
   record written) and release 1.2's 1,250 MHz one (run 40). The third,
   release 1.3's 1,125 MHz run, was killed by the out-of-memory killer too,
   when the release run of step 4 started beside the three runs and two
   levels' checks. It was run again alone (``make signoff-eco1``, run 41),
   and then ``make signoff-eco1-1250`` (run 42).
#. The ECO 2 rows of ``runs/signoff.csv`` were committed as c9a271a
   (1,125 MHz) and 935a8a8 (1,250 MHz), and put in the file's sorted order,
   as the sign-off command writes it, in e2d8591. From 44bf149 to e2d8591 no
   design, constraint, flow, ECO, sign-off or design-description file
   changes.
#. ``signoff run signoff/ezhou_ldpc_eco2.toml --release`` at c9a271a was the
   run killed in step 2; it was started again at e2d8591 (run 43), beside
   ``signoff run signoff/ezhou_ldpc_1250_eco2.toml --release`` (run 44),
   each with its own ``--out``. ``make ECO=eco2 views`` at c9a271a and
   ``make GRADE=1250 ECO=eco2 views`` at e2d8591, with ``BASE_VIEWS_DIR`` at
   release 1.3's views, whose LEF is release 1.0's (``b619eeb4``).
#. ``make ECO=eco2 check-faults check-leakage-faults compare-start`` and the
   same with ``GRADE=1250``; ``make ECO=eco2 integration-tables`` from runs
   37 and 38.

Sign-off
--------

``runs/excerpts/037_044_release_verdicts.txt``::

  SIGNOFF PASS ezhou_ldpc_eco2: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record
  SIGNOFF PASS ezhou_ldpc_1250_eco2: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS ezhou_ldpc: 29 passed ... PASS  record  24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc_1250: 29 passed ... PASS  record  24 of 24 items passed

Both ECO 2 configurations pass with their frozen comparison (24 items: the
kept items and every routing and via layer) and their goals:

  PASS  frozen       24 of 24 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=5755 cells_moved=0 nets_rerouted=0
  PASS  goals        7 of 7 items passed

(1,250 MHz: 7,222 cells resized, the rest 0.) The release runs 43 and 44
ended with every release bar met and nothing open:

  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc_eco2: 30 passed; not applicable: antenna, rebuilt,
  levels, faults
  SIGNOFF PASS ezhou_ldpc_1250_eco2: 30 passed; not applicable: antenna,
  rebuilt, levels, faults

Release 1.3's configurations pass again with their records unchanged: run
41 (1,125 MHz, 30 checks with ``record`` 24 of 24); run 42 (1,250 MHz, at
2 jobs) had passed every check that had ended, 25 of them, when this record
was written, with ``gatesim``, ``mutants``, ``ir`` and ``drc`` still running. Its
layout is byte for byte release 1.3's, which passed in runs 32 and 34.
Release 1.2's pass with theirs (runs 39 and 40).

The project checks passed on all the layouts that were signed off: 16
chains shift through all 22,430 flops of the ECO 2 layouts, no control
output is unknown after reset on the patched RTL and netlists, every
scan-enable pin is timed and met, and the power ratios, clock tree and
threshold mix are within their limits. The GDS and SPEF comparison with
release 1.3's layouts and the bad inputs of the project's checks follow.

Comparison with release 1.3 and bad inputs
------------------------------------------

``make ECO=eco2 compare-start`` at both grades:

  PASS compare gds: 1267190 placements equal by function, top-level shapes
  equal on 43 layers, 5755 placements now of another threshold
  compare spef: 2 lines differ beyond the threshold of cell names

(1,250 MHz: 1,276,573 placements, 7,222 swapped, 9 lines.) The GDS differs
from release 1.3's only in which threshold's cell each swapped placement
references, with the implant layers that those cells carry. The SPEF
differs in the cell names of the swapped pins and, at a few pins of swapped
cells, in the last digit of a resistance or capacitance (26.0963 against
26.0965 ohm, for example), since the twins' pin shapes are not identical to
the last nm.

``make ECO=eco2 check-faults check-leakage-faults`` at both grades: every
check failed on its bad input (scan, reset, clock tree, threshold mix, clock
gating, power, scan enable, exceptions of the leakage stage's last session,
a moved cell, a changed function, a GDS of another release).


Release 1.3 against release 1.4
-------------------------------

Sign-off figures are from runs 30 / 32 (release 1.3) and 37 / 38, the
others from the project checks on the same layouts, leakage from ``make
report-leakage`` with the power check's full-load activity.

=================================================  ======================  ======================
figure                                             1,125 MHz, 1.3 -> 1.4   1,250 MHz, 1.3 -> 1.4
=================================================  ======================  ======================
cells added / removed / moved, nets rerouted       0 / 0 / 0, 0            0 / 0 / 0, 0
cells resized (sign-off frozen)                    5,755                   7,222
swaps SLVT to LVT / SLVT to RVT / LVT to RVT       1,388 / 1,207 / 3,160   1,545 / 1,226 / 4,451
cells SLVT                                         5,715 -> 3,120          6,748 -> 3,977
cells LVT                                          9,778 -> 8,006          12,779 -> 9,873
cells RVT                                          70,575 -> 74,942        67,133 -> 72,810
SLVT share                                         6.64 -> 3.63%           7.79 -> 4.59%
leakage at SS, SLVT / LVT / RVT cells, mW          0.541 / 0.074 / 0.140   0.670 / 0.096 / 0.136
                                                   -> 0.422 / 0.059 /      -> 0.541 / 0.075 /
                                                   0.145                   0.142
leakage at SS, of it clock tree and gates, mW      0.324 -> 0.324          0.389 -> 0.389
standard-cell leakage at SS, mW                    0.755 -> 0.626          0.902 -> 0.758
standard-cell leakage at TT / FF, mW               0.101 / 0.063 ->        0.124 / 0.077 ->
                                                   0.080 / 0.049           0.100 / 0.062
setup at SS, func / shift, ps                      +52.4 / +500.2 ->       +44.4 / +420.8 ->
                                                   +52.4 / +502.6          +43.4 / +420.9
hold at FF, both modes, ps                         +12.2 -> +12.4          +12.3 -> +12.3
insertion / skew at SS (project check), ps         302.7 / 36.1, equal     296.8 / 31.4, equal
clock slew at TT (sign-off), ps                    48.1, equal             51.0, equal
``scan_en``: setup SS / hold FF, ps                +4,271.0 / +76.5 ->     +4,263.6 / +38.5 ->
                                                   +4,204.8 / +83.3        +4,134.5 / +46.6
full-load standard-cell power SS / TT, mW          26.32 / 31.86 ->        29.46 / 35.51 ->
                                                   26.05 / 31.75           29.10 / 35.35
idle / partial at SS, % of full load               6.11 / 29.43 ->         5.93 / 29.30 ->
                                                   5.66 / 28.99            5.48 / 28.87
idle / partial at TT, % of full load               3.20 / 27.00 ->         2.88 / 26.76 ->
                                                   3.15 / 26.95            2.83 / 26.71
sign-off workload at TT, mW                        81.53 -> 81.43          87.59 -> 87.45
leakage in sign-off's power check (TT, with        1.391 -> 1.370          1.414 -> 1.390
SRAMs), mW
IR drop VDD / VSS                                  1.19 / 1.40%, equal     1.38 / 1.49%, equal
hold buffers (scan / functional / SRAM)            162 / 1,041 / 268,      178 / 1,129 / 260,
                                                   equal                   equal
shift power at SS, standard cells, mW              7.93 -> 7.76            8.16 -> 7.97
chains                                             16, 22,430 flops,       16, 22,430 flops,
                                                   equal                   equal
=================================================  ======================  ======================

Setup at SS stays at release 1.3's at 1,125 MHz, since the worst paths lie
below the stage's floor and may not get worse; at 1,250 MHz it fell by
1.0 ps to +43.4 ps, within the target of +39.4 ps. The idle ratio fell by
0.45 points at SS at both grades, because leakage is a larger part of idle
power than of full load.

The leakage target, 30% below release 1.3's, is missed at both grades
(17.1% and 16.0%). ``runs/016_eco2.rst`` gives what limits it.
