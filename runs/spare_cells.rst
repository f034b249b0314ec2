.. ===========================================================================
.. spare_cells.rst : spare groups and revision ties in the layout
.. ===========================================================================

=====================================
Spare Cells and Revision Ties
=====================================

1 Keeping the Cells
===================

The first layout of the netlist with spare groups lost all 506 spare
cells in the floorplan step: the stock flow removes dead logic right after
the hook that runs before the floorplan, and every spare output is
unloaded. The revision ties survived, since each drives a gate of the read
multiplexer. Setting the kept objects in that hook, and not in the
floorplan script itself, holds them::

    spares: 688 instances and 112 nets kept
    Removed 0 unused instances and 0 unused nets.
    [INFO RSZ-9924] 48 tie(s) keep several loads ... -dont_touch_loads parts loads under dont_touch

The scan swap then stopped on a kept net (``ODB-0372 Attempt to disconnect
iterm ... of dont_touch net``), so the release before the swap takes the
tie nets too. After the clock tree every spare gate had become
sky130_fd_sc_hd__sdlclkp_1: the tree builder resizes the gates that it
takes as sinks. The flow now notes the sizes when it releases the spares
for the tree and gives them back when it keeps them again. The floorplan
check counts 48 groups of 14 cells at their sizes on the placed and the
routed block.

2 Reach
=======

The target is every standard cell within 150 um of the centre of the
nearest group. The placements that were tried, measured by the floorplan
check, are listed below.

======================================================= ======== ========= ========
Placement                                               Groups   Largest   95th
======================================================= ======== ========= ========
weighted k-means over cell bins, snapped to cells       36       260.7 um  143.8 um
plus moves of the lightest group to the farthest cell   36       185.4 um  143.8 um
the same                                                48       163.0 um  116.4 um
every group tried on the farthest cell, clear of the    48       149.3 um  119.0 um
SRAM address pins                                       (placed)
the same, routed block                                  48       152.6 um  119.0 um
reach judged over the rows, four starts (the flow)      48       140.2 um  115.9 um
======================================================= ======== ========= ========

With 36 groups no trial came under 176 um. The cells that stay far lie in
the strips of about 30 um beside the macro columns on the west and east
sides and in the gaps between the macros, which a group can cover only
from inside. Repair adds cells there late (rebuffer cells of the port
paths), so a placement judged on the cells of global placement ended
150.2 um from its farthest cell at that stage and 152.6 um on the routed
block. Judging the reach over every 10 um of the rows covers cells that
come later; the routed block of release 1.2 has its farthest cell 140.2 um
from a group.

Groups placed in the strips stand in the side channels' pockets. On a
trial build this put 76 spare cells inside the soft blockages, and the
floorplan check's limit of 1% of the netlist cells there failed with them
(372 against about 360). The check now counts the spare cells apart.

3 Scan Enable of the Spare Gates
================================

The spare gates first took SCE from scan_en's own net, as the functional
clock gates do. The 48 gates spread over the die slowed the whole enable,
and the setup repair after the tree resized about 10,400 cells: cell area
681,943 um² against 676,822 um² once each spare gate took SCE from the
scan-enable leaf beside its group's first flip-flop. Setup slack at the
global route rose from -0.403 ns to +0.252 ns (slow corner, the flow's own
report).

4 Timing of the Spare Flip-Flops
================================

The tied enable stops the clock at each spare gate in the timer, although
SCE opens it in the test modes. On the first sign-off run the 47 scan
inputs that follow a spare flip-flop in its chain were unconstrained in
every mode (constrained check). Taking the tied enable as unknown opened
the clock but left the 48 GATE pins as unconstrained clock-gating
endpoints. The constraints now set GATE to 1 by case analysis in every
mode, which times the spare flip-flops as clocked; check_setup then finds
no unconstrained endpoint, and the sign-off command's constrained check
passes (release_1_2.rst).

5 Access over Free Outputs
==========================

After global routing, met1 and met2 are blocked over the largest li1
shape of each of the 496 free outputs (480 spare outputs and one output of
each of the 16 revision ties). The blockages are in the database, but the
router's DEF writer leaves routing blockages out, so the check reads the
GDS: the floorplan check lists the free outputs of the routed block with
their li1 rectangles, and scripts/spare_access/spare_access.py finds no
met1 or met2 over any of them (43 s)::

    PASS  spare access              met1 and met2 clear over 496 free outputs

With a met1 box laid over one output (tests/cases/spare_access_covered.py)
it fails::

    FAIL  spare access              1 of 992 met1 and met2 windows hold metal: g_spare\[0\].u_group.u_a21oi/Y met1

6 Not Done
==========

No metal revision was made on this layout, so the access has not been used
by the router yet. That is release 1.3's work.
