# =============================================================================
# spef.tcl : net totals read from a SPEF file
# =============================================================================

# Returns a dict from net name, without escapes, to its total capacitance
# in fF and the sum of its resistors in ohms. The file is searched as one
# string, which is many times faster in Tcl than reading it line by line.
proc spef_totals {path} {
  if {![file exists $path]} {
    error "no SPEF file $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel

  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> value unit]} {
    error "no C_UNIT in $path"
  }
  set cap_scale [expr {$value * [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper $unit]]}]
  if {![regexp -line {^\*R_UNIT\s+(\S+)\s+(\S+)} $text -> value unit]} {
    error "no R_UNIT in $path"
  }
  set res_scale [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]

  set first [string first "\n*D_NET " $text]
  if {$first < 0} {
    error "no net in $path"
  }
  set names {}
  set map_start [string first "*NAME_MAP" $text]
  if {$map_start >= 0 && $map_start < $first} {
    set names [regexp -all -inline -line {^\*\d+\s+\S+} [string range $text $map_start $first]]
    set names [join $names]
  }

  set totals {}
  set at $first
  while {$at >= 0} {
    set line_end [string first "\n" $text [expr {$at + 1}]]
    lassign [string range $text [expr {$at + 1}] [expr {$line_end - 1}]] - id cap
    set net [string map {\\ {}} [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]]
    set end [string first "\n*END" $text $line_end]
    set res_at [string first "\n*RES" $text $line_end]
    set res 0.0
    if {$res_at >= 0 && $res_at < $end} {
      foreach line [lrange [split [string range $text $res_at [expr {$end - 1}]] \n] 2 end] {
        if {[llength $line] >= 4} {
          set res [expr {$res + [lindex $line 3]}]
        }
      }
    }
    dict set totals $net [list [expr {$cap * $cap_scale}] [expr {$res * $res_scale}]]
    set at [string first "\n*D_NET " $text $end]
  }
  return $totals
}
