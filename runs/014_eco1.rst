Runs 26 to 28: functional ECO 1 on release 1.2's layouts
========================================================

Release 1.3 adds the failed-row count to the status word as an ECO on
release 1.2's routed databases (plan, Functional ECO 1). These runs built the
ECO stage under ``eco/`` and judged it before the release build. Each started
from a build folder whose release 1.2 layouts were rebuilt by make and came
out byte for byte equal to release 1.2's final DEF (``825a25c2`` at
1,125 MHz, ``8468758e`` at 1,250 MHz). Report lines are in
``runs/excerpts/026_027_eco_stage.txt`` and
``runs/excerpts/028_eco_signoff_partial.txt``.

Run 26: the sketch's patch, 1,125 MHz
-------------------------------------

The plan's size estimate came from a sketch of the change with a second copy
of the count in the output unit (16 new flops). Its patch, derived by
``eco/netlist_patch.py``, carried 137 gates; the stage removed 64 dead gates,
stitched the flops with at most two a chain, and repaired setup from
-50.6 ps to the flow's 25 ps margin (40.2 ps worst, release 1.2's own worst
path). Two faults showed:

* The chains came out at 1,479 to 1,482 flops, a spread of 3 against the
  plan's 2, because two new flops went onto chains that already held 1,480.
  A new flop now joins only a chain that stays within 2 flops of the
  shortest.
* The repair held every start cell and net with dont_touch, which the
  database keeps, so the fill's ``global_connect`` skipped ``VDD`` and
  ``VSS`` (``ODB-0379``). The repair now releases the hold before the
  legalization and fill.

A single bulk test of the frozen comparison, with 28 fillers removed and put
back under new names, showed that fill is not counted, so the stage may take
the fillers out and put them back.

Run 27: the reviewed patch, both grades
---------------------------------------

The review (design review, rows 22 to 28) dropped the output unit's copy, so
8 flops are added and 32 changed at both grades, with no other register,
output or clock changed. The patch carries 124 gates at 1,125 MHz and 126 at
1,250 MHz (two synthesis buffers left out), and the stage removes 64 and 65
dead gates. The new flops hang two at most on a leaf of the scheduler's
gate, 2 to 10 um from the flop that they sit beside. Setup on the patch was
-40.5 ps and -203.6 ps before the repair (unit 1's ``parity_ok`` through the
adder to the count, across the die) and 39.0 ps and 32.5 ps after it, with
the ECO's margins of 39 and 31 ps. Hold was 12.8 and 12.7 ps, as in release
1.2.

The first frozen comparison failed, as expected, on 64 removed gates, 8 new
clock sinks and 47 logic changes: the 32 changed registers, the 8 new ones
and the flops whose scan input a new flop now drives. ``eco/frozen_except.py``
writes those names from the stage's lists into each configuration
(``make ECO=eco1 frozen-except``, ``check-frozen-except`` compares), and the
comparison then passed at both grades with no unmatched name.

Run 28: sign-off without the bench
----------------------------------

``signoff run --only`` with every check but those that need the bench
(bench, coverage, mutants, gate-level runs, power, drop, goals, faults and
record), on both ECO layouts: all 20 passed. Setup at SS was +52.41 ps at
1,125 MHz (target +47.4) and +44.45 ps at 1,250 MHz (target +38.8), hold at
FF +12.18 and +12.26 ps. Equivalence proved all 22,432 registers' next
states, clocks and resets against the patched synthesis, and the frozen
figures were 140 cells added (the patch's 132 and the repair's buffers), 64
removed, none resized or moved, and 347 nets rerouted at 1,125 MHz; 139, 65,
0, 0 and 340 at 1,250 MHz. The equivalence jobs of the project (patched RTL
against the ECO's synthesized netlist and against its final netlist, with
unknowns free) exited 0 at both grades, and the project's scan, reset, clock
tree, cell and exception checks passed on both layouts.

=============================  ==============  ==============
figure                         1,125 MHz       1,250 MHz
=============================  ==============  ==============
cells carried (gates + flops)  124 + 8         126 + 8
dead gates removed             64              65
setup before repair (flow)     -40.5 ps        -203.6 ps
setup after repair (flow)      39.0 ps         32.5 ps
setup at SS (sign-off)         +52.41 ps       +44.45 ps
hold at FF (sign-off)          +12.18 ps       +12.26 ps
cells added / removed          140 / 64        139 / 65
nets rerouted                  347             340
chains 0 to 14                 1,479 to 1,481  1,479 to 1,481
=============================  ==============  ==============

Not run here: the bench's checks, which the release runs made.
