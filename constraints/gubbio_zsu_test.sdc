# ===========================================================================
# gubbio_zsu_test.sdc : clocks and port budgets of the test modes
# ===========================================================================

# Sourced by the capture and shift files after their case analysis.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester drives both clocks at 25 MHz, taken to be in phase.
set test_period 40.0

# The crossing bounds of the common file stay those of the functional
# core_clk period, which a grade may set beforehand as in functional mode.
if {![info exists core_period]} {
    set core_period 12.5
}

create_clock -name core_clk -period $test_period [get_ports core_clk]
create_clock -name cfg_clk  -period $test_period [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $constraints_dir/gubbio_zsu_common.sdc

# Every port has 10 ns of the test period outside, counted from the mean
# clock arrival, and may change right at the edge.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge  [at_mean_arrival cfg_clk]

# ---------------------------------------------------------------------------
# core_clk ports
# ---------------------------------------------------------------------------

# scan_en reaches both domains but is one tester signal, so it is timed
# against core_clk alone. The core_clk flip-flops are clocked after the
# cfg_clk ones, so hold binds there, and the cfg_clk flip-flops are held
# to the same window.
set core_inputs  {adc_data[*] adc_valid adc_first raw_in_data[*] raw_in_valid out_ready core_rst_n scan_en}
set core_outputs {out_data[*] out_valid raw_out_data[*] raw_out_valid}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$core_edge -max 10.00 [get_ports $core_inputs]
set_input_delay  {*}$core_edge -min 0.00  [get_ports $core_inputs]
set_output_delay {*}$core_edge -max 10.00 [get_ports $core_outputs]
set_output_delay {*}$core_edge -min 0.00  [get_ports $core_outputs]

# ---------------------------------------------------------------------------
# cfg_clk ports
# ---------------------------------------------------------------------------

set cfg_inputs  {config_data[*] config_valid cfg_rst_n scan_in[15]}
set cfg_outputs {config_ready scan_out[15]}

set_input_delay  {*}$cfg_edge -max 10.00 [get_ports $cfg_inputs]
set_input_delay  {*}$cfg_edge -min 0.00  [get_ports $cfg_inputs]
set_output_delay {*}$cfg_edge -max 10.00 [get_ports $cfg_outputs]
set_output_delay {*}$cfg_edge -min 0.00  [get_ports $cfg_outputs]
