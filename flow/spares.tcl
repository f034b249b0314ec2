# =============================================================================
# spares.tcl : spare groups and revision ties, kept, placed and reserved
# =============================================================================

# Procedures shared by the flow's hooks. The spare cells of group N are
# named g_spare[N].u_group.*, the revision ties u_regs.u_revision.g_bit[N].u_tie
# and the revision bits' nets u_regs.revision[N].

proc spare_group_of {name} {
  if {[regexp {^g_spare\\?\[([0-9]+)\\?\]\.u_group\.} $name -> group]} {
    return $group
  }
  return ""
}

proc is_revision_tie {name} {
  return [regexp {^u_regs\.u_revision\.g_bit\\?\[[0-9]+\\?\]\.u_tie$} $name]
}

proc is_revision_net {name} {
  return [regexp {^u_regs\.revision\\?\[[0-9]+\\?\]$} $name]
}

# Spare instances, revision ties and the nets that tie or read them
proc kept_objects {} {
  set block [ord::get_db_block]
  set insts {}
  set nets  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[spare_group_of $name] ne "" || [is_revision_tie $name]} {
      lappend insts $inst
    }
  }
  foreach net [$block getNets] {
    if {[is_revision_net [$net getName]]} {
      lappend nets $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [spare_group_of [[$iterm getInst] getName]] ne ""
          && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        lappend nets $net
      }
    }
  }
  return [list $insts $nets]
}

# Kept from the netlist on. The scan swap, which makes the flip-flops
# anew, the stitch and the tree builder cannot change a kept instance, so
# each releases the spares that it must change and the next step keeps
# them again.
proc keep_spares {} {
  lassign [kept_objects] insts nets
  set restored 0
  foreach inst $insts {
    set name [$inst getName]
    if {[info exists ::spare_masters($name)] && [[$inst getMaster] getName] ne $::spare_masters($name)} {
      $inst swapMaster [[ord::get_db] findMaster $::spare_masters($name)]
      incr restored
    }
    $inst setDoNotTouch 1
  }
  array unset ::spare_masters
  if {$restored} {
    puts "spares: $restored instances given back their sizes"
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "spares: [llength $insts] instances and [llength $nets] nets kept"
}

# The nets are released with them, since a kept net keeps its connections.
# With sizes set, each released instance's size is noted, and keep_spares
# gives back any that the step changed: the tree builder resizes clock
# gates.
proc release_spares {masters {sizes 0}} {
  lassign [kept_objects] insts nets
  set released 0
  foreach inst $insts {
    if {[regexp $masters [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      if {$sizes} {
        set ::spare_masters([$inst getName]) [[$inst getMaster] getName]
      }
      incr released
    }
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
  puts "spares: $released instances and [llength $nets] nets released"
}

# =============================================================================
# Placement of the groups
# =============================================================================

# Farthest row bin from its nearest centre, and each centre's cell area
proc coverage {centres rowpoints points} {
  set loads {}
  foreach centre $centres {
    lappend loads 0.0
  }
  set far -1.0
  set far_point {}
  foreach point $rowpoints {
    lassign $point x y
    set best [nearest_centre $centres $x $y]
    lassign [lindex $centres $best] cx cy
    set d [expr {hypot($x - $cx, $y - $cy)}]
    if {$d > $far} {
      set far $d
      set far_point [list $x $y]
    }
  }
  foreach point $points {
    lassign $point x y w
    set best [nearest_centre $centres $x $y]
    lset loads $best [expr {[lindex $loads $best] + $w}]
  }
  return [list $far $far_point $loads]
}

# Rounds in which each centre steps towards the centre of the smallest
# circle round its points (Badoiu-Clarkson steps)
proc enclose {centres points rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    array unset members
    foreach point $points {
      lassign $point x y
      lappend members([nearest_centre $centres $x $y]) [list $x $y]
    }
    set next {}
    set index 0
    foreach centre $centres {
      set cluster [expr {[info exists members($index)] ? $members($index) : {}}]
      incr index
      lassign $centre cx cy
      for {set step 1} {$step <= 30 && [llength $cluster]} {incr step} {
        set far -1.0
        foreach member $cluster {
          lassign $member x y
          set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
          if {$d > $far} {
            set far $d
            lassign $member fx fy
          }
        }
        set cx [expr {$cx + ($fx - $cx) / ($step + 1.0)}]
        set cy [expr {$cy + ($fy - $cy) / ($step + 1.0)}]
      }
      lappend next [list $cx $cy]
    }
    set centres $next
  }
  return $centres
}

# Each centre onto the nearest bin that holds cells
proc snap {centres points} {
  set snapped {}
  foreach centre $centres {
    lassign $centre cx cy
    set best_d 1e30
    foreach point $points {
      lassign $point x y
      set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$d < $best_d} {
        set best_d $d
        set best [list $x $y]
      }
    }
    lappend snapped $best
  }
  return $snapped
}

proc nearest_centre {centres x y} {
  set best 0
  set best_d 1e30
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
    if {$d < $best_d} {
      set best_d $d
      set best $index
    }
    incr index
  }
  return $best
}

# The groups are spread by the standard cells' density: a weighted k-means
# over 10 um bins of placed cell area, started from the farthest-point
# spread so that thin strips get a group, then moved to the nearest bin
# that holds cells, since a centre between two strips can fall on a macro.
# One spread of the groups from a farthest-point start at the given bin:
# returns the farthest bin's distance and the centres
proc spread_groups {points rowpoints sites count dbu start} {
  set centres [list [lrange $start 0 1]]
  set nearest {}
  foreach point $points {
    lappend nearest 1e30
  }
  while {[llength $centres] < $count} {
    lassign [lindex $centres end] cx cy
    set far -1.0
    set far_point {}
    set index 0
    foreach point $points {
      lassign $point x y
      set d [expr {hypot($x - $cx, $y - $cy)}]
      if {$d < [lindex $nearest $index]} {
        lset nearest $index $d
      }
      if {[lindex $nearest $index] > $far} {
        set far [lindex $nearest $index]
        set far_point [list $x $y]
      }
      incr index
    }
    lappend centres $far_point
  }

  # weighted k-means
  for {set round 0} {$round < 40} {incr round} {
    set totals {}
    foreach centre $centres {
      lappend totals {0.0 0.0 0.0}
    }
    foreach point $points {
      lassign $point x y w
      set best [nearest_centre $centres $x $y]
      lassign [lindex $totals $best] tw tx ty
      lset totals $best [list [expr {$tw + $w}] [expr {$tx + $w * $x}] [expr {$ty + $w * $y}]]
    }
    set moved 0.0
    set next {}
    foreach centre $centres total $totals {
      lassign $total tw tx ty
      if {$tw == 0.0} {
        lappend next $centre
        continue
      }
      set new [list [expr {$tx / $tw}] [expr {$ty / $tw}]]
      set moved [expr {max($moved, hypot([lindex $new 0] - [lindex $centre 0], [lindex $new 1] - [lindex $centre 1]))}]
      lappend next $new
    }
    set centres $next
    if {$moved < $dbu} break
  }

  # The density centres leave the thin strips beside the macros and on
  # the port sides far from any group. While a cell lies farther than
  # SPARE_REACH from its group, each of the groups with the least cell
  # area is tried on that cell, with every group then drawn to the centre
  # of its cells' smallest circle and moved to the nearest bin with cells.
  # The trial that brings the farthest cell nearest is kept.
  set reach [expr {$::env(SPARE_REACH) * $dbu}]
  set centres [snap [enclose $centres $rowpoints 3] $sites]
  lassign [coverage $centres $rowpoints $points] far far_point loads
  for {set move 0} {$move < 100 && $far > $reach} {incr move} {
    set best ""
    foreach mover [lsort -real -indices $loads] {
      set trial [snap [enclose [lreplace $centres $mover $mover $far_point] $rowpoints 2] $sites]
      set result [coverage $trial $rowpoints $points]
      if {$best eq "" || [lindex $result 0] < [lindex $best 0]} {
        set best [concat $result [list $trial]]
      }
    }
    if {[lindex $best 0] >= $far} break
    lassign $best far far_point loads centres
  }
  return [list $far $centres]

}

# The cells, bins and row points that the placement of the groups reads:
# returns the groups by number, the 10 um bins of cell area, the bins where
# a group may stand and a point every 10 um of the rows
proc spare_inputs {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set step  [expr {10 * $dbu}]
  # Global placement can leave new buffers over a macro, where no spare
  # may stand, so such cells are not counted.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set groups {}
  array set weight {}
  array set sum_x  {}
  array set sum_y  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set group [spare_group_of $name]
    if {$group ne ""} {
      dict lappend groups $group $inst
      continue
    }
    if {[is_revision_tie $name]} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over_macro 0
    foreach macro $macros {
      lassign $macro x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set over_macro 1
      }
    }
    if {$over_macro} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set key "[expr {$x / $step}],[expr {$y / $step}]"
    if {![info exists weight($key)]} {
      set weight($key) 0.0
      set sum_x($key)  0.0
      set sum_y($key)  0.0
    }
    set weight($key) [expr {$weight($key) + $area}]
    set sum_x($key)  [expr {$sum_x($key) + $area * $x}]
    set sum_y($key)  [expr {$sum_y($key) + $area * $y}]
  }
  if {[dict size $groups] == 0} {
    error "spares: no spare group in the design"
  }

  set points {}
  foreach key [lsort [array names weight]] {
    lappend points [list [expr {$sum_x($key) / $weight($key)}] \
                         [expr {$sum_y($key) / $weight($key)}] $weight($key)]
  }

  # Groups stand on bins with cells, but not in the side channels and the
  # other soft blockages, which stay free of logic, nor beside the SRAM
  # address and mask pins, whose drivers must find room in the pockets.
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} continue
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set clearance [expr {20 * $dbu}]
  set channels {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set sites {}
  foreach point $points {
    lassign $point x y
    set free 1
    foreach channel $channels {
      lassign $channel x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set free 0
        break
      }
    }
    foreach pin $pins {
      lassign $pin px py
      if {abs($x - $px) < $clearance && abs($y - $py) < $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend sites $point
    }
  }

  # Reach is judged over every 10 um of the rows, so that cells that
  # repair adds later in a sparse strip are within reach too.
  set rowpoints {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      lappend rowpoints [list $x $y]
    }
  }

  return [list $groups $points $sites $rowpoints]
}

# The search for the places of the spread groups, which make spare-sites
# runs and whose result flow/spare_sites.tsv holds
proc search_spare_sites {points sites rowpoints count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # The spread is started from four bins (the heaviest and three corners
  # of the cells), and the one that leaves the farthest cell nearest is
  # taken.
  set starts [list [lindex [lsort -real -decreasing -index 2 $points] 0]]
  foreach sign {{1 1} {-1 -1} {-1 1}} {
    lassign $sign sx sy
    set best_point ""
    foreach point $points {
      lassign $point x y
      set score [expr {$sx * $x + $sy * $y}]
      if {$best_point eq "" || $score < $best_score} {
        set best_point $point
        set best_score $score
      }
    }
    lappend starts $best_point
  }
  set far ""
  foreach start $starts {
    lassign [spread_groups $points $rowpoints $sites $count $dbu $start] start_far start_centres
    puts [format "spares: start at (%.1f, %.1f) um leaves a row %.1f um from its group" \
      [expr {[lindex $start 0] / $dbu}] [expr {[lindex $start 1] / $dbu}] [expr {$start_far / $dbu}]]
    if {$far eq "" || $start_far < $far} {
      set far $start_far
      set snapped $start_centres
    }
  }
  puts [format "spares: farthest row %.1f um from its group before legalization" [expr {$far / $dbu}]]
  return $snapped
}

# The table of places: one line a group, number and centre in um
proc write_spare_sites {file centres note} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $file w]
  puts $channel "# spare_sites.tsv : places of the spread spare groups, in um"
  puts $channel "# generated by make spare-sites (flow/spare_search.tcl with the search of"
  puts $channel "# flow/spares.tcl) $note; do not edit"
  puts $channel "# group\tx\ty"
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    puts $channel [format "%d\t%.3f\t%.3f" $index [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
    incr index
  }
  close $channel
}

proc read_spare_sites {file count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $file]
  set centres {}
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^([0-9]+)\t([0-9.]+)\t([0-9.]+)$} $line -> group x y] || $group != [llength $centres]} {
      close $channel
      error "spares: $file line $line_number not read: '$line'"
    }
    lappend centres [list [expr {$x * $dbu}] [expr {$y * $dbu}]]
  }
  close $channel
  if {[llength $centres] != $count} {
    error "spares: $file holds [llength $centres] places for $count spread groups"
  }
  return $centres
}

# The centre of the register block's cells, moved to the nearest bin where
# a group may stand
proc register_site {sites} {
  set prefix $::env(SPARE_REGISTER_BLOCK)
  set sum_x 0.0
  set sum_y 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0 || [is_revision_tie $name]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr cells
  }
  if {$cells == 0} {
    error "spares: no cell of the register block $prefix"
  }
  return [lindex [snap [list [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]] $sites] 0]
}

# Every group but the last at its place in the table (SPARE_SITES), the
# last beside the register block. The search is not run here: a missing or
# short table stops the step, and make spare-sites writes a new one.
# Each revision tie beside the gate that reads its bit. The repairs move
# and resize the readers, so the global-route stage places the ties again.
proc place_revision_ties {} {
  set block [ord::get_db_block]
  set ties 0
  foreach inst [$block getInsts] {
    if {![is_revision_tie [$inst getName]]} continue
    set reader ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![is_revision_net [$net getName]]} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set reader [$load getInst]
        }
      }
    }
    if {$reader eq ""} {
      error "spares: revision tie [$inst getName] reads into nothing"
    }
    set box [$reader getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    incr ties
  }
  return $ties
}

proc place_spares {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [spare_inputs] groups points sites rowpoints
  set count [dict size $groups]
  if {$count != $::env(SPARE_GROUPS)} {
    error "spares: $count groups in the design, SPARE_GROUPS is $::env(SPARE_GROUPS)"
  }
  set spread [expr {$count - 1}]
  if {![file exists $::env(SPARE_SITES)]} {
    error "spares: no table of places $::env(SPARE_SITES); make spare-sites writes it"
  }
  set snapped [read_spare_sites $::env(SPARE_SITES) $spread]
  puts "spares: $spread places read from [file tail $::env(SPARE_SITES)]"
  set register [register_site $sites]
  lassign [coverage $snapped $rowpoints $points] far
  puts [format "spares: spread groups leave a row %.1f um from its group before legalization" [expr {$far / $dbu}]]
  puts [format "spares: group %d beside the register block at (%.1f, %.1f) um" $spread \
    [expr {[lindex $register 0] / $dbu}] [expr {[lindex $register 1] / $dbu}]]
  lappend snapped $register


  # each group's cells at its centre, in the order of the group numbers;
  # detailed placement spreads them into free sites around it
  set index 0
  foreach group [lsort -integer [dict keys $groups]] {
    lassign [lindex $snapped $index] cx cy
    foreach inst [dict get $groups $group] {
      set master [$inst getMaster]
      $inst setLocation [expr {int($cx) - [$master getWidth] / 2}] [expr {int($cy) - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    puts [format "spares: group %2d at (%.1f, %.1f) um" $group [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
    incr index
  }

  set ties [place_revision_ties]
  puts "spares: $count groups placed, $ties revision ties beside their readers"
}

# =============================================================================
# Reserved access
# =============================================================================

# Output pins of the kit's cells lie on li1 and an unused one has no
# contact. met1 and met2 over each unused spare output and over each
# revision tie's free output are kept from the router, so that a metal
# revision can place the mcon contact there and leave by via1 without
# moving another net's wires.
# An output that drives nothing, on no net or alone on its own
proc free_output {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  return [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
}

proc reserve_spare_access {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set layers [list [$tech findLayer met1] [$tech findLayer met2]]
  set li1 [$tech findLayer li1]
  set reserved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[spare_group_of $name] eq "" && ![is_revision_tie $name]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || ![free_output $iterm]} continue
      set mterm [$iterm getMTerm]
      set largest ""
      set largest_area 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $li1} continue
          set area [expr {[$box getDX] * [$box getDY]}]
          if {$area > $largest_area} {
            set largest_area $area
            set largest [$box getBox]
          }
        }
      }
      if {$largest eq ""} {
        error "spares: no li1 shape on [$inst getName]/[$mterm getName]"
      }
      $transform apply $largest
      foreach layer $layers {
        odb::dbObstruction_create $block $layer \
          [$largest xMin] [$largest yMin] [$largest xMax] [$largest yMax]
      }
      incr reserved
    }
  }
  puts "spares: met1 and met2 reserved over $reserved free outputs"
}
