Runs 35 and 36: leakage recovery (ECO 2), both grades
======================================================

Release 1.4 swaps cells of release 1.3's final layouts to a higher threshold
in place (Plan, Leakage recovery). Both runs were made in the development
checkout, whose ECO 1 layouts are byte for byte release 1.3's (``796849ad``
and ``23730b22``).

Run 35: the stage
-----------------

``make ECO=eco2 final`` and ``make GRADE=1250 ECO=eco2 final`` at 76d0165,
side by side, about 6 minutes each with 4 threads. The first step listed the
SLVT and LVT instances:

======================  ============  ============
reason                  1,125 MHz     1,250 MHz
======================  ============  ============
candidate, SLVT         4,570         5,662
candidate, LVT          9,589         12,424
clock network           1,061         928
port cone               192           384
SRAM cone               0             5
``scan_en`` tree        25            68
tie                     56            56
======================  ============  ============

The swap step timed the functional mode at SS on the flow's extraction with
the floors of 54.2 and 46.2 ps. The flow's worst path stayed where it was
(+39.7 / +33.5 ps against +39.0 / +32.5 ps before), since it lies below the
floor and may not get worse. The checks of both modes at SS and FF then took
back 363 swaps in four rounds at 1,125 MHz and 276 at 1,250 MHz (mostly hold
at FF in the shift mode, through side loads of scan paths, and setup where an
undone swap raised a pin capacitance again), and the fifth round found
nothing. ``eco/unchanged.py`` passed at both grades:

  PASS unchanged: no component moved, added or removed, nets, special nets
  and the rest of the DEF equal, 5755 cells swapped (L to R 3160, SL to L
  1388, SL to R 1207)

(1,250 MHz: 7,222 cells, 4,451, 1,545 and 1,226.) The flow's final report
read setup +39.7 / +33.5 ps at SS, hold +12.8 / +12.7 ps at FF, insertion
279.1 / 273.7 ps and skew 32.6 / 26.4 ps (both as before). The power check
on the patched bench gave a standard-cell leakage at SS of 0.626 / 0.758 mW
at full load, against release 1.3's 0.755 / 0.902 mW: 17.1% and 16.0% below,
where the target is 30%.

What limits it
~~~~~~~~~~~~~~

``make report-leakage`` splits the full-load leakage at SS:

=========================  ==================  ==================
part                       1,125 MHz, mW       1,250 MHz, mW
=========================  ==================  ==================
clock tree and gates       0.324 -> 0.324      0.389 -> 0.389
SLVT cells (all)           0.541 -> 0.422      0.670 -> 0.541
LVT cells                  0.074 -> 0.059      0.096 -> 0.075
RVT cells                  0.140 -> 0.145      0.136 -> 0.142
total                      0.755 -> 0.626      0.902 -> 0.758
=========================  ==================  ==================

The clock tree's SLVT buffers alone are 43% of the leakage and stay, so the
target asks the rest to fall by 53% (1,125 MHz). Every other cell in RVT would
leave about 0.48 mW, with no regard to timing.

Attempts
~~~~~~~~

Three ways of swapping were tried on the 1,125 MHz layout, each the swap
step alone (without the checks' rounds), and the leakage of each result was
read with the power check's full-load activity at SS:

=====  ===================================================================  =========
try    swaps                                                                leakage
=====  ===================================================================  =========
A      SLVT to LVT, then LVT to RVT; on each failing path every swap of     0.627 mW
       the batch on it undone, each cell tried once
B      SLVT straight to RVT first, then SLVT to LVT, then LVT to RVT,       0.640 mW
       as C
C      SLVT to LVT, then LVT to RVT; on each failing path the swap that     0.617 mW
       saves least undone, round after round, each cell tried up to
       three times (the stage)
bound  as C with the floor at 0 ps on the flow's extraction                 0.552 mW
=====  ===================================================================  =========

Even the bound, which spends all the setup slack that the flow's
extraction shows and would fail sign-off's setup target by about 50 ps,
misses 0.528 mW. The target stays open at both grades (``tb/pending``); with
the clock tree kept it cannot be met by threshold swaps.

Run 36: sign-off of the frozen items and timing
-----------------------------------------------

``signoff run signoff/ezhou_ldpc_eco2.toml --only frozen,timing`` on run
35's 1,125 MHz layout (``runs/excerpts/036_eco2_timing.txt``):

  PASS  frozen       24 of 24 items passed
  PASS  slack        36 of 36 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=5755 cells_moved=0 nets_rerouted=0
  setup_slack_func_SS_ns=0.052448 hold_slack_func_FF_ns=0.012385 setup_slack_shift_SS_ns=0.502622

Setup at SS is release 1.3's +52.4 ps, since the worst path was not
touched, and hold at FF is +12.4 ps. The 1,250 MHz run of the same command
was started without the grade's core period in the environment, so its
constraints took 889 ps and its ``sdc`` check failed on the period; it was
not repeated here, since the release build signs off that grade whole.
