# =============================================================================
# abstract.tcl : LEF abstract of the routed block
# =============================================================================

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set pitch [expr {round($::env(CHIP_GRID_PITCH) * $dbu)}]

# The size is the die of the signed-off layout, whose DEF holds it as
# DIEAREA. A database from another build stops here.
set def_file [open $::env(LAYOUT_SIGNOFF_DEF)]
set def_text [read $def_file]
close $def_file
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $def_text -> def_width def_height]} {
  error "abstract: no DIEAREA from the origin in $::env(LAYOUT_SIGNOFF_DEF)"
}
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != $def_width || [$die yMax] != $def_height} {
  error "abstract: die [$die xMax] x [$die yMax] differs from $def_width x $def_height in the signed-off DEF"
}
set die_rect [format "0 0 %.3f %.3f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# -----------------------------------------------------------------------------
# Signal pins and antenna figures
# -----------------------------------------------------------------------------

set raw_lef $::env(LAYOUT_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw_lef
set raw_file [open $raw_lef]
set lef [read $raw_file]
close $raw_file
file delete $raw_lef

if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> size_x size_y]
    || abs($size_x * $dbu - $def_width) > 0.5 || abs($size_y * $dbu - $def_height) > 0.5} {
  error "abstract: the written SIZE is not the die $die_rect"
}

# The writer blocks every used layer over the die, met5 included, and
# makes every supply shape a port. Both are written again below.
foreach supply {VDD VSS} {
  if {![regsub "\n  PIN $supply\n.*?\n  END $supply\n" $lef "\n" lef]} {
    error "abstract: the writer gave no $supply pin"
  }
}
if {![regsub {\n  OBS\n.*?\n  END\n} $lef "\n" lef]} {
  error "abstract: the writer gave no obstruction"
}

# -----------------------------------------------------------------------------
# Supply pins on the met5 straps at the chip pitch
# -----------------------------------------------------------------------------

# A strap of the block grid spans the core's rows. Other met5 shapes of the
# supplies, the SRAM grids' straps, lie off the chip pitch and are blocked
# as drawn, so that the chip's own met5 only meets the ports.
proc met5_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc lef_rect {shape} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [join [lmap value $shape { format %.3f [expr {$value / double($dbu)}] }]]
}

set met5_blocked {}
set supply_text ""
foreach {supply use} {VDD POWER VSS GROUND} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    error "abstract: no $supply net"
  }
  set straps {}
  foreach shape [lsort -integer -index 1 [met5_shapes $net]] {
    lassign $shape x_min y_min x_max y_max
    if {$x_min <= [$core xMin] && $x_max >= [$core xMax]} {
      lappend straps $shape
    } else {
      lappend met5_blocked $shape
    }
  }
  if {[llength $straps] < 2} {
    error "abstract: $supply has [llength $straps] met5 straps across the core"
  }
  set previous ""
  foreach shape $straps {
    set center [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}]
    if {$previous ne "" && $center - $previous != $pitch} {
      error "abstract: $supply straps at [expr {$previous / double($dbu)}] and [expr {$center / double($dbu)}] um are not one chip pitch apart"
    }
    set previous $center
  }
  append supply_text "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER met5 ;\n"
  foreach shape $straps {
    append supply_text "        RECT  [lef_rect $shape] ;\n"
  }
  append supply_text "    END\n  END $supply\n"
  puts "abstract: $supply, [llength $straps] met5 straps at a [expr {$pitch / double($dbu)}] um pitch"
}

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------

# li1 to met4 carry the block's signals and are blocked over the die
set obstruction_text "  OBS\n"
foreach layer {li1 met1 met2 met3 met4} {
  append obstruction_text "    LAYER $layer ;\n     RECT  $die_rect ;\n"
}
if {[llength $met5_blocked]} {
  append obstruction_text "    LAYER met5 ;\n"
  foreach shape $met5_blocked {
    append obstruction_text "     RECT  [lef_rect $shape] ;\n"
  }
}
append obstruction_text "  END\n"
puts "abstract: [llength $met5_blocked] met5 supply shapes off the chip pitch blocked"

# The tool's stamp line gives way to the generator's name
set header "# gubbio_zsu.lef : abstract of the routed block, from make views\n"
regsub {^#[^\n]*\n} $lef $header lef
if {![regsub {\nEND gubbio_zsu\n} $lef "\n${supply_text}${obstruction_text}END gubbio_zsu\n" lef]} {
  error "abstract: no end of the gubbio_zsu macro"
}

set lef_file [open $::env(LAYOUT_LEF) w]
puts -nonewline $lef_file $lef
close $lef_file
