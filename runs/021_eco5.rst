Runs 65 to 70: ring framing through a ring reset (ECO 5), both grades
=====================================================================

Release 1.7 mends the ring node's packet framing on release 1.6's layouts
as a metal-only change (Plan, Ring framing through a ring reset). All runs
were made in the development checkout on a machine with an empty build
folder: ``make signoff-build signoff-build-1250`` rebuilt every level up
to ECO 4 from the committed files, and ``make release-hashes`` found the
16 final DEF and GDS of releases 1.2 to 1.5 equal to their releases'. The
ECO 4 stage repeated release 1.6's development figures (2,738 / 2,613
cells added, 1 / 5 other nets moved). Runs 65 and 66 are the stage
(``make ECO=eco5 final``, ``GRADE=1250``), runs 67 and 68 the whole
sign-off of the result.

Cause
-----

The node framed flits by position, and the ring reset cleared the framing
flops. With back-to-back traffic through the end of a ring reset, the bench
run that the fix added (``+test=ring_reset_framing``) fails on release
1.3's RTL as the fault was reported (``make ECO=eco5 check-metal-faults``)::

  ERROR at 375.158 ns (clk cycle 423, ring cycle 37): s_axis_tready high while the decoder is disabled
  ERROR at 375.158 ns (clk cycle 423, ring cycle 37): s_axis_tready rose while CONTROL holds enable 0
  ERROR at 375.950 ns (clk cycle 423, ring cycle 38): forwarded flit: got valid 0 data 03800001, expected 02800001 (ring edge 6 after ring_rst_n rose)
  BENCH FAIL

The cut packet's payload, taken as a header, wrote ``CONTROL`` (enable 1,
limit 0), and the read behind it was taken as that write's data.

What failed on the way
----------------------

- The nearest complete spare group at 1,250 MHz (``g39``, 17.6 um) would
  have left 475 function cells beyond 30 um of a complete group. The stage
  now runs the spare check with each candidate's cells in use and takes the
  nearest that passes (``g76``, 19.9 um).
- The first whole sign-off runs failed the design check at once: the added
  bench run made 13 runs, and the bench takes at most 12. The framing steps
  now end the ``ring_reset`` run.
- Two makes of the same level side by side (the sign-off's and an
  equivalence target's, both rebuilding the final stage after a settings
  change) collided in the stock flow's report and GDS steps. Both stages
  were built again one make a level.

Runs 65 and 66: the stage
-------------------------

====================================  ======================  ======================
figure                                1,125 MHz               1,250 MHz
====================================  ======================  ======================
spare group, distance                 ``g83``, 6.7 um         ``g76``, 19.9 um
edits, nets touched                   22, 15                  22, 15
nets added, removed, reconnected      4, 2, 9                 4, 2, 9
cells changed, added                  0, 0                    0, 0
other nets whose wires moved          1 (a ``ring_clk``       0
                                      branch)
antenna, router violations            0, 0                    0, 0
setup SS, functional (project timer)  +49.5 ps                +41.1 ps
hold FF, both modes                   +12.4 ps                +12.3 ps
hold ring to core, test, FF           +44.7 ps                +29.9 ps
hold core to ring, test, FF           +96.8 ps                +98.2 ps
pins over slew or load limit, SS      0                       0
====================================  ======================  ======================

The start's figures (release 1.6) are the same to 0.1 ps but for the
core-to-ring hold at 1,125 MHz (+96.9 ps). The stage repeats: the
1,125 MHz final DEF came out byte for byte the same in three builds
(``eb90b958``).

Runs 67 and 68: whole sign-off
------------------------------

``make ECO=eco5 signoff SIGNOFF_ARGS=--record`` and the same with
``GRADE=1250`` gave SIGNOFF PASS at both grades, 29 checks each (antenna,
rebuilt, levels, faults and record not applicable), and wrote the rows of
``runs/signoff.csv`` (``runs/excerpts/067_068_signoff_verdicts.txt``)::

  PASS  frozen       11 of 11 items passed, 269 s
  PASS  equiv        6 of 6 items passed, 1357 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS ezhou_ldpc_eco5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ezhou_ldpc_1250_eco5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  =====================  =====================
figure (sign-off)              release 1.6 → 1.7,     release 1.6 → 1.7,
                               1,125 MHz              1,250 MHz
=============================  =====================  =====================
setup SS / hold FF             +50.9 / +12.4 ps,      +43.3 / +12.3 ps,
                               unchanged              unchanged
clock slew TT                  52.5 ps, unchanged     56.5 ps, unchanged
power TT, workload             81.2 → 81.17 mW        87.1 → 87.13 mW
IR drop, worst rail            1.40%, unchanged       1.49%, unchanged
cells added / removed / moved  0 / 0 / 0 (resized 0)  0 / 0 / 0 (resized 0)
nets rerouted                  16                     15
mutants caught                 29 of 30, 20 of 20     29 of 30, 20 of 20
                               control                control
=============================  =====================  =====================

Mutant 19 survives as before. The project checks passed on both layouts
(``make ECO=eco5 checks``, run by the sign-off target), with the spare
check taking the four used spares from the stage's summary.

Runs 69 and 70: release runs
----------------------------

``make ECO=eco5 signoff-release`` and the same with ``GRADE=1250`` at
f410c7a, each in its own folder, gave SIGNOFF PASS with 30 checks, the
records 24 of 24 equal, frozen 11 of 11 and goals 8 of 8, and nothing open
(``runs/excerpts/069_070_release_verdicts.txt``).

Clean clone and other runs
--------------------------

A clean clone at 70e3eef with an empty build folder built the 1,250 MHz
grade's levels (``make signoff-build-1250``): releases 1.2 to 1.5's final
DEFs came out as ``eco/release_hashes.txt`` records them, and ECO 4
(``f8993d75``) and ECO 5 (``85acb07f``) byte for byte as in the
development build, although the 1,250 MHz ECO 2 to 4 configurations, which
the ECO 3 and ECO 4 stages read, had gained the core period in between.

``make ECO=eco5 views`` passed with the LEF equal to release 1.0's
(``b619eeb4``). ``make ECO=eco5 check-faults``, ``check-spares-faults``
(both grades) and ``check-metal-faults`` saw every bad input fail. ``make
ECO=eco5 equivalence-final`` ended INCONCLUSIVE (exit 2) three times at
1,125 MHz within the prover's 600 s budget: twice guided by ECO 5's
synthesis stages (diagnosis at the output unit's data registers), and once
by ECO 1's, from which the layout descends (diagnosis at
``ring_out_valid``, 287 registers without a partner). It is not a pass and
stands in ``tb/pending``. Release 1.6's ``equivalence-final`` exited 0 in
the same build. The ECO 4 levels of this build were not signed off again, and the
1,125 MHz grade had no clean-clone build.
