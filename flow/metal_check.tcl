# =============================================================================
# metal_check.tcl : timing of a metal revision, extracted
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) $::env(ECO_CORNERS)
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/timing_report.tcl

foreach corner $::env(ECO_CORNERS) {
  read_spef -corner $corner $::env(LAYOUT_PARASITICS)/$corner.spef
}

# =============================================================================
# New paths
# =============================================================================

# The worst setup and hold slack through each changed net, at any corner
set channel [open $::env(ECO_NETS)]
set changed [split [string trim [read $channel]] \n]
close $channel

set report [open $::env(REPORTS_DIR)/6_metal_paths.rpt w]
puts $report [format "%-44s %10s %10s" net setup_ns hold_ns]
set worst_setup 1e9
set worst_hold  1e9
foreach name $changed {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {$net eq ""} {
    error "metal check: no net $name in the timing graph"
  }
  set slacks {}
  foreach kind {max min} {
    set path [find_timing_paths -through $net -path_delay $kind -group_path_count 1]
    if {$path eq ""} {
      lappend slacks "-"
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    lappend slacks [format "%.3f" $slack]
    if {$kind eq "max"} {
      set worst_setup [expr {min($worst_setup, $slack)}]
    } else {
      set worst_hold [expr {min($worst_hold, $slack)}]
    }
  }
  puts $report [format "%-44s %10s %10s" [string map {\\ {}} $name] {*}$slacks]
}
close $report

# =============================================================================
# Checks
# =============================================================================

# The revision stops on any miss, to be mended with spare cells. Paths
# through the changed nets keep the hold margin of the routed stage, the
# rest of the block must not fail.
set setup_ok [expr {$worst_setup >= 0}]
set hold_ok  [expr {$worst_hold >= $::env(ECO_HOLD_SLACK_MARGIN)}]
foreach scene [sta::scenes] {
  set setup [sta::worst_slack_scene $scene max]
  set hold  [sta::worst_slack_scene $scene min]
  puts [format "metal check: %s setup WNS %.3f ns, hold WNS %.3f ns (0 when no endpoint fails)" [$scene name] $setup $hold]
  set setup_ok [expr {$setup_ok && $setup >= 0}]
  set hold_ok  [expr {$hold_ok && $hold >= 0}]
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                      + [sta::max_fanout_violation_count]}]
timing_report 6_metal $::env(REPORTS_DIR)

check_antennas -report_file $::env(REPORTS_DIR)/6_metal_antennas.rpt
set channel [open $::env(REPORTS_DIR)/6_metal_antennas.rpt]
set antennas [regexp -all -line {^\s*Net:} [read $channel]]
close $channel

puts [format "metal check: new paths setup %.3f ns, hold %.3f ns (margin %.2f ns); setup %s, hold %s, %d electrical misses, %d antenna nets" \
  $worst_setup $worst_hold $::env(ECO_HOLD_SLACK_MARGIN) [expr {$setup_ok ? "met" : "missed"}] \
  [expr {$hold_ok ? "met" : "missed"}] $electrical $antennas]
if {!$setup_ok || !$hold_ok || $electrical || $antennas} {
  error "metal check: the revision misses its timing, electrical or antenna limits"
}
