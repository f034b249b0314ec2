.. ===========================================================================
.. release_1_0.rst : verdicts of release 1.0
.. ===========================================================================

=====================
Release 1.0 Verdicts
=====================

1 Runs
======

Release 1.0 is commit 91dc8e2. Two runs were made on one clean clone
with an empty build folder and an empty HOME.

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block from the RTL to
GDS, wrote the hand-off views, ran the sign-off command and the project's
own checks (runs/signoff_closure.rst). The command printed::

    SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record

and the own checks ended ``10 passed, 1 failed``, the failure being the
RC correlation target.

``signoff run signoff/gubbio_zsu.toml --release --out
build/signoff_release`` then ran on the same build, with the release
bars applied. It printed::

    SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults

2 Release Run
=============

The checks of the release run, as printed, are listed below::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  placement    4 of 4 items passed, 128 s
    PASS  antenna      1 of 1 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 828 s
    PASS  grid         7 of 7 items passed, 874 s
    PASS  routing      6 of 6 items passed, 921 s
    PASS  parasitics   3 of 3 items passed, 1044 s
    PASS  electrical   28 of 28 items passed, 1044 s
    PASS  corners      15 of 15 items passed, 1048 s
    PASS  slack        72 of 72 items passed, 1048 s
    PASS  bench        16 of 16 items passed, 1119 s
    PASS  crossings    8 of 8 items passed, 1178 s
    PASS  coverage     3 of 3 items passed, 1178 s
    PASS  macros       11 of 11 items passed, 1301 s
    PASS  exceptions   3 of 3 items passed, 1320 s
    PASS  constrained  26 of 26 items passed, 1322 s
    PASS  clocks       24 of 24 items passed, 1323 s
    PASS  sdc          30 of 30 items passed, 1324 s
    PASS  lvs          11 of 11 items passed, 1333 s
    PASS  power        4 of 4 items passed, 1358 s
    PASS  ir           2 of 2 items passed, 1412 s
    PASS  rtl          7 of 7 items passed, 1456 s
    PASS  mutants      3 of 3 items passed, 1623 s
    PASS  gatesim      24 of 24 items passed, 1944 s
    PASS  drc          3 of 3 items passed, 1962 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

The release bars passed: no item of the sign-off command is open. The
record check compared this run's figures with those that the first run
wrote and found all 18 within their bounds.

3 Open
======

The RC correlation target, one of the project's own checks, stays open (signoff/pending), so the block is
not signed off against it. ``.ci/run`` on a clean clone of the same
commit with an empty HOME passed 11 steps of 11 in 23 minutes.
