.. ===========================================================================
.. signoff_review.rst : sign-off after the second design review
.. ===========================================================================

=======================================
Sign-off After the Second Design Review
=======================================

1 Changes
=========

The second reading of the plan gave six cases (doc/design_review.rst,
Section 4). Three held for the RTL and were fixed there: the configuration
link is cleared synchronously on the core side behind two register-bus
stages (SR-1), the internal run enable drains for 32 cycles before it
rises (SR-4), and bursts close on their last sample when the next read is
not usable (SR-6). The layout settings were unchanged but for one: the
flow now reads the layer RC that make closure-rc fitted to OpenRCX on the
previous routed block (flow/layer_rc.tcl), the third attempt at the RC
correlation target.

2 Runs Before the Sign-off
==========================

The first global route of the changed RTL ended at -0.75 ns worst setup
slack, 113 endpoints failing. Every failing path started at core_rst_n
and ran through the synchronizer bypass, which the layout constraints time
with test_mode free::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_config.u_link_clear_sync.stage1$_DFF_PP0_
      ...
      10.19 v _34546_/X (sky130_fd_sc_hd__and2_4)
      11.13 v _51734_/X (sky130_fd_sc_hd__mux2_4)
      12.61   data arrival time
      11.86   data required time
      -0.75   slack (VIOLATED)

The other 112 ended at the FIFO storage, whose writes the write side's
reset gates. Neither data pin needs the reset ports' 12.5 ns bound: a link
reset clears both FIFO pointers, so a half-written word is never read, and
the link clear synchronizer is cleared by the core reset itself, which an
assertion in zsu_config checks. Two false paths in the layout constraints
took them out, and global route then ended at +0.89 ns with 3 tracks over
the adjusted capacity. Placed in the functional mode's constraints first,
the same two exceptions matched no path in sign-off, where test_mode is
held at 0, and the early sign-off failed on them; they now stand in the
layout constraints alone.

The landing checks on that commit also showed two misses that were mended
before the sign-off. The mutant check caught 25 of 30 mutants, under its
85%: a mutant that removes the asynchronous reset of the core link-up flag
survived, because with core_clk running the flag falls one edge later
anyway. The core_reset run now pulses core_rst_n with core_clk stopped
and checks that config_ready stays low, and it fails on that mutant. The
floorplan check measured 47.7% starting utilization against 46 +/- 1%,
counting the cells at their repaired sizes. It now takes the synthesized
cell area with scan, as the specification defines the figure (46.9%), and
reports the repaired figure beside it.

3 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
e1fbd66 with an empty build folder, and wrote runs/signoff.csv. It built
the layout to GDS in 240 s, and the sign-off command closed with::

    PASS  drc          3 of 3 items passed, 1890 s
    SIGNOFF PASS gubbio_zsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in the same run gave the results below.

========================== ======= ==============================================
Step                       Verdict Note
========================== ======= ==============================================
layout to GDS              PASS    240 s
sign-off                   PASS    1910 s
floorplan and scan targets PASS    46.9% starting utilization, regions at most
                                   64.5%, 124 drivers within 30 um
scan shift, final          PASS    16 chains, core chains 906 to 907 flops
reset state, final         PASS
reset crossing, final      PASS    169 registers reached, none outside the list
closure targets            FAIL    RC correlation missed (7.6% and 19.6%); stage
                                   margins and clock figures passed
========================== ======= ==============================================

The main figures are listed below against those of the previous sign-off
(runs/signoff_final.rst, commit 00e68c1).

================================= ================ ================
Figure                            00e68c1          e1fbd66
================================= ================ ================
setup slack, func, ss             +1.195 ns        +1.068 ns
setup slack, capture and shift    +6.626 ns        +5.909 ns
hold slack, every mode, ff        +0.094 ns        +0.102 ns
core_clk latency, ss              4.20 ns          3.46 ns
clock skew / port-register skew   0.436 / 0.263 ns 0.405 / 0.209 ns
clock pin slew, typical           107 ps           123 ps
power, workload, typical          134.9 mW         133.4 mW
static IR drop                    0.19% (3.4 mV)   0.19% (3.4 mV)
DRC markers, router violations    0, 0             0, 0
wire length                       2.67 m           2.64 m
cells synthesized                 38,589           39,186
registers                         13,432           13,756
cell area                         712,636 um²      708,956 um²
coverage, lines / branches        99.9% / 96.8%    99.9% / 97.1%
mutants caught, all / control     26/30 / 19/20    26/30 / 19/20
global-route to sign-off WNS      0.020 ns         0.093 ns
RC estimate, median / 90th        9.4% / 25.8%     7.6% / 19.6%
================================= ================ ================

4 Confirming Run
================

The bench then gained directed checks (per-channel writes to streaming
channels, counter saturation, the 2^17 bin wrap) and a change to the random
run's filter draws. ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 3959532 rebuilt the block and closed with the same
verdict::

    PASS  drc          3 of 3 items passed, 1789 s
    SIGNOFF PASS gubbio_zsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every layout and timing figure of Section 3 repeated exactly, and the
record in runs/signoff.csv is unchanged. Branch coverage rose to 97.6%, the
mutants stayed at 26/30 and 19/20 with the same survivors, and the bench
took 28 s of simulation. The project's own checks gave the same verdicts,
the RC correlation again at 7.6% and 19.6%. ``make ci`` on a clean
checkout of the same commit passed 10 steps of 10 in about 14 minutes.

5 Unchecked and Open
====================

The RC correlation target is missed after three attempts (platform
values, values fitted per layer, those values adopted by the flow) and
stays in signoff/pending. A refit on this layout gives 7.5% and 20.0%,
so per-layer values have reached their limit. The global route still ends
3 tracks over the adjusted capacity (DR-9). Four mutants of the whole
design survive, each a register whose reset or clear is removed where
the value is rewritten before any port can see it: the active copy of a
tail coefficient (loaded at the rise of run enable before use), the bank
write enable, the parser's register address under a link clear (read
only with a write or read strobe, both cleared), and a tail stage's valid
flag. Sign-off DRC did not check density. SRAM timing, power and IR rest on
typical-only views and are estimates.
