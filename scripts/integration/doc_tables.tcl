# =============================================================================
# doc_tables.tcl : first table of a numbered section of a document
# =============================================================================

# Rows of the first simple table under the title, each a list of its
# cells. A row whose first cell is empty continues the one above it.
proc section_table {rst_path title} {
  set rst_file [open $rst_path]
  set lines [split [read $rst_file] \n]
  close $rst_file

  set start -1
  for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    if {[lindex $lines $i] eq $title && [regexp {^=+$} [lindex $lines $i+1]]} {
      set start [expr {$i + 2}]
      break
    }
  }
  if {$start < 0} {
    error "doc tables: no section '$title' in $rst_path"
  }

  set borders 0
  set columns {}
  set rows {}
  for {set i $start} {$i < [llength $lines] && $borders < 3} {incr i} {
    set line [lindex $lines $i]
    if {$borders == 0 && [regexp {^\d+ } $line] && [regexp {^=+$} [lindex $lines $i+1]]} {
      break
    }
    if {[regexp {^=+( +=+)+ *$} $line]} {
      if {$borders == 0} {
        set columns [lmap span [regexp -all -indices -inline {=+} $line] { lindex $span 0 }]
      }
      incr borders
      continue
    }
    if {$borders != 2 || [string trim $line] eq ""} continue
    set cells {}
    foreach from $columns to [concat [lrange [lmap column $columns { expr {$column - 1} }] 1 end] end] {
      lappend cells [string trim [string range $line $from $to]]
    }
    if {[lindex $cells 0] eq "" && [llength $rows]} {
      set previous [lindex $rows end]
      set merged [lmap old $previous new $cells { string trim "$old $new" }]
      lset rows end $merged
    } else {
      lappend rows $cells
    }
  }
  if {$borders < 3} {
    error "doc tables: no whole table in section '$title' of $rst_path"
  }
  return $rows
}
