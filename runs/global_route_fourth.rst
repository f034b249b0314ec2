.. ===========================================================================
.. global_route_fourth.rst : pin pitch and layer shares, no overflow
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

4 Later Changes
===============

Two later changes moved the placement: the link output enable in test
mode (commit d48ac6f) and scan_en's hold left to sign-off in the layout
constraints, which took out 1,650 hold buffers. The global route of
that build then ended 3 tracks over, on vertical edges of the west side
channel just below u_bank1 (x = 13.8 to 41.4 um, y = 1,469.7 um), and 7
after the first route. In the routed block of the same build the
detailed router used 8, 11, 13 and 10 of the 15 met2 tracks at those four
gcells, and met2 carries no cell pins, so met2 keeps nothing back now.

================================= ============== ==============
Figure                            met2 0.05      met2 0.00
================================= ============== ==============
overflow, first route             7 tracks       0
overflow, end of stage            3 tracks       0
hold buffers at global route      2,594          2,732
detailed route, final             0 violations   0 violations
setup WNS, final report, slow     +0.955 ns      +0.847 ns
hold WNS, final report, fast      +0.097 ns      +0.102 ns
================================= ============== ==============

Neither build was signed off on its own. The clean build of the next
whole sign-off carries the met2 share of 0. The release build of commit
91dc8e2, which adds a pocket below the SRAM pins on a macro's lower edge,
also ended the global route with no overflow and detailed routing with
no violation (runs/signoff_closure.rst).
