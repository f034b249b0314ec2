# =============================================================================
# metal_splice.tcl : changed nets' routes into the changed design
# =============================================================================

# Usage: tclsh metal_splice.tcl CHANGED_DEF ROUTED_DEF NETS OUT_DEF
lassign $argv changed_def routed_def nets_file out_def

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc section {lines name} {
  set first [lsearch -regexp $lines "^$name \[0-9\]+ ;"]
  set last  [lsearch -exact $lines "END $name"]
  if {$first < 0 || $last < $first} {
    error "metal splice: no $name section"
  }
  return [list $first $last]
}

# Each net of the NETS section, from its '-' line to the line that ends it
proc net_entries {lines} {
  lassign [section $lines NETS] first last
  set entries [dict create]
  set name ""
  for {set index [expr {$first + 1}]} {$index < $last} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^    - (\S+)} $line -> net]} {
      set name $net
      set start $index
    }
    if {$name eq ""} {
      error "metal splice: line [expr {$index + 1}] outside a net"
    }
    if {[string match "*;" $line]} {
      dict set entries $name [list $start $index]
      set name ""
    }
  }
  return $entries
}

set changed_lines [read_lines $changed_def]
set routed_lines  [read_lines $routed_def]
set nets [split [string trim [join [read_lines $nets_file] \n]] \n]

# Both sessions must name the same vias
lassign [section $changed_lines VIAS] first last
set changed_vias [lrange $changed_lines $first $last]
lassign [section $routed_lines VIAS] first last
if {[lrange $routed_lines $first $last] ne $changed_vias} {
  error "metal splice: the routed design defines other vias"
}

# The routed design's non-default rules join the changed design after its
# vias, which has none of its own
if {[lsearch -regexp $changed_lines {^NONDEFAULTRULES }] >= 0} {
  error "metal splice: the changed design has non-default rules already"
}
if {[lsearch -regexp $routed_lines {^NONDEFAULTRULES }] >= 0} {
  lassign [section $routed_lines NONDEFAULTRULES] first last
  set rules [lrange $routed_lines $first $last]
  set after [lsearch -exact $changed_lines "END VIAS"]
  set changed_lines [linsert $changed_lines [expr {$after + 1}] {*}$rules]
}

# The connections of a net entry: the ( INSTANCE PIN ) groups before its
# first property, over all the lines of the entry
proc connections {entry} {
  set text [join $entry " "]
  set cut [string first " + " $text]
  if {$cut >= 0} {
    set text [string range $text 0 $cut]
  }
  return [regexp -all -inline {\([^()]*\)} $text]
}

set changed_entries [net_entries $changed_lines]
set routed_entries  [net_entries $routed_lines]

# Each changed net keeps its connections and takes its new route
set replacements {}
foreach net $nets {
  if {![dict exists $changed_entries $net] || ![dict exists $routed_entries $net]} {
    error "metal splice: net $net missing from a design"
  }
  lassign [dict get $changed_entries $net] first last
  set old [lrange $changed_lines $first $last]
  lassign [dict get $routed_entries $net] routed_first routed_last
  set new [lrange $routed_lines $routed_first $routed_last]
  if {[connections $old] ne [connections $new]} {
    error "metal splice: net $net has other connections in the routed design"
  }
  lappend replacements [list $first $last $new]
}

# From the end, so that earlier line numbers hold
foreach replacement [lsort -integer -decreasing -index 0 $replacements] {
  lassign $replacement first last new
  set changed_lines [lreplace $changed_lines $first $last {*}$new]
}

set channel [open $out_def w]
puts -nonewline $channel [join $changed_lines \n]
close $channel
puts "metal splice: [llength $replacements] nets routed into [file tail $out_def]"
