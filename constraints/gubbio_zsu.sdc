# ===========================================================================
# gubbio_zsu.sdc : layout constraints, test controls left free
# ===========================================================================

# The functional constraints with scan_en and test_mode left free, so that
# placement, tree and repair also see the shift and bypass paths, at the
# functional clock. Sign-off holds test_mode by case analysis in every mode
# and scan_en in all but capture.

# The set is found beside this file, or under the project root where the
# flow has copied this file alone.
set constraints_dir [file dirname [info script]]
if {![file exists $constraints_dir/gubbio_zsu_func.sdc]} {
    set constraints_dir constraints
}
source $constraints_dir/gubbio_zsu_func.sdc

# ---------------------------------------------------------------------------
# Test controls (west)
# ---------------------------------------------------------------------------

# Case analysis of the functional mode is taken back.
unset_case_analysis [get_ports {scan_en test_mode}]

# Both controls get the test modes' quarter of the period, as the scan
# ports do. scan_en is timed against core_clk alone, as in capture mode.
# test_mode reaches both domains through the reset synchronizer bypass.
set_input_delay {*}$core_edge -max $core_scan_budget [get_ports {scan_en test_mode}] -add_delay
set_input_delay {*}$core_edge -min 0.00              [get_ports {scan_en test_mode}] -add_delay
set_input_delay {*}$cfg_edge  -max $cfg_scan_budget  [get_ports test_mode] -add_delay
set_input_delay {*}$cfg_edge  -min 0.00              [get_ports test_mode] -add_delay

# Neither control's hold is repaired here. Every sign-off mode holds
# test_mode by case analysis, and its budget against each clock reaches
# registers of the other domain, which would ask nanoseconds of delay on
# every bypass. scan_en's hold is timed by sign-off in capture mode, and is
# met there by the delay of its own two-level tree (flow/scan_stitch.tcl).
# Repaired here, it took 1,650 hold buffers on the release 1.0 layout and
# 1,327 with missed endpoints alone, since the estimates before routing
# read it far lower than the extraction does (runs/power_gating.rst).
set_false_path -hold -from [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# In the test modes the reset synchronizers are bypassed and the tester may
# release a reset right at the clock edge, so removal is repaired here too.
unset_path_exceptions -hold -from [get_ports {core_rst_n cfg_rst_n}]

# With test_mode free, cfg_rst_n reaches the FIFO words through the
# synchronizer bypass, which sign-off times only in the test modes, at
# 40 ns. At the functional period here it would only lengthen the reset
# buffering. A configuration reset clears both FIFO pointers, so a word
# that it catches half written is never read.
set_false_path -from [get_ports cfg_rst_n] -to [get_cells u_config.u_fifo.storage*]
