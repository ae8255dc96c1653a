Runs 9 and 10: release build
============================

Release 1.0 was built in a fresh clone with an empty build folder. At commit
b05e86f, ``make signoff`` rebuilt the layout and ran the whole sign-off
command (run 9) and the project checks. The layout came out the same as run
8's, and the record check, which compares with the figures that run 8 wrote,
found all of them equal::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ezhou_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

Every project check passed with run 8's figures (``008_closure_signoff.rst``),
and ``make report-sram`` gave the same SRAM figures.

The clone was then brought to commit 5d7b9eb, whose changes touch only the
view scripts and the integration notes, so no stage of the layout ran again.
``make views`` wrote the hand-off views and passed all of its checks against
the layout::

  views: all checks passed
  commit 5d7b9eb9bbd396db1a34731e30b511dd9efc4da1
  work tree clean

The release run (run 10) then ran the whole sign-off command with the release
bars at 5d7b9eb on the same build::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ezhou_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

Its report marks the run as a release, and nothing was open:
``signoff/pending`` is empty.

The verdict lines of run 9 are in ``excerpts/009_signoff_verdicts.txt`` and
those of run 10 in ``excerpts/010_release_verdicts.txt``. The figures of
runs 9 and 10 equal run 8's, so its before-and-after table and critical
paths stand. The timing, power and drop figures rest on the SRAMs'
typical-only views and are estimates. ``make check-faults`` was run on run
8's build, not again on run 9's identical layout.
