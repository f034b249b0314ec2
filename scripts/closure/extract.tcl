# =============================================================================
# extract.tcl : routed layout extracted with one set of rules
# =============================================================================

foreach lef $::env(CLOSURE_LEFS) {
  read_lef $lef
}
read_def $::env(CLOSURE_DEF)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Routed length of each net
# -----------------------------------------------------------------------------

# A DEF of an earlier stage carries no signal wires, and extraction would
# then give pin-to-pin nothing for every net: that is refused here.
suppress_message GRT 239
suppress_message GRT 240
report_wire_length -net * -detailed_route -file $::env(CLOSURE_OUT_DIR)/wire_length.txt
set routed_length {}
set channel [open $::env(CLOSURE_OUT_DIR)/wire_length.txt r]
while {[gets $channel line] >= 0} {
  if {[llength $line] == 4 && [string is double -strict [lindex $line 2]]} {
    dict set routed_length [string map {\\ {}} [lindex $line 1]] [lindex $line 2]
  }
}
close $channel

set lengths [open $::env(CLOSURE_OUT_DIR)/lengths.txt w]
set routed 0
set signals 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signals
  set name [string map {\\ {}} [$net getName]]
  if {![dict exists $routed_length $name] || [dict get $routed_length $name] <= 0} continue
  incr routed
  puts $lengths [format "%s\t%s\t%.3f" $name $type [dict get $routed_length $name]]
}
close $lengths
puts [format "extract: %d of %d signal nets routed" $routed $signals]
if {$routed < 0.9 * $signals} {
  error "extract: only $routed of $signals signal nets have wires in $::env(CLOSURE_DEF); it is not a routed layout"
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# Each rules file of the kit holds one model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CLOSURE_RULES)
write_spef $::env(CLOSURE_OUT_DIR)/$::env(CLOSURE_RC).spef
puts "extract: done"
