# =============================================================================
# place_route.tcl : top with the block as a macro, placed and routed
# =============================================================================

source [file join [file dirname [info script]] doc_tables.tcl]

set folder $::env(INTEGRATION_DIR)
set failures 0
proc fail {message} {
  global failures
  puts "integration: FAIL $message"
  incr failures
}

foreach lef $::env(INTEGRATION_LEFS) {
  read_lef $lef
}
read_lef $folder/gubbio_zsu.lef
foreach library $::env(INTEGRATION_SLOW_LIBS) {
  read_liberty $library
}
read_verilog $folder/gubbio_zsu_top.v
link_design gubbio_zsu_top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set macro [$db findMaster gubbio_zsu]
if {$macro eq "NULL" || ![$macro isBlock]} {
  error "integration: the abstract holds no block gubbio_zsu"
}
set width  [$macro getWidth]
set height [$macro getHeight]

# =============================================================================
# Abstract against the signed-off GDS and the pin table
# =============================================================================

# Outline of the signed-off GDS, as the hand-off step measured it
set outline_file [open $folder/gds_outline.txt]
lassign [read $outline_file] gds_x0 gds_y0 gds_x1 gds_y1
close $outline_file
set gds_width  [expr {round(($gds_x1 - $gds_x0) * $dbu)}]
set gds_height [expr {round(($gds_y1 - $gds_y0) * $dbu)}]
if {$width != $gds_width || $height != $gds_height} {
  fail "abstract size [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, signed-off GDS $gds_width x $gds_height dbu"
} else {
  puts "integration: abstract size [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um equals the signed-off GDS"
}

# Edge and layer of each port group, from the integration notes
set pin_rows [section_table $::env(INTEGRATION_DOC) "2 Pins"]
set pin_rule {}
foreach row $pin_rows {
  lassign $row edge layer names
  foreach name [split $names ,] {
    dict set pin_rule [string trim $name] [list $edge $layer]
  }
}

set checked 0
foreach mterm [$macro getMTerms] {
  set name [$mterm getName]
  regsub {\[\d+\]$} $name {} group
  if {![dict exists $pin_rule $group]} {
    fail "pin $name is in no row of the pin table"
    continue
  }
  lassign [dict get $pin_rule $group] edge layer
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set on_layer [[$box getTechLayer] getName]
      if {$on_layer ne $layer} {
        fail "pin $name on $on_layer, the table gives $layer"
      }
      switch $edge {
        south   { set touches [expr {[$box yMin] == 0}] }
        north   { set touches [expr {[$box yMax] == $height}] }
        west    { set touches [expr {[$box xMin] == 0}] }
        east    { set touches [expr {[$box xMax] == $width}] }
        top     { set touches [expr {[$box xMin] >= 0 && [$box xMax] <= $width}] }
        default { set touches 0 }
      }
      if {!$touches} {
        fail "pin $name at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) is off the $edge edge"
      }
    }
  }
  if {!$shapes} {
    fail "pin $name has no shape"
  }
  incr checked
}
puts "integration: $checked pins checked against the pin table"

# =============================================================================
# Floorplan with the block as a macro
# =============================================================================

# 100 um of top-level rows on every side, on the site and row grid, so
# that the block's pins stay on the tracks of its own layout
set site_width 460
set row_height 2720
set margin_x [expr {int(ceil(100000.0 / $site_width)) * $site_width}]
set margin_y [expr {int(ceil(100000.0 / $row_height)) * $row_height}]
set die_width  [expr {($width + 2 * $margin_x) / double($dbu)}]
set die_height [expr {($height + 2 * $margin_y) / double($dbu)}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]] -site unithd
source $::env(INTEGRATION_TRACKS)
set_routing_layers -signal met1-met4 -clock met1-met4

place_macro -macro_name u_block -location [list [expr {$margin_x / double($dbu)}] [expr {$margin_y / double($dbu)}]] \
  -orientation R0 -exact
[$block findInst u_block] setPlacementStatus FIRM
cut_rows -halo_width_x 2 -halo_width_y 2
puts "integration: die $die_width x $die_height um, block at ([expr {$margin_x / double($dbu)}], [expr {$margin_y / double($dbu)}])"

place_pins -hor_layers met3 -ver_layers met2

# =============================================================================
# Placement and routing
# =============================================================================

global_placement -density 0.6
detailed_placement
check_placement

global_route -guide_file $folder/route.guide
pin_access

detailed_route -output_drc $folder/drc.rpt -verbose 0
set violations 0
if {[file exists $folder/drc.rpt]} {
  set drc_file [open $folder/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
}
if {$violations} {
  fail "$violations routing violations, see $folder/drc.rpt"
}

# Every pin of the block is reached by a routed net
set reached 0
foreach iterm [[$block findInst u_block] getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "block pin [[$iterm getMTerm] getName] is not connected"
  } elseif {[$net getWire] eq "NULL"} {
    fail "net [$net getName] of block pin [[$iterm getMTerm] getName] has no wire"
  } else {
    incr reached
  }
}
puts "integration: $reached block pins reached by routed nets, $violations routing violations"

# =============================================================================
# Parasitics at each corner
# =============================================================================

foreach {corner rules} $::env(INTEGRATION_RULES) {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $folder/gubbio_zsu_top_$corner.spef
}
write_def $folder/gubbio_zsu_top.def

# The router's antenna cells join the netlist that is timed
write_verilog $folder/gubbio_zsu_top_routed.v

if {$failures} {
  error "integration: $failures failures in placement and routing"
}
puts "integration: placement and routing passed"
