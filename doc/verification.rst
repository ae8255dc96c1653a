Verification
============

The top-level testbench ``ezhou_ldpc_tb`` (``tb/ezhou_ldpc_tb.sv``) checks the
decoder at its ports only. It instantiates the design once as ``dut``, reads
the case vectors that the reference model writes, and holds every output beat,
every ring flit and every register read to the Interface chapter and to those
vectors.

Each run ends with ``BENCH PASS``, or prints ``BENCH FAIL`` after the errors
that it found. A watchdog ends any run that hangs.

Running the testbench
---------------------

Every run builds from the project root and takes its run name as a plusarg.
With the simulator of the project (see ``tools/``) or with Verilator, for
example::

    verilator --binary --timing --top-module ezhou_ldpc_tb -f FILES.f
    obj_dir/Vezhou_ldpc_tb +test=workload +period_ns=0.889

``FILES.f`` lists the RTL, the SRAM models in ``tb/models/``, a model of the
clock-gate cell and the testbench. The SRAM models count the cycles in which
any macro is enabled, in the package ``ezhou_ram_activity_pkg`` that the
models and the bench each declare behind one include guard, so the count
works the same on the RTL and on the netlists. The plusargs are:

=====================  ============  ===================================================
plusarg                default       meaning
=====================  ============  ===================================================
``+test=NAME``         workload      the run, from the table below
``+seed=N``            1             seed of the bench's own random streams
``+period_ns=T``       0.889         ``clk`` period
``+ring_period_ns=T``  10            ``ring_clk`` period
``+cases=DIR``         tests/cases   folder of the case vectors
``+max_errors=N``      5             errors printed before the run stops
``+trace_ring``                      print every ring flit in and out
=====================  ============  ===================================================

The sign-off command adds ``+period_ns`` from the design description of each
grade: 0.889 for release 1.0 (``design.json``) and 0.8 for the 1,250 MHz grade
(``design_1250.json``). The bench and its cases are the same for both grades
and were not changed for the grade; its 15 runs and the 22 gate-level runs
passed at 0.8 ns in runs 11, 13 and 15, and the project's power check runs
the grade's power benches at 0.8 ns too.

The bench draws its gaps, back-pressure and idle data from its own
xorshift generators, so a run repeats exactly for a seed in any simulator.
``ring_clk`` starts with a phase offset drawn from the seed, and the two
periods are not commensurate, so the crossings see a spread of phases.

Case vectors
------------

The model writes each case into ``tests/cases/NAME/``:

================  ==================================================================
file              content
================  ==================================================================
``table.hex``     96 lines of 3 hex digits, the code table in entry order
``input.hex``     one input beat a line, 33 hex digits: ``s_axis_tlast``, then tdata
``output.hex``    one output beat a line, 17 hex digits: ``m_axis_tlast``, then tdata
``case.hex``      input beats, output beats, iteration limit and frames, in hex
================  ==================================================================

A case is meant to start right after a core reset, because the status word's
frame sequence number counts from 0 after one. The bench splits the input into
frames by the loader's length rule and the output at its status beats, and
fails if either count differs from ``case.hex``. When the bench decodes a frame
a second time without a reset, it puts its own count into bits 31:16 of the
expected status word and compares every other bit with the file.

A missing or malformed case file fails the run.

What every run checks
---------------------

Stimulus is applied, and outputs are sampled, on the falling edge of each
clock, so the design sees stable inputs on its rising edges in RTL and in
zero-delay netlists alike. No output is judged before the first reset has
acted.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - group
     - check
   * - output stream
     - Every beat taken equals the next line of ``output.hex``, all 64 data
       bits and ``m_axis_tlast``. A beat beyond the case, or a beat while no
       codeword is fully loaded, is an error. ``m_axis_tvalid``,
       ``m_axis_tdata`` and ``m_axis_tlast`` hold while ``m_axis_tready`` is
       low.
   * - input stream
     - ``s_axis_tready`` is high for the rest of a frame once its first beat
       has been taken, low from a frame's last beat until its status beat has
       been taken, and low while the decoder is disabled. No beat is taken
       before the decoder has been enabled after a core reset.
   * - core reset
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low from the third
       ``clk`` edge after ``rst_n`` falls until it rises. No beat is taken
       from the fourth edge on.
   * - ring flits
     - Every flit is predicted from the flits sent. A forwarded flit leaves
       ``ring_out_`` exactly two ``ring_clk`` cycles after it arrived, with
       the hop count of a read or write decremented and of any other packet
       unchanged. A taken write leaves two idle slots, a taken read a
       response in the same two slots, and a lone header nothing. Any other
       flit, or a missing one, is an error.
   * - registers
     - A register model follows every write that the bench sends, the
       acceptance rules of ``TABLE_DATA``, kept ``CONTROL`` writes and the
       status beats taken. Every read answered without not ready must equal
       the model. Fields that change on a core event (busy, the counters,
       the last codeword, the frame error) are compared once 200 ns have
       passed since the event, because the mirror lags the core and not
       ready does not cover that lag.
   * - not ready
     - A read in the cycle after a write, a read while the core is in reset,
       a read in the first ring cycle after a core reset and a read while
       writes wait behind a stopped ``clk`` must all carry not ready.
   * - status pins
     - ``status_busy`` follows the codeword in the decoder and
       ``status_error`` the sticky flags, once 200 ns have passed since the
       last change. Both are low from the third ``ring_clk`` edge of a ring
       reset.
   * - ring reset
     - ``ring_out_valid`` is low from the third ``ring_clk`` edge after
       ``ring_rst_n`` falls until it rises. A write sent from the second
       cycle of the reset on is lost.

Runs
----

Sign-off runs the bench once per entry, eleven runs in all. Together they
take about 11 seconds of Verilator time on the RTL with two check-node units.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it does
     - rules and findings covered
   * - ``workload``
     - Loads the table on back-to-back ring packets and decodes every frame
       of case ``workload`` back to back, with no gaps and no back-pressure.
       Then it decodes the slowest codeword again with the iteration limit
       one and two below its count, and prints the figures below.
     - throughput, full-load activity, review rows 2 (no conflict stall with
       the reference table), 3, 4 and 20
   * - ``idle``
     - Loads the table, enables the decoder and sends no codeword for about
       9 us, while ring packets for other nodes pass and ``STATUS`` is read.
       No SRAM may be enabled in that time.
     - idle activity, forwarding, idle SRAM enables
   * - ``partial``
     - Decodes each frame of case ``partial`` (two iterations each) and then
       waits three times the codeword's busy time, so the decoder is busy a
       quarter of the time. Each codeword, with the idle gap after it, must
       enable the SRAMs for exactly the cycles that the specification (Power)
       gives for its iteration count.
     - partial-load activity, SRAM enables per codeword
   * - ``stress``
     - Cases ``early``, ``fifth63``, ``sharedmin`` and ``deviations``, each
       after a core reset, with 30% random gaps on ``s_axis_`` and
       ``m_axis_tready`` low half of the time.
     - review rows 1, 5, 12 and 18, stream rules under stalls, deviation
       search paths through second minima
   * - ``limit``
     - Cases ``limit``, ``adversarial``, ``queued``, ``deepqueue``,
       ``stallgaps`` and ``confident`` with gaps and back-pressure. Then it decodes the ``confident`` word three
       more times while ``CONTROL`` writes are kept: a limit of 0 kept during
       a decode at limit 3, the case limit kept during the decode at limit 0
       (which acts as 1), and a last decode under that kept limit.
     - iteration limit, kept ``CONTROL`` limits, termination on parity,
       review row 2 (posted-write queues)
   * - ``malformed``
     - Case ``malformed`` (short frames and a frame without ``s_axis_tlast``
       on beat 1,023), then clears the sticky frame error.
     - frame length rule, discard, frame error, clear errors
   * - ``ring``
     - Reads back every register and table entry, writes out-of-range and
       unused bits, refuses table writes with a zero coefficient, an index of
       96 or more, while enabled, and during a decode (whose output is
       checked under the old table). Forwards packets for other nodes, drops
       lone headers, keeps two ``CONTROL`` writes made during a decode (the
       later one wins and disables the decoder after the status beat), stops
       ``clk`` while six writes arrive so that the FIFO overflows, and clears
       the dropped flag with a ring reset.
     - review rows 4, 7, 14, 16 and 17, register map, not ready, FIFO full
   * - ``core_reset``
     - Applies an 80 ns core reset while a frame loads, while it decodes and
       while its first output beat is held back. Reads during the reset and
       in the first ring cycle after it, offers the first beat of the next
       frame from the first ``clk`` cycle after it, then enables the decoder
       and decodes without reloading the table.
     - Interface (Resets), review rows 6, 8 and 15
   * - ``ring_reset``
     - Applies an 80 ns ring reset during a decode, with reads for other
       nodes and a ``CONTROL`` write sent during the reset. Reads from the
       first ring cycle after it and checks that the decode runs on.
     - Interface (Resets), review row 8
   * - ``both_resets``
     - Starts from a random state with both resets held for exactly four
       ``ring_clk`` rising edges (45 ``clk`` edges), decodes a frame, applies
       both resets at that length in mid-decode, and decodes again without
       reloading the table.
     - Interface (Resets), review rows 6 and 15
   * - ``reset_sweep``
     - Sends a ``CONTROL`` write and asserts a ring, core or both resets 0
       to 59 ``clk`` cycles after its payload, which sweeps the reset edge
       across the FIFO crossing, the register update and the mirror refresh.
       After each reset ``CONTROL`` must read either value, ``s_axis_tready``
       must agree with the enable that it reads, and a new write must read
       back exactly.
     - Interface (Resets), review row 8, FIFO and mirror handshakes

Added cases
-----------

Five cases were written for the runs above to reach behaviour that the
other cases leave alone.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - case
     - content and purpose
   * - ``queued``
     - A table whose shift residues mod 8 break both no-stall conditions of
       the Microarchitecture chapter (Bank conflicts and posted writes) at
       every column, for two and for three units, and one codeword at
       3.5 dB that does not converge within a limit of 4. Posted writes wait
       in the queues throughout every layer, and the posteriors keep
       changing, so a write that reaches the wrong address shows in the
       output. The ``adversarial`` table queues writes only with three
       units, because its residue differences are all 0, which the
       two-unit condition allows.
   * - ``deepqueue``
     - A table whose only conflicts with two units are the writes of edges
       8 to 11 against the next group's reads of edges 28 to 31. Each
       affected queue takes four writes in four cycles while its bank is
       read, so it holds three and four entries, all for column blocks 8 to
       11, whose bank addresses have bit 6 set. The ``queued`` table fills
       the queues that deep only with writes of column blocks 2 to 7.
   * - ``stallgaps``
     - A table of random shift residues, constant over runs of four
       columns. Its conflicts stall the reads in short bursts, so a unit
       sometimes holds a lone edge in the first stages of its forward sweep
       while its search and backward sweep are idle and no edge arrives.
       That is the only state in which the unit's clock gate depends on
       those stages alone.
   * - ``confident``
     - A codeword of the reference table with two symbols of one layer-0 row
       replaced, every symbol given at cost 0 with four other values at 63.
       No hard decision changes in the first iteration while four rows fail
       their parity, so the decoder must run to its limit of 3 without
       success. The failing rows are all even, so with two units only the
       first unit reports them. Under a limit of 1 the output is the input's
       entry 0 values with 1 iteration and no success, which the bench
       checks from the input beats.
   * - ``deviations``
     - Four codewords at 8.0 dB in which one symbol of every row of every
       layer carries a wrong value at cost 0, with the sent value and two
       other values at costs 1 to 7 behind it. Many two-deviation paths then
       meet on one edge while their second minima come from the other
       symbols over the whole cost range, and none of the codewords
       converges within a limit of 6, so a wrong path cost reaches the hard
       decisions.

Figures
-------

The ``workload`` run prints:

====================================  =============================================
figure                                meaning
====================================  =============================================
``FIGURE iteration_cycles N``         ``clk`` cycles per decoding iteration
``FIGURE check_units N``              the unit count, a constant of the bench
``FIGURE workload_start_ns N``        first input beat of the workload
``FIGURE workload_end_ns N``          last status beat of the workload
====================================  =============================================

For every codeword the bench counts the ``clk`` cycles from the input beat
that completes the frame to the first cycle with ``m_axis_tvalid`` high, and
reads the iterations from the status word. The latency is a fixed load and
output overhead plus the iterations times the iteration time, so the bench
fits a straight line over all codewords of the run and prints its slope.
The reruns at lower limits give the fit at least two different iteration
counts. The overhead is printed as well. With two check-node units an
iteration takes about 3,230 cycles. A run waits for its frames for at most
4,000 ``clk`` cycles plus 8,000 for each iteration of the limit per frame,
which leaves room for the stalls of the ``queued`` table.

``check_units`` is printed from a constant, because the bench does not read
the design's parameters. It must equal ``NUM_CHECK_UNITS`` in the RTL
package and be changed with it.

The ``idle`` and ``partial`` runs print ``idle_start_ns`` and
``idle_end_ns``, and ``partial_start_ns`` and ``partial_end_ns``, which bound
their power windows.

Readings of the specification
-----------------------------

Where the Interface chapter leaves a detail open, the bench takes the reading
below.

* A flit that is on ``ring_in_`` in the cycle before rising edge t is expected
  on ``ring_out_`` in the cycle before rising edge t + 2.
* A reset acts within three rising edges of its pin falling (two synchronizer
  stages and the register behind them). The packets that a reset may lose are
  those of the Interface chapter (Resets), and the first packet after them
  must be served.
* The frame counter in ``STATUS`` counts every status beat, malformed frames
  included.
* A ring write that the Interface chapter (Resets) lets a reset lose may or
  may not take effect, and the bench reads such a register back before it
  relies on it.
* Whether clear errors and a core reset clear the ring write dropped flag is
  not checked, because the flag is held in the ring node. A ring reset must
  clear it.

The order of a long frame's discarded tail and its status beat is fixed by
the Interface chapter (Input stream): the tail is taken first, and the bench
checks that ``s_axis_tready`` stays high through it.

Mutants
-------

The mutant draw of sign-off is answered with tests, never with changes to
the design.

The last sign-off runs (runs 8 and 9, as run 6 before the scheduler's table
change) caught 29 of 30 mutants over all modules (the bar is 26) and 20 of
20 in control logic (the bar is 14), with one more control mutant proved
equivalent and replaced. The table lists mutant 19,
which survives, and the three survivors of run 4 and run 5 that later checks
and cases catch.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - status
   * - 9
     - Bit 6 of the address in slot 2 of bank 1's posted-write queue stuck
       at 0 whenever the slot is not pushed.
     - Caught in run 6 by case ``deepqueue`` in the ``limit`` run (wrong
       hard decisions from the first output beat). It needs a queue three deep
       whose third entry has address bit 6 set, and the other tables fill
       bank 1's queue that deep only with column blocks 2 to 7.
   * - 14
     - Bank 0's macro enable stuck at 1.
     - Caught in runs 5 and 6 by the ``partial`` run, which counts SRAM
       enables per codeword: 63,300 against the specified 29,828.
   * - 19
     - The check-sum memory's read data is also captured in the cycle after
       a write.
     - Survives; proved equivalent at the scheduler's outputs
       (``make formal-mutant19``, k-induction of depth 8 in SymbiYosys with
       smtbmc and Yices; see below). After a ``unit_clk`` edge with reset
       high, every word that the scheduler takes into a unit's old-word
       register is the same with and without the mutant, so
       ``old_check_word`` agrees from its first clear or load on, and at all
       times if reset is high from power-up. The read data register itself
       does differ: a write request one cycle before a read loads the old
       word, which the read overwrites before it is taken. The sign-off
       proof did not decide the mutant within its time.
   * - 91
     - Stages 0 to 3 dropped from the activity signal of unit 0's forward
       sweep.
     - Caught in run 6 by case ``stallgaps`` in the ``limit`` run. The unit's clock
       gate then closes with a lone edge in stages 0 to 3 when nothing else
       in the unit is busy, which only the short read stalls of that table
       brought about among the cases.

Mutant 19's proof (``tests/formal/mutant19``, target in ``formal.mk``) is
on the scheduler, whose output ``old_check_word`` is what the units take.
The mutated RTL is written at run time from ``rtl/ezhou_check_ram.sv``.
Yosys checks in both designs that the fan-out of ``read_pending`` reaches
only ``read_data``, ``old_check_word`` and that output, and no SRAM macro,
clock gate or input of the kept logic; so everything else is the same in
both. The proof keeps the check-sum wrapper's registers and the return
pipeline and old-word registers, all clocked by ``unit_clk``, and feeds
both designs the same free values in every ``unit_clk`` cycle: request,
write, address, unit, write word, ``decode_start``, ``reset`` and one read
word for both macros, whose inputs it proves equal. The only assumption is
that registers outside the fan-out power up alike, being the same
registers; the all-times claim adds reset at the first edge and the whole
cut powering up alike. No input is constrained, and any pattern of
``unit_clk`` edges is covered, so the claim holds for any ``scan_en`` and
clock gate enable, and for a core reset that arrives, as in the bench,
only after edges from an unknown power-up. Depth 4 is enough; ABC's
``pdr`` also proves both claims. A cover shows that the read data
registers come to differ and that a word is taken after that. Without a
reset the mutant does show: a power-up with a write in flight and
``return_valid`` set takes different words (task ``no_reset``, which is
expected to fail). The proof is two-valued, and with ``MUTANT19_STUCK=0``
it fails on ``~macro_write`` stuck at 0. One gap is left: if ``unit_clk``
runs edges from an unknown power-up before reset, ``old_check_word`` can
still differ after reset until its first clear or load, and the proof does
not show that such a word never reaches a core output, although the RTL
reloads those registers before any iteration uses them.

Release 1.3: failed check rows
------------------------------

Release 1.3 adds the failed-row count to the status word (Interface, Output
stream) as an ECO, so the bench, model and cases of release 1.3 are release
1.2's with the patches in ``eco/eco1`` (``model.patch``, ``cases.patch``,
``tb.patch``), which ``make ECO=eco1 eco-source`` applies to a copy in
``build/eco1``. The files in ``tb/`` and ``tests/cases/`` stay as released
in 1.2. The patched bench was written from the interface change, not from
the RTL patch.

The model's decode returns the count of the last iteration, and every
case's expected status beats carry it in bits 39:32 (0 for a malformed
frame). Each case also has ``failed_rows.hex``, one line a frame with the
count of every iteration, iteration 1 in the low byte, from which the bench
takes the expected word where it builds one itself: the workload run's
decodes at lower limits and the limit run's decode at limit 0. Of release
1.2's cases, ``limit``, ``confident``, ``queued``, ``deepqueue``,
``stallgaps`` and ``deviations`` change in their status beats only (counts
175 to 185). The patched bench finds its cases beside its own source
(``../tests/cases`` from the bench file), so that the copy reads the patched
cases; ``+cases=`` still overrides it, and every run prints the folder it
read.

Three cases are added:

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - case
     - limit
     - frames and their counts
   * - ``failedrows``
     - 3
     - 173 (3.0 dB), 78, 0 (converged), 0 with bit 8 clear (every parity
       check met in the last iteration while a decision still changed,
       found by a seed search) and 5
   * - ``limitone``
     - 1
     - 46, 0 (noiseless, converged) and 192 (a word built so that every row
       fails in the first iteration)
   * - ``malformedrows``
     - 3
     - 144, a one-beat frame (0, frame error), 177, a 1,025-beat frame (0,
       frame error) and 86, so that each malformed frame follows a count
       that is not 0

Across the cases every bit of the field is seen set and clear. The sign-off
command allows twelve bench runs, and release 1.2 has eleven, so the
directed checks of the field are the five parts of one run,
``+test=failed_rows``, each of which also runs alone by name:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - part
     - what it does
   * - ``rows_at_limit``
     - decodes ``failedrows`` with 15% input gaps and the output ready 75%
       of the time
   * - ``rows_limit_one``
     - decodes ``limitone`` at limit 1, with a ``CONTROL`` write of limit 6
       during the load that must wait for the frame's end; then every frame
       at limit 0, which runs as 1; then limit 1 again with the write in the
       last frame's load
   * - ``rows_malformed``
     - decodes ``malformedrows``, then clears the sticky frame error
   * - ``rows_reset``
     - resets the core in the second iteration of a codeword, while its
       first data beats are held, and with its status beat waiting in the
       FIFO; no status beat may leave for the codeword, and the next
       codeword's count must be its own
   * - ``rows_held``
     - decodes the five ``failedrows`` frames back to back, with the output
       held off for 500 to 2,000 cycles at a time and each status beat held
       for 3,000 cycles while the next frame's first beat waits

On the patched design all twelve runs pass at 0.889 ns and at 0.8 ns, and
``failed_rows`` passes with seeds 12 to 16 too. Line coverage is 100% and
branch coverage 99.53%, the same two missed branches as release 1.2's.
29 of the 30 drawn mutants are caught (mutant 19 survives, as in release
1.2); none of the 30 falls in the new logic, so the field is covered by the
directed cases above. With the patched bench and cases on release 1.2's
RTL, ``failed_rows`` and each of its parts, ``workload``, ``limit`` and
``stress`` fail on the field (for example ``failedrows`` frame 0: got
``...00000003``, expected ``...00ad00000003``), while ``malformed``,
``partial`` and ``core_reset``, whose counts are all 0, pass. This shows
that the bench checks the field.

What the patched bench leaves out: the core reset is tried at three points,
not swept, and never in the cycle of the stop or of the status beat's push;
the ``CONTROL`` write that must not change a frame's limit comes a few
hundred beats into the load, not at its first beat; a decode at a lower
limit is taken to be the first iterations of the full decode, which the
model's own test checks but the bench does not; the combined run stops after
five errors, so a failing part can hide later ones (run the parts by name);
and the unit benches under ``tests/unit`` run on release 1.2's RTL only.

Release 1.4: leakage recovery
-----------------------------

Release 1.4 changes no function. Its layouts are release 1.3's with cells
swapped to a higher threshold in place, so its RTL, bench, cases and design
description are release 1.3's (``design_eco1.json``, ``design_1250_eco1.json``)
and the bench is not changed. The sign-off configurations of the new level
(``signoff/ezhou_ldpc_eco2.toml``, ``signoff/ezhou_ldpc_1250_eco2.toml``) run
release 1.3's twelve bench runs, coverage and mutants on the patched RTL,
gate-level runs on the recovered netlist, and the equivalence of that
netlist with release 1.3's synthesized netlist. The project's checks run on
the recovered layouts too (``doc/checks.rst``, Leakage recovery): scan shift
through every chain, the four-state reset run on the final netlist, the clock
tree, the threshold mix and the power runs with the patched bench.

A threshold swap can only change timing, which no zero-delay simulation sees.
What stands for it is sign-off's timing of both modes at SS, TT and FF, the
stage's own checks of both modes at SS and FF, and the gate-level runs,
which read the recovered netlist's cells.

Release 1.5: clock leaf swap
----------------------------

Release 1.5 changes no function either. Its layouts are release 1.4's with
clock tree leaves swapped from SLVT to LVT in place, so RTL, bench, cases and
design description stay release 1.3's, and the new configurations
(``signoff/ezhou_ldpc_eco3.toml``, ``signoff/ezhou_ldpc_1250_eco3.toml``) run
the same bench runs, coverage, mutants, gate-level runs and equivalence with
release 1.3's synthesized netlist as release 1.4's. The project's checks run
on the new layouts as on release 1.4's (``doc/checks.rst``, Clock leaf
swap).

A leaf swap moves clock arrivals, which no zero-delay simulation sees and
which the gate-level runs see only as a unit delay. What stands for it is
sign-off's timing of both modes at SS, TT and FF with its clock checks, the
stage's own checks of both modes at SS and FF and of the sinks' slew at TT
on the sign-off command's parasitics, and the project's clock tree check
with the SRAM pins. Hold in the shift mode's capture cycle between
``ring_clk`` and ``clk`` registers is not timed anywhere (design review,
row 38), and no simulation covers it.

Release 1.6: spare cells and test-mode capture
----------------------------------------------

Release 1.6 changes no function. Its layouts are release 1.5's with groups
of spare cells and their tie cells in free rows, and with hold cells on the
ring-to-core crossings, so RTL, bench, cases and design description stay
release 1.3's. The new configurations (``signoff/ezhou_ldpc_eco4.toml``,
``signoff/ezhou_ldpc_1250_eco4.toml``) run the same bench runs, coverage,
mutants, gate-level runs and equivalence with release 1.3's synthesized
netlist as release 1.5's, and their test mode reads the level's own
constraints (``constraints/ezhou_ldpc_shift_eco4.sdc``), which time hold
between the clocks.

The spare cells drive nothing, so no simulation can see them. The
equivalence of the final netlist with release 1.3's synthesized netlist
(``make ECO=eco4 equivalence-final``, registers free) shows that they and
the hold cells change no output. The project's spare check judges their
count, groups, reach, tie-off and open outputs on the final DEF, and the
scan check fails on any non-scan flop that drives a net (``doc/checks.rst``,
Spare cells).

The hold cells add only delay, which the zero-delay gate-level runs do not
see. What stands for them is sign-off's timing of both modes at SS, TT and
FF, the stage's own timing of every crossing in both directions on the
sign-off command's parasitics, and its comparison of the final DEF with the
start's. A tester's capture cycle across the clocks is covered by the
test-mode constraints and the top level's pin-to-pin skew of 25 ps, not by a
simulation.

Release 1.7: ring framing through a ring reset
----------------------------------------------

Release 1.7 mends the ring node's packet framing (Interface, Resets). Its
RTL, bench and design description are release 1.3's with the patches in
``eco/eco5`` (``rtl.patch``, ``tb.patch``) applied after ECO 1's, in
``build/eco5``. The bench patch was written from the interface rule and the
fault's description, not from the RTL patch.

The bench's ring predictor keeps its own framing through a ring reset, as
the node now does. A packet whose header arrives from the first edge after
``ring_rst_n`` falls to the third edge after it rises may be lost, but only
whole: if its header slot stays idle, its payload slot must stay idle too,
and a forwarded header must be followed by its payload. Every other packet
must leave ``ring_out_`` exactly two cycles after it arrived. Reads near a
ring reset are no longer preceded by an idle cycle.

The ``ring_reset`` run ends with 20 framing steps, which
``+test=ring_reset_framing`` runs alone (the bench takes at most 12 runs, so
no run is added). Each step is a ring
reset of 4 to 7 edges with the pin's rise at one of five phases of the
cycle. Traffic is back to back through the reset's end, with the last edge
in reset on a header in half of the steps and on a payload in the other
half. The packet cut by the reset's end is a write whose payload reads as a
hop-0 write of ``CONTROL`` (enable set, limit 0), and a read for a node
further along follows right behind it. The run checks every flit on
``ring_out_``, that ``CONTROL`` keeps its value and that ``s_axis_tready``
stays low with the decoder disabled, and then reads ``CONTROL``, ``STATUS``
and a ``TABLE_INDEX`` written after the reset.

``make ECO=eco5 check-metal-faults`` runs ``+test=ring_reset_framing
+seed=12`` on the patched RTL, where it
passes, and on the RTL before ECO 5's patch, where it fails as the fault was
first seen: ``s_axis_tready`` rises because the cut packet's payload wrote
``CONTROL``, and the read behind it leaves as ``03800001`` instead of
``02800001``.

The metal change itself is covered by sign-off's equivalence of the final
netlist with the synthesis of the patched RTL, its gate-level bench runs,
and the stage's DEF comparison. The ring subsystem's unit bench
(``tests/unit/ring``) also frames by position and restarts after every ring
reset, but it empties its flit queue when the pin rises, so no reset ends
inside a packet there. It passes on the patched RTL unchanged.

Not tried or not checked:

- A packet whose header arrives on the first edge after ``ring_rst_n``
  falls still leaves as a lone header, because its payload meets the held
  outputs. The next node drops a header with an idle cycle behind it, and
  the bench accepts it, so "lost whole" is checked at the end of a reset
  and inside it, not at its start.
- Only the framing steps send traffic through the end of a reset in
  mid-packet. The other runs also pass on release 1.3's RTL.
- The bench counts the reset windows in edges itself. A pin change exactly
  on a rising edge is not tried.
- A power-up with ``ring_in_valid`` high and no idle cycle before the
  first ring reset leaves ``stage_header`` unknown. Every run starts with
  an idle ring.

Not covered
-----------

The bench cannot show that the ring FIFO is emptied by a ring reset, because
the core drains every write within a few ``clk`` cycles and a reset needs
``clk`` running. The mirror refresh after a codeword's status beat is not
swept against a reset edge. The clock gates, scan chains and the four-state
check after reset are covered outside this bench.
