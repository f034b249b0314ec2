# =============================================================================
# metal_splice_pin_dropped.tcl : a routed design whose net lost a pin
# =============================================================================

# Usage: tclsh metal_splice_pin_dropped.tcl ROUTED_DEF NETS OUT_DEF
# Copies the routed design of a metal revision and takes the last
# connection out of the first changed net that has more than two, on the
# line where it stands. flow/metal_splice.tcl must refuse the copy.
lassign $argv routed_def nets_file out_def

set channel [open $nets_file]
set nets [split [string trim [read $channel]] \n]
close $channel
set channel [open $routed_def]
set lines [split [read $channel] \n]
close $channel

set edited ""
set inside ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^    - (\S+)} $line -> net]} {
    set inside [expr {$net in $nets && $edited eq "" ? $net : ""}]
    set groups 0
  }
  if {$inside eq ""} continue
  set before [lindex [split $line +] 0]
  set found [regexp -all -indices -inline {\([^()]*\)} $before]
  incr groups [llength $found]
  if {[string first " + " $line] >= 0 || [string match "*;" $line]} {
    if {$groups > 2 && [llength $found] > 0} {
      lassign [lindex $found end] first last
      lset lines $index [string replace $line $first $last]
      set edited $inside
    }
    set inside ""
  }
}
if {$edited eq ""} {
  error "metal splice case: no changed net with more than two connections"
}
set channel [open $out_def w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "metal splice case: a connection taken out of $edited"
