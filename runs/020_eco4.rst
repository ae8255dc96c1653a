Runs 61 to 64: spare cells and test-mode capture (ECO 4), both grades
=====================================================================

Release 1.6 adds spare groups to release 1.5's final layouts and times and
meets hold between ``ring_clk`` and ``clk`` in the test mode (Plan, Spare
cells and test-mode capture). All runs were made in the development
checkout, whose ECO 3 layouts are byte for byte release 1.5's (``make
release-hashes``: the 16 final DEF and GDS of releases 1.2 to 1.5 equal).
Runs 61 and 62 are the stage (``make ECO=eco4 final``, ``GRADE=1250``) with
the scripts of commit 95e1cce, runs 63 and 64 the whole sign-off of the
result.

Cause, on release 1.5's layouts
-------------------------------

With the hold false paths between the clocks taken out of the test-mode
constraints and 25 ps of pin-to-pin skew modelled, the stage's survey
(``eco/spare_survey.tcl``, sign-off parasitics) read:

==========================  ==================  ==================
test mode                   1,125 MHz           1,250 MHz
==========================  ==================  ==================
``clk`` insertion, FF       150 to 202 ps       150 to 203 ps
``ring_clk`` insertion, FF  63 to 78 ps         63 to 78 ps
hold ring to core, FF       -110.9 ps (21)      -109.1 ps (21)
hold core to ring, FF       +96.9 ps (54)       +98.2 ps (54)
==========================  ==================  ==================

What failed on the way
----------------------

- Chains at the 21 endpoints' ``D`` pins met hold but broke setup in the
  ``clk`` domain by 218 ps at SS (``u_ring.u_regs.entry[1]``), since the
  read multiplexer in front of those pins takes its select from ``clk``
  logic. The stage now finds the crossing-only pins (``eco/spare_pins.tcl``),
  72 of them.
- With ties feeding any cell of their group, the router moved the wires of
  49 other nets; with spares kept off any M2 wire it moved 2, and with each
  tie feeding only its own free stretch none. The hold chains still make
  the router move 2 to 5 other nets beside them. Keeping clear the places
  where a round had moved wires did not converge (2, 3, 2 nets in three
  rounds at 1,250 MHz), and the kept areas grew until the spares found no
  room (4,156 cells beyond reach). The stage now allows and lists up to 10
  such nets.
- At 1,250 MHz the reach loop never ended: the group added beside
  ``_108099_`` landed 23 um away, over and over (105 groups). Repair groups
  now take each member's place from the cell, and a group that improves
  nothing ends the loop.
- Chains sized to 16 and then 24 ps on the flow's estimate read +7.8,
  +9.0 and +9.8 ps at FF on the sign-off parasitics. They are sized to
  32 ps now.
- With the hold cells kept, like the spares, to rows where no M2 wire runs,
  they lay up to 48 um from their pins, and the first whole sign-off of the
  1,125 MHz layout failed its electrical check: ``ring_hold_72_1/A`` at
  337.8 ps of slew at SS against 320 ps, behind the acknowledge
  synchronizer's ``INVxp33``. The hold cells now take their places first,
  within 12 um of their pins, and the stage fails on any slew or load over
  its limit.
- The first sign-off configurations froze V5 to M9 while split nets reach
  M7, and named ``ring_hold_*`` in the except list, which matches no change
  (sign-off fails an unused name): the frozen check failed on the latter
  (``--only frozen`` passes on both grades since).

Runs 61 and 62: the stage
-------------------------

======================================  ===================  ===================
figure                                  1,125 MHz            1,250 MHz
======================================  ===================  ===================
groups                                  93                   89
spares (share), ties                    1,488 (1.68%), 962   1,424 (1.60%), 906
farthest function cell                  27.0 um              29.6 um
hold cells on 72 pins, farthest         288, 6.1 um          283, 5.9 um
cells added, moved, removed             2,738, 0, 0          2,613, 0, 0
new nets, split nets                    1,250, 72            1,189, 72
other nets whose wires moved            1 (a ring leaf)      5
hold ring to core, test, FF             +44.7 ps             +29.8 ps
hold core to ring, test, FF             +96.9 ps             +98.2 ps
hold ring to core / core to ring, SS    +207.2 / +172.6 ps   +185.3 / +176.6 ps
setup SS, functional (project timer)    +49.5 ps             +41.1 ps
pins over slew or load limit, SS        0                    0
ring-to-core maximum delay, SS slack    +141.7 ps            +64.7 ps
write pointer bits' spread, SS / FF     2.8 / 0.1 ps         100.8 / 43.1 ps
``clk`` insertion SS, latest            314.3 ps             305.4 ps
======================================  ===================  ===================

The start's figures for setup (+49.5 / +41.1 ps) and insertion (314.3 /
305.4 ps) are the same. The comparison with the start's DEF passed at both
grades.

Runs 63 and 64: whole sign-off
------------------------------

``make signoff-eco4`` and ``make signoff-eco4-1250`` on the layouts of runs
61 and 62. The first whole runs passed 29 checks each and failed only the
``record`` check, since ``runs/signoff.csv`` had no row for the new levels;
runs 63 and 64 are the same runs with ``--record``, which gave SIGNOFF PASS
at both grades (29 checks passed; antenna, rebuilt, levels and faults not
applicable) and wrote the rows. Sign-off's clock slew at TT is 52.5 / 56.5
ps and its static drop 1.19 / 1.38% on VDD and 1.40 / 1.49% on VSS.
Lines from the first runs' verdicts::

  PASS  frozen       12 of 12 items passed
          note: clock_tree: frozen.except allows 186 changes
  PASS  goals        7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL ezhou_ldpc_eco4 (not signed off): 29 passed; failed: record

Sign-off read setup +50.9 / +43.3 ps at SS and hold +12.4 / +12.3 ps at FF,
with 81.2 / 87.1 mW of power at TT on its workload. The project checks
passed on both layouts (``make ECO=eco4 checks``), and every bad input of
``make ECO=eco4 check-spare-stage-faults`` failed at both grades. ``make
ECO=eco4 equivalence-final`` exited 0 at both grades, and ``make ECO=eco4
views`` passed with the LEF equal to release 1.0's. The full ``make
check-faults`` of the project checks was not run on these layouts.
