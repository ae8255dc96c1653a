Run 4: whole sign-off passes
============================

Run 3's failures were fixed in the flow and the layout was rebuilt from
commit a4caec4 (RTL as frozen at ecda317):

* The SRAM clock branches are chosen by measured arrival after the tree, so
  every SRAM is clocked 0 to 22 ps ahead of its wrapper registers at SS
  instead of 20 to 60 ps behind them. A scripted hold ECO on the routed
  database repairs what remains with 5 ps of margin.
* The grid gained M7 straps every 10.8 um, M8 and M9 straps of 1.8 um every
  10 um per rail and M6 straps over the SRAMs. The bump model places each
  rail's bumps on a 50 um grid on its own M9 straps, fed where its M8 straps
  cross. The old feed points, 6 um apart on a strap, mostly missed a node and
  were dropped by the solver.
* The AO332 cells of the deviation search's minimum trees are padded by one
  site on the left and two on the right, which removed the overflow at its
  cause (142 nine-pin cells packed into one 8 um band).

::

  SIGNOFF PASS ezhou_ldpc: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

=====================================  ============  ============  =========
figure                                 run 3         run 4         limit
=====================================  ============  ============  =========
setup slack (SS, func)                 +29.6 ps      +25.9 ps      0
hold slack (FF)                        -16.2 ps      +8.0 ps       0
IR drop VDD / VSS                      4.05 / 5.05%  1.21 / 1.40%  3%
global-route overflow                  19 edges      0             0
clock latency / skew (sign-off)        (not read)    285 / 25 ps   350 / 80
power, workload                        81.3 mW       81.6 mW       (none)
synthesized cells                      77,564        77,243        98,000
utilization after routing              62.1%         62.0%         (none)
=====================================  ============  ============  =========

The run took 42 minutes on 6 cores and wrote ``runs/signoff.csv``. The
verdict lines are in ``excerpts/004_signoff_verdicts.txt``. Timing figures
rest on the typical-only SRAM views and are estimates. Setup fell by 3.7 ps
with the padding, and the worst path is now unit 1's minima to its search
(``capture_edge1`` to ``stage_b_best``).
