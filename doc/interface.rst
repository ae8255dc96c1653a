Interface
=========

Ezhou-LDPC has two clock domains. The streams run on ``clk`` at 1,125 MHz,
and the register ring and the status pins run on ``ring_clk`` at 100 MHz.
The two clocks are asynchronous to each other.

Ports
-----

=======================  =====  =========  =============================================
port                     dir    clock      function
=======================  =====  =========  =============================================
``clk``                  in                core clock
``rst_n``                in                core reset, active low, asynchronous
``ring_clk``             in                ring clock
``ring_rst_n``           in                ring reset, active low, asynchronous
``s_axis_tdata[127:0]``  in     clk        two input symbols
``s_axis_tvalid``        in     clk        input beat valid
``s_axis_tlast``         in     clk        last beat of a frame
``s_axis_tready``        out    clk        input beat accepted
``m_axis_tdata[63:0]``   out    clk        hard decisions or status word
``m_axis_tvalid``        out    clk        output beat valid
``m_axis_tlast``         out    clk        status beat
``m_axis_tready``        in     clk        output beat taken
``ring_in_valid``        in     ring_clk   incoming flit valid
``ring_in_data[31:0]``   in     ring_clk   incoming flit
``ring_out_valid``       out    ring_clk   outgoing flit valid
``ring_out_data[31:0]``  out    ring_clk   outgoing flit
``status_busy``          out    ring_clk   a codeword is in the decoder
``status_error``         out    ring_clk   an error flag is set
``scan_en``              in     both       scan shift enable
``scan_in[15:0]``        in     both       scan chain inputs
``scan_out[15:0]``       out    both       scan chain outputs
=======================  =====  =========  =============================================

A beat is taken on a rising edge of ``clk`` where valid and ready are both
high. Ready never waits for valid, and valid never waits for ready.

Input stream
------------

A frame is 1,024 beats. Beat k carries symbol 2 k in bits 63:0 and symbol
2 k + 1 in bits 127:64, in the layout of the decoding algorithm's word
formats, and ``s_axis_tlast`` is high on beat 1,023 only.

``s_axis_tready`` is high while the decoder is enabled, holds no codeword,
the core is out of reset and no ring write is waiting in the ring FIFO, and
during the rest of a frame once its first beat has been taken. It is low
from the last beat of a frame until that codeword's status beat has been
taken, and rises again within four ``clk`` cycles after that beat when the
other conditions hold. For a frame that is too long, the last beat is the discarded beat
with ``s_axis_tlast``.

A frame whose ``s_axis_tlast`` comes before beat 1,023 ends at that beat. A
frame without ``s_axis_tlast`` on beat 1,023 ends at beat 1,023, and the
loader then takes and discards beats up to and including the next beat with
``s_axis_tlast``, before the frame's status beat is sent. Either frame is malformed: it is not decoded, and its
output is the status beat alone, with the frame error bit set. A malformed
frame holds the decoder as a codeword does, from its first beat until its
status beat has been taken, and sets the frame error flag when that beat is
taken.

Output stream
-------------

A decoded codeword leaves as 128 data beats and a status beat. Data beat k
carries the hard decisions of symbols 16 k to 16 k + 15, symbol 16 k + m in
bits 4 m + 3 to 4 m. The status beat has ``m_axis_tlast`` high.

=======  ================================================================
bits     status word
=======  ================================================================
7:0      iterations run (0 for a malformed frame)
8        converged: the last iteration ended with zero parity and no change
9        frame error
15:10    zero
31:16    frame sequence number, counting every frame from 0 after a core
         reset
39:32    failed check rows: the number of the code's 192 check rows whose
         parity check failed in the last iteration that the codeword ran,
         each row judged on the posterior symbols as its unit read them in
         that iteration; 0 for a converged codeword and for a malformed
         frame (release 1.3; zero in releases 1.0 to 1.2)
63:40    zero
=======  ================================================================

The failed-row count tells a read-retry controller how far a codeword that
stopped at its iteration limit was from converging. A codeword that stops at
its limit with every parity check met (but with decisions still changing)
reports 0 and has bit 8 clear. The count never exceeds 192, and an iteration
limit of 1 reports the rows that failed in the first iteration.

``m_axis_tvalid`` and ``m_axis_tdata`` hold while ``m_axis_tready`` is low.

Register ring
-------------

The ring carries one 32-bit flit a ``ring_clk`` cycle, with no back-pressure.
Every packet is two flits in consecutive cycles, a header and a payload.

==========  ==========================================
bits        header flit
==========  ==========================================
31:24       hop count
23:22       operation: 01 write, 10 read, 11 response, 00 none
21          not ready (responses only)
20:16       zero
15:0        register address
==========  ==========================================

A node takes a write or read packet whose hop count is 0. It forwards every
other packet, with the hop count of a write or read header decremented by
one, and forwards response and other packets unchanged. Every forwarded flit
leaves ``ring_out_`` exactly two ``ring_clk`` cycles after it arrived.

A taken write leaves two idle cycles on ``ring_out_valid``. A taken read
leaves as a response in the same two slots: a header with operation 11, hop
count 0, the read's address and the not ready bit, and a payload with the
register's value. A header whose next cycle has ``ring_in_valid`` low is
dropped.

The ring node answers every read from its mirror of the core's registers. It
sets not ready when the answer could be stale: while a write that the node
took has not yet been applied by the core and reflected in a mirror refresh,
and while the core is in reset. A host that reads a register right after
writing it repeats the read until not ready is clear, which it is at most 10
``ring_clk`` cycles after the write's payload unless a reset intervenes.

Writes pass to the core through a four-entry FIFO. The core takes one entry
a cycle in every state. A write that finds the FIFO full is dropped and sets
the ring write dropped flag.

Registers
---------

=========  ===============  ====  =========================================
address    name             acc   fields
=========  ===============  ====  =========================================
0x0000     ``CONTROL``      rw    0 enable, 13:8 iteration limit, 31 clear
                                  errors (write only, reads 0)
0x0001     ``STATUS``       ro    see below
0x0002     ``TABLE_INDEX``  rw    6:0 table entry index, resets to 0
0x0003     ``TABLE_DATA``   rw    5:0 shift, 9:6 coefficient
=========  ===============  ====  =========================================

Other addresses read as zero and ignore writes, and a write to them is not
counted for the not ready bit. Unused bits read as zero. ``TABLE_INDEX`` writes
take effect at once in every state.

========  =====================================================
bits      ``STATUS``
========  =====================================================
0         busy, as ``status_busy``
1         a ``CONTROL`` write waits for the end of a codeword
4         frame error, sticky
5         ring write dropped, sticky
6         table write refused, sticky
7         error: any of bits 4 to 6, as ``status_error``
15:8      iterations run for the last codeword
16        last codeword converged
31:24     codewords completed, modulo 256
========  =====================================================

A malformed frame counts as a codeword of 0 iterations that did not
converge.

``CONTROL`` resets to enable 0 and an iteration limit of 16. A limit of 0
acts as 1 and reads back as 0. A write to ``CONTROL`` while the decoder holds a codeword is kept
and takes effect when that codeword's status beat has been taken. A later
write replaces a kept one, and a write in the cycle in which the codeword
ends takes effect at once. Reads return the last value written. Clear errors
acts at once, and for every sticky flag an error in the same cycle wins over
the clear.

``STATUS`` and the status pins follow the core through the mirror, at most
4 ``ring_clk`` cycles late, or 8 when a refresh is already under way.

The code table is written through ``TABLE_INDEX`` and ``TABLE_DATA``. A write
to ``TABLE_DATA`` is accepted only while the decoder is disabled and holds no
codeword, with a nonzero coefficient and an index below 96. It then writes
entry ``TABLE_INDEX`` and advances ``TABLE_INDEX`` by one, from 95 back to 0.
Any other write to ``TABLE_DATA`` is refused, sets the table write refused
flag and leaves the index as it is. A read of ``TABLE_DATA`` returns the entry
at ``TABLE_INDEX``, or zero for an index of 96 or more. The host loads a table
with the decoder disabled and then enables it, so that a codeword always
decodes under one complete table.

The table has no reset and is unknown after power-up. A core reset keeps it.

Resets
------

Both resets are asynchronous at the pins and synchronous inside. Each passes
a two-flop synchronizer and one register that drives the domain's reset, so a
reset takes effect on the third rising edge of its clock after the pin falls
and ends on the third after it rises. A ring packet whose header arrives in
the last three ``ring_clk`` cycles before ``ring_rst_n`` or ``rst_n`` falls, or
in the first three after either pin falls or rises, may be lost. A ring write
whose header arrives while the core is in reset is discarded without the
dropped flag. A host that needs a write to take effect reads the register
until not ready is clear before it asserts a reset. Each must be held low for at least 8 ``clk``
cycles and 4 ``ring_clk`` cycles. Every clock gate is enabled during its
domain's reset, except the code table's, whose write enable is held low.

A core reset alone ends any codeword at once, without output, and returns
``CONTROL``, ``TABLE_INDEX`` (to 0), the sticky flags, the counters,
``STATUS`` bits 15:8 and 16, and the streams to their reset state. The table is kept. ``s_axis_tready`` and ``m_axis_tvalid`` are low
during the reset. The ring FIFO is emptied and the ring node sets not ready
until the mirror has been refreshed after the reset.

A ring reset alone leaves a codeword in progress running and every core
register as it is. It clears the ring write dropped flag, which is held in the
ring node. The ring FIFO is emptied, ``ring_out_valid`` is low,
incoming flits are lost during the reset, ``status_busy`` and
``status_error`` are low, and the mirror is refreshed after it. The node
keeps the packets' framing through the reset, so a payload whose header was
lost is neither taken nor forwarded, and the packets after it are served.
At power-up the node takes its framing from the first ``ring_clk`` edge on
which ``ring_in_valid`` is low, so ``ring_in_valid`` must be low on at least
one ``ring_clk`` edge before the first packet.

With both resets, each of the above applies. No FIFO pointer or handshake is
left half done by either reset.
