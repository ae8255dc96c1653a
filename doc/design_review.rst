Design review
=============

Every fault found in the plan is kept here with the case that shows it, its
severity, the fix or the reason for none, and the test or run that covers it.
Rows 1 to 13 come from the review of the plan against the requirements. Rows
14 to 18 come from a second review of the plan, and rows 19 to 21 from faults
found while the design was built. Rows 22 to 28 come from the review of the
plan of functional ECO 1 (release 1.3, failed check rows) by a reviewer who
had no part in it, made on the plan and on a sketch of the change before the
patch was written; the reviewer ran the bench's runs on the sketch and
counted the rows with the model. Rows 29 to 33 come from the review of the
leakage recovery plan (release 1.4) by a reviewer who had no part in it,
made on the plan and on the stage's first script before the stage was
built; the reviewer ran the script's first step on release 1.3's layouts
and timing sessions of their own, and read the Liberty files and the DRC
deck. Rows 34 to 40 come from the review of the clock tree leakage plan
(release 1.5) by a reviewer who had no part in it, made on the plan and on
the survey of release 1.4's trees before the stage was built; the reviewer
replayed the swap and the undo rule on release 1.4's layouts in timing
sessions of their own, read the constraints and the hand-off views' logs,
and timed one grade with the sign-off command's parasitics of the same
wires. Rows 41 to 51 come from the review of the spare cell and test-mode
capture plan (release 1.6) by a reviewer who had no part in it, made on the
plan, the stage's scripts and a development trial of the stage at 1,125
MHz while the stage was being built; the reviewer timed the trial's routed
layout with an extraction of their own (within 2.2 ps of the sign-off
command's parasitics on the crossings at FF), read the Liberty files, and
ran the spare check on the trial. Tap spacing, edge rules and static drop,
LVS, antenna and equivalence with the spare flops, leakage and the power
ratios were left to sign-off and the project checks. Row 52 comes from a
sign-off run of the stage's development layout. A change to the
architecture is reviewed in the same way and gets its own row.

.. list-table::
   :header-rows: 1
   :widths: 4 22 30 8 22 14

   * - #
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The running minima lose the edge of the second minimum.
     - Deviations 1 and 2 are both cheapest on edge 5, so the pair for delta 3
       uses a second minimum on edge 9, which is not recorded. Edge 9 then
       receives a message built from its own cost.
     - high
     - The minima keep the edge of the smallest and of the second smallest
       cost, and a pair records both of its edges (Decoding algorithm,
       Deviation search).
     - model case ``sharedmin``, bench run ``stress``, check-node unit test
   * - 2
     - A group's writes meet the reads of the next two groups.
     - With every shift a multiple of 8, group g + 2 reads bank 3 g in every
       cycle of the overlap, and the writes pile up.
     - medium
     - The shift condition covers both overlaps, and the posted-write queues
       absorb conflicts, with a read stall when a queue could overflow.
     - bench run ``workload`` (no stall with the reference table), bench run
       ``limit`` with cases ``queued``, ``deepqueue`` and ``stallgaps``,
       which fill the queues and stall the reads with two units (the
       ``adversarial`` table does so only with three)
   * - 3
     - With N = 4 no table is free of conflicts.
     - Four reads and four writes a cycle occupy all eight banks.
     - medium
     - N = 4 is accepted only if its measured stalls keep the iteration time
       within the target. N = 2 is used (row 20).
     - bench run ``workload`` figures
   * - 4
     - Ring writes arrive faster than a handshake can take them.
     - 96 table writes on back-to-back packets lose later writes.
     - high
     - A four-entry asynchronous FIFO carries ring writes, and a write that
       finds it full is dropped and flagged.
     - bench run ``ring``, ring unit test
   * - 5
     - The out-of-list cost of a loaded symbol does not fit in 6 bits.
     - A fifth cost of 63 gives 64, which wraps to 0.
     - low
     - Full costs are 7 bits, and the subtraction is 8 bits signed (see row 18).
     - model case ``fifth63``, bench run ``stress``
   * - 6
     - A synchronous reset cannot pass a closed clock gate.
     - A unit gate whose enable comes from a flop behind it stays unknown at
       power-up, and a core reset under held back-pressure leaves
       ``m_axis_tvalid`` high.
     - high
     - Every clock gate is enabled during its domain's reset, except the code
       table's (row 15).
     - four-state run, bench run ``core_reset``
   * - 7
     - A table write can land in the middle of a decode.
     - A shift changes while layer 1 is at row 30.
     - medium
     - Table writes are accepted only while the decoder is disabled and idle,
       and are refused and flagged otherwise.
     - bench run ``ring``
   * - 8
     - Control registers held in two reset domains disagree after one reset.
     - A core reset alone returns the limit to its default while a ring read
       returns the old value.
     - medium
     - Every configuration register is owned by the core, and the ring reads
       a mirror that is refreshed after either reset.
     - bench runs ``core_reset`` and ``ring_reset``
   * - 9
     - The cell-area estimate cannot hold the plan's own registers.
     - The plan's registers come to 15,800 to 18,900 flops.
     - high
     - The floorplan is sized from the first synthesis count.
     - first synthesis, floorplan check
   * - 10
     - Three units do not fit around a central check-sum pair.
     - Units 0 and 2 would route 256 wires over the pair.
     - high
     - The check-sum SRAMs stand at the south-east corner and the units to
       their west.
     - placement run, congestion map and layout picture
   * - 11
     - SRAM inputs fail hold at FF.
     - The view asks 50 ps of hold, and a wrapper register drives its pin in
       about 42 ps.
     - medium
     - SRAM clock pins hang on the tree below their unit's gate as early as
       a branch from its first buffer allows (Clock tree in the plan), and
       hold buffers in the bank channels make up the rest.
     - sign-off hold at FF, clock skew script, ``make report-sram``
   * - 12
     - The next iteration can write before the termination decision.
     - A write after termination changes the posteriors.
     - low
     - The next iteration's first read waits for the drain of the last layer,
       which is also when the decision is made.
     - model case ``early``, bench run ``stress``
   * - 13
     - The output budget leaves no room for the allowed insertion.
     - A north output register with 350 ps of insertion misses by 33 ps if
       counted from an unskewed edge.
     - none
     - No change, because port budgets count from the mean clock arrival.
       Port registers must sit near the mean.
     - sign-off port skew and output budget
   * - 14
     - Ring writes are lost during a decode if the FIFO is drained only
       between codewords.
     - 96 table writes sent during a long decode fill the FIFO, and a later
       disable is dropped.
     - high
     - The core drains the FIFO in every state. ``CONTROL`` writes are kept
       until the codeword ends, and table writes are refused unless the
       decoder is disabled and idle.
     - bench run ``ring``, ring unit test
   * - 15
     - A core reset overwrites the code table that it must keep.
     - With every gate forced open during reset, each table entry loads the
       write-data bus, so all 96 entries become equal. Only the netlist shows
       this if synthesis infers the gates.
     - high
     - The table's gate or enable is its write enable alone, which is held
       low during reset.
     - bench run ``core_reset`` (decode without reloading), on RTL and
       netlists
   * - 16
     - A codeword can start in the middle of a table load.
     - The FIFO is empty between two table writes, so the loader starts with
       one entry new and 95 old.
     - high
     - Table writes are accepted only while the decoder is disabled and idle,
       and the loader starts only when enabled.
     - bench run ``ring``, ring unit test
   * - 17
     - Indirect table read-back returns the previous entry without notice.
     - The host writes ``TABLE_INDEX`` and reads ``TABLE_DATA`` in the next
       packet, and gets the old entry.
     - medium
     - Every read response carries a not ready bit, set until the mirror
       reflects all writes that the node took.
     - bench run ``ring``, ring unit test
   * - 18
     - A 7-bit subtraction wraps at the value 64 that it was sized for.
     - Value 3 at cost 0 and four others at cost 63 give unlisted values a
       difference of 64, which reads as -64 in 7 bits.
     - high
     - The subtraction and the normalization's minimum are 8 bits signed.
     - model case ``fifth63``, check-node unit test, bench run ``stress``
   * - 19
     - The posterior update with the 5-bit message cost loses confidence.
     - At 8 dB the first iteration corrects every symbol, and later iterations
       turn 1,996 of 2,048 symbols wrong. A value cut to cost 31 returns from
       the update at most 31 above the best, and the next layer's old message
       (up to 31) pushes it below the true value. The frame-error rate rose
       from 0.005 at 6.5 dB to 0.585 at 8 dB.
     - high
     - The posterior update adds the 6-bit extrinsic cost (Decoding algorithm,
       Forward sweep and Backward sweep). The edge buffer grows by 15 bits an
       edge.
     - model self-test and frame-error figure (Reference model), check-node
       unit test
   * - 20
     - Three check-node units are twice the planned size.
     - The first synthesis gave 104,690 cells with N = 3 (26,700 cells a
       unit), against about 49,000 planned.
     - medium
     - N = 2, which the requirements accept after trial synthesis. The
       iteration time becomes about 3,231 cycles, within 3,465, and the
       reference table meets the no-stall condition of N = 2 and N = 3.
     - synthesis count (runs), bench run ``workload`` figures
   * - 21
     - ``m_axis_tlast`` is unknown after reset.
     - The four-state run from an unknown start shows ``m_axis_tlast``
       unknown in every sample after both resets, in the RTL and the
       synthesized netlist, because the output register loads only with a
       beat.
     - low
     - The register is reset with the core.
     - four-state run (project checks)
   * - 22
     - The ECO's plan changes no model, case or bench file, so release 1.2's
       bench fails on the changed RTL.
     - Case ``limit`` frame 0 returns status ``000000af00000003`` where the
       case expects ``...0003``; cases ``queued``, ``deepqueue``,
       ``stallgaps``, ``confident`` and ``deviations`` fail alike, and the
       workload run's reruns at limits 2 and 1 build their expected status
       word as a constant.
     - high
     - The model returns the count and puts it in the status word, the cases
       are regenerated from it, and the bench's own status words take it
       from the model; all as patches of the ECO.
     - every bench run on the patched design (ECO sign-off, bench); the
       patched bench fails on release 1.2's RTL in every run with a count
       that is not 0
   * - 23
     - Two stated behaviours of the field are never exercised.
     - Each malformed frame of case ``malformed`` follows a converged
       codeword, whose count is already 0, so a design without the frame
       error's mask passes. No case stops at its limit with every parity
       check met and a decision still changing (count 0, bit 8 clear).
     - medium
     - A malformed frame right after a codeword that stops at its limit with
       a nonzero count; a codeword found by a seed search whose last
       iteration meets every check and changes a decision.
     - cases ``malformedrows`` (each malformed frame after a count that is
       not 0) and ``failedrows`` (frame 3: count 0, bit 8 clear), run
       ``failed_rows`` (Verification, Release 1.3)
   * - 24
     - The scan rule of the plan (at most two new flops a chain) does not
       keep the chains within 2 flops, and few chains pass near the new
       flops.
     - Chains 0 to 5 hold 1,480 flops and 6 to 14 hold 1,479, so two new
       flops on a 1,480 chain make a spread of 3. Sixteen new flops must also
       reach chains far from the scheduler.
     - medium
     - A new flop joins only a chain that stays within 2 flops of the
       shortest, nearest link first. The output unit's copy of the count
       (``status_failed_rows``) is dropped, because the scheduler's count
       holds from the stop until the next ``decode_start``, which comes after
       the status beat is taken; the status word masks it with the frame
       error. That halves the new flops, scan links and clock sinks.
     - chain lengths of the ECO stage, scan shift check on both ECO layouts
   * - 25
     - The setup target (release 1.2's sign-off less 5 ps) is tighter than a
       repair to 25 ps guarantees.
     - Release 1.2's worst path reads +40.2 ps in the flow's extraction and
       +52.4 ps at sign-off. A new path left at +30 ps in the flow's timing
       (for example unit 1's ``parity_ok`` through the adder to the count,
       55 to 95 um apart) passes a 25 ps repair and misses +47.4 ps.
     - medium
     - The ECO repairs setup to its target less the smallest gap seen
       between sign-off and the flow's extraction (8.6 ps): 39 ps at
       1,125 MHz and 31 ps at 1,250 MHz. The plan no longer claims that the
       adder's inputs lie among the scheduler's registers.
     - ECO sign-off's setup slack at SS, both grades
   * - 26
     - The repair may resize start cells, which the frozen placement and the
       target of no cell moved do not allow.
     - A repair upsizes ``parity_ok``'s flop, now also driving the adder; with
       its neighbours locked the legalizer moves it, or it overlaps them.
     - low
     - Every start cell and every net that the patch did not touch is held
       (dont_touch) during the repair, which may then only size the patch's
       cells and buffer its nets.
     - frozen check (cells moved, cells resized)
   * - 27
     - The clock-leaf claim is unproven: eight new flops of one register
       would join one leaf.
     - All eight flops of the count sit together and take the nearest flop's
       leaf, about 27% more load on it.
     - low
     - At most two new flops join one leaf.
     - clock tree check of the ECO layouts (insertion, skew), sign-off clock
       slew
   * - 28
     - The sketch counts exactly two check-node units.
     - With three units (the count that the specification planned) unit 2's
       rows are never counted, and a codeword that did not converge could
       report 0.
     - low
     - The count sums over ``UNITS`` in a loop.
     - RTL review of the patch; the design is built with two units
   * - 29
     - The stage's candidate list left out every instance with a bus bit in
       its name, so no flop could be swapped.
     - The leakage figures were looked up by the timer's name and the
       instances by the database's, which escapes the brackets; the list
       held 2 of 527 SLVT and LVT flops at 1,125 MHz, and the reachable
       saving fell to 34% of the leakage.
     - high
     - Names are mapped between the two forms, and the first step stops if
       an SLVT or LVT instance has no leakage figure.
     - the first step's counts by threshold and reason (``leakage/1_start.log``)
   * - 30
     - ``make ECO=eco2 final`` would have run the functional ECO's patch,
       placement and routing on release 1.2's layout.
     - The ECO make rules took the start level, the patched sources and the
       steps from the functional ECO alone.
     - high
     - An ECO's settings name its kind, start level and source; the leakage
       kind starts from ECO 1's final database and sources and runs only
       its own steps.
     - ``make ECO=eco2 final`` of both grades
   * - 31
     - A swap lowers its input capacitance, so a short path beside it gains
       speed and can lose hold, with no swap on the path.
     - ``SDFHx1`` D at FF is 0.607 fF in RVT against 0.678 fF in SLVT; 2,207
       scan-input nets carry 5,658 candidate loads at 1,125 MHz, and the
       plan undid only swaps on the failing path. The hold bound had no
       figure.
     - medium
     - Hold is timed at FF in both modes after the swaps; an endpoint below
       its bound (17.4 ps, 10 ps plus the largest gap seen at FF, or its
       start slack) has swaps undone on its path, then beside it, then in
       its fan-in, round after round.
     - the stage's checks of both modes at FF; sign-off hold at FF
   * - 32
     - The plan promised port paths with exactly release 1.3's timing.
     - The port budgets count from the mean clock arrival, which swapped
       flops' clock pins move, and three nets driven from port cones have
       swapped loads.
     - low
     - The plan claims no exact equality; the views' checks and the
       integration tables give both releases' figures.
     - ``make views`` of both ECO 2 layouts, integration tables
   * - 33
     - DRC and LVS say nothing about the thresholds of neighbouring cells.
     - The deck's only threshold rule forbids overlapping threshold layers,
       which end at each cell's edge, and LVS compares cells by name.
     - low
     - The plan names the checks that do cover the swaps: the stage's DEF
       comparison, the frozen check, the GDS cell check and the SLVT share.
     - ``eco/unchanged.py`` in the stage, sign-off frozen and drc
   * - 34
     - The undo rule could not finish at SS: endpoints stayed below their
       bound with both of their leaves back on SLVT.
     - An LVT leaf has a lower input capacitance, so swapped siblings speed
       the shared branch and a leaf that was taken back clocks earlier than
       at the start (``stage_b_best[232]`` 43.83 to 43.31 ps against a bound
       of 43.78 ps). After five rounds 32 / 94 endpoints were left with
       nothing to take back, on the flow's extraction.
     - high
     - Where neither end's leaf is swapped, the swapped siblings on either
       end's branch net are taken back. The stage times with the sign-off
       command's parasitics and bounds at each grade's target plus 1 ps, so
       endpoints no longer start below a bound that forbids any loss.
     - the stage's checks and rounds at both grades; sign-off setup at SS
   * - 35
     - The plan swapped all leaves "in one step" and gave the leakage for
       every leaf kept.
     - A trial of the checks took back 137 / 151 leaves, keeping 139 / 171
       of 159 / 199 uW of saving.
     - high
     - The plan gives the estimate with leaves taken back (about 0.45 /
       0.54 mW); the record gives the stage's own count and the power
       check's figure.
     - the power check on the final layouts of both grades
   * - 36
     - 400 / 650 flops hang directly on clock gates and have no leaf; the
       plan's account of the skew put the SRAM pins first.
     - Those flops are the earliest sinks at SS (266.7 ps at 1,125 MHz,
       ahead of the SRAM pins at 268.7 ps), and paths between them and
       leaf-clocked flops move by the whole added delay.
     - low
     - The plan names them; the checks time their paths like any other.
     - the stage's checks; the project's clock check
   * - 37
     - The ring inputs' hold loss was given as 1 to 2 ps, and the hand-off
       models already give the ring inputs less than 10 ps of hold at FF.
     - The input delays count from the mean arrival, which moves too
       (0.67 to 0.78 ps measured); release 1.4's models read 9.6 / 3.6 ps
       where flat timing reads 15.0 / 14.0 ps.
     - medium
     - The plan gives the measured loss and the models' margin, which this
       release does not change; the margin stays an open item of the
       hand-off models.
     - ``make views`` of both ECO 3 layouts; the stage's FF checks
   * - 38
     - The shift mode's capture cycle is untimed for hold between ``ring_clk``
       and ``clk`` registers, which share the test clock there.
     - The constraints keep the hold false path between the clocks in that
       mode; data from ``u_ring.u_fifo.entries[0][6]`` reaches
       ``u_ring.u_regs.entry[6]`` 61 ps before its clock edge at FF.
     - medium
     - Not fixed in this release, which changes no constraint; the swap
       moves it by up to 3 ps. It is listed as an open item of the test mode.
     - none; open
   * - 39
     - The clock gates' enable paths were left out of the setup section.
     - The gates do not move and the launching leaves do: all 180 enable
       paths lose 4.7 to 11.1 ps at SS (worst 62.1 to 57.4 ps).
     - low
     - The plan names them; the launch-first undo rule covers them.
     - the stage's SS checks
   * - 40
     - Figures in the plan that the survey contradicts: the ring leaf
       counts, a hold entry, and the set of buffers in the frozen probe.
     - The ring leaves are 14 / 15; "all but roots to LVT" reads +12.7 ps
       of hold; the probe's 843 buffers are named ``clkbuf_leaf_*`` and 52
       of them are branches, while 56 leaves carry other names.
     - low
     - Figures corrected; leaves are found by the tree walk, never by name.
     - ``eco/clock_swaps.py`` in the stage
   * - 41
     - The plan's counts and goal ceilings were those of a first trial, and the
       stage's own comparison failed: the router changed the wires of nets
       that the plan never lists.
     - In a development run with 182 hold cells on 72 pins, 2,267 cells were
       added (ceiling 2,400), 75 start nets were rerouted, and the wires of
       ``_027829_``, ``net4407`` and ``net8227`` changed beside the new
       chains.
     - high
     - The plan gives the stage's figures of both grades and ceilings from
       them. The stage lists every other net whose wires the router moves and
       allows at most 10, with their pins unchanged (1 / 5 in the final
       layouts). Every other net's wires unchanged is not met and stays an
       open item (Frozen items and goals).
     - the stage's comparison (``eco/spare_compare.py``) and its bad inputs;
       sign-off's frozen and goals
   * - 42
     - The sign-off configurations kept V5 to M9 frozen, but the split nets
       are routed on M2 to M7.
     - In the development run 64 new or rerouted nets carry M6 wires and
       vias and 7 carry M7 (``_001199_``, ``_001220_``).
     - high
     - Only V7, M8, V8 and M9 are kept, which carry the power grid alone; the
       reason says so.
     - sign-off's frozen item at both grades
   * - 43
     - At 1,250 MHz the planner never ended, and then missed the planned reach
       of 28 um.
     - 105 groups were added beside ``_108099_``, which stayed at 30.0 um;
       with the loop stopped, ``_121365_`` stays 29.6 um from its nearest
       complete group.
     - high
     - A group that finds no room beside its cell ends the loop with a line
       in the log; repair groups take each member's place from the cell
       rather than from the first member. The figures of both grades are in
       the plan. The spare check judges the reach of 30 um.
     - ``make GRADE=1250 ECO=eco4 check-spares``
   * - 44
     - A two-gate fix at the farthest point was said to add about 15 ps.
     - From the SS Liberty and the kit's M2 resistance and capacitance, a
       ``NAND2xp5`` driving 55 um of M2 adds about 97 ps; out and back from
       27.5 um adds about 100 ps, plus 13 ps of the wire's own delay. The
       1,250 MHz grade's worst setup at sign-off is +43.4 ps.
     - high
     - The plan gives about 100 ps and says that a fix near paths with less
       slack takes a nearer group or a buffered wire.
     - the calculation above; a later fix's plan times its own wires
   * - 45
     - The chains were sized to 16 ps on the flow's estimate, leaving 6 ps
       for extraction.
     - The development run's final check read +9.0 ps at
       ``u_ring.u_regs.entry[4]`` at FF in the test mode; the estimate was
       7 to 9 ps high on some pins at both grades.
     - high
     - The chains are sized to 32 ps on the estimate: a target of 24 ps still
       read +9.8 ps at 1,250 MHz, 14 ps below the estimate. The stage's
       final check fails below 10 ps on the sign-off command's parasitics.
       With the hold cells placed within 12 um of their pins it reads
       +44.7 / +29.8 ps.
     - the stage's final FF check; sign-off hold in the test mode
   * - 46
     - The plan said every 45 um region holds at least four complete groups.
     - Near the core's south-west corner only 2 groups (1,125 MHz) and 1
       group (1,250 MHz) lie within 45 um: 28 or 14 gates and 4 or 2 flops.
     - medium
     - The planner adds groups until every point of the rows has four
       complete groups (56 gates, 8 flops) within 45 um, and the spare check
       fails below 8 flops.
     - ``make ECO=eco4 check-spares``, its bad input
   * - 47
     - The leaves' load was given as 8 to 13 fF.
     - On the sign-off parasitics at TT the 843 leaves carry 2.2 to 40.4 fF
       (median 15.8) and up to 60 sinks. The worst leaf in reach of a spare
       flop, ``clknet_leaf_8__023290_`` (57 sinks, 40.3 fF, 52.4 ps at TT),
       would reach about 58 to 59 ps of sink slew with 30 um of new wire.
     - low
     - Figures corrected. A spare flop that joins a ``clk`` leaf must lie
       within 10 um of the leaf's wires, or the fix rebuffers the leaf.
     - none; a rule for the next release's fix
   * - 48
     - A spare flop that a fix uses cannot fail the scan check, which counts
       only scan flops.
     - ``scripts/check_scan.py`` compares the ``SDF`` flops with the chain
       list and ignores ``DFFHQNx1``.
     - low
     - The scan check fails on any non-scan flop that drives a net, so a fix
       that uses a spare flop must list it.
     - ``make ECO=eco4 check-spare-stage-faults`` (a spare flop driving a net)
   * - 49
     - The chains' cost to the crossings' maximum delay was an estimate.
     - In the functional mode at SS the ring-to-core slack falls from 629.3 to
       199.1 ps in the development run, about 430 ps.
     - low
     - The plan gives the measured figures of both grades.
     - the stage's SS sessions; sign-off's path delay check
   * - 50
     - The share of 1%, the reach of 30 um and the tie-off rule were called
       the specification's.
     - The requirements give none of them.
     - low
     - They are release 1.6's targets and are named so.
     - the spare check
   * - 51
     - The plan said ``scan_en``'s timing is release 1.5's.
     - ``scan_en`` counts from the ``clk`` arrival, so at the ``ring_clk``
       enable pins its hold now carries the 35 ps between the clocks; it
       reads +232.7 ps.
     - low
     - The plan says so.
     - ``make ECO=eco4 report-scan-enable``
   * - 52
     - Hold cells kept to rows with no M2 wire lay up to 48 um from their
       pins, and the stage did not judge slew.
     - Sign-off's electrical check failed on the development layout at
       1,125 MHz: ``ring_hold_72_1/A`` at 337.8 ps of slew at SS (limit
       320 ps), driven by the synchronizer's ``INVxp33`` over 32 um.
     - high
     - Hold cells take their places first, within 12 um of the pin's cell
       (6.1 / 5.9 um at most), and the stage's SS session fails on any pin
       over its slew or load limit.
     - the stage's SS session; sign-off's electrical check
   * - 53
     - A ring reset that ends inside back-to-back traffic: ``CONTROL`` holds
       0x00000700, the last edge in reset carries a write header for a node
       further along, and a read follows its payload.
     - The node framed flits by position and the reset cleared the framing,
       so it took the payload 0x00400000 as a hop-0 write of ``CONTROL``
       (enable 1, limit 0) and the read's header as its data; the read never
       left, and every later flit stayed one place off.
     - high
     - Release 1.7 keeps the framing through the reset and drops a payload
       whose header arrived in reset (Plan, Ring framing through a ring
       reset), as a metal-only change with four spare cells.
     - the framing steps of the ``ring_reset`` run; ``make ECO=eco5
       check-metal-faults``; sign-off's equivalence of ECO 5
