# Gubbio-ZSU

Gubbio-ZSU is the zero-suppression block of a 32-channel TPC front-end
ASIC on sky130hd. It takes a 32-pad row segment at 10 MS/s and 10 bits per
sample, four samples per 80 MHz core_clk cycle, and forwards only the
samples of clusters and their halo as packed bursts on a 32-bit valid/ready
stream. It holds 35,244 synthesized standard cells, 284 of them clock
gates, and seven SRAM macros on a 1632.76 x 1956.64 um die, and is
implemented flat as one level, `gubbio_zsu`.

![Routed layout](runs/route_final.png)

The picture is the routed block of release 1.1 (commit f6a5baf), drawn by
`make layout-pictures` and scaled down for this page.

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), its
integration in [doc/integration.rst](doc/integration.rst), and the plan's
review findings in [doc/design_review.rst](doc/design_review.rst). The run
records are in [runs/](runs/runs.rst), and the hand-off list in
[doc/handoff.rst](doc/handoff.rst).

## Status

The sign-off command passes: `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit f6a5baf rebuilt the block from the RTL to GDS,
and the command closed with `SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record`
([runs/release_1_1.rst](runs/release_1_1.rst)). Of the project's own checks in the same run, ten passed and one failed: the RC correlation of the global-route estimate misses its target, as in release 1.0. The
block is therefore **not signed off** against the RC correlation target,
which stands in [signoff/pending](signoff/pending). Release 1.1 went on
from that run's database (Release 1.1 below).

## Targets and results

The results below come from `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit f6a5baf (figures in runs/signoff.csv, the
sign-off command's report and [runs/release_1_1.rst](runs/release_1_1.rst)),
and the CI figure from `.ci/run` on a clean clone of the same commit.
Later commits change only documents and run records.

| Target | Specification | Result |
|---|---|---|
| core_clk at ss 1.60 V 100 C | 80 MHz, 0.4 ns setup uncertainty, 5% OCV | setup slack +0.889 ns (func) |
| hold | 50 ps uncertainty, also at ff | +0.047 ns at ff, every mode |
| cfg_clk, test modes | 40 MHz asynchronous; 25 MHz test clock | crossings PASS; capture and shift setup +5.216 ns |
| scan_en | 10 ns of the 40 ns test clock, setup and hold | timed in capture mode, inside the slacks above |
| port budgets, drivers, loads | as the specification's port table | sdc and constrained PASS |
| clocks | built tree, 150 ps pin slew, port registers near the mean | 131 ps; port skew 0.274 ns (bar 0.5) |
| full scan and clock gating | every flop on 16 chains | 13,762 flops, chains 906/907 and 158; 284 clock gates; shift simulation PASS |
| outline | the frozen 1632.76 x 1956.64 um (goal on die area) | 3,194,724 um², goals PASS; 44.5% starting utilization on the frozen outline (46% sized it) |
| floorplan targets | own check of the floorplan and scan targets | PASS; 124 of 124 SRAM address drivers within 30 um |
| layers | signals li1 to met4, met5 straps at the chip pitch | met1 to met4 only; met5 straps at 180 um |
| static IR drop | 2% per rail, SRAMs at 5 mW | 0.19% (3.4 mV) |
| standard-cell power | at least 20% below release 1.0 (at most 56.1 mW) | 52.48 mW, 25.2% below 70.18 mW |
| cell area | no larger than release 1.0 (716,702 um²) | 665,145 um² |
| hold buffers | counted before and after, with their cause | 378, on missed endpoints only (3,750 at 1.0, mostly padding at global route) |
| RC estimate | median within 5%, 90% within 15% (nets over 100 um) | **7.4% and 21.0%, missed** |
| global route | no overflow before detailed routing | 0 tracks over the adjusted capacity |
| global route to sign-off | WNS within 0.25 ns | 0.004 ns at ss, 0.203 ns at ff |
| stage margins | no endpoint that meets its stage's margin fails | PASS; the 0.05 ns hold margins lie under the measured 0.11 and 0.13 ns (noted in runs/release_1_1.rst) |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS PASS, 0 antennas, 0 router violations |
| size | about 37,000 cells (ceiling 74,000) | 35,244 synthesized at TAIL_STAGES = 2 |
| throughput | occupancy at least 70%, nothing lost | 70.59%, 0 lost samples |
| descriptor latency | queued within 8 cycles of the last sample | checked by the assertion in the arbiter in every run |
| raw bus | exactly two cycles | checked in every bench run |
| bench, coverage, mutants | 12 runs in 40 s; 90% lines and branches; 85% and 70% caught | **bench PASS, but 60.3 s of simulation against 40 s, missed** (22.4 s for 1.0's RTL); 99.9% and 97.8%; 28/30 and 20/20; keep unit 18/20 (own check) |
| hand-off views | abstract and models that a top can read | integration check and model check PASS at slow and fast |
| power | workload activity, typical corner | 117.18 mW = standard cells 52.48 + SRAMs at their Liberty power 29.70 + 35.00 that the command adds for the specification's 5 mW per SRAM (SRAM figures are estimates) |
| CI | under 180 minutes, aim at 20 | 11 passed, 0 failed in 28 minutes, beside two other sign-off runs |

## Closed and open

Closed for release 1.1: standard-cell power 52.48 mW against 70.18 mW at
release 1.0 (25.2% less), from clock gates on the register groups that
hold in most cycles, hold repair only where it is missed (3,750 hold
buffers to 378) and wider clock leaves
([runs/power_breakdown.rst](runs/power_breakdown.rst),
[runs/power_gating.rst](runs/power_gating.rst)); cell area 665,145 um²
against 716,702 um²; every check of the sign-off command on the clean
build; the bench's twelve runs in the simulator and in Verilator, with
mutants and coverage; equivalence of the synthesized and placed netlists;
the scan shift, reset state and reset crossing checks; the keep unit's
mutant check; the floorplan and scan targets; the integration and timing
model checks of the hand-off views.

Open, with reasons:

- RC correlation: the global route's capacitance estimate lies 7.4%
  (median) and 21.0% (90th percentile) from OpenRCX on the 1.1 build,
  against 5% and 15%, after four attempts in release 1.0 (platform
  values, values fitted per layer, those values adopted by the flow, and
  a split of the error into length and unit). The larger part is length:
  the estimate lengthens each global route by the gcell usage along it,
  while the detailed routes follow the guides. Listed in
  [signoff/pending](signoff/pending), with
  [runs/rc_correlation_split.rst](runs/rc_correlation_split.rst).
- Bench run time: the twelve runs took 60.3 s together in the sign-off
  command's simulator, alone on an idle machine, against the plan's
  40 s. Release 1.0's RTL took 22.4 s there in the same hour. The 252 new
  clock gates cause it, since each is a latch with a clock of its own in
  the two-state simulator. The bench is locked and the gates are the power
  recovery itself, so the miss stands. The command notes that gatesim and
  mutants run slower, and both passed.
- The floorplan check's starting utilization is held to at most 47% on
  the frozen outline (the outline was sized at 46%); the gated netlist
  measures 44.5%, under the 46% of the requirements, because the outline
  stays frozen while the enable multiplexers went (specification 14.1).
- Mutants: two of the whole design survive with a cycle argument that no
  port sees them (a tail coefficient's active copy and the bank write
  enable never reset; runs/bench_exact.rst). No mutant is drawn inside the
  keep unit by the sign-off command: its flattened reading of a
  part-select store differs from the RTL (tests/cases/flat_select.v,
  `make flat-select-case`, a 'tool:' reason in the configuration), which
  version 1.6d of the command still shows. `make keep-mutants` stands in
  and catches 18 of 20; the two survivors change nothing at the ports
  ([runs/mutants_keep.rst](runs/mutants_keep.rst)).
- Bench: FRAMING saturation is not driven. The bench is locked for
  release 1.1, so no result that it cannot show was added.
- In test mode, cfg_rst_n must span a rising core_clk edge and test_mode
  may change only under core reset; a core reset pulse between edges
  lets a bus cycle in flight act after it. These are stated rules of the
  specification, not checked by sign-off.
- The hold margins of 0.05 ns at the tree stage and global route lie
  under the margin table's measured 0.11 and 0.13 ns, which endpoints far
  above the margin set. No endpoint that met them failed at sign-off, and
  the routed block's repair round, at 0.05 ns against a measured 0.046 ns
  from its extraction to sign-off, is the last guard.
- scan_en's hold at the SCE pins is left to sign-off, and is held by two
  kept delay cells at the root of its tree (runs/power_gating.rst).
- SRAM timing, power and IR figures rest on the kit's typical-only views
  and are estimates. The sign-off DRC did not check density.
- The block is one level, so flat timing across a hierarchy does not
  apply.

## Release 1.1

Release 1.1 is commit f6a5baf (tag release-1.1). It keeps the function,
the locked bench, the clock, the port budgets and the frozen outline of
release 1.0, and takes standard-cell power and area out at their causes.
On a clean clone with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` closed with `SIGNOFF PASS gubbio_zsu: 30 passed`,
and `signoff run signoff/gubbio_zsu.toml --release` on that build closed
with `SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults`. Both verdicts and a table against release 1.0 are in
[runs/release_1_1.rst](runs/release_1_1.rst), and the release note is
[doc/release_notes.rst](doc/release_notes.rst).

The releases are listed below. A clean checkout of either commit builds
that release.

| Release | Commit | Standard-cell power | Cell area | Setup / hold | Record |
|---|---|---|---|---|---|
| 1.0 | 91dc8e2 | 70.18 mW | 716,702 um² | +0.648 / +0.098 ns | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | f6a5baf | 52.48 mW | 665,145 um² | +0.889 / +0.047 ns | [runs/release_1_1.rst](runs/release_1_1.rst) |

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
views and runs the sign-off command and the own checks (about 70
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
| `scripts/power/breakdown.py DIR` | power by class, clock tree and register group from a sign-off output folder |
| `make signoff`      | the whole build to GDS, the sign-off command and the own checks  |

build/ is a scratch folder and is never committed. Every stage restarts
when the content of its inputs changes.
