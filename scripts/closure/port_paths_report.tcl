# =============================================================================
# port_paths_report.tcl : port path table from both corners
# =============================================================================

# Setup is read at the slow corner and hold at the fast corner. Each bus
# is one row: its worst slack of each check, the bits whose worst paths
# hold a hold cell, and the hold cells on those paths.
proc read_ports {path} {
  if {![file exists $path]} {
    error "port paths: no file $path"
  }
  set channel [open $path r]
  set rows {}
  set ended 0
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      port {
        lassign $fields - port direction side slack count cells
        lappend rows [list $port $direction $side $slack $count $cells]
      }
      end {
        set ended 1
      }
      default {
        close $channel
        error "port paths: unparsed line in $path: $line"
      }
    }
  }
  close $channel
  if {!$ended || ![llength $rows]} {
    error "port paths: $path stops short of its end line"
  }
  return $rows
}

proc count_of {data key} {
  return [expr {[dict exists $data $key] ? [dict get $data $key] : 0}]
}

set directory $::env(CLOSURE_PORTS_DIR)
set buses {}
foreach {corner side} {slow max fast min} {
  foreach row [read_ports $directory/ports_$corner.csv] {
    lassign $row port direction row_side slack count cells
    if {$row_side ne $side} continue
    regsub {\[[0-9]+\]$} $port {[*]} bus
    dict set buses $bus direction $direction
    dict lappend buses $bus $side $slack
    foreach cell $cells {
      dict set buses $bus cells_$side $cell 1
    }
    if {$count > 0} {
      dict set buses $bus bits_$side $port 1
    }
    dict set buses $bus width_$side [expr {[count_of [dict get $buses $bus] width_$side] + 1}]
  }
}

set report [open $directory/port_paths.rpt w]
puts $report "Port paths of the routed block in func at core_clk $::env(CLOSURE_CORE_PERIOD) ns"
puts $report "Setup at the slow corner, hold at the fast corner, worst path of each bit."
puts $report "Hold cells are counted on those worst paths."
puts $report ""
puts $report [format "%-18s %-6s %5s %9s %9s %11s %11s %11s" port dir bits "setup" "hold" "setup bits" "hold bits" "hold cells"]
puts $report [format "%-18s %-6s %5s %9s %9s %11s %11s %11s" "" "" "" "(ns)" "(ns)" "with cells" "with cells" ""]
dict for {bus data} $buses {
  foreach side {max min} {
    if {![dict exists $data $side]} {
      dict set data $side {}
    }
  }
  foreach side {max min} {
    if {[llength [dict get $data $side]]} {
      set worst($side) [format %.3f [tcl::mathfunc::min {*}[dict get $data $side]]]
    } else {
      set worst($side) untimed
    }
  }
  set setup $worst(max)
  set hold  $worst(min)
  set cells {}
  foreach side {max min} {
    if {[dict exists $data cells_$side]} {
      foreach cell [dict keys [dict get $data cells_$side]] {
        dict set cells $cell 1
      }
    }
  }
  puts $report [format "%-18s %-6s %5d %9s %9s %11d %11d %11d" $bus [dict get $data direction] \
    [expr {max([count_of $data width_max], [count_of $data width_min])}] $setup $hold \
    [expr {[dict exists $data bits_max] ? [dict size [dict get $data bits_max]] : 0}] \
    [expr {[dict exists $data bits_min] ? [dict size [dict get $data bits_min]] : 0}] \
    [dict size $cells]]
}
close $report

set channel [open $directory/port_paths.rpt r]
puts [read $channel]
close $channel
