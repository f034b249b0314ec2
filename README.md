# Gubbio-ZSU

Gubbio-ZSU is the zero-suppression block of a 32-channel TPC front-end
ASIC on sky130hd. It takes a 32-pad row segment at 10 MS/s and 10 bits per
sample, four samples per 80 MHz core_clk cycle, and forwards only the
samples of clusters and their halo as packed bursts on a 32-bit valid/ready
stream. It holds 39,687 synthesized standard cells and seven SRAM macros
on a 1632.76 x 1956.64 um die, and is implemented flat as one level,
`gubbio_zsu`.

![Routed layout](runs/route_final.png)

The picture is the routed block of release 1.0 (commit 91dc8e2), drawn by
`make layout-pictures` and scaled down for this page.

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), its
integration in [doc/integration.rst](doc/integration.rst), and the plan's
review findings in [doc/design_review.rst](doc/design_review.rst). The run
records are in [runs/](runs/runs.rst), and the hand-off list in
[doc/handoff.rst](doc/handoff.rst).

## Status

The sign-off command passes: `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit 91dc8e2 rebuilt the block from the RTL to GDS,
and the command closed with `SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record` ([runs/signoff_closure.rst](runs/signoff_closure.rst)). One of the project's
own checks misses its target: the RC correlation of the global-route
estimate, after four attempts, stands in [signoff/pending](signoff/pending).
The block is therefore **not signed off** against that target; every
other own check passed in the same run. The hand-off and the release
went on from that run's database (Release 1.0 below).

## Targets and results

The results below come from `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit 91dc8e2 (figures in runs/signoff.csv, the
sign-off command's report and [runs/signoff_closure.rst](runs/signoff_closure.rst)), and the CI figure from `.ci/run`
on a clean clone of the same commit. Later commits change only documents
and run records.

| Target | Specification | Result |
|---|---|---|
| core_clk at ss 1.60 V 100 C | 80 MHz, 0.4 ns setup uncertainty, 5% OCV | setup slack +0.648 ns (func) |
| hold | 50 ps uncertainty, also at ff | +0.098 ns at ff, every mode |
| cfg_clk, test modes | 40 MHz asynchronous; 25 MHz test clock | crossings PASS; capture and shift setup +4.217 ns |
| scan_en | 10 ns of the 40 ns test clock, setup and hold | timed in capture mode, inside the slacks above |
| port budgets, drivers, loads | as the specification's port table | sdc and constrained PASS |
| clocks | built tree, 150 ps pin slew, port registers near the mean | 133 ps; port skew 0.215 ns (bar 0.5) |
| full scan and clock gating | every flop on 16 chains | 13,762 flops, chains 906/907 and 158; 32 clock gates; shift simulation PASS |
| outline | the frozen 1632.76 x 1956.64 um (goal on die area) | 3,194,724 um², goals PASS; 46.8% starting utilization |
| floorplan targets | own check of the floorplan and scan targets | PASS; 124 of 124 SRAM address drivers within 30 um |
| layers | signals li1 to met4, met5 straps at the chip pitch | met1 to met4 only; met5 straps at 180 um |
| static IR drop | 2% per rail, SRAMs at 5 mW | 0.19% (3.4 mV) |
| RC estimate | median within 5%, 90% within 15% (nets over 100 um) | **7.6% and 19.9%, missed** |
| global route | no overflow before detailed routing | 0 tracks over the adjusted capacity |
| global route to sign-off | WNS within 0.25 ns | 0.157 ns at ss, 0.105 ns at ff |
| stage margins | no endpoint that meets its stage's margin fails | PASS |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS PASS, 0 antennas, 0 router violations |
| size | about 37,000 cells (ceiling 74,000) | 39,687 synthesized at TAIL_STAGES = 2 |
| throughput | occupancy at least 70%, nothing lost | 70.59%, 0 lost samples |
| descriptor latency | queued within 8 cycles of the last sample | 4 cycles, truncated bursts included (assertion in the arbiter) |
| raw bus | exactly two cycles | checked in every bench run |
| bench, coverage, mutants | 12 runs in 40 s; 90% lines and branches; 85% and 70% caught | PASS (21.9 s of simulation); 99.9% and 97.9%; 28/30 and 19/20; keep unit 18/20 (own check) |
| hand-off views | abstract and models that a top can read | integration check and model check PASS at slow and fast |
| power | workload activity | 134.9 mW at typical (SRAMs from typical views, an estimate) |
| CI | under 180 minutes, aim at 20 | 11 passed, 0 failed in 23 minutes |

## Closed and open

Closed: every check of the sign-off command on the clean build; the
bench's twelve runs in the simulator and in Verilator, with mutants and
coverage; equivalence of the synthesized and placed netlists; the scan
shift, reset state and reset crossing checks; the keep unit's mutant
check; the stage margins and clock figures; the integration and timing
model checks of the hand-off views; all findings of the first and second
design reviews; and the four cases of the closure review
([doc/design_review.rst](doc/design_review.rst), Section 5). The
configuration port now keeps running through a core reset: config_ready
changes only at cfg_clk edges, and the words that a core reset may lose
are bounded in the specification (CR-1). scan_en is timed in capture mode
(CR-4). The global route ends with no overflow (DR-9), and a pocket below
the SRAM pins on a macro's lower edge keeps every address driver within
30 um of its pin.

Open, with reasons:

- RC correlation: the global route's capacitance estimate lies 7.6%
  (median) and 19.9% (90th percentile) from OpenRCX, against 5% and 15%,
  after four attempts (platform values, values fitted per layer, those
  values adopted by the flow, and a split of the error into length and
  unit). The larger part is length: the estimate lengthens each global
  route by the gcell usage along it (1.11 to 1.34 times the guides),
  while the detailed routes follow the guides (0.98). Listed in
  [signoff/pending](signoff/pending), with
  [runs/rc_correlation_split.rst](runs/rc_correlation_split.rst).
- Mutants: two of the whole design survive with a cycle argument that no
  port sees them (a tail coefficient's active copy and the bank write
  enable never reset), and one in control logic (u_ring0's write select
  stuck active, seen only with scan_en high); runs/bench_exact.rst. No
  mutant is drawn inside the keep unit by the sign-off command: its
  flattened reading of a part-select store differs from the RTL
  (tests/cases/flat_select.v, `make flat-select-case`, a 'tool:' reason
  in the configuration). `make keep-mutants` stands in and catches 18 of
  20; the two survivors change nothing at the ports
  ([runs/mutants_keep.rst](runs/mutants_keep.rst)).
- Bench: FRAMING saturation is not driven; with the 2^17 bin wrap it
  took the runs to 37.1 s of the 40 s budget on a loaded machine, and it
  was taken out again. A per-channel write's exact-slot check accepts the
  slot after, which the interface leaves free.
- In test mode, cfg_rst_n must span a rising core_clk edge and test_mode
  may change only under core reset; a core reset pulse between edges
  lets a bus cycle in flight act after it. These are stated rules of the
  specification, not checked by sign-off.
- SRAM timing, power and IR figures rest on the kit's typical-only views
  and are estimates. The sign-off DRC did not check density.
- The block is one level, so flat timing across a hierarchy does not
  apply.

## Release 1.0

Release 1.0 is commit 91dc8e2. On a clean clone with an empty build
folder and an empty HOME, as a new user would start, `.ci/run` passed 11
steps of 11 in 23 minutes, and `make signoff SIGNOFF_FLAGS=--record`
(which also runs `make views`) closed with `SIGNOFF PASS gubbio_zsu: 30
passed`, with ten of the eleven own checks passing and the RC correlation
missed. `signoff run signoff/gubbio_zsu.toml --release` on that build
closed with `SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults`. Both verdicts are recorded in
[runs/release_1_0.rst](runs/release_1_0.rst), the release note is
[doc/release_notes.rst](doc/release_notes.rst), and the deliverables are
listed in [doc/handoff.rst](doc/handoff.rst).

Closed for the release: every check of the sign-off command, the hand-off
views with their integration and model checks, and the closure review's
items but the RC correlation. Open: the RC correlation target, and the
limitations that the release note lists.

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
`.ci/run` checks the tools and runs `make ci` (about 20 minutes), `make
signoff` rebuilds the block from the RTL to GDS, writes the hand-off
views and runs the sign-off command and the own checks (about 55
minutes), and `make views` alone writes the hand-off views of a routed
build. Figures of a run are compared with runs/signoff.csv unless
`SIGNOFF_FLAGS=--record` writes them anew.

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the keep unit's mutant check, synthesis, the reset crossing
check, placement, the placement
checks (constraints that match nothing, unconstrained endpoints, illegal
macros, open supplies), the floorplan and scan target check, the scan
shift and reset state checks,
the equivalence proof of the placed netlist and the early sign-off on the
placed DEF, and closes with a line `N passed, N failed`.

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
| `make keep-mutants` | one-line edits of the keep unit (`KEEP_MUTANTS`), each run on the testbench |
| `make flat-select-case` | the part-select store as written and flattened, in Verilator |
| `make closure`      | RC correlation, stage margins and clock figures                  |
| `make signoff`      | the whole build to GDS, the sign-off command and the own checks  |

build/ is a scratch folder and is never committed. Every stage restarts
when the content of its inputs changes.
