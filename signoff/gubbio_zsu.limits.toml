# Gubbio-ZSU sign-off limits, from the specification's targets

kind = "block"
kit  = "sky130hd"

# planned size ceiling, twice the 37,000-cell estimate
cells = 74000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# each SRAM taken at 5 mW for power and IR drop
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "*"
modes          = ["capture", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.4]

# port budgets in functional mode
[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name     = "raw_in_*"
modes    = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name      = "raw_out_*"
modes     = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name      = "config_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads in every mode
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# sustained workload: full rate holds at 70% occupancy with nothing lost
[[goal]]
figure = "bench_occupancy_pct"
min    = 70.0

[[goal]]
figure = "bench_lost_samples"
max    = 0

# frozen outline: 1632.76 x 1956.64 um, from 46% starting utilization at 1.2 : 1
[[goal]]
figure = "die_area_um2"
min    = 3194000
max    = 3195500
