# =============================================================================
# macro_drivers.tcl : drivers beside the SRAM address and mask pins
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The kit limits these pins to 40 ps of slew, which no cell meets at ss.
# A large driver a few um away comes nearest, so each pin gets its own,
# just outside the macro's halo, and legalization moves it into the pocket.
set reach 8.0
set added 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr0|addr1|wmask0)\[} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    set constant 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        set constant 1
      }
    }
    if {$constant} continue

    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edges [list \
      [expr {$x - [$box xMin]}] left \
      [expr {[$box xMax] - $x}] right \
      [expr {$y - [$box yMin]}] bottom \
      [expr {[$box yMax] - $y}] top]
    set facing [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    set step [expr {round($reach * $dbu)}]
    switch -- $facing {
      left   { set x [expr {[$box xMin] - $step}] }
      right  { set x [expr {[$box xMax] + $step}] }
      bottom { set y [expr {[$box yMin] - $step}] }
      top    { set y [expr {[$box yMax] + $step}] }
    }

    set load [sta::find_pin "[$inst getName]/$pin"]
    if {$load eq "NULL" || $load eq ""} {
      error "macro_drivers: timer has no pin [$inst getName]/$pin"
    }
    insert_buffer -buffer_cell $::env(MACRO_PIN_DRIVER) -load_pins $load \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_driver -net_name macro_driver_net
    incr added
  }
}

puts "macro_drivers: $added drivers placed at SRAM address and mask pins"
