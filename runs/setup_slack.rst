.. ===========================================================================
.. setup_slack.rst : setup slack lost to a hold cell on out_ready
.. ===========================================================================

====================================
Setup Slack Lost to Hold Repair
====================================

1 Cause
=======

Sign-off setup slack at the slow corner (ss, 1.60 V, 100 C, func mode) fell
from +0.889 ns at release 1.1 to +0.318 ns at release 1.2. The cause is one
hold cell. The tree-stage hold repair of release 1.2 put a
dlygate4sd1_1 (hold21538) on the net from the out_ready port to its input
buffer, and the global-route hold repair resized it to dlygate4sd3_1. At
the slow corner this cell delays out_ready by 1.165 ns. Every load of
out_ready lies behind that input buffer, so the delay falls on the 32
paths from out_ready through fifo_take to the enables and read
multiplexer of the packer's out_data register, as well as on the short
path to out_valid that missed hold. The sign-off report of release 1.2
shows it at the head of the worst path::

    Startpoint: out_ready (input port clocked by core_clk)
    Endpoint: u_packer.out_data[12]$_DFFE_PP0P_
         1    8.4848    0.0529    0.0347   10.1775 v out_ready (in)
         1    2.4278    0.1029    1.1652   11.3427 v hold21538/X (sky130_fd_sc_hd__dlygate4sd3_1)
         2    5.2112    0.0558    0.2159   11.5585 v input569/X (sky130_fd_sc_hd__clkbuf_2)
                                            0.3182   slack (MET)

The hold check that called for the cell is the same in both releases.
From out_ready to u_packer.out_valid at the fast corner, the capture
clock arrives 0.197 ns (1.1) and 0.221 ns (1.2) after the register that
the input delay refers to. Without its hold cell the path misses by
0.022 ns at release 1.1, and by 0.023 ns at release 1.2 with a clkbuf_1
in the cell's place. Release 1.1 repaired it at a hold margin of
0.05 ns with a cell on out_valid's own D pin (hold21650), which no setup
path crosses. Release 1.2 repaired it at the margin table's 0.11 ns at
the tree stage and 0.13 ns at global route. The repair chose the port
net and spent the out_data paths' setup slack down to the repair's setup
margin (SETUP_SLACK_MARGIN, 0.15 ns), which ended at +0.28 ns at global
route and +0.318 ns at sign-off.

The spare groups, the revision ties and the met1 and met2 obstructions
over the free outputs do not take part. The packer's output registers
moved from a compact area east of the SRAM column (x 733 to 831 um,
y 1650 to 1835 um) to a band 290 um long in the row strip above it
(x 487 to 778 um, y 1835 to 1943 um), and spare group 8 with 12 of the
obstructions lies within 20 um of rebuffer7244 on the worst path. The
logic and wire delays of that path without the hold cell and the port
are nevertheless 4.058 and 0.029 ns at release 1.1 and 4.028 and
0.030 ns at release 1.2. The revision ties stand 1.45 mm and more away.

2 Worst Paths
=============

The worst setup paths at sign-off are broken down below (slow corner,
func mode, times in ns). Launch is the clock arrival at the startpoint,
or at the register that the input delay refers to. Logic is the sum of
cell delays from the startpoint, and wire the sum of net delays. Capture
is the clock arrival at the endpoint, and setup the library setup time. The last row times release 1.2
with hold21538 replaced by a clkbuf_1 on the same parasitics.

======= ========================== ====== ===== ====== ===== ======= ===== ======
Release Endpoint (startpoint)      Launch Input Logic  Wire  Capture Setup Slack
======= ========================== ====== ===== ====== ===== ======= ===== ======
1.1     tail[0] pole_product_3[24] 4.110  0     10.596 0.005 3.720   0.434 +0.889
        (pole_high_2[1])
1.1     out_data[12] (out_ready)   4.249  5.600 4.176  0.029 3.880   0.297 +1.629
1.1     out_data[10] (out_ready)   4.249  5.600 4.612  0.029 3.880   0.286 +1.203
1.2     out_data[12] (out_ready)   4.543  5.600 5.228  0.030 4.266   0.648 +0.318
1.2     out_data[10] (out_ready)   4.543  5.600 5.054  0.033 4.266   0.682 +0.454
1.2     tail[1] pole_low_2[19]     4.466  0     10.776 0.019 4.053   0.445 +0.634
        (pole_local[2])
1.2     out_data[12], hold21538                                            +1.353
        as clkbuf_1
======= ========================== ====== ===== ====== ===== ======= ===== ======

Across the two releases the out_data[12] path loses 1.165 ns to the hold
cell and 0.351 ns to setup time, since the remapped end gates now deliver
a falling edge to D. It gains 0.093 ns of clock (capture minus launch),
0.083 ns at the port and 0.030 ns of logic, 1.311 ns net. The tail
filter's clock-path pessimism removal (0.214 and 0.187 ns) is included
in neither column.

Sixteen of the twenty worst endpoints of release 1.2 are out_data bits
from out_ready (+0.318 to +0.751 ns), which read +1.20 to +2.18 ns at
release 1.1. The other four are tail filter endpoints. Those of release
1.1 were all tail filter endpoints, and read +0.707 to +1.693 ns at
release 1.2. Over the 28,191 setup endpoints that both releases share,
the median slack moved by +0.029 ns. With the hold cell replaced, the
worst endpoint of release 1.2 is u_input.tail[1].u_stage.lane[3].pole_low_2[19]
at +0.634 ns, 0.255 ns under release 1.1's worst. Its logic is 0.876 ns
longer than at release 1.1 from another startpoint of the same stage.
This second, smaller loss lies in the tail filter's own repair and was
not traced further.

3 Repairs by Stage
==================

The cells on out_ready and out_valid after each stage are listed below.

============ ===================================== =====================================
Stage        Release 1.1 (hold margin 0.05 ns)     Release 1.2 (0.11, 0.13, 0.07 ns)
============ ===================================== =====================================
placement    out_ready drives input510 (clkbuf_1)  out_ready drives input569 (clkbuf_2)
clock tree   hold21650 dlygate4sd1_1 at out_valid  hold21538 dlygate4sd1_1 ahead of
             D                                     input569
global route hold21650 resized to dlygate4sd3_1    hold21538 resized to dlygate4sd3_1
final        hold21650 dlygate4sd3_1 at out_valid  hold21538 dlygate4sd3_1 on out_ready
             D
============ ===================================== =====================================

The repair logs of release 1.2 read::

    4_1_cts:  repair_timing -setup_margin 0.15 -hold_margin 0.11 ... -hold
              [INFO RSZ-0046] Found 284 endpoints with hold violations.
              [INFO RSZ-0032] Inserted 229 hold buffers.
    5_1_grt:  repair_timing -setup_margin 0.15 -hold_margin 0.13 ... -hold
              [INFO RSZ-0132] Resized 13 instances.
              [INFO RSZ-0032] Inserted 790 hold buffers.

Release 1.1 inserted 102 and 261 at the same stages. The setup and
design repairs touched the out_data logic in both releases, and at
release 1.2 they made it faster by 0.03 ns once the hold cell had made it
critical. Sign-off hold slack of out_ready to out_valid at the fast corner
is +0.336 ns at release 1.1 and +0.272 ns at release 1.2. With hold21538
taken as a clkbuf_1 it is -0.023 ns, so the path does need its cell.

4 Fix
=====

Hold repair gets a setup margin of its own, HOLD_REPAIR_SETUP_MARGIN,
which flow/hold_repair.tcl passes in place of SETUP_SLACK_MARGIN for the
call (repair_timing -hold -setup_margin). The value of 0.80 ns lies just
under the setup slack that release 1.1 reached at global route
(+0.844 ns), so hold repair can no longer make the block's worst setup
path. It then pads out_valid on its own pin. The hold margins
of the table stay as they are. The routed-block round reads the same
procedure and keeps the same margin.

Four variants were run from release 1.2's placed database through global
route, four threads, with the flow of commit 210894d. The unchanged run
reproduced release 1.2's global-route database exactly. Slacks are the
flow's own at global route (setup at the slow, hold at the fast corner),
and out_data[12] was timed again on each database with fresh global
routes. Their figures are listed below.

================================ ============ ============ ========== ============== ================
Variant                          Flow setup   out_data[12] Hold WNS   Hold cells     Cell on
                                 WNS (ns)     (ns)         (ns)       (tree, grt)    out_ready
================================ ============ ============ ========== ============== ================
release 1.2 as built             +0.252       +0.268       +0.118     229, 806       dlygate4sd3_1
hold margins 0.05 ns             +0.261       +1.168       +0.052     31, 18         none
port nets held during repair     +0.553       +0.600       +0.112     228, 807       none
hold repair setup margin 0.80 ns +0.246       +0.880       +0.114     229, 804       input569 resized
================================ ============ ============ ========== ============== ================

The flow's setup WNS at global route is held at about +0.25 ns in three
variants by paths from test_mode into the configuration FIFO, which the
flow times with test_mode free and sign-off does not time in func mode.
Holding the port nets kept the cell off out_ready, but the repair then
put a buf_1 behind the input buffer on the fifo_take branch, which the
hold paths to out_data[0] and fifo_head share with the setup paths.
With the setup margin at 0.80 ns the repair still resized input569 to a
dlygate4sd1_1 (0.514 ns at the slow corner, 0.30 ns more than the
clkbuf_2), and stopped at +0.88 ns on out_data. Cell area at global
route is 673,010 um², against 673,003 um² as built.

The variant with the setup margin was routed, extracted and repaired
with the flow's own round, which found no setup or hold miss, and
``signoff run --only slack`` timed its DEF::

    PASS  slack        72 of 72 items passed, 182 s
    figures: period_ns=12.5 setup_slack_ns=0.72887 hold_slack_ns=0.099767

The sign-off figures before and after are listed below (func mode, setup
at the slow and hold at the fast corner).

================================ ============= ============= ===============
Figure                           Release 1.1   Release 1.2   Setup margin
                                                             0.80 ns (trial)
================================ ============= ============= ===============
setup slack (ns)                 +0.889        +0.318        +0.729
worst setup endpoint             tail[0] lane  out_data[12]  tail[1] lane
                                 1 product     from          1 product
                                               out_ready
worst out_data from out_ready    +1.203        +0.318        +0.845
hold slack (ns)                  +0.047        +0.097        +0.100
out_ready to out_valid hold (ns) +0.336        +0.272        +0.185
cell on out_valid's hold path    at D          on out_ready  at D, and
                                                             input569 resized
================================ ============= ============= ===============

The trial's worst path is again in the tail filter, 0.160 ns under
release 1.1, and the out_data paths stand at +0.845 ns and above.

The change, which the flow now holds, is:

* flow/config.mk, Clock tree and repair, after SETUP_SLACK_MARGIN::

      # Setup slack that hold repair keeps on every path
      export HOLD_REPAIR_SETUP_MARGIN = 0.80

* flow/hold_repair.tcl, in repair_hold, around repair_timing_helper::

      set flow_setup_margin $::env(SETUP_SLACK_MARGIN)
      set ::env(SETUP_SLACK_MARGIN) $::env(HOLD_REPAIR_SETUP_MARGIN)
      repair_timing_helper -hold {*}$::env(HOLD_REPAIR_OPTIONS)
      set ::env(SETUP_SLACK_MARGIN) $flow_setup_margin

5 Release 2.0 Base
==================

The base of release 2.0 carries the fix, with the other flow changes of
its commit (49 spare groups from a table, gate-aware scan order). Its
clean sign-off run (commit 40d38da, and the same layout at the commit
that the README names) reads the worst paths below at the slow corner in
func mode.

=================================== ========= ========= =========
Path                                Release   Release   2.0 base
                                    1.1       1.2
=================================== ========= ========= =========
worst setup endpoint (slack, ns)    +0.889    +0.318    +0.900
                                    tail[0]   out_data  tail[1]
                                    lane 1    [12]      lane 1
worst out_data from out_ready (ns)  +1.203    +0.318    +1.552
hold slack at ff (ns)               +0.047    +0.097    +0.075
=================================== ========= ========= =========

Setup slack is back at release 1.1's figure, with the tail filter's
multiply (pole_high_2 to pole_product_3) as the worst path again. No
hold cell lies on out_ready, and the out_data paths stand 0.35 ns above
their release 1.1 figure.

6 Not Checked
=============

Only the variant with the setup margin was routed and timed at sign-off,
and only by the slack check, in every mode and corner. Its electrical
limits, clocks, routing and the other checks were not run. The variants started from release 1.2's placed
database; no variant was placed again from the current spare sites. How
the router chooses the insertion point of a hold cell was seen, not read:
at 0.05 ns it padded out_valid's D pin, at 0.11 ns the port net. The tail
filter's loss of 0.255 ns was not traced to its cause. The movement of
hold slack on port paths from each stage to sign-off was read on
out_valid and out_data[0] alone (+0.035 and +0.032 ns from global route,
release 1.2).
