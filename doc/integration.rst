Integration notes
=================

Ezhou-LDPC is delivered as one hard macro. The controller places four
instances, each behind the channel data buffer, and chains them on the
register ring. The instances are identical, and each is addressed by its
position on the ring through the hop count of a packet's header.

The tables in these notes are written from the layout by
``scripts/integration_tables.py`` (``make integration-tables``), and each
names the run and commit of the layout that its figures come from.

Release 1.3
-----------

Release 1.3 is a functional ECO of release 1.2's layouts of both grades. Its
status beat carries the failed-row count in bits 39:32 of
``m_axis_tdata`` (Interface, Output stream), where releases 1.0 to 1.2 send
0. A read-retry policy at your level can take a count of 0 with bit 8 clear
as "every check met, decisions still changing", and a large count as far
from converging. Nothing else of the macro changes for you: the pins, their
order and sides, the outline, the LEF (equal to release 1.0's), the
register map, the beat order and timing, and the port budgets are release
1.2's. Release 1.3's views replace release 1.2's under the same file names,
and each grade keeps its own views, as before. The scan chains hold 8 more
flops, so chains 0 to 14 hold 1,479 to 1,481 flops instead of 1,479 or
1,480, chains that took an odd number of new flops invert where they did
not (or no longer invert), as the chain table shows, and a tester's
patterns for release 1.2 do not fit release 1.3.

Release 1.4
-----------

Release 1.4 lowers the leakage of release 1.3's routed layouts of both
grades. Cells with setup slack to spare were swapped in place to a
higher-threshold twin with the same footprint and pins (SLVT to LVT or RVT,
and LVT to RVT): 5,755 cells at 1,125 MHz and 7,222 at 1,250 MHz. No cell
moved, none was added or removed, and no wire changed (``doc/plan.rst``,
Leakage recovery (release 1.4)). The function, the pins with their order
and sides, the outline, the LEF (equal to release 1.0's), the register map,
the beat order and timing, the port budgets and the scan chains are release
1.3's.

The power check on the final layouts, with the testbench's full-load, idle
and partial-load activity, gives these figures:

====================================  ===========  ===========  ===========  ===========
figure                                1,125 MHz    1,125 MHz    1,250 MHz    1,250 MHz
                                      release 1.3  release 1.4  release 1.3  release 1.4
====================================  ===========  ===========  ===========  ===========
standard-cell leakage at SS, mW       0.755        0.626        0.902        0.758
standard-cell leakage at TT, mW       0.101        0.080        0.124        0.100
standard-cell leakage at FF, mW       0.063        0.049        0.077        0.062
standard-cell power at SS, mW         26.32        26.05        29.46        29.10
idle at SS, % of full load            6.11         5.66         5.93         5.48
partial load at SS, % of full load    29.43        28.99        29.30        28.87
SLVT share of cells, %                6.64         3.63         7.79         4.59
====================================  ===========  ===========  ===========  ===========

The leakage and power rows are at full load. The clock tree and its gates
were not swapped. Their leakage at SS, 0.324 mW at 1,125 MHz and 0.389 mW at
1,250 MHz, is the same in both releases and included in the table. At TT the full-load
standard-cell power of the 1,125 MHz grade falls from 31.86 to 31.75 mW.

Release 1.4's views replace release 1.3's under the same file names, and
each grade keeps its own views. The LEF is the same file. The netlist, SPEF
and GDS carry the swapped cells, and the timing models and SDC files are
written again from the new layouts. No cell in a port's cone was swapped,
but the models' arcs can still differ from release 1.3's by small amounts,
for two reasons. The clock pin of a swapped flop loads its clock leaf
differently, which moves the clock arrivals and the mean arrival that the
port budgets are counted from. A few nets driven from port cones also have
swapped loads. Compared table by table, every value of release 1.4's models
lies within 0.71 ps of release 1.3's at 1,125 MHz and within 1.14 ps at
1,250 MHz, the largest on the clock-to-output arcs of ``s_axis_tready``.
If you timed the ports with release 1.3's models, time them again with
release 1.4's.

Release 1.5
-----------

Release 1.5 lowers the leakage of release 1.4's layouts once more, in the
clock tree. Every leaf buffer of the ``clk`` and ``ring_clk`` trees, the
buffer that drives registers, went from its SLVT cell to the LVT twin of the
same footprint and pins, in place: 847 leaves at 1,125 MHz, and 731 of 732
at 1,250 MHz, where the stage's check took one back for a setup endpoint.
The trunk, the branches, the SRAM clock branches and the clock gates did
not change, no cell moved, and no wire changed (``doc/plan.rst``, Clock tree
leakage (release 1.5)). The function, the pins with their order and sides,
the outline, the LEF (equal to release 1.0's), the register map, the beat
order and timing, the port budgets and the scan chains are release 1.4's.

An LVT leaf is slower than its SLVT twin, so the clock reaches the
registers later. The mean arrival that the port budgets count from moves
with it, and you balance the channel data buffer's flops to the new mean
(Clocks):

============  ======  ===============  ================  ===============  ================
clock         corner  1,125 MHz mean   1,125 MHz latest  1,250 MHz mean   1,250 MHz latest
                      1.4 -> 1.5 (ps)  1.4 -> 1.5 (ps)   1.4 -> 1.5 (ps)  1.4 -> 1.5 (ps)
============  ======  ===============  ================  ===============  ================
``clk``       SS      264.5 -> 270.8   290.3 -> 299.3    263.0 -> 268.7   283.4 -> 290.8
``clk``       FF      171.5 -> 173.8   188.7 -> 192.2    171.2 -> 173.3   192.8 -> 192.8
``ring_clk``  SS      113.1 -> 118.0   118.4 -> 123.5    111.8 -> 116.4   116.3 -> 121.3
``ring_clk``  FF      68.1 -> 69.9     73.6 -> 74.5      67.5 -> 69.1     73.2 -> 74.1
============  ======  ===============  ================  ===============  ================

The figures are those of the clock insertion tables (Clocks), from the
final netlists with the sign-off runs' own parasitics (runs 37 / 38 for
release 1.4, runs 51 / 52 for release 1.5); ``clk`` counts its registers and
SRAM pins. The mean that the budgets count from moves by +6.3 / +5.7 ps
at SS and +2.3 / +2.1 ps at FF for ``clk``, and by +4.9 / +4.6 ps at SS for
``ring_clk``. The delivered SDC files give the new arrivals as numbers.

The insertion delay at SS stays within the 350 ps of the specification, and
the skew within its 80 ps (project clock check, registers and SRAM pins):
312.4 and 45.7 ps at 1,125 MHz, from 302.7 and 36.1 ps, and 304.7 and
36.8 ps at 1,250 MHz, from 296.8 and 31.4 ps. The SRAM clock pins hang on branches of their own, which did
not change, so their arrivals stay release 1.4's, and the registers' leaves
now clock a few ps later than before against them.

The power check on the final layouts, with the testbench's full-load, idle
and partial-load activity, gives these figures:

====================================  ===========  ===========  ===========  ===========
figure                                1,125 MHz    1,125 MHz    1,250 MHz    1,250 MHz
                                      release 1.4  release 1.5  release 1.4  release 1.5
====================================  ===========  ===========  ===========  ===========
standard-cell leakage at SS, mW       0.626        0.415        0.758        0.494
of it clock tree and gates, mW        0.324        0.114        0.389        0.125
standard-cell leakage at TT, mW       0.080        0.047        0.100        0.059
standard-cell leakage at FF, mW       0.049        0.029        0.062        0.036
standard-cell power at SS, mW         26.05        25.47        29.10        28.41
standard-cell power at TT, mW         31.75        31.47        35.35        35.02
idle at SS, % of full load            5.66         4.77         5.48         4.46
partial load at SS, % of full load    28.99        28.34        28.87        28.12
SLVT share of cells, %                3.63         2.64         4.59         3.75
====================================  ===========  ===========  ===========  ===========

The leakage and power rows are at full load. The target of release 1.4,
standard-cell leakage at SS at most 0.528 mW (1,125 MHz) and 0.631 mW
(1,250 MHz), is met at release 1.5's level.

Release 1.5's views replace release 1.4's under the same file names, and
each grade keeps its own views. The LEF is the same file. The netlist, SPEF
and GDS carry the swapped leaves, and the timing models and SDC files are
written again from the new layouts. Since every register's clock is later,
the models' clock-to-output arcs grow and their setup arcs shrink by about
the added leaf delay, and the SDC files carry the new reference arrivals
(Hand-off views). Compared table by table with release 1.4's models
(``make ECO=eco3 compare-models
MODEL_BASE_DIR=build/ezhou_ldpc_eco2/views``, each table read at release
1.4's index points):

===========================  =====================  =====================  =====================  =====================
arcs                         1,125 MHz SS (ps)      1,125 MHz FF (ps)      1,250 MHz SS (ps)      1,250 MHz FF (ps)
===========================  =====================  =====================  =====================  =====================
clock to output              +2.65 to +12.77        +0.67 to +4.40         +2.62 to +11.60        +0.64 to +4.40
setup                        -10.37 to +4.04        -3.80 to +1.92         -8.79 to +1.60         -3.21 to +0.58
hold                         +3.09 to +12.03        +0.92 to +3.90         +2.93 to +10.78        +0.71 to +3.46
clock tree delay, latest     +3.33 to +9.16         +0.92 to +3.52         +3.27 to +7.49         +0.00 to +1.15
output transition            -0.01 to +0.01         -0.01 to +0.01         -0.01 to +0.01         -0.01 to +0.01
===========================  =====================  =====================  =====================  =====================

The setup arcs grow only on the reset pins, whose arcs carry the model's
largest clock tree delay (Timing models). If you timed the ports with
release 1.4's models, time them again with release 1.5's.

Release 1.6
-----------

Release 1.6 prepares release 1.5's layouts for tape-out as base layers. It
adds groups of spare cells, so that a later logic fix can be made in metal
alone, and it times and meets hold between ``ring_clk`` and ``clk``
registers in the test mode's capture cycle, which release 1.5 left untimed
(``doc/plan.rst``, Spare cells and test-mode capture (release 1.6)). The
function, the pins with their order and sides, the outline, the LEF (equal
to release 1.0's), the register map, the beat order and timing, the port
budgets and the scan chains are release 1.5's. No start cell moved and no
clock tree cell changed, so the clock arrivals at the registers stay
release 1.5's within 0.2 ps.

In the test mode the two clock pins must take the test clock within 25 ps
of each other (Scan). The 288 / 283 hold cells on the ring-to-core
crossings add 460 to 490 ps at SS to those paths, which keep their
one-core-period bound with 141.7 / 64.7 ps to spare, and nothing to any
other path or port.

Release 1.7
-----------

Release 1.7 mends the ring node's packet framing through a ring reset
(``doc/interface.rst``, Resets) as a metal-only change on release 1.6's
layouts (``doc/plan.rst``, Ring framing through a ring reset (release
1.7)). The node upstream may now keep sending while this macro's ring is in
reset: a packet cut by the reset's end is lost whole, and every later packet
is served. Base layers, pins, outline, LEF (equal to release 1.0's), register
map, port budgets, clock tree and scan chains are release 1.6's. The fix uses
four spares of one group (``g83`` at 1,125 MHz, ``g76`` at 1,250 MHz), which
the views' spare list shows on their nets, and the remaining groups still
leave every cell within 30 um of a complete group and 8 spare flops in every
45 um region.

Pins and placement
------------------

Both streams sit on the north edge, ``s_axis_`` over the west half and
``m_axis_`` over the east half, so you place the macro with its north edge
toward the channel data buffer. The ring ports and the status pins sit on the
west edge, and ``clk`` at the south-west corner, where the controller's clock
spine ends (``doc/plan.rst``, Floorplan). The scan ports sit on the south
edge. The table lists each edge's pins in the order in which they lie along
it, with the bits of a bus in that order too.

.. include:: tables/pins.rst

The macro routes its own signals on M2 to M7, and M8 and M9 carry only its
power grid, so you can route no signal across the macro.

Clocks
------

``clk`` must be driven at 1,125 MHz and ``ring_clk`` at 100 MHz or slower,
with no phase relation between them (``doc/plan.rst``, Clocks and timing
budgets). The clock tree of ``clk`` starts at its pin in the south-west
corner and reaches every register and the clock pin of every SRAM. The
specification holds its insertion delay at SS to 350 ps and its skew to 80 ps
(``doc/plan.rst``, Clock tree).

You balance the channel data buffer's flops to the mean arrival in the table
below, at each corner, because the port budgets are counted from it. The
least and greatest arrivals show how far a single register of the macro can
sit from that mean.

.. include:: tables/clock_insertion.rst

The arrivals were measured on the final netlist with the sign-off run's own
parasitics for SS and FF, one corner loaded in each timer session, and with
the functional constraints. The shift mode uses the same tree and was not
measured apart, and the typical corner was not measured. The project's clock
tree check (``doc/checks.rst``, Clock tree) measures SS on the flow's own
extraction, so its figures can differ slightly from these.

Port budgets
------------

Every stream port meets a register next to its pin, and the budgets leave
about 450 ps inside the macro for an input and about 400 ps for an output
(``doc/plan.rst``, Clocks and timing budgets). The constraints count each
input and output delay from the mean clock arrival at the macro's registers.
The delivered SDC files give that arrival as numbers for each corner
(Hand-off views), so they read with no other file. For a flop of the channel data buffer clocked at that
mean arrival, the path to an input pin may take up to the input delay, and
the path from an output pin up to the output delay, setup included. A flop
clocked earlier or later gains or loses the difference.

.. include:: tables/ports.rst

The minimum delay of 0 ps means that sign-off checked hold at the ports as if
an input changed, and an output was captured, at the mean arrival.
Any hold requirement of your own flops beyond that must be met on your side.
Every input was timed with the driver in the table and every output with the
load in the table. If your driver is weaker or your load larger, time the
ports again with the macro's timing models. The reset pins are
asynchronous. Their 0 ps delay and their bound of one core period only keep
the path to the first synchronizer flop short inside the macro, and put no
timing requirement on your side.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` resets the register ring. Both
are asynchronous at the pins and synchronous inside. Each pin passes a
two-flop synchronizer and one register in both clock domains, so a reset
takes effect on the third rising edge of each clock after its pin falls and
ends on the third after it rises. Both clocks must run while either reset is
low (``doc/interface.rst``, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - synchronized into
     - hold low for at least
   * - ``rst_n``
     - the decoder core with its registers and streams, the write FIFO and
       the status mirror
     - ``clk``, and ``ring_clk`` for the ring side of the write FIFO, the
       status mirror and the ring node's write count
     - 8 ``clk`` cycles and 4 ``ring_clk`` cycles (40 ns with ``ring_clk``
       at 100 MHz)
   * - ``ring_rst_n``
     - the ring node with the ring write dropped flag, the write FIFO and
       the status mirror
     - ``ring_clk``, and ``clk`` for the core side of the write FIFO and the
       status mirror
     - 8 ``clk`` cycles and 4 ``ring_clk`` cycles (40 ns with ``ring_clk``
       at 100 MHz)

Either reset can be asserted alone. Until a reset takes effect, the outputs hold their earlier state, or are
unknown after power-up. In the table, "during" starts at that edge, and
"after" is the state from the end of the reset until the host or the traffic
changes it.

.. list-table::
   :header-rows: 1

   * - output
     - during ``rst_n``
     - after ``rst_n``
     - during ``ring_rst_n``
     - after ``ring_rst_n``
   * - ``s_axis_tready``
     - low
     - low until ``CONTROL`` enables the decoder, which resets to disabled
     - not affected
     - not affected
   * - ``m_axis_tvalid``
     - low
     - low until a codeword has been decoded
     - not affected
     - not affected
   * - ``m_axis_tlast``
     - low from one ``clk`` edge after the reset takes effect
     - low until a status beat
     - not affected
     - not affected
   * - ``m_axis_tdata``
     - not reset, valid only with ``m_axis_tvalid``
     - held, valid only with ``m_axis_tvalid``
     - not affected
     - not affected
   * - ``ring_out_valid``
     - not affected
     - not affected
     - low
     - low until a flit arrives, then two cycles behind the input
   * - ``ring_out_data``
     - not affected
     - not affected
     - not reset, valid only with ``ring_out_valid``
     - held, valid only with ``ring_out_valid``
   * - ``status_busy``
     - low from one ``ring_clk`` edge after the reset takes effect
     - low until a codeword enters the decoder
     - low
     - low until the status mirror is refreshed, then follows the core
   * - ``status_error``
     - low from one ``ring_clk`` edge after the reset takes effect
     - low, with every error flag cleared
     - low
     - low until the status mirror is refreshed, then set if the core's
       frame error or table write refused flag is set
   * - ``scan_out[15:0]``
     - not defined
     - not defined
     - not defined
     - not defined

A core reset ends any codeword at once, without output, and keeps the code
table. While it lasts, the ring keeps forwarding, and a read of this node is
answered with the not ready bit set until the status mirror has been
refreshed. A ring reset leaves a codeword in progress running, loses the
flits that arrive during it, and clears only the ring write dropped flag.
``m_axis_tdata`` and ``ring_out_data`` have no reset, and in functional mode
each ``scan_out`` pin carries the last flop of its chain, so none of them is
defined by a reset. With both resets together, both columns apply.

The states were read from the RTL and ``doc/interface.rst`` (Resets). The
project's four-state check (``doc/checks.rst``, Control outputs after reset)
holds both resets low for four ``ring_clk`` edges from an unknown start and
finds ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
``ring_out_valid``, ``status_busy`` and ``status_error`` known from then on.
Each reset alone, in mid-traffic, and both together from a random state are
covered by the testbench runs ``core_reset``, ``ring_reset``, ``both_resets``
and ``reset_sweep`` (``doc/verification.rst``).

Scan
----

In the test mode both clocks run at 100 MHz: ``scan_en`` high shifts the
chains, and a capture edge with ``scan_en`` low takes the functional data. In
functional mode ``scan_en`` must be held low. There are 16 chains from
``scan_in[15:0]`` to ``scan_out[15:0]``. Chains 0 to 14 run on ``clk`` and
chain 15 on ``ring_clk``, so no chain mixes the clock domains. The ASAP7 scan
flop has only an inverting output, and the flow adds buffers and inverters to
the chains after they are stitched, so the table traces each chain in the
final netlist and counts every inversion on it. A chain with an odd count
delivers its data inverted.

The chains follow the clock tree (``doc/plan.rst``, Scan): the flops of each
leaf of the tree are neighbours in a chain. The order of flops in a chain
therefore differs between the two speed grades, whose trees differ, and
between any two layouts; take the chain lengths and inversions from the
table of the views you integrate, and the flop order, if your pattern tool
needs it, from the chain list of the same layout (``cts/chains.txt`` in its
build folder).

.. include:: tables/scan_chains.rst

From release 1.6 a capture cycle is timed across the clocks as well: data
launched by ``ring_clk`` registers into ``clk`` registers, and back, meets
hold at every corner provided that the test clock reaches the ``clk`` and
``ring_clk`` pins within 25 ps of each other, either way round. You must hold
that skew wherever one test clock drives both pins, and include both pins in
the test clock's balancing. The release's test-mode SDC
(``ezhou_ldpc_shift_SS.sdc``, ``ezhou_ldpc_shift_FF.sdc`` among the views)
models it as 35 ps of hold uncertainty between the clocks, the clocks' own
10 ps included. Releases up to 1.5 time no hold between the clocks in the
test mode, so a capture cycle there can take a wrong value into the
``u_ring.u_regs`` entries and the ring FIFO's synchronizers.

``scan_en`` reaches the scan-enable pin of every scan flop and of every clock
gate through a buffer tree of its own. Drive it, in the test mode, against
the test clock within the input budget of the port table (5 ns of the 10 ns
cycle, counted from the mean clock arrival at the registers, and no earlier
than that arrival), so that it settles at every enable pin before the next
edge. The macro's side of that budget, at both corners:

.. include:: tables/scan_enable.rst

Spare cells
-----------

From release 1.6 the macro holds groups of spare cells for metal-only
fixes. Every group has the same 16 RVT cells, and every point of the
standard-cell rows has four complete groups within 45 um, so a fix of up
to about 30 gates and 8 flops finds its cells in one region:

=======  ==========================  =====
kind     cell                        count
=======  ==========================  =====
inv      ``INVx1_ASAP7_75t_R``       3
buf      ``BUFx2_ASAP7_75t_R``       1
nand2    ``NAND2xp5_ASAP7_75t_R``    2
nor2     ``NOR2xp33_ASAP7_75t_R``    2
aoi22    ``AOI22xp5_ASAP7_75t_R``    2
oai22    ``OAI22xp5_ASAP7_75t_R``    2
xor2     ``XOR2xp5_ASAP7_75t_R``     1
mux      ``AO22x1_ASAP7_75t_R``      1
dff      ``DFFHQNx1_ASAP7_75t_R``    2
=======  ==========================  =====

==============================================  ==============  ==============
figure (project spare check, final layout)      1,125 MHz       1,250 MHz
==============================================  ==============  ==============
groups                                          93              89
spare cells, ties not counted                   1,488 (1.68%)   1,424 (1.60%)
tie cells (``TIELOx1_ASAP7_75t_R``)             962             906
farthest function cell from a complete group    27.0 um         29.6 um
fewest complete groups within 45 um             4               4
==============================================  ==============  ==============

Every spare input is tied low by a tie cell in the same free row stretch,
the flops' ``CLK`` and ``D`` included, and no spare output is on a net. Each
tie feeds at most 10 inputs, on M2 alone for two thirds of the tie nets
and with short M3 jogs for the rest. A spare is named
``spare_g<group>_<kind>_<index>`` and a tie ``spare_g<group>_tie_<index>``,
with its net ``spare_g<group>_tie_<index>_net``. The views hold the full
list, one cell a line with its group, kind, cell, place, orientation and the
nets on its pins (``ezhou_ldpc_spares.tsv``). The groups of the 1,125 MHz
grade:

.. include:: tables/spares_ezhou_ldpc_eco4.rst

The 1,250 MHz grade's groups are in ``tables/spares_ezhou_ldpc_1250_eco4.rst``
beside this document.

A fix that uses a spare cuts its inputs off the tie net and connects them on
M2 and above; it must time its own wires, since a gate 28 um from its loads
adds about 100 ps at SS. A spare flop that joins a ``clk`` leaf must lie
within 10 um of the leaf's wires, or the fix rebuffers the leaf, and it
joins no scan chain, so the fix's scan check must list it.

Power
-----

The macro has one supply, ``VDD``, and one ground, ``VSS``. Their pins are
the M9 straps of the grid, which run from the south edge to the north edge.

.. include:: tables/power_supply.rst

The grid has M1 and M2 rails under the cell rows, M5 to M7 straps over the
cells, an M8 and M9 mesh for the bumps, and a grid of its own over each SRAM
that joins the macro's M4 supply pins (``doc/plan.rst``, Power). Each pitch
below is the distance between two straps of one rail.

.. include:: tables/power_grid.rst

Sign-off judged the static drop with each rail fed at modelled flip-chip
bumps. The bumps of a rail lie on a 50 um grid on that rail's own M9 straps,
and the two rails form a checkerboard offset by half a pitch. A bump stands
for a 16 um pad and is fed at the two points where its rail's M8 straps cross
its M9 strap. ``flow/bumps.py`` (``make bumps``) places them from the final
layout and writes them into the sign-off configuration. You must connect the
supply to the macro at these bumps, or more densely, for the drop below to
hold.

.. include:: tables/power_feeds.rst

The specification allows a static drop of 3% on each rail (``doc/plan.rst``,
Power). The drops of the macro and of the top level add, so the limit is
shared between the two levels. Your own drop, from the supply to the macro's
bumps, must stay within what the table leaves for the top level. The drop of
the macro is read from the sign-off report and was not computed again.

.. include:: tables/power_drop.rst

Estimates
---------

The kit's SRAM views exist only for the typical corner (0.7 V, 25 C), and
sign-off derates their delays and checks by 10%. Every timing figure that
involves an SRAM is therefore an estimate:

* the ``clk`` rows of the clock insertion table, because the SRAM clock pins
  are sinks of that tree and load it with the typical views' pin
  capacitance;
* the setup and hold slack of the macro at SS and FF, which includes the
  paths into and out of the SRAMs;
* the timing models of the ``clk`` ports in the hand-off views, which rest
  on that tree.

The ``ring_clk`` figures, the pin map, the port budgets, the scan chains and
the power grid do not involve an SRAM's timing.

Regenerating the tables
-----------------------

After a new layout and sign-off run, regenerate the tables with::

   make integration-tables LAYOUT_RUN=N LAYOUT_COMMIT=COMMIT

giving the run and commit of the layout in the build folder. The target
reads the final DEF and netlist, the stitching's chain list and DEF, the
floorplan's input sums, and the sign-off run's parasitics, report and drop
logs. It fails, and writes no table, when one of them is missing, when a
figure can't be parsed, or when the DEF, the constraints or the grid script
differ from those that the layout and its sign-off were made from.

Hand-off views
--------------

Ezhou-LDPC goes to the top level as one hard macro, described by ten files
that ``make views`` writes from the final layout in ``$(BUILD)``. The same
target checks each view against that layout and writes the manifest only
when every check has passed, so a views folder without ``MANIFEST.txt`` must
not be handed on. The target reads only the outputs of the final stage, and
takes 16 to 18 minutes with 2 threads and about 10 minutes with 4.

The figures in this section come from release 1.5's views, which the
release build wrote at commit c73a071 from a clean work tree, on the layouts
of its runs 51 (1,125 MHz) and 52 (1,250 MHz), with final DEFs of SHA-256
``f8a2988a`` and ``6701cbc5``. Their manifests are listed in
``doc/release.rst``. Where a figure is not among the outputs of ``make
views``, the text keeps an earlier release's figure and says which. The
figures rest on the SRAMs' typical-only views, so they are estimates.

Delivered files
~~~~~~~~~~~~~~~

``build/ezhou_ldpc_eco3/views/`` holds these files, written by ``make
ECO=eco3 views``. The check sessions and their logs stay in
``build/ezhou_ldpc_eco3/views-work/`` and are not handed on.

============================  ==========================================================
file                          content
============================  ==========================================================
``ezhou_ldpc.gds``            the merged layout
``ezhou_ldpc.lef``            abstract with outline, pins and obstructions
``ezhou_ldpc_SS.lib``         timing model at SS 0.63 V 100 C, for setup
``ezhou_ldpc_FF.lib``         timing model at FF, for hold
``ezhou_ldpc.v``              final netlist with the scan chains stitched
``ezhou_ldpc.spef``           parasitics of the final layout, from the flow's extraction
``ezhou_ldpc_func_SS.sdc``    functional mode, with the clock arrivals at SS
``ezhou_ldpc_func_FF.sdc``    functional mode, with the clock arrivals at FF
``ezhou_ldpc_shift_SS.sdc``   test mode (shift and capture), with the clock arrivals at SS
``ezhou_ldpc_shift_FF.sdc``   test mode (shift and capture), with the clock arrivals at FF
``MANIFEST.txt``              size and SHA-256 of each file above
============================  ==========================================================

The manifest also gives the commit that built the views (``git rev-parse
HEAD``) and whether the work tree was clean. None of these files is ever
committed.

Constraints
~~~~~~~~~~~

The project's constraints count every port budget from the mean clock
arrival at the macro's registers. They do so through the sign-off command's
helper, whose ``at_mean_arrival`` picks the register whose clock arrival lies
nearest the mean, and the timer then adds that register's arrival to each
delay given with it. You do not have the helper, so each delivered SDC holds
the arrivals as numbers for one corner and reads with no other file.

``make views`` reads each project SDC onto the final netlist and SPEF, in a
timer session that loads one corner's libraries, and takes the register that
the helper chose there. Its early and late rising clock arrivals go into the
delays in the way that the timer uses a reference pin.

=========  =====  ==========================
delay      side   written value
=========  =====  ==========================
input      max    budget plus late arrival
input      min    budget plus early arrival
output     max    budget minus late arrival
output     min    budget minus early arrival
=========  =====  ==========================

The helper also makes every clock propagated when it measures the tree, so
the written files call ``set_propagated_clock [all_clocks]`` themselves. The
clocks, uncertainties, case analysis, drivers, loads, exceptions and derates
are copied as they are. Each file names its reference registers in a comment.

=====  ======  ============  ==================================================================  ========  =======
mode   corner  clock         reference                                                           register  early
=====  ======  ============  ==================================================================  ========  =======
func   SS      ``clk``       ``u_core.g_unit[0].u_cnu.u_buffer.g_entry[16].stored[71]$_DFF_P_``  245.532   292.178
func   SS      ``ring_clk``  ``u_ring.u_fifo.entries[3][16]$_DFFE_PP_``                          107.502   127.650
func   FF      ``clk``       ``u_core.u_scheduler.old_check_word[370]$_DFFE_PP_``                158.476   184.438
func   FF      ``ring_clk``  ``u_ring.u_node.out_data[24]$_DFFE_PP_``                            64.097    75.089
shift  SS      ``clk``       ``u_core.g_unit[0].u_cnu.u_buffer.g_entry[16].stored[71]$_DFF_P_``  245.532   292.178
shift  SS      ``ring_clk``  ``u_ring.u_fifo.entries[3][16]$_DFFE_PP_``                          107.502   127.650
shift  FF      ``clk``       ``u_core.u_scheduler.old_check_word[370]$_DFFE_PP_``                158.476   184.438
shift  FF      ``ring_clk``  ``u_ring.u_node.out_data[24]$_DFFE_PP_``                            64.097    75.089
=====  ======  ============  ==================================================================  ========  =======

Arrivals are in ps and include the 5% derate. The register is chosen anew for
each layout, mode and corner, so these names change when the layout does.

Each written SDC is then read into a fresh timer session that holds only the
kit's libraries, the final netlist and the SPEF. It must read without any
warning or error, and give the same worst setup and hold slack as the
project's SDC at that corner for every path group, every port group and every
port, within 0.5 ps. The largest difference was 0.001 ps, which is the
rounding of the written figures.

=====  ======  =============  ============  ==================  =================  ==============
mode   corner  ``clk`` setup  ``clk`` hold  ``ring_clk`` setup  ``ring_clk`` hold  maximum delays
=====  ======  =============  ============  ==================  =================  ==============
func   SS      38.207         34.038        4,299.367           44.639             495.680
func   FF      253.811        12.718        4,636.916           14.074             653.274
shift  SS      4,179.650      34.038        4,183.384           44.639             495.680
shift  FF      4,571.233      12.718        4,556.594           14.074             653.274
=====  ======  =============  ============  ==================  =================  ==============

Slacks are in ps, from the delivered SPEF. The sign-off command extracts its
own parasitics, so its figures differ. On release 1.0's layout of run 8,
``clk`` setup at SS was 43.1 ps in sign-off (``runs/008_closure_signoff.rst``).
The outputs of ``make views`` hold no sign-off figure, so none is given here
for release 1.5.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads only its own corner, from the
delivered functional SDC of that corner without its ``set_driving_cell``
lines. With several corners loaded, the fast model would get the slow
clock-to-output delays and hide hold at the top. The model writer also counts
the clock port's driver into every arc, which is why the drivers are left out.
The FF model's clock-to-output delays are at most 0.62 of the SS model's
(0.63 at 1,250 MHz), which the check confirms table by table.

The model writer derates the setup and hold arcs with the SDC's 5% on-chip
variation, but leaves the clock-to-output arcs and the clock tree delays
underated. Apply your own cell delay derate to the macro's instance as to
your other cells, and no check derate. The delivered SDC does so when you
read it at the top. Leave out its four exceptions between registers there,
since they match nothing outside the macro.

``make views`` then changes each written model in three ways
(``scripts/write_views_lib.py``).

* The cell's area becomes the outline, 235.494 x 168.210 um or
  39,612.446 um2. The writer gave the area of the cells, 23,141.786 um2.
* Every setup, hold and clock-to-output arc gets a guard band, the sum of the
  four terms below. Setup and hold arcs and late clock-to-output arcs grow by
  it, and early clock-to-output arcs shrink by it.
* The setup arcs of ``rst_n`` and ``ring_rst_n`` get the model's largest
  clock tree delay added back. The SDC bounds a reset path to one period
  without clock latency, but the writer subtracted the latency of the
  synchronizer's clock, which on the earlier layout of run 6 made the arcs
  107 to 110 ps optimistic against that bound at SS. That figure is release
  1.0's, because ``make views`` times only the corrected models. A reset
  timed synchronously at your level now reads pessimistic, never optimistic.

==============  ==================================================  ===========  ===========
term            value                                               largest SS   largest FF
==============  ==================================================  ===========  ===========
port wires      ``1.05 (t_in + t_clock)``, at an output             12.92 ps     13.38 ps
                ``1.05 t_clock``
interpolation   bound ``e`` of the arc's own tables                 4.48 ps      2.52 ps
rounding        half the last digit of the writer's tables          0.005 ps     0.005 ps
writer's timer  ``max(0, d)`` at the arc's port and side            0.16 ps      0.13 ps
==============  ==================================================  ===========  ===========

Your timer sees each port net as one capacitance at the pin and ignores its
resistance. The error that this makes is taken to be at most the net's Elmore
delay ``t`` from the pin to its farthest load, because the Elmore delay bounds
the 50% delay of an RC tree. The Elmore delay counts every capacitance of the
tree, so ``t`` adds the load pin's input capacitance from the kit's Liberty at
the model's corner (the largest of its rise, fall and range values) to the
wire's own capacitance from the SPEF. This matters where a short net ends at
a large input. In release 1.5's layout, as in run 8, ``clk`` reaches a
``BUFx16f_ASAP7_75t_SL`` through 0.13 fF of wire, which alone gives 0.01 ps,
while the buffer's 2.34 fF input brings ``t`` to 0.26 ps. On the layout of
run 8 the flat timing at SS had that clock 0.20 ps later than the top did with
the lumped pin. That figure is release 1.0's, because ``make views`` reports
no clock arrival through the model. Wires and drivers carry the SDC's 5%
late derate in the flat timing, so the term is ``1.05 t``.

The table gives ``t`` at SS. ``scripts/write_views_lib.py`` prints ``t`` for
the two clock wires only, so the clock rows are release 1.5's and the other
rows are release 1.0's, from the layout of run 8. At FF the clock wires'
``t`` is 0.32 ps and 2.71 ps, and on the layout of run 8 every port's ``t``
was up to 0.4 ps larger at FF than at SS.

=============  =========================  ===========
port wire      inputs                     ``t`` (ps)
=============  =========================  ===========
clock          ``clk``                    0.26
clock          ``ring_clk``               2.43
input stream   ``s_axis_*``               up to 9.08
output stream  ``m_axis_tready``          4.89
ring in        ``ring_in_*``              up to 9.03
scan in        ``scan_in[14:0]``          up to 0.16
scan in        ``scan_in[15]``            7.00
resets         ``rst_n``, ``ring_rst_n``  12.15, 0.63
=============  =========================  ===========

Your timer interpolates each table linearly between its index points. The
error is at most ``h^2 / 8`` times the curvature over an index step ``h``,
with the curvature taken from the table's own second differences at the ends
of the step. Each arc takes the largest bound over all steps of its tables
rather than the bound of the step in use. A clock-to-output delay bends most
at the first load step, where the wire inside the macro shields the load,
and the second differences there understate the curvature. On the layout of
run 8, interpolation alone made the SS clock-to-output delay of
``m_axis_tdata[43]`` at a 5 fF load 0.6 ps too short, against a bound of
1.76 ps for its tables. That example is release 1.0's, because ``make views``
does not measure the interpolation error itself.

The writer gives each table value to 0.01 ps, so rounding moves a value by
up to 0.005 ps. ``make views`` rounds its own results outward.

The models are written by the router's timer, while the checks below time
the flat layout with OpenSTA, as sign-off does. The two timers differ. The
router lets inputs of a gate that carry one signal switch together, which
shortens the gate's early delay and lengthens its late one, and elsewhere
their delays differ by about 0.1 ps. ``make views`` therefore also times the
flat layout with the router under the delivered functional SDC, and takes
``d``, the router's worst slack at each port and side less OpenSTA's. Where
``d`` is positive, the model would carry that optimism, so it joins the guard
band.

Model check
~~~~~~~~~~~

``scripts/check_views.py`` writes a top netlist that holds only the macro,
with its ports wired straight out, and reads it with the kit's libraries and
the model of one corner. It applies the delivered functional SDC of that
corner, without the four exceptions between registers, which have no object
outside the macro. It then compares each port's and each port group's worst
setup slack at SS, and worst hold slack at FF, with the flat timing of the
final netlist and SPEF under the same SDC, one corner to a session. The
groups are those of the SDC: input stream, output stream, ring in, ring out
and status, scan in, scan out and resets.

A model fails when a port that the layout times has no path through it, when
it has a path that the layout lacks, or when any port or group reads better
through the model than flat by more than the 0.001 ps of rounding. It also
fails when it reads worse than the tolerance below.

Let ``B`` be the port-wire, interpolation and rounding terms of an arc. At
a port, the model's slack differs from OpenSTA's flat slack by ``d`` and an
error between ``-B`` and ``B``, and the guard band takes ``B + max(0, d)``
off it. The model therefore never reads better than flat, and reads worse by
at most ``2 B + max(0, -d)``. That is the port's tolerance, over its arcs of
the checked side. A reset pin adds the largest clock tree delay less 0.95 of
the smallest, since the synchronizer's derated latency lies between them. A
group's tolerance is the largest of its ports'.

On the arcs checked, ``max(0, -d)`` was at most 0.47 ps for setup at SS and
10.16 ps for hold at FF. The large values are hold on the input stream
(``s_axis_tlast`` 10.161 ps, ``s_axis_tdata`` up to 7.770 ps), whose early
paths cross gates that the router times with their inputs switching together.

===================  =========  =========  =========  =========  =======  ========  =========  =========
group                SS flat    SS model   pessimism  tolerance  FF flat  FF model  pessimism  tolerance
===================  =========  =========  =========  =========  =======  ========  =========  =========
input stream         81.183     68.262     12.921     20.22      20.760   14.116    6.644      21.70
output stream        51.321     48.808     2.513      7.76       30.665   28.510    2.155      5.25
ring in              4,299.366  4,294.118  5.248      15.20      14.074   8.709     5.365      13.60
ring out and status  4,649.359  4,643.754  5.605      12.67      59.265   56.043    3.222      8.94
scan in              215.100    204.218    10.882     31.54      24.741   22.632    2.109      30.27
scan out             154.177    149.788    4.389      9.57       65.261   62.576    2.685      7.19
resets               495.680    434.143    61.537     116.21     none     none
===================  =========  =========  =========  =========  =======  ========  =========  =========

Slacks are setup at SS and hold at FF, in ps. Each of the 272 ports timed for
setup and 270 timed for hold passed alone as well. No port read better
through the model than flat, and the least pessimism was 1.66 ps at SS and
1.00 ps at FF. Resets have no hold check, since the SDC takes hold off them.
The earlier layout of run 6 passed the same check with its own guard bands.

On the layout of run 8, the models without the guard bands read up to
0.36 ps optimistic for setup at SS (``m_axis_tdata[43]``) and 2.29 ps for hold
at FF (``scan_in[15]``). After ``d``, the largest error at any port was 0.29 of
its ``B`` (``scan_in[15]``, setup at SS, 3.7 ps against 12.9 ps). These
figures are release 1.0's, because ``make views`` times only the models with
their guard bands.

The guard band costs hold margin at FF. Through the model, the ring inputs
read 8.7 ps and the input stream 14.1 ps, where the flat layout has 14.1 ps
and 20.8 ps (release 1.4: 9.6 and 16.3 ps through the model, 15.0 and
22.9 ps flat). On the layout of run 6, ``scan_in`` read -7.3 ps and the input
stream -6.0 ps through the model against 14.3 ps and 12.8 ps flat. Time such
a port with the netlist and SPEF before you add a hold buffer for it.

Abstract
~~~~~~~~

The LEF comes from the router's abstract writer, which blocks every layer in
use over the whole die. The check compares it with the final DEF. Release
1.5's LEF is the same file as release 1.0's (SHA-256 ``b619eeb4``) at both
grades.

* ``SIZE`` is the die, 235.494 by 168.210 um, with the origin at 0 0.
* Every one of the 303 signal pins lies on the edge and layer below, and its
  shape equals the DEF pin's.
* ``VDD`` has 23 and ``VSS`` 24 pin shapes on M9, one on each M9 strap of
  its net in the DEF. Your bumps land on these straps (``doc/plan.rst``,
  Power).
* Obstructions cover the whole die on M1 to M9, every metal layer that the
  DEF's wiring and pins use.

======================================  =====  =====  ==================================
pins                                    edge   layer  placement
======================================  =====  =====  ==================================
``s_axis_*``                            north  M5     west half
``m_axis_*``                            north  M5     east half
``clk``                                 west   M4     within 5 um of the south-west corner
``rst_n``, ``ring_*``, ``status_*``     west   M4
``scan_*``                              south  M5
======================================  =====  =====  ==================================

The edges are those of the specification (``doc/plan.rst``, Floorplan). The
layers follow from the edge, with the vertical M5 on the north and south
edges and the horizontal M4 on the west edge.

Pins and area
~~~~~~~~~~~~~

The check also holds the views to each other. The SS and FF models, the LEF
and the netlist have the same 303 signal pins with the same directions, and
the models and the netlist have the same six buses (``m_axis_tdata[63:0]``,
``ring_in_data[31:0]``, ``ring_out_data[31:0]``, ``s_axis_tdata[127:0]``,
``scan_in[15:0]``, ``scan_out[15:0]``). Both models name ``VDD`` as primary
power and ``VSS`` as primary ground, as the LEF does. The area of both models,
the LEF's outline and the DEF's die agree within 0.001 um2. A netlist has no
area, so it takes no part in that comparison.

Bad inputs
~~~~~~~~~~

Each check was seen to fail once on a copy of the views with one fault put
in by hand. The checks of the models were seen to fail again on the views of
run 8, with that layout's guard bands and tolerances. The other checks were
unchanged then and were made to fail on the views of run 6. The table is
release 1.0's, because ``make views`` puts in no bad input of its own.

============================  ==============================================  ====================================================  ===
check                         bad input                                       failure                                               run
============================  ==============================================  ====================================================  ===
SDC stands alone              project SDC delivered as ``func_SS``            3 lines that need the helper                          6
SDC reads cleanly             ``set_load`` replaced by the unknown            invalid command name, the session stops and the       6
                              ``set_output_load`` in ``func_FF``              check fails
SDC slacks                    one ``-min`` input delay of ``shift_FF``        input stream hold and its ports off by 3.000 ps       6
                              raised by 3 ps
model arcs                    setup arc of ``s_axis_tvalid`` removed (SS)     1 port without a model path (``s_axis_tvalid``),      8
                                                                              input stream 53.9 ps optimistic
model optimism                setup arcs of ``s_axis_tdata`` lowered by       100 ports optimistic, ``s_axis_tdata[0]`` by 17.9 ps  8
                              25 ps (SS)
model tolerance               hold arcs of ``s_axis_tdata`` raised by         100 ports beyond their bound, ``s_axis_tdata[0]``     8
                              25 ps (FF)                                      35.6 ps against 15.9 ps
writer's timer                one port line removed from the router's flat    the check cannot run: the two timers time different   8
                              figures (FF)                                    ports
port wires                    the SLVT buffer library left out of the model   no input capacitance of ``BUFx16f_ASAP7_75t_SL``      8
                              writer's libraries (SS)                         pin A, no model is written
FF clock to output            SS model as written delivered as FF             236 tables not faster than SS, FF hold optimistic on  6
                                                                              119 ports
area                          SS model as written delivered as FF             FF area 23,630.566 um2                                6
abstract pin edges and        ``clk`` moved 20 um north in the LEF            ``clk`` off its corner and away from its DEF shape    6
positions
abstract obstructions         M7 obstruction removed                          M7 not covered                                        6
============================  ==============================================  ====================================================  ===

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The GDS is copied from the final layout and not compared with the LEF or
  the DEF. Sign-off checks DRC and LVS on the release build's layouts of
  runs 51 and 52, from which these views were written, but this copy was not
  compared with the GDS that sign-off read.
* The SPEF is the one that the checks time with, but it was not compared with
  sign-off's own extraction.
* Only functional-mode models are delivered. The test mode (shift, capture
  and ``scan_en``) must be timed at the top with the netlist, SPEF and the
  test mode's SDC.
* The minimum period and pulse width arcs of the models, and their clock tree
  delays, are not compared with the layout.
* The models carry no power, noise or typical-corner data.
* The guard band rests on the Elmore bound and on a curvature taken from the
  tables' own second differences, which can understate it at the ends of an
  index range. The check confirms both only for the SDC's driver
  (``BUFx4_ASAP7_75t_L``) and loads, and ``d`` is measured there too. A
  stronger driver or a larger load at your level was not tried.
* The pin layers are the floorplan's, since the specification names the edges
  only.

Speed grade 1,250 MHz
---------------------

The macro also comes in a faster grade, level ``ezhou_ldpc_1250``, for a
controller that runs ``clk`` at 1,250 MHz (800 ps). It is built from the same
RTL, in the same outline, with the same pins, SRAM placement, power grid,
bumps and scan chains (``doc/plan.rst``, Speed grade 1,250 MHz). A top level
takes one grade or the other: both deliver the cell ``ezhou_ldpc`` with the
same file names. For release 1.5 they are in ``build/ezhou_ldpc_eco3/views/``
at 1,125 MHz and in ``build/ezhou_ldpc_1250_eco3/views/`` for the grade,
written by ``make ECO=eco3 views`` and ``make GRADE=1250 ECO=eco3 views``.

What is the same
~~~~~~~~~~~~~~~~

* The LEF: ``make GRADE=1250 ECO=eco3 views`` fails unless the grade's LEF
  has release 1.0's macro name, size, origin and every pin alike in
  direction, use, layer and shape (``scripts/compare_lef.py``). The pin table
  above holds for both grades.
* The port budgets in picoseconds, drivers and loads, so a channel data
  buffer that meets them for release 1.0 meets them for the grade, counted
  from the grade's own mean arrival.
* The ring clock, the resets, the scan ports and chains, and the supply
  pins.

What differs
~~~~~~~~~~~~

* ``clk`` must be driven at 1,250 MHz or slower. The delivered SDC files give
  a period of 800 ps and bound every crossing and reset path to 800 ps.
* The clock tree and its arrivals. The grade's table below was written from
  its own layout; balance the channel data buffer's flops to its mean at
  each corner.
* The timing models (``ezhou_ldpc_SS.lib``, ``ezhou_ldpc_FF.lib``), the
  netlist, the SPEF and the GDS, which are the grade's own layout.
* Power: the same work takes the same number of cycles in a shorter time,
  so full-load power rises, from 81.4 to 87.4 mW in the sign-off workload at
  TT. The drop of the macro rises from 1.19% and 1.40% to 1.38% and 1.49% of
  VDD and VSS (table below), within the same limit, and leaves the top level
  at least 1.51%. These power and drop figures are release 1.4's, from the
  sign-off runs 37 and 38, since the views carry no power figure.

The grade's pin, supply, grid and feed-point tables equal release 1.0's above.
Its scan chains have the same clocks and lengths, but another flop order,
since the chains follow the grade's own clock tree. All nine tables are in
``doc/tables/ezhou_ldpc_1250/``, written by ``make GRADE=1250 ECO=eco3
integration-tables`` from the layout of run 52 (release 1.5).

``make GRADE=1250 ECO=eco3 views`` at commit c73a071, on the layout of
run 52, passed every check that the 1,125 MHz views pass. Through the grade's
models the port groups read 3.1 to 9.7 ps pessimistic at SS and 1.7 to
10.3 ps at FF (52.3 ps on the resets at SS), never optimistic; the ring inputs
keep 2.9 ps of hold at FF through the model against 13.2 ps flat (release
1.4: 3.6 ps against 14.0 ps). The
delivered SDC files give the period and the bounds as 800 ps.

The grade's port table differs from release 1.0's only in the period of
``clk`` and in the bound on the reset pins:

.. include:: tables/ezhou_ldpc_1250/ports.rst

.. include:: tables/ezhou_ldpc_1250/clock_insertion.rst

.. include:: tables/ezhou_ldpc_1250/power_drop.rst
