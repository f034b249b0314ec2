# =============================================================================
# link_reset_delay.tcl : delay cells before the link reset synchronizer
# =============================================================================

# cfg_rst_n also clears u_config.u_core_link_reset, a core_clk synchronizer.
# Capture and shift time its removal there with both clocks in phase, and
# it needs about 0.6 ns more than the port's own wire at ss. Left to the
# hold repair, the delay went onto the port's trunk, ahead of the bypass.
# This step puts a chain of delay cells on the synchronizer's branch
# alone, so that the trunk and the bypass behind it stay fast.
set link_reset_pins [get_pins {u_config.u_core_link_reset.stage*/RESET_B}]
if {[llength $link_reset_pins] != 2} {
  error "link_reset_delay: 2 synchronizer reset pins expected, found [llength $link_reset_pins]"
}

set link_reset_cells {}
foreach pin $link_reset_pins {
  for {set stage 0} {$stage < $::env(LINK_RESET_DELAY_CELLS)} {incr stage} {
    set cell [insert_buffer -buffer_cell $::env(LINK_RESET_DELAY_CELL) -load_pins $pin \
      -buffer_name link_reset_delay -net_name link_reset_delay_net]
    lappend link_reset_cells $cell
  }
}
set_dont_touch $link_reset_cells
puts "link_reset_delay: [llength $link_reset_cells] delay cells before the link synchronizer"
