Run 7: closure fixes, first whole run
=====================================

The layout was rebuilt at commit b8c5b18 with four changes to run 6's flow
and RTL, and the whole sign-off command ran on it at commit c0c733b:

* The scheduler reads its code table through a 128-entry view in which the
  unused fourth layer code reads zero (RTL freeze section of
  ``runs/index.rst``). The equivalence job now reads the RTL's unknowns as
  free inputs, and the synthesized, placed and final netlists all prove
  equal to the RTL that way. Synthesis gave 77,331 cells, 88 more than run 6.
* The outline is the fixed figure of the plan (Floorplan figures), a
  235.494 x 168.210 um die, and no longer comes from each synthesis. The new
  netlist starts at 54.02% utilization.
* The scan swap reads the SDC again after it destroys the plain flops. The
  placement session still drops four exception lists when the flops go
  (the router's warning is quoted in ``tools/excerpts/exceptions.txt``), and
  reads them back before its global placement. ``make check-exceptions``
  reads all 27 session logs and passes; on run 6's logs it fails.
* The SRAM clock lead of the plan was restated, after the clock stage log
  showed why the branches miss it (below).

::

  FAIL  electrical   12 of 13 items passed, 775 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready
  FAIL  record       23 of 24 items passed, 0 s
          fail wire_length_um: 6.9525e+05, recorded as 6.7577e+05 (within 1.35e+04)
  SIGNOFF FAIL ezhou_ldpc (not signed off): 27 passed; failed: electrical, record

Every other check passed, the die-area goal among them. The two failures:

* ``m_axis_tready`` had lost its port buffer. Placement had put a buffer
  after the port, and the resizing before global routing, which also
  removes buffers to save area, took it out (84 buffers removed in that
  step). Every port net other than the clocks is now marked do-not-touch
  after global placement, so no repair can take a port buffer out.
* The wire length moved by 2.9% against ``runs/signoff.csv``, which still
  held run 6's figures. The record is renewed by the next whole run.

The project checks did not run, since ``make signoff`` stopped at the
sign-off command.

SRAM clock lead
---------------

The clock stage log prints, for each SRAM, the arrival at its wrapper
registers, the branch's estimate and the measured arrival. The estimate was
within 6 ps of the measurement, so the estimate does not miss. The target
does: the earliest tap below the crossbar's clock gate is the first buffer
under it, which stands in the crossbar band 60 to 150 um from the bank
clock pins, and a branch of two buffers over that distance takes about as
long at SS as the tree below the gate takes to reach the registers::

  clock: round 2 u_core.u_crossbar.g_bank\[0\].u_bank.u_macro on clknet_0__023291_, 2 stages over 60 um, registers 261.8 ps, SRAM 260.7 ps (estimate 266.8)
  clock: round 2 u_core.u_crossbar.g_bank\[7\].u_bank.u_macro on clknet_0__023291_, 2 stages over 150 um, registers 263.2 ps, SRAM 290.6 ps (estimate 290.6)
  clock: round 2 u_core.u_scheduler.u_check_ram.u_macro_low on clknet_0__023290_, 2 stages over 38 um, registers 262.4 ps, SRAM 253.8 ps (estimate 253.8)

A variant of the clock stage was tried on this placement: each SRAM got a
copy of its unit's clock gate beside its clock pin, fed by a branch from the
tree above the gate. That part of the tree stands near the middle of the
die, so the branches ran 120 to 235 um, the leads came out at -9 to +25 ps,
and the extra load on the trunk raised insertion from 291 to 313 ps, skew
from 39 to 72 ps and cost 7 ps of setup at the clock stage. The variant was
dropped, and the plan (Clock tree) now states the lead that the flow
reaches. Hold at the SRAM inputs is met by hold buffers in front of them.

Figures
-------

=====================================  ============  ============  =========
figure                                 run 6         run 7         limit
=====================================  ============  ============  =========
setup slack (SS, func)                 +25.9 ps      +42.9 ps      0
hold slack (FF)                        +8.0 ps       +9.1 ps       0
IR drop VDD / VSS                      1.21 / 1.40%  1.21 / 1.42%  3%
clock latency / skew (sign-off)        285 / 25 ps   259 / 30 ps   350 / 80
synthesized cells                      77,243        77,331        98,000
placed cells                           92,148        94,272        (none)
die area                               39,612 um2    39,612 um2    39,500 to 39,700
utilization after routing              62.0%         62.4%         (none)
power, workload                        81.6 mW       82.1 mW       (none)
=====================================  ============  ============  =========

Timing and power rest
on the typical-only SRAM views and are estimates. The mutant draw caught 29
of 30 and 20 of 20 again, with mutant 19 surviving; it is now proved
equivalent (``doc/verification.rst``, Mutants).
