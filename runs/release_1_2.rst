.. ===========================================================================
.. release_1_2.rst : verdicts of release 1.2
.. ===========================================================================

=====================
Release 1.2 Verdicts
=====================

1 Runs
======

Release 1.2 is commit 210894d. Two runs were made on one clean clone with
an empty build folder; the CI run of Section 7 had an empty HOME.

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block from the RTL to
GDS, wrote the hand-off views, ran the sign-off command and the project's
own checks. The command printed::

    SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record

and the own checks ended ``10 passed, 1 failed``, the failure being the RC
correlation target of the closure step, as in releases 1.0 and 1.1.

``signoff run signoff/gubbio_zsu.toml --release --out
build/signoff_release`` then ran on the same build, with the release bars
applied. It printed::

    SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults

An earlier whole run on commit 2b85f81, before the spare gates took SCE
from the enable tree, failed the constrained check alone: with the tied
enables taken as unknown, the 48 spare GATE pins were unconstrained
clock-gating endpoints (runs/spare_cells.rst, Section 4). Its own checks
also failed the side-channel limit and the reset crossing check, both
mended in 0dd5038.

2 Sign-off Run
==============

The checks of the sign-off run, as printed, are listed below::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  placement    4 of 4 items passed, 216 s
    PASS  antenna      1 of 1 items passed, 227 s
    PASS  crossings    8 of 8 items passed, 537 s
    PASS  equiv        6 of 6 items passed, 1238 s
    PASS  grid         7 of 7 items passed, 1330 s
    PASS  parasitics   3 of 3 items passed, 1465 s
    PASS  electrical   28 of 28 items passed, 1466 s
    PASS  corners      15 of 15 items passed, 1468 s
    PASS  slack        72 of 72 items passed, 1470 s
    PASS  lvs          11 of 11 items passed, 1684 s
    PASS  bench        16 of 16 items passed, 1753 s
    PASS  routing      6 of 6 items passed, 1767 s
    PASS  rtl          7 of 7 items passed, 1862 s
    PASS  coverage     4 of 4 items passed, 1943 s
    PASS  macros       11 of 11 items passed, 1947 s
    PASS  exceptions   3 of 3 items passed, 2125 s
    PASS  constrained  26 of 26 items passed, 2126 s
    PASS  clocks       24 of 24 items passed, 2126 s
    PASS  sdc          30 of 30 items passed, 2127 s
    PASS  drc          3 of 3 items passed, 2469 s
    PASS  mutants      2 of 2 items passed, 2486 s
    PASS  power        4 of 4 items passed, 2504 s
    PASS  ir           2 of 2 items passed, 2548 s
    PASS  gatesim      24 of 24 items passed, 2732 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

The own checks of the same run printed::

    PASS  layout to GDS                 1147 s
    PASS  hand-off views                  39 s
    PASS  sign-off                      2754 s
    PASS  floorplan and scan targets      27 s
    PASS  spare cells, final              43 s
    PASS  scan shift, final               11 s
    PASS  reset state, final              12 s
    PASS  reset crossing, final           14 s
    FAIL  closure targets                365 s
    PASS  views in a top                  25 s
    PASS  timing models                  149 s
    10 passed, 1 failed

The release run, with the release bars, printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  antenna      1 of 1 items passed, 174 s
    PASS  placement    4 of 4 items passed, 196 s
    PASS  crossings    8 of 8 items passed, 553 s
    PASS  equiv        6 of 6 items passed, 1138 s
    PASS  parasitics   3 of 3 items passed, 1326 s
    PASS  electrical   28 of 28 items passed, 1327 s
    PASS  corners      15 of 15 items passed, 1331 s
    PASS  slack        72 of 72 items passed, 1332 s
    PASS  routing      6 of 6 items passed, 1516 s
    PASS  grid         7 of 7 items passed, 1533 s
    PASS  bench        16 of 16 items passed, 1577 s
    PASS  lvs          11 of 11 items passed, 1643 s
    PASS  macros       11 of 11 items passed, 1756 s
    PASS  coverage     4 of 4 items passed, 1759 s
    PASS  exceptions   3 of 3 items passed, 1887 s
    PASS  constrained  26 of 26 items passed, 1888 s
    PASS  clocks       24 of 24 items passed, 1888 s
    PASS  sdc          30 of 30 items passed, 1889 s
    PASS  rtl          7 of 7 items passed, 2040 s
    PASS  mutants      2 of 2 items passed, 2278 s
    PASS  drc          3 of 3 items passed, 2428 s
    PASS  gatesim      24 of 24 items passed, 2482 s
    PASS  power        4 of 4 items passed, 2954 s
    PASS  ir           2 of 2 items passed, 2998 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

3 Against Release 1.1
=====================

The sign-off command's figures of the two releases are listed below,
both from ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone.
Power is at the bench's workload, the typical corner and func mode.
Cell areas by part are from the final databases, counted as the command
counts cell_area_um2.

================================= ============== ==============
Figure                            1.1 (f6a5baf)  1.2 (210894d)
================================= ============== ==============
power_mw                          117.18         117.05
macro_power_mw (SRAMs)            64.70          64.72
Standard-cell power               52.48          52.33
sequential_power_mw (registers)   24.21          24.13
clock_power_mw (tree and gates)   15.74          15.79
combinational_power_mw            12.53          12.41
Spare cells (672)                 none           0.10
Hold cells                        378 cells      1,079 cells, 0.11 mW
synth_cells                       35,244         35,796
Clock gates                       284            332
cell_area_um2                     665,145        676,822
Spare cells                       none           6,787
REVISION ties                     none           60
Hold cells                        2,967          4,633
Other logic                       247,328        252,192
Clock tree                        31,658         30,045
Flip-flops but spares             383,193        383,105
setup_slack_ns (ss, func)         +0.889         +0.318
hold_slack_ns (ff)                +0.047         +0.097
Capture and shift setup (ss)      +5.216         +6.209
clock_latency_ns (ss)             4.046          4.326
clock_skew_ns                     0.492          0.508
port_skew_ns                      0.274          0.309
clock_slew_ps                     131            121
ir_drop_pct                       0.19           0.19
Global route overflow             0              0
================================= ============== ==============

Standard-cell power is 52.33 mW against at most 53.0 mW; the spare cells
draw 0.10 mW, all of it in the 48 gates (the held cells show leakage
alone), and the hold cells 0.11 mW. Cell area is 676,822 um² against at most 675,000 um², missed by
1,822 um² (0.27%). The spare cells (6,787 um²) and REVISION ties (60 um²)
were planned. The hold cells grew by 1,666 um² at the margins that the
margin table gives (RR-6: 0.11, 0.13 and 0.07 ns against 0.05 ns at 1.1).
The other logic grew by 4,864 um² in the layout's repairs; synthesis
differs by 154 um² outside the spares. Setup slack at sign-off fell from
+0.889 to +0.318 ns, with the worst paths into the packer's output
register (out_data); the cause of the fall was not isolated. Three builds were made
toward the area target (runs/spare_cells.rst, Section 3): 676,498 um²
before the spare flip-flops were timed, 681,943 um² with the spare gates
on scan_en's own net, and 676,822 um² with them on the enable tree.

4 Spares and Margins
====================

The floorplan check counted 48 groups of 14 cells by name and size on the
placed and on the routed block, and 16 revision ties, each within 8.2 um
of its gate. Every cell of the routed block lies within 139.7 um of a
group's centre (95th percentile 115.5 um), and met1 and met2 are clear
over all 496 free outputs in the GDS (runs/spare_cells.rst).

The closure step measured the hold movement over the endpoints whose
sign-off hold slack is under 0.25 ns (43,571 of 220,382, every mode, both
corners) and found it under each margin of the table::

    PASS cts   hold  margin of the flow 0.11 ns covers the movement of 0.0848 ns over 43571 endpoints within 0.25 ns of sign-off (0.7832 ns over all 220382)
    PASS grt   hold  margin of the flow 0.13 ns covers the movement of 0.0705 ns over 43571 endpoints within 0.25 ns of sign-off (0.2655 ns over all 220382)
    PASS route hold  margin of the flow 0.07 ns covers the movement of 0.0382 ns over 43571 endpoints within 0.25 ns of sign-off (0.2149 ns over all 220382)
    PASS global-route setup WNS 0.226 ns, sign-off 0.318 ns, 0.093 apart at slow (at most 0.25)
    PASS global-route setup WNS 4.139 ns, sign-off 4.313 ns, 0.174 apart at fast (at most 0.25)

No endpoint that met its stage's margin failed at sign-off. The table
itself was written from release 1.1's measurement (0.1003, 0.1247 and
0.0678 ns). The review quoted 0.046 and 0.068 ns for that population,
which are release 1.0's figures. The RC correlation item failed as in
release 1.1, at 7.8% median and 21.7% at the 90th percentile; its fast
corner reads +21.9% of bias, since the flow's layer values are fitted to
the slow corner's extraction and used at both.

5 Function, Coverage and Mutants
================================

The bench passed its twelve runs at RTL and at gate level. Its changes
for this release: REVISION read, written twice and read again in the
config run; 0x006 replaced by 0x015 among the unmapped addresses there;
FRAMING driven to saturation in the framing run (65,536 errors, checked
at FFFE, FFFF, FFFF, after a clearing write and at 0001); and a test-mode
core reset pulse between edges with hits in the keep pipeline in the
latency run. No run, check or assertion was removed.

The sign-off command now draws mutants inside the keep unit, whose store
writes by mask and shift. Mutants: 28 of 30 caught, 20 of 20 in control
logic. The one mutant inside zsu_keep that survived the first draw
(read_hit without its reset) is caught by the new latency case; the two
survivors are those argued in bench_exact.rst. Coverage: 99.9% of lines
and 98.0% of branches. The twelve runs took 92 s together on a shared
machine, against the plan's 40 s.

6 Hand-off
==========

The committed views equal the ones built (rebuilt 3 of 3). The
integration check placed, routed and timed the block in a small top at
both corners (setup +5.273 ns, hold +0.631 ns at slow; setup +8.491 ns,
hold +0.157 ns at fast), and the model check held every port of both
models within 1% of its path.

7 CI
====

``.ci/run`` on a clean clone of commit 210894d with an empty HOME passed
10 steps of 10 in 44 minutes, beside the sign-off run of Section 1::

    PASS  function checks               1593 s
    PASS  synthesis                       16 s
    PASS  reset crossing                   9 s
    PASS  placement                      805 s
    PASS  placement checks                 4 s
    PASS  floorplan and scan targets      33 s
    PASS  scan shift                       9 s
    PASS  reset state                      6 s
    PASS  equivalence                     31 s
    PASS  early sign-off                 111 s
    10 passed, 0 failed

Placement takes about 13 minutes of it in the spare groups' search.

8 Not Run
=========

No metal revision was made on this layout; the layer comparison check
ran only on release 1.1's GDS and its cases. The sign-off DRC did not
check density. SRAM timing, power and IR figures rest on the kit's
typical-only views and are estimates.
