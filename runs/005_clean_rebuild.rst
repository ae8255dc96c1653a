Run 5: clean rebuild and SRAM enable checks
===========================================

The build folder was lost with the machine, so ``make signoff`` rebuilt every
stage from an empty ``build/`` at commit 1cde8c8, whose layout scripts are
those of run 4 (commit a4caec4). Synthesis, floorplan, scan, placement, clock
tree, routing, the hold ECO and fill took about 5 minutes on 4 threads, and
the sign-off command then gave the same figures as run 4. Its ``record``
check compared all 24 figures with ``runs/signoff.csv`` and found them equal::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ezhou_ldpc: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

The bench then gained two checks on the SRAM enables, taken from a count that
the SRAM models keep (commit 9be4fec). The ``idle`` run must enable no SRAM,
and each codeword of the ``partial`` run must enable them for exactly the
number of cycles that the specification (Power) gives for its iteration
count, 29,828 for two iterations. A second ``make signoff`` on that commit
reused the layout and passed again, with 29 checks and every project check.
Its mutant draw caught mutant 14 (bank 0's macro enable stuck at 1), which
had survived run 4, through the new count (63,300 enables against 29,828).

=====================================  ============  ============
figure                                 run 4         run 5
=====================================  ============  ============
setup slack (SS, func)                 +25.9 ps      +25.9 ps
hold slack (FF)                        +8.0 ps       +8.0 ps
synthesized cells                      77,243        77,243
power, workload                        81.6 mW       81.6 mW
mutants caught, all modules            27 of 30      28 of 30
mutants caught, control logic          19 of 20      19 of 20
=====================================  ============  ============

Timing figures rest on the typical-only SRAM views and are estimates. The
layout was not changed, so the picture of run 4 stands. The survivors of this
draw (mutants 9, 19 and 91) are answered in run 6.
