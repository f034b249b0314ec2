.. ===========================================================================
.. eco_extracted.rst : repair round on the flow's own extraction
.. ===========================================================================

=========================
Repair Round, Extracted
=========================

1 Stage
=======

The ECO round of route_eco.rst read sign-off's parasitics and ran only
when ECO_SIGNOFF named a sign-off folder, so a clean build could not pass
the clock check. It is now a stage of ``make layout-final`` between the
routed block (5_route.odb) and the final report, and needs no sign-off
output.

flow/extract.tcl extracts the routed block in a session of its own at the
slow, typical and fast corners, with the kit's OpenRCX rules (max, nom and
min calibre files). The session writes no database, because extraction
drops the router's patches. flow/eco.tcl then loads the block with the
three corners and their SPEF files and checks:

* register clock-pin slew at the typical corner against ECO_CLOCK_SLEW
  (0.145 ns, 5 ps inside sign-off's limit),
* setup and hold at every corner, with no margin,
* slew, capacitance and fanout limits.

A block that passes is written on unchanged. Otherwise the round upsizes
the slow leaves, runs repair_design with a 5% slew margin, repairs setup
and hold with no margin, legalizes with every unchanged cell locked, takes
up the wires of the changed nets and routes them again.

2 Runs
======

The first stage run on the clean build found nothing to repair, and its
figures were read against sign-off (next_1)::

    eco: 0 clock leaves over 0.145 ns at typical, setup met, hold met

Sign-off then failed electrical on one net at the slow corner, which the
round did not check yet::

    fail slew/func/ss_100C_1v60 2 pins over; worst _29169_/Y 0.5347 ns (at most 0.5)

The flow's own extraction had the same net at 0.56 ns. The round now
counts slew, capacitance and fanout misses too. Run again on the same
routed block, it reads::

    eco: 0 clock leaves over 0.145 ns at typical, setup met, hold met, 2 electrical misses
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO DRT-0199]   Number of violations = 0.

On the clean build (route_second.rst) sign-off then passed electrical,
with the worst slow-corner slew at 0.304 ns.

A forced run with ECO_CLOCK_SLEW at 0.115 ns took the repair branch with
seven slow leaves. Five got a larger buffer, two already had the largest,
and detailed routing of the changed nets converged to no violation.

The flow's figures on its own extraction and sign-off's on the same block
(next_1) are compared below. The flow times its layout constraints, in
which the test controls are free, so its worst setup path is a recovery
check from test_mode that no sign-off mode has.

============================= ============== =========
Figure                        Own extraction Sign-off
============================= ============== =========
setup WNS, slow (ns)          +0.502         +0.704
hold WNS, typical (ns)        +0.193         +0.209
hold WNS, fast (ns)           +0.091         +0.102
worst slew, slow (ns)         0.56           0.5347
============================= ============== =========

On the clean build the worst register clock pin,
u_assembler.group[6].accumulator_q[50], read 135.35 ps at the typical
corner on the flow's extraction and 134.38 ps at sign-off.

3 Open
======

The round repairs hold with no margin, and the router then pads endpoints
that meet hold narrowly (45 buffers in the second run). The 5 ps allowance
on clock slew rests on one pin's comparison. Extraction leaves the via
resistance to the technology LEF, where sign-off sets its own.
