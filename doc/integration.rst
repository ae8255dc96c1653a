Integration notes
=================

Ezhou-LDPC is delivered as one hard macro. The controller places four
instances, each behind the channel data buffer, and chains them on the
register ring. The instances are identical, and each is addressed by its
position on the ring through the hop count of a packet's header.

The tables in these notes are written from the layout by
``scripts/integration_tables.py`` (``make integration-tables``), and each
names the run and commit of the layout that its figures come from.

Hand-off views
--------------

The hand-off views are built by ``make views``.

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
input and output delay from the mean clock arrival at the macro's registers,
through the sign-off command's helper, which you source or replace with your
own arrival figures. For a flop of the channel data buffer clocked at that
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
