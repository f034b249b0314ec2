# =============================================================================
# timing.tcl : integration top timed at one corner against the port budgets
# =============================================================================

set script_dir [file dirname [info script]]
source $script_dir/block_views.tcl
source $script_dir/doc_tables.tcl

set folder $::env(INTEGRATION_DIR)
set corner $::env(INTEGRATION_CORNER)
set model  $::env(INTEGRATION_MODEL)
foreach library [concat $::env(INTEGRATION_CELL_LIBS) [list $model]] {
  read_liberty $library
}
read_verilog $folder/gubbio_zsu_top_routed.v
link_design gubbio_zsu_top
read_spef $folder/gubbio_zsu_top_$corner.spef

lassign [model_clocks $model] pin_clocks
source $script_dir/top.sdc

set failures 0
proc fail {message} {
  global failures corner
  puts "integration $corner: FAIL $message"
  incr failures
}

# Every endpoint is constrained and every pin is clocked
with_output_to_variable text {
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $text] ne ""} {
  puts $text
  fail "the top's constraints are incomplete"
}

# =============================================================================
# Port budgets
# =============================================================================

# Budget of each pin, {pin {input|output MAX}}, from the integration
# notes. Rows of the test modes and pins without a budget row are left
# out: those are the clocks, resets and test controls.
set buses [lmap port [abstract_ports $folder/gubbio_zsu.lef] { lindex $port 0 }]
set budgets {}
foreach row [section_table $::env(INTEGRATION_DOC) "5 Ports"] {
  lassign $row names clock input_text output_text
  if {[regexp {\m(capture|shift)\M} $names]} continue
  foreach name [split $names ,] {
    set name [string trim $name]
    if {$name ni $buses} continue
    foreach pin [get_pins -of_objects [get_cells u_block] -filter "direction != internal"] {
      set pin_name [get_property $pin lib_pin_name]
      if {[regsub {\[\d+\]$} $pin_name {}] ne $name} continue
      set direction [get_property $pin direction]
      set text [expr {$direction eq "input" ? $input_text : $output_text}]
      if {[regexp {^([0-9.]+) ns$} $text -> value]} {
        dict set budgets $pin_name [list $direction $value]
      } elseif {[regexp {^([0-9.]+)% of period$} $text -> percent]} {
        dict set budgets $pin_name [list $direction [expr {$percent / 100.0}] share]
      } elseif {$text ne ""} {
        error "integration: budget '$text' of $pin_name is neither in ns nor a share of the period"
      }
    }
  }
}
if {![dict size $budgets]} {
  error "integration: no port budget read from $::env(INTEGRATION_DOC)"
}

# Worst path through a block pin: its slack, and the arrival and required
# time at the pin itself
proc through_pin {pin side} {
  set ends [find_timing_paths -through [get_pins u_block/$pin] -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set slack [get_property [lindex $ends 0] slack]
  foreach point [get_property [lindex $ends 0] points] {
    if {[get_full_name [get_property $point pin]] eq "u_block/$pin"} {
      set arrival [get_property $point arrival]
      set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      return [list $slack $arrival $required]
    }
  }
  error "integration: the worst $side path through u_block/$pin misses the pin"
}

# Outside time at a pin, counted from the ideal edge as the budgets are:
# the arrival for inputs; for outputs, what the capture flop's setup and
# the wire take of the period, and on the early side the wire less the
# flop's hold.
set groups {}
set unread {}
foreach pin [lsort -dictionary [dict keys $budgets]] {
  lassign [dict get $budgets $pin] direction budget share
  if {![dict exists $pin_clocks $pin]} {
    lappend unread $pin
    continue
  }
  set clock [lindex [dict get $pin_clocks $pin] 0]
  set period [get_property [get_clocks $clock] period]
  if {$share ne ""} {
    set budget [expr {$budget * $period}]
  }
  set late  [through_pin $pin max]
  set early [through_pin $pin min]
  if {![llength $late] || ![llength $early]} {
    fail "no timed path through block pin $pin"
    continue
  }
  lassign $late setup_slack late_arrival late_required
  lassign $early hold_slack early_arrival early_required
  if {$direction eq "input"} {
    set used  $late_arrival
    set floor $early_arrival
  } else {
    set used  [expr {$period - $setup_uncertainty - $late_required}]
    set floor [expr {$hold_uncertainty - $early_required}]
  }
  set group "[regsub {\[\d+\]$} $pin {}] $clock"
  set row [list [expr {$budget - $used}] $used $budget $floor $setup_slack $hold_slack]
  if {![dict exists $groups $group]} {
    dict set groups $group [concat $row [list 1]]
  } else {
    lassign [dict get $groups $group] margin worst_used group_budget worst_floor worst_setup worst_hold count
    dict set groups $group [list [expr {min($margin, [lindex $row 0])}] [expr {max($worst_used, $used)}] $budget \
      [expr {min($worst_floor, $floor)}] [expr {min($worst_setup, $setup_slack)}] [expr {min($worst_hold, $hold_slack)}] \
      [expr {$count + 1}]]
  }
  if {$used > $budget} {
    fail "$pin takes [format %.3f $used] ns outside the block, over its budget of [format %.3f $budget] ns"
  }
  if {$floor < 0.0} {
    fail "$pin leaves [format %.3f $floor] ns outside the block, under the budget's minimum of 0 ns"
  }
  if {$setup_slack < 0.0 || $hold_slack < 0.0} {
    fail "$pin misses on the whole path: setup slack [format %.3f $setup_slack], hold slack [format %.3f $hold_slack] ns"
  }
}

if {[llength $unread]} {
  puts "integration $corner: no arc in the model, so untimed: [join $unread {, }]"
}
puts [format "  %-24s %5s %9s %9s %9s %9s %9s" pins count "used ns" "budget" "minimum" "setup ns" "hold ns"]
dict for {group row} $groups {
  lassign $row margin used budget floor setup hold count
  puts [format "  %-24s %5d %9.3f %9.3f %9.3f %9.3f %9.3f" $group $count $used $budget $floor $setup $hold]
}

# =============================================================================
# Every path of the top, resets and the held flops included
# =============================================================================

set worst_setup [sta::worst_slack_cmd max]
set worst_hold  [sta::worst_slack_cmd min]
puts [format "integration %s: worst setup slack %.3f ns, worst hold slack %.3f ns, %d pins on budgets" \
  $corner [sta::time_sta_ui $worst_setup] [sta::time_sta_ui $worst_hold] [dict size $budgets]]
if {$worst_setup < 0.0 || $worst_hold < 0.0} {
  report_checks -path_delay min_max -digits 3
  fail "the top misses timing"
}

if {$failures} {
  error "integration $corner: $failures failures"
}
puts "integration $corner: timing passed"
