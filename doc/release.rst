Releases
========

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
