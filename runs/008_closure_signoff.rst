Run 8: closure fixes signed off from an empty build folder
==========================================================

Run 7's two failures were fixed in the flow: every port net other than the
clocks is marked do-not-touch after global placement, so the repairs before
routing keep each port buffer, and each layout stage now signs the previous
stage's signature, so that a hook which changes only a database still
reruns what follows. The first rebuild with these fixes read hold at FF as
+4.6 ps at sign-off, against +8.0 ps in run 6, because the ECO repaired hold
only to 5 ps on its own extraction. Sign-off reads hold up to 1.5 ps worse
than that extraction, and flat timing at the top level reads a block's hold
some 4 to 6 ps worse than the block alone, so the ECO now repairs to 10 ps
(commit 62709a9). It added 1,950 hold buffers and rerouted 4,194 nets.

The layout was then rebuilt from a fresh clone at commit 7b17fea into an
empty build folder with ``make signoff SIGNOFF_ARGS=--record``. Layout to GDS
took about 6 minutes on 4 threads, the sign-off command about 33 minutes on
6, and the project checks about 8. The sign-off command renewed
``runs/signoff.csv``, so its record check was not compared in this run::

  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ezhou_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

Every project check passed on the same layout::

  PASS cells: SLVT 6.67% (at most 32.0%), gated 99.73% (at least 85.0%)
  PASS reset (final): no control output unknown after both resets
  PASS scan: 16 chains shift, 22422 flops
  PASS clock tree: clk insertion 293.7 ps (at most 350.0), skew 33.5 ps (at most 80.0)
  PASS power: idle 5.95% at SS and 3.02% at TT (at most 15.0%), partial 29.35% at SS
  and 26.86% at TT (at most 40.0%) of full load
  PASS exceptions: 27 session logs, every dropped list read again

The synthesized, placed and final netlists were proved equal to the RTL with
unknowns read as free inputs (``make equivalence``, ``equivalence-placed``
and ``equivalence-final``), on the identical layout built in the working
folder before this run.

Before and after
----------------

=======================================  ================  ================  ================
figure                                   run 6             run 8             limit
=======================================  ================  ================  ================
setup slack, SS, func                    +25.9 ps          +43.1 ps          0
hold slack, FF                           +8.0 ps           +10.9 ps          0
hold slack at SRAM inputs, FF            +8.8 ps           +12.9 ps          0
clock insertion, SS (project check)      321.6 ps          293.7 ps          350 ps
clock skew, SS (project check)           51.9 ps           33.5 ps           80 ps
clock latency and skew (sign-off)        285 / 25 ps       259 / 31 ps       (none)
SRAM clock ahead of its registers, SS    +2.0 to +30.7 ps  -8.0 to +13.5 ps  (plan, Clock tree)
IR drop VDD / VSS                        1.21 / 1.40%      1.20 / 1.42%      3% each
synthesized cells                        77,243            77,331            98,000
placed cells                             92,148            94,417            (none)
die area                                 39,612 um2        39,612 um2        39,500 to 39,700
utilization after routing                62.0%             62.4%             (none)
hold buffers in the final netlist        7,217             9,802             (none)
  of them in front of SRAM inputs        216               330               (none)
  added by the ECO                       0                 1,950             (none)
idle power, SS / TT                      6.34 / 3.21%      5.95 / 3.02%      15%
partial-load power, SS / TT              29.51 / 26.99%    29.35 / 26.86%    40%
power, workload (sign-off, TT)           81.6 mW           82.1 mW           (none)
global-route overflow                    0                 12 edges          (none)
=======================================  ================  ================  ================

The SRAM figures come from ``make report-sram`` on sign-off's own SPEF files;
run 6's were read the same way from its kept layout. Setup improved and
insertion fell because the new netlist placed differently in the fixed
outline. The banks
far from the crossbar's clock gate (6 and 7) are now clocked 3.5 and 8.0 ps
after their registers, and more of the SRAM inputs' 50 ps of hold came from
buffers. Global routing ended with 12 overflowing gcell edges, against 39 in
run 7. The
detailed router resolved them with no violation, and sign-off's routing and
DRC checks passed.

Critical paths
--------------

The five worst setup paths at SS in the functional mode (sign-off's
``timing/func/SS/setup.rpt``) all run inside the check-node units, through
the rank compare of the backward sweep and the minimum trees of the
deviation search, which set the clock::

  +43.1 ps  u_core.g_unit[1].u_cnu.u_backward.stage_m_value[48] -> ...u_backward.stage_c_rank[50]
  +43.7 ps  u_core.g_unit[0].u_cnu.u_minima.capture_edge1[53]   -> ...u_search.stage_b_best[325]
  +44.1 ps  u_core.g_unit[0].u_cnu.u_minima.capture_edge1[53]   -> ...u_search.stage_b_best[327]
  +44.1 ps  u_core.g_unit[1].u_cnu.u_backward.stage_m_value[29] -> ...u_backward.stage_c_rank[22]
  +44.2 ps  u_core.g_unit[0].u_cnu.u_minima.capture_edge1[53]   -> ...u_search.stage_b_best[328]

The five worst hold paths at FF (``timing/func/FF/hold.rpt``) run from one
register of the output unit to the scan input of its neighbour in a chain,
with no logic between them, on the same leaf of the clock tree. The 10 ps
hold uncertainty sets them, and the ECO's 10 ps repair target holds them
just above it::

  +10.9 ps  u_core.u_output.m_axis_tdata[22] -> u_core.u_output.fifo_data[249] (SI)
  +11.0 ps  u_core.u_output.m_axis_tdata[7]  -> u_core.u_output.low_half[10] (SI)
  +11.2 ps  u_core.u_output.m_axis_tdata[25] -> u_core.u_output.fifo_data[236] (SI)
  +11.3 ps  u_core.u_output.m_axis_tdata[27] -> u_core.u_output.m_axis_tdata[43] (SI)
  +11.3 ps  u_core.u_output.m_axis_tdata[26] -> u_core.u_output.fifo_data[190] (SI)

Failed or unchecked
-------------------

Nothing failed. The record check was not compared in this run, because the
run wrote the record; the release run compares with it. The mutant draw
again left mutant 19, which ``make formal-mutant19`` proves equivalent at the
scheduler. The check-node units are not fenced, and the placer put part of
unit 1 inside unit 0's area (``doc/images/ezhou_ldpc_units.png``). Timing,
power and drop figures rest on the SRAMs' typical-only views and are
estimates. The routed picture in ``doc/images/ezhou_ldpc.png`` is still run
6's.
