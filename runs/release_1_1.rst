.. ===========================================================================
.. release_1_1.rst : verdicts of release 1.1
.. ===========================================================================

=====================
Release 1.1 Verdicts
=====================

1 Runs
======

Release 1.1 is commit f6a5baf. Two runs were made on one clean clone with
an empty build folder. HOME was not emptied for these two runs; the CI run
of Section 6 had an empty HOME.

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block from the RTL to
GDS, wrote the hand-off views, ran the sign-off command and the project's
own checks. The command printed::

    SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record

and the own checks ended ``10 passed, 1 failed``, the failure being the
RC correlation target of the closure step, as in release 1.0.

``signoff run signoff/gubbio_zsu.toml --release --out
build/signoff_release`` then ran on the same build, with the release bars
applied. It printed::

    SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults

2 Sign-off Run
==============

The checks of the sign-off run, as printed, are listed below::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  antenna      1 of 1 items passed, 159 s
    PASS  placement    4 of 4 items passed, 254 s
    PASS  equiv        6 of 6 items passed, 983 s
    PASS  crossings    8 of 8 items passed, 1118 s
    PASS  routing      6 of 6 items passed, 1339 s
    PASS  grid         7 of 7 items passed, 1350 s
    PASS  coverage     3 of 3 items passed, 1354 s
    PASS  bench        16 of 16 items passed, 1400 s
    PASS  macros       11 of 11 items passed, 1456 s
    PASS  parasitics   3 of 3 items passed, 1458 s
    PASS  electrical   28 of 28 items passed, 1458 s
    PASS  corners      15 of 15 items passed, 1462 s
    PASS  slack        72 of 72 items passed, 1463 s
    PASS  lvs          11 of 11 items passed, 1625 s
    PASS  exceptions   3 of 3 items passed, 1720 s
    PASS  constrained  26 of 26 items passed, 1722 s
    PASS  clocks       24 of 24 items passed, 1722 s
    PASS  sdc          30 of 30 items passed, 1722 s
    PASS  rtl          7 of 7 items passed, 1755 s
    PASS  mutants      3 of 3 items passed, 1966 s
    PASS  drc          3 of 3 items passed, 2358 s
    PASS  gatesim      24 of 24 items passed, 2399 s
    PASS  power        4 of 4 items passed, 2740 s
    PASS  ir           2 of 2 items passed, 2795 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

The own checks of the same run printed::

    PASS  layout to GDS                  219 s
    PASS  hand-off views                  41 s
    PASS  sign-off                      2813 s
    PASS  keep unit mutants               63 s
    PASS  floorplan and scan targets      33 s
    PASS  scan shift, final               19 s
    PASS  reset state, final              17 s
    PASS  reset crossing, final           17 s
    FAIL  closure targets                447 s
    PASS  views in a top                  15 s
    PASS  timing models                  106 s
    10 passed, 1 failed

The release run, with the release bars, printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  crossings    8 of 8 items passed, 559 s
    PASS  equiv        6 of 6 items passed, 1076 s
    PASS  grid         7 of 7 items passed, 1087 s
    PASS  antenna      1 of 1 items passed, 1162 s
    PASS  placement    4 of 4 items passed, 1180 s
    PASS  parasitics   3 of 3 items passed, 1273 s
    PASS  electrical   28 of 28 items passed, 1274 s
    PASS  corners      15 of 15 items passed, 1278 s
    PASS  slack        72 of 72 items passed, 1279 s
    PASS  routing      6 of 6 items passed, 1529 s
    PASS  exceptions   3 of 3 items passed, 1638 s
    PASS  rtl          7 of 7 items passed, 1639 s
    PASS  constrained  26 of 26 items passed, 1641 s
    PASS  clocks       24 of 24 items passed, 1641 s
    PASS  sdc          30 of 30 items passed, 1642 s
    PASS  bench        16 of 16 items passed, 1710 s
    PASS  lvs          11 of 11 items passed, 1713 s
    PASS  coverage     3 of 3 items passed, 1714 s
    PASS  macros       11 of 11 items passed, 1756 s
    PASS  mutants      3 of 3 items passed, 2152 s
    PASS  power        4 of 4 items passed, 2324 s
    PASS  ir           2 of 2 items passed, 2374 s
    PASS  drc          3 of 3 items passed, 2782 s
    PASS  gatesim      24 of 24 items passed, 2798 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

The closure step failed on its RC correlation item alone::

    FAIL  flow values at slow: median 7.4%, 90th 21.0%, against 5% and 15%
    PASS global-route setup WNS 0.893 ns, sign-off 0.889 ns, 0.004 apart at slow (at most 0.25)
    PASS global-route setup WNS 4.195 ns, sign-off 4.398 ns, 0.203 apart at fast (at most 0.25)
    PASS cts  hold  margin of the flow 0.05 ns: 0 endpoints meet it and fail at sign-off
    NOTE cts  hold  margin of the flow 0.05 ns is under the measured 0.11 ns
    PASS grt  hold  margin of the flow 0.05 ns: 0 endpoints meet it and fail at sign-off
    NOTE grt  hold  margin of the flow 0.05 ns is under the measured 0.13 ns

The two notes come from endpoints far above the margin that move more
than the ones near it: the cts figure is set by an endpoint at 0.168 ns
at the stage and 0.068 ns at sign-off, the grt figure by one at 0.347 ns
and 0.222 ns. No endpoint that met the 0.05 ns margins failed, and the
routed block's repair round, whose 0.05 ns margin covers the 0.046 ns
measured from its extraction to sign-off on release 1.0, is the last
guard. The notes are listed as a weakness of the margins, which hold on
this build but not by the measured rule.

3 Against Release 1.0
=====================

The sign-off command's figures of the two releases are listed below,
both from ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone.
Power is at the bench's workload, the typical corner and func mode.

================================= ============== ==============
Figure                            1.0 (91dc8e2)  1.1 (f6a5baf)
================================= ============== ==============
power_mw                          134.88         117.18
macro_power_mw (SRAMs)            64.70          64.70
Standard-cell power               70.18          52.48
sequential_power_mw (registers)   36.18          24.21
clock_power_mw (tree and gates)   21.11          15.74
combinational_power_mw            12.90          12.53
synth_cells                       39,687         35,244
Clock gates                       32             284
cell_area_um2                     716,702        665,145
Hold buffers                      3,750          378
setup_slack_ns (ss, func)         +0.648         +0.889
hold_slack_ns (ff)                +0.098         +0.047
Capture and shift setup (ss)      +4.217         +5.216
clock_latency_ns (ss)             4.513          4.046
clock_skew_ns                     0.387          0.492
port_skew_ns                      0.215          0.274
ir_drop_pct                       0.19           0.19
Global route overflow             0              0
================================= ============== ==============

Standard-cell power fell by 17.70 mW, 25.2%, against a target of at least
20% (at most 56.1 mW). Cell area fell by 51,557 um², 7.2%. The hold
buffers of 1.0 came from the global-route repair, which padded endpoints
that already met its margin (2,289 of 2,947 there), and from margins of
0.10 ns at both repair stages. In 1.1 they come from the tree stage (103),
global route (269) and the repair round (6), on missed endpoints only
(power_gating.rst).

4 Function and Coverage
=======================

The bench passed its twelve runs in RTL and at gate level. Mutants: 28 of
30 caught over all modules and 20 of 20 in control logic (19 of 20 at
1.0). Coverage: 99.9% of lines and 97.8% of branches. The two surviving
mutants are those argued in bench_exact.rst (a tail coefficient's active
copy and the bank write enable never reset). The keep unit's own check
caught 18 of 20, the two survivors of mutants_keep.rst.

The twelve runs took 57.5 s together in the release run, and 60.3 s in
``signoff run --only bench`` alone on an idle machine, against the plan's
40 s. Release 1.0's RTL (commit 3e3fdb6) took 22.4 s in the same way, in
the same hour. The 252 new clock gates are the cause: each is a latch with
a clock of its own in the two-state simulator. The bench is locked, so the
miss is listed and not worked round.

5 Hand-off
==========

The committed views equal the ones built (rebuilt 3 of 3). The
integration check placed, routed and timed the block in a small top at
both corners (setup +5.478 ns, hold +0.636 ns at slow; setup +8.577 ns,
hold +0.162 ns at fast), and the model check held every port of both
models within 1% of its path.

6 CI
====

``.ci/run`` on a clean clone of commit f6a5baf with an empty HOME
passed 11 steps of 11 in 28 minutes, while two other sign-off runs shared
the machine::

    PASS  function checks               1357 s
    PASS  keep unit mutants               60 s
    PASS  synthesis                       15 s
    PASS  reset crossing                  11 s
    PASS  placement                       46 s
    PASS  placement checks                 4 s
    PASS  floorplan and scan targets      15 s
    PASS  scan shift                       8 s
    PASS  reset state                      6 s
    PASS  equivalence                     31 s
    PASS  early sign-off                 102 s
    11 passed, 0 failed

7 Not Run
=========

The sign-off DRC did not check density. SRAM timing, power and IR figures
rest on the kit's typical-only views and are estimates.
