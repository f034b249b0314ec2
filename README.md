# Gubbio-ZSU

Gubbio-ZSU is the zero-suppression block of a 32-channel TPC front-end
ASIC on sky130hd. It takes a 32-pad row segment at 10 MS/s and 10 bits per
sample, four samples per core_clk cycle, and forwards only the samples of
clusters and their halo as packed bursts on a 32-bit valid/ready stream.
It holds 35,643 synthesized standard cells, 333 of them clock gates and
686 of them spare cells for metal-only changes, and seven SRAM macros on
a 1632.76 x 1956.64 um die, and is implemented flat as one level,
`gubbio_zsu`.

Main is release 2.0.1, a corrected build of release 2.0: one layout built
at core_clk 10.0 ns and signed off at the 100 MHz speed grade and at the
specification's 80 MHz, with REVISION 0x0200. Every baseline register
now returns to 0 when the internal run enable rises, and hold across the
configuration FIFO crossing is timed and met in the test modes. Every
port, register cycle and latency is release 2.0's, and the port budgets
stay in nanoseconds. Main differs from release 2.0.1 in the descriptor
count cases of the testbench's overflow run and in a check of them
against 46 one-line edits of the count; the RTL, the constraints and the
inputs of the layout are release 2.0.1's.

![Routed layout](runs/route_final.png)

The picture is the routed layout of release 2.0.1 (the build of commit
89dcf3c), drawn by `make pictures-commit` and scaled down for this page.
The spare groups are shown over the same layout in
[doc/spare_map.png](doc/spare_map.png).

The design is described in [doc/specification.rst](doc/specification.rst)
(the speed grade in Section 21), its ports and registers in
[doc/interface.rst](doc/interface.rst), its integration in
[doc/integration.rst](doc/integration.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst). The run records are in
[runs/](runs/runs.rst), the release notes in
[doc/release_notes.rst](doc/release_notes.rst) and the hand-off list in
[doc/handoff.rst](doc/handoff.rst).

## Status

The sign-off command passes at both grades on a clean build of main's
testbench. On a clean checkout of commit c5f05b9 with an empty build
folder, `make signoff` rebuilt the block from the RTL to GDS, wrote the
views and ran both configurations, which closed with `SIGNOFF PASS
gubbio_zsu: 31 passed; not applicable: frozen, levels, faults` (80 MHz)
and `SIGNOFF PASS gubbio_zsu_100: 31 passed; not applicable: frozen,
levels, faults` (100 MHz); their record checks found every figure of
runs/signoff.csv, the release 2.0.1 record, within 2%, and setup, hold,
power, area and wire length came out equal to it. Of the own checks on
that build, all pass but the closure step, which fails on the RC
correlation target as before (8.4% and 22.4%), and the count mutant
check passes (46 of 46 edits fail the overflow run). Commits after
c5f05b9 change documents only. The run is recorded in
[runs/descriptor_count.rst](runs/descriptor_count.rst), Section 5.

Release 2.0.1 itself was signed off as follows. On a
clean checkout of commit 89dcf3c with an empty build folder, `make
signoff SIGNOFF_FLAGS=--record` rebuilt the block from the RTL to GDS,
wrote the views and ran both configurations with `--record`, which closed
with `SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels,
faults, record` (80 MHz) and `SIGNOFF PASS gubbio_zsu_100: 30 passed; not
applicable: frozen, levels, faults, record` (100 MHz). The clone was then checked out at commit 3e97d5f, which leaves every
input of the layout as it was, and the release runs (`--release`) on the
same build closed with `SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults` and `SIGNOFF PASS gubbio_zsu_100: 31 passed; not applicable: frozen, levels, faults`.
Of the project's own checks on that build, the closure step fails on the
RC correlation target, which stands in [signoff/pending](signoff/pending),
so the block is **not signed off** against that target. Every other own check passes; the two floorplan steps, which failed on
the revision tie rule of 89dcf3c, passed with the check of commit 3e97d5f
on the same build.
The run is recorded in [runs/release_2_0_1.rst](runs/release_2_0_1.rst).

## Targets and results

The results below are those of the release 2.0.1 build (figures in
runs/signoff.csv, the sign-off command's reports and
runs/release_2_0_1.rst), beside release 2.0 (commit b857c3c) from its own
clean run. Commits after 89dcf3c change the floorplan check's revision
tie rule, the testbench, the count mutant check, documents and run
records, and leave the layout as it is; the clean build of c5f05b9 gave
the same sign-off figures. The bench, coverage and mutant row and the CI
row are those of main (commit c5f05b9's clean build, and `.ci/run` on a
clean clone of the commit named there).

| Target | Specification or job | Release 2.0, 80 / 100 MHz | Release 2.0.1 at 80 MHz | Release 2.0.1 at 100 MHz |
|---|---|---|---|---|
| core_clk setup at ss 1.60 V 100 C | 0.4 ns uncertainty, 5% OCV; not negative, aim +0.10 ns at 100 MHz | +3.235 / +0.735 ns | +2.733 ns | +0.233 ns (FIFO read into the parser, behind the capture hold cells) |
| hold at ff, every mode | 50 ps uncertainty | +0.105 ns | +0.125 ns | +0.125 ns |
| hold across the configuration FIFO crossing, capture | timed at ss and ff with both clocks in phase | waived in every mode | 42 core_clk endpoints met, least +0.968 ns (ss) and +0.262 ns (ff); write pointer synchronizer +1.386 / +0.355 ns | same layout and test clocks, same figures |
| port registers from the mean arrival | within 0.5 ns (bar); the base's 0.116 ns held | 0.189 ns func, 0.208 ns capture | **0.214 ns func, not held**; 0.241 ns capture | same tree |
| clock pin slew | at most 150 ps (typical) | 117.0 ps | 136.4 ps | 136.4 ps |
| standard-cell power at the workload | at most 53.90 mW at 80 MHz and 67.4 mW at 100 MHz; the base's open target 52.59 mW | 51.89 / 64.52 mW | 51.54 mW (also under 52.59 mW) | 64.09 mW |
| cell area | at most 697,100 um² | 682,124 um² | 684,116 um² | same layout |
| static IR drop | 2% per rail | 0.19% / 0.21% | 0.19% (3.4 mV) | 0.21% (3.8 mV) |
| period goal | period_ns at most 10.0 (grade) | 12.5 / 10.0 ns | 12.5 ns | 10.0 ns, goal PASS |
| global route to sign-off | WNS within 0.25 ns | 0.156 ns ss, 0.248 ns ff | measured at 100 MHz | 0.152 ns at ss, 0.019 ns at ff |
| global route overflow | 0 before detailed routing | 7 tracks on 7 gcell edges | 1 track on 1 gcell edge | same layout |
| core_clk tree | about 2,450 buffers, 8 to 10 levels; mean insertion beside the base's 4.21 ns | 1,759 buffers, up to 12 levels, 4.38 ns | 1,686 buffers at the tree stage, up to 10 levels, 3.87 ns mean at ss | same tree |
| cfg_clk, test modes | 40 MHz asynchronous; 25 MHz test clock | crossings PASS; capture and shift setup +5.949 / +3.449 ns | crossings PASS; capture and shift setup +3.765 ns | crossings PASS; capture and shift setup +1.265 ns |
| DRC, LVS, antennas, routing | clean | clean | 0 markers, LVS PASS, 0 antennas | same layout |
| size | about 37,000 cells (ceiling 74,000) | 35,560 | 35,643 synthesized at 10.0 ns | same netlist |
| bench, coverage, mutants | bench; 90% lines and branches; at least 28/30 and 20/20 | PASS; 99.9%, 98.1%; 28/30 and **27/30**, 20/20 | main: bench PASS (65 s of runs in the sign-off run, 46 s alone; 2.0.1: 45 s); 99.9% and 99.8% (2.0.1: 98.1%); 29/30 (2.0.1: 28/30) and 20/20 | main: bench PASS at 10 ns (65 s of runs); 99.9% and 99.8%; **27/30** and 20/20 |
| spare cells | 49 groups, each cell within 150 um, two groups near the register block | PASS | 49 groups of 14 (686 cells); every cell within 137.9 um (95th percentile 112.8 um); three groups by the register block (3.1, 44.9 and 137.1 um); revision ties within 6.9 um of their gates; access clear over 506 free outputs | same layout |
| hand-off views | abstract and models that a top can read, at both grades | PASS | integration check and model check PASS at slow and fast, at 12.5 and 10.0 ns | |
| CI | under 20 minutes | 14 passed in 16 minutes | main: 15 passed, 0 failed in 8 minutes on commit c676610, with an empty HOME (2.0.1: 14 passed in 8 minutes) | |

## Closed and open

Closed:

- Descriptor count: the testbench's overflow run takes the descriptor
  count through slots that open one to four bursts, with the output
  flowing and outrun, and runs the queue out from empty three times
  under two, three and four openings in a slot, each time taking exactly
  265 bursts (Design Specification, Sections 9.1 and 18.1). The run
  fails on each of the 46 one-line edits of the count in rtl/zsu_assembler.v
  that `make count-mutants` applies, `free_less2 = free_entries + 2`
  among them; the RTL is unchanged
  ([runs/descriptor_count.rst](runs/descriptor_count.rst)).
- Baseline reset: every baseline register returns to 0 at the edge at
  which the internal run enable rises, with the active copies (Design
  Specification, Sections 7 and 10.4). The testbench's windows run ends
  with two restart cases (a lower pedestal, and an undershoot of an
  integrating stage 0) that fail on release 2.0's RTL and pass now, in
  both simulators; the reference model clears the baselines at the same
  rise, and the keep unit test drives the load and fails on a copy
  without it.
- Capture hold across the configuration FIFO crossing: the hold waivers
  of the crossing stand in the functional constraints alone, capture and
  shift time hold across it both ways at both corners, and the layout
  repairs it with delay cells on the write pointer bits and the FIFO word
  paths (integration notes, Section 7). The hand-off SDC carries the
  waivers in func only.
- One layout carries both fixes, signed off at both grades with
  `--record` and `--release` on one clean build, with the own checks.
- The margin table holds every row on this build (make closure-margins).
- The documents give the run enable, the active copies and the
  latencies of Section 20 in core_clk edges, and what a core reset
  leaves at the ports.

Open, with reasons:

- RC correlation (pending since release 1.0): 8.4% (median) and 22.4%
  (90th percentile) on 6,945 nets against 5% and 15%.
- Setup at 100 MHz is +0.233 ns, against +0.735 ns at release 2.0. The
  worst paths are now the FIFO reads into the parser's decode registers,
  which carry the three delay cells a bit that meet hold in capture. The
  repair puts them at the decode registers' inputs, which the core_clk
  read pointer paths share; no other placement of them was tried.
- Port registers stand within 0.214 ns of the mean arrival in func,
  against the base's 0.116 ns (bar 0.5 ns). No change was made for it.
- Mutants at 100 MHz: 27 of 30, in the sign-off run of commit c5f05b9
  as at release 2.0.1 (29 of 30 at 80 MHz, where only bank_wr_en
  survives). The survivor of zsu_keep (group 1's gate
  enable without lane 3) is caught by `make keep-check`, which the
  sign-off command does not read; the two survivors that every release
  has (act_zero_stage and bank_wr_en never reset) are argued in
  runs/bench_exact.rst.
- The margin table held on this build, but three earlier tables missed a
  row on the next build, as the movement to sign-off changes from build
  to build by more than the rows.
- Bench run time: the twelve runs take 65 s at both periods in the
  sign-off runs of commit c5f05b9's clean build (45 s and 53 s at release
  2.0.1, on another machine), and 46 s in a run of the bench alone, where
  the bench of fa85e67 took 51 s on the same machine; the overflow run
  went from 0.33 s to 0.46 s there. Against 40 s; no run was cut. The
  backpressure and framing runs take 25 s and 16 s of the 46 s. On
  release 2.0's RTL with the present reference model, some runs reach
  their first miss at different places in the two simulators; with the
  present RTL both pass. Not traced.
- The restart cases take the pedestal write at the first of its two
  possible slots in every run so far; the other slot is not exercised.
- No slot of the bench finds fewer descriptor entries than its openings,
  but more than none, in the cycle of a read of the packer, so which of
  its bursts open then is not checked; an entry that the read frees is
  free for opens from the next cycle (Interface Specification, Section
  4). Where the queue runs out, the relaxed part of the overflow run
  judges each channel's bursts against its clusters, not which burst of
  a slot was dropped.
- Global route ends 1 track over the adjusted capacity on 1 gcell edge,
  with free physical tracks; detailed routing ends with no violation.
- The project's own port path table reads slacks that differ from the
  sign-off command's; only the sign-off figures are used, and the cause
  was not traced.
- As before: test-mode reset rules, scan_en's hold left to sign-off,
  BADOP's clearing write not visible at the ports, SRAM figures from
  typical-only views, no density DRC, and no flat timing across a
  hierarchy (one level). The pad ages and stored keep flags carry across
  a restart of the run enable, as the reference model has them, so a
  channel hit just before a clear of CTRL[0] can stay kept for up to
  PRE + POST bins of the next run period.

## Releases

The releases are listed below. A clean checkout of each commit builds
that release; both grades of releases 2.0 and 2.0.1 are one build of one commit; releases 1.2 and 1.3 are described in
[runs/release_1_2.rst](runs/release_1_2.rst) and
[runs/release_1_3.rst](runs/release_1_3.rst), and the release note is
[doc/release_notes.rst](doc/release_notes.rst). Release 1.3 is a metal
revision of release 1.2: a clean checkout of commit 288f7b0 builds
release 1.2 and then release 1.3 on its database.

| Release | Commit | Standard-cell power | Cell area | Setup / hold | Record |
|---|---|---|---|---|---|
| 1.0 | 91dc8e2 | 70.18 mW | 716,702 um² | +0.648 / +0.098 ns | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | f6a5baf | 52.48 mW | 665,145 um² | +0.889 / +0.047 ns | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | 210894d | 52.33 mW | 676,822 um² | +0.318 / +0.097 ns | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | 288f7b0 | 52.34 mW | 676,822 um² | +0.317 / +0.097 ns | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 2.0 base (no release) | 2a18be7 | 54.38 mW | 683,531 um² | +0.900 / +0.075 ns | [runs/release_2_0_base.rst](runs/release_2_0_base.rst) |
| 2.0, 80 MHz | b857c3c | 51.89 mW | 682,124 um² | +3.235 ns / +0.105 ns | [runs/release_2_0.rst](runs/release_2_0.rst) |
| 2.0, 100 MHz grade | b857c3c | 64.52 mW | 682,124 um² | +0.735 ns / +0.105 ns | [runs/release_2_0.rst](runs/release_2_0.rst) |
| 2.0.1, 80 MHz | 3e97d5f (layout of 89dcf3c) | 51.54 mW | 684,116 um² | +2.733 ns / +0.125 ns | [runs/release_2_0_1.rst](runs/release_2_0_1.rst) |
| 2.0.1, 100 MHz grade | 3e97d5f (layout of 89dcf3c) | 64.09 mW | 684,116 um² | +0.233 ns / +0.125 ns | [runs/release_2_0_1.rst](runs/release_2_0_1.rst) |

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
`.ci/run` checks the tools and runs `make ci` (about 8 minutes), `make
signoff` rebuilds the block from the RTL to GDS at core_clk 10.0 ns,
writes the hand-off views, runs the sign-off command with both
configurations (signoff/gubbio_zsu.toml at 80 MHz and
signoff/gubbio_zsu_100.toml at 100 MHz) and the own checks (about 100
minutes), and `make views` alone writes the hand-off views of a routed
build. Figures of a run are compared with runs/signoff.csv unless
`SIGNOFF_FLAGS=--record` writes them anew. `SIGNOFF_FLAGS` takes
`--record` or `--release`, not both, which the command refuses together:
a release is a run with `--record`, then one with `--release` on the same
build. `CORE_PERIOD` sets the build's
core_clk period (10.0 ns by default).

`make ci` runs the sign-off command's lock, design, bench, mutant and
coverage checks, synthesis, the reset crossing check, the tail stage,
head mask and keep unit checks, the descriptor count mutants (`make
count-mutants`), the lock and design checks of the 100 MHz
configuration, placement, the placement checks (constraints that match
nothing, unconstrained endpoints, illegal macros, open supplies), the
floorplan and scan target check, the scan shift and reset state checks,
the equivalence proof of the placed netlist and the early sign-off on the
placed DEF, and closes with a line `N passed, N failed`.

Other targets are listed below.

| Target              | Result                                                           |
|---------------------|------------------------------------------------------------------|
| `make synth`        | synthesized netlist and cell report in build/synth/              |
| `make layout-place` | floorplan, power grid, scan, placement in build/layout/          |
| `make layout-final` | clock tree, routing, ECO, fill, DEF and GDS in build/layout/final/ |
| `make views`        | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC in build/views/ |
| `make integration-check` | the views placed, routed and timed in a small top at both periods |
| `make model-check`  | timing models against the routed block, port by port, at both periods |
| `make equiv`        | equivalence of a netlist (`EQUIV_NETLIST`) against the RTL       |
| `make scan-check`   | shift through all sixteen scan chains                            |
| `make reset-check`  | four-state check of the control outputs after reset              |
| `make reset-crossing-check` | registers that either reset clears or reaches across the link, on a netlist |
| `make layout-check` | floorplan, scan and spare targets on the placed design (`LAYOUT_CHECK_CASE` for a bad input) |
| `make layout-check-final` | spare groups, reach and free-output access on the routed block (`LAYOUT_ACCESS_CASE`) |
| `make spare-sites`  | the spare places of flow/spare_sites.tsv, from a search on the global placement |
| `make layout-spare-map` | picture of the spare groups over the routed block |
| `make pictures-commit` | the routed block and the spare map, written to runs/route_final.png and doc/spare_map.png |
| `make layer-check`  | a revision's GDS against its base outside the revision layers (`LAYER_BASE`, `LAYER_REVISION` or `LAYER_CASE`) |
| `make closure-margin-check` | the margin table against the measured movement (`CLOSURE_MARGINS` for a bad table) |
| `make closure-margin-table` | writes flow/stage_margins.tsv from the measured movement |
| `make closure-ports` | setup and hold slack and hold cells of every port path           |
| `make closure`      | RC correlation, stage margins, clock figures and port paths      |
| `make grade-design` | the 100 MHz grade's design file, build/grade/gubbio_zsu_100.json  |
| `make tail-check`   | the tail stage alone against its filter equation                 |
| `make arbiter-check` | the descriptor arbiter's head mask, with its hazard, in a unit test |
| `make count-mutants` | the overflow run against 46 one-line edits of the descriptor count (`COUNT_EDITS` for another list) |
| `scripts/power/breakdown.py DIR` | power by class, clock tree and register group from a sign-off output folder |
| `make eco-cases`    | the metal revision stage's change step and splice, each on a bad input |
| `make eco-final ECO_NAME=NAME` | a metal revision from eco/NAME.patch and eco/NAME.tcl on the routed base (doc/handoff.rst, Section 3) |
| `make signoff`      | the whole build to GDS, the sign-off command and the own checks  |

build/ is a scratch folder and is never committed. Every stage restarts
when the content of its inputs changes.
