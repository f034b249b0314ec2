# Gubbio-ZSU

Gubbio-ZSU is the zero-suppression block of a 32-channel TPC front-end
ASIC on sky130hd. It takes a 32-pad row segment at 10 MS/s and 10 bits per
sample, four samples per 80 MHz core_clk cycle, and forwards only the
samples of clusters and their halo as packed bursts on a 32-bit valid/ready
stream. It holds about 40,000 standard cells and seven SRAM macros, and is
implemented flat as one level, `gubbio_zsu`.

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
plan's review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. See "Closed and open" below.

## Targets and results

(filled in from the runs)

## Closed and open

(filled in from the runs)

## Layout

(picture)

## Use

The tools the project needs are the sign-off command `signoff`, the sky130A
kit with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`,
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
the team's synthesis, layout, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) lists with the step each one runs.

The test command, which CI runs, is:

    make ci

Other targets:

| Target        | Result                                                     |
|---------------|------------------------------------------------------------|
| `make synth`  | synthesized netlist in build/synth/                        |
| `make place`  | floorplan, power grid, scan, placement in build/layout/    |
| `make equiv`  | equivalence of the placed netlist against the RTL          |
| `make layout-final` | routed and repaired DEF and GDS in build/layout/final/ |
| `make views`  | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC in build/views/ |
| `make signoff`| the whole flow from a clean checkout, then the sign-off    |

build/ is a scratch folder and is never committed.
