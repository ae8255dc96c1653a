Runs 12 to 15: release 1.1, both grades
========================================

Release 1.1 was built in a fresh clone with an empty build folder, for both
grades: release 1.0's 1,125 MHz grade (level ``ezhou_ldpc``) and the
1,250 MHz grade (level ``ezhou_ldpc_1250``).

#. At commit a8fc986, ``make final`` and ``make GRADE=1250 final`` rebuilt
   both layouts side by side on 4 threads each, in about 8 minutes. Each
   final DEF was bit for bit the one of its earlier build: release 1.0's
   that of run 9, the grade's that of run 11.
#. At commit b42d9c0, whose changes since a8fc986 touch no layout stage
   (the power check's bench period, the record rows), ``make signoff`` (run
   12) and ``make GRADE=1250 signoff`` (run 13) ran side by side, the
   sign-off command with 4 jobs each, followed by each grade's project
   checks. Both took about 60 minutes.
#. At commit f17f983, whose changes since b42d9c0 touch only the view
   scripts, the checks' make file, the README picture's file name and
   documents, ``make views`` and ``make GRADE=1250 views`` wrote and checked
   both grades' views, and ``signoff run --release`` ran for each
   configuration (runs 14 and 15).

Release 1.0's rows of ``runs/signoff.csv`` were not renewed, and the grade's
are those that run 11 wrote.

Runs 12 and 13
--------------

Both passed, each record check equal to its rows
(``excerpts/012_signoff_verdicts.txt``, ``excerpts/013_signoff_verdicts.txt``)::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ezhou_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ezhou_ldpc_1250: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

===================================  =====================  =====================
figure                               run 12 (1,125 MHz)     run 13 (1,250 MHz)
===================================  =====================  =====================
setup slack, SS                      +43.1 ps               +23.6 ps
hold slack, FF                       +10.9 ps               +10.2 ps
clock latency and skew (sign-off)    259.0 / 30.6 ps        266.2 / 27.5 ps
IR drop, worst rail                  1.42%                  1.48%
power, sign-off workload at TT       82.1 mW                87.5 mW
synthesized / placed cells           77,331 / 94,417        78,197 / 94,047
cell area                            15,523 um2             15,496 um2
===================================  =====================  =====================

Every project check passed on both layouts. The figures equal those of runs
8 and 11, but for the grade's power ratios, which run 13 is the first to
take with the bench at 0.8 ns:

===================================  =========================  =========================
check                                run 12 (1,125 MHz)         run 13 (1,250 MHz)
===================================  =========================  =========================
SLVT, gated flops                    6.67%, 99.73%              5.50%, 99.73%
reset, scan                          clean, 16 chains shift     clean, 16 chains shift
clock insertion and skew, SS         293.7 / 33.5 ps            301.6 / 32.1 ps
full-load standard cells, SS / TT    26.78 / 32.42 mW           29.16 / 35.41 mW
idle, SS / TT                        5.95 / 3.02%               5.46 / 2.87%
partial load, SS / TT                29.35 / 26.86%             28.88 / 26.75%
exception lists                      27 logs, all read again    27 logs, all read again
SRAM lead at SS, hold at FF          -8.0 to +13.5 ps, +12.9    -7.4 to +8.9 ps, +10.1
hold buffers (shift / SRAM)          9,802 (8,261 / 330)        8,727 (7,458 / 319)
===================================  =========================  =========================

The standard cells' full-load power rises by 9% with the clock (11%
faster), and idle power stays the same in milliwatts, so the grade's idle
ratio falls. Leakage did not rise: the sign-off reads 1.39 mW at TT for
both grades, since the grade has fewer SLVT cells (5.50% against 6.67%).

Views
-----

The first views built at f5c0414 were found wrong before release: their
stand-alone SDC files still read the core period from the environment and fell
back to 889 ps without it, so the grade's files would have given a top level
release 1.0's period. The views check had passed, because its own sessions ran
with the grade's period set. Commit f17f983 writes the period as a number,
makes the check fail on any SDC line that reads the environment or the
period variable (six such lines in each file built at f5c0414), and runs the
check's sessions without the grade's period set. Both grades' views were then
built again at f17f983.

At f17f983, in the release clone with a clean work tree, ``make views``
and then ``make GRADE=1250 views`` each ended with all checks passed, and the
grade's LEF compared equal to release 1.0's::

  views: all checks passed
  PASS lef: ezhou_ldpc 235.494 x 168.21 um and 305 pins equal to build/ezhou_ldpc/views/ezhou_ldpc.lef

Every port of both grades' models reads pessimistic against flat timing, and
none beyond its bound. Release 1.0's LEF, Liberty, netlist and SPEF have the
same sums as in the views of release 1.0 (``doc/release.rst``); its SDC files
differ only in the comment that now states the period. Its GDS has the
same size and differs in 1,464 bytes, the first at byte 18, which is where a
GDS file keeps the dates of the library and of each structure; the
differing bytes were not decoded one by one. The manifests are in ``doc/release.rst``.

Release runs 14 and 15
----------------------

At f17f983, ``signoff run signoff/ezhou_ldpc.toml --release`` (run 14) and
``signoff run signoff/ezhou_ldpc_1250.toml --release`` (run 15) ran side by
side, 4 jobs each, on the builds of runs 12 and 13, each with an output folder
of its own (``signoff-release``) so that the folders of runs 12 and 13 stayed
for the tables and checks. Both passed the release bars with nothing open,
each in about 60 minutes (``excerpts/014_release_verdicts.txt``,
``excerpts/015_release_verdicts.txt``)::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ezhou_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ezhou_ldpc_1250: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Their figures equal those of runs 12 and 13. ``bash .ci/run`` in a clean
clone of 4468bd7, whose code equals f17f983's, passed 12 steps of 12 in 17
minutes, with the release runs sharing the machine.

Failed or unchecked
-------------------

After the release runs, ``make check-faults`` and ``make GRADE=1250
check-faults`` ran on the release build of each grade, and every one of the
seven checks failed on its bad input as it must (the broken chain 7, the
output valid without reset, the SRAM clocked from the port, with skew 299.7 ps
for release 1.0 and 308.0 ps for the grade, every cell in SLVT, every gate a
buffer, the swapped activity, the placement log without the SDC read again).
``make GRADE=1250 check-grade-faults`` on the same build saw both of the
grade's own checks fail on theirs. The
equivalence jobs ran on the grade's layout of run 11, which run 13 rebuilt
bit for bit (all three exit 0), and on release 1.0's layout of run 8. Timing,
power and drop figures rest on the SRAMs' typical-only views and are
estimates.
