.. ===========================================================================
.. scan_enable_timing.rst : scan_en timed in capture mode
.. ===========================================================================

==================
Scan Enable Timing
==================

1 Cause
=======

Every sign-off mode held scan_en by case analysis, at 0 in func and
capture and at 1 in shift. Its tree to 13,756 scan flip-flops, the SCE
pins of the 32 clock gates and the 14 SRAM chip selects that it holds
inactive was therefore timed in no mode, for setup or hold.

2 Constraint
============

Capture mode now leaves scan_en free, so it times the shift paths as well
as the functional ones, and scan_en at every pin that it reaches. Its
budget is the test modes' 10 ns of the 40 ns period. test_mode stays held
in every mode, since it is static through a test.

scan_en reaches both domains. Timed against each clock with -add_delay,
the cfg_clk budget reached the core_clk flip-flops, which are clocked
about 2 ns later, and hold failed on the routed block of commit a2049d2::

    Startpoint: scan_en (input port clocked by cfg_clk)
    Endpoint: u_assembler.group[0].accumulator_q[9]$_DFF_P_
      1.337   input external delay
      2.261   data arrival time
      3.440   data required time
     -1.179   slack (VIOLATED)

The same pair read -0.445 ns at the fast corner. One tester signal can
change only once for both domains, and core_clk's hold binds it, so
scan_en is timed against core_clk alone. The cfg_clk flip-flops are held
to the same window, with no exception. The layout constraints time it
the same way and now repair its hold. Only test_mode keeps a false hold
path there.

3 Results
=========

``signoff run --only timing`` ran on the routed block of commit a2049d2
with these constraints. Every check in the group passed (parasitics,
electrical, slack, corners, exceptions, constrained, clocks and sdc). The
worst scan_en slacks in capture mode are listed below, from a session on
the same parasitics.

=============================== ========= ========= ========
Endpoints from scan_en          Setup, ss Hold, ss  Hold, ff
=============================== ========= ========= ========
scan flip-flop SCE (13,756)     +22.576   +0.675    +0.222
clock gate SCE (32)             +24.005   +2.883    +1.022
SRAM csb0 and csb1 (14)         +24.883   +1.247    +0.493
=============================== ========= ========= ========

The shift paths (Q to SCD) read +25.610 ns setup at ss and +0.102 ns hold
at ff in capture, the same hold as in shift. The worst slacks of capture
mode lie on other paths (+5.909 ns setup at ss, +0.102 ns hold at ff),
equal to those of shift mode. The timed endpoints rose from 95,283 to 109,071 and the
exceptions fell from 16 to 15, so the next whole sign-off must be recorded
again. No layout was built with the changed layout constraints here.
The next layout built with them repaired scan_en's hold at global route
to the flow's 0.1 ns margin and took 1,650 more hold buffers, 5.8% of the
cell area, since the global route's estimate read that hold lower than
sign-off does. The layout constraints now leave scan_en's hold to
sign-off's capture mode (commit c5e7c82 and later).
