Run 3: first whole sign-off with two units
==========================================

The two-unit RTL (commit 33f7ab9, 77,564 cells after synthesis) was taken to
GDS by the flow of commit 7a8041e in under 3 minutes on 8 threads, and the
whole sign-off command ran on the result in 41 minutes on 6 cores.

::

  SIGNOFF FAIL ezhou_ldpc (not signed off): 24 passed; failed: structure, ir,
  slack, sdc, record; not applicable: frozen, antenna, rebuilt, levels, faults

The failing items, from the run's report (full list in
``excerpts/003_signoff_verdicts.txt``):

::

  fail unread_input: 28 unread inputs not listed ... s_axis_tdata[114] ...
  fail hold/func/FF: -0.01617 ns ... g_bank[5].u_bank.macro_address[0] ...
       3 of 45824 endpoints miss
  fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
  fail drop/VDD: 4.0521 % (at most 3), 28.4 mV at g_bank[5].u_bank.u_macro
  fail drop/VSS: 5.0509 % (at most 3), 35.4 mV at g_bank[7].u_bank.u_macro
  error run: runs/signoff.csv has no row for ezhou_ldpc

Diagnosis and fixes
-------------------

* The unread inputs are bits 63:50 of each input symbol, which the interface
  defines as ignored. They are listed with that reason.
* The hold misses are SRAM address pins of bank 5. Its clock pin arrived at
  214.7 ps at FF against 155 ps at its wrapper registers, so the SRAM was
  clocked 60 ps late instead of one stage early. The SRAM branches are now
  chosen by measured arrival after the tree, and a scripted hold ECO on the
  routed database repairs what remains (run 4).
* The scan ports had budgets in the func SDC but no limit for that mode.
  They now have the budget of the clock that times their chain.
* The drop sits at the bank row along the north edge, where the SRAM current
  (2.0 mW a bank) meets the sparse upper straps.

================  ============  ==================
figure            this run      limit
================  ============  ==================
setup slack       +29.6 ps      0
hold slack        -16.2 ps      0
power             81.3 mW       (workload)
IR drop VDD, VSS  4.05%, 5.05%  3%
iteration cycles  3,238 x 2     6,930
================  ============  ==================

Passed in this run: lock, placement, size, grid, design, crossings, lvs,
equiv, macros, coverage, electrical, parasitics, corners, bench, rtl, power,
exceptions, clocks, constrained, routing, gatesim, drc, mutants and goals.
The timing figures rest on the typical-only SRAM views and are estimates.
