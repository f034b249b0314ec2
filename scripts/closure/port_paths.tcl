# =============================================================================
# port_paths.tcl : slack and hold cells of each port path at one corner
# =============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

# Hold cells are the delay cells of the kit's hold list and every cell that
# a hold repair named hold*. The list's plain buffer also serves the port
# buffers, so it counts only by name.
set hold_masters [lsearch -all -inline -regexp [split [string trim $::env(CLOSURE_HOLD_CELLS)]] {dly}]
proc hold_cells {path} {
  global hold_masters
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match hold* $name] || [get_property $cell ref_name] in $hold_masters} {
      dict set cells $name 1
    }
  }
  return [dict keys $cells]
}

# -----------------------------------------------------------------------------
# One line for each port bit and check
# -----------------------------------------------------------------------------

# port, direction, check, slack in ns, hold cells on that path, the cells
set output [open $::env(CLOSURE_OUT) w]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  set direction [get_property $object direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $object -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $object -path_delay $side -group_path_count 1]
    }
    foreach path $paths {
      set cells [hold_cells $path]
      puts $output [join [list port $port $direction $side \
        [format %.4f [get_property $path slack]] [llength $cells] [join $cells " "]] \t]
    }
  }
}
puts $output end
close $output
