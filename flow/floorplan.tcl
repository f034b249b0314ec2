# =============================================================================
# floorplan.tcl : macro columns, pins, keep-outs and regions
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set die_left    [expr {[$die xMin] / double($dbu)}]
set die_right   [expr {[$die xMax] / double($dbu)}]

set site_width   0.46
set side_channel $::env(MACRO_SIDE_CHANNEL)
set pin_gap      55.0
set halo         [lindex $::env(MACRO_PLACE_HALO) 0]
set pocket       15.0

# Macro top edges sit 0.8 um above a multiple of 6.9 um, an offset at
# which stacked sky130 SRAMs are known to route, where others overflowed
# at the top pins.
set route_grid   6.9
set route_offset 0.8

proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"
        && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc blockage {x1 y1 x2 y2 {soft 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$x2 - $x1 < 0.5 || $y2 - $y1 < 0.5} return
  set box [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $box setSoft
  }
}

# Row pieces inside the box are removed, and what lies left and right of
# it stays
proc cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left  [expr {round($x1 * $dbu)}]
  set right [expr {round($x2 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($y1 * $dbu) || [$box yMax] > round($y2 * $dbu)} continue
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    set site    [$row getSite]
    set spacing [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set start   [$box xMin]
    set sites   [expr {([$box xMax] - $start) / $spacing}]
    odb::dbRow_destroy $row
    set before [expr {int(floor(double($left - $start) / $spacing))}]
    set after  [expr {int(ceil(double($right - $start) / $spacing))}]
    if {$before > 0} {
      odb::dbRow_create $block ${name}_west $site $start [$box yMin] $orient HORIZONTAL \
        $before $spacing
    }
    if {$after < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$start + $after * $spacing}] [$box yMin] \
        $orient HORIZONTAL [expr {$sites - $after}] $spacing
    }
  }
}

proc bbox_um {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$object getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# =============================================================================
# Macro columns
# =============================================================================

# Both columns share one gap, so that the channel's bands line up. A core
# taller than the columns need gives the rest to the south logic region.
set columns [list west $::env(MACRO_COLUMN_WEST) east $::env(MACRO_COLUMN_EAST)]
set gap $pin_gap
foreach {side wrappers} $columns {
  set height 0.0
  foreach wrapper $wrappers {
    set height [expr {$height + [[[find_macro $wrapper] getMaster] getHeight] / double($dbu)}]
  }
  set gap [expr {min($gap, ($core_top - $core_bottom - $height) / ([llength $wrappers] + 1))}]
}

# West column mirrored, so that port 0's side pins face the center channel
foreach {side wrappers} $columns {
  set top [expr {$core_top - $gap}]
  foreach wrapper [lreverse $wrappers] {
    set inst   [find_macro $wrapper]
    set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set macro_top [expr {round(($top - $route_offset) / $route_grid) * $route_grid + $route_offset}]
    if {$side eq "west"} {
      set x [expr {$core_left + ceil($side_channel / $site_width) * $site_width}]
      $inst setOrient MY
    } else {
      set x [expr {$core_left + floor(($core_right - $side_channel - $width - $core_left) / $site_width) * $site_width}]
      $inst setOrient R0
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($macro_top - $height) * $dbu)}]
    $inst setPlacementStatus FIRM
    set macro_box($wrapper) [bbox_um $inst]
    puts [format "floorplan: %-8s %-4s at %8.2f %8.2f" $wrapper [$inst getOrient] $x [expr {$macro_top - $height}]]
    set top [expr {$top - $height - $gap}]
  }
}

lassign $macro_box([lindex $::env(MACRO_COLUMN_WEST) 0]) west_left west_bottom west_right
lassign $macro_box([lindex $::env(MACRO_COLUMN_EAST) 0]) east_left east_bottom east_right
set channel_middle [expr {($west_right + $east_left) / 2}]

# =============================================================================
# Keep-outs and pockets
# =============================================================================

# The halo around each macro gets no rows (tapcell.tcl)

# The side channels carry the raw bus and stay free of logic, but for a
# pocket beside the read address pins, whose 40 ps slew limit needs a
# driver within about 30 um. Beside the macros their rows are removed, but
# for the pockets' inner 15 um: a soft blockage alone let repair and
# legalization fill the channel with buffers, and the rows' rails with
# their via stacks to the met4 straps took a sixth of its vertical tracks.
foreach {side wrappers} $columns {
  foreach wrapper $wrappers {
    set inst [find_macro $wrapper]
    lassign $macro_box($wrapper) x1 y1 x2 y2
    if {$side eq "west"} {
      set channel [list $core_left [expr {$x1 - $halo}]]
      set outer [list $core_left [expr {$x1 - $halo - $pocket}]]
      set edge $x1
    } else {
      set channel [list [expr {$x2 + $halo}] $core_right]
      set outer [list [expr {$x2 + $halo + $pocket}] $core_right]
      set edge $x2
    }
    set spans {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      lassign [bbox_um $iterm] px1 py1 px2 py2
      if {abs($px1 - $edge) < 2.0 || abs($px2 - $edge) < 2.0} {
        lappend spans [list [expr {$py1 - $pocket}] [expr {$py2 + $pocket}]]
      }
    }
    set free $y1
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$low > $free} {
        blockage [lindex $channel 0] $free [lindex $channel 1] $low 1
        cut_rows [lindex $channel 0] $free [lindex $channel 1] $low
      }
      set free [expr {max($free, $high)}]
    }
    blockage [lindex $channel 0] $free [lindex $channel 1] $y2 1
    cut_rows [lindex $channel 0] $free [lindex $channel 1] $y2
    cut_rows [lindex $outer 0] $y1 [lindex $outer 1] $y2
  }
}

# Address and mask pins on a macro's lower edge face the logic below it,
# whose placement filled the rows under them, and legalization then set a
# driver 31 um from its pin. Below each group of those pins a band of the
# pocket's depth is kept from global placement, so that the drivers find
# room there.
foreach {side wrappers} $columns {
  foreach wrapper $wrappers {
    set inst [find_macro $wrapper]
    lassign $macro_box($wrapper) x1 y1 x2 y2
    set spans {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} continue
      lassign [bbox_um $iterm] px1 py1 px2 py2
      if {abs($py1 - $y1) < 2.0} {
        lappend spans [list [expr {$px1 - 10.0}] [expr {$px2 + 10.0}]]
      }
    }
    set band {}
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {[llength $band] && $low <= [lindex $band 1]} {
        lset band 1 [expr {max([lindex $band 1], $high)}]
        continue
      }
      if {[llength $band]} {
        blockage [lindex $band 0] [expr {$y1 - $halo - $pocket}] [lindex $band 1] [expr {$y1 - $halo}] 1
      }
      set band [list $low $high]
    }
    if {[llength $band]} {
      blockage [lindex $band 0] [expr {$y1 - $halo - $pocket}] [lindex $band 1] [expr {$y1 - $halo}] 1
    }
  }
}

# The first global route crowded the mouths of these gaps, where the
# macros' data pins turn into the center channel: logic stays out of the
# 45 um at each mouth.
set mouths {
  west u_bank0 u_bank1
  east u_ring1 u_bank2
}
foreach {side lower upper} $mouths {
  set y1 [lindex $macro_box($lower) 3]
  set y2 [lindex $macro_box($upper) 1]
  if {$side eq "west"} {
    set x [expr {min([lindex $macro_box($lower) 2], [lindex $macro_box($upper) 2])}]
    blockage [expr {$x - 30}] $y1 [expr {$x + 15}] $y2 1
  } else {
    set x [expr {max([lindex $macro_box($lower) 0], [lindex $macro_box($upper) 0])}]
    blockage [expr {$x - 15}] $y1 [expr {$x + 30}] $y2 1
  }
}

# The placer filled the gaps between stacked macros with logic, and the
# global route after the clock tree overflowed there by thousands of
# tracks. The middle of each gap is kept for the wires that run along it,
# and a band along each macro edge stays open for the read captures and
# the pin drivers.
set pin_band 15.0
foreach {side wrappers} $columns {
  foreach lower [lrange $wrappers 0 end-1] upper [lrange $wrappers 1 end] {
    lassign $macro_box($lower) x1 lower_bottom x2 gap_bottom
    set gap_top [lindex $macro_box($upper) 1]
    blockage $x1 [expr {$gap_bottom + $pin_band}] $x2 [expr {$gap_top - $pin_band}] 1
  }
}

# The strip under the east column is no wider than a gap, and its mouth
# was the tightest place of the next global route: it is kept the same way.
foreach {side wrappers} $columns {
  lassign $macro_box([lindex $wrappers 0]) x1 column_bottom x2
  if {$column_bottom - $core_bottom < 2 * $pin_gap} {
    blockage $x1 $core_bottom $x2 [expr {$column_bottom - $pin_band}] 1
  }
}

# =============================================================================
# Pins by edge
# =============================================================================

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc pin_group {names region} {
  set_io_pin_constraint -pin_names $names -region $region
  set_io_pin_constraint -group -order -pin_names $names
}

# South: samples under the input stage, raw bus split to the side channels
set west_raw [expr {$west_left + 40.0}]
set east_raw [expr {$east_right - 40.0}]
pin_group [port_names adc_*] bottom:[expr {$west_raw + 20}]-[expr {$west_right - 20}]
pin_group [lrange [port_names raw_in_data*] 0 31] bottom:$die_left-$west_raw
pin_group [concat [lrange [port_names raw_in_data*] 32 63] raw_in_valid] bottom:$east_raw-$die_right
set_io_pin_constraint -pin_names {core_clk core_rst_n} \
  -region bottom:[expr {$channel_middle - 20}]-[expr {$channel_middle + 20}]

# North: output stream beside the packer, raw bus at the side channels
pin_group [lrange [port_names raw_out_data*] 0 31] top:$die_left-$west_raw
pin_group [concat [lrange [port_names raw_out_data*] 32 63] raw_out_valid] top:$east_raw-$die_right
pin_group [concat [port_names out_data*] out_valid out_ready] \
  top:[expr {$channel_middle - 60}]-[expr {$east_raw - 20}]

# West: configuration facing the upper west gap, test in the south-west
set upper_gap_bottom [lindex $macro_box([lindex $::env(MACRO_COLUMN_WEST) end-1]) 3]
set upper_gap_top    [lindex $macro_box([lindex $::env(MACRO_COLUMN_WEST) end]) 1]
pin_group [concat cfg_clk cfg_rst_n [port_names config_*]] \
  left:[expr {$upper_gap_bottom - 20}]-[expr {$upper_gap_top + 20}]
pin_group [concat test_mode scan_en [port_names scan_in*] [port_names scan_out*]] \
  left:[expr {$core_bottom + 20}]-[expr {$west_bottom - 20}]

# four tracks apart, as PLACE_PINS_ARGS gives the placement stage
place_pins -hor_layers met3 -ver_layers met2 -min_distance 4 -min_distance_in_tracks

# =============================================================================
# Regions and track budget
# =============================================================================

# Guide regions only: they steer nothing, and the check holds each to the
# planned density.
proc region {name x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

set desc_box   $macro_box([lindex $::env(MACRO_COLUMN_EAST) end])
set west_top   [lindex $macro_box([lindex $::env(MACRO_COLUMN_WEST) end]) 3]
set east_top_b [lindex $desc_box 1]
region input_stage  $core_left $core_bottom $channel_middle [expr {$west_bottom - $halo}]
region channel      $west_right $east_bottom $east_left $west_top
region packer       $west_right $east_top_b [lindex $desc_box 0] $core_top
region config_gaps  $core_left $upper_gap_bottom $west_right $upper_gap_top

# Vertical tracks on met2 and met4 in the center channel, less the met4
# straps; the through traffic at mid height is about 180 wires with the
# raw bus in the side channels and 245 without.
set channel_width [expr {$east_left - $west_right - 2 * $halo}]
set met2_tracks [expr {int($channel_width / 0.46)}]
set met4_tracks [expr {int($channel_width / 0.92) - 3 * int($channel_width / 27.14 + 1)}]
puts [format "floorplan: center channel %.1f um, %d met2 and %d met4 tracks, gap %.1f um" \
  $channel_width $met2_tracks $met4_tracks $gap]
