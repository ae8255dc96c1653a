Microarchitecture
=================

The decoder runs in the ``clk`` domain, except for the register ring node,
which runs on ``ring_clk``. A codeword passes through three phases that
never overlap, because they share the eight posterior banks: loading,
decoding and output. ``status_busy`` is high from the first accepted input
beat of a codeword until its status beat has been taken.

Units
-----

==================  ===============================================  ==============
unit                function                                         module
==================  ===============================================  ==============
input loader        takes ``s_axis_`` beats, checks the frame        ``ezhou_loader``
                    length, writes two symbols a beat
check-node unit     forward sweep, running minima, deviation         ``ezhou_cnu``
                    search, backward sweep, one edge a cycle
bank crossbar       steers N reads and N writes a cycle between      ``ezhou_crossbar``
                    the units and the banks, posted-write queues
layer scheduler     code table, groups, layers, iterations,          ``ezhou_scheduler``
                    stalls, check-sum memory, termination
output unit         reads hard decisions, sends 128 data beats and   ``ezhou_output``
                    the status beat
core registers      drains the ring FIFO, control, status, table     ``ezhou_regs``
                    writes, status mirror source
ring node           ring flits, packets, FIFO writes, mirror reads   ``ezhou_ring_node``
==================  ===============================================  ==============

Banks
-----

Symbol 64 c + t is stored in bank t mod 8 at address 8 c + floor(t / 8).
Every bank wrapper registers its request, the macro reads on the next edge,
and the wrapper registers the read data, so read data leaves the wrapper
three cycles after the request enters it.

Groups
------

A layer's 64 rows are processed in groups of N = ``NUM_CHECK_UNITS``
consecutive rows. The decoder is built with N = 2 (see Unit count below).
Group g holds rows N g to N g + N - 1, unit u takes row N g + u, and for an N
that does not divide 64 the last group of a layer holds the remaining rows,
with the other units idle. All units of a group read the same column
block in the same cycle, so their reads fall in N consecutive banks and never
meet.

Edge timing
-----------

The scheduler issues the read requests of a group's edges in column order,
one column a cycle, and can insert idle cycles (stalls) between any two
columns. The crossbar returns each word to its unit five cycles after the
request. Call A the cycle in which a unit receives the word of edge 31 of its
row. The unit presents the new posterior of edge k in cycle A + 16 + k, for
k = 0 to 31, whatever stalls occur, and the scheduler supplies the address of
edge k in the same cycle. This is the 16-cycle budget from a row's last edge
to its first write-back. A group therefore writes for 32 consecutive cycles,
and with no stall group g's write of edge k reaches the banks in the same
cycle as group g + 1's read of edge k + 20 (k < 12) or group g + 2's read of
edge k - 12 (k >= 12).

Bank conflicts and posted writes
--------------------------------

Reads take priority. A write whose bank is being read in that cycle waits in
the bank's posted-write queue of four entries, and queued writes reach their
bank in order, in cycles in which the bank is not read. The scheduler stalls
the reads while any queue could overflow, and writes are never stalled or
lost. Inside a layer a group never reads a symbol that an earlier group of
the same layer writes, and the scheduler starts the first read of a layer
only after every write of the previous layer has reached its bank, so a read
never finds a queued write to its own address.

With no stall, a code table causes no conflict when, for every layer b, the
differences (s(b, k + 20) - s(b, k)) mod 8 for k = 0 to 11 and
(s(b, k) - s(b, k - 12)) mod 8 for k = 12 to 31 lie in these sets:

=====  =====================  =====================
N      k + 20 against k       k against k - 12
=====  =====================  =====================
2      0, 1, 2, 3, 4          6, 7, 0, 1, 2
3      0, 1, 2                1, 2, 3
=====  =====================  =====================

In general, a difference d is allowed where (N + d) mod 8, respectively
(2 N - d) mod 8, lies outside -(N - 1) to N - 1 modulo 8. The reference table
meets the conditions of both unit counts.

Check-sum memory
----------------

The check-sum memory is addressed by 64 b + i. The scheduler reads the old
words of a group's rows before the group starts and hands each unit its word
with the row's first edge. In the first iteration of a codeword no old word
is read. A unit holds its new check-sum word from the end of its deviation
search until the end of the row's backward sweep, and the scheduler writes it
in that window.

Iteration timing
----------------

A group's last write reaches its bank 85 cycles after the group's first read
(5 cycles of read return, 16 cycles to the first write, 32 writes, and the
crossbar register). The next layer's first read follows it, so each of the
three layer boundaries adds about 53 cycles to the 32-cycle group period. An
iteration takes 3 x (64 / N) groups of 32 cycles plus the three drains:

=====  ======  ===============  ===================  ===========
N      groups  cycles           target (6,930 / N)   N x cycles
=====  ======  ===============  ===================  ===========
2      96      3,072 + 159      3,465                about 6,460
3      66      2,112 + 159      2,310                about 6,810
=====  ======  ===============  ===================  ===========

Unit count
----------

The first synthesis with N = 3 gave 104,690 cells, because a check-node unit
came to about 26,700 cells rather than the 12,000 to 15,000 of the estimate.
With N = 2 the design comes nearest the planned 49,000 cells within the
accepted range of 2 to 4, and the iteration time still meets its target.

Check-node unit ports
---------------------

Every unit of a group sees the same control inputs in the same cycle.

=========================  ====  ==========================================================
signal                     dir   meaning
=========================  ====  ==========================================================
``edge_valid``             in    a posterior word arrives; a row's 32 words arrive in column
                                 order, with any number of idle cycles between them
``row_start``              in    with ``edge_valid``: the word is edge 0 of a row
``row_active``             in    with ``row_start``: the unit has a row in this group; an
                                 inactive row makes no write, check word or parity result
``first_iteration``        in    with ``row_start``: old check messages are zero
``layer[1:0]``             in    with ``row_start``: the row's layer
``old_check_word[255:0]``  in    with ``row_start``: the row's stored check-sum word
``coefficient[3:0]``       in    with every ``edge_valid``: h of the edge
``posterior_word[63:0]``   in    with every ``edge_valid``: the posterior as read
``write_valid``            out   the new posterior of edge k, in cycle A + 16 + k
``write_word[63:0]``       out   with ``write_valid``
``decision_changed``       out   with ``write_valid``: entry 0's value differs from the read
``check_valid``            out   one-cycle pulse: the row's new check-sum word is ready
``check_word[255:0]``      out   held from ``check_valid`` until cycle A + 47
``parity_valid``           out   one-cycle pulse after the row's last edge
``parity_ok``              out   with ``parity_valid``: the row's posterior parity is zero
=========================  ====  ==========================================================

A is the cycle in which the row's edge 31 arrives. ``check_valid`` comes no
later than cycle A + 16.

Core and register interface
---------------------------

These signals pass between the decoder core (``ezhou_core``) and the core
registers inside ``ezhou_ring_interface``, all on ``clk``.

==========================  ========  ====================================================
signal                      from      meaning
==========================  ========  ====================================================
``decoder_enable``          regs      the effective enable of ``CONTROL``
``iteration_limit[5:0]``    regs      the effective limit, taken at a codeword's first beat
``ring_write_waiting``      regs      the ring FIFO holds a write; no codeword starts
``table_write``             regs      one-cycle pulse: write an accepted table entry
``table_write_index[6:0]``  regs      with ``table_write``
``table_write_data[9:0]``   regs      with ``table_write``
``table_read_index[6:0]``   regs      entry for read-back, always driven
``table_read_data[9:0]``    core      the entry at ``table_read_index``, zero from 96 on
``busy``                    core      from a codeword's first beat until its status beat
                                      has been taken
``codeword_done``           core      one-cycle pulse as the status beat is taken
``done_iterations[7:0]``    core      with ``codeword_done``
``done_converged``          core      with ``codeword_done``
``done_frame_error``        core      with ``codeword_done``
==========================  ========  ====================================================

The core registers assert ``table_write`` only while ``decoder_enable`` and
``busy`` are both low, and the core starts a codeword only while
``decoder_enable`` is high and ``ring_write_waiting`` is low.
