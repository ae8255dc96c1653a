Releases
========

Release 1.5
-----------

Release 1.5 lowers the leakage of release 1.4's routed layouts of both
grades once more, in the clock tree: every leaf buffer of the tree, the
buffer that drives registers, goes from its SLVT cell to the LVT twin of the
same footprint and pins, in place. No cell moves, none is added or removed,
and no wire, via or fill shape changes. The trunk, the branches, the SRAM
branches and the clock gates stay as they are. Function, RTL, bench, cases
and design description are release 1.3's. The stage is ``make ECO=eco3
final`` (``doc/plan.rst``, Clock tree leakage (release 1.5)).
``runs/018_eco3.rst`` records the runs that built and judged the stage (runs
45 to 50), and ``runs/019_release_1_5.rst`` the release build with release
1.4's and release 1.5's figures side by side.

Sign-off
~~~~~~~~

Release 1.5 was built in a fresh clone with an empty build folder, on a
machine without any earlier build:

#. ``make signoff ECO3_SIGNOFF_ARGS=--record`` at 75b940d built all eight
   levels of both grades. Release 1.2's, 1.3's and 1.4's final DEFs came
   out byte for byte equal to their releases', and the ECO 3 layouts equal
   to runs 49 and 50. Of its first three sign-off runs, the out-of-memory
   killer ended the 1,125 MHz ECO 3 run and release 1.4's 1,125 MHz run,
   while the stage's bad inputs ran beside them; the 1,250 MHz ECO 3 run
   (run 52, record written) went on. Make was stopped after its second
   group had started (release 1.4's 1,250 MHz run, run 54, and release
   1.2's 1,125 MHz run, run 55), and a swap file was added to the machine.
#. The remaining levels were signed off in the same clone, on the layouts
   that make had built, with the targets that ``make signoff`` runs, at most
   three sign-off runs at a time: the 1,125 MHz ECO 3 run again (run 51,
   record written) and release 1.2's 1,250 MHz run (run 56) at c73a071,
   release 1.3's runs (runs 57 and 58) and release 1.4's 1,125 MHz run
   again (run 53) at 616ea39, each with the project checks.
#. The ECO 3 rows of ``runs/signoff.csv`` were committed as c73a071
   (1,250 MHz) and 616ea39 (1,125 MHz). Commits 75b940d to 616ea39 change
   no design, constraint, flow, ECO, sign-off or design-description file;
   they add CI steps, docs and the ``awk`` fix of the stage's bad inputs
   in ``checks.mk``.
#. ``signoff run --release`` of the 1,250 MHz ECO 3 configuration at c73a071
   (run 60) and of the 1,125 MHz one at 616ea39 (run 59), each with its own
   ``--out``. ``make views``, ``make GRADE=1250 ECO=eco3 views`` and ``make
   ECO=eco3 views`` at c73a071; release 1.2's LEF, the base that the ECO
   levels' LEFs are compared with, is release 1.0's (``b619eeb4``).
#. ``make ECO=eco3 check-clock-faults check-faults compare-start
   equivalence-final`` and the same with ``GRADE=1250``, at c73a071
   (1,250 MHz) and 616ea39 (1,125 MHz); ``make ECO=eco3 integration-tables``
   of both grades from runs 51 and 52. ``make ECO=eco2 views`` of both
   grades, for the comparison of the timing models with release 1.4's.

Runs 51 and 52 gave SIGNOFF PASS with 29 checks and ``record`` not
applicable; runs 59 and 60 ended with the release bars met and nothing
open, the records equal and the frozen comparison and its goals met
(``runs/excerpts/051_060_release_verdicts.txt``)::

  PASS  frozen       23 of 23 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc_eco3: 30 passed; not applicable: antenna, rebuilt,
  levels, faults
  figures: cells_added=0 cells_removed=0 cells_resized=847 cells_moved=0
  nets_rerouted=0

  PASS  frozen       23 of 23 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc_1250_eco3: 30 passed; not applicable: antenna,
  rebuilt, levels, faults
  figures: cells_added=0 cells_removed=0 cells_resized=731 cells_moved=0
  nets_rerouted=0

The frozen comparison has 23 items, one fewer than release 1.4's, since
``clock_tree`` is left out (``doc/plan.rst``, Clock tree leakage (release
1.5)). Release 1.2's configurations passed again in runs 55 and 56,
release 1.3's in runs 57 and 58 and release 1.4's in runs 53 and 54, all
with their records unchanged. Run 58 is the first whole run of release
1.3's 1,250 MHz configuration since release 1.3's own, as release 1.4's
record had it still running. Every sign-off run of the build had
ended before this record was written. The project checks passed on every
level after its sign-off run. ``make check-faults``, ``make
check-leakage-faults`` and ``make check-clock-faults`` of both ECO 3
levels then ran, and every check failed on its bad input. CI (``bash
.ci/run`` on a clean clone at adcf70a) passed 20 steps of 20 in 18 minutes, beside
three sign-off runs.

Release 1.5 is tagged ``v1.5``, on the commit that carries these notes.
Between 75b940d and that commit no RTL, bench, case, constraint, flow, ECO
stage, sign-off configuration or design-description file changes; the
commits add CI steps, documents, the ECO 3 rows of ``runs/signoff.csv``,
the ``awk`` fix of the stage's bad inputs, and the ``compare-models`` and
``signoff-release`` make targets.

Views
~~~~~

The manifests of the release build:

::

  # Ezhou-LDPC hand-off views
  level ezhou_ldpc_eco3, core clock 889 ps
  commit c73a071acefe5180c7da254619262edb447db93b
  work tree clean

     131494532  ece094ddb4149ca65c012d1f609762e8087f0f92249220ce92dc3766a04c23d0  ezhou_ldpc.gds
         51991  b619eeb4f2f4fcf0182c46b9a5a49ebf5187b71d9f75ab472bdc0bdd83276bff  ezhou_ldpc.lef
        762896  0f4b8916eccab2737b0f49f8e10144469d897efe5bbfe70e47f184be6da704f1  ezhou_ldpc_SS.lib
        756215  ae224acc15630b26f5963e1d47610e2fa96f5ace51e20ef3310580e28561f0b0  ezhou_ldpc_FF.lib
      12818404  16183c401a6ad7acb007a0937f402181141c48970d25797daad0f4173e96df9a  ezhou_ldpc.v
     116559378  3b0b372d7dabc2be68956d0252b2c068ad7178970991eb746d9e056b276d5eae  ezhou_ldpc.spef
          5282  58d4685ae554c5c3cf4d807944108711e5e532c6137a43559198fe5c2a345918  ezhou_ldpc_func_SS.sdc
          5258  ab11053f680e296ce46f609f07c6bba676af2f6df10f8690bb1f9ab0c3e47cbf  ezhou_ldpc_func_FF.sdc
          5759  f30b9f15946f190f68f7d31839ec93fd1f439e2475ea02dcc8a9e42deb5b1c8d  ezhou_ldpc_shift_SS.sdc
          5735  80961740abd0d8d17cd207bb8e038dc34214894fcc725452fbe76a84b8970135  ezhou_ldpc_shift_FF.sdc

::

  # Ezhou-LDPC hand-off views
  level ezhou_ldpc_1250_eco3, core clock 800 ps
  commit c73a071acefe5180c7da254619262edb447db93b
  work tree clean

     133018744  60d5ccbab76e09d98d02c3d9c96276a03f48ac63096145d9f631c83005a1b81d  ezhou_ldpc.gds
         51991  b619eeb4f2f4fcf0182c46b9a5a49ebf5187b71d9f75ab472bdc0bdd83276bff  ezhou_ldpc.lef
        752697  d92aef36846ed0e29d1a5974d49cc37d946eb733202a0643635b6fc4c4da818d  ezhou_ldpc_SS.lib
        755275  dcc17c03e3294ad601871e27add8e324a2acc09df42ae8cbc44b6a99acd7c162  ezhou_ldpc_FF.lib
      12856406  2eb575cda12593e4cd9957b4dc02617c9228772a8a2f8ca716017c2ec8fd56f7  ezhou_ldpc.v
     115890682  1a9fcf8acff9ab98e4f58d3f19ac4412af93fd45bf75ded25f0364bba1180fda  ezhou_ldpc.spef
          5277  c83b33a70397c377742c01f1bda7c1857431d41e00f4e375d3d624e36fc57dba  ezhou_ldpc_func_SS.sdc
          5272  63d4a28eaeb88ecfc257bac606c58c93150e84ba4290acf838213db1a20c03e5  ezhou_ldpc_func_FF.sdc
          5754  234712e1e1a3d93bd6b41b89f25e25beabc902a268a9ce8ba4151a1625dada09  ezhou_ldpc_shift_SS.sdc
          5749  bd4674062dbbe22c183cd89571de111fd12cccd270ebb54e9e16b43159f1e4b5  ezhou_ldpc_shift_FF.sdc

Both LEFs equal release 1.0's (``b619eeb4``). Against release 1.4's views,
the netlist, SPEF and GDS carry the swapped leaves' new cell names. ``make
ECO=eco3 compare-start`` found every placement of the GDS equal by function
and every top-level shape equal on all 43 layers, with 847 / 731 placements
of another threshold, and the flow's SPEF equal but for the swapped pins'
cell names, at both grades. The views of release 1.4's layouts, written
again in this build by ``make ECO=eco2 views``, equal release 1.4's
manifests file by file but for the GDS, whose library and cell headers carry the
time it was written.

What is open
~~~~~~~~~~~~

Nothing that the sign-off command checks is open, and release 1.4's
leakage target is met at release 1.5's level. Release 1.4's two leakage
rows stay in ``tb/pending`` for release 1.4's level, whose layouts do not
change. The test mode's capture cycle between ``ring_clk`` and ``clk``
registers stays untimed for hold (design review, row 38), and the ring
inputs keep less hold through the hand-off models than flat (row 37); the
README lists these with the rest of what is weak.

Release 1.4
-----------

Release 1.4 lowers the standard-cell leakage of release 1.3's routed layouts
of both grades by swapping cells to a higher-threshold twin in place: no
cell moves, none is added or removed, and no wire, via or fill shape
changes. Function, RTL, bench, cases and design description are release
1.3's. The stage is ``make ECO=eco2 final`` (``doc/plan.rst``, Leakage
recovery (release 1.4)). ``runs/016_eco2.rst`` records the runs that built
and judged the stage (runs 35 and 36), and ``runs/017_release_1_4.rst`` the
release build with both releases' figures side by side.

Sign-off
~~~~~~~~

Release 1.4 was built in a fresh clone with an empty build folder:

#. ``make signoff ECO2_SIGNOFF_ARGS=--record`` at 44bf149 built all six
   levels of both grades. Release 1.2's and 1.3's final DEFs came out byte
   for byte equal to their releases', and the ECO 2 layouts equal to run
   35's. Of its first three sign-off runs, the 1,125 MHz ECO 2 run (run 37,
   record written) and release 1.2's 1,125 MHz run (run 39, record
   unchanged) passed with their checks. The machine's out-of-memory killer
   ended the 1,250 MHz ECO 2 run, and make stopped.
#. The remaining levels were signed off in the same clone at 44bf149 with
   the targets that ``make signoff`` runs: the 1,250 MHz ECO 2 run (run 38,
   record written), release 1.2's 1,250 MHz run (run 40, record unchanged)
   and release 1.3's runs (run 41, record unchanged, and run 42), each with
   the project checks. Release 1.3's 1,125 MHz run was killed once more by the
   out-of-memory killer, when a fourth run started beside three, and was run
   again.
#. The ECO 2 rows of ``runs/signoff.csv`` were committed as c9a271a and
   935a8a8, and put in the file's sorted order in e2d8591. Commits 44bf149
   to e2d8591 change no design, constraint, flow, ECO, sign-off or
   design-description file.
#. ``signoff run --release`` of both ECO 2 configurations at e2d8591 (runs 43
   and 44), each with its own ``--out``. ``make ECO=eco2 views`` at c9a271a
   and ``make GRADE=1250 ECO=eco2 views`` at e2d8591, with ``BASE_VIEWS_DIR``
   at release 1.3's views, whose LEF is release 1.0's (``b619eeb4``).
#. ``make ECO=eco2 check-faults check-leakage-faults compare-start`` and the
   same with ``GRADE=1250``.
#. The equivalence of the patched RTL with both recovered netlists,
   unknowns free: exit 0 at both grades (``make ECO=eco2
   equivalence-final``), run on the development build, whose final netlists
   are byte for byte the release build's. Sign-off's ``equiv`` proves each
   recovered netlist against release 1.3's synthesized netlist.

Runs 37 and 38 gave SIGNOFF PASS with 29 checks and ``record`` not
applicable; runs 43 and 44 ended with the release bars met and nothing open,
the records equal and the frozen comparison and its goals met
(``runs/excerpts/037_044_release_verdicts.txt``)::

  PASS  frozen       24 of 24 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc_eco2: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

  PASS  frozen       24 of 24 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc_1250_eco2: 30 passed; not applicable: antenna,
  rebuilt, levels, faults

Release 1.2's configurations passed again in runs 39 and 40 and release
1.3's 1,125 MHz one in run 41, with their records unchanged; release 1.3's
1,250 MHz run (run 42) had passed every check that had ended, with four
still running, when these notes were written. ``make check-faults`` and ``make
check-leakage-faults`` of both ECO 2 levels then ran, and every check failed
on its bad input. CI (``bash .ci/run`` on a clean clone at 21c4b26) passed 18
steps of 18 in 20 minutes.

Release 1.4 is tagged ``v1.4``, on the commit that carries these notes.
Between 44bf149 and that commit only documents, pictures, the picture script
and the ECO 2 rows of ``runs/signoff.csv`` change; no other file that the
sign-off runs read differs.

Views
~~~~~

The manifests of the release build:

::

  # Ezhou-LDPC hand-off views
  level ezhou_ldpc_eco2, core clock 889 ps
  commit c9a271a8b8357f106eb024e75e089c904677d62b
  work tree clean

     131480112  1271dddc0c952eef7fb0ca95fa7d0e1e1aee027802a5eb25583bc28056d3af11  ezhou_ldpc.gds
         51991  b619eeb4f2f4fcf0182c46b9a5a49ebf5187b71d9f75ab472bdc0bdd83276bff  ezhou_ldpc.lef
        763019  d385f57f29906c74be86b5b23c73f95f585df79145c4484323c18f06d0cae3e8  ezhou_ldpc_SS.lib
        756394  9bb8563a4df8253bed5a9623e2cbe4914cc3a8745ac52864659a88c2c306051d  ezhou_ldpc_FF.lib
      12819251  ac580bb2eb0d090d4b256d0675dbde7113d3d00f53022fa9b34786efc4633538  ezhou_ldpc.v
     116561072  6c5bd823e6dd5b5afd13e70d83b96e50aa122d2ce5e67b8a4fba060051e9ee8a  ezhou_ldpc.spef
          5270  c2e1e0457832f6382ccf349f0a79a166553992d7fd81c7e874defe03ed10ff96  ezhou_ldpc_func_SS.sdc
          5268  14fad2917e43c1a5a48f570246440eec96ac8836088d9a49d2fcb86af713de86  ezhou_ldpc_func_FF.sdc
          5747  f603d60b1f5f093a0615a9fc46e0a63c24911483845dd9de0de2b7663977faf6  ezhou_ldpc_shift_SS.sdc
          5745  8bb62c02905d8af31ca192704acb1798863b43265edcab76aed9cedbeee8c35a  ezhou_ldpc_shift_FF.sdc

::

  # Ezhou-LDPC hand-off views
  level ezhou_ldpc_1250_eco2, core clock 800 ps
  commit e2d8591d99b453b0425430068ded457d6e0b7da0
  work tree clean

     132995570  c1f40f22584e211952cd97ffd4590a6fde5954757443d81ef97b890d44198f2a  ezhou_ldpc.gds
         51991  b619eeb4f2f4fcf0182c46b9a5a49ebf5187b71d9f75ab472bdc0bdd83276bff  ezhou_ldpc.lef
        750208  f9a693f5752e04c2680db2ba6bd1aa772f9ff775716750c621640337cef390f5  ezhou_ldpc_SS.lib
        754693  8da40ae296ea6fbed5ed6a413ffe93752ecb4d2563ff7c7a400c15e3342936ab  ezhou_ldpc_FF.lib
      12857137  969f8e9530f789b54563800920bb0011ce8efc6957bf8c0b4a4dab71a1393ed0  ezhou_ldpc.v
     115892144  a7729201600f2557a5de396b24719ec4ec4a396c67e228724ec8cb441da21596  ezhou_ldpc.spef
          5278  7ffb39e45d5c04a8b111aa815167bb304cd5377eff68699ad91c76b30add5390  ezhou_ldpc_func_SS.sdc
          5275  4f1fa42315f6cedfba47b76a898fde604e5b56a976dc51674ef84bcce85f971f  ezhou_ldpc_func_FF.sdc
          5755  93f1871f3793613ca0228ac99c41ca1028ad44963baa1d9f68f9267440ad82d4  ezhou_ldpc_shift_SS.sdc
          5752  7d487978adf9b1895ac1890b54210e3be2bd21b1b97ecc7639049d98a842a107  ezhou_ldpc_shift_FF.sdc

Both LEFs equal release 1.0's (``b619eeb4``). The views that the
integration notes' figures come from were built from the same final layouts
in the development build; their files equal these but for the GDS.
Against release 1.3's views, the netlist, SPEF and GDS carry the swapped
cells' new names. ``make ECO=eco2 compare-start`` found every placement of
the GDS equal by function and every top-level shape equal on all 43 layers,
and the SPEF equal but for the swapped pins' cell names and, at a few pins
of swapped cells, the last digit of a resistance or capacitance (2 lines at
1,125 MHz, 9 at 1,250 MHz), since the twins' pin shapes are not identical
to the last nm.

What is open
~~~~~~~~~~~~

The leakage target is missed at both grades: 0.626 mW against 0.528 mW at
1,125 MHz and 0.758 mW against 0.631 mW at 1,250 MHz, at SS on the power
check. Both rows stand in ``tb/pending`` under a key of the project's own,
since no check of the sign-off command measures this figure. Nothing that
the sign-off command checks is open.

Release 1.3
-----------

Release 1.3 is a functional ECO of release 1.2's routed layouts of both
grades. The status beat carries the failed-row count in bits 39:32
(Interface, Output stream); nothing else of the interface changes. Release
1.2's RTL, bench, cases, constraints and flow stay as they are, and the
change is the patches in ``eco/eco1`` with the ECO stage in ``eco/``
(``doc/plan.rst``, Functional ECO 1). ``runs/014_eco1.rst`` records the
runs that built and judged the stage (runs 26 to 28), and
``runs/015_release_1_3.rst`` the release build with both releases' figures
side by side.

Sign-off
~~~~~~~~

Release 1.3 was built in a fresh clone with an empty build folder:

#. ``make final bumps``, ``make ECO=eco1 final`` and their ``GRADE=1250``
   twins at 9cf936a: release 1.2's final DEFs byte for byte equal to release
   1.2's own.
#. ``make signoff ECO_SIGNOFF_ARGS=--record`` and ``make GRADE=1250 signoff
   ECO_SIGNOFF_ARGS=--record`` at 3751008: release 1.2's configurations
   passed with their records unchanged (runs 29 and 31), the ECO
   configurations passed and wrote their records (runs 30 and 32), and the
   project checks passed on all four layouts. The ECO rows of
   ``runs/signoff.csv`` were committed as a6c5d49; commits 3751008 to
   a6c5d49 change no design, constraint, flow or sign-off file.
#. ``signoff run signoff/ezhou_ldpc_eco1.toml --release`` at a6c5d49 (run
   33) and ``signoff run signoff/ezhou_ldpc_1250_eco1.toml --release`` at
   ec5374d (run 34), each with its own ``--out``. From a6c5d49 on, no RTL,
   bench, case, constraint, flow, ECO, sign-off or design-description file
   changes; the Makefile gains the ECO's picture target and writes the ECO
   level's stitching DEF from its patched database (93ea031), which the
   release build's was written from by the same command, and ``checks.mk``
   gains the fault below.
   ``make ECO=eco1 views`` and ``make GRADE=1250 ECO=eco1 views`` with
   ``BASE_VIEWS_DIR`` at release 1.2's views (whose LEF is release 1.0's,
   ``b619eeb4``).
#. ``make ECO=eco1 check-faults check-eco-faults`` and the same with
   ``GRADE=1250``, from 7c77e76, which adds the ECO level's bad input for
   the exception check.
#. The equivalence of the patched RTL with the ECO's synthesized and final
   netlists, unknowns free, for both grades: exit 0 in all four jobs, run on
   a development build whose ECO layouts are byte for byte the release
   build's (run 28).

Runs 30 and 32 gave SIGNOFF PASS with 29 checks and ``record`` not
applicable; runs 33 and 34 ended with the release bars met and nothing open,
the records equal and the frozen comparison and its goals met
(``runs/excerpts/029_032_signoff_verdicts.txt`` and
``033_034_release_verdicts.txt``)::

  PASS  frozen       8 of 8 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc_eco1: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

  PASS  frozen       8 of 8 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc_1250_eco1: 30 passed; not applicable: antenna,
  rebuilt, levels, faults

Release 1.2's configurations passed again in runs 29 and 31 with their
records unchanged. ``make check-faults`` and ``make check-eco-faults`` of
both ECO levels then ran, and every check failed on its bad input. CI
(``bash .ci/run`` on a clean clone at ffba2bc) passed 16 steps of 16 in 19
minutes.

Release 1.3 is tagged ``v1.3``, on the commit that carries these notes. No
file that the sign-off runs read (RTL, bench, cases, constraints, flow, the
ECO's patches and scripts, sign-off configurations and design descriptions)
differs between a6c5d49, ec5374d and that commit.

Views
~~~~~

The manifests of the release build:

::

  # Ezhou-LDPC hand-off views
  level ezhou_ldpc_eco1, core clock 889 ps
  commit 7c77e76fdad344efd628a872d980d14e1af2ed3c
  work tree clean

     131636774  a6685d5ee0517931d82cd9d8916df08696ef81b9ee59954b82dc823d2374e10c  ezhou_ldpc.gds
         51991  b619eeb4f2f4fcf0182c46b9a5a49ebf5187b71d9f75ab472bdc0bdd83276bff  ezhou_ldpc.lef
        763021  865db62b68fba8b91aadf15ada5e4ea044bfbc526e22405588a02cc78ffba7c1  ezhou_ldpc_SS.lib
        756394  6b450c5f98509279617bd55e37386891e8d3a6278c8634a830536708216e2d8e  ezhou_ldpc_FF.lib
      12821846  dd8d387e5f8a06a43e9a6f1713c6b757e2a74990ea3e57d387cbef31de7eb4d6  ezhou_ldpc.v
     116569167  77541897e9f84294c10f8acf9c8c063ec0f6b54acbb0c5eb80fa5fde034cd931  ezhou_ldpc.spef
          5280  1b20fcc38f86e8d0a51749a421b2cb4934a1b90dba3d6f51fd1180794ffae839  ezhou_ldpc_func_SS.sdc
          5272  6f8806da4dae6cc46bfbd632bb3d44de460c617e0064a21533129cc20963c93d  ezhou_ldpc_func_FF.sdc
          5757  76d8837021fd6d0100d10fd4a3ab4cef511e6085e858c00704a164ecd94d441a  ezhou_ldpc_shift_SS.sdc
          5749  baa733f1138df7d3363fc3b61dba96f3ddfd6b3b96bbb1013a751c58c7ba1b91  ezhou_ldpc_shift_FF.sdc

::

  # Ezhou-LDPC hand-off views
  level ezhou_ldpc_1250_eco1, core clock 800 ps
  commit 93ea031d3daf9639d03ee5498acb71f553a431ea
  work tree clean

     133081076  b6bcb94b166d58208b8db47cc91bfc716bfc6dbaa700deb5e44a4ba5c4fd43d4  ezhou_ldpc.gds
         51991  b619eeb4f2f4fcf0182c46b9a5a49ebf5187b71d9f75ab472bdc0bdd83276bff  ezhou_ldpc.lef
        750212  5e88cd1a21087a62c3b9a49b77118c4aafa21bf2ae8164e4792c04473853e73f  ezhou_ldpc_SS.lib
        754695  22b78875ace26e7f717ef714db52bc6d7b3cdeadfdfd2b1a6a16551738f5f2ac  ezhou_ldpc_FF.lib
      12859908  c225ce5165b8073b407acaa5eb4f78b0293164c912ec699eb24c259150383399  ezhou_ldpc.v
     115899829  37f4cc24d79d78d47e2be626f1365335242e296ae02232a47d03b17ca98ac85f  ezhou_ldpc.spef
          5283  247fcfbf46306374582189bce60b85af594250fe41560cc623f8185cae2abefd  ezhou_ldpc_func_SS.sdc
          5262  f9176610eb498be8f4b57117a034caa95f2720861b8861dfe8082823acc2d558  ezhou_ldpc_func_FF.sdc
          5760  13a8af85d103072689ca8ed117e7949f492c2313a4cc0e50f11084642301368b  ezhou_ldpc_shift_SS.sdc
          5739  f978aaf8c7984f8c08a692e9781dc30da310754f1dfd92fb0e32fdf5917c0e6d  ezhou_ldpc_shift_FF.sdc

Both LEFs equal release 1.0's (``b619eeb4``). The views that the
integration notes' figures come from were built from the same final layouts
in the development build; their files equal these but for the GDS, which
differs in 1,554 and 1,596 bytes of the stream (its size is the same).

What is open
~~~~~~~~~~~~

Nothing is open in ``tb/pending`` for either level of either grade. The
README's open items list what is weak: the new flops' clock slew, the
random-simulation comparison behind the patch, and the patched bench's
limits.

Release 1.2
-----------

Release 1.2 keeps both grades of release 1.1, from the same RTL (commit
73ac444), outline, pins and SRAM placement, and recovers the area and power
of the hold buffers on the scan shift paths and times ``scan_en``:

* The scan chains are reordered along the built clock tree before hold is
  repaired (``flow/scan_order.tcl``; ``doc/plan.rst``, Scan).
* The test mode gives ``scan_en`` the specification's 5 ns input budget at
  100 MHz, so sign-off times every scan-enable pin and the capture edge; the
  layout times the ``scan_en`` tree instead of a false path.
* Setup is repaired to 25 ps behind the tree and in the routed ECO, and hold
  repair may use ``HB4xp67``.
* The reset's crossing entry names the test mode too.

``runs/012_scan_order.rst`` records the runs that decided each change (runs
16 to 21, one of them failed), and ``runs/013_release_1_2.rst`` the release
build with the figures of both releases side by side.

Sign-off
~~~~~~~~

Release 1.2 was built in a fresh clone with an empty build folder:

#. ``make final bumps`` and ``make GRADE=1250 final bumps`` at 9d517c1.
#. ``make signoff`` and ``make GRADE=1250 signoff`` with
   ``SIGNOFF_ARGS="-j 4 --record"`` at 9d517c1 (runs 22 and 23): SIGNOFF PASS
   with 28 checks each and ``record`` not applicable, since each run wrote its
   grade's 22 figures to ``runs/signoff.csv``. The file was committed as
   19225ec. Commits 9d517c1 to 19225ec change no design, constraint, flow or
   sign-off file.
#. At 19225ec, ``make checks`` and ``make GRADE=1250 checks``: every project
   check passed on both layouts.
#. At 19225ec, ``make views`` and ``make GRADE=1250 views``: each passed all its checks, the 1,250 MHz
   grade's LEF equal to release 1.0's.
#. At 19225ec, ``signoff run signoff/ezhou_ldpc.toml --release`` (run 24) and
   ``signoff run signoff/ezhou_ldpc_1250.toml --release`` (run 25), each with
   its own ``--out``.
#. The equivalence of the synthesized, placed and final netlists with the
   RTL, unknowns free, for both grades: exit 0 in all six jobs.

Runs 22 and 23 gave SIGNOFF PASS with 28 checks and ``record`` not applicable;
runs 24 and 25 ended with the release bars met and nothing open
(``runs/excerpts/022_023_signoff_verdicts.txt`` and
``024_025_release_verdicts.txt``)::

  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

  PASS  record       24 of 24 items passed
  SIGNOFF PASS ezhou_ldpc_1250: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

``make check-faults`` and ``make GRADE=1250 check-faults`` then ran on both
release layouts, and every project check failed on its bad input, as did
both checks of ``make GRADE=1250 check-grade-faults``.

Release 1.2 is commit 19225ec, tagged ``v1.2``; the commits after it change
only documents, records and reports that the layout stages and the sign-off
command do not read.

Views
~~~~~

The manifests of the release build:

::

  # Ezhou-LDPC hand-off views
  level ezhou_ldpc, core clock 889 ps
  commit 19225ec686504188d183a2c4cc149354e0e1b443
  work tree clean

     131391340  668b3534e2bf08332eb34d9a2fa1ef63df62d58a470c6c85a564b5d702612e88  ezhou_ldpc.gds
         51991  b619eeb4f2f4fcf0182c46b9a5a49ebf5187b71d9f75ab472bdc0bdd83276bff  ezhou_ldpc.lef
        763067  cce13c90f568758a913e03cc5850faa32379c339fecc562cb31dc0f149b46ff4  ezhou_ldpc_SS.lib
        756357  fd1897910d8d5374220254744b9b830565fbd1fc3b101de462deb2764a62b6d5  ezhou_ldpc_FF.lib
      12809402  c26bba7fb62e596f8c69a8716e77113877c246defd5c15392dc423385bee4ece  ezhou_ldpc.v
     116256200  3e4384e153d37e872c4db7ad13f6ce55eb1289b1aa0b097bce7195dd0b7ae1dd  ezhou_ldpc.spef
          5281  352f80f25b226f2f617673fe34bd8c1b0ef9fe4b900cccbd30681214365b57c8  ezhou_ldpc_func_SS.sdc
          5272  13791b0adb884cfb1b3db1b29475a1f27b98df6d4fd91305c96d1196c4c9313d  ezhou_ldpc_func_FF.sdc
          5758  ae95d7c4b3d7a6f45afd2b76bb3ae652df4afba5418d896522d25075b18914b2  ezhou_ldpc_shift_SS.sdc
          5749  a73f0a66990de0815ce06cf69590ae11b9f5833ad528c221893c9c78ceee68bc  ezhou_ldpc_shift_FF.sdc

::

  # Ezhou-LDPC hand-off views
  level ezhou_ldpc_1250, core clock 800 ps
  commit 19225ec686504188d183a2c4cc149354e0e1b443
  work tree clean

     132754362  846ba52c1f4a4c4c04b9fc0de859f16f15c7f17acb36b5a27911d3838410120e  ezhou_ldpc.gds
         51991  b619eeb4f2f4fcf0182c46b9a5a49ebf5187b71d9f75ab472bdc0bdd83276bff  ezhou_ldpc.lef
        750028  183a9694fb2b485dab0b881cef4b46308de201f4b3561c9551968d01548044bb  ezhou_ldpc_SS.lib
        754714  559547a863936e5dbb7f3f534f63956748571c6b61cd684536da5f17c5af8e0a  ezhou_ldpc_FF.lib
      12847648  be4657cff559cb4d5221ec7dc115aeb2c011baf6055288856c8d0363211ce70f  ezhou_ldpc.v
     115607948  a8d72b6317b0651d99996aab4ee9e1df7b4ee44eb6c0d5effdc4822f20e89ffa  ezhou_ldpc.spef
          5272  cc2d328ba5189ceb8dc2cef32cc47d90716acaeaef75d6bdbe911d5d8889c23d  ezhou_ldpc_func_SS.sdc
          5275  5bb37f9c9783edab9de202e9ea81639b3f4e1f90e703480ca38b7bc85d00ba4c  ezhou_ldpc_func_FF.sdc
          5749  df3cb0173985c5a1bb8ac530448779b0efaad20680d1326357d95cd5792a2957  ezhou_ldpc_shift_SS.sdc
          5752  3f448c60680d9449abba613e46d6584c8cf627482966156067d28ad5b459fc39  ezhou_ldpc_shift_FF.sdc

The two LEF files are the same file, and the same as release 1.0's and
1.1's (``b619eeb4``): the outline and every pin are unchanged.

Open and unchecked
~~~~~~~~~~~~~~~~~~

Release 1.1's list below stands, with these changes:

* Closed: hold buffers on scan shift paths are 154 (1,125 MHz) and 174
  (1,250 MHz), from 8,261 and 7,458; ``scan_en`` is timed in sign-off's test
  mode to all 22,602 scan-enable pins, at SS and FF.
* Closed: the 1,250 MHz grade's hold at FF is +12.3 ps and its setup at SS
  +43.8 ps (release 1.1: +10.2 and +23.6 ps).
* New: the largest remaining class of hold buffers is functional paths
  between flops under different clock gates (1,041 and 1,128 buffers).
* New: the scan wire is 13% and 11% longer than release 1.1's, and a shift
  of every chain takes 2.6% less power at 1,125 MHz and 0.5% more at
  1,250 MHz.
* New: the 1,250 MHz grade's standard-cell leakage rose by 21% and its SLVT
  share from 5.50 to 7.77%, since setup is repaired to 25 ps in both grades.
* New: the layout leaves ``scan_en``'s pairing with ``ring_clk`` to sign-off's
  test mode, where it passes, and the test mode references ``scan_en`` to
  the mean ``clk`` arrival for both domains.
* ``tb/pending`` is empty for both grades.

Release 1.1
-----------

Release 1.1 adds a second speed grade of the macro. Both grades are the same
RTL (commit 73ac444, frozen at ecda317), in the same outline, with the same
pins and SRAM placement:

=================  ===================  =======================================  ==========================
grade              level                configuration                            build folder
=================  ===================  =======================================  ==========================
1,125 MHz          ``ezhou_ldpc``       ``signoff/ezhou_ldpc.toml``              ``build/ezhou_ldpc/``
1,250 MHz          ``ezhou_ldpc_1250``  ``signoff/ezhou_ldpc_1250.toml``         ``build/ezhou_ldpc_1250/``
=================  ===================  =======================================  ==========================

The 1,125 MHz grade is release 1.0's layout, rebuilt bit for bit. The
1,250 MHz grade is release 1.0's flow at 800 ps with nothing else changed
(``runs/010_grade_1250.rst``); its constraints differ from release 1.0's only
in the core period and the crossing and reset bound, both taken from one
variable that its configuration sets.

Sign-off
~~~~~~~~

Release 1.1 was built in a fresh clone with an empty build folder
(``runs/011_release_1_1.rst``):

#. ``make final`` and ``make GRADE=1250 final`` at a8fc986, each final DEF
   equal to that of its earlier build (runs 9 and 11).
#. ``make signoff`` and ``make GRADE=1250 signoff`` at b42d9c0: SIGNOFF PASS
   with 29 checks each, the record checks equal to release 1.0's rows and to
   the grade's rows that run 11 wrote (runs 12 and 13), then every project
   check of each grade.
#. At f17f983, ``make views`` and ``make GRADE=1250 views``, each passing all
   its checks, the grade's LEF equal to release 1.0's.
#. At f17f983, ``signoff run signoff/ezhou_ldpc.toml --release`` (run 14) and
   ``signoff run signoff/ezhou_ldpc_1250.toml --release`` (run 15).

Runs 14 and 15 both ended with the release bars met and nothing open
(``runs/excerpts/014_release_verdicts.txt`` and ``015_release_verdicts.txt``)::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ezhou_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ezhou_ldpc_1250: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Each report marks its run as a release. Release 1.1 is commit f17f983,
tagged ``v1.1``; the commits after it change only documents and records.

Runs 12 to 15 read the design, constraint and flow files of the release
commit; commits b42d9c0 to f17f983 change none that the layout stages or the
sign-off command read.

Views
~~~~~

The views are never committed. ``make views`` and ``make GRADE=1250 views``
write them from each grade's final layout; ``doc/integration.rst`` (Hand-off
views, and Speed grade 1,250 MHz) describes them. The manifests of the
release build:

::

  # Ezhou-LDPC hand-off views
  level ezhou_ldpc, core clock 889 ps
  commit f17f983273fa3d8d3d34396ac6a7509926621b04
  work tree clean

     133942824  1eaa7b954254212c801678908f487d7b9210f09fb4881b029c1ee675e4844a82  ezhou_ldpc.gds
         51991  b619eeb4f2f4fcf0182c46b9a5a49ebf5187b71d9f75ab472bdc0bdd83276bff  ezhou_ldpc.lef
        762279  3e98caddb0cce163f826ad0b945deeaeb38c9e8fb554b13e886649bf9d55c28e  ezhou_ldpc_SS.lib
        758448  6337d407dd211b7e3921bbd3d0fb2471cd1e1af04af35ce53c88a8b0aed1fbef  ezhou_ldpc_FF.lib
      13466533  1450ba1ab59bc3530a1ce72751b35febbf76f1dd6ec531a4a038121aa82d1d95  ezhou_ldpc.v
     119262015  cf3484c4b900a0d574c4e8e853ddda0b5ce2947421157f35c74410ab445db26f  ezhou_ldpc.spef
          5277  e1bc3e12c53f5ff97ef436342ab4b025b771f10039654427cf8fc08b55bddb00  ezhou_ldpc_func_SS.sdc
          5273  4c20573aa63006c5f60ab5f11369801ac161c27b0a18be9ce807bbab77b39dfa  ezhou_ldpc_func_FF.sdc
          5247  db5c1e5a964208f5099d29a2ac63d258395bf80dc684916b1fc4c1fbdd3d823e  ezhou_ldpc_shift_SS.sdc
          5213  d0d58a98f3d1b49c7cdf203eec5710063d1bebafd5c113ee85d7037f1dc5151f  ezhou_ldpc_shift_FF.sdc

::

  # Ezhou-LDPC hand-off views
  level ezhou_ldpc_1250, core clock 800 ps
  commit f17f983273fa3d8d3d34396ac6a7509926621b04
  work tree clean

     133843344  4ea5de3752e266b823d9d84bbb57b92a0b455af5cb8a66a929eaedf8e2e34654  ezhou_ldpc.gds
         51991  b619eeb4f2f4fcf0182c46b9a5a49ebf5187b71d9f75ab472bdc0bdd83276bff  ezhou_ldpc.lef
        753189  aaadabdfc0fb586c91f923d8855943e0ed729f7d8177340baa53cc9795dbee67  ezhou_ldpc_SS.lib
        755956  e03f15519df293f9e17b7d9b55defb9eba82a00080b1ce2b51bda6383bdededb  ezhou_ldpc_FF.lib
      13441801  6e10e26be407df73ed0026a509c1280619453f506f38600844972c21c7428e3e  ezhou_ldpc.v
     117228810  a9aa06ee0ee9bc53876f274af6fc007daa6d472924d5a15965954ef305625586  ezhou_ldpc.spef
          5283  d1966cb17d699f5f1b503a704cef41b492fe05e5050c4ff2f6a2f612d744b2a0  ezhou_ldpc_func_SS.sdc
          5275  2c8ab03a774e126826fa573b951ebf22185595c35fe06ccf60410541b231e18f  ezhou_ldpc_func_FF.sdc
          5233  3ad1a5c445c80175b52a3b2db5bbb6b7b9eb9bbf80bfaeee44359995aa8f598c  ezhou_ldpc_shift_SS.sdc
          5231  188791cf9ad6de9de0dc5032dff16d2e416c6e0083e77a02b74e6aaa3ee7b419  ezhou_ldpc_shift_FF.sdc

The two LEF files are the same file, as the grade's view check requires.

Open and unchecked
~~~~~~~~~~~~~~~~~~

Release 1.0's list below stands for both grades, with these additions:

* The 1,250 MHz grade keeps +10.2 ps of hold at FF and +23.6 ps of setup at
  SS. It closed with synthesis against 800 ps alone, so SLVT, sizing, fences
  and useful skew remain unused.
* Both grades deliver the cell ``ezhou_ldpc`` under the same file names; a
  top level takes one grade's views.
* About 85% of each grade's hold buffers sit on scan shift paths, because
  the chains are stitched by location across clock-gate branches.
* ``tb/pending`` is empty for both grades.
* ``make check-faults`` ran on both release layouts after the release runs,
  and every project check failed on its bad input (``runs/011_release_1_1.rst``).

Release 1.0
-----------

Release 1.0 is the Ezhou-LDPC decoder macro as signed off by run 10
at commit 5d7b9eb. Its RTL is that of commit 73ac444, frozen at
ecda317 with the one change that ``runs/index.rst`` records. Its layout is
the one of runs 8 and 9, which each rebuilt it from an empty build folder
and gave the same figures, and run 10 read run 9's build.

Sign-off
~~~~~~~~

The release was built in a fresh clone with an empty build folder:

#. At commit b05e86f, ``make signoff`` rebuilt the layout, ran the whole
   sign-off command (run 9) and then every project check. Its record check
   found all 24 figures equal to ``runs/signoff.csv``, which run 8 wrote.
#. The clone was then brought to commit 5d7b9eb. It differs from b05e86f
   only in the view scripts (``views.mk``, ``flow/check_views.tcl`` and
   two files in ``scripts/``) and the integration notes, which neither the
   layout stages nor the sign-off command read, so no stage ran again.
   ``make views`` wrote the hand-off views, checked them against the layout
   and wrote their manifest.
#. ``signoff run signoff/ezhou_ldpc.toml --release`` ran the whole sign-off
   command again at 5d7b9eb with the release bars (run 10).

Run 10 read the design, constraint and flow files of 5d7b9eb, and the
commits after it change only documents.

Run 9 and run 10 both ended::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ezhou_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

Every project check passed on the layout of run 9 (``runs/009_release.rst``),
and ``signoff/pending`` is empty. The figures are those of the README's
table, from run 8, which runs 9 and 10 reproduced.

Contents
~~~~~~~~

The repository holds everything that rebuilds the macro: the RTL (``rtl/``),
the constraints (``constraints/``), the layout flow (``flow/`` and the
``Makefile``), the sign-off configuration and limits (``signoff/``), the
testbench and its cases (``tb/``, ``tests/``), the reference model
(``model/``), the project checks (``scripts/``, ``checks.mk``) and the tool
layer (``tools/``). The documents are listed in the README.

Hand-off views
~~~~~~~~~~~~~~

The views are never committed. ``make views`` writes them into
``build/ezhou_ldpc/views/`` from the final layout, and
``doc/integration.rst`` (Hand-off views) describes each file, how its
figures were obtained and how it was checked. The manifest of the release
build:

::

  # Ezhou-LDPC hand-off views
  commit 5d7b9eb9bbd396db1a34731e30b511dd9efc4da1
  work tree clean

     133942824  2f6f46134e3018a75f1c33e010a6a83eba23b1d7a743b9ba741ba9a56cfb03d6  ezhou_ldpc.gds
         51991  b619eeb4f2f4fcf0182c46b9a5a49ebf5187b71d9f75ab472bdc0bdd83276bff  ezhou_ldpc.lef
        762279  3e98caddb0cce163f826ad0b945deeaeb38c9e8fb554b13e886649bf9d55c28e  ezhou_ldpc_SS.lib
        758448  6337d407dd211b7e3921bbd3d0fb2471cd1e1af04af35ce53c88a8b0aed1fbef  ezhou_ldpc_FF.lib
      13466533  1450ba1ab59bc3530a1ce72751b35febbf76f1dd6ec531a4a038121aa82d1d95  ezhou_ldpc.v
     119262015  cf3484c4b900a0d574c4e8e853ddda0b5ce2947421157f35c74410ab445db26f  ezhou_ldpc.spef
          5188  d62847339e2fe08d19009ebeb83bc287b33355c16c4ae7504fd122a990900c5d  ezhou_ldpc_func_SS.sdc
          5184  ca18d50f392800fee5e215a46f9ed7c8bb187e8e253b5cac83f2f55fceec1b19  ezhou_ldpc_func_FF.sdc
          5158  f2785e69dbb5cb6a2d365099386d26aa85488b27acc6fbb1540e50fb202f606b  ezhou_ldpc_shift_SS.sdc
          5124  41f65d8ae2937fac4ba07a8735677ea086b7e661a5cb5d500be936c87ae6dfe4  ezhou_ldpc_shift_FF.sdc

Open and unchecked
~~~~~~~~~~~~~~~~~~

* The design is 77,331 cells against the plan's 49,000, because each
  check-node unit is twice its estimate, and it uses two units instead of
  three (within the 98,000-cell limit and the iteration-time limit).
* The SRAM clock pins are clocked with their wrapper registers instead of
  one buffer stage ahead. The plan (Clock tree) states the lead that the
  flow reaches, and hold buffers meet the SRAM inputs' hold.
* Mutant 19 survives the sign-off draw and is proved equivalent at the
  scheduler from any reset, not from a power-up that clocks the unit first.
* Every timing, power and drop figure that involves an SRAM rests on its
  typical-only view and is an estimate. The SS and FF timing views of the
  macro carry that estimate into the top level.
* The kit has no LVS deck and no antenna rules. Sign-off traced the GDS's
  metal and vias to the cells' pins and extracted no device.
* The check-node units are not fenced, and the placer interleaves them.
