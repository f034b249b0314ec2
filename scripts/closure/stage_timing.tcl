# =============================================================================
# stage_timing.tcl : slack of every endpoint at one stage and corner
# =============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

# -----------------------------------------------------------------------------
# Endpoint slacks
# -----------------------------------------------------------------------------

# One line for each endpoint and check side, as sign-off keeps them:
# slack, side, check, port or not, slack in ns, pin
set output [open $::env(CLOSURE_OUT) w]
foreach side {max min} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [$end pin]
    puts $output [join [list slack $side [$end check_role] [$pin is_top_level_port] \
      [format %.6f [expr {1e9 * [$end slack]}]] [get_full_name $pin]] \t]
    incr count
  }
  puts $output [join [list worst $side [format %.6f [expr {1e9 * [sta::worst_slack_cmd $side]}]]] \t]
  puts "stage_timing: $count endpoints, $side"
}
puts $output end
close $output
