# Gubbio-ZSU

Gubbio-ZSU is the zero-suppression block of a 32-channel TPC front-end
ASIC on sky130hd. It takes a 32-pad row segment at 10 MS/s and 10 bits per
sample, four samples per 80 MHz core_clk cycle, and forwards only the
samples of clusters and their halo as packed bursts on a 32-bit valid/ready
stream. It holds 35,796 synthesized standard cells, 332 of them clock
gates and 672 of them spare cells for metal-only changes, and seven SRAM
macros on a 1632.76 x 1956.64 um die, and is implemented flat as one
level, `gubbio_zsu`. Release 1.3 is a metal revision of release 1.2: its
counters count the events of a clearing write's cycle, made on spare
cells in the upper layers alone.

![Routed layout](runs/route_final.png)

The picture is the routed block of release 1.1 (commit f6a5baf), drawn by
`make layout-pictures` and scaled down for this page. The spare groups of
release 1.2 are shown over its layout in
[doc/spare_map.png](doc/spare_map.png), and the wires that release 1.3
added in metal in [runs/metal_revision.png](runs/metal_revision.png).

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst) (both
as at release 1.2; release 1.3 changes their rows through
[eco/release_1_3.patch](eco/release_1_3.patch)), its
integration in [doc/integration.rst](doc/integration.rst), and the review
findings in [doc/design_review.rst](doc/design_review.rst). The run
records are in [runs/](runs/runs.rst), and the hand-off list in
[doc/handoff.rst](doc/handoff.rst).

## Status

The sign-off command passes on releases 1.2 and 1.3, with one own target missed as
at release 1.2: `make signoff SIGNOFF_FLAGS=--record` on a clean checkout
of commit 288f7b0 rebuilt release 1.2 from the RTL to GDS and signed it off
(`SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record`), then made release 1.3 on that database and signed it off
with its own configuration and [frozen] table (`SIGNOFF PASS gubbio_zsu_eco: 31 passed; not applicable: levels, faults, record`); `signoff run
signoff/gubbio_zsu_eco.toml --release` on the same build closed with
`SIGNOFF PASS gubbio_zsu_eco: 32 passed; not applicable: levels, faults` ([runs/release_1_3.rst](runs/release_1_3.rst)). Of the
project's own checks in the same run, all passed but the RC correlation target of the closure step, as in releases 1.0 to 1.2 (22 of 23 steps of make signoff). The block is therefore **not
signed off** against the RC correlation target, which stands in
[signoff/pending](signoff/pending), and release 1.2's base layers miss
their cell-area target by 0.27% (below), which a metal revision cannot
change.

## Targets and results

The results of the first table are release 1.2's base layers, from
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
210894d (figures in runs/signoff.csv, the sign-off command's report and
[runs/release_1_2.rst](runs/release_1_2.rst)); the run of release 1.3 on
commit 288f7b0 rebuilt the same database and held each of them, as the
second table shows. The CI figure is from `.ci/run` on a clean clone of
commit 288f7b0. Later commits change only documents and run records, and
add the picture target `make eco-picture`.

| Target | Specification | Result |
|---|---|---|
| core_clk at ss 1.60 V 100 C | 80 MHz, 0.4 ns setup uncertainty, 5% OCV | setup slack +0.318 ns (func) |
| hold | 50 ps uncertainty, also at ff | +0.097 ns at ff, every mode |
| cfg_clk, test modes | 40 MHz asynchronous; 25 MHz test clock | crossings PASS; capture and shift setup +6.209 ns |
| scan_en | 10 ns of the 40 ns test clock, setup and hold | timed in capture mode, inside the slacks above |
| port budgets, drivers, loads | as the specification's port table | sdc and constrained PASS |
| clocks | built tree, 150 ps pin slew, port registers near the mean | 121 ps; port skew 0.309 ns (bar 0.5) |
| full scan and clock gating | every flop on 16 chains | 13,858 flops, core chains 913 and 914, cfg_clk chain 160; 332 clock gates; shift simulation PASS |
| outline | the frozen 1632.76 x 1956.64 um (goal on die area) | 3,194,724 um², goals PASS; 45.0% starting utilization on the frozen outline (46% sized it) |
| floorplan targets | own check of the floorplan and scan targets | PASS; 124 of 124 SRAM address drivers within 30 um |
| layers | signals li1 to met4, met5 straps at the chip pitch | met1 to met4 only; met5 straps at 180 um |
| static IR drop | 2% per rail, SRAMs at 5 mW | 0.19% (3.4 mV) |
| standard-cell power | at most 53.0 mW (release 1.1: 52.48 mW) | 52.33 mW; spare cells 0.10 mW, hold cells 0.11 mW |
| cell area | at most 675,000 um² (release 1.1: 665,145 um²) | **676,822 um², missed by 1,822 um²**; spares 6,787, REVISION ties 60, hold cells 4,633 (2,967 at 1.1) |
| spare cells | about 1% of the cells, each cell within 150 um of a group | 48 groups of 14 (672 cells, 1.9%); at most 139.7 um, 95th percentile 115.5 um; access over 496 free outputs clear |
| revision register | REVISION at 0x006 from tie cells beside the read multiplexer | reads 0x0102 at RTL and gate level; 16 ties within 8.2 um of their gates |
| hold buffers | margins from the measured movement (margin table) | 1,079 cells at 0.11, 0.13 and 0.07 ns; the table's rule PASS |
| RC estimate | median within 5%, 90% within 15% (nets over 100 um) | **7.8% and 21.7%, missed** |
| global route | no overflow before detailed routing | 0 tracks over the adjusted capacity |
| global route to sign-off | WNS within 0.25 ns | 0.093 ns at ss, 0.174 ns at ff |
| stage margins | no endpoint that meets its stage's margin fails; each hold margin at least the measured movement | PASS; hold movement over the table's population 0.085, 0.071 and 0.038 ns, under the margins of 0.11, 0.13 and 0.07 ns |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS PASS, 0 antennas, 0 router violations |
| size | about 37,000 cells (ceiling 74,000) | 35,796 synthesized at TAIL_STAGES = 2 |
| throughput | occupancy at least 70%, nothing lost | 70.59%, 0 lost samples |
| descriptor latency | queued within 8 cycles of the last sample | checked by the assertion in the arbiter in every run |
| raw bus | exactly two cycles | checked in every bench run |
| bench, coverage, mutants | 12 runs in 40 s; 90% lines and branches; 85% and 70% caught | **bench PASS, but 92 s of simulation against 40 s, missed** (FRAMING saturation added about 27 s; 111.4 s at release 1.3); 99.9% and 98.0%; 28/30 and 20/20, mutants drawn in every unit |
| hand-off views | abstract and models that a top can read | integration check and model check PASS at slow and fast |
| power | workload activity, typical corner | 117.05 mW = standard cells 52.33 + SRAMs at their Liberty power 29.72 + 35.00 that the command adds for the specification's 5 mW per SRAM (SRAM figures are estimates) |
| CI | under 180 minutes, aim at 20 | 11 passed, 0 failed in 50 minutes on commit 288f7b0, beside a sign-off run (44 minutes at 1.2); **over the 20 minutes aimed at** |

Release 1.3 is listed below against its own targets, from the clean run
of commit 288f7b0 (runs/release_1_3.rst).

| Target | Specification | Result |
|---|---|---|
| new outcome | a write to DROPPED, TRUNCATED, FRAMING or BADOP clears the counter and counts the events of its cycle; REVISION 0x0103 | bench PASS on the patched copy at RTL and gate level: DROPPED and TRUNCATED read 0004 after a write that meets four events, FRAMING 0001 at offset 0 and 0000 before it, REVISION 0103; the 1.2 RTL fails each of these (simulator runs outside the command, runs/release_1_3.rst). BADOP's case cannot arise at the ports (below) |
| sign-off of the revision | SIGNOFF PASS of signoff/gubbio_zsu_eco.toml with a [frozen] table against 1.2's database | SIGNOFF PASS gubbio_zsu_eco: 31 passed; not applicable: levels, faults, record |
| frozen | placement, base_layers, clock_tree, outline, pins, pin_order kept; cells added, removed, moved, resized all 0 | 0, 0, 0, 0; nets_rerouted 67; via4 and met5 unchanged |
| revision layers | only mcon, met1 to met4 and their vias change | layer check PASS: every other layer of the GDS equal to 1.2's, li1 merged geometry included |
| equivalence | the revision's netlist equal to the patched RTL | equiv and rtl PASS; own proof PASS |
| new paths | setup, hold, slew, antennas met; the stage stops on a miss | worst new-path slack +0.577 ns setup, +0.371 ns hold (margin 0.07 ns), 0 slew, capacitance or antenna misses |
| results of 1.2 held | every result of release 1.2 | setup +0.317 ns, hold +0.097 ns, standard-cell power 52.34 mW, cell area 676,822 um², port skew 0.309 ns, every own check of 1.2 as at 1.2 |
| spare cells used | named, with places | 38 cells of groups 6, 11, 23, 41 and 47 and the tie of REVISION bit 0 (runs/release_1_3.rst) |

## Closed and open

Closed for release 1.3: the counters count the events of a clearing
write's cycle, as a metal revision of release 1.2 (ER-3). The function
change is a patch that make applies to a copy of the frozen sources; the
layout change maps it onto 38 spare cells and one revision tie in a stage
of its own on 1.2's final database, which adds, removes, moves and
resizes no cell, lays no fill and routes only the 68 changed nets, with
antenna repair by layer change alone; the command's [frozen] table and
the own layer check show that only the revision layers changed. The
bench of the patched copy checks the new outcome of DROPPED, TRUNCATED
and FRAMING exactly, and REVISION reads 0x0103.

Closed for release 1.2: spare cells and a revision register in new base
layers (RR-5): 48 groups of 14 kit cells kept by name through every step,
placed by density within 150 um of every cell, with their flip-flops
behind gates of their own on the scan chains and met1 and met2 kept clear
over every free output; REVISION reads 0x0102 from one tie cell per bit
([runs/spare_cells.rst](runs/spare_cells.rst)). Hold margins taken from
a margin table that states its population (RR-6). The sign-off command
now draws mutants inside the keep unit (LR-2), and the one that survived
there got a bench test. FRAMING saturation is driven by the bench.
Standard-cell power 52.33 mW (at most 53.0). Every check of the sign-off
command on the clean build, and every own check but the RC correlation: floorplan and scan targets, spare cells on the routed block, scan shift, reset state, reset crossing, stage margins, clock figures, views in a top and timing models.

Open, with reasons:

- Cell area: 676,822 um² against at most 675,000 um², after three
  builds (676,498 um² before the spare flip-flops were timed, which left
  47 scan inputs unconstrained; 681,943 um² with the spare gates on
  scan_en's own net; 676,822 um² with them on the enable tree). Against
  release 1.1 the spares take 6,787 um², the REVISION ties 60 um², the
  hold cells at RR-6's measured margins 1,666 um² more, the other logic
  4,864 um² more and the clock tree 1,613 um² less. The logic grew in the
  layout's repairs (synthesis differs by 154 um² outside the spares), and
  setup slack at sign-off fell from +0.889 to +0.318 ns; the cause of
  that fall was not isolated (runs/release_1_2.rst).
- RC correlation: the global route's capacitance estimate lies 7.8% (median) and 21.7% (90th percentile) from OpenRCX on the 1.2 build, against 5% and 15%, after the four attempts of release 1.0 (platform values, values fitted per layer, those values adopted by the flow, and a split of the error into length and unit). The larger part is length: the estimate lengthens each global route by the gcell usage along it, while the detailed routes follow the guides. Listed in [signoff/pending](signoff/pending),
  with [runs/rc_correlation_split.rst](runs/rc_correlation_split.rst).
- Bench run time: the twelve runs took 111.4 s together in the sign-off
  command's simulator for release 1.3 and 95.9 s for release 1.2 in the
  same clean run (92 s in release 1.2's own run), against the plan's 40 s
  (60.3 s at release 1.1 on an idle machine). The 2^17 bin wrap and the
  FRAMING saturation (about 655,000 cycles) are long counter tests, and
  the clock gates of release 1.1 slow the two-state simulator. No test
  was cut to meet the time.
- The spare groups number 48, not the planned 36: with 36 no placement
  that was tried came within 176 um of the cells in the strips beside the
  macro columns (runs/spare_cells.rst).
- Mutants: two of the whole design survive with a cycle argument that no
  port sees them (a tail coefficient's active copy and the bank write
  enable never reset; runs/bench_exact.rst).
- In test mode, cfg_rst_n must span a rising core_clk edge and test_mode
  may change only under core reset; a core reset pulse between edges
  lets a bus cycle in flight act after it. These are stated rules of the
  specification, not checked by sign-off.
- scan_en's hold at the SCE pins is left to sign-off, and is held by two
  kept delay cells at the root of its tree (runs/power_gating.rst).
- BADOP: a bad opcode and a write to BADOP are words of the configuration
  stream, taken one a cycle, so they never meet in one cycle and the new
  outcome cannot be shown at the ports. The patched RTL and the layout
  make the change for BADOP too (equivalence proves it), but the bench
  has no check of it; the Interface Specification of release 1.3 says
  that the case cannot arise.
- Release 1.3's new wires have thin slew margins: four lie within
  0.025 ns of the 0.5 ns limit at ss in the flow's extraction, and the
  register block has only one spare group within 150 um, now used up
  ([runs/metal_revision.rst](runs/metal_revision.rst)).
- The bench and model of release 1.3 rely on two counter latencies that
  the specification does not state: 2 core_clk edges from a framing
  error to FRAMING, and 9 + 5 x TAIL_STAGES from a slot's capture to
  DROPPED or TRUNCATED, measured on the RTL at TAIL_STAGES 1, 2 and 3.
- The command's [frozen] table of release 1.3 lists via4 and met5 but not
  li1: each new mcon contact is a via with a pad on li1 inside the cell's
  pin, which the table counts as an li1 change (61 of them). The own
  layer check finds li1's merged geometry unchanged.
- SRAM timing, power and IR figures rest on the kit's typical-only views
  and are estimates. The sign-off DRC did not check density.
- The block is one level, so flat timing across a hierarchy does not
  apply.

## Releases 1.3 and 1.2

Release 1.3 is commit 288f7b0 (tag release-1.3). It changes release 1.2 in
mcon, met1 to met4 and their vias alone: the function change stands in
[eco/release_1_3.patch](eco/release_1_3.patch), its mapping onto spare
cells in [eco/release_1_3.tcl](eco/release_1_3.tcl), the stage in
flow/metal.mk and its sign-off configuration in
signoff/gubbio_zsu_eco.toml. A clean checkout builds release 1.2 first
and release 1.3 on its database; the views of release 1.3 are committed
in views/release_1_3/. [doc/handoff.rst](doc/handoff.rst), Section 3,
describes how a metal revision is made. The verdicts, the spare cells
used and the slack of each new path are in
[runs/release_1_3.rst](runs/release_1_3.rst).

Release 1.2 is commit 210894d (tag release-1.2). It keeps the function,
the clock, the port budgets and the frozen outline of release 1.1, adds
the REVISION register, 48 spare groups and the access kept over their
outputs in new base layers, and takes its hold margins from the margin
table. On a clean clone with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` closed with `SIGNOFF PASS gubbio_zsu: 30 passed`,
and `signoff run signoff/gubbio_zsu.toml --release` on that build closed
with `SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults`. Both verdicts and a table against release 1.1 are in
[runs/release_1_2.rst](runs/release_1_2.rst), and the release note is
[doc/release_notes.rst](doc/release_notes.rst).

The releases are listed below. A clean checkout of each commit builds
that release.

| Release | Commit | Standard-cell power | Cell area | Setup / hold | Record |
|---|---|---|---|---|---|
| 1.0 | 91dc8e2 | 70.18 mW | 716,702 um² | +0.648 / +0.098 ns | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | f6a5baf | 52.48 mW | 665,145 um² | +0.889 / +0.047 ns | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | 210894d | 52.33 mW | 676,822 um² | +0.318 / +0.097 ns | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | 288f7b0 | 52.34 mW | 676,822 um² | +0.317 / +0.097 ns | [runs/release_1_3.rst](runs/release_1_3.rst) |

## Use

The project needs the sign-off command `signoff`, the sky130A kit with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`,
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
KLayout and the team's synthesis, layout, simulation and equivalence
tools, which [tools/README.rst](tools/README.rst) lists with the step that
each one runs.

The test command, which CI runs through .ci/run, is:

    make ci

A new user starts from a clean clone with an empty build folder:
`.ci/run` checks the tools and runs `make ci` (about 30 to 45 minutes), `make
signoff` rebuilds release 1.2 from the RTL to GDS, writes the hand-off
views, runs the sign-off command and the own checks, then makes release
1.3 on that database and does the same for it (about two and a half hours), and
`make views` alone writes the hand-off views of a routed build. Figures of a run are compared with runs/signoff.csv unless
`SIGNOFF_FLAGS=--record` writes them anew.

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, synthesis, the reset crossing check, placement, the placement
checks (constraints that match nothing, unconstrained endpoints, illegal
macros, open supplies), the floorplan and scan target check, the scan
shift and reset state checks,
the equivalence proof of the placed netlist and the early sign-off on the
placed DEF, applies release 1.3's patch to a copy and synthesizes it,
and closes with a line `N passed, N failed`.

Other targets are listed below.

| Target              | Result                                                           |
|---------------------|------------------------------------------------------------------|
| `make synth`        | synthesized netlist and cell report in build/synth/              |
| `make layout-place` | floorplan, power grid, scan, placement in build/layout/          |
| `make layout-final` | clock tree, routing, ECO, fill, DEF and GDS in build/layout/final/ |
| `make views`        | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC in build/views/ |
| `make integration-check` | the views placed, routed and timed in a small top          |
| `make model-check`  | timing models against the routed block, port by port             |
| `make equiv`        | equivalence of a netlist (`EQUIV_NETLIST`) against the RTL       |
| `make scan-check`   | shift through all sixteen scan chains                            |
| `make reset-check`  | four-state check of the control outputs after reset              |
| `make reset-crossing-check` | registers that either reset clears or reaches across the link, on a netlist |
| `make layout-check` | floorplan, scan and spare targets on the placed design (`LAYOUT_CHECK_CASE` for a bad input) |
| `make layout-check-final` | spare groups, reach and free-output access on the routed block (`LAYOUT_ACCESS_CASE`) |
| `make layout-spare-map` | picture of the spare groups over the routed block |
| `make layer-check`  | a revision's GDS against its base outside the revision layers (`LAYER_BASE`, `LAYER_REVISION` or `LAYER_CASE`) |
| `make closure-margin-check` | the hold margin table against the measured movement (`CLOSURE_HOLD_MARGINS` for a bad table) |
| `make closure`      | RC correlation, stage margins and clock figures                  |
| `scripts/power/breakdown.py DIR` | power by class, clock tree and register group from a sign-off output folder |
| `make eco-final`    | release 1.3: patched copy, its synthesis, the metal revision on 1.2's database, DEF and GDS in build/eco/ |
| `make eco-check`    | release 1.3's new paths at three corners, its layers against 1.2's GDS, its equivalence to the patched RTL |
| `make eco-cases`    | the revision's change step and splice, each on a bad input       |
| `make eco-views`    | release 1.3's views in build/eco/views/                          |
| `make signoff`      | the whole build to GDS, the sign-off command and the own checks, for releases 1.2 and 1.3 |

build/ is a scratch folder and is never committed. Every stage restarts
when the content of its inputs changes.
