# ===========================================================================
# gubbio_zsu_func.sdc : functional mode constraints
# ===========================================================================

# The set is found beside this file, or under the project root where the
# flow has copied this file alone.
set constraints_dir [file dirname [info script]]
if {![file exists $constraints_dir/gubbio_zsu_common.sdc]} {
    set constraints_dir constraints
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# A core_period set beforehand is kept, so that the same constraints can
# be timed for another speed grade. The port budgets below stay in
# nanoseconds, since the ADC array and the link block do not scale with
# core_clk.
if {![info exists core_period]} {
    set core_period 12.5
}
set cfg_period 25.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $constraints_dir/gubbio_zsu_common.sdc

# ---------------------------------------------------------------------------
# Configuration FIFO crossing
# ---------------------------------------------------------------------------

# In functional operation the two clocks are unrelated, so hold does not
# apply across the crossing. The test modes clock both from one tester
# edge and time it.
set_false_path -hold -from $fifo_write_gray -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words      -to [get_clocks core_clk]
set_false_path -hold -from $fifo_read_gray  -to [get_clocks cfg_clk]
set_false_path -hold -from $link_up_flag    -to [get_clocks cfg_clk]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge  [at_mean_arrival cfg_clk]

# ---------------------------------------------------------------------------
# core_clk: samples and raw bus in (south)
# ---------------------------------------------------------------------------

set samples [get_ports {adc_data[*] adc_valid adc_first}]
set_input_delay {*}$core_edge -max 5.00 $samples
set_input_delay {*}$core_edge -min 0.00 $samples

set raw_in [get_ports {raw_in_data[*] raw_in_valid}]
set_input_delay {*}$core_edge -max 6.25 $raw_in
set_input_delay {*}$core_edge -min 0.00 $raw_in

# ---------------------------------------------------------------------------
# core_clk: output stream and raw bus out (north)
# ---------------------------------------------------------------------------

set stream_out [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core_edge -max 5.60 $stream_out
set_output_delay {*}$core_edge -min 0.00 $stream_out

set_input_delay {*}$core_edge -max 5.60 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0.00 [get_ports out_ready]

set raw_out [get_ports {raw_out_data[*] raw_out_valid}]
set_output_delay {*}$core_edge -max 6.25 $raw_out
set_output_delay {*}$core_edge -min 0.00 $raw_out

# ---------------------------------------------------------------------------
# cfg_clk: configuration stream (west)
# ---------------------------------------------------------------------------

set config_in [get_ports {config_data[*] config_valid}]
set_input_delay {*}$cfg_edge -max 10.00 $config_in
set_input_delay {*}$cfg_edge -min 0.00  $config_in

set_output_delay {*}$cfg_edge -max 10.00 [get_ports config_ready]
set_output_delay {*}$cfg_edge -min 0.00  [get_ports config_ready]

# ---------------------------------------------------------------------------
# Scan ports (west)
# ---------------------------------------------------------------------------

# The chains are idle in this mode. Their ports keep the test modes'
# share of the period, a quarter each way, so that they stay timed.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.25 * $core_period}]
set cfg_scan_budget  [expr {0.25 * $cfg_period}]

set_input_delay  {*}$core_edge -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay  {*}$core_edge -min 0.00              [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0.00              [get_ports $core_scan_out]

set_input_delay  {*}$cfg_edge  -max $cfg_scan_budget  [get_ports {scan_in[15]}]
set_input_delay  {*}$cfg_edge  -min 0.00              [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_edge  -max $cfg_scan_budget  [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_edge  -min 0.00              [get_ports {scan_out[15]}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set_input_delay {*}$core_edge 0.00 [get_ports core_rst_n]
set_input_delay {*}$cfg_edge  0.00 [get_ports cfg_rst_n]

# Both resets are asserted asynchronously and released through
# zsu_reset_sync. Assertion must reach every reset synchronizer within one
# core period, and the release is retimed there, so hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
