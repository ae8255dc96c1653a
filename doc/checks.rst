Project checks
==============

The sign-off command does not measure every target of the specification.
Seven short checks cover the rest on the final layout: scan shift, the
four-state state of the control outputs after reset, the clock tree, the
threshold mix and clock gating, the idle and partial-load power ratios, the
exception lists through the layout sessions, and ``scan_en``'s timing and
tree in the test mode. Reports of the SRAM clock lead and of hold at the SRAM
inputs, of the hold buffers by class with the scan wire length, and of the
power of a shift run with them.
Each check prints its progress, ends with a line that begins with ``PASS`` or
``FAIL``, and fails whenever it cannot run. A missing file, a line that it
cannot parse, a crash or a time-out is a failure, never a pass.

Running the checks
------------------

The checks read the layout stages' outputs and write only under
``build/checks/``. You run them all, or one at a time, from the project root::

    make checks
    make check-scan check-reset check-clock-tree check-cells check-power check-exceptions report-sram \
        report-scan-enable report-hold report-shift-power

``make check-faults`` runs each check once more on a bad input and passes only
when every check fails on it with the failure that the input was made for.
It needs the activity files of ``make check-power``.

=================  ==========================================  ====================
variable           default                                     used by
=================  ==========================================  ====================
``CHECK_NETLIST``  ``build/ezhou_ldpc/final/ezhou_ldpc.v``     scan, reset, clock
                                                               tree, cells, power
``CHECK_SPEF``     the final SPEF in the stock flow's results  clock tree, power
``CHECK_CHAINS``   ``build/ezhou_ldpc/cts/chains.txt``         scan, hold, shift
                                                               power
``CHECK_SYNTH``    ``build/ezhou_ldpc/synth/ezhou_ldpc.v``     reset
=================  ==========================================  ====================

The simulator calls stand in ``tools/checks.mk``. Netlist simulations use
zero-delay models of the kit's cells that the checks write at run time from
the Liberty files in ``$FLOW_HOME/platforms/asap7``. Flops in these models
update on non-blocking assignments, so a zero-delay clock tree cannot race
its own data. The platform's Verilog models are not used, because they cover
only the RVT cells and their flops are primitives that update at once. The
SRAMs use the models in ``tb/models/``.

Limits and results
------------------

The limits are the specification's. The figures are from ``make checks`` at
commit 19225ec on the layouts of runs 22 (1,125 MHz) and 23 (1,250 MHz), the
release 1.2 build (85,992 and 86,586 placed cells, 22,422 flops each).

==========================  ==================  ===================================  ===================================  ======
check                       limit               1,125 MHz                            1,250 MHz                            result
==========================  ==================  ===================================  ===================================  ======
scan shift                  every chain         16 chains, 22,422 flops              16 chains, 22,422 flops              pass
outputs after reset         none unknown        none, in the RTL, the synthesized    the same                             pass
                                                and the final netlist
clock insertion, ``clk``    at most 350 ps      302.6 ps                             296.7 ps                             pass
clock skew, ``clk``         at most 80 ps       36.0 ps                              31.5 ps                              pass
SLVT cells                  at most 32%         6.63%                                7.77%                                pass
flops behind clock gates    at least 85%        99.73% (22,361 behind 180 gates)     99.73%                               pass
idle power                  at most 15%         6.11% at SS, 3.20% at TT             5.93% at SS, 2.88% at TT             pass
partial-load power          at most 40%         29.43% at SS, 27.00% at TT           29.30% at SS, 26.76% at TT           pass
exception lists             none dropped        27 session logs, every dropped       the same                             pass
                                                list read again
``scan_en``, test mode      every enable pin    22,602 pins; setup +4,270.8 ps SS,   22,602 pins; setup +4,264.4 ps SS,   pass
                            timed and met       hold +76.2 ps FF                     hold +38.3 ps FF
==========================  ==================  ===================================  ===================================  ======

A check that misses its limit has a row in ``tb/pending`` with its figure.

Every check runs on either speed grade: ``make GRADE=1250 checks`` reads the
1,250 MHz grade's layout under ``build/ezhou_ldpc_1250/``, writes under
``build/checks_1250/``, and runs the power benches at the grade's 0.8 ns core
clock, as the sign-off command runs its bench.

Scan shift
----------

``scripts/check_scan.py`` reads the chain list that the reordering along the
clock tree writes and
writes a bench that shifts through all 16 chains of the final netlist at once,
with both clocks at 10 ns and ``scan_en`` high. Chains 0 to 14 run on ``clk`` and
chain 15 on ``ring_clk``. Each chain gets its own pseudo-random bit stream for
200 cycles more than the longest chain. A bit that enters a chain must leave
it after exactly the chain's length in cycles, inverted when the chain holds
an odd number of inversions (the scan flop has only ``QN``). An unknown bit
is an error. The check also requires that the netlist has as many scan flops
as the chain list.

On the last run every chain shifted without an error. Chains 0 to 14 hold 1,479
or 1,480 flops each, and chain 15 holds 231. Each ``clk`` chain was checked on
201 or 202 bits, and chain 15 on 1,450.

The bad input is the final netlist with the scan input of flop 1,000 of chain 7
tied low (``scripts/check_faults.py break-chain``). The check then fails on
chain 7 alone.

Control outputs after reset
---------------------------

``scripts/check_reset.py`` writes a bench that starts the design with every
register and memory word unknown, holds both resets low for their minimum
length of four ``ring_clk`` rising edges, releases them, and runs for 2 us with
every input at rest and ``m_axis_tready`` low. From the fourth ``ring_clk``
edge of the reset on, it samples ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tlast``, ``ring_out_valid``, ``status_busy`` and ``status_error`` on
each falling edge of either clock. Any unknown sample fails the check. It runs
in four states on the RTL, the synthesized netlist and the final netlist.

The check first found ``m_axis_tlast`` unknown in all 2,450 samples, in the
RTL and both netlists. Its register was loaded only when a beat was popped and
had no reset, so it stayed unknown until the first beat left. The RTL now
resets it with the core and passes. The synthesized and final netlists of the
last run predate that change and still fail on ``m_axis_tlast`` alone.

The bad input is ``tests/faults/output_valid_without_reset.patch``, which
removes the reset from the ``m_axis_tvalid`` register of the output unit. The
check applies it to a copy of the RTL, where ``m_axis_tvalid`` is then unknown
in 2,442 of 2,450 samples.

Clock tree
----------

``scripts/check_clock_tree.tcl`` reads the final netlist, the slow-corner
Liberty files, the functional SDC and the final SPEF into the router's timer
(see ``tools/``), with propagated clocks. It lists every register clock pin of
each clock and adds the clock pin of each SRAM, then walks back from every
sink to the clock port and fails if a net of the tree has no parasitics.
``scripts/check_clock_tree.py`` takes the late arrival at each sink, with the
SDC's 5% derate, as its insertion delay, and the spread of those arrivals as
the skew. It also fails unless all ten SRAM clock pins are on the ``clk``
tree.

=============  =====  ======  =========  ========  ============  ==========
clock          sinks  SRAMs   insertion  skew      midway skew   sink slew
=============  =====  ======  =========  ========  ============  ==========
``clk``        22201  10      293.7 ps   33.5 ps   30.7 ps       63.6 ps
``ring_clk``   231    0       118.3 ps   2.2 ps    1.8 ps        22.2 ps
=============  =====  ======  =========  ========  ============  ==========

The midway figures take each sink halfway between its early and late arrival,
as the flow's own stage report does. The SRAM clock pins arrive from 260.2 to
291.0 ps, ahead of the latest register at 293.7 ps.

The constraints set no clock-path slew limit (``set_max_transition
-clock_path``), so slew is reported at SS for information only. The sign-off
command holds clock-pin slew to 60 ps at the typical corner.

The bad input is the final netlist with the clock pin of the first bank SRAM
moved from its tree net to the ``clk`` port (``scripts/check_faults.py
sram-clock``). That SRAM then arrives at 40.4 ps, and the check fails on a
skew of 299.7 ps.

Threshold mix and clock gating
------------------------------

``scripts/check_cells.py`` counts the final netlist's standard cells by their
threshold flavour (the ``_L``, ``_R`` and ``_SL`` suffixes). It then follows
each flop's clock pin back through buffers and inverters until it reaches an
``ICG`` output, which counts as gated, or a clock port. Of the 94,417 cells,
9,388 are LVT, 78,727 RVT and 6,302 SLVT. Of the 22,422 flops, the 61 that
are not gated hang on the ``clk`` and ``ring_clk`` trees directly, and
``build/checks/cells/ungated.txt`` lists them.

Two bad inputs are made from the final netlist by ``scripts/check_faults.py``.
``all-slvt`` moves every cell to SLVT, and ``ungated`` replaces every clock
gate with a buffer. The check fails on the threshold mix for the first and on
clock gating for the second.

Power ratios
------------

``make check-power`` runs the testbench's ``workload``, ``idle`` and
``partial`` runs on the final netlist, first to read each run's window
(``workload_start_ns`` to ``workload_end_ns`` and so on), and again to write
the activity of every net of the design in that window as SAIF. The
simulator stops at the window's end. It escapes the dots and dollar signs of
instance names in the SAIF, which the timer does not match, so
``scripts/check_power.py normalize`` rewrites them before the files are read.
``scripts/check_power.tcl`` then reads the three activity files into the
router's timer with the final netlist, the functional SDC and the final SPEF,
and reports power twice, with the SS Liberty files and with the TT ones. Each
report lists the libraries that it read. A report that lacks one of its
corner's fifteen standard-cell libraries, or reads one of another corner,
fails the check.

``scripts/check_power.py`` takes standard-cell power as the total less the
macros, and divides each run's by the workload's. It judges the idle and the
partial-load ratio at SS, where the specification sets the limits, and at TT,
and fails if either corner misses either limit. It also fails if either
corner's report is missing or cannot be parsed, if an activity file does not
cover its window, if less than 95% of the pins are annotated, or if full load
draws no more than idle or partial load. The ``PASS`` or ``FAIL`` line gives
both ratios at both corners, and a ``FAIL`` line names each miss and its
corners first::

    FAIL power: idle over 5.0% at SS; idle 5.95% at SS and 3.02% at TT (at most 5.0%), partial 29.35% at SS and 26.86% at TT (at most 40.0%) of full load

``build/checks/power/power.json`` holds the limits, and each corner's power
by run, ratios, annotation and misses. To try the check against a lower
limit, you can give ``scripts/check_power.py judge`` the option
``--max-idle-pct`` or ``--max-partial-pct``.

The figures below are from run 8.

==========  ==================  =========  =========  ======  =========  =========  ======
run         window (ns)         cells SS   clock SS   ratio   cells TT   clock TT   ratio
==========  ==================  =========  =========  ======  =========  =========  ======
workload    2,351 to 35,730     26.784 mW  5.968 mW   100%    32.419 mW  6.865 mW   100%
idle        2,549 to 11,589     1.593 mW   0.850 mW   5.95%   0.980 mW   0.596 mW   3.02%
partial     2,349 to 168,034    7.861 mW   2.081 mW   29.35%  8.709 mW   2.112 mW   26.86%
==========  ==================  =========  =========  ======  =========  =========  ======

Every pin of the netlist was annotated in each run. The macros, which the
ratios leave out, drew 30.965, 1.289 and 8.665 mW at TT, and within 1 uW of
that at SS. The SRAM views exist only for the typical corner, and both
reports read them for the macros' own power and for the loads and slews at
the macro pins. The macro figures rest on those views alone, and the SS
report uses them away from their corner, so the macro figures and the SS
columns are estimates. Nets that the simulation leaves unknown for a whole
window count as idle.

The bad input is the three activity files with the workload's and the idle
run's swapped (``scripts/check_faults.py swap-activity``). The check then
fails on the idle ratio at both corners (1,681% at SS and 3,309% at TT on
run 8's activity), and on the partial-load ratio and full load as well. On
run 6's reports it also failed with the idle limit lowered to 5% (SS alone
missed), with an SS report whose idle or partial-load total was raised over
its limit, with the SS report missing, empty, cut short, missing a row or
holding an unreadable figure, and with the TT report given as the SS one.

Exception lists
---------------

The scan swap destroys each plain flop and makes a scan flop under the same
name, and the timer drops every exception list that names a destroyed flop.
The swap therefore reads the SDC again at once. ``make check-exceptions``
(recipe in ``tools/checks.mk``, since it reads the router's messages) goes
through every session log of the layout, from the floorplan to the final
report. It fails if a session warns of an exception for any other reason, or
drops a list and never reads the project's SDC after the last drop. In run 8
the placement session after the swap dropped four lists (the crossing
``set_max_delay`` and hold ``set_false_path`` lists) and read them back two
lines later, and no other session dropped one. The bad input is that
session's log with the read removed, and run 6's logs, from before the fix,
fail the same way.

SRAM clock and hold
-------------------

``make report-sram`` measures, on the final netlist with sign-off's SS and
FF parasitics, how far each SRAM's clock pin is ahead of the mean arrival at
its wrapper registers at SS, the worst hold slack at FF and setup slack at SS
on the SRAM inputs, and the hold buffers in the final DEF, counting those
that stand in front of an SRAM input. It judges no limit, because the plan
(Clock tree) gives the lead as a goal that the tree reaches only in part, but
it fails if a report is missing or a line cannot be parsed. In run 22
(1,125 MHz) the SRAMs were clocked 0.7 to 14.1 ps ahead of their registers,
hold at the SRAM inputs was +18.0 ps at FF and setup +373.7 ps at SS, and 268
of the 1,463 hold buffers stood in front of SRAM inputs; in run 23
(1,250 MHz) -3.9 to +11.7 ps, +18.0 ps, +245.9 ps, and 260 of 1,564.

Functional ECO
--------------

With ``ECO=eco1`` every check reads the ECO's level: its final layout under
``build/ezhou_ldpc_eco1/`` (``build/ezhou_ldpc_1250_eco1/`` with
``GRADE=1250``), the chain list that the ECO stage wrote in that folder's
``cts/``, the patched RTL for the reset check, and the patched bench and
cases in ``build/eco1/`` for the power runs; results go to
``build/checks_eco1/``. The exception check reads the ECO's two layout
sessions (``apply/apply.log``, ``apply/repair.log``) and the stock flow's
final steps in place of the clock-tree and ECO sessions.

Three checks belong to the ECO itself:

* ``make ECO=eco1 check-eco-design`` (and with ``GRADE=1250``) fails when
  ``design_eco1.json`` differs from ``design.json`` with the patched sources
  and the bench runs of ``eco/eco1/bench_tests.txt``.
* ``eco/netlist_patch.py`` fails when the registers that the patched
  synthesis adds or changes differ from ``eco/eco1/registers.txt`` in either
  direction, when a register is removed, or when an output or a clock
  changes.
* ``make ECO=eco1 check-frozen-except`` fails when the frozen exceptions in
  the ECO's sign-off configuration differ from what the stage added, removed
  and rewired.

``make ECO=eco1 check-eco-faults`` runs them on bad inputs, together with a
patch whose context no longer matches, which ``eco-source`` must refuse.

Leakage recovery
----------------

With ``ECO=eco2`` every check reads release 1.4's level, whose final layout
is under ``build/ezhou_ldpc_eco2/`` (``build/ezhou_ldpc_1250_eco2/`` with
``GRADE=1250``). Its sources, bench and cases are release 1.3's patched copy
in ``build/eco1/``, and its chain list is ECO 1's, copied into its ``cts/``
folder, since a swap changes no connection. The exception check reads the
stage's sessions (``leakage/*.log``) and the stock flow's final steps.

``make report-leakage`` gives the standard-cell leakage of the full-load run
at SS, TT and FF, split by threshold and with the clock tree's share, from
the power check's activity file; the power check itself now also prints each
run's standard-cell leakage at SS and TT.

The stage checks its own result. ``eco/unchanged.py`` compares the final DEF
with the start DEF and fails when a component is added, removed or moved,
when any line outside the components differs (nets, special nets, pins,
rows, vias), when a master changes to anything but its twin in another
threshold, or when the changed masters differ from the stage's list.
``make ECO=eco2 check-leakage-faults`` runs it on two bad inputs: a final
DEF with one cell moved by one site, and one with a NAND2 made a NOR2.

Clock leaf swap
---------------

With ``ECO=eco3`` every check reads release 1.5's level under
``build/ezhou_ldpc_eco3/`` (``build/ezhou_ldpc_1250_eco3/`` with
``GRADE=1250``), with release 1.3's patched sources and ECO 1's chain list,
as for ECO 2. The exception check reads the stage's sessions
(``clock/*.log``) and the stock flow's final steps.

The stage checks its own result twice. ``eco/unchanged.py`` compares the
final DEF with ECO 2's final DEF as for the leakage recovery, and
``eco/clock_swaps.py`` fails when a swap on the stage's list is not a leaf
of the start tree (by the survey's walk of the tree from the clock ports,
not by name) or does not go from SLVT to its LVT twin. ``make ECO=eco3
check-clock-faults`` runs the leakage recovery's bad inputs on this level
and two more: a swap list with a branch buffer, and one with a leaf taken to
RVT. The stage's last sessions measure insertion and skew at SS on the
sign-off command's parasitics and fail past 345 and 75 ps
(``eco/clock_survey.tcl``).

Spare cells
-----------

With ``ECO=eco4`` every check reads release 1.6's level under
``build/ezhou_ldpc_eco4/`` (``build/ezhou_ldpc_1250_eco4/`` with
``GRADE=1250``), with release 1.3's patched sources and ECO 1's chain list,
and the test mode's checks read the level's own constraints
(``constraints/ezhou_ldpc_shift_eco4.sdc``). ``make checks`` adds the spare
check on this level:

    make ECO=eco4 check-spares

``scripts/check_spares.py`` reads the final DEF, the cell LEFs and the
group list (``eco/eco4/spares.txt``) and fails on any of these:

- spares, ties not counted, below 1% of the placed standard cells (fill,
  decap and tap cells left out, spares and ties counted);
- a group that lacks a kind, holds a wrong count or cell, or has a member
  that is not placed;
- a function cell (the hold cells included) farther than 30 um, Manhattan,
  from every member of each complete group;
- a spare input that is not on a tie net, a tie net with any pin but its
  tie and spare inputs, or a tie with more than 10 loads;
- a spare output on any net;
- a spare or tie that is not RVT;
- fewer than 8 spare flops within 45 um of some point of the rows (a 5 um
  grid, SRAMs left out).

With ``ECO=eco5`` the checks read release 1.7's level, and the spare check
takes the spares that the metal fix uses from the stage's summary
(``build/ezhou_ldpc_eco5/metal/edits.json``, ``--used``). Their group is
then in use: it is neither complete nor faulty, its used cells are left out
of the share and the tie-off, and its unused flops still count in the
45 um survey.

The clock gating check gives the share of gated flops with the spare flops
(which it counts as ungated) and without them, and judges the first. The
scan check counts the scan flops against the chain list, as before, and
fails on any non-scan flop that drives a net.

The stage checks its own result. ``eco/spare_compare.py`` compares the
final DEF with ECO 3's final DEF and fails on a start cell moved, changed or
removed, on a new cell or net that is not a spare, tie or hold cell or one
of their nets, on a changed connection of any net but the 72 that the hold
chains split, on changed power nets, pins or outline, and on more than 10
other nets whose wires the router moved. The stage's last sessions time
every crossing in both modes at SS, TT and FF on the sign-off command's
parasitics and fail below 10 ps of hold at FF or below the grade's setup
target at SS.

``make ECO=eco4 check-spare-stage-faults`` runs the spare check, the
comparison, the release hashes and the scan check on bad inputs made from
the final layout; at both grades every one failed as below.

=================================  ============================================
bad input                          failure
=================================  ============================================
a spare renamed to a kind outside  incomplete group
the list
a spare input taken off its tie    1 spare input not tied
net
a spare output put on a function   1 spare output on a net
net
a share of 50% asked               share 1.68% / 1.60% below 50%
40 spare flops asked in every      8 spare flops within 45 um of (1.5, 1.1) um
region
a reach of 1 um                    86,356 / 86,943 function cells beyond 1 um
a start cell moved by one site     spare compare fails on the moved cell
no other net's wires allowed to    spare compare fails on the 1 / 5 nets that
move                               the router moved
release 1.5's DEF changed by one   release hashes fail on that DEF
byte
a spare flop's output on a net     non-scan flop drives a net outside every
                                   chain
=================================  ============================================

Bad inputs
----------

The last ``make check-faults``, on the 1,125 MHz layout of run 22 at 19225ec, gave
these failures; on the 1,250 MHz layout of run 23 each check failed the same
way.

==================  =======================================  ==============================================
check               bad input                                failure
==================  =======================================  ==============================================
scan shift          scan input of flop 1,000 of chain 7      chain 7 wrong in 98 of 202 bits, the other
                    tied low                                 15 chains clean
reset               ``output_valid_without_reset.patch``     ``m_axis_tvalid`` unknown in 2,442 of 2,450
                                                             samples
clock tree          bank 0 SRAM clocked from the ``clk``     skew 308.5 ps
                    port
threshold mix       every cell moved to SLVT                 SLVT 100% of cells
clock gating        every clock gate replaced by a buffer    0% of flops gated
power               workload and idle activity swapped       idle 1,636% at SS and 3,121% at TT of full
                                                             load
exceptions          placement log with the SDC read after    3_1_place_gp_skip_io.log drops 4 exception
                    the scan swap removed                    lists and never reads the SDC again
scan enable         test mode's SDC with ``scan_en`` held    22,602 enable pins have no setup check from
                    at 1                                     ``scan_en``
==================  =======================================  ==============================================

Two more checks belong to the speed grade. ``make GRADE=1250
check-grade-design`` fails when ``design_1250.json`` differs from
``design.json`` with the core clock at the grade's period, and ``make
GRADE=1250 views`` fails when the grade's LEF differs from release 1.0's in
outline or in any pin (``scripts/compare_lef.py``). ``make GRADE=1250
check-grade-faults`` gave these failures on bad inputs:

==================  =======================================  ==============================================
check               bad input                                failure
==================  =======================================  ==============================================
grade description   core clock at 0.85 ns in a copy of       the copy differs from ``design.json`` with the
                    ``design_1250.json``                     clock at 0.8 ns
grade LEF           pin ``clk`` of release 1.0's LEF moved   1 of 305 pins differ: ``clk``
                    by 0.1 um
==================  =======================================  ==============================================

Hold buffers
------------

``make report-hold`` (part of ``make checks``) counts the hold buffers of the
final layout by class. It follows each cell that hold repair added through the
buffers behind it to the pins it feeds: an SRAM input puts it in the SRAM
class, only scan inputs and ``scan_out`` ports in the scan shift class, only
scan-enable pins in the scan enable class, and anything else in the
functional class. Shift-path buffers are further split by whether launch and
capture flop hang on the same leaf clock net, and functional buffers by the
pins they end on and by what drives them. The same target writes the scan
wire length (``scripts/report_scan_wire.py``): the sum over every link of
every chain of the Manhattan distance between the cells' origins, ports
included, since a scan input shares its net with the functional loads of the
flop before it. Both are reports with no limit that fail only when a file or
section is missing; the release records give both grades' figures.

Scan enable
-----------

``make report-scan-enable`` times ``scan_en`` in the test mode at SS and at
FF, each corner in a session of its own, on the final netlist with sign-off's
parasitics of that corner (``build/ezhou_ldpc/signoff/parasitics``). It lists
every scan-enable pin of the netlist (the ``SE`` pin of each scan flop and of
each clock gate), walks the tree from the port through buffers and inverters,
and has the timer report every endpoint of ``scan_en`` for setup and hold. It
passes only when the tree reaches every enable pin and nothing else, when
every enable pin has a setup and a hold check from the port and meets both,
and when no pin of the tree appears among the timer's slew, capacitance or
fanout violations. It prints the worst setup and hold path, the worst slew and
the largest fanout on the tree. The sign-off command times the same paths in
its test mode; this check adds the proof that no enable pin is left untimed,
and the figures for the integration notes.

The bad input is the test mode's SDC with ``scan_en`` held at 1, as release
1.1 held it. The check then fails with all 22,602 enable pins untimed.

Shift power
-----------

``make report-shift-power`` runs the scan bench of the scan check with one
more shift of the longest chain (3,160 cycles in all at 10 ns), records the
activity of that last shift, when every chain is full of the pattern, and
reports its power at SS and TT in the test mode. It fails when fewer than 95%
of the nets have activity or a report is missing. It has no limit; the
release records give its figures.

``make checks`` took about 8 minutes on the last layout, most of it in the
three activity simulations, and ``make check-faults`` took under 2 minutes.
The run first records the sums of its input files, and fails if the layout
was rebuilt while it ran.
