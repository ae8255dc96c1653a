Runs 45 to 50: clock leaf swap (ECO 3), both grades
===================================================

Release 1.5 swaps the clock tree's leaf buffers of release 1.4's final
layouts from SLVT to LVT in place (Plan, Clock tree leakage). All runs were
made in the development checkout, whose ECO 2 layouts are byte for byte
release 1.4's.

Runs 45 and 46: survey of release 1.4's trees
---------------------------------------------

``eco/clock_survey.tcl`` on the ECO 2 final databases, with the flow's
extraction of the same wires, one corner a session, and the scenarios of the
plan applied in turn (``eco/clock_table.py`` wrote the plan's tables from
its output). Run 45 is the 1,125 MHz grade with six scenarios, run 46 the
1,250 MHz grade with two. A second pass with the sign-off command's
parasitics of release 1.4's layouts (the ``parasitics`` check's SPEF) read:

=========================  ====================  ====================
figure                     1,125 MHz             1,250 MHz
                           release 1.4 -> all    release 1.4 -> all
                           leaves LVT            leaves LVT
=========================  ====================  ====================
worst setup SS, func       +50.5 -> +49.5 ps     +40.9 -> +40.0 ps
worst hold FF, func        +12.4 -> +12.4 ps     +12.3 -> +12.3 ps
insertion SS               304.8 -> 314.3 ps     297.6 -> 305.4 ps
skew SS                    35.2 -> 44.6 ps       29.4 -> 36.6 ps
sink slew SS               63.5 -> 72.1 ps       70.0 -> 80.3 ps
=========================  ====================  ====================

The sign-off command's own slack of release 1.4 is +52.4 / +43.4 ps at SS
and +12.4 / +12.3 ps at FF, so the project's timer on the same parasitics
reads setup 1.9 / 2.5 ps worse and hold equal.

Runs 47 and 48: the first stage, on the flow's extraction
---------------------------------------------------------

``make ECO=eco3 final`` and ``make GRADE=1250 ECO=eco3 final`` with the
stage timed on the flow's extraction and bounded as release 1.4's stage
(setup 54.2 / 46.2 ps, hold 17.4 ps, or the start slack where lower). At
the start 167 setup endpoints (functional mode, SS) and 186 hold endpoints
(both modes, FF) of the 1,125 MHz layout read below those bounds, each
bound at its start slack, so any loss failed. After the swap of all 847
leaves, the first round found 203 setup and 77 + 77 hold endpoints past
their bounds and took back 99 leaves; the second found 200 setup endpoints,
one of them with no swapped leaf at either end, and the stage stopped:

  clock check func-SS: u_core.g_unit[1].u_cnu.u_search.stage_a_second[5]$_DFF_P_/D has no swapped leaf at either end
  clock check func-SS: 200 items past their bound, 21 leaves to take back, 1 untraced

The 1,250 MHz stage stopped in its second round with 313 setup endpoints
past their bounds, 35 of them untraced. The review of the plan (design
review, row 34) had shown the cause in a replay of the rule: an LVT leaf
loads its branch less, so swapped siblings move a leaf that was taken back
earlier than it started. The stage was changed to time every session with
the sign-off command's parasitics of the start layout and to bound at each
grade's target plus 1 ps, and to take back the swapped siblings where
neither end's leaf is swapped.

Runs 49 and 50: the stage and its sign-off
------------------------------------------

``make ECO=eco3 final`` and ``make GRADE=1250 ECO=eco3 final`` at 090c86a,
side by side. Each asks the sign-off command for the parasitics of its ECO 2
layout (about 5 minutes), so no endpoint starts past its bound (setup 48.4
/ 40.4 ps, hold 11 ps, sink slew 59 ps at TT). The 1,125 MHz stage swapped
all 847 leaves and no check found anything to take back. The 1,250 MHz
stage swapped 732 and its first round took back one leaf
(``clkbuf_leaf_2__023299_``) for one setup endpoint at SS; the second round
found nothing, so 731 stay swapped. ``eco/clock_swaps.py`` and
``eco/unchanged.py`` passed at both grades:

  PASS clock swaps: all 847 swaps are clock leaves, SLVT to LVT
  PASS unchanged: no component moved, added or removed, nets, special nets
  and the rest of the DEF equal, 847 cells swapped (SL to L 847)

``make ECO=eco3 compare-start``: every GDS placement equal by function,
top-level shapes equal on all 43 layers, 847 placements of another
threshold; the flow's SPEF equal but for the cell names. The release build
(``runs/019_release_1_5.rst``) made the same layouts again and compared the
1,250 MHz one as well: 1,276,573 placements equal by function, 731 of
another threshold, shapes equal on all 43 layers, and 0 SPEF lines that
differ beyond the cell names.

Release 1.4's swaps had left a few last-digit differences of resistance or
capacitance at swapped pins; the leaf swaps leave none at either grade.
