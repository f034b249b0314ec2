# =============================================================================
# clock_figures.tcl : insertion delay and port-register skew at one corner
# =============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

# Latency of a register's rising clock edge, midway between early and
# late, as sign-off takes it
proc clock_latency {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  return [expr {($early + $late) / 2 - $rise}]
}

set output [open $::env(CLOSURE_OUT) w]

# -----------------------------------------------------------------------------
# Sinks of each tree
# -----------------------------------------------------------------------------

# Rising-edge registers; SRAMs and clock gates are no sinks of the tree
set latencies {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue
    set latency [clock_latency $pin $clock]
    if {$latency ne ""} {
      dict set latencies $name [get_full_name $cell] $latency
    }
  }
  if {![dict exists $latencies $name]} {
    error "clock_figures: $name reaches no register"
  }
  set values [dict values [dict get $latencies $name]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $output [join [list clock $name [get_property $clock period] [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]] \t]
  dict set means $name $mean
}

# -----------------------------------------------------------------------------
# Registers on port paths
# -----------------------------------------------------------------------------

# Registers that capture from an input, leaving out the resets, whose
# paths end in recovery checks, and registers that launch to an output
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
set port_cells {}
foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 10000000] {
  if {[$end check_role] in {recovery removal}} continue
  dict set port_cells [get_full_name [get_cells -of_objects [$end pin]]] 1
}
set outputs [all_outputs]
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  if {[$pin is_top_level_port]} continue
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# The bar is a share of the period or a floor, whichever is larger; a
# block with macros gets the wider pair.
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  incr macros [[$inst getMaster] isBlock]
}
lassign [expr {$macros ? {0.03 0.5} : {0.02 0.3}}] share floor
dict for {name registers} $latencies {
  set mean [dict get $means $name]
  set period [get_property [get_clocks $name] period]
  set bar [expr {max($share * $period, $floor)}]
  set count 0
  set worst 0.0
  set worst_cell ""
  dict for {cell latency} $registers {
    if {![dict exists $port_cells $cell]} continue
    incr count
    set offset [expr {abs($latency - $mean)}]
    if {$offset >= $worst} {
      set worst $offset
      set worst_cell $cell
    }
  }
  puts $output [join [list port $name $count $worst $bar $worst_cell] \t]
}
puts $output end
close $output
puts "clock_figures: done"
