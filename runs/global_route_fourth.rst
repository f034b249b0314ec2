.. ===========================================================================
.. global_route_fourth.rst : pin pitch and met1 share, no overflow
.. ===========================================================================

=====================
Fourth Global Routes
=====================

1 Cause
=======

With the RTL of the configuration link changed (commit 2f916b2) and the
shares of global_route_third.rst, the build of commit a79f0da ended the
global route stage 4 tracks over the adjusted capacity. Three of them
were vertical, at the west edge beside the configuration pins::

    Vertical capacity:14 usage:15  (13.8, 1407.6) - (20.7, 1414.5) um
    Vertical capacity:16 usage:17  (27.6, 1407.6) - (34.5, 1414.5) um
    Vertical capacity:17 usage:18  (34.5, 1407.6) - (41.4, 1414.5) um

The twenty pins of cfg_clk, cfg_rst_n and config_* stood two met3 tracks
apart, 26 um of edge from y = 1,395.7 to 1,421.5 um, and the wires that
fan out from them to the link logic turn onto met2 in the first gcells
from the edge. The fourth track lay at the mouth of the gap above u_ring0
and appeared after timing repair.

2 Trials
========

Each trial ran from the floorplan to the end of the global route stage,
on the same netlist.

========================================== =========== ============ =================================
Trial                                      First route End of stage Where
========================================== =========== ============ =================================
a79f0da as built                           4           4            west edge at the pins, gap mouth
pins four tracks apart                     11          1            strip mouth above u_bank1, met1
pins apart, logic kept out of the last     4           3            west edge at y = 1,470 um
60 um of the strip above u_bank1
pins apart, met1 keeps back 2 of 20 tracks 5           0
========================================== =========== ============ =================================

With the pins apart the west edge cleared, and the last track moved to
the horizontal edges at the mouth of the strip above u_bank1, the place of
global_route_third.rst. There the detailed router had used 4 to 13 of
the 20 met1 tracks of each gcell edge, while the global route kept back 3
for pin access. Keeping back 2 left no overflow at the end of the stage.
Keeping logic out of the strip's mouth moved the congestion back to the
west edge, and was not taken.

3 Result
========

The build with pins four tracks apart and met1 keeping back 2 tracks was
run to GDS. Its figures from the flow's own reports are below.

================================= ===========================
Figure                            pins apart, met1 0.10
================================= ===========================
overflow, first route             5 tracks
overflow, end of stage            0
setup WNS at global route, slow   +0.621 ns
hold WNS at global route          +0.100 ns
detailed route, final             0 violations
antenna violations, final         0
setup WNS, final report, slow     +0.562 ns
hold WNS, final report, fast      +0.072 ns
floorplan check                   all passed
================================= ===========================

This build was not signed off on its own. The clean build of the next
whole sign-off carries the same settings.
