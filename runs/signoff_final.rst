.. ===========================================================================
.. signoff_final.rst : whole sign-off of the clean build
.. ===========================================================================

=================================
Whole Sign-off of the Clean Build
=================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
00e68c1, with an empty build folder. It synthesized the RTL, built the
layout to GDS in 226 s (floorplan, scan, placement, clock tree, repair,
routing, the ECO stage on its own extraction, fill), ran the sign-off
command whole, and then the project's own checks. The figures went into
runs/signoff.csv. The sign-off command closed with::

    PASS  drc          3 of 3 items passed, 1909 s
    SIGNOFF PASS gubbio_zsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks of that run gave the results below.

========================== ======= =================================================
Step                       Verdict Note
========================== ======= =================================================
layout to GDS              PASS    226 s
sign-off                   PASS    1930 s
floorplan and scan targets PASS    46.9% starting utilization, 124 drivers in 30 um
scan shift, final          FAIL    the chain trace stopped at bufbuf and inverter
                                   pairs that repair had put on scan paths, while
                                   the shift simulation passed all sixteen chains
reset state, final         PASS
closure targets            FAIL    RC correlation missed; the rest did not run
                                   because make stopped at the first failure
========================== ======= =================================================

The chain trace now follows bufbuf cells and inverters, and counts the
inversions between two links. On the same final DEF it then traced every
chain to its scan_out with the recorded length, and the shift simulation
passed again. With chain 3 cut it still fails. The signoff target now runs
the closure targets with ``make -k``, and the stage margins and clock
figures were run on the same build afterwards.

2 Figures
=========

The main figures of the run are listed below.

================================= ==========================
Figure                            Value
================================= ==========================
setup slack, func, ss             +1.195 ns
setup slack, capture and shift    +6.626 ns
hold slack, every mode, ff        +0.094 ns
core_clk latency, ss              4.20 ns
clock skew / port-register skew   0.436 / 0.263 ns
clock pin slew, typical           107 ps
power, workload, typical          134.9 mW
static IR drop                    0.19% (3.4 mV) per rail
DRC markers, router violations    0, 0
wire length                       2.67 m on met1 to met4
cells placed / synthesized        60,220 / 38,589
cell area                         712,636 um²
die                               1632.76 x 1956.64 um
================================= ==========================

The stage margins from the slack movement to this sign-off are listed
below (make closure-margins, build/closure/margins.rpt).

====== ============ ===========
Stage  Setup (ns)   Hold (ns)
====== ============ ===========
place  0.00         1.02
cts    0.00         0.12
grt    0.00         0.14
route  0.00         0.05
====== ============ ===========

No endpoint that meets the flow's margins (0.15 ns setup, 0.10 ns hold)
fails at sign-off. The global-route setup WNS lies 0.020 ns from sign-off
at the slow corner and 0.108 ns at the fast one, within 0.25 ns. The flow's
hold margin of 0.10 ns lies under the measured 0.12 ns after the tree and
0.14 ns after global route, so those two stages rely on the later repair.

3 Confirming Run
================

A plain ``make signoff`` on a clean checkout of commit 44d5775, which holds
the record above, the changed chain trace and the ``make -k`` closure step,
rebuilt the block and compared its figures with runs/signoff.csv::

    PASS  drc          3 of 3 items passed, 1702 s
    SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks: layout to GDS, floorplan and scan targets, scan shift on the
final netlist, reset state, stage margins and clock figures passed; the RC
correlation failed as before (median 9.4%, 90th percentile 25.8%).

4 Open
======

The RC estimate misses its target: median 9.4% and 90th percentile 25.8%
against OpenRCX on nets over 100 um, for 5% and 15%. Global routing ends
6 tracks over its adjusted capacity before detailed routing. Density was
not checked by the sign-off DRC, and SRAM timing and power rest on typical
views, so their figures are estimates.
