Run 2: scan, clock tree and routing with three units
====================================================

The three-unit netlist of run 1 was taken through scan insertion, the clock
tree, routing, fill and the GDS merge, at commit 5f98ece's flow. Every flop
was swapped for its scan twin and stitched into 15 chains of 2,024 flops on
``clk`` and one of 231 on ``ring_clk``.

The first tree hung the SRAM clock pins directly on a shared net, so they were
clocked at 900 ps and hold repair added 26,000 buffers. Giving each SRAM its
own buffer fed one level above its wrapper registers brought the tree to the
figures below.

===================================  ==============
figure (extracted, SS unless noted)  value
===================================  ==============
setup WNS, func                      +36.7 ps
hold WNS, func, FF                   +7.1 ps
clock insertion, skew                340.9 ps, 67.3 ps
global-route overflow                18 edges
detailed-route violations            0
===================================  ==============

The SRAM clock pins still arrived 20 to 40 ps after their wrapper registers,
and they gave most of the skew. The netlist written by the scan-enable stage
named a buffer and its output net alike, which the sign-off reader refused,
so no whole sign-off run was made on this layout.
