.. ===========================================================================
.. release_1_3.rst : verdicts of release 1.3
.. ===========================================================================

=====================
Release 1.3 Verdicts
=====================

1 Runs
======

Release 1.3 is commit 288f7b0, a metal revision of release 1.2. Two runs
were made on one clean clone with an empty build folder; the CI run of
Section 8 had an empty HOME.

``make signoff SIGNOFF_FLAGS=--record`` rebuilt release 1.2 from the RTL
to GDS, wrote its views and ran the sign-off command and the project's
own checks on it; it then applied eco/release_1_3.patch to a copy of the
sources, synthesized the copy, made the metal revision on release 1.2's
final database, wrote its views and ran the command with
signoff/gubbio_zsu_eco.toml and the own checks on it. The command
printed, for release 1.2 and then for release 1.3::

    SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS gubbio_zsu_eco: 31 passed; not applicable: levels, faults, record

and the steps ended ``22 passed, 1 failed``: all passed but the RC correlation target of the closure step, as in releases 1.0 to 1.2 (22 of 23 steps of make signoff).

``signoff run signoff/gubbio_zsu_eco.toml --release --out
build/signoff_release`` then ran on the same build, with the release bars
applied. It printed::

    SIGNOFF PASS gubbio_zsu_eco: 32 passed; not applicable: levels, faults

Its record check passed 18 of 18 items against the rows that the first
run wrote to runs/signoff.csv.

2 Sign-off Run of Release 1.3
=============================

The checks of the run of signoff/gubbio_zsu_eco.toml, as printed, are
listed below::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  frozen       8 of 8 items passed, 389 s
    PASS  grid         7 of 7 items passed, 1342 s
    PASS  equiv        6 of 6 items passed, 1412 s
    PASS  antenna      1 of 1 items passed, 1442 s
    PASS  bench        16 of 16 items passed, 1522 s
    PASS  crossings    8 of 8 items passed, 1552 s
    PASS  placement    4 of 4 items passed, 1574 s
    PASS  coverage     4 of 4 items passed, 1657 s
    PASS  routing      6 of 6 items passed, 1668 s
    PASS  parasitics   3 of 3 items passed, 1670 s
    PASS  electrical   28 of 28 items passed, 1671 s
    PASS  corners      15 of 15 items passed, 1675 s
    PASS  slack        72 of 72 items passed, 1677 s
    PASS  macros       11 of 11 items passed, 1846 s
    PASS  lvs          11 of 11 items passed, 2016 s
    PASS  exceptions   3 of 3 items passed, 2175 s
    PASS  constrained  26 of 26 items passed, 2176 s
    PASS  clocks       24 of 24 items passed, 2177 s
    PASS  sdc          30 of 30 items passed, 2178 s
    PASS  rtl          7 of 7 items passed, 2253 s
    PASS  mutants      2 of 2 items passed, 2602 s
    PASS  drc          3 of 3 items passed, 2732 s
    PASS  gatesim      24 of 24 items passed, 2985 s
    PASS  power        4 of 4 items passed, 2995 s
    PASS  ir           2 of 2 items passed, 3041 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

3 The Metal Revision
====================

3.1 Change
----------

The stage (flow/metal.mk, ``make eco-final``) printed::

    patching file doc/interface.rst
    patching file doc/specification.rst
    patching file model/zsu_model.sv
    patching file rtl/zsu_regs.v
    patching file tb/gubbio_zsu_tb.sv
    metal eco: 78 reserved obstructions opened
    metal eco: 38 spare cells used, 116 pins moved, 68 nets to route, 38 empty nets removed
    metal route: 53971 nets held with 939165 shapes, 68 nets to route
    metal splice: 68 nets routed into spliced.def

The command's [frozen] table compared the revision's DEF with release
1.2's: placement, base_layers, clock_tree, outline, pins, pin_order, layer/via4 and layer/met5 each 0 changes; figures cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=67. The stage routed 68 nets; the table counts 67 as rerouted, the other being _01144_, the free output of REVISION bit 0's tie, which has one pin and no wire before and after.

3.2 Spare Cells Used
--------------------

The cells that the change list connects (build/eco/layout/metal/
spares.rpt of the run), with the lower-left corner of each, are listed
below. The tie cells of groups 11 and 47 also hold the constant inputs
of the changed gates (BADOP's and FRAMING's bit 0 no longer see the
clear), and REVISION bit 0's tie now drives its bit from its high output.

::

    instance                                 cell                              x_um      y_um
    g_spare\[6\].u_group.u_a21oi             sky130_fd_sc_hd__a21oi_1        852.38    446.08
    g_spare\[6\].u_group.u_buf               sky130_fd_sc_hd__buf_4          859.74    440.64
    g_spare\[6\].u_group.u_inv_0             sky130_fd_sc_hd__inv_2          854.22    446.08
    g_spare\[6\].u_group.u_inv_1             sky130_fd_sc_hd__inv_2          850.54    446.08
    g_spare\[6\].u_group.u_mux2              sky130_fd_sc_hd__mux2_1         855.60    440.64
    g_spare\[6\].u_group.u_nand2_0           sky130_fd_sc_hd__nand2_1        860.66    446.08
    g_spare\[6\].u_group.u_nand2_1           sky130_fd_sc_hd__nand2_1        862.50    448.80
    g_spare\[6\].u_group.u_nor2_0            sky130_fd_sc_hd__nor2_1         855.60    446.08
    g_spare\[6\].u_group.u_nor2_1            sky130_fd_sc_hd__nor2_1         856.98    446.08
    g_spare\[6\].u_group.u_xnor2             sky130_fd_sc_hd__xnor2_1        857.44    454.24
    g_spare\[11\].u_group.u_a21oi            sky130_fd_sc_hd__a21oi_1        460.00    408.00
    g_spare\[11\].u_group.u_buf              sky130_fd_sc_hd__buf_4          461.84    402.56
    g_spare\[11\].u_group.u_inv_0            sky130_fd_sc_hd__inv_2          457.24    408.00
    g_spare\[11\].u_group.u_inv_1            sky130_fd_sc_hd__inv_2          458.62    408.00
    g_spare\[11\].u_group.u_mux2             sky130_fd_sc_hd__mux2_1         471.50    405.28
    g_spare\[11\].u_group.u_nand2_0          sky130_fd_sc_hd__nand2_1        464.14    408.00
    g_spare\[11\].u_group.u_nand2_1          sky130_fd_sc_hd__nand2_1        470.58    408.00
    g_spare\[11\].u_group.u_nor2_0           sky130_fd_sc_hd__nor2_1         471.96    408.00
    g_spare\[11\].u_group.u_nor2_1           sky130_fd_sc_hd__nor2_1         465.98    402.56
    g_spare\[11\].u_group.u_xnor2            sky130_fd_sc_hd__xnor2_1        471.96    399.84
    g_spare\[23\].u_group.u_a21oi            sky130_fd_sc_hd__a21oi_1        567.64    255.68
    g_spare\[23\].u_group.u_buf              sky130_fd_sc_hd__buf_4          566.26    263.84
    g_spare\[23\].u_group.u_inv_0            sky130_fd_sc_hd__inv_2          576.84    255.68
    g_spare\[23\].u_group.u_inv_1            sky130_fd_sc_hd__inv_2          563.96    255.68
    g_spare\[23\].u_group.u_mux2             sky130_fd_sc_hd__mux2_1         571.78    261.12
    g_spare\[23\].u_group.u_nand2_1          sky130_fd_sc_hd__nand2_1        574.54    255.68
    g_spare\[23\].u_group.u_nor2_0           sky130_fd_sc_hd__nor2_1         567.18    258.40
    g_spare\[23\].u_group.u_nor2_1           sky130_fd_sc_hd__nor2_1         568.56    258.40
    g_spare\[23\].u_group.u_xnor2            sky130_fd_sc_hd__xnor2_1        571.78    258.40
    g_spare\[41\].u_group.u_buf              sky130_fd_sc_hd__buf_4          631.58    451.52
    g_spare\[41\].u_group.u_inv_0            sky130_fd_sc_hd__inv_2          636.18    435.20
    g_spare\[41\].u_group.u_inv_1            sky130_fd_sc_hd__inv_2          645.38    448.80
    g_spare\[41\].u_group.u_mux2             sky130_fd_sc_hd__mux2_1         626.98    446.08
    g_spare\[41\].u_group.u_nand2_0          sky130_fd_sc_hd__nand2_1        638.02    437.92
    g_spare\[41\].u_group.u_nand2_1          sky130_fd_sc_hd__nand2_1        638.94    446.08
    g_spare\[47\].u_group.u_buf              sky130_fd_sc_hd__buf_4          281.52    432.48
    g_spare\[47\].u_group.u_nand2_1          sky130_fd_sc_hd__nand2_1        288.88    432.48
    g_spare\[47\].u_group.u_nor2_0           sky130_fd_sc_hd__nor2_1         287.96    437.92

3.3 New Paths
-------------

The worst setup and hold slack through each changed net, over the slow,
typical and fast corners with the flow's extraction
(build/eco/layout/reports/sky130hd/gubbio_zsu/base/6_metal_paths.rpt of
the run), are listed below. A dash marks a net of constants, the tie
nets, which no path crosses. Hold is held to the routed stage's margin of
0.07 ns.

::

    net                                            setup_ns    hold_ns
    _01144_                                               -          -
    _01724_                                               -          -
    _01729_                                               -          -
    _01733_                                               -          -
    _01734_                                               -          -
    _01753_                                               -          -
    _05127_                                           1.258      0.699
    _05179_                                           1.009      0.637
    _05185_                                           4.733      0.684
    _05222_                                           0.577      0.714
    _05271_                                           1.110      0.408
    _05277_                                           5.094      0.591
    eco_badop_masked                                  1.258      0.632
    eco_dropped_clear0_n                              4.868      0.807
    eco_dropped_clear1_n                              4.845      0.828
    eco_dropped_clear2                                4.733      0.923
    eco_dropped_clear2_local                          4.733      0.923
    eco_dropped_count0_local                          5.527      0.807
    eco_dropped_count0_local_n                        4.870      0.807
    eco_dropped_count0_n                              5.527      0.807
    eco_dropped_count1_local_n                        4.870      0.923
    eco_dropped_count1_n                              4.870      0.923
    eco_dropped_count2                                5.234      0.979
    eco_dropped_count2_local_n                        5.234      0.979
    eco_dropped_pair                                  4.870      0.974
    eco_dropped_pair_n                                4.870      0.923
    eco_dropped_sat                                   1.009      0.637
    eco_dropped_sat_or_write_n                        1.009      0.637
    eco_dropped_write_n                               4.733      0.923
    eco_framing_bit0_n                                4.198      0.680
    eco_framing_mask                                  0.577      0.680
    eco_framing_masked                                0.577      0.680
    eco_truncated_clear0_local                        5.180      0.749
    eco_truncated_clear0_n                            5.180      0.749
    eco_truncated_clear1_local                        5.094      0.912
    eco_truncated_clear1_n                            5.094      0.912
    eco_truncated_clear2                              5.171      0.732
    eco_truncated_clear2_local_n                      5.171      0.732
    eco_truncated_count0_local_n                      6.105      0.749
    eco_truncated_count0_n                            6.105      0.749
    eco_truncated_count1                              5.263      0.912
    eco_truncated_count1_n                            5.263      0.912
    eco_truncated_count2_local                        5.700      0.912
    eco_truncated_count2_local_n                      5.700      0.912
    eco_truncated_count2_n                            5.700      0.912
    eco_truncated_pair                                5.263      0.912
    eco_truncated_pair_n                              5.263      0.912
    eco_truncated_sat_or_write                        1.110      0.606
    eco_truncated_sat_or_write_n                      1.110      0.606
    eco_truncated_sum                                 5.263      1.033
    g_spare[11].u_group.u_gate.enable                     -          -
    g_spare[23].u_group.u_gate.enable                     -          -
    g_spare[41].u_group.u_gate.enable                     -          -
    g_spare[47].u_group.u_gate.enable                     -          -
    g_spare[6].u_group.u_gate.enable                      -          -
    net14001                                          1.009      0.911
    net1480                                           3.045      0.548
    net1651                                           3.278      0.515
    net17541                                          2.384      0.902
    net18313                                          5.837      1.066
    net18579                                          5.258      0.764
    net3991                                           1.869      0.650
    net4115                                           1.920      0.953
    net4132                                           1.110      0.882
    net6446                                           5.516      0.711
    u_regs.badop[0]                                   4.714      0.371
    u_regs.framing[0]                                 4.198      0.382
    u_regs.revision[0]                                    -          -

The check printed::

    metal check: slow setup WNS 0.000 ns, hold WNS 0.000 ns (0 when no endpoint fails)
    metal check: typical setup WNS 0.000 ns, hold WNS 0.000 ns (0 when no endpoint fails)
    metal check: fast setup WNS 0.000 ns, hold WNS 0.000 ns (0 when no endpoint fails)
    metal check: new paths setup 0.577 ns, hold 0.371 ns (margin 0.07 ns); setup met, hold met, 0 electrical misses, 0 antenna nets

4 Table Against Release 1.2
===========================

The figures of the sign-off command for release 1.3 (signoff/
gubbio_zsu_eco.toml) are listed below against release 1.2's in the same
run (signoff/gubbio_zsu.toml); release 1.2's equal those of its own
release run on commit 210894d.

=============================== ============== ==============
Figure                          Release 1.2    Release 1.3
=============================== ============== ==============
Setup slack, ss                 +0.318 ns      +0.317 ns
Hold slack, ff                  +0.097 ns      +0.097 ns
Standard-cell power             52.33 mW       52.34 mW
Power with SRAMs                117.05 mW      117.06 mW
Cell area                       676,822 um²    676,822 um²
Wire length                     2,533,155 um   2,539,417 um
Vias                            443,792        444,484
core_clk skew                   0.508 ns       0.507 ns
Port skew                       0.309 ns       0.309 ns
Clock slew                      120.5 ps       119.7 ps
Mean core_clk insertion, ss     4.326 ns       4.328 ns
Synthesized cells               35,796         35,681
Bench simulation                95.9 s         111.4 s
Lines, branches                 99.9%, 98.0%   99.9%, 98.0%
Mutants, control mutants        93.3%, 100%   93.3%, 100%
DRC markers, router violations  0, 0           0, 0
IR drop                         0.19%          0.19%
=============================== ============== ==============

The synthesized cell count of release 1.3 is that of the patched RTL's
own synthesis, the reference of the equiv check; the layout holds
release 1.2's cells. The bench of release 1.3 took 15.5 s more in the
command's simulator; its exact FRAMING sweep adds 1,835 cycles (0.3%) to
the framing run, and the model now keeps each counter event with its
edge, but the share of each in the added time was not measured. The run
of release 1.2 shared the machine with the CI run of Section 8; that of
release 1.3 did not.

5 Own Checks
============

The steps of ``make signoff``, as printed, are listed below::

    PASS  layout to GDS                 1215 s
    PASS  hand-off views                  43 s
    PASS  sign-off                      3283 s
    PASS  floorplan and scan targets      30 s
    PASS  spare cells, final              58 s
    PASS  scan shift, final               19 s
    PASS  reset state, final              17 s
    PASS  reset crossing, final           16 s
    FAIL  closure targets                461 s
    PASS  views in a top                  13 s
    PASS  timing models                  102 s
    PASS  metal revision to GDS          105 s
    PASS  metal revision views            43 s
    PASS  metal revision sign-off       3063 s
    PASS  metal revision timing           34 s
    PASS  metal revision layers          167 s
    PASS  metal revision equivalence      37 s
    PASS  metal revision bad inputs       15 s
    PASS  metal revision scan shift       23 s
    PASS  metal revision reset state      22 s
    PASS  metal revision reset crossing    24 s
    PASS  metal revision views in a top    25 s
    PASS  metal revision timing models   114 s
    22 passed, 1 failed

The failed step is the closure step's RC correlation target (median 7.8%
and 90th percentile 21.7% against 5% and 15%), listed in signoff/pending
as at releases 1.0 to 1.2; its stage margins and clock figures passed.

6 Bench Changes
===============

The bench keeps every run, check and assertion that it has at release
1.2; eco/release_1_3.patch changes it as listed below. There are still
twelve runs.

1. ``run_config``: REVISION is expected to read 0x0103 (comparison and
   messages).
2. ``run_framing``: the sweep of a framing error around a clearing write
   of FRAMING, which accepted 0 or 1 at each of 16 offsets, is now exact.
   Each offset, from -6 to +9 cycles of the write's landing edge, places
   the error at a known edge; the two earlier errors that make the count
   non-zero before the clear are kept; the read must be 0 before offset 0
   and 1 from offset 0 on, and the model must have counted one event at
   the landing edge. The run prints the 16 values read.
3. ``timed_plan`` takes an optional smallest lead (``least``, default 2
   cfg_clk cycles); its three existing calls are unchanged.
4. ``counter_tie_plan``, new: plans a timed clearing write far enough
   ahead that the scene can still be set up before the sample whose drop
   or truncation lands on the write's edge.
5. Backpressure run, DROPPED: ``dropped_stretch`` has a ``tie`` option
   with which the write lands on the cycle in which channels 12 to 15
   drop together, as the last drops. ``saturate_counters`` calls it after
   its existing clear check and expects DROPPED to read exactly 0004, with
   the model's four events at the landing edge.
6. Backpressure run, TRUNCATED: after the existing clear check, a timed
   write lands on the cycle in which channels 0 to 3 close truncated
   together, and nothing closes after; TRUNCATED must read exactly 0004.
7. ``cfg_writes``, which only the old sweep used, is removed.

The model (model/zsu_model.sv) records each DROPPED, TRUNCATED and
FRAMING event with the edge at which it reaches its counter; a clearing
write with a known landing edge keeps the events of that edge and later
ones, and REVISION is 0x0103. A write whose landing edge is not known
still clears outright, as at release 1.2; the bench issues such writes
only while the stream is quiet.

On the RTL of release 1.2, the patched bench fails where the outcome
changed: FRAMING reads 0000 for an error at offset 0 (expected 0001; the
other 15 offsets pass), DROPPED and TRUNCATED read 0000 after a write
that met four events (expected 0004), and every run that reads REVISION
reads 0102. These runs were made with the simulator outside the
sign-off command, on the two RTL versions.

No check covers BADOP's new outcome: a bad opcode and the data word of a
write are separate words of the configuration FIFO, taken one a cycle
through the same two register-bus stages, so ``badop_evt`` and the
write never meet in one cycle. The bench drives only the ports, since it
also runs on netlists, and forces no internal signal.

7 Weaknesses
============

* BADOP's change is proved by equivalence but shown by no bench check
  (Section 6).
* The bench and model rely on two counter latencies that the
  specification does not state: 2 core_clk edges from a framing error to
  FRAMING, and 9 + 5 x TAIL_STAGES edges from a slot's capture to
  DROPPED or TRUNCATED, measured on the RTL at TAIL_STAGES 1, 2 and 3.
* Four new or extended wires lie within 0.025 ns of the 0.5 ns slew
  limit in the flow's extraction at ss (runs/metal_revision.rst).
* The [frozen] table lists via4 and met5 but not li1, since each new
  mcon contact is a via with an li1 pad inside the cell's pin, which the
  table counts as an li1 change; the own layer check compares li1's
  merged geometry (Section 3.1).

8 CI
====

``.ci/run`` ran on a clean clone of commit 288f7b0 with an empty HOME,
beside the sign-off run of Section 1 on the same machine. It printed::

    PASS  function checks               1797 s
    PASS  synthesis                       18 s
    PASS  release 1.3 patch and synthesis    17 s
    PASS  reset crossing                  13 s
    PASS  placement                      952 s
    PASS  placement checks                 4 s
    PASS  floorplan and scan targets      32 s
    PASS  scan shift                       9 s
    PASS  reset state                      7 s
    PASS  equivalence                     29 s
    PASS  early sign-off                  97 s
    11 passed, 0 failed

in 49 minutes 36 seconds of wall time, within the 180-minute limit and
over the 20 minutes aimed at.
