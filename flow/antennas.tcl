# =============================================================================
# antennas.tcl : antenna repair and timing on the global routes
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]

# =============================================================================
# Antennas
# =============================================================================

# The diode is the kit's antenna cell, found by its LEF class
set diode ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      set diode [$master getName]
    }
  }
}
if {$diode eq ""} {
  error "antennas: no antenna cell in the libraries"
}

# The margin keeps each net well under the ratio, because detailed
# routing lengthens some wires past their global routes.
repair_antennas $diode -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_grt_antennas.rpt

# =============================================================================
# Timing on the global routes
# =============================================================================

estimate_parasitics -global_routing
source $flow_dir/timing_report.tcl
source $flow_dir/clock_report.tcl
timing_report 5_grt $::env(REPORTS_DIR)
clock_report $::env(REPORTS_DIR)/5_grt_clocks.rpt
