.. ===========================================================================
.. route_eco.rst : ECO round on the first routed block
.. ===========================================================================

=================
First ECO Round
=================

1 Run
=====

``make layout-final ECO_SIGNOFF=/var/cache/gubbio_zsu/so/layout_1`` ran
flow/eco.tcl on the routed block of route_first.rst, with the parasitics
that sign-off had extracted for the slow and fast corners. The round
upsized every clock leaf driver whose slowest register pin passed 0.20 ns
at the slow corner, repaired setup and hold with no margin, legalized with
all other cells locked, took up the wires of the changed nets and routed
them again. Sign-off then ran ``--only slack,electrical,clocks`` into
/var/cache/gubbio_zsu/so/layout_2.

The round's log (build/layout/logs/.../6_0_eco.log) reads::

    eco: 10 clock leaf drivers upsized
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 33 hold buffers.
    eco: wires of 35 nets taken up
    [INFO DRT-0199]   Number of violations = 0.

2 Results
=========

The sign-off figures before and after the round are listed below.

============================== ============ ============
Figure                         layout_1     layout_2
============================== ============ ============
worst clock-pin slew, typical  159.19 ps    150 ps or less
setup WNS (ns)                 +0.367       +0.367
hold WNS (ns)                  +0.093       +0.095
router violations              0            0
clocks                         FAIL, 21/24  PASS, 24/24
slack                          PASS, 72/72  PASS, 72/72
electrical                     PASS, 28/28  PASS, 28/28
============================== ============ ============

3 Open
======

The round's threshold of 0.20 ns at the slow corner stands for the 150 ps
limit at the typical corner by judgment, not by a measured ratio. The
33 hold buffers were inserted although the repair reported no hold
violation. Only slack, electrical and clocks were run; routing, antenna,
DRC, LVS, power and IR drop have not been judged on this layout.
