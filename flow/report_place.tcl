# =============================================================================
# report_place.tcl : placed timing, area and routing estimate
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set reports $::env(LAYOUT_REPORT_DIR)

# -----------------------------------------------------------------------------
# Timing at the slow corner, clocks ideal
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/place_electrical.rpt

# Register data pins alone, without the scan enable's paths
set data_pins [get_pins -hierarchical */D]
report_checks -path_delay max -corner slow -to $data_pins -group_path_count 10 \
  -format full_clock_expanded > $reports/place_setup_data.rpt

set summary [open $reports/place_summary.rpt w]
puts $summary [format "%-28s %10.3f ns" "setup WNS, slow" [expr {1e9 * [sta::worst_slack_cmd max]}]]
puts $summary [format "%-28s %10.3f ns" "setup TNS, slow" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "%-28s %10.3f ns" "hold WNS, fast, no tree" [expr {1e9 * [sta::worst_slack_cmd min]}]]
set data_slack 1.0
foreach pin $data_pins {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < $data_slack} {
    set data_slack $slack
  }
}
puts $summary [format "%-28s %10.3f ns" "setup WNS, slow, D pins" $data_slack]

# SRAM address and mask slew, against the kit's 40 ps
set worst 0.0
set over 0
foreach pin [get_pins -of_objects [get_cells *u_macro] -filter "direction == input"] {
  if {![regexp {/(addr0|addr1|wmask0)\[} [get_full_name $pin]]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  set worst [expr {max($worst, $slew)}]
  if {$slew > 0.04} {
    incr over
  }
}
puts $summary [format "%-28s %10.3f ns, %d pins over 0.04" "SRAM address slew, slow" $worst $over]

# -----------------------------------------------------------------------------
# Area
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0.0
set taps  0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set free [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu) - $macros}]
puts $summary [format "%-28s %10.0f um2" "standard cells" $cells]
puts $summary [format "%-28s %10.1f %%" "utilization, cells" [expr {100.0 * $cells / $free}]]
puts $summary [format "%-28s %10.1f %%" "utilization, with taps" [expr {100.0 * ($cells + $taps) / $free}]]

# -----------------------------------------------------------------------------
# Global route estimate
# -----------------------------------------------------------------------------

# The clocks have no tree yet, and thousands of sinks on one net would
# swamp the channels: their pins are let go in this session, which is
# not saved.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK clk0 clk1} && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
close $summary
