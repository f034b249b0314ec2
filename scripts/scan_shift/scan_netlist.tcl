# =============================================================================
# scan_netlist.tcl : netlist and chain lengths from a stitched DEF
# =============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} \
    [[$inst getMaster] getName]]
}

# Repair leaves inverter pairs on some scan paths
proc is_inverter {inst} {
  return [regexp {__(inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}

# Scan inputs and scan outputs that a net reaches through buffers and
# inverters, each with the number of inversions on the way
proc scan_loads {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list $inst $inversions]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set step [expr {$inversions + [is_inverter $inst]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] $step]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port:[$bterm getName] $inversions]
    }
  }
  return $found
}

# Flops from scan_in to scan_out, and how the chain ends. An odd number of
# inversions between two links breaks the chain.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set next [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
  while {[llength $next] == 1 && ![string match port:* [lindex $next 0 0]]} {
    lassign [lindex $next 0] flop inversions
    if {$inversions % 2} {
      return [list $flops "inverted before [$flop getName]"]
    }
    if {[llength $flops] > 20000} {
      return [list $flops "loops"]
    }
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
    set next [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
  }
  if {[llength $next] == 1 && [lindex $next 0 0] eq "port:scan_out\[$chain\]" && [lindex $next 0 1] % 2 == 0} {
    return [list $flops "scan_out\[$chain\]"]
  }
  return [list $flops "breaks with [llength $next] scan loads"]
}

# -----------------------------------------------------------------------------
# Bad case
# -----------------------------------------------------------------------------

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "scan netlist: edited by $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# -----------------------------------------------------------------------------
# Recorded lengths
# -----------------------------------------------------------------------------

# Stitching prints one line a chain into the log of global placement.
set recorded [dict create]
set log [open $::env(CHECK_RECORD)]
foreach line [split [read $log] "\n"] {
  if {[regexp {^scan_stitch: chain +([0-9]+) +([0-9]+) flops} $line -> chain length]} {
    dict set recorded $chain $length
  }
}
close $log

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$chains == 0 || [dict size $recorded] != $chains} {
  error "scan netlist: $chains chains in the DEF, [dict size $recorded] in $::env(CHECK_RECORD)"
}

# -----------------------------------------------------------------------------
# Comparison and outputs
# -----------------------------------------------------------------------------

set misses 0
set lengths [open $::env(CHECK_LENGTHS) w]
set report  [open $::env(CHECK_REPORT) w]
puts $report [format "%-6s %9s %7s  %s" chain recorded traced end]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $chain] flops end
  set want [dict get $recorded $chain]
  set traced [llength $flops]
  puts $lengths "$chain $want"
  if {$traced != $want || $end ne "scan_out\[$chain\]"} {
    incr misses
    set end "$end  MISMATCH"
  }
  puts $report [format "%-6d %9d %7d  %s" $chain $want $traced $end]
}
close $lengths
close $report

write_verilog $::env(CHECK_NETLIST)

if {$misses} {
  puts "scan netlist: $misses chains differ from the record"
  exit 1
}
