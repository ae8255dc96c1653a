Runs 29 to 34: release 1.3, both grades
=======================================

A fresh clone of main with an empty build folder:

#. ``make final bumps``, ``make ECO=eco1 final`` and their ``GRADE=1250``
   twins at 9cf936a. Release 1.2's final DEFs came out byte for byte equal
   to release 1.2's own (``825a25c2`` and ``8468758e``), and the ECO
   layouts equal to those of run 28 (``796849ad`` and ``23730b22``).
#. ``make signoff ECO_SIGNOFF_ARGS=--record`` and ``make GRADE=1250 signoff
   ECO_SIGNOFF_ARGS=--record`` at 3751008, which ran release 1.2's
   configuration (runs 29 and 31, records compared) and the ECO's (runs 30
   and 32, records written) side by side, then the project checks on all
   four layouts. The first try ran both grades at once, four sign-off runs
   side by side; the machine ran out of memory 5 minutes in and killed both
   1,125 MHz runs (each sign-off process holds 7 to 9 GB). The 1,125 MHz
   grade was run again once the 1,250 MHz runs had ended, on the same build.
#. The ECO rows of ``runs/signoff.csv`` were committed as a6c5d49. Commits
   3751008 to a6c5d49 change no design, constraint, flow or sign-off file;
   they add ``eco/picture.py`` and its make target, documents and records.
#. ``signoff run signoff/ezhou_ldpc_eco1.toml --release`` at a6c5d49 (run
   33) and ``signoff run signoff/ezhou_ldpc_1250_eco1.toml --release`` at
   ec5374d (run 34), each with its own ``--out``; ``make ECO=eco1 views``
   and ``make GRADE=1250 ECO=eco1 views``, with ``BASE_VIEWS_DIR`` at
   release 1.2's views, whose LEF is release 1.0's. The first start of run
   34, with its views and faults, went by mistake to the development
   checkout's build folder (the same layouts, not a clean build); it was
   stopped and started again in the release clone.
#. From 7c77e76 (a6c5d49 with the exception check's bad input for an ECO
   level): ``make ECO=eco1 check-faults check-eco-faults`` and the same with
   ``GRADE=1250``.

Sign-off
--------

``runs/excerpts/029_032_signoff_verdicts.txt``::

  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS ezhou_ldpc_eco1: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record
  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc_1250: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS ezhou_ldpc_1250_eco1: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record

Release 1.2's configurations still pass at both grades with their records
unchanged. Each ECO configuration passes with its frozen comparison and its
goals:

  PASS  frozen       8 of 8 items passed
  figures: cells_added=140 cells_removed=64 cells_resized=0 cells_moved=0 nets_rerouted=347
  PASS  goals        7 of 7 items passed

(1,250 MHz: 139, 65, 0, 0 and 340.) The project checks passed on all four
layouts: 16 chains shift through every flop (22,430 on the ECO layouts), no
control output is unknown after reset on the patched RTL and netlists, and
every scan-enable pin is timed and met.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are those of runs 29 and 31, which equal release 1.2's
own runs 22 and 23. Timing and power figures rest on the SRAMs'
typical-only views and are estimates.

==============================================  =================  =================  =================  =================
figure                                          1,125 MHz, 1.2     1,125 MHz, 1.3     1,250 MHz, 1.2     1,250 MHz, 1.3
==============================================  =================  =================  =================  =================
synthesized cells (sign-off)                    77,331             77,344             78,197             77,640
registers                                       22,422             22,430             22,422             22,430
placed cells (sign-off)                         85,992             86,068             86,586             86,660
standard-cell area (sign-off)                   14,874.6 um2       14,886.1 um2       14,978.0 um2       14,989.6 um2
placed utilization (sign-off)                   60.71%             60.74%             60.98%             61.01%
setup at SS (sign-off)                          +52.4 ps           +52.4 ps           +43.8 ps           +44.4 ps
hold at FF, both modes (sign-off)               +12.2 ps           +12.2 ps           +12.3 ps           +12.3 ps
clock insertion / skew at SS, with SRAM pins    302.6 / 36.0 ps    302.7 / 36.1 ps    296.7 / 31.5 ps    296.8 / 31.4 ps
largest clock slew at a sink, SS (check)        59.7 ps            65.7 ps            60.1 ps            72.2 ps
clock slew at TT (sign-off, at most 60 ps)      42.1 ps            48.1 ps            43.3 ps            51.0 ps
hold buffers                                    1,463              1,471              1,564              1,569
  on scan shift paths                           154                162                174                178
  on functional paths                           1,041              1,041              1,128              1,129
  in front of SRAM inputs                       268                268                260                260
  on scan enable pins                           0                  0                  2                  2
standard-cell leakage, SS / TT                  0.754 / 0.101 mW   0.755 / 0.101 mW   0.900 / 0.124 mW   0.902 / 0.124 mW
full-load standard cells, SS / TT               26.30 / 31.83 mW   26.32 / 31.86 mW   29.44 / 35.48 mW   29.46 / 35.51 mW
sign-off workload, TT (sign-off)                81.51 mW           81.53 mW           87.57 mW           87.59 mW
idle, SS (TT)                                   6.11% (3.20%)      6.11% (3.20%)      5.93% (2.88%)      5.93% (2.88%)
partial load, SS (TT)                           29.43% (27.00%)    29.43% (27.00%)    29.30% (26.76%)    29.30% (26.76%)
shift of every chain, SS / TT                   11.93 / 13.16 mW   11.94 / 13.17 mW   12.15 / 13.31 mW   12.16 / 13.32 mW
scan wire, sum of the chains' links             54.26 mm           54.30 mm           52.00 mm           52.07 mm
SLVT share, flops behind clock gates            6.63%, 99.73%      6.64%, 99.73%      7.77%, 99.73%      7.79%, 99.73%
IR drop, VDD / VSS (sign-off)                   1.19 / 1.40%       1.19 / 1.40%       1.38 / 1.49%       1.38 / 1.49%
``scan_en``: hold at FF, slew at SS             +76.2 ps, 155.7    +76.5 ps, 155.7    +38.3 ps, 144.6    +38.5 ps, 144.6
                                                ps                 ps                 ps                 ps
iteration time x units                          6,476 cycles       6,476 cycles       6,476 cycles       6,476 cycles
cells added / removed / resized / moved         (start)            140 / 64 / 0 / 0   (start)            139 / 65 / 0 / 0
nets rerouted                                   (start)            347                (start)            340
==============================================  =================  =================  =================  =================

Sources: cells, area, utilization, setup, hold, workload power, IR drop and
the frozen figures from the sign-off reports (``build/LEVEL/signoff/report.json``
and ``ir/VDD.log``, ``ir/VSS.log``); hold buffers from ``make report-hold``;
scan wire from ``scripts/report_scan_wire.py``; leakage (the workload run's
Total less Macro, leakage column), full-load, idle and partial power from
``make check-power`` with the level's bench; shift power from ``make
report-shift-power``; SLVT and gating from ``make check-cells``; insertion,
skew and sink slew from ``make check-clock-tree``; ``scan_en`` from ``make
report-scan-enable``.

The 1,250 MHz ECO synthesized to 557 cells fewer than release 1.2's
synthesis: synthesis of the patched RTL maps the whole design again, and
only the 40 registers' cones of that netlist were carried into the layout,
so the figure describes the equivalence reference (``files.synth``), not the
layout, which gained 74 placed cells.

Each new flop adds a sink to a leaf of the scheduler's clock gate, at most
two a leaf, at the end of a leaf wire of 2 to 10 um, and the new flops now
have the design's slowest clock edges. Sign-off's clock slew at TT (limit
60 ps) rose from 42.1 to 48.1 ps at 1,125 MHz and from 43.3 to 51.0 ps at
1,250 MHz, its worst pin ``failed_rows[6]`` and ``failed_rows[7]``; the
project's check reads 65.7 and 72.2 ps at SS. Insertion and skew moved by
0.1 ps. The slowest data edge of the 1,250 MHz layout is now a patch gate's
input (``eco1__108239_/B``, 227.9 ps at SS against 320 ps), a wire of the
count's adder. The 8 new scan links added 8 and 4 hold buffers.

The release runs 33 and 34 gave SIGNOFF PASS with 30 checks, the records
equal (24 of 24), the frozen comparison and goals met and nothing open
(``runs/excerpts/033_034_release_verdicts.txt``); the views' manifests are in
``doc/release.rst`` (Release 1.3). ``make check-faults`` and ``make
check-eco-faults`` failed every check on its bad input on both ECO layouts.

Not run here: the unit benches under ``tests/unit``, which run on release
1.2's RTL; a tester's patterns.
