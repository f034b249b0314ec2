# =============================================================================
# cts_repair.tcl : SRAM clocks, port budgets and repair after the tree
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]

# =============================================================================
# SRAM clock pins onto the register tree
# =============================================================================

# A net counts as a leaf of the free-running tree when buffers alone lie
# between it and the clock port, so that no clock gate stops the SRAM.
proc free_running {net port} {
  while {$net ne "NULL"} {
    if {[$net getName] eq $port} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[lsearch -exact $::env(CTS_BUF_LIST) [[$inst getMaster] getName]] < 0} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Each SRAM clock pin joins the leaf net of the nearest register on the
# free-running tree, which is the capture register at its read port, so
# the SRAM and its capture flops share one latency.
foreach entry $::sram_clock_pins {
  lassign $entry clock inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach register [all_registers -clock $clock -clock_pins] {
    set sink [$block findITerm [get_full_name $register]]
    if {$sink eq "NULL" || [[[$sink getInst] getMaster] getType] eq "BLOCK"} continue
    lassign [[$sink getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {![free_running [$sink getNet] [[clock_net $clock] getName]]} continue
    set best [$sink getNet]
    set best_distance $distance
  }
  if {$best eq ""} {
    error "cts_repair: no free-running leaf of $clock for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "cts_repair: %-22s %-5s on %-28s %6.1f um away" $inst_name $pin_name \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# =============================================================================
# Spare cells
# =============================================================================

# The spare flip-flops and gates are sinks of the tree now, and kept again
source $flow_dir/spares.tcl
keep_spares

# =============================================================================
# Clock leaf drivers
# =============================================================================

# An SRAM clock pin brings its own wire to the leaf that it joins, up to
# 240 um of it, and such a leaf failed sign-off's clock-pin slew on the
# first routed block. A leaf whose slowest sink passes CTS_LEAF_SLEW gets
# the next larger buffer of the kit's clock list, which gives the root
# buffer first, until every leaf passes or has the largest. A clock gate
# that drives its registers without a buffer steps up its own sizes
# (CLOCK_GATE_SIZES), since the repairs size gates down like any cell.
proc slow_clock_leaves {limit size_lists} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {[[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} continue
    foreach sizes $size_lists {
      set index [lsearch -exact $sizes [get_property $cell ref_name]]
      if {$index > 0} {
        dict set leaves [get_full_name $cell] [lindex $sizes [expr {$index - 1}]]
      }
    }
  }
  return $leaves
}

estimate_parasitics -placement
set clock_sizes [list [split [string trim $::env(CTS_BUF_LIST)]] \
                      [split [string trim $::env(CLOCK_GATE_SIZES)]]]
set upsized 0
while {[dict size [set leaves [slow_clock_leaves $::env(CTS_LEAF_SLEW) $clock_sizes]]]} {
  dict for {cell master} $leaves {
    replace_cell [get_cells $cell] $master
    incr upsized
  }
  estimate_parasitics -placement
}
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "cts_repair: %d clock leaf drivers upsized, worst clock-pin slew %.3f ns" $upsized $worst]

# =============================================================================
# Port budgets from the mean clock arrival
# =============================================================================

# The constraints are read again with the trees standing, so that each
# port delay counts from a register at the mean arrival of its clock.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# =============================================================================
# Setup and hold repair, slow and fast corners
# =============================================================================

source $flow_dir/link_reset_delay.tcl

source $flow_dir/hold_repair.tcl
repair_setup $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# =============================================================================
# Reports
# =============================================================================

source $flow_dir/clock_report.tcl
clock_report $::env(REPORTS_DIR)/4_clocks.rpt
