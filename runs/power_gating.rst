.. ===========================================================================
.. power_gating.rst : register gating, hold repair and clock leaves
.. ===========================================================================

==================================================
Power Recovery: Register Gating, Hold Repair, Tree
==================================================

1 Cause
=======

In release 1.0 the registers and their clock tree drew 57.2 mW of the
70.2 mW of standard-cell power (power_breakdown.rst). 3,566 free-running
flip-flops in groups that load once per configuration write or once per
entry drew full clock power in every cycle. The layout inserted 3,750 hold
buffers, and the free-running tree's leaves held 5.4 registers each on
average.

2 Fixes
=======

Each change was measured on a full layout to GDS with the sign-off
command's own power report (``signoff run --only
power,slack,clocks,electrical`` with its own output folder), which uses
the release's workload, corner and mode.

1. RTL (commits fefcc48 and df00d92). Each such group is clocked through
   its own zsu_clock_gate, with its load condition as enable
   (specification 2.4), and its enable multiplexers go. Gate width follows
   the load condition: one gate per entry or channel where each is written
   alone, one gate for a group that loads at once (the ages, the masks). A
   gate drew 2.2 uW on average, against 3.2 to 3.8 uW for each
   free-running flip-flop that it stops, so even the four-bit close-order
   entries gain. Gates of registers with a reset are also open during
   reset (Section 5).
2. Hold repair (commit d854ca3). The router's hold repair at global route
   padded endpoints that already met the margin (2,289 of them on the 1.0
   build) and used any buffer. It now runs in the flow's own hook with the
   kit's hold cells and mends missed endpoints only, at the tree stage and
   in the routed block's repair round too. The margins follow the hold
   movement measured on the 1.0 build for endpoints within 0.25 ns of
   sign-off at the fast corner: at most 0.046 ns from the tree stage,
   0.068 ns from global route and 0.046 ns from the routed block's
   extraction. The tree and global-route repairs take 0.05 ns and the
   repair round 0.05 ns, in place of 0.10, 0.10 and none. The repair round
   is the last guard, so global route may stay under its movement.
3. Clock leaves (commit d854ca3). core_clk's leaf span grew from 45 to
   90 um. At 45 um a free-running leaf held 5.4 registers, because gated and
   free-running registers lie interleaved, and the 988 leaves drew two
   thirds of the free-running tree's power. Four variants were run through
   global route first: the wider span alone, with gate cloning, with
   clkbuf_8 trunks and with clkbuf_8 leaves. The span alone gave the best
   power with setup and hold at least as good; the trunk cells failed setup
   by 0.93 ns, gate cloning cost 1.7 mW in 513 gate copies, and clkbuf_8
   leaves left 0.07 ns of setup. The slew loops of the tree stage and the
   repair round may now also step a clock gate up a size, since repair
   sizes gates down like any cell.

3 Per-group gains
=================

The register power of each gated group, from the sign-off command's
per-instance table, is listed below for release 1.0 and for the build of
step 2 in Section 4, where every group is gated. The gates' own power is
counted against the gain.

========================================= ===== ======== ======== ======== =========
Group                                     Flops 1.0 (mW) Gated    Gates    Gain (mW)
========================================= ===== ======== ======== ======== =========
Arbiter lane entries                      1,792 5.683    0.127    0.139    5.42
Close-order entries                       256   0.812    0.001    0.139    0.67
Pedestals                                 320   1.205    0.001    0.070    1.13
Thresholds                                320   1.057    0.001    0.070    0.99
Masks                                     32    0.120    0.000    0.002    0.12
Pad ages                                  192   0.637    0.082    0.003    0.55
Packer read pointers                      224   0.849    0.035    0.074    0.74
Output FIFO entries                       256   0.830    0.089    0.022    0.72
Descriptor queue entries                  120   0.381    0.002    0.009    0.37
Descriptor write register                 40    0.128    0.003    0.002    0.12
SRAM read captures                        128   0.430    0.079    0.014    0.34
Descriptor read capture                   30    0.097    0.002    0.002    0.09
Pending counts                            64    0.241    0.001    0.018    0.22
Sum                                       3,774 12.470                     11.48
========================================= ===== ======== ======== ======== =========

The prediction of power_breakdown.rst was 85% of the register power, or
10.6 mW. The gated flip-flops drew less than predicted, because most of
their gates open in under 1% of cycles. The leaf nets of these flip-flops
left the free-running tree as well, which the tree column of Section 4
shows.

4 Steps
=======

The builds below were made one after the other in a scratch checkout and
are named by what they added. Power is in mW at the typical corner, the
slacks are the sign-off command's in ns (setup at ss, hold at ff, worst of
the three modes), hold buffers are the ``hold*`` cells of the final
layout, and area is the standard-cell area without taps or fill.

======================== ========= ========= ===== ===== ====== ====== ============ ==========
Build                    Std cells Registers Tree  Comb. Setup  Hold   Hold buffers Area (um²)
======================== ========= ========= ===== ===== ====== ====== ============ ==========
Release 1.0              70.18     36.18     21.00 12.60 +0.648 +0.098 3,750        716,702
1 Gates, first set       55.21     24.87     17.45 12.08 +0.546 +0.079 2,708        687,400
2 All gates, hold repair 55.10     24.18     17.69 12.51 +0.534 +0.023 285          680,832
3 Leaf span 90 um        51.50     24.18     14.06 12.59 +0.851 -0.062 106
7 scan_en tree delay     52.48     24.21     15.08 12.50 +0.889 +0.047 378          665,145
======================== ========= ========= ===== ===== ====== ====== ============ ==========

Build 2's tree and combinational power rose a little with the new
repair, and its hold fell to +0.023 ns, on scan_en at the raw bus's SCE
pins in capture mode, which the layout leaves to sign-off. Build 3 missed
that hold by 0.062 ns, and the electrical check failed because scan_en's
port met three SCE pins with no buffer between: repair for slew had moved
them onto the port's own net (Section 6).

5 Reset through a gate
======================

The first run of the sign-off command's bench on the gated RTL failed
test=config: the channel thresholds read 0 in place of their reset value
0x3FF. The command runs the bench in a two-state simulator, where
core_rst_n is low from time zero, so the asynchronous reset never has an
edge, and the gated registers had no clock edge during reset either. The
simulator of the own checks, which starts from X, passed. Every gate whose
registers have an asynchronous reset now also opens while the reset is
asserted, and the bench passes in both (commit df00d92).

6 scan_en hold
==============

scan_en's hold at the SCE pins is left to sign-off's capture mode, as in
release 1.0 (scan_enable_timing.rst). Three ways were tried after build 3.

=========================== ================================================
Build                       Result
=========================== ================================================
4 Repaired from the tree on 1,327 hold buffers, setup +0.183 ns at the
                            flow's extraction; not signed off
5 Repaired in the round     260 hold buffers in the routed block's repair
                            round, which left 25 nets open; stopped
6 Enable tree kept as built 14,140 slew misses on its 48-load leaves;
                            stopped
7 Delay cells at the root   passes, hold +0.047 ns (worst of all modes)
=========================== ================================================

Build 7 leads the enable tree with two delay cells (dlygate4sd3_1) that
repair may not remove, and keeps the net between them. No SCE pin can then
be reached from the port without them. Setup of scan_en in capture mode
keeps over 5 ns.

7 Other effects
===============

The floorplan check's starting utilization fell to 44.5% on the frozen
outline, because the enable multiplexers went (46.9% at 1.0). The check
now holds it to at most 47% (specification 14.1). Run on the same placed
layout with a synthesis report of 580,000 um², it failed at 47.5%.

The twelve bench runs took 60.3 s together in the sign-off command's
simulator on the gated RTL, against 22.4 s for release 1.0's RTL on the
same idle machine, and the plan's 40 s. Each gate is a latch with a clock
of its own there. This miss is listed in release_1_1.rst.

The release figures of the final build are in release_1_1.rst.
