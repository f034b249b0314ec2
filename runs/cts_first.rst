.. ===========================================================================
.. cts_first.rst : first clock trees and repair after the tree
.. ===========================================================================

===================
First Clock Trees
===================

1 Runs
======

The clock tree stage (``make layout-cts``, flow/cts.tcl and
flow/cts_repair.tcl) was run three times on the placed design, with trial
sessions between the first and second. Each run takes the SRAM clock pins
off the clock nets before the trees are built and hangs each one on the
leaf net of the nearest register of the free-running tree afterwards. The
constraints are then read again with ``::clock_tree_built`` set, so that
port delays count from the mean clock arrival, and setup and hold are
repaired at both corners with margins of 0.15 ns and 0.10 ns.

2 Trees built net by net
========================

The first run built core_clk with ``-clk_nets`` on the port net alone.
The builder then left the 32 nets behind the clock gates without a tree,
each gate driving 92 to 220 flip-flops::

    [INFO CTS-0016]     Fanout distribution for the current clock = ... 92:8, 120:16, 220:8..
    [INFO CTS-0901]  Latency 5386.9 - 5926.7 ps, skew 539.8 ps, largest slew at a register 6444.8 ps
    [WARNING CTS-0927] core_clk reaches a clock gate or divider 5069.9 ps before its last register.

Hold repair on that tree inserted 7,259 buffers, and the run stopped on a
command that the router lacks (``all_fanout``) in the clock report, which
now uses ``get_fanout``.

Trial sessions on the same placement compared three ways of building the
trees. They are listed below with the slow-corner latency and skew that
the builder reported for core_clk.

========================================== ================= =========
Trees                                      Latency (ns)      Skew (ps)
========================================== ================= =========
port net and the 32 gated nets listed      1.39 to 6.75      5,360
one call for every clock                   4.06 to 4.25      188
cfg_clk listed, then core_clk with         4.06 to 4.24      181
cfg_clk skipped (``set_cts_config``)
========================================== ================= =========

With the gated nets listed, each gated branch became a tree of its own
and was not balanced against the rest. The skipped net was built again
all the same. The stage therefore builds core_clk in one call without a
list of nets, which balances the gated branches, and the stage's own call
then builds cfg_clk again with its own settings and its net alone
(1.15 to 1.16 ns, 13 ps).

3 Hold at the test controls
===========================

The second run gave a sound tree, but hold repair found 18,353 endpoints
under the margin and inserted 3,454 buffers, about 410 of them on SCE
pins. The layout constraints give scan_en and test_mode an input delay
against each clock, so their paths into the other domain were timed for
hold from the other clock's edge, up to 1.46 ns short after the tree and
3.6 ns short at global route. Every sign-off mode holds both controls by
case analysis, so the layout constraints now take them out of hold
(``set_false_path -hold -from $test_controls`` in
constraints/gubbio_zsu.sdc, with its reason). The third run inserted 340
hold buffers.

4 Results
=========

The clock report of the third run (build/layout/reports/.../4_clocks.rpt)
reads as below, with latencies in ns and port skew the largest distance of
a port register from the mean.

========== ====== ======= ======= ======= ======= =========
Clock      Corner Min     Mean    Max     Skew    Port skew
========== ====== ======= ======= ======= ======= =========
core_clk   slow   4.013   4.126   4.301   0.288   0.108
core_clk   fast   1.580   1.632   1.715   0.136   0.044
cfg_clk    slow   1.146   1.153   1.159   0.013   0.004
cfg_clk    fast   0.455   0.459   0.463   0.008   0.004
========== ====== ======= ======= ======= ======= =========

The runs compare as follows.

=========================== ========== ========= =========
Figure                      First      Second    Third
=========================== ========== ========= =========
core_clk latency, slow (ns) 5.4 to 5.9 4.1 to 4.3 4.0 to 4.3
largest register slew (ps)  6,445      183       174
hold buffers                7,259      3,454     340
setup WNS after repair (ns)            +0.153    +1.033
=========================== ========== ========= =========

5 Open
======

The core_clk tree is about 4.1 ns deep at the slow corner, mostly because
each gated branch of up to 220 flip-flops spreads over its whole unit and
takes about 2.5 ns below its gate; the free-running registers are delayed
to match. The skew bound of 0.25 ns is passed to the builder, which keeps
part of it back for routing and reported a tree of 198 ps. The stage
writes no timing summary of its own after the repair; the figures above
are from the repair's log.
