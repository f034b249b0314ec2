.. ===========================================================================
.. route_first.rst : first routed block and its sign-off timing
.. ===========================================================================

=====================
First Routed Block
=====================

1 Run
=====

``make layout-final`` took the placement with the gap blockages through
the clock tree, global route (global_route_first.rst), detailed route on
eight threads, filler cells, the final report with extracted parasitics
and the GDS, whose pin shapes flow/gds_pins.py copies to the drawing
datatype. The DEF and GDS stand in build/layout/final/, where
signoff/gubbio_zsu.toml reads them. Sign-off then ran
``--only slack,electrical,clocks`` into /var/cache/gubbio_zsu/so/layout_1.

.. image:: route_first.png
   :width: 50%

2 Routing
=========

Detailed routing converged in 16 s of wall time, from 1,939 violations
after the first pass to none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-9401] Inserted 1 jumpers over 1 nets, which are routed again, and 8 diodes.
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 2719210 um.

Wire per layer was 834,645 um on met1, 887,253 on met2, 573,353 on met3
and 423,958 on met4, with none on met5. 74,356 filler cells closed the
rows.

3 Results
=========

The flow's final report (one extracted SPEF for both corners) and the
sign-off run are compared below. Slacks are in ns, the worst over the
three modes.

=============================== ============ ============
Figure                          Final report Sign-off
=============================== ============ ============
setup WNS, slow                 +0.260       +0.367
setup TNS, slow                 0.000        0.000
hold WNS, fast                  +0.074       +0.093
core_clk latency, slow          3.92 to 4.35
core_clk skew, slow             0.428
core_clk port skew, slow/fast   0.172/0.048
cfg_clk latency, slow           1.10 to 1.16
router violations               0
antenna violations              0
standard cells                  60,067
cell area                       724,228 um²
utilization (with taps)         59.4% (60.9%)
=============================== ============ ============

The global route's setup slack (+0.208 ns) came within 0.16 ns of
sign-off's. The hold margin of 0.10 ns used at the tree and at global
route left +0.093 ns at sign-off, so it was about what the routed wires
and extraction took.

The verdicts were::

    PASS  electrical   28 of 28 items passed, 285 s
    PASS  slack        72 of 72 items passed, 287 s
    FAIL  clocks       21 of 24 items passed, 525 s
            fail slew/func/tt_025C_1v80: 159.19 ps (at most 150), u_config.u_parser.header_addr[5]$_DFFE_PP0P_/CLK; 1 of 13432 pins over

The same register failed in capture and shift. The 152 SRAM address and
mask pins were held to the SDC's 0.5 ns, as signoff/gubbio_zsu.toml lists
them.

4 Fix
=====

The flow loads no typical corner, so the clock report could not see the
slow edge. An ECO round (flow/eco.tcl, ``make layout-final
ECO_SIGNOFF=/var/cache/gubbio_zsu/so/layout_1``) reads sign-off's
parasitics for each corner and gives each clock leaf whose slowest
register pin passes 0.20 ns at the slow corner the next larger clock
buffer of the kit's list. It upsized 10 leaf drivers, inserted 33 hold
buffers, and routed the 35 changed nets again; route_eco.rst records
its sign-off run, in which clocks passed.
