# =============================================================================
# eco.tcl : repair round on the routed block, extracted
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) $::env(ECO_CORNERS)
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/timing_report.tcl
source $flow_dir/hold_repair.tcl

foreach corner $::env(ECO_CORNERS) {
  read_spef -corner $corner $::env(LAYOUT_PARASITICS)/$corner.spef
}

# =============================================================================
# Checks
# =============================================================================

# Register clock pins over the typical-corner limit, by their leaf driver.
# The slow corner's slew bounds the typical one, so only pins above the
# limit there are looked at closely.
proc slow_clock_leaves {limit} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    with_output_to_variable text [list report_slews -scenes typical -digits 4 $pin]
    set slews [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $slews] || [tcl::mathfunc::max {*}$slews] <= $limit} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set leaves [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
  }
  return $leaves
}

set leaves [slow_clock_leaves $::env(ECO_CLOCK_SLEW)]
set setup_ok 1
set hold_ok  1
foreach scene [sta::scenes] {
  set setup_ok [expr {$setup_ok && [sta::worst_slack_scene $scene max] >= 0}]
  set hold_ok  [expr {$hold_ok && [sta::worst_slack_scene $scene min] >= $::env(ECO_HOLD_SLACK_MARGIN)}]
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                      + [sta::max_fanout_violation_count]}]
timing_report 6_eco_before $::env(REPORTS_DIR)
puts [format "eco: %d clock leaves over %.3f ns at typical, setup %s, hold %s (margin %.2f ns), %d electrical misses" \
  [dict size $leaves] $::env(ECO_CLOCK_SLEW) \
  [expr {$setup_ok ? "met" : "missed"}] [expr {$hold_ok ? "met" : "missed"}] \
  $::env(ECO_HOLD_SLACK_MARGIN) $electrical]

# Each cell's master and place before the round, to find what it changed
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# =============================================================================
# Repair
# =============================================================================

# Only a block that fails is changed
if {[dict size $leaves] || !$setup_ok || !$hold_ok || $electrical} {
  remove_fillers
  set before [cell_states]
  global_route -start_incremental

  # A slow leaf gets the next larger buffer of the kit's clock list, which
  # gives the root buffer first, or the next larger clock gate
  set clock_sizes [list [split [string trim $::env(CTS_BUF_LIST)]] \
                        [split [string trim $::env(CLOCK_GATE_SIZES)]]]
  dict for {cell pin} $leaves {
    set master [get_property [get_cells $cell] ref_name]
    set larger ""
    if {[[[ord::get_db_block] findInst $cell] isDoNotTouch]} {
      puts "eco: $cell drives $pin and is a kept spare"
      continue
    }
    foreach sizes $clock_sizes {
      set index [lsearch -exact $sizes $master]
      if {$index > 0} {
        set larger [lindex $sizes [expr {$index - 1}]]
      }
    }
    if {$larger ne ""} {
      replace_cell [get_cells $cell] $larger
    } else {
      puts "eco: $cell drives $pin and has no larger clock buffer or gate"
    }
  }

  # Setup and hold keep the margins of the table's route rows, the largest
  # movement from this extraction to sign-off's. Slew keeps a small one,
  # because the nets that it buffers are estimated until they are routed
  # again.
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_setup $::env(ECO_SETUP_SLACK_MARGIN)
  repair_hold $::env(ECO_HOLD_SLACK_MARGIN)

  # Only new and resized cells move: the rest are locked while the rows are
  # legalized, and free again after
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # A net whose pins changed or moved loses its wires, and is routed again
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  puts "eco: wires of $changed nets taken up"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
