# =============================================================================
# clock_report.tcl : insertion delay, skew and port-register skew
# =============================================================================

# Test controls and resets are constant or retimed in functional mode, so
# their registers are not port registers.
set ::static_ports {scan_en test_mode core_rst_n cfg_rst_n}

# Latency of a register's rising clock edge at one corner, midway between
# early and late
proc clock_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc clock_report {file} {
  set report [open $file w]
  set corners [lmap scene [sta::scenes] { $scene name }]

  # Register clock pins by instance, and the SRAM clock pins apart
  set registers {}
  foreach clock {core_clk cfg_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set registers [get_full_name [get_cells -of_objects $pin]] [list $clock $pin]
    }
  }
  set macros {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_macro]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend macros [list [get_name [lindex [get_property $pin clocks] 0]] $pin]
      }
    }
  }

  # Registers on port paths
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $::static_ports || [llength [get_clocks -quiet $name]]} continue
    lappend inputs $port
  }
  set port_cells [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set port_registers {}
  foreach cell $port_cells {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      dict set port_registers $name 1
    }
  }

  puts $report [format "%-9s %-6s %7s %7s %7s %7s %7s %9s" \
    clock corner sinks min mean max skew "port skew"]
  foreach clock {core_clk cfg_clk} {
    set period [get_property [get_clocks $clock] period]
    foreach corner $corners {
      set latencies {}
      set port_latencies {}
      dict for {name entry} $registers {
        lassign $entry register_clock pin
        if {$register_clock ne $clock} continue
        set latency [clock_latency $pin $clock $corner]
        if {$latency eq ""} continue
        lappend latencies $latency
        if {[dict exists $port_registers $name]} {
          lappend port_latencies $latency
        }
      }
      if {![llength $latencies]} continue
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      set low  [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set port_skew 0.0
      foreach latency $port_latencies {
        set port_skew [expr {max($port_skew, abs($latency - $mean))}]
      }
      puts $report [format "%-9s %-6s %7d %7.3f %7.3f %7.3f %7.3f %9.3f" \
        $clock $corner [llength $latencies] $low $mean $high [expr {$high - $low}] $port_skew]
    }
    puts $report [format "%-9s port registers within %.3f ns (3%% of %.1f) or 0.500 ns of the mean" \
      $clock [expr {0.03 * $period}] $period]
  }

  # SRAM clock pins against the registers
  puts $report ""
  foreach corner $corners {
    foreach entry $macros {
      lassign $entry clock pin
      set latency [clock_latency $pin $clock $corner]
      puts $report [format "%-6s %-36s %s" $corner [get_full_name $pin] \
        [expr {$latency eq "" ? "no arrival" : [format %.3f $latency]}]]
    }
  }

  puts $report ""
  foreach corner $corners {
    with_output_to_variable text [list report_clock_skew -scene $corner]
    puts $report $text
  }
  close $report
}
