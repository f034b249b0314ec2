# =============================================================================
# clocks_report.tcl : insertion delay and port-register skew by layout
# =============================================================================

set clocks_dir $::env(CLOSURE_CLOCKS_DIR)
set layouts    $::env(CLOSURE_CLOCK_LAYOUTS)

set failures {}
set clock_lines {}
set port_lines {}
foreach layout $layouts {
  foreach corner {slow fast} {
    set path $clocks_dir/${layout}_$corner.clocks
    if {![file exists $path]} {
      lappend failures "no clock figures $path"
      continue
    }
    set channel [open $path r]
    set sections {}
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        clock {
          lassign $fields - clock period sinks low mean high
          lappend clock_lines [format "%-6s %-5s %-9s %7.1f %6d %7.3f %7.3f %7.3f %7.3f" \
            $layout $corner $clock $period $sinks $low $mean $high [expr {$high - $low}]]
          dict lappend sections clock $clock
        }
        port {
          lassign $fields - clock count worst bar cell
          set pass [expr {$count > 0 && $worst <= $bar}]
          lappend port_lines [format "%-6s %-5s %-9s %6d %7.3f %7.3f %-6s %s" \
            $layout $corner $clock $count $worst $bar [expr {$pass ? "pass" : "FAIL"}] $cell]
          dict lappend sections port $clock
          if {!$pass} {
            lappend failures [format "%s %s %s: port register %s is %.3f ns from the mean, over %.3f" \
              $layout $corner $clock $cell $worst $bar]
          }
        }
        end {
          dict set sections end 1
        }
      }
    }
    close $channel
    foreach section {clock port end} {
      if {![dict exists $sections $section]} {
        lappend failures "$path has no $section section"
      }
    }
  }
}

set report [open $clocks_dir/clocks.rpt w]

proc section {title} {
  puts $::report ""
  puts $::report "# [string repeat - 77]"
  puts $::report "# $title"
  puts $::report "# [string repeat - 77]"
  puts $::report ""
}

puts $report "Clock figures of the block, in the functional mode"
puts $report ""
puts $report "Latency is the rising edge's arrival at a register's clock pin, midway between early and late."
puts $report "Sinks are the rising-edge registers. SRAMs and clock gates are left out, as sign-off leaves them."

section "Insertion delay at the sinks (ns)"
puts $report [format "%-6s %-5s %-9s %7s %6s %7s %7s %7s %7s" layout corner clock period sinks min mean max spread]
foreach line $clock_lines {
  puts $report $line
}

section "Port registers against the mean arrival (ns)"
puts $report "The bar is the larger of 3% of the period and 0.5 ns in a block with macros (else 2% and 0.3 ns)."
puts $report ""
puts $report [format "%-6s %-5s %-9s %6s %7s %7s %-6s %s" layout corner clock count worst bar result register]
foreach line $port_lines {
  puts $report $line
}

section "Result"
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL  $failure"
  }
  puts $report "clock figures FAILED"
} else {
  puts $report "clock figures PASSED"
}
close $report

set channel [open $clocks_dir/clocks.rpt r]
puts [read $channel]
close $channel
exit [expr {[llength $failures] > 0}]
