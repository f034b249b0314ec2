# =============================================================================
# eco.tcl : timing and electrical repair on the routed block
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# =============================================================================
# Sign-off parasitics
# =============================================================================

# The round times the block on the parasitics that sign-off extracted, so
# that it repairs the paths that sign-off reported. Sign-off names each
# file by the process corner of the corner's standard-cell library.
foreach scene [sta::scenes] {
  set corner [$scene name]
  set library [file tail [lindex $::env([string toupper $corner]_LIB_FILES) 0]]
  if {![regexp {__([A-Za-z0-9_]+)\.lib$} $library -> process]} {
    error "eco: no process corner in $library"
  }
  set spef $::env(ECO_PARASITICS)/$process.spef
  if {![file exists $spef]} {
    error "eco: no parasitics of the $corner corner in $::env(ECO_PARASITICS)"
  }
  read_spef -corner $corner $spef
}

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

remove_fillers
set before [cell_states]
global_route -start_incremental

# Sign-off bounds the clock-pin slew at the typical corner, which the flow
# does not load. A leaf whose slowest register pin passes ECO_CLOCK_SLEW at
# the slow corner gets the next larger buffer of the kit's clock list,
# which gives the root buffer first.
set clock_buffers [split [string trim $::env(CTS_BUF_LIST)]]
set upsized {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set index [lsearch -exact $clock_buffers [get_property $cell ref_name]]
  if {$index <= 0 || [get_full_name $cell] in $upsized} continue
  replace_cell $cell [lindex $clock_buffers [expr {$index - 1}]]
  lappend upsized [get_full_name $cell]
}
puts "eco: [llength $upsized] clock leaf drivers upsized"

# What sign-off passed is left alone: the round repairs with no margin
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(HOLD_SLACK_MARGIN)  0
repair_timing_helper -setup

set hold_cells [split [string trim $::env(HOLD_FIX_CELLS)]]
set barred {}
foreach cell [get_lib_cells {*/sky130_fd_sc_hd__*buf_* */sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdly*}] {
  if {[get_name $cell] ni $hold_cells} {
    lappend barred $cell
  }
}
set_dont_use $barred
repair_timing_helper -hold
unset_dont_use $barred
set_dont_use $::env(DONT_USE_CELLS)

# Only new and resized cells move: the rest are locked while the rows are
# legalized, and free again after.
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

# =============================================================================
# Routing of the changed nets
# =============================================================================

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

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
