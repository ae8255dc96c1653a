Integration notes
=================

Ezhou-LDPC is delivered as one hard macro. The controller places four
instances, each behind the channel data buffer, and chains them on the
register ring. The instances are identical, and each is addressed by its
position on the ring through the hop count of a packet's header.

The tables in these notes are written from the layout by
``scripts/integration_tables.py`` (``make integration-tables``), and each
names the run and commit of the layout that its figures come from.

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
     - low
     - low until a status beat
     - not affected
     - not affected
   * - ``m_axis_tdata``
     - held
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
     - held
     - held, valid only with ``ring_out_valid``
   * - ``status_busy``
     - low
     - low until a codeword enters the decoder
     - low
     - low until the status mirror is refreshed, then follows the core
   * - ``status_error``
     - low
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

In scan shift (``scan_en`` high) both clocks run at 100 MHz, and in
functional mode ``scan_en`` must be held low. There are 16 chains from
``scan_in[15:0]`` to ``scan_out[15:0]``. Chains 0 to 14 run on ``clk`` and
chain 15 on ``ring_clk``, so no chain mixes the clock domains. The ASAP7 scan
flop has only an inverting output, and the flow adds buffers and inverters to
the chains after they are stitched, so the table traces each chain in the
final netlist and counts every inversion on it. A chain with an odd count
delivers its data inverted.

.. include:: tables/scan_chains.rst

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
takes about 9 minutes with 4 threads.

The figures in these notes come from the layout of run 6 (commit 63995f8),
with the views built at commit d948e90. They rest on the SRAMs' typical-only
views, so they are estimates.

Delivered files
~~~~~~~~~~~~~~~

``build/ezhou_ldpc/views/`` holds these files. The check sessions and their
logs stay in ``build/ezhou_ldpc/views-work/`` and are not handed on.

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
``ezhou_ldpc_shift_SS.sdc``   scan shift mode, with the clock arrivals at SS
``ezhou_ldpc_shift_FF.sdc``   scan shift mode, with the clock arrivals at FF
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

=====  ======  ============  =====================================================  =========  ========
mode   corner  clock         reference register                                     early      late
=====  ======  ============  =====================================================  =========  ========
func   SS      ``clk``       ``u_core.u_output.m_axis_tdata[57]$_DFFE_PP_``         262.644    304.121
func   SS      ``ring_clk``  ``u_ring.u_node.pushed[3]$_SDFFE_PP0P_``               114.100    134.709
func   FF      ``clk``       ``u_core.g_unit[0].u_cnu.u_forward.stage0_valid...``   165.297    191.277
func   FF      ``ring_clk``  ``u_ring.u_fifo.entries[1][5]$_DFFE_PP_``              70.669     82.389
shift  SS      ``clk``       ``u_core.u_scheduler.table_read_data[3]$_DFF_P_``      259.672    298.736
shift  SS      ``ring_clk``  ``u_core_reset_in_ring.reset$_DFF_P_``                 117.388    134.594
shift  FF      ``clk``       ``u_core.u_scheduler.table_read_data[4]$_DFF_P_``      165.713    190.343
shift  FF      ``ring_clk``  ``u_ring_reset.u_sync.first_stage$_DFF_P_``            75.674     85.650
=====  ======  ============  =====================================================  =========  ========

Arrivals are in ps and include the 5% derate. The register is chosen anew for
each layout, mode and corner, so these names change when the layout does.

Each written SDC is then read into a fresh timer session that holds only the
kit's libraries, the final netlist and the SPEF. It must read without any
warning or error, and give the same worst setup and hold slack as the
project's SDC at that corner for every path group, every port group and every
port, within 0.5 ps. The largest difference in run 6 was 0.001 ps, which is
the rounding of the written figures.

=====  ======  ===============  ==============  ====================  ===================  ================
mode   corner  ``clk`` setup    ``clk`` hold    ``ring_clk`` setup    ``ring_clk`` hold    maximum delays
=====  ======  ===============  ==============  ====================  ===================  ================
func   SS      16.726           26.760          4,367.918             32.113               483.274
func   FF      258.247          7.387           4,672.568             9.298                644.482
shift  SS      4,575.987        50.305          4,531.971             69.719               488.659
shift  FF      4,756.777        13.427          4,739.577             25.754               645.415
=====  ======  ===============  ==============  ====================  ===================  ================

Slacks are in ps, from the delivered SPEF. The sign-off command extracts its
own parasitics, so its figures differ slightly (``clk`` setup at SS is 25.9 ps
there).

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads only its own corner, from the
delivered functional SDC of that corner without its ``set_driving_cell``
lines. With several corners loaded, the fast model would get the slow
clock-to-output delays and hide hold at the top. The model writer also counts
the clock port's driver into every arc, which is why the drivers are left out.
The FF model's clock-to-output delays are at most 0.62 of the SS model's,
which the check confirms table by table.

The model writer derates the setup and hold arcs with the SDC's 5% on-chip
variation, but leaves the clock-to-output arcs and the clock tree delays
underated. Apply your own cell delay derate to the macro's instance as to
your other cells, and no check derate. The delivered SDC does so when you
read it at the top. Leave out its four exceptions between registers there,
since they match nothing outside the macro.

``make views`` then changes each written model in three ways
(``scripts/write_views_lib.py``).

* The cell's area becomes the outline, 235.494 x 168.210 um or
  39,612.446 um2. The writer gave the area of the cells, 23,630.566 um2.
* Every arc gets a guard band for the port wires. Your timer sees each port
  net as the pin's capacitance alone and ignores the wire's resistance. The
  error that this makes is taken to be at most the net's Elmore delay ``t``
  from the pin to its farthest load, because the Elmore delay bounds the 50%
  delay of an RC tree. Setup and hold arcs of an input grow by ``t`` of the
  input plus ``t`` of its clock. Late clock-to-output arcs grow by ``t`` of
  the clock, and early ones shrink by it.
* The setup arcs of ``rst_n`` and ``ring_rst_n`` get the model's largest
  clock tree delay added back. The SDC bounds a reset path to one period
  without clock latency, but the writer subtracted the latency of the
  synchronizer's clock, which made the arcs 107 to 110 ps optimistic against
  that bound at SS. A reset timed synchronously at your level now reads
  pessimistic, never optimistic.

=====================  ===========================  ===========
port wire              inputs                       ``t`` (ps)
=====================  ===========================  ===========
clock                  ``clk``                      7.65
clock                  ``ring_clk``                 1.29
input stream           ``s_axis_*``                 up to 5.02
output stream          ``m_axis_tready``            0.24
ring in                ``ring_in_*``                up to 8.24
scan in                ``scan_in[*]``               up to 10.85
resets                 ``rst_n``, ``ring_rst_n``    10.81, 0.58
=====================  ===========================  ===========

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

The error that lumping leaves lies between ``-(t_in + t_clock)`` and
``t_in + t_clock``, and the guard band adds ``t_in + t_clock``. The model can
therefore read up to ``2 (t_in + t_clock)`` worse than flat at an input, and
``2 t_clock`` at an output. To that comes the error of linear interpolation
in the model's tables, ``h^2 / 8`` times the curvature over each index step
``h``, taken from the tables' own second differences. That is at most
3.94 ps in the SS model and 2.19 ps in the FF model. A reset pin adds the
largest clock tree delay less 0.95 of the smallest, since the synchronizer's
derated latency lies between them. A group's tolerance is the largest of its
ports'.

===================  =========  =========  =========  =========  =======  ========  =========  =========
group                SS flat    SS model   pessimism  tolerance  FF flat  FF model  pessimism  tolerance
===================  =========  =========  =========  =========  =======  ========  =========  =========
input stream         117.076    104.457    12.619     29.27      12.807   0.478     12.329     27.52
output stream        37.983     32.087     5.896      19.72      28.811   18.151    10.660     17.97
ring in              4,367.918  4,367.048  0.870      23.01      9.298    5.856     3.442      21.26
ring out and status  4,667.287  4,665.042  2.245      6.52       58.682   57.922    0.760      4.78
scan in              234.411    228.613    5.798      34.13      14.307   -0.444    14.751     32.38
scan out             250.735    240.293    10.442     19.23      42.748   38.011    4.737      17.48
resets               483.274    399.695    83.579     148.02     none     none
===================  =========  =========  =========  =========  =======  ========  =========  =========

Slacks are setup at SS and hold at FF, in ps. Each of the 272 ports timed for
setup and 270 timed for hold passed alone as well. Resets have no hold check,
since the SDC takes hold off them.

Without the guard bands the same models read up to 2.3 ps optimistic for
setup at SS and 3.8 ps for hold at FF, both on ``scan_in``. The largest
error at any port was 0.49 of its bound ``t_in + t_clock`` (``scan_in[15]``,
hold at SS, 5.9 ps against 12.1 ps).

The guard band costs hold margin at FF. Through the model, ``scan_in`` reads
-0.4 ps and the input stream 0.5 ps, where the flat layout has 14.3 ps and
12.8 ps. Time such a port with the netlist and SPEF before you add a hold
buffer for it.

Abstract
~~~~~~~~

The LEF comes from the router's abstract writer, which blocks every layer in
use over the whole die. The check compares it with the final DEF.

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

Each check was seen to fail once on a copy of the run 6 views with one fault
put in by hand.

============================  ==============================================  ===================================================
check                         bad input                                       failure
============================  ==============================================  ===================================================
SDC stands alone              project SDC delivered as ``func_SS``            3 lines that need the helper
SDC reads cleanly             ``set_load`` replaced by the unknown            invalid command name, the session stops and the
                              ``set_output_load`` in ``func_FF``              check fails
SDC slacks                    one ``-min`` input delay of ``shift_FF``        input stream hold and its ports off by 3.000 ps
                              raised by 3 ps
model arcs                    setup arc of ``s_axis_tvalid`` removed (SS)     1 port without a model path (``s_axis_tvalid``)
model optimism                setup arcs of ``s_axis_tdata`` lowered by       100 ports optimistic, input stream 18.5 ps
                              25 ps (SS)                                      optimistic
FF clock to output            SS model as written delivered as FF             236 tables not faster than SS, FF hold
                                                                              optimistic on 119 ports
area                          SS model as written delivered as FF             FF area 23,630.566 um2
abstract pin edges and        ``clk`` moved 20 um north in the LEF            ``clk`` off its corner and away from its DEF shape
positions
abstract obstructions         M7 obstruction removed                          M7 not covered
============================  ==============================================  ===================================================

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The GDS is copied from the final layout and not compared with the LEF or
  the DEF. For run 6 it is the file on which sign-off's DRC and LVS passed.
* The SPEF is the one that the checks time with, but it was not compared with
  sign-off's own extraction.
* Only functional-mode models are delivered. Scan shift at the top must be
  timed with the netlist, SPEF and the shift SDC.
* The minimum period and pulse width arcs of the models, and their clock tree
  delays, are not compared with the layout.
* The models carry no power, noise or typical-corner data.
* The guard band rests on the Elmore bound, which the check confirms for the
  characterization driver of the SDC (``BUFx4_ASAP7_75t_L``) and its loads. A
  stronger driver or a larger load at your level was not tried.
* The pin layers are the floorplan's, since the specification names the edges
  only.
