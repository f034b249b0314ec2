# =============================================================================
# final_report.tcl : timing, clocks and checks of the routed block
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/timing_report.tcl
source $flow_dir/clock_report.tcl

# The stage has read one extracted SPEF for both corners
timing_report 6_final $::env(REPORTS_DIR)
clock_report $::env(REPORTS_DIR)/6_final_clocks.rpt

check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.rpt
