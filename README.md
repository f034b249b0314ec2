# Gubbio-ZSU

Gubbio-ZSU is the zero-suppression block of a 32-channel TPC front-end
ASIC on sky130hd. It takes a 32-pad row segment at 10 MS/s and 10 bits per
sample, four samples per 80 MHz core_clk cycle, and forwards only the
samples of clusters and their halo as packed bursts on a 32-bit valid/ready
stream. It holds 39,186 synthesized standard cells and seven SRAM macros
on a 1632.76 x 1956.64 um die, and is implemented flat as one level,
`gubbio_zsu`.

![Routed layout](runs/route_final.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), its
integration in [doc/integration.rst](doc/integration.rst), and the plan's
review findings in [doc/design_review.rst](doc/design_review.rst). The run
records are in [runs/](runs/runs.rst).

## Status

The block is **signed off**: `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit 3959532 rebuilt it from the RTL to GDS and the
sign-off command closed with `SIGNOFF PASS gubbio_zsu: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`
([runs/signoff_review.rst](runs/signoff_review.rst)). Of the project's own
checks in that run, six passed, and the RC correlation is missed and
stands in [signoff/pending](signoff/pending). The RTL was changed after
its freeze for three cases of a second design review, at the frozen
outline ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

## Targets and results

The results below come from `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit 3959532 (figures in runs/signoff.csv, the
sign-off command's report and runs/signoff_review.rst), and the CI figure
from `make ci` on a clean checkout of the same commit. Later commits change
only documents and run records.

| Target | Specification | Result |
|---|---|---|
| core_clk at ss 1.60 V 100 C | 80 MHz, 0.4 ns setup uncertainty, 5% OCV | setup slack +1.068 ns (func) |
| hold | 50 ps uncertainty, also at ff | hold slack +0.102 ns at ff, every mode |
| cfg_clk, scan shift | 40 MHz asynchronous; 25 MHz shift | crossings PASS; shift slack +5.909 ns |
| port budgets, drivers, loads | as the specification's port table | sdc and constrained PASS |
| clocks | built tree, 150 ps pin slew, port registers near the mean | 123 ps; port skew 0.209 ns at ss (bar 0.5) |
| full scan and clock gating | every flop on 16 chains | 13,756 flops, chains 906/907 and 160; 32 clock gates; shift simulation PASS |
| outline | rectangle 1.2 tall to 1 wide, 46% starting utilization | 1632.76 x 1956.64 um, 1.199, 46.9% |
| layers | signals li1 to met4, met5 straps at the chip pitch | met1 to met4 only; met5 straps at 180 um |
| static IR drop | 2% per rail, SRAMs at 5 mW | 0.19% (3.4 mV) |
| RC estimate | median within 5%, 90% within 15% (nets over 100 um) | **7.6% and 19.6%, missed** |
| global route to sign-off | WNS within 0.25 ns | 0.093 ns at ss, 0.158 ns at ff |
| stage margins | no endpoint that meets its stage's margin fails | PASS (table in runs/signoff_review.rst) |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS PASS, 0 antennas, 0 router violations |
| size | about 37,000 cells (ceiling 74,000) | 39,186 synthesized at TAIL_STAGES = 2 |
| throughput | occupancy at least 70%, nothing lost | 70.59%, 0 lost samples |
| descriptor latency | queued within 8 cycles of the last sample | 4 cycles, truncated bursts included (assertion in the arbiter) |
| raw bus | exactly two cycles | checked in every bench run |
| bench, coverage, mutants | 12 runs; 90% lines and branches; 85% and 75% caught | PASS (28 s of simulation); 99.9% and 97.6%; 26/30 and 19/20 |
| power | workload activity | 133.4 mW at typical (SRAMs from typical views, an estimate) |
| CI | under 180 minutes, aim at 20 | 10 passed, 0 failed in about 14 minutes |

## Closed and open

Closed: every sign-off check on the clean build, the bench and its twelve
runs in the simulator and in Verilator, mutants and coverage, equivalence of
the synthesized and placed netlists, the scan shift, reset state and reset
crossing checks, the floorplan and scan targets, the stage margins and
clock figures, all ten findings of the first design review but DR-9, and
the six cases of the second, three of which were fixed in the RTL
([doc/design_review.rst](doc/design_review.rst)).

Open, with reasons:

- RC correlation: the flow's global-route capacitance estimate lies 7.6%
  (median) and 19.6% (90th percentile) from OpenRCX, against 5% and 15%.
  This is the third attempt: the platform's values gave 9.5% and 26.3%,
  and the flow now reads the per-layer values fitted to the previous
  layout (flow/layer_rc.tcl). A refit on the new layout gives 7.5% and
  20.0%, so the rest is the difference between global and detailed routes
  net by net, which per-layer values cannot absorb. Listed in
  signoff/pending.
- Global routing ends 3 tracks over its adjusted capacity (none over the
  real capacity) before detailed routing, which then ends clean; the flow
  rule asks for none (DR-9).
- config_ready is cleared asynchronously when core_rst_n is asserted, as
  the port rule asks. A core reset in the cfg_clk cycle in which the
  decoder offers a word can leave the decoder and the receiver's packet
  tracker in disagreement, so the integration notes ask for core_rst_n
  while the configuration stream is idle. Found by reasoning; no
  simulation without delays can show it.
- Four mutants survive, each a register whose reset or clear is removed
  where the value is rewritten before any port can see it (listed in
  runs/signoff_review.rst). No port-level test was found for them.
- No mutant is drawn inside the keep unit by the sign-off command. Its
  flattened Verilog writes stored_keep through a part-select read at a
  negative offset, which Verilator takes from offset zero, so every run
  fails there with no mutant (tests/cases/flat_select.v,
  `make flat-select-case`; runs/mutants_keep.rst). `make keep-mutants`
  stands in: 17 of 20 one-line edits of the unit are caught, and three
  survive (a reset value, an enable and the pad ages after reset).
- Not tested by the bench: saturation of FRAMING (65,535 errors at ten
  cycles each would add about 10 s of simulation to the 23 s that the runs
  take with the bin wrap, close to the 40 s budget) and test_mode in
  capture. The model takes a CTRL write to
  reach the ADC capture 7 to 10 core_clk cycles after the bench sees it, a
  window that the specification does not state. Per-channel writes to
  streaming channels are accepted from the next valid slot after a gap of
  a few bins around the write, so a write applied one slot late early in
  that gap would pass.
- At TAIL_STAGES = 3 (not the default), random seed 6 of the previous
  stimulus stopped on a model decision left open by an age counted across
  realignment; the stimulus has changed since, and that case was not
  traced.
- The configuration-reset fix rests on a static check and on the cycle
  argument in the parser; the simulation has no delays, so it cannot show a
  register written partly.
- SRAM timing, power and IR figures rest on the kit's typical-only views
  and are estimates. The sign-off DRC did not check density.
- The block is one level, so flat timing across a hierarchy does not
  apply.

## Use

The project needs the sign-off command `signoff`, the sky130A kit with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`,
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
KLayout and the team's synthesis, layout, simulation and equivalence
tools, which [tools/README.rst](tools/README.rst) lists with the step that
each one runs.

The test command, which CI runs, is:

    make ci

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
| `make reset-crossing-check` | registers that cfg_rst_n clears or reaches, on a netlist |
| `make keep-mutants` | one-line edits of the keep unit (`KEEP_MUTANTS`), each run on the testbench |
| `make flat-select-case` | the part-select store as written and flattened, in Verilator |
| `make closure`      | RC correlation, stage margins and clock figures                  |
| `make signoff`      | the whole build to GDS, the sign-off command and the own checks  |

build/ is a scratch folder and is never committed. Every stage restarts
when the content of its inputs changes.
