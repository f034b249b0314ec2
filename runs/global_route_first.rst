.. ===========================================================================
.. global_route_first.rst : congestion of the first global routes
.. ===========================================================================

=====================
First Global Routes
=====================

1 Runs
======

The global route stage (``make layout-grt``) sets the routing layers and
each layer's share of capacity kept back for detailed routing in
flow/global_route.tcl, routes with 30 rounds against congestion, repairs
design rules and timing on the global routes, and then repairs antennas
with a 30% ratio margin and reports timing in flow/antennas.tcl. Further
shares were tried in sessions of their own on the same database. Overflow
below is in tracks over the adjusted capacity, from the final congestion
report.

2 Congestion and its causes
===========================

The first route after the clock tree, with shares of 0.45, 0.30, 0.20
and 0.10 on met1 to met4, left 7,143 tracks over, 4,417 of them on met1
and 2,278 on met3::

    [INFO GRT-9010] 4100 gcell edges exceed the adjusted capacity by 7143 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (607.2, 1407.6) (634.8, 1435.2) um: 126% of what detailed routing can fill

Summed over 100 um squares, the overflow lay in the gaps between stacked
macros and in the strip under the east column: about 1,950 tracks in the
gap between u_bank0 and u_bank1, 1,830 in the strip under u_ring1 and 930
in the gap under u_desc. Each gap was filled with assembler and packer
logic, hold and clock buffers, while its wires run along it on the
horizontal layers to the center channel. The same run's hold repair also
worked on the scan enable paths of the other clock domain (see
cts_first.rst), and was stopped.

The changes and their overflow are listed below in order. Each row is
the global route of the stage unless it is marked as a trial.

============================================================ ==========
Change                                                       Overflow
============================================================ ==========
shares 0.45, 0.30, 0.20, 0.10                                7,143
trial: shares 0.30, 0.25, 0.15, 0.10                         2,634
trial: shares 0.20, 0.20, 0.10, 0.05                         545
test controls out of hold, shares 0.20, 0.20, 0.10, 0.05     581
soft blockage over the middle of every macro gap             170
same blockage over the strip under the east column,          336
shares 0.15, 0.20, 0.05, 0.05
trial on that placement: shares 0.20, 0.20, 0.10, 0.05       488
trial on that placement: shares 0.10, 0.10, 0, 0             33
============================================================ ==========

The gap blockages (flow/floorplan.tcl) leave a 15 um band open along each
macro edge for the read captures and pin drivers. They took 137 of the
remaining 170 tracks to the strip under u_ring1, and with the strip
blocked too the tightest place moved to the west side channel beside
u_bank0's read address pins::

    [INFO GRT-9011] Tightest area (27.6, 1380.0) (55.2, 1407.6) um: 121% of what detailed routing can fill

3 Result
========

The last stage run ended with 417 tracks over the adjusted capacity after
its repairs, on 345 gcell edges, and none over the real capacity ("all
have free tracks"). Detailed routing then finished with no violation, so
the run went on; the target of zero overflow before detailed routing was
not reached. The stage's figures are listed below.

=============================== =====================
Figure                          Value
=============================== =====================
overflow, adjusted capacity     417 tracks
wire length                     3,887,559 um
antenna violations found        256
diodes, repeaters inserted      52, 24
antenna violations after        0
setup WNS, slow                 +0.208 ns
hold WNS, fast                  +0.101 ns
hold buffers inserted           1,363
core_clk skew, slow             0.495 ns
core_clk port skew, slow        0.147 ns
=============================== =====================

4 Open
======

Zero overflow needs either the shares near zero (33 tracks in the trial)
or room at the west side channel, where u_bank0's read address pocket
meets the gap mouth. Neither was run through detailed routing.
