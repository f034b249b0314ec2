.. ===========================================================================
.. global_route_third.rst : strip mouth above u_bank1 and whole-track shares
.. ===========================================================================

====================
Third Global Routes
====================

1 Cause
=======

The clean build of commit 29cbe51 ended the global route stage with 7
tracks over the adjusted capacity (11 after the first route), and none
over the real capacity. Six of the first route's 11 lay on horizontal
edges at x = 710 to 731 um, y = 1,890 to 1,946 um, and three more on
vertical edges within 45 um of the east edge of u_bank1, at y = 1,842 to
1,890 um::

    [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (703.8, 1890.6) (731.4, 1918.2) um: 114% of what detailed routing can fill

That place is the mouth of the strip between the top of the west column
(y = 1,891.4 um) and the core's top edge (1,944.8 um). The strip is closed
at its west end by the side channel, so every wire of its cells leaves
through the mouth. The placer filled it to 70% like the rest of the core,
with 2,287 cells: the 32 read captures of u_bank1 port 1, and besides them
256 packer FIFO registers, the 32 output registers, 113 arbiter cells and
481 repair buffers. The global routes took 139 nets through the mouth,
82 on met1 and 57 on met3, against 83 in the middle of the strip. The
database's gcell usage showed met1 at 17 to 20 of 20 tracks and met3 at
8 to 11 of 10 along the strip's last 80 um.

The detailed router needed less there. In the routed block, 4 to 13 met1
wires and up to 10 met3 wires crossed each gcell edge of the mouth, so
met3 was full and met1 half used, with no violation. The shares kept back
cost more than they said: the global router rounds each gcell's capacity
down to whole tracks, so 0.05 on met3 kept back 1 of 10 tracks and 0.10
on met2 kept back 2 of 15::

    met2       Vertical       344445        295856          14.11%
    met3       Horizontal     231016        204255          11.58%

2 Trials
========

The first trial kept logic out of the two top strips as the strip under
the east column is kept (flow/floorplan.tcl), with the 15 um band along
the macro edge left open for the read captures. It cleared the mouth, but
the 32,000 um² of cells moved into the rest of the core, the placer
raised its target density from 0.63 to 0.67, and new overflow appeared
in the west side channel at y = 525 to 615 um, at the mouth of the gap
above u_ring0 and in the center channel at y = 1,030 to 1,060 um. It was
taken back.

The second trial set met3's share to 0, since met3 carries no cell pins
and the detailed router filled all 10 of its tracks on 35 gcell edges,
13 of them at the mouth, without a violation. The first route then left
2 tracks, both vertical, beside the east edge of u_bank1 at y = 1,842 um,
where the detailed router had used 9 of 15 met2 tracks. With met2
keeping back one track (share 0.05), a global route alone on that
tree stage's database ended with no overflow, and the stage run below
followed.

3 Results
=========

The stage figures of the clean build and of the build with both shares
changed are compared below.

================================= ============= =============
Figure                            29cbe51       met2 0.05, met3 0
================================= ============= =============
overflow, first route             11 tracks     0
overflow, end of stage            7 tracks      1 track
overflow, real capacity           0             0
wire length, global               3,744,102 um  3,741,163 um
setup WNS at global route, slow   +0.97 ns      +0.93 ns
hold WNS at global route          +0.102 ns     +0.102 ns
hold buffers at global route      1,875         1,879
detailed route, first pass        1,496         1,498
detailed route, final             0             0
wire length, routed               2,644,104 um  2,639,923 um
setup WNS, final report, slow     +1.01 ns      +0.96 ns
================================= ============= =============

The first trial (top strips blocked, shares as before) left 50 tracks
after the first route and 14 at the end of the stage.

4 Open
======

The last track lies on met2 at (793.5, 1,186.8) um in the center channel,
among the packer's pointer registers, and appears only in the incremental
route after hold repair has inserted 1,879 buffers. It is the place that
global_route_second.rst left open. The strip above u_bank1 still carries
137 nets through its mouth. Neither the build with the new shares nor the
first trial was signed off, and detailed routing time was not compared,
because other jobs shared the machine.
