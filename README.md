# Gubbio-ZSU

Gubbio-ZSU is the zero-suppression block of a 32-channel TPC front-end
ASIC on sky130hd. It takes a 32-pad row segment at 10 MS/s and 10 bits per
sample, four samples per core_clk cycle, and forwards only the samples of
clusters and their halo as packed bursts on a 32-bit valid/ready stream.
It holds 35,560 synthesized standard cells, 333 of them clock gates and
686 of them spare cells for metal-only changes, and seven SRAM macros on
a 1632.76 x 1956.64 um die, and is implemented flat as one level,
`gubbio_zsu`.

Main is release 2.0 (commit b857c3c): release 1.3's function on new base
layers with 49 spare groups, REVISION 0x0200, and one layout built at
core_clk 10.0 ns that is signed off at a new 100 MHz speed grade and at
the specification's 80 MHz. Every port, register cycle and latency is
release 1.3's, and the port budgets stay in nanoseconds.

![Routed layout](runs/route_final.png)

The picture is the routed layout of release 2.0 (the build of commit
b857c3c), drawn by `make pictures-commit` and scaled down for this page.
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

The sign-off command passes at both grades on one clean build. On a
clean checkout of commit b857c3c with an empty build folder, `make
signoff` rebuilt the block from the RTL to GDS and wrote the views; the
sign-off runs of both configurations were then made on that build, first
with `--record` (runs/release_2_0.rst, Section 1), and closed with
`SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels,
faults, record` (80 MHz) and `SIGNOFF PASS gubbio_zsu_100: 30 passed; not
applicable: frozen, levels, faults, record` (100 MHz). The release runs (`--release`) on the same build then closed with `SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults` and `SIGNOFF PASS gubbio_zsu_100: 31 passed; not applicable: frozen, levels, faults`.
Of the project's own checks on the same build, 11 of the 12 steps of make
signoff passed; the closure step failed on the RC correlation target and
on the tree stage's hold row of the margin table. The block is therefore
**not signed off** against those two targets, which stand in
[signoff/pending](signoff/pending). The run is recorded in
[runs/release_2_0.rst](runs/release_2_0.rst).

## Targets and results

The results below are those of that run (figures in runs/signoff.csv, the
sign-off command's reports and runs/release_2_0.rst), beside the base of
release 2.0 (commit 2a18be7) and release 1.2 (commit 210894d) from their
own clean runs. The CI figure is from `.ci/run` on a clean clone of
commit b857c3c. Later commits change only documents and run records.

| Target | Specification or job | Release 1.2 | Base of 2.0 | Release 2.0 at 80 MHz | Release 2.0 at 100 MHz |
|---|---|---|---|---|---|
| core_clk setup at ss 1.60 V 100 C | 0.4 ns uncertainty, 5% OCV; not negative, aim +0.10 ns at 100 MHz | +0.318 ns | +0.900 ns | +3.235 ns | +0.735 ns |
| hold at ff, every mode | 50 ps uncertainty | +0.097 ns | +0.075 ns | +0.105 ns | +0.105 ns |
| port registers from the mean arrival | within 0.5 ns (bar); the base's figure held | 0.309 ns | 0.116 ns func, 0.256 ns capture | **0.189 ns func, not held**; 0.208 ns capture | 0.189 ns func, 0.208 ns capture |
| clock pin slew | at most 150 ps (typical) | 121 ps | 147 ps | 117.0 ps | 117.0 ps |
| standard-cell power at the workload | at most 53.90 mW at 80 MHz and 67.4 mW at 100 MHz; the base's open target 52.59 mW | 52.33 mW | 54.38 mW | 51.89 mW (also under 52.59 mW) | 64.52 mW |
| cell area | at most 697,100 um² | 676,822 um² | 683,531 um² | 682,124 um² | same layout |
| static IR drop | 2% per rail | 0.19% | 0.19% | 0.19% (3.4 mV) | 0.21% (3.8 mV) |
| period goal | period_ns at most 10.0 (grade) | | | 12.5 ns | 10.0 ns, goal PASS |
| global route to sign-off | WNS within 0.25 ns | 0.093 ns | 0.016 ns | measured at 100 MHz | 0.156 ns at ss, 0.248 ns at ff |
| global route overflow | 0 before detailed routing | 0 | 0 | 7 tracks on 7 gcell edges | same layout |
| core_clk tree | about 2,450 buffers, 8 to 10 levels; mean insertion beside the base's | 2,432 | 2,942, 9 to 13 levels, 4.21 ns | 1,759 buffers at the tree stage, up to 12 levels, 4.38 ns mean at ss | same tree |
| cfg_clk, test modes | 40 MHz asynchronous; 25 MHz test clock | PASS | PASS | crossings PASS; capture and shift setup +5.949 ns | crossings PASS; capture and shift setup +3.449 ns |
| DRC, LVS, antennas, routing | clean | clean | clean | 0 markers, LVS PASS, 0 antennas | same layout |
| size | about 37,000 cells (ceiling 74,000) | 35,796 | 36,033 | 35,560 synthesized at 10.0 ns | same netlist |
| bench, coverage, mutants | locked bench; 90% lines and branches; at least 28/30 and 20/20 | PASS | PASS | bench PASS (114 s of runs); 99.9% and 98.1%; 28/30 and 20/20 | bench PASS at 10 ns (112 s of runs); 99.9% and 98.1%; **27/30** and 20/20 |
| spare cells | 49 groups, each cell within 150 um, two groups near the register block | 48 groups | PASS | 49 groups of 14 (686 cells); every cell within 139.0 um (95th percentile 113.2 um); two groups by the register block (2.7 and 15.0 um); revision ties within 6.9 um of their readers; access clear over 506 free outputs | same layout |
| hand-off views | abstract and models that a top can read, at both grades | PASS | PASS | integration check and model check PASS at slow and fast, at 12.5 and 10.0 ns | |
| CI | under 20 minutes | 44 minutes | 12 minutes | 14 passed, 0 failed in 16 minutes on commit b857c3c, with an empty HOME, beside a sign-off run | |

## Closed and open

Closed:

- The 100 MHz grade: five RTL changes, each in a commit of its own that
  names its path class (packer channel gates with their reset term, SR-1;
  raw bus stage 1 loading every cycle; the tail stage's carry-save
  products; out_ready in the last gate; the descriptor arbiter's head
  mask, SR-3), with every port and register cycle kept. The locked bench
  and model are unchanged and pass on the RTL and on both netlists at
  12.5 and 10.0 ns. 35,560 synthesized cells against 36,033.
- One sign-off constraint set with core_period 12.5 or 10.0 ns, and
  signoff/gubbio_zsu_100.toml, which sets the period in every mode, the
  scan ports' 2.5 ns budget and a goal on period_ns (SR-2). The layout
  constraints keep the test controls' legs and the reset bound in their
  own clock, each exception with its reason, and removal is repaired into
  both clocks as the test modes time it.
- The layout is built at 10.0 ns by default, and `make signoff` signs off
  that one build with both configurations. Gated clock nets are weighted
  in global placement, which keeps each gate's registers together: the
  final trees hold 1,792 buffers against the base's 2,942, power fell to
  51.89 mW at 80 MHz (also under 52.59 mW) and cell area to 682,124 um².
- Setup margins of every repair come from the measured movement to
  sign-off, as the hold margins do, and every hold step keeps 0.80 ns of
  setup slack (SR-4, SR-5); a port path table gives the slack and hold
  cells of each port path.
- SR-3's assertion runs in `make arbiter-check` (in CI and `make
  signoff`) with a unit test that reaches the hazard about 490 times a
  seed, and fails on a copy without the fix. It could not stand among
  design.json's bench files: the sign-off command's design check refuses
  a bench that reaches inside the design.
- Own checks that passed at the base pass on the grade: floorplan and
  scan targets, spare cells (49 groups), scan shift, reset state, reset
  crossing, clock figures, views in a top and timing models at both
  periods, the metal revision stage's cases, and the new tail stage and
  head mask checks.
- Hand-off views of the grade with `[[rebuilt]]`, the integration notes'
  port timing at both grades, the release notes' 2.0 entry and this page.

Open, with reasons:

- RC correlation (pending since release 1.0): 8.5% (median) and 22.1% (90th percentile) on 7,036 nets against 5% and 15%.
- The margin table (pending): on the release build the tree stage's hold
  row, 0.11 ns, is under the measured movement of 0.213 ns at an ADC port
  register (u_input.adc_data_capture[30]); the five other rows cover
  theirs, and no endpoint that meets any row fails at sign-off. Three
  tables written from the measured movement each missed on the next build
  in some row (first the tree's setup row, 0.69 to 0.93 ns of movement,
  which is slack that the hold cells on raw_in_data take on purpose), as
  the movement changes from build to build by more than the rows.
- Port registers stand within 0.189 ns of the mean arrival in func at 80
  MHz, against the base's 0.116 ns (bar 0.5 ns); capture and shift are
  better than the base. A skew bound of 0.12 ns was tried at the tree
  stage and deepened the tree by 1.1 ns of insertion
  (runs/grade_builds.rst, Section 4).
- The core_clk tree reaches 12 levels (target 8 to 10), and its mean
  insertion delay at ss, 4.38 ns, is not below the base's 4.21 ns,
  although it holds fewer buffers.
- Global route ends 7 tracks on 7 gcell edges over the adjusted capacity,
  all with free physical tracks (the base ended at 0); detailed routing
  ends with no violation. No change was made for it.
- Bench run time: the twelve runs take 114 s at 12.5 ns and 112 s at 10 ns against 40 s (RR-10),
  as at the base; no run was cut.
- The project's own port path table reads setup slacks up to 0.7 ns off
  the sign-off command's; only the sign-off figures are used, and the
  cause was not traced.
- As at the base: test-mode reset rules, scan_en's hold left to sign-off,
  BADOP's clearing write not visible at the ports, SRAM figures from
  typical-only views, no density DRC, and no flat timing across a
  hierarchy (one level).

## Releases

The releases are listed below. A clean checkout of each commit builds
that release; both grades of release 2.0 are one build of one commit; releases 1.2 and 1.3 are described in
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
`.ci/run` checks the tools and runs `make ci` (about 13 minutes), `make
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
coverage checks, synthesis, the reset crossing check, the tail stage and
head mask unit checks, the lock and design checks of the 100 MHz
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
| `scripts/power/breakdown.py DIR` | power by class, clock tree and register group from a sign-off output folder |
| `make eco-cases`    | the metal revision stage's change step and splice, each on a bad input |
| `make eco-final ECO_NAME=NAME` | a metal revision from eco/NAME.patch and eco/NAME.tcl on the routed base (doc/handoff.rst, Section 3) |
| `make signoff`      | the whole build to GDS, the sign-off command and the own checks  |

build/ is a scratch folder and is never committed. Every stage restarts
when the content of its inputs changes.
