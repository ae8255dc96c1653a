Run 1: first synthesis and placement with three units
======================================================

The first synthesis of the whole design, with ``NUM_CHECK_UNITS`` = 3, counted
104,690 cells, 29,567 flops and 219 clock gates, for 16,568 um2 of standard
cells. The plan had estimated about 49,000 cells and 10,300 um2. The
difference is the check-node unit, which synthesized alone to 26,696 cells
(search 9,641, backward 5,586, edge buffer 5,177, forward 4,453, minima 1,856)
against an estimate of 12,000 to 15,000.

The floorplan generator sized the core to 254.4 x 181.7 um at 54.1% starting
utilization, and global placement closed at SS with ideal clocks:

::

  wns 25.3 ps
  tns 0.0 ps
  hold 30.7 ps

An earlier snapshot of the RTL missed by 111 ps after global placement, on
``u_cnu.u_minima.capture_edge1`` to ``u_search.stage_b_sum``, where a full
adder drove 11 fF with a 379 ps slew. The search stages were rebalanced and
the path met.

Decision
--------

The requirements accept 2 to 4 units after trial synthesis, and the unit
count is set to the value that comes nearest 49,000 cells. Two units remove
about 27,000 cells and keep the iteration time within its target (about 3,231
cycles against 3,465), so the design is built with ``NUM_CHECK_UNITS`` = 2.

==========  =========  ==================  ==========================
N           cells      iteration cycles    N x cycles (target 6,930)
==========  =========  ==================  ==========================
3 (run 1)   104,690    about 2,271         about 6,810
2           see run 2  about 3,231         about 6,460
==========  =========  ==================  ==========================

Not checked in this run: scan, clock tree, routing, the equivalence check
(stopped after 960 s with no answer) and the testbench on the whole design.
