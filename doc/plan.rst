Ezhou-LDPC specification
========================

Ezhou-LDPC decodes a quasi-cyclic LDPC code over GF(16) with 2,048 symbols
and 192 checks (rate 0.906) by layered trellis EMS in the delta domain. It is
one flat ASAP7 macro clocked at 1,125 MHz. A codeword arrives as 1,024 beats
of soft symbol lists on a 128-bit AXI4-Stream, is decoded in place in eight
posterior banks by two check-node units, and leaves as 128 beats of hard
decisions and one status beat on a 64-bit AXI4-Stream. Registers and the code
table are reached over a 100 MHz register ring. An SSD controller carries
four identical instances, so the macro has no instance-specific pins.

The chapters of this specification are:

* Decoding algorithm: the bit-exact arithmetic.
* Microarchitecture: units, bank mapping, edge timing and stalls.
* Interface: ports, streams, ring, registers and resets.
* Reference model: the model, the reference table and the test vectors.
* Verification: the testbench runs and what each covers.
* Design review: faults found in the plan and what covers them.
* Integration notes: what the top level must provide.

Sizes
-----

======================  =========================================  =========
item                    derivation                                 value
======================  =========================================  =========
edges per iteration     192 rows x 32 edges                        6,144
cycles per iteration    3 layers x 32 groups x 32, plus 3 drains   about 3,231
iteration target        6,930 / N                                  3,465
posterior banks         2,048 symbols / 8 banks                    256 words
check-sum words         192 rows                                   256 words
code table              96 entries x 10 bits                       960 flops
SRAM area               8 x 702.2 + 2 x 1,404.5 um2                8,427 um2
======================  =========================================  =========

Clocks and timing budgets
-------------------------

``clk`` has a period of 889 ps. With 30 ps of setup uncertainty and 5% OCV,
about 810 ps remain for a register-to-register path at SS 0.63 V 100 C, which
is about 14 gate levels. The SRAM read (218 ps from clock to output in the
typical view, 240 ps derated by 10%) fits one cycle with a wrapper register
on each side.

The input stream's 355 ps of input delay leaves about 450 ps from the port
to the first register, and the output stream's 400 ps of output delay leaves
about 400 ps from the last register to the port, both counted from the mean
clock arrival at the registers. Every stream port therefore meets a register
next to its pin, and these registers must sit within the sign-off port-skew
window of the mean arrival.

``ring_clk`` has a period of 10 ns, and its ports have 5 ns budgets. The two
clocks are asynchronous. Every crossing goes through a two-flop synchronizer
or is qualified by one, and its path is bounded by a maximum delay of 889 ps
that ignores clock latency.

Floorplan
---------

The floorplan follows the data flow from the north edge, where both streams
sit, to the check-node units in the south half. The outline is a rectangle
1.4 times as wide as tall, sized once for 54% starting utilization of the
frozen netlist's standard cells and macros over the core. It is a fixed
figure from then on, and a later synthesis only changes how full the core
starts.

* The eight banks form a row along the north edge in four mirrored pairs,
  with the pins of each pair facing a shared channel.
* The bank crossbar is a band under the bank row. The loader sits under the
  ``s_axis_`` pins in the north-west half, and the output unit under the
  ``m_axis_`` pins in the north-east half.
* The two check-sum SRAMs face each other across one pin channel at the
  south-east corner.
* The check-node units stand side by side to the west of the check-sum
  SRAMs, below the crossbar. No fence holds them, so the placer chooses
  which of the two lies to the west.
* The ring node and the layer scheduler sit on the west side, between the
  ``ring_`` and ``status_`` pins and the units.
* ``clk`` enters at the south-west corner, ``ring_clk`` on the west edge, and
  the scan ports on the south edge.

Clock tree
----------

The core tree runs from the south-west pin on a trunk of wide buffers on the
upper layers to the middle of the die, and then as a balanced tree to the
clock gates and the leaves. Insertion delay must stay within 350 ps and
skew within 80 ps over every register and SRAM clock pin at SS.

The SRAM view asks 50 ps of hold on every input, so each SRAM clock pin hangs
on the register tree below its unit's clock gate, on a branch of two or
three buffers from the tap whose arrival comes nearest to one buffer stage
(40 ps) ahead of its wrapper registers. The earliest tap under a gate is the
first buffer below it. The crossbar's gate stands in the crossbar band, 60
to 150 um from the bank clock pins, and a branch over that distance takes
as long at SS as the tree below the gate, so the banks are clocked with
their registers rather than ahead of them: the far banks up to about 30 ps
later and the check-sum pair, near its gate, about 10 ps earlier. Hold
buffers in front of the SRAM inputs make up the rest of the 50 ps. A copy of
the unit gate beside each SRAM, fed from the tree above the gate, does not
reach a full stage either, because that part of the tree stands near the
middle of the die, 120 to 235 um from the SRAMs (run 7). The lead that each
layout reaches is reported by ``make report-sram`` and recorded with its
run.

Scan
----

Every register is a scan flop (ASAP7's ``SDFHx1``, which has only an
inverting output), in 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]``: chains 0 to 14 on ``clk``, 1,479 or 1,480 flops each,
and chain 15 on ``ring_clk`` with the 231 flops of the ring domain. A
synchronizer's first stage is followed in its chain by its own second stage,
which shifts from its data input, so the first stage feeds nothing else, and
no chain ends on a first stage. The test clock is 100 MHz on both clock
pins.

Chain order
~~~~~~~~~~~

A shift path has no logic: the flop's clock to output at FF (about 41 ps)
must cover the scan input's hold check (about 11 ps), the hold uncertainty
(10 ps), the repair margin (10 ps, below) and whatever the launching and the
capturing clock paths do not share, with 5% of derate on each side. Two
flops on one leaf net share their whole clock path. Two flops under
different clock-gate branches share only the trunk, and the 10% derate on
the rest (about 150 ps at FF) alone costs some 15 ps, so a chain stitched by
location needs a hold buffer at almost every link between leaves. Release
1.1 stitched by location and had 8,261 (1,125 MHz) and 7,458 (1,250 MHz)
hold buffers on shift paths, 85% of all hold buffers.

The chains are therefore ordered along the built clock tree. Once the tree
is built, and before hold is repaired, ``flow/scan_order.tcl`` walks each
clock's tree depth first from its port. The flops of one leaf net follow
each other; the walk takes the branches of each net nearest first from where
the chain stands, so it passes a clock gate's whole subtree before it leaves
it, and flops that share a gate, and then a leaf buffer, follow each other.
Within a leaf the flops are taken nearest first and the path is then
shortened by reversing stretches of it (2-opt). The walk of the core domain
is cut into the 15 chains at equal lengths (within one flop), the walk of
the ring domain is chain 15, and synchronizer pairs are never split. The
chains are first stitched by location after the first global placement, so
that placement sees scan wires of the right length, and are rewired by the
reordering; buffers that fed only old scan inputs are removed.

Reordering after the tree, as an edit of the placed database, was chosen over
stitching by clock-gate net before the tree: before the tree, flops of one
gate are known but not their leaf, and in release 1.1's tree a large gate's
flops hung on up to 88 leaves, so a gate-ordered chain still crosses leaves
at arbitrary places. After the tree every link but about one a leaf (887 of
22,406 in run 22 at 1,125 MHz) joins flops on one leaf net, and the links
between leaves join neighbours in the tree.
Chain membership then follows the tree and not the die's slabs: the wire
between flops is 6 to 7% longer than a location stitch's, and 11 to 13% with
the links to the ports, since the chains no longer start and end at the south
edge (runs 22 and 23).

Hold repair margin
~~~~~~~~~~~~~~~~~~

Hold is repaired behind the tree and on the routed layout to 10 ps of slack
beyond the 10 ps hold uncertainty (``HOLD_SLACK_MARGIN``, and the routed
ECO's margin). The margin covers:

* the router's extraction against sign-off's: sign-off read worst hold at
  FF 0.1 ps (1,125 MHz) and 1.5 ps (1,250 MHz) worse than the flow's final
  extraction in release 1.1, and
* the top level's flat timing at the ports: the delivered timing models read
  hold at FF up to 9.86 ps worse than the flat layout at the input stream
  (Integration notes, Timing models), and a top balanced to them keeps that
  margin only if the block has it.

Each class keeps the same 10 ps. Shift, SRAM-input and internal functional
paths are not seen by the top's port timing, but the release's hold target
(at least +10 ps at FF in sign-off) applies to every path, and the repairs'
own overshoot (2 to 3 ps) covers the 1.5 ps of extraction.

Where a path still needs delay, hold repair may use ``HB4xp67`` in RVT beside
the buffers: of the kit's buffers and hold cells it gives the most delay per
area at FF (41.5 ps for 0.102 um2 into 1 fF, against 17.0 ps for 0.073 um2
of ``BUFx2`` and 15.1 ps for 0.058 um2 of ``HB1xp67``). The platform bars
all ``xp`` cells, so only this one is freed: for the repair behind the tree
and for the hold repair of the routed ECO. In runs 22 and 23 every
``HB4xp67`` in the layout (141 and 200) is a hold cell; setup repair took
none.

Scan enable
~~~~~~~~~~~

``scan_en`` reaches the scan-enable pin of every flop and of every clock gate
(22,422 flops and 180 gates). After global placement ``flow/scan_enable.tcl``
builds its tree: the enable pins are split in halves across their longer side
until each group fits one ``BUFx4f`` (40 pins), and the groups are joined by
further levels of 16. The tester drives ``scan_en`` against the test clock
with the specification's 5 ns input budget: it falls after the last shift
edge and must settle at every enable pin before the capture edge, and rises
after it before the next shift. The test mode of sign-off times it so, at
100 MHz from the port with 5 ns of input delay counted from the mean clock
arrival, to every enable pin of both domains; the functional mode holds it
at 0. The layout times it against the core clock within one core period,
stricter than the test mode, so that repair keeps the tree fast and within
the slew limits at SS, and repairs its hold as the test mode checks it.
``make report-scan-enable`` gives the worst path, slew and fanout at SS and
FF from sign-off's parasitics.

Power
-----

Signals route on M2 to M7, and M8 and M9 carry only power. The grid has M1
and M2 rails under the cell rows, M5 and M6 straps every 5.4 um, M7 straps
every 10.8 um so that each 16.7 um wide SRAM has a pair over it, and an M8 and
M9 mesh of 1.8 um straps every 10 um per rail. The SRAM grid joins the macros'
M4 supply pins with M5 straps every 2.16 um and M6 straps every 2.7 um, tied
up to M7. Static IR drop must stay within 3% on each rail, with 2.0 mW on each
bank and 3.5 mW on each check-sum SRAM.

The drop is judged with the supply fed at modelled flip-chip bumps. Each
rail's bumps lie on a 50 x 50 um grid on that rail's own M9 straps, and the
two rails form a checkerboard, offset by half a pitch in both directions
(VDD 5 x 3 bumps, VSS 4 x 4 on the 235.5 x 168.2 um die). A bump stands for a
16 um pad and is fed at the two points where the M8 straps of its rail cross
its M9 strap. ``flow/bumps.py`` places them from the final layout.

Every unit has its own clock gate, so an idle decoder runs only the clock to
the gates, the register ring and the core registers. It enables no SRAM: a
macro's enable is raised only for a read or a write that a codeword needs.

A codeword decoded in I iterations enables the SRAMs for exactly
8 x (512 + 1,536 I) + 2 x (384 I - 192 + N) cycles. Each bank holds 256
symbols: it writes each once when the codeword is loaded, reads and writes
each once in each of the three layers of an iteration, and reads each once for
the output. Each check-sum row is written once an iteration and read in every
iteration after the first, and the last group of an iteration reads ahead the
N rows of the next iteration's first group, which a codeword that stops does
not use. Each check-sum access enables both macros.

Floorplan figures
-----------------

======================  ======================================  ============
item                    derivation                              value
======================  ======================================  ============
standard cells          synthesis of the RTL frozen at ecda317  12,439 um2
SRAMs                   8 x 702.2 + 2 x 1,404.5                 8,427 um2
core                    (12,439 + 8,427) / 0.54 at 1.4 : 1,     232.47 x 166.05 um
                        rounded to 615 rows of 0.27 um and
                        4,305 sites of 0.054 um
die                     core with 1.512 um (28 sites) east and  235.494 x 168.210 um,
                        west and 1.08 um (4 rows) north and     39,612 um2
                        south
bank row                8 x 16.72 um wide, 42 um tall, pairs    north edge
                        facing channels of about 17 um
check-sum pair          2 x 16.72 um wide, 84 um tall           south-east corner
======================  ======================================  ============

Speed grade 1,250 MHz
---------------------

The faster bin of the controller runs ``clk`` at 1,250 MHz, a period of
800 ps. The grade is built from the same RTL, in the same outline, with the
same pins and the same SRAM placement as release 1.0, and is signed off at
the same corners, margins and port budgets. Only two figures of the
constraints change: the core period, and with it the bound on every clock
crossing and reset path, which is one core period (longest maximum delay
800 ps). Both come from one variable, ``EZHOU_CORE_PERIOD_PS``, which the
grade's sign-off configuration sets in each mode and ``make GRADE=1250``
exports to the flow; without it the constraints give release 1.0's 889 ps.

Period budget at SS 0.63 V 100 C:

==========================================  ======================  ========
item                                        derivation              value
==========================================  ======================  ========
period                                      1 / 1,250 MHz           800 ps
register to register, after uncertainty     800 - 30                770 ps
  less 5% late derate on cells and wires    770 / 1.05              733 ps
  gate levels at about 58 ps each           733 / 58                12 to 13
input stream, port to first register        800 - 355 - 30,         395 ps
                                            / 1.05
output stream, last register to port        800 - 400 - 30,         352 ps
                                            / 1.05
SRAM read, clock to output                  218 ps typical,         240 ps
                                            + 10% derate
crossing and reset bound                    one core period         800 ps
==========================================  ======================  ========

Release 1.0 gives 818 ps to the same register-to-register path, so the
grade has 85 ps (10%) less, about one and a half gate levels. The deepest
cones of 1.0 are the check-node unit's backward-sweep rank compare and the
search's minimum trees, at 14 to 16 levels with under 5 ps of wire, so the
grade is closed on those cones: synthesis is run against the 800 ps clock
so that it maps them for the shorter period, and the timing repairs after
placement, after the clock tree and on the routed layout work against it
too. Lower threshold voltage on those cones, sizing, fences for the units
and useful skew remain in reserve; the run index says which a run used.
The stream ports keep a register next to each pin, which leaves the port
budgets above with several gate levels to spare, and the SRAM read still
fits one cycle between its wrapper registers.

The grade keeps every other target of release 1.0: scan shift at 100 MHz in
16 chains, insertion delay within 350 ps and skew within 80 ps at SS with the
SRAM clock pins, SLVT at most 32% of cells, at least 85% of flops gated, IR
drop within 3% a rail, idle power at most 15% and partial load at most 40%
of full load, M8 and M9 for power only, and the die of 39,612 um2. Its runs
are listed in the run index with their grade, and its layout settings
beyond release 1.0's are in ``flow/grade_1250.mk``.

Functional ECO 1: failed check rows (release 1.3)
-------------------------------------------------

Release 1.3 reports, in bits 39:32 of the status word, the number of check
rows whose parity check failed in the last iteration of the codeword
(Interface, Output stream). The change is made as an ECO on release 1.2's
routed databases of both grades: the RTL, bench, cases, constraints and flow
of release 1.2 stay as they are, and the change is a set of patches under
``eco/eco1`` that make applies to a copy under ``build/eco1``. This section
was reviewed before the patch was written, and the design review's rows 22
to 28 give what the review changed.

Registers
~~~~~~~~~

==============================================  =====  ==================================================
register                                        bits   function
==============================================  =====  ==================================================
``u_core.u_scheduler.failed_rows``              8      added, on the scheduler's gated clock. Cleared by
                                                       reset, at ``decode_start`` and at each decision
                                                       that starts another iteration
                                                       (``decision & ~stop``), the window of
                                                       ``parity_clean``; otherwise adds the units'
                                                       ``parity_valid & ~parity_ok`` pulses (0 to 2 a
                                                       cycle, summed over ``UNITS``).
``u_core.u_output.fifo_data`` bits 32 to 39     32     changed: the status beat's push data carries
of each of the four entries                            ``failed_rows``, or 0 when ``output_frame_error``
                                                       is set, where it carried 0. Data beats are
                                                       unchanged.
==============================================  =====  ==================================================

No other register, output or clock gate changes. The count is zero exactly
when ``parity_clean`` is set, because both use one window, so a converged
codeword reports 0. A row's ``parity_valid`` pulse comes one cycle after its
last edge is read, and the termination decision waits for every write of
the layer (``drain_done``), so no pulse of an iteration arrives after the
decision that ends it and none of the next iteration before it. The count
needs no copy in the output unit: the scheduler's clock stops after the
stop, the count holds, and the next ``decode_start`` comes only after the
codeword's status beat has been taken, so the FIFO's status beat carries the
codeword's own count even with the output held off. A malformed frame is not
decoded, so the count still holds the previous codeword's and the status
word masks it with the frame error. The count is reset synchronously with
the core, as the scheduler's other control registers are.

Size
~~~~

A synthesis of the changed RTL with release 1.2's synthesis script is
compared register by register with release 1.2's synthesized netlist by
``eco/netlist_patch.py``: each register's next-state function is simulated
on 65,536 random states of the cone boundary (register, SRAM and clock-gate
outputs and ports, named alike in both netlists and in the layout). It finds
exactly the 8 added and 32 changed registers above, and no changed output
or clock, at both grades. The cones of those registers in the new netlist
hold 124 gates at 1,125 MHz and 126 at 1,250 MHz, 132 and 134 cells with
the flops, about 0.15% of the placed cells; buffers of the new netlist are left out, since the layout's
repair buffers where the loads need it. The old next-state gates of the 32
changed flops that feed nothing else are removed: 64 cells in release 1.2's
1,125 MHz layout and 65 in its 1,250 MHz layout. Where a figure of a table
below has two values, the first is the 1,125 MHz grade's.

Placement, scan and clock
~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell of release 1.2's layout keeps its place and master, except the
removed dead gates. Each new cell is put at the mean of the pins it connects
to on nets of up to 12 pins, and each new flop is also pulled toward the
flops of its clock gate; the result lies between the scheduler, the two
check-node units (whose ``parity_ok`` and ``parity_valid`` feed the count,
55 to 95 um away) and the output unit. The new cells are legalized with every
start cell locked. Filler cells are taken out and put back, which the frozen
comparison does not count.

Each new flop is a scan flop (``SDFHx1`` of the synthesized flop's
threshold), with its scan enable on the ``scan_en`` net of the flop it
follows. It is stitched into the core chain whose nearest link is nearest
to it, among the chains that stay within 2 flops of the shortest chain, at a
link where the flop's output is the next flop's scan input (never inside a
synchronizer pair). The chain list (``cts/chains.txt`` of the ECO build) is
written again.

A new flop takes its clock from the leaf net of the scheduler's gate
(``u_core.u_scheduler.u_unit_gate``, as the new netlist clocks it) that
serves the nearest flop under that gate, at most two new flops a leaf. No
clock gate and no clock buffer is added.

Routing and repair
~~~~~~~~~~~~~~~~~~

Global routing is incremental: wires are destroyed only on nets whose pins
changed (new nets, nets with a new or removed load, the rewired scan
inputs and the clock leaves). Detailed routing follows. The repair then
holds every start cell and every net that the patch did not touch, and
repairs design rules, hold to 10 ps and setup to the ECO's own margin: the
setup target below less the smallest gap seen between sign-off and the
flow's extraction (8.6 ps), that is 39 ps at 1,125 MHz and 31 ps at
1,250 MHz (``eco/eco1/settings.mk``). What the repair changed is routed
again, antennas are checked, fill is put back, and the stock flow's final
report and GDS steps follow. A database is saved after each step.

Frozen items and targets
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration of each grade compares the final layout
with release 1.2's final layout of that grade and keeps ports, pins, pin
order, outline, placement, clock tree and logic. Its exceptions name only
the patch's cells and registers: the 40 registers above for logic, the 8
added flops for the clock tree, and the removed dead gates for placement.

==========================  ==============================================  ============
target                      derivation                                      value
==========================  ==============================================  ============
cells moved                 every start cell locked                         0
cells added                 the estimate, 132 / 134 cells, + 50%            at most 198 /
                                                                            201
cells removed               the dead gates, 64 / 65, + 50%                  at most 96 /
                                                                            97
nets rerouted               new nets (about 130), nets with a changed load  at most 600
                            or driver (about 100), scan (16) and clock
                            (4), about 250; twice that for the router's
                            rip-up of neighbours
setup at SS                 release 1.2's sign-off less 5 ps                +47.4 /
                                                                            +38.8 ps
hold at FF, both modes      release 1.2's target                            +10 ps
insertion, skew at SS       the specification's                             350, 80 ps
chains                      every flop, core chains within 2 flops          16 chains
==========================  ==============================================  ============

Every other target of the specification is measured again on the ECO
layouts with the patched bench.

Leakage recovery (release 1.4)
-------------------------------

Release 1.4 lowers the standard-cell leakage of release 1.3's routed layouts
of both grades by swapping cells with setup slack to spare to a
higher-threshold twin in place. The kit's RVT, LVT and SLVT cells of one name
share one footprint and one pin geometry, so a swap moves no cell and changes
no wire: only the cell's master, and so its delay, pin capacitance, leakage
and implant layers, change. Function, RTL, bench and cases are release 1.3's
(the ECO 1 patches), and so is the design description. The stage is ECO 2
(``make ECO=eco2 final``, ``GRADE=1250`` too), on the grade's ECO 1 final
database; its settings (``eco/eco2/settings.mk``) name ECO 1 as the start
level and as the source of the patched RTL, so no patch, placement or
routing step runs. This section was reviewed before the stage was first
built, and the design review's rows 29 to 33 give what the review changed. Where a figure below has two values, the first is the 1,125 MHz
grade's.

Leakage and slack of release 1.3's layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/leakage_report.tcl`` times release 1.3's final databases at SS in the
functional mode and reports each instance's leakage (state-dependent
Liberty leakage at the timer's default input probabilities) and the worst
setup slack at its outputs. It was run with the flow's extraction and with
sign-off's SS parasitics of the same layouts (runs 30 and 32). Its
standard-cell total, 0.677 / 0.802 mW, is below the power check's 0.755 /
0.902 mW, which takes the states from the patched bench's workload; the
split below is the default activity's.

=====================  =====  =================  =================
group                  Vt     cells              leakage at SS, mW
=====================  =====  =================  =================
clock tree buffers     SLVT   1,041 / 908        0.245 / 0.293
clock gates            RVT    180 / 180          0.001 / 0.001
flops                  SLVT   172 / 237          0.033 / 0.044
flops                  LVT    357 / 393          0.009 / 0.010
flops                  RVT    21,901 / 21,800    0.084 / 0.084
logic                  SLVT   4,485 / 5,545      0.186 / 0.232
logic                  LVT    9,357 / 12,320     0.065 / 0.086
logic                  RVT    45,963 / 42,627    0.048 / 0.045
hold buffers           RVT    1,471 / 1,569      0.002 / 0.002
scan_en tree           all    1,085 / 1,025      0.003 / 0.005
tie                    LVT    56 / 56            0.000
tap, fill, decap       all    not in netlist     no leakage in the
                                                 Liberty; not counted
=====================  =====  =================  =================

Logic means every other cell: synthesized gates and the flow's repair
buffers and inverters. The clock tree alone is 36% of the leakage and stays
as it is. RVT is the kit's highest threshold, so only SLVT and LVT cells
can be swapped. SLVT logic and flops have 40 to 300 ps of setup slack
through them on sign-off's parasitics (most between 60 and 150 ps), LVT
cells 40 to 200 ps; none has less than 40 ps.

If every SLVT and LVT flop and logic cell became RVT, the leakage at the
default activity would fall by about 0.275 / 0.352 mW, 41% / 44%. The
target, 30% below release 1.3's on the power check, needs about 74% / 69%
of that, since the clock tree's share cannot move. SLVT to LVT keeps most
of an SLVT cell's saving (about 6 against 40 times RVT's leakage) for a
smaller delay, so SLVT cells go to LVT first, and then as many LVT cells
(the former SLVT ones among them) as slack allows go to RVT.

Which cells may be swapped
~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidates are the SLVT and LVT flops and logic cells, except:

- clock tree buffers, clock gates and every cell that drives a clock net,
  so that insertion, skew and the clock tree check stay as they are;
- the ``scan_en`` tree, so that the scan-enable report and its budget do not
  move;
- cells in a port's cone: every cell between an input port (other than the
  clocks and ``scan_en``) and the first register or SRAM, and between the
  last register or SRAM and an output port, those registers included. The
  port budgets and the hand-off timing models then keep release 1.3's
  arcs, and the ports' paths keep their timing exactly;
- cells in an SRAM's cone (between an SRAM output and the first register,
  between the last register and an SRAM input, those registers included),
  since the SRAM's views are typical only and the paths through its pins are
  estimates;
- hold buffers, tie, tap, fill and decap cells, which are RVT or have no
  leakage to speak of, and fill stays as it is.

The stage's first step lists every SLVT and LVT instance with its leakage
and the reason it is kept or its candidacy, and stops if one has no leakage
figure, so that no cell drops out of the list unseen.

Swap order and timing of each swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage times the functional mode at SS with the full incremental timer:
after each batch every arrival, slew and load that the swaps change is
timed again, so the driver of a swapped cell sees the new input capacitance
and its other loads see the new slew. A higher threshold has a lower input
capacitance in this kit (``SDFHx1`` D at FF: 0.607 fF in RVT against
0.678 fF in SLVT), so a swap speeds its driver and the driver's other
loads: setup there can only gain, hold can lose. Two passes: SLVT to LVT,
then LVT to RVT. In each pass the candidates whose worst slack exceeds the
floor by 2 ps are taken in order of start leakage, largest first (with a
near-constant ratio between the thresholds this is the order of leakage
saved), in batches of at most 1,000. After each batch every endpoint that
fell below its bound (below) is traced back along its worst path, and on
each such path the batch's swap that saves least is undone, round after
round, until no endpoint is below its bound. A swap on the path is taken
first, then one beside it (a cell that shares a net with the path's cells,
such as a side load or a flop on the same clock leaf), then one in the
endpoint's fan-in. A cell is tried at most three times in a pass, and a
pass ends when a batch keeps less than 1% of its swaps.

Corners, modes and extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage extracts the start layout once with the flow's extraction (the
rules of the stock flow's final report), since no wire changes; the same
parasitics serve every session of the stage. Setup is timed at SS in the
functional mode during the swaps, and then at SS in the shift mode; hold is
timed at FF in both modes, each mode and corner in a session of its own.

The floor on the flow's extraction is each grade's sign-off target plus the
largest gap seen between sign-off and the flow's extraction, where the
flow reads better. On release 1.3's layouts, at every register and SRAM
endpoint, the flow's extraction read at most 6.8 ps better than sign-off's
parasitics at both grades (it reads worse at most endpoints, by 2.8 ps at
the median and up to 34 ps); the scan outputs read up to 13.5 ps better,
but their cones are not swapped. The floors are therefore 47.4 + 6.8 =
54.2 ps and 39.4 + 6.8 = 46.2 ps (``eco/eco2/settings.mk``). An endpoint's
bound is the floor, or its start slack where that is lower (the flow reads
release 1.3's worst paths at 39.0 / 32.5 ps, below the floors): such an
endpoint may not get worse at all.

Hold and the hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A higher threshold slows a cell, so a path through swapped cells gains hold
slack, and so does one launched by a swapped flop. Hold can still be lost
in three ways: a swapped capturing flop's hold time, a swapped load that
speeds the driver of a short path (2,207 scan-input nets of the 1,125 MHz
layout carry 5,658 candidate loads), and the clock leaf whose load a
swapped flop's clock pin changes (an RVT ``SDFHx1`` clock pin is 0.448 fF
against 0.476 fF in SLVT). After the swaps the stage times hold at FF in
both modes and setup at SS in both modes, each in a session of its own.
The hold bound is 10 ps plus the most that the flow's extraction read
better than sign-off's at a register endpoint at FF on release 1.3's
layouts (7.1 / 7.4 ps), so 17.4 ps, or the start slack where that is
lower. An endpoint below its bound has swaps undone as above: on its path,
then beside it (which takes in the side loads), then in its fan-in. The
checks run again after each round of undoing, since an undone swap raises
a pin capacitance again, and the stage fails if any endpoint is still below
its bound after five rounds.

The hand-off timing models are written from the final layout as before. No
cell in a port's cone is swapped, but the arcs need not equal release
1.3's to the fs: the port budgets count from the mean clock arrival, which
the flops' clock-pin loads move, and three nets driven from port cones have
swapped loads. The views' own checks compare the models with the layout,
and the integration notes give the figures of both releases.

Frozen items and targets
~~~~~~~~~~~~~~~~~~~~~~~~

The stage checks that no instance moved and no wire, via or special wire
changed against the start DEF, and that every changed master is the same
cell in another threshold (``eco/unchanged.py``). Fill is not touched, and
the GDS is merged again from the swapped database. The kit's DRC deck has
one threshold rule (threshold layers may not overlap), and each cell's
threshold layer ends at its edge, so abutting cells of different thresholds
are legal; LVS compares cells by name, pins and nets, not by threshold. The
swaps are therefore covered by the stage's comparison, sign-off's frozen
check (``cells_resized``), its cell check of the GDS and the SLVT share. The sign-off configuration
of each grade compares the final layout with the grade's ECO 1 final
layout and keeps ports, pins, pin order, outline, placement, clock tree and
logic, with the wires, vias and fill of every routing and via layer from M1
to M9; no exception is needed.

==========================  ==============================================  ============
target                      derivation                                      value
==========================  ==============================================  ============
cells added, removed,       a swap in place                                 0
moved; nets rerouted
cells resized               the SLVT and LVT candidates, about 14,000 /     at most the
                            18,000 of 14,371 / 18,495                       candidates
leakage, std cells, SS      release 1.3's less 30%, power check             0.528 /
                                                                            0.631 mW
setup at SS, both modes     release 1.3's sign-off less 5 ps                +47.4 /
                                                                            +39.4 ps
hold at FF, both modes      the specification's                             +10 ps
insertion, skew at SS       unchanged; the specification's                  350, 80 ps
SLVT share                  release 1.3's at most                           6.64 /
                                                                            7.79%
idle, partial load          the specification's                             15%, 40%
LEF                         release 1.0's                                   equal
==========================  ==============================================  ============

Clock tree leakage (release 1.5)
--------------------------------

Release 1.5 lowers the leakage of release 1.4's routed layouts of both
grades further, by swapping clock tree buffers in place to a
higher-threshold twin. Release 1.4 missed its leakage target (0.626 /
0.758 mW against at most 0.528 / 0.631 mW) because it kept the clock tree
as it was, and the tree is built from SLVT buffers only (the root and every
buffer in the tree builder's list are ``_SL``). The kit's SLVT, LVT and RVT
buffers of one name share one footprint and one pin geometry, so a swap
moves no cell and changes no wire, as in release 1.4. Function, RTL, bench,
cases and design description are release 1.3's. The stage is ECO 3 (``make
ECO=eco3 final``, ``GRADE=1250`` too), on the grade's ECO 2 final database;
its settings (``eco/eco3/settings.mk``) name ECO 2 as the start level and
ECO 1 as the source of the patched RTL and of the synthesized netlist that
is the equivalence reference. Where a figure has two values, the first is
the 1,125 MHz grade's. This section was written before the stage was
built; the design review's rows from 34 on give what its review changed.

The clock tree of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/clock_survey.tcl`` walks both trees from the ``clk`` and
``ring_clk`` ports through buffers and clock gates, classes each buffer,
and times it on release 1.4's final database with the flow's extraction
(the rules of the stock flow's final report), one corner a session, the
functional constraints, and leakage at the timer's default input
probabilities. With the swaps of a scenario applied, it times the tree
again (run 45 for 1,125 MHz, run 46 for 1,250 MHz; ``eco/clock_table.py``
writes the tables). Kinds:

- root: the buffer at each clock port;
- branch: a buffer that drives buffers or clock gates (the trunk and the
  branches between the root, the gates and the leaves);
- leaf: a buffer that drives flops only (no leaf drives a flop and a
  buffer, or a flop and a gate);
- SRAM branch: the two buffers in front of each SRAM's clock pin, which the
  tree's completion step hangs one stage up so that the SRAM is clocked
  with its wrapper's registers (``Clock tree`` above);
- clock gates: the 180 ``ICGx2`` cells, RVT already.

==================  =======================  ===========================
kind                buffers                  leakage at SS, default
                                             activity, uW
==================  =======================  ===========================
root                2 / 2                    0.6 / 0.6
branch              192 / 174                55.0 / 56.2
leaf, ``clk``       833 / 717                186.8 / 234.1
leaf, ``ring_clk``  14 / 15                  2.2 / 2.4
SRAM branch         20 / 20                  6.3 / 6.3
clock gates         180 / 180                0.9 / 0.9
==================  =======================  ===========================

The leaves are 75% / 79% of the buffers' leakage. Their delay and the slew
at their output, at their actual loads and input slews, mean / largest over
the buffers of each size (1,125 MHz; the 1,250 MHz grade's leaves are mostly
``BUFx12f`` and differ by under 2 ps):

========  =====  ===================  ===================  ===================  ====================
size      count  delay SS, ps         delay TT, ps         delay FF, ps         output slew, largest
                 SLVT / LVT / RVT     SLVT / LVT / RVT     SLVT / LVT / RVT     SS and TT, ps,
                                                                                SLVT / LVT / RVT
========  =====  ===================  ===================  ===================  ====================
BUFx4     271    42.8 / 52.5 / 69.5   31.3 / 36.9 / 46.5   24.6 / 28.0 / 33.7   SS 58.6 / 67.6 / 82.8;
                                                                                TT 41.9 / 46.7 / 54.6
BUFx8     325    34.2 / 41.4 / 54.4   25.3 / 29.7 / 37.2   20.3 / 22.9 / 27.4   SS 63.5 / 72.8 / 88.5;
                                                                                TT 46.3 / 51.3 / 59.5
BUFx12f   181    29.6 / 37.1 / 50.5   21.7 / 26.2 / 34.1   17.4 / 20.1 / 24.8   SS 45.9 / 51.8 / 62.0;
                                                                                TT 34.0 / 37.3 / 42.6
BUFx16f   56     21.5 / 24.5 / 32.4   15.9 / 17.7 / 22.3   12.9 / 14.0 / 16.6   SS 13.6 / 14.2 / 16.6;
                                                                                TT 10.0 / 10.3 / 11.5
========  =====  ===================  ===================  ===================  ====================

An LVT buffer leaks about a sixth of its SLVT twin, an RVT one about a
thirtieth. Moving a leaf from SLVT to LVT adds 3 to 10 ps at SS (mean 7),
2 to 6 ps at TT and 1 to 4 ps at FF; RVT adds about twice that. The
branches' buffers have the same delays for their sizes.

Which buffers are swapped
~~~~~~~~~~~~~~~~~~~~~~~~~

Every leaf buffer of both trees goes from SLVT to LVT, 847 / 732 buffers,
in one step, and the checks below then take back the leaves whose paths
need them. The alternatives were timed as scenarios on the same
databases (run 45, 1,125 MHz):

==========================  =========  =========  ==============  =================  ================  ================
scenario                    tree leak  insertion  skew at SS, ps  sink slew, ps      worst setup SS,   worst hold FF,
                            SS, uW     SS, ps                     SS / TT            ps (flow)         ps (flow)
==========================  =========  =========  ==============  =================  ================  ================
release 1.4                 251        302.7      36.1            65.7 / 49.4        +39.7             +12.8
leaves to LVT               92         312.4      45.7            74.6 / 54.0        +37.7             +12.7
leaves to RVT               66         327.8      61.1            90.0 / 61.8        +34.4             +12.1
all but roots to LVT        40         345.8      42.7            74.7 / 54.1        +22.8             +12.7
all to RVT                  6          434.5      60.3            90.0 / 61.9        -51.3             +6.3
==========================  =========  =========  ==============  =================  ================  ================

At 1,250 MHz, leaves to LVT take the tree's leakage from 300 to 100 uW, the
insertion from 296.8 to 304.7 ps, skew from 31.4 to 36.8 ps, sink slew at
TT from 52.4 to 57.9 ps on the flow's extraction, setup from +33.5 to +32.5
ps and hold at FF from +12.7 to +12.5 ps (run 46). (The flow's worst setup
endpoints read below sign-off's +52.4 / +43.4 ps; see the floor below.)

Why leaves, all of them, and LVT:

- Sibling leaves keep their relative arrival. Every leaf of a gate's
  subtree moves by its own added delay, 3 to 10 ps at SS, so two flops on
  sibling leaves move apart by at most the difference (about 7 ps at SS and
  3 ps at FF), where swapping one leaf and not its neighbour would move them
  apart by the whole added delay. The scenario moves worst hold at FF by
  0.1 / 0.2 ps. The worst endpoint hides how many endpoints move: on the
  flow's extraction 83 / 45 hold endpoints at FF and about 200 / 400 setup
  endpoints at SS lose some slack, and those already near their bound take
  leaves back.
- Flops that hang directly on a clock gate have no leaf and do not move:
  400 / 650 of them (at 1,125 MHz the code table's entries, each clocked by
  its entry gate). Paths between them and flops on a leaf move by the whole
  added delay, and the checks time them like any other path.
- RVT leaves would put the sinks' slew at TT over the sign-off command's
  60 ps (61.8 ps), and add twice the delay for a sixth more saving.
- Branches stay: they carry the SRAM branches and the gates with them, and
  swapping them too would take insertion to 345.8 ps (within 4 ps of the
  specification's 350 ps) and setup to +22.8 ps on the flow's extraction,
  for 52 uW more. The roots stay for the same reason.
- SRAM branches stay, so the SRAM clock pins keep their arrival (268.7 to
  288.7 / 268.1 to 292.6 ps at SS) and the wrappers' balance is only moved
  by the leaves of the wrapper registers.
- The clock gates are RVT already.

The leaves' saving at the default activity is 159 / 199 uW at SS. The
power check's workload activity weighs the tree higher than the default
(release 1.4's tree and gates, 0.252 mW at default activity, are 0.324 mW
there). With every leaf kept the leakage would be about 0.626 - 0.159 x
1.29 = 0.42 mW and 0.758 - 0.199 x 1.29 = 0.50 mW. With the 137 / 151
leaves that a trial of the checks on the flow's extraction took back, 139 /
171 uW of saving remain, about 0.45 / 0.54 mW, still within the targets of
0.528 and 0.631 mW. The data
path is not swapped again: release 1.4's masters stay, and only clock
leaves are candidates in any step of the stage.

Insertion, skew and the latency that the top level sees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion at SS grows by the latest leaf's added delay: 302.7 to 312.4 ps
and 296.8 to 304.7 ps on the flow's extraction, within 350 ps. Skew grows
to 45.7 / 36.8 ps, within 80 ps, because the earliest sinks do not move
(the flops on clock gates without a leaf, from 266.7 ps at 1,125 MHz, and
the SRAM clock pins, from 268.7 / 268.1 ps), and the latest flops move
most.
The mean register arrival that the port budgets and the hand-off views
count from moves by the mean leaf delay added, about +7 ps at SS, +4 ps at
TT and +2 ps at FF. The integration notes give the new mean, least and
greatest arrival of each corner from release 1.5's views, so a top level
balances the channel data buffer's flops to the new figures. The macro's
input and output delays are counted from that mean, so the budgets as
written in the SDC move with it, and a register of the top clocked at the
new mean sees the same budget as before.

Hold where launch and capture move by different amounts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Between leaves of one gate or of different gates: both ends move later,
  by 1 to 4 ps at FF each; the difference is at most about 3 ps, and hold
  at FF stays within 0.2 ps of release 1.4's (runs 45, 46).
- At the SRAM pins: the SRAM clock does not move and the wrapper registers'
  leaves do, so data launched into an SRAM input arrives later and the
  SRAM's 50 ps of hold gains 1 to 4 ps at FF, while setup there loses 3 to
  10 ps at SS. Data from an SRAM output is captured later: setup gains,
  hold loses 1 to 4 ps behind the SRAM's clock-to-output.
- At the ring inputs and the synchronizers (``ring_clk``'s 14 / 15 leaves):
  inputs are captured later, but the input delays count from the mean
  arrival, which moves too, so hold from the ring input ports loses 0.7 to
  0.8 ps at FF, and setup gains as much. The synchronizers'
  first and second stages hang on leaves of one tree and move together;
  the crossing between the clocks is bounded by ``set_max_delay
  -ignore_clock_latency`` and has no hold check, so it does not see the
  latency.
- Scan shift: the chains of ``clk`` and ``ring_clk`` never mix (chain 15
  alone is on ``ring_clk``), so shift hold is between leaves of one tree, as
  in the functional mode. The stage times the shift mode on its own.

The hand-off models of the block are written from the final layout in a
session per corner, so a top level that times its ring inputs through them
sees the new arcs. Note that release 1.4's models already give the ring
inputs less than 10 ps of hold at FF (9.6 / 3.6 ps, against 15.0 / 14.0 ps
in flat timing), and this release neither adds to that nor removes it; the
integration notes give the margin.

In the shift mode's capture cycle both clock pins take the one test clock,
but the constraints keep the hold false path between ``clk`` and
``ring_clk`` registers. Data from a ``ring_clk`` register can then reach a
``clk`` register up to 71 ps before its clock edge at FF (``u_ring.u_regs``
entries as well as the synchronizers' first stages). This is as old as the
scan insertion and untimed in sign-off; the swap moves it by the difference
of the two leaves, up to 3 ps. It stays an open item of the test mode.

Setup, port budgets and the hand-off models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later launch costs setup on paths whose launch leaf moved more than the
capture leaf, and on every path into an SRAM input, a clock gate's enable
or an output port (launch later, capture fixed). The 180 enable paths lose
4.7 to 11.1 ps at SS (worst 62.1 to 57.4 ps on the flow's extraction). Inputs gain. The output ports' budgets in
the SDC are counted from the mean arrival, which moves by the mean added
delay, so an output launched from a leaf that moved by more than the mean
loses the difference (at most about 3 ps at SS). The stage times every
endpoint, ports and SRAM pins included.

Corners, modes, parasitics, bounds and undo rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wires are release 1.3's, so the parasitics that the sign-off command
extracts from the start layout are those of the final layout too. The stage
therefore asks the sign-off command for its parasitics of the grade's ECO 2
layout (``signoff run ... --only parasitics``) and times every session with
them, SS, TT and FF, so the flow's extraction and its gaps play no part.
The two timers still differ a little: on release 1.4's layouts with these
parasitics the project's timer read worst setup at SS 1.9 / 2.5 ps below
the sign-off command's (+50.5 / +40.9 ps against +52.4 / +43.4 ps) and worst
hold at FF equal (+12.4 / +12.3 ps). The bounds are each grade's target with
1 ps for that difference: setup at least 48.4 / 40.4 ps at SS, hold at least
11 ps at FF, clock pin slew at most 59 ps at TT. An endpoint that starts
past its bound keeps its start figure as bound, less 0.05 ps.

After the swap, setup at SS and hold at FF are timed in both modes and the
sinks' slew at TT, each mode and corner in a session of its own. For each
endpoint past its bound the stage takes back a leaf's swap:

- setup: the leaf that clocks the launching register if it was swapped,
  else the leaf of the capturing register (its slew moves the setup time);
- hold: the leaf of the capturing register if it was swapped, else the
  leaf of the launching register (its slew moves the clock-to-output);
- a port or SRAM end has no leaf, so the register end's leaf is taken;
- where neither end's leaf is swapped, the swapped leaves that share a
  branch net with either end's leaf or gate: an LVT leaf has a lower input
  capacitance, so swapped siblings speed the branch and move a leaf that
  was taken back earlier than at the start (0.5 ps in a trial);
- sink slew: the leaf that drives the sink.

An endpoint with nothing to take back fails the stage. The checks run again
after each round of undoing, at most five rounds, and the stage fails if an
endpoint is still past its bound. At the end the stage measures insertion,
skew and sink slew at SS, TT and FF and fails if insertion passes 345 ps or
skew 75 ps at SS (5 ps inside the specification's limits); the project's
clock check then measures them with the SRAM pins on the final SPEF.

Frozen items, checks and targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage's DEF comparison (``eco/unchanged.py``) checks that no instance
moved, none was added or removed, every net with its wires and every
special net is equal to the start's, and that every changed master is the
same cell in another threshold and on the stage's list, and
``eco/clock_swaps.py`` checks that every swap on the list is a leaf of the
start tree (by the survey's walk, not by name) going from SLVT to LVT. The sign-off
configuration of each grade compares the final layout with the grade's ECO
2 final layout and keeps ports, pins, pin order, outline, placement and
logic, with the wires, vias and fill of every layer from M1 to M9. It does
not keep ``clock_tree``: the sign-off command counts a swapped master in
the tree as a change of the tree's cells (a probe with 843 tree buffers
swapped to LVT failed that item on those 843 cells, their nets, places and
sinks equal), so the item can't hold for a swap that this release makes on
purpose. The stage's DEF comparison stands in
for it: it shows that every tree cell keeps its place and its nets, and so
its sinks.

==========================  ==============================================  ============
target                      derivation                                      value
==========================  ==============================================  ============
cells added, removed,       a swap in place                                 0
moved; nets rerouted
cells resized               the leaves                                      at most
                                                                            847 / 732
leakage, std cells, SS      release 1.4's targets, power check              0.528 /
                                                                            0.631 mW
setup at SS, both modes     release 1.3's sign-off less 5 ps                +47.4 /
                                                                            +39.4 ps
hold at FF, both modes      the specification's                             +10 ps
insertion, skew at SS       the specification's                             350, 80 ps
clock slew at TT            the sign-off command's                          60 ps
SLVT share                  release 1.4's at most                           3.63 /
                                                                            4.59%
idle, partial load          the specification's                             15%, 40%
LEF                         release 1.0's                                   equal
==========================  ==============================================  ============

Spare cells and test-mode capture (release 1.6)
-----------------------------------------------

Release 1.6 turns release 1.5's routed layouts of both grades into base
layers that a chip can be taped out with. It adds groups of spare cells,
so that a later logic fix can be made in metal alone, and it times and
meets hold between ``ring_clk`` and ``clk`` registers in the test mode's
capture cycle (design review row 38). Function, RTL, bench, cases and
design description stay release 1.3's. The stage is ECO 4 (``make
ECO=eco4 final``, ``GRADE=1250`` too) on the grade's ECO 3 final database;
its settings (``eco/eco4/settings.mk``) name ECO 3 as the start level and
ECO 1 as the source of the patched RTL and of the synthesized netlist that
is the equivalence reference. Where a figure has two values, the first is
the 1,125 MHz grade's. The measurements below were taken with the stage's
own survey (``eco/spare_survey.tcl``) on the sign-off command's parasitics
of release 1.5's layouts and with its planner (``eco/spare_plan.py``) on
release 1.5's final DEFs.

Spare groups
~~~~~~~~~~~~

Every group holds the same 16 RVT cells (``eco/eco4/spares.txt``):

=======  ==========================  =====  ====================================
kind     cell                        count  use
=======  ==========================  =====  ====================================
inv      ``INVx1_ASAP7_75t_R``       3      inversion, select of a multiplexer
buf      ``BUFx2_ASAP7_75t_R``       1      buffering, a delay
nand2    ``NAND2xp5_ASAP7_75t_R``    2      any two-input function
nor2     ``NOR2xp33_ASAP7_75t_R``    2      any two-input function
aoi22    ``AOI22xp5_ASAP7_75t_R``    2      and-or terms
oai22    ``OAI22xp5_ASAP7_75t_R``    2      or-and terms
xor2     ``XOR2xp5_ASAP7_75t_R``     1      parity, compare
mux      ``AO22x1_ASAP7_75t_R``      1      2:1 multiplexer with one ``inv``
dff      ``DFFHQNx1_ASAP7_75t_R``    2      a new register
=======  ==========================  =====  ====================================

The flop is the kit's non-scan flop with ``QN`` only, the same family as
the design's scan flops. A spare flop that a fix uses joins no scan chain,
which is the normal price of a metal-only fix; the fix's plan must then
list it for the scan check.

Group points lie on a lattice of rows 18 um apart with groups 36 um apart
in a row, every other row shifted by half a pitch, so that each point
serves a diamond of about 18 um Manhattan radius. The planner places each
group's cells around its point, nearest first, only in free row stretches:
runs of fill and decap cells of the start layout, 2 um clear of every
SRAM (the halo is 1 um), away from tap cells (which are not fill and stay
where they are), and where no signal wire or via landing of M2 runs within
two sites. A point that falls on an SRAM moves to the nearest free
stretch. After the lattice, the planner measures every function cell's
distance to the farthest member of its best group and adds a group beside
any cell left beyond 28 um, until none is; the specification's reach is
30 um, so 2 um are left for a later check's rounding and for cells that
a fix adds.

=========================================  ================  ================
figure, the stage on release 1.5's layout  1,125 MHz         1,250 MHz
=========================================  ================  ================
fill and decap rows outside halos          13,771 um2        13,664 um2
of those, no M2 near and no hold cell      6,263 um2         6,346 um2
groups (lattice, reach and region)         93                89
spare cells, ties not counted              1,488 (1.68%)     1,424 (1.60%)
tie cells                                  962               906
farthest cell from a complete group        27.0 um           29.6 um
fewest complete groups within 45 um        4                 4
=========================================  ================  ================

At 1,250 MHz a group added beside the farthest cell (``_121365_``) found
no free stretch near it, so that cell stays 29.6 um from its nearest
complete group, inside the 30 um of the target but outside the planner's
28 um; the planner stops there and says so in its log.

The share counts spares against every placed standard cell but fill,
decap and tap cells, spares and ties included (88,518 at 1,125 MHz), so the
target of 1% needs about 890 spares. The lattice alone gives about 1.4%,
and the groups added for reach and region bring it to 1.6 to 1.7%.

Tie-off
~~~~~~~

Every spare input is tied low through a ``TIELOx1_ASAP7_75t_R``, the
flop's ``CLK`` and ``D`` included, so that no spare toggles or floats.
Outputs are left open: a spare output is on no net. A tie feeds at most
10 inputs, and only inputs of cells in its own free stretch, so each tie
net is a short wire over the stretch, on M2 alone for about two thirds of
them and with short M3 jogs for the rest, and never needs a wire of the
start layout to move. That costs ties: a group
spread over several stretches needs one tie in each, about 10 a group.
The ties are not spares and are not counted in the share. A fix that
uses a spare cuts its input off the tie net on M2 and connects it with
M2 and above.

What a later fix can use
~~~~~~~~~~~~~~~~~~~~~~~~

The next release must serve a fix of up to about 30 gates and 8 flops in
one region of the core. The planner therefore adds groups, after the
lattice, until every point of the rows (on a 5 um grid, SRAMs left out)
has at least four complete groups within 45 um, that is 56 gates and 8
flops; the lattice alone left only one or two near the core's corners.
The spare check fails a layout with fewer than 8 spare flops in any such
region.

A fix far from its group pays in wire. A spare ``NAND2xp5`` driving 55 um
of M2 at SS adds about 97 ps against a short net, so a two-gate fix at the
farthest cell (about 28 um from its group, out and back) adds about 100 ps
to its path, where the 1,250 MHz grade's worst setup slack is about 43 ps.
A fix on or near a critical path must therefore take the nearest group, a
stronger cell or a buffered wire, and its plan must time its own wires.

A spare flop that joins a ``clk`` leaf net adds about 0.5 fF of pin and
its wire to the leaf. The leaves carry 2.2 to 40.4 fF at TT today (median
15.8 fF) and up to 60 sinks, and the most loaded leaf within reach of a
spare flop already reaches 52.4 ps of slew at TT, against the sign-off
limit of 60 ps. A spare flop that joins a leaf must therefore lie within
10 um of the leaf's wires (about 2 fF), which adds about 2 ps of slew and
1 ps of insertion to the leaf's sinks; otherwise the fix rebuffers the
leaf. Every region holds two or more spare flops, and the nearest is
usually within a few um of a leaf's wire.

Test-mode capture: the cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the test mode the tester's one clock reaches both clock pins. The two
trees differ in size: ``clk`` clocks 22,209 flops and the 10 SRAMs,
``ring_clk`` 231 flops. Insertion at the registers, test-mode constraints,
release 1.5's layouts:

==============  ===================  ===================
tree            FF, ps               SS, ps
==============  ===================  ===================
``clk``         150 to 202 / 150     229 to 314 / 228
                to 203               to 305
``ring_clk``    63 to 78 / 63 to 78  107 to 130 / 106
                                     to 127
==============  ===================  ===================

With the hold false paths between the clocks taken out and 25 ps of
pin-to-pin skew allowed (below), hold between the domains in the test
mode is:

==========================  =========  ==================  ==================
direction                   endpoints  worst FF, ps        worst SS, ps
==========================  =========  ==================  ==================
``ring_clk`` to ``clk``     21         -110.9 / -109.1     -112.2 / (stage)
``clk`` to ``ring_clk``     54         +96.9 / +98.2       +172.6 / (stage)
==========================  =========  ==================  ==================

The 21 endpoints are the 17 bits of ``u_ring.u_regs.entry`` (the core-side
register that takes the FIFO's read word), the three write-pointer
synchronizers' first stages and the acknowledge synchronizer's first
stage. Each is a ``clk`` flop whose data comes from a ``ring_clk`` flop
about 110 ps earlier than the ``clk`` tree's latency.

Test-mode capture: the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix puts chains of ``HB4xp67_ASAP7_75t_R`` hold cells (about 40 ps
each at FF, 130 ps at SS) on the ring-to-core crossing paths, and only on
them. A ``D`` pin of ``u_ring.u_regs.entry`` is the wrong place: the read
multiplexer in front of it also takes the select from ``clk`` logic, and a
trial with the chains at the ``D`` pins broke setup on those ``clk`` paths
by 218 ps at SS. The stage (``eco/spare_pins.tcl``) therefore takes, on
every crossing path short of the target, the input pin nearest the
endpoint that only ``ring_clk`` registers reach and that reaches only
``clk`` registers, so that a delay there lengthens crossing paths alone.
On release 1.5's layouts these are 72 pins: the two FIFO words' inputs of
each bit's first multiplexer gate and the other two words' inputs of the
second gate (17 bits, 68 pins), and the ``D`` pins of the four
synchronizers' first stages, whose inverter in front also feeds ``ring_clk``
logic. Each pin gets as many cells, placed in free stretches near it, as
bring the worst path through it to 32 ps on the flow's estimate at FF (the
target of 10 ps, with 22 ps for the difference to extracted wires, which
read up to 14 ps below the estimate); the chains total 288 / 283 cells, two
to five a pin. The hold cells' places are taken before the spares', one
round over every pin at a time, and within 12 um of the pin's cell (6.1 /
5.9 um at most), where M2 wires may run: their nets are routed anyway, and
a chain placed 30 um or more away, where the rows are clear of M2, left a
weak gate in front of it 17 ps over its slew limit at SS. Both trees, every port and every path inside
a domain stay as they are.

Pin-to-pin skew that the top level holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top level must hold the test clock's arrivals at the ``clk`` and
``ring_clk`` pins within 25 ps of each other, in both directions, at every
corner, while one test clock drives both. The level's test-mode
constraints (``constraints/ezhou_ldpc_shift_eco4.sdc``) drop the hold
false paths between the clocks and model the skew as hold uncertainty
between them of 35 ps (the clocks' own 10 ps plus 25 ps). Setup between the
clocks stays bounded by the one-core-period maximum delay of the
functional mode, which is far tighter than the 10 ns test clock. The
earlier levels keep their own test-mode constraints. The integration
notes state the requirement.

The fix in the functional mode and in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The crossings keep their ``set_max_delay -ignore_clock_latency`` of one
  core period (889 / 800 ps). Release 1.5 meets it at SS with 632 / 524 ps
  to spare on the ring-to-core side; the chains add about 130 ps a cell at
  SS, and the stage's final sessions read 141.7 / 64.7 ps to spare. The
  other direction keeps 658 / 597 ps.
- The three write-pointer bits get chains sized each to its own path, so
  their arrivals at the synchronizers no longer move together. Measured on
  the sign-off parasitics (latest arrival at the first stages' ``D`` pins,
  launch clock included), the spread between the bits goes from 3.0 / 6.5
  ps to 2.8 / 100.8 ps at SS and to 0.1 / 43.1 ps at FF (at 1,250 MHz one
  bit has a shorter chain). The Gray code
  needs the spread below one core period (889 / 800 ps), and the bound of
  one core period on each bit already holds it there.
- The synchronizers keep two flops in a row on one leaf; the cells sit
  between the inverter that was already there and the first stage, so the
  synchronizers' structure is unchanged and nothing but delay is added in
  front of them.
- Scan shift: the chains never cross domains (chain 15 alone is on
  ``ring_clk``), so no shift path passes a hold cell; the scan inputs of
  the endpoints are untouched. ``scan_en`` and its tree are untouched.
  Its budget counts from the ``clk`` arrival, so at the ``ring_clk``
  flops and clock gate its hold check now carries the 35 ps of uncertainty
  between the clocks; it still has more than 200 ps.
- The spare flops are ``DFFHQNx1`` and join no chain. The scan check
  counts the scan flops against the chain list and fails on any non-scan
  flop that drives a net, so a fix that uses a spare flop must list it.

Frozen items and goals
~~~~~~~~~~~~~~~~~~~~~~

The stage takes every fill and decap cell out, places spares, ties and
hold cells exactly on free sites (no legalization, no start cell moves),
routes the new nets and the 72 nets that the hold chains split by an
incremental global route and the router, repairs antennas if any, and puts
fill and decap back in every gap with the flow's list of fill cells. It
compares the final DEF with the start's (``eco/spare_compare.py``) and
fails on any difference outside these lists: new cells named
``spare_g*`` or ``ring_hold_*``, new nets of those cells, the split nets'
connections and wires, fill and decap, and at most 10 other nets whose
wires the router moved beside the new wires, with their pins unchanged.
Power nets, pins and outline must be equal.

The last item is a departure from the aim that only new and split nets
change. Spares alone move no other wire, because they sit where no M2 runs
and their ties stay in their own stretch. The hold chains must reach pins
inside the ring FIFO's read multiplexer, where the router moved the wires
of 1 other net at 1,125 MHz (``clknet_leaf_6__023191_``, a ``ring_clk``
leaf) and 5 at 1,250 MHz; the clock arrivals at the registers moved by
less than 0.2 ps. Keeping clear the places where an
earlier round had moved wires did not converge (2 or 3 nets a round, and
the kept areas took the spares' room), and routing against the other nets
frozen as special wires was not tried. It stays an open item.

The sign-off configurations keep ports, pins, pin order, outline,
placement, clock tree and logic against the grade's ECO 3 final layout,
with an except list of ``spare_g*`` (the spare flops count as new
registers and clock tree sinks; the hold cells are buffers, which both
items allow), and V7, M8, V8 and M9, which carry only the power grid: the
split nets are routed on M2 to M7. Goals, from the stage's counts: cells
moved 0, cells removed 0, cells added at most 2,800 (2,738 / 2,613: the
spares, the ties and 288 / 283 hold cells), nets rerouted at most 1,400
(about 1,323 / 1,266: the 1,250 / 1,189 new nets, the 72 split nets and the
moved ones).

==========================  ==============================================  ============
target                      derivation                                      value
==========================  ==============================================  ============
spares, ties not counted    release 1.6's                                   at least 1%
reach of a complete group   release 1.6's                                   30 um
spare flops in 45 um        a later fix of 8 flops, spare check             8
tie-off, open outputs       release 1.6's, spare check                      all
hold at FF, both modes      the specification's, crossings timed in test    +10 ps
setup at SS, both modes     release 1.5's targets                           +47.4 /
                                                                            +39.4 ps
insertion, skew at SS       the specification's                             350, 80 ps
clock slew at TT            the sign-off command's                          60 ps
leakage, std cells, SS      release 1.4's targets                           0.528 /
                                                                            0.631 mW
SLVT share                  release 1.5's at most                           2.64 /
                                                                            3.75%
idle, partial load          the specification's                             15%, 40%
clock-gated flops           the specification's, with and without spares    85%
static IR drop              the specification's                             3% a rail
LEF                         release 1.0's                                   equal
==========================  ==============================================  ============

Ring framing through a ring reset (release 1.7)
-----------------------------------------------

Release 1.7 mends the ring node's packet framing on release 1.6's layouts
of both grades, as a metal-only change that uses release 1.6's spare
cells. The function is release 1.3's with the node mended, and the bench
gains a test of the fault. The stage is ECO 5 (``make ECO=eco5 final``,
``GRADE=1250`` too) on the grade's ECO 4 final database. Its settings
(``eco/eco5/settings.mk``) name ECO 4 as the start level and ECO 1's
patches as the base of its sources, and the level keeps ECO 4's test-mode
constraints.

The fault
~~~~~~~~~

The node told headers from payloads by position: a valid flit after a
valid header is its payload, and any other valid flit is a header. The
ring reset cleared that state. The node upstream keeps sending while this
node's ring is in reset, so when the reset ended inside a packet, the
node took the payload for a header and the next header for that write's
data, and every later flit of back-to-back traffic stayed one place off.
Payloads were then forwarded as headers, and payloads that read as hop-0
requests were executed here (a ``CONTROL`` write among them).

The mend
~~~~~~~~

The framing flop ``stage_header`` has no reset and runs through the ring
reset, so the flit after a header is always taken as its payload. The
flop ``stage_valid`` keeps its reset and also stays low for a payload
whose header arrived in reset (``stage_header`` high while ``stage_valid``
is low), so that such a payload is neither taken nor forwarded. The node's
activity term, which keeps its clock gate open, also holds while
``stage_header`` is high, so that an idle cycle after a lone header
clears the framing even when the reset has just ended.

=================  ==================================================
flop               next state
=================  ==================================================
``stage_header``   ``ring_in_valid & ~stage_header``
``stage_valid``    ``~reset & ring_in_valid & ~(stage_header & ~stage_valid)``
=================  ==================================================

A packet whose header is sampled while the node is in reset is lost whole,
and every later packet is served two cycles after it arrived. The mend
adds no register, so no flop joins a clock leaf, the scan chains stay as
they are, and the equivalence check matches every register by name. At
power-up ``stage_header`` is unknown until the first clock edge with
``ring_in_valid`` low. The ring clock gate is open during the ring reset,
so an idle ring in reset defines it.

The metal change
~~~~~~~~~~~~~~~~

The new logic takes four spare cells of one complete group and rewires
pins of the start layout. The stage's script (``eco/eco5/edits.py``) finds
every net from the register names in the start netlist, checks the cell
that drives it, and fails where the structure differs from the one below.
It takes the nearest group (by Manhattan distance from the framing flops
and the ring clock gate) whose use leaves the spare check passing, so
that every cell stays within 30 um of a complete group and every 45 um
region keeps 8 spare flops for the next fix. At 1,125 MHz that is the
nearest group, ``g83`` at 6.7 um. At 1,250 MHz the nearest, ``g39`` at
17.6 um, would have left 475 cells beyond 30 um of a complete group, so
the stage takes ``g76`` at 19.9 um.

=======================  ==============================================
cell                     new connections
=======================  ==============================================
spare AO22               ``A1``, ``B1`` from ``stage_valid``'s old D net
                         (``ring_in_valid & ~reset``), ``A2`` from an
                         inverter of ``stage_valid``'s QN, ``B2`` from
                         ``stage_header``'s QN; drives ``stage_valid``'s D
spare NAND2, inverter    ``ring_in_valid`` as that AND2 takes it, and
                         ``stage_header``'s QN; drive ``stage_header``'s D
spare NAND2              the clock gate's old AND4 term and
                         ``stage_header``'s QN; drives the ring clock
                         gate's ``ENA``
=======================  ==============================================

The AND2 that drove ``stage_header``'s D and the inverter that drove the
gate's ``ENA`` keep their inputs, and their outputs are left open, as a
spare's are. Only the nets whose pins changed are routed again (on M2 to
M7), with the fill and every cell in place. A router antenna violation
fails the stage, since a diode would be a new cell.

Frozen items and goals
~~~~~~~~~~~~~~~~~~~~~~

The stage's DEF comparison (``eco/metal_compare.py``) requires every
cell, fill and decap cell included, with its master and place, the power
nets, pins, outline and rows to equal the start's, only the edited nets
to change their pins, and no new net but those of the edit list. The
router may move the wires of up to 10 other nets beside the edited ones,
which the comparison lists.

The sign-off configurations keep ports, pins, pin order, outline,
placement, base layers, clock tree and V7 to M9 against the grade's ECO 4
final layout. ``logic`` is not kept, because the function changes, and
the equivalence check against the new synthesis covers it. Goals: cells
added, removed, moved and resized 0, nets rerouted at most 30 (15 edited
nets, of which 2 are removed with the dead gates' outputs).

==========================  ==============================================  ============
target                      derivation                                      value
==========================  ==============================================  ============
cells changed               metal-only                                      0
hold at FF, both modes      the specification's, crossings timed in test    +10 ps
setup at SS, both modes     release 1.5's targets                           +47.4 /
                                                                            +39.4 ps
insertion, skew at SS       the specification's                             350, 80 ps
spare reach, region flops   release 1.6's, after the fix's spares           30 um, 8
LEF                         release 1.0's                                   equal
==========================  ==============================================  ============
