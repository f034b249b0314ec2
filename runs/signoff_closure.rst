.. ===========================================================================
.. signoff_closure.rst : sign-off after the closure review, release 1.0
.. ===========================================================================

=================================
Sign-off After the Closure Review
=================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
91dc8e2 with an empty build folder and an empty HOME. It rebuilt the block
from the RTL to GDS, built the hand-off views, ran the sign-off command
and then the project's own checks. The command closed with::

    SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed but the RC correlation, which stays in
signoff/pending::

    PASS  keep unit mutants               31 s
    PASS  floorplan and scan targets      17 s
    PASS  scan shift, final               12 s
    PASS  reset state, final              11 s
    PASS  reset crossing, final           13 s
    FAIL  closure targets                358 s  (RC correlation 7.6% and 19.9%;
                                                stage margins and clock figures pass)
    PASS  views in a top                  12 s
    PASS  timing models                   82 s
    10 passed, 1 failed

An earlier clean run of commit 37df25e also closed with SIGNOFF PASS (30
passed), but its floorplan check found one SRAM address driver 31 um
from its pin, and so did CI. The pocket of commit 91dc8e2 mended it, and
this run replaced that one. ``.ci/run`` on a clean clone of 91dc8e2 with an
empty HOME passed 11 steps of 11 in 23 minutes, with this run beside it.

2 Items
=======

The items of the closure review, with the figure before (the clean
sign-off of commit 3959532, or the build of 29cbe51 where that run did
not measure it) and after (this run), are listed below.

============================== =================================== ===================================
Item                           Before                              After
============================== =================================== ===================================
1 locked outline               die area not a goal                 goal 3,194,000 to 3,195,500 um2:
                                                                   3,194,724 um2, goals PASS
2 configuration port at a      config_ready cleared at once by a   config_ready changes only at
  core reset                   core reset; the decoder counted     cfg_clk edges; counts equal in
                               4,597 words taken, the block 4,585  every run; reset crossing check
                               (bench of 29cbe51); reset crossing  passes (0 offenders)
                               check: 277 offenders
3 keep unit outside the        no mutant drawn, cause unknown      cause found (flattened part-select
  mutant draw                                                      read), 'tool:' reason with a
                                                                   reproducer; own check 18 of 20
4 surviving mutants            26 of 30 and 19 of 20 caught        28 of 30 and 19 of 20 caught; three survivors
                                                                   argued in runs/bench_exact.rst
5 scan_en timed at sign-off    held by case analysis in every mode timed in capture; the mode met
                                                                   setup by +4.217 ns at ss and hold
                                                                   by +0.098 ns at ff
6 global route overflow        3 tracks (3959532), 7 (29cbe51)     0 after the first route and at
                                                                   the end of the stage
7 RC correlation               7.6% and 19.6%                      7.6% and 19.9%; length part
                                                                   19.1%/39.1%, unit part 17.6%/27.2%
8 bench gaps                   CTRL to capture in a 7 to 10 cycle  exact landing edge; writes judged
                               window; busy-channel writes after   at the first slot that reads them;
                               a few-bin gap; no test_mode run;    test_mode run with scan_en low;
                               no FRAMING saturation               FRAMING saturation still open
9 status in the README         "signed off"                        the command passes, the RC target
                                                                   is missed, not signed off against it
============================== =================================== ===================================


3 Figures
=========

The main figures of the run are listed below.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
setup slack, func, ss           +0.648 ns
hold slack, ff                  +0.098 ns (func, capture and shift)
setup slack, capture/shift, ss  +4.217 ns
clock slew, port skew           133 ps; 0.215 ns
synthesized cells, flip-flops   39,687; 13,762 on 16 chains
cell area, wire length          716,702 um2; 2.650 m
global route overflow           0 tracks; 2,947 hold buffers
global route to sign-off WNS    0.157 ns apart at ss, 0.105 at ff
power, IR drop                  134.9 mW at typical; 0.19% (3.4 mV)
bench, coverage                 21.9 s; lines 99.9%, branches 97.9%
mutants                         28 of 30, 19 of 20; keep unit 18 of 20
RC correlation (slow)           7.6% median, 19.9% 90th, 6,482 nets
=============================== ==========================================

4 Unchecked and Open
====================

The RC correlation target is missed after four attempts; the pending
row gives the split and its cause. Three mutants survive with cycle
arguments (runs/bench_exact.rst), and two of the keep unit's own mutants
(runs/mutants_keep.rst). FRAMING saturation is not driven by the bench.
The SRAM figures rest on typical-only views and are estimates, and the
sign-off DRC did not check density. The release run's verdict is in
runs/release_1_0.rst.
