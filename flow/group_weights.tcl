# =============================================================================
# group_weights.tcl : placement weights of gated register groups
# =============================================================================

set block [ord::get_db_block]

source [file dirname [file normalize [info script]]]/spares.tcl

# Every gated clock net but the spare groups' is weighted for global
# placement, so that each gate's registers stay together. The placer
# otherwise saw them tied only by data paths sliced by bit across the
# gates: it interleaved registers of different gates and put accumulator
# slices of the assembler groups between the east SRAMs, and the tree got
# more and emptier leaves.
set weighted 0
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [spare_group_of [$inst getName]] ne ""} continue
  set net [$gclk getNet]
  if {$net eq "NULL"} {
    error "group_weights: [$inst getName] drives no clock net"
  }
  $net setWeight $::env(GATED_CLOCK_WEIGHT)
  incr weighted
}
if {$weighted == 0} {
  error "group_weights: no clock gate found"
}
puts "group_weights: $weighted gated clock nets at weight $::env(GATED_CLOCK_WEIGHT)"
