.. ===========================================================================
.. grade_builds.rst : layouts of the 100 MHz grade before its release
.. ===========================================================================

====================================
Layouts of the 100 MHz Grade
====================================

1 Builds
========

The layouts below were built with ``make layout-final`` at core_clk
10.0 ns (CORE_PERIOD, the flow's new default) on 4 threads, 8 for
detailed routing, from the commits named. Each was judged by the sign-off
command's slack check of signoff/gubbio_zsu_100.toml (``signoff run
--only slack``, with its own --out), some also by its power and clocks
checks. Cell area is summed over the final database by cell (taps,
fill, decap and diodes left out), which came within 141 um² of sign-off's
figure on the base. The builds lay in /var/cache/gubbio_zsu/b22.

========= ========================================== ======== ======== ========= ======== ========
Build     RTL and flow                               Setup    Hold     Std-cell  Tree     Cell
                                                     100 MHz  (ns)     power at  buffers  area
                                                     (ns)              100 MHz   core_clk (um²)
========= ========================================== ======== ======== ========= ======== ========
1         base RTL; test controls and resets in      +0.350   -0.570
          their own clock (8f2dfe3, b86db02)
2         base RTL; delay cells at the link          +0.300   +0.049
          synchronizer (13831a8)
3         arbiter and packer changes (39b32fd),      +0.350   -0.915   66.92 mW  2,508    703,323
          flow of 13831a8
4         all five changes; removal repaired into    +0.551   +0.099   65.66 mW  2,393    679,880
          both clocks; margin table of build 3
          (5266ee4)
5         gated clock nets weighted in global        +0.722   +0.091   64.18 mW  1,711    676,750
          placement (aa5f82d)
========= ========================================== ======== ======== ========= ======== ========

2 Resets and the Test Controls
==============================

Build 1 failed removal in capture and shift, by 0.570 ns at ss, from
cfg_rst_n into u_config.u_core_link_reset, the core_clk synchronizer of
the configuration reset. A first global route of the same commit, before
the layout constraints cut removal across the clocks, had put four
dlygate4sd3_1 on cfg_rst_n's trunk for that check, which took the
functional bound of one period from the port to the synchronizer bypass
(an internal endpoint at the bypass multiplexer) to -3.50 ns::

    cfg_rst_n (in)                                     1.58
    hold25589/X (sky130_fd_sc_hd__clkbuf_1)            1.74
    load_slew25780/X (sky130_fd_sc_hd__dlygate4sd3_1)  3.05
    ...
    _45960_/A1 (internal path endpoint)               13.50
    slack (VIOLATED)                                  -3.50

flow/link_reset_delay.tcl now places two dlygate4sd3_1 before each of the
synchronizer's two reset pins after the tree, and build 2 met every check
of the slack run. Build 3 cut removal across the clocks as well and
failed at u_config.core_link_up, which the test modes reach through the
bypass, by 0.915 ns at ss. Capture and shift time that removal with both
clocks in phase, and at 10 and 25 ns the clocks' edges meet at 0 ns, so
build 4 repairs removal into both clocks again. The functional bound
from the reset ports to the bypass met in builds 4 and 5, in the slack
check's func mode.

3 Margins
=========

The margin table now holds a setup row for each repair, and make
closure-margin-table wrote it from build 3 against that build's sign-off
slack run. The measurement and the table that it replaced are listed
below, in ns.

============= ========= ============ ========= ============
Repair        Setup     Setup before Hold      Hold before
============= ========= ============ ========= ============
tree          0.69      0.15         0.11      0.11
global route  0.11      0.15         0.11      0.13
routed block  0.05      0.05         0.10      0.07
============= ========= ============ ========= ============

The tree's setup movement is set by u_packer.out_data[30], 1.606 ns at
the tree and 0.918 ns at sign-off, whose slack the later hold cells take
down towards the hold repair's guard of 0.80 ns. Build 2 measured the
same way gave 0.81, 0.13 and 0.05 ns of setup and 0.29, 0.24 and 0.05 ns
of hold, set by the packer's channel gate enables and an SRAM data pin
before the RTL changes.

The setup repair of the router mends hold again inside the same call
once it has moved the tree, with the call's setup margin as its guard,
which on the routed block put 47 hold cells in with none in the trial.
flow/hold_repair.tcl now gives that inner step a hold margin of -10 ns,
and repair_hold, which keeps 0.80 ns of setup slack, does the hold work
of every stage. Build 4 took 291 hold cells against 738 in build 3.

4 Clock Tree
============

At 10 ns the global placement split lanes 2 and 3 of the assembler
accumulators into bit slices of eight registers, one per group, and put
44 of them in the rows between u_bank2 and u_bank3 along the data pins of
both banks. Nothing held a group's registers together but their data
paths, which are sliced by bit across the groups, so each group spread
over 660 to 812 um of width (180 to 254 um at release 1.2) and the tree
got more and emptier leaves. Blockages over the gaps could not tell
those registers from the SRAM pin drivers that stand there, and the
middle of each gap already holds a soft blockage.

flow/group_weights.tcl gives the clock net of every gate but the spare
groups' a weight of 10 in global placement, 284 nets. On the placer's
default seed the core_clk tree went from 2,456 to 1,664 buffers at the
tree stage, levels stayed at 9 to 11, and the groups came back to 171 to
268 um of width. Seeds 2 and 3, built as a control, gave 1,748 and 2,028
buffers against 2,490 and 2,580 without the weights. Build 5 has the
weights; its tree holds 1,711 core_clk buffers and its mean insertion
delay at ss is 3.56 ns, against 4.17 ns in build 4 and 4.05 to 4.26 ns in
the base.

A skew bound of 0.12 ns in place of 0.25 ns was tried on build 5 at the
tree stage, to bring the port registers closer to the mean arrival. The
port registers stood within 0.072 ns of the mean at the tree stage
against 0.068 ns, and the mean insertion delay grew from 3.25 to
4.38 ns, so it was not kept. On the routed blocks the port registers
stand within 0.198 ns (build 4) and 0.205 ns (build 5) of the mean in
func at ss, against 0.116 ns in the base.

5 Synthesis Period
==================

Synthesis at 12.5 ns with the layout at 10 ns was tried on the RTL of
build 3: 35,289 cells against 37,355, 688,824 um² against 703,323 um² of
cell area at global route, and a func WNS of +0.17 against +0.31 ns
there. Build 3's netlist did not yet hold the raw bus and tail stage
changes, and with them synthesis at 10 ns gives 35,560 cells (build 4),
so the flow keeps synthesis at the build's period.

6 Revision Ties and a Mutant
============================

The clean sign-off run of commit ccb50c0 passed the sign-off command at
both grades (``SIGNOFF PASS gubbio_zsu: 30 passed`` and ``SIGNOFF PASS
gubbio_zsu_100: 30 passed``), but its spare check of the routed block
failed: the revision tie of bit 10 stood 21.5 um from the gate that reads
it, over the 20 um limit. The tie stood 10.5 um from its reader after
placement, 18.3 um after the tree and 21.5 um after global route, as the
repairs moved the reader. The global-route stage now places the ties
beside their readers again after its repairs, and on the next build the
worst tie stands 6.9 um from its reader (commit d85eced).

The same run's mutant check at 100 MHz let one mutant survive that the
80 MHz run caught (27 of 30 against 28 of 30): group 1's baseline gate
enable without lane 3's update (rtl/zsu_keep.v, line 484). At 12.5 ns the
random run of seed 1 caught it. At 10 ns the run draws a different
scene, because its configuration traffic runs on cfg_clk while a bin
grows shorter, and that scene does not show the lost baseline step.
make keep-check, a unit test of zsu_keep against the baseline rules of
the Design Specification, makes every lane's update alone in every group
where the keep flags allow it and fails on that mutant (10,806
mismatches) while passing on the RTL. The sign-off command's mutant check
still reads the locked bench alone, so its figure at 100 MHz stays 27 of
30.

7 Not Checked
=============

Builds 1 to 5 were judged by the slack check alone, and builds 3 to 5 by
power and clocks as well; no other sign-off check ran on them. The
placement weights were judged on three seeds at the tree and global
route stages only. The synthesis period trial stopped at global route.
