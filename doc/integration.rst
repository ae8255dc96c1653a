Integration notes
=================

Ezhou-LDPC is delivered as one hard macro. The controller places four
instances, each behind the channel data buffer, and chains them on the
register ring. The instances are identical, and each is addressed by its
position on the ring through the hop count of a packet's header.

Hand-off views
--------------

============================  ===================================================
view                          use
============================  ===================================================
GDS                           the merged layout, streamed with the kit's layer map
LEF                           abstract with pins on the edges given below
Liberty, SS 0.63 V 100 C      timing model of the macro's ports at the slow corner
Liberty, FF                   timing model at the fast corner, for hold
netlist                       the final netlist with scan stitched
SPEF                          extracted parasitics of the final layout
SDC                           the port budgets and clocks by mode
============================  ===================================================

``make views`` writes them under ``build/ezhou_ldpc/views/``. Each Liberty
model is written in a session that loads only its own corner, from the
functional SDC without its input driving cells, so that the driver's delay is
not counted into every arc. The SDC files count port budgets from the mean
clock arrival with the sign-off command's helper, which the top level must
source or replace with its own arrival figures. Figures that
rest on the kit's SRAM views are estimates, because those views exist only
for the typical corner (0.7 V, 25 C) and sign-off derates them by 10%.

Pins and placement
------------------

Both streams sit on the north edge, ``s_axis_`` over the west half and
``m_axis_`` over the east half, so the macro is placed with its north edge
toward the channel data buffer. The ring ports and the status pins sit on the
west edge, and ``clk`` at the south-west corner, where the controller's clock
spine ends. The scan ports sit on the south edge.

Clocks
------

``clk`` must be driven at 1,125 MHz and ``ring_clk`` at 100 MHz or slower,
with no phase relation between them. The macro's clock tree has at most
350 ps of insertion delay from the ``clk`` pin, so the channel data buffer's
flops must be balanced to that delay for the stream budgets to hold. Port
budgets are stated from the mean clock arrival at the macro's registers.

=================  ==========  ===============
interface          direction   budget
=================  ==========  ===============
``s_axis_``        in          355 ps input delay, ``s_axis_tready`` 400 ps output delay
``m_axis_``        out         400 ps output delay, ``m_axis_tready`` 355 ps input delay
``ring_``          both        5 ns
``status_``        out         5 ns
``scan_``          both        5 ns, in scan shift at 100 MHz
=================  ==========  ===============

Every input is characterized with a ``BUFx4_ASAP7_75t_L`` driver, and
outputs with 5 fF of load, or 10 fF on the ring and status pins.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and are
synchronized inside. Each must be held low for at least 8 ``clk`` cycles and
4 ``ring_clk`` cycles. Either can be asserted alone (see Interface, Resets).

Power
-----

The macro has one supply, ``VDD``, and one ground, ``VSS``, both on an M8 and
M9 mesh for flip-chip bumps at a pitch of 50 um or more in each direction.
M8 and M9 carry only power, so the top level may route signals over the
macro on no layer. The static IR drop limit of 3% covers this level alone.
Because drops add across levels, the top level's own budget must leave room
for the macro's share.

Scan
----

In scan shift (``scan_en`` high) both clocks run at 100 MHz. There are 16
chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, none of which mixes the
clock domains. The ASAP7 scan flop has only an inverting output, so a chain
inverts the data that passes through an odd number of its flops. The chain
lengths and inversion counts are listed in ``build/ezhou_ldpc/scan/chains.txt``
after the scan stage.
