.. ===========================================================================
.. global_route_second.rst : side channel rows, clock rules and capacity
.. ===========================================================================

======================
Second Global Routes
======================

1 Cause
=======

The first routed block ended global routing with 417 tracks over the
adjusted capacity (global_route_first.rst). Its final congestion report,
summed by region, put 212 of them on vertical edges of the west side
channel beside u_bank0, 78 on horizontal and 64 on vertical edges in the
center. The routed block shows what crosses the channel: 89 nets pass the
line y = 1,200 um within its 30 um, 56 on met2 and 33 on met4. Traced
through their buffers they are 32 raw_out bits, about 45 configuration
nets (the receiver sits at the config pins in the gap above u_bank0, the
CDC FIFO in the gap below it, the parser and registers further south),
six read address bits, and scan, reset and cfg_clk nets.

The channel's capacity was cut by its own rows. Outside the address pin
pockets it is a soft blockage, but its rows stayed, and with them the met1
rails and their via stacks to the met4 straps at x = 16.1, 23.69 and
37.26 um. Gcells on those stacks offered 11 or 12 vertical tracks against
18 or 19 beside them::

    capacity:11 usage:15 congestion:4    (13.8 to 20.7 um)
    capacity:12 usage:15 congestion:3    (20.7 to 27.6 um)

The rows also let repair and legalization fill the channel with buffers
(rebuffer and load_slew cells along the raw bus and the configuration
nets).

2 Fixes
=======

flow/floorplan.tcl now removes the side channels' rows beside every macro,
except the inner 15 um of each pocket, where the address drivers stand.
The supply vias between y = 1,000 and 1,415 um in the west channel fell
from 465 to 122, and the west channel had no edge over capacity in any
later run.

The center then held the rest, across the channel at the height where the
port 0 pins of u_bank0 and u_bank3 face each other (y = 1,100 to 1,200 um).
The trunks of the gated clock branches ran there at double width and
spacing, the tree's default non-default rule. flow/cts.tcl builds the
trees with ``-apply_ndr none``. met4 carries the grid's straps and no cell
pins, and the stage's repair converged on met2 as before, so the shares
kept back are now 0.15, 0.10, 0.05 and 0 on met1 to met4
(flow/global_route.tcl).

3 Trials
========

Global routes alone (one route of 30 rounds on the tree stage's database,
no repair) compared the changes below. Overflow is in tracks over the
adjusted capacity. Rows marked "stage" are whole stage runs, with repair.

=================================================================== ========
Change                                                              Overflow
=================================================================== ========
first block, shares 0.15, 0.20, 0.05, 0.05                          354
same, region adjustment of 0.05 and 0 in the side channels (2)      4,803
same, share 0.15 on met2                                            273
side channel rows removed, shares as first                          244
same, stage                                                         197
same, shares 0.15, 0.15, 0.05, 0                                    113
same, shares 0.15, 0.10, 0.05, 0.05                                 83
same, non-default rule kept on the 7 level-0 clock nets only        191
same, no non-default rule on the clock                              85
same, no rule, shares 0.15, 0.15, 0.05, 0                           34
same, no rule, shares 0.15, 0.10, 0.05, 0                           11
same, stage (the build of route_second.rst)                         6
=================================================================== ========

Trials on the placement and on further settings, each a stage run from
the netlist or the tree unless marked, are listed below.

=================================================================== ========
Change                                                              Overflow
=================================================================== ========
PLACE_DENSITY 0.55 (the placer raises it to 0.62, as for 0.60)      244 (1)
PLACE_DENSITY 0.66                                                  488 (1)
GPL_ROUTABILITY_DRIVEN = 0                                          192 (1)
address drivers of buf_8 in place of buf_16                         11
HOLD_SLACK_MARGIN 0.05 at the tree and at global route              4
share 0.05 on met2                                                  1
share 0 on met2                                                     2
shares 0.15, 0.05, 0, 0                                             1
global route without timing (-critical_nets_percentage 0)           4
soft blockage over the strips above both macro columns              27
output stream pins kept over the packer region                      6
soft blockage in the center channel where facing pins meet          45
=================================================================== ========

Note (1) marks a global route alone, with the shares of the first block.
Note (2): on met2 and met4. A region adjustment only cuts capacity
further, and never restores what the layer share keeps back.

The placer reports a minimum feasible density of 0.706 with the present
blockages, so it cannot spread the center channel further. Blocking more
of it raised that to 0.793 and the overflow with it.

4 Results
=========

The stage figures of the first block and of the clean build are compared
below.

=============================== ============ ============
Figure                          First block  route_second
=============================== ============ ============
overflow, adjusted capacity     417 tracks   6 tracks
overflow, real capacity         0            0
wire length, global             3,887,559 um 3,784,070 um
setup WNS, slow                 +0.208 ns    +0.586 ns
hold WNS, fast                  +0.101 ns    +0.102 ns
hold buffers at global route    1,363        2,785
core_clk skew, slow             0.495 ns     0.482 ns
detailed route, first pass      1,939        1,760
detailed route, final           0            0
=============================== ============ ============

5 Open
======

Zero overflow was not reached. The last 6 tracks lie on single gcell
edges in the center channel at y = 1,145 to 1,173 um, among the packer's
pointer registers and their read multiplexer, and no share kept back on
met2 removed the last one or two there. The clock trunks now have no
non-default rule, so crosstalk and current density on them rest on
minimum-width wire, and neither is judged. Hold repair at global route
inserted twice as many buffers as on the first block, most of them pads
that the router adds to endpoints meeting hold narrowly.
