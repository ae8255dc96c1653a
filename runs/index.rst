Runs
====

Each row is one run of the flow on the whole design, at the core clock of its
speed grade: 1,125 MHz (release 1.0, 889 ps) or 1,250 MHz (800 ps). Setup and hold slack are
read at SS 0.63 V 100 C with 5% OCV and the specification's uncertainty.
Before the clock tree is built the clocks are ideal, and every figure that
involves an SRAM rests on its typical-only view, so it is an estimate.
From run 26 the ECO's rows give the patched RTL, and their overflow is that
of an incremental route of the patch's nets, which stored no congestion
marker (its report holds release 1.2's markers only). From run 16
a row may cover both grades, with the 1,125 MHz figure first;
figures marked "flow" are the flow's own final extraction, not sign-off's,
and cell area is that of the final netlist's standard cells.

.. list-table::
   :header-rows: 1

   * - run
     - grade
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - 1
     - 1,125 MHz
     - N = 3, after 99b4aba
     - global placement
     - +25.3
     - 0
     - +30.7
     - not routed
     - not routed
     - 104,690
     - 16,568
     - ``001_first_synthesis.rst``
   * - 2
     - 1,125 MHz
     - N = 3, at 5f98ece
     - GDS
     - +36.7
     - 0
     - +7.1 (FF)
     - 18 edges
     - 0
     - 104,690
     - 17,032
     - ``002_three_units_routed.rst``
   * - 3
     - 1,125 MHz
     - N = 2, at 33f7ab9
     - GDS, whole sign-off
     - +29.6
     - 0
     - -16.2 (FF)
     - 19 edges
     - 0
     - 77,564
     - 15,404
     - ``003_first_signoff.rst``
   * - 4
     - 1,125 MHz
     - N = 2, at ecda317
     - GDS, whole sign-off PASS
     - +25.9
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 77,243
     - 15,375
     - ``004_signoff_pass.rst``
   * - 5
     - 1,125 MHz
     - N = 2, at ecda317
     - clean rebuild, whole sign-off PASS
     - +25.9
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 77,243
     - 15,375
     - ``005_clean_rebuild.rst``
   * - 6
     - 1,125 MHz
     - N = 2, at ecda317
     - whole sign-off PASS, new cases
     - +25.9
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 77,243
     - 15,375
     - ``006_mutant_cases.rst``
   * - 7
     - 1,125 MHz
     - N = 2, at 73ac444
     - whole sign-off FAIL (port buffer, record)
     - +42.9
     - 0
     - +9.1 (FF)
     - 39 edges
     - 0
     - 77,331
     - 15,521
     - ``007_closure_fixes.rst``
   * - 8
     - 1,125 MHz
     - N = 2, at 73ac444
     - clean rebuild, whole sign-off PASS
     - +43.1
     - 0
     - +10.9 (FF)
     - 12 edges
     - 0
     - 77,331
     - 15,523
     - ``008_closure_signoff.rst``
   * - 9
     - 1,125 MHz
     - N = 2, at 73ac444
     - clean rebuild, whole sign-off PASS, record equal
     - +43.1
     - 0
     - +10.9 (FF)
     - 12 edges
     - 0
     - 77,331
     - 15,523
     - ``009_release.rst``
   * - 10
     - 1,125 MHz
     - N = 2, at 73ac444
     - release run on run 9's build
     - +43.1
     - 0
     - +10.9 (FF)
     - 12 edges
     - 0
     - 77,331
     - 15,523
     - ``009_release.rst``
   * - 11
     - 1,250 MHz
     - N = 2, at 73ac444
     - GDS, whole sign-off PASS, record written
     - +23.6
     - 0
     - +10.2 (FF)
     - 3 edges
     - 0
     - 78,197
     - 15,496
     - ``010_grade_1250.rst``
   * - 12
     - 1,125 MHz
     - N = 2, at 73ac444
     - clean rebuild, whole sign-off PASS, record equal
     - +43.1
     - 0
     - +10.9 (FF)
     - 12 edges
     - 0
     - 77,331
     - 15,523
     - ``011_release_1_1.rst``
   * - 13
     - 1,250 MHz
     - N = 2, at 73ac444
     - clean rebuild, whole sign-off PASS, record equal
     - +23.6
     - 0
     - +10.2 (FF)
     - 3 edges
     - 0
     - 78,197
     - 15,496
     - ``011_release_1_1.rst``
   * - 14
     - 1,125 MHz
     - N = 2, at 73ac444
     - release run on run 12's build
     - +43.1
     - 0
     - +10.9 (FF)
     - 12 edges
     - 0
     - 77,331
     - 15,523
     - ``011_release_1_1.rst``
   * - 15
     - 1,250 MHz
     - N = 2, at 73ac444
     - release run on run 13's build
     - +23.6
     - 0
     - +10.2 (FF)
     - 3 edges
     - 0
     - 78,197
     - 15,496
     - ``011_release_1_1.rst``
   * - 16
     - 1,125 MHz
     - N = 2, at 73ac444
     - clock tree: chains reordered along the tree
     - +19.7
     - 0
     - +10.0 (FF)
     - not routed
     - not routed
     - 77,331
     - not measured
     - ``012_scan_order.rst``
   * - 17
     - both
     - N = 2, at 73ac444
     - clock tree: scan_en timed against both clocks, failed
     - -211.3 (1,125 MHz)
     - -27,555
     - -1.3 (FF, test mode)
     - not routed
     - not routed
     - 77,331 / 78,197
     - not measured
     - ``012_scan_order.rst``
   * - 18
     - both
     - N = 2, at 73ac444
     - GDS: ring pairing left to sign-off
     - +11.4 / +10.8 (flow)
     - 0
     - +12.6 / +11.6 (FF, flow)
     - 8 / 7 edges
     - 0
     - 77,331 / 78,197
     - not measured
     - ``012_scan_order.rst``
   * - 19
     - both
     - N = 2, at 73ac444
     - GDS: setup repaired to 25 ps
     - +39.3 / +34.3 (flow)
     - 0
     - +12.7 / +12.7 (FF, flow)
     - 8 / 11 edges
     - 0
     - 77,331 / 78,197
     - not measured
     - ``012_scan_order.rst``
   * - 20
     - both
     - N = 2, at 73ac444
     - GDS, whole sign-off: HB4xp67 for hold; crossings failed in the test mode
     - +69.9 / +42.8 (flow)
     - 0
     - +12.8 / +12.1 (FF, flow)
     - 3 / 1 edges
     - 0
     - 77,331 / 78,197
     - 14,906 / 15,014
     - ``012_scan_order.rst``
   * - 21
     - both
     - N = 2, at 73ac444
     - GDS: 2-opt within each leaf
     - +40.2 / +32.5 (flow)
     - 0
     - +12.8 / +12.7 (FF, flow)
     - 23 / 1 edges
     - 0
     - 77,331 / 78,197
     - 14,875 / 14,978
     - ``012_scan_order.rst``
   * - 22
     - 1,125 MHz
     - N = 2, at 73ac444
     - clean rebuild at 9d517c1, whole sign-off PASS, record written
     - +52.4
     - 0
     - +12.2 (FF)
     - 23 edges
     - 0
     - 77,331
     - 14,875
     - ``013_release_1_2.rst``
   * - 23
     - 1,250 MHz
     - N = 2, at 73ac444
     - clean rebuild at 9d517c1, whole sign-off PASS, record written
     - +43.8
     - 0
     - +12.3 (FF)
     - 1 edge
     - 0
     - 78,197
     - 14,978
     - ``013_release_1_2.rst``
   * - 24
     - 1,125 MHz
     - N = 2, at 73ac444
     - release run at 19225ec on run 22's build
     - +52.4
     - 0
     - +12.2 (FF)
     - 23 edges
     - 0
     - 77,331
     - 14,875
     - ``013_release_1_2.rst``
   * - 25
     - 1,250 MHz
     - N = 2, at 73ac444
     - release run at 19225ec on run 23's build
     - +43.8
     - 0
     - +12.3 (FF)
     - 1 edge
     - 0
     - 78,197
     - 14,978
     - ``013_release_1_2.rst``
   * - 26
     - 1,125 MHz
     - 73ac444 with the sketch of ECO 1
     - ECO stage to GDS on release 1.2's layout (16 new flops)
     - +40.2 (flow)
     - 0
     - +12.8 (FF, flow)
     - incremental
     - 0
     - 77,909
     - not read
     - ``014_eco1.rst``
   * - 27
     - both
     - 73ac444 with ECO 1
     - ECO stage to GDS, frozen check failed (no exceptions yet)
     - +39.0 / +32.5 (flow)
     - 0
     - +12.8 / +12.7 (FF, flow)
     - incremental
     - 0
     - 77,344 / 77,640
     - 14,886 / 14,990
     - ``014_eco1.rst``
   * - 28
     - both
     - 73ac444 with ECO 1
     - sign-off without the bench's checks, 20 of 20 PASS
     - +52.4 / +44.4
     - 0
     - +12.2 / +12.3 (FF)
     - incremental
     - 0
     - 77,344 / 77,640
     - 14,886 / 14,990
     - ``014_eco1.rst``
   * - 29
     - 1,125 MHz
     - N = 2, at 73ac444
     - release 1.2's configuration in release 1.3's clean build at 3751008, whole sign-off PASS, record unchanged
     - +52.4
     - 0
     - +12.2 (FF)
     - 23 edges
     - 0
     - 77,331
     - 14,875
     - ``015_release_1_3.rst``
   * - 30
     - 1,125 MHz
     - 73ac444 with ECO 1
     - clean build at 3751008, whole sign-off PASS, record written
     - +52.4
     - 0
     - +12.2 (FF)
     - incremental
     - 0
     - 77,344
     - 14,886
     - ``015_release_1_3.rst``
   * - 31
     - 1,250 MHz
     - N = 2, at 73ac444
     - release 1.2's configuration in release 1.3's clean build at 3751008, whole sign-off PASS, record unchanged
     - +43.8
     - 0
     - +12.3 (FF)
     - 1 edge
     - 0
     - 78,197
     - 14,978
     - ``015_release_1_3.rst``
   * - 32
     - 1,250 MHz
     - 73ac444 with ECO 1
     - clean build at 3751008, whole sign-off PASS, record written
     - +44.4
     - 0
     - +12.3 (FF)
     - incremental
     - 0
     - 77,640
     - 14,990
     - ``015_release_1_3.rst``
   * - 33
     - 1,125 MHz
     - 73ac444 with ECO 1
     - release run at a6c5d49 on run 30's build
     - +52.4
     - 0
     - +12.2 (FF)
     - incremental
     - 0
     - 77,344
     - 14,886
     - ``015_release_1_3.rst``
   * - 34
     - 1,250 MHz
     - 73ac444 with ECO 1
     - release run at a6c5d49 on run 32's build
     - +44.4
     - 0
     - +12.3 (FF)
     - incremental
     - 0
     - 77,640
     - 14,990
     - ``015_release_1_3.rst``
   * - 35
     - both
     - 73ac444 with ECO 1
     - ECO 2 stage on run 30's and run 32's layouts: 5,755 / 7,222 cells swapped in place, leakage at SS 0.626 / 0.758 mW
     - +39.7 / +33.5 (flow)
     - 0
     - +12.8 / +12.7 (FF, flow)
     - none (no wire changed)
     - not run
     - 77,344 / 77,640
     - 14,886 / 14,990
     - ``016_eco2.rst``
   * - 36
     - 1,125 MHz
     - 73ac444 with ECO 1
     - sign-off of frozen items and timing on run 35's layout, 9 of 9 PASS
     - +52.4
     - 0
     - +12.4 (FF)
     - none
     - not run
     - 77,344
     - 14,886
     - ``016_eco2.rst``
   * - 37
     - 1,125 MHz
     - 73ac444 with ECO 1
     - ECO 2 in release 1.4's clean build at 44bf149, whole sign-off PASS, record written
     - +52.4
     - 0
     - +12.4 (FF)
     - none (no wire changed)
     - 0
     - 77,344
     - 14,886
     - ``017_release_1_4.rst``
   * - 38
     - 1,250 MHz
     - 73ac444 with ECO 1
     - ECO 2 in release 1.4's clean build at 44bf149, whole sign-off PASS, record written
     - +43.4
     - 0
     - +12.3 (FF)
     - none (no wire changed)
     - 0
     - 77,640
     - 14,990
     - ``017_release_1_4.rst``
   * - 39
     - 1,125 MHz
     - N = 2, at 73ac444
     - release 1.2's configuration in release 1.4's clean build at 44bf149, whole sign-off PASS, record unchanged
     - +52.4
     - 0
     - +12.2 (FF)
     - 23 edges
     - 0
     - 77,331
     - 14,875
     - ``017_release_1_4.rst``
   * - 40
     - 1,250 MHz
     - N = 2, at 73ac444
     - release 1.2's configuration in release 1.4's clean build at 44bf149, whole sign-off PASS, record unchanged
     - +43.8
     - 0
     - +12.3 (FF)
     - 1 edge
     - 0
     - 78,197
     - 14,978
     - ``017_release_1_4.rst``
   * - 41
     - 1,125 MHz
     - 73ac444 with ECO 1
     - release 1.3's configuration in release 1.4's clean build at 44bf149, whole sign-off PASS, record unchanged
     - +52.4
     - 0
     - +12.2 (FF)
     - incremental
     - 0
     - 77,344
     - 14,886
     - ``017_release_1_4.rst``
   * - 42
     - 1,250 MHz
     - 73ac444 with ECO 1
     - release 1.3's configuration in release 1.4's clean build at 44bf149, sign-off still running when recorded (25 checks passed, none failed)
     - +44.4
     - 0
     - +12.3 (FF)
     - incremental
     - 0
     - 77,640
     - 14,990
     - ``017_release_1_4.rst``
   * - 43
     - 1,125 MHz
     - 73ac444 with ECO 1
     - ECO 2 release run at e2d8591 on run 37's build, SIGNOFF PASS, nothing open, record equal
     - +52.4
     - 0
     - +12.4 (FF)
     - none (no wire changed)
     - 0
     - 77,344
     - 14,886
     - ``017_release_1_4.rst``
   * - 44
     - 1,250 MHz
     - 73ac444 with ECO 1
     - ECO 2 release run at e2d8591 on run 38's build, SIGNOFF PASS, nothing open, record equal
     - +43.4
     - 0
     - +12.3 (FF)
     - none (no wire changed)
     - 0
     - 77,640
     - 14,990
     - ``017_release_1_4.rst``
   * - 45 / 46
     - both
     - 73ac444 with ECO 1
     - survey of release 1.4's clock trees (runs 37 and 38's layouts), every leaf timed SLVT, LVT and RVT
     - +50.5 / +40.9 (sign-off's parasitics)
     - 0
     - +12.4 / +12.3 (FF)
     - none (no wire changed)
     - not run
     - 77,344 / 77,640
     - 14,886 / 14,990
     - ``018_eco3.rst``
   * - 47 / 48
     - both
     - 73ac444 with ECO 1
     - first ECO 3 stage on the flow's extraction: stopped in round 2 with 1 / 35 endpoints that no take-back could reach
     - not finished
     - not finished
     - not finished
     - none (no wire changed)
     - not run
     - 77,344 / 77,640
     - 14,886 / 14,990
     - ``018_eco3.rst``
   * - 49 / 50
     - both
     - 73ac444 with ECO 1
     - ECO 3 stage at 090c86a on sign-off's parasitics: 847 / 731 clock leaves SLVT to LVT in place
     - +49.5 / +41.1 (sign-off's parasitics)
     - 0
     - +12.4 / +12.3 (FF)
     - none (no wire changed)
     - not run
     - 77,344 / 77,640
     - 14,886 / 14,990
     - ``018_eco3.rst``
   * - 51
     - 1,125 MHz
     - 73ac444 with ECO 1
     - ECO 3 in release 1.5's clean build (layout at 75b940d, run at c73a071), whole sign-off PASS, record written (the first attempt was ended by the out-of-memory killer)
     - +50.9
     - 0
     - +12.4 (FF)
     - none (no wire changed)
     - 0
     - 77,344
     - 14,886
     - ``019_release_1_5.rst``
   * - 52
     - 1,250 MHz
     - 73ac444 with ECO 1
     - ECO 3 in release 1.5's clean build at 75b940d, whole sign-off PASS, record written
     - +43.3
     - 0
     - +12.3 (FF)
     - none (no wire changed)
     - 0
     - 77,640
     - 14,990
     - ``019_release_1_5.rst``
   * - 53
     - 1,125 MHz
     - 73ac444 with ECO 1
     - release 1.4's configuration in release 1.5's clean build (layout at 75b940d, run at 616ea39), whole sign-off PASS, record unchanged
     - +52.4
     - 0
     - +12.4 (FF)
     - none (no wire changed)
     - 0
     - 77,344
     - 14,886
     - ``019_release_1_5.rst``
   * - 54
     - 1,250 MHz
     - 73ac444 with ECO 1
     - release 1.4's configuration in release 1.5's clean build at 75b940d, whole sign-off PASS, record unchanged
     - +43.4
     - 0
     - +12.3 (FF)
     - none (no wire changed)
     - 0
     - 77,640
     - 14,990
     - ``019_release_1_5.rst``
   * - 55
     - 1,125 MHz
     - N = 2, at 73ac444
     - release 1.2's configuration in release 1.5's clean build at 75b940d, whole sign-off PASS, record unchanged
     - +52.4
     - 0
     - +12.2 (FF)
     - 23 edges
     - 0
     - 77,331
     - 14,875
     - ``019_release_1_5.rst``
   * - 56
     - 1,250 MHz
     - N = 2, at 73ac444
     - release 1.2's configuration in release 1.5's clean build (layout at 75b940d, run at c73a071), whole sign-off PASS, record unchanged
     - +43.8
     - 0
     - +12.3 (FF)
     - 1 edge
     - 0
     - 78,197
     - 14,978
     - ``019_release_1_5.rst``
   * - 57
     - 1,125 MHz
     - 73ac444 with ECO 1
     - release 1.3's configuration in release 1.5's clean build (layout at 75b940d, run at 616ea39), whole sign-off PASS, record unchanged
     - +52.4
     - 0
     - +12.2 (FF)
     - incremental
     - 0
     - 77,344
     - 14,886
     - ``019_release_1_5.rst``
   * - 58
     - 1,250 MHz
     - 73ac444 with ECO 1
     - release 1.3's configuration in release 1.5's clean build (layout at 75b940d, run at 616ea39), whole sign-off PASS, record unchanged
     - +44.4
     - 0
     - +12.3 (FF)
     - incremental
     - 0
     - 77,640
     - 14,990
     - ``019_release_1_5.rst``
   * - 59
     - 1,125 MHz
     - 73ac444 with ECO 1
     - ECO 3 release run at 616ea39 on run 51's build, SIGNOFF PASS, nothing open, record equal
     - +50.9
     - 0
     - +12.4 (FF)
     - none (no wire changed)
     - 0
     - 77,344
     - 14,886
     - ``019_release_1_5.rst``
   * - 60
     - 1,250 MHz
     - 73ac444 with ECO 1
     - ECO 3 release run at c73a071 on run 52's build, SIGNOFF PASS, nothing open, record equal
     - +43.3
     - 0
     - +12.3 (FF)
     - none (no wire changed)
     - 0
     - 77,640
     - 14,990
     - ``019_release_1_5.rst``
   * - 61
     - 1,125 MHz
     - 73ac444 with ECO 1
     - ECO 4 stage at 95e1cce on release 1.5's layout: 1,488 spares, 962 ties, 288 hold cells, test-mode crossings +44.7 ps at FF (project timer, sign-off parasitics)
     - +49.5
     - 0
     - +12.4 (FF)
     - new and split nets only, 1 other net moved
     - 0
     - 77,344
     - 15,109
     - ``020_eco4.rst``
   * - 62
     - 1,250 MHz
     - 73ac444 with ECO 1
     - ECO 4 stage at 95e1cce: 1,424 spares, 906 ties, 283 hold cells, test-mode crossings +29.8 ps at FF
     - +41.1
     - 0
     - +12.3 (FF)
     - new and split nets only, 5 other nets moved
     - 0
     - 77,640
     - 15,203
     - ``020_eco4.rst``
   * - 63
     - 1,125 MHz
     - 73ac444 with ECO 1
     - ECO 4 whole sign-off of run 61's layout in the development build with ``--record``, SIGNOFF PASS, record written (the run before it failed only on the missing record)
     - +50.9
     - 0
     - +12.4 (FF)
     - see run 61
     - 0
     - 77,344
     - 15,109
     - ``020_eco4.rst``
   * - 64
     - 1,250 MHz
     - 73ac444 with ECO 1
     - ECO 4 whole sign-off of run 62's layout in the development build with ``--record``, SIGNOFF PASS, record written
     - +43.3
     - 0
     - +12.3 (FF)
     - see run 62
     - 0
     - 77,640
     - 15,203
     - ``020_eco4.rst``
   * - 65
     - 1,125 MHz
     - 73ac444 with ECO 1 and ECO 5
     - ECO 5 stage at fd8766d on release 1.6's layout: 4 spares of ``g83`` and 22 pins rewired, 15 nets routed, every cell in place (project timer, sign-off parasitics)
     - +49.5
     - 0
     - +12.4 (FF)
     - edited nets only, 1 other net moved
     - 0
     - 77,798
     - 15,109
     - ``021_eco5.rst``
   * - 66
     - 1,250 MHz
     - 73ac444 with ECO 1 and ECO 5
     - ECO 5 stage at fd8766d: 4 spares of ``g76``, 15 nets routed
     - +41.1
     - 0
     - +12.3 (FF)
     - edited nets only, none other moved
     - 0
     - 77,916
     - 15,203
     - ``021_eco5.rst``
   * - 67
     - 1,125 MHz
     - 73ac444 with ECO 1 and ECO 5
     - ECO 5 whole sign-off of run 65's layout in the development build with ``--record``, SIGNOFF PASS, record written
     - +50.9
     - 0
     - +12.4 (FF)
     - see run 65
     - 0
     - 77,798
     - 15,109
     - ``021_eco5.rst``
   * - 68
     - 1,250 MHz
     - 73ac444 with ECO 1 and ECO 5
     - ECO 5 whole sign-off of run 66's layout in the development build with ``--record``, SIGNOFF PASS, record written
     - +43.3
     - 0
     - +12.3 (FF)
     - see run 66
     - 0
     - 77,916
     - 15,203
     - ``021_eco5.rst``
   * - 69
     - 1,125 MHz
     - 73ac444 with ECO 1 and ECO 5
     - ECO 5 ``--release`` run at f410c7a: SIGNOFF PASS, 30 checks, record 24 of 24 equal, nothing open
     - +50.9
     - 0
     - +12.4 (FF)
     - see run 65
     - 0
     - 77,798
     - 15,109
     - ``021_eco5.rst``
   * - 70
     - 1,250 MHz
     - 73ac444 with ECO 1 and ECO 5
     - ECO 5 ``--release`` run at f410c7a: SIGNOFF PASS, 30 checks, record 24 of 24 equal, nothing open
     - +43.3
     - 0
     - +12.3 (FF)
     - see run 66
     - 0
     - 77,916
     - 15,203
     - ``021_eco5.rst``

RTL freeze
----------

The RTL is frozen at commit ecda317. Later RTL changes need a reason from a
report, a review or a failing test, and each is recorded here.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 73ac444
     - The scheduler reads its code table through a 128-entry view, in which
       the unused fourth layer code reads zero.
     - The fetch and walk stages read past the 96 entries with that code,
       which made the equivalence check read every unknown of the RTL as
       don't-care and so weakened each of its proofs. No legal run reaches
       the code. The synthesized netlist now
       proves equal to the RTL with unknowns free, and the netlist grew by 88
       cells (77,331).
