# =============================================================================
# rc_correlate.tcl : estimated against extracted RC, and a layer fit
# =============================================================================

# tclsh rc_correlate.tcl fit|report, with the settings in CLOSURE_* variables

source [file join [file dirname [info script]] spef.tcl]

set step        [lindex $argv 0]
set rc_dir      $::env(CLOSURE_RC_DIR)
set extract_dir $::env(CLOSURE_EXTRACT_DIR)
set flow_rc     $::env(CLOSURE_LAYER_RC)
set min_length  $::env(CLOSURE_MIN_LENGTH)
set corners     $::env(CLOSURE_RC_CORNERS)
set judged      $::env(CLOSURE_RC_JUDGED)
if {[lsearch -exact [dict keys $corners] $judged] < 0} {
  error "the judged corner $judged is not one of [dict keys $corners]"
}

# Targets of the specification, as shares of the extracted capacitance
set median_target 0.05
set tail_target   0.15

# =============================================================================
# Helpers
# =============================================================================

proc percentile {values share} {
  set sorted [lsort -real $values]
  set index [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

# Median and 90th percentile of the size of the relative error, and the
# median signed error, over the nets compared
proc error_figures {estimates extracted nets field} {
  set signed {}
  foreach net $nets {
    set reference [lindex [dict get $extracted $net] $field]
    set estimate  [lindex [dict get $estimates $net] $field]
    lappend signed [expr {($estimate - $reference) / $reference}]
  }
  set sizes [lmap value $signed {expr {abs($value)}}]
  return [list [percentile $sizes 0.5] [percentile $sizes 0.9] [percentile $signed 0.5]]
}

# The same figures for a list of relative errors, as they stand and with
# their median ratio divided out
proc share_figures {errors} {
  set sizes [lmap value $errors {expr {abs($value)}}]
  set middle [expr {1.0 + [percentile $errors 0.5]}]
  set centred [lmap value $errors {expr {abs((1.0 + $value) / $middle - 1.0)}}]
  return [list [percentile $sizes 0.5] [percentile $sizes 0.9] [expr {$middle - 1.0}] \
    [percentile $centred 0.5] [percentile $centred 0.9]]
}

# The flow's layer values, read by running its file with stand-ins for
# the two commands that it holds
proc layer_values {path} {
  set reader [interp create -safe]
  $reader eval {
    set layers {}
    set cuts {}
    set wires {}
    proc set_layer_rc {args} {
      global layers cuts
      set options [dict create -capacitance 0.0 -resistance 0.0 {*}$args]
      set corner [expr {[dict exists $options -corner] ? [dict get $options -corner] : "*"}]
      if {[dict exists $options -layer]} {
        dict set layers $corner [dict get $options -layer] \
          [list [dict get $options -capacitance] [dict get $options -resistance]]
      } else {
        dict set cuts [dict get $options -via] [dict get $options -resistance]
      }
    }
    proc set_wire_rc {args} {
      global wires
      lappend wires $args
    }
  }
  set channel [open $path r]
  $reader eval [read $channel]
  close $channel
  set values [list [$reader eval {set layers}] [$reader eval {set cuts}] [$reader eval {set wires}]]
  interp delete $reader
  return $values
}

# A layer's {capacitance resistance} at one corner, from values read by
# layer_values
proc layer_value {layers corner layer} {
  foreach key [list $corner *] {
    if {[dict exists $layers $key $layer]} {
      return [dict get $layers $key $layer]
    }
  }
  return {0.0 0.0}
}

# Least squares over rows of {weight target x1 x2 ...}; returns the
# coefficients, or an empty list when the system is singular
proc least_squares {rows size} {
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} {
      set normal($i,$j) 0.0
    }
  }
  foreach row $rows {
    lassign $row weight target
    set x [lrange $row 2 end]
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $x $i]
      if {$xi == 0} continue
      for {set j 0} {$j < $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) + $weight * $xi * [lindex $x $j]}]
      }
      set normal($i,$size) [expr {$normal($i,$size) + $weight * $xi * $target}]
    }
  }
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set i $column} {$i < $size} {incr i} {
      if {abs($normal($i,$column)) > abs($normal($pivot,$column))} {
        set pivot $i
      }
    }
    if {abs($normal($pivot,$column)) < 1e-12} {
      return {}
    }
    for {set j 0} {$j <= $size} {incr j} {
      lassign [list $normal($column,$j) $normal($pivot,$j)] upper lower
      set normal($column,$j) $lower
      set normal($pivot,$j) $upper
    }
    for {set i 0} {$i < $size} {incr i} {
      if {$i == $column} continue
      set factor [expr {$normal($i,$column) / $normal($column,$column)}]
      for {set j $column} {$j <= $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) - $factor * $normal($column,$j)}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {$normal($i,$size) / $normal($i,$i)}]
  }
  return $solution
}

# Fits one field (0 capacitance, 1 resistance) of each layer to the
# extraction, in relative terms, so that long and short nets count alike.
# A layer whose value comes out at zero or below keeps the flow's value.
# A common scale then centres the median error on zero.
proc fit_field {nets extracted lengths offsets layers fixed field} {
  set totals {}
  foreach layer $layers {
    set total 0.0
    foreach net $nets {
      set total [expr {$total + [dict get $lengths $net $layer]}]
    }
    dict set totals $layer $total
  }
  set sum [tcl::mathop::+ {*}[dict values $totals]]
  set free [lmap layer $layers {expr {[dict get $totals $layer] > 0.01 * $sum ? $layer : [continue]}}]

  set solution {}
  while {[llength $free]} {
    set rows {}
    foreach net $nets {
      set target [lindex [dict get $extracted $net] $field]
      set known [dict get $offsets $net]
      foreach layer $layers {
        if {$layer ni $free} {
          set known [expr {$known + [dict get $fixed $layer] * [dict get $lengths $net $layer]}]
        }
      }
      set row [list [expr {1.0 / ($target * $target)}] [expr {$target - $known}]]
      foreach layer $free {
        lappend row [dict get $lengths $net $layer]
      }
      lappend rows $row
    }
    set solution [least_squares $rows [llength $free]]
    set worst ""
    if {![llength $solution]} {
      set worst [lindex [lsort -real -index 1 [lmap layer $free {list $layer [dict get $totals $layer]}]] 0 0]
    } else {
      set lowest 0.0
      foreach layer $free value $solution {
        if {$value <= $lowest} {
          set worst $layer
          set lowest $value
        }
      }
    }
    if {$worst eq ""} break
    set free [lsearch -all -inline -not -exact $free $worst]
    set solution {}
  }

  set values $fixed
  foreach layer $free value $solution {
    dict set values $layer $value
  }
  set ratios {}
  foreach net $nets {
    set estimate [dict get $offsets $net]
    foreach layer $layers {
      set estimate [expr {$estimate + [dict get $values $layer] * [dict get $lengths $net $layer]}]
    }
    lappend ratios [expr {$estimate / [lindex [dict get $extracted $net] $field]}]
  }
  set scale [expr {1.0 / [percentile $ratios 0.5]}]
  foreach layer $free {
    dict set values $layer [expr {[dict get $values $layer] * $scale}]
  }
  return [list $values $free]
}

# Signal nets routed longer than the limit that both files hold
proc compared_nets {lengths_file extracted estimates} {
  set long {}
  set missing 0
  set channel [open $lengths_file r]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] net type length
    if {$length <= $::min_length} continue
    if {![dict exists $extracted $net] || [lindex [dict get $extracted $net] 0] <= 0} {
      incr missing
      continue
    }
    if {![dict exists $estimates $net]} {
      incr missing
      continue
    }
    lappend long $net
  }
  close $channel
  return [list $long $missing]
}

lassign [layer_values $flow_rc] flow_layers flow_cuts flow_wires
if {![dict size $flow_layers]} {
  error "no set_layer_rc -layer in $flow_rc"
}

# =============================================================================
# Fit
# =============================================================================

if {$step eq "fit"} {
  set basis_files [glob -nocomplain $rc_dir/basis_*_slow.spef]
  set layers {}
  set cap_lengths {}
  set res_lengths {}
  foreach path [lsort $basis_files] {
    regexp {basis_(.+)_slow\.spef$} [file tail $path] -> layer
    if {$layer eq "cuts"} continue
    lappend layers $layer
    dict for {net totals} [spef_totals $path] {
      dict set cap_lengths $net $layer [lindex $totals 0]
      dict set res_lengths $net $layer [lindex $totals 1]
    }
  }
  if {![llength $layers]} {
    error "no layer basis estimates in $rc_dir"
  }
  set cut_resistance {}
  dict for {net totals} [spef_totals $rc_dir/basis_cuts_slow.spef] {
    dict set cut_resistance $net [lindex $totals 1]
  }

  set fitted {}
  set summary [open $rc_dir/fit.txt w]
  foreach {corner rc} [list $judged [dict get $corners $judged]] {
    set extracted [spef_totals $extract_dir/$rc.spef]
    set estimates [spef_totals $rc_dir/flow_$corner.spef]
    lassign [compared_nets $extract_dir/lengths.txt $extracted $estimates] nets missing
    if {[llength $nets] < 100} {
      error "only [llength $nets] nets over $min_length um to fit at $corner"
    }

    # The layer lengths must give back the flow's own estimate, or the fit
    # would not carry over to the flow. A basis estimate reads capacitance
    # in fF per um of wire, and resistance in ohms per session unit.
    set worst_rebuild 0.0
    foreach net $nets {
      set capacitance 0.0
      set resistance [dict get $cut_resistance $net]
      foreach layer $layers {
        lassign [layer_value $flow_layers $corner $layer] layer_cap layer_res
        set capacitance [expr {$capacitance + 1e3 * $layer_cap * [dict get $cap_lengths $net $layer]}]
        set resistance [expr {$resistance + $layer_res * [dict get $res_lengths $net $layer]}]
      }
      lassign [dict get $estimates $net] estimate_cap estimate_res
      set worst_rebuild [expr {max($worst_rebuild, abs($capacitance - $estimate_cap) / $estimate_cap)}]
      if {$estimate_res > 1.0} {
        set worst_rebuild [expr {max($worst_rebuild, abs($resistance - $estimate_res) / $estimate_res)}]
      }
    }
    if {$worst_rebuild > 0.01} {
      error [format "layer lengths give back the flow's estimate only within %.1f%% at %s" [expr {100 * $worst_rebuild}] $corner]
    }

    set cap_fixed {}
    set res_fixed {}
    set zero {}
    foreach layer $layers {
      lassign [layer_value $flow_layers $corner $layer] capacitance resistance
      dict set cap_fixed $layer [expr {1e3 * $capacitance}]
      dict set res_fixed $layer $resistance
    }
    foreach net $nets {
      dict set zero $net 0.0
    }
    lassign [fit_field $nets $extracted $cap_lengths $zero $layers $cap_fixed 0] cap_values cap_free
    lassign [fit_field $nets $extracted $res_lengths $cut_resistance $layers $res_fixed 1] res_values res_free

    puts $summary [format "corner %s rc %s nets %d missing %d rebuild %.4f" $corner $rc [llength $nets] $missing $worst_rebuild]
    foreach layer $layers {
      set total 0.0
      foreach net $nets {
        set total [expr {$total + [dict get $cap_lengths $net $layer]}]
      }
      puts $summary [format "layer %s %s %.6g %.6g %.6g %.6g %.1f %s %s" $corner $layer \
        [dict get $cap_fixed $layer] [dict get $cap_values $layer] \
        [dict get $res_fixed $layer] [dict get $res_values $layer] $total \
        [expr {$layer in $cap_free}] [expr {$layer in $res_free}]]
      dict set fitted $corner $layer [list [expr {1e-3 * [dict get $cap_values $layer]}] [dict get $res_values $layer]]
    }
  }
  close $summary

  # The router takes values given with -corner in another way than the
  # same values without it, so one set serves every corner: the one fitted
  # at the corner that is judged.
  set output [open $rc_dir/layer_rc.tcl w]
  puts $output "# [string repeat = 77]"
  puts $output "# layer_rc.tcl : layer RC fitted to extraction of the routed block"
  puts $output "# [string repeat = 77]"
  puts $output ""
  puts $output "# Generated by make closure-rc (scripts/closure/rc_correlate.tcl fit) from"
  puts $output "# the OpenRCX extraction of [file tail $::env(CLOSURE_ROUTED_DEF)] at the $judged corner."
  puts $output "# The flow reads its own copy, flow/layer_rc.tcl."
  puts $output ""
  puts $output "# Units are the Liberty's: capacitance in pF/um, resistance in kohm/um"
  set values [dict get $fitted $judged]
  foreach layer [lsort -unique [concat [dict keys $values] {*}[lmap {key layers} $flow_layers {dict keys $layers}]]] {
    set pair [expr {[dict exists $values $layer] ? [dict get $values $layer] : [layer_value $flow_layers $judged $layer]}]
    puts $output [format "set_layer_rc -layer %-5s -capacitance %.5e -resistance %.5e" $layer {*}$pair]
  }
  puts $output ""
  dict for {cut resistance} $flow_cuts {
    puts $output [format "set_layer_rc -via %-5s -resistance %.5e" $cut $resistance]
  }
  puts $output ""
  foreach wire $flow_wires {
    puts $output "set_wire_rc $wire"
  }
  close $output
  puts "rc fit: wrote $rc_dir/layer_rc.tcl"
  exit 0
}

# =============================================================================
# Report
# =============================================================================

if {$step ne "report"} {
  error "rc_correlate: step is fit or report, not '$step'"
}

set report [open $rc_dir/rc.rpt w]
set failures {}

proc section {title} {
  puts $::report ""
  puts $::report "# [string repeat - 77]"
  puts $::report "# $title"
  puts $::report "# [string repeat - 77]"
  puts $::report ""
}

puts $report "RC correlation of the routed block"
puts $report ""
puts $report [format "%-22s %s" "estimate" "global routes of $::env(CLOSURE_GRT_DB)"]
puts $report [format "%-22s %s" "flow layer values" $flow_rc]
puts $report [format "%-22s %s" "fitted layer values" $rc_dir/layer_rc.tcl]
puts $report [format "%-22s %s" "extraction" "$::env(CLOSURE_ROUTED_DEF), OpenRCX"]
puts $report [format "%-22s %s" "nets compared" "signal and clock nets routed over $min_length um"]

section "Capacitance error, estimate against extraction"
puts $report [format "%-6s %-4s %-7s %6s %8s %8s %8s %8s %8s" \
  corner rc values nets missing median "90th" bias target]
set resistance_lines {}
set band_lines {}
set outlier_lines {}
#           low (um)  high (um)
set bands {
            100       200
            200       500
            500       1000
            1000      1e9
}
foreach {corner rc} $corners {
  set extracted [spef_totals $extract_dir/$rc.spef]
  foreach values {flow fitted} {
    set path $rc_dir/${values}_$corner.spef
    if {![file exists $path]} {
      lappend failures "no $values estimate at $corner ($path)"
      continue
    }
    set estimates [spef_totals $path]
    lassign [compared_nets $extract_dir/lengths.txt $extracted $estimates] nets missing
    if {![llength $nets]} {
      lappend failures "no net over $min_length um to compare at $corner with the $values values"
      continue
    }
    lassign [error_figures $estimates $extracted $nets 0] median tail bias
    set met [expr {$median <= $median_target && $tail <= $tail_target}]
    set verdict [expr {$corner ne $judged ? "-" : $met ? "met" : "missed"}]
    puts $report [format "%-6s %-4s %-7s %6d %8d %7.1f%% %7.1f%% %+7.1f%% %8s" \
      $corner $rc $values [llength $nets] $missing [expr {100 * $median}] [expr {100 * $tail}] \
      [expr {100 * $bias}] $verdict]
    if {$values eq "flow" && $corner eq $judged && !$met} {
      lappend failures [format "flow values at %s: median %.1f%%, 90th %.1f%%, against %.0f%% and %.0f%%" \
        $corner [expr {100 * $median}] [expr {100 * $tail}] [expr {100 * $median_target}] [expr {100 * $tail_target}]]
    }
    if {$corner eq $judged && $values eq "flow"} {
      set split_nets $nets
      set split_estimates $estimates
      set split_extracted $extracted
      set ranked [lmap net $nets {
        set reference [lindex [dict get $extracted $net] 0]
        list [expr {([lindex [dict get $estimates $net] 0] - $reference) / $reference}] $net $reference
      }]
      set ranked [lsort -real -index 0 $ranked]
      set outlier_lines [lmap row [concat [lrange $ranked 0 4] [lrange $ranked end-9 end]] {
        lassign $row error net reference
        format "%+8.1f%% %10.1f %10.1f  %s" [expr {100 * $error}] \
          [expr {$reference * (1 + $error)}] $reference $net
      }]
    }
    if {$corner eq $judged} {
      set lengths_of {}
      set channel [open $extract_dir/lengths.txt r]
      while {[gets $channel line] >= 0} {
        lassign [split $line \t] net type length
        dict set lengths_of $net $length
      }
      close $channel
      foreach {low high} $bands {
        set band [lmap net $nets {
          set length [dict get $lengths_of $net]
          expr {$length > $low && $length <= $high ? $net : [continue]}
        }]
        if {![llength $band]} continue
        lassign [error_figures $estimates $extracted $band 0] median tail bias
        lappend band_lines [format "%-7s %5.0f-%-6s %6d %7.1f%% %7.1f%% %+7.1f%%" $values $low \
          [expr {$high > 1e8 ? "" : [format %.0f $high]}] [llength $band] \
          [expr {100 * $median}] [expr {100 * $tail}] [expr {100 * $bias}]]
      }
    }
    lassign [error_figures $estimates $extracted $nets 1] median tail bias
    lappend resistance_lines [format "%-6s %-4s %-7s %6d %7.1f%% %7.1f%% %+7.1f%%" \
      $corner $rc $values [llength $nets] [expr {100 * $median}] [expr {100 * $tail}] [expr {100 * $bias}]]
  }
}

puts $report ""
puts $report "The targets are judged at the $judged corner, whose extraction the values are fitted to."
puts $report "One set of values serves every corner, so the others are shown for information."

section "Capacitance error by routed length, at the $judged corner"
puts $report [format "%-7s %-12s %6s %8s %8s %8s" values "length (um)" nets median "90th" bias]
foreach line $band_lines {
  puts $report $line
}

section "Length and unit parts of the error, at the $judged corner"

# The estimate's own wire length against the routed length, and its
# capacitance per um of that wire against the extraction's per um of
# routed wire. The two parts multiply to the whole error, and a layer
# value moves only the unit part.
set estimate_length {}
foreach path [glob -nocomplain $rc_dir/basis_*_$judged.spef] {
  if {[string match *basis_cuts_* $path]} continue
  dict for {net totals} [spef_totals $path] {
    set before [expr {[dict exists $estimate_length $net] ? [dict get $estimate_length $net] : 0.0}]
    dict set estimate_length $net [expr {$before + [lindex $totals 0]}]
  }
}
set routed_length {}
set channel [open $extract_dir/lengths.txt r]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] net type length
  dict set routed_length $net $length
}
close $channel
set whole {}
set length_part {}
set unit_part {}
if {[info exists split_nets]} {
  foreach net $split_nets {
    if {![dict exists $estimate_length $net] || [dict get $estimate_length $net] <= 0} continue
    set wire [dict get $estimate_length $net]
    set routed [dict get $routed_length $net]
    set estimate_cap [lindex [dict get $split_estimates $net] 0]
    set reference [lindex [dict get $split_extracted $net] 0]
    lappend whole [expr {$estimate_cap / $reference - 1.0}]
    lappend length_part [expr {$wire / $routed - 1.0}]
    lappend unit_part [expr {($estimate_cap / $wire) / ($reference / $routed) - 1.0}]
  }
}
if {![llength $whole]} {
  lappend failures "no layer lengths of the estimate in $rc_dir for the split"
} else {
  puts $report [format "%-30s %6s %8s %8s %8s %16s %14s" part nets median "90th" bias \
    "median, no bias" "90th, no bias"]
  foreach {name errors} [list "whole error" $whole "length, estimate over routed" $length_part \
                              "unit, estimate over extracted" $unit_part] {
    lassign [share_figures $errors] median tail bias centred_median centred_tail
    puts $report [format "%-30s %6d %7.1f%% %7.1f%% %+7.1f%% %15.1f%% %13.1f%%" $name [llength $errors] \
      [expr {100 * $median}] [expr {100 * $tail}] [expr {100 * $bias}] \
      [expr {100 * $centred_median}] [expr {100 * $centred_tail}]]
  }
  puts $report ""
  puts $report "The unit part is the estimate's capacitance per um of its own wire over the extracted capacitance per um of routed wire."
}

section "Largest errors of the flow's estimate, at the $judged corner"
puts $report [format "%9s %10s %10s  %s" error "estimate" "extracted" net]
puts $report [format "%9s %10s %10s" "" fF fF]
foreach line $outlier_lines {
  puts $report $line
}

section "Resistance error, for information"
puts $report [format "%-6s %-4s %-7s %6s %8s %8s %8s" corner rc values nets median "90th" bias]
foreach line $resistance_lines {
  puts $report $line
}

section "Layer values, flow and fitted"
if {![file exists $rc_dir/fit.txt]} {
  lappend failures "no fit record $rc_dir/fit.txt"
} else {
  puts $report [format "%-6s %-5s %10s %10s %10s %10s %10s" \
    corner layer "C flow" "C fitted" "R flow" "R fitted" "length"]
  puts $report [format "%-6s %-5s %10s %10s %10s %10s %10s" \
    "" "" "fF/um" "fF/um" "ohm/um" "ohm/um" "mm"]
  set channel [open $rc_dir/fit.txt r]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] ne "layer"} continue
    lassign $line - corner layer cap_flow cap_fit res_flow res_fit total cap_free res_free
    puts $report [format "%-6s %-5s %10.4f %10.4f%s %10.4f %10.4f%s %10.1f" $corner $layer \
      $cap_flow $cap_fit [expr {$cap_free ? " " : "*"}] [expr {1e3 * $res_flow}] [expr {1e3 * $res_fit}] \
      [expr {$res_free ? " " : "*"}] \
      [expr {$total / 1000.0}]]
  }
  close $channel
  puts $report ""
  puts $report "A value marked * is the flow's: its layer holds too little length to fit, or its fit came out at zero or below."
  puts $report "Length is the estimate's own, summed over the nets compared."
}

section "Result"
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL  $failure"
  }
  puts $report "RC correlation FAILED"
} else {
  puts $report "RC correlation PASSED: the flow's estimate is within the targets"
}
close $report

set channel [open $rc_dir/rc.rpt r]
puts [read $channel]
close $channel
exit [expr {[llength $failures] > 0}]
