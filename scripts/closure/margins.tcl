# =============================================================================
# margins.tcl : setup and hold margins from slack movement to sign-off
# =============================================================================

set timing_dir $::env(CLOSURE_TIMING)
set stages     $::env(CLOSURE_STAGES)
set modes      $::env(CLOSURE_MODES)
set reference  $::env(CLOSURE_REFERENCE)

# A margin is the largest loss of slack, from the stage to sign-off, over
# the endpoints that end within the window at sign-off. Any window of zero
# or more keeps every endpoint that meets the margin from failing there; a
# wider one also learns from endpoints that only just pass.
#                 side  window (ns)
set windows {
                  max   1.00
                  min   0.25
}
set margin_step   0.01
set grt_wns_limit 0.25

# Repairs of the flow and the stage whose movement each one covers. The
# table never goes under 0.05 ns, the hold margin of releases 1.0 and 1.1,
# so that a quiet build cannot take the guard band away.
#             stage  check  variable of flow/config.mk
set repairs {
              cts    setup  SETUP_SLACK_MARGIN
              grt    setup  GRT_SETUP_SLACK_MARGIN
              route  setup  ECO_SETUP_SLACK_MARGIN
              cts    hold   HOLD_SLACK_MARGIN
              grt    hold   GRT_HOLD_SLACK_MARGIN
              route  hold   ECO_HOLD_SLACK_MARGIN
}
set margin_floor 0.05
set table_columns {stage check variable window endpoints movement movement_all margin}

# =============================================================================
# Slack files
# =============================================================================

# Returns {side {pin slack}}, the worst slack of each endpoint. Sign-off's
# files and this project's own share the slack lines and the end line.
proc read_slacks {path} {
  global read_files
  if {[info exists read_files($path)]} {
    return $read_files($path)
  }
  if {![file exists $path]} {
    error "no timing file $path"
  }
  set channel [open $path r]
  set slacks {max {} min {}}
  set ended 0
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ni {s e}} continue
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      slack {
        lassign $fields - side - - slack pin
        if {![dict exists $slacks $side $pin] || $slack < [dict get $slacks $side $pin]} {
          dict set slacks $side $pin $slack
        }
      }
      end {
        set ended 1
      }
    }
  }
  close $channel
  if {!$ended} {
    error "$path stops short of its end line"
  }
  foreach side {max min} {
    if {![dict size [dict get $slacks $side]]} {
      error "$path holds no $side slack"
    }
  }
  set read_files($path) $slacks
  return $slacks
}

proc reference_path {mode corner} {
  global reference timing_dir
  if {$reference eq "signoff"} {
    set folder [dict get $::env(CLOSURE_SIGNOFF_CORNERS) $corner]
    return $::env(CLOSURE_SIGNOFF)/timing/$mode/$folder/sta.tsv
  }
  return $timing_dir/reference/${mode}_$corner.slack
}

proc worst {values} {
  return [tcl::mathfunc::min {*}$values]
}

proc negative_total {values} {
  set total 0.0
  foreach value $values {
    if {$value < 0} {
      set total [expr {$total + $value}]
    }
  }
  return $total
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]]
}

# Slack lost by each endpoint from a stage to sign-off; near endpoints end
# within the window at sign-off
proc compare_endpoints {stage_slacks final_slacks window mode corner} {
  set matched 0
  set missing 0
  set losses {}
  set near {}
  set failing_best ""
  dict for {pin slack} $stage_slacks {
    if {![dict exists $final_slacks $pin]} {
      incr missing
      continue
    }
    incr matched
    set final [dict get $final_slacks $pin]
    set loss [expr {$slack - $final}]
    lappend losses $loss
    if {$final < $window} {
      lappend near [list $loss $slack $final $pin $mode $corner]
    }
    if {$final < 0 && ($failing_best eq "" || $slack > $failing_best)} {
      set failing_best $slack
    }
  }
  return [list $matched $missing $losses $near $failing_best]
}

# Endpoints that meet a margin at the stage and fail at sign-off
proc escapes {stage_slacks final_slacks margin} {
  set count 0
  dict for {pin slack} $stage_slacks {
    if {$slack >= $margin && [dict exists $final_slacks $pin] && [dict get $final_slacks $pin] < 0} {
      incr count
    }
  }
  return $count
}

set failures {}
set references {}
foreach mode $modes {
  foreach corner {slow fast} {
    dict set references $mode $corner [read_slacks [reference_path $mode $corner]]
  }
}

# =============================================================================
# Movement and margins
# =============================================================================

set wns_lines {}
set movement_lines {}
set movement {}
set margin_lines {}
set margins {}
foreach {stage database parasitics tree} $stages {
  foreach side {max min} {
    set losses {}
    set near {}
    set compared 0
    set unmatched 0
    set failing_best ""
    foreach mode $modes {
      foreach corner {slow fast} {
        set stage_slacks [dict get [read_slacks $timing_dir/$stage/${mode}_$corner.slack] $side]
        set final_slacks [dict get $references $mode $corner $side]
        if {$side eq "max"} {
          lappend wns_lines [list $stage $mode $corner]
        }
        dict set stage_wns $stage $mode $corner $side [worst [dict values $stage_slacks]]
        dict set stage_tns $stage $mode $corner $side [negative_total [dict values $stage_slacks]]
        lassign [compare_endpoints $stage_slacks $final_slacks [dict get $windows $side] $mode $corner] \
          matched missing file_losses file_near file_best
        incr compared $matched
        incr unmatched $missing
        lappend losses {*}$file_losses
        lappend near {*}$file_near
        if {$file_best ne "" && ($failing_best eq "" || $file_best > $failing_best)} {
          set failing_best $file_best
        }
      }
    }
    if {!$compared} {
      lappend failures "$stage: no $side endpoint matches the reference"
      continue
    }

    # Margin from the largest loss near the edge, rounded up to the step
    set margin 0.0
    set worst_case ""
    foreach record $near {
      if {[lindex $record 0] > $margin} {
        set margin [lindex $record 0]
        set worst_case $record
      }
    }
    set margin [expr {$margin > 0 ? $margin_step * ceil($margin / $margin_step - 1e-9) : 0.0}]
    dict set margins $stage $side $margin

    # Held to the rule: no endpoint that meets the margin fails at the end
    set escapes 0
    foreach record $near {
      lassign $record loss slack final
      if {$slack >= $margin && $final < 0} {
        incr escapes
      }
    }
    if {$escapes} {
      lappend failures "$stage $side: $escapes endpoints meet the margin of $margin ns and fail at sign-off"
    }

    set near_losses [lmap record $near {lindex $record 0}]
    dict set movement [expr {$side eq "max" ? "setup" : "hold"}] $stage \
      [dict create compared $compared endpoints [llength $near] \
        movement [expr {[llength $near] ? [tcl::mathfunc::max {*}$near_losses] : 0.0}] \
        movement_all [tcl::mathfunc::max {*}$losses]]
    lappend movement_lines [format "%-6s %-5s %8d %8d %8d %8.3f %8.3f %8.3f %8.3f %10s" \
      $stage [expr {$side eq "max" ? "setup" : "hold"}] $compared $unmatched [llength $near] \
      [percentile $losses 0.5] \
      [expr {[llength $near] ? [percentile $near_losses 0.5] : 0.0}] \
      [expr {[llength $near] ? [percentile $near_losses 0.95] : 0.0}] \
      [expr {[llength $near] ? [tcl::mathfunc::max {*}$near_losses] : 0.0}] \
      [expr {$failing_best eq "" ? "none fail" : [format %.3f $failing_best]}]]
    if {$worst_case ne ""} {
      lassign $worst_case loss slack final pin mode corner
      lappend margin_lines [format "%-6s %-5s %s (%s, %s) %.3f ns at the stage, %.3f at sign-off" \
        $stage [expr {$side eq "max" ? "setup" : "hold"}] $pin $mode $corner $slack $final]
    }
  }
}

# =============================================================================
# Margin table
# =============================================================================

# The table that the flow reads its repair margins from. It is written from
# this measurement only when asked, and then read back like any other.
set table_path $::env(CLOSURE_MARGINS)
set table_written [expr {[info exists ::env(CLOSURE_MARGINS_WRITE)] && $::env(CLOSURE_MARGINS_WRITE)}]

proc repair_margin {moved} {
  global margin_step margin_floor
  return [expr {max($margin_floor, $margin_step * ceil($moved / $margin_step - 1e-9))}]
}

if {$table_written} {
  foreach {stage check variable} $repairs {
    if {![dict exists $movement $check $stage]} {
      error "no $check movement of the $stage stage to write"
    }
  }
  set channel [open $table_path w]
  puts $channel "# [string repeat = 77]"
  puts $channel "# [file tail $table_path] : repair margins of the stages, from slack movement"
  puts $channel "# [string repeat = 77]"
  puts $channel ""
  puts $channel "# Written by $::env(CLOSURE_COMMAND) from the stage timing and sign-off slacks of build $::env(CLOSURE_BUILD)"
  puts $channel ""
  puts $channel "# The population of a row is every endpoint of its check, once in each"
  puts $channel "# mode at the slow and at the fast corner, whose slack at sign-off is"
  puts $channel "# under the window. Movement is the largest loss of slack from the stage"
  puts $channel "# to sign-off over that population, movement_all the same over every"
  puts $channel "# endpoint, for information. The margin is the movement rounded up to"
  puts $channel [format "# %.2f ns and never under %.2f ns. Times are in ns." $margin_step $margin_floor]
  puts $channel ""
  puts $channel [join $table_columns \t]
  foreach {stage check variable} $repairs {
    set measured [dict get $movement $check $stage]
    puts $channel [join [list $stage $check $variable \
      [format %.2f [dict get $windows [expr {$check eq "setup" ? "max" : "min"}]]] \
      [dict get $measured endpoints] [format %.4f [dict get $measured movement]] \
      [format %.4f [dict get $measured movement_all]] \
      [format %.2f [repair_margin [dict get $measured movement]]]] \t]
  }
  close $channel
}

# Returns {check {stage {column value}}}. A line that is not a comment, the
# column line or a full row of numbers stops the check.
proc read_margin_table {path} {
  global table_columns
  if {![file exists $path]} {
    error "no margin table $path"
  }
  set channel [open $path r]
  set rows {}
  set columns_seen 0
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line \t]
    if {$fields eq $table_columns} {
      set columns_seen 1
      continue
    }
    if {!$columns_seen || [llength $fields] != [llength $table_columns]} {
      close $channel
      error "$path:$number: unparsed line"
    }
    set row {}
    foreach column $table_columns value $fields {
      dict set row $column $value
    }
    foreach column {window endpoints movement movement_all margin} {
      if {![string is double -strict [dict get $row $column]]} {
        close $channel
        error "$path:$number: $column is not a number"
      }
    }
    set stage [dict get $row stage]
    set check [dict get $row check]
    if {$check ni {setup hold}} {
      close $channel
      error "$path:$number: check is neither setup nor hold"
    }
    if {[dict exists $rows $check $stage]} {
      close $channel
      error "$path:$number: a second $check row for the $stage stage"
    }
    dict set rows $check $stage $row
  }
  close $channel
  return $rows
}

set margin_table {}
if {[catch {read_margin_table $table_path} message]} {
  lappend failures $message
} else {
  set margin_table $message
}

# =============================================================================
# Report
# =============================================================================

set report [open $::env(CLOSURE_MARGINS_REPORT) w]

proc section {title} {
  puts $::report ""
  puts $::report "# [string repeat - 77]"
  puts $::report "# $title"
  puts $::report "# [string repeat - 77]"
  puts $::report ""
}

puts $report "Stage margins of the block"
puts $report ""
if {$reference eq "signoff"} {
  puts $report "Sign-off's endpoint slacks are read from $::env(CLOSURE_SIGNOFF)/timing."
} else {
  puts $report "Sign-off has not timed the layout, so the final DEF was timed here as sign-off times it:"
  puts $report "OpenRCX with the kit's max and min rules, one corner and one mode a session."
}
puts $report "Stages are timed with the parasitics that the flow sees there, in every mode at both corners."

section "Worst and total negative slack (ns)"
puts $report [format "%-9s %-8s %-5s %9s %10s %9s %10s" stage mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach key $wns_lines {
  lassign $key stage mode corner
  puts $report [format "%-9s %-8s %-5s %9.3f %10.3f %9.3f %10.3f" $stage $mode $corner \
    [dict get $stage_wns $stage $mode $corner max] [dict get $stage_tns $stage $mode $corner max] \
    [dict get $stage_wns $stage $mode $corner min] [dict get $stage_tns $stage $mode $corner min]]
}
foreach mode $modes {
  foreach corner {slow fast} {
    set final [dict get $references $mode $corner]
    puts $report [format "%-9s %-8s %-5s %9.3f %10.3f %9.3f %10.3f" sign-off $mode $corner \
      [worst [dict values [dict get $final max]]] [negative_total [dict values [dict get $final max]]] \
      [worst [dict values [dict get $final min]]] [negative_total [dict values [dict get $final min]]]]
  }
}

section "Slack movement from each stage to sign-off (ns)"
puts $report "Loss is the stage's slack less sign-off's, over every mode and corner; near endpoints end"
puts $report [format "within %.2f ns (setup) or %.2f ns (hold) at sign-off. The last column is the best stage" \
  [dict get $windows max] [dict get $windows min]]
puts $report "slack of an endpoint that fails at sign-off."
puts $report ""
puts $report [format "%-6s %-5s %8s %8s %8s %8s %8s %8s %8s %10s" \
  stage check compared unmatched near "loss 50%" "near 50%" "near 95%" "near max" "best fail"]
foreach line $movement_lines {
  puts $report $line
}
puts $report ""
puts $report "Endpoints that set the margins:"
foreach line $margin_lines {
  puts $report "  $line"
}

section "Margin table (ns)"
puts $report "An endpoint whose slack at a stage meets that stage's margin did not fail at sign-off."
puts $report ""
puts $report [format "%-6s %8s %8s" stage setup hold]
foreach {stage database parasitics tree} $stages {
  if {![dict exists $margins $stage max] || ![dict exists $margins $stage min]} continue
  puts $report [format "%-6s %8.2f %8.2f" $stage [dict get $margins $stage max] [dict get $margins $stage min]]
}

section "Margins of the repairs (ns)"
puts $report [format "The flow reads its repair margins from %s%s." $table_path \
  [expr {$table_written ? ", written from this measurement" : ""}]]
puts $report [format "Measured over the endpoints whose slack at sign-off is under %.2f ns (setup) or %.2f ns (hold);" \
  [dict get $windows max] [dict get $windows min]]
puts $report "all is the largest movement over every endpoint."
puts $report ""
puts $report [format "%-6s %-5s %-22s %9s %9s %9s %9s %13s" \
  stage check variable endpoints movement all "margin" "table margin"]
foreach {stage check variable} $repairs {
  if {![dict exists $movement $check $stage]} continue
  set measured [dict get $movement $check $stage]
  puts $report [format "%-6s %-5s %-22s %9d %9.4f %9.4f %9.2f %13s" $stage $check $variable \
    [dict get $measured endpoints] [dict get $measured movement] [dict get $measured movement_all] \
    [repair_margin [dict get $measured movement]] \
    [expr {[dict exists $margin_table $check $stage] ? [dict get $margin_table $check $stage margin] : "none"}]]
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

section "Checks"
set checks {}

# Post-global-route setup WNS against sign-off's, in the functional mode
foreach corner {slow fast} {
  if {![dict exists $stage_wns grt func $corner max]} {
    lappend failures "no global-route timing in func at $corner"
    continue
  }
  set grt_wns   [dict get $stage_wns grt func $corner max]
  set final_wns [worst [dict values [dict get $references func $corner max]]]
  set gap [expr {abs($grt_wns - $final_wns)}]
  set pass [expr {$gap <= $grt_wns_limit}]
  lappend checks [format "%-4s global-route setup WNS %.3f ns, sign-off %.3f ns, %.3f apart at %s (at most %.2f)" \
    [expr {$pass ? "PASS" : "FAIL"}] $grt_wns $final_wns $gap $corner $grt_wns_limit]
  if {!$pass} {
    lappend failures "global-route setup WNS is $gap ns from sign-off's at $corner"
  }
}

# The flow repairs setup and hold after the tree, after global routing
# and on the routed block, each with a margin of its own from the table.
# No endpoint that meets a margin may fail at sign-off, and a margin must
# cover the movement over the table's population.
foreach {stage check variable} $repairs {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  if {![dict exists $margins $stage $side] || ![dict exists $movement $check $stage]} {
    lappend failures "no $check timing of the $stage stage to hold $variable to"
    continue
  }
  if {![dict exists $margin_table $check $stage]} {
    lappend failures "the margin table holds no $check row for the $stage stage"
    continue
  }
  set row [dict get $margin_table $check $stage]
  set flow_margin [dict get $row margin]
  set escapes 0
  foreach mode $modes {
    foreach corner {slow fast} {
      incr escapes [escapes [dict get [read_slacks $timing_dir/$stage/${mode}_$corner.slack] $side] \
        [dict get $references $mode $corner $side] $flow_margin]
    }
  }
  lappend checks [format "%-4s %-5s %-5s margin of the flow %.2f ns: %d endpoints meet it and fail at sign-off" \
    [expr {$escapes ? "FAIL" : "PASS"}] $stage $check $flow_margin $escapes]
  if {$escapes} {
    lappend failures "$escapes endpoints meet the flow's $check margin at $stage and fail at sign-off"
  }

  set measured [dict get $movement $check $stage]
  set window   [dict get $windows $side]
  if {[dict get $row variable] ne $variable || abs([dict get $row window] - $window) > 1e-9} {
    lappend failures [format "the table's %s %s row (%s, under %s ns) is not the %s margin over endpoints under %.2f ns" \
      $stage $check [dict get $row variable] [dict get $row window] $variable $window]
    continue
  }
  set moved   [dict get $measured movement]
  set needed  [expr {max($moved, $margin_floor)}]
  set covered [expr {$flow_margin >= $needed - 1e-9}]
  if {$covered} {
    set verdict "PASS"
    set relation "covers"
  } elseif {$flow_margin < $moved - 1e-9} {
    set verdict "FAIL"
    set relation "is under"
  } else {
    set verdict "FAIL"
    set relation [format "is under the %.2f ns floor, with" $margin_floor]
  }
  lappend checks [format "%-4s %-5s %-5s margin of the flow %.2f ns %s the movement of %.4f ns over %d endpoints within %.2f ns of sign-off (%.4f ns over all %d)" \
    $verdict $stage $check $flow_margin $relation \
    $moved [dict get $measured endpoints] $window [dict get $measured movement_all] [dict get $measured compared]]
  if {!$covered} {
    lappend failures [format "the %s %s margin %.2f ns (%s) is under the %.4f ns that it must cover" \
      $stage $check $flow_margin $variable $needed]
  }
}
foreach line $checks {
  puts $report $line
}

section "Result"
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL  $failure"
  }
  puts $report "stage margins FAILED"
} else {
  puts $report "stage margins PASSED"
}
close $report

set channel [open $::env(CLOSURE_MARGINS_REPORT) r]
puts [read $channel]
close $channel
exit [expr {[llength $failures] > 0}]
