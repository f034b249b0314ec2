.. ===========================================================================
.. release_2_0_base.rst : sign-off of the release 2.0 base at 80 MHz
.. ===========================================================================

===============================
Release 2.0 Base Sign-off Run
===============================

1 Runs
======

The base of release 2.0 holds release 1.3's counter function in the RTL
and reads REVISION 0x0200. It is not a release. ``make signoff
SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 2a18be7 with an
empty build folder and rebuilt the block from the RTL to GDS, wrote the
hand-off views, ran the sign-off command and the project's own checks in
50 minutes. The command printed::

    SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record

and the own checks ended ``11 passed, 1 failed``, the failure being the
RC correlation target of the closure step, as in releases 1.0 to 1.3. An
earlier clean run of commit 40d38da, whose clone lay where the lock could
not be found, built the same layout and closed with ``SIGNOFF PASS
gubbio_zsu: 29 passed; not applicable: lock, frozen, levels, faults,
record`` and the same own checks, in 36 minutes with the sign-off command
at 1,449 s. The three layouts of that run, of this run and of the working
build have the same final DEF, byte for byte, and the sign-off figures of
both runs are equal.

2 Sign-off Run
==============

The checks of the sign-off run, as printed, are listed below::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  placement    4 of 4 items passed, 144 s
    PASS  grid         7 of 7 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  antenna      1 of 1 items passed, 253 s
    PASS  bench        16 of 16 items passed, 293 s
    PASS  parasitics   3 of 3 items passed, 360 s
    PASS  electrical   28 of 28 items passed, 363 s
    PASS  corners      15 of 15 items passed, 381 s
    PASS  slack        72 of 72 items passed, 383 s
    PASS  macros       11 of 11 items passed, 401 s
    PASS  coverage     4 of 4 items passed, 462 s
    PASS  crossings    8 of 8 items passed, 540 s
    PASS  exceptions   3 of 3 items passed, 648 s
    PASS  constrained  26 of 26 items passed, 650 s
    PASS  clocks       24 of 24 items passed, 651 s
    PASS  sdc          30 of 30 items passed, 657 s
    PASS  routing      6 of 6 items passed, 680 s
    PASS  gatesim      24 of 24 items passed, 869 s
    PASS  power        4 of 4 items passed, 896 s
    PASS  ir           2 of 2 items passed, 930 s
    PASS  mutants      2 of 2 items passed, 1016 s
    PASS  rtl          7 of 7 items passed, 1090 s
    PASS  lvs          11 of 11 items passed, 1200 s
    PASS  drc          3 of 3 items passed, 2041 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Every own check of release 1.3 that applies to one base ran in the same
``make signoff``, with the times below::

    PASS  layout to GDS                  226 s
    PASS  hand-off views                  39 s
    PASS  sign-off                      2059 s
    PASS  floorplan and scan targets      23 s
    PASS  spare cells, final              39 s
    PASS  scan shift, final               12 s
    PASS  reset state, final              13 s
    PASS  reset crossing, final           15 s
    FAIL  closure targets                410 s
    PASS  views in a top                  12 s
    PASS  timing models                   93 s
    PASS  metal revision stage            40 s
    11 passed, 1 failed

The closure step read::

    FAIL  flow values at slow: median 8.0%, 90th 20.4%, against 5% and 15%
    PASS global-route setup WNS 0.884 ns, sign-off 0.900 ns, 0.016 apart at slow (at most 0.25)
    PASS global-route setup WNS 4.322 ns, sign-off 4.434 ns, 0.113 apart at fast (at most 0.25)
    PASS cts   hold  margin of the flow 0.11 ns covers the movement of 0.1069 ns over 40820 endpoints within 0.25 ns of sign-off (2.3345 ns over all 220400)
    PASS grt   hold  margin of the flow 0.13 ns covers the movement of 0.0981 ns over 40820 endpoints within 0.25 ns of sign-off (0.2330 ns over all 220400)
    PASS route hold  margin of the flow 0.07 ns covers the movement of 0.0586 ns over 40820 endpoints within 0.25 ns of sign-off (0.2180 ns over all 220400)

The RC correlation figure, on 6,922 nets over 100 um, stands beside its
row in signoff/pending.

3 Against Release 1.2
=====================

The sign-off command's figures of the base and of release 1.2 are listed
below, both from ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone. Power is at the bench's workload, the typical corner and func
mode. Cell areas by part are from the final databases, counted as the
command counts cell_area_um2.

================================= ============== ============== =========
Figure                            1.2 (210894d)  2.0 base       Change
================================= ============== ============== =========
power_mw                          117.05         119.09         +2.04
macro_power_mw (SRAMs)            64.72          64.72          0
Standard-cell power               52.33          54.38          +3.9%
sequential_power_mw (registers)   24.13          24.21          +0.08
clock_power_mw (tree and gates)   15.79          17.18          +1.39
combinational_power_mw            12.41          12.99          +0.58
synth_cells                       35,796         36,033         +237
Clock gates                       332            333            +1
cell_area_um2                     676,822        683,531        +1.0%
Spare cells                       6,787          6,928          +141
Hold cells                        4,193          4,084          -109
Clock tree                        26,674         27,395         +721
Repair buffers                    76,825         80,413         +3,589
setup_slack_ns (ss, func)         +0.318         +0.900         +0.582
hold_slack_ns (ff)                +0.097         +0.075         -0.022
Capture and shift setup (ss)      +6.209         +6.164         -0.045
clock_latency_ns (ss)             4.326          4.211          -0.115
clock_skew_ns                     0.508          0.454          -0.054
port_skew_ns                      0.309          0.256          -0.053
clock_slew_ps                     121            147            +26
ir_drop_pct                       0.19           0.19           0
wire_length_um                    2,533,150      2,732,220      +7.9%
Global route overflow             0              0              0
================================= ============== ============== =========

Setup slack is back above release 1.1's +0.889 ns (RR-8,
runs/setup_slack.rst). Standard-cell power and cell area miss their
targets of 0.5% over release 1.2 (52.59 mW and 680,206 um²). Of the
change, the folded counter logic of u_regs takes 45 um² and 0.0005 mW,
and the 49th spare group 141 um² and 0.0022 mW. The rest lies in the
clock tree and the repairs that follow from the global placement of the
assembler registers, and three layouts toward the targets did not meet
them (runs/power_area_base.rst). The clock pin slew of 147 ps lies 3 ps
under its 150 ps bar, on a register of the packer.

4 Spares, Scan and Checks
=========================

The floorplan check counted 49 groups of 14 cells by name and size on the
placed and on the routed block, and 16 revision ties. Every cell of the
routed block lies within 138.8 um of a group's centre (95th percentile
113.0 um), two groups lie within 150 um of the register block's centre
(groups 48 and 44, 4.3 and 6.9 um), and met1 and met2 are clear over all
506 free outputs. The scan chains hold 13,860 flip-flops, core chains 913
and 914, the cfg_clk chain 158, and shift passes on all 16 at the routed
netlist. The reset state and reset crossing checks passed on the routed
netlist, the views in a top and the timing models passed at slow and fast,
and the metal revision stage stopped on both of its bad inputs.

5 Bench and CI
==============

The bench has one initial block per run, so that the simulator compiles
each run's sequence on its own. The sign-off command's bench check took
293 s with its compile in this run and 252 s in the run of commit
40d38da, against about 21 minutes at release 1.3, and the whole command
2,059 s and 1,449 s against 2,732 s. The twelve runs took 98 s and 78 s
of simulation against the plan's 40 s. Timed alone on an idle
machine, their times were::

    workload        0.36 s     windows    0.72 s
    backpressure   42.70 s     framing   28.55 s
    config          2.00 s     latency    1.25 s
    core_reset      1.55 s     filter     0.64 s
    cfg_reset       1.59 s     random 1   0.36 s
    overflow        0.29 s     random 2   0.35 s

backpressure (1,049,372 cycles, the 2^17 bin wrap) and framing (663,629
cycles, FRAMING saturation) take 89% of it. A profile of the framing run
put about a fifth of its time in the evaluation of the active region's
triggers and most of the rest in the evaluation of the design and the
bench, which the simulator builds as one module; the model's functions
took 0.2%. A version of the bench that held scan_en
and scan_in as constant nets and the model's slots as structures ran no
faster (118 s against 111 s, side by side) and was not kept. No run,
check or assertion was removed or shortened.

Placement reads the spare places from flow/spare_sites.tsv, which ``make
spare-sites`` writes once from a search on the global placement, and the
layout from the RTL to GDS took 226 s in this run and 155 s in that of
commit 40d38da.

``.ci/run`` on a clean clone of commit 2a18be7 with an empty HOME passed
10 steps of 10 in 12 minutes on a machine that ran nothing else, against
44 minutes at release 1.2 and 50 at release 1.3::

    PASS  function checks                498 s
    PASS  synthesis                       15 s
    PASS  reset crossing                   8 s
    PASS  placement                       50 s
    PASS  placement checks                 3 s
    PASS  floorplan and scan targets      27 s
    PASS  scan shift                       8 s
    PASS  reset state                      6 s
    PASS  equivalence                     27 s
    PASS  early sign-off                  77 s
    10 passed, 0 failed

The function checks took 1,593 s and placement 805 s at release 1.2.
Release 1.3's step that synthesized its patched copy is gone with the
patch.

6 Not Run
=========

No metal revision was made on this layout beyond the stage's trial
change, and the layer comparison check ran only on its cases. The
sign-off DRC did not check density. SRAM timing, power and IR figures
rest on the kit's typical-only views and are estimates. ``signoff run
--release`` was not run, since the base is not a release.
