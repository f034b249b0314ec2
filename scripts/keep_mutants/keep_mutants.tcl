# =============================================================================
# keep_mutants.tcl : mutated copies of the keep unit
# =============================================================================

# Usage: tclsh keep_mutants.tcl LIST RTL OUT_DIR
# Writes OUT_DIR/NAME/zsu_keep.v for each edit of LIST, the unedited copy
# as OUT_DIR/none, and OUT_DIR/mutants.txt with one name a line.

lassign $argv list_file rtl_file out_dir

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set rtl   [read_text $rtl_file]
set names {}
set edits {}

# -----------------------------------------------------------------------------
# Mutant list
# -----------------------------------------------------------------------------

set number 0
foreach line [split [read_text $list_file] "\n"] {
  incr number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[catch {llength $line} count] || $count != 3} {
    error "keep mutants: line $number of $list_file is not NAME {TEXT} {REPLACEMENT}"
  }
  lassign $line name text replacement
  if {$name eq "none" || $name in $names} {
    error "keep mutants: name $name on line $number is taken"
  }

  # the text must pick out one place, or the edit is ambiguous
  set places [regexp -all -inline -indices -- "***=$text" $rtl]
  if {[llength $places] != 1} {
    error "keep mutants: '$text' ($name) stands [llength $places] times in $rtl_file"
  }
  lappend names $name
  lappend edits [list $name [lindex $places 0] $replacement]
}

if {[llength $names] == 0} {
  error "keep mutants: $list_file holds no mutant"
}

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------

write_text $out_dir/none/zsu_keep.v $rtl
foreach edit $edits {
  lassign $edit name place replacement
  lassign $place first last
  write_text $out_dir/$name/zsu_keep.v [string replace $rtl $first $last $replacement]
}
write_text $out_dir/mutants.txt "[join $names \n]\n"
puts "keep mutants: [llength $names] copies of $rtl_file"
