# =============================================================================
# padding.tcl : placement padding before legalization
# =============================================================================

# A tie cell abutting some cells breaks the npc.2 spacing rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# -----------------------------------------------------------------------------
# Address drivers on sites beside their pins
# -----------------------------------------------------------------------------

# The center channel is dense, and legalization pushed some drivers past
# 30 um from their pins. Each driver is put on the nearest free site outside
# its macro's halo, on the row of its pin, and fixed there, so that
# legalization moves the other cells instead.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# rows stop 5 um short of each macro (its halo)
set halo  [expr {round(5.0 * $dbu)}]

set ::taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc site_free {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box a b c d
    if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
      return 0
    }
  }
  return 1
}

set fixed_drivers 0
foreach inst [$block getInsts] {
  if {![string match macro_driver* [$inst getName]]} continue
  set pin_term ""
  set net [[$inst findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin_term $iterm
    }
  }
  if {$pin_term eq ""} continue
  set macro [[$pin_term getInst] getBBox]
  set pin   [$pin_term getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set edges [list \
    [expr {$pin_x - [$macro xMin]}] left \
    [expr {[$macro xMax] - $pin_x}] right \
    [expr {$pin_y - [$macro yMin]}] bottom \
    [expr {[$macro yMax] - $pin_y}] top]
  set facing [lindex [lsort -real -stride 2 -index 0 $edges] 1]

  # the row beside the pin, within 10 um beyond the halo
  set slack [expr {round(10.0 * $dbu)}]
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    switch -- $facing {
      right {
        set fits [expr {$pin_y >= [$box yMin] && $pin_y < [$box yMax] &&
                        [$box xMin] >= [$macro xMax] && [$box xMin] <= [$macro xMax] + $halo + $slack}]
        set start [expr {max([$macro xMax] + $halo, [$box xMin])}]
      }
      left {
        set fits [expr {$pin_y >= [$box yMin] && $pin_y < [$box yMax] &&
                        [$box xMax] <= [$macro xMin] && [$box xMax] >= [$macro xMin] - $halo - $slack}]
        set start [expr {min([$macro xMin] - $halo, [$box xMax]) - $width}]
      }
      bottom {
        set fits [expr {$pin_x >= [$box xMin] && $pin_x < [$box xMax] - $width &&
                        [$box yMax] <= [$macro yMin] - $halo && [$box yMax] >= [$macro yMin] - $halo - $slack}]
        set start [expr {$pin_x - $width / 2}]
      }
      top {
        set fits [expr {$pin_x >= [$box xMin] && $pin_x < [$box xMax] - $width &&
                        [$box yMin] >= [$macro yMax] + $halo && [$box yMin] <= [$macro yMax] + $halo + $slack}]
        set start [expr {$pin_x - $width / 2}]
      }
    }
    if {$fits} {
      set row_found $row
      break
    }
  }
  if {$row_found eq ""} continue

  # nearest free site, stepping away from the macro or to either side
  set box   [$row_found getBBox]
  set site  [[$row_found getSite] getWidth]
  set start [expr {[$box xMin] + int(round(double($start - [$box xMin]) / $site)) * $site}]
  set placed 0
  for {set tries 0} {$tries < 40 && !$placed} {incr tries} {
    switch -- $facing {
      right   { set x [expr {$start + $tries * $site}] }
      left    { set x [expr {$start - $tries * $site}] }
      default { set x [expr {$start + (($tries % 2) ? -1 : 1) * (($tries + 1) / 2) * $site}] }
    }
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    set placed [site_free $x [$box yMin] [expr {$x + $width}] [$box yMax]]
  }
  if {!$placed} continue

  $inst setOrient [$row_found getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  lappend ::taken [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
  incr fixed_drivers
}
puts "padding: $fixed_drivers address drivers fixed beside their pins"
