# =============================================================================
# port_timing.tcl : setup, hold and clock-to-output of every port
# =============================================================================

# One corner a session, for the routed block with its parasitics or for
# its timing model, both read against the constraints that the model was
# written from.
set corner $::env(MODEL_CHECK_CORNER)
set views  $::env(MODEL_CHECK_VIEWS)
foreach library $::env(MODEL_CHECK_LIBS) {
  read_liberty $library
}
if {$::env(MODEL_CHECK_SIDE) eq "block"} {
  read_verilog $views/gubbio_zsu.v
  link_design gubbio_zsu
  read_spef $views/parasitics/$corner.spef
} else {
  read_verilog $::env(MODEL_CHECK_WRAPPER)
  link_design gubbio_zsu_wrap
}
set ::clock_tree_built 1
set ::core_period $::env(MODEL_CHECK_PERIOD)
source $views/model_sdc/gubbio_zsu_func.sdc

# =============================================================================
# Figures
# =============================================================================

# Each figure is counted from the clock edge at the clock port, so that it
# reads as the model's arcs do and the port's own input delay drops out:
# setup = capture period - slack - arrival at the port, hold = arrival at
# the port - slack, clock-to-output = arrival at the port. The worst path
# to each capture clock is taken. Each figure also gives the length of its
# path inside the block, the capture clock's insertion included.
set output [open $::env(MODEL_CHECK_OUT) w]
puts $output "port,figure,clock,ns,path_ns"
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    foreach {side figure} {max setup min hold} {
      foreach end [find_timing_paths -from $object -path_delay $side -group_path_count 1 -unique_paths_to_endpoint] {
        set clock [get_property $end endpoint_clock]
        set slack [get_property $end slack]
        set points [get_property $end points]
        set arrival [get_property [lindex $points 0] arrival]
        set path [expr {[get_property [lindex $points end] arrival] - $arrival + [sta::time_sta_ui [$end target_clk_delay]]}]
        if {[$end is_path_delay]} {
          # A path bounded by set_max_delay has no capture edge: its figure
          # is the latest arrival at the port that the bound allows
          puts $output [format "%s,latest_arrival,bound,%.4f,%.4f" $port [expr {$arrival + $slack}] $path]
          continue
        }
        if {$figure eq "setup"} {
          set value [expr {[get_property $clock period] - $slack - $arrival}]
        } else {
          set value [expr {$arrival - $slack}]
        }
        puts $output [format "%s,%s,%s,%.4f,%.4f" $port $figure [get_name $clock] $value $path]
      }
    }
  } else {
    foreach {side figure} {max clock_to_output_max min clock_to_output_min} {
      foreach end [find_timing_paths -to $object -path_delay $side -group_path_count 1] {
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        puts $output [format "%s,%s,%s,%.4f,%.4f" $port $figure [get_name [get_property $end startpoint_clock]] $arrival $arrival]
      }
    }
  }
}
close $output
puts "port timing: $::env(MODEL_CHECK_SIDE) at $corner written to $::env(MODEL_CHECK_OUT)"
