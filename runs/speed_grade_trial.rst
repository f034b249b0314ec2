.. ===========================================================================
.. speed_grade_trial.rst : release 2.0 base at 100 MHz to GDS
.. ===========================================================================

=============================
Speed Grade Trial at 100 MHz
=============================

1 Build
=======

The base of release 2.0 at commit 40d38da was built with a core_clk period
of 10.0 ns. The build lies in /var/cache/gubbio_zsu/b20/speed_build, from a
clone of that commit in /var/cache/gubbio_zsu/b20/speed whose only change is
the default of core_period in constraints/gubbio_zsu_func.sdc and
constraints/gubbio_zsu_test.sdc, 10.0 in place of 12.5. Synthesis and every
layout stage therefore read the period from the repository's own
constraints. The build ran ``make layout-final`` on 4 threads and reached
GDS.

The flow is the present one. Hold repair keeps 0.80 ns of setup slack, the
scan chains take each run of 128 flip-flops clock gate by clock gate and
end on no spare flip-flop, 48 spare groups stand at the places of
flow/spare_sites.tsv and a 49th at the register block, and the tree,
global-route and routed-block repairs keep the hold margins of the margin
table (0.11, 0.13 and 0.07 ns). Everything else is as in the 80 MHz grade:
0.4 ns setup and 50 ps hold uncertainty, 5% OCV and 10% on the SRAMs, the
port budgets in nanoseconds, cfg_clk at 40 MHz, the frozen outline, full
scan and clock gating. The period leaves the budgets below.

======================== =====================================================
Path                     Available at 10.0 ns
======================== =====================================================
ADC pins                 10 - 5.0 - 0.4 = 4.6 ns
raw bus, each side       10 - 6.25 - 0.4 = 3.35 ns
to the output pins       10 - 5.6 - 0.4 = 4.0 ns
SRAM read to capture     10 - 0.4 - 0.45 - (5.0 + 1.10 x 0.529) = 3.57 ns
======================== =====================================================

The flow writes the constraints back as it reads them at its first stage.
Against those of the sign-off build of the same commit at 80 MHz
(/var/cache/gubbio_zsu/b20/clean_so_build, called the 80 MHz build below)
they differ only in the core_clk period, the quarter-period budgets of the
scan ports, scan_en and test_mode, the crossing bounds and the reset bound.
The 80 MHz build serves for comparison, and its sign-off run gave the
parasitics of the first line of Section 2 and the activity of Section 5.

2 Results
=========

The figures of each stage are below, at the slow corner for setup and the
fast corner for hold. The layout constraints leave scan_en and test_mode
free. The functional constraints hold both at 0, as sign-off's func mode
does. Figures marked flow are the flow's own stage reports. The others come
from timing sessions on the stage databases, with placement estimates, the
stored global routes, the flow's extraction of the routed block at each
corner, or an extraction of the final block with the same rules. The first
line times the routed 80 MHz build, with its sign-off parasitics, against
the functional constraints at 10.0 ns. The session scripts and their
reports lie in /var/cache/gubbio_zsu/b20/h_speed2.

====================================== ========= ========= ========== ========= =======
Stage, constraints                     Setup WNS TNS (ns)  Failing    Hold WNS, Failing
                                       (ns)                setup ends ff (ns)   hold
====================================== ========= ========= ========== ========= =======
80 MHz build routed, func              -1.601    -484.7    754        +0.074    0
synthesis, fan-out wires               -1.590    -249.3
placement, layout (flow)               -6.91     -20,381
placement, layout                      -6.789    -20,052   4,349      +0.041    0
placement, func                        +0.121    0         0          +0.041    0
global route, layout (flow)            -5.376    -13,260              +0.130    0
global route, layout                   -5.471    -13,274   4,062      +0.115    0
global route, func                     -0.009    -0.01     2          +0.115    0
routed and extracted, layout (flow)    -5.333    -13,039              +0.088    0
routed and extracted, func             -0.151    -0.28     2          +0.088    0
after the repair round, layout (flow)  -5.168    -13,083              +0.111    0
after the repair round, func           -0.151    -0.28     2          +0.130    0
====================================== ========= ========= ========== ========= =======

The synthesized netlist holds 36,738 cells, against 36,040 for the same
RTL at 12.5 ns in the 80 MHz build, and 13,860 flip-flops in both. At
global route the block holds 55,332 standard cells against 54,020, and the
standard cells and taps cover 717,320 um², 2.2% more than the 701,787 um²
of the 80 MHz build. The repair of the clock tree stage inserted 7,230
buffers and removed 6,696, against 2,843 and 2,489 at 80 MHz. The clock
tree and global route stages took 497 hold buffers, against 852, and the
repair round 47, against none.

The stored global routes end 8 tracks over the adjusted capacity, with 5
gcell edges holding more wires than free tracks, against 11 tracks and 4
edges in the 80 MHz build. Detailed routing ended with no violation and no
antenna violation, with 2,650,105 um of wire against 2,732,210 um. At
global route the core_clk tree has a mean insertion delay of 4.052 ns at
the slow corner and 0.519 ns of skew, with the port registers within
0.198 ns of the mean (4.258, 0.641 and 0.146 ns at 80 MHz). The final
report of the flow reads one extracted SPEF for both corners.

On the 80 MHz build at 10.0 ns the classes that the repair mends here
fail: the tail stage (372 ends, -1.601 ns), zsu_input (-1.405 ns), zsu_ring
to zsu_keep (-1.402 ns), zsu_keep (-1.273 ns), zsu_assembler to zsu_regs
(-1.050 ns), zsu_desc_arbiter (-0.968 ns), out_ready (-0.949 ns) and
raw_in_valid (-0.783 ns). The channel gate enables of zsu_packer, which
fail in this build, meet there by 0.364 ns.

3 Failing Paths
===============

3.1 Placement
-------------

Placement repairs slew, capacitance and fanout but not setup, and its
clocks are ideal. With the functional constraints nothing fails. The
classes within 0.5 ns are listed below. Depth counts the logic cells of the
worst path, without buffers and inverters. Cell and wire delay are the
shares of its data path, with wire delay the RC delay of the nets alone,
since the load of a wire shows in the delay of the cell that drives it.
The path of out_ready starts after its 5.6 ns input delay.

============================== ===== ======= ===== ======= ======= =======
Class                          Ends  Worst   Depth Path    Cell    Wire
                               <0.5  (ns)          (ns)
============================== ===== ======= ===== ======= ======= =======
zsu_input to zsu_ring          4     +0.121  12    8.80    98%     2%
zsu_ring to zsu_keep           7     +0.159  20    8.74    100%    0%
zsu_tail_stage to itself       76    +0.223  10    8.89    100%    0%
out_ready to zsu_packer        11    +0.226  4     3.09    100%    0%
============================== ===== ======= ===== ======= ======= =======

The three register classes run through ripple chains of full adders, 0.7
to 1.15 ns a stage at ss. The tail multiply carries five in a row::

    u_input.tail[0].u_stage.zero_local[6]$_DFF_PP0_/Q          0.66
    _40328_/COUT (sky130_fd_sc_hd__fa_1)                        4.24
    ...
    _40363_/SUM (sky130_fd_sc_hd__fa_1)                         8.16
    u_input.tail[0].u_stage.lane[0].zero_high_2[19]$_DFF_P_/D   8.89
    slack (MET)                                                 0.22

The layout constraints fail at 4,349 endpoints, all reached from scan_en
and test_mode (Section 3.2). 287 of them are scan enable pins of core_clk
flip-flops and clock gates, which scan_en misses by up to 0.814 ns at
placement and meets after the repairs of the later stages.

3.2 Global route
----------------

With the layout constraints every failing endpoint of the global route is
reached from a test control, and none of them is a path of any sign-off
mode. They are listed below. The clock columns give the launching edge and
the capturing edge that the timer pairs with it, and the clock arrival at
each end, at a port that of the reference register that its budget counts
from.

================================== =========== ===== ======= ===== ========== ============
Class                              Clock edges Ends  Worst   Depth Cell, wire Launch,
                                   (ns)              (ns)          (ns)       capture (ns)
================================== =========== ===== ======= ===== ========== ============
test_mode to cfg_clk registers     core 20, 25 156   -5.471  4     4.27, 0.06 4.25, 1.45
scan_en to cfg_clk registers       core 20, 25 158   -5.446  0     3.98, 0.13 4.25, 1.43
test_mode to core_clk gate enables cfg 25, 30  125   -5.176  2     3.71, 0.07 1.59, 2.26
test_mode to core_clk reset pins   cfg 25, 30  3,623 -4.354  1     5.21, 0.08 1.59, 3.80
================================== =========== ===== ======= ===== ========== ============

The classes hold 4,062 endpoints. test_mode's cfg_clk class holds 120
data pins and 36 reset pins, and its class of gate enables 122 of them and
3 data pins in zsu_config. The layout constraints give test_mode an
input delay against both clocks, and scan_en one against core_clk alone.
Against cfg_clk's 25 ns the closest edges of the two clocks are 5 ns
apart, and the budget outside (6.25 ns of cfg_clk, 2.5 ns of core_clk)
leaves nothing inside::

    Startpoint: test_mode (input port clocked by cfg_clk)
    Endpoint: u_assembler.group[0].u_gate.u_gate
              (rising clock gating-check end-point clocked by core_clk)
       25.00   25.00   clock cfg_clk (rise edge)
        6.25   32.84 v input external delay
               36.62   data arrival time
       30.00   30.00   clock core_clk (rise edge)
               31.45   data required time
               -5.18   slack (VIOLATED)

The reset ports keep the bound of one core period, which the layout
constraints carry through the synchronizer bypass to every reset pin and
clock gate enable behind it, since test_mode is free there. 554 of the
endpoints above also fail from core_rst_n, by up to 0.841 ns, and none from
cfg_rst_n, whose worst path meets by 1.137 ns. The bound counts from the
port's input delay, which is set against the clock arrival at the
reference register, 4.30 ns after the edge at slow, and the reset tree
behind the bypass takes up to 6.6 ns of the 5.7 ns left. Sign-off times
neither leg like this. Its func mode holds test_mode at 0, which closes
the bypass, and its test modes run both clocks at 40 ns in phase.

The repair could not mend any of these paths and worked on them through
the clock tree and global route stages. With the functional constraints
two endpoints fail, and the classes within 0.5 ns are listed below. Clock
is what the path loses to the tree: the launch arrival less the capture
arrival, after the credit for their common part (0.14 ns for the gates,
0.19 ns for the tail stage), with the tree's OCV. At a port the launch
arrival is that of the reference register.

============================== ===== ======= ===== ===== ===== ====== ======= =====
Class                          Ends  Worst   Depth Cell  Wire  Launch Capture Clock
                               <0.5  (ns)          (ns)  (ns)  (ns)   (ns)    (ns)
============================== ===== ======= ===== ===== ===== ====== ======= =====
issue_valid to channel gates   9     -0.009  8     8.42  0.03  4.25   3.20    +0.91
raw_in_valid to stage 1        9     +0.297  1     2.09  0.18  4.25   3.88    +0.37
zsu_tail_stage to itself       4     +0.349  10    8.41  0.01  4.16   3.59    +0.39
out_ready to output registers  2     +0.401  6     2.52  0.01  4.25   3.86    +0.39
============================== ===== ======= ===== ===== ===== ====== ======= =====

The first class is new. It runs in zsu_packer from issue_valid to the
enables of the 32 channel pointer gates (channel[c].u_gate), and 14 of
them lie within 1.0 ns. The next classes read +0.66 to +0.89 ns
(raw_in_data to stage 1, zsu_keep, zsu_desc_arbiter, stage 2 to
raw_out_data, zsu_ring to zsu_keep, zsu_input), and the SRAM read paths
+2.245 ns at the worst (u_bank2), an estimate on the typical-only views.
The budgets of Section 1 stand at +2.217 ns for the ADC pins, +2.263 ns to
the output pins and +12.328 ns for the configuration port.

3.3 Routed block
----------------

Extracted after detailed routing, the same two gate enables failed by
0.151 and 0.129 ns, a move of 0.142 ns from the global route. The repair
round worked from the layout constraints, found the 4,062 endpoints of
Section 3.2 and changed no cell for setup. Its setup step also repaired
hold, with the tree's 0.11 ns margin and no setup margin, and put in 47
hold buffers. Three of them went onto stage 1 data inputs of the raw bus,
which took that class from +0.179 to +0.044 ns. The worst classes of the
block after the round are the gate enables (-0.151 ns), raw_in_valid
(+0.044 ns), zsu_tail_stage (+0.248 ns), out_ready (+0.299 ns),
raw_in_data (+0.408 ns), zsu_keep (+0.596 ns), zsu_input (+0.696 ns),
zsu_ring to zsu_keep (+0.746 ns) and zsu_desc_arbiter (+0.819 ns).

4 Causes and Fixes
==================

Each fix keeps the cycle of every port and every register of the
Interface Specification.

The test controls and the reset bypass fail in the layout constraints
alone, and in this build they also stand in front of a functional miss.
The channel gate enables of zsu_packer are reached from test_mode 5.2 ns
short, so in the layout constraints that leg is their worst path, and the
repairs, which work from those constraints, did not close their functional
paths. The repair round changed no cell for setup. test_mode's leg on
cfg_clk should reach only cfg_clk flip-flops, and the core_clk legs of
scan_en and test_mode only core_clk flip-flops (a false path from the
other clock through each port), with the reason that sign-off holds both
in func and times them at 40 ns in phase elsewhere. A session with those two false
paths added left 554 failing endpoints at global route, all from
core_rst_n, with scan_en's worst path at +0.379 ns and test_mode's at
+0.917 ns. The reset bound of one core period should end at the reset
synchronizers, as its reason says, which removes the rest. These lines
change what the 80 MHz layout constraints time, so they were not made
here.

zsu_packer computes its output FIFO credit in the cycle of use, from
fifo_count (the difference of the head and tail pointers) and the three
valid bits of the read pipeline, and compares the sum with 8. The credit,
burst_active and the decoded burst_channel then enable one of the 32
channel gates, through a four-input add and 8 logic cells in all. A clock
gate's own clock pin lies one level up the tree from the registers that it
drives, here 0.68 ns before the launching register at nominal delay, and
the gate wants 0.24 ns of setup. The gate can open on burst_active and the
channel match alone, both registers, while data_issue selects between load
and hold at the data inputs of the channel's seven pointer flip-flops.
Each pointer still loads exactly when data_issue and the channel match, so
no register changes its cycle. The credit paths that end at registers
today (issue_word, burst_pointer) meet by 1.22 ns or more at global
route, which is where the class should land, less the buffering of its 224
new loads.

raw_in_valid enters at the east end of the south edge and enables all 64
data flip-flops of stage 1, half of them in the west side channel, 1.6 mm
away, through 7 buffers and inverters and a select in front of each
flip-flop. raw_in_data has no hold budget, so 24 of the 64 data inputs
carry a hold cell behind that select (27 after the repair round), which
the enable's path passes as well. The worst capture flip-flop stands
0.04 ns after the mean arrival at nominal delay, and every port register
lies within 0.20 ns of it, so what the path loses to the clock is the
tree's OCV over a 4.05 ns insertion delay. The earlier build of this trial
found these flip-flops clocked before the mean, and the tree has that
balance here. The fix of the earlier record holds: stage 1 loads its
data in every cycle, and stage 2 takes the registered valid as its enable.
raw_out_data then still repeats the input of exactly two cycles before and
holds while raw_out_valid is low, raw_in_valid reaches one flip-flop, and
the hold cells sit on raw_in_data's path alone. Stage 2 to raw_out_data
now meets by 0.81 ns and needs no change.

The tail stage multiplies in cycle 1 and joins the product halves in cycle
2, each through a carry-propagate adder, which synthesis builds as a
ripple chain and the repair rebuilds. Keeping the halves in carry-save
form through cycles 1 to 3, with one carry-propagate adder in cycle 3,
spreads the work over the same five cycles, and the state is still written
at the end of cycle 4.

out_ready reaches the 32 out_data flip-flops through six logic cells. The
netlist merges the take condition (out_ready, out_valid and a non-empty
FIFO) into the eight-way selection of the head entry, and the registers,
which have a reset and a scan input, want 0.69 ns of setup. No hold cell
lies on the path. The head entry can be selected by fifo_head alone, and
out_ready with out_valid and the non-empty test can choose between it and
the held word in the last gate before the output registers, so that
out_ready passes two cells. The output registers load in the same cycles
as before.

zsu_desc_arbiter forms the descriptor word in one cycle from order_head,
through a 64-way multiplexer of lane masks, the lowest-lane search, its
encoding into pop_lane and a four-way multiplexer of lane entries, 12
logic cells deep. In this build its write register, clocked through
u_write_gate, arrives with the launch after the credit for the common
tree, and the class meets by 0.775 ns at global route and 0.819 ns routed.
It was the thinnest class of the earlier build, and on the 80 MHz build
at 10.0 ns it fails by 0.968 ns, so its slack rests on the repair. The
head mask register (loaded when order_head advances or a push meets an
empty queue) and the selection of the lane entry by the one-hot lowest
bit stay ready, but this build does not need them.

zsu_keep, zsu_ring to zsu_keep, zsu_input and zsu_input to zsu_ring meet
from placement on and stand at +0.60 ns or more on the routed block. No
RTL change is needed for them. The SRAM read paths (+2.245 ns) need none
either.

The classes and their fixes are summed up below.

=============================== ================================ ======================================
Class                           Cause                            Fix
=============================== ================================ ======================================
test controls across the clocks 5 ns between the clocks' edges   false path from the other clock, layout
                                at 10 and 25 ns, worst path at   constraints only
                                the gate enables
reset bounds through the bypass test_mode free in the layout     bound ends at the reset synchronizers
                                constraints, bound counted from
                                the reference clock arrival
issue_valid to channel gates    credit sum and compare ahead of  gate on burst_active and the channel,
                                a gate clocked one level up      data_issue at the pointer inputs
raw_in_valid to stage 1         enable of 64 flip-flops 1.6 mm   stage 1 loads every cycle, enable in
                                apart, hold cells behind the     stage 2
                                select, tree OCV
zsu_tail_stage to itself        two carry-propagate adders in    carry-save product through cycles 1
                                cycles 1 and 2                   to 3
out_ready to output registers   take merged into the eight-way   head entry by fifo_head alone, out_ready
                                head selection                   in the last gate
zsu_desc_arbiter to itself      64-way mask multiplexer, lane    head mask register, one-hot lane
                                encoding                         select, not needed in this build
=============================== ================================ ======================================

5 Power
=======

Standard-cell power at 100 MHz on the bench's workload is estimated at
67.0 mW at the typical corner, against 54.4 mW for the 80 MHz build from
its sign-off run (+23.1%). The estimate uses that run's activity of the
workload, in transitions per second. Ports, flip-flops, clock gates and
macro pins were annotated by name, their rates multiplied by 1.25 except
on cfg_clk's registers and ports, which keep their rates, and the rest was
propagated through the logic, on the trial block after the repair round
with a typical extraction of the kit's rules. The same method on the 80 MHz
build (factor 1.0) read 61.2 mW against sign-off's 54.4 mW, all but
0.4 mW of it in the propagated combinational logic (19.4 against
13.0 mW). That factor of 0.670 was applied to the trial's combinational
share. The method with every pin annotated, on the 80 MHz build with its
sign-off parasitics, reproduced sign-off's figure to 0.2%.

The groups are compared below. They are sign-off's own groups, in which
clock counts the tree's buffers and the clock gates.

================ ================= ==============
Group            80 MHz build (mW) trial, 100 MHz
                                   (mW)
================ ================= ==============
sequential       24.2              30.4
combinational    13.0              16.9
clock            17.2              19.7
total            54.4              67.0
================ ================= ==============

At the 80 MHz rates the trial block reads 53.7 mW, so the layout itself
draws 1.3% less. Its tree holds 2,622 buffers against 2,942. The workload
keeps four samples a cycle, so at 100 MHz it stands for a 12.5 MS/s
sampling rate.

6 Grade
=======

With the functional constraints the build misses 10.0 ns at global route
by 0.009 ns and after the repair round by 0.151 ns, at two of the 32
channel gate enables of zsu_packer, with hold at ff met by 0.130 ns.
Every other endpoint that fails belongs to the test-control and
reset-bypass legs of the layout constraints, which are also the worst
paths of the gate enables there. The four thinnest classes have the fixes
of Section 4, and the constraint lines leave the repairs the functional
paths. After them the next classes of the routed block stand at
+0.41 ns (raw_in_data to stage 1, whose select goes with the raw bus fix),
+0.60 ns (zsu_keep), +0.70 ns (zsu_input) and +0.75 ns (zsu_ring to
zsu_keep). Routing moved the worst endpoint by 0.142 ns, less than the
0.25 ns that the targets allow between global route and sign-off. The
slack of these classes rests on the repair, and zsu_desc_arbiter, the
thinnest class of the earlier build, shows that it can move by more than
half a nanosecond between builds. Its change stays ready for that case.
The grade that the fixes are expected to reach is 100 MHz.

7 Not Checked
=============

Sign-off was not run on the trial build. The figures come from the flow's
extraction rules and from sessions of their own, not from sign-off, and the
SRAM read paths rest on typical-only views. Capture and shift modes were
not timed on the trial layout. Clock-pin slew at typical, port skew, the
electrical limits and static IR drop at 100 MHz were not checked, and the
23% rise in power bears on the drop. The flow's final report puts the
port registers within 0.281 ns of the mean arrival at slow and lists no
electrical violation, but those are not sign-off's checks. The netlist's
equivalence and the bench on it were not run. The global-route sessions
read 0.095 ns apart from the flow's own report on the test-control paths.
No fix of Section 4 was built. The false paths were tried only in a timing
session on the global-route database. The power estimate scales the
activity of the 80 MHz run, and no run at 100 MHz was made. The sign-off
run of the 80 MHz build passed after its parasitics and power tables had
been read, and its own power figures (54.38 mW of standard cells) agree
with the sum of its per-instance table used here.
