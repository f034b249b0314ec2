.. ===========================================================================
.. release_2_0_1.rst : sign-off of release 2.0.1 at 100 and 80 MHz
.. ===========================================================================

===============================
Release 2.0.1 Sign-off Run
===============================

1 Cause and Fix
===============

Release 2.0 had one function bug and one weak timing check. The baseline
registers of the keep unit took only the core reset, so a channel whose
baseline lay below its samples by more than the threshold (after a lower
pedestal was written, or after the baseline had followed an undershoot)
kept itself and its neighbours through every later run period. Every
baseline now returns to 0 at the edge at which the internal run enable
rises, with the active copies (commit 6f69cc1). The restart cases of the
windows run fail on release 2.0's RTL: with release 2.0's reference model
the run printed::

    BENCH FAIL at 219531.2 ns: restart: header 97800141, channel 11 from bin 321 holds samples captured after the restart at bin 321
    BENCH FAIL at 306581.2 ns: restart: header b18001b5, channel 24 from bin 437 holds samples captured after the restart at bin 437

and with the present model it fails earlier, on data words. On the fixed
RTL both cases deliver no burst of the channel or its neighbours after
the restart.

The common constraints waived hold from the FIFO's write pointer and
words into core_clk in every mode, so capture did not time it, although
in a capture pulse the cfg_clk flip-flops of release 2.0 launch 3.1 ns
(ss) and 1.1 ns (ff) before the core_clk flip-flops sample. On a layout built with the waiver, capture
missed hold at the write pointer synchronizer by 2.45 ns (ss) and 0.99 ns
(ff). The waivers of the crossing now stand in the functional constraints
alone, and the layout constraints take them back, so that the repairs
meet the test modes' check at the clocks' common edge (commit 1e996e0).
The hold repair after the tree placed three delay cells (dlygate4sd3_1) on
each write pointer bit and on the FIFO word paths at the parser's decode
registers.

The thirteenth bench run that first held the restart cases failed the
sign-off command's design check, which takes twelve runs, so the cases
close the windows run (commit 89dcf3c). The floorplan check failed the
first clean build at revision bit 9, whose tie now drives an inverter of
the read multiplexer; the check took every inverter for a repair buffer,
and now refuses buffers and delay cells only (commit 3e97d5f, with a bad
case that puts a buffer between the tie and its gate).

2 Runs
======

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
89dcf3c with an empty build folder. It built the block from the RTL to
GDS in 110 s, wrote the views and ran both record runs::

    SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS gubbio_zsu_100: 30 passed; not applicable: frozen, levels, faults, record

Its own checks gave 14 passed and 3 failed: the closure step (RC
correlation) and the two floorplan check steps, on the revision tie rule
above. The clone was then checked out at commit 3e97d5f, which changes
no input of the layout (the final DEF kept its checksum), and the two
floorplan steps ran again on the same build and passed. The release runs
were made on that build, each into a folder of its own::

    SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS gubbio_zsu_100: 31 passed; not applicable: frozen, levels, faults

The 100 MHz record run printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  antenna      1 of 1 items passed, 69 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  bench        16 of 16 items passed, 187 s
    PASS  parasitics   3 of 3 items passed, 191 s
    PASS  electrical   28 of 28 items passed, 210 s
    PASS  corners      15 of 15 items passed, 221 s
    PASS  slack        72 of 72 items passed, 253 s
    PASS  macros       11 of 11 items passed, 278 s
    PASS  routing      6 of 6 items passed, 317 s
    PASS  crossings    8 of 8 items passed, 346 s
    PASS  coverage     4 of 4 items passed, 359 s
    PASS  exceptions   3 of 3 items passed, 369 s
    PASS  constrained  26 of 26 items passed, 370 s
    PASS  clocks       24 of 24 items passed, 371 s
    PASS  sdc          30 of 30 items passed, 371 s
    PASS  power        4 of 4 items passed, 418 s
    PASS  rtl          6 of 6 items passed, 436 s
    PASS  ir           2 of 2 items passed, 465 s
    PASS  gatesim      24 of 24 items passed, 467 s
    PASS  lvs          11 of 11 items passed, 568 s
    PASS  mutants      2 of 2 items passed, 647 s
    PASS  drc          3 of 3 items passed, 824 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gubbio_zsu_100: 30 passed; not applicable: frozen, levels, faults, record

The own checks of make signoff on the same build, with the two floorplan
steps as run again at 3e97d5f::

    PASS  floorplan and scan targets      (again at 3e97d5f)
    PASS  tail stage                       3 s
    PASS  head mask                        1 s
    PASS  keep unit                        0 s
    PASS  spare cells, final              (again at 3e97d5f)
    PASS  scan shift, final                5 s
    PASS  reset state, final               5 s
    PASS  reset crossing, final            6 s
    FAIL  closure targets                282 s
    PASS  views in a top                  11 s
    PASS  timing models                  134 s
    PASS  metal revision stage            18 s

The closure step read::

    FAIL  flow values at slow: median 8.4%, 90th 22.4%, against 5% and 15%
    PASS global-route setup WNS 0.081 ns, sign-off 0.233 ns, 0.152 apart at slow (at most 0.25)
    PASS global-route setup WNS 2.484 ns, sign-off 2.502 ns, 0.019 apart at fast (at most 0.25)
    PASS cts   setup margin of the flow 0.87 ns covers the movement of 0.8517 ns over 50 endpoints within 1.00 ns of sign-off (2.7698 ns over all 219576)
    PASS grt   setup margin of the flow 0.11 ns covers the movement of 0.0912 ns over 50 endpoints within 1.00 ns of sign-off (0.3190 ns over all 219576)
    PASS route setup margin of the flow 0.06 ns covers the movement of 0.0265 ns over 50 endpoints within 1.00 ns of sign-off (0.2534 ns over all 219576)
    PASS cts   hold  margin of the flow 0.11 ns covers the movement of 0.0952 ns over 36814 endpoints within 0.25 ns of sign-off (1.2929 ns over all 219540)
    PASS grt   hold  margin of the flow 0.14 ns covers the movement of 0.0964 ns over 36814 endpoints within 0.25 ns of sign-off (0.3671 ns over all 219540)
    PASS route hold  margin of the flow 0.14 ns covers the movement of 0.0367 ns over 36814 endpoints within 0.25 ns of sign-off (0.2014 ns over all 219540)
    stage margins PASSED
    clock figures PASSED

3 Targets
=========

The figures of both record runs are listed below against release 2.0
(runs/release_2_0.rst). Power is the standard cells' share at the bench's
workload and the typical corner, at each grade's own bench period.
Slacks are at ss for setup and ff for hold, over every mode.

=================================== ============== ============== ============== ==============
Figure                              2.0, 80 MHz    2.0, 100 MHz   2.0.1, 80 MHz  2.0.1, 100 MHz
=================================== ============== ============== ============== ==============
setup slack, ss                     +3.235 ns      +0.735 ns      +2.733 ns      +0.233 ns
hold slack, ff                      +0.105 ns      +0.105 ns      +0.125 ns      +0.125 ns
capture and shift setup, ss         +5.949 ns      +3.449 ns      +3.765 ns      +1.265 ns
port registers from the mean, func  0.189 ns       0.189 ns       0.214 ns       0.214 ns
clock pin slew, typical             117.0 ps       117.0 ps       136.4 ps       136.4 ps
standard-cell power                 51.89 mW       64.52 mW       51.54 mW       64.09 mW
cell area                           682,124 um²    same layout    684,116 um²    same layout
static IR drop                      0.19%          0.21%          0.19%          0.21%
mutants                             28/30, 20/20   27/30, 20/20   28/30, 20/20   27/30, 20/20
coverage, lines and branches        99.9%, 98.1%   99.9%, 98.1%   99.9%, 98.1%   99.9%, 98.1%
bench runs                          114 s          112 s          45 s           53 s
synthesized cells                   35,560         35,560         35,643         35,643
global route overflow               7 tracks       same layout    1 track        same layout
=================================== ============== ============== ============== ==============

The bench times were taken on different machines. The mutant survivors
are those of release 2.0: act_zero_stage and bank_wr_en never reset,
argued in runs/bench_exact.rst, and at 100 MHz the gate enable of
zsu_keep's group 1 without lane 3, which make keep-check catches.

4 Crossing in Capture
=====================

Hold across the crossing in capture, from the sign-off command's
per-endpoint report (timing/capture), is listed below. Each figure is the
worst path into its endpoints, so it bounds the crossing's paths there.
Both grades give the same figures, since capture runs both clocks at
40 ns.

===================================== =========== =========== ===========
Endpoints                             Count       ss (ns)     ff (ns)
===================================== =========== =========== ===========
write pointer synchronizer, stage 1   4           +1.386      +0.355
every core_clk endpoint of the        42          +0.968      +0.262
crossing (with the parser's decode
registers)
read pointer synchronizer, stage 1    4           +3.160      +1.074
and link-up flag (into cfg_clk)
===================================== =========== =========== ===========

The decode registers' worst paths are their own hold loops, not the FIFO
words. Timed alone from the FIFO words with the flow's parasitics, the
words' paths kept +1.56 ns (ss) and +0.35 ns (ff). The delay cells stand at
the decode registers' inputs, which the core_clk read pointer paths share,
and those are now the worst setup paths at 100 MHz::

    setup/func/ss_100C_1v60  0.23276 ns, u_config.u_fifo.rd_binary[2]$_DFFE_PP_/Q to u_config.u_parser.decode_addr[7]$_DFFE_PP_/D

5 Clock Tree
============

The tree stage's log gives 1,686 core_clk buffers and up to 10 levels
(1,759 and 12 at release 2.0). The final mean insertion of core_clk at
ss is 3.869 ns (4.379 ns at release 2.0, 4.203 ns at its base), and the
port registers stand within 0.213 ns of it in the project's clock
figures and 0.214 ns in the sign-off command's clocks check.

6 Port Paths
============

The port slacks in the integration notes, Section 5, are the least slack
of the sign-off command's per-endpoint rows (timing/func at 10 ns) whose
startpoint or endpoint is the port, at ss for setup and ff for hold. A
row holds the worst path of its endpoint, so an input port's own path can
be better than its row where another startpoint is worse.

7 Not Checked and Open
======================

The RC correlation target is missed and stands in signoff/pending. The
port registers stand farther from the mean arrival in func than at the
base of release 2.0. The restart cases take the pedestal write at the
first of its two possible slots only. On release 2.0's RTL with the
present model some runs miss at different places in the two simulators;
this was not traced. No ATPG patterns were generated. The sign-off DRC
did not check density, and the SRAM figures rest on typical-only views.
