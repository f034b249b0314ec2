# =============================================================================
# timing_report.tcl : setup and hold summary of a stage
# =============================================================================

# Appends one line per corner to a stage's summary, and keeps the worst
# paths beside it.
proc timing_report {stage directory} {
  set summary [open $directory/${stage}_timing.rpt w]
  puts $summary [format "%-8s %-6s %9s %11s %9s %11s %8s" \
    stage corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "hold ends"]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set setup_wns [sta::worst_slack_scene $scene max]
    set hold_wns  [sta::worst_slack_scene $scene min]
    set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold_tns  [sta::total_negative_slack_scene_cmd $scene min]
    set hold_ends [sta::endpoint_violation_count min]
    puts $summary [format "%-8s %-6s %9.3f %11.3f %9.3f %11.3f %8d" \
      $stage $corner [expr {1e9 * $setup_wns}] [expr {1e9 * $setup_tns}] \
      [expr {1e9 * $hold_wns}] [expr {1e9 * $hold_tns}] $hold_ends]
  }
  close $summary

  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $directory/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 \
    -format full_clock_expanded > $directory/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/${stage}_electrical.rpt
}
