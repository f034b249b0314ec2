.. ===========================================================================
.. release_2_0.rst : sign-off of release 2.0 at 100 and 80 MHz
.. ===========================================================================

=============================
Release 2.0 Sign-off Run
=============================

1 Runs
======

Release 2.0 is one layout, built at core_clk 10.0 ns, signed off at the
100 MHz grade and at the specification's 80 MHz. ``make signoff
SIGNOFF_FLAGS="--record --release"`` ran on a clean clone of commit
b857c3c with an empty build folder. It built the block from the RTL to
GDS and wrote the hand-off views, and both sign-off steps stopped at
once, since the command takes no record in a release run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off runs were then made by hand on that build, in the clone, in
the order of make signoff: ``signoff run signoff/gubbio_zsu.toml
--record`` and ``signoff run signoff/gubbio_zsu_100.toml --record``, each
into the folder that make signoff gives it, and then ``--release`` with
each configuration, each into a folder of its own. The record runs
printed::

    SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS gubbio_zsu_100: 30 passed; not applicable: frozen, levels, faults, record

The release runs printed::

    SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS gubbio_zsu_100: 31 passed; not applicable: frozen, levels, faults

The own checks of make signoff ran through their make targets on the
same build (Section 2). The layout is that of the working build of the
same commit, byte for byte, and its views are the committed ones (the
sign-off rebuilt check).

2 Sign-off Runs
===============

The checks of the two record runs, as printed, are listed below, the
80 MHz run first::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  placement    4 of 4 items passed, 156 s
    PASS  grid         7 of 7 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  bench        16 of 16 items passed, 309 s
    PASS  antenna      1 of 1 items passed, 311 s
    PASS  macros       11 of 11 items passed, 408 s
    PASS  parasitics   3 of 3 items passed, 448 s
    PASS  electrical   28 of 28 items passed, 452 s
    PASS  corners      15 of 15 items passed, 467 s
    PASS  slack        72 of 72 items passed, 472 s
    PASS  coverage     4 of 4 items passed, 601 s
    PASS  crossings    8 of 8 items passed, 651 s
    PASS  routing      6 of 6 items passed, 796 s
    PASS  exceptions   3 of 3 items passed, 1085 s
    PASS  constrained  26 of 26 items passed, 1086 s
    PASS  rtl          6 of 6 items passed, 1086 s
    PASS  clocks       24 of 24 items passed, 1086 s
    PASS  sdc          30 of 30 items passed, 1088 s
    PASS  power        4 of 4 items passed, 1126 s
    PASS  ir           2 of 2 items passed, 1166 s
    PASS  gatesim      24 of 24 items passed, 1207 s
    PASS  mutants      2 of 2 items passed, 1303 s
    PASS  lvs          11 of 11 items passed, 1524 s
    PASS  drc          3 of 3 items passed, 2218 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  placement    4 of 4 items passed, 144 s
    PASS  antenna      1 of 1 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  bench        16 of 16 items passed, 277 s
    PASS  grid         7 of 7 items passed, 344 s
    PASS  parasitics   3 of 3 items passed, 429 s
    PASS  electrical   28 of 28 items passed, 431 s
    PASS  corners      15 of 15 items passed, 441 s
    PASS  slack        72 of 72 items passed, 445 s
    PASS  macros       11 of 11 items passed, 513 s
    PASS  coverage     4 of 4 items passed, 569 s
    PASS  crossings    8 of 8 items passed, 581 s
    PASS  routing      6 of 6 items passed, 665 s
    PASS  exceptions   3 of 3 items passed, 697 s
    PASS  constrained  26 of 26 items passed, 701 s
    PASS  clocks       24 of 24 items passed, 701 s
    PASS  sdc          30 of 30 items passed, 708 s
    PASS  rtl          6 of 6 items passed, 854 s
    PASS  power        4 of 4 items passed, 884 s
    PASS  ir           2 of 2 items passed, 932 s
    PASS  gatesim      24 of 24 items passed, 946 s
    PASS  mutants      2 of 2 items passed, 1086 s
    PASS  lvs          11 of 11 items passed, 1239 s
    PASS  drc          3 of 3 items passed, 1949 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gubbio_zsu_100: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks of make signoff ran on the same build, with the
times below::

    PASS  floorplan and scan targets      39 s
    PASS  tail stage                      11 s
    PASS  head mask                        1 s
    PASS  keep unit                        2 s
    PASS  spare cells, final              80 s
    PASS  scan shift, final               20 s
    PASS  reset state, final              15 s
    PASS  reset crossing, final           18 s
    FAIL  closure targets                735 s
    PASS  views in a top                  28 s
    PASS  timing models                  247 s
    PASS  metal revision stage            43 s
    11 passed, 1 failed

The closure step read::

    FAIL  flow values at slow: median 8.5%, 90th 22.1%, against 5% and 15%
    PASS global-route setup WNS 0.579 ns, sign-off 0.735 ns, 0.156 apart at slow (at most 0.25)
    PASS global-route setup WNS 2.258 ns, sign-off 2.506 ns, 0.248 apart at fast (at most 0.25)
    PASS cts   setup margin of the flow 0.87 ns: 0 endpoints meet it and fail at sign-off
    PASS cts   setup margin of the flow 0.87 ns covers the movement of 0.5400 ns over 20 endpoints within 1.00 ns of sign-off (4.1283 ns over all 219576)
    PASS grt   setup margin of the flow 0.11 ns: 0 endpoints meet it and fail at sign-off
    PASS grt   setup margin of the flow 0.11 ns covers the movement of 0.0750 ns over 20 endpoints within 1.00 ns of sign-off (0.4584 ns over all 219576)
    PASS route setup margin of the flow 0.06 ns: 0 endpoints meet it and fail at sign-off
    PASS route setup margin of the flow 0.06 ns covers the movement of 0.0140 ns over 20 endpoints within 1.00 ns of sign-off (0.5709 ns over all 219576)
    PASS cts   hold  margin of the flow 0.11 ns: 0 endpoints meet it and fail at sign-off
    FAIL cts   hold  margin of the flow 0.11 ns is under the movement of 0.2128 ns over 37506 endpoints within 0.25 ns of sign-off (1.5854 ns over all 219504)
    PASS grt   hold  margin of the flow 0.14 ns: 0 endpoints meet it and fail at sign-off
    PASS grt   hold  margin of the flow 0.14 ns covers the movement of 0.0918 ns over 37506 endpoints within 0.25 ns of sign-off (0.3956 ns over all 219504)
    PASS route hold  margin of the flow 0.14 ns: 0 endpoints meet it and fail at sign-off
    PASS route hold  margin of the flow 0.14 ns covers the movement of 0.0553 ns over 37506 endpoints within 0.25 ns of sign-off (0.2273 ns over all 219504)
    FAIL  the cts hold margin 0.11 ns (HOLD_SLACK_MARGIN) is under the 0.2128 ns that it must cover

3 Targets
=========

The targets of release 2.0 are listed below against the base of release
2.0 (commit 2a18be7) and release 1.2 (commit 210894d), each from its own
clean run. Power is at the bench's workload, the typical corner and func
mode, with each grade's own bench period. Slacks are at ss for setup and
ff for hold, over every mode.

============================== ============= ============ =============== ===============
Target                         Release 1.2   Base of 2.0  2.0 at 80 MHz   2.0 at 100 MHz
============================== ============= ============ =============== ===============
setup slack, ss                +0.318 ns     +0.900 ns    +3.235 ns       +0.735 ns
hold slack, ff                 +0.097 ns     +0.075 ns    +0.105 ns       +0.105 ns
capture and shift setup, ss    +6.209 ns     +6.164 ns    +5.949 ns       +3.449 ns
port registers from the mean   0.309 ns      0.116 ns     0.189 ns        0.189 ns
arrival, func, ss                                         (not held)
clock pin slew, typical        121 ps        147 ps       117.0 ps        117.0 ps
standard-cell power            52.33 mW      54.38 mW     51.89 mW        64.52 mW
(targets 53.90 and 67.4 mW)
cell area (at most 697,100)    676,822 um²   683,531 um²  682,124 um²     same layout
static IR drop (2%)            0.19%         0.19%        0.19%           0.21%
mutants (28/30 and 20/20)      28/30, 20/20  28/30, 20/20 28/30, 20/20    27/30, 20/20
coverage, lines and branches   -             99.9%, 98.0% 99.9%, 98.1%    99.9%, 98.1%
synthesized cells              35,796        36,033       35,560          35,560
global route overflow          0             0            7 tracks        same layout
============================== ============= ============ =============== ===============

The 80 MHz run holds every result of the base or better but the port
registers' distance from the mean arrival in func (0.189 against
0.116 ns; capture and shift are better than the base's). Power at 80 MHz
is under the base's own open target of 52.59 mW, and under release 1.2's
52.33 mW. The global route ends 7 tracks over its adjusted capacity on 7 gcell
edges, which all have free physical tracks, and detailed routing ends
with no violation.

4 Worst Paths at 100 MHz
========================

The worst func setup slack of each path class of the trial (Speed Grade
Trial at 100 MHz, Section 3.3, routed and after its repair round) and of
the record run at 100 MHz are listed below, at ss. The port classes are
read at their port, the others at their registers.

================================ ============ ============
Class                            Trial (ns)   Release (ns)
================================ ============ ============
channel gate enables             -0.151       +2.901
raw_in_valid to stage 1          +0.044       +1.325
zsu_tail_stage to itself         +0.248       +1.084
out_ready to output registers    +0.299       +0.956
raw_in_data to stage 1           +0.408       +0.735
zsu_keep                         +0.596       +1.150
zsu_input                        +0.696       +0.860
zsu_ring                         +0.746       +1.048
zsu_desc_arbiter                 +0.819       +1.270
descriptor write                              +2.259
zsu_assembler, other                          +1.125
================================ ============ ============

The worst path of the block is raw_in_data into the raw bus stage 1,
which now loads in every cycle. raw_in_data has no hold budget (0 ns
minimum input delay), and the hold cells on its paths take that slack,
down to the hold repair's guard of 0.80 ns at the stage where they go
in. The slacks of each port in func at 10 ns are listed below.

================= ============= ============
Port              Setup, ss     Hold, ff
                  (ns)          (ns)
================= ============= ============
adc_data          +1.843        +0.116
adc_first         +1.915        +0.334
adc_valid         +2.523        +0.161
cfg_rst_n         +2.594        +nan
config_data       +12.531       +0.156
config_ready      +12.167       +0.676
config_valid      +13.065       +0.235
core_rst_n        +1.997        +nan
out_data          +2.137        +0.353
out_ready         +0.956        +0.149
out_valid         +2.179        +0.493
raw_in_data       +0.735        +0.105
raw_in_valid      +1.325        +0.120
raw_out_data      +1.167        +0.377
raw_out_valid     +2.170        +0.298
scan_in           +3.319        +0.145
scan_out          +3.313        +0.355
================= ============= ============

The project's own port path table (make closure-ports) counts the hold
cells on the worst path of each port bit: 66 on 58 bits of raw_in_data, 40 on the 40 bits of adc_data, 14 on 13 bits of config_data, one on each of out_ready, raw_in_valid, adc_first and adc_valid, and none on the output ports (the cells on the reset ports include the link synchronizer's delay cells). Its own slacks
differ from the command's by up to 0.7 ns and are not used; the cause was
not traced.

5 Clock Tree
============

The core_clk tree is listed below against the base's, from the tree
stage's report, the final database and the sign-off clocks check at
80 MHz.

================================== =============== ===============
Figure                             Base of 2.0     Release 2.0
================================== =============== ===============
tree buffers, final, both clocks   2,942           1,792
core_clk buffers at the tree stage                 1,759
levels                             9 to 13         up to 12
mean insertion at ss, final        4.211 ns        4.382 ns
port registers from the mean, func 0.116 ns        0.189 ns
clock pin slew, typical            147 ps          117.0 ps
================================== =============== ===============

The placement weights on the gated clock nets keep each gate's registers
together (runs/grade_builds.rst, Section 4), and the final trees hold
1,150 buffers fewer than the base's, which takes clock power from
17.18 mW to 15.39 mW at 80 MHz. The mean insertion delay is about the
base's, and the tree reaches 12 levels against 8 to 10 at release 1.2.

6 Not Checked and Open
======================

The RC correlation target and the tree stage's setup row of the margin
table are missed and stand in signoff/pending (Section 2). The port
registers stand farther from the mean arrival in func than in the base,
the tree is deeper than release 1.2's, and the global route ends a few
tracks over its adjusted capacity. At 100 MHz the sign-off command's
mutant figure is 27/30, 20/20: the mutant of zsu_keep that the locked bench
misses at 10 ns is caught by make keep-check, which the command does not
read (runs/grade_builds.rst, Section 6). The twelve bench runs take
114 s at 12.5 ns and 112 s at 10 ns against 40 s.

No metal revision was made on this layout beyond the metal revision
stage's trial change. The sign-off DRC did not check density. SRAM
timing, power and IR figures rest on the kit's typical-only views and are
estimates. The release runs' own figures are compared with the record by
the command; the own checks ran once, on the record runs' build.
