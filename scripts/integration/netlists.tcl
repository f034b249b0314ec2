# =============================================================================
# netlists.tcl : top and wrapper netlists around the block
# =============================================================================

# Run as: tclsh netlists.tcl ABSTRACT.lef MODEL.lib FOLDER
lassign $argv abstract_lef model_lib folder
source [file join [file dirname [info script]] block_views.tcl]

set flop sky130_fd_sc_hd__dfxtp_1
set ports [abstract_ports $abstract_lef]
lassign [model_clocks $model_lib] pin_clocks insertion
set clocks [lsort [dict keys $insertion]]

# -----------------------------------------------------------------------------
# Clock of each pin
# -----------------------------------------------------------------------------

# A pin takes the clock of its arcs in the model. A reset has arcs to both
# clocks and takes the one of its own domain (core_rst_n, core_clk). An
# unread bit takes the clock of its bus. Pins without arcs in any bit, the
# test controls, stay top-level ports.
proc pin_clock {name bus} {
  upvar pin_clocks pin_clocks clocks clocks
  set found {}
  if {[dict exists $pin_clocks $name]} {
    set found [dict get $pin_clocks $name]
  } else {
    dict for {other other_clocks} $pin_clocks {
      if {[regexp {^(\w+)\[\d+\]$} $other -> other_bus] && $other_bus eq $bus} {
        set found $other_clocks
        break
      }
    }
  }
  if {[llength $found] > 1} {
    set own [lsearch -inline $found "[lindex [split $name _] 0]_*"]
    set found [expr {$own eq "" ? {} : $own}]
  }
  return $found
}

set top_ports $clocks
set wires {}
set flops {}
set connections {}
foreach port $ports {
  lassign $port bus direction width
  lappend connections ".$bus\($bus\)"
  if {$bus in $clocks} continue
  set bits [list $bus]
  if {$width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$bus\[$bit\]"
    }
  }
  set bus_clocks [lsort -unique [lmap bit $bits { pin_clock $bit $bus }]]
  if {$bus_clocks eq {{}} || $bus_clocks eq {}} {
    if {$direction ne "input"} {
      error "netlists: output $bus has no clock in the model"
    }
    lappend top_ports $bus
    continue
  }
  lappend wires [list $bus $width]
  foreach bit $bits {
    set clock [pin_clock $bit $bus]
    if {[llength $clock] != 1} {
      error "netlists: no single clock for $bit (found '$clock')"
    }
    set label [string map {[ _ ] {}} $bit]
    if {$direction eq "input"} {
      # Each launch flop holds its value, so that it is placed by the pin alone
      lappend flops "  $flop drive_$label (.CLK($clock), .D($bit), .Q($bit));"
    } else {
      lappend flops "  $flop capture_$label (.CLK($clock), .D($bit), .Q());"
    }
  }
}

# -----------------------------------------------------------------------------
# Top with a flop at each timed pin
# -----------------------------------------------------------------------------

file mkdir $folder
set top [open $folder/gubbio_zsu_top.v w]
puts $top "module gubbio_zsu_top ([join $top_ports {, }]);"
foreach name $top_ports {
  puts $top "  input $name;"
}
foreach wire $wires {
  lassign $wire name width
  puts $top "  wire [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $top ""
puts $top [join $flops \n]
puts $top ""
puts $top "  gubbio_zsu u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top

# -----------------------------------------------------------------------------
# Wrapper with the block's own ports
# -----------------------------------------------------------------------------

set wrapper [open $folder/gubbio_zsu_wrap.v w]
puts $wrapper "module gubbio_zsu_wrap ([join [lmap port $ports { lindex $port 0 }] {, }]);"
foreach port $ports {
  lassign $port name direction width
  puts $wrapper "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $wrapper "  gubbio_zsu u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

puts "netlists: [llength $flops] flops at the block's pins, top-level ports [join $top_ports {, }]"
