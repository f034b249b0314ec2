# =============================================================================
# model_check_out_valid.tcl : out_valid clock-to-output 2% short in a model
# =============================================================================

# Run by the model check on a copy of the slow timing model, as
# tclsh model_check_out_valid.tcl IN.lib OUT.lib. Every delay table of the
# pin is scaled by 0.98, so the model promises out_valid 0.1 ns early.
lassign $argv source_lib target_lib
set source_file [open $source_lib]
set lines [split [read $source_file] \n]
close $source_file

set inside 0
set delay_table 0
set scaled 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set inside [expr {$pin eq "out_valid"}]
  }
  if {$inside && [regexp {^\s*cell_(rise|fall)\(} $line]} {
    set delay_table 1
  } elseif {[regexp {^\s*\}} $line]} {
    set delay_table 0
  } elseif {$delay_table && [regexp {^(\s*(?:values\()?")([^"]+)(".*)$} $line -> head numbers tail]} {
    set numbers [join [lmap value [split $numbers ,] { format %.5f [expr {0.98 * $value}] }] ,]
    set line "$head$numbers$tail"
    incr scaled
  }
  lappend edited $line
}
if {!$scaled} {
  error "model check case: no delay table of out_valid in $source_lib"
}

set target_file [open $target_lib w]
puts -nonewline $target_file [join $edited \n]
close $target_file
puts "model check case: $scaled rows of out_valid's delay tables scaled by 0.98"
