# ===========================================================================
# top.sdc : constraints of the integration top
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# core_clk runs at the period of the grade being timed
create_clock -name core_clk -period $::env(INTEGRATION_CORE_PERIOD) [get_ports core_clk]
create_clock -name cfg_clk  -period 25.0 [get_ports cfg_clk]

set setup_uncertainty 0.40
set hold_uncertainty  0.05
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# The chip's tree is not built here, and the clocks stay ideal. The timer
# then takes the block's own tree out of the model's arcs, the shortest
# or longest as the check needs, so the top's flops and the block's port
# registers share the ideal edge, as a balanced chip tree would clock
# them. The port budgets count from that edge too.

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

set_case_analysis 0 [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

# The models' clock-to-output arcs carry no derate, so the chip's apply
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Each reset flop releases its own domain's reset and reaches the other
# clock's synchronizers inside the block, which bounds them by one core
# period without hold. The models turn that bound into setup arcs that
# gain up to 2.3 ns at slow (Gubbio-ZSU Integration Notes, Section 8.4),
# so the top keeps the period less 2.3 ns (10.2 ns at 80 MHz).
set reset_flops [get_cells {drive_core_rst_n drive_cfg_rst_n}]
set_max_delay [expr {$::env(INTEGRATION_CORE_PERIOD) - 2.3}] -ignore_clock_latency -from $reset_flops
set_false_path -hold -from $reset_flops
