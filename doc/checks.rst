Project checks
==============

The sign-off command does not measure every target of the specification.
Five short checks cover the rest on the final layout: scan shift, the
four-state state of the control outputs after reset, the clock tree, the
threshold mix and clock gating, and the idle and partial-load power ratios.
Each check prints its progress, ends with a line that begins with ``PASS`` or
``FAIL``, and fails whenever it cannot run. A missing file, a line that it
cannot parse, a crash or a time-out is a failure, never a pass.

Running the checks
------------------

The checks read the layout stages' outputs and write only under
``build/checks/``. You run them all, or one at a time, from the project root::

    make checks
    make check-scan check-reset check-clock-tree check-cells check-power

``make check-faults`` runs each check once more on a bad input and passes only
when every check fails on it with the failure that the input was made for.
It needs the activity files of ``make check-power``.

=================  ==========================================  ====================
variable           default                                     used by
=================  ==========================================  ====================
``CHECK_NETLIST``  ``build/ezhou_ldpc/final/ezhou_ldpc.v``     scan, reset, clock
                                                               tree, cells, power
``CHECK_SPEF``     the final SPEF in the stock flow's results  clock tree, power
``CHECK_CHAINS``   ``build/ezhou_ldpc/scan/chains.txt``        scan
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

The limits are the specification's. The figures are from the runs of
``make checks`` on the layout of runs 4 to 6 (92,148 standard cells, 22,422
flops), rebuilt unchanged in runs 5 and 6, which also passed the whole
sign-off. Each of the three runs gave the same figures.

==========================  ==================  ===================================  ======
check                       limit               last figure                          result
==========================  ==================  ===================================  ======
scan shift                  every chain         16 chains, 22,422 flops              pass
outputs after reset         none unknown        none, in the RTL, the synthesized    pass
                                                and the final netlist
clock insertion, ``clk``    at most 350 ps      321.6 ps                             pass
clock skew, ``clk``         at most 80 ps       51.9 ps                              pass
SLVT cells                  at most 32%         4.68% (4,312)                        pass
flops behind clock gates    at least 85%        99.73% (22,361 behind 180 gates)     pass
idle power                  at most 15%         3.21% of full load                   pass
partial-load power          at most 40%         26.99% of full load                  pass
==========================  ==================  ===================================  ======

A check that misses its limit has a row in ``signoff/pending`` with its figure.

Scan shift
----------

``scripts/check_scan.py`` reads the chain list that the scan stage writes and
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
``clk``        22201  10      306.5 ps   42.9 ps   37.7 ps       69.9 ps
``ring_clk``   231    0       123.0 ps   1.8 ps    3.5 ps        24.4 ps
=============  =====  ======  =========  ========  ============  ==========

The midway figures take each sink halfway between its early and late arrival,
as the flow's own stage report does. The SRAM clock pins arrive from 263.6 to
291.1 ps, ahead of the latest register at 306.5 ps.

The constraints set no clock-path slew limit (``set_max_transition
-clock_path``), so slew is reported at SS for information only. The sign-off
command holds clock-pin slew to 60 ps at the typical corner.

The bad input is the final netlist with the clock pin of the first bank SRAM
moved from its tree net to the ``clk`` port (``scripts/check_faults.py
sram-clock``). That SRAM then arrives at 40.4 ps, and the check fails on a
skew of 313.0 ps.

Threshold mix and clock gating
------------------------------

``scripts/check_cells.py`` counts the final netlist's standard cells by their
threshold flavour (the ``_L``, ``_R`` and ``_SL`` suffixes). It then follows
each flop's clock pin back through buffers and inverters until it reaches an
``ICG`` output, which counts as gated, or a clock port. Of the 92,773 cells,
11,003 are LVT, 77,573 RVT and 4,197 SLVT. Of the 22,422 flops, the 61 that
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

    FAIL power: idle over 5.0% at SS; idle 6.34% at SS and 3.21% at TT (at most 5.0%), partial 29.51% at SS and 26.99% at TT (at most 40.0%) of full load

``build/checks/power/power.json`` holds the limits, and each corner's power
by run, ratios, annotation and misses. To try the check against a lower
limit, you can give ``scripts/check_power.py judge`` the option
``--max-idle-pct`` or ``--max-partial-pct``.

The figures below are from run 6. Its activity files were reported and judged
again at both corners by the current check, which gave the same figures and
passed.

==========  ==================  =========  =========  ======  =========  =========  ======
run         window (ns)         cells SS   clock SS   ratio   cells TT   clock TT   ratio
==========  ==================  =========  =========  ======  =========  =========  ======
workload    2,351 to 35,730     26.457 mW  6.171 mW   100%    31.948 mW  6.902 mW   100%
idle        2,549 to 11,589     1.678 mW   1.058 mW   6.34%   1.025 mW   0.681 mW   3.21%
partial     2,349 to 168,034    7.808 mW   2.283 mW   29.51%  8.622 mW   2.178 mW   26.99%
==========  ==================  =========  =========  ======  =========  =========  ======

Every pin of the netlist was annotated in each run. The macros, which the
ratios leave out, drew 30.953, 1.289 and 8.662 mW at TT, and within 1 uW of
that at SS. The SRAM views exist only for the typical corner, and both
reports read them for the macros' own power and for the loads and slews at
the macro pins. The macro figures rest on those views alone, and the SS
report uses them away from their corner, so the macro figures and the SS
columns are estimates. Nets that the simulation leaves unknown for a whole
window count as idle.

The bad input is the three activity files with the workload's and the idle
run's swapped (``scripts/check_faults.py swap-activity``). The check then
fails on the idle ratio at both corners (1,577% at SS and 3,118% at TT on
run 6's activity), and on the partial-load ratio and full load as well. On
run 6's reports it also failed with the idle limit lowered to 5% (SS alone
missed), with an SS report whose idle or partial-load total was raised over
its limit, with the SS report missing, empty, cut short, missing a row or
holding an unreadable figure, and with the TT report given as the SS one.

Bad inputs
----------

The last ``make check-faults`` gave these failures.

==================  =======================================  ==============================================
check               bad input                                failure
==================  =======================================  ==============================================
scan shift          scan input of flop 1,000 of chain 7      chain 7 wrong in 98 of 202 bits, the other
                    tied low                                 15 chains clean
reset               ``output_valid_without_reset.patch``     ``m_axis_tvalid`` unknown in 2,442 of 2,450
                                                             samples
clock tree          bank 0 SRAM clocked from the ``clk``     skew 313.0 ps
                    port
threshold mix       every cell moved to SLVT                 SLVT 100% of cells
clock gating        every clock gate replaced by a buffer    0% of flops gated
power               workload and idle activity swapped       idle 3,258% of full load
==================  =======================================  ==============================================

``make checks`` took about 8 minutes on the last layout, most of it in the
three activity simulations, and ``make check-faults`` took under 2 minutes.
The run first records the sums of its input files, and fails if the layout
was rebuilt while it ran.
