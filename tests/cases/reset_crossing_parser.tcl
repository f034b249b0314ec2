# =============================================================================
# reset_crossing_parser.tcl : parser write strobe on the link reset
# =============================================================================

# Sourced by the reset crossing check after the netlist is linked. The
# parser's write strobe takes its data from the core side's asynchronous
# link reset, the net that also clears the link-up flag.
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

set link_up [case_flop {u_config\.core_link_up(\$.*|_reg|_sky130_fd_sc_hd__\w+)?}]
set strobe  [case_flop {u_config\.u_parser\.reg_wr(\$.*|_reg|_sky130_fd_sc_hd__\w+)?}]

set link_reset [get_nets -of_objects [get_pins -of_objects $link_up -filter "lib_pin_name==RESET_B"]]
set pin        [get_pins -of_objects $strobe -filter "lib_pin_name==D"]
disconnect_pin [get_nets -of_objects $pin] $pin
connect_pin $link_reset $pin
puts "reset crossing case: [get_full_name $pin] moved to [get_full_name $link_reset]"
