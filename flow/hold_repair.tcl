# =============================================================================
# hold_repair.tcl : setup and hold repair with a setup guard
# =============================================================================

# Every other buffer and delay cell is barred for the call and freed after
# it. Only endpoints under the margin get cells: HOLD_REPAIR_OPTIONS holds
# the router's own option for that, since by default it also pads endpoints
# that already meet the margin.
proc repair_hold {margin} {
  set hold_cells [split [string trim $::env(HOLD_FIX_CELLS)]]
  set barred {}
  foreach cell [get_lib_cells {*/sky130_fd_sc_hd__*buf_* */sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdly*}] {
    if {[get_name $cell] ni $hold_cells} {
      lappend barred $cell
    }
  }

  set_dont_use $barred
  set flow_margin $::env(HOLD_SLACK_MARGIN)
  set flow_setup_margin $::env(SETUP_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $margin
  set ::env(SETUP_SLACK_MARGIN) $::env(HOLD_REPAIR_SETUP_MARGIN)
  repair_timing_helper -hold {*}$::env(HOLD_REPAIR_OPTIONS)
  set ::env(HOLD_SLACK_MARGIN) $flow_margin
  set ::env(SETUP_SLACK_MARGIN) $flow_setup_margin
  unset_dont_use $barred
  set_dont_use $::env(DONT_USE_CELLS)
}

# A setup repair that moves the clock tree mends hold again inside the
# same call, with the call's own setup margin as its only guard, and at the
# routed block that margin is small. That hold step is given a margin far
# below zero, so that it pads nothing, and repair_hold, which keeps
# HOLD_REPAIR_SETUP_MARGIN, does the hold work of every stage.
proc repair_setup {margin} {
  set flow_margin $::env(SETUP_SLACK_MARGIN)
  set flow_hold_margin $::env(HOLD_SLACK_MARGIN)
  set ::env(SETUP_SLACK_MARGIN) $margin
  set ::env(HOLD_SLACK_MARGIN) -10.0
  repair_timing_helper -setup
  set ::env(SETUP_SLACK_MARGIN) $flow_margin
  set ::env(HOLD_SLACK_MARGIN) $flow_hold_margin
}
