Run 6: cases for the surviving mutants
======================================

Run 5 left three survivors in the mutant draw. Each was studied in the RTL
with a probe in the core unit test that counts the cycles in which the
mutated logic would matter, and two of them got a case of their own (commit
63995f8):

* Mutant 9 clears address bit 6 of slot 2 in bank 1's posted-write queue. It
  matters only when that queue is three deep and its third entry has bit 6 set
  (column blocks 8 to 15 or 24 to 31). With the ``queued`` table bank 1's queue
  was three deep in 416 cycles, but always with writes of column blocks 2 to
  7. Case ``deepqueue`` makes the writes of edges 8 to 11 the only two-unit
  conflicts, and the probe then found 124 such cycles.
* Mutant 91 drops stages 0 to 3 from the forward sweep's activity signal in
  unit 0. It matters only when one of those stages holds an edge and nothing
  else in the unit is busy. No existing case reached that state. Among 240
  random tables it occurred in five, all with shift residues constant over
  runs of four columns. Case ``stallgaps`` is built that way (seed 11), and
  the probe found 124 such cycles in it.
* Mutant 19 captures the check-sum read data after a write too. It is
  equivalent, as ``doc/verification.rst`` (Mutants) explains, so no case can
  catch it.

Mutants 9 and 91, rebuilt by hand, fail the ``limit`` run with the new cases
and pass without them. A third ``make signoff`` reused the layout and gave::

  PASS  mutants      2 of 2 items passed, 2444 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ezhou_ldpc: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

=====================================  ============  ============
figure                                 run 5         run 6
=====================================  ============  ============
mutants caught, all modules            28 of 30      29 of 30
mutants caught, control logic          19 of 20      20 of 20
bench runs, all together (Verilator)   about 10 s    about 11 s
=====================================  ============  ============

The layout and every other figure are those of run 5. The verdict lines are
in ``excerpts/006_signoff_verdicts.txt``.
