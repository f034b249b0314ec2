# =============================================================================
# block_views.tcl : ports of the block from its abstract and model
# =============================================================================

# Sourced by the integration and model checks, in tclsh or a timer.

# {name direction} of every signal pin of the abstract
proc abstract_pins {lef_path} {
  set lef_file [open $lef_path]
  set pins {}
  set name ""
  while {[gets $lef_file line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set direction ""
      set supply 0
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {^    DIRECTION (\w+) ;} $line -> direction]} {
    } elseif {[regexp {^    USE (POWER|GROUND) ;} $line]} {
      set supply 1
    } elseif {$line eq "  END $name"} {
      if {$direction eq ""} {
        error "block views: pin $name of $lef_path has no direction"
      }
      if {!$supply} {
        lappend pins [list $name [string tolower $direction]]
      }
      set name ""
    }
  }
  close $lef_file
  if {![llength $pins]} {
    error "block views: no signal pin in $lef_path"
  }
  return $pins
}

# {bus direction width} from bit names such as adc_data[39]; width 0 for
# a single pin
proc abstract_ports {lef_path} {
  set widths {}
  set directions {}
  foreach pin [abstract_pins $lef_path] {
    lassign $pin name direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set width [expr {$bit + 1}]
    } else {
      set bus $name
      set width 0
    }
    if {![dict exists $widths $bus] || [dict get $widths $bus] < $width} {
      dict set widths $bus $width
    }
    dict set directions $bus $direction
  }
  return [lmap bus [lsort [dict keys $widths]] {
    list $bus [dict get $directions $bus] [dict get $widths $bus]
  }]
}

# The clocks of each timed pin of the model, {pin {clock ...}}, and the
# clock pins' insertion delays, {clock {min DELAY max DELAY}}, at the
# first index of their tables
proc model_clocks {lib_path} {
  set lib_file [open $lib_path]
  set pin_clocks {}
  set insertion {}
  set name ""
  set related ""
  set tree_side ""
  while {[gets $lib_file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set related ""
      set tree_side ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      if {$type in {setup_rising rising_edge} && $related ne ""} {
        if {![dict exists $pin_clocks $name] || $related ni [dict get $pin_clocks $name]} {
          dict lappend pin_clocks $name $related
        }
      }
      set tree_side [lindex [regexp -inline {^(min|max)_clock_tree_path$} $type] 1]
      set related ""
    } elseif {$tree_side ne "" && [regexp {^\s*values\("([0-9.]+)} $line -> delay]} {
      if {![dict exists $insertion $name $tree_side]} {
        dict set insertion $name $tree_side $delay
      }
    }
  }
  close $lib_file
  if {![dict size $insertion]} {
    error "block views: no clock tree delay in $lib_path"
  }
  dict for {clock sides} $insertion {
    if {![dict exists $sides min] || ![dict exists $sides max]} {
      error "block views: clock $clock of $lib_path lacks a min or max tree delay"
    }
  }
  return [list $pin_clocks $insertion]
}
