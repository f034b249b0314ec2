.. ===========================================================================
.. cts_leaf_slew.rst : clock leaf slew settled at the tree stage
.. ===========================================================================

=======================
Clock Leaf Slew at Tree
=======================

1 Cause
=======

The first routed block failed sign-off's clock-pin slew at one register
(route_first.rst), and passed only after an ECO round that read sign-off's
own parasitics. Timing that block again from the same parasitics showed
the cause. The leaf clknet_leaf_959_core_clk, a clkbuf_4 with two
registers, had also taken u_ring0's clk1 pin, which cts_repair.tcl hangs
on the nearest free-running leaf, 241.7 um away::

    u_ring0.u_macro/clk1                              0.2125 ns (typical)
    u_config.u_parser.header_addr[5]$_DFFE_PP0P_/CLK  0.1592 ns (typical)
    u_config.u_parser.header_addr[5]$_DFFE_PP0P_/CLK  0.2589 ns (slow)

Every other register pin read 121 ps or less at the typical corner.

2 Measured ratios
=================

Two ratios were measured on register clock pins above 80 ps, to set a
slow-corner limit that the tree stage can check on its own estimates.
They are listed below.

=================================================== ===== ====== =====
Ratio (pins)                                        Least Median Most
=================================================== ===== ====== =====
slow over typical slew, sign-off parasitics (5,689) 1.56  1.60   1.67
extracted over tree-stage estimate, slow (11,063)   0.92  1.00   1.15
extracted over global-route estimate, slow (11,564) 0.70  0.95   1.10
=================================================== ===== ====== =====

A pin at 150 ps typical reads at least 150 x 1.56 = 234 ps slow, and an
estimate of 234 / 1.15 = 203 ps at the tree stage may extract that high.
The limit is therefore 0.20 ns at the slow corner, on placement estimates
(CTS_LEAF_SLEW in flow/config.mk).

3 Fix
=====

After the SRAM clock pins are hung on the tree, flow/cts_repair.tcl gives
every leaf whose slowest sink passes CTS_LEAF_SLEW the next larger buffer
of the kit's clock list, and repeats until none passes or the largest
stands. Timing repair follows, so that it sees the final tree. The ECO
stage no longer needs sign-off's parasitics (eco_extracted.rst).

4 Results
=========

The tree stage of the clean build (route_second.rst) reads::

    cts_repair: 9 clock leaf drivers upsized, worst clock-pin slew 0.202 ns

The 0.202 ns is u_ring0's clk1 itself, on a clkbuf_16 at the end of its
240 um wire. Register pins read 0.185 ns at most. The figures before and
after are listed below.

============================== =========== =====================
Figure                         route_first route_second (next_1)
============================== =========== =====================
leaves upsized                 none        9, at the tree stage
worst clock-pin slew, typical  159.19 ps   134.29 ps
clocks check                   FAIL, 21/24 PASS, 24/24
============================== =========== =====================

5 Open
======

The SRAM clock pin stays on a leaf 240 um away, because the nearest
registers beside u_ring0's clk1 sit behind clock gates. Its own slew
(0.20 ns slow) is held only to the SRAM view's limit. The ratios were
taken on one layout.
