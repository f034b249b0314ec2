# =============================================================================
# compare.tcl : timing model against the routed block, port by port
# =============================================================================

# Run as: tclsh compare.tcl SHARE_PCT FLOOR_PS CORNER BLOCK.csv MODEL.csv ...
# A figure agrees when the model is within SHARE_PCT of the block's path
# behind it, or within FLOOR_PS on a short path.
lassign $argv share_pct floor_ps
set share [expr {$share_pct / 100.0}]
set floor [expr {$floor_ps / 1000.0}]
set pairs [lrange $argv 2 end]

# The reset ports are bounded by set_max_delay -ignore_clock_latency in
# the block. The model turns that bound into setup arcs that subtract
# the capture clock's insertion delay, so their figures are listed here
# and not held to the tolerance.
set excepted {core_rst_n cfg_rst_n}

proc read_figures {path} {
  set csv [open $path]
  gets $csv header
  if {$header ne "port,figure,clock,ns,path_ns"} {
    error "model check: $path is no figure table"
  }
  set figures {}
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] port figure clock value path
    dict set figures [list $port $figure $clock] [list $value $path]
  }
  close $csv
  if {![dict size $figures]} {
    error "model check: $path holds no figure"
  }
  return $figures
}

set failures 0
foreach {corner block_csv model_csv} $pairs {
  set block [read_figures $block_csv]
  set model [read_figures $model_csv]

  foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
    lassign $key port figure clock
    if {$port in $excepted} continue
    if {![dict exists $model $key]} {
      puts "model check $corner: FAIL the model has no $figure of $port against $clock"
      incr failures
    } elseif {![dict exists $block $key]} {
      puts "model check $corner: FAIL the model has a $figure of $port against $clock that the block lacks"
      incr failures
    }
  }

  # Worst difference in each class of ports, model minus block, and its
  # share of the tolerance
  set classes {}
  dict for {key block_figure} $block {
    lassign $key port figure clock
    if {![dict exists $model $key]} continue
    lassign $block_figure block_value path
    set model_value [lindex [dict get $model $key] 0]
    set difference [expr {$model_value - $block_value}]
    set tolerance [expr {max($floor, $share * $path)}]
    set used [expr {abs($difference) / $tolerance}]
    set class [list [regsub {\[\d+\]$} $port {}] $figure $clock]
    if {![dict exists $classes $class] || $used > [lindex [dict get $classes $class] 0]} {
      dict set classes $class [list $used $difference $tolerance $port $block_value $model_value]
    }
    if {$port ni $excepted && $used > 1.0} {
      puts [format "model check %s: FAIL %s %s against %s: block %.4f, model %.4f ns, tolerance %.1f ps" \
        $corner $port $figure $clock $block_value $model_value [expr {1000 * $tolerance}]]
      incr failures
    }
  }

  puts [format "  %-9s %-14s %-20s %-9s %-17s %9s %9s %8s %8s" corner pins figure clock "worst pin" "block ns" "model ns" "diff ps" "tol ps"]
  foreach class [lsort [dict keys $classes]] {
    lassign $class group figure clock
    lassign [dict get $classes $class] used difference tolerance port block_value model_value
    set note [expr {$group in $excepted ? "  excepted" : ""}]
    puts [format "  %-9s %-14s %-20s %-9s %-17s %9.4f %9.4f %8.1f %8.1f%s" $corner $group $figure $clock $port \
      $block_value $model_value [expr {1000 * $difference}] [expr {1000 * $tolerance}] $note]
  }
}

if {$failures} {
  puts "model check FAILED: $failures figures beyond their tolerance or missing"
  exit 1
}
puts "model check PASSED: every port within $share_pct% of its path at [join [lmap {corner block model} $pairs { set corner }] { and }]"
