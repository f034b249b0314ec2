# =============================================================================
# reset_crossing_ready.tcl : config_ready cleared by the core reset
# =============================================================================

# Sourced by the reset crossing check after the netlist is linked. The
# config_ready register's clear moves to the core reset, the net that
# clears the link output enable.
proc case_flop {pattern} {
  set flops {}
  foreach flop [all_registers -cells] {
    if {[regexp "^$pattern\$" [get_full_name $flop]]} {
      lappend flops $flop
    }
  }
  if {[llength $flops] != 1} {
    error "reset crossing case: [llength $flops] flops match $pattern"
  }
  return [lindex $flops 0]
}

set enable [case_flop {u_config\.link_out_en(\$.*|_reg|_sky130_fd_sc_hd__\w+)?}]
set ready  [case_flop {u_config\.u_receiver\.config_ready(\$.*|_reg|_sky130_fd_sc_hd__\w+)?}]

set core_reset [get_nets -of_objects [get_pins -of_objects $enable -filter "lib_pin_name==RESET_B"]]
set pin        [get_pins -of_objects $ready -filter "lib_pin_name==RESET_B"]
disconnect_pin [get_nets -of_objects $pin] $pin
connect_pin $core_reset $pin
puts "reset crossing case: [get_full_name $pin] moved to [get_full_name $core_reset]"
