Runs 22 to 25: release 1.2, both grades
=======================================

A fresh clone of main with an empty build folder:

#. ``make final bumps`` and ``make GRADE=1250 final bumps`` at 9d517c1: the
   same final DEF and netlist as run 21's, byte for byte.
#. ``make signoff SIGNOFF_ARGS="-j 4 --record"`` and the same with
   ``GRADE=1250`` at 9d517c1 (runs 22 and 23), which renewed both grades'
   rows of ``runs/signoff.csv``; committed as 19225ec, rebased on main.
   Commits 9d517c1 to 19225ec change no design, constraint, flow or sign-off
   file (``git diff --stat 9d517c1 19225ec -- flow constraints rtl Makefile
   tools signoff design.json design_1250.json tb tests`` is empty).
#. At 19225ec: ``make checks``, ``make views`` and their ``GRADE=1250``
   twins, then ``signoff run signoff/ezhou_ldpc.toml --release`` (run 24) and
   ``signoff run signoff/ezhou_ldpc_1250.toml --release`` (run 25), each with
   ``--out build/LEVEL/signoff-release``.
#. ``make equivalence``, ``equivalence-placed`` and ``equivalence-final`` for
   both grades on the same build: exit 0 in all six, with the RTL's unknowns
   free.

Sign-off
--------

Runs 22 and 23 (``runs/excerpts/022_023_signoff_verdicts.txt``)::

  SIGNOFF PASS ezhou_ldpc: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS ezhou_ldpc_1250: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``: it wrote 22 figures a
grade. The test mode now times ``scan_en``, so each grade has 114,510 timed
endpoints, 22,602 more than release 1.1 (the scan-enable pins), and 13
exceptions, one fewer (the test mode's case analysis on ``scan_en``).

Runs 24 and 25 (``runs/excerpts/024_025_release_verdicts.txt``), the release
runs at 19225ec on the same builds, each with its own ``--out``::

  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc_1250: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Each report marks its run as a release and gives the same figures as runs 22
and 23 (setup +52.4 and +43.8 ps at SS, hold +12.2 and +12.3 ps at FF). The
mutant draw left mutant 19 alone, as in every release.

Project checks
--------------

``make checks`` and ``make GRADE=1250 checks`` at 19225ec passed every check
on both layouts (figures in ``doc/checks.rst``), and ``make views`` for both
grades passed every views check, each LEF equal to release 1.0's. ``make
check-faults`` on both layouts then saw every check fail on its bad input,
the new ``scan_en`` check among them (22,602 enable pins untimed with
``scan_en`` held at 1), and ``make GRADE=1250 check-grade-faults`` saw both
grade checks fail on theirs.

Before and after
----------------

Release 1.1 is runs 14 and 15 (its release runs, on the layouts of runs 12
and 13); release 1.2 is runs 22 and 23, whose layouts runs 24 and 25 read
again. Sign-off figures are from each run's report; the others from the
project checks and reports on the same layout (``make checks``), and for
release 1.1 from the same scripts run on its release build. Power and timing
figures rest on the SRAMs' typical-only views and are estimates.

==============================================  =================  =================  =================  =================
figure                                          1,125 MHz, 1.1     1,125 MHz, 1.2     1,250 MHz, 1.1     1,250 MHz, 1.2
==============================================  =================  =================  =================  =================
placed cells (sign-off)                         94,417             85,992             94,047             86,586
standard-cell area (sign-off)                   15,523.1 um2       14,874.6 um2       15,496.2 um2       14,978.0 um2
placed utilization (sign-off)                   62.39%             60.71%             62.32%             60.98%
hold buffers                                    9,802              1,463              8,727              1,564
  on scan shift paths                           8,261              154                7,458              174
  on functional paths                           1,211              1,041              950                1,128
  in front of SRAM inputs                       330                268                319                260
  on scan enable pins                           (with functional)  0                  (with functional)  2
scan wire, sum of the chains' links             47.8 mm            54.3 mm            46.9 mm            52.0 mm
standard-cell leakage, SS / TT                  0.770 / 0.103 mW   0.754 / 0.101 mW   0.745 / 0.099 mW   0.900 / 0.124 mW
leakage with SRAMs, TT (sign-off)               1.392 mW           1.391 mW           1.389 mW           1.414 mW
full-load standard cells, SS / TT               26.78 / 32.42 mW   26.30 / 31.83 mW   29.16 / 35.41 mW   29.44 / 35.48 mW
sign-off workload, TT (sign-off)                82.08 mW           81.51 mW           87.51 mW           87.57 mW
shift of every chain, SS / TT                   12.24 / 13.51 mW   11.93 / 13.16 mW   12.09 / 13.39 mW   12.15 / 13.31 mW
  of it standard cells, SS / TT                 8.24 / 9.50 mW     7.92 / 9.16 mW     8.08 / 9.38 mW     8.15 / 9.31 mW
setup at SS (sign-off)                          +43.1 ps           +52.4 ps           +23.6 ps           +43.8 ps
hold at FF (sign-off)                           +10.9 ps           +12.2 ps           +10.2 ps           +12.3 ps
SLVT share                                      6.67%              6.63%              5.50%              7.77%
clock insertion / skew at SS, with SRAM pins    293.7 / 33.5 ps    302.6 / 36.0 ps    301.6 / 32.1 ps    296.7 / 31.5 ps
IR drop, VDD / VSS (sign-off)                   1.20 / 1.42%       1.19 / 1.40%       1.38 / 1.48%       1.38 / 1.49%
idle, SS (TT)                                   5.95% (3.02%)      6.11% (3.20%)      5.46% (2.87%)      5.93% (2.88%)
partial load, SS (TT)                           29.35% (26.86%)    29.43% (27.00%)    28.88% (26.75%)    29.30% (26.76%)
flops behind clock gates                        99.73%             99.73%             99.73%             99.73%
==============================================  =================  =================  =================  =================

Sources: placed cells, area, utilization, setup, hold, sign-off workload power,
leakage with SRAMs and IR drop from the sign-off reports
(``build/LEVEL/signoff/report.json`` and ``ir/VDD.log``, ``ir/VSS.log``); hold
buffers from ``make report-hold`` (``scripts/report_hold_buffers.py``), release
1.1's from its own record (that script had no scan-enable class then); scan wire
from ``scripts/report_scan_wire.py`` on the final DEF and chain list; standard-cell
leakage, full-load, idle and partial power from ``make check-power`` (the
workload run's Total less Macro, leakage column); shift power from ``make
report-shift-power``, run on release 1.1's netlist, SPEF and chain list with
the same script; SLVT and gating from ``make check-cells``; insertion and
skew from ``make check-clock-tree``.

Reading the table:

* Shift-path hold buffers fell by 98% in both grades, far under the target
  of 1,500. Hold buffers in all fell from about a tenth of the placed cells
  to under 2%, and the placed cells by 8 to 9%.
* The scan wire grew by 13% (1,125 MHz) and 11% (1,250 MHz): the chains
  follow the tree's clusters instead of the die's rows, and start and end
  away from the south edge's ports (3.4 to 4.2 mm of port links against 0.7
  to 1.3 mm). The power of a shift fell by 2.6% at 1,125 MHz and rose by
  0.5% at 1,250 MHz, where the longer wire outweighs the buffers saved.
* At 1,125 MHz leakage, full-load and workload power fell slightly. At
  1,250 MHz standard-cell leakage rose by 21% and full-load power by 1%:
  setup is now repaired to 25 ps in both grades (``runs/012_scan_order.rst``,
  run 19), which took the grade's SLVT share from 5.50 to 7.77% and its
  setup from +23.6 to +43.8 ps. The grade's own target (release 1.1's setup
  less 5 ps, 18.6 ps) needs about 10 ps on the flow's extraction; a margin
  set per grade was not tried.

Largest remaining class
-----------------------

Functional paths hold 71% (1,125 MHz) and 72% (1,250 MHz) of the remaining
hold buffers. ``make report-hold`` splits them: 956 and 1,046 end on flop data
pins, and 962 and 1,047 sit behind logic rather than straight after a flop.
Traced back to the flops that launch them (a script on run 22's DEF, not part
of the checks), 804 of the 836 buffers that drive a data pin directly at
1,125 MHz lie on paths between flops under different clock gates, with one or
two gates of logic: the crossbar's write word register (177), the check-node
units' row registers (``row_old_cost``, ``row_old_edge_a``, ``row_old_edge_b``:
415), the check-sum SRAM's write data (91) and the loader's input words (158).
Such a path's clock branches share only the trunk, so, as on the shift paths
before, the 10% derate on the rest of the tree and the skew between gate
branches must be made up in data delay. Placing those gates, or useful skew
between their branches, was not tried.

Excerpts
--------

* ``runs/excerpts/022_023_signoff_verdicts.txt``: verdict lines of runs 22
  and 23.
* ``runs/excerpts/024_025_release_verdicts.txt``: verdict lines of runs 24
  and 25.
* ``runs/excerpts/022_scan_enable.txt``: ``make report-scan-enable`` on run
  22's layout, both corners, with its worst setup and hold paths at SS.
* ``runs/excerpts/022_hold_buffers.txt``: ``make report-hold`` and the scan
  wire report for both grades.
