.. ===========================================================================
.. signoff_first.rst : first whole sign-off runs of the routed block
.. ===========================================================================

==========================
First Whole Sign-off Runs
==========================

1 Runs
======

The sign-off command ran whole twice on the routed block of route_eco.rst
(layout flow of commit e7b50be, with its ECO round driven by the timing
folder of an earlier ``--only slack,electrical,clocks`` run). Both runs
read the same DEF, GDS and synthesized netlist.

========= ============================================ ===================
Run       Command                                      Verdict
========= ============================================ ===================
first     ``signoff run signoff/gubbio_zsu.toml``      FAIL, record only
record    ``signoff run signoff/gubbio_zsu.toml        PASS
          --record``
========= ============================================ ===================

The first run passed every check but the run record, which had no row
yet::

    PASS  drc          3 of 3 items passed, 2168 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gubbio_zsu: run once with --record, and commit it
    SIGNOFF FAIL gubbio_zsu (not signed off): 29 passed; failed: record

The second run wrote the record and closed with::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gubbio_zsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

The main figures of the record run are listed below.

================================ ====================
Figure                           Value
================================ ====================
setup slack, worst mode, corner  +0.367 ns (func, ss)
hold slack, worst mode, corner   +0.095 ns (func, ff)
clock latency, core_clk, ss      4.46 ns
clock skew / port skew           0.333 / 0.192 ns
clock pin slew, typical          110 ps
power, workload, typical         133.7 mW
static IR drop                   0.19% (3.4 mV)
router violations, DRC markers   0, 0
wire length                      2.72 m, met1 to met4
cells placed / synthesized       60,100 / 38,589
bench occupancy, lost samples    70.59%, 0
lines / branches covered         99.9% / 96.8%
mutants caught                   26 of 30, 19 of 20
================================ ====================

3 Notes
=======

The sign-off notes that it did not check density, that SRAM timing and
power rest on their typical-only views and are estimates, that 226 of
40,806 compare points of the RTL check rest on 20,000 random cycles, and
that no mutant was drawn inside zsu_keep (see the mutants entry of the
configuration). The static drop is fed at the block's sixteen met5 pin
shapes per rail, as the chip grid would feed it.

This layout needed a sign-off folder to drive its ECO round, so it does
not rebuild from a clean checkout. The layout flow was changed afterwards
(route_second.rst) so that it does, and its whole run in signoff_final.rst supersedes
these figures.
