.. ===========================================================================
.. speed_grade_trial.rst : release 2.0 base at 100 MHz to global route
.. ===========================================================================

=============================
Speed Grade Trial at 100 MHz
=============================

1 Build
=======

The base of release 2.0 (commit a90535a with the counter change of
zsu_regs, REVISION 0x0200, 49 spare groups and the table of spare sites
in the working tree) was built at a core_clk period of 10.0 ns. The build
lies in /var/cache/gubbio_zsu/h_speed/build, from a copy of the working
tree in /var/cache/gubbio_zsu/h_speed/repo. Synthesis and every layout
stage read the repository's constraints through a wrapper that sets
core_period to 10.0 first. Everything else is as in release 1.3: 0.4 ns
setup and 50 ps hold uncertainty, 5% OCV and 10% on the SRAMs, the port
budgets in nanoseconds, cfg_clk at 40 MHz, the frozen outline, full scan
and clock gating, 4 threads. The period leaves the budgets below.

======================== =====================================================
Path                     Available at 10.0 ns
======================== =====================================================
ADC pins                 10 - 5.0 - 0.4 = 4.6 ns
raw bus, each side       10 - 6.25 - 0.4 = 3.35 ns
to the output pins       10 - 5.6 - 0.4 = 4.0 ns
SRAM read to capture     10 - 0.4 - 0.45 - (5.0 + 1.10 x 0.529) = 3.57 ns
======================== =====================================================

The constraints take the core_clk period from core_period, 12.5 ns
unless it is set before they are read. Read with nothing set, they were
compared with those of commit a90535a on the signed-off layout of release
1.3, with sign-off's parasitics, in func, capture and shift at ss and ff
and in the layout constraints at ss. The constraints as the timer writes
them back, the worst setup and hold slacks with their totals, and the
worst 200 endpoints of each check were identical in every case, and
synthesis gave the same netlist, byte for byte, from either set. With
core_period at 10.0 the written constraints differ only in the period,
the crossing and reset bounds and the func delays of the scan ports.

The trial was planned to the end of global route. Since synthesis and
the layout up to there took under 20 minutes, detailed routing,
extraction and the repair round were run as well, on the same settings,
to see how far the global-route figures hold.

The trial's flow predates two changes that the base took afterwards, in
commit 62f107f: hold repair keeps 0.80 ns of setup slack
(runs/setup_slack.rst), and each run of 128 flip-flops of a scan chain is
taken clock gate by clock gate. Both act on hold repair and its cells,
not on the functional paths of the classes below. The spare places of the
trial are those of the first table, written from release 1.2's global
placement. The trial was not run again on the final flow.

2 Results
=========

The figures of each stage are below, at the slow corner for setup and the
fast corner for hold. The layout constraints leave scan_en and test_mode
free. The functional constraints hold both at 0, as sign-off's func mode
does. Figures marked flow are the flow's own stage reports. The others
come from sessions of their own on the stage databases, with placement
estimates, the global routes, or the flow's extraction of the routed
block. The first line times the signed-off layout of release 1.3, with
sign-off's parasitics, against the same constraints at 10.0 ns. The
scripts of these sessions and their reports lie in
/var/cache/gubbio_zsu/h_speed/analysis and power.

====================================== ========= ======== ========== ========= =======
Stage, constraints                     Setup WNS TNS (ns) Failing    Hold WNS, Failing
                                       (ns)               setup ends ff (ns)   hold
====================================== ========= ======== ========== ========= =======
release 1.3 routed, func               -2.182    -551.5   735
synthesis, fan-out wires               -1.590    -249.3
placement, layout (flow)               -6.58     -19,557
placement, layout                      -6.467    -19,280  4,445      -0.018    4
placement, func                        -1.335    -137.9   308        +0.044    0
global route, layout (flow)            -6.161    -10,773             +0.130    0
global route, layout                   -5.996    -10,702  4,062      +0.123    0
global route, func                     +0.054    0        0          +0.081    0
routed and extracted, func             -0.153    -0.15    1          +0.078    0
after the repair round, func           0.000     0        0          +0.078    0
====================================== ========= ======== ========== ========= =======

The synthesized netlist holds 36,738 cells, against 36,040 for the same
RTL at 12.5 ns, and 13,860 flip-flops in both. At global route the
standard cells and taps cover 709,371 um², 3.4% more than in the build
of release 1.3. The repair of the clock tree stage inserted 8,957 buffers
and removed 8,533, against 3,209 inserted in release 1.3, and the clock
tree and global route stages took 2,537 hold buffers, against 1,035. The
global route ended 8 tracks over the adjusted capacity on 6 gcell edges,
each with free tracks, against 3 tracks on 2 edges in release 1.3.
Detailed routing ended with no violation and no antenna violation.

On the release 1.3 layout at 10.0 ns the same classes fail as here before
repair: the tail stage (374 ends, -1.866 ns), zsu_keep (-1.411 ns),
zsu_input (-1.384 ns), zsu_desc_arbiter (-0.822 ns) and raw_in_valid
(-1.138 ns), and also out_ready (-2.182 ns), whose input there passes a
hold delay cell of 1.15 ns.

3 Failing Paths
===============

3.1 Placement
-------------

Placement repairs no setup. Its failing endpoints with the functional
constraints are listed below. Depth counts the logic cells of the worst
path, without buffers and inverters. Cell and wire delay are the shares
of its data path, with wire delay the RC delay of the nets alone, since
the load of a wire shows in the delay of the cell that drives it. Clocks
are ideal at this stage, so no clock delay enters.

============================== ===== ======= ===== ======= ======= =======
Class                          Ends  Worst   Depth Path    Cell    Wire
                                     (ns)          (ns)
============================== ===== ======= ===== ======= ======= =======
zsu_tail_stage to itself       256   -1.335  19    10.45   100%    0%
zsu_ring to zsu_keep           27    -0.871  17    10.00   100%    0%
zsu_keep to itself             11    -0.417  16    9.33    100%    0%
zsu_input to itself            13    -0.225  13    9.33    100%    0%
zsu_input to zsu_ring          1     -0.048  14    8.97    98%     2%
============================== ===== ======= ===== ======= ======= =======

Each of these worst paths runs through a ripple chain of full adders,
0.75 ns a stage at ss. The tail multiply carries nine in a row::

    u_input.tail[0].u_stage.lane[3].zero_low_2[5]$_DFF_P_/Q        0.61
    _38316_/COUT (sky130_fd_sc_hd__fa_2)                           1.64
    ...
    _38324_/COUT (sky130_fd_sc_hd__fa_2)                           7.70
    u_input.tail[0].u_stage.lane[3].zero_product_3[23]$_DFF_P_/D  10.45
    slack (VIOLATED)                                               -1.33

The layout constraints add 4,137 endpoints to these, all from scan_en and
test_mode (Section 3.2).

3.2 Global route
----------------

With the layout constraints every failing endpoint of the global route
starts at a test control or a reset port, and none of them is a path of
any sign-off mode. They are listed below. The clock column gives the
launching clock's edge and the capturing edge that the timer pairs with
it.

================================= =========== ===== ======= ===== ==========
Class                             Clock edges Ends  Worst   Depth Cell, wire
                                  (ns)              (ns)          (ns)
================================= =========== ===== ======= ===== ==========
test_mode to core_clk registers   cfg 25, 30  3,748 -4.397  2     3.06, 0.08
scan_en to cfg_clk registers      core 20, 25 158   -5.986  0     3.84, 0.13
test_mode to cfg_clk registers    core 20, 25 156   -5.996  4     3.98, 0.04
core_rst_n, max delay 10 ns       none        30    -0.158  2     4.88, 0.09
cfg_rst_n, max delay 10 ns        none        1     -0.577  1     8.90, 0.05
================================= =========== ===== ======= ===== ==========

The classes hold 4,093 paths at 4,062 endpoints, since the 31 ends of
the reset bounds also fail from test_mode. The layout constraints give
test_mode an input delay against both clocks, and scan_en one against
core_clk alone. At 12.5 ns a launch on one clock
met the next edge of the other 12.5 ns later. At 10 ns, against cfg_clk's
25 ns, the closest pair is 5 ns apart, and the budget outside (6.25 ns of
cfg_clk, 2.5 ns of core_clk) leaves nothing inside::

    Startpoint: test_mode (input port clocked by cfg_clk)
    Endpoint: u_keep.group[1].u_gate.u_gate
              (rising clock gating-check end-point clocked by core_clk)
       25.00   25.00   clock cfg_clk (rise edge)
        6.25   32.61 v input external delay
               36.26   data arrival time
       30.00   30.00   clock core_clk (rise edge)
               31.88   data required time
               -4.38   slack (VIOLATED)

The reset ports keep the bound of one core period, which the layout
constraints carry through the synchronizer bypass to the clock-gate
enables and synchronizers behind it, since test_mode is free there. The
worst cfg_rst_n path holds five hold delay cells (6.0 ns) that the
removal repair of the test modes put on it.
Sign-off times neither leg like this. Its func mode holds test_mode at 0,
which closes the bypass, and its test modes run both clocks at 40 ns in
phase.

The repair could not mend any of these paths and worked on them through
the clock tree and global route stages, which explains the extra buffers
of Section 2.

With the functional constraints nothing fails at global route. The classes
within 0.5 ns are listed below. Clock is what the path loses to the
tree: the launch latency less the capture latency, and at a port the
distance of the port register's clock from the mean arrival that the
budget counts from, with the tree's OCV.

============================== ===== ======= ===== ====== ====== =====
Class                          Ends  Worst   Depth Cell   Wire   Clock
                               <0.5  (ns)          (ns)   (ns)   (ns)
============================== ===== ======= ===== ====== ====== =====
zsu_desc_arbiter to itself     12    +0.054  11    8.85   0.07   +0.33
raw_in_valid to stage 1        12    +0.249  1     2.19   0.13   +0.32
zsu_tail_stage to itself       11    +0.411  23    8.70   0.01   +0.43
stage 2 to raw_out_data        1     +0.446  0     2.53   0.04   +0.45
============================== ===== ======= ===== ====== ====== =====

The next classes read +0.53 to +0.98 ns (zsu_input, zsu_keep,
zsu_packer, out_ready, zsu_assembler to zsu_regs, zsu_config), and the
SRAM read paths +2.11 ns at the worst (u_bank2), an estimate on the
typical-only views. The budgets
of Section 1 stand at +2.15 ns for the ADC pins, +2.13 ns to the output
pins and +12.37 ns for the configuration port.

3.3 Routed block
----------------

Extracted after detailed routing, one endpoint of zsu_desc_arbiter failed
by 0.153 ns, a move of 0.207 ns from the global route. The repair round
resized 14 cells and left it at 0.000 ns. The worst classes of the block
after that round are raw_in_valid (+0.112 ns), zsu_tail_stage
(+0.183 ns), zsu_keep to zsu_assembler (+0.296 ns) and zsu_input
(+0.352 ns).

4 Causes and Fixes
==================

Each fix keeps the cycle of every port and every register of the
Interface Specification.

The test controls and the reset bypass fail in the layout constraints
alone. test_mode's leg on cfg_clk should reach only cfg_clk flip-flops,
and the core_clk legs of scan_en and test_mode only core_clk flip-flops
(a false path from the other clock through each port), with the reason
that sign-off holds both in func and times them at 40 ns in phase
elsewhere. The reset bound of one core period should end at the reset
synchronizers, as its reason says. These lines change what the 80 MHz
layout constraints time, so they were not made here.

zsu_desc_arbiter forms the descriptor word in one cycle from order_head,
through a 64-way multiplexer of lane masks, the lowest-lane search, its
encoding into pop_lane and a four-way multiplexer of lane entries, with
13 buffers on the path for their fanout. Its write register is clocked
through u_write_gate 0.33 ns before the launch. A register that
holds the head entry's mask, loaded when order_head advances or a push
meets an empty queue, removes the 64-way multiplexer from the path, and
selecting the lane entry by the one-hot lowest bit removes the encoding.
The descriptor still reaches u_desc in the same cycle. The tree can also
give the gate's branch the launch's latency.

raw_in_valid enters at the east end of the south edge and enables all 64
data flip-flops of stage 1, half of them in the west side channel, 1.5 mm
away, through 9 buffers. Those flip-flops are clocked up to 0.5 ns before
the mean arrival that the budget counts from (0.32 ns at global route).
Stage 1 can load its data in every cycle, with the enable moved to stage
2, which takes the registered valid. raw_out_data then still repeats the
input of exactly two cycles before and holds while raw_out_valid is low,
and raw_in_valid reaches one flip-flop. The tree should bring the side
channels' flip-flops to the mean arrival, which sign-off's port skew
limit (500 ps with macros) asks for as well. Stage 2 to raw_out_data
(+0.45 ns) loses the same amount the other way, its flip-flops clocked
0.45 ns after the mean arrival, and the same balance serves it.

The tail stage multiplies in cycle 1 and joins the product halves in
cycle 2, each through a carry-propagate adder, which synthesis builds as
a ripple chain and the repair rebuilds. Keeping the halves in carry-save
form through cycles 1 to 3, with one carry-propagate adder in cycle 3,
spreads the work over the same five cycles, and the state is still
written at the end of cycle 4.

zsu_keep (the baseline difference and its clip), zsu_ring to zsu_keep
(the 24-bit difference of the tracker), zsu_input (pedestal subtraction
behind the group's 8-way multiplexer) and zsu_input to zsu_ring (the bin
of the read address) fail at placement through ripple adders only, and
meet by +0.53 ns or more at global route once repaired. A fast adder in
synthesis would keep them off the early reports, and no RTL change is
needed.

out_ready (+0.62 ns) and the SRAM read paths (+2.11 ns) need no change.

The classes and their fixes are summed up below.

=============================== ================================ ======================================
Class                           Cause                            Fix
=============================== ================================ ======================================
test controls across the clocks 5 ns between the clocks' edges   false path from the other clock, layout
                                at 10 and 25 ns                  constraints only
reset bounds through the bypass test_mode free in the layout     bound ends at the reset synchronizers
                                constraints
zsu_desc_arbiter to itself      64-way mask multiplexer, lane    head mask register, one-hot lane
                                encoding, gated capture clock    select, gate branch latency
raw_in_valid to stage 1         enable of 64 flip-flops 1.5 mm   stage 1 loads every cycle, enable in
                                apart, early capture clock       stage 2, port registers at mean arrival
stage 2 to raw_out_data         late launch clock                port registers at mean arrival
zsu_tail_stage to itself        two carry-propagate adders in    carry-save product through cycles 1
                                cycles 1 and 2                   to 3
zsu_keep, zsu_ring to zsu_keep, ripple adders from synthesis     fast adders in synthesis, no RTL
zsu_input, zsu_input to ring
=============================== ================================ ======================================

5 Power
=======

Standard-cell power at 100 MHz on the bench's workload is estimated at
66.7 mW at the typical corner, against 52.3 mW for release 1.3 at 80 MHz
from sign-off (+27.5%). The estimate uses the sign-off command's activity
of release 1.3 (run test=workload), in transitions per second. Ports,
flip-flops, clock gates and macro pins were annotated by name, their
rates multiplied by 1.25 except on cfg_clk, which keeps its rate, and the
rest was propagated through the logic, on the routed trial block with the
flow's typical extraction. The same method on release 1.3 (factor 1.0)
read 58.4 mW against sign-off's 52.3 mW, all of it in the propagated
combinational logic (18.4 against 12.4 mW). That factor of 0.674 was
applied to the trial's combinational share. The method with every pin
annotated reproduced sign-off's 52.3 mW to 0.2%.

================ ================= ==============
Group            release 1.3, 80   trial, 100 MHz
                 MHz (mW)          (mW)
================ ================= ==============
sequential       24.1              30.2
combinational    12.4              16.6
clock            15.8              19.9
total            52.3              66.7
================ ================= ==============

The workload keeps four samples a cycle, so at 100 MHz it stands for a
12.5 MS/s sampling rate. Release 2.0's counter change is not in the
activity.

6 Grade
=======

With the functional constraints the trial meets 10.0 ns at global route
(+0.054 ns) and, after the repair round, on the routed and extracted block
(0.000 ns), with hold at ff at +0.078 ns. Every endpoint that fails at
global route belongs to the test-control and reset-bypass legs of the
layout constraints. The three thinnest classes, zsu_desc_arbiter,
raw_in_valid and the tail stage, have the fixes of Section 4. Without
them the block sits on its period: routing moved its worst endpoint by
0.207 ns, close to the 0.25 ns that the targets allow between global
route and sign-off, and the global route left it +0.054 ns. With them
the next classes of the routed block stand at +0.30 ns (zsu_keep to
zsu_assembler) and +0.35 ns (zsu_input), and no RTL change outside those
three classes is needed. The grade that these fixes are expected to
reach is therefore 100 MHz.

7 Not Checked
=============

Sign-off was not run. The figures come from the flow's extraction and
rules, not sign-off's own, and the SRAM read paths rest on typical-only
views. Capture and shift modes were not timed on the trial layout,
although only the crossing bounds change there. Clock-pin slew at
typical, port skew, the electrical limits and static IR drop at 100 MHz
were not checked, and the 27% rise in power bears on the drop. The
netlist's equivalence and the bench on it were not run. The global-route
sessions rebuilt the routes from the route guides and read up to 0.17 ns
apart from the flow's own report on the test-control paths. No fix of
Section 4 was built.
