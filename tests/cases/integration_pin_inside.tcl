# =============================================================================
# integration_pin_inside.tcl : adc_valid pin moved off the south edge
# =============================================================================

# Run by the integration check on a copy of the abstract, as
# tclsh integration_pin_inside.tcl IN.lef OUT.lef. The pin's shapes are
# moved 40 um up into the block, under its met2 obstruction.
lassign $argv source_lef target_lef
set source_file [open $source_lef]
set lines [split [read $source_file] \n]
close $source_file

set inside 0
set moved 0
set edited {}
foreach line $lines {
  if {$line eq "  PIN adc_valid"} {
    set inside 1
  } elseif {$line eq "  END adc_valid"} {
    set inside 0
  } elseif {$inside && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head x0 y0 x1 y1 tail]} {
    set line "$head$x0 [expr {$y0 + 40.0}] $x1 [expr {$y1 + 40.0}]$tail"
    incr moved
  }
  lappend edited $line
}
if {!$moved} {
  error "integration case: no shape of adc_valid in $source_lef"
}

set target_file [open $target_lef w]
puts -nonewline $target_file [join $edited \n]
close $target_file
puts "integration case: $moved shapes of adc_valid moved 40 um into the block"
