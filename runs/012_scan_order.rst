Runs 16 to 21: scan chains along the clock tree, scan_en timed
==============================================================

Both grades, from release 1.1's synthesis, floorplan and placement settings.
Each run was judged after the clock tree and its hold repair against release
1.1's layouts (runs 14 and 15) before it was routed. Stage figures are the
flow's own (``make`` stage reports: setup at SS, hold at FF, propagated
clocks, estimated wires after the tree and extracted ones after routing).
Hold buffers are counted by ``scripts/report_hold_buffers.py`` on the stage's
DEF. Every figure involving an SRAM rests on its typical-only view and is an
estimate.

Release 1.1 after its tree (runs 14 and 15), for comparison:

============  =========  ========  ===================================================
grade         setup SS   hold FF   hold buffers after the tree (functional/SRAM/shift)
============  =========  ========  ===================================================
1,125 MHz     +22.1 ps   +7.4 ps   5,649 (641 / 261 / 4,747)
1,250 MHz     +18.1 ps   +7.3 ps   4,383 (359 / 215 / 3,809)
============  =========  ========  ===================================================

Run 16: reordering alone (1,125 MHz, to the tree)
-------------------------------------------------

``flow/scan_order.tcl`` added as the tree's completion step, before hold
repair: the chains are rewired along a depth-first walk of each clock tree
(the plan, Scan). Constraints as in release 1.1. After the tree: setup
+19.7 ps, hold +10.0 ps, insertion 291.1 ps, skew 39.1 ps, and hold repair
inserted 958 buffers against release 1.1's 5,649. The chains came out at
1,479 or 1,480 flops and 231 in the ring domain. Kept.

Run 17: scan_en timed against both clocks (both grades, to the tree), failed
----------------------------------------------------------------------------

The test mode's ``scan_en`` got its 5 ns input budget, and the layout's
constraints dropped their false path and gave ``scan_en`` an input delay
against ``clk`` and, with ``-add_delay``, against ``ring_clk``. At
1,125 MHz setup repair behind the tree started at -658.3 ps on
``u_ring.u_ring_gate.u_icg/SE`` with 23,780 failing endpoints and ended at
-382.6 ps after resizing 35,352 cells; the stage report read -211.3 ps
(TNS -27,555 ps) on register paths of the backward sweep, which the repair
had slowed. At the core period of 889 ps, an arrival referenced to ``clk`` is
captured by ``ring_clk``'s 10 ns edges at arbitrary offsets, and the
``ring_clk`` reference meets ``clk``'s edges the same way; in the test mode
both clocks are one 10 ns clock and no such pairing exists. The 1,250 MHz
grade happened to come out at +12.1 ps but with the same 17,095 failing hold
endpoints at the start of repair.

Fix (be006c9): the test mode references ``scan_en`` to ``clk`` alone, which
times the ring domain's flops and gate too, since both clocks are the same
test clock there; the layout times ``scan_en`` against ``clk`` within one core
period and leaves its pairing with ``ring_clk`` to sign-off, with the reason
written beside the exception.

Run 18: scan_en timed, ring pairing left to sign-off (both grades, to GDS)
--------------------------------------------------------------------------

==============================  =====================  ====================
figure                          1,125 MHz              1,250 MHz
==============================  =====================  ====================
after the tree: setup / hold    +16.9 / +8.8 ps        +17.1 / +10.1 ps
insertion / skew                286.1 / 36.6 ps        278.5 / 28.2 ps
hold buffers after the tree     1,012 (806/172/34)     787 (528/215/44)
routed, ECO: setup / hold       +11.4 / +12.6 ps       +10.8 / +11.6 ps
final hold buffers              2,363 (1,857/331/175)  2,067 (1,533/351/183)
final cells                     87,192                 87,383
==============================  =====================  ====================

Shift-path buffers fell by 98%. Setup, however, came out 17 ps (1,125 MHz)
and 4 ps (1,250 MHz) below release 1.1's flow figures (+28.9 and +15.0 ps
on the same extraction). The worst paths were the backward sweep's rank
compare (``stage_m_value`` to ``stage_c_rank``), logic-depth limited as before,
with 24 ps more cell delay from a different placement and sizing. Release 1.1
had passed sign-off with +43.1 and +23.6 ps, which read 14.2 and 8.6 ps
better than the flow's extraction, so this run would have missed the target
of release 1.1's setup less 5 ps (38.1 and 18.6 ps) at 1,125 MHz. Not routed
further.

Fix (d5d6f9a): setup is repaired to 25 ps behind the tree
(``SETUP_SLACK_MARGIN``) and in the routed ECO, which covers both grades'
targets on the flow's extraction (24 and 10 ps).

Run 19: setup repaired to 25 ps (both grades, to GDS)
-----------------------------------------------------

==============================  =====================  ====================
figure                          1,125 MHz              1,250 MHz
==============================  =====================  ====================
after the tree: setup / hold    +41.3 / +9.9 ps        +40.3 / +10.1 ps
hold buffers inserted, tree     531                    609
final: setup / hold             +39.3 / +12.7 ps       +34.3 / +12.7 ps
final hold buffers              1,708 (1,262/282/164)  1,794 (1,298/321/175)
final cells, SLVT               86,334, 5.54%          86,780, 8.21%
==============================  =====================  ====================

The setup margin gave both grades their targets with room, and removed
hold buffers as well, since a faster placement of the same logic leaves
fewer short paths to pad. Kept.

Run 20: HB4xp67 free for hold repair (both grades, to GDS and sign-off)
-----------------------------------------------------------------------

Of the kit's buffers and hold cells, ``HB4xp67`` in RVT gives the most delay
per area at FF (the plan, Scan); the platform bars every ``xp`` cell, so
this one cell was freed for the repair behind the tree and for the ECO's
hold repair.

==============================  =====================  ====================
figure                          1,125 MHz              1,250 MHz
==============================  =====================  ====================
after the tree: setup / hold    +43.1 / +9.9 ps        +39.5 / +10.1 ps
hold buffers after the tree     402 (216/156/30)       411 (235/148/28)
final: setup / hold             +69.9 / +12.8 ps       +42.8 / +12.1 ps
final hold buffers              1,510 (1,084/266/160)  1,555 (1,153/254/148)
``HB4xp67`` cells used          137                    201
final cells, SLVT               86,171, 7.55%          86,529, 5.43%
==============================  =====================  ====================

Hold repair took ``HB4xp67`` for about a tenth of its cells, most in front
of the SRAM inputs, and used 200 to 250 fewer cells. Kept.

The whole sign-off of run 20 (both grades, at 97692bd with the layouts
above) failed one check: ``crossings`` found the two raw resets unlisted in
the test mode, since with ``scan_en`` free the search now follows the reset
synchronizers' data inputs there too. The reset's crossing entry named the
functional mode alone. Fix (5722835): it names both modes. ``signoff run
--only crossings`` then passed 9 of 9 on run 20's 1,125 MHz layout. In the
1,250 MHz run every other check that ran before it was stopped passed, among them
``slack`` (36 of 36), ``electrical`` (13 of 13) and ``corners``, with the test
mode timing ``scan_en`` to all 22,602 enable pins. Both runs were stopped
once ``crossings`` had failed (the 1,125 MHz run after ``equiv``, the
1,250 MHz run after ``crossings``), to free the machine for the release
runs, which repeat every check.

Run 21: shorter paths within each leaf (both grades, to GDS)
------------------------------------------------------------

The walk had left the flop-to-flop scan wire at 53.9 mm at 1,125 MHz,
against 47.1 mm for release 1.1's location stitch: the flops of a leaf were
taken nearest first, which ends with long returns. Each leaf's path is now
shortened by 2-opt after the nearest-neighbour start (ba36b06). At
1,125 MHz the wire between flops fell to 50.0 mm, and at 1,250 MHz to
48.6 mm, while the tree stage was unchanged (402 hold buffers, setup +41.1 ps
at 1,125 MHz). Final: setup +40.2 / hold +12.8 ps at 1,125 MHz, +32.5 /
+12.7 ps at 1,250 MHz. The release build (runs 22 and 23) reproduced these
layouts from an empty build folder: the same final DEF and netlist, byte for
byte.

Of the 22,406 links between flops at 1,125 MHz, 887 join flops on different
leaf nets, about one a leaf. The scan wire stays 6 to 7% longer than
release 1.1's, since the chains follow the tree's clusters rather than the
die's rows; the ports add 3.4 to 4.2 mm, against 0.7 to 1.3 mm, because the
chains no longer start and end at the south edge.
