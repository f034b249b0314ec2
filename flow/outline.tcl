# =============================================================================
# outline.tcl : core and die outline from the netlist
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set utilization   $::env(FLOORPLAN_UTILIZATION)
set aspect        $::env(FLOORPLAN_ASPECT)
set pin_gap_min   40.0
set side_channel  $::env(MACRO_SIDE_CHANNEL)
set center_min    130.0
set die_margin    10.0

# -----------------------------------------------------------------------------
# Cell and macro area
# -----------------------------------------------------------------------------

# Flops are counted at the size of their scan twins, which replace them
# right after this stage.
set cell_area  0.0
set macro_area 0.0
set flops      0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set macros [$inst getName] $master
    continue
  }
  if {[regsub {__(e?)df} $name {__s\1df} scan_name]} {
    set scan_master [$db findMaster $scan_name]
    if {$scan_master ne "NULL"} {
      set master $scan_master
      incr flops
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# -----------------------------------------------------------------------------
# Smallest outline that holds the macro columns
# -----------------------------------------------------------------------------

proc column_size {macros wrappers} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width 0.0
  set height 0.0
  foreach wrapper $wrappers {
    set found [lsearch -all -inline -regexp [dict keys $macros] "(^|\[./\])${wrapper}\[./\]u_macro\$"]
    if {[llength $found] != 1} {
      error "outline: expected one macro in $wrapper, found [llength $found]"
    }
    set master [dict get $macros [lindex $found 0]]
    set width  [expr {max($width, [$master getWidth] / double($dbu))}]
    set height [expr {$height + [$master getHeight] / double($dbu)}]
  }
  return [list $width $height]
}

lassign [column_size $macros $::env(MACRO_COLUMN_WEST)] west_width west_height
lassign [column_size $macros $::env(MACRO_COLUMN_EAST)] east_width east_height

set width_min  [expr {2 * $side_channel + $west_width + $east_width + $center_min}]
set west_min   [expr {$west_height + ([llength $::env(MACRO_COLUMN_WEST)] + 1) * $pin_gap_min}]
set east_min   [expr {$east_height + ([llength $::env(MACRO_COLUMN_EAST)] + 1) * $pin_gap_min}]
set height_min [expr {max($west_min, $east_min)}]

# -----------------------------------------------------------------------------
# Core at the starting utilization
# -----------------------------------------------------------------------------

set core_area  [expr {$cell_area / $utilization + $macro_area}]
set core_width [expr {sqrt($core_area / $aspect)}]
if {$core_width * $aspect < $height_min} {
  set core_width [expr {$height_min / $aspect}]
}
set core_width [expr {max($core_width, $width_min)}]

set computed_width $core_width
if {[info exists ::env(FLOORPLAN_CORE_WIDTH)] && $::env(FLOORPLAN_CORE_WIDTH) ne ""} {
  set core_width $::env(FLOORPLAN_CORE_WIDTH)
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect / $row_height) * $row_height}]

set free_area [expr {$core_width * $core_height - $macro_area}]
set die_width  [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

set ::env(CORE_AREA) [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]

puts "outline: cell area with scan    [format %10.0f $cell_area] um2 ($flops flops)"
puts "outline: macro area             [format %10.0f $macro_area] um2"
puts "outline: smallest column core   [format %10.1f $width_min] x [format %.1f $height_min] um"
puts "outline: core width computed    [format %10.2f $computed_width] um"
puts "outline: core                   [format %10.2f $core_width] x [format %.2f $core_height] um"
puts "outline: starting utilization   [format %10.1f [expr {100.0 * $cell_area / $free_area}]] %"
puts "outline: die                    [format %10.2f $die_width] x [format %.2f $die_height] um"

# =============================================================================
# Spare cells and revision ties
# =============================================================================

# Kept ahead of the stock dead-logic removal and tie repair, which would
# take the unloaded spares and give each tied pin a tie cell of its own
source [file dirname [file normalize [info script]]]/spares.tcl
keep_spares
