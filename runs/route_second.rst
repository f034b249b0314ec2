.. ===========================================================================
.. route_second.rst : clean build to GDS and its sign-off timing
.. ===========================================================================

=====================
Second Routed Block
=====================

1 Run
=====

``make layout-final`` took the synthesized netlist through every stage
into an empty layout folder, with the changes of cts_leaf_slew.rst,
global_route_second.rst and eco_extracted.rst, and no earlier sign-off
output. It took 3 min 52 s of wall time, four threads a stage and eight
for detailed routing and the repair round. Sign-off then ran
``--only slack,electrical,clocks`` on the final DEF (next_2).

Each stage now restarts on the content of its inputs: the database it
starts from, its own scripts, the stock step script, the constraints where
the stage reads them, and the settings under the titles of flow/config.mk
that it reads. Touching config.mk, or adding a comment to it, restarted
nothing. An edit of flow/cts.tcl restarted the flow at the tree, and an
edit of flow/eco.tcl at the repair round.

2 Stages
========

The figures of each stage are listed below. Slacks are in ns, setup at the
slow corner and hold at the fast one, on the flow's layout constraints
(test controls free), and on extracted parasitics from the repair round on.

================== ======= ======= ========== ============================
Stage              Setup   Hold    Overflow   Other
================== ======= ======= ========== ============================
clock tree         +0.760  +0.100             9 leaves upsized, 669 hold
                                              buffers
global route       +0.586  +0.102  6 tracks   2,785 hold buffers, 46 diodes
detailed route                                1,760 violations, then 0
repair round       +0.502  +0.091             2 slew misses repaired,
                                              45 hold pads, 0 violations
final report       +0.543  +0.102             core_clk skew 0.421 slow
================== ======= ======= ========== ============================

The clock report of the final stage reads as below, with latencies in ns.

========== ====== ======= ======= ======= ======= =========
Clock      Corner Min     Mean    Max     Skew    Port skew
========== ====== ======= ======= ======= ======= =========
core_clk   slow   3.608   3.813   4.030   0.421   0.175
core_clk   fast   1.409   1.508   1.574   0.165   0.085
cfg_clk    slow   1.733   1.796   1.843   0.110   0.042
cfg_clk    fast   0.685   0.708   0.734   0.049   0.026
========== ====== ======= ======= ======= ======= =========

3 Sign-off
==========

The verdicts were::

    PASS  electrical   28 of 28 items passed, 198 s
    PASS  slack        72 of 72 items passed, 200 s
    PASS  clocks       24 of 24 items passed, 394 s
    figures: period_ns=12.5 setup_slack_ns=0.70356 hold_slack_ns=0.1026

The first routed block and this one are compared below.

=============================== ============ ============
Figure                          route_first  route_second
=============================== ============ ============
setup WNS, slow (ns)            +0.367       +0.704
hold WNS, fast (ns)             +0.093       +0.103
worst clock-pin slew, typical   159.19 ps    134.38 ps
core_clk skew, slow (ns)        0.333        0.460
port skew, core_clk (ns)        0.192        0.239
worst slew, slow (ns)           0.348        0.304
global route overflow           417          6
router violations               0            0
standard cells, without taps    60,067       60,710
cell area, without taps         724,228 um²  711,354 um²
=============================== ============ ============

4 Open
======

Only slack, electrical and clocks were run. Routing, antenna, DRC, LVS,
power and IR drop were not judged on this layout, nor were the scan and
reset checks on its netlist. Global route ended 6 tracks over the adjusted
capacity (global_route_second.rst). The clean build ran into its own
folder with synthesis taken as current, so the synthesis step of a clean
checkout was not timed.
