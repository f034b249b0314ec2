# Gubbio-ZSU

Gubbio-ZSU is the zero-suppression block of a 32-channel TPC front-end
ASIC on sky130hd. It takes a 32-pad row segment at 10 MS/s and 10 bits per
sample, four samples per 80 MHz core_clk cycle, and forwards only the
samples of clusters and their halo as packed bursts on a 32-bit valid/ready
stream. It holds 36,033 synthesized standard cells, 333 of them clock
gates and 686 of them spare cells for metal-only changes, and seven SRAM
macros on a 1632.76 x 1956.64 um die, and is implemented flat as one
level, `gubbio_zsu`.

Main is the base of release 2.0: new base layers that hold release 1.3's
function in the RTL (a clearing write of DROPPED, TRUNCATED, FRAMING or
BADOP counts the events of its own cycle), read REVISION 0x0200, carry 49
spare groups with all their cells free, and are signed off at the
specification's 80 MHz. It is not a release. Release 2.0, a 100 MHz speed
grade of the same function, follows after the speed work that the Design
Specification, Section 21, plans from a measured trial.

![Routed layout](runs/route_final.png)

The picture is the routed base of release 2.0 (commit 2a18be7), drawn by
`make pictures-commit` and scaled down for this page. The spare groups are
shown over the same layout in [doc/spare_map.png](doc/spare_map.png).

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), its
integration in [doc/integration.rst](doc/integration.rst), and the review
findings in [doc/design_review.rst](doc/design_review.rst). The run
records are in [runs/](runs/runs.rst), and the hand-off list in
[doc/handoff.rst](doc/handoff.rst).

## Status

The sign-off command passes on the base: `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 2a18be7 rebuilt the
block from the RTL to GDS and closed with `SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record`. Of the project's
own checks in the same run, all passed but the RC correlation target of
the closure step, as in releases 1.0 to 1.3 (11 of 12 steps of make
signoff). The block is therefore **not signed off** against the RC
correlation target, which stands in [signoff/pending](signoff/pending),
and it misses two targets of this base that the sign-off command does not
judge: standard-cell power and cell area within 0.5% of release 1.2's
(below and [runs/power_area_base.rst](runs/power_area_base.rst)). The
run is recorded in [runs/release_2_0_base.rst](runs/release_2_0_base.rst).

## Targets and results

The results below are those of that run, on commit 2a18be7 (figures in
runs/signoff.csv, the sign-off command's report and
runs/release_2_0_base.rst), beside release 1.2's from its own clean run
of commit 210894d. The CI figure is from `.ci/run` on a clean clone of
commit 2a18be7. Later commits change only documents and run records.

| Target | Specification | Release 1.2 | Base of release 2.0 |
|---|---|---|---|
| core_clk at ss 1.60 V 100 C | 80 MHz, 0.4 ns setup uncertainty, 5% OCV | +0.318 ns | setup slack +0.900 ns (func), back at release 1.1's +0.889 ns |
| hold | 50 ps uncertainty, also at ff | +0.097 ns at ff | +0.075 ns at ff, every mode |
| cfg_clk, test modes | 40 MHz asynchronous; 25 MHz test clock | capture and shift +6.209 ns | crossings PASS; capture and shift setup +6.164 ns |
| port budgets, drivers, loads | as the specification's port table | PASS | sdc and constrained PASS |
| clocks | built tree, 150 ps pin slew, port registers within 0.5 ns of the mean | 121 ps; port skew 0.309 ns | 147 ps; port registers within 0.116 ns of the mean in func (0.256 ns in capture, bar 1.2 ns) |
| full scan and clock gating | every flop on 16 chains | 13,858 flops | 13,860 flops, core chains 913 and 914, cfg_clk chain 158; 333 clock gates; shift simulation PASS |
| outline | the frozen 1632.76 x 1956.64 um | 3,194,724 um² | 3,194,724 um², goals PASS |
| floorplan targets | own check of the floorplan and scan targets | PASS | PASS |
| layers | signals li1 to met4, met5 straps at the chip pitch | met1 to met4 | met1 to met4 only; met5 straps at 180 um |
| static IR drop | 2% per rail, SRAMs at 5 mW | 0.19% | 0.19% (3.4 mV) |
| standard-cell power | within 0.5% of release 1.2 (at most 52.59 mW) | 52.33 mW | **54.38 mW, missed by 1.79 mW (+3.9%)**; folded logic 0.0005 mW, new spare group 0.0022 mW |
| cell area | within 0.5% of release 1.2 (at most 680,206 um²) | 676,822 um² | **683,531 um², missed by 3,325 um² (+1.0%)**; folded logic 45 um², new spare group 141 um² |
| spare cells | each cell within 150 um of a group, two groups within 150 um of the register block | 48 groups, 139.7 um | 49 groups of 14 (686 cells); at most 138.8 um, 95th percentile 113.0 um; two groups beside the register block (4.3 and 6.9 um from its centre); access over 506 free outputs clear |
| revision register | REVISION at 0x006 from tie cells | 0x0102 | reads 0x0200 at RTL and gate level |
| hold buffers | margins from the measured movement (margin table) | 1,079 cells | 852 cells; the table's rule PASS (movement 0.107, 0.098 and 0.059 ns under 0.11, 0.13 and 0.07 ns) |
| RC estimate | median within 5%, 90% within 15% (nets over 100 um) | 7.8%, 21.7% | **8.0% and 20.4% on 6,922 nets, missed** |
| global route | no overflow before detailed routing | 0 | 0 tracks over the adjusted capacity |
| global route to sign-off | WNS within 0.25 ns | 0.093 ns | 0.016 ns at ss, 0.113 ns at ff |
| DRC, LVS, antennas, routing | clean | clean | 0 markers, LVS PASS, 0 antennas, 0 router violations |
| size | about 37,000 cells (ceiling 74,000) | 35,796 | 36,033 synthesized at TAIL_STAGES = 2 |
| throughput | occupancy at least 70%, nothing lost | 70.59% | 70.59%, 0 lost samples |
| latencies | every latency that the bench holds exactly, stated once | not stated | Design Specification, Section 20; checked in the bench runs it names |
| bench, coverage, mutants | 12 runs in 40 s; 90% lines and branches; 85% and 70% caught | 92 s | **bench PASS, but 98 s of simulation against 40 s, missed** (78 s in the run of commit 40d38da); bench check 293 s with its compile (about 21 minutes at release 1.3); 99.9% and 98.0%; 28/30 and 20/20 |
| hand-off views | abstract and models that a top can read | PASS | integration check and model check PASS at slow and fast |
| power | workload activity, typical corner | 117.05 mW | 119.09 mW = standard cells 54.38 + SRAMs at their Liberty power 29.72 + 35.00 that the command adds for the specification's 5 mW per SRAM (SRAM figures are estimates) |
| CI | under 180 minutes, aim at 20 | 44 minutes | 10 passed, 0 failed in 12 minutes on commit 2a18be7, with an empty HOME |

## Speed grade of 100 MHz

The base was built at a core_clk period of 10.0 ns with the flow's present
settings and only the period changed ([runs/speed_grade_trial.rst](runs/speed_grade_trial.rst)).
In func mode it misses 10.0 ns by 0.009 ns at global route and 0.151 ns
after routing, at two of the packer's 32 channel gate enables, and meets
hold at ff by 0.130 ns. Every other failing endpoint lies on the
test-control and reset-bypass legs of the layout constraints, which no
sign-off mode has. The Design Specification, Section 21, states the
grade's budgets and four planned changes that keep the cycle of every
port and register (channel gates opened on registers alone, raw bus stage
1 loading every cycle, a carry-save tail product, out_ready in the last
gate before the output registers), and the constraint lines that take the
test legs off the functional paths. The grade that these changes are
expected to reach is 100 MHz. No RTL change for speed is made here.

## Closed and open

Closed for the base of release 2.0:

- Release 1.3's function in the RTL, the bench, the model and the
  specifications, REVISION 0x0200. Release 1.3's patch, spare mapping and
  revision configuration left main; they build from commit 288f7b0. The
  metal revision stage stays as the method (doc/handoff.rst, Section 3),
  and `make eco-cases` still sees its steps stop on bad inputs.
- RR-8: the fall of setup slack at release 1.2 was one hold cell on the
  out_ready input net; hold repair now keeps 0.80 ns of setup slack, and
  sign-off reads +0.900 ns ([runs/setup_slack.rst](runs/setup_slack.rst)).
- RR-9: every latency that the bench holds exactly is stated once, in
  the Design Specification, Section 20.
- RR-10: the bench has one initial block per run, so that the simulator
  compiles each run on its own, which cut the sign-off command's bench
  check from about 21 minutes to under 5, and placement reads the spare
  places from flow/spare_sites.tsv (`make spare-sites` writes it) with no
  search on each run. The sign-off command took 2,059 s (1,449 s in the
  run of commit 40d38da) against 2,732 s at release 1.3, and CI
  12 minutes against 50 (function checks 498 s, placement 50 s). The bench's own run time stays open (below).
- RR-11: a 49th spare group stands at the centre of the register block's
  cells, so that two groups lie within 150 um of it.
- RR-12: the pictures on this page and in doc/spare_map.png are the
  current layout, written by `make pictures-commit`.
- Every check of the sign-off command on the clean build, and every own
  check but the RC correlation: floorplan and scan targets, spare cells
  on the routed block, scan shift, reset state, reset crossing, stage
  margins, clock figures, views in a top, timing models and the metal
  revision stage's cases.

Open, with reasons:

- Standard-cell power: 54.38 mW against at most 52.59 mW, and cell area:
  683,531 um² against at most 680,206 um². The clock tree draws 1.39 mW
  more than at release 1.2 and the repairs' buffers 0.52 mW more; the
  folded logic and the new spare group take under 0.01 mW and 186 um².
  The global placement put 20 accumulator registers of each of the eight
  assembler groups beside an SRAM's data pins, far from the rest of their
  group, so that the tree grew from 2,432 to 2,942 buffers and 8 to 10
  levels to 9 to 13. Three layouts toward the targets each missed them: a
  120 um leaf span (53.68 mW, 691,523 um²) and clock gates moved to their
  registers (54.02 mW, 686,476 um²) lost setup slack, and a placement
  region for the assembler registers did not hold them and failed global
  route ([runs/power_area_base.rst](runs/power_area_base.rst)). Even a
  tree like release 1.2's would leave about 0.4 mW over the target.
- RC correlation: the global route's capacitance estimate lies 8.0%
  (median) and 20.4% (90th percentile) from OpenRCX on this build, against
  5% and 15%, after the four attempts of release 1.0. The larger part is
  length: the estimate lengthens each global route by the gcell usage
  along it, while the detailed routes follow the guides. Listed in
  [signoff/pending](signoff/pending), with
  [runs/rc_correlation_split.rst](runs/rc_correlation_split.rst).
- Bench run time: the twelve runs took 98 s in the sign-off command's
  simulator in the run of commit 2a18be7 and 78 s in that of commit
  40d38da, against the plan's 40 s. Timed alone, backpressure (1.05
  million cycles, the 2^17 bin wrap) took 42.7 s and framing (664,000
  cycles, FRAMING saturation) 28.5 s of 80 s. A profile of the framing
  run puts the time in the evaluation of the design and the bench, and
  0.2% in the model. No run was cut or shortened.
- Clock pin slew is 147 ps at the typical corner against 150 ps, on a
  register of the packer, with 3 ps to spare.
- The hold movement of the tree stage, 0.107 ns, lies 3 ps under its
  margin of 0.11 ns.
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
  stream, taken one a cycle, so they never meet in one cycle and the
  clearing write's new outcome cannot be shown at the ports. The RTL makes
  the change for BADOP too, but the bench has no check of it.
- SRAM timing, power and IR figures rest on the kit's typical-only views
  and are estimates. The sign-off DRC did not check density.
- The block is one level, so flat timing across a hierarchy does not
  apply.

## Releases

The releases are listed below. A clean checkout of each commit builds
that release; releases 1.2 and 1.3 are described in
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
`.ci/run` checks the tools and runs `make ci` (about 12 minutes), `make signoff`
rebuilds the block from the RTL to GDS, writes the hand-off views, runs
the sign-off command and the own checks (about 40 minutes), and `make
views` alone writes the hand-off views of a routed build. Figures of a run
are compared with runs/signoff.csv unless `SIGNOFF_FLAGS=--record` writes
them anew.

`make ci` runs the sign-off command's lock, design, bench, mutant and
coverage checks, synthesis, the reset crossing check, placement, the
placement checks (constraints that match nothing, unconstrained endpoints,
illegal macros, open supplies), the floorplan and scan target check, the
scan shift and reset state checks, the equivalence proof of the placed
netlist and the early sign-off on the placed DEF, and closes with a line
`N passed, N failed`.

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
| `make spare-sites`  | the spare places of flow/spare_sites.tsv, from a search on the global placement |
| `make layout-spare-map` | picture of the spare groups over the routed block |
| `make pictures-commit` | the routed block and the spare map, written to runs/route_final.png and doc/spare_map.png |
| `make layer-check`  | a revision's GDS against its base outside the revision layers (`LAYER_BASE`, `LAYER_REVISION` or `LAYER_CASE`) |
| `make closure-margin-check` | the hold margin table against the measured movement (`CLOSURE_HOLD_MARGINS` for a bad table) |
| `make closure`      | RC correlation, stage margins and clock figures                  |
| `scripts/power/breakdown.py DIR` | power by class, clock tree and register group from a sign-off output folder |
| `make eco-cases`    | the metal revision stage's change step and splice, each on a bad input |
| `make eco-final ECO_NAME=NAME` | a metal revision from eco/NAME.patch and eco/NAME.tcl on the routed base (doc/handoff.rst, Section 3) |
| `make signoff`      | the whole build to GDS, the sign-off command and the own checks  |

build/ is a scratch folder and is never committed. Every stage restarts
when the content of its inputs changes.
